source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# The stream sink takes the clock from the output pin in shift too.
create_generated_clock -name m_axis_aclk -combinational -source [get_ports scan_clk] -master_clock scan_clk \
  [get_ports m_axis_aclk]
set_clock_uncertainty -setup 300.0 [get_clocks m_axis_aclk]
set_clock_uncertainty -hold 8.0 [get_clocks m_axis_aclk]

# TEST CONTROLS
# Shift: every clock mux passes scan_clk, and the clock gates are held open by their test enable.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]

# DERATES AND BOUNDARY
source constraints/derates.sdc
# The history and context SRAMs have a typical view only, so their own delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# SCAN AND DATA PORTS
# The test muxes pass scan_clk alone, so every port is timed on it, the functional clock inputs too.
set scan_outside [at_mean_arrival scan_clk]
set asynchronous [get_ports {clk_sel core_rst_n hresetn rx_rst_n*}]
set clocked_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![regexp {^(scan_clk|test_mode|scan_en|clk_sel|core_rst_n|hresetn|rx_rst_n[0-7])$} $name]} {
    lappend clocked_inputs $port
  }
}
set_input_delay {*}$scan_outside -max 5000.0 $clocked_inputs
set_input_delay {*}$scan_outside -min 0.0 $clocked_inputs
set clocked_outputs [lsearch -all -inline -not -exact [lmap port [all_outputs] { get_full_name $port }] m_axis_aclk]
set_output_delay {*}$scan_outside -max 5000.0 [get_ports $clocked_outputs]
set_output_delay {*}$scan_outside -min 0.0 [get_ports $clocked_outputs]

# ASYNCHRONOUS INPUTS
# clk_sel and the resets enter synchronizers only. Each is timed from a scan_clk edge so that its wire
# to the first stage gets a bound, and has no hold check.
set_input_delay -clock scan_clk 0.0 $asynchronous
# An asynchronous input: its first stage is a synchronizer, bounded to one r1 core period.
set_max_delay -ignore_clock_latency 943.0 -from $asynchronous
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from $asynchronous
