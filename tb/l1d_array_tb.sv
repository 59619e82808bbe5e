// ------------------------------------------------------------------
// l1d_array_tb.sv   Bench with access to the data array
// ------------------------------------------------------------------

// Flips bits in the data and check macros for the array run, which plants errors that ERR_INJECT cannot
// make. It reaches inside the design, so it stands apart from the main bench.
module l1d_array_tb;
  import l1d_tb_pkg::*;

  flounder_l1d_tb u_bench ();

  // A flat netlist names each macro by its whole path, as one escaped
  // identifier. Gate-level builds define FUNCTIONAL for the cell models.
`ifdef FUNCTIONAL
  function automatic logic [127:0] data_word(int way, int bank, int row);
    case (way * 2 + bank)
      0: return u_bench.dut.\u_data_w0_b0.u_macro .mem[row];
      1: return u_bench.dut.\u_data_w0_b1.u_macro .mem[row];
      2: return u_bench.dut.\u_data_w1_b0.u_macro .mem[row];
      3: return u_bench.dut.\u_data_w1_b1.u_macro .mem[row];
      4: return u_bench.dut.\u_data_w2_b0.u_macro .mem[row];
      5: return u_bench.dut.\u_data_w2_b1.u_macro .mem[row];
      6: return u_bench.dut.\u_data_w3_b0.u_macro .mem[row];
      default: return u_bench.dut.\u_data_w3_b1.u_macro .mem[row];
    endcase
  endfunction

  function automatic void flip_data(int way, int bank, int row, logic [127:0] flip);
    case (way * 2 + bank)
      0: u_bench.dut.\u_data_w0_b0.u_macro .mem[row] ^= flip;
      1: u_bench.dut.\u_data_w0_b1.u_macro .mem[row] ^= flip;
      2: u_bench.dut.\u_data_w1_b0.u_macro .mem[row] ^= flip;
      3: u_bench.dut.\u_data_w1_b1.u_macro .mem[row] ^= flip;
      4: u_bench.dut.\u_data_w2_b0.u_macro .mem[row] ^= flip;
      5: u_bench.dut.\u_data_w2_b1.u_macro .mem[row] ^= flip;
      6: u_bench.dut.\u_data_w3_b0.u_macro .mem[row] ^= flip;
      default: u_bench.dut.\u_data_w3_b1.u_macro .mem[row] ^= flip;
    endcase
  endfunction

  function automatic void flip_check(int bank, int set, int position, logic [15:0] flip);
    logic [255:0] mask;
    mask = 256'(flip) << position;
    if (bank == 0) begin
      u_bench.dut.\u_check_b0.u_macro .mem[set] ^= mask;
    end
    else begin
      u_bench.dut.\u_check_b1.u_macro .mem[set] ^= mask;
    end
  endfunction
`else
  function automatic logic [127:0] data_word(int way, int bank, int row);
    case (way * 2 + bank)
      0: return u_bench.dut.u_data_w0_b0.u_macro.mem[row];
      1: return u_bench.dut.u_data_w0_b1.u_macro.mem[row];
      2: return u_bench.dut.u_data_w1_b0.u_macro.mem[row];
      3: return u_bench.dut.u_data_w1_b1.u_macro.mem[row];
      4: return u_bench.dut.u_data_w2_b0.u_macro.mem[row];
      5: return u_bench.dut.u_data_w2_b1.u_macro.mem[row];
      6: return u_bench.dut.u_data_w3_b0.u_macro.mem[row];
      default: return u_bench.dut.u_data_w3_b1.u_macro.mem[row];
    endcase
  endfunction

  function automatic void flip_data(int way, int bank, int row, logic [127:0] flip);
    case (way * 2 + bank)
      0: u_bench.dut.u_data_w0_b0.u_macro.mem[row] ^= flip;
      1: u_bench.dut.u_data_w0_b1.u_macro.mem[row] ^= flip;
      2: u_bench.dut.u_data_w1_b0.u_macro.mem[row] ^= flip;
      3: u_bench.dut.u_data_w1_b1.u_macro.mem[row] ^= flip;
      4: u_bench.dut.u_data_w2_b0.u_macro.mem[row] ^= flip;
      5: u_bench.dut.u_data_w2_b1.u_macro.mem[row] ^= flip;
      6: u_bench.dut.u_data_w3_b0.u_macro.mem[row] ^= flip;
      default: u_bench.dut.u_data_w3_b1.u_macro.mem[row] ^= flip;
    endcase
  endfunction

  function automatic void flip_check(int bank, int set, int position, logic [15:0] flip);
    logic [255:0] mask;
    mask = 256'(flip) << position;
    if (bank == 0) begin
      u_bench.dut.u_check_b0.u_macro.mem[set] ^= mask;
    end
    else begin
      u_bench.dut.u_check_b1.u_macro.mem[set] ^= mask;
    end
  endfunction
`endif

  initial begin
    array_present = 1'b1;
    forever begin
      int way;
      wait (array_request);
      way = array_way;
      array_matches = 1;
      if (way < 0) begin
        array_matches = 0;
        for (int w = 0; w < 4; w++) begin
          if (data_word(w, array_bank, array_row) == array_match) begin
            way = w;
            array_matches++;
          end
        end
      end
      if (array_matches == 1) begin
        flip_data(way, array_bank, array_row, array_data_flip);
        flip_check(array_bank, array_set, (way * 4 + array_slot) * 16, array_check_flip);
        array_way = way;
      end
      else begin
        array_way = -1;
      end
      array_request = 1'b0;
    end
  end

endmodule
