source /opt/signoff/sdc.tcl

# SOURCE CLOCKS
create_clock -name clk_a -period 943.0 [get_ports clk_a]
set_clock_uncertainty -setup 28.3 [get_clocks clk_a]
set_clock_uncertainty -hold 8.0 [get_clocks clk_a]

create_clock -name clk_b -period 1250.0 [get_ports clk_b]
set_clock_uncertainty -setup 37.5 [get_clocks clk_b]
set_clock_uncertainty -hold 8.0 [get_clocks clk_b]

create_clock -name hclk -period 4000.0 [get_ports hclk]
set_clock_uncertainty -setup 120.0 [get_clocks hclk]
set_clock_uncertainty -hold 8.0 [get_clocks hclk]

foreach camera {0 1 2 3 4 5 6 7} {
  create_clock -name rx_clk$camera -period 6667.0 [get_ports rx_clk$camera]
  set_clock_uncertainty -setup 200.0 [get_clocks rx_clk$camera]
  set_clock_uncertainty -hold 8.0 [get_clocks rx_clk$camera]
}

# TEST CONTROLS
# Functional modes: every test mux passes its functional clock and the clock-gate test enables are off.
set_case_analysis 0 [get_ports test_mode]
# Functional modes: the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]
# Functional modes: the tester holds scan_clk low, so it reaches no register through the test muxes.
set_case_analysis 0 [get_ports scan_clk]

# CORE CLOCK
# The unused source's gate is held off, so that clk_core carries the selected source alone and is
# created once at the mux output.
set_case_analysis 0 [get_pins $idle_gate/ENA]
# clk_core is the selected source passed through its gate, the OR and the scan mux.
create_generated_clock -name clk_core -combinational -source [get_ports $core_source] -master_clock $core_source \
  [get_pins u_clock_mux.u_scan_mux.u_mux/Y]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# The stream sink takes clk_core from the output pin, and the stream's budgets count from there.
create_generated_clock -name m_axis_aclk -combinational -source [get_pins u_clock_mux.u_scan_mux.u_mux/Y] \
  -master_clock clk_core [get_ports m_axis_aclk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks m_axis_aclk]
set_clock_uncertainty -hold 8.0 [get_clocks m_axis_aclk]

# DERATES AND BOUNDARY
source constraints/derates.sdc
# The history and context SRAMs have a typical view only, so their own delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# CAMERA INTERFACES
# Data is valid 3.0 ns after each receiver's clock edge at the pin.
foreach camera {0 1 2 3 4 5 6 7} {
  set camera_inputs [get_ports "cam${camera}_data[*] cam${camera}_fv cam${camera}_lv"]
  set_input_delay -clock rx_clk$camera -max 3000.0 $camera_inputs
  set_input_delay -clock rx_clk$camera -min 3000.0 $camera_inputs
}

# STREAM INTERFACE
set stream_budget [expr {0.45 * $core_period}]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay -clock m_axis_aclk -max $stream_budget $stream_outputs
set_output_delay -clock m_axis_aclk -min 0.0 $stream_outputs
set_input_delay -clock m_axis_aclk -max $stream_budget [get_ports m_axis_tready]
set_input_delay -clock m_axis_aclk -min 0.0 [get_ports m_axis_tready]

# AHB INTERFACE
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$ahb_outside -max 2200.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 2200.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# SCAN PORTS
# Chain 2k runs through port k's receiver flops and chain 2k+1 through its core flops; chains 16 and
# 17 hold the top's clk_core flops, 18 its hclk flops, and 19 the clock mux's select flops.
set core_outside [at_mean_arrival clk_core]
set core_scan_budget [expr {0.5 * $core_period}]
foreach camera {0 1 2 3 4 5 6 7} {
  set receiver_chain [expr {2 * $camera}]
  set core_chain [expr {2 * $camera + 1}]
  set_input_delay -clock rx_clk$camera -max 3333.0 [get_ports scan_in[$receiver_chain]]
  set_input_delay -clock rx_clk$camera -min 0.0 [get_ports scan_in[$receiver_chain]]
  set_output_delay -clock rx_clk$camera -max 3333.0 [get_ports scan_out[$receiver_chain]]
  set_output_delay -clock rx_clk$camera -min 0.0 [get_ports scan_out[$receiver_chain]]
  set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_in[$core_chain]]
  set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in[$core_chain]]
  set_output_delay {*}$core_outside -max $core_scan_budget [get_ports scan_out[$core_chain]]
  set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out[$core_chain]]
}
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports {scan_in[16] scan_in[17]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[16] scan_in[17]}]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports {scan_out[16] scan_out[17]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[16] scan_out[17]}]
set_input_delay {*}$ahb_outside -max [expr {0.5 * 4000.0}] [get_ports scan_in[18]]
set_input_delay {*}$ahb_outside -min 0.0 [get_ports scan_in[18]]
set_output_delay {*}$ahb_outside -max [expr {0.5 * 4000.0}] [get_ports scan_out[18]]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports scan_out[18]]
# Chain 19 starts on the clk_a select flops and ends, behind its lock-up latch, on the clk_b ones,
# each port with half of its clock's period.
set select_a_outside [at_mean_arrival clk_a]
set select_b_outside [at_mean_arrival clk_b]
set_input_delay {*}$select_a_outside -max [expr {0.5 * 943.0}] [get_ports scan_in[19]]
set_input_delay {*}$select_a_outside -min 0.0 [get_ports scan_in[19]]
set_output_delay {*}$select_b_outside -max [expr {0.5 * 1250.0}] [get_ports scan_out[19]]
set_output_delay {*}$select_b_outside -min 0.0 [get_ports scan_out[19]]

# In r1 and r2 scan_en is 0, so no flop takes its SI pin and no scan output is read. The chains'
# setup is timed in shift, where it matters, and only their hold stays in the functional modes.
set_false_path -setup -from [get_ports scan_in*]
# As above, for the scan outputs.
set_false_path -setup -to [get_ports scan_out*]

# ASYNCHRONOUS INPUTS
# clk_sel and the resets enter synchronizers only. Each is timed from an edge of the clock that
# samples it, so that its wire to the first stage gets a bound of one core period, and has no hold check.
set sampling_clock [dict create clk_sel clk_a core_rst_n clk_core hresetn hclk]
foreach camera {0 1 2 3 4 5 6 7} {
  dict set sampling_clock rx_rst_n$camera rx_clk$camera
}
dict for {port clock} $sampling_clock {
  set_input_delay -clock $clock 0.0 [get_ports $port]
  # An asynchronous input: its first stage is a synchronizer, bounded to one core period.
  set_max_delay -ignore_clock_latency $core_period -from [get_ports $port]
  # An asynchronous input has no hold relation to any clock.
  set_false_path -hold -from [get_ports $port]
}

# CLOCK CROSSINGS
# The clock-mux select flops trade enables between the two sources, the AHB slave crosses into
# clk_core by a four-phase request and acknowledge, and clk_core reads the source in use through a
# synchronizer. Each of these paths is bounded to one core period and has no hold check.
foreach {from to} $asynchronous_clocks {
  # A synchronized crossing: bounded to one core period.
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks $from] -to [get_clocks $to]
  # A synchronized crossing has no hold relation.
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
