# ------------------------------------------------------------------
# report_final.tcl   Extracted timing of one mode at both corners
# ------------------------------------------------------------------

set stage_input $::env(FLOW_DIR)/6_final.odb
set stage_spef  $::env(FLOW_DIR)/6_final.spef
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/corners.tcl

set mode    $::env(FLOW_MODE)
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# The SDC's arrival measure keeps the reduced wire models it saw, so
# the parasitics are read again once it is in.
foreach corner $stage_corners {
  read_spef -corner $corner $stage_spef
}

# ==================================================================
# Paths
# ==================================================================

set prefix $reports/6_final_$mode
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
report_clock_skew > ${prefix}_skew.rpt
report_clock_skew -hold >> ${prefix}_skew.rpt
report_clock_latency > ${prefix}_latency.rpt

# ==================================================================
# Summary
# ==================================================================

set summary [open ${prefix}_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%-26s %10.1f" "setup WNS $corner (ps)" [corner_slack $corner max]]
  puts $summary [format "%-26s %10.1f" "setup TNS $corner (ps)" [corner_tns $corner max]]
  puts $summary [format "%-26s %10.1f" "hold WNS $corner (ps)"  [corner_slack $corner min]]
  puts $summary [format "%-26s %10.1f" "hold TNS $corner (ps)"  [corner_tns $corner min]]
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner {slow fast} {
    puts $summary [format "%-26s %10.1f" "$name mean latency $corner" [mean_clock_arrival $name $corner]]
  }
}
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
puts $summary [format "%-26s %10.1f" "clock pin slew, slow (ps)" $worst_slew]
close $summary
puts [exec cat ${prefix}_summary.txt]
