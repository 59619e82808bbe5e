// ------------------------------------------------------------------
// bench_faults.sv   Port faults that the testbench must catch
// ------------------------------------------------------------------

// Stands in for the top, around the design renamed flounder_l1d_inner, and corrupts one port
// behaviour chosen with +fault=NAME. Without +fault the ports pass through unchanged.
module flounder_l1d (
  input  logic         clk,
  input  logic         clk_axi_en,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         core_req_valid,
  output logic         core_req_ready,
  input  logic [1:0]   core_req_op,
  input  logic [12:4]  core_req_addr,
  input  logic [15:0]  core_req_be,
  input  logic [127:0] core_req_data,
  input  logic [39:13] core_ra_addr,
  input  logic         core_ra_kill,
  output logic         core_rsp_valid,
  input  logic         core_rsp_ready,
  output logic [127:0] core_rsp_data,
  output logic         core_rsp_err,
  input  logic         core_upd_valid,
  output logic         core_upd_ready,
  input  logic [69:0]  core_upd_data,
  output logic         core_rest_valid,
  input  logic         core_rest_ready,
  output logic [69:0]  core_rest_data,
  input  logic         rty_req,
  output logic         rty_busy,
  output logic         rty_done,
  output logic         rty_fwd,
  output logic         rty_ckpt_req,
  output logic         rty_ckpt_done,
  output logic         rty_err_ce,
  output logic         rty_err_ue,
  output logic         rty_fatal,
  output logic         l2_tx_valid,
  input  logic         l2_tx_ready,
  output logic [2:0]   l2_tx_cmd,
  output logic [39:7]  l2_tx_addr,
  output logic [127:0] l2_tx_data,
  output logic         l2_tx_reset,
  input  logic         l2_rx_valid,
  output logic         l2_rx_ready,
  input  logic [2:0]   l2_rx_cmd,
  input  logic [39:7]  l2_rx_addr,
  input  logic [127:0] l2_rx_data,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_irq
);

  localparam logic [2:0] FETCH_EX = 3'd1;
  localparam logic [2:0] XI_CLEAN = 3'd4;
  localparam logic [2:0] XI_MISS  = 3'd5;

  bit upgrade_xi_clean = 1'b0;
  bit fatal_without_ue = 1'b0;
  bit ckpt_done_in_retry_dropped = 1'b0;
  bit ckpt_valid_always = 1'b0;
  bit inject_mode_reads_zero = 1'b0;
  bit axi_enable_late = 1'b0;

  initial begin
    string fault;
    fault = "";
    void'($value$plusargs("fault=%s", fault));
    upgrade_xi_clean = fault == "upgrade_xi_clean";
    fatal_without_ue = fault == "fatal_without_ue";
    ckpt_done_in_retry_dropped = fault == "ckpt_done_in_retry_dropped";
    ckpt_valid_always = fault == "ckpt_valid_always";
    inject_mode_reads_zero = fault == "inject_mode_reads_zero";
    axi_enable_late = fault == "axi_enable_late";
  end

  logic [2:0] inner_tx_cmd;
  logic       inner_err_ue;
  logic       inner_ckpt_done;
  logic [31:0] inner_rdata;
  logic        inner_axi_en;
  logic        late_axi_en = 1'b0;

  // axi_enable_late: clk_axi_en reaches the design one core cycle late, high in the cycle that ends at the
  // chip's AXI edge, so axi_clk rises one core cycle after the master's clock
  always @(posedge clk) begin
    late_axi_en <= clk_axi_en;
  end

  assign inner_axi_en = axi_enable_late ? late_axi_en : clk_axi_en;

  flounder_l1d_inner u_inner (
    .*,
    .clk_axi_en    (inner_axi_en),
    .l2_tx_cmd     (inner_tx_cmd),
    .rty_err_ue    (inner_err_ue),
    .rty_ckpt_done (inner_ckpt_done),
    .axi_rdata     (inner_rdata)
  );

  // Address of the AXI read in progress
  logic [11:0] read_address = '0;

  always @(posedge clk) begin
    if (axi_arvalid && axi_arready) begin
      read_address <= axi_araddr;
    end
  end

  // Upgrade line from the FETCH_EX until the first beat of its fill
  logic        upgrade_open = 1'b0;
  logic [39:7] upgrade_line = '0;

  always @(posedge clk) begin
    if (l2_tx_valid && l2_tx_ready && inner_tx_cmd == FETCH_EX) begin
      upgrade_open <= 1'b1;
      upgrade_line <= l2_tx_addr;
    end
    else if (l2_rx_valid && l2_rx_ready && l2_rx_cmd <= 3'd1 && l2_rx_addr == upgrade_line) begin
      upgrade_open <= 1'b0;
    end
  end

  // upgrade_xi_clean: an XI crossing the block's own FETCH_EX is answered as if the read-only copy stayed
  // fatal_without_ue: a fatal uncorrectable error raises rty_fatal with no rty_err_ue pulse
  // ckpt_done_in_retry_dropped: rty_ckpt_done is lost when it falls in a cycle of rty_busy
  // ckpt_valid_always: STATUS.CKPT_VALID reads 1 even before the first full checkpoint
  // inject_mode_reads_zero: ERR_INJECT.MODE reads 0 while an injection is still armed
  always_comb begin
    l2_tx_cmd = inner_tx_cmd;
    if (upgrade_xi_clean && upgrade_open && inner_tx_cmd == XI_MISS && l2_tx_addr == upgrade_line) begin
      l2_tx_cmd = XI_CLEAN;
    end
    rty_err_ue = inner_err_ue;
    if (fatal_without_ue && rty_fatal) begin
      rty_err_ue = 1'b0;
    end
    rty_ckpt_done = inner_ckpt_done;
    if (ckpt_done_in_retry_dropped && rty_busy) begin
      rty_ckpt_done = 1'b0;
    end
    axi_rdata = inner_rdata;
    if (ckpt_valid_always && read_address == 12'h008) begin
      axi_rdata[3] = 1'b1;
    end
    if (inject_mode_reads_zero && read_address == 12'h014) begin
      axi_rdata[1:0] = 2'b00;
    end
  end

endmodule
