diff --git a/rtl/hau_bank.sv b/rtl/hau_bank.sv
--- a/rtl/hau_bank.sv
+++ b/rtl/hau_bank.sv
@@ -259,6 +259,19 @@ module hau_bank
   assign clear_segment_valid   = segment_base_write || (config_apply && config_opcode == OP_INVALIDATE && config_invalidate_segment);
   assign clear_attribute_valid = attribute_base_write || (config_apply && config_opcode == OP_INVALIDATE && config_invalidate_attribute);
 
+  // One-line invalidate: a segment line only in the bank that the base's seg_id selects, an
+  // attribute line in every bank, since any bank can hold a strand's line.
+  localparam logic [1:0] OP_INVALIDATE_LINE = 2'd3;
+  logic       clear_segment_line;
+  logic       clear_attribute_line;
+  logic [7:0] clear_segment_index;
+  logic [5:0] clear_attribute_index;
+
+  assign clear_segment_line    = config_apply && config_opcode == OP_INVALIDATE_LINE && config_invalidate_segment && config_base[1:0] == bank_id_q;
+  assign clear_attribute_line  = config_apply && config_opcode == OP_INVALIDATE_LINE && config_invalidate_attribute;
+  assign clear_segment_index   = config_base[9:2];
+  assign clear_attribute_index = config_base[5:0];
+
   // CACHE ARRAYS
   logic         fill_segment_select;
   logic         fill_attribute_select;
@@ -293,7 +306,11 @@ module hau_bank
     .fill_attribute_tag_word (fill_attribute_tag_word),
     .fill_line               (fill_line),
     .clear_segment_valid     (clear_segment_valid),
-    .clear_attribute_valid   (clear_attribute_valid)
+    .clear_attribute_valid   (clear_attribute_valid),
+    .clear_segment_line      (clear_segment_line),
+    .clear_segment_index     (clear_segment_index),
+    .clear_attribute_line    (clear_attribute_line),
+    .clear_attribute_index   (clear_attribute_index)
   );
 
   // MISSES
diff --git a/rtl/hau_bank_cache.sv b/rtl/hau_bank_cache.sv
--- a/rtl/hau_bank_cache.sv
+++ b/rtl/hau_bank_cache.sv
@@ -27,7 +27,11 @@ module hau_bank_cache (
   input  logic [511:0] fill_line,
   // configuration
   input  logic         clear_segment_valid,
-  input  logic         clear_attribute_valid
+  input  logic         clear_attribute_valid,
+  input  logic         clear_segment_line,
+  input  logic [7:0]   clear_segment_index,
+  input  logic         clear_attribute_line,
+  input  logic [5:0]   clear_attribute_index
 );
 
   logic [7:0]   segment_address;
@@ -92,8 +96,13 @@ module hau_bank_cache (
       segment_valid_q <= '0;
     end else if (clear_segment_valid) begin
       segment_valid_q <= '0;
-    end else if (fill_segment_write) begin
-      segment_valid_q[fill_segment_index] <= 1'b1;
+    end else begin
+      if (fill_segment_write) begin
+        segment_valid_q[fill_segment_index] <= 1'b1;
+      end
+      if (clear_segment_line) begin
+        segment_valid_q[clear_segment_index] <= 1'b0;
+      end
     end
   end
 
@@ -102,8 +111,13 @@ module hau_bank_cache (
       attribute_valid_q <= '0;
     end else if (clear_attribute_valid) begin
       attribute_valid_q <= '0;
-    end else if (fill_attribute_write) begin
-      attribute_valid_q[fill_attribute_index] <= 1'b1;
+    end else begin
+      if (fill_attribute_write) begin
+        attribute_valid_q[fill_attribute_index] <= 1'b1;
+      end
+      if (clear_attribute_line) begin
+        attribute_valid_q[clear_attribute_index] <= 1'b0;
+      end
     end
   end
 
