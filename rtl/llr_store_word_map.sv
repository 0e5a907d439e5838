// ----------------------------------------------------------------------------
// llr_store_word_map.sv
// Macro addresses and column of one page
// ----------------------------------------------------------------------------

module llr_store_word_map (
  input  logic [8:0]      page,
  output logic [6:0]      column,
  output logic [3:0][6:0] row_step,
  output logic [6:0][3:0] step,
  output logic [6:0]      low,
  output logic [6:0][7:0] address
);

  // A page number p = 7r + c is kept as {r, c}. Word i then has the linear
  // index 42r + 6c + i, which lies in macro (i - c) mod 7 at address
  // 6r + (6c + i) / 7, and (6c + i) / 7 is c when i >= c and c - 1 otherwise.
  // Macro m thus holds word (m + c) mod 7 at offset k = c, or c - 1 where
  // m + c wraps, and its address is 2 * (3r + k / 2) + k mod 2. The four sums
  // 3r + j are a table of the row, and the column alone picks the sum (step)
  // and the low bit of every macro, so no carry chain follows the column.
  // The macro that holds no word of the page gets an unused address.

  localparam int ROWS = 43;

  logic [5:0] row;

  assign row = page[8:3];

  always_comb begin
    row_step = '0;
    for (int r = 0; r < ROWS; r++)
      if (row == 6'(r))
        for (int j = 0; j < 4; j++)
          row_step[j] = 7'(3 * r + j);
  end

  always_comb begin
    for (int k = 0; k < 7; k++)
      column[k] = (page[2:0] == 3'(k));
    for (int m = 0; m < 7; m++) begin
      step[m] = '0;
      low[m]  = 1'b0;
      for (int c = 0; c < 7; c++) begin
        if (column[c]) begin
          step[m][(c + m >= 7 ? c - 1 : c) / 2] = 1'b1;
          low[m] = 1'((c + m >= 7 ? c - 1 : c) % 2);
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 7; m++) begin
      address[m][7:1] = '0;
      for (int j = 0; j < 4; j++)
        address[m][7:1] = address[m][7:1] | ({7{step[m][j]}} & row_step[j]);
      address[m][0] = low[m];
    end
  end

endmodule
