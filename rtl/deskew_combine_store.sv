// ----------------------------------------------------------------------------
// deskew_combine_store.sv
// Sample store of one lane for the deskew stage
// ----------------------------------------------------------------------------

module deskew_combine_store #(
  parameter bit SAMPLE_SKIP = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        write,
  input  logic [23:0] write_data,
  input  logic        flush,
  input  logic        advance,
  input  logic        skip,
  input  logic [4:0]  skip_samples,
  output logic        readable,
  output logic        full,
  output logic [23:0] read_data
);

  // Words are kept whole, 16 slots of four samples. The read pointer counts
  // samples, so that the second lane can start inside a word.
  logic [23:0] slot [16];
  logic [4:0]  write_word;
  logic [6:0]  read_sample;
  logic [6:0]  available;
  logic [4:0]  occupied;
  logic [3:0]  head;

  // The count runs from -31, after a skip past the last word written, to
  // 64 for a full store, so 64 is not taken as negative.
  assign available = {write_word, 2'b00} - read_sample;
  assign readable  = (available >= 7'd4) && (available <= 7'd64);
  assign occupied  = write_word - read_sample[6:2];
  assign full      = occupied == 5'd16;

  // Storage
  always_ff @(posedge clk) begin
    if (write) begin
      slot[write_word[3:0]] <= write_data;
    end
  end

  // Pointers. A flush drops everything stored before this cycle, but keeps a
  // word written in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_word  <= 5'd0;
      read_sample <= 7'd0;
    end else begin
      if (write) begin
        write_word <= write_word + 5'd1;
      end
      if (flush) begin
        read_sample <= {write_word, 2'b00};
      end else if (advance) begin
        read_sample <= read_sample + 7'd4;
      end else if (skip && SAMPLE_SKIP) begin
        read_sample <= read_sample + {2'b00, skip_samples};
      end
    end
  end

  // Four samples from the read pointer, across two slots when misaligned
  assign head = read_sample[5:2];

  generate
    if (SAMPLE_SKIP) begin : g_misaligned
      logic [3:0]  next;
      logic [41:0] pair;

      assign next = head + 4'd1;
      assign pair = {slot[next][17:0], slot[head]};

      always_comb begin
        case (read_sample[1:0])
          2'd0:    read_data = pair[23:0];
          2'd1:    read_data = pair[29:6];
          2'd2:    read_data = pair[35:12];
          default: read_data = pair[41:18];
        endcase
      end
    end else begin : g_aligned
      assign read_data = slot[head];
    end
  endgenerate

endmodule
