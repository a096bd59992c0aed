source flow/setup.tcl
source flow/scenes.tcl
source flow/eco.tcl
source flow/lsched_top/channel.tcl
source $::env(PNR_HOOKS)
set modes {r1 shift}
set corners {SS FF}
set ::clock_tree_built 1
read_corner_libs $corners
read_db $::env(DB_IN)
define_mode_scenes $modes $corners
read_mode_constraints lsched_top $modes
source $platform/setRC.tcl
set_dont_use $flow_dont_use
skip_noise_repair
route_nets_on_layers [channel_nets] $channel_layers
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2

# ROUTED TIMING
# Global routes foretell the routed wires only roughly: the routed top met setup on global routes
# and missed it by 3.1 ps at SS in r1 once extracted. This stage repairs setup, and hold after it,
# on the extracted routed wires, and routes again only the nets whose cells changed or moved; it
# removes no buffer, so that every changed net has a cell that changed or moved.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set wns_before [sta::worst_slack_cmd max]
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 5 -skip_pin_swap

# LONG WIRES
# The routed top failed sign-off's slew limit (0.32 ns) on 53 pins at SS, all on 8 nets of 75 to
# 207 um driven by INVx1, INVx2 or BUFx2 cells, mostly the inverters of setup repair, while this
# tool's own timer read under 0.16 ns there: over long thin wires it lets the resistance shield the
# driver far more than sign-off's timer does. Every inverter or buffer of drive 2 or less that
# drives 70 um of wire or more is made four times as strong, and eight times over 140 um.
proc stronger_master {master drive} {
  foreach name [list [regsub {x(p[0-9]+|[0-9]+)f?_ASAP7} $master "x${drive}_ASAP7"] \
                     [regsub {x(p[0-9]+|[0-9]+)f?_ASAP7} $master "x${drive}f_ASAP7"]] {
    set found [[ord::get_db] findMaster $name]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return "NULL"
}
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set length [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]
  if {$length < 70} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(INV|BUF)x(p[0-9]+|1|2)f?_ASAP7} $master]} continue
    set stronger [stronger_master $master [expr {$length >= 140 ? 8 : 4}]]
    if {$stronger eq "NULL"} continue
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $stronger
    $inst setDoNotTouch $kept
    incr upsized
  }
}
puts "eco: $upsized drivers of long wires made stronger"

# PIN ACCESS
# Cells whose routed pins left a V0.M1.AUX.3 marker (a V0 beside M1 that the router widened), each
# mirrored within its row (flow/eco.tcl); the change list below routes their nets again.
#   _36539_ (OR2x2): marker at (50.45, 217.75) um
#   _35340_ (OR2x2): marker at (40.29, 246.11) um
mirror_in_row {_36539_ _35340_}
detailed_placement
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed cells changed, added or moved; [dict size $touched] nets routed again"
global_route -end_incremental
global_connect
check_placement -verbose
set report_dir [file dirname $::env(DB_OUT)]
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $report_dir/eco_drc.rpt -verbose 1

# RESULTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(DB_OUT)
