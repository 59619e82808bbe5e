# ------------------------------------------------------------------
# pdn.tcl   Power grid from the rails to the M9 mesh
# ------------------------------------------------------------------

set stage_input $::env(FLOW_DIR)/2_floorplan.odb
source $::env(FLOW_SCRIPTS)/load.tcl

# ==================================================================
# Supplies
# ==================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Core grid
# ==================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

# ---- rails -------------------------------------------------------

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# ---- straps over the cells and across the macro pins -------------

add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.480 -pitch 10.80 -offset 2.000

# ---- mesh --------------------------------------------------------

# VDD and VSS straps alternate every 25 um on both layers, so each
# bump of the 50 um supply grid lands on a strap of its own net.
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 23.400 -pitch 50.0 -offset 24.2
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 23.400 -pitch 50.0 -offset 24.2

# ---- vias --------------------------------------------------------

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen packs V6 and V8 arrays tighter than the rule deck allows (45
# and 57 nm between cuts), so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==================================================================
# Macros
# ==================================================================

# Every memory has its supply pins as M4 bars across its width. The M5
# straps of the core grid pass over them and take them down.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $::env(FLOW_DIR)/3_pdn.odb
