# ------------------------------------------------------------------
# flounder_l1d.toml   Sign-off configuration of flounder_l1d
# ------------------------------------------------------------------

include  = ["signoff/flounder_l1d.limits.toml", "signoff/power_sources.toml"]
design   = "design.json"
patience = 4

# The flow's build folder. A trial database elsewhere is judged with
# -D flow=FOLDER, in a run with an --out of its own.
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/6_final.odb"
gds   = "$flow/6_final.gds"

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------
# Array-error bench
# ----------------------------------------------------------------

# Errors planted in the data macros' arrays, which no port can reach.
# Probes bound into the macro models plant them, so the bench builds on
# the RTL and on flat netlists alike, and stands apart from the main one.
[[extra_bench]]
top       = "l1d_array_tb"
files     = ["tb/l1d_tb_pkg.sv", "tb/l1d_core_driver.sv", "tb/l1d_l2_model.sv", "tb/l1d_axi_driver.sv",
             "tb/l1d_ref_model.sv", "tb/flounder_l1d_tb.sv", "tb/l1d_data_probe.sv", "tb/l1d_check_probe.sv",
             "tb/l1d_array_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=array"]

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement; the RTL holds the scan ports, with scan_out tied low"

# ----------------------------------------------------------------
# Structure
# ----------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]", "axi_rdata[23]", "axi_rdata[24]", "axi_rdata[25]", "axi_rdata[28]",
          "axi_rdata[29]", "axi_rdata[31]"]
reason = "the block answers OKAY (00) or SLVERR (10) only, so bit 0 of a response is 0; read data bits 23 to 25, 28, 29 and 31 are 0 in every register, the identification value 4C314431 included (rtl/l1d_axi_regs.sv)"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
          "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the control registers are at most 16 bits wide, so a write uses axi_wdata[15:0] and axi_wstrb[1:0] only (rtl/l1d_axi_regs.sv)"
