--- a/constraints/cpf.sdc
+++ b/constraints/cpf.sdc
@@ -184,6 +184,17 @@
     set_max_delay 1250 -ignore_clock_latency -from $transfer_word -to [get_clocks clk]
     set_false_path -hold -from $transfer_word -to [get_clocks clk]
 
+    # WALK_IND's transfer bit follows CTRL only while no transfer is open and
+    # is held with the word. In the revised layout it is the spare flop
+    # spare_c00_r04_10, in the synthesized netlist u_cdc.transfer_walk_ind_q.
+    set transfer_walk_ind [concat [get_cells -quiet spare_c00_r04_10] \
+                                  [get_cells -quiet -hierarchical -filter "full_name =~ *u_cdc?transfer_walk_ind_q*"]]
+    if {[llength $transfer_walk_ind] != 1} {
+        error "constraints: WALK_IND's transfer bit found [llength $transfer_walk_ind] times"
+    }
+    set_max_delay 1250 -ignore_clock_latency -from $transfer_walk_ind -to [get_clocks clk]
+    set_false_path -hold -from $transfer_walk_ind -to [get_clocks clk]
+
     # The counter snapshot loads with the acknowledge and holds until the next
     # request, so pclk reads it only after the acknowledge has passed its
     # synchronizer. Bounded to one core period, no hold check.
