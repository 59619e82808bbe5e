# ------------------------------------------------------------------
# eco_fast.tcl   ECO hold of axi_clk paths, and the incremental route
# ------------------------------------------------------------------

# The fast corner alone is loaded, where axi_clk takes its own latency.
# The repairs that eco.tcl chose are made again on the router's result
# with the same parasitics, then every hold path into or out of an
# axi_clk register gets delay cells at its endpoint, and the changes
# are placed and routed.
set eco_prefix    $::env(FLOW_DIR)/5_3_eco$::env(ECO_ROUND)
set stage_input   $::env(ECO_INPUT)
set stage_spef    ${eco_prefix}_input.spef
set stage_corners {fast}
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/eco_nets.tcl

set block   [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# Worst hold slack in ps over the paths of the queries, of those
# launched by the given clock where one is named.
proc worst_hold {queries {launch ""}} {
  set worst {}
  foreach query $queries {
    foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 2 {*}$query] {
      set slack [get_property $path slack]
      if {($launch eq "" || [get_name [get_property $path startpoint_clock]] eq $launch) &&
          ($worst eq {} || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return [expr {$worst eq {} ? "none" : [format "%.1f ps" $worst]}]
}

set axi_in [get_ports -filter "direction == input" axi_*]
proc report_fast {label} {
  global axi_in
  puts [format "eco_fast: %-9s hold WNS %6.1f ps, axi_clk paths %s, AXI inputs in the shift budget %s" $label \
    [corner_slack fast min] [worst_hold [list [list -from [get_clocks axi_clk]] [list -to [get_clocks axi_clk]]]] \
    [worst_hold [list [list -from $axi_in]] core_clk]]
}
report_fast extracted

# Shift mode has no axi_clk. It budgets the AXI inputs from core_clk's
# reference register while the AXI registers are clocked through their
# open gate. OpenSTA passes no clock through a gate whose test enable
# is held at 1, so shift mode cannot be loaded here, and a second
# minimum input delay of 0 from that register stands in for it.
set core_reference [lindex [at_mean_arrival core_clk] 3]
set_input_delay 0 -min -add_delay -clock core_clk -reference_pin $core_reference $axi_in
puts "eco_fast: AXI inputs also timed from [get_full_name $core_reference], as in shift mode"
set axi_paths [list [list -from [get_clocks axi_clk]] [list -to [get_clocks axi_clk]] [list -from $axi_in]]
report_fast shift

# ==================================================================
# Repairs of eco.tcl
# ==================================================================

# insert_buffer legalizes each new cell, which stops with SIGFPE until
# the detailed placer has been set up in the session. The cells are
# legal, so this moves none.
detailed_placement

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set clock_cells [clock_net_cells [clock_nets]]

# A changed cell marks its nets for the global router, which crashes
# (signal 11 in addDirtyNet) unless its incremental mode is started.
global_route -start_incremental

lassign [replay_changes ${eco_prefix}_changes.txt] replayed rewired_nets
puts "eco_fast: $replayed changes of eco.tcl made again, [llength $rewired_nets] nets gained or lost a pin"
report_fast repaired


# ==================================================================
# Hold of axi_clk paths and the AXI inputs
# ==================================================================

# Each endpoint under 8 ps gets a delay cell at its pin, HB4xp67 where
# more than 20 ps is missing. The target is above eco.tcl's 5 ps
# because shift mode itself is only stood in for here. Scan_en is free,
# as in eco.tcl.
set need 8.0

# A cell goes in only where the setup slack that eco.tcl measured at
# the slow corner keeps 20 ps after the cell's own delay there (kit
# tables at light load, with the 5% derate).
set setup [dict create]
set channel [open ${eco_prefix}_setup.txt]
foreach line [split [string trim [read $channel]] "\n"] {
  dict set setup {*}$line
}
close $channel
set setup_cost {HB2xp67_ASAP7_75t_L 40.0 HB4xp67_ASAP7_75t_L 65.0}

free_scan_en
set count 0
set left  [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set added 0
  foreach miss [hold_misses $need $axi_paths] {
    lassign $miss pin_name slack
    if {[dict exists $left $pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [$pin is_top_level_port]} {
      puts [format "eco_fast: round %d, port %s at %.1f ps left" $round $pin_name $slack]
      dict set left $pin_name $slack
      continue
    }
    if {$need - $slack > 20.0} {
      set cells {HB4xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
    } else {
      set cells {HB2xp67_ASAP7_75t_L}
    }
    set budget [expr {[dict exists $setup $pin_name] ? [dict get $setup $pin_name] : 0.0}]
    set chosen {}
    foreach cell $cells {
      if {$budget - [dict get $setup_cost $cell] >= 20.0} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq {}} {
      puts [format "eco_fast: round %d, %s at %.1f ps left, setup %.1f ps" $round $pin_name $slack $budget]
      dict set left $pin_name $slack
      continue
    }
    add_delay_cell $chosen $pin_name eco_axi_hold_$count
    dict set setup $pin_name [expr {$budget - [dict get $setup_cost $chosen]}]
    puts [format "eco_fast: round %d, %s before %s at %.1f ps" $round $chosen $pin_name $slack]
    incr count
    incr added
  }
  if {!$added} {
    break
  }
}
hold_scan_en
puts "eco_fast: $count delay cells on axi_clk paths, [dict size $left] endpoints left under $need ps"
report_fast axi

# ==================================================================
# Placement of the changes
# ==================================================================

# Unchanged cells stay where they are while the new and resized ones
# are legalized.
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
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
check_clock_nets eco_fast $clock_cells

# ==================================================================
# Incremental route
# ==================================================================

# A threshold swap keeps the cell's layout and pins, so its nets keep
# their wires. The nets of new, resized and moved cells are routed
# again, and so is every net that gained or lost a pin in eco.tcl's
# changes (the driver's net of a clone, say, whose cells are
# unchanged), with the kept nets that run along a pin across a gcell
# line.
set changed [lsort -unique $changed]
set rerouted 0
foreach net $rewired_nets {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set moved 0
foreach inst $changed {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old location
    if {$location eq [$inst getLocation] &&
        [regsub {_ASAP7_75t_[A-Z]+$} $old {}] eq [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]} {
      continue
    }
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
set crossing [boundary_nets $block]
set clock_crossing 0
foreach net $crossing {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_crossing
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco_fast: $moved cells new, resized or moved; [llength $crossing] kept nets ($clock_crossing of them clock nets)\
  cross a gcell line along a pin; $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $reports/5_3_eco$::env(ECO_ROUND)_congestion.rpt

detailed_route \
  -output_drc         $reports/5_3_eco$::env(ECO_ROUND)_drc.rpt \
  -output_maze        ${eco_prefix}_maze.log \
  -droute_end_iter    $::env(ROUTE_ITERATIONS) \
  -or_seed            42 \
  -verbose            1
puts "eco_fast: [drt::detailed_route_num_drvs] violations after detailed routing"
write_db ${eco_prefix}_drt.odb

check_antennas -report_file $reports/5_3_eco$::env(ECO_ROUND)_antennas.rpt
puts "eco_fast: [ant::antenna_violation_count] antenna violations"

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

report_design_area
write_db ${eco_prefix}.odb
