# ------------------------------------------------------------------
# floorplan_faults.tcl   Placed database with planted layout faults
# ------------------------------------------------------------------

# Writes FAULT_DB from PLACED_DB with one fault for each of the flow
# checks and the floorplan check to catch.

read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# ---- macro turned and pushed onto its neighbour, off the M4 grid ----

foreach inst [$block getInsts] {
  if {[string match *u_data_w1_b0.u_macro [$inst getName]]} {
    set turned $inst
  }
  if {[string match *u_data_w0_b1.u_macro [$inst getName]]} {
    set neighbour $inst
  }
}
lassign [$neighbour getLocation] x y
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setLocation [expr {$x + 5000}] [expr {$y - 10}]
$turned setPlacementStatus FIRM

# ---- L2 pin moved to the west edge ----------------------------------

set pin [lindex [[$block findBTerm "l2_rx_data\[5\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 80000 $width [expr {80000 + $height}]

# ---- two flops taken out of a scan chain ----------------------------

proc next_flop {flop} {
  if {$flop eq "NULL" || [[$flop findITerm QN] getNet] eq "NULL"} {
    return NULL
  }
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [next_flop [next_flop [next_flop $inst]]] ne "NULL"} {
    set first $inst
    break
  }
}
set skipped [next_flop [next_flop $first]]
[[next_flop $skipped] findITerm SI] connect [[$first findITerm QN] getNet]

# ---- standard cell cut off its supply --------------------------------

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(FAULT_DB)
