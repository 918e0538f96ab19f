// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Pass both edges of the pin through two flops
  // Assertion is synchronized too, because the scan flops have no asynchronous clear.
  always_ff @(posedge clk) begin
    stage1 <= ~reset_n_in;
    stage2 <= stage1;
  end

  // Bypass the flops in test mode
  assign rst = test_mode ? ~reset_n_in : stage2;

endmodule
