// ----------------------------------------------------------------------------
// llr_store_page_table.sv
// Column-block page table of the six sector slots
// ----------------------------------------------------------------------------

module llr_store_page_table (
  input  logic            clk,
  input  logic            test_enable,

  input  logic [1:0]      write_valid,
  input  logic [1:0][2:0] write_slot,
  input  logic [1:0][8:0] write_page,

  input  logic [5:0]      slot_select,
  input  logic [2:0][95:0] block_select,
  output logic [8:0]      read_page
);

  localparam int SLOTS  = 6;
  localparam int BLOCKS = 96;

  // Each slot is a chain of 96 entries. A new page enters at the top and
  // every entry moves down by one, so after 96 writes block c sits at
  // position c, and a slot holding n pages has them at positions 96 - n to
  // 95. Only complete sectors are read by block.
  //
  // Entries at odd positions hold their page inverted. A shift then takes
  // the inverted output of the flop above, which the kit's flop provides, so
  // no inverter is needed per bit.

  logic [SLOTS-1:0][BLOCKS-1:0][8:0] entry;

  function automatic logic [8:0] flip(input int position);
    return {9{position % 2 == 1}};
  endfunction

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------

  // A slot belongs to one actuator at a time, so the two write ports never
  // meet in one slot.

  logic [SLOTS-1:0][8:0] slot_data;
  logic [SLOTS-1:0]      slot_write;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_write[s] = (write_valid[0] && write_slot[0] == 3'(s)) || (write_valid[1] && write_slot[1] == 3'(s));
      slot_data[s]  = (write_valid[1] && write_slot[1] == 3'(s)) ? write_page[1] : write_page[0];
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                   slot_clk;
    logic [BLOCKS-1:0][8:0] chain;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[s]),
      .test_enable (test_enable),
      .clk_gated   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      for (int c = 0; c < BLOCKS - 1; c++)
        chain[c] <= ~chain[c + 1];
      chain[BLOCKS - 1] <= ~slot_data[s];
    end

    for (genvar c = 0; c < BLOCKS; c++) begin : g_entry
      assign entry[s][c] = chain[c] ^ flip(c);
    end
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------

  // Each pair of slots has its own copy of the block select, which picks
  // one entry of every slot, and the slot select then picks among six.

  logic [SLOTS-1:0][8:0] slot_page;

  always_comb begin
    read_page = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_page[s] = '0;
      for (int c = 0; c < BLOCKS; c++)
        slot_page[s] = slot_page[s] | ({9{block_select[s / 2][c]}} & entry[s][c]);
      read_page = read_page | ({9{slot_select[s]}} & slot_page[s]);
    end
  end

endmodule
