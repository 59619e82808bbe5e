# ------------------------------------------------------------------
# scan_order.tcl   Scan chains stitched again after the clock tree
# ------------------------------------------------------------------

# Sourced by cts.tcl once the tree is balanced, with axi_clk deleted,
# so every register is timed as core_clk. The chains of place.tcl
# were stitched by location before any tree existed, and a chain
# crossed branches freely. Here the flops of one leaf buffer are
# neighbours, and a step from one leaf to the next goes from the later
# arrival at the fast corner, where hold is checked, to the earlier.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set chain_count 8

# ==================================================================
# Leaves and their flops
# ==================================================================

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set leaf_flops [dict create]
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  dict lappend leaf_flops [$net getName] $inst
}

# Each leaf with its centre and its mean arrival at the fast corner.
set leaves {}
dict for {name members} $leaf_flops {
  set xs {}
  set ys {}
  set arrivals {}
  foreach inst $members {
    lassign [center_of [$inst findITerm CLK]] x y
    lappend xs $x
    lappend ys $y
    lappend arrivals [corner_latency "[$inst getName]/CLK" fast]
  }
  set count [llength $members]
  lappend leaves [list $name [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
    [expr {[tcl::mathop::+ {*}$arrivals] / $count}] $members]
}
puts "scan_order: [llength $flops] flops on [llength $leaves] leaves"

# ==================================================================
# Eight chains
# ==================================================================

# Leaves are dealt to the chains from west to east, so chain i keeps
# the i-th strip as before. A leaf at a chain boundary is cut, its
# western flops going to the western chain, to keep the chains equal
# within one flop.
set leaf_of [dict create]
set dealt {}
foreach leaf [lsort -real -index 1 $leaves] {
  lassign $leaf name x y arrival members
  dict set leaf_of $name $leaf
  set keyed [lmap inst $members {list [lindex [$inst getLocation] 0] $inst}]
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend dealt [list $name [lindex $entry 1]]
  }
}

set total [llength $dealt]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set parts [dict create]
  foreach entry [lrange $dealt $start [expr {$start + $length - 1}]] {
    dict lappend parts [lindex $entry 0] [lindex $entry 1]
  }
  set start [expr {$start + $length}]
  lappend chains $parts
}

# ==================================================================
# Order within a chain
# ==================================================================

# A chain climbs the west half of its strip and comes back down the
# east half, so both ends lie near the scan ports on the south edge.
# Each half is cut into bands of about six leaves. Within a band the
# leaves go from the latest arrival at the fast corner to the
# earliest, so the only steps towards a later clock are those from one
# band to the next.
proc order_band {band} {
  return [lsort -real -decreasing -index 3 $band]
}

proc order_half {parts upward} {
  set sorted [lsort -real -index 2 $parts]
  if {!$upward} {
    set sorted [lreverse $sorted]
  }
  set band_count [expr {max(1, round([llength $sorted] / 6.0))}]
  set size [expr {double([llength $sorted]) / $band_count}]
  set ordered {}
  for {set band 0} {$band < $band_count} {incr band} {
    set first [expr {round($band * $size)}]
    set last  [expr {round(($band + 1) * $size) - 1}]
    foreach part [order_band [lrange $sorted $first $last]] {
      lassign $part name x y arrival members
      set keyed [lmap inst $members {list [lindex [$inst getLocation] 1] $inst}]
      set keyed [lsort -integer -index 0 $keyed]
      if {!$upward} {
        set keyed [lreverse $keyed]
      }
      lappend ordered {*}[lmap entry $keyed {lindex $entry 1}]
    }
  }
  return $ordered
}

set orders {}
foreach parts $chains {
  set entries {}
  dict for {name members} $parts {
    lassign [dict get $leaf_of $name] name x y arrival
    lappend entries [list $name $x $y $arrival $members]
  }
  set xs [lsort -real [lmap entry $entries {lindex $entry 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach entry $entries {
    if {[lindex $entry 1] < $middle} {
      lappend west $entry
    } else {
      lappend east $entry
    }
  }
  lappend orders [concat [order_half $west 1] [order_half $east 0]]
}

# ==================================================================
# Stitch
# ==================================================================

foreach inst $flops {
  [$inst findITerm SI] disconnect
}

set chain_file [open $::env(FLOW_DIR)/scan_chains_cts.txt w]
puts $chain_file "# chain position instance (each flop inverts SI to QN)"
set later_steps 0
set worst_step 0.0
set length_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [$block findNet "scan_in_buffered_$chain"]
  if {$previous eq "NULL"} {
    error "scan_order: no net scan_in_buffered_$chain"
  }
  set previous_inst ""
  set position 0
  foreach inst [lindex $orders $chain] {
    [$inst findITerm SI] connect $previous
    if {$previous_inst ne "" && [[$inst findITerm CLK] getNet] ne [[$previous_inst findITerm CLK] getNet]} {
      set step [expr {[corner_latency "[$inst getName]/CLK" fast] - [corner_latency "[$previous_inst getName]/CLK" fast]}]
      if {$step > 2.0} {
        incr later_steps
        set worst_step [expr {max($worst_step, $step)}]
      }
    }
    if {$previous_inst ne ""} {
      lassign [$inst getLocation] x y
      lassign [$previous_inst getLocation] from_x from_y
      incr length_total [expr {abs($x - $from_x) + abs($y - $from_y)}]
    }
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_order_${chain}_$position"]
      $output connect $previous
    }
    set previous_inst $inst
    incr position
    puts $chain_file "$chain $position [$inst getName]"
  }

  set scan_out_input [[$block findInst "scan_out_buffer_$chain"] findITerm A]
  $scan_out_input disconnect
  $scan_out_input connect $previous
  puts "scan_order: chain $chain has $position flops"
}
close $chain_file

# Nets that only carried a scan path and lost it.
set removed 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 &&
      ([string match scan_chain_* [$net getName]] || [string match scan_order_* [$net getName]])} {
    [lindex [$net getITerms] 0] disconnect
    odb::dbNet_destroy $net
    incr removed
  }
}
puts [format "scan_order: %d steps to a later leaf (over 2 ps), worst %.1f ps at the fast corner; %.0f um of scan wire between flops; %d idle nets removed" \
  $later_steps $worst_step [expr {double($length_total) / $dbu}] $removed]
