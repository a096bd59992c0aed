// Checks that the bench keeps the test controls where the functional-mode timing exceptions need them.
module lsched_tb_exceptions (
  input logic       clk_a,
  input logic       clk_b,
  input logic       hclk,
  input logic [7:0] rx_clk,
  input logic       m_axis_aclk,
  input logic       test_mode,
  input logic       scan_en
);

  // SCAN SHIFT ONLY IN TEST MODE
  // scan_en is sampled on the clock of every chain, since a scan flop takes SI at its own edge.
  scan_off_core: assert property (@(posedge m_axis_aclk) !test_mode |-> !scan_en)
    else $error("EXCEPTION scan_off_core: scan_en high at a clk_core edge with test_mode low");

  scan_off_ahb: assert property (@(posedge hclk) !test_mode |-> !scan_en)
    else $error("EXCEPTION scan_off_ahb: scan_en high at an hclk edge with test_mode low");

  scan_off_select_a: assert property (@(posedge clk_a) !test_mode |-> !scan_en)
    else $error("EXCEPTION scan_off_select_a: scan_en high at a clk_a edge with test_mode low");

  scan_off_select_b: assert property (@(posedge clk_b) !test_mode |-> !scan_en)
    else $error("EXCEPTION scan_off_select_b: scan_en high at a clk_b edge with test_mode low");

  for (genvar k = 0; k < 8; k++) begin : g_receiver
    scan_off_receiver: assert property (@(posedge rx_clk[k]) !test_mode |-> !scan_en)
      else $error("EXCEPTION scan_off_receiver: scan_en high at an rx_clk%0d edge with test_mode low", k);
  end

endmodule
