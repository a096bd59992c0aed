source flow/setup.tcl
source flow/scenes.tcl
source flow/clock.tcl
source flow/ports.tcl
source flow/checks.tcl
source $::env(PNR_HOOKS)
source $::env(LEVEL_SETTINGS)
set corners {SS FF}
set ::clock_tree_built 0
read_corner_libs $corners
read_db $::env(DB_IN)
define_mode_scenes $tree_modes $corners
read_mode_constraints $level $tree_modes
source $platform/setRC.tcl
set_dont_use $flow_dont_use
tree_setup

# CLOCK WIRES
# Clock nets are estimated, and later routed, as M5 wires.
set_wire_rc -clock -layer M5

# MACRO CLOCKS
# The tree builder would put the SRAMs on a tree of their own, clocked well before the registers, so
# their clock pins are taken off before the trees and hung on the register tree after.
set macro_pins [detach_clock_pins [macros_of_masters $clock_macros] clk]

# TREES
source $tree_script

# REPAIR
repair_setup
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10 -skip_pin_swap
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
