// ----------------------------------------------------------------------------
// map_detector_tb.sv
// Unit testbench of the soft detector against the model's LLRs
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module map_detector_tb;

  localparam int SECTORS = 7;
  localparam int GROUPS = 9216;

  // Input mode and abort point of each sector
  typedef enum int {PACED, SATURATED, BURSTS} mode_t;

  localparam mode_t MODE [SECTORS] = '{PACED, PACED, PACED, SATURATED, PACED, BURSTS, PACED};
  localparam int    ABORT_AFTER [SECTORS] = '{0, 0, 5000, 0, 1, 0, 0};
  localparam int    ABORT_CODE [SECTORS] = '{0, 0, 5, 0, 4, 0, 0};

  // ==========================================================================
  // Clock, reset and vectors
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #417 clk = ~clk;

  logic [23:0] samples [SECTORS * GROUPS];
  logic [15:0] expected [SECTORS * GROUPS];
  logic [18:0] settings [SECTORS];

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        sample_valid;
  logic        sample_ready;
  logic [23:0] sample_data;
  logic        sample_first;
  logic        sector_abort = 1'b0;
  logic [3:0]  abort_code = '0;
  logic [15:0] taps;
  logic [2:0]  llr_shift;
  logic        llr_valid;
  logic [15:0] llr_data;
  logic        llr_first;
  logic        llr_abort;
  logic [3:0]  llr_abort_code;

  map_detector dut (
    .clk            (clk),
    .rst            (rst),
    .sample_valid   (sample_valid),
    .sample_ready   (sample_ready),
    .sample_data    (sample_data),
    .sample_first   (sample_first),
    .sector_abort   (sector_abort),
    .abort_code     (abort_code),
    .taps           (taps),
    .llr_shift      (llr_shift),
    .llr_valid      (llr_valid),
    .llr_data       (llr_data),
    .llr_first      (llr_first),
    .llr_abort      (llr_abort),
    .llr_abort_code (llr_abort_code)
  );

  // ==========================================================================
  // Source: groups enter a queue at the sector's pace, the detector drains it
  // ==========================================================================

  int   queue_sector [$];
  int   queue_group [$];
  int   source_sector = 0;
  int   source_group = 0;
  int   pace = 0;
  int   burst = 0;
  int   queue_peak = 0;
  int   queue_peak_paced = 0;
  logic source_done = 1'b0;
  logic abort_wait = 1'b0;
  int   abort_gap = 0;

  assign sample_valid = queue_sector.size() != 0;
  assign sample_data  = sample_valid ? samples[queue_sector[0] * GROUPS + queue_group[0]] : '0;
  assign sample_first = sample_valid && queue_group[0] == 0;

  // Taps and shift stay at a sector's values until its first group is taken,
  // as the register file holds them between sectors
  int settings_sector = 0;

  assign {llr_shift, taps} = settings[settings_sector < SECTORS ? settings_sector : 0];

  function automatic logic push_now(input mode_t mode);
    case (mode)
      PACED:     return ((pace * 5) % 8) < 5;
      SATURATED: return queue_sector.size() < 3;
      default:   return (burst % 40) < 26 && $urandom_range(0, 9) < 9;
    endcase
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      // Detector takes the head group. The settings move on in the same
      // block, ahead of the pop, so that no other block races with it.
      if (sample_valid && sample_ready && sample_first) begin
        settings_sector <= queue_sector[0] + 1;
      end
      if (sample_valid && sample_ready) begin
        void'(queue_sector.pop_front());
        void'(queue_group.pop_front());
      end

      // Abort once the sector's groups have all been taken
      sector_abort <= 1'b0;
      if (abort_wait && queue_sector.size() == 0) begin
        sector_abort <= 1'b1;
        abort_code   <= 4'(ABORT_CODE[source_sector]);
        abort_wait = 1'b0;
        abort_gap = 20;
        source_sector++;
        source_group = 0;
      end
      if (abort_gap > 0) begin
        abort_gap--;
      end

      // New group from the pacing pattern
      pace++;
      burst++;
      if (!source_done && !abort_wait && abort_gap == 0 && push_now(MODE[source_sector])) begin
        queue_sector.push_back(source_sector);
        queue_group.push_back(source_group);
        source_group++;
        if (ABORT_AFTER[source_sector] != 0 && source_group == ABORT_AFTER[source_sector]) begin
          abort_wait = 1'b1;
        end else if (source_group == GROUPS) begin
          source_sector++;
          source_group = 0;
        end
        if (source_sector == SECTORS) begin
          source_done = 1'b1;
        end
      end

      if (queue_sector.size() > queue_peak) begin
        queue_peak = queue_sector.size();
      end
      if (MODE[source_sector < SECTORS ? source_sector : 0] == PACED && queue_sector.size() > queue_peak_paced) begin
        queue_peak_paced = queue_sector.size();
      end
    end
  end

  // ==========================================================================
  // Checker
  // ==========================================================================

  int errors = 0;
  int out_sector = 0;
  int out_group = 0;
  int out_groups = 0;
  int saturated_start = 0;
  int saturated_end = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst && ($isunknown(llr_valid) || $isunknown(llr_abort) || $isunknown(sample_ready))) begin
      $error("unknown control output");
      errors++;
    end
    if (!rst && llr_valid) begin
      if (out_sector >= SECTORS) begin
        $error("LLR group after the last sector");
        errors++;
      end else begin
        if (llr_first !== (out_group == 0)) begin
          $error("sector %0d group %0d: first flag %0b", out_sector, out_group, llr_first);
          errors++;
        end
        if (llr_data !== expected[out_sector * GROUPS + out_group]
            && !(ABORT_AFTER[out_sector] != 0 && out_group == 0 && llr_data == 16'd0)) begin
          $error("sector %0d group %0d: %04x, expected %04x", out_sector, out_group, llr_data,
                 expected[out_sector * GROUPS + out_group]);
          errors++;
        end
        if (MODE[out_sector] == SATURATED && out_group == 0) begin
          saturated_start = cycle;
        end
        if (MODE[out_sector] == SATURATED && out_group == GROUPS - 1) begin
          saturated_end = cycle;
        end
        out_group++;
        out_groups++;
        if (out_group == GROUPS) begin
          if (ABORT_AFTER[out_sector] != 0) begin
            $error("sector %0d ended without its abort", out_sector);
            errors++;
          end
          out_sector++;
          out_group = 0;
        end
      end
    end
    if (!rst && llr_abort) begin
      if (out_sector >= SECTORS || ABORT_AFTER[out_sector] == 0) begin
        $error("unexpected abort in sector %0d", out_sector);
        errors++;
      end else if (llr_abort_code != 4'(ABORT_CODE[out_sector])) begin
        $error("sector %0d: abort code %0d", out_sector, llr_abort_code);
        errors++;
      end else if (out_group == 0) begin
        $error("sector %0d: abort without a first group", out_sector);
        errors++;
      end
      out_sector++;
      out_group = 0;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string folder;
    int    saturated_cycles;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/expect.hex"}, expected);
    $readmemh({folder, "/settings.hex"}, settings);
    repeat (5) @(posedge clk);
    rst = 1'b0;
    wait (out_sector == SECTORS);
    repeat (100) @(posedge clk);

    // Four LLRs per 1.5 cycles at most: 9,216 groups in 13,824 cycles
    saturated_cycles = saturated_end - saturated_start + 1;
    $display("saturated input: %0d cycles for %0d groups, %.3f bits per cycle", saturated_cycles, GROUPS,
             4.0 * GROUPS / saturated_cycles);
    $display("peak input queue: %0d groups paced at 2.5 samples per cycle, %0d overall", queue_peak_paced, queue_peak);
    if (4.0 * GROUPS / saturated_cycles < 2.5) begin
      $error("detector below 2.5 bits per cycle");
      errors++;
    end
    if (queue_peak_paced > 4) begin
      $error("detector falls behind a 2.5 samples per cycle input");
      errors++;
    end
    if (errors == 0) begin
      $display("MAP_DETECTOR PASS: %0d LLR groups checked", out_groups);
    end else begin
      $display("MAP_DETECTOR FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(200000000);
    $display("MAP_DETECTOR FAIL: watchdog at sector %0d group %0d", out_sector, out_group);
    $finish;
  end

endmodule
