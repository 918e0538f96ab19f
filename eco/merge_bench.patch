diff --git a/design.json b/design.json
index 1ea193b..d0b26fb 100644
--- a/design.json
+++ b/design.json
@@ -58,18 +58,18 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=registers",
-      "+test=ordering",
-      "+test=alloc",
-      "+test=resources",
-      "+test=errors",
-      "+test=reset_core",
-      "+test=reset_cfg",
-      "+test=router_late",
-      "+test=fill_wait",
-      "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=workload +revision=final",
+      "+test=registers +then=errors +revision=final",
+      "+test=ordering +revision=final",
+      "+test=alloc +revision=final",
+      "+test=resources +revision=final",
+      "+test=reset_core +revision=final",
+      "+test=reset_cfg +revision=final",
+      "+test=router_late +revision=final",
+      "+test=fill_wait +revision=final",
+      "+test=random +seed=1 +revision=final",
+      "+test=random +seed=2 +revision=final",
+      "+test=merge +revision=final"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/model/mshr_ref.sv b/model/mshr_ref.sv
index 64fa7e8..d3cf564 100644
--- a/model/mshr_ref.sv
+++ b/model/mshr_ref.sv
@@ -7,6 +7,7 @@ package mshr_ref_pkg;
   localparam int MAX_ENTRIES = 32;
   localparam int FILL_BOUND = 6;
   localparam int FILL_EDGES = 5;
+  localparam int MERGE_LIMIT = 4;
 
   // Flit fields
   localparam bit [1:0] VC_REQUEST = 2'd0;
@@ -32,11 +33,14 @@ package mshr_ref_pkg;
   localparam bit [3:0] REPLAY_INV = 4'd2;
   localparam bit [3:0] REPLAY_RETRY = 4'd3;
   localparam bit [3:0] REPLAY_REFUSED = 4'd4;
+  localparam bit [3:0] REPLAY_MERGED = 4'd5;
+  localparam bit [3:0] REPLAY_MERGED_LAST = 4'd6;
 
   // Fill states
   localparam bit [1:0] FILL_SHARED = 2'd0;
   localparam bit [1:0] FILL_EXCLUSIVE = 2'd1;
   localparam bit [1:0] FILL_USE_ONCE = 2'd2;
+  localparam bit [1:0] FILL_HELD = 2'd3;
 
   // Entry states
   localparam int ST_FREE = 0;
@@ -136,6 +140,11 @@ package mshr_ref_pkg;
     int tail_sample;
     int complete_cycle;
     int fill_cycle;
+    int merges;
+    int open_merges;
+    bit forwarded;
+    int rule_cycle;
+    bit [1:0] seen_state;
 
     function new(int bank_number, bit [41:0] line_addr, bit [45:0] line_ctx, int cycle);
       bank = bank_number;
@@ -160,16 +169,36 @@ package mshr_ref_pkg;
       tail_sample = 0;
       complete_cycle = 0;
       fill_cycle = 0;
+      merges = 0;
+      open_merges = 0;
+      forwarded = 0;
+      rule_cycle = cycle - 1000;
+      seen_state = 2'd0;
     endfunction
 
     function bit [1:0] fill_state();
       if (exclusive)
         return FILL_EXCLUSIVE;
       if (use_once)
-        return FILL_USE_ONCE;
+        return (merges > 0) ? FILL_HELD : FILL_USE_ONCE;
       return FILL_SHARED;
     endfunction
 
+    // A merge left open may or may not have been made before an Inv marked the fill
+    function bit fill_state_ok(bit [1:0] state);
+      if (state == fill_state())
+        return 1;
+      return !exclusive && use_once && merges == 0 && open_merges > 0 && state == FILL_HELD;
+    endfunction
+
+    // Replay context of a merged miss: the primary's fill context with the merged miss's requester field
+    function bit [45:0] merged_ctx(bit [45:0] miss_ctx);
+      bit [45:0] c;
+      c = fill_ctx();
+      c[19:3] = miss_ctx[19:3];
+      return c;
+    endfunction
+
     function bit [45:0] fill_ctx();
       bit [45:0] c;
       c = ctx;
@@ -185,6 +214,7 @@ package mshr_ref_pkg;
     int decided;
     int held_bank;
     int held_index;
+    bit either_merged_type;
 
     function new(replay_t r, ref_entry e, int cycle);
       item = r;
@@ -192,6 +222,20 @@ package mshr_ref_pkg;
       decided = cycle;
       held_bank = -1;
       held_index = -1;
+      either_merged_type = 0;
+    endfunction
+  endclass
+
+  // A secondary miss whose outcome, merge or Retry, the model leaves to the design
+  class ref_open_merge;
+    miss_t miss;
+    ref_entry owner;
+    int decided;
+
+    function new(miss_t m, ref_entry e, int cycle);
+      miss = m;
+      owner = e;
+      decided = cycle;
     endfunction
   endclass
 
@@ -236,6 +280,16 @@ package mshr_ref_pkg;
     int retries_seen;
     bit quiet_log;
 
+    // Secondary misses of the final revision
+    bit final_revision;
+    int secondary_misses;
+    int merges_made;
+    int merge_window;
+    ref_open_merge open_merges[$];
+    ref_entry last_freed[bit [41:0]];
+    int merge_open_until[bit [41:0]];
+    int forwards_inside[bit [41:0]];
+
     function new(int entries_per_bank);
       entries = entries_per_bank;
       free_margin = 6;
@@ -248,6 +302,10 @@ package mshr_ref_pkg;
       replays_seen = 0;
       retries_seen = 0;
       quiet_log = 0;
+      final_revision = 0;
+      secondary_misses = 0;
+      merges_made = 0;
+      merge_window = 3;
       generation = 0;
       reset_core(0);
     endfunction
@@ -282,6 +340,9 @@ package mshr_ref_pkg;
       retry_expect.delete();
       replay_expect.delete();
       fill_expect.delete();
