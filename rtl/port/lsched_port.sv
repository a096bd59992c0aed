// Camera port partition: receiver, pixel path, histogram, line buffer, line request and link sender.
module lsched_port #(
  parameter int HIST_BINS = 71
) (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [47:0]  cam_data,
  input  logic         cam_fv,
  input  logic         cam_lv,
  input  logic         clk_core,
  input  logic         core_rst_n,
  output logic         req_valid,
  output logic [23:0]  req_stamp,
  output logic [10:0]  req_line,
  output logic [3:0]   req_frame,
  output logic         req_lost,
  input  logic         grant,
  output logic [127:0] lnk_data,
  output logic         lnk_valid,
  input  logic         lnk_ready,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_event,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // Scan chains are stitched in layout.
  assign scan_out = 2'b00;

  // RESETS
  // core_rst_n comes synchronized from the top and is registered once more here.
  // It also resets the receiver side through its own synchronizer. rx_rst_n is
  // synchronized on both clocks, so it also clears the FIFO read side and the
  // writer's partial line.
  logic core_rst_pin;
  logic core_reset_n;
  logic rx_keep_rst_n;
  logic rx_pin_rst_n;
  logic rx_reset_n;
  logic core_rx_rst_n;
  logic line_reset_n;

  always_ff @(posedge clk_core) begin
    core_rst_pin <= core_rst_n;
  end

  assign core_reset_n = core_rst_pin | test_mode;

  reset_sync #(.STAGES(2)) u_rx_keep_reset (
    .clk       (rx_clk),
    .arst_n    (core_rst_pin),
    .test_mode (test_mode),
    .rst_n     (rx_keep_rst_n)
  );

  reset_sync #(.STAGES(2)) u_rx_pin_reset (
    .clk       (rx_clk),
    .arst_n    (rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (rx_pin_rst_n)
  );

  reset_sync #(.STAGES(2)) u_core_rx_reset (
    .clk       (clk_core),
    .arst_n    (rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rx_rst_n)
  );

  assign rx_reset_n   = rx_keep_rst_n & rx_pin_rst_n;
  assign line_reset_n = core_reset_n & core_rx_rst_n;

  // RECEIVER SETTINGS
  logic [2:0]  rx_ctrl;
  logic [47:0] rx_black;
  logic [11:0] rx_threshold;

  // PIXEL PATH
  localparam int SIDE = 18;             // {eof, bad, eol, frame, line}

  logic            input_valid;
  logic            input_first;
  logic            input_odd;
  logic            input_sof;
  logic            input_eol;
  logic            input_bad;
  logic            input_eof;
  logic [10:0]     input_line;
  logic [3:0]      input_frame;
  logic [47:0]     input_data;
  logic [47:0]     frame_black;
  logic            frame_defect;
  logic [11:0]     frame_threshold;
  logic            frame_bypass;

  port_input u_input (
    .clk             (rx_clk),
    .rst_n           (rx_reset_n),
    .cam_data        (cam_data),
    .cam_fv          (cam_fv),
    .cam_lv          (cam_lv),
    .set_ctrl        (rx_ctrl),
    .set_black       (rx_black),
    .set_threshold   (rx_threshold),
    .out_valid       (input_valid),
    .out_first       (input_first),
    .out_odd         (input_odd),
    .out_sof         (input_sof),
    .out_eol         (input_eol),
    .out_bad         (input_bad),
    .out_eof         (input_eof),
    .out_line        (input_line),
    .out_frame       (input_frame),
    .out_data        (input_data),
    .frame_black     (frame_black),
    .frame_defect    (frame_defect),
    .frame_threshold (frame_threshold),
    .frame_bypass    (frame_bypass)
  );

  logic            black_valid;
  logic            black_first;
  logic            black_sof;
  logic [SIDE-1:0] black_side;
  logic [47:0]     black_data;

  port_black #(.SIDE(SIDE)) u_black (
    .clk       (rx_clk),
    .rst_n     (rx_reset_n),
    .in_valid  (input_valid),
    .in_first  (input_first),
    .in_sof    (input_sof),
    .in_odd    (input_odd),
    .in_side   ({input_eof, input_bad, input_eol, input_frame, input_line}),
    .in_data   (input_data),
    .black     (frame_black),
    .out_valid (black_valid),
    .out_first (black_first),
    .out_sof   (black_sof),
    .out_side  (black_side),
    .out_data  (black_data)
  );

  logic            defect_valid;
  logic            defect_first;
  logic            defect_sof;
  logic [SIDE-1:0] defect_side;
  logic [47:0]     defect_data;
  logic            defect_bypass;

  port_defect #(.SIDE(SIDE)) u_defect (
    .clk             (rx_clk),
    .rst_n           (rx_reset_n),
    .in_valid        (black_valid),
    .in_first        (black_first),
    .in_sof          (black_sof),
    .in_side         (black_side),
    .in_data         (black_data),
    .frame_defect    (frame_defect),
    .frame_threshold (frame_threshold),
    .frame_bypass    (frame_bypass),
    .out_valid       (defect_valid),
    .out_first       (defect_first),
    .out_sof         (defect_sof),
    .out_side        (defect_side),
    .out_data        (defect_data),
    .out_bypass      (defect_bypass)
  );

  logic            filter_valid;
  logic            filter_first;
  logic            filter_count;
  logic [SIDE-1:0] filter_side;
  logic [47:0]     filter_data;

  port_filter #(.SIDE(SIDE)) u_filter (
    .clk       (rx_clk),
    .rst_n     (rx_reset_n),
    .in_valid  (defect_valid),
    .in_first  (defect_first),
    .in_sof    (defect_sof),
    .in_side   (defect_side),
    .in_data   (defect_data),
    .in_bypass (defect_bypass),
    .out_valid (filter_valid),
    .out_first (filter_first),
    .out_count (filter_count),
    .out_side  (filter_side),
    .out_data  (filter_data)
  );

  logic        filter_eof;
  logic        filter_bad;
  logic        filter_eol;
  logic [3:0]  filter_frame;
  logic [10:0] filter_line;

  assign {filter_eof, filter_bad, filter_eol, filter_frame, filter_line} = filter_side;

  // FIFO ENTRIES
  // [55:54] type (0 pixels, 1 first pixels of a line, 2 end), [53:50] frame,
  // [49:48] line bits 1:0, [47:0] four pixels, or for an end: [0] line end,
  // [1] bad, [2] frame end, [14:4] line.
  logic        fifo_write;
  logic        fifo_full;
  logic [55:0] fifo_entry;
  logic        overrun;

  assign fifo_write = filter_valid | filter_eol | filter_eof;

  always_comb begin
    if (filter_valid) begin
      fifo_entry = {1'b0, filter_first, filter_frame, filter_line[1:0], filter_data};
    end else begin
      fifo_entry = {2'd2, filter_frame, filter_line[1:0], 33'd0, filter_line, 1'b0,
                    filter_eof, filter_bad | overrun | fifo_full, filter_eol};
    end
  end

  // A lost entry marks its line as bad. The reader takes one entry a cycle, so
  // this only happens when clk_core stops for longer than the FIFO covers.
  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      overrun <= 1'b0;
    end else if (fifo_write & fifo_full) begin
      overrun <= 1'b1;
    end else if (fifo_write & filter_valid & filter_first) begin
      overrun <= 1'b0;
    end
  end

  logic        entry_valid;
  logic [55:0] entry_data;

  port_fifo #(.WIDTH(56), .ADDR(3)) u_fifo (
    .wr_clk    (rx_clk),
    .wr_rst_n  (rx_reset_n),
    .test_mode (test_mode),
    .wr_en     (fifo_write),
    .wr_data   (fifo_entry),
    .wr_full   (fifo_full),
    .rd_clk    (clk_core),
    .rd_rst_n  (line_reset_n),
    .rd_valid  (entry_valid),
    .rd_data   (entry_data)
  );

  // HISTOGRAM
  logic        hist_start;
  logic [6:0]  hist_index;
  logic        hist_done;
  logic [21:0] hist_data;
  logic        hist_readable;
  logic [3:0]  hist_frame;
  logic        hist_event;

  port_hist #(.HIST_BINS(HIST_BINS)) u_hist (
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_reset_n),
    .rx_keep_rst_n   (rx_keep_rst_n),
    .test_mode       (test_mode),
    .in_count        (filter_count),
    .in_data         (filter_data),
    .in_eof          (filter_eof),
    .in_frame        (filter_frame),
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .read_start      (hist_start),
    .read_index      (hist_index),
    .read_done       (hist_done),
    .read_data       (hist_data),
    .readable        (hist_readable),
    .readable_frame  (hist_frame),
    .became_readable (hist_event)
  );

  // LINE WRITER
  logic [23:0]  time_base;
  logic [8:0]   read_address;
  logic         read_now;
  logic         write_now;
  logic [8:0]   complete_end;
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;
  logic         line_done;
  logic [10:0]  done_line;
  logic [3:0]   done_frame;
  logic [23:0]  done_stamp;
  logic         frame_done;
  logic [3:0]   ended_frame;
  logic         drop_full;
  logic         drop_bad;

  port_writer u_writer (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .line_rst_n   (line_reset_n),
    .test_mode    (test_mode),
    .entry_valid  (entry_valid),
    .entry_data   (entry_data),
    .time_base    (time_base),
    .read_address (read_address),
    .read_now     (read_now),
    .write_now    (write_now),
    .complete_end (complete_end),
    .ram_ce       (ram_ce),
    .ram_we       (ram_we),
    .ram_addr     (ram_addr),
    .ram_wdata    (ram_wdata),
    .line_done    (line_done),
    .done_line    (done_line),
    .done_frame   (done_frame),
    .done_stamp   (done_stamp),
    .frame_done   (frame_done),
    .ended_frame  (ended_frame),
    .drop_full    (drop_full),
    .drop_bad     (drop_bad)
  );

  sram_line u_line_ram (
    .clk   (clk_core),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // LINK SENDER
  logic start;
  logic sending;

  port_sender u_sender (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .lnk_ready    (lnk_ready),
    .start        (start),
    .complete_end (complete_end),
    .write_now    (write_now),
    .read_now     (read_now),
    .read_address (read_address),
    .ram_rdata    (ram_rdata),
    .lnk_data     (lnk_data),
    .lnk_valid    (lnk_valid),
    .busy         (sending)
  );

  // LINE REQUEST
  logic [23:0] stop_cycles;
  logic        waiting;

  port_request u_request (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .grant       (grant),
    .line_done   (line_done),
    .done_line   (done_line),
    .done_frame  (done_frame),
    .done_stamp  (done_stamp),
    .frame_done  (frame_done),
    .ended_frame (ended_frame),
    .drop        (drop_full | drop_bad),
    .stop_cycles (stop_cycles),
    .sending     (sending),
    .time_base   (time_base),
    .start       (start),
    .waiting     (waiting),
    .req_valid   (req_valid),
    .req_stamp   (req_stamp),
    .req_line    (req_line),
    .req_frame   (req_frame),
    .req_lost    (req_lost)
  );

  // REGISTERS
  port_regs #(.HIST_BINS(HIST_BINS)) u_regs (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .cfg_event     (cfg_event),
    .stop_cycles   (stop_cycles),
    .line_done     (line_done),
    .done_line     (done_line),
    .done_frame    (done_frame),
    .waiting       (waiting),
    .drop_full     (drop_full),
    .drop_bad      (drop_bad),
    .hist_start    (hist_start),
    .hist_index    (hist_index),
    .hist_done     (hist_done),
    .hist_data     (hist_data),
    .hist_readable (hist_readable),
    .hist_frame    (hist_frame),
    .hist_event    (hist_event),
    .rx_clk        (rx_clk),
    .rx_keep_rst_n (rx_keep_rst_n),
    .rx_ctrl       (rx_ctrl),
    .rx_black      (rx_black),
    .rx_threshold  (rx_threshold)
  );

endmodule
