// ------------------------------------------------------------------
// l1d_store_pipe.sv   Read-modify-write pipeline with bypass
// ------------------------------------------------------------------

module l1d_store_pipe #(
  parameter int IW = 4
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           flush,

  // issue, granted by l1d_issue
  input  logic           issue_valid,
  input  logic [1:0]     issue_kind,
  input  logic [IW-1:0]  issue_index,
  input  logic [1:0]     issue_way,
  input  logic [5:0]     issue_set,
  input  logic [2:0]     issue_qw,
  input  logic [15:0]    issue_be,
  input  logic [127:0]   issue_data,
  input  logic [7:0]     issue_log_index0,
  input  logic [7:0]     issue_log_index1,
  input  logic           issue_inject_single,
  input  logic           issue_inject_double,

  // macro read data
  input  logic [127:0]   data_rdata [8],
  input  logic [255:0]   check_rdata [2],

  // write stage
  input  logic           s3_grant,
  output logic           s1_valid,
  output logic           s2_valid,
  output logic           s3_valid,
  output logic           s3_replay,
  output logic           s3_writes_data,
  output logic           s3_data_pending,
  output logic [1:0]     s3_way,
  output logic [5:0]     s3_set,
  output logic [2:0]     s3_qw,
  output logic [127:0]   s3_qw_data,
  output logic [255:0]   s3_row,
  output logic           s3_writes_row,
  output logic           fill_row_done,

  // log entry of a store, doubleword 0 from S1 or doubleword 1 from S2
  output logic           log_valid,
  output logic [7:0]     log_index,
  output logic [63:0]    log_data,
  output logic [7:0]     log_check,
  output logic [11:0]    log_location,

  // line state and store buffer
  output logic           pin_valid,
  output logic [5:0]     pin_set,
  output logic [1:0]     pin_way,
  output logic           land_valid,
  output logic [IW-1:0]  land_index,
  output logic           changed_valid,
  output logic [5:0]     changed_set,
  output logic [1:0]     changed_way,

  // errors
  output logic           err_single,
  output logic           err_double,
  output logic           err_double_replay
);

  localparam logic [1:0] KIND_STORE  = 2'd0;
  localparam logic [1:0] KIND_REPLAY = 2'd1;
  localparam logic [1:0] KIND_FILL   = 2'd2;

  // ----------------------------------------------------------------
  // S1: read data arrives, bypass, log entry of doubleword 0
  // ----------------------------------------------------------------

  logic [1:0]    s1_kind;
  logic [IW-1:0] s1_index;
  logic          s1_orphan;
  logic [1:0]    s1_way;
  logic [5:0]    s1_set;
  logic [2:0]    s1_qw;
  logic [15:0]   s1_be;
  logic [127:0]  s1_data;
  logic [7:0]    s1_log_index0;
  logic [7:0]    s1_log_index1;
  logic          s1_inject_single;
  logic          s1_inject_double;
  logic          s1_match_row;
  logic          s1_match_qw;
  logic [7:0]    s1_macro_hot;
  logic [1:0]    s1_bank_hot;
  logic [15:0]   s1_slot_hot;
  logic          s1_clk;

  // The macro, bank and check slot of the read are decoded at issue, so
  // that each select bit of the S1 read mux comes from a flop of its own.
  logic [7:0]    issue_macro_hot;
  logic [1:0]    issue_bank_hot;
  logic [15:0]   issue_slot_hot;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      issue_macro_hot[m] = {issue_way, issue_qw[0]} == 3'(m);
    end
    for (int b = 0; b < 2; b++) begin
      issue_bank_hot[b] = issue_qw[0] == 1'(b);
    end
    for (int slot = 0; slot < 16; slot++) begin
      issue_slot_hot[slot] = {issue_way, issue_qw[2:1]} == 4'(slot);
    end
  end

  logic          issue_match_row;
  logic          issue_match_qw;

  l1d_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_kind          <= issue_kind;
    s1_index         <= issue_index;
    s1_way           <= issue_way;
    s1_set           <= issue_set;
    s1_qw            <= issue_qw;
    s1_be            <= issue_be;
    s1_data          <= issue_data;
    s1_log_index0    <= issue_log_index0;
    s1_log_index1    <= issue_log_index1;
    s1_inject_single <= issue_inject_single;
    s1_inject_double <= issue_inject_double;
    s1_match_row     <= issue_match_row;
    s1_match_qw      <= issue_match_qw;
    s1_macro_hot     <= issue_macro_hot;
    s1_bank_hot      <= issue_bank_hot;
    s1_slot_hot      <= issue_slot_hot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      s1_orphan <= 1'b0;
    end
    else begin
      s1_valid  <= issue_valid;
      s1_orphan <= flush;
    end
  end

  logic [127:0] s1_read_qw;
  logic [255:0] s1_read_row;
  logic         s1_bypass_row;
  logic         s1_bypass_qw;
  logic [127:0] s1_raw_qw;
  logic [255:0] s1_raw_row;
  logic [15:0]  s1_raw_slot;

  // read data of the one macro that was read
  always_comb begin
    s1_read_qw  = 128'd0;
    s1_read_row = 256'd0;
    for (int m = 0; m < 8; m++) begin
      s1_read_qw = s1_read_qw | ({128{s1_macro_hot[m]}} & data_rdata[m]);
    end
    for (int b = 0; b < 2; b++) begin
      s1_read_row = s1_read_row | ({256{s1_bank_hot[b]}} & check_rdata[b]);
    end
  end

  // The store in S3 writes after this store read, so its quadword and
  // check row are taken from the S3 registers. A store in S3 whose read
  // found an uncorrectable error writes nothing, and is not bypassed.
  assign s1_bypass_row = s1_match_row & s3_writes_row;
  assign s1_bypass_qw  = s1_match_qw & s3_writes_data;
  assign s1_raw_qw     = s1_bypass_qw ? s3_qw_data : s1_read_qw;
  assign s1_raw_row    = s1_bypass_row ? s3_row : s1_read_row;

  always_comb begin
    s1_raw_slot = 16'd0;
    for (int slot = 0; slot < 16; slot++) begin
      s1_raw_slot = s1_raw_slot | ({16{s1_slot_hot[slot]}} & s1_raw_row[slot*16 +: 16]);
    end
  end

  logic log0_valid;

  assign log0_valid = s1_valid & (s1_kind == KIND_STORE) & (|s1_be[7:0]);

  assign pin_valid = s1_valid & (s1_kind == KIND_STORE);
  assign pin_set   = s1_set;
  assign pin_way   = s1_way;

  // ----------------------------------------------------------------
  // S2: check, correct, merge, new check bits, log entry of doubleword 1
  // ----------------------------------------------------------------

  logic [1:0]    s2_kind;
  logic [IW-1:0] s2_index;
  logic          s2_orphan;
  logic [1:0]    s2_way;
  logic [5:0]    s2_set;
  logic [2:0]    s2_qw;
  logic [15:0]   s2_be;
  logic [127:0]  s2_data;
  logic [7:0]    s2_log_index1;
  logic          s2_inject_single;
  logic          s2_inject_double;
  logic [127:0]  s2_raw_qw;
  logic [255:0]  s2_raw_row;
  logic [15:0]   s2_raw_slot;
  logic          s2_logged;
  logic          s2_move;
  logic          s2_clk;

  assign s2_move = s2_valid & (~s3_valid | s3_grant);

  // The store that sits in S3 during an issue's S1 cycle is known at
  // issue: S2 moves on whenever an operation issues, and otherwise an S3
  // write held back stays. Its address is compared then, so that the
  // bypass select in S1 comes from a register.
  logic          s3_next_valid;
  logic [1:0]    s3_next_way;
  logic [5:0]    s3_next_set;
  logic [2:0]    s3_next_qw;

  assign s3_next_valid   = s2_valid | (s3_valid & ~s3_grant);
  assign s3_next_way     = s2_valid ? s2_way : s3_way;
  assign s3_next_set     = s2_valid ? s2_set : s3_set;
  assign s3_next_qw      = s2_valid ? s2_qw : s3_qw;
  assign issue_match_row = s3_next_valid & (s3_next_qw[0] == issue_qw[0]) & (s3_next_set == issue_set);
  assign issue_match_qw  = issue_match_row & (s3_next_way == issue_way) & (s3_next_qw == issue_qw);

  l1d_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_kind          <= s1_kind;
    s2_index         <= s1_index;
    s2_way           <= s1_way;
    s2_set           <= s1_set;
    s2_qw            <= s1_qw;
    s2_be            <= s1_be;
    s2_data          <= s1_data;
    s2_log_index1    <= s1_log_index1;
    s2_inject_single <= s1_inject_single;
    s2_inject_double <= s1_inject_double;
    s2_raw_qw        <= s1_raw_qw;
    s2_raw_row       <= s1_raw_row;
    s2_raw_slot      <= s1_raw_slot;
  end

  // S1 always finds S2 free, because l1d_issue issues only when S2 is
  // empty or leaves in the issue cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid  <= 1'b0;
      s2_orphan <= 1'b0;
      s2_logged <= 1'b0;
    end
    else begin
      if (s1_valid) begin
        s2_valid  <= 1'b1;
        s2_orphan <= s1_orphan | flush;
        s2_logged <= 1'b0;
      end
      else begin
        if (s2_move) begin
          s2_valid <= 1'b0;
        end
        if (flush) begin
          s2_orphan <= 1'b1;
        end
        if (s2_valid) begin
          s2_logged <= 1'b1;
        end
      end
    end
  end

  logic log1_valid;

  assign log1_valid = s2_valid & ~s2_logged & (s2_kind == KIND_STORE) & (|s2_be[15:8]);

  // The two never meet: a store issues only after the one ahead has
  // left S1, and its S2 log cycle is the first S2 cycle.
  assign log_valid    = log0_valid | log1_valid;
  assign log_index    = log0_valid ? s1_log_index0 : s2_log_index1;
  assign log_data     = log0_valid ? s1_raw_qw[63:0] : s2_raw_qw[127:64];
  assign log_check    = log0_valid ? s1_raw_slot[7:0] : s2_raw_slot[15:8];
  assign log_location = log0_valid ? {s1_way, s1_set, s1_qw, 1'b0} : {s2_way, s2_set, s2_qw, 1'b1};

  // check and correct the old quadword
  // An injected flip reaches only the checker, so the write-back of a
  // replay keeps the array content.
  logic [127:0] s2_checked_qw;
  logic [7:0]   s2_syndrome [2];
  logic [63:0]  s2_fixed    [2];
  logic [63:0]  s2_flip     [2];
  logic [1:0]   s2_single;
  logic [1:0]   s2_double;

  always_comb begin
    s2_checked_qw    = s2_raw_qw;
    s2_checked_qw[0] = s2_raw_qw[0] ^ (s2_inject_single | s2_inject_double);
    s2_checked_qw[1] = s2_raw_qw[1] ^ s2_inject_double;
  end

  for (genvar d = 0; d < 2; d++) begin : g_check
    l1d_secded_syn u_syn (
      .data     (s2_checked_qw[d*64 +: 64]),
      .check    (s2_raw_slot[d*8 +: 8]),
      .syndrome (s2_syndrome[d])
    );

    l1d_secded_fix u_fix (
      .data     (s2_checked_qw[d*64 +: 64]),
      .syndrome (s2_syndrome[d]),
      .data_out (s2_fixed[d]),
      .flip     (s2_flip[d]),
      .single   (s2_single[d]),
      .double   (s2_double[d])
    );
  end

  // merge
  logic [127:0] s2_merged_qw;
  logic [7:0]   s2_new_check [2];
  logic [15:0]  s2_new_slot;
  logic [255:0] s2_new_row;
  logic         s2_ue;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      if (s2_be[b]) begin
        s2_merged_qw[b*8 +: 8] = s2_data[b*8 +: 8];
      end
      else begin
        s2_merged_qw[b*8 +: 8] = (b < 8) ? s2_fixed[0][b*8 +: 8] : s2_fixed[1][(b-8)*8 +: 8];
      end
    end
  end

  // new check bits
  // The code is linear, so the check bits of the merge are encoded from
  // the store bytes over the uncorrected old bytes, and a corrected bit
  // that the store leaves in place adds its column, which is the syndrome.
  // The encoder then runs beside the syndrome instead of after the
  // correction.
  logic [127:0] s2_mixed_qw;
  logic [7:0]   s2_mixed_check [2];
  logic [1:0]   s2_kept_flip;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      s2_mixed_qw[b*8 +: 8] = s2_be[b] ? s2_data[b*8 +: 8] : s2_checked_qw[b*8 +: 8];
    end
    for (int d = 0; d < 2; d++) begin
      s2_kept_flip[d] = 1'b0;
      for (int i = 0; i < 64; i++) begin
        s2_kept_flip[d] = s2_kept_flip[d] | (s2_flip[d][i] & ~s2_be[d*8 + i/8]);
      end
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_encode
    l1d_secded_enc u_enc (
      .data  (s2_mixed_qw[d*64 +: 64]),
      .check (s2_mixed_check[d])
    );

    assign s2_new_check[d] = s2_mixed_check[d] ^ ({8{s2_kept_flip[d]}} & s2_syndrome[d]);
  end

  logic [127:0] s2_write_qw;
  logic [3:0]   s2_slot_index;

  assign s2_slot_index = {s2_way, s2_qw[2:1]};

  always_comb begin
    s2_write_qw = s2_merged_qw;
    s2_new_slot = {s2_new_check[1], s2_new_check[0]};
    if (s2_kind == KIND_REPLAY) begin
      // replay: restore one doubleword and its check byte from the log
      s2_write_qw = s2_raw_qw;
      s2_new_slot = s2_raw_slot;
      if (s2_be[0]) begin
        s2_write_qw[127:64] = s2_data[63:0];
        s2_new_slot[15:8]   = s2_data[71:64];
      end
      else begin
        s2_write_qw[63:0] = s2_data[63:0];
        s2_new_slot[7:0]  = s2_data[71:64];
      end
    end
    // The row is updated through a decoder with constant part-selects.
    // Yosys writes a part-select with a variable base as a shift by a
    // negative amount, which the netlist simulation drops as out of range.
    s2_new_row = s2_raw_row;
    for (int w = 0; w < 4; w++) begin
      if (s2_kind == KIND_FILL && s2_way == 2'(w)) begin
        s2_new_row[w*64 +: 64] = s2_data[63:0];
      end
    end
    for (int slot = 0; slot < 16; slot++) begin
      if (s2_kind != KIND_FILL && s2_slot_index == 4'(slot)) begin
        s2_new_row[slot*16 +: 16] = s2_new_slot;
      end
    end
  end

  assign s2_ue = |s2_double;

  // Errors are reported once, in the first S2 cycle.
  assign err_single        = s2_valid & ~s2_logged & (s2_kind != KIND_FILL) & (|s2_single);
  assign err_double        = s2_valid & ~s2_logged & (s2_kind == KIND_STORE) & s2_ue;
  assign err_double_replay = s2_valid & ~s2_logged & (s2_kind == KIND_REPLAY) & s2_ue;

  // ----------------------------------------------------------------
  // S3: write quadword and check row
  // ----------------------------------------------------------------

  logic [1:0]    s3_kind;
  logic [IW-1:0] s3_index;
  logic          s3_orphan;
  logic          s3_skip;
  logic          s3_clk;

  l1d_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_move),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_kind    <= s2_kind;
    s3_index   <= s2_index;
    s3_way     <= s2_way;
    s3_set     <= s2_set;
    s3_qw      <= s2_qw;
    s3_qw_data <= s2_write_qw;
    s3_row     <= s2_new_row;
  end

  // A store whose old quadword is uncorrectable leaves the array as it
  // was, since the merged data would carry the error with fresh check bits.
  // s3_data_pending is s3_valid and s3_writes_data in one flop, for the
  // write data select of the whole data row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid        <= 1'b0;
      s3_orphan       <= 1'b0;
      s3_skip         <= 1'b0;
      s3_writes_data  <= 1'b0;
      s3_data_pending <= 1'b0;
    end
    else begin
      if (s2_move) begin
        s3_valid        <= 1'b1;
        s3_orphan       <= s2_orphan | flush;
        s3_skip         <= (s2_kind == KIND_STORE) & s2_ue;
        s3_writes_data  <= (s2_kind != KIND_FILL) & ~((s2_kind == KIND_STORE) & s2_ue);
        s3_data_pending <= (s2_kind != KIND_FILL) & ~((s2_kind == KIND_STORE) & s2_ue);
      end
      else begin
        if (s3_grant) begin
          s3_valid        <= 1'b0;
          s3_data_pending <= 1'b0;
        end
        if (flush) begin
          s3_orphan <= 1'b1;
        end
      end
    end
  end

  assign fill_row_done = s3_valid & s3_grant & (s3_kind == KIND_FILL);
  assign s3_replay     = s3_kind == KIND_REPLAY;
  assign s3_writes_row = ~s3_skip;
  assign land_valid    = s3_valid & s3_grant & (s3_kind == KIND_STORE) & ~s3_orphan;
  assign land_index    = s3_index;
  assign changed_valid = s3_valid & s3_grant & (s3_kind == KIND_STORE) & ~s3_skip;
  assign changed_set   = s3_set;
  assign changed_way   = s3_way;

  // S2 is free whenever S1 moves on, and the match taken at issue is
  // the one against S3 now
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(s1_valid && s2_valid && !s2_move));
      assert (s3_data_pending == (s3_valid && s3_writes_data));
      assert (!s1_valid || (s1_match_row == (s3_valid && s3_qw[0] == s1_qw[0] && s3_set == s1_set)));
      assert (!s1_valid || (s1_match_qw == (s1_match_row && s3_way == s1_way && s3_qw == s1_qw)));
    end
  end

endmodule
