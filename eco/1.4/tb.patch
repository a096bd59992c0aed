diff --git a/designs/lsched_port.json b/designs/lsched_port.json
index 7cb893a..4a57c6c 100644
--- a/designs/lsched_port.json
+++ b/designs/lsched_port.json
@@ -83,10 +83,10 @@
       "+test=lines,histogram",
       "+test=border,flush_one_line,flush_no_history",
       "+test=reset_core",
-      "+test=reset_r2",
+      "+test=reset_r2,known_flush_queue",
       "+test=reset_rx",
-      "+test=reset_ahb,reset_copy",
-      "+test=reset_all +verilator+rand+reset+2",
+      "+test=reset_ahb,reset_copy,known_lost_after_flush",
+      "+test=reset_all,known_line_2047 +verilator+rand+reset+2",
       "+test=stops",
       "+test=window"
     ]
diff --git a/designs/lsched_top.json b/designs/lsched_top.json
index 74afd31..b5b0924 100644
--- a/designs/lsched_top.json
+++ b/designs/lsched_top.json
@@ -172,10 +172,10 @@
       "+test=lines,histogram",
       "+test=border,flush_one_line,flush_no_history",
       "+test=reset_core",
-      "+test=reset_r2",
+      "+test=reset_r2,known_flush_queue",
       "+test=reset_rx",
-      "+test=reset_ahb,reset_copy",
-      "+test=reset_all +verilator+rand+reset+2",
+      "+test=reset_ahb,reset_copy,known_lost_after_flush",
+      "+test=reset_all,known_line_2047 +verilator+rand+reset+2",
       "+test=stops",
       "+test=late,window"
     ]
diff --git a/tb/lsched_known_tb.sv b/tb/lsched_known_tb.sv
new file mode 100644
index 0000000..9faa927
--- /dev/null
+++ b/tb/lsched_known_tb.sv
@@ -0,0 +1,21 @@
+// The bench with the pins of the partition u_port3 observed and its lnk_ready forced, for the known-fault tests.
+module lsched_known_tb;
+
+  lsched_tb bench ();
+
+  // PARTITION PINS
+  initial bench.probe_port_watch = 1;
+
+  always @* bench.probe_port_req_valid = bench.dut.u_port3.req_valid;
+  always @* bench.probe_port_req_line = bench.dut.u_port3.req_line;
+  always @* bench.probe_port_req_frame = bench.dut.u_port3.req_frame;
+  always @* bench.probe_port_req_lost = bench.dut.u_port3.req_lost;
+  always @* bench.probe_port_lnk_valid = bench.dut.u_port3.lnk_valid;
+
+  // READY HELD LOW
+  always @(bench.probe_port_hold_ready) begin
+    if (bench.probe_port_hold_ready) force bench.dut.u_port3.lnk_ready = 1'b0;
+    else release bench.dut.u_port3.lnk_ready;
+  end
+
+endmodule
diff --git a/tb/lsched_tb.sv b/tb/lsched_tb.sv
index fa86184..024f30b 100644
--- a/tb/lsched_tb.sv
+++ b/tb/lsched_tb.sv
@@ -2556,6 +2556,10 @@ module lsched_tb;
         "stops": test_stops();
         "known_tiny_line": test_known_tiny_line();
         "known_black_window": test_known_black_window();
+        "known_line_2047": test_known_line_2047();
+        "known_flush_queue": test_known_flush_queue();
+        "known_flush_queue_port": test_known_flush_queue_port();
+        "known_lost_after_flush": test_known_lost_after_flush();
         "window": test_window();
         "reset_copy": test_reset_copy();
         "flush_one_line": test_flush_one_line();
