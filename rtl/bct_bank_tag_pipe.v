// Tag pipeline: sweep, macro read, write-queue forwarding and the eight-way compare.
module bct_bank_tag_pipe (
  input  wire         clk,
  input  wire         rst_n,
  output reg          open,            // sweep finished

  input  wire         in_valid,
  input  wire [89:0]  in_data,

  input  wire         queue_valid,
  input  wire [7:0]   queue_set,
  input  wire [2:0]   queue_way,
  input  wire [45:0]  queue_word,
  output wire         queue_drain,

  output wire [7:0]   forward_set,
  input  wire [7:0]   forward_hit,
  input  wire [367:0] forward_word,
  input  wire [6:0]   plru_tree,

  input  wire [7:0]   push_set,        // set of the tag write made by the MSHR stage in this cycle
  input  wire         last_push,       // tag write made by the MSHR stage in the previous cycle
  input  wire [7:0]   last_set,
  input  wire [2:0]   last_way,
  input  wire [45:0]  last_word,
  input  wire         last_allocate,   // that tag write allocated its way

  input  wire         exclude_valid,   // way that the MSHR stage may allocate in this cycle
  input  wire [7:0]   exclude_set,
  input  wire [2:0]   exclude_way,

  output reg          out_valid,
  output reg  [89:0]  out_data,
  output reg          out_hit,
  output reg  [2:0]   out_hit_way,
  output reg  [7:0]   out_hit_sectors,
  output reg  [2:0]   out_victim,
  output reg          out_victim_none,
  output reg  [2:0]   out_alternate,
  output reg          out_alternate_none
);

  // SWEEP AFTER RESET
  reg [7:0] sweep_set;

  always @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      sweep_set <= 8'd0;
    end else if (!open) begin
      sweep_set <= sweep_set + 8'd1;
      open <= (sweep_set == 8'd255);
    end
  end

  // TAG MACROS
  assign queue_drain = open & ~in_valid & queue_valid;

  wire [7:0]  macro_address = !open ? sweep_set : (in_valid ? in_data[42:35] : queue_set);
  wire [63:0] macro_write_data = open ? {18'd0, queue_word} : 64'd0;
  wire [511:0] read_words;

  genvar way_index;
  generate
    for (way_index = 0; way_index < 8; way_index = way_index + 1) begin : g_way
      wire write_way = ~open | (queue_drain & (queue_way == way_index));

      bct_tag_ram u_ram (
        .clk        (clk),
        .enable     (write_way | in_valid),
        .write      (write_way),
        .address    (macro_address),
        .write_data (macro_write_data),
        .read_data  (read_words[way_index*64 +: 64])
      );
    end
  endgenerate

  // MACRO ADDRESS STAGE
  reg         read_valid;
  reg  [89:0] read_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
    end
  end

  always @(posedge clk) begin
    if (in_valid) begin
      read_data <= in_data;
    end
  end

  assign forward_set = read_data[42:35];

  // ALLOCATION WINDOW
  // The tree read by a lookup lacks the marks of the lookups that entered the bank one to four cycles before it, so a
  // way that one of them allocated is kept from its victim choice. The MSHR stage handles the lookup one cycle ahead,
  // and the compare the one two cycles ahead, whose tag write it lays over the read word. For the lookups three and
  // four cycles ahead the sets are compared here, a cycle before the compare.
  reg       older_allocate;    // allocation made one cycle before last_allocate's
  reg [7:0] older_set;
  reg [2:0] older_way;

  always @(posedge clk) begin
    if (!rst_n) begin
      older_allocate <= 1'b0;
    end else begin
      older_allocate <= last_allocate;
    end
  end

  always @(posedge clk) begin
    if (last_allocate) begin
      older_set <= last_set;
      older_way <= last_way;
    end
  end

  wire [7:0] read_recent = ((last_allocate && (last_set == forward_set)) ? (8'd1 << last_way) : 8'd0)
                         | ((older_allocate && (older_set == forward_set)) ? (8'd1 << older_way) : 8'd0);

  // READ REGISTER
  // Queue entries still waiting when the macros were read replace the read word.
  reg          compare_valid;
  reg  [89:0]  compare_data;
  reg  [367:0] compare_words;
  reg  [7:0]   compare_recent;   // ways allocated three and four cycles ahead
  reg          compare_push_here;   // tag write of the read cycle in the same set
  integer way;

  always @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  always @(posedge clk) begin
    if (read_valid) begin
      compare_data <= read_data;
      compare_recent <= read_recent;
      compare_push_here <= (push_set == forward_set);
      for (way = 0; way < 8; way = way + 1) begin
        compare_words[way*46 +: 46] <= forward_hit[way] ? forward_word[way*46 +: 46]
                                                        : read_words[way*64 +: 46];
      end
    end
  end

  // EIGHT-WAY COMPARE
  // The tag write of the previous MSHR stage cycle was not yet in the queue at the read. Its set was compared with
  // the lookup's in the read cycle, which keeps the compare off the path to the victim.
  wire [36:0] lookup_tag = compare_data[89:53];
  wire [7:0]  lookup_set = compare_data[42:35];
  wire        last_here = last_push & compare_push_here;
  wire        last_match = (last_word[36:0] == lookup_tag) & ((last_word[44:37] != 8'd0) | last_word[45]);
  wire        last_taken = last_word[45] | last_allocate;

  reg [7:0]  hit;
  reg [7:0]  usable;
  reg [7:0]  empty;
  reg [45:0] word;
  reg        taken;
  reg [2:0]  hit_way;
  reg [7:0]  hit_sectors;

  always @(*) begin
    hit_way = 3'd0;
    hit_sectors = 8'd0;
    for (way = 0; way < 8; way = way + 1) begin
      word = compare_words[way*46 +: 46];
      if (last_here && (last_way == way[2:0])) begin
        word = last_word;
        hit[way] = last_match;
        taken = last_taken;
      end else begin
        hit[way] = (word[36:0] == lookup_tag) & ((word[44:37] != 8'd0) | word[45]);
        taken = word[45];
      end
      usable[way] = ~taken & ~compare_recent[way];
      empty[way] = (word[44:37] == 8'd0) & ~taken & ~compare_recent[way];
      if (hit[way]) begin
        hit_way = way[2:0];
        hit_sectors = word[44:37];
      end
    end
  end

  // VICTIM CHOICE
  function [3:0] pick_victim;
    input [7:0] candidates;
    input [7:0] invalid;
    input [6:0] tree;
    reg         upper;
    reg         pair_upper;
    reg         way_upper;
    reg [3:0]   half;
    reg [1:0]   pair;
    integer     position;
    begin
      upper = tree[0] ? (|candidates[7:4]) : ~(|candidates[3:0]);
      half = upper ? candidates[7:4] : candidates[3:0];
      pair_upper = tree[1 + upper] ? (|half[3:2]) : ~(|half[1:0]);
      pair = pair_upper ? half[3:2] : half[1:0];
      way_upper = tree[3 + {upper, pair_upper}] ? pair[1] : ~pair[0];
      pick_victim = {~(|candidates), upper, pair_upper, way_upper};
      for (position = 7; position >= 0; position = position - 1) begin
        if (invalid[position]) begin
          pick_victim[2:0] = position[2:0];
        end
      end
    end
  endfunction

  wire [7:0] excluded = (exclude_valid && (exclude_set == lookup_set)) ? (8'd1 << exclude_way) : 8'd0;
  wire [3:0] victim = pick_victim(usable, empty, plru_tree);
  wire [3:0] alternate = pick_victim(usable & ~excluded, empty & ~excluded, plru_tree);

  // COMPARE REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= compare_valid;
    end
  end

  always @(posedge clk) begin
    if (compare_valid) begin
      out_data <= compare_data;
      out_hit <= |hit;
      out_hit_way <= hit_way;
      out_hit_sectors <= hit_sectors;
      out_victim <= victim[2:0];
      out_victim_none <= victim[3];
      out_alternate <= alternate[2:0];
      out_alternate_none <= alternate[3];
    end
  end

endmodule
