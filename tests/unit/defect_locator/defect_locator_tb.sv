// ----------------------------------------------------------------------------
// defect_locator_tb.sv
// Unit testbench of the sector controller and marking
// ----------------------------------------------------------------------------

module defect_locator_tb;

  localparam int SCANS  = 10;
  localparam int PAIRS  = 48;
  localparam int BLOCKS = 96;

  localparam logic [1:0] OP_DECODE  = 2'd0;
  localparam logic [1:0] OP_SCAN    = 2'd1;
  localparam logic [1:0] OP_EXTRACT = 2'd2;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic         ready_valid = 1'b0;
  logic         ready_ready;
  logic [2:0]   ready_slot = '0;
  logic         ready_actuator = 1'b0;
  logic [3:0]   ready_sequence = '0;
  logic [8:0]   free_pages = 9'd200;
  logic         command_valid;
  logic         command_ready = 1'b0;
  logic [1:0]   command_op;
  logic [2:0]   command_slot;
  logic         command_erase;
  logic [3:0]   command_limit;
  logic [3:0]   command_free;
  logic         command_early_stop;
  logic         iteration_admit;
  logic         done_valid = 1'b0;
  logic         done_converged = 1'b0;
  logic [3:0]   done_iterations = '0;
  logic         done_refused = 1'b0;
  logic         group_valid = 1'b0;
  logic [5:0]   group_pair = '0;
  logic [527:0] group_sums = '0;
  logic         map_valid;
  logic         map_ready = 1'b1;
  logic         map_write;
  logic [6:0]   map_block;
  logic [23:0]  map_write_data;
  logic [23:0]  map_read_data;
  logic         release_valid;
  logic [2:0]   release_slot;
  logic         result_valid;
  logic         result_ready = 1'b0;
  logic [2:0]   result_slot;
  logic [15:0]  result_status;
  logic [1:0]   results_ended;
  logic [3:0]   iteration_limit = 4'd6;
  logic [1:0]   locator_rounds = 2'd3;
  logic         early_stop = 1'b0;
  logic         locator_enable = 1'b1;
  logic [12:0]  threshold = 13'h100;
  logic [7:0]   iteration_pages = 8'd18;
  logic [7:0]   round_pages = 8'd21;

  defect_locator dut (.*);

  // --------------------------------------------------------------------------
  // Reference data
  // --------------------------------------------------------------------------

  logic [527:0] scan_sums [SCANS * PAIRS];
  logic [23:0]  scan_maps [SCANS * BLOCKS];

  initial begin
    string folder;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/scans.hex"}, scan_sums);
    $readmemh({folder, "/maps.hex"}, scan_maps);
  end

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // LLR store stand-in
  // --------------------------------------------------------------------------

  // The map answers reads two cycles after acceptance. No map access may
  // happen while a decode round applies the map.

  logic [23:0] map_memory [128];
  logic [23:0] read_pipe [2];
  int          map_percent = 100;
  int          free_low = 200;
  int          free_high = 200;
  logic [8:0]  free_before;
  logic        rst_before = 1'b1;
  logic        erase_round = 1'b0;
  int          release_count = 0;
  logic [2:0]  last_release;

  assign map_read_data = read_pipe[1];

  always @(posedge clk) begin
    read_pipe[1] <= read_pipe[0];
    read_pipe[0] <= 'x;
    if (!rst && map_valid && map_ready) begin
      if (map_block >= 7'(BLOCKS) || erase_round) begin
        $error("map access to block %0d (erase round %0d)", map_block, erase_round);
        errors++;
      end
      if (map_write) begin
        map_memory[map_block] <= map_write_data;
      end else begin
        read_pipe[0] <= map_memory[map_block];
      end
    end
    map_ready  <= ($urandom_range(99) < map_percent);
    free_pages <= 9'($urandom_range(free_high, free_low));
    free_before <= free_pages;
    rst_before  <= rst;
    if (!rst && !rst_before && iteration_admit != (free_before >= 9'(iteration_pages))) begin
      $error("iteration_admit %0d with %0d free pages", iteration_admit, free_before);
      errors++;
    end
    if (!rst && release_valid) begin
      release_count++;
      last_release = release_slot;
    end
  end

  initial begin
    for (int i = 0; i < 128; i++) begin
      map_memory[i] = 24'hA5_5A5A;
    end
  end

  // --------------------------------------------------------------------------
  // Decoder stand-in
  // --------------------------------------------------------------------------

  task automatic expect_command(input logic [1:0] op, input logic [2:0] slot, input logic erase,
                                input logic [3:0] free, input logic [3:0] limit, input logic early);
    int waited = 0;
    forever begin
      @(negedge clk);
      command_ready = ($urandom_range(1) == 1);
      if (command_valid && command_ready) begin
        break;
      end
      waited++;
      if (waited > 5000) begin
        $error("no command op %0d", op);
        errors++;
        $finish;
      end
    end
    if (command_op != op || command_slot != slot) begin
      $error("command op %0d slot %0d, expected op %0d slot %0d", command_op, command_slot, op, slot);
      errors++;
    end
    if (results_ended != 2'(op == OP_EXTRACT)) begin
      $error("results_ended %0d at command op %0d", results_ended, op);
      errors++;
    end
    if (op == OP_DECODE && (command_erase != erase || command_free != free
        || command_limit != limit || command_early_stop != early)) begin
      $error("decode command erase %0d free %0d limit %0d early %0d, expected %0d %0d %0d %0d",
             command_erase, command_free, command_limit, command_early_stop, erase, free, limit, early);
      errors++;
    end
    @(posedge clk);
    @(negedge clk);
    command_ready = 1'b0;
  endtask

  task automatic finish_operation(input logic converged, input logic [3:0] iterations, input logic refused);
    done_valid      = 1'b1;
    done_converged  = converged;
    done_iterations = iterations;
    done_refused    = refused;
    @(negedge clk);
    done_valid      = 1'b0;
    done_converged  = 1'bx;
    done_iterations = 'x;
    done_refused    = 1'bx;
  endtask

  // A decode round lasts at least one iteration of 1,152 cycles, so the map
  // clear of 96 writes always ends within the first round. Shorter rounds
  // keep the run fast.

  task automatic run_decode(input logic converged, input logic [3:0] iterations, input logic refused,
                            input int shortest);
    repeat ($urandom_range(300, shortest)) @(negedge clk);
    finish_operation(converged, iterations, refused);
  endtask

  task automatic run_scan(input int scan);
    repeat ($urandom_range(12, 3)) @(negedge clk);
    for (int pair = 0; pair < PAIRS; pair++) begin
      group_valid = 1'b1;
      group_pair  = 6'(pair);
      group_sums  = scan_sums[scan * PAIRS + pair];
      @(negedge clk);
      group_valid = 1'b0;
      group_sums  = 'x;
      repeat (3) @(negedge clk);
    end
    repeat (2) @(negedge clk);
    finish_operation(1'bx, 'x, 1'bx);
  endtask

  task automatic check_map(input int scan, input string when);
    int wrong = 0;
    for (int block = 0; block < BLOCKS; block++) begin
      logic [23:0] expected;
      expected = (scan < 0) ? 24'd0 : scan_maps[scan * BLOCKS + block];
      if (map_memory[block] != expected) begin
        if (wrong < 4) begin
          $error("%s: map block %0d is %h, expected %h", when, block, map_memory[block], expected);
        end
        wrong++;
      end
    end
    errors += wrong;
  endtask

  // --------------------------------------------------------------------------
  // Sectors
  // --------------------------------------------------------------------------

  // Each sector lists its decode rounds, the first one included. A round
  // gives its iterations, convergence, refusal and the scan that precedes
  // it. The expected status follows the outcome rules by hand.

  typedef struct {
    logic [2:0]  slot;
    logic        actuator;
    logic [3:0]  sequence_number;
    logic [3:0]  limit;
    logic [1:0]  rounds;
    logic        early;
    logic        locator;
    logic [12:0] threshold;
    int          free_low;
    int          free_high;
    int          map_percent;
    int          count;
    int          iterations[4];
    logic        converged[4];
    logic        refused[4];
    int          scan[4];
    logic        scan_refused;
    logic [14:0] status;
  } sector_t;

  function automatic logic [14:0] status_of(input logic actuator, input logic [3:0] sequence_number,
                                            input int rounds, input int iterations, input int code);
    return {actuator, sequence_number, 2'(rounds), 4'(iterations), 4'(code)};
  endfunction

  sector_t sectors[$];

  task automatic add(input logic [2:0] slot, input logic actuator, input logic [3:0] sequence_number,
                     input logic [3:0] limit, input logic [1:0] rounds, input logic early, input logic locator,
                     input int count, input int iterations[4], input logic converged[4],
                     input logic refused[4], input int scan[4], input logic scan_refused,
                     input int status_rounds, input int status_iterations, input int code);
    sector_t entry;
    entry.slot            = slot;
    entry.actuator        = actuator;
    entry.sequence_number = sequence_number;
    entry.limit           = limit;
    entry.rounds          = rounds;
    entry.early           = early;
    entry.locator         = locator;
    entry.threshold       = 13'h100;
    entry.free_low        = (count == 1 && !scan_refused) ? 0 : 100;
    entry.free_high       = (count == 1 && !scan_refused) ? 511 : 300;
    entry.map_percent     = 100;
    entry.count           = count;
    entry.iterations      = iterations;
    entry.converged       = converged;
    entry.refused         = refused;
    entry.scan            = scan;
    entry.scan_refused    = scan_refused;
    entry.status          = status_of(actuator, sequence_number, status_rounds, status_iterations, code);
    sectors.push_back(entry);
  endtask

  task automatic run_sector(input sector_t entry);
    logic [3:0] limit;
    int         releases;

    // hand the sector over
    free_low    = entry.free_low;
    free_high   = entry.free_high;
    map_percent = entry.map_percent;
    @(negedge clk);
    ready_valid     = 1'b1;
    ready_slot      = entry.slot;
    ready_actuator  = entry.actuator;
    ready_sequence  = entry.sequence_number;
    iteration_limit = entry.limit;
    locator_rounds  = entry.rounds;
    early_stop      = entry.early;
    locator_enable  = entry.locator;
    threshold       = entry.threshold;
    while (!ready_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    ready_valid     = 1'b0;
    ready_slot      = 'x;
    iteration_limit = 4'($urandom);
    locator_rounds  = 2'($urandom);
    early_stop      = 1'($urandom);
    locator_enable  = 1'($urandom);
    threshold       = 13'($urandom);
    limit           = (entry.limit == 4'd0) ? 4'd1 : entry.limit;
    releases        = release_count;

    // rounds
    for (int round = 0; round < entry.count; round++) begin
      if (round > 0) begin
        expect_command(OP_SCAN, entry.slot, 1'b0, 4'd0, 4'd0, 1'b0);
        run_scan(entry.scan[round]);
      end
      expect_command(OP_DECODE, entry.slot, round > 0, (round > 0) ? 4'd0 : 4'd6, limit, entry.early);
      if (round > 0) begin
        check_map(entry.scan[round], $sformatf("sector %0d round %0d", entry.sequence_number, round));
        erase_round = 1'b1;
      end
      if (entry.scan_refused && round == entry.count - 1) begin
        free_low  = 0;
        free_high = 20;
      end
      run_decode(entry.converged[round], 4'(entry.iterations[round]), entry.refused[round],
                 (round == 0) ? 200 : 20);
      erase_round = 1'b0;
      if (round == 0) begin
        check_map(-1, $sformatf("sector %0d cleared", entry.sequence_number));
      end
    end

    // extraction, release and result
    expect_command(OP_EXTRACT, entry.slot, 1'b0, 4'd0, 4'd0, 1'b0);
    if (release_count != releases + 1 || last_release != entry.slot) begin
      $error("sector %0d: %0d releases, last slot %0d", entry.sequence_number, release_count - releases, last_release);
      errors++;
    end
    repeat (192) @(negedge clk);
    finish_operation(1'bx, 'x, 1'bx);
    free_low  = entry.free_low;
    free_high = entry.free_high;
    forever begin
      @(negedge clk);
      result_ready = ($urandom_range(2) == 0);
      if (result_valid && result_ready) begin
        break;
      end
    end
    if (result_slot != entry.slot || result_status != {1'b0, entry.status}) begin
      $error("sector %0d: result slot %0d status %h, expected slot %0d status %h",
             entry.sequence_number, result_slot, result_status, entry.slot, {1'b0, entry.status});
      errors++;
    end
    @(negedge clk);
    result_ready = 1'b0;
    if (results_ended != 2'd0) begin
      $error("sector %0d: results_ended %0d after the result was taken", entry.sequence_number, results_ended);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Test list
  // --------------------------------------------------------------------------

  initial begin
    static int   no_scan[4] = '{0, 0, 0, 0};
    static logic none[4]    = '{1'b0, 1'b0, 1'b0, 1'b0};

    // model sectors failing three rounds, one with many partial blocks under a stalling map port
    add(3'd1, 1'b0, 4'd3, 4'd6, 2'd3, 1'b0, 1'b1, 4, '{6, 6, 6, 6}, none, none, '{0, 0, 1, 2}, 1'b0, 3, 6, 1);
    add(3'd2, 1'b1, 4'd5, 4'd6, 2'd3, 1'b0, 1'b1, 1, '{3, 0, 0, 0}, '{1'b1, 1'b0, 1'b0, 1'b0}, none, no_scan, 1'b0, 0, 3, 0);
    add(3'd4, 1'b1, 4'd6, 4'd6, 2'd3, 1'b0, 1'b1, 4, '{6, 6, 6, 6}, none, none, '{0, 3, 4, 5}, 1'b0, 3, 6, 1);
    sectors[2].map_percent = 100;

    // patterned sector, every block read back in its second round, marks at the sector ends
    add(3'd0, 1'b0, 4'd4, 4'd9, 2'd3, 1'b0, 1'b1, 4, '{9, 9, 9, 4}, '{1'b0, 1'b0, 1'b0, 1'b1}, none, '{0, 6, 7, 8}, 1'b0, 3, 4, 0);

    // raised threshold
    add(3'd5, 1'b1, 4'd1, 4'd6, 2'd1, 1'b0, 1'b1, 2, '{6, 6, 0, 0}, none, none, '{0, 9, 0, 0}, 1'b0, 1, 6, 1);
    sectors[sectors.size() - 1].threshold = 13'h180;

    // budget refusals
    add(3'd3, 1'b0, 4'd5, 4'd6, 2'd3, 1'b0, 1'b1, 1, '{6, 0, 0, 0}, none, none, no_scan, 1'b1, 0, 6, 2);
    add(3'd5, 1'b1, 4'd7, 4'd6, 2'd3, 1'b0, 1'b1, 2, '{6, 0, 0, 0}, none, '{1'b0, 1'b1, 1'b0, 1'b0}, '{0, 0, 0, 0}, 1'b0, 0, 6, 2);
    add(3'd1, 1'b1, 4'd8, 4'd10, 2'd3, 1'b0, 1'b1, 1, '{7, 0, 0, 0}, none, '{1'b1, 1'b0, 1'b0, 1'b0}, no_scan, 1'b0, 0, 7, 2);
    add(3'd2, 1'b0, 4'd9, 4'd6, 2'd3, 1'b1, 1'b1, 2, '{6, 2, 0, 0}, none, '{1'b0, 1'b1, 1'b0, 1'b0}, '{0, 0, 0, 0}, 1'b0, 1, 2, 2);
    add(3'd3, 1'b1, 4'd9, 4'd15, 2'd3, 1'b0, 1'b1, 1, '{7, 0, 0, 0}, '{1'b1, 1'b0, 1'b0, 1'b0}, '{1'b1, 1'b0, 1'b0, 1'b0}, no_scan, 1'b0, 0, 7, 0);

    // locator off, no rounds programmed, iteration limit 0
    add(3'd4, 1'b0, 4'd10, 4'd6, 2'd3, 1'b0, 1'b0, 1, '{6, 0, 0, 0}, none, none, no_scan, 1'b0, 0, 6, 1);
    add(3'd5, 1'b0, 4'd11, 4'd6, 2'd0, 1'b0, 1'b1, 1, '{6, 0, 0, 0}, none, none, no_scan, 1'b0, 0, 6, 1);
    add(3'd0, 1'b1, 4'd15, 4'd0, 2'd1, 1'b1, 1'b1, 2, '{1, 1, 0, 0}, '{1'b0, 1'b1, 1'b0, 1'b0}, none, '{0, 0, 0, 0}, 1'b0, 1, 1, 0);

    // the first model sector again under map stalls and a new threshold latch
    add(3'd2, 1'b0, 4'd12, 4'd6, 2'd3, 1'b0, 1'b1, 4, '{6, 6, 6, 6}, none, none, '{0, 0, 1, 2}, 1'b0, 3, 6, 1);
    sectors[sectors.size() - 1].map_percent = 60;

    repeat (5) @(negedge clk);
    rst = 1'b0;
    foreach (sectors[n]) begin
      run_sector(sectors[n]);
    end
    repeat (20) @(negedge clk);

    $display("defect_locator: %0d sectors, %0d cycles, %0d errors", sectors.size(), cycle, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
