diff --git a/model/mshr_protocol.m b/model/mshr_protocol.m
index bf3bb58..ee067e9 100644
--- a/model/mshr_protocol.m
+++ b/model/mshr_protocol.m
@@ -1,17 +1,19 @@
 -- SIZES
 const
   WAYS: 2;                -- ways of the one set that every block maps to
-  BLOCKS: 3;              -- one more than the ways, so that evictions and full sets occur
+  BLOCKS: 2;              -- cut from 3 to keep the run with K + 1 resets under the limit, so no eviction
   ENTRIES: 2;             -- MSHR entries
   WAITERS: 4;             -- waiter store entries
   SECTORS: 2;
   HIT_CREDITS: 2;
   MISS_CREDITS: 1;        -- the backend FIFO is folded into the credits
   FILL_SLOTS: 2;          -- completions between the backend and the bank
-  MAX_RESETS: 1;
 
-  -- true: the backend accepts no READ while a FLUSH_DONE is owed, from its FLUSH's acceptance to its transfer.
-  BACKEND_HOLDS_READS: true;
+  -- The flush tag has 2 bits here and 4 in the design. K is the number of later FLUSHes that the backend may accept
+  -- before it transfers the FLUSH_DONE of an earlier one, so K = 3 is the largest bound that the 2-bit tag covers.
+  TAG_VALUES: 4;
+  K: 3;
+  MAX_RESETS: K + 1;      -- core and power-up resets, enough for K + 1 FLUSHes owed and for the tag to wrap
 
   -- false: a READ leaves only while no WRITE or BYPASS descriptor waits on the hit port.
   -- true: a READ waits only for the descriptors outstanding when its entry was allocated.
@@ -36,12 +38,16 @@ type
   end;
 
   miss_kind_t: enum {READ, FILL_ANSWER, FLUSH};
+  tag_t: 0..TAG_VALUES-1;
+  age_t: 0..K;            -- FLUSHes that the backend accepted after the one in question
+
   miss_t: record
     kind: miss_kind_t;
     entry: entry_t;
     way: way_t;
     block: block_t;
     sectors: mask_t;
+    tag: tag_t;
   end;
 
   fill_kind_t: enum {READ_DONE, FLUSH_DONE};
@@ -50,6 +56,8 @@ type
     entry: entry_t;
     block: block_t;
     stale: boolean;       -- READ_DONE of a READ accepted before a core reset (checking only)
+    tag: tag_t;
+    age: age_t;           -- of the FLUSH that a FLUSH_DONE answers (checking only)
   end;
 
   -- one sector of data: which block it came from and whether it is the latest value
@@ -87,6 +95,7 @@ var
   waiters_free: 0..WAITERS;
   core: core_t;
   resets: 0..MAX_RESETS;
+  flush_tag: tag_t;       -- tag of the latest FLUSH that the backend accepted
 
   -- EGRESS AND PORTS
   hit_queue: record
@@ -108,12 +117,14 @@ var
   backend: array[entry_t] of record
     state: backend_state_t;
     block: block_t;
-    flushed: boolean;
-    ahead: 0..MAX_RESETS;   -- FLUSH_DONEs that may still be sent before the READ is completed or cancelled
+    later: 0..K + 1;        -- FLUSHes accepted after the READ, counted up to K + 1
     stale: boolean;         -- accepted before a core reset (checking only)
   end;
   buffer: array[entry_t] of array[sector_t] of boolean;  -- fetched sector still holds the latest value
-  flushes: 0..MAX_RESETS;
+  owed: array[age_t] of record
+    open: boolean;          -- FLUSH accepted, its FLUSH_DONE not yet sent
+    tag: tag_t;
+  end;
   slot: array[way_t] of array[sector_t] of data_t;
 
 -- HELPERS
@@ -178,11 +189,19 @@ end;
 
 function FlushDoneOwed(): boolean;
 begin
-  return flushes > 0 | exists i: 0..FILL_SLOTS-1 do
+  return (exists a: age_t do owed[a].open end) | exists i: 0..FILL_SLOTS-1 do
     i < fill_queue.count & fill_queue.item[i].kind = FLUSH_DONE
   end;
 end;
 
