  // KNOWN FAULTS
  // The first error that names the fault also goes into the test's verdict line, so that a check can show it alone.
  string known_cause;

  function automatic void known_fault(string text);
    if (known_cause == "") known_cause = text;
    report_error(text);
  endfunction

  function automatic void known_verdict(string name, int errors_before);
    if (errors == errors_before) $display("KNOWN %s PASS", name);
    else if (known_cause != "") $display("KNOWN %s FAIL: %s", name, known_cause);
    else $display("KNOWN %s FAIL: %0d errors, none of them the known fault", name, errors - errors_before);
  endfunction

  // Row y as the camera draws PATTERN_FLAT
  function automatic pixel_line_t flat_pattern_row(int y);
    pixel_line_t raw;
    for (int x = 0; x < PIXELS; x++) raw[x] = 12'(512 + 64 * (y % 4) + x % 7);
    return raw;
  endfunction

  typedef int bin_counts_t [128];

  // Histogram of the first pixels of row y through the port pixel path, which with the filter bypassed and defect
  // correction off treats each pixel alone, so that it holds for a line of any length
  function automatic void row_bins(input int y, input int pixels, input receiver_cfg_t cfg, inout bin_counts_t counts);
    pixel_line_t filtered;
    port_pixel_path(flat_pattern_row(y), y, cfg, filtered);
    for (int x = 0; x < pixels; x++) counts[histogram_bin(int'(filtered[x]), hist_bins)]++;
  endfunction

  // SHORT LINES IN THE HISTOGRAM
  // Camera 3 sends one frame of two good lines and two dropped lines of one and two cycles, the shortest that the
  // receiver takes, with the filter bypassed. Every pixel of the frame must be in the readable bank after the swap.
  localparam int TINY_CAMERA = 3;

  task automatic test_known_tiny_line();
    int errors_before;
    int k;
    int lengths [4];
    frame_plan plan;
    bin_counts_t expected;
    int good_total;
    int short_total;
    int read_total;
    int missing_bins;
    bit only_good;
    bit [31:0] data;
    bin_counts_t counts;
    errors_before = errors;
    known_cause = "";
    k = TINY_CAMERA;
    lengths = '{GOOD, 1, GOOD, 2};
    power_on(0, 8'(1 << k));
    random_setups();
    setups[k].filter_bypass = 1;
    setups[k].defect_en = 0;
    setups[k].threshold = DEFECT_DEFAULT;
    setups[k].black = '{40, 24, 8, 56};
    setups[k].stop = 0;
    apply_all_setups(8'(1 << k));
    time_limit = $realtime + 30000.0;

    plan = make_plan($realtime + 200.0, 4, 500);
    plan.pattern = PATTERN_FLAT;
    foreach (lengths[i]) plan.lengths[i] = lengths[i];
    plans[k].push_back(plan);
    wait_cameras_idle();
    #200.0;

    // expected bins
    // The camera keeps the good lines' pixels; the short lines' are added here from the same settings.
    good_total = 0;
    for (int i = 0; i < 128; i++) begin
      expected[i] = hist_done[k][i];
      good_total += hist_done[k][i];
      counts[i] = 0;
    end
    short_total = 0;
    foreach (lengths[y]) begin
      if (lengths[y] == GOOD) continue;
      row_bins(y, 4 * lengths[y], receiver_cfg[k], counts);
      short_total += 4 * lengths[y];
    end
    for (int i = 0; i < 128; i++) expected[i] += counts[i];

    // readable bank
    host::read(port_address(k, PORT_HIST_INFO), data);
    if (!data[16] || int'(data[11:8]) != hist_done_frame[k])
      report_error($sformatf("port %0d HIST_INFO 0x%08h after the frame, expected frame %0d readable", k, data,
                             hist_done_frame[k]));
    read_total = 0;
    missing_bins = 0;
    only_good = 1;
    for (int i = 0; i < hist_bins; i++) begin
      host::read(port_address(k, PORT_HIST + i), data);
      read_total += int'(data);
      if (int'(data) != expected[i]) missing_bins++;
      if (int'(data) != hist_done[k][i]) only_good = 0;
    end
    if (only_good && short_total > 0) begin
      known_fault({$sformatf("port %0d frame %0d: the histogram holds %0d pixels, not %0d; ", k, hist_done_frame[k],
                             read_total, good_total + short_total),
                   $sformatf("the %0d pixels of its lines of 1 and 2 slots are left out, with FILTER_BYPASS set, in %0d bins",
                             short_total, missing_bins)});
    end else if (missing_bins > 0) begin
      report_error($sformatf("port %0d frame %0d: %0d bins differ from the model, %0d pixels counted of %0d", k,
                             hist_done_frame[k], missing_bins, read_total, good_total + short_total));
    end

    wait_stream_quiet(1000.0);
    check_counters();
    known_verdict("known_tiny_line", errors_before);
  endtask

  // BLACK LEVEL WRITTEN ACROSS A FRAME START
  // Camera 5 sends frames of one good line, with the filter bypassed, and BLACK_0 is written again before each frame
  // so that the write ends shortly after frame valid rises. A write's length is measured first, and each write starts
  // that long before the rise, plus its own delay. A frame that rises before the write ends must keep the old offsets.
  // Two bins tell the offsets apart: 0 keeps the row in one, 256 moves it to another.
  localparam int WINDOW_CAMERA = 5;
  localparam int WINDOW_TRIALS = 5;
  localparam real WINDOW_SPACING = 6000.0;

  realtime window_rise;

  always @(posedge cam_fv[WINDOW_CAMERA]) window_rise = $realtime;

  task automatic test_known_black_window();
    int errors_before;
    int k;
    realtime started;
    realtime length;
    realtime base;
    realtime edge_at;
    realtime planned_rise;
    realtime ended;
    real delays [WINDOW_TRIALS];
    bit [31:0] offsets [2];
    bit [31:0] old_value;
    bit [31:0] new_value;
    receiver_cfg_t cfg;
    frame_plan plan;
    bin_counts_t old_counts;
    bin_counts_t new_counts;
    int judged;
    bit [31:0] data;
    errors_before = errors;
    known_cause = "";
    k = WINDOW_CAMERA;
    delays = '{12.0, 15.0, 18.0, 22.0, 26.0};
    offsets = '{32'h00000000, 32'h01000100};
    power_on(0, 8'(1 << k));
    random_setups();
    setups[k].filter_bypass = 1;
    setups[k].defect_en = 0;
    setups[k].threshold = DEFECT_DEFAULT;
    setups[k].black = '{0, 0, 0, 0};
    setups[k].stop = 0;
    apply_all_setups(8'(1 << k));
    time_limit = $realtime + WINDOW_TRIALS * WINDOW_SPACING + 20000.0;

    // the length of a receiver write, from the call to the rising edge of hclk that ends it
    started = $realtime;
    host::write(port_address(k, PORT_BLACK_0), offsets[0]);
    length = $realtime - started - HCLK_PERIOD / 2.0;
    $display("camera %0d: a BLACK_0 write takes %0.1f ns", k, length);

    base = 1000.0 * $ceil(($realtime + 1000.0) / 1000.0);
    judged = 0;
    for (int t = 0; t < WINDOW_TRIALS; t++) begin
      old_value = offsets[t % 2];
      new_value = offsets[(t + 1) % 2];
      plan = make_plan(base + WINDOW_SPACING * t, 1, 500);
      plan.pattern = PATTERN_FLAT;
      plans[k].push_back(plan);

      // frame valid rises one rx_clk cycle after the first falling edge from the plan's start on
      while ($realtime < plan.start - length - 100.0) #10.0;
      @(negedge rx_clk[WINDOW_CAMERA]);
      edge_at = $realtime;
      while (edge_at < plan.start - 0.001) edge_at += RX_PERIOD;
      planned_rise = edge_at + RX_PERIOD;
      if (planned_rise - length + delays[t] < $realtime) begin
        report_error($sformatf("trial %0d: the write was due before %0.1f ns", t, $realtime));
        continue;
      end
      #(planned_rise - length + delays[t] - $realtime);
      host::write(port_address(k, PORT_BLACK_0), new_value);
      ended = $realtime - HCLK_PERIOD / 2.0;
      if (window_rise < planned_rise - 0.001 || window_rise >= ended) begin
        report_error($sformatf("trial %0d: the BLACK_0 write ended at %0.1f ns, not after frame valid rose at %0.1f ns",
                               t, ended, window_rise));
        continue;
      end

      // bins of the frame's row under either offset
      while (cam_fv[WINDOW_CAMERA] !== 1'b0 || camera_busy[WINDOW_CAMERA]) #50.0;
      #200.0;
      for (int i = 0; i < 128; i++) begin
        old_counts[i] = 0;
        new_counts[i] = 0;
      end
      cfg = receiver_cfg[k];
      cfg.black_0 = old_value;
      row_bins(0, PIXELS, cfg, old_counts);
      cfg.black_0 = new_value;
      row_bins(0, PIXELS, cfg, new_counts);
      foreach (old_counts[i]) begin
        if (old_counts[i] != hist_done[k][i])
          report_error($sformatf("trial %0d: the camera model has %0d pixels in bin %0d, the old offsets give %0d", t,
                                 hist_done[k][i], i, old_counts[i]));
      end

      host::read(port_address(k, PORT_HIST_INFO), data);
      if (!data[16] || int'(data[11:8]) != hist_done_frame[k])
        report_error($sformatf("port %0d HIST_INFO 0x%08h after trial %0d, expected frame %0d readable", k, data, t,
                               hist_done_frame[k]));
      for (int i = 0; i < hist_bins; i++) begin
        if (old_counts[i] == 0 && new_counts[i] == 0) continue;
        host::read(port_address(k, PORT_HIST + i), data);
        if (int'(data) == old_counts[i]) continue;
        if (int'(data) == new_counts[i]) begin
          known_fault({$sformatf("port %0d frame %0d took BLACK_0 0x%08h at frame valid rising at %0.1f ns, ", k,
                                 hist_done_frame[k], new_value, window_rise),
                       $sformatf("but the write ended only at %0.1f ns, %0.1f ns later; the frame must keep 0x%08h ", ended,
                                 ended - window_rise, old_value),
                       $sformatf("(bin %0d holds %0d pixels as the new offsets give, the old ones %0d)", i, data,
                                 old_counts[i])});
        end else begin
          report_error($sformatf("port %0d frame %0d bin %0d holds %0d pixels: old offsets give %0d, new ones %0d", k,
                                 hist_done_frame[k], i, data, old_counts[i], new_counts[i]));
        end
        break;
      end
      judged++;
    end
    if (judged < 3) report_error($sformatf("only %0d of %0d writes ended after their frame's rise", judged, WINDOW_TRIALS));

    wait_cameras_idle();
    wait_stream_quiet(1000.0);
    check_counters();
    known_verdict("known_black_window", errors_before);
  endtask
