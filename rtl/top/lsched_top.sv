// Top of the line scheduler: eight camera ports, the scheduler and context, and the pixel pipe.
module lsched_top (
  // cameras
  input  logic [47:0]  cam0_data,
  input  logic         cam0_fv,
  input  logic         cam0_lv,
  input  logic [47:0]  cam1_data,
  input  logic         cam1_fv,
  input  logic         cam1_lv,
  input  logic [47:0]  cam2_data,
  input  logic         cam2_fv,
  input  logic         cam2_lv,
  input  logic [47:0]  cam3_data,
  input  logic         cam3_fv,
  input  logic         cam3_lv,
  input  logic [47:0]  cam4_data,
  input  logic         cam4_fv,
  input  logic         cam4_lv,
  input  logic [47:0]  cam5_data,
  input  logic         cam5_fv,
  input  logic         cam5_lv,
  input  logic [47:0]  cam6_data,
  input  logic         cam6_fv,
  input  logic         cam6_lv,
  input  logic [47:0]  cam7_data,
  input  logic         cam7_fv,
  input  logic         cam7_lv,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_clk4,
  input  logic         rx_clk5,
  input  logic         rx_clk6,
  input  logic         rx_clk7,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic         rx_rst_n4,
  input  logic         rx_rst_n5,
  input  logic         rx_rst_n6,
  input  logic         rx_rst_n7,
  // stream
  output logic         m_axis_aclk,
  output logic [95:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [3:0]   m_axis_tuser,
  // control
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,
  // clocking
  input  logic         clk_a,
  input  logic         clk_b,
  input  logic         clk_sel,
  input  logic         core_rst_n,
  // test
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // CLOCKS
  logic       clk_core;
  logic       clk_b_in_use;
  logic       hclk_test;
  logic [7:0] rx_clk_port;

  top_clock_mux u_clock_mux (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .clk_sel      (clk_sel),
    .test_mode    (test_mode),
    .scan_clk     (scan_clk),
    .clk_core     (clk_core),
    .clk_b_in_use (clk_b_in_use)
  );

  assign m_axis_aclk = clk_core;

  clock_mux2 u_hclk_mux (
    .clk0    (hclk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (hclk_test)
  );

  clock_mux2 u_rx_mux0 (
    .clk0    (rx_clk0),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (rx_clk_port[0])
  );

  clock_mux2 u_rx_mux1 (
    .clk0    (rx_clk1),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (rx_clk_port[1])
  );

  clock_mux2 u_rx_mux2 (
    .clk0    (rx_clk2),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (rx_clk_port[2])
  );

  clock_mux2 u_rx_mux3 (
    .clk0    (rx_clk3),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (rx_clk_port[3])
  );

  clock_mux2 u_rx_mux4 (
    .clk0    (rx_clk4),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (rx_clk_port[4])
  );

  clock_mux2 u_rx_mux5 (
    .clk0    (rx_clk5),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (rx_clk_port[5])
  );

  clock_mux2 u_rx_mux6 (
    .clk0    (rx_clk6),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (rx_clk_port[6])
  );

  clock_mux2 u_rx_mux7 (
    .clk0    (rx_clk7),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (rx_clk_port[7])
  );

  // RESETS
  // The core reset reaches every port through the same two registers, so the
  // eight time bases leave reset in one cycle. The scheduler's time base takes
  // the same signal.
  logic       rst_core_n;
  logic       rst_ahb_n;
  logic       port_reset_s1;
  logic       port_reset_s2;
  logic [7:0] port_rst_n;

  reset_sync #(.STAGES(2)) u_core_reset_sync (
    .clk       (clk_core),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_core_n)
  );

  reset_sync #(.STAGES(2)) u_ahb_reset_sync (
    .clk       (hclk_test),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n     (rst_ahb_n)
  );

  always_ff @(posedge clk_core) begin
    port_reset_s1 <= rst_core_n;
    port_reset_s2 <= port_reset_s1;
  end

  assign port_rst_n = {8{port_reset_s2 | test_mode}};

  // PORTS
  logic [7:0]        req_valid;
  logic [7:0][23:0]  req_stamp;
  logic [7:0][10:0]  req_line;
  logic [7:0][3:0]   req_frame;
  logic [7:0]        req_lost;
  logic [7:0]        grant;
  logic [7:0][127:0] lnk_data;
  logic [7:0]        lnk_valid;
  logic [7:0]        lnk_ready;
  logic [7:0]        cfg_req;
  logic              cfg_write;
  logic [7:0]        cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [7:0]        cfg_ack;
  logic [7:0][31:0]  cfg_rdata;
  logic [7:0][1:0]   cfg_event;

  lsched_port u_port0 (
    .rx_clk     (rx_clk_port[0]),
    .rx_rst_n   (rx_rst_n0),
    .cam_data   (cam0_data),
    .cam_fv     (cam0_fv),
    .cam_lv     (cam0_lv),
    .clk_core   (clk_core),
    .core_rst_n (port_rst_n[0]),
    .req_valid  (req_valid[0]),
    .req_stamp  (req_stamp[0]),
    .req_line   (req_line[0]),
    .req_frame  (req_frame[0]),
    .req_lost   (req_lost[0]),
    .grant      (grant[0]),
    .lnk_data   (lnk_data[0]),
    .lnk_valid  (lnk_valid[0]),
    .lnk_ready  (lnk_ready[0]),
    .cfg_req    (cfg_req[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .cfg_event  (cfg_event[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  lsched_port u_port1 (
    .rx_clk     (rx_clk_port[1]),
    .rx_rst_n   (rx_rst_n1),
    .cam_data   (cam1_data),
    .cam_fv     (cam1_fv),
    .cam_lv     (cam1_lv),
    .clk_core   (clk_core),
    .core_rst_n (port_rst_n[1]),
    .req_valid  (req_valid[1]),
    .req_stamp  (req_stamp[1]),
    .req_line   (req_line[1]),
    .req_frame  (req_frame[1]),
    .req_lost   (req_lost[1]),
    .grant      (grant[1]),
    .lnk_data   (lnk_data[1]),
    .lnk_valid  (lnk_valid[1]),
    .lnk_ready  (lnk_ready[1]),
    .cfg_req    (cfg_req[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .cfg_event  (cfg_event[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  lsched_port u_port2 (
    .rx_clk     (rx_clk_port[2]),
    .rx_rst_n   (rx_rst_n2),
    .cam_data   (cam2_data),
    .cam_fv     (cam2_fv),
    .cam_lv     (cam2_lv),
    .clk_core   (clk_core),
    .core_rst_n (port_rst_n[2]),
    .req_valid  (req_valid[2]),
    .req_stamp  (req_stamp[2]),
    .req_line   (req_line[2]),
    .req_frame  (req_frame[2]),
    .req_lost   (req_lost[2]),
    .grant      (grant[2]),
    .lnk_data   (lnk_data[2]),
    .lnk_valid  (lnk_valid[2]),
    .lnk_ready  (lnk_ready[2]),
    .cfg_req    (cfg_req[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .cfg_event  (cfg_event[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  lsched_port u_port3 (
    .rx_clk     (rx_clk_port[3]),
    .rx_rst_n   (rx_rst_n3),
    .cam_data   (cam3_data),
    .cam_fv     (cam3_fv),
    .cam_lv     (cam3_lv),
    .clk_core   (clk_core),
    .core_rst_n (port_rst_n[3]),
    .req_valid  (req_valid[3]),
    .req_stamp  (req_stamp[3]),
    .req_line   (req_line[3]),
    .req_frame  (req_frame[3]),
    .req_lost   (req_lost[3]),
    .grant      (grant[3]),
    .lnk_data   (lnk_data[3]),
    .lnk_valid  (lnk_valid[3]),
    .lnk_ready  (lnk_ready[3]),
    .cfg_req    (cfg_req[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .cfg_event  (cfg_event[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  lsched_port u_port4 (
    .rx_clk     (rx_clk_port[4]),
    .rx_rst_n   (rx_rst_n4),
    .cam_data   (cam4_data),
    .cam_fv     (cam4_fv),
    .cam_lv     (cam4_lv),
    .clk_core   (clk_core),
    .core_rst_n (port_rst_n[4]),
    .req_valid  (req_valid[4]),
    .req_stamp  (req_stamp[4]),
    .req_line   (req_line[4]),
    .req_frame  (req_frame[4]),
    .req_lost   (req_lost[4]),
    .grant      (grant[4]),
    .lnk_data   (lnk_data[4]),
    .lnk_valid  (lnk_valid[4]),
    .lnk_ready  (lnk_ready[4]),
    .cfg_req    (cfg_req[4]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[4]),
    .cfg_rdata  (cfg_rdata[4]),
    .cfg_event  (cfg_event[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  lsched_port u_port5 (
    .rx_clk     (rx_clk_port[5]),
    .rx_rst_n   (rx_rst_n5),
    .cam_data   (cam5_data),
    .cam_fv     (cam5_fv),
    .cam_lv     (cam5_lv),
    .clk_core   (clk_core),
    .core_rst_n (port_rst_n[5]),
    .req_valid  (req_valid[5]),
    .req_stamp  (req_stamp[5]),
    .req_line   (req_line[5]),
    .req_frame  (req_frame[5]),
    .req_lost   (req_lost[5]),
    .grant      (grant[5]),
    .lnk_data   (lnk_data[5]),
    .lnk_valid  (lnk_valid[5]),
    .lnk_ready  (lnk_ready[5]),
    .cfg_req    (cfg_req[5]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[5]),
    .cfg_rdata  (cfg_rdata[5]),
    .cfg_event  (cfg_event[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  lsched_port u_port6 (
    .rx_clk     (rx_clk_port[6]),
    .rx_rst_n   (rx_rst_n6),
    .cam_data   (cam6_data),
    .cam_fv     (cam6_fv),
    .cam_lv     (cam6_lv),
    .clk_core   (clk_core),
    .core_rst_n (port_rst_n[6]),
    .req_valid  (req_valid[6]),
    .req_stamp  (req_stamp[6]),
    .req_line   (req_line[6]),
    .req_frame  (req_frame[6]),
    .req_lost   (req_lost[6]),
    .grant      (grant[6]),
    .lnk_data   (lnk_data[6]),
    .lnk_valid  (lnk_valid[6]),
    .lnk_ready  (lnk_ready[6]),
    .cfg_req    (cfg_req[6]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[6]),
    .cfg_rdata  (cfg_rdata[6]),
    .cfg_event  (cfg_event[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  lsched_port u_port7 (
    .rx_clk     (rx_clk_port[7]),
    .rx_rst_n   (rx_rst_n7),
    .cam_data   (cam7_data),
    .cam_fv     (cam7_fv),
    .cam_lv     (cam7_lv),
    .clk_core   (clk_core),
    .core_rst_n (port_rst_n[7]),
    .req_valid  (req_valid[7]),
    .req_stamp  (req_stamp[7]),
    .req_line   (req_line[7]),
    .req_frame  (req_frame[7]),
    .req_lost   (req_lost[7]),
    .grant      (grant[7]),
    .lnk_data   (lnk_data[7]),
    .lnk_valid  (lnk_valid[7]),
    .lnk_ready  (lnk_ready[7]),
    .cfg_req    (cfg_req[7]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[7]),
    .cfg_rdata  (cfg_rdata[7]),
    .cfg_event  (cfg_event[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[19:16] = '0;

  // AHB SLAVE AND REGISTERS
  logic             bus_start;
  logic             bus_write;
  logic [15:0]      bus_addr;
  logic [31:0]      bus_wdata;
  logic             bus_done;
  logic [31:0]      bus_rdata;
  logic             irq_level;
  logic             run;
  logic [7:0][23:0] deadline;
  logic             cam_req;
  logic             cam_write;
  logic [2:0]       cam_camera;
  logic [2:0]       cam_index;
  logic [15:0]      cam_wdata;
  logic             cam_ack;
  logic [15:0]      cam_rdata;
  logic             port_req;
  logic             port_write;
  logic [2:0]       port_index;
  logic [7:0]       port_addr;
  logic [31:0]      port_wdata;
  logic             port_ack;
  logic [31:0]      port_rdata;
  logic [7:0]       frame_event;
  logic [7:0]       drop_event;
  logic             pipe_busy;
  logic             row_done;
  logic             link_error;

  top_ahb u_ahb (
    .hclk           (hclk_test),
    .hrst_n         (rst_ahb_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hready         (hready),
    .hwdata         (hwdata),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .irq            (irq),
    .core_rst_pin_n (core_rst_n),
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .bus_start      (bus_start),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_done       (bus_done),
    .bus_rdata      (bus_rdata),
    .irq_level      (irq_level)
  );

  top_regs u_regs (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .bus_start    (bus_start),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_done     (bus_done),
    .bus_rdata    (bus_rdata),
    .clk_b_in_use (clk_b_in_use),
    .pipe_busy    (pipe_busy),
    .row_done     (row_done),
    .link_error   (link_error),
    .frame_event  (frame_event),
    .drop_event   (drop_event),
    .irq_level    (irq_level),
    .run          (run),
    .deadline     (deadline),
    .cam_req      (cam_req),
    .cam_write    (cam_write),
    .cam_camera   (cam_camera),
    .cam_index    (cam_index),
    .cam_wdata    (cam_wdata),
    .cam_ack      (cam_ack),
    .cam_rdata    (cam_rdata),
    .port_req     (port_req),
    .port_write   (port_write),
    .port_index   (port_index),
    .port_addr    (port_addr),
    .port_wdata   (port_wdata),
    .port_ack     (port_ack),
    .port_rdata   (port_rdata)
  );

  top_cfg_bus u_cfg (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .access_req   (port_req),
    .access_write (port_write),
    .access_port  (port_index),
    .access_addr  (port_addr),
    .access_wdata (port_wdata),
    .access_ack   (port_ack),
    .access_rdata (port_rdata),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .cfg_event    (cfg_event),
    .frame_event  (frame_event),
    .drop_event   (drop_event)
  );

  // SCHEDULER, LINK AND CONTEXT
  logic         line_in;
  logic         context_ready;
  logic         request_valid;
  logic [2:0]   request_camera;
  logic [10:0]  request_line;
  logic [3:0]   request_frame;
  logic         request_lost;
  logic         request_taken;
  logic         word_valid;
  logic [127:0] word_data;
  logic         word_pop;

  top_scheduler u_sched (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .port_rst_n    (port_rst_n[0]),
    .req_valid     (req_valid),
    .req_stamp     (req_stamp),
    .req_line      (req_line),
    .req_frame     (req_frame),
    .req_lost      (req_lost),
    .grant         (grant),
    .run           (run),
    .deadline      (deadline),
    .line_in       (line_in),
    .context_ready (context_ready),
    .pass_request  (request_valid),
    .pass_camera   (request_camera),
    .pass_line     (request_line),
    .pass_frame    (request_frame),
    .pass_lost     (request_lost),
    .pass_taken    (request_taken)
  );

  top_link_rx u_link (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .lnk_valid  (lnk_valid),
    .lnk_data   (lnk_data),
    .lnk_ready  (lnk_ready),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_pop   (word_pop),
    .line_in    (line_in)
  );

  logic         pass_valid;
  logic         pass_ready;
  logic [2:0]   pass_camera;
  logic         pass_words;
  logic         pass_output;
  logic [1:0]   pass_above;
  logic [1:0]   pass_below;
  logic         pass_sof;
  logic         pass_row_odd;
  logic [1:0]   pass_bayer;
  logic [15:0]  pass_gain_r;
  logic [15:0]  pass_gain_g;
  logic [15:0]  pass_gain_b;
  logic [3:0]   pass_frame;
  logic [1:0]   pass_line_low;

  top_context u_context (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .ready          (context_ready),
    .request_valid  (request_valid),
    .request_camera (request_camera),
    .request_line   (request_line),
    .request_frame  (request_frame),
    .request_lost   (request_lost),
    .request_taken  (request_taken),
    .pass_valid     (pass_valid),
    .pass_ready     (pass_ready),
    .pass_camera    (pass_camera),
    .pass_words     (pass_words),
    .pass_output    (pass_output),
    .pass_above     (pass_above),
    .pass_below     (pass_below),
    .pass_sof       (pass_sof),
    .pass_row_odd   (pass_row_odd),
    .pass_bayer     (pass_bayer),
    .pass_gain_r    (pass_gain_r),
    .pass_gain_g    (pass_gain_g),
    .pass_gain_b    (pass_gain_b),
    .pass_frame     (pass_frame),
    .pass_line_low  (pass_line_low),
    .cam_req        (cam_req),
    .cam_write      (cam_write),
    .cam_camera     (cam_camera),
    .cam_index      (cam_index),
    .cam_wdata      (cam_wdata),
    .cam_ack        (cam_ack),
    .cam_rdata      (cam_rdata)
  );

  // PIPE
  top_pipe u_pipe (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_pop      (word_pop),
    .pass_valid    (pass_valid),
    .pass_ready    (pass_ready),
    .pass_camera   (pass_camera),
    .pass_words    (pass_words),
    .pass_output   (pass_output),
    .pass_above    (pass_above),
    .pass_below    (pass_below),
    .pass_sof      (pass_sof),
    .pass_row_odd  (pass_row_odd),
    .pass_bayer    (pass_bayer),
    .pass_gain_r   (pass_gain_r),
    .pass_gain_g   (pass_gain_g),
    .pass_gain_b   (pass_gain_b),
    .pass_frame    (pass_frame),
    .pass_line_low (pass_line_low),
    .pass_done     (),
    .row_done      (row_done),
    .link_error    (link_error),
    .busy          (pipe_busy),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready)
  );

endmodule
