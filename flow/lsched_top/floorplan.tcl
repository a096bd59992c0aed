source flow/setup.tcl
source flow/scan.tcl
read_kit_lefs
read_libs
read_verilog $::env(NETLIST)
link_design lsched_top
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $flow_dont_use

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27
set track 0.048
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# OUTLINE
# The bottom arm holds the row of partitions over the strip of camera buffers, with the channel
# above it. The die is twice the arm's height, and the notch at the upper right takes half its
# width and half its height.
set margin 1.08
set strip 4.0
set channel 24.0
set spacing 10.0
set end_gap 3.0
set partitions [instances_of lsched_port]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

set partition_pitch [snap_up [expr {$partition_width + $spacing}] $track]
set row_x [snap_up [expr {$margin + $end_gap}] $track]
set row_y [snap_up [expr {$margin + $strip}] $track]
set arm_height [expr {$margin + [snap_up [expr {$row_y + $partition_height + $channel - $margin}] $row_height]}]
set die_height [expr {2.0 * $arm_height}]
set die_width [expr {$margin + [snap_up [expr {$row_x + 7 * $partition_pitch + $partition_width + $end_gap}] $site_width]}]
set notch_x [expr {$margin + [snap [expr {$die_width / 2.0 - $margin}] $site_width]}]
set notch_y $arm_height
puts [format "outline: die %.3f x %.3f um, notch from (%.3f, %.3f), partitions %.3f x %.3f um every %.3f um" \
  $die_width $die_height $notch_x $notch_y $partition_width $partition_height $partition_pitch]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# NOTCH
# The upper right quarter stays empty: its rows are cut, and a placement blockage and obstructions
# on every metal keep cells and wires out. The obstructions start a little inside the notch, so that
# the supply rails on its lower edge stay whole for the row beneath.
set notch [list $notch_x $notch_y $die_width $die_height]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $notch_y - 1e-6} continue
  set site [$row getSite]
  set sites [expr {([dbu $notch_x] - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orientation HORIZONTAL $sites [$site getWidth]
}
create_blockage -region $notch
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer [dbu [expr {$notch_x + 0.108}]] [dbu [expr {$notch_y + 0.054}]] [dbu $die_width] [dbu $die_height]
}

# PARTITIONS
# u_port0 to u_port7 from left to right, all R0, camera pins down over the strip.
set index 0
foreach partition $partitions {
  set x [expr {$row_x + $index * $partition_pitch}]
  place_macro -macro_name [$partition getName] -location [list $x $row_y] -orientation R0
  $partition setPlacementStatus FIRM
  incr index
}

# SRAMS
# Left arm, from the left edge: the context SRAM (MY) with its pins towards the stream, AHB and
# context logic, then two pairs of history columns, back to back, each pair with its pins on the
# outside (R0 then MY), so that every pin edge faces a logic channel. Each column holds two
# history SRAMs.
set histories [instances_of fakeram7_256x256]
set context [lindex [instances_of fakeram7_64x256] 0]
set sram_width [microns [[[lindex $histories 0] getMaster] getWidth]]
set history_height [microns [[[lindex $histories 0] getMaster] getHeight]]
set context_height [microns [[$context getMaster] getHeight]]
set logic_band 24.0
set back_to_back 2.0
set stack_gap 4.0
set core_top [expr {$die_height - $margin}]
set channel_width [expr {($notch_x - $margin - 5 * $sram_width - $logic_band - 2 * $back_to_back) / 2.0}]

set context_y [expr {floor(($core_top - $context_height) / $track) * $track}]
place_macro -macro_name [$context getName] -location [list [snap_up $margin $site_width] $context_y] -orientation MY
$context setPlacementStatus FIRM

set column_x [expr {$margin + $sram_width + $logic_band}]
set columns {}
foreach orientation {R0 MY R0 MY} gap_after [list $back_to_back $channel_width $back_to_back $channel_width] {
  lappend columns [list [snap_up $column_x $site_width] $orientation]
  set column_x [expr {$column_x + $sram_width + $gap_after}]
}
set upper_y [expr {floor(($core_top - $history_height) / $track) * $track}]
set lower_y [expr {floor(($upper_y - $stack_gap - $history_height) / $track) * $track}]
set index 0
foreach history $histories {
  lassign [lindex $columns [expr {$index / 2}]] x orientation
  set y [expr {$index % 2 ? $upper_y : $lower_y}]
  place_macro -macro_name [$history getName] -location [list $x $y] -orientation $orientation
  $history setPlacementStatus FIRM
  incr index
}

# SCAN FLOPS
swap_scan_flops

# CLOCK MUX
# The mux and its select synchronizers stand in the left arm at the corner of the L, near the middle
# of the clk_core sinks, below the last history column. A region keeps them together there; it is
# made after the flop swap, which makes the flops anew.
set mux_width 20.0
set mux_height 12.0
set mux_x [snap [expr {$notch_x - $mux_width - 6.0}] $site_width]
set mux_y [expr {$margin + [snap_up [expr {$arm_height + 2.0 - $margin}] $row_height]}]
set mux_region [odb::dbRegion_create $block clock_mux]
$mux_region setRegionType INCLUSIVE
odb::dbBox_create $mux_region [dbu $mux_x] [dbu $mux_y] [dbu [expr {$mux_x + $mux_width}]] [dbu [expr {$mux_y + $mux_height}]]
set mux_group [odb::dbGroup_create $mux_region clock_mux]
set mux_cells 0
foreach inst [$block getInsts] {
  if {[string match u_clock_mux.* [$inst getName]]} {
    $mux_group addInst $inst
    incr mux_cells
  }
}
puts [format "clock mux: %d cells in (%.3f, %.3f) to (%.3f, %.3f)" $mux_cells $mux_x $mux_y \
  [expr {$mux_x + $mux_width}] [expr {$mux_y + $mux_height}]]

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# PINS
# Each camera's pins on the bottom edge under its partition; the stream, AHB, clocking and test pins
# on the left edge. No pin lies on the notch's edges.
set left_pins {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  if {![regexp {^(cam|rx_clk|rx_rst_n)([0-7])} $name -> group camera]} {
    lappend left_pins $name
    continue
  }
  dict lappend camera_pins $camera $name
}
dict for {camera names} $camera_pins {
  set left [expr {$row_x + $camera * $partition_pitch}]
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $left [expr {$left + $partition_width}]]
}
set_io_pin_constraint -pin_names $left_pins -region [format "left:%.3f-%.3f" 2.0 [expr {$die_height - 2.0}]]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

write_db $::env(DB_OUT)
