diff --git a/rtl/lookup_pipe.sv b/rtl/lookup_pipe.sv
index 6d8c26d..c103492 100644
--- a/rtl/lookup_pipe.sv
+++ b/rtl/lookup_pipe.sv
@@ -168,10 +168,11 @@ module lookup_pipe
   output logic [SLOT_W-1:0]    t_wait_slot,
   output resp_t                t_resp
 );
 
   // Tracker actions
+  localparam logic [2:0] T_FREE       = 3'd0;
   localparam logic [2:0] T_ISSUE      = 3'd1;
   localparam logic [2:0] T_HEAD       = 3'd2;
   localparam logic [2:0] T_JOIN       = 3'd3;
   localparam logic [2:0] T_WAIT_CHAIN = 3'd4;
   localparam logic [2:0] T_WAIT_SLOT  = 3'd5;
@@ -709,10 +710,13 @@ module lookup_pipe
     logic [SLOT_W-1:0] target_slot;
 
     decision       = '0;
     decision.valid = l3.valid;
     decision.line  = l3.line;
+    // The B index is read only with done, so it follows the request
+    // throughout and stays off the hit path of the retirement.
+    decision.done_idx = l3.bidx;
     decision.is_write  = ~is_read;
     decision.field_new = l3_field_new;
     decision.t_entry   = l3.entry;
     decision.t_resp    = l3.poison ? RESP_SLVERR : RESP_OKAY;
 
@@ -803,11 +807,19 @@ module lookup_pipe
     end
 
     // Partial writes
     else if (!full_write) begin
       decision.t_update = 1'b1;
-      if (c_hit && old_zero && !old_poison) begin
+      // A zero line that stays zero needs no command and no field update. The
+      // pipeline marks the B because a replay's B index is held only in its
+      // tracker entry, so a replay is still sent as a WRITE.
+      if (c_hit && old_zero && !old_poison && wp_line_zero && is_axi_write) begin
+        decision.t_action  = T_FREE;
+        decision.done      = 1'b1;
+        decision.done_resp = RESP_OKAY;
+      end
+      else if (c_hit && old_zero && !old_poison) begin
         issue_write       = 1'b1;
         decision.row_push = 1'b1;
       end
       else if (staged_wait) begin
         decision.t_action    = T_WAIT_SLOT;
