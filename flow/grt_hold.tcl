# ------------------------------------------------------------------
# grt_hold.tcl   Hold repair at the fast corner on global route
# ------------------------------------------------------------------

# A session with the fast corner alone, so that axi_clk carries its
# own latency (see repair_hold in corners.tcl).
set stage_input   $::env(FLOW_DIR)/5_2_grt_core.odb
set stage_corners {fast}
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/corners.tcl

set reports $::env(FLOW_DIR)/reports
set_routing_layers -signal M2-M7 -clock M4-M7

estimate_parasitics -global_routing
add_shift_axi_budget
report_worst_slack -min

# Two rounds, since the incremental route of the first moves the slack
# of the nets it routes again.
foreach round {1 2} {
  global_route -start_incremental
  repair_fast_hold 10
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_2_grt_congestion_hold_$round.rpt
  estimate_parasitics -global_routing
}
check_placement -verbose
global_connect

# ==================================================================
# Reports
# ==================================================================

# The fast hold figure of this session covers the axi_clk paths and
# the AXI inputs as shift mode budgets them. With scan_en free it
# covers the scan paths too.
estimate_parasitics -global_routing
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/5_2_grt_hold_fast.rpt
set func_hold [corner_slack fast min]
free_scan_en
set free_hold [corner_slack fast min]
hold_scan_en

set summary [open $reports/5_2_grt_hold_fast.txt w]
puts $summary [format "%-36s %10.1f" "hold WNS fast, with axi_clk (ps)" $func_hold]
puts $summary [format "%-36s %10.1f" "hold WNS fast, scan_en free (ps)" $free_hold]
close $summary
puts [exec cat $reports/5_2_grt_hold_fast.txt]

write_db $::env(FLOW_DIR)/5_2_grt.odb
