source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

create_clock -name rx_clk -period 6667.0 [get_ports rx_clk]
set_clock_uncertainty -setup 200.0 [get_clocks rx_clk]
set_clock_uncertainty -hold 8.0 [get_clocks rx_clk]

# TEST CONTROLS
# Functional modes run with the scan muxes and clock-gate test enables off.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in the functional modes; the shift SDC holds it at 1.
set_case_analysis 0 [get_ports scan_en]

# DERATES AND BOUNDARY
source constraints/derates.sdc
# The line buffer has a typical view only, so its own delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

set camera_inputs [get_ports {cam_data[*] cam_fv cam_lv}]
set core_inputs [get_ports {core_rst_n grant lnk_ready cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[1]}]
set core_outputs [get_ports {req_valid req_stamp[*] req_line[*] req_frame[*] req_lost lnk_data[*] lnk_valid cfg_ack cfg_rdata[*] cfg_event[*] scan_out[1]}]

# Timing views are written without drivers, which would count into every arc.
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [concat $core_outputs [get_ports scan_out[0]]]

# CAMERA INTERFACE
# The strip buffers at the top may move the data against rx_clk by up to 100 ps, so the
# 3.0 ns budget at the top pin becomes 2.9 to 3.1 ns here.
set_input_delay -clock rx_clk -max 3100.0 $camera_inputs
set_input_delay -clock rx_clk -min 2900.0 $camera_inputs

# RECEIVER SCAN CHAIN
set receiver_outside [at_mean_arrival rx_clk]
set_input_delay {*}$receiver_outside -max 3333.0 [get_ports scan_in[0]]
set_input_delay {*}$receiver_outside -min 0.0 [get_ports scan_in[0]]
set_output_delay {*}$receiver_outside -max 3333.0 [get_ports scan_out[0]]
set_output_delay {*}$receiver_outside -min 0.0 [get_ports scan_out[0]]

# CORE INTERFACE
set core_outside [at_mean_arrival clk_core]
set core_budget [expr {0.5 * $core_period}]
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# ASYNCHRONOUS INPUTS
# The receiver reset enters its own synchronizer. It is timed from the rx_clk edge so that its
# wire to the first stage gets the bound below, and it has no hold check.
set_input_delay -clock rx_clk 0.0 [get_ports rx_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# CLOCK CROSSINGS
# The FIFO's Gray pointers, the histogram's swap count, the settings handshake and the core reset
# into the receiver cross through synchronizers, and the words that they qualify stand still while
# read. Each path between the two clocks is bounded by one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks rx_clk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks rx_clk]
# Hold between the unrelated clocks has no meaning at a synchronizer; the bounds above stay.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk]
