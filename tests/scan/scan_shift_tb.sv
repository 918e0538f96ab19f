// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chain_pkg::*;

  localparam int ALTERNATING = 32;
  localparam int MARKER_GAP = 3;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  // Each chain gets the walking one at its own cycle, so that two chains crossed in the netlist show up.
  localparam int LONGEST = longest_chain();
  localparam int MARKER_START = ALTERNATING + LONGEST + 32;
  localparam int CYCLES = MARKER_START + MARKER_GAP * CHAIN_COUNT + LONGEST + 16;

  logic clk = 0;
  logic cfg_clk = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Run both clocks at the shift period
  always #5 clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;

  mshr dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mesh_in_valid(1'b0),
    .mesh_in_vc(2'b0),
    .mesh_in_kind(2'b0),
    .mesh_in_flit(288'b0),
    .mesh_in_credit(),
    .mesh_out_valid(),
    .mesh_out_vc(),
    .mesh_out_kind(),
    .mesh_out_flit(),
    .mesh_out_credit(3'b0),
    .alloc_valid(1'b0),
    .alloc_ready(),
    .alloc_addr(42'b0),
    .alloc_ctx(46'b0),
    .fill_valid(),
    .fill_beat(),
    .fill_state(),
    .fill_data(),
    .fill_ctx(),
    .replay_valid(),
    .replay_ready(1'b0),
    .replay_type(),
    .replay_addr(),
    .replay_requester(),
    .replay_txn(),
    .replay_ctx(),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_awaddr(12'b0),
    .axi_wvalid(1'b0),
    .axi_wready(),
    .axi_wdata(32'b0),
    .axi_wstrb(4'b0),
    .axi_bvalid(),
    .axi_bready(1'b0),
    .axi_bresp(),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_araddr(12'b0),
    .axi_rvalid(),
    .axi_rready(1'b0),
    .axi_rdata(),
    .axi_rresp()
  );

  // Alternating bits, then zeros with one walking one
  function automatic logic pattern(int chain, int cycle);
    if (cycle < 0) begin
      return 1'bx;
    end
    if (cycle < ALTERNATING) begin
      return logic'((cycle + chain) % 2);
    end
    return logic'(cycle == MARKER_START + MARKER_GAP * chain);
  endfunction

  int wrong [CHAIN_COUNT];
  int first_wrong [CHAIN_COUNT];
  logic first_seen [CHAIN_COUNT];
  int marker_delay [CHAIN_COUNT];
  int failed;

  initial begin
    $display("scan shift: %0d chains, %0d cycles at 100 MHz", CHAIN_COUNT, CYCLES);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      marker_delay[chain] = -1;
      scan_in[chain] = pattern(chain, 0);
    end

    // Shift, comparing each output with the bit that entered its chain a chain length earlier
    // Every flop inverts, so a chain of odd length gives its input back inverted.
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        automatic int length = CHAIN_LENGTH[chain];
        automatic int marker = MARKER_START + MARKER_GAP * chain;
        automatic logic expected = pattern(chain, cycle - length) ^ logic'(length % 2);
        automatic logic background = logic'(length % 2);
        if (cycle >= length && scan_out[chain] !== expected) begin
          if (wrong[chain] == 0) begin
            first_wrong[chain] = cycle;
            first_seen[chain] = scan_out[chain];
          end
          wrong[chain]++;
        end
        if (cycle > marker && marker_delay[chain] < 0 && scan_out[chain] === ~background) begin
          marker_delay[chain] = cycle - marker;
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      if (cycle % 500 == 0) begin
        $display("scan shift: cycle %0d", cycle);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (wrong[chain] == 0) begin
        $display("scan shift: chain %2d, %4d flops, walking one out after %0d cycles, pass",
                 chain, CHAIN_LENGTH[chain], marker_delay[chain]);
      end else begin
        failed++;
        $display("scan shift: chain %2d, %4d flops, FAIL: %0d bits wrong, the first at cycle %0d (read %b), walking one %s",
                 chain, CHAIN_LENGTH[chain], wrong[chain], first_wrong[chain], first_seen[chain],
                 marker_delay[chain] < 0 ? "never seen" : $sformatf("out after %0d cycles", marker_delay[chain]));
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAIN_COUNT - failed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift: %0d broken chains", failed);
    end
    $finish;
  end

endmodule
