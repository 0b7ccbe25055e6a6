diff --git a/tb/orlop_iecc_tb.sv b/tb/orlop_iecc_tb.sv
index b46a41e..268b39b 100644
--- a/tb/orlop_iecc_tb.sv
+++ b/tb/orlop_iecc_tb.sv
@@ -431,19 +431,21 @@ module orlop_iecc_tb;
             check_write_data.push_back(sch_cmd_data);
             last_check_write = cycle;
           end else if (is_data_line(address)) begin
             data_line_written(address, sch_cmd_data, 1'b0);
             write_back_owed[check_line_of(address)] = 1'b1;
+            dirty[check_line_of(address)]           = 1'b1;
           end else begin
             fail($sformatf("WRITE to %h, outside the protected range and the carve-out", address));
           end
         end
         OP_WRITEX: begin
           writex_issued[address] = writex_of(address) + 1;
           if (is_data_line(address)) begin
             data_line_written(address, '0, 1'b1);
             write_back_owed[check_line_of(address)] = 1'b1;
+            dirty[check_line_of(address)]           = 1'b1;
           end else fail($sformatf("WRITEX to %h, which is not a protected data line", address));
         end
         default: fail($sformatf("scheduler command with opcode %0d", sch_cmd_op));
       endcase
     endfunction
@@ -786,19 +788,24 @@ module orlop_iecc_tb;
             record.ue_event       = !record.full && previous.ue;
             record.ce_event       = !record.full && previous.ce;
             record.writes_before  = writes_of(line);
             record.writex_before  = writex_of(line);
             record.older_pending  = pending_writes[line] != 0;
+            // A partial write that leaves a zero line zero may retire with no
+            // command and no field update, so its check line turns dirty only
+            // with a command.
+            record.may_retire     = !record.full && state.data == '0 && previous.data == '0
+                                  && !previous.poison && !previous.ue;
             versions[line].push_back(state);
             record.version = versions[line].size() - 1;
             pending_writes[line]++;
             if (!record.full) begin
               partial_writes[line]++;
               partials_pending++;
             end
             touched[check_line_of(line)] = 1'b1;
-            dirty[check_line_of(line)]   = 1'b1;
+            if (!record.may_retire) dirty[check_line_of(line)] = 1'b1;
           end
         end
       endcase
       note_request(record.uid, 1'b1, record.line, 1'b0);
       writes.push_back(record);
@@ -835,11 +842,11 @@ module orlop_iecc_tb;
       if (writes.size() == 0) return;
       record = writes[0];
       if (w_beats_taken < record.w_end) begin
         fail($sformatf("B for ID %h shown before all W beats of its write were taken", record.id));
       end
-      if (record.kind == KIND_DATA
+      if (record.kind == KIND_DATA && !record.may_retire
           && writes_of(record.line) + writex_of(record.line) <= record.writes_before + record.writex_before) begin
         fail($sformatf("B of write to line %h shown before its WRITE or WRITEX was accepted", record.line));
       end
     endfunction
 
@@ -2536,10 +2543,12 @@ module orlop_iecc_tb;
       longint      latest_zero;
       longint      earliest_data;
       logic [33:0] line;
       int          judged_before;
       int          stall_worst;
+      longint      commands_before;
+      bit          written_back;
 
       // Every third line of 0x2000 to 0x20FF is a zero line whose DRAM copy holds data
       base = 34'h2000;
       for (int index = 0; index < 256; index++) preload_line(base + 34'(index), random_line(), index % 3 == 0);
       for (int index = 0; index < 16; index++) preload_line(34'h2100 + 34'(index), random_line(), index % 2 == 0);
@@ -2625,20 +2634,91 @@ module orlop_iecc_tb;
         line = base + 34'(index);
         report($sformatf("partial write to zero line %h: one WRITE, no READ", line),
                writes_of(line) == 1 && reads_of(line) == 0 && writex_of(line) == 0);
       end
       line = base + 34'd75;
-      report($sformatf("partial write of zero bytes to zero line %h: one WRITE, no READ", line),
-             writes_of(line) == 1 && writex_of(line) == 0 && reads_of(line) == 0);
+      report($sformatf("partial write of zero bytes to zero line %h: no command", line),
+             writes_of(line) == 0 && writex_of(line) == 0 && reads_of(line) == 0);
       for (int index = 60; index < 78; index += 3) void'(read_line(8'h08, base + 34'(index)));
       for (int index = 0; index < 16; index += 3) void'(write_line(8'h09, 34'h2300 + 34'(index), random_partial_strobes(),
                                                                   random_line()));
       wait_idle("partial writes to zero lines on a miss");
       for (int index = 0; index < 16; index++) void'(read_line(8'h0A, 34'h2300 + 34'(index)));
       wait_idle("read-back of zero lines");
       step_end("partial writes to zero lines, hit and miss: merged with zeros");
 
