// ----------------------------------------------------------------------------
// pasilla_ldpc_tb.sv
// Self-checking top-level testbench of pasilla_ldpc
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module pasilla_ldpc_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int BEATS          = 288;
  localparam int RECORD_LINES   = BEATS + 1;
  localparam int RECORDS_MAX    = 48;
  localparam int EXPECT_LINES   = RECORDS_MAX * RECORD_LINES;
  localparam int VARIABLE_LINES = 2048;
  localparam int WRITES_MAX     = 256;
  localparam int ERROR_LIMIT    = 12;
  localparam int FREE_PAGES     = 298;

  localparam logic [11:0] ID        = 12'h000;
  localparam logic [11:0] CONTROL   = 12'h001;
  localparam logic [11:0] DECODE    = 12'h002;
  localparam logic [11:0] THRESHOLD = 12'h003;
  localparam logic [11:0] BUDGET    = 12'h004;
  localparam logic [11:0] COMBINE0  = 12'h010;
  localparam logic [11:0] COMBINE1  = 12'h011;
  localparam logic [11:0] TARGET0   = 12'h012;
  localparam logic [11:0] TARGET1   = 12'h013;
  localparam logic [11:0] WATER0    = 12'h020;
  localparam logic [11:0] STATUS    = 12'h030;
  localparam logic [11:0] SECTORS   = 12'h031;
  localparam logic [11:0] BUSY      = 12'h032;
  localparam logic [11:0] FREE      = 12'h033;
  localparam logic [11:0] OVERRUNS  = 12'h034;

  localparam logic [15:0] CORE_RESET_STATUS = 16'h8006;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_clk    = 1'b0;
  logic         scan_clk    = 1'b0;
  logic         core_rst_n  = 1'b0;
  logic         test_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [31:0]  scan_in     = 32'd0;
  logic [31:0]  scan_out;

  logic         rclk0, rclk1, rclk2, rclk3;
  logic         lane0_rst_n, lane1_rst_n, lane2_rst_n, lane3_rst_n;
  logic         lane0_valid, lane1_valid, lane2_valid, lane3_valid;
  logic         lane0_sync, lane1_sync, lane2_sync, lane3_sync;
  logic [23:0]  lane0_data, lane1_data, lane2_data, lane3_data;

  logic [127:0] bm_data;
  logic [15:0]  bm_status;
  logic         bm_valid;
  logic         bm_ready    = 1'b1;

  logic [11:0]  reg_addr    = 12'd0;
  logic [31:0]  reg_wdata   = 32'd0;
  logic         reg_write   = 1'b0;
  logic         reg_req     = 1'b0;
  logic [31:0]  reg_rdata;
  logic         reg_ack;

  pasilla_ldpc dut (
    .core_clk    (core_clk),
    .scan_clk    (scan_clk),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .rclk0       (rclk0),
    .lane0_rst_n (lane0_rst_n),
    .lane0_valid (lane0_valid),
    .lane0_sync  (lane0_sync),
    .lane0_data  (lane0_data),
    .rclk1       (rclk1),
    .lane1_rst_n (lane1_rst_n),
    .lane1_valid (lane1_valid),
    .lane1_sync  (lane1_sync),
    .lane1_data  (lane1_data),
    .rclk2       (rclk2),
    .lane2_rst_n (lane2_rst_n),
    .lane2_valid (lane2_valid),
    .lane2_sync  (lane2_sync),
    .lane2_data  (lane2_data),
    .rclk3       (rclk3),
    .lane3_rst_n (lane3_rst_n),
    .lane3_valid (lane3_valid),
    .lane3_sync  (lane3_sync),
    .lane3_data  (lane3_data),
    .bm_data     (bm_data),
    .bm_status   (bm_status),
    .bm_valid    (bm_valid),
    .bm_ready    (bm_ready),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_write   (reg_write),
    .reg_req     (reg_req),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  pasilla_ldpc_tb_lane lane0 (.clock(rclk0), .reset_n(lane0_rst_n), .valid(lane0_valid), .sync(lane0_sync), .data(lane0_data));
  pasilla_ldpc_tb_lane lane1 (.clock(rclk1), .reset_n(lane1_rst_n), .valid(lane1_valid), .sync(lane1_sync), .data(lane1_data));
  pasilla_ldpc_tb_lane lane2 (.clock(rclk2), .reset_n(lane2_rst_n), .valid(lane2_valid), .sync(lane2_sync), .data(lane2_data));
  pasilla_ldpc_tb_lane lane3 (.clock(rclk3), .reset_n(lane3_rst_n), .valid(lane3_valid), .sync(lane3_sync), .data(lane3_data));

  function automatic int lane_index(int lane);
    case (lane)
      0:       return lane0.index;
      1:       return lane1.index;
      2:       return lane2.index;
      default: return lane3.index;
    endcase
  endfunction

  function automatic int lane_length(int lane);
    case (lane)
      0:       return lane0.length;
      1:       return lane1.length;
      2:       return lane2.length;
      default: return lane3.length;
    endcase
  endfunction

  function automatic real lane_period(int lane);
    case (lane)
      0:       return lane0.period_ns;
      1:       return lane1.period_ns;
      2:       return lane2.period_ns;
      default: return lane3.period_ns;
    endcase
  endfunction

  function automatic int lane_mark(int lane, int number);
    case (lane)
      0:       return lane0.find_mark(number);
      1:       return lane1.find_mark(number);
      2:       return lane2.find_mark(number);
      default: return lane3.find_mark(number);
    endcase
  endfunction

  function automatic bit lane_valid_run(int lane, int first, int count);
    case (lane)
      0:       return lane0.valid_run(first, count);
      1:       return lane1.valid_run(first, count);
      2:       return lane2.valid_run(first, count);
      default: return lane3.valid_run(first, count);
    endcase
  endfunction

  task automatic set_lane_clock(int lane, real period, real phase);
    case (lane)
      0: begin lane0.period_ns = period; lane0.phase_ns = phase; lane0.running = 1'b1; end
      1: begin lane1.period_ns = period; lane1.phase_ns = phase; lane1.running = 1'b1; end
      2: begin lane2.period_ns = period; lane2.phase_ns = phase; lane2.running = 1'b1; end
      default: begin lane3.period_ns = period; lane3.phase_ns = phase; lane3.running = 1'b1; end
    endcase
  endtask

  task automatic set_lane_playing(int lane, bit playing);
    case (lane)
      0:       lane0.playing = playing;
      1:       lane1.playing = playing;
      2:       lane2.playing = playing;
      default: lane3.playing = playing;
    endcase
  endtask

  task automatic set_lane_burst(int lane, int count, bit mark);
    case (lane)
      0: begin lane0.burst_mark = mark; lane0.burst = count; end
      1: begin lane1.burst_mark = mark; lane1.burst = count; end
      2: begin lane2.burst_mark = mark; lane2.burst = count; end
      default: begin lane3.burst_mark = mark; lane3.burst = count; end
    endcase
  endtask

  task automatic cut_lane(int lane);
    case (lane)
      0:       lane0.cut();
      1:       lane1.cut();
      2:       lane2.cut();
      default: lane3.cut();
    endcase
  endtask

  task automatic park_lane(int lane);
    case (lane)
      0:       lane0.park();
      1:       lane1.park();
      2:       lane2.park();
      default: lane3.park();
    endcase
  endtask

  task automatic set_lane_period(int lane, real period);
    case (lane)
      0:       lane0.period_ns = period;
      1:       lane1.period_ns = period;
      2:       lane2.period_ns = period;
      default: lane3.period_ns = period;
    endcase
  endtask

  task automatic pulse_lane_reset(int lane, real width_ns);
    case (lane)
      0:       lane0.pulse_reset(width_ns);
      1:       lane1.pulse_reset(width_ns);
      2:       lane2.pulse_reset(width_ns);
      default: lane3.pulse_reset(width_ns);
    endcase
  endtask

  task automatic release_lane_resets();
    lane0.reset_n = 1'b1;
    lane1.reset_n = 1'b1;
    lane2.reset_n = 1'b1;
    lane3.reset_n = 1'b1;
  endtask

  task automatic wait_lane_index(int lane, int target);
    case (lane)
      0:       lane0.wait_index(target);
      1:       lane1.wait_index(target);
      2:       lane2.wait_index(target);
      default: lane3.wait_index(target);
    endcase
  endtask

  task automatic wait_lane_edges(int lane, int count);
    case (lane)
      0:       lane0.wait_edges(count);
      1:       lane1.wait_edges(count);
      2:       lane2.wait_edges(count);
      default: lane3.wait_edges(count);
    endcase
  endtask

  // ==========================================================================
  // Run settings and reporting
  // ==========================================================================

  string  test_name     = "";
  string  folder        = "";
  real    period_ns     = 0.833;
  int     errors        = 0;
  bit     concluded     = 1'b0;
  bit     monitoring    = 1'b0;
  longint core_cycles   = 0;
  longint release_cycle = 0;
  real    watchdog_ns   = 200000.0;

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  // A run may hold several tests in sequence (+test=abort_queue+abort_order),
  // each with its own summary line. The run passes if all of them pass.
  int run_errors  = 0;
  bit summarized  = 1'b0;

  function automatic void summarize();
    if (summarized) return;
    summarized = 1'b1;
    $display("SUMMARY test %s transfers %0d checked %0d errors %0d at %0.2f us", test_name, transfers_seen,
             transfers_checked, errors - run_errors, now_us());
  endfunction

  function automatic void conclude();
    if (concluded) return;
    concluded = 1'b1;
    summarize();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors, first one above)", errors);
    $finish;
  endfunction

  function automatic void fail(string text);
    if (concluded) return;
    errors++;
    $display("ERROR %0.3f us: %s", now_us(), text);
    if (errors >= ERROR_LIMIT) conclude();
  endfunction

  function automatic bit file_exists(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  // ==========================================================================
  // Core and scan clocks
  // ==========================================================================

  localparam real SCAN_PERIOD_NS = 5.0;

  // Clocks run while clocks_held is clear and stop low at the end of their
  // cycle once it is set. A later test of a sequence starts them again, so
  // its clock phases are those of a run from time zero, to within the 1 ps
  // rounding of the edge times. The scan run sets test_mode and leaves
  // core_clk low, so that every domain can only run from scan_clk.
  bit clocks_held  = 1'b1;
  bit scan_clocked = 1'b0;

  initial begin
    real edge_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    forever begin
      wait (!clocks_held && !scan_clocked);
      edge_ns = $realtime;
      while (!clocks_held && !scan_clocked) begin
        edge_ns = edge_ns + period_ns / 2.0;
        #(edge_ns - $realtime);
        core_clk = 1'b1;
        edge_ns = edge_ns + period_ns / 2.0;
        #(edge_ns - $realtime);
        core_clk = 1'b0;
      end
    end
  end

  initial begin
    real edge_ns;
    forever begin
      wait (!clocks_held && scan_clocked);
      edge_ns = $realtime;
      while (!clocks_held && scan_clocked) begin
        edge_ns = edge_ns + SCAN_PERIOD_NS / 2.0;
        #(edge_ns - $realtime);
        scan_clk = 1'b1;
        edge_ns = edge_ns + SCAN_PERIOD_NS / 2.0;
        #(edge_ns - $realtime);
        scan_clk = 1'b0;
      end
    end
  end

  real core_edge_ns = 0.0;

  always @(posedge core_clk) begin
    core_cycles++;
    core_edge_ns = $realtime;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  bit port_taken = 1'b0;

  task automatic take_port();
    while (port_taken) #(1.0);
    port_taken = 1'b1;
  endtask

  // Address, data and direction are set 2 ns ahead of the request and held
  // until the next access.
  task automatic raise_request(input bit write, input logic [11:0] address, input logic [31:0] data);
    reg_addr  = address;
    reg_write = write;
    reg_wdata = write ? data : ~data;
    #(2.0);
    reg_req = 1'b1;
  endtask

  // The waits resume on reg_ack or a core clock edge, which are time steps
  // anyway, so an access adds no steps of its own.
  task automatic wait_ack(input bit level, input real limit_ns);
    real began;
    began = $realtime;
    while (reg_ack !== level && $realtime - began < limit_ns) @(reg_ack or posedge core_clk or posedge scan_clk);
  endtask

  task automatic finish_request(input logic [11:0] address, input real limit_ns, output logic [31:0] read_data);
    wait_ack(1'b1, limit_ns);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register port: no reg_ack within %0.0f ns for address 0x%03h", limit_ns, address));
      reg_req = 1'b0;
      read_data = 32'd0;
      return;
    end
    read_data = reg_rdata;
    #(0.5);
    if (reg_rdata !== read_data)
      fail($sformatf("register port: reg_rdata moved from 0x%08h to 0x%08h while reg_ack was high", read_data, reg_rdata));
    reg_req = 1'b0;
    wait_ack(1'b0, limit_ns);
    if (reg_ack !== 1'b0) fail($sformatf("register port: reg_ack stayed high after reg_req fell, address 0x%03h", address));
  endtask

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    take_port();
    raise_request(write, address, data);
    finish_request(address, 200.0, read_data);
    port_taken = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0F0F_5A5A, data);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("register 0x%03h (%s) reads 0x%08h, wanted 0x%08h", address, label, data, expected));
  endtask

  always @(posedge reg_ack)
    if (monitoring && !reg_req) fail("register port: reg_ack rose without a request");

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [127:0] expect_a0 [EXPECT_LINES];
  logic [127:0] expect_a1 [EXPECT_LINES];
  logic [127:0] variable_lines [VARIABLE_LINES];
  logic [43:0]  register_writes [WRITES_MAX];

  int record_count [2]  = '{0, 0};
  bit record_done  [2][RECORDS_MAX];
  int variable_count    = 0;
  int write_count       = 0;

  logic [31:0] control_value = 32'h0000_000B;
  logic [31:0] decode_value  = 32'h0000_0306;
  logic [31:0] combine_value [2] = '{32'h0003_4404, 32'h0003_4404};

  function automatic logic [127:0] expected_line(int actuator, int line);
    return actuator == 0 ? expect_a0[line] : expect_a1[line];
  endfunction

  function automatic logic [127:0] record_head(int actuator, int record);
    return expected_line(actuator, record * RECORD_LINES);
  endfunction

  task automatic load_expectations(int actuator);
    string path;
    logic [127:0] head;
    path = $sformatf("%s/expect_a%0d.hex", folder, actuator);
    record_count[actuator] = 0;
    if (!file_exists(path)) begin
      $display("NOTE no results listed for actuator %0d", actuator);
      return;
    end
    if (actuator == 0) begin
      foreach (expect_a0[line]) expect_a0[line] = '1;
      $readmemh(path, expect_a0);
    end else begin
      foreach (expect_a1[line]) expect_a1[line] = '1;
      $readmemh(path, expect_a1);
    end
    while (record_count[actuator] < RECORDS_MAX && record_head(actuator, record_count[actuator]) != '1) begin
      head = record_head(actuator, record_count[actuator]);
      if (head[127:18] != 0 || !head[15])
        fail($sformatf("%s: record %0d starts with 0x%032h", path, record_count[actuator], head));
      if (head[16] != (head[3:0] <= 4'd2))
        fail($sformatf("%s: record %0d data flag disagrees with code %0d", path, record_count[actuator], head[3:0]));
      record_count[actuator]++;
    end
    if (record_count[actuator] == RECORDS_MAX) fail($sformatf("%s: no end record within %0d records", path, RECORDS_MAX));
  endtask

  task automatic load_variable_outcomes();
    string path;
    bit    needed;
    needed = 1'b0;
    for (int actuator = 0; actuator < 2; actuator++)
      for (int record = 0; record < record_count[actuator]; record++)
        if (record_head(actuator, record)[17]) needed = 1'b1;
    if (!needed) return;
    path = {folder, "/variable.hex"};
    if (!file_exists(path)) begin
      fail("a record is marked variable but variable.hex is missing");
      return;
    end
    foreach (variable_lines[line]) variable_lines[line] = '1;
    $readmemh(path, variable_lines);
    while (variable_count < VARIABLE_LINES && variable_lines[variable_count] != '1) variable_count++;
    if (variable_count == VARIABLE_LINES) fail("variable.hex has no end line");
  endtask

  task automatic load_register_writes();
    string path;
    path = {folder, "/regs.hex"};
    if (!file_exists(path)) begin
      fail("regs.hex is missing");
      return;
    end
    foreach (register_writes[line]) register_writes[line] = {12'hEEE, 32'd0};
    $readmemh(path, register_writes);
    while (write_count < WRITES_MAX && register_writes[write_count][43:32] != 12'hFFF) begin
      if (register_writes[write_count][43:32] == 12'hEEE) begin
        fail("regs.hex ends without the FFF line");
        write_count = 0;
        return;
      end
      write_count++;
    end
  endtask

  task automatic load_lane(int lane);
    string path;
    int    count;
    path = $sformatf("%s/lane%0d.hex", folder, lane);
    case (lane)
      0:       lane0.load(path, count);
      1:       lane1.load(path, count);
      2:       lane2.load(path, count);
      default: lane3.load(path, count);
    endcase
    if (count < 0) fail($sformatf("lane%0d.hex is missing", lane));
    else begin
      case (lane)
        0:       if (lane0.format_error()) fail("lane0.hex has a line wider than 26 bits");
        1:       if (lane1.format_error()) fail("lane1.hex has a line wider than 26 bits");
        2:       if (lane2.format_error()) fail("lane2.hex has a line wider than 26 bits");
        default: if (lane3.format_error()) fail("lane3.hex has a line wider than 26 bits");
      endcase
    end
  endtask

  // ==========================================================================
  // Buffer-manager monitor
  // ==========================================================================

  logic [127:0] received [BEATS];
  int           beat_count          = 0;
  bit           stalled             = 1'b0;
  logic [127:0] held_data           = '0;
  logic [15:0]  held_status         = '0;
  bit           reset_beat_pending  = 1'b0;
  int           reset_cycles        = 0;
  int           transfers_seen      = 0;
  int           transfers_checked   = 0;
  int           decoded_count       = 0;
  int           overrun_count       = 0;
  logic [1:0]   slip_seen           = 2'b00;
  logic [1:0]   forbid_ok           = 2'b00;
  logic [15:0]  checked_statuses [$];

  // Back-pressure
  bit           ready_random        = 1'b0;
  bit           ready_hold          = 1'b0;
  logic [15:0]  ready_lfsr          = 16'hACE1;
  int           ready_stall         = 0;

  // bm_ready changes 0.2 ns after the clock edge, and only when its value
  // changes, because every extra time step is costly with this many gated
  // clocks. The pattern advances only while a beat is offered.
  logic ready_next;

  always @(posedge core_clk) begin
    if (ready_random && bm_valid) begin
      ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
      if (ready_stall > 0) ready_stall--;
      else if (ready_lfsr[15:10] == 6'd0) ready_stall = 24;
    end
    ready_next = !ready_hold && (!ready_random || (ready_stall == 0 && (ready_lfsr[0] ^ ready_lfsr[5])));
    if (ready_next != bm_ready) begin
      #(0.2);
      bm_ready = ready_next;
    end
  end

  // CRC-32 of the 288 beats, low byte of each beat first
  function automatic logic [31:0] transfer_crc(bit has_data);
    logic [31:0] crc;
    logic [127:0] beat;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < BEATS; index++) begin
      beat = has_data ? received[index] : '0;
      for (int bytes = 0; bytes < 16; bytes++) begin
        crc = crc ^ {24'd0, beat[8 * bytes +: 8]};
        for (int bit_index = 0; bit_index < 8; bit_index++)
          crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  function automatic int first_pending(int actuator);
    for (int record = 0; record < record_count[actuator]; record++)
      if (!record_done[actuator][record]) return record;
    return -1;
  endfunction

  // An abort is reported when it happens, so a status-only result may pass
  // decoded sectors of its own actuator that are still in the decoder.
  function automatic int match_record(logic [15:0] status, bit status_only);
    int actuator;
    logic [127:0] head;
    actuator = status[14];
    if (status_only) begin
      for (int record = 0; record < record_count[actuator]; record++) begin
        if (record_done[actuator][record]) continue;
        head = record_head(actuator, record);
        if (!head[16] && head[13:10] == status[13:10]) return record;
        if (!head[16]) break;
      end
    end
    return first_pending(actuator);
  endfunction

  function automatic void compare_record(int actuator, int record, logic [15:0] status, bit status_only);
    logic [127:0] head;
    logic [127:0] expected;
    logic [127:0] got;
    logic [31:0]  crc;
    bit           has_data;
    int           base;
    int           wrong;
    int           first_wrong;
    bit           found;
    string        verdict;

    base     = record * RECORD_LINES;
    head     = expected_line(actuator, base);
    has_data = head[16];
    record_done[actuator][record] = 1'b1;
    verdict  = "ok";

    if (status[3:0] == 4'd3 && head[3:0] != 4'd3)
      fail($sformatf("a%0d sector %0d: overrun (status 0x%04h) where the model has status 0x%04h", actuator,
                     status[13:10], status, head[15:0]));

    if (has_data == status_only) begin
      fail($sformatf("a%0d record %0d: %0d beats received where the model has %0d (status 0x%04h, received 0x%04h)",
                     actuator, record, beat_count, has_data ? BEATS : 1, head[15:0], status));
      verdict = "bad";
    end

    if (!head[17]) begin
      if (status !== head[15:0]) begin
        fail($sformatf("a%0d record %0d: status 0x%04h, model 0x%04h", actuator, record, status, head[15:0]));
        verdict = "bad";
      end
      wrong = 0;
      first_wrong = -1;
      for (int index = 0; index < (status_only ? 1 : BEATS); index++) begin
        expected = expected_line(actuator, base + 1 + index);
        got = received[index];
        if (got !== expected) begin
          if (first_wrong < 0) first_wrong = index;
          wrong++;
        end
      end
      if (first_wrong >= 0) begin
        fail($sformatf("a%0d record %0d status 0x%04h: %0d beats differ, first beat %0d model %032h received %032h",
                       actuator, record, status, wrong, first_wrong,
                       expected_line(actuator, base + 1 + first_wrong), received[first_wrong]));
        verdict = "bad";
      end
    end else begin
      crc = transfer_crc(!status_only);
      found = 1'b0;
      for (int line = 0; line < variable_count; line++) begin
        if (variable_lines[line][100] == status[14] && variable_lines[line][99:96] == status[13:10] &&
            variable_lines[line][65:64] == status[9:8] && variable_lines[line][51:48] == status[7:4] &&
            variable_lines[line][35:32] == status[3:0] && variable_lines[line][31:0] == crc)
          found = 1'b1;
      end
      if (status[15:10] !== head[15:10] || !found) begin
        fail($sformatf("a%0d record %0d: status 0x%04h with data CRC 0x%08h is not an outcome the model allows",
                       actuator, record, status, crc));
        verdict = "bad";
      end else if (status == head[15:0]) begin
        fail($sformatf("a%0d record %0d: status 0x%04h is the outcome with every piece of work admitted, so the page budget never bound",
                       actuator, record, status));
        verdict = "bad";
      end else begin
        verdict = "ok (one of the allowed outcomes)";
      end
    end

    if (forbid_ok[actuator] && status[13:10] == 4'd0 && status[3:0] == 4'd0)
      fail($sformatf("a%0d sector %0d reports ok (status 0x%04h) although it carries no information",
                     actuator, status[13:10], status));

    $display("TRANSFER %0.2f us a%0d sector %0d status 0x%04h beats %0d %s", now_us(), actuator, status[13:10],
             status, beat_count, verdict);
  endfunction

  // Results of both actuators in the order in which their sectors end, for
  // the runs that know that order. Each entry is {actuator, sequence}.
  bit         order_checked = 1'b0;
  logic [4:0] order_expected [$];

  function automatic void check_order(logic [15:0] status);
    logic [4:0] wanted;
    if (order_expected.size() == 0) begin
      fail($sformatf("a%0d sector %0d (status 0x%04h) arrived after every result the run expects", status[14],
                     status[13:10], status));
      return;
    end
    wanted = order_expected.pop_front();
    if (status[14:10] != wanted)
      fail($sformatf("a%0d sector %0d (status 0x%04h) arrived where a%0d sector %0d was due", status[14],
                     status[13:10], status, wanted[4], wanted[3:0]));
  endfunction

  function automatic void finish_transfer(logic [15:0] status);
    int  actuator;
    int  record;
    bit  status_only;
    transfers_seen++;
    status_only = beat_count == 1;
    actuator = status[14];

    if (!status_only && beat_count != BEATS) begin
      fail($sformatf("transfer of %0d beats ends with status 0x%04h", beat_count, status));
      return;
    end

    if (reset_beat_pending) begin
      reset_beat_pending = 1'b0;
      if (status == CORE_RESET_STATUS && status_only && received[0] == '0) begin
        record = first_pending(0);
        if (record >= 0 && record_head(0, record)[15:0] == CORE_RESET_STATUS) record_done[0][record] = 1'b1;
        $display("TRANSFER %0.2f us core reset beat 0x%04h ok", now_us(), status);
        transfers_checked++;
        return;
      end
      fail($sformatf("first result after core reset has status 0x%04h and %0d beats, wanted one beat 0x8006",
                     status, beat_count));
    end

    if (status_only && received[0] != '0)
      fail($sformatf("status-only beat 0x%04h carries data %032h", status, received[0]));
    if (status[3:0] <= 4'd2 && !status_only) decoded_count++;
    if (status[3:0] == 4'd3) overrun_count++;
    if (status[3:0] == 4'd5) slip_seen[actuator] = 1'b1;
    if (order_checked) check_order(status);

    record = match_record(status, status_only);
    if (record < 0) begin
      fail($sformatf("unexpected transfer: status 0x%04h, %0d beats, no result of actuator %0d left in the model",
                     status, beat_count, actuator));
      return;
    end
    compare_record(actuator, record, status, status_only);
    transfers_checked++;
    checked_statuses.push_back(status);
  endfunction

  // A core reset drops every result still in the block. The model lists the
  // sectors after the reset from number 0 again, so pending records up to the
  // next record of sector 0 are taken as lost.
  function automatic void drop_lost_records();
    int start;
    for (int actuator = 0; actuator < 2; actuator++) begin
      start = first_pending(actuator);
      if (start < 0) continue;
      for (int record = start + 1; record < record_count[actuator]; record++) begin
        if (!record_done[actuator][record] && record_head(actuator, record)[13:10] == 4'd0) begin
          for (int lost = start; lost < record; lost++) begin
            if (!record_done[actuator][lost])
              $display("NOTE a%0d record %0d (status 0x%04h) lost to the core reset", actuator, lost,
                       record_head(actuator, lost)[15:0]);
            record_done[actuator][lost] = 1'b1;
          end
          break;
        end
      end
    end
  endfunction

  // The overlap run resets the core only while no sector is in the block,
  // so its resets drop no result.
  bit keep_records = 1'b0;

  always @(negedge core_rst_n) begin
    if (monitoring) begin
      if (beat_count != 0) $display("NOTE core reset cut a transfer after %0d beats", beat_count);
      beat_count         = 0;
      stalled            = 1'b0;
      reset_beat_pending = 1'b1;
      decoded_count      = 0;
      overrun_count      = 0;
      slip_seen          = 2'b00;
      if (!keep_records) drop_lost_records();
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) reset_cycles++;
    else reset_cycles = 0;

    if (monitoring && !concluded) begin
      if (!core_rst_n) begin
        if (reset_cycles > 5 && bm_valid) fail("bm_valid is high during core reset");
        if (reset_cycles > 5 && reg_ack) fail("reg_ack is high during core reset");
        stalled = 1'b0;
      end else begin
        if (stalled && !bm_valid)
          fail($sformatf("bm_valid fell while bm_ready was low (beat %0d)", beat_count));
        else if (stalled && (bm_data !== held_data || bm_status !== held_status))
          fail($sformatf("beat %0d changed while bm_ready was low: status 0x%04h to 0x%04h, data %032h to %032h",
                         beat_count, held_status, bm_status, held_data, bm_data));
        stalled     = bm_valid && !bm_ready;
        held_data   = bm_data;
        held_status = bm_status;

        if (bm_valid && bm_ready) begin
          if (beat_count == BEATS) begin
            fail("transfer runs past 288 beats without a last-beat marker");
            beat_count = 0;
          end
          received[beat_count] = bm_data;
          beat_count++;
          if (bm_status[15]) begin
            finish_transfer(bm_status);
            beat_count = 0;
          end else if (bm_status != 16'd0) begin
            fail($sformatf("beat %0d carries status 0x%04h without the last-beat marker", beat_count - 1, bm_status));
          end
        end
      end
    end
  end

  function automatic bit all_received();
    for (int actuator = 0; actuator < 2; actuator++)
      if (first_pending(actuator) >= 0) return 1'b0;
    return !reset_beat_pending;
  endfunction

  function automatic void report_missing();
    int record;
    if (reset_beat_pending) fail("no core reset beat after the last core reset");
    if (order_expected.size() != 0)
      fail($sformatf("a%0d sector %0d and %0d more results of the expected order never arrived",
                     order_expected[0][4], order_expected[0][3:0], order_expected.size() - 1));
    for (int actuator = 0; actuator < 2; actuator++) begin
      record = first_pending(actuator);
      if (record >= 0)
        fail($sformatf("a%0d record %0d (status 0x%04h) never arrived", actuator, record,
                       record_head(actuator, record)[15:0]));
    end
  endfunction

  // ==========================================================================
  // Register reads that follow results
  // ==========================================================================

  bit          follow_busy     = 1'b0;
  bit          figure_run      = 1'b0;
  bit          locator_seen    = 1'b0;
  int          figure_points   = 0;
  logic [31:0] busy_first      = 0;
  logic [31:0] sectors_first   = 0;
  logic [31:0] busy_last       = 0;
  logic [31:0] sectors_last    = 0;

  initial begin
    logic [15:0] status;
    logic [31:0] busy;
    logic [31:0] sectors;
    logic [31:0] flags;
    forever begin
      while (checked_statuses.size() == 0) @(posedge core_clk);
      follow_busy = 1'b1;
      status = checked_statuses.pop_front();

      // Throughput sample
      if (figure_run && !locator_seen) begin
        if (status[9:8] != 2'd0) begin
          locator_seen = 1'b1;
        end else if (status[3:0] <= 4'd2 && status[7:4] == 4'd6) begin
          read_register(BUSY, busy);
          read_register(SECTORS, sectors);
          if (figure_points == 0) begin
            busy_first    = busy;
            sectors_first = sectors;
          end
          busy_last    = busy;
          sectors_last = sectors;
          figure_points++;
        end
      end

      if (full_load && status[3:0] <= 4'd2) full_load_result(status, variable_status(status));

      // Sticky slip bit
      if (status[3:0] == 4'd5) begin
        read_register(STATUS, flags);
        if (!flags[status[14]])
          fail($sformatf("STATUS reads 0x%08h after a slip of actuator %0d", flags, status[14]));
      end

      follow_busy = 1'b0;
    end
  end

  // ==========================================================================
  // Reset and configuration
  // ==========================================================================

  task automatic power_up();
    core_rst_n = 1'b0;
    #(120.3);
    core_rst_n = 1'b1;
    release_lane_resets();
    release_cycle = core_cycles;
    reset_beat_pending = 1'b1;
    monitoring = 1'b1;
  endtask

  task automatic note_configuration(logic [11:0] address, logic [31:0] data);
    case (address)
      CONTROL:  control_value = data;
      DECODE:   decode_value = data;
      COMBINE0: combine_value[0] = data;
      COMBINE1: combine_value[1] = data;
      default:  ;
    endcase
  endtask

  task automatic apply_register_writes();
    for (int line = 0; line < write_count; line++) begin
      write_register(register_writes[line][43:32], register_writes[line][31:0]);
      note_configuration(register_writes[line][43:32], register_writes[line][31:0]);
    end
  endtask

  task automatic start_lanes(real actuator1_delay_ns);
    set_lane_playing(0, 1'b1);
    set_lane_playing(1, 1'b1);
    if (actuator1_delay_ns > 0.0) #(actuator1_delay_ns);
    set_lane_playing(2, 1'b1);
    set_lane_playing(3, 1'b1);
  endtask

  int idle_resets = 0;

  function automatic bit lanes_done();
    for (int lane = 0; lane < 4; lane++)
      if (lane_index(lane) < lane_length(lane)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int active_actuator();
    if (lane_mark(0, 0) >= 0) return 0;
    if (lane_mark(2, 0) >= 0) return 1;
    return -1;
  endfunction

  // ==========================================================================
  // Register run
  // ==========================================================================

  logic [11:0] register_list [19] = '{ID, CONTROL, DECODE, THRESHOLD, BUDGET, COMBINE0, COMBINE1, TARGET0, TARGET1,
                                      WATER0, WATER0 + 12'd1, WATER0 + 12'd2, WATER0 + 12'd3, STATUS, SECTORS, BUSY,
                                      FREE, OVERRUNS, 12'h005};

  logic [11:0] unused_list [6] = '{12'h005, 12'h00F, 12'h014, 12'h024, 12'h035, 12'hFFF};

  function automatic logic [31:0] reset_value(logic [11:0] address);
    case (address)
      ID:                  return 32'h4C44_0060;
      CONTROL:             return 32'h0000_000B;
      DECODE:              return 32'h0000_0306;
      THRESHOLD:           return 32'h0000_0100;
      BUDGET:              return 32'h0000_1512;
      COMBINE0, COMBINE1:  return 32'h0003_4404;
      TARGET0, TARGET1:    return 32'h0002_2662;
      FREE:                return FREE_PAGES;
      default:             return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] writable_mask(logic [11:0] address);
    case (address)
      CONTROL:             return 32'h0000_000F;
      DECODE:              return 32'h0000_030F;
      THRESHOLD:           return 32'h0000_1FFF;
      BUDGET:              return 32'h0000_FFFF;
      COMBINE0, COMBINE1:  return 32'h0007_FF1F;
      TARGET0, TARGET1:    return 32'h0007_FFFF;
      default:             return 32'd0;
    endcase
  endfunction

  // An iteration limit of 0 reads as 1.
  function automatic logic [31:0] read_back(logic [11:0] address, logic [31:0] written);
    logic [31:0] value;
    value = written & writable_mask(address);
    if (address == DECODE && value[3:0] == 4'd0) value[3:0] = 4'd1;
    return value;
  endfunction

  task automatic registers_before_traffic();
    logic [11:0] address;
    logic [31:0] flags;
    int          actuator;
    int          reference;

    // Reset values
    foreach (register_list[index])
      check_register(register_list[index], reset_value(register_list[index]), "reset value");

    // Write and read back
    for (int index = 0; index < 9; index++) begin
      address = register_list[index];
      if (writable_mask(address) == 0) continue;
      write_register(address, 32'hFFFF_FFFF);
      check_register(address, read_back(address, 32'hFFFF_FFFF), "all ones written");
      write_register(address, 32'h0000_0000);
      check_register(address, read_back(address, 32'h0000_0000), "zero written");
      write_register(address, 32'h5A5A_A5A5);
      check_register(address, read_back(address, 32'h5A5A_A5A5), "pattern written");
      write_register(address, 32'hA5A5_5A5A);
      check_register(address, read_back(address, 32'hA5A5_5A5A), "pattern written");
      write_register(address, reset_value(address));
      check_register(address, reset_value(address), "reset value restored");
    end

    // Read-only and unused addresses ignore writes
    foreach (register_list[index]) begin
      address = register_list[index];
      if (writable_mask(address) != 0 || address == STATUS) continue;
      write_register(address, 32'hFFFF_FFFF);
      check_register(address, reset_value(address), "read-only, after a write of all ones");
    end
    foreach (unused_list[index]) begin
      write_register(unused_list[index], 32'hFFFF_FFFF);
      check_register(unused_list[index], 32'd0, "unused address, after a write of all ones");
    end

    // Lone mark held past 64 samples sets the slip bit
    actuator = lane_mark(2, 0) < 0 ? 1 : 0;
    reference = 2 * actuator;
    set_lane_burst(reference, 24, 1'b1);
    wait_cycles(200);
    read_register(STATUS, flags);
    if (flags[1:0] != (2'b01 << actuator))
      fail($sformatf("STATUS reads 0x%08h after a lone mark on lane %0d, wanted slip bit %0d", flags, reference, actuator));
    write_register(STATUS, 32'h0000_0000);
    check_register(STATUS, 32'h1 << actuator, "slip bit after a write of zero");
    write_register(STATUS, 32'h0000_003C | (32'h1 << (1 - actuator)));
    check_register(STATUS, 32'h1 << actuator, "slip bit after writing ones to other bits");
    write_register(STATUS, 32'h1 << actuator);
    check_register(STATUS, 32'd0, "slip bit after a write of one");
  endtask

  task automatic registers_in_traffic();
    logic [31:0] water;
    int          reference;
    reference = active_actuator() == 1 ? 2 : 0;
    wait_lane_index(reference, lane_length(reference) / 2);
    read_register(WATER0 + 12'(reference), water);
    if (water[7:4] == 4'd0 || water[3:0] > water[7:4] || water[7:4] > 4'd8)
      fail($sformatf("WATER%0d reads 0x%08h while lane %0d streams", reference, water, reference));
  endtask

  task automatic registers_after_traffic();
    logic [31:0] water;
    int          reference;
    reference = active_actuator() == 1 ? 2 : 0;
    read_register(WATER0 + 12'(reference), water);
    if (water[7:4] == 4'd0)
      fail($sformatf("WATER%0d reads 0x%08h, with no highest fill from the traffic since the last read", reference,
                     water));
    check_register(WATER0 + 12'(reference), 32'd0, "watermark restarted by the previous read on an idle lane");
  endtask

  // ==========================================================================
  // Other scenarios
  // ==========================================================================

  // Combining weights of 0 for the first sector of actuator 1, written
  // before its mark and restored in the middle of that sector
  task automatic erased_weights();
    forbid_ok = 2'b11;
    if (lane_mark(0, 0) < 0 || lane_mark(2, 1) < 0) begin
      fail("erased: lane 0 needs a sector and lane 2 two");
      return;
    end
    write_register(COMBINE1, combine_value[1] & ~32'h0000_FF00);
  endtask

  task automatic erased_scenario();
    int marks [2];
    for (int number = 0; number < 2; number++) marks[number] = lane_mark(2, number);
    wait_lane_index(2, marks[0] + (marks[1] - marks[0]) / 2);
    write_register(COMBINE1, combine_value[1]);
    erased_sixth_slot();
  endtask

  // Output held from the first decoded transfer until both third sectors
  // have started. The four earlier sectors then still hold their slots, so
  // the failing sector of actuator 0, marked last, takes the sixth slot and
  // is decoded from it.
  localparam int HOLD_WORDS = 256;

  task automatic erased_sixth_slot();
    int marks [2];
    marks[0] = lane_mark(2, 2);
    marks[1] = lane_mark(0, 2);
    if (marks[0] < 0 || marks[1] <= marks[0]) begin
      fail("erased: lanes 0 and 2 need a third sector, marked later on lane 0");
      return;
    end
    while (reset_beat_pending || !bm_valid) @(posedge core_clk);
    ready_hold = 1'b1;
    wait_lane_index(2, marks[0] + HOLD_WORDS);
    wait_lane_index(0, marks[1] + HOLD_WORDS);
    if (transfers_seen != 1)
      fail($sformatf("erased: %0d sectors were sent while the output was held", transfers_seen - 1));
    $display("HOLD %0.2f us output released, six sectors started and none sent", now_us());
    ready_hold = 1'b0;
  endtask

  // Reset of one lane inside a sector that the model reports as lane reset,
  // the first such sector of the actuator unless told otherwise
  task automatic lane_reset_in_sector(int lane, real width_ns, int offset_words, int skipped = 0);
    int actuator;
    int record;
    int found;
    int sector;
    int mark;
    int start;
    int release_line;
    logic [127:0] head;

    actuator = lane / 2;
    sector = -1;
    found = 0;
    for (record = 0; record < record_count[actuator]; record++) begin
      head = record_head(actuator, record);
      if (head[3:0] != 4'd4) continue;
      if (found == skipped) begin
        sector = head[13:10];
        break;
      end
      found++;
    end
    if (sector < 0) begin
      $display("NOTE no lane-reset result for actuator %0d, so lane %0d is reset after its stream", actuator, lane);
      lane_reset_idle(lane, width_ns);
      return;
    end
    mark = lane_mark(lane, sector);
    if (mark < 0) begin
      fail($sformatf("lane_reset: lane %0d has no mark for sector %0d", lane, sector));
      return;
    end
    start = mark + offset_words;
    release_line = start + int'(width_ns / lane_period(lane));
    if (!lane_valid_run(lane, release_line, 12))
      fail($sformatf("lane_reset: lane %0d has no words where its reset ends (line %0d)", lane, release_line));
    wait_lane_index(lane, start);
    #(lane_period(lane) * 0.6);
    $display("RESET %0.2f us lane %0d for %0.1f ns inside sector %0d", now_us(), lane, width_ns, sector);
    if (order_checked) order_expected.push_back({actuator[0], 4'(sector)});
    pulse_lane_reset(lane, width_ns);
  endtask

  // Reset of an idle lane, then words from the first cycle its reset can end
  task automatic lane_reset_idle(int lane, real width_ns);
    logic [31:0] water;
    wait_lane_index(lane, lane_length(lane));
    wait_lane_edges(lane, 40);
    read_register(WATER0 + 12'(lane), water);
    wait_lane_edges(lane, 1);
    #(lane_period(lane) * 0.6);
    $display("RESET %0.2f us lane %0d for %0.1f ns after its stream", now_us(), lane, width_ns);
    pulse_lane_reset(lane, width_ns);
    wait_lane_edges(lane, 4);
    set_lane_burst(lane, 12, 1'b0);
    wait_lane_edges(lane, 24);
    wait_cycles(20);
    read_register(WATER0 + 12'(lane), water);
    if (water[7:4] == 4'd0)
      fail($sformatf("WATER%0d reads 0x%08h: no word reached the core after the lane reset", lane, water));
    park_lane(lane);
    idle_resets++;
  endtask

  // Actuator 1 starts at 375 MHz for the short pulse and then runs at
  // 750 MHz, since its aborted sector is cut short and the sector after it
  // only has to prove that the lanes are paired again.
  //
  // Lane 2 is reset 12 words after its mark (8 to 16 work at 375 MHz), while
  // the detector's first windows are under way and no LLR group has left it.
  // A group of those windows that still reached the LLR store would open a
  // sector that was never paired, and later sectors would carry the wrong
  // number.
  //
  // The lanes of actuator 1 start 400 ns late, so that the abort of lane 1 is
  // reported first and two of actuator 1 follow it. With lanes 0 and 3 reset
  // 200 words into the sectors after the decoded ones, the five status-only
  // results pass through every entry of the block's abort queue.
  localparam real ABORT_ORDER_NS = 400.0;

  task automatic lane_reset_scenario();
    fork
      begin
        lane_reset_in_sector(1, 1000.0, 200);
        park_lane(1);
      end
      begin
        lane_reset_in_sector(2, 4.5, 12);
        wait_lane_edges(2, 32);
        set_lane_period(2, 1.3333);
        set_lane_period(3, 1.3333);
        park_lane(2);
      end
      begin
        lane_reset_in_sector(0, 20.0, 200, 1);
        lane_reset_idle(0, 5.0);
      end
      begin
        lane_reset_in_sector(3, 20.0, 200, 1);
        lane_reset_idle(3, 5.0);
      end
    join_none
  endtask

  // Core reset in the middle of a transfer held by bm_ready, with a request
  // pending at release. The sector cut by the reset is decoded with one
  // iteration, so that the next sector can follow it closely.
  localparam int CUT_BEATS = 100;

  task automatic core_reset_prepare();
    write_register(DECODE, 32'h0000_0001);
  endtask

  task automatic core_reset_scenario();
    logic [31:0] data;
    logic [11:0] probe;
    while (reset_beat_pending) @(posedge core_clk);
    while (!(bm_valid && bm_ready && beat_count == CUT_BEATS)) @(posedge core_clk);
    ready_hold = 1'b1;
    write_register(THRESHOLD, 32'h0000_0ABC);
    wait_cycles(10);
    #(0.3);
    $display("RESET %0.2f us core, a result held by bm_ready after %0d beats", now_us(), beat_count);
    core_rst_n = 1'b0;
    #(20.0);

    probe = THRESHOLD;
    take_port();
    raise_request(1'b0, probe, 32'd0);
    ready_hold = 1'b0;
    #(3.1);
    core_rst_n = 1'b1;
    if (lane_index(0) >= lane_mark(0, 1))
      fail("core_reset: the next sector's mark was played before the core reset ended");
    finish_request(probe, 200.0, data);
    port_taken = 1'b0;
    if (data !== reset_value(probe))
      fail($sformatf("first access after core reset: 0x%03h reads 0x%08h, wanted its reset value 0x%08h", probe,
                     data, reset_value(probe)));
    check_register(SECTORS, 32'd0, "after core reset");
    check_register(FREE, FREE_PAGES, "after core reset");
    apply_register_writes();
  endtask

  // The second sectors only fill the store while the failing sector is
  // decoded. Once its result is out they are abandoned by resets of lanes 1
  // and 3, and the rest of their words is not played.
  task automatic budget_scenario();
    int actuator;
    int record;
    int sector;
    logic [127:0] head;
    actuator = -1;
    for (int side = 0; side < 2 && actuator < 0; side++)
      for (record = 0; record < record_count[side]; record++)
        if (record_head(side, record)[17]) begin
          actuator = side;
          break;
        end
    if (actuator < 0) begin
      fail("budget: no variable record");
      return;
    end
    while (!record_done[actuator][record]) @(posedge core_clk);

    for (int lane = 1; lane < 4; lane += 2) begin
      sector = -1;
      for (int other = 0; other < record_count[lane / 2]; other++) begin
        head = record_head(lane / 2, other);
        if (head[3:0] == 4'd4) sector = head[13:10];
      end
      if (sector < 0 || lane_mark(lane, sector) < 0) begin
        fail($sformatf("budget: no abandoned sector listed for lane %0d", lane));
        continue;
      end
      if (lane_index(lane) >= lane_mark(lane, sector) + 9216)
        fail($sformatf("budget: lane %0d finished its second sector before the failing sector ended", lane));
    end
    $display("RESET %0.2f us lanes 1 and 3, the second sectors are abandoned", now_us());
    fork
      pulse_lane_reset(1, 20.0);
      pulse_lane_reset(3, 20.0);
    join
    for (int lane = 0; lane < 4; lane++) cut_lane(lane);
  endtask

  // Core reset while every lane streams, so that each elastic buffer fills
  // and drops words. The marks of lanes 2 and 3 arrive just after the reset
  // starts and must be flushed with the rest of the buffers, so they start
  // no sector.
  task automatic overflow_scenario();
    logic [31:0] flags;
    logic [3:0]  expected;
    int          mark;

    mark = lane_mark(2, 0);
    if (mark < 3 || lane_mark(3, 0) != mark) begin
      fail("overflow: lanes 2 and 3 need a mark on the same line");
      return;
    end
    wait_lane_index(2, mark - 2);
    $display("RESET %0.2f us core for 200 ns while every lane streams", now_us());
    core_rst_n = 1'b0;
    #(200.0);
    core_rst_n = 1'b1;

    wait_cycles(8);
    read_register(STATUS, flags);
    if (flags[5:2] != 4'hF)
      fail($sformatf("STATUS reads 0x%08h after every lane streamed into a core reset, wanted overflow bits 0xF", flags));

    // Each lane reset clears its own flag only
    expected = 4'hF;
    for (int lane = 0; lane < 4; lane++) begin
      pulse_lane_reset(lane, 5.0);
      wait_lane_edges(lane, 8);
      wait_cycles(6);
      expected[lane] = 1'b0;
      read_register(STATUS, flags);
      if (flags[5:2] != expected)
        fail($sformatf("STATUS reads 0x%08h after the reset of lane %0d, wanted overflow bits 0x%0h", flags, lane,
                       expected));
    end
  endtask

  // Register access and lane words with every domain on scan_clk. The
  // lane players run at the scan period and change their words 0.5 ns after
  // its rising edge. The buffer-manager port is not judged here, because the
  // clock gates stay open while test_mode is high.
  task automatic scan_mode_run();
    logic [31:0] water;
    logic [31:0] flags;

    power_up();
    monitoring = 1'b0;
    reset_beat_pending = 1'b0;
    #(10 * SCAN_PERIOD_NS);

    check_register(ID, reset_value(ID), "core clocked from scan_clk");
    write_register(THRESHOLD, 32'h0000_1A5C);
    check_register(THRESHOLD, 32'h0000_1A5C, "written with the core clocked from scan_clk");
    check_register(FREE, FREE_PAGES, "core clocked from scan_clk");

    start_lanes(0.0);
    for (int lane = 0; lane < 4; lane++) wait_lane_index(lane, 64);
    for (int lane = 0; lane < 4; lane++) begin
      read_register(WATER0 + 12'(lane), water);
      if (water[7:4] == 4'd0 || water[3:0] > water[7:4] || water[7:4] > 4'd8)
        fail($sformatf("WATER%0d reads 0x%08h with lane %0d streaming on scan_clk", lane, water, lane));
    end
    read_register(STATUS, flags);
    if (flags != 32'd0) fail($sformatf("STATUS reads 0x%08h with every domain on scan_clk", flags));
    for (int lane = 0; lane < 4; lane++) set_lane_playing(lane, 1'b0);
  endtask

  // ==========================================================================
  // Held output and reset pair runs
  // ==========================================================================

  // The output is held from the decoded sector's fifth beat. Each of the six
  // short sectors that follow, on actuators 0 and 1 in turn, loses a lane to
  // a 5 ns reset 30 words after its mark, so that six lane-reset results
  // wait behind the held sector. The first sector of actuator 1 is marked
  // halfway between the first two aborted sectors of actuator 0.
  localparam int  QUEUE_HELD_BEATS  = 5;
  localparam int  QUEUE_RESET_WORDS = 30;
  localparam real QUEUE_SPACING_NS  = 140.0;

  int queue_lanes [2][3] = '{'{1, 0, 1}, '{2, 3, 2}};

  function automatic real queue_delay();
    if (lane_mark(0, 1) < 0 || lane_mark(2, 0) < 0) return 0.0;
    return (lane_mark(0, 1) - lane_mark(2, 0)) * lane_period(0) + QUEUE_SPACING_NS;
  endfunction

  task automatic abort_queue_scenario();
    int held;
    order_checked = 1'b1;
    while (reset_beat_pending) @(posedge core_clk);
    while (beat_count < QUEUE_HELD_BEATS) @(posedge core_clk);
    ready_hold = 1'b1;
    wait_cycles(2);
    held = beat_count;
    $display("HOLD %0.2f us output held after %0d beats", now_us(), held);
    if (held == 0 || lane_index(0) >= lane_mark(0, 1))
      fail("abort_queue: the output was not held inside the decoded sector before the next marks");
    order_expected.push_back(record_head(0, 0)[14:10]);

    fork
      begin
        for (int sector = 0; sector < 3; sector++)
          lane_reset_in_sector(queue_lanes[0][sector], 5.0, QUEUE_RESET_WORDS, sector);
      end
      begin
        for (int sector = 0; sector < 3; sector++)
          lane_reset_in_sector(queue_lanes[1][sector], 5.0, QUEUE_RESET_WORDS, sector);
      end
    join

    #(200.0);
    $display("HOLD %0.2f us output released after six aborts", now_us());
    ready_hold = 1'b0;
  endtask

  // The output is held from the core reset beat. Actuator 1 starts once
  // the first sector of actuator 0 waits at the port, and its first sector
  // loses lane 2 200 words after the mark, before the second sector of
  // actuator 0 is marked. Actuator 1 then pauses until BUSY shows that the
  // decoder has run that second sector and stopped, and its second sector
  // loses lane 2 in the same way. That abort is queued behind a decoded
  // result that has ended and not left, so it can only go once that result
  // is taken.
  localparam int  ORDER_RESET_WORDS = 200;
  localparam int  ORDER_PAUSE_WORDS = 400;
  localparam real ORDER_RELEASE_NS  = 200.0;
  localparam int  BUSY_POLL_CYCLES  = 100;
  localparam int  BUSY_POLLS        = 100;

  task automatic abort_order_scenario();
    logic [31:0] busy_before;
    logic [31:0] busy;
    logic [31:0] busy_next;
    int          seen;
    order_checked = 1'b1;
    while (reset_beat_pending) @(posedge core_clk);
    ready_hold = 1'b1;
    while (!bm_valid) @(posedge core_clk);
    seen = transfers_seen;
    $display("HOLD %0.2f us first result waits at the port", now_us());
    order_expected.push_back(record_head(0, 0)[14:10]);

    // Abort ahead of the second decode
    set_lane_playing(2, 1'b1);
    set_lane_playing(3, 1'b1);
    lane_reset_in_sector(2, 5.0, ORDER_RESET_WORDS);
    if (lane_index(0) >= lane_mark(0, 1) || lane_index(1) >= lane_mark(1, 1))
      fail("abort_order: the second sector of actuator 0 was marked before the abort on actuator 1");
    wait_lane_index(2, lane_mark(2, 0) + ORDER_PAUSE_WORDS);
    set_lane_playing(2, 1'b0);
    set_lane_playing(3, 1'b0);
    if (lane_index(2) >= lane_mark(2, 1) || lane_index(3) >= lane_mark(3, 1))
      fail("abort_order: the second sector of actuator 1 was marked before the pause");

    // Decoder started and stopped after the last lane word
    wait_lane_index(0, lane_length(0));
    wait_lane_index(1, lane_length(1));
    read_register(BUSY, busy_before);
    busy = busy_before;
    busy_next = busy_before;
    for (int poll = 0; poll < BUSY_POLLS; poll++) begin
      wait_cycles(BUSY_POLL_CYCLES);
      read_register(BUSY, busy_next);
      if (busy_next == busy && busy != busy_before) break;
      busy = busy_next;
    end
    if (busy == busy_before || busy_next != busy)
      fail($sformatf("abort_order: BUSY reads %0d to %0d after the last lane word, no decode that ended", busy_before,
                     busy_next));
    order_expected.push_back(record_head(0, 1)[14:10]);
    $display("HOLD %0.2f us decoder stopped, BUSY %0d to %0d after the last lane word", now_us(), busy_before, busy);

    // Abort behind the waiting result
    set_lane_playing(2, 1'b1);
    set_lane_playing(3, 1'b1);
    lane_reset_in_sector(2, 5.0, ORDER_RESET_WORDS, 1);
    #(ORDER_RELEASE_NS);
    if (transfers_seen != seen)
      fail($sformatf("abort_order: %0d results left while the output was held", transfers_seen - seen));
    $display("HOLD %0.2f us output released", now_us());
    ready_hold = 1'b0;
  endtask

  // Lane and core resets close together. Before each pair, the core and
  // every lane are reset together, which zeroes the buffer pointers, and a
  // burst of 10 to 30 words on every lane leaves them away from 0. Lane 2
  // first runs at 375 MHz and holds its reset for 72 ns around a short core
  // reset. Then lane 3 is released 0.9 to 3.5 ns before a 5 ns core reset,
  // at a spread of phases of its clock. After the last pair, lanes 2 and 3
  // mark a sector about 12 cycles after the core reset's release.
  //
  // Two more pairs follow, each with a sector of its own. A 4 ns reset of
  // lane 3 starts 0.1 ns before the release of a 15 ns core reset while
  // lanes 2 and 3 stream, and 0.5 ns after it with the lanes idle. Lanes 2
  // and 3 then mark their sector within a lane cycle after 12.5 and 14 ns
  // from lane 3's release. The bursts before these pairs leave the pointers
  // at 15 and at 1, next to zero on either side, where a late zero of the
  // write pointer matters most.
  localparam int  OVERLAP_INSIDE  = 3;
  localparam int  OVERLAP_AFTER   = 8;
  localparam int  OVERLAP_RELEASE = 2;
  localparam real JOINT_RESET_NS  = 100.3;
  localparam real CORE_PULSE_NS   = 15.0;
  localparam real LANE_PULSE_NS   = 4.0;
  localparam int  HALF_SECTOR     = 4608;

  // The stream starts 4 ns before the core release, so that no buffer takes
  // more than 8 words while its read side is held.
  localparam real STREAM_LEAD_NS  = 4.0;

  // Both pairs start 0.4 ns after a rising edge of rclk3 that lies 0.55 to
  // 0.75 ns after one of core_clk, so that every run meets the same phases.
  // A write pointer zeroed late loses the streaming pair's sector at these
  // phases and at those up to 0.4 ns either side of the start.
  localparam real PHASE_LOW_NS    = 0.55;
  localparam real PHASE_HIGH_NS   = 0.75;
  localparam real RELEASE_ALIGN   = 0.4;

  // Six iterations, the detector and the 288 beats take about 7,550 cycles
  // after the last word of a sector.
  localparam int  RESULT_CYCLES   = 9000;

  real inside_start_ns [OVERLAP_INSIDE] = '{30.0, 17.3, 51.1};
  real inside_width_ns [OVERLAP_INSIDE] = '{4.7, 4.0, 5.0};
  int  inside_words    [OVERLAP_INSIDE] = '{23, 14, 29};
  real after_ns        [OVERLAP_AFTER]  = '{0.9, 1.3, 1.7, 2.1, 2.5, 2.9, 3.2, 3.5};
  real lane_width_ns   [OVERLAP_AFTER]  = '{4.0, 4.6, 5.2, 5.8, 6.4, 7.0, 7.5, 8.0};
  real edge_delay_ns   [OVERLAP_AFTER]  = '{1.29, 0.1, 1.12, 0.27, 0.95, 0.44, 0.78, 0.61};
  int  after_words     [OVERLAP_AFTER]  = '{25, 11, 30, 13, 20, 27, 15, 28};
  real release_start   [OVERLAP_RELEASE] = '{-0.1, 0.5};
  real release_mark_ns [OVERLAP_RELEASE] = '{12.5, 14.0};
  bit  release_stream  [OVERLAP_RELEASE] = '{1'b1, 1'b0};
  int  release_words   [OVERLAP_RELEASE] = '{15, 1};

  task automatic joint_reset();
    core_rst_n = 1'b0;
    lane0.reset_n = 1'b0;
    lane1.reset_n = 1'b0;
    lane2.reset_n = 1'b0;
    lane3.reset_n = 1'b0;
    #(JOINT_RESET_NS);
    core_rst_n = 1'b1;
    release_lane_resets();
    wait_cycles(24);
    if (reset_beat_pending) fail("no core reset beat after a joint reset of the core and the lanes");
  endtask

  task automatic overlap_burst(int words);
    joint_reset();
    for (int lane = 0; lane < 4; lane++) set_lane_burst(lane, words, 1'b0);
    wait_lane_edges(2, words + 6);
    wait_cycles(16);
  endtask

  // Every lane keeps within its buffer in these trials
  task automatic overlap_overflow(string label);
    logic [31:0] flags;
    read_register(STATUS, flags);
    if (flags[5:2] != 4'd0)
      fail($sformatf("STATUS reads 0x%08h after %s, an overflow where no lane filled its buffer", flags, label));
  endtask

  // Fill within 0 to 8 after the resets. An idle lane must read 0 from the
  // core reset's release on, and again once the watermarks have restarted,
  // because its pointers must be equal.
  task automatic overlap_check(string label, bit idle);
    logic [31:0] water;
    wait_cycles(24);
    if (reset_beat_pending) fail($sformatf("no core reset beat after %s", label));
    for (int lane = 0; lane < 4; lane++) begin
      read_register(WATER0 + 12'(lane), water);
      if (water[7:4] > 4'd8 || water[3:0] > water[7:4])
        fail($sformatf("WATER%0d reads 0x%08h after %s", lane, water, label));
      else if (idle && water != 32'd0)
        fail($sformatf("WATER%0d reads 0x%08h on an idle lane after %s, wanted 0", lane, water, label));
    end
    overlap_overflow(label);
    if (!idle) return;
    wait_cycles(16);
    for (int lane = 0; lane < 4; lane++) begin
      read_register(WATER0 + 12'(lane), water);
      if (water != 32'd0)
        fail($sformatf("WATER%0d reads 0x%08h on an idle lane after %s, wanted 0", lane, water, label));
    end
  endtask

  task automatic overlap_inside(int trial);
    string label;
    overlap_burst(inside_words[trial]);
    label = $sformatf("a %0.1f ns core reset %0.1f ns into a 72 ns reset of lane 2", inside_width_ns[trial],
                      inside_start_ns[trial]);
    $display("RESET %0.2f us %s", now_us(), label);
    fork
      pulse_lane_reset(2, 72.0);
      begin
        #(inside_start_ns[trial]);
        core_rst_n = 1'b0;
        #(inside_width_ns[trial]);
        core_rst_n = 1'b1;
      end
    join
    wait_lane_edges(2, 8);
    overlap_check(label, 1'b1);
  endtask

  task automatic overlap_after(int trial, bit last);
    string label;
    overlap_burst(after_words[trial]);
    label = $sformatf("a 5 ns core reset %0.1f ns after a %0.1f ns reset of lane 3", after_ns[trial],
                      lane_width_ns[trial]);
    $display("RESET %0.2f us %s", now_us(), label);
    @(posedge rclk3);
    #(edge_delay_ns[trial]);
    pulse_lane_reset(3, lane_width_ns[trial]);
    #(after_ns[trial]);
    core_rst_n = 1'b0;
    #(5.0);
    core_rst_n = 1'b1;
    if (last) begin
      wait_cycles(9);
      set_lane_playing(2, 1'b1);
      set_lane_playing(3, 1'b1);
    end
    overlap_check(label, !last);
  endtask

  // Both lanes of a sector stream through their buffers
  task automatic overlap_streams(int sector);
    logic [31:0] water;
    string       label;
    wait_lane_index(2, lane_mark(2, sector) + HALF_SECTOR);
    label = $sformatf("the resets before sector %0d", sector);
    for (int lane = 2; lane < 4; lane++) begin
      read_register(WATER0 + 12'(lane), water);
      if (water[7:4] == 4'd0 || water[3:0] > water[7:4] || water[7:4] > 4'd8)
        fail($sformatf("WATER%0d reads 0x%08h while lane %0d streams after %s", lane, water, lane, label));
    end
    overlap_overflow(label);
  endtask

  // A sector's result follows its last word within RESULT_CYCLES. One that
  // is lost is noted, so that the later sectors are still judged.
  task automatic overlap_result(int sector);
    for (int cycle = 0; cycle < RESULT_CYCLES && !record_done[1][sector]; cycle++) @(posedge core_clk);
    if (!record_done[1][sector]) begin
      fail($sformatf("a1 record %0d (status 0x%04h) never arrived", sector, record_head(1, sector)[15:0]));
      record_done[1][sector] = 1'b1;
    end
  endtask

  // Lanes 2 and 3 stop two words ahead of the sector's mark, and the pair
  // waits until the sector before has left the block.
  task automatic overlap_stop(int sector);
    fork
      begin
        wait_lane_index(2, lane_mark(2, sector) - 2);
        set_lane_playing(2, 1'b0);
      end
      begin
        wait_lane_index(3, lane_mark(3, sector) - 2);
        set_lane_playing(3, 1'b0);
      end
    join
    overlap_result(sector - 1);
  endtask

  // The lanes start again on a rising edge of rclk3, three cycles ahead of
  // the wanted mark, and their first two lines are plain words.
  task automatic overlap_release(int trial);
    string label;
    string side;
    string lanes;
    int    sector;
    real   released;
    sector = trial + 1;
    overlap_burst(release_words[trial]);
    do @(posedge rclk3); while ($realtime - core_edge_ns < PHASE_LOW_NS || $realtime - core_edge_ns >= PHASE_HIGH_NS);
    #(RELEASE_ALIGN);

    side = release_start[trial] < 0.0 ? "before" : "after";
    lanes = release_stream[trial] ? "streaming" : "idle";
    label = $sformatf("a %0.0f ns core reset with a %0.0f ns reset of lane 3 from %0.1f ns %s its release, lanes %s",
                      CORE_PULSE_NS, LANE_PULSE_NS, release_start[trial] < 0.0 ? -release_start[trial] :
                      release_start[trial], side, lanes);
    $display("RESET %0.2f us %s", now_us(), label);
    core_rst_n = 1'b0;
    fork
      begin
        #(CORE_PULSE_NS);
        core_rst_n = 1'b1;
      end
      begin
        #(CORE_PULSE_NS + release_start[trial]);
        pulse_lane_reset(3, LANE_PULSE_NS);
        released = $realtime;
      end
      if (release_stream[trial]) begin
        #(CORE_PULSE_NS - STREAM_LEAD_NS);
        set_lane_burst(2, 64, 1'b0);
        set_lane_burst(3, 64, 1'b0);
      end
    join

    #(released + release_mark_ns[trial] - 3.0 * lane_period(3) - $realtime);
    @(posedge rclk3);
    for (int lane = 2; lane < 4; lane++) begin
      set_lane_burst(lane, 0, 1'b0);
      set_lane_playing(lane, 1'b1);
    end
    wait_lane_index(3, lane_mark(3, sector) + 1);
    $display("MARK %0.2f us sector %0d on lanes 2 and 3, %0.1f ns after the release of lane 3", now_us(), sector,
             $realtime - released);
    overlap_check(label, 1'b0);
    overlap_streams(sector);
  endtask

  task automatic reset_overlap_scenario();
    keep_records = 1'b1;
    set_lane_period(2, 2.6667);
    for (int trial = 0; trial < OVERLAP_INSIDE; trial++) overlap_inside(trial);
    set_lane_period(2, 1.3333);
    for (int trial = 0; trial < OVERLAP_AFTER; trial++) overlap_after(trial, trial == OVERLAP_AFTER - 1);
    overlap_streams(0);
    for (int trial = 0; trial < OVERLAP_RELEASE; trial++) begin
      overlap_stop(trial + 1);
      overlap_release(trial);
    end
    wait_lane_index(2, lane_length(2));
    wait_lane_index(3, lane_length(3));
    overlap_result(OVERLAP_RELEASE);
    set_lane_playing(0, 1'b1);
    set_lane_playing(1, 1'b1);
  endtask

  // ==========================================================================
  // Straddled mark runs
  // ==========================================================================

  // The second lane of an actuator takes its mark first and the reference
  // lane some words later, and the actuator's enable changes in between.
  // The lanes go back to 750 MHz once both marks are in, which halves the
  // simulated time of the decoded sector.
  localparam int  STRADDLE_CHECK_WORDS = 32;
  localparam real FAST_PERIOD_NS       = 1.3333;

  // Both lanes of an actuator stop two words ahead of a mark
  task automatic stop_before_mark(int actuator, int sector);
    fork
      begin
        wait_lane_index(2 * actuator, lane_mark(2 * actuator, sector) - 2);
        set_lane_playing(2 * actuator, 1'b0);
      end
      begin
        wait_lane_index(2 * actuator + 1, lane_mark(2 * actuator + 1, sector) - 2);
        set_lane_playing(2 * actuator + 1, 1'b0);
      end
    join
  endtask

  // Second lane first, the reference lane late_words words later
  task automatic play_skewed(int actuator, int late_words);
    int second;
    second = 2 * actuator + 1;
    set_lane_playing(second, 1'b1);
    wait_lane_index(second, lane_index(second) + late_words);
    set_lane_playing(2 * actuator, 1'b1);
  endtask

  // The reference lane has sent twice a store's 64 samples past its mark,
  // so a lone mark would have slipped by now. A slip bit found set is
  // cleared, so that the next check sees only its own sector.
  task automatic straddle_status(int actuator, int sector, string label);
    logic [31:0] flags;
    wait_lane_index(2 * actuator, lane_mark(2 * actuator, sector) + STRADDLE_CHECK_WORDS);
    read_register(STATUS, flags);
    if (flags[1:0] != 2'b00) begin
      fail($sformatf("STATUS reads 0x%08h after the marks of a%0d sector %0d straddled %s, wanted no slip", flags,
                     actuator, sector, label));
      write_register(STATUS, {30'd0, flags[1:0]});
    end
  endtask

  // The output is held from the core reset beat. The ten short sectors, on
  // actuators 0 and 1 in turn about 140 ns apart, each lose a lane to a
  // 5 ns reset 30 words after their marks. Their results fill the output
  // stage and the abort queue, so the block has no room to pair another
  // sector. Lanes 2 and 3 then stop ahead of the sixth mark of actuator 1
  // and take it at 2.614 ns, lane 2 nine words after lane 3. The output is
  // released in between, so the room returns while lane 3's mark waits in
  // its store, and the sector must be paired and decoded.
  localparam int  ROOM_ABORTS      = 5;
  localparam int  ROOM_LATE_WORDS  = 9;
  localparam int  ROOM_READY_WORDS = 5;
  localparam real ROOM_PERIOD_NS   = 2.614;

  int room_lanes [2][ROOM_ABORTS] = '{'{1, 0, 1, 0, 1}, '{2, 3, 2, 3, 2}};

  function automatic real room_delay();
    if (lane_mark(0, 0) < 0 || lane_mark(2, 0) < 0) return 0.0;
    return (lane_mark(0, 0) - lane_mark(2, 0)) * lane_period(0) + QUEUE_SPACING_NS;
  endfunction

  task automatic room_straddle_scenario();
    int  marks [2];
    real taken;
    order_checked = 1'b1;
    while (reset_beat_pending) @(posedge core_clk);
    ready_hold = 1'b1;
    $display("HOLD %0.2f us output held from the core reset beat", now_us());

    fork
      begin
        for (int sector = 0; sector < ROOM_ABORTS; sector++)
          lane_reset_in_sector(room_lanes[0][sector], 5.0, QUEUE_RESET_WORDS, sector);
      end
      begin
        for (int sector = 0; sector < ROOM_ABORTS; sector++)
          lane_reset_in_sector(room_lanes[1][sector], 5.0, QUEUE_RESET_WORDS, sector);
      end
      stop_before_mark(1, ROOM_ABORTS);
    join
    if (transfers_seen != 1) fail($sformatf("room_straddle: %0d results left while the output was held",
                                            transfers_seen - 1));

    // Straddling sector
    marks[0] = lane_mark(2, ROOM_ABORTS);
    marks[1] = lane_mark(3, ROOM_ABORTS);
    set_lane_period(2, ROOM_PERIOD_NS);
    set_lane_period(3, ROOM_PERIOD_NS);
    fork
      play_skewed(1, ROOM_LATE_WORDS);
    join_none
    wait_lane_index(3, marks[1] + 1);
    taken = $realtime;
    wait_lane_index(3, marks[1] + 1 + ROOM_READY_WORDS);
    ready_hold = 1'b0;
    $display("HOLD %0.2f us output released %0d words after the mark of lane 3", now_us(), ROOM_READY_WORDS);
    if (lane_index(2) > marks[0]) fail("room_straddle: the output was released after the mark of lane 2");
    order_expected.push_back(record_head(1, ROOM_ABORTS)[14:10]);

    wait_lane_index(2, marks[0] + 1);
    $display("MARK %0.2f us a1 sector %0d on lane 2, %0.1f ns after lane 3", now_us(), ROOM_ABORTS,
             $realtime - taken);
    set_lane_period(2, FAST_PERIOD_NS);
    set_lane_period(3, FAST_PERIOD_NS);
    straddle_status(1, ROOM_ABORTS, "the return of room");
  endtask

  // Actuator 0 starts disabled, and lanes 0 and 1 run at 2.521 ns with
  // lane 0 ten words behind lane 1. CONTROL enables the actuator a few
  // words after lane 1's first mark, so the first sector must pair and
  // decode. The actuator is disabled in the same way between the marks of
  // the second sector, which must be dropped whole, and enabled again.
  //
  // Lane 1 is then reset inside the dropped sector's words. A sector that
  // had been paired would end there with a lane reset result, so the
  // only result of the third sector, aborted by another lane reset, must
  // carry sector number 1.
  localparam int  ENABLE_LATE_WORDS  = 10;
  localparam int  ENABLE_WRITE_WORDS = 3;
  localparam int  DROP_RESET_WORDS   = 80;
  localparam real ENABLE_PERIOD_NS   = 2.521;

  // The write must end before lane 0's mark is played, so that the enable
  // changes between the two marks.
  task automatic straddle_control(int sector, logic [31:0] value);
    wait_lane_index(1, lane_mark(1, sector) + 1 + ENABLE_WRITE_WORDS);
    write_register(CONTROL, value);
    note_configuration(CONTROL, value);
    $display("CONTROL %0.2f us 0x%0h written %0d words after the mark of lane 1 in a0 sector %0d", now_us(), value,
             lane_index(1) - lane_mark(1, sector) - 1, sector);
    if (lane_index(0) > lane_mark(0, sector))
      fail($sformatf("enable_straddle: CONTROL was written after the mark of lane 0 in sector %0d", sector));
  endtask

  task automatic enable_straddle_scenario();
    set_lane_playing(2, 1'b1);
    set_lane_playing(3, 1'b1);

    // Enabled between the marks
    set_lane_period(0, ENABLE_PERIOD_NS);
    set_lane_period(1, ENABLE_PERIOD_NS);
    fork
      play_skewed(0, ENABLE_LATE_WORDS);
    join_none
    straddle_control(0, 32'h0000_0003);
    wait_lane_index(0, lane_mark(0, 0) + 1);
    set_lane_period(0, FAST_PERIOD_NS);
    set_lane_period(1, FAST_PERIOD_NS);
    straddle_status(0, 0, "the enable");

    // Disabled between the marks
    stop_before_mark(0, 1);
    set_lane_period(0, ENABLE_PERIOD_NS);
    set_lane_period(1, ENABLE_PERIOD_NS);
    fork
      play_skewed(0, ENABLE_LATE_WORDS);
    join_none
    straddle_control(1, 32'h0000_0002);
    straddle_status(0, 1, "the disable");
    write_register(CONTROL, 32'h0000_0003);
    note_configuration(CONTROL, 32'h0000_0003);
    if (lane_index(1) >= lane_mark(1, 1) + DROP_RESET_WORDS)
      fail("enable_straddle: the actuator was enabled again after the reset in the dropped sector was due");
    wait_lane_index(1, lane_mark(1, 1) + DROP_RESET_WORDS);
    #(lane_period(1) * 0.6);
    $display("RESET %0.2f us lane 1 for 5.0 ns inside the dropped sector of actuator 0", now_us());
    pulse_lane_reset(1, 5.0);

    // Aborted third sector, the second one paired
    wait_lane_index(1, lane_mark(1, 2) + QUEUE_RESET_WORDS);
    #(lane_period(1) * 0.6);
    $display("RESET %0.2f us lane 1 for 5.0 ns inside the third sector of actuator 0", now_us());
    pulse_lane_reset(1, 5.0);
  endtask

  // ==========================================================================
  // Full-load locator run
  // ==========================================================================

  // Both actuators stream half a sector apart while the burst sector's
  // locator round takes its iterations from the free pages. FREE is read
  // back to back, so that the page count at the round's refusal and at its
  // last admission can be judged from outside the block. An iteration is
  // 1,152 cycles and the 2-cycle bubble at the layer 9 to layer 0 change.
  localparam int ITERATION_CYCLES = 1154;
  localparam int SECTOR_CYCLES    = 7372;
  localparam int POLL_GAP_MAX     = 38;
  localparam int DRAIN_MAX        = 60;
  localparam int CHECKS_EVERY     = 8;

  bit          full_load          = 1'b0;
  bit          polling            = 1'b0;
  bit          poller_done        = 1'b0;
  longint      free_cycles [$];
  int          free_values [$];
  int          lowest_free        = FREE_PAGES;
  int          highest_fill       = 0;
  int          iteration_pages    = 18;
  bit          busy_started       = 1'b0;
  logic [31:0] busy_previous      = 0;
  int          busy_checked       = 0;
  int          busy_worst         = 0;
  int          six_iteration_seen = 0;
  bit          locator_judged     = 1'b0;

  function automatic bit variable_status(logic [15:0] status);
    logic [127:0] head;
    for (int record = 0; record < record_count[status[14]]; record++) begin
      head = record_head(status[14], record);
      if (head[16] && head[13:10] == status[13:10]) return head[17];
    end
    return 1'b0;
  endfunction

  task automatic full_load_poll();
    logic [31:0] value;
    int          polls;
    int          check;
    polls = 0;
    while (polling) begin
      // Leave the port free for a moment, or the other users never get it
      #(2.0);
      read_register(FREE, value);
      free_cycles.push_back(core_cycles);
      free_values.push_back(int'(value));
      if (int'(value) < lowest_free) lowest_free = int'(value);
      if (value > FREE_PAGES) fail($sformatf("FREE reads %0d, more than the %0d pages", value, FREE_PAGES));
      polls++;

      // One check of the lanes or the store every few reads, so that
      // reads of FREE stay close together
      if (polls % CHECKS_EVERY == 0) begin
        check = (polls / CHECKS_EVERY) % 6;
        if (check == 0) begin
          read_register(OVERRUNS, value);
          if (value != 0) fail($sformatf("OVERRUNS reads %0d while both actuators stream", value));
        end else if (check == 1) begin
          read_register(STATUS, value);
          if (value[5:0] != 6'd0)
            fail($sformatf("STATUS reads 0x%08h: a slip or an elastic buffer overflow under full load", value));
        end else begin
          read_register(WATER0 + 12'(check - 2), value);
          if (int'(value[7:4]) > highest_fill) highest_fill = value[7:4];
          if (value[7:4] >= 4'd8)
            fail($sformatf("WATER%0d reads 0x%08h: the elastic buffer filled", check - 2, value));
        end
      end
    end
    poller_done = 1'b1;
  endtask

  task automatic full_load_scenario();
    logic [31:0] value;
    full_load = 1'b1;
    read_register(BUDGET, value);
    iteration_pages = value[7:0];
    polling = 1'b1;
    fork
      full_load_poll();
    join_none
  endtask

  // The locator sector's pages are released when its round ends, so the
  // last rise of FREE before its last beat is that release. FREE only falls
  // during the round, since no other sector ends meanwhile.
  function automatic void judge_locator_sector(logic [15:0] status, longint last_beat);
    int count;
    int rise;
    int start;
    int earlier;
    int limit;
    limit = decode_value[3:0] == 4'd0 ? 1 : int'(decode_value[3:0]);
    locator_judged = 1'b1;

    if (status[9:8] == 2'd0 || status[7:4] < 4'd2 || int'(status[7:4]) >= limit)
      fail($sformatf("locator sector status 0x%04h: %0d rounds, %0d iterations, not cut inside a locator round",
                     status, status[9:8], status[7:4]));
    if (status[3:0] != 4'd2 && status[3:0] != 4'd0)
      fail($sformatf("locator sector status 0x%04h: code %0d, wanted budget or ok", status, status[3:0]));

    count = 0;
    while (count < free_cycles.size() && free_cycles[count] <= last_beat) count++;
    rise = -1;
    for (int index = count - 2; index >= 0 && rise < 0; index--)
      if (free_values[index + 1] > free_values[index]) rise = index;
    if (rise < 0) begin
      fail("FREE never rose before the locator sector's last beat");
      return;
    end
    start = rise;
    while (start > 0 && free_values[start - 1] < free_values[start]) start--;
    if (free_cycles[start + 1] - free_cycles[start] > POLL_GAP_MAX)
      fail($sformatf("FREE reads %0d cycles apart at the locator sector's release, more than %0d",
                     free_cycles[start + 1] - free_cycles[start], POLL_GAP_MAX));

    // The round's write-backs are held until its end is decided, so the
    // refused iteration was tested at least d + 11 cycles (39 or more)
    // before the release, and the last read before the rise follows the
    // test. DRAIN_MAX bounds that delay from above (54 cycles in the RTL).
    earlier = start;
    while (earlier > 0 && free_cycles[earlier] > free_cycles[start] - ITERATION_CYCLES - DRAIN_MAX) earlier--;
    $display("LOCATOR a%0d sector %0d status 0x%04h, FREE %0d at cycle %0d one iteration before, %0d at cycle %0d before the release",
             status[14], status[13:10], status, free_values[earlier], free_cycles[earlier], free_values[start],
             free_cycles[start]);
    if (free_values[start] >= iteration_pages)
      fail($sformatf("locator round ended with %0d free pages, enough for an iteration (%0d)", free_values[start],
                     iteration_pages));
    if (free_values[earlier] < iteration_pages)
      fail($sformatf("last iteration of the locator round started with %0d free pages, fewer than %0d",
                     free_values[earlier], iteration_pages));
  endfunction

  // Busy cycles from one result to the next, read right after each last
  // beat. Every read includes the same start of the next sector's decode,
  // so the difference is one sector's decode.
  task automatic full_load_result(logic [15:0] status, bit variable);
    logic [31:0] busy;
    longint      last_beat;
    int          cycles;
    last_beat = core_cycles - 1;
    if (variable) judge_locator_sector(status, last_beat);
    read_register(BUSY, busy);
    if (status[9:8] == 2'd0 && status[7:4] == 4'd6 && status[3:0] <= 4'd2) begin
      six_iteration_seen++;
      if (busy_started) begin
        cycles = int'(busy - busy_previous);
        busy_checked++;
        if (cycles > busy_worst) busy_worst = cycles;
        $display("SECTOR a%0d sector %0d busy %0d cycles", status[14], status[13:10], cycles);
        if (cycles > SECTOR_CYCLES)
          fail($sformatf("a%0d sector %0d: %0d busy cycles, more than %0d", status[14], status[13:10], cycles,
                         SECTOR_CYCLES));
      end
    end
    busy_previous = busy;
    busy_started  = 1'b1;
  endtask

  task automatic full_load_finish();
    logic [31:0] value;
    polling = 1'b0;
    while (!poller_done) @(posedge core_clk);
    if (!locator_judged) fail("the locator sector was never judged");
    if (busy_checked < 4 || busy_checked != six_iteration_seen - 1)
      fail($sformatf("busy cycles judged for %0d of %0d six-iteration sectors", busy_checked, six_iteration_seen));
    check_register(OVERRUNS, 32'd0, "no sector overrun under full load");
    check_register(SECTORS, record_count[0] + record_count[1], "every sector of both actuators");
    $display("FULL LOAD %0d FREE reads, lowest %0d, highest fill %0d, worst busy %0d cycles", free_values.size(),
             lowest_free, highest_fill, busy_worst);
  endtask

  // ==========================================================================
  // Lane-clock sweep
  // ==========================================================================

  localparam int SWEEP_CYCLES   = 50000;
  localparam int WATER_INTERVAL = 1000;
  localparam int SECTOR_WORDS   = 9216;
  localparam int SWEEP_SECTORS  = 8;
  localparam int OFFSET_SPACING = 256;
  localparam int OFFSET_STRIDE  = 13;

  pasilla_ldpc_tb_sweep sweep (.core_clk(core_clk), .rclk0(rclk0), .rclk1(rclk1), .rclk2(rclk2), .rclk3(rclk3));

  // Each lane edge takes its next period and its share of the track
  always @(posedge rclk0) if (sweep.active) begin lane0.period_ns = sweep.period_ns(0); lane0.available = sweep.available(0); end
  always @(posedge rclk1) if (sweep.active) begin lane1.period_ns = sweep.period_ns(1); lane1.available = sweep.available(1); end
  always @(posedge rclk2) if (sweep.active) begin lane2.period_ns = sweep.period_ns(2); lane2.available = sweep.available(2); end
  always @(posedge rclk3) if (sweep.active) begin lane3.period_ns = sweep.period_ns(3); lane3.available = sweep.available(3); end

  logic [43:0] mark_lines      [64];
  logic [31:0] mark_combine    [2][SWEEP_SECTORS];
  logic [4:0]  applied_offset  [2][SWEEP_SECTORS];
  int          mark_count      [2] = '{0, 0};
  logic [31:0] offsets_written [2] = '{32'd0, 32'd0};
  int          fill_lowest     [4] = '{8, 8, 8, 8};
  int          fill_highest    [4] = '{0, 0, 0, 0};
  int          overflow_reads  [4] = '{0, 0, 0, 0};
  int          slip_reads          = 0;
  int          water_reads         = 0;
  longint      results_cycle       = -1;
  bit          window_closed       = 1'b0;

  // Limits, which the bad-input runs change
  int fill_limit     = 7;
  int offset_error   = 0;
  int skipped_offset = -1;

  task automatic sweep_prepare();
    string path;
    int    actuator;
    path = {folder, "/marks.hex"};
    if (!file_exists(path)) begin
      fail("marks.hex is missing");
      return;
    end
    foreach (mark_lines[line]) mark_lines[line] = {12'hEEE, 32'd0};
    $readmemh(path, mark_lines);
    for (int line = 0; line < 64 && mark_lines[line][43:32] != 12'hFFF; line++) begin
      if (mark_lines[line][43:32] != COMBINE0 && mark_lines[line][43:32] != COMBINE1) begin
        fail($sformatf("marks.hex line %0d reads 0x%011h", line, mark_lines[line]));
        return;
      end
      actuator = mark_lines[line][43:32] == COMBINE1 ? 1 : 0;
      if (mark_count[actuator] == SWEEP_SECTORS) begin
        fail($sformatf("marks.hex lists more than %0d sectors of actuator %0d", SWEEP_SECTORS, actuator));
        return;
      end
      mark_combine[actuator][mark_count[actuator]] = mark_lines[line][31:0];
      mark_count[actuator]++;
    end

    for (actuator = 0; actuator < 2; actuator++) begin
      if (mark_count[actuator] != record_count[actuator])
        fail($sformatf("marks.hex lists %0d sectors of actuator %0d, the results %0d", mark_count[actuator], actuator,
                       record_count[actuator]));
      for (int sector = 0; sector < mark_count[actuator]; sector++)
        if (lane_mark(2 * actuator, sector) < 0 || lane_mark(2 * actuator, sector) != lane_mark(2 * actuator + 1, sector))
          fail($sformatf("lanes %0d and %0d are not marked on the same line for sector %0d", 2 * actuator,
                         2 * actuator + 1, sector));
      if (mark_count[actuator] > 0 && mark_combine[actuator][0] != combine_value[actuator])
        fail($sformatf("COMBINE%0d is 0x%08h at the first mark, the vectors were made with 0x%08h", actuator,
                       combine_value[actuator], mark_combine[actuator][0]));
      applied_offset[actuator][0] = combine_value[actuator][4:0];
    end

    if (!$value$plusargs("sweep_fill_limit=%d", fill_limit)) fill_limit = 7;
    if (!$value$plusargs("sweep_offset_error=%d", offset_error)) offset_error = 0;
    if (!$value$plusargs("sweep_skip_offset=%d", skipped_offset)) skipped_offset = -1;

    lane0.paced = 1'b1;
    lane1.paced = 1'b1;
    lane2.paced = 1'b1;
    lane3.paced = 1'b1;
    sweep.start();
  endtask

  // Returns early once the window has closed
  task automatic sweep_wait_words(int actuator, int target);
    while (!window_closed && (lane_index(2 * actuator) < target || lane_index(2 * actuator + 1) < target))
      @(posedge core_clk);
  endtask

  // Every offset is written while a sector streams, the last write of each
  // sector being the offset of the next one. The first write waits until
  // both marked words are well inside the block, because a write that lands
  // before the pairing would move the sector that is starting.
  task automatic sweep_offsets(int actuator);
    logic [11:0] address;
    logic [31:0] data;
    logic [4:0]  value;
    logic [4:0]  target;
    int          mark;
    int          next;
    string       written;

    address = actuator == 0 ? COMBINE0 : COMBINE1;
    for (int sector = 0; sector < mark_count[actuator]; sector++) begin
      mark = lane_mark(2 * actuator, sector);
      next = sector + 1 < mark_count[actuator] ? lane_mark(2 * actuator, sector + 1) : -1;
      target = mark_combine[actuator][next >= 0 ? sector + 1 : sector][4:0];
      if (next >= 0) target = target ^ 5'(offset_error);

      sweep_wait_words(actuator, mark + 8);
      wait_cycles(16);
      written = "";
      for (int step = 0; step < 32 && !window_closed; step++) begin
        value = 5'(int'(target) + OFFSET_STRIDE * (step + 1));
        if (int'(value) == skipped_offset) value = target;
        sweep_wait_words(actuator, mark + 64 + step * OFFSET_SPACING);
        if (window_closed) break;
        write_register(address, {mark_combine[actuator][sector][31:5], value});
        read_register(address, data);
        if (data[4:0] != value)
          fail($sformatf("COMBINE%0d reads 0x%08h after offset %0d was written", actuator, data, value));
        if (lane_index(2 * actuator) >= mark + SECTOR_WORDS)
          fail($sformatf("offset %0d was written after the last word of a%0d sector %0d", value, actuator, sector));
        else
          offsets_written[actuator][value] = 1'b1;
        written = {written, $sformatf(" %0d", value)};
      end

      if (next >= 0) begin
        if (lane_index(2 * actuator) >= next || lane_index(2 * actuator + 1) >= next)
          fail($sformatf("the offset of a%0d sector %0d was written after its mark", actuator, sector + 1));
        applied_offset[actuator][sector + 1] = target;
      end
      if (applied_offset[actuator][sector] != mark_combine[actuator][sector][4:0])
        fail($sformatf("offset %0d at the mark of a%0d sector %0d, the vectors were made with %0d",
                       applied_offset[actuator][sector], actuator, sector, mark_combine[actuator][sector][4:0]));
      $display("SWEEP a%0d sector %0d offset %0d vectors %0d written%s", actuator, sector,
               applied_offset[actuator][sector], mark_combine[actuator][sector][4:0], written);
    end
  endtask

  // WATER and STATUS every 1,000 cycles up to the end of the window. Each
  // WATER read restarts the watermarks, so the reads cover the window.
  task automatic sweep_fills();
    logic [31:0] water;
    logic [31:0] flags;
    longint      next_read;

    next_read = WATER_INTERVAL;
    while (next_read <= SWEEP_CYCLES) begin
      while (core_cycles - release_cycle < next_read) @(posedge core_clk);
      for (int lane = 0; lane < 4; lane++) begin
        read_register(WATER0 + 12'(lane), water);
        if (water[3:0] > water[7:4] || water[7:4] > 4'd8)
          fail($sformatf("WATER%0d reads 0x%08h", lane, water));
        if (int'(water[3:0]) < fill_lowest[lane]) fill_lowest[lane] = water[3:0];
        if (int'(water[7:4]) > fill_highest[lane]) fill_highest[lane] = water[7:4];
      end
      read_register(STATUS, flags);
      water_reads++;
      for (int lane = 0; lane < 4; lane++)
        if (flags[2 + lane]) overflow_reads[lane]++;
      if (flags[1:0] != 2'b00) slip_reads++;
      next_read += WATER_INTERVAL;
    end

    window_closed = 1'b1;
    sweep.stop();
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_index(lane) >= lane_length(lane))
        fail($sformatf("lane %0d ran out of words before the end of the window", lane));
      cut_lane(lane);
    end
  endtask

  // A lane reaches an end of the range when one of its cycles is within
  // 1 ps of that end's period, which is the resolution of the time line.
  task automatic sweep_checks();
    real low_mhz;
    real high_mhz;
    int  last;
    for (int lane = 0; lane < 4; lane++) begin
      low_mhz  = sweep.longest_ns[lane] > 0.0 ? 1000.0 / sweep.longest_ns[lane] : 0.0;
      high_mhz = 1000.0 / sweep.shortest_ns[lane];
      $display("SWEEP lane %0d fill low %0d high %0d reads %0d overflow %0d rate low %0.2f high %0.2f MHz cycles %0d",
               lane, fill_lowest[lane], fill_highest[lane], water_reads, overflow_reads[lane], low_mhz, high_mhz,
               sweep.edges[lane]);
      if (sweep.shortest_ns[lane] < 1.3325)
        fail($sformatf("lane %0d ran faster than 750 MHz (a cycle of %0.3f ns)", lane, sweep.shortest_ns[lane]));
      if (sweep.shortest_ns[lane] > 1.3345)
        fail($sformatf("lane %0d did not reach 750 MHz (shortest cycle %0.3f ns)", lane, sweep.shortest_ns[lane]));
      if (sweep.longest_ns[lane] > 2.6675)
        fail($sformatf("lane %0d ran slower than 375 MHz (a cycle of %0.3f ns)", lane, sweep.longest_ns[lane]));
      if (sweep.longest_ns[lane] < 2.6655)
        fail($sformatf("lane %0d did not reach 375 MHz (longest cycle %0.3f ns)", lane, sweep.longest_ns[lane]));
      if (fill_highest[lane] == 0) fail($sformatf("no word of lane %0d reached the core", lane));
      if (fill_highest[lane] > fill_limit)
        fail($sformatf("WATER%0d: highest fill %0d, over the limit of %0d", lane, fill_highest[lane], fill_limit));
      if (overflow_reads[lane] != 0)
        fail($sformatf("STATUS showed the overflow of lane %0d in %0d of %0d reads", lane, overflow_reads[lane],
                       water_reads));
    end
    if (slip_reads != 0) fail($sformatf("STATUS showed a deskew slip in %0d of %0d reads", slip_reads, water_reads));
    if (results_cycle < 0)
      fail("some sectors were not decoded and compared within the window");

    for (int actuator = 0; actuator < 2; actuator++) begin
      for (int offset = 0; offset < 32; offset++)
        if (!offsets_written[actuator][offset])
          fail($sformatf("offset %0d was not written on actuator %0d while a sector streamed", offset, actuator));
      last = mark_count[actuator] - 1;
      if (last >= 0 && (lane_index(2 * actuator) < lane_mark(2 * actuator, last) + SECTOR_WORDS ||
                        lane_index(2 * actuator + 1) < lane_mark(2 * actuator + 1, last) + SECTOR_WORDS + 8))
        fail($sformatf("a%0d sector %0d was not received within the window", actuator, last));
    end
    $display("SWEEP window %0d core cycles, %0d reads of each WATER register and of STATUS", SWEEP_CYCLES,
             water_reads);
  endtask

  task automatic sweep_scenario();
    for (int lane = 0; lane < 4; lane++)
      $display("SWEEP profile lane %0d sweep %0.0f ns from %0.2f drift %0.1f words over %0.0f ns", lane,
               sweep.sweep_ns[lane], sweep.sweep_start[lane], sweep.drift_words[lane], sweep.drift_ns[lane]);
    fork
      begin
        while (!all_received() && !window_closed) @(posedge core_clk);
        if (all_received()) results_cycle = core_cycles - release_cycle;
      end
    join_none
    fork
      sweep_offsets(0);
      sweep_offsets(1);
      sweep_fills();
    join
    sweep_checks();
    $display("SWEEP results complete at core cycle %0d", results_cycle);
  endtask

  `include "tb/pasilla_ldpc_tb_offsets.svh"

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic final_checks();
    logic [31:0] flags;
    logic [31:0] value;
    check_register(FREE, FREE_PAGES, "every page free at the end");
    check_register(SECTORS, decoded_count, "decoded sectors sent since the last core reset");
    check_register(OVERRUNS, overrun_count, "overruns since the last core reset");
    read_register(STATUS, flags);
    if (flags[1:0] != slip_seen)
      fail($sformatf("STATUS slip bits 0x%0h, wanted 0x%0h from the slips reported", flags[1:0], slip_seen));
    if (test_name != "core_reset" && flags[5:2] != 4'd0)
      fail($sformatf("STATUS reads 0x%08h: elastic buffer overflow", flags));
    read_register(BUSY, value);
    if (decoded_count > 0 && value == 0) fail("BUSY is 0 after decoded sectors");
    if (figure_run) begin
      if (figure_points < 2 || sectors_last == sectors_first)
        fail($sformatf("sector_cycles not measured: %0d six-iteration sectors before the locator sector",
                       figure_points));
      else begin
        $display("COUNTERS BUSY %0d to %0d, SECTORS %0d to %0d", busy_first, busy_last, sectors_first, sectors_last);
        $display("FIGURE sector_cycles %0d", (busy_last - busy_first + (sectors_last - sectors_first) / 2) /
                 (sectors_last - sectors_first));
      end
    end
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  // Each test of a sequence moves the time limit on from its own start
  bit  watchdog_armed = 1'b0;
  real watchdog_end   = 0.0;

  initial begin
    wait (watchdog_armed);
    while ($realtime + 0.001 < watchdog_end) #(watchdog_end - $realtime);
    fail($sformatf("watchdog: time out at %0.1f us", now_us()));
    report_missing();
    conclude();
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  task automatic setup();
    real longest_ns;
    real sector_ns;
    int  limit;
    int  rounds;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    folder = {"tests/cases/", test_name};
    run_errors = errors;
    summarized = 1'b0;
    for (int actuator = 0; actuator < 2; actuator++)
      for (int record = 0; record < RECORDS_MAX; record++) record_done[actuator][record] = 1'b0;
    $display("RUN test %s core period %0.3f ns", test_name, period_ns);

    scan_clocked = test_name == "scan_mode";
    test_mode = scan_clocked;

    // Lane clocks at 750 MHz, actuator 1 at 375 MHz in the lane reset run
    if (test_name == "scan_mode") begin
      for (int lane = 0; lane < 4; lane++) set_lane_clock(lane, SCAN_PERIOD_NS, SCAN_PERIOD_NS / 2.0);
    end else if (test_name == "deskew_limit") begin
      // Both lanes of an actuator on one clock, with their edges together
      set_lane_clock(0, 1.3340, 0.00);
      set_lane_clock(1, 1.3340, 0.00);
      set_lane_clock(2, 2.6660, 0.23);
      set_lane_clock(3, 2.6660, 0.23);
    end else begin
      set_lane_clock(0, 1.3333, 0.00);
      set_lane_clock(1, 1.3333, 0.41);
      set_lane_clock(2, test_name == "lane_reset" ? 2.6667 : 1.3333, 0.23);
      set_lane_clock(3, test_name == "lane_reset" ? 2.6667 : 1.3333, 0.87);
    end
    clocks_held = 1'b0;

    for (int lane = 0; lane < 4; lane++) load_lane(lane);
    load_register_writes();
    load_expectations(0);
    load_expectations(1);
    load_variable_outcomes();
    for (int line = 0; line < write_count; line++)
      note_configuration(register_writes[line][43:32], register_writes[line][31:0]);
    $display("VECTORS lanes %0d %0d %0d %0d lines, %0d writes, results a0 %0d a1 %0d", lane_length(0),
             lane_length(1), lane_length(2), lane_length(3), write_count, record_count[0], record_count[1]);
    if (test_name != "registers" && test_name != "overflow" && test_name != "scan_mode" &&
        record_count[0] + record_count[1] == 0)
      fail("no result to check in this run");

    // Time limit from the lane streams and the longest decode the settings allow
    longest_ns = 0.0;
    for (int lane = 0; lane < 4; lane++)
      if (lane_length(lane) * lane_period(lane) > longest_ns) longest_ns = lane_length(lane) * lane_period(lane);
    limit = decode_value[3:0] == 4'd0 ? 1 : int'(decode_value[3:0]);
    rounds = control_value[3] ? int'(decode_value[9:8]) : 0;
    sector_ns = (rounds + 1) * (limit * 1250 + 600) * period_ns;
    watchdog_ns = longest_ns + 30000.0 + (record_count[0] + record_count[1]) * sector_ns;
    if (test_name == "workload_offset" || test_name == "full_load_locator")
      watchdog_ns = watchdog_ns + 9216 * 1.3333 / 2.0;
    watchdog_end = $realtime + watchdog_ns;
    watchdog_armed = 1'b1;
    $display("WATCHDOG %0.1f us", watchdog_ns / 1000.0);
  endtask

  // Extra delay of actuator 1 so that its first mark falls half a sector
  // after actuator 0's, whatever idle lines the files carry.
  function automatic real offset_delay();
    real wanted;
    real present;
    if (lane_mark(0, 0) < 0 || lane_mark(2, 0) < 0) return 0.0;
    wanted  = 9216 * 1.3333 / 2.0;
    present = (lane_mark(2, 0) - lane_mark(0, 0)) * 1.3333;
    return present < wanted ? wanted - present : 0.0;
  endfunction

  // ==========================================================================
  // Tests of a run
  // ==========================================================================

  string tests [$];

  // +test=NAME, or several names joined by plus signs
  function automatic void read_tests();
    string listed;
    int    start;
    if (!$value$plusargs("test=%s", listed)) listed = "";
    start = 0;
    for (int index = 0; index <= listed.len(); index++) begin
      if (index == listed.len() || listed[index] == "+") begin
        tests.push_back(listed.substr(start, index - 1));
        start = index + 1;
      end
    end

    foreach (tests[index]) begin
      case (tests[index])
        "workload_aligned", "workload_offset", "erased", "lane_reset", "core_reset", "registers", "budget",
        "lane_sweep", "locator", "overflow", "scan_mode", "full_load_locator", "offset_sweep", "deskew_limit",
        "abort_queue", "abort_order", "reset_overlap", "room_straddle", "enable_straddle": ;
        default: fail($sformatf("unknown test '%s'", tests[index]));
      endcase
      if (tests.size() > 1 && (tests[index] == "lane_sweep" || tests[index] == "offset_sweep"))
        fail($sformatf("%s must run alone, since a restart between tests leaves the sweep state as it is", tests[index]));
    end
  endfunction

  // Every reset low and every clock stopped, then the bench as it stands at
  // time zero. The next test starts its clocks and holds the resets for
  // its own power-up.
  localparam real RESTART_NS = 20.0;

  task automatic restart();
    monitoring = 1'b0;
    watchdog_end = $realtime + 1000.0;
    $display("RESTART %0.2f us every reset low and every clock stopped", now_us());

    // Resets and clocks
    core_rst_n = 1'b0;
    clocks_held = 1'b1;
    lane0.clear();
    lane1.clear();
    lane2.clear();
    lane3.clear();
    lane0.reset_n = 1'b0;
    lane1.reset_n = 1'b0;
    lane2.reset_n = 1'b0;
    lane3.reset_n = 1'b0;
    #(RESTART_NS);

    // Port and monitor
    port_taken         = 1'b0;
    reg_addr           = 12'd0;
    reg_wdata          = 32'd0;
    reg_write          = 1'b0;
    reg_req            = 1'b0;
    bm_ready           = 1'b1;
    beat_count         = 0;
    stalled            = 1'b0;
    held_data          = '0;
    held_status        = '0;
    reset_beat_pending = 1'b0;
    reset_cycles       = 0;
    transfers_seen     = 0;
    transfers_checked  = 0;
    decoded_count      = 0;
    overrun_count      = 0;
    slip_seen          = 2'b00;
    forbid_ok          = 2'b00;
    checked_statuses.delete();
    ready_random       = 1'b0;
    ready_hold         = 1'b0;
    ready_lfsr         = 16'hACE1;
    ready_stall        = 0;
    order_checked      = 1'b0;
    order_expected.delete();
    keep_records       = 1'b0;

    // Vectors and configuration
    record_count       = '{0, 0};
    variable_count     = 0;
    write_count        = 0;
    control_value      = 32'h0000_000B;
    decode_value       = 32'h0000_0306;
    combine_value      = '{32'h0003_4404, 32'h0003_4404};

    // Scenario state
    idle_resets        = 0;
    figure_run         = 1'b0;
    locator_seen       = 1'b0;
    figure_points      = 0;
    busy_first         = 0;
    sectors_first      = 0;
    busy_last          = 0;
    sectors_last       = 0;
    full_load          = 1'b0;
    polling            = 1'b0;
    poller_done        = 1'b0;
    free_cycles.delete();
    free_values.delete();
    lowest_free        = FREE_PAGES;
    highest_fill       = 0;
    iteration_pages    = 18;
    busy_started       = 1'b0;
    busy_previous      = 0;
    busy_checked       = 0;
    busy_worst         = 0;
    six_iteration_seen = 0;
    locator_judged     = 1'b0;
  endtask

  task automatic run_test();
    power_up();
    wait_cycles(30);

    if (test_name == "registers") registers_before_traffic();
    apply_register_writes();
    if (test_name == "erased") ready_random = 1'b1;
    if (test_name == "workload_aligned" || test_name == "workload_offset") figure_run = 1'b1;

    if (test_name == "erased") erased_weights();
    if (test_name == "core_reset") core_reset_prepare();

    // Every lane clock stops once its stream has been played
    if (test_name != "lane_reset")
      for (int lane = 0; lane < 4; lane++)
        fork
          automatic int parked = lane;
          park_lane(parked);
        join_none

    if (test_name == "lane_sweep") sweep_prepare();
    if (test_name == "workload_offset" || test_name == "full_load_locator") begin
      $display("START actuator 1 delayed by %0.1f ns", offset_delay());
      start_lanes(offset_delay());
    end else if (test_name == "lane_reset") begin
      fork
        start_lanes(ABORT_ORDER_NS);
      join_none
    end else if (test_name == "abort_queue") begin
      $display("START actuator 1 delayed by %0.1f ns", queue_delay());
      fork
        start_lanes(queue_delay());
      join_none
    end else if (test_name == "abort_order") begin
      set_lane_playing(0, 1'b1);
      set_lane_playing(1, 1'b1);
    end else if (test_name == "room_straddle") begin
      $display("START actuator 1 delayed by %0.1f ns", room_delay());
      fork
        start_lanes(room_delay());
      join_none
    end else if (test_name != "reset_overlap" && test_name != "enable_straddle") begin
      start_lanes(0.0);
    end

    case (test_name)
      "erased":     erased_scenario();
      "lane_reset": lane_reset_scenario();
      "core_reset": core_reset_scenario();
      "registers":  registers_in_traffic();
      "budget":     budget_scenario();
      "overflow":   overflow_scenario();
      "full_load_locator": full_load_scenario();
      "lane_sweep": sweep_scenario();
      "offset_sweep": offset_scenario();
      "abort_queue": abort_queue_scenario();
      "abort_order": abort_order_scenario();
      "reset_overlap": reset_overlap_scenario();
      "room_straddle": room_straddle_scenario();
      "enable_straddle": enable_straddle_scenario();
      default:      ;
    endcase

    while (!lanes_done()) @(posedge core_clk);
    while (!all_received()) @(posedge core_clk);
    if (test_name == "lane_reset") while (idle_resets < 2) @(posedge core_clk);
    wait_cycles(32);
    while (follow_busy || checked_statuses.size() != 0) @(posedge core_clk);

    if (test_name == "registers") registers_after_traffic();
    if (full_load) full_load_finish();
    final_checks();
    report_missing();
  endtask

  initial begin : main
    read_tests();
    if (errors > 0) conclude();

    foreach (tests[index]) begin
      if (index > 0) restart();
      test_name = tests[index];
      setup();
      if (errors > run_errors) conclude();
      if (test_name == "scan_mode") scan_mode_run();
      else run_test();
      summarize();
    end
    conclude();
  end

endmodule
