// AXI4-Lite master on cfg_clk

module axi_lite_master (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        checks_on,
  input  logic        quiet_expected,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  localparam int TIMEOUT = 200;
  localparam int ACCEPT_CYCLES = 4;
  localparam int RESPONSE_CYCLES = 8;

  int failures;
  int writes;
  int reads;

  initial begin
    failures = 0;
    writes = 0;
    reads = 0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
  end

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL time %0t: AXI: %s", $time, text);
  endfunction

  // Nothing is accepted or answered while a reset holds the port
  always @(posedge cfg_clk) begin
    if (checks_on && quiet_expected) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
        fail("ready high while the port is in reset");
      if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
        fail("response valid while the port is in reset");
    end
    else if (checks_on) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
        fail("handshake output unknown");
    end
  end

  // Present a write; ok is 0 when the port never took it
  task automatic start_write(input bit [11:0] addr, input bit [31:0] data, output bit ok);
    int waited;
    @(negedge clk);
    axi_awvalid = 1'b1;
    axi_awaddr = addr;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'($urandom);
    waited = 0;
    ok = 0;
    while (waited < TIMEOUT) begin
      @(posedge cfg_clk);
      if (axi_awready === 1'b1 || axi_wready === 1'b1) begin
        if (axi_awready !== axi_wready)
          fail("AW and W not accepted together");
        ok = 1;
        break;
      end
      waited++;
    end
    accept_waited = waited;
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_awaddr = 12'($urandom);
    axi_wdata = $urandom;
  endtask

  task automatic wait_b(output bit [1:0] resp, output bit ok);
    int waited;
    axi_bready = ($urandom_range(1, 0) == 1);
    waited = 0;
    ok = 0;
    resp = 2'd0;
    while (waited < TIMEOUT) begin
      @(posedge cfg_clk);
      if (axi_bvalid === 1'b1 && axi_bready) begin
        resp = axi_bresp;
        ok = 1;
        break;
      end
      @(negedge clk);
      axi_bready = 1'b1;
      waited++;
    end
    response_waited = waited;
    @(negedge clk);
    axi_bready = 1'b0;
  endtask

  int accept_waited;
  int response_waited;

  task automatic write(input bit [11:0] addr, input bit [31:0] data, output bit [1:0] resp);
    bit ok;
    writes++;
    start_write(addr, data, ok);
    if (ok && accept_waited > ACCEPT_CYCLES)
      fail($sformatf("write to %h accepted after %0d cfg_clk cycles", addr, accept_waited));
    if (!ok) begin
      fail($sformatf("write to %h never accepted", addr));
      resp = 2'd3;
      return;
    end
    wait_b(resp, ok);
    if (!ok) begin
      fail($sformatf("write to %h never answered", addr));
      resp = 2'd3;
    end
    else if (response_waited > RESPONSE_CYCLES)
      fail($sformatf("write to %h answered after %0d cfg_clk cycles", addr, response_waited));
  endtask

  task automatic start_read(input bit [11:0] addr, output bit ok);
    int waited;
    @(negedge clk);
    axi_arvalid = 1'b1;
    axi_araddr = addr;
    waited = 0;
    ok = 0;
    while (waited < TIMEOUT) begin
      @(posedge cfg_clk);
      if (axi_arready === 1'b1) begin
        ok = 1;
        break;
      end
      waited++;
    end
    accept_waited = waited;
    @(negedge clk);
    axi_arvalid = 1'b0;
    axi_araddr = 12'($urandom);
  endtask

  task automatic wait_r(output bit [31:0] data, output bit [1:0] resp, output bit ok);
    int waited;
    axi_rready = ($urandom_range(1, 0) == 1);
    waited = 0;
    ok = 0;
    data = '0;
    resp = 2'd0;
    while (waited < TIMEOUT) begin
      @(posedge cfg_clk);
      if (axi_rvalid === 1'b1 && axi_rready) begin
        data = axi_rdata;
        resp = axi_rresp;
        ok = 1;
        break;
      end
      @(negedge clk);
      axi_rready = 1'b1;
      waited++;
    end
    response_waited = waited;
    @(negedge clk);
    axi_rready = 1'b0;
  endtask

  task automatic read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp);
    bit ok;
    reads++;
    start_read(addr, ok);
    if (ok && accept_waited > ACCEPT_CYCLES)
      fail($sformatf("read of %h accepted after %0d cfg_clk cycles", addr, accept_waited));
    if (!ok) begin
      fail($sformatf("read of %h never accepted", addr));
      resp = 2'd3;
      data = '0;
      return;
    end
    wait_r(data, resp, ok);
    if (!ok) begin
      fail($sformatf("read of %h never answered", addr));
      resp = 2'd3;
    end
    else if (response_waited > RESPONSE_CYCLES)
      fail($sformatf("read of %h answered after %0d cfg_clk cycles", addr, response_waited));
  endtask

endmodule
