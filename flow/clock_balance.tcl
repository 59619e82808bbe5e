# ------------------------------------------------------------------
# clock_balance.tcl   Leaves of the register tree to the mean arrival
# ------------------------------------------------------------------

# Sourced by cts.tcl once the tree is built, with the procedures
# center_of, latency_of and legal_spot defined there.
#
# The tree builder balances the gated branches against the ungated one
# coarsely, and at the slow corner only. Release 1.0's tree spread the
# registers over 70 ps at the slow corner, and the AXI registers,
# timed through their gate, arrived up to 60 ps after the mean. Each
# leaf net, the net that reaches register clock pins, is brought to a
# common target at both corners here.

# Register clock pins of a net: flip-flops, not clock gates or memories.
proc balance_register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc balance_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Driver instance of a net, or "" for a port or no driver.
proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Every clock net that reaches a register, with its register pins.
proc balance_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks [balance_register_sinks $net]
    if {[llength $sinks]} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

proc balance_update {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# A buffer in front of all registers of a leaf, next to them.
proc balance_delay_leaf {net sinks index} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master "clock_delay_$index"]
  set output [odb::dbNet_create $block "clock_delay_${index}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [center_of $iterm] x y
    lappend xs $x
    lappend ys $y
    $iterm disconnect
    $iterm connect $output
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  lassign [legal_spot $x $y] x y
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Latency of a pin's rising clock at one corner, in ps. The AXI clock
# is deleted while the tree is built, so every register is timed as
# core_clk, through its gate where it has one.
proc corner_latency {pin_name corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  sta::vertex_worst_arrival_path $vertex max
  return [expr {1e12 * [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]}]
}

# Mean arrival of a leaf's registers at the slow and the fast corner.
proc leaf_means {sinks} {
  set slow 0.0
  set fast 0.0
  foreach iterm $sinks {
    set name [balance_pin_name $iterm]
    set slow [expr {$slow + [corner_latency $name slow]}]
    set fast [expr {$fast + [corner_latency $name fast]}]
  }
  set count [llength $sinks]
  return [list [expr {$slow / $count}] [expr {$fast / $count}]]
}

# Arrivals of every register at both corners, in ps, with its pin.
proc register_arrivals {} {
  set arrivals {}
  foreach leaf [balance_leaves] {
    foreach iterm [lindex $leaf 1] {
      set name [balance_pin_name $iterm]
      lappend arrivals [list [corner_latency $name slow] [corner_latency $name fast] $name]
    }
  }
  return $arrivals
}

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc report_arrivals {label} {
  set arrivals [register_arrivals]
  set line "cts: $label, [llength $arrivals] registers"
  foreach corner {slow fast} index {0 1} {
    set sorted [lsort -real -index $index $arrivals]
    set low  [lindex $sorted 0 $index]
    set high [lindex $sorted end $index]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry $index}]] / double([llength $arrivals])}]
    append line [format ", %s %.1f to %.1f ps (spread %.1f, mean %.1f)" $corner $low $high [expr {$high - $low}] $mean]
  }
  puts $line
  set sorted [lsort -real -index 0 $arrivals]
  set fast_sorted [lsort -real -index 1 $arrivals]
  set count [llength $arrivals]
  puts [format "cts:   earliest %s, latest %s at the slow corner; 1%% to 99%% %.1f to %.1f ps slow, %.1f to %.1f ps fast" \
    [lindex $sorted 0 2] [lindex $sorted end 2] [lindex $sorted [expr {$count / 100}] 0] [lindex $sorted [expr {$count * 99 / 100}] 0] \
    [lindex $fast_sorted [expr {$count / 100}] 1] [lindex $fast_sorted [expr {$count * 99 / 100}] 1]]
}

# Error of a leaf against the targets, in units of each corner's
# tolerance; the worse corner counts, and the sign is that of the
# larger miss (negative early, positive late).
proc leaf_error {slow fast target_slow target_fast tolerance_slow tolerance_fast} {
  set error_slow [expr {($slow - $target_slow) / $tolerance_slow}]
  set error_fast [expr {($fast - $target_fast) / $tolerance_fast}]
  return [expr {abs($error_slow) >= abs($error_fast) ? $error_slow : $error_fast}]
}

# Stage count that brings a leaf or branch nearest both targets.
proc best_stages {slow fast targets stage_slow stage_fast} {
  lassign $targets target_slow target_fast tolerance_slow tolerance_fast
  set best_count 0
  set best_error [expr {abs([leaf_error $slow $fast {*}$targets])}]
  for {set count 1} {$count <= 8} {incr count} {
    set error [expr {abs([leaf_error [expr {$slow + $count * $stage_slow}] [expr {$fast + $count * $stage_fast}] {*}$targets])}]
    if {$error < $best_error - 0.1} {
      set best_count $count
      set best_error $error
    }
  }
  return $best_count
}

