// ----------------------------------------------------------------------------
// defect_locator_window.sv
// Window reliability test and group marking
// ----------------------------------------------------------------------------

module defect_locator_window (
  input  logic         clk,
  input  logic         rst,
  input  logic         group_valid,
  input  logic [5:0]   group_pair,
  input  logic [527:0] group_sums,
  input  logic [12:0]  threshold,
  output logic         mark_valid,
  output logic [6:0]   mark_block,
  output logic [23:0]  mark_bits,
  output logic         busy
);

  // --------------------------------------------------------------------------
  // Batches
  // --------------------------------------------------------------------------

  // Windows are tested twelve at a time. Batch k holds the windows starting
  // at groups 12k to 12k+11 and settles the marks of the same twelve groups.
  // A pair of column blocks arriving runs the four batches that its sums
  // complete, starting with the last batch of the previous pair, and the
  // last pair runs batch 191 as a fifth. Batch NO_BATCH (-1) of the first
  // pair marks nothing and clears the history.

  localparam int         BATCH      = 12;
  localparam int         HELD       = 60;
  localparam logic [7:0] NO_BATCH   = 8'hFF;
  localparam logic [7:0] LAST_BATCH = 8'd191;
  localparam logic [5:0] LAST_PAIR  = 6'd47;

  logic [HELD-1:0][10:0] sums;
  logic [2:0]            pending;
  logic [7:0]            batch;
  logic                  advance;

  assign advance = (pending != 3'd0);

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int i = 0; i < HELD - BATCH; i++) begin
        sums[i] <= sums[i + BATCH];
      end
    end
    if (group_valid) begin
      for (int g = 0; g < 48; g++) begin
        sums[BATCH + g] <= group_sums[11 * g +: 11];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 3'd0;
      batch   <= NO_BATCH;
    end else begin
      if (group_valid) begin
        pending <= pending - {2'd0, advance} + ((group_pair == LAST_PAIR) ? 3'd5 : 3'd4);
      end else begin
        pending <= pending - {2'd0, advance};
      end
      if (group_valid && group_pair == 6'd0) begin
        batch <= NO_BATCH;
      end else if (advance) begin
        batch <= batch + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window sums
  // --------------------------------------------------------------------------

  // Neighbouring windows share their pair sums.

  logic [BATCH+1:0][11:0] pair;
  logic [BATCH-1:0][12:0] quad;
  logic [7:0]             quad_batch;
  logic                   quad_live;
  logic                   quad_last;
  logic                   quad_valid;

  always_comb begin
    for (int i = 0; i < BATCH + 2; i++) begin
      pair[i] = 12'(sums[i]) + 12'(sums[i + 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int i = 0; i < BATCH; i++) begin
        quad[i] <= 13'(pair[i]) + 13'(pair[i + 2]);
      end
      quad_batch <= batch;
      quad_live  <= (batch != NO_BATCH);
      quad_last  <= (batch == LAST_BATCH);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= advance;
    end
  end

  // --------------------------------------------------------------------------
  // Threshold and marks
  // --------------------------------------------------------------------------

  // Windows of the last batch that start beyond group 2300 would reach past
  // the sector, so they never mark. The threshold results are registered
  // and the marks formed after the register, where history holds the last
  // three results of the batch before. A batch NO_BATCH gives no results,
  // which clears the history.

  logic [BATCH-1:0] low;
  logic [BATCH-1:0] low_stored;
  logic [2:0]       history;
  logic [BATCH+2:0] recent;
  logic [BATCH-1:0] half_marks;
  logic [7:0]       half_batch;
  logic             half_valid;

  always_comb begin
    for (int i = 0; i < BATCH; i++) begin
      low[i] = quad_live && !(quad_last && i > 8) && (quad[i] < threshold);
    end
  end

  always_ff @(posedge clk) begin
    if (quad_valid) begin
      low_stored <= low;
      history    <= low_stored[BATCH-1:BATCH-3];
      half_batch <= quad_batch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= quad_valid && quad_live;
    end
  end

  assign recent = {low_stored, history};

  always_comb begin
    for (int i = 0; i < BATCH; i++) begin
      half_marks[i] = |recent[i +: 4];
    end
  end

  // --------------------------------------------------------------------------
  // Block words
  // --------------------------------------------------------------------------

  logic [BATCH-1:0] first_half;

  always_ff @(posedge clk) begin
    if (half_valid && !half_batch[0]) begin
      first_half <= half_marks;
    end
    if (half_valid && half_batch[0]) begin
      mark_block <= half_batch[7:1];
      mark_bits  <= {half_marks, first_half};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= half_valid && half_batch[0] && (|{half_marks, first_half});
    end
  end

  assign busy = advance || quad_valid || half_valid || mark_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A pair must not arrive before the previous pair's sums have shifted
  // down, and pairs must come in order.

  a_pair_spacing : assert property (@(posedge clk) disable iff (rst)
    !group_valid || pending <= 3'd1);

  a_pair_order : assert property (@(posedge clk) disable iff (rst)
    !group_valid || group_pair == 6'd0 || batch + 8'(pending) == {group_pair, 2'b00} - 8'd1);

  a_first_pair : assert property (@(posedge clk) disable iff (rst)
    !group_valid || group_pair != 6'd0 || pending == 3'd0);

endmodule
