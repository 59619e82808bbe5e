# ------------------------------------------------------------------
# load.tcl   Libraries, design and constraints for a stage
# ------------------------------------------------------------------

# The caller sets stage_input to the netlist or database to start from.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

set_thread_count $::env(FLOW_THREADS)
source $platform_dir/liberty_suppressions.tcl

# ------------------------------------------------------------------
# Slow corner libraries
# ------------------------------------------------------------------

foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

if {[file extension $stage_input] eq ".v"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $stage_input
  link_design flounder_l1d
} else {
  read_db $stage_input
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# One site of padding on each side of every cell. The first detailed
# route stood at 27,805 violations after its first pass, more than half
# on M2 pin access, where placement had filled 10 um bins to 80 to 99%.
set_placement_padding -global -left 1 -right 1

# The messages of the read are kept for the flow checks, where any of
# them fails the run.
tee -variable sdc_messages [list read_sdc $::env(FLOW_SDC)]

# ------------------------------------------------------------------
# Parasitic estimate and cell choice
# ------------------------------------------------------------------

source $platform_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021). These are the values of its extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Stock exclusions of the kit, and DFFHQx4, which has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