# A buffer that takes over every load of a net, placed beside its
# driver. Used in front of a clock gate's branch.
proc balance_delay_net {net driver index} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "clock_delay_$index"]
  set output [odb::dbNet_create $block "clock_delay_${index}_net"]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [$driver getLocation] x y
  lassign [legal_spot $x $y] x y
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Clock gates with the register pins of their branch.
proc gate_branches {} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sinks {}
    set front [list [[$inst findITerm GCLK] getNet]]
    while {[llength $front]} {
      set next {}
      foreach net $front {
        lappend sinks {*}[balance_register_sinks $net]
        foreach iterm [$net getITerms] {
          set master [[$iterm getInst] getMaster]
          if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
            lappend next [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
      set front $next
    }
    if {[llength $sinks]} {
      lappend branches [list $inst $sinks]
    }
  }
  return $branches
}

# Buffer sizes that a leaf driver may take, weakest first. One step
# moves a leaf by a few ps, which trims what whole stages leave.
set balance_sizes {BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc resize_step {driver step} {
  global balance_sizes
  set name [[$driver getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|SL)$} $name -> size vt]} {
    return 0
  }
  set index [lsearch $balance_sizes $size]
  if {$index < 0} {
    return 0
  }
  set index [expr {$index + $step}]
  if {$index < 0 || $index >= [llength $balance_sizes]} {
    return 0
  }
  set cell [lindex [get_lib_cells */[lindex $balance_sizes $index]_ASAP7_75t_$vt] 0]
  replace_cell [get_cells [$driver getName]] $cell
  return 1
}

# Nets of the tree below a clock gate's output, or below the port for
# "root", with the slow latency at their driver's output and its place.
proc tree_nets {root} {
  set block [ord::get_db_block]
  if {$root eq "root"} {
    set start [[$block findBTerm clk] getNet]
  } else {
    set gate [$block findInst $root]
    set start [[$gate findITerm GCLK] getNet]
  }
  set nets {}
  if {$root ne "root"} {
    lappend nets [list $start [corner_latency "$root/GCLK" slow] [$gate getLocation]]
  }
  set front [list $start]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        lappend next $output
        # Buffers added in this pass are not timed yet.
        if {![catch {corner_latency "[$inst getName]/Y" slow} latency]} {
          lappend nets [list $output $latency [$inst getLocation]]
        }
      }
    }
    set front $next
  }
  return $nets
}

