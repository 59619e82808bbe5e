# ------------------------------------------------------------------
# handoff.tcl   Abstract, timing model and constraints for integration
# ------------------------------------------------------------------

# One session writes the views of one corner and one SDC, so that no
# view takes another corner's figures.
set stage_corners [list $::env(HANDOFF_CORNER)]
set stage_input   $::env(FLOW_DIR)/6_final.odb
set stage_spef    $::env(FLOW_DIR)/6_final.spef
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/corners.tcl

foreach corner $stage_corners {
  read_spef -corner $corner $stage_spef
}

if {[info exists ::env(HANDOFF_LIB)]} {
  write_timing_model -library_name flounder_l1d_$::env(HANDOFF_CORNER) -cell_name flounder_l1d $::env(HANDOFF_LIB)

  # The model lists the supply ports as signal inputs. They are made
  # supply pins at the corner's voltage.
  set handle [open $::env(HANDOFF_LIB)]
  set text [read $handle]
  close $handle
  regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
  regsub {nom_voltage\s*:\s*[0-9.]+;} $text "&\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text
  foreach {net type} {VDD primary_power VSS primary_ground} {
    regsub "pin\\(\"$net\"\\) \\{\[^\}\]*\\}" $text "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }" text
  }
  set handle [open $::env(HANDOFF_LIB) w]
  puts -nonewline $handle $text
  close $handle
}
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

  # The abstract bloats the occupied layers to the box of their shapes,
  # which ends 1.2 um short of the die's north edge, where the top rows'
  # rails end. Every full-width obstruction is taken to the die box, so
  # that the chip routes nothing over the north strip.
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set die   [$block getDieArea]
  set width  [format %.3f [expr {double([$die xMax] - [$die xMin]) / $dbu}]]
  set height [format %.3f [expr {double([$die yMax] - [$die yMin]) / $dbu}]]
  set handle [open $::env(HANDOFF_LEF)]
  set text [read $handle]
  close $handle
  set count [regsub -all "RECT +0 0 [string map {. \\.} $width]0* \[0-9.\]+ ;" $text "RECT  0 0 $width $height ;" text]
  if {$count == 0} {
    error "handoff: no full-width obstruction found in $::env(HANDOFF_LEF)"
  }
  set handle [open $::env(HANDOFF_LEF) w]
  puts -nonewline $handle $text
  close $handle
  puts "handoff: $count obstructions taken to the die box, $width by $height um"
}
if {[info exists ::env(HANDOFF_SDC)]} {
  write_sdc -no_timestamp $::env(HANDOFF_SDC)
}
