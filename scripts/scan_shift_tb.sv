// ------------------------------------------------------------------
// scan_shift_tb.sv   Scan shift bench for the netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS      = 8;
  parameter int CYCLES      = 1;
  parameter bit RESET_LEVEL = 1'b1;

  logic              clk     = 1'b1;
  logic              scan_en = 1'b1;
  logic              reset_n = RESET_LEVEL;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;
  string             trace_file;
  int                trace;

  `include "scan_shift_dut.svh"

  // 10 ns shift clock, starting high so that the first edge is a fall
  always #5 clk = ~clk;

  // The output is sampled and the next bit applied at each falling
  // edge, half a period away from every shift.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "scan_shift_tb needs +patterns= and +trace=");
    end
    $readmemb(pattern_file, pattern);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "cannot write %s", trace_file);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $fdisplay(trace, "%b", scan_out);
      if ($isunknown(pattern[cycle])) begin
        $fatal(1, "pattern %s ends before cycle %0d", pattern_file, cycle);
      end
      scan_in = pattern[cycle];
    end

    $fclose(trace);
    $display("shift done after %0d cycles", CYCLES);
    $finish;
  end

endmodule
