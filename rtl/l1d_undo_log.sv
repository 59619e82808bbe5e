// ------------------------------------------------------------------
// l1d_undo_log.sv   Undo log port, entry format and counts
// ------------------------------------------------------------------

module l1d_undo_log
  import l1d_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          clear,

  // store entries, reserved at issue and written from the store pipeline
  input  logic [1:0]    store_reserve,
  input  logic          store_valid,
  input  logic [7:0]    store_index,
  input  logic [63:0]   store_data,
  input  logic [7:0]    store_check,
  input  logic [11:0]   store_location,

  // register entries, written in a cycle without a store entry
  input  logic          reg_valid,
  input  logic [5:0]    reg_number,
  input  logic [63:0]   reg_data,
  output logic          reg_grant,

  // replay reads
  input  logic          read_valid,
  input  logic [7:0]    read_index,
  output logic [63:0]   read_data,
  output logic [7:0]    read_check,
  output logic          read_type,
  output logic [11:0]   read_location,
  output logic          read_parity_error,

  // counts and checkpoint request
  input  logic [7:0]    ckpt_thresh,
  output logic [7:0]    store_count,
  output logic [6:0]    reg_count,
  output logic          room_one,
  output logic          room_two,
  output logic          thresh_reached,

  // log macros, entry bits 31:0, 63:32 and 95:64
  output logic          log_ce,
  output logic          log_we,
  output logic [7:0]    log_addr,
  output logic [95:0]   log_wdata,
  input  logic [95:0]   log_rdata
);

  // ----------------------------------------------------------------
  // Counts
  // ----------------------------------------------------------------

  logic [7:0] store_count_q;
  logic [6:0] reg_count_q;
  logic       thresh_q;
  logic       room_one_q;
  logic       room_two_q;
  logic [7:0] store_count_next;

  assign store_count_next = store_count_q + 8'(store_reserve);

  assign reg_grant = reg_valid & ~store_valid & ~read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      store_count_q <= 8'd0;
      reg_count_q   <= 7'd0;
      thresh_q      <= 1'b0;
      room_one_q    <= 1'b1;
      room_two_q    <= 1'b1;
    end
    else begin
      store_count_q <= store_count_next;
      if (reg_grant) begin
        reg_count_q <= reg_count_q + 7'd1;
      end
      thresh_q   <= store_count_next >= ckpt_thresh;
      room_one_q <= store_count_next <= 8'(LOG_STORE_SHARE - 1);
      room_two_q <= store_count_next <= 8'(LOG_STORE_SHARE - 2);
    end
  end

  assign store_count    = store_count_q;
  assign room_one       = room_one_q;
  assign room_two       = room_two_q;
  assign reg_count      = reg_count_q;
  assign thresh_reached = thresh_q;

  // ----------------------------------------------------------------
  // Entry format
  // ----------------------------------------------------------------

  // data 63:0, check 71:64, type 72, location 84:73, parity 85
  logic [63:0] entry_data;
  logic [7:0]  entry_check;
  logic        entry_type;
  logic [11:0] entry_location;
  logic [7:0]  reg_check;

  l1d_secded_enc u_reg_enc (
    .data  (reg_data),
    .check (reg_check)
  );

  always_comb begin
    if (store_valid) begin
      entry_data     = store_data;
      entry_check    = store_check;
      entry_type     = 1'b0;
      entry_location = store_location;
    end
    else begin
      entry_data     = reg_data;
      entry_check    = reg_check;
      entry_type     = 1'b1;
      entry_location = {6'd0, reg_number};
    end
  end

  // ----------------------------------------------------------------
  // Port
  // ----------------------------------------------------------------

  // Writes are registered beside the log macros, so the old doubleword and
  // the update address each get a cycle of their own. A store's last entry
  // then reaches the macros at the edge of its data-array write at the
  // latest, and a replay reads only after every write has drained.
  logic        write_valid_q;
  logic [7:0]  write_addr_q;
  logic [85:0] write_data_q;
  logic        write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end
    else begin
      write_valid_q <= store_valid | reg_grant;
    end
  end

  l1d_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (store_valid | reg_grant),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (store_valid) begin
      write_addr_q <= store_index;
    end
    else begin
      write_addr_q <= 8'(LOG_REG_BASE) + {1'b0, reg_count_q};
    end
    write_data_q <= {^{entry_type, entry_location}, entry_location, entry_type, entry_check, entry_data};
  end

  assign log_ce    = write_valid_q | read_valid;
  assign log_we    = write_valid_q;
  assign log_addr  = write_valid_q ? write_addr_q : read_index;
  assign log_wdata = {10'd0, write_data_q};

  assign read_data         = log_rdata[63:0];
  assign read_check        = log_rdata[71:64];
  assign read_type         = log_rdata[72];
  assign read_location     = log_rdata[84:73];
  // The unused upper bits are written as zeros and checked with the parity.
  assign read_parity_error = (^log_rdata[85:72]) | (|log_rdata[95:86]);

  // A replay read never meets a write still in the register
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_valid_q && read_valid));
    end
  end

endmodule