+      // Zero partial writes to cached zero lines retire with no command
+      step_begin();
+      commands_before = commands_total;
+      reads_before    = data_reads;
+      for (int index = 78; index < 90; index += 3) void'(write_line(8'h10, base + 34'(index), random_partial_strobes(), '0));
+      wait_idle("zero partial writes to zero lines");
+      report("zero partial writes to cached zero lines issue no command", commands_total == commands_before);
+      for (int index = 78; index < 90; index += 3) void'(read_line(8'h11, base + 34'(index)));
+      wait_idle("reads after retired writes");
+      report("reads after retired zero partial writes issue no READ", data_reads == reads_before);
+      step_end("zero partial writes to zero lines: OKAY, no command");
+
+      // Zero partial writes right behind and ahead of other requests to the line
+      step_begin();
+      void'(write_line(8'h12, base + 34'd90, '1, '0));
+      void'(write_line(8'h12, base + 34'd90, random_partial_strobes(), '0));
+      void'(write_line(8'h12, base + 34'd93, '1, random_line()));
+      void'(write_line(8'h12, base + 34'd93, random_partial_strobes(), '0));
+      void'(write_line(8'h12, base + 34'd96, random_partial_strobes(), random_line()));
+      void'(write_line(8'h12, base + 34'd96, random_partial_strobes(), '0));
+      void'(write_line(8'h13, base + 34'd99, random_partial_strobes(), '0));
+      void'(read_line(8'h13, base + 34'd99));
+      void'(write_line(8'h13, base + 34'd102, random_partial_strobes(), '0));
+      void'(write_line(8'h13, base + 34'd102, '1, random_line()));
+      void'(write_line(8'h13, base + 34'd105, random_partial_strobes(), '0));
+      void'(write_line(8'h13, base + 34'd105, random_partial_strobes(), random_line()));
+      wait_idle("zero partial writes among other requests");
+      report("zero partial write behind a full zero write: one WRITEX only",
+             writex_of(base + 34'd90) == 1 && writes_of(base + 34'd90) == 0 && reads_of(base + 34'd90) == 0);
+      report("zero partial write behind a full write of data: one READ, two WRITEs",
+             reads_of(base + 34'd93) == 1 && writes_of(base + 34'd93) == 2 && writex_of(base + 34'd93) == 0);
+      report("zero partial write behind a partial write of data: one READ, two WRITEs",
+             reads_of(base + 34'd96) == 1 && writes_of(base + 34'd96) == 2 && writex_of(base + 34'd96) == 0);
+      report("zero partial write ahead of a read: no command",
+             reads_of(base + 34'd99) == 0 && writes_of(base + 34'd99) == 0 && writex_of(base + 34'd99) == 0);
+      report("zero partial write ahead of a full write: one WRITE",
+             reads_of(base + 34'd102) == 0 && writes_of(base + 34'd102) == 1 && writex_of(base + 34'd102) == 0);
+      report("zero partial write ahead of a partial write of data: one WRITE",
+             reads_of(base + 34'd105) == 0 && writes_of(base + 34'd105) == 1 && writex_of(base + 34'd105) == 0);
+      for (int index = 90; index < 108; index += 3) void'(read_newest(8'h14, base + 34'(index)));
+      wait_idle("read-back of lines with zero partial writes");
+      step_end("zero partial writes among other requests to the line: AW order kept");
+
+      // A miss merges as before, and a retired write leaves its check line
+      // clean for SET_CARVE and FLUSH right behind it
+      step_begin();
+      for (int index = 0; index < 16; index++) preload_line(34'h2400 + 34'(index), random_line(), 1'b1);
+      for (int index = 0; index < 16; index++) preload_line(34'h2500 + 34'(index), random_line(), 1'b1);
+      void'(write_line(8'h15, 34'h2401, random_partial_strobes(), '0));
+      void'(read_line(8'h15, 34'h2500));
+      wait_idle("zero partial write on a miss");
+      report("zero partial write to an uncached zero line: one READ, one WRITEX",
+             reads_of(34'h2401) == 1 && writex_of(34'h2401) == 1 && writes_of(34'h2401) == 0);
+      check_writes.delete();
+      reads_before = data_reads;
+      void'(write_line(8'h16, 34'h2503, random_partial_strobes(), '0));
+      void'(read_line(8'h16, 34'h2503));
+      void'(write_line(8'h16, 34'h2506, random_partial_strobes(), '0));
+      set_carve_packet("SET_CARVE right behind a retired write, check line cached", 34'h1000_0000, 34'h1000_0400, SLVERR);
+      void'(read_line(8'h16, 34'h2506));
+      wait_idle("retired writes before a flush");
+      report("reads after retired writes on a clean check line issue no READ", data_reads == reads_before);
+      void'(write_line(8'h17, 34'h2509, random_partial_strobes(), '0));
+      flush_cache("flush right behind a retired write");
+      written_back = 1'b0;
+      foreach (check_writes[index]) if (check_writes[index] == check_line_of(34'h2500)) written_back = 1'b1;
+      report("flush after retired writes only: their clean check line is not written back", !written_back);
+      for (int index = 3; index < 12; index += 3) void'(read_newest(8'h17, 34'h2500 + 34'(index)));
+      wait_idle("read-back after the flush");
+      step_end("zero partial writes: miss, SET_CARVE and FLUSH");
+
       // Writes with no strobes retire with no command
       step_begin();
       reads_before = commands_total;
       void'(write_line(8'h0B, base + 34'd7, '0, random_line()));
       void'(write_line(8'h0B, base + 34'd9, '0, random_line()));
diff --git a/tb/orlop_tb_pkg.sv b/tb/orlop_tb_pkg.sv
index be43379..5885beb 100644
--- a/tb/orlop_tb_pkg.sv
+++ b/tb/orlop_tb_pkg.sv
@@ -110,10 +110,11 @@ package orlop_tb_pkg;
     logic         ue_event;
     logic         ce_event;
     int           version;
     logic         full;
     logic         zero;
+    logic         may_retire;
     logic [511:0] data;
     int           writes_before;
     int           writex_before;
     logic         older_pending;
     longint       w_end;
