#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# prove_open_sectors.sh
# Bound of the LLR store's open-sector counts
# ----------------------------------------------------------------------------

# The LLR store counts, per actuator, the sectors that are paired and have
# not yet ended, and holds pairing while the status queue could not take a
# result for each of them. Two proofs from a start of zeros, reset free:
#   pairing      deskew_combine reports a pairing only after a cycle with
#                its enable high, and never in the two cycles after another
#   open count   given that, and given that a collector ends only a sector
#                that is open, each count stays within 0 to 7 and the queue
#                and the counts together within 8
# The second proof takes the collectors' outputs as free inputs under that
# assumption, which the store's assertion a_sector_open checks in every
# bench run in the weaker form of a nonzero count. With --no-room the
# pairing no longer waits for its enable or for the end of a pair, and the
# count no longer waits for room, and both proofs must fail.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=${PROOF_BUILD:-build/proof_open_sectors}
room="room_before && "
if [[ ${1:-} == --no-room ]]; then
  room=""
fi
mkdir -p "$work"

# ============================================================================
# Pairing of deskew_combine
# ============================================================================

cp rtl/deskew_combine.sv "$work/deskew_combine.sv"
if [[ ${1:-} == --no-room ]]; then
  python3 - "$work/deskew_combine.sv" <<'EOF_BREAK'
import sys

target = sys.argv[1]
text = open(target).read()
original = "assign pair_now = ref_marked & sec_marked & ~paired & enable & ~kill;"
if text.count(original) != 1:
    sys.exit("prove_open_sectors.sh: the pairing term is not found once in rtl/deskew_combine.sv")
open(target, "w").write(text.replace(original, "assign pair_now = ref_marked & sec_marked & ~kill;"))
EOF_BREAK
fi

