// ------------------------------------------------------------------
// l1d_check_probe.sv   Array access inside a check macro model
// ------------------------------------------------------------------

// Bound into every fakeram7_64x256 by the array bench. It serves a probe
// request that names its own instance path, which reads the same in the
// RTL and in a flat netlist, where the macro is one escaped name.
module l1d_check_probe;
  import l1d_tb_pkg::*;

  string path;

  initial path = $sformatf("%m");

  always @(probe_request) begin
    if (path_ends_with(path, {probe_target, ".u_macro.u_probe"})) begin
      fakeram7_64x256.mem[probe_row] ^= probe_flip;
      probe_value = fakeram7_64x256.mem[probe_row];
      probe_served = probe_request;
    end
  end

endmodule
