#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# derive_memories.tcl   Derive the macro set from the installed kit
# ------------------------------------------------------------------

set top     flounder_l1d
set rtl_dir rtl
set out_dir build/memories

foreach {option value} $argv {
  switch -- $option {
    -top    { set top $value }
    -rtl    { set rtl_dir $value }
    -out    { set out_dir $value }
    default {
      puts stderr "derive_memories: unknown option $option"
      exit 2
    }
  }
}

proc fail {message} {
  puts stderr "derive_memories: ERROR: $message"
  exit 1
}

# ------------------------------------------------------------------
# Kit shapes
# ------------------------------------------------------------------

# The 256x256 shape is withdrawn by the memory release and must never
# reach the design, even though the kit still carries its views.
set withdrawn {fakeram7_256x256}

if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lef_dir      [file join $platform_dir lef]
set lib_dir      [file join $platform_dir lib NLDM]
foreach dir [list $lef_dir $lib_dir] {
  if {![file isdirectory $dir]} {
    fail "kit folder $dir not found"
  }
}

set kit_shapes {}
foreach lef [lsort [glob -nocomplain -directory $lef_dir fakeram*.lef fakeregfile*.lef]] {
  set name [file rootname [file tail $lef]]
  if {[file exists [file join $lib_dir $name.lib]]} {
    lappend kit_shapes $name
  } else {
    puts "derive_memories: $name has a LEF but no Liberty file, left out"
  }
}
if {[llength $kit_shapes] == 0} {
  fail "no fakeram or fakeregfile shapes in $lef_dir"
}

set shapes {}
foreach name $kit_shapes {
  if {$name ni $withdrawn} {
    lappend shapes $name
  }
}
puts "derive_memories: [llength $kit_shapes] shapes in the kit, [llength $shapes] after removing $withdrawn"

# ------------------------------------------------------------------
# Shapes named in the RTL
# ------------------------------------------------------------------

set rtl_files [lsort [glob -nocomplain -directory $rtl_dir *.sv *.v]]
if {[llength $rtl_files] == 0} {
  fail "no RTL files in $rtl_dir"
}

# Comments are stripped first, so that only code can name a shape.
set named {}
foreach path $rtl_files {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {//[^\n]*} $text " " text
  foreach {match name} [regexp -all -inline {\m(fake(?:ram|regfile)\w*)} $text] {
    dict lappend named $name $path
  }
}

set errors 0
dict for {name paths} $named {
  set where [join [lsort -unique $paths] ", "]
  if {$name in $withdrawn} {
    puts stderr "derive_memories: ERROR: $where names $name, which is removed from the set"
    incr errors
  } elseif {$name ni $shapes} {
    puts stderr "derive_memories: ERROR: $where names $name, which is not a shape of the kit"
    incr errors
  }
}
if {$errors > 0} {
  exit 1
}
if {[dict size $named] == 0} {
  fail "the RTL in $rtl_dir names no memory shape"
}

# ------------------------------------------------------------------
# Instance counts from the elaborated design
# ------------------------------------------------------------------

file mkdir $out_dir
set work_dir  [file normalize $out_dir]
set yosys_log [file join $out_dir elaborate.log]
foreach stale [glob -nocomplain -directory $out_dir memories.mk memories.txt count_*.txt] {
  file delete $stale
}

# The kit's Liberty views stand in for the macros and the clock gate, so
# elaboration also checks every pin name that the wrappers connect.
set script [file join $work_dir elaborate.ys]
set handle [open $script w]
foreach name [dict keys $named] {
  puts $handle "read_liberty -lib [file join $lib_dir $name.lib]"
}
puts $handle "read_liberty -lib [file join $lib_dir asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib]"
set sources {}
foreach path $rtl_files {
  lappend sources [file normalize $path]
}
puts $handle "read_slang $sources --top $top"
puts $handle "hierarchy -top $top"
puts $handle "flatten"
foreach name [dict keys $named] {
  puts $handle "tee -q -o [file join $work_dir count_$name.txt] select -count t:$name"
}
close $handle

if {[catch {exec yosys -q -l $yosys_log -s $script} message]} {
  puts stderr $message
  fail "elaboration of $top failed, see $yosys_log"
}

set kept {}
foreach name [dict keys $named] {
  set count_file [file join $out_dir count_$name.txt]
  if {![file exists $count_file]} {
    fail "yosys wrote no count for $name"
  }
  set handle [open $count_file r]
  set line [string trim [read $handle]]
  close $handle
  if {![regexp {^(\d+) objects\.$} $line -> count]} {
    fail "cannot read the count of $name from '$line'"
  }
  if {$count == 0} {
    puts "derive_memories: $name is named in the RTL but not instantiated under $top"
    continue
  }
  dict set kept $name $count
}
if {[dict size $kept] == 0} {
  fail "$top instantiates no memory macro"
}

# ------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------

proc lef_size {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
    fail "no SIZE statement in $path"
  }
  return [list $width $height]
}

set lefs {}
set libs {}
set table [format "%-20s %9s %9s %6s" "# shape" "width_um" "height_um" "count"]
foreach name [lsort [dict keys $kept]] {
  set lef [file join $lef_dir $name.lef]
  lassign [lef_size $lef] width height
  lappend lefs $lef
  lappend libs [file join $lib_dir $name.lib]
  append table "\n" [format "%-20s %9s %9s %6d" $name $width $height [dict get $kept $name]]
}

set banner "# Generated by scripts/derive_memories.tcl from the kit in $platform_dir"

set handle [open [file join $out_dir memories.txt] w]
puts $handle $banner
puts $handle $table
close $handle

set handle [open [file join $out_dir memories.mk] w]
puts $handle $banner
puts $handle ""
puts $handle "MACRO_LEFS = \\\n  [join $lefs " \\\n  "]"
puts $handle ""
puts $handle "MACRO_LIBS = \\\n  [join $libs " \\\n  "]"
close $handle

puts $table
puts "derive_memories: wrote [file join $out_dir memories.mk] and memories.txt"
