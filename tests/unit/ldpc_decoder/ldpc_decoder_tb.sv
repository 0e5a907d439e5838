// ----------------------------------------------------------------------------
// ldpc_decoder_tb.sv
// Decoder unit testbench with an LLR store stand-in
// ----------------------------------------------------------------------------

module ldpc_decoder_tb;

  localparam int MAX_CASES    = 8;
  localparam int MAX_COMMANDS = 32;
  localparam int WATCHDOG     = 40000;

  // --------------------------------------------------------------------------
  // Clock, reset and device
  // --------------------------------------------------------------------------

  logic clk         = 1'b0;
  logic rst         = 1'b1;
  logic test_enable = 1'b0;

  always #1 clk = ~clk;

  logic         command_valid;
  logic         command_ready;
  logic [1:0]   command_op;
  logic [2:0]   command_slot;
  logic         command_erase;
  logic [3:0]   command_limit;
  logic [3:0]   command_free;
  logic         command_early_stop;
  logic         iteration_admit;
  logic         done_valid;
  logic         done_converged;
  logic [3:0]   done_iterations;
  logic         done_refused;
  logic         group_valid;
  logic [5:0]   group_pair;
  logic [527:0] group_sums;
  logic         hard_valid;
  logic [2:0]   hard_slot;
  logic [5:0]   hard_pair;
  logic [767:0] hard_bits;
  logic         read_valid;
  logic [2:0]   read_slot;
  logic [6:0]   read_block;
  logic [1:0]   read_subword;
  logic         read_erase;
  logic [383:0] read_data;
  logic         busy;

  ldpc_decoder u_decoder (.*);

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  // command line: {case, op, slot, erase, limit, free, early_stop, admit cycles}
  logic [383:0] llr_memory [MAX_CASES*384];
  logic [23:0]  map_memory [MAX_CASES*96];
  logic [47:0]  commands   [MAX_COMMANDS];
  string        folder;
  int           results;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "no +cases folder");
    end
    $readmemh({folder, "/llr.hex"}, llr_memory);
    $readmemh({folder, "/map.hex"}, map_memory);
    for (int index = 0; index < MAX_COMMANDS; index++) begin
      commands[index] = '1;
    end
    $readmemh({folder, "/commands.hex"}, commands);
    results = $fopen({folder, "/results.txt"}, "w");
  end

  // --------------------------------------------------------------------------
  // LLR store stand-in
  // --------------------------------------------------------------------------

  // read_data arrives five cycles after read_valid. Between reads it carries
  // -8 in every lane, which no LLR takes, so a late or early capture shows.
  int           active_case;
  logic [383:0] llr_pipe [1:5];
  logic [383:0] llr_word;

  always_comb begin
    llr_word = llr_memory[active_case*384 + 4*int'(read_block) + int'(read_subword)];
    if (read_erase) begin
      for (int lane = 0; lane < 96; lane++) begin
        if (map_memory[active_case*96 + int'(read_block)][lane/4]) begin
          llr_word[4*lane +: 4] = 4'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    llr_pipe[1] <= read_valid ? llr_word : {96{4'h8}};
    for (int stage = 2; stage <= 5; stage++) begin
      llr_pipe[stage] <= llr_pipe[stage-1];
    end
  end

  assign read_data = llr_pipe[5];

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  int         cycle           = 0;
  int         last_word_cycle = -10;
  int         busy_cycles     = 0;
  int         errors          = 0;
  logic [2:0] accepted_slot   = 3'd0;
  logic       accepted_erase  = 1'b0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && $isunknown({command_ready, done_valid, busy, read_valid, hard_valid, group_valid})) begin
      $display("ERROR unknown control output in cycle %0d", cycle);
      errors <= errors + 1;
    end
    if (busy) begin
      busy_cycles <= busy_cycles + 1;
    end
    if (!rst && read_valid && read_slot != accepted_slot) begin
      $display("ERROR read_slot %0d, expected %0d", read_slot, accepted_slot);
      errors <= errors + 1;
    end
    if (!rst && read_valid && read_erase != accepted_erase) begin
      $display("ERROR read_erase %0d in cycle %0d, the command was accepted with %0d", read_erase, cycle,
               accepted_erase);
      errors <= errors + 1;
    end
    if (!rst && (hard_valid || group_valid)) begin
      if (cycle - last_word_cycle < 4) begin
        $display("ERROR result words %0d cycles apart", cycle - last_word_cycle);
        errors <= errors + 1;
      end
      last_word_cycle <= cycle;
    end
    if (!rst && hard_valid) begin
      if (hard_slot != accepted_slot) begin
        $display("ERROR hard_slot %0d, expected %0d", hard_slot, accepted_slot);
        errors <= errors + 1;
      end
      $fdisplay(results, "hard %0d %h", hard_pair, hard_bits);
    end
    if (!rst && group_valid) begin
      $fdisplay(results, "group %0d %h", group_pair, group_sums);
    end
  end

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  int admit_cycles;
  int start_cycle;
  int start_busy;

  assign iteration_admit = (cycle - start_cycle) < admit_cycles;

  task automatic present(input logic [47:0] line);
    command_op         = line[41:40];
    command_slot       = line[38:36];
    command_erase      = line[32];
    command_limit      = line[31:28];
    command_free       = line[27:24];
    command_early_stop = line[20];
    command_valid      = 1'b1;
  endtask

  // Inputs change on the falling edge, away from the registers' edge. Each
  // command is followed at once by the next one, with command_valid high, so
  // the fields change while the decoder is busy and the next command is
  // accepted in the cycle of done_valid.
  initial begin
    command_valid      = 1'b0;
    command_op         = 2'd0;
    command_slot       = 3'd0;
    command_erase      = 1'b0;
    command_limit      = 4'd1;
    command_free       = 4'd0;
    command_early_stop = 1'b0;
    active_case        = 0;
    admit_cycles       = 0;
    start_cycle        = 0;
    start_busy         = 0;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    for (int index = 0; index < MAX_COMMANDS && commands[index] != '1; index++) begin
      logic [47:0] line;
      line = commands[index];
      if (index == 0) begin
        present(line);
      end

      // Accept on the next rising edge
      while (!command_ready) begin
        @(negedge clk);
      end
      active_case    = int'(line[47:44]);
      admit_cycles   = int'(line[15:0]);
      accepted_slot  = line[38:36];
      accepted_erase = line[32];
      start_cycle    = cycle + 1;
      start_busy     = busy_cycles;
      @(negedge clk);

      // Next command queued
      if (index + 1 < MAX_COMMANDS && commands[index + 1] != '1) begin
        present(commands[index + 1]);
      end else begin
        command_valid = 1'b0;
      end

      while (!done_valid) begin
        @(negedge clk);
        if (cycle - start_cycle > WATCHDOG) begin
          $fatal(1, "command %0d never finished", index);
        end
      end
      $fdisplay(results, "done %0d %0d %0d %0d %0d", index, done_iterations, done_converged, done_refused,
                busy_cycles - start_busy);
    end

    $fdisplay(results, "errors %0d", errors);
    $fclose(results);
    $finish;
  end

endmodule
