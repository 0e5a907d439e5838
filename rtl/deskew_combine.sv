// ----------------------------------------------------------------------------
// deskew_combine.sv
// Pairs the two readers of an actuator and combines them
// ----------------------------------------------------------------------------

module deskew_combine (
  input  logic        clk,
  input  logic        rst,
  input  logic        ref_word_valid,
  input  logic [23:0] ref_word_data,
  input  logic        ref_word_sync,
  input  logic        ref_lane_in_reset,
  input  logic        sec_word_valid,
  input  logic [23:0] sec_word_data,
  input  logic        sec_word_sync,
  input  logic        sec_lane_in_reset,
  input  logic        enable,
  input  logic [4:0]  offset,
  input  logic [3:0]  weight0,
  input  logic [3:0]  weight1,
  input  logic [2:0]  shift,
  output logic        sample_valid,
  input  logic        sample_ready,
  output logic [23:0] sample_data,
  output logic        sample_first,
  output logic        sector_abort,
  output logic [3:0]  abort_code,
  output logic        slip,
  output logic        sector_paired
);

  localparam logic [13:0] LAST_GROUP       = 14'd9215;
  localparam logic [3:0]  CODE_LANE_RESET  = 4'd4;
  localparam logic [3:0]  CODE_DESKEW_SLIP = 4'd5;

  // ==========================================================================
  // Combine arithmetic
  // ==========================================================================

  // w0 * r + w1 * s for one sample pair, 11-bit two's complement
  function automatic logic signed [10:0] weighted_sum(
    input logic [3:0] w0,
    input logic [5:0] r,
    input logic [3:0] w1,
    input logic [5:0] s
  );
    logic signed [10:0] weight_r;
    logic signed [10:0] weight_s;
    logic signed [10:0] sample_r;
    logic signed [10:0] sample_s;
    weight_r = {7'd0, w0};
    weight_s = {7'd0, w1};
    sample_r = {{5{r[5]}}, r};
    sample_s = {{5{s[5]}}, s};
    return weight_r * sample_r + weight_s * sample_s;
  endfunction

  // Arithmetic shift and saturation to -32..31
  function automatic logic [5:0] shift_saturate(
    input logic signed [10:0] sum,
    input logic [2:0]         amount
  );
    logic signed [10:0] shifted;
    shifted = sum >>> amount;
    if (shifted > 11'sd31) begin
      return 6'd31;
    end else if (shifted < -11'sd32) begin
      return 6'b100000;
    end
    return shifted[5:0];
  endfunction

  // ==========================================================================
  // Control state
  // ==========================================================================

  logic        ref_marked;
  logic        sec_marked;
  logic        paired;
  logic        issuing;
  logic        started;
  logic        dummy_pending;
  logic [3:0]  dummy_code;
  logic [13:0] group_count;
  logic [3:0]  weight0_sector;
  logic [3:0]  weight1_sector;
  logic [2:0]  shift_sector;

  logic        ref_readable;
  logic        sec_readable;
  logic        ref_full;
  logic        sec_full;
  logic [23:0] ref_read_data;
  logic [23:0] sec_read_data;

  logic        advance;
  logic        transfer;
  logic        started_now;
  logic        lane_reset_event;
  logic        slip_event;
  logic        slip_kill;
  logic        issue_open;
  logic        kill;
  logic        first_missing;
  logic        issue;
  logic        last_issue;
  logic        collecting;
  logic        held_off;
  logic        drop;
  logic        ref_write;
  logic        sec_write;
  logic        pair_now;
  logic        flush;
  logic        sample_last;

  assign advance     = ~sample_valid | sample_ready;
  assign transfer    = sample_valid & sample_ready;
  assign started_now = started | (transfer & sample_first & ~dummy_pending);

  // Kill events: a lane reset of either lane, or a store that would overflow.
  // A group leaving both stores frees a word in each, so a word that reaches
  // a full store in that cycle still fits.
  assign lane_reset_event = ref_lane_in_reset | sec_lane_in_reset;
  assign issue_open = issuing & ref_readable & sec_readable & advance & ~lane_reset_event;
  assign slip_event = ((ref_word_valid & ref_full & (issuing | ref_marked))
                    | (sec_word_valid & sec_full & (issuing | sec_marked))) & ~issue_open;
  assign slip_kill  = slip_event & ~held_off;
  assign kill       = lane_reset_event | slip_kill;

  // The enable is applied when a sector can pair, so a sector whose marks
  // straddle a change of the enable is paired or dropped whole. While the
  // enable is low outside a sector, a pair of marks or a store that fills is
  // dropped without a slip.
  assign held_off = ~issuing & ~enable;
  assign drop     = held_off & ~lane_reset_event & ((ref_marked & sec_marked & ~paired) | slip_event);

  // A sector paired but not yet started at the detector still needs a first
  // group, so that every paired sector is seen and then aborted downstream.
  assign first_missing = kill & ~dummy_pending & paired & ~started_now;

  // Group issue from both stores
  assign issue      = issue_open;
  assign last_issue = issue & (group_count == LAST_GROUP);

  // Outside a sector, words are dropped until a marked one arrives
  assign collecting = issuing & ~last_issue;
  assign ref_write  = ref_word_valid & ~kill & ~drop & (collecting | ref_marked | ref_word_sync);
  assign sec_write  = sec_word_valid & ~kill & ~drop & (collecting | sec_marked | sec_word_sync);

  assign pair_now = ref_marked & sec_marked & ~paired & enable & ~kill;
  assign flush    = kill | last_issue | drop;

  // ==========================================================================
  // Lane stores
  // ==========================================================================

  deskew_combine_store #(
    .SAMPLE_SKIP (1'b0)
  ) u_ref_store (
    .clk          (clk),
    .rst          (rst),
    .write        (ref_write),
    .write_data   (ref_word_data),
    .flush        (flush),
    .advance      (issue),
    .skip         (1'b0),
    .skip_samples (5'd0),
    .readable     (ref_readable),
    .full         (ref_full),
    .read_data    (ref_read_data)
  );

  deskew_combine_store #(
    .SAMPLE_SKIP (1'b1)
  ) u_sec_store (
    .clk          (clk),
    .rst          (rst),
    .write        (sec_write),
    .write_data   (sec_word_data),
    .flush        (flush),
    .advance      (issue),
    .skip         (pair_now),
    .skip_samples (offset),
    .readable     (sec_readable),
    .full         (sec_full),
    .read_data    (sec_read_data)
  );

  // ==========================================================================
  // Marks, pairing and sector state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst || kill || drop || pair_now) begin
      ref_marked <= 1'b0;
      sec_marked <= 1'b0;
    end else begin
      if (ref_write && ref_word_sync && !collecting) begin
        ref_marked <= 1'b1;
      end
      if (sec_write && sec_word_sync && !collecting) begin
        sec_marked <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      paired        <= 1'b0;
      issuing       <= 1'b0;
      started       <= 1'b0;
      dummy_pending <= 1'b0;
    end else begin
      if (pair_now) begin
        paired  <= 1'b1;
        issuing <= 1'b1;
      end else begin
        if (kill && !dummy_pending && !first_missing) begin
          paired <= 1'b0;
        end
        if (dummy_pending && transfer) begin
          paired <= 1'b0;
        end
        if (transfer && sample_last) begin
          paired <= 1'b0;
        end
        if (kill || last_issue) begin
          issuing <= 1'b0;
        end
      end

      if (kill || dummy_pending) begin
        started <= 1'b0;
      end else if (transfer && sample_first) begin
        started <= 1'b1;
      end else if (transfer && sample_last) begin
        started <= 1'b0;
      end

      if (first_missing) begin
        dummy_pending <= 1'b1;
      end else if (transfer) begin
        dummy_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_missing) begin
      dummy_code <= lane_reset_event ? CODE_LANE_RESET : CODE_DESKEW_SLIP;
    end
  end

  // Sector settings, taken at pairing
  always_ff @(posedge clk) begin
    if (pair_now) begin
      weight0_sector <= weight0;
      weight1_sector <= weight1;
      shift_sector   <= shift;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_now) begin
      group_count <= 14'd0;
    end else if (issue) begin
      group_count <= group_count + 14'd1;
    end
  end

  // ==========================================================================
  // Combine pipeline: store read, then weighted sum, shift and saturation
  // ==========================================================================

  logic        read_valid;
  logic        read_first;
  logic        read_last;
  logic [23:0] read_ref;
  logic [23:0] read_sec;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      read_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_first <= group_count == 14'd0;
      read_last  <= group_count == LAST_GROUP;
      read_ref   <= ref_read_data;
      read_sec   <= sec_read_data;
    end
  end

  // Output register, which also carries the substitute first group
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else if (first_missing) begin
      sample_valid <= 1'b1;
    end else if (kill && !dummy_pending) begin
      sample_valid <= 1'b0;
    end else if (advance) begin
      sample_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_missing) begin
      sample_first <= 1'b1;
      sample_last  <= 1'b0;
      sample_data  <= 24'd0;
    end else if (advance && !dummy_pending) begin
      sample_first <= read_first;
      sample_last  <= read_last;
      for (int i = 0; i < 4; i++) begin
        sample_data[6*i +: 6] <= shift_saturate(weighted_sum(weight0_sector, read_ref[6*i +: 6],
                                                             weight1_sector, read_sec[6*i +: 6]),
                                                shift_sector);
      end
    end
  end

  // ==========================================================================
  // Abort, slip and pairing pulses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      sector_abort  <= 1'b0;
      slip          <= 1'b0;
      sector_paired <= 1'b0;
    end else begin
      sector_abort  <= (kill & ~dummy_pending & started_now) | (dummy_pending & transfer);
      slip          <= slip_kill;
      sector_paired <= pair_now;
    end
  end

  always_ff @(posedge clk) begin
    if (dummy_pending) begin
      abort_code <= dummy_code;
    end else if (kill) begin
      abort_code <= lane_reset_event ? CODE_LANE_RESET : CODE_DESKEW_SLIP;
    end
  end

endmodule
