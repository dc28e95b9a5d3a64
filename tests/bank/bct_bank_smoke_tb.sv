// Smoke bench of one tag bank: directed cases, back pressure, a random run and a reset in mid-traffic.
module bct_bank_smoke_tb #(
  parameter ENTRIES = 16
);

  localparam KIND_HIT      = 3'd0;
  localparam KIND_WRITE    = 3'd1;
  localparam KIND_RELEASED = 3'd2;
  localparam KIND_RETRY    = 3'd3;
  localparam KIND_BYPASS   = 3'd4;
  localparam KIND_ERROR    = 3'd5;

  localparam OP_READ  = 3'd0;
  localparam OP_WRITE = 3'd1;

  // CLOCK AND DUT
  logic        clk = 1'b0;
  logic        rst_n;
  logic        lk_valid;
  logic        lk_ready;
  logic [89:0] lk_data;
  logic        fill_valid = 1'b0;
  logic        fill_ready;
  logic [59:0] fill_data = '0;
  logic        hit_valid;
  logic [77:0] hit_data;
  logic        hit_credit = 1'b0;
  logic        miss_valid;
  logic [60:0] miss_data;
  logic        miss_credit = 1'b0;
  logic        miss_done_valid = 1'b0;
  logic [4:0]  miss_done_id = '0;
  logic        cfg_in_valid;
  logic [49:0] cfg_in_data;
  logic        cfg_out_valid;
  logic [49:0] cfg_out_data;
  logic [3:0]  scan_out;

  always #5 clk = ~clk;

  bct_bank #(
    .MSHR_ENTRIES (ENTRIES)
  ) u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lk_valid        (lk_valid),
    .lk_ready        (lk_ready),
    .lk_data         (lk_data),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .hit_valid       (hit_valid),
    .hit_data        (hit_data),
    .hit_credit      (hit_credit),
    .miss_valid      (miss_valid),
    .miss_data       (miss_data),
    .miss_credit     (miss_credit),
    .miss_done_valid (miss_done_valid),
    .miss_done_id    (miss_done_id),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_data     (cfg_in_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_data    (cfg_out_data),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out)
  );

  // The bench acts 1 ns after each rising edge: it reads what the edge loaded and drives what the
  // next edge samples, so no bench process races the design.
  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // The ingress sends on its registered copy of lk_ready, as the bank expects.
  logic ready_seen = 1'b0;
  always @(posedge clk) ready_seen <= lk_ready;

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("FAIL at cycle %0d: %s", cycle, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endtask

  // ENVIRONMENT STATE
  logic [77:0] descriptors[$];
  int          descriptor_cycles[$];
  int          hit_pending = 0;
  int          hit_outstanding = 0;
  bit          hold_hits = 0;
  int          hit_due[$];
  bit          slot_checks = 0;
  int          unaccepted_writes[$];   // cycle a write descriptor was sent, or -1
  int          allocate_cycle[32];

  logic [59:0] reads[$];
  logic [60:0] answers[$];
  logic [59:0] fill_queue[$];
  int          fill_due[$];
  int          done_due[$];
  logic [4:0]  done_ids[$];
  bit          auto_fill = 0;
  bit          auto_done = 0;
  int          fill_delay = 6;
  int          done_delay = 4;
  bit          hold_misses = 0;
  int          miss_pending = 0;
  int          miss_due[$];
  int          read_count = 0;
  int          answer_count = 0;
  bit          fill_taken = 0;
  bit          trace = 0;
  int          match_count;

  logic [22:0] slot_owner [int];
  logic [11:0] allocations[$];         // {allocated, set, way} of the last four MSHR stage cycles
  int          freed_taken = 0;
  logic [22:0] entry_address [int];

  task automatic check_descriptor_slot(input logic [77:0] d);
    int slot;
    slot = int'(d[49:39]);
    if (d[77:75] == KIND_WRITE) begin
      slot_owner[slot] = d[22:0];
    end else if (d[77:75] == KIND_HIT || d[77:75] == KIND_RELEASED) begin
      check(slot_owner.exists(slot) && slot_owner[slot] == d[22:0],
            $sformatf("random: %s of tag %0d names slot %0d that does not hold its block",
                      d[77:75] == KIND_HIT ? "HIT" : "RELEASED", d[71:50], slot));
      check((d[38:31] & ~d[30:23]) == 8'd0 || d[77:75] == KIND_RELEASED, "random: HIT of sectors that are not valid");
    end
  endtask

  // ENVIRONMENT
  // Egress: hit credits come back three cycles after a descriptor unless hold_hits is set, and
  // miss credits two cycles after a message unless hold_misses is set. Backend: READs are recorded
  // and, with auto_fill, completed after about fill_delay cycles; fill answers are recorded and,
  // with auto_done, followed by miss_done. Fills and miss_done pulses come from their queues.
  task automatic clear_environment();
    descriptors.delete();
    descriptor_cycles.delete();
    reads.delete();
    answers.delete();
    hit_due.delete();
    miss_due.delete();
    fill_queue.delete();
    fill_due.delete();
    done_ids.delete();
    done_due.delete();
    hit_pending = 0;
    miss_pending = 0;
    hit_outstanding = 0;
    unaccepted_writes.delete();
    allocations.delete();
    fill_valid = 1'b0;
    fill_taken = 1'b0;
    miss_done_valid = 1'b0;
    hit_credit = 1'b0;
    miss_credit = 1'b0;
  endtask

  task automatic step_environment();
    // INTERNAL INVARIANTS
    // The bank registers its reset once more, so they start a cycle after rst_n.
    if (u_dut.reset_n) begin
      if (u_dut.descriptor_valid && u_dut.released_valid) fail("descriptor and released waiter in one cycle");
      if (u_dut.push && u_dut.u_write_queue.valid[7] && !u_dut.queue_drain) fail("tag write queue overflow");
      if (u_dut.allocate && (&u_dut.u_mshr.busy)) fail("allocation with every MSHR entry busy");
      if (u_dut.waiter_take >= 2'd1 && !u_dut.u_waiter.spare_first_valid) fail("waiter taken without a spare");
      if (u_dut.waiter_take == 2'd2 && !u_dut.u_waiter.spare_second_valid) fail("second waiter taken without a spare");
      if (u_dut.release_issue && u_dut.u_waiter.free_map[u_dut.release_address])
        fail("release reads a free waiter entry");
      if (u_dut.u_credits.mshr_count > ENTRIES || u_dut.u_credits.waiter_count > 64
          || u_dut.u_credits.queue_count > 8 || u_dut.u_credits.hit_count > 8)
        fail("reservation counter out of range");
      match_count = 0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (u_dut.u_mshr.busy[entry] && u_dut.u_mshr.address[entry] == u_dut.stage_data[89:43]) match_count++;
      end
      if (u_dut.stage_valid && match_count > 1) fail("lookup matches two MSHR entries");
      if (u_dut.stage_valid && u_dut.stage_data[0] && u_dut.match_hit
          && !(u_dut.u_mshr_stage.hit && u_dut.u_mshr_stage.hit_way == u_dut.match_way))
        fail("tag view disagrees with the MSHR file for a filling block");

      // No victim is a way allocated by a lookup that entered the bank one to four cycles earlier.
      if (u_dut.stage_valid && !u_dut.u_mshr_stage.hit
          && (u_dut.u_mshr_stage.read_allocate || u_dut.u_mshr_stage.write_allocate)) begin
        foreach (allocations[index]) begin
          if (allocations[index] == {1'b1, u_dut.stage_data[42:35], u_dut.allocate_way})
            fail($sformatf("victim way %0d of set %0d was allocated %0d cycles before", u_dut.allocate_way,
                           u_dut.stage_data[42:35], allocations.size() - index));
        end
      end
      if (u_dut.stage_valid && u_dut.u_mshr_stage.take_freed) freed_taken++;
      allocations.push_back({u_dut.stage_valid && (u_dut.u_mshr_stage.read_allocate
                                                   || u_dut.u_mshr_stage.write_allocate),
                             u_dut.stage_data[42:35], u_dut.allocate_way});
      if (allocations.size() > 4) void'(allocations.pop_front());
    end

    // DESCRIPTORS
    if (hit_valid) begin
      descriptors.push_back(hit_data);
      descriptor_cycles.push_back(cycle + 1);
      if (slot_checks) check_descriptor_slot(hit_data);
    end

    // BACKEND MESSAGES
    if (miss_valid) begin
      if (!miss_data[60]) begin
        read_count++;
        // A write descriptor is older than the READ's allocation when it left the MSHR stage
        // before the allocation did, two cycles ahead of hit_valid.
        foreach (unaccepted_writes[index]) begin
          if (unaccepted_writes[index] >= 0
              && unaccepted_writes[index] - 2 < allocate_cycle[int'(miss_data[12:8])]) begin
            fail("READ sent before an older write descriptor was accepted");
            break;
          end
        end
        reads.push_back({miss_data[12:8], miss_data[59:13], miss_data[7:0]});
        entry_address[int'(miss_data[12:8])] = {miss_data[59:50], miss_data[25:13]};
        if (auto_fill) begin
          fill_queue.push_back({miss_data[12:8], miss_data[59:13], miss_data[7:0]});
          fill_due.push_back(cycle + fill_delay + int'($urandom % 4));
        end
      end else begin
        answer_count++;
        check(hit_outstanding == 0 && !hit_valid, "fill answer sent while descriptors were outstanding");
        check(miss_data[59:24] == 36'd0, "fill answer upper bits not zero");
        answers.push_back(miss_data);
        slot_owner[int'(miss_data[23:13])] = entry_address[int'(miss_data[12:8])];
        if (auto_done) begin
          done_ids.push_back(miss_data[12:8]);
          done_due.push_back(cycle + done_delay + int'($urandom % 4));
        end
      end
    end

    if (u_dut.allocate) allocate_cycle[int'(u_dut.u_mshr.free_entry)] = cycle;

    // CREDITS
    if (hit_valid) begin
      hit_outstanding++;
      hit_due.push_back(cycle + 3);
      unaccepted_writes.push_back((hit_data[74:72] == OP_WRITE
                                   && (hit_data[77:75] == KIND_WRITE || hit_data[77:75] == KIND_BYPASS)) ? cycle : -1);
    end
    while (hit_due.size() > 0 && hit_due[0] <= cycle) begin
      void'(hit_due.pop_front());
      hit_pending++;
    end
    hit_credit = !hold_hits && hit_pending > 0;
    if (hit_credit) begin
      hit_pending--;
      hit_outstanding--;
      void'(unaccepted_writes.pop_front());
    end
    if (miss_valid) miss_due.push_back(cycle + 2);
    while (miss_due.size() > 0 && miss_due[0] <= cycle) begin
      void'(miss_due.pop_front());
      miss_pending++;
    end
    miss_credit = !hold_misses && miss_pending > 0;
    if (miss_credit) miss_pending--;

    // FILLS AND MISS_DONE
    if (fill_taken) fill_valid = 1'b0;
    if (!fill_valid && fill_queue.size() > 0 && fill_due[0] <= cycle) begin
      fill_valid = 1'b1;
      fill_data = fill_queue.pop_front();
      void'(fill_due.pop_front());
    end
    fill_taken = fill_valid && fill_ready;
    miss_done_valid = 1'b0;
    if (done_ids.size() > 0 && done_due[0] <= cycle) begin
      miss_done_valid = 1'b1;
      miss_done_id = done_ids.pop_front();
      void'(done_due.pop_front());
    end

    // PIPELINE TRACE
    if (trace && u_dut.u_tag_pipe.compare_valid) begin
      $display("%0d: compare set %0d fwd %b words filling %b%b%b victim %0d last %b/%0d/%0d push %b q %b", cycle,
               u_dut.u_tag_pipe.lookup_set, u_dut.forward_hit, u_dut.u_tag_pipe.compare_words[2*46+45],
               u_dut.u_tag_pipe.compare_words[1*46+45], u_dut.u_tag_pipe.compare_words[45],
               u_dut.u_tag_pipe.victim, u_dut.last_push, u_dut.last_set, u_dut.last_way, u_dut.push,
               u_dut.u_write_queue.valid);
    end
    if (trace) begin
      $display("%0d: lk %b/%b in %b read %b compare %b mshr %b out %b hit %b miss %b tag %0d", cycle, lk_valid,
               lk_ready, u_dut.input_valid, u_dut.u_tag_pipe.read_valid, u_dut.u_tag_pipe.compare_valid,
               u_dut.stage_valid, u_dut.descriptor_valid, hit_valid, miss_valid, u_dut.input_data[23:2]);
    end
  endtask

  // The egress and the backend are in reset with the bank, so they take nothing from it then.
  always @(posedge clk) begin
    #1;
    if (!rst_n) begin
      clear_environment();
    end else begin
      step_environment();
    end
  end

  // LOOKUP FUNCTIONS AND TASKS
  function automatic logic [89:0] lookup(input logic [9:0] volume, input logic [36:0] block,
                                         input logic [7:0] set, input logic [7:0] sectors,
                                         input logic [2:0] opcode, input logic [21:0] tag,
                                         input logic around = 1'b0, input logic enabled = 1'b1);
    return {volume, block, set, sectors, opcode, tag, around, enabled};
  endfunction

  int last_handshake;

  task automatic send(input logic [89:0] data);
    lk_data = data;
    while (!ready_seen) tick();
    lk_valid = 1'b1;
    tick();
    last_handshake = cycle;
    lk_valid = 1'b0;
  endtask

  task automatic send_burst(input logic [89:0] burst[$]);
    foreach (burst[index]) begin
      lk_data = burst[index];
      lk_valid = 1'b0;
      while (!ready_seen) tick();
      lk_valid = 1'b1;
      tick();
    end
    lk_valid = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  task automatic fill(input logic [4:0] entry, input logic [46:0] address, input logic [7:0] sectors);
    fill_queue.push_back({entry, address, sectors});
    fill_due.push_back(cycle);
    do tick(); while (fill_queue.size() > 0 || fill_valid);
  endtask

  task automatic done(input logic [4:0] entry);
    done_ids.push_back(entry);
    done_due.push_back(cycle);
    do tick(); while (done_ids.size() > 0 || miss_done_valid);
  endtask

  task automatic next_descriptor(output logic [77:0] descriptor, output int at_cycle);
    int waited = 0;
    while (descriptors.size() == 0 && waited < 300) begin
      tick();
      waited++;
    end
    if (descriptors.size() == 0) begin
      fail("no descriptor within 300 cycles");
      descriptor = '0;
      at_cycle = 0;
    end else begin
      descriptor = descriptors.pop_front();
      at_cycle = descriptor_cycles.pop_front();
    end
  endtask

  task automatic expect_descriptor(input logic [2:0] kind, input logic [21:0] tag,
                                   input logic [7:0] set, input int way,
                                   input logic [7:0] sectors, input logic [7:0] valid,
                                   input string name);
    logic [77:0] descriptor;
    int at_cycle;
    next_descriptor(descriptor, at_cycle);
    check(descriptor[77:75] == kind, $sformatf("%s: kind %0d, expected %0d", name, descriptor[77:75], kind));
    check(descriptor[71:50] == tag, $sformatf("%s: tag %0d, expected %0d", name, descriptor[71:50], tag));
    check(descriptor[49:42] == set, $sformatf("%s: set %0d, expected %0d", name, descriptor[49:42], set));
    if (way >= 0) begin
      check(descriptor[41:39] == way, $sformatf("%s: way %0d, expected %0d", name, descriptor[41:39], way));
    end
    check(descriptor[38:31] == sectors, $sformatf("%s: sectors %h, expected %h", name, descriptor[38:31], sectors));
    check(descriptor[30:23] == valid, $sformatf("%s: valid %h, expected %h", name, descriptor[30:23], valid));
  endtask

  task automatic expect_quiet(input int count, input string name);
    wait_cycles(count);
    check(descriptors.size() == 0, $sformatf("%s: unexpected descriptor %h", name,
                                             descriptors.size() > 0 ? descriptors[0] : 78'd0));
  endtask

  task automatic next_read(output logic [59:0] read);
    int waited = 0;
    while (reads.size() == 0 && waited < 300) begin
      tick();
      waited++;
    end
    if (reads.size() == 0) begin
      fail("no READ within 300 cycles");
      read = '0;
    end else begin
      read = reads.pop_front();
    end
  endtask

  task automatic next_answer(output logic [60:0] answer);
    int waited = 0;
    while (answers.size() == 0 && waited < 300) begin
      tick();
      waited++;
    end
    if (answers.size() == 0) begin
      fail("no FILL_ANSWER within 300 cycles");
      answer = '0;
    end else begin
      answer = answers.pop_front();
    end
  endtask

  // CONFIGURATION CHAIN
  task automatic chain(input logic write, input logic [2:0] hops, input logic [11:0] register,
                       input logic [31:0] data, output logic [49:0] response, input logic done_flag = 1'b0);
    int waited = 0;
    cfg_in_valid = 1'b1;
    cfg_in_data = {write, done_flag, 1'b0, hops, register, data};
    tick();
    cfg_in_valid = 1'b0;
    while (!cfg_out_valid && waited < 20) begin
      tick();
      waited++;
    end
    response = cfg_out_data;
    check(cfg_out_valid, "no frame on the chain output");
  endtask

  task automatic read_register(input logic [11:0] register, output logic [31:0] value);
    logic [49:0] response;
    chain(1'b0, 3'd0, register, 32'd0, response);
    check(response[48] && !response[47], $sformatf("register %h read not done or error", register));
    value = response[31:0];
  endtask

  // DIRECTED CASES
  logic [77:0] descriptor;
  logic [59:0] read;
  logic [60:0] answer;
  logic [31:0] value;
  logic [49:0] response;
  int          at_cycle;
  int          entry;

  task automatic case_miss_fill_hit();
    logic [46:0] address;
    address = {10'd3, 37'h1234};
    send(lookup(10'd3, 37'h1234, 8'd5, 8'h01, OP_READ, 22'd100));
    next_read(read);
    check(read[54:8] == address && read[7:0] == 8'hff, "miss: READ address or sectors");
    entry = read[59:55];
    expect_quiet(20, "miss");
    fill(entry[4:0], address, 8'hff);
    next_answer(answer);
    check(answer[12:8] == entry[4:0] && answer[7:0] == 8'hff && answer[23:16] == 8'd5 && answer[15:13] == 3'd0,
          "miss: FILL_ANSWER fields");
    expect_quiet(10, "answer before miss_done");
    done(entry[4:0]);
    expect_descriptor(KIND_RELEASED, 22'd100, 8'd5, 0, 8'hff, 8'hff, "miss: released read");
    wait_cycles(5);
    send(lookup(10'd3, 37'h1234, 8'd5, 8'h01, OP_READ, 22'd101));
    expect_descriptor(KIND_HIT, 22'd101, 8'd5, 0, 8'h01, 8'hff, "miss: later hit");
  endtask

  task automatic case_latency();
    send(lookup(10'd3, 37'h1234, 8'd5, 8'h80, OP_READ, 22'd102));
    next_descriptor(descriptor, at_cycle);
    check(descriptor[77:75] == KIND_HIT, "latency: hit expected");
    // The input register captures at the handshake edge; the egress samples hit_valid six edges later.
    check(at_cycle - last_handshake == 6, $sformatf("latency: %0d edges from handshake to sample",
                                                    at_cycle - last_handshake));
    $display("bank hit latency: %0d edges from the bank handshake to the egress sample", at_cycle - last_handshake);
  endtask

  task automatic case_write_while_filling();
    logic [46:0] address;
    address = {10'd4, 37'h2000};
    send(lookup(10'd4, 37'h2000, 8'd9, 8'h10, OP_READ, 22'd200));
    next_read(read);
    entry = read[59:55];
    send(lookup(10'd4, 37'h2000, 8'd9, 8'h03, OP_WRITE, 22'd201));
    expect_descriptor(KIND_WRITE, 22'd201, 8'd9, 0, 8'h03, 8'h03, "skip: write while filling");
    fill(entry[4:0], address, 8'hff);
    next_answer(answer);
    check(answer[7:0] == 8'hfc, $sformatf("skip: copy mask %h, expected fc", answer[7:0]));
    send(lookup(10'd4, 37'h2000, 8'd9, 8'h04, OP_WRITE, 22'd202));
    expect_descriptor(KIND_RETRY, 22'd202, 8'd9, 0, 8'h04, 8'h00, "skip: write after the answer");
    send(lookup(10'd4, 37'h2000, 8'd9, 8'h01, OP_READ, 22'd203));
    expect_quiet(10, "skip: read appended");
    done(entry[4:0]);
    expect_descriptor(KIND_RELEASED, 22'd200, 8'd9, 0, 8'hfc, 8'hff, "skip: first waiter");
    expect_descriptor(KIND_RELEASED, 22'd203, 8'd9, 0, 8'hfc, 8'hff, "skip: appended waiter");
    send(lookup(10'd4, 37'h2000, 8'd9, 8'h04, OP_WRITE, 22'd204));
    expect_descriptor(KIND_WRITE, 22'd204, 8'd9, 0, 8'h04, 8'hff, "skip: write after release");
  endtask

  task automatic case_merge();
    logic [89:0] burst[$];
    logic [59:0] first;
    logic [59:0] second;
    int reads_before;
    reads_before = read_count;
    for (int index = 0; index < 8; index++) begin
      burst.push_back(lookup(10'd5, 37'h3000, 8'd20, 8'h01 << index, OP_READ, 22'd300 + index));
    end
    burst.push_back(lookup(10'd5, 37'h3400, 8'd20, 8'h01, OP_READ, 22'd308));
    send_burst(burst);
    next_read(first);
    next_read(second);
    expect_quiet(20, "merge: no descriptor before the fills");
    check(read_count - reads_before == 2, $sformatf("merge: %0d READs, expected 2", read_count - reads_before));
    check(first[54:8] == {10'd5, 37'h3000} && second[54:8] == {10'd5, 37'h3400}, "merge: READ order");
    fill(first[59:55], first[54:8], first[7:0]);
    fill(second[59:55], second[54:8], second[7:0]);
    next_answer(answer);
    check(answer[15:13] == 3'd0, "merge: first block in way 0");
    next_answer(answer);
    check(answer[15:13] == 3'd1, "merge: second block in way 1");
    done(first[59:55]);
    for (int index = 0; index < 8; index++) begin
      expect_descriptor(KIND_RELEASED, 22'd300 + index, 8'd20, 0, 8'hff, 8'hff, "merge: waiter order");
    end
    done(second[59:55]);
    expect_descriptor(KIND_RELEASED, 22'd308, 8'd20, 1, 8'hff, 8'hff, "merge: other block");
  endtask

  task automatic case_stale_fill();
    logic [46:0] address;
    logic [31:0] stale_before;
    read_register(12'h004, stale_before);
    fill(5'd7, {10'd9, 37'h77}, 8'hff);
    address = {10'd6, 37'h4000};
    send(lookup(10'd6, 37'h4000, 8'd33, 8'h01, OP_READ, 22'd400));
    next_read(read);
    entry = read[59:55];
    fill(entry[4:0], address ^ 47'd1, 8'hff);
    fill(entry[4:0], address, 8'h0f);
    expect_quiet(15, "stale: nothing released");
    check(answers.size() == 0, "stale: dropped fills formed an answer");
    fill(entry[4:0], address, 8'hff);
    next_answer(answer);
    fill(entry[4:0], address, 8'hff);
    done(entry[4:0]);
    expect_descriptor(KIND_RELEASED, 22'd400, 8'd33, 0, 8'hff, 8'hff, "stale: released after the good fill");
    wait_cycles(4);
    read_register(12'h004, value);
    check(value - stale_before == 4, $sformatf("stale: STALE counted %0d, expected 4", value - stale_before));
  endtask

  task automatic case_other_outcomes();
    send(lookup(10'd7, 37'h5000, 8'd30, 8'h01, OP_READ, 22'd500, 1'b0, 1'b0));
    expect_descriptor(KIND_BYPASS, 22'd500, 8'd30, 0, 8'h01, 8'h00, "disabled volume");
    send(lookup(10'd7, 37'h5000, 8'd30, 8'h01, 3'd5, 22'd501));
    expect_descriptor(KIND_ERROR, 22'd501, 8'd30, 0, 8'h01, 8'h00, "reserved opcode");
    send(lookup(10'd7, 37'h5000, 8'd30, 8'h01, OP_WRITE, 22'd502, 1'b1));
    expect_descriptor(KIND_BYPASS, 22'd502, 8'd30, 0, 8'h01, 8'h00, "write-around miss");
    send(lookup(10'd7, 37'h5000, 8'd30, 8'h0f, OP_WRITE, 22'd503));
    expect_descriptor(KIND_WRITE, 22'd503, 8'd30, 0, 8'h0f, 8'h0f, "write-allocate miss");
    send(lookup(10'd7, 37'h5000, 8'd30, 8'h03, OP_READ, 22'd504));
    expect_descriptor(KIND_HIT, 22'd504, 8'd30, 0, 8'h03, 8'h0f, "read of written sectors");
    send(lookup(10'd7, 37'h5000, 8'd30, 8'h30, OP_READ, 22'd505));
    next_read(read);
    check(read[7:0] == 8'hf0, $sformatf("partial: READ sectors %h, expected f0", read[7:0]));
    fill(read[59:55], read[54:8], read[7:0]);
    next_answer(answer);
    check(answer[7:0] == 8'hf0 && answer[15:13] == 3'd0, "partial: answer copy and way");
    done(read[59:55]);
    expect_descriptor(KIND_RELEASED, 22'd505, 8'd30, 0, 8'hf0, 8'hff, "partial: released");
  endtask

  task automatic case_all_ways_filling();
    logic [89:0] burst[$];
    logic [59:0] pending[$];
    for (int index = 0; index < 8; index++) begin
      burst.push_back(lookup(10'd8, 37'h6000 + (37'(index) << 10), 8'd40, 8'h01, OP_READ, 22'd600 + index));
    end
    burst.push_back(lookup(10'd8, 37'h1_0000, 8'd40, 8'h01, OP_READ, 22'd608));
    burst.push_back(lookup(10'd8, 37'h1_0400, 8'd40, 8'h01, OP_WRITE, 22'd609));
    send_burst(burst);
    expect_descriptor(KIND_RETRY, 22'd608, 8'd40, 0, 8'h01, 8'h00, "all ways filling: read");
    expect_descriptor(KIND_RETRY, 22'd609, 8'd40, 0, 8'h01, 8'h00, "all ways filling: write");
    for (int index = 0; index < 8; index++) begin
      next_read(read);
      pending.push_back(read);
    end
    foreach (pending[index]) begin
      fill(pending[index][59:55], pending[index][54:8], pending[index][7:0]);
    end
    for (int index = 0; index < 8; index++) begin
      next_answer(answer);
      done(answer[12:8]);
      next_descriptor(descriptor, at_cycle);
      check(descriptor[77:75] == KIND_RELEASED && descriptor[71:50] == 22'd600 + answer[15:13],
            "all ways filling: released waiter names its way");
    end
  endtask

  // WAYS ALLOCATED JUST AHEAD
  // Eight write-allocates fill ways 0 to 7 of a set and reads in way order point its tree at way 0. A write W of a
  // new block then takes way 0, and a read miss M follows it by gap cycles. Until W's mark reaches the tree read,
  // that is for gaps up to four, M must take way 1, the tree's choice with way 0 left out. From gap five on M reads
  // the marked tree and takes way 4.
  task automatic case_recent_allocation(input int gap);
    logic [7:0] set;
    int         written;
    set = 8'(140 + gap);
    for (int index = 0; index < 8; index++) begin
      send(lookup(10'd14, 37'h9000 + (37'(index) << 10), set, 8'hff, OP_WRITE, 22'(900 + index)));
      expect_descriptor(KIND_WRITE, 22'(900 + index), set, index, 8'hff, 8'hff, "recent: filling write");
    end
    for (int index = 0; index < 8; index++) begin
      send(lookup(10'd14, 37'h9000 + (37'(index) << 10), set, 8'h01, OP_READ, 22'(910 + index)));
      expect_descriptor(KIND_HIT, 22'(910 + index), set, index, 8'h01, 8'hff, "recent: marking read");
    end
    wait_cycles(5);
    send(lookup(10'd14, 37'h9000 + (37'd8 << 10), set, 8'hff, OP_WRITE, 22'd920));
    written = last_handshake;
    wait_cycles(gap - 1);
    send(lookup(10'd14, 37'h9000 + (37'd9 << 10), set, 8'hff, OP_READ, 22'd921));
    check(last_handshake - written == gap, $sformatf("recent: read %0d cycles after the write, expected %0d",
                                                     last_handshake - written, gap));
    expect_descriptor(KIND_WRITE, 22'd920, set, 0, 8'hff, 8'hff, "recent: write-allocate");
    next_read(read);
    fill(read[59:55], read[54:8], read[7:0]);
    next_answer(answer);
    check(answer[15:13] == ((gap < 5) ? 3'd1 : 3'd4),
          $sformatf("recent: read %0d cycles behind the write took way %0d, expected %0d", gap, answer[15:13],
                    (gap < 5) ? 1 : 4));
    done(answer[12:8]);
    expect_descriptor(KIND_RELEASED, 22'd921, set, -1, 8'hff, 8'hff, "recent: released read");
  endtask

  // NO USABLE WAY
  // Four reads hold ways 0 to 3 filling, and four write-allocates back to back take ways 4 to 7. A read miss right
  // behind them finds every way filling or allocated in the four cycles before it and gets RETRY. A write-allocate
  // one cycle later reads a tree that holds the first write's mark, so it takes way 4. The busy entries, the writes
  // in flight and the read need nine MSHR entries.
  task automatic case_retry_window();
    logic [89:0] burst[$];
    logic [59:0] pending[$];
    for (int index = 0; index < 4; index++) begin
      send(lookup(10'd15, 37'hA000 + (37'(index) << 10), 8'd150, 8'hff, OP_READ, 22'(930 + index)));
      next_read(read);
      pending.push_back(read);
    end
    for (int index = 4; index < 8; index++) begin
      burst.push_back(lookup(10'd15, 37'hA000 + (37'(index) << 10), 8'd150, 8'hff, OP_WRITE, 22'(930 + index)));
    end
    burst.push_back(lookup(10'd15, 37'hA000 + (37'd8 << 10), 8'd150, 8'hff, OP_READ, 22'd938));
    burst.push_back(lookup(10'd15, 37'hA000 + (37'd9 << 10), 8'd150, 8'h0f, OP_WRITE, 22'd939));
    send_burst(burst);
    for (int index = 4; index < 8; index++) begin
      expect_descriptor(KIND_WRITE, 22'(930 + index), 8'd150, index, 8'hff, 8'hff, "window retry: write-allocate");
    end
    expect_descriptor(KIND_RETRY, 22'd938, 8'd150, 0, 8'hff, 8'h00, "window retry: read miss");
    expect_descriptor(KIND_WRITE, 22'd939, 8'd150, 4, 8'h0f, 8'h0f, "window retry: write-allocate after the window");
    foreach (pending[index]) begin
      fill(pending[index][59:55], pending[index][54:8], pending[index][7:0]);
      next_answer(answer);
      done(answer[12:8]);
      expect_descriptor(KIND_RELEASED, 22'(930 + index), 8'd150, index, 8'hff, 8'hff, "window retry: released");
    end
  endtask

  // FREED WAY TAKEN OVER
  // Five reads hold ways 0 to 4 filling and three write-allocates back to back take ways 5 to 7. The first read's
  // miss_done arrives while the writes keep the MSHR stage busy, so its only waiter is released, and its entry freed,
  // in the idle cycle after them. A write-allocate miss entering the bank in that cycle's compare finds no usable
  // way and takes the freed way 0. Here too the lookups need nine MSHR entries.
  task automatic case_freed_way();
    logic [89:0] burst[$];
    logic [59:0] pending[$];
    int          taken_before;
    taken_before = freed_taken;
    for (int index = 0; index < 5; index++) begin
      send(lookup(10'd16, 37'hB000 + (37'(index) << 10), 8'd160, 8'hff, OP_READ, 22'(940 + index)));
      next_read(read);
      pending.push_back(read);
    end
    fill(pending[0][59:55], pending[0][54:8], pending[0][7:0]);
    next_answer(answer);
    for (int index = 5; index < 8; index++) begin
      burst.push_back(lookup(10'd16, 37'hB000 + (37'(index) << 10), 8'd160, 8'hff, OP_WRITE, 22'(940 + index)));
    end
    wait_cycles(5);
    done_ids.push_back(answer[12:8]);
    done_due.push_back(cycle + 3);
    send_burst(burst);
    wait_cycles(1);
    send(lookup(10'd16, 37'hB000 + (37'd8 << 10), 8'd160, 8'h0f, OP_WRITE, 22'd948));
    for (int index = 5; index < 8; index++) begin
      expect_descriptor(KIND_WRITE, 22'(940 + index), 8'd160, index, 8'hff, 8'hff, "freed way: write-allocate");
    end
    expect_descriptor(KIND_RELEASED, 22'd940, 8'd160, 0, 8'hff, 8'hff, "freed way: released");
    expect_descriptor(KIND_WRITE, 22'd948, 8'd160, 0, 8'h0f, 8'h0f, "freed way: write takes the freed way");
    check(freed_taken == taken_before + 1, "freed way: the MSHR stage did not take over the freed way");
    for (int index = 1; index < 5; index++) begin
      fill(pending[index][59:55], pending[index][54:8], pending[index][7:0]);
      next_answer(answer);
      done(answer[12:8]);
      expect_descriptor(KIND_RELEASED, 22'(940 + index), 8'd160, index, 8'hff, 8'hff, "freed way: released");
    end
  endtask

  task automatic case_chain();
    chain(1'b0, 3'd0, 12'h006, 32'd0, response);
    check(response[48] && !response[47] && response[31:0] == ENTRIES, "chain: MSHR_SIZE");
    chain(1'b1, 3'd0, 12'h001, 32'd5, response);
    check(response[48] && !response[47], "chain: HITS write");
    read_register(12'h001, value);
    check(value == 32'd5, "chain: HITS holds the written value");
    chain(1'b1, 3'd0, 12'h005, 32'd1, response);
    check(response[48] && response[47], "chain: write to MSHR_BUSY refused");
    chain(1'b0, 3'd0, 12'h007, 32'd0, response);
    check(response[48] && response[47], "chain: unknown register refused");
    chain(1'b0, 3'd2, 12'h000, 32'd0, response);
    check(!response[48] && response[46:44] == 3'd1, "chain: frame for a later station passes with hop count less one");
    chain(1'b0, 3'd0, 12'h000, 32'hdeadbeef, response, 1'b1);
    check(response == {1'b0, 1'b1, 1'b0, 3'd0, 12'h000, 32'hdeadbeef}, "chain: done frame passes unchanged");
  endtask

  // BACK PRESSURE
  // One miss more than there are MSHR entries, with fills held: the last waits at the input, and
  // nothing is dropped or retried. Then hit credits are held: the bank stops after eight descriptors and resumes.
  task automatic case_mshr_full();
    logic [89:0] item;
    logic [59:0] pending[$];
    fork
      for (int index = 0; index <= ENTRIES; index++) begin
        item = lookup(10'd13, 37'h8000 + (37'(index) << 10), 8'(100 + index), 8'h01, OP_READ, 22'(800 + index));
        send(item);
      end
    join_none
    wait_cycles(60);
    check(reads.size() == ENTRIES, $sformatf("full: %0d READs with %0d entries", reads.size(), ENTRIES));
    check(descriptors.size() == 0, "full: descriptor while every entry is busy");
    for (int index = 0; index < ENTRIES; index++) begin
      pending.push_back(reads.pop_front());
    end
    foreach (pending[index]) begin
      fill(pending[index][59:55], pending[index][54:8], pending[index][7:0]);
    end
    for (int index = 0; index < ENTRIES; index++) begin
      next_answer(answer);
      done(answer[12:8]);
    end
    wait fork;
    for (int index = 0; index < ENTRIES; index++) begin
      expect_descriptor(KIND_RELEASED, 22'(800 + index), 8'(100 + index), 0, 8'hff, 8'hff, "full: released");
    end
    next_read(read);
    check(read[54:8] == {10'd13, 37'h8000 + (37'(ENTRIES) << 10)}, "full: the held miss goes out last");
    fill(read[59:55], read[54:8], read[7:0]);
    next_answer(answer);
    done(answer[12:8]);
    expect_descriptor(KIND_RELEASED, 22'(800 + ENTRIES), 8'(100 + ENTRIES), 0, 8'hff, 8'hff, "full: held miss released");

    wait_cycles(10);
    hold_hits = 1;
    fork
      for (int index = 0; index < 9; index++) begin
        send(lookup(10'd13, 37'h8000 + (37'(index) << 10), 8'(100 + index), 8'h01, OP_READ, 22'(850 + index)));
      end
    join_none
    wait_cycles(50);
    check(descriptors.size() == 8, $sformatf("credits: %0d descriptors with 8 credits held", descriptors.size()));
    hold_hits = 0;
    wait fork;
    for (int index = 0; index < 9; index++) begin
      expect_descriptor(KIND_HIT, 22'(850 + index), 8'(100 + index), 0, 8'h01, 8'hff, "credits: hits in order");
    end
  endtask

  // RANDOM RUN
  // Blocks of two sets with random reads and writes, automatic fills and held credits. Every
  // lookup must get one descriptor, and a HIT or RELEASED must name the slot that holds its block.
  int          open_tags [int];


  task automatic case_random(input int count);
    logic [89:0] item;
    int block;
    int tag;
    int sent = 0;
    int answered = 0;
    int kinds[8] = '{default: 0};
    int reads_before = read_count;
    auto_fill = 1;
    auto_done = 1;
    slot_checks = 1;
    fork
      begin
        for (int index = 0; index < count; index++) begin
          block = $urandom % 24;
          tag = 1000 + index;
          // Blocks of one set differ in their tag bits, as the salted index guarantees.
          item = lookup(10'd11, (37'(block / 2) << 10) | 37'(block % 2), 8'(60 + block % 2), 8'(1 << ($urandom % 8)),
                        ($urandom % 10 < 7) ? OP_READ : OP_WRITE, 22'(tag));
          open_tags[tag] = 1;
          lk_data = item;
          lk_valid = 1'b0;
          while (!ready_seen) tick();
          lk_valid = 1'b1;
          tick();
          sent++;
          if ($urandom % 3 == 0) begin
            lk_valid = 1'b0;
            wait_cycles($urandom % 3);
          end
        end
        lk_valid = 1'b0;
      end
      begin
        for (int index = 0; index < 40; index++) begin
          wait_cycles(20 + $urandom % 20);
          hold_hits = ($urandom % 4 == 0);
          hold_misses = ($urandom % 4 == 0);
        end
        hold_hits = 0;
        hold_misses = 0;
      end
    join
    hold_hits = 0;
    hold_misses = 0;
    while (open_tags.num() > 0 && answered < 4 * count) begin
      next_descriptor(descriptor, at_cycle);
      if (descriptor == '0) break;
      answered++;
      check(open_tags.exists(int'(descriptor[71:50])), $sformatf("random: descriptor for tag %0d not open", descriptor[71:50]));
      open_tags.delete(int'(descriptor[71:50]));
      kinds[descriptor[77:75]]++;
    end
    check(open_tags.num() == 0, $sformatf("random: %0d lookups without a descriptor", open_tags.num()));
    $display("random: %0d lookups, %0d HIT, %0d WRITE, %0d RELEASED, %0d RETRY, %0d READs", count, kinds[KIND_HIT],
             kinds[KIND_WRITE], kinds[KIND_RELEASED], kinds[KIND_RETRY], read_count - reads_before);
    wait_cycles(50);
    read_register(12'h005, value);
    // Bit 8 is the MSHR stall flag, which the random traffic may set
    check(value[4:0] == 5'd0, $sformatf("random: %0d MSHR entries still busy", value[4:0]));
    check(value[31:9] == 23'd0 && value[7:5] == 3'd0, $sformatf("random: MSHR_BUSY reads 0x%0h", value));
    auto_fill = 0;
    auto_done = 0;
    slot_checks = 0;
  endtask

  // RESET IN MID-TRAFFIC
  // A read is left outstanding across a reset. Its old fill must be dropped after the sweep, and
  // the tags written before the reset must be gone.
  task automatic case_reset();
    logic [59:0] old_read;
    int sweep_start;
    send(lookup(10'd12, 37'h7000, 8'd70, 8'h01, OP_READ, 22'd700));
    next_read(old_read);
    send(lookup(10'd12, 37'h7400, 8'd70, 8'h01, OP_READ, 22'd701));
    rst_n = 1'b0;
    tick();
    for (int index = 0; index < 4; index++) begin
      tick();
      check(!hit_valid && !miss_valid && !lk_ready && !fill_ready, "reset: outputs active in reset");
    end
    rst_n = 1'b1;
    sweep_start = cycle;
    tick();
    while (!lk_ready) begin
      check(!fill_ready && !hit_valid && !miss_valid, "reset: port active during the sweep");
      tick();
    end
    check(cycle - sweep_start >= 256, $sformatf("reset: ready after %0d cycles", cycle - sweep_start));
    fill(old_read[59:55], old_read[54:8], old_read[7:0]);
    wait_cycles(4);
    read_register(12'h004, value);
    check(value == 32'd1, $sformatf("reset: STALE is %0d after the old fill, expected 1", value));
    check(answers.size() == 0, "reset: old fill formed an answer");
    send(lookup(10'd3, 37'h1234, 8'd5, 8'h01, OP_READ, 22'd702));
    next_read(read);
    check(read[54:8] == {10'd3, 37'h1234}, "reset: block cached before the reset still hits");
    fill(read[59:55], read[54:8], read[7:0]);
    next_answer(answer);
    done(answer[12:8]);
    expect_descriptor(KIND_RELEASED, 22'd702, 8'd5, 0, 8'hff, 8'hff, "reset: first miss after the reset");
  endtask

  // SEQUENCE
  int random_lookups;

  initial begin
    trace = $test$plusargs("trace");
    rst_n = 1'b0;
    lk_valid = 1'b0;
    lk_data = '0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    repeat (5) tick();
    rst_n = 1'b1;
    tick();
    check(!lk_ready && !fill_ready, "ready high during the sweep");
    while (!lk_ready) tick();
    $display("sweep finished at cycle %0d", cycle);

    $display("case miss, fill, release, hit");
    case_miss_fill_hit();
    case_latency();
    $display("case write while filling");
    case_write_while_filling();
    $display("case back-to-back reads of one block");
    case_merge();
    $display("case stale fills");
    case_stale_fill();
    $display("case bypass, error, write-allocate and partial fill");
    case_other_outcomes();
    // With eight entries every entry is busy once a set fills, so the retry is never reached.
    if (ENTRIES > 8) begin
      $display("case all ways filling");
      case_all_ways_filling();
    end else begin
      $display("case all ways filling: skipped, it needs more than eight MSHR entries");
    end
    for (int gap = 1; gap <= 5; gap++) begin
      $display("case read miss %0d cycles behind a write-allocate of its set", gap);
      case_recent_allocation(gap);
    end
    if (ENTRIES > 8) begin
      $display("case retry for ways filling or allocated just ahead");
      case_retry_window();
      $display("case freed way taken over");
      case_freed_way();
    end else begin
      $display("case retry and freed way: skipped, they need more than eight MSHR entries");
    end
    $display("case configuration chain");
    case_chain();
    $display("case MSHR file full and hit credits held");
    case_mshr_full();
    if (!$value$plusargs("lookups=%d", random_lookups)) random_lookups = 600;
    $display("case random, %0d lookups", random_lookups);
    case_random(random_lookups);
    $display("case reset in mid-traffic");
    case_reset();

    wait_cycles(20);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("bank smoke bench failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("bank smoke bench timed out");
    $finish;
  end

endmodule
