--- a/model/mshr_ref.sv
+++ b/model/mshr_ref.sv
@@ -204,6 +204,7 @@
     bit [6:0] home_base;
     bit [6:0] home_mask;
     bit [7:0] fill_wait;
+    bit merge_on;
     bit [2:0] generation;
     int dropped;
     int errors;
@@ -270,6 +271,7 @@
       home_base = 7'd0;
       home_mask = 7'h3F;
       fill_wait = 8'd16;
+      merge_on = 0;
       dropped = 0;
       errors = 0;
       retries = 0;
@@ -789,11 +791,12 @@
 
     // Register contents
     function bit [31:0] config_value();
-      return {fill_wait, 1'b0, home_mask, 1'b0, home_base, 1'b0, node_id};
+      return {fill_wait, 1'b0, home_mask, 1'b0, home_base, merge_on, node_id};
     endfunction
 
     function void write_config(bit [31:0] value);
       node_id = value[6:0];
+      merge_on = value[7];
       home_base = value[14:8];
       home_mask = value[22:16];
       fill_wait = value[31:24];
