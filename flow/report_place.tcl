# ------------------------------------------------------------------
# report_place.tcl   Placed timing, congestion, size and cell mix
# ------------------------------------------------------------------

set stage_input $::env(FLOW_DIR)/4_place.odb
source $::env(FLOW_SCRIPTS)/load.tcl

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# One line per failing endpoint, worst first.
proc write_endpoints {file_name} {
  set endpoints [open $file_name w]
  puts $endpoints [format "%-10s %-60s %s" slack_ps endpoint startpoint]
  foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack -slack_max 0] {
    puts $endpoints [format "%-10.1f %-60s %s" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
  close $endpoints
}

# ==================================================================
# Timing at placement
# ==================================================================

# Clocks are ideal until the tree is built. The SDC carries the 5%
# derates, 10% on the memories and 33 ps setup uncertainty.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 12 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/4_place_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
write_endpoints $reports/4_place_endpoints.txt

set summary [list \
  "setup WNS (ps)"       [format %.1f [sta::worst_slack -max]] \
  "setup TNS (ps)"       [format %.1f [sta::total_negative_slack -max]] \
  "hold WNS (ps)"        [format %.1f [sta::worst_slack -min]]]

# ==================================================================
# Size and cell mix
# ==================================================================

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
lappend summary \
  "standard cells"           $cells \
  "standard cell area (um2)" [format %.1f $area] \
  "SLVT share (%)"           [format %.1f [expr {100.0 * $slvt / $cells}]]

# ==================================================================
# Trial global route
# ==================================================================

# Global route on M2 to M7 with the kit's 25% adjustment gives the
# congestion of the placement and its timing on routed estimates.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $reports/4_place_congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 12 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/4_place_timing_grt.rpt
write_endpoints $reports/4_place_endpoints_grt.txt
lappend summary \
  "setup WNS at GR (ps)" [format %.1f [sta::worst_slack -max]] \
  "setup TNS at GR (ps)" [format %.1f [sta::total_negative_slack -max]]

set summary_file [open $reports/4_place_summary.txt w]
foreach {label value} $summary {
  puts $summary_file [format "%-26s %s" $label $value]
}
close $summary_file
puts [exec cat $reports/4_place_summary.txt]
