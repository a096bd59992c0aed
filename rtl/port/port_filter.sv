// Horizontal pre-filter [1, 0, -8, 16, 46, 16, -8, 0, 1]/64 on same-colour samples, four pixels a clock.
module port_filter #(
  parameter int SIDE = 1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  input  logic            in_first,
  input  logic            in_sof,
  input  logic [SIDE-1:0] in_side,
  input  logic [47:0]     in_data,
  input  logic            in_bypass,    // filter bypass of the frame at the input
  output logic            out_valid,
  output logic            out_first,
  output logic            out_count,    // the pixels go into the histogram
  output logic [SIDE-1:0] out_side,
  output logic [47:0]     out_data
);

  // WINDOW
  // The centre slot has two slots after it (in, next) and two before it
  // (before, earliest), which the taps at +-8 pixels need.
  logic            next_valid;
  logic            next_first;
  logic            next_sof;
  logic [47:0]     next_data;
  logic            centre_valid;
  logic            centre_first;
  logic [SIDE-1:0] centre_side;
  logic [47:0]     centre_data;
  logic            before_first;
  logic [47:0]     before_data;
  logic [47:0]     earliest_data;
  logic [SIDE-1:0] next_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid   <= 1'b0;
      next_first   <= 1'b0;
      next_sof     <= 1'b0;
      next_side    <= '0;
      centre_valid <= 1'b0;
      centre_first <= 1'b0;
      centre_side  <= '0;
      before_first <= 1'b0;
    end else begin
      next_valid   <= in_valid;
      next_first   <= in_first;
      next_sof     <= in_sof;
      next_side    <= in_side;
      centre_valid <= next_valid;
      centre_first <= next_first;
      centre_side  <= next_side;
      before_first <= centre_first;
    end
  end

  always_ff @(posedge clk) begin
    next_data     <= in_data;
    centre_data   <= next_data;
    before_data   <= centre_data;
    earliest_data <= before_data;
  end

  // FRAME SETTING
  logic bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass <= 1'b0;
    end else if (next_sof) begin
      bypass <= in_bypass;
    end
  end

  // LINE ENDS
  // Samples beyond an end are mirrored about the edge sample. In slot terms a
  // missing slot is built from pixel pairs of the slots on the other side.
  logic        next_in_line;
  logic        after_in_line;
  logic        second;
  logic        last;
  logic        second_last;
  logic [47:0] minus_two;
  logic [47:0] minus_one;
  logic [47:0] plus_one;
  logic [47:0] plus_two;

  assign next_in_line  = next_valid & ~next_first;
  assign after_in_line = in_valid & ~in_first;
  assign second        = before_first & ~centre_first;
  assign last          = ~next_in_line;
  assign second_last   = next_in_line & ~after_in_line;

  always_comb begin
    minus_one = before_data;
    minus_two = earliest_data;
    plus_one  = next_data;
    plus_two  = in_data;
    if (centre_first) begin
      minus_one = {centre_data[47:24], next_data[23:0]};
      minus_two = {next_data[47:24], in_data[23:0]};
    end else if (second) begin
      minus_two = {before_data[47:24], centre_data[23:0]};
    end
    if (last) begin
      plus_one = {before_data[47:24], centre_data[23:0]};
      plus_two = {earliest_data[47:24], before_data[23:0]};
    end else if (second_last) begin
      plus_two = {centre_data[47:24], next_data[23:0]};
    end
  end

  // TAPS
  logic [47:0] filtered;

  always_comb begin
    logic [239:0] window;
    window = {plus_two, plus_one, centre_data, minus_one, minus_two};
    for (int i = 0; i < 4; i++) begin
      logic [11:0]        sample;
      logic [12:0]        outer;
      logic [12:0]        middle;
      logic [12:0]        inner;
      logic [18:0]        positive;
      logic [16:0]        negative;
      logic signed [19:0] sum;
      logic signed [13:0] scaled;
      sample   = window[12*(8+i) +: 12];
      outer    = {1'b0, window[12*i +: 12]} + {1'b0, window[12*(16+i) +: 12]};
      middle   = {1'b0, window[12*(4+i) +: 12]} + {1'b0, window[12*(12+i) +: 12]};
      inner    = {1'b0, window[12*(6+i) +: 12]} + {1'b0, window[12*(10+i) +: 12]};
      // 46 s = 32 s + 16 s - 2 s
      positive = {6'd0, outer} + {2'd0, inner, 4'd0} + {2'd0, sample, 5'd0} + {3'd0, sample, 4'd0} + 19'd32;
      negative = {1'b0, middle, 3'd0} + {4'd0, sample, 1'b0};
      sum      = $signed({1'b0, positive}) - $signed({3'd0, negative});
      scaled   = sum[19:6];
      if (bypass) begin
        filtered[12*i +: 12] = sample;
      end else if (scaled < 0) begin
        filtered[12*i +: 12] = 12'd0;
      end else if (scaled > 14'sd4095) begin
        filtered[12*i +: 12] = 12'hFFF;
      end else begin
        filtered[12*i +: 12] = scaled[11:0];
      end
    end
  end

  // SHORT LINES
  // A line of fewer than three slots has nothing to mirror from. It is dropped
  // as bad later, and its pixels are kept out of the histogram here.
  logic tiny;
  logic tiny_line;

  assign tiny = centre_first & ~(next_in_line & after_in_line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiny_line <= 1'b0;
    end else if (centre_valid & centre_first) begin
      tiny_line <= tiny;
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_count <= 1'b0;
      out_side  <= '0;
    end else begin
      out_valid <= centre_valid;
      out_first <= centre_first;
      out_count <= centre_valid & ~(centre_first ? tiny : tiny_line);
      out_side  <= centre_side;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= filtered;
  end

endmodule
