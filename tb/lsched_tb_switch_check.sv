// Measures clk_core's pulses, the switch times and each camera's rows in the switching tests.
module lsched_tb_switch_check (
  input logic mux_clk,
  input logic aclk,
  input logic clk_sel,
  input logic core_rst_n
);

  timeunit 1ns;
  timeprecision 100fs;

  import lsched_model_pkg::*;
  import lsched_tb_pkg::*;

  // Half a clk_a period, held exactly: the bench draws both phases of clk_a at 471.5 ps on its 100 fs step
  localparam real HALF_CLK_A_NS = 0.4715;
  localparam real STEPS_PER_NS = 10000.0;
  localparam longint LIMIT_STEPS = longint'(HALF_CLK_A_NS * STEPS_PER_NS);
  localparam int SWITCHES = 12;
  localparam int PULSES_MIN = 1000;
  localparam realtime HANDOVER_NS = 100.0;

  // PULSE RECORDS
  class pulse_record;
    string name;
    logic level;
    realtime last_edge;
    int highs;
    int lows;
    int unknowns;
    real narrowest_high;
    real narrowest_low;
    realtime narrowest_high_at;
    realtime narrowest_low_at;

    function new(string point);
      name = point;
      level = 1'bx;
      highs = 0;
      lows = 0;
      unknowns = 0;
      narrowest_high = 1.0e9;
      narrowest_low = 1.0e9;
    endfunction

    // The first known edge after the start only opens a phase
    function void restart();
      level = 1'bx;
    endfunction

    // Width in whole 100 fs steps of the phase that this edge ends, or -1 where it is not a whole pulse
    function real take(logic value);
      real width;
      longint width_steps;
      width = -1.0;
      if (value !== 1'b0 && value !== 1'b1) begin
        unknowns++;
        if (unknowns <= 3) report_error($sformatf("%s is unknown at %0.3f ns", name, $realtime));
      end else if (level === 1'b1 || level === 1'b0) begin
        width_steps = longint'(($realtime - last_edge) * STEPS_PER_NS);
        width = real'(width_steps) / STEPS_PER_NS;
        if (level) begin
          highs++;
          if (width < narrowest_high) begin
            narrowest_high = width;
            narrowest_high_at = last_edge;
          end
        end else begin
          lows++;
          if (width < narrowest_low) begin
            narrowest_low = width;
            narrowest_low_at = last_edge;
          end
        end
        if (width_steps < LIMIT_STEPS)
          report_error($sformatf("%s: %s pulse of %0.4f ns from %0.4f ns is narrower than %0.4f ns", name,
                                 level ? "high" : "low", width, last_edge, HALF_CLK_A_NS));
      end
      level = value;
      last_edge = $realtime;
      return width;
    endfunction

    function bit whole();
      return highs >= PULSES_MIN && lows >= PULSES_MIN && unknowns == 0 &&
             longint'(narrowest_high * STEPS_PER_NS) >= LIMIT_STEPS && longint'(narrowest_low * STEPS_PER_NS) >= LIMIT_STEPS;
    endfunction

    function void summary();
      $display("SWITCH pulses %s: %0d high, %0d low, narrowest high %0.4f ns from %0.1f ns, narrowest low %0.4f ns from %0.1f ns",
               name, highs, lows, narrowest_high, narrowest_high_at, narrowest_low, narrowest_low_at);
    endfunction
  endclass

  pulse_record at_mux = new("u_clock_mux.u_scan_mux");
  pulse_record at_port = new("m_axis_aclk");

  // Pulses count from the release of the power-on reset, by which time the mux has settled
  bit started = 0;

  always @(posedge core_rst_n) begin
    if (!started) begin
      started = 1;
      at_mux.restart();
      at_port.restart();
    end
  end

  // SWITCHES
  int switches = 0;
  realtime switch_at [$];
  bit switch_to [$];
  real stopped [$];

  always @(clk_sel) begin
    if (started) begin
      switches++;
      switch_at.push_back($realtime);
      switch_to.push_back(clk_sel);
      stopped.push_back(0.0);
    end
  end

  // The longest low phase at the mux soon after a switch is the time clk_core stood still
  always @(mux_clk) begin
    real width;
    if (started) begin
      width = at_mux.take(mux_clk);
      if (mux_clk === 1'b1 && switches > 0 && $realtime - switch_at[switches - 1] < HANDOVER_NS &&
          width > stopped[switches - 1])
        stopped[switches - 1] = width;
    end
  end

  always @(aclk) begin
    if (started) void'(at_port.take(aclk));
  end

  // SUMMARY
  function automatic int lines_sent(int k);
    int count;
    count = 0;
    foreach (history[k][i]) if (!history[k][i].is_flush()) count++;
    return count;
  endfunction

  final begin
    string misses;
    misses = "";
    foreach (switch_at[i])
      $display("SWITCH %0d at %0.1f ns: %s, clk_core stopped low for %0.4f ns", i + 1, switch_at[i],
               switch_to[i] ? "r1 to r2" : "r2 to r1", stopped[i]);
    at_mux.summary();
    at_port.summary();
    for (int k = 0; k < CAMERAS; k++) begin
      int expected;
      expected = checkers[k] == null ? 0 : checkers[k].model.rows;
      $display("SWITCH camera %0d: lines %0d, rows sent %0d, expected %0d", k, lines_sent(k), stream_rows_per_camera[k],
               expected);
      if (expected == 0 || stream_rows_per_camera[k] != expected) misses = {misses, $sformatf(" camera %0d rows;", k)};
    end
    if (switches != SWITCHES) misses = {misses, $sformatf(" %0d switches, not %0d;", switches, SWITCHES)};
    if (!at_mux.whole()) misses = {misses, " pulses at the mux;"};
    if (!at_port.whole()) misses = {misses, " pulses at m_axis_aclk;"};
    if (errors > 0) misses = {misses, $sformatf(" %0d bench errors;", errors)};
    if (misses == "") $display("SWITCH PASS");
    else $display("SWITCH FAIL:%s", misses);
  end

endmodule
