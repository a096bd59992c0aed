source flow/setup.tcl
source flow/scenes.tcl
source $::env(PNR_HOOKS)
source $::env(LEVEL_SETTINGS)
set modes {r1 shift}
set corners {SS FF}
set ::clock_tree_built 1
read_corner_libs $corners
read_db $::env(DB_IN)
define_mode_scenes $modes $corners
read_mode_constraints $level $modes
source $platform/setRC.tcl
set_dont_use $flow_dont_use
routing_setup

# DETAILED ROUTE
# The kit has no antenna rules, so the router's own antenna cure finds nothing to do.
set report_dir [file dirname $::env(DB_OUT)]
detailed_route -bottom_routing_layer M1 -top_routing_layer $top_routing_layer -output_drc $report_dir/route_drc.rpt -verbose 1
write_db $::env(DB_OUT)
