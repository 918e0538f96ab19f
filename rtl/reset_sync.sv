// Reset synchronizer

module reset_sync #(
  parameter int HOLD = 0
) (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic rst,
  output logic rst_seen
);

  logic stage1;
  logic stage2;
  logic asserted;

  // Pass both edges of the pin through two flops
  // Assertion is synchronized too, because the scan flops have no asynchronous clear.
  always_ff @(posedge clk) begin
    stage1 <= ~reset_n_in;
    stage2 <= stage1;
  end

  // Hold the assertion back HOLD more edges, and keep the release
  // The output asserts only once the synchronizer has been high for HOLD + 1 edges in a row, so a pin high for
  // an edge or two between two resets gives one release for each reset.
  if (HOLD > 0) begin : g_hold
    logic [HOLD-1:0] hold;

    always_ff @(posedge clk) begin
      hold[0] <= stage2;
      for (int i = 1; i < HOLD; i++) begin
        hold[i] <= hold[i-1];
      end
    end

    assign asserted = stage2 & (&hold);
  end else begin : g_direct
    assign asserted = stage2;
  end

  // Bypass the flops in test mode
  // The early view is the synchronizer's alone, so that the other clock domain samples a flop and never the pin.
  assign rst = test_mode ? ~reset_n_in : asserted;
  assign rst_seen = stage2;

endmodule
