# ------------------------------------------------------------------
# handoff_readback.tcl   Hand-off views read back into a new session
# ------------------------------------------------------------------

# Without HANDOFF_CORNER the session reads the abstract and both
# timing models; with it, the netlist, one mode's SDC and the SPEF
# of that corner. scripts/handoff_compare.py judges what they write.

set handoff      $::env(HANDOFF_DIR)
set readback     $::env(HANDOFF_READBACK)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $readback

set_thread_count $::env(FLOW_THREADS)
source $platform_dir/liberty_suppressions.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

if {![info exists ::env(HANDOFF_CORNER)]} {

  # ==================================================================
  # Abstract
  # ==================================================================

  read_lef $handoff/flounder_l1d.lef
  set master [[ord::get_db] findMaster flounder_l1d]
  if {$master eq "NULL"} {
    error "handoff_readback: the LEF has no macro flounder_l1d"
  }
  set width  [$master getWidth]
  set height [$master getHeight]

  set views [open $readback/views.txt w]
  puts $views "lef_class [$master getType]"
  puts $views "lef_size [microns $width] [microns $height]"

  # Each pin with its direction, layers and the edges that its shapes
  # touch.
  set pins [open $readback/lef_pins.txt w]
  foreach mterm [$master getMTerms] {
    set layers {}
    set edges {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        if {[$box xMin] == 0}       { lappend edges west }
        if {[$box xMax] == $width}  { lappend edges east }
        if {[$box yMin] == 0}       { lappend edges south }
        if {[$box yMax] == $height} { lappend edges north }
      }
    }
    set layers [join [lsort -unique $layers] ,]
    set edges  [join [lsort -unique $edges] ,]
    if {$edges eq ""} {
      set edges none
    }
    set direction [string tolower [$mterm getIoType]]
    if {[$mterm getSigType] eq "SIGNAL"} {
      puts $pins "[$mterm getName] $direction $layers $edges"
    } else {
      puts $views "lef_supply [$mterm getName] [$mterm getSigType] $layers"
    }
  }
  close $pins

  foreach box [$master getObstructions] {
    puts $views "lef_obstruction [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]]\
      [microns [$box xMax]] [microns [$box yMax]]"
  }

  # ==================================================================
  # Timing models
  # ==================================================================

  foreach corner {slow fast} {
    read_liberty $handoff/flounder_l1d_${corner}.lib
    set cell [get_lib_cells flounder_l1d_${corner}/flounder_l1d]
    puts $views "lib_cell $corner [get_name $cell] [llength [$cell timing_arc_sets]]"

    set ports [open $readback/lib_${corner}_pins.txt w]
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      set bits [list $port]
      if {[$port is_bus]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend bits [$members next]
        }
        $members finish
      }
      foreach bit $bits {
        puts $ports "[get_name $bit] [get_property $bit direction]"
      }
    }
    $iterator finish
    close $ports
  }
  close $views

} else {

  # ==================================================================
  # Netlist, SDC and SPEF of one corner and one mode
  # ==================================================================

  set corner $::env(HANDOFF_CORNER)
  set mode   $::env(HANDOFF_MODE)

  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }

  set lib_dir    $platform_dir/lib/NLDM
  set kit_corner [dict get {slow SS fast FF} $corner]
  foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }

  read_verilog $handoff/flounder_l1d.v
  link_design flounder_l1d
  read_sdc $handoff/flounder_l1d_${mode}.sdc
  read_spef $handoff/flounder_l1d_${corner}.spef

  if {$mode eq "shift"} {
    source $::env(FLOW_SCRIPTS)/shift_gates.tcl
    open_shift_gates
  }
  check_setup

  set ports [open $readback/netlist_pins.txt w]
  foreach port [concat [all_inputs] [all_outputs]] {
    puts $ports "[get_full_name $port] [get_property $port direction]"
  }
  close $ports

  # Worst slack over one set of paths, with its start and end.
  proc worst_path {side args} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
                     [get_full_name [get_property $path_end endpoint]]]
      }
    }
    if {![llength $worst]} {
      return "none - -"
    }
    return [format "%.2f %s %s" {*}$worst]
  }

  set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]

  # Unconstrained endpoints
  set unconstrained 0
  foreach problem [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    set unconstrained [expr {[llength $problem] - 1}]
  }

  set timing [open $readback/timing_${mode}_${corner}.txt w]
  puts $timing "unconstrained $unconstrained"
  puts $timing "setup        [worst_path max]"
  puts $timing "hold         [worst_path min]"
  puts $timing "input_setup  [worst_path max -from $data_inputs]"
  puts $timing "input_hold   [worst_path min -from $data_inputs]"
  puts $timing "output_setup [worst_path max -to [all_outputs]]"
  puts $timing "output_hold  [worst_path min -to [all_outputs]]"
  close $timing
  puts [exec cat $readback/timing_${mode}_${corner}.txt]
}
