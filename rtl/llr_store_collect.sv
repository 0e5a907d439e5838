// ----------------------------------------------------------------------------
// llr_store_collect.sv
// Column-block collection and write-out of one actuator
// ----------------------------------------------------------------------------

module llr_store_collect (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_enable,

  input  logic            llr_valid,
  input  logic [15:0]     llr_data,
  input  logic            llr_first,
  input  logic            llr_abort,
  input  logic [3:0]      llr_abort_code,

  output logic            start_request,
  input  logic            slot_granted,
  input  logic [2:0]      slot_index,

  output logic            block_request,
  input  logic            page_granted,
  input  logic [8:0]      page,

  output logic            table_write,
  output logic [2:0]      table_slot,

  output logic [1:0]      drop_valid,
  output logic [1:0][2:0] drop_slot,

  output logic            status_valid,
  output logic [3:0]      status_sequence,
  output logic [3:0]      status_code,

  output logic [5:0][255:0] words,
  output logic [5:0]      eligible,
  output logic [8:0]      word_page,
  input  logic [5:0]      written,

  output logic            final_block,
  output logic            stored_valid,
  output logic [2:0]      stored_slot,
  output logic [3:0]      stored_sequence
);

  localparam logic [6:0] LAST = 7'd95;
  localparam logic [3:0] CODE_OVERRUN = 4'd3;

  // Words 0, 2, 3 and 5 hold lanes 32 to 63, words 1 and 4 lanes 64 to 95.
  localparam logic [5:0] EARLY_WORDS = 6'b101101;
  localparam logic [5:0] LATE_WORDS  = 6'b010010;

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    RECEIVE = 2'd1,
    DISCARD = 2'd2
  } state_t;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic        in_valid;
  logic        in_first;
  logic        in_abort;
  logic [15:0] in_data;
  logic [3:0]  in_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_abort <= 1'b0;
    end else begin
      in_valid <= llr_valid;
      in_first <= llr_first;
      in_abort <= llr_abort;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= llr_data;
    in_code <= llr_abort_code;
  end

  // --------------------------------------------------------------------------
  // Sector state
  // --------------------------------------------------------------------------

  state_t     state;
  logic [2:0] slot;
  logic [3:0] current_sequence;
  logic [3:0] next_sequence;
  logic [6:0] block;
  logic [6:0] lane;

  logic [5:0] pending;
  logic [8:0] context_page;
  logic [2:0] context_slot;
  logic [3:0] context_sequence;
  logic       context_last;
  logic       miss_waiting;
  logic [3:0] miss_sequence;

  // A write-out is missed when lanes of the next block have already replaced
  // a word still waiting for its macro. Its sector is then dropped as an
  // overrun, because the stored block would be wrong.

  logic [5:0] stale;
  logic       context_same;
  logic       miss;

  always_comb begin
    stale = '0;
    if (state == RECEIVE && lane > 7'd32)
      stale = stale | EARLY_WORDS;
    if (state == RECEIVE && lane > 7'd64)
      stale = stale | LATE_WORDS;
  end

  assign eligible     = pending & ~stale;
  assign context_same = (state == RECEIVE) && (context_slot == slot);
  assign miss         = (|(pending & ~written & stale)) && !(in_abort && context_same);

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  state_t     state_next;
  logic [2:0] slot_next;
  logic [3:0] current_sequence_next;
  logic [3:0] next_sequence_next;
  logic [6:0] block_next;
  logic [6:0] lane_next;
  logic       receiving;
  logic       lane_write;
  logic       context_load;
  logic       context_cancel;
  logic       sector_status;
  logic [3:0] sector_sequence;
  logic [3:0] sector_code;

  always_comb begin
    state_next            = state;
    slot_next             = slot;
    current_sequence_next = current_sequence;
    next_sequence_next    = next_sequence;
    block_next            = block;
    lane_next             = lane;
    start_request         = 1'b0;
    block_request         = 1'b0;
    lane_write            = 1'b0;
    context_load          = 1'b0;
    context_cancel        = 1'b0;
    sector_status         = 1'b0;
    sector_sequence       = current_sequence;
    sector_code           = CODE_OVERRUN;
    drop_valid[0]         = 1'b0;
    drop_slot[0]          = slot;
    receiving             = (state == RECEIVE);

    // missed write-out of the current sector, which can never meet the end
    // of a block because every word is stale by lane 65
    if (miss && context_same)
      state_next = DISCARD;

    if (in_abort) begin
      // abort, also of a sector that sent no group yet
      state_next  = IDLE;
      sector_code = in_code;
      if (state == RECEIVE) begin
        sector_status  = 1'b1;
        drop_valid[0]  = 1'b1;
        context_cancel = context_same;
      end else if (state == IDLE) begin
        sector_status      = 1'b1;
        sector_sequence    = next_sequence;
        next_sequence_next = next_sequence + 4'd1;
      end
    end else if (in_valid && in_first) begin
      // sector start
      start_request         = 1'b1;
      current_sequence_next = next_sequence;
      next_sequence_next    = next_sequence + 4'd1;
      block_next            = '0;
      lane_next             = 7'd1;
      if (slot_granted) begin
        state_next = RECEIVE;
        slot_next  = slot_index;
        lane_write = 1'b1;
      end else begin
        state_next      = DISCARD;
        sector_status   = 1'b1;
        sector_sequence = next_sequence;
      end
    end else if (in_valid && state != IDLE) begin
      // group of a sector in progress
      lane_write = receiving;
      lane_next  = lane + 7'd1;
      if (lane == LAST) begin
        lane_next  = '0;
        block_next = block + 7'd1;
        if (block == LAST)
          state_next = IDLE;
        if (receiving) begin
          block_request = 1'b1;
          if (page_granted) begin
            context_load = 1'b1;
          end else begin
            sector_status  = 1'b1;
            drop_valid[0]  = 1'b1;
            context_cancel = context_same;
            if (block != LAST)
              state_next = DISCARD;
          end
        end
      end
    end
  end

  assign table_write = context_load;
  assign table_slot  = slot;
  assign final_block = context_load && (block == LAST);

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      next_sequence <= '0;
    end else begin
      state         <= state_next;
      next_sequence <= next_sequence_next;
    end
  end

  always_ff @(posedge clk) begin
    slot             <= slot_next;
    current_sequence <= current_sequence_next;
    block            <= block_next;
    lane             <= lane_next;
  end

  // --------------------------------------------------------------------------
  // Write-out context
  // --------------------------------------------------------------------------

  // The six words of the block just completed wait here for their macros.
  // A word counts as written in the cycle after its attempt went through.
  // The cycle after the last word of block 95 is written makes the sector
  // ready.

  logic [5:0] pending_left;
  logic       context_open;

  assign pending_left = pending & ~written;

  assign stored_valid    = context_open && context_last && (pending == '0);
  assign stored_slot     = context_slot;
  assign stored_sequence = context_sequence;
  assign word_page       = context_page;

  assign drop_valid[1] = miss;
  assign drop_slot[1]  = context_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending      <= '0;
      context_open <= 1'b0;
      miss_waiting <= 1'b0;
    end else begin
      if (context_load)
        pending <= '1;
      else if (miss || context_cancel)
        pending <= '0;
      else
        pending <= pending_left;
      if (context_load)
        context_open <= 1'b1;
      else if (miss || context_cancel || pending == '0)
        context_open <= 1'b0;
      if (miss)
        miss_waiting <= 1'b1;
      else if (!sector_status)
        miss_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (context_load) begin
      context_page     <= page;
      context_slot     <= slot;
      context_sequence <= current_sequence;
      context_last     <= (block == LAST);
    end
    if (miss)
      miss_sequence <= context_sequence;
  end

  // --------------------------------------------------------------------------
  // Status-only results
  // --------------------------------------------------------------------------

  // A miss is reported in a later cycle when this actuator has another
  // result in the same cycle.

  always_ff @(posedge clk) begin
    if (rst)
      status_valid <= 1'b0;
    else
      status_valid <= sector_status || miss_waiting;
  end

  always_ff @(posedge clk) begin
    status_sequence <= sector_status ? sector_sequence : miss_sequence;
    status_code     <= sector_status ? sector_code : CODE_OVERRUN;
  end

  // --------------------------------------------------------------------------
  // Collection buffer
  // --------------------------------------------------------------------------

  // Sub-word w of the block is image bits 384w to 384w+383, lane m of it at
  // 4m. The lanes arrive in order and fill six chains of 16 lanes, each
  // shifting down by one per group under its own clock gate. A chain only
  // moves when the next block reaches it, which is what the early and late
  // word limits above count on. Lanes 0 to 31 are copied aside when the
  // block completes, so the next block can start at once.
  //
  // As in the page table, odd chain positions hold their lane inverted and
  // the copy holds the inverse of the chain, so no shift or copy needs an
  // inverter per bit.

  logic [31:0][15:0]      copy;
  logic [95:0][15:0]      lane_value;
  logic [1535:0]          image;
  logic [1535:0]          early_image;
  logic [2:0]             write_chain;
  logic                   copy_clk;

  function automatic logic [15:0] flip(input int position);
    return {16{position % 2 == 1}};
  endfunction

  assign write_chain = in_first ? 3'd0 : lane[6:4];

  for (genvar g = 0; g < 6; g++) begin : g_chain
    logic              chain_clk;
    logic [15:0][15:0] chain;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_write && write_chain == 3'(g)),
      .test_enable (test_enable),
      .clk_gated   (chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      for (int j = 0; j < 15; j++)
        chain[j] <= ~chain[j + 1];
      chain[15] <= ~in_data;
    end

    for (genvar j = 0; j < 16; j++) begin : g_lane
      assign lane_value[16 * g + j] = chain[j] ^ flip(j);
    end
  end

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (context_load),
    .test_enable (test_enable),
    .clk_gated   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int m = 0; m < 32; m++)
      copy[m] <= lane_value[m] ^ ~flip(m % 16);
  end

  always_comb begin
    for (int m = 0; m < 96; m++)
      for (int w = 0; w < 4; w++)
        image[384 * w + 4 * m +: 4] = lane_value[m][4 * w +: 4];
    early_image = image;
    for (int m = 0; m < 32; m++)
      for (int w = 0; w < 4; w++)
        early_image[384 * w + 4 * m +: 4] = copy[m][4 * w +: 4] ^ ~flip(m % 16)[4 * w +: 4];
  end

  // Every word takes lanes 0 to 31 from the copy.
  for (genvar i = 0; i < 6; i++) begin : g_word
    assign words[i] = early_image[256 * i +: 256];
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  a_miss_inside_block : assert property (@(posedge clk) disable iff (rst)
    !(miss && context_same && in_valid && lane == LAST));

  a_start_idle : assert property (@(posedge clk) disable iff (rst)
    !(in_valid && in_first && !in_abort) || state != RECEIVE);

  a_group_in_sector : assert property (@(posedge clk) disable iff (rst)
    !(in_valid && !in_first && !in_abort) || state != IDLE);

  a_written_pending : assert property (@(posedge clk) disable iff (rst)
    (written & ~pending) == '0 || !context_open);

endmodule
