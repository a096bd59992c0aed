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

# DETAILED ROUTE
# The kit has no antenna rules, so the router's own antenna cure finds nothing to do.
set report_dir [file dirname $::env(DB_OUT)]
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $report_dir/route_drc.rpt -verbose 1
write_db $::env(DB_OUT)
