// Defect correction against the same-colour neighbours two pixels away.
module port_defect #(
  parameter int SIDE = 1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  input  logic            in_first,
  input  logic            in_sof,
  input  logic [SIDE-1:0] in_side,
  input  logic [47:0]     in_data,
  input  logic            frame_defect,     // settings of the frame at the input stage
  input  logic [11:0]     frame_threshold,
  input  logic            frame_bypass,
  output logic            out_valid,
  output logic            out_first,
  output logic            out_sof,
  output logic [SIDE-1:0] out_side,
  output logic [47:0]     out_data,
  output logic            out_bypass        // filter bypass of the frame at the output
);

  // WINDOW
  logic            centre_valid;
  logic            centre_first;
  logic            centre_sof;
  logic [SIDE-1:0] centre_side;
  logic [47:0]     centre_data;
  logic [47:0]     before_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_valid <= 1'b0;
      centre_first <= 1'b0;
      centre_sof   <= 1'b0;
      centre_side  <= '0;
    end else begin
      centre_valid <= in_valid;
      centre_first <= in_first;
      centre_sof   <= in_sof;
      centre_side  <= in_side;
    end
  end

  always_ff @(posedge clk) begin
    centre_data <= in_data;
    before_data <= centre_data;
  end

  // FRAME SETTINGS
  // Each stage takes its copy when the frame's first slot reaches it, so the tail
  // of the previous frame still sees the old settings.
  logic        enable;
  logic [11:0] threshold;
  logic        bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable     <= 1'b0;
      threshold  <= 12'hFFF;
      bypass     <= 1'b0;
      out_bypass <= 1'b0;
    end else begin
      if (in_sof) begin
        enable    <= frame_defect;
        threshold <= frame_threshold;
        bypass    <= frame_bypass;
      end
      if (centre_sof) begin
        out_bypass <= bypass;
      end
    end
  end

  // LINE ENDS
  // A neighbour beyond either end is the one on the other side, so the window
  // slots outside the line are never used.
  logic last;

  assign last = ~(in_valid & ~in_first);

  // PER PIXEL
  logic [47:0] corrected;

  always_comb begin
    logic [143:0] window;
    window = {in_data, centre_data, before_data};
    for (int i = 0; i < 4; i++) begin
      logic [11:0] pixel;
      logic [11:0] a;
      logic [11:0] b;
      logic [12:0] pixel_up;
      logic [12:0] a_up;
      logic [12:0] b_up;
      logic [12:0] pair;
      logic        high;
      logic        low;
      pixel = window[12*(4+i) +: 12];
      a     = window[12*(2+i) +: 12];
      b     = window[12*(6+i) +: 12];
      if (centre_first && i < 2) begin
        a = b;
      end
      if (last && i >= 2) begin
        b = a;
      end
      pixel_up = {1'b0, pixel} + {1'b0, threshold};
      a_up     = {1'b0, a} + {1'b0, threshold};
      b_up     = {1'b0, b} + {1'b0, threshold};
      pair     = {1'b0, a} + {1'b0, b} + 13'd1;
      high     = ({1'b0, pixel} > a_up) && ({1'b0, pixel} > b_up);
      low      = (pixel_up < {1'b0, a}) && (pixel_up < {1'b0, b});
      corrected[12*i +: 12] = (enable && (high || low)) ? pair[12:1] : pixel;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_sof   <= 1'b0;
      out_side  <= '0;
    end else begin
      out_valid <= centre_valid;
      out_first <= centre_first;
      out_sof   <= centre_sof;
      out_side  <= centre_side;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= corrected;
  end

endmodule
