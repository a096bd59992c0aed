module lsched_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import lsched_tb_pkg::*;

  // Everything happens at the falling edge: what is driven there is taken at the next rising edge, and what is seen
  // there is what the slave shows to that edge. The bench so adds no time steps of its own.

  task automatic idle();
    hsel = 0;
    htrans = 2'b00;
    haddr = '0;
    hwrite = 0;
  endtask

  task automatic address_phase(bit write, bit [15:0] address, bit [2:0] size);
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
  endtask

  // Called at a falling edge; returns at the falling edge after the rising edge that ends the transfer
  task automatic transfer(ahb_request request);
    int waits;
    bit error_first;
    request.rdata = '0;

    // address phase, taken at a rising edge with hready high
    address_phase(request.write, request.address, request.size);
    forever begin
      if (!hresetn) begin
        idle();
        request.response = RESP_ABORTED;
        return;
      end
      if (hreadyout) break;
      @(negedge hclk);
    end

    // data phase
    @(negedge hclk);
    idle();
    hwdata = request.wdata;
    error_first = 0;
    waits = 0;
    forever begin
      if (!hresetn) begin
        request.response = RESP_ABORTED;
        return;
      end
      if (hreadyout) begin
        if (hresp) begin
          request.response = RESP_ERROR;
          if (!error_first) report_error($sformatf("ERROR response to 0x%04h without its first cycle", request.address));
        end else begin
          request.response = RESP_OKAY;
          request.rdata = hrdata;
        end
        break;
      end
      if (hresp) error_first = 1;
      else if (error_first) report_error($sformatf("hresp fell during the ERROR response to 0x%04h", request.address));
      waits++;
      if (waits > 2000) begin
        request.response = RESP_TIMEOUT;
        report_error($sformatf("AHB transfer to 0x%04h did not end", request.address));
        return;
      end
      @(negedge hclk);
    end
    request.waits = waits;
    if (waits > ahb_wait_max && request.response == RESP_OKAY) ahb_wait_max = waits;
    @(negedge hclk);
  endtask

  // A write with hsel low: the slave must stay ready and take nothing
  task automatic unselected(ahb_request request);
    address_phase(request.write, request.address, request.size);
    hsel = 0;
    @(negedge hclk);
    idle();
    hwdata = request.wdata;
    repeat (3) begin
      if (hreadyout !== 1'b1) report_error("hreadyout low after a transfer with hsel low");
      @(negedge hclk);
    end
    request.response = RESP_OKAY;
  endtask

  // Pipelined transfers with address phases in the first and second cycle after hresetn rose
  task automatic first_cycles(ahb_request request);
    address_phase(1, request.address, 3'd2);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) report_error("the slave is not ready in the first cycle after hresetn");
    @(negedge hclk);
    hwdata = request.wdata;
    address_phase(0, REG_ID, 3'd2);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) report_error("a transfer in the first cycle after hresetn was not ignored");
    @(negedge hclk);
    idle();
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0)
      report_error($sformatf("a read in the second cycle after hresetn gave 0x%08h", hrdata));
    @(negedge hclk);
    request.response = RESP_OKAY;
  endtask

  initial begin
    ahb_request request;
    idle();
    hsize = 3'd2;
    hwdata = '0;
    forever begin
      @(negedge hclk);
      while (ahb_queue.size() > 0) begin
        request = ahb_queue.pop_front();
        case (request.kind)
          AHB_HSEL_LOW: unselected(request);
          AHB_FIRST_CYCLES: first_cycles(request);
          default: transfer(request);
        endcase
        request.done = 1;
        ->ahb_done;
        if (request.response == RESP_ABORTED) break;
      end
    end
  end

endmodule
