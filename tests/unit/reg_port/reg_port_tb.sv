// ----------------------------------------------------------------------------
// reg_port_tb.sv
// Self-checking unit testbench of the register port
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reg_port_tb;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic [11:0]      reg_addr = '0;
  logic [31:0]      reg_wdata = '0;
  logic             reg_write = 1'b0;
  logic             reg_req = 1'b0;
  logic [31:0]      reg_rdata;
  logic             reg_ack;
  logic [1:0]       actuator_enable;
  logic             early_stop;
  logic             locator_enable;
  logic [3:0]       iteration_limit;
  logic [1:0]       locator_rounds;
  logic [12:0]      threshold;
  logic [7:0]       iteration_pages;
  logic [7:0]       round_pages;
  logic [1:0][4:0]  offset;
  logic [1:0][3:0]  weight0;
  logic [1:0][3:0]  weight1;
  logic [1:0][2:0]  shift;
  logic [1:0][15:0] taps;
  logic [1:0][2:0]  llr_shift;
  logic [3:0][3:0]  fill_low;
  logic [3:0][3:0]  fill_high;
  logic [3:0]       watermark_restart;
  logic [1:0]       slip = '0;
  logic [3:0]       overflow = '0;
  logic             sector_sent = 1'b0;
  logic             busy = 1'b0;
  logic [8:0]       free_pages = 9'd298;
  logic             overrun = 1'b0;

  int checks = 0;
  int failures = 0;

  always #0.4165 clk = ~clk;

  reg_port dut (
    .clk               (clk),
    .rst               (rst),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_write         (reg_write),
    .reg_req           (reg_req),
    .reg_rdata         (reg_rdata),
    .reg_ack           (reg_ack),
    .actuator_enable   (actuator_enable),
    .early_stop        (early_stop),
    .locator_enable    (locator_enable),
    .iteration_limit   (iteration_limit),
    .locator_rounds    (locator_rounds),
    .threshold         (threshold),
    .iteration_pages   (iteration_pages),
    .round_pages       (round_pages),
    .offset            (offset),
    .weight0           (weight0),
    .weight1           (weight1),
    .shift             (shift),
    .taps              (taps),
    .llr_shift         (llr_shift),
    .fill_low          (fill_low),
    .fill_high         (fill_high),
    .watermark_restart (watermark_restart),
    .slip              (slip),
    .overflow          (overflow),
    .sector_sent       (sector_sent),
    .busy              (busy),
    .free_pages        (free_pages),
    .overrun           (overrun)
  );

  // --------------------------------------------------------------------------
  // Lane watermark stand-in
  // --------------------------------------------------------------------------

  // Each lane keeps its lowest and highest fill as the lane receiver does.
  // The fill walks by one step so that new extremes keep coming after a
  // restart. On a restart the old pair is what a WATERn read must return.
  logic [3:0][3:0] fill;
  logic [3:0][7:0] expected_water;

  always_ff @(posedge clk) begin
    int step;
    for (int lane = 0; lane < 4; lane++) begin
      step = $urandom_range(0, 3);
      if (fill[lane] > 4'd8)
        fill[lane] <= 4'd4;
      else if (step == 0 && fill[lane] != 4'd0)
        fill[lane] <= fill[lane] - 4'd1;
      else if (step == 1 && fill[lane] != 4'd8)
        fill[lane] <= fill[lane] + 4'd1;
      if (rst || watermark_restart[lane]) begin
        expected_water[lane] <= {fill_high[lane], fill_low[lane]};
        fill_low[lane]       <= fill[lane];
        fill_high[lane]      <= fill[lane];
      end else begin
        fill_low[lane]       <= (fill[lane] < fill_low[lane]) ? fill[lane] : fill_low[lane];
        fill_high[lane]      <= (fill[lane] > fill_high[lane]) ? fill[lane] : fill_high[lane];
      end
    end
  end

  // Restart pulses are one cycle long and only on reads of WATERn
  int restarts = 0;

  always_ff @(posedge clk) begin
    if (watermark_restart != '0)
      restarts <= restarts + $countones(watermark_restart);
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  task automatic access(input logic [11:0] address, input logic write, input logic [31:0] data,
                        output logic [31:0] read_data);
    logic [31:0] first_seen;
    reg_addr  = address;
    reg_write = write;
    reg_wdata = data;
    #2.1;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    first_seen = reg_rdata;

    // The bundle may change once reg_ack is high
    reg_addr  = ~address;
    reg_write = ~write;
    reg_wdata = ~data;
    #(1.7 + $urandom_range(0, 8) * 1.7);
    check(reg_rdata === first_seen, $sformatf("reg_rdata held while reg_ack high at 0x%03h", address));
    read_data = reg_rdata;
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    #(0.1 + $urandom_range(0, 5) * 0.9);
  endtask

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(address, 1'b0, '0, value);
    check(value === expected, $sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    access(address, 1'b1, data, value);
  endtask

  // Events: 0 sector sent, 1 overrun, 2 slip of actuator 0, 3 of actuator 1
  task automatic pulse(input int event_kind, input int count);
    repeat (count) begin
      @(negedge clk);
      sector_sent = (event_kind == 0);
      overrun     = (event_kind == 1);
      slip        = {event_kind == 3, event_kind == 2};
      @(negedge clk);
      sector_sent = 1'b0;
      overrun     = 1'b0;
      slip        = '0;
    end
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst = 1'b1;
    repeat (5) @(negedge clk);
    rst = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [11:0] reset_addresses [18] = '{12'h000, 12'h001, 12'h002, 12'h003, 12'h004, 12'h010, 12'h011,
                                        12'h012, 12'h013, 12'h030, 12'h031, 12'h032, 12'h033, 12'h034,
                                        12'h005, 12'h014, 12'h024, 12'hFFF};
  logic [31:0] reset_values [18] = '{32'h4C44_0060, 32'h0000_000B, 32'h0000_0306, 32'h0000_0100,
                                     32'h0000_1512, 32'h0003_4404, 32'h0003_4404, 32'h0002_2662,
                                     32'h0002_2662, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
                                     32'h0000_012A, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
                                     32'h0000_0000, 32'h0000_0000};

  initial begin
    logic [31:0] value;
    int          restarts_before;

    repeat (6) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // Reset values
    for (int index = 0; index < 18; index++)
      expect_read(reset_addresses[index], reset_values[index]);
    check(actuator_enable == 2'b11 && !early_stop && locator_enable, "CONTROL outputs at reset");
    check(iteration_limit == 4'd6 && locator_rounds == 2'd3 && threshold == 13'h100, "DECODE and THRESHOLD outputs at reset");
    check(iteration_pages == 8'd18 && round_pages == 8'd21, "BUDGET outputs at reset");
    check(offset[1] == 5'd4 && weight0[1] == 4'd4 && weight1[1] == 4'd4 && shift[1] == 3'd3, "COMBINE1 outputs at reset");
    check(taps[0] == 16'h2662 && llr_shift[0] == 3'd2, "TARGET0 outputs at reset");

    // Write and read back, with every bit set to find the fields
    write_register(12'h001, 32'hFFFF_FFF6);
    expect_read(12'h001, 32'h0000_0006);
    check(actuator_enable == 2'b10 && early_stop && !locator_enable, "CONTROL outputs after write");
    write_register(12'h002, 32'hFFFF_FFFA);
    expect_read(12'h002, 32'h0000_030A);
    write_register(12'h002, 32'h0000_0100);
    expect_read(12'h002, 32'h0000_0101);
    check(iteration_limit == 4'd1 && locator_rounds == 2'd1, "an iteration limit of 0 reads as 1");
    write_register(12'h003, 32'hFFFF_FFFF);
    expect_read(12'h003, 32'h0000_1FFF);
    write_register(12'h004, 32'hABCD_2A19);
    expect_read(12'h004, 32'h0000_2A19);
    check(iteration_pages == 8'h19 && round_pages == 8'h2A, "BUDGET outputs after write");
    write_register(12'h010, 32'hFFFF_FFFF);
    expect_read(12'h010, 32'h0007_FF1F);
    write_register(12'h011, 32'h0005_7B1E);
    expect_read(12'h011, 32'h0005_7B1E);
    check(offset[1] == 5'd30 && weight0[1] == 4'd11 && weight1[1] == 4'd7 && shift[1] == 3'd5, "COMBINE1 outputs after write");
    check(offset[0] == 5'd31 && weight0[0] == 4'd15, "COMBINE0 outputs after write");
    write_register(12'h012, 32'h0001_8F7A);
    write_register(12'h013, 32'hFFFF_FFFF);
    expect_read(12'h012, 32'h0001_8F7A);
    expect_read(12'h013, 32'h0007_FFFF);
    check(taps[0] == 16'h8F7A && llr_shift[0] == 3'd1 && taps[1] == 16'hFFFF, "TARGET outputs after write");

    // Read-only and unused addresses ignore writes
    write_register(12'h000, 32'h1234_5678);
    write_register(12'h031, 32'h1234_5678);
    write_register(12'h033, 32'h1234_5678);
    write_register(12'h005, 32'h1234_5678);
    expect_read(12'h000, 32'h4C44_0060);
    expect_read(12'h031, 32'h0000_0000);
    expect_read(12'h005, 32'h0000_0000);

    // FREE follows the LLR store
    free_pages = 9'd77;
    expect_read(12'h033, 32'd77);

    // Counters
    pulse(0, 3);
    pulse(1, 2);
    @(negedge clk);
    busy = 1'b1;
    repeat (1000) @(negedge clk);
    busy = 1'b0;
    expect_read(12'h031, 32'd3);
    expect_read(12'h032, 32'd1000);
    expect_read(12'h034, 32'd2);

    // STATUS: slip is write-one-to-clear, overflow follows its lane
    pulse(3, 1);
    overflow = 4'b1010;
    expect_read(12'h030, 32'h0000_002A);
    write_register(12'h030, 32'h0000_0001);
    expect_read(12'h030, 32'h0000_002A);
    write_register(12'h030, 32'hFFFF_FFFF);
    expect_read(12'h030, 32'h0000_0028);
    overflow = 4'b0000;
    pulse(2, 1);
    expect_read(12'h030, 32'h0000_0001);
    write_register(12'h030, 32'h0000_0001);
    expect_read(12'h030, 32'h0000_0000);

    // Watermarks: each read returns the pair since the previous restart
    restarts_before = restarts;
    for (int round = 0; round < 64; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane != 0 && round % 16 != 0)
          continue;
        access(12'h020 + 12'(lane), 1'b0, '0, value);
        check(value === {24'd0, expected_water[lane]},
              $sformatf("WATER%0d gave 0x%08h, expected 0x%08h", lane, value, expected_water[lane]));
      end
    end
    write_register(12'h021, 32'hFFFF_FFFF);
    check(restarts - restarts_before == 76, $sformatf("%0d restart pulses for 76 WATERn reads", restarts - restarts_before));

    // A core reset during an access: reg_ack stays low, the registers return
    // to their reset values and the request still high is taken as a new one
    reg_addr  = 12'h002;
    reg_write = 1'b0;
    #2.1;
    reg_req = 1'b1;
    @(negedge clk);
    @(negedge clk);
    rst = 1'b1;
    for (int cycle = 0; cycle < 6; cycle++) begin
      @(negedge clk);
      check(reg_ack === 1'b0, "reg_ack low in reset");
    end
    rst = 1'b0;
    wait (reg_ack === 1'b1);
    check(reg_rdata === 32'h0000_0306, $sformatf("request across the reset read 0x%08h", reg_rdata));
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    expect_read(12'h032, 32'd0);
    expect_read(12'h011, 32'h0003_4404);

    // A request raised in the first cycle after a reset
    core_reset();
    expect_read(12'h000, 32'h4C44_0060);

    $display("reg_port: %0d checks, %0d failed", checks, failures);
    if (failures != 0)
      $fatal(1, "reg_port unit test failed");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "reg_port unit test timed out");
  end

endmodule
