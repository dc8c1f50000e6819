diff --git a/tb/hau_tb.sv b/tb/hau_tb.sv
--- a/tb/hau_tb.sv
+++ b/tb/hau_tb.sv
@@ -66,6 +66,7 @@ module hau_tb;
   int     stall_max;
   logic   hold_first;       // hold res_ready low until every queue is full
   string  figure;           // name of the throughput figure, empty for none
+  string  cases;            // folder of the case files, from the project's root
 
   // BENCH STATE
   logic   intake_enable;
@@ -202,7 +203,7 @@ module hau_tb;
         fill_delay_max = 90;
         res_ready_percent = 90;
       end
-      "config": begin
+      "config", "invalidate": begin
         gap_percent = 10;
         pair_percent = 80;
         lone_lane1_percent = 5;
@@ -277,8 +278,10 @@ module hau_tb;
 
   task automatic load_cases();
     clear_cases();
-    load_overrides({"tests/cases/lines_", run_name, ".hex"});
-    load_run({"tests/cases/", run_name});
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "build/eco/src/tests/cases";
+    load_overrides({cases, "/lines_", run_name, ".hex"});
+    load_run({cases, "/", run_name});
     find_warmup();
     $display("run %s: %0d records, %0d hits, %0d resets, %0d override lines, warm-up %0d hits", run_name,
              record_count, hit_count, phase_count - 1, override_count, warmup_hits);
@@ -473,6 +476,8 @@ module hau_tb;
     $display("run %s: %0d hits accepted, %0d results, %0d discarded by a reset, %0d requests, %0d fills, %0d line checks, %0d request checks, %0d cycles",
              run_name, accepted_hits, returned_hits, discarded_hits, l1_requests, l1_fills, line_checks,
              resident_checks, cycle);
+    if (line_invalidates != 0)
+      $display("run %s: %0d one-line invalidates on lane 0", run_name, line_invalidates);
     if (lane1_alone + lane1_beside_hit + lane1_beside_config != 0)
       $display("run %s: configurations dropped on lane 1: %0d alone, %0d beside a hit, %0d beside a configuration",
                run_name, lane1_alone, lane1_beside_hit, lane1_beside_config);
diff --git a/tb/hau_tb_pkg.sv b/tb/hau_tb_pkg.sv
--- a/tb/hau_tb_pkg.sv
+++ b/tb/hau_tb_pkg.sv
@@ -9,6 +9,7 @@ package hau_tb_pkg;
   localparam int LANE1_FLAG    = INTAKE_W - 1;   // configuration bit the unit ignores
   localparam int SEGMENT       = 0;     // kind as an index
   localparam int ATTRIBUTE     = 1;
