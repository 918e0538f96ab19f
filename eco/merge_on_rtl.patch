diff --git a/rtl/alloc_intake.sv b/rtl/alloc_intake.sv
index 47e5164..174a1bb 100644
--- a/rtl/alloc_intake.sv
+++ b/rtl/alloc_intake.sv
@@ -6,6 +6,7 @@ module alloc_intake
   input  logic                              clk,
   input  logic                              rst,
   input  logic [2:0]                        generation,
+  input  logic                              merge_on,
 
   // South allocation port
   input  logic                              alloc_valid,
@@ -161,12 +162,14 @@ module alloc_intake
     end
   end
 
+  // Take the hit into A2 only while merging is on
+  // The bit is sampled once here, so a miss already in A2 keeps the merge rules it entered with.
   always_ff @(posedge clk) begin
     if (advance) begin
       a2_addr <= head_addr;
       a2_ctx <= head_ctx;
       a2_matched <= head_matched;
-      a2_hit <= intake_hit[head_bank] || intake_follows;
+      a2_hit <= (intake_hit[head_bank] || intake_follows) && merge_on;
     end
   end
 
diff --git a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
index dc405a6..379abe3 100644
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -39,6 +39,7 @@ module cfg_regs (
   output logic [6:0]  home_mask,
   output logic [7:0]  fill_wait,
   output logic [2:0]  generation,
+  output logic        merge_on,
 
   input  logic        idle,
   input  logic [7:0]  live_entries,
@@ -82,6 +83,7 @@ module cfg_regs (
   logic        request_mapped;
   logic [3:0]  request_index;
   logic [28:0] request_config;
+  logic        request_merge_on;
   logic        write_error;
   logic        read_error;
 
@@ -154,6 +156,7 @@ module cfg_regs (
       request_mapped <= (axi_awaddr[11:6] == 6'd0) & (axi_awaddr[5:2] <= INDEX_FREE23);
       request_index <= axi_awaddr[5:2];
       request_config <= {axi_wdata[31:24], axi_wdata[22:16], axi_wdata[14:8], axi_wdata[6:0]};
+      request_merge_on <= axi_wdata[7];
     end
     else if (read_accepted) begin
       request_write <= 1'b0;
@@ -238,7 +241,7 @@ module cfg_regs (
   always_comb begin
     case (request_index)
       INDEX_ID:      read_value = ID_VALUE;
-      INDEX_CONFIG:  read_value = {fill_wait, 1'b0, home_mask, 1'b0, home_base, 1'b0, node_id};
+      INDEX_CONFIG:  read_value = {fill_wait, 1'b0, home_mask, 1'b0, home_base, merge_on, node_id};
       INDEX_STATUS:  read_value = {16'd0, live_entries, 4'd0, idle, generation};
       INDEX_DROPPED: read_value = {16'd0, dropped_count};
       INDEX_ERRORS:  read_value = {16'd0, error_count};
@@ -274,6 +277,16 @@ module cfg_regs (
     end
   end
 
+  // Write the merge enable
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      merge_on <= 1'b0;
+    end
+    else if (execute_write & (request_index == INDEX_CONFIG)) begin
+      merge_on <= request_merge_on;
+    end
+  end
+
   // Count events, saturating
   // A write clears the counter, and an event in the same cycle is lost.
   always_ff @(posedge clk) begin
diff --git a/rtl/mshr.sv b/rtl/mshr.sv
index f7fcfb1..d0528c1 100644
--- a/rtl/mshr.sv
+++ b/rtl/mshr.sv
@@ -117,6 +117,7 @@ module mshr
   logic [6:0] home_mask;
   logic [7:0] fill_wait;
   logic [2:0] generation;
+  logic       merge_on;
 
   // Ingress to banks
   logic                  response_valid;
@@ -366,6 +367,7 @@ module mshr
     .clk            (clk),
     .rst            (rst),
     .generation     (generation),
+    .merge_on       (merge_on),
     .alloc_valid    (alloc_valid),
     .alloc_ready    (alloc_ready_reg),
     .alloc_addr     (alloc_addr),
@@ -578,6 +580,7 @@ module mshr
     .home_mask     (home_mask),
     .fill_wait     (fill_wait),
     .generation    (generation),
+    .merge_on      (merge_on),
     .idle          (status_idle),
     .live_entries  (status_live),
     .dropped_event (dropped_pulse),
