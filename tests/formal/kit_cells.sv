// Models of the four kit cells that the RTL instantiates, after their Liberty functions, for the proofs.
module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = !A;

endmodule

module AO22x2_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module OR2x2_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A | B;

endmodule

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  // the latch is open while CLK is low
  always_latch begin
    if (!CLK) enabled <= ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule
