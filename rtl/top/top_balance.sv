// White balance of two RGB pixels with 8.8 gains, rounded and saturated at 65535.
module top_balance (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              advance,

  input  logic              in_valid,
  input  logic              in_first,
  input  logic              in_last,
  input  logic              in_toggle,
  input  logic [1:0][11:0]  in_red,
  input  logic [1:0][11:0]  in_green,
  input  logic [1:0][11:0]  in_blue,
  input  logic [15:0]       gain_r,
  input  logic [15:0]       gain_g,
  input  logic [15:0]       gain_b,

  output logic              out_valid,
  output logic              out_first,
  output logic              out_last,
  output logic              out_toggle,
  output logic [95:0]       out_data,
  output logic              busy
);

  // components in stream order: R, G, B of the even pixel, then of the odd pixel
  logic [5:0][11:0]  colour;
  logic [5:0][15:0]  gain;

  // stage 1: products by the low and the high gain byte
  logic              product_valid;
  logic              product_first;
  logic              product_last;
  logic              product_toggle;
  logic [5:0][19:0]  product_low;
  logic [5:0][19:0]  product_high;

  // stage 2: rounded sum
  // verilator lint_off UNUSEDSIGNAL
  logic [5:0][27:0]  total;
  // verilator lint_on UNUSEDSIGNAL
  logic [5:0][15:0]  scaled;

  assign colour = {in_blue[1], in_green[1], in_red[1], in_blue[0], in_green[0], in_red[0]};
  assign gain = {gain_b, gain_g, gain_r, gain_b, gain_g, gain_r};

  // FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_toggle <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_toggle <= 1'b0;
    end else if (advance) begin
      product_valid <= in_valid;
      product_first <= in_first;
      product_last <= in_last;
      product_toggle <= in_toggle;
      out_valid <= product_valid;
      out_first <= product_first;
      out_last <= product_last;
      out_toggle <= product_toggle;
    end
  end

  // PRODUCTS
  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      for (int c = 0; c < 6; c++) begin
        product_low[c] <= {8'd0, colour[c]} * {12'd0, gain[c][7:0]};
        product_high[c] <= {8'd0, colour[c]} * {12'd0, gain[c][15:8]};
      end
    end
  end

  // ROUND AND SATURATE
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      total[c] = {8'd0, product_low[c]} + {product_high[c], 8'd0} + 28'd128;
      scaled[c] = (total[c][27:24] != 4'd0) ? 16'hFFFF : total[c][23:8];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && product_valid) begin
      out_data <= scaled;
    end
  end

  assign busy = product_valid || out_valid;

endmodule
