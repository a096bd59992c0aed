// Line requests: time base, a queue of complete lines and flushes, the lost flag and the grant.
module port_request (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        grant,
  input  logic        line_done,
  input  logic [10:0] done_line,
  input  logic [3:0]  done_frame,
  input  logic [23:0] done_stamp,
  input  logic        frame_done,
  input  logic [3:0]  ended_frame,
  input  logic        drop,
  input  logic [23:0] stop_cycles,
  input  logic        sending,
  output logic [23:0] time_base,
  output logic        start,            // a line request is granted in this cycle
  output logic        waiting,          // a line is waiting or being sent
  output logic        req_valid,
  output logic [23:0] req_stamp,
  output logic [10:0] req_line,
  output logic [3:0]  req_frame,
  output logic        req_lost
);

  localparam logic [10:0] FLUSH_LINE = 11'd2047;

  // TIME BASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_base <= '0;
    end else begin
      time_base <= time_base + 24'd1;
    end
  end

  // FLUSH TIMER
  // A frame end starts the timer and a completed line stops it. A frame end
  // that finds it still running makes the older frame's flush due at once.
  logic        timer_run;
  logic [23:0] timer_count;
  logic [3:0]  timer_frame;
  logic        expired;
  logic        flush_due;
  logic [3:0]  flush_frame;

  assign expired = timer_run & (timer_count >= stop_cycles);

  always_comb begin
    flush_due   = 1'b0;
    flush_frame = timer_frame;
    if (frame_done) begin
      flush_due = timer_run & ~line_done;
    end else if (!line_done) begin
      flush_due = expired;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_run   <= 1'b0;
      timer_count <= '0;
      timer_frame <= '0;
    end else if (frame_done) begin
      timer_run   <= stop_cycles != 24'd0;
      timer_count <= 24'd1;
      timer_frame <= ended_frame;
    end else if (line_done | expired | (stop_cycles == 24'd0)) begin
      timer_run <= 1'b0;
    end else if (timer_run) begin
      timer_count <= timer_count + 24'd1;
    end
  end

  // LOST FLAG
  // Drops are gathered until the next line completes, and each queue entry keeps
  // its own flag, so a drop behind a waiting line is reported with the line after
  // it. A flush shows the flag and leaves it for the next line.
  logic lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost <= 1'b0;
    end else if (line_done) begin
      lost <= drop;
    end else begin
      lost <= lost | drop;
    end
  end

  // QUEUE
  // Two entries are enough: a line completes only while at most one line is in
  // the ring ahead of it. A flush behind another flush is merged into it.
  logic [1:0]  queued;
  logic [40:0] slot [2];               // {lost, flush, line, frame, stamp}
  logic [40:0] incoming;
  logic        push;
  logic        pop;
  logic        last_is_flush;

  assign last_is_flush = (queued == 2'd2) ? slot[1][39] : ((queued == 2'd1) & slot[0][39]);

  always_comb begin
    if (line_done) begin
      incoming = {lost, 1'b0, done_line, done_frame, done_stamp};
      push     = queued != 2'd2;
    end else begin
      incoming = {lost | drop, 1'b1, FLUSH_LINE, flush_frame, time_base};
      push     = flush_due & (queued != 2'd2) & ~last_is_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued  <= '0;
      slot[0] <= '0;
      slot[1] <= '0;
    end else begin
      case ({push, pop})
        2'b10: begin
          slot[queued[0]] <= incoming;
          queued          <= queued + 2'd1;
        end
        2'b01: begin
          slot[0] <= slot[1];
          queued  <= queued - 2'd1;
        end
        2'b11: begin
          if (queued == 2'd1) begin
            slot[0] <= incoming;
          end else begin
            slot[0] <= slot[1];
            slot[1] <= incoming;
          end
        end
        default: ;
      endcase
    end
  end

  // REQUEST
  logic grant_pin;
  logic valid_before;
  logic flush;
  logic granted;

  assign granted = grant_pin & req_valid & valid_before;
  assign start   = granted & ~flush;
  assign pop     = ~req_valid & ~sending & (queued != 2'd0);
  assign waiting = (req_valid & ~flush) | sending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_pin    <= 1'b0;
      valid_before <= 1'b0;
      req_valid    <= 1'b0;
      req_stamp    <= '0;
      req_line     <= '0;
      req_frame    <= '0;
      req_lost     <= 1'b0;
      flush        <= 1'b0;
    end else begin
      grant_pin    <= grant;
      valid_before <= req_valid;
      if (pop) begin
        req_valid <= 1'b1;
        flush     <= slot[0][39];
        req_line  <= slot[0][38:28];
        req_frame <= slot[0][27:24];
        req_stamp <= slot[0][23:0];
        req_lost  <= slot[0][40];
      end else if (granted) begin
        req_valid <= 1'b0;
      end
    end
  end

endmodule
