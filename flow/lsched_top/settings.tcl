source flow/lsched_top/channel.tcl

# LEVEL
set level lsched_top

# CLOCK TREES
# The trees are built in r1 alone; the shift mode joins after them.
set tree_modes {r1}
set clock_macros {fakeram7_256x256 fakeram7_64x256}
set tree_script flow/lsched_top/trees.tcl

# GLOBAL ROUTE
# Wires on M1 to M7, clock trunks on M5 to M7
set signal_layers M2-M7
set clock_layers M5-M7
set upper_layers M4-M7
# The routed layout of the receiver-chain trial read hold on a camera input in shift 22 ps below the
# global route's estimate (+15.1 ps there, -6.9 ps routed), where the reference is the clk_core
# registers' mean arrival; the margin covers that.
set hold_margin 30

# DETAILED ROUTE
set top_routing_layer M7

# LEVEL STEPS
# Clock trunks route on M5 to M7.
proc tree_setup {} {
  skip_noise_repair
  route_nets_on_layers [channel_nets] $::channel_layers
  set_routing_layers -signal M2-M7 -clock M5-M7
}

proc routing_setup {} {
  skip_noise_repair
  route_nets_on_layers [channel_nets] $::channel_layers
}

proc repair_setup {} {}

proc final_setup {} {
  skip_noise_repair
}
