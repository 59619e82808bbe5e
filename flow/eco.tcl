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

# The resizer legalizes each buffer that insert_buffer adds, which
# stops with a floating-point fault (SIGFPE in pointOffMacro) until the
# detailed placer has been set up in the session. The cells are legal,
# so this moves none.
detailed_placement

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
repair_design -slew_margin 20 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_hold 8

# Endpoints that the hold repair leaves (RSZ-0064) get a delay cell in
# front of their pin, where setup allows it. The run after route-4 had
# five such ports into u_backup_regs at global route, up to -18 ps at
# the fast corner, with 376 ps of setup slack on the same paths. The
# paths between core_clk and axi_clk are left out, as in repair_hold.
proc mend_hold {round margin} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  unset_case_analysis [get_ports scan_en]
  set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
  sta::redirect_string_begin
  report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -format end
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin_name slack]} {
      continue
    }
    if {$slack >= $margin} {
      continue
    }
    set pin [get_pins $pin_name]
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup < 60.0} {
      puts [format "eco: hold round %d, %s at %.1f ps left, setup %.1f ps" $round $pin_name $slack $setup]
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_mend_${round}_$count -net_name hold_mend_${round}_${count}_net
    puts [format "eco: hold round %d, delay cell before %s at %.1f ps" $round $pin_name $slack]
    incr count
  }
  unset_path_exceptions -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
  unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
  set_case_analysis 0 [get_ports scan_en]
  return $count
}
for {set round 1} {$round <= 3 && [mend_hold $round 3.0] > 0} {incr round} {
  sta::worst_slack_cmd min
}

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

# Nets to route again. ECO_ROUTE=incremental takes up the nets of new,
# resized and moved cells; ECO_ROUTE=full takes up every signal wire
# and routes the block again from the guides.
#
# Incremental routing of route-4's ECO stopped with DRT-1231 on pins
# of unchanged flops (u_store_buffer.g_entry[1].data_q[98]/SE). A kept
# wire that runs along its own pin across the edge of a router worker
# makes the worker beyond the edge take the pin, and that worker finds
# none of the pin's access points inside its box. Worker edges lie on
# gcell lines, and later passes shift them, so every net whose kept
# wire runs along one of its pins, on the pin's layer, across any gcell
# line is routed again as well. Taking up only those across the first
# pass's edges got through two passes and stopped in the third.
proc boundary_nets {block} {
  set step  [lindex [[$block getGCellGrid] getGridX] 1]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set walk  [odb::dbWirePathItr]
  set nets  {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set lines {}
    foreach iterm [$net getITerms] {
      set layers {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne "NULL"} {
            lappend layers [[$geometry getTechLayer] getName]
          }
        }
      }
      set box [$iterm getBBox]
      for {set x [expr {([$box xMin] + $step - 1) / $step * $step}]} {$x <= [$box xMax]} {incr x $step} {
        lappend lines [list $layers $x $x [$box yMin] [$box yMax]]
      }
      for {set y [expr {([$box yMin] + $step - 1) / $step * $step}]} {$y <= [$box yMax]} {incr y $step} {
        lappend lines [list $layers [$box xMin] [$box xMax] $y $y]
      }
    }
    if {$lines eq {}} {
      continue
    }
    $walk begin [$net getWire]
    set hit 0
    while {!$hit && [$walk getNextPath $path]} {
      while {!$hit && [$walk getNextShape $shape]} {
        set rect [$shape cget -shape]
        if {[$rect isVia]} {
          continue
        }
        set layer [[$shape cget -layer] getName]
        foreach line $lines {
          lassign $line layers x0 x1 y0 y1
          if {$layer in $layers && [$rect xMin] <= $x1 && [$rect xMax] >= $x0 &&
              [$rect yMin] <= $y1 && [$rect yMax] >= $y0} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      lappend nets $net
    }
  }
  return $nets
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set changed [lsort -unique $changed]
set rerouted 0
if {$::env(ECO_ROUTE) eq "full"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
} else {
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  set crossing [boundary_nets $block]
  foreach net $crossing {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  puts "eco: [llength $crossing] kept nets cross a gcell line along one of their pins"
}
puts "eco: [llength $changed] cells new, resized or moved; $rerouted nets to route again ($::env(ECO_ROUTE))"

global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

# ---- repairs checked on global-route wires -----------------------

# The resizer times the nets that it makes or changes without wires
# (EST-0027). Route-5's first ECO read +5.0 ps of setup at this point
# and -445.8 ps once routed: a hold delay cell (HB4xp67) and a setup
# clone that it had added drove long nets, one of 25 fF at 376 ps of
# slew. The changed block is therefore timed again on estimated wires,
# and the slew and setup misses that this shows are repaired
# before detailed routing. The estimate is the placement's: nets that
# keep their detailed wires have no global route to estimate from, and
# the resizer then stops (RSZ-0074, route to 1 of 2 pins).
estimate_parasitics -placement
report_stage "placement"
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_eco_electrical_global.rpt

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
set second {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
    lappend second $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] ne [$inst getLocation]} {
    lappend second $inst
  }
}
set second [lsort -unique $second]
set rerouted 0
foreach inst $second {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "eco: second round, [llength $second] cells new, resized or moved; $rerouted more nets to route again"
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion_second.rpt
estimate_parasitics -placement
report_stage "second"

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
