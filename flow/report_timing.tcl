source flow/setup.tcl
read_libs
read_db $::env(DB_IN)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

# PLACED TIMING
# Ideal clocks at the slow corner, on placement-estimated wires.
set report $::env(REPORT)
set channel [open $report w]
puts $channel "mode [file tail $::env(SDC_FILE)]"
puts $channel [format "wns %.1f" [sta::worst_slack -max]]
puts $channel [format "tns %.1f" [sta::total_negative_slack -max]]
close $channel
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
check_setup -verbose >> $report
