// ----------------------------------------------------------------------------
// ldpc_rotator.sv
// 96-lane cyclic shift of posteriors, two stages
// ----------------------------------------------------------------------------

module ldpc_rotator (
  input  logic         clk,
  input  logic [6:0]   shift,
  input  logic [10:0]  select,
  input  logic [767:0] data_in,
  output logic [767:0] data_out
);

  // Output lane k takes input lane (k + shift) mod 96. With shift = 32a + b,
  // the first stage rotates each slice of 32 lanes by b on its own, and the
  // second stage picks slice a or a + 1 ahead for every lane.
  //
  // Every select is an AND-OR of one-hot terms, which the kit builds in one
  // cell for three inputs. The first stage therefore rotates by the digits
  // of b = d0 + 3 d1 + 9 d2 + 27 d3 (d3 is 0 or 1), four levels in all, and
  // takes them one-hot on select (d0 in bits 2:0 up to d3 in bits 10:9).
  //
  // The kit's flops only have an inverted output, so the second stage holds
  // the complement of its word and hands data_out over from the flop outputs
  // straight.

  // --------------------------------------------------------------------------
  // Stage 1: rotation inside each slice
  // --------------------------------------------------------------------------

  logic [767:0] level [0:4];
  logic [767:0] local_word;
  logic [4:0]   local_offset;
  logic [1:0]   local_slice;

  assign level[0] = data_in;

  for (genvar place = 0; place < 4; place++) begin : g_place
    localparam int STEP = (place == 0) ? 1 : (place == 1) ? 3 : (place == 2) ? 9 : 27;

    for (genvar lane = 0; lane < 96; lane++) begin : g_lane
      localparam int BASE  = (lane / 32) * 32;
      localparam int ONCE  = BASE + (lane % 32 + STEP) % 32;
      localparam int TWICE = BASE + (lane % 32 + 2 * STEP) % 32;

      if (place < 3) begin : g_three
        assign level[place+1][8*lane +: 8] = ({8{select[3*place]}} & level[place][8*lane +: 8])
                                           | ({8{select[3*place+1]}} & level[place][8*ONCE +: 8])
                                           | ({8{select[3*place+2]}} & level[place][8*TWICE +: 8]);
      end else begin : g_two
        assign level[place+1][8*lane +: 8] = ({8{select[9]}} & level[place][8*lane +: 8])
                                           | ({8{select[10]}} & level[place][8*ONCE +: 8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    local_word   <= level[4];
    local_offset <= shift[4:0];
    local_slice  <= shift[6:5];
  end

  // --------------------------------------------------------------------------
  // Stage 2: slice select
  // --------------------------------------------------------------------------

  logic [767:0] slice_word;
  logic [767:0] out_stored;

  for (genvar position = 0; position < 32; position++) begin : g_position
    logic       wrap;
    logic [2:0] ahead;

    // The slice a ahead, or a + 1 where the rotation inside the slice wrapped.
    assign wrap     = {1'b0, local_offset} > 6'(31 - position);
    assign ahead[0] = (local_slice == 2'd0 && !wrap) || (local_slice == 2'd2 && wrap);
    assign ahead[1] = (local_slice == 2'd1 && !wrap) || (local_slice == 2'd0 && wrap);
    assign ahead[2] = (local_slice == 2'd2 && !wrap) || (local_slice == 2'd1 && wrap);

    for (genvar slice = 0; slice < 3; slice++) begin : g_slice
      localparam int LANE  = 32 * slice + position;
      localparam int NEXT1 = 32 * ((slice + 1) % 3) + position;
      localparam int NEXT2 = 32 * ((slice + 2) % 3) + position;

      assign slice_word[8*LANE +: 8] = ({8{ahead[0]}} & local_word[8*LANE +: 8])
                                     | ({8{ahead[1]}} & local_word[8*NEXT1 +: 8])
                                     | ({8{ahead[2]}} & local_word[8*NEXT2 +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    out_stored <= ~slice_word;
  end

  assign data_out = ~out_stored;

endmodule
