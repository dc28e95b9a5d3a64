diff -ru a/constraints/bct_top.func.sdc b/constraints/bct_top.func.sdc
--- a/constraints/bct_top.func.sdc
+++ b/constraints/bct_top.func.sdc
@@ -71,6 +71,14 @@
 set_input_delay {*}$ring -max 4000 [get_ports ring_rst_n]
 set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
 
+# ring_rst_n also reaches a second two-flop synchronizer, on clk, whose output clears the flush tag together with the
+# core reset. Its release there is asynchronous to clk and the two flops resolve it. The path is bounded to 100 ps
+# after the 4000 ps that the ring reset has outside, counted like any path between the clocks from ring_clk's edge
+# at its registers to clk's at the synchronizer, about 370 ps later at the slow corner. The release then reaches
+# both flops well within a clk cycle. Those two flops are the only clk endpoints of ring_rst_n, so the exception
+# names the clock, and the clock latencies stay in it, so that the block's timing views give the same arc.
+set_max_delay 4100 -from [get_ports ring_rst_n] -to [get_clocks clk]
+
 # CLOCK CROSSINGS
 # The ring interface crosses between ring_clk and clk by a request and acknowledge handshake through two-flop
 # synchronizers, with the data held stable until the acknowledge returns. One clk period bounds every crossing path in
diff -ru a/constraints/bct_top.shift.sdc b/constraints/bct_top.shift.sdc
--- a/constraints/bct_top.shift.sdc
+++ b/constraints/bct_top.shift.sdc
@@ -48,6 +48,12 @@
 set_input_delay {*}$ring -max 4000 [get_ports ring_rst_n]
 set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
 
+# The ring reset's second synchronizer, on clk, is released asynchronously to clk as in the functional mode, where
+# removal there falls under the hold false path between the clocks. Its release edge on clk is not counted, so
+# removal is not checked here either, and recovery keeps the bound of the port's budget. Those two flops are the
+# only clk endpoints of ring_rst_n.
+set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks clk]
+
 # CLOCK CROSSINGS
 # Shift holds every scan flop on its scan input, so the data inputs take no part in it. The functional paths
 # between the two trees end on data inputs, and the functional mode bounds them as crossings, so their hold is not
