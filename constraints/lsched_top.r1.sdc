set core_period 943.0
set core_setup_uncertainty 28.3
set core_source clk_a
set idle_gate u_clock_mux.u_gate_b.u_icg

# Pairs of clocks that meet only at synchronizers in this mode.
set asynchronous_clocks {clk_a clk_b  clk_b clk_a  clk_b clk_core  hclk clk_core  clk_core hclk}

source constraints/lsched_top.func.sdc
