// ----------------------------------------------------------------------------
// llr_store_tb.sv
// Unit testbench of the LLR store
// ----------------------------------------------------------------------------

module llr_store_tb;

  localparam int GROUPS = 9216;
  localparam int PAGES  = 298;
  localparam int LATE [2] = '{1, 4};

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_enable = 1'b0;

  always #1 clk = !clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [1:0]       llr_valid;
  logic [1:0][15:0] llr_data;
  logic [1:0]       llr_first;
  logic [1:0]       llr_abort;
  logic [1:0][3:0]  llr_abort_code;
  logic             ready_valid;
  logic             ready_ready = 1'b1;
  logic [2:0]       ready_slot;
  logic             ready_actuator;
  logic [3:0]       ready_sequence;
  logic             abort_valid;
  logic             abort_ready = 1'b1;
  logic [15:0]      abort_status;
  logic             abort_behind;
  logic             overrun;
  logic [1:0]       sector_paired;
  logic             pair_room;
  logic [1:0]       results_ended = '0;
  logic             result_taken = 1'b0;
  logic [8:0]       free_pages;
  logic             read_valid = 1'b0;
  logic [2:0]       read_slot = '0;
  logic [6:0]       read_block = '0;
  logic [1:0]       read_subword = '0;
  logic             read_erase = 1'b0;
  logic [383:0]     read_data;
  logic             hard_valid = 1'b0;
  logic [2:0]       hard_slot = '0;
  logic [5:0]       hard_pair = '0;
  logic [767:0]     hard_bits = '0;
  logic             map_valid = 1'b0;
  logic             map_ready;
  logic             map_write = 1'b0;
  logic [6:0]       map_block = '0;
  logic [23:0]      map_write_data = '0;
  logic [23:0]      map_read_data;
  logic             release_valid = 1'b0;
  logic [2:0]       release_slot = '0;
  logic             out_read_valid = 1'b0;
  logic             out_read_ready;
  logic [2:0]       out_read_slot = '0;
  logic [7:0]       out_read_word = '0;
  logic             out_data_valid;
  logic [255:0]     out_data;
  logic             out_release_valid = 1'b0;
  logic [2:0]       out_release_slot = '0;

  // One driver process per actuator
  logic [1:0]       drive_valid = '0;
  logic [1:0][15:0] drive_data = '0;
  logic [1:0]       drive_first = '0;
  logic [1:0]       drive_abort = '0;
  logic [1:0][3:0]  drive_code = '0;
  logic [1:0]       drive_paired = '0;

  assign llr_valid      = drive_valid;
  assign llr_data       = drive_data;
  assign llr_first      = drive_first;
  assign llr_abort      = drive_abort;
  assign llr_abort_code = drive_code;
  assign sector_paired  = drive_paired;

  llr_store dut (.*);

  // ==========================================================================
  // Common
  // ==========================================================================

  int unsigned edge_count = 0;
  int          errors = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at edge %0d: %s", edge_count, message);
  endtask

  function automatic int unsigned next_random(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // LLR n of sector (a, s)
  function automatic logic [3:0] llr_value(input int a, input int s, input int n);
    int unsigned mixed;
    mixed = 32'(n) * 32'd2654435761 + 32'(s) * 32'd40503 + 32'(a) * 32'd97531 + 32'd12345;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'd2246822519;
    return 4'(mixed >> 20);
  endfunction

  function automatic logic [383:0] subword_value(input int a, input int s, input int block, input int w);
    logic [383:0] value;
    for (int m = 0; m < 96; m++)
      value[4 * m +: 4] = llr_value(a, s, 384 * block + 4 * m + w);
    return value;
  endfunction

  // ==========================================================================
  // Detector drivers
  // ==========================================================================

  // Each sector is paired at the deskew stage before its first group
  task automatic pair(input int a);
    drive_paired[a] = 1'b1;
    @(negedge clk);
    drive_paired[a] = 1'b0;
  endtask

  task automatic stream_sector(input int a, input int s, input int gap_percent, input int unsigned seed,
                               input int abort_at, input logic [3:0] code);
    int unsigned state;
    state = seed;
    pair(a);
    for (int t = 0; t < GROUPS; t++) begin
      while (next_random(state) % 100 < gap_percent)
        @(negedge clk);
      if (t == abort_at) begin
        drive_abort[a] = 1'b1;
        drive_code[a]  = code;
        @(negedge clk);
        drive_abort[a] = 1'b0;
        return;
      end
      drive_valid[a] = 1'b1;
      drive_first[a] = (t == 0);
      for (int i = 0; i < 4; i++)
        drive_data[a][4 * i +: 4] = llr_value(a, s, 4 * t + i);
      @(negedge clk);
      drive_valid[a] = 1'b0;
      drive_first[a] = 1'b0;
    end
  endtask

  task automatic idle_abort(input int a, input logic [3:0] code);
    pair(a);
    drive_abort[a] = 1'b1;
    drive_code[a]  = code;
    @(negedge clk);
    drive_abort[a] = 1'b0;
  endtask

  // ==========================================================================
  // Result monitors
  // ==========================================================================

  typedef struct {
    int actuator;
    int number;
    int slot;
  } ready_t;

  ready_t ready_list [$];
  int     slot_actuator [6];
  int     slot_sector [6];
  logic [15:0] status_list [$];
  int     overrun_count = 0;

  always @(negedge clk) begin
    if (!rst && ready_valid && ready_ready) begin
      ready_t entry;
      entry.actuator = int'(ready_actuator);
      entry.number = int'(ready_sequence);
      entry.slot     = int'(ready_slot);
      ready_list.push_back(entry);
      slot_actuator[ready_slot] = int'(ready_actuator);
      slot_sector[ready_slot]   = int'(ready_sequence);
    end
    if (!rst && abort_valid && abort_ready)
      status_list.push_back(abort_status);
    if (!rst && overrun)
      overrun_count++;
  end

  task automatic wait_ready(input int count, input int limit);
    int waited;
    waited = 0;
    while (ready_list.size() < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (ready_list.size() < count)
      fail($sformatf("only %0d of %0d sectors became ready", ready_list.size(), count));
  endtask

  function automatic int slot_of(input int a, input int s);
    foreach (ready_list[i])
      if (ready_list[i].actuator == a && ready_list[i].number == s)
        return ready_list[i].slot;
    return -1;
  endfunction

  task automatic expect_free(input int pages, input int limit);
    int waited;
    waited = 0;
    while (int'(free_pages) != pages && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (int'(free_pages) != pages)
      fail($sformatf("free pages %0d, expected %0d", free_pages, pages));
  endtask

  // ==========================================================================
  // Burst map
  // ==========================================================================

  logic [23:0] map_model [96];

  task automatic map_access(input logic write, input int block, input logic [23:0] data, output int accept_edge);
    map_valid      = 1'b1;
    map_write      = write;
    map_block      = 7'(block);
    map_write_data = data;
    while (!map_ready)
      @(negedge clk);
    accept_edge = int'(edge_count) + 1;
    @(negedge clk);
    map_valid = 1'b0;
  endtask

  task automatic map_fill(input int unsigned seed);
    int unsigned state;
    int          accepted;
    state = seed;
    for (int c = 0; c < 96; c++) begin
      map_model[c] = 24'(next_random(state));
      if (c % 7 == 0)
        map_model[c] = '0;
      map_access(1'b1, c, map_model[c], accepted);
    end
  endtask

  task automatic map_check(input int count, input int unsigned seed);
    int unsigned state;
    int          accepted;
    int          block;
    state = seed;
    for (int k = 0; k < count; k++) begin
      block = int'(next_random(state) % 96);
      map_access(1'b0, block, '0, accepted);
      while (int'(edge_count) < accepted + 1)
        @(negedge clk);
      if (map_read_data !== map_model[block])
        fail($sformatf("map word %0d read %h, expected %h", block, map_read_data, map_model[block]));
      repeat (next_random(state) % 3)
        @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Decoder reads
  // ==========================================================================

  typedef struct {
    int unsigned  due;
    logic [383:0] value;
    string        what;
  } expected_t;

  expected_t read_expected [$];
  int        reads_checked = 0;

  always @(negedge clk) begin
    while (read_expected.size() != 0 && read_expected[0].due == edge_count) begin
      if (read_data !== read_expected[0].value)
        fail($sformatf("read %s returned %h, expected %h", read_expected[0].what, read_data, read_expected[0].value));
      reads_checked++;
      void'(read_expected.pop_front());
    end
  end

  task automatic decoder_reads(input int slot_a, input int slot_b, input int count, input int duty, input int unsigned seed);
    int unsigned state;
    int          issued;
    int          slot;
    int          block;
    int          w;
    logic        erase;
    expected_t   entry;
    logic [383:0] value;
    state  = seed;
    issued = 0;
    while (issued < count) begin
      if (next_random(state) % 100 < duty) begin
        slot  = (next_random(state) % 2 == 0) ? slot_a : slot_b;
        block = int'(next_random(state) % 96);
        w     = int'(next_random(state) % 4);
        erase = next_random(state) % 2 == 0;
        read_valid   = 1'b1;
        read_slot    = 3'(slot);
        read_block   = 7'(block);
        read_subword = 2'(w);
        read_erase   = erase;
        value = subword_value(slot_actuator[slot], slot_sector[slot], block, w);
        if (erase) begin
          for (int g = 0; g < 24; g++)
            if (map_model[block][g])
              value[16 * g +: 16] = '0;
        end
        entry.due   = edge_count + 1 + 4;
        entry.value = value;
        entry.what  = $sformatf("slot %0d block %0d sub-word %0d erase %0d", slot, block, w, erase);
        read_expected.push_back(entry);
        issued++;
      end else begin
        read_valid = 1'b0;
      end
      @(negedge clk);
      read_valid = 1'b0;
    end
  endtask

  // ==========================================================================
  // Hard decisions and output words
  // ==========================================================================

  logic [767:0] hard_model [6][48];
  int           hard_pairs_sent = 0;

  task automatic hard_writes(input int slot, input int unsigned seed);
    int unsigned state;
    state = seed;
    hard_pairs_sent = 0;
    for (int j = 0; j < 48; j++) begin
      for (int k = 0; k < 24; k++)
        hard_model[slot][j][32 * k +: 32] = next_random(state);
      hard_valid = 1'b1;
      hard_slot  = 3'(slot);
      hard_pair  = 6'(j);
      hard_bits  = hard_model[slot][j];
      @(negedge clk);
      hard_valid = 1'b0;
      hard_bits  = '0;
      hard_pairs_sent++;
      repeat (3 + (next_random(state) % 2))
        @(negedge clk);
    end
  endtask

  logic [255:0] out_expected [$];
  int           out_checked = 0;

  always @(negedge clk) begin
    if (!rst && out_data_valid) begin
      if (out_expected.size() == 0) begin
        fail("output word without request");
      end else begin
        if (out_data !== out_expected[0])
          fail($sformatf("output word %0d returned %h, expected %h", out_checked, out_data, out_expected[0]));
        void'(out_expected.pop_front());
        out_checked++;
      end
    end
  end

  // Word i is word i mod 6 of page i / 6, which holds block pairs 2h and
  // 2h + 1.
  task automatic out_reads(input int slot, input int unsigned seed);
    int unsigned state;
    int          pair;
    int          part;
    state = seed;
    for (int i = 0; i < 144; i++) begin
      while (next_random(state) % 4 == 0)
        @(negedge clk);
      pair = 2 * (i / 6) + (i % 6) / 3;
      part = (i % 6) % 3;
      out_read_valid = 1'b1;
      out_read_slot  = 3'(slot);
      out_read_word  = 8'(i);
      while (!out_read_ready)
        @(negedge clk);
      out_expected.push_back(hard_model[slot][pair][256 * part +: 256]);
      @(negedge clk);
      out_read_valid = 1'b0;
    end
  endtask

  task automatic release_data(input int slot);
    release_valid = 1'b1;
    release_slot  = 3'(slot);
    @(negedge clk);
    release_valid = 1'b0;
  endtask

  task automatic release_slot_pages(input int slot);
    out_release_valid = 1'b1;
    out_release_slot  = 3'(slot);
    @(negedge clk);
    out_release_valid = 1'b0;
  endtask

  task automatic expect_status(input int index, input int a, input int s, input int code);
    logic [15:0] expected;
    expected = {1'b0, 1'(a), 4'(s), 2'b00, 4'h0, 4'(code)};
    if (status_list.size() <= index)
      fail($sformatf("status %0d missing, expected %h", index, expected));
    else if (status_list[index] !== expected)
      fail($sformatf("status %0d is %h, expected %h", index, status_list[index], expected));
  endtask

  // ==========================================================================
  // Macro blocking
  // ==========================================================================

  // Reads of one sub-word in every cycle keep two consecutive macros busy.
  // The read is picked from the page table of a stored sector.

  function automatic int macro_of(input logic [8:0] page, input int word);
    return (word - int'(page[2:0]) + 7) % 7;
  endfunction

  // A read of sub-word w whose first word lies in the given macro
  task automatic find_read(input int slot, input int macro, output int block, output int w);
    logic [8:0] page;
    block = -1;
    w     = 0;
    for (int c = 0; c < 96 && block < 0; c++) begin
      page = dut.u_page_table.entry[slot][c];
      for (int k = 0; k < 4; k++) begin
        if (block < 0 && macro_of(page, 3 * (k / 2) + k % 2) == macro) begin
          block = c;
          w     = k;
        end
      end
    end
    if (block < 0)
      fail($sformatf("no read of slot %0d starts in macro %0d", slot, macro));
  endtask

  // ==========================================================================
  // Event counts
  // ==========================================================================

  // Each count must be seen at least once, so that the conditions the
  // phases aim at were really reached.

  int seen_write_blocked = 0;
  int seen_out_blocked = 0;
  int seen_map_wait = 0;
  int seen_two_pages = 0;
  int seen_bypass = 0;
  int seen_hard_beside_collect = 0;
  int seen_cancel = 0;
  int seen_no_slot = 0;
  int seen_erased = 0;

  always @(negedge clk) begin
    if (!rst) begin
      seen_write_blocked       += int'((dut.write_target & dut.read_hit) != '0);
      seen_out_blocked         += int'(dut.out_waiting && !dut.port_decode && !dut.out_go);
      seen_map_wait            += int'(map_valid && !map_ready);
      seen_two_pages           += int'(dut.page_granted == 2'b11);
      seen_bypass              += int'(dut.u_page_pool.bypass);
      seen_hard_beside_collect += int'(dut.hard_active && dut.collect_eligible != '0);
      seen_cancel              += int'(dut.g_collect[0].u_collect.context_cancel || dut.g_collect[1].u_collect.context_cancel);
      seen_no_slot             += int'((dut.start_request & ~dut.slot_granted) != '0);
      seen_erased              += int'(read_valid && read_erase && map_model[read_block] != '0);
    end
  end

  task automatic require_seen(input string name, input int count);
    if (count == 0)
      fail($sformatf("condition never reached: %s", name));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int slot00;
  int slot10;
  int slot01;
  int slot11;
  int slot06;
  int slot13;
  int slot07;
  int slot14;
  int slot08;
  int slot09;
  int block;
  int w;
  int unsigned seed = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    if (free_pages !== 9'(PAGES))
      fail($sformatf("free pages after reset %0d", free_pages));

    // Both actuators with equal timing, so both take a page in one cycle
    // and their last blocks complete together.
    $display("phase 1: two aligned sectors");
    fork
      stream_sector(0, 0, 20, 32'h1234_5678 ^ seed, -1, '0);
      stream_sector(1, 0, 20, 32'h1234_5678 ^ seed, -1, '0);
    join
    wait_ready(2, 200);
    if (ready_list.size() == 2 && !(ready_list[0].actuator == 0 && ready_list[1].actuator == 1))
      fail("actuator 1 became ready ahead of actuator 0");
    expect_free(PAGES - 192, 10);
    slot00 = slot_of(0, 0);
    slot10 = slot_of(1, 0);

    // Reads with and without erasure beside a sector being stored and
    // locator map traffic.
    $display("phase 2: reads while actuator 0 stores its next sector");
    map_fill(32'h0BAD_F00D ^ seed);
    fork
      stream_sector(0, 1, 10, 32'h2222_1111 ^ seed, -1, '0);
      decoder_reads(slot00, slot10, 6000, 70, 32'h5151_7272 ^ seed);
      map_check(200, 32'h3C3C_A5A5 ^ seed);
    join
    wait_ready(3, 200);
    expect_free(PAGES - 288, 10);
    slot01 = slot_of(0, 1);

    // Release of sector (0, 0), hard decisions and output words, with
    // actuator 1 storing meanwhile. Output words start once half the pairs
    // are in, so they meet the writes of the other half, and decoder reads
    // of sector (1, 0) follow the extraction.
    $display("phase 3: hard decisions, output words and page release");
    release_data(slot00);
    expect_free(PAGES - 288 + 72, 300);
    fork
      stream_sector(1, 1, 0, 32'h7777_0101 ^ seed, -1, '0);
      begin
        repeat (2000) @(negedge clk);
        fork
          hard_writes(slot00, 32'hCAFE_0001 ^ seed);
          begin
            while (hard_pairs_sent < 14)
              @(negedge clk);
            out_reads(slot00, 32'h0F0F_1234 ^ seed);
          end
          begin
            while (hard_pairs_sent < 48)
              @(negedge clk);
            repeat (8) @(negedge clk);
            decoder_reads(slot10, slot10, 800, 60, 32'h9999_1111 ^ seed);
          end
        join
        repeat (20) @(negedge clk);
        if (out_checked != 144)
          fail($sformatf("%0d of 144 output words checked", out_checked));
        release_slot_pages(slot00);
      end
    join
    wait_ready(4, 200);
    expect_free(PAGES - 288, 300);
    slot11 = slot_of(1, 1);

    // No free page: sector (0, 2) is dropped at its eleventh block and its
    // ten pages come back.
    $display("phase 4: overrun");
    stream_sector(0, 2, 5, 32'h4444_5555 ^ seed, -1, '0);
    repeat (200) @(negedge clk);
    expect_free(PAGES - 288, 300);
    expect_status(0, 0, 2, 3);

    // Lane-reset abort one group after a block completed, while that block
    // is still being written, and an abort before any group.
    $display("phase 5: aborts");
    release_data(slot10);
    release_slot_pages(slot10);
    expect_free(PAGES - 192, 400);
    stream_sector(1, 2, 0, 32'h1357_9BDF ^ seed, 96 * 31 + 1, 4'd4);
    expect_free(PAGES - 192, 400);
    idle_abort(0, 4'd5);
    repeat (20) @(negedge clk);
    expect_status(1, 1, 2, 4);
    expect_status(2, 0, 3, 5);

    // Reads of one sub-word in every cycle keep two macros busy, so the
    // first block of sector (0, 4) misses its write-out and is dropped.
    $display("phase 6: missed write-outs");
    fork
      stream_sector(0, 4, 0, 32'h2468_ACE0 ^ seed, -1, '0);
      begin
        read_slot    = 3'(slot01);
        read_block   = 7'd5;
        read_subword = 2'd2;
        read_erase   = 1'b0;
        while (status_list.size() < 4) begin
          read_valid = 1'b1;
          @(negedge clk);
        end
        read_valid = 1'b0;
      end
    join
    repeat (50) @(negedge clk);
    expect_status(3, 0, 4, 3);
    expect_free(PAGES - 192, 400);

    // Word 0 of the first block of sector (0, 5) waits past lane 32 of the
    // next block and could be written before lane 64: an early word lost.
    fork
      stream_sector(0, 5, 0, 32'h0DD0_BEEF ^ seed, -1, '0);
      begin
        while (dut.g_collect[0].u_collect.pending != 6'b111111)
          @(negedge clk);
        find_read(slot01, macro_of(dut.g_collect[0].u_collect.context_page, 0), block, w);
        read_slot    = 3'(slot01);
        read_block   = 7'(block);
        read_subword = 2'(w);
        read_erase   = 1'b0;
        while (dut.g_collect[0].u_collect.lane < 7'd45) begin
          read_valid = 1'b1;
          @(negedge clk);
        end
        read_valid = 1'b0;
      end
    join
    repeat (50) @(negedge clk);
    expect_status(4, 0, 5, 3);
    expect_free(PAGES - 192, 400);

    // Word 1, a late word, waits past lane 64 of the next block. A read
    // always holds two neighbouring macros, so words 0 and 1 are held first
    // and then words 1 and 2, once word 2 has gone out.
    fork
      stream_sector(0, 6, 0, 32'h7E57_0006 ^ seed, -1, '0);
      begin
        int         block_b;
        int         w_b;
        logic [8:0] page;
        while (dut.g_collect[0].u_collect.pending != 6'b111111)
          @(negedge clk);
        page = dut.g_collect[0].u_collect.context_page;
        find_read(slot01, macro_of(page, 0), block, w);
        find_read(slot01, macro_of(page, 1), block_b, w_b);
        read_slot    = 3'(slot01);
        read_block   = 7'(block);
        read_subword = 2'(w);
        read_erase   = 1'b0;
        read_valid   = 1'b1;
        while (dut.g_collect[0].u_collect.pending[2])
          @(negedge clk);
        read_block   = 7'(block_b);
        read_subword = 2'(w_b);
        while (dut.g_collect[0].u_collect.lane < 7'd70)
          @(negedge clk);
        read_valid = 1'b0;
      end
    join
    repeat (50) @(negedge clk);
    expect_status(5, 0, 6, 3);
    expect_free(PAGES - 192, 400);

    // Both last blocks complete in one cycle and a late word of actuator 0
    // is held back while no late word of actuator 1 is: actuator 0 must
    // still become ready first.
    $display("phase 7: same-cycle completion with actuator 0 delayed");
    release_data(slot11);
    release_slot_pages(slot11);
    expect_free(PAGES - 96, 400);
    fork
      stream_sector(0, 7, 20, 32'h5A5A_0606 ^ seed, -1, '0);
      stream_sector(1, 3, 20, 32'h5A5A_0606 ^ seed, -1, '0);
      begin
        int         pair_macro;
        logic [8:0] page0;
        logic [8:0] page1;
        bit         late0;
        bit         late1;
        while (dut.final_block != 2'b11)
          @(negedge clk);
        page0      = dut.granted_page[0];
        page1      = dut.granted_page[1];
        pair_macro = -1;
        for (int m = 0; m < 7; m++) begin
          late0 = 0;
          late1 = 0;
          for (int k = 0; k < 2; k++) begin
            late0 |= (macro_of(page0, LATE[k]) == m) || (macro_of(page0, LATE[k]) == (m + 1) % 7);
            late1 |= (macro_of(page1, LATE[k]) == m) || (macro_of(page1, LATE[k]) == (m + 1) % 7);
          end
          if (pair_macro < 0 && late0 && !late1)
            pair_macro = m;
        end
        if (pair_macro < 0) begin
          fail("no macro pair holds a late word of actuator 0 only");
        end else begin
          find_read(slot01, pair_macro, block, w);
          read_slot    = 3'(slot01);
          read_block   = 7'(block);
          read_subword = 2'(w);
          read_erase   = 1'b0;
          read_valid   = 1'b1;
          repeat (30) @(negedge clk);
          read_valid = 1'b0;
        end
      end
    join
    wait_ready(6, 400);
    if (ready_list.size() >= 6 && !(ready_list[4].actuator == 0 && ready_list[5].actuator == 1))
      fail("actuator 1 became ready ahead of actuator 0 after a same-cycle completion");
    slot06 = slot_of(0, 7);
    slot13 = slot_of(1, 3);
    expect_free(PAGES - 288, 100);

    // Six slots in use with hard-decision pages only: a further sector
    // finds no slot and is dropped at its start.
    $display("phase 8: no free slot");
    release_data(slot01);
    release_data(slot06);
    release_data(slot13);
    expect_free(PAGES - 72, 400);
    fork
      stream_sector(0, 8, 10, 32'h1111_7777 ^ seed, -1, '0);
      stream_sector(1, 4, 10, 32'h2222_8888 ^ seed, -1, '0);
    join
    wait_ready(8, 400);
    slot07 = slot_of(0, 8);
    slot14 = slot_of(1, 4);
    decoder_reads(slot07, slot14, 300, 90, 32'h6666_7777 ^ seed);
    release_data(slot07);
    release_data(slot14);
    stream_sector(0, 9, 10, 32'h3333_9999 ^ seed, -1, '0);
    wait_ready(9, 400);
    slot08 = slot_of(0, 9);
    decoder_reads(slot08, slot08, 300, 90, 32'h8888_1111 ^ seed);
    release_data(slot08);
    expect_free(PAGES - 144, 400);
    stream_sector(1, 5, 0, 32'h4444_AAAA ^ seed, 10, 4'd4);
    repeat (20) @(negedge clk);
    expect_status(6, 1, 5, 3);
    repeat (10) @(negedge clk);
    for (int s = 0; s < 6; s++)
      release_slot_pages(s);
    expect_free(PAGES, 600);

    // Once sector (1, 6) holds twelve pages, reads of sector (0, 10) keep
    // two macros busy and its next block misses its write-out. The status
    // must carry sector 6, and all twelve pages must come back.
    $display("phase 9: missed write-out of actuator 1");
    stream_sector(0, 10, 10, 32'h5555_0A0A ^ seed, -1, '0);
    wait_ready(10, 400);
    slot09 = slot_of(0, 10);
    expect_free(PAGES - 96, 10);
    fork
      stream_sector(1, 6, 0, 32'h6C6C_1006 ^ seed, -1, '0);
      begin
        while (int'(free_pages) > PAGES - 96 - 12)
          @(negedge clk);
        read_slot    = 3'(slot09);
        read_block   = 7'd40;
        read_subword = 2'd1;
        read_erase   = 1'b0;
        while (status_list.size() < 8) begin
          read_valid = 1'b1;
          @(negedge clk);
        end
        read_valid = 1'b0;
      end
    join
    repeat (50) @(negedge clk);
    expect_status(7, 1, 6, 3);
    expect_free(PAGES - 96, 400);
    release_data(slot09);
    release_slot_pages(slot09);
    expect_free(PAGES, 400);

    repeat (20) @(negedge clk);
    if (status_list.size() != 8)
      fail($sformatf("%0d status-only results, expected 8", status_list.size()));
    if (overrun_count != 6)
      fail($sformatf("%0d overrun pulses, expected 6", overrun_count));
    if (ready_list.size() != 10)
      fail($sformatf("%0d ready sectors, expected 10", ready_list.size()));
    if (read_expected.size() != 0)
      fail("decoder reads left unchecked");
    if (reads_checked < 7000)
      fail($sformatf("only %0d decoder reads checked", reads_checked));
    require_seen("write blocked by a decoder read", seen_write_blocked);
    require_seen("output word blocked by a write", seen_out_blocked);
    require_seen("map access waiting for an erasure read", seen_map_wait);
    require_seen("two pages taken in one cycle", seen_two_pages);
    require_seen("freed page straight to a spare", seen_bypass);
    require_seen("hard-decision word beside a waiting block", seen_hard_beside_collect);
    require_seen("write-out cancelled by an abort", seen_cancel);
    require_seen("sector start without a slot", seen_no_slot);
    require_seen("erasure read with marked groups", seen_erased);

    $display("decoder reads %0d, output words %0d, edges %0d, writes blocked %0d, output words blocked %0d",
             reads_checked, out_checked, edge_count, seen_write_blocked, seen_out_blocked);
    if (errors == 0) begin
      $display("llr_store_tb: 1 passed, 0 failed");
    end else begin
      $display("llr_store_tb: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "llr_store unit test failed");
    end
    $finish;
  end

  initial begin
    #4000000;
    $fatal(1, "llr_store unit test timed out");
  end

endmodule
