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
# same database in its own session. The list is the difference between
# the netlist at start_changes and at write_changes, so that it holds
# whatever the resizer made: buffers, clones, resized and moved cells,
# and the pins that they took over. Its lines, in this order:
#   net    NAME SIGTYPE             a new net
#   inst   NAME MASTER X Y ORIENT   a new cell, placed at X Y (dbu)
#   resize NAME MASTER              a cell of another master
#   move   NAME X Y ORIENT          a cell at another place
#   pin    CELL PIN NET             a pin on another net ("" for none)
#   port   NAME NET                 a port on another net
#   remove_inst NAME, remove_net NAME
#   digest MD5                      of the whole netlist after them
# The digest is the last line. eco_fast.tcl stops unless its netlist
# after the changes has the same, so a list that misses a change of
# eco.tcl's session, or a line that does not do what it says, fails.
proc netlist_snapshot {} {
  set block [ord::get_db_block]
  set insts [dict create]
  foreach inst [$block getInsts] {
    set pins [dict create]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      dict set pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [$net getSigType]
    }
  }
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    dict set ports [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list $insts $nets $ports]
}

# MD5 of a snapshot, over its cells, nets and ports in name order.
proc netlist_digest {snapshot} {
  lassign $snapshot insts nets ports
  set text {}
  foreach name [lsort [dict keys $insts]] {
    lassign [dict get $insts $name] master location orient pins
    set sorted {}
    foreach pin [lsort [dict keys $pins]] {
      lappend sorted $pin [dict get $pins $pin]
    }
    append text [list inst $name $master $location $orient $sorted] "\n"
  }
  foreach name [lsort [dict keys $nets]] {
    append text [list net $name [dict get $nets $name]] "\n"
  }
  foreach name [lsort [dict keys $ports]] {
    append text [list port $name [dict get $ports $name]] "\n"
  }
  return [lindex [exec md5sum << $text] 0]
}

proc start_changes {} {
  set ::eco_snapshot [netlist_snapshot]
  set ::eco_masters [dict create]
  dict for {name cell} [lindex $::eco_snapshot 0] {
    dict set ::eco_masters $name [lindex $cell 0]
  }
}

# The lines that turn snapshot old into snapshot new.
proc netlist_changes {old new} {
  lassign $old old_insts old_nets old_ports
  lassign $new new_insts new_nets new_ports
  set lines {}
  foreach name [lsort [dict keys $new_nets]] {
    if {![dict exists $old_nets $name]} {
      lappend lines [list net $name [dict get $new_nets $name]]
    }
  }
  set pins {}
  foreach name [lsort [dict keys $new_insts]] {
    lassign [dict get $new_insts $name] master location orient new_pins
    if {![dict exists $old_insts $name]} {
      lappend lines [list inst $name $master {*}$location $orient]
      set old_pins [dict create]
    } else {
      lassign [dict get $old_insts $name] old_master old_location old_orient old_pins
      if {$master ne $old_master} {
        lappend lines [list resize $name $master]
      }
      if {$location ne $old_location || $orient ne $old_orient} {
        lappend lines [list move $name {*}$location $orient]
      }
    }
    foreach pin [lsort [dict keys $new_pins]] {
      set net [dict get $new_pins $pin]
      set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
      if {$net ne $old_net} {
        lappend pins [list pin $name $pin $net]
      }
    }
    foreach pin [lsort [dict keys $old_pins]] {
      if {![dict exists $new_pins $pin] && [dict get $old_pins $pin] ne ""} {
        lappend pins [list pin $name $pin ""]
      }
    }
  }
  lappend lines {*}$pins
  foreach name [lsort [dict keys $new_ports]] {
    set old_net [expr {[dict exists $old_ports $name] ? [dict get $old_ports $name] : ""}]
    if {[dict get $new_ports $name] ne $old_net} {
      lappend lines [list port $name [dict get $new_ports $name]]
    }
  }
  foreach name [lsort [dict keys $old_insts]] {
    if {![dict exists $new_insts $name]} {
      lappend lines [list remove_inst $name]
    }
  }
  foreach name [lsort [dict keys $old_nets]] {
    if {![dict exists $new_nets $name]} {
      lappend lines [list remove_net $name]
    }
  }
  return $lines
}

# A buffer or delay cell before the given load pins, at x and y in um.
proc eco_insert {cell name loads x y} {
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] \
                                     -location [list $x $y] -buffer_name $name -net_name ${name}_net]]
  return [$buffer getName]
}

