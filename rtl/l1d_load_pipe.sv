// ------------------------------------------------------------------
// l1d_load_pipe.sv   CMP, CHK and COR stages of the load pipeline
// ------------------------------------------------------------------

module l1d_load_pipe
  import l1d_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           flush,

  // AC
  input  logic           ac_valid,
  input  logic [3:0]     ac_op,
  input  logic [5:0]     ac_set,
  input  logic [2:0]     ac_qw,
  input  logic [1:0]     ac_way,
  input  logic           ac_ex,
  input  logic           ac_window,
  input  logic [26:0]    ac_real_tag,
  input  logic           ac_kill,

  // CMP register
  output logic           cmp_valid,
  output logic [3:0]     cmp_op,
  output logic [5:0]     cmp_set,
  output logic [2:0]     cmp_qw,
  output logic [1:0]     cmp_way,
  output logic [26:0]    cmp_tag,
  output logic           cmp_ex,
  output logic           cmp_kill,
  output logic           cmp_store,

  // directory results in CMP
  input  logic           hit,
  input  logic [3:0]     hit_select,

  // macro read data
  input  logic [127:0]   data_rdata [8],
  input  logic [255:0]   check_rdata [2],

  // window and store buffer
  input  logic           win_head_empty,
  input  logic           stalled,
  input  logic           ckpt_busy,
  input  logic           front_miss_done,
  output logic           win_pop,
  output logic           win_pop_store,
  output logic           win_pop_killed_load,
  output logic           win_squash,
  output logic           stall_clear,
  output logic           store_alloc,
  output logic           ckpt_commit,
  output logic           front_miss,
  output logic           front_miss_ex,

  // forwarding stages
  output logic           chk_load,
  output logic           cor_load,
  input  logic [127:0]   fwd_data,
  input  logic [15:0]    fwd_mask,

  // error injection on the read path
  input  logic           inject_load,
  input  logic           inject_line,
  input  logic           inject_double,
  output logic           inject_load_taken,
  output logic           inject_load_pending,
  output logic           inject_line_taken,

  // results
  output logic           rsp_push,
  output logic [127:0]   rsp_data,
  output logic           rsp_err,
  output logic           line_push,
  output logic [127:0]   line_data,
  output logic           err_single,
  output logic           err_double_load,
  output logic           err_double_line
);

  // ----------------------------------------------------------------
  // AC to CMP
  // ----------------------------------------------------------------

  logic cmp_window;
  logic cmp_clk;
  logic ac_moves;

  assign ac_moves = ac_valid & ~(ac_window & (win_squash | flush));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid  <= 1'b0;
      cmp_window <= 1'b0;
    end
    else begin
      cmp_valid  <= ac_moves;
      cmp_window <= ac_window;
    end
  end

  l1d_clock_gate u_cmp_gate (
    .clk         (clk),
    .enable      (ac_valid),
    .test_enable (scan_en),
    .gated_clk   (cmp_clk)
  );

  // The check slot of the quadword, one-hot over bank and slot, so that
  // each select bit drives only its own 64 check bits.
  logic [7:0] ac_slot_hot;
  logic [7:0] cmp_slot_hot;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      ac_slot_hot[i] = {ac_qw[0], ac_qw[2:1]} == 3'(i);
    end
  end

  always_ff @(posedge cmp_clk) begin
    cmp_op       <= ac_op;
    cmp_set      <= ac_set;
    cmp_qw       <= ac_qw;
    cmp_slot_hot <= ac_slot_hot;
    cmp_way      <= ac_way;
    cmp_tag      <= ac_real_tag;
    cmp_ex       <= ac_ex;
    cmp_kill     <= ac_kill;
  end

  // ----------------------------------------------------------------
  // CMP: commit, miss and squash
  // ----------------------------------------------------------------

  // A miss squashes the request and every younger one in flight. They
  // replay in order from the window once the line is installed.
  logic is_load;
  logic is_store;
  logic is_ckpt;
  logic store_empty;
  logic miss_squash;
  logic ckpt_squash;
  logic reason_ckpt;

  assign is_load     = cmp_valid & cmp_window & (cmp_op == OP_LOAD);
  assign is_store    = cmp_valid & cmp_window & (cmp_op == OP_STORE);
  assign is_ckpt     = cmp_valid & cmp_window & (cmp_op == OP_CKPT);
  assign store_empty = win_head_empty;
  assign cmp_store   = cmp_valid & cmp_window & (cmp_op == OP_STORE) & ~cmp_kill & ~store_empty;

  assign miss_squash = ((is_load | (is_store & ~store_empty)) & ~cmp_kill & ~hit) & ~flush;
  assign ckpt_squash = is_ckpt & ckpt_busy & ~flush;
  assign win_squash  = miss_squash | ckpt_squash;

  assign win_pop             = (is_load | is_store | is_ckpt) & ~win_squash & ~flush;
  assign win_pop_store       = win_pop & is_store;
  // A killed load never misses, so its pop is written without the compare
  // and the response credit it frees does not wait for the tag macro.
  assign win_pop_killed_load = is_load & cmp_kill & ~flush;
  assign store_alloc         = win_pop & is_store & ~cmp_kill & ~store_empty;
  assign ckpt_commit         = win_pop & is_ckpt;
  assign front_miss          = miss_squash;
  assign front_miss_ex       = is_store;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      reason_ckpt <= 1'b0;
    end
    else if (win_squash) begin
      reason_ckpt <= ckpt_squash;
    end
  end

  assign stall_clear = stalled & (reason_ckpt ? ~ckpt_busy : front_miss_done);

  // ----------------------------------------------------------------
  // CMP: way select
  // ----------------------------------------------------------------

  // The bank is known from the CMP register, so only the way select
  // waits for the compare. The select is one-hot, so the hit of each way
  // drives its own quarter of the AND-OR select. The check bits of all
  // four ways are registered as read and selected in CHK, because the
  // check macros lie far from the data way select.
  logic [127:0] bank_data  [4];
  logic [15:0]  bank_check [4];
  logic [3:0]   select_hot;
  logic [127:0] way_data;
  logic         is_line;

  assign is_line = cmp_valid & (cmp_op == OP_LINE_READ);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      select_hot[w] = is_line ? (cmp_way == 2'(w)) : hit_select[w];
      bank_data[w]  = cmp_qw[0] ? data_rdata[2*w+1] : data_rdata[2*w];
      bank_check[w] = 16'd0;
      for (int i = 0; i < 8; i++) begin
        bank_check[w] = bank_check[w] | ({16{cmp_slot_hot[i]}} & check_rdata[i / 4][(w*4 + i%4)*16 +: 16]);
      end
    end
  end

  always_comb begin
    way_data = 128'd0;
    for (int w = 0; w < 4; w++) begin
      way_data = way_data | ({128{select_hot[w]}} & bank_data[w]);
    end
  end

  logic chk_next;
  logic chk_valid;
  logic chk_is_line;
  logic inject_now;
  logic cmp_inject_load;
  logic chk_inject_load;
  logic cor_inject_load;

  // A load makes its injected error in CMP, but the injection counts as
  // taken only when the load's response, which reports the error, leaves
  // COR. While such a load is in CHK or COR no other load makes one, and
  // a load that a flush drops there leaves the injection armed.
  assign chk_next            = (is_load & ~cmp_kill & hit & ~flush) | is_line;
  assign cmp_inject_load     = is_load & ~cmp_kill & hit & ~flush & inject_load;
  assign inject_line_taken   = is_line & inject_line;
  assign inject_now          = cmp_inject_load | inject_line_taken;
  assign inject_load_pending = chk_inject_load | cor_inject_load;

  logic [127:0] chk_data;
  logic [15:0]  chk_way_check [4];
  logic [3:0]   chk_way_hot;
  logic [15:0]  chk_check;
  logic         chk_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chk_valid       <= 1'b0;
      chk_is_line     <= 1'b0;
      chk_inject_load <= 1'b0;
    end
    else begin
      chk_valid       <= chk_next;
      chk_is_line     <= is_line;
      chk_inject_load <= cmp_inject_load;
    end
  end

  l1d_clock_gate u_chk_gate (
    .clk         (clk),
    .enable      (chk_next),
    .test_enable (scan_en),
    .gated_clk   (chk_clk)
  );

  always_ff @(posedge chk_clk) begin
    chk_data    <= {way_data[127:2], way_data[1] ^ (inject_now & inject_double),
                    way_data[0] ^ inject_now};
    chk_way_hot <= select_hot;
    for (int w = 0; w < 4; w++) begin
      chk_way_check[w] <= bank_check[w];
    end
  end

  always_comb begin
    chk_check = 16'd0;
    for (int w = 0; w < 4; w++) begin
      chk_check = chk_check | ({16{chk_way_hot[w]}} & chk_way_check[w]);
    end
  end

  assign chk_load = chk_valid & ~chk_is_line;

  // ----------------------------------------------------------------
  // CHK: syndromes
  // ----------------------------------------------------------------

  logic [7:0]   chk_syndrome [2];
  logic [1:0]   chk_single;
  logic [1:0]   chk_double;
  logic         cor_valid;
  logic         cor_is_line;
  logic [127:0] cor_data;
  logic [7:0]   cor_syndrome [2];
  logic [1:0]   cor_single;
  logic [1:0]   cor_double;
  logic         cor_clk;
  logic         chk_keep;

  // The error class is decoded here and registered, because its decode
  // is deep and its flags travel to the error unit and the response queue.
  for (genvar d = 0; d < 2; d++) begin : g_syndrome
    l1d_secded_syn u_syn (
      .data     (chk_data[d*64 +: 64]),
      .check    (chk_check[d*8 +: 8]),
      .syndrome (chk_syndrome[d])
    );

    l1d_secded_fix u_class (
      .data     (chk_data[d*64 +: 64]),
      .syndrome (chk_syndrome[d]),
      .data_out (),
      .flip     (),
      .single   (chk_single[d]),
      .double   (chk_double[d])
    );
  end

  assign chk_keep = chk_valid & ~(flush & ~chk_is_line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cor_valid       <= 1'b0;
      cor_is_line     <= 1'b0;
      cor_inject_load <= 1'b0;
    end
    else begin
      cor_valid       <= chk_keep;
      cor_is_line     <= chk_is_line;
      cor_inject_load <= chk_inject_load & chk_keep;
    end
  end

  l1d_clock_gate u_cor_gate (
    .clk         (clk),
    .enable      (chk_valid),
    .test_enable (scan_en),
    .gated_clk   (cor_clk)
  );

  always_ff @(posedge cor_clk) begin
    cor_data        <= chk_data;
    cor_syndrome[0] <= chk_syndrome[0];
    cor_syndrome[1] <= chk_syndrome[1];
    cor_single      <= chk_single;
    cor_double      <= chk_double;
  end

  assign cor_load = cor_valid & ~cor_is_line;

  // ----------------------------------------------------------------
  // COR: correction and store buffer merge
  // ----------------------------------------------------------------

  logic [127:0] fixed;

  for (genvar d = 0; d < 2; d++) begin : g_fix
    l1d_secded_fix u_fix (
      .data     (cor_data[d*64 +: 64]),
      .syndrome (cor_syndrome[d]),
      .data_out (fixed[d*64 +: 64]),
      .flip     (),
      .single   (),
      .double   ()
    );
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      rsp_data[b*8 +: 8] = fwd_mask[b] ? fwd_data[b*8 +: 8] : fixed[b*8 +: 8];
    end
  end

  logic cor_keep;

  assign cor_keep        = cor_valid & ~(flush & ~cor_is_line);
  assign rsp_push        = cor_keep & ~cor_is_line;
  assign rsp_err         = |cor_double;
  assign line_push       = cor_valid & cor_is_line;
  assign inject_load_taken = rsp_push & cor_inject_load;
  assign line_data       = fixed;
  assign err_single      = cor_keep & (|cor_single);
  assign err_double_load = rsp_push & (|cor_double);
  assign err_double_line = line_push & (|cor_double);

endmodule
