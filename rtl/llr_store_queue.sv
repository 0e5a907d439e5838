// ----------------------------------------------------------------------------
// llr_store_queue.sv
// Small in-order queue with two push ports
// ----------------------------------------------------------------------------

module llr_store_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [1:0]           push,
  input  logic [1:0][WIDTH-1:0] push_data,

  output logic                 head_valid,
  output logic [WIDTH-1:0]     head_data,
  input  logic                 pop
);

  localparam int INDEX = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 1);

  // Port 0 enters ahead of port 1 when both push in one cycle.

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [INDEX-1:0]            read_index;
  logic [INDEX-1:0]            write_index;
  logic [COUNT-1:0]            count;
  logic [INDEX-1:0]            second_index;
  logic                        popped;

  function automatic logic [INDEX-1:0] next_index(input logic [INDEX-1:0] index);
    return (index == INDEX'(DEPTH - 1)) ? '0 : index + INDEX'(1);
  endfunction

  assign head_valid   = (count != '0);

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++)
      head_data = head_data | ({WIDTH{read_index == INDEX'(i)}} & entry[i]);
  end

  assign popped       = pop && head_valid;
  assign second_index = push[0] ? next_index(write_index) : write_index;

  always_ff @(posedge clk) begin
    if (push[0])
      entry[write_index] <= push_data[0];
    if (push[1])
      entry[second_index] <= push_data[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_index  <= '0;
      write_index <= '0;
      count       <= '0;
    end else begin
      if (popped)
        read_index <= next_index(read_index);
      if (push[1])
        write_index <= next_index(second_index);
      else if (push[0])
        write_index <= next_index(write_index);
      count <= count + COUNT'(push[0]) + COUNT'(push[1]) - COUNT'(popped);
    end
  end

  a_room : assert property (@(posedge clk) disable iff (rst)
    int'(count) + int'(push[0]) + int'(push[1]) - int'(popped) <= DEPTH);

endmodule
