// ------------------------------------------------------------------
// l1d_axi_xfer.sv   Core side of the AXI clock crossing
// ------------------------------------------------------------------

module l1d_axi_xfer (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_edge_next,
  input  logic ce_pulse,
  input  logic ue_pulse,
  input  logic fatal_pulse,
  input  logic rollback_pulse,
  input  logic inject_taken_pulse,
  output logic evt_ce,
  output logic evt_ue,
  output logic evt_fatal,
  output logic evt_rollback,
  output logic evt_inject_taken,
  input  logic retry_pulse,
  output logic retry_start
);

  logic [4:0] pulses;
  logic [4:0] events_q;

  assign pulses = {inject_taken_pulse, rollback_pulse, fatal_pulse, ue_pulse, ce_pulse};

  // event hold
  // An event stays up until the AXI registers have sampled it at an
  // axi_clk edge. Pulses that meet in one AXI period merge into one event.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= 5'b0;
    end
    else begin
      events_q <= pulses | (events_q & ~{5{axi_edge_next}});
    end
  end

  assign evt_ce           = events_q[0];
  assign evt_ue           = events_q[1];
  assign evt_fatal        = events_q[2];
  assign evt_rollback     = events_q[3];
  assign evt_inject_taken = events_q[4];

  // retry request
  // The AXI pulse covers two clk cycles, and only the second ends on an
  // axi_clk edge, so taking that cycle alone gives one start per write.
  // That cycle ends at the fourth edge after the write's handshake. The
  // core domain is in reset up to the second edge that samples rst_n
  // high, and a write taken by then must not act, so no request is taken
  // until five cycles after the registered reset.
  logic [2:0] reset_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= 3'd0;
    end
    else if (reset_cycles != 3'd5) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  assign retry_start = retry_pulse & axi_edge_next & rst_n & (reset_cycles == 3'd5);

endmodule
