# ------------------------------------------------------------------
# eco.tcl   ECO repairs on the extracted routed database
# ------------------------------------------------------------------

# The router's result before fill is timed with the parasitics that
# extract.tcl wrote for it. A database with fillers would have them
# removed here, and the resizer then refuses to start (EST-0104).
# ECO_ROUND numbers the round and ECO_INPUT is its database: the
# detailed route's for round 1, round 1's routed result before fill
# for round 2. The round's files are named 5_3_eco<round>_*.
set eco_round   $::env(ECO_ROUND)
set eco_prefix  $::env(FLOW_DIR)/5_3_eco$eco_round
set stage_input $::env(ECO_INPUT)
set stage_spef  ${eco_prefix}_input.spef
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/eco_nets.tcl

set block   [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# Hold into and out of axi_clk registers is left to eco_fast.tcl. With
# both corners loaded, OpenSTA gives axi_clk the slow corner's latency
# up to its gate at the fast corner too, and hold misses appear there
# that a session with the fast corner alone does not show.
set_false_path -hold -from [get_clocks axi_clk]
set_false_path -hold -to   [get_clocks axi_clk]

proc report_stage {label} {
  puts [format "eco: %-9s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS slow %6.1f ps, fast %6.1f ps, %d slew violations" \
    $label [corner_slack slow max] [corner_tns slow max] [corner_slack slow min] [corner_slack fast min] \
    [sta::max_slew_violation_count]]
}
report_stage extracted
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_eco${eco_round}_electrical_before.rpt

# A second round is made only where the first one's routed result
# still misses setup at SS, hold at FF or the slew limit. Otherwise
# this session writes 5_3_eco2_clean.txt, and the stage keeps round 1.
if {$eco_round > 1 && [corner_slack slow max] >= 0.0 && [corner_slack fast min] >= 0.0 &&
    [sta::max_slew_violation_count] == 0} {
  set channel [open ${eco_prefix}_clean.txt w]
  puts $channel "round $eco_round not needed: [format {setup %.1f ps, hold %.1f ps} [corner_slack slow max] [corner_slack fast min]]"
  close $channel
  puts "eco: round $eco_round not needed"
  exit 0
}

# The endpoints that miss setup at SS as the round starts, which the
# record of a second round names.
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0.0] {
  puts [format "eco: round %d starts with %s to %s at %.1f ps" $eco_round \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
}

# ==================================================================
# Clock network
# ==================================================================

# Clock nets and the cells that drive them are dont-touch for the
# resizer. The registers and memories on them keep their masters in
# another way, since a buffer cannot be put in front of a pin of a
# dont-touch cell (RSZ-3006): every sequential cell of the kit is left
# out of the resizer's choice, so that no register takes another size
# and no clock net's load changes. The slew step keeps their sizes as
# well. check_clock_nets stops the round if a clock net changed all
# the same.
set_dont_use {DFF* DHL* DLL* ASYNC_DFF* SDF* ICG*}
set clock_nets      [clock_nets]
set clock_cells     [clock_net_cells $clock_nets]
set clock_registers [dict create]
foreach net $clock_nets {
  $net setDoNotTouch true
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch true
    }
  }
}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isDoNotTouch]} {
      dict set clock_registers [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
puts "eco: [llength $clock_nets] clock nets kept as they are"

# The endpoints of axi_clk's paths are listed before any change. After
# the repairs, reading the paths that these queries returned stopped
# the session (an assertion in the timing graph's edge table).
unset_case_analysis [get_ports scan_en]
set axi_endpoints {}
foreach side {-from -to} {
  foreach path [find_timing_paths -path_delay max $side [get_clocks axi_clk] -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![$pin is_top_level_port]} {
      lappend axi_endpoints [get_full_name $pin]
    }
  }
}
set axi_endpoints [lsort -unique $axi_endpoints]
set_case_analysis 0 [get_ports scan_en]

# insert_buffer legalizes each new cell, which stops with SIGFPE until
# the detailed placer has been set up in the session. The cells are
# legal, so this moves none.
detailed_placement
start_changes
set database_masters $::eco_masters

# A changed cell marks its nets for the global router, which crashes
# (signal 11 in addDirtyNet) unless its incremental mode is started.
# The mode is not ended, since this session routes nothing.
global_route -start_incremental

# ==================================================================
# Slew: a stronger driver, timed on the net's own wire
# ==================================================================

# Each net over the limit gets the smallest cell of its driver's
# function that brings every load under 280 ps at the slow corner, or
# the strongest one. The target keeps 12% below the 320 ps limit for
# the driver's nets being routed again. The pass is made again after
# the setup and hold repairs, whose larger cells load some nets more.
proc strengthen_drivers {} {
  global clock_registers
  set target 280.0
  foreach name [slew_nets] {
    set net    [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      continue
    }
    set db_driver [sta::sta_to_db_inst [$driver instance]]
    if {[$db_driver isDoNotTouch] || [dict exists $clock_registers [$db_driver getName]]} {
      puts "eco: slew $name, driver [get_full_name [$driver instance]] is on a clock net and keeps its size"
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
    puts [format "eco: slew %s, driver %s %s to %s, %.1f to %.1f ps" $name [get_full_name $inst] \
      $original $chosen $slew_before [net_worst_slew $net]]
  }
}
strengthen_drivers
report_stage sized

# ==================================================================
# Slew: a repeater where no driver is strong enough
# ==================================================================

# The loads farther from the driver than half the farthest one get a
# repeater half way between the driver and their centre. Its two nets
# are timed without wires until the threshold stage extracts them. A
# net gets one repeater at most, since the driver's net keeps the
# extracted wire to the loads that the repeater took over.
set repeaters 0
set repeated [dict create]
proc add_repeaters {} {
  global repeaters repeated
  foreach name [slew_nets] {
    if {[dict exists $repeated $name]} {
      puts "eco: slew $name has a repeater already, left"
      continue
    }
    set net    [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      puts "eco: slew $name is driven by a port, left"
      continue
    }
    lassign [pin_location $driver] dx dy
    set loads {}
    set farthest 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lassign [pin_location $pin] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      lappend loads [list [get_full_name $pin] $x $y $distance]
      set farthest [expr {max($farthest, $distance)}]
    }
    set far {}
    set sx 0.0
    set sy 0.0
    foreach load $loads {
      lassign $load pin_name x y distance
      if {$distance >= 0.5 * $farthest} {
        lappend far $pin_name
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    if {$far eq {}} {
      puts "eco: slew $name reaches only ports, left"
      continue
    }
    set rx [expr {($dx + $sx / [llength $far]) / 2.0}]
    set ry [expr {($dy + $sy / [llength $far]) / 2.0}]
    set made [eco_insert BUFx12f_ASAP7_75t_SL eco_repeater_$repeaters $far $rx $ry]
    dict set repeated $name $made
    puts [format "eco: slew %s, repeater %s at (%.1f, %.1f) for %d of %d loads, %.0f um from the driver" \
      $name $made $rx $ry [llength $far] [llength $loads] $farthest]
    incr repeaters
  }
}
add_repeaters
report_stage repeaters

# ==================================================================
# Setup: sizing, threshold swaps, buffers and clones
# ==================================================================

# Sizing alone stopped at -37.8 ps on release-b1's extraction (eco-8),
# on paths that the estimate before routing had closed. Buffers and
# gate clones are allowed here as before routing. Each new or rewired
# net is timed without its wire until the threshold stage extracts it;
# the new nets are short, since the resizer places each new cell by
# its loads, and the nets that lost loads keep their longer extracted
# wires. Buffer removal is left out, since it would take out delay
# cells of the hold repair. Pin swaps are left out too: in release-b3's
# first round a swap put a pin on a 38-load net at a point that its
# extracted wire does not reach, so the swap was timed without the
# 79.7 ps of wire that routing then showed, and the round came out at
# -49.3 ps; the same round without swaps reached +10.1 ps (eco-12).
#
# The margin is 40 ps. On release-b4's database a round with 10 ps read
# +10.5 ps and routed to -27.5 ps (eco-13); with 40 ps it read +40.0 and
# routed to +3.7 ps (eco-16). Gate cloning is left out: eco-16's clones
# hung their inputs on the nets of the gates they copied, among them
# two flip-flop outputs (u_directory.touch_way), whose extracted wires
# do not reach the clones; those nets went from 245 and 275 ps of slew
# to over the 320 ps limit once routed, and the flow then needs a
# second round. Without cloning the same round reached +40.0 ps with
# 45 split buffers and no clone (its route was not run).
#
# Buffering is left out as well. In release-c3's first round the
# rebuffer move stopped the session with RSZ-0074: it builds its tree
# from the incremental global route, which reached one of the two loads
# of net _29983_, the other load lying in the driver's own gcell. Sizing
# and threshold swaps keep every net and its extracted wire.
proc repair_setup {} {
  repair_timing -setup -setup_margin 40 -repair_tns 100 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -verbose
}
repair_setup
report_stage setup

# ==================================================================
# Hold: a delay cell in front of each pin that misses
# ==================================================================

# Scan_en is free, so that the shift paths into the scan inputs are
# repaired too. A pin with less than 60 ps of setup slack is left,
# since one HB2xp67 costs about 40 ps of it at the slow corner.
free_scan_en
set left [dict create]
for {set round 1} {$round <= 5} {incr round} {
  set added 0
  foreach miss [hold_misses 5.0 {{}}] {
    lassign $miss pin_name slack
    if {[dict exists $left $pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [$pin is_top_level_port]} {
      puts [format "eco: hold round %d, port %s at %.1f ps left" $round $pin_name $slack]
      dict set left $pin_name $slack
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup < 60.0} {
      puts [format "eco: hold round %d, %s at %.1f ps left, setup %.1f ps" $round $pin_name $slack $setup]
      dict set left $pin_name $slack
      continue
    }
    add_delay_cell HB2xp67_ASAP7_75t_L $pin_name eco_hold_${round}_$added
    puts [format "eco: hold round %d, delay cell before %s at %.1f ps" $round $pin_name $slack]
    incr added
  }
  if {!$added} {
    break
  }
}
hold_scan_en
repair_setup
strengthen_drivers
add_repeaters
report_stage repaired
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_eco${eco_round}_electrical_repaired.rpt

# ==================================================================
# Changes
# ==================================================================

check_clock_nets eco $clock_cells

set swapped   0
set resized   0
set new_cells 0
set delay_cells 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $database_masters $name]} {
    incr new_cells
    if {[string match eco_hold_* $name]} {
      incr delay_cells
    }
  } elseif {[dict get $database_masters $name] ne $master} {
    if {[regsub {_ASAP7_75t_[A-Z]+$} [dict get $database_masters $name] {}] eq [regsub {_ASAP7_75t_[A-Z]+$} $master {}]} {
      incr swapped
    } else {
      incr resized
    }
  }
}
puts "eco: $repeaters repeaters, $delay_cells delay cells, [expr {$new_cells - $repeaters - $delay_cells}] buffers and\
  clones of the setup repair, $resized cells resized, $swapped threshold swaps"

puts "eco: [write_changes ${eco_prefix}_changes.txt] changes listed"

# Setup slack of every pin that eco_fast.tcl may give a delay cell,
# since it loads the fast corner alone.
unset_case_analysis [get_ports scan_en]
set channel [open ${eco_prefix}_setup.txt w]
foreach name $axi_endpoints {
  set slack [get_property [get_pins $name] slack_max]
  puts $channel [list $name [expr {$slack eq "INF" ? 1e9 : $slack}]]
}
close $channel
set_case_analysis 0 [get_ports scan_en]
puts "eco: setup slack of [llength $axi_endpoints] endpoints of axi_clk paths written"
