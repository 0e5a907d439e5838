// ----------------------------------------------------------------------------
// lane_rx_tb.sv
// Unit testbench of the lane receiver
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module lane_rx_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  int          lane_half_ps = 667;
  int          core_half_ps = 417;
  int          lane_jitter  = 0;
  logic        lane_clk = 1'b0;
  logic        clk = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        lane_rst;
  logic        rst;

  always begin
    #(lane_half_ps + ($urandom_range(0, 2 * lane_jitter) - lane_jitter));
    lane_clk = ~lane_clk;
  end

  always begin
    #(core_half_ps);
    clk = ~clk;
  end

  reset_sync u_lane_reset_sync (
    .clk         (lane_clk),
    .rst_n_async (lane_rst_n),
    .rst         (lane_rst)
  );

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (core_rst_n),
    .rst         (rst)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [23:0] lane_data = '0;
  logic        lane_valid = 1'b0;
  logic        lane_sync = 1'b0;
  logic        word_valid;
  logic [23:0] word_data;
  logic        word_sync;
  logic        lane_in_reset;
  logic        overflow;
  logic [3:0]  fill_low;
  logic [3:0]  fill_high;
  logic        watermark_restart = 1'b0;

  lane_rx dut (
    .lane_clk          (lane_clk),
    .lane_rst          (lane_rst),
    .lane_data         (lane_data),
    .lane_valid        (lane_valid),
    .lane_sync         (lane_sync),
    .clk               (clk),
    .rst               (rst),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_sync         (word_sync),
    .lane_in_reset     (lane_in_reset),
    .overflow          (overflow),
    .fill_low          (fill_low),
    .fill_high         (fill_high),
    .watermark_restart (watermark_restart)
  );

  // ==========================================================================
  // Lane source: a counter in the data, its parity in the sync bit
  // ==========================================================================

  int          errors = 0;
  logic        sending = 1'b0;
  int          valid_percent = 100;
  logic [23:0] next_word = 24'd1;
  logic [23:0] first_after_reset = '0;
  logic        expect_first = 1'b0;

  always @(posedge lane_clk) begin
    if (sending && ($urandom_range(1, 100) <= valid_percent)) begin
      lane_valid <= 1'b1;
      lane_data  <= next_word;
      lane_sync  <= ^next_word;
      next_word  <= next_word + 24'd1;
    end else begin
      lane_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Core sink: words arrive in order, each once, and only words that were sent
  // ==========================================================================

  logic [23:0] last_word = '0;
  int          received = 0;
  int          gaps = 0;
  logic        restart = 1'b0;
  logic [23:0] oldest_allowed = '0;

  always @(posedge clk) begin
    if (!rst && $isunknown(word_valid)) begin
      $error("unknown word_valid");
      errors++;
    end
    if (word_valid) begin
      if ($isunknown(word_data) || word_sync !== ^word_data) begin
        $error("word %0d carries the wrong sync bit", word_data);
        errors++;
      end
      if (word_data >= next_word || word_data == 24'd0) begin
        $error("word %0d was never sent", word_data);
        errors++;
      end
      if (word_data < oldest_allowed) begin
        $error("word %0d from before the core reset was not flushed", word_data);
        errors++;
      end
      if (received > 0 && word_data <= last_word) begin
        $error("word %0d after %0d is out of order", word_data, last_word);
        errors++;
      end
      if (received > 0 && word_data != last_word + 24'd1 && !restart) begin
        gaps++;
      end
      restart = 1'b0;
      if (expect_first) begin
        if (word_data != first_after_reset) begin
          $error("first word after the reset is %0d, expected %0d", word_data, first_after_reset);
          errors++;
        end
        expect_first = 1'b0;
      end
      last_word = word_data;
      received++;
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic wait_lane(input int cycles);
    repeat (cycles) @(posedge lane_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic check_no_loss(input string phase);
    if (gaps != 0) begin
      $error("%s: %0d gaps in the word stream", phase, gaps);
      errors++;
    end
    if (overflow) begin
      $error("%s: overflow flag set", phase);
      errors++;
    end
  endtask

  // Stop the source and let the buffer drain, then compare the last word
  task automatic drain_and_check(input string phase);
    sending = 1'b0;
    wait_lane(4);
    wait_core(20);
    if (last_word != next_word - 24'd1) begin
      $error("%s: last word received %0d, last sent %0d", phase, last_word, next_word - 24'd1);
      errors++;
    end
  endtask

  // Lane reset pulse. A word is presented in the first lane cycle after the
  // lane domain leaves reset, and it must arrive.
  task automatic lane_reset_pulse(input int pulse_ps);
    lane_rst_n = 1'b0;
    sending = 1'b0;
    #(pulse_ps);
    lane_rst_n = 1'b1;
    @(negedge lane_rst);
    first_after_reset = next_word;
    expect_first = 1'b1;
    lane_valid = 1'b1;
    lane_data = next_word;
    lane_sync = ^next_word;
    next_word = next_word + 24'd1;
    sending = 1'b1;
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================

  initial begin
    // Power-up: both resets low together with the clocks running
    #(200000);
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core(10);
    if (word_valid || overflow || dut.write_gray != 4'd0 || dut.read_gray != 4'd0) begin
      $error("pointers not zeroed by the joint reset");
      errors++;
    end

    // 750 MHz lane into 1.2 GHz core, a word every lane cycle, with jitter
    lane_jitter = 60;
    sending = 1'b1;
    wait_lane(20000);
    check_no_loss("full rate");
    if (fill_high > 4'd4) begin
      $error("highest fill %0d at full rate", fill_high);
      errors++;
    end
    $display("full rate: %0d words, fill low %0d high %0d", received, fill_low, fill_high);
    drain_and_check("full rate");

    // Watermark restart from the current fill
    watermark_restart = 1'b1;
    wait_core(1);
    watermark_restart = 1'b0;
    wait_core(2);
    if (fill_low != 4'd0 || fill_high != 4'd0) begin
      $error("watermarks not restarted: low %0d high %0d", fill_low, fill_high);
      errors++;
    end

    // Slow lane at 375 MHz with gaps
    lane_half_ps = 1333;
    valid_percent = 70;
    sending = 1'b1;
    wait_lane(5000);
    check_no_loss("375 MHz");
    drain_and_check("375 MHz");
    valid_percent = 100;

    // Lane reset shorter than the synchronizer round trip at 375 MHz
    sending = 1'b1;
    wait_lane(300);
    lane_reset_pulse(3000);
    wait_lane(2000);
    gaps = 0;
    wait_lane(1000);
    check_no_loss("after short lane reset");
    drain_and_check("short lane reset");

    // Long lane reset at 750 MHz
    lane_half_ps = 667;
    sending = 1'b1;
    wait_lane(300);
    lane_reset_pulse(1000000);
    wait_lane(2000);
    gaps = 0;
    wait_lane(1000);
    check_no_loss("after long lane reset");
    drain_and_check("long lane reset");

    // Core reset alone: the write side fills the buffer and stops; the read
    // side flushes after the release and traffic then continues.
    sending = 1'b1;
    wait_lane(300);
    core_rst_n = 1'b0;
    #(20000);
    if (dut.gray_to_binary(dut.write_gray) - dut.gray_to_binary(dut.read_gray) != 4'd8) begin
      $error("core reset: write side did not stop at a full buffer");
      errors++;
    end
    core_rst_n = 1'b1;
    @(negedge rst);
    oldest_allowed = next_word;
    wait_core(40);
    gaps = 0;
    if (!overflow) begin
      $error("no overflow during a core reset with traffic");
      errors++;
    end
    wait_lane(2000);
    if (gaps != 0) begin
      $error("core reset: gaps after the flush");
      errors++;
    end
    drain_and_check("core reset");

    // The lane reset clears the overflow flag
    lane_reset_pulse(5000);
    sending = 1'b0;
    wait_core(20);
    if (overflow) begin
      $error("overflow flag not cleared by the lane reset");
      errors++;
    end

    // Core slower than the lane: words are dropped and flagged
    gaps = 0;
    core_half_ps = 900;
    sending = 1'b1;
    wait_lane(500);
    if (!overflow) begin
      $error("no overflow with the core slower than the lane");
      errors++;
    end
    if (gaps == 0) begin
      $error("no words dropped with the core slower than the lane");
      errors++;
    end
    sending = 1'b0;
    core_half_ps = 417;
    wait_core(30);

    // Joint reset in traffic zeroes both pointers
    sending = 1'b1;
    wait_lane(100);
    lane_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(100000);
    if (dut.write_gray != 4'd0 || dut.read_gray != 4'd0) begin
      $error("joint reset left the pointers at %0d and %0d", dut.write_gray, dut.read_gray);
      errors++;
    end
    sending = 1'b0;
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core(20);
    gaps = 0;
    restart = 1'b1;
    sending = 1'b1;
    wait_lane(2000);
    check_no_loss("after joint reset");
    drain_and_check("joint reset");

    if (errors == 0) begin
      $display("LANE_RX PASS: %0d words received", received);
    end else begin
      $display("LANE_RX FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(100000000);
    $display("LANE_RX FAIL: watchdog");
    $finish;
  end

endmodule
