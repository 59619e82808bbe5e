# ------------------------------------------------------------------
# shift_gates.tcl   Shift mode timing with the clock gates passing
# ------------------------------------------------------------------

# OpenSTA passes no clock edge through a clock gate whose test enable
# is held at 1, so with the shift SDC as written it leaves every
# register behind a gate untimed (10,487 endpoints of route-5). The
# procedure moves the case analysis from the scan_en port to the pins
# that the port's buffer tree drives, all but the test enables of the
# clock gates. The gates then pass the clock, as they do in shift, and
# the paths that end at their test enables, constant in shift, are
# made false. The SDC files are not changed. It is called after the
# shift SDC has been read; HANDOFF_SHIFT_GATES=as_written leaves the
# SDC's own case analysis in place, to show what the timer then does.

proc open_shift_gates {} {
  if {[info exists ::env(HANDOFF_SHIFT_GATES)] && $::env(HANDOFF_SHIFT_GATES) eq "as_written"} {
    puts "shift_gates: case analysis on the scan_en port as written, clock gates closed to the timer"
    return
  }
  set port_net [get_nets -quiet scan_en]
  if {![llength $port_net]} {
    error "shift_gates: no net scan_en on the scan_en port"
  }
  unset_case_analysis [get_ports scan_en]
  set leaves {}
  set gate_enables {}
  set front [list [list $port_net 1]]
  while {[llength $front]} {
    lassign [lindex $front 0] net value
    set front [lrange $front 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set next_value [expr {[regexp {^INV} $master] ? 1 - $value : $value}]
        foreach out [get_pins -of_objects $inst -filter "direction == output"] {
          lappend front [list [get_nets -of_objects $out] $next_value]
        }
      } elseif {[regexp {^ICG} $master] && [get_property $pin lib_pin_name] eq "SE"} {
        if {$value != 1} {
          error "shift_gates: clock gate test enable [get_full_name $pin] sees scan_en inverted"
        }
        lappend gate_enables $pin
      } else {
        lappend leaves [list $pin $value]
      }
    }
  }
  if {![llength $gate_enables] || ![llength $leaves]} {
    error "shift_gates: scan_en reaches [llength $gate_enables] clock gates and [llength $leaves] other pins"
  }
  foreach leaf $leaves {
    set_case_analysis [lindex $leaf 1] [lindex $leaf 0]
  }
  set_false_path -to $gate_enables
  puts "shift_gates: case analysis on [llength $leaves] pins behind scan_en,\
    [llength $gate_enables] clock gate test enables left open"
}
