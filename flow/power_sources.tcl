# ------------------------------------------------------------------
# power_sources.tcl   Supply bump sites from the power grid
# ------------------------------------------------------------------

# The block is fed from bumps on a 50 um grid, VDD and VSS offset by
# 25 um from each other. Each bump stands where an M8 strap and an M9
# strap of its own net cross, which pdn.tcl places every 50 um per net.

read_db $::env(POWER_DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set bump_pitch  50.0
set rail_offset 25.0

# ==================================================================
# Straps of the mesh
# ==================================================================

proc strap_centers {net_name layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "power_sources: the database has no net $net_name"
  }
  set centers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {$layer_name eq "M9"} {
        lappend centers [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
      } else {
        lappend centers [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
      }
    }
  }
  return [lsort -real -unique $centers]
}

foreach net {VDD VSS} {
  set columns($net) [strap_centers $net M9]
  set rows($net)    [strap_centers $net M8]
  if {[llength $columns($net)] < 2 || [llength $rows($net)] < 2} {
    error "power_sources: $net has [llength $columns($net)] M9 and [llength $rows($net)] M8 straps"
  }
}

# The grid must keep the bump pitch, and each net's straps must lie
# half a pitch from the other's, or a bump would miss its strap.
foreach net {VDD VSS} {
  foreach centers [list $columns($net) $rows($net)] {
    for {set index 1} {$index < [llength $centers]} {incr index} {
      set step [expr {[lindex $centers $index] - [lindex $centers [expr {$index - 1}]]}]
      if {abs($step - $bump_pitch) > 0.01} {
        error "power_sources: $net straps stand $step um apart, not $bump_pitch"
      }
    }
  }
}
foreach {first second} [list [lindex $columns(VDD) 0] [lindex $columns(VSS) 0] [lindex $rows(VDD) 0] [lindex $rows(VSS) 0]] {
  set offset [expr {abs($first - $second)}]
  if {abs($offset - $rail_offset) > 0.01} {
    error "power_sources: VDD and VSS straps are $offset um apart, not $rail_offset"
  }
}

# ==================================================================
# Bumps
# ==================================================================

set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

set output [open $::env(POWER_SOURCES) w]
puts $output "# ------------------------------------------------------------------"
puts $output "# power_sources.toml   Supply bumps, written by flow/power_sources.tcl"
puts $output "# ------------------------------------------------------------------"
puts $output ""
puts $output "\[power\]"
foreach net {VDD VSS} {
  set sites {}
  foreach y $rows($net) {
    foreach x $columns($net) {
      if {$x > $core_left && $x < $core_right && $y > $core_bottom && $y < $core_top} {
        lappend sites [format "  \[\"M9\", %7.3f, %7.3f\]," $x $y]
      }
    }
  }
  puts $output "sources.$net = \["
  puts $output [join $sites "\n"]
  puts $output "\]"
  puts "power_sources: [llength $sites] $net bumps"
}
close $output
