// ----------------------------------------------------------------------------
// bm_output.sv
// Hard-decision beats and status to the buffer manager
// ----------------------------------------------------------------------------

module bm_output #(
  parameter int DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         result_valid,
  output logic         result_ready,
  input  logic [2:0]   result_slot,
  input  logic [15:0]  result_status,

  input  logic         abort_valid,
  output logic         abort_ready,
  input  logic [15:0]  abort_status,
  input  logic         abort_behind,

  output logic         out_read_valid,
  input  logic         out_read_ready,
  output logic [2:0]   out_read_slot,
  output logic [7:0]   out_read_word,
  input  logic         out_data_valid,
  input  logic [255:0] out_data,
  output logic         out_release_valid,
  output logic [2:0]   out_release_slot,

  output logic [127:0] bm_data,
  output logic [15:0]  bm_status,
  output logic         bm_valid,
  input  logic         bm_ready,
  output logic         sector_sent,

  input  logic         test_enable
);

  localparam logic [7:0]  WORDS      = 8'd144;
  localparam logic [8:0]  LAST_BEAT  = 9'd287;
  localparam logic [15:0] RESET_BEAT = 16'h8006;

  localparam int INDEX = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 1);

  // The output data path is split into groups, each with its own copies of
  // the select registers, to keep the fan-out of each select low.
  localparam int GROUPS     = 4;
  localparam int GROUP_BITS = 128 / GROUPS;

  // --------------------------------------------------------------------------
  // Transfer selection
  // --------------------------------------------------------------------------

  // Requests are accepted on registered copies of the valids. A valid seen
  // high and not accepted in the previous cycle is still high, so the ready
  // outputs come from flops alone and never wait on bm_ready. Results leave
  // in the order their sectors ended, so the abort at the queue head waits
  // for the decoded results that ended before it, and a decoded result
  // waits for an abort that ended before it. The registered abort_first
  // lags the queue by a cycle, which is shorter than any extraction, and
  // after a transfer is taken the selection waits longer than that.

  logic        reset_pending;
  logic        result_waiting;
  logic        abort_waiting;
  logic        abort_first;
  logic        active;
  logic        decoded;
  logic [14:0] transfer_status;
  logic        selectable;
  logic        take_result;
  logic        take_abort;

  assign selectable   = !active && !reset_pending;
  assign result_ready = selectable && result_waiting && !abort_first;
  assign abort_ready  = selectable && abort_waiting && abort_first;
  assign take_result  = result_valid && result_ready;
  assign take_abort   = abort_valid && abort_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_waiting <= 1'b0;
      abort_waiting  <= 1'b0;
      abort_first    <= 1'b0;
    end else begin
      result_waiting <= result_valid && !result_ready;
      abort_waiting  <= abort_valid && !abort_ready;
      abort_first    <= abort_valid && !abort_behind;
    end
  end

  // --------------------------------------------------------------------------
  // Word requests
  // --------------------------------------------------------------------------

  // Every request reserves a buffer entry until its word has left, so read
  // data never finds the buffer full. The entry freed by this cycle's pop
  // can be reserved at once, which puts pop in front of the request
  // register. Full rate needs a read latency of at most 2 * DEPTH - 3.

  logic [7:0]       request_word;
  logic [COUNT-1:0] reserved;
  logic             request_free;
  logic             request_open;
  logic             request_next;
  logic             pop;
  logic [COUNT-1:0] reserved_kept;
  logic [COUNT-1:0] reserved_popped;

  assign request_free = !out_read_valid || out_read_ready;
  assign request_open = active && decoded && (request_word != WORDS);
  assign request_next = request_open && (reserved != COUNT'(DEPTH) || pop);

  // Both counts are formed ahead of pop, which arrives last and only selects.
  assign reserved_kept   = reserved + COUNT'(request_free && request_open && reserved != COUNT'(DEPTH));
  assign reserved_popped = reserved + COUNT'(request_free && request_open) - COUNT'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_read_valid <= 1'b0;
      reserved       <= '0;
    end else begin
      if (request_free) begin
        out_read_valid <= request_next;
      end
      reserved <= pop ? reserved_popped : reserved_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (take_result) begin
      out_read_slot <= result_slot;
      request_word  <= 8'd0;
    end else if (request_free && request_next) begin
      request_word <= request_word + 8'd1;
    end
    if (request_free && request_next) begin
      out_read_word <= request_word;
    end
  end

  // --------------------------------------------------------------------------
  // Word buffer
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0][255:0] buffer;
  logic [INDEX-1:0]        write_index;
  logic [COUNT-1:0]        held;

  always_ff @(posedge clk) begin
    if (out_data_valid) begin
      buffer[write_index] <= out_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      held        <= '0;
    end else begin
      if (out_data_valid) begin
        write_index <= (write_index == INDEX'(DEPTH - 1)) ? '0 : write_index + INDEX'(1);
      end
      held <= held + COUNT'(out_data_valid) - COUNT'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Beats
  // --------------------------------------------------------------------------

  // Beat 2i carries bits 127:0 of word i and beat 2i+1 bits 255:128. A beat
  // is formed whenever the skid register is empty, so bm_ready reaches only
  // the output register's select and the handshake flops, not the beat
  // logic, which keeps the port's 400 ps input delay off the long paths.

  logic [8:0]   beat;
  logic         space;
  logic         load_reset;
  logic         load_status;
  logic         load_data;
  logic         last_beat;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_status;
  logic         beat_last_decoded;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [15:0]  skid_status;
  logic         skid_last_decoded;
  logic         last_decoded;
  logic         output_free;

  // Data ready registers
  //
  // data_ready is active && decoded && held != 0, formed a cycle ahead from
  // the next state of the three, so that load_data and pop are one gate
  // from the registers. group_ready and skid_select hold a copy of
  // data_ready and of skid_valid for each data group, and skid_select one
  // more for the status.
  logic              data_ready;
  logic [GROUPS-1:0] group_ready;
  logic [GROUPS:0]   skid_select;
  logic              held_left;
  logic              ready_next;

  assign space       = !skid_valid;
  assign load_reset  = space && reset_pending;
  assign load_status = space && active && !decoded;
  assign load_data   = space && data_ready;
  assign last_beat   = (beat == LAST_BEAT);
  assign pop         = load_data && beat[0];
  assign beat_valid  = load_reset || load_status || load_data;

  assign held_left  = (held + COUNT'(out_data_valid) - COUNT'(pop)) != '0;
  assign ready_next = (take_result || (active && decoded && !(load_data && last_beat))) && held_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_ready  <= 1'b0;
      group_ready <= '0;
    end else begin
      data_ready  <= ready_next;
      group_ready <= {GROUPS{ready_next}};
    end
  end

  logic [GROUPS-1:0][2*DEPTH-1:0] head_half;
  logic [127:0]                   head_data;

  // Head half select
  //
  // The read side keeps a one-hot position over the halves of the entries,
  // bit 2i for bits 127:0 of entry i and bit 2i+1 for bits 255:128. Every
  // data beat moves it on by one, and a transfer always ends on an even beat.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (rst) begin
        head_half[g] <= (2*DEPTH)'(1);
      end else if (group_ready[g] && !skid_select[g]) begin
        head_half[g] <= {head_half[g][2*DEPTH-2:0], head_half[g][2*DEPTH-1]};
      end
    end
  end

  always_comb begin
    head_data = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < DEPTH; i++) begin
        head_data[g*GROUP_BITS +: GROUP_BITS] = head_data[g*GROUP_BITS +: GROUP_BITS]
          | ({GROUP_BITS{head_half[g][2*i]}} & buffer[i][g*GROUP_BITS +: GROUP_BITS])
          | ({GROUP_BITS{head_half[g][2*i+1]}} & buffer[i][128 + g*GROUP_BITS +: GROUP_BITS]);
      end
      beat_data[g*GROUP_BITS +: GROUP_BITS] = group_ready[g] ? head_data[g*GROUP_BITS +: GROUP_BITS] : '0;
    end
  end

  // Beat data and status are only taken while the skid register is empty,
  // so they leave space out of their selects.
  always_comb begin
    beat_status       = 16'd0;
    beat_last_decoded = load_data && last_beat;
    if (reset_pending) begin
      beat_status = RESET_BEAT;
    end else if ((active && !decoded) || (data_ready && last_beat)) begin
      beat_status = {1'b1, transfer_status};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_pending <= 1'b1;
      active        <= 1'b0;
    end else begin
      if (load_reset) begin
        reset_pending <= 1'b0;
      end
      if (take_result || take_abort) begin
        active <= 1'b1;
      end
      if (load_status || (load_data && last_beat)) begin
        active <= 1'b0;
      end
    end
  end

  // A request that is taken always has its ready high, and an abort that is
  // taken never has result_ready high, so result_ready picks the source and
  // the late valid inputs reach only the enables.
  always_ff @(posedge clk) begin
    if (take_result || take_abort) begin
      decoded         <= result_ready;
      transfer_status <= result_ready ? result_status[14:0] : abort_status[14:0];
    end
    if (take_result) begin
      beat <= 9'd0;
    end else if (load_data) begin
      beat <= beat + 9'd1;
    end
  end

  // Output and skid registers
  //
  // Both clock gates open on registered state alone, so that bm_ready reaches
  // no gate enable. bm_ready instead selects between the new beat and the
  // held one at the output flops. Once the reset has run, the output holds
  // zero data and status whenever bm_valid is low and no beat is formed,
  // which is what it would load, so the gate may stay shut then.
  //
  // The skid register takes every beat formed while bm_valid is high, even
  // one that goes straight to the output. skid_valid then stays low and the
  // skid register is written again before it is next read.

  logic output_clock;
  logic skid_clock;
  logic output_open;
  logic skid_open;

  assign output_free = !bm_valid || bm_ready;
  assign output_open = bm_valid || beat_valid;
  assign skid_open   = bm_valid && beat_valid;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_open),
    .test_enable (test_enable),
    .clk_gated   (output_clock)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_open),
    .test_enable (test_enable),
    .clk_gated   (skid_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      bm_valid    <= 1'b0;
      skid_valid  <= 1'b0;
      skid_select <= '0;
    end else if (output_free) begin
      bm_valid    <= skid_valid || beat_valid;
      skid_valid  <= 1'b0;
      skid_select <= '0;
    end else if (beat_valid) begin
      skid_valid  <= 1'b1;
      skid_select <= '1;
    end
  end

  // last_decoded has its next value for either level of bm_ready formed
  // ahead, reset included, so that bm_ready is its last select. Without the
  // kept nets synthesis folds bm_ready into the reset and enable logic, four
  // gates deep.
  (* keep *) logic last_ready;
  (* keep *) logic last_waiting;

  assign last_ready   = !rst && (skid_valid ? skid_last_decoded : beat_last_decoded);
  assign last_waiting = bm_valid ? !rst && last_decoded : last_ready;

  always_ff @(posedge clk) begin
    last_decoded <= bm_ready ? last_ready : last_waiting;
  end

  // The output registers hold the complement, so that the ports take the
  // flop outputs straight with no inverter in front of the pins. Their
  // block is kept so that synthesis does not gate them on output_free,
  // which would put bm_ready back on a gate enable. The kept next values
  // stop the bm_ready select from being merged into the skid multiplexer.
  (* keep *) logic [127:0] output_data;
  (* keep *) logic [15:0]  output_status;
  logic [127:0] bm_data_n;
  logic [15:0]  bm_status_n;

  assign output_status = skid_select[GROUPS] ? skid_status : beat_status;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      output_data[g*GROUP_BITS +: GROUP_BITS] = skid_select[g] ? skid_data[g*GROUP_BITS +: GROUP_BITS]
                                                               : beat_data[g*GROUP_BITS +: GROUP_BITS];
    end
  end

  (* keep *)
  always_ff @(posedge output_clock) begin
    if (output_free) begin
      bm_data_n   <= ~output_data;
      bm_status_n <= ~output_status;
    end
  end

  assign bm_data   = ~bm_data_n;
  assign bm_status = ~bm_status_n;

  always_ff @(posedge skid_clock) begin
    skid_data         <= beat_data;
    skid_status       <= beat_status;
    skid_last_decoded <= beat_last_decoded;
  end

  // --------------------------------------------------------------------------
  // Release
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      out_release_valid <= 1'b0;
      sector_sent       <= 1'b0;
    end else begin
      out_release_valid <= bm_valid && bm_ready && last_decoded;
      sector_sent       <= bm_valid && bm_ready && last_decoded;
    end
  end

  always_ff @(posedge clk) begin
    if (load_data && last_beat) begin
      out_release_slot <= out_read_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  a_buffer_room : assert property (@(posedge clk) disable iff (rst)
    !out_data_valid || held != COUNT'(DEPTH));

  a_one_source : assert property (@(posedge clk) disable iff (rst)
    !(take_result && take_abort));

  a_result_marker : assert property (@(posedge clk) disable iff (rst)
    !take_result || !result_status[15]);

  a_abort_marker : assert property (@(posedge clk) disable iff (rst)
    !take_abort || !abort_status[15]);

  a_data_ready : assert property (@(posedge clk) disable iff (rst)
    data_ready == (active && decoded && (held != '0)) && group_ready == {GROUPS{data_ready}});

  a_skid_select : assert property (@(posedge clk) disable iff (rst)
    skid_select == {(GROUPS + 1){skid_valid}});

endmodule
