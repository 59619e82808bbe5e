# ------------------------------------------------------------------
# check_floorplan.tcl   Floorplan, pin, layer and scan targets
# ------------------------------------------------------------------

# openroad -exit scripts/check_floorplan.tcl, with FLOORPLAN_DB set to
# the floorplan database and PLACED_DB to the placed one.

set failures {}

proc fail {message} {
  lappend ::failures $message
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc area_of {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# ==================================================================
# Outline and starting utilization
# ==================================================================

set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio / (4.0 / 3.0) - 1.0) > 0.01} {
  fail [format "outline: die is %.3f wide for 1 tall, 4:3 wanted" $ratio]
}

# Cells and macros of the floorplan, taps aside, over its core.
set start_block [[$floorplan_db getChip] getBlock]
set start_area 0.0
foreach inst [$start_block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} {
    set start_area [expr {$start_area + [area_of [$inst getMaster]]}]
  }
}
set start_core [$start_block getCoreArea]
set start_utilization [expr {100.0 * $start_area * $dbu * $dbu / (double([$start_core dx]) * [$start_core dy])}]
if {abs($start_utilization - 56.0) > 0.5} {
  fail [format "utilization: %.2f%% at the floorplan, 56%% wanted" $start_utilization]
}

# ==================================================================
# Macros: orientation, edge and keep-outs
# ==================================================================

# wrapper   orientation   edge the macro must touch
set designed {
  u_data_w0_b0  MY  north   u_data_w0_b1  R0  north
  u_data_w1_b0  MY  north   u_data_w1_b1  R0  north
  u_data_w2_b0  MY  north   u_data_w2_b1  R0  north
  u_data_w3_b0  MY  north   u_data_w3_b1  R0  north
  u_log_0       MY  north   u_log_1       MY  north
  u_log_2       MY  north   u_tag         MY  west
  u_brf         MY  west    u_check_b0    MY  south
  u_check_b1    R0  south
}

proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\\.)${wrapper}\\.u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

foreach {wrapper orientation edge} $designed {
  set found [find_macro $wrapper]
  if {[llength $found] != 1} {
    fail "macro $wrapper: [llength $found] instances"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "macro $wrapper: orientation [$inst getOrient], $orientation designed"
  }
  switch $edge {
    north { set touching [expr {[$box yMax] == [$core yMax]}] }
    south { set touching [expr {[$box yMin] == [$core yMin]}] }
    west  { set touching [expr {[$box xMin] == [$core xMin]}] }
  }
  if {!$touching} {
    fail "macro $wrapper: not on the $edge edge of the core"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || -[$halo xMin] < 2 * $dbu || [$halo xMax] < 2 * $dbu || -[$halo yMin] < 2 * $dbu || [$halo yMax] < 2 * $dbu} {
    fail "macro $wrapper: no halo of 2 um"
  }
}

# Each way pair keeps its shared channel under a soft blockage.
foreach way {0 1 2 3} {
  set bank0 [find_macro u_data_w${way}_b0]
  set bank1 [find_macro u_data_w${way}_b1]
  if {[llength $bank0] != 1 || [llength $bank1] != 1} {
    continue
  }
  set left  [[$bank0 getBBox] xMax]
  set right [[$bank1 getBBox] xMin]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $left && [$box xMax] >= $right && [$box getDY] >= [[$bank0 getBBox] getDY]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "keep-out: channel of way $way has no soft blockage"
  }
}

# ==================================================================
# Pins: side per group and order by bit
# ==================================================================

proc side_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
  }
  return none
}

set sides {
  core_*     west
  l2_*       east
  axi_*      south
  rty_*      south
  scan_*     south
  clk        south
  clk_axi_en south
  rst_n      south
}

set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set side [side_of $bterm]
  if {$wanted eq ""} {
    fail "pin $name: in no pin group"
  } elseif {$side ne $wanted} {
    fail "pin $name: on the $side edge, $wanted wanted"
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set along [expr {$side eq "south" ? [$box xMin] : -[$box yMin]}]
    dict lappend buses $bus [list $bit $along]
  }
}

# Bit 0 comes first: westmost on the south edge, northmost on the others.
dict for {bus bits} $buses {
  set previous ""
  foreach entry [lsort -integer -index 0 $bits] {
    set along [lindex $entry 1]
    if {$previous ne "" && $along <= $previous} {
      fail "pin $bus: bits out of order at bit [lindex $entry 0]"
      break
    }
    set previous $along
  }
}

# ==================================================================
# Routing layers and threshold voltage mix
# ==================================================================

set tech [[ord::get_db] getTech]
set top_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$top_signal ne "M7"} {
  fail "layers: signal routing reaches $top_signal, M7 is the top"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in {M8 M9}} {
        fail "layers: pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
if {$slvt_share > 32.0} {
  fail [format "cells: %.1f%% SLVT, 32%% at most" $slvt_share]
}

# ==================================================================
# Scan chains
# ==================================================================

# The next scan flop after a net, through any buffers that repair put
# on the way.
proc scan_sinks {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return 0
}

set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    if {![string match SDFH* [$master getName]]} {
      fail "scan: [$inst getName] is a [$master getName], not a scan flop"
    }
    incr flops
  }
}

set lengths {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  while {$net ne "NULL" && ![reaches_port $net "scan_out\[$chain\]"]} {
    set next [scan_sinks $net]
    if {[llength $next] != 1} {
      fail "scan: chain $chain breaks after $length flops ([llength $next] scan inputs follow)"
      break
    }
    incr length
    if {$length > $flops} {
      fail "scan: chain $chain loops"
      break
    }
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  if {$net eq "NULL"} {
    fail "scan: chain $chain is open"
  }
  lappend lengths $length
  incr chained $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  fail "scan: chains of $shortest to $longest flops, balanced within one wanted"
}
if {$chained != $flops} {
  fail "scan: $chained of $flops flops on the chains"
}

# ==================================================================
# Verdict
# ==================================================================

puts [format "outline %.4f, start utilization %.2f%%, SLVT %.1f%%, chains %s" \
  $ratio $start_utilization $slvt_share [join $lengths " "]]
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: passed"
