// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift test of the stitched netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  CHAINS           = 32;
  localparam int  FIT_BITS_MIN     = 64;
  localparam real SCAN_HALF_NS     = 5.0;
  localparam real FUNCTION_HALF_NS = 3.5;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         scan_clk  = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en   = 1'b1;
  logic [31:0]  scan_in   = 32'd0;
  logic [31:0]  scan_out;

  logic         core_clk  = 1'b0;
  logic [3:0]   rclk      = 4'd0;
  logic         core_rst_n = 1'b0;
  logic [3:0]   lane_rst_n = 4'd0;

  logic [127:0] bm_data;
  logic [15:0]  bm_status;
  logic         bm_valid;
  logic [31:0]  reg_rdata;
  logic         reg_ack;

  pasilla_ldpc dut (
    .rclk0       (rclk[0]),
    .lane0_data  (24'd0),
    .lane0_valid (1'b0),
    .lane0_sync  (1'b0),
    .lane0_rst_n (lane_rst_n[0]),
    .rclk1       (rclk[1]),
    .lane1_data  (24'd0),
    .lane1_valid (1'b0),
    .lane1_sync  (1'b0),
    .lane1_rst_n (lane_rst_n[1]),
    .rclk2       (rclk[2]),
    .lane2_data  (24'd0),
    .lane2_valid (1'b0),
    .lane2_sync  (1'b0),
    .lane2_rst_n (lane_rst_n[2]),
    .rclk3       (rclk[3]),
    .lane3_data  (24'd0),
    .lane3_valid (1'b0),
    .lane3_sync  (1'b0),
    .lane3_rst_n (lane_rst_n[3]),
    .core_clk    (core_clk),
    .scan_clk    (scan_clk),
    .bm_data     (bm_data),
    .bm_status   (bm_status),
    .bm_valid    (bm_valid),
    .bm_ready    (1'b0),
    .reg_addr    (12'd0),
    .reg_wdata   (32'd0),
    .reg_write   (1'b0),
    .reg_req     (1'b0),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // The functional clocks run at another period, so that a clock mux left
  // on its functional input breaks the shift instead of stopping it.
  always #(FUNCTION_HALF_NS) begin
    core_clk = ~core_clk;
    rclk     = ~rclk;
  end

  // ==========================================================================
  // Expected chains
  // ==========================================================================

  // One line a chain: index, length in flops and polarity (1 where the
  // output is the complement of the input). A length of 0 stands for a chain
  // whose structure could not be traced.
  int  length   [CHAINS];
  bit  inverted [CHAINS];
  bit  listed   [CHAINS];
  int  margin;
  int  cycles;
  int  seed;

  task automatic read_chains(string path);
    int    file;
    string line;
    int    chain, flops, polarity;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open the chain list %s", path);
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %d", chain, flops, polarity) != 3 || chain < 0 || chain >= CHAINS)
        $fatal(1, "unreadable chain line: %s", line);
      length[chain]   = flops;
      inverted[chain] = polarity[0];
      listed[chain]   = 1'b1;
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic [CHAINS-1:0] applied  [];
  logic [CHAINS-1:0] observed [];

  // Bit t of scan_out is sampled before edge t, so a chain of n flops shows
  // the bit applied at edge t - n.
  task automatic shift();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      observed[cycle] = scan_out;
      applied[cycle]  = $urandom();
      scan_in         = applied[cycle];
      #(SCAN_HALF_NS) scan_clk = 1'b1;
      #(SCAN_HALF_NS) scan_clk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Bits of a chain that differ from the input delayed and maybe inverted,
  // counted up to the limit
  function automatic int differences(int chain, int delay, bit invert, int limit);
    int count = 0;
    for (int cycle = delay; cycle < cycles && count < limit; cycle++)
      if (observed[cycle][chain] !== (applied[cycle - delay][chain] ^ invert))
        count++;
    return count;
  endfunction

  function automatic string polarity_name(bit invert);
    if (invert)
      return "inverted";
    return "same";
  endfunction

  function automatic string fit(int chain);
    for (int delay = 1; delay <= cycles - FIT_BITS_MIN; delay++)
      for (int invert = 0; invert < 2; invert++)
        if (differences(chain, delay, invert[0], 1) == 0)
          return $sformatf("shifts as %0d flops, %s", delay, polarity_name(invert[0]));
    return "fits no length";
  endfunction

  initial begin : run
    string path;
    string polarity;
    int    checked;
    int    count;
    int    failed;
    int    longest;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "give the chain list as +chains=FILE");
    if (!$value$plusargs("margin=%d", margin))
      margin = 300;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    read_chains(path);

    longest = 0;
    foreach (length[chain])
      if (length[chain] > longest)
        longest = length[chain];
    cycles   = longest + margin;
    applied  = new[cycles];
    observed = new[cycles];
    void'($urandom(seed));

    shift();

    failed = 0;
    foreach (length[chain]) begin
      polarity = polarity_name(inverted[chain]);
      checked  = cycles - length[chain];
      if (!listed[chain]) begin
        $display("FAIL chain %2d  not in the chain list, %s", chain, fit(chain));
        failed++;
      end else if (length[chain] == 0) begin
        $display("FAIL chain %2d  not traced, %s", chain, fit(chain));
        failed++;
      end else begin
        count = differences(chain, length[chain], inverted[chain], checked);
        if (count == 0) begin
          $display("PASS chain %2d  %5d flops  %-8s  %0d bits unchanged", chain, length[chain], polarity, checked);
        end else begin
          $display("FAIL chain %2d  %5d flops  %-8s  %0d of %0d bits differ, %s",
                   chain, length[chain], polarity, count, checked, fit(chain));
          failed++;
        end
      end
    end

    $display("shifted %0d cycles of scan_clk", cycles);
    if (failed != 0)
      $fatal(1, "SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    $display("SCAN SHIFT PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
