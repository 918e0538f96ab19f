// Miss allocation intake

module alloc_intake
  import mshr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic [2:0]                        generation,

  // South allocation port
  input  logic                              alloc_valid,
  output logic                              alloc_ready,
  input  logic [ADDR_BITS-1:0]              alloc_addr,
  input  logic [CTX_BITS-1:0]               alloc_ctx,

  // Stage A1 match in the banks
  output logic [TAG_BITS-1:0]               intake_tag,
  input  logic [BANKS-1:0]                  intake_hit,

  // Stage A2 allocation in the banks
  output logic [BANKS-1:0]                  allocate,
  output logic [TAG_BITS-1:0]               allocate_tag,
  output logic [CTX_BITS-1:0]               allocate_ctx,
  output logic [ADDR_BITS-1:0]              check_addr,
  input  logic [BANKS-1:0]                  entry_free,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0]  free_entry,
  input  logic [BANKS-1:0]                  record_spare,
  input  logic [BANKS-1:0]                  record_ready,
  input  logic [BANKS-1:0]                  context_busy,
  input  logic [BANKS-1:0]                  queued_hit,
  input  logic                              port_hit,
  input  logic                              forward_sent,
  input  logic [ADDR_BITS-1:0]              forward_sent_addr,
  output logic [BANKS-1:0]                  bank_busy,
  output logic [1:0]                        intake_count,
  output logic                              intake_advance,

  // Request to mesh egress
  output logic                              request_valid,
  input  logic                              request_ready,
  output logic                              request_opcode,
  output logic                              request_owned,
  output logic [ADDR_BITS-1:0]              request_addr,
  output logic [TXN_BITS-1:0]               request_txn,

  // Retry queue
  output logic                              retry_valid,
  output logic [ADDR_BITS-1:0]              retry_addr,
  output logic [CTX_BITS-1:0]               retry_ctx,
  input  logic                              retry_take,

  // Status
  output logic                              retry_event,
  output logic                              idle
);

  // Stage A0: two-entry skid behind a registered ready
  // The skid shifts, so the oldest miss always sits in the head register that feeds the compares of A1.
  logic [ADDR_BITS-1:0] head_addr;
  logic [CTX_BITS-1:0]  head_ctx;
  logic [ADDR_BITS-1:0] second_addr;
  logic [CTX_BITS-1:0]  second_ctx;
  logic [1:0]           skid_count;
  logic [1:0]           skid_next_count;
  logic                 accept;
  logic                 advance;
  logic                 head_valid;
  logic                 head_load;
  logic                 second_load;
  logic                 accept_sent;
  logic                 head_sent;
  logic                 second_sent;

  assign accept = alloc_valid && alloc_ready;
  assign skid_next_count = skid_count + 2'(accept) - 2'(advance);
  assign head_valid = skid_count != 2'd0;
  assign head_load = (skid_count == 2'd0) || advance;
  assign second_load = accept && (skid_count == 2'd1) && !advance;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_addr <= (skid_count == 2'd2) ? second_addr : alloc_addr;
      head_ctx <= (skid_count == 2'd2) ? second_ctx : alloc_ctx;
    end
    if (second_load) begin
      second_addr <= alloc_addr;
      second_ctx <= alloc_ctx;
    end
  end

  // Note a forward of the line that transfers at the replay port while the miss waits
  // The L2 offered the miss before it could see the forward, so the miss is refused.
  assign accept_sent = forward_sent && (forward_sent_addr == alloc_addr);

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_sent <= (skid_count == 2'd2) ? (second_sent || (forward_sent && (forward_sent_addr == second_addr))) : accept_sent;
    end else begin
      head_sent <= head_sent || (forward_sent && (forward_sent_addr == head_addr));
    end
    if (second_load) begin
      second_sent <= accept_sent;
    end else begin
      second_sent <= second_sent || (forward_sent && (forward_sent_addr == second_addr));
    end
  end

  assign intake_count = skid_next_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
      alloc_ready <= 1'b0;
    end else begin
      skid_count <= skid_next_count;
      alloc_ready <= skid_next_count != 2'd2;
    end
  end

  // Stage A1: steer and match

  logic                 a2_valid;
  logic [ADDR_BITS-1:0] a2_addr;
  logic [CTX_BITS-1:0]  a2_ctx;
  logic                 a2_matched;
  logic                 a2_sent;
  logic                 a2_done;
  logic [1:0]           head_bank;
  logic                 head_matched;

  assign head_bank = head_addr[1:0];
  assign intake_tag = head_addr[ADDR_BITS-1:2];
  assign head_matched = intake_hit[head_bank] || (a2_valid && (a2_addr == head_addr));
  assign advance = head_valid && (!a2_valid || a2_done);
  assign intake_advance = advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      a2_valid <= 1'b0;
    end else if (!a2_valid || a2_done) begin
      a2_valid <= head_valid;
    end
  end

  // Keep a copy of the A2 address for the compares against queued forwards
  // It spares the allocation path the fan-out of about twenty 42-bit compares.
  always_ff @(posedge clk) begin
    if (advance) begin
      check_addr <= head_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      a2_addr <= head_addr;
      a2_ctx <= head_ctx;
      a2_matched <= head_matched;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      a2_sent <= head_sent || (forward_sent && (forward_sent_addr == head_addr));
    end else begin
      a2_sent <= a2_sent || (forward_sent && (forward_sent_addr == check_addr));
    end
  end

  // Stage A2: allocate or refuse

  logic [1:0]           a2_bank;
  logic                 refuse;
  logic                 refuse_now;
  logic                 a2_refusing;
  logic                 allocate_go;
  logic                 retry_go;
  logic                 retry_full;

  assign a2_bank = a2_addr[1:0];
  // Refuse a line that is live, has no entry or record, or has a forward waiting for or sent at the replay port
  // A miss once refused stays refused while it waits for the retry queue.
  assign refuse_now = a2_matched || a2_sent || !entry_free[a2_bank] || !record_spare[a2_bank] || queued_hit[a2_bank] || port_hit;
  assign refuse = refuse_now || a2_refusing;

  always_ff @(posedge clk) begin
    if (rst) begin
      a2_refusing <= 1'b0;
    end else begin
      a2_refusing <= a2_valid && refuse && !a2_done;
    end
  end

  // Hold while the context SRAM may serve a fast fill, the egress queue is full or no record is prefetched
  assign allocate_go = a2_valid && !refuse && request_ready && !context_busy[a2_bank] && record_ready[a2_bank];
  assign retry_go = a2_valid && refuse && !retry_full;
  assign a2_done = allocate_go || retry_go;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      allocate[b] = allocate_go && (a2_bank == 2'(b));
      bank_busy[b] = allocate_go && (a2_bank == 2'(b));
    end
  end

  assign allocate_tag = a2_addr[ADDR_BITS-1:2];
  assign allocate_ctx = a2_ctx;

  assign request_valid = allocate_go;
  assign request_opcode = a2_ctx[0];
  assign request_owned = a2_ctx[1];
  assign request_addr = a2_addr;
  assign request_txn = {generation, a2_bank, free_entry[a2_bank]};

  // Retry queue

  logic [RETRY_DEPTH-1:0][ADDR_BITS-1:0] retry_addr_queue;
  logic [RETRY_DEPTH-1:0][CTX_BITS-1:0]  retry_ctx_queue;
  logic                                  retry_write;
  logic                                  retry_read;
  logic [1:0]                            retry_count;

  assign retry_full = retry_count == 2'(RETRY_DEPTH);

  always_ff @(posedge clk) begin
    if (retry_go) begin
      retry_addr_queue[retry_write] <= a2_addr;
      retry_ctx_queue[retry_write] <= a2_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_write <= 1'b0;
      retry_read <= 1'b0;
      retry_count <= '0;
    end else begin
      if (retry_go) begin
        retry_write <= !retry_write;
      end
      if (retry_take) begin
        retry_read <= !retry_read;
      end
      retry_count <= retry_count + 2'(retry_go) - 2'(retry_take);
    end
  end

  assign retry_valid = retry_count != 2'd0;
  assign retry_addr = retry_addr_queue[retry_read];
  assign retry_ctx = retry_ctx_queue[retry_read];

  assign retry_event = retry_go;
  assign idle = !head_valid && !a2_valid && !retry_valid;

endmodule
