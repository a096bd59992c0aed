# SCAN ORDER
set scan_hop_bound 20.0
set scan_window 6
set scan_skew_allowance 1.0

# THRESHOLD FLAVOURS
set vt_headroom 60.0
set vt_guard 30.0
set vt_keep {^(clkbuf|clkload|clknet|u_rx_mux|u_clock_mux|u_hclk_mux|m_axis_aclk)}

# HOLD MARGINS
set hold_cell_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set camera_ports {cam*_data* cam*_fv cam*_lv}
set hold_margins {camera 40.0 port 10.0 macro 10.0 data 5.0 scan_in 5.0}

# SETUP FLOOR
set setup_floor {r1 26.7 r2 186.3}
set scan_load_guard 30.0
set scan_load_cell HB1xp67_ASAP7_75t_R
