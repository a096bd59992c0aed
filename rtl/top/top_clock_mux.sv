// Glitch-free switch of clk_core between clk_a and clk_b, with the scan clock override.
module top_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_sel,          // 0 clk_a, 1 clk_b, asynchronous
  input  logic test_mode,
  input  logic scan_clk,
  output logic clk_core,
  output logic clk_b_in_use      // clk_core domain
);

  // SYNCHRONIZER CLOCKS
  // The select flops take scan_clk in test mode so that they can be scanned.
  logic clk_a_test;
  logic clk_b_test;

  clock_mux2 u_clk_a_test_mux (
    .clk0    (clk_a),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (clk_a_test)
  );

  clock_mux2 u_clk_b_test_mux (
    .clk0    (clk_b),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (clk_b_test)
  );

  // SOURCE ENABLES
  // No reset reaches these flops, so a core reset can never cut a pulse.
  // Each source starts only after it has seen the other one stopped, which
  // settles from any start state within a few cycles of each clock. clk_sel
  // must stay stable for 20 ns after a change, because a change back within
  // the handover can let both sides see the other stopped and start together.
  logic select_seen_a;            // clk_sel in the clk_a domain
  logic select_seen_b;            // clk_sel in the clk_b domain
  logic other_on_a;
  logic other_on_b;
  logic enable_a;
  logic enable_b;

  sync_bit #(.STAGES(2)) u_select_a_sync (
    .clk   (clk_a_test),
    .rst_n (1'b1),
    .d     (clk_sel),
    .q     (select_seen_a)
  );

  sync_bit #(.STAGES(2)) u_enable_b_sync (
    .clk   (clk_a_test),
    .rst_n (1'b1),
    .d     (enable_b),
    .q     (other_on_a)
  );

  always_ff @(posedge clk_a_test) begin
    enable_a <= !select_seen_a && !other_on_a;
  end

  sync_bit #(.STAGES(2)) u_select_b_sync (
    .clk   (clk_b_test),
    .rst_n (1'b1),
    .d     (clk_sel),
    .q     (select_seen_b)
  );

  sync_bit #(.STAGES(2)) u_enable_a_sync (
    .clk   (clk_b_test),
    .rst_n (1'b1),
    .d     (enable_a),
    .q     (other_on_b)
  );

  always_ff @(posedge clk_b_test) begin
    enable_b <= select_seen_b && !other_on_b;
  end

  // GATES
  // The gate latch takes a new enable only while its clock is low, so every
  // pulse of a source passes whole or not at all.
  logic gated_a;
  logic gated_b;
  logic clk_joined;

  clock_gate u_gate_a (
    .clk       (clk_a_test),
    .enable    (enable_a),
    .test_mode (test_mode),
    .gclk      (gated_a)
  );

  clock_gate u_gate_b (
    .clk       (clk_b_test),
    .enable    (enable_b),
    .test_mode (test_mode),
    .gclk      (gated_b)
  );

  clock_or2 u_clock_or (
    .clk0    (gated_a),
    .clk1    (gated_b),
    .clk_out (clk_joined)
  );

  clock_mux2 u_scan_mux (
    .clk0    (clk_joined),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (clk_core)
  );

  // STATUS
  sync_bit #(.STAGES(2)) u_status_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (enable_b),
    .q     (clk_b_in_use)
  );

endmodule
