# ------------------------------------------------------------------
# shift.sdc   Scan shift mode constraints
# ------------------------------------------------------------------

# Times in ps, loads in fF.

# ==================================================================
# Clocks
# ==================================================================

# Every clock gate is open in shift, so the AXI registers run on
# core_clk through their gate and axi_clk is not defined.
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ==================================================================
# Mode
# ==================================================================

# Shift mode holds scan_en high, which selects the scan inputs of
# every flop and opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# ==================================================================
# Derates
# ==================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have only a typical view, so their arcs take 10%.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ==================================================================
# Port electrical environment
# ==================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ==================================================================
# Port budgets
# ==================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set data_in [get_ports -filter "direction == input" {core_* l2_* axi_* rty_* clk_axi_en rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 5000 $data_in
set_input_delay {*}$outside -min 0    $data_in

set data_out [all_outputs]
set_output_delay {*}$outside -max 5000 $data_out
set_output_delay {*}$outside -min 0    $data_out
