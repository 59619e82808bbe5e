# ------------------------------------------------------------------
# eco2.tcl   Second ECO round, timed on the first round's routed wires
# ------------------------------------------------------------------

# The first round (eco.tcl) repairs the router's result on its
# extracted wires, but times each cell that it adds without wires
# (EST-0027). Route-5's first round read +5.3 ps on placement
# estimates and -172.7 ps once routed and extracted, with 72 pins over
# the slew limit: repair buffers had been legalized up to 80 um from
# their loads, and the router took their nets 2.5 times the distance
# between their pins, mostly on M2 to M5.
#
# This round starts from the first round's routed result before fill
# (5_3_eco_drt.odb), with the parasitics that extract.tcl wrote for it
# in a session of its own. Its repairs keep the wires that they time
# by: a stronger driver on each net over the slew limit, sizing and
# threshold swaps for setup, a delay cell in front of each pin that
# misses hold, and useful skew for the last setup misses. A resized cell keeps its nets' extracted
# parasitics, so these repairs are timed on routed wires. Only where no
# driver is strong enough does a net get a repeater, whose two nets
# are then timed without wires until the next extraction; each one is
# named in the log.
set stage_input $::env(FLOW_DIR)/5_3_eco_drt.odb
set stage_spef  $::env(FLOW_DIR)/5_3_eco2_input.spef
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/eco_nets.tcl
source $::env(FLOW_SCRIPTS)/eco_skew.tcl

set block   [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc report_stage {label} {
  puts [format "eco2: %-9s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS slow %6.1f ps, fast %6.1f ps, %d slew violations" \
    $label [corner_slack slow max] [corner_tns slow max] [corner_slack slow min] [corner_slack fast min] \
    [sta::max_slew_violation_count]]
}
report_stage extracted
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_eco2_electrical_before.rpt

# insert_buffer legalizes each new cell, which stops with SIGFPE until
# the detailed placer has been set up in the session (see eco.tcl).
# The cells are legal, so this moves none.
detailed_placement

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# A changed cell marks its nets for the global router, which crashes
# (signal 11 in addDirtyNet) unless its incremental mode is started.
global_route -start_incremental

# ==================================================================
# Slew: a stronger driver, timed on the net's own wire
# ==================================================================

# Each net over the limit gets the smallest cell of its driver's
# function that brings every load under 280 ps at the slow corner
# (the limit of 320 ps less the 12% that the first round's estimate
# missed by), or the strongest one.
set target 280.0
foreach name [slew_nets] {
  set net    [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    continue
  }
  set inst     [$driver instance]
  set original [get_name [get_lib_cells -of_objects $inst]]
  set sizes    [driver_sizes [get_lib_cells -of_objects $inst]]
  if {$sizes eq {}} {
    continue
  }
  set slew_before [net_worst_slew $net]
  set chosen {}
  foreach size $sizes {
    set cell [lindex $size 1]
    replace_cell $inst [lindex [get_lib_cells */$cell] 0]
    if {[net_worst_slew $net] < $target} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq {}} {
    set chosen [lindex [lindex $sizes end] 1]
    replace_cell $inst [lindex [get_lib_cells */$chosen] 0]
  }
  if {[net_worst_slew $net] >= $slew_before} {
    replace_cell $inst [lindex [get_lib_cells */$original] 0]
    set chosen $original
  }
  puts [format "eco2: slew %s, driver %s %s to %s, %.1f to %.1f ps" $name [get_full_name $inst] \
    $original $chosen $slew_before [net_worst_slew $net]]
}
report_stage sized

# ==================================================================
# Slew: a repeater where no driver is strong enough
# ==================================================================

# The loads farther from the driver than half the farthest one get a
# repeater half way between the driver and their centre. On a clock
# net the repeater is the tree's own buffer.
set count 0
foreach name [slew_nets] {
  set net    [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    puts "eco2: slew $name is driven by a port, left"
    continue
  }
  lassign [pin_location $driver] dx dy
  set loads {}
  set farthest 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [pin_location $pin] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    lappend loads [list $pin $x $y $distance]
    set farthest [expr {max($farthest, $distance)}]
  }
  set far {}
  set sx 0.0
  set sy 0.0
  foreach load $loads {
    lassign $load pin x y distance
    if {$distance >= 0.5 * $farthest} {
      lappend far $pin
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }
  set rx [expr {($dx + $sx / [llength $far]) / 2.0}]
  set ry [expr {($dy + $sy / [llength $far]) / 2.0}]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    set cell BUFx12_ASAP7_75t_L
  } else {
    set cell BUFx12f_ASAP7_75t_SL
  }
  insert_buffer -buffer_cell $cell -load_pins $far -location [list $rx $ry] \
    -buffer_name eco2_repeater_$count -net_name eco2_repeater_${count}_net
  puts [format "eco2: slew %s, %s repeater eco2_repeater_%d at (%.1f, %.1f) for %d of %d loads, %.0f um from the driver" \
    $name $cell $count $rx $ry [llength $far] [llength $loads] $farthest]
  incr count
}
puts "eco2: $count repeaters, timed without wires until the next extraction"
report_stage repeaters

