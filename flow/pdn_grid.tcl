# ------------------------------------------------------------------
# pdn_grid.tcl   Power grid from the rails to the bump pads
# ------------------------------------------------------------------

# Sourced by pdn.tcl on the floorplan. The grid and its sizing are
# derived in the specification, section 7.4.
#
# The block is fed from bumps: 20 for VDD and 20 for VSS, on a 50 um
# grid per net with VSS 25 um to the east of VDD, in four rows. Each
# bump lands on a 16 x 16 um M9 pad over the M9 straps of its own net.
# M8 and M9 carry only the supply, so their tracks are spent on it.
# The kit allows M8 and M9 wires no wider than 2 um, so each strap is
# a bundle of 2 um fingers 2.2 um apart (pdngen drops a finger that
# stands 2.0 um or less from the next one of its net, though the deck
# allows 1.0 um).

# ==================================================================
# Plan
# ==================================================================

# Bump columns, east to west, alternate VDD and VSS every 25 um; the
# first is VDD. The ten columns are centred on the die.
set bump_pitch    50.0
set bump_offset   25.0
set bump_columns  10
set bump_rows     4
set bump_row_y0   15.72
set pad_size      16.0

# M9: one bundle of three fingers under each bump column.
if {[info exists ::env(PDN_M9F)]} { set m9_fingers $::env(PDN_M9F) } else { set m9_fingers {-4.2 0.0 4.2} }
# M8: bundles of three fingers, VDD and VSS alternating every 12.5 um,
# so that no M7 strap runs more than about 8 um to its M8 bundle.
if {[info exists ::env(PDN_M8F)]} { set m8_fingers $::env(PDN_M8F) } else { set m8_fingers {-4.2 0.0 4.2} }
set m8_vdd_y0        8.0
set m8_net_pitch     25.0

set finger_width     2.0

# ==================================================================
# Supplies
# ==================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set pdn_block [ord::get_db_block]
set pdn_dbu   [$pdn_block getDefUnits]
set pdn_die   [$pdn_block getDieArea]
set pdn_core  [$pdn_block getCoreArea]
set die_width [expr {double([$pdn_die xMax] - [$pdn_die xMin]) / $pdn_dbu}]
set core_x0   [expr {double([$pdn_core xMin]) / $pdn_dbu}]
set core_y0   [expr {double([$pdn_core yMin]) / $pdn_dbu}]

set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_offset) / 2.0}]

# ==================================================================
# Core grid
# ==================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

# ---- rails -------------------------------------------------------

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# ---- straps over the cells and across the macro pins -------------

add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.480 -pitch 10.80 -offset 2.000

# ---- mesh --------------------------------------------------------

# Offsets count from the core's lower left corner to a finger's
# centre; each call draws one finger of every VDD bundle and, one net
# pitch later, of every VSS bundle.
foreach finger $m8_fingers {
  set centre [expr {$m8_vdd_y0 + $finger - $core_y0}]
  add_pdn_stripe -grid core -layer M8 -width $finger_width -starts_with POWER \
    -spacing [expr {$m8_net_pitch / 2.0 - $finger_width}] -pitch $m8_net_pitch -offset $centre
}
foreach finger $m9_fingers {
  set centre [expr {$bump_x0 + $finger - $core_x0}]
  add_pdn_stripe -grid core -layer M9 -width $finger_width -starts_with POWER \
    -spacing [expr {$bump_offset - $finger_width}] -pitch $bump_pitch -offset $centre
}

