// Mesh egress

module mesh_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic [6:0]   node_id,
  input  logic [6:0]   home_base,
  input  logic [6:0]   home_mask,
  input  logic         request_valid,
  output logic         request_ready,
  input  logic         request_opcode,
  input  logic         request_owned,
  input  logic [41:0]  request_addr,
  input  logic [9:0]   request_txn,
  // Credits of the forward and response channels are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   mesh_out_credit,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         mesh_out_valid,
  output logic [1:0]   mesh_out_vc,
  output logic [1:0]   mesh_out_kind,
  output logic [287:0] mesh_out_flit
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic        opcode;
    logic        owned;
    logic [41:0] addr;
    logic [9:0]  txn;
  } request_t;

  request_t    queue [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [3:0]  credits;
  logic        push;
  logic        send;
  request_t    head;
  logic [6:0]  home_node;
  logic        flit_valid;
  logic        flit_opcode;
  logic [6:0]  flit_destination;
  logic [6:0]  flit_source;
  logic [9:0]  flit_txn;
  logic        flit_owned;
  logic [41:0] flit_addr;

  // Accept a request while the queue has room
  assign request_ready = count != 4'(DEPTH);
  assign push = request_valid & request_ready;

  // Send the oldest request while the router has a slot
  assign send = (count != 4'd0) & (credits != 4'd0);

  // Store the request
  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= '{opcode: request_opcode, owned: request_owned, addr: request_addr, txn: request_txn};
    end
  end

  // Advance the queue pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end
    else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (send) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(push) - 4'(send);
    end
  end

  // Count the request channel's credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '0;
    end
    else begin
      credits <= credits + 4'(mesh_out_credit[0]) - 4'(send);
    end
  end

  // Find the home directory of the line
  assign head = queue[read_pointer];
  assign home_node = (head.addr[8:2] & home_mask) | home_base;

  // Register the flit
  always_ff @(posedge clk) begin
    if (rst) begin
      flit_valid <= 1'b0;
    end
    else begin
      flit_valid <= send;
    end
  end

  // Withdraw the flit as soon as rst rises
  // The register clears only at the next edge, and no flit may pass while the block is in reset.
  assign mesh_out_valid = flit_valid & ~rst;

  always_ff @(posedge clk) begin
    if (send) begin
      flit_opcode <= head.opcode;
      flit_destination <= home_node;
      flit_source <= node_id;
      flit_txn <= head.txn;
      flit_owned <= head.owned;
      flit_addr <= head.addr;
    end
  end

  // Fill the unused fields with zeros
  assign mesh_out_flit[287:256] = {1'b0, flit_opcode, flit_destination, flit_source, flit_txn, 6'd0};
  assign mesh_out_flit[255:0] = {213'd0, flit_owned, flit_addr};

  // Send every flit as a single on the request channel
  assign mesh_out_vc = 2'd0;
  assign mesh_out_kind = 2'd3;

endmodule
