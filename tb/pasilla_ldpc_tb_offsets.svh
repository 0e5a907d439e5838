// ----------------------------------------------------------------------------
// pasilla_ldpc_tb_offsets.svh
// Offset run: every deskew offset at a sector's mark
// ----------------------------------------------------------------------------

  // Included in pasilla_ldpc_tb, after the lane-clock sweep, whose profile
  // and offset spacing this run shares.

  // ==========================================================================
  // State
  // ==========================================================================

  localparam int OFFSET_SECTORS = 16;

  logic [31:0] offset_vectors [2][OFFSET_SECTORS];
  int          offset_applied [2][OFFSET_SECTORS];
  int          offset_sectors [2] = '{0, 0};

  // Faults, which the bad-input runs set
  int offset_skip  = -1;
  int offset_wrong = -1;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  task automatic offset_prepare();
    logic [43:0] lines [2 * OFFSET_SECTORS + 1];
    string       path;
    int          actuator;

    path = {folder, "/marks.hex"};
    if (!file_exists(path)) begin
      fail("marks.hex is missing");
      return;
    end
    foreach (lines[line]) lines[line] = {12'hEEE, 32'd0};
    $readmemh(path, lines);
    for (int line = 0; line < 2 * OFFSET_SECTORS + 1 && lines[line][43:32] != 12'hFFF; line++) begin
      if (lines[line][43:32] != COMBINE0 && lines[line][43:32] != COMBINE1) begin
        fail($sformatf("marks.hex line %0d reads 0x%011h", line, lines[line]));
        return;
      end
      actuator = lines[line][43:32] == COMBINE1 ? 1 : 0;
      if (offset_sectors[actuator] == OFFSET_SECTORS) begin
        fail($sformatf("marks.hex lists more than %0d sectors of actuator %0d", OFFSET_SECTORS, actuator));
        return;
      end
      offset_vectors[actuator][offset_sectors[actuator]] = lines[line][31:0];
      offset_applied[actuator][offset_sectors[actuator]] = -1;
      offset_sectors[actuator]++;
    end

    for (actuator = 0; actuator < 2; actuator++) begin
      if (offset_sectors[actuator] != record_count[actuator])
        fail($sformatf("marks.hex lists %0d sectors of actuator %0d, the results %0d", offset_sectors[actuator],
                       actuator, record_count[actuator]));
      for (int sector = 0; sector < offset_sectors[actuator]; sector++)
        if (lane_mark(2 * actuator, sector) < 0 || lane_mark(2 * actuator, sector) != lane_mark(2 * actuator + 1, sector))
          fail($sformatf("lanes %0d and %0d are not marked on the same line for sector %0d", 2 * actuator,
                         2 * actuator + 1, sector));
    end

    if (!$value$plusargs("offset_skip=%d", offset_skip)) offset_skip = -1;
    if (!$value$plusargs("offset_wrong=%d", offset_wrong)) offset_wrong = -1;
  endtask

  // ==========================================================================
  // Offsets written while sectors stream
  // ==========================================================================

  task automatic offset_wait_words(int actuator, int target);
    while (lane_index(2 * actuator) < target || lane_index(2 * actuator + 1) < target) @(posedge core_clk);
  endtask

  // As in the sweep, every offset is written while a sector streams, the
  // last write being the offset of the next sector. COMBINE is read back
  // after each write, so the last read gives the offset at the next mark,
  // as long as it ends before that mark on both lanes.
  task automatic offset_writes(int actuator);
    logic [11:0] address;
    logic [31:0] data;
    logic [4:0]  target;
    logic [4:0]  value;
    int          mark;
    int          next;
    string       written;

    address = actuator == 0 ? COMBINE0 : COMBINE1;
    for (int sector = 0; sector < offset_sectors[actuator]; sector++) begin
      mark = lane_mark(2 * actuator, sector);
      next = sector + 1 < offset_sectors[actuator] ? lane_mark(2 * actuator, sector + 1) : -1;
      target = offset_vectors[actuator][next >= 0 ? sector + 1 : sector][4:0];
      if (next >= 0 && int'(target) == offset_wrong) target = target ^ 5'd1;

      offset_wait_words(actuator, mark + 8);
      wait_cycles(16);

      // Nothing has written COMBINE since the run's register writes, so
      // the first sector's offset is the value read here.
      if (sector == 0) begin
        read_register(address, data);
        offset_applied[actuator][0] = data[4:0];
      end

      written = "";
      for (int step = 0; step < 32; step++) begin
        value = 5'(int'(target) + OFFSET_STRIDE * (step + 1));
        if (step == 31 && next >= 0 && int'(value) == offset_skip) continue;
        offset_wait_words(actuator, mark + 64 + step * OFFSET_SPACING);
        write_register(address, {offset_vectors[actuator][sector][31:5], value});
        read_register(address, data);
        if (data != {offset_vectors[actuator][sector][31:5], value})
          fail($sformatf("COMBINE%0d reads 0x%08h after offset %0d was written", actuator, data, value));
        if (lane_index(2 * actuator) >= mark + SECTOR_WORDS)
          fail($sformatf("offset %0d was written after the last word of a%0d sector %0d", value, actuator, sector));
        written = {written, $sformatf(" %0d", value)};
      end

      if (next >= 0) begin
        if (lane_index(2 * actuator) >= next || lane_index(2 * actuator + 1) >= next)
          fail($sformatf("COMBINE%0d was read back after the mark of a%0d sector %0d", actuator, actuator,
                         sector + 1));
        offset_applied[actuator][sector + 1] = data[4:0];
      end
      if (offset_applied[actuator][sector] != int'(offset_vectors[actuator][sector][4:0]))
        fail($sformatf("offset %0d at the mark of a%0d sector %0d, the vectors were made with %0d",
                       offset_applied[actuator][sector], actuator, sector, offset_vectors[actuator][sector][4:0]));
      $display("OFFSET a%0d sector %0d applied %0d vectors %0d written%s", actuator, sector,
               offset_applied[actuator][sector], offset_vectors[actuator][sector][4:0], written);
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  // An offset counts once it stood in COMBINE at the mark of a sector whose
  // vectors were made with it, and that sector's result has been compared
  // with the model. A result that differs fails the run on its own.
  task automatic offset_checks();
    bit covered [32];
    foreach (covered[offset]) covered[offset] = 1'b0;
    for (int actuator = 0; actuator < 2; actuator++)
      for (int sector = 0; sector < offset_sectors[actuator]; sector++)
        if (offset_applied[actuator][sector] == int'(offset_vectors[actuator][sector][4:0]) &&
            record_done[actuator][sector] && record_head(actuator, sector)[16] &&
            record_head(actuator, sector)[13:10] == 4'(sector))
          covered[offset_applied[actuator][sector]] = 1'b1;
    foreach (covered[offset])
      if (!covered[offset]) fail($sformatf("offset %0d was not applied to a decoded sector", offset));

    for (int lane = 0; lane < 4; lane++)
      $display("OFFSET lane %0d rate low %0.2f high %0.2f MHz cycles %0d", lane,
               sweep.longest_ns[lane] > 0.0 ? 1000.0 / sweep.longest_ns[lane] : 0.0,
               1000.0 / sweep.shortest_ns[lane], sweep.edges[lane]);
  endtask

  // ==========================================================================
  // Scenario
  // ==========================================================================

  // The lanes start playing in this time step, so pacing and the sweep
  // profile take effect from the first word.
  task automatic offset_scenario();
    offset_prepare();
    lane0.paced = 1'b1;
    lane1.paced = 1'b1;
    lane2.paced = 1'b1;
    lane3.paced = 1'b1;
    sweep.start();
    fork
      offset_writes(0);
      offset_writes(1);
    join
    while (!all_received()) @(posedge core_clk);
    sweep.stop();
    offset_checks();
    $display("OFFSET results complete at core cycle %0d", core_cycles - release_cycle);
  endtask
