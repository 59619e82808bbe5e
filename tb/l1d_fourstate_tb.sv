// ------------------------------------------------------------------
// l1d_fourstate_tb.sv   Four-state check of control outputs after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module l1d_fourstate_tb;

  localparam real PERIOD_NS     = 1.111;
  localparam int  RESET_CYCLES  = 8;
  localparam int  CHECK_CYCLES  = 40;

  logic clk = 1'b0;
  logic clk_axi_en = 1'b1;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic         core_req_ready;
  logic         core_rsp_valid;
  logic [127:0] core_rsp_data;
  logic         core_rsp_err;
  logic         core_upd_ready;
  logic         core_rest_valid;
  logic [69:0]  core_rest_data;
  logic         rty_busy;
  logic         rty_done;
  logic         rty_fwd;
  logic         rty_ckpt_req;
  logic         rty_ckpt_done;
  logic         rty_err_ce;
  logic         rty_err_ue;
  logic         rty_fatal;
  logic         l2_tx_valid;
  logic [2:0]   l2_tx_cmd;
  logic [39:7]  l2_tx_addr;
  logic [127:0] l2_tx_data;
  logic         l2_tx_reset;
  logic         l2_rx_ready;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_irq;
  logic [7:0]   scan_out;

  // Every input is held at a known idle value, so any unknown output comes from state the reset missed.
  flounder_l1d dut (
    .clk             (clk),
    .clk_axi_en      (clk_axi_en),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out),
    .core_req_valid  (1'b0),
    .core_req_ready  (core_req_ready),
    .core_req_op     (2'd0),
    .core_req_addr   (9'd0),
    .core_req_be     (16'd0),
    .core_req_data   (128'd0),
    .core_ra_addr    (27'd0),
    .core_ra_kill    (1'b0),
    .core_rsp_valid  (core_rsp_valid),
    .core_rsp_ready  (1'b1),
    .core_rsp_data   (core_rsp_data),
    .core_rsp_err    (core_rsp_err),
    .core_upd_valid  (1'b0),
    .core_upd_ready  (core_upd_ready),
    .core_upd_data   (70'd0),
    .core_rest_valid (core_rest_valid),
    .core_rest_ready (1'b1),
    .core_rest_data  (core_rest_data),
    .rty_req         (1'b0),
    .rty_busy        (rty_busy),
    .rty_done        (rty_done),
    .rty_fwd         (rty_fwd),
    .rty_ckpt_req    (rty_ckpt_req),
    .rty_ckpt_done   (rty_ckpt_done),
    .rty_err_ce      (rty_err_ce),
    .rty_err_ue      (rty_err_ue),
    .rty_fatal       (rty_fatal),
    .l2_tx_valid     (l2_tx_valid),
    .l2_tx_ready     (1'b1),
    .l2_tx_cmd       (l2_tx_cmd),
    .l2_tx_addr      (l2_tx_addr),
    .l2_tx_data      (l2_tx_data),
    .l2_tx_reset     (l2_tx_reset),
    .l2_rx_valid     (1'b0),
    .l2_rx_ready     (l2_rx_ready),
    .l2_rx_cmd       (3'd0),
    .l2_rx_addr      (33'd0),
    .l2_rx_data      (128'd0),
    .axi_awvalid     (1'b0),
    .axi_awready     (axi_awready),
    .axi_awaddr      (12'd0),
    .axi_wvalid      (1'b0),
    .axi_wready      (axi_wready),
    .axi_wdata       (32'd0),
    .axi_wstrb       (4'd0),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (1'b1),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (1'b0),
    .axi_arready     (axi_arready),
    .axi_araddr      (12'd0),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (1'b1),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_irq         (axi_irq)
  );

  always #(PERIOD_NS / 2.0) clk = !clk;

  always @(negedge clk) begin
    clk_axi_en <= !clk_axi_en;
  end

  // Control outputs only; data buses may stay unknown while their valid is low.
  wire [29:0] control = {
    core_req_ready, core_rsp_valid, core_upd_ready, core_rest_valid,
    rty_busy, rty_done, rty_fwd, rty_ckpt_req, rty_ckpt_done, rty_err_ce, rty_err_ue, rty_fatal,
    l2_tx_valid, l2_rx_ready, l2_tx_reset,
    axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp, axi_irq,
    4'b0000
  };

  string names[30] = '{
    "core_req_ready", "core_rsp_valid", "core_upd_ready", "core_rest_valid",
    "rty_busy", "rty_done", "rty_fwd", "rty_ckpt_req", "rty_ckpt_done", "rty_err_ce", "rty_err_ue", "rty_fatal",
    "l2_tx_valid", "l2_rx_ready", "l2_tx_reset",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp[1]", "axi_bresp[0]", "axi_arready", "axi_rvalid",
    "axi_rresp[1]", "axi_rresp[0]", "axi_irq",
    "", "", "", "", ""
  };

  int unknown_count = 0;

  task automatic check_outputs(string phase);
    for (int i = 0; i < 30; i++) begin
      if (control[29 - i] !== 1'b0 && control[29 - i] !== 1'b1) begin
        if (unknown_count < 20) begin
          $display("FOURSTATE FAIL %s at %0.3f ns: %s is %b", phase, $realtime, names[i], control[29 - i]);
        end
        unknown_count++;
      end
    end
  endtask

  // A case from the reset test list: +skip_reset leaves both resets released from time zero.
  initial begin
    bit skip_reset;
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4.0);
    check_outputs("in reset");
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    repeat (CHECK_CYCLES) begin
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      check_outputs("after reset");
    end

    if (unknown_count == 0) begin
      $display("FOURSTATE PASS");
    end
    else begin
      $display("FOURSTATE FAIL %0d unknown control output samples", unknown_count);
    end
    $finish;
  end

endmodule
