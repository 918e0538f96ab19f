diff --git a/rtl/alloc_intake.sv b/rtl/alloc_intake.sv
index 0a4f383..47e5164 100644
--- a/rtl/alloc_intake.sv
+++ b/rtl/alloc_intake.sv
@@ -16,6 +16,8 @@ module alloc_intake
   // Stage A1 match in the banks
   output logic [TAG_BITS-1:0]               intake_tag,
   input  logic [BANKS-1:0]                  intake_hit,
+  output logic                              intake_load,
+  output logic                              intake_follows,
 
   // Stage A2 allocation in the banks
   output logic [BANKS-1:0]                  allocate,
@@ -27,6 +29,7 @@ module alloc_intake
   input  logic [BANKS-1:0]                  record_spare,
   input  logic [BANKS-1:0]                  record_ready,
   input  logic [BANKS-1:0]                  context_busy,
+  input  logic [BANKS-1:0]                  context_hold,
   input  logic [BANKS-1:0]                  queued_hit,
   input  logic                              port_hit,
   input  logic                              forward_sent,
@@ -35,6 +38,12 @@ module alloc_intake
   output logic [1:0]                        intake_count,
   output logic                              intake_advance,
 
+  // Merge in stage M of the banks
+  input  logic [BANKS-1:0]                  merge_ready,
+  input  logic [BANKS-1:0]                  forward_busy,
+  output logic [BANKS-1:0]                  merge,
+  output logic [BANKS-1:0]                  merge_hold,
+
   // Request to mesh egress
   output logic                              request_valid,
   input  logic                              request_ready,
@@ -124,6 +133,7 @@ module alloc_intake
   logic [CTX_BITS-1:0]  a2_ctx;
   logic                 a2_matched;
   logic                 a2_sent;
+  logic                 a2_hit;
   logic                 a2_done;
   logic [1:0]           head_bank;
   logic                 head_matched;
@@ -133,6 +143,7 @@ module alloc_intake
   assign head_matched = intake_hit[head_bank] || (a2_valid && (a2_addr == head_addr));
   assign advance = head_valid && (!a2_valid || a2_done);
   assign intake_advance = advance;
+  assign intake_load = advance;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -155,6 +166,7 @@ module alloc_intake
       a2_addr <= head_addr;
       a2_ctx <= head_ctx;
       a2_matched <= head_matched;
+      a2_hit <= intake_hit[head_bank] || intake_follows;
     end
   end
 
@@ -175,6 +187,13 @@ module alloc_intake
   logic                 allocate_go;
   logic                 retry_go;
   logic                 retry_full;
+  logic                 a2_merge;
+  logic                 a2_waited;
+  logic                 a2_refused;
+  logic                 merge_start;
+  logic                 merge_turn;
+  logic                 merge_go;
+  logic                 merge_refuse;
 
   assign a2_bank = a2_addr[1:0];
   // Refuse a line that is live, has no entry or record, or has a forward waiting for or sent at the replay port
@@ -190,14 +209,55 @@ module alloc_intake
     end
   end
 
