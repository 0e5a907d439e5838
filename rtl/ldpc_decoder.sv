// ----------------------------------------------------------------------------
// ldpc_decoder.sv
// Layered min-sum decoder with 96 check-node units
// ----------------------------------------------------------------------------

module ldpc_decoder (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // commands
  input  logic         command_valid,
  output logic         command_ready,
  input  logic [1:0]   command_op,
  input  logic [2:0]   command_slot,
  input  logic         command_erase,
  input  logic [3:0]   command_limit,
  input  logic [3:0]   command_free,
  input  logic         command_early_stop,
  input  logic         iteration_admit,
  output logic         done_valid,
  output logic         done_converged,
  output logic [3:0]   done_iterations,
  output logic         done_refused,

  // locator scan
  output logic         group_valid,
  output logic [5:0]   group_pair,
  output logic [527:0] group_sums,

  // hard decisions
  output logic         hard_valid,
  output logic [2:0]   hard_slot,
  output logic [5:0]   hard_pair,
  output logic [767:0] hard_bits,

  // LLR reads
  output logic         read_valid,
  output logic [2:0]   read_slot,
  output logic [6:0]   read_block,
  output logic [1:0]   read_subword,
  output logic         read_erase,
  input  logic [383:0] read_data,

  output logic         busy
);

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic [1:0]  post_enable;
  logic [1:0]  post_write;
  logic [7:0]  post_address0;
  logic [7:0]  post_address1;
  logic        read_bank;
  logic        extract_capture;
  logic        llr_select;
  logic        result_valid;
  logic        result_scan;
  logic [6:0]  forward_shift;
  logic [10:0] forward_select;
  logic        old_load;
  logic        old_fresh;
  logic [4:0]  old_edge;
  logic        q_valid;
  logic        q_first;
  logic        q_last;
  logic        m_first;
  logic        m_last;
  logic [4:0]  m_edge;
  logic        r_wide;
  logic [4:0]  r_edge;
  logic        p_valid;
  logic [6:0]  inverse_shift;
  logic [10:0] inverse_select;
  logic        read_fail_any;
  logic        write_fail_any;
  logic [11:0][3:0] q_phase;
  logic [1:0]  check_enable;
  logic [1:0]  check_write;
  logic [7:0]  check_address0;
  logic [7:0]  check_address1;
  logic        check_read_bank;
  logic [3:0]  next_load;
  logic        sign_load;
  logic [5:0]  write_select;

  ldpc_control u_control (
    .clk                (clk),
    .rst                (rst),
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
    .busy               (busy),
    .read_valid         (read_valid),
    .read_slot          (read_slot),
    .read_block         (read_block),
    .read_subword       (read_subword),
    .read_erase         (read_erase),
    .post_enable        (post_enable),
    .post_write         (post_write),
    .post_address0      (post_address0),
    .post_address1      (post_address1),
    .read_bank          (read_bank),
    .extract_capture    (extract_capture),
    .llr_select         (llr_select),
    .result_valid       (result_valid),
    .result_scan        (result_scan),
    .forward_shift      (forward_shift),
    .forward_select     (forward_select),
    .old_load           (old_load),
    .old_fresh          (old_fresh),
    .old_edge           (old_edge),
    .q_valid            (q_valid),
    .q_first            (q_first),
    .q_last             (q_last),
    .m_first            (m_first),
    .m_last             (m_last),
    .m_edge             (m_edge),
    .r_wide             (r_wide),
    .r_edge             (r_edge),
    .p_valid            (p_valid),
    .inverse_shift      (inverse_shift),
    .inverse_select     (inverse_select),
    .read_fail_any      (read_fail_any),
    .write_fail_any     (write_fail_any),
    .q_phase            (q_phase),
    .check_enable       (check_enable),
    .check_write        (check_write),
    .check_address0     (check_address0),
    .check_address1     (check_address1),
    .check_read_bank    (check_read_bank),
    .next_load          (next_load),
    .sign_load          (sign_load),
    .write_select       (write_select)
  );

  assign hard_slot = read_slot;

  // --------------------------------------------------------------------------
  // Posterior banks
  // --------------------------------------------------------------------------

  logic [7:0]   post_address [0:1];
  logic [767:0] post_read    [0:1];
  logic [767:0] write_complement;

  assign post_address[0] = post_address0;
  assign post_address[1] = post_address1;

  for (genvar bank = 0; bank < 2; bank++) begin : g_post_bank
    for (genvar macro = 0; macro < 6; macro++) begin : g_post_macro
      sram_256x128 u_sram (
        .clk        (clk),
        .enable     (post_enable[bank]),
        .write      (post_write[bank]),
        .address    (post_address[bank]),
        .write_data (~write_complement[128*macro +: 128]),
        .read_data  (post_read[bank][128*macro +: 128])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Read registers and bank select
  // --------------------------------------------------------------------------

  logic [767:0] read_word;
  logic [383:0] llr_arrival;
  logic [767:0] llr_extended;
  logic [767:0] select_word;

  for (genvar lane = 0; lane < 96; lane++) begin : g_extend
    assign llr_extended[8*lane +: 8] = {{4{llr_arrival[4*lane+3]}}, llr_arrival[4*lane +: 4]};
  end

  // In extraction the select register takes bank 1 straight from the macros
  // while the read register takes bank 0. Otherwise it holds the complement
  // of the word, which is what the read register and the LLR register give
  // at their outputs, so that the select needs no inverter.
  always_ff @(posedge clk) begin
    read_word   <= read_bank ? post_read[1] : post_read[0];
    llr_arrival <= read_data;
    select_word <= extract_capture ? post_read[1] : ~(llr_select ? llr_extended : read_word);
  end

  // --------------------------------------------------------------------------
  // Forward rotator
  // --------------------------------------------------------------------------

  logic [767:0] cnu_posterior;

  ldpc_rotator u_forward_rotator (
    .clk      (clk),
    .shift    (forward_shift),
    .select   (forward_select),
    .data_in  (~select_word),
    .data_out (cnu_posterior)
  );

  // --------------------------------------------------------------------------
  // Check-node units
  // --------------------------------------------------------------------------

  logic [767:0]  cnu_posterior_new_n;
  logic [383:0]  check_data;
  logic [2:0]    old_clk;
  logic [2:0]    new_clk;
  logic [11:0]   next_clk;
  logic [2:0]    sign_clk;
  logic [383:0]  new_signs_raw;
  logic [1535:0] new_minima_raw;
  logic [95:0]   cnu_read_fail;
  logic [95:0]   cnu_write_fail;

  // Unit 32x+j of slice x takes its minima from word j/8 of the slice's
  // check data, at bits 16(j mod 8) up, and its signs at bits 4j up.
  for (genvar unit = 0; unit < 96; unit++) begin : g_cnu
    localparam int SLICE = unit / 32;
    localparam int LOCAL = unit % 32;

    ldpc_cnu u_cnu (
      .clk             (clk),
      .test_enable     (test_enable),
      .old_clk         (old_clk[SLICE]),
      .next_clk        (next_clk[4*SLICE + LOCAL/8]),
      .sign_clk        (sign_clk[SLICE]),
      .new_clk         (new_clk[SLICE]),
      .next_data       (check_data[128*SLICE + 16*(LOCAL%8) +: 16]),
      .sign_data       (check_data[128*SLICE + 4*LOCAL +: 4]),
      .old_load        (old_load),
      .old_fresh       (old_fresh),
      .old_edge        (old_edge),
      .posterior       (cnu_posterior[8*unit +: 8]),
      .q_valid         (q_valid),
      .q_first         (q_first),
      .q_last          (q_last),
      .q_phase         (q_phase[unit/8]),
      .m_first         (m_first),
      .m_edge          (m_edge),
      .r_wide          (r_wide),
      .r_edge          (r_edge),
      .p_valid         (p_valid),
      .new_signs_raw   (new_signs_raw[4*unit +: 4]),
      .new_minima_raw  (new_minima_raw[16*unit +: 16]),
      .posterior_new_n (cnu_posterior_new_n[8*unit +: 8]),
      .read_fail       (cnu_read_fail[unit]),
      .write_fail      (cnu_write_fail[unit])
    );
  end

  always_ff @(posedge clk) begin
    read_fail_any  <= |cnu_read_fail;
    write_fail_any <= |cnu_write_fail;
  end

  // --------------------------------------------------------------------------
  // Inverse rotator and write register
  // --------------------------------------------------------------------------

  // The units hand over the complement of the new posteriors, which the
  // rotator carries to the write register. That register then holds the
  // complement, and the macros take the flop outputs straight, because the
  // kit's flops only have an inverted output.
  logic [767:0] inverse_word_n;

  ldpc_rotator u_inverse_rotator (
    .clk      (clk),
    .shift    (inverse_shift),
    .select   (inverse_select),
    .data_in  (cnu_posterior_new_n),
    .data_out (inverse_word_n)
  );

  always_ff @(posedge clk) begin
    write_complement <= inverse_word_n;
  end

  // --------------------------------------------------------------------------
  // Check-message banks
  // --------------------------------------------------------------------------

  logic [383:0] check_read [0:1];
  logic [383:0] check_write_data;
  logic [7:0]   check_address [0:1];

  assign check_address[0] = check_address0;
  assign check_address[1] = check_address1;

  for (genvar bank = 0; bank < 2; bank++) begin : g_check_bank
    for (genvar macro = 0; macro < 3; macro++) begin : g_check_macro
      sram_256x128 u_sram (
        .clk        (clk),
        .enable     (check_enable[bank]),
        .write      (check_write[bank]),
        .address    (check_address[bank]),
        .write_data (check_write_data[128*macro +: 128]),
        .read_data  (check_read[bank][128*macro +: 128])
      );
    end
  end

  for (genvar slice = 0; slice < 3; slice++) begin : g_message
    ldpc_message_buffer u_buffer (
      .clk          (clk),
      .test_enable  (test_enable),
      .old_load     (old_load),
      .new_load     (m_last),
      .next_load    (next_load),
      .sign_load    (sign_load),
      .old_clk      (old_clk[slice]),
      .new_clk      (new_clk[slice]),
      .next_clk     (next_clk[4*slice +: 4]),
      .sign_clk     (sign_clk[slice]),
      .read_bank    (check_read_bank),
      .bank0_data   (check_read[0][128*slice +: 128]),
      .bank1_data   (check_read[1][128*slice +: 128]),
      .check_data   (check_data[128*slice +: 128]),
      .write_select (write_select),
      .new_signs_raw  (new_signs_raw[128*slice +: 128]),
      .new_minima_raw (new_minima_raw[512*slice +: 512]),
      .write_data   (check_write_data[128*slice +: 128])
    );
  end

  // --------------------------------------------------------------------------
  // Extraction and locator scan
  // --------------------------------------------------------------------------

  logic [5:0] result_pair;

  ldpc_extract u_extract (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .valid       (result_valid),
    .scan        (result_scan),
    .even_word_n (~read_word),
    .odd_word_n  (~select_word),
    .hard_valid  (hard_valid),
    .group_valid (group_valid),
    .pair        (result_pair),
    .hard_bits   (hard_bits),
    .group_sums  (group_sums)
  );

  assign hard_pair  = result_pair;
  assign group_pair = result_pair;

endmodule
