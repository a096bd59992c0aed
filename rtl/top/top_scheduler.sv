// Earliest-deadline scheduler that grants one port line at a time.
module top_scheduler (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,     // core reset as it leaves for the ports
  // port requests and grants
  input  logic [7:0]       req_valid,
  input  logic [7:0][23:0] req_stamp,
  input  logic [7:0][10:0] req_line,
  input  logic [7:0][3:0]  req_frame,
  input  logic [7:0]       req_lost,
  output logic [7:0]       grant,
  // settings
  input  logic             run,
  input  logic [7:0][23:0] deadline,
  // receive FIFO and context
  input  logic             line_in,        // last word of the current line is in the FIFO
  input  logic             context_ready,
  output logic             pass_request,
  output logic [2:0]       pass_camera,
  output logic [10:0]      pass_line,
  output logic [3:0]       pass_frame,
  output logic             pass_lost,
  input  logic             pass_taken
);

  localparam logic [10:0] FLUSH_LINE = 11'd2047;

  // Ports 0, 1, 6 and 7 lie more than 150 um from the scheduler and get a
  // channel register ahead of the common one.
  localparam logic [7:0] FAR_PORT = 8'b1100_0011;

  // Cycles after a grant until the tree output has seen the new mask
  // (the mask register, the slack stage and three tree levels).
  localparam logic [2:0] HOLDOFF = 3'd4;

  // REQUEST REGISTERS
  logic [7:0]       valid_r;
  logic [7:0][23:0] stamp_r;
  logic [7:0][10:0] line_r;
  logic [7:0][3:0]  frame_r;
  logic [7:0]       lost_r;

  for (genvar k = 0; k < 8; k++) begin : g_request
    logic        valid_c;
    logic [23:0] stamp_c;
    logic [10:0] line_c;
    logic [3:0]  frame_c;
    logic        lost_c;

    if (FAR_PORT[k]) begin : g_channel
      logic        valid_q;
      logic [23:0] stamp_q;
      logic [10:0] line_q;
      logic [3:0]  frame_q;
      logic        lost_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= req_valid[k];
        end
      end

      always_ff @(posedge clk) begin
        stamp_q <= req_stamp[k];
        line_q  <= req_line[k];
        frame_q <= req_frame[k];
        lost_q  <= req_lost[k];
      end

      assign valid_c = valid_q;
      assign stamp_c = stamp_q;
      assign line_c  = line_q;
      assign frame_c = frame_q;
      assign lost_c  = lost_q;
    end else begin : g_direct
      assign valid_c = req_valid[k];
      assign stamp_c = req_stamp[k];
      assign line_c  = req_line[k];
      assign frame_c = req_frame[k];
      assign lost_c  = req_lost[k];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_r[k] <= 1'b0;
      end else begin
        valid_r[k] <= valid_c;
      end
    end

    always_ff @(posedge clk) begin
      stamp_r[k] <= stamp_c;
      line_r[k]  <= line_c;
      frame_r[k] <= frame_c;
      lost_r[k]  <= lost_c;
    end
  end

  // TIME BASE
  // The port registers its core_rst_n pin once and counts from there, so the
  // same register here keeps this count equal to the ports' time bases.
  logic        time_rst_q;
  logic [23:0] now;

  always_ff @(posedge clk) begin
    time_rst_q <= port_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!time_rst_q) begin
      now <= '0;
    end else begin
      now <= now + 24'd1;
    end
  end

  // SLACK
  // One stage takes stamp + DEADLINE - now, a carry-save add ahead of one
  // 24-bit adder.
  logic [7:0]       mask;
  logic [7:0]       valid_s;
  logic [7:0][23:0] slack_s;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s <= '0;
    end else begin
      valid_s <= valid_r & ~mask;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_slack
    always_ff @(posedge clk) begin
      slack_s[k] <= stamp_r[k] + deadline[k] - now;
    end
  end

  // EARLIEST-DEADLINE TREE
  // Each level keeps the lower-numbered side on equal slack.
  logic [3:0]       valid_l1;
  logic [3:0]       index_l1;
  logic [3:0][23:0] slack_l1;
  logic [1:0]       valid_l2;
  logic [1:0][1:0]  index_l2;
  logic [1:0][23:0] slack_l2;
  logic             valid_l3;
  logic [2:0]       index_l3;

  for (genvar i = 0; i < 4; i++) begin : g_level1
    logic take_low;

    assign take_low = valid_s[2*i] &
                      (!valid_s[2*i+1] || $signed(slack_s[2*i]) <= $signed(slack_s[2*i+1]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_l1[i] <= 1'b0;
      end else begin
        valid_l1[i] <= valid_s[2*i] | valid_s[2*i+1];
      end
    end

    always_ff @(posedge clk) begin
      index_l1[i] <= !take_low;
      slack_l1[i] <= take_low ? slack_s[2*i] : slack_s[2*i+1];
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_level2
    logic take_low;

    assign take_low = valid_l1[2*i] &
                      (!valid_l1[2*i+1] || $signed(slack_l1[2*i]) <= $signed(slack_l1[2*i+1]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_l2[i] <= 1'b0;
      end else begin
        valid_l2[i] <= valid_l1[2*i] | valid_l1[2*i+1];
      end
    end

    always_ff @(posedge clk) begin
      index_l2[i] <= take_low ? {1'b0, index_l1[2*i]} : {1'b1, index_l1[2*i+1]};
      slack_l2[i] <= take_low ? slack_l1[2*i] : slack_l1[2*i+1];
    end
  end

  logic take_low_l3;

  assign take_low_l3 = valid_l2[0] &
                       (!valid_l2[1] || $signed(slack_l2[0]) <= $signed(slack_l2[1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_l3 <= 1'b0;
    end else begin
      valid_l3 <= valid_l2[0] | valid_l2[1];
    end
  end

  always_ff @(posedge clk) begin
    index_l3 <= take_low_l3 ? {1'b0, index_l2[0]} : {1'b1, index_l2[1]};
  end

  // DECISION
  logic       line_open;
  logic [2:0] holdoff;
  logic       decide;
  logic [7:0] winner;

  assign winner = 8'd1 << index_l3;

  assign decide = run &&
                  context_ready &&
                  !pass_request &&
                  holdoff == 3'd0 &&
                  (!line_open || line_in) &&
                  valid_l3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_open    <= 1'b0;
      holdoff      <= '0;
      pass_request <= 1'b0;
    end else begin
      if (decide) begin
        line_open <= line_r[index_l3] != FLUSH_LINE;
      end else if (line_in) begin
        line_open <= 1'b0;
      end

      if (decide) begin
        holdoff <= HOLDOFF;
      end else if (holdoff != 3'd0) begin
        holdoff <= holdoff - 3'd1;
      end

      if (decide) begin
        pass_request <= 1'b1;
      end else if (pass_taken) begin
        pass_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      pass_camera <= index_l3;
      pass_line   <= line_r[index_l3];
      pass_frame  <= frame_r[index_l3];
      pass_lost   <= lost_r[index_l3];
    end
  end

  // GRANT MASK
  // A granted port stays out of the tree until its request is seen low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else begin
      mask <= (mask & valid_r) | (decide ? winner : 8'd0);
    end
  end

  // GRANT PIPELINE
  logic [7:0] grant_s1;
  logic [7:0] grant_s2;
  logic [7:0] grant_s3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_s1 <= '0;
      grant_s2 <= '0;
      grant_s3 <= '0;
    end else begin
      grant_s1 <= decide ? winner : 8'd0;
      grant_s2 <= grant_s1;
      grant_s3 <= grant_s2;
    end
  end

  assign grant = grant_s3;

endmodule
