# ------------------------------------------------------------------
# eco_vt.tcl   Setup repair by threshold swap on the routed database
# ------------------------------------------------------------------

# The ECO stage repairs setup with the wires of the old route, and
# times the nets it makes without wires; routed again, route-4 came
# out at -11.9 ps at the slow corner, on a few paths through a net of
# 57 loads. Here only the threshold of cells changes, LVT to SLVT: the
# two flavours share their layout but for the implant, so no cell
# moves and no wire changes. An SLVT cell needs SLVT fillers beside it,
# so the fillers that touch a swapped cell are swapped too.
#
# The resizer takes up the detailed wires of every net on a cell that
# it swaps (ten nets in route-4, found by the check of
# eco_vt_apply.tcl), so this session only chooses the swaps and writes
# them to 5_4_vt_swaps.txt; eco_vt_apply.tcl makes them on the routed
# database in a session of its own.
set stage_input $::env(FLOW_DIR)/5_3_eco.odb
set stage_spef  $::env(FLOW_DIR)/5_4_vt_input.spef
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/corners.tcl

set block [ord::get_db_block]

proc report_stage {label} {
  puts [format "eco_vt: %-9s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS slow %6.1f ps, fast %6.1f ps" $label \
    [corner_slack slow max] [corner_tns slow max] [corner_slack slow min] [corner_slack fast min]]
}
report_stage extracted

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# A swap marks the cell's nets for the global router, which crashes
# (signal 11 in addDirtyNet) unless its incremental mode is started.
# The mode is never ended: ending it routes the marked nets again and
# takes up their detailed wires, which left the clock branch of
# u_store_pipe.s2_data[0] without wires in the first run of this stage
# (hold -14.5 ps at the fast corner on the extracted result).
global_route -start_incremental
# The sequence alone still let the resizer size cells up at its last
# step (route-5: place8730, BUFx2 to BUFx4f), so every other move is
# barred by name as well.
repair_timing -setup -sequence vt_swap -setup_margin 3 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose

# A net over the slew limit gets an SLVT driver, whose output edge is
# sharper. Route-4 had one such net, net7780, a BUFx5 with ten loads
# spread over 91 um, at 352 ps against 320. A clock net keeps its
# driver, as in the ECO round.
set report [file join $::env(FLOW_DIR) reports 5_4_vt_slew.rpt]
report_check_types -max_slew -violators > $report
set drivers {}
foreach line [split [exec cat $report] "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      puts "eco_vt: [get_full_name $net] is a clock net over the slew limit, left"
      continue
    }
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      lappend drivers [get_full_name [$driver instance]]
    }
  }
}
foreach name [lsort -unique $drivers] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set faster [[ord::get_db] findMaster [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL}]]
  if {[string match *_ASAP7_75t_L $master] && $faster ne "NULL"} {
    puts "eco_vt: $name driver of a net over the slew limit, made SLVT"
    $inst swapMaster $faster
  }
}
report_check_types -max_slew -violators > $report
puts "eco_vt: [regexp -all {VIOLATED} [exec cat $report]] slew violations left"

report_stage swapped

# The resizer swaps no register. Where an endpoint still misses, its
# capture flop and the start flop of its worst path are made SLVT:
# faster from clock to output and with less setup time, at the same
# layout. A swap stays only if the endpoint gains and the flop's hold
# slack, at its inputs and on the paths it launches, stays at 3 ps or
# more. On route-5's second ECO round, four such swaps took the worst
# setup slack from -9.4 to +5.7 ps in a trial.
proc flop_hold {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc try_flop_swap {inst endpoint} {
  if {$inst eq "NULL" || [catch {get_name [get_lib_cells -of_objects $inst]} master] ||
      ![string match SDFH*_ASAP7_75t_L $master]} {
    return 0
  }
  set faster [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL}]
  set before [get_property $endpoint slack_max]
  replace_cell $inst [lindex [get_lib_cells */$faster] 0]
  sta::delays_invalid
  set after [get_property $endpoint slack_max]
  set hold  [flop_hold $inst]
  if {$after <= $before || $hold < 3.0} {
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    sta::delays_invalid
    puts [format "eco_vt: %s kept at %s (setup %.1f to %.1f ps, hold %.1f ps)" [get_full_name $inst] $master $before $after $hold]
    return 0
  }
  puts [format "eco_vt: %s made %s, setup at %s %.1f to %.1f ps, its hold %.1f ps" [get_full_name $inst] $faster \
    [get_full_name $endpoint] $before $after $hold]
  return 1
}
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
  if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin_name slack]} {
    continue
  }
  if {$slack >= 3.0} {
    continue
  }
  set endpoint [get_pins $pin_name]
  set path  [lindex [find_timing_paths -to $endpoint -path_delay max -group_path_count 1] 0]
  set start [[get_property $path startpoint] instance]
  foreach inst [list $start [$endpoint instance]] {
    if {[get_property $endpoint slack_max] < 3.0} {
      try_flop_swap $inst $endpoint
    }
  }
}
report_stage flops

# Every change must be a swap between flavours of one cell.
set swaps [open $::env(FLOW_DIR)/5_4_vt_swaps.txt w]
set swapped 0
foreach inst [$block getInsts] {
  set before [dict get $masters [$inst getName]]
  set after  [[$inst getMaster] getName]
  if {$before ne $after} {
    if {[regsub {_ASAP7_75t_[A-Z]+$} $before {} ] ne [regsub {_ASAP7_75t_[A-Z]+$} $after {}]} {
      error "eco_vt: [$inst getName] went from $before to $after, not a threshold swap"
    }
    puts $swaps [list [$inst getName] $after]
    incr swapped
  }
}
close $swaps
puts "eco_vt: $swapped cells to swap to another threshold"
