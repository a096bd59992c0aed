# TREES
# The tree is built in r1 alone. There clk_core is generated from clk_a through the mux, and the tree
# builder would grow one tree from the clk_a port across the mux. A clock of the same name on the mux
# output makes that pin the root, so clk_a's tree ends at the mux; the SDC is read again after the
# tree. The sinks of clk_core are the top's registers and the partitions' clk_core pins, whose own
# insertion comes from their timing views, so the near branches are delayed to match the far
# partitions.
create_clock -name clk_core -period 943.0 [get_pins u_clock_mux.u_scan_mux.u_mux/Y]
set clock_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -max_slew 50 -max_skew 40 -apply_ndr none
attach_clock_pins_buffered $macro_pins $clock_buffer

set block [ord::get_db_block]

# FORWARDED CLOCK
# m_axis_aclk leaves from the root of the clk_core tree through a buffer of its own, so that the
# port drives no clock pin straight. The port lies about 260 um from the clock mux on the left
# edge; driven by the mux itself, that wire brought the port buffer's input to 324 ps of slew at SS
# against the 320 ps limit (flow's extraction), so a tree buffer beside the mux drives it.
set port_buffer [buffer_output_port m_axis_aclk BUFx4f_ASAP7_75t_R]
$port_buffer setDoNotTouch 1
set root_pin [$port_buffer findITerm A]
set root_net [$root_pin getNet]
set forward_net [odb::dbNet_create $block m_axis_aclk_forward]
$forward_net setSigType CLOCK
set forward_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] m_axis_aclk_forward_buffer]
[$forward_buffer findITerm A] connect $root_net
[$forward_buffer findITerm Y] connect $forward_net
$port_buffer setDoNotTouch 0
$root_pin disconnect
$root_pin connect $forward_net
$port_buffer setDoNotTouch 1
lassign [[$block findInst u_clock_mux.u_scan_mux.u_mux] getLocation] mux_x mux_y
$forward_buffer setLocation $mux_x $mux_y
$forward_buffer setPlacementStatus PLACED
$forward_buffer setDoNotTouch 1

# SCAN CLOCK
# In shift, scan_clk runs from its pin on the left edge to the clock mux at the corner, the hclk mux
# and the eight receiver muxes along the bottom edge. Its own net gets a tree in the shift mode; the
# trees behind the muxes stay.
set modes {r1 shift}
define_mode_scenes $modes $corners
read_sdc -mode shift constraints/lsched_top.shift.sdc
set_mode shift
clock_tree_synthesis -clk_nets scan_clk -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -max_slew 50 -apply_ndr none

# TIMING BEHIND THE TREES
# Port delays count from the mean arrival at the registers.
set ::clock_tree_built 1
read_mode_constraints lsched_top $modes
estimate_parasitics -placement

# AHB CLOCK
# In shift, the AHB registers take scan_clk through the hclk mux near the left edge, far sooner than
# the clk_core registers behind the clock mux, and the AHB crossing into clk_core would need more
# hold delay than its bound of one core period leaves. A chain of buffers behind the hclk mux delays
# the AHB tree to the clk_core registers' mean arrival. In r1 and r2 hclk is asynchronous to the other
# clocks, and the AHB port budgets follow the tree.
set_mode r1
set ::core_pins [register_clock_pins clk_core]
set ::ahb_pins [register_clock_pins hclk]
# The chains take the low-Vt buffer of the trees, so that they track the trees from the slow corner
# to the fast one; with the regular-Vt buffer the receiver chains matched at the slow corner and
# left the receiver side 116 ps late at the fast one (flat timing of the receiver-chain trial).
set delay_buffer BUFx4f_ASAP7_75t_L
proc ahb_lag {} {
  expr {[mean_arrival $::core_pins shift_SS] - [mean_arrival $::ahb_pins shift_SS]}
}
puts [format "clock: the AHB registers lead the clk_core registers by %.1f ps in shift" [ahb_lag]]
set lag [align_clock_output u_hclk_mux.u_mux Y $delay_buffer 18.0 ahb_lag]
puts [format "clock: after the chain the AHB registers lead by %.1f ps in shift" $lag]
report_clock_latency
report_clock_skew

# RECEIVER CLOCKS
# In shift each partition's rx_clk pin takes scan_clk from its receiver mux on the bottom edge, several
# hundred ps before the clk_core trunk brings it to the partition's clk_core pin. The partition is
# timed with both pins arriving together, so a chain behind each receiver mux brings the rx_clk pin to
# the clk_core pin. The chain is aimed 15 ps early on placement estimates, about what the routed
# and extracted arrivals came out later than so estimated once the clock mux no longer drove the
# forwarded clock's wire; the routed ECO stage trims each chain from the extracted arrivals. rx_clk
# is asynchronous to every other clock in r1 and r2, and the camera budgets count from the pin.
set ::routing_allowance 15.0
detailed_placement
estimate_parasitics -placement
proc receiver_lag {camera} {
  expr {[mean_arrival [get_pins u_port$camera/clk_core] shift_SS] -
        [mean_arrival [get_pins u_port$camera/rx_clk] shift_SS] - $::routing_allowance}
}
foreach camera {0 1 2 3 4 5 6 7} {
  puts [format "clock: rx_clk of u_port%d leads its clk_core by %.1f ps in shift" $camera [receiver_lag $camera]]
  set lag [align_clock_output u_rx_mux$camera.u_mux Y $delay_buffer 22.0 [list receiver_lag $camera]]
  puts [format "clock: after the chain rx_clk of u_port%d leads by %.1f ps in shift" $camera $lag]
}

# LEGALIZED CHAINS
detailed_placement
