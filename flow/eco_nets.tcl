# ------------------------------------------------------------------
# eco_nets.tcl   Procedures of the ECO round
# ------------------------------------------------------------------

# ==================================================================
# Clock network
# ==================================================================

# The nets of sig type CLOCK, and every net that a clock buffer,
# inverter or gate drives from one of them.
proc clock_nets {} {
  set found [dict create]
  set front {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend front $net
    }
  }
  while {[llength $front]} {
    set net   [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# Each clock net's pins, with the master and location of their cells.
proc clock_net_cells {nets} {
  set cells [dict create]
  foreach net $nets {
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set cells [$net getName] [lsort $members]
  }
  return $cells
}

# The round stops if any clock net has gained, lost, resized or moved
# a cell since the snapshot.
proc check_clock_nets {label cells} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name members} $cells {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict get [clock_net_cells [list $net]] $name] ne $members} {
      lappend changed $name
    }
  }
  if {[llength $changed]} {
    error "$label: [llength $changed] clock nets changed by the ECO: [lrange $changed 0 9]"
  }
  puts "$label: [dict size $cells] clock nets unchanged"
}

# ==================================================================
# Change list
# ==================================================================

# eco.tcl chooses its repairs with both corners loaded and writes them
# as a list, one change a line. eco_fast.tcl makes them again on the
# same database and parasitics in its own session, in the same order,
# so that every new cell lands where it landed in eco.tcl.
proc start_changes {} {
  set ::eco_changes {}
  set ::eco_masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
  }
}

proc record_resizes {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict get $::eco_masters $name] ne $master} {
      lappend ::eco_changes [list resize $name $master]
      dict set ::eco_masters $name $master
    }
  }
}

# A buffer or delay cell before the given load pins, at x and y in um.
# The resizer adds a number to the name, which the list records.
proc eco_insert {cell name loads x y} {
  record_resizes
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] \
                                     -location [list $x $y] -buffer_name $name -net_name ${name}_net]]
  lappend ::eco_changes [list insert $name $cell $loads $x $y [$buffer getName] [$buffer getLocation]]
  dict set ::eco_masters [$buffer getName] $cell
  return [$buffer getName]
}

proc write_changes {file} {
  record_resizes
  set channel [open $file w]
  foreach change $::eco_changes {
    puts $channel $change
  }
  close $channel
}

proc replay_changes {file} {
  set block [ord::get_db_block]
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  foreach line $lines {
    switch [lindex $line 0] {
      resize {
        lassign $line kind name master
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "eco: no cell $name to resize to $master"
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
      insert {
        lassign $line kind name cell loads x y made location
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] \
                                           -location [list $x $y] -buffer_name $name -net_name ${name}_net]]
        if {[$buffer getName] ne $made || [$buffer getLocation] ne $location} {
          error "eco: [$buffer getName] at [$buffer getLocation], where eco.tcl made $made at $location"
        }
      }
      default {
        error "eco: unknown change $line"
      }
    }
  }
  return [llength $lines]
}

# ==================================================================
# Hold
# ==================================================================

# Endpoints under the margin, worst first, over the given queries of
# find_timing_paths.
proc hold_misses {margin queries} {
  set worst [dict create]
  foreach query $queries {
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $margin {*}$query] {
      set name  [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
  }
  set misses {}
  dict for {name slack} $worst {
    lappend misses [list $name $slack]
  }
  return [lsort -real -index 1 $misses]
}

# The cell stands at its load's origin, so its output net is a short
# wire of its own.
proc add_delay_cell {cell pin_name name} {
  set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [sta::sta_to_db_inst [[get_pins $pin_name] instance]]
  lassign [$inst getLocation] x y
  eco_insert $cell $name [list $pin_name] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# ==================================================================
# Slew
# ==================================================================

# The nets with a pin over the slew limit. A clock net is left to the
# clock tree and named in the log.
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
  set data_nets {}
  foreach name [lsort -unique $nets] {
    if {[[sta::sta_to_db_net [get_nets $name]] isDoNotTouch]} {
      puts [format "eco: slew %s is a clock net, left (%.1f ps)" $name [net_worst_slew [get_nets $name]]]
    } else {
      lappend data_nets $name
    }
  }
  return $data_nets
}

proc net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  foreach bterm [[sta::sta_to_db_net $net] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set worst [expr {max($worst, [get_property [get_ports [$bterm getName]] slew_max])}]
    }
  }
  return $worst
}

# Cells of the driver's own function, whole drives only, LVT and SLVT,
# by area. A delay cell (HB) is not replaced, since its delay is what
# it is there for.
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
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ==================================================================
# Incremental route
# ==================================================================

# Nets to route again besides those of changed cells. A kept wire
# that runs along its own pin across the edge of a router worker makes
# the worker beyond the edge take the pin, and that worker finds none
# of the pin's access points inside its box (DRT-1231 on unchanged
# flops). Worker edges lie on gcell lines and shift from pass to pass,
# so every net whose kept wire runs along one of its pins, on the pin's
# layer, across any gcell line is taken up.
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
