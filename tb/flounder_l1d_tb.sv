// ------------------------------------------------------------------
// flounder_l1d_tb.sv   Self-checking top-level testbench
// ------------------------------------------------------------------

module flounder_l1d_tb;
  import l1d_tb_pkg::*;

  // ----------------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------------

  real         period_ns = 1.111;
  string       test_name = "workload";
  int unsigned seed = 1;
  longint      cycle_limit = 60000;

  l1d_random   rng = new(1, 1);

  // ----------------------------------------------------------------
  // Clock, clock enable and resets
  // ----------------------------------------------------------------

  logic clk = 1'b0;
  logic clk_axi_en = 1'b1;
  logic chip_axi_phase = 1'b1;
  logic chip_axi_edge_next = 1'b0;
  logic block_axi_edge_next = 1'b0;
  bit   axi_usual_phase = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  // Edges are placed from absolute times, so the mean period is exact at 1 ps resolution.
  initial begin
    longint toggles;
    toggles = 0;
    forever begin
      #((toggles + 1) * period_ns / 2.0 - $realtime);
      clk = !clk;
      toggles++;
    end
  end

  // The chip's AXI clock rises at every second core edge. The master runs on it, and clk_axi_en is 1 in the
  // core cycle that ends one edge before each of its rising edges, so that axi_clk rises with it. With
  // +axi_phase=usual, clk_axi_en is 1 in the cycle that ends at the chip's edge instead, one cycle late.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    chip_axi_edge_next <= chip_axi_phase;
    block_axi_edge_next <= clk_axi_en;
  end

  always @(negedge clk) begin
    chip_axi_phase <= !chip_axi_phase;
    clk_axi_en <= axi_usual_phase ? chip_axi_phase : !chip_axi_phase;
  end

  // ----------------------------------------------------------------
  // Design and bench components
  // ----------------------------------------------------------------

  logic         core_req_valid;
  logic         core_req_ready;
  logic [1:0]   core_req_op;
  logic [12:4]  core_req_addr;
  logic [15:0]  core_req_be;
  logic [127:0] core_req_data;
  logic [39:13] core_ra_addr;
  logic         core_ra_kill;
  logic         core_rsp_valid;
  logic         core_rsp_ready;
  logic [127:0] core_rsp_data;
  logic         core_rsp_err;
  logic         core_upd_valid;
  logic         core_upd_ready;
  logic [69:0]  core_upd_data;
  logic         core_rest_valid;
  logic         core_rest_ready;
  logic [69:0]  core_rest_data;
  logic         rty_req;
  logic         rty_busy;
  logic         rty_done;
  logic         rty_fwd;
  logic         rty_ckpt_req;
  logic         rty_ckpt_done;
  logic         rty_err_ce;
  logic         rty_err_ue;
  logic         rty_fatal;
  logic         l2_tx_valid;
  logic         l2_tx_ready;
  logic [2:0]   l2_tx_cmd;
  logic [39:7]  l2_tx_addr;
  logic [127:0] l2_tx_data;
  logic         l2_tx_reset;
  logic         l2_rx_valid;
  logic         l2_rx_ready;
  logic [2:0]   l2_rx_cmd;
  logic [39:7]  l2_rx_addr;
  logic [127:0] l2_rx_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_irq;

  flounder_l1d dut (
    .clk             (clk),
    .clk_axi_en      (clk_axi_en),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .core_req_valid  (core_req_valid),
    .core_req_ready  (core_req_ready),
    .core_req_op     (core_req_op),
    .core_req_addr   (core_req_addr),
    .core_req_be     (core_req_be),
    .core_req_data   (core_req_data),
    .core_ra_addr    (core_ra_addr),
    .core_ra_kill    (core_ra_kill),
    .core_rsp_valid  (core_rsp_valid),
    .core_rsp_ready  (core_rsp_ready),
    .core_rsp_data   (core_rsp_data),
    .core_rsp_err    (core_rsp_err),
    .core_upd_valid  (core_upd_valid),
    .core_upd_ready  (core_upd_ready),
    .core_upd_data   (core_upd_data),
    .core_rest_valid (core_rest_valid),
    .core_rest_ready (core_rest_ready),
    .core_rest_data  (core_rest_data),
    .rty_req         (rty_req),
    .rty_busy        (rty_busy),
    .rty_done        (rty_done),
    .rty_fwd         (rty_fwd),
    .rty_ckpt_req    (rty_ckpt_req),
    .rty_ckpt_done   (rty_ckpt_done),
    .rty_err_ce      (rty_err_ce),
    .rty_err_ue      (rty_err_ue),
    .rty_fatal       (rty_fatal),
    .l2_tx_valid     (l2_tx_valid),
    .l2_tx_ready     (l2_tx_ready),
    .l2_tx_cmd       (l2_tx_cmd),
    .l2_tx_addr      (l2_tx_addr),
    .l2_tx_data      (l2_tx_data),
    .l2_tx_reset     (l2_tx_reset),
    .l2_rx_valid     (l2_rx_valid),
    .l2_rx_ready     (l2_rx_ready),
    .l2_rx_cmd       (l2_rx_cmd),
    .l2_rx_addr      (l2_rx_addr),
    .l2_rx_data      (l2_rx_data),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_irq         (axi_irq)
  );

  l1d_core_driver u_core (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_req_valid  (core_req_valid),
    .core_req_ready  (core_req_ready),
    .core_req_op     (core_req_op),
    .core_req_addr   (core_req_addr),
    .core_req_be     (core_req_be),
    .core_req_data   (core_req_data),
    .core_ra_addr    (core_ra_addr),
    .core_ra_kill    (core_ra_kill),
    .core_rsp_valid  (core_rsp_valid),
    .core_rsp_ready  (core_rsp_ready),
    .core_upd_valid  (core_upd_valid),
    .core_upd_ready  (core_upd_ready),
    .core_upd_data   (core_upd_data),
    .core_rest_valid (core_rest_valid),
    .core_rest_ready (core_rest_ready),
    .rty_req         (rty_req),
    .rty_busy        (rty_busy),
    .rty_ckpt_done   (rty_ckpt_done)
  );

  l1d_l2_model u_l2 (
    .clk         (clk),
    .l2_tx_valid (l2_tx_valid),
    .l2_tx_ready (l2_tx_ready),
    .l2_tx_cmd   (l2_tx_cmd),
    .l2_tx_addr  (l2_tx_addr),
    .l2_tx_data  (l2_tx_data),
    .l2_tx_reset (l2_tx_reset),
    .l2_rx_valid (l2_rx_valid),
    .l2_rx_ready (l2_rx_ready),
    .l2_rx_cmd   (l2_rx_cmd),
    .l2_rx_addr  (l2_rx_addr),
    .l2_rx_data  (l2_rx_data)
  );

  l1d_axi_driver u_axi (
    .clk           (clk),
    .axi_edge_next (chip_axi_edge_next),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp)
  );

  l1d_ref_model u_model (
    .clk             (clk),
    .axi_edge_next   (chip_axi_edge_next),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .core_req_valid  (core_req_valid),
    .core_req_ready  (core_req_ready),
    .core_req_op     (core_req_op),
    .core_req_addr   (core_req_addr),
    .core_req_be     (core_req_be),
    .core_req_data   (core_req_data),
    .core_ra_addr    (core_ra_addr),
    .core_ra_kill    (core_ra_kill),
    .core_rsp_valid  (core_rsp_valid),
    .core_rsp_ready  (core_rsp_ready),
    .core_rsp_data   (core_rsp_data),
    .core_rsp_err    (core_rsp_err),
    .core_upd_valid  (core_upd_valid),
    .core_upd_ready  (core_upd_ready),
    .core_upd_data   (core_upd_data),
    .core_rest_valid (core_rest_valid),
    .core_rest_ready (core_rest_ready),
    .core_rest_data  (core_rest_data),
    .rty_req         (rty_req),
    .rty_busy        (rty_busy),
    .rty_done        (rty_done),
    .rty_fwd         (rty_fwd),
    .rty_ckpt_req    (rty_ckpt_req),
    .rty_ckpt_done   (rty_ckpt_done),
    .rty_err_ce      (rty_err_ce),
    .rty_err_ue      (rty_err_ue),
    .rty_fatal       (rty_fatal),
    .l2_tx_valid     (l2_tx_valid),
    .l2_tx_ready     (l2_tx_ready),
    .l2_tx_cmd       (l2_tx_cmd),
    .l2_tx_addr      (l2_tx_addr),
    .l2_tx_data      (l2_tx_data),
    .l2_tx_reset     (l2_tx_reset),
    .l2_rx_valid     (l2_rx_valid),
    .l2_rx_ready     (l2_rx_ready),
    .l2_rx_cmd       (l2_rx_cmd),
    .l2_rx_addr      (l2_rx_addr),
    .l2_rx_data      (l2_rx_data),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_irq         (axi_irq)
  );

  // ----------------------------------------------------------------
  // AXI handshakes on both clocks
  // ----------------------------------------------------------------

  // Each channel is counted at the edges of axi_clk, as clk_axi_en places them, and at the edges of the
  // chip's AXI clock, where the master sees it. A write taken twice by the block shows as a difference.
  int     block_fires[5] = '{default: 0};
  int     chip_fires[5] = '{default: 0};
  longint aw_fire_cycle = -1;
  longint w_fire_cycle = -1;
  bit     fires_reported[5] = '{default: 1'b0};
  string  channel_names[5] = '{"write address", "write data", "write response", "read address", "read data"};

  always @(posedge clk) begin
    bit fires[5];
    fires[0] = axi_awvalid && axi_awready;
    fires[1] = axi_wvalid && axi_wready;
    fires[2] = axi_bvalid && axi_bready;
    fires[3] = axi_arvalid && axi_arready;
    fires[4] = axi_rvalid && axi_rready;
    for (int i = 0; i < 5; i++) begin
      if (block_axi_edge_next && fires[i]) begin
        block_fires[i]++;
      end
      if (chip_axi_edge_next && fires[i]) begin
        chip_fires[i]++;
      end
    end
    if (block_axi_edge_next && fires[0]) begin
      aw_fire_cycle = cycle;
    end
    if (block_axi_edge_next && fires[1]) begin
      w_fire_cycle = cycle;
    end
    for (int i = 0; i < 5; i++) begin
      if (block_fires[i] != chip_fires[i] && !fires_reported[i]) begin
        fail("axi clock", $sformatf("%s handshakes: %0d on axi_clk, %0d on the chip's AXI clock", channel_names[i], block_fires[i],
                                    chip_fires[i]));
        fires_reported[i] = 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Verdict and watchdogs
  // ----------------------------------------------------------------

  bit     finishing = 1'b0;
  longint last_activity_cycle = 0;
  real    figure_load_gbps = -1.0;
  real    figure_store_retire = -1.0;
  real    figure_store_burst = -1.0;
  longint figure_restore = -1;

  task automatic end_run();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    if (figure_load_gbps >= 0.0) begin
      $display("FIGURE load_gbps %0.4f", figure_load_gbps);
    end
    if (u_model.hit_count > 0) begin
      $display("FIGURE load_latency_cycles %0d", u_model.max_hit_latency);
    end
    if (figure_store_retire >= 0.0) begin
      $display("FIGURE store_retire_cycles %0.3f", figure_store_retire);
    end
    if (figure_store_burst >= 0.0) begin
      $display("FIGURE store_burst_ratio %0.3f", figure_store_burst);
    end
    if (figure_restore >= 0) begin
      $display("FIGURE restore_cycles %0d", figure_restore);
    end
    $display("run %s: %0d cycles, %0d loads (%0d answered), %0d stores, %0d updates, %0d checkpoints",
             test_name, cycle, u_core.accepted_loads, u_model.load_responses, u_core.accepted_stores, u_core.accepted_updates,
             u_model.checkpoints_done);
    $display("run %s: %0d retries (%0d rollbacks), %0d XIs, %0d L2 messages, %0d corrected and %0d uncorrectable errors",
             test_name, u_model.retries_seen, u_model.rollbacks_seen, u_l2.xi_sent, u_l2.tx_log.size(), u_model.ce_events,
             u_model.ue_events);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d checks failed", error_count);
    end
    $finish;
  endtask

  bit end_request = 1'b0;
  bit scan_reported = 1'b0;

  always @(negedge clk) begin
    if (core_req_valid && core_req_ready || core_rsp_valid && core_rsp_ready || core_upd_valid && core_upd_ready
        || core_rest_valid && core_rest_ready || l2_tx_valid && l2_tx_ready || l2_rx_valid && l2_rx_ready) begin
      last_activity_cycle = cycle;
    end
    // scan chains are stitched after placement, so the RTL ties scan_out
    // low. A netlist with the kit's cell models (FUNCTIONAL defined) has
    // the chains, and its scan_out follows the last flop of each; the
    // chains are flushed by the project's scan shift simulation instead.
