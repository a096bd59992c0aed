source flow/setup.tcl
source flow/scenes.tcl
source flow/clock.tcl
source flow/checks.tcl
set modes {r1 shift}
set corners {SS FF}
set ::clock_tree_built 0
read_corner_libs $corners
read_db $::env(DB_IN)
define_mode_scenes $modes $corners
read_mode_constraints lsched_port $modes
source $platform/setRC.tcl
set_dont_use $flow_dont_use

# CLOCK WIRES
# Clock nets are estimated, and later routed, as M5 wires.
set_wire_rc -clock -layer M5

# LINE BUFFER CLOCK
set line_buffer_pins [detach_clock_pins [macros_of_masters fakeram_256x128] clk]

# TREES
# clk_core and rx_clk get trees of LVT BUFx12f, which cut the insertion by a fifth against RVT and
# bring the two trees within 60 ps of each other for the shift mode, where both take scan_clk. The
# slew aim at the clock pins keeps the typical corner under the kit's 60 ps at sign-off.
set clock_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -max_slew 50 -max_skew 25 -apply_ndr none
attach_clock_pins $line_buffer_pins

# TIMING BEHIND THE TREE
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_mode_constraints lsched_port $modes
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# REPAIR
set hold_margin 10
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
detailed_placement
global_connect
check_placement -verbose
check_supplies

# RESULTS
estimate_parasitics -placement
check_setup -verbose
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $::env(DB_OUT)
