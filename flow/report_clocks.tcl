# ------------------------------------------------------------------
# report_clocks.tcl   Register clock arrival spread and port registers
# ------------------------------------------------------------------

# An empty variable counts as unset, as make passes them.
foreach variable {REPORT_CORNER REPORT_SPEF} {
  if {[info exists ::env($variable)] && $::env($variable) eq ""} {
    unset ::env($variable)
  }
}
foreach variable {REPORT_DB REPORT_SPEF} {
  if {[info exists ::env($variable)] && ![file isfile $::env($variable)]} {
    error "report_clocks: $variable names no file: $::env($variable)"
  }
}
if {![info exists ::env(REPORT_DB)]} {
  error "report_clocks: REPORT_DB is not set"
}

# The spread is taken at both corners with axi_clk deleted. Port
# registers are taken one corner a session (REPORT_CORNER), with
# axi_clk kept, because in a session of two corners a generated clock
# takes one corner's latency at both.
set report_corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : ""}]
if {$report_corner ni {"" slow fast}} {
  error "report_clocks: REPORT_CORNER must be slow or fast, not $report_corner"
}

# ==================================================================
# Design, constraints and wires
# ==================================================================

# The SDC is read as before the tree, so its port budgets carry no
# reference pin. OpenSTA crashes later when an input delay with a
# reference pin goes with a deleted clock, and the budgets take no
# part in the arrivals reported here. The wires are read after it.
set stage_input      $::env(REPORT_DB)
set clock_tree_built 0
if {$report_corner ne ""} {
  set stage_corners [list $report_corner]
}
source $::env(FLOW_SCRIPTS)/corners.tcl
set block [ord::get_db_block]

if {$report_corner eq ""} {
  delete_generated_clock [get_clocks axi_clk]
}
set_propagated_clock [all_clocks]

# Without a SPEF, a database that holds a global route is estimated
# on it. On release 1.0's global route that estimate repeats the
# stage's own setup figure (-16.5 ps at the slow corner).
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    set guided 1
    break
  }
}
if {[info exists ::env(REPORT_SPEF)]} {
  foreach corner $stage_corners {
    read_spef -corner $corner $::env(REPORT_SPEF)
  }
  set wires "extracted, $::env(REPORT_SPEF)"
} elseif {$guided} {
  estimate_parasitics -global_routing
  set wires "global route estimate"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}
sta::worst_slack_cmd max

# ==================================================================
# Clock pins
# ==================================================================

# A database whose clock port drives registers directly has no tree,
# and its arrivals would mean nothing.
set tree_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr tree_buffers
    }
  }
}
if {!$tree_buffers} {
  error "report_clocks: $::env(REPORT_DB) has no clock tree buffers"
}

# Flip-flops from the timer. The clock gates and the memory clock
# pins are taken from the database: the timer counts neither the
# gates nor the register file's write clock among the registers.
set flop_pins {}
foreach pin [all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend flop_pins $pin
  }
}
if {![llength $flop_pins]} {
  error "report_clocks: no register clock pins in $::env(REPORT_DB)"
}

set gate_pins  {}
set macro_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gate_pins [sta::find_pin [$inst getName]/CLK]
  } elseif {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend macro_pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}

# Arrivals of a pin's active edge at each corner, in ps, as the SDC's
# mean measure takes them (midway between early and late).
proc arrivals_of {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  set found {}
  dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
    dict for {corner time} $corners {
      dict set found $clock $corner [expr {1e12 * $time}]
    }
  }
  return $found
}

proc statistics {values} {
  set count [llength $values]
  if {!$count} {
    return [list 0 0.0 0.0 0.0 0.0]
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count $low $high [expr {$high - $low}] $mean]
}

# The clock gates between a pin and the clock port, found by walking
# up through the tree's buffers and inverters.
proc gates_above {net} {
  global gates_of
  set name [$net getName]
  if {[info exists gates_of($name)]} {
    return $gates_of($name)
  }
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gates [concat [list [$driver getName]] [gates_above [[$driver findITerm CLK] getNet]]]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set gates [gates_above [[$driver findITerm A] getNet]]
    }
  }
  set gates_of($name) $gates
  return $gates
}

set lines {}
proc line {args} {
  lappend ::lines [format {*}$args]
}