# A late leaf buffer takes its input from the net of its own gate, and
# through the number of new buffers (one for every 60 um of distance),
# whose latency comes nearest the target. Leaves far from the rest of
# their gate's tree are late from the long wire alone, and reach it
# through such a chain, as the memories do.
proc reparent_leaf {driver root target_slow stage_slow index} {
  set dbu [[ord::get_db_block] getDefUnits]
  set input [$driver findITerm A]
  set own_delay [expr {[corner_latency "[$driver getName]/Y" slow] - [corner_latency "[$driver getName]/A" slow]}]
  lassign [$driver getLocation] x y
  set best {}
  foreach entry [tree_nets $root] {
    lassign $entry net latency place
    if {$net eq [$input getNet] || $net eq [[$driver findITerm Y] getNet]} {
      continue
    }
    lassign $place net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    set count [expr {int($distance / 60.0)}]
    set cost [expr {abs($latency + $count * $stage_slow + $own_delay - $target_slow) + $distance / 20.0}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $net $count $net_x $net_y]
    }
  }
  if {![llength $best]} {
    return ""
  }
  lassign $best cost net count from_x from_y
  set old [$input getNet]
  $input disconnect
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  for {set step 1} {$step <= $count} {incr step} {
    set spot_x [expr {$from_x + ($x - $from_x) * $step / double($count + 1)}]
    set spot_y [expr {$from_y + ($y - $from_y) * $step / double($count + 1)}]
    lassign [legal_spot $spot_x $spot_y] spot_x spot_y
    set buffer [odb::dbInst_create $block $master "clock_reach_${index}_$step"]
    set output [odb::dbNet_create $block "clock_reach_${index}_${step}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($spot_x)}] [expr {round($spot_y)}]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $input connect $net
  remove_idle_buffers $old
  return [list [$net getName] $count]
}

# The clock gate above a clock net, or "root" for the ungated tree.
proc leaf_root {net} {
  while {1} {
    set driver [balance_driver $net]
    if {$driver eq ""} {
      return root
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# The leaf net among candidates whose registers lie nearest the centre
# of the given pins, within a distance in um, or "".
proc nearest_leaf {sinks candidates limit} {
  set dbu [[ord::get_db_block] getDefUnits]
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [center_of $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set best ""
  set best_distance [expr {$limit * $dbu}]
  foreach net $candidates {
    foreach iterm [balance_register_sinks $net] {
      lassign [center_of $iterm] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# Tree buffers left without loads, from a net upwards.
proc remove_idle_buffers {net} {
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [balance_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set upper [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upper
  }
}

# A small late leaf hands its registers to the nearest leaf of the same
# gate that is not late, which carries the same clock; a larger one
# takes its clock from an earlier net of the same gate, through a chain
# where it lies far from it. Each move loads some other net, so only
# leaves late by more than late_limit tolerances are moved.
proc balance_late_leaves {targets stage_slow stage_fast late_limit} {
  global late_index
  lassign $targets target_slow target_fast
  set leaves [balance_leaves]
  set on_time [dict create]
  foreach leaf $leaves {
    lassign $leaf net sinks
    lassign [leaf_means $sinks] slow fast
    set error [leaf_error $slow $fast {*}$targets]
    dict set leaf_state [$net getName] [list $slow $fast $error]
    if {$error <= 1.0} {
      dict lappend on_time [leaf_root $net] $net
    }
  }
  set moved_up 0
  set merged 0
  foreach leaf $leaves {
    lassign $leaf net sinks
    lassign [dict get $leaf_state [$net getName]] slow fast error
    set driver [balance_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $error <= $late_limit} {
      continue
    }
    set root [leaf_root $net]
    if {[llength $sinks] <= 8 && [dict exists $on_time $root]} {
      set nearest [nearest_leaf $sinks [dict get $on_time $root] 40.0]
      if {$nearest ne ""} {
        puts [format "cts: late leaf %s, %d registers at %.1f ps, merged into %s" [$net getName] [llength $sinks] $slow [$nearest getName]]
        foreach iterm $sinks {
          $iterm disconnect
          $iterm connect $nearest
        }
        remove_idle_buffers $net
        incr merged
        continue
      }
    }
    set moved [reparent_leaf $driver $root $target_slow $stage_slow [incr late_index]]
    if {[llength $moved]} {
      puts [format "cts: late leaf %s, %d registers at %.1f ps, driven from %s through %d new buffers" [$net getName] \
        [llength $sinks] $slow {*}$moved]
      incr moved_up
    }
  }
  detailed_placement
  balance_update
  report_arrivals "$merged late leaves merged into others, $moved_up driven from earlier nets"

  # A chain estimated at one stage for every 60 um can come out long.
  # Its last buffer is then taken out, which moves no other leaf.
  for {set round 1} {$round <= 2} {incr round} {
    set shortened 0
    foreach leaf [balance_leaves] {
      lassign $leaf net sinks
      set driver [balance_driver $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set input [$driver findITerm A]
      set chain_buffer [balance_driver [$input getNet]]
      if {$chain_buffer eq "" || ![string match clock_reach_* [$chain_buffer getName]] ||
          [llength [[$input getNet] getITerms]] != 2} {
        continue
      }
      lassign [leaf_means $sinks] slow fast
      set without [leaf_error [expr {$slow - $stage_slow}] [expr {$fast - $stage_fast}] {*}$targets]
      if {[leaf_error $slow $fast {*}$targets] > 1.0 && abs($without) < [leaf_error $slow $fast {*}$targets]} {
        set old [$input getNet]
        $input disconnect
        $input connect [[$chain_buffer findITerm A] getNet]
        remove_idle_buffers $old
        incr shortened
      }
    }
    if {!$shortened} {
      break
    }
    detailed_placement
    balance_update
    report_arrivals "$shortened chains one buffer shorter"
  }
}

# Leaves still late after those moves sit at the far end of a long
# tree net: in release-b3 ten leaves of the second store stage's
# branch, south-east of the check macros, took their input 40 to 45 ps
# after their siblings on the same net, and one register of them
# missed the port-register limit on the final database. Such leaves,
# grouped by the net that feeds them and by place, get a buffer of
# their own at their centre, fed from that net or from one or two
# levels above it inside the same branch (never across a clock gate),
# directly or through a repeater half-way. Each choice is timed, and
# the one whose worst leaf comes nearest the targets is kept, or none
# where none does better by half a tolerance.
proc far_source_nets {net levels} {
  set nets [list $net]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [balance_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    lappend nets $net
  }
  return $nets
}

proc far_group_error {drivers targets} {
  set worst 0.0
  foreach driver $drivers {
    set sinks [balance_register_sinks [[$driver findITerm Y] getNet]]
    lassign [leaf_means $sinks] slow fast
    set error [leaf_error $slow $fast {*}$targets]
    if {abs($error) > abs($worst)} {
      set worst $error
    }
  }
  return $worst
}

proc far_build {index parent drivers source repeaters x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set made {}
  set net $source
  if {$repeaters} {
    set from [balance_driver $source]
    if {$from ne ""} {
      lassign [$from getLocation] from_x from_y
    } else {
      set from_x $x
      set from_y $y
    }
    lassign [legal_spot [expr {($from_x + $x) / 2.0}] [expr {($from_y + $y) / 2.0}]] spot_x spot_y
    set repeater [odb::dbInst_create $block $master "clock_far_${index}_r"]
    set output [odb::dbNet_create $block "clock_far_${index}_r_net"]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    $repeater setLocation [expr {round($spot_x)}] [expr {round($spot_y)}]
    $repeater setPlacementStatus PLACED
    lappend made [list $repeater $output]
    set net $output
  }
  lassign [legal_spot $x $y] spot_x spot_y
  set buffer [odb::dbInst_create $block $master "clock_far_$index"]
  set output [odb::dbNet_create $block "clock_far_${index}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($spot_x)}] [expr {round($spot_y)}]
  $buffer setPlacementStatus PLACED
  lappend made [list $buffer $output]
  foreach driver $drivers {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $output
  }
  return $made
}

proc far_undo {parent drivers made} {
  foreach driver $drivers {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $parent
  }
  foreach pair [lreverse $made] {
    lassign $pair inst net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

proc balance_far_leaves {targets late_limit pass} {
  global far_index
  set dbu [[ord::get_db_block] getDefUnits]
  # Clusters of late leaf buffers: same feeding net, within 60 um of
  # the cluster's first leaf buffer.
  set clusters {}
  foreach leaf [balance_leaves] {
    lassign $leaf net sinks
    set driver [balance_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [leaf_means $sinks] slow fast
    if {[leaf_error $slow $fast {*}$targets] <= $late_limit} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    lassign [$driver getLocation] x y
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] cluster_parent first_x first_y members
      if {$cluster_parent eq $parent && abs($x - $first_x) + abs($y - $first_y) <= 60 * $dbu} {
        lset clusters $index 3 [concat $members [list $driver]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $parent $x $y [list $driver]]
    }
  }
  set kept 0
  foreach cluster $clusters {
    lassign $cluster parent first_x first_y drivers
    set xs {}
    set ys {}
    foreach driver $drivers {
      lassign [$driver getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set before [far_group_error $drivers $targets]
    set best [list $before "" 0]
    set index [incr far_index]
    foreach source [far_source_nets $parent 2] {
      foreach repeaters {0 1} {
        set made [far_build $index $parent $drivers $source $repeaters $x $y]
        balance_update
        set error [far_group_error $drivers $targets]
        far_undo $parent $drivers $made
        puts [format "cts: far leaves at %.1f %.1f um (%d leaf buffers on %s), from %s through %d repeaters: worst %+.1f tolerances, %+.1f before" \
          [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $drivers] [$parent getName] [$source getName] $repeaters $error $before]
        if {abs($error) < abs([lindex $best 0]) - 0.5} {
          set best [list $error $source $repeaters]
        }
      }
    }
    lassign $best error source repeaters
    if {$source ne ""} {
      far_build $index $parent $drivers $source $repeaters $x $y
      incr kept
    }
  }
  detailed_placement
  balance_update
  report_arrivals "far pass $pass, [llength $clusters] clusters of far leaves, $kept given a buffer of their own"
}

set far_index 0
set late_index 0

# Registers are brought to one target arrival at both corners. Wire
# delay does not scale between the corners as cell delay does, so a
# leaf that is on time at the slow corner can be early or late at the
# fast one, and each choice below weighs both. The targets are fixed
# first, near the late end, because a leaf gains delay far more easily
# than it loses it.
#
# Clock gates come first: a branch that is late as a whole takes its
# gate's clock one tree level earlier, and one that is early gets whole
# stages after its gate. Leaves still late by most of a stage then take
# their clock from an earlier net of the same gate, or hand their
# registers to a leaf of that gate that is not late. Last, early leaves get stages of their own, which
# later passes size or take out. Every step is measured afresh, since
# the timer does not follow single edits.
proc balance_two_corners {tolerance_slow tolerance_fast passes} {
  set delay_index 0
  balance_update
  report_arrivals "before balance"
  set arrivals [register_arrivals]
  set target_slow [expr {[quantile [lmap entry $arrivals {lindex $entry 0}] 0.95] - 0.5 * $tolerance_slow}]
  set target_fast [expr {[quantile [lmap entry $arrivals {lindex $entry 1}] 0.95] - 0.5 * $tolerance_fast}]
  set targets [list $target_slow $target_fast $tolerance_slow $tolerance_fast]
  puts [format "cts: balance targets %.1f ps at the slow corner, %.1f ps at the fast corner" $target_slow $target_fast]
  set stage_slow 22.7
  set stage_fast 13.6

  # ---- clock gates --------------------------------------------------
  set hoisted 0
  set delayed 0
  foreach branch [gate_branches] {
    lassign $branch gate sinks
    lassign [leaf_means $sinks] slow fast
    set error [leaf_error $slow $fast {*}$targets]
    set clock_pin [$gate findITerm CLK]
    if {$error > 1.0} {
      set levels [expr {max(1, int(round(($slow - $target_slow) / $stage_slow)))}]
      for {set level 0} {$level < $levels} {incr level} {
        set driver [balance_driver [$clock_pin getNet]]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
          break
        }
        set upper [[$driver findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $upper
        incr hoisted
      }
    } else {
      set count [best_stages $slow $fast $targets $stage_slow $stage_fast]
      set net [[$gate findITerm GCLK] getNet]
      for {set stage 0} {$stage < $count} {incr stage} {
        set net [balance_delay_net $net $gate $delay_index]
        incr delay_index
        incr delayed
      }
    }
  }
  detailed_placement
  balance_update
  report_arrivals [format "gates balanced, %d gate clocks one level earlier, %d stages after gates" $hoisted $delayed]

  # ---- late leaves --------------------------------------------------
  balance_late_leaves $targets $stage_slow $stage_fast 2.0

  # ---- far leaves ---------------------------------------------------
  # A second pass takes leaves that the first pass's new buffers made
  # late, or that came within the limit only after it had grouped them.
  for {set pass 1} {$pass <= 2} {incr pass} {
    balance_far_leaves $targets 2.0 $pass
  }

  # ---- stages in front of early leaves ------------------------------
  # Only the stages added here are sized or removed afterwards. Each
  # drives its leaf's registers alone, so a change to one moves no other
  # leaf, and the passes converge.
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set added 0
    set removed 0
    set resized 0
    foreach leaf [balance_leaves] {
      lassign $leaf net sinks
      lassign [leaf_means $sinks] slow fast
      set error [leaf_error $slow $fast {*}$targets]
      set driver [balance_driver $net]
      set own [expr {$driver ne "" && [string match clock_delay_* [$driver getName]] &&
                     [llength [$net getITerms]] == [llength $sinks] + 1}]
      if {$error < -1.0} {
        set count [best_stages $slow $fast $targets $stage_slow $stage_fast]
        set leaf_net $net
        for {set stage 0} {$stage < $count} {incr stage} {
          set leaf_net [balance_delay_leaf $leaf_net [balance_register_sinks $leaf_net] $delay_index]
          incr delay_index
          incr added
        }
        if {$count || !$own} {
          continue
        }
      }
      if {!$own} {
        continue
      }
      set without [leaf_error [expr {$slow - $stage_slow}] [expr {$fast - $stage_fast}] {*}$targets]
      if {$error > 1.0 && abs($without) < $error} {
        set upper [[$driver findITerm A] getNet]
        foreach iterm $sinks {
          $iterm disconnect
          $iterm connect $upper
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
      } elseif {$error > 0.5} {
        incr resized [resize_step $driver 1]
      } elseif {$error < -0.5} {
        incr resized [resize_step $driver -1]
      }
    }
    detailed_placement
    balance_update
    report_arrivals [format "balance pass %d, %d stages added, %d removed, %d resized" $pass $added $removed $resized]
  }
  puts "cts: $delay_index delay buffers"

  # ---- leaves left furthest off -------------------------------------
  set rows {}
  foreach leaf [balance_leaves] {
    lassign $leaf net sinks
    lassign [leaf_means $sinks] slow fast
    set driver [balance_driver $net]
    set master [expr {$driver eq "" ? "port" : [[$driver getMaster] getName]}]
    lappend rows [list [leaf_error $slow $fast {*}$targets] $slow $fast [$net getName] $master [llength $sinks]]
  }
  set rows [lsort -real -index 0 $rows]
  foreach row [concat [lrange $rows 0 4] [lrange $rows end-4 end]] {
    puts [format "cts: leaf %+.1f tolerances, %.1f ps slow, %.1f ps fast, %s (%s, %d registers)" {*}$row]
  }
}
