// MSHR stage: allocate-or-merge decision, tag and waiter updates and the descriptor.
module bct_bank_mshr_stage (
  input  wire        clk,
  input  wire        rst_n,

  // COMPARE REGISTER
  input  wire        stage_valid,
  input  wire [89:0] stage_data,
  input  wire        stage_hit,
  input  wire [2:0]  stage_hit_way,
  input  wire [7:0]  stage_hit_sectors,
  input  wire [2:0]  stage_victim,
  input  wire        stage_victim_none,
  input  wire [2:0]  stage_alternate,
  input  wire        stage_alternate_none,

  // MSHR FILE
  input  wire        match_hit,
  input  wire [2:0]  match_state,
  input  wire [7:0]  match_fetch,
  input  wire [7:0]  match_skip,
  input  wire [2:0]  match_way,
  input  wire [5:0]  match_tail,
  output wire        allocate,
  output wire [7:0]  allocate_fetch,
  output wire [2:0]  allocate_way,
  output wire        append,
  output wire        skip,

  // WAITER STORE
  input  wire [5:0]  spare_first,
  input  wire [5:0]  spare_second,
  output wire [1:0]  waiter_take,
  output wire        waiter_write,
  output wire [5:0]  waiter_address,
  output wire [27:0] waiter_data,

  // ENTRY FREED BY ITS LAST RELEASE
  input  wire        free_push,
  input  wire [7:0]  free_set,
  input  wire [2:0]  free_way,
  input  wire [36:0] free_tag,

  // TAG WRITES AND FORWARDING
  output wire        push,
  output wire [7:0]  push_set,
  output wire [2:0]  push_way,
  output wire [45:0] push_word,
  output reg         last_push,
  output reg  [7:0]  last_set,
  output reg  [2:0]  last_way,
  output reg  [45:0] last_word,
  output reg         last_allocate,    // that tag write was a read allocation or a write-allocate
  output wire        exclude_valid,
  output wire [2:0]  exclude_way,

  // PSEUDO-LRU TOUCH
  output reg         plru_update,
  output reg  [7:0]  plru_set,
  output reg  [2:0]  plru_way,

  // RESERVATIONS GIVEN BACK
  output wire        mshr_return,
  output wire [1:0]  waiter_return,
  output wire        queue_return,
  output wire        hit_return,

  // COUNTER EVENTS
  output reg         count_hit,
  output reg         count_miss,
  output reg         count_retry,

  // DESCRIPTOR REGISTER
  output reg         descriptor_valid,
  output reg  [77:0] descriptor,
  output reg         descriptor_write   // the descriptor makes the DMA engine write the remote volume
);

  localparam WAIT      = 3'd0;
  localparam SENT      = 3'd1;
  localparam RELEASING = 3'd4;

  localparam KIND_HIT    = 3'd0;
  localparam KIND_WRITE  = 3'd1;
  localparam KIND_RETRY  = 3'd3;
  localparam KIND_BYPASS = 3'd4;
  localparam KIND_ERROR  = 3'd5;

  // LOOKUP FIELDS
  wire [36:0] tag = stage_data[89:53];
  wire [7:0]  set = stage_data[42:35];
  wire [7:0]  sectors = stage_data[34:27];
  wire [2:0]  opcode = stage_data[26:24];
  wire        enabled = stage_data[0];

  // A write to a disabled volume is still looked up and handled as on a write-around volume, so that a
  // cached copy never goes stale while its volume is disabled.
  wire        around = stage_data[1] | ~enabled;

  wire reserved = (opcode[2:1] != 2'd0);
  wire is_read = enabled & (opcode == 3'd0);
  wire is_write = (opcode == 3'd1);
  wire disabled_other = ~enabled & ~is_write;

  // PREVIOUS CYCLE'S TAG WRITE
  // The compare stage could not see the tag write made here one cycle ago, so it is applied now.
  reg last_free;

  wire       last_here = last_push & (last_set == set);
  wire       last_same = (last_word[36:0] == tag) & ((last_word[44:37] != 8'd0) | last_word[45]);
  wire       hit = (last_here & last_same) | (stage_hit & ~(last_here & (stage_hit_way == last_way)));
  wire [2:0] hit_way = (last_here & last_same) ? last_way : stage_hit_way;
  wire [7:0] hit_sectors = (last_here & last_same) ? last_word[44:37] : stage_hit_sectors;

  wire       take_alternate = last_here & last_allocate & (last_way == stage_victim);
  wire       take_freed = last_here & last_free & stage_victim_none;
  wire [2:0] victim = take_freed ? last_way : (take_alternate ? stage_alternate : stage_victim);
  wire       victim_none = take_freed ? 1'b0 : (take_alternate ? stage_alternate_none : stage_victim_none);

  assign exclude_valid = stage_valid & (is_read | is_write);
  assign exclude_way = hit ? hit_way : victim;

  // DECISION
  wire filling_write_ok = (match_state == WAIT) | (match_state == SENT);
  wire releasing = (match_state == RELEASING);
  wire [7:0] match_copy = match_fetch & ~match_skip;
  wire [7:0] match_after = ~match_fetch | match_skip | match_copy;
  wire read_covered = ((sectors & ~hit_sectors) == 8'd0);

  wire read_merge_hit = is_read & match_hit & releasing;
  wire read_append = is_read & match_hit & ~releasing;
  wire read_tag_hit = is_read & ~match_hit & hit & read_covered;
  wire read_allocate = is_read & ~match_hit & (hit | ~victim_none) & ~read_tag_hit;
  wire read_retry = is_read & ~match_hit & ~hit & victim_none;
  wire write_filling = is_write & match_hit & (filling_write_ok | releasing);
  wire write_late = is_write & match_hit & ~filling_write_ok & ~releasing;
  wire write_hit = is_write & ~match_hit & hit;
  wire write_bypass = is_write & ~match_hit & ~hit & around;
  wire write_allocate = is_write & ~match_hit & ~hit & ~around & ~victim_none;
  wire write_retry = is_write & ~match_hit & ~hit & ~around & victim_none;

  wire any_hit = read_merge_hit | read_tag_hit;
  wire any_retry = read_retry | write_late | write_retry;
  wire no_slot = disabled_other | reserved | any_retry | write_bypass;

  // MSHR AND WAITER UPDATES
  assign allocate = stage_valid & read_allocate;
  assign allocate_fetch = hit ? ~hit_sectors : 8'hff;
  assign allocate_way = hit ? hit_way : victim;
  assign append = stage_valid & read_append;
  assign skip = stage_valid & write_filling & filling_write_ok;

  assign waiter_take = allocate ? 2'd2 : (append ? 2'd1 : 2'd0);
  assign waiter_write = allocate | append;
  assign waiter_address = allocate ? spare_first : match_tail;
  assign waiter_data = {stage_data[23:2], allocate ? spare_second : spare_first};

  // TAG WRITES
  wire [7:0]  write_sectors = hit_sectors | sectors;
  wire        lookup_push = stage_valid & (read_allocate | write_allocate
                                           | (write_hit & (write_sectors != hit_sectors)));
  wire [45:0] lookup_word = read_allocate ? {1'b1, hit ? hit_sectors : 8'd0, tag}
                                          : {1'b0, write_hit ? write_sectors : sectors, tag};

  assign push = lookup_push | free_push;
  assign push_set = free_push ? free_set : set;
  assign push_way = free_push ? free_way : (write_hit ? hit_way : allocate_way);
  assign push_word = free_push ? {1'b0, 8'hff, free_tag} : lookup_word;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_push <= 1'b0;
      last_allocate <= 1'b0;
      last_free <= 1'b0;
    end else begin
      last_push <= push;
      last_allocate <= stage_valid & (read_allocate | write_allocate);
      last_free <= free_push;
    end
  end

  always @(posedge clk) begin
    if (push) begin
      last_set <= push_set;
      last_way <= push_way;
      last_word <= push_word;
    end
  end

  // RESERVATIONS
  assign mshr_return = stage_valid & ~allocate;
  assign waiter_return = stage_valid ? (2'd2 - waiter_take) : 2'd0;
  assign queue_return = stage_valid & ~lookup_push;
  assign hit_return = allocate | append;

  // DESCRIPTOR
  reg [2:0] kind;
  reg [2:0] slot_way;
  reg [7:0] slot_valid;

  always @(*) begin
    kind = KIND_RETRY;
    slot_way = 3'd0;
    slot_valid = 8'd0;
    if (disabled_other) begin
      kind = KIND_BYPASS;
    end else if (reserved) begin
      kind = KIND_ERROR;
    end else if (write_bypass) begin
      kind = KIND_BYPASS;
    end else if (read_merge_hit) begin
      kind = KIND_HIT;
      slot_way = match_way;
      slot_valid = match_after;
    end else if (read_tag_hit) begin
      kind = KIND_HIT;
      slot_way = hit_way;
      slot_valid = hit_sectors;
    end else if (write_filling) begin
      kind = KIND_WRITE;
      slot_way = match_way;
      slot_valid = releasing ? (match_after | sectors) : (~match_fetch | match_skip | sectors);
    end else if (write_hit) begin
      kind = KIND_WRITE;
      slot_way = hit_way;
      slot_valid = write_sectors;
    end else if (write_allocate) begin
      kind = KIND_WRITE;
      slot_way = victim;
      slot_valid = sectors;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      descriptor_valid <= 1'b0;
      descriptor_write <= 1'b0;
      plru_update <= 1'b0;
      count_hit <= 1'b0;
      count_miss <= 1'b0;
      count_retry <= 1'b0;
    end else begin
      descriptor_valid <= stage_valid & ~read_allocate & ~read_append;
      descriptor_write <= stage_valid & is_write & (write_bypass | write_filling | write_hit | write_allocate);
      plru_update <= stage_valid & (any_hit | write_allocate | read_allocate);
      count_hit <= stage_valid & any_hit;
      count_miss <= allocate;
      count_retry <= stage_valid & ~reserved & any_retry;
    end
  end

  always @(posedge clk) begin
    if (stage_valid) begin
      descriptor <= {kind, opcode, stage_data[23:2], set, no_slot ? 3'd0 : slot_way, sectors,
                     no_slot ? 8'd0 : slot_valid, stage_data[89:80], stage_data[55:43]};
      plru_set <= set;
      plru_way <= read_merge_hit ? match_way : (read_tag_hit ? hit_way : allocate_way);
    end
  end

endmodule
