--- a/tests/checks/reset_x_tb.v
+++ b/tests/checks/reset_x_tb.v
@@ -68,6 +68,32 @@
   reg         checking = 1'b0;
   integer     bit_index;
 
+  // BACKEND MESSAGES
+  // The FLUSH carries the flush tag in be_data[3:0], and the tag is cleared only by both resets together, so every
+  // message is sampled whole while be_valid is high. The run must see the FLUSH that follows the sweep.
+  integer     messages = 0;
+  integer     flushes = 0;
+  integer     unknown_messages = 0;
+  reg  [63:0] unknown_message_bits = 64'd0;
+  integer     message_bit;
+
+  always @(negedge clk) begin
+    if (checking && be_valid === 1'b1) begin
+      messages = messages + 1;
+      if (^be_data === 1'bx) begin
+        unknown_messages = unknown_messages + 1;
+        for (message_bit = 0; message_bit < 64; message_bit = message_bit + 1) begin
+          if (be_data[message_bit] !== 1'b0 && be_data[message_bit] !== 1'b1) begin
+            unknown_message_bits[message_bit] = 1'b1;
+          end
+        end
+      end
+      if (be_data[63:62] === 2'b10) begin
+        flushes = flushes + 1;
+      end
+    end
+  end
+
   task sample;
     begin
       samples = samples + 1;
@@ -121,14 +147,20 @@
     // RESULT
     $display("unknown_control_samples %0d", unknown_samples);
     $display("%0d samples after reset, reset left out: %0s", samples, skipped);
+    $display("backend messages %0d, FLUSH %0d, with unknown bits %0d", messages, flushes, unknown_messages);
     if (unknown_samples != 0) begin
       $display("unknown from %0d ns on: lk_ready %b fill_ready %b hit_valid %b be_valid %b ring_out_valid %b",
                first_unknown_ns, unknown_seen[24], unknown_seen[23], unknown_seen[22], unknown_seen[21],
                unknown_seen[20]);
       $display("unknown scan_out bits: %b", unknown_seen[19:0]);
       $display("RESET X FAIL");
+    end else if (unknown_messages != 0) begin
+      $display("unknown be_data bits: %b", unknown_message_bits);
+      $display("RESET X FAIL");
     end else if (samples == 0) begin
       $display("RESET X FAIL: nothing sampled");
+    end else if (flushes == 0) begin
+      $display("RESET X FAIL: no FLUSH sampled");
     end else begin
       $display("RESET X PASS");
     end
