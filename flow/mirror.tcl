# ------------------------------------------------------------------
# mirror.tcl   Cell mirroring and placement check
# ------------------------------------------------------------------

set stage_input $::env(FLOW_DIR)/4_2_detail.odb
source $::env(FLOW_SCRIPTS)/load.tcl

# ==================================================================
# Mirroring
# ==================================================================

# optimize_mirroring visits its candidates in the order of a table
# keyed by net address. In the session that repaired the nets, the
# new nets' addresses vary from run to run, and so did the orientation
# of one buffer. It runs here on nets read fresh from the database.
optimize_mirroring
check_placement -verbose

# Repair added cells after the supplies were connected.
global_connect

estimate_parasitics -placement
report_design_area
report_wns
report_tns

write_db $::env(FLOW_DIR)/4_place.odb
