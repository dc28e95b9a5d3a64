diff -ru a/rtl/bct_egress.v b/rtl/bct_egress.v
--- a/rtl/bct_egress.v
+++ b/rtl/bct_egress.v
@@ -3,6 +3,7 @@
     input  wire         clk,
     input  wire         reset_n,
     input  wire         port_reset_n,     // synchronizer output, one edge ahead of reset_n
+    input  wire         tag_reset_n,      // low once both resets have held four clk edges
     input  wire         scan_en,
 
     input  wire [3:0]   bank_hit_valid,
@@ -23,6 +24,7 @@
 
     input  wire         sweep_done,
     output reg          flush_sent,
+    output reg  [3:0]   flush_tag,
 
     input  wire         cfg_in_valid,
     input  wire [49:0]  cfg_in_data,
@@ -32,7 +34,6 @@
 
     localparam HIT_CREDITS = 8;
     localparam MISS_CREDITS = 4;
-    localparam [63:0] FLUSH_MESSAGE = {2'b10, 62'd0};
 
     // PER-BANK QUEUES
     // Each queue holds exactly the credits of its stream, so a bank never sends into a full one. The queues have no
@@ -245,7 +246,7 @@
             else if (read_pending)
                 be_data <= fifo_read_data;
             else
-                be_data <= FLUSH_MESSAGE;
+                be_data <= {2'b10, 58'd0, flush_tag + 4'd1};
         end
     end
 
@@ -272,6 +273,16 @@
         bank_miss_done_id <= be_data[12:8];
     end
 
+    // FLUSH TAG
+    // The tag is the one of the latest FLUSH that the backend accepted. Neither reset alone clears it, because a
+    // FLUSH_DONE can still be owed for an earlier FLUSH across either one.
+    always @(posedge clk) begin
+        if (!tag_reset_n)
+            flush_tag <= 4'd0;
+        else if (be_accept && (be_data[63:62] == 2'b10))
+            flush_tag <= flush_tag + 4'd1;
+    end
+
     // CHAIN HOP
     // The chain leaves the last bank at the south end of the west strip, far from the station's neighbours, so it is
     // registered once beside that bank. The ring interface waits for each frame, so the cycle costs nothing else.
diff -ru a/rtl/bct_ingress.v b/rtl/bct_ingress.v
--- a/rtl/bct_ingress.v
+++ b/rtl/bct_ingress.v
@@ -20,6 +20,7 @@
     output wire [239:0] bank_fill_data,
 
     input  wire         flush_sent,
+    input  wire [3:0]   flush_tag,
     output wire         sweep_done,
     output reg          core_ready,
 
@@ -168,7 +169,8 @@
     wire fill_is_read_done = (west_fill[63:62] == 2'b00);
     wire fill_is_flush_done = (west_fill[63:62] == 2'b01);
     wire fill_routed = west_fill_valid && fill_is_read_done && flush_done_seen;
-    wire flush_done_arrived = west_fill_valid && fill_is_flush_done && flush_sent && !flush_done_seen;
+    wire fill_tag_match = (west_fill[3:0] == flush_tag);
+    wire flush_done_arrived = west_fill_valid && fill_is_flush_done && fill_tag_match && flush_sent && !flush_done_seen;
     wire fill_dropped = west_fill_valid && !fill_routed && !flush_done_arrived;
     wire [59:0] routed_fill = {west_fill[12:8], west_fill[61:15], west_fill[7:0]};
 
diff -ru a/rtl/bct_top.v b/rtl/bct_top.v
--- a/rtl/bct_top.v
+++ b/rtl/bct_top.v
@@ -52,6 +52,25 @@
         .reset_out_n (ring_reset_n)
     );
 
+    // The ring reset has a second synchronizer on clk, for the flush tag alone. The tag is cleared once both
+    // synchronizers have been in reset at four clk edges in a row. Two resets given one after the other, with no
+    // overlap at the pins, overlap in the synchronizers for at most three edges and leave the tag as it is.
+    wire ring_reset_clk_n;
+    reg  [3:0] both_reset_history;
+    wire tag_reset_n;
+
+    bct_reset_sync u_tag_reset_sync (
+        .clk         (clk),
+        .reset_in_n  (ring_rst_n),
+        .reset_out_n (ring_reset_clk_n)
+    );
+
+    always @(posedge clk) begin
+        both_reset_history <= {both_reset_history[2:0], !core_reset_sync_n && !ring_reset_clk_n};
+    end
+
+    assign tag_reset_n = !(&both_reset_history);
+
     // BANK BUSES
     wire [3:0]   bank_lk_valid;
     wire [3:0]   bank_lk_ready;
@@ -77,6 +96,7 @@
     wire sweep_done;
     wire core_ready;
     wire flush_sent;
+    wire [3:0] flush_tag;
 
     // RING INTERFACE
     bct_ring_if #(
@@ -116,6 +136,7 @@
         .bank_fill_ready (bank_fill_ready),
         .bank_fill_data  (bank_fill_data),
         .flush_sent      (flush_sent),
+        .flush_tag       (flush_tag),
         .sweep_done      (sweep_done),
         .core_ready      (core_ready),
         .cfg_in_valid    (chain_valid[0]),
@@ -234,6 +255,7 @@
         .clk                  (clk),
         .reset_n              (core_reset_n),
         .port_reset_n         (core_reset_sync_n),
+        .tag_reset_n          (tag_reset_n),
         .scan_en              (scan_en),
         .bank_hit_valid       (bank_hit_valid),
         .bank_hit_data        (bank_hit_data),
@@ -251,6 +273,7 @@
         .be_data              (be_data),
         .sweep_done           (sweep_done),
         .flush_sent           (flush_sent),
+        .flush_tag            (flush_tag),
         .cfg_in_valid         (chain_valid[5]),
         .cfg_in_data          (chain_data[250 +: 50]),
         .cfg_out_valid        (chain_valid[6]),
