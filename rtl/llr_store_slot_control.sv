// ----------------------------------------------------------------------------
// llr_store_slot_control.sv
// Sector slots and the page-freeing walk
// ----------------------------------------------------------------------------

module llr_store_slot_control (
  input  logic            clk,
  input  logic            rst,

  input  logic [1:0]      start_request,
  output logic [1:0]      slot_granted,
  output logic [1:0][2:0] slot_index,

  input  logic [1:0]      table_write,
  input  logic [1:0][2:0] table_slot,

  input  logic [3:0]      drop_valid,
  input  logic [3:0][2:0] drop_slot,
  input  logic            release_valid,
  input  logic [2:0]      release_slot,
  input  logic            out_release_valid,
  input  logic [2:0]      out_release_slot,

  output logic            walk_request,
  output logic [2:0]      walk_slot,
  output logic [6:0]      walk_block,
  input  logic            walk_granted
);

  localparam int SLOTS = 6;

  localparam logic [6:0] HARD_BLOCKS = 7'd24;
  localparam logic [6:0] ALL_BLOCKS  = 7'd96;

  function automatic logic [SLOTS-1:0] lowest_slot(input logic [SLOTS-1:0] slots);
    logic [SLOTS-1:0] below;
    below = slots;
    for (int shift = 1; shift < SLOTS; shift = shift * 2)
      below = below | (below << shift);
    return slots & ~(below << 1);
  endfunction

  function automatic logic [2:0] slot_number(input logic [SLOTS-1:0] slots);
    logic [2:0] number;
    number = '0;
    for (int s = 0; s < SLOTS; s++)
      number = number | ({3{slots[s]}} & 3'(s));
    return number;
  endfunction

  logic [SLOTS-1:0]      slot_used;
  logic [SLOTS-1:0][6:0] slot_count;

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------

  // Actuator 0 takes the lowest free slot and actuator 1 the next one.

  logic [SLOTS-1:0] free_slots;
  logic [SLOTS-1:0] first_free;
  logic [SLOTS-1:0] second_free;
  logic [SLOTS-1:0] pick0;
  logic [SLOTS-1:0] pick1;

  assign free_slots  = ~slot_used;
  assign first_free  = lowest_slot(free_slots);
  assign second_free = lowest_slot(free_slots & ~first_free);
  assign pick0       = start_request[0] ? first_free : '0;
  assign pick1       = start_request[1] ? (start_request[0] ? second_free : first_free) : '0;

  assign slot_granted[0] = |pick0;
  assign slot_granted[1] = |pick1;
  assign slot_index[0]   = slot_number(pick0);
  assign slot_index[1]   = slot_number(pick1);

  // --------------------------------------------------------------------------
  // Free requests
  // --------------------------------------------------------------------------

  // A dropped sector frees every page it holds and its slot. A decoded
  // sector frees blocks 24 to 95 at its release and blocks 0 to 23 with its
  // slot after its last beat. The n pages of a slot lie at table positions
  // 96 - n to 95, and block c of a complete sector at position c.

  logic [SLOTS-1:0] job_all;
  logic [SLOTS-1:0] job_data;
  logic [SLOTS-1:0] job_hard;
  logic [SLOTS-1:0] set_all;
  logic [SLOTS-1:0] set_data;
  logic [SLOTS-1:0] set_hard;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      set_all[s] = 1'b0;
      for (int d = 0; d < 4; d++)
        set_all[s] = set_all[s] || (drop_valid[d] && drop_slot[d] == 3'(s));
      set_data[s] = release_valid && (release_slot == 3'(s));
      set_hard[s] = out_release_valid && (out_release_slot == 3'(s));
    end
  end

  // --------------------------------------------------------------------------
  // Walk
  // --------------------------------------------------------------------------

  // The walk reads one page-table entry whenever the table port is free and
  // returns that page to the pool. Drops go first, then data pages, and the
  // hard-decision pages last, so the slot is given back at the end of its
  // final job.

  typedef enum logic [1:0] {
    JOB_ALL  = 2'd0,
    JOB_DATA = 2'd1,
    JOB_HARD = 2'd2
  } job_t;

  logic             walking;
  job_t             walk_job;
  logic [6:0]       walk_end;
  logic [SLOTS-1:0] job_any;
  logic [SLOTS-1:0] job_pick;
  logic [2:0]       pick_slot;
  job_t             pick_job;
  logic [6:0]       pick_begin;
  logic [6:0]       pick_end;
  logic             walk_done;
  logic [SLOTS-1:0] walk_slot_onehot;
  logic [SLOTS-1:0] finish_all;
  logic [SLOTS-1:0] finish_data;
  logic [SLOTS-1:0] finish_hard;

  logic [6:0]       pick_count;

  assign job_any   = job_all | job_data | job_hard;
  assign job_pick  = lowest_slot(job_any);
  assign pick_slot = slot_number(job_pick);

  always_comb begin
    pick_count = '0;
    for (int s = 0; s < SLOTS; s++)
      pick_count = pick_count | ({7{job_pick[s]}} & slot_count[s]);
  end

  always_comb begin
    if (|(job_pick & job_all)) begin
      pick_job   = JOB_ALL;
      pick_begin = ALL_BLOCKS - pick_count;
      pick_end   = ALL_BLOCKS;
    end else if (|(job_pick & job_data)) begin
      pick_job   = JOB_DATA;
      pick_begin = HARD_BLOCKS;
      pick_end   = ALL_BLOCKS;
    end else begin
      pick_job   = JOB_HARD;
      pick_begin = 7'd0;
      pick_end   = HARD_BLOCKS;
    end
  end

  assign walk_request = walking && (walk_block != walk_end);
  assign walk_done    = walking && (walk_block == walk_end);

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      walk_slot_onehot[s] = (walk_slot == 3'(s));
    finish_all  = {SLOTS{walk_done && walk_job == JOB_ALL}} & walk_slot_onehot;
    finish_data = {SLOTS{walk_done && walk_job == JOB_DATA}} & walk_slot_onehot;
    finish_hard = {SLOTS{walk_done && walk_job == JOB_HARD}} & walk_slot_onehot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walking    <= 1'b0;
      walk_job   <= JOB_ALL;
      walk_slot  <= '0;
      walk_block <= '0;
      walk_end   <= '0;
    end else if (!walking) begin
      walking <= |job_any;
      if (|job_any) begin
        walk_job   <= pick_job;
        walk_slot  <= pick_slot;
        walk_block <= pick_begin;
        walk_end   <= pick_end;
      end
    end else if (walk_done) begin
      walking <= 1'b0;
    end else if (walk_granted) begin
      walk_block <= walk_block + 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_used <= '0;
      job_all   <= '0;
      job_data  <= '0;
      job_hard  <= '0;
    end else begin
      slot_used <= (slot_used | pick0 | pick1) & ~finish_all & ~finish_hard;
      job_all   <= (job_all & ~finish_all) | set_all;
      job_data  <= (job_data & ~finish_data) | set_data;
      job_hard  <= (job_hard & ~finish_hard) | set_hard;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst || pick0[s] || pick1[s])
        slot_count[s] <= '0;
      else if (table_write[0] && table_slot[0] == 3'(s))
        slot_count[s] <= slot_count[s] + 7'd1;
      else if (table_write[1] && table_slot[1] == 3'(s))
        slot_count[s] <= slot_count[s] + 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  a_walk_in_use : assert property (@(posedge clk) disable iff (rst)
    !walking || (slot_used & walk_slot_onehot) != '0);

  a_grant_request : assert property (@(posedge clk) disable iff (rst)
    !walk_granted || walk_request);

endmodule