`ifndef FUNCTIONAL
    if (scan_out !== 8'h00 && !scan_reported && rst_n) begin
      fail("scan", $sformatf("scan_out is %b, the RTL ties it low", scan_out));
      scan_reported = 1'b1;
    end
`endif
    if (!finishing && cycle > cycle_limit) begin
      fail("watchdog", $sformatf("run %s exceeded %0d cycles", test_name, cycle_limit));
      end_request = 1'b1;
    end
    if (!finishing && cycle - last_activity_cycle > 6000) begin
      fail("watchdog", "no transfer on any core or L2 port for 6000 cycles");
      end_request = 1'b1;
    end
    if (!finishing && stop_request) begin
      note("stopping after too many failures");
      end_request = 1'b1;
    end
    if (!finishing && end_request) begin
      end_run();
    end
  end

  // ----------------------------------------------------------------
  // Waits, all timed by one process
  // ----------------------------------------------------------------

  localparam int WAIT_IDLE       = 1;
  localparam int WAIT_CHECKPOINT = 2;
  localparam int WAIT_RETRY      = 3;
  localparam int WAIT_XI         = 4;
  localparam int WAIT_INJECTION  = 5;
  localparam int WAIT_QUIET      = 6;
  localparam int WAIT_SETTLED    = 7;

  int     wait_code = 0;
  int     wait_target = 0;
  int     wait_second = 0;
  int     wait_limit = 0;
  longint wait_started = 0;
  bit     wait_met = 1'b0;

  function automatic bit system_idle();
    return u_core.idle() && !u_model.responses_pending() && u_l2.idle() && !u_model.in_retry && !rty_busy;
  endfunction

  function automatic bit wait_condition();
    case (wait_code)
      WAIT_IDLE:       return system_idle();
      WAIT_CHECKPOINT: return u_model.checkpoints_done > wait_target;
      WAIT_RETRY:      return u_model.retries_seen > wait_target && !u_model.in_retry && !rty_busy;
      WAIT_XI:         return !u_l2.xi_busy();
      WAIT_INJECTION:  return !u_model.injection_pending();
      WAIT_QUIET:      return system_idle() && cycle - last_activity_cycle >= longint'(wait_target);
      WAIT_SETTLED:    return u_model.checkpoints_done > wait_target || (u_model.retries_seen > wait_second && system_idle());
      default:         return 1'b1;
    endcase
  endfunction

  function automatic string wait_name();
    case (wait_code)
      WAIT_IDLE:       return $sformatf("idle (program %0d, responses %0d, l2 idle %0b, retry %0b)",
                                        u_core.pending(), u_model.responses.size(), u_l2.idle(), u_model.in_retry);
      WAIT_CHECKPOINT: return "rty_ckpt_done";
      WAIT_RETRY:      return "end of the retry";
      WAIT_XI:         return "XI answer";
      WAIT_INJECTION:  return "use of the injected error";
      WAIT_QUIET:      return "a quiet period on the core and L2 ports";
      WAIT_SETTLED:    return "rty_ckpt_done or the end of a retry";
      default:         return "nothing";
    endcase
  endfunction

  always @(negedge clk) begin
    if (wait_code != 0 && !wait_met) begin
      if (wait_condition()) begin
        wait_met = 1'b1;
      end
      else if (cycle - wait_started >= longint'(wait_limit)) begin
        if (wait_code == WAIT_INJECTION) begin
          fail("error", "the injected error was never reported");
          wait_met = 1'b1;
        end
        else begin
          fail("bench", $sformatf("waited %0d cycles for %s", wait_limit, wait_name()));
          end_request = 1'b1;
        end
      end
    end
  end

  task automatic wait_for(int code, int target, int limit);
    wait_code = code;
    wait_target = target;
    wait_limit = limit;
    wait_started = cycle;
    wait_met = 1'b0;
    wait (wait_met);
    wait_code = 0;
  endtask

  // ----------------------------------------------------------------
  // Basic steps
  // ----------------------------------------------------------------

  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // A request pushed after this with no gap is presented at the next falling edge and, with core_req_ready
  // high, accepted at the rising edge after it, whose cycle number is the value of cycle now.
  task automatic after_edge();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // First edge of the chip's AXI clock at or after an edge. After a step, cycle holds the number of the
  // next edge, and chip_axi_edge_next tells whether it is an AXI edge.
  function automatic longint axi_edge_from(longint earliest);
    longint reference;
    reference = chip_axi_edge_next ? cycle : cycle + 1;
    return ((earliest - reference) % 2 == 0) ? earliest : earliest + 1;
  endfunction

  task automatic wait_responses(int target, int limit, string what);
    longint start;
    start = cycle;
    while (rsp_taken < target && cycle - start < limit) begin
      step();
    end
    if (rsp_taken < target) begin
      fail("bench", $sformatf("%s not answered within %0d cycles", what, limit));
    end
  endtask

  task automatic begin_case(string name);
    $display("cycle %0d CASE %s", cycle, name);
  endtask

  // The driver drops its program at its next falling edge.
  task automatic core_flush();
    u_core.flush();
    wait (!u_core.flush_request);
  endtask

  task automatic wait_idle(int limit = 20000);
    wait_for(WAIT_IDLE, 0, limit);
  endtask

  // Buffered stores have no port of their own, so the drain is waited out as a quiet period.
  task automatic drain();
    wait_for(WAIT_QUIET, 2 * SB_DEPTH + 24, 20000);
  endtask

  task automatic checkpoint();
    u_core.push_checkpoint();
    wait_for(WAIT_CHECKPOINT, u_model.checkpoints_done, 4000);
  endtask

  task automatic wait_retry_end(int count_before);
    wait_for(WAIT_RETRY, count_before, 4000);
    step(2);
  endtask

  task automatic retry_now();
    int count_before;
    count_before = u_model.retries_seen;
    u_core.request_retry();
    wait_for(WAIT_RETRY, count_before, 4000);
    core_flush();
    step(3);
  endtask

  task automatic core_reset(int low_cycles = 4);
    step();
    rst_n = 1'b0;
    step(low_cycles);
    rst_n = 1'b1;
    core_flush();
    step(3);
  endtask

  task automatic axi_reset(int low_cycles = 8);
    step();
    axi_rst_n = 1'b0;
    step(low_cycles);
    axi_rst_n = 1'b1;
    step(4);
  endtask

  // After rst_n the core writes every register and then checkpoints.
  task automatic init_core();
    for (int r = 0; r < REGISTERS; r++) begin
      u_core.push_update(r, rng.next64());
    end
    checkpoint();
    drain();
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF,
                           int address_delay = 0, int data_delay = 0);
    int ticket;
    ticket = u_axi.post_write(address, data, strobes, address_delay, data_delay);
    wait (u_axi.served >= ticket);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int ticket;
    ticket = u_axi.post_read(address);
    wait (u_axi.served >= ticket);
    data = u_axi.read_results[ticket];
  endtask

  task automatic expect_value(string what, longint value, longint expected);
    if (value != expected) begin
      fail(what, $sformatf("is %0d (0x%0h), expected %0d (0x%0h)", value, value, expected, expected));
    end
  endtask

  // ----------------------------------------------------------------
  // Addresses
  // ----------------------------------------------------------------

  logic [26:0] tags[16] = '{default: '0};

  function automatic addr_t address(int tag_index, int set, int quadword = 0);
    return make_addr(tags[tag_index], set, quadword);
  endfunction

  function automatic line_t line(int tag_index, int set);
    return line_of(address(tag_index, set, 0));
  endfunction

  function automatic addr_t line_address(line_t line_value, int quadword = 0);
    return {line_value, quadword[2:0], 4'h0};
  endfunction

  task automatic warm(line_t lines_to_load[$], bit exclusive);
    int saved;
    saved = u_l2.fill_ex_pct;
    u_l2.fill_ex_pct = exclusive ? 100 : 0;
    foreach (lines_to_load[i]) begin
      u_core.push_load(line_address(lines_to_load[i], 0));
    end
    wait_idle();
    u_l2.fill_ex_pct = saved;
  endtask

  task automatic store_line(line_t line_value, int quadword, int gap = 0);
    u_core.push_store(line_address(line_value, quadword), 16'hFFFF, rng.qword(), gap);
  endtask

  task automatic load_line(line_t line_value, int quadword, int gap = 0);
    u_core.push_load(line_address(line_value, quadword), gap);
  endtask

  // Lines become changed and unpinned: one store each, then a checkpoint.
  task automatic make_changed(line_t lines_to_change[$]);
    foreach (lines_to_change[i]) begin
      store_line(lines_to_change[i], 0);
    end
    wait_idle();
    checkpoint();
    drain();
  endtask

  task automatic load_all_quadwords(line_t lines_to_load[$]);
    foreach (lines_to_load[i]) begin
      for (int q = 0; q < LINE_BEATS; q++) begin
        load_line(lines_to_load[i], q);
      end
    end
    wait_idle();
  endtask

  function automatic int castouts_of(line_t line_value, longint since);
    return u_l2.count_tx(TX_CASTOUT, line_value, since);
  endfunction

  // ----------------------------------------------------------------
  // Final flush: every line back to the L2 and compared
  // ----------------------------------------------------------------

  bit flush_run = 1'b0;

  task automatic flush_and_check();
    flush_run = 1'b1;
    wait (!flush_run);
  endtask

  initial begin
    forever begin
      line_t targets[$];
      wait (flush_run);
      u_l2.random_xi_permil = 0;
      u_l2.hold_fills = 0;
      u_core.rsp_stall_pct = 0;
      wait_idle();
      // a rollback may discard the checkpoint, which the core then sends again
      for (int attempt = 0; attempt < 4 && !u_model.model_fatal; attempt++) begin
        int checkpoints;
        checkpoints = u_model.checkpoints_done;
        wait_second = u_model.retries_seen;
        u_core.push_checkpoint();
        wait_for(WAIT_SETTLED, checkpoints, 4000);
        if (u_model.checkpoints_done > checkpoints) begin
          break;
        end
        core_flush();
      end
      drain();
      targets.delete();
      foreach (u_l2.holds[line_value]) begin
        if (u_l2.holds[line_value] != 0) begin
          targets.push_back(line_value);
        end
      end
      u_model.list_dirty_lines(targets);
      foreach (targets[i]) begin
        u_l2.send_xi(targets[i], RX_XI_INV);
        step(2);
        wait_for(WAIT_XI, 0, 2000);
      end
      wait_idle();
      if (!u_model.model_fatal) begin
        u_model.final_memory_check();
      end
      flush_run = 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Last load response at the port
  // ----------------------------------------------------------------

  // Registers as the last retry streamed them
  logic [63:0] restored[REGISTERS] = '{default: '0};

  always @(posedge clk) begin
    if (rst_n && core_rest_valid && core_rest_ready) begin
      restored[core_rest_data[69:64]] <= core_rest_data[63:0];
    end
  end

  // The scoreboard stops comparing data after rty_fatal, so cases that judge data beyond it read them here.
  qword_t last_rsp_data = '0;
  bit     last_rsp_err = 1'b0;
  int     rsp_taken = 0;

  int     rsp_err_taken = 0;

  always @(posedge clk) begin
    if (rst_n && core_rsp_valid && core_rsp_ready) begin
      last_rsp_data <= core_rsp_data;
      last_rsp_err <= core_rsp_err;
      rsp_taken <= rsp_taken + 1;
      rsp_err_taken <= rsp_err_taken + int'(core_rsp_err);
    end
  end

  // ----------------------------------------------------------------
  // Error reports and retry cycles
  // ----------------------------------------------------------------

  int ce_pulses = 0;
  int ue_pulses = 0;

  always @(posedge clk) begin
    if (rty_err_ce) begin
      ce_pulses++;
    end
    if (rty_err_ue) begin
      ue_pulses++;
    end
  end

  // While an injection is watched, no read of ERR_INJECT may return MODE 0 before its error has been reported.
  // The first such read of each injection is reported.
  bit          injection_watch = 1'b0;
  int          watch_reports = 0;
  bit          watch_failed = 1'b0;
  logic [11:0] watch_read_address = '0;

  always @(posedge clk) begin
    if (block_axi_edge_next && axi_arvalid && axi_arready) begin
      watch_read_address = axi_araddr;
    end
    if (block_axi_edge_next && axi_rvalid && axi_rready && injection_watch && watch_read_address == REG_ERR_INJECT
        && axi_rdata[1:0] == 2'b00 && ce_pulses + ue_pulses == watch_reports && !watch_failed) begin
      fail("error", "ERR_INJECT.MODE read 0 before the injected error was reported");
      watch_failed = 1'b1;
    end
  end

  bit injection_poll = 1'b0;

  initial begin
    logic [31:0] data;
    forever begin
      wait (injection_poll);
      step(2);
      if (injection_poll) begin
        axi_read(REG_ERR_INJECT, data);
      end
    end
  end

  bit     busy_record = 1'b0;
  longint busy_cycles[$];

  always @(posedge clk) begin
    if (busy_record && rty_busy) begin
      busy_cycles.push_back(cycle);
    end
  end

  // ----------------------------------------------------------------
  // Constrained-random traffic
  // ----------------------------------------------------------------

  line_t random_pool[$];
  bit    axi_background_on = 1'b0;

  initial begin
    logic [31:0] data;
    logic [11:0] choices[4];
    choices[0] = REG_STATUS;
    choices[1] = REG_ID;
    choices[2] = REG_CKPT_THRESH;
    choices[3] = REG_ERR_STATUS;
    forever begin
      wait (axi_background_on);
      step(rng.range(4, 60));
      if (axi_background_on) begin
        axi_read(choices[rng.below(4)], data);
      end
    end
  end

  bit random_run = 1'b0;
  int random_operations = 0;
  int random_store_pct = 0;
  int random_xi_permil = 0;
  int random_retry_permil = 0;
  bit random_stalls = 1'b0;

  function automatic void random_start(int operations, int store_pct, int xi_permil, int retry_permil, bit stalls);
    random_operations = operations;
    random_store_pct = store_pct;
    random_xi_permil = xi_permil;
    random_retry_permil = retry_permil;
    random_stalls = stalls;
    random_run = 1'b1;
  endfunction

  task automatic random_traffic(int operations, int store_pct, int xi_permil, int retry_permil, bit stalls);
    random_start(operations, store_pct, xi_permil, retry_permil, stalls);
    wait (!random_run);
  endtask

  initial begin
    forever begin
      wait (random_run);
      random_traffic_body(random_operations, random_store_pct, random_xi_permil, random_retry_permil, random_stalls);
      random_run = 1'b0;
    end
  end

  task automatic random_traffic_body(int operations, int store_pct, int xi_permil, int retry_permil, bit stalls);
    int  issued;
    int  forward_left;
    int  since_checkpoint;
    bit  request_seen;

    issued = 0;
    forward_left = 0;
    since_checkpoint = 0;
    request_seen = 1'b0;
    u_l2.random_xi_permil = xi_permil;
    u_l2.xi_pool = random_pool;
    if (stalls) begin
      u_core.rsp_stall_pct = 20;
      u_core.rest_stall_pct = 20;
      u_core.bubble_pct = 10;
      u_l2.tx_ready_pct = 70;
      u_l2.fill_delay_max = 20;
    end

    while (issued < operations && !finishing) begin
      // the core restarts from its checkpoint after a retry
      if (u_model.in_retry) begin
        core_flush();
        while ((u_model.in_retry || rty_busy) && !finishing) begin
          step();
        end
        if (u_model.last_retry_was_rollback()) begin
          forward_left = 6;
          u_core.forward_mode = 1'b1;
        end
        step(2);
        core_flush();
        step();
      end

      // forward mode ends once the last checkpoint that it asked for has been taken
      if (u_core.forward_mode && forward_left == 0 && u_core.idle()) begin
        u_core.forward_mode = 1'b0;
      end

      if (u_core.pending() < 8 && !(u_core.forward_mode && forward_left == 0)) begin
        int   choice;
        int   gap;
        line_t target;
        target = random_pool[rng.below(random_pool.size())];
        gap = rng.chance(70) ? 0 : rng.range(1, 4);
        choice = rng.below(100);
        if (rty_ckpt_req && !request_seen) begin
          u_core.push_checkpoint(gap);
          since_checkpoint = 0;
        end
        else if (choice < store_pct) begin
          logic [15:0] be;
          be = rng.chance(50) ? 16'hFFFF : 16'(rng.next64());
          u_core.push_store(line_address(target, rng.below(8)), be, rng.qword(), gap, rng.chance(4));
          since_checkpoint++;
        end
        else if (choice < store_pct + 12) begin
          u_core.push_update(rng.below(REGISTERS), rng.next64(), gap);
        end
        else if (choice < store_pct + 16 || since_checkpoint > 40) begin
          u_core.push_checkpoint(gap);
          since_checkpoint = 0;
        end
        else if (choice < store_pct + 18) begin
          u_core.push_reserved(line_address(target, rng.below(8)), gap);
        end
        else begin
          u_core.push_load(line_address(target, rng.below(8)), gap, rng.chance(4));
        end
        request_seen = rty_ckpt_req;
        if (forward_left > 0) begin
          u_core.push_checkpoint();
          forward_left--;
        end
        issued++;
        if (retry_permil > 0 && rng.below(1000) < retry_permil && u_model.checkpoint_valid && !rty_busy) begin
          u_core.request_retry();
        end
      end
      step();
    end

    u_l2.random_xi_permil = 0;
    u_core.rsp_stall_pct = 0;
    u_core.rest_stall_pct = 0;
    u_core.bubble_pct = 0;
    u_l2.tx_ready_pct = 100;
    u_l2.fill_delay_max = 6;
    wait_idle();
    u_core.forward_mode = 1'b0;
  endtask

  // ----------------------------------------------------------------
  // Run: workload
  // ----------------------------------------------------------------

  task automatic run_workload();
    line_t warm_lines[$];
    int    count;

    begin_case("workload_sustained_loads");
    for (int t = 0; t < 4; t++) begin
      for (int s = 0; s < 8; s++) begin
        warm_lines.push_back(line(t, s * 8 + t));
      end
    end
    warm(warm_lines, 1'b0);
    drain();

    // one load per cycle for 2048 cycles, every one a hit
    u_model.record_responses = 1'b1;
    u_model.response_cycles.delete();
    for (int i = 0; i < 2048; i++) begin
      load_line(warm_lines[rng.below(warm_lines.size())], rng.below(8));
    end
    wait_idle();
    u_model.record_responses = 1'b0;
    count = u_model.response_cycles.size();
    if (count < 2048) begin
      fail("workload", $sformatf("%0d of 2048 sustained loads answered", count));
    end
    else begin
      longint first;
      longint last;
      first = u_model.response_cycles[32];
      last = u_model.response_cycles[count - 33];
      figure_load_gbps = 16.0 * real'(count - 65) / (real'(last - first) * period_ns);
      note($sformatf("sustained loads: %0d responses in %0d cycles, %0.4f bytes per ns", count - 64, last - first, figure_load_gbps));
      if (last - first != longint'(count - 65)) begin
        fail("workload", $sformatf("%0d load responses took %0d cycles, one per cycle expected", count - 65, last - first));
      end
    end

    // with core_rsp_ready low the block takes exactly six loads
    begin_case("response_queue_depth");
    for (int round = 0; round < 3; round++) begin
      int accepted_before;
      accepted_before = u_core.accepted_loads;
      u_core.rsp_stall_pct = 100;
      for (int i = 0; i < 10; i++) begin
        load_line(warm_lines[i + round], i % 8);
      end
      step(40);
      expect_value("loads accepted with core_rsp_ready held low", u_core.accepted_loads - accepted_before, 6);
      u_core.rsp_stall_pct = 0;
      wait_idle();
    end

    begin_case("workload_mixed");
    random_pool.delete();
    for (int t = 0; t < 6; t++) begin
      for (int s = 0; s < 4; s++) begin
        random_pool.push_back(line(t, 12 + s));
      end
    end
    for (int i = 0; i < 8; i++) begin
      random_pool.push_back(warm_lines[i]);
    end
    axi_background_on = 1'b1;
    random_traffic(3000, 30, 6, 0, 1'b1);
    axi_background_on = 1'b0;
    step(100);

    begin_case("workload_flush");
    flush_and_check();
  endtask

  // ----------------------------------------------------------------
  // Run: stores
  // ----------------------------------------------------------------

  task automatic run_stores();
    line_t ex_lines[$];
    line_t ro_line;
    int    burst;
    int    accepted;
    longint start_cycle;

    for (int i = 0; i < 12; i++) begin
      ex_lines.push_back(line(i % 4, 2 * i + 1));
    end
    warm(ex_lines, 1'b1);
    checkpoint();
    drain();

    begin_case("store_burst");
    u_core.clear_records();
    for (int i = 0; i < 40; i++) begin
      store_line(ex_lines[i % 4], i / 4);
    end
    wait_idle();
    burst = 1;
    while (burst < u_core.store_accept_cycles.size() && u_core.store_accept_cycles[burst] == u_core.store_accept_cycles[0] + burst) begin
      burst++;
    end
    figure_store_burst = real'(burst) / real'(SB_DEPTH);
    note($sformatf("%0d stores accepted at one per cycle from an empty buffer", burst));
    if (burst < SB_DEPTH) begin
      fail("store_burst", $sformatf("only %0d stores accepted at one per cycle from an empty buffer of %0d", burst, SB_DEPTH));
    end
    checkpoint();
    drain();

    // The buffer drain shows only through core_req_ready: with the buffer full, stores are accepted
    // exactly as fast as they land, so the acceptance rate over 64 stores is the retire rate.
    begin_case("store_retire");
    u_core.clear_records();
    for (int i = 0; i < 90; i++) begin
      store_line(ex_lines[4 + (i % 8)], (i / 8) % 8);
    end
    wait_idle();
    if (u_core.store_accept_cycles.size() >= SB_DEPTH + 8 + 65) begin
      longint first;
      longint last;
      first = u_core.store_accept_cycles[SB_DEPTH + 8];
      last = u_core.store_accept_cycles[SB_DEPTH + 8 + 64];
      figure_store_retire = real'(last - first) / 64.0;
      note($sformatf("64 stores with a full buffer accepted in %0d cycles", last - first));
      if (last - first > 128) begin
        fail("store_retire", $sformatf("64 stores to exclusive lines took %0d cycles, one per two cycles expected", last - first));
      end
    end
    else begin
      fail("store_retire", "too few stores accepted");
    end
    checkpoint();
    drain();

    begin_case("R8 head_blocked_burst");
    ro_line = line(5, 40);
    begin
      line_t single[$];
      single.push_back(ro_line);
      warm(single, 1'b0);
    end
    u_l2.hold_fills = 1'b1;
    u_core.clear_records();
    start_cycle = cycle;
    store_line(ro_line, 3);
    for (int i = 0; i < SB_DEPTH + 2; i++) begin
      store_line(ex_lines[i % 4], (i / 4) % 8);
    end
    step(120);
    accepted = u_core.store_accept_cycles.size();
    if (u_l2.count_tx(TX_FETCH_EX, ro_line, start_cycle) != 1) begin
      fail("R8", "the store to the read-only line sent no FETCH_EX");
    end
    expect_value("R8 stores accepted behind a blocked head", accepted, SB_DEPTH);
    u_l2.hold_fills = 1'b0;
    wait_idle();
    expect_value("R8 stores accepted after the fill", u_core.store_accept_cycles.size(), SB_DEPTH + 3);
    checkpoint();
    drain();
    begin
      line_t check_lines[$];
      check_lines = ex_lines[0:3];
      check_lines.push_back(ro_line);
      load_all_quadwords(check_lines);
    end

    begin_case("R9 mixed_store_rate");
    u_core.clear_records();
    for (int i = 0; i < 192; i++) begin
      store_line(ex_lines[i % 12], (i / 12) % 8);
      if (i % 8 == 7) begin
        u_core.push_update(rng.below(REGISTERS), rng.next64());
      end
      if (i % 32 == 31) begin
        u_core.push_checkpoint();
      end
    end
    wait_idle();
    begin
      longint span;
      span = u_core.store_accept_cycles[191] - u_core.store_accept_cycles[0];
      note($sformatf("R9 mixed run: 192 stores, 24 updates, 6 checkpoints in %0d cycles, %0.3f cycles per store",
                     span, real'(span) / 191.0));
    end
    checkpoint();
    drain();

    // loads keep their five-cycle latency while a checkpoint waits for older stores
    begin_case("load_after_checkpoint");
    for (int i = 0; i < 4; i++) begin
      store_line(ex_lines[i], 1);
      u_core.push_checkpoint();
      load_line(ex_lines[4 + i], 2);
      load_line(ex_lines[i], 1);
      wait_idle();
      step(20);
    end
    checkpoint();
    drain();

    begin_case("store_forwarding");
    for (int i = 0; i < 6; i++) begin
      line_t target;
      target = ex_lines[i];
      u_core.push_store(line_address(target, 2), 16'h00F0, rng.qword());
      load_line(target, 2);
      u_core.push_store(line_address(target, 2), 16'h0F0F, rng.qword());
      u_core.push_store(line_address(target, 2), 16'h00FF, rng.qword());
      load_line(target, 2);
      u_core.push_store(line_address(target, 5), 16'h0000, rng.qword());
      load_line(target, 5);
      load_line(target, 2, 3);
    end
    wait_idle();
    checkpoint();
    drain();
    load_all_quadwords(ex_lines);

    // A store to bank 0 with a checkpoint behind it, then one load hit per cycle to bank 0. The store must
    // land, and the checkpoint be established, long before the stream ends, and the loads lose at most one
    // cycle in nine. Rounds 1 and 3 poll the stored line itself.
    begin_case("store_under_load_stream");
    for (int round = 0; round < 4; round++) begin
      line_t  target;
      line_t  polled;
      longint wait_start;
      longint span;
      int     done_before;
      int     latency;
      int     lost;
      target = ex_lines[round];
      polled = round % 2 == 0 ? ex_lines[4 + round] : target;
      done_before = u_model.checkpoints_done;
      u_core.clear_records();
      u_core.push_store(line_address(target, 2 * round), round < 2 ? 16'hFFFF : 16'h00F0, rng.qword());
      u_core.push_checkpoint();
      for (int i = 0; i < 300; i++) begin
        load_line(polled, 2 * ((i + round) % 4));
      end
      wait_start = cycle;
      while (u_model.checkpoints_done == done_before && cycle - wait_start < 1000) begin
        step();
      end
      latency = int'(u_model.last_ckpt_done_cycle - u_core.checkpoint_accept_cycle);
      if (u_model.checkpoints_done == done_before) begin
        fail("load priority", "checkpoint behind a store to bank 0 not established 1000 cycles into a stream of loads to bank 0");
      end
      else if (latency > 100) begin
        fail("load priority", $sformatf("checkpoint behind a store to bank 0 established %0d cycles after its acceptance, under a stream of loads to bank 0", latency));
      end
      else begin
        note($sformatf("store under a load stream landed, checkpoint established %0d cycles after its acceptance", latency));
      end
      wait_idle();
      if (u_core.load_accept_cycles.size() != 300) begin
        fail("load priority", $sformatf("%0d of 300 loads accepted", u_core.load_accept_cycles.size()));
        continue;
      end
      span = u_core.load_accept_cycles[299] - u_core.load_accept_cycles[0];
      lost = int'(span) - 299;
      if (lost * 9 > int'(span)) begin
        fail("load priority", $sformatf("300 loads to one bank behind a store took %0d cycles", span + 1));
      end
    end
    checkpoint();
    drain();

    begin_case("stores_flush");
    flush_and_check();
  endtask

  // ----------------------------------------------------------------
  // Run: recovery
  // ----------------------------------------------------------------

  // A retry before the first full checkpoint sets FATAL alone, and UE_COUNT counts uncorrectable errors only.
  task automatic expect_fatal_retry_uncounted(int ue_before);
    logic [31:0] value;
    axi_read(REG_ERR_STATUS, value);
    expect_value("ERR_STATUS.UE and FATAL after a retry with no checkpoint", value[2:1], 2'b10);
    axi_read(REG_UE_COUNT, value);
    expect_value("UE_COUNT after a retry with no checkpoint", value, ue_before);
  endtask

  task automatic checkpoint_edge_sequence(line_t target, int retry_offset);
    u_core.push_update(9, rng.next64());
    store_line(target, 1);
    u_core.push_checkpoint();
    if (retry_offset > 0) begin
      u_core.retry_after_acceptance(retry_offset);
    end
    store_line(target, 2);
  endtask

  // The latency from the checkpoint's acceptance to rty_ckpt_done is measured twice without a retry. A retry
  // whose start edge is one cycle before that rty_ckpt_done falls on the edge that establishes the checkpoint.
  task automatic retry_at_checkpoint_edge(line_t target);
    int     latency[2];
    int     done_before;
    longint start_edge;

    for (int pass = 0; pass < 2; pass++) begin
      done_before = u_model.checkpoints_done;
      checkpoint_edge_sequence(target, 0);
      wait_for(WAIT_CHECKPOINT, done_before, 400);
      latency[pass] = int'(u_model.last_ckpt_done_cycle - u_core.checkpoint_accept_cycle);
      wait_idle();
      checkpoint();
      drain();
    end
    note($sformatf("checkpoint established %0d and %0d cycles after its acceptance", latency[0], latency[1]));
    if (latency[0] != latency[1] || latency[0] < 2) begin
      fail("retry", $sformatf("checkpoint latencies %0d and %0d of one sequence, so the start edge cannot be placed",
                              latency[0], latency[1]));
      return;
    end

    for (int offset = latency[0] - 3; offset <= latency[0] + 1; offset++) begin
      int retries;
      if (offset < 1) begin
        continue;
      end
      done_before = u_model.checkpoints_done;
      retries = u_model.retries_seen;
      checkpoint_edge_sequence(target, offset);
      wait_for(WAIT_RETRY, retries, 1500);
      core_flush();
      step(3);
      start_edge = u_model.retry_start_cycle;
      note($sformatf("retry start edge %0d cycles after the checkpoint, %0d rty_ckpt_done", start_edge - u_core.checkpoint_accept_cycle,
                     u_model.checkpoints_done - done_before));
      expect_value("retry start edge after the checkpoint's acceptance", start_edge - u_core.checkpoint_accept_cycle, offset);
      if (offset <= latency[0] - 2) begin
        expect_value("rty_ckpt_done of a checkpoint still pending at the retry's start", u_model.checkpoints_done, done_before);
      end
      else if (offset == latency[0] - 1) begin
        expect_value("rty_ckpt_done of a checkpoint established at the retry's start edge", u_model.checkpoints_done, done_before + 1);
        expect_value("rty_ckpt_done cycle less the first cycle of rty_busy", u_model.last_ckpt_done_cycle - (start_edge + 1), 0);
      end
      else begin
        expect_value("rty_ckpt_done of a checkpoint established before the retry", u_model.checkpoints_done, done_before + 1);
      end
      load_line(target, 1);
      load_line(target, 2);
      wait_idle();
      checkpoint();
      drain();
    end
  endtask

  // After rst_n the cache is empty and no register has been written since.
  task automatic first_checkpoint_setup(line_t target);
    core_reset();
    warm('{target}, 1'b1);
    for (int r = 0; r < REGISTERS; r++) begin
      u_core.push_update(r, rng.next64());
    end
    wait_idle();
    step(8);
  endtask

  // The same edge sequence, now on the first full checkpoint after rst_n. Only a checkpoint established
  // by the retry's start edge gives the retry something to restore, so a retry one edge earlier raises
  // rty_fatal and leaves STATUS.CKPT_VALID clear.
  task automatic retry_at_first_checkpoint_edge(line_t target);
    int          latency;
    int          done_before;
    int          retries;
    bit          established;
    logic [31:0] status;

    first_checkpoint_setup(target);
    done_before = u_model.checkpoints_done;
    checkpoint_edge_sequence(target, 0);
    wait_for(WAIT_CHECKPOINT, done_before, 400);
    latency = int'(u_model.last_ckpt_done_cycle - u_core.checkpoint_accept_cycle);
    wait_idle();
    note($sformatf("first full checkpoint established %0d cycles after its acceptance", latency));

    for (int offset = latency - 3; offset <= latency + 1; offset++) begin
      if (offset < 1) begin
        continue;
      end
      first_checkpoint_setup(target);
      done_before = u_model.checkpoints_done;
      retries = u_model.retries_seen;
      checkpoint_edge_sequence(target, offset);
      wait_for(WAIT_RETRY, retries, 1500);
      core_flush();
      step(3);
      expect_value("retry start edge after the first checkpoint's acceptance", u_model.retry_start_cycle - u_core.checkpoint_accept_cycle, offset);
      established = offset >= latency - 1;
      expect_value($sformatf("rty_ckpt_done of the first full checkpoint, retry %0d cycles after it", offset),
                   u_model.checkpoints_done - done_before, established);
      expect_value($sformatf("rty_fatal after a retry %0d cycles after the first full checkpoint", offset), rty_fatal, !established);
      axi_read(REG_STATUS, status);
      expect_value($sformatf("STATUS.CKPT_VALID after a retry %0d cycles after the first full checkpoint", offset), status[3], established);
    end
    core_reset();
    init_core();
  endtask

  task automatic run_recovery();
    int ticket;
    line_t ex_lines[$];
    line_t ro_line;
    logic [31:0] status;
    int count_before;
    int ue_before;

    for (int i = 0; i < 12; i++) begin
      ex_lines.push_back(line(i % 3, 5 * i + 2));
    end
    warm(ex_lines, 1'b1);
    checkpoint();
    drain();

    begin_case("restore_full_log");
    for (int r = 0; r < REGISTERS; r++) begin
      u_core.push_update(r, rng.next64());
    end
    for (int i = 0; i < STORE_SHARE / 2; i++) begin
      store_line(ex_lines[i % 12], i / 12);
    end
    drain();
    axi_read(REG_STATUS, status);
    expect_value("STATUS.LOG_STORE with a full store share", status[15:8], STORE_SHARE);
    expect_value("STATUS.LOG_REG with every register logged", status[22:16], REGISTERS);
    count_before = u_model.retries_seen;
    u_core.request_retry();
    wait_retry_end(count_before);
    figure_restore = u_model.last_restore_cycle - u_model.retry_start_cycle;
    if (figure_restore > RESTORE_LIMIT) begin
      fail("restore", $sformatf("full log restored in %0d cycles, limit %0d", figure_restore, RESTORE_LIMIT));
    end
    note($sformatf("full log restored: rty_req in cycle %0d, last core_rest transfer in cycle %0d",
                   u_model.retry_start_cycle, u_model.last_restore_cycle));
    load_all_quadwords(ex_lines);

    begin_case("R4 st_ckpt_st_retry");
    for (int i = 0; i < 4; i++) begin
      store_line(ex_lines[i], 1);
      u_core.push_checkpoint();
      store_line(ex_lines[i + (i % 2)], 1 + (i % 2));
      wait_idle();
      step(40);
      retry_now();
      load_line(ex_lines[i], 1);
      load_line(ex_lines[i + 1], 1);
      load_line(ex_lines[i + 1], 2);
      wait_idle();
    end

    begin_case("R4 ckpt_update_retry");
    for (int i = 0; i < 3; i++) begin
      store_line(ex_lines[4], 0);
      u_core.push_update(7 + i, rng.next64());
      u_core.push_checkpoint();
      u_core.push_update(7 + i, rng.next64());
      u_core.push_update(40, rng.next64());
      store_line(ex_lines[5], 0, i);
      wait_idle();
      step(30);
      retry_now();
      load_line(ex_lines[4], 0);
      load_line(ex_lines[5], 0);
      wait_idle();
    end

    // The core presents a checkpoint while core_req_ready is low, with an update of r5 queued behind it.
    // It holds the update from the checkpoint's presentation until rty_ckpt_done, so the update is younger
    // than the checkpoint, and a retry returns r5 to the value that the checkpoint holds. In round 0 the
    // checkpoint waits behind a load miss, in round 1 behind a full store buffer whose head waits for its
    // FETCH_EX.
    begin_case("update_behind_waiting_checkpoint");
    for (int round = 0; round < 2; round++) begin
      logic [63:0] kept;
      logic [31:0] log_status;
      line_t       blocked;
      int          updates_before;
      int          checkpoints_before;
      int          done_before;
      blocked = line(6 + round, 58);
      kept = rng.next64();
      u_core.push_update(5, kept);
      if (round == 1) begin
        warm('{blocked}, 1'b0);
      end
      wait_idle();
      step(8);
      updates_before = u_core.accepted_updates;
      checkpoints_before = u_core.accepted_checkpoints;
      done_before = u_model.checkpoints_done;
      u_l2.hold_fills = 1'b1;
      if (round == 0) begin
        load_line(blocked, 1);
      end
      else begin
        store_line(blocked, 1);
        for (int i = 0; i < SB_DEPTH + 2; i++) begin
          store_line(ex_lines[i % 12], 7);
        end
      end
      u_core.push_checkpoint(12);
      u_core.push_update(5, rng.next64());
      step(40);
      expect_value("checkpoints accepted while core_req_ready is held low", u_core.accepted_checkpoints, checkpoints_before);
      expect_value("updates accepted behind the waiting checkpoint", u_core.accepted_updates, updates_before);
      u_l2.hold_fills = 1'b0;
      wait_for(WAIT_CHECKPOINT, done_before, 800);
      wait_idle();
      step(12);
      axi_read(REG_STATUS, log_status);
      expect_value("STATUS.LOG_REG after the update behind the checkpoint", log_status[22:16], 1);
      retry_now();
      expect_value("r5 restored by the retry after the update behind the checkpoint", restored[5], kept);
      load_line(blocked, 1);
      wait_idle();
    end
    u_core.push_update(5, rng.next64());
    checkpoint();
    drain();

    // The checkpoint is accepted and waits for an older store's fill, with an update of r5 held in the core
    // behind it. A retry discards the checkpoint, the core drops the update, and r5 returns to its value at
    // the checkpoint before.
    begin_case("update_behind_pending_checkpoint_then_retry");
    ro_line = line(5, 59);
    warm('{ro_line}, 1'b0);
    for (int i = 0; i < 2; i++) begin
      logic [63:0] kept;
      int          done_before;
      int          updates_before;
      kept = rng.next64();
      u_core.push_update(5, kept);
      checkpoint();
      drain();
      done_before = u_model.checkpoints_done;
      count_before = u_model.retries_seen;
      u_l2.hold_fills = 1'b1;
      store_line(ro_line, i);
      u_core.push_update(5, rng.next64());
      step(12);
      updates_before = u_core.accepted_updates;
      u_core.push_checkpoint();
      u_core.push_update(5, rng.next64());
      step(30);
      expect_value("updates held in the core behind the pending checkpoint", u_core.pending(), 1);
      expect_value("updates accepted behind the pending checkpoint", u_core.accepted_updates, updates_before);
      expect_value("rty_ckpt_done while the older store waits for its fill", u_model.checkpoints_done, done_before);
      u_core.request_retry();
      step(20);
      u_l2.hold_fills = 1'b0;
      wait_retry_end(count_before);
      core_flush();
      expect_value("rty_ckpt_done of a checkpoint discarded by a retry", u_model.checkpoints_done, done_before);
      expect_value("r5 restored by the retry that discarded the checkpoint", restored[5], kept);
      load_line(ro_line, i);
      wait_idle();
      send_xi_and_wait(ro_line, RX_XI_RO);
    end
    u_core.push_update(5, rng.next64());
    checkpoint();
    drain();

    begin_case("R5 ckpt_full_buffer");
    ro_line = line(4, 60);
    begin
      line_t single[$];
      single.push_back(ro_line);
      warm(single, 1'b0);
    end
    u_l2.hold_fills = 1'b1;
    store_line(ro_line, 0);
    for (int i = 0; i < SB_DEPTH + 2; i++) begin
      store_line(ex_lines[i % 12], 6);
    end
    u_core.push_update(20, rng.next64());
    u_core.push_checkpoint();
    u_core.push_update(20, rng.next64());
    u_core.push_update(21, rng.next64());
    step(80);
    u_l2.hold_fills = 1'b0;
    wait_idle();
    step(40);
    retry_now();
    load_all_quadwords(ex_lines[0:3]);

    begin_case("ctrl_retry");
    store_line(ex_lines[6], 7);
    u_core.push_update(33, rng.next64());
    drain();
    count_before = u_model.retries_seen;
    axi_write(REG_CTRL, 32'h1);
    wait_retry_end(count_before);
    core_flush();
    expect_value("retries after CTRL.RETRY", u_model.retries_seen, count_before + 1);
    load_line(ex_lines[6], 7);
    wait_idle();

    begin_case("ctrl_retry_with_rty_req");
    count_before = u_model.retries_seen;
    ticket = u_axi.post_write(REG_CTRL, 32'h1, 4'hF, 0, 0);
    step(3);
    u_core.request_retry(2);
    wait (u_axi.served >= ticket);
    wait_retry_end(count_before);
    step(60);
    expect_value("retries after CTRL.RETRY and rty_req together", u_model.retries_seen, count_before + 1);

    begin_case("rty_req_during_retry");
    count_before = u_model.retries_seen;
    u_core.request_retry();
    step(6);
    u_core.request_retry(3);
    wait_retry_end(count_before);
    step(20);
    expect_value("retries after rty_req inside a retry", u_model.retries_seen, count_before + 1);

    begin_case("retry_with_held_xi");
    store_line(ex_lines[8], 5);
    drain();
    u_l2.send_xi(ex_lines[8], RX_XI_INV);
    step(40);
    if (!u_l2.xi_open) begin
      fail("xi", "an XI to a line changed since the checkpoint was answered before a checkpoint or retry");
    end
    retry_now();
    wait_for(WAIT_XI, 0, 400);
    load_line(ex_lines[8], 5);
    wait_idle();

    begin_case("retry_with_upgrade_waiting");
    begin
      line_t single[$];
      single.push_back(line(7, 62));
      warm(single, 1'b0);
      store_line(single[0], 4);
      u_core.request_retry();
      step(2);
      wait_for(WAIT_RETRY, u_model.retries_seen - 1, 1500);
      core_flush();
      load_line(single[0], 4);
      wait_idle();
    end

    begin_case("pending_checkpoint_discarded");
    u_l2.hold_fills = 1'b1;
    u_l2.fill_ex_pct = 0;
    begin
      line_t single[$];
      single.push_back(line(6, 61));
      u_l2.hold_fills = 1'b0;
      warm(single, 1'b0);
      u_l2.hold_fills = 1'b1;
      store_line(single[0], 2);
    end
    store_line(ex_lines[7], 3);
    u_core.push_checkpoint();
    step(30);
    count_before = u_model.retries_seen;
    u_core.request_retry();
    step(20);
    u_l2.hold_fills = 1'b0;
    wait_retry_end(count_before);
    core_flush();
    step(40);
    load_line(ex_lines[7], 3);
    load_line(line(6, 61), 2);
    wait_idle();
    checkpoint();
    drain();

    begin_case("retry_at_checkpoint_edge");
    retry_at_checkpoint_edge(ex_lines[9]);

    begin_case("R6 retry_after_reset");
    core_reset();
    axi_write(REG_ERR_STATUS, 32'hF);
    axi_read(REG_UE_COUNT, status);
    ue_before = int'(status[15:0]);
    count_before = u_model.retries_seen;
    u_core.request_retry();
    wait_retry_end(count_before);
    if (!rty_fatal) begin
      fail("R6", "rty_fatal low after a retry with no checkpoint");
    end
    expect_fatal_retry_uncounted(ue_before);
    // every handshake keeps working after rty_fatal
    load_line(ex_lines[0], 0);
    store_line(ex_lines[1], 0);
    u_core.push_update(3, rng.next64());
    wait_idle();
    step(20);
    if (!rty_fatal) begin
      fail("R6", "rty_fatal fell without a reset");
    end

    begin_case("R6 retry_after_partial_writes");
    core_reset();
    if (rty_fatal) begin
      fail("R6", "rty_fatal still high after rst_n");
    end
    for (int r = 1; r <= 10; r++) begin
      u_core.push_update(r, rng.next64());
    end
    wait_idle();
    axi_write(REG_ERR_STATUS, 32'hF);
    count_before = u_model.retries_seen;
    u_core.request_retry();
    wait_retry_end(count_before);
    if (!rty_fatal) begin
      fail("R6", "rty_fatal low after a retry following partial register writes");
    end
    expect_fatal_retry_uncounted(ue_before);
    axi_read(REG_STATUS, status);
    core_reset();
    init_core();
    load_all_quadwords(ex_lines[0:1]);

    begin_case("R6 retry_at_first_checkpoint_edge");
    retry_at_first_checkpoint_edge(ex_lines[10]);
    load_all_quadwords(ex_lines[10:11]);

    // an XI that is still being looked up when a retry starts
    begin_case("retry_crossing_xi");
    for (int offset = 0; offset < 12; offset++) begin
      int retries;
      line_t target;
      target = ex_lines[offset % 12];
      load_line(target, 0);
      wait_idle();
      retries = u_model.retries_seen;
      u_l2.send_xi(target, offset % 3 == 0 ? RX_XI_RO : RX_XI_INV);
      step(offset);
      note($sformatf("rty_req %0d cycles after the XI to %s was sent", offset, hex_line(target)));
      u_core.request_retry();
      step(2);
      wait_for(WAIT_RETRY, retries, 1500);
      core_flush();
      wait_for(WAIT_XI, 0, 400);
      load_line(target, 1);
      wait_idle();
    end

    // A load that misses is accepted one to six cycles before the retry's start edge, with a hit behind it.
    // In half of the rounds a store miss with a CASTOUT comes first, so that the loads behind it replay after
    // its fill, and in half the missing load's own victim is a changed line. The fill completes, the replayed
    // requests are dropped, and the restore ends in time.
    begin_case("retry_crossing_miss");
    for (int round = 0; round < 24; round++) begin
      int    retries;
      int    offset;
      line_t missing;
      line_t store_target;
      line_t full_set[$];
      offset = 1 + round / 4;
      missing = line(4 + round % 8, 0);
      if (round % 4 >= 2) begin
        full_set.delete();
        for (int t = 0; t < 4; t++) begin
          full_set.push_back(line(12 + t, 0));
        end
        warm(full_set, 1'b1);
        make_changed(full_set);
      end
      if (round % 2 == 1) begin
        full_set.delete();
        for (int t = 0; t < 4; t++) begin
          full_set.push_back(line(12 + t, 1 + 2 * (round % 5)));
        end
        store_target = line(4 + round % 8, 1 + 2 * (round % 5));
        warm(full_set, 1'b1);
        make_changed(full_set);
        store_line(store_target, 3);
        load_line(ex_lines[0], 0);
        load_line(ex_lines[1], 0);
      end
      retries = u_model.retries_seen;
      load_line(ex_lines[2], 1);
      load_line(missing, 0);
      u_core.retry_after_acceptance(offset);
      load_line(ex_lines[3], 1);
      wait_for(WAIT_RETRY, retries, 1500);
      core_flush();
      step(3);
      expect_value("retry start edge after the missing load's acceptance", u_model.retry_start_cycle - u_core.marked_accept_cycle, offset);
      load_line(missing, 2);
      wait_idle();
    end

    // The core queues two checkpoints and then an update of r5. The bench core holds the second checkpoint
    // until rty_ckpt_done of the first, so the update belongs after the second, and the retry streams the value
    // of r5 that the second one holds.
    begin_case("R15 checkpoint_checkpoint_update_retry");
    for (int round = 0; round < 2; round++) begin
      int done_before;
      done_before = u_model.checkpoints_done;
      u_core.push_update(5, rng.next64());
      if (round == 1) begin
        store_line(ex_lines[3], 6);
      end
      u_core.push_checkpoint();
      u_core.push_checkpoint();
      u_core.push_update(5, rng.next64());
      wait_for(WAIT_CHECKPOINT, done_before + 1, 800);
      wait_idle();
      step(12);
      retry_now();
      load_line(ex_lines[3], 6);
      wait_idle();
    end

    // A retry discards a store whose FETCH_EX is open, and the bench L2 holds that FILL_EX past rty_done.
    // The other three ways of the set hold lines, so the upgrading line's way is the only one without a line.
    // A miss in the set after the retry must not take that way before the fill has installed the line.
    begin_case("R13 retry_discards_upgrading_store");
    for (int round = 0; round < 2; round++) begin
      line_t  set_lines[$];
      line_t  upgraded;
      line_t  newcomer;
      longint start_cycle;
      longint wait_start;
      for (int t = 0; t < 3; t++) begin
        set_lines.push_back(line(8 + t, 13 + 2 * round));
      end
      upgraded = line(11, 13 + 2 * round);
      newcomer = line(12, 13 + 2 * round);
      warm(set_lines, 1'b1);
      warm('{upgraded}, 1'b0);
      start_cycle = cycle;
      u_l2.hold_line = upgraded;
      u_l2.hold_line_valid = 1'b1;
      store_line(upgraded, 2);
      wait_start = cycle;
      while (u_l2.count_tx(TX_FETCH_EX, upgraded, start_cycle) == 0 && cycle - wait_start < 200) begin
        step();
      end
      expect_value("R13 FETCH_EX of the upgrade before the retry", u_l2.count_tx(TX_FETCH_EX, upgraded, start_cycle), 1);
      retry_now();
      step(20 * round);
      load_line(newcomer, 1);
      load_line(set_lines[round], 0);
      step(80);
      u_l2.hold_line_valid = 1'b0;
      wait_idle();
      load_line(newcomer, 1);
      load_line(upgraded, 2);
      load_all_quadwords('{newcomer, upgraded});
      expect_value("R13 FETCH_EX of the upgraded line", u_l2.count_tx(TX_FETCH_EX, upgraded, start_cycle), 1);
    end
    u_l2.hold_line_valid = 1'b0;

    begin_case("recovery_flush");
    flush_and_check();
  endtask

  // ----------------------------------------------------------------
  // Run: rollback
  // ----------------------------------------------------------------

  task automatic expect_xi_held(line_t target, string what);
    logic [31:0] status;
    if (!u_l2.xi_busy()) begin
      fail("pins", $sformatf("XI to %s answered %s, although a store since the checkpoint changed the line", hex_line(target), what));
      return;
    end
    if (!rty_ckpt_req) begin
      fail("pins", $sformatf("rty_ckpt_req low while the XI to %s is held %s", hex_line(target), what));
    end
    axi_read(REG_STATUS, status);
    if (!status[4]) begin
      fail("pins", $sformatf("STATUS.XI_HELD clear while the XI to %s is held %s", hex_line(target), what));
    end
  endtask

  // A line with no log entry answers at once. A pin left in place would hold the XI until the hold limit.
  task automatic expect_xi_answered(line_t target, logic [2:0] kind, string what);
    longint sent;
    u_l2.send_xi(target, kind);
    sent = cycle;
    step(2);
    while (u_l2.xi_busy() && cycle - sent < 60) begin
      step();
    end
    if (u_l2.xi_busy()) begin
      fail("pins", $sformatf("XI to %s not answered within 60 cycles %s", hex_line(target), what));
      wait_for(WAIT_XI, 0, 2000);
    end
  endtask

  // The lines are pinned by one-doubleword stores into an empty log. STATUS.LOG_STORE is polled until it
  // counts them all, and a store lands two cycles after its entry, so none is left in the buffer.
  task automatic pin_lines(line_t set_lines[$]);
    logic [31:0] status;
    longint      start_cycle;
    foreach (set_lines[t]) begin
      u_core.push_store(line_address(set_lines[t], t), t % 2 == 0 ? 16'h00FF : 16'hFF00, rng.qword());
    end
    wait_idle();
    start_cycle = cycle;
    status = '0;
    while (status[15:8] != 8'(set_lines.size()) && cycle - start_cycle < 300) begin
      axi_read(REG_STATUS, status);
    end
    expect_value("STATUS.LOG_STORE after one store to each line of the set", status[15:8], set_lines.size());
    step(4);
  endtask

  // After a rollback with rty_fwd the core presents the blocked load again in forward mode, with a
  // checkpoint behind it.
  task automatic pass_blocked_load(line_t blocked, int quadword);
    u_core.forward_mode = 1'b1;
    load_line(blocked, quadword);
    u_core.push_checkpoint();
    wait_idle();
    u_core.forward_mode = 1'b0;
  endtask

  task automatic pins_in_set(int set);
    line_t       set_lines[$];
    line_t       newcomer;
    line_t       held_line;
    line_t       victim;
    longint      start_cycle;
    int          rollbacks;
    int          retries;
    int          done_before;

    for (int t = 0; t < 4; t++) begin
      set_lines.push_back(line(10 + t, set));
    end
    newcomer = line(14, set);
    warm(set_lines, 1'b1);

    // held XI released by the checkpoint
    pin_lines(set_lines);
    held_line = set_lines[(set + 2) % 4];
    u_l2.send_xi(held_line, RX_XI_RO);
    step(24);
    expect_xi_held(held_line, "before the checkpoint");
    done_before = u_model.checkpoints_done;
    u_core.push_checkpoint();
    wait_for(WAIT_CHECKPOINT, done_before, 400);
    start_cycle = cycle;
    while (u_l2.xi_busy() && cycle - start_cycle < 40) begin
      step();
    end
    if (u_l2.xi_busy()) begin
      fail("pins", $sformatf("held XI to %s not answered 40 cycles after rty_ckpt_done", hex_line(held_line)));
      wait_for(WAIT_XI, 0, 2000);
    end

    // LRU victim and prompt XI answers once the pins are clear
    victim = set_lines[(set + 1) % 4];
    for (int i = 1; i < 4; i++) begin
      load_line(set_lines[(set + 1 + i) % 4], 2);
    end
    wait_idle();
    rollbacks = u_model.rollbacks_seen;
    start_cycle = cycle;
    load_line(newcomer, 3);
    wait_idle();
    expect_value("rollbacks for a miss after the checkpoint", u_model.rollbacks_seen, rollbacks);
    expect_value($sformatf("castouts of the least recently used line %s", hex_line(victim)), castouts_of(victim, start_cycle), 1);
    foreach (set_lines[t]) begin
      if (set_lines[t] != victim) begin
        expect_xi_answered(set_lines[t], RX_XI_INV, "after the checkpoint");
      end
    end
    expect_xi_answered(newcomer, RX_XI_INV, "after the checkpoint");

    // XI held and immediate rollback with every way pinned
    warm(set_lines, 1'b1);
    pin_lines(set_lines);
    held_line = set_lines[set % 4];
    u_l2.send_xi(held_line, set % 2 == 0 ? RX_XI_RO : RX_XI_INV);
    step(24);
    expect_xi_held(held_line, "with every way of its set pinned");
    rollbacks = u_model.rollbacks_seen;
    retries = u_model.retries_seen;
    start_cycle = cycle;
    load_line(newcomer, 1);
    wait_for(WAIT_RETRY, retries, 1500);
    core_flush();
    expect_value($sformatf("rollbacks for a miss in set %0d with every way pinned", set), u_model.rollbacks_seen, rollbacks + 1);
    if (u_model.retry_start_cycle - start_cycle > 40) begin
      fail("pins", $sformatf("rollback for the miss in set %0d started %0d cycles after it", set, u_model.retry_start_cycle - start_cycle));
    end
    foreach (set_lines[t]) begin
      expect_value($sformatf("castouts of pinned line %s", hex_line(set_lines[t])), castouts_of(set_lines[t], start_cycle), 0);
    end
    wait_for(WAIT_XI, 0, 400);
    pass_blocked_load(newcomer, 1);
  endtask

  task automatic run_rollback();
    line_t column[$];
    line_t share_lines[$];
    line_t target;
    int count_before;
    int rollbacks;
    longint start_cycle;

    begin_case("R1 column_walk");
    for (int t = 0; t < 5; t++) begin
      column.push_back(line(t, 9));
    end
    warm(column[0:3], 1'b1);
    checkpoint();
    drain();
    rollbacks = u_model.rollbacks_seen;
    count_before = u_model.retries_seen;
    start_cycle = cycle;
    for (int t = 0; t < 4; t++) begin
      store_line(column[t], t);
    end
    load_line(column[4], 0);
    wait_retry_end(count_before);
    core_flush();
    expect_value("R1 rollbacks after the column walk", u_model.rollbacks_seen, rollbacks + 1);
    // the blocked miss rolls back at once, not after a hold or a time-out
    if (u_model.retry_start_cycle - u_core.load_accept_cycles[u_core.load_accept_cycles.size() - 1] > 40) begin
      fail("R1", $sformatf("rollback started %0d cycles after the blocked load",
                           u_model.retry_start_cycle - u_core.load_accept_cycles[u_core.load_accept_cycles.size() - 1]));
    end
    for (int t = 0; t < 4; t++) begin
      expect_value("R1 castouts of a pinned line", castouts_of(column[t], start_cycle), 0);
    end

    // forward progress: a checkpoint after every access, and each request after the previous rty_ckpt_done
    begin_case("M8 forward_mode_after_rollback");
    rollbacks = u_model.rollbacks_seen;
    start_cycle = cycle;
    u_core.forward_mode = 1'b1;
    for (int t = 0; t < 4; t++) begin
      store_line(column[t], t);
      u_core.push_checkpoint();
    end
    load_line(column[4], 0);
    u_core.push_checkpoint();
    wait_idle();
    u_core.forward_mode = 1'b0;
    expect_value("R1 rollbacks with a checkpoint after every access", u_model.rollbacks_seen, rollbacks);
    if (u_l2.count_tx(TX_FETCH_RO, column[4], start_cycle) + u_l2.count_tx(TX_FETCH_EX, column[4], start_cycle) != 1) begin
      fail("R1", "the blocked load did not fetch its line once");
    end
    load_all_quadwords(column);
    checkpoint();
    drain();

    // In forward mode an unaligned store is one instruction of two requests. The two go back to back, and one
    // checkpoint follows the pair, which the bench core checks.
    begin_case("R19 forward_mode_two_request_instruction");
    column.delete();
    for (int t = 0; t < 5; t++) begin
      column.push_back(line(t, 11));
    end
    warm(column[0:3], 1'b1);
    checkpoint();
    drain();
    rollbacks = u_model.rollbacks_seen;
    count_before = u_model.retries_seen;
    for (int t = 0; t < 4; t++) begin
      store_line(column[t], t);
    end
    load_line(column[4], 0);
    wait_retry_end(count_before);
    core_flush();
    expect_value("R19 rollbacks after the column walk", u_model.rollbacks_seen, rollbacks + 1);
    rollbacks = u_model.rollbacks_seen;
    u_core.forward_mode = 1'b1;
    for (int t = 0; t < 4; t++) begin
      if (t == 2) begin
        u_core.push_store(line_address(column[t], 2), 16'hFF00, rng.qword());
        u_core.push_store(line_address(column[t], 3), 16'h00FF, rng.qword());
        u_core.same_instruction();
      end
      else begin
        store_line(column[t], t);
      end
      u_core.push_checkpoint();
    end
    load_line(column[4], 0);
    u_core.push_checkpoint();
    wait_idle();
    u_core.forward_mode = 1'b0;
    expect_value("R19 rollbacks in forward mode with a two-request instruction", u_model.rollbacks_seen, rollbacks);
    load_all_quadwords(column);
    checkpoint();
    drain();

    begin_case("R1 store_share_full");
    for (int i = 0; i < 12; i++) begin
      share_lines.push_back(line(i % 4, 20 + i));
    end
    warm(share_lines, 1'b1);
    checkpoint();
    drain();
    rollbacks = u_model.rollbacks_seen;
    count_before = u_model.retries_seen;
    for (int i = 0; i < STORE_SHARE / 2 + 1; i++) begin
      store_line(share_lines[i % 12], (i / 12) % 8);
    end
    wait_retry_end(count_before);
    core_flush();
    expect_value("R1 rollbacks with the store share full", u_model.rollbacks_seen, rollbacks + 1);
    rollbacks = u_model.rollbacks_seen;
    for (int i = 0; i < STORE_SHARE / 2 + 1; i++) begin
      store_line(share_lines[i % 12], (i / 12) % 8);
      if (i % 32 == 31) begin
        u_core.push_checkpoint();
      end
    end
    wait_idle();
    checkpoint();
    drain();
    expect_value("R1 rollbacks with checkpoints in the stream", u_model.rollbacks_seen, rollbacks);
    load_all_quadwords(share_lines[0:3]);

    begin_case("R1 xi_hold_limit");
    axi_write(REG_HOLD_LIMIT, 32'd150);
    target = share_lines[5];
    store_line(target, 4);
    drain();
    rollbacks = u_model.rollbacks_seen;
    count_before = u_model.retries_seen;
    u_l2.send_xi(target, RX_XI_INV);
    step(2);
    start_cycle = cycle;
    while (!rty_busy && cycle - start_cycle < 400) begin
      step();
    end
    if (!rty_busy) begin
      fail("R1", "no rollback 400 cycles after an XI to a pinned line with HOLD_LIMIT 150");
    end
    else if (cycle - start_cycle < 150 || cycle - start_cycle > 180) begin
      fail("R1", $sformatf("held XI rolled back after %0d cycles, HOLD_LIMIT is 150", cycle - start_cycle));
    end
    else begin
      note($sformatf("held XI rolled back %0d cycles after the XI", cycle - start_cycle));
    end
    wait_retry_end(count_before);
    core_flush();
    expect_value("R1 rollbacks after the hold limit", u_model.rollbacks_seen, rollbacks + 1);
    wait_idle();
    axi_write(REG_HOLD_LIMIT, 32'd256);
    load_line(target, 4);
    wait_idle();

    // a hold that would expire during the replay must not roll back once more
    begin_case("hold_counter_stops_in_retry");
    axi_write(REG_HOLD_LIMIT, 32'd60);
    target = share_lines[6];
    store_line(target, 2);
    for (int r = 0; r < REGISTERS; r++) begin
      u_core.push_update(r, rng.next64());
    end
    for (int i = 0; i < 60; i++) begin
      store_line(share_lines[i % 12], (i / 12) % 8);
    end
    drain();
    rollbacks = u_model.rollbacks_seen;
    count_before = u_model.retries_seen;
    u_l2.send_xi(target, RX_XI_INV);
    step(20);
    u_core.request_retry();
    step(2);
    wait_for(WAIT_RETRY, count_before, 1500);
    core_flush();
    wait_for(WAIT_XI, 0, 400);
    step(100);
    expect_value("retries with a hold that outlasts the replay", u_model.retries_seen, count_before + 1);
    expect_value("rollbacks with a hold that outlasts the replay", u_model.rollbacks_seen, rollbacks);
    axi_write(REG_HOLD_LIMIT, 32'd256);

    // Three ways pinned and the fourth holding a store that waits in the buffer behind twelve others
    begin_case("R1 pinned_and_buffered");
    begin
      line_t mixed_lines[$];
      line_t filler_lines[$];
      line_t newcomer;
      for (int t = 0; t < 4; t++) begin
        mixed_lines.push_back(line(10 + t, 8));
        filler_lines.push_back(line(10 + t, 7));
      end
      newcomer = line(14, 8);
      warm(mixed_lines, 1'b1);
      warm(filler_lines, 1'b1);
      checkpoint();
      drain();
      pin_lines(mixed_lines[0:2]);
      for (int i = 0; i < 12; i++) begin
        store_line(filler_lines[i % 4], i / 4);
      end
      store_line(mixed_lines[3], 1);
      rollbacks = u_model.rollbacks_seen;
      count_before = u_model.retries_seen;
      start_cycle = cycle;
      load_line(newcomer, 2);
      wait_for(WAIT_RETRY, count_before, 1500);
      core_flush();
      expect_value("rollbacks for a miss with three ways pinned and one buffered", u_model.rollbacks_seen, rollbacks + 1);
      if (u_model.retry_start_cycle - u_core.load_accept_cycles[u_core.load_accept_cycles.size() - 1] > 40) begin
        fail("pins", $sformatf("rollback started %0d cycles after the miss with every way excluded",
                               u_model.retry_start_cycle - u_core.load_accept_cycles[u_core.load_accept_cycles.size() - 1]));
      end
      foreach (mixed_lines[t]) begin
        expect_value($sformatf("castouts of excluded line %s", hex_line(mixed_lines[t])), castouts_of(mixed_lines[t], start_cycle), 0);
      end
      pass_blocked_load(newcomer, 2);
      load_all_quadwords(mixed_lines);
    end

    // The way of a line is not visible at the ports, so every set is walked with all four ways in use.
    begin_case("pins_every_set");
    cycle_limit = 110000;
    checkpoint();
    drain();
    for (int set = 0; set < 64; set++) begin
      pins_in_set(set);
    end

    begin_case("rollback_flush");
    flush_and_check();
  endtask

  // ----------------------------------------------------------------
  // Run: misses
  // ----------------------------------------------------------------

  task automatic run_misses();
    line_t set_lines[$];
    line_t newcomers[$];
    line_t other;
    longint start_cycle;
    int order[4];

    begin_case("R3 load_miss_then_store");
    for (int i = 0; i < 4; i++) begin
      line_t target;
      target = line(i, 30 + i);
      load_line(target, i);
      u_core.push_store(line_address(target, i), i == 3 ? 16'h8001 : 16'hFFFF, rng.qword());
      load_line(target, i);
      wait_idle();
    end

    begin_case("store_miss_then_load");
    for (int i = 0; i < 4; i++) begin
      line_t target;
      target = line(i + 4, 30 + i);
      store_line(target, 7 - i);
      load_line(target, 7 - i);
      load_line(target, 0);
      wait_idle();
    end
    checkpoint();
    drain();

    begin_case("lru_order_castouts");
    for (int t = 0; t < 4; t++) begin
      set_lines.push_back(line(t, 50));
    end
    for (int t = 4; t < 8; t++) begin
      newcomers.push_back(line(t, 50));
    end
    warm(set_lines, 1'b1);
    make_changed(set_lines);
    order = '{2, 0, 3, 1};
    foreach (order[i]) begin
      load_line(set_lines[order[i]], 1);
    end
    wait_idle();
    for (int i = 0; i < 4; i++) begin
      start_cycle = cycle;
      load_line(newcomers[i], 0);
      wait_idle();
      if (castouts_of(set_lines[order[i]], start_cycle) != 1) begin
        fail("lru", $sformatf("miss %0d in set 50 did not cast out the least recently used line %s", i, hex_line(set_lines[order[i]])));
      end
    end
    checkpoint();
    drain();

    begin_case("clean_victims_dropped");
    start_cycle = cycle;
    set_lines.delete();
    for (int t = 0; t < 6; t++) begin
      set_lines.push_back(line(t, 51));
    end
    warm(set_lines, 1'b0);
    expect_value("castouts of clean victims", u_l2.count_tx_any(TX_CASTOUT, start_cycle), 0);
    load_all_quadwords(set_lines);

    begin_case("R2 miss_lru_way_buffered_store");
    set_lines.delete();
    for (int t = 0; t < 5; t++) begin
      set_lines.push_back(line(t + 8, 52));
    end
    warm(set_lines[0:3], 1'b1);
    make_changed(set_lines[0:3]);
    for (int t = 0; t < 4; t++) begin
      load_line(set_lines[t], 2);
    end
    wait_idle();
    other = line(9, 53);
    begin
      line_t single[$];
      single.push_back(other);
      warm(single, 1'b0);
    end
    start_cycle = cycle;
    u_l2.hold_fills = 1'b1;
    store_line(other, 1);
    store_line(set_lines[0], 5);
    load_line(set_lines[4], 0);
    step(60);
    u_l2.hold_fills = 1'b0;
    wait_idle();
    expect_value("R2 castouts of the line with a buffered store", castouts_of(set_lines[0], start_cycle), 0);
    expect_value("R2 castouts of the next least recently used line", castouts_of(set_lines[1], start_cycle), 1);
    load_all_quadwords(set_lines[0:1]);
    checkpoint();
    drain();

    begin_case("fill_state_and_upgrade");
    for (int i = 0; i < 2; i++) begin
      line_t target;
      target = line(10 + i, 54);
      u_l2.fill_ex_pct = i == 0 ? 0 : 100;
      start_cycle = cycle;
      load_line(target, 0);
      wait_idle();
      store_line(target, 1);
      drain();
      expect_value(i == 0 ? "FETCH_EX after FILL_RO" : "FETCH_EX after FILL_EX", u_l2.count_tx(TX_FETCH_EX, target, start_cycle), i == 0 ? 1 : 0);
      load_line(target, 1);
      wait_idle();
    end
    u_l2.fill_ex_pct = 30;

    // Loads keep hitting other lines while the fill of an upgrade is written.
    begin_case("loads_during_upgrade_fill");
    begin
      line_t target;
      line_t hit_lines[$];
      target = line(12, 57);
      for (int t = 0; t < 4; t++) begin
        hit_lines.push_back(line(t, 58));
      end
      warm(hit_lines, 1'b1);
      warm('{target}, 1'b0);
      u_l2.fill_delay_min = 1;
      u_l2.fill_delay_max = 1;
      for (int round = 0; round < 4; round++) begin
        start_cycle = cycle;
        store_line(target, round);
        for (int i = 0; i < 48; i++) begin
          load_line(hit_lines[i % 4], (i + round) % 8);
        end
        wait_idle();
        expect_value("FETCH_EX of the upgrade under a load stream", u_l2.count_tx(TX_FETCH_EX, target, start_cycle), 1);
        load_line(target, round);
        wait_idle();
        checkpoint();
        drain();
        send_xi_and_wait(target, RX_XI_RO);
      end
      u_l2.fill_delay_min = 2;
      u_l2.fill_delay_max = 6;
    end

    // Four read-only lines fill a set and are upgraded one after the other, in both orders, so that in one
    // of them a changed line sits in the way next to each upgrade. A FILL_EX in any way but that of the
    // read-only copy would overwrite a line without a castout or leave a stale copy behind.
    begin_case("upgrade_fill_keeps_way");
    for (int round = 0; round < 2; round++) begin
      line_t upgrade_lines[$];
      line_t newcomer;
      int    lru_order[4];
      for (int t = 0; t < 4; t++) begin
        upgrade_lines.push_back(line(t, 40 + round));
      end
      newcomer = line(4, 40 + round);
      warm(upgrade_lines, 1'b0);
      start_cycle = cycle;
      for (int i = 0; i < 4; i++) begin
        store_line(upgrade_lines[round == 0 ? i : 3 - i], i);
      end
      wait_idle();
      drain();
      foreach (upgrade_lines[t]) begin
        expect_value($sformatf("FETCH_EX of upgraded line %s", hex_line(upgrade_lines[t])), u_l2.count_tx(TX_FETCH_EX, upgrade_lines[t], start_cycle), 1);
      end
      expect_value("CASTOUTs while a full set is upgraded", u_l2.count_tx_any(TX_CASTOUT, start_cycle), 0);
      load_all_quadwords(upgrade_lines);
      foreach (upgrade_lines[t]) begin
        expect_value($sformatf("FETCH_RO of upgraded line %s", hex_line(upgrade_lines[t])), u_l2.count_tx(TX_FETCH_RO, upgrade_lines[t], start_cycle), 0);
      end
      checkpoint();
      drain();

      // the least recently used of the four is the victim, and only it leaves
      lru_order = round == 0 ? '{2, 0, 3, 1} : '{1, 3, 0, 2};
      foreach (lru_order[i]) begin
        load_line(upgrade_lines[lru_order[i]], 5);
      end
      wait_idle();
      start_cycle = cycle;
      load_line(newcomer, 0);
      wait_idle();
      foreach (upgrade_lines[t]) begin
        expect_value($sformatf("CASTOUTs of %s for the miss after the upgrades", hex_line(upgrade_lines[t])),
                     castouts_of(upgrade_lines[t], start_cycle), t == lru_order[0] ? 1 : 0);
      end
      for (int i = 1; i < 4; i++) begin
        load_line(upgrade_lines[lru_order[i]], 6);
      end
      wait_idle();
      expect_value("FETCH_RO of the three lines that stayed", u_l2.count_tx_any(TX_FETCH_RO, start_cycle), 1);
    end

    // A load of a line whose upgrade is open misses, since the read-only copy left with FETCH_EX. It waits for
    // the FILL_EX, because one miss is outstanding at most, and must not fetch a second copy into another way.
    // A second copy would show in the later loads, in the XI answer or in the castouts below.
    begin_case("R12 load_during_upgrade");
    for (int gap = 0; gap < 6; gap++) begin
      line_t target;
      line_t evictors[$];
      int    quadword;
      target = line(6, 10 + gap);
      quadword = (3 * gap) % 8;
      warm('{target}, 1'b0);
      start_cycle = cycle;
      u_l2.hold_fills = 1'b1;
      u_core.push_store(line_address(target, quadword), 16'h0FF0, rng.qword());
      load_line(target, quadword, gap);
      load_line(target, (quadword + 5) % 8);
      step(40);
      expect_value("R12 FETCH_EX of the upgrade before its fill", u_l2.count_tx(TX_FETCH_EX, target, start_cycle), 1);
      u_l2.hold_fills = 1'b0;
      wait_idle();
      drain();
      expect_value("R12 FETCH_EX of the upgraded line", u_l2.count_tx(TX_FETCH_EX, target, start_cycle), 1);
      expect_value("R12 FETCH_RO of the line while its upgrade is open", u_l2.count_tx(TX_FETCH_RO, target, start_cycle), 0);
      load_all_quadwords('{target});
      checkpoint();
      drain();
      start_cycle = cycle;
      if (gap % 2 == 0) begin
        send_xi_and_wait(target, RX_XI_INV);
        expect_value("R12 XI_DATA of the upgraded line", u_l2.count_tx(TX_XI_DATA, target, start_cycle), 1);
      end
      else begin
        for (int t = 0; t < 4; t++) begin
          evictors.push_back(line(7 + t, 10 + gap));
        end
        warm(evictors, 1'b0);
        expect_value("R12 CASTOUTs of the upgraded line after four misses in its set", castouts_of(target, start_cycle), 1);
      end
      load_line(target, quadword);
      wait_idle();
      expect_value("R12 FETCH_RO of the line after it left", u_l2.count_tx(TX_FETCH_RO, target, start_cycle), 1);
    end

    // Three ways are pinned by landed stores, and a store to the fourth line waits in the buffer behind a
    // store whose upgrade is held. XI_INV then takes the fourth line. Its refetch from the head may take the
    // way that the store names, or roll back at once, and either way the store must land after that.
    begin_case("R20 refetch_with_three_ways_pinned");
    for (int round = 0; round < 2; round++) begin
      line_t  pinned_set[$];
      line_t  target;
      line_t  blocker;
      int     rollbacks;
      int     retries;
      bit     rolled_back;
      longint wait_start;
      for (int t = 0; t < 4; t++) begin
        pinned_set.push_back(line(t, 20 + round));
      end
      target = pinned_set[3];
      blocker = line(9, 22 + round);
      warm(pinned_set, 1'b1);
      warm('{blocker}, 1'b0);
      checkpoint();
      drain();
      pin_lines(pinned_set[0:2]);
      rollbacks = u_model.rollbacks_seen;
      retries = u_model.retries_seen;
      start_cycle = cycle;
      u_l2.hold_fills = 1'b1;
      store_line(blocker, 0);
      store_line(target, 5);
      step(10);
      send_xi_and_wait(target, RX_XI_INV);
      step(10 + 20 * round);
      u_l2.hold_fills = 1'b0;
      wait_start = cycle;
      while (cycle - wait_start < 2000 && !(u_model.retries_seen > retries && !rty_busy && !u_model.in_retry)
             && !(u_model.retries_seen == retries && system_idle() && cycle - last_activity_cycle >= 60)) begin
        step();
      end
      rolled_back = u_model.retries_seen > retries;
      if (rolled_back) begin
        core_flush();
        step(3);
        expect_value("R20 rollbacks for the refetch", u_model.rollbacks_seen, rollbacks + 1);
        note("R20 the refetch with three ways pinned rolled back");
        u_core.forward_mode = 1'b1;
        for (int t = 0; t < 3; t++) begin
          store_line(pinned_set[t], t);
          u_core.push_checkpoint();
        end
        store_line(blocker, 0);
        u_core.push_checkpoint();
        store_line(target, 5);
        u_core.push_checkpoint();
        load_line(target, 5);
        u_core.push_checkpoint();
        wait_idle();
        u_core.forward_mode = 1'b0;
        expect_value("R20 rollbacks in forward mode after the refetch", u_model.rollbacks_seen, rollbacks + 1);
      end
      else begin
        drain();
        note("R20 the refetch with three ways pinned took the way of its store");
        expect_value("R20 FETCH_EX of the line taken under its buffered store", u_l2.count_tx(TX_FETCH_EX, target, start_cycle), 1);
      end
      expect_value("R20 CASTOUTs of the pinned lines", castouts_of(pinned_set[0], start_cycle) + castouts_of(pinned_set[1], start_cycle)
                   + castouts_of(pinned_set[2], start_cycle), 0);
      load_line(target, 5);
      load_all_quadwords(pinned_set);
      checkpoint();
      drain();
    end

    begin_case("miss_stream_with_stalls");
    random_pool.delete();
    for (int t = 0; t < 8; t++) begin
      random_pool.push_back(line(t, 55));
      random_pool.push_back(line(t, 56));
    end
    random_traffic(800, 35, 0, 0, 1'b1);

    begin_case("misses_flush");
    flush_and_check();
  endtask

  // ----------------------------------------------------------------
  // Run: cross-interrogates
  // ----------------------------------------------------------------

  // An XI that is not held must be answered well inside the hold limit.
  task automatic send_xi_and_wait(line_t target, logic [2:0] kind);
    u_l2.send_xi(target, kind);
    step(2);
    wait_for(WAIT_XI, 0, 200);
  endtask

  task automatic run_xi();
    line_t lines_a[$];
    line_t blocker;
    line_t target;
    longint start_cycle;
    logic [31:0] status;

    begin_case("xi_answers");
    for (int t = 0; t < 6; t++) begin
      lines_a.push_back(line(t, 3 * t + 1));
    end
    warm(lines_a[0:1], 1'b0);
    warm(lines_a[2:5], 1'b1);
    make_changed(lines_a[4:5]);
    send_xi_and_wait(lines_a[0], RX_XI_INV);
    send_xi_and_wait(lines_a[1], RX_XI_RO);
    send_xi_and_wait(lines_a[2], RX_XI_INV);
    send_xi_and_wait(lines_a[3], RX_XI_RO);
    send_xi_and_wait(lines_a[4], RX_XI_INV);
    send_xi_and_wait(lines_a[5], RX_XI_RO);
    send_xi_and_wait(line(12, 40), RX_XI_INV);
    send_xi_and_wait(line(12, 41), RX_XI_RO);
    expect_value("XI answers", u_l2.count_tx_any(TX_XI_DATA, 0) * 100 + u_l2.count_tx_any(TX_XI_CLEAN, 0) * 10 + u_l2.count_tx_any(TX_XI_MISS, 0), 242);
    start_cycle = cycle;
    load_all_quadwords(lines_a);
    store_line(lines_a[5], 3);
    drain();
    expect_value("FETCH_EX after XI_RO", u_l2.count_tx(TX_FETCH_EX, lines_a[5], start_cycle), 1);
    checkpoint();
    drain();

    blocker = line(13, 42);
    begin
      line_t single[$];
      single.push_back(blocker);
      warm(single, 1'b0);
    end

    for (int kind = 0; kind < 2; kind++) begin
      begin_case(kind == 0 ? "R2 xi_inv_buffered_store" : "R2 xi_ro_buffered_store");
      target = lines_a[2 + kind];
      load_line(target, 0);
      wait_idle();
      u_l2.fill_ex_pct = 100;
      store_line(target, 6);
      wait_idle();
      checkpoint();
      drain();
      start_cycle = cycle;
      u_l2.hold_fills = 1'b1;
      store_line(blocker, 0);
      store_line(target, 2);
      step(10);
      send_xi_and_wait(target, kind == 0 ? RX_XI_INV : RX_XI_RO);
      step(10);
      u_l2.hold_fills = 1'b0;
      wait_idle();
      drain();
      expect_value("FETCH_EX of the line whose buffered store lost its exclusive mark", u_l2.count_tx(TX_FETCH_EX, target, start_cycle), 1);
      load_all_quadwords(lines_a[2 + kind : 2 + kind]);
      checkpoint();
      drain();
      // the blocking line is read-only again for the next case
      send_xi_and_wait(blocker, RX_XI_RO);
      u_l2.fill_ex_pct = 30;
    end

    // The head entry loses its EX mark to an XI_INV and refetches its line, which has left the set. The
    // refetch must not evict a line that holds a younger buffered store.
    begin_case("R2 refetch_victim_with_buffered_store");
    for (int variant = 0; variant < 4; variant++) begin
      line_t set_lines[$];
      line_t other;
      for (int t = 0; t < 4; t++) begin
        set_lines.push_back(line(t, 53 + variant));
      end
      target = set_lines[0];
      other = set_lines[1 + variant % 3];
      warm(set_lines, 1'b1);
      make_changed(set_lines);
      // the line with the buffered store is least recently used in variants 0 and 1
      for (int t = 0; t < 4; t++) begin
        if (set_lines[t] != other) begin
          load_line(set_lines[t], 1);
        end
      end
      if (variant >= 2) begin
        load_line(other, 1);
      end
      wait_idle();
      start_cycle = cycle;
      u_l2.hold_fills = 1'b1;
      store_line(blocker, 0);
      store_line(target, 7);
      if (variant % 2 == 1) begin
        store_line(other, 4);
      end
      step(10);
      send_xi_and_wait(target, RX_XI_INV);
      if (variant % 2 == 0) begin
        store_line(other, 4);
      end
      step(10);
      u_l2.hold_fills = 1'b0;
      wait_idle();
      drain();
      expect_value("FETCH_EX of the line that left under its buffered store", u_l2.count_tx(TX_FETCH_EX, target, start_cycle), 1);
      expect_value("CASTOUTs of the line with a buffered store", castouts_of(other, start_cycle), 0);
      load_all_quadwords(set_lines);
      checkpoint();
      drain();
      send_xi_and_wait(blocker, RX_XI_RO);
    end

    // The refetch picks its victim while the core streams loads to another line of the set, so the LRU
    // order is read in the cycle in which a load's use of that line is recorded. A fourth line is pinned,
    // which leaves the streamed line and the least recently used one to choose from. The way of a line is
    // not visible at the ports, so every assignment of the four roles to the lines of the set is taken.
    begin_case("refetch_victim_under_load_stream");
    begin
      int variant;
      variant = 0;
      for (int refetched = 0; refetched < 4; refetched++) begin
        for (int streamed = 0; streamed < 4; streamed++) begin
          for (int oldest = 0; oldest < 4; oldest++) begin
            line_t set_lines[$];
            line_t pinned_line;
            if (streamed == refetched || oldest == refetched || oldest == streamed) begin
              continue;
            end
            for (int t = 0; t < 4; t++) begin
              set_lines.push_back(line(10 + t, 17 + variant));
            end
            pinned_line = set_lines[6 - refetched - streamed - oldest];
            variant++;
            warm(set_lines, 1'b1);
            make_changed(set_lines);
            load_line(set_lines[oldest], 0);
            load_line(set_lines[streamed], 0);
            wait_idle();
            pin_lines('{pinned_line});

            start_cycle = cycle;
            u_l2.hold_fills = 1'b1;
            store_line(blocker, 0);
            store_line(set_lines[refetched], 7);
            step(10);
            send_xi_and_wait(set_lines[refetched], RX_XI_INV);
            for (int i = 0; i < 64; i++) begin
              load_line(set_lines[streamed], i % 8);
            end
            step(4);
            u_l2.hold_fills = 1'b0;
            wait_idle();
            drain();
            for (int t = 0; t < 4; t++) begin
              if (t != refetched) begin
                expect_value($sformatf("CASTOUTs of %s for the refetch of %s under loads of %s", hex_line(set_lines[t]),
                                       hex_line(set_lines[refetched]), hex_line(set_lines[streamed])),
                             castouts_of(set_lines[t], start_cycle), t == oldest ? 1 : 0);
              end
            end
            checkpoint();
            drain();
            send_xi_and_wait(blocker, RX_XI_RO);
          end
        end
      end
    end

    // an XI presented k cycles after a store to a clean exclusive line, then a checkpoint or a retry
    begin_case("R2 M5 M6 M7 store_then_xi");
    target = lines_a[4];
    for (int ending = 0; ending < 2; ending++) begin
      for (int k = 0; k <= 8; k++) begin
        send_xi_and_wait(target, RX_XI_INV);
        u_l2.fill_ex_pct = 100;
        load_line(target, 0);
        wait_idle();
        u_l2.fill_ex_pct = 30;
        checkpoint();
        drain();
        u_l2.send_xi(target, RX_XI_INV, k);
        store_line(target, k % 8);
        step(30);
        if (ending == 0) begin
          checkpoint();
        end
        else begin
          retry_now();
        end
        wait_idle();
        drain();
        load_line(target, k % 8);
        wait_idle();
      end
    end
    checkpoint();
    drain();

    // The same sweep with XI_RO. An XI_RO answered without the store leaves the line read-only, so the store
    // must send FETCH_EX and land after FILL_EX. A store that lands in the read-only line makes the next
    // XI_INV an XI_DATA from a line that the L2 holds as read-only, which the bench L2 reports.
    begin_case("R14 store_then_xi_ro");
    target = line(9, 60);
    for (int ending = 0; ending < 2; ending++) begin
      for (int k = 0; k <= 8; k++) begin
        int clean_answers;
        send_xi_and_wait(target, RX_XI_INV);
        u_l2.fill_ex_pct = 100;
        load_line(target, 0);
        wait_idle();
        u_l2.fill_ex_pct = 30;
        checkpoint();
        drain();
        start_cycle = cycle;
        u_l2.send_xi(target, RX_XI_RO, k);
        store_line(target, k % 8);
        step(30);
        if (ending == 0) begin
          checkpoint();
        end
        else begin
          retry_now();
        end
        wait_idle();
        drain();
        clean_answers = u_l2.count_tx(TX_XI_CLEAN, target, start_cycle) + u_l2.count_tx(TX_XI_MISS, target, start_cycle);
        if (clean_answers > 0) begin
          note($sformatf("R14 XI_RO %0d cycles after the store answered without the store", k));
        end
        else begin
          note($sformatf("R14 XI_RO %0d cycles after the store answered with XI_DATA", k));
        end
        if (ending == 0 && clean_answers > 0) begin
          expect_value($sformatf("R14 FETCH_EX of the store behind an XI_RO %0d cycles later", k), u_l2.count_tx(TX_FETCH_EX, target, start_cycle), 1);
        end
        load_line(target, k % 8);
        wait_idle();
      end
    end
    send_xi_and_wait(target, RX_XI_INV);
    checkpoint();
    drain();

    begin_case("xi_cross_fetch");
    target = line(14, 43);
    u_l2.fill_delay_min = 12;
    u_l2.fill_delay_max = 12;
    u_l2.arm_cross(TX_FETCH_RO, RX_XI_INV);
    start_cycle = cycle;
    load_line(target, 3);
    wait_idle();
    expect_value("XI_MISS to an XI crossing the FETCH", u_l2.count_tx(TX_XI_MISS, target, start_cycle), 1);
    load_line(target, 4);
    wait_idle();

    // The read-only copy is given up when FETCH_EX is sent, so an XI that crosses the upgrade finds no line.
    for (int kind = 0; kind < 2; kind++) begin
      begin_case(kind == 0 ? "M3 xi_inv_cross_upgrade" : "M3 xi_ro_cross_upgrade");
      target = line(14 + kind, 44);
      u_l2.fill_ex_pct = 0;
      load_line(target, 0);
      wait_idle();
      u_l2.arm_cross(TX_FETCH_EX, kind == 0 ? RX_XI_INV : RX_XI_RO);
      start_cycle = cycle;
      store_line(target, 5);
      wait_idle();
      drain();
      expect_value("FETCH_EX of the upgrade", u_l2.count_tx(TX_FETCH_EX, target, start_cycle), 1);
      expect_value("XI_MISS to an XI crossing an upgrade", u_l2.count_tx(TX_XI_MISS, target, start_cycle), 1);
      expect_value("XI_CLEAN and XI_DATA to an XI crossing an upgrade",
                   u_l2.count_tx(TX_XI_CLEAN, target, start_cycle) + u_l2.count_tx(TX_XI_DATA, target, start_cycle), 0);
      load_line(target, 5);
      wait_idle();
      u_l2.fill_ex_pct = 30;
      checkpoint();
      drain();
      start_cycle = cycle;
      send_xi_and_wait(target, RX_XI_INV);
      expect_value("XI_DATA with the stored bytes after the upgrade", u_l2.count_tx(TX_XI_DATA, target, start_cycle), 1);
    end
    u_l2.fill_delay_min = 2;
    u_l2.fill_delay_max = 6;

    begin_case("xi_cross_castout");
    lines_a.delete();
    for (int t = 0; t < 5; t++) begin
      lines_a.push_back(line(t, 45));
    end
    warm(lines_a[0:3], 1'b1);
    make_changed(lines_a[0:3]);
    u_l2.tx_ready_pct = 30;
    u_l2.arm_cross(TX_CASTOUT, RX_XI_INV);
    start_cycle = cycle;
    load_line(lines_a[4], 0);
    wait_idle();
    u_l2.tx_ready_pct = 100;
    if (u_l2.count_tx_any(TX_CASTOUT, start_cycle) != 1 || u_l2.count_tx_any(TX_XI_MISS, start_cycle) != 1) begin
      fail("xi", "an XI crossing a CASTOUT was not answered XI_MISS after the castout");
    end
    load_all_quadwords(lines_a);

    // An XI answer waits for the message in progress on l2_tx, and the beats of that message stay together.
    // Each round takes l2_tx_ready at another rate, so that an answer also finds the transmit queue full.
    begin_case("xi_answers_behind_castout");
    for (int round = 0; round < 4; round++) begin
      line_t  castout_set[$];
      line_t  clean_line;
      line_t  absent_line;
      longint castout_first;
      longint castout_end;
      longint castout_start;
      int     set;
      int     ready_pct[4];
      set = round == 0 ? 49 : 3 * round - 1;
      ready_pct = '{20, 10, 30, 15};
      for (int t = 0; t < 5; t++) begin
        castout_set.push_back(line(t, set));
      end
      clean_line = line(6, set + 1);
      absent_line = line(7, set + 2);
      warm(castout_set[0:3], 1'b1);
      make_changed(castout_set[0:3]);
      warm('{clean_line}, 1'b0);
      start_cycle = cycle;
      u_l2.tx_ready_pct = ready_pct[round];
      load_line(castout_set[4], 0);
      castout_start = cycle;
      while (!u_l2.tx_in_message && cycle - castout_start < 200) begin
        step();
      end
      if (!u_l2.tx_in_message) begin
        fail("xi", "no CASTOUT began for the miss in a set of changed lines");
      end
      u_l2.send_xi(clean_line, RX_XI_INV);
      u_l2.send_xi(absent_line, RX_XI_RO, 1);
      wait_idle();
      u_l2.tx_ready_pct = 100;
      castout_first = -1;
      castout_end = -1;
      foreach (u_l2.tx_log[i]) begin
        if (u_l2.tx_log[i].cmd == TX_CASTOUT && u_l2.tx_log[i].first_cycle >= start_cycle) begin
          castout_first = u_l2.tx_log[i].first_cycle;
          castout_end = u_l2.tx_log[i].last_cycle;
        end
      end
      expect_value("CASTOUTs for the miss", u_l2.count_tx_any(TX_CASTOUT, start_cycle), 1);
      expect_value("XI_CLEAN of the clean line", u_l2.count_tx(TX_XI_CLEAN, clean_line, start_cycle), 1);
      expect_value("XI_MISS of the absent line", u_l2.count_tx(TX_XI_MISS, absent_line, start_cycle), 1);
      foreach (u_l2.tx_log[i]) begin
        if (u_l2.tx_log[i].cmd >= TX_XI_DATA && u_l2.tx_log[i].first_cycle >= castout_first && u_l2.tx_log[i].first_cycle <= castout_end) begin
          fail("xi", $sformatf("XI answer in cycle %0d inside the CASTOUT that ended in cycle %0d", u_l2.tx_log[i].first_cycle, castout_end));
        end
      end
      load_all_quadwords(castout_set);
    end

    // A miss sends its FETCH after the XI_DATA in progress on l2_tx, whose beats stay together.
    begin_case("fetch_behind_xi_data");
    for (int k = 0; k < 4; k++) begin
      line_t  changed_line;
      line_t  miss_line;
      longint data_first;
      longint data_last;
      longint wait_start;
      changed_line = line(8 + k, 48);
      miss_line = line(8 + k, 60);
      warm('{changed_line}, 1'b1);
      make_changed('{changed_line});
      start_cycle = cycle;
      u_l2.tx_ready_pct = 15;
      u_l2.send_xi(changed_line, RX_XI_INV);
      wait_start = cycle;
      while (!u_l2.tx_in_message && cycle - wait_start < 200) begin
        step();
      end
      step(k);
      load_line(miss_line, k);
      wait_idle();
      u_l2.tx_ready_pct = 100;
      data_first = -1;
      data_last = -1;
      foreach (u_l2.tx_log[i]) begin
        if (u_l2.tx_log[i].cmd == TX_XI_DATA && u_l2.tx_log[i].first_cycle >= start_cycle) begin
          data_first = u_l2.tx_log[i].first_cycle;
          data_last = u_l2.tx_log[i].last_cycle;
        end
      end
      expect_value("XI_DATA of the changed line", u_l2.count_tx(TX_XI_DATA, changed_line, start_cycle), 1);
      expect_value("FETCH_RO of the missing line", u_l2.count_tx(TX_FETCH_RO, miss_line, start_cycle), 1);
      foreach (u_l2.tx_log[i]) begin
        if (u_l2.tx_log[i].cmd == TX_FETCH_RO && u_l2.tx_log[i].first_cycle >= data_first && u_l2.tx_log[i].first_cycle <= data_last) begin
          fail("xi", $sformatf("FETCH_RO in cycle %0d inside the XI_DATA of cycles %0d to %0d", u_l2.tx_log[i].first_cycle, data_first, data_last));
        end
      end
    end

    // An XI that arrives while the response queue is full is answered once the core takes the responses.
    begin_case("xi_with_response_queue_full");
    begin
      line_t clean_line;
      line_t hit_line;
      clean_line = line(12, 62);
      hit_line = line(13, 62);
      warm('{clean_line, hit_line}, 1'b0);
      for (int k = 0; k < 3; k++) begin
        start_cycle = cycle;
        u_core.rsp_stall_pct = 100;
        for (int i = 0; i < 9; i++) begin
          load_line(hit_line, i % 8);
        end
        step(12 + 4 * k);
        u_l2.send_xi(clean_line, RX_XI_RO);
        step(40);
        u_core.rsp_stall_pct = 0;
        wait_idle();
        expect_value("XI_CLEAN of the clean line after the stall", u_l2.count_tx(TX_XI_CLEAN, clean_line, start_cycle), 1);
      end
      load_all_quadwords('{clean_line, hit_line});
    end

    begin_case("xi_pinned_held_until_checkpoint");
    target = lines_a[1];
    checkpoint();
    drain();
    store_line(target, 6);
    drain();
    u_l2.send_xi(target, RX_XI_INV);
    step(80);
    if (!u_l2.xi_open) begin
      fail("xi", "an XI to a line changed since the checkpoint was answered before the checkpoint");
    end
    if (!rty_ckpt_req) begin
      fail("xi", "rty_ckpt_req low while an XI is held");
    end
    axi_read(REG_STATUS, status);
    if (!status[4]) begin
      fail("xi", "STATUS.XI_HELD clear while an XI is held");
    end
    start_cycle = cycle;
    checkpoint();
    step(40);
    if (u_l2.xi_busy()) begin
      fail("xi", "held XI not answered 40 cycles after the checkpoint");
    end
    expect_value("XI_DATA of the held line", u_l2.count_tx(TX_XI_DATA, target, start_cycle), 1);
    load_line(target, 6);
    wait_idle();

    begin_case("xi_random_mix");
    random_pool.delete();
    for (int t = 0; t < 6; t++) begin
      random_pool.push_back(line(t, 46));
      random_pool.push_back(line(t, 47));
    end
    random_traffic(1200, 35, 25, 0, 1'b1);

    // A competing core takes every fill of the line back with XI_INV directly behind its last beat. A store
    // at the head upgrading a read-only copy lands after one fill, a store that misses after at most two, and
    // a load that misses is answered after one.
    begin_case("xi_behind_every_fill");
    for (int variant = 0; variant < 4; variant++) begin
      line_t  target;
      longint wait_start;
      int     done_before;
      int     responses_before;
      bit     completed;
      string  what;
      target = line(15, 30 + variant);
      checkpoint();
      drain();
      send_xi_and_wait(target, RX_XI_INV);
      if (variant == 0) begin
        warm('{target}, 1'b0);
      end
      u_l2.fill_ex_pct = variant == 3 ? 100 : 0;
      u_l2.compete_line = target;
      u_l2.compete_fills = 0;
      u_l2.compete_valid = 1'b1;
      done_before = u_model.checkpoints_done;
      responses_before = rsp_taken;
      case (variant)
        0: what = "store at the head upgrading a read-only line";
        1: what = "store that misses";
        2: what = "load that misses, with FILL_RO";
        default: what = "load that misses, with FILL_EX";
      endcase
      if (variant < 2) begin
        store_line(target, 3 + variant);
        u_core.push_checkpoint();
      end
      else begin
        load_line(target, variant);
      end
      wait_start = cycle;
      completed = 1'b0;
      while (!completed && cycle - wait_start < 400) begin
        step();
        completed = variant < 2 ? u_model.checkpoints_done > done_before : rsp_taken > responses_before;
      end
      if (!completed) begin
        fail("competing XI", $sformatf("%s not complete 400 cycles later, after %0d fills each taken back by XI_INV", what, u_l2.compete_fills));
      end
      else if (variant == 1 ? u_l2.compete_fills > 2 : u_l2.compete_fills != 1) begin
        fail("competing XI", $sformatf("%s completed after %0d fills", what, u_l2.compete_fills));
      end
      else begin
        note($sformatf("%s completed after %0d fills each followed by XI_INV", what, u_l2.compete_fills));
      end
      u_l2.compete_valid = 1'b0;
      u_l2.fill_ex_pct = 30;
      wait_idle();
      load_line(target, 3);
      wait_idle();
    end
    checkpoint();
    drain();

    // A store at the head of the buffer to an exclusive, clean and unpinned line, and an XI of that line
    // presented k cycles after the store's acceptance, for k from -6 to 12, so that the XI's lookup meets
    // the store's read grant at every offset. The other three ways of the set hold clean lines, and a fifth
    // line of the set misses after the XI, so a way that the XI empties is refilled at once. The XI answer,
    // the loads and a checkpoint or retry must find the store kept or undone as a whole, and the refilled
    // line untouched.
    begin_case("store_head_xi_sweep");
    cycle_limit = 120000;
    begin
      int round;
      round = 0;
      for (int ending = 0; ending < 2; ending++) begin
        for (int kind = 0; kind < 2; kind++) begin
          for (int k = -6; k <= 12; k++) begin
            line_t  set_lines[$];
            line_t  target;
            line_t  newcomer;
            int     set;
            int     quadword;
            int     responses_before;
            longint accept_cycle;
            int     offset;
            set = (5 * round + 3) % 64;
            round++;
            set_lines.delete();
            for (int t = 0; t < 5; t++) begin
              set_lines.push_back(line(11 + t, set));
            end
            target = set_lines[3];
            newcomer = set_lines[4];
            quadword = (k + 8) % 8;
            checkpoint();
            drain();
            foreach (set_lines[t]) begin
              send_xi_and_wait(set_lines[t], RX_XI_INV);
            end
            warm(set_lines[0:3], 1'b1);
            checkpoint();
            drain();

            u_core.clear_records();
            offset = k;
            start_cycle = cycle;
            after_edge();
            accept_cycle = cycle + 6;
            u_core.push_store(line_address(target, quadword), quadword % 2 == 0 ? 16'hFFFF : 16'h0FF0, rng.qword(), 6);
            u_l2.send_xi(target, kind == 0 ? RX_XI_INV : RX_XI_RO, 6 + k);
            // core_req_ready may fall for the XI's lookup, which moves the store
            step(8);
            while (u_core.store_accept_cycles.size() == 0 && cycle - accept_cycle < 40) begin
              step();
            end
            if (u_core.store_accept_cycles.size() == 0) begin
              fail("bench", "store of the XI sweep not accepted");
            end
            else begin
              offset = int'(accept_cycle + k - u_core.store_accept_cycles[0]);
            end
            step(18);
            responses_before = rsp_taken;
            load_line(newcomer, quadword);
            wait_responses(responses_before + 1, 400, "load of the fifth line of the set");
            if (ending == 0) begin
              retry_now();
            end
            else begin
              int done_before;
              done_before = u_model.checkpoints_done;
              u_core.push_checkpoint();
              wait_for(WAIT_CHECKPOINT, done_before, 800);
            end
            wait_for(WAIT_XI, 0, 800);
            load_all_quadwords('{target, newcomer});
            note($sformatf("%s %0d cycles after the store, %s: answered %s, %0d FETCH_EX", kind == 0 ? "XI_INV" : "XI_RO", offset,
                           ending == 0 ? "retry" : "checkpoint",
                           u_l2.count_tx(TX_XI_DATA, target, start_cycle) > 0 ? "XI_DATA" :
                           u_l2.count_tx(TX_XI_CLEAN, target, start_cycle) > 0 ? "XI_CLEAN" : "XI_MISS",
                           u_l2.count_tx(TX_FETCH_EX, target, start_cycle)));
          end
        end
      end
    end
    checkpoint();
    drain();

    // The competing core again, while the core keeps loading another line in the bank of the request that
    // fetches, one load every gap + 1 cycles. At one per cycle a load owns that bank in AC in nearly every
    // cycle. The slower streams let the fill through and meet the cycles just after it, when the head store
    // first asks for its read. Each rate runs the two stores above and a load that misses with the stream
    // queued behind it.
    begin_case("xi_behind_every_fill_under_loads");
    for (int gap = 0; gap < 4; gap++) begin
      for (int kind = 0; kind < 3; kind++) begin
        line_t  target;
        line_t  polled;
        int     bank;
        int     quadword;
        int     streamed;
        int     done_before;
        int     responses_before;
        longint wait_start;
        bit     completed;
        string  what;
        target = line(15, 48 + 3 * gap + kind);
        polled = line(14, 16 + 3 * gap + kind);
        bank = kind == 1 ? 1 : 0;
        quadword = 2 + bank + 2 * kind;
        checkpoint();
        drain();
        send_xi_and_wait(target, RX_XI_INV);
        warm('{polled}, 1'b0);
        if (kind == 0) begin
          warm('{target}, 1'b0);
        end
        u_l2.fill_ex_pct = 0;
        u_l2.compete_line = target;
        u_l2.compete_fills = 0;
        u_l2.compete_valid = 1'b1;
        done_before = u_model.checkpoints_done;
        responses_before = rsp_taken;
        case (kind)
          0: what = "store at the head upgrading a read-only line";
          1: what = "store that misses";
          default: what = "load that misses";
        endcase
        if (kind < 2) begin
          store_line(target, quadword);
          u_core.push_checkpoint();
        end
        else begin
          load_line(target, quadword);
        end

        // loads topped up every cycle until the request completes
        streamed = 0;
        wait_start = cycle;
        completed = 1'b0;
        while (!completed && cycle - wait_start < 600) begin
          while (u_core.pending() < 4) begin
            load_line(polled, bank + 2 * (streamed % 4), gap);
            streamed++;
          end
          step();
          completed = kind < 2 ? u_model.checkpoints_done > done_before : rsp_taken > responses_before;
        end
        if (!completed) begin
          fail("competing XI", $sformatf("%s not complete 600 cycles later under loads to its bank every %0d cycles, after %0d fills each taken back by XI_INV",
                                         what, gap + 1, u_l2.compete_fills));
        end
        else if (kind == 1 ? u_l2.compete_fills > 2 : u_l2.compete_fills != 1) begin
          fail("competing XI", $sformatf("%s completed under loads to its bank every %0d cycles after %0d fills", what, gap + 1,
                                         u_l2.compete_fills));
        end
        else begin
          note($sformatf("%s completed under loads to its bank every %0d cycles after %0d fills each followed by XI_INV, %0d cycles",
                         what, gap + 1, u_l2.compete_fills, cycle - wait_start));
        end

        // The last fill may still be installing when the L2 falls idle, so the check load waits for quiet ports.
        u_l2.compete_valid = 1'b0;
        u_l2.fill_ex_pct = 30;
        wait_idle();
        drain();
        load_line(target, quadword);
        wait_idle();
      end
    end
    checkpoint();
    drain();

    // The core stores to one line every few cycles and checkpoints whenever rty_ckpt_req is high, while the
    // L2 sends one XI_INV of that line. Each checkpoint unpins the line, and a store granted its read before
    // the XI's next lookup pins it again. A hold that no checkpoint ends rolls back after HOLD_LIMIT cycles,
    // and the replay ends within RESTORE_LIMIT, so two hold limits and one restore bound the answer however
    // the stream runs.
    begin_case("R27 xi_under_store_stream");
    cycle_limit = 160000;
    begin
      int    spacings[5];
      int    reactions[3];
      int    bound;
      line_t target;
      spacings = '{1, 2, 3, 5, 8};
      reactions = '{0, 4, 16};
      target = line(9, 61);
      bound = 2 * int'(u_model.hold_limit) + RESTORE_LIMIT;
      foreach (spacings[s]) begin
        foreach (reactions[r]) begin
          int     stores;
          int     held_checkpoints;
          int     done_seen;
          int     sent_before;
          int     retries_before;
          bit     streaming;
          bit     checkpoint_pending;
          bit     over_bound;
          longint stream_start;
          longint next_store;
          longint react_at;
          longint last_done;
          longint delivered;
          longint answered;
          string  setting;
          setting = $sformatf("stores every %0d cycles, checkpoint %0d cycles after rty_ckpt_req", spacings[s], reactions[r]);

          // line exclusive, unchanged and unpinned
          send_xi_and_wait(target, RX_XI_INV);
          u_l2.fill_ex_pct = 100;
          load_line(target, 0);
          wait_idle();
          u_l2.fill_ex_pct = 30;
          checkpoint();
          drain();

          // The XI follows the first store of the stream, which has pinned the line by then.
          stores = 0;
          held_checkpoints = 0;
          done_seen = u_model.checkpoints_done;
          sent_before = u_l2.xi_sent;
          retries_before = u_model.retries_seen;
          streaming = 1'b1;
          checkpoint_pending = 1'b0;
          over_bound = 1'b0;
          stream_start = cycle;
          next_store = cycle;
          react_at = -1;
          last_done = cycle;
          delivered = -1;
          answered = -1;
          u_l2.send_xi(target, RX_XI_INV, 12);
          while (answered < 0 && !finishing && !rty_busy && u_model.retries_seen == retries_before) begin
            if (streaming && cycle >= next_store && u_core.pending() < 2) begin
              store_line(target, stores % 8);
              stores++;
              next_store = cycle + spacings[s];
            end

            // rty_ckpt_req falls one cycle after rty_ckpt_done, so that cycle is not taken as a new request.
            if (u_model.checkpoints_done != done_seen) begin
              done_seen = u_model.checkpoints_done;
              last_done = cycle;
              checkpoint_pending = 1'b0;
              if (delivered >= 0) begin
                held_checkpoints++;
              end
            end
            if (!checkpoint_pending && react_at < 0 && rty_ckpt_req && cycle - last_done > 1) begin
              react_at = cycle + reactions[r];
            end
            if (react_at >= 0 && cycle >= react_at) begin
              u_core.push_checkpoint();
              checkpoint_pending = 1'b1;
              react_at = -1;
            end

            if (delivered < 0 && u_l2.xi_sent > sent_before) begin
              delivered = u_l2.xi_open_cycle;
            end
            if (delivered < 0 && cycle - stream_start > bound) begin
              fail("R27", $sformatf("XI_INV of %s not taken from l2_rx %0d cycles after it was due", hex_line(target), bound));
              break;
            end
            if (delivered >= 0 && !u_l2.xi_busy()) begin
              answered = cycle;
            end
            else if (delivered >= 0 && cycle - delivered > bound && !over_bound) begin
              fail("R27", $sformatf("XI_INV of %s not answered %0d cycles after delivery, with %s, %0d stores, held through %0d checkpoints",
                                   hex_line(target), bound, setting, stores, held_checkpoints));
              over_bound = 1'b1;
              streaming = 1'b0;
            end
            else if (over_bound && cycle - delivered > 2 * bound) begin
              fail("R27", $sformatf("XI_INV of %s still held %0d cycles after the stream stopped", hex_line(target), bound));
              break;
            end
            step();
          end

          // A rollback is the other way out, and the XI is answered once the replay has unpinned the line.
          if (rty_busy || u_model.retries_seen != retries_before) begin
            longint rollback_cycle;
            rollback_cycle = cycle;
            core_flush();
            wait_retry_end(retries_before);
            core_flush();
            while (u_l2.xi_busy() && cycle - delivered <= bound) begin
              step();
            end
            if (u_l2.xi_busy()) begin
              fail("R27", $sformatf("XI_INV of %s not answered %0d cycles after delivery, with %s and a rollback after %0d cycles",
                                   hex_line(target), bound, setting, rollback_cycle - delivered));
            end
            else begin
              note($sformatf("R27 %s: rollback %0d cycles after delivery, answered within %0d cycles", setting,
                             rollback_cycle - delivered, cycle - delivered));
            end
          end
          else if (answered >= 0 && !over_bound) begin
            note($sformatf("R27 %s: answered %0d cycles after delivery, %0d stores, %0d checkpoints while held", setting,
                           answered - delivered, stores, held_checkpoints));
          end
          wait_for(WAIT_XI, 0, 2 * bound);
          wait_idle();
          checkpoint();
          drain();
          load_all_quadwords('{target});
        end
      end
    end
    checkpoint();
    drain();

    begin_case("xi_flush");
    flush_and_check();
  endtask

  // ----------------------------------------------------------------
  // Run: errors
  // ----------------------------------------------------------------

  task automatic inject(int target, int mode);
    axi_write(REG_ERR_INJECT, 32'((target << 2) | mode));
    step(4);
  endtask

  task automatic expect_injection_used(string what);
    $display("cycle %0d waiting for the injected error (%s)", cycle, what);
    wait_for(WAIT_INJECTION, 0, 200);
  endtask

  // No read of another kind has taken the injection, so MODE is unchanged and rty_err_ce has not pulsed.
  task automatic expect_injection_armed(string what, int mode, int ce_before);
    logic [31:0] value;
    axi_read(REG_ERR_INJECT, value);
    expect_value({"ERR_INJECT.MODE after ", what}, value[1:0], mode);
    expect_value({"rty_err_ce pulses after ", what}, u_model.ce_events, ce_before);
  endtask

  task automatic recover_from_fatal();
    if (!rty_fatal) begin
      fail("error", "rty_fatal low after an uncorrectable error that cannot be undone");
    end
    load_line(line(0, 0), 0);
    wait_idle();
    core_reset();
    init_core();
  endtask

  // ERR_STATUS is cleared before each fatal case, so that the case alone sets its bits.
  task automatic clear_error_status(output int ue_count);
    logic [31:0] value;
    axi_write(REG_ERR_STATUS, 32'hF);
    axi_read(REG_UE_COUNT, value);
    ue_count = int'(value[15:0]);
  endtask

  // A fatal uncorrectable error sets UE and FATAL and counts once in UE_COUNT.
  task automatic expect_fatal_ue_counted(string what, int ue_before);
    logic [31:0] value;
    axi_read(REG_ERR_STATUS, value);
    expect_value({"ERR_STATUS after ", what}, value, 32'h6);
    axi_read(REG_UE_COUNT, value);
    expect_value({"UE_COUNT after ", what}, value, ue_before + 1);
  endtask

  localparam int REPLAY_FIRST_OFFSET = 14;
  localparam int REPLAY_LAST_OFFSET  = 40;

  // A fresh count for each case: ERR_STATUS and both counters are cleared.
  task automatic clear_error_records();
    axi_write(REG_ERR_STATUS, 32'hF);
    axi_write(REG_CE_COUNT, 32'h0);
    axi_write(REG_UE_COUNT, 32'h0);
  endtask

  task automatic quiet_axi_port();
    injection_poll = 1'b0;
    wait (u_axi.served == u_axi.posted && !u_axi.busy);
  endtask

  // One injection, one report in all: one pulse and one count of its kind, its ERR_STATUS bit, and MODE 0.
  task automatic expect_reported_once(string what, int mode, int ce_before, int ue_before);
    logic [31:0] value;
    expect_value({"rty_err_ce pulses for ", what}, ce_pulses - ce_before, mode == 1);
    expect_value({"rty_err_ue pulses for ", what}, ue_pulses - ue_before, mode == 2);
    axi_read(REG_CE_COUNT, value);
    expect_value({"CE_COUNT after ", what}, value, mode == 1);
    axi_read(REG_UE_COUNT, value);
    expect_value({"UE_COUNT after ", what}, value, mode == 2);
    axi_read(REG_ERR_STATUS, value);
    expect_value({"ERR_STATUS after ", what}, value, mode == 1 ? 32'h1 : 32'h2);
    axi_read(REG_ERR_INJECT, value);
    expect_value({"ERR_INJECT after ", what}, value, 0);
  endtask

  // The retry starts offset edges after the load's acceptance. Up to offset 3 it drops the load before the
  // load's data leave the pipeline, so the injection stays armed for the next load. The response of a load
  // accepted in cycle n enters the response queue at edge n + 4, and the error it carries is reported then,
  // even though a retry that starts at that edge drops the response.
  task automatic load_injection_across_retry(line_t target, int mode, int offset);
    int          ce_before;
    int          ue_before;
    int          errors_before;
    int          retries;
    bit          reported;
    logic [31:0] value;
    string       what;

    what = $sformatf("a MODE %0d load injection with a retry %0d edges after the load", mode, offset);
    note(what);
    warm('{target}, 1'b1);
    clear_error_records();
    ce_before = ce_pulses;
    ue_before = ue_pulses;
    errors_before = rsp_err_taken;
    inject(INJECT_LOAD, mode);
    watch_reports = ce_pulses + ue_pulses;
    watch_failed = 1'b0;
    injection_watch = 1'b1;
    injection_poll = 1'b1;

    retries = u_model.retries_seen;
    after_edge();
    load_line(target, 2);
    if (offset == 0) begin
      u_core.request_retry();
    end
    else begin
      u_core.retry_after_acceptance(offset);
    end
    wait_for(WAIT_RETRY, retries, 1500);
    core_flush();
    step(3);
    expect_value({"retry start edge less the load's acceptance, ", what},
                 u_model.retry_start_cycle - u_core.load_accept_cycles[u_core.load_accept_cycles.size() - 1], offset);

    reported = offset >= 4;
    axi_read(REG_ERR_INJECT, value);
    expect_value({"ERR_INJECT.MODE after the retry, ", what}, value[1:0], reported ? 0 : mode);
    expect_value({"error pulses before the next load, ", what}, ce_pulses + ue_pulses - watch_reports, reported);
    for (int i = 0; i < 3; i++) begin
      load_line(target, 2);
    end
    wait_idle();
    step(8);
    quiet_axi_port();
    expect_reported_once(what, mode, ce_before, ue_before);
    expect_value({"responses with core_rsp_err, ", what}, rsp_err_taken - errors_before, mode == 2 && offset != 4);
    injection_watch = 1'b0;
  endtask

  // The load misses and carries the injection when it is replayed after the fill. A CTRL.RETRY write is
  // placed so that the retry starts start_offset edges after the load's acceptance.
  task automatic replay_injection_across_ctrl_retry(line_t target, int mode, int start_offset, output bit armed_after);
    int          ce_before;
    int          ue_before;
    int          errors_before;
    int          retries;
    int          ticket;
    longint      accept;
    longint      handshake;
    logic [31:0] value;
    string       what;

    what = $sformatf("a MODE %0d load injection on a load that misses, with CTRL.RETRY starting %0d edges after it", mode, start_offset);
    note(what);
    clear_error_records();
    ce_before = ce_pulses;
    ue_before = ue_pulses;
    errors_before = rsp_err_taken;
    inject(INJECT_LOAD, mode);
    watch_reports = ce_pulses + ue_pulses;
    watch_failed = 1'b0;
    injection_watch = 1'b1;
    quiet_axi_port();

    retries = u_model.retries_seen;
    after_edge();
    if (axi_edge_from(cycle + start_offset) != cycle + start_offset) begin
      after_edge();
    end
    accept = cycle;
    load_line(target, 5);
    handshake = accept + start_offset - 4;
    while (cycle < handshake - 2) begin
      step();
    end
    ticket = u_axi.post_write(REG_CTRL, 32'h1, 4'hF, 0, 0);
    wait_for(WAIT_RETRY, retries, 1500);
    core_flush();
    step(3);
    wait (u_axi.served >= ticket);
    expect_value({"load acceptance, ", what}, u_core.load_accept_cycles[u_core.load_accept_cycles.size() - 1], accept);
    expect_value({"later handshake less its planned edge, ", what}, (aw_fire_cycle > w_fire_cycle ? aw_fire_cycle : w_fire_cycle) - handshake, 0);
    expect_value({"retry start edge less the load's acceptance, ", what}, u_model.retry_start_cycle - accept, start_offset);

    axi_read(REG_ERR_INJECT, value);
    armed_after = value[1:0] != 2'b00;
    note(armed_after ? string'("injection armed after the retry") : string'("error reported before the retry"));
    expect_value({"error pulses before the next load, ", what}, ce_pulses + ue_pulses - watch_reports, !armed_after);
    load_line(target, 5);
    load_line(target, 5);
    wait_idle();
    step(8);
    expect_reported_once(what, mode, ce_before, ue_before);
    if (mode == 2 && (armed_after ? rsp_err_taken - errors_before != 1 : rsp_err_taken - errors_before > 1)) begin
      fail("error", $sformatf("%0d responses with core_rsp_err after %s", rsp_err_taken - errors_before, what));
    end
    injection_watch = 1'b0;
  endtask

  task automatic run_errors();
    line_t lines_e[$];
    logic [31:0] value;
    longint start_cycle;
    int ue_before;

    for (int t = 0; t < 4; t++) begin
      lines_e.push_back(line(t, 33));
    end
    warm(lines_e, 1'b1);
    make_changed(lines_e[2:3]);

    begin_case("ce_load");
    inject(INJECT_LOAD, 1);
    load_line(lines_e[0], 0);
    wait_idle();
    expect_injection_used("load, single bit");
    axi_read(REG_CE_COUNT, value);
    expect_value("CE_COUNT after one corrected load", value, 1);

    begin_case("ue_load");
    inject(INJECT_LOAD, 2);
    load_line(lines_e[0], 1);
    wait_idle();
    expect_injection_used("load, double bit");
    load_line(lines_e[0], 1);
    wait_idle();
    axi_read(REG_UE_COUNT, value);
    expect_value("UE_COUNT after one uncorrectable load", value, 1);
    axi_read(REG_ERR_STATUS, value);
    expect_value("ERR_STATUS after CE and UE", value, 32'h3);
    axi_read(REG_ERR_INJECT, value);
    expect_value("ERR_INJECT.MODE after use", value[1:0], 0);

    begin_case("irq_and_rw1c");
    axi_write(REG_IRQ_EN, 32'h2);
    step(12);
    if (!axi_irq) begin
      fail("irq", "axi_irq low with ERR_STATUS.UE and IRQ_EN.UE set");
    end
    axi_write(REG_ERR_STATUS, 32'h1);
    step(12);
    if (!axi_irq) begin
      fail("irq", "clearing CE dropped axi_irq, which UE still holds");
    end
    axi_write(REG_ERR_STATUS, 32'h2);
    step(12);
    if (axi_irq) begin
      fail("irq", "axi_irq high after ERR_STATUS was cleared");
    end
    axi_write(REG_CE_COUNT, 32'h0);
    axi_read(REG_CE_COUNT, value);
    expect_value("CE_COUNT after a write", value, 0);
    axi_write(REG_IRQ_EN, 32'hF);

    begin_case("ce_store_read");
    inject(INJECT_STORE, 1);
    store_line(lines_e[1], 4);
    drain();
    expect_injection_used("store read, single bit");
    load_line(lines_e[1], 4);
    wait_idle();
    checkpoint();
    drain();

    begin_case("ce_castout_read");
    inject(INJECT_CASTOUT, 1);
    send_xi_and_wait(lines_e[2], RX_XI_INV);
    expect_injection_used("XI_DATA read, single bit");
    load_line(lines_e[2], 0);
    wait_idle();

    begin_case("ce_replay_read");
    store_line(lines_e[3], 0);
    store_line(lines_e[3], 1);
    drain();
    inject(INJECT_REPLAY, 1);
    retry_now();
    expect_injection_used("replay read, single bit");
    load_line(lines_e[3], 0);
    load_line(lines_e[3], 1);
    wait_idle();
    axi_write(REG_ERR_STATUS, 32'hF);
    axi_read(REG_CE_COUNT, value);
    expect_value("CE_COUNT after three corrected errors", value, 3);

    // The log must take the old doubleword as stored, so that the replay leaves no error in the array.
    begin_case("R18 ce_store_read_then_retry");
    for (int round = 0; round < 2; round++) begin
      axi_write(REG_CE_COUNT, 32'h0);
      inject(INJECT_STORE, 1);
      u_core.push_store(line_address(lines_e[1], 6 + round), round == 0 ? 16'hFFFF : 16'h00F0, rng.qword());
      drain();
      expect_injection_used("store read before a retry, single bit");
      retry_now();
      load_line(lines_e[1], 6 + round);
      load_line(lines_e[1], 6 + round);
      wait_idle();
      step(8);
      axi_read(REG_CE_COUNT, value);
      expect_value("R18 CE_COUNT after the retry and loads of the restored quadword", value, 1);
    end
    axi_write(REG_ERR_STATUS, 32'hF);

    begin_case("ue_store_read_fatal");
    clear_error_status(ue_before);
    inject(INJECT_STORE, 2);
    store_line(lines_e[1], 5);
    drain();
    expect_injection_used("store read, double bit");
    recover_from_fatal();
    expect_fatal_ue_counted("a double-bit error in a store read", ue_before);
    warm(lines_e, 1'b1);

    begin_case("ue_castout_read_fatal");
    make_changed(lines_e[2:2]);
    clear_error_status(ue_before);
    inject(INJECT_CASTOUT, 2);
    send_xi_and_wait(lines_e[2], RX_XI_INV);
    expect_injection_used("XI_DATA read, double bit");
    recover_from_fatal();
    expect_fatal_ue_counted("a double-bit error in an XI_DATA read", ue_before);
    warm(lines_e, 1'b1);

    begin_case("ue_replay_read_fatal");
    store_line(lines_e[0], 3);
    drain();
    clear_error_status(ue_before);
    inject(INJECT_REPLAY, 2);
    retry_now();
    expect_injection_used("replay read, double bit");
    recover_from_fatal();
    expect_fatal_ue_counted("a double-bit error in a replay read", ue_before);

    begin_case("tag_parity_fatal");
    warm(lines_e, 1'b1);
    clear_error_status(ue_before);
    inject(INJECT_TAG, 1);
    load_line(lines_e[0], 2);
    step(40);
    expect_injection_used("tag parity");
    core_flush();
    step(20);
    recover_from_fatal();
    expect_fatal_ue_counted("a tag parity error", ue_before);
    axi_read(REG_UE_COUNT, value);
    expect_value("UE_COUNT after one load and four fatal uncorrectable errors", value, 5);
    if (!axi_irq) begin
      fail("irq", "axi_irq low with fatal errors and every interrupt enabled");
    end

    begin_case("ue_count_write_clears");
    axi_write(REG_UE_COUNT, 32'h0000_1234);
    axi_read(REG_UE_COUNT, value);
    expect_value("UE_COUNT after a write", value, 0);

    // The first of two back-to-back stores to one quadword finds an uncorrectable error in its read. It does
    // not write, so the second store merges over the quadword as the array holds it. Byte 0, whose bits the
    // injection flips, is written by neither store. The scoreboard stops at rty_fatal, so the load and the
    // XI_DATA are compared here.
    begin_case("R17 ue_store_read_then_store");
    begin
      qword_t      old_value;
      qword_t      second_data;
      qword_t      expected;
      logic [15:0] second_be;
      int          responses_before;
      longint      start_cycle_xi;
      warm(lines_e, 1'b1);
      clear_error_status(ue_before);
      old_value = u_model.expected_qword(lines_e[0], 6);
      second_be = 16'h0F00;
      second_data = rng.qword();
      expected = merge_bytes(old_value, second_data, second_be);
      inject(INJECT_STORE, 2);
      u_core.push_store(line_address(lines_e[0], 6), 16'h00FE, rng.qword());
      u_core.push_store(line_address(lines_e[0], 6), second_be, second_data);
      drain();
      expect_injection_used("first of two stores to one quadword, double bit");
      if (!rty_fatal) begin
        fail("R17", "rty_fatal low after an uncorrectable error in a store's read");
      end
      responses_before = rsp_taken;
      load_line(lines_e[0], 6);
      wait_idle();
      step(2);
      if (rsp_taken != responses_before + 1) begin
        fail("R17", $sformatf("%0d load responses to one load", rsp_taken - responses_before));
      end
      else if (last_rsp_err || last_rsp_data != expected) begin
        fail("R17", $sformatf("load after the failed store returned %032h err %0b, expected %032h (old data with the second store's bytes)",
                              last_rsp_data, last_rsp_err, expected));
      end
      u_core.push_checkpoint();
      wait_for(WAIT_CHECKPOINT, u_model.checkpoints_done, 400);
      drain();
      start_cycle_xi = cycle;
      send_xi_and_wait(lines_e[0], RX_XI_INV);
      if (u_l2.count_tx(TX_XI_DATA, lines_e[0], start_cycle_xi) != 1) begin
        fail("R17", "XI_INV of the line with the second store not answered with XI_DATA");
      end
      else if (u_l2.image_qword(lines_e[0], 6) != expected) begin
        fail("R17", $sformatf("XI_DATA quadword 6 after the failed store is %032h, expected %032h", u_l2.image_qword(lines_e[0], 6), expected));
      end
      recover_from_fatal();
      expect_fatal_ue_counted("a double-bit error in the first of two stores", ue_before);
    end

    // An injection waits for a read of its own target, and reads of every other kind pass it by.
    begin_case("inject_target_isolation");
    begin
      line_t iso_lines[$];
      line_t xi_lines[$];
      line_t newcomer;
      int    ce_before;
      for (int t = 0; t < 4; t++) begin
        iso_lines.push_back(line(4 + t, 34));
        xi_lines.push_back(line(4 + t, 35));
      end
      newcomer = line(8, 34);
      warm(iso_lines, 1'b1);
      warm(xi_lines, 1'b1);
      make_changed(iso_lines);
      make_changed(xi_lines);

      // the load misses, and the CASTOUT of its changed victim is read before the load itself
      inject(INJECT_LOAD, 2);
      start_cycle = cycle;
      load_line(newcomer, 0);
      wait_idle();
      expect_injection_used("load behind a CASTOUT, double bit");
      expect_value("CASTOUTs for the load that carries the injection", u_l2.count_tx_any(TX_CASTOUT, start_cycle), 1);
      if (rty_fatal) begin
        fail("error", "rty_fatal after an uncorrectable error injected for a load, with a CASTOUT ahead of the load");
      end

      ce_before = u_model.ce_events;
      inject(INJECT_LOAD, 1);
      send_xi_and_wait(xi_lines[0], RX_XI_INV);
      expect_injection_armed("an XI_DATA read with a load target", 1, ce_before);
      load_line(newcomer, 1);
      wait_idle();
      expect_injection_used("load after an XI_DATA read, single bit");

      ce_before = u_model.ce_events;
      inject(INJECT_STORE, 1);
      send_xi_and_wait(xi_lines[1], RX_XI_RO);
      expect_injection_armed("an XI_DATA read with a store target", 1, ce_before);
      store_line(xi_lines[3], 2);
      drain();
      expect_injection_used("store read after an XI_DATA read, single bit");
      checkpoint();
      drain();

      ce_before = u_model.ce_events;
      inject(INJECT_REPLAY, 1);
      send_xi_and_wait(xi_lines[2], RX_XI_INV);
      expect_injection_armed("an XI_DATA read with a replay target", 1, ce_before);
      store_line(xi_lines[3], 3);
      drain();
      retry_now();
      expect_injection_used("replay read after an XI_DATA read, single bit");

      ce_before = u_model.ce_events;
      inject(INJECT_CASTOUT, 1);
      for (int q = 0; q < 4; q++) begin
        load_line(xi_lines[3], q);
      end
      store_line(xi_lines[3], 4);
      drain();
      expect_injection_armed("loads and a store read with a castout target", 1, ce_before);
      checkpoint();
      drain();
      send_xi_and_wait(xi_lines[3], RX_XI_INV);
      expect_injection_used("XI_DATA read after loads and a store read, single bit");
    end

    // A load finds an uncorrectable error in an unchanged line, exclusive in round 0 and read-only in round 1.
    // The next retry invalidates the line, so the repeated load fetches it again from the L2 and finds no
    // error. In round 2 the line is changed, so it stays, and the repeated load hits.
    begin_case("ue_load_line_refetched_after_retry");
    for (int round = 0; round < 3; round++) begin
      line_t  target;
      longint start_cycle;
      int     quadword;
      target = line(9 + round, 36);
      quadword = 2 * round + 1;
      warm('{target}, round != 1);
      if (round == 2) begin
        make_changed('{target});
      end
      checkpoint();
      drain();
      inject(INJECT_LOAD, 2);
      load_line(target, quadword);
      wait_idle();
      expect_injection_used("load before a retry, double bit");
      expect_value("core_rsp_err of the load with a double-bit error", last_rsp_err, 1);
      start_cycle = cycle;
      retry_now();
      load_line(target, quadword);
      wait_idle();
      step(2);
      expect_value("core_rsp_err of the load repeated after the retry", last_rsp_err, 0);
      expect_value(round == 2 ? "FETCH_RO of a changed line after the retry" : "FETCH_RO of the line after the retry",
                   u_l2.count_tx(TX_FETCH_RO, target, start_cycle), round == 2 ? 0 : 1);
    end

    // Both modes, each with the retry at every edge from the load's acceptance to its response.
    begin_case("load_injection_across_retry");
    for (int mode = 1; mode <= 2; mode++) begin
      for (int offset = 0; offset <= 5; offset++) begin
        load_injection_across_retry(line(offset, 40 + 6 * (mode - 1) + offset), mode, offset);
      end
    end

    // With the fill delay fixed, the retry start moves one edge at a time from the last beats of the fill
    // past the response of the replayed load. Early starts drop the load before its replay and late ones
    // follow its response, so both outcomes must occur.
    begin_case("load_injection_replay_across_ctrl_retry");
    begin
      int delay_min;
      int delay_max;
      int armed_rounds;
      int rounds;
      bit armed_after;
      delay_min = u_l2.fill_delay_min;
      delay_max = u_l2.fill_delay_max;
      u_l2.fill_delay_min = 2;
      u_l2.fill_delay_max = 2;
      rounds = 0;
      for (int mode = 1; mode <= 2; mode++) begin
        armed_rounds = 0;
        for (int offset = REPLAY_FIRST_OFFSET; offset <= REPLAY_LAST_OFFSET; offset++) begin
          replay_injection_across_ctrl_retry(line(rounds % 16, 52 + rounds % 12), mode, offset, armed_after);
          armed_rounds += armed_after;
          rounds++;
        end
        if (armed_rounds == 0 || armed_rounds == REPLAY_LAST_OFFSET - REPLAY_FIRST_OFFSET + 1) begin
          fail("bench", $sformatf("MODE %0d injection left armed by %0d of %0d retries, so the sweep missed the replay", mode, armed_rounds,
                                  REPLAY_LAST_OFFSET - REPLAY_FIRST_OFFSET + 1));
        end
      end
      u_l2.fill_delay_min = delay_min;
      u_l2.fill_delay_max = delay_max;
    end

    begin_case("errors_flush");
    load_all_quadwords(lines_e);
    flush_and_check();
  endtask

  // ----------------------------------------------------------------
  // Run: resets
  // ----------------------------------------------------------------

  // A CTRL.RETRY write whose later handshake falls at edge first_low + offset, where first_low is the first
  // edge that samples rst_n low. The driver presents a channel in the AXI cycle before its handshake, and a
  // channel delay holds it back by one AXI cycle. A load waits at the port through the reset.
  task automatic ctrl_retry_across_reset(int low_cycles, int offset, int address_delay, int data_delay, line_t probe);
    longint      first_low;
    longint      second_high;
    longint      handshake;
    longint      post_cycle;
    longint      last_cycle;
    int          ticket;
    int          ue_before;
    bit          cut;
    bit          dropped;
    logic [31:0] value;
    string       what;

    wait_idle();
    axi_read(REG_STATUS, value);
    expect_value("STATUS.CKPT_VALID before a CTRL.RETRY across a core reset", value[3], 1);
    axi_write(REG_ERR_STATUS, 32'hF);
    axi_read(REG_UE_COUNT, value);
    ue_before = int'(value[15:0]);
    step(4);

    handshake = axi_edge_from(cycle + 24);
    first_low = handshake - offset;
    second_high = first_low + low_cycles + 1;
    post_cycle = handshake - 2 - 2 * (address_delay > data_delay ? address_delay : data_delay);
    last_cycle = second_high + 40;
    what = $sformatf("CTRL.RETRY taken %0d edges after the first of %0d edges with rst_n low", offset, low_cycles);
    note(what);

    busy_cycles.delete();
    busy_record = 1'b1;
    while (cycle <= last_cycle) begin
      if (cycle == post_cycle) begin
        ticket = u_axi.post_write(REG_CTRL, 32'h1, 4'hF, address_delay, data_delay);
      end
      if (cycle == first_low) begin
        rst_n = 1'b0;
      end
      if (cycle == first_low + 1) begin
        load_line(probe, 3);
      end
      if (cycle == first_low + low_cycles) begin
        rst_n = 1'b1;
      end
      step();
    end
    busy_record = 1'b0;
    wait (u_axi.served >= ticket);

    // The write reaches the core domain at the fourth edge after its later handshake. A retry that starts
    // there before first_low runs until the reset ends it, and rty_busy may still show in the cycle after
    // first_low. A write taken up to the second edge that samples rst_n high is dropped.
    expect_value({"later handshake less its planned edge, ", what}, (aw_fire_cycle > w_fire_cycle ? aw_fire_cycle : w_fire_cycle) - handshake, 0);
    cut = handshake + 4 <= first_low;
    dropped = !cut && handshake <= second_high;
    if (cut) begin
      for (longint busy_edge = handshake + 5; busy_edge <= first_low; busy_edge++) begin
        if (!(busy_edge inside {busy_cycles})) begin
          fail("reset", $sformatf("rty_busy low in cycle %0d, within the retry that started in cycle %0d, %s", busy_edge, handshake + 4, what));
          break;
        end
      end
      foreach (busy_cycles[i]) begin
        if (busy_cycles[i] < handshake + 5 || busy_cycles[i] > first_low + 1) begin
          fail("reset", $sformatf("rty_busy high in cycle %0d, outside the retry that started in cycle %0d and the reset, %s",
                                  busy_cycles[i], handshake + 4, what));
          break;
        end
      end
    end
    else if (dropped) begin
      if (busy_cycles.size() > 0) begin
        fail("reset", $sformatf("rty_busy high in cycle %0d after a %s, which is dropped", busy_cycles[0], what));
      end
    end
    else if (busy_cycles.size() == 0 || busy_cycles[0] != handshake + 5) begin
      fail("reset", $sformatf("rty_busy first high in cycle %0d, expected %0d after a %s",
                              busy_cycles.size() > 0 ? busy_cycles[0] : -1, handshake + 5, what));
    end
    expect_value({"first load accepted less the second edge that samples rst_n high, ", what},
                 u_core.load_accept_cycles[u_core.load_accept_cycles.size() - 1] - second_high, 1);

    // A retry after the reset has no checkpoint to return to, so it raises rty_fatal and sets FATAL alone.
    wait_idle();
    step(8);
    expect_value({"rty_fatal after a ", what}, rty_fatal, !cut && !dropped);
    axi_read(REG_ERR_STATUS, value);
    expect_value({"ERR_STATUS after a ", what}, value, (!cut && !dropped) ? 32'h4 : 32'h0);
    axi_read(REG_UE_COUNT, value);
    expect_value({"UE_COUNT after a ", what}, value, ue_before);
    axi_read(REG_STATUS, value);
    expect_value({"STATUS.BUSY, FATAL and CKPT_VALID after a ", what}, {value[3], value[1:0]}, {1'b0, !cut && !dropped, 1'b0});

    if (!cut && !dropped) begin
      core_reset();
    end
    core_flush();
    init_core();
  endtask

  task automatic run_resets();
    longint load_cycle;
    line_t lines_r[$];
    logic [31:0] value;
    int ticket;
    longint release_cycle;
    int waited;

    for (int t = 0; t < 5; t++) begin
      lines_r.push_back(line(t, 17));
    end

    begin_case("R7 reset_during_xi");
    warm(lines_r[0:3], 1'b1);
    make_changed(lines_r[0:3]);
    u_l2.tx_ready_pct = 25;
    u_l2.send_xi(lines_r[0], RX_XI_INV);
    waited = 0;
    while (!u_l2.xi_open && waited < 200) begin
      step();
      waited++;
    end
    step(3);
    core_reset();
    u_l2.tx_ready_pct = 100;
    if (u_l2.xi_open) begin
      fail("R7", "the L2 model still has an XI open after l2_tx_reset");
    end
    init_core();
    load_all_quadwords(lines_r[0:1]);

    begin_case("R7 reset_during_castout");
    warm(lines_r[0:3], 1'b1);
    make_changed(lines_r[0:3]);
    u_l2.tx_ready_pct = 25;
    load_line(lines_r[4], 0);
    waited = 0;
    while (!u_l2.tx_in_message && waited < 400) begin
      step();
      waited++;
    end
    if (!u_l2.tx_in_message) begin
      fail("R7", "no CASTOUT began");
    end
    step(4);
    core_reset();
    u_l2.tx_ready_pct = 100;
    init_core();
    load_all_quadwords(lines_r[3:4]);

    begin_case("R7 reset_during_fill");
    u_l2.fill_delay_min = 2;
    u_l2.fill_delay_max = 2;
    load_line(lines_r[2], 0);
    waited = 0;
    while (!(u_l2.rx_active && u_l2.rx_beat >= 3) && waited < 400) begin
      step();
      waited++;
    end
    core_reset();
    u_l2.fill_delay_max = 6;
    init_core();
    load_all_quadwords(lines_r[2:2]);

    begin_case("M1 fetch_cancelled_by_reset");
    begin
      line_t target;
      longint reset_cycle;
      target = line(9, 19);
      u_l2.hold_fills = 1'b1;
      load_line(target, 2);
      waited = 0;
      while (u_l2.count_tx(TX_FETCH_RO, target, 0) == 0 && waited < 200) begin
        step();
        waited++;
      end
      core_reset(2);
      u_l2.hold_fills = 1'b0;
      reset_cycle = cycle;
      load_line(target, 2);
      init_core();
      expect_value("FETCH_RO after the reset", u_l2.count_tx(TX_FETCH_RO, target, reset_cycle), 1);
      load_all_quadwords('{target});
    end

    begin_case("M2 xi_at_reset");
    begin
      line_t target;
      longint reset_cycle;
      target = lines_r[1];
      warm('{target}, 1'b1);
      make_changed('{target});
      step();
      u_l2.send_xi(target, RX_XI_INV);
      rst_n = 1'b0;
      step(2);
      rst_n = 1'b1;
      core_flush();
      step(3);
      reset_cycle = cycle;
      if (u_l2.xi_busy()) begin
        fail("M2", "the XI presented at the reset is still open after it");
      end
      init_core();
      load_cycle = cycle;
      load_line(target, 0);
      wait_idle();
      expect_value("XI answers after the reset", u_l2.count_tx_any(TX_XI_DATA, reset_cycle) + u_l2.count_tx_any(TX_XI_CLEAN, reset_cycle)
                   + u_l2.count_tx_any(TX_XI_MISS, reset_cycle), 0);
      expect_value("FETCH_RO of the line after the reset", u_l2.count_tx(TX_FETCH_RO, target, load_cycle), 1);
    end

    begin_case("axi_reads_during_core_reset");
    axi_write(REG_CKPT_THRESH, 32'd50);
    step();
    rst_n = 1'b0;
    step(4);
    axi_read(REG_ID, value);
    axi_read(REG_STATUS, value);
    expect_value("STATUS during a core reset", value, 0);
    axi_read(REG_CKPT_THRESH, value);
    expect_value("CKPT_THRESH across a core reset", value, 50);
    axi_write(REG_HOLD_LIMIT, 32'd300);
    axi_read(REG_HOLD_LIMIT, value);
    step(10);

    begin_case("first_access_after_core_reset");
    // a load and an update wait at the ports through the reset
    u_core.push_load(line_address(lines_r[1], 1));
    u_core.push_update(5, 64'h0123_4567_89AB_CDEF);
    step(6);
    rst_n = 1'b1;
    release_cycle = cycle;
    wait_idle();
    if (u_core.load_accept_cycles.size() == 0 || u_core.load_accept_cycles[u_core.load_accept_cycles.size() - 1] != release_cycle + 2) begin
      fail("reset", $sformatf("first load after rst_n accepted in cycle %0d, expected %0d",
                              u_core.load_accept_cycles.size() > 0 ? u_core.load_accept_cycles[u_core.load_accept_cycles.size() - 1] : -1, release_cycle + 2));
    end
    core_flush();
    init_core();
    axi_write(REG_CKPT_THRESH, 32'd96);
    axi_write(REG_HOLD_LIMIT, 32'd256);

    begin_case("axi_reset_mid_traffic");
    axi_write(REG_CKPT_THRESH, 32'd40);
    axi_write(REG_IRQ_EN, 32'h5);
    random_pool.delete();
    for (int t = 0; t < 6; t++) begin
      random_pool.push_back(line(t, 18));
    end
    random_start(400, 30, 0, 0, 1'b0);
    step(150);
    axi_reset();
    wait (!random_run);
    axi_read(REG_CKPT_THRESH, value);
    expect_value("CKPT_THRESH after the AXI reset", value, 96);
    axi_read(REG_IRQ_EN, value);
    expect_value("IRQ_EN after the AXI reset", value, 0);

    begin_case("axi_reset_during_write");
    ticket = u_axi.post_write(REG_HOLD_LIMIT, 32'd77, 4'hF, 4, 6);
    step(3);
    u_axi.abort_request = 1'b1;
    axi_reset();
    u_axi.abort_request = 1'b0;
    wait (u_axi.served >= ticket);
    step(4);
    axi_read(REG_HOLD_LIMIT, value);
    expect_value("HOLD_LIMIT after a write lost in the AXI reset", value, 256);

    begin_case("first_access_after_axi_reset");
    step();
    axi_rst_n = 1'b0;
    step(8);
    ticket = u_axi.post_read(REG_ID);
    step(2);
    axi_rst_n = 1'b1;
    release_cycle = cycle;
    wait (u_axi.served >= ticket);
    value = u_axi.read_results[ticket];
    if (u_model.ar_cycle > release_cycle + 6) begin
      fail("reset", $sformatf("first AXI read after axi_rst_n accepted in cycle %0d, released in cycle %0d", u_model.ar_cycle, release_cycle));
    end
    expect_value("ID read in the first AXI cycle after reset", value, ID_VALUE);

    // The four ways of a set are pinned when rst_n comes. Refilled in the same order before the first
    // checkpoint, whose clear would hide a pin left by the reset, the lines answer every XI at once, and a
    // miss in the set finds a victim.
    begin_case("pins_cleared_by_reset");
    begin
      line_t pinned_lines[$];
      line_t newcomer;
      int    rollbacks;
      for (int t = 0; t < 4; t++) begin
        pinned_lines.push_back(line(10 + t, 21));
      end
      newcomer = line(14, 21);
      checkpoint();
      drain();
      warm(pinned_lines, 1'b1);
      pin_lines(pinned_lines);
      core_reset();
      warm(pinned_lines, 1'b1);
      rollbacks = u_model.rollbacks_seen;
      load_cycle = cycle;
      load_line(newcomer, 0);
      wait_idle();
      expect_value("rollbacks for a miss in a set pinned before rst_n", u_model.rollbacks_seen, rollbacks);
      expect_value("FETCH_RO of the line that misses in that set", u_l2.count_tx(TX_FETCH_RO, newcomer, load_cycle), 1);
      pinned_lines.push_back(newcomer);
      foreach (pinned_lines[t]) begin
        expect_xi_answered(pinned_lines[t], RX_XI_INV, "after rst_n");
      end
      if (rty_fatal) begin
        fail("pins", "rty_fatal after accesses to a set that was pinned before rst_n");
      end
      init_core();
    end

    // A CTRL.RETRY write swept across a core reset of two and of five cycles, from a retry that starts and is
    // cut by the reset to writes taken after it. AW and W fall together or one AXI cycle apart.
    begin_case("ctrl_retry_across_core_reset");
    for (int low = 2; low <= 5; low += 3) begin
      for (int offset = -9; offset <= low + 3; offset++) begin
        int channels;
        channels = (offset + 9) % 3;
        ctrl_retry_across_reset(low, offset, channels == 1, channels == 2, lines_r[4]);
      end
    end

    begin_case("ctrl_retry_after_core_reset");
    begin
      int retries;
      store_line(lines_r[4], 3);
      u_core.push_update(12, rng.next64());
      drain();
      axi_write(REG_ERR_STATUS, 32'hF);
      retries = u_model.retries_seen;
      axi_write(REG_CTRL, 32'h1);
      wait_retry_end(retries);
      core_flush();
      expect_value("retries after CTRL.RETRY with a checkpoint since the reset", u_model.retries_seen, retries + 1);
      expect_value("rty_fatal after CTRL.RETRY with a checkpoint since the reset", rty_fatal, 0);
      axi_read(REG_ERR_STATUS, value);
      expect_value("ERR_STATUS after CTRL.RETRY with a checkpoint since the reset", value, 0);
      load_line(lines_r[4], 3);
      wait_idle();
    end

    begin_case("resets_flush");
    load_all_quadwords(lines_r);
    flush_and_check();
  endtask

  // ----------------------------------------------------------------
  // Run: control registers
  // ----------------------------------------------------------------

  task automatic run_axi();
    logic [31:0] value;
    logic [11:0] registers[10];

    begin_case("register_defaults");
    for (int i = 0; i < 10; i++) begin
      registers[i] = 12'(4 * i);
    end
    foreach (registers[i]) begin
      axi_read(registers[i], value);
    end

    begin_case("register_write_read");
    axi_write(REG_CKPT_THRESH, 32'h1234_56AB);
    axi_read(REG_CKPT_THRESH, value);
    expect_value("CKPT_THRESH", value, 32'hAB);
    axi_write(REG_HOLD_LIMIT, 32'hFFFF_1234);
    axi_read(REG_HOLD_LIMIT, value);
    expect_value("HOLD_LIMIT", value, 32'h1234);
    axi_write(REG_IRQ_EN, 32'hFFFF_FFF5);
    axi_read(REG_IRQ_EN, value);
    expect_value("IRQ_EN", value, 32'h5);
    axi_write(REG_ERR_INJECT, 32'h17);
    axi_read(REG_ERR_INJECT, value);
    expect_value("ERR_INJECT with MODE 3", value, 32'h17);
    axi_write(REG_ERR_INJECT, 32'h0);
    axi_read(REG_CTRL, value);
    expect_value("CTRL", value, 0);

    begin_case("write_strobes");
    axi_write(REG_HOLD_LIMIT, 32'h0000_AB00, 4'b0010);
    axi_read(REG_HOLD_LIMIT, value);
    expect_value("HOLD_LIMIT after a byte 1 write", value, 32'hAB34);
    axi_write(REG_CKPT_THRESH, 32'h0000_0011, 4'b1110);
    axi_read(REG_CKPT_THRESH, value);
    expect_value("CKPT_THRESH after a write without byte 0", value, 32'hAB);
    axi_write(REG_IRQ_EN, 32'h0, 4'b0000);
    axi_read(REG_IRQ_EN, value);
    expect_value("IRQ_EN after a write without strobes", value, 32'h5);

    begin_case("read_only_fields");
    axi_write(REG_ID, 32'h0);
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    axi_read(REG_ID, value);
    expect_value("ID after a write", value, ID_VALUE);
    axi_read(REG_STATUS, value);

    begin_case("unmapped_addresses");
    axi_write(12'h028, 32'h1);
    axi_write(12'h100, 32'h1);
    axi_write(12'hFFC, 32'h1);
    axi_read(12'h028, value);
    axi_read(12'h800, value);
    axi_read(12'hFFC, value);

    begin_case("write_channel_order");
    axi_write(REG_CKPT_THRESH, 32'd70, 4'hF, 0, 5);
    axi_write(REG_HOLD_LIMIT, 32'd400, 4'hF, 5, 0);
    axi_read(REG_CKPT_THRESH, value);
    expect_value("CKPT_THRESH written address first", value, 70);
    axi_read(REG_HOLD_LIMIT, value);
    expect_value("HOLD_LIMIT written data first", value, 400);
    u_axi.ready_delay_max = 3;
    for (int i = 0; i < 8; i++) begin
      axi_write(REG_CKPT_THRESH, 32'(60 + i), 4'hF, rng.range(0, 3), rng.range(0, 3));
      axi_read(REG_CKPT_THRESH, value);
    end
    u_axi.ready_delay_max = 0;

    begin_case("rw1c_and_irq");
    axi_write(REG_IRQ_EN, 32'h1);
    load_line(line(0, 7), 0);
    wait_idle();
    step(20);
    load_line(line(0, 7), 1);
    wait_idle();
    inject(INJECT_LOAD, 1);
    load_line(line(0, 7), 0);
    wait_idle();
    expect_injection_used("load, single bit");
    step(12);
    if (!axi_irq) begin
      fail("irq", "axi_irq low after a corrected error with IRQ_EN.CE set");
    end
    axi_write(REG_ERR_STATUS, 32'h0);
    axi_write(REG_ERR_STATUS, 32'h1, 4'b0000);
    axi_read(REG_ERR_STATUS, value);
    expect_value("ERR_STATUS after writes of zero", value, 32'h1);
    axi_write(REG_ERR_STATUS, 32'h1);
    axi_read(REG_ERR_STATUS, value);
    expect_value("ERR_STATUS after a write of one", value, 32'h0);
    step(12);
    if (axi_irq) begin
      fail("irq", "axi_irq high after ERR_STATUS was cleared");
    end
    axi_read(REG_CE_COUNT, value);
    expect_value("CE_COUNT", value, 1);
    axi_write(REG_CE_COUNT, 32'h0000_0000);
    axi_read(REG_CE_COUNT, value);
    expect_value("CE_COUNT after a write", value, 0);

    begin_case("threshold_sets_checkpoint_request");
    axi_write(REG_CKPT_THRESH, 32'd8);
    for (int i = 0; i < 4; i++) begin
      store_line(line(1, 7 + i), 0);
    end
    drain();
    if (!rty_ckpt_req) begin
      fail("retry", "rty_ckpt_req low with eight store entries and CKPT_THRESH 8");
    end
    checkpoint();
    drain();
    if (rty_ckpt_req) begin
      fail("retry", "rty_ckpt_req high after the checkpoint");
    end
    axi_write(REG_CKPT_THRESH, 32'd96);

    // The master runs on the chip's AXI clock. Each write must be taken once, which the handshake counts on
    // both clocks check, and each read must return what was written. A CTRL.RETRY write taken twice would
    // start a second retry.
    begin_case("chip_clock_transfers");
    u_axi.ready_delay_max = 2;
    for (int i = 0; i < 16; i++) begin
      axi_write(REG_CKPT_THRESH, 32'(40 + i), 4'hF, i % 3, (i / 3) % 3);
      axi_read(REG_CKPT_THRESH, value);
      expect_value("CKPT_THRESH read on the chip's AXI clock", value, 40 + i);
    end
    u_axi.ready_delay_max = 0;
    axi_write(REG_CKPT_THRESH, 32'd96);
    begin
      int retries;
      retries = u_model.retries_seen;
      axi_write(REG_CTRL, 32'h1);
      wait_retry_end(retries);
      core_flush();
      step(80);
      expect_value("retries after one write of CTRL.RETRY on the chip's AXI clock", u_model.retries_seen, retries + 1);
    end

    begin_case("axi_flush");
    flush_and_check();
  endtask

  // ----------------------------------------------------------------
  // Run: planted array errors
  // ----------------------------------------------------------------

  // Flips bits of one doubleword of a line in the data or check macro. With way below 0 the way that holds
  // the line's data as the model expects it is found, and the way flipped is returned, or -1.
  task automatic array_flip(line_t target, int quadword, int doubleword, logic [71:0] flips, input int way, output int flipped);
    if (way < 0 && u_model.line_presence(target) != 1) begin
      fail("bench", $sformatf("bits planted in %s, which the model does not hold as present", hex_line(target)));
    end
    array_bank = quadword % 2;
    array_row = set_of_line(target) * 4 + quadword / 2;
    array_set = set_of_line(target);
    array_slot = quadword / 2;
    array_way = way;
    array_match = u_model.expected_qword(target, quadword);
    array_data_flip = 128'(flips[63:0]) << (64 * doubleword);
    array_check_flip = 16'(flips[71:64]) << (8 * doubleword);
    array_request = 1'b1;
    wait (!array_request);
    flipped = array_way;
    if (flipped < 0) begin
      fail("bench", $sformatf("%0d ways of the array hold %s quadword %0d", array_matches, hex_line(target), quadword));
    end
  endtask

  task automatic wait_planted_pulses(int count, string what);
    longint start;
    start = cycle;
    while (u_model.planted_pulses() < count && cycle - start < 50) begin
      step();
    end
    step(4);
    expect_value(what, u_model.planted_pulses(), count);
  endtask

  task automatic run_array();
    line_t       lines_a[$];
    line_t       target;
    logic [31:0] value;
    logic [71:0] flips;
    longint      start_cycle;
    int          way;
    int          unused;

    if (!array_present) begin
      fail("bench", "the array run needs the array bench, l1d_array_tb");
      return;
    end
    for (int t = 0; t < 4; t++) begin
      lines_a.push_back(line(t, 24));
    end
    warm(lines_a, 1'b1);
    checkpoint();
    drain();

    // Every data and check bit of both doublewords, one at a time
    begin_case("single_bit_every_position");
    axi_write(REG_CE_COUNT, 32'h0);
    for (int d = 0; d < 2; d++) begin
      for (int b = 0; b < 72; b++) begin
        int quadword;
        target = lines_a[b % 4];
        quadword = (b / 4 + d) % 8;
        flips = 72'(1) << b;
        array_flip(target, quadword, d, flips, -1, way);
        if (way < 0) begin
          continue;
        end
        u_model.plant_error(target, quadword, 1'b0);
        load_line(target, quadword);
        wait_idle();
        wait_planted_pulses(1, $sformatf("rty_err_ce pulses for flipped bit %0d of doubleword %0d", b, d));
        array_flip(target, quadword, d, flips, way, unused);
        u_model.remove_planted_error();
      end
    end
    step(8);
    axi_read(REG_CE_COUNT, value);
    expect_value("CE_COUNT after a single-bit error at each of 144 positions", value, 144);

    // Two flipped bits in an unchanged line: the retry invalidates the line, and the repeated load fetches
    // it again and finds no error.
    begin_case("double_bit_unchanged_line_retry");
    for (int d = 0; d < 2; d++) begin
      int quadword;
      target = lines_a[d];
      quadword = 3 + d;
      // a hit confirms the line after the refill of another line of the set
      load_line(target, quadword);
      wait_idle();
      flips = (72'(1) << (7 + 30 * d)) | (72'(1) << (64 + 2 * d));
      array_flip(target, quadword, d, flips, -1, way);
      if (way < 0) begin
        continue;
      end
      u_model.plant_error(target, quadword, 1'b1);
      load_line(target, quadword);
      wait_idle();
      step(2);
      expect_value("core_rsp_err of a load with two flipped bits", last_rsp_err, 1);
      wait_planted_pulses(1, "rty_err_ue pulses for two flipped bits");
      start_cycle = cycle;
      retry_now();
      load_line(target, quadword);
      wait_idle();
      step(2);
      expect_value("core_rsp_err of the load repeated after the retry", last_rsp_err, 0);
      expect_value("FETCH_RO of the line after the retry", u_l2.count_tx(TX_FETCH_RO, target, start_cycle), 1);
      u_model.remove_planted_error();
    end

    // Two flipped bits in a changed line cannot be repaired: the line stays through the retry, and every
    // load of the doubleword returns core_rsp_err until the bits are flipped back.
    begin_case("double_bit_changed_line");
    begin
      int quadword;
      target = lines_a[2];
      quadword = 6;
      load_line(target, quadword);
      wait_idle();
      store_line(target, quadword);
      wait_idle();
      checkpoint();
      drain();
      flips = (72'(1) << 12) | (72'(1) << 13);
      array_flip(target, quadword, 1, flips, -1, way);
      if (way >= 0) begin
        u_model.plant_error(target, quadword, 1'b1);
        load_line(target, quadword);
        wait_idle();
        wait_planted_pulses(1, "rty_err_ue pulses for two flipped bits in a changed line");
        start_cycle = cycle;
        retry_now();
        load_line(target, quadword);
        wait_idle();
        step(2);
        expect_value("core_rsp_err of the load repeated after the retry", last_rsp_err, 1);
        wait_planted_pulses(2, "rty_err_ue pulses for the two loads");
        expect_value("FETCH_RO of the changed line after the retry", u_l2.count_tx(TX_FETCH_RO, target, start_cycle), 0);
        array_flip(target, quadword, 1, flips, way, unused);
        u_model.remove_planted_error();
        load_line(target, quadword);
        wait_idle();
        step(2);
        expect_value("core_rsp_err after the bits are flipped back", last_rsp_err, 0);
      end
    end
    if (rty_fatal) begin
      fail("error", "rty_fatal after errors found by loads");
    end

    begin_case("array_flush");
    flush_and_check();
  endtask

  // ----------------------------------------------------------------
  // Run: random
  // ----------------------------------------------------------------

  task automatic run_random();
    begin_case($sformatf("random seed %0d", seed));
    random_pool.delete();
    for (int t = 0; t < 8; t++) begin
      for (int s = 0; s < 3; s++) begin
        random_pool.push_back(line(t, 20 * s + int'(seed % 7)));
      end
    end
    for (int i = 0; i < 6; i++) begin
      random_pool.push_back(line(8 + i, 2 * i + 30));
    end
    axi_background_on = 1'b1;
    random_traffic(2500, 35, 8, 3, 1'b1);
    axi_background_on = 1'b0;
    step(100);
    begin_case("random_flush");
    flush_and_check();
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  // One process for each run keeps the generated code of one run apart from the others.
  bit run_started = 1'b0;
  bit run_complete = 1'b0;
  int test_code = 0;

  initial begin
    wait (run_started && test_code == 1);
    run_workload();
    run_complete = 1'b1;
  end

  initial begin
    wait (run_started && test_code == 2);
    run_stores();
    run_complete = 1'b1;
  end

  initial begin
    wait (run_started && test_code == 3);
    run_recovery();
    run_complete = 1'b1;
  end

  initial begin
    wait (run_started && test_code == 4);
    run_rollback();
    run_complete = 1'b1;
  end

  initial begin
    wait (run_started && test_code == 5);
    run_misses();
    run_complete = 1'b1;
  end

  initial begin
    wait (run_started && test_code == 6);
    run_xi();
    run_complete = 1'b1;
  end

  initial begin
    wait (run_started && test_code == 7);
    run_errors();
    run_complete = 1'b1;
  end

  initial begin
    wait (run_started && test_code == 8);
    run_resets();
    run_complete = 1'b1;
  end

  initial begin
    wait (run_started && test_code == 9);
    run_axi();
    run_complete = 1'b1;
  end

  initial begin
    wait (run_started && test_code == 10);
    run_random();
    run_complete = 1'b1;
  end

  initial begin
    wait (run_started && test_code == 11);
    run_array();
    run_complete = 1'b1;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    begin
      string phase;
      if ($value$plusargs("axi_phase=%s", phase)) begin
        axi_usual_phase = phase == "usual";
      end
    end
    rng = new(seed, 1);
    u_core.rng = new(seed, 11);
    u_l2.rng = new(seed, 21);
    u_axi.rng = new(seed, 31);
    for (int i = 0; i < 16; i++) begin
      tags[i] = {4'(i), 23'(rng.next64())};
    end
    $display("run %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    // both resets from power-up
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    step(10);
    axi_rst_n = 1'b1;
    rst_n = 1'b1;
    step(4);
    init_core();

    case (test_name)
      "workload": test_code = 1;
      "stores":   test_code = 2;
      "recovery": test_code = 3;
      "rollback": test_code = 4;
      "misses":   test_code = 5;
      "xi":       test_code = 6;
      "errors":   test_code = 7;
      "resets":   test_code = 8;
      "axi":      test_code = 9;
      "random":   test_code = 10;
      "array":    test_code = 11;
      default: begin
        fail("bench", $sformatf("unknown test %s", test_name));
        run_complete = 1'b1;
      end
    endcase
    run_started = 1'b1;
    wait (run_complete);
    step(10);
    end_run();
  end

endmodule
