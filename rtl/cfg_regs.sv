// Control and status registers

module cfg_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_rst_core,
  input  logic        rst_seen,
  input  logic        cfg_clk,
  input  logic        cfg_rst,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  // The two low address bits are not decoded, because every register is a whole word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  // Byte strobes and reserved data bits are not used, because every register is written whole
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic [6:0]  node_id,
  output logic [6:0]  home_base,
  output logic [6:0]  home_mask,
  output logic [7:0]  fill_wait,
  output logic [2:0]  generation,

  input  logic        idle,
  input  logic [7:0]  live_entries,
  input  logic        dropped_event,
  input  logic        error_event,
  input  logic        retry_event,
  input  logic        refused_event,
  input  logic [31:0] free_records
);

  localparam logic [31:0] ID_VALUE = 32'h4D534852;

  localparam logic [3:0] INDEX_ID      = 4'd0;
  localparam logic [3:0] INDEX_CONFIG  = 4'd1;
  localparam logic [3:0] INDEX_STATUS  = 4'd2;
  localparam logic [3:0] INDEX_DROPPED = 4'd3;
  localparam logic [3:0] INDEX_ERRORS  = 4'd4;
  localparam logic [3:0] INDEX_RETRIES = 4'd5;
  localparam logic [3:0] INDEX_REFUSED = 4'd6;
  localparam logic [3:0] INDEX_FREE01  = 4'd7;
  localparam logic [3:0] INDEX_FREE23  = 4'd8;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // cfg_clk side
  logic        interface_reset;
  logic        core_resetting;
  logic        write_ready;
  logic        read_ready;
  logic        write_response;
  logic        read_response;
  logic        last_was_write;
  logic        exchange_idle;
  logic        write_wanted;
  logic        read_wanted;
  logic        write_accepted;
  logic        read_accepted;
  logic        request;
  logic        request_write;
  logic        request_mapped;
  logic [3:0]  request_index;
  logic [28:0] request_config;
  logic        write_error;
  logic        read_error;

  // clk side
  logic        rst_previous;
  logic        acknowledge;
  logic        execute;
  logic        execute_write;
  logic [31:0] response_data;
  logic        response_error;
  logic [31:0] read_value;
  logic [15:0] dropped_count;
  logic [15:0] error_count;
  logic [15:0] retry_count;
  logic [15:0] refused_count;

  // Hold the interface in reset with cfg_rst, and take no transfer once the clk synchronizer asserts
  // The clk logic enters reset three clk edges after its synchronizer, so a transfer taken at the edge that first
  // sees it is still served, and its response returned.
  assign interface_reset = cfg_rst;

  always_ff @(posedge cfg_clk) begin
    core_resetting <= rst_seen;
  end

  // Offer a slot once the last exchange has ended
  assign exchange_idle = ~request & ~acknowledge & ~write_ready & ~read_ready;
  assign write_wanted = axi_awvalid & axi_wvalid & ~write_response & exchange_idle;
  assign read_wanted = axi_arvalid & ~read_response & exchange_idle;

  always_ff @(posedge cfg_clk) begin
    if (interface_reset) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      last_was_write <= 1'b0;
    end
    else begin
      write_ready <= write_wanted & ~(read_wanted & last_was_write) & ~core_resetting;
      read_ready <= read_wanted & ~(write_wanted & ~last_was_write) & ~core_resetting;
      if (write_ready | read_ready) begin
        last_was_write <= write_ready;
      end
    end
  end

  // Drop the handshakes as soon as cfg_rst rises or the clk logic is to enter reset
  assign axi_awready = write_ready & ~cfg_rst & ~core_resetting;
  assign axi_wready = write_ready & ~cfg_rst & ~core_resetting;
  assign axi_arready = read_ready & ~cfg_rst & ~core_resetting;

  // Take the transfer and post it to the clk side
  assign write_accepted = write_ready & ~core_resetting & axi_awvalid & axi_wvalid;
  assign read_accepted = read_ready & ~core_resetting & axi_arvalid;

  always_ff @(posedge cfg_clk) begin
    if (interface_reset) begin
      request <= 1'b0;
    end
    else if (write_accepted | read_accepted) begin
      request <= 1'b1;
    end
    else if (acknowledge) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (write_accepted) begin
      request_write <= 1'b1;
      request_mapped <= (axi_awaddr[11:6] == 6'd0) & (axi_awaddr[5:2] <= INDEX_FREE23);
      request_index <= axi_awaddr[5:2];
      request_config <= {axi_wdata[31:24], axi_wdata[22:16], axi_wdata[14:8], axi_wdata[6:0]};
    end
    else if (read_accepted) begin
      request_write <= 1'b0;
      request_mapped <= (axi_araddr[11:6] == 6'd0) & (axi_araddr[5:2] <= INDEX_FREE23);
      request_index <= axi_araddr[5:2];
    end
  end

  // Return the response of the clk side
  always_ff @(posedge cfg_clk) begin
    if (interface_reset) begin
      write_response <= 1'b0;
    end
    else if (request & acknowledge & request_write) begin
      write_response <= 1'b1;
    end
    else if (axi_bready) begin
      write_response <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (interface_reset) begin
      read_response <= 1'b0;
    end
    else if (request & acknowledge & ~request_write) begin
      read_response <= 1'b1;
    end
    else if (axi_rready) begin
      read_response <= 1'b0;
    end
  end

  assign axi_bvalid = write_response & ~cfg_rst;
  assign axi_rvalid = read_response & ~cfg_rst;

  always_ff @(posedge cfg_clk) begin
    if (interface_reset) begin
      write_error <= 1'b0;
    end
    else if (request & acknowledge & request_write) begin
      write_error <= response_error;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (interface_reset) begin
      read_error <= 1'b0;
    end
    else if (request & acknowledge & ~request_write) begin
      read_error <= response_error;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (request & acknowledge & ~request_write) begin
      axi_rdata <= response_data;
    end
  end

  assign axi_bresp = write_error ? RESP_SLVERR : RESP_OKAY;
  assign axi_rresp = read_error ? RESP_SLVERR : RESP_OKAY;

  // Serve each request exactly once
  // The request stays up until cfg_clk has seen the acknowledge, so it is served only while the acknowledge is low.
  assign execute = request & ~acknowledge & ~rst;
  assign execute_write = execute & request_write & request_mapped;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end
    else if (execute) begin
      acknowledge <= 1'b1;
    end
    else if (~request) begin
      acknowledge <= 1'b0;
    end
  end

  // Read the addressed register
  always_comb begin
    case (request_index)
      INDEX_ID:      read_value = ID_VALUE;
      INDEX_CONFIG:  read_value = {fill_wait, 1'b0, home_mask, 1'b0, home_base, 1'b0, node_id};
      INDEX_STATUS:  read_value = {16'd0, live_entries, 4'd0, idle, generation};
      INDEX_DROPPED: read_value = {16'd0, dropped_count};
      INDEX_ERRORS:  read_value = {16'd0, error_count};
      INDEX_RETRIES: read_value = {16'd0, retry_count};
      INDEX_REFUSED: read_value = {16'd0, refused_count};
      INDEX_FREE01:  read_value = {8'd0, free_records[15:8], 8'd0, free_records[7:0]};
      INDEX_FREE23:  read_value = {8'd0, free_records[31:24], 8'd0, free_records[23:16]};
      default:       read_value = 32'd0;
    endcase
  end

  // Hold the response until the next request
  always_ff @(posedge clk) begin
    if (execute) begin
      response_error <= ~request_mapped;
      response_data <= (request_mapped & ~request_write) ? read_value : 32'd0;
    end
  end

  // Write the configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      node_id <= 7'd0;
      home_base <= 7'd0;
      home_mask <= 7'h3F;
      fill_wait <= 8'd16;
    end
    else if (execute_write & (request_index == INDEX_CONFIG)) begin
      node_id <= request_config[6:0];
      home_base <= request_config[13:7];
      home_mask <= request_config[20:14];
      fill_wait <= request_config[28:21];
    end
  end

  // Count events, saturating
  // A write clears the counter, and an event in the same cycle is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_count <= 16'd0;
    end
    else if (execute_write & (request_index == INDEX_DROPPED)) begin
      dropped_count <= 16'd0;
    end
    else if (dropped_event & (dropped_count != 16'hFFFF)) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_count <= 16'd0;
    end
    else if (execute_write & (request_index == INDEX_ERRORS)) begin
      error_count <= 16'd0;
    end
    else if (error_event & (error_count != 16'hFFFF)) begin
      error_count <= error_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_count <= 16'd0;
    end
    else if (execute_write & (request_index == INDEX_RETRIES)) begin
      retry_count <= 16'd0;
    end
    else if (retry_event & (retry_count != 16'hFFFF)) begin
      retry_count <= retry_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refused_count <= 16'd0;
    end
    else if (execute_write & (request_index == INDEX_REFUSED)) begin
      refused_count <= 16'd0;
    end
    else if (refused_event & (refused_count != 16'hFFFF)) begin
      refused_count <= refused_count + 16'd1;
    end
  end

  // Advance the generation at each release of rst alone
  // It is kept out of rst, and only both resets together clear it.
  always_ff @(posedge clk) begin
    rst_previous <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst & cfg_rst_core) begin
      generation <= 3'd0;
    end
    else if (rst_previous & ~rst & ~cfg_rst_core) begin
      generation <= generation + 3'd1;
    end
  end

endmodule
