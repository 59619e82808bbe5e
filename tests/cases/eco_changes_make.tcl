# ------------------------------------------------------------------
# eco_changes_make.tcl   A change list of every kind, for its replay
# ------------------------------------------------------------------

# Loads the placed database, makes one change of each kind that the
# ECO round's list holds (a buffer, a resize, a clone, a move, a port
# on a new net and a removed buffer), writes the list with
# write_changes to ECO_TEST_DIR/changes.txt and the worst setup slack
# on the placement estimate to ECO_TEST_DIR/made.txt.
# eco_changes_replay.tcl makes the list again in a session of its own.
set stage_input $::env(PLACED_DB)
set clock_tree_built 0
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/eco_nets.tcl
set block [ord::get_db_block]
set dir   $::env(ECO_TEST_DIR)

detailed_placement
start_changes

# Signal nets driven by one combinational cell, in name order.
proc driven_nets {pattern min_loads} {
  set found {}
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getNets]] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver ne {} && [llength $loads] >= $min_loads &&
        [string match $pattern [[[$driver getInst] getMaster] getName]]} {
      lappend found [list $net $driver $loads]
    }
  }
  return $found
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ---- a buffer before two loads --------------------------------------
lassign [lindex [driven_nets NAND2* 3] 0] net driver loads
set buffer [eco_insert BUFx2_ASAP7_75t_SL eco_test_buffer [list [pin_name [lindex $loads 0]] [pin_name [lindex $loads 1]]] 20.0 20.0]
puts "eco_changes_make: buffer $buffer on [$net getName]"

# ---- a resize --------------------------------------------------------
lassign [lindex [driven_nets INVx1_* 1] 0] net driver loads
set resized [[$driver getInst] getName]
replace_cell [get_cells $resized] [lindex [get_lib_cells */INVx2_ASAP7_75t_SL] 0]
puts "eco_changes_make: $resized resized"

# ---- a clone that takes one load ------------------------------------
lassign [lindex [driven_nets AND2* 2] 0] net driver loads
set original [$driver getInst]
set clone [odb::dbInst_create $block [$original getMaster] eco_test_clone]
lassign [$original getLocation] x y
$clone setLocation $x $y
$clone setPlacementStatus PLACED
foreach iterm [$original getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
}
set clone_net [odb::dbNet_create $block eco_test_clone_net]
[$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
set moved_load [lindex $loads end]
$moved_load disconnect
$moved_load connect $clone_net
puts "eco_changes_make: [$original getName] cloned, [pin_name $moved_load] moved to the clone"

# ---- a move ----------------------------------------------------------
lassign [lindex [driven_nets OR2* 1] 0] net driver loads
set mover [$driver getInst]
lassign [$mover getLocation] x y
$mover setLocation [expr {$x + 54}] $y
puts "eco_changes_make: [$mover getName] moved by one site"

# ---- an output port on a new net, driven by a buffer ------------------
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "SIGNAL"} {
    set port $bterm
    break
  }
}
set port_net [$port getNet]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eco_test_port_buffer]
$port_buffer setLocation 10800 10800
$port_buffer setPlacementStatus PLACED
set new_port_net [odb::dbNet_create $block eco_test_port_net]
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $new_port_net
$port connect $new_port_net
puts "eco_changes_make: port [$port getName] driven through eco_test_port_buffer"

# ---- a buffer taken out ----------------------------------------------
lassign [lindex [driven_nets BUFx2_* 1] 0] net driver loads
set removed [$driver getInst]
set input [[$removed findITerm A] getNet]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $input
}
set removed_name [$removed getName]
odb::dbInst_destroy $removed
odb::dbNet_destroy $net
puts "eco_changes_make: buffer $removed_name taken out"

set count [write_changes $dir/changes.txt]
estimate_parasitics -placement
set channel [open $dir/made.txt w]
puts $channel [format "%.3f" [corner_slack slow max]]
close $channel
puts "eco_changes_make: $count changes written, setup WNS [format %.3f [corner_slack slow max]] ps"
