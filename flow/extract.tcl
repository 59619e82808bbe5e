# ------------------------------------------------------------------
# extract.tcl   Parasitics of a routed database, for the ECO stage
# ------------------------------------------------------------------

# EXTRACT_DB is read and its parasitics written to EXTRACT_SPEF. The
# extraction is the final stage's: the kit's rules, and the cuts'
# resistance from setRC.tcl, which the rules leave out. It runs in a
# session of its own, since parasitics extracted in a session are not
# seen by its timer: route-2's ECO read the placement estimate there
# (setup +2.5 ps), where the same wires read back from SPEF gave the
# sign-off figure (-30.0 ps).

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(FLOW_THREADS)

read_db $::env(EXTRACT_DB)
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
