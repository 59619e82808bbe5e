# ------------------------------------------------------------------
# picture.tcl   Instance boxes of a stage database for its picture
# ------------------------------------------------------------------

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

set boxes [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $boxes "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  # Fillers are left out, so that a final database shows its cells.
  if {[$master isFiller]} {
    continue
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match SDFH* $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match *_SL $name]} {
    set kind slvt
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
