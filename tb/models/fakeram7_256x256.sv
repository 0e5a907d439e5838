// ----------------------------------------------------------------------------
// fakeram7_256x256.sv
// Simulation model of the 256x256 single-port SRAM macro
// ----------------------------------------------------------------------------

module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [256];

  // A write replaces the word and still returns the old one. rd_out goes
  // unknown after a cycle with ce_in low, so a late use of read data shows.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
