// Pixel pipe of the top: history window, demosaic, white balance and stream output.
module top_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // receive FIFO head
  input  logic         word_valid,
  input  logic [127:0] word_data,
  output logic         word_pop,

  // pass descriptors
  input  logic         pass_valid,
  output logic         pass_ready,
  input  logic [2:0]   pass_camera,
  input  logic         pass_words,
  input  logic         pass_output,
  input  logic [1:0]   pass_above,
  input  logic [1:0]   pass_below,
  input  logic         pass_sof,
  input  logic         pass_row_odd,
  input  logic [1:0]   pass_bayer,
  input  logic [15:0]  pass_gain_r,
  input  logic [15:0]  pass_gain_g,
  input  logic [15:0]  pass_gain_b,
  input  logic [3:0]   pass_frame,
  input  logic [1:0]   pass_line_low,
  output logic         pass_done,
  output logic         row_done,
  output logic         link_error,
  output logic         busy,

  // stream
  output logic         m_axis_tvalid,
  output logic [95:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [3:0]   m_axis_tuser,
  input  logic         m_axis_tready
);

  logic              advance;

  // pass in work
  logic              cur_valid;
  logic [2:0]        cur_camera;
  logic              cur_words;
  logic              cur_output;
  logic [1:0]        cur_above;
  logic [1:0]        cur_below;
  logic [3:0]        cur_frame;
  logic [1:0]        cur_line_low;
  logic              front_toggle;
  logic              start;
  logic              retire;

  // settings of passes in the pipe
  logic              row_green_first;
  logic              row_red;
  logic [15:0]       gain_r;
  logic [15:0]       gain_g;
  logic [15:0]       gain_b;
  logic [2:0]        user_camera;
  logic              user_sof;

  // window taps
  logic              tap_valid;
  logic              tap_first;
  logic              tap_last;
  logic              tap_toggle;
  logic [3:0][11:0]  tap_above;
  logic [3:0][11:0]  tap_centre;
  logic [3:0][11:0]  tap_below;

  // demosaic output
  logic              early_toggle;
  logic              colour_valid;
  logic              colour_first;
  logic              colour_last;
  logic              colour_toggle;
  logic [1:0][11:0]  colour_red;
  logic [1:0][11:0]  colour_green;
  logic [1:0][11:0]  colour_blue;

  // white balance output
  logic              beat_valid;
  logic              beat_first;
  logic              beat_last;
  logic              beat_toggle;
  logic [95:0]       beat_data;
  logic [3:0]        beat_user;

  logic              window_busy;
  logic              demosaic_busy;
  logic              balance_busy;
  logic              stream_busy;

  // PASSES
  top_pass_queue u_pass (
    .clk             (clk),
    .rst_n           (rst_n),
    .advance         (advance),
    .pass_valid      (pass_valid),
    .pass_ready      (pass_ready),
    .pass_camera     (pass_camera),
    .pass_words      (pass_words),
    .pass_output     (pass_output),
    .pass_above      (pass_above),
    .pass_below      (pass_below),
    .pass_sof        (pass_sof),
    .pass_row_odd    (pass_row_odd),
    .pass_bayer      (pass_bayer),
    .pass_gain_r     (pass_gain_r),
    .pass_gain_g     (pass_gain_g),
    .pass_gain_b     (pass_gain_b),
    .pass_frame      (pass_frame),
    .pass_line_low   (pass_line_low),
    .start           (start),
    .retire          (retire),
    .cur_valid       (cur_valid),
    .cur_camera      (cur_camera),
    .cur_words       (cur_words),
    .cur_output      (cur_output),
    .cur_above       (cur_above),
    .cur_below       (cur_below),
    .cur_frame       (cur_frame),
    .cur_line_low    (cur_line_low),
    .front_toggle    (front_toggle),
    .row_toggle      (tap_toggle),
    .row_green_first (row_green_first),
    .row_red         (row_red),
    .gain_toggle     (early_toggle),
    .gain_r          (gain_r),
    .gain_g          (gain_g),
    .gain_b          (gain_b),
    .user_toggle     (beat_toggle),
    .user_camera     (user_camera),
    .user_sof        (user_sof)
  );

  // WINDOW
  top_window u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .advance      (advance),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_pop     (word_pop),
    .cur_valid    (cur_valid),
    .cur_camera   (cur_camera),
    .cur_words    (cur_words),
    .cur_output   (cur_output),
    .cur_above    (cur_above),
    .cur_below    (cur_below),
    .cur_frame    (cur_frame),
    .cur_line_low (cur_line_low),
    .front_toggle (front_toggle),
    .start        (start),
    .retire       (retire),
    .pass_done    (pass_done),
    .link_error   (link_error),
    .busy         (window_busy),
    .tap_valid    (tap_valid),
    .tap_first    (tap_first),
    .tap_last     (tap_last),
    .tap_toggle   (tap_toggle),
    .tap_above    (tap_above),
    .tap_centre   (tap_centre),
    .tap_below    (tap_below)
  );

  // DEMOSAIC
  top_demosaic u_demosaic (
    .clk             (clk),
    .rst_n           (rst_n),
    .advance         (advance),
    .tap_valid       (tap_valid),
    .tap_first       (tap_first),
    .tap_last        (tap_last),
    .tap_toggle      (tap_toggle),
    .tap_above       (tap_above),
    .tap_centre      (tap_centre),
    .tap_below       (tap_below),
    .row_green_first (row_green_first),
    .row_red         (row_red),
    .early_toggle    (early_toggle),
    .out_valid       (colour_valid),
    .out_first       (colour_first),
    .out_last        (colour_last),
    .out_toggle      (colour_toggle),
    .out_red         (colour_red),
    .out_green       (colour_green),
    .out_blue        (colour_blue),
    .busy            (demosaic_busy)
  );

  // WHITE BALANCE
  top_balance u_balance (
    .clk        (clk),
    .rst_n      (rst_n),
    .advance    (advance),
    .in_valid   (colour_valid),
    .in_first   (colour_first),
    .in_last    (colour_last),
    .in_toggle  (colour_toggle),
    .in_red     (colour_red),
    .in_green   (colour_green),
    .in_blue    (colour_blue),
    .gain_r     (gain_r),
    .gain_g     (gain_g),
    .gain_b     (gain_b),
    .out_valid  (beat_valid),
    .out_first  (beat_first),
    .out_last   (beat_last),
    .out_toggle (beat_toggle),
    .out_data   (beat_data),
    .busy       (balance_busy)
  );

  // STREAM
  assign beat_user = {user_sof && beat_first, user_camera};

  top_stream u_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .in_valid      (beat_valid),
    .in_data       (beat_data),
    .in_last       (beat_last),
    .in_user       (beat_user),
    .row_done      (row_done),
    .busy          (stream_busy),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready)
  );

  // BUSY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= window_busy || demosaic_busy || balance_busy || stream_busy;
    end
  end

endmodule
