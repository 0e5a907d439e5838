// ----------------------------------------------------------------------------
// pasilla_ldpc_tb_lane.sv
// Lane clock, reset and word player for the testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module pasilla_ldpc_tb_lane #(
  parameter int LINES = 262144
) (
  output logic        clock   = 1'b0,
  output logic        reset_n = 1'b0,
  output logic        valid   = 1'b0,
  output logic        sync    = 1'b0,
  output logic [23:0] data    = 24'd0
);

  // ==========================================================================
  // Settings written by the testbench
  // ==========================================================================

  real    period_ns = 1.333;
  real    phase_ns  = 0.0;
  real    high_ns   = 0.5;
  bit     running   = 1'b0;
  bit     playing   = 1'b0;
  bit     paced     = 1'b0;
  longint available = 0;

  // ==========================================================================
  // Player state
  // ==========================================================================

  logic [31:0] words [LINES];
  int          length     = 0;
  int          index      = 0;
  longint      edges      = 0;
  int          burst      = 0;
  bit          burst_mark = 1'b0;
  logic [23:0] noise      = 24'h5A3C96;
  int          run        = 0;

  // ==========================================================================
  // Vector file
  // ==========================================================================

  // A line that reads back as all ones was never written, so it marks the end.
  task automatic load(input string path, output int count);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      count = -1;
      return;
    end
    $fclose(file);
    foreach (words[line]) words[line] = '1;
    $readmemh(path, words);
    count = 0;
    while (count < LINES && words[count] != '1) count++;
    length = count;
    index  = 0;
  endtask

  function automatic bit format_error();
    for (int line = 0; line < length; line++)
      if (words[line][31:26] != 6'd0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int find_mark(int number);
    int seen = 0;
    for (int line = 0; line < length; line++) begin
      if (words[line][25] && words[line][24]) begin
        if (seen == number) return line;
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic bit valid_run(int first, int count);
    for (int line = first; line < first + count; line++)
      if (line >= length || !words[line][25]) return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Clock
  // ==========================================================================

  // Edges are placed on an absolute time line so that rounding to the
  // picosecond does not pile up over a long run. The clock is high for
  // 0.5 ns and words change on its falling edge, which lies inside the
  // 100 to 600 ps input window and costs the simulator no extra time step.
  // Clearing running parks the clock low after the current cycle, because
  // every lane edge costs simulation time even on an idle lane. A clock
  // that starts again takes its phase from that time.
  initial begin
    real edge_ns;
    wait (running);
    edge_ns = $realtime + phase_ns;
    forever begin
      #(edge_ns - $realtime);
      clock = 1'b1;
      #(high_ns);
      clock = 1'b0;
      edge_ns = edge_ns + period_ns;
      if (!running) begin
        wait (running);
        edge_ns = $realtime + phase_ns;
      end
    end
  end

  // ==========================================================================
  // Word player
  // ==========================================================================

  always @(posedge clock) edges++;

  // A paced lane plays a line only once the track has delivered it
  // (available), and idles with valid low in between.
  always @(negedge clock) begin
    if (burst > 0) begin
      noise = {noise[22:0], noise[23] ^ noise[22] ^ noise[21] ^ noise[16]};
      valid = 1'b1;
      sync  = burst_mark;
      data  = noise;
      burst_mark = 1'b0;
      burst--;
    end else if (playing && index < length && (!paced || index < available)) begin
      valid = words[index][25];
      sync  = words[index][24];
      data  = words[index][23:0];
      index++;
    end else begin
      valid = 1'b0;
      sync  = 1'b0;
      data  = 24'd0;
    end
  end

  task automatic wait_index(input int target);
    while (index < target) @(posedge clock);
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(posedge clock);
  endtask

  // End the stream at the current line
  task automatic cut();
    length = index;
  endtask

  // Park the clock once the stream has been played. A park left waiting
  // from an earlier run of a sequence does nothing.
  task automatic park();
    int began;
    began = run;
    wait_index(length);
    wait_edges(8);
    if (run == began) running = 1'b0;
  endtask

  // Back to the state at time zero for the next run of a sequence. The
  // clock stops low after its current cycle.
  task automatic clear();
    run++;
    running    = 1'b0;
    playing    = 1'b0;
    paced      = 1'b0;
    available  = 0;
    period_ns  = 1.333;
    phase_ns   = 0.0;
    length     = 0;
    index      = 0;
    edges      = 0;
    burst      = 0;
    burst_mark = 1'b0;
    noise      = 24'h5A3C96;
    valid      = 1'b0;
    sync       = 1'b0;
    data       = 24'd0;
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  task automatic pulse_reset(input real width_ns);
    reset_n = 1'b0;
    #(width_ns);
    reset_n = 1'b1;
  endtask

endmodule
