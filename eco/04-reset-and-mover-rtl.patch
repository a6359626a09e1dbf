diff --git a/rtl/sess_part_engine.sv b/rtl/sess_part_engine.sv
index 3cb9e92..04d9af8 100644
--- a/rtl/sess_part_engine.sv
+++ b/rtl/sess_part_engine.sv
@@ -207,6 +207,8 @@ module sess_part_engine #(
   logic [1:0]             free_delay;
 
   logic                   up_ready_q;
+  logic                   mover_turn;
+  logic                   mover_turn_next;
 
   // stash
   logic                   stash_write;
@@ -401,7 +403,7 @@ module sess_part_engine #(
   assign candidate_ready = candidate_valid && !scan_dirty_now;
   assign move_place = candidate_valid ? candidate_place : hash_q;
   assign all_done = done0 == 4'hF && done1 == 4'hF;
-  assign host_waiting = up_valid && !ur_valid;
+  assign host_waiting = up_valid && !ur_valid && !mover_turn;
   assign scan_dirty_now = granted && cmd_write && !cmd_clear && cmd_index0 == cursor;
 
   // A scan loaded just before a read result of the running step would hold
@@ -1055,13 +1057,20 @@ module sess_part_engine #(
   assign retry_pending_next = (retry_pending && !retry_end) || retry_begin || (advance && cursor == 8'hFF);
   assign ur_valid_next = respond || (ur_valid && !ur_ready);
 
+  // After a host update taken during a running walk, the next host update waits until the mover has
+  // started a step or advanced its cursor, so that an unbroken update stream can't hold a rekey off.
+  assign mover_turn_next = walk_active && !paused && !pause && !rekey_start && !flip
+                           && (accept || (mover_turn && !consume && !advance));
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       state <= S_IDLE;
       up_ready_q <= 1'b0;
+      mover_turn <= 1'b0;
     end else begin
       state <= state_next;
-      up_ready_q <= state_next == S_IDLE && table_ready && !retry_pending_next && !ur_valid_next;
+      up_ready_q <= state_next == S_IDLE && table_ready && !retry_pending_next && !ur_valid_next && !mover_turn_next;
+      mover_turn <= mover_turn_next;
     end
   end
 
diff --git a/rtl/sess_top.sv b/rtl/sess_top.sv
index 892b15e..32b2371 100644
--- a/rtl/sess_top.sv
+++ b/rtl/sess_top.sv
@@ -86,9 +86,10 @@ module sess_top
   logic                 core_ack;
   logic                 core_ready;
   logic                 update_write;
+  logic                 update_taken;
   logic                 update_full_next;
   logic                 update_valid;
-  logic [135:0]         update_data;
+  logic [136:0]         update_data;
   logic                 update_pop;
   logic                 response_push;
   logic [UPDATE_RESPONSE_BITS-1:0] response_word;
@@ -216,6 +217,7 @@ module sess_top
     .upd_valid        (upd_valid),
     .upd_ready        (upd_ready),
     .update_write     (update_write),
+    .update_taken     (update_taken),
     .update_full_next (update_full_next),
     .response_valid   (response_valid),
     .response_word    (response_data),
@@ -225,14 +227,14 @@ module sess_top
   );
 
   async_fifo #(
