# ------------------------------------------------------------------
# handoff_reports.tcl   Timing reports of one mode at one corner
# ------------------------------------------------------------------

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

set stage_corners    [list $corner]
set stage_input      $::env(FLOW_DIR)/6_final.odb
set stage_spef       $::env(FLOW_DIR)/6_final.spef
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/corners.tcl

# The SDC's arrival measure keeps the reduced wire models it saw, so
# the parasitics are read again once it is in.
read_spef -corner $corner $stage_spef

# In shift mode the clock gates are opened to the timer (shift_gates.tcl).
if {$mode eq "shift"} {
  source $::env(FLOW_SCRIPTS)/shift_gates.tcl
  open_shift_gates
}

set reports $::env(HANDOFF_REPORTS)
file mkdir $reports
set prefix $reports/${mode}_${corner}

# ==================================================================
# Pin sets
# ==================================================================

set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [$inst getName]
  }
}
set macros [get_cells $macro_names]

set macro_inputs  [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]

# The memories count as registers, so they are taken out of the
# register sets by name.
set macro_pins [dict create]
foreach pin [get_pins -of_objects $macros] {
  dict set macro_pins [get_full_name $pin] 1
}

proc without_macros {pins} {
  set kept {}
  foreach pin $pins {
    if {![dict exists $::macro_pins [get_full_name $pin]]} {
      lappend kept $pin
    }
  }
  return $kept
}

set flop_clock_pins [without_macros [all_registers -edge_triggered -clock_pins]]
set flop_data_pins  [without_macros [all_registers -edge_triggered -data_pins]]

set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]

# ==================================================================
# Paths by group and by kind
# ==================================================================

set path_options {-group_path_count 3 -endpoint_path_count 1 -sort_by_slack -digits 1 \
                  -format full_clock_expanded -fields {slew cap fanout}}

report_checks -path_delay max {*}$path_options > ${prefix}_groups.rpt
report_checks -path_delay min {*}$path_options >> ${prefix}_groups.rpt

# kind        from                    to                      through
set kinds [list \
  reg2reg     $flop_clock_pins        $flop_data_pins         {} \
  in2reg      $data_inputs            $flop_data_pins         {} \
  reg2out     $flop_clock_pins        [all_outputs]           {} \
  in2out      $data_inputs            [all_outputs]           {} \
  to_macro    {}                      $macro_inputs           {} \
  from_macro  {}                      {}                      $macro_outputs]

set kind_options {-group_path_count 1 -endpoint_path_count 1 -digits 1 -format full_clock_expanded}
foreach {kind from to through} $kinds {
  set selection {}
  if {[llength $from]}    { lappend selection -from $from }
  if {[llength $to]}      { lappend selection -to $to }
  if {[llength $through]} { lappend selection -through $through }
  set output ${prefix}_${kind}.rpt
  report_checks -path_delay max {*}$selection {*}$kind_options > $output
  report_checks -path_delay min {*}$selection {*}$kind_options >> $output
  report_checks -path_delay max {*}$selection -group_path_count 10 -format end >> $output
  report_checks -path_delay min {*}$selection -group_path_count 10 -format end >> $output
}

# ==================================================================
# Clock latency and skew
# ==================================================================

report_clock_latency -digits 1 > ${prefix}_clocks.rpt
report_clock_skew -setup -digits 1 >> ${prefix}_clocks.rpt
report_clock_skew -hold -digits 1 >> ${prefix}_clocks.rpt

# ==================================================================
# Summary
# ==================================================================

# Worst slack, TNS and failing endpoints of each capture clock. Only
# failing paths are listed for the sum, so the count stays small.
proc capture_clock {path_end} {
  set clock [get_property $path_end endpoint_clock]
  return [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
}

proc clock_figures {side} {
  set figures {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    set clock [capture_clock $path_end]
    if {![dict exists $figures $clock]} {
      dict set figures $clock [dict create worst [get_property $path_end slack] tns 0.0 failing 0]
    }
  }
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max 0] {
    set clock [capture_clock $path_end]
    dict set figures $clock tns [expr {[dict get $figures $clock tns] + [get_property $path_end slack]}]
    dict set figures $clock failing [expr {[dict get $figures $clock failing] + 1}]
  }
  return $figures
}

# Worst slack over the paths from or to one port group, with its port.
proc port_figures {ports direction side} {
  set end [expr {$direction eq "input" ? "startpoint" : "endpoint"}]
  set selection [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  set port "-"
  foreach path_end [find_timing_paths -path_delay $side $selection $ports -group_path_count 1 \
                      -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set port [get_full_name [get_property $path_end $end]]
    }
  }
  return [list $worst $port]
}

proc slack_text {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# Once scan_en is held at 1, the kit's clock gate model passes only
# the falling clock edge, so in shift the flops behind the gates go
# untimed. The count of unconstrained endpoints shows how many.
set unconstrained 0
foreach problem [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  set unconstrained [expr {[llength $problem] - 1}]
}

set summary [open ${prefix}_summary.txt w]
puts $summary "flounder_l1d  mode $mode  corner $corner  (ps)"
puts $summary ""
puts $summary "unconstrained endpoints $unconstrained"
puts $summary ""

puts $summary [format "%-10s %-6s %10s %10s %8s" clock check worst tns failing]
foreach side {max min} check {setup hold} {
  dict for {clock figures} [clock_figures $side] {
    puts $summary [format "%-10s %-6s %10.1f %10.1f %8d" $clock $check \
      [dict get $figures worst] [dict get $figures tns] [dict get $figures failing]]
  }
}
puts $summary ""

puts $summary [format "%-10s %10s" clock "mean latency"]
foreach clock [all_clocks] {
  puts $summary [format "%-10s %10.1f" [get_name $clock] [mean_clock_arrival [get_name $clock] $corner]]
}
puts $summary ""

# group        ports                                           direction
set port_groups {
  core_ra      {core_ra_addr[*] core_ra_kill}                  input
  core_in      {core_req_* core_rsp_* core_upd_* core_rest_*}  input
  core_out     {core_*}                                        output
  l2_in        {l2_*}                                          input
  l2_out       {l2_*}                                          output
  control_in   {rty_req clk_axi_en rst_n scan_en scan_in[*]}   input
  control_out  {rty_* scan_out[*]}                             output
  axi_in       {axi_*}                                         input
  axi_out      {axi_*}                                         output
}

puts $summary [format "%-12s %5s %9s %-24s %9s %s" ports count setup "worst setup" hold "worst hold"]
foreach {group patterns direction} $port_groups {
  set ports [get_ports -filter "direction == $direction" $patterns]
  lassign [port_figures $ports $direction max] setup setup_port
  lassign [port_figures $ports $direction min] hold hold_port
  puts $summary [format "%-12s %5d %9s %-24s %9s %s" $group [llength $ports] \
    [slack_text $setup] $setup_port [slack_text $hold] $hold_port]
}
close $summary
puts [exec cat ${prefix}_summary.txt]
