// The bench's switch tests, with clk_core measured at the clock mux and at the stream port, and the landings probed
// inside the design.
module lsched_switch_tb;

  lsched_tb bench ();

  // LANDING PROBES
  always @* bench.probe_decide = bench.dut.u_sched.decide;
  always @* bench.probe_last_word = bench.dut.u_link.push && bench.dut.u_link.word_count == 8'd191;
  always @* bench.probe_waiting = bench.dut.u_sched.valid_l3;
  always @* bench.probe_grant = {bench.dut.u_port7.grant, bench.dut.u_port6.grant, bench.dut.u_port5.grant,
                                 bench.dut.u_port4.grant, bench.dut.u_port3.grant, bench.dut.u_port2.grant,
                                 bench.dut.u_port1.grant, bench.dut.u_port0.grant};
  always @* bench.probe_context_ce = bench.dut.u_context.u_context_ram.u_mem.ce_in;
  always @* bench.probe_context_we = bench.dut.u_context.u_context_ram.u_mem.we_in;
  always @* bench.probe_context_addr = bench.dut.u_context.u_context_ram.u_mem.addr_in;

  lsched_tb_switch_check u_check (
    .mux_clk    (bench.dut.u_clock_mux.u_scan_mux.u_mux.Y),
    .aclk       (bench.m_axis_aclk),
    .clk_sel    (bench.clk_sel),
    .core_rst_n (bench.core_rst_n)
  );

  // TIME SCALES
  initial begin
    $printtimescale(bench);
    $printtimescale(bench.dut);
    $printtimescale(bench.dut.u_clock_mux);
    $printtimescale(bench.dut.u_clock_mux.u_scan_mux.u_mux);
    $printtimescale(bench.dut.u_context.u_context_ram.u_mem);
    $printtimescale(u_check);
  end

endmodule

// The final netlist keeps the mux cell and the registers under their flattened, escaped names. A register's
// cell gives its state inverted on QN, and its next state on D; the decision is the next state of the first grant stage.
module lsched_switch_netlist_tb;

  lsched_tb bench ();

  // LANDING PROBES
  always @* bench.probe_decide = bench.dut.\u_sched.grant_s1[0]$_DFF_P_ .D || bench.dut.\u_sched.grant_s1[1]$_DFF_P_ .D ||
                                 bench.dut.\u_sched.grant_s1[2]$_DFF_P_ .D || bench.dut.\u_sched.grant_s1[3]$_DFF_P_ .D ||
                                 bench.dut.\u_sched.grant_s1[4]$_DFF_P_ .D || bench.dut.\u_sched.grant_s1[5]$_DFF_P_ .D ||
                                 bench.dut.\u_sched.grant_s1[6]$_DFF_P_ .D || bench.dut.\u_sched.grant_s1[7]$_DFF_P_ .D;
  always @* bench.probe_last_word = bench.dut.\u_link.line_in$_DFF_P_ .D;
  always @* bench.probe_waiting = !bench.dut.\u_sched.valid_l3$_DFF_P_ .QN;
  always @* bench.probe_grant = {bench.dut.u_port7.grant, bench.dut.u_port6.grant, bench.dut.u_port5.grant,
                                 bench.dut.u_port4.grant, bench.dut.u_port3.grant, bench.dut.u_port2.grant,
                                 bench.dut.u_port1.grant, bench.dut.u_port0.grant};
  always @* bench.probe_context_ce = bench.dut.\u_context.u_context_ram.u_mem .ce_in;
  always @* bench.probe_context_we = bench.dut.\u_context.u_context_ram.u_mem .we_in;
  always @* bench.probe_context_addr = bench.dut.\u_context.u_context_ram.u_mem .addr_in;

  lsched_tb_switch_check u_check (
    .mux_clk    (bench.dut.\u_clock_mux.u_scan_mux.u_mux .Y),
    .aclk       (bench.m_axis_aclk),
    .clk_sel    (bench.clk_sel),
    .core_rst_n (bench.core_rst_n)
  );

  // TIME SCALES
  initial begin
    $printtimescale(bench);
    $printtimescale(bench.dut);
    $printtimescale(bench.dut.u_port0);
    $printtimescale(bench.dut.\u_clock_mux.u_scan_mux.u_mux );
    $printtimescale(bench.dut.\u_context.u_context_ram.u_mem );
    $printtimescale(u_check);
  end

endmodule
