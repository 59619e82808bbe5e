// ------------------------------------------------------------------
// l1d_secded_tb.sv   Unit testbench of the SEC-DED modules
// ------------------------------------------------------------------

module l1d_secded_tb;

  logic [63:0] data;
  logic [7:0]  check;
  logic [63:0] read_data;
  logic [7:0]  read_check;
  logic [7:0]  syndrome;
  logic [63:0] data_out;
  logic        single;
  logic        double;

  int errors = 0;
  int trials = 0;

  l1d_secded_enc u_enc (
    .data  (data),
    .check (check)
  );

  l1d_secded_syn u_syn (
    .data     (read_data),
    .check    (read_check),
    .syndrome (syndrome)
  );

  l1d_secded_fix u_fix (
    .data     (read_data),
    .syndrome (syndrome),
    .data_out (data_out),
    .single   (single),
    .double   (double)
  );

  // flip codeword bits and compare
  // Codeword bit positions 0 to 63 are data, 64 to 71 are check bits.
  task automatic expect_result(input int first, input int second, input bit want_single,
                               input bit want_double, input bit want_data);
    logic [71:0] codeword;
    codeword = {check, data};
    if (first >= 0) begin
      codeword[first] = ~codeword[first];
    end
    if (second >= 0) begin
      codeword[second] = ~codeword[second];
    end
    read_data  = codeword[63:0];
    read_check = codeword[71:64];
    #1;
    trials++;
    if (single !== want_single || double !== want_double || (want_data && data_out !== data)) begin
      errors++;
      if (errors < 10) begin
        $display("ERROR data %h flips %0d %0d: single %b double %b data_out %h", data, first, second,
                 single, double, data_out);
      end
    end
  endtask

  // row weights
  task automatic check_row_weights();
    int weight [8];
    for (int row = 0; row < 8; row++) begin
      weight[row] = 0;
    end
    for (int index = 0; index < 64; index++) begin
      data = 64'd1 << index;
      #1;
      if ($countones(check) != 3 && $countones(check) != 5) begin
        errors++;
        $display("ERROR data bit %0d has column %b", index, check);
      end
      for (int row = 0; row < 8; row++) begin
        weight[row] += check[row];
      end
    end
    for (int row = 0; row < 8; row++) begin
      if (weight[row] != 26) begin
        errors++;
        $display("ERROR check bit %0d covers %0d data bits", row, weight[row]);
      end
    end
  endtask

  initial begin
    check_row_weights();

    for (int pattern = 0; pattern < 200; pattern++) begin
      data = {$urandom(), $urandom()};
      if (pattern == 0) begin
        data = 64'd0;
      end
      if (pattern == 1) begin
        data = ~64'd0;
      end
      #1;
      expect_result(-1, -1, 1'b0, 1'b0, 1'b1);
      for (int first = 0; first < 72; first++) begin
        expect_result(first, -1, 1'b1, 1'b0, 1'b1);
      end
      for (int pair = 0; pair < 40; pair++) begin
        int first;
        int second;
        first  = $urandom_range(71, 0);
        second = $urandom_range(70, 0);
        if (second >= first) begin
          second++;
        end
        expect_result(first, second, 1'b0, 1'b1, 1'b0);
      end
    end

    // every double flip of one pattern
    data = 64'h0123_4567_89ab_cdef;
    #1;
    for (int first = 0; first < 72; first++) begin
      for (int second = first + 1; second < 72; second++) begin
        expect_result(first, second, 1'b0, 1'b1, 1'b0);
      end
    end

    $display("secded: %0d trials, %0d errors", trials, errors);
    if (errors == 0) begin
      $display("UNIT PASS secded");
    end
    else begin
      $display("UNIT FAIL secded");
    end
    $finish;
  end

endmodule
