# ------------------------------------------------------------------
# cts_hold.tcl   Hold repair at the fast corner after the tree
# ------------------------------------------------------------------

# A session with the fast corner alone, so that axi_clk carries its
# own latency (see repair_hold in corners.tcl).
set stage_input   $::env(FLOW_DIR)/5_1_cts_tree.odb
set stage_corners {fast}
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/corners.tcl

set reports $::env(FLOW_DIR)/reports

# Mirroring runs on nets read fresh from the database, as in
# mirror.tcl, so that its result repeats.
optimize_mirroring

add_shift_axi_budget
report_worst_slack -min

repair_fast_hold 10

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/5_1_cts_hold_fast.rpt
report_design_area
report_worst_slack -min

write_db $::env(FLOW_DIR)/5_1_cts.odb
