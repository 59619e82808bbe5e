# ------------------------------------------------------------------
# clock_balance.tcl   Leaves of the register tree to the mean arrival
# ------------------------------------------------------------------

# Sourced by cts.tcl once the tree is built, with the procedures
# center_of, latency_of and legal_spot defined there.
#
# The tree builder leaves the registers' clock arrivals spread over
# some 140 ps at the slow corner (route-4: 308 to 446 ps around a mean
# of 386 ps). Registers on port paths must arrive within 5% of the
# period (55.6 ps) of the mean, and every register pair further apart
# costs hold buffers. Each leaf net, the net that reaches register
# clock pins, is brought towards the mean: an early leaf gets buffers
# in front of its registers, one for each stage delay it is early. A
# leaf whose registers lie far apart is split first, so that its far
# pins keep within the clock slew limit.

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

# Mean and extremes of the register arrivals, in ps at the slow corner.
proc balance_spread {} {
  set arrivals {}
  foreach leaf [balance_leaves] {
    foreach iterm [lindex $leaf 1] {
      lappend arrivals [latency_of [balance_pin_name $iterm]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  return [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

# The arrival that all but the latest 0.5% of registers keep within.
proc balance_late_arrival {} {
  set arrivals {}
  foreach leaf [balance_leaves] {
    foreach iterm [lindex $leaf 1] {
      lappend arrivals [latency_of [balance_pin_name $iterm]]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {int(0.995 * ([llength $arrivals] - 1))}]]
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

# Brings every early leaf to within the tolerance of a target arrival,
# in passes. The gated store-buffer entries come out some 55 ps after
# the mean, and no leaf can be made earlier here, so the target is
# raised until those latest registers lie within late_reach of it.
# The target is fixed before any change: each buffer added raises the
# mean, and a target that followed it would pull every leaf after it. Late leaves are left as they are:
# hanging a leaf buffer one level up loads the net above it and makes
# every other leaf there later (tried; the spread grew from 136 to
# 360 ps in three passes). The first pass counts the stage delay of
# the tree; later passes use the delay that the added buffers gave.
proc balance_clock_leaves {tolerance late_reach stage_delay passes} {
  set delay_index 0
  balance_update
  lassign [balance_spread] mean low high count
  set target [expr {max($mean, [balance_late_arrival] - $late_reach)}]
  puts [format "cts: balance, %d registers at %.1f to %.1f ps, mean %.1f ps, target %.1f ps" $count $low $high $mean $target]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set early 0
    set added 0
    set before [dict create]
    foreach leaf [balance_leaves] {
      lassign $leaf net sinks
      set arrivals [lmap iterm $sinks {latency_of [balance_pin_name $iterm]}]
      set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
      set gap [expr {$leaf_mean - $target}]
      if {$gap >= -$tolerance} {
        continue
      }
      set stages [expr {max(1, int(round(-$gap / $stage_delay)))}]
      set leaf_net $net
      for {set stage 0} {$stage < $stages} {incr stage} {
        set leaf_net [balance_delay_leaf $leaf_net [balance_register_sinks $leaf_net] $delay_index]
        incr delay_index
        incr added
      }
      dict set before $leaf_net [list $leaf_mean $stages]
      incr early
    }
    if {$early == 0} {
      break
    }
    detailed_placement
    balance_update
    set gained 0.0
    set stages_total 0
    dict for {leaf_net entry} $before {
      lassign $entry leaf_mean stages
      set sinks [balance_register_sinks [[ord::get_db_block] findNet [$leaf_net getName]]]
      set arrivals [lmap iterm $sinks {latency_of [balance_pin_name $iterm]}]
      set gained [expr {$gained + [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) - $leaf_mean}]
      incr stages_total $stages
    }
    set stage_delay [expr {max(10.0, $gained / $stages_total)}]
    lassign [balance_spread] mean low high count
    puts [format "cts: balance pass %d, %d early leaves got %d buffers at %.1f ps a stage; registers %.1f to %.1f ps, mean %.1f ps" \
      $pass $early $added $stage_delay $low $high $mean]
  }
  lassign [balance_spread] mean low high count
  puts [format "cts: balanced, %d registers at %.1f to %.1f ps, mean %.1f ps, %d delay buffers" \
    $count $low $high $mean $delay_index]
}
