# ------------------------------------------------------------------
# floorplan.tcl   Outline, macros, keep-outs, pins and taps
# ------------------------------------------------------------------

set stage_input $::env(FLOW_NETLIST)
source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Placement grid: site width, row height, and their common multiple
# with the M4 pitch. Macro corners and the core top lie on the last,
# so that the macros sit on rows and their M4 pins on tracks.
set site_width 0.054
set macro_grid 2.160

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# ==================================================================
# Outline
# ==================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was fixed at RTL freeze from the frozen netlist of commit
# 57f0f2d, whose cells and macros take 23,775.9 um2 as read here. At 56%
# that asks for a core of 42,457 um2. A 4:3 die with the core one macro
# grid step inside it, solving (4k - 2m)(3k - 2m) = 42,457 for k, then
# snapping the width to the site and the height to the macro grid,
# gives the figures below (die 1.339:1, 56.25% at the floorplan).
set margin            $macro_grid
set core_width        238.626
set core_height       177.120
set die_width         [expr {$core_width + 2.0 * $margin}]
set die_height        [expr {$core_height + 2.0 * $margin}]

puts [format "Standard cells     %10.1f um2" $cell_area]
puts [format "Macros             %10.1f um2" $macro_area]
puts [format "Core               %10.3f x %.3f um" $core_width $core_height]
puts [format "Die                %10.3f x %.3f um (ratio %.4f)" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "Start utilization  %10.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set core_left   $margin
set core_bottom $margin
set core_right  [expr {$margin + $core_width}]
set core_top    [expr {$margin + $core_height}]

# ==================================================================
# Macros
# ==================================================================

# Each wrapper instance name picks its macro, whatever hierarchy the
# netlist keeps above it.
proc find_macro {master_name wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp "(^|\\.)${wrapper}\\.u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master_name named ${wrapper}.u_macro"
  }
  return [lindex $found 0]
}

# The M4 pins of every macro stand 0.288 um apart from 0.060 um above
# its origin, so an origin on the 0.048 um M4 pitch puts them on track.
proc place_at {inst x y orientation} {
  if {abs($y / 0.048 - round($y / 0.048)) > 1e-6} {
    error "floorplan: [$inst getName] at y = $y um would put its pins off the M4 tracks"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc width_of {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDefUnits]}]
}

proc height_of {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDefUnits]}]
}

set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 15} {
  error "floorplan: $macro_count macros in the netlist, 15 expected"
}

# ---- data row along the north edge -------------------------------

# fakeram pins are on the west edge in R0. MY turns them east, so in
# each way pair bank 0 (MY) and bank 1 (R0) face a shared channel.
# A log channel of 6.48 um leaves one 2.16 um strip of rows between
# the keep-outs, where the clock buffer of each log macro stands next
# to its pin. At 4.32 um the keep-outs met, and the nearest buffer sat
# 44 um away, which gave the log clock pins 81 ps of slew.
set log_channel  6.48
set pair_channel 10.8
set halo         2.16

set logs {}
foreach index {0 1 2} {
  lappend logs [find_macro fakeram7_256x32 u_log_$index]
}
set pairs {}
foreach way {0 1 2 3} {
  lappend pairs [list [find_macro fakeram_256x128 u_data_w${way}_b0] [find_macro fakeram_256x128 u_data_w${way}_b1]]
}

# Rows left east of the row would be too short to use, so any space
# under 10.8 um there widens the four pair channels instead and the
# last macro meets the east edge.
set row_width 0.0
foreach inst $logs {
  set row_width [expr {$row_width + [width_of $inst] + $log_channel}]
}
foreach pair $pairs {
  set row_width [expr {$row_width + 2.0 * [width_of [lindex $pair 0]] + $pair_channel}]
}
set row_spare [expr {$core_width - $row_width}]
if {$row_spare < 0} {
  error "floorplan: data row needs [format %.2f $row_width] um, core is [format %.2f $core_width] um wide"
}
if {$row_spare < 10.8} {
  set pair_channel [expr {$pair_channel + $row_spare / 4.0}]
}
puts [format "Data row           %10.2f um wide, pair channels %.2f um" $row_width $pair_channel]

set data_height [height_of [lindex $pairs 0 0]]
set row_y [expr {$core_top - $data_height}]
set x $core_left

set channels {}
foreach inst $logs {
  place_at $inst $x [expr {$core_top - [height_of $inst]}] MY
  set edge [expr {$x + [width_of $inst]}]
  set x [snap_up [expr {$edge + $log_channel}] $site_width]
  lappend channels [list $edge [expr {$core_top - [height_of $inst]}] $x $core_top]
}
set pairs_left $x

foreach pair $pairs {
  lassign $pair bank0 bank1
  place_at $bank0 $x $row_y MY
  set edge [expr {$x + [width_of $bank0]}]
  set bank1_x [snap_up [expr {$edge + $pair_channel}] $site_width]
  if {$row_spare < 10.8 && $pair eq [lindex $pairs end]} {
    set bank1_x [expr {$core_right - [width_of $bank1]}]
  }
  lappend channels [list $edge $row_y $bank1_x $core_top]
  place_at $bank1 $bank1_x $row_y R0
  set x [snap_up [expr {$bank1_x + [width_of $bank1]}] $site_width]
}
set row_right [expr {min($x, $core_right)}]

# ---- tag and backup registers on the west edge -------------------

