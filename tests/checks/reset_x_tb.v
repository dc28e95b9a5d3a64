`timescale 1ns/1ps
module reset_x_tb;

  localparam real CLK_HALF_NS = 0.5555;
  localparam real RING_HALF_NS = 5.0;
  localparam integer RESET_RING_CYCLES = 8;    // twice the minimum of either reset, counted on the slower clock
  localparam integer CHECK_CYCLES = 1200;      // past the sweep (256 cycles) and the FLUSH

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         ring_clk = 1'b0;
  reg         ring_rst_n = 1'b0;
  reg         lk_valid = 1'b0;
  wire        lk_ready;
  reg  [79:0] lk_data = 80'd0;
  reg         fill_valid = 1'b0;
  wire        fill_ready;
  reg  [63:0] fill_data = 64'd0;
  wire        hit_valid;
  reg         hit_ready = 1'b1;
  wire [79:0] hit_data;
  wire        be_valid;
  reg         be_ready = 1'b1;
  wire [63:0] be_data;
  reg         ring_in_valid = 1'b0;
  reg  [55:0] ring_in_data = 56'd0;
  wire        ring_out_valid;
  wire [55:0] ring_out_data;
  reg         scan_en = 1'b0;
  reg  [19:0] scan_in = 20'd0;
  wire [19:0] scan_out;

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

  always #(CLK_HALF_NS) clk = ~clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // CONTROL OUTPUTS
  wire [24:0] control = {lk_ready, fill_ready, hit_valid, be_valid, ring_out_valid, scan_out};
  reg  [24:0] unknown_seen = 25'd0;
  integer     samples = 0;
  integer     unknown_samples = 0;
  integer     first_unknown_ns = -1;
  reg         checking = 1'b0;
  integer     bit_index;

  // BACKEND MESSAGES
  // The FLUSH carries the flush tag in be_data[3:0], and the tag is cleared only by both resets together, so every
  // message is sampled whole while be_valid is high. The run must see the FLUSH that follows the sweep.
  integer     messages = 0;
  integer     flushes = 0;
  integer     unknown_messages = 0;
  reg  [63:0] unknown_message_bits = 64'd0;
  integer     message_bit;

  always @(negedge clk) begin
    if (checking && be_valid === 1'b1) begin
      messages = messages + 1;
      if (^be_data === 1'bx) begin
        unknown_messages = unknown_messages + 1;
        for (message_bit = 0; message_bit < 64; message_bit = message_bit + 1) begin
          if (be_data[message_bit] !== 1'b0 && be_data[message_bit] !== 1'b1) begin
            unknown_message_bits[message_bit] = 1'b1;
          end
        end
      end
      if (be_data[63:62] === 2'b10) begin
        flushes = flushes + 1;
      end
    end
  end

  task sample;
    begin
      samples = samples + 1;
      if (^control === 1'bx) begin
        unknown_samples = unknown_samples + 1;
        if (first_unknown_ns < 0) begin
          first_unknown_ns = $rtoi($realtime);
        end
        for (bit_index = 0; bit_index < 25; bit_index = bit_index + 1) begin
          if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1) begin
            unknown_seen[bit_index] = 1'b1;
          end
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample;
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      sample;
    end
  end

  // RESETS
  // +skip_reset=core or +skip_reset=ring leaves that reset high, to see the check fail.
  reg [8*8-1:0] skipped;
  initial begin
    if (!$value$plusargs("skip_reset=%s", skipped)) begin
      skipped = "none";
    end
    if (skipped == "core") begin
      rst_n = 1'b1;
    end
    if (skipped == "ring") begin
      ring_rst_n = 1'b1;
    end
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;

    // RESULT
    $display("unknown_control_samples %0d", unknown_samples);
    $display("%0d samples after reset, reset left out: %0s", samples, skipped);
    $display("backend messages %0d, FLUSH %0d, with unknown bits %0d", messages, flushes, unknown_messages);
    if (unknown_samples != 0) begin
      $display("unknown from %0d ns on: lk_ready %b fill_ready %b hit_valid %b be_valid %b ring_out_valid %b",
               first_unknown_ns, unknown_seen[24], unknown_seen[23], unknown_seen[22], unknown_seen[21],
               unknown_seen[20]);
      $display("unknown scan_out bits: %b", unknown_seen[19:0]);
      $display("RESET X FAIL");
    end else if (unknown_messages != 0) begin
      $display("unknown be_data bits: %b", unknown_message_bits);
      $display("RESET X FAIL");
    end else if (samples == 0) begin
      $display("RESET X FAIL: nothing sampled");
    end else if (flushes == 0) begin
      $display("RESET X FAIL: no FLUSH sampled");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
