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
  input  logic [5:0]              forward_count,
  output logic                    forward_done,
  output logic                    forward_refused,

  // Allocation
  input  logic [TAG_BITS-1:0]     intake_tag,
  output logic                    intake_hit,
  input  logic [1:0]              intake_count,
  input  logic                    intake_advance,
  input  logic                    allocate,
  input  logic [TAG_BITS-1:0]     allocate_tag,
  input  logic [CTX_BITS-1:0]     allocate_ctx,
  output logic                    entry_free,
  output logic [ENTRY_BITS-1:0]   free_entry,
  output logic                    record_spare,
  output logic                    record_ready,
  output logic                    context_busy,
  input  logic [TAG_BITS-1:0]     check_tag,
  output logic                    queued_hit,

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
  output logic                    replay_epoch,
  output logic [5:0]              replay_count,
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
  logic [ENTRIES-1:0][5:0]             entry_getm_count;
  logic [ENTRIES-1:0]                  entry_pending;
  logic [ENTRIES-1:0]                  entry_overdue;
  logic [ENTRIES-1:0][RECORD_BITS-1:0] entry_head;
  logic [ENTRIES-1:0][RECORD_BITS-1:0] entry_tail;
  logic [ENTRIES-1:0]                  forward_hits;
  logic [ENTRIES-1:0]                  intake_hits;
  logic [ENTRIES-1:0]                  entry_lingering;

  // Per-entry controls
  logic [ENTRIES-1:0] allocate_select;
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
  logic signed [8:0]      margin;

  // Record taken by an append, written one cycle later
  logic                    chain_write_valid;
  logic [RECORD_BITS-1:0]  chain_write_record;
  logic [RECORD_WIDTH-1:0] chain_write_data;

  // Replay queue
  logic [REPLAY_DEPTH-1:0][3:0]           queue_type;
  logic [REPLAY_DEPTH-1:0][TAG_BITS-1:0]  queue_tag;
  logic [REPLAY_DEPTH-1:0][NODE_BITS-1:0] queue_requester;
  logic [REPLAY_DEPTH-1:0][TXN_BITS-1:0]  queue_txn;
  logic [REPLAY_DEPTH-1:0]                queue_epoch;
  logic [REPLAY_DEPTH-1:0][5:0]           queue_count_field;
  logic [REPLAY_DEPTH-1:0][TOKEN_INDEX_BITS:0] queue_order;
  logic [1:0]                             queue_write;
  logic [1:0]                             queue_read;
  logic [2:0]                             queue_count;

  // Drain tokens
  logic [TOKEN_DEPTH-1:0][ENTRY_BITS-1:0] token_entry;
  logic [TOKEN_INDEX_BITS:0]              token_write;
  logic [TOKEN_INDEX_BITS:0]              token_read;
  logic [TOKEN_INDEX_BITS:0]              token_after;
  logic [ENTRIES-1:0]                     token_head_onehot;
  logic [ENTRIES-1:0]                     token_head_next;
  logic [ENTRIES-1:0]                     token_head_filled;

  // Chain walk
  logic                    walk_started;
  logic                    walk_inflight;
  logic                    walk_half;
  logic [RECORD_BITS-1:0]  walk_pointer;
  logic [1:0]              slot_valid;
  logic [1:0][RECORD_WIDTH-1:0] slot_data;
  logic [1:0]              unsent;

  // Fill ends
  logic [RECORD_BITS-1:0] filled_head;
  logic [RECORD_BITS-1:0] filled_tail;
  logic                   filled_append;
  logic                   fill_release;
  logic                   push_token;

  // Shared entry controls
  logic [ENTRIES-1:0]     response_onehot;
  logic [ENTRIES-1:0]     append_ok;
  logic [ENTRIES-1:0]     mark_ok;
  logic [ENTRIES-1:0]     disown_ok;
  logic                   forward_is_getm;
  logic [ENTRIES-1:0]     append_getm;
  logic                   response_complete;
  logic                   append;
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
      .intake_count       (intake_count),
      .intake_advance     (intake_advance),
      .allocate           (allocate_select[i]),
      .allocate_tag       (allocate_tag),
      .allocate_opcode    (allocate_ctx[0]),
      .allocate_owned     (allocate_ctx[1]),
      .allocate_epoch     (allocate_ctx[2]),
      .allocate_record    (allocate_record),
      .response_hit       (response_onehot[i]),
      .response_kind      (response_kind),
      .response_count     (response_count),
      .response_exclusive (response_exclusive),
      .response_epoch     (response_epoch),
      .fill_busy          (fill_busy),
      .forward_select     (forward_select[i]),
      .forward_append     (append_ok[i]),
      .forward_getm       (append_getm[i]),
      .forward_mark       (mark_ok[i]),
      .forward_disown     (disown_ok[i]),
      .forward_is_getm    (forward_is_getm),
      .forward_count      (forward_count),
      .append_record      (append_record),
      .fill_start         (fill_start_select[i]),
      .age_tick           (age_tick),
      .fill_done          (fill_done_select[i]),
      .accept             (accept_select[i]),
      .accept_next        (slot_data[0][RECORD_BITS-1:0]),
      .release_entry      (release_select[i]),
      .state              (entry_state[i]),
      .lingering          (entry_lingering[i]),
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
      .getm_count         (entry_getm_count[i]),
      .fill_pending       (entry_pending[i]),
      .fill_overdue       (entry_overdue[i]),
      .head               (entry_head[i]),
      .tail               (entry_tail[i])
    );
  end

  // Response: index the entry by transaction ID

  logic [1:0]         response_state;
  logic               response_beat0;
  logic               response_beat1;
  logic [6:0]         response_ack;
  logic               response_entry_exclusive;
  logic               response_entry_use_once;
  logic               response_entry_granted;
  logic               response_getm;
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
    response_getm = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (response_onehot[i]) begin
        response_state = response_state | entry_state[i];
        response_beat0 = response_beat0 | entry_beat0[i];
        response_beat1 = response_beat1 | entry_beat1[i];
        response_ack = response_ack | entry_ack[i];
        response_entry_exclusive = response_entry_exclusive | entry_exclusive[i];
        response_entry_use_once = response_entry_use_once | entry_use_once[i];
        response_entry_granted = response_entry_granted | entry_granted[i];
        response_getm = response_getm | entry_getm[i];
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

  // Decide completion
  // A tail right behind another fast fill would collide with it at the fill port, so it is written and leaves by the ack-completed path.
  assign tail_complete = response_take && (response_kind == KIND_TAIL) && (response_ack == 7'd0);
  assign ack_complete = response_take && (response_kind == KIND_SINGLE) && response_beat0 && response_beat1 && (response_ack == 7'd1);
  assign fast_fill = tail_complete && !fill_busy;
  assign response_complete = tail_complete || ack_complete;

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
  // Each entry works out its outcome beside the tag compare, so the hit only gates the result.

  logic                   forward_active;
  logic                   forward_any;
  logic [RECORD_BITS-1:0] forward_tail;
  logic                   forward_is_inv;
  logic                   forward_is_gets;
  logic [ENTRIES-1:0]     entry_wait;
  logic [ENTRIES-1:0]     owned_match;
  logic [ENTRIES-1:0]     reserved_append;
  logic [ENTRIES-1:0]     plain_append;
  logic [ENTRIES-1:0]     queue_ok;
  logic [ENTRIES-1:0]     refuse_ok;
  logic [ENTRIES-1:0]     append_hits;
  logic                   refuse;
  logic                   spare_free;
  logic                   record_available;
  logic                   enqueue;
  logic                   append_uses_spare;
  logic                   queue_full;
  logic [3:0]             enqueue_type;

  assign forward_active = forward_valid && !response_valid;
  assign forward_is_inv = forward_type == OP_INV;
  assign forward_is_getm = forward_type == OP_FWD_GETM;
  assign forward_is_gets = forward_type == OP_FWD_GETS;

  // Count an allocation in the same cycle as taking one record and one reservation
  assign spare_free = allocate ? (margin > 9'sd2) : (margin > 9'sd0);
  assign record_available = allocate ? (spare_valid && other_valid) : (spare_valid || other_valid);
  assign queue_full = queue_count == 3'(REPLAY_DEPTH);

  // Decide per entry what a hit would do
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_wait[i] = entry_state[i] == STATE_WAIT;
      owned_match[i] = entry_owned[i] && (forward_epoch == entry_epoch[i]) && !forward_is_inv;
      reserved_append[i] = entry_wait[i] && forward_is_getm && !entry_getm[i] && !owned_match[i];
      plain_append[i] = !entry_wait[i] || (!forward_is_inv && !owned_match[i] && !reserved_append[i]);
      append_ok[i] = record_available && (reserved_append[i] || (plain_append[i] && spare_free));
      refuse_ok[i] = entry_wait[i] && plain_append[i] && forward_is_gets && !spare_free;
      queue_ok[i] = (entry_wait[i] && (forward_is_inv || owned_match[i])) || refuse_ok[i];
      mark_ok[i] = entry_wait[i] && forward_is_inv && !entry_opcode[i] && !entry_exclusive[i];
      disown_ok[i] = entry_wait[i] && forward_is_getm && owned_match[i];
      append_getm[i] = entry_wait[i] && forward_is_getm;
    end
  end

  // Gate the outcome by the hit
  assign forward_any = |forward_hits;
  assign append_hits = forward_hits & append_ok & {ENTRIES{forward_active}};
  assign append = |append_hits;
  assign refuse = |(forward_hits & refuse_ok);
  assign enqueue = forward_active && (!forward_any || |(forward_hits & queue_ok)) && !queue_full;
  assign forward_done = append || enqueue;
  assign forward_refused = enqueue && refuse;
  assign forward_select = append_hits | (forward_hits & (mark_ok | disown_ok) & {ENTRIES{forward_active && !queue_full}});

  always_comb begin
    forward_tail = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (forward_hits[i]) begin
        forward_tail = forward_tail | entry_tail[i];
      end
    end
  end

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
  logic [7:0]             low_group_any;
  logic [7:0]             high_group_any;
  logic [7:0][2:0]        low_group_index;
  logic [7:0][2:0]        high_group_index;
  logic                   record_freed;
  logic [RECORD_BITS-1:0] freed_record;
  logic                   returning;
  logic                   returning_filled;
  logic [RECORD_BITS-1:0] returned_filled;
  logic [RECORD_BITS-1:0] returned_record;
  logic [RECORDS-1:0]     freed_onehot;
  logic [RECORDS-1:0]     taken_onehot;
  logic                   accept;
  logic                   release_active;
  logic                   reservation_ended;
  logic [7:0]             free_base;
  logic [7:0]             free_less;
  logic signed [8:0]      margin_base;
  logic signed [8:0]      margin_less;
  logic signed [8:0]      margin_more;
  logic                   plain_taken;

  // Find the lowest free record of each half, by groups of eight
  assign low_map = free_map[HALF-1:0];
  assign high_map = free_map[RECORDS-1:HALF];

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      low_group_any[g] = |low_map[8*g +: 8];
      high_group_any[g] = |high_map[8*g +: 8];
      low_group_index[g] = '0;
      high_group_index[g] = '0;
      for (int k = 7; k >= 0; k--) begin
        if (low_map[8*g + k]) begin
          low_group_index[g] = 3'(k);
        end
        if (high_map[8*g + k]) begin
          high_group_index[g] = 3'(k);
        end
      end
    end
  end

  always_comb begin
    low_index = '0;
    high_index = '0;
    for (int g = 7; g >= 0; g--) begin
      if (low_group_any[g]) begin
        low_index = {3'(g), low_group_index[g]};
      end
      if (high_group_any[g]) begin
        high_index = {3'(g), high_group_index[g]};
      end
    end
  end

  always_comb begin
    for (int i = 0; i < HALF; i++) begin
      low_onehot[i] = low_index == 6'(i);
      high_onehot[i] = high_index == 6'(i);
    end
  end

  // Hand out the prefetched records
  assign allocate_uses_spare = spare_valid;
  assign allocate_record = allocate_uses_spare ? spare_record : other_record;
  assign append_uses_spare = spare_valid && !allocate;
  assign append_record = append_uses_spare ? spare_record : other_record;
  assign spare_taken = (allocate && allocate_uses_spare) || (append && append_uses_spare);
  assign other_taken = (allocate && !allocate_uses_spare) || (append && !append_uses_spare);

  // Refill an empty register from the map
  // A register taken in this cycle refills in the next one, so the late append decision stays off the map.
  assign spare_refill = !spare_valid && (|low_group_any);
  assign other_refill = !other_valid && (|high_group_any);

  // Return freed records to the map one cycle later
  // The walk frees one record a cycle, and an entry that ends its fill with an empty chain frees its tail.
  always_ff @(posedge clk) begin
    if (rst) begin
      returning <= 1'b0;
      returning_filled <= 1'b0;
    end else begin
      returning <= record_freed;
      returning_filled <= fill_release;
    end
  end

  always_ff @(posedge clk) begin
    returned_record <= freed_record;
    returned_filled <= filled_tail;
  end

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      freed_onehot[i] = (returning && (returned_record == RECORD_BITS'(i))) || (returning_filled && (returned_filled == RECORD_BITS'(i)));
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
      free_count <= append ? free_less : free_base;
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

  // Count the early changes first, so that the append only picks one of two sums
  assign free_base = free_count - 8'(allocate) + 8'(returning) + 8'(returning_filled);
  assign free_less = free_base - 8'd1;
  assign margin_base = margin + 9'(returning) + 9'(returning_filled) - {7'd0, allocate, 1'b0};
  assign margin_less = margin_base - 9'sd1;
  assign margin_more = margin_base + 9'sd1;
  assign plain_taken = |(append_hits & ~reserved_append);

  // Track free records beyond the reservations
  // A waiting entry without a chained FwdGetM reserves one record. The margin (free records less reservations) is
  // counted as it changes, to keep a 24-way sum and a subtraction out of the append decision.
  assign reservation_ended = response_complete && !response_getm;

  always_ff @(posedge clk) begin
    if (rst) begin
      margin <= 9'(RECORDS);
    end else begin
      if (reservation_ended) begin
        margin <= margin_more;
      end else if (plain_taken) begin
        margin <= margin_less;
      end else begin
        margin <= margin_base;
      end
    end
  end

  assign free_records = free_count;
  assign record_spare = margin >= 9'sd2;
  assign record_ready = spare_valid || other_valid;

  // Allocation: lowest free entry that no longer lingers in the intake compare

  always_comb begin
    entry_free = 1'b0;
    free_entry = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if ((entry_state[i] == STATE_FREE) && !entry_lingering[i]) begin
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
      chain_write_data <= {forward_epoch, 1'b0, forward_type, forward_requester, forward_txn, append_record};
    end
  end

  // Replay order: queue items and drain tokens

  logic                   queue_first;
  logic                   token_any;
  logic                   walk_active;
  logic [ENTRIES-1:0]     active_onehot;
  logic [RECORD_BITS-1:0] active_head;
  logic [RECORD_BITS-1:0] active_tail;
  logic [TAG_BITS-1:0]    active_tag;
  logic                   dequeue;
  logic                   append_active;

  assign walk_active = token_any && !queue_first;

  // Keep the order flags in registers
  // They gate the replay source and the walk, so they are worked out for every outcome of this cycle and chosen
  // by the late take, append and release.
  logic [TOKEN_INDEX_BITS:0] token_read_after;
  logic [TOKEN_INDEX_BITS:0] token_write_after;
  logic [TOKEN_INDEX_BITS:0] order_now;
  logic [TOKEN_INDEX_BITS:0] order_after;
  logic                      queue_left;
  logic                      head_match;
  logic                      tokens_left;

  assign token_read_after = token_read + 1'b1;
  assign token_write_after = token_write + 1'b1;
  assign order_now = queue_order[queue_read];
  assign order_after = queue_order[queue_read + 2'd1];

  // Compare every candidate head order against both token positions
  always_comb begin
    if (dequeue) begin
      queue_left = (queue_count >= 3'd2) || enqueue;
      head_match = (queue_count >= 3'd2) ? (release_active ? (order_after == token_read_after) : (order_after == token_read))
                                         : (release_active ? (token_write == token_read_after) : (token_write == token_read));
    end else begin
      queue_left = (queue_count != 3'd0) || enqueue;
      head_match = (queue_count != 3'd0) ? (release_active ? (order_now == token_read_after) : (order_now == token_read))
                                         : (release_active ? (token_write == token_read_after) : (token_write == token_read));
    end
  end

  always_comb begin
    case ({push_token, release_active})
      2'b10: tokens_left = token_write_after != token_read;
      2'b01: tokens_left = token_write != token_read_after;
      default: tokens_left = token_write != token_read;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_first <= 1'b0;
      token_any <= 1'b0;
    end else begin
      queue_first <= queue_left && head_match;
      token_any <= tokens_left;
    end
  end

  assign active_onehot = token_head_onehot & {ENTRIES{walk_active}};

  always_comb begin
    active_head = '0;
    active_tail = '0;
    active_tag = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (token_head_onehot[i]) begin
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
      queue_epoch[queue_write] <= forward_epoch;
      queue_count_field[queue_write] <= forward_count;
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

  // Free an entry whose chain is empty when its fill ends, else queue a drain token
  // Such an entry adds nothing to the replay order, so it does not wait for the tokens ahead of it.

  always_comb begin
    filled_head = '0;
    filled_tail = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (fill_done_select[i]) begin
        filled_head = filled_head | entry_head[i];
        filled_tail = filled_tail | entry_tail[i];
      end
    end
  end

  assign filled_append = |(append_hits & fill_done_select);
  assign fill_release = fill_done && (filled_head == filled_tail) && !filled_append;
  assign push_token = fill_done && !fill_release;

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
      if (push_token) begin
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

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      token_head_next[i] = token_entry[token_after[TOKEN_INDEX_BITS-1:0]] == ENTRY_BITS'(i);
      token_head_filled[i] = fill_done_entry == ENTRY_BITS'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (release_active && (token_after != token_write)) begin
      token_head_onehot <= token_head_next;
    end else if (release_active || !token_any) begin
      token_head_onehot <= token_head_filled;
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
  assign append_active = |(append_hits & active_onehot);
  assign release_active = walk_active && (active_head == active_tail) && !append_active && (unsent == 2'd0);
  assign accept_select = active_onehot & {ENTRIES{accept}};
  assign release_select = (active_onehot & {ENTRIES{release_active}}) | (fill_done_select & {ENTRIES{fill_release}});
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
  // Forwards carry their epoch, and a FwdGetM its ack count, to the replay context.
  logic [5:0] active_count;

  always_comb begin
    active_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (token_head_onehot[i]) begin
        active_count = active_count | entry_getm_count[i];
      end
    end
  end

  always_comb begin
    if (queue_first) begin
      replay_valid = 1'b1;
      replay_chained = 1'b0;
      replay_type = queue_type[queue_read];
      replay_addr = {queue_tag[queue_read], BANK};
      replay_requester = queue_requester[queue_read];
      replay_txn = queue_txn[queue_read];
      replay_epoch = queue_epoch[queue_read];
      replay_count = (queue_type[queue_read] == 4'd1) ? queue_count_field[queue_read] : 6'd0;
    end else begin
      replay_valid = walk_active && slot_valid[0];
      replay_chained = 1'b1;
      replay_type = {1'b0, slot_data[0][26:24]};
      replay_addr = {active_tag, BANK};
      replay_requester = slot_data[0][23:17];
      replay_txn = slot_data[0][16:7];
      replay_epoch = slot_data[0][27];
      replay_count = (slot_data[0][26:24] == 3'd1) ? active_count : 6'd0;
    end
  end

  // Match a miss in A2 against forwards queued here or in stage M on their way to the queue
  logic [REPLAY_DEPTH-1:0] queue_live;

  always_comb begin
    for (int k = 0; k < REPLAY_DEPTH; k++) begin
      queue_live[k] = 3'(2'(2'(k) - queue_read)) < queue_count;
    end
  end

  always_comb begin
    queued_hit = forward_valid && (forward_tag == check_tag);
    for (int k = 0; k < REPLAY_DEPTH; k++) begin
      if (queue_live[k] && (queue_tag[k] == check_tag)) begin
        queued_hit = 1'b1;
      end
    end
  end

  // Ack-completed fill candidate, registered
  // A launch clears the entry's flag at once, and the arbiter never launches in the cycle after a launch, so the
  // one-cycle-old candidate is never launched twice.
  logic                  candidate_valid;
  logic [ENTRY_BITS-1:0] candidate_entry;
  logic [1:0]            candidate_state;
  logic                  candidate_epoch;

  always_comb begin
    candidate_valid = 1'b0;
    candidate_entry = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if ((entry_state[i] == STATE_FILL) && entry_pending[i]) begin
        candidate_valid = 1'b1;
        candidate_entry = ENTRY_BITS'(i);
      end
    end
  end

  always_comb begin
    candidate_state = FILL_SHARED;
    candidate_epoch = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (candidate_entry == ENTRY_BITS'(i)) begin
        candidate_epoch = entry_granted[i];
        if (entry_exclusive[i]) begin
          candidate_state = FILL_EXCLUSIVE;
        end else if (entry_use_once[i]) begin
          candidate_state = FILL_USE_ONCE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slow_fill <= 1'b0;
    end else begin
      slow_fill <= candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    slow_fill_entry <= candidate_entry;
    slow_fill_state <= candidate_state;
    slow_fill_epoch <= candidate_epoch;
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
