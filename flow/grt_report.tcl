# ------------------------------------------------------------------
# grt_report.tcl   Timing and congestion reports on global route
# ------------------------------------------------------------------

set stage_input $::env(FLOW_DIR)/5_2_grt.odb
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/corners.tcl

set reports $::env(FLOW_DIR)/reports

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/5_2_grt_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_grt_electrical.rpt
report_clock_skew > $reports/5_2_grt_skew.rpt
report_clock_skew -hold >> $reports/5_2_grt_skew.rpt
report_design_area

# Hold between axi_clk and core_clk is read at the fast corner alone
# (grt_hold.tcl), so it is left out here.
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/5_2_grt_hold.rpt

set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
    incr cells
  }
}

set summary [open $reports/5_2_grt_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%-36s %10.1f" "setup WNS $corner (ps)" [corner_slack $corner max]]
  puts $summary [format "%-36s %10.1f" "setup TNS $corner (ps)" [corner_tns $corner max]]
  puts $summary [format "%-36s %10.1f" "hold WNS $corner, core_clk (ps)" [corner_slack $corner min]]
}
puts $summary [format "%-36s %10d" "standard cells" $cells]
close $summary
exec cat $reports/5_2_grt_hold_fast.txt >> $reports/5_2_grt_summary.txt
puts [exec cat $reports/5_2_grt_summary.txt]
