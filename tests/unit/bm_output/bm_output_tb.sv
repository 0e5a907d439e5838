// ----------------------------------------------------------------------------
// bm_output_tb.sv
// Unit testbench of the buffer-manager output
// ----------------------------------------------------------------------------

module bm_output_tb;

  localparam int WORDS   = 144;
  localparam int BEATS   = 288;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic         result_valid = 1'b0;
  logic         result_ready;
  logic [2:0]   result_slot = '0;
  logic [15:0]  result_status = '0;
  logic         abort_valid = 1'b0;
  logic         abort_ready;
  logic [15:0]  abort_status = '0;
  logic         abort_behind = 1'b0;
  logic         out_read_valid;
  logic         out_read_ready = 1'b1;
  logic [2:0]   out_read_slot;
  logic [7:0]   out_read_word;
  logic         out_data_valid = 1'b0;
  logic [255:0] out_data = '0;
  logic         out_release_valid;
  logic [2:0]   out_release_slot;
  logic [127:0] bm_data;
  logic [15:0]  bm_status;
  logic         bm_valid;
  logic         bm_ready = 1'b0;
  logic         sector_sent;
  logic         test_enable = 1'b0;

  bm_output dut (.*);

  // --------------------------------------------------------------------------
  // Reference data
  // --------------------------------------------------------------------------

  function automatic logic [255:0] word_data(input logic [2:0] slot, input int word);
    logic [255:0] data;
    for (int k = 0; k < 8; k++) begin
      logic [31:0] mixed;
      mixed = (32'(slot) * 32'd1000003 + 32'(word) * 32'd7919 + 32'(k) * 32'd104729) * 32'd2654435761;
      data[32 * k +: 32] = mixed ^ {slot, 5'(k), 8'(word), 16'h5A5A};
    end
    return data;
  endfunction

  // --------------------------------------------------------------------------
  // LLR store stand-in
  // --------------------------------------------------------------------------

  // Read data returns latency cycles after acceptance, in request order, and
  // a request is taken at most every spacing cycles. The defaults follow the
  // LLR store. The ready pattern is further thinned by each test phase.

  int          cycle = 0;
  int          ready_percent = 100;
  int          store_percent = 100;
  int          latency = 7;
  int          spacing = 2;
  int          since_take = 0;
  int          due_cycle[$];
  logic [2:0]  due_slot[$];
  int          due_word[$];
  int          expected_word = 0;
  logic [2:0]  expected_slot;
  int          errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst) begin
      due_cycle.delete();
      due_slot.delete();
      due_word.delete();
      out_data_valid <= 1'b0;
      expected_word  = 0;
    end else begin
      if (out_read_valid && out_read_ready) begin
        if (int'(out_read_word) != expected_word || out_read_slot != expected_slot) begin
          $error("read request slot %0d word %0d, expected slot %0d word %0d",
                 out_read_slot, out_read_word, expected_slot, expected_word);
          errors++;
        end
        expected_word = (expected_word + 1) % WORDS;
        due_cycle.push_back(cycle + latency);
        due_slot.push_back(out_read_slot);
        due_word.push_back(int'(out_read_word));
      end
      if (due_cycle.size() != 0 && due_cycle[0] <= cycle + 1) begin
        out_data_valid <= 1'b1;
        out_data       <= word_data(due_slot[0], due_word[0]);
        void'(due_cycle.pop_front());
        void'(due_slot.pop_front());
        void'(due_word.pop_front());
      end else begin
        out_data_valid <= 1'b0;
      end
      since_take = (out_read_valid && out_read_ready) ? 1 : since_take + 1;
      out_read_ready <= ($urandom_range(99) < store_percent) && since_take >= spacing;
      bm_ready       <= ($urandom_range(99) < ready_percent);
    end
  end

  // --------------------------------------------------------------------------
  // Beat checker
  // --------------------------------------------------------------------------

  // Every transfer is matched with the next entry of the expected list, which
  // the stimulus fills in acceptance order.

  typedef struct {
    logic        decoded;
    logic [2:0]  slot;
    logic [15:0] status;
  } transfer_t;

  transfer_t   expected[$];
  int          beat = 0;
  int          transfers_done = 0;
  int          sent_count = 0;
  int          release_count = 0;
  logic [2:0]  released_slot[$];
  int          first_beat_cycle;
  int          last_beat_cycle;
  logic        held_valid = 1'b0;
  logic [127:0] held_data;
  logic [15:0] held_status;

  always @(posedge clk) begin
    if (rst) begin
      beat       = 0;
      held_valid = 1'b0;
    end else begin
      if (held_valid && (!bm_valid || bm_data != held_data || bm_status != held_status)) begin
        $error("output changed while held at cycle %0d", cycle);
        errors++;
      end
      held_valid  = bm_valid && !bm_ready;
      held_data   = bm_data;
      held_status = bm_status;

      if (bm_valid && bm_ready) begin
        if (expected.size() == 0) begin
          $error("unexpected beat, status %h", bm_status);
          errors++;
        end else if (!expected[0].decoded) begin
          if (bm_status != {1'b1, expected[0].status[14:0]} || bm_data != '0) begin
            $error("status-only beat %h, expected %h", bm_status, {1'b1, expected[0].status[14:0]});
            errors++;
          end
          void'(expected.pop_front());
          transfers_done++;
        end else begin
          logic [255:0] word;
          logic [127:0] half;
          logic [15:0]  status;
          word   = word_data(expected[0].slot, beat / 2);
          half   = (beat % 2 == 1) ? word[255:128] : word[127:0];
          status = (beat == BEATS - 1) ? {1'b1, expected[0].status[14:0]} : 16'd0;
          if (bm_data != half || bm_status != status) begin
            $error("slot %0d beat %0d data or status wrong (status %h, expected %h)",
                   expected[0].slot, beat, bm_status, status);
            errors++;
          end
          if (beat == 0) begin
            first_beat_cycle = cycle;
          end
          if (beat == BEATS - 1) begin
            last_beat_cycle = cycle;
            released_slot.push_back(expected[0].slot);
            void'(expected.pop_front());
            transfers_done++;
            beat = 0;
          end else begin
            beat++;
          end
        end
      end

      if (sector_sent) begin
        sent_count++;
      end
      if (out_release_valid) begin
        release_count++;
        if (released_slot.size() == 0 || out_release_slot != released_slot[0]) begin
          $error("release of slot %0d not expected", out_release_slot);
          errors++;
        end else begin
          void'(released_slot.pop_front());
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  logic taken_order[$];

  // Stimulus changes at the falling edge. The ready outputs come from flops,
  // so their value there is the one the next rising edge samples.

  task automatic send_result(input logic [2:0] slot, input logic [14:0] status);
    @(negedge clk);
    result_valid  = 1'b1;
    result_slot   = slot;
    result_status = {1'b0, status};
    while (!result_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    expected.push_back('{decoded: 1'b1, slot: slot, status: {1'b0, status}});
    expected_slot = slot;
    taken_order.push_back(1'b1);
    @(negedge clk);
    result_valid = 1'b0;
  endtask

  task automatic send_abort(input logic [14:0] status);
    @(negedge clk);
    abort_valid  = 1'b1;
    abort_status = {1'b0, status};
    while (!abort_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    expected.push_back('{decoded: 1'b0, slot: 3'd0, status: {1'b0, status}});
    taken_order.push_back(1'b0);
    @(negedge clk);
    abort_valid = 1'b0;
  endtask

  task automatic wait_drained(input int limit);
    int waited = 0;
    while ((expected.size() != 0 || released_slot.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $error("transfers not drained after %0d cycles", limit);
      errors++;
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic reset_core(input int cycles);
    @(negedge clk);
    rst          = 1'b1;
    result_valid = 1'b0;
    abort_valid  = 1'b0;
    repeat (cycles) @(negedge clk);
    if (bm_valid || result_ready || abort_ready) begin
      $error("port active during reset");
      errors++;
    end
    expected.delete();
    released_slot.delete();
    expected.push_back('{decoded: 1'b0, slot: 3'd0, status: 16'h0006});
    rst = 1'b0;
  endtask

  initial begin
    int start_sent;

    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("spacing=%d", spacing));

    // Core reset beat, then one sector at full rate
    reset_core(5);
    ready_percent = 100;
    store_percent = 100;
    send_result(3'd2, 15'h4C_35);
    wait_drained(2000);
    if (last_beat_cycle - first_beat_cycle != BEATS - 1) begin
      $error("full-rate sector took %0d cycles for %0d beats",
             last_beat_cycle - first_beat_cycle + 1, BEATS);
      errors++;
    end
    $display("full rate: %0d beats in %0d cycles", BEATS, last_beat_cycle - first_beat_cycle + 1);

    // Result and abort waiting together, the result's decode ended first.
    // The queue clears abort_behind once the result is taken.
    @(posedge clk);
    ready_percent = 50;
    taken_order.delete();
    abort_behind = 1'b1;
    fork
      send_result(3'd5, 15'h0461);
      send_abort(15'h4404);
      begin
        wait (taken_order.size() != 0);
        @(negedge clk);
        abort_behind = 1'b0;
      end
    join
    if (taken_order[0] != 1'b1) begin
      $error("abort taken ahead of a result whose decode ended first");
      errors++;
    end
    wait_drained(4000);

    // Result and abort waiting together, the abort first
    taken_order.delete();
    fork
      send_result(3'd6, 15'h0462);
      send_abort(15'h4406);
    join
    if (taken_order[0] != 1'b0) begin
      $error("result taken ahead of an abort that ended first");
      errors++;
    end
    wait_drained(4000);

    // Abort held while a decoded sector whose decode ended is still in
    // extraction
    taken_order.delete();
    abort_behind = 1'b1;
    fork
      send_abort(15'h4405);
      begin
        repeat (40) @(negedge clk);
        if (taken_order.size() != 0) begin
          $error("abort taken while a result that ended first was pending");
          errors++;
        end
        send_result(3'd4, 15'h0B21);
        abort_behind = 1'b0;
      end
    join
    if (taken_order[0] != 1'b1) begin
      $error("abort taken ahead of the pending result");
      errors++;
    end
    wait_drained(4000);

    // Random back-pressure on both sides
    ready_percent = 60;
    store_percent = 70;
    for (int n = 0; n < 6; n++) begin
      fork
        send_result(3'(n), 15'(n * 1109 + 2));
        begin
          repeat ($urandom_range(400)) @(posedge clk);
          send_abort(15'(n * 211 + 5));
        end
      join
    end
    wait_drained(20000);

    // Core reset while a beat is held
    ready_percent = 0;
    send_result(3'd1, 15'h1234);
    repeat (30) @(posedge clk);
    reset_core(4);
    ready_percent = 100;
    store_percent = 100;
    send_result(3'd3, 15'h2222);
    wait_drained(2000);

    start_sent = sent_count;
    if (sent_count != release_count) begin
      $error("sector_sent %0d against releases %0d", sent_count, release_count);
      errors++;
    end

    $display("bm_output: %0d transfers, %0d sectors sent, %0d cycles, %0d errors", transfers_done, start_sent, cycle, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #400000;
    $error("watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
