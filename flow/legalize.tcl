# ------------------------------------------------------------------
# legalize.tcl   Electrical repair and detailed placement
# ------------------------------------------------------------------

set stage_input $::env(FLOW_DIR)/4_1_global.odb
source $::env(FLOW_SCRIPTS)/load.tcl

# ==================================================================
# Repair
# ==================================================================

# scan_en is constant in functional mode, which hides its fanout to
# every scan flop from repair. It is released while the nets are
# repaired, so the shift-mode enable gets its buffer tree.
#
# Slew and load keep a margin for the routed wires. Route-4 ended with
# a BUFx5 from this repair (place7782) 90 um from nine of its ten
# loads, across the check memory, at 344 ps of slew against 320 once
# routed; its estimate here had been under the limit. A length bound
# of 60 um was tried and dropped: it buffered 3,418 nets and left
# setup at -296 ps.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# Setup repair at placement, while moves are cheap. The misses are on
# the write data bus and its select, which must cross the whole data
# row within the issue cycle.
repair_timing -setup -verbose

# ==================================================================
# Legalization
# ==================================================================

detailed_placement

write_db $::env(FLOW_DIR)/4_2_detail.odb
