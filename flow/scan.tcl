# ------------------------------------------------------------------
# scan.tcl   Scan flop swap and chain stitching by location
# ------------------------------------------------------------------

# Sourced by place.tcl once the cells have their global positions.

set block [ord::get_db_block]
set chain_count 8

# ==================================================================
# Swap every flop for its scan twin
# ==================================================================

# DFFHQNx1..3 and SDFHx1..3 share D, CLK and QN with the same function
# (QN = !D), so the swap leaves functional logic alone. The scan path
# SI to QN inverts as well, so every chain inverts once per flop; the
# chain list records that for the shift simulation.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {[string match ICG* $name]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $name -> drive vt]} {
    error "scan: [$inst getName] is a $name, which has no scan twin"
  }
  lappend flops [list $inst $drive $vt]
}

set swapped {}
foreach entry $flops {
  lassign $entry inst drive vt
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  $scan setOrient $orient
  $scan setLocation $x $y
  $scan setPlacementStatus PLACED
  lappend swapped $scan
}
puts "scan: [llength $swapped] flops swapped to SDFH"

# ==================================================================
# Stitch eight chains by location
# ==================================================================

# The flops are cut by x into eight strips of equal count, chain i in
# the i-th strip from the west. Each chain climbs the west half of its
# strip and comes back down the east half, in bands of four rows
# walked alternately east and west, so both ends lie near the scan
# ports on the south edge.
proc by_location {insts} {
  set entries {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend entries [list $inst $x $y]
  }
  return $entries
}

proc serpentine {entries upward} {
  set band [expr {round(4 * 0.270 * [[ord::get_db_block] getDefUnits])}]
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row_band [expr {$y / $band}]
    set key_x [expr {$row_band % 2 ? -$x : $x}]
    set key_y [expr {$upward ? $row_band : -$row_band}]
    lappend keyed [list $key_y $key_x $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set sorted [lsort -integer -index 1 [by_location $swapped]]
set total [llength $sorted]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set strip [lrange $sorted $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
  set half [expr {$length / 2}]
  set order [concat \
    [serpentine [lrange $strip 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $strip $half end] 0]]
  lappend chains $order
}

# ---- connect -----------------------------------------------------

# Every switching port needs a buffer of its own. scan_in had no load
# and scan_out was tied low, so both get one here, at their pins.
proc port_buffer {name bterm input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
}

set chain_file [open $::env(FLOW_DIR)/scan_chains.txt w]
puts $chain_file "# chain position instance (each flop inverts SI to QN)"
set chain 0
foreach order $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_port_$chain"]
    $scan_in connect $port_net
  }
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  port_buffer "scan_in_buffer_$chain" $scan_in $port_net $previous

  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $previous
    }
    incr position
    puts $chain_file "$chain $position [$inst getName]"
  }

  # The tie cell goes too once scan_out was all that it drove.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  $scan_out connect $port_net
  port_buffer "scan_out_buffer_$chain" $scan_out $previous $port_net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }

  puts "scan: chain $chain has [llength $order] flops"
  incr chain
}
close $chain_file
