--- a/model/cpf_model.sv
+++ b/model/cpf_model.sv
@@ -103,7 +103,8 @@
   localparam logic [6:0] OP_JALR  = 7'b1100111;
   localparam logic [6:0] OP_AUIPC = 7'b0010111;
 
-  localparam logic [9:0] CTRL_RESET = 10'h11F;
+  localparam logic [9:0] CTRL_RESET = 10'h13F;
+  localparam logic [7:0] REVISION   = 8'h02;
 
   typedef enum logic [2:0] {
     W_IDLE, W_WAIT, W_LOAD, W_SCAN, W_IDATA, W_EMIT0, W_EMIT1
@@ -204,6 +205,7 @@
   walk_state_t walk_state;
   logic [255:0] walk_row;
   logic [3:0]  walk_eligible;
+  logic [3:0]  walk_skipped;
   logic [63:0] walk_slot [2];
 
   // trainer
@@ -298,6 +300,11 @@
   int unsigned ev_walk_btb;
   int unsigned ev_walk_ind;
   int unsigned ev_walk_itt_denied;
+  int unsigned ev_walk_ind_skipped;
+  int unsigned ev_walk_ind_held;
+  int unsigned ev_walk_skip_held;
+  int unsigned ev_walk_ind_taken;
+  int unsigned ev_walk_ind_kept;
   int unsigned ev_train_denied;
   int unsigned ev_train_write;
   int unsigned ev_itt_same_index;
@@ -369,6 +376,11 @@
     ev_walk_btb = 0;
     ev_walk_ind = 0;
     ev_walk_itt_denied = 0;
+    ev_walk_ind_skipped = 0;
+    ev_walk_ind_held = 0;
+    ev_walk_skip_held = 0;
+    ev_walk_ind_taken = 0;
+    ev_walk_ind_kept = 0;
     ev_train_denied = 0;
     ev_train_write = 0;
     ev_itt_same_index = 0;
@@ -712,6 +724,7 @@
     look_count      = 0;
     walk_state      = W_IDLE;
     walk_eligible   = 4'd0;
+    walk_skipped    = 4'd0;
     redir_pin_valid = 1'b0;
     train_count     = 0;
     train_update    = 1'b0;
@@ -758,6 +771,7 @@
     logic        cfg_train;
     logic        cfg_filter;
     logic [1:0]  cfg_conf;
+    logic        cfg_walk_ind;
     logic [31:0] increment [COUNTERS];
 
     reset_now = !rst_sync2;
@@ -796,6 +810,7 @@
       cfg_walk          = core_ctrl[2];
       cfg_train         = core_ctrl[3];
       cfg_filter        = core_ctrl[4];
+      cfg_walk_ind      = core_ctrl[5];
       cfg_conf          = core_ctrl[9:8];
 
       // ----------------------------------------------------------------------
@@ -834,8 +849,8 @@
       if (!active) begin
         clear_engine();
       end else begin
-        engine_cycle(cfg_record, cfg_prefill, cfg_walk, cfg_train, cfg_filter, cfg_conf,
-                     increment);
+        engine_cycle(cfg_record, cfg_prefill, cfg_walk, cfg_train, cfg_filter, cfg_walk_ind,
+                     cfg_conf, increment);
       end
 
       for (int i = 0; i < COUNTERS; i++)
@@ -893,7 +908,8 @@
 
   task automatic engine_cycle(input logic cfg_record, input logic cfg_prefill,
                               input logic cfg_walk, input logic cfg_train,
-                              input logic cfg_filter, input logic [1:0] cfg_conf,
+                              input logic cfg_filter, input logic cfg_walk_ind,
+                              input logic [1:0] cfg_conf,
                               inout logic [31:0] increment [COUNTERS]);
     logic              walk_lookup;
     logic [7:0]        walk_set;
@@ -969,8 +985,23 @@
       end
       W_LOAD: begin
         walk_row = cgt_result_row;
-        for (int i = 0; i < 4; i++)
-          walk_eligible[i] = cgt_result_hit[i] && cgt_result_row[64*i + 4 +: 7] >= look_fifo[0][7:1];
+
+        // indirect kinds only while WALK_IND is set
+        for (int i = 0; i < 4; i++) begin
+          logic entered;
+          entered          = cgt_result_hit[i] && cgt_result_row[64*i + 4 +: 7] >= look_fifo[0][7:1];
+          walk_skipped[i]  = entered && cgt_result_row[64*i + 3] && !cfg_walk_ind;
+          walk_eligible[i] = entered && !walk_skipped[i];
+          if (walk_skipped[i])
+            ev_walk_ind_skipped++;
+
+          // kept: the core's copy still at 1 while the APB copy reads 0
+          if (walk_eligible[i] && cgt_result_row[64*i + 3]) begin
+            ev_walk_ind_taken++;
+            if (!apb_ctrl[5])
+              ev_walk_ind_kept++;
+          end
+        end
         walk_next = W_SCAN;
       end
       W_SCAN: begin
@@ -984,6 +1015,13 @@
           first   = first_eligible(walk_eligible);
           rec     = walk_row[64*first +: 64];
           site_pc = {look_fifo[0][47:8], rec[10:4]};
+
+          // WALK_IND changed since the load
+          if (rec[3] && !cfg_walk_ind)
+            ev_walk_ind_held++;
+          if (walk_skipped != 4'd0 && cfg_walk_ind)
+            ev_walk_skip_held++;
+
           if (!rec[3]) begin
             walk_offer       = 1'b1;
             walk_cand.ind    = 1'b0;
@@ -1685,12 +1723,12 @@
           if (!aligned) begin
             pslverr_q = 1'b1;
           end else if (word == 10'h000 && !pwrite) begin
-            prdata_q = {16'h4350, 8'h01, 8'(LANES)};
+            prdata_q = {16'h4350, REVISION, 8'(LANES)};
           end else if (word == 10'h001 && !pwrite) begin
-            prdata_q = {22'd0, ctrl_before[9:8], 3'd0, ctrl_before[4:0]};
+            prdata_q = {22'd0, ctrl_before[9:8], 2'd0, ctrl_before[5:0]};
           end else if (word == 10'h001) begin
             if (pstrb[0])
-              apb_ctrl[4:0] = pwdata[4:0];
+              apb_ctrl[5:0] = pwdata[5:0];
             if (pstrb[1])
               apb_ctrl[9:8] = pwdata[9:8];
             ctrl_written = 1'b1;
