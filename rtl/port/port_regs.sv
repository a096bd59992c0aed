// Port registers on the configuration bus, and the crossing of the receiver settings into rx_clk.
module port_regs #(
  parameter int HIST_BINS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  // configuration bus
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_event,
  // core-side state
  output logic [23:0] stop_cycles,
  input  logic        line_done,
  input  logic [10:0] done_line,
  input  logic [3:0]  done_frame,
  input  logic        waiting,
  input  logic        drop_full,
  input  logic        drop_bad,
  output logic        hist_start,
  output logic [6:0]  hist_index,
  input  logic        hist_done,
  input  logic [21:0] hist_data,
  input  logic        hist_readable,
  input  logic [3:0]  hist_frame,
  input  logic        hist_event,
  // receiver side
  input  logic        rx_clk,
  input  logic        rx_keep_rst_n,
  output logic [2:0]  rx_ctrl,
  output logic [47:0] rx_black,
  output logic [11:0] rx_threshold
);

  localparam logic [7:0] ADDR_CTRL      = 8'h00;
  localparam logic [7:0] ADDR_BLACK_0   = 8'h01;
  localparam logic [7:0] ADDR_BLACK_1   = 8'h02;
  localparam logic [7:0] ADDR_DEFECT    = 8'h03;
  localparam logic [7:0] ADDR_STOP      = 8'h04;
  localparam logic [7:0] ADDR_STATUS    = 8'h05;
  localparam logic [7:0] ADDR_DROPS     = 8'h06;
  localparam logic [7:0] ADDR_HIST_INFO = 8'h07;

  // PIN REGISTERS
  logic        req_pin;
  logic        write_pin;
  logic [7:0]  addr_pin;
  logic [31:0] wdata_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_pin <= cfg_write;
    addr_pin  <= cfg_addr;
    wdata_pin <= cfg_wdata;
  end

  // REGISTERS
  logic [2:0]  ctrl;
  logic [23:0] black_0;                // phase 1, phase 0
  logic [23:0] black_1;                // phase 3, phase 2
  logic [11:0] threshold;
  logic        settle;                 // a receiver write waits for its copy
  logic        hist_wait;
  logic        accept;
  logic        receiver_write;

  assign accept         = req_pin & ~settle & ~hist_wait;
  assign receiver_write = accept & write_pin & (addr_pin[7:2] == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl        <= '0;
      black_0     <= '0;
      black_1     <= '0;
      threshold   <= 12'hFFF;
      stop_cycles <= 24'h010000;
    end else if (accept & write_pin) begin
      case (addr_pin)
        ADDR_CTRL:    ctrl        <= wdata_pin[2:0];
        ADDR_BLACK_0: black_0     <= {wdata_pin[27:16], wdata_pin[11:0]};
        ADDR_BLACK_1: black_1     <= {wdata_pin[27:16], wdata_pin[11:0]};
        ADDR_DEFECT:  threshold   <= wdata_pin[11:0];
        ADDR_STOP:    stop_cycles <= wdata_pin[23:0];
        default: ;
      endcase
    end
  end

  // STATUS AND COUNTERS
  logic [3:0]  last_frame;
  logic [10:0] last_line;
  logic [15:0] drops_full;
  logic [15:0] drops_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_frame <= '0;
      last_line  <= '0;
      drops_full <= '0;
      drops_bad  <= '0;
      cfg_event  <= '0;
    end else begin
      if (line_done) begin
        last_frame <= done_frame;
        last_line  <= done_line;
      end
      if (drop_full) begin
        drops_full <= drops_full + 16'd1;
      end
      if (drop_bad) begin
        drops_bad <= drops_bad + 16'd1;
      end
      cfg_event <= {drop_full | drop_bad, hist_event};
    end
  end

  // SETTINGS CROSSING
  // A change is copied into held transfer registers and announced by a toggle.
  // The receiver takes the copy when the toggle arrives and answers with its
  // own toggle. A write of a receiver setting ends only once its copy is taken.
  logic [62:0] transfer;
  logic        transfer_toggle;
  logic        answer_toggle;
  logic        answer_synced;
  logic        dirty;
  logic        idle;
  logic        launch;

  assign idle   = transfer_toggle == answer_synced;
  assign launch = idle & dirty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer        <= {12'hFFF, 48'd0, 3'd0};
      transfer_toggle <= 1'b0;
      dirty           <= 1'b0;
    end else begin
      if (launch) begin
        transfer        <= {threshold, black_1, black_0, ctrl};
        transfer_toggle <= ~transfer_toggle;
      end
      dirty <= receiver_write | (dirty & ~launch);
    end
  end

  sync_bit #(.STAGES(2)) u_sync_answer (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (answer_toggle),
    .q     (answer_synced)
  );

  logic transfer_synced;

  sync_bit #(.STAGES(2)) u_sync_transfer (
    .clk   (rx_clk),
    .rst_n (rx_keep_rst_n),
    .d     (transfer_toggle),
    .q     (transfer_synced)
  );

  always_ff @(posedge rx_clk) begin
    if (!rx_keep_rst_n) begin
      answer_toggle <= 1'b0;
      rx_ctrl       <= '0;
      rx_black      <= '0;
      rx_threshold  <= 12'hFFF;
    end else if (transfer_synced != answer_toggle) begin
      answer_toggle <= transfer_synced;
      rx_ctrl       <= transfer[2:0];
      rx_black      <= transfer[50:3];
      rx_threshold  <= transfer[62:51];
    end
  end

  // ACCESS
  // One access at a time: a request that arrives while one is still open is
  // ignored.
  logic [31:0] read_value;

  always_comb begin
    case (addr_pin)
      ADDR_CTRL:      read_value = {29'd0, ctrl};
      ADDR_BLACK_0:   read_value = {4'd0, black_0[23:12], 4'd0, black_0[11:0]};
      ADDR_BLACK_1:   read_value = {4'd0, black_1[23:12], 4'd0, black_1[11:0]};
      ADDR_DEFECT:    read_value = {20'd0, threshold};
      ADDR_STOP:      read_value = {8'd0, stop_cycles};
      ADDR_STATUS:    read_value = {15'd0, waiting, 1'b0, last_line, last_frame};
      ADDR_DROPS:     read_value = {drops_bad, drops_full};
      ADDR_HIST_INFO: read_value = {15'd0, hist_readable, 4'd0, hist_frame, 8'(HIST_BINS)};
      default:        read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle     <= 1'b0;
      hist_wait  <= 1'b0;
      hist_start <= 1'b0;
      hist_index <= '0;
      cfg_ack    <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      hist_start <= 1'b0;
      cfg_ack    <= 1'b0;
      cfg_rdata  <= '0;
      if (accept) begin
        if (write_pin) begin
          if (addr_pin[7:2] == 6'd0) begin
            settle <= 1'b1;
          end else begin
            cfg_ack <= 1'b1;
          end
        end else if (addr_pin[7]) begin
          hist_start <= 1'b1;
          hist_index <= addr_pin[6:0];
          hist_wait  <= 1'b1;
        end else begin
          cfg_ack   <= 1'b1;
          cfg_rdata <= read_value;
        end
      end else if (settle) begin
        if (idle & ~dirty) begin
          settle  <= 1'b0;
          cfg_ack <= 1'b1;
        end
      end else if (hist_wait) begin
        if (hist_done) begin
          hist_wait <= 1'b0;
          cfg_ack   <= 1'b1;
          cfg_rdata <= {10'd0, hist_data};
        end
      end
    end
  end

endmodule
