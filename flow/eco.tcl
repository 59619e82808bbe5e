# ------------------------------------------------------------------
# eco.tcl   Timing repair on the routed database
# ------------------------------------------------------------------

set stage_input $::env(FLOW_DIR)/5_2_route.odb
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/corners.tcl

set block   [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# ==================================================================
# Extracted timing
# ==================================================================

# The same extraction as the final stage, so that the repair sees the
# slack that sign-off will see. The SDC is read again afterwards, since
# its arrival measure keeps the wire model it was read with.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc report_stage {label} {
  puts [format "eco: %-8s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS slow %6.1f ps, fast %6.1f ps" $label \
    [corner_slack slow max] [corner_tns slow max] [corner_slack slow min] [corner_slack fast min]]
}
report_stage routed

# ==================================================================
# Repair
# ==================================================================

# Cells as they stand, so that only new, resized and moved cells get
# new wires.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

repair_timing -setup -repair_tns 100 -verbose
repair_hold 8
repair_timing -setup -repair_tns 100 -verbose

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

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_stage repaired
report_design_area

write_db $::env(FLOW_DIR)/5_3_eco.odb
