// ------------------------------------------------------------------
// l1d_secded_syn.sv   Hsiao (72,64) syndrome
// ------------------------------------------------------------------

module l1d_secded_syn (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [7:0]  syndrome
);

  logic [7:0] expected;

  l1d_secded_enc u_enc (
    .data  (data),
    .check (expected)
  );

  assign syndrome = expected ^ check;

endmodule
