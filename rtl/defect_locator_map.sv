// ----------------------------------------------------------------------------
// defect_locator_map.sv
// Burst map clearing and mark merging
// ----------------------------------------------------------------------------

module defect_locator_map #(
  parameter int READ_LATENCY = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear_start,
  input  logic        scan_end,
  input  logic        mark_valid,
  input  logic [6:0]  mark_block,
  input  logic [23:0] mark_bits,
  output logic        map_valid,
  input  logic        map_ready,
  output logic        map_write,
  output logic [6:0]  map_block,
  output logic [23:0] map_write_data,
  input  logic [23:0] map_read_data,
  output logic        idle
);

  localparam logic [6:0]  LAST_BLOCK = 7'd95;
  localparam logic [23:0] ALL_MARKED = 24'hFF_FFFF;

  // --------------------------------------------------------------------------
  // Clear sequence
  // --------------------------------------------------------------------------

  // The map stays blank from the clear to the end of the first scan, and
  // marks written while it is blank need no read. A block whose 24 groups are
  // all marked needs no read either.

  logic       clearing;
  logic [6:0] clear_block;
  logic       blank;
  logic       out_free;
  logic       load_clear;

  assign out_free   = !map_valid || map_ready;
  assign load_clear = out_free && clearing;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing    <= 1'b0;
      clear_block <= 7'd0;
      blank       <= 1'b0;
    end else begin
      if (clear_start) begin
        clearing    <= 1'b1;
        clear_block <= 7'd0;
        blank       <= 1'b0;
      end else if (load_clear) begin
        clear_block <= clear_block + 7'd1;
        if (clear_block == LAST_BLOCK) begin
          clearing <= 1'b0;
          blank    <= 1'b1;
        end
      end else if (scan_end) begin
        blank <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Merge table
  // --------------------------------------------------------------------------

  // Entries leave in arrival order from head. The read pointer walks from
  // head to tail and issues the reads, so head never passes it. Read data
  // returns READ_LATENCY cycles after acceptance into the entry it names,
  // and an entry whose marks were all set already is dropped without a write.

  // Marks can arrive for one block every two cycles during a scan, which is
  // the full port rate when every block needs a read and a write. The LLR
  // store must therefore take a map access in every cycle of a scan, and the
  // table only covers the read latency and a few cycles without map_ready.

  localparam int DEPTH = 8;
  localparam int INDEX = $clog2(DEPTH);

  logic [DEPTH-1:0][6:0]  entry_block;
  logic [DEPTH-1:0][23:0] entry_bits;
  logic [DEPTH-1:0]       entry_read;
  logic [DEPTH-1:0]       entry_ready;
  logic [DEPTH-1:0]       entry_changed;
  logic [INDEX:0]         head;
  logic [INDEX:0]         tail;
  logic [INDEX:0]         reader;

  logic                               head_ready;
  logic                               head_write;
  logic                               head_drop;
  logic                               reader_open;
  logic                               load_write;
  logic                               load_read;
  logic                               reader_step;
  logic                               read_accepted;
  logic [INDEX-1:0]                   map_entry;
  logic [READ_LATENCY-1:0]            return_wait;
  logic [READ_LATENCY-1:0][INDEX-1:0] return_wait_entry;
  logic                               return_valid;
  logic [INDEX-1:0]                   return_entry;
  logic [23:0]                        return_marks;

  assign head_ready    = (head != tail) && entry_ready[head[INDEX-1:0]];
  assign head_write    = head_ready && entry_changed[head[INDEX-1:0]];
  assign head_drop     = head_ready && !entry_changed[head[INDEX-1:0]];
  assign reader_open   = (reader != tail);
  assign load_write    = out_free && !clearing && head_write;
  assign load_read     = out_free && !clearing && !head_write && reader_open && entry_read[reader[INDEX-1:0]];
  assign reader_step   = reader_open && (!entry_read[reader[INDEX-1:0]] || load_read);
  assign read_accepted = map_valid && map_ready && !map_write;
  assign return_marks  = entry_bits[return_entry];

  always_ff @(posedge clk) begin
    if (mark_valid) begin
      entry_block[tail[INDEX-1:0]] <= mark_block;
      entry_bits[tail[INDEX-1:0]]  <= mark_bits;
      entry_read[tail[INDEX-1:0]]  <= !blank && (mark_bits != ALL_MARKED);
    end
    if (return_valid) begin
      entry_bits[return_entry]    <= return_marks | map_read_data;
      entry_changed[return_entry] <= (return_marks & ~map_read_data) != 24'd0;
    end
    if (mark_valid) begin
      entry_changed[tail[INDEX-1:0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_ready <= '0;
    end else begin
      if (mark_valid) begin
        entry_ready[tail[INDEX-1:0]] <= blank || (mark_bits == ALL_MARKED);
      end
      if (return_valid) begin
        entry_ready[return_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head   <= '0;
      tail   <= '0;
      reader <= '0;
    end else begin
      if (mark_valid) begin
        tail <= tail + 1'b1;
      end
      if (load_write || head_drop) begin
        head <= head + 1'b1;
      end
      if (reader_step) begin
        reader <= reader + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      return_wait <= '0;
    end else begin
      return_wait <= {return_wait[READ_LATENCY-2:0], read_accepted};
    end
  end

  always_ff @(posedge clk) begin
    return_wait_entry <= {return_wait_entry[READ_LATENCY-2:0], map_entry};
  end

  assign return_valid = return_wait[READ_LATENCY-1];
  assign return_entry = return_wait_entry[READ_LATENCY-1];

  // --------------------------------------------------------------------------
  // Map port
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      map_valid <= 1'b0;
    end else if (out_free) begin
      map_valid <= load_clear || load_write || load_read;
    end
  end

  always_ff @(posedge clk) begin
    if (load_clear) begin
      map_write      <= 1'b1;
      map_block      <= clear_block;
      map_write_data <= 24'd0;
    end else if (load_write) begin
      map_write      <= 1'b1;
      map_block      <= entry_block[head[INDEX-1:0]];
      map_write_data <= entry_bits[head[INDEX-1:0]];
    end else if (load_read) begin
      map_write      <= 1'b0;
      map_block      <= entry_block[reader[INDEX-1:0]];
      map_entry      <= reader[INDEX-1:0];
    end
  end

  assign idle = !clearing && (head == tail) && !map_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The window unit cannot be stalled, so a full table would lose marks.

  a_table_room : assert property (@(posedge clk) disable iff (rst)
    !mark_valid || (tail - head) != (INDEX + 1)'(DEPTH));

  a_clear_idle : assert property (@(posedge clk) disable iff (rst)
    !clear_start || idle);

endmodule