proc write_changes {file} {
  set now   [netlist_snapshot]
  set lines [netlist_changes $::eco_snapshot $now]
  set channel [open $file w]
  foreach line $lines {
    puts $channel $line
  }
  puts $channel [list digest [netlist_digest $now]]
  close $channel
  return [llength $lines]
}

# Makes the changes of the file, checks that the netlist then differs
# from the one before by exactly those lines, and returns the nets that
# gained or lost a pin, whose wires no longer fit them.
proc replay_changes {file} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  set lines [split $text "\n"]
  if {[llength [lindex $lines end]] != 2 || [lindex $lines end 0] ne "digest"} {
    error "eco: $file: the last line is not the digest of the netlist"
  }
  set digest [lindex $lines end 1]
  set lines  [lrange $lines 0 end-1]
  set before [netlist_snapshot]
  set touched [dict create]
  set number 0
  foreach line $lines {
    incr number
    if {[catch {llength $line}]} {
      error "eco: $file:$number: not a list: $line"
    }
    set kind [lindex $line 0]
    set sizes {net 3 inst 6 resize 3 move 5 pin 4 port 3 remove_inst 2 remove_net 2}
    if {![dict exists $sizes $kind] || [llength $line] != [dict get $sizes $kind]} {
      error "eco: $file:$number: unknown change: $line"
    }
    switch $kind {
      net {
        lassign $line kind name sigtype
        if {[$block findNet $name] ne "NULL"} {
          error "eco: $file:$number: net $name exists already"
        }
        set net [odb::dbNet_create $block $name]
        $net setSigType $sigtype
      }
      inst {
        lassign $line kind name master x y orient
        set db_master [$db findMaster $master]
        if {$db_master eq "NULL" || [$block findInst $name] ne "NULL"} {
          error "eco: $file:$number: cannot make $name of $master"
        }
        set inst [odb::dbInst_create $block $db_master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      resize {
        lassign $line kind name master
        set inst [$block findInst $name]
        set db_master [$db findMaster $master]
        if {$inst eq "NULL" || $db_master eq "NULL"} {
          error "eco: $file:$number: cannot resize $name to $master"
        }
        $inst swapMaster $db_master
      }
      move {
        lassign $line kind name x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "eco: $file:$number: no cell $name to move"
        }
        $inst setOrient $orient
        $inst setLocation $x $y
      }
      pin {
        lassign $line kind name pin net_name
        set inst [$block findInst $name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
        if {$iterm eq "NULL"} {
          error "eco: $file:$number: no pin $name/$pin"
        }
        if {[$iterm getNet] ne "NULL"} {
          dict set touched [[$iterm getNet] getName] 1
          $iterm disconnect
        }
        if {$net_name ne ""} {
          set net [$block findNet $net_name]
          if {$net eq "NULL"} {
            error "eco: $file:$number: no net $net_name for $name/$pin"
          }
          $iterm connect $net
          dict set touched $net_name 1
        }
      }
      port {
        lassign $line kind name net_name
        set bterm [$block findBTerm $name]
        set net [$block findNet $net_name]
        if {$bterm eq "NULL" || $net eq "NULL"} {
          error "eco: $file:$number: cannot put port $name on $net_name"
        }
        dict set touched [[$bterm getNet] getName] 1
        $bterm connect $net
        dict set touched $net_name 1
      }
      remove_inst {
        set inst [$block findInst [lindex $line 1]]
        if {$inst eq "NULL"} {
          error "eco: $file:$number: no cell [lindex $line 1] to remove"
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] 1
          }
        }
        odb::dbInst_destroy $inst
      }
      remove_net {
        set net [$block findNet [lindex $line 1]]
        if {$net eq "NULL"} {
          error "eco: $file:$number: no net [lindex $line 1] to remove"
        }
        dict unset touched [lindex $line 1]
        odb::dbNet_destroy $net
      }
    }
  }
  set made [netlist_changes $before [netlist_snapshot]]
  set differ [expr {[llength $made] != [llength $lines]}]
  set shown 0
  foreach a $lines b $made {
    if {[lrange $a 0 end] ne [lrange $b 0 end]} {
      set differ 1
      if {$shown < 5} {
        puts "eco: listed '$a', made '$b'"
        incr shown
      }
    }
  }
  if {$differ} {
    error "eco: the netlist after $file differs from its list ([llength $lines] lines listed, [llength $made] made)"
  }
  set made_digest [netlist_digest [netlist_snapshot]]
  if {$made_digest ne $digest} {
    error "eco: the netlist after $file has digest $made_digest, where the session that wrote it had $digest"
  }
  set nets {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return [list [llength $lines] $nets]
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
