// ----------------------------------------------------------------------------
// map_detector.sv
// Windowed max-log-MAP soft detector of one actuator
// ----------------------------------------------------------------------------

module map_detector (
  input  logic        clk,
  input  logic        rst,
  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic [23:0] sample_data,
  input  logic        sample_first,
  input  logic        sector_abort,
  input  logic [3:0]  abort_code,
  input  logic [15:0] taps,
  input  logic [2:0]  llr_shift,
  output logic        llr_valid,
  output logic [15:0] llr_data,
  output logic        llr_first,
  output logic        llr_abort,
  output logic [3:0]  llr_abort_code
);

  localparam logic [13:0] LAST_GROUP  = 14'd9215;
  localparam logic [11:0] LAST_WINDOW = 12'd2303;
  localparam int          ENGINES     = 4;

  // Every activity of a window is placed by its age, the cycles since its
  // engine started it (0 in the first cycle). Windows start at least six
  // cycles apart. A shared line or read port serves at most six ages of a
  // window, and an LLR unit, which serves every second window, at most
  // nine, so two windows never meet in one of them.
  //
  // age     activity
  // 0-15    forward and backward units read the sample store
  // 9-14    forward carry line takes backward samples of steps 8-13
  // 10-15   backward carry line takes forward samples of steps 9-14
  // 10-17   beta of bits 15 down to 8 enters the beta lines
  // 11-17   alpha of bits 0 up to 6 enters the alpha lines
  // 18-25   LLR unit 0 of the window parity, bits 7 down to 0
  // 19-26   LLR unit 1 of the window parity, bits 8 up to 15
  // 28-31   LLR groups 0 to 3 leave
  function automatic logic age_within(
    input logic [5:0] step,
    input logic [5:0] tail,
    input int         low,
    input int         high
  );
    logic in_step;
    logic in_tail;
    in_step = (low <= 23) && (step >= 6'(low)) && (step <= 6'((high > 23) ? 23 : high));
    in_tail = (high >= 24) && (tail >= 6'((low < 24) ? 24 : low)) && (tail <= 6'(high));
    return in_step | in_tail;
  endfunction

  // ==========================================================================
  // Sector settings, one set for each of two sectors in flight
  // ==========================================================================

  // Expected sample e = h0 x(k) + h1 x(k-1) + h2 x(k-2) + h3 x(k-3) for the
  // eight branches with a(k-3) = 0, branch b = {a(k-2), a(k-1), a(k)}
  function automatic logic [7:0][6:0] expected_values(input logic [15:0] target);
    logic [7:0][6:0]   values;
    logic signed [6:0] h0;
    logic signed [6:0] h1;
    logic signed [6:0] h2;
    logic signed [6:0] h3;
    h0 = 7'(signed'(target[3:0]));
    h1 = 7'(signed'(target[7:4]));
    h2 = 7'(signed'(target[11:8]));
    h3 = 7'(signed'(target[15:12]));
    for (int b = 0; b < 8; b++) begin
      values[b] = h3 + (b[2] ? -h2 : h2) + (b[1] ? -h1 : h1) + (b[0] ? -h0 : h0);
    end
    return values;
  endfunction

  logic [15:0]          taps_held;
  logic [2:0]           llr_shift_held;
  logic [1:0][7:0][6:0] expected;
  logic [1:0][2:0]      llr_shift_set;

  // Configuration from the register file, held locally
  always_ff @(posedge clk) begin
    taps_held      <= taps;
    llr_shift_held <= llr_shift;
  end

  // ==========================================================================
  // Sample store: sixteen groups, group g in slot g mod 16
  // ==========================================================================

  // Window j on engine j mod 4 reads groups 4j-2 to 4j+5, which are always
  // the same eight slots for one engine. A slot is given back as soon as its
  // last reader is past it: group 4j at age 11 of window j, group 4j+1 at
  // age 15, groups 4j+2 and 4j+3 at age 9 of window j+1. The release count
  // starts two groups back for the first window.
  logic        accept;
  logic [13:0] group_count;
  logic        sector_parity;
  logic [4:0]  write_group;
  logic [4:0]  release_group;
  logic [2:0]  release_step;
  logic [4:0]  write_next;
  logic [4:0]  release_next;
  logic        window_ready;
  logic        abort_pending;
  logic        draining;
  logic        restart;
  logic [23:0] sample_store [16];
  logic [63:0][5:0] store_sample;

  logic [ENGINES-1:0][5:0] engine_step;
  logic [ENGINES-1:0][5:0] engine_tail;

  assign accept = sample_valid & sample_ready;

  // Window j needs samples up to 16j+23, which arrive with group 4j+5; the
  // last window of the sector ends with the last group.
  assign window_ready = accept & ~sample_first
                      & (((group_count[1:0] == 2'd1) & (group_count >= 14'd5)) | (group_count == LAST_GROUP));

  always_ff @(posedge clk) begin
    if (accept) begin
      sample_store[write_group[3:0]] <= sample_data;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      for (int i = 0; i < 4; i++) begin
        store_sample[4 * slot + i] = sample_store[slot][6 * i +: 6];
      end
    end
  end

  always_comb begin
    release_step = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_step[e] == 6'd9) begin
        release_step = release_step + 3'd2;
      end
      if (engine_step[e] == 6'd11 || engine_step[e] == 6'd15) begin
        release_step = release_step + 3'd1;
      end
    end
  end

  assign write_next   = write_group + {4'd0, accept};
  assign release_next = release_group + {2'd0, release_step};

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      write_group   <= 5'd0;
      release_group <= 5'd30;
      sector_parity <= 1'b1;
    end else begin
      write_group   <= write_next;
      release_group <= release_next;
      if (accept && sample_first) begin
        sector_parity <= ~sector_parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      group_count <= sample_first ? 14'd1 : group_count + 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && sample_first) begin
      expected[~sector_parity]      <= expected_values(taps_held);
      llr_shift_set[~sector_parity] <= llr_shift_held;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      sample_ready <= 1'b0;
    end else begin
      sample_ready <= ~abort_pending & ~sector_abort & ((write_next - release_next) < 5'd16);
    end
  end

  // ==========================================================================
  // Window issue: one window every six cycles at most, engines in turn
  // ==========================================================================

  logic [3:0]  credits;
  logic [2:0]  issue_gap;
  logic [1:0]  issue_engine;
  logic [11:0] issue_window;
  logic        issue_parity;
  logic        issue;
  logic        issue_blocked;

  assign issue_blocked = abort_pending & (issue_parity == sector_parity);
  assign issue         = (credits != 4'd0) & (issue_gap == 3'd5) & ~issue_blocked & ~draining;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      credits      <= 4'd0;
      issue_gap    <= 3'd5;
      issue_engine <= 2'd0;
      issue_window <= 12'd0;
      issue_parity <= 1'b0;
    end else begin
      credits <= credits + {3'd0, window_ready} - {3'd0, issue};
      if (issue) begin
        issue_gap    <= 3'd0;
        issue_engine <= issue_engine + 2'd1;
        issue_window <= (issue_window == LAST_WINDOW) ? 12'd0 : issue_window + 12'd1;
        if (issue_window == LAST_WINDOW) begin
          issue_parity <= ~issue_parity;
        end
      end else if (issue_gap != 3'd5) begin
        issue_gap <= issue_gap + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Engines
  // ==========================================================================

  logic [ENGINES-1:0]           engine_parity;
  logic [ENGINES-1:0][5:0]      engine_forward_sample;
  logic [ENGINES-1:0][5:0]      engine_backward_sample;
  logic [ENGINES-1:0][7:0][7:0] engine_alpha;
  logic [ENGINES-1:0][7:0][7:0] engine_beta;
  logic [5:0]                   forward_carry;
  logic [5:0]                   backward_carry;

  generate
    for (genvar e = 0; e < ENGINES; e++) begin : g_engine
      logic [15:0][5:0] forward_samples;
      logic [15:0][5:0] backward_samples;

      // Samples 16j-8 .. 16j+7 and 16j+8 .. 16j+23 of window j
      always_comb begin
        for (int i = 0; i < 16; i++) begin
          forward_samples[i]  = store_sample[(16 * e + 56 + i) % 64];
          backward_samples[i] = store_sample[(16 * e + 8 + i) % 64];
        end
      end

      map_detector_engine u_engine (
        .clk              (clk),
        .rst              (rst),
        .start            (issue && issue_engine == 2'(e)),
        .start_first      (issue_window == 12'd0),
        .start_last       (issue_window == LAST_WINDOW),
        .start_parity     (issue_parity),
        .expected         (expected),
        .forward_samples  (forward_samples),
        .backward_samples (backward_samples),
        .forward_carry    (forward_carry),
        .backward_carry   (backward_carry),
        .step             (engine_step[e]),
        .tail             (engine_tail[e]),
        .parity           (engine_parity[e]),
        .forward_sample   (engine_forward_sample[e]),
        .backward_sample  (engine_backward_sample[e]),
        .alpha            (engine_alpha[e]),
        .beta             (engine_beta[e])
      );
    end
  endgenerate

  // ==========================================================================
  // Shared selects
  // ==========================================================================

  // Every select of a shared line, bus or LLR input is decoded from the age
  // one cycle earlier and registered, so that no decode sits in front of the
  // wide multiplexers. Ages only ever step by one, except at a start, which
  // none of these selects sees.
  function automatic logic age_next(input logic [5:0] step, input logic [5:0] tail, input int low, input int high);
    return age_within(step, tail, low - 1, high - 1);
  endfunction

  logic [ENGINES-1:0] forward_carry_push;
  logic [ENGINES-1:0] backward_carry_push;
  logic [5:0]         forward_carry_select;
  logic [5:0]         backward_carry_select;
  logic [5:0]         alpha_read_select;
  logic [5:0]         beta_read_select;
  logic [1:0]         beta_short_select;
  logic [1:0]         alpha_push_engine;
  logic [1:0]         beta_push_engine;
  logic [1:0]         llr_engine;
  logic [1:0]         low_from_bus;
  logic [1:0]         low_from_short;
  logic [1:0]         high_from_short;
  logic               alpha_line_parity;
  logic               alpha_short_parity;
  logic               beta_line_parity;
  logic               beta_short_parity;
  logic               emit;
  logic               emit_parity;
  logic [1:0]         emit_group;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      forward_carry_push[e]  <= age_next(engine_step[e], engine_tail[e], 9, 14);
      backward_carry_push[e] <= age_next(engine_step[e], engine_tail[e], 10, 15);
    end
    for (int p = 0; p < 2; p++) begin
      alpha_push_engine[p] <= age_next(engine_step[p], engine_tail[p], 11, 17);
      beta_push_engine[p]  <= age_next(engine_step[p], engine_tail[p], 10, 17);
      llr_engine[p]        <= age_next(engine_step[p], engine_tail[p], 18, 26);
      low_from_bus[p]      <= age_next(engine_step[p], engine_tail[p], 18, 18)
                            | age_next(engine_step[p + 2], engine_tail[p + 2], 18, 18);
      low_from_short[p]    <= age_next(engine_step[p], engine_tail[p], 19, 19)
                            | age_next(engine_step[p + 2], engine_tail[p + 2], 19, 19);
      high_from_short[p]   <= age_next(engine_step[p], engine_tail[p], 19, 20)
                            | age_next(engine_step[p + 2], engine_tail[p + 2], 19, 20);
    end
  end

  always_ff @(posedge clk) begin
    forward_carry_select  <= '0;
    backward_carry_select <= '0;
    alpha_read_select     <= '0;
    beta_read_select      <= '0;
    beta_short_select     <= '0;
    alpha_line_parity     <= 1'b0;
    alpha_short_parity    <= 1'b0;
    beta_line_parity      <= 1'b0;
    beta_short_parity     <= 1'b0;
    emit                  <= 1'b0;
    emit_parity           <= 1'b0;
    emit_group            <= 2'd0;
    for (int e = 0; e < ENGINES; e++) begin
      for (int i = 0; i < 6; i++) begin
        if (age_next(engine_step[e], engine_tail[e], 18 + i, 18 + i)) begin
          forward_carry_select[i] <= 1'b1;
        end
        if (age_next(engine_step[e], engine_tail[e], 17 + i, 17 + i)) begin
          backward_carry_select[i] <= 1'b1;
        end
        if (age_next(engine_step[e], engine_tail[e], 20 + i, 20 + i)) begin
          alpha_read_select[i] <= 1'b1;
        end
        if (age_next(engine_step[e], engine_tail[e], 21 + i, 21 + i)) begin
          beta_read_select[i] <= 1'b1;
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (age_next(engine_step[e], engine_tail[e], 19 + i, 19 + i)) begin
          beta_short_select[i] <= 1'b1;
        end
      end
      if (e % 2 == 1) begin
        if (age_next(engine_step[e], engine_tail[e], 11, 16)) begin
          alpha_line_parity <= 1'b1;
        end
        if (age_next(engine_step[e], engine_tail[e], 17, 17)) begin
          alpha_short_parity <= 1'b1;
        end
        if (age_next(engine_step[e], engine_tail[e], 10, 15)) begin
          beta_line_parity <= 1'b1;
        end
        if (age_next(engine_step[e], engine_tail[e], 16, 17)) begin
          beta_short_parity <= 1'b1;
        end
      end
      for (int g = 0; g < 4; g++) begin
        if (age_next(engine_step[e], engine_tail[e], 28 + g, 28 + g)) begin
          emit        <= 1'b1;
          emit_parity <= 1'(e % 2);
          emit_group  <= 2'(g);
        end
      end
    end
  end

  // ==========================================================================
  // Carry lines: samples passed between the units of one window
  // ==========================================================================

  // The backward unit reads samples 16j+15 .. 16j+10 at steps 8-13, and the
  // forward unit needs them at steps 23 down to 18: stage 2s-33 of the line
  // at forward step s. The forward unit reads samples 16j+1 .. 16j+6 at
  // steps 9-14 for backward steps 22 down to 17 the same way.
  logic [5:0]      forward_carry_in;
  logic [5:0]      backward_carry_in;
  logic [5:0][5:0] forward_carry_taps;
  logic [5:0][5:0] backward_carry_taps;

  always_comb begin
    forward_carry_in  = '0;
    backward_carry_in = '0;
    forward_carry     = '0;
    backward_carry    = '0;
    for (int e = 0; e < ENGINES; e++) begin
      forward_carry_in  = forward_carry_in | ({6{forward_carry_push[e]}} & engine_backward_sample[e]);
      backward_carry_in = backward_carry_in | ({6{backward_carry_push[e]}} & engine_forward_sample[e]);
    end
    for (int i = 0; i < 6; i++) begin
      forward_carry  = forward_carry | ({6{forward_carry_select[i]}} & forward_carry_taps[i]);
      backward_carry = backward_carry | ({6{backward_carry_select[i]}} & backward_carry_taps[i]);
    end
  end

  map_detector_line #(
    .WIDTH  (6),
    .LENGTH (14),
    .FIRST  (3)
  ) u_forward_carry_line (
    .clk     (clk),
    .line_in (forward_carry_in),
    .taps    (forward_carry_taps)
  );

  map_detector_line #(
    .WIDTH  (6),
    .LENGTH (12),
    .FIRST  (1)
  ) u_backward_carry_line (
    .clk     (clk),
    .line_in (backward_carry_in),
    .taps    (backward_carry_taps)
  );

  // ==========================================================================
  // Metric lines
  // ==========================================================================

  // With both recursions of window j started together, alpha(16j+i+1) is
  // ready at age i+11 and beta(16j+i+1) at age 25-i. The earlier of the two
  // waits in a line until the LLR unit takes both: alpha of bits 0-5 in the
  // alpha line, bit 6 in the short alpha line, beta of bits 10-15 in the
  // beta line and bits 8-9 in the short beta line. Bit 7 needs no wait. A
  // reader at age a finds its entry at stage 2a-37 of every line.
  //
  // Each bus below carries the engine of one parity (engines p and p+2)
  // that is in the given age range.
  logic [1:0][7:0][7:0] alpha_push_bus;
  logic [1:0][7:0][7:0] beta_push_bus;
  logic [1:0][7:0][7:0] alpha_bus;
  logic [1:0][7:0][7:0] beta_bus;
  logic [7:0][7:0]      alpha_line_in;
  logic [7:0][7:0]      alpha_short_in;
  logic [7:0][7:0]      beta_line_in;
  logic [7:0][7:0]      beta_short_in;
  logic [5:0][63:0]     alpha_line_taps;
  logic [0:0][63:0]     alpha_short_taps;
  logic [5:0][63:0]     beta_line_taps;
  logic [1:0][63:0]     beta_short_taps;
  logic [63:0]          alpha_line_read;
  logic [63:0]          beta_line_read;
  logic [63:0]          beta_short_read;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      alpha_push_bus[p] = alpha_push_engine[p] ? engine_alpha[p] : engine_alpha[p + 2];
      beta_push_bus[p]  = beta_push_engine[p] ? engine_beta[p] : engine_beta[p + 2];
      alpha_bus[p]      = llr_engine[p] ? engine_alpha[p] : engine_alpha[p + 2];
      beta_bus[p]       = llr_engine[p] ? engine_beta[p] : engine_beta[p + 2];
    end
    alpha_line_in  = alpha_push_bus[alpha_line_parity];
    alpha_short_in = alpha_push_bus[alpha_short_parity];
    beta_line_in   = beta_push_bus[beta_line_parity];
    beta_short_in  = beta_push_bus[beta_short_parity];
  end

  map_detector_line #(
    .WIDTH  (64),
    .LENGTH (14),
    .FIRST  (3)
  ) u_alpha_line (
    .clk     (clk),
    .line_in (alpha_line_in),
    .taps    (alpha_line_taps)
  );

  map_detector_line #(
    .WIDTH  (64),
    .LENGTH (2),
    .FIRST  (1)
  ) u_alpha_short_line (
    .clk     (clk),
    .line_in (alpha_short_in),
    .taps    (alpha_short_taps)
  );

  map_detector_line #(
    .WIDTH  (64),
    .LENGTH (16),
    .FIRST  (5)
  ) u_beta_line (
    .clk     (clk),
    .line_in (beta_line_in),
    .taps    (beta_line_taps)
  );

  map_detector_line #(
    .WIDTH  (64),
    .LENGTH (4),
    .FIRST  (1)
  ) u_beta_short_line (
    .clk     (clk),
    .line_in (beta_short_in),
    .taps    (beta_short_taps)
  );

  // Line reads for the one reading window
  always_comb begin
    alpha_line_read = '0;
    beta_line_read  = '0;
    beta_short_read = '0;
    for (int i = 0; i < 6; i++) begin
      alpha_line_read = alpha_line_read | ({64{alpha_read_select[i]}} & alpha_line_taps[i]);
      beta_line_read  = beta_line_read | ({64{beta_read_select[i]}} & beta_line_taps[i]);
    end
    for (int i = 0; i < 2; i++) begin
      beta_short_read = beta_short_read | ({64{beta_short_select[i]}} & beta_short_taps[i]);
    end
  end

  // ==========================================================================
  // LLR units: per parity, one for bits 7 down to 0 and one for 8 up to 15
  // ==========================================================================

  logic [1:0][3:0]      llr_low;
  logic [1:0][3:0]      llr_high;
  logic [1:0][7:0][3:0] low_line;
  logic [1:0][7:0][3:0] high_line;

  generate
    for (genvar p = 0; p < 2; p++) begin : g_llr
      logic [7:0][7:0] low_alpha;
      logic [7:0][7:0] high_beta;
      logic [2:0]      low_shift;
      logic [2:0]      high_shift;
      logic            window_parity;

      always_comb begin
        if (low_from_bus[p]) begin
          low_alpha = alpha_bus[p];
        end else if (low_from_short[p]) begin
          low_alpha = alpha_short_taps[0];
        end else begin
          low_alpha = alpha_line_read;
        end
      end

      assign high_beta     = high_from_short[p] ? beta_short_read : beta_line_read;
      assign window_parity = llr_engine[p] ? engine_parity[p] : engine_parity[p + 2];

      // The shift of the window's sector is held for the window
      always_ff @(posedge clk) begin
        if (low_from_bus[p]) begin
          low_shift <= llr_shift_set[window_parity];
        end
        if (low_from_short[p]) begin
          high_shift <= llr_shift_set[window_parity];
        end
      end

      map_detector_llr u_low (
        .clk       (clk),
        .alpha     (low_alpha),
        .beta      (beta_bus[p]),
        .llr_shift (low_shift),
        .llr       (llr_low[p])
      );

      map_detector_llr u_high (
        .clk       (clk),
        .alpha     (alpha_bus[p]),
        .beta      (high_beta),
        .llr_shift (high_shift),
        .llr       (llr_high[p])
      );

      // Output lines, read by the group taps below
      always_ff @(posedge clk) begin
        low_line[p][0]  <= llr_low[p];
        high_line[p][0] <= llr_high[p];
        for (int k = 1; k < 8; k++) begin
          low_line[p][k]  <= low_line[p][k - 1];
          high_line[p][k] <= high_line[p][k - 1];
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Output in codeword order
  // ==========================================================================

  // Bit i of unit 0 (i = 0..7) leaves the unit at age 28-i, bit i of unit 1
  // (i = 8..15) at age i+14. Group g leaves at age 28+g.
  logic [1:0][3:0][15:0] group_llr;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      group_llr[p][0] = {low_line[p][2], low_line[p][1], low_line[p][0], llr_low[p]};
      group_llr[p][1] = {low_line[p][7], low_line[p][6], low_line[p][5], low_line[p][4]};
      group_llr[p][2] = {high_line[p][4], high_line[p][5], high_line[p][6], high_line[p][7]};
      group_llr[p][3] = {high_line[p][1], high_line[p][2], high_line[p][3], high_line[p][4]};
    end
  end

  logic [1:0]  output_group;
  logic [11:0] output_window;
  logic        output_parity;
  logic        take;
  logic        abort_reached;
  logic        first_missing;
  logic        substitute_sent;
  logic [3:0]  abort_code_held;

  assign abort_reached = abort_pending & ~draining & (output_parity == sector_parity);
  assign first_missing = (output_window == 12'd0) & (output_group == 2'd0) & ~substitute_sent;
  assign take          = emit & ~abort_reached & ~draining;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      output_group  <= 2'd0;
      output_window <= 12'd0;
      output_parity <= 1'b0;
    end else if (take) begin
      output_group <= output_group + 2'd1;
      if (output_group == 2'd3) begin
        output_window <= (output_window == LAST_WINDOW) ? 12'd0 : output_window + 12'd1;
        if (output_window == LAST_WINDOW) begin
          output_parity <= ~output_parity;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      llr_valid <= 1'b0;
      llr_abort <= 1'b0;
    end else begin
      llr_valid <= take | (abort_reached & first_missing);
      llr_abort <= abort_reached & ~first_missing;
    end
  end

  // Data goes to zero outside a group, which also makes the substitute group
  always_ff @(posedge clk) begin
    llr_data  <= take ? group_llr[emit_parity][emit_group] : 16'd0;
    llr_first <= take ? ((output_window == 12'd0) & (output_group == 2'd0)) : abort_reached;
  end

  // ==========================================================================
  // Abort: finish the sector before, report the abort, wait for the engines
  // to run dry, then restart from an empty state
  // ==========================================================================

  // A sector aborted before its first LLR group left still needs a first
  // group, so a group of zeros marked first goes out ahead of the abort.
  logic engines_busy;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      abort_pending   <= 1'b0;
      draining        <= 1'b0;
      substitute_sent <= 1'b0;
    end else begin
      if (sector_abort) begin
        abort_pending <= 1'b1;
      end
      if (abort_reached && first_missing) begin
        substitute_sent <= 1'b1;
      end
      if (abort_reached && !first_missing) begin
        draining <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sector_abort) begin
      abort_code_held <= abort_code;
    end
  end

  always_ff @(posedge clk) begin
    if (abort_reached && !first_missing) begin
      llr_abort_code <= abort_code_held;
    end
  end

  always_comb begin
    engines_busy = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      engines_busy = engines_busy | (engine_step[e] < 6'd24) | (engine_tail[e] < 6'd32);
    end
  end

  assign restart = draining & ~engines_busy & ~llr_abort;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      group_after_abort : assert (!(accept && sector_abort))
        else $error("map_detector: group and abort in one cycle");
      single_abort : assert (!(sector_abort && abort_pending))
        else $error("map_detector: second abort before the first was reported");
      store_kept : assert (!accept || (write_group - release_group) < 5'd16)
        else $error("map_detector: sample slot written before its last read");
    end
  end

  // Two windows never meet in one shared line or read port
  logic [ENGINES-1:0] alpha_pushing;
  logic [ENGINES-1:0] beta_pushing;
  logic [ENGINES-1:0] emitting;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      alpha_pushing[e] = age_within(engine_step[e], engine_tail[e], 11, 16);
      beta_pushing[e]  = age_within(engine_step[e], engine_tail[e], 10, 15);
      emitting[e]      = age_within(engine_step[e], engine_tail[e], 28, 31);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      line_single : assert ((alpha_pushing & (alpha_pushing - 1'b1)) == '0
                            && (beta_pushing & (beta_pushing - 1'b1)) == '0
                            && (emitting & (emitting - 1'b1)) == '0)
        else $error("map_detector: two windows share a line in one cycle");
    end
  end

endmodule
