// Two banks, the RTL and one mutant copy, driven alike from a step file, until their outputs differ.
module queue_replay;
  reg clk = 0;
  reg rst_n = 0;
  reg [95:0] steps [0:63];     // valid in bit 95, lookup in bits 89:0
  integer cycle, count;
  reg lk_valid; reg [89:0] lk_data;
  reg hit_credit, miss_credit;
  wire lk_ready_a, lk_ready_b, fill_ready_a, fill_ready_b;
  wire hit_valid_a, hit_valid_b, miss_valid_a, miss_valid_b;
  wire [77:0] hit_data_a, hit_data_b; wire [60:0] miss_data_a, miss_data_b;
  wire cfg_out_valid_a, cfg_out_valid_b; wire [49:0] cfg_out_data_a, cfg_out_data_b;
  wire [3:0] scan_out_a, scan_out_b;
  reg ready_held;
  bct_bank_mutable #(.MUTANT(0)) u_a (.clk(clk), .rst_n(rst_n), .lk_valid(lk_valid), .lk_ready(lk_ready_a), .lk_data(lk_data),
    .fill_valid(1'b0), .fill_ready(fill_ready_a), .fill_data(60'd0), .hit_valid(hit_valid_a), .hit_data(hit_data_a),
    .hit_credit(hit_credit), .miss_valid(miss_valid_a), .miss_data(miss_data_a), .miss_credit(miss_credit),
    .miss_done_valid(1'b0), .miss_done_id(5'd0), .cfg_in_valid(1'b0), .cfg_in_data(50'd0), .cfg_out_valid(cfg_out_valid_a),
    .cfg_out_data(cfg_out_data_a), .scan_en(1'b0), .scan_in(4'd0), .scan_out(scan_out_a));
  bct_bank_mutable #(.MUTANT(`MUTANT)) u_b (.clk(clk), .rst_n(rst_n), .lk_valid(lk_valid), .lk_ready(lk_ready_b), .lk_data(lk_data),
    .fill_valid(1'b0), .fill_ready(fill_ready_b), .fill_data(60'd0), .hit_valid(hit_valid_b), .hit_data(hit_data_b),
    .hit_credit(hit_credit), .miss_valid(miss_valid_b), .miss_data(miss_data_b), .miss_credit(miss_credit),
    .miss_done_valid(1'b0), .miss_done_id(5'd0), .cfg_in_valid(1'b0), .cfg_in_data(50'd0), .cfg_out_valid(cfg_out_valid_b),
    .cfg_out_data(cfg_out_data_b), .scan_en(1'b0), .scan_in(4'd0), .scan_out(scan_out_b));
  integer next;
  integer delay;
  reg [31:0] hit_line, miss_line;
  integer depth_max;
  initial begin
    $readmemh("steps.hex", steps);
    if (!$value$plusargs("count=%d", count)) count = 0;
    next = 0; depth_max = 0; hit_line = 0; miss_line = 0;
    if (!$value$plusargs("delay=%d", delay)) delay = 1;
    lk_valid = 0; lk_data = 0; hit_credit = 0; miss_credit = 0; ready_held = 0;
    for (cycle = 0; cycle < 600; cycle = cycle + 1) begin
      #1 clk = 1;
      #1;
      rst_n = (cycle >= 2);
      // lookups follow the registered ready, as the ingress does; a step with valid 0 is a pause of one cycle
      hit_line = {hit_line[30:0], hit_valid_a};
      miss_line = {miss_line[30:0], miss_valid_a};
      hit_credit = hit_line[delay-1];
      miss_credit = miss_line[delay-1];
      if (next < count && ready_held) begin
        lk_valid = steps[next][95];
        lk_data = steps[next][89:0];
        next = next + 1;
      end else begin
        lk_valid = 0;
      end
      ready_held = lk_ready_a;
      if ({lk_ready_a, hit_valid_a, hit_data_a, miss_valid_a, miss_data_a} !== {lk_ready_b, hit_valid_b, hit_data_b, miss_valid_b, miss_data_b}) begin
        $display("DIFFER cycle %0d hit %b/%b %h/%h miss %b/%b", cycle, hit_valid_a, hit_valid_b, hit_data_a, hit_data_b, miss_valid_a, miss_valid_b);
        $finish;
      end
      if (u_a.u_write_queue.valid[5] && depth_max < 6) depth_max = 6;
      if (u_a.u_write_queue.valid[6]) depth_max = 7;
      #1 clk = 0;
    end
    $display("SAME deepest entry used %0d", depth_max);
    $finish;
  end
endmodule
