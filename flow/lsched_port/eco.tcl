source flow/setup.tcl
source flow/scenes.tcl
source flow/eco.tcl
source $::env(PNR_HOOKS)
set modes {r1 shift}
set corners {SS FF}
set ::clock_tree_built 1
read_corner_libs $corners
read_db $::env(DB_IN)
define_mode_scenes $modes $corners
read_mode_constraints lsched_port $modes
source $platform/setRC.tcl
set_dont_use $flow_dont_use

# PIN ACCESS
# Where the router crosses a cell's pin stub in M1 it may cover a V0 of the cell whole, which
# leaves a V0.M1.AUX.3 marker. Every cell whose stub the routed wires cross is moved off the M1
# track and its nets are routed again, until no crossing is left (flow/eco.tcl).
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M6 0.2
set report_dir [file dirname $::env(DB_OUT)]
mend_pin_access M1 M6 $report_dir/eco_drc.rpt
check_placement -verbose

# SLEW LIMITS
# Sign-off times the scan enable tree, which case analysis holds constant in every mode, as if it
# switched, while this tool's timer gives such nets no slew (tools/README.rst). They are reported
# with the scan controls freed; the stage makes no repair.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set held [release_case_analysis {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -violators
restore_case_analysis $held
write_db $::env(DB_OUT)
