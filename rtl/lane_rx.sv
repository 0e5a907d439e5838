// ----------------------------------------------------------------------------
// lane_rx.sv
// Lane input registers and elastic buffer into core_clk
// ----------------------------------------------------------------------------

module lane_rx (
  input  logic        lane_clk,
  input  logic        lane_rst,
  input  logic [23:0] lane_data,
  input  logic        lane_valid,
  input  logic        lane_sync,
  input  logic        clk,
  input  logic        rst,
  output logic        word_valid,
  output logic [23:0] word_data,
  output logic        word_sync,
  output logic        lane_in_reset,
  output logic        overflow,
  output logic [3:0]  fill_low,
  output logic [3:0]  fill_high,
  input  logic        watermark_restart
);

  // ==========================================================================
  // Gray code helpers
  // ==========================================================================

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    binary[2] = binary[3] ^ gray[2];
    binary[1] = binary[2] ^ gray[1];
    binary[0] = binary[1] ^ gray[0];
    return binary;
  endfunction

  function automatic logic [3:0] binary_to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] gray_step(input logic [3:0] gray);
    return binary_to_gray(gray_to_binary(gray) + 4'd1);
  endfunction

  // ==========================================================================
  // Write side (lane_clk)
  // ==========================================================================

  logic [23:0] port_data;
  logic        port_sync;
  logic        port_valid;

  logic [3:0]  write_gray;
  logic [3:0]  write_gray_next;
  logic [3:0]  read_gray;
  logic [3:0]  write_binary;
  logic [3:0]  read_gray_lane;
  logic [3:0]  write_fill;
  logic        buffer_full;
  logic        write_enable;
  logic        core_in_reset;
  logic        write_zero;
  logic        write_hold;
  logic [2:0]  hold_timer;
  logic        read_settled;
  logic        overflow_lane;

  // Only 25 bits per entry are stored. The spare bit of the 26-bit entry is
  // always 0, so it has no flop.
  logic [24:0] buffer [8];

  // Port registers
  always_ff @(posedge lane_clk) begin
    port_data  <= lane_data;
    port_sync  <= lane_sync;
    port_valid <= lane_valid & ~lane_rst;
  end

  // Crossings into the lane domain
  sync_2ff #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk (lane_clk),
    .d   (read_gray),
    .q   (read_gray_lane)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (lane_clk),
    .d   (rst),
    .q   (core_in_reset)
  );

  // Fill as seen by the writer
  assign write_binary = gray_to_binary(write_gray);
  assign write_fill   = write_binary - gray_to_binary(read_gray_lane);
  assign buffer_full  = write_fill >= 4'd8;
  assign write_enable = port_valid & ~buffer_full & ~lane_rst & ~write_hold;

  // Storage
  always_ff @(posedge lane_clk) begin
    if (write_enable) begin
      buffer[write_binary[2:0]] <= {port_sync, port_data};
    end
  end

  // Write pointer. A lane reset alone holds the pointer, which is zeroed
  // only while the core is seen in reset too. The zero is not a Gray step,
  // so after it the write side takes no word until the read side reports
  // that it stands at zero and sees a zero write pointer. The read pointer
  // can pass through zero on its way to an older write pointer, so its
  // value alone would not do. The timer keeps the hold for seven lane cycles
  // after the last zero, longer than the report takes to leave the read
  // side after the zero and return, so that a report of an earlier hold is
  // not taken for this one.
  assign write_zero = lane_rst & core_in_reset;

  always_comb begin
    write_gray_next = write_gray;
    if (write_zero) begin
      write_gray_next = 4'd0;
    end else if (write_enable) begin
      write_gray_next = binary_to_gray(write_binary + 4'd1);
    end
  end

  always_ff @(posedge lane_clk) begin
    write_gray <= write_gray_next;
    write_hold <= write_zero | (write_hold & ~(read_settled & (hold_timer == 3'd0)));
  end

  always_ff @(posedge lane_clk) begin
    if (write_zero) begin
      hold_timer <= 3'd7;
    end else if (hold_timer != 3'd0) begin
      hold_timer <= hold_timer - 3'd1;
    end
  end

  // Sticky overflow flag
  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      overflow_lane <= 1'b0;
    end else if (port_valid && buffer_full && !write_hold) begin
      overflow_lane <= 1'b1;
    end
  end

  // ==========================================================================
  // Read side (clk)
  // ==========================================================================

  logic [3:0] write_gray_core;
  logic [3:0] read_gray_next;
  logic [3:0] read_binary;
  logic [3:0] fill;
  logic       pending;
  logic       flushing;
  logic       writer_in_reset;
  logic       writer_left_reset;
  logic       writer_hold;
  logic       read_zero;
  logic       read_at_zero;

  // Crossings into the core domain
  sync_2ff #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_lane_reset_sync (
    .clk (clk),
    .d   (lane_rst),
    .q   (lane_in_reset)
  );

  sync_2ff #(
    .WIDTH (2)
  ) u_writer_state_sync (
    .clk (clk),
    .d   ({write_hold, core_in_reset}),
    .q   ({writer_hold, writer_in_reset})
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_read_settled_sync (
    .clk (lane_clk),
    .d   (read_at_zero),
    .q   (read_settled)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk (clk),
    .d   (overflow_lane),
    .q   (overflow)
  );

  assign read_binary = gray_to_binary(read_gray);
  assign pending     = write_gray_core != read_gray;

  // The fill is registered before the watermark compare, which therefore
  // lags by one cycle. It counts as zero while the read side flushes, which
  // may step round the whole buffer after the write pointer was zeroed.
  always_ff @(posedge clk) begin
    if (flushing) begin
      fill <= 4'd0;
    end else begin
      fill <= gray_to_binary(write_gray_core) - read_binary;
    end
  end

  // Read pointer. A core reset holds it. It is zeroed while the write side
  // is seen holding a zeroed pointer, so both sides zero together, and
  // otherwise steps up to the synchronized write pointer.
  assign read_zero = writer_hold & (write_gray_core == 4'd0);

  always_comb begin
    read_gray_next = read_gray;
    if (read_zero) begin
      read_gray_next = 4'd0;
    end else if (pending && !rst) begin
      read_gray_next = gray_step(read_gray);
    end
  end

  always_ff @(posedge clk) begin
    read_gray <= read_gray_next;
  end

  // Report to the write side: its hold is seen, and both pointers stand at
  // zero. The read pointer changed at least a cycle before, so its copy on
  // the write side has settled when the report arrives.
  always_ff @(posedge clk) begin
    read_at_zero <= writer_hold & (read_gray == 4'd0) & (write_gray_core == 4'd0);
  end

  // Words are discarded while the lane is in reset and while the read side
  // flushes. The flush after a core reset lasts until the write side is
  // seen out of it one cycle longer than the synchronizer shows, so that a
  // write pointer zeroed at its last moment is seen holding first, and then
  // until that hold ends.
  always_ff @(posedge clk) begin
    writer_left_reset <= ~writer_in_reset;
  end

  always_ff @(posedge clk) begin
    if (rst || writer_hold) begin
      flushing <= 1'b1;
    end else if (!pending && !writer_in_reset && writer_left_reset) begin
      flushing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pending & ~flushing & ~lane_in_reset;
    end
  end

  // Qualified data crossing: an entry is read only behind the synchronized
  // write pointer, so it has been stable for at least two core cycles.
  always_ff @(posedge clk) begin
    if (pending) begin
      {word_sync, word_data} <= buffer[read_binary[2:0]];
    end
  end

  // Watermarks
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_low  <= 4'd0;
      fill_high <= 4'd0;
    end else if (watermark_restart) begin
      fill_low  <= fill;
      fill_high <= fill;
    end else begin
      if (fill < fill_low) begin
        fill_low <= fill;
      end
      if (fill > fill_high) begin
        fill_high <= fill;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Outside a zero, every pointer change is one Gray step
  always_ff @(posedge lane_clk) begin
    if (!write_zero) begin
      write_pointer_step : assert ((write_gray_next == write_gray) || (write_gray_next == gray_step(write_gray)))
        else $error("lane_rx: write pointer moved by more than one Gray step");
    end
  end

  always_ff @(posedge clk) begin
    if (!read_zero) begin
      read_pointer_step : assert ((read_gray_next == read_gray) || (read_gray_next == gray_step(read_gray)))
        else $error("lane_rx: read pointer moved by more than one Gray step");
    end
  end

  always_ff @(posedge clk) begin
    if (!(rst || lane_in_reset || flushing)) begin
      fill_in_range : assert (fill <= 4'd8)
        else $error("lane_rx: fill out of range");
    end
  end

endmodule
