// Black-level subtraction per Bayer phase, clamped at zero.
module port_black #(
  parameter int SIDE = 1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  input  logic            in_first,
  input  logic            in_sof,
  input  logic            in_odd,
  input  logic [SIDE-1:0] in_side,
  input  logic [47:0]     in_data,
  input  logic [47:0]     black,        // offsets of phases 3 to 0, 12 bits each
  output logic            out_valid,
  output logic            out_first,
  output logic            out_sof,
  output logic [SIDE-1:0] out_side,
  output logic [47:0]     out_data
);

  logic [11:0] offset_even;
  logic [11:0] offset_odd;
  logic [47:0] corrected;

  assign offset_even = in_odd ? black[35:24] : black[11:0];
  assign offset_odd  = in_odd ? black[47:36] : black[23:12];

  // PER PIXEL
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [11:0] raw;
      logic [11:0] offset;
      raw    = in_data[12*i +: 12];
      offset = (i % 2 == 0) ? offset_even : offset_odd;
      corrected[12*i +: 12] = (raw > offset) ? raw - offset : 12'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_sof   <= 1'b0;
      out_side  <= '0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_first;
      out_sof   <= in_sof;
      out_side  <= in_side;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= corrected;
  end

endmodule
