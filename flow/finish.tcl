# ------------------------------------------------------------------
# finish.tcl   Final database, DEF, netlist and parasitics
# ------------------------------------------------------------------

set stage_input $::env(FLOW_DIR)/5_4_vt.odb
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/corners.tcl

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# ==================================================================
# Views
# ==================================================================

# The database and the DEF are written before extraction, which drops
# the router's patches.
write_db      $::env(FLOW_DIR)/6_final.odb
write_def     $::env(FLOW_DIR)/6_final.def
write_verilog $::env(FLOW_DIR)/6_final.v

# ==================================================================
# Extraction
# ==================================================================

# The extraction rules hold no via resistance, so the cuts take the
# kit's values from setRC.tcl, in ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The kit has one set of extraction rules, so both corners read the
# same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/6_final.spef
