// ----------------------------------------------------------------------------
// llr_store_page_pool.sv
// Free-page map, page search and two spare pages
// ----------------------------------------------------------------------------

module llr_store_page_pool (
  input  logic       clk,
  input  logic       rst,

  input  logic       free_valid,
  input  logic [8:0] free_page,

  input  logic [1:0] take,
  output logic [1:0] spare_count,
  output logic [8:0] spare_first,
  output logic [8:0] spare_second,

  output logic [8:0] free_pages
);

  // Pages are numbered {row, column} with p = 7 * row + column. Row 42 holds
  // pages 294 to 297 only.

  localparam int ROWS = 43;
  localparam logic [8:0] PAGES = 9'd298;

  function automatic logic [6:0] row_mask(input int row);
    return (row == ROWS - 1) ? 7'h0F : 7'h7F;
  endfunction

  function automatic logic [ROWS-1:0] lowest_row(input logic [ROWS-1:0] rows);
    logic [ROWS-1:0] below;
    below = rows;
    for (int shift = 1; shift < ROWS; shift = shift * 2)
      below = below | (below << shift);
    return rows & ~(below << 1);
  endfunction

  function automatic logic [6:0] lowest_column(input logic [6:0] columns);
    logic [6:0] below;
    below = columns;
    for (int shift = 1; shift < 7; shift = shift * 2)
      below = below | (below << shift);
    return columns & ~(below << 1);
  endfunction

  logic [ROWS-1:0][6:0] free_map;
  logic [1:0][8:0]      spare;
  logic                 searching;
  logic [ROWS-1:0]      search_row;

  // --------------------------------------------------------------------------
  // Search
  // --------------------------------------------------------------------------

  // One search runs at a time over three cycles: the first picks the lowest
  // row with a free page, the second takes that row, and the third the
  // lowest free page in it, which is then cleared from the map. Freed pages
  // only ever set bits, so the row keeps its free page throughout.

  logic [ROWS-1:0] row_free;
  logic            bypass;
  logic            search_start;
  logic            search_taking;
  logic [6:0]      row_columns;
  logic [6:0]      found_columns;
  logic [6:0]      found_column;
  logic [5:0]      found_row_index;
  logic [5:0]      search_row_index;
  logic [2:0]      found_column_index;
  logic [8:0]      found_page;
  logic [1:0]      in_search;

  always_comb begin
    for (int r = 0; r < ROWS; r++)
      row_free[r] = |free_map[r];
  end

  assign in_search = 2'(searching) + 2'(search_taking);

  // A freed page goes straight to an empty spare, so the spares run dry
  // only when no page is free at all.
  assign bypass       = free_valid && ({1'b0, spare_count} + {1'b0, in_search} < 3'd2);
  assign search_start = !searching && !search_taking && (|row_free) && ({1'b0, spare_count} + {2'b00, bypass} < 3'd2);

  always_comb begin
    row_columns     = '0;
    found_row_index = '0;
    for (int r = 0; r < ROWS; r++) begin
      row_columns     = row_columns | ({7{search_row[r]}} & free_map[r]);
      found_row_index = found_row_index | ({6{search_row[r]}} & 6'(r));
    end
    found_column       = lowest_column(found_columns);
    found_column_index = '0;
    for (int c = 0; c < 7; c++)
      found_column_index = found_column_index | ({3{found_column[c]}} & 3'(c));
  end

  assign found_page = {search_row_index, found_column_index};

  always_ff @(posedge clk) begin
    if (rst) begin
      searching     <= 1'b0;
      search_taking <= 1'b0;
      search_row    <= '0;
    end else begin
      searching     <= search_start;
      search_taking <= searching;
      if (search_start)
        search_row <= lowest_row(row_free);
    end
  end

  always_ff @(posedge clk) begin
    if (searching) begin
      found_columns    <= row_columns;
      search_row_index <= found_row_index;
    end
  end

  // --------------------------------------------------------------------------
  // Free-page map
  // --------------------------------------------------------------------------

  logic [ROWS-1:0] set_row;
  logic [6:0]      set_column;

  always_comb begin
    for (int r = 0; r < ROWS; r++)
      set_row[r] = free_valid && !bypass && (free_page[8:3] == 6'(r));
    for (int c = 0; c < 7; c++)
      set_column[c] = (free_page[2:0] == 3'(c));
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (rst)
        free_map[r] <= row_mask(r);
      else
        free_map[r] <= row_mask(r) & ((free_map[r] & ~({7{search_taking && search_row[r]}} & found_column))
                                      | ({7{set_row[r]}} & set_column));
    end
  end

  // --------------------------------------------------------------------------
  // Spares
  // --------------------------------------------------------------------------

  // take[0] uses the first spare and take[1] the next one left. Pushes fill
  // from the front after the takes.

  logic [1:0]      taken;
  logic [1:0][8:0] kept;
  logic [1:0]      kept_count;
  logic [1:0][8:0] spare_next;
  logic [1:0]      count_next;

  assign taken = 2'(take[0]) + 2'(take[1]);

  always_comb begin
    kept       = spare;
    kept_count = spare_count - taken;
    if (taken == 2'd1)
      kept[0] = spare[1];
    spare_next = kept;
    count_next = kept_count;
    if (bypass) begin
      spare_next[count_next[0]] = free_page;
      count_next = count_next + 2'd1;
    end
    if (search_taking) begin
      spare_next[count_next[0]] = found_page;
      count_next = count_next + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      spare_count <= '0;
    else
      spare_count <= count_next;
  end

  always_ff @(posedge clk) begin
    spare <= spare_next;
  end

  assign spare_first  = spare[0];
  assign spare_second = spare[1];

  // --------------------------------------------------------------------------
  // Free count
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst)
      free_pages <= PAGES;
    else
      free_pages <= free_pages + 9'(free_valid) - 9'(take[0]) - 9'(take[1]);
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  a_take_spare : assert property (@(posedge clk) disable iff (rst)
    2'(take[0]) + 2'(take[1]) <= spare_count);

  a_spare_room : assert property (@(posedge clk) disable iff (rst)
    {1'b0, count_next} <= 3'd2 || taken > spare_count);

  a_free_count : assert property (@(posedge clk) disable iff (rst)
    free_pages <= PAGES);

endmodule
