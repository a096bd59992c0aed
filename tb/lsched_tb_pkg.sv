package lsched_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import lsched_model_pkg::*;

  localparam int CAMERAS = 8;
  localparam real RX_PERIOD = 6.667;
  localparam int GOOD = PIXELS / 4;

  // REGISTER MAP
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CTRL = 16'h0004;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_IRQ_STATUS = 16'h000C;
  localparam bit [15:0] REG_IRQ_ENABLE = 16'h0010;
  localparam bit [15:0] REG_ROWS = 16'h0014;
  localparam bit [31:0] ID_VALUE = 32'h4C530100;

  localparam int CAM_DEADLINE = 'h00;
  localparam int CAM_GAIN_R = 'h04;
  localparam int CAM_GAIN_G = 'h08;
  localparam int CAM_GAIN_B = 'h0C;
  localparam int CAM_FORMAT = 'h10;
  localparam int CAM_ROWS = 'h14;
  localparam int CAM_LOST = 'h18;

  localparam int PORT_CTRL = 'h00;
  localparam int PORT_BLACK_0 = 'h01;
  localparam int PORT_BLACK_1 = 'h02;
  localparam int PORT_DEFECT = 'h03;
  localparam int PORT_STOP = 'h04;
  localparam int PORT_STATUS = 'h05;
  localparam int PORT_DROPS = 'h06;
  localparam int PORT_HIST_INFO = 'h07;
  localparam int PORT_HIST = 'h80;

  localparam int DEADLINE_DEFAULT = 'h002000;
  localparam int STOP_DEFAULT = 'h010000;
  localparam int DEFECT_DEFAULT = 'hFFF;

  function automatic bit [15:0] camera_address(int k, int offset);
    return 16'('h0100 + 'h20 * k + offset);
  endfunction

  function automatic bit [15:0] port_address(int k, int n);
    return 16'('h1000 + 'h400 * k + 4 * n);
  endfunction

  // ERRORS
  int errors = 0;
  int error_prints = 0;

  function automatic void report_error(string text);
    errors++;
    if (error_prints < 40) begin
      $display("[%0t] ERROR %s", $realtime, text);
      error_prints++;
    end
  endfunction

  // AHB REQUESTS, served one at a time by the master
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;
  localparam int RESP_TIMEOUT = 3;

  localparam int AHB_TRANSFER = 0;
  localparam int AHB_HSEL_LOW = 1;        // a transfer with hsel low, which the slave must not take
  localparam int AHB_FIRST_CYCLES = 2;    // transfers in the first two cycles after hresetn, which are ignored

  class ahb_request;
    int kind = AHB_TRANSFER;
    bit write;
    bit [15:0] address;
    bit [31:0] wdata;
    bit [2:0] size = 3'd2;
    bit [31:0] rdata;
    int response;
    int waits;
    bit done = 0;
  endclass

  ahb_request ahb_queue [$];
  event ahb_done;
  int ahb_wait_max = 0;

  function automatic string response_name(int response);
    case (response)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_ABORTED: return "aborted by hresetn";
      default: return "timeout";
    endcase
  endfunction

  // TIMING OF THE CORE CLOCK, as the bench selects it
  real core_period_ns = 0.943;

  // CAMERA PLANS
  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_PATCHES = 1;
  localparam int PATTERN_FLAT = 2;
  localparam int PATTERN_SPOTS = 3;       // 512, with 1024 in every eighth column from column 4

  class frame_plan;
    realtime start;            // frame valid rises at the first rx_clk cycle from here on
    int lead = 6;              // cycles from frame valid rising to the first line
    int period = 1953;         // cycles from one line start to the next
    int tail = 6;              // cycles from the last line's end to frame valid falling
    int lengths [$];           // cycles of each line, 480 for a good line
    bit frame_valid = 1;       // 0 sends the lines with frame valid low
    int stray_before = 0;      // lines sent with frame valid low ahead of the frame
    int pattern = PATTERN_RANDOM;
    int defects = 0;           // hot or cold pixels per line
    int reset_line = -1;       // receiver reset in this line, counted from its line valid rising
    int reset_offset = 0;
    int fv_drop_line = -1;     // frame valid falls inside this line, at fv_drop_offset
    int fv_drop_offset = 0;
    int reset_before_line = -1;  // receiver reset released just before this line, so it starts in the first cycle
    bit reset_before_frame = 0;  // the same for frame valid rising
    bit joined = 0;              // the next plan's frame valid rises one cycle after this frame's falls

    function new(realtime start_time, int lines, int line_period);
      start = start_time;
      period = line_period;
      for (int i = 0; i < lines; i++) lengths.push_back(PIXELS / 4);
    endfunction
  endclass

  function automatic frame_plan make_plan(realtime start_time, int lines, int line_period);
    frame_plan plan;
    plan = new(start_time, lines, line_period);
    return plan;
  endfunction

  frame_plan plans [CAMERAS][$];
  bit camera_busy [CAMERAS];
  int patch_colour [CAMERAS];          // Bayer pattern that the patches are drawn in

  // REGISTER MIRRORS, as the bench has written them
  receiver_cfg_t receiver_cfg [CAMERAS];
  realtime receiver_written [CAMERAS];
  int stop_cycles [CAMERAS];
  int deadline [CAMERAS];

  class shadow_entry;
    realtime time_done;
    colour_cfg_t value;
  endclass

  shadow_entry shadow_log [CAMERAS][$];
  colour_cfg_t shadow_now [CAMERAS];

  function automatic void note_shadow(int k, colour_cfg_t value);
    shadow_entry entry;
    entry = new();
    entry.time_done = $realtime;
    entry.value = value;
    shadow_now[k] = value;
    shadow_log[k].push_back(entry);
  endfunction

  // Shadow value as the pipeline reads it for a pass that sends its first beat at the given time
  function automatic colour_cfg_t shadow_at(int k, realtime first_beat);
    colour_cfg_t value;
    value = COLOUR_DEFAULT;
    for (int i = 0; i < shadow_log[k].size(); i++) begin
      if (shadow_log[k][i].time_done < first_beat - 40.0) value = shadow_log[k][i].value;
    end
    return value;
  endfunction

  // Lines that a port drops in these windows of line completion may be dropped as FULL
  realtime full_from [CAMERAS];
  realtime full_to [CAMERAS];

  // LINE LOG
  line_record pending [CAMERAS][$];    // not yet matched to a pass
  line_record history [CAMERAS][$];    // every line since the last core reset
  int serial_next [CAMERAS];

  // HISTOGRAMS, the last finished frame of each port
  int hist_bins = 64;
  int hist_done [CAMERAS][128];
  int hist_done_frame [CAMERAS];
  bit hist_done_valid [CAMERAS];
  bit hist_done_clean [CAMERAS];

  function automatic void defaults_after_core_reset();
    for (int k = 0; k < CAMERAS; k++) begin
      receiver_cfg[k] = '{ctrl: 32'h0, black_0: 32'h0, black_1: 32'h0, defect: 32'(DEFECT_DEFAULT)};
      receiver_written[k] = $realtime;
      stop_cycles[k] = STOP_DEFAULT;
      deadline[k] = DEADLINE_DEFAULT;
      shadow_log[k].delete();
      shadow_now[k] = COLOUR_DEFAULT;
      pending[k].delete();
      history[k].delete();
      hist_done_valid[k] = 0;
      full_from[k] = -1.0;
      full_to[k] = -1.0;
    end
  endfunction

  function automatic void mark_crossing(line_record record);
    if (record.fate == FATE_SENT) begin
      record.fate = FATE_EITHER;
      record.bad = 1;
    end
  endfunction

  function automatic void log_line(line_record record);
    record.serial = serial_next[record.camera]++;
    pending[record.camera].push_back(record);
    history[record.camera].push_back(record);
  endfunction

  // SCOREBOARD

  // A decision on each uncertain line, found by search, that explains an observed row
  class match_result;
    int consumed;
    camera_model state;
    row_plan plan;
    line_record entry;
  endclass

  class camera_checker;
    int camera;
    camera_model model;
    bit lost_pending;
    int rows_checked;
    int silent_passes;
    row_plan last_plan;
    int rows_of_frame [16];

    function new(int k);
      camera = k;
      model = new();
      lost_pending = 0;
      rows_checked = 0;
      silent_passes = 0;
    endfunction

    function void reset();
      model.reset();
      lost_pending = 0;
      rows_checked = 0;
      silent_passes = 0;
      last_plan = null;
      for (int f = 0; f < 16; f++) rows_of_frame[f] = 0;
    endfunction

    // First beat where the row differs from the plan, or -1
    static function int first_difference(row_plan plan, const ref beat_row_t beats);
      for (int j = 0; j < BEATS; j++) begin
        if (plan.beat(j) != beats[j]) return j;
      end
      return -1;
    endfunction

    // Depth-first search over the uncertain lines, sent lines first
    local function bit search(camera_model state, int index, bit lost, int depth, const ref beat_row_t beats,
                              input bit start_of_frame, input realtime first_beat, input match_result result);
      line_record entry;
      camera_model next;
      row_plan plan;
      if (index >= pending[camera].size() || depth > 10) return 0;
      entry = pending[camera][index];
      if (entry.fate != FATE_DROPPED) begin
        next = state.copy();
        plan = next.pass(entry, lost, shadow_at(camera, first_beat));
        if (plan != null) begin
          if (plan.start_of_frame == start_of_frame && first_difference(plan, beats) < 0) begin
            result.consumed = index + 1;
            result.state = next;
            result.plan = plan;
            result.entry = entry;
            entry.resolved_drop = 0;
            return 1;
          end
        end else if (search(next, index + 1, 0, depth + 1, beats, start_of_frame, first_beat, result)) begin
          entry.resolved_drop = 0;
          return 1;
        end
      end
      if (entry.fate != FATE_SENT) begin
        if (search(state, index + 1, 1, depth + 1, beats, start_of_frame, first_beat, result)) begin
          entry.resolved_drop = 1;
          return 1;
        end
      end
      return 0;
    endfunction

    // Row that the log predicts when every uncertain line is sent
    local function row_plan expected_plan(realtime first_beat, output int passes);
      camera_model state;
      row_plan plan;
      bit lost;
      state = model.copy();
      lost = lost_pending;
      passes = 0;
      for (int i = 0; i < pending[camera].size(); i++) begin
        if (pending[camera][i].fate == FATE_DROPPED) begin
          lost = 1;
        end else begin
          plan = state.pass(pending[camera][i], lost, shadow_at(camera, first_beat));
          passes++;
          lost = 0;
          if (plan != null) return plan;
        end
      end
      return null;
    endfunction

    function bit check_row(const ref beat_row_t beats, input bit start_of_frame, input realtime first_beat,
                           output line_record entry);
      match_result result;
      row_plan plan;
      int passes;
      int difference;
      result = new();
      entry = null;
      if (search(model, 0, lost_pending, 0, beats, start_of_frame, first_beat, result)) begin
        for (int i = 0; i < result.consumed; i++) void'(pending[camera].pop_front());
        silent_passes += result.state.passes - model.passes - 1;
        model = result.state;
        lost_pending = 0;
        rows_checked++;
        entry = result.entry;
        last_plan = result.plan;
        rows_of_frame[result.plan.centre.frame]++;
        return 1;
      end

      if (error_prints < 40) begin
        string text;
        text = "";
        for (int i = 0; i < pending[camera].size(); i++) begin
          if (i < 8) text = {text, $sformatf(" %0d.%0d%s@%0.0f", pending[camera][i].frame, pending[camera][i].line,
                                             pending[camera][i].fate == FATE_SENT ? "" :
                                             pending[camera][i].fate == FATE_DROPPED ? "d" : "?",
                                             pending[camera][i].done_time)};
        end
        $display("camera %0d pending lines (frame.line, d dropped, ? either, at ns):%s", camera, text);
      end
      plan = expected_plan(first_beat, passes);
      if (plan == null) begin
        report_error($sformatf("camera %0d: row with no line to explain it (%0d lines pending)", camera,
                               pending[camera].size()));
      end else begin
        difference = first_difference(plan, beats);
        if (plan.start_of_frame != start_of_frame) begin
          report_error($sformatf("camera %0d row %0d of frame %0d: start of frame %0b, expected %0b", camera,
                                 plan.row, plan.centre.frame, start_of_frame, plan.start_of_frame));
        end
        if (difference >= 0) begin
          report_error($sformatf("camera %0d row %0d of frame %0d: beat %0d is %h, expected %h", camera,
                                 plan.row, plan.centre.frame, difference, beats[difference],
                                 plan.beat(difference)));
        end
      end
      return 0;
    endfunction

    // At a quiet time: every remaining pass must be silent
    function bit drain(output int uncertain);
      bit lost;
      row_plan plan;
      uncertain = 0;
      lost = lost_pending;
      for (int i = 0; i < pending[camera].size(); i++) begin
        if (pending[camera][i].fate == FATE_EITHER) uncertain++;
      end
      if (uncertain > 0) return 1;
      while (pending[camera].size() > 0) begin
        line_record entry;
        entry = pending[camera].pop_front();
        if (entry.fate == FATE_DROPPED) begin
          lost = 1;
        end else begin
          plan = model.pass(entry, lost, shadow_now[camera]);
          lost = 0;
          if (plan != null) begin
            report_error($sformatf("camera %0d: row %0d of frame %0d was never sent", camera, plan.row,
                                   plan.centre.frame));
            lost_pending = 0;
            return 0;
          end
          silent_passes++;
        end
      end
      lost_pending = lost;
      return 1;
    endfunction

    // Drops that DROPS must show, as a range
    function void drop_range(output int bad_low, output int bad_high, output int full_low, output int full_high);
      bad_low = 0;
      bad_high = 0;
      full_low = 0;
      full_high = 0;
      for (int i = 0; i < history[camera].size(); i++) begin
        line_record entry;
        bit consumed;
        entry = history[camera][i];
        if (entry.is_flush()) continue;
        consumed = 1;
        for (int j = 0; j < pending[camera].size(); j++) if (pending[camera][j] == entry) consumed = 0;
        if (entry.fate == FATE_DROPPED || (entry.fate == FATE_EITHER && consumed && entry.resolved_drop)) begin
          if (entry.bad) begin
            bad_low += entry.count_uncertain ? 0 : 1;
            bad_high++;
          end else begin
            full_low++;
            full_high++;
          end
        end else if (entry.fate == FATE_EITHER && !consumed) begin
          if (entry.bad) bad_high++;
          else full_high++;
        end
      end
    endfunction
  endclass

  camera_checker checkers [CAMERAS];

  // STREAM, as the sink has seen it since the last core reset
  int stream_rows_since_reset;
  int stream_rows_per_camera [CAMERAS];
  realtime stream_last_row;
  bit stream_in_row;

  // First and last beat of each checked row, for checks by value and by order
  class corner_entry;
    int frame;
    int row;
    int position;              // rows seen before it in the stream
    bit [95:0] first;
    bit [95:0] last;
  endclass

  corner_entry corners [CAMERAS][$];

  function automatic void scoreboard_reset();
    for (int k = 0; k < CAMERAS; k++) begin
      if (checkers[k] == null) checkers[k] = new(k);
      checkers[k].reset();
    end
  endfunction


  // SETTINGS OF EACH CAMERA, as a test chooses them
  class camera_setup;
    bit filter_bypass = 0;
    bit defect_en = 0;
    int threshold = 'hFFF;
    int black [4] = '{0, 0, 0, 0};
    colour_cfg_t colour = COLOUR_DEFAULT;
    int deadline_offset = DEADLINE_DEFAULT;
    int stop = STOP_DEFAULT;
    bit enable = 1;
  endclass

  camera_setup setups [CAMERAS];

  // REGISTER ACCESS, as the software sees it
  class host;
    // Served from the next hclk rise plus 0.5 ns, so a request made just after a rise (aligned) starts in that cycle
    static task automatic transfer(input bit write, input bit [15:0] address, input bit [31:0] wdata, input bit [2:0] size,
                                output bit [31:0] rdata, output int response);
      ahb_request request;
      request = new();
      request.write = write;
      request.address = address;
      request.wdata = wdata;
      request.size = size;
      ahb_queue.push_back(request);
      while (!request.done) @(ahb_done);
      rdata = request.rdata;
      response = request.response;
    endtask

    static task automatic write(bit [15:0] address, bit [31:0] data);
      bit [31:0] unused;
      int response;
      transfer(1, address, data, 3'd2, unused, response);
      if (response != RESP_OKAY) begin
        report_error($sformatf("write 0x%08h to 0x%04h: %s", data, address, response_name(response)));
        return;
      end
      note_write(address, data);
    endtask

    static task automatic read(input bit [15:0] address, output bit [31:0] data);
      int response;
      transfer(0, address, 32'h0, 3'd2, data, response);
      if (response != RESP_OKAY) report_error($sformatf("read of 0x%04h: %s", address, response_name(response)));
    endtask

    static task automatic expect_value(bit [15:0] address, bit [31:0] value, bit [31:0] mask = 32'hFFFFFFFF, string what = "");
      bit [31:0] data;
      read(address, data);
      if ((data & mask) != (value & mask)) begin
        report_error($sformatf("%s register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data,
                               value, mask));
      end
    endtask

    // Mirror of what the block must now hold
    static function automatic void note_write(bit [15:0] address, bit [31:0] data);
      int k;
      int offset;
      int n;
      colour_cfg_t colour;
      if (address >= 16'h0100 && address < 16'h0200) begin
        k = (address - 16'h0100) / 32;
        offset = (address - 16'h0100) % 32;
        colour = shadow_now[k];
        case (offset)
          CAM_DEADLINE: deadline[k] = int'(data[23:0]);
          CAM_GAIN_R: colour.gain_r = data[15:0];
          CAM_GAIN_G: colour.gain_g = data[15:0];
          CAM_GAIN_B: colour.gain_b = data[15:0];
          CAM_FORMAT: colour.bayer = data[1:0];
          default: ;
        endcase
        if (offset >= CAM_GAIN_R && offset <= CAM_FORMAT) note_shadow(k, colour);
      end else if (address >= 16'h1000 && address < 16'h3000) begin
        k = (address - 16'h1000) / 16'h400;
        n = ((address - 16'h1000) % 16'h400) / 4;
        case (n)
          PORT_CTRL: receiver_cfg[k].ctrl = data & 32'h7;
          PORT_BLACK_0: receiver_cfg[k].black_0 = data & 32'h0FFF0FFF;
          PORT_BLACK_1: receiver_cfg[k].black_1 = data & 32'h0FFF0FFF;
          PORT_DEFECT: receiver_cfg[k].defect = data & 32'hFFF;
          PORT_STOP: stop_cycles[k] = int'(data[23:0]);
          default: ;
        endcase
        if (n <= PORT_DEFECT) receiver_written[k] = $realtime;
      end
    endfunction

    // Wait for the context to be written after a core reset, reading a camera register that waits for it
    static task automatic wait_core_ready();
      bit [31:0] data;
      int response;
      #20.0;
      for (int tries = 0; tries < 50; tries++) begin
        transfer(0, camera_address(0, CAM_DEADLINE), 0, 3'd2, data, response);
        if (response == RESP_OKAY) begin
          if (data != DEADLINE_DEFAULT) report_error($sformatf("DEADLINE reads 0x%08h after core reset", data));
          return;
        end
        #40.0;
      end
      report_error("camera registers never answered after core reset");
    endtask

    static task automatic read_hist_bins();
      bit [31:0] data;
      read(port_address(0, PORT_HIST_INFO), data);
      hist_bins = int'(data[7:0]);
      if (hist_bins < 48 || hist_bins > 96) begin
        report_error($sformatf("HIST_INFO gives %0d bins", hist_bins));
        hist_bins = 64;
      end
    endtask


    // Settings drawn for each camera; black level and threshold only on some, since every write costs bench time
    static function automatic void random_setups();
      for (int k = 0; k < CAMERAS; k++) begin
        setups[k] = new();
        setups[k].filter_bypass = $urandom_range(0, 3) == 0;
        setups[k].defect_en = $urandom_range(0, 1);
        if (setups[k].defect_en) setups[k].threshold = $urandom_range(100, 600);
        if (k % 2 == 1) for (int i = 0; i < 4; i++) setups[k].black[i] = $urandom_range(0, 96);
        setups[k].colour.gain_r = 16'($urandom_range('h0C0, 'h240));
        setups[k].colour.gain_g = 16'($urandom_range('h0C0, 'h140));
        setups[k].colour.gain_b = 16'($urandom_range('h0C0, 'h280));
        setups[k].colour.bayer = 2'($urandom_range(0, 3));
      end
    endfunction

    // Only what differs from what the block holds, to keep the accesses few
    static task automatic apply_setup(int k);
      camera_setup s;
      bit [31:0] value;
      s = setups[k];
      value = {4'b0, 12'(s.black[1]), 4'b0, 12'(s.black[0])};
      if (value != receiver_cfg[k].black_0) write(port_address(k, PORT_BLACK_0), value);
      value = {4'b0, 12'(s.black[3]), 4'b0, 12'(s.black[2])};
      if (value != receiver_cfg[k].black_1) write(port_address(k, PORT_BLACK_1), value);
      if (32'(s.threshold) != receiver_cfg[k].defect) write(port_address(k, PORT_DEFECT), 32'(s.threshold));
      if (s.stop != stop_cycles[k]) write(port_address(k, PORT_STOP), 32'(s.stop));
      if (s.deadline_offset != deadline[k]) write(camera_address(k, CAM_DEADLINE), 32'(s.deadline_offset));
      if (s.colour.gain_r != shadow_now[k].gain_r) write(camera_address(k, CAM_GAIN_R), 32'(s.colour.gain_r));
      if (s.colour.gain_g != shadow_now[k].gain_g) write(camera_address(k, CAM_GAIN_G), 32'(s.colour.gain_g));
      if (s.colour.gain_b != shadow_now[k].gain_b) write(camera_address(k, CAM_GAIN_B), 32'(s.colour.gain_b));
      if (s.colour.bayer != shadow_now[k].bayer) write(camera_address(k, CAM_FORMAT), 32'(s.colour.bayer));
      value = {29'b0, s.defect_en, s.filter_bypass, s.enable};
      if (value != receiver_cfg[k].ctrl) write(port_address(k, PORT_CTRL), value);
    endtask

    static task automatic apply_all_setups(bit [7:0] mask);
      for (int k = 0; k < CAMERAS; k++) if (mask[k]) apply_setup(k);
      write(REG_CTRL, 32'h1);
    endtask

  endclass

  // CHECKS AT A QUIET TIME
  class checks;
    static function automatic realtime frame_length(int lines, int period);
      return (6 + (lines - 1) * period + GOOD + 8) * RX_PERIOD;
    endfunction

    // Frames of one camera, the next one starting gap_lines line periods after the last line of the previous
    static function automatic realtime queue_frames(int k, realtime start, int frames, int lines, int period, int gap_lines,
                                             int pattern = PATTERN_RANDOM, int defects = 0);
      frame_plan plan;
      realtime at;
      at = start;
      for (int f = 0; f < frames; f++) begin
        plan = new(at, lines, period);
        plan.pattern = pattern;
        plan.defects = defects;
        plans[k].push_back(plan);
        at = at + ((lines + gap_lines) * period) * RX_PERIOD;
      end
      return at;
    endfunction

    static task automatic wait_cameras_idle();
      bit busy;
      do begin
        #200.0;
        busy = 0;
        for (int k = 0; k < CAMERAS; k++) busy |= camera_busy[k] || plans[k].size() > 0;
      end while (busy);
    endtask

    // Until no row has come for the given time
    static task automatic wait_stream_quiet(realtime quiet = 3000.0);
      do #500.0; while ($realtime - stream_last_row < quiet || stream_in_row);
    endtask

    static task automatic check_counters(bit lost_check = 1);
      int uncertain;
      int bad_low;
      int bad_high;
      int full_low;
      int full_high;
      bit [31:0] data;
      bit [7:0] drop_ports;
      bit exact;
      exact = 1;
      drop_ports = '0;
      for (int k = 0; k < CAMERAS; k++) begin
        // a camera with no line since the last core reset has nothing to count
        if (history[k].size() == 0) continue;
        if (!checkers[k].drain(uncertain)) exact = 0;
        checkers[k].drop_range(bad_low, bad_high, full_low, full_high);
        host::read(port_address(k, PORT_DROPS), data);
        if (int'(data[31:16]) < bad_low || int'(data[31:16]) > bad_high)
          report_error($sformatf("port %0d DROPS.BAD is %0d, expected %0d to %0d", k, data[31:16], bad_low, bad_high));
        if (int'(data[15:0]) < full_low || int'(data[15:0]) > full_high)
          report_error($sformatf("port %0d DROPS.FULL is %0d, expected %0d to %0d", k, data[15:0], full_low, full_high));
        if (data != 0) drop_ports[k] = 1;
        if (uncertain == 0) begin
          host::read(camera_address(k, CAM_ROWS), data);
          if (int'(data[15:0]) != (checkers[k].model.rows & 16'hFFFF))
            report_error($sformatf("camera %0d ROWS is %0d, the model has %0d", k, data[15:0], checkers[k].model.rows));
          if (lost_check) begin
            host::read(camera_address(k, CAM_LOST), data);
            if (int'(data[15:0]) < checkers[k].model.lost_min || int'(data[15:0]) > checkers[k].model.lost_max)
              report_error($sformatf("camera %0d LOST is %0d, the model has %0d to %0d", k, data[15:0],
                                     checkers[k].model.lost_min, checkers[k].model.lost_max));
          end
        end
      end
      // no pass is in progress at a quiet time; a flush that has just been granted ends well within 2 us
      host::read(REG_STATUS, data);
      if (data[1]) begin
        #2000.0;
        host::read(REG_STATUS, data);
        if (data[1] && !stream_in_row) report_error("STATUS.BUSY is set while no pass is in progress");
      end
      host::read(REG_ROWS, data);
      if (int'(data) != stream_rows_since_reset)
        report_error($sformatf("ROWS is %0d, the stream gave %0d rows", data, stream_rows_since_reset));
      host::read(REG_IRQ_STATUS, data);
      if (data[16]) report_error("IRQ_STATUS.LINK is set: a link word did not match its pass");
      if (data[15:8] != drop_ports)
        report_error($sformatf("IRQ_STATUS.DROP is 0x%02h, ports with drops 0x%02h", data[15:8], drop_ports));
    endtask

    static function automatic void expect_rows(int k, int count, string what);
      if (stream_rows_per_camera[k] != count)
        report_error($sformatf("camera %0d sent %0d rows, expected %0d (%s)", k, stream_rows_per_camera[k], count, what));
    endfunction

    static task automatic check_histogram(int k);
      bit [31:0] data;
      if (!hist_done_valid[k] || !hist_done_clean[k]) begin
        report_error($sformatf("port %0d: no clean frame to compare the histogram with", k));
        return;
      end
      host::read(port_address(k, PORT_HIST_INFO), data);
      if (!data[16] || int'(data[11:8]) != hist_done_frame[k] || int'(data[7:0]) != hist_bins)
        report_error($sformatf("port %0d HIST_INFO 0x%08h, expected frame %0d readable", k, data, hist_done_frame[k]));
      for (int i = 0; i < hist_bins; i++) begin
        host::read(port_address(k, PORT_HIST + i), data);
        if (int'(data) != hist_done[k][i])
          report_error($sformatf("port %0d histogram bin %0d is %0d, expected %0d", k, i, data, hist_done[k][i]));
      end
    endtask

    static task automatic check_corner(int k, int frame, int row, bit [95:0] first, bit [95:0] last);
      bit found;
      found = 0;
      for (int i = 0; i < corners[k].size(); i++) begin
        if (corners[k][i].frame == frame && corners[k][i].row == row) begin
          found = 1;
          if (corners[k][i].first != first || corners[k][i].last != last)
            report_error($sformatf("camera %0d row %0d corners are %h and %h, expected %h and %h", k, row,
                                   corners[k][i].first, corners[k][i].last, first, last));
        end
      end
      if (!found) report_error($sformatf("camera %0d: row %0d of frame %0d was not seen", k, row, frame));
    endtask

  endclass

endpackage
