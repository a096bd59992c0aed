source flow/setup.tcl
source flow/scan.tcl
read_kit_lefs
read_libs
read_verilog $::env(NETLIST)
link_design lsched_port
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $flow_dont_use

# OUTLINE
# A 1:3 die whose core holds the synthesized cells and the SRAM at the starting utilization.
set utilization 0.54
set margin 1.08
set site_width 0.054
set row_height 0.27

set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set die_width [expr {(8.0 * $margin + sqrt(64.0 * $margin ** 2 - 12.0 * (4.0 * $margin ** 2 - $core_target))) / 6.0}]
set core_width [expr {round(($die_width - 2.0 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {3.0 * $die_width}]
set core_height [expr {floor(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
odb::dbDoubleProperty_create [ord::get_db_block] synthesized_cell_area $cell_area
puts [format "outline: cells %.1f um2, SRAM %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# LINE BUFFER
# The SRAM stands in the upper right corner in R0, so its pins on the left face the core-side logic.
# Its y sits on the M4 track pitch so that every pin lands on a track.
set core [[ord::get_db_block] getCoreArea]
foreach sram [[ord::get_db_block] getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set width [microns [[$sram getMaster] getWidth]]
  set height [microns [[$sram getMaster] getHeight]]
  set x [expr {floor(([microns [$core xMax]] - $width) / $site_width) * $site_width}]
  set y [expr {floor(([microns [$core yMax]] - $height) / 0.048) * 0.048}]
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation R0
  $sram setPlacementStatus FIRM
}

# SCAN FLOPS
# Every flop becomes its scan twin of the same flavour and drive, with SE on scan_en.
swap_scan_flops

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# PINS
# Camera side on the bottom edge, the core side and the scan ports on the top edge.
set camera_pins {}
set core_pins {}
foreach term [[ord::get_db_block] getBTerms] {
  set name [$term getName]
  if {[regexp {^(cam_|rx_)} $name]} {
    lappend camera_pins $name
  } elseif {[$term getSigType] ni {POWER GROUND}} {
    lappend core_pins $name
  }
}
set_io_pin_constraint -pin_names $camera_pins -region bottom:*
set_io_pin_constraint -pin_names $core_pins -region top:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

write_db $::env(DB_OUT)
