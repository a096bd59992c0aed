// Camera input registers, frame and line tracking, and the receiver settings taken at frame start.
module port_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] cam_data,
  input  logic        cam_fv,
  input  logic        cam_lv,
  input  logic [2:0]  set_ctrl,         // pending CTRL: [0] enable, [1] filter bypass, [2] defect enable
  input  logic [47:0] set_black,        // pending offsets, phase 3 down to phase 0
  input  logic [11:0] set_threshold,
  output logic        out_valid,        // four pixels of an accepted line
  output logic        out_first,
  output logic        out_odd,          // row parity
  output logic        out_sof,          // first slot of an accepted frame
  output logic        out_eol,          // the line ended in the slot before
  output logic        out_bad,
  output logic        out_eof,
  output logic [10:0] out_line,
  output logic [3:0]  out_frame,
  output logic [47:0] out_data,
  output logic [47:0] frame_black,
  output logic        frame_defect,
  output logic [11:0] frame_threshold,
  output logic        frame_bypass
);

  localparam logic [8:0] LINE_CYCLES = 9'd480;

  // PIN REGISTERS
  logic [47:0] data_pin;
  logic        fv_pin;
  logic        lv_pin;

  always_ff @(posedge clk) begin
    data_pin <= cam_data;
    fv_pin   <= cam_fv;
    lv_pin   <= cam_lv;
  end

  // FRAME AND LINE STATE
  logic        fv_last;
  logic        active_last;
  logic        armed;
  logic        in_line;
  logic [8:0]  cycles;
  logic [10:0] line_count;
  logic [10:0] line_number;
  logic [3:0]  frame_count;

  logic        active;
  logic        frame_rise;
  logic        frame_fall;
  logic        accept;
  logic        line_start;
  logic        line_stop;
  logic        pixel;
  logic [10:0] current_line;
  logic [3:0]  current_frame;

  assign active     = fv_pin & lv_pin;
  assign frame_rise = fv_pin & ~fv_last;
  assign frame_fall = ~fv_pin & fv_last;
  assign accept     = frame_rise ? set_ctrl[0] : armed;
  assign line_start = accept & active & ~active_last;
  assign line_stop  = in_line & (~active | (cycles == LINE_CYCLES));
  assign pixel      = line_start | (in_line & active & (cycles != LINE_CYCLES));

  assign current_line  = line_start ? (frame_rise ? 11'd0 : line_count) : line_number;
  assign current_frame = (frame_rise & set_ctrl[0]) ? frame_count + 4'd1 : frame_count;

  // The previous-value registers reset high, so a frame or line already running
  // when reset ends is not taken for a new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fv_last     <= 1'b1;
      active_last <= 1'b1;
      armed       <= 1'b0;
      in_line     <= 1'b0;
      cycles      <= '0;
      line_count  <= '0;
      line_number <= '0;
      frame_count <= 4'hF;
    end else begin
      fv_last     <= fv_pin;
      active_last <= active;

      if (frame_rise) begin
        armed <= set_ctrl[0];
      end

      frame_count <= current_frame;

      if (frame_rise) begin
        line_count <= '0;
      end else if (line_stop) begin
        line_count <= line_count + 11'd1;
      end

      if (line_start) begin
        in_line     <= 1'b1;
        cycles      <= 9'd1;
        line_number <= current_line;
      end else if (line_stop) begin
        in_line <= 1'b0;
      end else if (pixel) begin
        cycles <= cycles + 9'd1;
      end
    end
  end

  // SLOT OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_sof   <= 1'b0;
      out_eol   <= 1'b0;
      out_bad   <= 1'b0;
      out_eof   <= 1'b0;
    end else begin
      out_valid <= pixel;
      out_first <= line_start;
      out_sof   <= frame_rise & set_ctrl[0];
      out_eol   <= line_stop;
      out_bad   <= line_stop & (active | (cycles != LINE_CYCLES));
      out_eof   <= frame_fall & armed;
    end
  end

  always_ff @(posedge clk) begin
    out_data  <= data_pin;
    out_odd   <= current_line[0];
    out_line  <= current_line;
    out_frame <= current_frame;
  end

  // FRAME SETTINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_black     <= '0;
      frame_defect    <= 1'b0;
      frame_threshold <= 12'hFFF;
      frame_bypass    <= 1'b0;
    end else if (frame_rise) begin
      frame_black     <= set_black;
      frame_defect    <= set_ctrl[2];
      frame_threshold <= set_threshold;
      frame_bypass    <= set_ctrl[1];
    end
  end

endmodule
