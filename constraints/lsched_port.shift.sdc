source /opt/signoff/sdc.tcl

# CLOCKS
# In shift the top's test muxes pass scan_clk to both clock pins of the partition.
create_clock -name scan_clk -period 10000.0 [get_ports {clk_core rx_clk}]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# TEST CONTROLS
# Shift: every scan flop takes SI, and the clock gates are held open by their test enable.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]

# DERATES AND BOUNDARY
source constraints/derates.sdc
# The line buffer has a typical view only, so its own delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

set clocked_inputs [get_ports {cam_data[*] cam_fv cam_lv core_rst_n grant lnk_ready cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[*]}]
set clocked_outputs [get_ports {req_valid req_stamp[*] req_line[*] req_frame[*] req_lost lnk_data[*] lnk_valid cfg_ack cfg_rdata[*] cfg_event[*] scan_out[*]}]

# Timing views are written without drivers, which would count into every arc.
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 $clocked_outputs

# SCAN INTERFACE
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 5000.0 $clocked_inputs
set_input_delay {*}$scan_outside -min 0.0 $clocked_inputs
set_output_delay {*}$scan_outside -max 5000.0 $clocked_outputs
set_output_delay {*}$scan_outside -min 0.0 $clocked_outputs

# ASYNCHRONOUS INPUTS
# The receiver reset enters its own synchronizer. It is timed from the scan_clk edge so that its
# wire to the first stage gets the bound below, and it has no hold check.
set_input_delay -clock scan_clk 0.0 [get_ports rx_rst_n]
set_max_delay -ignore_clock_latency 943.0 -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
