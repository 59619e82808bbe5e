# ------------------------------------------------------------------
# eco3.tcl   Hold of the AXI inputs in shift mode
# ------------------------------------------------------------------

# In shift mode axi_clk is not defined (specification, modes), so the
# AXI ports are budgeted from core_clk's mean arrival, while the AXI
# registers behind them are clocked through the open AXI gate, later
# than that mean. Route-5's sign-off read hold in shift mode at -22.2 ps
# at FF, from axi_wdata[2] to u_axi_regs.write_data[2]/D, on 17 such
# endpoints; in functional mode the same paths count from axi_clk's
# mean and held +10 ps.
#
# The flow's timer cannot time shift mode itself: with the gates'
# test enable held at 1, OpenSTA passes no clock edge through them and
# leaves the AXI registers untimed. So this round times the functional
# mode at the fast corner alone, and gives the AXI inputs a second
# minimum input delay, as shift mode budgets them: 0 from the register
# that the SDC takes as core_clk's reference. A path from an AXI input
# to a register then shows its shift-mode hold, the reconvergence
# credit of its clock paths included, and each endpoint under 8 ps
# gets delay cells in front of its pin. These paths have hundreds of
# ps of setup slack in both modes.
#
# It starts from the second round's routed result before fill, with
# the parasitics that extract.tcl wrote for it.
set stage_input   $::env(FLOW_DIR)/5_3_eco2_drt.odb
set stage_spef    $::env(FLOW_DIR)/5_3_eco3_input.spef
set stage_corners {fast}
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/eco_nets.tcl

set block   [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]

# The register that the SDC chose as core_clk's reference.
set core_reference [lindex [at_mean_arrival core_clk] 3]
set axi_in [get_ports -filter "direction == input" axi_*]
set_input_delay 0 -min -add_delay -clock core_clk -reference_pin $core_reference $axi_in
puts "eco3: AXI inputs also timed from [get_full_name $core_reference], as in shift mode"
set need 8.0

detailed_placement
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# Paths from the AXI inputs, worst first, one per endpoint.
proc axi_hold_ends {need} {
  global axi_in
  set ends {}
  foreach path [find_timing_paths -from $axi_in -path_delay min \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < $need} {
      lappend ends [list [get_full_name [get_property $path endpoint]] $slack]
    }
  }
  return $ends
}

set count 0
for {set round 1} {$round <= 4} {incr round} {
  set ends [axi_hold_ends $need]
  if {$ends eq {}} {
    break
  }
  foreach end $ends {
    lassign $end pin_name slack
    set pin  [get_pins $pin_name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    # One HB4xp67 gives some 30 ps at the fast corner, HB2xp67 some 15.
    set cell [expr {$need - $slack > 20.0 ? "HB4xp67_ASAP7_75t_L" : "HB2xp67_ASAP7_75t_L"}]
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name shift_hold_${count} -net_name shift_hold_${count}_net
    puts [format "eco3: round %d, %s before %s at %.1f ps (%.1f ps needed)" $round $cell $pin_name $slack $need]
    incr count
  }
  sta::delays_invalid
}
set left [axi_hold_ends $need]
puts "eco3: $count delay cells; [llength $left] endpoints still short of $need ps"
foreach end $left {
  puts [format "eco3: left %s at %.1f ps" {*}$end]
}
puts [format "eco3: functional hold at the fast corner %.1f ps" [corner_slack fast min]]

# ==================================================================
# Placement and routing of the changes (as in eco2.tcl)
# ==================================================================

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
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
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set changed [lsort -unique $changed]
set rerouted 0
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
puts "eco3: [llength $changed] cells new or moved; [llength $crossing] kept nets cross a gcell line along a pin; $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $reports/5_3_eco3_congestion.rpt

detailed_route \
  -output_drc         $reports/5_3_eco3_drc.rpt \
  -output_maze        $::env(FLOW_DIR)/5_3_eco3_maze.log \
  -droute_end_iter    $::env(ROUTE_ITERATIONS) \
  -or_seed            42 \
  -verbose            1
puts "eco3: [drt::detailed_route_num_drvs] violations after detailed routing"
write_db $::env(FLOW_DIR)/5_3_eco3_drt.odb

check_antennas -report_file $reports/5_3_eco3_antennas.rpt
puts "eco3: [ant::antenna_violation_count] antenna violations"

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

report_design_area
write_db $::env(FLOW_DIR)/5_3_eco3.odb
