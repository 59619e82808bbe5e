# ------------------------------------------------------------------
# ci_checks.tcl   Constraint, macro and supply checks of a stage
# ------------------------------------------------------------------

set stage_input $::env(FLOW_CHECK_DB)
source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set failures {}

# ==================================================================
# Constraints
# ==================================================================

# A warning while the SDC is read is a name that matched nothing or a
# command that did not apply.
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "sdc: $line"
  }
}

# check_setup covers unconstrained endpoints, unclocked registers,
# ports without delays, multiple clocks, loops and generated clocks.
tee -quiet -variable setup_messages {check_setup -verbose}
foreach line [split $setup_messages "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: $line"
  }
}

# ==================================================================
# Placement and macros
# ==================================================================

if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 15} {
  lappend failures "macros: [llength $macros] in the design, 15 expected"
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name: status [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }

  # Placement grid: pins on the 48 nm M4 tracks, and the west edge on
  # a site or on a core edge.
  if {[$box yMin] % 48 != 0} {
    lappend failures "macro $name: y [expr {[$box yMin] / double($dbu)}] um puts its pins off the M4 tracks"
  }
  set on_site [expr {([$box xMin] - [$core xMin]) % 54 == 0}]
  set flush [expr {[$box xMin] == [$core xMin] || [$box xMax] == [$core xMax]}]
  if {!$on_site && !$flush} {
    lappend failures "macro $name: x [expr {[$box xMin] / double($dbu)}] um is off the site grid"
  }

  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} {
      continue
    }
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      lappend failures "macro $name: overlaps [$other getName]"
    }
  }
}

# ==================================================================
# Supplies
# ==================================================================

foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    lappend failures "supply $net: no such net"
    continue
  }
  if {[catch {check_power_grid -net $net} connected] || $connected != 1} {
    lappend failures "supply $net: check_power_grid failed ($connected)"
  }
}

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr floating
      if {$floating <= 20} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
}
if {$floating > 20} {
  lappend failures "supply: [expr {$floating - 20}] more supply pins off their net"
}

# ==================================================================
# Verdict
# ==================================================================

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "flow checks: [llength $failures] failures in $stage_input"
  exit 1
}
puts "flow checks: $stage_input passed"
