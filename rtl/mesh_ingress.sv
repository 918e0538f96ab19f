// Mesh ingress

module mesh_ingress
  import mshr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [2:0]            generation,

  // North input
  input  logic                  mesh_in_valid,
  input  logic [1:0]            mesh_in_vc,
  input  logic [1:0]            mesh_in_kind,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [FLIT_BITS-1:0]  mesh_in_flit,
  // verilator lint_on UNUSEDSIGNAL
  output logic [2:0]            mesh_in_credit,
  input  logic                  credit_hold,

  // Response in stage M
  output logic                  response_valid,
  output logic [1:0]            response_bank,
  output logic [1:0]            response_kind,
  output logic                  response_exclusive,
  output logic [ENTRY_BITS-1:0] response_entry,
  output logic [5:0]            response_count,
  output logic                  response_epoch,
  output logic [BEAT_BITS-1:0]  response_data,

  // Forward in stage M
  output logic                  forward_valid,
  output logic [1:0]            forward_bank,
  output logic [BANKS-1:0][1:0] forward_type,
  output logic [BANKS-1:0][TAG_BITS-1:0] forward_tag,
  output logic [NODE_BITS-1:0]  forward_requester,
  output logic [TXN_BITS-1:0]   forward_txn,
  output logic [BANKS-1:0]      forward_epoch,
  output logic [5:0]            forward_count,
  input  logic                  forward_done,

  // Data flit in stage I, for the fill slot planner
  output logic                  data_incoming,
  output logic                  tail_incoming,
  output logic [1:0]            incoming_bank,

  // Status
  output logic                  dropped_event,
  output logic                  error_event,
  output logic                  idle
);

  // Stage I: north input registers
  // Destination and source node are not registered, because ingress never reads them.

  logic                 in_valid;
  logic [1:0]           in_vc;
  logic [1:0]           in_kind;
  logic [1:0]           in_opcode;
  logic                 in_epoch;
  logic [TXN_BITS-1:0]  in_txn;
  logic [5:0]           in_count;
  logic [BEAT_BITS-1:0] in_payload;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= mesh_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_vc <= mesh_in_vc;
    in_kind <= mesh_in_kind;
    in_opcode <= mesh_in_flit[287:286];
    in_epoch <= mesh_in_flit[278];
    in_txn <= mesh_in_flit[271:262];
    in_count <= mesh_in_flit[261:256];
    in_payload <= mesh_in_flit[BEAT_BITS-1:0];
  end

  // Stage D: decode and check

  logic [1:0]          opcode;
  logic [TXN_BITS-1:0] txn;
  logic                is_response;
  logic                is_forward;
  logic                bad_vc;
  logic                response_data_kind;
  logic                response_ack_kind;
  logic                response_legal;
  logic                response_stale;
  logic                response_pass;
  logic                forward_legal;
  logic                forward_in;
  logic                flit_error;

  assign opcode = in_opcode;
  assign txn = in_txn;
  assign is_response = in_valid && (in_vc == VC_RESPONSE);
  assign is_forward = in_valid && (in_vc == VC_FORWARD);
  assign bad_vc = in_valid && ((in_vc == VC_REQUEST) || (in_vc == 2'd3));

  assign response_data_kind = ((opcode == OP_DATA_S) || (opcode == OP_DATA_E)) && ((in_kind == KIND_HEAD) || (in_kind == KIND_TAIL));
  assign response_ack_kind = (opcode == OP_INV_ACK) && (in_kind == KIND_SINGLE);
  assign response_legal = response_data_kind || response_ack_kind;
  assign response_stale = txn[9:7] != generation;
  assign response_pass = is_response && response_legal && !response_stale;

  assign forward_legal = (opcode != 2'd3) && (in_kind == KIND_SINGLE);
  assign forward_in = is_forward && forward_legal;

  assign flit_error = bad_vc || (is_response && !response_legal) || (is_forward && !forward_legal);

  // Flag errors and stale responses one cycle later, in step with the checks of stage M
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_event <= 1'b0;
      error_event <= 1'b0;
    end else begin
      dropped_event <= is_response && response_legal && response_stale;
      error_event <= flit_error;
    end
  end

  // Response register, taken every cycle

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= response_pass;
    end
  end

  always_ff @(posedge clk) begin
    response_bank <= txn[6:5];
    response_kind <= in_kind;
    response_exclusive <= opcode == OP_DATA_E;
    response_entry <= txn[4:0];
    response_count <= in_count;
    response_epoch <= in_epoch;
    response_data <= in_payload;
  end

  assign data_incoming = is_response && (in_kind != KIND_SINGLE);
  assign tail_incoming = is_response && (in_kind == KIND_TAIL);
  assign incoming_bank = txn[6:5];

  // Forward buffer, served in arrival order

  localparam int FORWARD_WIDTH = 6 + 2 + ADDR_BITS + NODE_BITS + TXN_BITS + 1;

  logic [FORWARD_DEPTH-1:0][FORWARD_WIDTH-1:0] buffer;
  logic [1:0]                                  buffer_write;
  logic [1:0]                                  buffer_read;
  logic [2:0]                                  buffer_count;
  logic [FORWARD_WIDTH-1:0]                    decoded;
  logic [FORWARD_WIDTH-1:0]                    next_forward;
  logic                                        buffer_any;
  logic                                        stage_free;
  logic                                        bypass;
  logic                                        push;
  logic                                        pop;

  assign decoded = {in_count, opcode, in_payload[41:0], in_payload[48:42], txn, in_payload[49]};
  assign buffer_any = buffer_count != 3'd0;
  assign stage_free = !forward_valid || forward_done;
  assign pop = stage_free && buffer_any;
  assign bypass = stage_free && !buffer_any && forward_in;
  assign push = forward_in && !bypass;
  assign next_forward = buffer_any ? buffer[buffer_read] : decoded;

  // Write every decoded forward into the free slot
  // Only the pointer depends on the bypass, which comes late from stage M. The buffer never holds four forwards when a
  // fifth arrives, because only four credits exist.
  always_ff @(posedge clk) begin
    if (forward_in) begin
      buffer[buffer_write] <= decoded;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
    end else begin
      if (push) begin
        buffer_write <= buffer_write + 2'd1;
      end
      if (pop) begin
        buffer_read <= buffer_read + 2'd1;
      end
      buffer_count <= buffer_count + 3'(push) - 3'(pop);
    end
  end

  // Forward register of stage M, held until its bank takes it
  always_ff @(posedge clk) begin
    if (rst) begin
      forward_valid <= 1'b0;
    end else if (stage_free) begin
      forward_valid <= buffer_any || forward_in;
    end
  end

  // Clock the forward fields only when the register moves on
  // The bank's decision comes late in the cycle, so it opens one clock gate instead of steering 300 register inputs.
  logic forward_clk;

  clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (stage_free),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  // Give each bank its own copy of the fields that fan out to every entry
  always_ff @(posedge forward_clk) begin
    forward_type <= {BANKS{next_forward[61:60]}};
    forward_bank <= next_forward[19:18];
    forward_tag <= {BANKS{next_forward[59:20]}};
    forward_requester <= next_forward[17:11];
    forward_txn <= next_forward[10:1];
    forward_epoch <= {BANKS{next_forward[0]}};
    forward_count <= next_forward[67:62];
  end

  // Credits

  logic [1:0] forward_freed;
  logic       response_freed;
  logic [2:0] startup;
  logic       startup_grant;
  logic [2:0] forward_owed;
  logic [2:0] response_owed;
  logic       forward_send;
  logic       response_send;
  logic [2:0] forward_credit;

  // A forward frees its slot when it leaves the buffer or is dropped in stage D
  assign forward_freed = 2'(pop) + 2'(bypass) + 2'(is_forward && !forward_legal);
  assign response_freed = is_response;

  // Grant the four start-up credits of each VC in the fifth to eighth cycle after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      startup <= '0;
    end else if (startup != 3'd7) begin
      startup <= startup + 3'd1;
    end
  end
  assign startup_grant = startup == 3'd3;

  assign forward_send = forward_owed != 3'd0;
  assign response_send = (response_owed != 3'd0) && !credit_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_owed <= '0;
      response_owed <= '0;
      forward_credit <= '0;
    end else begin
      forward_owed <= forward_owed + 3'(forward_freed) + (startup_grant ? 3'd4 : 3'd0) - 3'(forward_send);
      response_owed <= response_owed + 3'(response_freed) + (startup_grant ? 3'd4 : 3'd0) - 3'(response_send);
      forward_credit <= {response_send, forward_send, 1'b0};
    end
  end

  assign mesh_in_credit = forward_credit;

  assign idle = !in_valid && !buffer_any && !forward_valid && !response_valid;

endmodule
