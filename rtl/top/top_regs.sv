// Global and deadline registers, and the decode of the camera and port spaces.
module top_regs (
  input  logic             clk,
  input  logic             rst_n,
  // register bus from the AHB crossing
  input  logic             bus_start,
  input  logic             bus_write,
  input  logic [15:0]      bus_addr,
  input  logic [31:0]      bus_wdata,
  output logic             bus_done,
  output logic [31:0]      bus_rdata,
  // status and events
  input  logic             clk_b_in_use,
  input  logic             pipe_busy,
  input  logic             row_done,
  input  logic             link_error,
  input  logic [7:0]       frame_event,
  input  logic [7:0]       drop_event,
  output logic             irq_level,
  // settings
  output logic             run,
  output logic [7:0][23:0] deadline,
  // camera space, kept in the context SRAM
  output logic             cam_req,
  output logic             cam_write,
  output logic [2:0]       cam_camera,
  output logic [2:0]       cam_index,
  output logic [15:0]      cam_wdata,
  input  logic             cam_ack,
  input  logic [15:0]      cam_rdata,
  // port space
  output logic             port_req,
  output logic             port_write,
  output logic [2:0]       port_index,
  output logic [7:0]       port_addr,
  output logic [31:0]      port_wdata,
  input  logic             port_ack,
  input  logic [31:0]      port_rdata
);

  localparam logic [31:0] ID_VALUE         = 32'h4C53_0100;
  localparam logic [23:0] DEADLINE_DEFAULT = 24'h00_2000;

  localparam logic [5:0] WORD_ID         = 6'h00;
  localparam logic [5:0] WORD_CTRL       = 6'h01;
  localparam logic [5:0] WORD_STATUS     = 6'h02;
  localparam logic [5:0] WORD_IRQ_STATUS = 6'h03;
  localparam logic [5:0] WORD_IRQ_ENABLE = 6'h04;
  localparam logic [5:0] WORD_ROWS       = 6'h05;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    LOCAL,
    CAMERA,
    PORT
  } state_t;

  state_t state;

  // DECODE
  logic is_global;
  logic is_deadline;
  logic is_camera;
  logic is_port;

  always_ff @(posedge clk) begin
    if (bus_start) begin
      is_global   <= bus_addr[15:8] == 8'h00;
      is_deadline <= bus_addr[15:8] == 8'h01 && bus_addr[4:2] == 3'd0;
      is_camera   <= bus_addr[15:8] == 8'h01 && bus_addr[4:2] != 3'd0 && bus_addr[4:2] != 3'd7;
      is_port     <= bus_addr[15:14] == 2'b00 && (bus_addr[13] ^ bus_addr[12]);
    end
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    state <= bus_start ? DECODE : IDLE;
        DECODE:  state <= is_camera ? CAMERA : is_port ? PORT : LOCAL;
        LOCAL:   state <= IDLE;
        CAMERA:  state <= cam_ack ? IDLE : CAMERA;
        PORT:    state <= port_ack ? IDLE : PORT;
        default: state <= IDLE;
      endcase
    end
  end

  logic local_write;

  assign local_write = state == LOCAL && bus_write;

  // GLOBAL REGISTERS
  logic [16:0] irq_status;
  logic [16:0] irq_enable;
  logic [31:0] rows;
  logic [16:0] irq_clear;
  logic [16:0] irq_set;

  assign irq_set   = {link_error, drop_event, frame_event};
  assign irq_clear = local_write && is_global && bus_addr[7:2] == WORD_IRQ_STATUS ?
                     bus_wdata[16:0] : 17'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run        <= 1'b0;
      irq_status <= '0;
      irq_enable <= '0;
      rows       <= '0;
      irq_level  <= 1'b0;
    end else begin
      if (local_write && is_global && bus_addr[7:2] == WORD_CTRL) begin
        run <= bus_wdata[0];
      end
      if (local_write && is_global && bus_addr[7:2] == WORD_IRQ_ENABLE) begin
        irq_enable <= bus_wdata[16:0];
      end
      // An event in the cycle of a clearing write stays set.
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      rows       <= rows + {31'd0, row_done};
      irq_level  <= |(irq_status & irq_enable);
    end
  end

  // DEADLINE REGISTERS
  for (genvar k = 0; k < 8; k++) begin : g_deadline
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        deadline[k] <= DEADLINE_DEFAULT;
      end else if (local_write && is_deadline && bus_addr[7:5] == 3'(k)) begin
        deadline[k] <= bus_wdata[23:0];
      end
    end
  end

  // READ DATA
  logic [31:0] global_value;

  always_comb begin
    case (bus_addr[7:2])
      WORD_ID:         global_value = ID_VALUE;
      WORD_CTRL:       global_value = {31'd0, run};
      WORD_STATUS:     global_value = {30'd0, pipe_busy, clk_b_in_use};
      WORD_IRQ_STATUS: global_value = {15'd0, irq_status};
      WORD_IRQ_ENABLE: global_value = {15'd0, irq_enable};
      WORD_ROWS:       global_value = rows;
      default:         global_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_done  <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_done <= state == LOCAL ||
                  (state == CAMERA && cam_ack) ||
                  (state == PORT && port_ack);
      if (state == LOCAL) begin
        bus_rdata <= bus_write ? 32'd0 :
                     is_global ? global_value :
                     is_deadline ? {8'd0, deadline[bus_addr[7:5]]} : 32'd0;
      end else if (state == CAMERA && cam_ack) begin
        bus_rdata <= bus_write ? 32'd0 : {16'd0, cam_rdata};
      end else if (state == PORT && port_ack) begin
        bus_rdata <= bus_write ? 32'd0 : port_rdata;
      end
    end
  end

  // CAMERA AND PORT REQUESTS
  assign cam_req    = state == DECODE && is_camera;
  assign cam_write  = bus_write;
  assign cam_camera = bus_addr[7:5];
  assign cam_index  = bus_addr[4:2];
  assign cam_wdata  = bus_wdata[15:0];

  assign port_req   = state == DECODE && is_port;
  assign port_write = bus_write;
  assign port_index = {bus_addr[13], bus_addr[11:10]};
  assign port_addr  = bus_addr[9:2];
  assign port_wdata = bus_wdata;

endmodule