# ==================================================================
# Spread at both corners
# ==================================================================

if {$report_corner eq ""} {

  # ---- branch of each register ----------------------------------

  set axi_gate ""
  foreach inst [$block getInsts] {
    if {[string match *u_axi_clock*u_gate*u_icg [$inst getName]]} {
      set axi_gate [$inst getName]
    }
  }
  if {$axi_gate eq ""} {
    error "report_clocks: no AXI clock gate (u_axi_clock.u_gate.u_icg)"
  }

  set branch_of [dict create]
  foreach pin $flop_pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set gates [gates_above $net]
    if {$axi_gate in $gates} {
      dict set branch_of $pin axi
    } elseif {[llength $gates]} {
      dict set branch_of $pin gated
    } else {
      dict set branch_of $pin ungated
    }
  }

  # ---- arrivals -------------------------------------------------

  set flop_arrivals [dict create]
  set missing 0
  foreach pin $flop_pins {
    set times [arrivals_of $pin]
    if {![dict exists $times core_clk]} {
      incr missing
      continue
    }
    dict set flop_arrivals [get_full_name $pin] [dict get $times core_clk]
  }
  if {![dict size $flop_arrivals]} {
    error "report_clocks: core_clk reaches no register clock pin"
  }

  line "Register clock arrival of %s" $::env(REPORT_DB)
  line "Wires: %s. axi_clk deleted, so the AXI registers are timed as core_clk through %s." $wires $axi_gate
  line "Arrival is the active edge's latency midway between early and late, in ps."
  line ""
  line "%d flip-flop clock pins, %d clock gates and %d memory clock pins; %d flip-flops without core_clk." \
    [llength $flop_pins] [llength $gate_pins] [llength $macro_pins] $missing

  foreach corner {slow fast} {
    set values {}
    set ranked {}
    set by_branch [dict create gated {} ungated {} axi {}]
    foreach pin $flop_pins {
      set name [get_full_name $pin]
      if {![dict exists $flop_arrivals $name $corner]} {
        continue
      }
      set time [dict get $flop_arrivals $name $corner]
      lappend values $time
      lappend ranked [list $name $time]
      dict lappend by_branch [dict get $branch_of $pin] $time
    }
    lassign [statistics $values] count low high spread mean
    set mean_of($corner) $mean
    set ranked [lsort -real -index 1 $ranked]

    line ""
    line "==== %s corner ====" $corner
    line ""
    line "%-24s %8s %8s %8s %8s %8s" "" pins min max spread mean
    line "%-24s %8d %8.1f %8.1f %8.1f %8.1f" "flip-flops" $count $low $high $spread $mean
    foreach {branch label} {gated "behind a clock gate" ungated "ungated tree" axi "AXI, through its gate"} {
      lassign [statistics [dict get $by_branch $branch]] count low high spread mean
      line "%-24s %8d %8.1f %8.1f %8.1f %8.1f" $label $count $low $high $spread $mean
    }
    lassign [statistics [concat [dict get $by_branch gated] [dict get $by_branch ungated]]] count low high spread mean
    line "%-24s %8d %8.1f %8.1f %8.1f %8.1f" "all but AXI" $count $low $high $spread $mean

    set gate_values {}
    foreach pin $gate_pins {
      set times [arrivals_of $pin]
      if {[dict exists $times core_clk $corner]} {
        lappend gate_values [dict get $times core_clk $corner]
      }
    }
    lassign [statistics $gate_values] count low high spread mean
    line "%-24s %8d %8.1f %8.1f %8.1f %8.1f" "clock gates (CLK)" $count $low $high $spread $mean

    line ""
    line "Earliest flip-flops:"
    foreach entry [lrange $ranked 0 9] {
      line "  %-64s %8.1f" {*}$entry
    }
    line "Latest flip-flops:"
    foreach entry [lreverse [lrange $ranked end-9 end]] {
      line "  %-64s %8.1f" {*}$entry
    }

    line ""
    line "Memory clock pins against the flip-flop mean of %.1f ps:" $mean_of($corner)
    foreach pin $macro_pins {
      set times [arrivals_of $pin]
      if {![dict exists $times core_clk $corner]} {
        line "  %-40s %8s" [get_full_name $pin] "no clock"
        continue
      }
      set time [dict get $times core_clk $corner]
      line "  %-40s %8.1f %+8.1f" [get_full_name $pin] $time [expr {$time - $mean_of($corner)}]
    }

    line ""
    line "Worst clock pin slew:"
    set scenes [sta::find_scenes $corner]
    foreach {group pins} [list "flip-flops" $flop_pins "clock gates" $gate_pins "memories" $macro_pins] {
      set worst 0.0
      set worst_pin ""
      foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
          set slew [$vertex slew_scenes_string $edge $scenes max 0 3]
          if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
          }
        }
      }
      line "  %-12s %6.1f ps  %s" $group $worst $worst_pin
    }
  }

