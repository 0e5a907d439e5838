// ----------------------------------------------------------------------------
// llr_store_status_queue.sv
// Status-only results in order of their end
// ----------------------------------------------------------------------------

module llr_store_status_queue #(
  parameter int WIDTH = 9,
  parameter int DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [1:0]            push,
  input  logic [1:0][WIDTH-1:0] push_data,
  input  logic [1:0]            results_ahead,
  input  logic                  result_taken,

  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic                  head_behind,
  input  logic                  pop,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int INDEX = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 1);

  // Each entry keeps the number of decoded results whose decode had ended,
  // and which had not left, when it was pushed. Such results go out first.
  // The number drops by one whenever a decoded result is taken, so a push in
  // that cycle counts one fewer. Port 0 enters ahead of port 1.

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0][1:0]       ahead;
  logic [INDEX-1:0]            read_index;
  logic [INDEX-1:0]            write_index;
  logic [INDEX-1:0]            second_index;
  logic [1:0]                  push_ahead;
  logic [1:0]                  head_ahead;
  logic                        popped;

  function automatic logic [INDEX-1:0] next_index(input logic [INDEX-1:0] index);
    return (index == INDEX'(DEPTH - 1)) ? '0 : index + INDEX'(1);
  endfunction

  assign head_valid = (count != '0);

  always_comb begin
    head_data  = '0;
    head_ahead = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data  = head_data | ({WIDTH{read_index == INDEX'(i)}} & entry[i]);
      head_ahead = head_ahead | ({2{read_index == INDEX'(i)}} & ahead[i]);
    end
  end

  assign head_behind  = (head_ahead != 2'd0);
  assign popped       = pop && head_valid;
  assign second_index = push[0] ? next_index(write_index) : write_index;
  assign push_ahead   = results_ahead - {1'b0, result_taken};

  // Entries
  always_ff @(posedge clk) begin
    if (push[0])
      entry[write_index] <= push_data[0];
    if (push[1])
      entry[second_index] <= push_data[1];
  end

  // Results ahead of each entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if ((push[0] && write_index == INDEX'(i)) || (push[1] && second_index == INDEX'(i)))
        ahead[i] <= push_ahead;
      else if (result_taken && ahead[i] != 2'd0)
        ahead[i] <= ahead[i] - 2'd1;
    end
  end

  // Pointers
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

  // Checks
  a_room : assert property (@(posedge clk) disable iff (rst)
    int'(count) + int'(push[0]) + int'(push[1]) - int'(popped) <= DEPTH);

  a_results_ahead : assert property (@(posedge clk) disable iff (rst)
    !(|push) || results_ahead >= {1'b0, result_taken});

endmodule
