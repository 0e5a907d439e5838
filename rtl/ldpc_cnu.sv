// ----------------------------------------------------------------------------
// ldpc_cnu.sv
// Serial min-sum check-node unit
// ----------------------------------------------------------------------------

module ldpc_cnu (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        old_clk,
  input  logic        next_clk,
  input  logic        sign_clk,
  input  logic        new_clk,

  // old message from the check bank
  input  logic [15:0] next_data,
  input  logic [3:0]  sign_data,
  input  logic        old_load,
  input  logic        old_fresh,
  input  logic [4:0]  old_edge,

  // Q stage
  input  logic [7:0]  posterior,
  input  logic        q_valid,
  input  logic        q_first,
  input  logic        q_last,
  input  logic [3:0]  q_phase,

  // minimum search
  input  logic        m_first,
  input  logic [4:0]  m_edge,

  // R stage
  input  logic        r_wide,
  input  logic [4:0]  r_edge,

  // P stage
  input  logic        p_valid,

  // new message to the check bank, as the flops give them
  output logic [3:0]  new_signs_raw,
  output logic [15:0] new_minima_raw,

  // complement of the new posterior, and the convergence tests
  output logic [7:0]  posterior_new_n,
  output logic        read_fail,
  output logic        write_fail
);

  // The clocks of the message registers come gated from the slice. The
  // kit's flops only have an inverted output, so registers that feed ports
  // or plain copies hold the complement where that spares an inverter, and
  // some ports carry the flop outputs as they are.

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------

  function automatic logic [7:0] saturate(input logic [8:0] value);
    logic [7:0] result;
    if (!value[8] && value[7]) begin
      result = 8'h7f;
    end else if (value[8] && (!value[7] || value[6:0] == 7'd0)) begin
      result = 8'h81;
    end else begin
      result = value[7:0];
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Old message
  // --------------------------------------------------------------------------

  logic [15:0] next_minima;
  logic [4:0]  old_min1;
  logic [4:0]  old_min2;
  logic [5:0]  old_index_n;
  logic [4:0]  old_index;
  logic        old_sign_product;
  logic [3:0]  old_signs;
  logic        index_hit;

  always_ff @(posedge next_clk) begin
    next_minima <= next_data;
  end

  // Both minima load as zero in the first iteration of a round, so that
  // the old message adds nothing there. Index and sign product are held as
  // their complement.
  always_ff @(posedge old_clk) begin
    old_min1    <= old_fresh ? 5'd0 : next_minima[4:0];
    old_min2    <= old_fresh ? 5'd0 : next_minima[9:5];
    old_index_n <= ~next_minima[15:10];
  end

  assign {old_sign_product, old_index} = ~old_index_n;

  always_ff @(posedge sign_clk) begin
    old_signs <= sign_data;
  end

  // Edge index of the next Q stage against the index of min1. The edge
  // after old_load is edge 0 of the next row.
  always_ff @(posedge clk) begin
    index_hit <= old_load ? next_minima[14:10] == 5'd0 : old_index == old_edge;
  end

  // --------------------------------------------------------------------------
  // Q stage
  // --------------------------------------------------------------------------

  logic [4:0] old_magnitude;
  logic       old_negative;
  logic [8:0] old_addend;
  logic [8:0] q_sum;
  logic [7:0] q_value;
  logic       parity;
  logic       row_parity;
  logic       read_fail_n;

  // P - R(old) adds -m, or m where R(old) is negative.
  assign old_magnitude = index_hit ? old_min2 : old_min1;
  assign old_negative  = old_sign_product ^ |(old_signs & q_phase);
  assign old_addend    = {{4{!old_negative}}, old_magnitude ^ {5{!old_negative}}};
  assign q_sum         = {posterior[7], posterior} + old_addend + 9'(!old_negative);
  assign q_value       = saturate(q_sum);
  assign row_parity    = (q_first ? 1'b0 : parity) ^ posterior[7];

  always_ff @(posedge clk) begin
    parity      <= row_parity;
    read_fail_n <= !(q_valid && (posterior == 8'd0 || (q_last && row_parity)));
  end

  assign read_fail = !read_fail_n;

  // --------------------------------------------------------------------------
  // Q delay line
  // --------------------------------------------------------------------------

  // Bit 8 of a stage holds the sign of the posterior as read, for the
  // sign-change test at write-back. Odd stages hold the complement, because
  // the kit's flops only have an inverted output and the line then needs no
  // inverter between stages.
  logic [8:0] delay [0:30];
  logic [8:0] stage_value [0:30];

  always_ff @(posedge clk) begin
    delay[0] <= {posterior[7], q_value};
    for (int stage = 1; stage <= 30; stage++) begin
      delay[stage] <= ~delay[stage-1];
    end
  end

  always_comb begin
    for (int stage = 0; stage <= 30; stage++) begin
      stage_value[stage] = (stage % 2 == 1) ? ~delay[stage] : delay[stage];
    end
  end

  // Four edges after the first of a group of four, stages 3 to 0 hold the
  // signs of the group's edges in order. Sign m leaves as the flop output,
  // which is the sign itself for even m and its complement for odd m.
  for (genvar member = 0; member < 4; member++) begin : g_new_sign
    assign new_signs_raw[member] = ~delay[3-member][7];
  end

  // --------------------------------------------------------------------------
  // Minimum search
  // --------------------------------------------------------------------------

  logic [7:0] q_stored;
  logic [4:0] magnitude;
  logic [4:0] run_min1;
  logic [4:0] run_min2;
  logic [4:0] run_index;
  logic       run_sign_product;
  logic       take_first;
  logic       take_second;
  logic [4:0] next_min1;
  logic [4:0] next_min2;
  logic [4:0] next_index;
  logic       next_sign_product;
  logic       first_clk;

  assign q_stored = stage_value[0][7:0];

  always_comb begin
    if (!q_stored[7]) begin
      magnitude = (q_stored[6:5] != 2'd0) ? 5'd31 : q_stored[4:0];
    end else if (q_stored[6:5] == 2'b11 && q_stored[4:0] != 5'd0) begin
      magnitude = ~q_stored[4:0] + 5'd1;
    end else begin
      magnitude = 5'd31;
    end
  end

  // The first edge of a row takes min1 and idx in any case and sets min2
  // to 31, so the running values need no reset between rows.
  assign take_first  = m_first || magnitude < run_min1;
  assign take_second = magnitude < run_min2;

  always_comb begin
    next_min1  = take_first ? magnitude : run_min1;
    next_index = take_first ? m_edge : run_index;
    if (m_first) begin
      next_min2 = 5'd31;
    end else if (take_first) begin
      next_min2 = run_min1;
    end else if (take_second) begin
      next_min2 = magnitude;
    end else begin
      next_min2 = run_min2;
    end
  end

  assign next_sign_product = (run_sign_product && !m_first) ^ q_stored[7];

  // min1 and idx change only where an edge is the smallest so far, so their
  // clock is gated by that.
  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (take_first),
    .test_enable (test_enable),
    .clk_gated   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    run_min1  <= magnitude;
    run_index <= m_edge;
  end

  always_ff @(posedge clk) begin
    run_min2         <= next_min2;
    run_sign_product <= next_sign_product;
  end

  // --------------------------------------------------------------------------
  // New message
  // --------------------------------------------------------------------------

  // Even bits hold the complement, so that bit f leaves as the flop output
  // in the polarity of the sign that it meets in the write word (that of
  // delay stage 3 - f mod 4).
  localparam logic [15:0] EVEN = 16'h5555;

  logic [15:0] new_stored;
  logic [4:0]  new_min1;
  logic [4:0]  new_min2;
  logic [4:0]  new_index;
  logic        new_sign_product;

  always_ff @(posedge new_clk) begin
    new_stored <= {next_sign_product, next_index, next_min2, next_min1} ^ EVEN;
  end

  assign new_minima_raw = ~new_stored;
  assign {new_sign_product, new_index, new_min2, new_min1} = new_stored ^ EVEN;

  // --------------------------------------------------------------------------
  // R stage
  // --------------------------------------------------------------------------

  logic [8:0] tap;
  logic [4:0] r_magnitude;
  logic       r_negative;
  logic [8:0] r_stored;

  assign tap = r_wide ? stage_value[30] : stage_value[28];

  always_ff @(posedge clk) begin
    r_magnitude <= (r_edge == new_index) ? new_min2 : new_min1;
    r_negative  <= new_sign_product ^ tap[7];
    r_stored    <= tap;
  end

  // --------------------------------------------------------------------------
  // P stage
  // --------------------------------------------------------------------------

  logic [8:0] new_addend;
  logic [8:0] p_sum;
  logic [7:0] p_value;
  logic [7:0] p_stored;
  logic       write_fail_n;

  assign new_addend = {{4{r_negative}}, r_magnitude ^ {5{r_negative}}};
  assign p_sum      = {r_stored[7], r_stored[7:0]} + new_addend + 9'(r_negative);
  assign p_value    = saturate(p_sum);

  // Saturation keeps the sign and never gives 0, so the test runs on the sum.
  always_ff @(posedge clk) begin
    p_stored     <= p_value;
    write_fail_n <= !(p_valid && (p_sum == 9'd0 || p_sum[8] != r_stored[8]));
  end

  assign posterior_new_n = ~p_stored;
  assign write_fail      = !write_fail_n;

endmodule