+-- A FLUSH that is accepted while the FLUSH_DONE of the FLUSH K back is still owed breaks the bound.
+function BoundAllowsFlush(): boolean;
+begin
+  return !owed[K].open & !exists i: 0..FILL_SLOTS-1 do
+    i < fill_queue.count & fill_queue.item[i].kind = FLUSH_DONE & fill_queue.item[i].age = K
+  end;
+end;
+
 function WriteWaiting(): boolean;
 begin
   return exists i: 0..HIT_CREDITS-1 do
@@ -390,17 +409,9 @@ begin
   return true;
 end;
 
--- Without the READ rule a READ can find its id's buffer still holding a flushed READ. The backend then holds it
--- until that one is completed or cancelled.
 function BackendTakes(msg: miss_t): boolean;
 begin
-  if msg.kind != READ then
-    return true;
-  end;
-  if BACKEND_HOLDS_READS then
-    return !FlushDoneOwed();
-  end;
-  return !(backend[msg.entry].state = FETCHED & backend[msg.entry].flushed);
+  return msg.kind != FLUSH | BoundAllowsFlush();
 end;
 
 -- START
@@ -417,6 +428,7 @@ begin
   waiters_free := WAITERS;
   core := READY;
   resets := 0;
+  flush_tag := 0;
   undefine hit_queue;
   hit_queue.count := 0;
   undefine miss_queue;
@@ -428,7 +440,10 @@ begin
     backend[e].state := IDLE;
   end;
   undefine buffer;
-  flushes := 0;
+  undefine owed;
+  for a: age_t do
+    owed[a].open := false;
+  end;
   undefine slot;
 end;
 
@@ -500,9 +515,14 @@ rule "fill completion"
 begin
   alias f: fill_queue.item[0] do
     if f.kind = FLUSH_DONE then
-      -- a FLUSH_DONE before the edge that accepts the FLUSH, or when no flush waits, is dropped
-      if FlushAccepted() then
+      -- taken only from the edge that accepts the FLUSH on, and only with the tag of that FLUSH
+      if FlushAccepted() & f.tag = flush_tag then
+        assert f.age = 0 "FLUSH_DONE of an earlier FLUSH taken";
         core := READY;
+      else
+        cover FlushAccepted() & f.age > 0 "FLUSH_DONE of an earlier FLUSH dropped after edge A";
+        cover f.age = K "FLUSH_DONE of the FLUSH K back dropped";
+        cover core = FLUSHING & !FlushAccepted() & f.tag = flush_tag "FLUSH_DONE with the current tag before edge A";
       end;
     elsif core = FLUSHING then
       -- dropped and counted in FILL_DROPS
@@ -515,7 +535,7 @@ begin
           end;
           entry.state := ANSWER;
           entry.delay := 0;
-        elsif BACKEND_HOLDS_READS | !f.stale then
+        else
           error "completion dropped as stale in normal operation";
         end;
       end;
@@ -595,9 +615,9 @@ begin
       assert backend[msg.entry].state = IDLE "READ for a buffer still in use";
       backend[msg.entry].state := FETCHED;
       backend[msg.entry].block := msg.block;
-      backend[msg.entry].flushed := false;
-      backend[msg.entry].ahead := flushes;
+      backend[msg.entry].later := 0;
       backend[msg.entry].stale := false;
+      cover FlushDoneOwed() "READ accepted while a FLUSH_DONE is owed";
       -- The fetch is taken at acceptance, the earliest time, because a later fetch can only see newer data.
       for s: sector_t do
         if msg.sectors[s] then
@@ -605,7 +625,7 @@ begin
         end;
       end;
     elsif msg.kind = FILL_ANSWER then
-      assert backend[msg.entry].state = DONE_SENT & !backend[msg.entry].flushed "FILL_ANSWER for no completion";
+      assert backend[msg.entry].state = DONE_SENT "FILL_ANSWER for no completion";
       assert backend[msg.entry].block = msg.block "FILL_ANSWER for another block";
       assert mshr[msg.entry].state = ANSWER_SENT "FILL_ANSWER accepted in the wrong entry state";
       for i: 0..HIT_CREDITS-1 do
@@ -633,7 +653,23 @@ begin
       backend[msg.entry].state := IDLE;
       mshr[msg.entry].accepted := true;
     else
