diff -ru a/tb/cpf_tb.sv b/tb/cpf_tb.sv
--- a/tb/cpf_tb.sv
+++ b/tb/cpf_tb.sv
@@ -34,6 +34,9 @@
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_LINES  = 12'h100;
 
+  localparam logic [7:0]  REVISION    = 8'h02;
+  localparam logic [31:0] CTRL_RESET  = 32'h0000_013F;
+
   localparam int C_LINES       = 0;
   localparam int C_SITES       = 1;
   localparam int C_BTB_INSERTS = 2;
@@ -755,10 +758,10 @@
         end
         indirect_probe(2 * resets + 1);
 
-        // RECORD, WALK and TRAIN stay set, so that the indirect port has
-        // inserts after the reset too
+        // RECORD, WALK, TRAIN and WALK_IND stay set, so that the indirect
+        // port has inserts after the reset too
         value[9:8] = 2'(u_traffic.rand64());
-        value[7:5] = 3'd0;
+        value[7:5] = 3'b001;
         value[4:0] = 5'h1F;
         if (!u_traffic.chance(80))
           value[4:0] = 5'(u_traffic.rand64()) | 5'b01101;
@@ -810,7 +813,7 @@
     require(model.ev_read_snapshot > 0, "no counter read returned");
     $display("counter reads whose acknowledge met the core reset at one edge: %0d",
              model.ev_read_reset_with_ack);
-    finish_run();
+    run_phases();
   endtask
 
   // ==========================================================================
@@ -898,7 +901,7 @@
     // Three regions of one indirect call each, in sets that the scanner
     // lines below never record, each call trained four times, which takes a
     // slot from any earlier confidence
