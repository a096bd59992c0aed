package lsched_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int PIXELS = 1920;
  localparam int SAMPLES = 960;
  localparam int WORDS = 192;
  localparam int BEATS = 960;
  localparam int FLUSH_LINE = 2047;

  typedef bit [11:0] pixel_line_t [PIXELS];
  typedef bit [95:0] beat_row_t [BEATS];

  // Register images of one receiver, as written over AHB
  typedef struct packed {
    logic [31:0] ctrl;
    logic [31:0] black_0;
    logic [31:0] black_1;
    logic [31:0] defect;
  } receiver_cfg_t;

  // Colour settings of one camera (shadow or active)
  typedef struct packed {
    logic [15:0] gain_r;
    logic [15:0] gain_g;
    logic [15:0] gain_b;
    logic [1:0]  bayer;
  } colour_cfg_t;

  localparam colour_cfg_t COLOUR_DEFAULT = '{gain_r: 16'h0100, gain_g: 16'h0100, gain_b: 16'h0100, bayer: 2'd0};

  localparam int RED = 0;
  localparam int GREEN = 1;
  localparam int BLUE = 2;

  // What happens to a line in the port
  localparam int FATE_SENT = 0;
  localparam int FATE_DROPPED = 1;
  localparam int FATE_EITHER = 2;

  // PORT PIXEL PATH

  function automatic int black_offset(receiver_cfg_t cfg, int y, int x);
    case ({y[0], x[0]})
      2'b00: return int'(cfg.black_0[11:0]);
      2'b01: return int'(cfg.black_0[27:16]);
      2'b10: return int'(cfg.black_1[11:0]);
      default: return int'(cfg.black_1[27:16]);
    endcase
  endfunction

  function automatic int mirror_column(int x);
    if (x < 0) return -x;
    if (x > PIXELS - 1) return 2 * (PIXELS - 1) - x;
    return x;
  endfunction

  function automatic int mirror_sample(int j);
    if (j < 0) return -j;
    if (j > SAMPLES - 1) return 2 * (SAMPLES - 1) - j;
    return j;
  endfunction

  function automatic int clamp_pixel(int v);
    if (v < 0) return 0;
    if (v > 4095) return 4095;
    return v;
  endfunction

  // Same-colour neighbours two columns away, mirrored at the ends
  function automatic int defect_neighbour(int x, int step);
    int n;
    n = x + step;
    if (n < 0 || n > PIXELS - 1) n = x - step;
    return n;
  endfunction

  function automatic void port_pixel_path(input pixel_line_t raw, input int y, input receiver_cfg_t cfg,
                                          output pixel_line_t filtered);
    int level [PIXELS];
    int corrected [PIXELS];
    int threshold;
    int a;
    int b;
    int p;
    int sum;

    // black level
    for (int x = 0; x < PIXELS; x++) begin
      level[x] = int'(raw[x]) - black_offset(cfg, y, x);
      if (level[x] < 0) level[x] = 0;
    end

    // defect correction
    threshold = int'(cfg.defect[11:0]);
    for (int x = 0; x < PIXELS; x++) begin
      p = level[x];
      a = level[defect_neighbour(x, -2)];
      b = level[defect_neighbour(x, 2)];
      corrected[x] = p;
      if (cfg.ctrl[2]) begin
        if ((p > a + threshold && p > b + threshold) || (p + threshold < a && p + threshold < b)) begin
          corrected[x] = (a + b + 1) >> 1;
        end
      end
    end

    // pre-filter on same-colour samples
    for (int x = 0; x < PIXELS; x++) begin
      if (cfg.ctrl[1]) begin
        filtered[x] = 12'(corrected[x]);
      end else begin
        int q;
        int j;
        q = x % 2;
        j = x / 2;
        sum = corrected[2 * mirror_sample(j - 4) + q]
            - 8 * corrected[2 * mirror_sample(j - 2) + q]
            + 16 * corrected[2 * mirror_sample(j - 1) + q]
            + 46 * corrected[2 * j + q]
            + 16 * corrected[2 * mirror_sample(j + 1) + q]
            - 8 * corrected[2 * mirror_sample(j + 2) + q]
            + corrected[2 * mirror_sample(j + 4) + q]
            + 32;
        filtered[x] = 12'(clamp_pixel(sum >>> 6));
      end
    end
  endfunction

  function automatic int histogram_bin(int value, int bin_count);
    return (value * bin_count) >> 12;
  endfunction

  // PACKING

  function automatic bit [127:0] pack_word(pixel_line_t pixels, int w, int frame, int line);
    bit [127:0] word;
    word = '0;
    for (int i = 0; i < 10; i++) begin
      word[12 * i +: 12] = pixels[10 * w + i];
    end
    word[120] = (w == 0);
    word[121] = (w == WORDS - 1);
    word[125:122] = 4'(frame);
    word[127:126] = 2'(line);
    return word;
  endfunction

  // DEMOSAIC AND WHITE BALANCE

  // Colour at Bayer phase (row parity, column parity)
  function automatic int bayer_colour(int bayer, int row_parity, int column_parity);
    int phase;
    phase = 2 * (row_parity & 1) + (column_parity & 1);
    case (bayer & 3)
      0: return (phase == 0) ? RED : (phase == 3) ? BLUE : GREEN;
      1: return (phase == 1) ? RED : (phase == 2) ? BLUE : GREEN;
      2: return (phase == 2) ? RED : (phase == 1) ? BLUE : GREEN;
      default: return (phase == 3) ? RED : (phase == 0) ? BLUE : GREEN;
    endcase
  endfunction

  function automatic int white_balance(int value, int gain);
    longint product;
    product = (longint'(value) * longint'(gain) + 128) >> 8;
    if (product > 65535) return 65535;
    return int'(product);
  endfunction

  // LINES AND PASSES

  class line_record;
    int camera;
    int serial;            // order of arrival at the camera pins
    int frame;             // port frame number, 0 to 15
    int line;              // line number in the frame, FLUSH_LINE for a flush
    int fate;
    bit bad;               // a drop would count in DROPS.BAD, else DROPS.FULL
    bit count_uncertain;   // a reset at the line's start may leave it uncounted
    pixel_line_t pixels;   // after the port pixel path
    realtime done_time;    // last pixel at the pins, or when a flush is due
    bit resolved_drop;

    function bit is_flush();
      return line == FLUSH_LINE;
    endfunction
  endclass

  // One output pixel from the 3x3 window rows above, centre and below
  function automatic void demosaic_pixel(line_record above, line_record centre, line_record below,
                                         int y, int x, int bayer, output int rgb [3]);
    int sum [3];
    int count [3];
    int own;
    int value;
    int colour;
    int column;
    own = bayer_colour(bayer, y, x);
    for (int c = 0; c < 3; c++) begin
      sum[c] = 0;
      count[c] = 0;
    end
    for (int dx = -1; dx <= 1; dx++) begin
      column = mirror_column(x + dx);
      colour = bayer_colour(bayer, y - 1, x + dx);
      sum[colour] += int'(above.pixels[column]);
      count[colour] += 1;
      colour = bayer_colour(bayer, y + 1, x + dx);
      sum[colour] += int'(below.pixels[column]);
      count[colour] += 1;
      if (dx != 0) begin
        colour = bayer_colour(bayer, y, x + dx);
        sum[colour] += int'(centre.pixels[column]);
        count[colour] += 1;
      end
    end
    for (int c = 0; c < 3; c++) begin
      if (c == own) rgb[c] = int'(centre.pixels[x]);
      else if (count[c] == 4) rgb[c] = (sum[c] + 2) >> 2;
      else rgb[c] = (sum[c] + 1) >> 1;
    end
  endfunction

  function automatic bit [95:0] make_beat(line_record above, line_record centre, line_record below,
                                          int y, int j, colour_cfg_t colour);
    bit [95:0] beat;
    int rgb [3];
    for (int i = 0; i < 2; i++) begin
      demosaic_pixel(above, centre, below, y, 2 * j + i, int'(colour.bayer), rgb);
      beat[48 * i +: 16] = 16'(white_balance(rgb[RED], int'(colour.gain_r)));
      beat[48 * i + 16 +: 16] = 16'(white_balance(rgb[GREEN], int'(colour.gain_g)));
      beat[48 * i + 32 +: 16] = 16'(white_balance(rgb[BLUE], int'(colour.gain_b)));
    end
    return beat;
  endfunction

  // One row as the top should send it
  class row_plan;
    int camera;
    int row;
    bit start_of_frame;
    line_record above;
    line_record centre;
    line_record below;
    colour_cfg_t colour;

    function bit [95:0] beat(int j);
      return make_beat(above, centre, below, row, j, colour);
    endfunction
  endclass

  // Per-camera state of the top: history, active settings and counters
  class camera_model;
    line_record newest;
    line_record older;
    bit valid;
    bit after_flush;
    colour_cfg_t active;
    int rows;
    int lost_min;
    int lost_max;
    int passes;

    function new();
      reset();
    endfunction

    function void reset();
      newest = null;
      older = null;
      valid = 0;
      after_flush = 0;
      active = COLOUR_DEFAULT;
      rows = 0;
      lost_min = 0;
      lost_max = 0;
      passes = 0;
    endfunction

    function camera_model copy();
      camera_model other;
      other = new();
      other.newest = newest;
      other.older = older;
      other.valid = valid;
      other.after_flush = after_flush;
      other.active = active;
      other.rows = rows;
      other.lost_min = lost_min;
      other.lost_max = lost_max;
      other.passes = passes;
      return other;
    endfunction

    // Row above r in the history of the same frame, or null
    local function line_record above_in_history();
      if (older != null && older.frame == newest.frame && older.line == newest.line - 1) return older;
      return null;
    endfunction

    local function row_plan plan_row(line_record above, line_record below, colour_cfg_t shadow);
      row_plan plan;
      plan = new();
      plan.camera = newest.camera;
      plan.row = newest.line;
      plan.start_of_frame = (newest.line == 0);
      plan.centre = newest;
      plan.above = above;
      plan.below = below;
      if (plan.start_of_frame) active = shadow;
      plan.colour = active;
      return plan;
    endfunction

    // One pass of the pipeline; returns the row it sends, or null
    function row_plan pass(line_record request, bit lost_flag, colour_cfg_t shadow);
      row_plan plan;
      line_record above;
      bit continuous;
      plan = null;
      passes++;

      if (request.is_flush()) begin
        if (valid && !after_flush && !lost_flag && newest.frame == request.frame) begin
          above = above_in_history();
          if (above == null) above = newest;
          plan = plan_row(above, above, shadow);
          rows++;
        end else begin
          lost_max++;
        end
        after_flush = 1;
        return plan;
      end

      continuous = valid && !lost_flag &&
                   ((request.line == newest.line + 1 && request.frame == newest.frame) ||
                    (request.line == 0 && request.frame == (newest.frame + 1) % 16));

      // A flush already sent the last row, and the pass after it only refills the history
      if (after_flush) begin
        if (!(valid && !lost_flag && request.line == 0 && request.frame == (newest.frame + 1) % 16)) begin
          lost_min++;
          lost_max++;
        end
        older = null;
        newest = request;
        after_flush = 0;
        return null;
      end

      if (!continuous) begin
        if (valid) lost_min++;
        lost_max++;
        older = null;
        newest = request;
        valid = 1;
        return null;
      end

      above = above_in_history();
      if (request.line > 0) begin
        if (above == null) above = request;
        plan = plan_row(above, request, shadow);
      end else begin
        if (above == null) above = newest;
        plan = plan_row(above, above, shadow);
      end
      rows++;
      older = newest;
      newest = request;
      return plan;
    endfunction
  endclass

endpackage
