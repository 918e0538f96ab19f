// Reset X check

`timescale 1ns/1ps

module xprop_tb;

  // Hold both resets for the shortest power-on reset, and release cfg_rst_n late enough for generation 0
  localparam real CLK_PERIOD = 1.176;
  localparam int RESET_CYCLES = 8;
  localparam int CFG_RELEASE_DELAY = 2;
  localparam int RUN_CYCLES = 40;

  // The outputs fall after the fifth clk edge that samples rst_n low, and the AXI side sees its reset at the third
  // cfg_clk edge.
  localparam int CORE_SETTLE = 5;
  localparam int AXI_SETTLE = 3;

  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 0;
  logic cfg_rst_n = 0;

  wire alloc_ready;
  wire fill_valid;
  wire replay_valid;
  wire mesh_out_valid;
  wire [2:0] mesh_in_credit;
  wire axi_awready;
  wire axi_wready;
  wire axi_arready;
  wire axi_bvalid;
  wire axi_rvalid;

  // Run clk at 850 MHz and cfg_clk at half that, rising together
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(CLK_PERIOD) cfg_clk = ~cfg_clk;

  mshr dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'b0),
    .scan_out(),
    .mesh_in_valid(1'b0),
    .mesh_in_vc(2'b0),
    .mesh_in_kind(2'b0),
    .mesh_in_flit(288'b0),
    .mesh_in_credit(mesh_in_credit),
    .mesh_out_valid(mesh_out_valid),
    .mesh_out_vc(),
    .mesh_out_kind(),
    .mesh_out_flit(),
    .mesh_out_credit(3'b0),
    .alloc_valid(1'b0),
    .alloc_ready(alloc_ready),
    .alloc_addr(42'b0),
    .alloc_ctx(46'b0),
    .fill_valid(fill_valid),
    .fill_beat(),
    .fill_state(),
    .fill_data(),
    .fill_ctx(),
    .replay_valid(replay_valid),
    .replay_ready(1'b0),
    .replay_type(),
    .replay_addr(),
    .replay_requester(),
    .replay_txn(),
    .replay_ctx(),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_awaddr(12'b0),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_wdata(32'b0),
    .axi_wstrb(4'b0),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b0),
    .axi_bresp(),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_araddr(12'b0),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b0),
    .axi_rdata(),
    .axi_rresp()
  );

  // Control outputs, those of the clk domain first
  localparam int OUTPUTS = 12;
  localparam int CORE_OUTPUTS = 7;
  wire [OUTPUTS-1:0] outputs = {axi_rvalid, axi_bvalid, axi_arready, axi_wready, axi_awready,
                                alloc_ready, fill_valid, replay_valid, mesh_out_valid, mesh_in_credit};
  string names [OUTPUTS] = '{"mesh_in_credit[0]", "mesh_in_credit[1]", "mesh_in_credit[2]", "mesh_out_valid",
                             "replay_valid", "fill_valid", "alloc_ready", "axi_awready", "axi_wready",
                             "axi_arready", "axi_bvalid", "axi_rvalid"};

  int clk_edges = 0;
  int cfg_edges = 0;
  int release_edge = -1;
  int checks = 0;
  int unknown [OUTPUTS];
  int active [OUTPUTS];
  int first_fault [OUTPUTS];

  // Note the edge p that first samples rst_n high
  always @(posedge clk) begin
    clk_edges++;
    if (rst_n && release_edge < 0) begin
      release_edge = clk_edges;
    end
  end
  always @(posedge cfg_clk) cfg_edges++;

  // Check every control output between the edges
  // The outputs stay low up to edge p+2, so up to the sample after edge p+1.
  always @(negedge clk) begin
    automatic logic in_reset = release_edge < 0 || clk_edges <= release_edge + 1;
    if (clk_edges == 1) begin
      $display("xprop: %0d of %0d control outputs unknown after the first clk edge", $countbits(outputs, 1'bx, 1'bz),
               OUTPUTS);
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (index < CORE_OUTPUTS ? clk_edges < CORE_SETTLE : cfg_edges < AXI_SETTLE) begin
        continue;
      end
      checks++;
      if ($isunknown(outputs[index])) begin
        unknown[index]++;
      end else if (in_reset && outputs[index]) begin
        active[index]++;
      end else begin
        continue;
      end
      if (first_fault[index] < 0) begin
        first_fault[index] = clk_edges;
        $display("xprop: %s is %b after clk edge %0d%s", names[index], outputs[index], clk_edges,
                 in_reset ? ", in reset" : "");
      end
    end
  end

  // Power-on reset, then release rst_n and later cfg_rst_n
  int failed;
  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      active[index] = 0;
      first_fault[index] = -1;
    end
    $display("xprop: both resets low for %0d clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    $display("xprop: rst_n released at clk edge %0d", clk_edges);
    repeat (CFG_RELEASE_DELAY) @(negedge clk);
    cfg_rst_n = 1;
    $display("xprop: cfg_rst_n released at clk edge %0d", clk_edges);
    repeat (RUN_CYCLES) @(negedge clk);

    // Report each output that failed
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (first_fault[index] >= 0) begin
        $display("xprop: FAIL %s unknown in %0d cycles and high in reset in %0d, from clk edge %0d",
                 names[index], unknown[index], active[index], first_fault[index]);
        failed++;
      end
    end
    $display("xprop: %0d checks over %0d clk cycles, %0d passed, %0d failed",
             checks, clk_edges, OUTPUTS - failed, failed);
    if (failed != 0) begin
      $fatal(1, "xprop: %0d control outputs unknown or high after reset", failed);
    end
    $finish;
  end

endmodule
