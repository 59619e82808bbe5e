# ------------------------------------------------------------------
# report_hold_buffers.tcl   Hold buffers by the pin they serve
# ------------------------------------------------------------------

set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : ""}]
if {![file isfile $database]} {
  error "report_hold_buffers: REPORT_DB names no database: '$database'"
}
read_db $database
set block [ord::get_db_block]

# ==================================================================
# Hold buffers
# ==================================================================

# Hold repair names its cells hold<N>, the ECO rounds' delay cells are
# hold_mend_<round>_<N>, and the shift-mode AXI repair adds
# shift_hold_<N>.
set name_kinds {
  repair  {^hold[0-9]+$}
  mend    {^hold_mend_[0-9]+_[0-9]+$}
  shift   {^shift_hold_[0-9]+$}
}

set buffers [dict create]
set by_kind [dict create repair 0 mend 0 shift 0]
set by_master [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {kind pattern} $name_kinds {
    if {[regexp $pattern $name]} {
      dict set buffers $name $inst
      dict incr by_kind $kind
      dict incr by_master [[$inst getMaster] getName]
      break
    }
  }
}
if {![dict size $buffers]} {
  error "report_hold_buffers: $database holds no hold buffers (hold<N>, hold_mend_<R>_<N>, shift_hold_<N>)"
}

# ==================================================================
# Endpoints
# ==================================================================

# Class of one driven pin: scan input, data input, macro input or
# other logic input.
proc pin_class {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
    if {$pin eq "SI" && [string match SDFH* [$master getName]]} {
      return scan
    }
    if {$pin eq "D"} {
      return data
    }
  }
  return logic
}

# Pins that a buffer drives in the end, through any further hold
# buffers, as a list of {class name iterm} entries.
proc endpoints_of {name} {
  global buffers endpoints
  if {[info exists endpoints($name)]} {
    return $endpoints($name)
  }
  set found {}
  set net [[[dict get $buffers $name] findITerm Y] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [[$iterm getInst] getName]
      if {[dict exists $buffers $sink]} {
        lappend found {*}[endpoints_of $sink]
      } else {
        lappend found [list [pin_class $iterm] "$sink/[[$iterm getMTerm] getName]" $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $bterm]
      }
    }
  }
  set endpoints($name) [lsort -unique $found]
  return $endpoints($name)
}

# ==================================================================
# Count by class
# ==================================================================

# A buffer whose chain ends on pins of several classes is counted in
# each of them, and once more as shared. The total counts it once.
set classes {scan data macro port logic}
foreach class [concat $classes unloaded shared] {
  set count($class) 0
  set served($class) [dict create]
}
set chain_heads 0
dict for {name inst} $buffers {
  set kinds {}
  foreach endpoint [endpoints_of $name] {
    lassign $endpoint class pin
    dict set served($class) $pin 1
    lappend kinds $class
  }
  set kinds [lsort -unique $kinds]
  foreach class $kinds {
    incr count($class)
  }
  if {![llength $kinds]} {
    incr count(unloaded)
  }
  if {[llength $kinds] > 1} {
    incr count(shared)
  }

  set head 1
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $buffers [[$iterm getInst] getName]]} {
      set head 0
    }
  }
  incr chain_heads $head
}

# ---- other logic inputs, followed further ------------------------

# Most logic inputs are repair buffers and inverters in front of flops
# and macros, so these are followed on to the pins they drive, and a
# scan enable (SE) is told apart from other logic.
proc beyond {iterm} {
  global beyond_of
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)} $master] || [$inst findITerm Y] eq "NULL"} {
    set class [pin_class $iterm]
    if {$class eq "logic" && [[$iterm getMTerm] getName] eq "SE" && [string match SDFH* $master]} {
      set class enable
    }
    return [list [list $class "[$inst getName]/[[$iterm getMTerm] getName]"]]
  }
  set name [$inst getName]
  if {![info exists beyond_of($name)]} {
    set found {}
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL"} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
          lappend found {*}[beyond $sink]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port [$bterm getName]]
        }
      }
    }
    set beyond_of($name) [lsort -unique $found]
  }
  return $beyond_of($name)
}

foreach class [concat $classes enable] {
  set further($class) 0
  set further_served($class) [dict create]
}
dict for {name inst} $buffers {
  set kinds {}
  foreach endpoint [endpoints_of $name] {
    lassign $endpoint class pin iterm
    if {$class ne "logic"} {
      continue
    }
    foreach final [beyond $iterm] {
      lassign $final final_class final_pin
      dict set further_served($final_class) $final_pin 1
      lappend kinds $final_class
    }
  }
  foreach class [lsort -unique $kinds] {
    incr further($class)
  }
}

# ==================================================================
# Standard cells
# ==================================================================

# Fillers, taps and macros are left out, as in the placer's count.
set cells 0
set area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# ==================================================================
# Report
# ==================================================================

set labels {
  scan     "scan input (SDFH SI)"
  data     "flop data input (D)"
  macro    "macro input"
  port     "output port"
  logic    "other logic input"
  unloaded "drives nothing"
}

set lines {}
lappend lines "Hold buffers of $database"
lappend lines ""
lappend lines [format "%-28s %9s %10s" class buffers endpoints]
foreach {class label} $labels {
  lappend lines [format "%-28s %9d %10d" $label $count($class) [dict size $served($class)]]
}
lappend lines [format "%-28s %9d" "shared (two classes or more)" $count(shared)]
lappend lines [format "%-28s %9d %10s" "hold buffers, each once" [dict size $buffers] ""]
lappend lines ""
lappend lines "A buffer whose chain ends on pins of several classes is counted in"
lappend lines "each class it serves and once under shared. Endpoints are the"
lappend lines "distinct pins of a class that some hold buffer drives in the end."
lappend lines ""
lappend lines "Other logic inputs, followed on through plain buffers and inverters:"
lappend lines ""
lappend lines [format "%-28s %9s %10s" class buffers endpoints]
foreach {class label} [concat [lrange $labels 0 end-2] {enable "scan enable (SDFH SE)"}] {
  lappend lines [format "%-28s %9d %10d" $label $further($class) [dict size $further_served($class)]]
}
lappend lines ""
lappend lines [format "%-28s %9d" "chains (first buffer)" $chain_heads]
dict for {kind number} $by_kind {
  lappend lines [format "%-28s %9d" "named as $kind" $number]
}
dict for {master number} $by_master {
  lappend lines [format "%-28s %9d" $master $number]
}
lappend lines ""
lappend lines [format "%-28s %9d" "standard cells" $cells]
lappend lines [format "%-28s %9.1f" "standard cell area (um2)" $area]

set text [join $lines "\n"]
puts $text
if {[info exists ::env(REPORT_OUT)]} {
  file mkdir [file dirname $::env(REPORT_OUT)]
  set out [open $::env(REPORT_OUT) w]
  puts $out $text
  close $out
}
