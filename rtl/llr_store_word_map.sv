// ----------------------------------------------------------------------------
// llr_store_word_map.sv
// Macro and address of one page word
// ----------------------------------------------------------------------------

module llr_store_word_map (
  input  logic [8:0] page,
  input  logic [2:0] word,
  output logic [2:0] macro,
  output logic [7:0] address
);

  // A page number p = 7r + c is kept as {r, c}. Word i then has the linear
  // index 42r + 6c + i, which lies in macro (i - c) mod 7 at address
  // 6r + (6c + i) / 7, and (6c + i) / 7 is c when i >= c and c - 1 otherwise.

  logic [5:0] row;
  logic [2:0] column;
  logic       wrap;
  logic [2:0] offset;
  logic [7:0] row_base;

  assign row    = page[8:3];
  assign column = page[2:0];
  assign wrap   = (word < column);

  assign macro    = wrap ? (word - column + 3'd7) : (word - column);
  assign offset   = wrap ? (column - 3'd1) : column;
  assign row_base = {row, 2'b00} + {1'b0, row, 1'b0};
  assign address  = row_base + {5'd0, offset};

endmodule
