# SCAN ORDER
set scan_hop_bound 20.0
set scan_window 6
set scan_skew_allowance 1.0
set scan_fixed_flops {\.stage\[[0-9]+\]\$}

# THRESHOLD FLAVOURS
set vt_headroom 60.0
set vt_guard 30.0
set vt_keep {^(clkbuf|clkload|clknet)}
set vt_keep_port_cones 1

# HOLD MARGINS
set hold_cell_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set camera_ports {cam_*}
set partition_master ""
set hold_margins {camera 25.0 port 25.0 partition 25.0 macro 8.0 crossing 8.0 data 8.0 scan_in 8.0}
set hold_rebuild_classes {scan_in data macro}
# The hold stage pads to the margin only the classes that it rebuilds. The others keep the buffers
# that their margin needs, and get cells only where hold is missed, so that paths the recovery left
# alone keep 1.2's delay.
set repair_margins {camera 0.0 port 0.0 partition 0.0 crossing 0.0 macro 8.0 data 8.0 scan_in 8.0}

# SETUP FLOOR
# The worst setup slacks of the 1.2 layout at SS as the router's timer reads them on sign-off's
# extraction (sign-off: r1 155.7 ps, r2 395.1 ps).
set setup_floor {r1 150.1 r2 375.9}
set scan_load_guard 5.0
# Hold repair keeps every path above the 1.2 layout's worst r1 slack as sign-off read it.
set repair_setup_floor 156.0
set scan_load_cell HB1xp67_ASAP7_75t_R

# RECEIVER CROSSINGS
# At the top the receiver and core clock pins take scan_clk over separate trunks. With the bound of
# 50 ps that the flow kept from the first repair on, flat timing of the first 1.3 build read shift
# hold 10.7 ps short at SS and 3.2 ps at FF on those paths (u_port4, rd_gray into its synchronizer),
# so the 1.3 stages keep 80 ps, the upper end of the 45 to 80 ps that the trunks' OCV took in run 008.
proc recover_bounds {} {
  hold_margin_across_receiver 80.0
}
