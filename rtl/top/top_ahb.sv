// AHB-Lite slave on hclk with a four-phase request and acknowledge crossing into clk_core.
module top_ahb (
  // AHB side
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  input  logic        core_rst_pin_n,  // raw core reset, for the AHB side's view of the core
  // core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        bus_start,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,
  input  logic        irq_level
);

  localparam logic [2:0] HSIZE_WORD = 3'b010;

  // CROSSING SIGNALS
  logic        request;           // hclk, level
  logic        request_core;
  logic        active;            // clk_core, from capture until the acknowledge falls
  logic        acknowledge;       // clk_core, level
  logic        active_ahb;
  logic        acknowledge_ahb;
  logic        core_up;
  logic        access_write;      // hclk, held while request is high
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] response_data;     // clk_core, held while acknowledge is high

  // These synchronizers are not cleared by hresetn, so after an AHB reset the
  // slave sees at once whether the core side is still finishing an access.
  sync_bit #(.STAGES(2)) u_active_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (active),
    .q     (active_ahb)
  );

  sync_bit #(.STAGES(2)) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_ahb)
  );

  sync_bit #(.STAGES(2)) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_pin_n),
    .q     (core_up)
  );

  sync_bit #(.STAGES(2)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_core)
  );

  sync_bit #(.STAGES(2)) u_irq_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (irq_level),
    .q     (irq)
  );

  // AHB SIDE
  typedef enum logic [2:0] {
    AHB_IDLE,
    AHB_DATA,
    AHB_HOLD,
    AHB_WAIT,
    AHB_ERROR,
    AHB_ERROR_END
  } ahb_state_t;

  ahb_state_t ahb_state;
  logic       transfer;
  logic       accept;

  assign transfer = hsel && hready && htrans[1];
  assign accept   = ahb_state == AHB_IDLE || ahb_state == AHB_ERROR_END;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ahb_state <= AHB_IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= '0;
      request   <= 1'b0;
    end else begin
      case (ahb_state)
        AHB_DATA: begin
          ahb_state <= AHB_HOLD;
        end
        AHB_HOLD: begin
          if (!core_up) begin
            ahb_state <= AHB_ERROR;
            hresp     <= 1'b1;
          end else if (!active_ahb && !acknowledge_ahb) begin
            ahb_state <= AHB_WAIT;
            request   <= 1'b1;
          end
        end
        AHB_WAIT: begin
          if (acknowledge_ahb) begin
            ahb_state <= AHB_IDLE;
            hreadyout <= 1'b1;
            hrdata    <= access_write ? 32'd0 : response_data;
            request   <= 1'b0;
          end else if (!core_up) begin
            ahb_state <= AHB_ERROR;
            hresp     <= 1'b1;
            request   <= 1'b0;
          end
        end
        AHB_ERROR: begin
          ahb_state <= AHB_ERROR_END;
          hreadyout <= 1'b1;
        end
        default: begin
          if (transfer && (hsize != HSIZE_WORD || !core_up)) begin
            ahb_state <= AHB_ERROR;
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else if (transfer) begin
            ahb_state <= AHB_DATA;
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
          end else begin
            ahb_state <= AHB_IDLE;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
          end
        end
      endcase
    end
  end

  // The access fields have no reset, so an AHB reset never changes them
  // under a request that the core side may still be taking.
  always_ff @(posedge hclk) begin
    if (accept && transfer) begin
      access_write <= hwrite;
      access_addr  <= haddr;
    end
    if (ahb_state == AHB_DATA) begin
      access_wdata <= hwdata;
    end
  end

  // CORE SIDE
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_DONE,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state  <= CORE_IDLE;
      bus_start   <= 1'b0;
      active      <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      bus_start <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_core) begin
            core_state <= CORE_BUSY;
            bus_start  <= 1'b1;
            active     <= 1'b1;
          end
        end
        CORE_BUSY: begin
          if (bus_done) begin
            core_state <= CORE_DONE;
          end
        end
        CORE_DONE: begin
          core_state  <= CORE_ACK;
          acknowledge <= 1'b1;
        end
        default: begin
          if (!request_core) begin
            core_state  <= CORE_IDLE;
            active      <= 1'b0;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && request_core) begin
      bus_write <= access_write;
      bus_addr  <= access_addr;
      bus_wdata <= access_wdata;
    end
    if (core_state == CORE_BUSY && bus_done) begin
      response_data <= bus_rdata;
    end
  end

endmodule
