# ------------------------------------------------------------------
# eco.tcl   Timing repair on the routed database
# ------------------------------------------------------------------

# The router's result before fill (5_2_drt.odb) is repaired, with
# the parasitics that extract.tcl wrote for it in a session of its
# own, read for each corner. A database with fillers would have them
# removed here, and the resizer then refuses to start (EST-0104,
# inconsistent parasitics state), as it did in route-2.
set stage_input $::env(FLOW_DIR)/5_2_drt.odb
set stage_spef  $::env(FLOW_DIR)/5_3_eco_input.spef
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/corners.tcl

set block   [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

proc report_stage {label} {
  puts [format "eco: %-9s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS slow %6.1f ps, fast %6.1f ps" $label \
    [corner_slack slow max] [corner_tns slow max] [corner_slack slow min] [corner_slack fast min]]
}
report_stage extracted
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_eco_electrical_before.rpt

# ==================================================================
# Repair
# ==================================================================

# Cells as they stand, so that only new, resized and moved cells get
# new wires.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Slew and load first: the extracted wires put some pins over the
# 320 ps limit that global-route estimates kept under it. The resizer
# times the nets that it makes or changes by wire-load model (EST-0027),
# which the kit does not have, so without wires until the final stage
# extracts them; the repairs keep margins for that.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_hold 8
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
report_stage repaired

# Unchanged cells stay where they are while the new ones are legalized.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Every net on a changed cell, or on a cell that legalization moved,
# is routed again from scratch.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set rerouted 0
foreach inst [lsort -unique $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: [llength [lsort -unique $changed]] cells changed, $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

detailed_route \
  -output_drc         $reports/5_3_eco_drc.rpt \
  -output_maze        $::env(FLOW_DIR)/5_3_eco_maze.log \
  -droute_end_iter    $::env(ROUTE_ITERATIONS) \
  -or_seed            42 \
  -verbose            1
puts "eco: [drt::detailed_route_num_drvs] violations after detailed routing"
write_db $::env(FLOW_DIR)/5_3_eco_drt.odb

check_antennas -report_file $reports/5_3_eco_antennas.rpt
puts "eco: [ant::antenna_violation_count] antenna violations"

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# ==================================================================
# Result
# ==================================================================

# The repaired database is extracted and timed by the final stage.
report_design_area
write_db $::env(FLOW_DIR)/5_3_eco.odb
