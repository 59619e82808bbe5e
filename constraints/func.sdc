# ------------------------------------------------------------------
# func.sdc   Functional mode constraints
# ------------------------------------------------------------------

# Times in ps, loads in fF.

# ==================================================================
# Clocks
# ==================================================================

# ---- core_clk ----------------------------------------------------

create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ---- axi_clk -----------------------------------------------------

# The AXI clock is the output of the clock gate in u_axi_clock, which
# passes every second core_clk pulse. It is defined on the gate cell
# pin, found by query so that a flattened or a hierarchical netlist
# both resolve to the one leaf pin.
set axi_gate_pins [get_pins -hierarchical -filter "direction == output" *u_axi_clock*u_gate*u_icg/GCLK]
if {[llength $axi_gate_pins] != 1} {
  error "func.sdc: expected one AXI clock gate output, found [llength $axi_gate_pins]"
}
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_gate_pins
set_clock_uncertainty -setup 33 [get_clocks axi_clk]
set_clock_uncertainty -hold  8  [get_clocks axi_clk]

# ==================================================================
# Mode
# ==================================================================

# Functional mode holds scan_en low, so scan multiplexers and the
# clock gate test enables are out of every functional path.
set_case_analysis 0 [get_ports scan_en]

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
set outside     [at_mean_arrival core_clk]
set outside_axi [at_mean_arrival axi_clk]

# ---- core ports, west --------------------------------------------

# TLB real address, valid in the cycle after the request
set core_ra_in [get_ports {core_ra_addr[*] core_ra_kill}]
set_input_delay {*}$outside -max 611 $core_ra_in
set_input_delay {*}$outside -min 0   $core_ra_in

set core_in [get_ports -filter "direction == input" {core_req_* core_rsp_* core_upd_* core_rest_*}]
set_input_delay {*}$outside -max 500 $core_in
set_input_delay {*}$outside -min 0   $core_in

set core_out [get_ports -filter "direction == output" {core_*}]
set_output_delay {*}$outside -max 555 $core_out
set_output_delay {*}$outside -min 0   $core_out

# ---- L2 channel, east --------------------------------------------

set l2_in [get_ports -filter "direction == input" {l2_*}]
set_input_delay {*}$outside -max 444 $l2_in
set_input_delay {*}$outside -min 0   $l2_in

set l2_out [get_ports -filter "direction == output" {l2_*}]
set_output_delay {*}$outside -max 444 $l2_out
set_output_delay {*}$outside -min 0   $l2_out

# ---- retry, reset and test, south --------------------------------

set control_in [get_ports {rty_req clk_axi_en rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 500 $control_in
set_input_delay {*}$outside -min 0   $control_in

set control_out [get_ports {rty_busy rty_done rty_fwd rty_ckpt_req rty_ckpt_done rty_err_ce rty_err_ue rty_fatal scan_out[*]}]
set_output_delay {*}$outside -max 555 $control_out
set_output_delay {*}$outside -min 0   $control_out

# ---- AXI4-Lite, south, on axi_clk --------------------------------

set axi_in [get_ports -filter "direction == input" {axi_*}]
set_input_delay {*}$outside_axi -max 889 $axi_in
set_input_delay {*}$outside_axi -min 0   $axi_in

set axi_out [get_ports -filter "direction == output" {axi_*}]
set_output_delay {*}$outside_axi -max 889 $axi_out
set_output_delay {*}$outside_axi -min 0   $axi_out
