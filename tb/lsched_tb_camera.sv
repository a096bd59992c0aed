module lsched_tb_camera (
  input  logic [2:0]  camera,
  input  logic        rx_clk,
  input  logic        core_rst_n,
  input  logic        port_rst_n,       // the receiver reset as it reaches the pin
  output logic [47:0] cam_data,
  output logic        cam_fv,
  output logic        cam_lv,
  output logic        line_rst_n        // receiver reset that a plan places inside a line
);

  timeunit 1ns;
  timeprecision 1ps;

  import lsched_model_pkg::*;
  import lsched_tb_pkg::*;

  int INDEX;

  assign INDEX = int'(camera);

  localparam int GOOD_CYCLES = PIXELS / 4;
  localparam real RX_PERIOD = 6.667;
  localparam real CROSSING_NS = 270.0;   // a reset this soon after a line's end may or may not lose it

  // RECEIVER STATE AS THE SPECIFICATION DESCRIBES IT
  realtime last_rise;
  realtime rx_first_edge;                // first rx_clk rise after the receiver reset was released
  realtime core_released;
  realtime reset_asserted_at;
  bit armed_at_reset;
  bit armed;
  int frame_number;
  int line_number;
  bit first_frame;
  receiver_cfg_t frame_cfg;
  int hist_count [128];
  bit hist_clean;
  bit frame_started;

  // line in progress
  bit line_open;
  int line_cycles;
  bit line_hit;
  bit line_hit_early;
  bit line_core_hit;
  pixel_line_t raw;
  line_record last_record;
  realtime last_done;

  // flush watch
  realtime fv_fell_at;
  bit flush_watch;
  int flush_frame;
  bit line_since_fall;

  initial begin
    cam_data = '0;
    cam_fv = 0;
    cam_lv = 0;
    line_rst_n = 1;
    last_rise = 0.0;
    rx_first_edge = 0.0;
    core_released = 0.0;
    reset_asserted_at = -1.0e9;
    armed_at_reset = 0;
    armed = 0;
    frame_number = 0;
    line_number = 0;
    first_frame = 1;
    frame_started = 0;
    line_open = 0;
    line_hit = 0;
    line_hit_early = 0;
    line_core_hit = 0;
    last_record = null;
    last_done = -1.0e9;
    flush_watch = 0;
    line_since_fall = 0;
  end

  // RESETS REACHING THE RECEIVER
  always @(posedge rx_clk) last_rise = $realtime;

  function automatic bit in_reset();
    return !core_rst_n || !port_rst_n;
  endfunction

  // Whether the receiver takes a signal driven now, at the falling edge, on the next rising edge
  function automatic bit receiver_takes();
    realtime sample;
    sample = $realtime + RX_PERIOD / 2.0;
    return !in_reset() && sample >= rx_first_edge + 2.0 * RX_PERIOD - 0.1 && sample >= core_released + 100.0;
  endfunction

  task automatic reset_asserted();
    reset_asserted_at = $realtime;
    armed_at_reset = armed;
    if (line_open && armed) begin
      line_hit = 1;
      // the receiver may drop the first cycles of a line with nothing yet written, so it need not count it
      line_hit_early = line_cycles <= 16;
      if (!core_rst_n) line_core_hit = 1;
    end else begin
      armed = 0;
    end
    // a line that has just ended may still be crossing into the core, so it may be lost as bad
    if (core_rst_n && last_record != null && $realtime - last_done < CROSSING_NS) mark_crossing(last_record);
    first_frame = 1;
    // the flush timer is on the core side, so only a core reset stops it
    if (!core_rst_n) flush_watch = 0;
  endtask

  initial begin
    forever begin
      @(negedge port_rst_n or negedge core_rst_n);
      reset_asserted();
    end
  end

  always @(posedge port_rst_n) rx_first_edge = last_rise + RX_PERIOD;

  always @(posedge core_rst_n) core_released = $realtime;

  // PIXELS
  function automatic bit [11:0] pixel_value(frame_plan plan, int y, int x);
    int colour;
    int lines;
    int region;
    lines = plan.lengths.size();
    case (plan.pattern)
      PATTERN_PATCHES: begin
        // side bands, by half of the frame: red and green above, blue and red below; top and bottom bands
        colour = bayer_colour(patch_colour[INDEX], y, x);
        if (x < 64) region = (y < lines / 2) ? RED : BLUE;
        else if (x >= PIXELS - 64) region = (y < lines / 2) ? GREEN : RED;
        else if (y < 2) region = GREEN;
        else if (y >= lines - 2) region = BLUE;
        else return 12'($urandom_range(800, 1600));
        return (colour == region) ? 12'hFFF : 12'h000;
      end
      PATTERN_FLAT: return 12'(512 + 64 * (y % 4) + x % 7);
      PATTERN_SPOTS: return (x % 8 == 4) ? 12'd1024 : 12'd512;
      default: return 12'($urandom_range(0, 4095));
    endcase
  endfunction

  // LINE BOOKKEEPING
  function automatic line_record new_record(bit bad);
    line_record record;
    record = new();
    record.camera = INDEX;
    record.frame = frame_number;
    record.line = line_number;
    record.done_time = $realtime;
    record.bad = bad;
    record.fate = bad ? FATE_DROPPED : FATE_SENT;
    return record;
  endfunction

  task automatic close_line();
    line_record record;
    bit good;
    if (!line_open) return;
    line_open = 0;
    if (!armed) return;
    if (line_core_hit) begin
      line_core_hit = 0;
      line_hit = 0;
      armed = 0;
      return;
    end
    good = (line_cycles == GOOD_CYCLES) && !line_hit;
    record = new_record(!good);
    if (good) begin
      port_pixel_path(raw, line_number, frame_cfg, record.pixels);
      for (int x = 0; x < PIXELS; x++) hist_count[histogram_bin(int'(record.pixels[x]), hist_bins)]++;
      if (full_from[INDEX] >= 0.0 && $realtime >= full_from[INDEX] && $realtime <= full_to[INDEX]) begin
        record.fate = FATE_EITHER;
      end
      line_since_fall = 1;
    end else begin
      record.count_uncertain = line_hit && line_hit_early;
      hist_clean = 0;
    end
    log_line(record);
    last_record = good ? record : null;
    last_done = $realtime;
    line_number++;
    if (line_hit) armed = 0;
    line_hit = 0;
  endtask

  task automatic frame_rise();
    frame_started = 1;
    if (!receiver_takes()) begin
      armed = 0;
      return;
    end
    if ($realtime - receiver_written[INDEX] < 200.0) begin
      $display("[%0t] camera %0d: warning, receiver settings written %0.1f ns before frame valid", $realtime,
               INDEX, $realtime - receiver_written[INDEX]);
    end
    frame_cfg = receiver_cfg[INDEX];
    armed = frame_cfg.ctrl[0];
    if (!armed) return;
    frame_number = first_frame ? 0 : (frame_number + 1) % 16;
    first_frame = 0;
    line_number = 0;
    for (int i = 0; i < 128; i++) hist_count[i] = 0;
    hist_clean = 1;
    flush_watch = 0;
  endtask

  task automatic frame_fall();
    if (!frame_started) return;
    frame_started = 0;
    if (!armed) return;
    for (int i = 0; i < 128; i++) hist_done[INDEX][i] = hist_count[i];
    hist_done_frame[INDEX] = frame_number;
    hist_done_valid[INDEX] = 1;
    hist_done_clean[INDEX] = hist_clean;
    fv_fell_at = $realtime;
    flush_frame = frame_number;
    line_since_fall = 0;
    flush_watch = 1;
  endtask

  // FLUSH WATCH: a flush is due STOP.CYCLES after frame valid falls with no line of the next frame
  line_record flush_record;

  always @(negedge rx_clk) begin
    if (flush_watch && stop_cycles[INDEX] != 0) begin
      realtime due;
      realtime margin;
      due = fv_fell_at + stop_cycles[INDEX] * core_period_ns;
      margin = 0.1 * stop_cycles[INDEX] * core_period_ns + 300.0;
      if (flush_record == null) begin
        if (line_since_fall) begin
          flush_watch = 0;
        end else if ($realtime > due - margin) begin
          flush_record = new_record(0);
          flush_record.frame = flush_frame;
          flush_record.line = FLUSH_LINE;
          flush_record.done_time = due;
          log_line(flush_record);
        end
      end else begin
        // a line this close to the flush may have come first and cancelled it
        if (line_since_fall) flush_record.fate = FATE_EITHER;
        if (line_since_fall || $realtime > due + margin) begin
          flush_watch = 0;
          flush_record = null;
        end
      end
    end else begin
      flush_watch = 0;
      flush_record = null;
    end
  end

  // DRIVER
  task automatic idle_cycles(int cycles);
    repeat (cycles) @(negedge rx_clk);
  endtask

  task automatic pulse_reset();
    fork
      begin
        #1.3;
        line_rst_n = 0;
        #100.0;
        line_rst_n = 1;
      end
    join_none
  endtask

  // Reset for 100 ns, released 2 ns before the rising edge that takes what is driven next
  task automatic reset_then_first_cycle();
    pulse_reset();
    idle_cycles(14);
  endtask

  task automatic send_line(frame_plan plan, int index, bit with_frame);
    int cycles;
    line_record uncounted;
    cycles = plan.lengths[index];
    for (int x = 0; x < PIXELS; x++) raw[x] = pixel_value(plan, index, x);
    for (int d = 0; d < plan.defects; d++) begin
      raw[$urandom_range(0, PIXELS - 1)] = ($urandom_range(0, 1) != 0) ? 12'hFFF : 12'h000;
    end
    for (int c = 0; c < cycles; c++) begin
      @(negedge rx_clk);
      if (plan.reset_line == index && plan.reset_offset == c) pulse_reset();
      if (plan.fv_drop_line == index && plan.fv_drop_offset == c) begin
        cam_fv = 0;
        close_line();
        frame_fall();
      end
      cam_lv = 1;
      for (int i = 0; i < 4; i++) begin
        cam_data[12 * i +: 12] = (4 * c + i < PIXELS) ? raw[4 * c + i] : 12'($urandom_range(0, 4095));
      end
      if (c == 0 && cam_fv && with_frame) begin
        if (receiver_takes()) begin
          line_open = 1;
          line_cycles = 0;
          line_hit = 0;
          line_hit_early = 0;
        end else if (in_reset() && armed_at_reset && core_rst_n && $realtime - reset_asserted_at < 3.0 * RX_PERIOD) begin
          // the receiver may see the first cycles of this line before its reset
          uncounted = new_record(1);
          uncounted.count_uncertain = 1;
          log_line(uncounted);
        end
      end
      if (line_open) begin
        line_cycles++;
      end
    end
    @(negedge rx_clk);
    cam_lv = 0;
    cam_data = '0;
    close_line();
    if (plan.reset_line == index && plan.reset_offset >= cycles) begin
      idle_cycles(plan.reset_offset - cycles);
      pulse_reset();
    end
  endtask

  task automatic run_plan(frame_plan plan);
    int lines;
    int used;
    lines = plan.lengths.size();
    while ($realtime < plan.start) @(negedge rx_clk);
    for (int s = 0; s < plan.stray_before; s++) begin
      send_line(plan, 0, 0);
      idle_cycles(plan.period - plan.lengths[0] - 1);
    end
    @(negedge rx_clk);
    if (plan.reset_before_frame) begin
      reset_then_first_cycle();
      @(negedge rx_clk);
    end
    if (plan.frame_valid) begin
      cam_fv = 1;
      frame_rise();
    end
    idle_cycles(plan.lead);
    for (int i = 0; i < lines; i++) begin
      if (plan.reset_before_line == i) reset_then_first_cycle();
      send_line(plan, i, plan.frame_valid);
      used = plan.lengths[i] + 1;
      if (plan.reset_line == i && plan.reset_offset >= plan.lengths[i]) used += plan.reset_offset - plan.lengths[i];
      if (i < lines - 1) idle_cycles(plan.period - used);
    end
    idle_cycles(plan.tail);
    if (cam_fv) begin
      cam_fv = 0;
      frame_fall();
    end
  endtask

  initial begin
    frame_plan plan;
    forever begin
      @(negedge rx_clk);
      if (plans[INDEX].size() > 0) begin
        camera_busy[INDEX] = 1;
        do begin
          plan = plans[INDEX].pop_front();
          run_plan(plan);
        end while (plan.joined && plans[INDEX].size() > 0);
        camera_busy[INDEX] = plans[INDEX].size() > 0;
      end
    end
  end

endmodule
