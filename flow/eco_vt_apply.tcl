# ------------------------------------------------------------------
# eco_vt_apply.tcl   The threshold swaps of eco_vt.tcl, made on the
#                    routed database
# ------------------------------------------------------------------

read_db $::env(FLOW_DIR)/5_3_eco.odb
set block [ord::get_db_block]

# A swap marks the cell's nets for the global router, which crashes
# (signal 11 in addDirtyNet) unless its incremental mode is started.
# The mode is never ended: ending it routes the marked nets again and
# takes up their detailed wires.
global_route -start_incremental

set swapped {}
set file [open $::env(FLOW_DIR)/5_4_vt_swaps.txt]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_vt_apply: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  lappend swapped $inst
}
close $file
puts "eco_vt_apply: [llength $swapped] cells swapped"

# The fillers that touch a swapped SLVT cell take its flavour, as
# filler placement would have chosen.
set refilled 0
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers $inst
  }
}
foreach inst $swapped {
  if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach other $fillers {
    set obox [$other getBBox]
    if {[$obox yMin] == [$box yMin] && ([$obox xMax] == [$box xMin] || [$obox xMin] == [$box xMax])} {
      set flavour [[ord::get_db] findMaster [regsub {_ASAP7_75t_L$} [[$other getMaster] getName] {_ASAP7_75t_SL}]]
      if {$flavour ne "NULL" && [[$other getMaster] getName] ne [$flavour getName]} {
        $other swapMaster $flavour
        incr refilled
      }
    }
  }
}
puts "eco_vt_apply: $refilled fillers beside swapped cells made SLVT"
check_placement -verbose

# No signal net may have lost its wires here. The check found 14 such
# nets in the first run of this stage, which made the swaps through
# the resizer.
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco_vt_apply: [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}

write_db $::env(FLOW_DIR)/5_4_vt.odb
