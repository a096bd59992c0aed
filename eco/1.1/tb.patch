--- a/designs/lsched_port.json
+++ b/designs/lsched_port.json
@@ -65,6 +65,7 @@
       "rtl/top/lsched_top.sv",
       "model/lsched_model_pkg.sv",
       "tb/lsched_tb_pkg.sv",
+      "tb/lsched_tb_late.sv",
       "tb/lsched_tb_ahb.sv",
       "tb/lsched_tb_camera.sv",
       "tb/lsched_tb_sink.sv",
--- a/designs/lsched_top.json
+++ b/designs/lsched_top.json
@@ -155,6 +155,7 @@
     "files": [
       "model/lsched_model_pkg.sv",
       "tb/lsched_tb_pkg.sv",
+      "tb/lsched_tb_late.sv",
       "tb/lsched_tb_ahb.sv",
       "tb/lsched_tb_camera.sv",
       "tb/lsched_tb_sink.sv",
@@ -175,7 +176,8 @@
       "+test=reset_rx",
       "+test=reset_ahb",
       "+test=reset_all +verilator+rand+reset+2",
-      "+test=stops"
+      "+test=stops",
+      "+test=late"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/lsched_tb.sv
+++ b/tb/lsched_tb.sv
@@ -272,6 +272,16 @@
     .hwdata    (hwdata)
   );
 
+  // LATE GRANTS
+  lsched_tb_late u_late (
+    .hclk       (hclk),
+    .aclk       (m_axis_aclk),
+    .irq        (irq),
+    .core_rst_n (core_rst_n),
+    .rx_clk     (rx_clk),
+    .cam_fv     (cam_fv)
+  );
+
   // Register access and checks live in the package, so that each call is not copied into the test
   task automatic ahb_transfer(input bit write, input bit [15:0] address, input bit [31:0] wdata, input bit [2:0] size,
                               input bit aligned, output bit [31:0] rdata, output int response);
@@ -646,6 +656,7 @@
     $display("line intervals measured %0d", u_sink.intervals_measured);
     if (u_sink.line_cycles_max > 972) report_error($sformatf("line_cycles %0d is over 972", u_sink.line_cycles_max));
     if (u_sink.line_gap_max > 12) report_error($sformatf("line_gap %0d is over 12", u_sink.line_gap_max));
+    u_late.expect_none("workload");
   endtask
 
   // Switches clk_core's source and holds the sink's record of m_axis_aclk phases, kept since the test restarted it, to half a
@@ -688,6 +699,7 @@
     wait_stream_quiet(1000.0);
     check_counters();
     for (int k = 0; k < CAMERAS; k++) expect_rows(k, 1, "a frame of two lines");
+    u_late.expect_none("switch");
     $display("narrowest m_axis_aclk phases: high %0.3f ns, low %0.3f ns", u_sink.narrowest_high, u_sink.narrowest_low);
     if (steps(u_sink.narrowest_high) < steps(clk_a_high) || steps(u_sink.narrowest_low) < steps(clk_a_high))
       report_error($sformatf("an m_axis_aclk phase is narrower than %0.4f ns", clk_a_high));
