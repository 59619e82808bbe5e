// ------------------------------------------------------------------
// flounder_l1d.sv   Store-in L1 data cache with undo log
// ------------------------------------------------------------------

module flounder_l1d #(
  parameter int SB_DEPTH = 16
) (
  input  logic           clk,
  input  logic           clk_axi_en,
  input  logic           rst_n,
  input  logic           axi_rst_n,
  input  logic           scan_en,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out,

  input  logic           core_req_valid,
  output logic           core_req_ready,
  input  logic [1:0]     core_req_op,
  input  logic [12:4]    core_req_addr,
  input  logic [15:0]    core_req_be,
  input  logic [127:0]   core_req_data,
  input  logic [39:13]   core_ra_addr,
  input  logic           core_ra_kill,

  output logic           core_rsp_valid,
  input  logic           core_rsp_ready,
  output logic [127:0]   core_rsp_data,
  output logic           core_rsp_err,

  input  logic           core_upd_valid,
  output logic           core_upd_ready,
  input  logic [69:0]    core_upd_data,

  output logic           core_rest_valid,
  input  logic           core_rest_ready,
  output logic [69:0]    core_rest_data,

  input  logic           rty_req,
  output logic           rty_busy,
  output logic           rty_done,
  output logic           rty_fwd,
  output logic           rty_ckpt_req,
  output logic           rty_ckpt_done,
  output logic           rty_err_ce,
  output logic           rty_err_ue,
  output logic           rty_fatal,

  output logic           l2_tx_valid,
  input  logic           l2_tx_ready,
  output logic [2:0]     l2_tx_cmd,
  output logic [39:7]    l2_tx_addr,
  output logic [127:0]   l2_tx_data,
  output logic           l2_tx_reset,
  input  logic           l2_rx_valid,
  output logic           l2_rx_ready,
  input  logic [2:0]     l2_rx_cmd,
  input  logic [39:7]    l2_rx_addr,
  input  logic [127:0]   l2_rx_data,

  input  logic           axi_awvalid,
  output logic           axi_awready,
  input  logic [11:0]    axi_awaddr,
  input  logic           axi_wvalid,
  output logic           axi_wready,
  input  logic [31:0]    axi_wdata,
  input  logic [3:0]     axi_wstrb,
  output logic           axi_bvalid,
  input  logic           axi_bready,
  output logic [1:0]     axi_bresp,
  input  logic           axi_arvalid,
  output logic           axi_arready,
  input  logic [11:0]    axi_araddr,
  output logic           axi_rvalid,
  input  logic           axi_rready,
  output logic [31:0]    axi_rdata,
  output logic [1:0]     axi_rresp,
  output logic           axi_irq
);

  localparam int IW = $clog2(SB_DEPTH);
  localparam int CW = $clog2(SB_DEPTH + 1);

  // The chains are stitched after placement.
  assign scan_out = 8'd0;

  // ----------------------------------------------------------------
  // Resets and AXI clock
  // ----------------------------------------------------------------

  logic rst_q;
  logic l2_reset_q;
  logic axi_clk;
  logic axi_edge_next;

  l1d_reset_reg u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_q)
  );

  always_ff @(posedge clk) begin
    l2_reset_q <= ~rst_n;
  end

  assign l2_tx_reset = l2_reset_q;

  l1d_axi_clock u_axi_clock (
    .clk           (clk),
    .clk_axi_en    (clk_axi_en),
    .scan_en       (scan_en),
    .axi_clk       (axi_clk),
    .axi_edge_next (axi_edge_next)
  );

  // ----------------------------------------------------------------
  // Nets between the units
  // ----------------------------------------------------------------

  // retry
  logic           retry_now;
  logic           flush;
  logic           busy;
  logic           retry_done;
  logic           retry_forward;
  logic           retry_finish;
  logic           retry_drained;
  logic           rollback_event;
  logic           fatal_no_ckpt;
  logic           fatal_log;

  // AC
  logic           ac_valid;
  logic [3:0]     ac_op;
  logic [5:0]     ac_set;
  logic [2:0]     ac_qw;
  logic [1:0]     ac_way;
  logic [26:0]    ac_tag;
  logic           ac_ex;
  logic           ac_window;
  logic [26:0]    ac_real_tag;
  logic           ac_kill;

  // CMP
  logic           cmp_valid;
  logic [3:0]     cmp_op;
  logic [5:0]     cmp_set;
  logic [2:0]     cmp_qw;
  logic [1:0]     cmp_way;
  logic [26:0]    cmp_tag;
  logic           cmp_ex;
  logic           cmp_kill;
  logic           cmp_store;
  logic           hit;
  logic [1:0]     hit_way;
  logic [3:0]     hit_select;
  logic           hit_ex;
  logic           hit_changed;
  logic           hit_pinned;
  logic           victim_valid;
  logic [1:0]     victim_way;
  logic           victim_changed;
  logic [26:0]    victim_tag;
  logic           tag_parity_error;

  // window
  logic           win_pop;
  logic           win_pop_store;
  logic           win_pop_killed_load;
  logic           win_squash;
  logic           stall_clear;
  logic           stalled;
  logic           store_alloc;
  logic [15:0]    win_head_be;
  logic           win_head_empty;
  logic [127:0]   win_head_data;
  logic           ckpt_commit;
  logic           ckpt_accept;
  logic           ckpt_inflight_next;
  logic           front_miss;
  logic           front_miss_ex;
  logic           front_miss_done;

  // internal operations
  logic           int_want;
  logic [3:0]     int_op;
  logic [5:0]     int_set;
  logic [2:0]     int_qw;
  logic [1:0]     int_way;
  logic [26:0]    int_tag;
  logic           int_ex;
  logic           int_grant;

  // store buffer
  logic [3:0]     held_ways;
  logic           chk_load;
  logic           cor_load;
  logic [127:0]   fwd_data;
  logic [15:0]    fwd_mask;
  logic           head_valid;
  logic           head_ex;
  logic [1:0]     head_way;
  logic [26:0]    head_tag;
  logic [5:0]     head_set;
  logic [2:0]     head_qw;
  logic [15:0]    head_be;
  logic           head_low;
  logic           head_high;
  logic [127:0]   head_data;
  logic [IW-1:0]  head_index;
  logic [CW-1:0]  sb_occupied;
  logic [CW-1:0]  sb_unissued;
  logic [CW-1:0]  sb_unlanded;
  logic           line_clear_ex;
  logic           line_set_ex;
  logic           line_set_way;
  logic [1:0]     line_way;

  // store pipeline
  logic           store_issue;
  logic           store_log_full;
  logic           load_refused;
  logic           s1_valid;
  logic           s2_valid;
  logic           s3_valid;
  logic           s3_replay;
  logic           s3_writes_data;
  logic           s3_data_pending;
  logic           s3_writes_row;
  logic [1:0]     s3_way;
  logic [5:0]     s3_set;
  logic [2:0]     s3_qw;
  logic [127:0]   s3_qw_data;
  logic [255:0]   s3_row;
  logic           s3_grant;
  logic           fill_row_done;
  logic           issue_valid;
  logic [1:0]     issue_kind;
  logic [IW-1:0]  issue_index;
  logic [1:0]     issue_way;
  logic [5:0]     issue_set;
  logic [2:0]     issue_qw;
  logic [15:0]    issue_be;
  logic [127:0]   issue_data;
  logic [7:0]     issue_log_index0;
  logic [7:0]     issue_log_index1;
  logic           issue_inject_single;
  logic           issue_inject_double;
  logic           store_log_valid;
  logic [7:0]     store_log_index;
  logic [63:0]    store_log_data;
  logic [7:0]     store_log_check;
  logic [11:0]    store_log_location;
  logic           pin_valid;
  logic [5:0]     pin_set;
  logic [1:0]     pin_way;
  logic           land_valid;
  logic [IW-1:0]  land_index;
  logic           changed_valid;
  logic [5:0]     changed_set;
  logic [1:0]     changed_way;
  logic           store_single;
  logic           store_double;
  logic           replay_double;
  logic           store_pipe_idle;

  // fills
  logic           fill_valid;
  logic [1:0]     fill_way;
  logic [5:0]     fill_set;
  logic [2:0]     fill_qw;
  logic [127:0]   fill_data;
  logic           fill_grant;
  logic           fill_row_valid;
  logic           fill_row_bank;
  logic [5:0]     fill_row_set;
  logic [1:0]     fill_row_way;
  logic [63:0]    fill_row_check;
  logic           fill_row_issue;
  logic           inval_valid;
  logic [5:0]     inval_set;
  logic [1:0]     inval_way;
  logic           xi_block;
  logic           xi_held;
  logic           rollback_no_victim;
  logic           l2_idle;

  // log and registers
  logic [1:0]     log_reserve;
  logic [7:0]     log_store_count;
  logic           log_room_one;
  logic           log_room_two;
  logic [6:0]     log_reg_count;
  logic           log_thresh;
  logic           log_clear;
  logic           reg_log_valid;
  logic [5:0]     reg_log_number;
  logic [63:0]    reg_log_data;
  logic           reg_log_grant;
  logic           log_read_valid;
  logic [7:0]     log_read_index;
  logic [63:0]    log_read_data;
  logic [7:0]     log_read_check;
  logic           log_read_type;
  logic [11:0]    log_read_location;
  logic           log_read_parity_error;
  logic           replay_valid;
  logic [1:0]     replay_way;
  logic [5:0]     replay_set;
  logic [2:0]     replay_qw;
  logic           replay_dw;
  logic [63:0]    replay_data;
  logic [7:0]     replay_check;
  logic           replay_issue;
  logic           replay_write;
  logic [5:0]     replay_number;
  logic [63:0]    replay_reg_data;
  logic           stream_start;
  logic           stream_done;
  logic           update_idle;
  logic           all_written;

  // checkpoint
  logic           ckpt_pending;
  logic           ckpt_pending_next;
  logic           ckpt_store_block;
  logic           ckpt_clear;
  logic           ckpt_established;
  logic           ckpt_valid;
  logic           ckpt_valid_next;

  // responses and line reads
  logic           rsp_push;
  logic [127:0]   rsp_data;
  logic           rsp_err;
  logic           rsp_pop;
  logic           line_push;
  logic [127:0]   line_data;
  logic           load_single;
  logic           load_double;
  logic           line_double;

  // errors and control space
  logic           inject_load;
  logic           inject_line;
  logic           inject_store;
  logic           inject_replay;
  logic           inject_tag;
  logic           inject_double;
  logic           inject_load_taken;
  logic           inject_load_pending;
  logic           inject_line_taken;
  logic           inject_store_taken;
  logic           inject_replay_taken;
  logic           inject_tag_taken;
  logic           ckpt_req;
  logic           err_ce;
  logic           err_ue;
  logic           fatal;
  logic           ce_pulse;
  logic           ue_pulse;
  logic           fatal_pulse;
  logic           rollback_pulse;
  logic           inject_taken_pulse;
  logic [31:0]    status;
  logic           evt_ce;
  logic           evt_ue;
  logic           evt_fatal;
  logic           evt_rollback;
  logic           evt_inject_taken;
  logic           retry_pulse;
  logic           retry_start;
  logic [7:0]     ckpt_thresh;
  logic [15:0]    hold_limit;
  logic [1:0]     inject_mode;
  logic [2:0]     inject_target;

  // macros
  logic [7:0]     data_ce;
  logic [7:0]     data_we;
  logic [7:0]     data_addr [8];
  logic [127:0]   data_wdata;
  logic [127:0]   data_rdata [8];
  logic [1:0]     check_ce;
  logic [1:0]     check_we;
  logic [5:0]     check_addr [2];
  logic [255:0]   check_wdata;
  logic [255:0]   check_rdata [2];
  logic           tag_ce;
  logic           tag_we;
  logic [5:0]     tag_addr;
  logic [255:0]   tag_wdata;
  logic [255:0]   tag_rdata;
  logic           log_ce;
  logic           log_we;
  logic [7:0]     log_addr;
  logic [95:0]    log_wdata;
  logic [95:0]    log_rdata;
  logic           brf_ren;
  logic [5:0]     brf_raddr;
  logic [63:0]    brf_rdata;
  logic           brf_wen;
  logic [5:0]     brf_waddr;
  logic [63:0]    brf_wdata;

  assign store_pipe_idle = ~s1_valid & ~s2_valid & ~s3_valid;
  assign log_clear       = ckpt_clear | retry_finish;

  // ----------------------------------------------------------------
  // Request front and load pipeline
  // ----------------------------------------------------------------

  l1d_request #(
    .SB_DEPTH (SB_DEPTH),
    .CW       (CW)
  ) u_request (
    .clk                 (clk),
    .rst_n               (rst_q),
    .rst_n_next          (rst_n),
    .scan_en             (scan_en),
    .flush               (flush),
    .retry_now           (retry_now),
    .busy                (busy),
    .core_req_valid      (core_req_valid),
    .core_req_ready      (core_req_ready),
    .core_req_op         (core_req_op),
    .core_req_addr       (core_req_addr),
    .core_req_be         (core_req_be),
    .core_req_data       (core_req_data),
    .core_ra_addr        (core_ra_addr),
    .core_ra_kill        (core_ra_kill),
    .int_want            (int_want),
    .int_op              (int_op),
    .int_set             (int_set),
    .int_qw              (int_qw),
    .int_way             (int_way),
    .int_tag             (int_tag),
    .int_ex              (int_ex),
    .int_grant           (int_grant),
    .ac_valid            (ac_valid),
    .ac_op               (ac_op),
    .ac_set              (ac_set),
    .ac_qw               (ac_qw),
    .ac_way              (ac_way),
    .ac_tag              (ac_tag),
    .ac_ex               (ac_ex),
    .ac_window           (ac_window),
    .ac_real_tag         (ac_real_tag),
    .ac_kill             (ac_kill),
    .win_pop             (win_pop),
    .win_pop_store       (win_pop_store),
    .win_pop_killed_load (win_pop_killed_load),
    .win_squash          (win_squash),
    .stall_clear         (stall_clear),
    .store_alloc         (store_alloc),
    .win_head_be         (win_head_be),
    .win_head_empty      (win_head_empty),
    .win_head_data       (win_head_data),
    .sb_occupied         (sb_occupied),
    .rsp_pop             (rsp_pop),
    .load_refused        (load_refused),
    .stalled             (stalled),
    .ckpt_accept         (ckpt_accept),
    .ckpt_inflight_next  (ckpt_inflight_next)
  );

  l1d_load_pipe u_load_pipe (
    .clk                 (clk),
    .rst_n               (rst_q),
    .scan_en             (scan_en),
    .flush               (flush),
    .ac_valid            (ac_valid),
    .ac_op               (ac_op),
    .ac_set              (ac_set),
    .ac_qw               (ac_qw),
    .ac_way              (ac_way),
    .ac_ex               (ac_ex),
    .ac_window           (ac_window),
    .ac_real_tag         (ac_real_tag),
    .ac_kill             (ac_kill),
    .cmp_valid           (cmp_valid),
    .cmp_op              (cmp_op),
    .cmp_set             (cmp_set),
    .cmp_qw              (cmp_qw),
    .cmp_way             (cmp_way),
    .cmp_tag             (cmp_tag),
    .cmp_ex              (cmp_ex),
    .cmp_kill            (cmp_kill),
    .cmp_store           (cmp_store),
    .hit                 (hit),
    .hit_select          (hit_select),
    .data_rdata          (data_rdata),
    .check_rdata         (check_rdata),
    .win_head_empty      (win_head_empty),
    .stalled             (stalled),
    .ckpt_busy           (ckpt_pending),
    .front_miss_done     (front_miss_done),
    .win_pop             (win_pop),
    .win_pop_store       (win_pop_store),
    .win_pop_killed_load (win_pop_killed_load),
    .win_squash          (win_squash),
    .stall_clear         (stall_clear),
    .store_alloc         (store_alloc),
    .ckpt_commit         (ckpt_commit),
    .front_miss          (front_miss),
    .front_miss_ex       (front_miss_ex),
    .chk_load            (chk_load),
    .cor_load            (cor_load),
    .fwd_data            (fwd_data),
    .fwd_mask            (fwd_mask),
    .inject_load         (inject_load),
    .inject_line         (inject_line),
    .inject_double       (inject_double),
    .inject_load_taken   (inject_load_taken),
    .inject_load_pending (inject_load_pending),
    .inject_line_taken   (inject_line_taken),
    .rsp_push            (rsp_push),
    .rsp_data            (rsp_data),
    .rsp_err             (rsp_err),
    .line_push           (line_push),
    .line_data           (line_data),
    .err_single          (load_single),
    .err_double_load     (load_double),
    .err_double_line     (line_double)
  );

  l1d_resp_queue u_resp_queue (
    .clk            (clk),
    .rst_n          (rst_q),
    .rst_n_next     (rst_n),
    .scan_en        (scan_en),
    .clear          (retry_now | flush),
    .push           (rsp_push),
    .push_data      (rsp_data),
    .push_err       (rsp_err),
    .core_rsp_valid (core_rsp_valid),
    .core_rsp_ready (core_rsp_ready),
    .core_rsp_data  (core_rsp_data),
    .core_rsp_err   (core_rsp_err),
    .pop            (rsp_pop)
  );

  // ----------------------------------------------------------------
  // Directory
  // ----------------------------------------------------------------

  l1d_directory u_directory (
    .clk              (clk),
    .rst_n            (rst_q),
    .ac_valid         (ac_valid),
    .ac_op            (ac_op),
    .ac_set           (ac_set),
    .ac_way           (ac_way),
    .ac_tag           (ac_tag),
    .ac_ex            (ac_ex),
    .cmp_valid        (cmp_valid),
    .cmp_op           (cmp_op),
    .cmp_set          (cmp_set),
    .cmp_tag          (cmp_tag),
    .cmp_way          (cmp_way),
    .cmp_ex           (cmp_ex),
    .cmp_kill         (cmp_kill),
    .held_ways        (held_ways),
    .hit              (hit),
    .hit_way          (hit_way),
    .hit_select       (hit_select),
    .hit_ex           (hit_ex),
    .hit_changed      (hit_changed),
    .hit_pinned       (hit_pinned),
    .victim_valid     (victim_valid),
    .victim_way       (victim_way),
    .victim_changed   (victim_changed),
    .victim_tag       (victim_tag),
    .parity_error     (tag_parity_error),
    .inval_valid      (inval_valid),
    .inval_set        (inval_set),
    .inval_way        (inval_way),
    .changed_valid    (changed_valid),
    .changed_set      (changed_set),
    .changed_way      (changed_way),
    .pin_valid        (pin_valid),
    .pin_set          (pin_set),
    .pin_way          (pin_way),
    .pin_clear        (log_clear),
    .load_ue          (load_double),
    .retry_drained    (retry_drained),
    .inject_tag       (inject_tag),
    .inject_tag_taken (inject_tag_taken),
    .tag_ce           (tag_ce),
    .tag_we           (tag_we),
    .tag_addr         (tag_addr),
    .tag_wdata        (tag_wdata),
    .tag_rdata        (tag_rdata)
  );

  // ----------------------------------------------------------------
  // Store buffer, issue and store pipeline
  // ----------------------------------------------------------------

  l1d_store_buffer #(
    .DEPTH (SB_DEPTH)
  ) u_store_buffer (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .flush         (flush),
    .alloc_valid   (store_alloc),
    .alloc_tag     (cmp_tag),
    .alloc_set     (cmp_set),
    .alloc_qw      (cmp_qw),
    .alloc_way     (hit_way),
    .alloc_ex      (hit_ex),
    .alloc_be      (win_head_be),
    .alloc_data    (win_head_data),
    .ac_valid      (ac_valid),
    .ac_set        (ac_set),
    .ac_qw         (ac_qw),
    .cmp_store     (cmp_store),
    .cmp_set       (cmp_set),
    .cmp_qw        (cmp_qw),
    .cmp_valid     (cmp_valid),
    .cmp_tag       (cmp_tag),
    .line_clear_ex (line_clear_ex),
    .line_set_ex   (line_set_ex),
    .line_set_way  (line_set_way),
    .line_way      (line_way),
    .held_ways     (held_ways),
    .chk_valid     (chk_load),
    .cor_valid     (cor_load),
    .fwd_data      (fwd_data),
    .fwd_mask      (fwd_mask),
    .head_valid    (head_valid),
    .head_ex       (head_ex),
    .head_way      (head_way),
    .head_tag      (head_tag),
    .head_set      (head_set),
    .head_qw       (head_qw),
    .head_be       (head_be),
    .head_low      (head_low),
    .head_high     (head_high),
    .head_data     (head_data),
    .head_index    (head_index),
    .issue         (store_issue),
    .land          (land_valid),
    .land_index    (land_index),
    .occupied      (sb_occupied),
    .unissued      (sb_unissued),
    .unlanded      (sb_unlanded)
  );

  l1d_issue #(
    .IW (IW)
  ) u_issue (
    .ac_valid            (ac_valid),
    .ac_op               (ac_op),
    .ac_set              (ac_set),
    .ac_qw               (ac_qw),
    .s1_valid            (s1_valid),
    .s2_valid            (s2_valid),
    .s3_valid            (s3_valid),
    .s3_replay           (s3_replay),
    .s3_writes_data      (s3_writes_data),
    .s3_data_pending     (s3_data_pending),
    .s3_writes_row       (s3_writes_row),
    .s3_way              (s3_way),
    .s3_set              (s3_set),
    .s3_qw               (s3_qw),
    .s3_qw_data          (s3_qw_data),
    .s3_row              (s3_row),
    .s3_grant            (s3_grant),
    .fill_valid          (fill_valid),
    .fill_way            (fill_way),
    .fill_set            (fill_set),
    .fill_qw             (fill_qw),
    .fill_data           (fill_data),
    .fill_grant          (fill_grant),
    .replay_valid        (replay_valid),
    .replay_way          (replay_way),
    .replay_set          (replay_set),
    .replay_qw           (replay_qw),
    .replay_dw           (replay_dw),
    .replay_data         (replay_data),
    .replay_check        (replay_check),
    .replay_issue        (replay_issue),
    .fill_row_valid      (fill_row_valid),
    .fill_row_bank       (fill_row_bank),
    .fill_row_set        (fill_row_set),
    .fill_row_way        (fill_row_way),
    .fill_row_check      (fill_row_check),
    .fill_row_issue      (fill_row_issue),
    .head_valid          (head_valid),
    .head_ex             (head_ex),
    .head_way            (head_way),
    .head_set            (head_set),
    .head_qw             (head_qw),
    .head_be             (head_be),
    .head_low            (head_low),
    .head_high           (head_high),
    .head_data           (head_data),
    .head_index          (head_index),
    .store_enable        (~ckpt_store_block & ~xi_block & ~busy & ~flush),
    .store_issue         (store_issue),
    .store_log_full      (store_log_full),
    .load_refused        (load_refused),
    .log_store_count     (log_store_count),
    .log_room_one        (log_room_one),
    .log_room_two        (log_room_two),
    .log_reserve         (log_reserve),
    .inject_store        (inject_store),
    .inject_replay       (inject_replay),
    .inject_double       (inject_double),
    .inject_store_taken  (inject_store_taken),
    .inject_replay_taken (inject_replay_taken),
    .issue_valid         (issue_valid),
    .issue_kind          (issue_kind),
    .issue_index         (issue_index),
    .issue_way           (issue_way),
    .issue_set           (issue_set),
    .issue_qw            (issue_qw),
    .issue_be            (issue_be),
    .issue_data          (issue_data),
    .issue_log_index0    (issue_log_index0),
    .issue_log_index1    (issue_log_index1),
    .issue_inject_single (issue_inject_single),
    .issue_inject_double (issue_inject_double),
    .data_ce             (data_ce),
    .data_we             (data_we),
    .data_addr           (data_addr),
    .data_wdata          (data_wdata),
    .check_ce            (check_ce),
    .check_we            (check_we),
    .check_addr          (check_addr),
    .check_wdata         (check_wdata)
  );

  l1d_store_pipe #(
    .IW (IW)
  ) u_store_pipe (
    .clk                 (clk),
    .rst_n               (rst_q),
    .scan_en             (scan_en),
    .flush               (flush),
    .issue_valid         (issue_valid),
    .issue_kind          (issue_kind),
    .issue_index         (issue_index),
    .issue_way           (issue_way),
    .issue_set           (issue_set),
    .issue_qw            (issue_qw),
    .issue_be            (issue_be),
    .issue_data          (issue_data),
    .issue_log_index0    (issue_log_index0),
    .issue_log_index1    (issue_log_index1),
    .issue_inject_single (issue_inject_single),
    .issue_inject_double (issue_inject_double),
    .data_rdata          (data_rdata),
    .check_rdata         (check_rdata),
    .s3_grant            (s3_grant),
    .s1_valid            (s1_valid),
    .s2_valid            (s2_valid),
    .s3_valid            (s3_valid),
    .s3_replay           (s3_replay),
    .s3_writes_data      (s3_writes_data),
    .s3_data_pending     (s3_data_pending),
    .s3_way              (s3_way),
    .s3_set              (s3_set),
    .s3_qw               (s3_qw),
    .s3_qw_data          (s3_qw_data),
    .s3_row              (s3_row),
    .s3_writes_row       (s3_writes_row),
    .fill_row_done       (fill_row_done),
    .log_valid           (store_log_valid),
    .log_index           (store_log_index),
    .log_data            (store_log_data),
    .log_check           (store_log_check),
    .log_location        (store_log_location),
    .pin_valid           (pin_valid),
    .pin_set             (pin_set),
    .pin_way             (pin_way),
    .land_valid          (land_valid),
    .land_index          (land_index),
    .changed_valid       (changed_valid),
    .changed_set         (changed_set),
    .changed_way         (changed_way),
    .err_single          (store_single),
    .err_double          (store_double),
    .err_double_replay   (replay_double)
  );

  // ----------------------------------------------------------------
  // Undo log, backup registers, checkpoint and retry
  // ----------------------------------------------------------------

  l1d_undo_log u_undo_log (
    .clk               (clk),
    .rst_n             (rst_q),
    .scan_en           (scan_en),
    .clear             (log_clear),
    .store_reserve     (log_reserve),
    .store_valid       (store_log_valid),
    .store_index       (store_log_index),
    .store_data        (store_log_data),
    .store_check       (store_log_check),
    .store_location    (store_log_location),
    .reg_valid         (reg_log_valid),
    .reg_number        (reg_log_number),
    .reg_data          (reg_log_data),
    .reg_grant         (reg_log_grant),
    .read_valid        (log_read_valid),
    .read_index        (log_read_index),
    .read_data         (log_read_data),
    .read_check        (log_read_check),
    .read_type         (log_read_type),
    .read_location     (log_read_location),
    .read_parity_error (log_read_parity_error),
    .ckpt_thresh       (ckpt_thresh),
    .store_count       (log_store_count),
    .reg_count         (log_reg_count),
    .room_one          (log_room_one),
    .room_two          (log_room_two),
    .thresh_reached    (log_thresh),
    .log_ce            (log_ce),
    .log_we            (log_we),
    .log_addr          (log_addr),
    .log_wdata         (log_wdata),
    .log_rdata         (log_rdata)
  );

  l1d_backup_regs u_backup_regs (
    .clk             (clk),
    .rst_n           (rst_q),
    .rst_n_next      (rst_n),
    .scan_en         (scan_en),
    .retry_now       (retry_now),
    .busy            (busy),
    .ckpt_block      (ckpt_inflight_next | ckpt_pending_next),
    .ckpt_accept     (ckpt_accept),
    .ckpt_done       (ckpt_established),
    .flush           (flush),
    .logged_clear    (log_clear),
    .core_upd_valid  (core_upd_valid),
    .core_upd_ready  (core_upd_ready),
    .core_upd_data   (core_upd_data),
    .log_valid       (reg_log_valid),
    .log_number      (reg_log_number),
    .log_data        (reg_log_data),
    .log_grant       (reg_log_grant),
    .replay_write    (replay_write),
    .replay_number   (replay_number),
    .replay_data     (replay_reg_data),
    .stream_start    (stream_start),
    .stream_done     (stream_done),
    .core_rest_valid (core_rest_valid),
    .core_rest_ready (core_rest_ready),
    .core_rest_data  (core_rest_data),
    .idle            (update_idle),
    .all_written     (all_written),
    .brf_ren         (brf_ren),
    .brf_raddr       (brf_raddr),
    .brf_rdata       (brf_rdata),
    .brf_wen         (brf_wen),
    .brf_waddr       (brf_waddr),
    .brf_wdata       (brf_wdata)
  );

  l1d_checkpoint #(
    .CW (CW)
  ) u_checkpoint (
    .clk             (clk),
    .rst_n           (rst_q),
    .rst_n_next      (rst_n),
    .flush           (flush),
    .commit          (ckpt_commit),
    .sb_unissued     (sb_unissued),
    .sb_unlanded     (sb_unlanded),
    .store_issue     (store_issue),
    .store_land      (land_valid),
    .update_idle     (update_idle),
    .all_written     (all_written),
    .pending         (ckpt_pending),
    .pending_next    (ckpt_pending_next),
    .store_block     (ckpt_store_block),
    .clear           (ckpt_clear),
    .established     (ckpt_established),
    .ckpt_valid      (ckpt_valid),
    .ckpt_valid_next (ckpt_valid_next)
  );

  l1d_retry_seq u_retry_seq (
    .clk                   (clk),
    .rst_n                 (rst_q),
    .rst_n_next            (rst_n),
    .scan_en               (scan_en),
    .rty_req               (rty_req),
    .retry_start           (retry_start),
    .rollback_log_full     (store_log_full),
    .rollback_no_victim    (rollback_no_victim),
    .xi_held               (xi_held),
    .hold_limit            (hold_limit),
    .store_pipe_idle       (store_pipe_idle),
    .update_idle           (update_idle),
    .l2_idle               (l2_idle),
    .ckpt_valid            (ckpt_valid_next),
    .store_count           (log_store_count),
    .reg_count             (log_reg_count),
    .log_read_valid        (log_read_valid),
    .log_read_index        (log_read_index),
    .log_read_data         (log_read_data),
    .log_read_check        (log_read_check),
    .log_read_type         (log_read_type),
    .log_read_location     (log_read_location),
    .log_read_parity_error (log_read_parity_error),
    .replay_valid          (replay_valid),
    .replay_way            (replay_way),
    .replay_set            (replay_set),
    .replay_qw             (replay_qw),
    .replay_dw             (replay_dw),
    .replay_data           (replay_data),
    .replay_check          (replay_check),
    .replay_issue          (replay_issue),
    .replay_write          (replay_write),
    .replay_number         (replay_number),
    .replay_reg_data       (replay_reg_data),
    .stream_start          (stream_start),
    .stream_done           (stream_done),
    .retry_now             (retry_now),
    .flush                 (flush),
    .drained               (retry_drained),
    .busy                  (busy),
    .done                  (retry_done),
    .forward               (retry_forward),
    .finish                (retry_finish),
    .rollback_event        (rollback_event),
    .fatal_no_ckpt         (fatal_no_ckpt),
    .fatal_log             (fatal_log)
  );

  // ----------------------------------------------------------------
  // L2 interface
  // ----------------------------------------------------------------

  l1d_l2_if u_l2_if (
    .clk                (clk),
    .rst_n              (rst_q),
    .scan_en            (scan_en),
    .flush              (flush),
    .busy               (busy),
    .l2_tx_valid        (l2_tx_valid),
    .l2_tx_ready        (l2_tx_ready),
    .l2_tx_cmd          (l2_tx_cmd),
    .l2_tx_addr         (l2_tx_addr),
    .l2_tx_data         (l2_tx_data),
    .l2_rx_valid        (l2_rx_valid),
    .l2_rx_ready        (l2_rx_ready),
    .l2_rx_cmd          (l2_rx_cmd),
    .l2_rx_addr         (l2_rx_addr),
    .l2_rx_data         (l2_rx_data),
    .front_miss         (front_miss),
    .front_tag          (cmp_tag),
    .front_set          (cmp_set),
    .front_ex           (front_miss_ex),
    .front_miss_done    (front_miss_done),
    .head_valid         (head_valid),
    .head_ex            (head_ex),
    .head_tag           (head_tag),
    .head_set           (head_set),
    .int_want           (int_want),
    .int_op             (int_op),
    .int_set            (int_set),
    .int_qw             (int_qw),
    .int_way            (int_way),
    .int_tag            (int_tag),
    .int_ex             (int_ex),
    .int_grant          (int_grant),
    .cmp_valid          (cmp_valid),
    .cmp_op             (cmp_op),
    .cmp_way            (cmp_way),
    .cmp_ex             (cmp_ex),
    .hit                (hit),
    .hit_way            (hit_way),
    .hit_ex             (hit_ex),
    .hit_changed        (hit_changed),
    .hit_pinned         (hit_pinned),
    .victim_valid       (victim_valid),
    .victim_way         (victim_way),
    .victim_changed     (victim_changed),
    .victim_tag         (victim_tag),
    .line_clear_ex      (line_clear_ex),
    .line_set_ex        (line_set_ex),
    .line_set_way       (line_set_way),
    .line_way           (line_way),
    .line_push          (line_push),
    .line_data          (line_data),
    .inval_valid        (inval_valid),
    .inval_set          (inval_set),
    .inval_way          (inval_way),
    .fill_valid         (fill_valid),
    .fill_way           (fill_way),
    .fill_set           (fill_set),
    .fill_qw            (fill_qw),
    .fill_data          (fill_data),
    .fill_grant         (fill_grant),
    .fill_row_valid     (fill_row_valid),
    .fill_row_bank      (fill_row_bank),
    .fill_row_set       (fill_row_set),
    .fill_row_way       (fill_row_way),
    .fill_row_check     (fill_row_check),
    .fill_row_issue     (fill_row_issue),
    .fill_row_done      (fill_row_done),
    .window_pop         (win_pop),
    .store_issue        (store_issue),
    .store_pipe_idle    (store_pipe_idle),
    .pins_cleared       (log_clear),
    .xi_block           (xi_block),
    .xi_held            (xi_held),
    .rollback_no_victim (rollback_no_victim),
    .idle               (l2_idle)
  );

  // ----------------------------------------------------------------
  // Errors, status and control space
  // ----------------------------------------------------------------

  l1d_errors u_errors (
    .clk                (clk),
    .rst_n              (rst_q),
    .rst_n_next         (rst_n),
    .inject_mode        (inject_mode),
    .inject_target      (inject_target),
    .evt_inject_taken   (evt_inject_taken),
    .axi_edge_next      (axi_edge_next),
    .inject_load        (inject_load),
    .inject_line        (inject_line),
    .inject_store       (inject_store),
    .inject_replay      (inject_replay),
    .inject_tag         (inject_tag),
    .inject_double      (inject_double),
    .taken_load         (inject_load_taken),
    .load_pending       (inject_load_pending),
    .taken_line         (inject_line_taken),
    .taken_store        (inject_store_taken),
    .taken_replay       (inject_replay_taken),
    .taken_tag          (inject_tag_taken),
    .single_load        (load_single),
    .single_store       (store_single),
    .double_load        (load_double),
    .double_store       (store_double),
    .double_replay      (replay_double),
    .double_line        (line_double),
    .tag_parity         (tag_parity_error),
    .log_parity         (fatal_log),
    .no_checkpoint      (fatal_no_ckpt),
    .rollback           (rollback_event),
    .busy               (busy),
    .thresh_reached     (log_thresh),
    .ckpt_valid         (ckpt_valid),
    .xi_held            (xi_held),
    .log_store          (log_store_count),
    .log_reg            (log_reg_count),
    .rty_ckpt_req       (ckpt_req),
    .rty_err_ce         (err_ce),
    .rty_err_ue         (err_ue),
    .rty_fatal          (fatal),
    .ce_pulse           (ce_pulse),
    .ue_pulse           (ue_pulse),
    .fatal_pulse        (fatal_pulse),
    .rollback_pulse     (rollback_pulse),
    .inject_taken_pulse (inject_taken_pulse),
    .status             (status)
  );

  assign rty_busy      = busy;
  assign rty_done      = retry_done;
  assign rty_fwd       = retry_forward;
  assign rty_ckpt_req  = ckpt_req;
  assign rty_ckpt_done = ckpt_established;
  assign rty_err_ce    = err_ce;
  assign rty_err_ue    = err_ue;
  assign rty_fatal     = fatal;

  l1d_axi_xfer u_axi_xfer (
    .clk                (clk),
    .rst_n              (rst_q),
    .axi_edge_next      (axi_edge_next),
    .ce_pulse           (ce_pulse),
    .ue_pulse           (ue_pulse),
    .fatal_pulse        (fatal_pulse),
    .rollback_pulse     (rollback_pulse),
    .inject_taken_pulse (inject_taken_pulse),
    .evt_ce             (evt_ce),
    .evt_ue             (evt_ue),
    .evt_fatal          (evt_fatal),
    .evt_rollback       (evt_rollback),
    .evt_inject_taken   (evt_inject_taken),
    .retry_pulse        (retry_pulse),
    .retry_start        (retry_start)
  );

  l1d_axi_regs u_axi_regs (
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_n),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_irq          (axi_irq),
    .status           (status),
    .evt_ce           (evt_ce),
    .evt_ue           (evt_ue),
    .evt_fatal        (evt_fatal),
    .evt_rollback     (evt_rollback),
    .evt_inject_taken (evt_inject_taken),
    .ckpt_thresh      (ckpt_thresh),
    .hold_limit       (hold_limit),
    .inject_mode      (inject_mode),
    .inject_target    (inject_target),
    .retry_pulse      (retry_pulse)
  );

  // ----------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------

  l1d_sram_256x128 u_data_w0_b0 (
    .clk   (clk),
    .ce    (data_ce[0]),
    .we    (data_we[0]),
    .addr  (data_addr[0]),
    .wdata (data_wdata),
    .rdata (data_rdata[0])
  );

  l1d_sram_256x128 u_data_w0_b1 (
    .clk   (clk),
    .ce    (data_ce[1]),
    .we    (data_we[1]),
    .addr  (data_addr[1]),
    .wdata (data_wdata),
    .rdata (data_rdata[1])
  );

  l1d_sram_256x128 u_data_w1_b0 (
    .clk   (clk),
    .ce    (data_ce[2]),
    .we    (data_we[2]),
    .addr  (data_addr[2]),
    .wdata (data_wdata),
    .rdata (data_rdata[2])
  );

  l1d_sram_256x128 u_data_w1_b1 (
    .clk   (clk),
    .ce    (data_ce[3]),
    .we    (data_we[3]),
    .addr  (data_addr[3]),
    .wdata (data_wdata),
    .rdata (data_rdata[3])
  );

  l1d_sram_256x128 u_data_w2_b0 (
    .clk   (clk),
    .ce    (data_ce[4]),
    .we    (data_we[4]),
    .addr  (data_addr[4]),
    .wdata (data_wdata),
    .rdata (data_rdata[4])
  );

  l1d_sram_256x128 u_data_w2_b1 (
    .clk   (clk),
    .ce    (data_ce[5]),
    .we    (data_we[5]),
    .addr  (data_addr[5]),
    .wdata (data_wdata),
    .rdata (data_rdata[5])
  );

  l1d_sram_256x128 u_data_w3_b0 (
    .clk   (clk),
    .ce    (data_ce[6]),
    .we    (data_we[6]),
    .addr  (data_addr[6]),
    .wdata (data_wdata),
    .rdata (data_rdata[6])
  );

  l1d_sram_256x128 u_data_w3_b1 (
    .clk   (clk),
    .ce    (data_ce[7]),
    .we    (data_we[7]),
    .addr  (data_addr[7]),
    .wdata (data_wdata),
    .rdata (data_rdata[7])
  );

  l1d_sram_64x256 u_check_b0 (
    .clk   (clk),
    .ce    (check_ce[0]),
    .we    (check_we[0]),
    .addr  (check_addr[0]),
    .wdata (check_wdata),
    .rdata (check_rdata[0])
  );

  l1d_sram_64x256 u_check_b1 (
    .clk   (clk),
    .ce    (check_ce[1]),
    .we    (check_we[1]),
    .addr  (check_addr[1]),
    .wdata (check_wdata),
    .rdata (check_rdata[1])
  );

  l1d_sram_64x256 u_tag (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  l1d_sram_256x32 u_log_0 (
    .clk   (clk),
    .ce    (log_ce),
    .we    (log_we),
    .addr  (log_addr),
    .wdata (log_wdata[31:0]),
    .rdata (log_rdata[31:0])
  );

  l1d_sram_256x32 u_log_1 (
    .clk   (clk),
    .ce    (log_ce),
    .we    (log_we),
    .addr  (log_addr),
    .wdata (log_wdata[63:32]),
    .rdata (log_rdata[63:32])
  );

  l1d_sram_256x32 u_log_2 (
    .clk   (clk),
    .ce    (log_ce),
    .we    (log_we),
    .addr  (log_addr),
    .wdata (log_wdata[95:64]),
    .rdata (log_rdata[95:64])
  );

  l1d_regfile_64x64 u_brf (
    .clk   (clk),
    .ren   (brf_ren),
    .raddr (brf_raddr),
    .rdata (brf_rdata),
    .wen   (brf_wen),
    .waddr (brf_waddr),
    .wdata (brf_wdata)
  );

endmodule
