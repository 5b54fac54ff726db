--- a/rtl/cpf.sv
+++ b/rtl/cpf.sv
@@ -94,6 +94,7 @@
     logic                   cfg_train;
     logic                   cfg_filter;
     logic [1:0]             cfg_prefill_conf;
+    logic                   cfg_walk_ind;
 
     logic                   look_valid_q;
     logic [47:1]            look_target_q;
@@ -173,6 +174,7 @@
     logic                   ind_handshake;
 
     logic [6:0]             ctrl_word;
+    logic                   walk_ind;
     logic                   ctrl_write;
     logic                   counter_read;
     logic [3:0]             counter_index;
@@ -399,6 +401,7 @@
         .clk               (clk),
         .engine_reset      (engine_reset),
         .scan_en           (scan_en),
+        .cfg_walk_ind      (cfg_walk_ind),
         .look_push         (look_valid_q & cfg_walk),
         .look_target       (look_target_q),
         .look_drop         (look_drop),
@@ -514,6 +517,7 @@
         .pready          (pready),
         .pslverr         (pslverr),
         .ctrl_word       (ctrl_word),
+        .walk_ind        (walk_ind),
         .ctrl_write      (ctrl_write),
         .counter_read    (counter_read),
         .counter_index   (counter_index),
@@ -529,6 +533,7 @@
         .pclk             (pclk),
         .apb_reset        (apb_reset),
         .ctrl_word        (ctrl_word),
+        .ctrl_walk_ind    (walk_ind),
         .ctrl_write       (ctrl_write),
         .counter_read     (counter_read),
         .counter_index    (counter_index),
@@ -548,7 +553,8 @@
         .cfg_walk         (cfg_walk),
         .cfg_train        (cfg_train),
         .cfg_filter       (cfg_filter),
-        .cfg_prefill_conf (cfg_prefill_conf)
+        .cfg_prefill_conf (cfg_prefill_conf),
+        .cfg_walk_ind     (cfg_walk_ind)
     );
 
     cpf_counters u_counters (
--- a/rtl/cpf_cdc.sv
+++ b/rtl/cpf_cdc.sv
@@ -6,6 +6,7 @@
     input  logic        pclk,
     input  logic        apb_reset,
     input  logic [6:0]  ctrl_word,
+    input  logic        ctrl_walk_ind,
     input  logic        ctrl_write,
     input  logic        counter_read,
     input  logic [3:0]  counter_index,
@@ -26,11 +27,13 @@
     output logic        cfg_walk,
     output logic        cfg_train,
     output logic        cfg_filter,
-    output logic [1:0]  cfg_prefill_conf
+    output logic [1:0]  cfg_prefill_conf,
+    output logic        cfg_walk_ind
 );
 
     // Transfer word: [7] counter read, [6:0] CTRL bits or counter index
     logic [7:0]  transfer_q;
+    logic        transfer_walk_ind_q;
     logic        request_q;
     logic        cfg_wanted_q;
     logic        read_wanted_q;
@@ -50,6 +53,7 @@
     logic [31:0] snapshot_q;
     logic        cfg_loaded_q;
     logic [6:0]  cfg_q;
+    logic        cfg_walk_ind_q;
 
     // ========================================================================
     // pclk side
@@ -86,6 +90,15 @@
         end
     end
 
+    // WALK_IND follows CTRL while no transfer is open and is held with the
+    // transfer word until the acknowledge has returned. The core takes it
+    // only with a configuration word.
+    always_ff @(posedge pclk) begin
+        if (transfer_idle & !core_reset_seen) begin
+            transfer_walk_ind_q <= ctrl_walk_ind;
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Request
     // ------------------------------------------------------------------------
@@ -173,9 +186,11 @@
         if (core_reset) begin
             cfg_loaded_q <= 1'b0;
             cfg_q <= '0;
+            cfg_walk_ind_q <= 1'b0;
         end else if (act & !transfer_q[7]) begin
             cfg_loaded_q <= 1'b1;
             cfg_q <= transfer_q[6:0];
+            cfg_walk_ind_q <= transfer_walk_ind_q;
         end
     end
 
