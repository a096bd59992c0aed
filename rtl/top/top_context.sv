// Camera context: restore, compute and save of each pass through the context SRAM.
module top_context (
  input  logic         clk,
  input  logic         rst_n,
  output logic         ready,          // defaults are written
  // granted requests
  input  logic         request_valid,
  input  logic [2:0]   request_camera,
  input  logic [10:0]  request_line,
  input  logic [3:0]   request_frame,
  input  logic         request_lost,
  output logic         request_taken,
  // pass descriptors
  output logic         pass_valid,
  input  logic         pass_ready,
  output logic [2:0]   pass_camera,
  output logic         pass_words,
  output logic         pass_output,
  output logic [1:0]   pass_above,
  output logic [1:0]   pass_below,
  output logic         pass_sof,
  output logic         pass_row_odd,
  output logic [1:0]   pass_bayer,
  output logic [15:0]  pass_gain_r,
  output logic [15:0]  pass_gain_g,
  output logic [15:0]  pass_gain_b,
  output logic [3:0]   pass_frame,
  output logic [1:0]   pass_line_low,
  // camera register access
  input  logic         cam_req,
  input  logic         cam_write,
  input  logic [2:0]   cam_camera,
  input  logic [2:0]   cam_index,      // register offset / 4
  input  logic [15:0]  cam_wdata,
  output logic         cam_ack,
  output logic [15:0]  cam_rdata
);

  // WORD LAYOUT
  // Address {camera, shadow, word}. Word 0 of the active half holds the active
  // settings, the counters and the history state. Word 0 of the shadow half
  // holds the shadow settings at the same bit positions. Words 1 to 3 of each
  // half are written 0 and not used.
  localparam int GAIN_R_LSB  = 0;
  localparam int GAIN_G_LSB  = 16;
  localparam int GAIN_B_LSB  = 32;
  localparam int BAYER_LSB   = 48;
  localparam int ROWS_LSB    = 64;
  localparam int LOST_LSB    = 80;
  localparam int LINE_LSB    = 96;
  localparam int FRAME_LSB   = 107;
  localparam int NEWER_BIT   = 111;        // history holds a line
  localparam int OLDER_BIT   = 112;        // older line is the row above the newer one
  localparam int ENDED_BIT   = 113;        // a flush has output the newer line
  localparam int SETTINGS_W  = 50;
  localparam int WORD_W      = 114;        // bits above are written 0

  localparam logic [SETTINGS_W-1:0] SETTINGS_DEFAULT = {2'd0, 16'h0100, 16'h0100, 16'h0100};
  localparam logic [10:0] FLUSH_LINE = 11'd2047;

  localparam logic [2:0] INDEX_GAIN_R = 3'd1;
  localparam logic [2:0] INDEX_GAIN_G = 3'd2;
  localparam logic [2:0] INDEX_GAIN_B = 3'd3;
  localparam logic [2:0] INDEX_FORMAT = 3'd4;
  localparam logic [2:0] INDEX_ROWS   = 3'd5;
  localparam logic [2:0] INDEX_LOST   = 3'd6;

  typedef enum logic [3:0] {
    INIT,
    IDLE,
    PASS_SHADOW,
    PASS_CHECK,
    PASS_BUILD,
    PASS_SAVE,
    REG_WAIT,
    REG_DATA,
    REG_SAVE
  } state_t;

  state_t state;

  // SRAM
  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;

  sram_context u_context_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // SEQUENCE CONTROL
  logic [5:0]   init_addr;
  logic         start_pass;
  logic         start_reg;
  logic         reg_pending;
  logic         reg_write;
  logic [2:0]   reg_camera;
  logic [2:0]   reg_index;
  logic [15:0]  reg_wdata;
  logic         reg_shadow;
  logic [WORD_W-1:0] save_word;

  logic [2:0]   seq_camera;
  logic [10:0]  seq_line;
  logic [3:0]   seq_frame;
  logic         seq_lost;

  assign start_pass    = state == IDLE && request_valid && !pass_valid;
  assign start_reg     = state == IDLE && reg_pending && !start_pass;
  assign request_taken = start_pass;

  // Shadow registers live in the shadow word, counters in the active word.
  assign reg_shadow = reg_index == INDEX_GAIN_R || reg_index == INDEX_GAIN_G ||
                      reg_index == INDEX_GAIN_B || reg_index == INDEX_FORMAT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= INIT;
      init_addr <= '0;
      ready     <= 1'b0;
    end else begin
      case (state)
        INIT: begin
          init_addr <= init_addr + 6'd1;
          if (init_addr == 6'd63) begin
            state <= IDLE;
            ready <= 1'b1;
          end
        end
        IDLE: begin
          if (start_pass) begin
            state <= PASS_SHADOW;
          end else if (start_reg) begin
            state <= REG_WAIT;
          end
        end
        PASS_SHADOW: state <= PASS_CHECK;
        PASS_CHECK:  state <= PASS_BUILD;
        PASS_BUILD:  state <= PASS_SAVE;
        PASS_SAVE:   state <= IDLE;
        REG_WAIT:    state <= REG_DATA;
        REG_DATA:    state <= reg_write && reg_shadow ? REG_SAVE : IDLE;
        REG_SAVE:    state <= IDLE;
        default:     state <= IDLE;
      endcase
    end
  end

  always_comb begin
    ram_ce    = 1'b0;
    ram_we    = 1'b0;
    ram_addr  = {seq_camera, 3'b000};
    ram_wdata = {{(256 - WORD_W){1'b0}}, save_word};
    case (state)
      INIT: begin
        ram_ce    = 1'b1;
        ram_we    = 1'b1;
        ram_addr  = init_addr;
        ram_wdata = init_addr[1:0] == 2'd0 ? {206'd0, SETTINGS_DEFAULT} : 256'd0;
      end
      IDLE: begin
        if (start_pass) begin
          ram_ce   = 1'b1;
          ram_addr = {request_camera, 3'b000};
        end else if (start_reg) begin
          ram_ce   = 1'b1;
          ram_addr = {reg_camera, reg_shadow, 2'b00};
        end
      end
      PASS_SHADOW: begin
        ram_ce   = 1'b1;
        ram_addr = {seq_camera, 3'b100};
      end
      PASS_SAVE: begin
        ram_ce   = 1'b1;
        ram_we   = 1'b1;
        ram_addr = {seq_camera, 3'b000};
      end
      REG_SAVE: begin
        ram_ce   = 1'b1;
        ram_we   = 1'b1;
        ram_addr = {reg_camera, 3'b100};
      end
      default: begin
      end
    endcase
  end

  // GRANTED REQUEST
  always_ff @(posedge clk) begin
    if (start_pass) begin
      seq_camera <= request_camera;
      seq_line   <= request_line;
      seq_frame  <= request_frame;
      seq_lost   <= request_lost;
    end
  end

  // RESTORE
  // word_q takes the active word of a pass or the addressed word of a
  // register access.
  logic [WORD_W-1:0] word_q;
  logic [SETTINGS_W-1:0] shadow_q;

  always_ff @(posedge clk) begin
    if (state == PASS_SHADOW || state == REG_WAIT) begin
      word_q <= ram_rdata[WORD_W-1:0];
    end
    if (state == PASS_CHECK) begin
      shadow_q <= ram_rdata[SETTINGS_W-1:0];
    end
  end

  // CONTINUITY CHECK
  logic [10:0] last_line;
  logic [3:0]  last_frame;
  logic        have_newer;
  logic        have_older;
  logic        ended;
  logic        flush;
  logic        same_frame_next;
  logic        next_frame_first;
  logic        continuous;

  assign last_line  = word_q[LINE_LSB +: 11];
  assign last_frame = word_q[FRAME_LSB +: 4];
  assign have_newer = word_q[NEWER_BIT];
  assign have_older = word_q[OLDER_BIT];
  assign ended      = word_q[ENDED_BIT];

  assign flush            = seq_line == FLUSH_LINE;
  assign same_frame_next  = have_newer && seq_line == last_line + 11'd1 && seq_frame == last_frame;
  assign next_frame_first = have_newer && seq_line == 11'd0 && seq_frame == last_frame + 4'd1;
  assign continuous       = !seq_lost && (same_frame_next || next_frame_first);

  logic check_flush;
  logic check_output;
  logic check_drop;
  logic check_row0;
  logic check_below_line;
  logic check_older_next;

  always_ff @(posedge clk) begin
    if (state == PASS_CHECK) begin
      check_flush      <= flush;
      check_output     <= flush ? have_newer && !ended && !seq_lost : continuous && !ended;
      check_drop       <= flush ? have_newer && seq_lost : have_newer && !continuous;
      check_row0       <= last_line == 11'd0;
      check_below_line <= !flush && same_frame_next;
      check_older_next <= continuous && same_frame_next;
    end
  end

  // PASS BUILD
  logic                  copy_shadow;
  logic [SETTINGS_W-1:0] settings;
  logic [15:0]           rows_next;
  logic [15:0]           lost_next;
  logic [WORD_W-1:0]     pass_word;

  // The shadow settings become active in the pass that outputs row 0, and a
  // flush never copies them, so the last row of a frame keeps its frame's gains.
  assign copy_shadow = check_output && !check_flush && check_row0;
  assign settings    = copy_shadow ? shadow_q : word_q[SETTINGS_W-1:0];
  assign rows_next   = word_q[ROWS_LSB +: 16] + {15'd0, check_output};
  assign lost_next   = word_q[LOST_LSB +: 16] + {15'd0, check_drop};

  always_comb begin
    pass_word = '0;
    pass_word[SETTINGS_W-1:0]   = settings;
    pass_word[ROWS_LSB +: 16]   = rows_next;
    pass_word[LOST_LSB +: 16]   = lost_next;
    if (check_flush) begin
      pass_word[LINE_LSB +: 11] = last_line;
      pass_word[FRAME_LSB +: 4] = last_frame;
      pass_word[NEWER_BIT]      = have_newer && !check_drop;
      pass_word[OLDER_BIT]      = have_older && !check_drop;
      pass_word[ENDED_BIT]      = check_output || (ended && !check_drop);
    end else begin
      pass_word[LINE_LSB +: 11] = seq_line;
      pass_word[FRAME_LSB +: 4] = seq_frame;
      pass_word[NEWER_BIT]      = 1'b1;
      pass_word[OLDER_BIT]      = check_older_next;
      pass_word[ENDED_BIT]      = 1'b0;
    end
  end

  // REGISTER ACCESS WORD
  logic [WORD_W-1:0] reg_word;
  logic [15:0]       reg_value;

  always_comb begin
    reg_word  = word_q;
    reg_value = '0;
    case (reg_index)
      INDEX_GAIN_R: begin
        reg_value                   = word_q[GAIN_R_LSB +: 16];
        reg_word[GAIN_R_LSB +: 16]  = reg_wdata[15:0];
      end
      INDEX_GAIN_G: begin
        reg_value                   = word_q[GAIN_G_LSB +: 16];
        reg_word[GAIN_G_LSB +: 16]  = reg_wdata[15:0];
      end
      INDEX_GAIN_B: begin
        reg_value                   = word_q[GAIN_B_LSB +: 16];
        reg_word[GAIN_B_LSB +: 16]  = reg_wdata[15:0];
      end
      INDEX_FORMAT: begin
        reg_value                   = {14'd0, word_q[BAYER_LSB +: 2]};
        reg_word[BAYER_LSB +: 2]    = reg_wdata[1:0];
      end
      INDEX_ROWS: begin
        reg_value                   = word_q[ROWS_LSB +: 16];
      end
      INDEX_LOST: begin
        reg_value                   = word_q[LOST_LSB +: 16];
      end
      default: begin
      end
    endcase
  end

  // SAVE WORD
  always_ff @(posedge clk) begin
    if (state == PASS_BUILD) begin
      save_word <= pass_word;
    end else if (state == REG_DATA) begin
      save_word <= reg_word;
    end
  end

  // PASS DESCRIPTOR
  // A flush with nothing to output leaves no work for the pipe and is not
  // handed over.
  logic pass_older;           // the older history line is the row above
  logic pass_line_row;        // this pass's line is the row below

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else begin
      if (state == PASS_BUILD) begin
        pass_valid <= !check_flush || check_output;
      end else if (pass_ready) begin
        pass_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == PASS_BUILD) begin
      pass_camera   <= seq_camera;
      pass_words    <= !check_flush;
      pass_output   <= check_output;
      pass_older    <= have_older;
      pass_line_row <= check_below_line;
      pass_sof      <= check_output && check_row0;
      pass_row_odd  <= last_line[0];
      pass_gain_r   <= settings[GAIN_R_LSB +: 16];
      pass_gain_g   <= settings[GAIN_G_LSB +: 16];
      pass_gain_b   <= settings[GAIN_B_LSB +: 16];
      pass_bayer    <= settings[BAYER_LSB +: 2];
      pass_frame    <= seq_frame;
      pass_line_low <= seq_line[1:0];
    end
  end

  // Above: the older line, else the row below, else the centre. Below: this
  // pass's line, else the older line, else the centre.
  assign pass_above = pass_older ? 2'd0 : pass_line_row ? 2'd1 : 2'd2;
  assign pass_below = pass_line_row ? 2'd0 : pass_older ? 2'd1 : 2'd2;

  // CAMERA REGISTER REQUESTS
  // Requests wait here until the defaults are written and no pass sequence
  // is due, since the pipeline comes first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_pending <= 1'b0;
      cam_ack     <= 1'b0;
    end else begin
      if (cam_req) begin
        reg_pending <= 1'b1;
      end else if (start_reg) begin
        reg_pending <= 1'b0;
      end
      cam_ack <= state == REG_DATA;
    end
  end

  always_ff @(posedge clk) begin
    if (cam_req) begin
      reg_write  <= cam_write;
      reg_camera <= cam_camera;
      reg_index  <= cam_index;
      reg_wdata  <= cam_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (state == REG_DATA) begin
      cam_rdata <= reg_value;
    end
  end

endmodule
