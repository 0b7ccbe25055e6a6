diff --git a/tb/orlop_iecc_tb.sv b/tb/orlop_iecc_tb.sv
index 268b39b..1e1a509 100644
--- a/tb/orlop_iecc_tb.sv
+++ b/tb/orlop_iecc_tb.sv
@@ -438,10 +438,11 @@ module orlop_iecc_tb;
             fail($sformatf("WRITE to %h, outside the protected range and the carve-out", address));
           end
         end
         OP_WRITEX: begin
           writex_issued[address] = writex_of(address) + 1;
+          if (writex_barred) fail($sformatf("WRITEX to %h after the B of a SET_CONTROL that disabled Write-X", address));
           if (is_data_line(address)) begin
             data_line_written(address, '0, 1'b1);
             write_back_owed[check_line_of(address)] = 1'b1;
             dirty[check_line_of(address)]           = 1'b1;
           end else fail($sformatf("WRITEX to %h, which is not a protected data line", address));
@@ -556,10 +557,17 @@ module orlop_iecc_tb;
     longint       write_done   [int];
     longint       data_read_beats   = 0;
     longint       data_write_acks    = 0;
     longint       last_progress = 0;
 
+    // Write-X disable as the newest SET_CONTROL set it and as its B left it.
+    // WRITEX is barred from the B of a packet that sets the bit until a
+    // packet that clears it is accepted.
+    bit           writex_off_next = 1'b0;
+    bit           control_done    = 1'b0;
+    bit           writex_barred   = 1'b0;
+
     // Error events
     bit           errors_allowed = 1'b0;
     int           ce_seen      = 0;
     int           ue_seen      = 0;
     int           ce_expected  = 0;
@@ -579,10 +587,11 @@ module orlop_iecc_tb;
       record.id       = item.id;
       record.line     = item.addr[39:6];
       record.kind     = classify(item.addr, item.len, item.size);
       record.len      = (record.kind == KIND_BAD) ? item.len : 8'd0;
       record.keep     = item.keep;
+      record.control  = control_done;
       if (record.kind == KIND_DATA) begin
         line_open(record.line);
         record.low = item.strict ? versions[record.line].size() - 1 : committed[record.line];
         touched[check_line_of(record.line)] = 1'b1;
         // The bounds hold for a read that meets no other request at L1.