-    .WIDTH (136),
+    .WIDTH (137),
     .DEPTH (4)
   ) u_update_fifo (
     .scan_en         (scan_en),
     .write_clk       (slow_clk),
     .write_reset     (slow_pointer_reset),
     .write_valid     (update_write),
-    .write_data      (upd_data),
+    .write_data      ({update_taken, upd_data}),
     .write_full      (unused_full[0]),
     .write_full_next (update_full_next),
     .read_clk        (core_clk),
diff --git a/rtl/sess_top_request.sv b/rtl/sess_top_request.sv
index c7603b2..6356a8e 100644
--- a/rtl/sess_top_request.sv
+++ b/rtl/sess_top_request.sv
@@ -106,11 +106,13 @@ module sess_top_request
   logic [1:0]   done_kind;
   logic [27:0]  block_status;
   logic         seed_accept;
+  logic         req_ready_q;
   logic         shard_accept;
   logic         rekey_accept;
 
   // skid buffer
-  assign accept = req_valid & req_ready;
+  // Behind the port the reset clears the skid buffer and the stages, so they take the register alone.
+  assign accept = req_valid & req_ready_q;
   assign s0_load = !s0_valid | s1_load;
   assign skid_pop = s0_load & (skid_count != 2'd0);
   assign skid_push = accept & ((skid_count != 2'd0) | !s0_load);
@@ -132,12 +134,16 @@ module sess_top_request
 
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
-      req_ready <= 1'b0;
+      req_ready_q <= 1'b0;
     end else begin
-      req_ready <= (&part_ready) & (skid_count_next != 2'd2);
+      req_ready_q <= (&part_ready) & (skid_count_next != 2'd2);
     end
   end
 
+  // A reset pulse that falls between two edges never reaches the register, so the port also closes
+  // with the synchronized reset, which the pulse asserts at once.
+  assign req_ready = req_ready_q & core_reset_n;
+
   // input register
   assign s0_fill = (skid_count != 2'd0) | accept;
 
diff --git a/rtl/sess_top_slow.sv b/rtl/sess_top_slow.sv
index de598d2..3ec7cf9 100644
--- a/rtl/sess_top_slow.sv
+++ b/rtl/sess_top_slow.sv
@@ -16,6 +16,7 @@ module sess_top_slow
   input  logic                            upd_valid,
   output logic                            upd_ready,
   output logic                            update_write,
+  output logic                            update_taken,
   input  logic                            update_full_next,
 
   input  logic                            response_valid,
@@ -37,6 +38,7 @@ module sess_top_slow
   logic core_quiet;
   logic hold_wanted;
   logic response_clk;
+  logic upd_ready_q;
 
   // core side state, two flops each
   sync_bit #(.STAGES(2)) u_core_reset_sync (
@@ -104,11 +106,18 @@ module sess_top_slow
 
   // update port
   always_ff @(posedge slow_clk) begin
-    upd_ready <= slow_reset_n & !hold_next & !releasing_next & !pending_next & core_quiet & core_ready_seen & !update_full_next;
+    upd_ready_q <= slow_reset_n & !hold_next & !releasing_next & !pending_next & core_quiet & core_ready_seen & !update_full_next;
   end
 
-  // no transfer at an edge where the slow reset is asserted
-  assign update_write = upd_valid & upd_ready & slow_reset_n;
+  // The port closes with the synchronized reset, which a pulse between two edges asserts at once.
+  assign upd_ready = upd_ready_q & slow_reset_n;
+
+  // The queue writes an entry at every edge where the register holds the port open, and the entry keeps
+  // whether the reset let the transfer through. The reset's assertion, which can come at any time before
+  // the edge, thus reaches only that one flop of the entry, never the pointer or the entry's clock gate,
+  // and the core side drops an entry that was not taken.
+  assign update_write = upd_valid & upd_ready_q;
+  assign update_taken = slow_reset_n;
 
   // responses
   assign response_pop = response_valid & !slow_hold & !releasing & !pending & core_quiet;
diff --git a/rtl/sess_top_update.sv b/rtl/sess_top_update.sv
index 330b742..2626054 100644
--- a/rtl/sess_top_update.sv
+++ b/rtl/sess_top_update.sv
@@ -12,7 +12,7 @@ module sess_top_update
   output logic                            core_ready,
 
   input  logic                            update_valid,
-  input  logic [135:0]                    update_data,
+  input  logic [136:0]                    update_data,
   output logic                            update_pop,
   input  logic                            response_full,
   output logic                            response_push,
@@ -41,6 +41,7 @@ module sess_top_update
 
   logic         slow_hold_seen;
   logic         hold;
+  logic         hold_clear;
   logic [1:0]   epoch;
   logic         epoch_in_use;
 
@@ -111,7 +112,11 @@ module sess_top_update
     core_ack <= slow_hold_seen | (core_ack & epoch_in_use);
   end
 
-  assign hold = !core_reset_n | core_request | core_ack | slow_hold_seen;
+  // The queue strobes leave the core reset out, because its assertion can fall at any time before an
+  // edge, and the queue pointers and entry gates, which it does not clear, must never see it change there.
+  // core_request takes it on the core clock's edge, so the strobes stop one edge later.
+  assign hold = core_request | core_ack | slow_hold_seen;
+  assign hold_clear = !core_reset_n | hold;
 
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
@@ -125,11 +130,12 @@ module sess_top_update
   assign u1_load = !hold & update_valid & (!u1_valid | u1_done);
   assign update_pop = u1_load;
 
+  // an entry written while the slow reset held the port closed is popped and dropped
   always_ff @(posedge core_clk) begin
-    if (hold) begin
+    if (hold_clear) begin
       u1_valid <= 1'b0;
     end else if (u1_load) begin
-      u1_valid <= 1'b1;
+      u1_valid <= update_data[136];
     end else if (u1_done) begin
       u1_valid <= 1'b0;
     end
@@ -143,7 +149,7 @@ module sess_top_update
   );
 
   always_ff @(posedge u1_clk) begin
-    u1_data <= update_data;
+    u1_data <= update_data[135:0];
   end
 
   // The shard is hashed again every cycle an update waits, so a shard seed
@@ -170,7 +176,7 @@ module sess_top_update
   assign u1_done = dispatch | answer;
 
   always_ff @(posedge core_clk) begin
-    if (hold) begin
+    if (hold_clear) begin
       up_valid <= 8'd0;
     end else if (dispatch) begin
       up_valid <= 8'd1 << u1_shard;
@@ -202,7 +208,7 @@ module sess_top_update
   end
 
   always_ff @(posedge core_clk) begin
-    if (hold) begin
+    if (hold_clear) begin
       local_valid <= 1'b0;
     end else if (answer) begin
       local_valid <= 1'b1;
