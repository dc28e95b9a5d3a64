diff -ru a/constraints/bct_top.func.sdc b/constraints/bct_top.func.sdc
--- a/constraints/bct_top.func.sdc
+++ b/constraints/bct_top.func.sdc
@@ -71,6 +71,11 @@
 set_input_delay {*}$ring -max 4000 [get_ports ring_rst_n]
 set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
 
+# ring_rst_n also reaches a second two-flop synchronizer, on clk, whose output clears the flush tag together with the
+# core reset. Its release there is asynchronous to clk and the two flops resolve it, so the path is bounded by one clk
+# period inside the block after the 4000 ps that the ring reset has outside.
+set_max_delay 5111 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_cells {u_tag_reset_sync.meta* u_tag_reset_sync.stable*}]
+
 # CLOCK CROSSINGS
 # The ring interface crosses between ring_clk and clk by a request and acknowledge handshake through two-flop
 # synchronizers, with the data held stable until the acknowledge returns. One clk period bounds every crossing path in