-  // Hold while the context SRAM may serve a fast fill, the egress queue is full or no record is prefetched
-  assign allocate_go = a2_valid && !refuse && request_ready && !context_busy[a2_bank] && record_ready[a2_bank];
-  assign retry_go = a2_valid && refuse && !retry_full;
-  assign a2_done = allocate_go || retry_go;
+  // Hold while the context SRAM may serve a fast fill or a merged replay, the egress queue is full or no record is prefetched
+  assign allocate_go = a2_valid && !refuse && request_ready && !context_busy[a2_bank] && !context_hold[a2_bank] && record_ready[a2_bank];
+  assign retry_go = a2_valid && (a2_merge ? merge_refuse : (refuse && !merge_start)) && !retry_full;
+  assign a2_done = allocate_go || retry_go || merge_go;
+
+  // Count the entry that A2 allocates now as a hit of the same line in A1
+  // The A1 compare of a miss right behind the allocating one runs before the entry is live.
+  assign intake_follows = allocate_go && (a2_addr == head_addr);
+
+  // Merge a miss whose A1 compare found a live entry that still takes merges
+  // The bank checks again in stage M, one cycle later, or two when a forward of the bank is in stage M then. After one
+  // such wait the merge holds the bank's forwards back, so a stream of forwards cannot delay it further.
+  assign merge_start = a2_valid && !a2_merge && !a2_refused && a2_hit && merge_ready[a2_bank];
+  assign merge_turn = a2_merge && (a2_waited || !forward_busy[a2_bank]);
+  assign merge_go = merge_turn && merge_ready[a2_bank] && record_ready[a2_bank];
+  assign merge_refuse = merge_turn && !merge_ready[a2_bank];
+
+  // Track the merge in A2
+  // A miss refused in A2 or at the re-check stays refused while the retry queue is full, and A2 sends its Retry once
+  // there is room. Otherwise a change of the entry while it waits could still merge a miss that was refused.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      a2_merge <= 1'b0;
+      a2_waited <= 1'b0;
+      a2_refused <= 1'b0;
+    end else begin
+      if (a2_done) begin
+        a2_refused <= 1'b0;
+      end else if (merge_refuse || (a2_valid && !a2_merge && a2_hit && !merge_ready[a2_bank])) begin
+        a2_refused <= 1'b1;
+      end
+      if (merge_start) begin
+        a2_merge <= 1'b1;
+      end else if (merge_go || merge_refuse) begin
+        a2_merge <= 1'b0;
+      end
+      if (merge_start || merge_go || merge_refuse) begin
+        a2_waited <= 1'b0;
+      end else if (a2_merge) begin
+        a2_waited <= 1'b1;
+      end
+    end
+  end
 
   always_comb begin
     for (int b = 0; b < BANKS; b++) begin
       allocate[b] = allocate_go && (a2_bank == 2'(b));
+      merge[b] = merge_go && (a2_bank == 2'(b));
+      merge_hold[b] = a2_merge && a2_waited && (a2_bank == 2'(b));
       bank_busy[b] = allocate_go && (a2_bank == 2'(b));
     end
   end
diff --git a/rtl/fill_replay_arb.sv b/rtl/fill_replay_arb.sv
index e884cf9..6da2645 100644
--- a/rtl/fill_replay_arb.sv
+++ b/rtl/fill_replay_arb.sv
@@ -56,6 +56,8 @@ module fill_replay_arb
   input  logic [BANKS-1:0]                  bank_replay_epoch,
   input  logic [BANKS-1:0][5:0]             bank_replay_count,
   input  logic [BANKS-1:0]                  bank_replay_chained,
+  input  logic [BANKS-1:0]                  bank_replay_merged,
+  input  logic [BANKS-1:0][CTX_BITS-1:0]    bank_replay_context,
   output logic [BANKS-1:0]                  bank_replay_take,
   output logic [BANKS-1:0]                  bank_replay_sent,
   input  logic                              retry_valid,
@@ -296,7 +298,7 @@ module fill_replay_arb
   always_comb begin
     for (int b = 0; b < BANKS; b++) begin
       source_valid[b] = bank_replay_valid[b];
-      source_item[b] = {bank_replay_type[b], bank_replay_addr[b], bank_replay_requester[b], bank_replay_txn[b], 37'd0, bank_replay_count[b], bank_replay_epoch[b], 2'b00};
+      source_item[b] = {bank_replay_type[b], bank_replay_addr[b], bank_replay_requester[b], bank_replay_txn[b], bank_replay_merged[b] ? bank_replay_context[b] : {37'd0, bank_replay_count[b], bank_replay_epoch[b], 2'b00}};
     end
     source_valid[BANKS] = retry_valid;
     source_item[BANKS] = {REPLAY_RETRY, retry_addr, retry_ctx[9:3], retry_ctx[19:10], retry_ctx};
diff --git a/rtl/mshr.sv b/rtl/mshr.sv
index c2529f5..f7fcfb1 100644
--- a/rtl/mshr.sv
+++ b/rtl/mshr.sv
@@ -184,6 +184,8 @@ module mshr
   logic [BANKS-1:0][TXN_BITS-1:0]    bank_replay_txn;
   logic [BANKS-1:0]                  bank_replay_take;
   logic [BANKS-1:0]                  bank_replay_chained;
+  logic [BANKS-1:0]                  bank_replay_merged;
+  logic [BANKS-1:0][CTX_BITS-1:0]    bank_replay_context;
   logic [BANKS-1:0]                  bank_replay_sent;
   logic [BANKS-1:0][7:0]             bank_free_records;
   logic [BANKS-1:0][ENTRY_BITS:0]    bank_live_entries;
@@ -192,6 +194,12 @@ module mshr
   // Intake to banks
   logic [TAG_BITS-1:0]               intake_tag;
   logic [BANKS-1:0]                  intake_hit;
+  logic                              intake_load;
+  logic                              intake_follows;
+  logic [BANKS-1:0]                  merge_ready;
+  logic [BANKS-1:0]                  forward_busy;
+  logic [BANKS-1:0]                  merge;
+  logic [BANKS-1:0]                  merge_hold;
   logic [BANKS-1:0]                  allocate;
   logic [TAG_BITS-1:0]               allocate_tag;
   logic [CTX_BITS-1:0]               allocate_ctx;
@@ -200,6 +208,7 @@ module mshr
   logic [BANKS-1:0]                  record_spare;
   logic [BANKS-1:0]                  record_ready;
   logic [BANKS-1:0]                  context_busy;
+  logic [BANKS-1:0]                  context_hold;
   logic [BANKS-1:0]                  intake_busy;
   logic [1:0]                        intake_count;
   logic                              intake_advance;
@@ -311,8 +320,15 @@ module mshr
       .record_spare       (record_spare[b]),
       .record_ready       (record_ready[b]),
       .context_busy       (context_busy[b]),
+      .context_hold       (context_hold[b]),
       .check_tag          (check_addr[ADDR_BITS-1:2]),
       .queued_hit         (queued_hit[b]),
+      .intake_load        (intake_load),
+      .intake_follows     (intake_follows),
+      .merge_ready        (merge_ready[b]),
+      .forward_busy       (forward_busy[b]),
+      .merge              (merge[b]),
+      .merge_hold         (merge_hold[b]),
       .slow_fill          (slow_fill[b]),
       .slow_fill_entry    (slow_fill_entry[b]),
       .slow_fill_state    (slow_fill_state[b]),
@@ -334,6 +350,8 @@ module mshr
       .replay_epoch       (bank_replay_epoch[b]),
       .replay_count       (bank_replay_count[b]),
       .replay_chained     (bank_replay_chained[b]),
+      .replay_merged      (bank_replay_merged[b]),
+      .replay_context     (bank_replay_context[b]),
       .replay_take        (bank_replay_take[b]),
       .replay_sent        (bank_replay_sent[b]),
       .free_records       (bank_free_records[b]),
@@ -354,6 +372,8 @@ module mshr
     .alloc_ctx      (alloc_ctx),
     .intake_tag     (intake_tag),
     .intake_hit     (intake_hit),
+    .intake_load    (intake_load),
+    .intake_follows (intake_follows),
     .allocate       (allocate),
     .allocate_tag   (allocate_tag),
     .allocate_ctx   (allocate_ctx),
@@ -363,6 +383,7 @@ module mshr
     .record_spare   (record_spare),
     .record_ready   (record_ready),
     .context_busy   (context_busy),
+    .context_hold   (context_hold),
     .queued_hit     (queued_hit),
     .port_hit       (port_hit),
     .forward_sent   (forward_sent),
@@ -370,6 +391,10 @@ module mshr
     .bank_busy      (intake_busy),
     .intake_count   (intake_count),
     .intake_advance (intake_advance),
+    .merge_ready    (merge_ready),
+    .forward_busy   (forward_busy),
+    .merge          (merge),
+    .merge_hold     (merge_hold),
     .request_valid  (request_valid),
     .request_ready  (request_ready),
     .request_opcode (request_opcode),
@@ -449,6 +474,8 @@ module mshr
     .bank_replay_epoch     (bank_replay_epoch),
     .bank_replay_count     (bank_replay_count),
     .bank_replay_chained   (bank_replay_chained),
+    .bank_replay_merged    (bank_replay_merged),
+    .bank_replay_context   (bank_replay_context),
     .bank_replay_take      (bank_replay_take),
     .bank_replay_sent      (bank_replay_sent),
     .retry_valid           (retry_valid),
diff --git a/rtl/mshr_bank.sv b/rtl/mshr_bank.sv
index 9723f7b..7fccb5d 100644
--- a/rtl/mshr_bank.sv
+++ b/rtl/mshr_bank.sv
@@ -49,9 +49,18 @@ module mshr_bank
   output logic                    record_spare,
   output logic                    record_ready,
   output logic                    context_busy,
+  output logic                    context_hold,
   input  logic [TAG_BITS-1:0]     check_tag,
   output logic                    queued_hit,
 
+  // Merge of the miss in A2
+  input  logic                    intake_load,
+  input  logic                    intake_follows,
+  output logic                    merge_ready,
+  output logic                    forward_busy,
+  input  logic                    merge,
+  input  logic                    merge_hold,
+
   // Ack-completed fills
   output logic                    slow_fill,
   output logic [ENTRY_BITS-1:0]   slow_fill_entry,
@@ -76,6 +85,8 @@ module mshr_bank
   output logic                    replay_epoch,
   output logic [5:0]              replay_count,
   output logic                    replay_chained,
+  output logic                    replay_merged,
+  output logic [CTX_BITS-1:0]     replay_context,
   input  logic                    replay_take,
   input  logic                    replay_sent,
 
@@ -106,6 +117,9 @@ module mshr_bank
   logic [ENTRIES-1:0]                  forward_hits;
   logic [ENTRIES-1:0]                  intake_hits;
   logic [ENTRIES-1:0]                  entry_lingering;
+  logic [ENTRIES-1:0]                  entry_mergeable;
+  logic [ENTRIES-1:0][2:0]             entry_merges;
+  logic [ENTRIES-1:0]                  entry_merged;
 
   // Per-entry controls
   logic [ENTRIES-1:0] allocate_select;
@@ -114,6 +128,7 @@ module mshr_bank
   logic [ENTRIES-1:0] fill_done_select;
   logic [ENTRIES-1:0] accept_select;
   logic [ENTRIES-1:0] release_select;
+  logic [ENTRIES-1:0] merge_select;
 
   // Free records
   logic [RECORDS-1:0]     free_map;
@@ -210,6 +225,7 @@ module mshr_bank
       .forward_is_getm    (forward_is_getm),
       .forward_count      (forward_count),
       .append_record      (append_record),
+      .merge              (merge_select[i]),
       .fill_start         (fill_start_select[i]),
       .age_tick           (age_tick),
       .fill_done          (fill_done_select[i]),
@@ -233,7 +249,9 @@ module mshr_bank
       .fill_pending       (entry_pending[i]),
       .fill_overdue       (entry_overdue[i]),
       .head               (entry_head[i]),
-      .tail               (entry_tail[i])
+      .tail               (entry_tail[i]),
+      .mergeable          (entry_mergeable[i]),
+      .merges             (entry_merges[i])
     );
   end
 
@@ -246,6 +264,7 @@ module mshr_bank
   logic               response_entry_exclusive;
   logic               response_entry_use_once;
   logic               response_entry_granted;
+  logic               response_entry_merged;
   logic               response_getm;
   logic               response_wait;
   logic               response_ok;
@@ -270,6 +289,7 @@ module mshr_bank
     response_entry_exclusive = 1'b0;
     response_entry_use_once = 1'b0;
     response_entry_granted = 1'b0;
+    response_entry_merged = 1'b0;
     response_getm = 1'b0;
     for (int i = 0; i < ENTRIES; i++) begin
       if (response_onehot[i]) begin
@@ -280,6 +300,7 @@ module mshr_bank
         response_entry_exclusive = response_entry_exclusive | entry_exclusive[i];
         response_entry_use_once = response_entry_use_once | entry_use_once[i];
         response_entry_granted = response_entry_granted | entry_granted[i];
+        response_entry_merged = response_entry_merged | entry_merged[i];
         response_getm = response_getm | entry_getm[i];
       end
     end
@@ -312,7 +333,7 @@ module mshr_bank
     if (response_entry_exclusive) begin
       fast_fill_state = FILL_EXCLUSIVE;
     end else if (response_entry_use_once) begin
-      fast_fill_state = FILL_USE_ONCE;
+      fast_fill_state = response_entry_merged ? FILL_HELD : FILL_USE_ONCE;
     end else begin
       fast_fill_state = FILL_SHARED;
     end
@@ -324,6 +345,8 @@ module mshr_bank
   logic [5:0]            line_address;
   logic                  context_enable;
   logic [ENTRY_BITS-1:0] context_address;
+  logic                  context_replay_read;
+  logic [ENTRY_BITS-1:0] active_entry;
 
   assign line_write = response_take && ((response_kind == KIND_HEAD) || ((response_kind == KIND_TAIL) && !fast_fill));
   assign line_enable = line_write || fast_fill || fill_read;
@@ -347,13 +370,15 @@ module mshr_bank
 
   // Fast fill read wins, then the allocation write
   assign context_busy = response_valid && (response_kind == KIND_TAIL);
-  assign context_enable = fast_fill || allocate || (fill_read && !fill_read_beat);
+  assign context_enable = fast_fill || allocate || (fill_read && !fill_read_beat) || context_replay_read;
 
   always_comb begin
     if (allocate) begin
       context_address = free_entry;
     end else if (fast_fill) begin
       context_address = response_entry;
+    end else if (context_replay_read) begin
+      context_address = active_entry;
     end else begin
       context_address = fill_read_entry;
     end
@@ -391,7 +416,8 @@ module mshr_bank
   logic                   queue_full;
   logic [3:0]             enqueue_type;
 
-  assign forward_active = forward_valid && !response_valid;
+  assign forward_busy = forward_valid && !response_valid;
+  assign forward_active = forward_busy && !merge_hold;
   assign forward_is_inv = forward_type == OP_INV;
   assign forward_is_getm = forward_type == OP_FWD_GETM;
   assign forward_is_gets = forward_type == OP_FWD_GETS;
@@ -420,10 +446,10 @@ module mshr_bank
   // Gate the outcome by the hit
   assign forward_any = |forward_hits;
   assign append_hits = forward_hits & append_ok & {ENTRIES{forward_active}};
-  assign append = |append_hits;
+  assign append = (|append_hits) || merge;
   assign refuse = |(forward_hits & refuse_ok);
   assign enqueue = forward_active && (!forward_any || |(forward_hits & queue_ok)) && !queue_full;
-  assign forward_done = append || enqueue;
+  assign forward_done = (|append_hits) || enqueue;
   assign forward_refused = enqueue && refuse;
   assign forward_select = append_hits | (forward_hits & (mark_ok | disown_ok) & {ENTRIES{forward_active && !queue_full}});
 
@@ -596,7 +622,7 @@ module mshr_bank
   assign margin_base = margin + 9'(returning) + 9'(returning_filled) - {7'd0, allocate, 1'b0};
   assign margin_less = margin_base - 9'sd1;
   assign margin_more = margin_base + 9'sd1;
-  assign plain_taken = |(append_hits & ~reserved_append);
+  assign plain_taken = (|(append_hits & ~reserved_append)) || merge;
 
   // Track free records beyond the reservations
   // A waiting entry without a chained FwdGetM reserves one record. The margin (free records less reservations) is
@@ -607,9 +633,9 @@ module mshr_bank
     if (rst) begin
       margin <= 9'(RECORDS);
     end else begin
-      if (reservation_ended) begin
+      if (reservation_ended && !plain_taken) begin
         margin <= margin_more;
-      end else if (plain_taken) begin
+      end else if (plain_taken && !reservation_ended) begin
         margin <= margin_less;
       end else begin
         margin <= margin_base;
@@ -643,6 +669,43 @@ module mshr_bank
   // Check an incoming miss against live entries
   assign intake_hit = |intake_hits;
 
+  // Keep the A1 hits of the miss that moves to A2
+  logic [ENTRIES-1:0]      merge_hits;
+  logic [ENTRIES-1:0]      merge_ok;
+  logic [RECORD_BITS-1:0]  merge_tail;
+  logic [RECORD_WIDTH-1:0] merge_record;
+
+  always_ff @(posedge clk) begin
+    if (intake_load) begin
+      merge_hits <= intake_hits | (allocate_select & {ENTRIES{intake_follows}});
+    end
+  end
+
+  // Allow a GetS onto any live entry and a GetM onto a GetM entry
+  always_comb begin
+    for (int i = 0; i < ENTRIES; i++) begin
+      merge_ok[i] = merge_hits[i] && entry_mergeable[i] && (entry_opcode[i] || !allocate_ctx[0]);
+      entry_merged[i] = entry_merges[i] != 3'd0;
+    end
+  end
+
+  // Decide in A2 and check again in stage M, both from the entry and the record margin at the start of the cycle
+  // A response in the same cycle can only open a merge (a DataE head, a reservation that ends), so a check without
+  // it refuses at worst a merge that it would have allowed.
+  assign merge_ready = (|merge_ok) && (margin > 9'sd0);
+  assign merge_select = merge_hits & {ENTRIES{merge}};
+
+  always_comb begin
+    merge_tail = '0;
+    for (int i = 0; i < ENTRIES; i++) begin
+      if (merge_hits[i]) begin
+        merge_tail = merge_tail | entry_tail[i];
+      end
+    end
+  end
+
+  assign merge_record = {1'b0, REPLAY_MERGED[2:0], allocate_ctx[9:3], allocate_ctx[19:10], append_record};
+
   // Chain record write, one cycle after the append
 
   always_ff @(posedge clk) begin
@@ -655,8 +718,8 @@ module mshr_bank
 
   always_ff @(posedge clk) begin
     if (append) begin
-      chain_write_record <= forward_tail;
-      chain_write_data <= {forward_epoch, 1'b0, forward_type, forward_requester, forward_txn, append_record};
+      chain_write_record <= merge ? merge_tail : forward_tail;
+      chain_write_data <= merge ? merge_record : {forward_epoch, 1'b0, forward_type, forward_requester, forward_txn, append_record};
     end
   end
 
@@ -781,7 +844,7 @@ module mshr_bank
     end
   end
 
-  assign filled_append = |(append_hits & fill_done_select);
+  assign filled_append = |((append_hits | merge_select) & fill_done_select);
   assign fill_release = fill_done && (filled_head == filled_tail) && !filled_append;
   assign push_token = fill_done && !fill_release;
 
@@ -863,7 +926,7 @@ module mshr_bank
 
   // Accept the head record, or end the drain when the chain is empty
   assign accept = replay_take && walk_active;
-  assign append_active = |(append_hits & active_onehot);
+  assign append_active = |((append_hits | merge_select) & active_onehot);
   assign release_active = walk_active && (active_head == active_tail) && !append_active && (unsent == 2'd0);
   assign accept_select = active_onehot & {ENTRIES{accept}};
   assign release_select = (active_onehot & {ENTRIES{release_active}}) | (fill_done_select & {ENTRIES{fill_release}});
@@ -963,16 +1026,80 @@ module mshr_bank
   // Replay source
   // Forwards carry their epoch, and a FwdGetM its ack count, to the replay context.
   logic [5:0] active_count;
+  logic [2:0] active_merges;
+  logic       active_held;
+  logic       active_granted;
 
   always_comb begin
     active_count = '0;
+    active_merges = '0;
+    active_held = 1'b0;
+    active_granted = 1'b0;
+    active_entry = '0;
     for (int i = 0; i < ENTRIES; i++) begin
       if (token_head_onehot[i]) begin
         active_count = active_count | entry_getm_count[i];
+        active_merges = active_merges | entry_merges[i];
+        active_held = active_held | (entry_use_once[i] && !entry_exclusive[i]);
+        active_granted = active_granted | entry_granted[i];
+        active_entry = active_entry | ENTRY_BITS'(i);
+      end
+    end
+  end
+
+  // Read the primary's context once for the merged records of a walk
+  // It waits for every other user of the context SRAM, and the walk holds a merged record until it is in.
+  logic                  context_reading;
+  logic                  context_ready;
+  logic [28:0]           merge_context;
+  logic                  slot_merged;
+  logic [2:0]            walk_merges;
+  logic                  last_held;
+
+  logic                  context_wanted;
+
+  // Hold the bank's allocations until the read is in
+  // Fills keep their priority, so without the hold a stream of tails and allocations could keep the read out for good.
+  // A slow fill reads the context in its first beat only, so its second beat leaves the SRAM free.
+  assign context_wanted = token_any && (active_merges != 3'd0) && !context_ready && !context_reading;
+  assign context_hold = context_wanted;
+  assign context_replay_read = context_wanted && !context_busy && !allocate && !(fill_read && !fill_read_beat);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      context_reading <= 1'b0;
+      context_ready <= 1'b0;
+    end else begin
+      context_reading <= context_replay_read && !release_active;
+      if (release_active) begin
+        context_ready <= 1'b0;
+      end else if (context_reading) begin
+        context_ready <= 1'b1;
       end
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (context_reading) begin
+      merge_context <= {context_data[CTX_BITS-1:20], active_granted, context_data[1:0]};
+    end
+  end
+
+  // Count the merged records taken in this walk, to mark the last one of a held fill
+  assign slot_merged = slot_data[0][26];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      walk_merges <= '0;
+    end else if (release_active) begin
+      walk_merges <= '0;
+    end else if (accept && slot_merged) begin
+      walk_merges <= walk_merges + 3'd1;
+    end
+  end
+
+  assign last_held = slot_merged && active_held && ((walk_merges + 3'd1) == active_merges);
+
   always_comb begin
     if (queue_first) begin
       replay_valid = 1'b1;
@@ -983,18 +1110,23 @@ module mshr_bank
       replay_txn = queue_txn[queue_read];
       replay_epoch = queue_epoch[queue_read];
       replay_count = (queue_type[queue_read] == 4'd1) ? queue_count_field[queue_read] : 6'd0;
+      replay_merged = 1'b0;
     end else begin
-      replay_valid = walk_active && slot_valid[0];
+      replay_valid = walk_active && slot_valid[0] && (!slot_merged || context_ready);
       replay_chained = 1'b1;
-      replay_type = {1'b0, slot_data[0][26:24]};
+      replay_type = last_held ? REPLAY_MERGED_LAST : {1'b0, slot_data[0][26:24]};
       replay_addr = {active_tag, BANK};
       replay_requester = slot_data[0][23:17];
       replay_txn = slot_data[0][16:7];
       replay_epoch = slot_data[0][27];
       replay_count = (slot_data[0][26:24] == 3'd1) ? active_count : 6'd0;
+      replay_merged = slot_merged;
     end
   end
 
+  // Give a merged record the primary's fill context with its own requester and transaction ID
+  assign replay_context = {merge_context[28:3], slot_data[0][16:7], slot_data[0][23:17], merge_context[2:0]};
+
   // Match a miss in A2 against forwards queued here or in stage M on their way to the queue
   logic [REPLAY_DEPTH-1:0] queue_live;
 
@@ -1041,7 +1173,7 @@ module mshr_bank
         if (entry_exclusive[i]) begin
           candidate_state = FILL_EXCLUSIVE;
         end else if (entry_use_once[i]) begin
-          candidate_state = FILL_USE_ONCE;
+          candidate_state = entry_merged[i] ? FILL_HELD : FILL_USE_ONCE;
         end
       end
     end
diff --git a/rtl/mshr_entry.sv b/rtl/mshr_entry.sv
index c764ae4..8e56763 100644
--- a/rtl/mshr_entry.sv
+++ b/rtl/mshr_entry.sv
@@ -41,6 +41,9 @@ module mshr_entry
   input  logic [5:0]             forward_count,
   input  logic [RECORD_BITS-1:0] append_record,
 
+  // Merges
+  input  logic                   merge,
+
   // Fill and drain
   input  logic                   fill_start,
   input  logic                   age_tick,
@@ -67,7 +70,9 @@ module mshr_entry
   output logic                   fill_pending,
   output logic                   fill_overdue,
   output logic [RECORD_BITS-1:0] head,
-  output logic [RECORD_BITS-1:0] tail
+  output logic [RECORD_BITS-1:0] tail,
+  output logic                   mergeable,
+  output logic [2:0]             merges
 );
 
   logic update;
@@ -81,6 +86,7 @@ module mshr_entry
   logic aging;
   logic [1:0] fill_age;
   logic [1:0] linger;
+  logic forwarded;
 
   // Check the response against this entry's own flags
   // The bank makes the same checks for its counters and SRAMs; doing them here keeps the entry index mux off
@@ -99,7 +105,7 @@ module mshr_entry
 
   // Open the gate on any change and throughout reset
   assign aging = age_tick && fill_pending && (state == STATE_FILL) && (fill_age != 2'd2);
-  assign update = allocate | response_select | forward_select | fill_start | aging | fill_done | accept | release_entry
+  assign update = allocate | response_select | forward_select | fill_start | aging | fill_done | accept | release_entry | merge
                 | (lingering & intake_advance);
   assign gate_enable = update | rst;
 
@@ -226,11 +232,31 @@ module mshr_entry
         getm_chained <= 1'b1;
       end
     end
+    if (merge) begin
+      tail <= append_record;
+    end
     if (accept) begin
       head <= accept_next;
     end
   end
 
+  // Count merges and note a chained forward
+  // Merges stop once a forward is chained, so merged records always come before the forwards of a chain.
+  always_ff @(posedge gated_clk) begin
+    if (allocate) begin
+      merges <= '0;
+      forwarded <= 1'b0;
+    end
+    if (merge) begin
+      merges <= merges + 3'd1;
+    end
+    if (forward_select && forward_append) begin
+      forwarded <= 1'b1;
+    end
+  end
+
+  assign mergeable = live && !forwarded && !use_once && (merges < 3'(MERGE_LIMIT));
+
   // Keep the ack count of the chained FwdGetM for its replay
   always_ff @(posedge gated_clk) begin
     if (forward_select && forward_append && forward_is_getm) begin
diff --git a/rtl/mshr_pkg.sv b/rtl/mshr_pkg.sv
index 3ced8f7..6774e6d 100644
--- a/rtl/mshr_pkg.sv
+++ b/rtl/mshr_pkg.sv
@@ -23,6 +23,7 @@ package mshr_pkg;
   localparam int TOKEN_INDEX_BITS = $clog2(ENTRIES);
   localparam int TOKEN_DEPTH = 1 << TOKEN_INDEX_BITS;
   localparam int RETRY_DEPTH = 2;
+  localparam int MERGE_LIMIT = 4;
 
   // Entry states
   localparam logic [1:0] STATE_FREE = 2'd0;
@@ -51,10 +52,13 @@ package mshr_pkg;
   // Replay types
   localparam logic [3:0] REPLAY_RETRY = 4'd3;
   localparam logic [3:0] REPLAY_REFUSED = 4'd4;
+  localparam logic [3:0] REPLAY_MERGED = 4'd5;
+  localparam logic [3:0] REPLAY_MERGED_LAST = 4'd6;
 
   // Fill states
   localparam logic [1:0] FILL_SHARED = 2'd0;
   localparam logic [1:0] FILL_EXCLUSIVE = 2'd1;
   localparam logic [1:0] FILL_USE_ONCE = 2'd2;
+  localparam logic [1:0] FILL_HELD = 2'd3;
 
 endpackage
