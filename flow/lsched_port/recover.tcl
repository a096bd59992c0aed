# SCAN ORDER
set scan_hop_bound 20.0
set scan_window 6
set scan_skew_allowance 1.0

# THRESHOLD FLAVOURS
set vt_headroom 60.0
set vt_guard 30.0
set vt_keep {^(clkbuf|clkload|clknet)}

# HOLD MARGINS
set hold_cell_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set camera_ports {cam_*}
set hold_margins {camera 15.0 port 15.0 macro 10.0 data 8.0 scan_in 8.0}

# SETUP FLOOR
# The worst setup slacks of the 1.2 layout at SS as this tool's timer reads them on sign-off's
# extraction (sign-off: r1 155.7 ps, r2 395.1 ps).
set setup_floor {r1 150.1 r2 375.9}
set scan_load_guard 30.0
set scan_load_cell HB1xp67_ASAP7_75t_R
