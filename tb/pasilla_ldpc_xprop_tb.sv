// ----------------------------------------------------------------------------
// pasilla_ldpc_xprop_tb.sv
// Four-state power-up reset check of pasilla_ldpc
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module pasilla_ldpc_xprop_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  int core_ps     = 833;
  int rclk_ps [4] = '{1333, 1333, 1333, 1333};
  int reset_ns    = 100;
  int idle_cycles = 2000;
  int error_limit = 20;

  // The resets are low from time zero, with no falling edge, so the first
  // core edge clears the synchronizer and the fourth edge has reset the
  // output registers. Checks start at the eighth edge.
  localparam int SETTLE_CYCLES = 8;

  localparam int ACK_TIMEOUT_CYCLES = 64;

  // ==========================================================================
  // Registers and their reset values
  // ==========================================================================

  localparam int REGISTERS = 19;

  localparam logic [11:0] ADDRESSES [REGISTERS] = '{
    12'h000, 12'h001, 12'h002, 12'h003, 12'h004,
    12'h010, 12'h011, 12'h012, 12'h013,
    12'h020, 12'h021, 12'h022, 12'h023,
    12'h030, 12'h031, 12'h032, 12'h033, 12'h034,
    12'h7FF
  };

  localparam logic [31:0] RESET_VALUES [REGISTERS] = '{
    32'h4C44_0060, 32'h0000_000B, 32'h0000_0306, 32'h0000_0100, 32'h0000_1512,
    32'h0003_4404, 32'h0003_4404, 32'h0002_2662, 32'h0002_2662,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_012A, 32'h0000_0000,
    32'h0000_0000
  };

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
  wire  [31:0]  scan_out;

  logic [3:0]   rclk        = 4'b0000;
  logic [3:0]   lane_rst_n  = 4'b0000;
  logic [23:0]  lane_data   = 24'd0;
  logic         lane_valid  = 1'b0;
  logic         lane_sync   = 1'b0;

  wire  [127:0] bm_data;
  wire  [15:0]  bm_status;
  wire          bm_valid;
  logic         bm_ready    = 1'b1;

  logic [11:0]  reg_addr    = 12'd0;
  logic [31:0]  reg_wdata   = 32'd0;
  logic         reg_write   = 1'b0;
  logic         reg_req     = 1'b0;
  wire  [31:0]  reg_rdata;
  wire          reg_ack;

  pasilla_ldpc dut (
    .rclk0       (rclk[0]),
    .lane0_data  (lane_data),
    .lane0_valid (lane_valid),
    .lane0_sync  (lane_sync),
    .lane0_rst_n (lane_rst_n[0]),
    .rclk1       (rclk[1]),
    .lane1_data  (lane_data),
    .lane1_valid (lane_valid),
    .lane1_sync  (lane_sync),
    .lane1_rst_n (lane_rst_n[1]),
    .rclk2       (rclk[2]),
    .lane2_data  (lane_data),
    .lane2_valid (lane_valid),
    .lane2_sync  (lane_sync),
    .lane2_rst_n (lane_rst_n[2]),
    .rclk3       (rclk[3]),
    .lane3_data  (lane_data),
    .lane3_valid (lane_valid),
    .lane3_sync  (lane_sync),
    .lane3_rst_n (lane_rst_n[3]),
    .core_clk    (core_clk),
    .scan_clk    (scan_clk),
    .bm_data     (bm_data),
    .bm_status   (bm_status),
    .bm_valid    (bm_valid),
    .bm_ready    (bm_ready),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_write   (reg_write),
    .reg_req     (reg_req),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    void'($value$plusargs("core_ps=%d", core_ps));
    void'($value$plusargs("rclk0_ps=%d", rclk_ps[0]));
    void'($value$plusargs("rclk1_ps=%d", rclk_ps[1]));
    void'($value$plusargs("rclk2_ps=%d", rclk_ps[2]));
    void'($value$plusargs("rclk3_ps=%d", rclk_ps[3]));
    void'($value$plusargs("reset_ns=%d", reset_ns));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
  end

  initial begin
    #1ps;
    forever begin
      #((core_ps / 2) * 1ps) core_clk = 1'b1;
      #((core_ps - core_ps / 2) * 1ps) core_clk = 1'b0;
    end
  end

  // Each lane clock starts at its own phase, so that no two edges of
  // different domains line up by construction.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #((lane * 97 + 211) * 1ps);
      forever begin
        #((rclk_ps[lane] / 2) * 1ps) rclk[lane] = 1'b1;
        #((rclk_ps[lane] - rclk_ps[lane] / 2) * 1ps) rclk[lane] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  bit checking   = 1'b0;
  bit in_reset   = 1'b1;
  int cycle      = 0;
  int checked    = 0;
  int unknowns   = 0;
  int mismatches = 0;
  int beats      = 0;

  task automatic report_unknown(string name, string value);
    unknowns++;
    if (unknowns <= error_limit)
      $display("ERROR %0t ps cycle %0d: %s is %s", $realtime, cycle, name, value);
  endtask

  task automatic report_mismatch(string text);
    mismatches++;
    if (mismatches <= error_limit)
      $display("ERROR %0t ps cycle %0d: %s", $realtime, cycle, text);
  endtask

  // Outputs are sampled at the falling edge of core_clk, half a cycle after
  // the registers that drive them have moved.
  always @(negedge core_clk) begin
    cycle++;

    // bm_valid cannot have been reset by the first edge. A known value here
    // means that registers started known, and the check would prove nothing.
    if (cycle == 1 && !$isunknown(bm_valid))
      report_mismatch($sformatf("bm_valid is %b at the first falling edge, so registers did not start unknown", bm_valid));

    if (cycle == SETTLE_CYCLES) begin
      checking = 1'b1;
      $display("checks start at %0t ps", $realtime);
    end
    if (checking) begin
      checked++;
      if ($isunknown(bm_valid))
        report_unknown("bm_valid", $sformatf("%b", bm_valid));
      if ($isunknown(bm_status))
        report_unknown("bm_status", $sformatf("%b", bm_status));
      if ($isunknown(reg_ack))
        report_unknown("reg_ack", $sformatf("%b", reg_ack));
      if ($isunknown(scan_out))
        report_unknown("scan_out", $sformatf("%h", scan_out));
      if (bm_valid === 1'b1 && $isunknown(bm_data))
        report_unknown("bm_data with bm_valid high", $sformatf("%h", bm_data));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        report_unknown("reg_rdata with reg_ack high", $sformatf("%h", reg_rdata));
      if (in_reset && bm_valid !== 1'b0)
        report_mismatch($sformatf("bm_valid is %b during reset", bm_valid));
      if (in_reset && reg_ack !== 1'b0)
        report_mismatch($sformatf("reg_ack is %b during reset", reg_ack));
    end

    // A beat seen here is taken on the next rising edge
    if (!in_reset && bm_valid === 1'b1 && bm_ready === 1'b1) begin
      beats++;
      if (beats == 1 && bm_status !== CORE_RESET_STATUS)
        report_mismatch($sformatf("first beat has status 0x%04h", bm_status));
    end
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  task automatic wait_ack(logic level, output bit seen);
    seen = 1'b0;
    for (int count = 0; count < ACK_TIMEOUT_CYCLES; count++) begin
      @(negedge core_clk);
      if (reg_ack === level) begin
        seen = 1'b1;
        return;
      end
    end
  endtask

  task automatic read_register(logic [11:0] address, logic [31:0] expected);
    bit seen;
    reg_addr  = address;
    reg_write = 1'b0;
    #2ns;
    reg_req = 1'b1;
    wait_ack(1'b1, seen);
    if (!seen) begin
      report_mismatch($sformatf("no reg_ack for a read of 0x%03h", address));
    end else if ($isunknown(reg_rdata)) begin
      report_unknown($sformatf("reg_rdata of 0x%03h", address), $sformatf("%h", reg_rdata));
    end else if (reg_rdata !== expected) begin
      report_mismatch($sformatf("0x%03h reads 0x%08h, reset value 0x%08h", address, reg_rdata, expected));
    end
    reg_req = 1'b0;
    wait_ack(1'b0, seen);
    if (!seen)
      report_mismatch($sformatf("reg_ack stays high after a read of 0x%03h", address));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #1ps;
    $display("core %0d ps, lanes %0d %0d %0d %0d ps, resets low %0d ns",
             core_ps, rclk_ps[0], rclk_ps[1], rclk_ps[2], rclk_ps[3], reset_ns);

    // Power-up reset
    #(reset_ns * 1ns);
    core_rst_n = 1'b1;
    lane_rst_n = 4'b1111;
    in_reset   = 1'b0;
    $display("resets released at %0t ps, core cycle %0d", $realtime, cycle);

    repeat (idle_cycles) @(negedge core_clk);

    // Every register and one unused address
    for (int index = 0; index < REGISTERS; index++)
      read_register(ADDRESSES[index], RESET_VALUES[index]);

    repeat (64) @(negedge core_clk);

    if (beats != 1)
      report_mismatch($sformatf("%0d beats after the reset, expected the core-reset beat alone", beats));

    $display("checked %0d core cycles from cycle %0d, %0d unknown, %0d wrong",
             checked, SETTLE_CYCLES, unknowns, mismatches);
    if (unknowns == 0 && mismatches == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
