// ------------------------------------------------------------------
// l1d_axi_regs.sv   AXI4-Lite control and status registers
// ------------------------------------------------------------------

module l1d_axi_regs (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_irq,
  input  logic [31:0] status,
  input  logic        evt_ce,
  input  logic        evt_ue,
  input  logic        evt_fatal,
  input  logic        evt_rollback,
  input  logic        evt_inject_taken,
  output logic [7:0]  ckpt_thresh,
  output logic [15:0] hold_limit,
  output logic [1:0]  inject_mode,
  output logic [2:0]  inject_target,
  output logic        retry_pulse
);

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_CKPT_THRESH = 12'h00C;
  localparam logic [11:0] ADDR_HOLD_LIMIT  = 12'h010;
  localparam logic [11:0] ADDR_ERR_INJECT  = 12'h014;
  localparam logic [11:0] ADDR_ERR_STATUS  = 12'h018;
  localparam logic [11:0] ADDR_IRQ_EN      = 12'h01C;
  localparam logic [11:0] ADDR_CE_COUNT    = 12'h020;
  localparam logic [11:0] ADDR_UE_COUNT    = 12'h024;

  localparam logic [31:0] ID_VALUE            = 32'h4C31_4431;
  localparam logic [7:0]  CKPT_THRESH_DEFAULT = 8'd96;
  localparam logic [15:0] HOLD_LIMIT_DEFAULT  = 16'd256;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ----------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------

  logic reset_n;

  l1d_reset_reg u_reset (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .rst_n_out (reset_n)
  );

  // ----------------------------------------------------------------
  // Write channels
  // ----------------------------------------------------------------

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        aw_held;
  logic        w_held;
  logic [11:0] write_addr;
  logic [15:0] write_data;
  logic [1:0]  write_strb;
  logic        aw_take;
  logic        w_take;
  logic        b_take;
  logic        write_now;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        write_mapped;

  assign axi_awready = awready_q & reset_n;
  assign axi_wready  = wready_q & reset_n;
  assign axi_bvalid  = bvalid_q & reset_n;
  assign axi_bresp   = bresp_q;

  assign aw_take   = axi_awvalid & axi_awready;
  assign w_take    = axi_wvalid & axi_wready;
  assign b_take    = axi_bvalid & axi_bready;
  assign write_now = aw_held & w_held;

  // Both readies stay low from their own handshake until the response
  // is taken, so one write is outstanding at a time.
  always_comb begin
    aw_held_next = aw_held;
    w_held_next  = w_held;
    bvalid_next  = bvalid_q;
    if (aw_take) begin
      aw_held_next = 1'b1;
    end
    if (w_take) begin
      w_held_next = 1'b1;
    end
    if (write_now) begin
      aw_held_next = 1'b0;
      w_held_next  = 1'b0;
      bvalid_next  = 1'b1;
    end
    else if (b_take) begin
      bvalid_next = 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      bvalid_q  <= 1'b0;
      aw_held   <= 1'b0;
      w_held    <= 1'b0;
    end
    else begin
      awready_q <= ~aw_held_next & ~bvalid_next;
      wready_q  <= ~w_held_next & ~bvalid_next;
      bvalid_q  <= bvalid_next;
      aw_held   <= aw_held_next;
      w_held    <= w_held_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      write_addr <= 12'b0;
      write_data <= 16'b0;
      write_strb <= 2'b0;
      bresp_q    <= RESP_OKAY;
    end
    else begin
      if (aw_take) begin
        write_addr <= axi_awaddr;
      end
      if (w_take) begin
        write_data <= axi_wdata[15:0];
        write_strb <= axi_wstrb[1:0];
      end
      if (write_now) begin
        bresp_q <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // ----------------------------------------------------------------
  // Write decode
  // ----------------------------------------------------------------

  logic        write_ctrl;
  logic        write_ckpt_thresh;
  logic        write_hold_limit;
  logic        write_err_inject;
  logic        write_err_status;
  logic        write_irq_en;
  logic        write_ce_count;
  logic        write_ue_count;

  always_comb begin
    case (write_addr)
      ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_CKPT_THRESH, ADDR_HOLD_LIMIT,
      ADDR_ERR_INJECT, ADDR_ERR_STATUS, ADDR_IRQ_EN, ADDR_CE_COUNT, ADDR_UE_COUNT: begin
        write_mapped = 1'b1;
      end
      default: begin
        write_mapped = 1'b0;
      end
    endcase
  end

  assign write_ctrl        = write_now & (write_addr == ADDR_CTRL);
  assign write_ckpt_thresh = write_now & (write_addr == ADDR_CKPT_THRESH);
  assign write_hold_limit  = write_now & (write_addr == ADDR_HOLD_LIMIT);
  assign write_err_inject  = write_now & (write_addr == ADDR_ERR_INJECT);
  assign write_err_status  = write_now & (write_addr == ADDR_ERR_STATUS);
  assign write_irq_en      = write_now & (write_addr == ADDR_IRQ_EN);
  assign write_ce_count    = write_now & (write_addr == ADDR_CE_COUNT);
  assign write_ue_count    = write_now & (write_addr == ADDR_UE_COUNT);

  // ----------------------------------------------------------------
  // Control registers
  // ----------------------------------------------------------------

  logic [3:0] irq_en;

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      ckpt_thresh <= CKPT_THRESH_DEFAULT;
      hold_limit  <= HOLD_LIMIT_DEFAULT;
      irq_en      <= 4'b0;
      retry_pulse <= 1'b0;
    end
    else begin
      if (write_ckpt_thresh && write_strb[0]) begin
        ckpt_thresh <= write_data[7:0];
      end
      if (write_hold_limit && write_strb[0]) begin
        hold_limit[7:0] <= write_data[7:0];
      end
      if (write_hold_limit && write_strb[1]) begin
        hold_limit[15:8] <= write_data[15:8];
      end
      if (write_irq_en && write_strb[0]) begin
        irq_en <= write_data[3:0];
      end
      retry_pulse <= write_ctrl & write_strb[0] & write_data[0];
    end
  end

  // error injection
  // A new setting written in the cycle that the last one is taken wins,
  // so the new injection stays armed.
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      inject_mode   <= 2'b0;
      inject_target <= 3'b0;
    end
    else if (write_err_inject && write_strb[0]) begin
      inject_mode   <= write_data[1:0];
      inject_target <= write_data[4:2];
    end
    else if (evt_inject_taken) begin
      inject_mode <= 2'b0;
    end
  end

  // ----------------------------------------------------------------
  // Error status, counters and interrupt
  // ----------------------------------------------------------------

  logic [3:0]  err_status;
  logic [3:0]  err_set;
  logic [3:0]  err_clear;
  logic [15:0] ce_count;
  logic [15:0] ue_count;
  logic [15:0] ce_base;
  logic [15:0] ue_base;
  logic        irq_q;

  // An event in the cycle of a clearing write is kept, so none is lost.
  assign err_set   = {evt_rollback, evt_fatal, evt_ue, evt_ce};
  assign err_clear = (write_err_status && write_strb[0]) ? write_data[3:0] : 4'b0;

  assign ce_base = write_ce_count ? 16'b0 : ce_count;
  assign ue_base = write_ue_count ? 16'b0 : ue_count;

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      err_status <= 4'b0;
      ce_count   <= 16'b0;
      ue_count   <= 16'b0;
      irq_q      <= 1'b0;
    end
    else begin
      err_status <= (err_status & ~err_clear) | err_set;
      if (evt_ce && ce_base != 16'hFFFF) begin
        ce_count <= ce_base + 16'd1;
      end
      else begin
        ce_count <= ce_base;
      end
      if (evt_ue && ue_base != 16'hFFFF) begin
        ue_count <= ue_base + 16'd1;
      end
      else begin
        ue_count <= ue_base;
      end
      irq_q <= |(err_status & irq_en);
    end
  end

  assign axi_irq = irq_q & reset_n;

  // ----------------------------------------------------------------
  // Read channel
  // ----------------------------------------------------------------

  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic        ar_take;
  logic        r_take;
  logic        rvalid_next;
  logic [31:0] read_value;
  logic [1:0]  read_resp;

  assign axi_arready = arready_q & reset_n;
  assign axi_rvalid  = rvalid_q & reset_n;
  assign axi_rdata   = rdata_q;
  assign axi_rresp   = rresp_q;

  assign ar_take = axi_arvalid & axi_arready;
  assign r_take  = axi_rvalid & axi_rready;

  always_comb begin
    read_resp  = RESP_OKAY;
    read_value = 32'b0;
    case (axi_araddr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_value = 32'b0;
      end
      ADDR_STATUS: begin
        read_value = status;
      end
      ADDR_CKPT_THRESH: begin
        read_value = {24'b0, ckpt_thresh};
      end
      ADDR_HOLD_LIMIT: begin
        read_value = {16'b0, hold_limit};
      end
      ADDR_ERR_INJECT: begin
        read_value = {27'b0, inject_target, inject_mode};
      end
      ADDR_ERR_STATUS: begin
        read_value = {28'b0, err_status};
      end
      ADDR_IRQ_EN: begin
        read_value = {28'b0, irq_en};
      end
      ADDR_CE_COUNT: begin
        read_value = {16'b0, ce_count};
      end
      ADDR_UE_COUNT: begin
        read_value = {16'b0, ue_count};
      end
      default: begin
        read_resp = RESP_SLVERR;
      end
    endcase
  end

  always_comb begin
    rvalid_next = rvalid_q;
    if (ar_take) begin
      rvalid_next = 1'b1;
    end
    else if (r_take) begin
      rvalid_next = 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      arready_q <= 1'b0;
      rvalid_q  <= 1'b0;
      rdata_q   <= 32'b0;
      rresp_q   <= RESP_OKAY;
    end
    else begin
      arready_q <= ~rvalid_next;
      rvalid_q  <= rvalid_next;
      if (ar_take) begin
        rdata_q <= read_value;
        rresp_q <= read_resp;
      end
    end
  end

endmodule