+  localparam logic [1:0] OP_INVALIDATE_LINE = 2'd3;
 
   typedef enum logic [2:0] {
     TAG_FREE,
@@ -212,12 +213,17 @@ package hau_tb_pkg;
   // invalidate, a base change or a reset returns the right data and only its requests show
   // the fault. The first hit of a bank on a line after such an event must therefore find a
   // request for that line from its bank, made after the event, by the time its result leaves.
+  // A one-line invalidate is such an event for the lines of one {bank, kind, index} alone.
   typedef logic [2 + 1 + LINE_ADDR_W - 1:0] line_key_t;   // {bank, kind, line}
+  typedef logic [2 + 1 + 8 - 1:0]           index_key_t;  // {bank, kind, index}
 
   logic [LINE_ADDR_W-1:0] base [2];            // by kind, in intake order
   int                     generation [2];
   longint                 invalidated [2];     // cycle of the last invalidate of a kind
+  int                     index_generation [index_key_t];
+  longint                 index_invalidated [index_key_t];
   int                     line_generation [line_key_t];
+  int                     line_index_generation [line_key_t];
   longint                 line_request [line_key_t];
   line_key_t              check_key [65536][2];
   longint                 check_since [65536][2];
@@ -229,20 +235,23 @@ package hau_tb_pkg;
   // on its index. Hits that looked the line up before its write capture the fill, so a later
   // request for it shows a missed capture or a false miss. A configuration takes effect in a
   // bank only once every hit before it has left, so fills and requests are not judged while
-  // any hit accepted before the last invalidate of their kind is still outstanding.
-  typedef logic [2 + 1 + 8 - 1:0] index_key_t;            // {bank, kind, index}
-
+  // any hit accepted before the last invalidate of their kind, or of their index, is still
+  // outstanding.
   logic [LINE_ADDR_W-1:0] resident_line [index_key_t];
   int                     resident_generation [index_key_t];
   longint                 resident_cycle [index_key_t];
   int                     settle_ordinal [2];   // hits accepted before the last invalidate
+  int                     index_settle_ordinal [index_key_t];
+  int                     line_invalidates;
   int                     tag_ordinal [65536];
   bit                     ordinal_done [MAX_RECORDS];
   int                     first_open_ordinal;   // lowest ordinal still outstanding
   int                     resident_checks;
 
-  function automatic logic settled(int kind);
-    return first_open_ordinal >= settle_ordinal[kind];
+  function automatic logic settled(int kind, index_key_t key);
+    if (first_open_ordinal < settle_ordinal[kind])
+      return 1'b0;
+    return !index_settle_ordinal.exists(key) || first_open_ordinal >= index_settle_ordinal[key];
   endfunction
 
   function automatic void close_ordinal(int ordinal);
@@ -267,9 +276,9 @@ package hau_tb_pkg;
     int         kind;
     index_key_t key;
     kind = int'(request[LINE_ADDR_W + 2]);
-    if (!settled(kind))
-      return;
     key = index_key(request, kind);
+    if (!settled(kind, key))
+      return;
     resident_line[key] = request[LINE_ADDR_W-1:0];
     resident_generation[key] = generation[kind];
     resident_cycle[key] = cycle;
@@ -279,9 +288,9 @@ package hau_tb_pkg;
     int         kind;
     index_key_t key;
     kind = int'(request[LINE_ADDR_W + 2]);
-    if (!settled(kind))
-      return;
     key = index_key(request, kind);
+    if (!settled(kind, key))
+      return;
     resident_checks++;
     if (resident_line.exists(key) && resident_generation[key] == generation[kind]
         && resident_line[key] == request[LINE_ADDR_W-1:0])
@@ -295,9 +304,24 @@ package hau_tb_pkg;
     settle_ordinal[kind] = accepted_hits;
   endfunction
 
+  function automatic int index_generation_of(index_key_t key);
+    return index_generation.exists(key) ? index_generation[key] : 0;
+  endfunction
+
+  // The valid bit is cleared whatever line the index holds, and the requests and fills that
+  // were in flight for the index are not judged until every hit before it has returned.
+  function automatic void invalidate_index(index_key_t key);
+    index_generation[key] = index_generation_of(key) + 1;
+    index_invalidated[key] = cycle;
+    index_settle_ordinal[key] = accepted_hits;
+    resident_line.delete(key);
+  endfunction
+
   function automatic void note_configuration(logic [INTAKE_W-1:0] record);
-    logic [1:0] opcode;
+    logic [1:0]             opcode;
+    logic [LINE_ADDR_W-1:0] line_base;
     opcode = record[CFG_OP_LSB +: 2];
+    line_base = record[CFG_BASE_LSB +: LINE_ADDR_W];
     if (opcode == OP_SEG_BASE) begin
       base[SEGMENT] = record[CFG_BASE_LSB +: LINE_ADDR_W];
       invalidate(SEGMENT);
@@ -309,6 +333,16 @@ package hau_tb_pkg;
         invalidate(SEGMENT);
       if (record[CFG_INV_ATTR])
         invalidate(ATTRIBUTE);
+    end else if (opcode == OP_INVALIDATE_LINE) begin
+      // segment: index base[9:2] in bank base[1:0]; attribute: index base[5:0] in every bank
+      if (record[CFG_INV_SEG])
+        invalidate_index({line_base[1:0], 1'b0, line_base[9:2]});
+      if (record[CFG_INV_ATTR]) begin
+        for (int bank = 0; bank < 4; bank++)
+          invalidate_index({2'(bank), 1'b1, 2'b0, line_base[5:0]});
+      end
+      if (record[CFG_INV_SEG] || record[CFG_INV_ATTR])
+        line_invalidates++;
     end
   endfunction
 
@@ -317,19 +351,27 @@ package hau_tb_pkg;
     logic [1:0]             bank;
     logic [LINE_ADDR_W-1:0] line;
     line_key_t              key;
+    index_key_t             index;
     tag = record_tag(record);
     bank = record[IN_SEG_LSB +: 2];
     for (int kind = 0; kind < 2; kind++) begin
-      if (kind == SEGMENT)
+      if (kind == SEGMENT) begin
         line = base[kind] + LINE_ADDR_W'(record[IN_SEG_LSB +: 32]);
-      else
+        index = {bank, 1'b0, record[IN_SEG_LSB + 2 +: 8]};
+      end else begin
         line = base[kind] + LINE_ADDR_W'(record[IN_STRAND_LSB +: 27]);
+        index = {bank, 1'b1, 2'b0, record[IN_STRAND_LSB +: 6]};
+      end
       key = {bank, 1'(kind), line};
       check_armed[tag][kind] = 1'b0;
-      if (!line_generation.exists(key) || line_generation[key] != generation[kind]) begin
+      if (!line_generation.exists(key) || line_generation[key] != generation[kind]
+          || line_index_generation[key] != index_generation_of(index)) begin
         line_generation[key] = generation[kind];
+        line_index_generation[key] = index_generation_of(index);
         check_key[tag][kind] = key;
         check_since[tag][kind] = invalidated[kind];
+        if (index_invalidated.exists(index) && index_invalidated[index] > check_since[tag][kind])
+          check_since[tag][kind] = index_invalidated[index];
         check_armed[tag][kind] = 1'b1;
       end
     end
@@ -494,6 +536,11 @@ package hau_tb_pkg;
     for (int i = 0; i < MAX_RECORDS; i++)
       ordinal_done[i] = 1'b0;
     line_generation.delete();
+    line_index_generation.delete();
+    index_generation.delete();
+    index_invalidated.delete();
+    index_settle_ordinal.delete();
+    line_invalidates = 0;
     line_request.delete();
     for (int kind = 0; kind < 2; kind++) begin
       base[kind] = '0;
