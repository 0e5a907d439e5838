#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# prove_deskew_store.sh
# Fill bound of the first lane's deskew store
# ----------------------------------------------------------------------------

# The first lane's store never skips, so its count of available samples
# stays within 0 to 64 and the upper bound in its readable flag never
# decides anything. The bound is proven by induction on deskew_combine with
# every input free, together with the facts that carry it:
#   the read pointer stays on a word boundary
#   outside a sector and unmarked, the store holds at most one word
#   a store is never marked while its sector issues
# With --no-slip the first lane's slip term is dropped, so a word may reach
# a full store, and the proof must fail.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=${PROOF_BUILD:-build/proof_deskew_store}
mkdir -p "$work"

# ============================================================================
# Design under proof
# ============================================================================

cp rtl/deskew_combine.sv "$work/deskew_combine.sv"
if [[ ${1:-} == --no-slip ]]; then
  python3 - "$work/deskew_combine.sv" <<'EOF_BREAK'
import sys

target = sys.argv[1]
text = open(target).read()
original = "((ref_word_valid & ref_full & (issuing | ref_marked))"
if text.count(original) != 1:
    sys.exit("prove_deskew_store.sh: the first lane's slip term is not found once in rtl/deskew_combine.sv")
open(target, "w").write(text.replace(original, "((1'b0)"))
EOF_BREAK
fi

cat > "$work/deskew_store_bound.sv" <<'EOF_HARNESS'
module deskew_store_bound (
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
  output logic        bounded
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

  // Internal state of the first lane's store
  logic [6:0] available;
  logic [6:0] read_sample;
  logic       issuing;
  logic       marked;

  assign available   = u_combine.u_ref_store.available;
  assign read_sample = u_combine.u_ref_store.read_sample;
  assign issuing     = u_combine.issuing;
  assign marked      = u_combine.ref_marked;

  assign bounded = available <= 7'd64
                && read_sample[1:0] == 2'd0
                && (issuing || marked || available <= 7'd4)
                && !(issuing && marked);

endmodule
EOF_HARNESS

# ============================================================================
# Proof
# ============================================================================

log=$work/proof.log
timeout 600 yosys -q -l "$log" -p "
  read_slang --top deskew_store_bound $work/deskew_combine.sv rtl/deskew_combine_store.sv $work/deskew_store_bound.sv
  hierarchy -top deskew_store_bound
  flatten
  proc
  opt_clean
  async2sync
  dffunmap
  sat -tempinduct -prove bounded 1 -set-init-zero -maxsteps 24 -verify" > /dev/null 2>&1 && status=0 || status=$?

name="deskew store: the first lane's store holds 0 to 64 samples in every state"
if [[ $status -eq 0 ]] && grep -q "^Induction step proven: SUCCESS" "$log"; then
  echo "PROOF PASS $name"
  exit 0
fi
if grep -q "model found for base case: FAIL\|^Reached maximum number of time steps -> proof failed" "$log"; then
  echo "PROOF FAIL $name ($log)"
  exit 1
fi
echo "PROOF ERROR $name: no verdict in $log" >&2
exit 2
