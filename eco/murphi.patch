--- a/model/murphi/bank_pipeline.m
+++ b/model/murphi/bank_pipeline.m
@@ -1,6 +1,11 @@
 const
   HITS: 3;
   IDS: 2;                    -- two lines of each kind, both on cache index 0
+  INDICES: 2;
+  HIT_INDEX: 0;              -- the index of the hits' lines, and the one that opcode 3 names
+  RESIDENT_INDEX: 1;         -- holds a line from the start that no hit reads
+  RESIDENT_ID: IDS;
+  BANK: 0;                   -- bank_id of the modelled bank, and 1 stands for every other bank
   MSHRS: 2;                  -- per kind
   MISS_QUEUE_DEPTH: 2;
   READY_DEPTH: 2;
@@ -12,14 +17,21 @@
   CONFIG_WAITS: true;        -- a configuration leaves the queue only with L1, L2, miss queue empty and MSHRs idle
   BASE_CLEARS_VALID: true;   -- a base write also clears the valid flops of its cache
   FILL_BYPASS: true;         -- a fill is captured by a missing hit of its line in L1 or L2
+  ONE_LINE_INVALIDATE: true; -- opcode 3 clears one index, not every index of its kind
+
+  -- Opcodes 0 to 2 are checked by the release model. Drawing them here as well takes the run past
+  -- five minutes.
+  RELEASE_OPCODES: false;
 
 type
   HitId: 0..HITS-1;
   RecordId: 0..HITS;         -- HITS hits and one configuration
   LineId: 0..IDS-1;
+  Tag: 0..IDS;               -- the hits' lines and the resident line
+  Index: 0..INDICES-1;
   MshrId: 0..MSHRS-1;
   Kind: enum { Seg, Attr };
-  ConfigOp: enum { SegBase, AttrBase, InvSeg, InvAttr };
+  ConfigOp: enum { SegBase, AttrBase, InvSeg, InvAttr, InvSegLine, InvAttrLine, InvBothLine };
   MshrState: enum { Idle, Pending, Sent, Returning };
 
   LineData: record           -- what the L1 returned: the address (base + id) and the memory version
@@ -44,11 +56,12 @@
     state: MshrState;
     id: LineId;
     base: 0..1;              -- address base of the request, defined from Sent on
+    ver: 0..1;               -- memory version that the L1 reads when the request is sent
   end;
 
   CacheLine: record
     valid: boolean;
-    tag: LineId;
+    tag: Tag;
     data: LineData;
   end;
 
@@ -58,6 +71,7 @@
   attr_of: array [HitId] of LineId;
   config_at: RecordId;
   config_op: ConfigOp;
+  config_bank: 0..1;         -- base[1:0] of opcode 3
 
   -- HIT QUEUE
   arrived: 0..HITS+1;
@@ -66,7 +80,7 @@
   -- CONFIGURATION AND CACHES
   seg_base: 0..1;
   attr_base: 0..1;
-  cache: array [Kind] of CacheLine;
+  cache: array [Kind] of array [Index] of CacheLine;
 
   -- PIPELINE
   l1_valid: boolean;
@@ -120,6 +134,59 @@
   return h >= config_at;
 end;
 
+function line_invalidate(op: ConfigOp): boolean;
+begin
+  return op = InvSegLine | op = InvAttrLine | op = InvBothLine;
+end;
+
+-- opcode 3 in this bank
+function line_invalidate_clears(k: Kind): boolean;
+begin
+  if k = Seg then
+    return (config_op = InvSegLine | config_op = InvBothLine) & config_bank = BANK;
+  end;
+  return config_op = InvAttrLine | config_op = InvBothLine;
+end;
+
+-- Software rewrites the lines that an invalidate names before it sends it. This is kept apart from
+-- line_invalidate_clears, so that a wrong clear rule meets a stale line.
+function config_rewrites(k: Kind): boolean;
+begin
+  switch config_op
+  case InvSeg:
+    return k = Seg;
+  case InvAttr:
+    return k = Attr;
+  case InvSegLine:
+    return k = Seg & config_bank = BANK;
+  case InvAttrLine:
+    return k = Attr;
+  case InvBothLine:
+    return k = Attr | config_bank = BANK;
+  end;
+  return false;
+end;
+
+function config_clears_kind(k: Kind): boolean;
+begin
+  return (k = Seg & (config_op = SegBase | config_op = InvSeg)) |
+         (k = Attr & (config_op = AttrBase | config_op = InvAttr));
+end;
+
+procedure clear_line(k: Kind; i: Index);
+begin
+  cache[k][i].valid := false;
+  undefine cache[k][i].tag;
+  undefine cache[k][i].data;
+end;
+
+procedure clear_kind(k: Kind);
+begin
+  for i: Index do
+    clear_line(k, i);
+  end;
+end;
+
 function lookups_in_flight(): 0..2;
 begin
   return (l1_valid ? 1 : 0) + (l2_valid ? 1 : 0);
