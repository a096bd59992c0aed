module lsched_tb_sink (
  input  logic        aclk,
  input  logic        core_rst_n,
  input  logic [95:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  input  logic [3:0]  tuser,
  output logic        tready
);

  timeunit 1ns;
  timeprecision 1ps;

  import lsched_model_pkg::*;
  import lsched_tb_pkg::*;

  localparam real WAIT_MARGIN_NS = 300.0;   // from a line's last pixel until its request is surely up

  // READY CONTROL, set by the test
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_RANDOM_CAMERA = 2;
  localparam int READY_LOW = 3;

  int ready_mode;
  int ready_camera;
  int ready_percent;

  // STATISTICS
  longint cycle;
  int rows_seen;
  int rows_matched;
  int line_cycles_max;
  int line_gap_max;
  int intervals_measured;
  bit measure;
  bit check_order;
  bit check_late;
  real late_limit_ns;
  real narrowest_high;
  real narrowest_low;
  realtime last_row_time;

  // row in progress
  beat_row_t beats;
  int beat_index;
  int row_camera;
  bit row_start_of_frame;
  realtime row_presented;
  realtime row_first_time;
  longint row_first_cycle;
  longint last_low_cycle;

  // previous row
  bit previous_valid;
  longint previous_first_cycle;
  longint previous_last_cycle;
  realtime previous_first_time;

  // AXI hold check
  bit held;
  bit [95:0] held_data;
  bit held_last;
  bit [3:0] held_user;
  bit presenting;

  initial begin
    tready = 1;
    ready_mode = READY_HIGH;
    ready_camera = 7;
    ready_percent = 50;
    cycle = 0;
    rows_seen = 0;
    rows_matched = 0;
    line_cycles_max = 0;
    line_gap_max = 0;
    intervals_measured = 0;
    measure = 0;
    check_order = 0;
    check_late = 0;
    late_limit_ns = 10900.0;
    narrowest_high = 1.0e9;
    narrowest_low = 1.0e9;
    last_row_time = 0.0;
    beat_index = 0;
    previous_valid = 0;
    held = 0;
    presenting = 0;
    last_low_cycle = 0;
  end

  // CLOCK PHASES
  realtime rise_time;
  realtime fall_time;
  bit phase_seen;

  initial begin
    rise_time = 0.0;
    fall_time = 0.0;
    phase_seen = 0;
  end

  always @(posedge aclk) begin
    if (phase_seen && $realtime - fall_time < narrowest_low) narrowest_low = $realtime - fall_time;
    rise_time = $realtime;
  end

  always @(negedge aclk) begin
    if ($realtime - rise_time < narrowest_high) narrowest_high = $realtime - rise_time;
    fall_time = $realtime;
    phase_seen = 1;
  end

  function automatic void restart_phases();
    phase_seen = 0;
    narrowest_high = 1.0e9;
    narrowest_low = 1.0e9;
  endfunction

  function automatic void drop_row();
    beat_index = 0;
    stream_in_row = 0;
    previous_valid = 0;
    held = 0;
    presenting = 0;
  endfunction

  // ORDER ACROSS CAMERAS: earliest deadline first among lines that waited for the whole previous row
  function automatic void check_deadline_order(int k, line_record entry);
    real own;
    real other;
    if (entry == null || !previous_valid) return;
    if (entry.done_time + WAIT_MARGIN_NS > previous_first_time) return;
    own = entry.done_time / core_period_ns + deadline[k];
    for (int j = 0; j < CAMERAS; j++) begin
      camera_model trial;
      if (j == k || pending[j].size() == 0) continue;
      if (pending[j][0].fate != FATE_SENT || pending[j][0].is_flush()) continue;
      // only a camera whose next pass sends a row, since a silent pass may already be behind it
      trial = checkers[j].model.copy();
      if (trial.pass(pending[j][0], checkers[j].lost_pending, shadow_now[j]) == null) continue;
      if (pending[j][0].done_time + WAIT_MARGIN_NS > previous_first_time) continue;
      other = pending[j][0].done_time / core_period_ns + deadline[j];
      if (other < own - 64.0) begin
        report_error($sformatf("camera %0d was granted ahead of camera %0d, whose deadline is %0.0f cycles earlier",
                               k, j, own - other));
      end
    end
  endfunction

  task automatic finish_row();
    line_record entry;
    bit matched;
    rows_seen++;
    stream_rows_since_reset++;
    stream_last_row = $realtime;
    stream_rows_per_camera[row_camera]++;
    last_row_time = $realtime;
    matched = checkers[row_camera].check_row(beats, row_start_of_frame, row_presented, entry);
    if (matched) begin
      corner_entry corner;
      corner = new();
      corner.frame = checkers[row_camera].last_plan.centre.frame;
      corner.row = checkers[row_camera].last_plan.row;
      corner.position = rows_seen - 1;
      corner.first = beats[0];
      corner.last = beats[BEATS - 1];
      corners[row_camera].push_back(corner);
      rows_matched++;
      if (check_order) check_deadline_order(row_camera, entry);
      if (check_late && row_presented - entry.done_time > late_limit_ns) begin
        report_error($sformatf("camera %0d: row of the pass of line %0d frame %0d sent %0.0f ns after the line", row_camera,
                               entry.line, entry.frame, row_presented - entry.done_time));
      end
    end

    // throughput while lines are waiting and ready is high
    if (measure && matched && previous_valid && last_low_cycle < previous_first_cycle &&
        entry.done_time + WAIT_MARGIN_NS <= previous_first_time) begin
      int period;
      int gap;
      period = int'(row_first_cycle - previous_first_cycle);
      gap = int'(row_first_cycle - previous_last_cycle - 1);
      if (period > line_cycles_max) line_cycles_max = period;
      if (gap > line_gap_max) line_gap_max = gap;
      intervals_measured++;
    end
    previous_valid = 1;
    previous_first_cycle = row_first_cycle;
    previous_first_time = row_first_time;
    previous_last_cycle = cycle + 1;
  endtask

  // STREAM: ready is set at the falling edge, and the values seen there are the ones the next rising edge takes
  always @(negedge aclk) begin
    bit beat;
    cycle++;

    case (ready_mode)
      READY_RANDOM: tready = ($urandom_range(0, 99) < ready_percent);
      READY_RANDOM_CAMERA: begin
        if (tvalid && int'(tuser[2:0]) == ready_camera) tready = ($urandom_range(0, 99) < ready_percent);
        else tready = 1;
      end
      READY_LOW: tready = 0;
      default: tready = 1;
    endcase
    if (!tready) last_low_cycle = cycle + 1;

    if (!core_rst_n) begin
      drop_row();
    end else begin
      beat = tvalid && tready;

      if (held) begin
        if (!tvalid) report_error("tvalid fell while tready was low");
        else if (tdata != held_data || tlast != held_last || tuser != held_user)
          report_error("stream beat changed while tready was low");
      end
      held = tvalid && !tready;
      held_data = tdata;
      held_last = tlast;
      held_user = tuser;

      if (tvalid && !presenting && beat_index == 0) begin
        row_presented = $realtime;
        presenting = 1;
      end

      if (beat) begin
        if (beat_index == 0) begin
          stream_in_row = 1;
          row_camera = int'(tuser[2:0]);
          row_start_of_frame = tuser[3];
          row_first_cycle = cycle + 1;
          row_first_time = $realtime;
        end else begin
          if (int'(tuser[2:0]) != row_camera) report_error($sformatf("tuser camera changed within a row at beat %0d", beat_index));
          if (tuser[3]) report_error($sformatf("start of frame set on beat %0d", beat_index));
        end
        beats[beat_index] = tdata;
        if (tlast && beat_index != BEATS - 1) begin
          report_error($sformatf("camera %0d: tlast on beat %0d", row_camera, beat_index));
          drop_row();
        end else if (beat_index == BEATS - 1) begin
          if (!tlast) report_error($sformatf("camera %0d: no tlast on beat %0d", row_camera, beat_index));
          finish_row();
          beat_index = 0;
          stream_in_row = 0;
          presenting = 0;
        end else begin
          beat_index++;
        end
      end
    end
  end

endmodule
