// ------------------------------------------------------------------
// l1d_axi_tb.sv   Unit testbench of the AXI control space
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module l1d_axi_tb;

  localparam real PERIOD_NS = 1.111;

  logic        clk = 1'b0;
  logic        clk_axi_en = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        axi_clk;
  logic        axi_edge_next;
  logic        core_rst_n;

  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = 12'b0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = 32'b0;
  logic [3:0]  axi_wstrb = 4'b0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = 12'b0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_irq;

  logic [31:0] status = 32'h0040_2A05;
  logic        ce_pulse = 1'b0;
  logic        ue_pulse = 1'b0;
  logic        fatal_pulse = 1'b0;
  logic        rollback_pulse = 1'b0;
  logic        inject_taken_pulse = 1'b0;
  logic        evt_ce;
  logic        evt_ue;
  logic        evt_fatal;
  logic        evt_rollback;
  logic        evt_inject_taken;
  logic [7:0]  ckpt_thresh;
  logic [15:0] hold_limit;
  logic [1:0]  inject_mode;
  logic [2:0]  inject_target;
  logic        retry_pulse;
  logic        retry_start;

  int errors = 0;
  int retry_starts = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // clk_axi_en toggles 1,0,1,0 from the first edge on
  always @(posedge clk) begin
    clk_axi_en <= ~clk_axi_en;
  end

  always @(posedge clk) begin
    if (retry_start === 1'b1) begin
      retry_starts++;
    end
  end

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  l1d_axi_clock u_axi_clock (
    .clk           (clk),
    .clk_axi_en    (clk_axi_en),
    .scan_en       (1'b0),
    .axi_clk       (axi_clk),
    .axi_edge_next (axi_edge_next)
  );

  l1d_reset_reg u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  l1d_axi_xfer u_xfer (
    .clk                (clk),
    .rst_n              (core_rst_n),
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

  l1d_axi_regs u_regs (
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
  // Bench tasks
  // ----------------------------------------------------------------

  // Inputs change and handshakes are judged at the falling clk edge
  // before an axi_clk edge, away from the rising edges.
  task automatic axi_step();
    @(negedge clk);
    while (axi_edge_next !== 1'b1) begin
      @(negedge clk);
    end
  endtask

  task automatic core_step();
    @(negedge clk);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int w_delay, input int aw_delay, output logic [1:0] resp);
    int step;
    bit aw_done;
    bit w_done;
    step = 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    axi_step();
    while (!aw_done || !w_done) begin
      axi_awvalid = !aw_done && step >= aw_delay;
      axi_awaddr  = addr;
      axi_wvalid  = !w_done && step >= w_delay;
      axi_wdata   = data;
      axi_wstrb   = strb;
      if (axi_awvalid && axi_awready) begin
        aw_done = 1'b1;
      end
      if (axi_wvalid && axi_wready) begin
        w_done = 1'b1;
      end
      axi_step();
      step++;
      if (step > 50) begin
        fail("write handshake timed out");
        aw_done = 1'b1;
        w_done = 1'b1;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b1;
    step = 0;
    while (!(axi_bvalid === 1'b1) && step < 50) begin
      axi_step();
      step++;
    end
    resp = axi_bresp;
    axi_step();
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, input int ready_delay, output logic [31:0] data,
                          output logic [1:0] resp);
    int step;
    step = 0;
    axi_step();
    axi_arvalid = 1'b1;
    axi_araddr  = addr;
    while (!(axi_arready === 1'b1) && step < 50) begin
      axi_step();
      step++;
    end
    axi_step();
    axi_arvalid = 1'b0;
    axi_araddr  = 12'hFFF;
    for (int wait_step = 0; wait_step < ready_delay; wait_step++) begin
      if (axi_rvalid !== 1'b1) begin
        fail("rvalid fell before rready");
      end
      data = axi_rdata;
      axi_step();
      if (axi_rdata !== data) begin
        fail("rdata changed while rvalid was held");
      end
    end
    axi_rready = 1'b1;
    step = 0;
    while (!(axi_rvalid === 1'b1) && step < 50) begin
      axi_step();
      step++;
    end
    data = axi_rdata;
    resp = axi_rresp;
    axi_step();
    axi_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input logic [1:0] want_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, 0, data, resp);
    if (data !== want || resp !== want_resp) begin
      fail($sformatf("read %h gave %h resp %0d, expected %h resp %0d", addr, data, resp, want, want_resp));
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input logic [1:0] want_resp);
    logic [1:0] resp;
    axi_write(addr, data, strb, 0, 0, resp);
    if (resp !== want_resp) begin
      fail($sformatf("write %h gave resp %0d, expected %0d", addr, resp, want_resp));
    end
  endtask

  task automatic drive_events(input logic [4:0] events);
    ce_pulse           = events[0];
    ue_pulse           = events[1];
    fatal_pulse        = events[2];
    rollback_pulse     = events[3];
    inject_taken_pulse = events[4];
  endtask

  // one-cycle pulses, bits as in drive_events
  task automatic pulse(input logic [4:0] events, input int cycles_apart);
    core_step();
    drive_events(events);
    core_step();
    drive_events(5'b0);
    for (int cycle = 0; cycle < cycles_apart; cycle++) begin
      core_step();
    end
  endtask

  // ----------------------------------------------------------------
  // Test sequence
  // ----------------------------------------------------------------

  logic [31:0] data;
  logic [1:0]  resp;
  int          starts_before;

  initial begin
    // resets held, readies low, one write waiting from the start
    axi_awvalid = 1'b1;
    axi_awaddr  = 12'h00C;
    axi_wvalid  = 1'b1;
    axi_wdata   = 32'h0000_0033;
    axi_wstrb   = 4'b0001;
    for (int step = 0; step < 6; step++) begin
      axi_step();
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 ||
          axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0 || axi_irq !== 1'b0) begin
        fail("handshake output not low in reset");
      end
    end
    if (ckpt_thresh !== 8'd96 || hold_limit !== 16'd256 || inject_mode !== 2'd0 || retry_pulse !== 1'b0) begin
      fail("control outputs not at reset values");
    end
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;

    // access in the first cycle after reset
    axi_step();
    if (axi_awready !== 1'b0) begin
      fail("awready high in the first cycle that samples the reset released");
    end
    axi_step();
    if (axi_awready !== 1'b1 || axi_wready !== 1'b1 || axi_arready !== 1'b1) begin
      fail("readies not high after reset");
    end
    axi_step();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b1;
    axi_step();
    if (axi_bvalid !== 1'b1 || axi_bresp !== 2'b00) begin
      fail("first write after reset not answered");
    end
    axi_step();
    axi_bready = 1'b0;
    if (ckpt_thresh !== 8'h33) begin
      fail("first write after reset lost");
    end

    // identity, defaults and status
    expect_read(12'h000, 32'h4C31_4431, 2'b00);
    expect_read(12'h004, 32'h0, 2'b00);
    expect_read(12'h008, 32'h0040_2A05, 2'b00);
    expect_read(12'h010, 32'd256, 2'b00);
    expect_read(12'h014, 32'h0, 2'b00);
    expect_read(12'h018, 32'h0, 2'b00);
    expect_read(12'h01C, 32'h0, 2'b00);
    expect_read(12'h020, 32'h0, 2'b00);
    expect_read(12'h024, 32'h0, 2'b00);

    // unmapped and unaligned addresses
    expect_read(12'h028, 32'h0, 2'b10);
    expect_read(12'hFFC, 32'h0, 2'b10);
    expect_read(12'h00D, 32'h0, 2'b10);
    expect_write(12'h02C, 32'hFFFF_FFFF, 4'hF, 2'b10);
    expect_write(12'h00E, 32'hFFFF_FFFF, 4'hF, 2'b10);
    expect_read(12'h00C, 32'h33, 2'b00);

    // read-only registers ignore writes
    expect_write(12'h000, 32'h0, 4'hF, 2'b00);
    expect_write(12'h008, 32'h0, 4'hF, 2'b00);
    expect_read(12'h000, 32'h4C31_4431, 2'b00);

    // byte strobes
    expect_write(12'h00C, 32'h0000_0055, 4'b1110, 2'b00);
    expect_read(12'h00C, 32'h33, 2'b00);
    expect_write(12'h010, 32'hFFFF_1234, 4'b0010, 2'b00);
    expect_read(12'h010, 32'h1200, 2'b00);
    expect_write(12'h010, 32'hFFFF_5678, 4'b1101, 2'b00);
    expect_read(12'h010, 32'h1278, 2'b00);
    if (hold_limit !== 16'h1278) begin
      fail("hold_limit port does not follow the register");
    end

    // address and data in either order, response held
    axi_write(12'h00C, 32'h0000_0044, 4'b0001, 3, 0, resp);
    axi_write(12'h00C, 32'h0000_0045, 4'b0001, 0, 4, resp);
    if (ckpt_thresh !== 8'h45 || resp !== 2'b00) begin
      fail("write with skewed address and data channels");
    end
    axi_step();
    axi_awvalid = 1'b1;
    axi_awaddr  = 12'h00C;
    axi_wvalid  = 1'b1;
    axi_wdata   = 32'h0000_0060;
    axi_wstrb   = 4'b0001;
    axi_step();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    for (int step = 0; step < 5; step++) begin
      axi_step();
      if (step > 0 && axi_bvalid !== 1'b1) begin
        fail("bvalid not held until bready");
      end
      if (axi_awready !== 1'b0) begin
        fail("second write accepted while a response is outstanding");
      end
    end
    axi_bready = 1'b1;
    axi_step();
    axi_bready = 1'b0;
    axi_read(12'h00C, 4, data, resp);
    if (data !== 32'h60) begin
      fail("read with held rvalid");
    end

    // error events, counters and interrupt
    pulse(5'b00001, 4);
    pulse(5'b00001, 5);
    pulse(5'b00001, 3);
    expect_read(12'h020, 32'd3, 2'b00);
    expect_read(12'h018, 32'h1, 2'b00);
    if (axi_irq !== 1'b0) begin
      fail("interrupt without enable");
    end
    expect_write(12'h01C, 32'h0000_0001, 4'b0001, 2'b00);
    axi_step();
    if (axi_irq !== 1'b1) begin
      fail("interrupt not raised for an enabled error");
    end
    expect_write(12'h018, 32'h0000_0001, 4'b0000, 2'b00);
    expect_read(12'h018, 32'h1, 2'b00);
    expect_write(12'h018, 32'h0000_000E, 4'b0001, 2'b00);
    expect_read(12'h018, 32'h1, 2'b00);
    expect_write(12'h018, 32'h0000_0001, 4'b0001, 2'b00);
    expect_read(12'h018, 32'h0, 2'b00);
    axi_step();
    if (axi_irq !== 1'b0) begin
      fail("interrupt not cleared with the status");
    end

    // two pulses inside one AXI period count once
    axi_step();
    ce_pulse = 1'b1;
    core_step();
    core_step();
    ce_pulse = 1'b0;
    expect_read(12'h020, 32'd4, 2'b00);
    expect_write(12'h020, 32'h0, 4'b0000, 2'b00);
    expect_read(12'h020, 32'd0, 2'b00);

    // uncorrectable and fatal events count together
    pulse(5'b00110, 0);
    pulse(5'b01000, 3);
    expect_read(12'h024, 32'd2, 2'b00);
    expect_read(12'h018, 32'hF, 2'b00);
    expect_write(12'h024, 32'h1234, 4'hF, 2'b00);
    expect_read(12'h024, 32'd0, 2'b00);

    // error injection returns to off once taken
    expect_write(12'h014, 32'h0000_000D, 4'b0001, 2'b00);
    if (inject_mode !== 2'd1 || inject_target !== 3'd3) begin
      fail("injection setting not driven");
    end
    pulse(5'b10000, 4);
    if (inject_mode !== 2'd0 || inject_target !== 3'd3) begin
      fail("injection mode not cleared when taken");
    end
    expect_read(12'h014, 32'h0000_000C, 2'b00);

    // An event raised in the cycle before an axi_clk edge is first seen at
    // the edge after, which catches a simulator that orders the gated
    // clock after the core flip-flops.
    expect_write(12'h014, 32'h0000_0002, 4'b0001, 2'b00);
    axi_step();
    inject_taken_pulse = 1'b1;
    core_step();
    inject_taken_pulse = 1'b0;
    if (evt_inject_taken !== 1'b1 || inject_mode !== 2'd2) begin
      fail("event taken at the edge that raised it");
    end
    core_step();
    core_step();
    if (evt_inject_taken !== 1'b0 || inject_mode !== 2'd0) begin
      fail("event not taken at the next axi_clk edge");
    end

    // retry starts once per write of RETRY = 1
    starts_before = retry_starts;
    expect_write(12'h004, 32'h0000_0001, 4'b0001, 2'b00);
    expect_write(12'h004, 32'h0000_0000, 4'b0001, 2'b00);
    expect_write(12'h004, 32'h0000_0001, 4'b0000, 2'b00);
    expect_write(12'h004, 32'h0000_0001, 4'b1111, 2'b00);
    axi_step();
    if (retry_starts - starts_before != 2) begin
      fail($sformatf("%0d retry starts for two writes", retry_starts - starts_before));
    end

    // core reset alone: the AXI side runs on
    core_step();
    ce_pulse = 1'b1;
    core_step();
    ce_pulse = 1'b0;
    rst_n = 1'b0;
    expect_read(12'h000, 32'h4C31_4431, 2'b00);
    expect_write(12'h00C, 32'h0000_0070, 4'b0001, 2'b00);
    expect_read(12'h00C, 32'h70, 2'b00);
    if (evt_ce !== 1'b0) begin
      fail("event held through a core reset");
    end
    rst_n = 1'b1;
    pulse(5'b00001, 4);
    expect_read(12'h020, 32'd2, 2'b00);

    // AXI reset alone in mid-transfer
    axi_step();
    axi_awvalid = 1'b1;
    axi_awaddr  = 12'h010;
    axi_step();
    axi_awvalid = 1'b0;
    axi_rst_n   = 1'b0;
    pulse(5'b00001, 0);
    axi_step();
    axi_step();
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_bvalid !== 1'b0) begin
      fail("handshake output high during AXI reset");
    end
    axi_rst_n = 1'b1;
    axi_step();
    axi_step();
    axi_step();
    if (ckpt_thresh !== 8'd96 || hold_limit !== 16'd256) begin
      fail("AXI reset did not restore defaults");
    end
    if (axi_awready !== 1'b1 || axi_wready !== 1'b1 || axi_bvalid !== 1'b0) begin
      fail("write channel not idle after AXI reset");
    end
    expect_read(12'h020, 32'd0, 2'b00);
    expect_read(12'h010, 32'd256, 2'b00);

    // counter saturation
    axi_step();
    ce_pulse = 1'b1;
    for (int cycle = 0; cycle < 2 * 65536 + 8; cycle++) begin
      core_step();
    end
    ce_pulse = 1'b0;
    core_step();
    core_step();
    expect_read(12'h020, 32'h0000_FFFF, 2'b00);

    $display("axi: %0d errors", errors);
    if (errors == 0) begin
      $display("UNIT PASS axi");
    end
    else begin
      $display("UNIT FAIL axi");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("UNIT FAIL axi: watchdog");
    $finish;
  end

endmodule
