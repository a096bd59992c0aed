// Proof that the clock mux holds the idle source's gate enable low once clk_sel has settled.
module clock_mux_idle #(
  parameter bit SELECT = 1'b0
) (
  input logic       clk_a,
  input logic       clk_b,
  input logic       clk_sel,
  input logic       test_mode,
  input logic [1:0] select_stages_a,
  input logic [1:0] select_stages_b,
  input logic       enable_a,
  input logic       enable_b
);

  // MODE
  // r1 holds clk_sel at 0 and r2 at 1, both with test_mode low. The design's flops start in any state.
  always_comb begin
    assume (!test_mode);
    assume (clk_sel == SELECT);
  end

  // IDLE SOURCE
  logic idle_clock;
  logic [1:0] idle_stages;
  logic idle_enable;

  assign idle_clock = SELECT ? clk_a : clk_b;
  assign idle_stages = SELECT ? select_stages_a : select_stages_b;
  assign idle_enable = SELECT ? enable_a : enable_b;

  // Two edges take clk_sel through the synchronizer and the third loads the enable flop.
  logic [1:0] idle_edges = 2'd0;

  always_ff @(posedge idle_clock) begin
    if (idle_edges != 2'd3) idle_edges <= idle_edges + 2'd1;
  end

  // The stages after one and two edges make the proof inductive, since the clock may stay still.
  always_comb begin
    if (idle_edges >= 2'd1) first_stage_settled: assert (idle_stages[0] == SELECT);
    if (idle_edges >= 2'd2) second_stage_settled: assert (idle_stages[1] == SELECT);
    if (idle_edges == 2'd3) idle_gate_off: assert (!idle_enable);
  end

endmodule

bind top_clock_mux clock_mux_idle #(.SELECT(`IDLE_SELECT)) u_idle (
  .clk_a           (clk_a),
  .clk_b           (clk_b),
  .clk_sel         (clk_sel),
  .test_mode       (test_mode),
  .select_stages_a (u_select_a_sync.stage),
  .select_stages_b (u_select_b_sync.stage),
  .enable_a        (enable_a),
  .enable_b        (enable_b)
);