+      open_merges.delete();
+      last_freed.delete();
+      merge_open_until.delete();
     endfunction
 
     function void power_on(int cycle);
@@ -319,7 +380,7 @@ package mshr_ref_pkg;
     function bit idle();
       if (live.num() != 0 || pending_request.size() != 0 || retry_expect.size() != 0)
         return 0;
-      if (replay_expect.size() != 0 || fill_expect.size() != 0)
+      if (replay_expect.size() != 0 || fill_expect.size() != 0 || open_merges.size() != 0)
         return 0;
       return 1;
     endfunction
@@ -336,7 +397,8 @@ package mshr_ref_pkg;
 
     // Outstanding work, for the bench's waits
     function int outstanding();
-      return pending_request.size() + retry_expect.size() + replay_expect.size() + fill_expect.size();
+      return pending_request.size() + retry_expect.size() + replay_expect.size() + fill_expect.size()
+             + open_merges.size();
     endfunction
 
     // The forward in the register in front of stage M
@@ -370,6 +432,14 @@ package mshr_ref_pkg;
       bit refuse;
       ref_entry e;
       bank = addr[1:0];
+      if (final_revision && live.exists(addr)) begin
+        merge_miss(cycle, addr, ctx, live[addr], 0);
+        return;
+      end
+      if (final_revision && merge_open_until.exists(addr) && merge_open_until[addr] >= cycle) begin
+        merge_miss(cycle, addr, ctx, last_freed[addr], 1);
+        return;
+      end
       refuse = refuses(addr);
       if (refuse) begin
         retry_expect.push_back('{addr: addr, ctx: ctx});
@@ -383,6 +453,68 @@ package mshr_ref_pkg;
       pending_request.push_back(e);
     endfunction
 
+    // Merge rules as stage A2 and stage M see them: 0 Retry, 1 merge, 2 either
+    function int merge_verdict(int cycle, ref_entry e, bit [45:0] ctx, bit freed);
+      bit doubt;
+      int bank;
+      bank = e.bank;
+
+      // The miss just before it in A2 allocated the line, so A1 found no live entry
+      if (!freed && e.accept_cycle == cycle - 1)
+        return 0;
+      if (ctx[0] && !e.ctx[0])
+        return 0;
+      if (e.merges >= MERGE_LIMIT)
+        return 0;
+      if (e.forwarded && e.rule_cycle < cycle - merge_window)
+        return 0;
+
+      // Stage M may see another entry state than the model at this edge
+      doubt = freed || e.merges + e.open_merges >= MERGE_LIMIT;
+      doubt |= !freed && e.accept_cycle >= cycle - 3;
+      doubt |= e.rule_cycle >= cycle - merge_window;
+      doubt |= forwards_inside.exists(e.addr);
+      doubt |= e.state == ST_FILL && e.chain.size() == 0;
+      doubt |= e.state == ST_DRAIN && e.released <= 1;
+      doubt |= free_records(bank) <= reserved(bank) + 2;
+      if (doubt)
+        return 2;
+      if (e.use_once)
+        return 0;
+      return 1;
+    endfunction
+
+    // Secondary miss in stage A2 of the final revision
+    function void merge_miss(int cycle, bit [41:0] addr, bit [45:0] ctx, ref_entry e, bit freed);
+      int verdict;
+      miss_t m;
+      replay_t r;
+      ref_open_merge open;
+      secondary_misses++;
+      m.addr = addr;
+      m.ctx = ctx;
+      verdict = merge_verdict(cycle, e, ctx, freed);
+      if (verdict == 0) begin
+        retry_expect.push_back(m);
+        retries = saturate(retries + 1);
+        return;
+      end
+      if (verdict == 2) begin
+        open = new(m, e, cycle);
+        open_merges.push_back(open);
+        e.open_merges++;
+        return;
+      end
+      r.kind = REPLAY_MERGED;
+      r.addr = addr;
+      r.requester = ctx[9:3];
+      r.txn = ctx[19:10];
+      r.ctx = ctx;
+      e.merges++;
+      merges_made++;
+      append(cycle, e, r);
+    endfunction
+
     // Request flit seen on mesh egress
     function void request_out(int cycle, flit_t f);
       ref_entry e;
@@ -476,8 +608,10 @@ package mshr_ref_pkg;
         e.data0 = f[255:0];
         e.acks = e.acks + int'(f[261:256]);
         e.exclusive = (opcode == OP_DATAE);
-        if (e.exclusive)
+        if (e.exclusive && e.use_once) begin
           e.use_once = 0;
+          e.rule_cycle = cycle;
+        end
         e.granted_epoch = f[278];
       end
       else begin
@@ -504,12 +638,24 @@ package mshr_ref_pkg;
       replay_expect.push_back(item);
     endfunction
 
-    // The entry keeps the ack count of its one FwdGetM
+    // The entry keeps the ack count of its one FwdGetM; the last merged record of a state-3 fill is type 6
     function void release_record(int cycle, ref_entry e, replay_t r);
       ref_replay item;
+      bit merged_later;
       if (r.kind == REPLAY_FWDGETM)
         r.ctx[8:3] = e.fwdm_acks;
+      merged_later = 0;
+      if (r.kind == REPLAY_MERGED) begin
+        r.ctx = e.merged_ctx(r.ctx);
+        foreach (e.chain[i])
+          if (e.chain[i].kind == REPLAY_MERGED)
+            merged_later = 1;
+        if (e.seen_state == FILL_HELD && !merged_later)
+          r.kind = REPLAY_MERGED_LAST;
+      end
       item = new(r, e, cycle);
+      item.either_merged_type = (r.kind == REPLAY_MERGED || r.kind == REPLAY_MERGED_LAST) && e.seen_state == FILL_HELD
+                                && e.open_merges > 0;
       replay_expect.push_back(item);
       e.released++;
     endfunction
@@ -547,8 +693,10 @@ package mshr_ref_pkg;
       margin = (allocating_bank == e.bank) ? 2 : 0;
       if (e.state == ST_WAIT) begin
         if (opcode == OP_INV) begin
-          if (e.ctx[0] == 1'b0)
+          if (e.ctx[0] == 1'b0 && !e.exclusive) begin
             e.use_once = 1;
+            e.rule_cycle = cycle;
+          end
           queue_replay(cycle, r);
           return 1;
         end
@@ -595,6 +743,10 @@ package mshr_ref_pkg;
     function void append(int cycle, ref_entry e, replay_t r);
       if (r.kind == REPLAY_FWDGETM)
         e.fwdm_acks = r.ctx[8:3];
+      if (r.kind != REPLAY_MERGED) begin
+        e.forwarded = 1;
+        e.rule_cycle = cycle;
+      end
       records_used[e.bank]++;
       if (e.state == ST_DRAIN)
         release_record(cycle, e, r);
@@ -617,8 +769,11 @@ package mshr_ref_pkg;
       append(cycle, e, r);
     endfunction
 
-    function void free_entry(int cycle, ref_entry e);
+    // A secondary miss in the next few cycles may still have merged into the entry
+    function void free_entry(int cycle, ref_entry e, int open_cycles = 2);
       e.state = ST_FREE;
+      last_freed[e.addr] = e;
+      merge_open_until[e.addr] = cycle + open_cycles;
       live.delete(e.addr);
       freed_at[e.addr] = cycle;
       freed_slot[e.addr] = e.bank * MAX_ENTRIES + e.index;
@@ -648,7 +803,8 @@ package mshr_ref_pkg;
           end
         end
         if (found < 0) begin
-          fail(cycle, $sformatf("retry with no refused miss: %s", replay_text(r)));
+          if (!resolve_open(cycle, r))
+            fail(cycle, $sformatf("retry with no refused miss: %s", replay_text(r)));
           return;
         end
         if (found > 0)
@@ -672,13 +828,16 @@ package mshr_ref_pkg;
           break;
         end
       end
+      if ((r.kind == REPLAY_MERGED || r.kind == REPLAY_MERGED_LAST)
+          && (found < 0 || !replay_matches(r, replay_expect[found])) && resolve_open(cycle, r))
+        return;
       if (found < 0) begin
         fail(cycle, $sformatf("unexpected replay: %s", replay_text(r)));
         return;
       end
       item = replay_expect[found];
       replay_expect.delete(found);
-      if (r !== item.item)
+      if (!replay_matches(r, item))
         fail(cycle, $sformatf("replay %s, expected %s", replay_text(r), replay_text(item.item)));
       if (item.held_bank >= 0) begin
         freed_cycle[item.held_bank][item.held_index] = cycle;
@@ -688,10 +847,55 @@ package mshr_ref_pkg;
         item.owner.released--;
         records_used[item.owner.bank]--;
         if (item.owner.state == ST_DRAIN && item.owner.released == 0)
-          free_entry(cycle, item.owner);
+          free_entry(cycle, item.owner, 3);
       end
     endfunction
 
+    function bit replay_matches(replay_t r, ref_replay item);
+      replay_t expected;
+      expected = item.item;
+      if (item.either_merged_type && (r.kind == REPLAY_MERGED || r.kind == REPLAY_MERGED_LAST))
+        expected.kind = r.kind;
+      return r === expected;
+    endfunction
+
+    // A Retry or a merged record settles a merge that the model left open
+    function bit resolve_open(int cycle, replay_t r);
+      ref_open_merge open;
+      ref_entry e;
+      replay_t expected;
+      int found;
+      found = -1;
+      foreach (open_merges[i]) begin
+        if (found < 0 && open_merges[i].miss.addr == r.addr && open_merges[i].miss.ctx[19:3] == r.ctx[19:3])
+          found = i;
+      end
+      if (found < 0)
+        return 0;
+      open = open_merges[found];
+      open_merges.delete(found);
+      e = open.owner;
+      e.open_merges--;
+      expected.addr = open.miss.addr;
+      expected.requester = open.miss.ctx[9:3];
+      expected.txn = open.miss.ctx[19:10];
+      if (r.kind == REPLAY_RETRY) begin
+        retries = saturate(retries + 1);
+        expected.kind = REPLAY_RETRY;
+        expected.ctx = open.miss.ctx;
+      end
+      else begin
+        merges_made++;
+        if (e.fill_cycle == 0)
+          fail(cycle, $sformatf("merged record of line %h before the line's fill", r.addr));
+        expected.kind = (e.seen_state == FILL_HELD && r.kind == REPLAY_MERGED_LAST) ? REPLAY_MERGED_LAST : REPLAY_MERGED;
+        expected.ctx = e.merged_ctx(open.miss.ctx);
+      end
+      if (r !== expected)
+        fail(cycle, $sformatf("replay %s, expected %s", replay_text(r), replay_text(expected)));
+      return 1;
+    endfunction
+
     // Fill seen on the south edge: beat 1 sampled at cycle
     function void fill_out(int cycle, bit [1:0] state, bit [45:0] ctx, bit [255:0] data0, bit [255:0] data1);
       int found;
@@ -710,8 +914,9 @@ package mshr_ref_pkg;
       end
       e = fill_expect[found];
       fill_expect.delete(found);
-      if (state !== e.fill_state())
+      if (!e.fill_state_ok(state))
         fail(cycle, $sformatf("fill of line %h has state %0d, expected %0d", e.addr, state, e.fill_state()));
+      e.seen_state = state;
       if (data0 !== e.data0 || data1 !== e.data1)
         fail(cycle, $sformatf("fill data of line %h differs", e.addr));
       if (e.by_tail) begin
@@ -808,12 +1013,16 @@ package mshr_ref_pkg;
       replay_expect.delete();
       fill_expect.delete();
       pending_request.delete();
+      open_merges.delete();
     endfunction
 
     function bit replay_pending(bit [41:0] addr);
       foreach (replay_expect[i])
         if (replay_expect[i].item.addr == addr)
           return 1;
+      foreach (open_merges[i])
+        if (open_merges[i].miss.addr == addr)
+          return 1;
       return 0;
     endfunction
 
@@ -826,6 +1035,8 @@ package mshr_ref_pkg;
         fail(cycle, $sformatf("fill never seen for line %h", fill_expect[i].addr));
       foreach (pending_request[i])
         fail(cycle, $sformatf("request never seen for line %h", pending_request[i].addr));
+      foreach (open_merges[i])
+        fail(cycle, $sformatf("neither a Retry nor a merged record for the miss to line %h", open_merges[i].miss.addr));
     endfunction
   endclass
 
diff --git a/tb/l2_side_model.sv b/tb/l2_side_model.sv
index 09db3dc..95af3f9 100644
--- a/tb/l2_side_model.sv
+++ b/tb/l2_side_model.sv
@@ -50,6 +50,18 @@ module l2_side_model (
   logic [1:0] beat0_state;
   logic [45:0] beat0_ctx;
 
+  // Lines that fills installed, so that a merged record can be answered (final revision)
+  localparam int LINE_SHARED = 0;
+  localparam int LINE_EXCLUSIVE = 1;
+  localparam int LINE_CLOSED = 3;
+  localparam int LINE_OWNED = 4;
+  bit line_checks;
+  int merged_answered;
+  bit [41:0] line_of_way[bit [25:0]];
+  bit getm_of[bit [58:0]];
+  int line_state[bit [41:0]];
+  bit line_epoch[bit [41:0]];
+
   initial begin
     cycle = 0;
     failures = 0;
@@ -62,6 +74,8 @@ module l2_side_model (
     ready_low_run = 0;
     held_valid = 0;
     beat0_seen = 0;
+    line_checks = 0;
+    merged_answered = 0;
     alloc_valid = 1'b0;
     alloc_addr = '0;
     alloc_ctx = '0;
@@ -90,6 +104,52 @@ module l2_side_model (
     ready_low_until = cycle + cycles;
   endfunction
 
+  // Install a line as fill_state says
+  function automatic void install(bit [1:0] state, bit [45:0] ctx);
+    bit [41:0] addr;
+    if (!line_of_way.exists(ctx[45:20]))
+      return;
+    addr = line_of_way[ctx[45:20]];
+    if (state == 2'd2)
+      line_state.delete(addr);
+    else
+      line_state[addr] = state;
+    line_epoch[addr] = ctx[2];
+  endfunction
+
+  // Follow one replay item as the L2 handles it
+  function automatic void handle_replay();
+    bit [41:0] addr;
+    bit merged_getm;
+    addr = replay_addr;
+    case (replay_type)
+      4'd0: begin
+        if (line_state.exists(addr) && line_state[addr] == LINE_EXCLUSIVE && line_epoch[addr] == replay_ctx[2])
+          line_state[addr] = LINE_OWNED;
+      end
+      4'd1: line_state.delete(addr);
+      4'd2: begin
+        if (line_state.exists(addr) && line_state[addr] == LINE_SHARED)
+          line_state.delete(addr);
+      end
+      4'd5, 4'd6: begin
+        merged_answered++;
+        merged_getm = getm_of.exists({addr, replay_ctx[19:3]}) && getm_of[{addr, replay_ctx[19:3]}];
+        if (!line_state.exists(addr)) begin
+          if (line_checks)
+            fail($sformatf("merged miss to line %h finds no line", addr));
+        end
+        else if (merged_getm && line_state[addr] != LINE_EXCLUSIVE && line_checks)
+          fail($sformatf("merged write to line %h finds no writable line", addr));
+        else if (replay_type == 4'd6 && line_state[addr] != LINE_CLOSED && line_checks)
+          fail($sformatf("type 6 for line %h, which is not held closed", addr));
+        if (replay_type == 4'd6)
+          line_state.delete(addr);
+      end
+      default: ;
+    endcase
+  endfunction
+
   // Check the south outputs
   always @(posedge clk) begin
     cycle++;
@@ -103,6 +163,8 @@ module l2_side_model (
     end
     else begin
       if (alloc_ready === 1'b1 && alloc_valid && presenting) begin
+        line_of_way[queue[0].ctx[45:20]] = queue[0].addr;
+        getm_of[{queue[0].addr, queue[0].ctx[19:3]}] = queue[0].ctx[0];
         accepted++;
         void'(queue.pop_front());
         presenting = 0;
@@ -124,6 +186,8 @@ module l2_side_model (
           fail("replay payload changed before the item was taken");
       end
       held_valid = (replay_valid === 1'b1) && !replay_ready;
+      if (replay_valid === 1'b1 && replay_ready)
+        handle_replay();
       held_type = replay_type;
       held_addr = replay_addr;
       held_requester = replay_requester;
@@ -145,6 +209,7 @@ module l2_side_model (
           beat0_seen = 1;
           beat0_state = fill_state;
           beat0_ctx = fill_ctx;
+          install(fill_state, fill_ctx);
         end
       end
       if (fill_valid !== 1'b0 && fill_valid !== 1'b1)
diff --git a/tb/mshr_tb.sv b/tb/mshr_tb.sv
index 3b888bf..e8cbd0d 100644
--- a/tb/mshr_tb.sv
+++ b/tb/mshr_tb.sv
@@ -270,6 +270,7 @@ module mshr_tb;
     cfg_release_cycle = 1 << 30;
     fill_beat0_seen = 0;
     model = new(ENTRIES);
+    model.final_revision = $test$plusargs("revision=final");
     directory = new;
   end
 
@@ -396,9 +397,16 @@ module mshr_tb;
     model.register_valid = forward_register.size() != 0;
     if (model.register_valid)
       model.register_addr = forward_register[0].flit[41:0];
+    note_forwards_inside();
     while (alloc_pipe.size() != 0 && alloc_pipe[0].accepted + 3 <= cycle) begin
       m = alloc_pipe.pop_front();
       model.miss(cycle, m.addr, m.ctx);
+
+      // A merge leaves no Retry to release a held line, so release it once the miss has passed A2
+      if (model.final_revision && dup_hold.exists(m.addr)) begin
+        dup_hold.delete(m.addr);
+        directory.release_line(m.addr, cycle);
+      end
     end
 
     // Inputs sampled at this edge
@@ -468,6 +476,15 @@ module mshr_tb;
     end
   endfunction
 
+  // Forwards that the model has not seen yet can still reach stage M before a merge
+  function automatic void note_forwards_inside();
+    model.forwards_inside.delete();
+    foreach (forward_wait[i])
+      model.forwards_inside[forward_wait[i].flit[41:0]] = 1;
+    foreach (forward_register[i])
+      model.forwards_inside[forward_register[i].flit[41:0]] = 1;
+  endfunction
+
   // No response credit while an ack-completed fill is overdue, which is FILL_WAIT cycles after completion at the latest
   function automatic void check_hold_back(int complete, int beat0);
     int overdue;
@@ -580,14 +597,22 @@ module mshr_tb;
   function automatic void directory_after_reset();
     foreach (forwards_outstanding[a])
       forwards_outstanding[a] = 0;
+    foreach (dup_hold[a])
+      directory.release_line(a, cycle);
     dup_hold.delete();
   endfunction
 
+  function automatic int total_failures();
+    return failures + model.failures + u_router.failures + u_l2.failures + u_axi.failures;
+  endfunction
+
   function automatic void finish_run();
     int total;
-    total = failures + model.failures + u_router.failures + u_l2.failures + u_axi.failures;
+    total = total_failures();
     if (model.tail_fills > 0)
       $display("FIGURE fill_latency_cycles %0d", model.max_fill_latency);
+    if (test_name == "workload" && model.secondary_misses > 0)
+      $display("FIGURE merged_per_secondary_miss %0.3f", real'(model.merges_made) / real'(model.secondary_misses));
     $display("FIGURE cycles %0d", cycle);
     if (total == 0)
       $display("BENCH PASS");
@@ -598,10 +623,17 @@ module mshr_tb;
 
   `include "mshr_tb_steps.svh"
   `include "mshr_tb_tests.svh"
+  `include "mshr_tb_merge.svh"
+
 
   initial begin
+    string revision;
+    string next_name;
+    string runs[$];
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("revision=%s", revision))
+      revision = "base";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     void'($urandom(seed));
@@ -614,9 +646,22 @@ module mshr_tb;
     cfg_rst_n = 1'b0;
     router_rst_n = 1'b0;
     l2_rst_n = 1'b0;
-    $display("run %s, seed %0d, clk period %0.3f ns, %0d entries a bank", test_name, seed, period_ns, ENTRIES);
+    $display("run %s, seed %0d, clk period %0.3f ns, %0d entries a bank, %s revision", test_name, seed, period_ns,
+             ENTRIES, revision);
     power_on_reset();
-    run_test(test_name);
+
+    // Two short runs can share one simulation; each run is called from one place, which keeps the build small
+    runs.push_back(test_name);
+    if ($value$plusargs("then=%s", next_name))
+      runs.push_back(next_name);
+    foreach (runs[i]) begin
+      if (i > 0)
+        $display("run %s", runs[i]);
+      if (runs[i] == "merge")
+        run_merge();
+      else
+        run_test(runs[i]);
+    end
     finish_run();
   end
 
diff --git a/tb/mshr_tb_merge.svh b/tb/mshr_tb_merge.svh
new file mode 100644
index 0000000..ea0b85e
--- /dev/null
+++ b/tb/mshr_tb_merge.svh
@@ -0,0 +1,467 @@
+// Secondary-miss merge cases
+
+  // One round of a case: a line, its merges, a forward, further misses, the data and the replay port
+  typedef struct {
+    string name;
+    int bank;
+    bit getm;
+    bit owned;
+    bit epoch;
+    int merges;
+    bit [7:0] merge_getm;
+    int spacing;
+    int hold;
+    int forward;
+    bit forward_epoch;
+    int forward_at;
+    int probes;
+    bit [1:0] probe_getm;
+    int probe_at;
+    bit other_line;
+    int release_at;
+    int data_at;
+    bit exclusive;
+    int acks;
+    bit data_epoch;
+    string items;
+    int retries;
+    bit either;
+    int fill_state;
+  } merge_plan_t;
+
+  localparam int NONE = -1000;
+
+  // Sweeps and rounds take their length from a plusarg, so that the simulator keeps each case as a loop
+  int merge_rounds;
+  int merged_rounds;
+  int refused_rounds;
+  string round_outcomes;
+
+  // Replay types of a line since a cycle, Retries left out, since their order against the banks is free
+  function automatic string items_of(bit [41:0] addr, int since);
+    string text;
+    text = "";
+    foreach (replay_log[i])
+      if (replay_log[i].addr == addr && replay_log_cycle[i] >= since && replay_log[i].kind != REPLAY_RETRY)
+        text = {text, $sformatf("%0d", replay_log[i].kind)};
+    return text;
+  endfunction
+
+  function automatic int retries_of(bit [41:0] addr, int since);
+    int count;
+    count = 0;
+    foreach (replay_log[i])
+      if (replay_log[i].addr == addr && replay_log_cycle[i] >= since && replay_log[i].kind == REPLAY_RETRY)
+        count++;
+    return count;
+  endfunction
+
+  // Check a round: exactly its outcome, or in a race the merged record first or a Retry instead of it
+  function automatic void expect_outcome(bit [41:0] addr, int since, string items, int retries, bit either,
+                                         string where);
+    string seen;
+    int seen_retries;
+    seen = items_of(addr, since);
+    seen_retries = retries_of(addr, since);
+    if (either && seen == {"5", items} && seen_retries == retries) begin
+      merged_rounds++;
+      round_outcomes = {round_outcomes, "M"};
+    end
+    else if (either && seen == items && seen_retries == retries + 1) begin
+      refused_rounds++;
+      round_outcomes = {round_outcomes, "R"};
+    end
+    else if (either)
+      fail($sformatf("%s: line %h replayed %s with %0d Retries, expected 5%s with %0d, or %s with %0d", where, addr,
+                     seen, seen_retries, items, retries, items, retries + 1));
+    else if (seen != items || seen_retries != retries)
+      fail($sformatf("%s: line %h replayed %s with %0d Retries, expected %s with %0d", where, addr, seen,
+                     seen_retries, items, retries));
+  endfunction
+
+  // Rounds of each case
+  function automatic int rounds_of(string name);
+    case (name)
+      "merge_recheck_dropped", "merge_against_fwdgetm": return 2 * merge_rounds + 1;
+      "merge_when_use_once", "stale_fwdgets_downgrades", "last_decided_at_read": return merge_rounds / 2;
+      "exit_only_on_accept": return merge_rounds - 1;
+      default: return merge_rounds;
+    endcase
+  endfunction
+
+  // The plan of one round of a case
+  function automatic merge_plan_t plan_of(string name, int k);
+    merge_plan_t p;
+    int offset;
+    p.name = name;
+    p.bank = k % 4;
+    p.getm = 0;
+    p.owned = 0;
+    p.epoch = 0;
+    p.merges = 0;
+    p.merge_getm = '0;
+    p.spacing = 0;
+    p.hold = 0;
+    p.forward = NONE;
+    p.forward_epoch = 1;
+    p.forward_at = 0;
+    p.probes = 0;
+    p.probe_getm = '0;
+    p.probe_at = 0;
+    p.other_line = 0;
+    p.release_at = NONE;
+    p.data_at = NONE;
+    p.exclusive = 0;
+    p.acks = 0;
+    p.data_epoch = 0;
+    p.items = "";
+    p.retries = 0;
+    p.either = 0;
+    p.fill_state = -1;
+    case (name)
+      // A GetS merges onto any entry, a GetM onto a GetM entry only
+      "merge_compatible": begin
+        p.getm = k[0];
+        p.epoch = k[1];
+        p.merges = 3;
+        p.merge_getm = 8'b010;
+        p.spacing = 2;
+        p.exclusive = k[0] || k[2];
+        p.data_epoch = k[1];
+        p.items = k[0] ? "555" : "55";
+        p.retries = k[0] ? 0 : 1;
+        p.fill_state = p.exclusive ? FILL_EXCLUSIVE : FILL_SHARED;
+      end
+
+      // The fifth merge onto one entry gets a Retry, back to back and spaced, filled by the tail or by an ack
+      "merge_fourth_limit": begin
+        p.getm = k[2];
+        p.merges = 5;
+        p.merge_getm = k[2] ? 8'h1F : 8'h00;
+        p.spacing = k[0] ? 3 : 0;
+        p.exclusive = k[2];
+        p.acks = k[1];
+        p.items = "5555";
+        p.retries = 1;
+      end
+
+      // R1: once a forward is chained on the entry, every secondary miss gets a Retry
+      "merge_after_forward": begin
+        p.getm = k[0];
+        p.merges = k[1];
+        p.merge_getm = {7'd0, k[0]};
+        p.forward = k[0] ? OP_FWDGETM : OP_FWDGETS;
+        p.forward_at = -12;
+        p.probes = 2;
+        p.probe_getm = {k[0], 1'b0};
+        p.exclusive = k[0];
+        p.items = {k[1] ? "5" : "", k[0] ? "1" : "0"};
+        p.retries = 2;
+      end
+
+      // An Inv marks a GetS entry use-once, so a later secondary miss gets a Retry
+      "merge_when_use_once": begin
+        p.forward = OP_INV;
+        p.forward_epoch = 0;
+        p.forward_at = -12;
+        p.probes = 1;
+        p.items = "2";
+        p.retries = 1;
+        p.fill_state = FILL_USE_ONCE;
+      end
+
+      // S3: an Inv after merges holds the fill (state 3) until the type 6 record, and a DataE clears the mark;
+      // the replay port is held for some lines, so that the Inv reaches the L2 after the fill
+      "held_fill_dropped": begin
+        p.merges = 1 + k[0] + k[1];
+        p.spacing = 2;
+        p.hold = k[1] ? 40 : 0;
+        p.forward = OP_INV;
+        p.forward_epoch = 0;
+        p.forward_at = -12;
+        p.probes = 1;
+        p.exclusive = k[2];
+        p.data_epoch = 1;
+        p.items = (p.merges == 1) ? "2" : (p.merges == 2) ? "25" : "255";
+        p.items = {p.items, k[2] ? "5" : "6"};
+        p.retries = 1;
+        p.fill_state = k[2] ? FILL_EXCLUSIVE : FILL_HELD;
+      end
+
+      // M4: a FwdGetS for the held epoch of an owned upgrade must not downgrade the line that a merged GetM needs
+      "stale_fwdgets_downgrades": begin
+        p.getm = 1;
+        p.owned = 1;
+        p.epoch = k[0];
+        p.merges = 1;
+        p.merge_getm = 8'h01;
+        p.hold = 40;
+        p.forward = OP_FWDGETS;
+        p.forward_epoch = k[0];
+        p.data_at = 6;
+        p.exclusive = 1;
+        p.data_epoch = !k[0];
+        p.items = "05";
+      end
+
+      // S4: a forward to the entry from before to after the merge, FwdGetS onto GetS or FwdGetM onto GetM
+      "merge_recheck_dropped", "merge_against_fwdgetm": begin
+        offset = k - merge_rounds;
+        p.bank = (k + 4) % 4;
+        p.getm = (name == "merge_against_fwdgetm");
+        p.forward = p.getm ? OP_FWDGETM : OP_FWDGETS;
+        p.forward_at = offset;
+        p.probes = 1;
+        p.probe_getm = {1'b0, p.getm};
+        p.exclusive = p.getm;
+        p.items = p.getm ? "1" : "0";
+        p.either = 1;
+      end
+
+      // The last record transfers and the entry leaves DRAIN around the merge, and a miss to another line
+      // of the bank follows it and may take the freed entry
+      "exit_despite_append": begin
+        p.merges = 1;
+        p.hold = 60;
+        p.data_at = 0;
+        p.probes = 1;
+        p.probe_at = 24;
+        p.other_line = 1;
+        p.release_at = 24 + k;
+        p.items = "5";
+        p.either = 1;
+      end
+
+      // A merge while the entry's last record waits at the port is replayed after it
+      "last_decided_at_read": begin
+        p.merges = 1;
+        p.hold = 60;
+        p.data_at = 0;
+        p.probes = 1;
+        p.probe_at = 20;
+        p.items = "55";
+      end
+
+      // A merge around the fill of an entry whose chain is empty; the bank must then go idle
+      "exit_only_on_accept": begin
+        p.data_at = 0;
+        p.probes = 1;
+        p.probe_at = k - 2;
+        p.items = "";
+        p.either = 1;
+      end
+      default: fail($sformatf("no merge case named %s", name));
+    endcase
+    return p;
+  endfunction
+
+  // Run one round
+  task automatic merge_round(merge_plan_t p);
+    bit [41:0] a;
+    bit [9:0] t;
+    int since;
+    int base;
+    open_line(p.bank, p.getm, p.owned, p.epoch, a, t);
+    since = cycle;
+    for (int n = 0; n < p.merges; n++)
+      miss(a, new_ctx(p.merge_getm[n], 0, 0), n * p.spacing);
+    if (p.merges > 0)
+      wait_requests(p.name, 300);
+    if (p.hold > 0)
+      u_l2.hold_replay(p.hold);
+
+    // Forward, data and further misses at fixed cycles from base
+    base = cycle + 16;
+    if (p.forward != NONE)
+      send_at(base + p.forward_at, VC_FORWARD, KIND_SINGLE,
+              forward_flit(2'(p.forward), a, 7'($urandom), 10'($urandom), p.forward_epoch, 7'($urandom)));
+    if (p.data_at != NONE) begin
+      send_at(base + p.data_at, VC_RESPONSE, KIND_HEAD,
+              data_flit(p.exclusive, t, 6'(p.acks), p.data_epoch, home_directory::random_beat()));
+      send_at(base + p.data_at + 1, VC_RESPONSE, KIND_TAIL,
+              data_flit(p.exclusive, t, 6'(p.acks), p.data_epoch, home_directory::random_beat()));
+    end
+    for (int n = 0; n < p.probes; n++)
+      miss(a, new_ctx(p.probe_getm[n], 0, 0), base + p.probe_at - cycle);
+    if (p.other_line)
+      miss(fresh_line(p.bank), new_ctx(1, 0, 0), base + p.probe_at - cycle);
+    if (p.release_at != NONE)
+      u_l2.ready_low_until = base + p.release_at;
+    wait_requests(p.name, 300);
+    if (p.data_at == NONE) begin
+      send_data(t, p.exclusive, p.acks, p.data_epoch, 4);
+      for (int n = 0; n < p.acks; n++)
+        send_ack(t, 8);
+    end
+    wait_quiet(p.name, 400);
+
+    expect_outcome(a, since, p.items, p.retries, p.either, p.name);
+    if (p.fill_state >= 0)
+      expect_fill_state(a, 2'(p.fill_state), p.name);
+  endtask
+
+  task automatic merge_forward_burst();
+    bit [41:0] lines[$];
+    bit [9:0] txns[$];
+    bit [41:0] f;
+    bit [9:0] u;
+    int since;
+    for (int bank = 0; bank < merge_rounds / 2; bank++) begin
+      lines.delete();
+      txns.delete();
+      open_line(bank, 0, 0, 0, f, u);
+      for (int k = 0; k < merge_rounds / 2; k++) begin
+        bit [41:0] a;
+        bit [9:0] t;
+        open_line(bank, k[0], 0, 0, a, t);
+        lines.push_back(a);
+        txns.push_back(t);
+      end
+      since = cycle;
+      u_l2.longest_ready_low = 0;
+      for (int k = 0; k < 8 * merge_rounds; k++)
+        send_forward(OP_FWDGETS, f, 0, 0);
+      for (int k = 0; k < 3 * lines.size(); k++)
+        miss(lines[k % lines.size()], new_ctx(0, 0, 0), 6);
+      wait_requests("merge_forward_burst", 300);
+      $display("merge_forward_burst: bank %0d, alloc_ready low for at most %0d cycles", bank, u_l2.longest_ready_low);
+      if (u_l2.longest_ready_low > 2)
+        fail($sformatf("merge_forward_burst: alloc_ready low for %0d cycles under the burst, bound 2",
+                       u_l2.longest_ready_low));
+      send_data(u, 0, 0, 0, 0);
+      foreach (txns[k])
+        send_data(txns[k], k[0], 0, 0, 2 * k);
+      wait_quiet("merge_forward_burst", 1500);
+      foreach (lines[k])
+        expect_outcome(lines[k], since, "555", 0, 0, "merge_forward_burst");
+    end
+  endtask
+
+  // rst_n alone while merges are in the allocation pipeline, then a miss and a read in the first cycle
+  task automatic merge_reset_core();
+    bit [41:0] a;
+    bit [9:0] t;
+    bit [9:0] stale;
+    bit [31:0] data;
+    bit [1:0] resp;
+    int first_accept;
+    open_line(1, 0, 0, 0, a, t);
+    stale = t;
+    for (int n = 0; n < 6; n++)
+      miss(a, new_ctx(0, 0, 0), 0);
+    wait_cycles(3);
+    core_reset(6, 0);
+
+    // A miss offered from the release is accepted at edge r+1, and a read in the first cfg_clk cycle is served
+    fork
+      open_line(1, 0, 0, 0, a, t);
+      u_axi.read(REG_STATUS, data, resp);
+    join
+    first_accept = first_accept_cycle - reset_release_cycle;
+    if (first_accept != 4)
+      fail($sformatf("merge_reset_core: first miss accepted at edge p+%0d, expected r+1 = p+3", first_accept - 1));
+    if (resp !== 2'd0 || data[2:0] != model.generation)
+      fail($sformatf("merge_reset_core: STATUS reads %h resp %0d", data, resp));
+    $display("merge_reset_core: read accepted after %0d cfg_clk cycles", u_axi.accept_waited);
+
+    // The old generation's answer is dropped and the new entry's merge is answered
+    miss(a, new_ctx(0, 0, 0), 2);
+    send_data(stale, 0, 0, 0, 0);
+    send_data(t, 0, 0, 0, 16);
+    wait_quiet("merge_reset_core", 300);
+    expect_outcome(a, reset_release_cycle, "5", 0, 0, "merge_reset_core");
+  endtask
+
+  // cfg_rst_n alone while merges go on, then a merge and a read in the first cycle after it
+  task automatic merge_reset_cfg();
+    bit [41:0] a;
+    bit [9:0] t;
+    bit [31:0] data;
+    bit [1:0] resp;
+    int since;
+    open_line(2, 0, 0, 0, a, t);
+    since = cycle;
+    miss(a, new_ctx(0, 0, 0), 0);
+    miss(a, new_ctx(0, 0, 0), 2);
+    @(negedge clk);
+    cfg_rst_n = 1'b0;
+    cfg_fall_cycle = cycle;
+    axi_quiet = 1;
+    repeat (4) @(posedge cfg_clk);
+    @(negedge clk);
+    cfg_rst_n = 1'b1;
+    cfg_release_cycle = cycle;
+
+    // The AXI side runs at the third cfg_clk edge that samples cfg_rst_n high
+    repeat (2) @(posedge cfg_clk);
+    fork
+      begin
+        @(posedge cfg_clk);
+        @(negedge clk);
+        axi_quiet = 0;
+      end
+    join_none
+    miss(a, new_ctx(0, 0, 0), 0);
+    u_axi.read(REG_CONFIG, data, resp);
+    if (resp !== 2'd0 || data !== model.config_value())
+      fail($sformatf("merge_reset_cfg: CONFIG reads %h resp %0d, expected %h", data, resp, model.config_value()));
+    send_data(t, 0, 0, 0, 16);
+    wait_quiet("merge_reset_cfg", 300);
+    expect_outcome(a, since, "555", 0, 0, "merge_reset_cfg");
+  endtask
+
+  task automatic run_merge();
+    string names[$];
+    string only;
+    int failures_before;
+    merge_plan_t plan;
+    if (!$value$plusargs("merge_rounds=%d", merge_rounds))
+      merge_rounds = 8;
+    if (!$value$plusargs("merge_case=%s", only))
+      only = "";
+    if (!model.final_revision)
+      fail("the merge run needs +revision=final");
+    u_router.strict_order = 1;
+    u_l2.ready_percent = 100;
+    u_l2.line_checks = 1;
+
+    // Every case ends with the counters checked, from this one place
+    names = '{"merge_compatible", "merge_fourth_limit", "merge_after_forward", "merge_when_use_once",
+              "held_fill_dropped", "stale_fwdgets_downgrades", "merge_recheck_dropped", "merge_against_fwdgetm",
+              "exit_despite_append", "last_decided_at_read", "exit_only_on_accept", "merge_forward_burst",
+              "merge_reset_core", "merge_reset_cfg"};
+    foreach (names[i]) begin
+      if (only != "" && names[i] != only)
+        continue;
+      $display("case %s", names[i]);
+      failures_before = total_failures();
+      merged_rounds = 0;
+      refused_rounds = 0;
+      round_outcomes = "";
+      if (names[i] == "merge_forward_burst")
+        merge_forward_burst();
+      else if (names[i] == "merge_reset_core")
+        merge_reset_core();
+      else if (names[i] == "merge_reset_cfg")
+        merge_reset_cfg();
+      else begin
+        for (int k = 0; k < rounds_of(names[i]); k++) begin
+          plan = plan_of(names[i], k);
+          merge_round(plan);
+        end
+      end
+      if (merged_rounds + refused_rounds > 0)
+        $display("%s: %0d rounds merged, %0d refused (%s)", names[i], merged_rounds, refused_rounds, round_outcomes);
+
+      // A sweep across a forward must see both outcomes, or it never crossed the race
+      if (names[i] == "merge_recheck_dropped" || names[i] == "merge_against_fwdgetm")
+        if (merged_rounds == 0 || refused_rounds == 0)
+          fail($sformatf("%s: the sweep never crossed the race", names[i]));
+      check_counters(names[i]);
+      if (total_failures() > failures_before)
+        $display("%s: %0d mismatches", names[i], total_failures() - failures_before);
+    end
+    check_idle("merge end");
+    $display("merge: %0d merged records answered at the L2, %0d secondary misses", u_l2.merged_answered,
+             model.secondary_misses);
+  endtask
diff --git a/tb/mshr_tb_tests.svh b/tb/mshr_tb_tests.svh
index adeb85d..0533438 100644
--- a/tb/mshr_tb_tests.svh
+++ b/tb/mshr_tb_tests.svh
@@ -626,8 +626,10 @@
     $display("case retry_queue_full");
     open_line(3, 0, 0, 0, a, t);
     u_l2.hold_replay(80);
+
+    // Offer only GetM misses to the GetS entry in the final revision, because its GetS misses would merge
     for (int k = 0; k < 8; k++)
-      miss(a, new_ctx(k[0], 0, 0), 0);
+      miss(a, new_ctx(model.final_revision ? 1'b1 : k[0], 0, 0), 0);
     wait_cycles(40);
     if (u_l2.backlog() == 0)
       fail("retry_queue_full: eight refused misses taken while replay_ready was low");
