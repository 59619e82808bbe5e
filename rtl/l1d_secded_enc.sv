// ------------------------------------------------------------------
// l1d_secded_enc.sv   Hsiao (72,64) check-bit encoder
// ------------------------------------------------------------------

module l1d_secded_enc (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // H matrix columns
  // Data bits 0 to 55 take the 56 weight-3 codes in ascending order, and
  // bits 56 to 63 take 8'b00011111 rotated left by 0 to 7. Every row then
  // covers exactly 26 data bits. l1d_secded_fix holds the same function.
  function automatic logic [511:0] column_table();
    int   index;
    int   ones;
    logic [7:0] code;
    column_table = 512'b0;
    index = 0;
    for (int value = 0; value < 256; value++) begin
      code = 8'(value);
      ones = 0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        ones = ones + int'(code[bit_index]);
      end
      if (ones == 3) begin
        column_table[index * 8 +: 8] = code;
        index = index + 1;
      end
    end
    code = 8'b00011111;
    for (int rotation = 0; rotation < 8; rotation++) begin
      column_table[(56 + rotation) * 8 +: 8] = (code << rotation) | (code >> (8 - rotation));
    end
  endfunction

  function automatic logic [511:0] row_masks();
    logic [511:0] columns;
    columns = column_table();
    for (int index = 0; index < 64; index++) begin
      for (int row = 0; row < 8; row++) begin
        row_masks[row * 64 + index] = columns[index * 8 + row];
      end
    end
  endfunction

  localparam logic [511:0] ROW_MASK = row_masks();

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = ^(data & ROW_MASK[row * 64 +: 64]);
    end
  end

endmodule