@@ -1340,8 +1352,8 @@
     reg_write(port_address(4, PORT_STOP), 32'h00FEDCBA);
     reg_expect(port_address(4, PORT_BLACK_0), 32'h01230456, 32'h0FFF0FFF);
     reg_expect(port_address(4, PORT_STOP), 32'h00FEDCBA, 32'hFFFFFF);
-    reg_write(REG_IRQ_ENABLE, 32'h1FFFF);
-    reg_expect(REG_IRQ_ENABLE, 32'h1FFFF, 32'h1FFFF);
+    reg_write(REG_IRQ_ENABLE, 32'hFFFFFFFF);
+    reg_expect(REG_IRQ_ENABLE, 32'hFF01FFFF);
     if (irq !== 1'b0) report_error("irq high with no status bit set");
     reg_write(REG_IRQ_ENABLE, 32'h0);
 
@@ -1481,7 +1493,8 @@
   task automatic check_defaults_after_core_reset(bit [7:0] mask);
     reg_expect(REG_CTRL, 0, 32'h1, "CTRL after core reset");
     reg_expect(REG_ROWS, 0, 32'hFFFFFFFF, "ROWS after core reset");
-    reg_expect(REG_IRQ_STATUS, 0, 32'h1FFFF, "IRQ_STATUS after core reset");
+    reg_expect(REG_IRQ_STATUS, 0, 32'hFFFFFFFF, "IRQ_STATUS after core reset");
+    reg_expect(REG_IRQ_ENABLE, 0, 32'hFFFFFFFF, "IRQ_ENABLE after core reset");
     for (int k = 0; k < CAMERAS; k++) begin
       if (!mask[k]) continue;
       reg_expect(camera_address(k, CAM_GAIN_R), 'h100, 32'hFFFF, "GAIN_R after core reset");
@@ -1530,6 +1543,8 @@
       report_error($sformatf("%s: first read after core reset: %s", where, response_name(response)));
     $display("[%0t] %s: access in flight %s, first access after release %s", $realtime, where,
              response_name(in_flight), response_name(response));
+    read_after_release(REG_IRQ_STATUS, data, response);
+    if (response == RESP_OKAY && data != 0) report_error($sformatf("%s: IRQ_STATUS reads 0x%08h after core reset", where, data));
     wait_core_ready();
     check_defaults_after_core_reset(mask);
     apply_all_setups_in_traffic(mask);
@@ -1586,13 +1601,16 @@
     period = 600;
     power_on(0, 8'h01);
     random_setups();
+    setups[0].deadline_offset = 0;
     apply_all_setups(8'h01);
+    reg_write(REG_IRQ_ENABLE, 32'hFFFFFFFF);
     for (int k = 0; k < CAMERAS; k++) deadline_before[k] = setups[k].deadline_offset;
     start = $realtime + 200.0;
     time_limit = start + 80000.0;
     foreach (used[i]) void'(add_frame(used[i], start + 1250.0 * i, 2, period));
 
-    // in mid-traffic, with accesses before, during and right after
+    // in mid-traffic, with LATE[0] and every enable set, and accesses before, during and right after
+    u_late.wait_late(0);
     core_reset_in_traffic("r1", 8'h01);
     wait_cameras_idle();
 
@@ -1945,13 +1963,16 @@
     period = 600;
     power_on(0, 8'h40);
     random_setups();
+    setups[6].deadline_offset = 0;
     apply_all_setups(8'h40);
+    reg_write(REG_IRQ_ENABLE, 32'hFF000000);
     start = $realtime + 200.0;
     time_limit = start + 60000.0;
     foreach (used[i]) void'(add_frame(used[i], start + 2000.0 * i, 5, period));
 
-    // in mid-traffic, with a read in flight
+    // in mid-traffic, with a read in flight and LATE[6] set
     while ($realtime < start + 4000.0) #200.0;
+    u_late.wait_late(6);
     fork
       ahb_transfer(0, camera_address(6, CAM_GAIN_G), 0, 3'd2, 0, data, response);
       begin
@@ -1963,6 +1984,8 @@
       report_error($sformatf("read in flight at hresetn: %s 0x%08h", response_name(response), data));
     first_cycles_after_hreset(camera_address(6, CAM_DEADLINE), 32'(setups[6].deadline_offset));
     reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after hresetn");
+    u_late.expect_kept(6, 32'hFF000000);
+    reg_write(REG_IRQ_ENABLE, 32'h0);
 
     // in each cycle of a write and of a read
     hreset_sweep(1, ahb_wait_max + 3);
@@ -1983,11 +2006,14 @@
     period = 600;
     power_on(0, 8'h24);
     random_setups();
+    setups[2].deadline_offset = 0;
     apply_all_setups(8'h24);
+    reg_write(REG_IRQ_ENABLE, 32'hFFFFFFFF);
     start = $realtime + 200.0;
     time_limit = start + 60000.0;
     foreach (used[i]) void'(add_frame(used[i], start + 2000.0 * i, 2, period));
 
+    u_late.wait_late(2);
     while (u_sink.beat_index < 300) @(negedge m_axis_aclk);
     hresetn = 0;
     rx_rst_seq_n = '0;
@@ -2454,6 +2480,10 @@
       "stops": test_stops();
       "known_tiny_line": test_known_tiny_line();
       "known_black_window": test_known_black_window();
+      "late": begin
+        power_on();
+        u_late.test_late();
+      end
       default: report_error($sformatf("no test named %s", test));
     endcase
     $display("rows %0d, checked %0d, at %0.1f us", u_sink.rows_seen, u_sink.rows_matched, $realtime / 1000.0);
--- a/tb/lsched_tb_late.sv
+++ b/tb/lsched_tb_late.sv
@@ -0,0 +1,530 @@
+package lsched_tb_late_pkg;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import lsched_model_pkg::*;
+  import lsched_tb_pkg::*;
+
+  // SMALLEST SLACK OF THE ROWS SEEN
+  // A grant comes before its row's first beat and a stamp after its line's last pixel, so the deadline less that wait
+  // bounds the slack from below. The wait is counted in cycles of clk_a, the faster source, since a run may switch
+  // clk_core in between.
+  real fastest_period = 0.0;
+  int slack_floor = 32'h7FFFFFFF;
+  int slack_floor_camera = -1;
+  int slack_rows = 0;
+
+  function automatic void note_row_wait(int k, line_record entry, realtime presented);
+    int wait_cycles;
+    int floor;
+    if (entry == null || entry.is_flush()) return;
+    if (fastest_period == 0.0 || core_period_ns < fastest_period) fastest_period = core_period_ns;
+    wait_cycles = int'($ceil((presented - entry.done_time) / fastest_period));
+    floor = grant_slack(0, deadline[k], wait_cycles);
+    slack_rows++;
+    if (floor < slack_floor) begin
+      slack_floor = floor;
+      slack_floor_camera = k;
+    end
+  endfunction
+
+endpackage
+
+module lsched_tb_late (
+  input logic       hclk,
+  input logic       aclk,
+  input logic       irq,
+  input logic       core_rst_n,
+  input logic [7:0] rx_clk,
+  input logic [7:0] cam_fv
+);
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import lsched_model_pkg::*;
+  import lsched_tb_pkg::*;
+  import lsched_tb_late_pkg::*;
+
+  localparam int STOP_CYCLES = 64;
+  localparam int ON_TIME = 'h100000;
+  localparam int EARLY = 'h000040;
+  // Held with CTRL.RUN at 0 this long, a request with an offset of EARLY is at least 140 cycles late at its release.
+  localparam real HOLD_NS = 200.0;
+  // A line's stamp is taken within this time of its last pixel at the pins, a flush's within it of its due time.
+  localparam real STAMP_NS = 300.0;
+  localparam real RELEASE_NS = 300.0;
+  // irq latency, with margin
+  localparam real IRQ_NS = 14.0;
+  localparam real PAIR_SPACING_NS = 150.0;
+  localparam real SWEEP_SPACING_NS = 120.0;
+
+  irq_registers expected;
+  bit watching;
+  realtime core_released;
+  realtime fell [CAMERAS];
+  int judged;
+  int margin_late;
+  int margin_on_time;
+  int sweep_offset [$];
+  bit sweep_kept [$];
+
+  initial begin
+    expected = new();
+    watching = 0;
+    core_released = 0.0;
+    judged = 0;
+    for (int k = 0; k < CAMERAS; k++) fell[k] = 0.0;
+    margin_late = 32'h7FFFFFFF;
+    margin_on_time = 32'h7FFFFFFF;
+  end
+
+  // clk_a's period, before any switch
+  initial #0.01 fastest_period = core_period_ns;
+
+  always @(posedge core_rst_n) core_released = $realtime;
+
+  always @(negedge core_rst_n) if (expected != null) expected.reset();
+
+  for (genvar k = 0; k < CAMERAS; k++) begin : g_fall
+    always @(negedge cam_fv[k]) fell[k] = $realtime;
+  end
+
+  // irq low with nothing enabled
+  always @(posedge hclk) begin
+    if (watching && core_rst_n === 1'b1 && expected.enable == 0 && irq !== 1'b0)
+      report_error("irq is high with IRQ_ENABLE at 0");
+  end
+
+  // REGISTER ACCESS
+  task automatic read_status(output bit [31:0] data);
+    host::read(REG_IRQ_STATUS, data);
+  endtask
+
+  task automatic check_status(string what, bit [31:0] mask = IRQ_LATE);
+    bit [31:0] data;
+    read_status(data);
+    if ((data & mask) != (expected.status & mask) || data[23:17] != 0)
+      report_error($sformatf("%s: IRQ_STATUS reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, data, expected.status,
+                             mask));
+  endtask
+
+  task automatic clear(bit [31:0] data);
+    host::write(REG_IRQ_STATUS, data);
+    expected.write_status(data);
+  endtask
+
+  task automatic enable(bit [31:0] data);
+    host::write(REG_IRQ_ENABLE, data);
+    expected.write_enable(data);
+  endtask
+
+  task automatic set_deadline(int k, int offset);
+    if (deadline[k] != offset) host::write(camera_address(k, CAM_DEADLINE), 32'(offset));
+  endtask
+
+  // write with irq checked after it
+  task automatic write_watching_irq(bit [15:0] address, bit [31:0] data, bit hold_high, string what);
+    bit running;
+    running = 1;
+    fork
+      while (running) begin
+        @(posedge hclk);
+        if (hold_high && irq !== 1'b1) begin
+          report_error($sformatf("%s: irq fell while another enabled bit is set", what));
+          running = 0;
+        end
+      end
+    join_none
+    if (address == REG_IRQ_STATUS) clear(data);
+    else enable(data);
+    #(IRQ_NS);
+    running = 0;
+    if (irq !== expected.level())
+      report_error($sformatf("%s: irq is %b %0.1f ns after the write, expected %b", what, irq, IRQ_NS, expected.level()));
+  endtask
+
+  function automatic int time_base(realtime at);
+    return int'($floor((at - core_released) / core_period_ns));
+  endfunction
+
+  // EXPECTED BITS OF A WINDOW OF GRANTS
+  // Every request logged since first[k] was granted while the time base stood between now_low and now_high. Its slack
+  // must keep one sign over every stamp and grant cycle that the pins allow, or the test has no margin.
+  function automatic bit [31:0] window_events(string what, int first [CAMERAS], int now_low, int now_high);
+    bit [31:0] events;
+    events = '0;
+    for (int k = 0; k < CAMERAS; k++) begin
+      for (int i = first[k]; i < history[k].size(); i++) begin
+        line_record record;
+        int stamp_low;
+        int stamp_high;
+        int now_first;
+        int slack_low;
+        int slack_high;
+        record = history[k][i];
+        // a flush's stamp is not given, so any from the core reset on is allowed
+        stamp_low = record.is_flush() ? 0 : time_base(record.done_time);
+        stamp_high = time_base(record.done_time + STAMP_NS + (record.is_flush() ? 0.1 * STOP_CYCLES * core_period_ns : 0.0));
+        // a request reaches the slack stage at least a cycle after its stamp
+        now_first = now_low > stamp_high ? now_low : stamp_high + 1;
+        slack_low = grant_slack(stamp_low, deadline[k], now_high);
+        slack_high = grant_slack(stamp_high, deadline[k], now_first);
+        if (grant_late_bits(k, stamp_high, deadline[k], now_first) != 0) begin
+          events |= grant_late_bits(k, stamp_high, deadline[k], now_first);
+          if (-slack_high < margin_late) margin_late = -slack_high;
+        end else if (grant_late_bits(k, stamp_low, deadline[k], now_high) == 0) begin
+          if (slack_low < margin_on_time) margin_on_time = slack_low;
+        end else begin
+          report_error($sformatf("%s: camera %0d %s has a slack of %0d to %0d cycles, too close to zero to judge", what,
+                                 k, record.is_flush() ? "flush" : "line", slack_low, slack_high));
+        end
+        judged++;
+      end
+    end
+    return events;
+  endfunction
+
+  // REQUESTS
+  task automatic mark_history(output int first [CAMERAS]);
+    for (int k = 0; k < CAMERAS; k++) first[k] = history[k].size();
+  endtask
+
+  // until the requests are surely up
+  task automatic wait_requests(int first [CAMERAS]);
+    realtime ready;
+    bit busy;
+    do begin
+      #20.0;
+      busy = 0;
+      for (int k = 0; k < CAMERAS; k++) busy |= camera_busy[k] || plans[k].size() > 0;
+    end while (busy);
+    ready = $realtime;
+    for (int k = 0; k < CAMERAS; k++) begin
+      for (int i = first[k]; i < history[k].size(); i++) begin
+        realtime up;
+        up = history[k][i].done_time + STAMP_NS + (history[k][i].is_flush() ? 0.1 * STOP_CYCLES * core_period_ns : 0.0);
+        if (up > ready) ready = up;
+      end
+    end
+    ready += HOLD_NS;
+    if (ready > $realtime) #(ready - $realtime);
+  endtask
+
+  // empty frames, one flush each
+  task automatic empty_frames(bit [7:0] cameras, realtime start);
+    for (int k = 0; k < CAMERAS; k++) begin
+      frame_plan plan;
+      if (!cameras[k]) continue;
+      plan = make_plan(start, 0, 1000);
+      plan.lead = 2;
+      plan.tail = 2;
+      plans[k].push_back(plan);
+    end
+  endtask
+
+  // RELEASES
+  // release of held requests
+  task automatic release_requests(string what, int first [CAMERAS], realtime length, bit until_row = 0);
+    realtime released;
+    bit [31:0] events;
+    check_status({what, ", before the release"});
+    released = $realtime;
+    host::write(REG_CTRL, 32'h1);
+    #(length);
+    if (until_row) begin
+      while (!stream_in_row && $realtime < released + 5000.0) #20.0;
+      if (!stream_in_row) report_error($sformatf("%s: no row after the release", what));
+      #100.0;
+    end
+    host::write(REG_CTRL, 32'h0);
+    events = window_events(what, first, time_base(released) - 7, time_base($realtime));
+    expected.take_events(events);
+    check_status({what, ", after the release"});
+    $display("[%0t] %s: LATE 0x%02h", $realtime, what, events[31:24]);
+  endtask
+
+  // release of eight flushes
+  task automatic flush_release(string what, int offsets [CAMERAS]);
+    int first [CAMERAS];
+    mark_history(first);
+    empty_frames('1, $realtime + 20.0);
+    if ((expected.status & IRQ_LATE) != 0) clear(IRQ_LATE);
+    for (int k = 0; k < CAMERAS; k++) set_deadline(k, offsets[k]);
+    wait_requests(first);
+    release_requests(what, first, RELEASE_NS);
+  endtask
+
+  // Pairs of flushes with CTRL.RUN at 1, the follower about a clk_core cycle behind its leader and with the smaller
+  // slack. The tree turns to the follower just after the leader's decision, while the leader's grant is being flagged.
+  task automatic flush_pairs(string what, int leader, int follower);
+    int pairs [4][2] = '{'{2, 3}, '{4, 5}, '{0, 1}, '{6, 7}};
+    int first [CAMERAS];
+    realtime started;
+    bit [31:0] events;
+    mark_history(first);
+    if ((expected.status & IRQ_LATE) != 0) clear(IRQ_LATE);
+    for (int p = 0; p < 4; p++) begin
+      set_deadline(pairs[p][0], leader);
+      set_deadline(pairs[p][1], follower);
+    end
+    check_status({what, ", before the flushes"});
+    host::write(REG_CTRL, 32'h1);
+    started = $realtime;
+
+    // follower 0.83 ns behind
+    for (int p = 0; p < 4; p++) begin
+      @(negedge rx_clk[pairs[p][1]]);
+      empty_frames(8'(1 << pairs[p][0]) | 8'(1 << pairs[p][1]), $realtime + 0.1);
+      #(PAIR_SPACING_NS);
+    end
+    wait_requests(first);
+    host::write(REG_CTRL, 32'h0);
+    events = window_events(what, first, time_base(started) - 7, time_base($realtime));
+    expected.take_events(events);
+    check_status({what, ", after the flushes"});
+    $display("[%0t] %s: LATE 0x%02h", $realtime, what, events[31:24]);
+  endtask
+
+  function automatic void offsets_one_late(int late, output int offsets [CAMERAS]);
+    int late_offsets [CAMERAS] = '{'h000000, EARLY, 'hA00000, 'hFFFFFF, 'h000000, EARLY, 'hA00000, 'hFFFFFF};
+    for (int k = 0; k < CAMERAS; k++) offsets[k] = ON_TIME;
+    offsets[(late + 3) % CAMERAS] = 'h600000;
+    offsets[(late + 5) % CAMERAS] = 'h7FFFF0;
+    offsets[late] = late_offsets[late];
+  endfunction
+
+  // SET AGAINST CLEAR
+  // The grant of a flush is known only within the latency of the frame valid crossing, so a clear cannot be placed in
+  // the event's own cycle from the bus. Clears are swept over late grants instead, each outcome is checked against the
+  // order that the pins prove, and kept and cleared may mix only where the crossings' jitter allows.
+
+  // latest grant after the due time
+  function automatic real latest_event();
+    return STAMP_NS + 0.1 * STOP_CYCLES * core_period_ns + 40 * core_period_ns;
+  endfunction
+
+  // one flush a camera, clears in rising order
+  task automatic clear_round(real offsets [CAMERAS], output bit [7:0] kept);
+    realtime start;
+    realtime due [CAMERAS];
+    realtime begun [CAMERAS];
+    realtime ended [CAMERAS];
+    int first [CAMERAS];
+    bit [31:0] data;
+    string starts;
+    starts = "";
+    mark_history(first);
+    start = $realtime + 20.0;
+    for (int k = 0; k < CAMERAS; k++) empty_frames(8'(1 << k), start + SWEEP_SPACING_NS * k);
+
+    for (int k = 0; k < CAMERAS; k++) begin
+      while (fell[k] < start) #1.0;
+      due[k] = fell[k] + STOP_CYCLES * core_period_ns;
+      if (due[k] + offsets[k] > $realtime) #(due[k] + offsets[k] - $realtime);
+      // taken at the next falling hclk edge
+      @(posedge hclk);
+      #0.1;
+      begun[k] = $realtime + 1.9;
+      host::write(REG_IRQ_STATUS, late_bit(k));
+      ended[k] = $realtime;
+    end
+    if (due[CAMERAS-1] + latest_event() + 20.0 > $realtime) #(due[CAMERAS-1] + latest_event() + 20.0 - $realtime);
+    read_status(data);
+    kept = data[31:24];
+    expected.status = data;
+
+    // outcomes the order allows
+    for (int k = 0; k < CAMERAS; k++) begin
+      if (history[k].size() != first[k] + 1 || !history[k][first[k]].is_flush())
+        report_error($sformatf("set against clear: camera %0d logged %0d requests, not one flush", k,
+                               history[k].size() - first[k]));
+      if (ended[k] < due[k] + 7 * core_period_ns && !kept[k])
+        report_error($sformatf("set against clear: camera %0d's clear, ended %0.1f ns after its flush was due, left no LATE bit",
+                               k, ended[k] - due[k]));
+      if (begun[k] > due[k] + latest_event() && kept[k])
+        report_error($sformatf("set against clear: camera %0d's clear, begun %0.1f ns after its flush was due, left the LATE bit",
+                               k, begun[k] - due[k]));
+      sweep_offset.push_back(int'((begun[k] - due[k]) * 1000.0));
+      sweep_kept.push_back(kept[k]);
+      starts = {starts, $sformatf(" %0.1f", begun[k] - due[k])};
+    end
+    $display("set against clear: clears begun%s ns after each flush was due kept 0x%02h", starts, kept);
+  endtask
+
+  task automatic set_against_clear();
+    real offsets [CAMERAS];
+    real low;
+    real high;
+    bit [7:0] kept;
+    int first_cleared;
+    int last_kept;
+    for (int k = 0; k < CAMERAS; k++) set_deadline(k, 'h000000);
+    host::write(REG_CTRL, 32'h1);
+
+    // coarse round
+    offsets = '{-60.0, 0.0, 30.0, 45.0, 55.0, 65.0, 90.0, 0.0};
+    offsets[CAMERAS-1] = latest_event() + 10.0;
+    clear_round(offsets, kept);
+    if (kept[0] !== 1'b1 || kept[CAMERAS-1] !== 1'b0)
+      report_error($sformatf("set against clear: the coarse round kept 0x%02h", kept));
+
+    // fine round across its step
+    low = offsets[0];
+    high = offsets[CAMERAS-1];
+    for (int k = 0; k < CAMERAS; k++) begin
+      if (kept[k] && offsets[k] > low) low = offsets[k];
+      if (!kept[k] && offsets[k] < high) high = offsets[k];
+    end
+    for (int k = 0; k < CAMERAS; k++) offsets[k] = low + (high - low) * (k + 0.5) / CAMERAS;
+    clear_round(offsets, kept);
+    host::write(REG_CTRL, 32'h0);
+
+    // mixed over three cycles at most
+    first_cleared = 32'h7FFFFFFF;
+    last_kept = -32'h7FFFFFFF;
+    foreach (sweep_offset[i]) begin
+      if (sweep_kept[i] && sweep_offset[i] > last_kept) last_kept = sweep_offset[i];
+      if (!sweep_kept[i] && sweep_offset[i] < first_cleared) first_cleared = sweep_offset[i];
+    end
+    $display("set against clear: %0d clears, the last kept begun %0.3f ns and the first cleared %0.3f ns after its flush was due",
+             sweep_offset.size(), last_kept / 1000.0, first_cleared / 1000.0);
+    if (first_cleared == 32'h7FFFFFFF || last_kept == -32'h7FFFFFFF)
+      report_error("set against clear: the sweep did not reach both outcomes");
+    else if (last_kept - first_cleared > int'(3000.0 * core_period_ns))
+      report_error($sformatf("set against clear: kept and cleared mix over %0.3f ns", (last_kept - first_cleared) / 1000.0));
+    clear(IRQ_LATE);
+  endtask
+
+  // CLEARING AND IRQ
+  // from LATE[3], LATE[4] and FRAME
+  task automatic clear_rules();
+    bit [31:0] data;
+    read_status(data);
+    expected.status = data;
+    if (data[31:24] != 8'h18 || data[7:0] != 8'hFF)
+      report_error($sformatf("clearing: IRQ_STATUS is 0x%08h, not LATE[3], LATE[4] and every FRAME bit", data));
+
+    // ones to clear bits
+    clear(32'hE7FE0000);
+    check_status("1 written to the clear LATE bits and to bits [23:17]", IRQ_FIELDS);
+    write_watching_irq(REG_IRQ_ENABLE, 32'h00FE0000 | late_bit(5), 0, "LATE[5] enabled while clear");
+    host::expect_value(REG_IRQ_ENABLE, late_bit(5), 32'hFFFFFFFF, "IRQ_ENABLE after writes to bits [23:17]");
+
+    // irq over enables and clears
+    write_watching_irq(REG_IRQ_ENABLE, 32'h00000001 | late_bit(3), 0, "FRAME[0] and LATE[3] enabled");
+    write_watching_irq(REG_IRQ_STATUS, late_bit(3), 1, "LATE[3] cleared with FRAME[0] set");
+    check_status("LATE[3] cleared", IRQ_FIELDS);
+    write_watching_irq(REG_IRQ_STATUS, IRQ_FRAME, 0, "FRAME cleared");
+    check_status("FRAME cleared", IRQ_FIELDS);
+    write_watching_irq(REG_IRQ_ENABLE, late_bit(4) | late_bit(6), 0, "LATE[4] and LATE[6] enabled");
+    write_watching_irq(REG_IRQ_STATUS, IRQ_FRAME | IRQ_DROP | IRQ_LINK, 1, "FRAME, DROP and LINK cleared");
+    check_status("FRAME, DROP and LINK cleared", IRQ_FIELDS);
+    write_watching_irq(REG_IRQ_STATUS, late_bit(4), 0, "LATE[4] cleared");
+    check_status("LATE[4] cleared", IRQ_FIELDS);
+
+    // every enable, nothing set
+    write_watching_irq(REG_IRQ_ENABLE, 32'hFFFFFFFF, 0, "every bit enabled");
+    host::expect_value(REG_IRQ_ENABLE, IRQ_FIELDS, 32'hFFFFFFFF, "IRQ_ENABLE after all ones");
+    enable(32'h0);
+  endtask
+
+  // TEST
+  task automatic test_late();
+    int offsets [CAMERAS];
+    int first [CAMERAS];
+    watching = 1;
+    for (int k = 0; k < CAMERAS; k++) begin
+      setups[k] = new();
+      setups[k].stop = STOP_CYCLES;
+      setups[k].deadline_offset = ON_TIME;
+    end
+
+    // Lines come first, while no camera has a history, so that camera 2's line outputs nothing and its flush outputs
+    // the line's row. The other cameras are set up while the line comes in.
+    setups[2].deadline_offset = EARLY;
+    host::apply_setup(2);
+    host::apply_setup(5);
+    mark_history(first);
+    plans[2].push_back(make_plan($realtime + 20.0, 1, 1000));
+    empty_frames(8'h20, $realtime + 3000.0);
+    for (int k = 0; k < CAMERAS; k++) if (k != 2 && k != 5) host::apply_setup(k);
+    wait_requests(first);
+    release_requests("a line and a flush of camera 2 late, a flush of camera 5 on time", first, RELEASE_NS, 1);
+
+    // each camera late alone
+    for (int k = 0; k < CAMERAS; k++) begin
+      offsets_one_late(k, offsets);
+      if (k == CAMERAS - 1) begin
+        clear(IRQ_LATE);
+        enable(IRQ_LATE);
+        if (irq !== 1'b0) report_error("irq high before the late grant");
+      end
+      flush_release($sformatf("flushes, camera %0d late", k), offsets);
+      if (k == CAMERAS - 1) begin
+        #(IRQ_NS);
+        if (irq !== 1'b1) report_error("irq low after a late grant with LATE enabled");
+        write_watching_irq(REG_IRQ_STATUS, IRQ_LATE, 0, "LATE[7] cleared");
+        enable(32'h0);
+      end
+    end
+
+    // ties
+    for (int k = 0; k < CAMERAS; k++) offsets[k] = EARLY;
+    flush_release("flushes, every camera late with equal offsets", offsets);
+    for (int k = 0; k < CAMERAS; k++) offsets[k] = ON_TIME;
+    offsets[3] = 'h000000;
+    offsets[4] = 'h000000;
+    flush_release("flushes, cameras 3 and 4 late with equal offsets", offsets);
+
+    clear_rules();
+
+    // decisions in quick succession
+    flush_pairs("pairs of flushes, both late", 'hFFFFF0, 'hFFFFE0);
+    flush_pairs("pairs of flushes, the follower late", ON_TIME, 'hFFFFE0);
+
+    set_against_clear();
+
+    checks::check_counters();
+    if (judged == 0) report_error("no grant was judged");
+    $display("grants judged %0d, smallest margins %0d cycles late and %0d cycles on time", judged, margin_late,
+             margin_on_time);
+  endtask
+
+  // WORKLOAD
+  task automatic expect_none(string what);
+    bit [31:0] data;
+    read_status(data);
+    if (data[31:24] != 0) report_error($sformatf("%s: IRQ_STATUS.LATE is 0x%02h", what, data[31:24]));
+    if (slack_rows > 0)
+      $display("%s: smallest slack at least %0d cycles (camera %0d, over %0d rows)", what, slack_floor,
+               slack_floor_camera, slack_rows);
+  endtask
+
+  // RESETS
+  // until LATE[k] reads 1
+  task automatic wait_late(int k);
+    bit [31:0] data;
+    bit [31:0] enables;
+    realtime give_up;
+    give_up = $realtime + 20000.0;
+    do begin
+      read_status(data);
+      if (!data[24 + k]) #200.0;
+    end while (!data[24 + k] && $realtime < give_up);
+    if (!data[24 + k]) report_error($sformatf("LATE[%0d] never set", k));
+    host::read(REG_IRQ_ENABLE, enables);
+    #(IRQ_NS);
+    if (enables[24 + k] && irq !== 1'b1) report_error($sformatf("irq low with LATE[%0d] set and enabled", k));
+  endtask
+
+  task automatic expect_kept(int k, bit [31:0] enables);
+    bit [31:0] data;
+    read_status(data);
+    if (!data[24 + k]) report_error($sformatf("hresetn cleared LATE[%0d]", k));
+    host::expect_value(REG_IRQ_ENABLE, enables, 32'hFFFFFFFF, "IRQ_ENABLE after hresetn");
+    if (irq !== 1'b1) report_error("irq low after hresetn with an enabled LATE bit set");
+  endtask
+
+endmodule
--- a/tb/lsched_tb_pkg.sv
+++ b/tb/lsched_tb_pkg.sv
@@ -16,7 +16,7 @@
   localparam bit [15:0] REG_IRQ_STATUS = 16'h000C;
   localparam bit [15:0] REG_IRQ_ENABLE = 16'h0010;
   localparam bit [15:0] REG_ROWS = 16'h0014;
-  localparam bit [31:0] ID_VALUE = 32'h4C530100;
+  localparam bit [31:0] ID_VALUE = 32'h4C530101;
 
   localparam int CAM_DEADLINE = 'h00;
   localparam int CAM_GAIN_R = 'h04;
--- a/tb/lsched_tb_sink.sv
+++ b/tb/lsched_tb_sink.sv
@@ -13,6 +13,7 @@
 
   import lsched_model_pkg::*;
   import lsched_tb_pkg::*;
+  import lsched_tb_late_pkg::*;
 
   localparam real WAIT_MARGIN_NS = 300.0;   // from a line's last pixel until its request is surely up
 
@@ -167,6 +168,7 @@
       corner.last = beats[BEATS - 1];
       corners[row_camera].push_back(corner);
       rows_matched++;
+      note_row_wait(row_camera, entry, row_presented);
       if (check_order) check_deadline_order(row_camera, entry);
       if (check_late && row_presented - entry.done_time > late_limit_ns) begin
         report_error($sformatf("camera %0d: row of the pass of line %0d frame %0d sent %0.0f ns after the line", row_camera,