diff --git a/tb/lsched_tb_camera.sv b/tb/lsched_tb_camera.sv
index 7105078..99a2981 100644
--- a/tb/lsched_tb_camera.sv
+++ b/tb/lsched_tb_camera.sv
@@ -173,7 +173,8 @@ module lsched_tb_camera (
       armed = 0;
       return;
     end
-    good = (line_cycles == GOOD_CYCLES) && !line_hit;
+    // Lines from 2047 on are dropped as bad, since 2047 is the flush number.
+    good = (line_cycles == GOOD_CYCLES) && !line_hit && line_number < FLUSH_LINE;
     record = new_record(!good);
     record.cycles = line_cycles;
 
@@ -364,7 +365,7 @@ module lsched_tb_camera (
       send_line(plan, i, plan.frame_valid);
       used = plan.lengths[i] + 1;
       if (plan.reset_line == i && plan.reset_offset >= plan.lengths[i]) used += plan.reset_offset - plan.lengths[i];
-      if (i < lines - 1) idle_cycles(plan.period - used);
+      if (i < lines - 1) idle_cycles((i < plan.periods.size() ? plan.periods[i] : plan.period) - used);
     end
     idle_cycles(plan.tail);
     if (cam_fv) begin
diff --git a/tb/lsched_tb_known.sv b/tb/lsched_tb_known.sv
index 419f22d..e6e341a 100644
--- a/tb/lsched_tb_known.sv
+++ b/tb/lsched_tb_known.sv
@@ -243,3 +243,452 @@
     check_counters();
     known_verdict("known_black_window", errors_before);
   endtask
+
+  // ROWS AND WAITS
+
+  // Start of a plan whose frame valid rises the given number of rx_clk cycles after the falling edge at edge_at
+  function automatic realtime rise_after(realtime edge_at, int cycles);
+    return edge_at + (cycles - 1) * RX_PERIOD - 1.0;
+  endfunction
+
+  // Place in the stream of a row that the scoreboard matched, or -1
+  function automatic int row_position(int k, int frame, int row);
+    foreach (corners[k][i]) if (corners[k][i].frame == frame && corners[k][i].row == row) return corners[k][i].position;
+    return -1;
+  endfunction
+
+  // Matched rows of a camera as frame.row, for the messages
+  function automatic string rows_text(int k);
+    string text;
+    text = "";
+    foreach (corners[k][i]) text = {text, $sformatf(" %0d.%0d", corners[k][i].frame, corners[k][i].row)};
+    return text == "" ? " none" : text;
+  endfunction
+
+  // Each row must have been matched, in this order
+  function automatic bit rows_in_order(int k, int frames [], int rows []);
+    int last;
+    int place;
+    last = -1;
+    foreach (frames[i]) begin
+      place = row_position(k, frames[i], rows[i]);
+      if (place <= last) return 0;
+      last = place;
+    end
+    return 1;
+  endfunction
+
+  // Rows and the time limit are both bounded, so that a faulty release still reaches its verdict
+  task automatic wait_rows(int k, int rows, realtime limit);
+    while ($realtime < limit && stream_rows_per_camera[k] < rows) #100.0;
+  endtask
+
+  task automatic wait_quiet_until(realtime limit);
+    while ($realtime < limit && ($realtime - stream_last_row < 1000.0 || stream_in_row)) #200.0;
+  endtask
+
+  function automatic void sink_defaults();
+    u_sink.ready_mode = u_sink.READY_HIGH;
+    u_sink.check_order = 0;
+    u_sink.check_late = 0;
+    u_sink.measure = 0;
+  endfunction
+
+  // LINE 2047
+  // Camera 1 sends a frame of 2,048 lines: 2,045 lines of one cycle, each followed by one cycle of frame valid alone,
+  // and three good lines 300 cycles apart. Lines 0 to 2,044 and 2,047 are dropped as bad and 2,045 and 2,046 are kept,
+  // so the frame gives row 2,045 alone and its flush shows the lost flag. Camera 6 then sends two frames of three
+  // lines, and camera 1 one more, which must give all their rows.
+  localparam int LONG_CAMERA = 1;
+  localparam int NEXT_CAMERA = 6;
+  localparam int PULSES = 2045;
+  localparam int LONG_STOP = 300;
+
+  task automatic test_known_line_2047();
+    int errors_before;
+    int c;
+    int d;
+    int uncertain;
+    frame_plan plan;
+    realtime fall;
+    realtime at;
+    bit [31:0] data;
+    errors_before = errors;
+    known_cause = "";
+    c = LONG_CAMERA;
+    d = NEXT_CAMERA;
+    power_on(0, 8'((1 << c) | (1 << d)));
+    random_setups();
+    setups[c].stop = LONG_STOP;
+    setups[d].stop = LONG_STOP;
+    apply_all_setups(8'((1 << c) | (1 << d)));
+    sink_defaults();
+    time_limit = $realtime + 120000.0;
+
+    plan = make_plan($realtime + 200.0, PULSES + 3, 2);
+    for (int i = 0; i < PULSES; i++) begin
+      plan.lengths[i] = 1;
+      plan.periods.push_back(2);
+    end
+    plan.periods.push_back(GOOD + 300);
+    plan.periods.push_back(GOOD + 300);
+    plan.tail = 3;
+    plans[c].push_back(plan);
+
+    // The scoreboard looks only a few lines ahead of a row, so the dropped lines leave its queue once logged.
+    while (history[c].size() < PULSES) #100.0;
+    void'(checkers[c].drain(uncertain));
+
+    // DROP cleared after line 2046, so that line 2047 alone must set it again
+    while (history[c].size() < PULSES + 2) #100.0;
+    host::write(REG_IRQ_STATUS, 32'h100 << c);
+    while (history[c].size() < PULSES + 3) #100.0;
+    #500.0;
+    host::read(REG_IRQ_STATUS, data);
+    if (!data[8 + c])
+      known_fault($sformatf("line 2047 of camera %0d's frame of %0d lines set no IRQ_STATUS.DROP: it was kept, %s", c,
+                            PULSES + 3, "though its req_line is the flush number"));
+    while (camera_busy[c]) #100.0;
+    fall = $realtime;
+
+    // next frames, from when the long frame's flush is done
+    at = add_frame(d, fall + 2000.0, 3, GOOD + 120);
+    void'(add_frame(d, at + 2000.0, 3, GOOD + 120));
+    void'(add_frame(c, at + 2500.0, 3, GOOD + 120));
+
+    // long frame: histogram, STATUS once its flush is done, drops
+    #300.0;
+    checks::check_histogram(c);
+    while ($realtime < fall + 3000.0) #100.0;
+    host::read(port_address(c, PORT_STATUS), data);
+    if (data[16] || data[14:0] != {11'd2046, 4'd0})
+      known_fault($sformatf("port %0d STATUS reads 0x%08h %0.1f us after a frame of %0d lines, where line 2046 of %s %s", c,
+                            data, ($realtime - fall) / 1000.0, PULSES + 3, "frame 0 must be the last line and none wait:",
+                            "line 2047 was kept, and its req_line is the flush number"));
+    host::read(port_address(c, PORT_DROPS), data);
+    if (int'(data[31:16]) != PULSES + 1 || data[15:0] != 0)
+      known_fault($sformatf("port %0d DROPS reads BAD %0d and FULL %0d after a frame of %0d lines, expected BAD %0d %s", c,
+                            data[31:16], data[15:0], PULSES + 3, PULSES + 1, "(lines 0 to 2044 and line 2047)"));
+
+    // later frames
+    wait_cameras_idle();
+    wait_rows(d, 6, $realtime + 5000.0);
+    wait_rows(c, 4, $realtime + 2000.0);
+    if (!rows_in_order(d, '{0, 0, 0, 1, 1, 1}, '{0, 1, 2, 0, 1, 2}) || stream_rows_per_camera[d] != 6)
+      known_fault($sformatf("camera %0d gave %0d rows (matched:%s) for two frames of three lines sent after camera %0d's %s",
+                            d, stream_rows_per_camera[d], rows_text(d), c, "frame of 2048 lines, expected 6"));
+    if (!rows_in_order(c, '{0, 1, 1, 1}, '{2045, 0, 1, 2}) || stream_rows_per_camera[c] != 4)
+      known_fault($sformatf("camera %0d gave %0d rows (matched:%s), expected row 2045 of its frame of 2048 lines %s", c,
+                            stream_rows_per_camera[c], rows_text(c), "and rows 0 to 2 of the next"));
+
+    // The words of a line taken for a flush are seen only when the next pass reads the receive FIFO.
+    host::read(REG_IRQ_STATUS, data);
+    if (data[16])
+      known_fault($sformatf("IRQ_STATUS.LINK is set after camera %0d's frame of %0d lines: line 2047 was granted as a %s", c,
+                            PULSES + 3, "flush, and its words reached the receive FIFO unasked"));
+
+    // the long frame's flush shows line 2047's lost flag and drops a history that holds lines 2045 and 2046
+    host::read(camera_address(c, CAM_LOST), data);
+    if (data[15:0] != 16'd1)
+      report_error($sformatf("camera %0d LOST reads %0d, expected 1 from the long frame's flush", c, data[15:0]));
+
+    wait_quiet_until($realtime + 5000.0);
+    check_counters();
+    known_verdict("known_line_2047", errors_before);
+  endtask
+
+  // FLUSH QUEUE
+  // Camera 3 sends frame 0 of two lines and, 20 cycles after its end, frame 1 of one line. The sink stalls for 15 us
+  // late in row 0, so that frame 0's line 1 is still being sent when frame 0's flush falls due, and frame 1's line and
+  // then its flush come behind that flush. Frame 1's row can only come with its own flush.
+  localparam int QUEUE_CAMERA = 3;
+  localparam int QUEUE_STOP = 150;
+  localparam real QUEUE_STALL_NS = 15000.0;
+
+  task automatic test_known_flush_queue();
+    int errors_before;
+    int c;
+    frame_plan plan;
+    realtime edge_at;
+    realtime limit;
+    errors_before = errors;
+    known_cause = "";
+    c = QUEUE_CAMERA;
+    power_on(0, 8'(1 << c));
+    random_setups();
+    setups[c].stop = QUEUE_STOP;
+    apply_all_setups(8'(1 << c));
+    sink_defaults();
+    time_limit = $realtime + 50000.0;
+
+    // frame valid falls 1,164 cycles after it rises for frame 0, and rises again 20 cycles later
+    #200.0;
+    rx_falls(c, 1);
+    edge_at = $realtime;
+    plan = make_plan(rise_after(edge_at, 11), 2, GOOD + 200);
+    plan.lead = 1;
+    plan.tail = 2;
+    plans[c].push_back(plan);
+    plan = make_plan(rise_after(edge_at, 11 + 1184), 1, GOOD);
+    plan.lead = 1;
+    plan.tail = 2;
+    plans[c].push_back(plan);
+
+    // stall from beat 780 of row 0
+    limit = edge_at + 12000.0;
+    while ($realtime < limit && !(stream_rows_per_camera[c] == 0 && u_sink.beat_index >= 780)) @(negedge m_axis_aclk);
+    if (u_sink.beat_index < 780) report_error($sformatf("camera %0d's row 0 did not reach beat 780 by %0.1f ns", c, limit));
+    if (int'((fv_rose[c] - u_late.fell[c]) / RX_PERIOD) != 20)
+      report_error($sformatf("camera %0d's frame valid was low for %0.1f ns between the frames, not 20 cycles", c,
+                             fv_rose[c] - u_late.fell[c]));
+    u_sink.ready_mode = u_sink.READY_LOW;
+    #(QUEUE_STALL_NS);
+    if (lines_logged(c) != 3 || camera_busy[c])
+      report_error($sformatf("camera %0d's frame 1 did not end during the stall, so the queue was not tested", c));
+    u_sink.ready_mode = u_sink.READY_HIGH;
+
+    wait_rows(c, 3, $realtime + 8000.0);
+    if (row_position(c, 1, 0) < 0)
+      known_fault($sformatf("camera %0d: frame 1 of one line gave no row (matched:%s); its flush fell due while the %s",
+                            c, rows_text(c), "port's queue held frame 0's flush and frame 1's line, and was lost"));
+    if (!rows_in_order(c, '{0, 0, 1}, '{0, 1, 0}) || stream_rows_per_camera[c] != 3)
+      report_error($sformatf("camera %0d gave %0d rows (matched:%s), expected 0.0 0.1 1.0", c, stream_rows_per_camera[c],
+                             rows_text(c)));
+
+    wait_quiet_until($realtime + 5000.0);
+    check_counters();
+    known_verdict("known_flush_queue", errors_before);
+  endtask
+
+  // FLUSH QUEUE AT THE PARTITION PINS
+  // The bench stays outside the design, so the wrapper lsched_known_tb copies the request and link pins of u_port3
+  // into these probes, and forces its lnk_ready low while probe_port_hold_ready is set. The bench alone leaves them unset.
+  bit probe_port_watch;
+  bit probe_port_req_valid;
+  bit [10:0] probe_port_req_line;
+  bit [3:0] probe_port_req_frame;
+  bit probe_port_req_lost;
+  bit probe_port_lnk_valid;
+  bit probe_port_hold_ready;
+
+  typedef struct packed {
+    bit [10:0] line;
+    bit [3:0] frame;
+    bit lost;
+  } port_request_t;
+
+  port_request_t port_requests [$];
+  int port_words;
+  bit port_recording;
+  bit port_valid_before;
+
+  initial port_recording = 0;
+
+  always @(negedge m_axis_aclk) begin
+    if (port_recording) begin
+      if (probe_port_req_valid && !port_valid_before)
+        port_requests.push_back('{probe_port_req_line, probe_port_req_frame, probe_port_req_lost});
+      port_valid_before = probe_port_req_valid;
+      if (probe_port_lnk_valid) port_words++;
+    end
+  end
+
+  function automatic string port_requests_text();
+    string text;
+    text = "";
+    foreach (port_requests[i]) begin
+      if (port_requests[i].line == 11'(FLUSH_LINE)) text = {text, $sformatf(" flush of frame %0d", port_requests[i].frame)};
+      else text = {text, $sformatf(" line %0d of frame %0d", port_requests[i].line, port_requests[i].frame)};
+      if (port_requests[i].lost) text = {text, " (lost)"};
+      if (i < port_requests.size() - 1) text = {text, ","};
+    end
+    return text == "" ? " none" : text;
+  endfunction
+
+  // Frames 0 and 1 of one line each and frame 2 of none, 20 cycles apart, with STOP.CYCLES at 50 and the port's
+  // lnk_ready held low for 8,000 cycles once 150 words of frame 0's line have been sent. Frame 0's flush and frame 1's
+  // line queue behind the waiting line, and frame 1's flush falls due behind them. Frame 2's flush follows with no line
+  // completed after frame 1's, so it merges into that one.
+  localparam int PINS_STOP = 50;
+  localparam int PINS_WORDS_BEFORE_HOLD = 150;
+  localparam int PINS_HOLD_CYCLES = 8000;
+
+  task automatic test_known_flush_queue_port();
+    int errors_before;
+    int c;
+    int words_held;
+    bit expected_seen;
+    frame_plan plan;
+    realtime edge_at;
+    realtime limit;
+    port_request_t expected [4];
+    errors_before = errors;
+    known_cause = "";
+    c = QUEUE_CAMERA;
+    if (probe_port_watch !== 1'b1) begin
+      report_error("known_flush_queue_port watches the partition's pins, which only the wrapper lsched_known_tb reaches");
+      known_verdict("known_flush_queue_port", errors_before);
+      return;
+    end
+    power_on(0, 8'(1 << c));
+    random_setups();
+    setups[c].stop = PINS_STOP;
+    apply_all_setups(8'(1 << c));
+    sink_defaults();
+    time_limit = $realtime + 40000.0;
+    probe_port_hold_ready = 0;
+    port_requests.delete();
+    port_words = 0;
+    port_valid_before = 0;
+    port_recording = 1;
+
+    #200.0;
+    rx_falls(c, 1);
+    edge_at = $realtime;
+    plan = make_plan(rise_after(edge_at, 11), 1, GOOD);
+    plan.lead = 1;
+    plan.tail = 2;
+    plans[c].push_back(plan);
+    plan = make_plan(rise_after(edge_at, 11 + 504), 1, GOOD);
+    plan.lead = 1;
+    plan.tail = 2;
+    plans[c].push_back(plan);
+    plan = make_plan(rise_after(edge_at, 11 + 1008), 0, GOOD);
+    plan.lead = 3;
+    plan.tail = 0;
+    plans[c].push_back(plan);
+
+    // lnk_ready held low at the pin
+    limit = edge_at + 8000.0;
+    while ($realtime < limit && port_words < PINS_WORDS_BEFORE_HOLD) @(negedge m_axis_aclk);
+    if (port_words < PINS_WORDS_BEFORE_HOLD)
+      report_error($sformatf("port %0d sent %0d words by %0.1f ns, not %0d", c, port_words, limit, PINS_WORDS_BEFORE_HOLD));
+    probe_port_hold_ready = 1;
+    repeat (4) @(negedge m_axis_aclk);
+    words_held = port_words;
+    repeat (PINS_HOLD_CYCLES - 4) @(negedge m_axis_aclk);
+    if (port_words != words_held)
+      report_error($sformatf("port %0d sent %0d words while its lnk_ready was held low", c, port_words - words_held));
+    probe_port_hold_ready = 0;
+    if (lines_logged(c) != 2 || camera_busy[c])
+      report_error($sformatf("camera %0d's frame 2 did not end while lnk_ready was held, so the queue was not tested", c));
+
+    wait_rows(c, 2, $realtime + 8000.0);
+    wait_quiet_until($realtime + 5000.0);
+    port_recording = 0;
+
+    // requests at the pins, in order
+    expected = '{'{0, 0, 0}, '{11'(FLUSH_LINE), 0, 0}, '{0, 1, 0}, '{11'(FLUSH_LINE), 1, 0}};
+    expected_seen = 0;
+    foreach (port_requests[i]) if (port_requests[i] == expected[3]) expected_seen = 1;
+    if (!expected_seen)
+      known_fault($sformatf("port %0d requested%s, and no flush of frame 1, which fell due while its queue held %s", c,
+                            port_requests_text(), "frame 0's flush and frame 1's line"));
+    foreach (port_requests[i])
+      if (port_requests[i].line == 11'(FLUSH_LINE) && port_requests[i].frame == 4'd2)
+        report_error($sformatf("port %0d requested a flush of frame 2, which fell due with no line completed after %s", c,
+                               "frame 1's flush and must merge into it"));
+    if (port_requests.size() != 4 || port_requests[0] != expected[0] || port_requests[1] != expected[1] ||
+        port_requests[2] != expected[2] || port_requests[3] != expected[3])
+      report_error($sformatf("port %0d requested%s; expected line 0 of frame 0, flush of frame 0, %s", c,
+                             port_requests_text(), "line 0 of frame 1, flush of frame 1"));
+    $display("port %0d requests:%s", c, port_requests_text());
+    if (!rows_in_order(c, '{0, 1}, '{0, 0}) || stream_rows_per_camera[c] != 2)
+      report_error($sformatf("camera %0d gave %0d rows (matched:%s), expected 0.0 and 1.0, each with its frame's flush", c,
+                             stream_rows_per_camera[c], rows_text(c)));
+
+    check_counters();
+    known_verdict("known_flush_queue_port", errors_before);
+  endtask
+
+  // LOST AFTER A FLUSH
+  // Camera 5 runs five steps, each ended by a flush, and LOST is read 3 us after each step ends. A flush leaves no
+  // line in the history, so no pass of these steps drops one, and LOST stays 0.
+  localparam int LOST_CAMERA = 5;
+  localparam int LOST_STOP = 500;
+  localparam int LOST_PERIOD = GOOD + 150;
+  localparam int LOST_IDLE = 700;
+  localparam int SHORT_CYCLES = 7;
+
+  int lost_read;
+
+  // Waits for the step's frames to end, reads LOST 3 us later and returns when the next step may start
+  task automatic lost_step(int k, string name, string what, output realtime next);
+    realtime fall;
+    bit [31:0] data;
+    while (camera_busy[k] || plans[k].size() > 0) #20.0;
+    fall = $realtime;
+    next = fall + LOST_IDLE * RX_PERIOD;
+    #3000.0;
+    host::read(camera_address(k, CAM_LOST), data);
+    $display("[%0t] camera %0d LOST %0d after step %s", $realtime, k, data[15:0], name);
+    if (int'(data[15:0]) != lost_read)
+      known_fault($sformatf("camera %0d LOST went from %0d to %0d in step %s (%s): it counted a pass after a flush, %s", k,
+                            lost_read, data[15:0], name, what, "whose history holds no line"));
+    lost_read = int'(data[15:0]);
+  endtask
+
+  task automatic test_known_lost_after_flush();
+    int errors_before;
+    int c;
+    frame_plan plan;
+    realtime next;
+    realtime edge_at;
+    bit [31:0] data;
+    errors_before = errors;
+    known_cause = "";
+    c = LOST_CAMERA;
+    power_on(0, 8'(1 << c));
+    random_setups();
+    setups[c].stop = LOST_STOP;
+    apply_all_setups(8'(1 << c));
+    sink_defaults();
+    time_limit = $realtime + 80000.0;
+    lost_read = 0;
+
+    // A: two lines, rows 0 and 1
+    void'(add_frame(c, $realtime + 200.0, 2, LOST_PERIOD));
+    lost_step(c, "A", "a frame of two lines", next);
+
+    // X: one short line, whose flush shows the lost flag
+    plan = make_plan(next, 1, LOST_PERIOD);
+    plan.lengths[0] = SHORT_CYCLES;
+    plans[c].push_back(plan);
+    lost_step(c, "X", "a flush with the lost flag after a flush", next);
+
+    // C: two lines
+    void'(add_frame(c, next, 2, LOST_PERIOD));
+    lost_step(c, "C", "a frame of two lines after a flush with the lost flag", next);
+
+    // Y: one short line, frame valid low for 3 cycles, then two lines, the first with the lost flag
+    while ($realtime < next - 20.0) #10.0;
+    rx_falls(c, 1);
+    edge_at = $realtime;
+    plan = make_plan(rise_after(edge_at, 11), 1, LOST_PERIOD);
+    plan.lengths[0] = SHORT_CYCLES;
+    plans[c].push_back(plan);
+    plans[c].push_back(make_plan(rise_after(edge_at, 11 + 23), 2, LOST_PERIOD));
+    lost_step(c, "Y", "a flush with the lost flag after a flush, then a line with the lost flag", next);
+
+    // Z: a frame with no line, then two lines one frame number further on than a continuous frame
+    while ($realtime < next - 20.0) #10.0;
+    rx_falls(c, 1);
+    edge_at = $realtime;
+    plan = make_plan(rise_after(edge_at, 11), 0, LOST_PERIOD);
+    plan.lead = 3;
+    plan.tail = 0;
+    plans[c].push_back(plan);
+    plans[c].push_back(make_plan(rise_after(edge_at, 11 + 3 + LOST_IDLE), 2, LOST_PERIOD));
+    lost_step(c, "Z", "a flush of a frame with no line, then line 0 two frames after the last", next);
+
+    // rows of frames 0, 2, 4 and 6
+    if (!rows_in_order(c, '{0, 0, 2, 2, 4, 4, 6, 6}, '{0, 1, 0, 1, 0, 1, 0, 1}) || stream_rows_per_camera[c] != 8)
+      report_error($sformatf("camera %0d gave %0d rows (matched:%s), expected rows 0 and 1 of frames 0, 2, 4 and 6", c,
+                             stream_rows_per_camera[c], rows_text(c)));
+    host::read(port_address(c, PORT_DROPS), data);
+    if (data != {16'd2, 16'd0}) report_error($sformatf("port %0d DROPS reads 0x%08h, expected two bad lines", c, data));
+
+    wait_quiet_until($realtime + 5000.0);
+    check_counters();
+    known_verdict("known_lost_after_flush", errors_before);
+  endtask
diff --git a/tb/lsched_tb_pkg.sv b/tb/lsched_tb_pkg.sv
index 7f7aceb..bb3dcff 100644
--- a/tb/lsched_tb_pkg.sv
+++ b/tb/lsched_tb_pkg.sv
@@ -16,7 +16,7 @@ package lsched_tb_pkg;
   localparam bit [15:0] REG_IRQ_STATUS = 16'h000C;
   localparam bit [15:0] REG_IRQ_ENABLE = 16'h0010;
   localparam bit [15:0] REG_ROWS = 16'h0014;
-  localparam bit [31:0] ID_VALUE = 32'h4C530102;
+  localparam bit [31:0] ID_VALUE = 32'h4C530104;
 
   localparam int CAM_DEADLINE = 'h00;
   localparam int CAM_GAIN_R = 'h04;
@@ -110,6 +110,7 @@ package lsched_tb_pkg;
     realtime start;            // frame valid rises at the first rx_clk cycle from here on
     int lead = 6;              // cycles from frame valid rising to the first line
     int period = 1953;         // cycles from one line start to the next
+    int periods [$];           // the same from line i, where given, in place of period
     int tail = 6;              // cycles from the last line's end to frame valid falling
     int lengths [$];           // cycles of each line, 480 for a good line
     bit frame_valid = 1;       // 0 sends the lines with frame valid low
