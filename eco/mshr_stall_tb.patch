--- a/tb/bct_top_tb.sv
+++ b/tb/bct_top_tb.sv
@@ -363,6 +363,25 @@
   int unsigned kind_count [6];
   int unsigned mshr_entries = 0;
 
+  // MSHR STALL MODEL
+  // The ports show when every entry of a bank is surely in use (as many READs outstanding as it has entries), but
+  // not when lookups in its pipeline hold the last free entries. Bit 8 is therefore known to be 1 once the file was
+  // seen full, known to be 0 while the bank could never have had every entry in use or reserved, and either value
+  // in between. Edges are counted in clk_edges, which runs across the scenarios of a run.
+  localparam int ADMISSION_DEPTH = 5;  // lookups from the bank input register (t+3) to the MSHR stage (t+7)
+  bit          stall_known [4];
+  int unsigned stall_known_edge [4];   // first edge at which the flag is surely set
+  bit          stall_possible [4];
+  int unsigned stall_possible_first [4];
+  int unsigned stall_possible_last [4];
+  int unsigned busy_reads = 0;
+  int unsigned busy_reads_either = 0;
+  bit          busy_window = 1'b0;     // a read of MSHR_BUSY is open on the ring
+  int          busy_window_bank = 0;
+  int unsigned busy_low = 0;           // fewest entries surely in use while the read is open
+  int unsigned busy_high = 0;          // most entries that can be in use while the read is open
+  string       busy_read_name = "";
+
   // MEASUREMENT
   bit          window_open = 1'b0;
   int unsigned window_first = 0;
@@ -1066,6 +1085,7 @@
     inflight.delete();
     core_state = CORE_RESET;
     flush_expected = 1'b0;
+    stall_model_clear();
   endfunction
 
   function automatic void core_reset_settled();
@@ -1093,6 +1113,128 @@
     end
   endfunction
 
