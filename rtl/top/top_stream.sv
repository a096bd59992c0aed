// AXI4-Stream output with a skid buffer, so that tready only reaches registers.
module top_stream (
  input  logic         clk,
  input  logic         rst_n,
  output logic         advance,       // the pipe may move this cycle

  input  logic         in_valid,
  input  logic [95:0]  in_data,
  input  logic         in_last,
  input  logic [3:0]   in_user,
  output logic         row_done,
  output logic         busy,

  output logic         m_axis_tvalid,
  output logic [95:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [3:0]   m_axis_tuser,
  input  logic         m_axis_tready
);

  logic         skid_valid;
  logic [95:0]  skid_data;
  logic         skid_last;
  logic [3:0]   skid_user;
  logic         take;
  logic         output_free;

  // The pipe moves only while the skid register is empty, which is a register
  // output, so a stall from the sink takes effect one cycle late and the beat
  // caught in that cycle waits in the skid register.
  assign advance = !skid_valid;
  assign take = advance && in_valid;
  assign output_free = !m_axis_tvalid || m_axis_tready;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      row_done <= 1'b0;
    end else begin
      if (output_free) begin
        m_axis_tvalid <= skid_valid || take;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
      row_done <= take && in_last;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 4'd0;
    end else if (output_free && skid_valid) begin
      m_axis_tlast <= skid_last;
      m_axis_tuser <= skid_user;
    end else if (output_free && take) begin
      m_axis_tlast <= in_last;
      m_axis_tuser <= in_user;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && skid_valid) begin
      m_axis_tdata <= skid_data;
    end else if (output_free && take) begin
      m_axis_tdata <= in_data;
    end
  end

  // SKID REGISTER
  always_ff @(posedge clk) begin
    if (!output_free && take) begin
      skid_data <= in_data;
      skid_last <= in_last;
      skid_user <= in_user;
    end
  end

  assign busy = m_axis_tvalid || skid_valid;

endmodule
