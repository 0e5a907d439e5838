// ----------------------------------------------------------------------------
// ldpc_control.sv
// Decoder schedule, bank access and stopping rule
// ----------------------------------------------------------------------------

module ldpc_control (
  input  logic       clk,
  input  logic       rst,

  // commands
  input  logic       command_valid,
  output logic       command_ready,
  input  logic [1:0] command_op,
  input  logic [2:0] command_slot,
  input  logic       command_erase,
  input  logic [3:0] command_limit,
  input  logic [3:0] command_free,
  input  logic       command_early_stop,
  input  logic       iteration_admit,
  output logic       done_valid,
  output logic       done_converged,
  output logic [3:0] done_iterations,
  output logic       done_refused,
  output logic       busy,

  // LLR reads
  output logic       read_valid,
  output logic [2:0] read_slot,
  output logic [6:0] read_block,
  output logic [1:0] read_subword,
  output logic       read_erase,

  // posterior banks
  output logic [1:0] post_enable,
  output logic [1:0] post_write,
  output logic [7:0] post_address0,
  output logic [7:0] post_address1,

  // read path
  output logic       read_bank,
  output logic       extract_capture,
  output logic       llr_select,
  output logic       result_valid,
  output logic       result_scan,
  output logic [6:0]  forward_shift,
  output logic [10:0] forward_select,

  // check-node units
  output logic       old_load,
  output logic       old_fresh,
  output logic [4:0] old_edge,
  output logic       q_valid,
  output logic       q_first,
  output logic       q_last,
  output logic       m_first,
  output logic       m_last,
  output logic [4:0] m_edge,
  output logic       r_wide,
  output logic [4:0] r_edge,
  output logic       p_valid,
  output logic [6:0]  inverse_shift,
  output logic [10:0] inverse_select,
  input  logic       read_fail_any,
  input  logic       write_fail_any,

  output logic [11:0][3:0] q_phase,

  // check banks
  output logic [1:0]  check_enable,
  output logic [1:0]  check_write,
  output logic [7:0]  check_address0,
  output logic [7:0]  check_address1,
  output logic        check_read_bank,
  output logic [3:0]  next_load,
  output logic        sign_load,
  output logic [5:0]  write_select
);

  localparam logic [1:0] OP_DECODE  = 2'd0;
  localparam logic [1:0] OP_SCAN    = 2'd1;
  localparam logic [1:0] OP_EXTRACT = 2'd2;

  // One-hot digits of a rotation inside a slice, b = d0 + 3 d1 + 9 d2 + 27 d3,
  // for the first stage of a rotator: d0 in bits 2:0, d1 in 5:3, d2 in 8:6
  // and d3 in 10:9. Their registers hold the complement, so that the
  // rotators' selects take the flop outputs straight.
  function automatic logic [10:0] rotation_digits(input logic [4:0] offset);
    logic [4:0]  remainder;
    logic [1:0]  digit [0:3];
    logic [10:0] result;
    digit[3]  = (offset >= 5'd27) ? 2'd1 : 2'd0;
    remainder = (offset >= 5'd27) ? offset - 5'd27 : offset;
    digit[2]  = 2'(remainder / 5'd9);
    digit[1]  = 2'((remainder % 5'd9) / 5'd3);
    digit[0]  = 2'(remainder % 5'd3);
    result    = '0;
    for (int place = 0; place < 4; place++) begin
      for (int value = 0; value < 3; value++) begin
        if (3 * place + value < 11) begin
          result[3*place+value] = digit[place] == 2'(value);
        end
      end
    end
    return result;
  endfunction

  // Stages are named by the cycle in which they hold a read, counted from
  // the macro read of that read (cycle c):
  //   issue cursor       c-7    LLR read request   c-4
  //   macro read         c      bank select        c+2
  //   forward rotator    c+3    Q stage            c+5
  //   minimum search     c+6    R stage            c+d+6
  //   P stage            c+d+7  inverse rotator    c+d+8
  //   write register     c+d+10 macro write        c+d+11

  // --------------------------------------------------------------------------
  // Operation
  // --------------------------------------------------------------------------

  logic       active;
  logic       accept;
  logic       finish;
  logic [1:0] op;
  logic [3:0] limit;
  logic [3:0] free;
  logic       early_stop;
  logic       issue_run;
  logic       issue_extract;
  logic [6:0] in_flight;
  logic       refused;
  logic [3:0] decided_iteration;
  logic       decided_converged;

  assign command_ready = !active;
  assign accept        = command_valid && !active;
  assign busy          = active;
  assign finish        = active && !issue_run && !issue_extract && in_flight == 7'd0;
  assign result_scan   = op == OP_SCAN;

  always_ff @(posedge clk) begin
    if (rst) begin
      active          <= 1'b0;
      op              <= OP_DECODE;
      done_valid      <= 1'b0;
      done_iterations <= 4'd0;
      done_converged  <= 1'b0;
      done_refused    <= 1'b0;
    end else begin
      done_valid <= finish;
      if (accept) begin
        active <= 1'b1;
        op     <= command_op;
      end else if (finish) begin
        active <= 1'b0;
      end
      if (finish) begin
        done_iterations <= (op == OP_DECODE) ? decided_iteration : 4'd0;
        done_converged  <= op == OP_DECODE && decided_converged;
        done_refused    <= op == OP_DECODE && refused && !(early_stop && decided_converged);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      read_slot  <= command_slot;
      read_erase <= command_erase;
      limit      <= (command_limit == 4'd0) ? 4'd1 : command_limit;
      free       <= command_free;
      early_stop <= command_early_stop;
    end
  end

  // --------------------------------------------------------------------------
  // Issue cursor (c-7)
  // --------------------------------------------------------------------------

  logic [3:0] issue_iteration;
  logic [3:0] issue_layer;
  logic [1:0] issue_group;
  logic [4:0] issue_edge;
  logic [8:0] issue_entry;
  logic [1:0] issue_bubble;
  logic [7:0] issue_count;
  logic       issue_wide;
  logic       issue_row_end;
  logic       issue_layer_end;
  logic       issue_iteration_end;
  logic       issue_start;
  logic       issue_refuse;
  logic       issue_emit;
  logic       stop_request;
  logic [6:0] issue_block;
  logic [8:0] issue_shift;
  logic       issue_first;

  assign issue_wide          = issue_layer >= 4'd6;
  assign issue_row_end       = issue_edge == (issue_wide ? 5'd29 : 5'd27);
  assign issue_layer_end     = issue_row_end && issue_group == 2'd3;
  assign issue_iteration_end = issue_layer_end && issue_layer == 4'd9;
  assign issue_start         = issue_layer == 4'd0 && issue_group == 2'd0 && issue_edge == 5'd0;
  assign issue_refuse        = issue_run && issue_bubble == 2'd0 && issue_start && issue_iteration > free && !iteration_admit;
  assign issue_emit          = issue_run && issue_bubble == 2'd0 && !issue_refuse && !stop_request;

  ldpc_schedule_rom u_issue_rom (
    .entry (issue_entry),
    .block (issue_block),
    .shift (issue_shift),
    .first (issue_first)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_run     <= 1'b0;
      issue_extract <= 1'b0;
      refused       <= 1'b0;
    end else if (accept) begin
      issue_run     <= command_op == OP_DECODE;
      issue_extract <= command_op == OP_SCAN || command_op == OP_EXTRACT;
      refused       <= 1'b0;
    end else begin
      if (stop_request) begin
        issue_run <= 1'b0;
      end else if (issue_refuse) begin
        issue_run <= 1'b0;
        refused   <= 1'b1;
      end else if (issue_emit && issue_iteration_end && issue_iteration == limit) begin
        issue_run <= 1'b0;
      end
      if (issue_extract && issue_count == 8'd191) begin
        issue_extract <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      issue_iteration <= 4'd1;
      issue_layer     <= 4'd0;
      issue_group     <= 2'd0;
      issue_edge      <= 5'd0;
      issue_entry     <= 9'd0;
      issue_bubble    <= 2'd0;
      issue_count     <= 8'd0;
    end else begin
      if (issue_bubble != 2'd0) begin
        issue_bubble <= issue_bubble - 2'd1;
      end else if (issue_emit) begin
        issue_edge <= issue_row_end ? 5'd0 : issue_edge + 5'd1;
        if (issue_row_end) begin
          issue_group <= issue_group + 2'd1;
        end
        if (issue_iteration_end) begin
          issue_layer     <= 4'd0;
          issue_entry     <= 9'd0;
          issue_iteration <= issue_iteration + 4'd1;
          issue_bubble    <= 2'd2;
        end else if (issue_layer_end) begin
          issue_layer <= issue_layer + 4'd1;
          issue_entry <= issue_entry + 9'd1;
        end else if (issue_row_end) begin
          issue_entry <= issue_entry - (issue_wide ? 9'd29 : 9'd27);
        end else begin
          issue_entry <= issue_entry + 9'd1;
        end
      end
      if (issue_extract) begin
        issue_count <= issue_count + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read address (c-6)
  // --------------------------------------------------------------------------

  logic       ready_valid;
  logic       ready_extract;
  logic [6:0] ready_block;
  logic [8:0] ready_shift;
  logic       ready_first;
  logic [1:0] ready_group;
  logic       ready_fresh;
  logic [7:0] ready_count;
  logic [9:0] ready_sum;
  logic [8:0] ready_position;
  logic       ready_llr;
  logic [7:0] ready_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_valid   <= 1'b0;
      ready_extract <= 1'b0;
    end else begin
      ready_valid   <= issue_emit;
      ready_extract <= issue_extract;
    end
  end

  always_ff @(posedge clk) begin
    ready_block <= issue_block;
    ready_shift <= issue_shift;
    ready_first <= issue_first;
    ready_group <= issue_group;
    ready_fresh <= issue_iteration == 4'd1;
    ready_count <= issue_count;
  end

  // position (g + s) mod 384 gives sub-word and rotation
  assign ready_sum      = {1'b0, ready_shift} + {8'd0, ready_group};
  assign ready_position = (ready_sum >= 10'd384) ? 9'(ready_sum - 10'd384) : ready_sum[8:0];
  assign ready_llr      = ready_first && ready_fresh;
  assign ready_address  = ready_extract ? ready_count : {ready_block[6:1], ready_position[1:0]};

  // --------------------------------------------------------------------------
  // Read tokens (c-5 to c+3)
  // --------------------------------------------------------------------------

  logic       token_decode  [0:8];
  logic       token_extract [0:8];
  logic       token_post    [0:4];
  logic       token_llr     [0:7];
  logic       token_bank    [0:6];
  logic [7:0] token_address [0:4];
  logic [6:0] token_shift   [0:8];
  logic [10:0] forward_stored;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage <= 8; stage++) begin
        token_decode[stage] <= 1'b0;
      end
      for (int stage = 0; stage <= 8; stage++) begin
        token_extract[stage] <= 1'b0;
      end
      for (int stage = 0; stage <= 4; stage++) begin
        token_post[stage] <= 1'b0;
      end
      read_valid <= 1'b0;
    end else begin
      token_decode[0]  <= ready_valid;
      token_extract[0] <= ready_extract;
      token_post[0]    <= ready_valid && !ready_llr;
      read_valid       <= token_decode[0] && token_llr[0];
      for (int stage = 1; stage <= 8; stage++) begin
        token_decode[stage] <= token_decode[stage-1];
      end
      for (int stage = 1; stage <= 8; stage++) begin
        token_extract[stage] <= token_extract[stage-1];
      end
      for (int stage = 1; stage <= 4; stage++) begin
        token_post[stage] <= token_post[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    token_llr[0]     <= ready_llr;
    token_bank[0]    <= ready_block[0] && !ready_extract;
    token_address[0] <= ready_address;
    token_shift[0]   <= ready_position[8:2];
    read_block       <= {token_address[0][7:2], token_bank[0]};
    read_subword     <= token_address[0][1:0];
    for (int stage = 1; stage <= 7; stage++) begin
      token_llr[stage] <= token_llr[stage-1];
    end
    for (int stage = 1; stage <= 6; stage++) begin
      token_bank[stage] <= token_bank[stage-1];
    end
    for (int stage = 1; stage <= 4; stage++) begin
      token_address[stage] <= token_address[stage-1];
    end
    for (int stage = 1; stage <= 8; stage++) begin
      token_shift[stage] <= token_shift[stage-1];
    end
    forward_stored <= ~rotation_digits(token_shift[7][4:0]);
  end

  assign forward_select = ~forward_stored;

  assign read_bank       = token_bank[6];
  assign extract_capture = token_extract[6];
  assign llr_select      = token_llr[7];
  assign result_valid    = token_extract[7];
  assign forward_shift   = token_shift[8];

  // --------------------------------------------------------------------------
  // Row cursor (c+3)
  // --------------------------------------------------------------------------

  logic [3:0] row_iteration;
  logic [3:0] row_layer;
  logic [1:0] row_group;
  logic [4:0] row_edge;
  logic       row_wide;
  logic       row_end;
  logic       row_layer_end;
  logic       row_iteration_end;
  logic       row_iteration_start;

  assign row_wide            = row_layer >= 4'd6;
  assign row_end             = row_edge == (row_wide ? 5'd29 : 5'd27);
  assign row_layer_end       = row_end && row_group == 2'd3;
  assign row_iteration_end   = row_layer_end && row_layer == 4'd9;
  assign row_iteration_start = row_layer == 4'd0 && row_group == 2'd0 && row_edge == 5'd0;

  always_ff @(posedge clk) begin
    if (accept) begin
      row_iteration <= 4'd1;
      row_layer     <= 4'd0;
      row_group     <= 2'd0;
      row_edge      <= 5'd0;
    end else if (token_decode[8]) begin
      row_edge <= row_end ? 5'd0 : row_edge + 5'd1;
      if (row_end) begin
        row_group <= row_group + 2'd1;
      end
      if (row_iteration_end) begin
        row_layer     <= 4'd0;
        row_iteration <= row_iteration + 4'd1;
      end else if (row_layer_end) begin
        row_layer <= row_layer + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row stages (c+4 to c+7)
  // --------------------------------------------------------------------------

  logic       row_valid           [9:12];
  logic       row_first           [9:11];
  logic       row_last            [9:11];
  logic       row_wide_stage      [9:10];
  logic [4:0] row_edge_stage      [9:11];
  logic       row_fresh;
  logic       row_iteration_first [9:12];
  logic       row_iteration_last  [9:12];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 9; stage <= 12; stage++) begin
        row_valid[stage] <= 1'b0;
      end
    end else begin
      row_valid[9] <= token_decode[8];
      for (int stage = 10; stage <= 12; stage++) begin
        row_valid[stage] <= row_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    row_first[9]           <= row_edge == 5'd0;
    row_last[9]            <= row_end;
    row_wide_stage[9]      <= row_wide;
    row_edge_stage[9]      <= row_edge;
    row_fresh              <= row_iteration == 4'd1;
    row_iteration_first[9] <= row_iteration_start;
    row_iteration_last[9]  <= row_iteration_end;
    row_wide_stage[10]     <= row_wide_stage[9];
    for (int stage = 10; stage <= 11; stage++) begin
      row_first[stage]      <= row_first[stage-1];
      row_last[stage]       <= row_last[stage-1];
      row_edge_stage[stage] <= row_edge_stage[stage-1];
    end
    for (int stage = 10; stage <= 12; stage++) begin
      row_iteration_first[stage] <= row_iteration_first[stage-1];
      row_iteration_last[stage]  <= row_iteration_last[stage-1];
    end
  end

  assign old_load  = row_valid[9] && row_first[9];
  assign old_fresh = row_fresh;
  assign old_edge  = row_edge_stage[9];
  assign q_valid   = row_valid[10];
  assign q_first   = row_first[10];
  assign q_last    = row_last[10];
  assign m_first   = row_first[11];
  assign m_last    = row_valid[11] && row_last[11];
  assign m_edge    = row_edge_stage[11];

  // --------------------------------------------------------------------------
  // Check banks
  // --------------------------------------------------------------------------

  // Row group k uses bank k mod 2 and its twelve words from (k / 2) * 12: the
  // minima words 0 to 3 and the sign words 4 to 11 (four signs of every
  // unit each, word 11 for rows of weight 30 only). Its accesses run at
  // fixed steps from the issue of its first edge, 12 cycles before its
  // first Q stage (T):
  //
  //   step 2 + 2a    read minima word a, into the units at T - 8 + 2a
  //   step 9 + 4k    read sign word k, into the units at T + 4k - 1
  //   step 16 + 4k   write sign word k from Q delay stages 3 to 0
  //   step 43 + 2a   write minima word a
  //
  // Reads are left out in the first iteration of a round. Each bank has its
  // own sequencer, since rows alternate banks and the steps of one row end
  // before those of the row two later begin. Reads of the two banks never
  // meet, and neither do writes, so the read select and the write register
  // are shared.

  logic       sequence_start [0:1];
  logic       sequence_active [0:1];
  logic [5:0] sequence_step [0:1];
  logic       sequence_read [0:1];
  logic       sequence_wide [0:1];
  logic [7:0] sequence_base [0:1];
  logic       plan_read_minima [0:1];
  logic       plan_read_signs [0:1];
  logic       plan_write_signs [0:1];
  logic       plan_write_minima [0:1];
  logic [3:0] plan_word [0:1];
  logic       planned [0:1];
  logic       planned_write [0:1];
  logic       planned_signs [0:1];
  logic [3:0] planned_word [0:1];
  logic       plan_last [0:1];
  logic       load_pending;
  logic       load_pending_signs;
  logic       load_pending_bank;
  logic [1:0] load_pending_word;

  for (genvar bank = 0; bank < 2; bank++) begin : g_sequence
    logic [5:0] step;

    assign step                 = sequence_step[bank];
    assign sequence_start[bank] = issue_emit && issue_edge == 5'd0 && issue_group[0] == bank[0];

    always_ff @(posedge clk) begin
      if (rst) begin
        sequence_active[bank] <= 1'b0;
      end else if (sequence_start[bank]) begin
        sequence_active[bank] <= 1'b1;
      end else if (step == 6'd48) begin
        sequence_active[bank] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (sequence_start[bank]) begin
        sequence_step[bank] <= 6'd1;
        sequence_read[bank] <= issue_iteration != 4'd1;
        sequence_wide[bank] <= issue_wide;
        sequence_base[bank] <= {3'd0, issue_layer, issue_group[1]} * 8'd12;
      end else begin
        sequence_step[bank] <= step + 6'd1;
      end
    end

    // Each access is planned in the step before it, which is also the step
    // that picks the word of the write register.
    assign plan_read_minima[bank]  = sequence_read[bank] && step <= 6'd7 && step[0];
    assign plan_read_signs[bank]   = sequence_read[bank] && step >= 6'd8 && step[1:0] == 2'd0
                                   && step <= (sequence_wide[bank] ? 6'd36 : 6'd32);
    assign plan_write_signs[bank]  = step >= 6'd15 && step[1:0] == 2'd3
                                   && step <= (sequence_wide[bank] ? 6'd43 : 6'd39);
    assign plan_write_minima[bank] = step >= 6'd42 && !step[0];
    assign plan_last[bank]         = step == 6'd43;

    always_comb begin
      if (plan_read_minima[bank]) begin
        plan_word[bank] = {2'd0, step[2:1]};
      end else if (plan_read_signs[bank]) begin
        plan_word[bank] = step[5:2] + 4'd2;
      end else if (plan_write_signs[bank]) begin
        plan_word[bank] = step[5:2] + 4'd1;
      end else begin
        plan_word[bank] = {2'd0, step[2:1] - 2'd1};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        planned[bank] <= 1'b0;
      end else begin
        planned[bank] <= sequence_active[bank] && (plan_read_minima[bank] || plan_read_signs[bank]
                                                   || plan_write_signs[bank] || plan_write_minima[bank]);
      end
    end

    always_ff @(posedge clk) begin
      planned_write[bank] <= plan_write_signs[bank] || plan_write_minima[bank];
      planned_signs[bank] <= plan_read_signs[bank];
      planned_word[bank]  <= plan_word[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_enable <= 2'b00;
      load_pending <= 1'b0;
      next_load    <= 4'd0;
      sign_load    <= 1'b0;
      write_select <= 6'd0;
    end else begin
      check_enable <= {planned[1], planned[0]};
      load_pending <= (planned[0] && !planned_write[0]) || (planned[1] && !planned_write[1]);
      for (int word = 0; word < 4; word++) begin
        next_load[word] <= load_pending && !load_pending_signs && load_pending_word == 2'(word);
      end
      sign_load    <= load_pending && load_pending_signs;
      write_select <= 6'd0;
      for (int bank = 0; bank < 2; bank++) begin
        if (sequence_active[bank] && plan_write_signs[bank]) begin
          write_select[0] <= 1'b1;
          write_select[1] <= !plan_last[bank];
        end
        if (sequence_active[bank] && plan_write_minima[bank]) begin
          write_select[2+int'(plan_word[bank][1:0])] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    check_write[0]     <= planned_write[0];
    check_write[1]     <= planned_write[1];
    check_address0     <= sequence_base[0] + {4'd0, planned_word[0]};
    check_address1     <= sequence_base[1] + {4'd0, planned_word[1]};
    load_pending_bank  <= planned[1] && !planned_write[1];
    load_pending_signs <= (planned[0] && planned_signs[0]) || (planned[1] && planned_signs[1]);
    load_pending_word  <= (planned[1] && !planned_write[1]) ? planned_word[1][1:0] : planned_word[0][1:0];
    check_read_bank    <= load_pending_bank;
  end

  // Edge of the Q stage within its group of four. Each group of eight CNUs
  // has its own copy, since one register could not drive all 96 in time.
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 12; copy++) begin
      for (int member = 0; member < 4; member++) begin
        q_phase[copy][member] <= row_edge_stage[9][1:0] == 2'(member);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read-side checks (c+7)
  // --------------------------------------------------------------------------

  logic read_fail_acc;
  logic read_fail_done;
  logic read_fail_total;

  assign read_fail_total = (row_iteration_first[12] ? 1'b0 : read_fail_acc) | read_fail_any;

  always_ff @(posedge clk) begin
    if (row_valid[12]) begin
      read_fail_acc <= read_fail_total;
      if (row_iteration_last[12]) begin
        read_fail_done <= read_fail_total;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Q delay tokens (c+6 to c+36)
  // --------------------------------------------------------------------------

  logic delay_valid [0:30];
  logic delay_wide  [0:30];
  logic r_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage <= 30; stage++) begin
        delay_valid[stage] <= 1'b0;
        delay_wide[stage]  <= 1'b0;
      end
    end else begin
      delay_valid[0] <= row_valid[10];
      delay_wide[0]  <= row_valid[10] && row_wide_stage[10];
      for (int stage = 1; stage <= 30; stage++) begin
        delay_valid[stage] <= delay_valid[stage-1];
        delay_wide[stage]  <= delay_wide[stage-1];
      end
    end
  end

  // Rows of weight 28 leave at stage 28 and rows of weight 30 at stage 30.
  // The bubble after layer 9 keeps the two taps from meeting.
  assign r_valid = (delay_valid[28] && !delay_wide[28]) || delay_wide[30];
  assign r_wide  = delay_wide[30];

  // --------------------------------------------------------------------------
  // Write cursor (c+d+6)
  // --------------------------------------------------------------------------

  logic [3:0] write_iteration;
  logic [3:0] write_layer;
  logic [1:0] write_group;
  logic [4:0] write_edge;
  logic [8:0] write_entry;
  logic       write_wide;
  logic       write_row_end;
  logic       write_layer_end;
  logic       write_iteration_end;
  logic       write_iteration_start;
  logic [6:0] write_block;
  logic [8:0] write_shift;
  logic       write_first_unused;

  assign write_wide            = write_layer >= 4'd6;
  assign write_row_end         = write_edge == (write_wide ? 5'd29 : 5'd27);
  assign write_layer_end       = write_row_end && write_group == 2'd3;
  assign write_iteration_end   = write_layer_end && write_layer == 4'd9;
  assign write_iteration_start = write_layer == 4'd0 && write_group == 2'd0 && write_edge == 5'd0;
  assign r_edge                = write_edge;

  ldpc_schedule_rom u_write_rom (
    .entry (write_entry),
    .block (write_block),
    .shift (write_shift),
    .first (write_first_unused)
  );

  always_ff @(posedge clk) begin
    if (accept) begin
      write_iteration <= 4'd1;
      write_layer     <= 4'd0;
      write_group     <= 2'd0;
      write_edge      <= 5'd0;
      write_entry     <= 9'd0;
    end else if (r_valid) begin
      write_edge <= write_row_end ? 5'd0 : write_edge + 5'd1;
      if (write_row_end) begin
        write_group <= write_group + 2'd1;
      end
      if (write_iteration_end) begin
        write_layer     <= 4'd0;
        write_entry     <= 9'd0;
        write_iteration <= write_iteration + 4'd1;
      end else if (write_layer_end) begin
        write_layer <= write_layer + 4'd1;
        write_entry <= write_entry + 9'd1;
      end else if (write_row_end) begin
        write_entry <= write_entry - (write_wide ? 9'd29 : 9'd27);
      end else begin
        write_entry <= write_entry + 9'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write-back stages (c+d+7 to c+d+10)
  // --------------------------------------------------------------------------

  logic [9:0] write_sum;
  logic [8:0] write_position;
  logic [6:0] p_block;
  logic [8:0] p_position;
  logic [3:0] p_iteration;
  logic       p_iteration_first;
  logic       p_iteration_last;
  logic [6:0] p_rotation;
  logic [10:0] inverse_stored;

  assign inverse_select = ~inverse_stored;

  assign write_sum      = {1'b0, write_shift} + {8'd0, write_group};
  assign write_position = (write_sum >= 10'd384) ? 9'(write_sum - 10'd384) : write_sum[8:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    p_block           <= write_block;
    p_position        <= write_position;
    p_iteration       <= write_iteration;
    p_iteration_first <= write_iteration_start;
    p_iteration_last  <= write_iteration_end;
  end

  assign p_rotation = p_position[8:2];

  logic       back_valid           [1:3];
  logic       back_bank            [1:3];
  logic [7:0] back_address         [1:3];
  logic [3:0] back_iteration       [1:3];
  logic       back_iteration_first [1:2];
  logic       back_iteration_last  [1:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= 3; stage++) begin
        back_valid[stage] <= 1'b0;
      end
    end else begin
      back_valid[1] <= p_valid;
      for (int stage = 2; stage <= 3; stage++) begin
        back_valid[stage] <= back_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    inverse_shift           <= (p_rotation == 7'd0) ? 7'd0 : 7'd96 - p_rotation;
    inverse_stored          <= ~rotation_digits(5'(~p_rotation[4:0] + 5'd1));
    back_bank[1]            <= p_block[0];
    back_address[1]         <= {p_block[6:1], p_position[1:0]};
    back_iteration[1]       <= p_iteration;
    back_iteration_first[1] <= p_iteration_first;
    back_iteration_last[1]  <= p_iteration_last;
    for (int stage = 2; stage <= 3; stage++) begin
      back_bank[stage]      <= back_bank[stage-1];
      back_address[stage]   <= back_address[stage-1];
      back_iteration[stage] <= back_iteration[stage-1];
    end
    back_iteration_first[2] <= back_iteration_first[1];
    back_iteration_last[2]  <= back_iteration_last[1];
  end

  // --------------------------------------------------------------------------
  // Convergence and stopping (c+d+9)
  // --------------------------------------------------------------------------

  logic       write_fail_acc;
  logic       write_fail_total;
  logic       decision;
  logic       converged_now;
  logic       stopped;
  logic [4:0] allowed_iteration;
  logic       write_go;

  assign write_fail_total = (back_iteration_first[2] ? 1'b0 : write_fail_acc) | write_fail_any;
  assign decision         = back_valid[2] && back_iteration_last[2];
  assign converged_now    = !(read_fail_done || write_fail_total);
  assign stop_request     = decision && early_stop && converged_now;

  always_ff @(posedge clk) begin
    if (back_valid[2]) begin
      write_fail_acc <= write_fail_total;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      decided_iteration <= 4'd0;
      decided_converged <= 1'b0;
      stopped           <= 1'b0;
    end else if (decision) begin
      decided_iteration <= back_iteration[2];
      decided_converged <= converged_now;
      if (stop_request) begin
        stopped <= 1'b1;
      end
    end
  end

  // The next iteration writes back only once the decision on this one has
  // been made, and never after a stop.
  assign allowed_iteration = {1'b0, decided_iteration} + 5'd1;
  assign write_go          = back_valid[3]
                           && {1'b0, back_iteration[3]} <= allowed_iteration
                           && !(stopped && back_iteration[3] > decided_iteration);

  // --------------------------------------------------------------------------
  // Posterior banks
  // --------------------------------------------------------------------------

  logic [1:0] read_request;
  logic [1:0] write_request;

  assign read_request[0]  = (token_post[4] && !token_bank[4]) || token_extract[4];
  assign read_request[1]  = (token_post[4] && token_bank[4]) || token_extract[4];
  assign write_request[0] = write_go && !back_bank[3];
  assign write_request[1] = write_go && back_bank[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      post_enable <= 2'b00;
      post_write  <= 2'b00;
    end else begin
      post_enable <= read_request | write_request;
      post_write  <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    post_address0 <= write_request[0] ? back_address[3] : token_address[4];
    post_address1 <= write_request[1] ? back_address[3] : token_address[4];
  end

  // --------------------------------------------------------------------------
  // Tokens in flight
  // --------------------------------------------------------------------------

  logic token_enter;
  logic token_leave;

  assign token_enter = issue_emit || issue_extract;
  assign token_leave = back_valid[3] || token_extract[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 7'd0;
    end else if (token_enter && !token_leave) begin
      in_flight <= in_flight + 7'd1;
    end else if (token_leave && !token_enter) begin
      in_flight <= in_flight - 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  logic [8:0]   read_word_index;
  logic [8:0]   write_word_index;
  logic         narrow_leaving;
  logic [511:0] pending;

  assign read_word_index  = {token_bank[4], token_address[4]};
  assign write_word_index = {back_bank[3], back_address[3]};
  assign narrow_leaving   = delay_valid[28] && !delay_wide[28];

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      pending <= '0;
    end else begin
      if (back_valid[3]) begin
        pending[write_word_index] <= 1'b0;
      end
      if (token_decode[4]) begin
        pending[read_word_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      bank0_single_access : assert (!(read_request[0] && write_request[0]));
      bank1_single_access : assert (!(read_request[1] && write_request[1]));
      read_after_write    : assert (!(token_decode[4] && pending[read_word_index]));
      write_held          : assert (!(back_valid[3] && {1'b0, back_iteration[3]} > allowed_iteration));
      check_reads_apart   : assert (!(planned[0] && !planned_write[0] && planned[1] && !planned_write[1]));
      check_writes_apart  : assert (!(planned[0] && planned_write[0] && planned[1] && planned_write[1]));
      check_restart       : assert (!(sequence_start[0] && sequence_active[0]) && !(sequence_start[1] && sequence_active[1]));
      tap_overlap         : assert (!(narrow_leaving && delay_wide[30]));
    end
  end

endmodule
