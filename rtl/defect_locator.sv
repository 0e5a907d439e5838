// ----------------------------------------------------------------------------
// defect_locator.sv
// Sector controller with defect locator rounds
// ----------------------------------------------------------------------------

module defect_locator #(
  parameter int MAP_READ_LATENCY = 2
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         ready_valid,
  output logic         ready_ready,
  input  logic [2:0]   ready_slot,
  input  logic         ready_actuator,
  input  logic [3:0]   ready_sequence,
  input  logic [8:0]   free_pages,

  output logic         command_valid,
  input  logic         command_ready,
  output logic [1:0]   command_op,
  output logic [2:0]   command_slot,
  output logic         command_erase,
  output logic [3:0]   command_limit,
  output logic [3:0]   command_free,
  output logic         command_early_stop,
  output logic         iteration_admit,

  input  logic         done_valid,
  input  logic         done_converged,
  input  logic [3:0]   done_iterations,
  input  logic         done_refused,
  input  logic         group_valid,
  input  logic [5:0]   group_pair,
  input  logic [527:0] group_sums,

  output logic         map_valid,
  input  logic         map_ready,
  output logic         map_write,
  output logic [6:0]   map_block,
  output logic [23:0]  map_write_data,
  input  logic [23:0]  map_read_data,

  output logic         release_valid,
  output logic [2:0]   release_slot,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [2:0]   result_slot,
  output logic [15:0]  result_status,
  output logic [1:0]   results_ended,

  input  logic [3:0]   iteration_limit,
  input  logic [1:0]   locator_rounds,
  input  logic         early_stop,
  input  logic         locator_enable,
  input  logic [12:0]  threshold,
  input  logic [7:0]   iteration_pages,
  input  logic [7:0]   round_pages
);

  localparam logic [1:0] OP_DECODE  = 2'd0;
  localparam logic [1:0] OP_SCAN    = 2'd1;
  localparam logic [1:0] OP_EXTRACT = 2'd2;

  localparam logic [3:0] CODE_OK     = 4'd0;
  localparam logic [3:0] CODE_FAILED = 4'd1;
  localparam logic [3:0] CODE_BUDGET = 4'd2;

  localparam logic [3:0] FIRST_FREE = 4'd6;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_COMMAND,
    STATE_RUN,
    STATE_ADMIT,
    STATE_DRAIN,
    STATE_RESULT
  } state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Page budget
  // --------------------------------------------------------------------------

  logic scan_admit;

  always_ff @(posedge clk) begin
    if (rst) begin
      iteration_admit <= 1'b0;
      scan_admit      <= 1'b0;
    end else begin
      iteration_admit <= (free_pages >= {1'b0, iteration_pages});
      scan_admit      <= (free_pages >= {1'b0, round_pages});
    end
  end

  // --------------------------------------------------------------------------
  // Decoder results
  // --------------------------------------------------------------------------

  logic       done_seen;
  logic       done_seen_converged;
  logic [3:0] done_seen_iterations;
  logic       done_seen_refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_seen_converged  <= done_converged;
    done_seen_iterations <= done_iterations;
    done_seen_refused    <= done_refused;
  end

  // --------------------------------------------------------------------------
  // Marking
  // --------------------------------------------------------------------------

  logic        mark_valid;
  logic [6:0]  mark_block;
  logic [23:0] mark_bits;
  logic        window_busy;
  logic        map_idle;
  logic        clear_start;
  logic        scan_end;
  logic [12:0] sector_threshold;

  defect_locator_window u_window (
    .clk         (clk),
    .rst         (rst),
    .group_valid (group_valid),
    .group_pair  (group_pair),
    .group_sums  (group_sums),
    .threshold   (sector_threshold),
    .mark_valid  (mark_valid),
    .mark_block  (mark_block),
    .mark_bits   (mark_bits),
    .busy        (window_busy)
  );

  defect_locator_map #(
    .READ_LATENCY (MAP_READ_LATENCY)
  ) u_map (
    .clk            (clk),
    .rst            (rst),
    .clear_start    (clear_start),
    .scan_end       (scan_end),
    .mark_valid     (mark_valid),
    .mark_block     (mark_block),
    .mark_bits      (mark_bits),
    .map_valid      (map_valid),
    .map_ready      (map_ready),
    .map_write      (map_write),
    .map_block      (map_block),
    .map_write_data (map_write_data),
    .map_read_data  (map_read_data),
    .idle           (map_idle)
  );

  logic marking_idle;

  assign marking_idle = map_idle && !window_busy;

  // --------------------------------------------------------------------------
  // Sector state
  // --------------------------------------------------------------------------

  logic       sector_actuator;
  logic [3:0] sector_sequence;
  logic [1:0] sector_rounds;
  logic       sector_locator;
  logic [1:0] rounds_run;
  logic [3:0] last_iterations;
  logic [3:0] outcome;

  logic       take_sector;
  logic       round_counted;
  logic [1:0] rounds_next;
  logic       more_rounds;

  assign ready_ready   = (state == STATE_IDLE) && marking_idle;
  assign take_sector   = ready_valid && ready_ready;
  assign round_counted = command_erase && (done_seen_iterations != 4'd0);
  assign rounds_next   = rounds_run + {1'b0, round_counted};
  assign more_rounds   = sector_locator && (rounds_next < sector_rounds);

  always_ff @(posedge clk) begin
    if (take_sector) begin
      command_slot      <= ready_slot;
      sector_actuator   <= ready_actuator;
      sector_sequence   <= ready_sequence;
      sector_rounds     <= locator_rounds;
      sector_locator    <= locator_enable;
      sector_threshold  <= threshold;
    end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  // The pages of column blocks 24 to 95 are released as the extraction is
  // issued, because the final decode has ended by then and the extraction
  // only reads the posterior banks.

  logic extract;
  logic result_free;

  assign result_free = !result_valid || result_ready;

  always_comb begin
    extract = 1'b0;
    if (state == STATE_RUN && done_seen && command_op == OP_DECODE) begin
      extract = done_seen_converged || done_seen_refused || !more_rounds;
    end
    if (state == STATE_ADMIT && marking_idle && !scan_admit) begin
      extract = 1'b1;
    end
  end

  assign clear_start = take_sector;
  assign scan_end    = (state == STATE_DRAIN) && marking_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= STATE_IDLE;
      command_valid <= 1'b0;
      release_valid <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      release_valid <= 1'b0;
      if (result_ready) begin
        result_valid <= 1'b0;
      end
      if (command_ready) begin
        command_valid <= 1'b0;
      end

      case (state)
        STATE_IDLE: begin
          if (take_sector) begin
            command_valid <= 1'b1;
            state         <= STATE_COMMAND;
          end
        end

        STATE_COMMAND: begin
          if (command_ready) begin
            state <= STATE_RUN;
          end
        end

        STATE_RUN: begin
          if (done_seen) begin
            if (command_op == OP_SCAN) begin
              state <= STATE_DRAIN;
            end else if (command_op == OP_EXTRACT) begin
              state <= STATE_RESULT;
            end else if (!extract) begin
              state <= STATE_ADMIT;
            end
          end
        end

        STATE_ADMIT: begin
          if (marking_idle && scan_admit) begin
            command_valid <= 1'b1;
            state         <= STATE_COMMAND;
          end
        end

        STATE_DRAIN: begin
          if (marking_idle) begin
            command_valid <= 1'b1;
            state         <= STATE_COMMAND;
          end
        end

        STATE_RESULT: begin
          if (result_free) begin
            result_valid <= 1'b1;
            state        <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase

      if (extract) begin
        command_valid <= 1'b1;
        release_valid <= 1'b1;
        state         <= STATE_COMMAND;
      end
    end
  end

  // Command fields
  always_ff @(posedge clk) begin
    if (take_sector) begin
      command_op         <= OP_DECODE;
      command_erase      <= 1'b0;
      command_free       <= FIRST_FREE;
      command_limit      <= (iteration_limit == 4'd0) ? 4'd1 : iteration_limit;
      command_early_stop <= early_stop;
    end
    if (state == STATE_ADMIT && marking_idle && scan_admit) begin
      command_op <= OP_SCAN;
    end
    if (scan_end) begin
      command_op    <= OP_DECODE;
      command_erase <= 1'b1;
      command_free  <= 4'd0;
    end
    if (extract) begin
      command_op <= OP_EXTRACT;
    end
  end

  // Round bookkeeping
  always_ff @(posedge clk) begin
    if (take_sector) begin
      rounds_run <= 2'd0;
    end
    if (state == STATE_RUN && done_seen && command_op == OP_DECODE) begin
      rounds_run <= rounds_next;
      if (done_seen_iterations != 4'd0) begin
        last_iterations <= done_seen_iterations;
      end
      if (done_seen_converged) begin
        outcome <= CODE_OK;
      end else if (done_seen_refused) begin
        outcome <= CODE_BUDGET;
      end else begin
        outcome <= CODE_FAILED;
      end
    end
    if (state == STATE_ADMIT && marking_idle && !scan_admit) begin
      outcome <= CODE_BUDGET;
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  // Decoded results whose decode has ended and which bm_output has not
  // taken. A status-only result that ends later must wait for them.

  logic extracting;

  always_ff @(posedge clk) begin
    if (rst) begin
      extracting <= 1'b0;
    end else if (extract) begin
      extracting <= 1'b1;
    end else if (state == STATE_RESULT && result_free) begin
      extracting <= 1'b0;
    end
  end

  assign results_ended = 2'(extracting) + 2'(result_valid);

  assign release_slot = command_slot;

  always_ff @(posedge clk) begin
    if (state == STATE_RESULT && result_free) begin
      result_slot   <= command_slot;
      result_status <= {1'b0, sector_actuator, sector_sequence, rounds_run, last_iterations, outcome};
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  a_done_expected : assert property (@(posedge clk) disable iff (rst)
    !done_seen || state == STATE_RUN);

  a_groups_in_scan : assert property (@(posedge clk) disable iff (rst)
    !group_valid || (command_op == OP_SCAN && state == STATE_RUN));

endmodule
