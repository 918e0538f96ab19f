// Fill and replay arbiter

module fill_replay_arb
  import mshr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic [7:0]                        fill_wait,

  // Fast fills from stage M
  input  logic [BANKS-1:0]                  fast_fill,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0]  fast_fill_entry,
  input  logic [BANKS-1:0][1:0]             fast_fill_state,
  input  logic [BANKS-1:0]                  fast_fill_epoch,
  input  logic [BEAT_BITS-1:0]              response_data,
  output logic                              fill_busy,

  // Ack-completed fills
  input  logic [BANKS-1:0]                  slow_fill,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0]  slow_fill_entry,
  input  logic [BANKS-1:0][1:0]             slow_fill_state,
  input  logic [BANKS-1:0]                  slow_fill_epoch,
  input  logic                              tail_incoming,
  input  logic                              tail_in_stage,
  input  logic [BANKS-1:0]                  data_bank_busy,
  input  logic [BANKS-1:0]                  intake_busy,
  input  logic [BANKS-1:0]                  fill_overdue,
  output logic                              age_tick,
  output logic [BANKS-1:0]                  fill_read,
  output logic                              fill_read_beat,
  output logic [ENTRY_BITS-1:0]             fill_read_entry,
  output logic                              credit_hold,

  // Fill ends
  output logic [BANKS-1:0]                  fill_done,
  output logic [ENTRY_BITS-1:0]             fill_done_entry,

  // SRAM outputs of the banks
  input  logic [BANKS-1:0][BEAT_BITS-1:0]   line_data,
  input  logic [BANKS-1:0][CTX_BITS-1:0]    context_data,

  // South fill port
  output logic                              fill_valid,
  output logic                              fill_beat,
  output logic [1:0]                        fill_state,
  output logic [BEAT_BITS-1:0]              fill_data,
  output logic [CTX_BITS-1:0]               fill_ctx,

  // Replay sources
  input  logic [BANKS-1:0]                  bank_replay_valid,
  input  logic [BANKS-1:0][3:0]             bank_replay_type,
  input  logic [BANKS-1:0][ADDR_BITS-1:0]   bank_replay_addr,
  input  logic [BANKS-1:0][NODE_BITS-1:0]   bank_replay_requester,
  input  logic [BANKS-1:0][TXN_BITS-1:0]    bank_replay_txn,
  input  logic [BANKS-1:0]                  bank_replay_epoch,
  input  logic [BANKS-1:0][5:0]             bank_replay_count,
  input  logic [BANKS-1:0]                  bank_replay_chained,
  output logic [BANKS-1:0]                  bank_replay_take,
  output logic [BANKS-1:0]                  bank_replay_sent,
  input  logic                              retry_valid,
  input  logic [ADDR_BITS-1:0]              retry_addr,
  input  logic [CTX_BITS-1:0]               retry_ctx,
  output logic                              retry_take,

  // South replay port
  output logic                              replay_valid,
  input  logic                              replay_ready,
  output logic [3:0]                        replay_type,
  output logic [ADDR_BITS-1:0]              replay_addr,
  output logic [NODE_BITS-1:0]              replay_requester,
  output logic [TXN_BITS-1:0]               replay_txn,
  output logic [CTX_BITS-1:0]               replay_ctx,

  // Forwards waiting at the port, checked against the miss in A2
  input  logic [ADDR_BITS-1:0]              check_addr,
  output logic                              port_hit,
  output logic                              forward_sent,

  output logic                              idle
);

  // Fast fill: beat 0 from the line SRAM at edge 3, beat 1 held since stage M at edge 4

  logic                  fast_any;
  logic [1:0]            fast_bank;
  logic [ENTRY_BITS-1:0] fast_entry;
  logic [1:0]            fast_state;
  logic                  fast_epoch;
  logic                  fast_first;
  logic                  fast_second;
  logic [1:0]            fast_bank_q;
  logic [ENTRY_BITS-1:0] fast_entry_q;
  logic [1:0]            fast_state_q;
  logic                  fast_epoch_q;
  logic [BEAT_BITS-1:0]  fast_beat1;

  assign fast_any = |fast_fill;

  always_comb begin
    fast_bank = '0;
    fast_entry = '0;
    fast_state = '0;
    fast_epoch = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (fast_fill[b]) begin
        fast_bank = fast_bank | 2'(b);
        fast_entry = fast_entry | fast_fill_entry[b];
        fast_state = fast_state | fast_fill_state[b];
        fast_epoch = fast_epoch | fast_fill_epoch[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fast_first <= 1'b0;
      fast_second <= 1'b0;
    end else begin
      fast_first <= fast_any;
      fast_second <= fast_first;
    end
  end

  always_ff @(posedge clk) begin
    if (fast_any) begin
      fast_bank_q <= fast_bank;
      fast_entry_q <= fast_entry;
      fast_state_q <= fast_state;
      fast_epoch_q <= fast_epoch;
      fast_beat1 <= response_data;
    end
  end

  assign fill_busy = fast_first;

  // Ack-completed fill: read both beats when no fast fill can claim the slots

  logic [1:0]            slow_pointer;
  logic [BANKS-1:0]      slow_candidate;
  logic                  slow_launch;
  logic [1:0]            slow_bank;
  logic                  slow_first;
  logic                  slow_second;
  logic [1:0]            slow_bank_q;
  logic [ENTRY_BITS-1:0] slow_entry_q;
  logic [1:0]            slow_state_q;
  logic                  slow_epoch_q;
  logic                  slow_free;
  logic [7:0]            age_period;
  logic [7:0]            age_count;

  // A tail in stage I or M, or a fast fill one cycle ahead, could claim the fill slots
  assign slow_free = !fast_first && !tail_in_stage && !tail_incoming && !slow_first;

  // A data flit for the bank in stage I or M, or a miss in A2, owns its SRAMs
  assign slow_candidate = slow_fill & ~intake_busy & ~data_bank_busy;

  // Pick a bank round-robin
  always_comb begin
    slow_launch = 1'b0;
    slow_bank = '0;
    for (int k = BANKS - 1; k >= 0; k--) begin
      if (slow_free && slow_candidate[2'(slow_pointer + 2'(k))]) begin
        slow_launch = 1'b1;
        slow_bank = slow_pointer + 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slow_pointer <= '0;
      slow_first <= 1'b0;
      slow_second <= 1'b0;
    end else begin
      if (slow_launch) begin
        slow_pointer <= slow_bank + 2'd1;
      end
      slow_first <= slow_launch;
      slow_second <= slow_first;
    end
  end

  always_ff @(posedge clk) begin
    if (slow_launch) begin
      slow_bank_q <= slow_bank;
      slow_entry_q <= slow_fill_entry[slow_bank];
      slow_state_q <= slow_fill_state[slow_bank];
      slow_epoch_q <= slow_fill_epoch[slow_bank];
    end
  end

  // Read beat 0 and the context at launch, beat 1 in the next cycle
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fill_read[b] = (slow_launch && (slow_bank == 2'(b))) || (slow_first && (slow_bank_q == 2'(b)));
    end
  end
  assign fill_read_beat = slow_first;
  assign fill_read_entry = slow_first ? slow_entry_q : slow_fill_entry[slow_bank];

  // Tick the fill ages every FILL_WAIT/2 cycles
  // An entry is overdue after two ticks, so within FILL_WAIT cycles of its completion and never before half of it.
  assign age_period = (fill_wait > 8'd3) ? {1'b0, fill_wait[7:1]} - 8'd1 : 8'd0;
  assign age_tick = age_count >= age_period;

  always_ff @(posedge clk) begin
    if (rst) begin
      age_count <= '0;
      credit_hold <= 1'b0;
    end else begin
      if (age_tick) begin
        age_count <= '0;
      end else begin
        age_count <= age_count + 8'd1;
      end
      credit_hold <= |fill_overdue;
    end
  end

  // Fill output registers

  logic                  fill_last;
  logic [1:0]            fill_bank;
  logic [ENTRY_BITS-1:0] fill_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
      fill_last <= 1'b0;
    end else begin
      fill_valid <= fast_first || fast_second || slow_first || slow_second;
      fill_last <= fast_second || slow_second;
    end
  end

  always_ff @(posedge clk) begin
    if (fast_first) begin
      fill_beat <= 1'b0;
      fill_state <= fast_state_q;
      fill_data <= line_data[fast_bank_q];
      fill_ctx <= {context_data[fast_bank_q][CTX_BITS-1:3], fast_epoch_q, context_data[fast_bank_q][1:0]};
      fill_bank <= fast_bank_q;
      fill_entry <= fast_entry_q;
    end else if (fast_second) begin
      fill_beat <= 1'b1;
      fill_data <= fast_beat1;
    end else if (slow_first) begin
      fill_beat <= 1'b0;
      fill_state <= slow_state_q;
      fill_data <= line_data[slow_bank_q];
      fill_ctx <= {context_data[slow_bank_q][CTX_BITS-1:3], slow_epoch_q, context_data[slow_bank_q][1:0]};
      fill_bank <= slow_bank_q;
      fill_entry <= slow_entry_q;
    end else if (slow_second) begin
      fill_beat <= 1'b1;
      fill_data <= line_data[slow_bank_q];
    end
  end

  // Tell the bank in the cycle of the last beat
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fill_done[b] = fill_last && (fill_bank == 2'(b));
    end
  end
  assign fill_done_entry = fill_entry;

  // Replay: round-robin over the banks and the retry queue into an output register with one skid slot

  localparam int SOURCES = BANKS + 1;
  localparam int ITEM_BITS = 4 + ADDR_BITS + NODE_BITS + TXN_BITS + CTX_BITS;

  logic [SOURCES-1:0]                source_valid;
  logic [SOURCES-1:0][ITEM_BITS-1:0] source_item;
  logic [2:0]                        replay_pointer;
  logic                              grant_any;
  logic [2:0]                        grant;
  logic [SOURCES-1:0]                at_or_after;
  logic [SOURCES-1:0]                upper_valid;
  logic [SOURCES-1:0]                upper_grant;
  logic [SOURCES-1:0]                lower_grant;
  logic [SOURCES-1:0]                grant_onehot;
  logic [ITEM_BITS-1:0]              granted_item;
  logic                              skid_valid;
  logic [ITEM_BITS-1:0]              skid_item;
  logic [ITEM_BITS-1:0]              out_item;
  logic                              out_load;
  logic [2:0]                        skid_source;
  logic [2:0]                        out_source;
  logic                              skid_chained;
  logic                              out_chained;
  logic                              granted_chained;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      source_valid[b] = bank_replay_valid[b];
      source_item[b] = {bank_replay_type[b], bank_replay_addr[b], bank_replay_requester[b], bank_replay_txn[b], 37'd0, bank_replay_count[b], bank_replay_epoch[b], 2'b00};
    end
    source_valid[BANKS] = retry_valid;
    source_item[BANKS] = {REPLAY_RETRY, retry_addr, retry_ctx[9:3], retry_ctx[19:10], retry_ctx};
  end

  // Grant only while the skid slot is empty, so no source waits on replay_ready
  // The first valid source at or after the pointer wins, else the first valid source overall.
  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      at_or_after[k] = 3'(k) >= replay_pointer;
    end
  end

  assign upper_valid = source_valid & at_or_after;

  always_comb begin
    upper_grant = '0;
    lower_grant = '0;
    for (int k = SOURCES - 1; k >= 0; k--) begin
      if (upper_valid[k]) begin
        upper_grant = '0;
        upper_grant[k] = 1'b1;
      end
      if (source_valid[k]) begin
        lower_grant = '0;
        lower_grant[k] = 1'b1;
      end
    end
  end

  assign grant_onehot = (|upper_valid) ? upper_grant : lower_grant;
  assign grant_any = !skid_valid && (|source_valid);

  always_comb begin
    grant = '0;
    for (int k = 0; k < SOURCES; k++) begin
      if (grant_onehot[k]) begin
        grant = grant | 3'(k);
      end
    end
  end

  always_comb begin
    granted_item = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (grant_onehot[s]) begin
        granted_item = granted_item | source_item[s];
      end
    end
  end

  always_comb begin
    granted_chained = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      bank_replay_take[b] = grant_any && grant_onehot[b];
      if (grant_onehot[b]) begin
        granted_chained = bank_replay_chained[b];
      end
    end
  end
  assign retry_take = grant_any && grant_onehot[BANKS];

  assign out_load = !replay_valid || replay_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_pointer <= '0;
      replay_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (grant_any) begin
        replay_pointer <= (grant == 3'(SOURCES - 1)) ? 3'd0 : grant + 3'd1;
      end
      if (out_load) begin
        replay_valid <= skid_valid || grant_any;
        skid_valid <= 1'b0;
      end else if (grant_any) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Clock the output and skid registers through gates
  // replay_ready arrives late, so it opens two clock gates instead of steering 230 register inputs.
  logic out_clk;
  logic skid_load;
  logic skid_clk;

  assign skid_load = grant_any && !out_load;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_item <= skid_valid ? skid_item : granted_item;
    out_source <= skid_valid ? skid_source : grant;
    out_chained <= skid_valid ? skid_chained : granted_chained;
  end

  always_ff @(posedge skid_clk) begin
    skid_item <= granted_item;
    skid_source <= grant;
    skid_chained <= granted_chained;
  end

  // Report each chain record as it transfers
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_replay_sent[b] = replay_valid && replay_ready && out_chained && (out_source == 3'(b));
    end
  end

  assign replay_type = out_item[ITEM_BITS-1 -: 4];
  assign replay_addr = out_item[ITEM_BITS-5 -: ADDR_BITS];
  assign replay_requester = out_item[CTX_BITS+TXN_BITS+NODE_BITS-1 -: NODE_BITS];
  assign replay_txn = out_item[CTX_BITS+TXN_BITS-1 -: TXN_BITS];
  assign replay_ctx = out_item[CTX_BITS-1:0];

  // Match the miss in A2 against queued forwards in the output and skid registers
  assign port_hit = (replay_valid && !out_chained && (out_source != 3'(BANKS)) && (out_item[CTX_BITS+TXN_BITS+NODE_BITS +: ADDR_BITS] == check_addr))
                 || (skid_valid && !skid_chained && (skid_source != 3'(BANKS)) && (skid_item[CTX_BITS+TXN_BITS+NODE_BITS +: ADDR_BITS] == check_addr));

  // Report a queued forward as it transfers, for the misses that wait in the intake
  assign forward_sent = replay_valid && replay_ready && !out_chained && (out_source != 3'(BANKS));

  assign idle = !replay_valid && !skid_valid && !fast_first && !fast_second && !slow_first && !slow_second && !fill_valid;

endmodule
