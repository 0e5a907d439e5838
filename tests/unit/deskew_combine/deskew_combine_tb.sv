// ----------------------------------------------------------------------------
// deskew_combine_tb.sv
// Unit testbench of the deskew and combine stage
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module deskew_combine_tb;

  localparam int SECTORS = 9;
  localparam int GROUPS = 9216;
  localparam int WORDS = 83228;

  // Scenario per sector
  localparam int LANE_RESET_SECTOR = 2;
  localparam int SLIP_SECTOR = 3;
  localparam int EARLY_RESET_SECTOR = 4;
  localparam int DISABLED_SECTOR = 5;
  localparam int RAISED_SECTOR = 6;
  localparam int LOWERED_SECTOR = 7;
  localparam int PAIRED_SECTORS = SECTORS - 2;

  // ==========================================================================
  // Clock, reset and vectors
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #417 clk = ~clk;

  logic [24:0] reference_words [WORDS];
  logic [24:0] second_words [WORDS];
  logic [15:0] settings [SECTORS];
  logic [23:0] expected [SECTORS * GROUPS];

  // Word index of each sector's mark, per lane
  logic [39:0] marks [SECTORS];

  function automatic int reference_mark(int index);
    return int'(marks[index][39:20]);
  endfunction

  function automatic int second_mark(int index);
    return int'(marks[index][19:0]);
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        ref_word_valid = 1'b0;
  logic [23:0] ref_word_data = '0;
  logic        ref_word_sync = 1'b0;
  logic        ref_lane_in_reset = 1'b0;
  logic        sec_word_valid = 1'b0;
  logic [23:0] sec_word_data = '0;
  logic        sec_word_sync = 1'b0;
  logic        sec_lane_in_reset = 1'b0;
  logic        enable = 1'b1;
  logic [4:0]  offset = '0;
  logic [3:0]  weight0 = '0;
  logic [3:0]  weight1 = '0;
  logic [2:0]  shift = '0;
  logic        sample_valid;
  logic        sample_ready = 1'b0;
  logic [23:0] sample_data;
  logic        sample_first;
  logic        sector_abort;
  logic [3:0]  abort_code;
  logic        slip;
  logic        sector_paired;

  deskew_combine dut (
    .clk               (clk),
    .rst               (rst),
    .ref_word_valid    (ref_word_valid),
    .ref_word_data     (ref_word_data),
    .ref_word_sync     (ref_word_sync),
    .ref_lane_in_reset (ref_lane_in_reset),
    .sec_word_valid    (sec_word_valid),
    .sec_word_data     (sec_word_data),
    .sec_word_sync     (sec_word_sync),
    .sec_lane_in_reset (sec_lane_in_reset),
    .enable            (enable),
    .offset            (offset),
    .weight0           (weight0),
    .weight1           (weight1),
    .shift             (shift),
    .sample_valid      (sample_valid),
    .sample_ready      (sample_ready),
    .sample_data       (sample_data),
    .sample_first      (sample_first),
    .sector_abort      (sector_abort),
    .abort_code        (abort_code),
    .slip              (slip),
    .sector_paired     (sector_paired)
  );

  // ==========================================================================
  // Lanes: the same mean word rate (0.625 per core cycle) with bounded jitter.
  // Words of a lane in reset or inside a drop are lost, not delayed.
  // ==========================================================================

  int   ref_index = 0;
  int   sec_index = 0;
  int   ref_credit = 0;
  int   sec_credit = -8;
  int   ref_hold = 0;
  int   sec_hold = 0;
  int   sec_drop = 0;
  logic directed = 1'b0;

  always @(posedge clk) begin
    ref_credit = ref_credit + 5;
    if (!directed) begin
      ref_word_valid <= 1'b0;
    end
    if (!directed && ref_credit >= 8 && ref_index < WORDS && ($urandom_range(0, 9) < 7 || ref_credit >= 16)) begin
      ref_credit = ref_credit - 8;
      if (ref_hold == 0) begin
        ref_word_valid <= 1'b1;
        ref_word_data  <= reference_words[ref_index][23:0];
        ref_word_sync  <= reference_words[ref_index][24];
      end
      ref_index++;
    end
    if (ref_hold > 0) begin
      ref_hold--;
    end
  end

  always @(posedge clk) begin
    sec_credit = sec_credit + 5;
    if (!directed) begin
      sec_word_valid <= 1'b0;
    end
    if (!directed && sec_credit >= 8 && sec_index < WORDS && ($urandom_range(0, 9) < 7 || sec_credit >= 16)) begin
      sec_credit = sec_credit - 8;
      if (sec_hold == 0 && sec_drop == 0) begin
        sec_word_valid <= 1'b1;
        sec_word_data  <= second_words[sec_index][23:0];
        sec_word_sync  <= second_words[sec_index][24];
      end
      if (sec_drop > 0) begin
        sec_drop--;
      end
      sec_index++;
    end
    if (sec_hold > 0) begin
      sec_hold--;
    end
  end

  always @(posedge clk) begin
    ref_lane_in_reset <= ref_hold > 0;
    sec_lane_in_reset <= sec_hold > 0;
  end

  // Detector side: ready 80% of the cycles
  always @(posedge clk) begin
    sample_ready <= $urandom_range(0, 9) < 8;
  end

  // ==========================================================================
  // Checker
  // ==========================================================================

  int   errors = 0;
  int   sector = 0;
  int   group = 0;
  int   groups_total = 0;
  int   aborts = 0;
  int   slips = 0;
  int   pairings = 0;
  logic sector_was_paired [SECTORS] = '{default: 1'b0};
  logic expect_abort = 1'b0;
  logic [3:0] expect_code = '0;
  logic early_reset_armed = 1'b0;

  task automatic next_sector();
    sector++;
    group = 0;
    expect_abort = 1'b0;
    if (sector < SECTORS) begin
      {shift, weight1, weight0, offset} = settings[sector][15:0];
    end
  endtask

  always @(posedge clk) begin
    if (!rst && ($isunknown(sample_valid) || $isunknown(sector_abort) || $isunknown(slip)
                 || $isunknown(sector_paired))) begin
      $error("unknown control output");
      errors++;
    end
    if (!rst && sector_paired) begin
      pairings++;
      if (sector >= SECTORS || sector_was_paired[sector]) begin
        $error("sector %0d: unexpected sector_paired", sector);
        errors++;
      end else if (!(ref_index - reference_mark(sector) inside {[1:32]})
                   || !(sec_index - second_mark(sector) inside {[1:32]})) begin
        $error("sector %0d: sector_paired %0d and %0d words from its marks", sector,
               ref_index - reference_mark(sector), sec_index - second_mark(sector));
        errors++;
      end else begin
        sector_was_paired[sector] = 1'b1;
      end
    end

    if (!rst && sample_valid && sample_ready) begin
      if (sector < SECTORS && group == 0 && !sector_was_paired[sector]) begin
        $error("sector %0d: first group without sector_paired", sector);
        errors++;
      end
      if (sector >= SECTORS) begin
        $error("group after the last sector");
        errors++;
      end else if (sample_first !== (group == 0)) begin
        $error("sector %0d group %0d: first flag %0b", sector, group, sample_first);
        errors++;
      end else if (sector == EARLY_RESET_SECTOR) begin
        if (sample_data !== 24'd0) begin
          $error("substitute first group carries data");
          errors++;
        end
        group++;
      end else if (sample_data !== expected[sector * GROUPS + group]) begin
        $error("sector %0d group %0d: %06x, expected %06x", sector, group, sample_data,
               expected[sector * GROUPS + group]);
        errors++;
        group++;
      end else begin
        group++;
      end
      groups_total++;
      if (group == GROUPS) begin
        if (expect_abort) begin
          $error("sector %0d ended without its abort", sector);
          errors++;
        end
        next_sector();
      end
    end

    if (!rst && slip) begin
      slips++;
      if (sector != SLIP_SECTOR && !directed) begin
        $error("slip in sector %0d", sector);
        errors++;
      end
    end

    if (!rst && sector_abort) begin
      aborts++;
      if (!expect_abort || abort_code != expect_code) begin
        $error("sector %0d: unexpected abort, code %0d", sector, abort_code);
        errors++;
      end
      next_sector();
    end

  end

  // Disturbances, placed by the accepted group count
  always @(posedge clk) begin
    if (sector == LANE_RESET_SECTOR && group == 3000 && !expect_abort) begin
      expect_abort = 1'b1;
      expect_code = 4'd4;
      ref_hold = 100;
    end
    if (sector == SLIP_SECTOR && group == 5000 && !expect_abort) begin
      expect_abort = 1'b1;
      expect_code = 4'd5;
      sec_drop = 24;
    end
    if (sector == EARLY_RESET_SECTOR && !expect_abort) begin
      early_reset_armed = 1'b1;
    end
    if (early_reset_armed && dut.paired && !dut.started) begin
      early_reset_armed = 1'b0;
      expect_abort = 1'b1;
      expect_code = 4'd4;
      sec_hold = 30;
    end
  end

  // ==========================================================================
  // Enable changes, placed by the lane word index
  // ==========================================================================

  // The enable is low over both marks of DISABLED_SECTOR, rises between the
  // marks of RAISED_SECTOR (second lane first) and is low over the second mark
  // only of LOWERED_SECTOR (reference lane first). Each change is kept two
  // words or more from a mark, so the blocking update cannot race the DUT
  // taking the marked word.
  int enable_step = 0;

  always @(posedge clk) begin
    case (enable_step)
      0: if (sector >= DISABLED_SECTOR) begin
        enable = 1'b0;
        enable_step++;
      end
      1: if (ref_index > reference_mark(DISABLED_SECTOR) + 20
             && sec_index > second_mark(DISABLED_SECTOR) + 20) begin
        enable = 1'b1;
        enable_step++;
      end
      2: if (sec_index >= second_mark(RAISED_SECTOR) - 4) begin
        enable = 1'b0;
        enable_step++;
      end
      3: if (ref_index >= reference_mark(RAISED_SECTOR) - 2) begin
        if (sec_index < second_mark(RAISED_SECTOR) + 3) begin
          $error("sector %0d: enable raised before the second lane's mark was taken", RAISED_SECTOR);
          errors++;
        end
        enable = 1'b1;
        enable_step++;
      end
      4: if (ref_index >= reference_mark(LOWERED_SECTOR) + 3) begin
        if (sec_index > second_mark(LOWERED_SECTOR) - 2) begin
          $error("sector %0d: enable lowered after the second lane's mark", LOWERED_SECTOR);
          errors++;
        end
        enable = 1'b0;
        enable_step++;
      end
      5: if (sec_index >= second_mark(LOWERED_SECTOR) + 6) begin
        enable = 1'b1;
        enable_step++;
      end
      default: ;
    endcase
  end

  // Dropped sectors get no group, so the checker moves past them at once
  always @(posedge clk) begin
    if (sector == DISABLED_SECTOR || sector == LOWERED_SECTOR) begin
      next_sector();
    end
  end

  // ==========================================================================
  // Directed lone marks
  // ==========================================================================

  // One word in three cycles on both lanes, the first word of the marked lane
  // carrying its mark; the other lane sends unmarked words
  task automatic lone_words(input logic second_marked, input int count, input logic marked);
    for (int i = 0; i < count; i++) begin
      ref_word_valid <= 1'b1;
      sec_word_valid <= 1'b1;
      ref_word_sync  <= marked && i == 0 && !second_marked;
      sec_word_sync  <= marked && i == 0 && second_marked;
      @(posedge clk);
      ref_word_valid <= 1'b0;
      sec_word_valid <= 1'b0;
      ref_word_sync  <= 1'b0;
      sec_word_sync  <= 1'b0;
      repeat (2) @(posedge clk);
    end
  endtask

  // 64 samples from the mark are held and the 65th slips, unless the enable
  // is low by then
  task automatic lone_mark(input logic second_marked, input logic enable_at_mark,
                           input logic enable_after, input string label);
    int first_slips;
    int held_slips;
    first_slips = slips;
    enable = enable_at_mark;
    lone_words(second_marked, 4, 1'b1);
    enable = enable_after;
    lone_words(second_marked, 12, 1'b0);
    if (slips != first_slips) begin
      $error("%s: slip with 64 samples held", label);
      errors++;
    end

    lone_words(second_marked, 1, 1'b0);
    repeat (4) @(posedge clk);
    if (slips != first_slips + int'(enable_after)) begin
      $error("%s: %0d slips with 68 samples held, expected %0d", label, slips - first_slips,
             int'(enable_after));
      errors++;
    end
    held_slips = slips;

    // Words after the slip or the flush are not kept
    lone_words(second_marked, 3, 1'b0);
    repeat (4) @(posedge clk);
    if (slips != held_slips) begin
      $error("%s: slip after the store was emptied", label);
      errors++;
    end
    enable = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string folder;
    int vector_groups;
    int vector_pairings;
    int vector_aborts;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/reference.hex"}, reference_words);
    $readmemh({folder, "/second.hex"}, second_words);
    $readmemh({folder, "/settings.hex"}, settings);
    $readmemh({folder, "/marks.hex"}, marks);
    $readmemh({folder, "/expect.hex"}, expected);
    {shift, weight1, weight0, offset} = settings[0][15:0];
    repeat (5) @(posedge clk);
    rst = 1'b0;
    wait (sector == SECTORS || ref_index == WORDS);
    repeat (200) @(posedge clk);
    if (sector != SECTORS) begin
      $error("stopped in sector %0d at group %0d", sector, group);
      errors++;
    end

    if (aborts != 3 || slips != 1 || pairings != PAIRED_SECTORS) begin
      $error("%0d aborts, %0d slips and %0d pairings, expected 3, 1 and %0d", aborts, slips, pairings,
             PAIRED_SECTORS);
      errors++;
    end
    vector_groups = groups_total;
    vector_pairings = pairings;
    vector_aborts = aborts;

    // Lone marks, first with the enable low, then with it high
    directed = 1'b1;
    repeat (4) @(posedge clk);
    lone_mark(1'b0, 1'b0, 1'b0, "reference lane marked, enable low");
    lone_mark(1'b1, 1'b1, 1'b0, "second lane marked, enable lowered after the mark");
    lone_mark(1'b0, 1'b1, 1'b1, "reference lane marked, enable high");
    lone_mark(1'b1, 1'b1, 1'b1, "second lane marked, enable high");
    if (aborts != vector_aborts || pairings != vector_pairings || groups_total != vector_groups) begin
      $error("lone marks: %0d aborts, %0d pairings and %0d groups", aborts - vector_aborts,
             pairings - vector_pairings, groups_total - vector_groups);
      errors++;
    end

    if (errors == 0) begin
      $display("DESKEW_COMBINE PASS: %0d groups, %0d pairings, %0d aborts, %0d slips", groups_total,
               pairings, aborts, slips);
    end else begin
      $display("DESKEW_COMBINE FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(500000000);
    $display("DESKEW_COMBINE FAIL: watchdog");
    $finish;
  end

endmodule