+  // MSHR STALL MODEL AT EACH EDGE
+  // An entry is in use at least from its READ until its fill answer is accepted, so the READs outstanding are a
+  // floor. A busy entry keeps a waiter in flight and a reservation belongs to a lookup in flight, so the entries in
+  // use and reserved together never exceed the bank's lookups in flight. Entries in use also never exceed the blocks
+  // that the bank's reads in flight may fill, and reservations never exceed ADMISSION_DEPTH.
+  function automatic void stall_model_clear();
+    for (int bank = 0; bank < 4; bank++) begin
+      stall_known[bank] = 1'b0;
+      stall_known_edge[bank] = 0;
+      stall_possible[bank] = 1'b0;
+      stall_possible_first[bank] = 0;
+      stall_possible_last[bank] = 0;
+    end
+  endfunction
+
+  function automatic void stall_model_edge();
+    int unsigned lookups [4];
+    int unsigned fill_blocks [4];
+    bit          counted [bit [46:0]];
+    int unsigned open_reads;
+    int unsigned used_high;
+    int unsigned reach;
+    for (int bank = 0; bank < 4; bank++) begin
+      lookups[bank] = 0;
+      fill_blocks[bank] = 0;
+    end
+    foreach (inflight[tag]) begin
+      lookups[inflight[tag].index[9:8]]++;
+      if (inflight[tag].allowed[RELEASED] && !counted.exists(inflight[tag].address)) begin
+        counted[inflight[tag].address] = 1'b1;
+        fill_blocks[inflight[tag].index[9:8]]++;
+      end
+    end
+    for (int bank = 0; bank < 4; bank++) begin
+      open_reads = reads_outstanding_in_bank(bank);
+      used_high = fill_blocks[bank] < lookups[bank] ? fill_blocks[bank] : lookups[bank];
+      if (used_high > mshr_entries) used_high = mshr_entries;
+      if (open_reads > used_high)
+        fail($sformatf("bank %0d has %0d READs outstanding, the stall model allows %0d entries in use (bench fault)", bank,
+                       open_reads, used_high));
+      if (mshr_entries != 0 && open_reads >= mshr_entries && !stall_known[bank]) begin
+        stall_known[bank] = 1'b1;
+        stall_known_edge[bank] = clk_edges + 1;
+      end
+      reach = fill_blocks[bank] + ADMISSION_DEPTH;
+      if (lookups[bank] < reach) reach = lookups[bank];
+      if (mshr_entries != 0 && reach >= mshr_entries) begin
+        if (!stall_possible[bank]) stall_possible_first[bank] = clk_edges + 1;
+        stall_possible[bank] = 1'b1;
+        stall_possible_last[bank] = clk_edges + 1;
+      end
+      if (busy_window && busy_window_bank == bank) begin
+        if (open_reads < busy_low) busy_low = open_reads;
+        if (used_high > busy_high) busy_high = used_high;
+      end
+    end
+  endfunction
+
+  // A read of MSHR_BUSY is sampled in the core at some edge between the request and its response. Bits 4:0 must lie
+  // within what the ports allow over that time. Bit 8 must be 1 when the file was full before the request, 0 when
+  // no stall was possible up to the response, and may be either otherwise. What a read returns tightens the model.
+  function automatic void check_mshr_busy(int bank, logic [31:0] value, int unsigned first_edge);
+    string       name;
+    bit          expect_set;
+    bit          expect_clear;
+    int unsigned last_edge;
+    last_edge = clk_edges;
+    name = busy_read_label != "" ? busy_read_label : $sformatf("bank %0d MSHR_BUSY", bank);
+    busy_reads++;
+    if (value[31:9] != '0 || value[7:5] != '0) fail($sformatf("%s reads 0x%0h, with bits 31:9 or 7:5 set", name, value));
+    if (busy_low > busy_high) begin
+      fail($sformatf("%s: no clk edge was seen while the read was open (bench fault)", name));
+      return;
+    end
+    if (value[4:0] < busy_low || value[4:0] > busy_high) begin
+      if (busy_low == busy_high) fail($sformatf("%s reads 0x%03h: %0d entries in use, expected %0d", name, value[8:0],
+                                                value[4:0], busy_low));
+      else fail($sformatf("%s reads 0x%03h: %0d entries in use, expected %0d to %0d", name, value[8:0], value[4:0],
+                          busy_low, busy_high));
+    end
+    expect_set = stall_known[bank] && stall_known_edge[bank] <= first_edge;
+    expect_clear = !stall_possible[bank] || stall_possible_first[bank] > last_edge;
+    if (expect_set && !value[8])
+      fail($sformatf("%s reads 0x%03h: bit 8 (MSHR stall) reads 0, expected 1 since cycle %0d, when every entry was in use",
+                     name, value[8:0], stall_known_edge[bank] - clk_edges_before));
+    else if (expect_clear && value[8])
+      fail($sformatf("%s reads 0x%03h: bit 8 (MSHR stall) reads 1, expected 0, since the bank never had every entry in use or reserved",
+                     name, value[8:0]));
+    if (!expect_set && !expect_clear) begin
+      busy_reads_either++;
+      note($sformatf("%s reads 0x%03h, either value of bit 8 allowed: the file may have been full or reserved from cycle %0d to %0d%s",
+                     name, value[8:0], stall_possible_first[bank] - clk_edges_before, stall_possible_last[bank] - clk_edges_before,
+                     stall_known[bank] ? ", and was full by the response" : ""));
+    end
+    if (value[8]) begin
+      if (!stall_known[bank]) begin
+        stall_known[bank] = 1'b1;
+        stall_known_edge[bank] = last_edge;
+      end
+    end else if (stall_possible[bank] && stall_possible_last[bank] <= first_edge) begin
+      stall_possible[bank] = 1'b0;
+    end else if (stall_possible[bank] && stall_possible_first[bank] <= first_edge) begin
+      stall_possible_first[bank] = first_edge + 1;
+    end
+  endfunction
+
+  // The ring master hands each read to this process, which checks it in the same time step. Called from the ring
+  // access itself, the check would be copied into each of the several hundred places where Verilator inlines that
+  // task, which made the bench's C++ half as large again. A caller that looks at the check's outcome waits for it.
+  event        busy_read_done;
+  int unsigned busy_read_serial = 0;
+  int unsigned busy_check_serial = 0;
+  int          busy_read_bank = 0;
+  logic [31:0] busy_read_value = '0;
+  int unsigned busy_read_first = 0;
+  string       busy_read_label = "";
+
+  always @(busy_read_done) begin
+    check_mshr_busy(busy_read_bank, busy_read_value, busy_read_first);
+    busy_check_serial = busy_read_serial;
+  end
+
   // RESET SYNCHRONIZERS OF THE FLUSH TAG
   // Both resets reach the tag through two-flop synchronizers clocked by clk. A history of four edges
   // takes in whether both outputs are low, and the tag clears at the edge after four such edges.
