diff --git a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
index b2e506c..3b18837 100644
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -170,15 +170,17 @@ module cfg_regs
 
   logic carve_load;
   logic flush_accept;
   logic init_load;
   logic log_clear;
+  logic control_load;
 
   assign carve_load   = pkt_valid & (opcode == OPCODE_SET_CARVE) & carve_ok;
   assign flush_accept = pkt_valid & (opcode == OPCODE_FLUSH) & ~busy;
   assign init_load    = pkt_valid & (opcode == OPCODE_INIT) & init_ok;
   assign log_clear    = pkt_valid & (opcode == OPCODE_CLEAR_LOG);
+  assign control_load = pkt_valid & (opcode == OPCODE_SET_CONTROL);
 
   // ==========================================================================
   // Clock gates
   // ==========================================================================
   logic carve_clk;
@@ -272,15 +274,18 @@ module cfg_regs
   end
 
   // ==========================================================================
   // Control
   // ==========================================================================
-  // SET_CONTROL leaves the Write-X disable at zero in this revision.
+  // Write-X disable, word 1 bit 0 of SET_CONTROL
   always_ff @(posedge clk) begin
     if (rst) begin
       writex_disable_q <= 1'b0;
     end
+    else if (control_load) begin
+      writex_disable_q <= pkt_data[32];
+    end
   end
 
   // ==========================================================================
   // Error log
   // ==========================================================================
diff --git a/rtl/lookup_pipe.sv b/rtl/lookup_pipe.sv
index a722c96..a0464bc 100644
--- a/rtl/lookup_pipe.sv
+++ b/rtl/lookup_pipe.sv
@@ -114,10 +114,11 @@ module lookup_pipe
 
   // ==========================================================================
   // L4 actions
   // ==========================================================================
   input  logic [LINE_W-1:0]    carve_base,
+  input  logic                 writex_disable,
   output logic                 cmd_fill_valid,
   output cmd_t                 cmd_fill,
   output logic                 cmd_main_valid,
   output cmd_t                 cmd_main,
   output logic [DATA_W-1:0]    cmd_data,
@@ -897,11 +898,11 @@ module lookup_pipe
     if (issue_write) begin
       decision.main           = 1'b1;
       decision.main_has_entry = 1'b1;
       decision.t_action       = T_ISSUE;
       decision.tail_clear     = 1'b1;
-      if (new_zero && full_write) begin
+      if (new_zero && full_write && !writex_disable) begin
         decision.main_op = OP_WRITEX;
       end
       else begin
         decision.main_op       = OP_WRITE;
         decision.main_has_data = 1'b1;
diff --git a/rtl/orlop_iecc.sv b/rtl/orlop_iecc.sv
index 3a44339..1b6f3a8 100644
--- a/rtl/orlop_iecc.sv
+++ b/rtl/orlop_iecc.sv
@@ -264,11 +264,11 @@ module orlop_iecc
   );
 
   // Byte flags are kept for the zero-line retire change
   logic unused_write_path;
 
-  assign unused_write_path = wp_out_valid ^ (^wp_byte_zero) ^ writex_disable;
+  assign unused_write_path = wp_out_valid ^ (^wp_byte_zero);
 
   // ==========================================================================
   // Lookup pipeline
   // ==========================================================================
   logic                  trk_valid;
@@ -459,10 +459,11 @@ module orlop_iecc
     .l3_field_new         (field_new),
     .t_tail_valid         (t_tail_valid),
     .t_tail_entry         (t_tail_entry),
     .t_tail_open          (t_tail_open),
     .carve_base           (carve_base),
+    .writex_disable       (writex_disable),
     .cmd_fill_valid       (cmd_fill_valid),
     .cmd_fill             (cmd_fill),
     .cmd_main_valid       (cmd_main_valid),
     .cmd_main             (cmd_main),
     .cmd_data             (cmd_data),
