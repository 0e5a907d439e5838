// ----------------------------------------------------------------------------
// map_detector_branch.sv
// Sixteen branch metrics of one sample
// ----------------------------------------------------------------------------

module map_detector_branch (
  input  logic [5:0]       sample,
  input  logic [7:0][6:0]  expected,
  output logic [15:0][4:0] magnitude,
  output logic [15:0]      carry
);

  // Branch b = {a(k-3), a(k-2), a(k-1), a(k)}. Only the eight branches with
  // a(k-3) = 0 have a stored expected value; the complement branch 15 - b
  // expects the negated value.
  //
  // Each metric min(|d|, 31) leaves as magnitude + carry. A negative
  // difference gives its ones' complement and a carry of one, which the
  // add-compare-select takes as a carry input, so that no incrementer is
  // needed here.
  function automatic logic [5:0] clip(input logic signed [7:0] difference);
    logic [7:0] folded;
    logic       above;
    folded = difference[7] ? ~difference : difference;
    above  = (folded[7:5] != 3'd0) | (difference[7] & (&folded[4:0]));
    return above ? 6'b011111 : {difference[7], folded[4:0]};
  endfunction

  logic signed [7:0] y;

  assign y = {{2{sample[5]}}, sample};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      {carry[b], magnitude[b]}           = clip(y - signed'({expected[b][6], expected[b]}));
      {carry[15 - b], magnitude[15 - b]} = clip(y + signed'({expected[b][6], expected[b]}));
    end
  end

endmodule