-    set_ctrl(10'h10F);
+    set_ctrl(10'h12F);
     u_traffic.line_mode = LINES_QUEUE;
     callee = 42'h0C8_0000_0020;
     for (int region = 0; region < 3; region++) begin
@@ -921,7 +924,7 @@
         queue_age_case(callee, old_entry, young_entry);
 
     sync_queues();
-    set_ctrl(10'h11F);
+    set_ctrl(10'h13F);
     drain();
     read_counters();
     require(counters[C_DROP_QUEUE] > 0, "the queue never overflowed");
@@ -1071,10 +1074,10 @@
     require(counters[C_DROP_BUNDLE] > 0, "no bundle was dropped by a full recorder buffer");
 
     // APB: counter read behind a configuration, CTRL written during a transfer
-    apb_write(ADDR_CTRL, 32'h0000_021F, 4'b0011);
+    apb_write(ADDR_CTRL, 32'h0000_023F, 4'b0011);
     apb_read(ADDR_LINES + 12'(4 * C_SITES));
-    apb_write(ADDR_CTRL, 32'h0000_031F, 4'b0011);
-    apb_write(ADDR_CTRL, 32'h0000_011F, 4'b0011);
+    apb_write(ADDR_CTRL, 32'h0000_033F, 4'b0011);
+    apb_write(ADDR_CTRL, 32'h0000_013F, 4'b0011);
     wait_idle();
 
     // counter reads meeting a core reset: one returns first, one waits, one is decoded in it
@@ -1112,7 +1115,7 @@
     pulse_resets(1'b0, 1'b1);
     wait_idle();
     apb_read(ADDR_CTRL);
-    require(read_value == 32'h0000_011F, "CTRL lost its reset value after an APB reset");
+    require(read_value == CTRL_RESET, "CTRL lost its reset value after an APB reset");
     drain();
     require(model.ev_record_wait > 0, "walker and recorder never met at the table");
     require(model.ev_walk_buffered > 0, "no lookup was served from the region buffer");
@@ -1129,7 +1132,7 @@
     require(model.ev_ctrl_write_busy > 0, "no CTRL write during a transfer");
     require(model.ev_read_crst_error > 1, "counter reads did not meet the core reset");
     require(model.ev_apb_reset_busy > 0, "no APB reset during a transfer");
-    finish_run();
+    run_phases();
   endtask
 
   // ==========================================================================
@@ -1245,7 +1248,7 @@
     u_traffic.line_mode = LINES_QUEUE;
 
     // walker candidates show every record's conf: no filter, no scanner candidates
-    set_ctrl(10'h10D);
+    set_ctrl(10'h12D);
 
     // both rows invalid: two fills overlap, a bundle waits for its set's fill
     // and an install meets a merge
@@ -1351,9 +1354,9 @@
       u_traffic.queue_look(line_va(set_line(8'h60 + 8'(i % 6), 5), 0));
     end
     cycles(30);
-    set_ctrl(10'h10C);
+    set_ctrl(10'h12C);
     cycles(25);
-    set_ctrl(10'h10D);
+    set_ctrl(10'h12D);
     sync_queues();
     cycles(20);
     require(model.ev_record_off_fill > 0, "CTRL.RECORD was never cleared during a fill");
@@ -1380,7 +1383,7 @@
     // The APB resets above restored CTRL, whose filter would drop the
     // walker's inserts behind the scanner's.
     restart_core();
-    set_ctrl(10'h10D);
+    set_ctrl(10'h12D);
     for (int i = 0; i < 2; i++) begin
       line_a = set_line(8'h70 + 8'(i), 0);
       sync_queues();
@@ -1397,7 +1400,7 @@
     stream_lines(30, 10, 10, 5);
     ready_random(90, 90);
     cycles(3000);
-    set_ctrl(10'h11F);
+    set_ctrl(10'h13F);
     cycles(1000);
     drain();
     read_counters();
@@ -1417,9 +1420,9 @@
     stream_lines(5, 0, 5, 0);
 
     apb_read(ADDR_ID);
-    require(read_value == {16'h4350, 8'h01, 8'(LANES)} && !read_error, "ID reads wrong");
+    require(read_value == {16'h4350, REVISION, 8'(LANES)} && !read_error, "ID reads wrong");
     apb_read(ADDR_CTRL);
-    require(read_value == 32'h0000_011F && !read_error, "CTRL does not read its reset value");
+    require(read_value == CTRL_RESET && !read_error, "CTRL does not read its reset value");
     apb_read(ADDR_STATUS);
 
     // CTRL with every strobe pattern
@@ -1430,7 +1433,7 @@
       apb_read(ADDR_STATUS);
       apb_read(ADDR_CTRL);
     end
-    set_ctrl(10'h11F);
+    set_ctrl(10'h13F);
 
     // read-only registers, misaligned and unmapped addresses
     bad = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007, 12'h00A, 12'h101, 12'h102,
@@ -1451,28 +1454,28 @@
       require(read_error, "counter write did not fail");
     end
     apb_read(ADDR_CTRL);
-    require(read_value == 32'h0000_011F, "a failed write changed CTRL");
+    require(read_value == CTRL_RESET, "a failed write changed CTRL");
 
     // counters during traffic, back to back, and STATUS around transfers
     for (int round = 0; round < 3; round++)
       for (int i = 0; i < 11; i++)
         apb_read(ADDR_LINES + 12'(4 * i));
     for (int i = 0; i < 8; i++) begin
-      apb_write(ADDR_CTRL, 32'h0000_001F | 32'(i % 4) << 8, 4'b0011);
+      apb_write(ADDR_CTRL, 32'h0000_003F | 32'(i % 4) << 8, 4'b0011);
       apb_read(ADDR_STATUS);
       apb_read(ADDR_STATUS);
       apb_read(ADDR_LINES + 12'(4 * C_SITES));
       apb_read(ADDR_STATUS);
     end
-    set_ctrl(10'h11F);
+    set_ctrl(10'h13F);
 
     // CTRL written at every spacing from the start of a transfer, with the
     // confidence changing so that the core's copy shows in btb_conf
     for (int i = 0; i < 48; i++) begin
       pclk_cycles(i % 5);
-      apb_write(ADDR_CTRL, 32'h0000_001F | (32'((i * 7) % 4) << 8), 4'b0011);
+      apb_write(ADDR_CTRL, 32'h0000_003F | (32'((i * 7) % 4) << 8), 4'b0011);
     end
-    set_ctrl(10'h11F);
+    set_ctrl(10'h13F);
 
     // STATUS and counters while the core is in reset
     fork
@@ -1489,7 +1492,7 @@
       apb_read(ADDR_LINES + 12'(4 * i));
     drain();
     read_counters();
-    finish_run();
+    run_phases();
   endtask
 
   // ==========================================================================
@@ -1869,7 +1872,7 @@
     drain();
     read_counters();
     require(counters[C_DROP_QUEUE] > 0, "the queue never dropped a candidate");
-    finish_run();
+    run_phases();
   endtask
 
   // ==========================================================================
@@ -1890,7 +1893,7 @@
           data = 32'(u_traffic.rand64());
           apb_write(ADDR_CTRL, data, 4'(u_traffic.rand64()));
         end
-        2: set_ctrl(10'h11F);
+        2: set_ctrl(10'h13F);
         3: begin
           off_edge();
           pulse_resets(1'b1, 1'b0);
@@ -1925,17 +1928,736 @@
       endcase
     end
     drain();
-    set_ctrl(10'h11F);
+    set_ctrl(10'h13F);
     read_counters();
     finish_run();
   endtask
 
   // ==========================================================================
+  // Phases after the release 1.3 part of a run
+  // ==========================================================================
+
+  // Each host run keeps its own part and checks, and then runs its phases.
+  // A phase that needs empty tables begins with a core reset.
+  task automatic run_phases();
+    case (test)
+      "apb": begin
+        phase_walk_ind_ctrl();
+        phase_id();
+      end
+      "directed":   phase_walk_ind();
+      "meet": begin
+        phase_walk_ind_change();
+        phase_walk_ind_transfer();
+      end
+      "reset_core": phase_walk_ind_reset(1'b1, 1'b0);
+      "reset_apb":  phase_walk_ind_reset(1'b0, 1'b1);
+      "reset_both": phase_walk_ind_reset(1'b1, 1'b1);
+    endcase
+    finish_run();
+  endtask
+
+  function automatic logic hosts_phase(input string name);
+    case (name)
+      "walk_ind_ctrl", "id": return test == "apb";
+      "walk_ind":            return test == "directed";
+      "walk_ind_change":     return test == "meet";
+      "walk_ind_transfer":   return test == "meet";
+      "walk_ind_reset":      return test inside {"reset_core", "reset_apb", "reset_both"};
+      default:               return 1'b0;
+    endcase
+  endfunction
+
+  // +phase_only=NAME runs one phase of the test from the first reset, and
+  // leaves out the test's own part
+  task automatic run_phase_alone(input string name);
+    start_run(test inside {"reset_core", "reset_apb", "reset_both"} ? 75 : 0);
+    case (name)
+      "walk_ind_ctrl":   phase_walk_ind_ctrl();
+      "id":              phase_id();
+      "walk_ind":        phase_walk_ind();
+      "walk_ind_change": phase_walk_ind_change();
+      "walk_ind_transfer": phase_walk_ind_transfer();
+      "walk_ind_reset":  phase_walk_ind_reset(test != "reset_apb", test != "reset_core");
+    endcase
+    finish_run();
+  endtask
+
+  // ==========================================================================
+  // Phase: ID
+  // ==========================================================================
+
+  localparam logic [31:0] ID_VALUE = {16'h4350, REVISION, 8'(LANES)};
+
+  // the first read after a reset is decoded in the first cycle after it
+  task automatic read_after_reset(input logic core, input logic apb, input logic [11:0] address);
+    int waited;
+    waited = 0;
+    if (apb) begin
+      while (!model.apb_reset && waited < 8) begin
+        pclk_cycles(1);
+        waited++;
+      end
+      while (model.apb_reset)
+        pclk_cycles(1);
+    end else if (core) begin
+      while (model.core_reset)
+        pclk_cycles(1);
+    end
+    apb_read(address);
+  endtask
+
+  task automatic phase_id();
+    $display("PHASE id");
+    stream_lines(5, 0, 5, 0);
+    cycles(200);
+
+    apb_read(ADDR_ID);
+    require(read_value == ID_VALUE && !read_error, "ID does not read revision 2");
+
+    // behind a CTRL write, while its transfer runs
+    apb_write(ADDR_CTRL, CTRL_RESET ^ 32'h20, 4'b0001);
+    apb_read(ADDR_ID);
+    require(read_value == ID_VALUE && !read_error, "ID reads wrong during a transfer");
+    set_ctrl(10'h13F);
+
+    // during a core reset and in the first cycle after an APB reset
+    off_edge();
+    fork
+      pulse_resets(1'b1, 1'b0);
+    join_none
+    for (int i = 0; i < 4; i++) begin
+      apb_read(ADDR_ID);
+      require(read_value == ID_VALUE && !read_error, "ID reads wrong during a core reset");
+    end
+    wait_active("the engine did not restart after the core reset");
+    wait_idle();
+    off_edge();
+    pulse_resets(1'b0, 1'b1);
+    read_after_reset(1'b0, 1'b1, ADDR_ID);
+    require(read_value == ID_VALUE && !read_error, "ID reads wrong after an APB reset");
+
+    // ID is read-only
+    apb_write(ADDR_ID, 32'hFFFF_FFFF, 4'hF);
+    require(read_error, "ID write did not fail");
+    apb_read(ADDR_ID);
+    require(read_value == ID_VALUE, "an ID write changed ID");
+    cycles(1000);
+    drain();
+  endtask
+
+  // ==========================================================================
+  // Phase: WALK_IND in CTRL
+  // ==========================================================================
+
+  // CTRL as a write with these strobes leaves it
+  function automatic logic [31:0] ctrl_written(input logic [31:0] previous, input logic [31:0] data,
+                                               input logic [3:0] strobe);
+    logic [31:0] result;
+    result = previous;
+    if (strobe[0])
+      result[5:0] = data[5:0];
+    if (strobe[1])
+      result[9:8] = data[9:8];
+    return result;
+  endfunction
+
+  task automatic write_and_check(input logic [31:0] data, input logic [3:0] strobe,
+                                 inout logic [31:0] expected);
+    expected = ctrl_written(expected, data, strobe);
+    apb_write(ADDR_CTRL, data, strobe);
+    require(!read_error, "CTRL write failed");
+    apb_read(ADDR_CTRL);
+    require(read_value == expected && !read_error,
+            $sformatf("CTRL reads %08h after writing %08h with strobes %04b, not %08h", read_value,
+                      data, strobe, expected));
+  endtask
+
+  task automatic phase_walk_ind_ctrl();
+    logic [31:0] expected;
+    logic [31:0] data  [12];
+    logic [3:0]  strobe [12];
+
+    $display("PHASE walk_ind_ctrl");
+
+    // reset value, from a CTRL with WALK_IND cleared, before any traffic
+    set_ctrl(10'h11F);
+    off_edge();
+    pulse_resets(1'b0, 1'b1);
+    read_after_reset(1'b0, 1'b1, ADDR_CTRL);
+    require(read_value == CTRL_RESET && !read_error, "CTRL does not read its reset value");
+    wait_idle();
+    expected = CTRL_RESET;
+    stream_lines(10, 5, 10, 5);
+    cycles(200);
+
+    // WALK_IND cleared and set through byte 0, kept when byte 0 is masked
+    data   = '{32'h0000_011F, 32'h0000_013F, 32'h0000_001F, 32'hFFFF_FFFF,
+               32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0000, 32'h0000_0020,
+               32'hFFFF_FFDF, 32'h0000_0020, 32'hFFFF_FFFF, 32'h0000_013F};
+    strobe = '{4'b0001, 4'b0001, 4'b0011, 4'b0010,
+               4'b0001, 4'b0010, 4'b1100, 4'b0001,
+               4'b0001, 4'b0000, 4'b1111, 4'b0011};
+    for (int i = 0; i < 12; i++)
+      write_and_check(data[i], strobe[i], expected);
+
+    // random data and strobes, each value also sent to the core
+    for (int i = 0; i < 48; i++) begin
+      logic [31:0] value;
+      logic [3:0]  strobes;
+      value   = 32'(u_traffic.rand64());
+      strobes = 4'(u_traffic.rand64());
+      write_and_check(value, strobes, expected);
+      if (i % 8 == 7) begin
+        wait_idle();
+        require(model.core_ctrl == expected[9:0], "the core did not receive CTRL");
+      end
+    end
+
+    // a core reset keeps the APB copy, an APB reset restores 1
+    set_ctrl(10'h11F);
+    restart_core();
+    apb_read(ADDR_CTRL);
+    require(read_value == 32'h0000_011F, "a core reset changed WALK_IND in CTRL");
+    require(model.core_ctrl == 10'h11F, "the core did not reload WALK_IND at 0");
+    off_edge();
+    pulse_resets(1'b0, 1'b1);
+    read_after_reset(1'b0, 1'b1, ADDR_CTRL);
+    require(read_value == CTRL_RESET, "an APB reset did not set WALK_IND");
+    wait_idle();
+    require(model.core_ctrl == CTRL_RESET[9:0], "the core did not receive the reset value");
+    drain();
+    read_counters();
+  endtask
+
+  // ==========================================================================
+  // Walk sets: indirect records ahead of direct ones
+  // ==========================================================================
+
+  // Set n holds walk_count[n] records. Record r is the only site of line r
+  // of the region, at parcel 2, so the recorder puts it in record r. Every
+  // indirect site is trained with two targets, one in each slot, and the
+  // sets are chosen so that no two of them share an indirect-target index.
+  localparam int WALK_SETS = 30;
+  localparam int WALK_TAG  = 5;
+
+  int          walk_count [WALK_SETS];
+  int          walk_kind  [WALK_SETS][4];
+  logic        walk_aux   [WALK_SETS][4];
+  logic [41:0] walk_line  [WALK_SETS];
+  logic [46:0] walk_pc    [WALK_SETS][4];
+  logic [46:0] walk_btb   [WALK_SETS][4];
+  logic [46:0] walk_target [WALK_SETS][4][2];
+
+  function automatic logic [7:0] itt_index_of(input logic [46:0] pc);
+    return pc[7:0] ^ pc[15:8];
+  endfunction
+
+  // every length from 1 to 4 with every mix of direct and indirect records
+  task automatic build_walk_sets();
+    logic        index_used [256];
+    logic [7:0]  set;
+    int          length;
+    int          mask;
+    int          n;
+    logic [511:0] data;
+
+    foreach (index_used[i])
+      index_used[i] = 1'b0;
+    n      = 0;
+    set    = 8'h40;
+    length = 1;
+    mask   = 0;
+    while (n < WALK_SETS) begin
+      logic fits;
+      fits = 1'b1;
+      for (int r = 0; r < length; r++) begin
+        walk_kind[n][r] = mask[r] ? (((n + r) % 2 == 0) ? 2 : 3) : (((n + r) % 2 == 0) ? 0 : 1);
+        walk_aux[n][r]  = ((n + r) / 2) % 2 == 1;
+        walk_pc[n][r]   = parcel_pc(set_line(set, WALK_TAG) + 42'(r), 2);
+        if (mask[r] && index_used[itt_index_of(walk_pc[n][r])])
+          fits = 1'b0;
+      end
+      if (fits) begin
+        walk_count[n] = length;
+        walk_line[n]  = set_line(set, WALK_TAG);
+        for (int r = 0; r < length; r++) begin
+          logic [19:0] imm20;
+          logic [11:0] imm12;
+          longint      bytes;
+          data  = nop_line();
+          bytes = 64'sh400 + 64'(n * 64 + r * 16);
+          imm20 = 20'(1 + n);
+          imm12 = 12'(16 * r + 4);
+          walk_btb[n][r] = walk_pc[n][r];
+          case (walk_kind[n][r])
+            0: begin
+              data = put32(data, 2, jal(walk_aux[n][r] ? 5'd5 : 5'd1, bytes));
+              walk_target[n][r][0] = plus(walk_pc[n][r], bytes >>> 1);
+            end
+            1: begin
+              data = put32(data, 2, auipc(5'd6, imm20));
+              data = put32(data, 4, jalr(walk_aux[n][r] ? 5'd5 : 5'd1, 5'd6, imm12));
+              walk_btb[n][r] = walk_pc[n][r] + 47'd2;
+              walk_target[n][r][0] = plus(walk_pc[n][r], far_parcels(imm20, imm12));
+            end
+            2: begin
+              if (walk_aux[n][r])
+                data = put16(data, 2, u_traffic.enc_c_jalr(5'd10));
+              else
+                data = put32(data, 2, jalr(5'd1, 5'd10, 12'h010));
+            end
+            default: begin
+              if (walk_aux[n][r])
+                data = put16(data, 2, u_traffic.enc_c_jr(5'd11));
+              else
+                data = put32(data, 2, jalr(5'd0, 5'd10, 12'h010));
+            end
+          endcase
+          if (mask[r]) begin
+            index_used[itt_index_of(walk_pc[n][r])] = 1'b1;
+            walk_target[n][r][0] = 47'h0ACE_0000 + 47'(n * 16 + r * 2);
+            walk_target[n][r][1] = 47'h0BCE_0000 + 47'(n * 16 + r * 2);
+          end
+          u_traffic.queue_line(walk_line[n] + 42'(r), data, 5'd0, 1'b0);
+        end
+        u_traffic.queue_gap(12);
+        for (int r = 0; r < length; r++)
+          for (int slot = 0; slot < 2; slot++)
+            if (mask[r]) begin
+              u_traffic.queue_redirect(walk_pc[n][r], walk_target[n][r][slot],
+                                       (walk_kind[n][r] == 2) ? 3'd4 : 3'd3, walk_aux[n][r], 1'b1);
+              u_traffic.queue_redirect_gap(4);
+            end
+        n++;
+        mask++;
+        if (mask == (1 << length)) begin
+          mask = 0;
+          length++;
+        end
+      end
+      set++;
+    end
+    sync_queues();
+    cycles(40);
+  endtask
+
+  // ==========================================================================
+  // Walker inserts against the expected ones
+  // ==========================================================================
+
+  // {indirect, pc, target}
+  logic [94:0] expected_walk [$];
+  logic        walk_watch     = 1'b0;
+  logic        walk_ind_exact = 1'b1;
+  int          walk_unexpected = 0;
+  int          walk_ind_seen   = 0;
+  int          walk_broken     = 0;
+  logic        walk_ind_open   = 1'b0;
+  logic [46:0] walk_ind_open_pc;
+
+  task automatic expect_walk(input logic ind, input logic [46:0] pc, input logic [46:0] target);
+    expected_walk.push_back({ind, pc, target});
+  endtask
+
+  function automatic logic take_expected(input logic [94:0] insert);
+    for (int i = 0; i < expected_walk.size(); i++) begin
+      if (expected_walk[i] == insert) begin
+        expected_walk.delete(i);
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // In the mid-walk runs an indirect record is walked whole or not at all,
+  // so a slot 1 insert follows each slot 0 insert of its site.
+  always @(posedge clk) begin
+    if (walk_watch && btb_valid && btb_ready && btb_walk) begin
+      if (!take_expected({1'b0, btb_pc, btb_target})) begin
+        walk_unexpected++;
+        $display("  unexpected walker BTB insert pc %0h target %0h", btb_pc, btb_target);
+      end
+    end
+    if (walk_watch && ind_valid && ind_ready) begin
+      walk_ind_seen++;
+      if (walk_ind_exact) begin
+        if (!take_expected({1'b1, ind_pc, ind_target})) begin
+          walk_unexpected++;
+          $display("  unexpected indirect insert pc %0h target %0h slot %0b", ind_pc, ind_target,
+                   ind_slot);
+        end
+      end else if (!ind_slot) begin
+        if (walk_ind_open)
+          walk_broken++;
+        walk_ind_open    = 1'b1;
+        walk_ind_open_pc = ind_pc;
+      end else begin
+        if (!walk_ind_open || walk_ind_open_pc != ind_pc)
+          walk_broken++;
+        walk_ind_open = 1'b0;
+      end
+    end
+  end
+
+  task automatic check_walks(input string what);
+    require(expected_walk.size() == 0,
+            $sformatf("%s: %0d expected walker inserts never came", what, expected_walk.size()));
+    for (int i = 0; i < expected_walk.size(); i++)
+      $display("  missing %s insert pc %0h target %0h", expected_walk[i][94] ? "indirect" : "BTB",
+               expected_walk[i][93:47], expected_walk[i][46:0]);
+    require(walk_unexpected == 0, $sformatf("%s: %0d unexpected walker inserts", what, walk_unexpected));
+    require(walk_broken == 0 && !walk_ind_open,
+            $sformatf("%s: an indirect record was not walked to its end", what));
+    expected_walk.delete();
+    walk_unexpected = 0;
+    walk_broken     = 0;
+  endtask
+
+  // walk of set n from record entry, with the inserts it must give
+  task automatic walk_set(input int n, input int entry, input logic walk_ind);
+    for (int r = entry; r < walk_count[n]; r++) begin
+      if (walk_kind[n][r] < 2) begin
+        expect_walk(1'b0, walk_btb[n][r], walk_target[n][r][0]);
+      end else if (walk_ind && walk_ind_exact) begin
+        expect_walk(1'b1, walk_pc[n][r], walk_target[n][r][0]);
+        expect_walk(1'b1, walk_pc[n][r], walk_target[n][r][1]);
+      end
+    end
+    u_traffic.queue_look(line_va(walk_line[n] + 42'(entry), 0));
+  endtask
+
+  // ==========================================================================
+  // Phase: walks with WALK_IND at 0 and at 1
+  // ==========================================================================
+
+  task automatic phase_walk_ind();
+    int skipped_before;
+    int seen_before;
+
+    $display("PHASE walk_ind");
+    restart_core();
+
+    // no filter and no scanner candidates, so that every walker candidate
+    // reaches its port
+    u_traffic.line_mode = LINES_QUEUE;
+    set_ctrl(10'h12D);
+    build_walk_sets();
+    seen_before = walk_ind_seen;
+    walk_watch  = 1'b1;
+
+    // each set from record 0 and from record 1, the bit at 0 first
+    for (int pass = 0; pass < 4; pass++) begin
+      logic walk_ind;
+      int   entry;
+      walk_ind = pass % 2 == 1;
+      entry    = pass / 2;
+      set_ctrl(walk_ind ? 10'h12D : 10'h10D);
+      skipped_before = model.ev_walk_ind_skipped;
+      for (int n = 0; n < WALK_SETS; n++) begin
+        if (entry < walk_count[n]) begin
+          walk_set(n, entry, walk_ind);
+          u_traffic.queue_look_gap(40);
+        end
+      end
+      sync_queues();
+      cycles(40);
+      check_walks($sformatf("walks from record %0d with WALK_IND at %0b", entry, walk_ind));
+      if (!walk_ind)
+        require(model.ev_walk_ind_skipped > skipped_before, "no indirect record was left out");
+    end
+
+    // two requests held, the bit alternating from set to set
+    for (int n = 0; n < WALK_SETS; n++) begin
+      set_ctrl((n % 2 == 0) ? 10'h10D : 10'h12D);
+      walk_set(n, 0, n % 2 == 1);
+      u_traffic.queue_look_gap(1);
+      walk_set(n, 0, n % 2 == 1);
+      sync_queues();
+      cycles(60);
+    end
+    check_walks("walks back to back");
+
+    walk_watch = 1'b0;
+    set_ctrl(10'h13F);
+    drain();
+    read_counters();
+    $display("walker: %0d indirect records left out, %0d indirect inserts seen",
+             model.ev_walk_ind_skipped, walk_ind_seen - seen_before);
+  endtask
+
+  // ==========================================================================
+  // Phase: WALK_IND changed in mid-walk
+  // ==========================================================================
+
+  // The new value loads in the core about 16 clk cycles after the write is
+  // requested, so the sweep of the lookup's delay moves the load from after
+  // the walk, through each of its cycles, to before it.
+  localparam int CHANGE_SWEEP = 32;
+
+  task automatic phase_walk_ind_change();
+    int sets [3];
+    int seen_before;
+    int held_before;
+    int skip_held_before;
+
+    $display("PHASE walk_ind_change");
+    restart_core();
+    u_traffic.line_mode = LINES_QUEUE;
+    set_ctrl(10'h12D);
+    build_walk_sets();
+    seen_before      = walk_ind_seen;
+    held_before      = model.ev_walk_ind_held;
+    skip_held_before = model.ev_walk_skip_held;
+
+    // four records: I I D D, I D I D and I I I D
+    sets = '{17, 19, 21};
+    walk_ind_exact = 1'b0;
+    walk_watch     = 1'b1;
+    for (int to = 0; to < 2; to++) begin
+      for (int delay = 0; delay < CHANGE_SWEEP; delay++) begin
+        int n;
+        n = sets[delay % 3];
+        set_ctrl((to == 1) ? 10'h10D : 10'h12D);
+        pclk_cycles(1);
+        u_traffic.queue_look_gap(delay);
+        walk_set(n, 0, 1'b0);
+        apb_write(ADDR_CTRL, (to == 1) ? 32'h0000_012D : 32'h0000_010D, 4'b0001);
+        sync_queues();
+        cycles(40);
+      end
+    end
+    check_walks("walks across a change of WALK_IND");
+    require(walk_ind_seen > seen_before, "no indirect record was walked");
+    require(model.ev_walk_ind_held > held_before, "no indirect record was walked after WALK_IND was cleared");
+    require(model.ev_walk_skip_held > skip_held_before,
+            "no walk with a record left out went on after WALK_IND was set");
+
+    walk_watch     = 1'b0;
+    walk_ind_exact = 1'b1;
+    set_ctrl(10'h13F);
+    drain();
+    read_counters();
+    $display("walker: %0d cycles on a record loaded before WALK_IND was cleared, %0d on a walk with records left out after it was set",
+             model.ev_walk_ind_held - held_before, model.ev_walk_skip_held - skip_held_before);
+  endtask
+
+  // ==========================================================================
+  // Phase: WALK_IND written while a transfer is open
+  // ==========================================================================
+
+  // At the full clock the core takes a transfer within three clk cycles of
+  // its request, before the next pclk edge, so a transfer bit that follows
+  // CTRL would still carry the value of the start. clk runs at SLOW_NS here,
+  // below pclk, so that the second write lands in the APB copy before the
+  // core acts on the first transfer. The handshake holds at any ratio of the
+  // two clocks.
+  localparam real SLOW_NS         = 40.0;
+  localparam int  TRANSFER_SWEEP  = 10;
+
+  task automatic phase_walk_ind_transfer();
+    int  sets [3];
+    real full_ns;
+    int  open_writes;
+    int  before_load;
+    int  old_in_window [2];
+    int  new_after [2];
+
+    $display("PHASE walk_ind_transfer");
+    restart_core();
+    u_traffic.line_mode = LINES_QUEUE;
+    set_ctrl(10'h12D);
+    build_walk_sets();
+
+    // I I D D, I D I D and I I I D
+    sets           = '{17, 19, 21};
+    full_ns        = period_ns;
+    open_writes    = 0;
+    before_load    = 0;
+    old_in_window  = '{0, 0};
+    new_after      = '{0, 0};
+    walk_ind_exact = 1'b0;
+    walk_watch     = 1'b1;
+
+    // WALK_IND cleared by the second write in the first pass, set in the second
+    for (int to = 0; to < 2; to++) begin
+      logic [9:0] first;
+      logic [9:0] second;
+      first  = (to == 0) ? 10'h12D : 10'h10D;
+      second = (to == 0) ? 10'h10D : 10'h12D;
+      for (int delay = 0; delay < TRANSFER_SWEEP; delay++) begin
+        int n;
+        int old_before;
+        int new_before;
+        n = sets[delay % 3];
+        set_ctrl(first);
+        period_ns = SLOW_NS;
+        cycles(2);
+
+        // the first write starts a transfer, the second lands while it is open
+        apb_write(ADDR_CTRL, 32'(first), 4'b0001);
+        fork
+          apb_write(ADDR_CTRL, 32'(second), 4'b0001);
+        join_none
+        @(posedge pclk iff (psel && !penable));
+        @(posedge pclk);
+        #(1.0);
+        if (model.req && model.xfer_is_cfg)
+          open_writes++;
+        if (model.core_ctrl[5] == first[5] && !model.ack)
+          before_load++;
+
+        // a walk requested this many clk cycles after the second write, so
+        // that its LOAD moves from the open transfer, through the cycles
+        // between the two, to after the second one's load
+        u_traffic.queue_look_gap(delay);
+        walk_set(n, 0, 1'b0);
+        while (model.req)
+          pclk_cycles(1);
+        old_before = (to == 0) ? model.ev_walk_ind_kept : model.ev_walk_ind_skipped;
+        while (model.core_ctrl[5] == first[5])
+          pclk_cycles(1);
+        if (((to == 0) ? model.ev_walk_ind_kept : model.ev_walk_ind_skipped) > old_before)
+          old_in_window[to]++;
+        new_before = (to == 0) ? model.ev_walk_ind_skipped : model.ev_walk_ind_taken;
+        sync_queues();
+        cycles(16);
+        if (((to == 0) ? model.ev_walk_ind_skipped : model.ev_walk_ind_taken) > new_before)
+          new_after[to]++;
+        period_ns = full_ns;
+        cycles(40);
+      end
+    end
+    check_walks("walks across a WALK_IND write during a transfer");
+    require(open_writes == 2 * TRANSFER_SWEEP, "a WALK_IND write did not meet an open transfer");
+    require(before_load > 0, "no WALK_IND write came before the core took the open transfer");
+    require(old_in_window[0] > 0 && old_in_window[1] > 0,
+            "no LOAD between the two transfers ran on the old WALK_IND");
+    require(new_after[0] > 0 && new_after[1] > 0, "no LOAD after the second transfer ran on the new WALK_IND");
+
+    walk_watch     = 1'b0;
+    walk_ind_exact = 1'b1;
+    set_ctrl(10'h13F);
+    drain();
+    read_counters();
+    $display("walker: %0d of %0d writes before the core's load; walks on the old value between the transfers %0d and %0d, on the new after them %0d and %0d",
+             before_load, 2 * TRANSFER_SWEEP, old_in_window[0], old_in_window[1], new_after[0], new_after[1]);
+  endtask
+
+  // ==========================================================================
+  // Phase: resets in each cycle of a transfer that changes WALK_IND
+  // ==========================================================================
+
+  logic [46:0] probe_pc;
+  int          probe_hits = 0;
+
+  always @(posedge clk)
+    if (ind_valid && ind_ready && ind_pc == probe_pc)
+      probe_hits++;
+
+  // An indirect call recorded, trained and walked with the other traffic
+  // held back: it reaches the indirect port exactly when the core runs
+  // with WALK_IND at 1. Four redirects take a slot from any confidence.
+  task automatic walk_ind_probe(input int index, input logic walk_ind);
+    logic [41:0] addr;
+    addr     = 42'h0A6_0000_0000 + 42'(index * 68);
+    probe_pc = parcel_pc(addr, 6);
+    probe_hits = 0;
+    u_traffic.look_pct  = 0;
+    u_traffic.redir_pct = 0;
+    u_traffic.line_mode = LINES_QUEUE;
+    u_traffic.queue_gap(30);
+    u_traffic.queue_line(addr, put32(nop_line(), 6, jalr(5'd1, 5'd10, 12'h010)), 5'd0, 1'b0);
+    u_traffic.queue_gap(8);
+    for (int i = 0; i < 4; i++) begin
+      u_traffic.queue_redirect_gap(4);
+      u_traffic.queue_redirect(probe_pc, 47'h0CEE_0000 + 47'(index), 3'd4, 1'b0, 1'b1);
+    end
+    u_traffic.queue_look_gap(70);
+    u_traffic.queue_look(line_va(addr, 0));
+    sync_queues();
+    cycles(60);
+    if (walk_ind)
+      require(probe_hits > 0, "the walker gave no indirect insert with WALK_IND at 1");
+    else
+      require(probe_hits == 0, "the walker gave an indirect insert with WALK_IND at 0");
+    stream_lines(10, 0, 10, 0);
+  endtask
+
+  task automatic phase_walk_ind_reset(input logic core, input logic apb);
+    int resets;
+    int in_transfer;
+    int ends_in_transfer;
+    int core_busy_before;
+    int apb_busy_before;
+
+    $display("PHASE walk_ind_reset");
+    stream_lines(10, 0, 10, 0);
+    ready_random(80, 60);
+    cycles(200);
+
+    // WALK_IND cleared by the transfer in the first pass and set in the second
+    resets           = 0;
+    in_transfer      = 0;
+    ends_in_transfer = 0;
+    core_busy_before = model.ev_core_reset_busy;
+    apb_busy_before  = model.ev_apb_reset_busy;
+    for (int to = 0; to < 2; to++) begin
+      for (int delay = 0; delay < SWEEP; delay++) begin
+        logic [9:0]  value;
+        logic [31:0] expected;
+        wait_idle();
+        if (core)
+          wait_active("the engine did not restart after a reset");
+        value      = 10'h11F | 10'(to) << 5;
+        value[9:8] = 2'(u_traffic.rand64());
+        set_ctrl(value ^ 10'h020);
+
+        fork
+          apb_write(ADDR_CTRL, 32'(value), 4'b0011);
+        join_none
+
+        // the reset starts this many clk cycles after the write is decoded
+        @(posedge pclk iff (psel && !penable));
+        repeat (delay) @(posedge clk);
+        #(0.3 * period_ns);
+        if (model.req || model.ack) begin
+          in_transfer++;
+          if (delay == 0 || delay == SWEEP - 1)
+            ends_in_transfer++;
+        end
+        resets++;
+        pulse_resets(core, apb);
+        while (u_apb.busy)
+          pclk_cycles(1);
+        read_after_reset(core, apb, ADDR_CTRL);
+        expected = apb ? CTRL_RESET : 32'(value);
+        require(read_value == expected && !read_error,
+                $sformatf("CTRL reads %08h after a reset, not %08h", read_value, expected));
+        if (core)
+          wait_active("the engine did not restart after a reset");
+        wait_idle();
+        apb_read(ADDR_LINES + 12'(4 * C_BTB_INSERTS));
+        walk_ind_probe(resets, expected[5]);
+      end
+    end
+    drain();
+    $display("%0d resets, %0d of them while the transfer was in progress", resets, in_transfer);
+    require(in_transfer > 0 && ends_in_transfer == 0, "the resets did not sweep the whole transfer");
+    if (core)
+      require(model.ev_core_reset_busy > core_busy_before, "no core reset met a transfer");
+    if (apb)
+      require(model.ev_apb_reset_busy > apb_busy_before, "no APB reset met a transfer");
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
-  logic started = 1'b0;
-  logic known;
+  logic  started = 1'b0;
+  logic  alone   = 1'b0;
+  logic  known;
+  string phase_only;
 
   // one process for each test keeps each compiled function small
   initial begin wait (started); if (test == "workload")     run_workload(1'b0); end
@@ -1949,6 +2671,7 @@
   initial begin wait (started); if (test == "directed")     run_directed(); end
   initial begin wait (started); if (test == "random")       run_random(); end
   initial begin wait (started); if (test == "record")       run_record(); end
+  initial begin wait (alone);   run_phase_alone(phase_only); end
 
   initial begin
     rst_n   = 1'b0;
@@ -1965,6 +2688,8 @@
       seed = 1;
     if (!$value$plusargs("test=%s", test))
       test = "workload";
+    if (!$value$plusargs("phase_only=%s", phase_only))
+      phase_only = "";
     $display("test %s, seed %0d, clk %0.3f ns, pclk phase %0.3f ns", test, seed, period_ns,
              pclk_phase_ns);
 
@@ -1994,7 +2719,14 @@
       $display("BENCH FAIL: no test named %s", test);
       $finish;
     end
-    started = 1'b1;
+    if (phase_only != "" && !hosts_phase(phase_only)) begin
+      $display("BENCH FAIL: test %s has no phase named %s", test, phase_only);
+      $finish;
+    end
+    if (phase_only == "")
+      started = 1'b1;
+    else
+      alone = 1'b1;
   end
 
 endmodule
