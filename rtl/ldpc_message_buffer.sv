// ----------------------------------------------------------------------------
// ldpc_message_buffer.sv
// Check-bank read select, write word and clock gates of one slice
// ----------------------------------------------------------------------------

module ldpc_message_buffer (
  input  logic          clk,
  input  logic          test_enable,

  // clock gates of the units' message registers
  input  logic          old_load,
  input  logic          new_load,
  input  logic [3:0]    next_load,
  input  logic          sign_load,
  output logic          old_clk,
  output logic          new_clk,
  output logic [3:0]    next_clk,
  output logic          sign_clk,

  // old messages from the check banks
  input  logic          read_bank,
  input  logic [127:0]  bank0_data,
  input  logic [127:0]  bank1_data,
  output logic [127:0]  check_data,

  // new messages to the check banks
  input  logic [5:0]    write_select,
  input  logic [127:0]  new_signs_raw,
  input  logic [511:0]  new_minima_raw,
  output logic [127:0]  write_data
);

  // A slice image of a row group is twelve words. Word a (0 to 3) holds the
  // minima, index and sign product of units 8a to 8a+7, unit 8a+u at bits
  // 16u+15 to 16u. Word 4+k (0 to 7) holds edge signs 4k to 4k+3, sign 4k+m
  // of unit j at bit 4j+m. The units register their parts of a read word
  // themselves, so the read word only passes the bank select here.

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  clock_gate u_old_gate (
    .clk         (clk),
    .enable      (old_load),
    .test_enable (test_enable),
    .clk_gated   (old_clk)
  );

  clock_gate u_new_gate (
    .clk         (clk),
    .enable      (new_load),
    .test_enable (test_enable),
    .clk_gated   (new_clk)
  );

  clock_gate u_sign_gate (
    .clk         (clk),
    .enable      (sign_load),
    .test_enable (test_enable),
    .clk_gated   (sign_clk)
  );

  for (genvar word = 0; word < 4; word++) begin : g_next
    clock_gate u_next_gate (
      .clk         (clk),
      .enable      (next_load[word]),
      .test_enable (test_enable),
      .clk_gated   (next_clk[word])
    );
  end

  // --------------------------------------------------------------------------
  // Read select
  // --------------------------------------------------------------------------

  assign check_data = read_bank ? bank1_data : bank0_data;

  // --------------------------------------------------------------------------
  // Write word
  // --------------------------------------------------------------------------

  // write_select picks the sign word (bit 0 for signs 4k and 4k+1, bit 1 for
  // 4k+2 and 4k+3, which word 11 leaves at 0) or minima word a (bit 2+a).
  // The units hand over every bit 4j+m of a word inverted where m is odd,
  // and it is righted here, behind the select.
  logic [127:0] raw_data;
  logic [127:0] word_data;
  logic [127:0] write_stored;

  for (genvar position = 0; position < 128; position++) begin : g_position
    localparam int MEMBER = position % 4;

    always_comb begin
      raw_data[position] = write_select[MEMBER / 2] && new_signs_raw[position];
      for (int word = 0; word < 4; word++) begin
        raw_data[position] = raw_data[position] || (write_select[2+word] && new_minima_raw[128*word + position]);
      end
      word_data[position] = raw_data[position] ^ (MEMBER % 2 == 1);
    end
  end

  // The write register holds the complement, so that the macros take the
  // flop outputs straight.
  always_ff @(posedge clk) begin
    write_stored <= ~word_data;
  end

  assign write_data = ~write_stored;

endmodule
