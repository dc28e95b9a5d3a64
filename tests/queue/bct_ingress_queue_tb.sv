// Unit bench of the ingress queue in the design's four configurations, each against a reference FIFO.
module bct_ingress_queue_tb;

  logic clk = 1'b0;
  bit   failed = 1'b0;   // set by the first mismatch of any queue

  always #5 clk = ~clk;

  // INGRESS LOOKUP AND FILL, EGRESS HIT AND MISS
  bct_ingress_queue_check #(
    .NAME         ("lookup"),
    .WIDTH        (90),
    .DEPTH        (6),
    .POINTER_BITS (3),
    .COUNT_BITS   (3),
    .BYPASS       (1),
    .STREAM       (1)
  ) u_lookup (
    .clk (clk)
  );

  bct_ingress_queue_check #(
    .NAME         ("fill"),
    .WIDTH        (60),
    .DEPTH        (4),
    .POINTER_BITS (2),
    .COUNT_BITS   (3),
    .BYPASS       (1),
    .STREAM       (2)
  ) u_fill (
    .clk (clk)
  );

  bct_ingress_queue_check #(
    .NAME         ("hit"),
    .WIDTH        (78),
    .DEPTH        (8),
    .POINTER_BITS (3),
    .COUNT_BITS   (4),
    .BYPASS       (0),
    .STREAM       (3)
  ) u_hit (
    .clk (clk)
  );

  bct_ingress_queue_check #(
    .NAME         ("miss"),
    .WIDTH        (61),
    .DEPTH        (4),
    .POINTER_BITS (2),
    .COUNT_BITS   (3),
    .BYPASS       (0),
    .STREAM       (4)
  ) u_miss (
    .clk (clk)
  );

  // RUN LENGTH AND VERDICT
  initial begin
    int    cycles = 200000;
    int    seed = 1;
    string unmet;

    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    repeat (cycles) @(posedge clk);
    @(negedge clk);

    unmet = u_lookup.summary();
    if (unmet == "") unmet = u_fill.summary();
    if (unmet == "") unmet = u_hit.summary();
    if (unmet == "") unmet = u_miss.summary();
    if (unmet == "")
      $display("UNIT PASS cycles=%0d seed=%0d", cycles, seed);
    else
      $display("UNIT FAIL seed=%0d: %s", seed, unmet);
    $finish;
  end

endmodule

