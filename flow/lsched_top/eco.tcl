source flow/setup.tcl
source flow/scenes.tcl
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
