// Context SRAM model

module fakeram_32x46 (
  output logic [45:0]  rd_out,
  input  logic [4:0]   addr_in,
  input  logic         we_in,
  input  logic [45:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [45:0] memory [32];

  // Access one word a cycle
  // The output shows the word as it was before the edge, also on a write, and is unknown after an idle cycle.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

  // Replace the word on a write
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

endmodule
