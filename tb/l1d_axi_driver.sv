// ------------------------------------------------------------------
// l1d_axi_driver.sv   AXI4-Lite master on the divided clock
// ------------------------------------------------------------------

module l1d_axi_driver
  import l1d_tb_pkg::*;
(
  input  logic        clk,
  input  logic        axi_edge_next,

  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  typedef struct {
    bit          is_read;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobes;
    int          address_delay;
    int          data_delay;
  } request_t;

  l1d_random rng = new(1, 31);

  int  ready_delay_max = 0;
  int  timeout_edges   = 400;
  bit  abort_request   = 1'b0;
  bit  busy            = 1'b0;

  // ----------------------------------------------------------------
  // Requests from the tests, served in order
  // ----------------------------------------------------------------

  request_t    requests[$];
  int          posted = 0;
  int          served = 0;
  logic [31:0] read_results[int] = '{default: '0};
  logic [1:0]  responses[int] = '{default: '0};

  function automatic int post_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes,
                                    int address_delay, int data_delay);
    request_t request;
    request.is_read = 1'b0;
    request.address = address;
    request.data = data;
    request.strobes = strobes;
    request.address_delay = address_delay;
    request.data_delay = data_delay;
    requests.push_back(request);
    posted++;
    return posted;
  endfunction

  function automatic int post_read(logic [11:0] address);
    request_t request;
    request = '{default: '0};
    request.is_read = 1'b1;
    request.address = address;
    requests.push_back(request);
    posted++;
    return posted;
  endfunction

  initial begin
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
  end

  // Inputs change only after an AXI clock edge and are sampled just before the next one.
  task automatic wait_drive_point();
    do begin
      @(negedge clk);
    end while (axi_edge_next);
  endtask

  task automatic wait_sample_point();
    do begin
      @(negedge clk);
    end while (!axi_edge_next);
  endtask

  task automatic quiet_outputs();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = 12'(rng.next64());
    axi_araddr = 12'(rng.next64());
    axi_wdata = 32'(rng.next64());
    axi_wstrb = 4'(rng.next64());
  endtask

  // ----------------------------------------------------------------
  // Write
  // ----------------------------------------------------------------

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       output logic [1:0] response, output bit completed,
                       input int address_delay = 0, input int data_delay = 0);
    bit address_done;
    bit data_done;
    bit response_done;
    int address_wait;
    int data_wait;
    int ready_wait;
    int edges;

    busy = 1'b1;
    completed = 1'b0;
    response = 'x;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    address_wait = address_delay;
    data_wait = data_delay;
    ready_wait = rng.range(0, ready_delay_max);
    edges = 0;

    wait_drive_point();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobes;
    axi_awvalid = address_wait == 0;
    axi_wvalid = data_wait == 0;
    axi_bready = ready_wait == 0;

    while (!response_done && !abort_request) begin
      bit address_fire;
      bit data_fire;
      bit response_fire;

      wait_sample_point();
      address_fire = axi_awvalid && axi_awready;
      data_fire = axi_wvalid && axi_wready;
      response_fire = axi_bvalid && axi_bready;
      if (response_fire) begin
        response = axi_bresp;
        response_done = 1'b1;
      end

      wait_drive_point();
      if (address_fire) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
        axi_awaddr = 12'(rng.next64());
      end
      if (data_fire) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
        axi_wdata = 32'(rng.next64());
        axi_wstrb = 4'(rng.next64());
      end
      if (!address_done && !axi_awvalid) begin
        address_wait--;
        axi_awvalid = address_wait <= 0;
        axi_awaddr = address;
      end
      if (!data_done && !axi_wvalid) begin
        data_wait--;
        axi_wvalid = data_wait <= 0;
        axi_wdata = data;
        axi_wstrb = strobes;
      end
      if (response_done) begin
        axi_bready = 1'b0;
      end
      else if (!axi_bready) begin
        ready_wait--;
        axi_bready = ready_wait <= 0;
      end

      edges++;
      if (edges > timeout_edges) begin
        fail("axi driver", $sformatf("write to %03h not answered in %0d AXI cycles", address, timeout_edges));
        break;
      end
    end

    if (abort_request) begin
      quiet_outputs();
    end
    completed = response_done;
    busy = 1'b0;
  endtask

  // ----------------------------------------------------------------
  // Read
  // ----------------------------------------------------------------

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit completed);
    bit address_done;
    bit response_done;
    int ready_wait;
    int edges;

    busy = 1'b1;
    completed = 1'b0;
    data = 'x;
    response = 'x;
    address_done = 1'b0;
    response_done = 1'b0;
    ready_wait = rng.range(0, ready_delay_max);
    edges = 0;

    wait_drive_point();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = ready_wait == 0;

    while (!response_done && !abort_request) begin
      bit address_fire;
      bit response_fire;

      wait_sample_point();
      address_fire = axi_arvalid && axi_arready;
      response_fire = axi_rvalid && axi_rready;
      if (response_fire) begin
        data = axi_rdata;
        response = axi_rresp;
        response_done = 1'b1;
      end

      wait_drive_point();
      if (address_fire) begin
        address_done = 1'b1;
        axi_arvalid = 1'b0;
        axi_araddr = 12'(rng.next64());
      end
      if (response_done) begin
        axi_rready = 1'b0;
      end
      else if (!axi_rready) begin
        ready_wait--;
        axi_rready = ready_wait <= 0;
      end

      edges++;
      if (edges > timeout_edges) begin
        fail("axi driver", $sformatf("read of %03h not answered in %0d AXI cycles", address, timeout_edges));
        break;
      end
    end

    if (abort_request) begin
      quiet_outputs();
    end
    completed = response_done;
    busy = 1'b0;
  endtask

  initial begin
    forever begin
      request_t    request;
      logic [31:0] data;
      logic [1:0]  response;
      bit          completed;
      wait (requests.size() > 0);
      request = requests.pop_front();
      if (request.is_read) begin
        read(request.address, data, response, completed);
      end
      else begin
        write(request.address, request.data, request.strobes, response, completed, request.address_delay, request.data_delay);
        data = '0;
      end
      read_results[served + 1] = data;
      responses[served + 1] = response;
      served++;
    end
  end

endmodule