@@ -1271,6 +1413,7 @@
         accept_lookup();
       end
     end
+    if (rst_n === 1'b1) stall_model_edge();
 
     // LOOKUP DRIVER
     if (!lk_valid || lk_ready === 1'b1) begin
@@ -1453,6 +1596,8 @@
   task automatic ring_request(input bit write, input logic [15:0] address, input logic [31:0] data, output int status,
                               output logic [31:0] read_data, input int unsigned at_edge = 0);
     int waited;
+    bit busy_request;
+    int unsigned first_edge;
     waited = 0;
     while (ring_open) @(posedge ring_clk);
     if (at_edge == 0) @(negedge ring_clk);
@@ -1463,6 +1608,12 @@
       ring_busy_address = address;
       ring_busy_address_armed = 1'b1;
     end
+    busy_request = !write && address[15:12] >= 4'd2 && address[15:12] <= 4'd5 && address[11:0] == 12'h005;
+    busy_window = busy_request;
+    busy_window_bank = int'(address[15:12]) - 2;
+    busy_low = '1;
+    busy_high = 0;
+    first_edge = clk_edges;
     ring_in_valid = 1'b1;
     ring_in_data = {write ? 2'd1 : 2'd0, 6'd1, address, write ? data : 32'd0};
     ring_open = 1'b1;
@@ -1485,6 +1636,15 @@
     else if (ring_response[31:0] == 32'd1) status = RING_REFUSED;
     else if (ring_response[31:0] == 32'd2) status = RING_BUSY;
     else status = RING_OTHER;
+    if (busy_request && status == RING_OK) begin
+      busy_read_bank = busy_window_bank;
+      busy_read_value = read_data;
+      busy_read_first = first_edge;
+      busy_read_label = busy_read_name;
+      busy_read_serial++;
+      -> busy_read_done;
+    end
+    busy_window = 1'b0;
   endtask
 
   function automatic string status_name(int status);
@@ -1681,6 +1841,13 @@
     set_volume(9, 1'b1, 1'b0, 10'd0, RING_OK);
   endtask
 
+  task automatic check_mshr_busy_read(input int bank, input string when);
+    logic [31:0] value;
+    busy_read_name = $sformatf("bank %0d MSHR_BUSY %s", bank, when);
+    read_register(2 + bank, 5, value);
+    busy_read_name = "";
+  endtask
+
   task automatic check_counters(input string when);
     check_register(1, 12'h400, lookups_total, $sformatf("LOOKUPS %s", when));
     check_register(1, 12'h401, fill_drops, $sformatf("FILL_DROPS %s", when));
@@ -1690,7 +1857,7 @@
       check_register(2 + bank, 2, bank_misses[bank], $sformatf("bank %0d MISSES %s", bank, when));
       check_register(2 + bank, 3, bank_retries[bank], $sformatf("bank %0d RETRIES %s", bank, when));
       check_register(2 + bank, 4, bank_stale[bank], $sformatf("bank %0d STALE %s", bank, when));
-      check_register(2 + bank, 5, 0, $sformatf("bank %0d MSHR_BUSY %s", bank, when));
+      check_mshr_busy_read(bank, when);
     end
     check_register(6, 0, reads_total, $sformatf("READS %s", when));
     check_register(6, 1, answers_total, $sformatf("ANSWERS %s", when));
@@ -4673,6 +4840,164 @@
     check_counters("after the write queue rounds");
   endtask
 
+  // MSHR STALL
+  // One bank's MSHR file is filled while the backend holds its fills, with a few entries held in each other bank,
+  // and the flag is then taken through a write, a ring reset alone, a core reset alone and both resets together.
+  // Every read of MSHR_BUSY also goes through the stall model.
+  logic [46:0] stall_blocks [$];
+
+  task automatic stall_misses(input int bank, input int count, input int first_set);
+    int unsigned target;
+    int waited;
+    target = reads_outstanding_in_bank(bank) + count;
+    for (int item = 0; item < count; item++) begin
+      logic [46:0] address;
+      address = {10'd5, block_at(5, bank, first_set + item)};
+      hold_block[address] = 1'b1;
+      stall_blocks.push_back(address);
+      void'(offer(5, address[36:0], 8'hFF, 3'd0));
+    end
+    waited = 0;
+    while (reads_outstanding_in_bank(bank) < target && waited < 1000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (reads_outstanding_in_bank(bank) != target)
+      fail($sformatf("MSHR stall: bank %0d has %0d READs outstanding, expected %0d", bank, reads_outstanding_in_bank(bank),
+                     target));
+    wait_cycles(20);
+  endtask
+
+  task automatic stall_release(input string what);
+    foreach (stall_blocks[item]) release_block(stall_blocks[item]);
+    stall_blocks.delete();
+    wait_idle(4000, what);
+  endtask
+
+  // The scenario states each value as well, so that it fails if the model could not predict it.
+  task automatic stall_expect(input int bank, input logic [8:0] expected, input string when);
+    logic [31:0] value;
+    int unsigned errors_before;
+    int unsigned either_before;
+    errors_before = errors;
+    either_before = busy_reads_either;
+    busy_read_name = $sformatf("bank %0d MSHR_BUSY %s", bank, when);
+    read_register(2 + bank, 5, value);
+    wait (busy_check_serial == busy_read_serial);
+    busy_read_name = "";
+    if (busy_reads_either != either_before)
+      fail($sformatf("bank %0d MSHR_BUSY %s: the stall model allowed either value of bit 8 (bench fault)", bank, when));
+    if (errors == errors_before && value !== {23'd0, expected})
+      fail($sformatf("bank %0d MSHR_BUSY %s reads 0x%03h, the scenario expects 0x%03h", bank, when, value, expected));
+  endtask
+
+  task automatic stall_expect_all(input int bank, input logic [8:0] expected, input logic [8:0] others, input string when);
+    for (int item = 0; item < 4; item++) stall_expect(item, item == bank ? expected : others, when);
+  endtask
+
+  task automatic run_mshr_stall();
+    logic [31:0] value;
+    logic [8:0]  full;
+    logic [15:0] address;
+    int          stalled;
+    int          second;
+    int          station;
+    int unsigned waiting;
+    configure_volumes();
+    full = 9'h100 | mshr_entries[8:0];
+    stalled = (seed - 1) % 4;
+    second = (stalled + 1 + random_below(3)) % 4;
+    stall_expect_all(stalled, 9'h000, 9'h000, "after both resets together");
+
+    // ONE ENTRY FREE
+    for (int bank = 0; bank < 4; bank++) if (bank != stalled) stall_misses(bank, 3, 40);
+    stall_misses(stalled, mshr_entries - 1, 40);
+    stall_expect_all(stalled, mshr_entries - 1, 9'h003, "with one entry free");
+
+    // EVERY ENTRY IN USE
+    // The last miss fills the file with no lookup behind it, so the count alone sets the flag.
+    stall_misses(stalled, 1, 40 + mshr_entries);
+    stall_expect_all(stalled, full, 9'h003, "with every entry in use");
+    waiting = offer(5, block_at(5, stalled, 70), 8'hFF, 3'd0);
+    wait_cycles(100);
+    if (results.exists(waiting) && results[waiting].first_kind != 3'd7)
+      fail($sformatf("MSHR stall: a read of bank %0d was answered with kind %0d while every entry was in use", stalled,
+                     results[waiting].first_kind));
+    stall_expect(stalled, full, "with a read waiting for an entry");
+
+    // WRITES
+    station = 2 + stalled;
+    address = {station[3:0], 12'h005};
+    ring_expect(1'b1, address, 32'h0000_0000, RING_REFUSED, value);
+    station = 2 + second;
+    address = {station[3:0], 12'h005};
+    ring_expect(1'b1, address, 32'h0000_01FF, RING_REFUSED, value);
+    stall_expect_all(stalled, full, 9'h003, "after writes of 0 and 0x1FF");
+
+    // FILLS RELEASED
+    stall_release("MSHR stall, fills released");
+    expect_kind(waiting, RELEASED, "MSHR stall, read that waited for an entry");
+    stall_expect_all(stalled, 9'h100, 9'h000, "after the fills");
+    check_counters("after the MSHR file was full");
+
+    // OTHER RESOURCES FULL
+    // Admission in the second bank stalls for hit credits and then for waiter entries, with at most one MSHR entry in
+    // use, and its flag must stay clear.
+    begin
+      logic [36:0] block;
+      block = block_at(5, second, 90);
+      void'(offer(5, block, 8'hFF, 3'd0));
+      wait_idle(2000, "MSHR stall, warming a block");
+      hit_force_low = 1'b1;
+      for (int item = 0; item < 3 * HIT_CREDITS; item++) void'(offer(5, block, 8'hFF, 3'd0));
+      wait_cycles(100);
+      stall_expect(second, 9'h000, "with its hit credits spent");
+      hit_force_low = 1'b0;
+      wait_idle(2000, "MSHR stall, hit credits");
+      block = block_at(5, second, 91);
+      hold_block[{10'd5, block}] = 1'b1;
+      for (int item = 0; item < 80; item++) void'(offer(5, block, 8'hFF, 3'd0));
+      wait_cycles(300);
+      stall_expect(second, 9'h001, "with its waiter store full");
+      release_block({10'd5, block});
+      wait_idle(3000, "MSHR stall, waiter store");
+      stall_expect_all(stalled, 9'h100, 9'h000, "after the other resources were full");
+    end
+
+    // RING RESET ALONE, WITH THE FILE FULL AGAIN
+    stall_misses(stalled, mshr_entries, 80);
+    ring_reset_pulse();
+    repeat (4) @(posedge ring_clk);
+    stall_expect_all(stalled, full, 9'h000, "after a ring reset alone");
+
+    // CORE RESET ALONE
+    core_reset_pulse();
+    stall_blocks.delete();
+    hold_block.delete();
+    wait_cycles(60);
+    wait_core_ready();
+    configure_volumes();
+    stall_expect_all(stalled, 9'h000, 9'h000, "after a core reset alone");
+
+    // SET AGAIN AFTER THE CORE RESET
+    stall_misses(stalled, mshr_entries, 100);
+    stall_release("MSHR stall, file full after the core reset");
+    stall_expect_all(stalled, 9'h100, 9'h000, "after the file was full again");
+
+    // BOTH RESETS TOGETHER, WITH ANOTHER BANK'S FILE FULL
+    stall_misses(second, mshr_entries, 120);
+    for (int bank = 0; bank < 4; bank++)
+      stall_expect(bank, bank == second ? full : bank == stalled ? 9'h100 : 9'h000, "before both resets together");
+    both_resets_pulse();
+    stall_blocks.delete();
+    hold_block.delete();
+    wait_cycles(60);
+    wait_core_ready();
+    configure_volumes();
+    stall_expect_all(second, 9'h000, 9'h000, "after both resets together");
+    check_counters("after both resets together");
+  endtask
+
   // BENCH STATE
   // Every variable that a scenario reads or changes starts as at time 0, so that a scenario behaves the same
   // alone and after others.
@@ -4804,6 +5129,11 @@
     fill_drops_slack = 0;
     for (int kind = 0; kind < 6; kind++) kind_count[kind] = 0;
     mshr_entries = 0;
+    stall_model_clear();
+    busy_reads = 0;
+    busy_reads_either = 0;
+    busy_window = 1'b0;
+    busy_read_name = "";
     window_open = 1'b0;
     window_first = 0;
     window_last = 0;
@@ -4839,6 +5169,7 @@
     block_serial = 1;
     label_serial = 1;
     pool.delete();
+    stall_blocks.delete();
     traffic_on = 1'b0;
     traffic_fresh_percent = 5;
     traffic_write_percent = 35;
@@ -4910,6 +5241,7 @@
       "ring_trip": run_ring_trip();
       "waiter_edges": run_waiter_edges();
       "write_queue_depth": run_write_queue_depth();
+      "mshr_stall": run_mshr_stall();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -4953,6 +5285,7 @@
       $display("NOTE %0d lookups: %0d HIT, %0d WRITE, %0d RELEASED, %0d RETRY, %0d BYPASS, %0d ERROR; %0d READs, %0d fill answers",
                sequence_counter, kind_count[0], kind_count[1], kind_count[2], kind_count[3], kind_count[4], kind_count[5],
                reads_total, answers_total);
+      $display("NOTE MSHR_BUSY read %0d times, bit 8 allowed either value in %0d of them", busy_reads, busy_reads_either);
       if (errors != 0) begin
         failed++;
         $display("BENCH FAIL test=%s seed=%0d: %0d errors", test_name, seed, errors);