# Both face east, the tag toward the request and real address
# registers, the register file toward the update and restore ports.
set tag [find_macro fakeram7_64x256 u_tag]
set tag_y [expr {$row_y - 2.0 * $halo - [height_of $tag]}]
set tag_y [expr {floor($tag_y / $macro_grid + 1e-6) * $macro_grid}]
place_at $tag $core_left $tag_y MY

set brf [find_macro fakeregfile_64x64 u_brf]
if {$core_bottom + [height_of $brf] + 2.0 * $halo > $tag_y} {
  error "floorplan: no room for u_brf under u_tag on the west edge"
}
place_at $brf $core_left $core_bottom MY

# ---- check macros south of the way select ------------------------

# A facing pair on the south edge, centred under the way pairs.
set check0 [find_macro fakeram7_64x256 u_check_b0]
set check1 [find_macro fakeram7_64x256 u_check_b1]
set pairs_mid   [expr {($pairs_left + $row_right) / 2.0}]
set check_x [snap [expr {$pairs_mid - [width_of $check0] - $pair_channel / 2.0}] $site_width]
place_at $check0 $check_x $core_bottom MY
set edge [expr {$check_x + [width_of $check0]}]
set x [snap_up [expr {$edge + $pair_channel}] $site_width]
lappend channels [list $edge $core_bottom $x [expr {$core_bottom + [height_of $check0]}]]
place_at $check1 $x $core_bottom R0

# ---- keep-outs ---------------------------------------------------

set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst -$halo_dbu -$halo_dbu $halo_dbu $halo_dbu
  }
}

# The placer would pack logic into the pin channels and choke their
# mouths, so it is kept out of them. The blockages are soft, so the
# hold and repair buffers that the macro pins need can still be
# legalized there.
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# ==================================================================
# Pins
# ==================================================================

# Port names of one group, in the order given, each bus from bit 0 up.
proc ports_by_bit {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend group [list $bit $name]
      }
    }
    if {![llength $group]} {
      error "floorplan: no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $group] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# Spreads pins evenly over a stretch of one die edge, on the tracks of
# their layer. West and east run from north to south, south from west
# to east.
proc place_on_edge {names edge layer from to} {
  set tracks(M5) {0.012 0.048}
  set tracks(M6) {0.016 0.064}
  set tracks(M7) {0.016 0.064}
  lassign $tracks($layer) offset pitch
  set step [expr {($to - $from) / [llength $names]}]
  set die [[ord::get_db_block] getDieArea]
  set die_right [expr {double([$die xMax]) / [[ord::get_db_block] getDefUnits]}]
  set index 0
  foreach name $names {
    if {$edge eq "south"} {
      set along [expr {$from + $step * ($index + 0.5)}]
    } else {
      set along [expr {$to - $step * ($index + 0.5)}]
    }
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_right $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    incr index
  }
}

# ---- core ports, west --------------------------------------------

# M6 passes over the west-edge macros, so the core ports can use the
# whole edge. They run from north to south as the load pipeline runs.
set west_ports [ports_by_bit {
  core_ra_addr* core_ra_kill
  core_req_valid core_req_ready core_req_op* core_req_addr* core_req_be* core_req_data*
  core_rsp_valid core_rsp_ready core_rsp_err core_rsp_data*
  core_upd_valid core_upd_ready core_upd_data*
  core_rest_valid core_rest_ready core_rest_data*
}]
place_on_edge $west_ports west M6 [expr {$core_bottom + 1.0}] [expr {$core_top - 1.0}]

# ---- L2 channel, east --------------------------------------------

set east_ports [ports_by_bit {
  l2_tx_valid l2_tx_ready l2_tx_cmd* l2_tx_addr* l2_tx_data* l2_tx_reset
  l2_rx_valid l2_rx_ready l2_rx_cmd* l2_rx_addr* l2_rx_data*
}]
place_on_edge $east_ports east M6 [expr {$core_bottom + 1.0}] [expr {$core_top - 1.0}]

# ---- AXI, clock, reset and retry, south ----------------------------

set south_ports [ports_by_bit {
  axi_awvalid axi_awready axi_awaddr* axi_wvalid axi_wready axi_wdata* axi_wstrb*
  axi_bvalid axi_bready axi_bresp* axi_arvalid axi_arready axi_araddr*
  axi_rvalid axi_rready axi_rdata* axi_rresp* axi_irq axi_rst_n
  clk clk_axi_en rst_n scan_en
  rty_req rty_busy rty_done rty_fwd rty_ckpt_req rty_ckpt_done rty_err_ce rty_err_ue rty_fatal
}]
place_on_edge $south_ports south M5 [expr {$core_left + 1.0}] [expr {$core_right - 1.0}]

# Chain i is stitched in the i-th eighth of the die from the west, so
# its two ports sit under that strip, on M7 clear of the M5 pins.
set strip [expr {$core_width / 8.0}]
foreach index {0 1 2 3 4 5 6 7} {
  set strip_left [expr {$core_left + $index * $strip}]
  place_on_edge [list "scan_in\[$index\]" "scan_out\[$index\]"] south M7 $strip_left [expr {$strip_left + $strip}]
}

# ==================================================================
# Taps
# ==================================================================

tapcell \
  -distance        25 \
  -tapcell_master  TAPCELL_ASAP7_75t_L \
  -endcap_master   TAPCELL_ASAP7_75t_L \
  -halo_width_x    $halo \
  -halo_width_y    $halo

write_db $::env(FLOW_DIR)/2_floorplan.odb