# ---- vias --------------------------------------------------------

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen packs V6 and V8 arrays tighter than the rule deck allows (45
# and 57 nm between cuts), so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==================================================================
# Macros
# ==================================================================

# Every memory has its supply pins as M4 bars across its width. The M5
# straps of the core grid pass over them and take them down.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid macros -layers {M4 M5}

# The 8.4 um wide memories (register file and undo log) sit under one
# M7 strap and one or two M5 straps per net, and their whole current
# then passes a few small via arrays. They get straps of their own,
# four times as dense on M5 and M7 and twice on M6.
define_pdn_grid -name narrow_macros -macro -voltage_domains CORE -halo {2.16 2.16 2.16 2.16} \
  -cells {fakeregfile_64x64 fakeram7_256x32}
add_pdn_stripe -grid narrow_macros -layer M5 -width 0.120 -spacing 0.072 -pitch 1.35 -offset 0.300
add_pdn_stripe -grid narrow_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.70 -offset 0.513
add_pdn_stripe -grid narrow_macros -layer M7 -width 0.544 -spacing 0.480 -pitch 2.70 -offset 0.600
add_pdn_connect -grid narrow_macros -layers {M4 M5}
add_pdn_connect -grid narrow_macros -layers {M5 M6}
add_pdn_connect -grid narrow_macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid narrow_macros -layers {M7 M8}

pdngen

# ==================================================================
# Check the mesh against the plan
# ==================================================================

# Centres of a net's fingers on one layer, in um: x for M9, y for M8.
proc pdn_finger_centres {net_name layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {$layer_name eq "M9"} {
        lappend centres [expr {round(([$box xMin] + [$box xMax]) / 2.0) / double($dbu)}]
      } else {
        lappend centres [expr {round(([$box yMin] + [$box yMax]) / 2.0) / double($dbu)}]
      }
    }
  }
  return [lsort -real -unique $centres]
}

foreach net {VDD VSS} shift {0.0 1.0} {
  set expected {}
  for {set column 0} {$column < $bump_columns} {incr column} {
    if {$column % 2 != int($shift)} {
      continue
    }
    foreach finger $m9_fingers {
      lappend expected [expr {$bump_x0 + $column * $bump_offset + $finger}]
    }
  }
  set found [pdn_finger_centres $net M9]
  if {[llength $found] != [llength $expected]} {
    error "pdn: $net has [llength $found] M9 fingers, the plan [llength $expected]: $found"
  }
  foreach want [lsort -real $expected] got $found {
    if {abs($want - $got) > 0.002} {
      error "pdn: $net M9 finger at $got um, the plan puts it at $want um"
    }
  }
  set found [pdn_finger_centres $net M8]
  if {[llength $found] < 3 * 6} {
    error "pdn: $net has only [llength $found] M8 fingers"
  }
}

# ==================================================================
# Bump pads
# ==================================================================

# The supply stays on M9 and below, and the kit allows no M9 wire
# wider than 2 um, so each pad is slotted: the three fingers of the
# bundle, one more finger of 1.8 um on each side 1 um from it, and
# three 1.8 um bars across them, which make a 16 x 16 um square.
set m9_layer [[ord::get_db_tech] findLayer M9]

proc pdn_um {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDefUnits]))}]
}

proc pdn_rect {swire layer x0 y0 x1 y1} {
  odb::dbSBox_create $swire $layer [pdn_um $x0] [pdn_um $y0] [pdn_um $x1] [pdn_um $y1] STRIPE
}

set pad_bar 1.8
set pad_half [expr {$pad_size / 2.0}]
set pad_count(VDD) 0
set pad_count(VSS) 0
foreach net {VDD VSS} first {0 1} {
  set swire [odb::dbSWire_create [$pdn_block findNet $net] ROUTED]
  for {set column $first} {$column < $bump_columns} {incr column 2} {
    set x [expr {$bump_x0 + $column * $bump_offset}]
    for {set row 0} {$row < $bump_rows} {incr row} {
      set y [expr {$bump_row_y0 + $row * $bump_pitch}]
      set bottom [expr {$y - $pad_half}]
      set top    [expr {$y + $pad_half}]
      foreach side {-1 1} {
        set outer [expr {$x + $side * $pad_half}]
        set inner [expr {$outer - $side * $pad_bar}]
        pdn_rect $swire $m9_layer [expr {min($outer, $inner)}] $bottom [expr {max($outer, $inner)}] $top
      }
      foreach bar_y [list [expr {$bottom + $pad_bar / 2.0}] $y [expr {$top - $pad_bar / 2.0}]] {
        pdn_rect $swire $m9_layer [expr {$x - $pad_half}] [expr {$bar_y - $pad_bar / 2.0}] \
          [expr {$x + $pad_half}] [expr {$bar_y + $pad_bar / 2.0}]
      }
      incr pad_count($net)
    }
  }
}
if {$pad_count(VDD) != $pad_count(VSS) || $pad_count(VDD) == 0} {
  error "pdn: $pad_count(VDD) VDD and $pad_count(VSS) VSS pads"
}
puts "pdn: $pad_count(VDD) VDD and $pad_count(VSS) VSS pads of $pad_size um, columns from $bump_x0 um"