// One queue with its stimulus, reference model and checks.
module bct_ingress_queue_check #(
  parameter string NAME = "lookup",
  parameter        WIDTH = 90,
  parameter        DEPTH = 6,
  parameter        POINTER_BITS = 3,
  parameter        COUNT_BITS = 3,
  parameter        BYPASS = 1,
  parameter        STREAM = 1
) (
  input logic clk
);

  // DUT
  logic                  reset_n = 1'b0;
  logic                  in_valid = 1'b0;
  logic [WIDTH-1:0]      in_data = '0;
  logic                  out_take = 1'b0;
  wire                   out_valid;
  wire [WIDTH-1:0]       out_data;
  wire [COUNT_BITS-1:0]  count;

  bct_ingress_queue #(
    .WIDTH        (WIDTH),
    .DEPTH        (DEPTH),
    .POINTER_BITS (POINTER_BITS),
    .COUNT_BITS   (COUNT_BITS),
    .BYPASS       (BYPASS)
  ) u_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_take  (out_take),
    .out_valid (out_valid),
    .out_data  (out_data),
    .count     (count)
  );

  // COPIES OF THE READ POSITION AND EMPTY FLAG
  wire [DEPTH-1:0] low_select;
  wire [DEPTH-1:0] high_select;
  wire             low_empty;
  wire             high_empty;

  generate
    if (BYPASS != 0) begin : g_copies
      assign low_select = u_queue.g_bypass.low_select;
      assign high_select = u_queue.g_bypass.high_select;
      assign low_empty = u_queue.g_bypass.low_empty;
      assign high_empty = u_queue.g_bypass.high_empty;
    end else begin : g_no_copies
      assign low_select = '0;
      assign high_select = '0;
      assign low_empty = 1'b0;
      assign high_empty = 1'b0;
    end
  endgenerate

  // RANDOM STREAM
  logic [63:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic bit chance(int percent);
    return (random_word() % 100) < percent;
  endfunction

  // REFERENCE MODEL
  // The entries waiting, oldest first. A queue with the bypass hands data that arrives while it is empty straight to
  // a take in the same cycle. Without the bypass every entry spends at least one cycle in the queue.
  logic [WIDTH-1:0] model[$];
  bit               model_known = 1'b0;   // set by the first reset edge

  function automatic bit expected_valid();
    return (BYPASS != 0 && in_valid) || model.size() > 0;
  endfunction

  function automatic logic [WIDTH-1:0] expected_data();
    return (model.size() == 0) ? in_data : model[0];
  endfunction

  // COUNTERS
  int cycle = 0;
  int transfers = 0;
  int bypasses = 0;
  int push_and_pop = 0;
  int full_cycles = 0;
  int full_takes = 0;
  int reset_cycles = 0;
  int resets_with_entries = 0;

  bit check_invariants = 1'b1;
  int seed = 1;

  function automatic string summary();
    $write("QUEUE %s: %0d transfers, %0d bypassed, %0d push and pop, %0d cycles full, ", NAME, transfers, bypasses,
           push_and_pop, full_cycles);
    $display("%0d takes when full, %0d reset cycles, %0d with entries", full_takes, reset_cycles, resets_with_entries);
    if (transfers == 0) return {NAME, ": no transfer"};
    if (BYPASS != 0 && bypasses == 0) return {NAME, ": no bypassed transfer"};
    if (push_and_pop == 0) return {NAME, ": no cycle with a push and a pop"};
    if (full_takes == 0) return {NAME, ": never taken from a full queue"};
    if (resets_with_entries == 0) return {NAME, ": no reset with entries"};
    return "";
  endfunction

  // Only the first mismatch is printed, because the time step still runs to its end after $finish.
  task automatic fail(string message);
    if (!bct_ingress_queue_tb.failed)
      $display("UNIT FAIL %s cycle %0d seed=%0d: %s", NAME, cycle, seed, message);
    bct_ingress_queue_tb.failed = 1'b1;
    $finish;
  endtask

  // CHECKS
  // The internal checks come first, since they name the register that went wrong.
  task automatic check_cycle();
    logic [DEPTH-1:0]      one_hot;
    logic [WIDTH-1:0]      data;
    int                    occupied;

    occupied = model.size();
    one_hot = {{(DEPTH - 1){1'b0}}, 1'b1} << u_queue.read_pointer;

    if (check_invariants) begin
      if (u_queue.empty !== (count == 0))
        fail($sformatf("empty %b with count %0d", u_queue.empty, count));
      if (u_queue.read_pointer >= DEPTH || u_queue.write_pointer >= DEPTH)
        fail($sformatf("pointer out of range, read %0d write %0d", u_queue.read_pointer, u_queue.write_pointer));
      if (u_queue.write_pointer != (u_queue.read_pointer + count) % DEPTH)
        fail($sformatf("write_pointer %0d, read_pointer %0d with count %0d", u_queue.write_pointer,
                       u_queue.read_pointer, count));
      if (BYPASS != 0) begin
        if (low_select !== high_select)
          fail($sformatf("low_select %b and high_select %b differ", low_select, high_select));
        if (low_select !== one_hot)
          fail($sformatf("low_select %b, read_pointer %0d", low_select, u_queue.read_pointer));
        if (low_empty !== high_empty)
          fail($sformatf("low_empty %b and high_empty %b differ", low_empty, high_empty));
        if (low_empty !== u_queue.empty)
          fail($sformatf("low_empty %b, empty %b", low_empty, u_queue.empty));
      end
    end

    if (count !== occupied[COUNT_BITS-1:0])
      fail($sformatf("count %0d, model holds %0d", count, occupied));
    if (out_valid !== expected_valid())
      fail($sformatf("out_valid %b, model %b (holds %0d, in_valid %b)", out_valid, expected_valid(), occupied,
                     in_valid));
    if (expected_valid()) begin
      data = expected_data();
      if (out_data !== data)
        fail($sformatf("out_data %h, model %h (holds %0d, in_valid %b)", out_data, data, occupied, in_valid));
    end
  endtask

  // STIMULUS
  // Inputs change at the falling edge. Traffic runs in phases of random length, each with its own chances of data
  // arriving and of a take, so that the queue spends long stretches full as well as empty. Data never arrives at a
  // full queue, which the ready and credit loops of the design guarantee. The ingress takes whenever the registered
  // copy of the bank's ready is high, whatever the queue holds, while the egress merges take only a valid head.
  int in_percent = 50;
  int take_percent = 50;
  int phase_left = 0;
  int reset_left = 3;
  int chances[7] = '{0, 10, 30, 50, 70, 90, 100};

  task automatic drive();
    if (phase_left == 0) begin
      in_percent = chances[random_word() % 7];
      take_percent = chances[random_word() % 7];
      phase_left = 16 + random_word() % 2000;
    end
    phase_left--;

    if (reset_left > 0) begin
      reset_n = 1'b0;
      reset_left--;
    end else if (random_word() % 3000 == 0) begin
      reset_n = 1'b0;
      reset_left = random_word() % 3;
    end else begin
      reset_n = 1'b1;
    end

    in_data = WIDTH'({random_word(), random_word(), random_word()});
    in_valid = (model.size() < DEPTH) && chance(in_percent);
    if (BYPASS != 0)
      out_take = chance(take_percent);
    else
      out_take = (model.size() > 0) && chance(take_percent);
  endtask

  // MODEL UPDATE AT THE RISING EDGE
  task automatic update();
    bit taken;

    cycle++;
    if (!reset_n) begin
      reset_cycles++;
      if (model.size() > 0) resets_with_entries++;
      model.delete();
      model_known = 1'b1;
      return;
    end
    if (!model_known) return;

    taken = expected_valid() && out_take;
    if (taken) transfers++;
    if (model.size() == DEPTH) begin
      full_cycles++;
      if (taken) full_takes++;
    end

    if (BYPASS != 0 && model.size() == 0) begin
      if (taken)
        bypasses++;
      else if (in_valid)
        model.push_back(in_data);
    end else begin
      if (taken && in_valid) push_and_pop++;
      if (taken) void'(model.pop_front());
      if (in_valid) model.push_back(in_data);
    end
  endtask

  initial begin
    int invariants = 1;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("invariants=%d", invariants));
    check_invariants = (invariants != 0);
    random_state = {32'(seed), 32'(STREAM)} ^ 64'h9e37_79b9_7f4a_7c15;

    forever begin
      @(negedge clk);
      drive();
      #1;
      if (model_known) check_cycle();
      @(posedge clk);
      update();
    end
  end

endmodule
