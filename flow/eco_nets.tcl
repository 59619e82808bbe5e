# ------------------------------------------------------------------
# eco_nets.tcl   Procedures of the second ECO round (eco2.tcl)
# ------------------------------------------------------------------

# mend_hold and boundary_nets are the procedures of the first round
# (eco.tcl), which keeps its own copies so that its stage, and the
# routed database it made, are not redone for this file.

# Endpoints that the hold repair leaves (RSZ-0064) get a delay cell in
# front of their pin, where setup allows it. The paths between
# core_clk and axi_clk are left out, as in repair_hold.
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

# Nets to route again besides those of changed cells: see eco.tcl.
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


# ---- slew ----------------------------------------------------------

# The nets with a pin over the slew limit, from the timer's report.
proc slew_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      lappend nets [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
    }
  }
  return [lsort -unique $nets]
}

proc net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Cells of the driver's own function, whole drives only, LVT and SLVT,
# by area. A delay cell (HB) is not replaced: its delay is what it is
# there for.
proc driver_sizes {lib_cell} {
  if {![regexp {^([A-Za-z0-9]+?)x[0-9]+f?_ASAP7_75t_[A-Z]+$} [get_name $lib_cell] -> family]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_*] {
    set name [get_name $cell]
    if {[regexp "^${family}x\[0-9\]+f?_ASAP7_75t_S?L\$" $name]} {
      lappend sizes [list [get_property $cell area] $name]
    }
  }
  return [lsort -unique -real -index 0 $sizes]
}

proc pin_location {pin} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[$pin is_top_level_port]} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
    return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
