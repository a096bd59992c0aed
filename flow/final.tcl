source flow/setup.tcl
source flow/scenes.tcl
source flow/checks.tcl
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
final_setup

# FILL
# Every gap in the rows gets a filler, so that the wells and rails run through.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies

# CHECKS
set report_dir [file dirname $::env(DB_OUT)]
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
set violations [routing_violations $report_dir/final_drc.rpt]
puts "final: $violations routing violations"
if {$violations != 0} {
  error "final: the routed layout breaks the rules in $violations places ($report_dir/final_drc.rpt)"
}
check_antennas

# OUTPUTS
# Written before extraction, which drops the router's patches.
set stem [file rootname $::env(DB_OUT)]
write_db $::env(DB_OUT)
write_def $stem.def
write_verilog $stem.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $stem.spef
check_setup -verbose
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
