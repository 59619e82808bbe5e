# ------------------------------------------------------------------
# place.tcl   Timing-driven global placement and scan
# ------------------------------------------------------------------

set stage_input $::env(FLOW_DIR)/3_pdn.odb
source $::env(FLOW_SCRIPTS)/load.tcl

# ==================================================================
# Global placement
# ==================================================================

# Synthesis buffers are dropped so that timing-driven placement buffers
# from real distances, and every port gets a buffer of its own.
remove_buffers
buffer_ports

# The padding of the detailed placer is given to the global placer too,
# so that legalization finds the room it asks for.
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_wns
report_tns

# ==================================================================
# Scan
# ==================================================================

source $::env(FLOW_SCRIPTS)/scan.tcl
global_connect

# The timer does not follow instances replaced through odb, so repair
# starts from this database in a fresh session.
write_db $::env(FLOW_DIR)/4_1_global.odb
