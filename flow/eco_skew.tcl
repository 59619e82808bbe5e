# ------------------------------------------------------------------
# eco_skew.tcl   Useful skew for the ECO's last setup misses
# ------------------------------------------------------------------

# A flop whose D pin misses setup, while the paths that it launches
# and the hold checks at its own inputs have slack to spare, is
# clocked later by one to three buffers in front of its clock pin. The
# buffers stand beside the flop, so the new clock net is their own
# short wire, and each stage is added only while the flop's launch
# slack and input hold slack, timed again after the stage before,
# keep their margins. Port registers keep within 45 ps of the mean
# clock arrival at the slow corner (the port budget allows 55.6).

proc worst_pin_slack {inst direction side} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == $direction"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A register on a timed path from an input port or to an output port.
proc port_register {inst} {
  set inputs {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend inputs $pin
    }
  }
  if {[llength [find_timing_paths -from [all_inputs] -to $inputs -path_delay max]] > 0} {
    return 1
  }
  return [expr {[llength [find_timing_paths -from $inst -to [all_outputs] -path_delay max]] > 0}]
}

# margin: the setup slack sought at the flop's D pin and kept on its
# launched paths; hold_margin: the hold slack kept at its inputs. A
# stage costs about 16 ps at the slow corner and 8 ps at the fast one.
proc useful_skew {margin hold_margin mean_arrival} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end
  set text [sta::redirect_string_end]
  # The endpoints and their flops' port status are read before any
  # change.
  set candidates {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin_name slack]} {
      continue
    }
    if {$slack >= $margin} {
      continue
    }
    set pin  [get_pins $pin_name]
    set inst [$pin instance]
    set clock_pin [get_pins -of_objects $inst -filter "is_clock"]
    if {![string match SDFH* [get_name [get_lib_cells -of_objects $inst]]] || [llength $clock_pin] != 1} {
      puts "eco: skew, $pin_name at $slack ps is not a flop's data pin, left"
      continue
    }
    lappend candidates [list $pin_name [port_register $inst]]
  }
  set count 0
  foreach candidate $candidates {
    lassign $candidate pin_name port
    set pin  [get_pins $pin_name]
    set inst [$pin instance]
    set clock_pin [get_pins -of_objects $inst -filter "is_clock"]
    set db_inst [sta::sta_to_db_inst $inst]
    lassign [$db_inst getLocation] x y
    for {set stage 0} {$stage < 3} {incr stage} {
      set setup   [get_property $pin slack_max]
      set launch  [worst_pin_slack $inst output max]
      set hold    [worst_pin_slack $inst input min]
      set arrival [get_property $clock_pin arrival_max_rise]
      if {$setup >= $margin} {
        break
      }
      if {$launch < $margin + 16.0 || $hold < $hold_margin + 8.0 || ($port && $arrival + 16.0 > $mean_arrival + 45.0)} {
        puts [format "eco: skew, %s stops at %.1f ps (launch %.1f, hold %.1f, clock %.1f ps%s)" \
          $pin_name $setup $launch $hold $arrival [expr {$port ? ", port register" : ""}]]
        break
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $clock_pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name skew_${count} -net_name skew_${count}_net
      # The timer's worst slack is not brought up to date after an
      # insertion in front of a clock pin (-1272 ps in a trial, where
      # report_checks read -2.3), so every delay is computed again.
      sta::delays_invalid
      puts [format "eco: skew, buffer skew_%d before %s, setup %.1f to %.1f ps" \
        $count [get_full_name $clock_pin] $setup [get_property $pin slack_max]]
      incr count
    }
  }
  return $count
}
