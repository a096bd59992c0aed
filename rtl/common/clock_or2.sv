// OR of two gated clocks, of which at most one runs at a time.
module clock_or2 (
  input  logic clk0,
  input  logic clk1,
  output logic clk_out
);

  OR2x2_ASAP7_75t_R u_or (
    .A (clk0),
    .B (clk1),
    .Y (clk_out)
  );

endmodule
