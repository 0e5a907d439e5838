// ----------------------------------------------------------------------------
// map_detector_line.sv
// Free-running delay line with odd-stage taps
// ----------------------------------------------------------------------------

module map_detector_line #(
  parameter int WIDTH  = 8,
  parameter int LENGTH = 2,
  parameter int FIRST  = 1
) (
  input  logic                                        clk,
  input  logic [WIDTH-1:0]                            line_in,
  output logic [(LENGTH - FIRST + 1) / 2 - 1:0][WIDTH-1:0] taps
);

  // Odd stages hold the value and even stages its complement, so that each
  // flop feeds the next one without an inverter. Only odd stages are read.
  logic [LENGTH-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= ~line_in;
    for (int k = 1; k < LENGTH; k++) begin
      stage[k] <= ~stage[k - 1];
    end
  end

  always_comb begin
    for (int i = 0; i < (LENGTH - FIRST + 1) / 2; i++) begin
      taps[i] = stage[FIRST + 2 * i];
    end
  end

endmodule