# ==================================================================
# Setup: sizing and threshold swaps only
# ==================================================================

# No buffer, clone or pin swap: each of those would make or rewire a
# net that the timer then sees without its wire.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -verbose
report_stage setup

# ==================================================================
# Hold: a delay cell in front of each pin that misses
# ==================================================================

# The new net is the cell's own short wire to the pin. A pin behind a
# repeater of this round may take several cells, since the repeater's
# nets are timed without wires here.
for {set round 1} {$round <= 5 && [mend_hold $round 5.0] > 0} {incr round} {
  sta::worst_slack_cmd min
}
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -verbose
report_stage repaired

# ==================================================================
# Setup: useful skew for what sizing left
# ==================================================================

# See eco_skew.tcl. In a trial on this round's repairs of route-5, six
# buffers took the worst setup slack from -17.0 to -2.3 ps.
puts "eco2: [useful_skew 10.0 3.0 [mean_clock_arrival core_clk slow]] skew buffers"
report_stage skewed
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_eco2_electrical_repaired.rpt

set swapped 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    set old [lindex [dict get $before $name] 0]
    set new [[$inst getMaster] getName]
    if {$old ne $new} {
      if {[regsub {_ASAP7_75t_[A-Z]+$} $old {}] eq [regsub {_ASAP7_75t_[A-Z]+$} $new {}]} {
        incr swapped
      } else {
        incr resized
      }
    }
  }
}
puts "eco2: $swapped threshold swaps, $resized cells resized"

# ==================================================================
# Placement and routing of the changes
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

# A threshold swap keeps the cell's layout and pins, so its nets keep
# their wires; a resized, new or moved cell's nets are routed again,
# with the nets that cross a gcell line along a pin (see eco.tcl).
set changed [lsort -unique $changed]
set rerouted 0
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
foreach net $crossing {
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco2: $moved cells new, resized or moved; [llength $crossing] kept nets cross a gcell line along a pin; $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $reports/5_3_eco2_congestion.rpt

detailed_route \
  -output_drc         $reports/5_3_eco2_drc.rpt \
  -output_maze        $::env(FLOW_DIR)/5_3_eco2_maze.log \
  -droute_end_iter    $::env(ROUTE_ITERATIONS) \
  -or_seed            42 \
  -verbose            1
puts "eco2: [drt::detailed_route_num_drvs] violations after detailed routing"
write_db $::env(FLOW_DIR)/5_3_eco2_drt.odb

check_antennas -report_file $reports/5_3_eco2_antennas.rpt
puts "eco2: [ant::antenna_violation_count] antenna violations"

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

report_design_area
write_db $::env(FLOW_DIR)/5_3_eco2.odb
