source flow/setup.tcl
source flow/scenes.tcl
source flow/checks.tcl
source flow/clock.tcl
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
set_wire_rc -clock -layer M5
set_dont_use $flow_dont_use
routing_setup

# GLOBAL ROUTE
# M2 and M3 lose a share to the rails, the cell pins and the vias down to them.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment $upper_layers 0.2
set report_dir [file dirname $::env(DB_OUT)]
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# REPAIR ON ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_setup
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_incremental.rpt
global_connect
check_placement -verbose
check_supplies

# RESULTS
estimate_parasitics -global_routing
check_setup -verbose
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $::env(DB_OUT)
