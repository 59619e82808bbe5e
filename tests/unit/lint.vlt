// ------------------------------------------------------------------
// lint.vlt   Verilator lint waivers for the periphery modules
// ------------------------------------------------------------------

`verilator_config

// The port name double is fixed by the interface and only clashes with C++.
lint_off -rule SYMRSVDWORD -file "*/l1d_secded_fix.sv" -match "*double*"

// No control register has bits above 15, so the upper data bytes are unused.
lint_off -rule UNUSEDSIGNAL -file "*/l1d_axi_regs.sv" -match "*axi_wdata*"
lint_off -rule UNUSEDSIGNAL -file "*/l1d_axi_regs.sv" -match "*axi_wstrb*"
