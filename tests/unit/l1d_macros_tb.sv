// ------------------------------------------------------------------
// l1d_macros_tb.sv   Unit testbench of the macro wrappers and models
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module l1d_macros_tb;

  logic         clk = 1'b0;
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = 8'b0;
  logic [127:0] wdata = 128'b0;
  logic [127:0] data_rdata;
  logic [255:0] check_rdata;
  logic [31:0]  log_rdata;
  logic         ren = 1'b0;
  logic [5:0]   raddr = 6'b0;
  logic [63:0]  reg_rdata;
  logic         wen = 1'b0;
  logic [5:0]   waddr = 6'b0;
  logic [63:0]  reg_wdata = 64'b0;
  logic         gate_enable = 1'b0;
  logic         test_enable = 1'b0;
  logic         gated_clk;

  int errors = 0;
  int gated_edges = 0;

  always #0.5 clk = ~clk;

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  l1d_sram_256x128 u_data (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (data_rdata)
  );

  l1d_sram_64x256 u_check (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr[5:0]),
    .wdata ({wdata, ~wdata}),
    .rdata (check_rdata)
  );

  l1d_sram_256x32 u_log (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[31:0]),
    .rdata (log_rdata)
  );

  l1d_regfile_64x64 u_brf (
    .clk   (clk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (reg_rdata),
    .wen   (wen),
    .waddr (waddr),
    .wdata (reg_wdata)
  );

  l1d_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  task automatic access(input logic enable, input logic write, input logic [7:0] address,
                        input logic [127:0] value);
    @(negedge clk);
    ce    = enable;
    we    = write;
    addr  = address;
    wdata = value;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  task automatic expect_word(input logic [7:0] address, input logic [127:0] value);
    access(1'b1, 1'b0, address, 128'b0);
    if (data_rdata !== value) begin
      fail($sformatf("256x128 row %0d read %h, expected %h", address, data_rdata, value));
    end
    if (check_rdata !== {value, ~value} && address < 64) begin
      fail($sformatf("64x256 row %0d read %h", address, check_rdata));
    end
    if (log_rdata !== value[31:0]) begin
      fail($sformatf("256x32 row %0d read %h", address, log_rdata));
    end
  endtask

  logic [127:0] pattern [4];

  initial begin
    pattern[0] = {4{32'hA5A5_0F0F}};
    pattern[1] = {4{32'h5A5A_F0F0}};
    pattern[2] = {4{32'h0123_4567}};
    pattern[3] = 128'b0;

    // single-port RAMs: a write replaces the word
    access(1'b1, 1'b1, 8'd3, pattern[0]);
    if (data_rdata !== 128'bx || log_rdata !== 32'bx) begin
      fail("read data after a write is not unknown");
    end
    access(1'b1, 1'b1, 8'd3, pattern[1]);
    access(1'b1, 1'b1, 8'd40, pattern[2]);
    access(1'b1, 1'b1, 8'd200, pattern[3]);
    expect_word(8'd3, pattern[1]);
    expect_word(8'd40, pattern[2]);
    expect_word(8'd200, pattern[3]);

    // output holds while the macro is idle
    expect_word(8'd40, pattern[2]);
    access(1'b0, 1'b1, 8'd40, pattern[0]);
    if (data_rdata !== pattern[2] || log_rdata !== pattern[2][31:0]) begin
      fail("read data did not hold with ce low");
    end
    expect_word(8'd40, pattern[2]);

    // unknown enable spoils the memory
    access(1'bx, 1'b1, 8'd40, pattern[0]);
    access(1'b1, 1'b0, 8'd3, 128'b0);
    if (data_rdata !== 128'bx) begin
      fail("unknown enable did not spoil the array");
    end

    // register file: whole-word writes, old word on a collision
    @(negedge clk);
    wen       = 1'b1;
    waddr     = 6'd7;
    reg_wdata = 64'h1111_2222_3333_4444;
    @(negedge clk);
    waddr     = 6'd8;
    reg_wdata = 64'h5555_6666_7777_8888;
    @(negedge clk);
    waddr     = 6'd7;
    reg_wdata = 64'h9999_AAAA_BBBB_CCCC;
    ren       = 1'b1;
    raddr     = 6'd7;
    @(negedge clk);
    wen = 1'b0;
    if (reg_rdata !== 64'h1111_2222_3333_4444) begin
      fail($sformatf("collision read gave %h", reg_rdata));
    end
    @(negedge clk);
    if (reg_rdata !== 64'h9999_AAAA_BBBB_CCCC) begin
      fail($sformatf("read after write gave %h", reg_rdata));
    end
    raddr = 6'd8;
    @(negedge clk);
    ren = 1'b0;
    if (reg_rdata !== 64'h5555_6666_7777_8888) begin
      fail($sformatf("register 8 read %h", reg_rdata));
    end
    raddr = 6'd7;
    @(negedge clk);
    if (reg_rdata !== 64'h5555_6666_7777_8888) begin
      fail("register file output did not hold");
    end

    // clock gate: enable, test enable, and no glitch from a change while high
    gated_edges = 0;
    @(negedge clk);
    gate_enable = 1'b1;
    repeat (4) @(negedge clk);
    gate_enable = 1'b0;
    repeat (4) @(negedge clk);
    test_enable = 1'b1;
    repeat (3) @(negedge clk);
    test_enable = 1'b0;
    @(posedge clk);
    #0.1;
    gate_enable = 1'b1;
    #0.2;
    if (gated_clk !== 1'b0) begin
      fail("gated clock follows an enable raised while the clock is high");
    end
    @(negedge clk);
    gate_enable = 1'b0;
    if (gated_edges != 7) begin
      fail($sformatf("%0d gated edges, expected 7", gated_edges));
    end

    $display("macros: %0d errors", errors);
    if (errors == 0) begin
      $display("UNIT PASS macros");
    end
    else begin
      $display("UNIT FAIL macros");
    end
    $finish;
  end

endmodule
