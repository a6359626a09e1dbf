diff --git a/rtl/sess_part.sv b/rtl/sess_part.sv
index 9e6f4fa..91dcbf2 100644
--- a/rtl/sess_part.sv
+++ b/rtl/sess_part.sv
@@ -62,6 +62,7 @@ module sess_part
   logic [11:0]  entry_count;
   logic [4:0]   stash_count;
   logic [7:0]   cursor;
+  logic         walk_final;
   logic         walk_done;
   logic         mover_fail;
   logic         reserve_used;
@@ -77,10 +78,11 @@ module sess_part
 
   logic         clearing;
   logic [7:0]   clear_row;
-  logic [3:0]   wait_count;
-  logic         force_engine;
+  logic         head_wait;
   logic         head_lookup;
-  logic         dual_blocked;
+  logic         lookup_first;
+  logic         old_moved;
+  logic         second_read;
   logic         lookup_grant;
   logic         control_issue;
   logic         engine_read;
@@ -159,12 +161,12 @@ module sess_part
   end
 
   // slot arbiter
-  // A dual lookup holds two slots in a row, so it does not start when the
-  // engine would be owed the second one.
-  assign force_engine = wait_count[3] && eng_req;
+  // A lookup that follows a lookup read, or has waited a cycle, goes first.
+  // Otherwise a requesting engine goes first, so its dependent reads are not
+  // held up by spread lookups, while a saturating flow keeps its rate.
   assign head_lookup = head_valid && head_op == LB_LOOKUP;
-  assign dual_blocked = head_dual && eng_req && wait_count == 4'd7;
-  assign lookup_grant = st_ready && !second_pending && !force_engine && head_lookup && !dual_blocked;
+  assign lookup_first = b_lookup || head_wait;
+  assign lookup_grant = st_ready && !second_pending && head_lookup && (lookup_first || !eng_req);
   assign control_issue = st_ready && !second_pending && head_valid && head_op != LB_LOOKUP;
   assign eng_gnt = st_ready && !second_pending && eng_req && !lookup_grant;
   assign engine_read = eng_gnt && !eng_write;
@@ -173,20 +175,24 @@ module sess_part
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
-      wait_count <= 4'd0;
-    end else if (eng_gnt) begin
-      wait_count <= 4'd0;
-    end else if (!wait_count[3]) begin
-      wait_count <= wait_count + 4'd1;
+      head_wait <= 1'b0;
+    end else begin
+      head_wait <= head_lookup && !pop;
     end
   end
 
   // second read of a dual lookup
+  // A dual lookup reads its new buckets first and its old buckets in the next
+  // cycle. The old read is left out once the mover has passed both old
+  // buckets, because every entry there is then in its new place.
+  assign old_moved = walk_final || walk_done || (head_index[7:0] < cursor && head_index[15:8] < cursor);
+  assign second_read = lookup_grant && head_dual && !old_moved;
+
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       second_pending <= 1'b0;
     end else begin
-      second_pending <= lookup_grant && head_dual;
+      second_pending <= second_read;
     end
   end
 
@@ -194,13 +200,13 @@ module sess_part
 
   clock_gate u_second_gate (
     .clk         (core_clk),
-    .enable      (lookup_grant && head_dual),
+    .enable      (second_read),
     .test_enable (scan_en),
     .gated_clk   (second_clk)
   );
 
   always_ff @(posedge second_clk) begin
-    second_index <= head_index[31:16];
+    second_index <= head_index[15:0];
   end
 
   // macro address and enables
@@ -211,6 +217,9 @@ module sess_part
     end else if (second_pending) begin
       address0 = second_index[7:0];
       address1 = second_index[15:8];
+    end else if (lookup_grant && head_dual) begin
+      address0 = head_index[23:16];
+      address1 = head_index[31:24];
     end else if (lookup_grant) begin
       address0 = head_index[7:0];
       address1 = head_index[15:8];
@@ -353,7 +362,7 @@ module sess_part
       b_read <= read_cycle;
       b_engine <= engine_read;
       b_lookup <= second_pending || lookup_grant;
-      b_result <= second_pending || (lookup_grant && !head_dual) || control_issue;
+      b_result <= second_pending || (lookup_grant && !second_read) || control_issue;
       b_status <= control_issue && head_op == LB_STATUS;
     end
   end
@@ -628,6 +637,7 @@ module sess_part
     .entry_count       (entry_count),
     .stash_count       (stash_count),
     .cursor            (cursor),
+    .walk_final        (walk_final),
     .walk_done         (walk_done),
     .mover_fail        (mover_fail),
     .reserve_used      (reserve_used)
diff --git a/rtl/sess_part_engine.sv b/rtl/sess_part_engine.sv
index 761492f..3cb9e92 100644
--- a/rtl/sess_part_engine.sv
+++ b/rtl/sess_part_engine.sv
@@ -43,6 +43,7 @@ module sess_part_engine #(
   output logic [11:0]                entry_count,
   output logic [4:0]                 stash_count,
   output logic [7:0]                 cursor,
+  output logic                       walk_final,
   output logic                       walk_done,
   output logic                       mover_fail,
   output logic                       reserve_used
@@ -196,7 +197,6 @@ module sess_part_engine #(
   logic [3:0]             done0;
   logic [3:0]             done1;
   logic                   walk_active;
-  logic                   walk_final;
   logic                   paused;
 
   // stash retry
