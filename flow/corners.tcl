# ------------------------------------------------------------------
# corners.tcl   Slow and fast corners for the routing stages
# ------------------------------------------------------------------

# The caller sets stage_input to the database to start from, and
# clock_tree_built to 1 once the tree exists. stage_spef, where set,
# is read in place of the estimate.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

set_thread_count $::env(FLOW_THREADS)
source $platform_dir/liberty_suppressions.tcl

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# A view of one corner is written from a session with that corner
# alone, which the caller asks for with stage_corners. The memories
# ship one typical view, which every corner takes, and the SDC gives
# them the 10% derate of a typical-only view.
if {![info exists stage_corners]} {
  set stage_corners {slow fast}
}
define_corners {*}$stage_corners

set kit_corners {slow SS typical TT fast FF}
foreach corner $stage_corners {
  set kit_corner [dict get $kit_corners $corner]
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_db $stage_input
set_routing_layers -signal M2-M7 -clock M4-M7

# One site of padding on each side of every cell. The first detailed
# route stood at 27,805 violations after its first pass, more than half
# on M2 pin access, where placement had filled 10 um bins to 80 to 99%.
set_placement_padding -global -left 1 -right 1

# ------------------------------------------------------------------
# Parasitic estimate and cell choice
# ------------------------------------------------------------------

source $platform_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021). These are the values of its extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The stock clock estimate is 51 ohm/um. The tree is routed on M4 to
# M7, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Once the tree is built, the port budgets count from the registers'
# mean clock arrival, which the SDC measures as it is read. Wires are
# estimated or read first so that the measure sees them.
set ::clock_tree_built $clock_tree_built
if {$clock_tree_built && [info exists stage_spef]} {
  foreach corner $stage_corners {
    read_spef -corner $corner $stage_spef
  }
} elseif {$clock_tree_built} {
  estimate_parasitics -placement
}
read_sdc $::env(FLOW_SDC)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Slack of one corner, in ps
# ------------------------------------------------------------------

proc corner_slack {corner side} {
  return [expr {1e12 * [sta::worst_slack_scene $corner $side]}]
}

proc corner_tns {corner side} {
  return [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner $side]}]
}

# ------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------

# Hold is repaired with scan_en free, so that the shift paths into
# the scan inputs are repaired too.
#
# With two corners in one session, OpenSTA gives axi_clk the slow
# corner's latency up to its gate at the fast corner as well. On
# release 1.0's global route the fast hold required time at the AXI
# registers read about 355 ps with both corners loaded and 237 ps with
# the fast corner alone, and the flow then bought hold buffers for
# misses that do not exist. Hold between axi_clk and core_clk is
# therefore left to a session with the fast corner alone
# (repair_fast_hold), and set false here.
#
# The kit's delay cells (HB1xp67 to HB4xp67), barred with the other
# fractional drives, are freed for hold repair only. One of them does
# the work of two or three BUFx2.
proc hold_delay_cells {} {
  return [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
}

# With its case analysis released, scan_en itself reaches every SE pin
# through a path that neither mode has, since scan_en is constant in
# both. Those paths are set false while it is free. Route-5 spent 33
# hold buffers on them, and their misses stopped the repair of others.
proc free_scan_en {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

proc hold_scan_en {} {
  unset_path_exceptions -from [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
}

proc repair_hold {margin} {
  unset_dont_use [hold_delay_cells]
  free_scan_en
  set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
  repair_timing -hold -hold_margin $margin -verbose
  unset_path_exceptions -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
  unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
  hold_scan_en
  set_dont_use [hold_delay_cells]
}

# In a session with the fast corner alone, every hold path, those of
# axi_clk included. Shift mode has no axi_clk and budgets the AXI
# inputs from core_clk's reference register, while the AXI registers
# are clocked through their open gate. The flow cannot load shift mode
# itself, since OpenSTA passes no clock through a gate whose test
# enable is held at 1, so a second minimum input delay of 0 from that
# register stands in for it.
proc add_shift_axi_budget {} {
  set core_reference [lindex [at_mean_arrival core_clk] 3]
  set_input_delay 0 -min -add_delay -clock core_clk -reference_pin $core_reference \
    [get_ports -filter "direction == input" axi_*]
  puts "hold: AXI inputs also timed from [get_full_name $core_reference], as in shift mode"
}

# The session sees no slow corner, so a repair there could cost setup
# unseen. Paths within core_clk were repaired at both corners already
# and are left out: on release 1.1's first global route, resizing them
# here took setup from +10 to -116 ps at SS.
proc repair_fast_hold {margin} {
  unset_dont_use [hold_delay_cells]
  free_scan_en
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks core_clk]
  repair_timing -hold -hold_margin $margin -verbose
  unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks core_clk]
  hold_scan_en
  set_dont_use [hold_delay_cells]
}
