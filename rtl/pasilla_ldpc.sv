// ----------------------------------------------------------------------------
// pasilla_ldpc.sv
// Pasilla-LDPC block top level
// ----------------------------------------------------------------------------

module pasilla_ldpc (
  // Lanes, west edge
  input  logic         rclk0,
  input  logic [23:0]  lane0_data,
  input  logic         lane0_valid,
  input  logic         lane0_sync,
  input  logic         lane0_rst_n,

  input  logic         rclk1,
  input  logic [23:0]  lane1_data,
  input  logic         lane1_valid,
  input  logic         lane1_sync,
  input  logic         lane1_rst_n,

  input  logic         rclk2,
  input  logic [23:0]  lane2_data,
  input  logic         lane2_valid,
  input  logic         lane2_sync,
  input  logic         lane2_rst_n,

  input  logic         rclk3,
  input  logic [23:0]  lane3_data,
  input  logic         lane3_valid,
  input  logic         lane3_sync,
  input  logic         lane3_rst_n,

  // Core clock and buffer manager, east edge
  input  logic         core_clk,
  input  logic         scan_clk,
  output logic [127:0] bm_data,
  output logic [15:0]  bm_status,
  output logic         bm_valid,
  input  logic         bm_ready,

  // Register port, north edge
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic         reg_write,
  input  logic         reg_req,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,

  // Reset and test, south edge
  input  logic         core_rst_n,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan is stitched in the layout
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic       core_clock;
  logic       core_reset;
  logic [3:0] lane_clock;
  logic [3:0] lane_reset;
  logic [3:0] lane_clock_in;
  logic [3:0] lane_reset_n;

  assign lane_clock_in = {rclk3, rclk2, rclk1, rclk0};
  assign lane_reset_n  = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};

  clock_mux u_core_clock_mux (
    .clk_func    (core_clk),
    .clk_scan    (scan_clk),
    .select_scan (test_mode),
    .clk_out     (core_clock)
  );

  reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .rst_n_async (core_rst_n),
    .rst         (core_reset)
  );

  clock_mux u_lane_clock_mux_0 (
    .clk_func    (lane_clock_in[0]),
    .clk_scan    (scan_clk),
    .select_scan (test_mode),
    .clk_out     (lane_clock[0])
  );

  reset_sync u_lane_reset_sync_0 (
    .clk         (lane_clock[0]),
    .rst_n_async (lane_reset_n[0]),
    .rst         (lane_reset[0])
  );

  clock_mux u_lane_clock_mux_1 (
    .clk_func    (lane_clock_in[1]),
    .clk_scan    (scan_clk),
    .select_scan (test_mode),
    .clk_out     (lane_clock[1])
  );

  reset_sync u_lane_reset_sync_1 (
    .clk         (lane_clock[1]),
    .rst_n_async (lane_reset_n[1]),
    .rst         (lane_reset[1])
  );

  clock_mux u_lane_clock_mux_2 (
    .clk_func    (lane_clock_in[2]),
    .clk_scan    (scan_clk),
    .select_scan (test_mode),
    .clk_out     (lane_clock[2])
  );

  reset_sync u_lane_reset_sync_2 (
    .clk         (lane_clock[2]),
    .rst_n_async (lane_reset_n[2]),
    .rst         (lane_reset[2])
  );

  clock_mux u_lane_clock_mux_3 (
    .clk_func    (lane_clock_in[3]),
    .clk_scan    (scan_clk),
    .select_scan (test_mode),
    .clk_out     (lane_clock[3])
  );

  reset_sync u_lane_reset_sync_3 (
    .clk         (lane_clock[3]),
    .rst_n_async (lane_reset_n[3]),
    .rst         (lane_reset[3])
  );

  // --------------------------------------------------------------------------
  // Lane receivers
  // --------------------------------------------------------------------------

  logic [3:0]       word_valid;
  logic [3:0][23:0] word_data;
  logic [3:0]       word_sync;
  logic [3:0]       lane_in_reset;
  logic [3:0]       lane_overflow;
  logic [3:0][3:0]  fill_low;
  logic [3:0][3:0]  fill_high;
  logic [3:0]       watermark_restart;

  lane_rx u_lane_rx_0 (
    .lane_clk          (lane_clock[0]),
    .lane_rst          (lane_reset[0]),
    .lane_data         (lane0_data),
    .lane_valid        (lane0_valid),
    .lane_sync         (lane0_sync),
    .clk               (core_clock),
    .rst               (core_reset),
    .word_valid        (word_valid[0]),
    .word_data         (word_data[0]),
    .word_sync         (word_sync[0]),
    .lane_in_reset     (lane_in_reset[0]),
    .overflow          (lane_overflow[0]),
    .fill_low          (fill_low[0]),
    .fill_high         (fill_high[0]),
    .watermark_restart (watermark_restart[0])
  );

  lane_rx u_lane_rx_1 (
    .lane_clk          (lane_clock[1]),
    .lane_rst          (lane_reset[1]),
    .lane_data         (lane1_data),
    .lane_valid        (lane1_valid),
    .lane_sync         (lane1_sync),
    .clk               (core_clock),
    .rst               (core_reset),
    .word_valid        (word_valid[1]),
    .word_data         (word_data[1]),
    .word_sync         (word_sync[1]),
    .lane_in_reset     (lane_in_reset[1]),
    .overflow          (lane_overflow[1]),
    .fill_low          (fill_low[1]),
    .fill_high         (fill_high[1]),
    .watermark_restart (watermark_restart[1])
  );

  lane_rx u_lane_rx_2 (
    .lane_clk          (lane_clock[2]),
    .lane_rst          (lane_reset[2]),
    .lane_data         (lane2_data),
    .lane_valid        (lane2_valid),
    .lane_sync         (lane2_sync),
    .clk               (core_clock),
    .rst               (core_reset),
    .word_valid        (word_valid[2]),
    .word_data         (word_data[2]),
    .word_sync         (word_sync[2]),
    .lane_in_reset     (lane_in_reset[2]),
    .overflow          (lane_overflow[2]),
    .fill_low          (fill_low[2]),
    .fill_high         (fill_high[2]),
    .watermark_restart (watermark_restart[2])
  );

  lane_rx u_lane_rx_3 (
    .lane_clk          (lane_clock[3]),
    .lane_rst          (lane_reset[3]),
    .lane_data         (lane3_data),
    .lane_valid        (lane3_valid),
    .lane_sync         (lane3_sync),
    .clk               (core_clock),
    .rst               (core_reset),
    .word_valid        (word_valid[3]),
    .word_data         (word_data[3]),
    .word_sync         (word_sync[3]),
    .lane_in_reset     (lane_in_reset[3]),
    .overflow          (lane_overflow[3]),
    .fill_low          (fill_low[3]),
    .fill_high         (fill_high[3]),
    .watermark_restart (watermark_restart[3])
  );

  // --------------------------------------------------------------------------
  // Deskew, combine and detector per actuator
  // --------------------------------------------------------------------------

  logic [1:0]       actuator_enable;
  logic [1:0][4:0]  offset;
  logic [1:0][3:0]  weight0;
  logic [1:0][3:0]  weight1;
  logic [1:0][2:0]  shift;
  logic [1:0][15:0] taps;
  logic [1:0][2:0]  llr_shift;

  logic [1:0]       sample_valid;
  logic [1:0]       sample_ready;
  logic [1:0][23:0] sample_data;
  logic [1:0]       sample_first;
  logic [1:0]       sector_abort;
  logic [1:0][3:0]  abort_code;
  logic [1:0]       slip;
  logic [1:0]       sector_paired;
  logic             pair_room;

  logic [1:0]       llr_valid;
  logic [1:0][15:0] llr_data;
  logic [1:0]       llr_first;
  logic [1:0]       llr_abort;
  logic [1:0][3:0]  llr_abort_code;

  deskew_combine u_deskew_0 (
    .clk               (core_clock),
    .rst               (core_reset),
    .ref_word_valid    (word_valid[0]),
    .ref_word_data     (word_data[0]),
    .ref_word_sync     (word_sync[0]),
    .ref_lane_in_reset (lane_in_reset[0]),
    .sec_word_valid    (word_valid[1]),
    .sec_word_data     (word_data[1]),
    .sec_word_sync     (word_sync[1]),
    .sec_lane_in_reset (lane_in_reset[1]),
    .enable            (actuator_enable[0] & pair_room),
    .offset            (offset[0]),
    .weight0           (weight0[0]),
    .weight1           (weight1[0]),
    .shift             (shift[0]),
    .sample_valid      (sample_valid[0]),
    .sample_ready      (sample_ready[0]),
    .sample_data       (sample_data[0]),
    .sample_first      (sample_first[0]),
    .sector_abort      (sector_abort[0]),
    .abort_code        (abort_code[0]),
    .slip              (slip[0]),
    .sector_paired     (sector_paired[0])
  );

  map_detector u_detector_0 (
    .clk            (core_clock),
    .rst            (core_reset),
    .sample_valid   (sample_valid[0]),
    .sample_ready   (sample_ready[0]),
    .sample_data    (sample_data[0]),
    .sample_first   (sample_first[0]),
    .sector_abort   (sector_abort[0]),
    .abort_code     (abort_code[0]),
    .taps           (taps[0]),
    .llr_shift      (llr_shift[0]),
    .llr_valid      (llr_valid[0]),
    .llr_data       (llr_data[0]),
    .llr_first      (llr_first[0]),
    .llr_abort      (llr_abort[0]),
    .llr_abort_code (llr_abort_code[0])
  );

  deskew_combine u_deskew_1 (
    .clk               (core_clock),
    .rst               (core_reset),
    .ref_word_valid    (word_valid[2]),
    .ref_word_data     (word_data[2]),
    .ref_word_sync     (word_sync[2]),
    .ref_lane_in_reset (lane_in_reset[2]),
    .sec_word_valid    (word_valid[3]),
    .sec_word_data     (word_data[3]),
    .sec_word_sync     (word_sync[3]),
    .sec_lane_in_reset (lane_in_reset[3]),
    .enable            (actuator_enable[1] & pair_room),
    .offset            (offset[1]),
    .weight0           (weight0[1]),
    .weight1           (weight1[1]),
    .shift             (shift[1]),
    .sample_valid      (sample_valid[1]),
    .sample_ready      (sample_ready[1]),
    .sample_data       (sample_data[1]),
    .sample_first      (sample_first[1]),
    .sector_abort      (sector_abort[1]),
    .abort_code        (abort_code[1]),
    .slip              (slip[1]),
    .sector_paired     (sector_paired[1])
  );

  map_detector u_detector_1 (
    .clk            (core_clock),
    .rst            (core_reset),
    .sample_valid   (sample_valid[1]),
    .sample_ready   (sample_ready[1]),
    .sample_data    (sample_data[1]),
    .sample_first   (sample_first[1]),
    .sector_abort   (sector_abort[1]),
    .abort_code     (abort_code[1]),
    .taps           (taps[1]),
    .llr_shift      (llr_shift[1]),
    .llr_valid      (llr_valid[1]),
    .llr_data       (llr_data[1]),
    .llr_first      (llr_first[1]),
    .llr_abort      (llr_abort[1]),
    .llr_abort_code (llr_abort_code[1])
  );

  // --------------------------------------------------------------------------
  // LLR store
  // --------------------------------------------------------------------------

  logic         ready_valid;
  logic         ready_ready;
  logic [2:0]   ready_slot;
  logic         ready_actuator;
  logic [3:0]   ready_sequence;
  logic         abort_valid;
  logic         abort_ready;
  logic [15:0]  abort_status;
  logic         abort_behind;
  logic         overrun;
  logic [1:0]   results_ended;
  logic         result_taken;
  logic [8:0]   free_pages;

  logic         read_valid;
  logic [2:0]   read_slot;
  logic [6:0]   read_block;
  logic [1:0]   read_subword;
  logic         read_erase;
  logic [383:0] read_data;

  logic         hard_valid;
  logic [2:0]   hard_slot;
  logic [5:0]   hard_pair;
  logic [767:0] hard_bits;

  logic         map_valid;
  logic         map_ready;
  logic         map_write;
  logic [6:0]   map_block;
  logic [23:0]  map_write_data;
  logic [23:0]  map_read_data;

  logic         release_valid;
  logic [2:0]   release_slot;

  logic         out_read_valid;
  logic         out_read_ready;
  logic [2:0]   out_read_slot;
  logic [7:0]   out_read_word;
  logic         out_data_valid;
  logic [255:0] out_data;
  logic         out_release_valid;
  logic [2:0]   out_release_slot;

  // Clock gates here and in the decoder stay open while test_mode selects
  // the scan clock
  llr_store u_llr_store (
    .clk               (core_clock),
    .rst               (core_reset),
    .test_enable       (test_mode),
    .llr_valid         (llr_valid),
    .llr_data          (llr_data),
    .llr_first         (llr_first),
    .llr_abort         (llr_abort),
    .llr_abort_code    (llr_abort_code),
    .ready_valid       (ready_valid),
    .ready_ready       (ready_ready),
    .ready_slot        (ready_slot),
    .ready_actuator    (ready_actuator),
    .ready_sequence    (ready_sequence),
    .abort_valid       (abort_valid),
    .abort_ready       (abort_ready),
    .abort_status      (abort_status),
    .abort_behind      (abort_behind),
    .overrun           (overrun),
    .sector_paired     (sector_paired),
    .pair_room         (pair_room),
    .results_ended     (results_ended),
    .result_taken      (result_taken),
    .free_pages        (free_pages),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .read_block        (read_block),
    .read_subword      (read_subword),
    .read_erase        (read_erase),
    .read_data         (read_data),
    .hard_valid        (hard_valid),
    .hard_slot         (hard_slot),
    .hard_pair         (hard_pair),
    .hard_bits         (hard_bits),
    .map_valid         (map_valid),
    .map_ready         (map_ready),
    .map_write         (map_write),
    .map_block         (map_block),
    .map_write_data    (map_write_data),
    .map_read_data     (map_read_data),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .out_read_valid    (out_read_valid),
    .out_read_ready    (out_read_ready),
    .out_read_slot     (out_read_slot),
    .out_read_word     (out_read_word),
    .out_data_valid    (out_data_valid),
    .out_data          (out_data),
    .out_release_valid (out_release_valid),
    .out_release_slot  (out_release_slot)
  );

  // --------------------------------------------------------------------------
  // Decoder
  // --------------------------------------------------------------------------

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
  logic         decoder_busy;

  ldpc_decoder u_decoder (
    .clk                (core_clock),
    .rst                (core_reset),
    .test_enable        (test_mode),
    .command_valid      (command_valid),
    .command_ready      (command_ready),
    .command_op         (command_op),
    .command_slot       (command_slot),
    .command_erase      (command_erase),
    .command_limit      (command_limit),
    .command_free       (command_free),
    .command_early_stop (command_early_stop),
    .iteration_admit    (iteration_admit),
    .done_valid         (done_valid),
    .done_converged     (done_converged),
    .done_iterations    (done_iterations),
    .done_refused       (done_refused),
    .group_valid        (group_valid),
    .group_pair         (group_pair),
    .group_sums         (group_sums),
    .hard_valid         (hard_valid),
    .hard_slot          (hard_slot),
    .hard_pair          (hard_pair),
    .hard_bits          (hard_bits),
    .read_valid         (read_valid),
    .read_slot          (read_slot),
    .read_block         (read_block),
    .read_subword       (read_subword),
    .read_erase         (read_erase),
    .read_data          (read_data),
    .busy               (decoder_busy)
  );

  // --------------------------------------------------------------------------
  // Defect locator
  // --------------------------------------------------------------------------

  logic [3:0]   iteration_limit;
  logic [1:0]   locator_rounds;
  logic         early_stop;
  logic         locator_enable;
  logic [12:0]  threshold;
  logic [7:0]   iteration_pages;
  logic [7:0]   round_pages;

  logic         result_valid;
  logic         result_ready;
  logic [2:0]   result_slot;
  logic [15:0]  result_status;

  defect_locator u_locator (
    .clk                (core_clock),
    .rst                (core_reset),
    .ready_valid        (ready_valid),
    .ready_ready        (ready_ready),
    .ready_slot         (ready_slot),
    .ready_actuator     (ready_actuator),
    .ready_sequence     (ready_sequence),
    .free_pages         (free_pages),
    .command_valid      (command_valid),
    .command_ready      (command_ready),
    .command_op         (command_op),
    .command_slot       (command_slot),
    .command_erase      (command_erase),
    .command_limit      (command_limit),
    .command_free       (command_free),
    .command_early_stop (command_early_stop),
    .iteration_admit    (iteration_admit),
    .done_valid         (done_valid),
    .done_converged     (done_converged),
    .done_iterations    (done_iterations),
    .done_refused       (done_refused),
    .group_valid        (group_valid),
    .group_pair         (group_pair),
    .group_sums         (group_sums),
    .map_valid          (map_valid),
    .map_ready          (map_ready),
    .map_write          (map_write),
    .map_block          (map_block),
    .map_write_data     (map_write_data),
    .map_read_data      (map_read_data),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .result_valid       (result_valid),
    .result_ready       (result_ready),
    .result_slot        (result_slot),
    .result_status      (result_status),
    .results_ended      (results_ended),
    .iteration_limit    (iteration_limit),
    .locator_rounds     (locator_rounds),
    .early_stop         (early_stop),
    .locator_enable     (locator_enable),
    .threshold          (threshold),
    .iteration_pages    (iteration_pages),
    .round_pages        (round_pages)
  );

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  logic sector_sent;

  assign result_taken = result_valid && result_ready;

  bm_output u_output (
    .clk               (core_clock),
    .rst               (core_reset),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_slot       (result_slot),
    .result_status     (result_status),
    .abort_valid       (abort_valid),
    .abort_ready       (abort_ready),
    .abort_status      (abort_status),
    .abort_behind      (abort_behind),
    .out_read_valid    (out_read_valid),
    .out_read_ready    (out_read_ready),
    .out_read_slot     (out_read_slot),
    .out_read_word     (out_read_word),
    .out_data_valid    (out_data_valid),
    .out_data          (out_data),
    .out_release_valid (out_release_valid),
    .out_release_slot  (out_release_slot),
    .bm_data           (bm_data),
    .bm_status         (bm_status),
    .bm_valid          (bm_valid),
    .bm_ready          (bm_ready),
    .sector_sent       (sector_sent),
    .test_enable       (test_mode)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  reg_port u_reg_port (
    .clk               (core_clock),
    .rst               (core_reset),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_write         (reg_write),
    .reg_req           (reg_req),
    .reg_rdata         (reg_rdata),
    .reg_ack           (reg_ack),
    .actuator_enable   (actuator_enable),
    .early_stop        (early_stop),
    .locator_enable    (locator_enable),
    .iteration_limit   (iteration_limit),
    .locator_rounds    (locator_rounds),
    .threshold         (threshold),
    .iteration_pages   (iteration_pages),
    .round_pages       (round_pages),
    .offset            (offset),
    .weight0           (weight0),
    .weight1           (weight1),
    .shift             (shift),
    .taps              (taps),
    .llr_shift         (llr_shift),
    .fill_low          (fill_low),
    .fill_high         (fill_high),
    .watermark_restart (watermark_restart),
    .slip              (slip),
    .overflow          (lane_overflow),
    .sector_sent       (sector_sent),
    .busy              (decoder_busy),
    .free_pages        (free_pages),
    .overrun           (overrun)
  );

endmodule
