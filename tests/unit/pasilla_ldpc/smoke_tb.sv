// ----------------------------------------------------------------------------
// smoke_tb.sv
// Smoke test of the integrated block
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module smoke_tb;

  logic         core_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic [3:0]   rclk = '0;
  logic [3:0]   lane_rst_n = '0;
  logic         core_rst_n = 1'b0;
  logic [3:0][23:0] lane_data = '0;
  logic [3:0]   lane_valid = '0;
  logic [3:0]   lane_sync = '0;
  logic [127:0] bm_data;
  logic [15:0]  bm_status;
  logic         bm_valid;
  logic         bm_ready = 1'b1;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_write = 1'b0;
  logic         reg_req = 1'b0;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic [31:0]  scan_out;

  int checks = 0;
  int failures = 0;

  // Lane clocks at 750 MHz and below, out of phase with the core
  always #0.4165 core_clk = ~core_clk;

  initial begin
    #0.11;
    forever #0.6665 rclk[0] = ~rclk[0];
  end

  initial begin
    #0.37;
    forever #0.6665 rclk[1] = ~rclk[1];
  end

  initial begin
    #0.52;
    forever #0.8 rclk[2] = ~rclk[2];
  end

  initial begin
    #0.05;
    forever #1.3 rclk[3] = ~rclk[3];
  end

  pasilla_ldpc dut (
    .rclk0       (rclk[0]),
    .lane0_data  (lane_data[0]),
    .lane0_valid (lane_valid[0]),
    .lane0_sync  (lane_sync[0]),
    .lane0_rst_n (lane_rst_n[0]),
    .rclk1       (rclk[1]),
    .lane1_data  (lane_data[1]),
    .lane1_valid (lane_valid[1]),
    .lane1_sync  (lane_sync[1]),
    .lane1_rst_n (lane_rst_n[1]),
    .rclk2       (rclk[2]),
    .lane2_data  (lane_data[2]),
    .lane2_valid (lane_valid[2]),
    .lane2_sync  (lane_sync[2]),
    .lane2_rst_n (lane_rst_n[2]),
    .rclk3       (rclk[3]),
    .lane3_data  (lane_data[3]),
    .lane3_valid (lane_valid[3]),
    .lane3_sync  (lane_sync[3]),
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
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (32'd0),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Tasks
  // --------------------------------------------------------------------------

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic access(input logic [11:0] address, input logic write, input logic [31:0] data,
                        output logic [31:0] read_data);
    reg_addr  = address;
    reg_write = write;
    reg_wdata = data;
    #2.1;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    read_data = reg_rdata;
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(address, 1'b0, '0, value);
    check(value === expected, $sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  // Beats seen at the buffer-manager port
  int          beats = 0;
  logic [15:0] first_status = '0;

  always @(posedge core_clk) begin
    if (bm_valid && bm_ready) begin
      if (beats == 0)
        first_status <= bm_status;
      beats <= beats + 1;
    end
  end

  // Lane words, 100 ps after each lane clock edge
  task automatic send_words(input int lane, input int count, input bit mark);
    for (int index = 0; index < count; index++) begin
      @(posedge rclk[lane]);
      #0.1;
      lane_valid[lane] = 1'b1;
      lane_sync[lane]  = mark && index == 0;
      lane_data[lane]  = 24'($urandom);
    end
    @(posedge rclk[lane]);
    #0.1;
    lane_valid[lane] = 1'b0;
    lane_sync[lane]  = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    logic [31:0] water;

    // Power-up reset, all five together
    #120;
    lane_rst_n = '1;
    #3;
    core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    check(scan_out === 32'd0, "scan_out is low");

    // Identifier and reset values
    expect_read(12'h000, 32'h4C44_0060);
    expect_read(12'h001, 32'h0000_000B);
    expect_read(12'h002, 32'h0000_0306);
    expect_read(12'h003, 32'h0000_0100);
    expect_read(12'h004, 32'h0000_1512);
    expect_read(12'h010, 32'h0003_4404);
    expect_read(12'h011, 32'h0003_4404);
    expect_read(12'h012, 32'h0002_2662);
    expect_read(12'h013, 32'h0002_2662);
    expect_read(12'h030, 32'h0000_0000);
    expect_read(12'h031, 32'h0000_0000);
    expect_read(12'h032, 32'h0000_0000);
    expect_read(12'h033, 32'h0000_012A);
    expect_read(12'h034, 32'h0000_0000);

    // A write reaches its register
    access(12'h003, 1'b1, 32'h0000_0ABC, value);
    expect_read(12'h003, 32'h0000_0ABC);

    // The core-reset beat comes first
    check(beats >= 1, "a beat after the core reset");
    check(first_status === 16'h8006, $sformatf("first beat status 0x%04h, expected 0x8006", first_status));

    // A few lane words on every lane: no overflow, and the watermarks move
    for (int lane = 0; lane < 4; lane++)
      expect_read(12'h020 + 12'(lane), 32'h0000_0000);
    fork
      send_words(0, 40, 1'b1);
      send_words(1, 40, 1'b1);
      send_words(2, 24, 1'b0);
      send_words(3, 24, 1'b0);
    join
    repeat (20) @(posedge core_clk);
    for (int lane = 0; lane < 4; lane++) begin
      access(12'h020 + 12'(lane), 1'b0, '0, water);
      $display("WATER%0d low %0d high %0d", lane, water[3:0], water[7:4]);
      check(water[31:8] == 0 && water[7:4] >= 4'd1 && water[7:4] <= 4'd8, $sformatf("WATER%0d after words", lane));
    end
    expect_read(12'h030, 32'h0000_0000);

    // A second read restarts from the current fill, which is empty again
    for (int lane = 0; lane < 4; lane++)
      expect_read(12'h020 + 12'(lane), 32'h0000_0000);

    $display("smoke: %0d checks, %0d failed, %0d beats", checks, failures, beats);
    if (failures != 0)
      $fatal(1, "smoke test failed");
    $finish;
  end

  initial begin
    #20000;
    $fatal(1, "smoke test timed out");
  end

endmodule
