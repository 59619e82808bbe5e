// ------------------------------------------------------------------
// l1d_array_tb.sv   Bench with access to the data array
// ------------------------------------------------------------------

// Flips bits in the data and check macros for the array run, which plants errors that ERR_INJECT cannot
// make. It reaches inside the macro models through bound probes, so it stands apart from the main bench.
module l1d_array_tb;
  import l1d_tb_pkg::*;

  flounder_l1d_tb u_bench ();

  bind fakeram_256x128 l1d_data_probe u_probe ();
  bind fakeram7_64x256 l1d_check_probe u_probe ();

  // A probe that never answers means a wrong target name.
  task automatic probe_word(string target, int row, logic [255:0] flip, output logic [255:0] value);
    probe_target = target;
    probe_row    = row;
    probe_flip   = flip;
    probe_request++;
    fork
      wait (probe_served == probe_request);
      begin
        #100;
        $fatal(1, "array bench: no probe answers for %s", target);
      end
    join_any
    disable fork;
    value = probe_value;
  endtask

  task automatic data_word(int way, int bank, int row, output logic [127:0] word);
    logic [255:0] value;
    probe_word($sformatf("u_data_w%0d_b%0d", way, bank), row, '0, value);
    word = value[127:0];
  endtask

  task automatic flip_data(int way, int bank, int row, logic [127:0] flip);
    logic [255:0] value;
    probe_word($sformatf("u_data_w%0d_b%0d", way, bank), row, 256'(flip), value);
  endtask

  task automatic flip_check(int bank, int set, int position, logic [15:0] flip);
    logic [255:0] value;
    probe_word($sformatf("u_check_b%0d", bank), set, 256'(flip) << position, value);
  endtask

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
          logic [127:0] word;
          data_word(w, array_bank, array_row, word);
          if (word == array_match) begin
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