@@ -164,7 +231,7 @@
   if p.data.base != expected_base then
     error "hit completes with a line of the wrong base";
   end;
-  if after_config(h) & ((k = Seg & config_op = InvSeg) | (k = Attr & config_op = InvAttr)) & p.data.ver = 0 then
+  if after_config(h) & config_rewrites(k) & p.data.ver = 0 then
     error "hit after an invalidate completes with a stale line";
   end;
 end;
@@ -212,9 +279,9 @@
 begin
   undefine p;
   p.have := false;
-  if cache[k].valid & cache[k].tag = id_of(h, k) then
+  if cache[k][HIT_INDEX].valid & cache[k][HIT_INDEX].tag = id_of(h, k) then
     p.have := true;
-    p.data := cache[k].data;
+    p.data := cache[k][HIT_INDEX].data;
   elsif FILL_BYPASS & fill_write & fill_kind = k & fill_id = id_of(h, k) then
     cover "bypass in L1" true;
     p.have := true;
@@ -224,7 +291,7 @@
 
 -- START
 
-ruleset s1: LineId; a1: LineId; s2: LineId; a2: LineId; position: RecordId; op: ConfigOp do
+ruleset s1: LineId; a1: LineId; s2: LineId; a2: LineId; position: RecordId; op: ConfigOp; bank: 0..1 do
   startstate "stream"
   begin
     -- hit 0 uses line 0 of both kinds; the other choices cover the rest by symmetry of the ids
@@ -236,20 +303,34 @@
     attr_of[2] := a2;
     config_at := position;
     config_op := op;
+    -- The attribute form is drawn for another bank and the form with both bits for this bank. The
+    -- other two choices take the same steps here as the attribute form for another bank.
+    switch op
+    case InvSegLine:
+      config_bank := bank;
+    case InvAttrLine:
+      config_bank := 1 - BANK;
+    case InvBothLine:
+      config_bank := BANK;
+    else
+      undefine config_bank;
+    end;
 
     arrived := 0;
     launched := 0;
     seg_base := 0;
     attr_base := 0;
     for k: Kind do
-      cache[k].valid := false;
-      undefine cache[k].tag;
-      undefine cache[k].data;
+      clear_line(k, HIT_INDEX);
+      cache[k][RESIDENT_INDEX].valid := true;
+      cache[k][RESIDENT_INDEX].tag := RESIDENT_ID;
+      undefine cache[k][RESIDENT_INDEX].data;
       mem_ver[k] := 0;
       for m: MshrId do
         mshr[k][m].state := Idle;
         undefine mshr[k][m].id;
         undefine mshr[k][m].base;
+        undefine mshr[k][m].ver;
       end;
     end;
     l1_valid := false;
@@ -292,6 +373,7 @@
     m: MshrId;
     loaded: boolean;
     fill_next: boolean;
+    held: boolean;
   begin
     -- FILL DECODE
     fill_write := false;
@@ -409,6 +491,7 @@
         if !loaded & req_credits > 0 & mshr[kk][n].state = Pending then
           mshr[kk][n].state := Sent;
           mshr[kk][n].base := (kk = Seg) ? seg_base : attr_base;
+          mshr[kk][n].ver := mem_ver[kk];
           req_credits := req_credits - 1;
           loaded := true;
         end;
@@ -452,18 +535,19 @@
 
     -- FILL WRITE, frees its MSHR
     if fill_write then
-      if cache[fill_kind].valid & cache[fill_kind].tag != fill_id then
+      if cache[fill_kind][HIT_INDEX].valid & cache[fill_kind][HIT_INDEX].tag != fill_id then
         cover "fill replaces the other line of its index" true;
       end;
