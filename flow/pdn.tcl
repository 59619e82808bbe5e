# ------------------------------------------------------------------
# pdn.tcl   Power grid from the rails to the bump pads
# ------------------------------------------------------------------

set stage_input $::env(FLOW_DIR)/2_floorplan.odb
source $::env(FLOW_SCRIPTS)/load.tcl

source $::env(FLOW_SCRIPTS)/pdn_grid.tcl

write_db $::env(FLOW_DIR)/3_pdn.odb
