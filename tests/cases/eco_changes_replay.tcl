# ------------------------------------------------------------------
# eco_changes_replay.tcl   Replay of a change list on the placed database
# ------------------------------------------------------------------

# Loads the placed database as eco_changes_make.tcl did, makes the
# changes of ECO_CHANGES with replay_changes and prints the worst setup
# slack on the placement estimate, which must equal the one that
# eco_changes_make.tcl wrote.
set stage_input $::env(PLACED_DB)
set clock_tree_built 0
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/eco_nets.tcl

detailed_placement
lassign [replay_changes $::env(ECO_CHANGES)] count nets
estimate_parasitics -placement
puts "eco_changes_replay: $count changes made, [llength $nets] nets gained or lost a pin"
puts [format "eco_changes_replay: setup WNS %.3f ps" [corner_slack slow max]]