@@ -188,5 +203,6 @@
     assign cfg_train        = cfg_q[3];
     assign cfg_filter       = cfg_q[4];
     assign cfg_prefill_conf = cfg_q[6:5];
+    assign cfg_walk_ind     = cfg_walk_ind_q;
 
 endmodule
--- a/rtl/cpf_regs.sv
+++ b/rtl/cpf_regs.sv
@@ -21,6 +21,7 @@
     output logic        pslverr,
 
     output logic [6:0]  ctrl_word,
+    output logic        walk_ind,
     output logic        ctrl_write,
     output logic        counter_read,
     output logic [3:0]  counter_index,
@@ -33,16 +34,18 @@
     input  logic [31:0] counter_value
 );
 
-    localparam logic [31:0] ID_VALUE = {16'h4350, 8'h01, 8'(LANES)};
+    localparam logic [31:0] ID_VALUE = {16'h4350, 8'h02, 8'(LANES)};
 
-    // CTRL reset value 0x0000011F
+    // CTRL reset value 0x0000013F
     localparam logic [1:0] PREFILL_CONF_RESET = 2'b01;
     localparam logic [4:0] ENABLES_RESET      = 5'b11111;
+    localparam logic       WALK_IND_RESET     = 1'b1;
 
     localparam int COUNTERS = 11;
 
     logic [4:0]  enables_q;
     logic [1:0]  prefill_conf_q;
+    logic        walk_ind_q;
     logic        pready_q;
     logic [31:0] prdata_q;
     logic        pslverr_q;
@@ -83,7 +86,7 @@
         if (hit_id) begin
             read_data = ID_VALUE;
         end else if (hit_ctrl) begin
-            read_data = {22'b0, prefill_conf_q, 3'b0, enables_q};
+            read_data = {22'b0, prefill_conf_q, 2'b0, walk_ind_q, enables_q};
         end else if (hit_status) begin
             read_data = {29'b0, transfer_busy, cfg_pending, core_reset_seen};
         end
@@ -96,10 +99,12 @@
     always_ff @(posedge pclk) begin
         if (apb_reset) begin
             enables_q <= ENABLES_RESET;
+            walk_ind_q <= WALK_IND_RESET;
             prefill_conf_q <= PREFILL_CONF_RESET;
         end else if (write_now) begin
             if (pstrb[0]) begin
                 enables_q <= pwdata[4:0];
+                walk_ind_q <= pwdata[5];
             end
             if (pstrb[1]) begin
                 prefill_conf_q <= pwdata[9:8];
@@ -108,6 +113,7 @@
     end
 
     assign ctrl_word     = {prefill_conf_q, enables_q};
+    assign walk_ind      = walk_ind_q;
     assign ctrl_write    = write_now;
     assign counter_read  = counter_now;
     assign counter_index = paddr[5:2];
--- a/rtl/cpf_walk.sv
+++ b/rtl/cpf_walk.sv
@@ -7,6 +7,7 @@
     input  logic         engine_reset,
     input  logic         scan_en,
 
+    input  logic         cfg_walk_ind,
     input  logic         look_push,
     input  logic [47:1]  look_target,
     output logic         look_drop,
@@ -126,10 +127,21 @@
     logic [43:0]      head_record;
     logic             head_direct;
 
+    logic [3:0]       walk_hit;
+
+    // Hits of indirect kinds (codes 2 and 3) count only with WALK_IND set.
+    // The hit is gated here, ahead of every use, because the next candidate
+    // is prepared from the load as well as from the eligible register.
+    always_comb begin
+        for (int r = 0; r < 4; r++) begin
+            walk_hit[r] = result_hit[r] & (~result_row[64*r+3] | cfg_walk_ind);
+        end
+    end
+
     // Records of the callee's region at or after its entry
     always_comb begin
         for (int r = 0; r < 4; r++) begin
-            load_eligible[r] = result_hit[r] && (result_row[64*r+4 +: 7] >= entry_offset);
+            load_eligible[r] = walk_hit[r] && (result_row[64*r+4 +: 7] >= entry_offset);
         end
     end
 
