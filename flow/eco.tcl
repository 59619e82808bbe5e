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

# A register that the tree builder hung from a branch net, not from a
# leaf, can sit tens of microns from its driver: in the run after
# route-2, u_store_pipe.s2_data[0] was 33 um from the branch buffer of
# its gated clock, at 85.7 ps of clock slew after the tree. Each flop
# whose clock pin is over 60 ps at the slow corner on the extracted
# wires gets a clock buffer of its own beside it.
set count 0
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match SDFH* [[$inst getMaster] getName]] || [get_property $pin slew_max] <= 60.0} {
    continue
  }
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "eco: clock buffer for %s, clock slew %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_pin_buffer_$count -net_name clock_pin_buffer_${count}_net
  incr count
}
puts "eco: $count clock buffers beside flops"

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
# is routed again from scratch, and so is every net of the cells
# around it: route-4's first ECO stopped in detailed routing with
# DRT-1231 (u_store_buffer.g_entry[1].data_q[98]/SE had no access
# point), on a flop beside the new cells whose neighbours' old wires
# were left in place.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set changed [lsort -unique $changed]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc destroy_wires {insts} {
  set count 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
  }
  return $count
}

# Cells whose boxes come within the given distance of a changed cell.
proc cells_near {changed distance} {
  global block
  set boxes {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $distance}] [expr {[$box yMin] - $distance}] \
                        [expr {[$box xMax] + $distance}] [expr {[$box yMax] + $distance}]]
  }
  set near {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    foreach b $boxes {
      lassign $b x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        lappend near $inst
        break
      }
    }
  }
  return $near
}

set neighbours [cells_near $changed [expr {round(1.0 * $dbu)}]]
set rerouted [destroy_wires $changed]
incr rerouted [destroy_wires $neighbours]
puts "eco: [llength $changed] cells changed, [llength $neighbours] cells within 1 um, $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
write_db $::env(FLOW_DIR)/5_3_eco_placed.odb

proc route_eco {} {
  global reports
  detailed_route \
    -output_drc         $reports/5_3_eco_drc.rpt \
    -output_maze        $::env(FLOW_DIR)/5_3_eco_maze.log \
    -droute_end_iter    $::env(ROUTE_ITERATIONS) \
    -or_seed            42 \
    -verbose            1
}

# Should a pin still find no access point, the wires within 5 um of the
# changed cells are taken up too, and the router is run once more.
if {[catch {route_eco} message]} {
  puts "eco: detailed route stopped ($message); the wires within 5 um of the changed cells are routed again"
  set wider [destroy_wires [cells_near $changed [expr {round(5.0 * $dbu)}]]]
  puts "eco: $wider more nets to route again"
  route_eco
}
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
