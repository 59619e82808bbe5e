// ------------------------------------------------------------------
// l1d_secded_fix.sv   Hsiao (72,64) single-bit correction
// ------------------------------------------------------------------

module l1d_secded_fix (
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] data_out,
  output logic [63:0] flip,
  output logic        single,
  output logic        double
);

  // H matrix columns, as in l1d_secded_enc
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

  localparam logic [511:0] COLUMN = column_table();

  // Syndromes of a single-bit error, data or check bit, as a table of all
  // 256 values, so that the error class is one function of eight inputs
  // rather than an OR over 72 compares.
  function automatic logic [255:0] single_table();
    single_table = 256'b0;
    for (int index = 0; index < 64; index++) begin
      single_table[COLUMN[index * 8 +: 8]] = 1'b1;
    end
    for (int row = 0; row < 8; row++) begin
      single_table[1 << row] = 1'b1;
    end
  endfunction

  localparam logic [255:0] SINGLE = single_table();

  logic [63:0] data_flip;

  // data bit matches
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      data_flip[index] = (syndrome == COLUMN[index * 8 +: 8]);
    end
  end

  assign data_out = data ^ data_flip;
  assign flip     = data_flip;
  assign single   = SINGLE[syndrome];
  assign double   = |syndrome & ~single;

endmodule
