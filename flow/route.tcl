# ------------------------------------------------------------------
# route.tcl   Detailed route, fill and supply connection
# ------------------------------------------------------------------

set stage_input $::env(FLOW_DIR)/5_2_grt.odb
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/corners.tcl

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# ==================================================================
# Entry
# ==================================================================

# Detailed routing takes most of an hour, so it starts only from a
# clean global route and from timing near closure on its parasitics.
# The floors are the make variables ROUTE_SETUP_FLOOR_PS and
# ROUTE_HOLD_FLOOR_PS.
if {![grt::have_routes]} {
  error "route: $stage_input holds no global route"
}
estimate_parasitics -global_routing
set setup_slack [corner_slack slow max]
set hold_slack  [expr {min([corner_slack slow min], [corner_slack fast min])}]
puts [format "route: setup WNS %.1f ps, hold WNS %.1f ps at global route" $setup_slack $hold_slack]
if {$setup_slack < $::env(ROUTE_SETUP_FLOOR_PS)} {
  error [format "route: setup WNS %.1f ps is below the floor of %s ps" $setup_slack $::env(ROUTE_SETUP_FLOOR_PS)]
}
if {$hold_slack < $::env(ROUTE_HOLD_FLOOR_PS)} {
  error [format "route: hold WNS %.1f ps is below the floor of %s ps" $hold_slack $::env(ROUTE_HOLD_FLOOR_PS)]
}

# ==================================================================
# Detailed route
# ==================================================================

detailed_route \
  -output_drc         $reports/5_3_route_drc.rpt \
  -output_maze        $::env(FLOW_DIR)/5_3_route_maze.log \
  -droute_end_iter    $::env(ROUTE_ITERATIONS) \
  -or_seed            42 \
  -verbose            1
set violations [drt::detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

# The routing is kept before anything else can fail.
write_db $::env(FLOW_DIR)/5_2_drt.odb

# The kit has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $reports/5_3_route_antennas.rpt
puts "route: [ant::antenna_violation_count] antenna violations"

# ==================================================================
# Fill
# ==================================================================

# Plain fillers only, of both threshold flavours, since an SLVT cell
# needs an SLVT neighbour (DPL-0050 with LVT fillers alone). Decap cells
# placed after routing can break the spacing to wires already drawn.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

report_design_area
write_db $::env(FLOW_DIR)/5_2_route.odb
