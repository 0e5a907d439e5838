// ----------------------------------------------------------------------------
// llr_store_read_path.sv
// Macro read capture, sub-word assembly and erasure
// ----------------------------------------------------------------------------

module llr_store_read_path (
  input  logic             clk,
  input  logic             rst,

  input  logic             issue_read,
  input  logic             issue_out,
  input  logic             issue_odd,
  input  logic             issue_erase,
  input  logic [3:0]       issue_pair_first,
  input  logic [3:0]       issue_pair_second,
  input  logic [2:0]       issue_member,

  input  logic [6:0][255:0] ram_read_data,
  input  logic [23:0]      map_read_word,

  output logic [383:0]     read_data,
  output logic             out_data_valid
);

  // Macros are captured in pairs {0, 2}, {1, 3}, {4, 6} and {5}. The two
  // words of a sub-word are consecutive macros modulo 7, which never share a
  // pair, so one 2:1 select per pair is all that stands before the capture.

  // --------------------------------------------------------------------------
  // Macro read cycles
  // --------------------------------------------------------------------------

  // The macros take their inputs one edge after the issue and return data
  // in the cycle after that, which is when it is captured.

  logic [1:0]      read_q;
  logic [1:0]      out_q;
  logic [1:0]      odd_q;
  logic [1:0]      erase_q;
  logic [1:0][3:0] first_q;
  logic [1:0][3:0] second_q;
  logic [1:0][2:0] member_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= '0;
      out_q  <= '0;
    end else begin
      read_q <= {read_q[0], issue_read};
      out_q  <= {out_q[0], issue_out};
    end
  end

  always_ff @(posedge clk) begin
    odd_q    <= {odd_q[0], issue_odd};
    erase_q  <= {erase_q[0], issue_erase};
    first_q  <= {first_q[0], issue_pair_first};
    second_q <= {second_q[0], issue_pair_second};
    member_q <= {member_q[0], issue_member};
  end

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  logic [3:0][255:0] pair_word;
  logic [23:0]       map_word;

  always_ff @(posedge clk) begin
    pair_word[0] <= member_q[1][0] ? ram_read_data[2] : ram_read_data[0];
    pair_word[1] <= member_q[1][1] ? ram_read_data[3] : ram_read_data[1];
    pair_word[2] <= member_q[1][2] ? ram_read_data[6] : ram_read_data[4];
    pair_word[3] <= ram_read_data[5];
    map_word     <= map_read_word;
  end

  // Chunk c is bits 128c to 128c+127 of the sub-word. An even sub-word is
  // the first word and the low half of the second, an odd one the high half
  // of the first and the whole second word. An output word is read as an
  // even sub-word without its third chunk.

  logic             out_3;
  logic             erase_3;
  logic [3:0][1:0]  chunk0_select;
  logic [3:0][1:0]  chunk1_select;
  logic [3:0][1:0]  chunk2_select;

  always_ff @(posedge clk) begin
    if (rst)
      out_3 <= 1'b0;
    else
      out_3 <= out_q[1];
  end

  always_ff @(posedge clk) begin
    erase_3 <= erase_q[1] && read_q[1];
    for (int k = 0; k < 4; k++) begin
      chunk0_select[k][0] <= first_q[1][k] && !odd_q[1];
      chunk0_select[k][1] <= first_q[1][k] && odd_q[1];
      chunk1_select[k][0] <= second_q[1][k] && odd_q[1];
      chunk1_select[k][1] <= first_q[1][k] && !odd_q[1];
      chunk2_select[k][0] <= second_q[1][k] && !odd_q[1];
      chunk2_select[k][1] <= second_q[1][k] && odd_q[1];
    end
  end

  // --------------------------------------------------------------------------
  // Assembly and erasure
  // --------------------------------------------------------------------------

  // Lane m of the sub-word is erased by bit m / 4 of the map word, so each
  // map bit clears 16 read bits.

  logic [2:0][127:0] chunk;
  logic [383:0]      assembled;
  logic [383:0]      erase_mask;

  always_comb begin
    chunk = '0;
    for (int k = 0; k < 4; k++) begin
      for (int h = 0; h < 2; h++) begin
        chunk[0] = chunk[0] | ({128{chunk0_select[k][h]}} & pair_word[k][128 * h +: 128]);
        chunk[1] = chunk[1] | ({128{chunk1_select[k][h]}} & pair_word[k][128 * h +: 128]);
        chunk[2] = chunk[2] | ({128{chunk2_select[k][h]}} & pair_word[k][128 * h +: 128]);
      end
    end
    assembled = chunk;
    for (int g = 0; g < 24; g++)
      erase_mask[16 * g +: 16] = {16{erase_3 && map_word[g]}};
  end

  always_ff @(posedge clk) begin
    read_data <= assembled & ~erase_mask;
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_data_valid <= 1'b0;
    else
      out_data_valid <= out_3;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  a_one_source : assert property (@(posedge clk) disable iff (rst)
    !(issue_read && issue_out));

  a_one_pair : assert property (@(posedge clk) disable iff (rst)
    !issue_read || (issue_pair_first & issue_pair_second) == '0);

endmodule
