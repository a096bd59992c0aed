source flow/setup.tcl
source flow/scenes.tcl
source flow/eco.tcl
set modes {r1 shift}
set corners {SS FF}
set ::clock_tree_built 1
read_corner_libs $corners
read_db $::env(DB_IN)
define_mode_scenes $modes $corners
read_mode_constraints lsched_port $modes
source $platform/setRC.tcl
set_dont_use $flow_dont_use

# ROUTED ECO
# Cells whose pin access left a rule marker in the routed layout, each with the marker, are mirrored
# within their rows (flow/eco.tcl). Only the wires of the nets on those cells are routed again.
#   _33453_ (OAI21x1): V0.M1.AUX.3 at (32.37, 48.74) um, where the router widened the cell's M1 pin
#   beside a V0
#   _37382_ (OAI21x1): V0.M1.AUX.3 at (41.23, 3.10) um, the same
set mirrored {_33453_ _37382_}
set touched [mirror_in_row $mirrored]
puts "eco: [llength $mirrored] cells mirrored, [llength $touched] nets routed again"
check_placement -verbose

set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M6 0.2
if {[llength $touched]} {
  global_route -start_incremental
  foreach net $touched {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  set report_dir [file dirname $::env(DB_OUT)]
  detailed_route -bottom_routing_layer M1 -top_routing_layer M6 -output_drc $report_dir/eco_drc.rpt -verbose 1
}
write_db $::env(DB_OUT)