cat > "$work/deskew_pair_spacing.sv" <<'EOF_PAIRING'
module deskew_pair_spacing (
  input  logic        clk,
  input  logic        rst,
  input  logic        ref_word_valid,
  input  logic [23:0] ref_word_data,
  input  logic        ref_word_sync,
  input  logic        ref_lane_in_reset,
  input  logic        sec_word_valid,
  input  logic [23:0] sec_word_data,
  input  logic        sec_word_sync,
  input  logic        sec_lane_in_reset,
  input  logic        enable,
  input  logic [4:0]  offset,
  input  logic [3:0]  weight0,
  input  logic [3:0]  weight1,
  input  logic [2:0]  shift,
  input  logic        sample_ready,
  output logic        spaced
);

  logic        sample_valid;
  logic [23:0] sample_data;
  logic        sample_first;
  logic        sector_abort;
  logic [3:0]  abort_code;
  logic        slip;
  logic        sector_paired;

  deskew_combine u_combine (
    .clk, .rst, .ref_word_valid, .ref_word_data, .ref_word_sync, .ref_lane_in_reset,
    .sec_word_valid, .sec_word_data, .sec_word_sync, .sec_lane_in_reset, .enable,
    .offset, .weight0, .weight1, .shift, .sample_valid, .sample_ready, .sample_data,
    .sample_first, .sector_abort, .abort_code, .slip, .sector_paired);

  // Two cycles of history
  logic [1:0] paired_before;
  logic       enable_before;

  always_ff @(posedge clk) begin
    paired_before <= {paired_before[0], sector_paired};
    enable_before <= enable;
  end

  assign spaced = !sector_paired || (paired_before == 2'b00 && enable_before);

endmodule
EOF_PAIRING

# ============================================================================
# Open-sector counts of llr_store
# ============================================================================

# Every submodule but the status queue is an empty shell, so its outputs are
# free. The SRAM wrappers and the clock gate name kit cells and are replaced
# by shells of the same ports.
python3 - "$work/shells.sv" rtl/sram_256x128.sv rtl/sram_256x256.sv rtl/sram_256x32.sv rtl/clock_gate.sv <<'EOF_SHELLS'
import re
import sys

target, *sources = sys.argv[1:]
shells = []
for source in sources:
    header = re.search(r"^module \w+ \(\n.*?\n\);\n", open(source).read(), re.S | re.M)
    if header is None:
        sys.exit("prove_open_sectors.sh: no port list found in " + source)
    shells.append("(* blackbox *)\n" + header.group(0) + "endmodule\n")
open(target, "w").write("\n".join(shells))
EOF_SHELLS

cat > "$work/llr_store_open_bound.sv" <<EOF_COUNTS
module llr_store_open_bound (
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] sector_paired,
  input  logic [1:0] results_ended,
  input  logic       result_taken,
  input  logic       abort_ready,
  output logic       bounded
);

  logic pair_room;

  llr_store u_store (
    .clk, .rst, .test_enable (1'b0), .abort_ready, .sector_paired, .pair_room,
    .results_ended, .result_taken);

  // Internal state and collector outputs
  logic [1:0][3:0] open_sectors;
  logic [3:0]      abort_count;
  logic [1:0]      status_valid;
  logic [1:0]      stored_valid;

  assign open_sectors = u_store.open_sectors;
  assign abort_count  = u_store.abort_count;
  assign status_valid = u_store.status_valid;
  assign stored_valid = u_store.stored_valid;

  // Two cycles of history
  logic [1:0] paired_before;
  logic [1:0] paired_earlier;
  logic       room_before;

  always_ff @(posedge clk) begin
    paired_before  <= sector_paired;
    paired_earlier <= paired_before;
    room_before    <= pair_room;
  end

  // Pairing as proven above, ends only of open sectors
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      assume (!sector_paired[a] || (${room}!paired_before[a] && !paired_earlier[a]));
      assume (4'(status_valid[a]) + 4'(stored_valid[a]) <= open_sectors[a]);
    end
  end

  assign bounded = open_sectors[0] <= 4'd7 && open_sectors[1] <= 4'd7
                && 5'(abort_count) + 5'(open_sectors[0]) + 5'(open_sectors[1]) <= 5'd8;

endmodule
EOF_COUNTS

# ============================================================================
# Proofs
# ============================================================================

# prove NAME LOG YOSYS_SCRIPT
prove() {
  local name=$1 log=$2 script=$3
  timeout 900 yosys -q -l "$log" -p "$script" > /dev/null 2>&1 && status=0 || status=$?
  if [[ $status -eq 0 ]] && grep -q "^Induction step proven: SUCCESS" "$log"; then
    echo "PROOF PASS $name"
    return 0
  fi
  if grep -q "model found for base case: FAIL" "$log"; then
    echo "PROOF FAIL $name: counterexample from the start ($log)"
    return 1
  fi
  if grep -q "^Reached maximum number of time steps -> proof failed" "$log"; then
    echo "PROOF FAIL $name: no induction length up to the limit ($log)"
    return 1
  fi
  echo "PROOF ERROR $name: no verdict in $log" >&2
  return 2
}

verdict=0
prove "pairing: one pairing in any three cycles, each after a cycle with enable high" \
  "$work/pairing.log" "
  read_slang --top deskew_pair_spacing $work/deskew_combine.sv rtl/deskew_combine_store.sv $work/deskew_pair_spacing.sv
  hierarchy -top deskew_pair_spacing
  flatten
  proc
  opt_clean
  async2sync
  dffunmap
  sat -tempinduct -prove spaced 1 -set-init-zero -maxsteps 24 -verify" || verdict=$(( $? > verdict ? $? : verdict ))

prove "open count: at most 7 open sectors per actuator, at most 8 with the status queue" \
  "$work/open_count.log" "
  read_slang --top llr_store_open_bound rtl/llr_store.sv rtl/llr_store_collect.sv rtl/llr_store_page_pool.sv rtl/llr_store_page_table.sv rtl/llr_store_queue.sv rtl/llr_store_read_path.sv rtl/llr_store_slot_control.sv rtl/llr_store_status_queue.sv rtl/llr_store_word_map.sv $work/shells.sv $work/llr_store_open_bound.sv
  blackbox llr_store_collect llr_store_page_pool llr_store_page_table llr_store_queue llr_store_read_path llr_store_slot_control llr_store_word_map
  hierarchy -top llr_store_open_bound
  cutpoint -blackbox
  flatten
  proc
  opt_clean
  async2sync
  dffunmap
  sat -tempinduct -prove bounded 1 -set-assumes -set-init-zero -maxsteps 24 -verify" || verdict=$(( $? > verdict ? $? : verdict ))

exit $verdict
