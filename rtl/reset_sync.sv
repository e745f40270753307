// Reset synchronizer with synchronous assertion and release.
// Both edges of the raw reset pass STAGES flops, so the logic behind it and
// the ready and valid flops of its ports change only on a clock edge.
// early_rst_n is the second stage, which runs STAGES-2 edges ahead of rst_n
// and lets a slower neighbouring domain close its port before the reset takes
// effect. In test mode the raw reset also asserts the domain's reset directly,
// so scan capture controls it.
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic early_rst_n,
  output logic rst_n
);

  logic [STAGES-1:0] stage;
  logic              test_release;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], raw_rst_n};
  end

  // The test path is an AND with the synchronized reset, not a mux. Synthesis
  // built a mux from gates with a redundant term on the raw reset, which kept
  // a timing arc from the port to every reset load with test_mode held low.
  // In capture the chains load the last stage high, and the port then
  // controls the domain.
  assign test_release = raw_rst_n | ~test_mode;
  assign early_rst_n = stage[1] & test_release;
  assign rst_n = stage[STAGES-1] & test_release;

endmodule
