// Runs the bench's switch test with clk_core measured at the clock mux and at the stream port.
module lsched_switch_tb;

  lsched_tb bench ();

  lsched_tb_switch_check u_check (
    .mux_clk    (bench.dut.u_clock_mux.u_scan_mux.u_mux.Y),
    .aclk       (bench.m_axis_aclk),
    .clk_sel    (bench.clk_sel),
    .core_rst_n (bench.core_rst_n)
  );

endmodule

// The final netlist keeps the mux cell under its flattened, escaped name.
module lsched_switch_netlist_tb;

  lsched_tb bench ();

  lsched_tb_switch_check u_check (
    .mux_clk    (bench.dut.\u_clock_mux.u_scan_mux.u_mux .Y),
    .aclk       (bench.m_axis_aclk),
    .clk_sel    (bench.clk_sel),
    .core_rst_n (bench.core_rst_n)
  );

endmodule
