# SCAN ORDER
set scan_hop_bound 20.0
set scan_window 6
set scan_skew_allowance 1.0
set scan_fixed_flops {\.stage\[[0-9]+\]\$}

# THRESHOLD FLAVOURS
set vt_headroom 60.0
set vt_guard 30.0
set vt_keep {^(clkbuf|clkload|clknet|clock_pin_buffer|u_rx_mux|u_clock_mux|u_hclk_mux|m_axis_aclk)}
set vt_keep_port_cones 0

# HOLD MARGINS
set hold_cell_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set camera_ports {cam*_data* cam*_fv cam*_lv}
set partition_master lsched_port
set hold_margins {camera 25.0 port 2.0 partition 25.0 macro 2.0 crossing 2.0 data 2.0 scan_in 2.0}
set hold_rebuild_classes {scan_in data macro}
# The hold stage pads to the margin only the classes that it rebuilds. The others keep the buffers
# that their margin needs, and get cells only where hold is missed, so that paths the recovery left
# alone keep 1.2's delay.
set repair_margins {camera 0.0 port 0.0 partition 0.0 crossing 0.0 macro 2.0 data 2.0 scan_in 2.0}

# SETUP FLOOR
# The worst setup slacks of the 1.2 layout at SS as the router's timer reads them on sign-off's
# extraction, with the 1.2 partition's views (sign-off: r1 26.7 ps, r2 186.3 ps).
set setup_floor {r1 27.0 r2 186.6}
set scan_load_guard 5.0
# Hold repair keeps every path above the 1.2 layout's worst r1 slack as sign-off read it.
set repair_setup_floor 27.0
set scan_load_cell HB1xp67_ASAP7_75t_R

# LEVEL BOUNDS
proc recover_bounds {} {}
