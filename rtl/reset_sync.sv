// ----------------------------------------------------------------------------
// reset_sync.sv
// Domain reset synchronizer, synchronous active-high output
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic [1:0] release_stage;
  logic       reset_level;
  logic       reset_out;

  // Asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Two plain flops retime the assertion edge as well, so that every user
  // sees the reset rise and fall on a clock edge only.
  always_ff @(posedge clk) begin
    reset_level <= ~release_stage[1];
    reset_out   <= reset_level;
  end

  assign rst = reset_out;

endmodule
