// Bilinear demosaic of the two pixels of a beat from their 3x3 windows.
module top_demosaic (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              advance,

  input  logic              tap_valid,
  input  logic              tap_first,
  input  logic              tap_last,
  input  logic              tap_toggle,
  input  logic [3:0][11:0]  tap_above,
  input  logic [3:0][11:0]  tap_centre,
  input  logic [3:0][11:0]  tap_below,
  input  logic              row_green_first,
  input  logic              row_red,

  output logic              early_toggle,   // bank of the beat in the first stage
  output logic              out_valid,
  output logic              out_first,
  output logic              out_last,
  output logic              out_toggle,
  output logic [1:0][11:0]  out_red,
  output logic [1:0][11:0]  out_green,
  output logic [1:0][11:0]  out_blue,
  output logic              busy
);

  // stage 1: neighbour sums
  logic              sum_valid;
  logic              sum_first;
  logic              sum_last;
  logic              sum_toggle;
  logic              sum_red_row;
  logic [1:0]        sum_green;
  logic [1:0][12:0]  sum_horizontal;
  logic [1:0][12:0]  sum_vertical;
  logic [1:0][12:0]  sum_upper;
  logic [1:0][12:0]  sum_lower;
  logic [1:0][11:0]  sum_middle;

  // stage 2: averages, whose low bits are shifted out
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0][13:0]  cross_total;
  logic [1:0][13:0]  diagonal_total;
  logic [1:0][12:0]  horizontal_total;
  logic [1:0][12:0]  vertical_total;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0][11:0]  cross_mean;
  logic [1:0][11:0]  diagonal_mean;
  logic [1:0][11:0]  horizontal_mean;
  logic [1:0][11:0]  vertical_mean;

  // FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      sum_toggle <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_toggle <= 1'b0;
    end else if (advance) begin
      sum_valid <= tap_valid;
      sum_first <= tap_first;
      sum_last <= tap_last;
      sum_toggle <= tap_toggle;
      out_valid <= sum_valid;
      out_first <= sum_first;
      out_last <= sum_last;
      out_toggle <= sum_toggle;
    end
  end

  // NEIGHBOUR SUMS
  // Pixel p of the beat has its left, middle and right columns at taps p, p+1, p+2.
  always_ff @(posedge clk) begin
    if (advance && tap_valid) begin
      sum_red_row <= row_red;
      sum_green[0] <= row_green_first;
      sum_green[1] <= !row_green_first;
      for (int p = 0; p < 2; p++) begin
        sum_horizontal[p] <= {1'b0, tap_centre[p]} + {1'b0, tap_centre[p+2]};
        sum_vertical[p] <= {1'b0, tap_above[p+1]} + {1'b0, tap_below[p+1]};
        sum_upper[p] <= {1'b0, tap_above[p]} + {1'b0, tap_above[p+2]};
        sum_lower[p] <= {1'b0, tap_below[p]} + {1'b0, tap_below[p+2]};
        sum_middle[p] <= tap_centre[p+1];
      end
    end
  end

  // AVERAGES
  // Four neighbours round as (sum + 2) >> 2, two as (sum + 1) >> 1.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      cross_total[p] = {1'b0, sum_horizontal[p]} + {1'b0, sum_vertical[p]} + 14'd2;
      diagonal_total[p] = {1'b0, sum_upper[p]} + {1'b0, sum_lower[p]} + 14'd2;
      horizontal_total[p] = sum_horizontal[p] + 13'd1;
      vertical_total[p] = sum_vertical[p] + 13'd1;
      cross_mean[p] = cross_total[p][13:2];
      diagonal_mean[p] = diagonal_total[p][13:2];
      horizontal_mean[p] = horizontal_total[p][12:1];
      vertical_mean[p] = vertical_total[p][12:1];
    end
  end

  // COLOUR SELECT
  // At green the row's other colour lies left and right, the third colour above
  // and below. At red or blue green is the cross mean and the third colour the
  // diagonal mean.
  always_ff @(posedge clk) begin
    if (advance && sum_valid) begin
      for (int p = 0; p < 2; p++) begin
        if (sum_green[p]) begin
          out_green[p] <= sum_middle[p];
          out_red[p] <= sum_red_row ? horizontal_mean[p] : vertical_mean[p];
          out_blue[p] <= sum_red_row ? vertical_mean[p] : horizontal_mean[p];
        end else begin
          out_green[p] <= cross_mean[p];
          out_red[p] <= sum_red_row ? sum_middle[p] : diagonal_mean[p];
          out_blue[p] <= sum_red_row ? diagonal_mean[p] : sum_middle[p];
        end
      end
    end
  end

  assign early_toggle = sum_toggle;
  assign busy = sum_valid || out_valid;

endmodule
