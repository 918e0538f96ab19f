diff --git a/design.json b/design.json
index d0b26fb..08b6d1b 100644
--- a/design.json
+++ b/design.json
@@ -69,7 +69,7 @@
       "+test=fill_wait +revision=final",
       "+test=random +seed=1 +revision=final",
       "+test=random +seed=2 +revision=final",
-      "+test=merge +revision=final"
+      "+test=merge +then=merge_on +revision=final"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/model/mshr_ref.sv b/model/mshr_ref.sv
index 76b803b..91595f9 100644
--- a/model/mshr_ref.sv
+++ b/model/mshr_ref.sv
@@ -24,6 +24,9 @@ package mshr_ref_pkg;
   // A forward of the line that reaches stage M up to this many edges after A2 refuses the merge
   localparam int INSIDE_EDGES = 1;
 
+  // A miss is loaded into stage A2 this many edges before the model takes its outcome, when A2 is free
+  localparam int A2_LOAD_LAG = 2;
+
   // Rule events that open no window
   localparam int WINDOW_NONE = -1;
 
@@ -77,6 +80,8 @@ package mshr_ref_pkg;
   localparam bit [11:0] REG_FREE01 = 12'h01C;
   localparam bit [11:0] REG_FREE23 = 12'h020;
   localparam bit [31:0] ID_VALUE = 32'h4D534852;
+  localparam bit [31:0] CONFIG_RESET = 32'h103F0000;
+  localparam bit [31:0] CONFIG_MERGE_ON = 32'h00000080;
 
   typedef bit [287:0] flit_t;
 
@@ -278,6 +283,7 @@ package mshr_ref_pkg;
     bit [6:0] home_base;
     bit [6:0] home_mask;
     bit [7:0] fill_wait;
+    bit merge_on;
     bit [2:0] generation;
     int dropped;
     int errors;
@@ -331,6 +337,10 @@ package mshr_ref_pkg;
     string merge_reason[bit [45:0]];
     int window_retries[WINDOWS];
 
+    // Bit 7 of each CONFIG write, by the clk edge that served it
+    int merge_on_edge[$];
+    bit merge_on_value[$];
+
     function new(int entries_per_bank);
       entries = entries_per_bank;
       free_margin = 6;
@@ -367,6 +377,9 @@ package mshr_ref_pkg;
       home_base = 7'd0;
       home_mask = 7'h3F;
       fill_wait = 8'd16;
+      merge_on = 0;
+      merge_on_edge.delete();
+      merge_on_value.delete();
       dropped = 0;
       errors = 0;
       retries = 0;
@@ -504,18 +517,37 @@ package mshr_ref_pkg;
       return 0;
     endfunction
 
+    // A CONFIG write served at a clk edge
+    function void config_served(int served, bit [31:0] value);
+      merge_on_edge.push_back(served);
+      merge_on_value.push_back(value[7]);
+      merge_on = value[7];
+    endfunction
+
+    // MERGE_ON as the register holds it just before an edge
+    function bit merge_on_before(int load);
+      for (int i = merge_on_edge.size() - 1; i >= 0; i--)
+        if (merge_on_edge[i] < load)
+          return merge_on_value[i];
+      return 0;
+    endfunction
+
     // Miss in stage A2
+    // It takes MERGE_ON as the edge that loaded it into A2 found it. The model places that edge one edge after
+    // acceptance, which holds while nothing holds A2, so the cases change the bit only then.
     function void miss(int cycle, int accepted, bit [41:0] addr, bit [45:0] ctx);
       int bank;
       bit refuse;
+      bit merging;
       ref_entry e;
       note_open(cycle);
       bank = addr[1:0];
-      if (final_revision && live.exists(addr)) begin
+      merging = final_revision && merge_on_before(cycle - A2_LOAD_LAG);
+      if (merging && live.exists(addr)) begin
         merge_miss(cycle, addr, ctx, live[addr], 0);
         return;
       end
-      if (final_revision && merge_open_until.exists(addr) && merge_open_until[addr] >= cycle) begin
+      if (merging && merge_open_until.exists(addr) && merge_open_until[addr] >= cycle) begin
         merge_miss(cycle, addr, ctx, last_freed[addr], 1);
         return;
       end
@@ -1220,9 +1252,10 @@ package mshr_ref_pkg;
 
     // Register contents
     function bit [31:0] config_value();