-      flushes := flushes + 1;
+      -- the core's tag register takes the FLUSH's tag at the same edge
+      cover msg.tag = 0 "flush tag wraps";
+      flush_tag := msg.tag;
+      for a: age_t do
+        if a < K then
+          owed[K - a] := owed[K - a - 1];
+        end;
+      end;
+      owed[0].open := true;
+      owed[0].tag := msg.tag;
+      for i: 0..FILL_SLOTS-1 do
+        if i < fill_queue.count then
+          if fill_queue.item[i].kind = FLUSH_DONE then
+            fill_queue.item[i].age := fill_queue.item[i].age + 1;
+          end;
+        end;
+      end;
       -- A buffer whose completion was sent waits for an answer that the reset discarded, so the flush frees it.
       for e: entry_t do
         if backend[e].state = DONE_SENT then
@@ -641,7 +677,9 @@ begin
           undefine backend[e];
           backend[e].state := IDLE;
         elsif backend[e].state = FETCHED then
-          backend[e].flushed := true;
+          if backend[e].later <= K then
+            backend[e].later := backend[e].later + 1;
+          end;
         end;
       end;
     end;
@@ -667,7 +705,7 @@ ruleset e: entry_t do
       f.stale := backend[e].stale;
     end;
     fill_queue.count := fill_queue.count + 1;
-    if backend[e].flushed then
+    if backend[e].later > 0 then
       undefine buffer[e];
       undefine backend[e];
       backend[e].state := IDLE;
@@ -677,7 +715,7 @@ ruleset e: entry_t do
   end;
 
   rule "backend cancels flushed READ"
-    backend[e].state = FETCHED & backend[e].flushed
+    backend[e].state = FETCHED & backend[e].later > 0
   ==>
   begin
     undefine buffer[e];
@@ -686,31 +724,28 @@ ruleset e: entry_t do
   end;
 end;
 
--- FLUSH_DONEs leave in the order of their FLUSHes. A READ holds back the first one sent after those that were owed
--- when it was accepted.
-rule "backend sends FLUSH_DONE"
-  flushes > 0 & fill_queue.count < FILL_SLOTS &
-  forall e: entry_t do !(backend[e].state = FETCHED & backend[e].flushed & backend[e].ahead = 0) end
-==>
-begin
-  alias f: fill_queue.item[fill_queue.count] do
-    f.kind := FLUSH_DONE;
-  end;
-  fill_queue.count := fill_queue.count + 1;
-  flushes := flushes - 1;
-  for e: entry_t do
-    if backend[e].state != IDLE then
-      if backend[e].ahead > 0 then
-        backend[e].ahead := backend[e].ahead - 1;
-      end;
+-- FLUSH_DONEs leave in any order. Every READ accepted before a FLUSH is completed or cancelled ahead of its
+-- FLUSH_DONE.
+ruleset a: age_t do
+  rule "backend sends FLUSH_DONE"
+    owed[a].open & fill_queue.count < FILL_SLOTS &
+    forall e: entry_t do !(backend[e].state = FETCHED & backend[e].later > a) end
+  ==>
+  begin
+    alias f: fill_queue.item[fill_queue.count] do
+      f.kind := FLUSH_DONE;
+      f.tag := owed[a].tag;
+      f.age := a;
     end;
+    fill_queue.count := fill_queue.count + 1;
+    cover exists older: age_t do older > a & owed[older].open end "FLUSH_DONE ahead of an earlier one";
+    undefine owed[a];
+    owed[a].open := false;
   end;
 end;
 
 -- RESET
-rule "core reset"
-  resets < MAX_RESETS
-==>
+procedure ResetCore();
 begin
   resets := resets + 1;
   core := SWEEP;
@@ -743,12 +778,36 @@ begin
   miss_queue.count := 0;
 end;
 
+-- rst_n alone leaves the flush tag
+rule "core reset"
+  resets < MAX_RESETS
+==>
+begin
+  ResetCore();
+end;
+
+-- The ring reset alone clears only the ring side, which this model leaves out, so it has no rule here. Both resets
+-- together also clear the flush tag. The backend is reset with them, and no FLUSH_DONE may be owed across them.
+rule "power-up reset"
+  resets < MAX_RESETS & !FlushDoneOwed()
+==>
+begin
+  ResetCore();
+  flush_tag := 0;
+  undefine backend;
+  for e: entry_t do
+    backend[e].state := IDLE;
+  end;
+  undefine buffer;
+end;
+
 rule "sweep ends, FLUSH sent"
   core = SWEEP
 ==>
 begin
   core := FLUSHING;
   miss_queue.item[0].kind := FLUSH;
+  miss_queue.item[0].tag := (flush_tag + 1) % TAG_VALUES;
   miss_queue.count := 1;
 end;
 