@@ -669,11 +678,12 @@ module orlop_iecc_tb;
       logic [31:0] status;
       status = axi_rdata[32*REG_STATUS +: 32];
       expect_that(axi_rresp == OKAY, $sformatf("register read (ID %h) got resp %0d", record.id, axi_rresp));
       expect_that(axi_rdata[31:0] == ID_VALUE, $sformatf("register ID word is %h", axi_rdata[31:0]));
       expect_that(status[31:3] == '0, $sformatf("STATUS reserved bits set: %h", status));
-      expect_that(axi_rdata[32*REG_CONTROL +: 32] == 32'd0,
+      expect_that(axi_rdata[32*REG_CONTROL +: 32] == {31'd0, record.control}
+                  || axi_rdata[32*REG_CONTROL +: 32] == {31'd0, writex_off_next},
                   $sformatf("CONTROL reads %h", axi_rdata[32*REG_CONTROL +: 32]));
       expect_that(axi_rdata[32*REG_CARVE_BASE +: 34] == carve_base && axi_rdata[32*REG_CARVE_BASE + 34 +: 30] == '0,
                   $sformatf("CARVE_BASE reads %h", axi_rdata[32*REG_CARVE_BASE +: 64]));
       expect_that(axi_rdata[32*REG_CARVE_LIMIT +: 34] == carve_limit && axi_rdata[32*REG_CARVE_LIMIT + 34 +: 30] == '0,
                   $sformatf("CARVE_LIMIT reads %h", axi_rdata[32*REG_CARVE_LIMIT +: 64]));
@@ -746,10 +756,14 @@ module orlop_iecc_tb;
       case (record.kind)
         KIND_BAD:    record.resp = SLVERR;
         KIND_DECERR: record.resp = DECERR;
         KIND_CONFIG: begin
           record.resp = item.packet_resp;
+          if (item.data[7:0] == PKT_SET_CONTROL) begin
+            writex_off_next = item.data[32];
+            if (!item.data[32]) writex_barred = 1'b0;
+          end
           if (item.packet_resp == OKAY && item.data[7:0] == PKT_INIT) begin
             logic [33:0] first;
             first = {item.data[65:64], item.data[63:32]};
             for (int check = 0; check < int'(item.data[127:96]); check++) begin
               for (int slot = 0; slot < 16; slot++) begin
@@ -793,10 +807,11 @@ module orlop_iecc_tb;
             // A partial write that leaves a zero line zero may retire with no
             // command and no field update, so its check line turns dirty only
             // with a command.
             record.may_retire     = !record.full && state.data == '0 && previous.data == '0
                                   && !previous.poison && !previous.ue;
+            record.writex_off     = writex_off_next;
             versions[line].push_back(state);
             record.version = versions[line].size() - 1;
             pending_writes[line]++;
             if (!record.full) begin
               partial_writes[line]++;
@@ -830,10 +845,14 @@ module orlop_iecc_tb;
         end
         PKT_CLEAR_LOG: begin
           log_ce_count = 0;
           log_ue_count = 0;
         end
+        PKT_SET_CONTROL: begin
+          control_done  = record.data[32];
+          writex_barred = record.data[32] && writex_off_next;
+        end
         default: ;
       endcase
     endfunction
 
     // The B of a write with a command follows the acceptance of that command.
@@ -882,11 +901,11 @@ module orlop_iecc_tb;
             ce_expected++;
             expect_that(ce_seen >= ce_expected, $sformatf("B of an RMW of line %h came before its err_ce", line));
           end
           // A full write with no other write of the line in flight
           if (record.full && !record.older_pending && versions[line].size() - 1 == record.version) begin
-            if (record.zero) begin
+            if (record.zero && !record.writex_off) begin
               expect_that(writex_of(line) == record.writex_before + 1 && writes_of(line) == record.writes_before,
                           $sformatf("full zero write to line %h did not become one WRITEX", line));
             end else begin
               expect_that(writes_of(line) == record.writes_before + 1 && writex_of(line) == record.writex_before,
                           $sformatf("full write to line %h did not become one WRITE", line));
@@ -1260,12 +1279,15 @@ module orlop_iecc_tb;
       request_notes.delete();
       sure_cached.delete();
       touched.delete();
       dirty.delete();
       set_carve(CARVE_BASE_RESET, CARVE_LIMIT_RESET);
-      log_ce_count = 0;
-      log_ue_count = 0;
+      log_ce_count    = 0;
+      log_ue_count    = 0;
+      writex_off_next = 1'b0;
+      control_done    = 1'b0;
+      writex_barred   = 1'b0;
       if (keep_reference) begin
         foreach (pending_writes[line]) begin
           pending_writes[line] = 0;
           partial_writes[line] = 0;
           committed[line]      = versions[line].size() - 1;
@@ -4952,10 +4974,12 @@ module orlop_iecc_tb;
       int           uid;
       int           read_uid;
       bit           each_once;
       bit           all_zero;
       logic [33:0]  old_lines [$];
+      logic [511:0] low_half;
+      longint       reads_before;
 
       // Register line after reset, through every alias
       step_begin();
       read_registers(value);
       report("registers after reset: ID, STATUS idle and empty", value[31:0] == ID_VALUE && value[32*REG_STATUS +: 32] == 32'd4);
@@ -4976,11 +5000,14 @@ module orlop_iecc_tb;
       packet_and_wait("opcode 0xFF", 8'hFF, 0, 0, 0, 0, SLVERR);
       packet_and_wait("SET_CONTROL with bit 0 set", PKT_SET_CONTROL, 32'd1, 0, 0, 0, OKAY);
       void'(issue_write(8'hC4, CONFIG_BASE + 40'h7C0, 8'd0, 3'd6, '1, {480'd0, 32'(PKT_CLEAR_LOG)}, OKAY));
       wait_idle("packet at another window line");
       read_registers(value);
-      report("CONTROL reads 0 in this revision", value[32*REG_CONTROL +: 32] == 32'd0);
+      report("CONTROL reads 1 after SET_CONTROL with bit 0 set", value[32*REG_CONTROL +: 32] == 32'd1);
+      packet_and_wait("SET_CONTROL with bit 0 clear and the others set", PKT_SET_CONTROL, 32'hFFFF_FFFE, 0, 0, 0, OKAY);
+      read_registers(value);
+      report("CONTROL reads 0 after SET_CONTROL with bit 0 clear", value[32*REG_CONTROL +: 32] == 32'd0);
       step_end("NOP, unknown opcodes and SET_CONTROL");
 
       // Traffic fills the cache, so the carve-out cannot move
       step_begin();
       for (int index = 0; index < 96; index++) preload_line(34'h7000 + 34'(index), random_line(), index % 5 == 0);
@@ -5120,10 +5147,55 @@ module orlop_iecc_tb;
       set_carve_packet("SET_CARVE back to the reset values", CARVE_BASE_RESET, CARVE_LIMIT_RESET, OKAY);
       foreach (old_lines[index]) void'(read_line(8'h09, old_lines[index]));
       wait_idle("lines written under the first carve-out");
       step_end("lines written before the carve-out moved read back");
 
+      // Write-X disabled: zero lines are written as encoded zeros and keep
+      // their zero flag
+      step_begin();
+      for (int index = 0; index < 16; index++) preload_line(34'h7800 + 34'(index), random_line(), index >= 12);
+      low_half = random_line();
+      low_half[511:256] = '0;
+      preload_line(34'h7804, low_half, 1'b0);
+      void'(read_line(8'h0B, 34'h7801));
+      wait_idle("Write-X disable warm-up");
+      packet_and_wait("SET_CONTROL disabling Write-X", PKT_SET_CONTROL, 32'd1, 0, 0, 0, OKAY);
+      void'(write_line(8'h0C, 34'h7802, '1, '0));
+      void'(write_line(8'h0C, 34'h7903, '1, '0));
+      void'(write_line(8'h0C, 34'h7804, 64'h0000_0000_FFFF_FFFF, '0));
+      void'(write_line(8'h0C, 34'h780C, random_partial_strobes(), '0));
+      wait_idle("zero writes with Write-X disabled");
+      report("full zero write on a hit with Write-X disabled: one WRITE",
+             writes_of(34'h7802) == 1 && writex_of(34'h7802) == 0);
+      report("full zero write on a miss with Write-X disabled: one WRITE",
+             writes_of(34'h7903) == 1 && writex_of(34'h7903) == 0);
+      report("RMW merged to zero with Write-X disabled: one READ, one WRITE",
+             reads_of(34'h7804) == 1 && writes_of(34'h7804) == 1 && writex_of(34'h7804) == 0);
+      report("zero partial write to a zero line with Write-X disabled: no command",
+             reads_of(34'h780C) == 0 && writes_of(34'h780C) == 0 && writex_of(34'h780C) == 0);
+      reads_before = data_reads;
+      void'(read_line(8'h0D, 34'h7802));
+      void'(read_line(8'h0D, 34'h7804));
+      wait_idle("reads of lines written as encoded zeros");
+      report("lines written as encoded zeros read as zero lines with no READ", data_reads == reads_before);
+      uid = send_packet(PKT_SET_CONTROL, 32'd0, 0, 0, 0, OKAY);
+      void'(write_line(8'h0E, 34'h7806, '1, '0));
+      wait_idle("zero write right behind SET_CONTROL enabling Write-X");
+      report("full zero write right behind SET_CONTROL enabling Write-X: one WRITEX",
+             writex_of(34'h7806) == 1 && writes_of(34'h7806) == 0);
+      uid = send_packet(PKT_SET_CONTROL, 32'd1, 0, 0, 0, OKAY);
+      void'(write_line(8'h0E, 34'h7807, '1, '0));
+      wait_idle("zero write right behind SET_CONTROL disabling Write-X");
+      report("full zero write right behind SET_CONTROL disabling Write-X: one WRITE",
+             writes_of(34'h7807) == 1 && writex_of(34'h7807) == 0);
+      flush_cache("flush of lines written as encoded zeros");
+      packet_and_wait("SET_CONTROL enabling Write-X", PKT_SET_CONTROL, 32'd0, 0, 0, 0, OKAY);
+      for (int index = 2; index < 8; index++) void'(read_newest(8'h0F, 34'h7800 + 34'(index)));
+      void'(read_newest(8'h0F, 34'h7903));
+      wait_idle("read-back of lines written as encoded zeros");
+      step_end("Write-X disable: encoded zero WRITEs, zero flag kept, packet order");
+
       step_begin();
       flush_cache("flush before the set sweep");
       set_sweep();
       step_end("every set and way: dirty check lines through eviction and flush");
     endtask
@@ -5372,15 +5444,22 @@ module orlop_iecc_tb;
       logic [511:0] value;
       int           uid;
 
       // Reset alone
       step_begin();
+      packet_and_wait("SET_CONTROL disabling Write-X before reset", PKT_SET_CONTROL, 32'd1, 0, 0, 0, OKAY);
+      read_registers(value);
+      report("CONTROL reads 1 before the reset", value[32*REG_CONTROL +: 32] == 32'd1);
       pulse_reset(20, 1'b1, 1'b0, 34'h0, 34'h0);
       tick(4);
       read_registers(value);
-      report("after a reset alone: STATUS idle and empty, reset carve-out",
-             value[32*REG_STATUS +: 3] == 3'b100 && register_line(value, REG_CARVE_BASE) == CARVE_BASE_RESET);
+      report("after a reset alone: STATUS idle and empty, reset carve-out, Write-X enabled",
+             value[32*REG_STATUS +: 3] == 3'b100 && register_line(value, REG_CARVE_BASE) == CARVE_BASE_RESET
+             && value[32*REG_CONTROL +: 32] == 32'd0);
+      void'(write_line(8'h01, 34'h9100, '1, '0));
+      wait_idle("zero write after reset");
+      report("full zero write after a reset: one WRITEX", writex_of(34'h9100) == 1 && writes_of(34'h9100) == 0);
       step_end("reset alone: every ready and valid low, registers reset");
 
       // Flushed lines survive a reset; requests shown during reset are taken after it
       step_begin();
       preload_range(34'h9000, 64, 20);
diff --git a/tb/orlop_tb_pkg.sv b/tb/orlop_tb_pkg.sv
index 5885beb..2fa4b78 100644
--- a/tb/orlop_tb_pkg.sv
+++ b/tb/orlop_tb_pkg.sv
@@ -97,10 +97,11 @@ package orlop_tb_pkg;
     kind_t        kind;
     logic [7:0]   len;
     int           low;
     int           beats;
     logic         keep;
+    logic         control;
   } read_t;
 
   typedef struct packed {
     int           uid;
     logic [7:0]   id;
@@ -111,10 +112,11 @@ package orlop_tb_pkg;
     logic         ce_event;
     int           version;
     logic         full;
     logic         zero;
     logic         may_retire;
+    logic         writex_off;
     logic [511:0] data;
     int           writes_before;
     int           writex_before;
     logic         older_pending;
     longint       w_end;
