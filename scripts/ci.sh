#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh
# Continuous integration steps of pasilla_ldpc
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.result
order=()

# One step: a name and a command. Its log goes to build/ci/NAME.log and its
# verdict to build/ci/NAME.result, so that steps may run side by side.
step() {
    local name=$1
    shift
    local start=$SECONDS
    local verdict
    if "$@" > "$logs/$name.log" 2>&1; then
        verdict=PASS
    elif grep -q "^$name[[:space:]]" signoff/pending 2>/dev/null; then
        verdict=OPEN
    else
        verdict=FAIL
    fi
    echo "$verdict $((SECONDS - start))" > "$logs/$name.result"
    echo "$verdict  $name  ($((SECONDS - start)) s)"
}

# ============================================================================
# Function: lock, design, testbench, mutants, model and units
# ============================================================================

function_steps() {
    step signoff-function signoff run signoff/pasilla_ldpc.toml --only lock,design,bench,mutants,coverage \
        -j 4 --out build/signoff/function
    step model python3 -m pytest -q -p no:cacheprovider model
    for unit in tests/unit/*/run.sh; do
        local name
        name=unit-$(basename "$(dirname "$unit")")
        step "$name" env BUILD_DIR="build/ci/$name" bash "$unit"
    done
    step lane-sweep-fails make test-lane-sweep
    step offset-sweep make test-offset-sweep
    step proof-page-columns make proof-page-columns
    step proof-page-columns-fails make test-proof-page-columns
    step proof-deskew-store make proof-deskew-store
    step proof-deskew-store-fails make test-proof-deskew-store
    step proof-open-sectors make proof-open-sectors
    step proof-open-sectors-fails make test-proof-open-sectors
}

# ============================================================================
# Flow at full size, as far as it goes
# ============================================================================

# Checks and hand-off views of the routed block, two groups side by side.
# The closing wait takes in the early sign-off too.
routed_steps() {
    {
        step route-drc make route-drc
        step route-slack make route-slack
        step route-check-fails make test-route-check
        step floorplan-check-routed make check-floorplan-routed
        step handoff make handoff
        step handoff-fails make test-handoff
    } &
    {
        step clock-report make clock-report
        step clock-report-fails make test-clock-report
        step clock-polarity make clock-polarity
        step clock-polarity-fails make test-clock-polarity
        step gray-report make gray-report
        step gray-report-fails make test-gray-report
        step gray-record-fails make test-gray-record
    } &
    wait
}

# The early sign-off reads only the placed DEF, so it runs beside the clock
# tree and routing. The equivalence check comes last and alone, because
# its proof gives up when memory is short.
flow_steps() {
    step synth make synth
    step place make place
    step early make early EARLY_CORES=2 &
    step floorplan-check make check-floorplan
    step floorplan-check-fails make test-check-floorplan
    step xprop make xprop
    step xprop-fails make test-xprop
    step final make final
    routed_steps
    step equivalence env EQUIV_WALL_S=1500 make equiv-final
}

# ============================================================================
# Run
# ============================================================================

step tools bash -c 'for tool in signoff verilator yosys openroad python3; do command -v $tool > /dev/null || { echo "missing $tool"; exit 1; }; done; make -s versions'

function_steps &
flow_steps &
wait

# ============================================================================
# Verdict
# ============================================================================

order=(tools signoff-function model)
for unit in tests/unit/*/run.sh; do
    order+=("unit-$(basename "$(dirname "$unit")")")
done
order+=(lane-sweep-fails offset-sweep proof-page-columns proof-page-columns-fails proof-deskew-store proof-deskew-store-fails proof-open-sectors proof-open-sectors-fails synth place early floorplan-check floorplan-check-fails xprop xprop-fails final
        route-drc route-slack route-check-fails handoff handoff-fails clock-report clock-report-fails
        clock-polarity clock-polarity-fails
        gray-report gray-report-fails gray-record-fails equivalence floorplan-check-routed)

passed=0
failed=0
listed=0
echo
for name in "${order[@]}"; do
    if [[ ! -f $logs/$name.result ]]; then
        echo "failed: $name (did not run)"
        failed=$((failed + 1))
        continue
    fi
    read -r verdict seconds < "$logs/$name.result"
    case $verdict in
        PASS) passed=$((passed + 1)) ;;
        OPEN)
            listed=$((listed + 1))
            echo "open:   $name ($seconds s), listed in signoff/pending"
            tail -5 "$logs/$name.log" | sed 's/^/        /'
            ;;
        *)
            failed=$((failed + 1))
            echo "failed: $name ($seconds s)"
            tail -25 "$logs/$name.log" | sed 's/^/        /'
            ;;
    esac
done
echo "$listed open and listed in signoff/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