# ==================================================================
# Port registers at one corner
# ==================================================================

} else {

  # A port register is a flip-flop whose D or SI pin lies in the
  # timing fanout of a data input port, or whose clock pin starts a
  # path to an output port, in functional mode. The search stops at
  # constant pins, so scan_en at 0 reaches nothing. The SI pins count
  # since each chain's first flop is timed from its scan input port in
  # every mode: release-b3's sign-off failed on such a flop
  # (u_store_pipe.s2_checked_qw[102]), which this report left out while
  # it counted D pins alone (1,634 registers of core_clk against
  # sign-off's 1,641). Clock gates whose enable comes from a port are
  # not counted: they are no register clock pins.
  set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
  set clock_pin_of [dict create]
  foreach pin $flop_pins {
    dict set clock_pin_of [get_full_name [$pin instance]] $pin
  }

  set port_pins [dict create]
  foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    set instance [get_full_name [$pin instance]]
    if {[dict exists $clock_pin_of $instance] && [get_property $pin lib_pin_name] in {D SI}} {
      dict set port_pins [dict get $clock_pin_of $instance] input 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    set instance [get_full_name [$pin instance]]
    if {[dict exists $clock_pin_of $instance]} {
      dict set port_pins [dict get $clock_pin_of $instance] output 1
    }
  }
  if {![dict size $port_pins]} {
    error "report_clocks: no flip-flop on a port path"
  }
  # The list itself, one pin a line with its sides, where asked for.
  if {[info exists ::env(REPORT_PORT_LIST)]} {
    set out [open $::env(REPORT_PORT_LIST) w]
    dict for {pin sides} $port_pins {
      puts $out "[get_full_name $pin] [join [lsort [dict keys $sides]] ,]"
    }
    close $out
  }

  line "Port registers of %s at the %s corner" $::env(REPORT_DB) $report_corner
  line "Wires: %s. axi_clk as the SDC defines it, one corner in the session." $wires
  line ""
  line "A port register is a flip-flop whose D or SI pin is in the timing fanout of a"
  line "data input port (all but clk), or whose clock pin starts a path to an output"
  line "port, with scan_en held at 0. Clock gates are not counted."
  line ""
  line "%-9s %8s %9s %9s %9s %9s  %s" clock registers mean worst limit over "worst pin"

  foreach clock [all_clocks] {
    set name [get_name $clock]
    set limit [expr {0.05 * [get_property $clock period]}]
    set means [lindex [::clock_arrival::measure $name] 2]
    if {![dict exists $means $report_corner]} {
      line "%-9s no propagated arrivals" $name
      continue
    }
    set mean [expr {1e12 * [dict get $means $report_corner]}]
    set count 0
    set over 0
    set worst 0.0
    set worst_pin ""
    dict for {pin sides} $port_pins {
      set times [arrivals_of $pin]
      if {![dict exists $times $name $report_corner]} {
        continue
      }
      incr count
      set offset [expr {[dict get $times $name $report_corner] - $mean}]
      if {abs($offset) > $limit} {
        incr over
      }
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin "[get_full_name $pin] ([join [dict keys $sides] " and "])"
      }
    }
    line "%-9s %8d %9.1f %+9.1f %9.1f %9d  %s" $name $count $mean $worst $limit $over $worst_pin
  }
}

# ==================================================================
# Output
# ==================================================================

set text [join $lines "\n"]
puts $text
if {[info exists ::env(REPORT_OUT)]} {
  file mkdir [file dirname $::env(REPORT_OUT)]
  set out [open $::env(REPORT_OUT) w]
  puts $out $text
  close $out
}
