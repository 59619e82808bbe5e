// ------------------------------------------------------------------
// l1d_request.sv   Request register, replay window and ready
// ------------------------------------------------------------------

module l1d_request
  import l1d_pkg::*;
#(
  parameter int SB_DEPTH = 16,
  parameter int CW       = 5
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           rst_n_next,
  input  logic           scan_en,
  input  logic           flush,
  input  logic           retry_now,
  input  logic           busy,

  // core request port
  input  logic           core_req_valid,
  output logic           core_req_ready,
  input  logic [1:0]     core_req_op,
  input  logic [12:4]    core_req_addr,
  input  logic [15:0]    core_req_be,
  input  logic [127:0]   core_req_data,
  input  logic [39:13]   core_ra_addr,
  input  logic           core_ra_kill,

  // internal operations
  input  logic           int_want,
  input  logic [3:0]     int_op,
  input  logic [5:0]     int_set,
  input  logic [2:0]     int_qw,
  input  logic [1:0]     int_way,
  input  logic [26:0]    int_tag,
  input  logic           int_ex,
  output logic           int_grant,

  // AC register
  output logic           ac_valid,
  output logic [3:0]     ac_op,
  output logic [5:0]     ac_set,
  output logic [2:0]     ac_qw,
  output logic [1:0]     ac_way,
  output logic [26:0]    ac_tag,
  output logic           ac_ex,
  output logic           ac_window,
  output logic [26:0]    ac_real_tag,
  output logic           ac_kill,

  // CMP feedback
  input  logic           win_pop,
  input  logic           win_pop_store,
  input  logic           win_pop_killed_load,
  input  logic           win_squash,
  input  logic           stall_clear,
  input  logic           store_alloc,
  output logic [15:0]    win_head_be,
  output logic           win_head_empty,
  output logic [127:0]   win_head_data,

  // occupancy elsewhere
  input  logic [CW-1:0]  sb_occupied,
  input  logic           rsp_pop,
  input  logic           load_refused,

  output logic           stalled,
  output logic           ckpt_accept,
  output logic           ckpt_inflight_next
);

  localparam int WIN = 4;

  // ----------------------------------------------------------------
  // Acceptance and AC sources
  // ----------------------------------------------------------------

  logic          ready_q;
  logic          accept;
  logic          accept_window;
  logic          replay_waiting;
  logic          replay_inject;
  logic [2:0]    count;
  logic          stall_q;
  logic          lookup_in_ac;

  // The pointers carry one bit above the slot index. A miss stops the port
  // a cycle late, so the window can hold four requests, and a full window
  // must not read as an empty one.
  logic [2:0]    head;
  logic [2:0]    tail;
  logic [2:0]    replay_ptr;

  assign accept         = core_req_valid & core_req_ready;
  assign accept_window  = accept & (core_req_op != REQ_RESERVED);
  assign int_grant      = int_want & ~accept;
  assign replay_waiting = ~accept & ~int_grant & ~stall_q & ~flush & (replay_ptr != tail) & ~lookup_in_ac;
  assign replay_inject  = replay_waiting & ~win_squash;

  // A replay waits while a miss lookup is in AC. A store behind the lookup
  // would hit the chosen victim, still valid in its CMP cycle, after the
  // held-way mask was taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_in_ac <= 1'b0;
    end
    else begin
      lookup_in_ac <= int_grant & (int_op == OP_LOOKUP);
    end
  end

  // ----------------------------------------------------------------
  // Window of requests between acceptance and CMP
  // ----------------------------------------------------------------

  logic [1:0]   win_op    [WIN];
  logic [5:0]   win_set   [WIN];
  logic [2:0]   win_qw    [WIN];
  logic [15:0]  win_be    [WIN];
  logic         win_empty [WIN];
  logic [127:0] win_data  [WIN];
  logic [26:0]  win_ra    [WIN];
  logic         win_kill  [WIN];
  logic         ra_pending;
  logic [1:0]   ra_slot;

  for (genvar i = 0; i < WIN; i++) begin : g_window
    logic push_clk;
    logic ra_clk;

    l1d_clock_gate u_push_gate (
      .clk         (clk),
      .enable      (accept_window && tail[1:0] == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (push_clk)
    );

    l1d_clock_gate u_ra_gate (
      .clk         (clk),
      .enable      (ra_pending && ra_slot == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (ra_clk)
    );

    logic [1:0]   op_q;
    logic [5:0]   set_q;
    logic [2:0]   qw_q;
    logic [15:0]  be_q;
    logic         empty_q;
    logic [127:0] data_q;
    logic [26:0]  ra_q;
    logic         kill_q;

    always_ff @(posedge push_clk) begin
      op_q    <= core_req_op;
      set_q   <= core_req_addr[12:7];
      qw_q    <= core_req_addr[6:4];
      be_q    <= core_req_be;
      empty_q <= core_req_be == 16'd0;
      data_q  <= core_req_data;
    end

    always_ff @(posedge ra_clk) begin
      ra_q   <= core_ra_addr;
      kill_q <= core_ra_kill;
    end

    assign win_op[i]    = op_q;
    assign win_set[i]   = set_q;
    assign win_qw[i]    = qw_q;
    assign win_be[i]    = be_q;
    assign win_empty[i] = empty_q;
    assign win_data[i]  = data_q;
    assign win_ra[i]    = ra_q;
    assign win_kill[i]  = kill_q;
  end

  assign win_head_be    = win_be[head[1:0]];
  assign win_head_data  = win_data[head[1:0]];
  assign win_head_empty = win_empty[head[1:0]];

  logic [2:0] count_next;
  logic [2:0] tail_next;
  logic [2:0] replay_next;

  // A request taken while the pipeline is stalled stays in the window and
  // enters AC with the replay.
  logic accept_enter;

  assign accept_enter = accept_window & ~stall_q;

  always_comb begin
    count_next  = count + 3'(accept_window) - 3'(win_pop);
    tail_next   = tail + 3'(accept_window);
    replay_next = replay_ptr + 3'(accept_enter) + 3'(replay_inject);
    if (win_squash) begin
      replay_next = head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head       <= 3'd0;
      tail       <= 3'd0;
      replay_ptr <= 3'd0;
      count      <= 3'd0;
      ra_pending <= 1'b0;
      ra_slot    <= 2'd0;
    end
    else begin
      head       <= head + 3'(win_pop);
      tail       <= tail_next;
      replay_ptr <= replay_next;
      count      <= count_next;
      ra_pending <= accept_window;
      ra_slot    <= tail[1:0];
    end
  end

  // ----------------------------------------------------------------
  // AC register
  // ----------------------------------------------------------------

  logic       ac_fresh;
  logic [1:0] ac_index;

  // An internal operation is granted during a flush as well. The tag read
  // and write of an XI or a fill must reach AC in consecutive cycles, and
  // the retry waits for the XI in progress to finish.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ac_valid  <= 1'b0;
      ac_window <= 1'b0;
      ac_fresh  <= 1'b0;
    end
    else begin
      ac_valid  <= ((accept_enter | replay_inject) & ~win_squash) | int_grant;
      ac_window <= accept_enter | replay_inject;
      ac_fresh  <= accept_enter;
    end
  end

  // The request fields go straight from the port to this register.
  logic ac_clk;

  l1d_clock_gate u_ac_gate (
    .clk         (clk),
    .enable      (accept_window | replay_inject | int_grant),
    .test_enable (scan_en),
    .gated_clk   (ac_clk)
  );

  always_ff @(posedge ac_clk) begin
    if (accept_window) begin
      ac_op    <= {2'd0, core_req_op};
      ac_set   <= core_req_addr[12:7];
      ac_qw    <= core_req_addr[6:4];
      ac_way   <= 2'd0;
      ac_tag   <= 27'd0;
      ac_ex    <= 1'b0;
      ac_index <= tail[1:0];
    end
    else if (int_grant) begin
      ac_op    <= int_op;
      ac_set   <= int_set;
      ac_qw    <= int_qw;
      ac_way   <= int_way;
      ac_tag   <= int_tag;
      ac_ex    <= int_ex;
      ac_index <= 2'd0;
    end
    else begin
      ac_op    <= {2'd0, win_op[replay_ptr[1:0]]};
      ac_set   <= win_set[replay_ptr[1:0]];
      ac_qw    <= win_qw[replay_ptr[1:0]];
      ac_way   <= 2'd0;
      ac_tag   <= 27'd0;
      ac_ex    <= 1'b0;
      ac_index <= replay_ptr[1:0];
    end
  end

  // real address for CMP: from the port for a new request, from the
  // window for a replay, from the operation itself otherwise
  always_comb begin
    if (ac_fresh) begin
      ac_real_tag = core_ra_addr;
      ac_kill     = core_ra_kill & (ac_op != OP_CKPT);
    end
    else if (ac_window) begin
      ac_real_tag = win_ra[ac_index];
      ac_kill     = win_kill[ac_index] & (ac_op != OP_CKPT);
    end
    else begin
      ac_real_tag = ac_tag;
      ac_kill     = 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Stall after a miss or a second checkpoint
  // ----------------------------------------------------------------

  logic stall_next;

  assign stall_next = (stall_q & ~stall_clear) | win_squash;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stall_q <= 1'b0;
    end
    else begin
      stall_q <= stall_next;
    end
  end

  assign stalled = stall_q;

  // ----------------------------------------------------------------
  // Credits
  // ----------------------------------------------------------------

  // Every accepted load holds a slot of the six-entry response queue
  // until its response is taken.
  logic [2:0]    load_credits;
  logic [2:0]    load_credits_next;
  logic [CW-1:0] window_stores;
  logic [CW-1:0] window_stores_next;
  logic [2:0]    window_ckpts;
  logic [2:0]    window_ckpts_next;
  logic          accept_load;
  logic          accept_store;
  logic          accept_ckpt;
  logic          pop_ckpt;

  assign accept_load  = accept & (core_req_op == REQ_LOAD);
  assign accept_store = accept & (core_req_op == REQ_STORE);
  assign accept_ckpt  = accept & (core_req_op == REQ_CKPT);
  assign pop_ckpt     = win_pop & (win_op[head[1:0]] == REQ_CKPT);

  assign load_credits_next  = load_credits + 3'(accept_load) - 3'(rsp_pop) - 3'(win_pop_killed_load);
  assign window_stores_next = window_stores + CW'(accept_store) - CW'(win_pop_store);
  assign window_ckpts_next  = window_ckpts + 3'(accept_ckpt) - 3'(pop_ckpt);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      load_credits  <= 3'd0;
      window_stores <= '0;
      window_ckpts  <= 3'd0;
    end
    else begin
      load_credits  <= load_credits_next;
      window_stores <= window_stores_next;
      window_ckpts  <= window_ckpts_next;
    end
  end

  assign ckpt_inflight_next = (window_ckpts_next != 3'd0) & ~retry_now & ~flush;
  assign ckpt_accept        = accept_ckpt;

  // ----------------------------------------------------------------
  // Load yield
  // ----------------------------------------------------------------

  // LOAD_YIELD cycles in a row in which a store or fill access is refused
  // for the read in AC take ready low for one cycle, so that the AC slot
  // after it holds no load. Store and fill accesses share one count, so
  // that yields are at least LOAD_YIELD cycles apart.
  localparam int YW = $clog2(LOAD_YIELD);

  logic [YW-1:0] refused_cycles;
  logic          refused_last;
  logic          load_yield;

  assign refused_last = load_refused & (refused_cycles == YW'(LOAD_YIELD - 1));

  always_ff @(posedge clk) begin
    if (!rst_n || !load_refused || refused_last) begin
      refused_cycles <= '0;
    end
    else begin
      refused_cycles <= refused_cycles + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_yield <= 1'b0;
    end
    else begin
      load_yield <= refused_last;
    end
  end

  // ----------------------------------------------------------------
  // Ready
  // ----------------------------------------------------------------

  // Ready is decided without the compare of this cycle. A miss or a held
  // checkpoint stops the port one cycle later through stall_q, and the
  // request taken in that cycle fills the fourth window entry. Counts
  // leave out the CMP request, as if it stayed in the window, and a
  // store that leaves it is counted once, in the window or in the buffer.
  logic [2:0]    replay_ready;
  logic [2:0]    count_ready;
  logic [2:0]    load_credits_ready;
  logic [CW:0]   stores_total;
  logic          store_room;
  logic          load_room;
  logic          ready_next;

  assign replay_ready       = replay_ptr + 3'(accept_window) + 3'(replay_waiting);
  assign count_ready        = count + 3'(accept_window);
  assign load_credits_ready = load_credits + 3'(accept_load) - 3'(rsp_pop) - 3'(win_pop_killed_load);
  assign stores_total       = {1'b0, sb_occupied} + {1'b0, window_stores} + (CW+1)'(accept_store);
  assign store_room         = stores_total < (CW+1)'(SB_DEPTH);
  assign load_room          = load_credits_ready < 3'd6;

  assign ready_next = ~retry_now & ~busy & ~flush & ~stall_q & (replay_ready == tail_next)
                    & ~int_want & ~load_yield & store_room & load_room & (count_ready <= 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end
    else begin
      ready_q <= ready_next;
    end

    // The port flops clear at the first edge that samples rst_n low, one
    // edge ahead of rst_n, so the outputs need no gate with the reset.
    if (!rst_n_next) begin
      ready_q <= 1'b0;
    end
  end

  assign core_req_ready = ready_q;

endmodule
