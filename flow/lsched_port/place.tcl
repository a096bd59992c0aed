source flow/setup.tcl
source flow/scan.tcl
source flow/ports.tcl
source flow/checks.tcl
read_libs
read_db $::env(DB_IN)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $flow_dont_use

# GLOBAL PLACEMENT
set density 0.68
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

# SCAN CHAINS
# Chain 0 holds the receiver's flops and chain 1 the core side's, each on the clock of its domain.
stitch_scan_chains {{rx_clk {{scan_in[0] scan_out[0]}}} {clk_core {{scan_in[1] scan_out[1]}}}} {rx_rst_n}

# PORT BUFFERS
# Every switching input gets a buffer of its own, so that no port drives logic straight. buffer_ports
# leaves out scan_en and test_mode, and the rx_rst_n buffer that setup repair put in was taken out by
# later repair, so every input's buffer is kept from repair.
buffer_ports -inputs
buffer_input_ports {clk_core rx_clk} BUFx2_ASAP7_75t_R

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
check_macros {R0}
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
