// Reset synchronizer: the raw low-active reset is sampled into the clk domain.
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], arst_n};
  end

  // Scan shift holds every register out of reset, so the chains can shift.
  assign rst_n = stage[STAGES-1] | test_mode;

endmodule
