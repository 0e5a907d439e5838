// ----------------------------------------------------------------------------
// map_detector_llr.sv
// Channel LLR of one bit from its state metrics
// ----------------------------------------------------------------------------

module map_detector_llr (
  input  logic            clk,
  input  logic [7:0][7:0] alpha,
  input  logic [7:0][7:0] beta,
  input  logic [2:0]      llr_shift,
  output logic [3:0]      llr
);

  // For bit k the metrics are those of the states at k+1, whose lowest bit
  // is a(k): D(k) = min over odd states of alpha + beta less the same over
  // even states, which equals the definition over the transitions.
  //
  // The sums wrap modulo 256. Each comparison of the minimum tree sets the
  // best path with one bit at 0 against the best path with that bit at 1.
  // Flipping one bit changes four branch metrics by at most 16 each, so no
  // true difference exceeds 64 and every 8-bit comparison is exact. |D| <= 64
  // for the same reason.
  function automatic logic [7:0] smaller(input logic [7:0] first, input logic [7:0] second);
    logic signed [7:0] difference;
    difference = first - second;
    return (difference < 0) ? first : second;
  endfunction

  logic [7:0][7:0] path;
  logic [7:0]      minimum_zero;
  logic [7:0]      minimum_one;
  logic [7:0]      difference;
  logic [6:0]      magnitude;
  logic [6:0]      shifted;
  logic [2:0]      saturated;

  // Path sums
  always_ff @(posedge clk) begin
    for (int state = 0; state < 8; state++) begin
      path[state] <= alpha[state] + beta[state];
    end
  end

  // Minima over a(k) = 0 and a(k) = 1, pairs differing in a(k-2) first
  always_ff @(posedge clk) begin
    minimum_zero <= smaller(smaller(path[0], path[4]), smaller(path[2], path[6]));
    minimum_one  <= smaller(smaller(path[1], path[5]), smaller(path[3], path[7]));
  end

  // LLR = sign(D) * min(|D| >> llr_shift, 7)
  assign difference = minimum_one - minimum_zero;
  assign magnitude  = difference[7] ? 7'(-difference) : difference[6:0];
  assign shifted    = magnitude >> llr_shift;
  assign saturated  = (shifted > 7'd7) ? 3'd7 : shifted[2:0];

  always_ff @(posedge clk) begin
    llr <= difference[7] ? -{1'b0, saturated} : {1'b0, saturated};
  end

endmodule
