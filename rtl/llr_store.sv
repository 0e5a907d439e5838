// ----------------------------------------------------------------------------
// llr_store.sv
// Channel-LLR pages, burst map and sector slots
// ----------------------------------------------------------------------------

module llr_store (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,

  input  logic [1:0]       llr_valid,
  input  logic [1:0][15:0] llr_data,
  input  logic [1:0]       llr_first,
  input  logic [1:0]       llr_abort,
  input  logic [1:0][3:0]  llr_abort_code,

  output logic             ready_valid,
  input  logic             ready_ready,
  output logic [2:0]       ready_slot,
  output logic             ready_actuator,
  output logic [3:0]       ready_sequence,

  output logic             abort_valid,
  input  logic             abort_ready,
  output logic [15:0]      abort_status,
  output logic             abort_behind,
  output logic             overrun,

  input  logic [1:0]       sector_paired,
  output logic             pair_room,
  input  logic [1:0]       results_ended,
  input  logic             result_taken,

  output logic [8:0]       free_pages,

  input  logic             read_valid,
  input  logic [2:0]       read_slot,
  input  logic [6:0]       read_block,
  input  logic [1:0]       read_subword,
  input  logic             read_erase,
  output logic [383:0]     read_data,

  input  logic             hard_valid,
  input  logic [2:0]       hard_slot,
  input  logic [5:0]       hard_pair,
  input  logic [767:0]     hard_bits,

  input  logic             map_valid,
  output logic             map_ready,
  input  logic             map_write,
  input  logic [6:0]       map_block,
  input  logic [23:0]      map_write_data,
  output logic [23:0]      map_read_data,

  input  logic             release_valid,
  input  logic [2:0]       release_slot,

  input  logic             out_read_valid,
  output logic             out_read_ready,
  input  logic [2:0]       out_read_slot,
  input  logic [7:0]       out_read_word,
  output logic             out_data_valid,
  output logic [255:0]     out_data,
  input  logic             out_release_valid,
  input  logic [2:0]       out_release_slot
);

  localparam int MACROS = 7;

  // Macros pair up for read capture as {0, 2}, {1, 3}, {4, 6} and {5}.
  function automatic logic [3:0] pair_of(input logic [6:0] macro);
    return {macro[5], macro[4] || macro[6], macro[1] || macro[3], macro[0] || macro[2]};
  endfunction

  // One-hot word (m + c) mod 7 that macro m holds of a page in column c,
  // where word 6 stands for none.
  function automatic logic [6:0] held_word(input logic [6:0] column, input int macro);
    logic [6:0] word;
    for (int i = 0; i < 7; i++)
      word[i] = column[(i - macro + 7) % 7];
    return word;
  endfunction

  function automatic logic [2:0] lowest_word(input logic [2:0] words);
    return {words[2] && !words[1] && !words[0], words[1] && !words[0], words[0]};
  endfunction

  // --------------------------------------------------------------------------
  // Release inputs
  // --------------------------------------------------------------------------

  logic       release_q;
  logic [2:0] release_slot_q;
  logic       out_release_q;
  logic [2:0] out_release_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_q     <= 1'b0;
      out_release_q <= 1'b0;
    end else begin
      release_q     <= release_valid;
      out_release_q <= out_release_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_slot_q     <= release_slot;
    out_release_slot_q <= out_release_slot;
  end

  // --------------------------------------------------------------------------
  // Collection
  // --------------------------------------------------------------------------

  logic [1:0]            start_request;
  logic [1:0]            slot_granted;
  logic [1:0][2:0]       slot_index;
  logic [1:0]            block_request;
  logic [1:0]            page_granted;
  logic [1:0][8:0]       granted_page;
  logic [1:0]            table_write;
  logic [1:0][2:0]       table_slot;
  logic [1:0][1:0]       drop_valid;
  logic [1:0][1:0][2:0]  drop_slot;
  logic [1:0]            status_valid;
  logic [1:0][3:0]       status_sequence;
  logic [1:0][3:0]       status_code;
  logic [1:0][5:0][255:0] collect_words;
  logic [1:0][5:0]       eligible;
  logic [1:0][8:0]       word_page;
  logic [1:0][5:0]       written;
  logic [1:0]            final_block;
  logic [1:0]            stored_valid;
  logic [1:0][2:0]       stored_slot;
  logic [1:0][3:0]       stored_sequence;

  for (genvar a = 0; a < 2; a++) begin : g_collect
    llr_store_collect u_collect (
      .clk             (clk),
      .rst             (rst),
      .test_enable     (test_enable),
      .llr_valid       (llr_valid[a]),
      .llr_data        (llr_data[a]),
      .llr_first       (llr_first[a]),
      .llr_abort       (llr_abort[a]),
      .llr_abort_code  (llr_abort_code[a]),
      .start_request   (start_request[a]),
      .slot_granted    (slot_granted[a]),
      .slot_index      (slot_index[a]),
      .block_request   (block_request[a]),
      .page_granted    (page_granted[a]),
      .page            (granted_page[a]),
      .table_write     (table_write[a]),
      .table_slot      (table_slot[a]),
      .drop_valid      (drop_valid[a]),
      .drop_slot       (drop_slot[a]),
      .status_valid    (status_valid[a]),
      .status_sequence (status_sequence[a]),
      .status_code     (status_code[a]),
      .words           (collect_words[a]),
      .eligible        (eligible[a]),
      .word_page       (word_page[a]),
      .written         (written[a]),
      .final_block     (final_block[a]),
      .stored_valid    (stored_valid[a]),
      .stored_slot     (stored_slot[a]),
      .stored_sequence (stored_sequence[a])
    );
  end

  // --------------------------------------------------------------------------
  // Page pool and slots
  // --------------------------------------------------------------------------

  logic [1:0] spare_count;
  logic [8:0] spare_first;
  logic [8:0] spare_second;
  logic       free_valid;
  logic [8:0] free_page;

  // A block that finds no spare page finds no free page at all, because
  // freed pages refill the spares first.
  assign page_granted[0] = block_request[0] && (spare_count != 2'd0);
  assign page_granted[1] = block_request[1] && (spare_count > 2'(page_granted[0]));
  assign granted_page[0] = spare_first;
  assign granted_page[1] = page_granted[0] ? spare_second : spare_first;

  // The table takes a new page one cycle after its block completes. Nothing
  // reads that entry sooner, since a sector is read only once complete and a
  // dropped slot is walked two cycles after its drop at the earliest.

  logic [1:0]      table_write_q;
  logic [1:0][2:0] table_slot_q;
  logic [1:0][8:0] table_page_q;

  always_ff @(posedge clk) begin
    if (rst)
      table_write_q <= '0;
    else
      table_write_q <= table_write;
  end

  always_ff @(posedge clk) begin
    table_slot_q <= table_slot;
    table_page_q <= granted_page;
  end

  llr_store_page_pool u_page_pool (
    .clk          (clk),
    .rst          (rst),
    .free_valid   (free_valid),
    .free_page    (free_page),
    .take         (page_granted),
    .spare_count  (spare_count),
    .spare_first  (spare_first),
    .spare_second (spare_second),
    .free_pages   (free_pages)
  );

  logic       walk_request;
  logic [2:0] walk_slot;
  logic [6:0] walk_block;
  logic       take_walk;

  llr_store_slot_control u_slot_control (
    .clk               (clk),
    .rst               (rst),
    .start_request     (start_request),
    .slot_granted      (slot_granted),
    .slot_index        (slot_index),
    .table_write       (table_write_q),
    .table_slot        (table_slot_q),
    .drop_valid        ({drop_valid[1], drop_valid[0]}),
    .drop_slot         ({drop_slot[1], drop_slot[0]}),
    .release_valid     (release_q),
    .release_slot      (release_slot_q),
    .out_release_valid (out_release_q),
    .out_release_slot  (out_release_slot_q),
    .walk_request      (walk_request),
    .walk_slot         (walk_slot),
    .walk_block        (walk_block),
    .walk_granted      (take_walk)
  );

  // --------------------------------------------------------------------------
  // Hard-decision input
  // --------------------------------------------------------------------------

  // A block pair is written as three words in the three cycles after its
  // page is known, so its register is free again when the next pair arrives
  // four cycles later. Decoder LLR reads never run during an extraction, so
  // nothing delays these words.

  logic         hard_clk;
  logic [2:0]   hard_slot_q;
  logic [5:0]   hard_pair_q;
  logic [767:0] hard_data;
  logic         hard_lookup;
  logic [2:0]   hard_pending;
  logic [8:0]   hard_page;

  clock_gate u_hard_gate (
    .clk         (clk),
    .enable      (hard_valid),
    .test_enable (test_enable),
    .clk_gated   (hard_clk)
  );

  always_ff @(posedge hard_clk) begin
    hard_slot_q <= hard_slot;
    hard_pair_q <= hard_pair;
    hard_data   <= hard_bits;
  end

  // --------------------------------------------------------------------------
  // Output-word requests
  // --------------------------------------------------------------------------

  // Word i of an output sector is word i mod 6 of the page of block i / 6.
  // A request waits here for the table port, then with its page for its
  // macro behind every write.

  logic        request_valid;
  logic [2:0]  request_slot;
  logic [4:0]  request_block;
  logic [2:0]  request_offset;
  logic        request_take;
  logic        out_waiting;
  logic        write_valid;
  logic [11:0] collect_select;
  logic [8:0]  out_page;
  logic [2:0]  out_word;
  logic        out_go;

  assign out_read_ready = !request_valid;
  assign request_take   = out_read_valid && !request_valid;

  always_ff @(posedge clk) begin
    if (request_take) begin
      request_slot   <= out_read_slot;
      request_block  <= 5'(out_read_word / 8'd6);
      request_offset <= 3'(out_read_word % 8'd6);
    end
  end

  // --------------------------------------------------------------------------
  // Page-table port
  // --------------------------------------------------------------------------

  // The table is read in the cycle after its request is chosen, from one-hot
  // slot and block selects, and a decoder read goes on to the macros in that
  // same cycle. Decoder reads come first, then hard-decision pairs, output
  // words and the freeing walk.

  logic              port_decode;
  logic              port_control;
  logic              port_map;
  logic              port_hard;
  logic              port_out;
  logic              port_walk;
  logic [5:0]        port_slot_select;
  logic [2:0][95:0]  port_block_select;
  logic [6:0]        port_block;
  logic [3:0]        port_subword;
  logic              port_odd;
  logic              port_erase;
  logic [2:0]        port_out_word;
  logic [8:0]        table_page;
  logic              take_hard;
  logic              take_out;
  logic              port_idle;
  logic              out_ready;
  logic              out_leaving;

  // An output word surely leaves when no decoder read and no write can
  // stand beside it. This is stricter than its real grant, which comes too
  // late in the cycle to steer the port.
  assign out_leaving = out_waiting && !port_control && (hard_pending == '0) && (collect_select == '0);
  assign out_ready   = request_valid && (!out_waiting || out_leaving);

  assign take_hard = !read_valid && !hard_valid && hard_lookup;
  assign port_idle = !read_valid && !hard_valid && !hard_lookup;
  assign take_out  = port_idle && out_ready;
  assign take_walk = port_idle && !out_ready && walk_request;

  // Table selects
  // Every source is decoded on its own. The early sources are merged first
  // and the late output-word choice last. Without a request the walk is
  // selected.

  logic [5:0]  read_slot_select;
  logic [5:0]  hard_slot_select;
  logic [5:0]  held_slot_select;
  logic [5:0]  request_slot_select;
  logic [5:0]  walk_slot_select;
  logic [5:0]  next_slot_select;
  logic [95:0] read_block_select;
  logic [95:0] hard_block_select;
  logic [95:0] held_block_select;
  logic [95:0] request_block_select;
  logic [95:0] walk_block_select;
  logic [95:0] next_block_select;

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      read_slot_select[s]    = (read_slot == 3'(s));
      hard_slot_select[s]    = (hard_slot == 3'(s));
      held_slot_select[s]    = (hard_slot_q == 3'(s));
      request_slot_select[s] = (request_slot == 3'(s));
      walk_slot_select[s]    = (walk_slot == 3'(s));
    end
    for (int c = 0; c < 96; c++) begin
      read_block_select[c]    = (read_block == 7'(c));
      hard_block_select[c]    = ({2'b00, hard_pair[5:1]} == 7'(c));
      held_block_select[c]    = ({2'b00, hard_pair_q[5:1]} == 7'(c));
      request_block_select[c] = ({2'b00, request_block} == 7'(c));
      walk_block_select[c]    = (walk_block == 7'(c));
    end
  end

  always_comb begin
    next_slot_select  = ({6{read_valid}} & read_slot_select)
                      | ({6{!read_valid && hard_valid}} & hard_slot_select)
                      | ({6{take_hard}} & held_slot_select)
                      | ({6{port_idle}} & (out_ready ? request_slot_select : walk_slot_select));
    next_block_select = ({96{read_valid}} & read_block_select)
                      | ({96{!read_valid && hard_valid}} & hard_block_select)
                      | ({96{take_hard}} & held_block_select)
                      | ({96{port_idle}} & (out_ready ? request_block_select : walk_block_select));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_decode   <= 1'b0;
      port_control  <= 1'b0;
      port_map      <= 1'b0;
      port_hard     <= 1'b0;
      port_out      <= 1'b0;
      port_walk     <= 1'b0;
      hard_lookup   <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      port_decode   <= read_valid;
      port_control  <= read_valid;
      port_map      <= read_valid && read_erase;
      port_hard     <= (!read_valid && hard_valid) || take_hard;
      port_out      <= take_out;
      port_walk     <= take_walk;
      hard_lookup   <= (hard_valid && read_valid) || (hard_lookup && !take_hard);
      request_valid <= request_take || (request_valid && !take_out);
    end
  end

  // Every pair of table slots gets its own copy of the block select, so that
  // a select register drives only the 18 gates of two entries. The sub-word
  // select is empty without a decoder read, so the macro hits need no other
  // term. The map address takes the block only after a decoder read, so it
  // follows the read block alone.
  always_ff @(posedge clk) begin
    port_slot_select  <= next_slot_select;
    port_block_select <= {3{next_block_select}};
    port_block        <= read_block;
    for (int w = 0; w < 4; w++)
      port_subword[w] <= read_valid && (read_subword == 2'(w));
    port_odd          <= read_subword[0];
    port_erase        <= read_erase;
    port_out_word     <= request_offset;
  end

  llr_store_page_table u_page_table (
    .clk             (clk),
    .test_enable     (test_enable),
    .write_valid     (table_write_q),
    .write_slot      (table_slot_q),
    .write_page      (table_page_q),
    .slot_select     (port_slot_select),
    .block_select    (port_block_select),
    .read_page       (table_page)
  );

  logic       free_q;
  logic [8:0] free_page_q;

  always_ff @(posedge clk) begin
    if (rst)
      free_q <= 1'b0;
    else
      free_q <= port_walk;
  end

  always_ff @(posedge clk) begin
    free_page_q <= table_page;
    if (port_hard)
      hard_page <= table_page;
    if (port_out) begin
      out_page <= table_page;
      out_word <= port_out_word;
    end
  end

  assign free_valid = free_q;
  assign free_page  = free_page_q;

  // --------------------------------------------------------------------------
  // Decoder read decode
  // --------------------------------------------------------------------------

  // This is the longest path of the store: table lookup, then the macros
  // and addresses of both words. Macro m holds word (m + c) mod 7 of page
  // {r, c}, so the column alone tells each macro whether its word is read
  // and which row sum its address takes.

  logic [6:0]             read_column;
  logic [3:0][6:0]        read_row_step;
  logic [MACROS-1:0][3:0] read_step;
  logic [MACROS-1:0]      read_low;
  logic [6:0]             first_read;
  logic [6:0]             second_read;
  logic [MACROS-1:0]      hit_first;
  logic [MACROS-1:0]      hit_second;
  logic [MACROS-1:0]      read_hit;

  /* verilator lint_off PINCONNECTEMPTY */
  llr_store_word_map u_read_map (
    .page     (table_page),
    .column   (read_column),
    .row_step (read_row_step),
    .step     (read_step),
    .low      (read_low),
    .address  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Sub-word w starts in page word 3 * (w / 2) + w mod 2 and ends in the
  // next one. Both are empty without a decoder read.
  assign first_read  = {2'b00, port_subword[3], port_subword[2], 1'b0, port_subword[1], port_subword[0]};
  assign second_read = {first_read[5:0], 1'b0};

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      hit_first[m]  = (held_word(read_column, m) & first_read) != '0;
      hit_second[m] = (held_word(read_column, m) & second_read) != '0;
      read_hit[m]   = hit_first[m] || hit_second[m];
    end
  end

  // --------------------------------------------------------------------------
  // Write and output candidates
  // --------------------------------------------------------------------------

  // A pending hard-decision word goes first, else the collection word picked
  // in the previous cycle. A write yields to a decoder read of its macro.
  // Whether it went through is known only from the lookup, so the attempt is
  // registered and settled in the next cycle, and the word in flight is not
  // offered again meanwhile. An output word goes last and never beside a
  // decoder read, because both use the same assembly stage.

  logic [2:0]  hard_attempt;
  logic [11:0] collect_attempt;
  logic        attempt_blocked;
  logic [MACROS-1:0] ram_write;
  logic [2:0]  hard_written;
  logic [11:0] collect_written;
  logic [2:0]  hard_free;
  logic        hard_active;
  logic [2:0]  hard_pick;
  logic [5:0]  hard_words;
  logic [11:0] collect_eligible;
  logic        hold_second;
  logic [11:0] collect_try;
  logic [2:0][6:0]              page_column;
  logic [2:0][MACROS-1:0][7:0]  page_address;
  logic [2:0][MACROS-1:0]       page_select;
  logic [MACROS-1:0]      write_select;
  logic [MACROS-1:0][7:0] write_address;
  logic [5:0]             out_pick;
  logic [6:0]             out_column;
  logic [MACROS-1:0][7:0] out_address;
  logic [MACROS-1:0]      out_select;
  logic [MACROS-1:0]      write_target;
  logic [MACROS-1:0]      out_target;

  // The attempt went through if its macro was written.
  assign attempt_blocked = (ram_write == '0);
  assign hard_written    = attempt_blocked ? 3'b000 : hard_attempt;
  assign collect_written = attempt_blocked ? 12'd0 : collect_attempt;
  assign written[0]      = collect_written[5:0];
  assign written[1]      = collect_written[11:6];

  assign hard_free        = hard_pending & ~hard_attempt;
  assign hard_active      = |hard_free;
  assign hard_pick        = lowest_word(hard_free);
  assign hard_words       = hard_pair_q[0] ? {hard_pick, 3'b000} : {3'b000, hard_pick};
  assign collect_eligible = {eligible[1] & {6{!hold_second}}, eligible[0]};
  assign collect_try      = hard_active ? 12'd0 : (collect_select & collect_eligible & ~collect_attempt);
  assign write_valid      = hard_active || (collect_try != '0);

  // Every page that can be written is mapped from its register, and the
  // picked word only selects among the results.

  /* verilator lint_off PINCONNECTEMPTY */
  llr_store_word_map u_hard_map (
    .page     (hard_page),
    .column   (page_column[0]),
    .row_step (),
    .step     (),
    .low      (),
    .address  (page_address[0])
  );

  for (genvar a = 0; a < 2; a++) begin : g_collect_map
    llr_store_word_map u_map (
      .page     (word_page[a]),
      .column   (page_column[1 + a]),
      .row_step (),
      .step     (),
      .low      (),
      .address  (page_address[1 + a])
    );
  end

  llr_store_word_map u_out_map (
    .page     (out_page),
    .column   (out_column),
    .row_step (),
    .step     (),
    .low      (),
    .address  (out_address)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_comb begin
    for (int i = 0; i < 6; i++)
      out_pick[i] = (out_word == 3'(i));
    for (int m = 0; m < MACROS; m++) begin
      page_select[0][m] = (held_word(page_column[0], m) & {1'b0, hard_words}) != '0;
      page_select[1][m] = (held_word(page_column[1], m) & {1'b0, collect_select[5:0]}) != '0;
      page_select[2][m] = (held_word(page_column[2], m) & {1'b0, collect_select[11:6]}) != '0;
      out_select[m]     = (held_word(out_column, m) & {1'b0, out_pick}) != '0;
    end
  end

  always_comb begin
    if (hard_active) begin
      write_select  = page_select[0];
      write_address = page_address[0];
    end else begin
      write_select  = page_select[1] | page_select[2];
      write_address = (collect_select[11:6] != '0) ? page_address[2] : page_address[1];
    end
  end

  assign out_go = out_waiting && !port_control && !(write_valid && (write_select & out_select) != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      hard_attempt    <= '0;
      collect_attempt <= '0;
      hard_pending    <= '0;
      out_waiting     <= 1'b0;
    end else begin
      hard_attempt    <= hard_active ? hard_pick : 3'b000;
      collect_attempt <= collect_try;
      hard_pending    <= port_hard ? 3'b111 : (hard_pending & ~hard_written);
      out_waiting     <= port_out || (out_waiting && !out_go);
    end
  end

  // --------------------------------------------------------------------------
  // Macro registers
  // --------------------------------------------------------------------------

  logic [MACROS-1:0]      ram_enable;
  logic [MACROS-1:0][7:0] ram_address;
  logic [255:0]           write_data;
  logic [255:0]           write_word;
  logic [MACROS-1:0][7:0] other_address;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      write_target[m]  = write_valid && write_select[m];
      out_target[m]    = out_go && out_select[m];
      other_address[m] = write_target[m] ? write_address[m] : out_address[m];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= '0;
      ram_write  <= '0;
    end else begin
      ram_enable <= read_hit | write_target | out_target;
      ram_write  <= write_target & ~read_hit;
    end
  end

  // The row sum is picked together with the choice of a decoder read, so
  // one and-or stage follows the lookup.
  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      ram_address[m][7:1] <= {7{!read_hit[m]}} & other_address[m][7:1];
      for (int j = 0; j < 4; j++)
        if (read_hit[m] && read_step[m][j])
          ram_address[m][7:1] <= read_row_step[j];
      ram_address[m][0] <= read_hit[m] ? read_low[m] : other_address[m][0];
    end
  end

  always_comb begin
    write_word = '0;
    for (int k = 0; k < 3; k++)
      write_word = write_word | ({256{hard_pick[k]}} & hard_data[256 * k +: 256]);
    for (int a = 0; a < 2; a++)
      for (int i = 0; i < 6; i++)
        write_word = write_word | ({256{collect_try[6 * a + i]}} & collect_words[a][i]);
  end

  always_ff @(posedge clk) begin
    write_data <= write_word;
  end

  // --------------------------------------------------------------------------
  // Collection word choice
  // --------------------------------------------------------------------------

  // Early words of both actuators go ahead of the late ones. Words whose
  // macro was busy are tried in turn, each once per round, so a long run of
  // decoder reads on two macros never holds back the words of the other
  // five. When both actuators finish a sector in the same cycle, actuator 1
  // waits until the last block of actuator 0 is written.

  localparam int ORDER [12] = '{0, 3, 2, 5, 6, 9, 8, 11, 1, 4, 7, 10};

  function automatic logic [11:0] first_ranked(input logic [11:0] words);
    logic [11:0] ranked;
    logic [11:0] below;
    logic [11:0] lowest;
    logic [11:0] picked;
    for (int r = 0; r < 12; r++)
      ranked[r] = words[ORDER[r]];
    below = ranked;
    for (int shift = 1; shift < 12; shift = shift * 2)
      below = below | (below << shift);
    lowest = ranked & ~(below << 1);
    picked = '0;
    for (int r = 0; r < 12; r++)
      picked[ORDER[r]] = lowest[r];
    return picked;
  endfunction

  logic [11:0] remaining;
  logic [11:0] others;
  logic [11:0] tried;
  logic [11:0] tried_now;
  logic [11:0] fresh;
  logic [11:0] collect_select_next;

  assign remaining = collect_eligible & ~collect_written;
  assign others    = remaining & ~collect_select & ~collect_try;
  assign tried_now = (tried | collect_select) & remaining;
  assign fresh     = others & ~tried_now;

  always_comb begin
    if (fresh != '0)
      collect_select_next = first_ranked(fresh);
    else if (others != '0)
      collect_select_next = first_ranked(others);
    else
      collect_select_next = remaining & collect_select & ~collect_try;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      collect_select <= '0;
      tried          <= '0;
      hold_second    <= 1'b0;
    end else begin
      collect_select <= collect_select_next;
      tried          <= (fresh != '0) ? tried_now : (remaining & collect_select);
      hold_second    <= (final_block[0] && final_block[1]) || (hold_second && (eligible[0] != '0));
    end
  end

  // --------------------------------------------------------------------------
  // Burst map
  // --------------------------------------------------------------------------

  // Decoder reads with erasure own the map macro. The locator's accesses
  // take the other cycles, and its read data leaves straight from the macro
  // two cycles after acceptance, to be registered where it arrives.

  logic        map_busy;
  logic        map_take;
  logic        map_enable;
  logic        map_write_enable;
  logic [7:0]  map_address;
  logic [31:0] map_write_word;

  // The upper eight bits of a map word are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] map_read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign map_busy      = port_map;
  assign map_ready     = !map_busy;
  assign map_take      = map_valid && !map_busy;
  assign map_read_data = map_read_word[23:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      map_enable       <= 1'b0;
      map_write_enable <= 1'b0;
    end else begin
      map_enable       <= map_busy || map_take;
      map_write_enable <= map_take && map_write;
    end
  end

  always_ff @(posedge clk) begin
    map_address    <= map_busy ? {1'b0, port_block} : {1'b0, map_block};
    map_write_word <= {8'h00, map_write_data};
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [MACROS-1:0][255:0] ram_read_data;

  for (genvar m = 0; m < MACROS; m++) begin : g_llr_ram
    sram_256x256 u_sram (
      .clk        (clk),
      .enable     (ram_enable[m]),
      .write      (ram_write[m]),
      .address    (ram_address[m]),
      .write_data (write_data),
      .read_data  (ram_read_data[m])
    );
  end

  sram_256x32 u_burst_map_sram (
    .clk        (clk),
    .enable     (map_enable),
    .write      (map_write_enable),
    .address    (map_address),
    .write_data (map_write_word),
    .read_data  (map_read_word)
  );

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // Each pair register takes its second macro (2, 3 or 6) when that one is
  // read.

  logic [2:0] pair_member;
  logic [3:0] pair_first;
  logic [3:0] pair_second;

  assign pair_first  = {hit_first[5], hit_first[4] || hit_first[6], hit_first[1] || hit_first[3], hit_first[0] || hit_first[2]};
  assign pair_second = {hit_second[5], hit_second[4] || hit_second[6], hit_second[1] || hit_second[3], hit_second[0] || hit_second[2]};

  assign pair_member[0] = read_hit[2] || out_target[2];
  assign pair_member[1] = read_hit[3] || out_target[3];
  assign pair_member[2] = read_hit[6] || out_target[6];

  llr_store_read_path u_read_path (
    .clk               (clk),
    .rst               (rst),
    .issue_read        (port_decode),
    .issue_out         (out_go),
    .issue_odd         (port_decode && port_odd),
    .issue_erase       (port_decode && port_erase),
    .issue_pair_first  (port_decode ? pair_first : pair_of(out_select)),
    .issue_pair_second (pair_second),
    .issue_member      (pair_member),
    .ram_read_data     (ram_read_data),
    .map_read_word     (map_read_word[23:0]),
    .read_data         (read_data),
    .out_data_valid    (out_data_valid)
  );

  assign out_data = read_data[255:0];

  // --------------------------------------------------------------------------
  // Ready sectors
  // --------------------------------------------------------------------------

  logic [7:0] ready_head;

  llr_store_queue #(
    .WIDTH (8),
    .DEPTH (6)
  ) u_ready_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (stored_valid),
    .push_data  ({{stored_slot[1], 1'b1, stored_sequence[1]}, {stored_slot[0], 1'b0, stored_sequence[0]}}),
    .head_valid (ready_valid),
    .head_data  (ready_head),
    .pop        (ready_ready)
  );

  assign ready_slot     = ready_head[7:5];
  assign ready_actuator = ready_head[4];
  assign ready_sequence = ready_head[3:0];

  // --------------------------------------------------------------------------
  // Status-only results
  // --------------------------------------------------------------------------

  localparam int STATUS_DEPTH = 8;

  logic [8:0] abort_head;
  logic [3:0] abort_count;

  llr_store_status_queue #(
    .WIDTH (9),
    .DEPTH (STATUS_DEPTH)
  ) u_abort_queue (
    .clk           (clk),
    .rst           (rst),
    .push          (status_valid),
    .push_data     ({{1'b1, status_sequence[1], status_code[1]}, {1'b0, status_sequence[0], status_code[0]}}),
    .results_ahead (results_ended),
    .result_taken  (result_taken),
    .head_valid    (abort_valid),
    .head_data     (abort_head),
    .head_behind   (abort_behind),
    .pop           (abort_ready),
    .count         (abort_count)
  );

  // A paired sector ends with exactly one status-only result or one stored
  // sector. Pairing stops while the queue could not take a status-only
  // result for every paired sector that has not ended, so no result is lost
  // however long the port is held. The pairing pulses arrive a cycle late
  // and the flag is registered, so room is kept for the two pairings, one
  // per actuator, that the count can miss.
  logic [1:0][3:0] open_sectors;
  logic [4:0]      committed;

  for (genvar a = 0; a < 2; a++) begin : g_open
    always_ff @(posedge clk) begin
      if (rst)
        open_sectors[a] <= '0;
      else
        open_sectors[a] <= open_sectors[a] + 4'(sector_paired[a]) - 4'(status_valid[a]) - 4'(stored_valid[a]);
    end
  end

  assign committed = 5'(abort_count) + 5'(open_sectors[0]) + 5'(open_sectors[1]);

  always_ff @(posedge clk) begin
    if (rst)
      pair_room <= 1'b0;
    else
      pair_room <= committed <= 5'(STATUS_DEPTH - 2);
  end

  assign abort_status = {1'b0, abort_head[8], abort_head[7:4], 2'b00, 4'h0, abort_head[3:0]};

  always_ff @(posedge clk) begin
    if (rst)
      overrun <= 1'b0;
    else
      overrun <= abort_valid && abort_ready && (abort_head[3:0] == 4'd3);
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A new pair finds every word of the last one written or leaving now.
  a_hard_room : assert property (@(posedge clk) disable iff (rst)
    !hard_valid || (!hard_lookup && (hard_pending & ~hard_written & ~hard_attempt & ~hard_pick) == '0));

  a_hard_unblocked : assert property (@(posedge clk) disable iff (rst)
    hard_attempt == '0 || !attempt_blocked);

  a_sector_open : assert property (@(posedge clk) disable iff (rst)
    (!status_valid[0] && !stored_valid[0] || open_sectors[0] != '0)
    && (!status_valid[1] && !stored_valid[1] || open_sectors[1] != '0));

  a_one_stored : assert property (@(posedge clk) disable iff (rst)
    !(stored_valid[0] && stored_valid[1]));

  a_select_onehot : assert property (@(posedge clk) disable iff (rst)
    (collect_select & (collect_select - 12'd1)) == '0);

endmodule