-      return {fill_wait, 1'b0, home_mask, 1'b0, home_base, 1'b0, node_id};
+      return {fill_wait, 1'b0, home_mask, 1'b0, home_base, merge_on, node_id};
     endfunction
 
+    // MERGE_ON is set by config_served, at the edge that serves the write
     function void write_config(bit [31:0] value);
       node_id = value[6:0];
       home_base = value[14:8];
diff --git a/tb/mshr_tb.sv b/tb/mshr_tb.sv
index 8aceeec..76b431d 100644
--- a/tb/mshr_tb.sv
+++ b/tb/mshr_tb.sv
@@ -271,6 +271,11 @@ module mshr_tb;
   bit offer_open;
   int fill_end_at[bit [41:0]];
 
+  // CONFIG writes as the AXI4-Lite port takes them, for MERGE_ON
+  int config_handshake_at;
+  int config_handshakes;
+  logic awready_before;
+
   initial begin
     cycle = 0;
     failures = 0;
@@ -284,6 +289,9 @@ module mshr_tb;
     cfg_release_cycle = 1 << 30;
     fill_beat0_seen = 0;
     offer_open = 0;
+    config_handshake_at = -1;
+    config_handshakes = 0;
+    awready_before = 1'b0;
     model = new(ENTRIES);
     model.final_revision = $test$plusargs("revision=final");
     directory = new;
@@ -301,6 +309,7 @@ module mshr_tb;
     if (cycle >= trace_from && cycle <= trace_to)
       trace_edge();
     check_reset_outputs();
+    check_cfg_phase();
     log_axi();
     if (model_on)
       monitor_edge();
@@ -495,6 +504,14 @@ module mshr_tb;
       alloc_pipe.push_back(m);
     end
 
+    // A CONFIG write taken at a cfg_clk edge is served at the next clk edge
+    if (cfg_clk === 1'b1 && axi_awvalid === 1'b1 && axi_wvalid === 1'b1 && axi_awready === 1'b1
+        && axi_wready === 1'b1 && axi_awaddr[11:2] == REG_CONFIG[11:2]) begin
+      config_handshake_at = cycle;
+      config_handshakes++;
+      model.config_served(cycle + 1, axi_wdata);
+    end
+
     // Outputs sampled at this edge: requests, replays, then fills
     if (mesh_out_valid === 1'b1) begin
       answer_plan p;
@@ -558,6 +575,15 @@ module mshr_tb;
     end
   endfunction
 
+  // Check that this block reads cfg_clk's new level at a clk edge
+  // The AXI4-Lite handshakes are taken at the clk edges that find cfg_clk high. A ready rises only at a cfg_clk
+  // edge, so it is first seen at the clk edge after, when cfg_clk is low.
+  function automatic void check_cfg_phase();
+    if (checks_on && cfg_clk === 1'b1 && axi_awready === 1'b1 && awready_before === 1'b0)
+      fail("axi_awready rose at a clk edge that found cfg_clk high, so the bench misreads the cfg_clk edges");
+    awready_before = axi_awready;
+  endfunction
+
   // Forwards that the model has not seen yet can still reach stage M before a merge
   function automatic void note_forwards_inside();
     model.forwards_inside.delete();
@@ -704,6 +730,7 @@ module mshr_tb;
   `include "mshr_tb_steps.svh"
   `include "mshr_tb_tests.svh"
   `include "mshr_tb_merge.svh"
+  `include "mshr_tb_merge_on.svh"
 
 
   initial begin
@@ -739,6 +766,8 @@ module mshr_tb;
         $display("run %s", runs[i]);
       if (runs[i] == "merge")
         run_merge();
+      else if (runs[i] == "merge_on")
+        run_merge_on();
       else
         run_test(runs[i]);
     end
diff --git a/tb/mshr_tb_merge.svh b/tb/mshr_tb_merge.svh
index 57df876..c3a8d7f 100644
--- a/tb/mshr_tb_merge.svh
+++ b/tb/mshr_tb_merge.svh
@@ -364,6 +364,9 @@
       fail($sformatf("merge_reset_core: STATUS reads %h resp %0d", data, resp));
     $display("merge_reset_core: read accepted after %0d cfg_clk cycles", u_axi.accept_waited);
 
+    // rst_n cleared MERGE_ON, so turn merging on again
+    reg_write(REG_CONFIG, CONFIG_RESET | CONFIG_MERGE_ON);
+
     // The old generation's answer is dropped and the new entry's merge is answered
     miss(a, new_ctx(0, 0, 0), 2);
     send_data(stale, 0, 0, 0, 0);
@@ -1058,6 +1061,7 @@
     string names[$];
     string only;
     int failures_before;
+    bit [31:0] config_data;
     merge_plan_t plan;
     if (!$value$plusargs("merge_rounds=%d", merge_rounds))
       merge_rounds = 8;
@@ -1069,6 +1073,13 @@
     u_l2.ready_percent = 100;
     u_l2.line_checks = 1;
 
+    // Turn merging on, with the other CONFIG fields at their reset values
+    reg_read(REG_CONFIG, config_data);
+    if (config_data !== CONFIG_RESET)
+      fail($sformatf("CONFIG reads %h after power-on, expected %h", config_data, CONFIG_RESET));
+    reg_write(REG_CONFIG, CONFIG_RESET | CONFIG_MERGE_ON);
+    check_register(REG_CONFIG, "merge on");
+
     // Every case ends with the counters checked, from this one place
     names = '{"merge_compatible", "merge_fourth_limit", "merge_after_forward", "merge_when_use_once",
               "held_fill_dropped", "stale_fwdgets_downgrades", "merge_recheck_dropped", "merge_against_fwdgetm",
diff --git a/tb/mshr_tb_merge_on.svh b/tb/mshr_tb_merge_on.svh
new file mode 100644
index 0000000..d2185b5
--- /dev/null
+++ b/tb/mshr_tb_merge_on.svh
@@ -0,0 +1,450 @@
+// Merge-on bit cases
+
+  localparam bit [31:0] CONFIG_ALL_ONES = 32'hFF7F_7FFF;
+  localparam bit [31:0] CONFIG_NODE_ID_5 = 32'h103F_0005;
+
+  // Write CONFIG with MERGE_ON set or cleared and the other fields as they are
+  task automatic set_merge_on(bit on);
+    bit [31:0] value;
+    value = model.config_value();
+    value[7] = on;
+    reg_write(REG_CONFIG, value);
+  endtask
+
+  task automatic expect_config(bit [31:0] expected, string where);
+    bit [31:0] data;
+    reg_read(REG_CONFIG, data);
+    if (data !== expected)
+      fail($sformatf("%s: CONFIG reads %h, expected %h", where, data, expected));
+  endtask
+
+  // Outcome of one miss from the replay log: M merged, R Retry, - none yet
+  function automatic string outcome_of(bit [41:0] addr, bit [45:0] ctx, int since);
+    string seen;
+    seen = "-";
+    foreach (replay_log[i]) begin
+      if (replay_log[i].addr != addr || replay_log_cycle[i] < since)
+        continue;
+      if (replay_log[i].kind == REPLAY_RETRY && replay_log[i].ctx == ctx)
+        seen = (seen == "-") ? "R" : "?";
+      if ((replay_log[i].kind == REPLAY_MERGED || replay_log[i].kind == REPLAY_MERGED_LAST)
+          && replay_log[i].requester == ctx[9:3] && replay_log[i].txn == ctx[19:10])
+        seen = (seen == "-") ? "M" : "?";
+    end
+    return seen;
+  endfunction
+
+  function automatic int merged_transfer_at(bit [41:0] addr, bit [45:0] ctx, int since);
+    foreach (replay_log[i])
+      if (replay_log[i].addr == addr && replay_log_cycle[i] >= since && replay_log[i].kind == REPLAY_MERGED
+          && replay_log[i].requester == ctx[9:3] && replay_log[i].txn == ctx[19:10])
+        return replay_log_cycle[i];
+    return -1;
+  endfunction
+
+  // Read-back of bit 7, alone and with every other field
+  task automatic merge_on_register();
+    int ones;
+    int handshakes;
+    ones = 0;
+    handshakes = config_handshakes;
+    set_merge_on(1);
+    expect_config(CONFIG_RESET | CONFIG_MERGE_ON, "merge_on_register");
+    ones += model.merge_on;
+    set_merge_on(0);
+    expect_config(CONFIG_RESET, "merge_on_register");
+    reg_write(REG_CONFIG, 32'hFFFF_FFFF);
+    expect_config(CONFIG_ALL_ONES, "merge_on_register");
+    ones += model.merge_on;
+    reg_write(REG_CONFIG, CONFIG_RESET);
+    expect_config(CONFIG_RESET, "merge_on_register");
+    $display("merge_on_register: bit 7 written to 1 and read back %0d times", ones);
+    if (ones != 2)
+      fail("merge_on_register: bit 7 was never written to 1");
+    if (config_handshakes != handshakes + 4)
+      fail($sformatf("merge_on_register: %0d CONFIG handshakes seen for 4 writes", config_handshakes - handshakes));
+  endtask
+
+  // The same misses with the bit at 0 and at 1: Retries as in the base, then merges
+  task automatic merge_on_same_traffic();
+    int as_expected[2];
+    for (int on = 0; on < 2; on++) begin
+      bit [41:0] lines[4];
+      bit [9:0] txns[4];
+      bit [45:0] ctxs[4][2];
+      int since;
+      as_expected[on] = 0;
+      set_merge_on(on[0]);
+      foreach (lines[b])
+        open_line(b, b[0], 0, 0, lines[b], txns[b]);
+      since = cycle;
+      foreach (lines[b])
+        for (int n = 0; n < 2; n++) begin
+          ctxs[b][n] = new_ctx(b[0] && n == 0, 0, 0);
+          miss(lines[b], ctxs[b][n], 3 * n);
+        end
+      wait_requests("merge_on_same_traffic", 300);
+      foreach (lines[b])
+        send_data(txns[b], b[0], 0, 0, 2 * b);
+      wait_quiet("merge_on_same_traffic", 400);
+      foreach (lines[b]) begin
+        expect_outcome(lines[b], since, on ? "55" : "", on ? 0 : 2, 0, "merge_on_same_traffic");
+        for (int n = 0; n < 2; n++)
+          if (outcome_of(lines[b], ctxs[b][n], since) == (on ? "M" : "R"))
+            as_expected[on]++;
+      end
+      if (on)
+        $display("merge_on_same_traffic: bit 1, %0d of 8 secondary misses merged", as_expected[on]);
+      else
+        $display("merge_on_same_traffic: bit 0, %0d of 8 secondary misses refused", as_expected[on]);
+    end
+    if (as_expected[0] == 0 || as_expected[1] == 0)
+      fail("merge_on_same_traffic: the traffic never showed both outcomes");
+  endtask
+
+  // A stream of secondary misses while a write changes the bit; misses taken after the handshake see the new value
+  task automatic merge_on_mid_traffic(bit from);
+    string name;
+    bit [41:0] lines[4];
+    bit [9:0] txns[4];
+    bit [45:0] early[4];
+    bit [45:0] stream[12];
+    int since;
+    int handshake;
+    int old_seen;
+    int new_seen;
+    int late_records;
+    name = from ? "merge_on_cleared_mid_traffic" : "merge_on_set_mid_traffic";
+    old_seen = 0;
+    new_seen = 0;
+    late_records = 0;
+    set_merge_on(from);
+    foreach (lines[b])
+      open_line(b, 0, 0, 0, lines[b], txns[b]);
+    since = cycle;
+
+    // Merge one record onto each line first when merging starts on
+    if (from) begin
+      foreach (lines[b]) begin
+        early[b] = new_ctx(0, 0, 0);
+        miss(lines[b], early[b], 2 * b);
+      end
+      wait_requests(name, 300);
+    end
+
+    // Change the bit halfway through the stream
+    foreach (stream[k]) begin
+      stream[k] = new_ctx(0, 0, 0);
+      miss(lines[k % 4], stream[k], 3 * k);
+    end
+    wait_cycles(16);
+    set_merge_on(!from);
+    handshake = config_handshake_at;
+    wait_requests(name, 300);
+    foreach (lines[b])
+      send_data(txns[b], 0, 0, 0, 2 * b);
+    wait_quiet(name, 600);
+
+    // Judge each miss by its acceptance against the write's handshake
+    foreach (stream[k]) begin
+      bit value;
+      string seen;
+      if (!accepted_at.exists(stream[k])) begin
+        fail($sformatf("%s: stream miss %0d never accepted", name, k));
+        continue;
+      end
+      value = (accepted_at[stream[k]] > handshake) ? !from : from;
+      if (value == from)
+        old_seen++;
+      else
+        new_seen++;
+      seen = outcome_of(lines[k % 4], stream[k], since);
+      if (seen != (value ? "M" : "R"))
+        fail($sformatf("%s: miss %0d accepted %0d edges after the handshake has outcome %s, expected %s", name, k,
+                       accepted_at[stream[k]] - handshake, seen, value ? "M" : "R"));
+    end
+
+    // Records merged before the bit was cleared replay after their fill
+    if (from)
+      foreach (lines[b]) begin
+        int at;
+        at = merged_transfer_at(lines[b], early[b], since);
+        if (at < 0 || !fill_end_at.exists(lines[b]) || at <= fill_end_at[lines[b]])
+          fail($sformatf("%s: record merged before the write on line %h transferred at %0d, fill ended at %0d", name,
+                         lines[b], at, fill_end_at.exists(lines[b]) ? fill_end_at[lines[b]] : -1));
+        else
+          late_records++;
+      end
+    $display("%s: %0d misses before the handshake at %0d, %0d after", name, old_seen, handshake, new_seen);
+    if (from)
+      $display("%s: %0d of 4 records merged before the write replayed after their fill", name, late_records);
+    if (old_seen == 0 || new_seen == 0 || (from && late_records == 0))
+      fail($sformatf("%s: the write never fell inside the stream", name));
+  endtask
+
+  // A write taken around the edge that accepts a secondary miss, in both directions
+  // With no hold the miss enters A2 one edge after it is taken, so a miss taken at the handshake edge h enters A2
+  // at the serving edge h+1 and keeps the old value.
+  task automatic merge_on_write_edge();
+    int reached[2][3];
+    string rounds[2];
+    foreach (reached[d, j])
+      reached[d][j] = 0;
+    for (int to = 0; to < 2; to++) begin
+      rounds[to] = "";
+      for (int delay = 0; delay < 8; delay++) begin
+        bit [41:0] a;
+        bit [9:0] t;
+        bit [45:0] c;
+        int since;
+        int offset;
+        bit value;
+        string seen;
+        set_merge_on(!to[0]);
+        open_line(delay % 4, 0, 0, 0, a, t);
+        since = cycle;
+        c = new_ctx(0, 0, 0);
+        fork
+          set_merge_on(to[0]);
+          miss(a, c, delay);
+        join
+        wait_requests("merge_on_write_edge", 300);
+        send_data(t, 0, 0, 0, 0);
+        wait_quiet("merge_on_write_edge", 300);
+        if (!accepted_at.exists(c)) begin
+          fail("merge_on_write_edge: miss never accepted");
+          continue;
+        end
+        offset = accepted_at[c] - config_handshake_at;
+        value = (offset >= 1) ? to[0] : !to[0];
+        seen = outcome_of(a, c, since);
+        rounds[to] = {rounds[to], $sformatf(" %0d:%s", offset, seen)};
+        if (seen != (value ? "M" : "R"))
+          fail($sformatf("merge_on_write_edge: write of %0d, miss taken at h%s%0d has outcome %s, expected %s", to,
+                         offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, seen, value ? "M" : "R"));
+        if (offset >= -1 && offset <= 1)
+          reached[to][offset + 1]++;
+      end
+      $display("merge_on_write_edge: write of %0d, offset from the handshake and outcome:%s", to, rounds[to]);
+    end
+    foreach (reached[d, j])
+      if (reached[d][j] == 0)
+        fail($sformatf("merge_on_write_edge: no miss taken at h%s%0d for the write of %0d", j < 1 ? "-" : "+",
+                       j < 1 ? 1 : j - 1, d));
+  endtask
+
+  // rst_n alone with merges in progress: CONFIG resets, and a miss pair right after release gets the base's Retry
+  task automatic merge_on_reset_core();
+    bit [41:0] a;
+    bit [9:0] t;
+    bit [45:0] first;
+    bit [45:0] second;
+    int merges_before;
+    int since;
+    set_merge_on(1);
+    merges_before = model.merges_made;
+    directory.min_delay = 30;
+    directory.max_delay = 80;
+    fork
+      random_traffic(600, 50, 25, 2);
+    join_none
+    wait_cycles(400);
+    traffic_stop = 1;
+    $display("merge_on_reset_core: %0d merges before the reset", model.merges_made - merges_before);
+    if (model.merges_made == merges_before)
+      fail("merge_on_reset_core: no merge in the traffic before the reset");
+    core_reset(6, 0);
+
+    // A pair to one line at edges r+1 and r+2
+    directory.automatic_answers = 0;
+    since = cycle;
+    a = fresh_line(1);
+    first = new_ctx(0, 0, 0);
+    second = new_ctx(0, 0, 0);
+    miss(a, first, 0);
+    miss(a, second, 0);
+    wait_request(a, t);
+    wait_requests("merge_on_reset_core", 300);
+    directory.plans.delete(a);
+    directory.automatic_answers = 1;
+    directory.min_delay = 2;
+    directory.max_delay = 40;
+    send_data(t, 0, 0, 0, 0);
+    wait_quiet("merge_on_reset_core", 1500);
+    expect_config(CONFIG_RESET, "merge_on_reset_core");
+    if (!accepted_at.exists(first) || !accepted_at.exists(second))
+      fail("merge_on_reset_core: the pair was not accepted");
+    else begin
+      $display("merge_on_reset_core: pair accepted at edges r+%0d and r+%0d, second miss %s",
+               accepted_at[first] - reset_release_cycle - 3, accepted_at[second] - reset_release_cycle - 3,
+               outcome_of(a, second, since));
+      if (accepted_at[first] - reset_release_cycle != 4 || accepted_at[second] != accepted_at[first] + 1)
+        fail("merge_on_reset_core: the pair missed edges r+1 and r+2");
+    end
+    expect_outcome(a, since, "", 1, 0, "merge_on_reset_core");
+    check_idle("merge_on_reset_core");
+  endtask
+
+  // cfg_rst_n alone with merges in progress, once with the bit kept by the write in flight and once set by it
+  task automatic merge_on_reset_cfg();
+    int paired;
+    paired = 0;
+    for (int round = 0; round < 2; round++) begin
+      bit [41:0] a;
+      bit [45:0] first;
+      bit [45:0] second;
+      bit [31:0] data;
+      bit [1:0] resp;
+      bit ok;
+      int since;
+      int merges_before;
+      set_merge_on(round == 0);
+      merges_before = model.merges_made;
+      fork
+        random_traffic(200, 50, 25, 2);
+      join
+
+      // Take the write with no miss near A2, because the model assumes no hold there
+      wait_requests("merge_on_reset_cfg", 300);
+      u_axi.start_write(REG_CONFIG, CONFIG_RESET | CONFIG_MERGE_ON, ok);
+      if (!ok)
+        fail("merge_on_reset_cfg: write not accepted");
+      fork
+        random_traffic(300, 50, 25, 2);
+      join_none
+
+      // Reset the AXI side while the traffic goes on
+      cfg_rst_n = 1'b0;
+      cfg_fall_cycle = cycle;
+      repeat (3) @(posedge cfg_clk);
+      @(negedge clk);
+      axi_quiet = 1;
+      wait_cycles(8);
+      u_axi.axi_bready = 1'b1;
+      @(negedge clk);
+      cfg_rst_n = 1'b1;
+      cfg_release_cycle = cycle;
+      repeat (2) @(posedge cfg_clk);
+      fork
+        begin
+          @(posedge cfg_clk);
+          @(negedge clk);
+          axi_quiet = 0;
+        end
+      join_none
+      u_axi.axi_bready = 1'b0;
+
+      // A pair to one line and a CONFIG read in the first cycles after the AXI side runs
+      // New misses stop here so that none comes between the two, while the answers to earlier ones go on.
+      traffic_stop = 1;
+      since = cycle;
+      a = fresh_line(round + 2);
+      first = new_ctx(0, 0, 0);
+      second = new_ctx(0, 0, 0);
+      miss(a, first, 0);
+      miss(a, second, 0);
+      u_axi.read(REG_CONFIG, data, resp);
+      if (resp !== 2'd0 || data !== (CONFIG_RESET | CONFIG_MERGE_ON))
+        fail($sformatf("merge_on_reset_cfg: CONFIG reads %h resp %0d after cfg_rst_n, expected %h", data, resp,
+                       CONFIG_RESET | CONFIG_MERGE_ON));
+      wait_quiet("merge_on_reset_cfg", 1500);
+      $display("merge_on_reset_cfg: bit %0d before the reset, %0d merges in the traffic, second miss of the pair %s",
+               round == 0, model.merges_made - merges_before, outcome_of(a, second, since));
+      expect_outcome(a, since, "5", 0, 0, "merge_on_reset_cfg");
+      if (outcome_of(a, second, since) == "M")
+        paired++;
+      check_idle("merge_on_reset_cfg");
+    end
+    if (paired == 0)
+      fail("merge_on_reset_cfg: no miss merged after cfg_rst_n");
+  endtask
+
+  // A CONFIG write that leaves bit 7 at 0 turns merging off
+  task automatic merge_on_field_write();
+    bit [41:0] a;
+    bit [9:0] t;
+    bit [45:0] merged_first;
+    bit [45:0] refused_later;
+    int since;
+    set_merge_on(1);
+    open_line(3, 0, 0, 0, a, t);
+    since = cycle;
+    merged_first = new_ctx(0, 0, 0);
+    miss(a, merged_first, 0);
+    wait_requests("merge_on_field_write", 300);
+    reg_write(REG_CONFIG, CONFIG_NODE_ID_5);
+    expect_config(CONFIG_NODE_ID_5, "merge_on_field_write");
+    refused_later = new_ctx(0, 0, 0);
+    miss(a, refused_later, 0);
+    wait_requests("merge_on_field_write", 300);
+    send_data(t, 0, 0, 0, 0);
+    wait_quiet("merge_on_field_write", 300);
+    $display("merge_on_field_write: miss before the NODE_ID write %s, after it %s", outcome_of(a, merged_first, since),
+             outcome_of(a, refused_later, since));
+    expect_outcome(a, since, "5", 1, 0, "merge_on_field_write");
+    if (outcome_of(a, merged_first, since) != "M" || outcome_of(a, refused_later, since) != "R")
+      fail("merge_on_field_write: the write never turned merging off");
+    reg_write(REG_CONFIG, CONFIG_RESET);
+  endtask
+
+  // Run the merge-on cases in a process of their own, as the merge cases are
+  bit merge_on_requested;
+  bit merge_on_finished;
+
+  initial begin
+    wait (merge_on_requested);
+    merge_on_cases();
+    merge_on_finished = 1;
+  end
+
+  // The release-edge sweep of the alloc run with merging on
+  // A miss accepted at the release edge must get a Retry, not a merge and not a new entry.
+  task automatic merge_on_at_release();
+    set_merge_on(1);
+    release_sweep("merge_on_at_release");
+    set_merge_on(0);
+  endtask
+
+  task automatic run_merge_on();
+    merge_on_requested = 1;
+    wait (merge_on_finished);
+  endtask
+
+  task automatic merge_on_cases();
+    string names[$];
+    string only;
+    int failures_before;
+    if (!$value$plusargs("merge_on_case=%s", only))
+      only = "";
+    if (!model.final_revision)
+      fail("the merge_on run needs +revision=final");
+    u_router.strict_order = 1;
+    u_l2.ready_percent = 100;
+    u_l2.line_checks = 1;
+    names = '{"merge_on_register", "merge_on_same_traffic", "merge_on_cleared_mid_traffic",
+              "merge_on_set_mid_traffic", "merge_on_write_edge", "merge_on_reset_core", "merge_on_reset_cfg",
+              "merge_on_at_release", "merge_on_field_write"};
+    foreach (names[i]) begin
+      if (only != "" && names[i] != only)
+        continue;
+      $display("case %s", names[i]);
+      failures_before = total_failures();
+      u_router.strict_order = 1;
+      u_l2.ready_percent = 100;
+      case (names[i])
+        "merge_on_register": merge_on_register();
+        "merge_on_same_traffic": merge_on_same_traffic();
+        "merge_on_cleared_mid_traffic": merge_on_mid_traffic(1);
+        "merge_on_set_mid_traffic": merge_on_mid_traffic(0);
+        "merge_on_write_edge": merge_on_write_edge();
+        "merge_on_reset_core": merge_on_reset_core();
+        "merge_on_reset_cfg": merge_on_reset_cfg();
+        "merge_on_at_release": merge_on_at_release();
+        default: merge_on_field_write();
+      endcase
+      check_counters(names[i]);
+      if (total_failures() > failures_before)
+        $display("%s: %0d mismatches", names[i], total_failures() - failures_before);
+    end
+    check_idle("merge_on end");
+  endtask
diff --git a/tb/mshr_tb_tests.svh b/tb/mshr_tb_tests.svh
index 6d7ba86..cc6f512 100644
--- a/tb/mshr_tb_tests.svh
+++ b/tb/mshr_tb_tests.svh
@@ -600,8 +600,8 @@
         seen = replays_of(a, since);
         expected = {chain ? "0" : "", (edge_from_release <= 0) ? "3" : ""};
 
-        // In the final revision a miss that A2 decides before the release can merge into the entry with no chain
-        if (model.final_revision && !chain && edge_from_release < 0 && (seen == "5" || seen == "6"))
+        // While merging is on, a miss that A2 decides before the release can merge into the entry with no chain
+        if (model.final_revision && model.merge_on && !chain && edge_from_release < 0 && (seen == "5" || seen == "6"))
           expected = seen;
         $display("%s: chain of %0d, miss accepted %0d edges after the release, replays %s, %0d requests", where,
                  chain, edge_from_release, seen, requests);
@@ -853,9 +853,9 @@
     open_line(3, 0, 0, 0, a, t);
     u_l2.hold_replay(80);
 
-    // Offer only GetM misses to the GetS entry in the final revision, because its GetS misses would merge
+    // Offer only GetM misses to the GetS entry while merging is on, because its GetS misses would merge
     for (int k = 0; k < 8; k++)
-      miss(a, new_ctx(model.final_revision ? 1'b1 : k[0], 0, 0), 0);
+      miss(a, new_ctx((model.final_revision && model.merge_on) ? 1'b1 : k[0], 0, 0), 0);
     wait_cycles(40);
     if (u_l2.backlog() == 0)
       fail("retry_queue_full: eight refused misses taken while replay_ready was low");
diff --git a/tests/xprop/xprop_tb.sv b/tests/xprop/xprop_tb.sv
index 8507c8b..d87d5a9 100644
--- a/tests/xprop/xprop_tb.sv
+++ b/tests/xprop/xprop_tb.sv
@@ -15,6 +15,11 @@ module xprop_tb;
   localparam int CORE_SETTLE = 5;
   localparam int AXI_SETTLE = 3;
 
+  // CONFIG after reset, MERGE_ON (bit 7) included
+  localparam logic [11:0] CONFIG_ADDRESS = 12'h004;
+  localparam logic [31:0] CONFIG_RESET = 32'h103F0000;
+  localparam int READ_TIMEOUT = 32;
+
   logic clk = 0;
   logic cfg_clk = 0;
   logic rst_n = 0;
@@ -30,6 +35,8 @@ module xprop_tb;
   wire axi_arready;
   wire axi_bvalid;
   wire axi_rvalid;
+  wire [31:0] axi_rdata;
+  logic read_valid = 0;
 
   // Run clk at 850 MHz and cfg_clk at half that, rising together
   always #(CLK_PERIOD / 2) clk = ~clk;
@@ -80,12 +87,12 @@ module xprop_tb;
     .axi_bvalid(axi_bvalid),
     .axi_bready(1'b0),
     .axi_bresp(),
-    .axi_arvalid(1'b0),
+    .axi_arvalid(read_valid),
     .axi_arready(axi_arready),
-    .axi_araddr(12'b0),
+    .axi_araddr(CONFIG_ADDRESS),
     .axi_rvalid(axi_rvalid),
-    .axi_rready(1'b0),
-    .axi_rdata(),
+    .axi_rready(1'b1),
+    .axi_rdata(axi_rdata),
     .axi_rresp()
   );
 
@@ -145,6 +152,7 @@ module xprop_tb;
 
   // Power-on reset, then release rst_n and later cfg_rst_n
   int failed;
+  logic [31:0] config_value;
   initial begin
     for (int index = 0; index < OUTPUTS; index++) begin
       unknown[index] = 0;
@@ -160,6 +168,21 @@ module xprop_tb;
     $display("xprop: cfg_rst_n released at clk edge %0d", clk_edges);
     repeat (RUN_CYCLES) @(negedge clk);
 
+    // Read CONFIG once the outputs are checked
+    // MERGE_ON has no port, so its reset value is seen in bit 7 of the read data.
+    @(negedge cfg_clk);
+    read_valid = 1;
+    config_value = 'x;
+    for (int cycle = 0; cycle < READ_TIMEOUT; cycle++) begin
+      @(negedge cfg_clk);
+      if (axi_rvalid === 1'b1) begin
+        config_value = axi_rdata;
+        break;
+      end
+    end
+    read_valid = 0;
+    $display("xprop: CONFIG reads %h after reset, MERGE_ON %b", config_value, config_value[7]);
+
     // Report each output that failed
     failed = 0;
     for (int index = 0; index < OUTPUTS; index++) begin
@@ -169,10 +192,14 @@ module xprop_tb;
         failed++;
       end
     end
+    if (config_value !== CONFIG_RESET) begin
+      $display("xprop: FAIL CONFIG reads %h, expected %h", config_value, CONFIG_RESET);
+      failed++;
+    end
     $display("xprop: %0d checks over %0d clk cycles, %0d passed, %0d failed",
-             checks, clk_edges, OUTPUTS - failed, failed);
+             checks + 1, clk_edges, OUTPUTS + 1 - failed, failed);
     if (failed != 0) begin
-      $fatal(1, "xprop: %0d control outputs unknown or high after reset", failed);
+      $fatal(1, "xprop: %0d control outputs or CONFIG unknown or wrong after reset", failed);
     end
     $finish;
   end
