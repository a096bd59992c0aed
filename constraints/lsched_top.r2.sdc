set core_period 1250.0
set core_setup_uncertainty 37.5
set core_source clk_b
set idle_gate u_clock_mux.u_gate_a.u_icg

# Pairs of clocks that meet only at synchronizers in this mode.
set asynchronous_clocks {clk_a clk_b  clk_b clk_a  hclk clk_core  clk_core hclk}

source constraints/lsched_top.func.sdc
