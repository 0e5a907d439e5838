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
  input  logic         result_pending,

  input  logic         abort_valid,
  output logic         abort_ready,
  input  logic [15:0]  abort_status,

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

  // --------------------------------------------------------------------------
  // Transfer selection
  // --------------------------------------------------------------------------

  // Requests are accepted on registered copies of the valids. A valid seen
  // high and not accepted in the previous cycle is still high, so the ready
  // outputs come from flops alone and never wait on bm_ready. An abort also
  // waits while the locator holds a decoded sector whose decode has ended.

  logic        reset_pending;
  logic        result_waiting;
  logic        abort_waiting;
  logic        active;
  logic        decoded;
  logic [14:0] transfer_status;
  logic        selectable;
  logic        take_result;
  logic        take_abort;

  assign selectable   = !active && !reset_pending;
  assign result_ready = selectable && result_waiting;
  assign abort_ready  = selectable && abort_waiting && !result_waiting && !result_pending;
  assign take_result  = result_valid && result_ready;
  assign take_abort   = abort_valid && abort_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_waiting <= 1'b0;
      abort_waiting  <= 1'b0;
    end else begin
      result_waiting <= result_valid && !result_ready;
      abort_waiting  <= abort_valid && !abort_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Word requests
  // --------------------------------------------------------------------------

  // Every request reserves a buffer entry until its word has left, so read
  // data never finds the buffer full. The entry freed by this cycle's pop
  // can be reserved at once, which puts bm_ready in front of the request
  // register. Full rate needs a read latency of at most 2 * DEPTH - 3.

  logic [7:0]       request_word;
  logic [COUNT-1:0] reserved;
  logic             request_free;
  logic             request_next;
  logic             pop;

  assign request_free = !out_read_valid || out_read_ready;
  assign request_next = active && decoded && (request_word != WORDS) && (reserved != COUNT'(DEPTH) || pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_read_valid <= 1'b0;
      reserved       <= '0;
    end else begin
      if (request_free) begin
        out_read_valid <= request_next;
      end
      reserved <= reserved + COUNT'(request_free && request_next) - COUNT'(pop);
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
  logic [INDEX-1:0]        read_index;
  logic [COUNT-1:0]        held;

  always_ff @(posedge clk) begin
    if (out_data_valid) begin
      buffer[write_index] <= out_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      held        <= '0;
    end else begin
      if (out_data_valid) begin
        write_index <= (write_index == INDEX'(DEPTH - 1)) ? '0 : write_index + INDEX'(1);
      end
      if (pop) begin
        read_index <= (read_index == INDEX'(DEPTH - 1)) ? '0 : read_index + INDEX'(1);
      end
      held <= held + COUNT'(out_data_valid) - COUNT'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Beats
  // --------------------------------------------------------------------------

  // Beat 2i carries bits 127:0 of word i and beat 2i+1 bits 255:128. A beat
  // is formed whenever the skid register is empty, so bm_ready reaches only
  // the output and skid registers' selects and not the beat logic, which
  // keeps the port's 400 ps input delay off the long paths.

  logic [8:0]   beat;
  logic         space;
  logic         load_reset;
  logic         load_status;
  logic         load_data;
  logic         last_beat;
  logic [255:0] head_word;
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

  assign space       = !skid_valid;
  assign load_reset  = space && reset_pending;
  assign load_status = space && active && !decoded;
  assign load_data   = space && active && decoded && (held != '0);
  assign last_beat   = (beat == LAST_BEAT);
  assign pop         = load_data && beat[0];
  assign head_word   = buffer[read_index];
  assign beat_valid  = load_reset || load_status || load_data;

  always_comb begin
    beat_data         = '0;
    beat_status       = 16'd0;
    beat_last_decoded = 1'b0;
    if (load_reset) begin
      beat_status = RESET_BEAT;
    end else if (load_status) begin
      beat_status = {1'b1, transfer_status};
    end else if (load_data) begin
      beat_data         = beat[0] ? head_word[255:128] : head_word[127:0];
      beat_status       = last_beat ? {1'b1, transfer_status} : 16'd0;
      beat_last_decoded = last_beat;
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

  always_ff @(posedge clk) begin
    if (take_result) begin
      decoded         <= 1'b1;
      transfer_status <= result_status[14:0];
    end
    if (take_abort) begin
      decoded         <= 1'b0;
      transfer_status <= abort_status[14:0];
    end
    if (take_result) begin
      beat <= 9'd0;
    end else if (load_data) begin
      beat <= beat + 9'd1;
    end
  end

  // Output and skid registers
  //
  // bm_ready reaches the data registers only through the enables of two
  // clock gates. A multiplexer enable on every output flop would spread the
  // late bm_ready over 290 loads.

  logic output_clock;
  logic skid_clock;
  logic skid_load;

  assign output_free = !bm_valid || bm_ready;
  assign skid_load   = !output_free && beat_valid;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_free),
    .test_enable (test_enable),
    .clk_gated   (output_clock)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .clk_gated   (skid_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      bm_valid     <= 1'b0;
      skid_valid   <= 1'b0;
      last_decoded <= 1'b0;
    end else if (output_free) begin
      bm_valid     <= skid_valid || beat_valid;
      skid_valid   <= 1'b0;
      last_decoded <= skid_valid ? skid_last_decoded : beat_last_decoded;
    end else if (beat_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge output_clock) begin
    bm_data   <= skid_valid ? skid_data : beat_data;
    bm_status <= skid_valid ? skid_status : beat_status;
  end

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

endmodule
