// ----------------------------------------------------------------------------
// ldpc_extract.sv
// Hard decisions and group sums of block pairs
// ----------------------------------------------------------------------------

module ldpc_extract (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         valid,
  input  logic         scan,
  input  logic [767:0] even_word_n,
  input  logic [767:0] odd_word_n,

  output logic         hard_valid,
  output logic         group_valid,
  output logic [5:0]   pair,
  output logic [767:0] hard_bits,
  output logic [527:0] group_sums
);

  // Both words of a cycle hold sub-word w of the even and the odd block of
  // pair j. They come as the complement, which the read registers give at
  // their flop outputs. Hard decisions go to bit 384u + 4m + w in the cycle of the
  // words. A scan adds the magnitudes of each group of four lanes in that
  // cycle and accumulates them in the next, into the 11-bit sum of group g
  // at bits 11g + 10 to 11g.

  // --------------------------------------------------------------------------
  // Position
  // --------------------------------------------------------------------------

  logic       scan_valid;
  logic       load;
  logic [1:0] subword;
  logic       restart;
  logic [5:0] pair_count;

  assign load = scan ? scan_valid : valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_valid  <= 1'b0;
      subword     <= 2'd0;
      restart     <= 1'b1;
      pair_count  <= 6'd0;
      hard_valid  <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      scan_valid  <= valid && scan;
      hard_valid  <= load && !scan && subword == 2'd3;
      group_valid <= load && scan && subword == 2'd3;
      if (load) begin
        subword <= subword + 2'd1;
        restart <= subword == 2'd3;
        if (subword == 2'd3) begin
          pair_count <= (pair_count == 6'd47) ? 6'd0 : pair_count + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && subword == 2'd3) begin
      pair <= pair_count;
    end
  end

  // --------------------------------------------------------------------------
  // Hard decisions
  // --------------------------------------------------------------------------

  // Each phase loads every fourth bit. The registers hold the complement, so
  // that the ports take the flop outputs straight.
  logic [1535:0] both_words;
  logic [3:0]    hard_clk;

  assign both_words = ~{odd_word_n, even_word_n};

  for (genvar phase = 0; phase < 4; phase++) begin : g_phase
    clock_gate u_hard_gate (
      .clk         (clk),
      .enable      (valid && !scan && subword == 2'(phase)),
      .test_enable (test_enable),
      .clk_gated   (hard_clk[phase])
    );

    logic [191:0] hard_stored;

    for (genvar position = 0; position < 192; position++) begin : g_position
      localparam int BIT   = 4 * position + phase;
      localparam int BLOCK = BIT / 384;
      localparam int LANE  = (BIT % 384) / 4;

      always_ff @(posedge hard_clk[phase]) begin
        hard_stored[position] <= ~both_words[768*BLOCK + 8*LANE + 7];
      end

      assign hard_bits[BIT] = ~hard_stored[position];
    end
  end

  // --------------------------------------------------------------------------
  // Group sums
  // --------------------------------------------------------------------------

  // |P| is (P xor s) + s on the low seven bits, s the sign. The partial sum
  // of a group is held in carry-save form, as a sum word, a carry word and
  // two signs, so that the carry chain is left to the accumulation in the
  // next cycle, away from the long wires of the read words. The decoder
  // caps every posterior at 127, so the partial sum stays below 512. The
  // group sums are held with their even bits inverted.
  localparam logic [10:0] GROUP_EVEN = 11'b10101010101;

  logic        group_clk;
  logic [10:0] group_stored [0:47];

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (scan_valid),
    .test_enable (test_enable),
    .clk_gated   (group_clk)
  );

  for (genvar group = 0; group < 48; group++) begin : g_group
    localparam int BASE = 768 * (group / 24) + 32 * (group % 24);

    logic [3:0][6:0] flipped;
    logic [3:0]      signs;
    logic [6:0]      first_sum;
    logic [7:0]      first_carry;
    logic [7:0]      second_sum;
    logic [7:0]      second_carry;
    logic [7:0]      partial_sum;
    logic [7:0]      partial_carry;
    logic [1:0]      partial_signs;
    logic [10:0]     group_sum;
    logic [10:0]     sum;

    // Carry-save reduction. Each carry word has a free bit 0, which takes
    // one of the signs, and the last two signs are held apart. Bit 7 of the
    // sum word is bit 7 of the first carry, and the carry out of bit 7 is
    // always 0, since bit 7 of the other two words is.
    always_comb begin
      for (int member = 0; member < 4; member++) begin
        signs[member]   = both_words[BASE + 8*member + 7];
        flipped[member] = both_words[BASE + 8*member +: 7] ^ {7{signs[member]}};
      end
      first_sum    = flipped[0] ^ flipped[1] ^ flipped[2];
      first_carry  = {(flipped[0] & flipped[1]) | (flipped[0] & flipped[2]) | (flipped[1] & flipped[2]), signs[0]};
      second_sum   = {first_carry[7], first_sum ^ first_carry[6:0] ^ flipped[3]};
      second_carry = {(first_sum & first_carry[6:0]) | (first_sum & flipped[3]) | (first_carry[6:0] & flipped[3]),
                      signs[1]};
    end

    always_ff @(posedge clk) begin
      partial_sum   <= second_sum;
      partial_carry <= second_carry;
      partial_signs <= signs[3:2];
    end

    // Accumulation
    assign group_sum = group_stored[group] ^ GROUP_EVEN;
    assign sum       = (restart ? 11'd0 : group_sum) + 11'(partial_sum) + 11'(partial_carry)
                     + 11'(partial_signs[0]) + 11'(partial_signs[1]);

    always_ff @(posedge group_clk) begin
      group_stored[group] <= sum ^ GROUP_EVEN;
    end

    assign group_sums[11*group +: 11] = group_sum;
  end

endmodule
