// ------------------------------------------------------------------
// l1d_data_probe.sv   Array access inside a data macro model
// ------------------------------------------------------------------

// Bound into every fakeram_256x128 by the array bench. It serves a probe
// request that names its own instance path, which reads the same in the
// RTL and in a flat netlist, where the macro is one escaped name.
module l1d_data_probe;
  import l1d_tb_pkg::*;

  string path;

  initial path = $sformatf("%m");

  always @(probe_request) begin
    if (path_ends_with(path, {probe_target, ".u_macro.u_probe"})) begin
      fakeram_256x128.mem[probe_row] ^= probe_flip[127:0];
      probe_value = 256'(fakeram_256x128.mem[probe_row]);
      probe_served = probe_request;
    end
  end

endmodule
