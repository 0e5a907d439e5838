// ----------------------------------------------------------------------------
// reg_port_counter.sv
// Wrapping 32-bit event counter
// ----------------------------------------------------------------------------

module reg_port_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        increment,
  output logic [31:0] count
);

  always_ff @(posedge clk) begin
    if (rst)
      count <= '0;
    else if (increment)
      count <= count + 32'd1;
  end

endmodule
