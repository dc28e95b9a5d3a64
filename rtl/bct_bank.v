// Tag bank: 256 sets of eight ways with MSHR file, waiter lists and configuration station.
module bct_bank #(
  parameter MSHR_ENTRIES = 8,
  parameter HIT_CREDITS  = 8,
  parameter MISS_CREDITS = 4
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        lk_valid,
  output wire        lk_ready,
  input  wire [89:0] lk_data,

  input  wire        fill_valid,
  output wire        fill_ready,
  input  wire [59:0] fill_data,

  output wire        hit_valid,
  output wire [77:0] hit_data,
  input  wire        hit_credit,

  output wire        miss_valid,
  output wire [60:0] miss_data,
  input  wire        miss_credit,
  input  wire        miss_done_valid,
  input  wire [4:0]  miss_done_id,

  input  wire        cfg_in_valid,
  input  wire [49:0] cfg_in_data,
  output wire        cfg_out_valid,
  output wire [49:0] cfg_out_data,

  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  localparam QUEUE_DEPTH = 8;

  // Scan chains are stitched after placement.
  assign scan_out = 4'd0;

  // RESET REGISTER
  reg reset_n;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  // CREDIT INPUT REGISTERS
  reg hit_credit_held;
  reg miss_credit_held;

  always @(posedge clk) begin
    if (!reset_n) begin
      hit_credit_held <= 1'b0;
      miss_credit_held <= 1'b0;
    end else begin
      hit_credit_held <= hit_credit;
      miss_credit_held <= miss_credit;
    end
  end

  // NETS BETWEEN UNITS
  wire        open;
  wire        admit_room;
  wire        release_room;
  wire        hits_idle;
  wire        miss_room;
  wire        accepted;
  wire        admit;
  wire        input_valid;
  wire [89:0] input_data;

  wire        queue_valid;
  wire [7:0]  queue_set;
  wire [2:0]  queue_way;
  wire [45:0] queue_word;
  wire        queue_drain;
  wire [7:0]  forward_set;
  wire [7:0]  forward_hit;
  wire [367:0] forward_word;
  wire [6:0]  plru_tree;

  wire        stage_valid;
  wire [89:0] stage_data;
  wire        stage_hit;
  wire [2:0]  stage_hit_way;
  wire [7:0]  stage_hit_sectors;
  wire [2:0]  stage_victim;
  wire        stage_victim_none;
  wire [2:0]  stage_alternate;
  wire        stage_alternate_none;

  wire        last_push;
  wire [7:0]  last_set;
  wire [2:0]  last_way;
  wire [45:0] last_word;
  wire        last_allocate;
  wire        exclude_valid;
  wire [2:0]  exclude_way;

  wire        match_hit;
  wire [2:0]  match_state;
  wire [7:0]  match_fetch;
  wire [7:0]  match_skip;
  wire [2:0]  match_way;
  wire [5:0]  match_tail;
  wire        allocate;
  wire [7:0]  allocate_fetch;
  wire [2:0]  allocate_way;
  wire        append;
  wire        skip;

  wire [5:0]  spare_first;
  wire [5:0]  spare_second;
  wire [1:0]  waiter_take;
  wire        waiter_write;
  wire [5:0]  waiter_address;
  wire [27:0] waiter_data;
  wire        waiter_busy;
  wire [5:0]  waiter_next;
  wire [1:0]  waiter_freed;

  wire        release_issue;
  wire [5:0]  release_address;
  wire        release_last;
  wire [5:0]  release_tail;
  wire [7:0]  release_set;
  wire [2:0]  release_way;
  wire [7:0]  release_copy;
  wire [7:0]  release_sectors;
  wire [46:0] release_block_address;
  wire        released_valid;
  wire [77:0] released;

  wire        push;
  wire [7:0]  push_set;
  wire [2:0]  push_way;
  wire [45:0] push_word;
  wire        plru_update;
  wire [7:0]  plru_set;
  wire [2:0]  plru_way;

  wire        mshr_return;
  wire [1:0]  waiter_return;
  wire        queue_return;
  wire        hit_return;
  wire        count_hit;
  wire        count_miss;
  wire        count_retry;
  wire        stale;
  wire [4:0]  busy_count;

  wire        descriptor_valid;
  wire        descriptor_write;
  wire [4:0]  write_wait_next;
  wire [77:0] descriptor;
  wire        hit_load;
  wire        miss_send;
  wire        answer_waiting;
  wire        mshr_stall;

  // INPUT AND ADMISSION
  bct_bank_input u_input (
    .clk         (clk),
    .rst_n       (reset_n),
    .open        (open),
    .room        (admit_room & ~answer_waiting),
    .lk_valid    (lk_valid),
    .lk_data     (lk_data),
    .lk_ready    (lk_ready),
    .accepted    (accepted),
    .admit       (admit),
    .stage_valid (input_valid),
    .stage_data  (input_data)
  );

  bct_bank_credits #(
    .MSHR_ENTRIES (MSHR_ENTRIES),
    .WAITERS      (64),
    .QUEUE_DEPTH  (QUEUE_DEPTH),
    .HIT_CREDITS  (HIT_CREDITS),
    .MISS_CREDITS (MISS_CREDITS)
  ) u_credits (
    .clk           (clk),
    .rst_n         (reset_n),
    .admit         (admit),
    .mshr_return   (mshr_return),
    .mshr_free     (release_issue & release_last),
    .waiter_return (waiter_return),
    .waiter_free   (waiter_freed),
    .queue_return  (queue_return),
    .queue_take    (release_issue & release_last),
    .queue_drain   (queue_drain),
    .hit_return    (hit_return),
    .release_issue (release_issue),
    .hit_send      (hit_load),
    .write_send    (descriptor_write),
    .hit_credit    (hit_credit_held),
    .miss_send     (miss_send),
    .miss_credit   (miss_credit_held),
    .mshr_stall    (mshr_stall),
    .admit_room    (admit_room),
    .release_room  (release_room),
    .hits_idle     (hits_idle),
    .write_wait_next (write_wait_next),
    .miss_room     (miss_room)
  );

  // TAG PIPELINE
  bct_bank_tag_pipe u_tag_pipe (
    .clk                (clk),
    .rst_n              (reset_n),
    .open               (open),
    .in_valid           (input_valid),
    .in_data            (input_data),
    .queue_valid        (queue_valid),
    .queue_set          (queue_set),
    .queue_way          (queue_way),
    .queue_word         (queue_word),
    .queue_drain        (queue_drain),
    .forward_set        (forward_set),
    .forward_hit        (forward_hit),
    .forward_word       (forward_word),
    .plru_tree          (plru_tree),
    .push_set           (push_set),
    .last_push          (last_push),
    .last_set           (last_set),
    .last_way           (last_way),
    .last_word          (last_word),
    .last_allocate      (last_allocate),
    .exclude_valid      (exclude_valid),
    .exclude_set        (stage_data[42:35]),
    .exclude_way        (exclude_way),
    .out_valid          (stage_valid),
    .out_data           (stage_data),
    .out_hit            (stage_hit),
    .out_hit_way        (stage_hit_way),
    .out_hit_sectors    (stage_hit_sectors),
    .out_victim         (stage_victim),
    .out_victim_none    (stage_victim_none),
    .out_alternate      (stage_alternate),
    .out_alternate_none (stage_alternate_none)
  );

  bct_bank_write_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_write_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .push         (push),
    .push_set     (push_set),
    .push_way     (push_way),
    .push_word    (push_word),
    .drain        (queue_drain),
    .head_valid   (queue_valid),
    .head_set     (queue_set),
    .head_way     (queue_way),
    .head_word    (queue_word),
    .forward_set  (forward_set),
    .forward_hit  (forward_hit),
    .forward_word (forward_word)
  );

  bct_bank_plru u_plru (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .read_set   (input_data[42:35]),
    .read_tree  (plru_tree),
    .update     (plru_update),
    .update_set (plru_set),
    .update_way (plru_way)
  );

  // MSHR STAGE
  bct_bank_mshr_stage u_mshr_stage (
    .clk                  (clk),
    .rst_n                (reset_n),
    .stage_valid          (stage_valid),
    .stage_data           (stage_data),
    .stage_hit            (stage_hit),
    .stage_hit_way        (stage_hit_way),
    .stage_hit_sectors    (stage_hit_sectors),
    .stage_victim         (stage_victim),
    .stage_victim_none    (stage_victim_none),
    .stage_alternate      (stage_alternate),
    .stage_alternate_none (stage_alternate_none),
    .match_hit            (match_hit),
    .match_state          (match_state),
    .match_fetch          (match_fetch),
    .match_skip           (match_skip),
    .match_way            (match_way),
    .match_tail           (match_tail),
    .allocate             (allocate),
    .allocate_fetch       (allocate_fetch),
    .allocate_way         (allocate_way),
    .append               (append),
    .skip                 (skip),
    .spare_first          (spare_first),
    .spare_second         (spare_second),
    .waiter_take          (waiter_take),
    .waiter_write         (waiter_write),
    .waiter_address       (waiter_address),
    .waiter_data          (waiter_data),
    .free_push            (release_issue & release_last),
    .free_set             (release_set),
    .free_way             (release_way),
    .free_tag             (release_block_address[46:10]),
    .push                 (push),
    .push_set             (push_set),
    .push_way             (push_way),
    .push_word            (push_word),
    .last_push            (last_push),
    .last_set             (last_set),
    .last_way             (last_way),
    .last_word            (last_word),
    .last_allocate        (last_allocate),
    .exclude_valid        (exclude_valid),
    .exclude_way          (exclude_way),
    .plru_update          (plru_update),
    .plru_set             (plru_set),
    .plru_way             (plru_way),
    .mshr_return          (mshr_return),
    .waiter_return        (waiter_return),
    .queue_return         (queue_return),
    .hit_return           (hit_return),
    .count_hit            (count_hit),
    .count_miss           (count_miss),
    .count_retry          (count_retry),
    .descriptor_valid     (descriptor_valid),
    .descriptor           (descriptor),
    .descriptor_write     (descriptor_write)
  );

  bct_bank_mshr #(
    .MSHR_ENTRIES (MSHR_ENTRIES)
  ) u_mshr (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .open                  (open),
    .match_address         (stage_data[89:43]),
    .match_hit             (match_hit),
    .match_state           (match_state),
    .match_fetch           (match_fetch),
    .match_skip            (match_skip),
    .match_way             (match_way),
    .match_tail            (match_tail),
    .allocate              (allocate),
    .allocate_address      (stage_data[89:43]),
    .allocate_set          (stage_data[42:35]),
    .allocate_way          (allocate_way),
    .allocate_fetch        (allocate_fetch),
    .allocate_head         (spare_first),
    .allocate_tail         (spare_second),
    .append                (append),
    .append_tail           (spare_first),
    .skip                  (skip),
    .skip_sectors          (stage_data[34:27]),
    .fill_valid            (fill_valid),
    .fill_data             (fill_data),
    .fill_ready            (fill_ready),
    .stale                 (stale),
    .hits_idle             (hits_idle),
    .write_wait_next       (write_wait_next),
    .credit_back           (hit_credit_held),
    .hit_load              (hit_load),
    .miss_room             (miss_room),
    .miss_valid            (miss_valid),
    .miss_data             (miss_data),
    .miss_send             (miss_send),
    .answer_waiting        (answer_waiting),
    .miss_done_valid       (miss_done_valid),
    .miss_done_id          (miss_done_id),
    .stage_busy            (stage_valid),
    .waiter_busy           (waiter_busy),
    .release_room          (release_room),
    .waiter_next           (waiter_next),
    .release_issue         (release_issue),
    .release_address       (release_address),
    .release_last          (release_last),
    .release_tail          (release_tail),
    .release_set           (release_set),
    .release_way           (release_way),
    .release_copy          (release_copy),
    .release_sectors       (release_sectors),
    .release_block_address (release_block_address),
    .busy_count            (busy_count)
  );

  // WAITER STORE
  bct_bank_waiter u_waiter (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .take                  (waiter_take),
    .spare_first           (spare_first),
    .spare_second          (spare_second),
    .write                 (waiter_write),
    .write_address         (waiter_address),
    .write_data            (waiter_data),
    .write_held            (waiter_busy),
    .release_issue         (release_issue),
    .release_address       (release_address),
    .release_last          (release_last),
    .release_tail          (release_tail),
    .release_set           (release_set),
    .release_way           (release_way),
    .release_copy          (release_copy),
    .release_sectors       (release_sectors),
    .release_block         ({release_block_address[46:37], release_block_address[12:0]}),
    .next                  (waiter_next),
    .freed                 (waiter_freed),
    .released_valid        (released_valid),
    .released              (released)
  );

  // OUTPUT
  bct_bank_output u_output (
    .clk              (clk),
    .rst_n            (reset_n),
    .descriptor_valid (descriptor_valid),
    .descriptor       (descriptor),
    .released_valid   (released_valid),
    .released         (released),
    .load             (hit_load),
    .hit_valid        (hit_valid),
    .hit_data         (hit_data)
  );

  // CONFIGURATION STATION
  bct_bank_config #(
    .MSHR_ENTRIES (MSHR_ENTRIES)
  ) u_config (
    .clk           (clk),
    .rst_n         (reset_n),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .count_lookup  (accepted),
    .count_hit     (count_hit),
    .count_miss    (count_miss),
    .count_retry   (count_retry),
    .count_stale   (stale),
    .mshr_busy     (busy_count),
    .mshr_stall    (mshr_stall)
  );

endmodule