-      if l1_valid & cache[fill_kind].valid & cache[fill_kind].tag = id_of(l1_hit, fill_kind) & fill_id != id_of(l1_hit, fill_kind) then
+      if l1_valid & cache[fill_kind][HIT_INDEX].valid & cache[fill_kind][HIT_INDEX].tag = id_of(l1_hit, fill_kind) & fill_id != id_of(l1_hit, fill_kind) then
         cover "fill replaces the line that a lookup in L1 has just read" true;
       end;
-      cache[fill_kind].valid := true;
-      cache[fill_kind].tag := fill_id;
-      cache[fill_kind].data := fill_data;
+      cache[fill_kind][HIT_INDEX].valid := true;
+      cache[fill_kind][HIT_INDEX].tag := fill_id;
+      cache[fill_kind][HIT_INDEX].data := fill_data;
       mshr[fill_kind][fill_mshr].state := Idle;
       undefine mshr[fill_kind][fill_mshr].id;
       undefine mshr[fill_kind][fill_mshr].base;
+      undefine mshr[fill_kind][fill_mshr].ver;
     end;
 
     -- fill station register for the next cycle
@@ -478,34 +562,48 @@
       fill_mshr := m;
       fill_data.base := mshr[k][m].base;
       fill_data.id := mshr[k][m].id;
-      fill_data.ver := mem_ver[k];
+      fill_data.ver := mshr[k][m].ver;
     end;
 
     -- CONFIGURATION, applied in one cycle
     if launch_config then
+      held := cache[Seg][HIT_INDEX].valid;
       switch config_op
       case SegBase:
         seg_base := 1;
         if BASE_CLEARS_VALID then
-          cache[Seg].valid := false;
-          undefine cache[Seg].tag;
-          undefine cache[Seg].data;
+          clear_kind(Seg);
         end;
       case AttrBase:
         attr_base := 1;
         if BASE_CLEARS_VALID then
-          cache[Attr].valid := false;
-          undefine cache[Attr].tag;
-          undefine cache[Attr].data;
+          clear_kind(Attr);
         end;
       case InvSeg:
-        cache[Seg].valid := false;
-        undefine cache[Seg].tag;
-        undefine cache[Seg].data;
+        clear_kind(Seg);
       case InvAttr:
-        cache[Attr].valid := false;
-        undefine cache[Attr].tag;
-        undefine cache[Attr].data;
+        clear_kind(Attr);
+      case InvSegLine, InvAttrLine, InvBothLine:
+        for kk: Kind do
+          if line_invalidate_clears(kk) then
+            if cache[kk][HIT_INDEX].valid then
+              cover "line invalidate clears a valid line" true;
+            end;
+            if ONE_LINE_INVALIDATE then
+              clear_line(kk, HIT_INDEX);
+            else
+              clear_kind(kk);
+            end;
+          end;
+        end;
+      end;
+
+      -- A segment invalidate for another bank must leave this bank's line, which no data check would notice.
+      if (config_op = InvSegLine | config_op = InvBothLine) & config_bank != BANK & held then
+        cover "segment invalidate for another bank finds a valid line" true;
+        if !cache[Seg][HIT_INDEX].valid then
+          error "segment invalidate for another bank clears a line of this bank";
+        end;
       end;
     end;
 
@@ -529,10 +627,10 @@
     -- ARRIVAL; software has written the memory before it sends an invalidate
     if arrive & arrived <= HITS then
       if record_is_config(arrived) then
-        if config_op = InvSeg then
-          mem_ver[Seg] := 1;
-        elsif config_op = InvAttr then
-          mem_ver[Attr] := 1;
+        for kk: Kind do
+          if config_rewrites(kk) then
+            mem_ver[kk] := 1;
+          end;
         end;
       end;
       arrived := arrived + 1;
@@ -564,5 +662,14 @@
          mshr[Attr][miss_queue[i].attr.mshr].id = attr_of[miss_queue[i].hit])))
   end;
 
+assume "opcodes 0 to 2 only with RELEASE_OPCODES"
+  RELEASE_OPCODES | line_invalidate(config_op);
+
+invariant "a resident line stays valid"
+  forall k: Kind do
+    (launched > config_at & config_clears_kind(k)) |
+    (cache[k][RESIDENT_INDEX].valid & cache[k][RESIDENT_INDEX].tag = RESIDENT_ID)
+  end;
+
 liveness "every hit completes"
   forall h: HitId do done[h] end;
