module lsched_tb;

  timeunit 1ns;
  timeprecision 100fs;

  import lsched_model_pkg::*;
  import lsched_tb_pkg::*;

  localparam real CLK_B_PERIOD = 1.25;
    localparam real HCLK_PERIOD = 4.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real RESET_NS = 100.0;
  localparam int LINE_PERIOD = 1953;      // 13.02 us of rx_clk

  // PLUSARGS
  string test;
  int seed;
  real clk_a_period;
  realtime time_limit;

  // CLOCKS
  logic clk_a;
  logic clk_b;
  logic hclk;
  logic scan_clk;
  logic [7:0] rx_clk;

  real clk_a_high;

  // Phases are drawn and compared in whole steps of the 100 fs time precision
  localparam real STEPS_PER_NS = 10000.0;

  function automatic longint steps(real ns);
    return longint'(ns * STEPS_PER_NS);
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_a_period)) clk_a_period = 0.943;
    void'($urandom(seed));
    // Half the period rounded down to the 100 fs step, never wider than half. The guard keeps the binary value of 0.943
    // from rounding down to 471.4 ps.
    clk_a_high = $floor(clk_a_period * STEPS_PER_NS / 2.0 + 1.0e-6) / STEPS_PER_NS;
    core_period_ns = clk_a_period;
  end

  initial begin
    clk_a = 0;
    #0.013;
    forever begin
      clk_a = 1;
      #(clk_a_high);
      clk_a = 0;
      #(clk_a_period - clk_a_high);
    end
  end

  // clk_b and scan_clk run only where a test needs them, since every edge costs an evaluation of the design
  bit clk_b_run = 1;
  bit scan_clk_run = 0;

  initial begin
    clk_b = 0;
    #0.377;
    forever begin
      if (clk_b_run) begin
        #(CLK_B_PERIOD / 2.0);
        clk_b = ~clk_b;
      end else begin
        clk_b = 0;
        wait (clk_b_run);
      end
    end
  end

  initial begin
    hclk = 0;
    #1.1;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    scan_clk = 0;
    #2.9;
    forever begin
      if (scan_clk_run) begin
        #(SCAN_PERIOD / 2.0);
        scan_clk = ~scan_clk;
      end else begin
        scan_clk = 0;
        wait (scan_clk_run);
      end
    end
  end

  // A test stops the receiver clocks of the cameras it leaves idle; each keeps its own phase when it runs
  bit [7:0] rx_run = '1;

  for (genvar k = 0; k < CAMERAS; k++) begin : g_rx_clock
    initial begin
      rx_clk[k] = 0;
      #(0.31 + 0.83 * k + 0.01 * (seed % 7));
      forever begin
        if (!rx_run[k]) wait (rx_run[k]);
        rx_clk[k] = 1;
        #3.333;
        rx_clk[k] = 0;
        #3.334;
      end
    end
  end

  // DUT
  logic [47:0] cam_data [CAMERAS];
  logic [7:0] cam_fv;
  logic [7:0] cam_lv;
  logic [7:0] rx_rst_n;
  logic [7:0] rx_rst_seq_n;
  logic [7:0] rx_rst_line_n;
  logic m_axis_aclk;
  logic [95:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;
  logic [3:0] m_axis_tuser;
  logic hresetn;
  logic hsel;
  logic [15:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic hready;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;
  logic clk_sel;
  logic core_rst_n;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  assign rx_rst_n = rx_rst_seq_n & rx_rst_line_n;
  assign hready = hreadyout;

  // The receiver clocks and resets, scan_clk and test_mode reach the partitions' clock gates. Each enters the design
  // through an edge-triggered copy, so that Verilator evaluates a partition's gates only when its own inputs move,
  // instead of on every event of the test and clock processes that write them.
  logic [7:0] rx_clk_pin = '0;
  logic [7:0] rx_rst_pin_n = '0;
  logic scan_clk_pin = 0;
  logic test_mode_pin = 0;

  for (genvar k = 0; k < CAMERAS; k++) begin : g_pin
    always @(posedge rx_clk[k] or negedge rx_clk[k]) rx_clk_pin[k] = rx_clk[k];
    always @(posedge rx_rst_n[k] or negedge rx_rst_n[k]) rx_rst_pin_n[k] = rx_rst_n[k];
  end

  always @(posedge scan_clk or negedge scan_clk) scan_clk_pin = scan_clk;
  always @(posedge test_mode or negedge test_mode) test_mode_pin = test_mode;

  lsched_top dut (
    .cam0_data     (cam_data[0]),
    .cam1_data     (cam_data[1]),
    .cam2_data     (cam_data[2]),
    .cam3_data     (cam_data[3]),
    .cam4_data     (cam_data[4]),
    .cam5_data     (cam_data[5]),
    .cam6_data     (cam_data[6]),
    .cam7_data     (cam_data[7]),
    .cam0_fv       (cam_fv[0]),
    .cam1_fv       (cam_fv[1]),
    .cam2_fv       (cam_fv[2]),
    .cam3_fv       (cam_fv[3]),
    .cam4_fv       (cam_fv[4]),
    .cam5_fv       (cam_fv[5]),
    .cam6_fv       (cam_fv[6]),
    .cam7_fv       (cam_fv[7]),
    .cam0_lv       (cam_lv[0]),
    .cam1_lv       (cam_lv[1]),
    .cam2_lv       (cam_lv[2]),
    .cam3_lv       (cam_lv[3]),
    .cam4_lv       (cam_lv[4]),
    .cam5_lv       (cam_lv[5]),
    .cam6_lv       (cam_lv[6]),
    .cam7_lv       (cam_lv[7]),
    .rx_clk0       (rx_clk_pin[0]),
    .rx_clk1       (rx_clk_pin[1]),
    .rx_clk2       (rx_clk_pin[2]),
    .rx_clk3       (rx_clk_pin[3]),
    .rx_clk4       (rx_clk_pin[4]),
    .rx_clk5       (rx_clk_pin[5]),
    .rx_clk6       (rx_clk_pin[6]),
    .rx_clk7       (rx_clk_pin[7]),
    .rx_rst_n0     (rx_rst_pin_n[0]),
    .rx_rst_n1     (rx_rst_pin_n[1]),
    .rx_rst_n2     (rx_rst_pin_n[2]),
    .rx_rst_n3     (rx_rst_pin_n[3]),
    .rx_rst_n4     (rx_rst_pin_n[4]),
    .rx_rst_n5     (rx_rst_pin_n[5]),
    .rx_rst_n6     (rx_rst_pin_n[6]),
    .rx_rst_n7     (rx_rst_pin_n[7]),
    .m_axis_aclk   (m_axis_aclk),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hready        (hready),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .clk_a         (clk_a),
    .clk_b         (clk_b),
    .clk_sel       (clk_sel),
    .core_rst_n    (core_rst_n),
    .scan_clk      (scan_clk_pin),
    .scan_en       (scan_en),
    .test_mode     (test_mode_pin),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CAMERAS AND SINK
  for (genvar k = 0; k < CAMERAS; k++) begin : g_camera
    lsched_tb_camera u_camera (
      .camera     (3'(k)),
      .rx_clk     (rx_clk[k]),
      .core_rst_n (core_rst_n),
      .port_rst_n (rx_rst_n[k]),
      .cam_data   (cam_data[k]),
      .cam_fv     (cam_fv[k]),
      .cam_lv     (cam_lv[k]),
      .line_rst_n (rx_rst_line_n[k])
    );
  end

  lsched_tb_sink u_sink (
    .aclk       (m_axis_aclk),
    .core_rst_n (core_rst_n),
    .tdata      (m_axis_tdata),
    .tvalid     (m_axis_tvalid),
    .tlast      (m_axis_tlast),
    .tuser      (m_axis_tuser),
    .tready     (m_axis_tready)
  );

  // AHB MASTER
  lsched_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata)
  );

  // Register access and checks live in the package, so that each call is not copied into the test
  task automatic ahb_transfer(input bit write, input bit [15:0] address, input bit [31:0] wdata, input bit [2:0] size,
                              input bit aligned, output bit [31:0] rdata, output int response);
    host::transfer(write, address, wdata, size, rdata, response);
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    host::write(address, data);
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    host::read(address, data);
  endtask

  task automatic reg_expect(bit [15:0] address, bit [31:0] value, bit [31:0] mask = 32'hFFFFFFFF, string what = "");
    host::expect_value(address, value, mask, what);
  endtask

  task automatic wait_core_ready();
    host::wait_core_ready();
  endtask

  task automatic apply_setup(int k);
    host::apply_setup(k);
  endtask

  task automatic apply_all_setups(bit [7:0] mask = '1);
    host::apply_all_setups(mask);
  endtask

  function automatic void random_setups();
    host::random_setups();
  endfunction

  task automatic wait_cameras_idle();
    checks::wait_cameras_idle();
  endtask

  task automatic wait_stream_quiet(realtime quiet = 3000.0);
    checks::wait_stream_quiet(quiet);
  endtask

  task automatic check_counters(bit lost_check = 1);
    checks::check_counters(lost_check);
  endtask

  function automatic realtime queue_frames(int k, realtime start, int frames, int lines, int period, int gap_lines,
                                           int pattern = PATTERN_RANDOM, int defects = 0);
    return checks::queue_frames(k, start, frames, lines, period, gap_lines, pattern, defects);
  endfunction

  function automatic void expect_rows(int k, int count, string what);
    checks::expect_rows(k, count, what);
  endfunction

  int enables_open;

  // RESETS
  task automatic core_reset_begin();
    core_rst_n = 0;
    defaults_after_core_reset();
    scoreboard_reset();
    stream_rows_since_reset = 0;
  endtask

  task automatic core_reset_pulse(real length = RESET_NS);
    core_reset_begin();
    #(length);
    core_rst_n = 1;
  endtask

  task automatic hreset_pulse(real length = RESET_NS);
    hresetn = 0;
    #(length);
    hresetn = 1;
  endtask

  task automatic rx_reset_pulse(int k, real length = RESET_NS);
    rx_rst_seq_n[k] = 0;
    #(length);
    rx_rst_seq_n[k] = 1;
  endtask

  // Outputs that must be known once reset has acted
  task automatic check_known(string when);
    if ($isunknown({m_axis_tvalid, hreadyout, hresp, irq, m_axis_aclk}))
      report_error($sformatf("a control output is unknown %s: tvalid %b hreadyout %b hresp %b irq %b aclk %b", when,
                             m_axis_tvalid, hreadyout, hresp, irq, m_axis_aclk));
    if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tlast, m_axis_tuser}))
      report_error($sformatf("tlast or tuser unknown with tvalid high %s", when));
  endtask

  always @(negedge m_axis_aclk) begin
    if (core_rst_n && m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) report_error("tdata unknown with tvalid high");
  end

  // Enable a receiver in mid-frame, far from a rising edge of frame valid, so that the frame it starts with is known
  task automatic enable_safely(int k);
    camera_setup s;
    s = setups[k];
    if (camera_busy[k] || plans[k].size() > 0) begin
      while (cam_fv[k] !== 1'b1) #50.0;
      #200.0;
    end
    reg_write(port_address(k, PORT_CTRL), {29'b0, s.defect_en, s.filter_bypass, s.enable});
  endtask

  // Settings again after a core reset while the cameras run
  task automatic apply_all_setups_in_traffic(bit [7:0] mask = '1);
    for (int k = 0; k < CAMERAS; k++) begin
      bit enable;
      if (!mask[k]) continue;
      enable = setups[k].enable;
      setups[k].enable = 0;
      apply_setup(k);
      setups[k].enable = enable;
    end
    reg_write(REG_CTRL, 32'h1);
    enables_open = 0;
    for (int k = 0; k < CAMERAS; k++) begin
      if (!mask[k]) continue;
      enables_open++;
      fork
        automatic int index = k;
        begin
          enable_safely(index);
          enables_open--;
        end
      join_none
    end
    while (enables_open > 0) #100.0;
  endtask

  // clk_core is the selected source itself, so m_axis_aclk is high in the middle of its high phases and low in the middle
  // of its low phases, and each of its phases is as wide as the source draws it, to the step
  task automatic check_clock_phase(bit clock_b);
    int wrong;
    int widths_wrong;
    real high_ns;
    real low_ns;
    realtime edge_at;
    real width;
    string seen;
    wrong = 0;
    repeat (8) begin
      if (clock_b) @(posedge clk_b);
      else @(posedge clk_a);
      #(core_period_ns / 4.0);
      if (m_axis_aclk !== 1'b1) wrong++;
      if (clock_b) @(negedge clk_b);
      else @(negedge clk_a);
      #(core_period_ns / 4.0);
      if (m_axis_aclk !== 1'b0) wrong++;
    end
    if (wrong > 0)
      report_error($sformatf("m_axis_aclk is not in phase with %s in %0d of 16 half periods", clock_b ? "clk_b" : "clk_a", wrong));

    high_ns = clock_b ? CLK_B_PERIOD / 2.0 : clk_a_high;
    low_ns = clock_b ? CLK_B_PERIOD / 2.0 : clk_a_period - clk_a_high;
    widths_wrong = 0;
    seen = "";
    @(posedge m_axis_aclk);
    repeat (8) begin
      edge_at = $realtime;
      @(negedge m_axis_aclk);
      width = $realtime - edge_at;
      if (steps(width) != steps(high_ns)) begin
        widths_wrong++;
        seen = $sformatf("%s high %0.4f ns", seen, width);
      end
      edge_at = $realtime;
      @(posedge m_axis_aclk);
      width = $realtime - edge_at;
      if (steps(width) != steps(low_ns)) begin
        widths_wrong++;
        seen = $sformatf("%s low %0.4f ns", seen, width);
      end
    end
    if (widths_wrong > 0)
      report_error($sformatf("m_axis_aclk phases on %s are not %0.4f ns high and %0.4f ns low in %0d of 16:%s",
                             clock_b ? "clk_b" : "clk_a", high_ns, low_ns, widths_wrong, seen));
  endtask

  // Power-on: every reset together at its minimum length, with every clock running
  task automatic power_on(bit clock_b = 0, bit [7:0] cameras = '1, bit keep_clk_b = 0);
    clk_b_run = 1;
    rx_run = '1;
    clk_sel = clock_b;
    core_period_ns = clock_b ? CLK_B_PERIOD : clk_a_period;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    hresetn = 0;
    core_rst_n = 0;
    rx_rst_seq_n = '0;
    defaults_after_core_reset();
    scoreboard_reset();
    #(RESET_NS);
    core_rst_n = 1;
    hresetn = 1;
    rx_rst_seq_n = '1;
    repeat (4) @(posedge hclk);
    check_known("after reset");
    clk_b_run = clock_b || keep_clk_b;
    rx_run = cameras;
    wait_core_ready();
    check_clock_phase(clock_b);
    host::read_hist_bins();
  endtask

  // WATCHDOG
  initial begin
    time_limit = 100000.0;
    #1.0;
    while ($realtime < time_limit) #1000.0;
    $display("BENCH FAIL: watchdog at %0t ns in test %s", $realtime, test);
    $finish;
  end

  // MODEL SELF-TEST: known answers that the model must give before it judges the block
  function automatic line_record flat_line(int value_r, int value_g, int value_b, int bayer, int y);
    line_record record;
    record = new();
    for (int x = 0; x < PIXELS; x++) begin
      case (bayer_colour(bayer, y, x))
        RED: record.pixels[x] = 12'(value_r);
        GREEN: record.pixels[x] = 12'(value_g);
        default: record.pixels[x] = 12'(value_b);
      endcase
    end
    record.line = y;
    return record;
  endfunction

  task automatic model_self_test();
    pixel_line_t raw;
    pixel_line_t out;
    receiver_cfg_t cfg;
    line_record above;
    line_record centre;
    bit [95:0] beat;
    bit [127:0] word;
    colour_cfg_t colour;
    cfg = '{ctrl: 32'h1, black_0: 32'h0, black_1: 32'h0, defect: 32'h100};

    // the pre-filter passes a flat line, and black level clamps at zero
    for (int x = 0; x < PIXELS; x++) raw[x] = 12'd1000;
    port_pixel_path(raw, 0, cfg, out);
    foreach (out[x]) if (out[x] != 12'd1000) report_error($sformatf("model: flat line filtered to %0d at %0d", out[x], x));
    cfg.black_0 = {4'b0, 12'd2000, 4'b0, 12'd10};
    cfg.ctrl = 32'h3;
    port_pixel_path(raw, 0, cfg, out);
    if (out[0] != 12'd990 || out[1] != 12'd0) report_error("model: black level");

    // a hot pixel is replaced by its same-colour neighbours
    cfg = '{ctrl: 32'h7, black_0: 32'h0, black_1: 32'h0, defect: 32'h100};
    raw[10] = 12'hFFF;
    raw[0] = 12'h000;
    port_pixel_path(raw, 0, cfg, out);
    if (out[10] != 12'd1000 || out[0] != 12'd1000) report_error("model: defect correction");

    // saturated patches at the borders keep their colour (mirroring keeps the Bayer phase)
    colour = COLOUR_DEFAULT;
    for (int bayer = 0; bayer < 4; bayer++) begin
      colour.bayer = 2'(bayer);
      above = flat_line(4095, 0, 0, bayer, 1);
      centre = flat_line(4095, 0, 0, bayer, 0);
      for (int j = 0; j < BEATS; j += BEATS - 1) begin
        beat = make_beat(above, centre, above, 0, j, colour);
        if (beat != {16'd0, 16'd0, 16'd4095, 16'd0, 16'd0, 16'd4095})
          report_error($sformatf("model: red border patch gives %h with pattern %0d", beat, bayer));
      end
      above = flat_line(0, 0, 4095, bayer, 0);
      centre = flat_line(0, 0, 4095, bayer, 1);
      beat = make_beat(above, centre, above, 1, BEATS - 1, colour);
      if (beat != {16'd4095, 16'd0, 16'd0, 16'd4095, 16'd0, 16'd0})
        report_error($sformatf("model: blue border patch gives %h with pattern %0d", beat, bayer));
    end

    // white balance saturates
    if (white_balance(4095, 16'hFFFF) != 65535 || white_balance(1000, 16'h0180) != 1500)
      report_error("model: white balance");

    // packing
    word = pack_word(raw, WORDS - 1, 9, 6);
    if (word[121:120] != 2'b10 || word[125:122] != 4'd9 || word[127:126] != 2'd2 || word[11:0] != raw[1910])
      report_error("model: packing");
  endtask

  // TESTS

  // One frame for camera k; returns about when its frame valid falls
  function automatic realtime add_frame(int k, realtime start, int lines, int period, int pattern = PATTERN_RANDOM,
                                        int defects = 0);
    frame_plan plan;
    plan = make_plan(start, lines, period);
    plan.pattern = pattern;
    plan.defects = defects;
    plans[k].push_back(plan);
    return start + (plan.lead + (lines > 0 ? (lines - 1) * period + GOOD : 0) + plan.tail + 3) * RX_PERIOD;
  endfunction

  // Camera k's lines end 0.83 ns before camera k + 1's. Camera 5's deadline offset is 6 cycles shorter than camera 6's,
  // and camera 0's 6 cycles longer than camera 1's, so rows 0 and 1 of cameras 5 and 1 must come out first. A stamp
  // taken at the second last word, 14 cycles early, turns either order round.
  task automatic check_close_deadlines(int early, int late, int first_out);
    line_record first;
    line_record second;
    int place [2];
    if (history[early].size() < 3 || history[late].size() < 3) begin
      report_error($sformatf("cameras %0d and %0d did not complete three lines each", early, late));
      return;
    end
    for (int line = 1; line < 3; line++) begin
      first = history[early][line];
      second = history[late][line];
      if (second.done_time - first.done_time < 0.5 || second.done_time - first.done_time > 1.2) begin
        report_error($sformatf("line %0d of cameras %0d and %0d ended %0.3f ns apart, so their order tells nothing", line,
                               early, late, second.done_time - first.done_time));
        continue;
      end
      foreach (place[i]) place[i] = -1;
      foreach (corners[early][i])
        if (corners[early][i].frame == 0 && corners[early][i].row == line - 1) place[0] = corners[early][i].position;
      foreach (corners[late][i])
        if (corners[late][i].frame == 0 && corners[late][i].row == line - 1) place[1] = corners[late][i].position;
      if (place[0] < 0 || place[1] < 0) report_error($sformatf("row %0d of camera %0d or %0d was not seen", line - 1, early, late));
      else if ((first_out == early) != (place[0] < place[1]))
        report_error($sformatf("row %0d of camera %0d came out behind the other's, whose deadline is later", line - 1,
                               first_out));
    end
  endtask

  // Eight frame-aligned cameras at the real line period
  task automatic test_workload();
    realtime start;
    bit [31:0] data;
    power_on();
    random_setups();
    for (int k = 0; k < CAMERAS; k++) setups[k].deadline_offset = DEADLINE_DEFAULT + 256 * (7 - k);
    setups[5].deadline_offset = setups[6].deadline_offset - 6;
    setups[6].filter_bypass = setups[5].filter_bypass;
    setups[6].defect_en = setups[5].defect_en;
    setups[0].deadline_offset = setups[1].deadline_offset + 6;
    setups[0].filter_bypass = setups[1].filter_bypass;
    setups[0].defect_en = setups[1].defect_en;
    apply_all_setups();
    u_sink.check_order = 1;
    u_sink.check_late = 1;
    u_sink.measure = 1;

    // frame valid rises in one rx_clk cycle for cameras 2 to 7, camera k 0.83 ns after camera k - 1, and one cycle later
    // for cameras 0 and 1, so that their lines too wait for a pass of another camera and are ordered by deadline
    repeat (30) @(negedge rx_clk[0]);
    start = $realtime + RX_PERIOD - 0.2;
    for (int k = 0; k < CAMERAS; k++) void'(add_frame(k, start + (k < 2 ? RX_PERIOD : 0.0), 3, LINE_PERIOD));
    time_limit = start + 60000.0;

    while (u_sink.beat_index < 100) @(negedge m_axis_aclk);
    reg_read(REG_STATUS, data);
    if (!data[1]) report_error("STATUS.BUSY is clear while a row is being sent");

    wait_cameras_idle();
    wait_stream_quiet(1000.0);
    check_counters();
    for (int k = 0; k < CAMERAS; k++) expect_rows(k, 2, "a frame of three lines");
    check_close_deadlines(5, 6, 5);
    check_close_deadlines(0, 1, 1);
    if (u_sink.intervals_measured < 10) report_error($sformatf("only %0d line intervals measured", u_sink.intervals_measured));
    $display("FIGURE line_cycles %0d", u_sink.line_cycles_max);
    $display("FIGURE line_gap %0d", u_sink.line_gap_max);
    $display("line intervals measured %0d", u_sink.intervals_measured);
    if (u_sink.line_cycles_max > 972) report_error($sformatf("line_cycles %0d is over 972", u_sink.line_cycles_max));
    if (u_sink.line_gap_max > 12) report_error($sformatf("line_gap %0d is over 12", u_sink.line_gap_max));
  endtask

  // Switches clk_core's source and holds the sink's record of m_axis_aclk phases, kept since the test restarted it, to half a
  // clk_a period as drawn
  task automatic select_clock(bit clock_b);
    clk_sel = clock_b;
    #200.0;
    core_period_ns = clock_b ? CLK_B_PERIOD : clk_a_period;
    if (steps(u_sink.narrowest_high) < steps(clk_a_high) || steps(u_sink.narrowest_low) < steps(clk_a_high))
      report_error($sformatf("after the switch to %s an m_axis_aclk phase is narrower than %0.4f ns: high %0.4f ns, low %0.4f ns",
                             clock_b ? "clk_b" : "clk_a", clk_a_high, u_sink.narrowest_high, u_sink.narrowest_low));
  endtask

  task automatic check_clock_status(bit clock_b);
    reg_expect(REG_STATUS, {31'b0, clock_b}, 32'h1, "STATUS.CLK_B");
  endtask

  // r1 to r2 and back, twice, while the eight cameras run at the real line period
  task automatic test_switch();
    realtime start;
    realtime at;
    power_on(0, '1, 1);
    random_setups();
    apply_all_setups();
    u_sink.check_late = 1;
    u_sink.restart_phases();
    start = $realtime + 200.0;
    for (int k = 0; k < CAMERAS; k++) void'(add_frame(k, start, 2, LINE_PERIOD));
    time_limit = start + 50000.0;
    for (int i = 0; i < 4; i++) begin
      at = start + 4000.0 + 4500.0 * i + (i >= 2 ? 4500.0 : 0.0) + 1.0 * $urandom_range(0, 1500);
      while ($realtime < at) #100.0;
      #(0.001 * $urandom_range(0, 1249));
      select_clock(!clk_sel);
      $display("[%0t] clk_sel %0b", $realtime, clk_sel);
      #1000.0;
      check_clock_status(clk_sel);
    end
    wait_cameras_idle();
    wait_stream_quiet(1000.0);
    check_counters();
    for (int k = 0; k < CAMERAS; k++) expect_rows(k, 1, "a frame of two lines");
    $display("narrowest m_axis_aclk phases: high %0.3f ns, low %0.3f ns", u_sink.narrowest_high, u_sink.narrowest_low);
    if (steps(u_sink.narrowest_high) < steps(clk_a_high) || steps(u_sink.narrowest_low) < steps(clk_a_high))
      report_error($sformatf("an m_axis_aclk phase is narrower than %0.4f ns", clk_a_high));
  endtask

  // SWITCH LANDINGS
  // A switch lands in the clk_core cycle that the old source's last edge begins, whose low phase lasts until the new
  // source's first edge. clk_sel passes two synchronizer stages and the enable register on the old source, so that edge
  // is the third after the change: a switch made in a cycle lands three cycles later, and each cue is taken that far
  // ahead of its landing.
  localparam real SAMPLE_DELAY_NS = 0.01;    // after the sink sets tready
  localparam real STOP_NS = 1.0;             // above either source's phases
  localparam int HISTORY_CYCLES = 512;       // covers select_clock's 200 ns

  // The switching wrappers copy these from nets inside the design. Sign-off's runs leave them at 0, where a switch that
  // waits for one of them never comes and the test fails.
  bit probe_decide;                          // decision in this cycle
  bit probe_last_word;                       // a line's last word enters the FIFO next
  bit probe_waiting;                         // request at the tree's last level
  bit [7:0] probe_grant;                     // at the port pins
  bit probe_context_ce;
  bit probe_context_we;
  bit [5:0] probe_context_addr;

  typedef enum {LAND_LINES, LAND_STREAM, LAND_STALL, LAND_RESTORE, LAND_SAVE, LAND_GAP, LAND_GRANT} landing_t;
  typedef enum {ACCESS_NONE, ACCESS_READ_ACTIVE, ACCESS_READ_SHADOW, ACCESS_WRITE_ACTIVE, ACCESS_WRITE_SHADOW,
                ACCESS_OTHER} access_t;

  typedef struct {
    longint cycle;
    realtime at;
    bit lines_open;                          // line valid on every camera
    bit tvalid;
    bit tready;
    int camera;                              // row on the stream, or the last
    int row;                                 // rows that camera finished
    int beat;                                // on the stream
    longint idle;                            // cycles since the last beat
    longint since_decide;
    bit decide;
    bit last_word;
    bit waiting;
    bit [7:0] grant;
    access_t access;
    int access_camera;
  } cycle_sample;

  cycle_sample samples [$];
  event sampled;
  int rows_streamed;
  int landings;
  int landings_missed;
  bit landing_armed;
  bit landing_stopped;
  cycle_sample landing;
  realtime landing_stop_at;
  real landing_stop_ns;
  int rows_at_gap [$];
  realtime row_begin [$];
  realtime row_end [$];

  function automatic string landing_name(landing_t wanted);
    case (wanted)
      LAND_LINES: return "lines";
      LAND_STREAM: return "stream";
      LAND_STALL: return "stall";
      LAND_RESTORE: return "restore";
      LAND_SAVE: return "save";
      LAND_GAP: return "gap";
      default: return "grant";
    endcase
  endfunction

  // Word 0 of each half, at {camera, shadow, word}
  function automatic access_t context_access(output int camera);
    camera = int'(probe_context_addr[5:3]);
    if (!probe_context_ce) return ACCESS_NONE;
    if (probe_context_addr[1:0] != 2'd0) return ACCESS_OTHER;
    if (probe_context_we) return probe_context_addr[2] ? ACCESS_WRITE_SHADOW : ACCESS_WRITE_ACTIVE;
    return probe_context_addr[2] ? ACCESS_READ_SHADOW : ACCESS_READ_ACTIVE;
  endfunction

  // One sample a cycle, in its low phase
  task automatic sample_cycles();
    cycle_sample s;
    longint cycle;
    longint last_beat;
    longint last_decide;
    int beats;
    int camera;
    int rows [CAMERAS];
    cycle = 0;
    last_beat = 0;
    last_decide = 0;
    beats = 0;
    camera = 0;
    rows_streamed = 0;
    foreach (rows[k]) rows[k] = 0;
    forever begin
      @(negedge m_axis_aclk);
      #(SAMPLE_DELAY_NS);
      cycle++;
      s.cycle = cycle;
      s.at = $realtime;
      s.lines_open = cam_lv === '1;
      s.tvalid = m_axis_tvalid === 1'b1;
      s.tready = m_axis_tready === 1'b1;
      if (s.tvalid) camera = int'(m_axis_tuser[2:0]);
      s.camera = camera;
      s.row = rows[camera];
      s.beat = beats;
      s.idle = cycle - last_beat;
      if (probe_decide) last_decide = cycle;
      s.since_decide = cycle - last_decide;
      s.decide = probe_decide;
      s.last_word = probe_last_word;
      s.waiting = probe_waiting;
      s.grant = probe_grant;
      s.access = context_access(s.access_camera);
      if (s.tvalid && s.tready) begin
        if (beats == 0) row_begin.push_back(s.at);
        last_beat = cycle;
        beats++;
        if (m_axis_tlast === 1'b1) begin
          row_end.push_back(s.at);
          rows[camera]++;
          rows_streamed++;
          beats = 0;
        end
      end
      samples.push_back(s);
      if (samples.size() > HISTORY_CYCLES) void'(samples.pop_front());
      -> sampled;
    end
  endtask

  // Stop of each switch
  task automatic watch_stops();
    realtime fall;
    forever begin
      @(negedge m_axis_aclk);
      fall = $realtime;
      @(posedge m_axis_aclk);
      if (landing_armed && $realtime - fall > STOP_NS && samples.size() > 0 && samples[$].at > fall) begin
        landing = samples[$];
        landing_stop_at = fall;
        landing_stop_ns = $realtime - fall;
        landing_armed = 0;
        landing_stopped = 1;
      end
    end
  endtask

  // Pass step from the SRAM accesses
  function automatic int pass_step(longint cycle, output int camera);
    camera = -1;
    for (int i = 0; i + 4 < samples.size(); i++) begin
      if (samples[i].cycle > cycle || samples[i].cycle < cycle - 4) continue;
      if (samples[i].access == ACCESS_READ_ACTIVE && samples[i + 1].access == ACCESS_READ_SHADOW &&
          samples[i + 4].access == ACCESS_WRITE_ACTIVE && samples[i + 1].access_camera == samples[i].access_camera &&
          samples[i + 4].access_camera == samples[i].access_camera) begin
        camera = samples[i].access_camera;
        return int'(cycle - samples[i].cycle);
      end
    end
    return -1;
  endfunction

  function automatic bit landing_cue(landing_t wanted);
    cycle_sample latest;
    cycle_sample previous;
    if (samples.size() < 2) return 0;
    latest = samples[$];
    previous = samples[samples.size() - 2];
    case (wanted)
      LAND_STREAM: return latest.tvalid && latest.tready && latest.beat >= 200 && latest.beat <= 700;
      LAND_STALL: return latest.tvalid && !latest.tready && previous.tvalid && !previous.tready && latest.beat >= 200 && latest.beat <= 700;
      LAND_RESTORE: return latest.last_word && latest.waiting;
      LAND_SAVE: return latest.access == ACCESS_READ_SHADOW && previous.access == ACCESS_READ_ACTIVE &&
                        latest.access_camera == previous.access_camera;
      // A row follows a decision by at least the round trip, so none can start within the lead.
      LAND_GAP: return !latest.tvalid && latest.beat == 0 && rows_streamed > 0 && latest.idle >= 64 && latest.since_decide >= 64;
      LAND_GRANT: return latest.decide;
      default: return 1;
    endcase
  endfunction

  function automatic bit landing_reached(landing_t wanted, cycle_sample s, int step);
    case (wanted)
      LAND_LINES: return s.lines_open;
      LAND_STREAM: return s.tvalid && s.tready && s.beat > 0 && s.beat < BEATS - 1;
      LAND_STALL: return s.tvalid && !s.tready && s.beat > 0 && s.beat < BEATS - 1;
      LAND_RESTORE: return step == 0 || step == 1;
      LAND_SAVE: return step == 4;
      LAND_GAP: return !s.tvalid && s.beat == 0 && s.idle > 0;
      default: return s.grant != 0;
    endcase
  endfunction

  function automatic string landing_text(cycle_sample s, int step, int step_camera);
    string stream;
    string pass;
    string grant;
    string step_names [5] = '{"restore, active word read", "restore, shadow word read", "continuity check", "build",
                              "save of the active word"};
    if (s.tvalid) stream = $sformatf("stream camera %0d row %0d beat %0d, tready %0b", s.camera, s.row, s.beat, s.tready);
    else if (rows_streamed > 0 && s.row > 0)
      stream = $sformatf("stream idle %0d cycles after camera %0d row %0d, tready %0b", s.idle, s.camera, s.row - 1,
                         s.tready);
    else stream = $sformatf("stream idle, tready %0b", s.tready);
    if (step >= 0 && step <= 4) pass = $sformatf("context pass of camera %0d step %0d, %s", step_camera, step, step_names[step]);
    else if (s.access != ACCESS_NONE) pass = "context register access";
    else pass = "context idle";
    grant = "grant none";
    for (int k = 0; k < CAMERAS; k++) if (s.grant[k]) grant = $sformatf("grant port %0d", k);
    if (s.decide) grant = {grant, ", decision"};
    if (s.lines_open) grant = {grant, "; line valid on every camera"};
    return $sformatf("%s; %s; %s", stream, pass, grant);
  endfunction

  // Cameras whose line ended while a row streamed
  function automatic int lines_in_rows(int line);
    int count;
    count = 0;
    for (int k = 0; k < CAMERAS; k++) begin
      foreach (history[k][i]) begin
        if (history[k][i].is_flush() || history[k][i].line != line) continue;
        foreach (row_end[r])
          if (history[k][i].done_time > row_begin[r] && history[k][i].done_time < row_end[r]) count++;
      end
    end
    return count;
  endfunction

  // Switch and record
  task automatic switch_here(landing_t wanted);
    realtime changed;
    string direction;
    int step;
    int step_camera;
    bit reached;
    string verdict;
    landings++;
    direction = clk_sel ? "r2 to r1" : "r1 to r2";
    changed = $realtime;
    landing_stopped = 0;
    landing_armed = 1;
    select_clock(!clk_sel);
    if (!landing_stopped) begin
      landing_armed = 0;
      landings_missed++;
      report_error($sformatf("switch %0d: m_axis_aclk did not stop within 200 ns of the change", landings));
      return;
    end
    step = pass_step(landing.cycle, step_camera);
    reached = landing_reached(wanted, landing, step);
    if (wanted == LAND_GAP) rows_at_gap.push_back(rows_streamed);
    verdict = "reached";
    if (!reached) verdict = "missed";
    $display("SWITCH %0d landed %s: clk_sel at %0.1f ns, stopped from %0.1f ns for %0.4f ns; %s; wanted %s, %s", landings,
             direction, changed, landing_stop_at, landing_stop_ns, landing_text(landing, step, step_camera),
             landing_name(wanted), verdict);
    if (!reached) begin
      landings_missed++;
      report_error($sformatf("switch %0d did not land in the %s it waited for", landings, landing_name(wanted)));
    end
  endtask

  // Switch on a cue
  task automatic switch_on_cue(landing_t wanted, realtime limit);
    bit found;
    found = 0;
    while (!found && $realtime < limit) begin
      @(sampled);
      found = landing_cue(wanted);
    end
    if (!found)
      report_error($sformatf("switch %0d: no cue for a landing in the %s came by %0.1f ns", landings + 1,
                             landing_name(wanted), limit));
    switch_here(wanted);
  endtask

  // Switch inside a stall
  task automatic switch_in_stall(realtime limit);
    bit found;
    found = 0;
    while (!found && $realtime < limit) begin
      @(sampled);
      found = landing_cue(LAND_STREAM);
    end
    u_sink.ready_mode = u_sink.READY_LOW;
    switch_on_cue(LAND_STALL, limit);
    u_sink.ready_mode = u_sink.READY_HIGH;
  endtask

  // The workload's four switches in lines 1 to 4, and after each two that wait for a landing inside that line's passes.
  // The cameras start 40 rx_clk cycles apart in six groups, so that requests reach the scheduler while a pass runs.
  task automatic test_switch_workload();
    localparam int LINES = 5;
    localparam int STAGGER = 40;
    localparam int SWITCHES = 12;
    int group [CAMERAS] = '{5, 5, 0, 1, 2, 3, 3, 4};
    landing_t in_passes [4][2] = '{'{LAND_STREAM, LAND_STREAM}, '{LAND_STALL, LAND_STALL}, '{LAND_RESTORE, LAND_GAP},
                                   '{LAND_SAVE, LAND_GRANT}};
    realtime start;
    realtime line_start;
    realtime into_line;
    realtime passes_end;
    power_on(0, '1, 1);
    random_setups();
    // Deadlines follow the groups' order of arrival, 512 cycles apart, so that lines that wait across a switch keep
    // their order at either period. Cameras 5 and 6, and 0 and 1, are the workload's close pairs.
    for (int k = 0; k < CAMERAS; k++) setups[k].deadline_offset = DEADLINE_DEFAULT + 512 * group[k];
    setups[5].deadline_offset = setups[6].deadline_offset - 6;
    setups[6].filter_bypass = setups[5].filter_bypass;
    setups[6].defect_en = setups[5].defect_en;
    setups[0].deadline_offset = setups[1].deadline_offset + 6;
    setups[0].filter_bypass = setups[1].filter_bypass;
    setups[0].defect_en = setups[1].defect_en;
    apply_all_setups();
    u_sink.check_order = 1;
    u_sink.check_late = 1;
    u_sink.measure = 1;
    u_sink.restart_phases();
    landings = 0;
    landings_missed = 0;
    fork
      sample_cycles();
      watch_stops();
    join_none

    repeat (30) @(negedge rx_clk[0]);
    start = $realtime + RX_PERIOD - 0.2;
    for (int k = 0; k < CAMERAS; k++) void'(add_frame(k, start + STAGGER * group[k] * RX_PERIOD, LINES, LINE_PERIOD));
    time_limit = start + LINES * LINE_PERIOD * RX_PERIOD + 25000.0;

    for (int i = 0; i < 4; i++) begin
      // line i + 1, open on every camera for 280 rx_clk cycles
      while (lines_logged(1) < i + 1) #100.0;
      while (cam_lv !== '1) @(cam_lv);
      line_start = $realtime;
      #(100.0 + 350.0 * i + 1.0 * $urandom_range(0, 300) + 0.001 * $urandom_range(0, 1249));
      if (cam_lv !== '1) report_error($sformatf("switch %0d is not inside line %0d of every camera", landings + 1, i + 1));
      into_line = $realtime - line_start;
      switch_here(LAND_LINES);
      if (cam_lv !== '1 || lines_logged(1) != i + 1)
        report_error($sformatf("the handover of switch %0d did not end inside line %0d", landings, i + 1));
      $display("[%0t] clk_sel %0b, %0.1f ns into line %0d of every camera", $realtime, clk_sel, into_line, i + 1);
      #1000.0;
      check_clock_status(clk_sel);

      // inside the passes of line i + 1
      passes_end = start + (i + 2) * LINE_PERIOD * RX_PERIOD;
      for (int j = 0; j < 2; j++) begin
        if (in_passes[i][j] == LAND_STALL) switch_in_stall(passes_end);
        else switch_on_cue(in_passes[i][j], passes_end);
        #1000.0;
        check_clock_status(clk_sel);
      end
    end

    // every line passed once, in order, none late
    wait_cameras_idle();
    wait_stream_quiet(1000.0);
    for (int k = 0; k < CAMERAS; k++)
      if (pending[k].size() != 0) report_error($sformatf("camera %0d: %0d lines never passed", k, pending[k].size()));
    check_counters();
    for (int k = 0; k < CAMERAS; k++) begin
      expect_rows(k, LINES - 1, "a frame with twelve clock switches");
      if (lines_logged(k) != LINES || checkers[k].model.passes != LINES)
        report_error($sformatf("camera %0d sent %0d lines and %0d passed", k, lines_logged(k), checkers[k].model.passes));
      $display("camera %0d: lines sent %0d, passed %0d, rows %0d", k, lines_logged(k), checkers[k].model.passes,
               stream_rows_per_camera[k]);
    end
    check_close_deadlines(5, 6, 5);
    check_close_deadlines(0, 1, 1);
    if (u_sink.intervals_measured < 10) report_error($sformatf("only %0d line intervals measured", u_sink.intervals_measured));
    $display("line cycles %0d, line gap %0d, line intervals measured %0d", u_sink.line_cycles_max, u_sink.line_gap_max,
             u_sink.intervals_measured);
    if (u_sink.line_cycles_max > 972) report_error($sformatf("line_cycles %0d is over 972", u_sink.line_cycles_max));
    if (u_sink.line_gap_max > 12) report_error($sformatf("line_gap %0d is over 12", u_sink.line_gap_max));

    // requests during passes, landings and phases
    for (int line = 1; line < LINES; line++) begin
      int count;
      count = lines_in_rows(line);
      $display("line %0d ended while a row streamed on %0d cameras", line, count);
      if (count == 0) report_error($sformatf("no camera's line %0d ended while a row streamed", line));
    end
    foreach (rows_at_gap[i])
      if (rows_streamed <= rows_at_gap[i]) report_error("no row followed the switch in the gap between rows");
    if (landings != SWITCHES) report_error($sformatf("%0d switches, not %0d", landings, SWITCHES));
    $display("switch landings: %0d of %0d reached", landings - landings_missed, landings);
    $display("narrowest m_axis_aclk phases: high %0.4f ns, low %0.4f ns", u_sink.narrowest_high, u_sink.narrowest_low);
    if (steps(u_sink.narrowest_high) < steps(clk_a_high) || steps(u_sink.narrowest_low) < steps(clk_a_high))
      report_error($sformatf("an m_axis_aclk phase is narrower than half a clk_a period, %0.4f ns", clk_a_high));
  endtask

  // Random ready on camera 7 (the farthest port), then a 12 us stall in mid-line
  task automatic test_stall();
    realtime start;
    realtime stall_start;
    bit [31:0] data;
    int full_total;
    int used [3] = '{2, 5, 7};
    int period;
    period = 750;
    power_on(0, 8'b10100100);
    random_setups();
    apply_all_setups(8'b10100100);
    start = $realtime + 200.0;
    foreach (used[i]) void'(add_frame(used[i], start + 1600.0 * i, 7, period));
    time_limit = start + 70000.0;

    u_sink.ready_mode = u_sink.READY_RANDOM_CAMERA;
    u_sink.ready_camera = 7;
    u_sink.ready_percent = 40;
    while ($realtime < start + 19500.0) #200.0;
    u_sink.ready_mode = u_sink.READY_HIGH;
    if (checkers[7].rows_checked < 2) report_error("camera 7 sent too few rows under random ready");

    // the incoming lines are dropped, the line being sent stays whole
    while ($realtime < start + 20500.0) #100.0;
    while (u_sink.beat_index != BEATS / 2) @(negedge m_axis_aclk);
    stall_start = $realtime;
    foreach (used[i]) begin
      full_from[used[i]] = stall_start;
      full_to[used[i]] = stall_start + 22000.0;
    end
    u_sink.ready_mode = u_sink.READY_LOW;
    $display("[%0t] ready held low in beat %0d of a camera %0d row", $realtime, u_sink.beat_index, u_sink.row_camera);
    #12000.0;
    u_sink.ready_mode = u_sink.READY_HIGH;

    wait_cameras_idle();
    wait_stream_quiet(1000.0);
    check_counters();
    full_total = 0;
    foreach (used[i]) begin
      reg_read(port_address(used[i], PORT_DROPS), data);
      full_total += int'(data[15:0]);
    end
    if (full_total == 0) report_error("the stall dropped no line, so the full ring was not reached");
    $display("lines dropped as FULL: %0d", full_total);
    rx_run = 8'h80;
    drops_behind_held_line(7);
  endtask

  // With grants held, line 0 of a frame waits whole in the ring and leaves no room for any line after it, so each of
  // these is dropped as FULL. The lines come back to back, as many as take DROPS.FULL to 8.
  task automatic drops_behind_held_line(int k);
    int first;
    int lines;
    bit [31:0] drops_before;
    bit [31:0] data;
    reg_read(port_address(k, PORT_DROPS), drops_before);
    lines = drops_before[15:0] < 7 ? 9 - int'(drops_before[15:0]) : 2;
    reg_write(REG_CTRL, 32'h0);
    first = history[k].size();
    time_limit = $realtime + (lines + 2) * (GOOD + 2) * RX_PERIOD + 10000.0;
    void'(add_frame(k, $realtime + 100.0, lines, GOOD + 2));
    wait_cameras_idle();
    if (history[k].size() != first + lines)
      report_error($sformatf("camera %0d logged %0d of %0d lines behind a held line", k, history[k].size() - first, lines));
    for (int i = first + 1; i < history[k].size(); i++) history[k][i].fate = FATE_DROPPED;
    reg_write(REG_CTRL, 32'h1);
    wait_stream_quiet(1000.0);
    check_counters();
    reg_read(port_address(k, PORT_DROPS), data);
    if (data[15:0] != drops_before[15:0] + 16'(lines - 1))
      report_error($sformatf("port %0d DROPS.FULL went from %0d to %0d behind a held line, not by %0d", k, drops_before[15:0],
                             data[15:0], lines - 1));
  endtask

  // Short, long and stray lines, flushes, frame gaps, a ring that wraps many times, settings between frames
  task automatic test_lines();
    realtime start;
    realtime at;
    frame_plan plan;
    int period;
    period = 1000;
    power_on();
    random_setups();
    setups[2].stop = 3000;
    setups[3].stop = 0;
    setups[0].stop = 600;
    setups[0].defect_en = 1;
    setups[0].threshold = 200;
    setups[5].deadline_offset = 'h400;
    setups[7].filter_bypass = 0;
    apply_all_setups();
    start = $realtime + 200.0;
    time_limit = start + 70000.0;

    // camera 0: short and long lines
    plan = make_plan(start, 5, period);
    plan.lengths[1] = GOOD - 1;
    plan.lengths[4] = GOOD + 1;
    plans[0].push_back(plan);
    plans[0].push_back(make_plan(start + (5 * period + 100) * RX_PERIOD, 2, period));

    // camera 1: line valid without frame valid, and frame valid falling inside a line
    at = start + 800.0;
    plans[1].push_back(make_plan(at, 2, period));
    at += (2 * period + 100) * RX_PERIOD;
    plan = make_plan(at, 2, period);
    plan.stray_before = 1;
    plan.fv_drop_line = 1;
    plan.fv_drop_offset = 200;
    plans[1].push_back(plan);
    at += (3 * period + 100) * RX_PERIOD;
    plans[1].push_back(make_plan(at, 2, period));

    // camera 2: a flush between the frames and one at the end
    at = add_frame(2, start + 1600.0, 2, period);
    void'(add_frame(2, at + 4500.0, 2, period));

    // camera 3: two empty frames, with flushes off
    at = add_frame(3, start + 2400.0, 2, period);
    at = add_frame(3, at + 1000.0, 0, period);
    at = add_frame(3, at + 1000.0, 0, period);
    void'(add_frame(3, at + 1000.0, 2, period));

    // camera 4: two frames of bad lines only
    at = add_frame(4, start + 3200.0, 2, period);
    plan = make_plan(at + 1000.0, 1, period);
    plan.lengths[0] = GOOD / 3;
    plans[4].push_back(plan);
    plan = make_plan(at + 1000.0 + (GOOD + 200) * RX_PERIOD, 1, period);
    plan.lengths[0] = GOOD + 40;
    plans[4].push_back(plan);
    void'(add_frame(4, at + 2000.0 + (2 * GOOD + 400) * RX_PERIOD, 2, period));

    // camera 5: lines back to back, so that its ring wraps many times
    void'(add_frame(5, start + 4000.0, 8, 560));

    // camera 6: long lines
    plan = make_plan(start + 4800.0, 5, period);
    plan.lengths[1] = GOOD + 1;
    plan.lengths[4] = GOOD + 120;
    plans[6].push_back(plan);
    void'(add_frame(6, start + 4800.0 + (5 * period + 200) * RX_PERIOD, 2, period));

    // camera 0: every receiver setting written between lines 2 and 3 of the first frame, which keeps its own
    fork
      begin
        while ($realtime < start + 17000.0) #100.0;
        reg_write(port_address(0, PORT_DEFECT), 32'h600);
        reg_write(port_address(0, PORT_BLACK_0), 32'h00300050);
        reg_write(port_address(0, PORT_BLACK_1), 32'h00200010);
        reg_write(port_address(0, PORT_CTRL), {29'b0, 1'b1, !setups[0].filter_bypass, 1'b1});
        if (history[0].size() != 3 || cam_lv[0] !== 1'b0)
          report_error($sformatf("camera 0's settings were written with %0d lines done, not between lines 2 and 3",
                                 history[0].size()));
      end
    join_none

    // Camera 7: receiver and shadow settings written during a frame apply from the next one. Frame valid falls with the
    // first frame's last line and rises again one cycle later, so that the filter still holds that line's last slot when
    // the second frame, which bypasses the filter, reaches the black level stage.
    plan = make_plan(start + 5600.0, 3, period);
    plan.tail = 0;
    plan.joined = 1;
    plans[7].push_back(plan);
    plans[7].push_back(make_plan(start + 5600.0, 3, period));
    while (checkers[7].rows_checked < 1) #200.0;
    reg_write(port_address(7, PORT_CTRL), {29'b0, 1'b1, 1'b1, 1'b1});
    reg_write(port_address(7, PORT_BLACK_1), 32'h00200040);
    reg_write(camera_address(7, CAM_GAIN_R), 32'h0333);
    reg_write(camera_address(7, CAM_GAIN_B), 32'h0040);
    reg_write(camera_address(7, CAM_FORMAT), 32'h2);

    wait_cameras_idle();
    wait_stream_quiet(1000.0);
    check_counters();
    expect_rows(0, 3, "short and long lines, flushes");
    expect_rows(1, 3, "stray lines");
    expect_rows(2, 4, "flushes");
    expect_rows(3, 2, "empty frames");
    expect_rows(4, 2, "frames of bad lines");
    expect_rows(5, 7, "wrapping ring");
    expect_rows(6, 2, "long lines");
    expect_rows(7, 5, "settings between frames");
    for (int f = 0; f < 2; f++) begin
      if (checkers[2].rows_of_frame[f] != 2)
        report_error($sformatf("camera 2 frame %0d of two lines gave %0d rows", f, checkers[2].rows_of_frame[f]));
    end

    // camera 6's second frame is counted in the bank that the swap after its long lines cleared
    rx_run = '0;
    checks::check_histogram(6);
  endtask

  // REGISTER RULES
  task automatic register_rules();
    bit [31:0] data;
    int response;
    bit [15:0] unmapped [$];

    // defaults
    reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    reg_expect(REG_CTRL, 0);
    reg_expect(REG_IRQ_STATUS, 0);
    reg_expect(REG_IRQ_ENABLE, 0);
    reg_expect(REG_ROWS, 0);
    for (int k = 0; k < CAMERAS; k++) begin
      reg_expect(camera_address(k, CAM_DEADLINE), DEADLINE_DEFAULT);
      reg_expect(camera_address(k, CAM_GAIN_R), 'h100, 32'hFFFF);
      reg_expect(camera_address(k, CAM_GAIN_G), 'h100, 32'hFFFF);
      reg_expect(camera_address(k, CAM_GAIN_B), 'h100, 32'hFFFF);
      reg_expect(camera_address(k, CAM_FORMAT), 0, 32'h3);
      reg_expect(camera_address(k, CAM_ROWS), 0, 32'hFFFF);
      reg_expect(camera_address(k, CAM_LOST), 0, 32'hFFFF);
      reg_expect(port_address(k, PORT_CTRL), 0, 32'h7);
      reg_expect(port_address(k, PORT_BLACK_0), 0, 32'h0FFF0FFF);
      reg_expect(port_address(k, PORT_BLACK_1), 0, 32'h0FFF0FFF);
      reg_expect(port_address(k, PORT_DEFECT), DEFECT_DEFAULT, 32'hFFF);
      reg_expect(port_address(k, PORT_STOP), STOP_DEFAULT, 32'hFFFFFF);
      reg_expect(port_address(k, PORT_DROPS), 0);
      reg_expect(port_address(k, PORT_HIST_INFO), hist_bins, 32'h100FF, "HIST_INFO");
      reg_expect(port_address(k, PORT_HIST), 0, 32'h3FFFFF);
    end

    // read only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_ROWS, 32'h1234);
    reg_expect(REG_ROWS, 0);
    reg_write(camera_address(3, CAM_ROWS), 32'h55);
    reg_expect(camera_address(3, CAM_ROWS), 0, 32'hFFFF);
    reg_write(camera_address(3, CAM_LOST), 32'h55);
    reg_expect(camera_address(3, CAM_LOST), 0, 32'hFFFF);
    reg_write(port_address(5, PORT_DROPS), 32'h00010001);
    reg_expect(port_address(5, PORT_DROPS), 0);
    reg_write(port_address(5, PORT_HIST_INFO), 32'hFFFFFFFF);
    reg_expect(port_address(5, PORT_HIST_INFO), hist_bins, 32'h100FF);

    // shadow and port settings read back as written
    reg_write(camera_address(3, CAM_DEADLINE), 32'h00ABCDEF);
    reg_expect(camera_address(3, CAM_DEADLINE), 32'h00ABCDEF, 32'hFFFFFF);
    reg_write(camera_address(2, CAM_GAIN_R), 32'h1234);
    reg_write(camera_address(2, CAM_GAIN_G), 32'hFEDC);
    reg_write(camera_address(2, CAM_GAIN_B), 32'h0001);
    reg_write(camera_address(2, CAM_FORMAT), 32'h3);
    reg_expect(camera_address(2, CAM_GAIN_R), 32'h1234, 32'hFFFF);
    reg_expect(camera_address(2, CAM_GAIN_G), 32'hFEDC, 32'hFFFF);
    reg_expect(camera_address(2, CAM_GAIN_B), 32'h0001, 32'hFFFF);
    reg_expect(camera_address(2, CAM_FORMAT), 32'h3, 32'h3);
    reg_write(port_address(4, PORT_BLACK_0), 32'h01230456);
    reg_write(port_address(4, PORT_STOP), 32'h00FEDCBA);
    reg_expect(port_address(4, PORT_BLACK_0), 32'h01230456, 32'h0FFF0FFF);
    reg_expect(port_address(4, PORT_STOP), 32'h00FEDCBA, 32'hFFFFFF);
    reg_write(REG_IRQ_ENABLE, 32'h1FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h1FFFF, 32'h1FFFF);
    if (irq !== 1'b0) report_error("irq high with no status bit set");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // unmapped addresses read 0 and ignore writes
    unmapped = '{16'h0018, 16'h001C, 16'h00FC, 16'h011C, 16'h01FC, 16'h0200, 16'h0FFC, 16'h1020, 16'h11FC,
                 16'(16'h1200 + 4 * hist_bins), 16'h13FC, 16'h2FFC, 16'h3000, 16'h7FFC, 16'hFFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFFFFFF);
      reg_expect(unmapped[i], 0, 32'hFFFFFFFF, "unmapped");
    end

    // only word accesses
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_transfer(1, camera_address(1, CAM_DEADLINE), 32'h00000777, 3'(size), 0, data, response);
      if (response != RESP_ERROR) report_error($sformatf("write with hsize %0d: %s", size, response_name(response)));
      ahb_transfer(0, camera_address(1, CAM_DEADLINE), 0, 3'(size), 0, data, response);
      if (response != RESP_ERROR) report_error($sformatf("read with hsize %0d: %s", size, response_name(response)));
    end
    reg_expect(camera_address(1, CAM_DEADLINE), DEADLINE_DEFAULT, 32'hFFFFFF, "after non-word writes");

    // a transfer with hsel low is not taken
    begin
      ahb_request request;
      request = new();
      request.kind = AHB_HSEL_LOW;
      request.write = 1;
      request.address = camera_address(1, CAM_DEADLINE);
      request.wdata = 32'h00000999;
      ahb_queue.push_back(request);
      while (!request.done) @(ahb_done);
    end
    reg_expect(camera_address(1, CAM_DEADLINE), DEADLINE_DEFAULT, 32'hFFFFFF, "after a transfer with hsel low");

    // restore
    reg_write(camera_address(3, CAM_DEADLINE), DEADLINE_DEFAULT);
    reg_write(port_address(4, PORT_BLACK_0), 0);
    reg_write(port_address(4, PORT_STOP), STOP_DEFAULT);
  endtask

  function automatic bit [95:0] two_pixels(int r, int g, int b);
    return {16'(b), 16'(g), 16'(r), 16'(b), 16'(g), 16'(r)};
  endfunction

  task automatic test_border();
    realtime start;
    int period;
    bit [31:0] data;
    int used [4] = '{4, 5, 6, 7};
    period = 750;
    scan_clk_run = 1;
    power_on(0, 8'hF0);
    register_rules();
    scan_clk_run = 0;

    // patches in each Bayer pattern; filter, defect correction, black level and gains on two of them
    random_setups();
    foreach (used[i]) begin
      int k;
      k = used[i];
      patch_colour[k] = i;
      setups[k].colour.bayer = 2'(i);
      setups[k].filter_bypass = (i % 2 == 0);
      setups[k].defect_en = (i >= 2);
      setups[k].threshold = 150;
      if (i < 2) begin
        setups[k].black = '{0, 0, 0, 0};
        setups[k].colour.gain_r = 16'h0100;
        setups[k].colour.gain_g = 16'h0100;
        setups[k].colour.gain_b = 16'h0100;
      end
    end
    setups[6].colour.gain_r = 16'hFFFF;
    setups[6].colour.gain_g = 16'h0123;
    setups[6].colour.gain_b = 16'h4000;
    apply_all_setups(8'hF0);
    reg_write(REG_IRQ_ENABLE, 32'h10);

    start = $realtime + 200.0;
    time_limit = start + 50000.0;
    foreach (used[i]) begin
      realtime at;
      at = add_frame(used[i], start + 1250.0 * i, 4, period, PATTERN_PATCHES, used[i] >= 6 ? 24 : 0);
      void'(add_frame(used[i], at + 500.0, 1, period));
    end

    // histograms of the first frame, and its interrupt
    while (!hist_done_valid[4] || !hist_done_valid[7]) #200.0;
    #1000.0;
    if (irq !== 1'b1) report_error("irq is not high after port 4 finished a frame");
    reg_expect(REG_IRQ_STATUS, 32'h10, 32'h10, "IRQ_STATUS.FRAME");
    reg_write(REG_IRQ_STATUS, 32'h10);
    @(posedge hclk);
    #0.5;
    if (irq !== 1'b0) report_error("irq still high after IRQ_STATUS was cleared");
    checks::check_histogram(4);
    checks::check_histogram(7);

    wait_cameras_idle();
    wait_stream_quiet(1000.0);
    check_counters();
    foreach (used[i]) expect_rows(used[i], 4, "a frame of four lines");

    // the patches come out as pure colours at the corners, with unit gains and no black level
    for (int k = 4; k < 6; k++) begin
      checks::check_corner(k, 0, 0, two_pixels(4095, 0, 0), two_pixels(0, 4095, 0));
      checks::check_corner(k, 0, 3, two_pixels(0, 0, 4095), two_pixels(4095, 0, 0));
    end
    reg_read(REG_IRQ_STATUS, data);
    if (data[7:5] != 3'h7) report_error($sformatf("IRQ_STATUS.FRAME is 0x%02h after ports 4 to 7 finished frames", data[7:0]));

    // the second frame is counted in the other bank, which the first swap cleared
    checks::check_histogram(5);
  endtask

  task automatic test_registers();
    scan_clk_run = 1;
    power_on(0, 8'hFF);
    register_rules();
  endtask

  // RESETS

  // Count m_axis_aclk rises over a time
  task automatic count_clock(real length, output int rises);
    int first;
    first = int'(u_sink.cycle);
    #(length);
    rises = int'(u_sink.cycle) - first;
  endtask

  // A read whose address phase falls in the hclk cycle right after a reset's release
  task automatic read_after_release(bit [15:0] address, output bit [31:0] data, output int response);
    ahb_transfer(0, address, 0, 3'd2, 1, data, response);
  endtask

  task automatic check_defaults_after_core_reset(bit [7:0] mask);
    reg_expect(REG_CTRL, 0, 32'h1, "CTRL after core reset");
    reg_expect(REG_ROWS, 0, 32'hFFFFFFFF, "ROWS after core reset");
    reg_expect(REG_IRQ_STATUS, 0, 32'h1FFFF, "IRQ_STATUS after core reset");
    for (int k = 0; k < CAMERAS; k++) begin
      if (!mask[k]) continue;
      reg_expect(camera_address(k, CAM_GAIN_R), 'h100, 32'hFFFF, "GAIN_R after core reset");
      reg_expect(camera_address(k, CAM_ROWS), 0, 32'hFFFF, "camera ROWS after core reset");
      reg_expect(port_address(k, PORT_CTRL), 0, 32'h7, "port CTRL after core reset");
      reg_expect(port_address(k, PORT_DROPS), 0, 32'hFFFFFFFF, "DROPS after core reset");
    end
  endtask

  int deadline_before [CAMERAS];

  // Core reset in mid-traffic, with an access in flight, one during it and one in the first cycle after
  task automatic core_reset_in_traffic(string where, bit [7:0] mask);
    bit [31:0] data;
    int response;
    int rises;
    bit [31:0] in_flight_data;
    int in_flight;
    while (u_sink.beat_index < 300) @(negedge m_axis_aclk);
    fork
      ahb_transfer(0, camera_address(5, CAM_DEADLINE), 0, 3'd2, 0, in_flight_data, in_flight);
      begin
        repeat (3) @(posedge hclk);
        #1.7;
        core_reset_begin();
        #40.0;
        count_clock(50.0, rises);
        #(RESET_NS - 90.0);
        @(posedge hclk);
        #0.2;
        core_rst_n = 1;
        #0.3;
      end
    join
    if (in_flight == RESP_OKAY && in_flight_data != deadline_before[5])
      report_error($sformatf("%s: read in flight at core reset gave 0x%08h", where, in_flight_data));
    if (in_flight != RESP_OKAY && in_flight != RESP_ERROR)
      report_error($sformatf("%s: read in flight at core reset: %s", where, response_name(in_flight)));
    if (rises < 30) report_error($sformatf("%s: m_axis_aclk rose %0d times in 50 ns of core reset", where, rises));

    // first hclk cycle after the release
    read_after_release(camera_address(2, CAM_DEADLINE), data, response);
    if (response == RESP_OKAY && data != DEADLINE_DEFAULT)
      report_error($sformatf("%s: first read after core reset gave 0x%08h", where, data));
    if (response != RESP_OKAY && response != RESP_ERROR)
      report_error($sformatf("%s: first read after core reset: %s", where, response_name(response)));
    $display("[%0t] %s: access in flight %s, first access after release %s", $realtime, where,
             response_name(in_flight), response_name(response));
    wait_core_ready();
    check_defaults_after_core_reset(mask);
    apply_all_setups_in_traffic(mask);
  endtask

  task automatic core_reset_during_access();
    bit [31:0] data;
    int response;
    fork
      begin
        #30.0;
        ahb_transfer(0, REG_ID, 0, 3'd2, 0, data, response);
        if (response != RESP_ERROR) report_error($sformatf("access during core reset: %s", response_name(response)));
      end
      core_reset_pulse();
    join
  endtask

  // Core reset swept over the hclk cycles of a camera register access
  task automatic core_reset_sweep(bit write, int cycles);
    bit [31:0] data;
    int response;
    int okays;
    okays = 0;
    for (int c = 0; c <= cycles; c++) begin
      reg_write(camera_address(1, CAM_GAIN_R), 32'h0155);
      fork
        ahb_transfer(write, camera_address(1, CAM_GAIN_R), 32'h0166, 3'd2, 0, data, response);
        begin
          @(posedge hclk);
          repeat (c) @(posedge hclk);
          #(0.001 * $urandom_range(0, 3999));
          core_reset_pulse();
        end
      join
      if (response != RESP_OKAY && response != RESP_ERROR)
        report_error($sformatf("core reset in cycle %0d of an access: %s", c, response_name(response)));
      if (!write && response == RESP_OKAY && data[15:0] != 16'h0155)
        report_error($sformatf("core reset in cycle %0d of a read: data 0x%08h", c, data));
      if (response == RESP_OKAY) okays++;
      wait_core_ready();
      reg_expect(camera_address(1, CAM_GAIN_R), 'h100, 32'hFFFF, "GAIN_R after core reset");
    end
    $display("core reset swept over %0d cycles of a %s: %0d OKAY", cycles + 1, write ? "write" : "read", okays);
  endtask

  task automatic test_reset_core();
    realtime start;
    realtime fall;
    int used [1] = '{0};
    int period;
    int lines_before;
    int last;
    period = 600;
    power_on(0, 8'h01);
    random_setups();
    apply_all_setups(8'h01);
    for (int k = 0; k < CAMERAS; k++) deadline_before[k] = setups[k].deadline_offset;
    start = $realtime + 200.0;
    time_limit = start + 80000.0;
    foreach (used[i]) void'(add_frame(used[i], start + 1250.0 * i, 2, period));

    // in mid-traffic, with accesses before, during and right after
    core_reset_in_traffic("r1", 8'h01);
    wait_cameras_idle();

    // an access during core reset, and core reset in each cycle of an access
    core_reset_during_access();
    wait_core_ready();
    core_reset_sweep(0, ahb_wait_max + 2);
    core_reset_sweep(1, ahb_wait_max + 2);

    // core reset at points of a camera line
    begin
      int offsets [3] = '{3, 479, 490};
      foreach (offsets[i]) begin
        apply_setup(0);
        plans[0].push_back(make_plan($realtime + 100.0, 1, 600));
        while (!cam_lv[0]) @(negedge rx_clk[0]);
        repeat (offsets[i]) @(negedge rx_clk[0]);
        #(0.001 * $urandom_range(0, 6666));
        core_reset_pulse();
        wait_cameras_idle();
        wait_core_ready();
      end
    end

    // Traffic again after all of these. Row 0 is stalled late in the row, so that line 2 completes in the ring while line 1
    // is being sent, and line 2 and the flush of the frame queue behind line 1.
    setups[0].stop = 400;
    apply_all_setups(8'h01);
    lines_before = lines_logged(0);
    fall = add_frame(0, $realtime + 200.0, 3, period);
    while (lines_logged(0) < lines_before + 2) #100.0;
    while (!(u_sink.row_camera == 0 && u_sink.beat_index >= 800)) @(negedge m_axis_aclk);
    u_sink.ready_mode = u_sink.READY_LOW;
    while ($realtime < fall + 400 * core_period_ns + 500.0) #100.0;
    if (lines_logged(0) != lines_before + 3 || u_sink.beat_index < 800)
      report_error("camera 0's line 2 did not complete while row 0 was stalled");
    u_sink.ready_mode = u_sink.READY_HIGH;
    wait_cameras_idle();
    wait_stream_quiet(1000.0);
    check_counters();
    if (checkers[0].rows_checked != 3)
      report_error($sformatf("camera 0 gave %0d rows after the last core reset", checkers[0].rows_checked));

    // the first frame after a core reset is counted in the bank that the reset left counting
    checks::check_histogram(0);

    // one line, which only its own flush can output
    fall = add_frame(0, $realtime + 200.0, 1, period);
    while ($realtime < fall + 400 * core_period_ns + 800.0) #100.0;
    wait_stream_quiet(1000.0);
    check_counters();
    if (checkers[0].rows_checked != 4) report_error("camera 0 sent no row for a frame of one line");
    last = history[0].size() - 1;
    while (last > 0 && history[0][last].is_flush()) last--;
    reg_expect(port_address(0, PORT_STATUS), {15'b0, 1'b0, 1'b0, 11'(history[0][last].line), 4'(history[0][last].frame)},
               32'h17FFF, "port 0 STATUS");
    hist_reads_at_swaps(0, 37.5, 12, 46.5, 3);
  endtask

  // Bin reads at bank swaps. Every frame has one short line of spots, which is dropped but counted, so both banks hold
  // the same counts as the first frame and a read must return them whether it is served before or after the swap. Each
  // read starts 0.5 ns later after frame valid falls than the one before, so that the reads are taken, and checked, in
  // every cycle around the one in which the swap reaches clk_core. In the first frames a DEFECT write that would leave
  // the spots uncorrected is taken by the receiver one cycle after frame valid rises, so it must apply from the next
  // frame only, and it is undone before that frame.
  task automatic hist_reads_at_swaps(int k, realtime first_offset, int trials, realtime write_offset, int writes);
    frame_plan plan;
    bit [31:0] data;
    int flat_bin;
    int spot_bin;
    int flat_count;
    int spot_count;
    realtime rx_edge;
    setups[k].filter_bypass = 1;
    setups[k].defect_en = 1;
    setups[k].threshold = 200;
    setups[k].black = '{0, 0, 0, 0};
    setups[k].stop = 0;
    apply_setup(k);
    #200.0;
    flat_bin = histogram_bin(512, hist_bins);
    spot_bin = histogram_bin(1024, hist_bins);
    for (int i = -1; i < trials; i++) begin
      // frame valid rises 11 rx_clk cycles after this edge
      @(negedge rx_clk[k]);
      rx_edge = $realtime;
      plan = make_plan(rx_edge + 10 * RX_PERIOD - 1.0, 1, 100);
      plan.lengths[0] = 20;
      plan.pattern = PATTERN_SPOTS;
      plans[k].push_back(plan);
      if (i >= 0 && i < writes) begin
        #(write_offset + 1.0 * i);
        host::write(port_address(k, PORT_DEFECT), 32'h600);
      end
      @(negedge cam_fv[k]);
      if (i < 0) begin
        #300.0;
        host::read(port_address(k, PORT_HIST + flat_bin), data);
        flat_count = int'(data);
        host::read(port_address(k, PORT_HIST + spot_bin), data);
        spot_count = int'(data);
        if (flat_count + spot_count != 80)
          report_error($sformatf("port %0d counted %0d pixels of a line of 80 in bins %0d and %0d", k,
                                 flat_count + spot_count, flat_bin, spot_bin));
      end else begin
        #(first_offset + 0.5 * i);
        host::read(port_address(k, PORT_HIST + flat_bin), data);
        if (int'(data) != flat_count)
          report_error($sformatf("port %0d bin %0d read %0.1f ns after frame valid fell gives %0d, expected %0d", k,
                                 flat_bin, first_offset + 0.5 * i, data, flat_count));
      end
      if (i >= 0 && i < writes) begin
        host::read(port_address(k, PORT_HIST + spot_bin), data);
        if (int'(data) != spot_count) report_error($sformatf("port %0d took a DEFECT write that ended after frame valid rose", k));
        host::write(port_address(k, PORT_DEFECT), 32'd200);
        #200.0;
      end
      while (camera_busy[k]) #20.0;
    end
  endtask

  function automatic int lines_logged(int k);
    int count;
    count = 0;
    foreach (history[k][i]) if (!history[k][i].is_flush()) count++;
    return count;
  endfunction

  // PLL B stopped in a write to camera 3's DEADLINE, swept over the hclk cycles in which the core takes it, with an AHB reset
  // and then a read of camera 1's DEADLINE while it is stopped. A write that the core has begun completes at its own
  // address when the clock runs again, and the read waits for it and returns its own register.
  task automatic hreset_in_stopped_core();
    bit [31:0] data;
    int response;
    int taken;
    taken = 0;
    for (int c = 0; c < 6; c++) begin
      reg_write(camera_address(3, CAM_DEADLINE), 32'h00001111);
      fork
        ahb_transfer(1, camera_address(3, CAM_DEADLINE), 32'h00002222, 3'd2, 0, data, response);
        begin
          do @(posedge hclk); while (!(hsel && htrans[1]));
          #(5.0 + 2.5 * c);
          clk_b_run = 0;
          #5.0;
          hreset_then_release();
          repeat (3) @(posedge hclk);
          fork
            begin
              #60.0;
              clk_b_run = 1;
            end
          join_none
          reg_read(camera_address(1, CAM_DEADLINE), data);
          if (data != deadline[1])
            report_error($sformatf("core stopped at point %0d of a write: camera 1 DEADLINE reads 0x%08h", c, data));
        end
      join
      reg_read(camera_address(3, CAM_DEADLINE), data);
      if (data == 32'h00002222) taken++;
      else if (data != 32'h00001111)
        report_error($sformatf("core stopped at point %0d of a write: camera 3 DEADLINE reads 0x%08h", c, data));
    end
    reg_write(camera_address(3, CAM_DEADLINE), 32'(setups[3].deadline_offset));
    $display("clk_core stopped at 6 points of a write with hresetn: %0d writes taken", taken);
  endtask

  // Core reset in r2 and during a switch; the clock mux keeps clk_core running
  task automatic test_reset_r2();
    realtime start;
    int rises;
    int used [1] = '{7};
    int period;
    period = 600;
    power_on(1, 8'h80);
    random_setups();
    apply_all_setups(8'h80);
    hreset_in_stopped_core();
    for (int k = 0; k < CAMERAS; k++) deadline_before[k] = setups[k].deadline_offset;
    start = $realtime + 200.0;
    time_limit = start + 50000.0;
    foreach (used[i]) void'(add_frame(used[i], start + 2000.0 * i, 2, period));
    check_clock_status(1);

    core_reset_in_traffic("r2", 8'h80);
    check_clock_status(1);
    wait_cameras_idle();
    start = $realtime + 200.0;
    foreach (used[i]) void'(add_frame(used[i], start + 1250.0 * i, 2, period));

    // during a switch back to clk_a
    while (u_sink.beat_index < 300) @(negedge m_axis_aclk);
    clk_sel = 0;
    #3.1;
    core_reset_begin();
    count_clock(RESET_NS - 10.0, rises);
    core_rst_n = 1;
    if (rises < 50) report_error($sformatf("m_axis_aclk rose %0d times in a core reset during a switch", rises));
    core_period_ns = clk_a_period;
    wait_core_ready();
    check_clock_status(0);
    count_clock(94.3, rises);
    if (rises < 99 || rises > 101) report_error($sformatf("clk_core rose %0d times in 100 clk_a periods", rises));
    apply_all_setups_in_traffic(8'h80);
    wait_cameras_idle();
    start = $realtime + 200.0;
    foreach (used[i]) void'(add_frame(used[i], start + 1250.0 * i, 2, period));
    wait_cameras_idle();
    wait_stream_quiet(1000.0);
    check_counters();
    foreach (used[i]) if (checkers[used[i]].rows_checked == 0)
      report_error($sformatf("camera %0d sent no row after the core reset during a switch", used[i]));

    // A shorter STOP.CYCLES makes the flush of the last frame due at once. Once it is granted and has sent the frame's
    // last row, no line of port 7 is waiting or being sent.
    setups[7].stop = 1000;
    apply_setup(7);
    #2000.0;
    wait_stream_quiet(1000.0);
    check_counters();
    reg_expect(port_address(7, PORT_STATUS), 0, 32'h10000, "port 7 STATUS after its flush");
  endtask

  task automatic test_reset_rx();
    realtime start;
    frame_plan plan;
    int rows_before [CAMERAS];
    int period;
    int used [4] = '{1, 3, 4, 6};
    int offsets [8] = '{0, 2, 240, 478, 479, 480, 483, 500};
    period = 600;
    power_on(0, 8'b01011010);
    random_setups();
    setups[3].deadline_offset = 'h400;
    apply_all_setups(8'b01011010);
    start = $realtime + 200.0;
    time_limit = start + 80000.0;

    // each receiver reset alone, at points of a line and of its crossing into the core
    foreach (used[i]) begin
      realtime at;
      at = start + 1250.0 * i;
      for (int t = 0; t < 2; t++) begin
        plan = make_plan(at, 2, period);
        plan.reset_line = 1;
        plan.reset_offset = offsets[2 * i + t];
        plans[used[i]].push_back(plan);
        at += (6 + period + GOOD + 6 + 200) * RX_PERIOD;
      end
      if (used[i] == 1 || used[i] == 3) plans[used[i]].push_back(make_plan(at, 2, period));
    end
    wait_cameras_idle();
    wait_stream_quiet(1000.0);
    for (int k = 0; k < CAMERAS; k++) rows_before[k] = checkers[k].rows_checked;

    // Camera 3's line is being sent while ready is low and its receiver resets. Camera 1's line waits behind it,
    // and its receiver resets in the next line. Both lines are kept.
    // camera 1 starts one line period early, so that its line 1 ends with camera 3's line 0
    start = $realtime + 200.0 + period * RX_PERIOD;
    plan = make_plan(start - period * RX_PERIOD, 3, period);
    plan.reset_line = 2;
    plan.reset_offset = 40;
    plans[1].push_back(plan);
    plans[3].push_back(make_plan(start, 1, period));

    // line valid, and frame valid, rising in the first cycle after a release
    plan = make_plan(start - 2500.0, 2, period);
    plan.reset_before_line = 1;
    plans[4].push_back(plan);
    plans[4].push_back(make_plan(start - 2500.0 + (2 * period + 200) * RX_PERIOD, 2, period));
    plan = make_plan(start - 1000.0, 1, period);
    plan.reset_before_frame = 1;
    plans[6].push_back(plan);
    plans[6].push_back(make_plan(start - 1000.0 + (period + 200) * RX_PERIOD, 2, period));

    while (!(u_sink.beat_index > 200 && u_sink.row_camera == 3)) @(negedge m_axis_aclk);
    u_sink.ready_mode = u_sink.READY_LOW;
    #300.0;
    rx_reset_pulse(3);
    while ($realtime < start + (6 + period + 40) * RX_PERIOD + 400.0) #100.0;
    u_sink.ready_mode = u_sink.READY_HIGH;
    wait_cameras_idle();
    wait_stream_quiet(1000.0);
    check_counters();
    // each kept line gives its row: camera 1 the last row of its previous frame and rows 0 and 1, camera 3 one row
    if (checkers[1].rows_checked != rows_before[1] + 2)
      report_error($sformatf("camera 1 gave %0d rows, the line that waited among them", checkers[1].rows_checked - rows_before[1]));
    if (checkers[3].rows_checked != rows_before[3] + 1)
      report_error($sformatf("camera 3 gave %0d rows from the line being sent", checkers[3].rows_checked - rows_before[3]));
  endtask

  // hresetn released just after an hclk rise; cycles 1 and 2 are ignored, cycle 3 is served
  task automatic first_cycles_after_hreset(bit [15:0] address, bit [31:0] value);
    bit [31:0] data;
    ahb_request request;
    request = new();
    request.kind = AHB_FIRST_CYCLES;
    request.address = address;
    request.wdata = 32'h00000AAA;
    ahb_queue.push_back(request);
    while (!request.done) @(ahb_done);
    reg_read(address, data);
    if (data != value) report_error($sformatf("a write in the first cycle after hresetn was taken: 0x%08h", data));
  endtask

  task automatic hreset_then_release();
    hresetn = 0;
    #(RESET_NS);
    @(posedge hclk);
    #0.2;
    hresetn = 1;
  endtask

  // hresetn swept over the hclk cycles of an access
  task automatic hreset_sweep(bit write, int cycles);
    bit [31:0] data;
    int response;
    int taken;
    taken = 0;
    for (int c = 0; c <= cycles; c++) begin
      reg_write(camera_address(4, CAM_DEADLINE), 32'h00001111);
      fork
        ahb_transfer(write, camera_address(4, CAM_DEADLINE), 32'h00002222, 3'd2, 0, data, response);
        begin
          @(posedge hclk);
          repeat (c) @(posedge hclk);
          #(0.001 * $urandom_range(0, 3999));
          hreset_then_release();
        end
      join
      if (response == RESP_TIMEOUT) report_error($sformatf("hresetn in cycle %0d of an access: timeout", c));
      if (!write && response == RESP_OKAY && data != 32'h00001111)
        report_error($sformatf("hresetn in cycle %0d of a read: 0x%08h", c, data));
      first_cycles_after_hreset(REG_IRQ_ENABLE, 32'h0);
      reg_read(camera_address(4, CAM_DEADLINE), data);
      if (data != 32'h00001111 && !(write && data == 32'h00002222))
        report_error($sformatf("hresetn in cycle %0d of an access left DEADLINE at 0x%08h", c, data));
      if (data == 32'h00002222) taken++;
    end
    reg_write(camera_address(4, CAM_DEADLINE), 32'(setups[4].deadline_offset));
    $display("hresetn swept over %0d cycles of a %s: %0d writes taken", cycles + 1, write ? "write" : "read", taken);
  endtask

  task automatic test_reset_ahb();
    realtime start;
    bit [31:0] data;
    int response;
    int used [1] = '{6};
    int period;
    period = 600;
    power_on(0, 8'h40);
    random_setups();
    apply_all_setups(8'h40);
    start = $realtime + 200.0;
    time_limit = start + 60000.0;
    foreach (used[i]) void'(add_frame(used[i], start + 2000.0 * i, 5, period));

    // in mid-traffic, with a read in flight
    while ($realtime < start + 4000.0) #200.0;
    fork
      ahb_transfer(0, camera_address(6, CAM_GAIN_G), 0, 3'd2, 0, data, response);
      begin
        repeat (3) @(posedge hclk);
        hreset_then_release();
      end
    join
    if (response != RESP_ABORTED && !(response == RESP_OKAY && data[15:0] == setups[6].colour.gain_g))
      report_error($sformatf("read in flight at hresetn: %s 0x%08h", response_name(response), data));
    first_cycles_after_hreset(camera_address(6, CAM_DEADLINE), 32'(setups[6].deadline_offset));
    reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after hresetn");

    // in each cycle of a write and of a read
    hreset_sweep(1, ahb_wait_max + 3);
    hreset_sweep(0, ahb_wait_max + 3);

    wait_cameras_idle();
    wait_stream_quiet(1000.0);
    check_counters();
    foreach (used[i]) expect_rows(used[i], 4, "hresetn leaves the core running");
  endtask

  // From a random start (with the plusargs of the run), then every reset together in mid-traffic
  task automatic test_reset_all();
    realtime start;
    int rises;
    int used [2] = '{2, 5};
    int period;
    period = 600;
    power_on(0, 8'h24);
    random_setups();
    apply_all_setups(8'h24);
    start = $realtime + 200.0;
    time_limit = start + 60000.0;
    foreach (used[i]) void'(add_frame(used[i], start + 2000.0 * i, 2, period));

    while (u_sink.beat_index < 300) @(negedge m_axis_aclk);
    hresetn = 0;
    rx_rst_seq_n = '0;
    core_reset_begin();
    count_clock(RESET_NS - 10.0, rises);
    #10.0;
    @(posedge hclk);
    #0.2;
    hresetn = 1;
    core_rst_n = 1;
    rx_rst_seq_n = '1;
    if (rises < 80) report_error($sformatf("m_axis_aclk rose %0d times in 90 ns of reset", rises));
    first_cycles_after_hreset(REG_IRQ_ENABLE, 32'h0);
    wait_core_ready();
    check_defaults_after_core_reset(8'h24);
    apply_all_setups_in_traffic(8'h24);

    wait_cameras_idle();
    start = $realtime + 200.0;
    foreach (used[i]) void'(add_frame(used[i], start + 2000.0 * i, 3, period));
    wait_cameras_idle();
    wait_stream_quiet(1000.0);
    check_counters();
    foreach (used[i]) if (checkers[used[i]].rows_checked != 2)
      report_error($sformatf("camera %0d gave %0d rows after the resets", used[i], checkers[used[i]].rows_checked));
  endtask

  // CLOCK STOPS AND FRAME CHANGES

  // Last line of camera k that completed before entry index of its history, or null
  function automatic line_record last_completed_before(int k, int index);
    for (int i = index - 1; i >= 0; i--) begin
      if (!history[k][i].is_flush() && history[k][i].fate != FATE_DROPPED) return history[k][i];
    end
    return null;
  endfunction

  // Port STATUS read a given time after a line ends at the pins that has another line number and another frame number
  // than the line completed before it. Its line and frame numbers must belong to one of the two.
  task automatic status_after_line(int k, line_record newest, line_record previous, realtime delay);
    bit [31:0] data;
    #(delay);
    host::read(port_address(k, PORT_STATUS), data);
    if (data[14:0] != {11'(newest.line), 4'(newest.frame)} && data[14:0] != {11'(previous.line), 4'(previous.frame)})
      report_error($sformatf("port %0d STATUS reads %0d.%0d (frame.line) %0.2f ns after %0d.%0d ended, which followed %0d.%0d",
                             k, data[3:0], data[14:4], delay, newest.frame, newest.line, previous.frame, previous.line));
    status_reads++;
  endtask

  // Each watch reads STATUS after every such line of its camera while status_watch_on is set, at the next of its delays.
  // The watches are static processes, since an event control on a camera indexed by an automatic variable is not
  // evaluated with that variable's own value when several run at once.
  localparam int STATUS_TRIALS = 4;

  bit [CAMERAS-1:0] status_watch_on = '0;
  realtime status_delay [CAMERAS][STATUS_TRIALS];
  int status_reads;

  for (genvar k = 0; k < CAMERAS; k++) begin : g_status_watch
    initial forever begin
      int trial;
      line_record newest;
      line_record previous;
      wait (status_watch_on[k]);
      trial = 0;
      while (status_watch_on[k] && trial < STATUS_TRIALS) begin
        @(negedge cam_lv[k]);
        #0.1;
        if (history[k].size() == 0) continue;
        newest = history[k][history[k].size() - 1];
        previous = last_completed_before(k, history[k].size() - 1);
        if (newest.fate == FATE_DROPPED || previous == null) continue;
        if (newest.frame == previous.frame || newest.line == previous.line) continue;
        status_after_line(k, newest, previous, status_delay[k][trial] - 0.1);
        trial++;
      end
      status_watch_on[k] = 0;
    end
  end

  // A bin of the readable bank read twice while the other bank counts the next frame, whose random pixels fall in every
  // bin. The readable bank holds still, so both reads give the same count.
  task automatic readable_bin_holds(int k, int bin, realtime first, realtime second);
    bit [31:0] data [2];
    while ($realtime < first) #10.0;
    host::read(port_address(k, PORT_HIST + bin), data[0]);
    while ($realtime < second) #10.0;
    host::read(port_address(k, PORT_HIST + bin), data[1]);
    if (data[1] != data[0])
      report_error($sformatf("port %0d bin %0d of the readable bank went from %0d to %0d while the other bank counted", k, bin,
                             data[0], data[1]));
  endtask

  // A BLACK_1 write that ends just after frame valid rises, issued at an offset from the rise of the frame planned to
  // start at plan_start, a frame of a short line 0 and line 1. Its copy reaches the receiver in the cycle in which it
  // takes the rise or the one after, so it must apply from the next frame only.
  task automatic late_black_write(int k, realtime plan_start, realtime offset);
    realtime edge_at;
    realtime rise;
    // frame valid rises one rx_clk cycle after the first falling edge from the plan's start on
    while ($realtime < plan_start - 60.0) #10.0;
    case (k)
      5: @(negedge rx_clk[5]);
      6: @(negedge rx_clk[6]);
      default: @(negedge rx_clk[7]);
    endcase
    edge_at = $realtime;
    while (edge_at < plan_start - 0.001) edge_at += RX_PERIOD;
    rise = edge_at + RX_PERIOD;
    #(rise + offset - $realtime);
    host::write(port_address(k, PORT_BLACK_1), 32'h00400030);
    if ($realtime < rise) report_error($sformatf("port %0d's BLACK_1 write ended before frame valid rose", k));
  endtask

  // The port registers a completed line's number and frame number in the same cycle, and STATUS must never pair the new
  // line number with the old frame number. A read is taken in that cycle only at some phases of hclk, clk_core and the
  // camera's rx_clk, so cameras 4 to 7 each send five frames, alternately of line 0 and of a short line 0 and line 1,
  // and each frame change is read at its own delay, 0.28 ns apart over one hclk period. The cameras start one pass
  // apart, so that no line waits long enough in its ring for the next one to be dropped, and the start is a whole
  // microsecond, so that the phases do not depend on the accesses before it.
  task automatic status_at_frame_changes();
    realtime start;
    frame_plan plan;
    start = 1000.0 * $ceil(($realtime + 200.0) / 1000.0);
    status_reads = 0;
    for (int k = 4; k < CAMERAS; k++) begin
      realtime at;
      at = start + 950.0 * (k - 4);
      for (int f = 0; f < 5; f++) begin
        if (f % 2 == 0) begin
          plans[k].push_back(make_plan(at, 1, 500));
        end else begin
          plan = make_plan(at, 2, 40);
          plan.lengths[0] = 20;
          plans[k].push_back(plan);
        end
        at += 3700.0;
      end
      for (int t = 0; t < STATUS_TRIALS; t++) status_delay[k][t] = 42.0 + 0.28 * (STATUS_TRIALS * (k - 4) + t);
      status_watch_on[k] = 1;
    end
    fork
      readable_bin_holds(7, 44, start + 7600.0, start + 8600.0);
      readable_bin_holds(4, 16, start + 8000.0, start + 9600.0);
      late_black_write(5, start + 950.0 + 3 * 3700.0, -25.0);
      late_black_write(6, start + 1900.0 + 3 * 3700.0, -24.0);
      late_black_write(7, start + 2850.0 + 3 * 3700.0, -23.0);
    join
    wait_cameras_idle();
    status_watch_on = '0;
    if (status_reads != 4 * STATUS_TRIALS)
      report_error($sformatf("%0d STATUS reads at frame changes, not %0d", status_reads, 4 * STATUS_TRIALS));
  endtask

  // Camera 1's line 0 starts while clk_core is stopped, in r2, from 20 ns before until 60 ns after it reaches the pins.
  // The port FIFO holds the few entries that arrive meanwhile, so the line is kept, and line 1 outputs row 0. Short
  // stops follow while cameras 1 to 4 are all inside line 0, each leaving a few entries more in their FIFOs than the
  // reader keeps there, but no more than they hold.
  //
  // Cameras 1 and 2 then end line 1 200 ns apart while grants are held, with clk_core stopped over camera 2's last
  // entries. These wait in its FIFO and are written in one burst when clk_core runs again, so camera 2's last word
  // follows its second last by 2 cycles, where camera 1's follows by 11 (two rx_clk cycles). Camera 2's stamp is then 147
  // cycles after camera 1's, and its deadline offset is 151 cycles shorter, so its row must come out first; stamps taken
  // at the second last word would put camera 1 first by 5 cycles.
  task automatic stops_around_lines();
    realtime start;
    realtime at;
    int rows_before [5];
    int lines_before [5];
    for (int k = 1; k < 5; k++) begin
      rows_before[k] = stream_rows_per_camera[k];
      lines_before[k] = lines_logged(k);
    end
    reg_write(camera_address(1, CAM_DEADLINE), DEADLINE_DEFAULT);
    reg_write(camera_address(2, CAM_DEADLINE), DEADLINE_DEFAULT - 151);
    start = 1000.0 * $ceil(($realtime + 200.0) / 1000.0);
    plans[1].push_back(make_plan(start, 2, 700));
    plans[2].push_back(make_plan(start + 200.0, 2, 700));
    plans[3].push_back(make_plan(start + 400.0, 2, 700));
    plans[4].push_back(make_plan(start + 600.0, 2, 800));

    // camera 1's line 0 reaches the pins seven rx_clk cycles after frame valid
    @(posedge cam_fv[1]);
    at = $realtime + 7 * RX_PERIOD;
    while ($realtime < at - 20.0) #1.0;
    clk_b_run = 0;
    while ($realtime < at + 60.0) #1.0;
    clk_b_run = 1;

    for (int i = 0; i < 6; i++) begin
      while ($realtime < start + 800.0 + 300.0 * i) #1.0;
      clk_b_run = 0;
      #35.0;
      clk_b_run = 1;
    end

    // grants held after camera 4's line 0 is granted and before cameras 1 and 2 end line 1
    while ($realtime < start + 7600.0) #100.0;
    reg_write(REG_CTRL, 32'h0);
    if (lines_logged(1) != lines_before[1] + 1) report_error("camera 1's line 1 ended before grants were held");

    // the stop, from 30 to 65 ns after line 1 ends at camera 2's pins
    while (lines_logged(2) < lines_before[2] + 2) #1.0;
    at = $realtime;
    while ($realtime < at + 30.0) #1.0;
    clk_b_run = 0;
    while ($realtime < at + 65.0) #1.0;
    clk_b_run = 1;
    #300.0;
    reg_write(REG_CTRL, 32'h1);

    wait_cameras_idle();
    wait_stream_quiet(1000.0);
    check_counters();
    for (int k = 1; k < 5; k++) begin
      if (stream_rows_per_camera[k] != rows_before[k] + 1 + (k == 4))
        report_error($sformatf("camera %0d sent %0d rows from a frame of two lines around clk_core stops", k,
                               stream_rows_per_camera[k] - rows_before[k]));
    end
    if (corners[2].size() > 0 && corners[1].size() > 0 &&
        corners[2][corners[2].size() - 1].position > corners[1][corners[1].size() - 1].position)
      report_error("camera 1's row 0 came out ahead of camera 2's, whose deadline is earlier");
    reg_write(camera_address(2, CAM_DEADLINE), DEADLINE_DEFAULT);
  endtask

  // clk_b stopped low, in the low phase after its next high one
  task automatic stop_clk_b();
    @(posedge clk_b);
    #0.1;
    clk_b_run = 0;
    @(negedge clk_b);
  endtask

  // Ties across the pairs of the tree's second level. Camera 2's receiver clock is started again on camera 1's, and both
  // cameras send the same frame, so that their ports take the same entries in the same clk_core cycles and stamp each
  // line alike. With grants held and equal deadline offsets, camera 1 must come out first. clk_core is started again on
  // rx_clk before the lines end and on hclk before the release, so that both lines meet the tree at the same distance
  // from their stamps, and their offsets one cycle apart give slacks of both parities.
  task automatic ties_across_pairs();
    localparam int PERIOD = 600;
    localparam int CORE_EDGES = 400;
    realtime rise;
    realtime line_end;
    int rows_before [3];
    time_limit = $realtime + 15000.0;
    reg_write(REG_CTRL, 32'h0);
    rx_run = 8'h02;
    #20.0;
    @(posedge rx_clk[1]);
    rx_run[2] = 1;
    @(negedge rx_clk[1]);
    plans[1].push_back(make_plan($realtime + 1.0, 2, PERIOD));
    plans[2].push_back(make_plan($realtime + 1.0, 2, PERIOD));
    @(posedge cam_fv[1]);
    rise = $realtime;
    for (int line = 0; line < 2; line++) begin
      for (int k = 1; k < 3; k++) begin
        rows_before[k] = stream_rows_per_camera[k];
        reg_write(camera_address(k, CAM_DEADLINE), DEADLINE_DEFAULT + line);
      end
      line_end = rise + (6 + PERIOD * line + GOOD) * RX_PERIOD;
      while ($realtime < line_end - 20 * RX_PERIOD) #1.0;
      stop_clk_b();
      @(posedge rx_clk[1]);
      #0.2;
      clk_b_run = 1;
      repeat (CORE_EDGES - 1) @(posedge clk_b);
      stop_clk_b();
      @(posedge hclk);
      #0.3;
      clk_b_run = 1;
      reg_write(REG_CTRL, 32'h1);
      while (stream_rows_per_camera[1] == rows_before[1] || stream_rows_per_camera[2] == rows_before[2]) #100.0;
      reg_write(REG_CTRL, 32'h0);
      if (corners[1].size() == 0 || corners[2].size() == 0 ||
          corners[2][corners[2].size() - 1].position < corners[1][corners[1].size() - 1].position)
        report_error($sformatf("line %0d of cameras 1 and 2, equal in stamp and deadline: camera 2's row came out first",
                               line));
    end
    reg_write(REG_CTRL, 32'h1);
    for (int k = 1; k < 3; k++) reg_write(camera_address(k, CAM_DEADLINE), DEADLINE_DEFAULT);
    wait_cameras_idle();
    wait_stream_quiet(1000.0);
    check_counters();
  endtask

  // A camera register read that reaches the context while a grant's pass is handed to it. clk_core stands while the
  // last entries of camera k's line wait in the port FIFO, and runs again on hclk, where the read is issued at once; the
  // read then takes the context in a fixed cycle, and the pass comes one cycle later for each entry that waits. Each
  // stop begins a given number of rx_clk cycles after the line's last slot at the pins, 5 to 7 for cameras 2 to 4, and
  // lasts no longer than the other ports' FIFOs cover. The lines end a row's output time apart, so that each grant is
  // decided as soon as its request is seen, and every pass must wait for the read and then run.
  realtime fv_rose [CAMERAS];

  for (genvar k = 0; k < CAMERAS; k++) begin : g_fv_rise
    always @(posedge cam_fv[k]) fv_rose[k] = $realtime;
  end

  task automatic reads_meet_passes();
    realtime start;
    realtime line_end;
    bit [31:0] data;
    int rows_before [CAMERAS];
    time_limit = $realtime + 10000.0;
    rx_run = 8'h1C;
    start = $realtime + 10.0;
    for (int k = 2; k < 5; k++) begin
      rows_before[k] = stream_rows_per_camera[k];
      plans[k].push_back(make_plan(start + 1500.0 * (k - 2), 1, 600));
    end
    for (int k = 2; k < 5; k++) begin
      while (fv_rose[k] < start) #1.0;
      line_end = fv_rose[k] + (6 + GOOD) * RX_PERIOD;
      while ($realtime < line_end + (k + 3) * RX_PERIOD) #0.5;
      stop_clk_b();
      #(5 * RX_PERIOD);
      @(posedge hclk);
      #0.3;
      clk_b_run = 1;
      host::read(camera_address(k, CAM_ROWS), data);
    end
    wait_cameras_idle();
    wait_stream_quiet(1000.0);
    check_counters();
    for (int k = 2; k < 5; k++)
      if (stream_rows_per_camera[k] != rows_before[k] + 1)
        report_error($sformatf("camera %0d sent %0d rows for a line whose pass met a register read", k,
                               stream_rows_per_camera[k] - rows_before[k]));
  endtask

  // clk_core stopped for 2.8 us, from 240 rx_clk cycles into camera 1's line 0 until about 170 cycles into line 1, which
  // follows 10 cycles after it. The port FIFO loses the end of line 0 and the start of line 1, so neither line is whole
  // and neither may be sent. What reaches the writer of line 1 would fill line 0's remaining words.
  task automatic stop_across_lines();
    int first;
    realtime at;
    first = history[1].size();
    time_limit = $realtime + 12000.0;
    rx_run = 8'h02;
    plans[1].push_back(make_plan($realtime + 100.0, 2, GOOD + 10));
    @(posedge cam_lv[1]);
    at = $realtime + 240 * RX_PERIOD;
    while ($realtime < at) #1.0;
    stop_clk_b();
    #2800.0;
    clk_b_run = 1;
    wait_cameras_idle();
    for (int i = first; i < history[1].size(); i++) begin
      history[1][i].fate = FATE_DROPPED;
      history[1][i].bad = 1;
      history[1][i].count_uncertain = 1;
    end
    wait_stream_quiet(1000.0);
    check_counters();
  endtask

  // A BLACK_0 write while clk_core makes one edge every 30 ns. The receiver takes its copy within three rx_clk cycles of
  // the edge that launches it, while clk_core stands, and the next frame must use the new offsets. That frame is one
  // short line of spots, whose pixels still count in the histogram, so two bins show the offsets that it used.
  task automatic receiver_write_slow_core(int k);
    localparam int SLOTS = 20;
    frame_plan plan;
    pixel_line_t raw;
    pixel_line_t level;
    bit [31:0] data;
    bit slow;
    int offset_bins [2];
    int expected [2];
    setups[k].filter_bypass = 1;
    setups[k].defect_en = 0;
    setups[k].black = '{0, 0, 0, 0};
    rx_run = 8'(1 << k);
    apply_setup(k);
    time_limit = $realtime + 10000.0;
    slow = 1;
    fork
      begin
        reg_write(port_address(k, PORT_BLACK_0), {4'b0, 12'd200, 4'b0, 12'd200});
        slow = 0;
      end
      while (slow) begin
        stop_clk_b();
        #30.0;
        clk_b_run = 1;
      end
    join

    #200.0;
    plan = make_plan($realtime + 10.0, 1, 100);
    plan.lengths[0] = SLOTS;
    plan.pattern = PATTERN_SPOTS;
    plans[k].push_back(plan);
    foreach (raw[x]) raw[x] = (x % 8 == 4) ? 12'd1024 : 12'd512;
    port_pixel_path(raw, 0, receiver_cfg[k], level);
    offset_bins = '{histogram_bin(int'(level[0]), hist_bins), histogram_bin(512, hist_bins)};
    expected = '{0, 0};
    for (int x = 0; x < 4 * SLOTS; x++)
      foreach (offset_bins[i]) if (histogram_bin(int'(level[x]), hist_bins) == offset_bins[i]) expected[i]++;
    wait_cameras_idle();
    #300.0;
    foreach (offset_bins[i]) begin
      host::read(port_address(k, PORT_HIST + offset_bins[i]), data);
      if (int'(data) != expected[i])
        report_error($sformatf("port %0d bin %0d holds %0d after a BLACK_0 write with clk_core slowed, expected %0d", k,
                               offset_bins[i], data, expected[i]));
    end
  endtask

  // STATUS at frame changes in r1. Then in r2 clk_core stopped around a line's start and a line's end, ties across the
  // tree, register reads against passes, a stop across two lines and a receiver write under a slowed clk_core.
  task automatic test_stops();
    power_on(0, 8'hF0);
    u_sink.restart_phases();
    random_setups();
    apply_all_setups(8'hF0);
    time_limit = $realtime + 50000.0;
    status_at_frame_changes();

    // the frame ends of cameras 4 to 7 are through the port pipelines before their clocks stop
    #200.0;
    rx_run = 8'h1E;
    for (int k = 1; k < 4; k++) apply_setup(k);
    clk_b_run = 1;
    #20.0;
    select_clock(1);
    stops_around_lines();
    ties_across_pairs();
    reads_meet_passes();
    stop_across_lines();
    receiver_write_slow_core(3);
  endtask

`include "tb/lsched_tb_known.sv"

  // MAIN
  initial begin
    for (int k = 0; k < CAMERAS; k++) begin
      rx_rst_seq_n[k] = 0;
      patch_colour[k] = 0;
    end
    hresetn = 0;
    core_rst_n = 0;
    clk_sel = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    #0.001;
    $timeformat(-9, 1, " ns", 12);
    model_self_test();
    $display("test %s, seed %0d, clk_a %0.3f ns", test, seed, clk_a_period);
    case (test)
      "workload": test_workload();
      "switch": test_switch();
      "switch_workload": test_switch_workload();
      "stall": test_stall();
      "lines": test_lines();
      "border": test_border();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_r2": test_reset_r2();
      "reset_rx": test_reset_rx();
      "reset_ahb": test_reset_ahb();
      "reset_all": test_reset_all();
      "stops": test_stops();
      "known_tiny_line": test_known_tiny_line();
      "known_black_window": test_known_black_window();
      default: report_error($sformatf("no test named %s", test));
    endcase
    $display("rows %0d, checked %0d, at %0.1f us", u_sink.rows_seen, u_sink.rows_matched, $realtime / 1000.0);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // TIMING EXCEPTION ASSERTIONS
  lsched_tb_exceptions u_exceptions (
    .clk_a       (clk_a),
    .clk_b       (clk_b),
    .hclk        (hclk),
    .rx_clk      (rx_clk),
    .m_axis_aclk (m_axis_aclk),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

endmodule
