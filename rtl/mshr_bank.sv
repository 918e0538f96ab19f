// Miss buffer bank

module mshr_bank
  import mshr_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Response in stage M
  input  logic                    response_valid,
  input  logic [1:0]              response_kind,
  input  logic                    response_exclusive,
  input  logic [ENTRY_BITS-1:0]   response_entry,
  input  logic [5:0]              response_count,
  input  logic                    response_epoch,
  input  logic [BEAT_BITS-1:0]    response_data,
  input  logic                    fill_busy,
  output logic                    response_dropped,
  output logic                    response_error,
  output logic                    fast_fill,
  output logic [ENTRY_BITS-1:0]   fast_fill_entry,
  output logic [1:0]              fast_fill_state,
  output logic                    fast_fill_epoch,

  // Forward in stage M
  input  logic                    forward_valid,
  input  logic [1:0]              forward_type,
  input  logic [TAG_BITS-1:0]     forward_tag,
  input  logic [NODE_BITS-1:0]    forward_requester,
  input  logic [TXN_BITS-1:0]     forward_txn,
  input  logic                    forward_epoch,
  output logic                    forward_done,
  output logic                    forward_refused,

  // Allocation
  input  logic [TAG_BITS-1:0]     intake_tag,
  output logic                    intake_hit,
  input  logic                    allocate,
  input  logic [TAG_BITS-1:0]     allocate_tag,
  input  logic [CTX_BITS-1:0]     allocate_ctx,
  output logic                    entry_free,
  output logic [ENTRY_BITS-1:0]   free_entry,
  output logic                    record_spare,
  output logic                    record_ready,
  output logic                    context_busy,

  // Ack-completed fills
  output logic                    slow_fill,
  output logic [ENTRY_BITS-1:0]   slow_fill_entry,
  output logic [1:0]              slow_fill_state,
  output logic                    slow_fill_epoch,
  input  logic                    age_tick,
  output logic                    fill_overdue,
  input  logic                    fill_read,
  input  logic                    fill_read_beat,
  input  logic [ENTRY_BITS-1:0]   fill_read_entry,
  input  logic                    fill_done,
  input  logic [ENTRY_BITS-1:0]   fill_done_entry,
  output logic [BEAT_BITS-1:0]    line_data,
  output logic [CTX_BITS-1:0]     context_data,

  // Replay source
  output logic                    replay_valid,
  output logic [3:0]              replay_type,
  output logic [ADDR_BITS-1:0]    replay_addr,
  output logic [NODE_BITS-1:0]    replay_requester,
  output logic [TXN_BITS-1:0]     replay_txn,
  output logic                    replay_chained,
  input  logic                    replay_take,
  input  logic                    replay_sent,

  // Status
  output logic [7:0]              free_records,
  output logic [ENTRY_BITS:0]     live_entries,
  output logic                    idle
);

  // Entry fields
  logic [ENTRIES-1:0][1:0]             entry_state;
  logic [ENTRIES-1:0][TAG_BITS-1:0]    entry_tag;
  logic [ENTRIES-1:0]                  entry_opcode;
  logic [ENTRIES-1:0]                  entry_owned;
  logic [ENTRIES-1:0]                  entry_epoch;
  logic [ENTRIES-1:0][6:0]             entry_ack;
  logic [ENTRIES-1:0]                  entry_beat0;
  logic [ENTRIES-1:0]                  entry_beat1;
  logic [ENTRIES-1:0]                  entry_exclusive;
  logic [ENTRIES-1:0]                  entry_use_once;
  logic [ENTRIES-1:0]                  entry_granted;
  logic [ENTRIES-1:0]                  entry_getm;
  logic [ENTRIES-1:0]                  entry_pending;
  logic [ENTRIES-1:0]                  entry_overdue;
  logic [ENTRIES-1:0][RECORD_BITS-1:0] entry_head;
  logic [ENTRIES-1:0][RECORD_BITS-1:0] entry_tail;
  logic [ENTRIES-1:0]                  forward_hits;
  logic [ENTRIES-1:0]                  intake_hits;

  // Per-entry controls
  logic [ENTRIES-1:0] allocate_select;
  logic [ENTRIES-1:0] response_select;
  logic [ENTRIES-1:0] forward_select;
  logic [ENTRIES-1:0] fill_start_select;
  logic [ENTRIES-1:0] fill_done_select;
  logic [ENTRIES-1:0] accept_select;
  logic [ENTRIES-1:0] release_select;

  // Free records
  logic [RECORDS-1:0]     free_map;
  logic [7:0]             free_count;
  logic                   spare_valid;
  logic [RECORD_BITS-1:0] spare_record;
  logic                   other_valid;
  logic [RECORD_BITS-1:0] other_record;
  logic [4:0]             reserved;

  // Record taken by an append, written one cycle later
  logic                    chain_write_valid;
  logic [RECORD_BITS-1:0]  chain_write_record;
  logic [RECORD_WIDTH-1:0] chain_write_data;

  // Replay queue
  logic [REPLAY_DEPTH-1:0][3:0]           queue_type;
  logic [REPLAY_DEPTH-1:0][TAG_BITS-1:0]  queue_tag;
  logic [REPLAY_DEPTH-1:0][NODE_BITS-1:0] queue_requester;
  logic [REPLAY_DEPTH-1:0][TXN_BITS-1:0]  queue_txn;
  logic [REPLAY_DEPTH-1:0][TOKEN_INDEX_BITS:0] queue_order;
  logic [1:0]                             queue_write;
  logic [1:0]                             queue_read;
  logic [2:0]                             queue_count;

  // Drain tokens
  logic [TOKEN_DEPTH-1:0][ENTRY_BITS-1:0] token_entry;
  logic [TOKEN_INDEX_BITS:0]              token_write;
  logic [TOKEN_INDEX_BITS:0]              token_read;
  logic [TOKEN_INDEX_BITS:0]              token_after;
  logic [ENTRY_BITS-1:0]                  token_head;

  // Chain walk
  logic                    walk_started;
  logic                    walk_inflight;
  logic                    walk_half;
  logic [RECORD_BITS-1:0]  walk_pointer;
  logic [1:0]              slot_valid;
  logic [1:0][RECORD_WIDTH-1:0] slot_data;
  logic [1:0]              unsent;

  // Shared entry controls
  logic                   response_complete;
  logic                   response_slow;
  logic                   append;
  logic                   append_getm;
  logic                   mark_use_once;
  logic [RECORD_BITS-1:0] append_record;
  logic [RECORD_BITS-1:0] allocate_record;

  // Entry array
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    mshr_entry u_entry (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .forward_tag        (forward_tag),
      .intake_tag         (intake_tag),
      .forward_hit        (forward_hits[i]),
      .intake_hit         (intake_hits[i]),
      .allocate           (allocate_select[i]),
      .allocate_tag       (allocate_tag),
      .allocate_opcode    (allocate_ctx[0]),
      .allocate_owned     (allocate_ctx[1]),
      .allocate_epoch     (allocate_ctx[2]),
      .allocate_record    (allocate_record),
      .response_select    (response_select[i]),
      .response_kind      (response_kind),
      .response_count     (response_count),
      .response_exclusive (response_exclusive),
      .response_epoch     (response_epoch),
      .response_complete  (response_complete),
      .response_slow      (response_slow),
      .forward_select     (forward_select[i]),
      .forward_append     (append),
      .forward_getm       (append_getm),
      .forward_mark       (mark_use_once),
      .append_record      (append_record),
      .fill_start         (fill_start_select[i]),
      .age_tick           (age_tick),
      .fill_done          (fill_done_select[i]),
      .accept             (accept_select[i]),
      .accept_next        (slot_data[0][RECORD_BITS-1:0]),
      .release_entry      (release_select[i]),
      .state              (entry_state[i]),
      .tag                (entry_tag[i]),
      .opcode             (entry_opcode[i]),
      .owned              (entry_owned[i]),
      .epoch              (entry_epoch[i]),
      .ack                (entry_ack[i]),
      .beat0              (entry_beat0[i]),
      .beat1              (entry_beat1[i]),
      .exclusive          (entry_exclusive[i]),
      .use_once           (entry_use_once[i]),
      .granted            (entry_granted[i]),
      .getm_chained       (entry_getm[i]),
      .fill_pending       (entry_pending[i]),
      .fill_overdue       (entry_overdue[i]),
      .head               (entry_head[i]),
      .tail               (entry_tail[i])
    );
  end

  // Response: index the entry by transaction ID

  logic [ENTRIES-1:0] response_onehot;
  logic [1:0]         response_state;
  logic               response_beat0;
  logic               response_beat1;
  logic [6:0]         response_ack;
  logic               response_entry_exclusive;
  logic               response_entry_use_once;
  logic               response_entry_granted;
  logic               response_wait;
  logic               response_ok;
  logic               response_take;
  logic               tail_complete;
  logic               ack_complete;
  logic               line_write;

  // Decode the entry number
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      response_onehot[i] = response_valid && (response_entry == ENTRY_BITS'(i));
    end
  end

  // Select the entry fields
  always_comb begin
    response_state = '0;
    response_beat0 = 1'b0;
    response_beat1 = 1'b0;
    response_ack = '0;
    response_entry_exclusive = 1'b0;
    response_entry_use_once = 1'b0;
    response_entry_granted = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (response_onehot[i]) begin
        response_state = response_state | entry_state[i];
        response_beat0 = response_beat0 | entry_beat0[i];
        response_beat1 = response_beat1 | entry_beat1[i];
        response_ack = response_ack | entry_ack[i];
        response_entry_exclusive = response_entry_exclusive | entry_exclusive[i];
        response_entry_use_once = response_entry_use_once | entry_use_once[i];
        response_entry_granted = response_entry_granted | entry_granted[i];
      end
    end
  end

  // Check the beat order
  assign response_wait = response_state == STATE_WAIT;
  always_comb begin
    case (response_kind)
      KIND_HEAD: response_ok = !response_beat0;
      KIND_TAIL: response_ok = response_beat0 && !response_beat1;
      default:   response_ok = 1'b1;
    endcase
  end

  assign response_take = response_valid && response_wait && response_ok;
  assign response_dropped = response_valid && !response_wait;
  assign response_error = response_valid && response_wait && !response_ok;
  assign response_select = response_onehot & {ENTRIES{response_take}};

  // Decide completion
  // A tail right behind another fast fill would collide with it at the fill port, so it is written and leaves by the ack-completed path.
  assign tail_complete = response_take && (response_kind == KIND_TAIL) && (response_ack == 7'd0);
  assign ack_complete = response_take && (response_kind == KIND_SINGLE) && response_beat0 && response_beat1 && (response_ack == 7'd1);
  assign fast_fill = tail_complete && !fill_busy;
  assign response_complete = tail_complete || ack_complete;
  assign response_slow = ack_complete || (tail_complete && fill_busy);

  assign fast_fill_entry = response_entry;
  assign fast_fill_epoch = response_entry_granted;
  always_comb begin
    if (response_entry_exclusive) begin
      fast_fill_state = FILL_EXCLUSIVE;
    end else if (response_entry_use_once) begin
      fast_fill_state = FILL_USE_ONCE;
    end else begin
      fast_fill_state = FILL_SHARED;
    end
  end

  // Line and context SRAMs

  logic                  line_enable;
  logic [5:0]            line_address;
  logic                  context_enable;
  logic [ENTRY_BITS-1:0] context_address;

  assign line_write = response_take && ((response_kind == KIND_HEAD) || ((response_kind == KIND_TAIL) && !fast_fill));
  assign line_enable = line_write || fast_fill || fill_read;

  always_comb begin
    if (fill_read) begin
      line_address = {fill_read_entry, fill_read_beat};
    end else begin
      line_address = {response_entry, line_write && (response_kind == KIND_TAIL)};
    end
  end

  sram_line u_line (
    .clk        (clk),
    .enable     (line_enable),
    .write      (line_write),
    .address    (line_address),
    .write_data (response_data),
    .read_data  (line_data)
  );

  // Fast fill read wins, then the allocation write
  assign context_busy = response_valid && (response_kind == KIND_TAIL);
  assign context_enable = fast_fill || allocate || (fill_read && !fill_read_beat);

  always_comb begin
    if (allocate) begin
      context_address = free_entry;
    end else if (fast_fill) begin
      context_address = response_entry;
    end else begin
      context_address = fill_read_entry;
    end
  end

  sram_context u_context (
    .clk        (clk),
    .enable     (context_enable),
    .write      (allocate),
    .address    (context_address),
    .write_data (allocate_ctx),
    .read_data  (context_data)
  );

  // Forward: match the line against live entries

  logic                   forward_active;
  logic                   forward_any;
  logic [1:0]             forward_state;
  logic                   forward_opcode;
  logic                   forward_owned;
  logic                   forward_entry_epoch;
  logic                   forward_getm_chained;
  logic                   forward_exclusive;
  logic [RECORD_BITS-1:0] forward_tail;
  logic                   forward_is_inv;
  logic                   forward_is_getm;
  logic                   forward_is_gets;
  logic                   forward_in_wait;
  logic                   forward_in_fill;
  logic                   forward_owned_match;
  logic                   to_queue;
  logic                   reserved_append;
  logic                   plain_append;
  logic                   refuse;
  logic                   spare_free;
  logic                   record_available;
  logic                   enqueue;
  logic                   append_uses_spare;
  logic                   queue_full;
  logic [3:0]             enqueue_type;

  assign forward_active = forward_valid && !response_valid;

  // Select the hit entry
  always_comb begin
    forward_any = 1'b0;
    forward_state = '0;
    forward_opcode = 1'b0;
    forward_owned = 1'b0;
    forward_entry_epoch = 1'b0;
    forward_getm_chained = 1'b0;
    forward_exclusive = 1'b0;
    forward_tail = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (forward_hits[i]) begin
        forward_any = 1'b1;
        forward_state = forward_state | entry_state[i];
        forward_opcode = forward_opcode | entry_opcode[i];
        forward_owned = forward_owned | entry_owned[i];
        forward_entry_epoch = forward_entry_epoch | entry_epoch[i];
        forward_getm_chained = forward_getm_chained | entry_getm[i];
        forward_exclusive = forward_exclusive | entry_exclusive[i];
        forward_tail = forward_tail | entry_tail[i];
      end
    end
  end

  assign forward_is_inv = forward_type == OP_INV;
  assign forward_is_getm = forward_type == OP_FWD_GETM;
  assign forward_is_gets = forward_type == OP_FWD_GETS;
  assign forward_in_wait = forward_any && (forward_state == STATE_WAIT);
  assign forward_in_fill = forward_any && (forward_state != STATE_WAIT);
  assign forward_owned_match = forward_owned && (forward_epoch == forward_entry_epoch) && !forward_is_inv;

  // Choose the outcome
  assign to_queue = !forward_any || (forward_in_wait && (forward_is_inv || forward_owned_match));
  assign reserved_append = forward_in_wait && forward_is_getm && !forward_getm_chained && !forward_owned_match;
  assign plain_append = forward_in_fill || (forward_in_wait && !forward_is_inv && !forward_owned_match && !reserved_append);

  // Count an allocation in the same cycle as taking one record and one reservation
  assign spare_free = allocate ? (free_count > ({3'b0, reserved} + 8'd2)) : (free_count > {3'b0, reserved});
  assign record_available = allocate ? (spare_valid && other_valid) : (spare_valid || other_valid);
  assign refuse = plain_append && !spare_free && forward_in_wait && forward_is_gets;
  assign queue_full = queue_count == 3'(REPLAY_DEPTH);

  assign append = forward_active && record_available && (reserved_append || (plain_append && spare_free));
  assign enqueue = forward_active && (to_queue || refuse) && !queue_full;
  assign forward_done = append || enqueue;
  assign forward_refused = enqueue && refuse;
  assign append_getm = forward_in_wait && forward_is_getm;
  assign mark_use_once = enqueue && forward_in_wait && forward_is_inv && !forward_opcode && !forward_exclusive;
  assign forward_select = forward_hits & {ENTRIES{append || mark_use_once}};

  always_comb begin
    if (refuse) begin
      enqueue_type = REPLAY_REFUSED;
    end else begin
      enqueue_type = {2'b00, forward_type};
    end
  end

  // Free records
  // Each prefetch register serves one chain SRAM, so one search per half refills both in the same cycle.
  localparam int HALF = RECORDS / 2;

  logic                   allocate_uses_spare;
  logic                   spare_taken;
  logic                   other_taken;
  logic                   spare_refill;
  logic                   other_refill;
  logic [HALF-1:0]        low_map;
  logic [HALF-1:0]        high_map;
  logic [HALF-1:0]        low_onehot;
  logic [HALF-1:0]        high_onehot;
  logic [5:0]             low_index;
  logic [5:0]             high_index;
  logic                   record_freed;
  logic [RECORD_BITS-1:0] freed_record;
  logic [RECORDS-1:0]     freed_onehot;
  logic [RECORDS-1:0]     taken_onehot;
  logic                   accept;
  logic                   release_active;
  logic [ENTRIES-1:0]     reserved_vector;

  // Find the lowest free record of each half
  assign low_map = free_map[HALF-1:0];
  assign high_map = free_map[RECORDS-1:HALF];
  assign low_onehot = low_map & (~low_map + 1'b1);
  assign high_onehot = high_map & (~high_map + 1'b1);

  always_comb begin
    low_index = '0;
    high_index = '0;
    for (int i = 0; i < HALF; i++) begin
      if (low_onehot[i]) begin
        low_index = low_index | 6'(i);
      end
      if (high_onehot[i]) begin
        high_index = high_index | 6'(i);
      end
    end
  end

  // Hand out the prefetched records
  assign allocate_uses_spare = spare_valid;
  assign allocate_record = allocate_uses_spare ? spare_record : other_record;
  assign append_uses_spare = spare_valid && !allocate;
  assign append_record = append_uses_spare ? spare_record : other_record;
  assign spare_taken = (allocate && allocate_uses_spare) || (append && append_uses_spare);
  assign other_taken = (allocate && !allocate_uses_spare) || (append && !append_uses_spare);

  // Refill from the map
  assign spare_refill = (!spare_valid || spare_taken) && (|low_map);
  assign other_refill = (!other_valid || other_taken) && (|high_map);

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      freed_onehot[i] = record_freed && (freed_record == RECORD_BITS'(i));
    end
  end
  assign taken_onehot = {high_onehot & {HALF{other_refill}}, low_onehot & {HALF{spare_refill}}};

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
      spare_valid <= 1'b0;
      other_valid <= 1'b0;
      free_count <= 8'(RECORDS);
    end else begin
      free_map <= (free_map & ~taken_onehot) | freed_onehot;
      if (spare_refill) begin
        spare_valid <= 1'b1;
      end else if (spare_taken) begin
        spare_valid <= 1'b0;
      end
      if (other_refill) begin
        other_valid <= 1'b1;
      end else if (other_taken) begin
        other_valid <= 1'b0;
      end
      free_count <= free_count - 8'(allocate) - 8'(append) + 8'(record_freed);
    end
  end

  always_ff @(posedge clk) begin
    if (spare_refill) begin
      spare_record <= {1'b0, low_index};
    end
    if (other_refill) begin
      other_record <= {1'b1, high_index};
    end
  end

  // Count reservations of waiting entries
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      reserved_vector[i] = (entry_state[i] == STATE_WAIT) && !entry_getm[i];
    end
  end
  always_comb begin
    reserved = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      reserved = reserved + 5'(reserved_vector[i]);
    end
  end

  assign free_records = free_count;
  assign record_spare = free_count >= ({3'b0, reserved} + 8'd2);
  assign record_ready = spare_valid || other_valid;

  // Allocation: lowest free entry

  always_comb begin
    entry_free = 1'b0;
    free_entry = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (entry_state[i] == STATE_FREE) begin
        entry_free = 1'b1;
        free_entry = ENTRY_BITS'(i);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      allocate_select[i] = allocate && (free_entry == ENTRY_BITS'(i));
    end
  end

  // Check an incoming miss against live entries
  assign intake_hit = |intake_hits;

  // Chain record write, one cycle after the append

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_write_valid <= 1'b0;
    end else begin
      chain_write_valid <= append;
    end
  end

  always_ff @(posedge clk) begin
    if (append) begin
      chain_write_record <= forward_tail;
      chain_write_data <= {2'b00, forward_type, forward_requester, forward_txn, append_record};
    end
  end

  // Replay order: queue items and drain tokens

  logic                   queue_first;
  logic                   token_any;
  logic                   walk_active;
  logic [ENTRY_BITS-1:0]  active_entry;
  logic [ENTRIES-1:0]     active_onehot;
  logic [RECORD_BITS-1:0] active_head;
  logic [RECORD_BITS-1:0] active_tail;
  logic [TAG_BITS-1:0]    active_tag;
  logic                   dequeue;
  logic                   append_active;

  assign token_any = token_write != token_read;
  assign queue_first = (queue_count != 3'd0) && (queue_order[queue_read] == token_read);
  assign walk_active = token_any && !queue_first;
  assign active_entry = token_head;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      active_onehot[i] = walk_active && (active_entry == ENTRY_BITS'(i));
    end
  end

  always_comb begin
    active_head = '0;
    active_tail = '0;
    active_tag = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (active_onehot[i]) begin
        active_head = active_head | entry_head[i];
        active_tail = active_tail | entry_tail[i];
        active_tag = active_tag | entry_tag[i];
      end
    end
  end

  // Push forwards in decision order
  always_ff @(posedge clk) begin
    if (enqueue) begin
      queue_type[queue_write] <= enqueue_type;
      queue_tag[queue_write] <= forward_tag;
      queue_requester[queue_write] <= forward_requester;
      queue_txn[queue_write] <= forward_txn;
      queue_order[queue_write] <= token_write;
    end
  end

  assign dequeue = replay_take && queue_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (enqueue) begin
        queue_write <= queue_write + 2'd1;
      end
      if (dequeue) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(enqueue) - 3'(dequeue);
    end
  end

  // Queue a drain token when a fill ends
  always_ff @(posedge clk) begin
    if (fill_done) begin
      token_entry[token_write[TOKEN_INDEX_BITS-1:0]] <= fill_done_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      token_write <= '0;
      token_read <= '0;
    end else begin
      if (fill_done) begin
        token_write <= token_write + 1'b1;
      end
      if (release_active) begin
        token_read <= token_read + 1'b1;
      end
    end
  end

  // Keep the entry of the oldest token in a register
  // The walk and the drain end start from it, so the token lookup stays off the path to the entry clock gates.
  assign token_after = token_read + 1'b1;

  always_ff @(posedge clk) begin
    if (release_active && (token_after != token_write)) begin
      token_head <= token_entry[token_after[TOKEN_INDEX_BITS-1:0]];
    end else if (release_active || !token_any) begin
      token_head <= fill_done_entry;
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      fill_done_select[i] = fill_done && (fill_done_entry == ENTRY_BITS'(i));
      fill_start_select[i] = fill_read && !fill_read_beat && (fill_read_entry == ENTRY_BITS'(i));
    end
  end

  // Chain walk of the active entry

  logic [1:0][RECORD_WIDTH-1:0] chain_read_data;
  logic [RECORD_WIDTH-1:0]      landed;
  logic [RECORD_BITS-1:0]       walk_address;
  logic                         walk_more;
  logic                         walk_room;
  logic                         walk_blocked;
  logic                         walk_read;
  logic [1:0]                   slot_count;

  assign landed = chain_read_data[walk_half];

  always_comb begin
    if (!walk_started) begin
      walk_address = active_head;
    end else if (walk_inflight) begin
      walk_address = landed[RECORD_BITS-1:0];
    end else begin
      walk_address = walk_pointer;
    end
  end

  // The pending append write owns its SRAM this cycle
  assign slot_count = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]};
  assign walk_more = walk_active && (walk_address != active_tail);
  assign walk_room = (slot_count + 2'(walk_inflight)) < 2'd2;
  assign walk_blocked = chain_write_valid && (chain_write_record[RECORD_BITS-1] == walk_address[RECORD_BITS-1]);
  assign walk_read = walk_more && walk_room && !walk_blocked;

  // Accept the head record, or end the drain when the chain is empty
  assign accept = replay_take && walk_active;
  assign append_active = append && |(forward_hits & active_onehot);
  assign release_active = walk_active && (active_head == active_tail) && !append_active && (unsent == 2'd0);
  assign accept_select = active_onehot & {ENTRIES{accept}};
  assign release_select = active_onehot & {ENTRIES{release_active}};
  assign record_freed = accept || release_active;
  assign freed_record = release_active ? active_tail : active_head;

  // Keep the entry live until its records have left the replay port
  always_ff @(posedge clk) begin
    if (rst) begin
      unsent <= '0;
    end else begin
      unsent <= unsent + 2'(accept) - 2'(replay_sent);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_started <= 1'b0;
      walk_inflight <= 1'b0;
      slot_valid <= '0;
    end else begin
      if (release_active) begin
        walk_started <= 1'b0;
      end else if (walk_read) begin
        walk_started <= 1'b1;
      end
      walk_inflight <= walk_read;
      case ({walk_inflight, accept})
        2'b10: begin
          if (slot_valid[0]) begin
            slot_valid[1] <= 1'b1;
          end else begin
            slot_valid[0] <= 1'b1;
          end
        end
        2'b01: begin
          slot_valid[0] <= slot_valid[1];
          slot_valid[1] <= 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (walk_read) begin
      walk_half <= walk_address[RECORD_BITS-1];
    end
    if (walk_inflight) begin
      walk_pointer <= landed[RECORD_BITS-1:0];
    end
    case ({walk_inflight, accept})
      2'b10: begin
        if (slot_valid[0]) begin
          slot_data[1] <= landed;
        end else begin
          slot_data[0] <= landed;
        end
      end
      2'b01: begin
        slot_data[0] <= slot_data[1];
      end
      2'b11: begin
        if (slot_valid[1]) begin
          slot_data[0] <= slot_data[1];
          slot_data[1] <= landed;
        end else begin
          slot_data[0] <= landed;
        end
      end
      default: begin
      end
    endcase
  end

  // Chain SRAMs, one per half of the records
  for (genvar h = 0; h < 2; h++) begin : g_chain
    logic                   half_write;
    logic                   half_read;
    logic [5:0]             half_address;

    assign half_write = chain_write_valid && (chain_write_record[RECORD_BITS-1] == 1'(h));
    assign half_read = walk_read && (walk_address[RECORD_BITS-1] == 1'(h));
    assign half_address = half_write ? chain_write_record[5:0] : walk_address[5:0];

    sram_chain u_chain (
      .clk        (clk),
      .enable     (half_write || half_read),
      .write      (half_write),
      .address    (half_address),
      .write_data (chain_write_data),
      .read_data  (chain_read_data[h])
    );
  end

  // Replay source

  always_comb begin
    if (queue_first) begin
      replay_valid = 1'b1;
      replay_chained = 1'b0;
      replay_type = queue_type[queue_read];
      replay_addr = {queue_tag[queue_read], BANK};
      replay_requester = queue_requester[queue_read];
      replay_txn = queue_txn[queue_read];
    end else begin
      replay_valid = walk_active && slot_valid[0];
      replay_chained = 1'b1;
      replay_type = slot_data[0][27:24];
      replay_addr = {active_tag, BANK};
      replay_requester = slot_data[0][23:17];
      replay_txn = slot_data[0][16:7];
    end
  end

  // Ack-completed fill candidate

  always_comb begin
    slow_fill = 1'b0;
    slow_fill_entry = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if ((entry_state[i] == STATE_FILL) && entry_pending[i]) begin
        slow_fill = 1'b1;
        slow_fill_entry = ENTRY_BITS'(i);
      end
    end
  end

  always_comb begin
    slow_fill_state = FILL_SHARED;
    slow_fill_epoch = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (slow_fill_entry == ENTRY_BITS'(i)) begin
        slow_fill_epoch = entry_granted[i];
        if (entry_exclusive[i]) begin
          slow_fill_state = FILL_EXCLUSIVE;
        end else if (entry_use_once[i]) begin
          slow_fill_state = FILL_USE_ONCE;
        end
      end
    end
  end

  assign fill_overdue = |entry_overdue;

  // Status
  always_comb begin
    live_entries = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      live_entries = live_entries + (ENTRY_BITS+1)'(entry_state[i] != STATE_FREE);
    end
  end

  assign idle = (live_entries == '0) && (queue_count == 3'd0) && !token_any;

endmodule
