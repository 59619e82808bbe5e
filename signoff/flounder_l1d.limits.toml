# Flounder-L1D sign-off limits, from the specification

kind = "block"
kit  = "asap7"

# planned 48,000 cells as placed; ceiling twice that
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128   = 3.0
fakeram7_64x256   = 3.0
fakeram7_256x32   = 1.0
fakeregfile_64x64 = 1.5

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# ----------------------------------------------------------------
# Ports, functional mode
# ----------------------------------------------------------------

# TLB real address, one cycle after the request
[[timing.port]]
name     = "core_ra_*"
modes    = ["func"]
input_ns = [0.0, 0.611]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 10

[[timing.port]]
name      = "l2_*"
modes     = ["func"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.889]
output_ns = [0.0, 0.889]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# other core-port inputs 500 ps; load data, restore and every other output 555 ps
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.555]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ----------------------------------------------------------------
# Ports, scan shift at 100 MHz
# ----------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ----------------------------------------------------------------
# Bench figures
# ----------------------------------------------------------------

# sustained load bandwidth, bytes per ns
[[goal]]
figure = "bench_load_gbps"
min    = 14.4

# request accepted to load-hit data on core_rsp, every run
[[goal]]
figure = "bench_max_load_latency_cycles"
max    = 5

# cycles per retired store, sustained
[[goal]]
figure = "bench_max_store_retire_cycles"
max    = 2.0

# stores accepted at one per cycle from an empty buffer, over its depth
[[goal]]
figure = "bench_min_store_burst_ratio"
min    = 1.0

# retry with a full log to the last register on core_rest
[[goal]]
figure = "bench_max_restore_cycles"
max    = 600

# ----------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------

# 4:3 die at 56% starting utilization of the frozen netlist:
# 242.946 x 181.440 um
[[goal]]
figure = "die_area_um2"
min    = 44079.0
max    = 44081.0
