--- a/tb/bct_top_tb.sv
+++ b/tb/bct_top_tb.sv
@@ -78,7 +78,8 @@
   // RUN SETTINGS
   string       test_list = "";
   string       test_name = "";
-  string       flush_rule = "";
+  string       flush_case = "";
+  bit          block_tagged = 1'b1;  // cleared by +flush_tag=none for the release 1.2 block
   int unsigned seed = 1;
   real         period_ns = 1.111;
   int unsigned watchdog_cycles = 60000;
@@ -276,6 +277,7 @@
     logic [6:0]  id;
     logic [15:0] epoch;
     logic [31:0] due;
+    logic [31:0] flush;
   } fill_message_t;
 
   localparam logic [2:0] FILL_NORMAL = 3'd0;
@@ -295,10 +297,10 @@
   int unsigned   fill_gap_percent = 0;
   int unsigned   flush_complete_percent = 100;
   fill_message_t flush_owed [$];            // answers to accepted FLUSHes, oldest first
+  fill_message_t flush_withheld [$];        // FLUSH_DONEs taken out of order, sent when a scenario says
   int unsigned   flush_dones_owed = 0;      // FLUSH_DONEs owed and not yet transferred
   int unsigned   flush_done_delay = 20;
   bit            flush_hold = 1'b0;
-  bit            flush_rule_relaxed = 1'b0; // a READ may be accepted while a FLUSH_DONE is owed
   bit            align_flush_done = 1'b0;   // be_ready only as a FLUSH_DONE is offered
   int unsigned   read_messages [bit [46:0]];
   int unsigned   read_hits [bit [46:0]];
@@ -334,6 +336,12 @@
   realtime     flush_taken_ns = 0.0;
   int unsigned flush_dones_taken = 0;
   int unsigned flush_dones_dropped = 0;
+  int unsigned flush_done_drop_cycle = 0;
+  bit          flush_done_met_flush = 1'b0;
+  int unsigned flushes_accepted = 0;
+  int unsigned flush_taken_serial = 0;
+  logic [3:0]  flush_tag = 4'd0;        // tag of the latest FLUSH accepted
+  logic [3:0]  flush_tag_offered = 4'd0;
   int unsigned old_fills_dropped = 0;
   bit          first_lookup_pending = 1'b0;
   int unsigned first_lookup_cycle = 0;
@@ -859,7 +867,7 @@
       end else if (message[63:62] == BE_FILL_ANSWER) begin
         reads[id].busy = 1'b0;
       end else if (message[63:62] == BE_FLUSH) begin
-        start_flush();
+        start_flush(message);
       end else fail($sformatf("backend message 0x%016h in the first cycles of the core reset", message));
       return;
     end
@@ -873,24 +881,26 @@
         else take_fill_answer(message);
       end
       BE_FLUSH: begin
