# ------------------------------------------------------------------
# power_sources.tcl   Supply source points from the bump pads
# ------------------------------------------------------------------

# The block is fed from bumps on a 50 um grid per net, VSS 25 um east
# of VDD (pdn_grid.tcl). Each bump sits on an M9 pad of its own net.
# Sign-off is given points spread over each pad, so that the current
# enters as it would from the bump and not at one point.

read_db $::env(POWER_DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set bump_pitch  50.0
set rail_offset 25.0

proc boxes_on {net_name layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "power_sources: the database has no net $net_name"
  }
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $boxes
}

# ==================================================================
# Pads
# ==================================================================

# A pad is a slotted 16 um square on M9 (pdn_grid.tcl): three bars
# across five fingers. Its centre is that of its middle bar.
proc pad_centres {net_name} {
  set bars [dict create]
  foreach box [boxes_on $net_name M9] {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 > 15.9 && $y1 - $y0 < 2.0} {
      dict lappend bars [format %.3f [expr {($x0 + $x1) / 2.0}]] [expr {($y0 + $y1) / 2.0}]
    }
  }
  set centres {}
  dict for {x ys} $bars {
    set ys [lsort -real $ys]
    if {[llength $ys] % 3 != 0} {
      error "power_sources: $net_name pad bars at x $x do not come in threes: $ys"
    }
    foreach {low middle high} $ys {
      lappend centres [list $x $middle]
    }
  }
  return $centres
}

foreach net {VDD VSS} {
  set pads($net) [pad_centres $net]
  if {[llength $pads($net)] == 0} {
    error "power_sources: $net has no pad"
  }
  set fingers($net) [boxes_on $net M9]
}
if {[llength $pads(VDD)] != [llength $pads(VSS)]} {
  error "power_sources: [llength $pads(VDD)] VDD pads and [llength $pads(VSS)] VSS pads"
}

# Pads of one net stand on the bump pitch; a VSS pad stands half a
# pitch east of a VDD pad in the same row.
foreach net {VDD VSS} {
  foreach pad $pads($net) {
    lassign $pad x y
    foreach other $pads($net) {
      lassign $other ox oy
      foreach step [list [expr {abs($ox - $x)}] [expr {abs($oy - $y)}]] {
        set ratio [expr {$step / $bump_pitch}]
        if {abs($ratio - round($ratio)) > 0.0002} {
          error "power_sources: $net pads at $x,$y and $ox,$oy are off the $bump_pitch um grid"
        }
      }
    }
  }
}
lassign [lindex $pads(VDD) 0] vx vy
set found 0
foreach pad $pads(VSS) {
  lassign $pad sx sy
  if {abs($sy - $vy) < 0.001 && abs(abs($sx - $vx) - $rail_offset) < 0.001} {
    set found 1
  }
}
if {!$found} {
  error "power_sources: no VSS pad $rail_offset um beside the VDD pad at $vx,$vy"
}

# ==================================================================
# Source points
# ==================================================================

# Each pad's upright fingers are fed at the pad's middle and 4 um
# above and below it.
set output [open $::env(POWER_SOURCES) w]
puts $output "# ------------------------------------------------------------------"
puts $output "# power_sources.toml   Supply source points on the bump pads,"
puts $output "# written by flow/power_sources.tcl from the power grid database"
puts $output "# ------------------------------------------------------------------"
puts $output ""
puts $output "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach pad $pads($net) {
    lassign $pad x y
    set under 0
    foreach finger $fingers($net) {
      lassign $finger fx0 fy0 fx1 fy1
      set fx [expr {($fx0 + $fx1) / 2.0}]
      if {$fx1 - $fx0 > 2.01 || $fx < $x - 8.0 || $fx > $x + 8.0 || $fy0 > $y - 7.9 || $fy1 < $y + 7.9} {
        continue
      }
      incr under
      foreach dy {-4.0 0.0 4.0} {
        lappend points [format "  \[\"M9\", %8.3f, %8.3f\]," $fx [expr {$y + $dy}]]
      }
    }
    if {$under != 5} {
      error "power_sources: the $net pad at $x,$y stands on $under fingers, not 5"
    }
  }
  puts $output "sources.$net = \["
  puts $output [join $points "\n"]
  puts $output "\]"
  puts "power_sources: [llength $pads($net)] $net pads, [llength $points] points"
}
close $output
