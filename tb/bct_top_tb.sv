module bct_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // DESCRIPTOR KINDS AND MESSAGE TYPES
  localparam logic [2:0] HIT = 3'd0;
  localparam logic [2:0] WRITE = 3'd1;
  localparam logic [2:0] RELEASED = 3'd2;
  localparam logic [2:0] RETRY = 3'd3;
  localparam logic [2:0] BYPASS = 3'd4;
  localparam logic [2:0] ERROR = 3'd5;

  localparam logic [1:0] BE_READ = 2'b00;
  localparam logic [1:0] BE_FILL_ANSWER = 2'b01;
  localparam logic [1:0] BE_FLUSH = 2'b10;

  localparam logic [1:0] FILL_READ_DONE = 2'b00;
  localparam logic [1:0] FILL_FLUSH_DONE = 2'b01;

  localparam int RING_OK = 0;
  localparam int RING_REFUSED = 1;
  localparam int RING_BUSY = 2;
  localparam int RING_OTHER = 3;
  localparam int RING_TIMEOUT = 4;
  localparam int RING_LOST = 5;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        lk_valid = 1'b0;
  wire         lk_ready;
  logic [79:0] lk_data = '0;
  logic        fill_valid = 1'b0;
  wire         fill_ready;
  logic [63:0] fill_data = '0;
  wire         hit_valid;
  logic        hit_ready = 1'b0;
  wire  [79:0] hit_data;
  wire         be_valid;
  logic        be_ready = 1'b0;
  wire  [63:0] be_data;
  logic        ring_in_valid = 1'b0;
  logic [55:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire  [55:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  bct_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .lk_valid       (lk_valid),
    .lk_ready       (lk_ready),
    .lk_data        (lk_data),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .hit_valid      (hit_valid),
    .hit_ready      (hit_ready),
    .hit_data       (hit_data),
    .be_valid       (be_valid),
    .be_ready       (be_ready),
    .be_data        (be_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string       test_list = "";
  string       test_name = "";
  string       flush_case = "";
  bit          block_tagged = 1'b1;  // cleared by +flush_tag=none for the release 1.2 block
  bit          bound_fault = 1'b0;   // +flush_bound_fault: the backend breaks the bound once
  int unsigned seed = 1;
  real         period_ns = 1.111;
  int unsigned watchdog_cycles = 60000;
  int unsigned errors = 0;
  int unsigned max_errors = 30;
  bit          trace = 1'b0;
  bit          ring_trace = 1'b0;

  // Cycles are counted from the start of the present scenario.
  int unsigned clk_edges = 0;
  int unsigned ring_edges = 0;
  int unsigned clk_edges_before = 0;
  int unsigned ring_edges_before = 0;
  int unsigned cycle;
  int unsigned ring_cycle;
  realtime     scenario_start_ns = 0.0;

  assign cycle = clk_edges - clk_edges_before;
  assign ring_cycle = ring_edges - ring_edges_before;

  // CLOCKS
  // Both clocks stop between the scenarios of a run and start again in the phase that they have at time 0.
  int unsigned clk_high_ps = 556;
  int unsigned clk_low_ps = 555;
  bit          clocks_running = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    clk_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    forever begin
      wait (clocks_running);
      while (clocks_running) begin
        #(clk_low_ps / 1000.0) clk = 1'b1;
        #(clk_high_ps / 1000.0) clk = 1'b0;
      end
    end
  end

  // A scenario can lengthen the next low phase of ring_clk once, to move its edges against clk.
  real         ring_slip_ns = 0.0;

  initial begin
    forever begin
      wait (clocks_running);
      #1.3;
      while (clocks_running) begin
        real low_ns;
        low_ns = 5.0 + ring_slip_ns;
        ring_slip_ns = 0.0;
        #(low_ns) ring_clk = 1'b1;
        #5.0 ring_clk = 1'b0;
      end
    end
  end

  // RANDOM NUMBERS
  // Our own generator gives the same sequence in every simulator.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) return 0;
    return random32() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [7:0] random_sectors();
    logic [7:0] mask;
    if (chance(50)) return 8'hFF;
    mask = random32()[7:0];
    if (mask == 8'h00) mask = 8'h01 << random_below(8);
    return mask;
  endfunction

  // ERRORS
  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR at %0t cycle %0d: %s", $realtime, cycle, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL test=%s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  // VOLUME TABLE MODEL
  typedef struct packed {
    logic       enabled_since;
    logic [9:0] salt;
    logic       write_around;
    logic       enable;
  } volume_t;

  volume_t volumes [1024];

  function automatic logic [9:0] index_of(logic [46:0] address);
    return address[9:0] ^ volumes[address[46:37]].salt;
  endfunction

  // LOOKUP RECORDS
  typedef struct packed {
    logic [9:0]  volume;
    logic [36:0] block;
    logic [7:0]  sectors;
    logic [2:0]  opcode;
    logic [31:0] label;
  } offer_t;

  typedef struct packed {
    logic [46:0] address;
    logic [7:0]  sectors;
    logic [2:0]  opcode;
    logic [21:0] tag;
    logic [9:0]  index;
    logic        enabled;
    logic        write_around;
    logic        must_release;
    logic [5:0]  allowed;
    logic        exact_valid;
    logic        overtaken;
    logic [46:0] overtaken_by;
    logic [31:0] accept_cycle;
    logic [31:0] sequence_number;
    logic [31:0] label;
  } lookup_t;

  typedef struct packed {
    logic [2:0]  first_kind;
    logic [2:0]  kind;
    logic [12:0] slot;
    logic [7:0]  valid;
    logic [31:0] accept_cycle;
    logic [31:0] answer_cycle;
    logic [31:0] accept_hits;
    logic [31:0] attempts;
  } result_t;

  offer_t      offer_queue [$];
  lookup_t     inflight [bit [21:0]];
  lookup_t     orphans [bit [21:0]];
  result_t     results [int unsigned];
  offer_t      presented = '0;
  logic [21:0] presented_tag = '0;
  logic [21:0] next_tag = 22'd1;
  int unsigned sequence_counter = 0;
  int unsigned lk_gap_percent = 0;
  bit          front_pause = 1'b0;

  // BLOCK AND SLOT MODEL
  // A DRAM sector holds a token naming its block, sector and write version, so
  // a stale or foreign copy can never compare equal to the remote data.
  int unsigned remote_version [bit [49:0]];
  logic [12:0] block_slot [bit [46:0]];
  int unsigned filling_until [bit [46:0]];
  int unsigned last_write_accept [bit [46:0]];
  logic [63:0] dram [8192][8];
  logic [46:0] slot_owner [8192];
  bit          slot_owned [8192];
  logic [7:0]  slot_valid [8192];
  int unsigned last_answer_cycle [8192];
  logic [46:0] last_answer_block [8192];
  logic [7:0]  last_answer_mask [8192];
  bit          last_answer_known [8192];

  // BACKEND MODEL
  typedef struct packed {
    logic        busy;
    logic        done_queued;
    logic        done_accepted;
    logic        held;
    logic [46:0] address;
    logic [7:0]  sectors;
    logic [31:0] accept_cycle;
    logic [31:0] due;
    logic [31:0] done_hits;
    logic [15:0] epoch;
  } read_t;

  typedef struct packed {
    logic [63:0] data;
    logic [2:0]  kind;
    logic [6:0]  id;
    logic [15:0] epoch;
    logic [31:0] due;
    logic [31:0] flush;
  } fill_message_t;

  localparam logic [2:0] FILL_NORMAL = 3'd0;
  localparam logic [2:0] FILL_STALE = 3'd1;
  localparam logic [2:0] FILL_BOGUS = 3'd2;
  localparam logic [2:0] FILL_DONE = 3'd3;
  localparam logic [2:0] FILL_JUNK = 3'd4;

  read_t         reads [128];
  logic [63:0]   read_buffer [128][8];
  fill_message_t fill_queue [$];
  fill_message_t fill_current = '0;
  bit            hold_all = 1'b0;
  bit            hold_block [bit [46:0]];
  int unsigned   fill_delay_min = 4;
  int unsigned   fill_delay_max = 30;
  int unsigned   fill_gap_percent = 0;
  int unsigned   flush_complete_percent = 100;
  fill_message_t flush_owed [$];            // answers to accepted FLUSHes, oldest first
  fill_message_t flush_withheld [$];        // FLUSH_DONEs taken out of order, sent when a scenario says
  int unsigned   flush_dones_owed = 0;      // FLUSH_DONEs owed and not yet transferred
  int unsigned   flush_done_delay = 20;
  bit            flush_hold = 1'b0;
  bit            align_flush_done = 1'b0;   // be_ready only as a FLUSH_DONE is offered
  int            flush_after_done = 0;      // be_ready only this many edges after a FLUSH_DONE's transfer
  int            done_edges = -1;           // edges since the latest FLUSH_DONE was transferred
  int unsigned   read_messages [bit [46:0]];
  int unsigned   read_hits [bit [46:0]];
  int unsigned   answer_wait_hits [bit [46:0]];
  int unsigned   hit_accepts = 0;
  logic [1:0]    hit_bank_log [$];
  int unsigned   hit_cycle_log [$];
  bit            hit_bank_logging = 1'b0;
  logic [63:0]   be_log [$];
  int unsigned   be_cycle_log [$];
  bit            be_logging = 1'b0;
  bit            duplicate_completions = 1'b0;

  // PORT MODES
  int unsigned hit_ready_percent = 100;
  int unsigned be_ready_percent = 100;
  bit          be_force_low = 1'b0;
  bit          hit_force_low = 1'b0;

  // CORE STATE
  typedef enum logic [2:0] {CORE_RESET, CORE_SWEEP, CORE_FLUSH_SENT, CORE_READY} core_state_t;
  core_state_t core_state = CORE_RESET;
  int unsigned reset_edges = 0;
  bit          ever_ready = 1'b0;
  bit          lk_ready_last = 1'b0;
  int unsigned lk_ready_rise = 0;
  int unsigned salt_hold_rise = 0;      // a rise of lk_ready at the third edge after a write descriptor
  int unsigned last_write_descriptor_cycle = 0;   // latest acceptance of a descriptor with opcode 1
  int unsigned release_cycle = 0;
  logic [15:0] epoch = 16'd0;
  bit          flush_expected = 1'b0;
  realtime     core_down_ns = 0.0;
  int unsigned flush_accept_cycle = 0;
  int unsigned flush_taken_cycle = 0;
  realtime     flush_taken_ns = 0.0;
  int unsigned flush_dones_taken = 0;
  int unsigned flush_dones_dropped = 0;
  int unsigned flush_done_drop_cycle = 0;
  bit          flush_done_met_flush = 1'b0;
  int unsigned flushes_accepted = 0;
  int unsigned flush_taken_serial = 0;
  logic [3:0]  flush_tag = 4'd0;        // tag of the latest FLUSH accepted
  logic [3:0]  flush_tag_offered = 4'd0;
  int unsigned old_fills_dropped = 0;
  bit          first_lookup_pending = 1'b0;
  int unsigned first_lookup_cycle = 0;

  // COUNTER MODEL
  int unsigned lookups_total = 0;
  int unsigned bank_lookups [4];
  int unsigned bank_hits [4];
  int unsigned bank_misses [4];
  int unsigned bank_retries [4];
  int unsigned bank_stale [4];
  int unsigned reads_total = 0;
  int unsigned answers_total = 0;
  int unsigned fill_drops = 0;
  int unsigned fill_drops_slack = 0;
  int unsigned kind_count [6];
  int unsigned mshr_entries = 0;

  // MSHR STALL MODEL
  // The ports show when every entry of a bank is surely in use (as many READs outstanding as it has entries), but
  // not when lookups in its pipeline hold the last free entries. Bit 8 is therefore known to be 1 once the file was
  // seen full, known to be 0 while the bank could never have had every entry in use or reserved, and either value
  // in between. Edges are counted in clk_edges, which runs across the scenarios of a run.
  localparam int ADMISSION_DEPTH = 5;  // lookups from the bank input register (t+3) to the MSHR stage (t+7)
  bit          stall_known [4];
  int unsigned stall_known_edge [4];   // first edge at which the flag is surely set
  bit          stall_possible [4];
  int unsigned stall_possible_first [4];
  int unsigned stall_possible_last [4];
  int unsigned busy_reads = 0;
  int unsigned busy_reads_either = 0;
  bit          busy_window = 1'b0;     // a read of MSHR_BUSY is open on the ring
  int          busy_window_bank = 0;
  int unsigned busy_low = 0;           // fewest entries surely in use while the read is open
  int unsigned busy_high = 0;          // most entries that can be in use while the read is open
  string       busy_read_name = "";

  // MEASUREMENT
  bit          window_open = 1'b0;
  int unsigned window_first = 0;
  int unsigned window_last = 0;
  int unsigned window_accepted = 0;
  bit          window_started = 1'b0;
  int unsigned measure_label = 0;
  bit          measure_armed = 1'b0;
  int unsigned measured_latency = 0;
  bit          measure_done = 1'b0;

  // PORT STABILITY
  bit          hit_waiting = 1'b0;
  logic [79:0] hit_held = '0;
  bit          be_waiting = 1'b0;
  logic [63:0] be_held = '0;

  // DATA TOKENS
  function automatic logic [63:0] token(logic [46:0] address, int sector);
    bit [49:0] key;
    int unsigned version;
    key = {address, sector[2:0]};
    version = remote_version.exists(key) ? remote_version[key] : 0;
    return {address, sector[2:0], version[13:0]};
  endfunction

  function automatic void remote_write(logic [46:0] address, logic [7:0] sectors);
    bit [49:0] key;
    for (int sector = 0; sector < 8; sector++) begin
      if (sectors[sector]) begin
        key = {address, sector[2:0]};
        remote_version[key] = (remote_version.exists(key) ? remote_version[key] : 0) + 1;
      end
    end
  endfunction

  function automatic string block_name(logic [46:0] address);
    return $sformatf("volume %0d block 0x%0h", address[46:37], address[36:0]);
  endfunction

  function automatic void check_slot_data(logic [46:0] address, logic [12:0] slot, logic [7:0] sectors, string what);
    for (int sector = 0; sector < 8; sector++) begin
      if (sectors[sector] && dram[slot][sector] !== token(address, sector)) begin
        fail($sformatf("%s: slot 0x%0h sector %0d of %s holds %s, remote has version %0d",
                       what, slot, sector, block_name(address), token_name(dram[slot][sector]),
                       token(address, sector) & 64'h3FFF));
      end
    end
  endfunction

  function automatic string token_name(logic [63:0] value);
    if (value === '1) return "nothing written";
    return $sformatf("%s sector %0d version %0d", block_name(value[63:17]), value[16:14], value[13:0]);
  endfunction

  // SLOT OWNERSHIP
  function automatic void take_slot(logic [12:0] slot, logic [46:0] address);
    logic [12:0] old_slot;
    if (block_slot.exists(address)) begin
      old_slot = block_slot[address];
      if (old_slot != slot && slot_owned[old_slot] && slot_owner[old_slot] == address) slot_owned[old_slot] = 1'b0;
    end
    slot_owner[slot] = address;
    slot_owned[slot] = 1'b1;
    slot_valid[slot] = '0;
    block_slot[address] = slot;
  endfunction

  function automatic bit present(logic [46:0] address);
    if (!block_slot.exists(address)) return 1'b0;
    return slot_owned[block_slot[address]] && slot_owner[block_slot[address]] == address;
  endfunction

  // IN-FLIGHT QUERIES
  function automatic int count_inflight(logic [46:0] address, bit reads_only);
    int count = 0;
    foreach (inflight[tag]) begin
      if (inflight[tag].address == address && (!reads_only || inflight[tag].opcode == 3'd0)) count++;
    end
    return count;
  endfunction

  function automatic int reads_outstanding(logic [46:0] address);
    int count = 0;
    for (int id = 0; id < 128; id++) begin
      if (reads[id].busy && reads[id].epoch == epoch && reads[id].address == address) count++;
    end
    return count;
  endfunction

  function automatic bit set_has_allocator(logic [9:0] index, logic [46:0] address);
    foreach (inflight[tag]) begin
      if (inflight[tag].index == index && inflight[tag].address != address && inflight[tag].enabled &&
          (inflight[tag].opcode == 3'd0 || (inflight[tag].opcode == 3'd1 && !inflight[tag].write_around)))
        return 1'b1;
    end
    for (int id = 0; id < 128; id++) begin
      if (reads[id].busy && reads[id].epoch == epoch && index_of(reads[id].address) == index &&
          reads[id].address != address)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit block_filling(logic [46:0] address, int unsigned since);
    if (count_inflight(address, 1'b1) > 0) return 1'b1;
    if (reads_outstanding(address) > 0) return 1'b1;
    if (!filling_until.exists(address)) return 1'b0;
    return filling_until[address] >= since;
  endfunction

  function automatic int count_filling(logic [9:0] index, int unsigned since);
    int count = 0;
    foreach (filling_until[address]) begin
      if (index_of(address) == index && block_filling(address, since)) count++;
    end
    return count;
  endfunction

  // LOOKUP ACCEPTANCE
  // The allowed kinds are narrowed only where the interface fixes the outcome
  // from what the bench has seen. Elsewhere the data checks decide.
  function automatic void accept_lookup();
    lookup_t lookup;
    logic [46:0] address;
    volume_t volume;
    bit stable;
    bit absent;
    bit quiet_set;
    logic [12:0] slot;
    address = {presented.volume, presented.block};
    volume = volumes[presented.volume];
    lookup = '0;
    lookup.address = address;
    lookup.sectors = presented.sectors;
    lookup.opcode = presented.opcode;
    lookup.tag = presented_tag;
    lookup.index = index_of(address);
    lookup.enabled = volume.enable;
    lookup.write_around = volume.write_around;
    lookup.accept_cycle = cycle;
    lookup.sequence_number = sequence_counter++;
    lookup.label = presented.label;

    quiet_set = !set_has_allocator(lookup.index, address);
    stable = present(address) && count_inflight(address, 1'b1) == 0 && reads_outstanding(address) == 0 && quiet_set;
    absent = !present(address) && count_inflight(address, 1'b0) == 0 && reads_outstanding(address) == 0;
    slot = '0;
    if (block_slot.exists(address)) slot = block_slot[address];

    // A write to a disabled volume is handled as on a write-around volume.
    if (!volume.enable && presented.opcode != 3'd1) begin
      lookup.allowed = (presented.opcode < 3'd2) ? 6'b010000 : 6'b110000;
    end else if (presented.opcode >= 3'd2) begin
      lookup.allowed = 6'b100000;
    end else if (presented.opcode == 3'd0) begin
      if (stable && (presented.sectors & ~slot_valid[slot]) == 8'h00) lookup.allowed = 6'b000001;
      else if ((absent || (stable && count_inflight(address, 1'b0) == 0)) && quiet_set) lookup.allowed = 6'b000100;
      else if (absent) lookup.allowed = 6'b001100;
      else lookup.allowed = 6'b001101;
    end else begin
      if (stable) lookup.allowed = 6'b000010;
      else if (absent && quiet_set) begin
        lookup.allowed = (volume.write_around || !volume.enable) ? 6'b010000 : 6'b000010;
        lookup.exact_valid = volume.enable && !volume.write_around;
      end else lookup.allowed = (volume.write_around || !volume.enable) ? 6'b011010 : 6'b001010;
    end

    if (first_lookup_pending) begin
      first_lookup_cycle = cycle;
      first_lookup_pending = 1'b0;
    end
    if (presented.opcode == 3'd1) last_write_accept[address] = cycle;
    if (presented.opcode == 3'd0 && volume.enable && !filling_until.exists(address)) filling_until[address] = 0;
    inflight[presented_tag] = lookup;
    lookups_total++;
    bank_lookups[lookup.index[9:8]]++;
    if (presented.label != 0) begin
      result_t result;
      if (results.exists(presented.label)) result = results[presented.label];
      else begin
        result = '0;
        result.first_kind = 3'd7;
      end
      result.kind = 3'd7;
      result.accept_cycle = cycle;
      result.accept_hits = hit_accepts;
      result.attempts = result.attempts + 1;
      results[presented.label] = result;
    end
    if (window_open) begin
      window_accepted++;
      window_last = cycle;
    end
  endfunction

  // DESCRIPTORS
  function automatic void take_descriptor(logic [79:0] data);
    logic [2:0]  kind;
    logic [2:0]  opcode;
    logic [21:0] tag;
    logic [12:0] slot;
    logic [7:0]  sectors;
    logic [7:0]  valid;
    logic [9:0]  volume;
    logic [12:0] block_low;
    lookup_t     lookup;
    lookup_t     other;
    bit          orphan;
    logic [46:0] address;
    string       where;
    hit_accepts++;
    if (hit_bank_logging) begin
      hit_bank_log.push_back(data[51:50]);
      hit_cycle_log.push_back(cycle);
    end
    kind = data[79:77];
    opcode = data[76:74];
    if (opcode == 3'd1) last_write_descriptor_cycle = cycle;
    tag = data[73:52];
    slot = data[51:39];
    sectors = data[38:31];
    valid = data[30:23];
    volume = data[22:13];
    block_low = data[12:0];
    orphan = 1'b0;

    if (inflight.exists(tag)) lookup = inflight[tag];
    else if (orphans.exists(tag)) begin
      lookup = orphans[tag];
      orphan = 1'b1;
    end else begin
      fail($sformatf("descriptor kind %0d for tag 0x%0h that has no lookup in flight", kind, tag));
      return;
    end
    address = lookup.address;
    where = $sformatf("tag 0x%0h (%s, opcode %0d, sectors 0x%02h, kind %0d)", tag, block_name(address), lookup.opcode,
                      lookup.sectors, kind);

    // FIELDS
    if (kind > ERROR) fail($sformatf("%s: kind %0d is not defined", where, kind));
    if (opcode != lookup.opcode) fail($sformatf("%s: opcode field %0d", where, opcode));
    if (volume != address[46:37]) fail($sformatf("%s: volume field %0d", where, volume));
    if (block_low != address[12:0]) fail($sformatf("%s: block field 0x%0h", where, block_low));
    if (slot[12:11] != lookup.index[9:8]) fail($sformatf("%s: slot bank %0d, hash gives bank %0d", where, slot[12:11],
                                                         lookup.index[9:8]));
    if (slot[10:3] != lookup.index[7:0]) fail($sformatf("%s: slot set %0d, hash gives set %0d", where, slot[10:3],
                                                        lookup.index[7:0]));
    if (kind != RELEASED && sectors != lookup.sectors) fail($sformatf("%s: sectors field 0x%02h", where, sectors));
    if ((kind == RETRY || kind == BYPASS || kind == ERROR) && (slot[2:0] != 3'd0 || valid != 8'h00))
      fail($sformatf("%s: way %0d and valid 0x%02h where 0 and 0 are required", where, slot[2:0], valid));
    if (kind <= ERROR && !lookup.allowed[kind])
      fail($sformatf("%s: kind %0d, the interface allows only kinds %06b here", where, kind, lookup.allowed));
    if (lookup.overtaken && (kind == WRITE || kind == BYPASS))
      fail($sformatf("%s: the READ of %s, allocated after this write, was accepted on be_* first", where,
                     block_name(lookup.overtaken_by)));

    if (orphan) begin
      if (kind == WRITE) begin
        remote_write(address, lookup.sectors);
        for (int sector = 0; sector < 8; sector++) if (lookup.sectors[sector]) dram[slot][sector] = token(address, sector);
      end
      if (kind == BYPASS && lookup.opcode == 3'd1) remote_write(address, lookup.sectors);
      orphans.delete(tag);
      return;
    end

    // ORDER WITHIN THE BANK
    if (kind != RELEASED) begin
      if (lookup.must_release)
        fail($sformatf("%s: later lookups of the bank were answered first, so only RELEASED may follow", where));
      foreach (inflight[other_tag]) begin
        other = inflight[other_tag];
        if (other_tag != tag && other.index[9:8] == lookup.index[9:8] && other.sequence_number < lookup.sequence_number) begin
          if (other.opcode == 3'd0 && other.enabled) begin
            other.must_release = 1'b1;
            inflight[other_tag] = other;
          end else begin
            fail($sformatf("%s: answered before tag 0x%0h (opcode %0d) that the bank accepted earlier", where, other_tag,
                           other.opcode));
          end
        end
      end
    end

    // KINDS
    case (kind)
      HIT: begin
        if (!(slot_owned[slot] && slot_owner[slot] == address)) begin
          fail($sformatf("%s: HIT on slot 0x%0h, which holds %s", where, slot,
                         slot_owned[slot] ? block_name(slot_owner[slot]) : "no block"));
        end
        if ((lookup.sectors & ~valid) != 8'h00) fail($sformatf("%s: HIT with valid 0x%02h", where, valid));
        check_slot_data(address, slot, lookup.sectors | valid, where);
        slot_valid[slot] = valid;
        bank_hits[lookup.index[9:8]]++;
      end
      WRITE: begin
        if (!(slot_owned[slot] && slot_owner[slot] == address)) take_slot(slot, address);
        if (lookup.exact_valid && valid != lookup.sectors)
          fail($sformatf("%s: write-allocate of an absent block gave valid 0x%02h", where, valid));
        if ((lookup.sectors & ~valid) != 8'h00) fail($sformatf("%s: WRITE with valid 0x%02h", where, valid));
        remote_write(address, lookup.sectors);
        for (int sector = 0; sector < 8; sector++) if (lookup.sectors[sector]) dram[slot][sector] = token(address, sector);
        check_slot_data(address, slot, valid, where);
        slot_valid[slot] = valid;
      end
      RELEASED: begin
        if (!(lookup.opcode == 3'd0 && lookup.enabled)) fail($sformatf("%s: RELEASED for a lookup that is not a read", where));
        if (!(slot_owned[slot] && slot_owner[slot] == address)) begin
          fail($sformatf("%s: RELEASED on slot 0x%0h, which holds %s", where, slot,
                         slot_owned[slot] ? block_name(slot_owner[slot]) : "no block"));
        end else if (!last_answer_known[slot] || last_answer_block[slot] != address ||
                     last_answer_cycle[slot] <= lookup.accept_cycle) begin
          fail($sformatf("%s: RELEASED without a FILL_ANSWER for the slot accepted after the lookup", where));
        end else if (sectors != last_answer_mask[slot]) begin
          fail($sformatf("%s: RELEASED sectors 0x%02h, the fill copied 0x%02h", where, sectors, last_answer_mask[slot]));
        end
        if (valid != 8'hFF) fail($sformatf("%s: RELEASED with valid 0x%02h after a fill", where, valid));
        check_slot_data(address, slot, lookup.sectors | valid, where);
        slot_valid[slot] = valid;
      end
      RETRY: begin
        if (lookup.opcode == 3'd0 || !block_filling(address, lookup.accept_cycle)) begin
          if (count_filling(lookup.index, lookup.accept_cycle) < 8)
            fail($sformatf("%s: RETRY while fewer than eight blocks of the set can be filling", where));
        end
        bank_retries[lookup.index[9:8]]++;
      end
      BYPASS: begin
        if (lookup.opcode == 3'd1) remote_write(address, lookup.sectors);
      end
      default: ;
    endcase

    // RESOLVE
    inflight.delete(tag);
    if (lookup.opcode == 3'd0 && lookup.enabled) filling_until[address] = cycle;
    if (kind <= ERROR) kind_count[kind]++;
    if (lookup.label != 0 && results.exists(lookup.label)) begin
      result_t result;
      result = results[lookup.label];
      if (result.first_kind == 3'd7) result.first_kind = kind;
      result.kind = kind;
      result.slot = slot;
      result.valid = valid;
      result.answer_cycle = cycle;
      results[lookup.label] = result;
    end
    if (measure_armed && lookup.label == measure_label) begin
      measured_latency = cycle - lookup.accept_cycle;
      measure_done = 1'b1;
      measure_armed = 1'b0;
      if (kind != HIT) fail($sformatf("%s: the latency lookup did not hit", where));
    end
    if (kind == RETRY) begin
      offer_t again;
      again.volume = address[46:37];
      again.block = address[36:0];
      again.sectors = lookup.sectors;
      again.opcode = lookup.opcode;
      again.label = lookup.label;
      offer_queue.push_back(again);
    end
  endfunction

  // BACKEND MESSAGES
  function automatic void take_read(logic [63:0] message);
    logic [46:0] address;
    logic [6:0]  id;
    logic [7:0]  sectors;
    logic [9:0]  index;
    int          busy_in_bank;
    int unsigned earliest;
    bit          have_reader;
    address = message[61:15];
    id = message[14:8];
    sectors = message[7:0];
    index = index_of(address);
    if (sectors == 8'h00) fail($sformatf("READ of %s with no sectors", block_name(address)));
    if (id[6:5] != index[9:8]) fail($sformatf("READ of %s from bank %0d, the hash gives bank %0d", block_name(address),
                                              id[6:5], index[9:8]));
    if (mshr_entries != 0 && id[4:0] >= mshr_entries)
      fail($sformatf("READ id %0d names entry %0d of %0d", id, id[4:0], mshr_entries));
    if (reads[id].busy && reads[id].epoch == epoch)
      fail($sformatf("READ id 0x%0h reused while the READ of %s still holds its buffer", id, block_name(reads[id].address)));
    if (reads_outstanding(address) > 0) fail($sformatf("second READ of %s while one is outstanding", block_name(address)));

    have_reader = 1'b0;
    earliest = cycle;
    foreach (inflight[tag]) begin
      if (inflight[tag].address == address && inflight[tag].opcode == 3'd0) begin
        have_reader = 1'b1;
        if (inflight[tag].accept_cycle < earliest) earliest = inflight[tag].accept_cycle;
      end
    end
    if (!have_reader) fail($sformatf("READ of %s, which no read in flight asked for", block_name(address)));

    // A READ leaves only after every write descriptor of its bank sent before the allocation was
    // accepted. Writes of the bank accepted before the first reader are marked, and fail if they
    // still end as WRITE or BYPASS. One that ends as RETRY carried no write. Writes of the block
    // itself are marked in whichever bank they were hashed to, because a salt change can move the
    // block to another bank while its write descriptor waits.
    if (have_reader) begin
      int unsigned first_reader;
      first_reader = '1;
      foreach (inflight[tag]) begin
        if (inflight[tag].address == address && inflight[tag].opcode == 3'd0 && inflight[tag].enabled &&
            inflight[tag].sequence_number < first_reader)
          first_reader = inflight[tag].sequence_number;
      end
      foreach (inflight[tag]) begin
        if (inflight[tag].opcode == 3'd1 && (inflight[tag].index[9:8] == index[9:8] || inflight[tag].address == address) &&
            inflight[tag].sequence_number < first_reader && !inflight[tag].overtaken) begin
          lookup_t older;
          older = inflight[tag];
          older.overtaken = 1'b1;
          older.overtaken_by = address;
          inflight[tag] = older;
        end
      end
    end
    if (have_reader && count_inflight(address, 1'b0) == count_inflight(address, 1'b1) && !set_has_allocator(index, address) &&
        (!last_write_accept.exists(address) || last_write_accept[address] < earliest)) begin
      if (!present(address) && sectors != 8'hFF)
        fail($sformatf("READ of absent %s fetches 0x%02h, not all eight sectors", block_name(address), sectors));
      if (present(address) && sectors != ~slot_valid[block_slot[address]])
        fail($sformatf("READ of %s fetches 0x%02h with valid 0x%02h", block_name(address), sectors,
                       slot_valid[block_slot[address]]));
    end

    reads[id] = '0;
    reads[id].busy = 1'b1;
    reads[id].address = address;
    reads[id].sectors = sectors;
    reads[id].accept_cycle = cycle;
    reads[id].epoch = epoch;
    reads[id].held = hold_all || hold_block.exists(address);
    reads[id].due = cycle + fill_delay_min + random_below(fill_delay_max - fill_delay_min + 1);
    for (int sector = 0; sector < 8; sector++) read_buffer[id][sector] = token(address, sector);
    read_messages[address] = (read_messages.exists(address) ? read_messages[address] : 0) + 1;
    read_hits[address] = hit_accepts;
    reads_total++;
    bank_misses[id[6:5]]++;
    busy_in_bank = 0;
    for (int entry = 0; entry < 32; entry++) if (reads[{id[6:5], entry[4:0]}].busy && reads[{id[6:5], entry[4:0]}].epoch == epoch) busy_in_bank++;
    if (mshr_entries != 0 && busy_in_bank > mshr_entries)
      fail($sformatf("bank %0d has %0d READs outstanding with %0d MSHR entries", id[6:5], busy_in_bank, mshr_entries));
  endfunction

  function automatic void take_fill_answer(logic [63:0] message);
    logic [12:0] slot;
    logic [6:0]  id;
    logic [7:0]  mask;
    logic [46:0] address;
    logic [9:0]  index;
    slot = message[27:15];
    id = message[14:8];
    mask = message[7:0];
    if (message[61:28] != '0) fail($sformatf("FILL_ANSWER with bits 61:28 set: 0x%016h", message));
    if (!reads[id].busy || reads[id].epoch != epoch) begin
      fail($sformatf("FILL_ANSWER for id 0x%0h, which has no READ outstanding", id));
      return;
    end
    if (!reads[id].done_accepted) begin
      fail($sformatf("FILL_ANSWER for id 0x%0h before its READ_DONE was accepted", id));
      return;
    end
    address = reads[id].address;
    index = index_of(address);
    if (slot[12:11] != id[6:5]) fail($sformatf("FILL_ANSWER id 0x%0h names slot 0x%0h in another bank", id, slot));
    if (slot[12:3] != index) fail($sformatf("FILL_ANSWER for %s names set %0d of bank %0d, the hash gives 0x%0h",
                                            block_name(address), slot[10:3], slot[12:11], index));
    if ((mask & ~reads[id].sectors) != 8'h00)
      fail($sformatf("FILL_ANSWER copies 0x%02h, the READ fetched 0x%02h", mask, reads[id].sectors));

    // A way is filling from its allocation until every waiter is released, so
    // no other block may be copied into it in that time.
    if (last_answer_known[slot] && last_answer_block[slot] != address && last_answer_cycle[slot] > reads[id].accept_cycle)
      fail($sformatf("slot 0x%0h was filled for %s while the READ of %s for the same slot was outstanding", slot,
                     block_name(last_answer_block[slot]), block_name(address)));

    if (!(slot_owned[slot] && slot_owner[slot] == address)) take_slot(slot, address);
    for (int sector = 0; sector < 8; sector++) if (mask[sector]) dram[slot][sector] = read_buffer[id][sector];
    slot_valid[slot] = slot_valid[slot] | mask;
    last_answer_known[slot] = 1'b1;
    last_answer_block[slot] = address;
    last_answer_cycle[slot] = cycle;
    last_answer_mask[slot] = mask;
    reads[id].busy = 1'b0;
    filling_until[address] = cycle;
    answer_wait_hits[address] = hit_accepts - reads[id].done_hits;
    answers_total++;
  endfunction

  function automatic void take_backend(logic [63:0] message);
    if (core_state == CORE_RESET) begin
      logic [6:0] id;
      id = message[14:8];
      if (message[63:62] == BE_READ) begin
        reads[id] = '0;
        reads[id].busy = 1'b1;
        reads[id].address = message[61:15];
        reads[id].sectors = message[7:0];
        reads[id].accept_cycle = cycle;
        reads[id].epoch = epoch;
        for (int sector = 0; sector < 8; sector++) read_buffer[id][sector] = token(message[61:15], sector);
      end else if (message[63:62] == BE_FILL_ANSWER) begin
        reads[id].busy = 1'b0;
      end else if (message[63:62] == BE_FLUSH) begin
        start_flush(message);
      end else fail($sformatf("backend message 0x%016h in the first cycles of the core reset", message));
      return;
    end
    case (message[63:62])
      BE_READ: begin
        if (core_state != CORE_READY) fail($sformatf("READ 0x%016h before FLUSH_DONE was taken", message));
        else take_read(message);
      end
      BE_FILL_ANSWER: begin
        if (core_state != CORE_READY) fail($sformatf("FILL_ANSWER 0x%016h before FLUSH_DONE was taken", message));
        else take_fill_answer(message);
      end
      BE_FLUSH: begin
        if (!flush_expected) fail("FLUSH without a core reset before it");
        else if (cycle < release_cycle + 256) fail($sformatf("FLUSH %0d cycles after the reset, before a 256-cycle sweep",
                                                            cycle - release_cycle));
        flush_expected = 1'b0;
        core_state = CORE_FLUSH_SENT;
        flush_accept_cycle = cycle;
        flush_done_met_flush = 1'b0;
        start_flush(message);
      end
      default: fail($sformatf("backend message of type 3: 0x%016h", message));
    endcase
  endfunction

  // BACKEND BEHAVIOUR
  // A FLUSH is answered by the completions of the READs before it, then its FLUSH_DONE with the
  // FLUSH's tag. The backend does not see the core reset, so what it owes survives one. Bits 61:4
  // of the FLUSH_DONE carry a pattern, because the block must ignore them.
  function automatic void start_flush(logic [63:0] flush_message);
    fill_message_t message;
    logic [57:0] pattern;
    for (int id = 0; id < 128; id++) begin
      if (reads[id].busy && reads[id].epoch != epoch) begin
        if (!reads[id].done_queued && chance(flush_complete_percent)) begin
          message.data = {FILL_READ_DONE, reads[id].address, id[6:0], reads[id].sectors};
          message.kind = FILL_STALE;
          message.id = id[6:0];
          message.epoch = reads[id].epoch;
          message.due = cycle;
          flush_owed.push_back(message);
        end
        reads[id].busy = 1'b0;
      end
    end
    pattern = {26'h2B5_A6C3, flushes_accepted} ^ {flushes_accepted[12:0], 45'd0};
    message.data = {FILL_FLUSH_DONE, pattern, flush_message[3:0]};
    message.kind = FILL_DONE;
    message.id = '0;
    message.epoch = epoch;
    message.due = cycle + 3 + random_below(flush_done_delay);
    message.flush = flushes_accepted;
    flush_owed.push_back(message);
    flush_dones_owed++;
  endfunction

  // Takes the FLUSH_DONE of the given FLUSH out of the owed answers, to be sent out of order.
  function automatic void withhold_flush_done(int unsigned serial);
    foreach (flush_owed[item]) begin
      if (flush_owed[item].kind == FILL_DONE && flush_owed[item].flush == serial) begin
        flush_withheld.push_back(flush_owed[item]);
        flush_owed.delete(item);
        return;
      end
    end
    fail($sformatf("no FLUSH_DONE owed for FLUSH %0d (bench fault)", serial));
  endfunction

  function automatic void release_withheld();
    while (flush_withheld.size() != 0) fill_queue.push_back(flush_withheld.pop_front());
  endfunction

  // The tag that the FLUSH carries is checked against the model on every transfer, and the model
  // then moves as the block's register does.
  function automatic void check_flush_tag(logic [63:0] message);
    logic [3:0] expected;
    expected = block_tagged ? flush_tag + 4'd1 : 4'd0;
    if (message[61:4] != '0) fail($sformatf("FLUSH with bits 61:4 set: 0x%016h", message));
    if (message[3:0] != expected) fail($sformatf("FLUSH carries tag %0d, expected %0d", message[3:0], expected));
    flush_tag_offered = message[3:0];
  endfunction

  // Offers the next owed answers at once, whatever their due cycle.
  function automatic void release_owed(int count);
    for (int item = 0; item < count && flush_owed.size() != 0; item++) fill_queue.push_back(flush_owed.pop_front());
  endfunction

  function automatic void schedule_completions();
    for (int id = 0; id < 128; id++) begin
      if (reads[id].busy && !reads[id].done_queued && reads[id].epoch == epoch) begin
        reads[id].held = hold_all || hold_block.exists(reads[id].address);
        if (!reads[id].held && cycle >= reads[id].due) begin
          fill_message_t message;
          message.data = {FILL_READ_DONE, reads[id].address, id[6:0], reads[id].sectors};
          message.kind = FILL_NORMAL;
          message.id = id[6:0];
          message.epoch = epoch;
          fill_queue.push_back(message);
          reads[id].done_queued = 1'b1;
          if (duplicate_completions) begin
            message.kind = FILL_BOGUS;
            fill_queue.push_back(message);
          end
        end
      end
    end
    while (!flush_hold && flush_owed.size() != 0 && cycle >= flush_owed[0].due) fill_queue.push_back(flush_owed.pop_front());
  endfunction

  function automatic void take_fill_accept(fill_message_t message);
    if (message.kind == FILL_DONE && flush_dones_owed != 0) flush_dones_owed--;
    if (core_state == CORE_RESET) begin
      if (reset_edges > 3) fail("fill completion accepted during the core reset");
      fill_drops_slack++;
      return;
    end
    if (core_state == CORE_SWEEP && cycle < release_cycle + 260)
      fail($sformatf("fill completion accepted %0d cycles after the reset, during the sweep", cycle - release_cycle));

    // From the edge at which its FLUSH was accepted, the block takes the first FLUSH_DONE with the
    // tag of that FLUSH and drops every other one. The release 1.2 block takes the first of any tag.
    if (message.kind == FILL_DONE) begin
      // The count includes a FLUSH accepted at this very edge, because the bound is inclusive.
      if (flushes_accepted - message.flush > 15)
        fail($sformatf("FLUSH_DONE of FLUSH %0d transferred with %0d later FLUSHes accepted up to and including its edge, more than 15 (bench fault)",
                       message.flush, flushes_accepted - message.flush));
      if (cycle == flush_accept_cycle) flush_done_met_flush = 1'b1;
      if (core_state == CORE_FLUSH_SENT && (!block_tagged || message.data[3:0] == flush_tag)) begin
        core_state = CORE_READY;
        ever_ready = 1'b1;
        flush_taken_cycle = cycle;
        flush_taken_ns = $realtime;
        flush_taken_serial = message.flush;
        flush_dones_taken++;
        first_lookup_pending = 1'b1;
      end else begin
        fill_drops++;
        flush_dones_dropped++;
        flush_done_drop_cycle = cycle;
      end
      return;
    end
    if (core_state != CORE_READY) begin
      if (message.epoch != epoch) old_fills_dropped++;
      fill_drops++;
      return;
    end
    if (message.epoch != epoch && (message.kind == FILL_NORMAL || message.kind == FILL_STALE)) begin
      take_old_fill(message);
      return;
    end
    case (message.kind)
      FILL_NORMAL: begin
        if (reads[message.id].busy) begin
          reads[message.id].done_accepted = 1'b1;
          reads[message.id].done_hits = hit_accepts;
        end
        else fail("READ_DONE for an id with no READ outstanding (bench fault)");
      end
      FILL_BOGUS: bank_stale[message.id[6:5]]++;
      FILL_JUNK: fill_drops++;
      default: ;
    endcase
  endfunction

  // A completion of a READ from before the core reset that arrives after the FLUSH_DONE the block
  // took. The backend sends every one ahead of the FLUSH_DONE of the next FLUSH, so this happens only
  // when the block took a FLUSH_DONE of an earlier FLUSH. The bank compares id, address, sectors and
  // entry state, so it takes the completion when a new READ matches all of them.
  function automatic void take_old_fill(fill_message_t message);
    logic [6:0] id;
    id = message.id;
    if (reads[id].busy && reads[id].epoch == epoch && !reads[id].done_accepted && reads[id].address == message.data[61:15] &&
        reads[id].sectors == message.data[7:0]) begin
      fail($sformatf("old fill accepted: READ_DONE of %s id 0x%0h, from a READ accepted before the core reset, reaches the block after the FLUSH_DONE it took and matches the new READ of that id accepted at cycle %0d",
                     block_name(message.data[61:15]), id, reads[id].accept_cycle));
      reads[id].done_accepted = 1'b1;
      reads[id].done_hits = hit_accepts;
    end else bank_stale[id[6:5]]++;
  endfunction

  function automatic bit waiting_for_answer();
    if (fill_queue.size() != 0 || fill_valid) return 1'b1;
    for (int id = 0; id < 128; id++) if (reads[id].busy && reads[id].done_accepted && reads[id].epoch == epoch) return 1'b1;
    return 1'b0;
  endfunction

  // CORE RESET IN THE MODEL
  function automatic void core_reset_seen();
    core_down_ns = $realtime;
    orphans = inflight;
    inflight.delete();
    core_state = CORE_RESET;
    flush_expected = 1'b0;
    stall_model_clear();
  endfunction

  function automatic void core_reset_settled();
    orphans.delete();
    inflight.delete();
    epoch = epoch + 16'd1;
    for (int slot = 0; slot < 8192; slot++) begin
      slot_owned[slot] = 1'b0;
      slot_valid[slot] = '0;
      last_answer_known[slot] = 1'b0;
    end
    block_slot.delete();
    for (int volume = 0; volume < 1024; volume++) volumes[volume] = '0;
    lookups_total = 0;
    reads_total = 0;
    answers_total = 0;
    fill_drops = 0;
    fill_drops_slack = 0;
    for (int bank = 0; bank < 4; bank++) begin
      bank_lookups[bank] = 0;
      bank_hits[bank] = 0;
      bank_misses[bank] = 0;
      bank_retries[bank] = 0;
      bank_stale[bank] = 0;
    end
  endfunction

  // MSHR STALL MODEL AT EACH EDGE
  // An entry is in use at least from its READ until its fill answer is accepted, so the READs outstanding are a
  // floor. A busy entry keeps a waiter in flight and a reservation belongs to a lookup in flight, so the entries in
  // use and reserved together never exceed the bank's lookups in flight. Entries in use also never exceed the blocks
  // that the bank's reads in flight may fill, and reservations never exceed ADMISSION_DEPTH.
  function automatic void stall_model_clear();
    for (int bank = 0; bank < 4; bank++) begin
      stall_known[bank] = 1'b0;
      stall_known_edge[bank] = 0;
      stall_possible[bank] = 1'b0;
      stall_possible_first[bank] = 0;
      stall_possible_last[bank] = 0;
    end
  endfunction

  function automatic void stall_model_edge();
    int unsigned lookups [4];
    int unsigned fill_blocks [4];
    bit          counted [bit [46:0]];
    int unsigned open_reads;
    int unsigned used_high;
    int unsigned reach;
    for (int bank = 0; bank < 4; bank++) begin
      lookups[bank] = 0;
      fill_blocks[bank] = 0;
    end
    foreach (inflight[tag]) begin
      lookups[inflight[tag].index[9:8]]++;
      if (inflight[tag].allowed[RELEASED] && !counted.exists(inflight[tag].address)) begin
        counted[inflight[tag].address] = 1'b1;
        fill_blocks[inflight[tag].index[9:8]]++;
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      open_reads = reads_outstanding_in_bank(bank);
      used_high = fill_blocks[bank] < lookups[bank] ? fill_blocks[bank] : lookups[bank];
      if (used_high > mshr_entries) used_high = mshr_entries;
      if (open_reads > used_high)
        fail($sformatf("bank %0d has %0d READs outstanding, the stall model allows %0d entries in use (bench fault)", bank,
                       open_reads, used_high));
      if (mshr_entries != 0 && open_reads >= mshr_entries && !stall_known[bank]) begin
        stall_known[bank] = 1'b1;
        stall_known_edge[bank] = clk_edges + 1;
      end
      reach = fill_blocks[bank] + ADMISSION_DEPTH;
      if (lookups[bank] < reach) reach = lookups[bank];
      if (mshr_entries != 0 && reach >= mshr_entries) begin
        if (!stall_possible[bank]) stall_possible_first[bank] = clk_edges + 1;
        stall_possible[bank] = 1'b1;
        stall_possible_last[bank] = clk_edges + 1;
      end
      if (busy_window && busy_window_bank == bank) begin
        if (open_reads < busy_low) busy_low = open_reads;
        if (used_high > busy_high) busy_high = used_high;
      end
    end
  endfunction

  // A read of MSHR_BUSY is sampled in the core at some edge between the request and its response. Bits 4:0 must lie
  // within what the ports allow over that time. Bit 8 must be 1 when the file was full before the request, 0 when
  // no stall was possible up to the response, and may be either otherwise. What a read returns tightens the model.
  function automatic void check_mshr_busy(int bank, logic [31:0] value, int unsigned first_edge);
    string       name;
    bit          expect_set;
    bit          expect_clear;
    int unsigned last_edge;
    last_edge = clk_edges;
    name = busy_read_label != "" ? busy_read_label : $sformatf("bank %0d MSHR_BUSY", bank);
    busy_reads++;
    if (value[31:9] != '0 || value[7:5] != '0) fail($sformatf("%s reads 0x%0h, with bits 31:9 or 7:5 set", name, value));
    if (busy_low > busy_high) begin
      fail($sformatf("%s: no clk edge was seen while the read was open (bench fault)", name));
      return;
    end
    if (value[4:0] < busy_low || value[4:0] > busy_high) begin
      if (busy_low == busy_high) fail($sformatf("%s reads 0x%03h: %0d entries in use, expected %0d", name, value[8:0],
                                                value[4:0], busy_low));
      else fail($sformatf("%s reads 0x%03h: %0d entries in use, expected %0d to %0d", name, value[8:0], value[4:0],
                          busy_low, busy_high));
    end
    expect_set = stall_known[bank] && stall_known_edge[bank] <= first_edge;
    expect_clear = !stall_possible[bank] || stall_possible_first[bank] > last_edge;
    if (expect_set && !value[8])
      fail($sformatf("%s reads 0x%03h: bit 8 (MSHR stall) reads 0, expected 1 since cycle %0d, when every entry was in use",
                     name, value[8:0], stall_known_edge[bank] - clk_edges_before));
    else if (expect_clear && value[8])
      fail($sformatf("%s reads 0x%03h: bit 8 (MSHR stall) reads 1, expected 0, since the bank never had every entry in use or reserved",
                     name, value[8:0]));
    if (!expect_set && !expect_clear) begin
      busy_reads_either++;
      note($sformatf("%s reads 0x%03h, either value of bit 8 allowed: the file may have been full or reserved from cycle %0d to %0d%s",
                     name, value[8:0], stall_possible_first[bank] - clk_edges_before, stall_possible_last[bank] - clk_edges_before,
                     stall_known[bank] ? ", and was full by the response" : ""));
    end
    if (value[8]) begin
      if (!stall_known[bank]) begin
        stall_known[bank] = 1'b1;
        stall_known_edge[bank] = last_edge;
      end
    end else if (stall_possible[bank] && stall_possible_last[bank] <= first_edge) begin
      stall_possible[bank] = 1'b0;
    end else if (stall_possible[bank] && stall_possible_first[bank] <= first_edge) begin
      stall_possible_first[bank] = first_edge + 1;
    end
  endfunction

  // The ring master hands each read to this process, which checks it in the same time step. Called from the ring
  // access itself, the check would be copied into each of the several hundred places where Verilator inlines that
  // task, which made the bench's C++ half as large again. A caller that looks at the check's outcome waits for it.
  event        busy_read_done;
  int unsigned busy_read_serial = 0;
  int unsigned busy_check_serial = 0;
  int          busy_read_bank = 0;
  logic [31:0] busy_read_value = '0;
  int unsigned busy_read_first = 0;
  string       busy_read_label = "";

  always @(busy_read_done) begin
    check_mshr_busy(busy_read_bank, busy_read_value, busy_read_first);
    busy_check_serial = busy_read_serial;
  end

  // RESET SYNCHRONIZERS OF THE FLUSH TAG
  // Both resets reach the tag through two-flop synchronizers clocked by clk. A history of four edges
  // takes in whether both outputs are low, and the tag clears at the edge after four such edges.
  logic [1:0]  core_sync = 2'b00;
  logic [1:0]  ring_sync = 2'b00;
  logic [3:0]  both_history = 4'b0000;
  realtime     clk_rise_ns = 0.0;
  realtime     ring_reset_change_ns = -1.0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_sync <= 2'b00;
    else core_sync <= {core_sync[0], 1'b1};
  end

  always @(posedge clk or negedge ring_rst_n) begin
    if (!ring_rst_n) ring_sync <= 2'b00;
    else ring_sync <= {ring_sync[0], 1'b1};
  end

  always @(ring_rst_n) ring_reset_change_ns = $realtime;

  logic        lk_valid_next = 1'b0;
  logic [79:0] lk_data_next = '0;
  logic        fill_valid_next = 1'b0;
  logic [63:0] fill_data_next = '0;
  logic        hit_ready_next = 1'b0;
  logic        be_ready_next = 1'b0;

  // BACKEND RESET
  // Any overlap of the two pins is both resets together, and the backend is reset with them, so it
  // forgets every FLUSH_DONE that it owes, the one on fill_* included. It is reset for as long as
  // both pins are low, which also covers a FLUSH transferred at the edge at which the core reset
  // takes effect.
  int unsigned overlaps_seen = 0;
  int unsigned flush_dones_forgotten = 0;

  function automatic void backend_reset();
    fill_message_t kept [$];
    foreach (flush_owed[item]) if (flush_owed[item].kind != FILL_DONE) kept.push_back(flush_owed[item]);
    flush_dones_forgotten += flush_owed.size() - kept.size();
    flush_owed = kept;
    flush_dones_forgotten += flush_withheld.size();
    flush_withheld.delete();
    kept.delete();
    foreach (fill_queue[item]) if (fill_queue[item].kind != FILL_DONE) kept.push_back(fill_queue[item]);
    flush_dones_forgotten += fill_queue.size() - kept.size();
    fill_queue = kept;
    if (fill_valid_next && fill_current.kind == FILL_DONE) begin
      fill_valid_next = 1'b0;
      flush_dones_forgotten++;
    end
    flush_dones_owed = 0;
  endfunction

  always @(rst_n or ring_rst_n) begin
    if (rst_n === 1'b0 && ring_rst_n === 1'b0) begin
      overlaps_seen++;
      backend_reset();
    end
  end

  // CLOCK EDGE: CHECKS, THEN DRIVERS
  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;

    // RESET
    if (rst_n !== 1'b1) begin
      if (reset_edges == 0) core_reset_seen();
      reset_edges++;
      if (reset_edges == 4) core_reset_settled();
      if (reset_edges >= 4) begin
        if (hit_valid !== 1'b0) fail("hit_valid is not low in the core reset");
        if (be_valid !== 1'b0) fail("be_valid is not low in the core reset");
        if (lk_ready !== 1'b0) fail("lk_ready is not low in the core reset");
        if (fill_ready !== 1'b0) fail("fill_ready is not low in the core reset");
      end
    end else begin
      if (reset_edges != 0) begin
        if (reset_edges < 4) begin
          fail("core reset shorter than four cycles (bench fault)");
          core_reset_settled();
        end
        release_cycle = cycle;
        core_state = CORE_SWEEP;
        flush_expected = 1'b1;
        reset_edges = 0;
      end
      if (cycle > release_cycle + 2) begin
        if ($isunknown(lk_ready) || $isunknown(fill_ready) || $isunknown(hit_valid) || $isunknown(be_valid))
          fail("a control output is unknown after the core reset");
        if (hit_valid === 1'b1 && $isunknown(hit_data)) fail("hit_data is unknown while hit_valid is high");
        if (be_valid === 1'b1 && $isunknown(be_data)) fail("be_data is unknown while be_valid is high");
      end
      if (core_state != CORE_READY && lk_ready === 1'b1) fail("lk_ready is high before FLUSH_DONE was taken");
      if (core_state != CORE_READY && hit_valid === 1'b1) fail("hit_valid is high before FLUSH_DONE was taken");

      // EXACT EDGES AFTER THE RELEASE
      // Edge 0 is the first rising edge with rst_n high. The sweep ends so that fill_ready and the
      // FLUSH are both up for edge 260, and lk_ready for the third edge after the FLUSH_DONE taken.
      if (cycle - release_cycle < 260) begin
        if (fill_ready === 1'b1) fail($sformatf("fill_ready is high at edge %0d after the release, before edge 260",
                                                cycle - release_cycle));
        if (be_valid === 1'b1) fail($sformatf("be_valid is high at edge %0d after the release, before edge 260",
                                              cycle - release_cycle));
      end else if (cycle - release_cycle == 260) begin
        if (fill_ready !== 1'b1) fail("fill_ready is not high at edge 260 after the release");
        if (!(be_valid === 1'b1 && be_data[63:62] == BE_FLUSH)) fail("the FLUSH is not offered at edge 260 after the release");
      end
      if (core_state == CORE_READY && cycle <= flush_taken_cycle + 3) begin
        if (cycle < flush_taken_cycle + 3 && lk_ready === 1'b1)
          fail($sformatf("lk_ready is high %0d edges after the FLUSH_DONE that was taken, before the third",
                         cycle - flush_taken_cycle));
        if (cycle == flush_taken_cycle + 3 && lk_ready !== 1'b1)
          fail("lk_ready is not high at the third edge after the FLUSH_DONE that was taken");
      end
    end

    if (lk_ready === 1'b1 && !lk_ready_last) lk_ready_rise = cycle;
    if (lk_ready === 1'b1 && !lk_ready_last && cycle == last_write_descriptor_cycle + 3) salt_hold_rise = cycle;
    lk_ready_last = lk_ready === 1'b1;

    // VALID HELD UNTIL THE TRANSFER
    if (rst_n === 1'b1 && reset_edges == 0) begin
      if (hit_waiting && (hit_valid !== 1'b1 || hit_data !== hit_held)) fail("hit_valid or hit_data changed before the transfer");
      if (be_waiting && (be_valid !== 1'b1 || be_data !== be_held)) fail("be_valid or be_data changed before the transfer");
    end
    hit_waiting = (rst_n === 1'b1) && hit_valid === 1'b1 && hit_ready !== 1'b1;
    hit_held = hit_data;
    be_waiting = (rst_n === 1'b1) && be_valid === 1'b1 && be_ready !== 1'b1;
    be_held = be_data;

    // FLUSH TAG
    clk_rise_ns = $realtime;
    begin
      bit flush_taken;
      flush_taken = be_valid === 1'b1 && be_ready === 1'b1 && be_data[63:62] == BE_FLUSH;
      if (flush_taken) begin
        check_flush_tag(be_data);
        flushes_accepted++;
      end
      if (!block_tagged) flush_tag = 4'd0;
      else if (&both_history) flush_tag = 4'd0;
      else if (flush_taken) flush_tag = flush_tag + 4'd1;
      both_history = {both_history[2:0], !core_sync[1] && !ring_sync[1]};
    end

    // TRANSFERS
    if (rst_n === 1'b1 || (reset_edges <= 3 && ever_ready)) begin
      bit hit_taken;
      bit be_taken;
      hit_taken = hit_valid === 1'b1 && hit_ready === 1'b1;
      be_taken = be_valid === 1'b1 && be_ready === 1'b1;
      if (hit_taken && be_taken && be_data[63:62] == BE_FILL_ANSWER && hit_data[79:77] <= RELEASED &&
          hit_data[51:39] == be_data[27:15])
        fail($sformatf("a descriptor and a FILL_ANSWER for slot 0x%0h were accepted at the same edge", be_data[27:15]));
      if (trace) begin
        if (hit_taken) $display("TRACE %0d hit kind %0d tag 0x%0h slot 0x%0h sectors 0x%02h valid 0x%02h", cycle,
                                hit_data[79:77], hit_data[73:52], hit_data[51:39], hit_data[38:31], hit_data[30:23]);
        if (be_taken) $display("TRACE %0d be 0x%016h", cycle, be_data);
        if (fill_valid && fill_ready === 1'b1) $display("TRACE %0d fill 0x%016h", cycle, fill_data);
        if (lk_valid && lk_ready === 1'b1) $display("TRACE %0d lookup tag 0x%0h %s sectors 0x%02h opcode %0d", cycle,
                                                    presented_tag, block_name({presented.volume, presented.block}),
                                                    presented.sectors, presented.opcode);
      end
      if (hit_taken) take_descriptor(hit_data);
      if (be_taken && be_logging) begin
        be_log.push_back(be_data);
        be_cycle_log.push_back(cycle);
      end
      if (be_taken) take_backend(be_data);
      if (done_edges >= 0) done_edges++;
      if (fill_valid && fill_ready === 1'b1 && fill_current.kind == FILL_DONE) done_edges = 0;
      if (fill_valid && fill_ready === 1'b1) take_fill_accept(fill_current);
      if (rst_n === 1'b0 && ring_rst_n === 1'b0) backend_reset();
      if (lk_valid && lk_ready === 1'b1) begin
        if (core_state != CORE_READY && reset_edges == 0) fail("lookup accepted before FLUSH_DONE was taken");
        accept_lookup();
      end
    end
    if (rst_n === 1'b1) stall_model_edge();

    // LOOKUP DRIVER
    if (!lk_valid || lk_ready === 1'b1) begin
      if (offer_queue.size() != 0 && !front_pause && !chance(lk_gap_percent)) begin
        presented = offer_queue.pop_front();
        while (inflight.exists(next_tag) || orphans.exists(next_tag) || next_tag == 22'd0) next_tag = next_tag + 22'd1;
        presented_tag = next_tag;
        next_tag = next_tag + 22'd1;
        lk_data_next = {presented.volume, presented.block, presented.sectors, presented.opcode, presented_tag};
        lk_valid_next = 1'b1;
        if (window_open && !window_started) begin
          window_started = 1'b1;
          window_first = cycle + 1;
        end
      end else begin
        lk_valid_next = 1'b0;
      end
    end

    // FILL DRIVER
    schedule_completions();
    if (!fill_valid || fill_ready === 1'b1) begin
      if (fill_queue.size() != 0 && !chance(fill_gap_percent)) begin
        fill_current = fill_queue.pop_front();
        fill_data_next = fill_current.data;
        fill_valid_next = 1'b1;
      end else begin
        fill_valid_next = 1'b0;
      end
    end

    // READIES
    hit_ready_next = !hit_force_low && chance(hit_ready_percent);
    if (be_force_low) be_ready_next = 1'b0;
    else if (waiting_for_answer()) be_ready_next = 1'b1;
    else be_ready_next = chance(be_ready_percent);
  end

  // Inputs change half a cycle after the sampling edge, so that no clock gate
  // or clock tree in the design can race them.
  always @(negedge clk) begin
    if (ring_reset_change_ns == clk_rise_ns)
      note("ring_rst_n changed at a rising edge of clk, so the flush tag model may be one edge off");
    lk_valid = lk_valid_next;
    lk_data = lk_data_next;
    fill_valid = fill_valid_next;
    fill_data = fill_data_next;
    hit_ready = hit_ready_next;
    be_ready = be_ready_next;
    if (align_flush_done) be_ready = fill_valid_next && fill_current.kind == FILL_DONE;
    if (flush_after_done != 0) be_ready = done_edges >= 0 && done_edges + 1 >= flush_after_done;
  end

  // RING MASTER
  typedef struct packed {
    logic [31:0] due;
    logic [55:0] frame;
  } ring_expect_t;

  ring_expect_t ring_expected [$];
  bit          ring_open = 1'b0;
  logic [15:0] ring_open_address = '0;
  bit          ring_got = 1'b0;
  bit          ring_lost = 1'b0;
  logic [55:0] ring_response = '0;
  bit          ring_stale = 1'b0;
  logic [15:0] ring_stale_address = '0;
  bit          ring_last_in_valid = 1'b0;
  logic [55:0] ring_last_in_data = '0;
  int unsigned ring_reset_edges = 0;
  int unsigned ring_timeout = 400;
  bit          ring_busy_address_armed = 1'b0;
  logic [15:0] ring_busy_address = '0;
  int unsigned ring_release_cycle = 0;

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
    if (ring_rst_n !== 1'b1) begin
      ring_reset_edges++;
      if (ring_reset_edges >= 2 && ring_out_valid !== 1'b0) fail("ring_out_valid is not low in the ring reset");
      ring_expected.delete();
      if (ring_open) begin
        ring_stale = 1'b1;
        ring_stale_address = ring_open_address;
        ring_open = 1'b0;
        ring_lost = 1'b1;
      end
    end else begin
      if (ring_reset_edges != 0) begin
        ring_release_cycle = ring_cycle;
        ring_reset_edges = 0;
      end
      if (ring_cycle > ring_release_cycle + 2 && $isunknown(ring_out_valid))
        fail("ring_out_valid is unknown after the ring reset");
      if (ring_trace && (ring_out_valid === 1'b1 || ring_in_valid))
        $display("RING cycle %0d in %0b 0x%014h out %0b 0x%014h", ring_cycle, ring_in_valid, ring_in_data, ring_out_valid,
                 ring_out_data);
      if (ring_out_valid === 1'b1) ring_take(ring_out_data);
      while (ring_expected.size() != 0 && ring_expected[0].due <= ring_cycle) begin
        fail($sformatf("ring frame 0x%014h did not leave one cycle after it entered", ring_expected[0].frame));
        void'(ring_expected.pop_front());
      end

      // The monitor names what each entering frame must give one cycle later. Edge 0 is the first
      // rising edge with ring_rst_n high. Frames at edges 0 and 1 are lost, and at edge 2 the ring
      // side still drains its handshake, so a request for a station other than 0 is answered busy.
      if (ring_in_valid && ring_cycle >= ring_release_cycle + 2) begin
        ring_expect_t expect_entry;
        expect_entry.due = ring_cycle + 1;
        expect_entry.frame = ring_in_data;
        if (!(ring_in_data[53:48] == 6'd1 && ring_in_data[55:54] < 2'd2)) ring_expected.push_back(expect_entry);
        else if (ring_cycle == ring_release_cycle + 2 && ring_in_data[47:44] != 4'd0) begin
          expect_entry.frame = {2'd3, 6'd1, ring_in_data[47:32], 32'd2};
          ring_expected.push_back(expect_entry);
          if (ring_busy_address_armed && ring_in_data[47:32] == ring_busy_address) ring_busy_address_armed = 1'b0;
        end else if (ring_busy_address_armed && ring_in_data[47:32] == ring_busy_address) begin
          expect_entry.frame = {2'd3, 6'd1, ring_busy_address, 32'd2};
          ring_expected.push_back(expect_entry);
          ring_busy_address_armed = 1'b0;
        end
      end
    end
    ring_last_in_valid = ring_in_valid;
    ring_last_in_data = ring_in_data;
  end

  function automatic void ring_take(logic [55:0] frame);
    bit response;
    response = frame[53:48] == 6'd1 && frame[55:54] >= 2'd2;
    if ($isunknown(frame)) fail("ring_out_data is unknown while ring_out_valid is high");
    for (int position = 0; position < ring_expected.size(); position++) begin
      if (ring_expected[position].due == ring_cycle && ring_expected[position].frame == frame) begin
        ring_expected.delete(position);
        if (response && ring_open && frame[47:32] == ring_open_address) begin
          ring_response = frame;
          ring_got = 1'b1;
          ring_open = 1'b0;
        end
        return;
      end
    end
    if (response && ring_open && frame[47:32] == ring_open_address) begin
      // An answer in the request's own place is a station 0 access or a busy error.
      if (ring_last_in_valid) begin
        if (!(ring_last_in_data[53:48] == 6'd1 && ring_last_in_data[55:54] < 2'd2 && ring_last_in_data[47:32] == frame[47:32]))
          fail($sformatf("ring response 0x%014h took a cycle in which another frame entered", frame));
        else if (!(frame[47:44] == 4'd0 || (frame[55:54] == 2'd3 && frame[31:0] == 32'd2)))
          fail($sformatf("ring response 0x%014h in the request's own place is neither for station 0 nor busy", frame));
      end else if (frame[47:44] == 4'd0) begin
        fail($sformatf("station 0 response 0x%014h did not come in the request's own place", frame));
      end
      ring_response = frame;
      ring_got = 1'b1;
      ring_open = 1'b0;
      return;
    end
    if (response) fail($sformatf("ring response 0x%014h with no request open%s", frame,
                                 (ring_stale && frame[47:32] == ring_stale_address) ? " (answer to a request cut by the ring reset)" : ""));
    else fail($sformatf("unexpected ring frame 0x%014h", frame));
  endfunction

  // Returns in the low half of ring_clk before the rising edge that reads ring_cycle as at_edge.
  task automatic ring_wait_edge(input int unsigned at_edge);
    if (!(ring_clk === 1'b0 && ring_cycle == at_edge)) begin
      do @(negedge ring_clk); while (ring_cycle < at_edge);
    end
    if (ring_cycle != at_edge) fail($sformatf("ring access for edge %0d driven at edge %0d (bench fault)", at_edge, ring_cycle));
  endtask

  // A frame for the next edge, or for the given one.
  task automatic ring_frame(input logic [55:0] frame, input int unsigned at_edge = 0);
    if (at_edge == 0) @(negedge ring_clk);
    else ring_wait_edge(at_edge);
    ring_in_valid = 1'b1;
    ring_in_data = frame;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_request(input bit write, input logic [15:0] address, input logic [31:0] data, output int status,
                              output logic [31:0] read_data, input int unsigned at_edge = 0);
    int waited;
    bit busy_request;
    int unsigned first_edge;
    waited = 0;
    while (ring_open) @(posedge ring_clk);
    if (at_edge == 0) @(negedge ring_clk);
    else ring_wait_edge(at_edge);
    // The core-ready flag crosses in at most three ring cycles, so a core that
    // has been down for longer must be answered busy in the request's place.
    if (address[15:12] != 4'd0 && core_state != CORE_READY && $realtime - core_down_ns > 40.0) begin
      ring_busy_address = address;
      ring_busy_address_armed = 1'b1;
    end
    busy_request = !write && address[15:12] >= 4'd2 && address[15:12] <= 4'd5 && address[11:0] == 12'h005;
    busy_window = busy_request;
    busy_window_bank = int'(address[15:12]) - 2;
    busy_low = '1;
    busy_high = 0;
    first_edge = clk_edges;
    ring_in_valid = 1'b1;
    ring_in_data = {write ? 2'd1 : 2'd0, 6'd1, address, write ? data : 32'd0};
    ring_open = 1'b1;
    ring_open_address = address;
    ring_got = 1'b0;
    ring_lost = 1'b0;
    ring_stale = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    while (!ring_got && !ring_lost && waited < ring_timeout) begin
      @(posedge ring_clk);
      waited++;
    end
    read_data = ring_response[31:0];
    if (ring_lost) status = RING_LOST;
    else if (!ring_got) begin
      status = RING_TIMEOUT;
      ring_open = 1'b0;
    end else if (ring_response[55:54] == 2'd2) status = RING_OK;
    else if (ring_response[31:0] == 32'd1) status = RING_REFUSED;
    else if (ring_response[31:0] == 32'd2) status = RING_BUSY;
    else status = RING_OTHER;
    if (busy_request && status == RING_OK) begin
      busy_read_bank = busy_window_bank;
      busy_read_value = read_data;
      busy_read_first = first_edge;
      busy_read_label = busy_read_name;
      busy_read_serial++;
      -> busy_read_done;
    end
    busy_window = 1'b0;
  endtask

  function automatic string status_name(int status);
    case (status)
      RING_OK: return "OK";
      RING_REFUSED: return "error 1 (refused)";
      RING_BUSY: return "error 2 (busy)";
      RING_OTHER: return "error with another code";
      RING_TIMEOUT: return "no response";
      default: return "lost in the ring reset";
    endcase
  endfunction

  task automatic ring_expect(input bit write, input logic [15:0] address, input logic [31:0] data, input int expected,
                             output logic [31:0] read_data, input int unsigned at_edge = 0);
    int status;
    ring_request(write, address, data, status, read_data, at_edge);
    if (status != expected)
      fail($sformatf("ring %s of station %0d register 0x%03h: %s, expected %s", write ? "write" : "read", address[15:12],
                     address[11:0], status_name(status), status_name(expected)));
  endtask

  task automatic read_register(input int station, input int register, output logic [31:0] value);
    ring_expect(1'b0, {station[3:0], register[11:0]}, 32'd0, RING_OK, value);
  endtask

  task automatic check_register(input int station, input int register, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(station, register, value);
    if (value !== expected) fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  task automatic set_volume(input int volume, input bit enable, input bit write_around, input logic [9:0] salt,
                            input int expected);
    logic [31:0] value;
    ring_expect(1'b1, {4'd1, volume[11:0]}, {20'd0, 1'b0, salt, write_around, enable}, expected, value);
    if (expected == RING_OK) begin
      volumes[volume].enable = enable;
      volumes[volume].write_around = write_around;
      volumes[volume].salt = salt;
      if (enable) volumes[volume].enabled_since = 1'b1;
    end
  endtask

  task automatic wait_core_ready();
    int status;
    logic [31:0] value;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_request(1'b0, 16'h0000, 32'd0, status, value);
      if (status == RING_OK && value[0]) begin
        if (core_state != CORE_READY) fail("STATUS reads core ready before FLUSH_DONE was taken");
        return;
      end
      if (status != RING_BUSY && status != RING_OK) fail($sformatf("STATUS read during start-up: %s", status_name(status)));
      repeat (5) @(posedge ring_clk);
    end
    fail("the core never became ready");
  endtask

  // STIMULUS TASKS
  int unsigned block_serial = 1;
  int unsigned label_serial = 1;

  function automatic logic [36:0] block_at(int volume, int bank, int set);
    logic [9:0] index;
    logic [36:0] block;
    index = {bank[1:0], set[7:0]};
    block[36:10] = {block_serial[18:0], random32()[7:0]};
    block_serial++;
    block[9:0] = index ^ volumes[volume].salt;
    return block;
  endfunction

  function automatic logic [36:0] alias_of(int volume, logic [36:0] block, int bank, int set);
    logic [36:0] result;
    result = block;
    result[9:0] = {bank[1:0], set[7:0]} ^ volumes[volume].salt;
    return result;
  endfunction

  function automatic int unsigned offer(int volume, logic [36:0] block, logic [7:0] sectors, logic [2:0] opcode);
    offer_t item;
    item.volume = volume[9:0];
    item.block = block;
    item.sectors = sectors;
    item.opcode = opcode;
    item.label = label_serial++;
    offer_queue.push_back(item);
    return item.label;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit backend_idle();
    if (fill_queue.size() != 0 || fill_valid || flush_owed.size() != 0 || flush_dones_owed != 0) return 1'b0;
    for (int id = 0; id < 128; id++) if (reads[id].busy && reads[id].epoch == epoch) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (waited < limit && !(offer_queue.size() == 0 && !lk_valid && inflight.size() == 0 && backend_idle())) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: not idle after %0d cycles (%0d offers queued, %0d lookups in flight, backend %s)", what, limit,
                     offer_queue.size(), inflight.size(), backend_idle() ? "idle" : "busy"));
      foreach (inflight[tag]) begin
        note($sformatf("in flight: tag 0x%0h %s opcode %0d accepted at cycle %0d", tag, block_name(inflight[tag].address),
                       inflight[tag].opcode, inflight[tag].accept_cycle));
      end
    end
    wait_cycles(2);
  endtask

  task automatic wait_answered(input int unsigned label, input int limit, input string what);
    int waited;
    waited = 0;
    while (waited < limit && !answered(label)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("%s: no final descriptor after %0d cycles", what, limit));
  endtask

  // Read an entry only once it exists, because a read of a missing key can
  // create it in some simulators.
  function automatic bit answered(int unsigned label);
    result_t result;
    if (!results.exists(label)) return 1'b0;
    result = results[label];
    return result.kind != 3'd7 && result.kind != RETRY;
  endfunction

  function automatic void expect_kind(int unsigned label, logic [2:0] kind, string what);
    if (!results.exists(label)) fail($sformatf("%s: never accepted", what));
    else if (results[label].kind != kind) fail($sformatf("%s: kind %0d, expected %0d", what, results[label].kind, kind));
  endfunction

  function automatic void release_block(logic [46:0] address);
    if (hold_block.exists(address)) hold_block.delete(address);
  endfunction

  task automatic core_reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic read_mshr_size();
    logic [31:0] value;
    read_register(2, 6, value);
    if (value < 8 || value > 24) fail($sformatf("MSHR_SIZE reads %0d, outside 8 to 24", value));
    mshr_entries = value;
    for (int bank = 1; bank < 4; bank++) check_register(2 + bank, 6, mshr_entries, $sformatf("MSHR_SIZE of bank %0d", bank));
  endtask

  // Every run starts with both resets low at their minimum lengths.
  task automatic start_run();
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (3) @(posedge ring_clk);
    wait_core_ready();
    read_mshr_size();
  endtask

  task automatic configure_volumes();
    set_volume(5, 1'b1, 1'b0, random32()[9:0], RING_OK);
    set_volume(6, 1'b1, 1'b1, random32()[9:0], RING_OK);
    set_volume(7, 1'b0, 1'b0, random32()[9:0], RING_OK);
    set_volume(9, 1'b1, 1'b0, 10'd0, RING_OK);
  endtask

  task automatic check_mshr_busy_read(input int bank, input string when);
    logic [31:0] value;
    busy_read_name = $sformatf("bank %0d MSHR_BUSY %s", bank, when);
    read_register(2 + bank, 5, value);
    busy_read_name = "";
  endtask

  task automatic check_counters(input string when);
    check_register(1, 12'h400, lookups_total, $sformatf("LOOKUPS %s", when));
    check_register(1, 12'h401, fill_drops, $sformatf("FILL_DROPS %s", when));
    for (int bank = 0; bank < 4; bank++) begin
      check_register(2 + bank, 0, bank_lookups[bank], $sformatf("bank %0d LOOKUPS %s", bank, when));
      check_register(2 + bank, 1, bank_hits[bank], $sformatf("bank %0d HITS %s", bank, when));
      check_register(2 + bank, 2, bank_misses[bank], $sformatf("bank %0d MISSES %s", bank, when));
      check_register(2 + bank, 3, bank_retries[bank], $sformatf("bank %0d RETRIES %s", bank, when));
      check_register(2 + bank, 4, bank_stale[bank], $sformatf("bank %0d STALE %s", bank, when));
      check_mshr_busy_read(bank, when);
    end
    check_register(6, 0, reads_total, $sformatf("READS %s", when));
    check_register(6, 1, answers_total, $sformatf("ANSWERS %s", when));
  endtask

  // RANDOM TRAFFIC
  logic [46:0] pool [$];
  bit          traffic_on = 1'b0;
  int unsigned traffic_fresh_percent = 5;
  int unsigned traffic_write_percent = 35;
  int unsigned traffic_odd_percent = 5;

  function automatic void build_pool(int hot_sets, int per_set, int cold);
    pool.delete();
    for (int set = 0; set < hot_sets; set++) begin
      int bank;
      int index_set;
      bank = set % 4;
      index_set = 16 + set * 7;
      for (int way = 0; way < per_set; way++) begin
        int volume;
        volume = (way % 3 == 2) ? 6 : 5;
        pool.push_back({volume[9:0], block_at(volume, bank, index_set)});
      end
    end
    for (int item = 0; item < cold; item++) begin
      int volume;
      volume = chance(70) ? 5 : 9;
      pool.push_back({volume[9:0], block_at(volume, random_below(4), random_below(256))});
    end
  endfunction

  function automatic void random_lookup();
    logic [46:0] address;
    int pick;
    pick = random_below(100);
    if (pick < traffic_odd_percent) begin
      address = pool[random_below(pool.size())];
      void'(offer(address[46:37], address[36:0], random_sectors(), 3'd2 + random_below(6)));
    end else if (pick < 2 * traffic_odd_percent) begin
      void'(offer(7, block_at(7, random_below(4), random_below(256)), random_sectors(), random_below(2)));
    end else if (pick < 2 * traffic_odd_percent + traffic_fresh_percent) begin
      int volume;
      volume = chance(50) ? 5 : 9;
      void'(offer(volume, block_at(volume, random_below(4), random_below(256)), random_sectors(), chance(traffic_write_percent)));
    end else begin
      address = pool[random_below(pool.size())];
      void'(offer(address[46:37], address[36:0], random_sectors(), chance(traffic_write_percent)));
    end
  endfunction

  task automatic traffic(input int count, input int depth);
    for (int item = 0; item < count; item++) begin
      while (offer_queue.size() >= depth) @(posedge clk);
      random_lookup();
    end
  endtask

  task automatic traffic_background(input int depth);
    while (traffic_on) begin
      if (offer_queue.size() < depth && core_state == CORE_READY) random_lookup();
      @(posedge clk);
    end
  endtask

  // WATCHDOG
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    while (cycle < watchdog_cycles) @(posedge clk);
    $display("BENCH FAIL test=%s: watchdog at %0d cycles", test_name, cycle);
    $finish;
  end

  // RUNS
  // The pipeline of the specification gives every HIT this latency, and the DMA engines reserve DRAM slots on it.
  localparam int unsigned HIT_LATENCY_CYCLES = 11;
  localparam int unsigned HIT_LATENCY_LIMIT = 11;

  task automatic run_latency();
    int unsigned worst;
    int unsigned bank_worst [4];
    logic [36:0] block;
    worst = 0;
    set_volume(5, 1'b1, 1'b0, random32()[9:0], RING_OK);
    for (int bank = 0; bank < 4; bank++) begin
      bank_worst[bank] = 0;
      for (int sample = 0; sample < 3; sample++) begin
        block = block_at(5, bank, 40 + 60 * sample);
        void'(offer(5, block, 8'hFF, 3'd0));
        wait_idle(2000, "latency warm-up");
        wait_cycles(20);
        measure_done = 1'b0;
        measure_armed = 1'b1;
        measure_label = offer(5, block, random_sectors(), 3'd0);
        wait_idle(2000, "latency lookup");
        if (!measure_done) fail($sformatf("latency lookup of bank %0d was not measured", bank));
        else begin
          if (measured_latency != HIT_LATENCY_CYCLES)
            fail($sformatf("hit latency of bank %0d is %0d cycles in sample %0d, the pipeline gives %0d", bank,
                           measured_latency, sample, HIT_LATENCY_CYCLES));
          if (measured_latency > bank_worst[bank]) bank_worst[bank] = measured_latency;
        end
        measure_armed = 1'b0;
      end
      $display("FIGURE hit_latency_bank%0d_cycles %0d", bank, bank_worst[bank]);
      if (bank_worst[bank] > worst) worst = bank_worst[bank];
      if (bank_worst[bank] > HIT_LATENCY_LIMIT)
        fail($sformatf("hit latency of bank %0d is %0d cycles, above %0d", bank, bank_worst[bank], HIT_LATENCY_LIMIT));
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
  endtask

  task automatic run_workload();
    logic [46:0] warm [$];
    real rate;
    set_volume(5, 1'b1, 1'b0, random32()[9:0], RING_OK);
    for (int set = 0; set < 64; set++) begin
      for (int bank = 0; bank < 4; bank++) begin
        logic [36:0] block;
        block = block_at(5, bank, set * 4 + 1);
        warm.push_back({10'd5, block});
        void'(offer(5, block, 8'hFF, 3'd0));
      end
    end
    wait_idle(6000, "workload warm-up");
    wait_cycles(10);
    window_accepted = 0;
    window_started = 1'b0;
    window_open = 1'b1;
    $display("FIGURE workload_start_ns %0d", $rtoi($realtime - scenario_start_ns));
    for (int item = 0; item < 2048; item++) begin
      logic [46:0] address;
      address = warm[(item % 4) + 4 * ((item / 4 * 37) % 64)];
      void'(offer(address[46:37], address[36:0], random_sectors(), 3'd0));
    end
    while (offer_queue.size() != 0 || lk_valid) @(posedge clk);
    window_open = 1'b0;
    $display("FIGURE workload_end_ns %0d", $rtoi($realtime - scenario_start_ns));
    wait_idle(2000, "workload drain");
    rate = window_accepted * 1.0 / (window_last - window_first + 1);
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", window_last - window_first + 1);
    if (kind_count[HIT] < 2048) fail($sformatf("only %0d of the 2048 workload lookups hit", kind_count[HIT]));
  endtask

  task automatic run_mixed();
    real rate;
    configure_volumes();
    build_pool(12, 12, 96);
    for (int item = 0; item < pool.size(); item++) void'(offer(pool[item][46:37], pool[item][36:0], 8'hFF, 3'd0));
    wait_idle(8000, "mixed warm-up");

    // RATE WITH MISSES
    traffic_fresh_percent = 10;
    traffic_odd_percent = 0;
    traffic_write_percent = 20;
    window_accepted = 0;
    window_started = 1'b0;
    window_open = 1'b1;
    for (int item = 0; item < 1000; item++) begin
      logic [46:0] address;
      if (chance(10)) begin
        int volume;
        volume = chance(50) ? 5 : 9;
        void'(offer(volume, block_at(volume, item % 4, random_below(256)), 8'hFF, 3'd0));
      end else begin
        address = pool[12 * 12 + random_below(96)];
        void'(offer(address[46:37], address[36:0], random_sectors(), chance(20)));
      end
    end
    while (offer_queue.size() != 0 || lk_valid) @(posedge clk);
    window_open = 1'b0;
    rate = window_accepted * 1.0 / (window_last - window_first + 1);
    $display("FIGURE mixed_lookups_per_cycle %0.3f", rate);
    wait_idle(4000, "mixed rate drain");

    // STRESS
    traffic_fresh_percent = 5;
    traffic_odd_percent = 4;
    traffic_write_percent = 35;
    lk_gap_percent = 15;
    hit_ready_percent = 70;
    be_ready_percent = 60;
    fill_delay_min = 3;
    fill_delay_max = 80;
    fill_gap_percent = 20;
    traffic(2500, 8);
    wait_idle(8000, "mixed stress drain");
    hit_ready_percent = 100;
    be_ready_percent = 100;
    lk_gap_percent = 0;
    fill_gap_percent = 0;
    check_counters("after the mixed run");
  endtask

  // DR-3: a second read of an absent block must be covered by the first fill.
  task automatic case_sector_cover();
    logic [36:0] block;
    int unsigned first;
    int unsigned second;
    int unsigned writer;
    block = block_at(5, 1, 3);
    first = offer(5, block, 8'h01, 3'd0);
    second = offer(5, block, 8'h80, 3'd0);
    wait_idle(2000, "DR-3 R1/R2");
    expect_kind(first, RELEASED, "DR-3 R1");
    expect_kind(second, RELEASED, "DR-3 R2");
    if (read_messages[{10'd5, block}] != 1) fail($sformatf("DR-3: %0d READs for one block", read_messages[{10'd5, block}]));

    block = block_at(5, 1, 4);
    writer = offer(5, block, 8'h01, 3'd1);
    wait_idle(2000, "DR-3 write-allocate");
    expect_kind(writer, WRITE, "DR-3 write-allocate");
    first = offer(5, block, 8'h02, 3'd0);
    second = offer(5, block, 8'h80, 3'd0);
    wait_idle(2000, "DR-3 partial R1/R2");
    expect_kind(first, RELEASED, "DR-3 partial R1");
    expect_kind(second, RELEASED, "DR-3 partial R2");

    block = block_at(5, 1, 5);
    first = offer(5, block, 8'h01, 3'd0);
    writer = offer(5, block, 8'h80, 3'd1);
    second = offer(5, block, 8'h80, 3'd0);
    wait_idle(2000, "DR-3 write between the reads");
    expect_kind(writer, WRITE, "DR-3 write to a filling block");
  endtask

  // DR-4: back-to-back reads of one absent block, and a fill during appends.
  task automatic case_appends();
    logic [36:0] block;
    logic [46:0] address;
    int unsigned labels [16];
    int unsigned last_cycle;
    bit seen_hit;
    block = block_at(5, 2, 9);
    address = {10'd5, block};
    hold_block[address] = 1'b1;
    for (int item = 0; item < 8; item++) labels[item] = offer(5, block, random_sectors(), 3'd0);
    wait_cycles(60);
    release_block(address);
    wait_idle(2000, "DR-4 eight reads");
    last_cycle = 0;
    for (int item = 0; item < 8; item++) begin
      expect_kind(labels[item], RELEASED, $sformatf("DR-4 read %0d", item));
      if (results[labels[item]].answer_cycle < last_cycle) fail("DR-4: waiters released out of order");
      last_cycle = results[labels[item]].answer_cycle;
    end
    if (read_messages[address] != 1) fail($sformatf("DR-4: %0d READs for one block", read_messages[address]));

    block = block_at(5, 2, 10);
    address = {10'd5, block};
    fill_delay_min = 0;
    fill_delay_max = 0;
    for (int item = 0; item < 16; item++) labels[item] = offer(5, block, random_sectors(), 3'd0);
    wait_idle(2000, "DR-4 fill during appends");
    fill_delay_min = 4;
    fill_delay_max = 30;
    seen_hit = 1'b0;
    last_cycle = 0;
    for (int item = 0; item < 16; item++) begin
      if (results[labels[item]].kind == HIT) seen_hit = 1'b1;
      else if (results[labels[item]].kind == RELEASED) begin
        if (seen_hit) fail($sformatf("DR-4: read %0d was appended after an earlier read hit the filled block", item));
        if (results[labels[item]].answer_cycle < last_cycle) fail("DR-4: waiters released out of order");
        last_cycle = results[labels[item]].answer_cycle;
      end else fail($sformatf("DR-4: read %0d got kind %0d", item, results[labels[item]].kind));
    end
    if (read_messages[address] != 1) fail($sformatf("DR-4: %0d READs for one block", read_messages[address]));
  endtask

  // DR-5: each resource full, back to back.
  task automatic case_resources(input int shift);
    int unsigned labels [$];
    logic [36:0] queued_blocks [64];
    logic [36:0] block;
    logic [36:0] set_blocks [10];
    int unsigned retry_read;
    int unsigned retry_write;
    int unsigned filler_write;
    int unsigned filler_read;
    int accepted;

    // MSHR FULL
    hold_all = 1'b1;
    labels.delete();
    for (int item = 0; item < mshr_entries + 4; item++) labels.push_back(offer(5, block_at(5, (0 + shift) % 4, 100 + item), 8'hFF, 3'd0));
    wait_cycles(150);
    if (reads_outstanding_in_bank(shift % 4) != mshr_entries)
      fail($sformatf("DR-5 MSHR full: %0d READs outstanding in bank %0d, expected %0d", reads_outstanding_in_bank(shift % 4), shift % 4, mshr_entries));
    hold_all = 1'b0;
    wait_idle(4000, "DR-5 MSHR full");
    foreach (labels[item]) expect_kind(labels[item], RELEASED, "DR-5 MSHR full");

    // SHORT LISTS BESIDE A LONG ONE
    // A held list grows by four reads a round and takes entries from both ends of the free pool, so
    // the short lists that end beside it, in every other MSHR entry, have their tails at every depth
    // of the store. A tail freed in the wrong place would hand out an entry of the long list again.
    block = block_at(5, (1 + shift) % 4, 70);
    hold_block[{10'd5, block}] = 1'b1;
    labels.delete();
    for (int item = 0; item < 16; item++) labels.push_back(offer(5, block, random_sectors(), 3'd0));
    for (int round = 0; round < 8; round++) begin
      for (int item = 0; item < 4; item++) labels.push_back(offer(5, block, random_sectors(), 3'd0));
      wait_cycles(40);
      // Seven short lists at once, so that every other MSHR entry ends a list.
      for (int item = 0; item < 7; item++) begin
        set_blocks[item] = block_at(5, (1 + shift) % 4, 71 + item);
        labels.push_back(offer(5, set_blocks[item], 8'hFF, 3'd0));
        labels.push_back(offer(5, set_blocks[item], 8'h0F, 3'd0));
      end
      for (int item = 0; item < 14; item++) wait_answered(labels[labels.size() - 14 + item], 1000, "DR-5 short list beside a long one");
      wait_cycles(20);
    end
    release_block({10'd5, block});
    wait_idle(4000, "DR-5 short lists beside a long one");
    foreach (labels[item]) begin
      if (!(results[labels[item]].kind == RELEASED || results[labels[item]].kind == HIT))
        fail($sformatf("DR-5 short lists beside a long one: read got kind %0d", results[labels[item]].kind));
    end

    // MANY SHORT LISTS, THEN THE WAITER STORE FULL
    // Every list that ends frees its empty tail entry. After 96 lists an entry freed in the wrong place
    // has been lost or handed out twice, and the full store below runs out.
    labels.delete();
    for (int item = 0; item < 96; item++) labels.push_back(offer(5, block_at(5, (1 + shift) % 4, 180 + item % 64), 8'hFF, 3'd0));
    wait_idle(6000, "DR-5 short lists");
    foreach (labels[item]) expect_kind(labels[item], RELEASED, "DR-5 short lists");

    // WAITER STORE FULL
    hold_all = 1'b1;
    labels.delete();
    block = block_at(5, (1 + shift) % 4, 60);
    set_blocks[0] = block_at(5, (1 + shift) % 4, 61);
    for (int item = 0; item < 40; item++) begin
      labels.push_back(offer(5, block, random_sectors(), 3'd0));
      labels.push_back(offer(5, set_blocks[0], random_sectors(), 3'd0));
    end
    wait_cycles(300);
    accepted = 0;
    foreach (labels[item]) if (answered(labels[item])) accepted++;
    if (accepted != 0) fail($sformatf("DR-5 waiter store: %0d reads answered before their fills", accepted));
    hold_all = 1'b0;
    wait_idle(4000, "DR-5 waiter store full");
    foreach (labels[item]) begin
      if (!(results[labels[item]].kind == RELEASED || results[labels[item]].kind == HIT))
        fail($sformatf("DR-5 waiter store: read got kind %0d", results[labels[item]].kind));
    end

    // ALL WAYS OF ONE SET FILLING
    // With eight MSHR entries the eight filling ways hold every entry of the
    // bank, so admission stalls first and no RETRY can be reached.
    hold_all = 1'b1;
    labels.delete();
    for (int way = 0; way < 10; way++) set_blocks[way] = block_at(5, (2 + shift) % 4, 200);
    for (int way = 0; way < 8; way++) labels.push_back(offer(5, set_blocks[way], 8'hFF, 3'd0));
    if (mshr_entries >= 9) begin
      retry_read = offer(5, set_blocks[8], 8'hFF, 3'd0);
      retry_write = offer(5, set_blocks[9], 8'h0F, 3'd1);
    end
    filler_write = offer(5, set_blocks[3], 8'h10, 3'd1);
    filler_read = offer(5, set_blocks[5], 8'h01, 3'd0);
    wait_cycles(200);
    if (mshr_entries >= 9) begin
      if (!results.exists(retry_read) || results[retry_read].first_kind != RETRY)
        fail("DR-5: a read that must allocate in a set with all eight ways filling did not get RETRY");
      if (!results.exists(retry_write) || results[retry_write].first_kind != RETRY)
        fail("DR-5: a write-allocate miss in a set with all eight ways filling did not get RETRY");
      expect_kind(filler_write, WRITE, "DR-5 write to a filling block");
    end else begin
      note("DR-5 all ways filling: eight MSHR entries, so the set-full RETRY is unreachable and admission stalls instead");
      if (answered(filler_write) || answered(filler_read))
        fail("DR-5: a lookup was answered while every MSHR entry of its bank was busy");
      if (results.exists(filler_write) && results[filler_write].first_kind == RETRY)
        fail("DR-5: a lookup was answered RETRY for a full MSHR file");
    end
    hold_all = 1'b0;
    wait_idle(4000, "DR-5 all ways filling");
    expect_kind(filler_write, WRITE, "DR-5 write to a block of a full set");
    if (mshr_entries >= 9) expect_kind(filler_read, RELEASED, "DR-5 read appended in a full set");
    else if (!(results[filler_read].kind == RELEASED || results[filler_read].kind == HIT))
      fail($sformatf("DR-5: read of a block of a full set got kind %0d", results[filler_read].kind));

    // WAITER ENTRIES REUSED
    // Eight lists allocated back to back, with three appends each, hold high entries of the store.
    // Four are released, four new lists take the freed low entries and end while the older lists
    // still hold theirs, so a wrong entry freed at the end of a list would be reused.
    labels.delete();
    for (int item = 0; item < 8; item++) begin
      set_blocks[item] = block_at(5, (1 + shift) % 4, 20 + item);
      hold_block[{10'd5, set_blocks[item]}] = 1'b1;
    end
    for (int round = 0; round < 4; round++)
      for (int item = 0; item < 8; item++) labels.push_back(offer(5, set_blocks[item], random_sectors(), 3'd0));
    wait_cycles(150);
    for (int item = 0; item < 4; item++) release_block({10'd5, set_blocks[item]});
    wait_cycles(200);
    for (int item = 0; item < 4; item++) begin
      block = block_at(5, (1 + shift) % 4, 30 + item);
      labels.push_back(offer(5, block, random_sectors(), 3'd0));
      labels.push_back(offer(5, block, random_sectors(), 3'd0));
    end
    wait_cycles(200);
    for (int item = 4; item < 8; item++) release_block({10'd5, set_blocks[item]});
    wait_idle(4000, "DR-5 waiter entries reused");
    foreach (labels[item]) begin
      if (!(results[labels[item]].kind == RELEASED || results[labels[item]].kind == HIT))
        fail($sformatf("DR-5 waiter entries reused: read got kind %0d", results[labels[item]].kind));
    end

    // WRITE QUEUE FULL
    labels.delete();
    for (int item = 0; item < 64; item++) begin
      queued_blocks[item] = block_at(5, (3 + shift) % 4, item < 48 ? item : 16 + item);
      labels.push_back(offer(5, queued_blocks[item], item < 48 ? 8'h01 << (item % 8) : 8'hFF, 3'd1));
    end
    wait_idle(4000, "DR-5 write queue full");
    foreach (labels[item]) expect_kind(labels[item], WRITE, "DR-5 write queue full");

    // Every tag write that went through the full queue must have reached the macro.
    labels.delete();
    for (int item = 0; item < 64; item++) labels.push_back(offer(5, queued_blocks[item], item < 48 ? 8'h01 << (item % 8) : 8'hFF, 3'd0));
    wait_idle(4000, "DR-5 reads after the full write queue");
    foreach (labels[item]) expect_kind(labels[item], HIT, "read of a block written through the full write queue");

    // READS THAT MEET QUEUED TAG WRITES
    // Each write-allocate miss is read back at once and again after the next write, so the tag
    // writes are still queued, or being drained, when the reads look up the set.
    labels.delete();
    for (int item = 0; item < 24; item++) begin
      set_blocks[item % 2] = block_at(5, (3 + shift) % 4, 150 + item % 4);
      void'(offer(5, set_blocks[item % 2], 8'h01 << (item % 8), 3'd1));
      labels.push_back(offer(5, set_blocks[item % 2], 8'h01 << (item % 8), 3'd0));
      if (item != 0) labels.push_back(offer(5, set_blocks[(item + 1) % 2], 8'h01 << ((item + 7) % 8), 3'd0));
    end
    wait_idle(4000, "DR-5 reads behind queued tag writes");
    foreach (labels[item]) expect_kind(labels[item], HIT, "read of a block whose tag write is queued");

    // Groups of two to eight write-allocate misses to different sets, each group followed at once by
    // reads of its blocks, so the reads meet the queue at every depth that admission allows.
    labels.delete();
    for (int group = 2; group <= 8; group++) begin
      for (int item = 0; item < group; item++) begin
        set_blocks[item] = block_at(5, (3 + shift) % 4, 160 + 8 * (group % 4) + item);
        void'(offer(5, set_blocks[item], 8'h02, 3'd1));
      end
      for (int item = 0; item < group; item++) labels.push_back(offer(5, set_blocks[item], 8'h02, 3'd0));
      wait_idle(2000, "DR-5 groups of queued tag writes");
    end
    foreach (labels[item]) expect_kind(labels[item], HIT, "read of a block of a group of queued tag writes");
  endtask

  function automatic int reads_outstanding_in_bank(int bank);
    int count = 0;
    for (int entry = 0; entry < 32; entry++) if (reads[{bank[1:0], entry[4:0]}].busy && reads[{bank[1:0], entry[4:0]}].epoch == epoch) count++;
    return count;
  endfunction

  task automatic run_review();
    configure_volumes();
    case_sector_cover();
    case_appends();
    for (int shift = 0; shift < 4; shift++) begin
      sequence_bank_shift = shift;
      run_sequences();
    end
    check_counters("after the review cases");
  endtask

  // VICTIM CHOICE
  // The pseudo-LRU tree of each set is kept as the side (way bit) that holds the next victim at
  // every node: the root, the two halves and the four pairs.
  bit tree_side [1024][7];

  function automatic void tree_mark(int index, logic [2:0] way);
    tree_side[index][0] = ~way[2];
    tree_side[index][1 + way[2]] = ~way[1];
    tree_side[index][3 + way[2:1]] = ~way[0];
  endfunction

  function automatic logic [2:0] tree_victim(int index);
    logic [2:0] way;
    way[2] = tree_side[index][0];
    way[1] = tree_side[index][1 + way[2]];
    way[0] = tree_side[index][3 + way[2:1]];
    return way;
  endfunction

  // Banks are interleaved so that the front end runs at one lookup a cycle.
  function automatic int victim_index(int item);
    return ((item % 4) << 8) | (item / 4);
  endfunction

  // Every set of every bank is filled by eight write-allocate misses, then in each round one way
  // picked at random is read (a HIT) and a new block is written. The new block must take the way
  // that the tree names, because no way of the set is filling. Sets must be fresh from the sweep.
  task automatic case_victims(input int rounds);
    logic [36:0] owner [1024][8];
    int unsigned labels [1024][8];
    logic [36:0] blocks [1024];
    logic [2:0]  touched [1024];
    logic [2:0]  expected [1024];
    bit [7:0]    seen;
    int          wrong;

    // FILL
    for (int way = 0; way < 8; way++) begin
      for (int item = 0; item < 1024; item++) begin
        int index;
        index = victim_index(item);
        owner[index][way] = block_at(9, index / 256, index % 256);
        labels[index][way] = offer(9, owner[index][way], 8'h01, 3'd1);
      end
    end
    wait_idle(20000, "victim fill");
    wrong = 0;
    for (int index = 0; index < 1024; index++) begin
      logic [36:0] by_way [8];
      seen = 8'h00;
      for (int step = 0; step < 8; step++) begin
        logic [2:0] way;
        expect_kind(labels[index][step], WRITE, "victim fill");
        way = results[labels[index][step]].slot[2:0];
        if (seen[way]) wrong++;
        seen[way] = 1'b1;
        by_way[way] = owner[index][step];
        tree_mark(index, way);
      end
      for (int way = 0; way < 8; way++) owner[index][way] = by_way[way];
    end
    if (wrong != 0) fail($sformatf("victim fill: %0d write-allocate misses took a way that was already valid", wrong));

    for (int round = 0; round < rounds; round++) begin
      // TOUCH
      for (int item = 0; item < 1024; item++) begin
        int index;
        index = victim_index(item);
        touched[index] = random_below(8);
        labels[index][0] = offer(9, owner[index][touched[index]], 8'h01, 3'd0);
      end
      wait_idle(6000, "victim touch");
      for (int index = 0; index < 1024; index++) begin
        expect_kind(labels[index][0], HIT, "victim touch");
        if (results[labels[index][0]].slot[2:0] != touched[index])
          fail($sformatf("victim touch: HIT in way %0d of bank %0d set %0d, the block is in way %0d",
                         results[labels[index][0]].slot[2:0], index / 256, index % 256, touched[index]));
        tree_mark(index, touched[index]);
      end

      // NEW BLOCK
      for (int item = 0; item < 1024; item++) begin
        int index;
        index = victim_index(item);
        expected[index] = tree_victim(index);
        blocks[index] = block_at(9, index / 256, index % 256);
        labels[index][0] = offer(9, blocks[index], 8'h01, 3'd1);
      end
      wait_idle(6000, "victim allocation");
      wrong = 0;
      for (int index = 0; index < 1024; index++) begin
        logic [2:0] way;
        expect_kind(labels[index][0], WRITE, "victim allocation");
        way = results[labels[index][0]].slot[2:0];
        if (way != expected[index]) begin
          wrong++;
          if (wrong <= 4)
            fail($sformatf("victim allocation in bank %0d set %0d took way %0d, the pseudo-LRU tree names way %0d",
                           index / 256, index % 256, way, expected[index]));
        end
        owner[index][way] = blocks[index];
        tree_mark(index, way);
      end
      if (wrong > 4) fail($sformatf("victim allocation: %0d sets in all took another way", wrong));
    end
  endtask

  task automatic run_full();
    configure_volumes();
    case_victims(6);
    for (int shift = 0; shift < 4; shift++) case_resources(shift);
    check_counters("after the full-resource cases");
  endtask

  // DR-6 and every READ outstanding with the backend keeping its buffer rule.
  task automatic run_backpressure();
    int unsigned labels [$];
    configure_volumes();
    build_pool(8, 10, 64);
    for (int item = 0; item < pool.size(); item++) void'(offer(pool[item][46:37], pool[item][36:0], 8'hFF, 3'd0));
    wait_idle(6000, "back-pressure warm-up");

    // HIT_READY LOW FOR 50 CYCLES
    traffic_on = 1'b1;
    fork traffic_background(6); join_none
    wait_cycles(200);
    hit_force_low = 1'b1;
    wait_cycles(50);
    hit_force_low = 1'b0;
    wait_cycles(200);
    traffic_on = 1'b0;
    wait_idle(4000, "DR-6 hit_ready low");

    // ROUND-ROBIN MERGE AFTER A BACKLOG
    // Eight HITs a bank wait behind hit_ready. Each merge of the egress is round-robin, so once the
    // first descriptor (already in the port register) has gone, the pairs alternate and so do the
    // banks of each pair, while both sides hold descriptors.
    begin
      logic [46:0] warm [4][$];
      foreach (pool[item]) begin
        if (present(pool[item]) && slot_valid[block_slot[pool[item]]] == 8'hFF && warm[index_of(pool[item])[9:8]].size() < 8)
          warm[index_of(pool[item])[9:8]].push_back(pool[item]);
      end
      hit_force_low = 1'b1;
      for (int item = 0; item < 8; item++)
        for (int bank = 0; bank < 4; bank++)
          if (item < warm[bank].size()) void'(offer(warm[bank][item][46:37], warm[bank][item][36:0], 8'hFF, 3'd0));
      wait_cycles(120);
      hit_bank_log.delete();
      hit_bank_logging = 1'b1;
      hit_force_low = 1'b0;
      wait_idle(2000, "round-robin backlog");
      hit_bank_logging = 1'b0;
      if (warm[0].size() < 8 || warm[1].size() < 8 || warm[2].size() < 8 || warm[3].size() < 8 || hit_bank_log.size() < 32)
        fail("round-robin backlog: fewer than eight warm blocks a bank (bench fault)");
      else begin
        int north [$];
        int south [$];
        for (int item = 1; item < 32; item++) begin
          if (item < 28 && hit_bank_log[item][1] == hit_bank_log[item + 1][1])
            fail($sformatf("round-robin backlog: descriptors %0d and %0d both from banks %0d and %0d of one pair",
                           item, item + 1, hit_bank_log[item], hit_bank_log[item + 1]));
          if (hit_bank_log[item][1]) south.push_back(hit_bank_log[item]);
          else north.push_back(hit_bank_log[item]);
        end
        for (int item = 0; item + 1 < 12; item++) begin
          if (north[item] == north[item + 1]) fail($sformatf("round-robin backlog: bank %0d twice in a row in the north pair", north[item]));
          if (south[item] == south[item + 1]) fail($sformatf("round-robin backlog: bank %0d twice in a row in the south pair", south[item]));
        end
      end
    end

    // BE_READY LOW WITH EVERY MSHR ENTRY BUSY
    hold_all = 1'b1;
    be_force_low = 1'b1;
    labels.delete();
    for (int item = 0; item < 4 * mshr_entries + 8; item++)
      labels.push_back(offer(9, block_at(9, item % 4, 120 + item / 4), 8'hFF, 3'd0));
    wait_cycles(300);
    be_force_low = 1'b0;
    wait_cycles(300);
    for (int bank = 0; bank < 4; bank++) begin
      if (reads_outstanding_in_bank(bank) != mshr_entries)
        fail($sformatf("DR-6: bank %0d has %0d READs outstanding after be_ready rose, expected %0d", bank,
                       reads_outstanding_in_bank(bank), mshr_entries));
    end

    // FOUR MSHR_ENTRIES OF OUTSTANDING READS, ANSWERED OUT OF ORDER
    fill_delay_min = 0;
    fill_delay_max = 200;
    for (int id = 0; id < 128; id++) if (reads[id].busy) reads[id].due = cycle + random_below(200);
    hold_all = 1'b0;
    wait_idle(6000, "outstanding reads");
    fill_delay_min = 4;
    fill_delay_max = 30;
    foreach (labels[item]) expect_kind(labels[item], RELEASED, "outstanding reads");
    check_counters("after the back-pressure cases");
  endtask

  // The second review's ordering cases and both write policies.
  task automatic run_review2();
    int unsigned labels [$];
    logic [36:0] block;
    logic [46:0] address;
    int unsigned write_label;
    int unsigned list_label;
    int early_answers;
    configure_volumes();

    // FILL ANSWER HELD BY BE_READY WHILE WRITES AND READS ARRIVE
    block = block_at(5, 1, 77);
    address = {10'd5, block};
    labels.delete();
    labels.push_back(offer(5, block, 8'hFF, 3'd0));
    fill_delay_min = 0;
    fill_delay_max = 0;
    while (!(reads_outstanding(address) != 0)) @(posedge clk);
    while (!(fill_queue.size() == 0 && !fill_valid)) @(posedge clk);
    be_force_low = 1'b1;
    wait_cycles(30);
    write_label = offer(5, block, 8'h08, 3'd1);
    labels.push_back(offer(5, block, 8'h08, 3'd0));
    void'(offer(5, block, 8'h30, 3'd1));
    labels.push_back(offer(5, block, 8'hFF, 3'd0));
    wait_cycles(40);
    be_force_low = 1'b0;
    wait_idle(3000, "fill answer held");
    fill_delay_min = 4;
    fill_delay_max = 30;
    foreach (labels[item]) expect_kind(labels[item], RELEASED, "read of a block whose fill answer is held");
    if (results[write_label].first_kind != RETRY)
      note($sformatf("fill answer held: the first write got kind %0d, so the RETRY case was not reached", results[write_label].first_kind));
    else note("fill answer held: the write was retried until the answer was accepted");

    // A WAY WITH WAITERS IS NEVER EVICTED
    block = block_at(5, 0, 90);
    address = {10'd5, block};
    hold_block[address] = 1'b1;
    labels.delete();
    for (int item = 0; item < 4; item++) labels.push_back(offer(5, block, random_sectors(), 3'd0));
    wait_cycles(20);
    for (int item = 0; item < 24; item++) begin
      void'(offer(5, block_at(5, 0, 90), 8'hFF, 3'd0));
      wait_cycles(25);
    end
    release_block(address);
    wait_idle(4000, "way with waiters");
    foreach (labels[item]) expect_kind(labels[item], RELEASED, "waiter of a way under eviction pressure");

    // NEARLY FULL WAITER STORE WITH A NEW ALLOCATION
    block = block_at(5, 1, 95);
    address = {10'd5, block};
    hold_block[address] = 1'b1;
    labels.delete();
    for (int item = 0; item < 61; item++) labels.push_back(offer(5, block, random_sectors(), 3'd0));
    while (offer_queue.size() != 0) @(posedge clk);
    wait_cycles(100);
    list_label = offer(5, block_at(5, 1, 96), 8'hFF, 3'd0);
    wait_answered(list_label, 1000, "new allocation with two waiter entries left");
    early_answers = 0;
    foreach (labels[item]) if (answered(labels[item])) early_answers++;
    if (early_answers != 0) fail("nearly full waiter store: waiters released before their fill");
    release_block(address);
    wait_idle(4000, "nearly full waiter store");
    foreach (labels[item]) expect_kind(labels[item], RELEASED, "waiter in a nearly full store");

    // WRITE TO A CACHED BLOCK WHILE ITS VOLUME IS DISABLED
    block = block_at(5, 2, 97);
    list_label = offer(5, block, 8'hFF, 3'd0);
    wait_idle(3000, "disabled volume, first read");
    set_volume(5, 1'b0, 1'b0, volumes[5].salt, RING_OK);
    write_label = offer(5, block, 8'h04, 3'd1);
    wait_idle(3000, "disabled volume, write");
    expect_kind(write_label, WRITE, "write to a cached block of a disabled volume");
    set_volume(5, 1'b1, 1'b0, volumes[5].salt, RING_OK);
    list_label = offer(5, block, 8'h04, 3'd0);
    wait_idle(3000, "disabled volume, read after enable");
    expect_kind(list_label, HIT, "read after the volume is enabled again");
    check_counters("after the ordering cases");
    write_policies();
  endtask

  // Write-around and write-allocate.
  task automatic write_policies();
    logic [36:0] block;
    logic [46:0] address;
    int unsigned label;
    int unsigned read_label;

    block = block_at(6, 0, 11);
    label = offer(6, block, 8'h0F, 3'd1);
    wait_idle(1000, "write-around miss");
    expect_kind(label, BYPASS, "write-around write miss");
    label = offer(6, block, 8'h03, 3'd0);
    wait_idle(1000, "write-around read");
    expect_kind(label, RELEASED, "read after a write-around miss");
    label = offer(6, block, 8'h0C, 3'd1);
    wait_idle(1000, "write-around hit");
    expect_kind(label, WRITE, "write-around write to a present block");
    label = offer(6, block, 8'hFF, 3'd0);
    wait_idle(1000, "write-around reread");
    expect_kind(label, HIT, "read after a write-around write hit");

    block = block_at(5, 3, 12);
    address = {10'd5, block};
    label = offer(5, block, 8'h0F, 3'd1);
    wait_idle(1000, "write-allocate miss");
    expect_kind(label, WRITE, "write-allocate write miss");
    label = offer(5, block, 8'h0F, 3'd0);
    wait_idle(1000, "write-allocate hit");
    expect_kind(label, HIT, "read of written sectors");
    label = offer(5, block, 8'hF0, 3'd0);
    wait_idle(1000, "write-allocate partial");
    expect_kind(label, RELEASED, "read of sectors the write did not bring");
    label = offer(5, block, 8'hFF, 3'd0);
    wait_idle(1000, "write-allocate full");
    expect_kind(label, HIT, "read after the partial fill");

    // SKIPPED SECTORS
    block = block_at(5, 2, 13);
    address = {10'd5, block};
    hold_block[address] = 1'b1;
    void'(offer(5, block, 8'hFF, 3'd0));
    wait_cycles(40);
    label = offer(5, block, 8'h03, 3'd1);
    wait_cycles(40);
    expect_kind(label, WRITE, "write to a block whose READ is held");
    release_block(address);
    wait_idle(1000, "skipped sectors");
    if (last_answer_mask[block_slot[address]] != 8'hFC)
      fail($sformatf("fill answer copies 0x%02h, expected 0xFC after a write of 0x03", last_answer_mask[block_slot[address]]));

    // WRITE-AROUND RACES WITH A READ
    build_pool(4, 12, 0);
    traffic_write_percent = 50;
    traffic_odd_percent = 0;
    traffic_fresh_percent = 10;
    hit_ready_percent = 80;
    traffic(800, 8);
    wait_idle(6000, "policy traffic");
    hit_ready_percent = 100;
    check_counters("after the write-policy cases");

    // BYPASS WRITE OVERTAKEN BY THE READ OF A YOUNGER MISS
    // The interface orders commands for one slot only. A BYPASS names no
    // slot, so the READ of a younger miss can leave before the BYPASS write
    // is executed, and the fill then brings data older than that write.
    block = block_at(6, 1, 33);
    hit_force_low = 1'b1;
    fill_delay_min = 0;
    fill_delay_max = 0;
    label = offer(6, block, 8'hFF, 3'd1);
    read_label = offer(6, block, 8'hFF, 3'd0);
    wait_cycles(60);
    hit_force_low = 1'b0;
    wait_idle(2000, "BYPASS overtaken by a READ");
    fill_delay_min = 4;
    fill_delay_max = 30;
    expect_kind(label, BYPASS, "write-around write miss held at the hit port");
    expect_kind(read_label, RELEASED, "read of the same block behind it");
  endtask

  // Core reset alone, stale fills and the ring during the sweep.
  task automatic run_reset_core();
    logic [31:0] value;
    int unsigned label;
    configure_volumes();
    build_pool(8, 10, 64);
    for (int round = 0; round < 2; round++) begin
      // MID-TRAFFIC WITH READS OUTSTANDING
      hold_all = 1'b1;
      hit_ready_percent = 80;
      traffic_on = 1'b1;
      fork traffic_background(6); join_none
      wait_cycles(300 + random_below(100));
      flush_complete_percent = round == 0 ? 100 : 60;
      fork core_reset_pulse(); join_none
      wait_cycles(2);
      traffic_on = 1'b0;
      hold_all = 1'b0;
      hit_ready_percent = 100;

      // RING WRITE DURING THE SWEEP
      wait_cycles(60);
      ring_expect(1'b1, {4'd1, 12'd20}, 32'h1, RING_BUSY, value);
      wait_core_ready();
      if (fill_drops == 0 && round == 0) fail("no stale fill completion reached the block before FLUSH_DONE (bench fault)");
      check_register(1, 12'h401, fill_drops, "FILL_DROPS after the core reset");
      if (fill_drops_slack != 0) note($sformatf("%0d completions were accepted in the first cycles of the reset", fill_drops_slack));
      check_register(1, 20, 0, "VOLUME[20] written during the sweep");
      configure_volumes();
      build_pool(8, 10, 64);
    end

    // LOOKUP IN THE FIRST CYCLE AFTER LK_READY RISES
    fork core_reset_pulse(); join_none
    wait_cycles(8);
    label = offer(5, block_at(5, 0, 7), 8'hFF, 3'd0);
    while (!(lk_ready === 1'b1)) @(posedge clk);
    wait_idle(2000, "lookup held through the reset");
    expect_kind(label, BYPASS, "lookup held through the reset, to a swept volume");
    if (results.exists(label) && results[label].accept_cycle != lk_ready_rise)
      fail($sformatf("the lookup held through the reset was accepted at cycle %0d, lk_ready rose at %0d",
                     results[label].accept_cycle, lk_ready_rise));
    wait_core_ready();
    configure_volumes();
    front_pause = 1'b1;
    label = offer(5, block_at(5, 1, 7), 8'hFF, 3'd0);
    fork core_reset_pulse(); join_none
    wait_cycles(8);
    while (!(lk_ready === 1'b1)) @(posedge clk);
    front_pause = 1'b0;
    wait_idle(2000, "lookup offered as lk_ready rose");
    expect_kind(label, BYPASS, "lookup offered as lk_ready rose, to a swept volume");
    wait_core_ready();
    configure_volumes();

    // STALE FILLS AFTER FLUSH_DONE
    hold_all = 1'b1;
    for (int item = 0; item < 4 * mshr_entries; item++) void'(offer(5, block_at(5, item % 4, 30 + item), 8'hFF, 3'd0));
    wait_cycles(200);
    for (int id = 0; id < 128; id++) begin
      if (reads[id].busy && reads[id].epoch == epoch) begin
        fill_message_t message;
        logic [46:0] other;
        other = reads[id].address ^ 47'h400;
        message.data = {FILL_READ_DONE, other, id[6:0], reads[id].sectors};
        message.kind = FILL_BOGUS;
        message.id = id[6:0];
        message.epoch = epoch;
        fill_queue.push_back(message);
        break;
      end
    end
    begin
      fill_message_t message;
      logic [6:0] free_id;
      free_id = {2'd3, 5'd31};
      if (mshr_entries < 32 && !reads[free_id].busy) begin
        message.data = {FILL_READ_DONE, 47'h1234, free_id, 8'hFF};
        message.kind = FILL_BOGUS;
        message.id = free_id;
        message.epoch = epoch;
        fill_queue.push_back(message);
      end
      message.data = {2'b10, 62'h5};
      message.kind = FILL_JUNK;
      message.id = '0;
      message.epoch = epoch;
      fill_queue.push_back(message);
    end

    // For every busy entry, a completion that names the next busy entry of its bank with this entry's
    // address and sectors.
    for (int bank = 0; bank < 4; bank++) begin
      int busy_ids [$];
      for (int entry = 0; entry < 32; entry++)
        if (reads[bank * 32 + entry].busy && reads[bank * 32 + entry].epoch == epoch) busy_ids.push_back(bank * 32 + entry);
      if (busy_ids.size() < 2) fail($sformatf("bank %0d has fewer than two READs outstanding for the swapped completions (bench fault)", bank));
      else begin
        foreach (busy_ids[item]) begin
          fill_message_t message;
          int named;
          named = busy_ids[(item + 1) % busy_ids.size()];
          message.data = {FILL_READ_DONE, reads[busy_ids[item]].address, named[6:0], reads[busy_ids[item]].sectors};
          message.kind = FILL_BOGUS;
          message.id = named[6:0];
          message.epoch = epoch;
          fill_queue.push_back(message);
        end
      end
    end

    // Every completion is then sent twice, and the copy must be dropped as stale.
    wait_cycles(50);
    duplicate_completions = 1'b1;
    hold_all = 1'b0;
    wait_idle(3000, "stale fills after FLUSH_DONE");
    duplicate_completions = 1'b0;
    for (int bank = 0; bank < 4; bank++)
      check_register(2 + bank, 4, bank_stale[bank], $sformatf("bank %0d STALE after injected completions", bank));
    check_register(1, 12'h401, fill_drops, "FILL_DROPS after a completion of a reserved type");
  endtask

  // Ring reset alone, mid-traffic and in each cycle of a transfer.
  task automatic run_reset_ring();
    logic [31:0] value;
    logic [31:0] scratch;
    int unsigned base;
    int status;
    configure_volumes();
    build_pool(8, 10, 64);
    traffic_on = 1'b1;
    fork traffic_background(6); join_none
    scratch = 32'h0000_0000;
    for (int offset = 0; offset < 24; offset++) begin
      logic [31:0] written;
      written = {20'd0, 1'b0, offset[9:0], 1'b0, 1'b0};
      fork
        ring_request(1'b1, {4'd1, 12'd30}, written, status, value);
        begin
          repeat (offset) @(posedge ring_clk);
          ring_reset_pulse();
        end
      join
      if (status == RING_OK) scratch = written;

      // The join leaves us in the low half before edge 0. A frame for another device is passed
      // from edge 2 and a request for the core is taken from edge 3.
      base = ring_cycle;
      if (offset % 2 == 0) ring_frame({2'd0, 6'd9, 16'h1234, 24'd0, offset[7:0]}, base + 2);
      else begin
        ring_expect(1'b0, 16'h1005, 32'd0, RING_OK, value, base + 3);
        if (value[11:0] != {volumes[5].salt, 2'b01})
          fail($sformatf("VOLUME[5] read at the third edge after a ring reset gives 0x%0h", value));
      end
      repeat (40) @(posedge ring_clk);
      read_register(1, 30, value);
      if (value[11:0] != scratch[11:0] && value[11:0] != written[11:0])
        fail($sformatf("VOLUME[30] reads 0x%0h after a ring reset, neither the old nor the new value", value));
      scratch = value;
    end
    traffic_on = 1'b0;
    wait_idle(4000, "ring reset traffic");
    check_register(1, 5, {19'd0, 1'b1, volumes[5].salt, 2'b01}, "VOLUME[5] after the ring resets");
  endtask

  // Both resets, alone and together, in each cycle of a ring transfer.
  task automatic run_reset_both();
    logic [31:0] value;
    int status;
    configure_volumes();
    build_pool(8, 10, 64);
    for (int offset = 0; offset < 16; offset++) begin
      hold_all = 1'b1;
      traffic_on = 1'b1;
      fork traffic_background(6); join_none
      wait_cycles(40);
      fork
        ring_request(1'b1, {4'd1, 12'd40}, 32'h1, status, value);
        begin
          repeat (offset) @(posedge ring_clk);
          if (offset % 2 == 0) begin
            fork core_reset_pulse(); ring_reset_pulse(); join
          end else core_reset_pulse();
        end
      join
      traffic_on = 1'b0;
      hold_all = 1'b0;
      if (status == RING_TIMEOUT) fail($sformatf("no response to a ring write cut by a reset %0d cycles in", offset));
      repeat (20) @(posedge ring_clk);
      wait_core_ready();
      check_register(1, 40, 0, $sformatf("VOLUME[40] after a core reset %0d ring cycles into its write", offset));
      configure_volumes();
      build_pool(8, 10, 64);
    end
    traffic_on = 1'b1;
    fork traffic_background(6); join_none
    wait_cycles(300);
    traffic_on = 1'b0;
    wait_idle(4000, "traffic after the resets");
  endtask

  // Completions of every READ from before the core reset, offered now as a slow backend would.
  function automatic int answer_old_reads();
    int count = 0;
    for (int id = 0; id < 128; id++) begin
      if (reads[id].busy && reads[id].epoch != epoch && !reads[id].done_queued) begin
        fill_message_t message;
        message.data = {FILL_READ_DONE, reads[id].address, id[6:0], reads[id].sectors};
        message.kind = FILL_STALE;
        message.id = id[6:0];
        message.epoch = reads[id].epoch;
        message.due = cycle;
        fill_queue.push_back(message);
        reads[id].busy = 1'b0;
        count++;
      end
    end
    return count;
  endfunction

  // Offers the owed answers up to and including the next FLUSH_DONE.
  function automatic void release_through_flush_done();
    fill_message_t message;
    do begin
      message = flush_owed.pop_front();
      fill_queue.push_back(message);
    end while (message.kind != FILL_DONE && flush_owed.size() != 0);
  endfunction

  function automatic int owed_read_dones();
    int count = 0;
    foreach (flush_owed[item]) if (flush_owed[item].kind != FILL_DONE) count++;
    return count;
  endfunction

  task automatic wait_flush_accepted(input int limit, input string what);
    int waited;
    waited = 0;
    while (!(core_state == CORE_FLUSH_SENT || core_state == CORE_READY) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!(core_state == CORE_FLUSH_SENT || core_state == CORE_READY))
      fail($sformatf("%s: no FLUSH accepted after %0d cycles", what, limit));
  endtask

  task automatic wait_ready(input int limit, input string what);
    int waited;
    waited = 0;
    while (core_state != CORE_READY && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (core_state != CORE_READY) fail($sformatf("%s: no FLUSH_DONE taken after %0d cycles", what, limit));
  endtask

  // Random traffic with every completion held, so READs are outstanding at the reset.
  task automatic traffic_with_reads(input int cycles);
    hold_all = 1'b1;
    hit_ready_percent = 80;
    traffic_on = 1'b1;
    fork traffic_background(6); join_none
    wait_cycles(cycles);
    for (int waited = 0; waited < 2000 && reads_outstanding_now() < 4; waited++) @(posedge clk);
    if (reads_outstanding_now() < 4) fail("fewer than four READs outstanding before the reset (bench fault)");
  endtask

  function automatic int reads_outstanding_now();
    int count = 0;
    for (int id = 0; id < 128; id++) if (reads[id].busy && reads[id].epoch == epoch) count++;
    return count;
  endfunction

  // FLUSH_DONES ACROSS RESETS
  // The cases of flush_reset, each of which +flush_case= can run alone. Every FLUSH carries the tag
  // that the model predicts, and every FLUSH_DONE other than the latest FLUSH's own is dropped and
  // counted in FILL_DROPS.
  volume_t saved_volumes [4];
  int      saved_numbers [4] = '{5, 6, 7, 9};
  logic [46:0] old_blocks [$];

  task automatic save_volumes();
    foreach (saved_numbers[item]) saved_volumes[item] = volumes[saved_numbers[item]];
  endtask

  task automatic restore_volumes();
    foreach (saved_numbers[item])
      set_volume(saved_numbers[item], saved_volumes[item].enable, saved_volumes[item].write_around,
                 saved_volumes[item].salt, RING_OK);
  endtask

  task automatic note_old_blocks();
    old_blocks.delete();
    for (int id = 0; id < 128; id++) if (reads[id].busy && reads[id].epoch == epoch) old_blocks.push_back(reads[id].address);
  endtask

  // The blocks of the old READs are read again in id order under the same salts, so that a new
  // READ can take the id, address and sectors of an old one.
  task automatic reread_old_blocks(input string what);
    foreach (old_blocks[item]) begin
      void'(offer(old_blocks[item][46:37], old_blocks[item][36:0], 8'hFF, 3'd0));
      wait_cycles(30);
    end
    wait_idle(4000, what);
  endtask

  function automatic void withhold_owed_flush_dones();
    int unsigned serials [$];
    foreach (flush_owed[item]) if (flush_owed[item].kind == FILL_DONE) serials.push_back(flush_owed[item].flush);
    foreach (serials[item]) withhold_flush_done(serials[item]);
  endfunction

  task automatic wait_flush_done_drops(input int unsigned count, input int limit, input string what);
    int waited;
    waited = 0;
    while (flush_dones_dropped < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (flush_dones_dropped < count) fail($sformatf("%s: a stale FLUSH_DONE was not dropped within %0d cycles", what, limit));
  endtask

  // The FLUSH waits with be_ready low, and be_ready rises as the reset falls, so that the FLUSH is
  // transferred at the edge at which the reset takes effect.
  task automatic flush_at_reset_edge(input bit both);
    int unsigned accepted_before;
    be_force_low = 1'b1;
    while (!(be_valid === 1'b1 && be_data[63:62] == BE_FLUSH)) @(posedge clk);
    @(negedge clk);
    be_force_low = 1'b0;
    accepted_before = flushes_accepted;
    if (both) both_resets_pulse();
    else begin
      fork core_reset_pulse(); join_none
      wait_cycles(8);
    end
    if (flushes_accepted != accepted_before + 1 || core_state == CORE_READY)
      fail("the FLUSH was not transferred at the edge of the reset (bench fault)");
  endtask

  task automatic cut_flush(input string what);
    fork core_reset_pulse(); join_none
    wait_cycles(8);
    if (core_state != CORE_SWEEP) fail($sformatf("%s: the core is not sweeping (bench fault)", what));
  endtask

  // Random traffic with every completion held into a core reset, and a lookup held through the
  // resets that follow.
  task automatic first_flush_reset(output int unsigned label);
    traffic_with_reads(150 + random_below(250));
    note_old_blocks();
    flush_hold = 1'b1;
    fork core_reset_pulse(); join_none
    wait_cycles(2);
    traffic_on = 1'b0;
    hit_ready_percent = 100;
    label = offer(5, block_at(5, random_below(4), random_below(256)), 8'hFF, 3'd0);

    // Released only once the reset has settled, so that the held READs are owed to the FLUSH.
    wait_cycles(6);
    hold_all = 1'b0;
  endtask

  function automatic void check_flush_done_taken(string what);
    if (flush_taken_serial != flushes_accepted)
      fail($sformatf("%s: the FLUSH_DONE taken answers FLUSH %0d, the latest FLUSH is %0d", what, flush_taken_serial,
                     flushes_accepted));
  endfunction

  task automatic finish_flush_round(input int unsigned label, input int old_before, input int old_sent,
                                    input int dropped_before, input int stale, input string what);
    wait_idle(4000, $sformatf("after the %s", what));
    expect_kind(label, BYPASS, "lookup held through the resets, to a swept volume");
    check_flush_done_taken(what);
    if (flush_dones_dropped - dropped_before != stale)
      fail($sformatf("%s: %0d FLUSH_DONEs dropped, expected %0d", what, flush_dones_dropped - dropped_before, stale));
    note($sformatf("%s: %0d old completions dropped, %0d of them before the last reset; %0d FLUSH_DONE dropped; FLUSH_DONE taken %0d edges after the FLUSH",
                   what, old_fills_dropped - old_before, old_sent, flush_dones_dropped - dropped_before,
                   flush_taken_cycle - flush_accept_cycle));
    check_register(1, 12'h401, fill_drops, $sformatf("FILL_DROPS after the %s", what));

    // SAME BLOCKS AGAIN
    restore_volumes();
    reread_old_blocks("old blocks read again");
    traffic(200, 8);
    wait_idle(4000, "traffic after the resets");
    check_counters($sformatf("after the %s", what));
  endtask

  // STALE FLUSH_DONES
  // Each round takes READs outstanding into a core reset, then lets depth FLUSHes out, each cut by
  // the next core reset before its FLUSH_DONE. The backend answers the old READs late, and the
  // FLUSH_DONEs of the cut FLUSHes come against the last FLUSH as the variant says:
  //   0  before its edge A
  //   1  the oldest at edge A, the others between A and F
  //   2  between A and F
  //   3  the first FLUSH is never accepted, so it uses no tag and nothing is owed for it
  //   4  after F, once the last FLUSH's own FLUSH_DONE has been taken
  //   5  between A and F, with the first FLUSH accepted at the edge at which the next core reset
  //      takes effect, which counts as accepted
  task automatic flush_stale_round(input int variant, input int depth);
    int unsigned label;
    int dropped_before;
    int old_before;
    int old_sent;
    int stale;
    logic [3:0] withdrawn_tag;
    note($sformatf("stale round, variant %0d, %0d FLUSHes cut", variant, depth));
    save_volumes();
    old_before = old_fills_dropped;
    dropped_before = flush_dones_dropped;
    old_sent = 0;
    stale = (variant == 3) ? depth - 1 : depth;
    withdrawn_tag = 4'd0;
    first_flush_reset(label);

    // CUT FLUSHES
    for (int cut = 0; cut < depth; cut++) begin
      if (variant == 5 && cut == 0) begin
        flush_at_reset_edge(1'b0);
        continue;
      end
      if (variant == 3 && cut == 0) begin
        be_force_low = 1'b1;
        while (!(be_valid === 1'b1 && be_data[63:62] == BE_FLUSH)) @(posedge clk);
        withdrawn_tag = be_data[3:0];
      end else begin
        wait_flush_accepted(2000, "cut FLUSH");
        if (variant == 3 && cut == 1 && flush_tag_offered != withdrawn_tag)
          fail($sformatf("the FLUSH after a withdrawn one carries tag %0d, the withdrawn one had %0d", flush_tag_offered,
                         withdrawn_tag));
      end
      wait_cycles(random_below(30));
      if (cut == depth - 1 && (variant == 0 || variant == 2)) old_sent = answer_late(owed_read_dones() / 2);
      cut_flush("stale round");
      be_force_low = 1'b0;
    end

    // STALE FLUSH_DONES AGAINST THE LAST FLUSH
    case (variant)
      0: begin
        be_force_low = 1'b1;
        release_owed(flush_owed.size());
        wait_flush_done_drops(dropped_before + stale, 2000, "variant 0");
        be_force_low = 1'b0;
        flush_hold = 1'b0;
      end
      1: begin
        align_flush_done = 1'b1;
        release_through_flush_done();
        wait_flush_accepted(2000, "last FLUSH");
        align_flush_done = 1'b0;
        flush_hold = 1'b0;
        if (!flush_done_met_flush || core_state != CORE_FLUSH_SENT)
          fail("variant 1: the oldest FLUSH_DONE did not meet the last FLUSH at one edge and get dropped");
      end
      2, 5: begin
        release_owed(owed_read_dones() / 2);
        wait_flush_accepted(2000, "last FLUSH");
        wait_cycles(1 + random_below(10));
        flush_hold = 1'b0;
      end
      3: begin
        void'(answer_old_reads());
        flush_hold = 1'b0;
        wait_flush_accepted(2000, "last FLUSH");
        if (depth == 1 && flush_tag_offered != withdrawn_tag)
          fail($sformatf("the FLUSH after a withdrawn one carries tag %0d, the withdrawn one had %0d", flush_tag_offered,
                         withdrawn_tag));
      end
      default: begin
        withhold_owed_flush_dones();
        flush_hold = 1'b0;
        wait_ready(4000, "last FLUSH");
        wait_cycles(random_below(4));
        release_withheld();
      end
    endcase
    wait_ready(4000, "last FLUSH");
    if (variant != 4 && flush_dones_dropped - dropped_before != stale)
      fail($sformatf("variant %0d: %0d stale FLUSH_DONEs dropped by F, expected %0d", variant,
                     flush_dones_dropped - dropped_before, stale));
    finish_flush_round(label, old_before, old_sent, dropped_before, stale, $sformatf("stale round, variant %0d", variant));
  endtask

  // THIRD RESET
  // The sequence of the design review's R3-1. READs are outstanding at a first core reset, and a
  // second one cuts the first FLUSH before its FLUSH_DONE. The backend answers the second FLUSH some
  // edges after its edge A and holds the first FLUSH's FLUSH_DONE, accepting READs meanwhile. Those
  // READs are outstanding at a third core reset, and the held FLUSH_DONE comes after the third
  // FLUSH, ahead of their completions. A block that takes it lets the completions reach the banks
  // while new READs of the same id, block and sectors wait. Bits 63:4 on fill_* are those of the
  // release 1.2 probe, which counted the two FLUSH_DONEs the other way round.
  task automatic flush_third_reset_round();
    int unsigned label;
    int unsigned first_flush;
    int unsigned third_flush;
    int dropped_before;
    int old_before;
    int old_sent;
    int old_third;
    int window_reads;
    int matched;
    note("third reset round");
    save_volumes();
    old_before = old_fills_dropped;
    dropped_before = flush_dones_dropped;
    first_flush_reset(label);

    // FIRST FLUSH, THEN THE SECOND RESET BEFORE ITS FLUSH_DONE
    wait_flush_accepted(2000, "first FLUSH");
    first_flush = flushes_accepted;
    wait_cycles(random_below(30));
    old_sent = answer_late(owed_read_dones() / 2);
    cut_flush("third reset round");

    // SECOND FLUSH ANSWERED FIRST
    withhold_flush_done(first_flush);
    release_owed(owed_read_dones() / 2);
    wait_flush_accepted(2000, "second FLUSH");
    wait_cycles(1 + random_below(10));
    release_through_flush_done();
    wait_ready(4000, "second reset");
    if (flush_taken_cycle <= flush_accept_cycle) fail("the FLUSH_DONE taken came before the second FLUSH (bench fault)");

    // READS WHILE THE FIRST FLUSH_DONE IS OWED
    wait_core_ready();
    restore_volumes();
    hold_all = 1'b1;
    foreach (old_blocks[item]) begin
      void'(offer(old_blocks[item][46:37], old_blocks[item][36:0], 8'hFF, 3'd0));
      wait_cycles(30);
    end
    wait_cycles(100);
    note_old_blocks();
    window_reads = old_blocks.size();
    note($sformatf("%0d READs outstanding, %0d FLUSH_DONE owed", window_reads, flush_dones_owed));
    if (window_reads == 0 || flush_withheld.size() == 0)
      fail("third reset round: no READ outstanding while a FLUSH_DONE is owed (bench fault)");

    // THIRD RESET, THE HELD FLUSH_DONE AFTER THE THIRD FLUSH
    old_third = old_fills_dropped;
    fork core_reset_pulse(); join_none
    wait_cycles(8);
    hold_all = 1'b0;
    wait_flush_accepted(2000, "third FLUSH");
    third_flush = flushes_accepted;
    release_withheld();

    // The completions and the third FLUSH's own FLUSH_DONE wait until the old blocks have been read
    // again, which only a block that took the held FLUSH_DONE can do. Otherwise they follow it.
    for (int waited = 0; waited < 200 && core_state != CORE_READY; waited++) @(posedge clk);
    if (core_state != CORE_READY) begin
      flush_hold = 1'b0;
      wait_ready(2000, "third reset");
      if (old_fills_dropped - old_third < window_reads)
        fail($sformatf("%0d completions of the %0d READs outstanding at the third reset were dropped before the FLUSH_DONE",
                       old_fills_dropped - old_third, window_reads));
    end
    note($sformatf("FLUSH_DONE of FLUSH %0d taken %0d edges after FLUSH %0d", flush_taken_serial,
                   flush_taken_cycle - flush_accept_cycle, third_flush));
    wait_core_ready();
    restore_volumes();
    hold_all = 1'b1;
    foreach (old_blocks[item]) begin
      void'(offer(old_blocks[item][46:37], old_blocks[item][36:0], 8'hFF, 3'd0));
      wait_cycles(30);
    end
    wait_cycles(100);
    matched = 0;
    foreach (flush_owed[item]) begin
      logic [6:0] id;
      id = flush_owed[item].id;
      if (flush_owed[item].kind != FILL_DONE && reads[id].busy && reads[id].epoch == epoch &&
          reads[id].address == flush_owed[item].data[61:15] && reads[id].sectors == flush_owed[item].data[7:0]) matched++;
    end
    note($sformatf("%0d owed completions name the id, block and sectors of a new READ", matched));
    flush_hold = 1'b0;
    release_owed(flush_owed.size());
    wait_cycles(100);
    hold_all = 1'b0;
    finish_flush_round(label, old_before, old_sent, dropped_before, 1, "third reset round");
  endtask

  // RING RESET WHILE A FLUSH_DONE IS OWED
  // ring_rst_n alone leaves the tag as it is, so the FLUSH_DONE owed across it is taken and one of
  // an earlier FLUSH is dropped. The variant places the ring reset:
  //   0  between A and F
  //   1  across F, with the FLUSH_DONE sent while ring_rst_n is low
  //   2  before A, in the sweep after a core reset that cut a FLUSH, whose FLUSH_DONE comes after A
  //   3  between A and F, with the cut FLUSH's FLUSH_DONE sent after the ring reset and before F
  //   4  after F, while the cut FLUSH's FLUSH_DONE is still owed
  task automatic flush_ring_owed_round(input int variant);
    int dropped_before;
    int unsigned earlier;
    realtime ring_low_ns;
    realtime ring_high_ns;
    note($sformatf("ring reset with a FLUSH_DONE owed, variant %0d", variant));
    dropped_before = flush_dones_dropped;
    flush_hold = 1'b1;
    cut_flush("ring_owed");
    if (variant >= 2) begin
      wait_flush_accepted(2000, "cut FLUSH");
      earlier = flushes_accepted;
      cut_flush("ring_owed");
      if (variant != 2) withhold_flush_done(earlier);
    end
    case (variant)
      0: begin
        wait_flush_accepted(2000, "FLUSH");
        ring_reset_pulse();
        wait_cycles(random_below(20));
        flush_hold = 1'b0;
      end
      1: begin
        wait_flush_accepted(2000, "FLUSH");
        fork
          ring_reset_pulse();
          begin
            wait (ring_rst_n === 1'b0);
            ring_low_ns = $realtime;
            wait_cycles(2 + random_below(16));
            flush_hold = 1'b0;
            wait (ring_rst_n === 1'b1);
            ring_high_ns = $realtime;
          end
        join
        wait_ready(2000, "FLUSH");
        if (!(flush_taken_ns > ring_low_ns && flush_taken_ns < ring_high_ns))
          fail("ring_owed variant 1: the FLUSH_DONE was not taken while ring_rst_n was low (bench fault)");
      end
      2: begin
        ring_reset_pulse();
        if (core_state != CORE_SWEEP) fail("ring_owed variant 2: the ring reset ended after the sweep (bench fault)");
        wait_flush_accepted(2000, "FLUSH");
        flush_hold = 1'b0;
      end
      3: begin
        wait_flush_accepted(2000, "FLUSH");
        ring_reset_pulse();
        release_withheld();
        wait_flush_done_drops(dropped_before + 1, 2000, "ring_owed variant 3");
        if (core_state != CORE_FLUSH_SENT) fail("ring_owed variant 3: the FLUSH_DONE of the cut FLUSH came after F (bench fault)");
        flush_hold = 1'b0;
      end
      default: begin
        wait_flush_accepted(2000, "FLUSH");
        flush_hold = 1'b0;
        wait_ready(2000, "FLUSH");
        ring_reset_pulse();
        release_withheld();
      end
    endcase
    wait_ready(2000, "ring_owed");
    wait_idle(4000, "after the ring reset");
    check_flush_done_taken($sformatf("ring_owed variant %0d", variant));
    if (flush_dones_dropped - dropped_before != (variant >= 2 ? 1 : 0))
      fail($sformatf("ring_owed variant %0d: %0d FLUSH_DONEs dropped, expected %0d", variant, flush_dones_dropped - dropped_before,
                     variant >= 2 ? 1 : 0));
    // A frame that enters at edge 0 or 1 after the ring reset is lost.
    repeat (3) @(posedge ring_clk);
    wait_core_ready();
    check_register(1, 12'h401, fill_drops, "FILL_DROPS after the ring reset");
  endtask

  // BOTH RESETS
  // Together for at least eight clk cycles they clear the tag, so the next FLUSH carries tag 1. The
  // backend is reset with them and owes no FLUSH_DONE after them. The variant places them:
  //   0  after F
  //   1  before A, while the FLUSH is offered and be_ready is low, so that it is withdrawn
  //   2  in the sweep after a core reset, before the FLUSH is offered
  //   3  at the edge at which the FLUSH is transferred, so that the clear wins and the backend
  //      forgets the FLUSH_DONE of that FLUSH
  //   4  a ring reset inside a core reset
  //   5  a ring reset inside a core reset that cuts a FLUSH, whose FLUSH_DONE the backend forgets
  task automatic both_resets_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  task automatic ring_inside_core_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (1 + random_below(6)) @(negedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (1 + random_below(6)) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic flush_both_resets_round(input int variant);
    int unsigned forgotten_before;
    note($sformatf("both resets, variant %0d", variant));
    do begin
      cut_flush("both_resets");
      wait_ready(2000, "FLUSH before both resets");
    end while (block_tagged && flush_tag == 4'd0);
    case (variant)
      0: both_resets_pulse();
      1: begin
        be_force_low = 1'b1;
        cut_flush("both_resets");
        while (!(be_valid === 1'b1 && be_data[63:62] == BE_FLUSH)) @(posedge clk);
        wait_cycles(random_below(8));
        both_resets_pulse();
        be_force_low = 1'b0;
      end
      2: begin
        cut_flush("both_resets");
        wait_cycles(20 + random_below(200));
        both_resets_pulse();
      end
      3: begin
        flush_hold = 1'b1;
        cut_flush("both_resets");
        forgotten_before = flush_dones_forgotten;
        flush_at_reset_edge(1'b1);
        if (flush_dones_forgotten != forgotten_before + 1)
          fail("both_resets variant 3: the backend did not forget the FLUSH_DONE of the FLUSH at the reset edge (bench fault)");
        flush_hold = 1'b0;
      end
      4: ring_inside_core_pulse();
      default: begin
        flush_hold = 1'b1;
        cut_flush("both_resets");
        wait_flush_accepted(2000, "FLUSH before the ring reset inside a core reset");
        withhold_flush_done(flushes_accepted);
        forgotten_before = flush_dones_forgotten;
        ring_inside_core_pulse();
        if (flush_dones_forgotten != forgotten_before + 1)
          fail("both_resets variant 5: the backend did not forget the FLUSH_DONE owed (bench fault)");
        flush_hold = 1'b0;
      end
    endcase
    wait_flush_accepted(2000, "FLUSH after both resets");
    if (block_tagged && flush_tag_offered != 4'd1)
      fail($sformatf("the FLUSH after both resets carries tag %0d, expected 1", flush_tag_offered));
    wait_ready(2000, "both resets");
    check_flush_done_taken($sformatf("both_resets variant %0d", variant));
    repeat (3) @(posedge ring_clk);
    wait_core_ready();
    check_register(1, 12'h401, fill_drops, "FILL_DROPS after both resets");
  endtask

  // RESETS IN TURN
  // A core reset and a ring reset one after the other, with no overlap at the pins, leave the tag,
  // so the backend may owe a FLUSH_DONE across both. Here it holds the one of the FLUSH that the core
  // reset cuts and sends it between A and F of the next FLUSH, which must carry the tag after it and
  // drop it. The variant gives the order and how soon the second reset follows the first's release:
  //   0  ring reset at the same instant as the core reset's release
  //   1  ring reset a fraction of a clk cycle after the core reset's release
  //   2  core reset at the same instant as the ring reset's release
  //   3  core reset at the next falling edge of clk after the ring reset's release
  task automatic resets_in_turn(input int variant);
    if (variant < 2) begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      if (variant == 1) #(period_ns * (0.05 + 0.1 * random_below(4)));
      ring_rst_n = 1'b0;
      repeat (4) @(negedge ring_clk);
      ring_rst_n = 1'b1;
    end else begin
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (4) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      if (variant == 3) @(negedge clk);
      rst_n = 1'b0;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
    end
  endtask

  task automatic flush_in_turn_round(input int variant);
    int dropped_before;
    int unsigned overlaps_before;
    int unsigned forgotten_before;
    logic [3:0] tag_before;
    note($sformatf("resets in turn, variant %0d", variant));
    do begin
      cut_flush("in_turn");
      wait_ready(2000, "FLUSH before the resets in turn");
    end while (block_tagged && flush_tag == 4'd0);
    dropped_before = flush_dones_dropped;
    flush_hold = 1'b1;
    cut_flush("in_turn");
    wait_flush_accepted(2000, "FLUSH cut by the resets in turn");
    withhold_flush_done(flushes_accepted);
    tag_before = flush_tag;
    overlaps_before = overlaps_seen;
    forgotten_before = flush_dones_forgotten;
    resets_in_turn(variant);
    if (overlaps_seen != overlaps_before || flush_dones_forgotten != forgotten_before)
      fail($sformatf("in_turn variant %0d: the resets overlapped at the pins (bench fault)", variant));
    wait_flush_accepted(2000, "FLUSH after the resets in turn");
    if (block_tagged && flush_tag_offered != tag_before + 4'd1)
      fail($sformatf("in_turn variant %0d: the FLUSH after two resets in turn carries tag %0d, expected %0d", variant,
                     flush_tag_offered, tag_before + 4'd1));
    wait_cycles(random_below(6));
    release_withheld();
    wait_flush_done_drops(dropped_before + 1, 2000, $sformatf("in_turn variant %0d", variant));
    if (core_state != CORE_FLUSH_SENT)
      fail($sformatf("in_turn variant %0d: the held FLUSH_DONE came after F (bench fault)", variant));
    flush_hold = 1'b0;
    wait_ready(2000, "in_turn");
    wait_idle(4000, "after the resets in turn");
    check_flush_done_taken($sformatf("in_turn variant %0d", variant));
    if (flush_dones_dropped - dropped_before != 1)
      fail($sformatf("in_turn variant %0d: %0d FLUSH_DONEs dropped, expected 1", variant, flush_dones_dropped - dropped_before));
    repeat (3) @(posedge ring_clk);
    wait_core_ready();
    check_register(1, 12'h401, fill_drops, "FILL_DROPS after the resets in turn");
  endtask

  // Traffic after the last round of a case, so that a block left in a wrong state shows.
  task automatic flush_case_traffic(input string what);
    configure_volumes();
    build_pool(8, 10, 64);
    traffic(100, 8);
    wait_idle(4000, $sformatf("traffic after %s", what));
    check_counters($sformatf("after %s", what));
  endtask

  // TAG WRAP
  // The FLUSH_DONE of one FLUSH is held while 15 later FLUSHes are accepted and answered, the most
  // that the tag tells apart. It then comes as the variant says, and must be dropped:
  //   0  last, after the 15th later FLUSH's FLUSH_DONE
  //   1  at edge A of the 15th later FLUSH
  //   2  between A and F of the 15th later FLUSH
  // In variants 3 and 4 a 16th later FLUSH follows, which carries the held FLUSH_DONE's own tag. The
  // backend keeps the inclusive bound, so it sends the held one no later than the edge before that
  // FLUSH is accepted. The FLUSH waits with be_ready low and is accepted one edge (3) or two to four
  // edges (4) after the held FLUSH_DONE. With +flush_bound_fault, variant 3 sends it at the 16th
  // later FLUSH's edge A instead, which breaks the bound, so that the bench's own check is seen to fail.
  task automatic flush_wrap_round(input int variant);
    int unsigned held;
    int dropped_before;
    int later_count;
    int gap;
    note($sformatf("tag wrap, variant %0d", variant));
    dropped_before = flush_dones_dropped;
    flush_hold = 1'b1;
    cut_flush("wrap");
    wait_flush_accepted(2000, "held FLUSH");
    held = flushes_accepted;
    withhold_flush_done(held);
    flush_hold = 1'b0;
    later_count = variant >= 3 ? 16 : 15;
    for (int later = 1; later <= later_count; later++) begin
      cut_flush("wrap");
      if (later == 16) begin
        gap = variant == 3 ? 1 : 2 + random_below(3);
        if (variant == 3 && bound_fault) gap = 0;
        if (gap == 0) align_flush_done = 1'b1;
        else begin
          done_edges = -1;
          flush_after_done = gap;
        end
        while (!(be_valid === 1'b1 && be_data[63:62] == BE_FLUSH)) @(posedge clk);
        wait_cycles(random_below(4));
        release_withheld();
        wait_flush_accepted(2000, "16th later FLUSH");
        align_flush_done = 1'b0;
        flush_after_done = 0;
        if (flush_accept_cycle - flush_done_drop_cycle != gap && !bound_fault)
          fail($sformatf("wrap variant %0d: the held FLUSH_DONE was not dropped %0d edges before the 16th later FLUSH (bench fault)",
                         variant, gap));
        note($sformatf("wrap variant %0d: held FLUSH_DONE transferred at edge A - %0d of the 16th later FLUSH", variant, gap));
      end else if (later == 15 && variant == 1) begin
        align_flush_done = 1'b1;
        release_withheld();
        wait_flush_accepted(2000, "15th later FLUSH");
        align_flush_done = 1'b0;
        if (!flush_done_met_flush || core_state != CORE_FLUSH_SENT)
          fail("wrap variant 1: the held FLUSH_DONE did not meet the 15th later FLUSH at one edge and get dropped");
      end else if (later == 15 && variant == 2) begin
        flush_hold = 1'b1;
        wait_flush_accepted(2000, "15th later FLUSH");
        wait_cycles(random_below(3));
        release_withheld();
        wait_flush_done_drops(dropped_before + 1, 2000, "wrap variant 2");
        if (core_state != CORE_FLUSH_SENT) fail("wrap variant 2: the held FLUSH_DONE came after F (bench fault)");
        flush_hold = 1'b0;
      end
      wait_ready(2000, "later FLUSH");
    end
    if (variant == 0) begin
      wait_cycles(random_below(4));
      release_withheld();
    end
    wait_idle(4000, "after the tag wrap");
    check_flush_done_taken($sformatf("wrap variant %0d", variant));
    if (flush_dones_dropped - dropped_before != 1)
      fail($sformatf("wrap variant %0d: %0d FLUSH_DONEs dropped, expected 1", variant, flush_dones_dropped - dropped_before));

    // NOT STUCK
    wait_core_ready();
    check_register(1, 12'h401, fill_drops, "FILL_DROPS after the tag wrap");
    flush_case_traffic("the tag wrap");
  endtask

  task automatic run_flush_reset();
    bit all;
    all = flush_case == "";

    // The cases take about twice the watchdog's usual length.
    if (watchdog_cycles < 150000) watchdog_cycles = 150000;
    if (!(all || flush_case == "stale" || flush_case == "third_reset" || flush_case == "ring_owed" ||
          flush_case == "both_resets" || flush_case == "in_turn" || flush_case == "wrap"))
      fail($sformatf("flush_reset has no case %s", flush_case));
    configure_volumes();
    build_pool(8, 10, 64);
    if (all || flush_case == "stale")
      for (int round = 0; round < 8; round++) flush_stale_round((round + seed) % 6, 1 + round % 3);
    if (all || flush_case == "third_reset") flush_third_reset_round();
    if (all || flush_case == "ring_owed") begin
      for (int variant = 0; variant < 5; variant++) flush_ring_owed_round(variant);
      flush_case_traffic("the ring resets");
    end
    if (all || flush_case == "both_resets") begin
      for (int variant = 0; variant < 6; variant++) flush_both_resets_round(variant);
      flush_case_traffic("both resets");
    end
    if (all || flush_case == "in_turn") begin
      for (int variant = 0; variant < 4; variant++) flush_in_turn_round(variant);
      flush_case_traffic("the resets in turn");
    end
    if (all || flush_case == "wrap")
      for (int variant = 0; variant < 5; variant++) flush_wrap_round((variant + seed) % 5);
  endtask

  // FIRST ACCESS AFTER EACH RESET
  // Every port gets its first access on the first edge at which the interface says it is taken.
  task automatic run_reset_release();
    logic [31:0] value;
    int unsigned label;
    int unsigned base;
    int status;
    realtime rise_ns;
    configure_volumes();
    build_pool(8, 10, 64);
    for (int round = 0; round < 4; round++) begin
      // CORE RESET
      // Old completions wait on fill_* through the sweep and must go at edge 260, with the FLUSH.
      // A lookup held through the reset must go at the third edge after the FLUSH_DONE taken.
      traffic_with_reads(100 + random_below(200));
      fork core_reset_pulse(); join_none
      wait_cycles(2);
      traffic_on = 1'b0;
      hit_ready_percent = 100;
      label = offer(5, block_at(5, round, 9), 8'hFF, 3'd0);
      wait_cycles(6);
      if (answer_old_reads() == 0) fail("no old READ to answer during the sweep (bench fault)");
      hold_all = 1'b0;
      wait_ready(2000, "core reset");
      if (flush_accept_cycle != release_cycle + 260)
        fail($sformatf("the FLUSH was accepted at edge %0d after the release, be_ready was high from edge 260",
                       flush_accept_cycle - release_cycle));
      if (old_fills_dropped == 0) fail("no old completion waited on fill_* through the sweep (bench fault)");

      // RING REQUESTS AS THE CORE BECOMES READY
      // The core-ready flag rises with lk_ready, two edges after the FLUSH_DONE. Counting ring edges
      // after it, a request at the second is answered busy and one at the fourth is taken.
      rise_ns = flush_taken_ns + 2.0 * period_ns;
      @(posedge ring_clk);
      while ($realtime <= rise_ns) @(posedge ring_clk);
      base = ring_cycle;
      ring_busy_address = 16'h1005;
      ring_busy_address_armed = 1'b1;
      ring_frame({2'd0, 6'd1, 16'h1005, 32'd0}, base + 1);
      if (ring_busy_address_armed) fail("bench fault: the busy expectation was not used");
      ring_expect(1'b0, 16'h1006, 32'd0, RING_OK, value, base + 3);
      if (first_lookup_pending || first_lookup_cycle != flush_taken_cycle + 3)
        fail($sformatf("the first lookup after the reset was accepted %0d edges after the FLUSH_DONE, not 3",
                       first_lookup_cycle - flush_taken_cycle));
      wait_idle(2000, "lookups held through the reset");
      expect_kind(label, BYPASS, "lookup held through the reset, to a swept volume");
      configure_volumes();

      // RING RESET
      // Edge 0 is the first ring_clk edge with ring_rst_n high. Frames at edges 0 and 1 are lost,
      // at edge 2 frames pass, station 0 answers and other stations answer busy, and from edge 3 a
      // request for the core is taken. Round 3 cuts an open VOLUME write with the reset.
      if (round == 3) begin
        fork
          ring_request(1'b1, {4'd1, 12'd30}, 32'h1, status, value);
          begin
            repeat (2) @(posedge ring_clk);
            ring_reset_pulse();
          end
        join
        if (status != RING_LOST) fail($sformatf("VOLUME write cut by the ring reset: %s", status_name(status)));
      end else ring_reset_pulse();
      base = ring_cycle;
      case (round)
        0: begin
          ring_frame({2'd0, 6'd9, 16'h2000, 32'h0}, base);
          ring_frame({2'd0, 6'd9, 16'h2001, 32'h0}, base + 1);
          ring_frame({2'd0, 6'd9, 16'h2002, 32'h0}, base + 2);
          ring_expect(1'b0, 16'h1005, 32'd0, RING_OK, value, base + 3);
        end
        1: begin
          ring_frame({2'd0, 6'd1, 16'h1005, 32'h0}, base);
          ring_frame({2'd0, 6'd1, 16'h0000, 32'h0}, base + 1);
          ring_expect(1'b0, 16'h0000, 32'd0, RING_OK, value, base + 2);
          if (value != 32'd1) fail($sformatf("STATUS at edge 2 after the ring reset reads %0d", value));
          ring_expect(1'b0, 16'h1005, 32'd0, RING_OK, value, base + 5);
        end
        2: begin
          ring_frame({2'd0, 6'd1, 16'h1007, 32'h0}, base + 2);
          ring_expect(1'b0, 16'h1005, 32'd0, RING_OK, value, base + 3);
        end
        default: begin
          ring_frame({2'd0, 6'd9, 16'h2003, 32'h0}, base + 2);
          ring_expect(1'b0, 16'h1005, 32'd0, RING_OK, value, base + 3);
        end
      endcase
      if (value[11:0] != {volumes[5].salt, 2'b01})
        fail($sformatf("VOLUME[5] read first after the ring reset gives 0x%0h", value));
      check_register(0, 1, round == 2 ? 32'd1 : 32'd0, "BUSY_COUNT after the ring reset");
      traffic(100, 8);
      wait_idle(4000, "traffic after the resets");
      check_counters($sformatf("after release round %0d", round));
    end
  endtask

  // VOLUME DISABLED WITH CACHED BLOCKS
  // A disabled volume keeps its blocks. Reads get BYPASS and writes are looked up as write-around
  // writes, so every cached copy takes the write and hits with current data once enabled again.
  task automatic volume_step(input int volume, input logic [36:0] block, input logic [7:0] sectors, input logic [2:0] opcode,
                             input logic [2:0] kind, input string what);
    int unsigned label;
    label = offer(volume, block, sectors, opcode);
    wait_answered(label, 3000, what);
    expect_kind(label, kind, what);
  endtask

  task automatic run_volume_disable();
    logic [36:0] full_block;
    logic [36:0] part_block;
    logic [36:0] filling_block;
    logic [36:0] absent_block;
    logic [46:0] filling_address;
    logic [9:0]  salt;
    int unsigned fill_label;
    int unsigned label;
    int volume;
    bit around;
    configure_volumes();
    for (int round = 0; round < 8; round++) begin
      volume = (round % 2 == 0) ? 5 : 6;
      around = volume == 6;
      salt = volumes[volume].salt;
      full_block = block_at(volume, round % 4, 20 + round);
      part_block = block_at(volume, round % 4, 60 + round);
      filling_block = block_at(volume, round % 4, 100 + round);
      absent_block = block_at(volume, round % 4, 140 + round);
      filling_address = {volume[9:0], filling_block};

      // CACHED STATE
      volume_step(volume, full_block, 8'hFF, 3'd0, RELEASED, "read of an absent block");
      if (around) volume_step(volume, part_block, 8'hFF, 3'd0, RELEASED, "read of an absent block");
      else volume_step(volume, part_block, 8'h0F, 3'd1, WRITE, "write-allocate miss");
      hold_block[filling_address] = 1'b1;
      fill_label = offer(volume, filling_block, 8'hFF, 3'd0);
      while (reads_outstanding(filling_address) == 0) @(posedge clk);
      wait_cycles(5);

      // DISABLED
      set_volume(volume, 1'b0, around, salt, RING_OK);
      volume_step(volume, full_block, 8'hFF, 3'd0, BYPASS, "read of a cached block, volume disabled");
      volume_step(volume, absent_block, 8'hFF, 3'd0, BYPASS, "read of an absent block, volume disabled");
      volume_step(volume, filling_block, 8'hFF, 3'd0, BYPASS, "read of a filling block, volume disabled");
      volume_step(volume, full_block, random_sectors(), 3'd1, WRITE, "write of a cached block, volume disabled");
      volume_step(volume, part_block, 8'h30, 3'd1, WRITE, "write of a cached block, volume disabled");
      volume_step(volume, filling_block, 8'h03, 3'd1, WRITE, "write of a filling block, volume disabled");
      volume_step(volume, absent_block, 8'h0F, 3'd1, BYPASS, "write of an absent block, volume disabled");
      volume_step(volume, full_block, 8'hFF, 3'd0, BYPASS, "read of a written block, volume disabled");
      release_block(filling_address);
      wait_answered(fill_label, 3000, "read of the filling block");
      expect_kind(fill_label, RELEASED, "read of a block filled while its volume was disabled");
      wait_idle(3000, "fill while the volume is disabled");
      if (last_answer_mask[block_slot[filling_address]] != 8'hFC)
        fail($sformatf("fill answer while disabled copies 0x%02h, expected 0xFC after a write of 0x03",
                       last_answer_mask[block_slot[filling_address]]));

      // ENABLED AGAIN
      set_volume(volume, 1'b1, around, salt, RING_OK);
      volume_step(volume, full_block, 8'hFF, 3'd0, HIT, "read after the volume is enabled again");
      if (around) volume_step(volume, part_block, 8'hFF, 3'd0, HIT, "read after the volume is enabled again");
      else begin
        volume_step(volume, part_block, 8'hFF, 3'd0, RELEASED, "read of a partly valid block after the enable");
        if (last_answer_mask[block_slot[{volume[9:0], part_block}]] != 8'hC0)
          fail($sformatf("fill of the partly valid block copies 0x%02h, expected 0xC0",
                         last_answer_mask[block_slot[{volume[9:0], part_block}]]));
        volume_step(volume, part_block, 8'hFF, 3'd0, HIT, "second read of the partly valid block");
      end
      volume_step(volume, filling_block, 8'hFF, 3'd0, HIT, "read of the block filled while disabled");
      volume_step(volume, absent_block, 8'hFF, 3'd0, RELEASED, "read of a block written while disabled");
      volume_step(volume, absent_block, 8'hFF, 3'd0, HIT, "second read of a block written while disabled");
    end

    // ANSWER FORMED BUT NOT ACCEPTED
    // be_ready is held low with the fill answer waiting, which breaks the backend rule on purpose,
    // so that the write to the disabled volume meets a formed answer and must get RETRY.
    volume = 5;
    salt = volumes[5].salt;
    filling_block = block_at(5, 2, 200);
    filling_address = {10'd5, filling_block};
    hold_block[filling_address] = 1'b1;
    fill_label = offer(5, filling_block, 8'hFF, 3'd0);
    while (reads_outstanding(filling_address) == 0) @(posedge clk);
    be_force_low = 1'b1;
    set_volume(5, 1'b0, 1'b0, salt, RING_OK);
    release_block(filling_address);
    wait_cycles(60);
    label = offer(5, filling_block, 8'h81, 3'd1);
    wait_cycles(80);
    if (!results.exists(label) || results[label].first_kind != RETRY)
      fail("write to a disabled volume while the fill answer waits: the first answer is not RETRY");
    be_force_low = 1'b0;
    wait_answered(label, 3000, "retried write");
    expect_kind(label, WRITE, "write to a disabled volume once the fill answer is accepted");
    expect_kind(fill_label, RELEASED, "read whose fill answer was held");
    set_volume(5, 1'b1, 1'b0, salt, RING_OK);
    volume_step(5, filling_block, 8'hFF, 3'd0, HIT, "read after the retried write and the enable");
    check_counters("after the disabled volumes");
  endtask

  // Offers now the completions of up to count old READs owed to the held FLUSH, as a backend
  // that answers some old READs before the second reset.
  function automatic int answer_late(int count);
    int sent = 0;
    fill_message_t kept [$];
    while (flush_owed.size() != 0) begin
      fill_message_t message;
      message = flush_owed.pop_front();
      if (message.kind != FILL_DONE && sent < count) begin
        fill_queue.push_back(message);
        sent++;
      end else kept.push_back(message);
    end
    flush_owed = kept;
    return sent;
  endfunction

  logic [15:0] counter_address [24] = '{16'h1400, 16'h1401, 16'h2000, 16'h2001, 16'h2002, 16'h2003, 16'h2004,
                                          16'h3000, 16'h3001, 16'h3002, 16'h3003, 16'h3004, 16'h4000, 16'h4001,
                                          16'h4002, 16'h4003, 16'h4004, 16'h5000, 16'h5001, 16'h5002, 16'h5003,
                                          16'h5004, 16'h6000, 16'h6001};

  // Registers, counters, errors and DR-9.
  task automatic run_ring();
    logic [31:0] value;
    logic [36:0] block;
    logic [36:0] alias_block;
    logic [9:0]  first_salt;
    logic [9:0]  second_salt;
    int unsigned label;
    int status;
    configure_volumes();

    // STATUS AND READ-ONLY REGISTERS
    read_register(0, 0, value);
    if (value[0] != 1'b1) fail("STATUS bit 0 is low while the core is ready");
    ring_expect(1'b1, 16'h0000, 32'h0, RING_REFUSED, value);
    ring_expect(1'b1, 16'h2005, 32'h7, RING_REFUSED, value);
    ring_expect(1'b1, 16'h3006, 32'h7, RING_REFUSED, value);
    check_register(3, 6, mshr_entries, "MSHR_SIZE after a refused write");

    // MISSING REGISTERS
    ring_expect(1'b0, 16'h0002, 32'h0, RING_REFUSED, value);
    ring_expect(1'b0, 16'h1402, 32'h0, RING_REFUSED, value);
    ring_expect(1'b0, 16'h2007, 32'h0, RING_REFUSED, value);
    ring_expect(1'b0, 16'h6002, 32'h0, RING_REFUSED, value);
    ring_expect(1'b0, 16'h7000, 32'h0, RING_REFUSED, value);
    ring_expect(1'b1, 16'hF000, 32'h1, RING_REFUSED, value);

    // VOLUME ENTRIES
    set_volume(12, 1'b1, 1'b1, 10'h2A5, RING_OK);
    check_register(1, 12, {19'd0, 1'b1, 10'h2A5, 2'b11}, "VOLUME[12] after enabling");
    set_volume(13, 1'b0, 1'b0, 10'h155, RING_OK);
    set_volume(13, 1'b0, 1'b0, 10'h0AA, RING_OK);
    check_register(1, 13, {19'd0, 1'b0, 10'h0AA, 2'b00}, "VOLUME[13] salt of a volume never enabled");

    // ONE VOLUME IN EACH QUARTER OF THE TABLE
    // Complementary entries, then enabled as write-allocate with a write miss and a read of it.
    for (int quarter = 0; quarter < 4; quarter++) begin
      int volume;
      volume = quarter * 256 + 77;
      set_volume(volume, 1'b0, 1'b1, 10'h2AA, RING_OK);
      check_register(1, volume, {19'd0, 1'b0, 10'h2AA, 2'b10}, $sformatf("VOLUME[%0d] first pattern", volume));
      set_volume(volume, 1'b0, 1'b0, 10'h155, RING_OK);
      check_register(1, volume, {19'd0, 1'b0, 10'h155, 2'b00}, $sformatf("VOLUME[%0d] second pattern", volume));
      set_volume(volume, 1'b1, 1'b0, 10'h155, RING_OK);
      check_register(1, volume, {19'd0, 1'b1, 10'h155, 2'b01}, $sformatf("VOLUME[%0d] enabled", volume));
      block = block_at(volume, quarter, 50);
      label = offer(volume, block, 8'h10, 3'd1);
      wait_idle(2000, "write miss in each quarter of the volume table");
      expect_kind(label, WRITE, $sformatf("write-allocate miss of volume %0d", volume));
      label = offer(volume, block, 8'h10, 3'd0);
      wait_idle(2000, "read in each quarter of the volume table");
      expect_kind(label, HIT, $sformatf("read of the written sector of volume %0d", volume));
    end

    // DR-9: SALT OF AN ENABLED VOLUME
    first_salt = volumes[5].salt;
    second_salt = first_salt ^ 10'h155;
    block = block_at(5, 2, 44);
    label = offer(5, block, 8'hFF, 3'd0);
    wait_idle(2000, "DR-9 fill");
    set_volume(5, 1'b1, 1'b0, second_salt, RING_REFUSED);
    check_register(1, 5, {19'd0, 1'b1, first_salt, 2'b01}, "VOLUME[5] after a refused salt write");
    alias_block = block;
    alias_block[9:0] = block[9:0] ^ first_salt ^ second_salt;
    label = offer(5, alias_block, 8'hFF, 3'd0);
    wait_idle(2000, "DR-9 alias");
    expect_kind(label, RELEASED, "DR-9 read of the block that the new salt would alias");
    set_volume(5, 1'b0, 1'b0, first_salt, RING_OK);
    set_volume(5, 1'b0, 1'b0, second_salt, RING_REFUSED);
    set_volume(5, 1'b1, 1'b0, first_salt, RING_OK);
    label = offer(5, block, 8'hFF, 3'd0);
    wait_idle(2000, "DR-9 reread");
    expect_kind(label, HIT, "DR-9 reread after the volume was enabled again");

    // COUNTERS
    build_pool(8, 10, 32);
    traffic_odd_percent = 5;
    traffic(600, 8);
    wait_idle(6000, "counter traffic");
    check_counters("after the ring traffic");
    ring_expect(1'b1, 16'h2000, 32'hFFFF_FFFE, RING_OK, value);
    bank_lookups[0] = 32'hFFFF_FFFE;
    for (int item = 0; item < 3; item++) void'(offer(5, block_at(5, 0, 3 + item), 8'h01, 3'd1));
    wait_idle(1000, "counter saturation");
    check_register(2, 0, 32'hFFFF_FFFF, "bank 0 LOOKUPS after saturation");
    ring_expect(1'b1, 16'h2001, 32'd5, RING_OK, value);
    check_register(2, 1, 32'd5, "bank 0 HITS after a write");
    ring_expect(1'b1, 16'h0001, 32'd0, RING_OK, value);

    // EVERY COUNTER WRITTEN
    // Two complementary values bring every bit of each counter through its write and read paths.
    foreach (counter_address[item]) begin
      ring_expect(1'b1, counter_address[item], 32'hAAAA_AAAA, RING_OK, value);
      check_register(counter_address[item][15:12], counter_address[item][11:0], 32'hAAAA_AAAA,
                     $sformatf("counter 0x%04h after a write", counter_address[item]));
      ring_expect(1'b1, counter_address[item], 32'h5555_5555, RING_OK, value);
    end
    lookups_total = 32'h5555_5555;
    fill_drops = 32'h5555_5555;
    reads_total = 32'h5555_5555;
    answers_total = 32'h5555_5555;
    for (int bank = 0; bank < 4; bank++) begin
      bank_lookups[bank] = 32'h5555_5555;
      bank_hits[bank] = 32'h5555_5555;
      bank_misses[bank] = 32'h5555_5555;
      bank_retries[bank] = 32'h5555_5555;
      bank_stale[bank] = 32'h5555_5555;
    end
    traffic(200, 8);
    wait_idle(4000, "traffic after the counter writes");
    check_counters("after every counter was written");

    // PASS-THROUGH AND BUSY IN PLACE
    for (int item = 0; item < 6; item++) ring_frame({2'd0, 6'd2 + item[5:0], 16'h1000, 32'hCAFE_0000 + item});
    fork
      ring_request(1'b0, 16'h2006, 32'd0, status, value);
      begin
        // A second request while one is open, then a full ring for 30 cycles.
        repeat (3) @(negedge ring_clk);
        ring_busy_address = 16'h3006;
        ring_busy_address_armed = 1'b1;
        ring_in_valid = 1'b1;
        ring_in_data = {2'd0, 6'd1, 16'h3006, 32'd0};
        for (int item = 0; item < 30; item++) begin
          @(negedge ring_clk);
          ring_in_valid = 1'b1;
          ring_in_data = {2'd1, 6'd4, 16'h0100, 32'h5555_0000 + item};
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
    join
    if (status != RING_OK || value != mshr_entries) fail($sformatf("read under ring traffic: %s, value %0d", status_name(status), value));
    read_register(0, 1, value);
    if (value != 1) fail($sformatf("BUSY_COUNT reads %0d after one busy answer", value));

    // BUSY_COUNT SATURATES
    ring_expect(1'b1, 16'h0001, 32'hFFFF_FFFF, RING_OK, value);
    fork
      ring_request(1'b0, 16'h2006, 32'd0, status, value);
      begin
        repeat (3) @(negedge ring_clk);
        ring_busy_address = 16'h4006;
        ring_busy_address_armed = 1'b1;
        ring_in_valid = 1'b1;
        ring_in_data = {2'd0, 6'd1, 16'h4006, 32'd0};
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
    join
    if (status != RING_OK || value != mshr_entries) fail($sformatf("read beside a busy answer: %s, value %0d", status_name(status), value));
    check_register(0, 1, 32'hFFFF_FFFF, "BUSY_COUNT after a busy answer at all ones");
  endtask

  // SEQUENCE FILE
  // One step a line: operation (127:124), volume (123:112), block with the
  // bank and set in bits 9:0 (111:72), sectors (71:64), opcode (63:60) and an
  // argument (59:0). The bench applies the volume's salt to bits 9:0.
  // Each pass of the file adds its number to the bank of every block, so every case runs once in
  // every bank.
  logic [127:0] steps [0:1023];
  logic [1:0]   sequence_bank_shift = 2'd0;

  function automatic logic [46:0] step_address(logic [127:0] word);
    logic [46:0] address;
    address[46:37] = word[121:112];
    address[36:0] = word[108:72];
    address[9:0] = {word[81:80] + sequence_bank_shift, word[79:72]} ^ volumes[word[121:112]].salt;
    return address;
  endfunction

  task automatic run_sequences();
    int unsigned count;
    int unsigned case_number;
    int unsigned labels [int unsigned];
    int unsigned local_number;
    for (int step = 0; step < 1024; step++) steps[step] = '0;
    $readmemh("tests/cases/sequences.mem", steps);
    count = 0;
    case_number = 0;
    local_number = 0;
    for (int step = 0; step < 1024 && steps[step][127:124] != 4'h0; step++) begin
      logic [127:0] word;
      logic [46:0] address;
      word = steps[step];
      address = step_address(word);
      count++;
      case (word[127:124])
        4'h1: begin
          for (int copy = 0; copy < (word[31:0] > 1 ? word[31:0] : 1); copy++) begin
            labels[local_number] = offer(address[46:37], address[36:0], word[71:64], word[62:60]);
            local_number++;
          end
        end
        4'h2: wait_cycles(word[31:0]);
        4'h3: wait_idle(word[31:0] == 0 ? 3000 : word[31:0], $sformatf("case %0d", case_number));
        4'h4: hold_all = word[0];
        4'h5: begin
          if (word[0]) hold_block[address] = 1'b1;
          else release_block(address);
        end
        4'h6: hit_force_low = word[0];
        4'h7: be_force_low = word[0];
        4'h8: begin
          case_number = word[31:0];
          local_number = 0;
          labels.delete();
          note($sformatf("case %0d, banks shifted by %0d", case_number, sequence_bank_shift));
        end
        4'h9: begin
          if (!labels.exists(word[39:8]))
            fail($sformatf("case %0d: a step names lookup %0d, which the case never offered", case_number, word[39:8]));
          else expect_kind(labels[word[39:8]], word[2:0], $sformatf("case %0d lookup %0d", case_number, word[39:8]));
        end
        4'hA: begin
          if (!read_messages.exists(address) || read_messages[address] != word[31:0])
            fail($sformatf("case %0d: %0d READs of %s, expected %0d", case_number,
                           read_messages.exists(address) ? read_messages[address] : 0, block_name(address), word[31:0]));
        end
        4'hB: begin
          fill_delay_min = word[15:0];
          fill_delay_max = word[31:16];
        end
        4'hC: begin
          if (!labels.exists(word[39:8]) || !labels.exists(word[59:40]))
            fail($sformatf("case %0d: an order step names a lookup that the case never offered", case_number));
          else if (!answered(labels[word[39:8]]) || !answered(labels[word[59:40]]))
            fail($sformatf("case %0d: lookup %0d or %0d has no final descriptor", case_number, word[39:8], word[59:40]));
          else if (results[labels[word[39:8]]].answer_cycle >= results[labels[word[59:40]]].answer_cycle)
            fail($sformatf("case %0d: lookup %0d was answered at cycle %0d, not before lookup %0d at cycle %0d",
                           case_number, word[39:8], results[labels[word[39:8]]].answer_cycle, word[59:40],
                           results[labels[word[59:40]]].answer_cycle));
        end
        4'hD: begin
          if (!block_slot.exists(address) || !last_answer_known[block_slot[address]] ||
              last_answer_block[block_slot[address]] != address)
            fail($sformatf("case %0d: no fill answer seen for %s", case_number, block_name(address)));
          else if (last_answer_mask[block_slot[address]] != word[7:0])
            fail($sformatf("case %0d: the fill answer for %s copied 0x%02h, expected 0x%02h", case_number,
                           block_name(address), last_answer_mask[block_slot[address]], word[7:0]));
        end
        4'hE: begin
          if (answer_wait_hits.exists(address))
            note($sformatf("case %0d: fill answer %0d descriptor acceptances after its READ_DONE", case_number,
                           answer_wait_hits[address]));
          if (!answer_wait_hits.exists(address))
            fail($sformatf("case %0d: no fill answer seen for %s", case_number, block_name(address)));
          else if (answer_wait_hits[address] > word[31:0])
            fail($sformatf("case %0d: the fill answer for %s left %0d descriptor acceptances after its READ_DONE, limit %0d",
                           case_number, block_name(address), answer_wait_hits[address], word[31:0]));
        end
        4'hF: begin
          if (labels.exists(word[39:8]) && results.exists(labels[word[39:8]]) && read_hits.exists(address))
            note($sformatf("case %0d: READ %0d descriptor acceptances after lookup %0d", case_number,
                           read_hits[address] - results[labels[word[39:8]]].accept_hits, word[39:8]));
          if (!labels.exists(word[39:8]) || !results.exists(labels[word[39:8]]))
            fail($sformatf("case %0d: a step names lookup %0d, which was never accepted", case_number, word[39:8]));
          else if (!read_hits.exists(address))
            fail($sformatf("case %0d: no READ seen for %s", case_number, block_name(address)));
          else if (read_hits[address] - results[labels[word[39:8]]].accept_hits > word[7:0])
            fail($sformatf("case %0d: the READ of %s left %0d descriptor acceptances after lookup %0d, limit %0d",
                           case_number, block_name(address), read_hits[address] - results[labels[word[39:8]]].accept_hits,
                           word[39:8], word[7:0]));
        end
        default: fail($sformatf("sequence step %0d has an unknown operation %0h", step, word[127:124]));
      endcase
    end
    if (count == 0) fail("tests/cases/sequences.mem holds no steps");
    wait_idle(4000, "sequence file");
  endtask

  // QUEUE FULL
  // The egress holds for each bank a hit queue of HIT_CREDITS entries and a miss queue of MISS_CREDITS. The bench
  // sees only the ports. With another bank's descriptor held in the east port register by hit_ready, a bank's
  // whole stock of hit credits waits in its queue, and must leave one a cycle from the edge after that descriptor
  // once hit_ready rises. Fewer would mean a lost credit or a bubble, more a queue holding more than its credits.
  // The next descriptor is made with a returned credit and comes one credit round trip after the first.
  localparam int unsigned HIT_CREDITS = 8;
  localparam int unsigned MISS_CREDITS = 4;
  localparam int unsigned RATE_LOOKUPS = 160;
  localparam int unsigned RATE_SKIPPED = 32;

  int unsigned probe_backlog = 0;
  int unsigned probe_round_trip = 0;
  real         probe_rate = 1.0;
  real         probe_bound = 1.0;
  int unsigned probe_miss_burst = 0;
  int unsigned probe_miss_round_trip = 0;

  // Backlog of one bank behind hit_ready, then its drain.
  task automatic hit_queue_round(input int bank, input int other, input logic [46:0] warm [$], input logic [46:0] held);
    int unsigned first;
    int unsigned backlog;
    int unsigned round_trip;
    int waited;
    hit_force_low = 1'b1;
    wait_cycles(2);
    void'(offer(held[46:37], held[36:0], 8'hFF, 3'd0));
    waited = 0;
    while (!(hit_valid === 1'b1 && hit_data[51:50] == other[1:0]) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 200) fail($sformatf("queue full: the descriptor of bank %0d did not reach the hit port (bench fault)", other));
    for (int item = 0; item < 3 * HIT_CREDITS; item++) void'(offer(warm[item % warm.size()][46:37], warm[item % warm.size()][36:0], 8'hFF, 3'd0));
    wait_cycles(100);
    hit_bank_log.delete();
    hit_cycle_log.delete();
    hit_bank_logging = 1'b1;
    hit_force_low = 1'b0;
    wait_idle(2000, "queue full drain");
    hit_bank_logging = 1'b0;

    if (hit_bank_log.size() != 3 * HIT_CREDITS + 1 || hit_bank_log[0] != other[1:0]) begin
      fail($sformatf("queue full: %0d descriptors after hit_ready rose, expected %0d with the first from bank %0d", hit_bank_log.size(),
                     3 * HIT_CREDITS + 1, other));
      return;
    end
    first = hit_cycle_log[0] + 1;
    backlog = 0;
    while (1 + backlog < hit_bank_log.size() && hit_cycle_log[1 + backlog] == first + backlog) backlog++;
    round_trip = (1 + backlog < hit_bank_log.size()) ? hit_cycle_log[1 + backlog] - first : 0;
    note($sformatf("queue full: bank %0d left %0d descriptors back to back after hit_ready rose, the next %0d cycles after the first",
                   bank, backlog, round_trip));
    if (backlog != HIT_CREDITS)
      fail($sformatf("queue full: %0d descriptors of bank %0d left back to back from the edge after the other bank's, it has %0d hit credits",
                     backlog, bank, HIT_CREDITS));
    if (probe_backlog == 0 || backlog < probe_backlog) probe_backlog = backlog;
    if (round_trip > probe_round_trip) probe_round_trip = round_trip;
  endtask

  // A long stream of HITs to one bank with the other banks idle. Its credits bound the rate from above.
  task automatic hit_queue_rate(input int bank, input logic [46:0] warm [$]);
    real rate;
    real bound;
    hit_bank_log.delete();
    hit_cycle_log.delete();
    hit_bank_logging = 1'b1;
    for (int item = 0; item < RATE_LOOKUPS; item++)
      void'(offer(warm[item % warm.size()][46:37], warm[item % warm.size()][36:0], random_sectors(), 3'd0));
    wait_idle(4000, "queue full rate");
    hit_bank_logging = 1'b0;
    if (hit_bank_log.size() != RATE_LOOKUPS) begin
      fail($sformatf("queue full rate: %0d descriptors for %0d lookups", hit_bank_log.size(), RATE_LOOKUPS));
      return;
    end
    rate = (RATE_LOOKUPS - 1 - RATE_SKIPPED) * 1.0 / (hit_cycle_log[RATE_LOOKUPS - 1] - hit_cycle_log[RATE_SKIPPED]);
    bound = (probe_round_trip > HIT_CREDITS) ? HIT_CREDITS * 1.0 / probe_round_trip : 1.0;
    note($sformatf("queue full: bank %0d alone takes %0.3f lookups a cycle, its credits allow %0.3f", bank, rate, bound));
    if (rate > bound + 0.0005)
      fail($sformatf("queue full: bank %0d alone takes %0.3f lookups a cycle, more than its credits allow (%0.3f)", bank, rate, bound));
    if (rate < probe_rate) probe_rate = rate;
    probe_bound = bound;
  endtask

  // READs of one bank that wait behind be_ready must leave one a cycle. The backend answers them only once they
  // have gone, so no fill answer waits behind be_ready.
  task automatic miss_queue_held(input int bank);
    int unsigned labels [$];
    int unsigned burst;
    hold_all = 1'b1;
    be_force_low = 1'b1;
    for (int item = 0; item < mshr_entries; item++) labels.push_back(offer(5, block_at(5, bank, 100 + item), 8'hFF, 3'd0));
    wait_cycles(100);
    be_log.delete();
    be_cycle_log.delete();
    be_logging = 1'b1;
    be_force_low = 1'b0;
    wait_cycles(40);
    be_logging = 1'b0;
    hold_all = 1'b0;
    wait_idle(2000, "queue full, READs behind be_ready");
    foreach (labels[item]) expect_kind(labels[item], RELEASED, "queue full, READs behind be_ready");
    burst = 0;
    while (burst < be_log.size() && be_log[burst][63:62] == BE_READ && be_cycle_log[burst] == be_cycle_log[0] + burst) burst++;
    note($sformatf("queue full: %0d READs of bank %0d left back to back after be_ready rose, %0d messages in all", burst, bank,
                   be_log.size()));
    if (burst != mshr_entries || be_log.size() != mshr_entries)
      fail($sformatf("queue full: %0d of the %0d READs of bank %0d waiting behind be_ready left back to back, and %0d messages in all",
                     burst, mshr_entries, bank, be_log.size()));
  endtask

  // READs of one bank that meet the fill answers of the other three banks at the miss merge.
  task automatic miss_queue_contention(input int bank);
    int unsigned labels [$];
    logic [36:0] blocks [$];
    bit waiting;
    int waited;
    for (int item = 0; item < 3 * mshr_entries; item++) begin
      blocks.push_back(block_at(5, (bank + 1 + item % 3) % 4, 140 + item / 3));
      hold_block[{10'd5, blocks[item]}] = 1'b1;
      labels.push_back(offer(5, blocks[item], 8'hFF, 3'd0));
    end
    waiting = 1'b1;
    waited = 0;
    while (waiting && waited < 1000) begin
      @(posedge clk);
      waited++;
      waiting = 1'b0;
      for (int other = 1; other < 4; other++) if (reads_outstanding_in_bank((bank + other) % 4) != mshr_entries) waiting = 1'b1;
    end
    if (waiting) fail($sformatf("queue full: the banks beside bank %0d did not fill their MSHR entries (bench fault)", bank));
    wait_cycles(20);
    fill_delay_min = 0;
    fill_delay_max = 0;
    foreach (blocks[item]) release_block({10'd5, blocks[item]});
    for (int item = 0; item < mshr_entries; item++) labels.push_back(offer(5, block_at(5, bank, 180 + item), 8'hFF, 3'd0));
    wait_idle(3000, "queue full, miss merge");
    fill_delay_min = 4;
    fill_delay_max = 30;
    foreach (labels[item]) expect_kind(labels[item], RELEASED, "queue full, miss merge");
  endtask

  // Misses to one bank back to back, with be_ready high. The READs leave as the bank's miss credits allow: as
  // many back to back as it has credits, then one each time a credit comes back.
  task automatic miss_queue_burst(input int bank);
    int unsigned labels [$];
    int unsigned burst;
    int unsigned round_trip;
    be_log.delete();
    be_cycle_log.delete();
    be_logging = 1'b1;
    for (int item = 0; item < mshr_entries; item++) labels.push_back(offer(5, block_at(5, bank, 220 + item), 8'hFF, 3'd0));
    wait_idle(2000, "queue full, miss burst");
    be_logging = 1'b0;
    foreach (labels[item]) expect_kind(labels[item], RELEASED, "queue full, miss burst");
    for (int item = 0; item < be_log.size(); item++) begin
      if (be_log[item][63:62] != BE_READ) begin
        be_log.delete(item);
        be_cycle_log.delete(item);
        item--;
      end
    end
    burst = (be_log.size() != 0) ? 1 : 0;
    while (burst < be_log.size() && be_cycle_log[burst] == be_cycle_log[0] + burst) burst++;
    round_trip = (burst < be_log.size()) ? be_cycle_log[burst] - be_cycle_log[0] : 0;
    note($sformatf("queue full: bank %0d sent %0d READs back to back, the next %0d cycles after the first", bank, burst, round_trip));
    if (burst < MISS_CREDITS)
      fail($sformatf("queue full: bank %0d sent only %0d READs back to back, it has %0d miss credits", bank, burst, MISS_CREDITS));
    if (probe_miss_burst == 0 || burst < probe_miss_burst) probe_miss_burst = burst;
    if (round_trip > probe_miss_round_trip) probe_miss_round_trip = round_trip;
  endtask

  task automatic run_queue_full();
    logic [46:0] warm [4][$];
    logic [46:0] held [4];
    set_volume(5, 1'b1, 1'b0, random32()[9:0], RING_OK);
    for (int bank = 0; bank < 4; bank++) begin
      for (int item = 0; item < 2 * HIT_CREDITS; item++) begin
        warm[bank].push_back({10'd5, block_at(5, bank, 10 + item)});
        void'(offer(5, warm[bank][item][36:0], 8'hFF, 3'd0));
      end
      held[bank] = {10'd5, block_at(5, bank, 40)};
      void'(offer(5, held[bank][36:0], 8'hFF, 3'd0));
    end
    wait_idle(4000, "queue full warm-up");

    // HIT QUEUES
    // Each bank twice, so that the second backlog shows every credit of the first back.
    for (int bank = 0; bank < 4; bank++) begin
      for (int round = 0; round < 2; round++) hit_queue_round(bank, (bank + 2) % 4, warm[bank], held[(bank + 2) % 4]);
      hit_queue_rate(bank, warm[bank]);
    end
    $display("FIGURE queue_full_hit_backlog %0d", probe_backlog);
    $display("FIGURE queue_full_hit_round_trip_cycles %0d", probe_round_trip);
    $display("FIGURE queue_full_bank_lookups_per_cycle %0.3f", probe_rate);
    $display("FIGURE queue_full_credit_bound_per_cycle %0.3f", probe_bound);

    // MISS QUEUES
    // The backend FIFO takes every message that can wait, one for each MSHR entry, so be_ready alone never backs
    // up a miss queue. The merge backs one up when fill answers and READs of several banks meet, but it serves each
    // bank at least once in four cycles and a miss credit takes five to come back, so a miss queue never fills.
    for (int bank = 0; bank < 4; bank++) begin
      miss_queue_held(bank);
      miss_queue_contention(bank);
      miss_queue_burst(bank);
    end
    $display("FIGURE queue_full_miss_burst %0d", probe_miss_burst);
    if (probe_miss_round_trip != 0) $display("FIGURE queue_full_miss_round_trip_cycles %0d", probe_miss_round_trip);
    else note("queue full: every burst of READs left back to back, so no miss credit came back within a burst");
    check_counters("after the full queues");
  endtask

  // RING RESET IN EACH CYCLE OF A FRAME'S TRIP
  // A VOLUME write is taken off the ring at edge E0, crosses to clk, runs the chain with its hop register, and its
  // answer crosses back and is put on ring_out. Each reset kind meets it in every clk cycle from the one in which the
  // request waits on ring_in to the one after the ring master samples the response. Both clocks are stopped and
  // started again before every frame, so each trip runs cycle for cycle as the reference trip.
  localparam int TRIP_RING = 0;
  localparam int TRIP_CORE = 1;
  localparam int TRIP_BOTH = 2;
  localparam int TRIP_LOST = 0;        // lost on entry, no effect
  localparam int TRIP_DROPPED = 1;     // taken, its response dropped
  localparam int TRIP_BUSY = 2;        // answered busy
  localparam int TRIP_COMPLETED = 3;   // answered OK
  localparam int TRIP_LEAD_EDGES = 2;  // ring edges from the restart to E0
  localparam int TRIP_FIRST_CYCLE = -4;

  realtime     trip_start_ns = 0.0;
  int unsigned trip_start_edge = 0;
  int          trip_take_clk = 0;      // first clk edge after E0, counted from the restart
  int          trip_sample_edge = 0;   // ring edges from E0 to the one at which the response is sampled
  int          trip_last_cycle = 0;
  int          trip_act_edge = 0;      // ring edges from E0 to the one that first saw ring_rst_n low
  int          trip_stretch = 0;
  int unsigned trip_ring_release = 0;  // ring_cycle in the low half before edge 0
  logic [31:0] trip_busy_count = '0;
  int unsigned trip_counts [3][4];
  int unsigned trip_stretched = 0;
  bit          trip_watch = 1'b0;
  int          trip_got_edge = -1;
  int unsigned trip_lookup_label = 0;
  int unsigned trip_lookup_cycle = 0;
  logic [9:0]  trip_salt = '0;

  function automatic longint trip_clk_ps(int edge_index);
    return longint'(clk_low_ps) + longint'(edge_index) * longint'(clk_low_ps + clk_high_ps);
  endfunction

  function automatic longint trip_ring_ps(int edge_index);
    return 64'd6300 + 64'd10000 * longint'(edge_index);
  endfunction

  function automatic int trip_clk_after(longint time_ps);
    int edge_index = 0;
    while (trip_clk_ps(edge_index) <= time_ps) edge_index++;
    return edge_index;
  endfunction

  function automatic string trip_kind_name(int kind);
    case (kind)
      TRIP_RING: return "ring_rst_n";
      TRIP_CORE: return "rst_n";
      default: return "both resets";
    endcase
  endfunction

  function automatic string trip_outcome_name(int outcome);
    case (outcome)
      TRIP_LOST: return "lost on entry";
      TRIP_DROPPED: return "response dropped";
      TRIP_BUSY: return "busy";
      default: return "completed";
    endcase
  endfunction

  // The response is seen in the ring monitor at a rising edge and read here at the falling edge after it.
  always @(negedge ring_clk) begin
    if (trip_watch && trip_got_edge < 0 && ring_got)
      trip_got_edge = int'(ring_cycle) - 1 - int'(trip_start_edge) - TRIP_LEAD_EDGES;
  end

  task automatic trip_wait_until(input longint at_ps);
    realtime delay_ns;
    delay_ns = at_ps / 1000.0 - ($realtime - trip_start_ns);
    if (delay_ns < 0.0) fail($sformatf("ring trip: an event %0.3f ns in the past (bench fault)", -delay_ns));
    else #(delay_ns);
  endtask

  // Both clocks restart in the phase that they have at time 0.
  task automatic trip_align_clocks();
    clocks_running = 1'b0;
    #20;
    trip_start_edge = ring_cycle;
    clocks_running = 1'b1;
    trip_start_ns = $realtime;
  endtask

  function automatic logic [31:0] trip_saturated(logic [31:0] count);
    return (count == 32'hFFFF_FFFF) ? count : count + 32'd1;
  endfunction

  // The resets of one case. The pins fall 0.1 ns into clk cycle c of the trip, whose closing edge is the first
  // that sees rst_n low. For ring_rst_n the ring_clk cycle before is lengthened where that moves a ring edge of the
  // trip into clk cycle c, so the ring side is cleared in that cycle. Each pin is held for exactly four rising
  // edges of its clock and released at a falling edge.
  task automatic trip_apply(input int kind, input int trip_cycle, input int volume, input logic [31:0] entry);
    int target;
    longint fall_ps;
    int natural_edge;
    int acting_edge;
    realtime release_ns;
    target = trip_take_clk + trip_cycle - 1;
    fall_ps = trip_clk_ps(target - 1) + 100;
    trip_stretch = 0;
    acting_edge = 0;
    if (kind != TRIP_CORE) begin
      natural_edge = 0;
      while (trip_ring_ps(natural_edge) <= fall_ps) natural_edge++;
      acting_edge = natural_edge;
      if (natural_edge - 1 > TRIP_LEAD_EDGES && natural_edge - 1 < TRIP_LEAD_EDGES + trip_sample_edge &&
          trip_ring_ps(natural_edge) > trip_clk_ps(target)) begin
        acting_edge = natural_edge - 1;
        trip_stretch = target - trip_clk_after(trip_ring_ps(acting_edge));
        trip_wait_until(trip_ring_ps(acting_edge - 1) + 2000);
        ring_slip_ns = trip_stretch * (clk_low_ps + clk_high_ps) / 1000.0;
        trip_stretched++;
      end
      if (trip_ring_ps(acting_edge) + trip_stretch * (clk_low_ps + clk_high_ps) <= fall_ps)
        fail("ring trip: the ring reset falls after the edge meant to see it (bench fault)");
    end
    trip_act_edge = acting_edge - TRIP_LEAD_EDGES;
    trip_wait_until(fall_ps);

    traffic_on = 1'b0;
    offer_queue.delete();
    hit_ready_percent = 100;
    if (kind != TRIP_CORE) ring_rst_n = 1'b0;
    if (kind != TRIP_RING) rst_n = 1'b0;
    if (kind == TRIP_RING && trip_act_edge > 0) begin
      volumes[volume].enable = 1'b1;
      volumes[volume].write_around = entry[1];
      volumes[volume].salt = entry[11:2];
      volumes[volume].enabled_since = 1'b1;
    end
    if (kind == TRIP_RING) front_pause = 1'b1;
    trip_lookup_label = offer(volume, block_at(volume, random_below(4), random_below(256)), 8'hFF, 3'd0);

    fork
      begin
        if (kind != TRIP_RING) begin
          repeat (4) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
      end
      begin
        if (kind != TRIP_RING) begin
          repeat (2) @(posedge clk);
          hold_all = 1'b0;
        end
      end
      begin
        if (kind != TRIP_CORE) begin
          repeat (4) @(posedge ring_clk);
          release_ns = $realtime + 5.0;
          // The front end takes the lookup at the last clk edge before the release, so that it is sampled at
          // the first clk edge after it.
          if (kind == TRIP_RING) begin
            do @(negedge clk);
            while ($realtime + (clk_low_ps + clk_high_ps) / 1000.0 + clk_low_ps / 1000.0 < release_ns);
            if ($realtime + clk_low_ps / 1000.0 > release_ns) fail("ring trip: missed the clk edge before the ring release (bench fault)");
            front_pause = 1'b0;
            trip_lookup_cycle = cycle + 1;
          end
          @(negedge ring_clk);
          ring_rst_n = 1'b1;
          trip_ring_release = ring_cycle;
        end
      end
    join
  endtask

  // One frame without a reset. Its response edge fixes the outcome of every case.
  task automatic trip_reference(input int volume);
    int status;
    logic [31:0] value;
    logic [31:0] entry;
    entry = {20'd0, 1'b0, random32()[9:0], random32()[0], 1'b1};
    trip_align_clocks();
    ring_got = 1'b0;
    trip_got_edge = -1;
    trip_watch = 1'b1;
    ring_request(1'b1, {4'd1, volume[11:0]}, entry, status, value, trip_start_edge + TRIP_LEAD_EDGES);
    repeat (2) @(negedge ring_clk);
    trip_watch = 1'b0;
    if (status != RING_OK || value != {19'd0, 1'b1, entry[11:0]})
      fail($sformatf("ring trip reference: %s with 0x%0h", status_name(status), value));
    volumes[volume].enable = 1'b1;
    volumes[volume].write_around = entry[1];
    volumes[volume].salt = entry[11:2];
    volumes[volume].enabled_since = 1'b1;
    if (trip_sample_edge == 0) trip_sample_edge = trip_got_edge;
    else if (trip_got_edge != trip_sample_edge)
      fail($sformatf("ring trip reference: response at edge %0d after the take, the first took %0d", trip_got_edge,
                     trip_sample_edge));
  endtask

  task automatic trip_case(input int kind, input int trip_cycle, input int volume);
    int status;
    int expected;
    logic [31:0] value;
    logic [31:0] entry;
    logic [31:0] start_count;
    int unsigned base;
    int unsigned label;
    realtime rise_ns;
    string what;

    // RANDOM START STATE
    // Random traffic, with READs held for a core reset, and BUSY_COUNT at a random value.
    start_count = random32();
    if (chance(10)) start_count = 32'hFFFF_FFFF;
    ring_expect(1'b1, 16'h0001, start_count, RING_OK, value);
    trip_busy_count = start_count;
    hold_all = kind != TRIP_RING;
    hit_ready_percent = 70 + random_below(31);
    traffic_on = 1'b1;
    fork traffic_background(6); join_none
    wait_cycles(20 + random_below(120));

    // THE FRAME AND THE RESET
    entry = {20'd0, 1'b0, random32()[9:0], random32()[0], 1'b1};
    trip_align_clocks();
    ring_got = 1'b0;
    trip_got_edge = -1;
    trip_watch = 1'b1;
    fork
      ring_request(1'b1, {4'd1, volume[11:0]}, entry, status, value, trip_start_edge + TRIP_LEAD_EDGES);
      trip_apply(kind, trip_cycle, volume, entry);
    join
    repeat (2) @(negedge ring_clk);
    trip_watch = 1'b0;
    label = trip_lookup_label;
    if (kind == TRIP_CORE) what = $sformatf("%s in cycle %0d of the trip", trip_kind_name(kind), trip_cycle);
    else what = $sformatf("%s in cycle %0d of the trip (seen first at ring edge E0+%0d, after %0d added clk periods)",
                          trip_kind_name(kind), trip_cycle, trip_act_edge, trip_stretch);

    // OUTCOME
    // The ring side takes the core's answer two edges after it samples the acknowledge, six edges before the
    // response is sampled, and only while the core-ready flag that it sampled with it is high. That flag falls at
    // the second clk edge after rst_n falls.
    if (kind == TRIP_CORE)
      expected = (trip_clk_ps(trip_take_clk + trip_cycle) < trip_ring_ps(TRIP_LEAD_EDGES + trip_sample_edge - 7)) ?
                 TRIP_BUSY : TRIP_COMPLETED;
    else if (trip_act_edge <= 0) expected = TRIP_LOST;
    else if (trip_act_edge <= trip_sample_edge) expected = TRIP_DROPPED;
    else expected = TRIP_COMPLETED;
    trip_counts[kind][expected]++;
    case (expected)
      TRIP_LOST, TRIP_DROPPED:
        if (status != RING_LOST) fail($sformatf("%s: %s, expected %s", what, status_name(status), trip_outcome_name(expected)));
      TRIP_BUSY:
        if (status != RING_BUSY) fail($sformatf("%s: %s, expected busy", what, status_name(status)));
      default: begin
        if (status != RING_OK || value != {19'd0, 1'b1, entry[11:0]})
          fail($sformatf("%s: %s with 0x%0h, expected OK", what, status_name(status), value));
        else if (kind != TRIP_CORE && trip_got_edge != trip_sample_edge)
          fail($sformatf("%s: response at edge %0d, expected %0d", what, trip_got_edge, trip_sample_edge));
        else if (kind == TRIP_CORE && (trip_got_edge > trip_sample_edge || trip_got_edge < trip_sample_edge - 2))
          fail($sformatf("%s: response at edge %0d, expected %0d to %0d", what, trip_got_edge, trip_sample_edge - 2,
                         trip_sample_edge));
      end
    endcase
    if (kind != TRIP_CORE) trip_busy_count = '0;
    if (expected == TRIP_BUSY) trip_busy_count = trip_saturated(trip_busy_count);

    // FIRST ACCESSES AFTER THE RELEASE
    if (kind == TRIP_RING) begin
      // Edge 3 is the first at which a request for the core is taken. The VOLUME entry then holds the write
      // unless the frame was lost on entry, and the lookup sampled at the first clk edge after the release sees it.
      ring_expect(1'b0, 16'h1005, 32'd0, RING_OK, value, trip_ring_release + 3);
      if (value != {19'd0, volumes[5].enabled_since, volumes[5].salt, volumes[5].write_around, volumes[5].enable})
        fail($sformatf("%s: VOLUME[5] at edge 3 after the ring release reads 0x%0h", what, value));
      read_register(1, volume, value);
      if (value != ((expected == TRIP_LOST) ? 32'd0 : {19'd0, 1'b1, entry[11:0]}))
        fail($sformatf("%s: VOLUME[%0d] reads 0x%0h after the release", what, volume, value));
      // A salt change that took effect holds lookups until the writes that read the old entry have had their
      // descriptors accepted, and lk_ready is high again at the third edge after the last of them. A lookup
      // presented before the trip may then go first.
      wait_answered(label, 1000, what);
      if (results.exists(label) && results[label].accept_cycle != trip_lookup_cycle &&
          !(expected != TRIP_LOST && entry[11:2] != 10'd0 && salt_hold_rise >= trip_lookup_cycle &&
            results[label].accept_cycle >= salt_hold_rise && results[label].accept_cycle <= salt_hold_rise + 1))
        fail($sformatf("%s: the lookup was accepted at cycle %0d, the first clk edge after the release is %0d", what,
                       results[label].accept_cycle, trip_lookup_cycle));
      if (results.exists(label) && results[label].accept_cycle != trip_lookup_cycle)
        note($sformatf("%s: the lookup was held by the salt change until cycle %0d", what, results[label].accept_cycle));
      expect_kind(label, (expected == TRIP_LOST) ? BYPASS : RELEASED, what);
    end else begin
      if (kind == TRIP_BOTH) begin
        // Station 0 answers from edge 2, and the core is still sweeping.
        ring_expect(1'b0, 16'h0000, 32'd0, RING_OK, value, trip_ring_release + 2);
        if (value != 32'd0) fail($sformatf("%s: STATUS at edge 2 after the ring release reads %0d", what, value));
      end
      wait_ready(2000, what);
      wait_cycles(4);
      if (first_lookup_pending || first_lookup_cycle != flush_taken_cycle + 3)
        fail($sformatf("%s: the lookup held through the reset went %0d edges after the FLUSH_DONE, not 3", what,
                       first_lookup_cycle - flush_taken_cycle));

      // The core-ready flag rises with lk_ready. The fourth ring edge after it is the first at which a request
      // for the core is taken. It enables volume 5 again for the traffic.
      rise_ns = flush_taken_ns + 2.0 * period_ns;
      @(posedge ring_clk);
      while ($realtime <= rise_ns) @(posedge ring_clk);
      base = ring_cycle;
      ring_expect(1'b1, 16'h1005, {20'd0, 1'b0, trip_salt, 1'b0, 1'b1}, RING_OK, value, base + 3);
      volumes[5].enable = 1'b1;
      volumes[5].write_around = 1'b0;
      volumes[5].salt = trip_salt;
      volumes[5].enabled_since = 1'b1;
      wait_answered(label, 1000, what);
      expect_kind(label, BYPASS, $sformatf("%s, lookup held through the reset to the swept VOLUME[%0d]", what, volume));
    end
    ring_expect(1'b0, 16'h0001, 32'd0, RING_OK, value);
    if (value != trip_busy_count) fail($sformatf("%s: BUSY_COUNT reads %0d, expected %0d", what, value, trip_busy_count));
  endtask

  task automatic run_ring_trip();
    int volume;
    int cases;
    // Some 260 cases, each with a sweep of 256 cycles in two of three, so this scenario has five times the watchdog.
    watchdog_cycles = 5 * watchdog_cycles;
    for (int kind = 0; kind < 3; kind++) for (int outcome = 0; outcome < 4; outcome++) trip_counts[kind][outcome] = 0;
    trip_stretched = 0;
    trip_sample_edge = 0;
    trip_salt = random32()[9:0];
    set_volume(5, 1'b1, 1'b0, trip_salt, RING_OK);
    build_pool(8, 10, 64);

    // REFERENCE TRIP
    trip_reference(98);
    trip_reference(99);
    trip_take_clk = trip_clk_after(trip_ring_ps(TRIP_LEAD_EDGES));
    trip_last_cycle = trip_clk_after(trip_ring_ps(TRIP_LEAD_EDGES + trip_sample_edge)) - trip_take_clk + 2;
    note($sformatf("ring trip: response sampled %0d ring edges after the take, clk cycles %0d to %0d of the trip",
                   trip_sample_edge, TRIP_FIRST_CYCLE, trip_last_cycle));
    if (trip_sample_edge < 7) fail("ring trip: the reference response came too early for the rule of the acknowledge (bench fault)");

    // SWEEP
    volume = 100;
    for (int trip_cycle = TRIP_FIRST_CYCLE; trip_cycle <= trip_last_cycle; trip_cycle++) begin
      for (int kind = 0; kind < 3; kind++) begin
        trip_case(kind, trip_cycle, volume);
        volume++;
      end
    end

    cases = volume - 100;
    for (int kind = 0; kind < 3; kind++)
      note($sformatf("ring trip: %s in %0d cycles: %0d lost on entry, %0d dropped, %0d busy, %0d completed",
                     trip_kind_name(kind), trip_last_cycle - TRIP_FIRST_CYCLE + 1, trip_counts[kind][TRIP_LOST],
                     trip_counts[kind][TRIP_DROPPED], trip_counts[kind][TRIP_BUSY], trip_counts[kind][TRIP_COMPLETED]));
    note($sformatf("ring trip: %0d cases, %0d with a lengthened ring_clk cycle", cases, trip_stretched));
    traffic_on = 1'b0;
    wait_idle(4000, "traffic after the trip resets");
    check_counters("after the trip resets");
  endtask

  // WAITER STORE EDGES
  // The free pool of the waiter store hands out its lowest and its highest free entry, and a freed entry
  // goes back to the two spares before the map. Each case runs in a bank of its own, from the store that the
  // reset leaves, and with the completions held, so the entries that the pool hands out follow from the order
  // of the lookups alone. A first list takes entries 0 and 63, and its appends then take the store from the
  // bottom up until admission stalls. Ending a short list then leaves only chosen entries in the map while the
  // next entries are taken.
  function automatic void waiter_reads(int bank, logic [36:0] block, int count, ref int unsigned labels [$]);
    for (int item = 0; item < count; item++) labels.push_back(offer(5, block, item == 0 ? 8'hFF : random_sectors(), 3'd0));
  endfunction

  task automatic waiter_release(input logic [36:0] block, input int unsigned label, input string what);
    release_block({10'd5, block});
    wait_answered(label, 2000, what);
    wait_cycles(40);
  endtask

  task automatic waiter_edge_case(input int bank, input int kind);
    int unsigned labels [$];
    logic [36:0] long_list;
    logic [36:0] first_short;
    logic [36:0] second_short;
    logic [36:0] new_lists [2];
    int unsigned first_label;
    int unsigned second_label;
    string what;
    int accepted;

    what = $sformatf("waiter store edge %0d in bank %0d", kind, bank);
    long_list = block_at(5, bank, 10);
    first_short = block_at(5, bank, 11);
    second_short = block_at(5, bank, 12);
    hold_block[{10'd5, long_list}] = 1'b1;
    hold_block[{10'd5, first_short}] = 1'b1;
    if (kind < 2) hold_block[{10'd5, second_short}] = 1'b1;
    case (kind)
      // Entry 62, the first short list's empty tail, is the only free entry of the map once that list ends,
      // so the lowest free entry is the one below the top of the search.
      0: begin
        waiter_reads(bank, long_list, 1, labels);
        first_label = offer(5, first_short, 8'hFF, 3'd0);
        second_label = offer(5, second_short, 8'hFF, 3'd0);
        waiter_reads(bank, long_list, 62, labels);
      end
      // The short list takes entries 31 and 32 after 31 appends, and entry 32 is left the only free entry. An
      // append then takes a spare and a new list waiting behind it takes both spares, the second being entry 32.
      1: begin
        waiter_reads(bank, long_list, 32, labels);
        first_label = offer(5, first_short, 8'hFF, 3'd0);
        second_label = offer(5, second_short, 8'hFF, 3'd0);
        waiter_reads(bank, long_list, 27, labels);
        new_lists[0] = block_at(5, bank, 13);
        hold_block[{10'd5, new_lists[0]}] = 1'b1;
        for (int item = 0; item < 2; item++) labels.push_back(offer(5, new_lists[0], 8'hFF, 3'd0));
        waiter_reads(bank, long_list, 2, labels);
      end
      // The short list holds eight low entries. When it ends, every free entry of the map is below 35 and
      // two new lists follow back to back, so the second takes its entries from both ends of that low range.
      default: begin
        waiter_reads(bank, long_list, 5, labels);
        first_label = offer(5, first_short, 8'hFF, 3'd0);
        waiter_reads(bank, long_list, 2, labels);
        for (int item = 0; item < 6; item++) labels.push_back(offer(5, first_short, random_sectors(), 3'd0));
        waiter_reads(bank, long_list, 47, labels);
        second_label = 0;
      end
    endcase
    wait_cycles(300);
    accepted = 0;
    foreach (labels[item]) if (answered(labels[item])) accepted++;
    if (accepted != 0 || answered(first_label)) fail($sformatf("%s: reads answered before their fills", what));

    waiter_release(first_short, first_label, what);
    if (kind < 2) begin
      waiter_release(second_short, second_label, what);
    end else begin
      for (int item = 0; item < 2; item++) new_lists[item] = block_at(5, bank, 13 + item);
      labels.push_back(offer(5, new_lists[0], 8'hFF, 3'd0));
      labels.push_back(offer(5, new_lists[1], 8'hFF, 3'd0));
      for (int item = 0; item < 2; item++) labels.push_back(offer(5, new_lists[1], random_sectors(), 3'd0));
      wait_cycles(100);
    end
    release_block({10'd5, long_list});
    if (kind == 1) release_block({10'd5, new_lists[0]});
    wait_idle(4000, what);
    // A read left waiting for room is admitted after its block is filled and may hit.
    foreach (labels[item]) begin
      if (!results.exists(labels[item])) fail($sformatf("%s: read never accepted", what));
      else if (!(results[labels[item]].kind == RELEASED || results[labels[item]].kind == HIT))
        fail($sformatf("%s: read got kind %0d", what, results[labels[item]].kind));
    end
    expect_kind(first_label, RELEASED, what);
    if (kind < 2) expect_kind(second_label, RELEASED, what);
  endtask

  task automatic run_waiter_edges();
    configure_volumes();
    waiter_edge_case(0, 0);
    waiter_edge_case(2, 1);
    waiter_edge_case(3, 2);
    check_counters("after the waiter store edges");
  endtask

  // TAG WRITE QUEUE AT DEPTH
  // Admission reserves a queue entry for every lookup until its MSHR stage, and the queue drains in every cycle
  // without a tag read, so the queue is deepest when a burst of tag writes is followed, after one idle cycle, by
  // the reads of their blocks. Lookups for another bank place the idle cycles. Each round writes a burst of
  // write-allocate misses to sets of their own, then reads the blocks newest first, and every read must hit. The
  // shapes are repeated over the same sets, so that the writes of the n-th pass take way n.
  task automatic write_queue_round(input int bank, input int lead_gap, input int burst, input int gap, input bit extra,
                                   input int first_set, input int round);
    logic [36:0] blocks [$];
    logic [7:0]  sectors [$];
    logic [36:0] other;
    int unsigned labels [$];
    string what;

    what = $sformatf("write queue round %0d in bank %0d", round, bank);
    other = block_at(5, (bank + 1) % 4, round % 256);
    for (int item = 0; item <= burst + extra; item++) begin
      blocks.push_back(block_at(5, bank, first_set + item));
      sectors.push_back(8'h01 << (item % 8));
    end
    labels.push_back(offer(5, blocks[0], sectors[0], 3'd1));
    for (int item = 0; item < lead_gap; item++) void'(offer(5, other, 8'h01 << item, 3'd1));
    for (int item = 1; item <= burst; item++) labels.push_back(offer(5, blocks[item], sectors[item], 3'd1));
    for (int item = 0; item < gap; item++) void'(offer(5, other, 8'h10 << item, 3'd1));
    if (extra) labels.push_back(offer(5, blocks[burst + 1], sectors[burst + 1], 3'd1));
    for (int item = blocks.size() - 1; item >= 0; item--) labels.push_back(offer(5, blocks[item], sectors[item], 3'd0));
    wait_idle(2000, what);
    for (int item = 0; item < blocks.size(); item++) expect_kind(labels[item], WRITE, what);
    for (int item = blocks.size(); item < labels.size(); item++) expect_kind(labels[item], HIT, what);
  endtask

  task automatic run_write_queue_depth();
    int round;
    int shape;
    configure_volumes();
    round = 0;
    for (int pass = 0; pass < 8; pass++) begin
      shape = 0;
      for (int lead_gap = 1; lead_gap <= 5; lead_gap += 2)
        for (int burst = 5; burst <= 7; burst++)
          for (int gap = 0; gap <= 2; gap++) begin
            if (pass < 2 || lead_gap == 3) write_queue_round(0, lead_gap, burst, gap, 1'b1, 9 * shape, round);
            if (pass == 0 && lead_gap == 3) for (int bank = 1; bank < 4; bank++) write_queue_round(bank, lead_gap, burst, gap, 1'b1, 9 * shape, round);
            shape++;
            round++;
          end
    end
    check_counters("after the write queue rounds");
  endtask

  // MSHR STALL
  // One bank's MSHR file is filled while the backend holds its fills, with a few entries held in each other bank,
  // and the flag is then taken through a write, a ring reset alone, a core reset alone and both resets together.
  // Every read of MSHR_BUSY also goes through the stall model.
  logic [46:0] stall_blocks [$];

  task automatic stall_misses(input int bank, input int count, input int first_set);
    int unsigned target;
    int waited;
    target = reads_outstanding_in_bank(bank) + count;
    for (int item = 0; item < count; item++) begin
      logic [46:0] address;
      address = {10'd5, block_at(5, bank, first_set + item)};
      hold_block[address] = 1'b1;
      stall_blocks.push_back(address);
      void'(offer(5, address[36:0], 8'hFF, 3'd0));
    end
    waited = 0;
    while (reads_outstanding_in_bank(bank) < target && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (reads_outstanding_in_bank(bank) != target)
      fail($sformatf("MSHR stall: bank %0d has %0d READs outstanding, expected %0d", bank, reads_outstanding_in_bank(bank),
                     target));
    wait_cycles(20);
  endtask

  task automatic stall_release(input string what);
    foreach (stall_blocks[item]) release_block(stall_blocks[item]);
    stall_blocks.delete();
    wait_idle(4000, what);
  endtask

  // The scenario states each value as well, so that it fails if the model could not predict it.
  task automatic stall_expect(input int bank, input logic [8:0] expected, input string when);
    logic [31:0] value;
    int unsigned errors_before;
    int unsigned either_before;
    errors_before = errors;
    either_before = busy_reads_either;
    busy_read_name = $sformatf("bank %0d MSHR_BUSY %s", bank, when);
    read_register(2 + bank, 5, value);
    wait (busy_check_serial == busy_read_serial);
    busy_read_name = "";
    if (busy_reads_either != either_before)
      fail($sformatf("bank %0d MSHR_BUSY %s: the stall model allowed either value of bit 8 (bench fault)", bank, when));
    if (errors == errors_before && value !== {23'd0, expected})
      fail($sformatf("bank %0d MSHR_BUSY %s reads 0x%03h, the scenario expects 0x%03h", bank, when, value, expected));
  endtask

  task automatic stall_expect_all(input int bank, input logic [8:0] expected, input logic [8:0] others, input string when);
    for (int item = 0; item < 4; item++) stall_expect(item, item == bank ? expected : others, when);
  endtask

  task automatic run_mshr_stall();
    logic [31:0] value;
    logic [8:0]  full;
    logic [15:0] address;
    int          stalled;
    int          second;
    int          station;
    int unsigned waiting;
    configure_volumes();
    full = 9'h100 | mshr_entries[8:0];
    stalled = (seed - 1) % 4;
    second = (stalled + 1 + random_below(3)) % 4;
    stall_expect_all(stalled, 9'h000, 9'h000, "after both resets together");

    // ONE ENTRY FREE
    for (int bank = 0; bank < 4; bank++) if (bank != stalled) stall_misses(bank, 3, 40);
    stall_misses(stalled, mshr_entries - 1, 40);
    stall_expect_all(stalled, mshr_entries - 1, 9'h003, "with one entry free");

    // EVERY ENTRY IN USE
    // The last miss fills the file with no lookup behind it, so the count alone sets the flag.
    stall_misses(stalled, 1, 40 + mshr_entries);
    stall_expect_all(stalled, full, 9'h003, "with every entry in use");
    waiting = offer(5, block_at(5, stalled, 70), 8'hFF, 3'd0);
    wait_cycles(100);
    if (results.exists(waiting) && results[waiting].first_kind != 3'd7)
      fail($sformatf("MSHR stall: a read of bank %0d was answered with kind %0d while every entry was in use", stalled,
                     results[waiting].first_kind));
    stall_expect(stalled, full, "with a read waiting for an entry");

    // WRITES
    station = 2 + stalled;
    address = {station[3:0], 12'h005};
    ring_expect(1'b1, address, 32'h0000_0000, RING_REFUSED, value);
    station = 2 + second;
    address = {station[3:0], 12'h005};
    ring_expect(1'b1, address, 32'h0000_01FF, RING_REFUSED, value);
    stall_expect_all(stalled, full, 9'h003, "after writes of 0 and 0x1FF");

    // FILLS RELEASED
    stall_release("MSHR stall, fills released");
    expect_kind(waiting, RELEASED, "MSHR stall, read that waited for an entry");
    stall_expect_all(stalled, 9'h100, 9'h000, "after the fills");
    check_counters("after the MSHR file was full");

    // OTHER RESOURCES FULL
    // Admission in the second bank stalls for hit credits and then for waiter entries, with at most one MSHR entry in
    // use, and its flag must stay clear.
    begin
      logic [36:0] block;
      block = block_at(5, second, 90);
      void'(offer(5, block, 8'hFF, 3'd0));
      wait_idle(2000, "MSHR stall, warming a block");
      hit_force_low = 1'b1;
      for (int item = 0; item < 3 * HIT_CREDITS; item++) void'(offer(5, block, 8'hFF, 3'd0));
      wait_cycles(100);
      stall_expect(second, 9'h000, "with its hit credits spent");
      hit_force_low = 1'b0;
      wait_idle(2000, "MSHR stall, hit credits");
      block = block_at(5, second, 91);
      hold_block[{10'd5, block}] = 1'b1;
      for (int item = 0; item < 80; item++) void'(offer(5, block, 8'hFF, 3'd0));
      wait_cycles(300);
      stall_expect(second, 9'h001, "with its waiter store full");
      release_block({10'd5, block});
      wait_idle(3000, "MSHR stall, waiter store");
      stall_expect_all(stalled, 9'h100, 9'h000, "after the other resources were full");
    end

    // RING RESET ALONE, WITH THE FILE FULL AGAIN
    stall_misses(stalled, mshr_entries, 80);
    ring_reset_pulse();
    repeat (4) @(posedge ring_clk);
    stall_expect_all(stalled, full, 9'h000, "after a ring reset alone");

    // CORE RESET ALONE
    core_reset_pulse();
    stall_blocks.delete();
    hold_block.delete();
    wait_cycles(60);
    wait_core_ready();
    configure_volumes();
    stall_expect_all(stalled, 9'h000, 9'h000, "after a core reset alone");

    // SET AGAIN AFTER THE CORE RESET
    stall_misses(stalled, mshr_entries, 100);
    stall_release("MSHR stall, file full after the core reset");
    stall_expect_all(stalled, 9'h100, 9'h000, "after the file was full again");

    // BOTH RESETS TOGETHER, WITH ANOTHER BANK'S FILE FULL
    stall_misses(second, mshr_entries, 120);
    for (int bank = 0; bank < 4; bank++)
      stall_expect(bank, bank == second ? full : bank == stalled ? 9'h100 : 9'h000, "before both resets together");
    both_resets_pulse();
    stall_blocks.delete();
    hold_block.delete();
    wait_cycles(60);
    wait_core_ready();
    configure_volumes();
    stall_expect_all(second, 9'h000, 9'h000, "after both resets together");
    check_counters("after both resets together");
  endtask

  // SALT CHANGE WITH A WRITE DESCRIPTOR WAITING
  // Volume 90 was never enabled, so its salt may change. The salt write moves block X from bank 0 to bank 1
  // while X's BYPASS write waits on hit_*, and a read of X then misses in bank 1. The block may refuse the salt
  // write, hold its answer until the write descriptor has left, or hold the READ, so the scenario follows
  // whichever it does. If the answer does not come, hit_ready rises and the answer must follow.
  localparam int unsigned SALT_ANSWER_CYCLES = 400;
  localparam int unsigned SALT_FILL_CYCLES = 300;

  bit          salt_ring_done = 1'b0;
  int          salt_ring_status = 0;
  logic [31:0] salt_ring_value = '0;

  task automatic run_salt_change();
    logic [36:0] block;
    logic [31:0] entry;
    int unsigned write_label;
    int unsigned read_label;
    int unsigned label;
    int unsigned answers_before;
    int unsigned waited;
    bit          held;

    // BYPASS WAITING ON HIT_*
    block = block_at(90, 0, 77);
    if (block[9:0] != 10'h04D) fail("salt change: block X is not in bank 0 set 77 under salt 0 (bench fault)");
    hit_force_low = 1'b1;
    write_label = offer(90, block, 8'hFF, 3'd1);
    waited = 0;
    while (hit_valid !== 1'b1 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (hit_valid !== 1'b1) fail("salt change: the descriptor of the write of X never stood on hit_*");

    // SALT WRITE
    entry = {19'd0, 1'b0, 10'h100, 1'b0, 1'b1};
    salt_ring_done = 1'b0;
    fork
      begin
        ring_request(1'b1, 16'h105A, entry, salt_ring_status, salt_ring_value);
        salt_ring_done = 1'b1;
      end
    join_none
    waited = 0;
    while (!salt_ring_done && waited < SALT_ANSWER_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    held = !salt_ring_done;
    if (held) begin
      note($sformatf("salt change: no answer to the VOLUME[90] write %0d cycles after it was sent, hit_ready rises",
                     SALT_ANSWER_CYCLES));
      hit_force_low = 1'b0;
      wait (salt_ring_done);
    end
    case (salt_ring_status)
      RING_OK: begin
        if (held) note("salt change: VOLUME[90] write answered OK after hit_ready rose");
        else note("salt change: VOLUME[90] write answered OK");
        volumes[90].enable = 1'b1;
        volumes[90].write_around = 1'b0;
        volumes[90].salt = 10'h100;
        volumes[90].enabled_since = 1'b1;
      end
      RING_REFUSED: begin
        note("salt change: VOLUME[90] write refused while the write descriptor waited");
        check_register(1, 90, 32'd0, "VOLUME[90] after the refused salt write");
      end
      default: fail($sformatf("salt change: the VOLUME[90] write was answered %s, where only OK or error 1 (refused) is allowed",
                              status_name(salt_ring_status)));
    endcase

    // READ OF X
    // The backend answers and the fill answer goes out while hit_ready stays low, unless the block holds the READ.
    answers_before = answers_total;
    read_label = offer(90, block, 8'hFF, 3'd0);
    waited = 0;
    while (!held && answers_total == answers_before && waited < SALT_FILL_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    hit_force_low = 1'b0;
    wait_idle(4000, "salt change");
    expect_kind(write_label, BYPASS, "salt change, write of X before the salt write");
    if (salt_ring_status == RING_REFUSED) begin
      expect_kind(read_label, BYPASS, "salt change, read of X after the refused salt write");
      set_volume(90, 1'b1, 1'b0, 10'h100, RING_OK);
      read_label = offer(90, block, 8'hFF, 3'd0);
      wait_idle(2000, "salt change, read of X after the salt write at idle");
    end
    expect_kind(read_label, RELEASED, "salt change, read of X in bank 1");
    if (results.exists(read_label) && results[read_label].slot[12:3] != 10'h14D)
      fail($sformatf("salt change: the read of X was answered in slot 0x%0h, not in bank 1 set 77", results[read_label].slot));

    // LATER HITS
    for (int item = 0; item < 2; item++) begin
      label = offer(90, block, 8'hFF, 3'd0);
      wait_idle(2000, "salt change, later read of X");
      expect_kind(label, HIT, "salt change, later read of X");
    end
    check_counters("after the salt change");
  endtask

  // VICTIM WINDOW
  // A write-allocate W and a read miss M of one set enter k edges apart. Every way of the set is valid and none
  // fills, so W takes the way that the tree names. A mark reaches the victim choice of lookups that enter the bank
  // five or more cycles after the marking lookup, and a way allocated inside that window counts as filling. For k
  // from 1 to 4, M therefore takes the tree's way with W's way left out, or the way after W's mark, and never W's
  // way. At k = 5 it sees the mark.
  function automatic logic [2:0] tree_walk(int index, logic [7:0] filling);
    logic [2:0] way;
    way[2] = tree_side[index][0];
    if (way[2] ? filling[7:4] == 4'hF : filling[3:0] == 4'hF) way[2] = ~way[2];
    way[1] = tree_side[index][1 + way[2]];
    if (filling[{way[2:1], 1'b0}] && filling[{way[2:1], 1'b1}]) way[1] = ~way[1];
    way[0] = tree_side[index][3 + way[2:1]];
    if (filling[way]) way[0] = ~way[0];
    return way;
  endfunction

  task automatic victim_window_case(input int gap);
    int          bank;
    int          set;
    int          index;
    logic [36:0] owners [8];
    logic [36:0] write_block;
    logic [36:0] read_block;
    int unsigned write_label;
    int unsigned read_label;
    int unsigned label;
    int unsigned labels [8];
    logic [2:0]  tree_way;
    logic [2:0]  write_way;
    logic [2:0]  read_way;
    logic [2:0]  before_mark;
    logic [2:0]  after_mark;
    string       what;

    bank = (gap - 1) % 4;
    set = 20 + 30 * gap;
    index = bank * 256 + set;
    what = $sformatf("victim window, read %0d edges after the write", gap);

    // WAYS 0 TO 7
    for (int way = 0; way < 8; way++) begin
      owners[way] = block_at(9, bank, set);
      label = offer(9, owners[way], 8'hFF, 3'd1);
      wait_idle(1000, what);
      expect_kind(label, WRITE, $sformatf("%s, fill write %0d", what, way));
      if (results.exists(label) && results[label].slot[2:0] != way)
        fail($sformatf("%s: fill write %0d took way %0d, the lowest invalid way is %0d", what, way, results[label].slot[2:0], way));
      tree_mark(index, way);
    end

    // TREE TO WAY 0
    for (int way = 0; way < 8; way++) labels[way] = offer(9, owners[way], 8'h01, 3'd0);
    wait_idle(1000, what);
    for (int way = 0; way < 8; way++) begin
      expect_kind(labels[way], HIT, $sformatf("%s, read of way %0d", what, way));
      tree_mark(index, way);
    end
    tree_way = tree_victim(index);
    if (tree_way != 3'd0) fail($sformatf("%s: the tree names way %0d after reads in way order (bench fault)", what, tree_way));

    // W AT EDGE T, M AT EDGE T+GAP
    // The front end is paused so that the driver takes W at one edge and M exactly gap edges later.
    write_block = block_at(9, bank, set);
    read_block = block_at(9, bank, set);
    front_pause = 1'b1;
    write_label = offer(9, write_block, 8'hFF, 3'd1);
    read_label = offer(9, read_block, 8'hFF, 3'd0);
    @(negedge clk);
    front_pause = 1'b0;
    @(negedge clk);
    if (gap > 1) begin
      front_pause = 1'b1;
      repeat (gap - 1) @(negedge clk);
      front_pause = 1'b0;
    end
    wait_idle(2000, what);
    expect_kind(write_label, WRITE, $sformatf("%s, W", what));
    expect_kind(read_label, RELEASED, $sformatf("%s, M", what));
    if (!results.exists(write_label) || !results.exists(read_label)) return;
    if (results[read_label].accept_cycle - results[write_label].accept_cycle != gap)
      fail($sformatf("%s: W accepted at cycle %0d and M at cycle %0d (bench fault)", what, results[write_label].accept_cycle,
                     results[read_label].accept_cycle));

    // WAYS
    write_way = results[write_label].slot[2:0];
    read_way = results[read_label].slot[2:0];
    if (write_way != tree_way) fail($sformatf("%s: W took way %0d, the tree names way %0d", what, write_way, tree_way));
    before_mark = tree_walk(index, 8'h01 << write_way);
    tree_mark(index, write_way);
    after_mark = tree_victim(index);
    note($sformatf("%s: W took way %0d, M took way %0d", what, write_way, read_way));
    if (read_way == write_way)
      fail($sformatf("%s: M took way %0d, which W write-allocated %0d cycles before", what, read_way, gap));
    else if (gap < 5 && read_way != before_mark && read_way != after_mark)
      fail($sformatf("%s: M took way %0d, where the tree gives way %0d before W's mark with W's way filling and way %0d after it",
                     what, read_way, before_mark, after_mark));
    else if (gap >= 5 && read_way != after_mark)
      fail($sformatf("%s: M took way %0d, where the tree after W's mark gives way %0d", what, read_way, after_mark));
    tree_mark(index, read_way);

    // BOTH BLOCKS STILL CACHED
    labels[0] = offer(9, write_block, 8'hFF, 3'd0);
    labels[1] = offer(9, read_block, 8'hFF, 3'd0);
    wait_idle(1000, what);
    expect_kind(labels[0], HIT, $sformatf("%s, read of W's block", what));
    expect_kind(labels[1], HIT, $sformatf("%s, read of M's block", what));
  endtask

  // WRITE TO A VALID WAY AHEAD OF A MISS
  // Way 0 holds sector 0 only and the tree names it. W writes all eight sectors of that block, a WRITE that adds
  // sectors to the tag word but allocates nothing and marks no way, and a read miss M of a new block of the set
  // follows k edges later. No way fills, so M must take way 0 at every k. At k = 2 the compare stage lays W's tag
  // write over the read word, and a write with its filling bit clear must leave the way usable there.
  task automatic victim_write_case(input int gap);
    int          bank;
    int          set;
    int          index;
    logic [36:0] owners [8];
    logic [36:0] read_block;
    int unsigned write_label;
    int unsigned read_label;
    int unsigned label;
    int unsigned labels [8];
    logic [2:0]  tree_way;
    logic [2:0]  write_way;
    logic [2:0]  read_way;
    string       what;

    bank = gap % 4;
    set = 210 + 10 * gap;
    index = bank * 256 + set;
    what = $sformatf("victim window, read %0d edges after a write to a valid way", gap);

    // WAYS 0 TO 7, WAY 0 WITH SECTOR 0 ONLY
    for (int way = 0; way < 8; way++) begin
      owners[way] = block_at(9, bank, set);
      label = offer(9, owners[way], way == 0 ? 8'h01 : 8'hFF, 3'd1);
      wait_idle(1000, what);
      expect_kind(label, WRITE, $sformatf("%s, fill write %0d", what, way));
      if (results.exists(label) && results[label].slot[2:0] != way)
        fail($sformatf("%s: fill write %0d took way %0d, the lowest invalid way is %0d", what, way, results[label].slot[2:0], way));
      tree_mark(index, way);
    end

    // TREE TO WAY 0
    for (int way = 0; way < 8; way++) labels[way] = offer(9, owners[way], 8'h01, 3'd0);
    wait_idle(1000, what);
    for (int way = 0; way < 8; way++) begin
      expect_kind(labels[way], HIT, $sformatf("%s, read of way %0d", what, way));
      tree_mark(index, way);
    end
    tree_way = tree_victim(index);
    if (tree_way != 3'd0) fail($sformatf("%s: the tree names way %0d after reads in way order (bench fault)", what, tree_way));

    // W AT EDGE T, M AT EDGE T+GAP
    read_block = block_at(9, bank, set);
    front_pause = 1'b1;
    write_label = offer(9, owners[0], 8'hFF, 3'd1);
    read_label = offer(9, read_block, 8'hFF, 3'd0);
    @(negedge clk);
    front_pause = 1'b0;
    @(negedge clk);
    if (gap > 1) begin
      front_pause = 1'b1;
      repeat (gap - 1) @(negedge clk);
      front_pause = 1'b0;
    end
    wait_idle(2000, what);
    expect_kind(write_label, WRITE, $sformatf("%s, W", what));
    expect_kind(read_label, RELEASED, $sformatf("%s, M", what));
    if (!results.exists(write_label) || !results.exists(read_label)) return;
    if (results[read_label].accept_cycle - results[write_label].accept_cycle != gap)
      fail($sformatf("%s: W accepted at cycle %0d and M at cycle %0d (bench fault)", what, results[write_label].accept_cycle,
                     results[read_label].accept_cycle));

    // WAYS
    // W neither marks the tree nor allocates, so the tree still names way 0 and no way counts as filling.
    write_way = results[write_label].slot[2:0];
    read_way = results[read_label].slot[2:0];
    note($sformatf("%s: W wrote way %0d, M took way %0d", what, write_way, read_way));
    if (write_way != 3'd0) fail($sformatf("%s: W was answered in way %0d, its block is in way 0", what, write_way));
    if (read_way != tree_way)
      fail($sformatf("%s: M took way %0d, where the tree names way %0d and no way is filling", what, read_way, tree_way));
    tree_mark(index, read_way);

    // M CACHED, WAY 1 KEPT
    labels[0] = offer(9, read_block, 8'hFF, 3'd0);
    labels[1] = offer(9, owners[1], 8'hFF, 3'd0);
    wait_idle(1000, what);
    expect_kind(labels[0], HIT, $sformatf("%s, read of M's block", what));
    expect_kind(labels[1], HIT, $sformatf("%s, read of the block of way 1", what));
  endtask

  task automatic run_victim_window();
    set_volume(9, 1'b1, 1'b0, 10'd0, RING_OK);
    for (int gap = 1; gap <= 5; gap++) victim_window_case(gap);
    for (int gap = 1; gap <= 4; gap++) victim_write_case(gap);
    check_counters("after the victim window cases");
  endtask

  // LOOKUPS COUNT
  // 400 HITs at one a cycle, spread over the banks, with ring accesses to the volume table in the middle. Each
  // access holds a lookup at the west port register for one or two cycles, and LOOKUPS must count it once. The
  // VOLUME[81] write keeps the salt of the sweep, so that no rule for a salt change can refuse it.
  localparam int unsigned COUNT_LOOKUPS = 400;

  task automatic lookups_case(input bit write, input string what);
    logic [31:0] total_before;
    logic [31:0] total_after;
    logic [31:0] bank_before [4];
    logic [31:0] bank_after [4];
    logic [31:0] bank_sum;
    logic [31:0] value;
    int unsigned ring_done_cycle;

    read_register(1, 12'h400, total_before);
    for (int bank = 0; bank < 4; bank++) read_register(2 + bank, 0, bank_before[bank]);
    window_accepted = 0;
    window_started = 1'b0;
    window_open = 1'b1;
    for (int item = 0; item < COUNT_LOOKUPS; item++) begin
      logic [46:0] address;
      address = pool[(item % 4) + 4 * ((item / 4 * 7) % 16)];
      void'(offer(address[46:37], address[36:0], 8'h01 << (item % 8), 3'd0));
    end
    while (window_accepted < 60) @(posedge clk);
    if (write) set_volume(81, 1'b1, 1'b0, 10'd0, RING_OK);
    else for (int item = 0; item < 3; item++) begin
      ring_expect(1'b0, 16'h1053, 32'd0, RING_OK, value);
      if (value != 32'd0) fail($sformatf("%s: VOLUME[83] reads 0x%0h, never written", what, value));
    end
    ring_done_cycle = cycle;
    while (offer_queue.size() != 0 || lk_valid) @(posedge clk);
    window_open = 1'b0;
    if (window_last <= ring_done_cycle)
      fail($sformatf("%s: the stream ended at cycle %0d, before the ring accesses at cycle %0d (bench fault)", what,
                     window_last, ring_done_cycle));
    wait_idle(2000, what);
    note($sformatf("%s: %0d lookups accepted in %0d cycles", what, window_accepted, window_last - window_first + 1));

    read_register(1, 12'h400, total_after);
    bank_sum = 0;
    for (int bank = 0; bank < 4; bank++) begin
      read_register(2 + bank, 0, bank_after[bank]);
      bank_sum += bank_after[bank] - bank_before[bank];
    end
    if (total_after - total_before != COUNT_LOOKUPS)
      fail($sformatf("%s: LOOKUPS rose by %0d over %0d lookups", what, total_after - total_before, COUNT_LOOKUPS));
    if (bank_sum != COUNT_LOOKUPS)
      fail($sformatf("%s: the banks' LOOKUPS rose by %0d together over %0d lookups", what, bank_sum, COUNT_LOOKUPS));
  endtask

  task automatic run_lookups_count();
    set_volume(5, 1'b1, 1'b0, random32()[9:0], RING_OK);
    for (int set = 0; set < 16; set++) begin
      for (int bank = 0; bank < 4; bank++) begin
        logic [36:0] block;
        block = block_at(5, bank, set * 8 + 3);
        pool.push_back({10'd5, block});
        void'(offer(5, block, 8'hFF, 3'd0));
      end
    end
    wait_idle(4000, "lookups count warm-up");
    lookups_case(1'b1, "lookups count with a VOLUME[81] write");
    lookups_case(1'b0, "lookups count with three VOLUME[83] reads");
    check_counters("after the lookups count");
  endtask

  // BENCH STATE
  // Every variable that a scenario reads or changes starts as at time 0, so that a scenario behaves the same
  // alone and after others.
  function automatic void reset_bench();
    clk_edges_before = clk_edges;
    ring_edges_before = ring_edges;
    scenario_start_ns = $realtime;
    errors = 0;
    random_state = 64'h9E37_79B9_7F4A_7C15;

    // PORTS
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    lk_valid = 1'b0;
    lk_data = '0;
    fill_valid = 1'b0;
    fill_data = '0;
    hit_ready = 1'b0;
    be_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    lk_valid_next = 1'b0;
    lk_data_next = '0;
    fill_valid_next = 1'b0;
    fill_data_next = '0;
    hit_ready_next = 1'b0;
    be_ready_next = 1'b0;

    // LOOKUPS AND BLOCKS
    for (int volume = 0; volume < 1024; volume++) volumes[volume] = '0;
    offer_queue.delete();
    inflight.delete();
    orphans.delete();
    results.delete();
    presented = '0;
    presented_tag = '0;
    next_tag = 22'd1;
    sequence_counter = 0;
    lk_gap_percent = 0;
    front_pause = 1'b0;
    remote_version.delete();
    block_slot.delete();
    filling_until.delete();
    last_write_accept.delete();
    for (int slot = 0; slot < 8192; slot++) begin
      for (int sector = 0; sector < 8; sector++) dram[slot][sector] = '1;
      slot_owner[slot] = '0;
      slot_owned[slot] = 1'b0;
      slot_valid[slot] = '0;
      last_answer_cycle[slot] = 0;
      last_answer_block[slot] = '0;
      last_answer_mask[slot] = '0;
      last_answer_known[slot] = 1'b0;
    end

    // BACKEND
    for (int id = 0; id < 128; id++) begin
      reads[id] = '0;
      for (int sector = 0; sector < 8; sector++) read_buffer[id][sector] = '0;
    end
    fill_queue.delete();
    fill_current = '0;
    hold_all = 1'b0;
    hold_block.delete();
    fill_delay_min = 4;
    fill_delay_max = 30;
    fill_gap_percent = 0;
    flush_complete_percent = 100;
    flush_owed.delete();
    flush_withheld.delete();
    flush_dones_owed = 0;
    flush_done_delay = 20;
    flush_hold = 1'b0;
    align_flush_done = 1'b0;
    flush_after_done = 0;
    done_edges = -1;
    read_messages.delete();
    read_hits.delete();
    answer_wait_hits.delete();
    hit_accepts = 0;
    hit_bank_log.delete();
    hit_cycle_log.delete();
    hit_bank_logging = 1'b0;
    be_log.delete();
    be_cycle_log.delete();
    be_logging = 1'b0;
    duplicate_completions = 1'b0;
    hit_ready_percent = 100;
    be_ready_percent = 100;
    be_force_low = 1'b0;
    hit_force_low = 1'b0;

    // CORE STATE
    core_state = CORE_RESET;
    reset_edges = 0;
    ever_ready = 1'b0;
    lk_ready_last = 1'b0;
    lk_ready_rise = 0;
    release_cycle = 0;
    epoch = 16'd0;
    flush_expected = 1'b0;
    core_down_ns = $realtime;
    flush_accept_cycle = 0;
    flush_taken_cycle = 0;
    flush_taken_ns = $realtime;
    flush_dones_taken = 0;
    flush_dones_dropped = 0;
    flush_done_drop_cycle = 0;
    flush_done_met_flush = 1'b0;
    flush_taken_serial = 0;
    old_fills_dropped = 0;
    first_lookup_pending = 1'b0;
    first_lookup_cycle = 0;

    // COUNTERS AND MEASUREMENT
    lookups_total = 0;
    for (int bank = 0; bank < 4; bank++) begin
      bank_lookups[bank] = 0;
      bank_hits[bank] = 0;
      bank_misses[bank] = 0;
      bank_retries[bank] = 0;
      bank_stale[bank] = 0;
    end
    reads_total = 0;
    answers_total = 0;
    fill_drops = 0;
    fill_drops_slack = 0;
    for (int kind = 0; kind < 6; kind++) kind_count[kind] = 0;
    mshr_entries = 0;
    stall_model_clear();
    busy_reads = 0;
    busy_reads_either = 0;
    busy_window = 1'b0;
    busy_read_name = "";
    window_open = 1'b0;
    window_first = 0;
    window_last = 0;
    window_accepted = 0;
    window_started = 1'b0;
    measure_label = 0;
    measure_armed = 1'b0;
    measured_latency = 0;
    measure_done = 1'b0;
    hit_waiting = 1'b0;
    hit_held = '0;
    be_waiting = 1'b0;
    be_held = '0;

    // RING MASTER
    ring_expected.delete();
    ring_open = 1'b0;
    ring_open_address = '0;
    ring_got = 1'b0;
    ring_lost = 1'b0;
    ring_response = '0;
    ring_stale = 1'b0;
    ring_stale_address = '0;
    ring_last_in_valid = 1'b0;
    ring_last_in_data = '0;
    ring_reset_edges = 0;
    ring_timeout = 400;
    ring_busy_address_armed = 1'b0;
    ring_busy_address = '0;
    ring_release_cycle = 0;

    // STIMULUS
    block_serial = 1;
    label_serial = 1;
    pool.delete();
    stall_blocks.delete();
    traffic_on = 1'b0;
    traffic_fresh_percent = 5;
    traffic_write_percent = 35;
    traffic_odd_percent = 5;
    for (int index = 0; index < 1024; index++) for (int node = 0; node < 7; node++) tree_side[index][node] = 1'b0;
    for (int item = 0; item < 4; item++) saved_volumes[item] = '0;
    old_blocks.delete();
    for (int step = 0; step < 1024; step++) steps[step] = '0;
    sequence_bank_shift = 2'd0;
    probe_backlog = 0;
    probe_round_trip = 0;
    probe_rate = 1.0;
    probe_bound = 1.0;
    probe_miss_burst = 0;
    probe_miss_round_trip = 0;
    salt_ring_done = 1'b0;
    salt_ring_status = 0;
    salt_ring_value = '0;
  endfunction

  // SCENARIO LIST
  // +test= names one scenario or several separated by commas, each with its own seed after a colon
  // (flush_reset:3). A scenario without one takes +seed=, else 1.
  string       scenario_names [$];
  int unsigned scenario_seeds [$];

  function automatic void parse_tests(string list, int unsigned default_seed);
    string item;
    int first;
    int colon;
    first = 0;
    for (int position = 0; position <= list.len(); position++) begin
      if (position == list.len() || list.getc(position) == ",") begin
        item = (position > first) ? list.substr(first, position - 1) : "";
        first = position + 1;
        colon = -1;
        for (int place = 0; place < item.len(); place++) if (item.getc(place) == ":") colon = place;
        if (item.len() == 0 || colon == 0) fail($sformatf("the list %s has a scenario without a name", list));
        if (colon < 0) begin
          scenario_names.push_back(item);
          scenario_seeds.push_back(default_seed);
        end else begin
          string digits;
          digits = (colon + 1 < item.len()) ? item.substr(colon + 1, item.len() - 1) : "";
          if (digits.len() == 0) fail($sformatf("scenario %s has no seed after the colon", item));
          for (int place = 0; place < digits.len(); place++)
            if (digits.getc(place) < "0" || digits.getc(place) > "9") fail($sformatf("scenario %s has a seed that is not a number", item));
          scenario_names.push_back(colon > 0 ? item.substr(0, colon - 1) : "");
          scenario_seeds.push_back(digits.atoi());
        end
      end
    end
  endfunction

  task automatic run_scenario();
    case (test_name)
      "latency": run_latency();
      "workload": run_workload();
      "mixed": run_mixed();
      "review": run_review();
      "full": run_full();
      "backpressure": run_backpressure();
      "review2": run_review2();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "flush_reset": run_flush_reset();
      "reset_release": run_reset_release();
      "volume_disable": run_volume_disable();
      "ring": run_ring();
      "queue_full": run_queue_full();
      "ring_trip": run_ring_trip();
      "waiter_edges": run_waiter_edges();
      "write_queue_depth": run_write_queue_depth();
      "mshr_stall": run_mshr_stall();
      "salt_change": run_salt_change();
      "victim_window": run_victim_window();
      "lookups_count": run_lookups_count();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // MAIN
  initial begin
    int unsigned default_seed;
    int unsigned failed;
    if (!$value$plusargs("test=%s", test_list)) test_list = "mixed";
    default_seed = 1;
    void'($value$plusargs("seed=%d", default_seed));
    ring_trace = $test$plusargs("ring_trace");
    trace = $test$plusargs("trace");
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("flush_case=%s", flush_case));
    if ($test$plusargs("flush_tag=none")) block_tagged = 1'b0;
    if ($test$plusargs("flush_bound_fault")) bound_fault = 1'b1;
    test_name = test_list;
    parse_tests(test_list, default_seed);
    if (errors != 0) begin
      $display("BENCH FAIL test=%s: the list of scenarios cannot be read", test_list);
      $finish;
    end
    failed = 0;
    foreach (scenario_names[index]) begin
      // Both clocks stop for two ring periods, so that each generator ends its period low.
      if (index != 0) begin
        clocks_running = 1'b0;
        #20;
      end
      reset_bench();
      test_name = scenario_names[index];
      seed = scenario_seeds[index];
      random_state = random_state ^ ({32'd0, seed} * 64'h2545_F491_4F6C_DD1D);
      for (int warm = 0; warm < 8; warm++) void'(random32());
      clocks_running = 1'b1;
      $display("NOTE test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);
      start_run();
      run_scenario();
      wait_idle(6000, "end of run");
      $display("NOTE %0d lookups: %0d HIT, %0d WRITE, %0d RELEASED, %0d RETRY, %0d BYPASS, %0d ERROR; %0d READs, %0d fill answers",
               sequence_counter, kind_count[0], kind_count[1], kind_count[2], kind_count[3], kind_count[4], kind_count[5],
               reads_total, answers_total);
      $display("NOTE MSHR_BUSY read %0d times, bit 8 allowed either value in %0d of them", busy_reads, busy_reads_either);
      if (errors != 0) begin
        failed++;
        $display("BENCH FAIL test=%s seed=%0d: %0d errors", test_name, seed, errors);
      end else $display("SCENARIO PASS test=%s seed=%0d", test_name, seed);
    end
    if (failed != 0) $display("BENCH FAIL test=%s: %0d of %0d scenarios failed", test_list, failed, scenario_names.size());
    else $display("BENCH PASS");
    $finish;
  end

endmodule
