// Pipelined configuration bus to the eight ports and their events back.
module top_cfg_bus (
  input  logic             clk,
  input  logic             rst_n,
  // access from the register decode
  input  logic             access_req,
  input  logic             access_write,
  input  logic [2:0]       access_port,
  input  logic [7:0]       access_addr,
  input  logic [31:0]      access_wdata,
  output logic             access_ack,
  output logic [31:0]      access_rdata,
  // port pins
  output logic [7:0]       cfg_req,
  output logic             cfg_write,
  output logic [7:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [7:0]       cfg_ack,
  input  logic [7:0][31:0] cfg_rdata,
  input  logic [7:0][1:0]  cfg_event,
  // events
  output logic [7:0]       frame_event,
  output logic [7:0]       drop_event
);

  // Same placement as the link chain: ports 0, 1, 6 and 7 are far.
  localparam logic [7:0] FAR_PORT = 8'b1100_0011;

  // OUTBOUND
  // One register at the decode and one in the channel, for every port alike.
  logic [7:0]  req_s1;
  logic        write_s1;
  logic [7:0]  addr_s1;
  logic [31:0] wdata_s1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_s1  <= '0;
      cfg_req <= '0;
    end else begin
      req_s1  <= access_req ? 8'd1 << access_port : 8'd0;
      cfg_req <= req_s1;
    end
  end

  always_ff @(posedge clk) begin
    if (access_req) begin
      write_s1 <= access_write;
      addr_s1  <= access_addr;
      wdata_s1 <= access_wdata;
    end
    cfg_write <= write_s1;
    cfg_addr  <= addr_s1;
    cfg_wdata <= wdata_s1;
  end

  // RETURN CHAIN
  // Far pairs, near pairs with the far result, then the corner.
  logic        left_far_ack;
  logic [31:0] left_far_data;
  logic        right_far_ack;
  logic [31:0] right_far_data;
  logic        left_near_ack;
  logic [31:0] left_near_data;
  logic        right_near_ack;
  logic [31:0] right_near_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_far_ack   <= 1'b0;
      right_far_ack  <= 1'b0;
      left_near_ack  <= 1'b0;
      right_near_ack <= 1'b0;
      access_ack     <= 1'b0;
    end else begin
      left_far_ack   <= cfg_ack[0] | cfg_ack[1];
      right_far_ack  <= cfg_ack[6] | cfg_ack[7];
      left_near_ack  <= left_far_ack | cfg_ack[2] | cfg_ack[3];
      right_near_ack <= right_far_ack | cfg_ack[4] | cfg_ack[5];
      access_ack     <= left_near_ack | right_near_ack;
    end
  end

  always_ff @(posedge clk) begin
    left_far_data   <= (cfg_rdata[0] & {32{cfg_ack[0]}}) |
                       (cfg_rdata[1] & {32{cfg_ack[1]}});
    right_far_data  <= (cfg_rdata[6] & {32{cfg_ack[6]}}) |
                       (cfg_rdata[7] & {32{cfg_ack[7]}});
    left_near_data  <= left_far_data |
                       (cfg_rdata[2] & {32{cfg_ack[2]}}) |
                       (cfg_rdata[3] & {32{cfg_ack[3]}});
    right_near_data <= right_far_data |
                       (cfg_rdata[4] & {32{cfg_ack[4]}}) |
                       (cfg_rdata[5] & {32{cfg_ack[5]}});
    access_rdata    <= left_near_data | right_near_data;
  end

  // EVENTS
  for (genvar k = 0; k < 8; k++) begin : g_event
    logic [1:0] event_c;

    if (FAR_PORT[k]) begin : g_channel
      logic [1:0] event_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          event_q <= '0;
        end else begin
          event_q <= cfg_event[k];
        end
      end

      assign event_c = event_q;
    end else begin : g_direct
      assign event_c = cfg_event[k];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frame_event[k] <= 1'b0;
        drop_event[k]  <= 1'b0;
      end else begin
        frame_event[k] <= event_c[0];
        drop_event[k]  <= event_c[1];
      end
    end
  end

endmodule
