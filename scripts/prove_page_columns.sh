#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# prove_page_columns.sh
# Page columns and the word map with a stuck page bit
# ----------------------------------------------------------------------------

# A page is kept as {row, column} with the column 0 to 6. The word map's
# mutant holds page[2] at 0 in the comparison of column 3 only, so column 3
# also matches a column field of 7. Two proofs:
#   word map   the mutant gives the design's outputs for every page with a
#              column of 0 to 6
#   page pool  from a start of zeros, every spare page that the pool offers
#              has a column of 0 to 6, while every freed page has one
# With --any-column both proofs drop the column rule and must fail.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=${PROOF_BUILD:-build/proof_page_columns}
domain="page[2:0] != 3'd7"
freed="!free_valid || free_page[2:0] != 3'd7"
if [[ ${1:-} == --any-column ]]; then
  domain="1'b1"
  freed="1'b1"
fi
mkdir -p "$work"

# ============================================================================
# Word map and its mutant
# ============================================================================

python3 - rtl/llr_store_word_map.sv "$work/word_map_mutant.sv" <<'EOF_MUTANT'
import sys

source, target = sys.argv[1:]
text = open(source).read()
original = "      column[k] = (page[2:0] == 3'(k));\n"
mutated = "      column[k] = (k == 3) ? ({1'b0, page[1:0]} == 3'(k)) : (page[2:0] == 3'(k));\n"
if text.count(original) != 1:
    sys.exit("prove_page_columns.sh: the column comparison is not found once in " + source)
text = text.replace(original, mutated).replace("module llr_store_word_map", "module llr_store_word_map_mutant")
open(target, "w").write(text)
EOF_MUTANT

cat > "$work/word_map_miter.sv" <<EOF_MITER
module word_map_miter (
  input  logic [8:0] page,
  output logic       same
);

  logic [6:0]      column [2];
  logic [3:0][6:0] row_step [2];
  logic [6:0][3:0] step [2];
  logic [6:0]      low [2];
  logic [6:0][7:0] address [2];

  llr_store_word_map u_design (
    .page (page), .column (column[0]), .row_step (row_step[0]),
    .step (step[0]), .low (low[0]), .address (address[0]));

  llr_store_word_map_mutant u_mutant (
    .page (page), .column (column[1]), .row_step (row_step[1]),
    .step (step[1]), .low (low[1]), .address (address[1]));

  assign same = !($domain) || (column[0] == column[1] && row_step[0] == row_step[1] &&
                step[0] == step[1] && low[0] == low[1] && address[0] == address[1]);

endmodule
EOF_MITER

# ============================================================================
# Page pool
# ============================================================================

# Takes never exceed the spares, as the pool's own take assertion requires.
cat > "$work/page_pool_columns.sv" <<EOF_POOL
module page_pool_columns (
  input  logic       clk,
  input  logic       rst,
  input  logic       free_valid,
  input  logic [8:0] free_page,
  input  logic [1:0] take,
  output logic       offered
);

  logic [1:0] spare_count;
  logic [8:0] spare_first;
  logic [8:0] spare_second;
  logic [8:0] free_pages;

  llr_store_page_pool u_pool (
    .clk (clk), .rst (rst), .free_valid (free_valid), .free_page (free_page),
    .take (take), .spare_count (spare_count), .spare_first (spare_first),
    .spare_second (spare_second), .free_pages (free_pages));

  always_comb begin
    assume ($freed);
    assume (rst || 2'(take[0]) + 2'(take[1]) <= spare_count);
  end

  assign offered = spare_count <= 2'd2 &&
                   (spare_count < 2'd1 || spare_first[2:0] != 3'd7) &&
                   (spare_count < 2'd2 || spare_second[2:0] != 3'd7);

endmodule
EOF_POOL

# ============================================================================
# Proofs
# ============================================================================

# prove NAME LOG PASS_LINE FAIL_LINE YOSYS_SCRIPT
prove() {
  local name=$1 log=$2 pass=$3 fail=$4 script=$5
  timeout 600 yosys -q -l "$log" -p "$script" > /dev/null 2>&1 && status=0 || status=$?
  if [[ $status -eq 0 ]] && grep -q "$pass" "$log"; then
    echo "PROOF PASS $name"
    return 0
  fi
  if grep -q "$fail" "$log"; then
    grep -A2 "Signal Name" "$log" | head -3 | sed 's/^/    /'
    echo "PROOF FAIL $name ($log)"
    return 1
  fi
  echo "PROOF ERROR $name: no verdict in $log" >&2
  return 2
}

verdict=0
prove "word map: the mutant equals the design for every page with a column of 0 to 6" \
  "$work/word_map.log" \
  "^SAT proof finished - no model found: SUCCESS" \
  "^SAT proof finished - model found: FAIL" "
  read_slang --top word_map_miter rtl/llr_store_word_map.sv $work/word_map_mutant.sv $work/word_map_miter.sv
  hierarchy -top word_map_miter
  flatten
  proc
  opt_clean
  sat -prove same 1 -show-inputs -verify" || verdict=$(( $? > verdict ? $? : verdict ))

prove "page pool: every offered spare page has a column of 0 to 6" \
  "$work/page_pool.log" \
  "^Induction step proven: SUCCESS" \
  "model found for base case: FAIL\|^SAT temporal induction proof finished - model found" "
  read_slang --top page_pool_columns rtl/llr_store_page_pool.sv $work/page_pool_columns.sv
  hierarchy -top page_pool_columns
  flatten
  proc
  opt_clean
  async2sync
  dffunmap
  sat -tempinduct -prove offered 1 -set-assumes -set-init-zero -maxsteps 12 -verify" || verdict=$(( $? > verdict ? $? : verdict ))

exit $verdict
