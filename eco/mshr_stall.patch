diff -ru a/rtl/bct_bank.v b/rtl/bct_bank.v
--- a/rtl/bct_bank.v
+++ b/rtl/bct_bank.v
@@ -158,6 +158,7 @@
   wire        hit_load;
   wire        miss_send;
   wire        answer_waiting;
+  wire        mshr_stall;
 
   // INPUT AND ADMISSION
   bct_bank_input u_input (
@@ -198,6 +199,7 @@
     .hit_credit    (hit_credit_held),
     .miss_send     (miss_send),
     .miss_credit   (miss_credit_held),
+    .mshr_stall    (mshr_stall),
     .admit_room    (admit_room),
     .release_room  (release_room),
     .hits_idle     (hits_idle),
@@ -437,7 +439,8 @@
     .count_miss    (count_miss),
     .count_retry   (count_retry),
     .count_stale   (stale),
-    .mshr_busy     (busy_count)
+    .mshr_busy     (busy_count),
+    .mshr_stall    (mshr_stall)
   );
 
 endmodule
diff -ru a/rtl/bct_bank_config.v b/rtl/bct_bank_config.v
--- a/rtl/bct_bank_config.v
+++ b/rtl/bct_bank_config.v
@@ -15,7 +15,8 @@
   input  wire        count_miss,
   input  wire        count_retry,
   input  wire        count_stale,
-  input  wire [4:0]  mshr_busy
+  input  wire [4:0]  mshr_busy,
+  input  wire        mshr_stall
 );
 
   localparam LOOKUPS   = 12'h000;
@@ -110,7 +111,7 @@
       RETRIES:   read_value = retries;
       STALE:     read_value = stale;
       MSHR_BUSY: begin
-        read_value = {27'd0, mshr_busy};
+        read_value = {23'd0, mshr_stall, 3'd0, mshr_busy};
         error = frame_write;
       end
       MSHR_SIZE: begin
diff -ru a/rtl/bct_bank_credits.v b/rtl/bct_bank_credits.v
--- a/rtl/bct_bank_credits.v
+++ b/rtl/bct_bank_credits.v
@@ -29,7 +29,8 @@
   output wire       release_room,
   output wire       hits_idle,        // every descriptor sent has been accepted
   output reg  [4:0] write_wait_next,  // credits to come back before every write sent is accepted
-  output wire       miss_room
+  output wire       miss_room,
+  output reg        mshr_stall        // no MSHR entry was free for admission since the reset
 );
 
   localparam [5:0] MSHR_FREE     = MSHR_ENTRIES[5:0];
@@ -72,6 +73,17 @@
     end
   end
 
+  // MSHR STALL
+  // Set from the registered count alone, one edge after the cycle without a free entry, so that no gate is added
+  // behind the admission decision.
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      mshr_stall <= 1'b0;
+    end else if (mshr_count == 6'd0) begin
+      mshr_stall <= 1'b1;
+    end
+  end
+
   // PORT CREDITS
   wire [4:0] hit_credits_next = hit_credits - {4'd0, hit_send} + {4'd0, hit_credit};
 
