source flow/setup.tcl
source flow/scan.tcl
source flow/clock.tcl
source flow/ports.tcl
source flow/checks.tcl
source flow/lsched_top/channel.tcl
source $::env(PNR_HOOKS)
read_libs
read_db $::env(DB_IN)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $flow_dont_use

# REPAIR SETTINGS
# Repair against coupling noise is off: no limit asks for it, and at this top it added about 15,000
# buffers. The channel nets keep to upper layers from the first estimate on.
skip_noise_repair
route_nets_on_layers [channel_nets] $channel_layers
# Setup repair copied the hclk mux fifteen times, so that the delay chain behind it reached six of
# the AHB registers only. The hand-built clock cells stay whole.
keep_clock_cells

# GLOBAL PLACEMENT
set density 0.60
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

# SCAN CHAINS
# The partitions' chains pass straight through chains 0 to 15. The top's clk_core flops make chains
# 16 and 17, its hclk flops chain 18, and the clock mux's select flops on clk_a and clk_b chain 19,
# with a lock-up latch between the two sources.
set core_root u_clock_mux.u_scan_mux.u_mux
set ahb_root u_hclk_mux.u_mux
set select_roots {u_clock_mux.u_clk_a_test_mux.u_mux u_clock_mux.u_clk_b_test_mux.u_mux}
stitch_scan_chains [list \
  [list $core_root {{scan_in[16] scan_out[16]} {scan_in[17] scan_out[17]}}] \
  [list $ahb_root {{scan_in[18] scan_out[18]}}] \
  [list $select_roots {{scan_in[19] scan_out[19]}}]] {clk_sel core_rst_n hresetn}

# PORT BUFFERS
# Every switching input gets a buffer of its own, so that no port drives logic straight, and every
# output but the forwarded clock is driven by one; the clock tree step buffers m_axis_aclk.
buffer_ports -inputs
buffer_input_ports {clk_a clk_b hclk scan_clk rx_clk*} BUFx2_ASAP7_75t_R
buffer_output_ports {m_axis_aclk} BUFx2_ASAP7_75t_R

# REPAIR
estimate_parasitics -placement
repair_design
global_placement -timing_driven -incremental -density $density -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# LEGALIZATION
detailed_placement
global_connect
check_placement -verbose
check_macros {R0 MY}
check_supplies

# RESULTS
estimate_parasitics -placement
check_setup -verbose
report_worst_slack -max
report_tns
report_design_area
write_db $::env(DB_OUT)
write_def [file rootname $::env(DB_OUT)].def
write_verilog [file rootname $::env(DB_OUT)].v
