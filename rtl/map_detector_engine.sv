// ----------------------------------------------------------------------------
// map_detector_engine.sv
// Forward and backward recursions of one window
// ----------------------------------------------------------------------------

module map_detector_engine (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,
  input  logic                 start_first,
  input  logic                 start_last,
  input  logic                 start_parity,
  input  logic [1:0][7:0][6:0] expected,
  input  logic [15:0][5:0]     forward_samples,
  input  logic [15:0][5:0]     backward_samples,
  input  logic [5:0]           forward_carry,
  input  logic [5:0]           backward_carry,
  output logic [5:0]           step,
  output logic [5:0]           tail,
  output logic                 parity,
  output logic [5:0]           forward_sample,
  output logic [5:0]           backward_sample,
  output logic [7:0][7:0]      alpha,
  output logic [7:0][7:0]      beta
);

  // ==========================================================================
  // Metric arithmetic
  // ==========================================================================

  // State s = {a(k-3), a(k-2), a(k-1)}; bit a(k) enters at the bottom.
  // State metrics wrap modulo 256. Flipping one bit changes at most four
  // branch metrics, each by at most 2|h| <= 16, so the two candidates of one
  // state never differ by more than 64 and the sign of their 8-bit
  // difference picks the smaller one exactly.
  function automatic logic [7:0] add_compare_select(
    input logic [7:0] metric_a,
    input logic [4:0] branch_a,
    input logic       carry_a,
    input logic [7:0] metric_b,
    input logic [4:0] branch_b,
    input logic       carry_b
  );
    logic [7:0]        sum_a;
    logic [7:0]        sum_b;
    logic signed [7:0] difference;
    sum_a      = metric_a + {3'd0, branch_a} + {7'd0, carry_a};
    sum_b      = metric_b + {3'd0, branch_b} + {7'd0, carry_b};
    difference = sum_a - sum_b;
    return (difference < 0) ? sum_a : sum_b;
  endfunction

  // alpha(k+1, s') = min over a(k-3) of alpha(k, s) + bm(k, {a(k-3), s'})
  function automatic logic [7:0][7:0] forward_step(
    input logic [7:0][7:0]  metric,
    input logic [15:0][4:0] branch,
    input logic [15:0]      branch_carry
  );
    logic [7:0][7:0] result;
    for (int target = 0; target < 8; target++) begin
      result[target] = add_compare_select(metric[target >> 1], branch[target], branch_carry[target],
                                          metric[4 + (target >> 1)], branch[8 + target],
                                          branch_carry[8 + target]);
    end
    return result;
  endfunction

  // beta(k, s) = min over a(k) of bm(k, {s, a(k)}) + beta(k+1, next(s, a(k)))
  function automatic logic [7:0][7:0] backward_step(
    input logic [7:0][7:0]  metric,
    input logic [15:0][4:0] branch,
    input logic [15:0]      branch_carry
  );
    logic [7:0][7:0] result;
    for (int state = 0; state < 8; state++) begin
      result[state] = add_compare_select(metric[(2 * state) % 8], branch[2 * state], branch_carry[2 * state],
                                         metric[(2 * state + 1) % 8], branch[2 * state + 1],
                                         branch_carry[2 * state + 1]);
    end
    return result;
  endfunction

  // ==========================================================================
  // Window state
  // ==========================================================================

  // The step count runs from the start of the window. When it reaches 23
  // the tail count takes over, so that the last LLRs and the output of this
  // window go on while the next window of the engine starts.
  logic first;
  logic last;
  logic metric_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= 6'd63;
      tail <= 6'd63;
    end else begin
      if (start) begin
        step <= 6'd0;
      end else if (step != 6'd63) begin
        step <= step + 6'd1;
      end
      if (step == 6'd23) begin
        tail <= 6'd24;
      end else if (tail != 6'd63) begin
        tail <= tail + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      first  <= start_first;
      last   <= start_last;
      parity <= start_parity;
    end
  end

  // The branch metrics of step 23 are formed one cycle after a new window
  // may have started, so they select the target set one cycle late.
  always_ff @(posedge clk) begin
    metric_parity <= parity;
  end

  // ==========================================================================
  // Samples
  // ==========================================================================

  // Steps 0 to 15 read the sample store. The forward unit then takes the
  // samples that the backward unit read at steps 15 down to 8, and the
  // backward unit those that the forward unit read at steps 15 down to 9:
  // directly at step 16, through a local delay at forward step 17, and
  // through the shared carry lines after that.
  logic [1:0][5:0] forward_short;

  always_ff @(posedge clk) begin
    forward_short[0] <= backward_sample;
    forward_short[1] <= forward_short[0];
  end

  always_ff @(posedge clk) begin
    if (step < 6'd16) begin
      forward_sample <= forward_samples[step[3:0]];
    end else if (step == 6'd16) begin
      forward_sample <= backward_sample;
    end else if (step == 6'd17) begin
      forward_sample <= forward_short[1];
    end else begin
      forward_sample <= forward_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (step < 6'd16) begin
      backward_sample <= backward_samples[4'd15 - step[3:0]];
    end else if (step == 6'd16) begin
      backward_sample <= forward_sample;
    end else begin
      backward_sample <= backward_carry;
    end
  end

  // ==========================================================================
  // Branch metrics
  // ==========================================================================

  logic [7:0][6:0]  window_expected;
  logic [15:0][4:0] forward_magnitude_next;
  logic [15:0]      forward_branch_carry_next;
  logic [15:0][4:0] backward_magnitude_next;
  logic [15:0]      backward_branch_carry_next;
  logic [15:0][4:0] forward_magnitude;
  logic [15:0]      forward_branch_carry;
  logic [15:0][4:0] backward_magnitude;
  logic [15:0]      backward_branch_carry;

  assign window_expected = expected[metric_parity];

  map_detector_branch u_forward_branch (
    .sample    (forward_sample),
    .expected  (window_expected),
    .magnitude (forward_magnitude_next),
    .carry     (forward_branch_carry_next)
  );

  map_detector_branch u_backward_branch (
    .sample    (backward_sample),
    .expected  (window_expected),
    .magnitude (backward_magnitude_next),
    .carry     (backward_branch_carry_next)
  );

  always_ff @(posedge clk) begin
    forward_magnitude     <= forward_magnitude_next;
    forward_branch_carry  <= forward_branch_carry_next;
    backward_magnitude    <= backward_magnitude_next;
    backward_branch_carry <= backward_branch_carry_next;
  end

  // ==========================================================================
  // Recursions
  // ==========================================================================

  // Step s is added in the cycle where the count is s + 2. The forward
  // metrics start from zero at bit 16j-8, or at bit 0 for the first window
  // of a sector; the backward metrics at bit 16j+24, or at the sector end
  // for its last window.
  //
  // The forward restart zeroes the recursion input, because the register
  // still holds alpha(16j+16) of the previous window for its last LLR. The
  // backward restart clears the register one step earlier instead, because
  // the last window of a sector takes beta(36864) = 0 from it for bit 36863.
  logic forward_restart;
  logic backward_clear;

  // Registered one cycle ahead to keep the decode out of the recursion
  always_ff @(posedge clk) begin
    forward_restart <= first ? (step == 6'd9) : (step == 6'd1);
    backward_clear  <= last ? (step == 6'd8) : (step == 6'd0);
  end

  always_ff @(posedge clk) begin
    alpha <= forward_step(forward_restart ? '0 : alpha, forward_magnitude, forward_branch_carry);
    beta  <= backward_clear ? '0 : backward_step(beta, backward_magnitude, backward_branch_carry);
  end

endmodule