-        if (message[61:0] != '0) fail($sformatf("FLUSH with other bits set: 0x%016h", message));
         if (!flush_expected) fail("FLUSH without a core reset before it");
         else if (cycle < release_cycle + 256) fail($sformatf("FLUSH %0d cycles after the reset, before a 256-cycle sweep",
                                                             cycle - release_cycle));
         flush_expected = 1'b0;
         core_state = CORE_FLUSH_SENT;
         flush_accept_cycle = cycle;
-        start_flush();
+        flush_done_met_flush = 1'b0;
+        start_flush(message);
       end
       default: fail($sformatf("backend message of type 3: 0x%016h", message));
     endcase
   endfunction
 
   // BACKEND BEHAVIOUR
-  // A FLUSH is answered in order: the completions of the READs before it, then its FLUSH_DONE.
-  // The backend does not see the core reset, so what it owes survives one.
-  function automatic void start_flush();
+  // A FLUSH is answered by the completions of the READs before it, then its FLUSH_DONE with the
+  // FLUSH's tag. The backend does not see the core reset, so what it owes survives one. Bits 61:4
+  // of the FLUSH_DONE carry a pattern, because the block must ignore them.
+  function automatic void start_flush(logic [63:0] flush_message);
     fill_message_t message;
+    logic [57:0] pattern;
     for (int id = 0; id < 128; id++) begin
       if (reads[id].busy && reads[id].epoch != epoch) begin
         if (!reads[id].done_queued && chance(flush_complete_percent)) begin
@@ -904,15 +914,43 @@
         reads[id].busy = 1'b0;
       end
     end
-    message.data = {FILL_FLUSH_DONE, 62'd0};
+    pattern = {26'h2B5_A6C3, flushes_accepted} ^ {flushes_accepted[12:0], 45'd0};
+    message.data = {FILL_FLUSH_DONE, pattern, flush_message[3:0]};
     message.kind = FILL_DONE;
     message.id = '0;
     message.epoch = epoch;
     message.due = cycle + 3 + random_below(flush_done_delay);
+    message.flush = flushes_accepted;
     flush_owed.push_back(message);
     flush_dones_owed++;
   endfunction
 
+  // Takes the FLUSH_DONE of the given FLUSH out of the owed answers, to be sent out of order.
+  function automatic void withhold_flush_done(int unsigned serial);
+    foreach (flush_owed[item]) begin
+      if (flush_owed[item].kind == FILL_DONE && flush_owed[item].flush == serial) begin
+        flush_withheld.push_back(flush_owed[item]);
+        flush_owed.delete(item);
+        return;
+      end
+    end
+    fail($sformatf("no FLUSH_DONE owed for FLUSH %0d (bench fault)", serial));
+  endfunction
+
+  function automatic void release_withheld();
+    while (flush_withheld.size() != 0) fill_queue.push_back(flush_withheld.pop_front());
+  endfunction
+
+  // The tag that the FLUSH carries is checked against the model on every transfer, and the model
+  // then moves as the block's register does.
+  function automatic void check_flush_tag(logic [63:0] message);
+    logic [3:0] expected;
+    expected = block_tagged ? flush_tag + 4'd1 : 4'd0;
+    if (message[61:4] != '0) fail($sformatf("FLUSH with bits 61:4 set: 0x%016h", message));
+    if (message[3:0] != expected) fail($sformatf("FLUSH carries tag %0d, expected %0d", message[3:0], expected));
+    flush_tag_offered = message[3:0];
+  endfunction
+
   // Offers the next owed answers at once, whatever their due cycle.
   function automatic void release_owed(int count);
     for (int item = 0; item < count && flush_owed.size() != 0; item++) fill_queue.push_back(flush_owed.pop_front());
@@ -950,19 +988,25 @@
     if (core_state == CORE_SWEEP && cycle < release_cycle + 260)
       fail($sformatf("fill completion accepted %0d cycles after the reset, during the sweep", cycle - release_cycle));
 
-    // The block takes the first FLUSH_DONE from the edge at which its FLUSH was accepted, and
-    // drops every other one.
+    // From the edge at which its FLUSH was accepted, the block takes the first FLUSH_DONE with the
+    // tag of that FLUSH and drops every other one. The release 1.2 block takes the first of any tag.
     if (message.kind == FILL_DONE) begin
-      if (core_state == CORE_FLUSH_SENT) begin
+      if (flushes_accepted - message.flush > 15)
+        fail($sformatf("FLUSH_DONE of FLUSH %0d sent after %0d later FLUSHes, more than 15 (bench fault)", message.flush,
+                       flushes_accepted - message.flush));
+      if (cycle == flush_accept_cycle) flush_done_met_flush = 1'b1;
+      if (core_state == CORE_FLUSH_SENT && (!block_tagged || message.data[3:0] == flush_tag)) begin
         core_state = CORE_READY;
         ever_ready = 1'b1;
         flush_taken_cycle = cycle;
         flush_taken_ns = $realtime;
+        flush_taken_serial = message.flush;
         flush_dones_taken++;
         first_lookup_pending = 1'b1;
       end else begin
         fill_drops++;
         flush_dones_dropped++;
+        flush_done_drop_cycle = cycle;
       end
       return;
     end
@@ -990,16 +1034,12 @@
   endfunction
 
   // A completion of a READ from before the core reset that arrives after the FLUSH_DONE the block
-  // took. Only a backend that broke the flush rule sends one. The bank compares id, address, sectors
-  // and entry state, so it takes the completion when a new READ matches all of them.
+  // took. The backend sends every one ahead of the FLUSH_DONE of the next FLUSH, so this happens only
+  // when the block took a FLUSH_DONE of an earlier FLUSH. The bank compares id, address, sectors and
+  // entry state, so it takes the completion when a new READ matches all of them.
   function automatic void take_old_fill(fill_message_t message);
     logic [6:0] id;
     id = message.id;
-    if (!flush_rule_relaxed) begin
-      fail($sformatf("READ_DONE 0x%016h of a READ from before the core reset came after the FLUSH_DONE (bench fault)",
-                     message.data));
-      return;
-    end
     if (reads[id].busy && reads[id].epoch == epoch && !reads[id].done_accepted && reads[id].address == message.data[61:15] &&
         reads[id].sectors == message.data[7:0]) begin
       fail($sformatf("old fill accepted: READ_DONE of %s id 0x%0h, from a READ accepted before the core reset, reaches the block after the FLUSH_DONE it took and matches the new READ of that id accepted at cycle %0d",
@@ -1049,6 +1089,26 @@
     end
   endfunction
 
+  // RESET SYNCHRONIZERS OF THE FLUSH TAG
+  // Both resets reach the tag through two-flop synchronizers clocked by clk, and the tag clears at
+  // every edge at which both outputs are low.
+  logic [1:0]  core_sync = 2'b00;
+  logic [1:0]  ring_sync = 2'b00;
+  realtime     clk_rise_ns = 0.0;
+  realtime     ring_reset_change_ns = -1.0;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) core_sync <= 2'b00;
+    else core_sync <= {core_sync[0], 1'b1};
+  end
+
+  always @(posedge clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) ring_sync <= 2'b00;
+    else ring_sync <= {ring_sync[0], 1'b1};
+  end
+
+  always @(ring_rst_n) ring_reset_change_ns = $realtime;
+
   logic        lk_valid_next = 1'b0;
   logic [79:0] lk_data_next = '0;
   logic        fill_valid_next = 1'b0;
@@ -1125,6 +1185,20 @@
     be_waiting = (rst_n === 1'b1) && be_valid === 1'b1 && be_ready !== 1'b1;
     be_held = be_data;
 
+    // FLUSH TAG
+    clk_rise_ns = $realtime;
+    begin
+      bit flush_taken;
+      flush_taken = be_valid === 1'b1 && be_ready === 1'b1 && be_data[63:62] == BE_FLUSH;
+      if (flush_taken) begin
+        check_flush_tag(be_data);
+        flushes_accepted++;
+      end
+      if (!block_tagged) flush_tag = 4'd0;
+      else if (!core_sync[1] && !ring_sync[1]) flush_tag = 4'd0;
+      else if (flush_taken) flush_tag = flush_tag + 4'd1;
+    end
+
     // TRANSFERS
     if (rst_n === 1'b1 || (reset_edges <= 3 && ever_ready)) begin
       bit hit_taken;
@@ -1196,13 +1270,14 @@
   // Inputs change half a cycle after the sampling edge, so that no clock gate
   // or clock tree in the design can race them.
   always @(negedge clk) begin
+    if (ring_reset_change_ns == clk_rise_ns)
+      note("ring_rst_n changed at a rising edge of clk, so the flush tag model may be one edge off");
     lk_valid = lk_valid_next;
     lk_data = lk_data_next;
     fill_valid = fill_valid_next;
     fill_data = fill_data_next;
     hit_ready = hit_ready_next;
     be_ready = be_ready_next;
-    if (flush_dones_owed != 0 && !flush_rule_relaxed && be_valid === 1'b1 && be_data[63:62] == BE_READ) be_ready = 1'b0;
     if (align_flush_done) be_ready = fill_valid_next && fill_current.kind == FILL_DONE;
   end
 
@@ -2676,14 +2751,10 @@
     return count;
   endfunction
 
-  // SECOND CORE RESET BETWEEN A FLUSH AND ITS FLUSH_DONE
-  // Each round takes READs outstanding into a core reset, lets the FLUSH out and resets the core
-  // again before its FLUSH_DONE. The backend then answers the old READs late, with the old
-  // FLUSH_DONE placed against the new FLUSH as the variant says:
-  //   0  before the new FLUSH is accepted, so it is dropped and the new FLUSH_DONE is taken
-  //   1  at the edge at which the new FLUSH is accepted, so it is taken
-  //   2  some edges after the new FLUSH, so it is taken and the new FLUSH_DONE is dropped
-  //   3  the first FLUSH is never accepted, so the backend owes nothing for it
+  // FLUSH_DONES ACROSS RESETS
+  // The cases of flush_reset, each of which +flush_case= can run alone. Every FLUSH carries the tag
+  // that the model predicts, and every FLUSH_DONE other than the latest FLUSH's own is dropped and
+  // counted in FILL_DROPS.
   volume_t saved_volumes [4];
   int      saved_numbers [4] = '{5, 6, 7, 9};
   logic [46:0] old_blocks [$];
@@ -2713,99 +2784,515 @@
     wait_idle(4000, what);
   endtask
 
-  task automatic run_flush_reset();
-    int variant;
+  function automatic void withhold_owed_flush_dones();
+    int unsigned serials [$];
+    foreach (flush_owed[item]) if (flush_owed[item].kind == FILL_DONE) serials.push_back(flush_owed[item].flush);
+    foreach (serials[item]) withhold_flush_done(serials[item]);
+  endfunction
+
+  task automatic wait_flush_done_drops(input int unsigned count, input int limit, input string what);
+    int waited;
+    waited = 0;
+    while (flush_dones_dropped < count && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (flush_dones_dropped < count) fail($sformatf("%s: a stale FLUSH_DONE was not dropped within %0d cycles", what, limit));
+  endtask
+
+  // The FLUSH waits with be_ready low, and be_ready rises as the reset falls, so that the FLUSH is
+  // transferred at the edge at which the reset takes effect.
+  task automatic flush_at_reset_edge(input bit both);
+    int unsigned accepted_before;
+    be_force_low = 1'b1;
+    while (!(be_valid === 1'b1 && be_data[63:62] == BE_FLUSH)) @(posedge clk);
+    @(negedge clk);
+    be_force_low = 1'b0;
+    accepted_before = flushes_accepted;
+    if (both) both_resets_pulse();
+    else begin
+      fork core_reset_pulse(); join_none
+      wait_cycles(8);
+    end
+    if (flushes_accepted != accepted_before + 1 || core_state == CORE_READY)
+      fail("the FLUSH was not transferred at the edge of the reset (bench fault)");
+  endtask
+
+  task automatic cut_flush(input string what);
+    fork core_reset_pulse(); join_none
+    wait_cycles(8);
+    if (core_state != CORE_SWEEP) fail($sformatf("%s: the core is not sweeping (bench fault)", what));
+  endtask
+
+  // Random traffic with every completion held into a core reset, and a lookup held through the
+  // resets that follow.
+  task automatic first_flush_reset(output int unsigned label);
+    traffic_with_reads(150 + random_below(250));
+    note_old_blocks();
+    flush_hold = 1'b1;
+    fork core_reset_pulse(); join_none
+    wait_cycles(2);
+    traffic_on = 1'b0;
+    hit_ready_percent = 100;
+    label = offer(5, block_at(5, random_below(4), random_below(256)), 8'hFF, 3'd0);
+
+    // Released only once the reset has settled, so that the held READs are owed to the FLUSH.
+    wait_cycles(6);
+    hold_all = 1'b0;
+  endtask
+
+  function automatic void check_flush_done_taken(string what);
+    if (flush_taken_serial != flushes_accepted)
+      fail($sformatf("%s: the FLUSH_DONE taken answers FLUSH %0d, the latest FLUSH is %0d", what, flush_taken_serial,
+                     flushes_accepted));
+  endfunction
+
+  task automatic finish_flush_round(input int unsigned label, input int old_before, input int old_sent,
+                                    input int dropped_before, input int stale, input string what);
+    wait_idle(4000, $sformatf("after the %s", what));
+    expect_kind(label, BYPASS, "lookup held through the resets, to a swept volume");
+    check_flush_done_taken(what);
+    if (flush_dones_dropped - dropped_before != stale)
+      fail($sformatf("%s: %0d FLUSH_DONEs dropped, expected %0d", what, flush_dones_dropped - dropped_before, stale));
+    note($sformatf("%s: %0d old completions dropped, %0d of them before the last reset; %0d FLUSH_DONE dropped; FLUSH_DONE taken %0d edges after the FLUSH",
+                   what, old_fills_dropped - old_before, old_sent, flush_dones_dropped - dropped_before,
+                   flush_taken_cycle - flush_accept_cycle));
+    check_register(1, 12'h401, fill_drops, $sformatf("FILL_DROPS after the %s", what));
+
+    // SAME BLOCKS AGAIN
+    restore_volumes();
+    reread_old_blocks("old blocks read again");
+    traffic(200, 8);
+    wait_idle(4000, "traffic after the resets");
+    check_counters($sformatf("after the %s", what));
+  endtask
+
+  // STALE FLUSH_DONES
+  // Each round takes READs outstanding into a core reset, then lets depth FLUSHes out, each cut by
+  // the next core reset before its FLUSH_DONE. The backend answers the old READs late, and the
+  // FLUSH_DONEs of the cut FLUSHes come against the last FLUSH as the variant says:
+  //   0  before its edge A
+  //   1  the oldest at edge A, the others between A and F
+  //   2  between A and F
+  //   3  the first FLUSH is never accepted, so it uses no tag and nothing is owed for it
+  //   4  after F, once the last FLUSH's own FLUSH_DONE has been taken
+  //   5  between A and F, with the first FLUSH accepted at the edge at which the next core reset
+  //      takes effect, which counts as accepted
+  task automatic flush_stale_round(input int variant, input int depth);
+    int unsigned label;
     int dropped_before;
     int old_before;
     int old_sent;
+    int stale;
+    logic [3:0] withdrawn_tag;
+    note($sformatf("stale round, variant %0d, %0d FLUSHes cut", variant, depth));
+    save_volumes();
+    old_before = old_fills_dropped;
+    dropped_before = flush_dones_dropped;
+    old_sent = 0;
+    stale = (variant == 3) ? depth - 1 : depth;
+    withdrawn_tag = 4'd0;
+    first_flush_reset(label);
+
+    // CUT FLUSHES
+    for (int cut = 0; cut < depth; cut++) begin
+      if (variant == 5 && cut == 0) begin
+        flush_at_reset_edge(1'b0);
+        continue;
+      end
+      if (variant == 3 && cut == 0) begin
+        be_force_low = 1'b1;
+        while (!(be_valid === 1'b1 && be_data[63:62] == BE_FLUSH)) @(posedge clk);
+        withdrawn_tag = be_data[3:0];
+      end else begin
+        wait_flush_accepted(2000, "cut FLUSH");
+        if (variant == 3 && cut == 1 && flush_tag_offered != withdrawn_tag)
+          fail($sformatf("the FLUSH after a withdrawn one carries tag %0d, the withdrawn one had %0d", flush_tag_offered,
+                         withdrawn_tag));
+      end
+      wait_cycles(random_below(30));
+      if (cut == depth - 1 && (variant == 0 || variant == 2)) old_sent = answer_late(owed_read_dones() / 2);
+      cut_flush("stale round");
+      be_force_low = 1'b0;
+    end
+
+    // STALE FLUSH_DONES AGAINST THE LAST FLUSH
+    case (variant)
+      0: begin
+        be_force_low = 1'b1;
+        release_owed(flush_owed.size());
+        wait_flush_done_drops(dropped_before + stale, 2000, "variant 0");
+        be_force_low = 1'b0;
+        flush_hold = 1'b0;
+      end
+      1: begin
+        align_flush_done = 1'b1;
+        release_through_flush_done();
+        wait_flush_accepted(2000, "last FLUSH");
+        align_flush_done = 1'b0;
+        flush_hold = 1'b0;
+        if (!flush_done_met_flush || core_state != CORE_FLUSH_SENT)
+          fail("variant 1: the oldest FLUSH_DONE did not meet the last FLUSH at one edge and get dropped");
+      end
+      2, 5: begin
+        release_owed(owed_read_dones() / 2);
+        wait_flush_accepted(2000, "last FLUSH");
+        wait_cycles(1 + random_below(10));
+        flush_hold = 1'b0;
+      end
+      3: begin
+        void'(answer_old_reads());
+        flush_hold = 1'b0;
+        wait_flush_accepted(2000, "last FLUSH");
+        if (depth == 1 && flush_tag_offered != withdrawn_tag)
+          fail($sformatf("the FLUSH after a withdrawn one carries tag %0d, the withdrawn one had %0d", flush_tag_offered,
+                         withdrawn_tag));
+      end
+      default: begin
+        withhold_owed_flush_dones();
+        flush_hold = 1'b0;
+        wait_ready(4000, "last FLUSH");
+        wait_cycles(random_below(4));
+        release_withheld();
+      end
+    endcase
+    wait_ready(4000, "last FLUSH");
+    if (variant != 4 && flush_dones_dropped - dropped_before != stale)
+      fail($sformatf("variant %0d: %0d stale FLUSH_DONEs dropped by F, expected %0d", variant,
+                     flush_dones_dropped - dropped_before, stale));
+    finish_flush_round(label, old_before, old_sent, dropped_before, stale, $sformatf("stale round, variant %0d", variant));
+  endtask
+
+  // THIRD RESET
+  // The sequence of the design review's R3-1. READs are outstanding at a first core reset, and a
+  // second one cuts the first FLUSH before its FLUSH_DONE. The backend answers the second FLUSH some
+  // edges after its edge A and holds the first FLUSH's FLUSH_DONE, accepting READs meanwhile. Those
+  // READs are outstanding at a third core reset, and the held FLUSH_DONE comes after the third
+  // FLUSH, ahead of their completions. A block that takes it lets the completions reach the banks
+  // while new READs of the same id, block and sectors wait. Bits 63:4 on fill_* are those of the
+  // release 1.2 probe, which counted the two FLUSH_DONEs the other way round.
+  task automatic flush_third_reset_round();
     int unsigned label;
-    configure_volumes();
-    build_pool(8, 10, 64);
-    for (int round = 0; round < 8; round++) begin
-      variant = (round + seed) % 4;
-      note($sformatf("flush round %0d, variant %0d", round, variant));
-      save_volumes();
-      old_before = old_fills_dropped;
-      old_sent = 0;
-
-      // RANDOM START STATE, FIRST RESET
-      traffic_with_reads(150 + random_below(250));
-      note_old_blocks();
-      flush_hold = 1'b1;
-      fork core_reset_pulse(); join_none
-      wait_cycles(2);
-      traffic_on = 1'b0;
-      hit_ready_percent = 100;
-      label = offer(5, block_at(5, random_below(4), random_below(256)), 8'hFF, 3'd0);
+    int unsigned first_flush;
+    int unsigned third_flush;
+    int dropped_before;
+    int old_before;
+    int old_sent;
+    int old_third;
+    int window_reads;
+    int matched;
+    note("third reset round");
+    save_volumes();
+    old_before = old_fills_dropped;
+    dropped_before = flush_dones_dropped;
+    first_flush_reset(label);
+
+    // FIRST FLUSH, THEN THE SECOND RESET BEFORE ITS FLUSH_DONE
+    wait_flush_accepted(2000, "first FLUSH");
+    first_flush = flushes_accepted;
+    wait_cycles(random_below(30));
+    old_sent = answer_late(owed_read_dones() / 2);
+    cut_flush("third reset round");
+
+    // SECOND FLUSH ANSWERED FIRST
+    withhold_flush_done(first_flush);
+    release_owed(owed_read_dones() / 2);
+    wait_flush_accepted(2000, "second FLUSH");
+    wait_cycles(1 + random_below(10));
+    release_through_flush_done();
+    wait_ready(4000, "second reset");
+    if (flush_taken_cycle <= flush_accept_cycle) fail("the FLUSH_DONE taken came before the second FLUSH (bench fault)");
 
-      // Released only once the reset has settled, so that the held READs are owed to the FLUSH.
-      wait_cycles(6);
-      hold_all = 1'b0;
+    // READS WHILE THE FIRST FLUSH_DONE IS OWED
+    wait_core_ready();
+    restore_volumes();
+    hold_all = 1'b1;
+    foreach (old_blocks[item]) begin
+      void'(offer(old_blocks[item][46:37], old_blocks[item][36:0], 8'hFF, 3'd0));
+      wait_cycles(30);
+    end
+    wait_cycles(100);
+    note_old_blocks();
+    window_reads = old_blocks.size();
+    note($sformatf("%0d READs outstanding, %0d FLUSH_DONE owed", window_reads, flush_dones_owed));
+    if (window_reads == 0 || flush_withheld.size() == 0)
+      fail("third reset round: no READ outstanding while a FLUSH_DONE is owed (bench fault)");
+
+    // THIRD RESET, THE HELD FLUSH_DONE AFTER THE THIRD FLUSH
+    old_third = old_fills_dropped;
+    fork core_reset_pulse(); join_none
+    wait_cycles(8);
+    hold_all = 1'b0;
+    wait_flush_accepted(2000, "third FLUSH");
+    third_flush = flushes_accepted;
+    release_withheld();
 
-      // FIRST FLUSH, THEN THE SECOND RESET BEFORE ITS FLUSH_DONE
-      if (variant == 3) begin
+    // The completions and the third FLUSH's own FLUSH_DONE wait until the old blocks have been read
+    // again, which only a block that took the held FLUSH_DONE can do. Otherwise they follow it.
+    for (int waited = 0; waited < 200 && core_state != CORE_READY; waited++) @(posedge clk);
+    if (core_state != CORE_READY) begin
+      flush_hold = 1'b0;
+      wait_ready(2000, "third reset");
+      if (old_fills_dropped - old_third < window_reads)
+        fail($sformatf("%0d completions of the %0d READs outstanding at the third reset were dropped before the FLUSH_DONE",
+                       old_fills_dropped - old_third, window_reads));
+    end
+    note($sformatf("FLUSH_DONE of FLUSH %0d taken %0d edges after FLUSH %0d", flush_taken_serial,
+                   flush_taken_cycle - flush_accept_cycle, third_flush));
+    wait_core_ready();
+    restore_volumes();
+    hold_all = 1'b1;
+    foreach (old_blocks[item]) begin
+      void'(offer(old_blocks[item][46:37], old_blocks[item][36:0], 8'hFF, 3'd0));
+      wait_cycles(30);
+    end
+    wait_cycles(100);
+    matched = 0;
+    foreach (flush_owed[item]) begin
+      logic [6:0] id;
+      id = flush_owed[item].id;
+      if (flush_owed[item].kind != FILL_DONE && reads[id].busy && reads[id].epoch == epoch &&
+          reads[id].address == flush_owed[item].data[61:15] && reads[id].sectors == flush_owed[item].data[7:0]) matched++;
+    end
+    note($sformatf("%0d owed completions name the id, block and sectors of a new READ", matched));
+    flush_hold = 1'b0;
+    release_owed(flush_owed.size());
+    wait_cycles(100);
+    hold_all = 1'b0;
+    finish_flush_round(label, old_before, old_sent, dropped_before, 1, "third reset round");
+  endtask
+
+  // RING RESET WHILE A FLUSH_DONE IS OWED
+  // ring_rst_n alone leaves the tag as it is, so the FLUSH_DONE owed across it is taken and one of
+  // an earlier FLUSH is dropped. The variant places the ring reset:
+  //   0  between A and F
+  //   1  across F, with the FLUSH_DONE sent while ring_rst_n is low
+  //   2  before A, in the sweep after a core reset that cut a FLUSH, whose FLUSH_DONE comes after A
+  //   3  between A and F, with the cut FLUSH's FLUSH_DONE sent after the ring reset and before F
+  //   4  after F, while the cut FLUSH's FLUSH_DONE is still owed
+  task automatic flush_ring_owed_round(input int variant);
+    int dropped_before;
+    int unsigned earlier;
+    realtime ring_low_ns;
+    realtime ring_high_ns;
+    note($sformatf("ring reset with a FLUSH_DONE owed, variant %0d", variant));
+    dropped_before = flush_dones_dropped;
+    flush_hold = 1'b1;
+    cut_flush("ring_owed");
+    if (variant >= 2) begin
+      wait_flush_accepted(2000, "cut FLUSH");
+      earlier = flushes_accepted;
+      cut_flush("ring_owed");
+      if (variant != 2) withhold_flush_done(earlier);
+    end
+    case (variant)
+      0: begin
+        wait_flush_accepted(2000, "FLUSH");
+        ring_reset_pulse();
+        wait_cycles(random_below(20));
+        flush_hold = 1'b0;
+      end
+      1: begin
+        wait_flush_accepted(2000, "FLUSH");
+        fork
+          ring_reset_pulse();
+          begin
+            wait (ring_rst_n === 1'b0);
+            ring_low_ns = $realtime;
+            wait_cycles(2 + random_below(16));
+            flush_hold = 1'b0;
+            wait (ring_rst_n === 1'b1);
+            ring_high_ns = $realtime;
+          end
+        join
+        wait_ready(2000, "FLUSH");
+        if (!(flush_taken_ns > ring_low_ns && flush_taken_ns < ring_high_ns))
+          fail("ring_owed variant 1: the FLUSH_DONE was not taken while ring_rst_n was low (bench fault)");
+      end
+      2: begin
+        ring_reset_pulse();
+        if (core_state != CORE_SWEEP) fail("ring_owed variant 2: the ring reset ended after the sweep (bench fault)");
+        wait_flush_accepted(2000, "FLUSH");
+        flush_hold = 1'b0;
+      end
+      3: begin
+        wait_flush_accepted(2000, "FLUSH");
+        ring_reset_pulse();
+        release_withheld();
+        wait_flush_done_drops(dropped_before + 1, 2000, "ring_owed variant 3");
+        if (core_state != CORE_FLUSH_SENT) fail("ring_owed variant 3: the FLUSH_DONE of the cut FLUSH came after F (bench fault)");
+        flush_hold = 1'b0;
+      end
+      default: begin
+        wait_flush_accepted(2000, "FLUSH");
+        flush_hold = 1'b0;
+        wait_ready(2000, "FLUSH");
+        ring_reset_pulse();
+        release_withheld();
+      end
+    endcase
+    wait_ready(2000, "ring_owed");
+    wait_idle(4000, "after the ring reset");
+    check_flush_done_taken($sformatf("ring_owed variant %0d", variant));
+    if (flush_dones_dropped - dropped_before != (variant >= 2 ? 1 : 0))
+      fail($sformatf("ring_owed variant %0d: %0d FLUSH_DONEs dropped, expected %0d", variant, flush_dones_dropped - dropped_before,
+                     variant >= 2 ? 1 : 0));
+    // A frame that enters at edge 0 or 1 after the ring reset is lost.
+    repeat (3) @(posedge ring_clk);
+    wait_core_ready();
+    check_register(1, 12'h401, fill_drops, "FILL_DROPS after the ring reset");
+  endtask
+
+  // BOTH RESETS
+  // Together for at least four clk cycles, with no FLUSH_DONE owed, they clear the tag, so the next
+  // FLUSH carries tag 1. The variant places them:
+  //   0  after F
+  //   1  before A, while the FLUSH is offered and be_ready is low, so that it is withdrawn
+  //   2  in the sweep after a core reset, before the FLUSH is offered
+  //   3  at the edge at which the FLUSH is transferred, so that the clear wins and the backend,
+  //      reset with the block, owes no FLUSH_DONE for it
+  task automatic both_resets_pulse();
+    @(negedge clk);
+    rst_n = 1'b0;
+    ring_rst_n = 1'b0;
+    fork
+      begin
+        repeat (4) @(negedge clk);
+        rst_n = 1'b1;
+      end
+      begin
+        repeat (4) @(negedge ring_clk);
+        ring_rst_n = 1'b1;
+      end
+    join
+  endtask
+
+  task automatic flush_both_resets_round(input int variant);
+    note($sformatf("both resets, variant %0d", variant));
+    do begin
+      cut_flush("both_resets");
+      wait_ready(2000, "FLUSH before both resets");
+    end while (block_tagged && flush_tag == 4'd0);
+    case (variant)
+      0: both_resets_pulse();
+      1: begin
         be_force_low = 1'b1;
+        cut_flush("both_resets");
         while (!(be_valid === 1'b1 && be_data[63:62] == BE_FLUSH)) @(posedge clk);
-      end else wait_flush_accepted(2000, "first FLUSH");
-      wait_cycles(random_below(30));
-      if (variant == 0 || variant == 2) old_sent = answer_late(owed_read_dones() / 2);
-      dropped_before = flush_dones_dropped;
-      fork core_reset_pulse(); join_none
-      wait_cycles(8);
-      if (core_state != CORE_SWEEP) fail("second reset: the core is not sweeping (bench fault)");
-      be_force_low = 1'b0;
+        wait_cycles(random_below(8));
+        both_resets_pulse();
+        be_force_low = 1'b0;
+      end
+      2: begin
+        cut_flush("both_resets");
+        wait_cycles(20 + random_below(200));
+        both_resets_pulse();
+      end
+      default: begin
+        flush_hold = 1'b1;
+        cut_flush("both_resets");
+        flush_at_reset_edge(1'b1);
+        withhold_flush_done(flushes_accepted);
+        flush_withheld.delete();
+        flush_dones_owed--;
+        flush_hold = 1'b0;
+      end
+    endcase
+    wait_flush_accepted(2000, "FLUSH after both resets");
+    if (block_tagged && flush_tag_offered != 4'd1)
+      fail($sformatf("the FLUSH after both resets carries tag %0d, expected 1", flush_tag_offered));
+    wait_ready(2000, "both resets");
+    check_flush_done_taken($sformatf("both_resets variant %0d", variant));
+    repeat (3) @(posedge ring_clk);
+    wait_core_ready();
+    check_register(1, 12'h401, fill_drops, "FILL_DROPS after both resets");
+  endtask
 
-      // LATE ANSWERS
-      case (variant)
-        0: begin
-          // The backend takes the new FLUSH only after the old FLUSH_DONE has gone.
-          be_force_low = 1'b1;
-          release_owed(flush_owed.size());
-          while (flush_dones_dropped == dropped_before) @(posedge clk);
-          be_force_low = 1'b0;
-          flush_hold = 1'b0;
-        end
-        1: begin
-          align_flush_done = 1'b1;
-          release_through_flush_done();
-          wait_flush_accepted(2000, "second FLUSH");
-          align_flush_done = 1'b0;
-          if (flush_taken_cycle != flush_accept_cycle || core_state != CORE_READY)
-            fail("variant 1: the old FLUSH_DONE did not meet the new FLUSH at one edge (bench fault)");
-          flush_hold = flush_rule_relaxed;
-        end
-        2: begin
-          release_owed(owed_read_dones() / 2);
-          wait_flush_accepted(2000, "second FLUSH");
-          wait_cycles(1 + random_below(10));
-          release_through_flush_done();
-          flush_hold = flush_rule_relaxed;
-        end
-        default: begin
-          void'(answer_old_reads());
-          flush_hold = 1'b0;
-        end
-      endcase
-      wait_ready(4000, "second reset");
-      if (variant == 0 && flush_dones_dropped != dropped_before + 1)
-        fail("variant 0: the old FLUSH_DONE was not dropped before the new FLUSH");
-      if ((variant == 1 || variant == 2) && flush_taken_cycle < flush_accept_cycle)
-        fail("the FLUSH_DONE taken came before the new FLUSH (bench fault)");
-      if (flush_rule_relaxed && (variant == 1 || variant == 2)) third_reset_probe();
-      wait_idle(4000, "after the second reset");
-      expect_kind(label, BYPASS, "lookup held through both resets, to a swept volume");
-      note($sformatf("variant %0d: %0d old completions dropped, %0d of them before the second reset; %0d FLUSH_DONE dropped; FLUSH_DONE taken %0d edges after the FLUSH",
-                     variant, old_fills_dropped - old_before, old_sent, flush_dones_dropped - dropped_before,
-                     flush_taken_cycle - flush_accept_cycle));
-      check_register(1, 12'h401, fill_drops, "FILL_DROPS after the second reset");
-
-      // SAME BLOCKS AGAIN
-      restore_volumes();
-      reread_old_blocks("old blocks read again");
-      traffic(200, 8);
-      wait_idle(4000, "traffic after the second reset");
-      check_counters($sformatf("after flush round %0d", round));
+  // Traffic after the last round of a case, so that a block left in a wrong state shows.
+  task automatic flush_case_traffic(input string what);
+    configure_volumes();
+    build_pool(8, 10, 64);
+    traffic(100, 8);
+    wait_idle(4000, $sformatf("traffic after %s", what));
+    check_counters($sformatf("after %s", what));
+  endtask
+
+  // TAG WRAP
+  // The FLUSH_DONE of one FLUSH is held while 15 later FLUSHes are accepted and answered, the most
+  // that the tag tells apart. It then comes as the variant says, and must be dropped:
+  //   0  last, after the 15th later FLUSH's FLUSH_DONE
+  //   1  at edge A of the 15th later FLUSH
+  //   2  between A and F of the 15th later FLUSH
+  task automatic flush_wrap_round(input int variant);
+    int unsigned held;
+    int dropped_before;
+    note($sformatf("tag wrap, variant %0d", variant));
+    dropped_before = flush_dones_dropped;
+    flush_hold = 1'b1;
+    cut_flush("wrap");
+    wait_flush_accepted(2000, "held FLUSH");
+    held = flushes_accepted;
+    withhold_flush_done(held);
+    flush_hold = 1'b0;
+    for (int later = 1; later <= 15; later++) begin
+      cut_flush("wrap");
+      if (later == 15 && variant == 1) begin
+        align_flush_done = 1'b1;
+        release_withheld();
+        wait_flush_accepted(2000, "15th later FLUSH");
+        align_flush_done = 1'b0;
+        if (!flush_done_met_flush || core_state != CORE_FLUSH_SENT)
+          fail("wrap variant 1: the held FLUSH_DONE did not meet the 15th later FLUSH at one edge and get dropped");
+      end else if (later == 15 && variant == 2) begin
+        flush_hold = 1'b1;
+        wait_flush_accepted(2000, "15th later FLUSH");
+        wait_cycles(random_below(3));
+        release_withheld();
+        wait_flush_done_drops(dropped_before + 1, 2000, "wrap variant 2");
+        if (core_state != CORE_FLUSH_SENT) fail("wrap variant 2: the held FLUSH_DONE came after F (bench fault)");
+        flush_hold = 1'b0;
+      end
+      wait_ready(2000, "later FLUSH");
+    end
+    if (variant == 0) begin
+      wait_cycles(random_below(4));
+      release_withheld();
+    end
+    wait_idle(4000, "after the tag wrap");
+    check_flush_done_taken($sformatf("wrap variant %0d", variant));
+    if (flush_dones_dropped - dropped_before != 1)
+      fail($sformatf("wrap variant %0d: %0d FLUSH_DONEs dropped, expected 1", variant, flush_dones_dropped - dropped_before));
+
+    // NOT STUCK
+    wait_core_ready();
+    check_register(1, 12'h401, fill_drops, "FILL_DROPS after the tag wrap");
+    flush_case_traffic("the tag wrap");
+  endtask
+
+  task automatic run_flush_reset();
+    bit all;
+    all = flush_case == "";
+
+    // The cases take about twice the watchdog's usual length.
+    if (watchdog_cycles < 150000) watchdog_cycles = 150000;
+    if (!(all || flush_case == "stale" || flush_case == "third_reset" || flush_case == "ring_owed" ||
+          flush_case == "both_resets" || flush_case == "wrap"))
+      fail($sformatf("flush_reset has no case %s", flush_case));
+    configure_volumes();
+    build_pool(8, 10, 64);
+    if (all || flush_case == "stale")
+      for (int round = 0; round < 8; round++) flush_stale_round((round + seed) % 6, 1 + round % 3);
+    if (all || flush_case == "third_reset") flush_third_reset_round();
+    if (all || flush_case == "ring_owed") begin
+      for (int variant = 0; variant < 5; variant++) flush_ring_owed_round(variant);
+      flush_case_traffic("the ring resets");
+    end
+    if (all || flush_case == "both_resets") begin
+      for (int variant = 0; variant < 4; variant++) flush_both_resets_round(variant);
+      flush_case_traffic("both resets");
     end
+    if (all || flush_case == "wrap")
+      for (int variant = 0; variant < 3; variant++) flush_wrap_round((variant + seed) % 3);
   endtask
 
   // FIRST ACCESS AFTER EACH RESET
@@ -3006,53 +3493,6 @@
     check_counters("after the disabled volumes");
   endtask
 
-  // THIRD RESET PROBE
-  // Only with +flush_rule=relaxed, where the backend accepts READs while it still owes the
-  // FLUSH_DONE of the second FLUSH. Those READs are outstanding at a third reset, and the owed
-  // FLUSH_DONE is then taken for the third FLUSH, ahead of their completions.
-  task automatic third_reset_probe();
-    int matched;
-    note("third reset probe: READs accepted while the second FLUSH_DONE is owed");
-    wait_core_ready();
-    restore_volumes();
-    hold_all = 1'b1;
-    foreach (old_blocks[item]) begin
-      void'(offer(old_blocks[item][46:37], old_blocks[item][36:0], 8'hFF, 3'd0));
-      wait_cycles(30);
-    end
-    wait_cycles(100);
-    note_old_blocks();
-    note($sformatf("%0d READs outstanding, %0d FLUSH_DONE owed", old_blocks.size(), flush_dones_owed));
-    fork core_reset_pulse(); join_none
-    wait_cycles(8);
-    hold_all = 1'b0;
-    wait_flush_accepted(2000, "third FLUSH");
-    release_owed(1);
-    wait_ready(2000, "third reset");
-    note($sformatf("FLUSH_DONE taken %0d edges after the third FLUSH", flush_taken_cycle - flush_accept_cycle));
-    wait_core_ready();
-    restore_volumes();
-    hold_all = 1'b1;
-    foreach (old_blocks[item]) begin
-      void'(offer(old_blocks[item][46:37], old_blocks[item][36:0], 8'hFF, 3'd0));
-      wait_cycles(30);
-    end
-    wait_cycles(100);
-    matched = 0;
-    foreach (flush_owed[item]) begin
-      logic [6:0] id;
-      id = flush_owed[item].id;
-      if (flush_owed[item].kind != FILL_DONE && reads[id].busy && reads[id].epoch == epoch &&
-          reads[id].address == flush_owed[item].data[61:15] && reads[id].sectors == flush_owed[item].data[7:0]) matched++;
-    end
-    note($sformatf("%0d owed completions name the id, block and sectors of a new READ", matched));
-    flush_hold = 1'b0;
-    release_owed(flush_owed.size());
-    wait_cycles(100);
-    hold_all = 1'b0;
-    wait_idle(4000, "third reset probe");
-  endtask
-
   // Offers now the completions of up to count old READs owed to the held FLUSH, as a backend
   // that answers some old READs before the second reset.
   function automatic int answer_late(int count);
@@ -4132,6 +4572,7 @@
     fill_gap_percent = 0;
     flush_complete_percent = 100;
     flush_owed.delete();
+    flush_withheld.delete();
     flush_dones_owed = 0;
     flush_done_delay = 20;
     flush_hold = 1'b0;
@@ -4167,6 +4608,9 @@
     flush_taken_ns = $realtime;
     flush_dones_taken = 0;
     flush_dones_dropped = 0;
+    flush_done_drop_cycle = 0;
+    flush_done_met_flush = 1'b0;
+    flush_taken_serial = 0;
     old_fills_dropped = 0;
     first_lookup_pending = 1'b0;
     first_lookup_cycle = 0;
@@ -4306,7 +4750,8 @@
     ring_trace = $test$plusargs("ring_trace");
     trace = $test$plusargs("trace");
     void'($value$plusargs("max_errors=%d", max_errors));
-    if ($value$plusargs("flush_rule=%s", flush_rule) && flush_rule == "relaxed") flush_rule_relaxed = 1'b1;
+    void'($value$plusargs("flush_case=%s", flush_case));
+    if ($test$plusargs("flush_tag=none")) block_tagged = 1'b0;
     test_name = test_list;
     parse_tests(test_list, default_seed);
     if (errors != 0) begin
