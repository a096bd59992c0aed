# LEVEL
set level lsched_port

# CLOCK TREES
set tree_modes {r1 shift}
set clock_macros {fakeram_256x128}
set tree_script flow/lsched_port/trees.tcl

# GLOBAL ROUTE
# Wires on M1 to M6
set signal_layers M2-M6
set clock_layers M2-M6
set upper_layers M4-M6
set hold_margin 15

# DETAILED ROUTE
set top_routing_layer M6

# LEVEL STEPS
proc tree_setup {} {}

proc routing_setup {} {}

proc repair_setup {} {
  hold_margin_across_receiver 50.0
}

proc final_setup {} {}
