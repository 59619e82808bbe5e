// ------------------------------------------------------------------
// l1d_resp_queue.sv   Load response register and queue
// ------------------------------------------------------------------

module l1d_resp_queue (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           rst_n_next,
  input  logic           scan_en,
  input  logic           clear,

  input  logic           push,
  input  logic [127:0]   push_data,
  input  logic           push_err,

  output logic           core_rsp_valid,
  input  logic           core_rsp_ready,
  output logic [127:0]   core_rsp_data,
  output logic           core_rsp_err,
  output logic           pop
);

  // Five queue entries behind the response register give six in all.
  localparam int QUEUE = 5;

  // ----------------------------------------------------------------
  // Response register
  // ----------------------------------------------------------------

  logic         out_valid;
  logic [127:0] out_data;
  logic         out_err;
  logic [2:0]   queue_count;
  logic         out_load;
  logic         out_from_queue;

  assign core_rsp_valid = out_valid;
  assign core_rsp_data  = out_data;
  assign core_rsp_err   = out_err;
  assign pop            = core_rsp_valid & core_rsp_ready;

  // The register takes the queue head, or the new response when the
  // queue is empty.
  assign out_load       = ~out_valid | pop;
  assign out_from_queue = queue_count != 3'd0;

  // ----------------------------------------------------------------
  // Queue
  // ----------------------------------------------------------------

  logic [127:0] queue_data [QUEUE];
  logic         queue_err  [QUEUE];
  logic [2:0]   read_ptr;
  logic [2:0]   write_ptr;
  logic         queue_push;
  logic         queue_pop;

  assign queue_pop  = out_load & out_from_queue;
  assign queue_push = push & ~(out_load & ~out_from_queue);

  function automatic logic [2:0] advance(input logic [2:0] ptr);
    if (ptr == 3'(QUEUE - 1)) begin
      advance = 3'd0;
    end
    else begin
      advance = ptr + 3'd1;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_valid   <= 1'b0;
      queue_count <= 3'd0;
      read_ptr    <= 3'd0;
      write_ptr   <= 3'd0;
    end
    else begin
      if (out_load) begin
        out_valid <= out_from_queue | push;
      end
      if (queue_pop) begin
        read_ptr <= advance(read_ptr);
      end
      if (queue_push) begin
        write_ptr <= advance(write_ptr);
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end

    // The port flops clear at the first edge that samples rst_n low, one
    // edge ahead of rst_n, so the outputs need no gate with the reset.
    if (!rst_n_next) begin
      out_valid <= 1'b0;
    end
  end

  logic out_clk;

  l1d_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load & (out_from_queue | push)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_from_queue) begin
      out_data <= queue_data[read_ptr];
    end
    else begin
      out_data <= push_data;
    end
  end

  // The error flag is reset, so it is never unknown beside a low valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_err <= 1'b0;
    end
    else if (out_load && out_from_queue) begin
      out_err <= queue_err[read_ptr];
    end
    else if (out_load && push) begin
      out_err <= push_err;
    end
  end

  for (genvar i = 0; i < QUEUE; i++) begin : g_entry
    logic entry_clk;

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && write_ptr == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [127:0] data_q;
    logic         err_q;

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
      err_q  <= push_err;
    end

    assign queue_data[i] = data_q;
    assign queue_err[i]  = err_q;
  end

  // credits keep the queue from overflowing
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(queue_push && queue_count == 3'(QUEUE) && !queue_pop));
    end
  end

endmodule
