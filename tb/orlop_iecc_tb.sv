// ----------------------------------------------------------------------------
// orlop_iecc_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------
module orlop_iecc_tb;
  import orlop_tb_pkg::*;

  // ==========================================================================
  // Clock, reset and the design
  // ==========================================================================
  logic         clk            = 1'b0;
  logic         rst_n          = 1'b0;

  logic         axi_awvalid    = 1'b0;
  logic         axi_awready;
  logic [7:0]   axi_awid       = '0;
  logic [39:0]  axi_awaddr     = '0;
  logic [7:0]   axi_awlen      = '0;
  logic [2:0]   axi_awsize     = '0;
  logic [1:0]   axi_awburst    = 2'd1;
  logic         axi_wvalid     = 1'b0;
  logic         axi_wready;
  logic [511:0] axi_wdata      = '0;
  logic [63:0]  axi_wstrb      = '0;
  logic         axi_wlast      = 1'b0;
  logic         axi_bvalid;
  logic         axi_bready     = 1'b0;
  logic [7:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid    = 1'b0;
  logic         axi_arready;
  logic [7:0]   axi_arid       = '0;
  logic [39:0]  axi_araddr     = '0;
  logic [7:0]   axi_arlen      = '0;
  logic [2:0]   axi_arsize     = '0;
  logic [1:0]   axi_arburst    = 2'd1;
  logic         axi_rvalid;
  logic         axi_rready     = 1'b0;
  logic [7:0]   axi_rid;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         sch_cmd_valid;
  logic         sch_cmd_ready  = 1'b0;
  logic [1:0]   sch_cmd_op;
  logic [33:0]  sch_cmd_addr;
  logic [511:0] sch_cmd_data;
  logic         sch_rd_valid   = 1'b0;
  logic         sch_rd_ready;
  logic [511:0] sch_rd_data    = '0;
  logic [33:0]  sch_rd_addr    = '0;

  logic         err_ce;
  logic         err_ue;
  logic         test_se        = 1'b0;
  logic [15:0]  test_si        = '0;
  logic [15:0]  test_so;

  orlop_iecc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .sch_cmd_valid (sch_cmd_valid),
    .sch_cmd_ready (sch_cmd_ready),
    .sch_cmd_op    (sch_cmd_op),
    .sch_cmd_addr  (sch_cmd_addr),
    .sch_cmd_data  (sch_cmd_data),
    .sch_rd_valid  (sch_rd_valid),
    .sch_rd_ready  (sch_rd_ready),
    .sch_rd_data   (sch_rd_data),
    .sch_rd_addr   (sch_rd_addr),
    .err_ce        (err_ce),
    .err_ue        (err_ue),
    .test_se       (test_se),
    .test_si       (test_si),
    .test_so       (test_so)
  );

  real period_ns = 0.889;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The bench lives in one class, so that Verilator compiles each method once
  // instead of inlining it into every caller.
  class orlop_bench;

    longint cycle = 0;

    // ==========================================================================
    // Random numbers
    // ==========================================================================
    // Two xorshift streams, so that the tests and the handshake policies do not
    // disturb each other's sequence.
    longint unsigned test_state   = 64'h9E37_79B9_7F4A_7C15;
    longint unsigned policy_state = 64'hD1B5_4A32_D192_ED03;

    function automatic longint unsigned random64();
      test_state ^= test_state << 13;
      test_state ^= test_state >> 7;
      test_state ^= test_state << 17;
      return test_state;
    endfunction

    function automatic int unsigned below(input int unsigned bound);
      return int'(random64() % longint'(bound));
    endfunction

    function automatic bit chance(input int percent);
      return below(100) < percent;
    endfunction

    function automatic bit policy_chance(input int percent);
      policy_state ^= policy_state << 13;
      policy_state ^= policy_state >> 7;
      policy_state ^= policy_state << 17;
      return (policy_state % 100) < longint'(percent);
    endfunction

    function automatic logic [511:0] random_line();
      logic [511:0] value;
      for (int word = 0; word < 8; word++) value[64*word +: 64] = random64();
      if (value == '0) value[0] = 1'b1;
      return value;
    endfunction

    function automatic logic [63:0] random_partial_strobes();
      logic [63:0] strb;
      strb = random64();
      if (strb == '0 || strb == '1) strb = 64'h00FF_00FF_00FF_00FF;
      return strb;
    endfunction

    // ==========================================================================
    // Reporting
    // ==========================================================================
    int     errors      = 0;
    bit     trace_on    = 1'b0;
    int     checks      = 0;
    string  test_name   = "workload";
    longint watchdog    = 200000;

    function automatic void fail(input string message);
      errors++;
      if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
      if (errors == 40) $display("ERROR further errors are counted but not printed");
    endfunction

    function automatic void expect_that(input bit condition, input string message);
      checks++;
      if (!condition) fail(message);
    endfunction

    function automatic void report(input string what, input bit passed);
      $display("CHECK %-58s %s", what, passed ? "ok" : "FAILED");
      checks++;
      if (!passed) errors++;
    endfunction

    // ==========================================================================
    // Configuration as the ports must show it
    // ==========================================================================
    logic [33:0] carve_base    = CARVE_BASE_RESET;
    logic [33:0] carve_limit   = CARVE_LIMIT_RESET;
    logic [34:0] protected_top = 35'h2_0000_0000;

    function automatic void set_carve(input logic [33:0] base, input logic [33:0] limit);
      logic [38:0] top;
      carve_base  = base;
      carve_limit = limit;
      top = {5'd0, limit - base} << 4;
      protected_top = (top >= 39'h4_0000_0000) ? 35'h4_0000_0000 : top[34:0];
    endfunction

    function automatic bit is_check_line(input logic [33:0] address);
      return address >= carve_base && address < carve_limit;
    endfunction

    function automatic bit is_data_line(input logic [33:0] address);
      return !is_check_line(address) && {1'b0, address} < protected_top;
    endfunction

    function automatic logic [33:0] check_line_of(input logic [33:0] line);
      return carve_base + (line >> 4);
    endfunction

    function automatic kind_t classify(input logic [39:0] addr, input logic [7:0] len, input logic [2:0] size);
      logic [33:0] line;
      if (len != 8'd0 || size != 3'd6 || addr[5:0] != 6'd0) return KIND_BAD;
      if (addr[39:12] == CONFIG_BASE[39:12]) return KIND_CONFIG;
      line = addr[39:6];
      if (line >= carve_base && line < carve_limit) return KIND_DECERR;
      if ({1'b0, line} >= protected_top) return KIND_DECERR;
      return KIND_DATA;
    endfunction

    // ==========================================================================
    // Reference state of data lines
    // ==========================================================================
    // versions holds every state of a line in AW acceptance order. committed is
    // the newest state whose B has been received, and dram_version the newest
    // that a WRITE or WRITEX has carried to the scheduler.
    version_t    versions       [logic [33:0]][$];
    int          committed      [logic [33:0]];
    int          dram_version   [logic [33:0]];
    int          pending_writes [logic [33:0]];
    int          partial_writes [logic [33:0]];
    bit          injected       [logic [33:0]];
    logic [1:0]  last_data_op   [logic [33:0]];
    logic [31:0] deferred_field [logic [33:0]];
    bit          touched        [logic [33:0]];
    bit          dirty          [logic [33:0]];
    int          partials_pending = 0;

    function automatic void line_open(input logic [33:0] line);
      version_t initial_state;
      if (versions.exists(line)) begin
        if (versions[line].size() != 0) return;
      end
      initial_state = '0;
      versions[line].push_back(initial_state);
      committed[line]      = 0;
      dram_version[line]   = 0;
      pending_writes[line] = 0;
      partial_writes[line] = 0;
    endfunction

    // Reads of a missing key of an associative array are kept out of
    // conditional expressions, which the simulator evaluates in full, and
    // which would then add the key with a random value.
    function automatic bit line_known(input logic [33:0] line);
      if (!versions.exists(line)) return 1'b0;
      return versions[line].size() != 0;
    endfunction

    function automatic version_t newest(input logic [33:0] line);
      return versions[line][versions[line].size() - 1];
    endfunction

    function automatic void forget_lines();
      versions.delete();
      committed.delete();
      dram_version.delete();
      pending_writes.delete();
      partial_writes.delete();
      injected.delete();
      last_data_op.delete();
      deferred_field.delete();
    endfunction

    // ==========================================================================
    // Scheduler model
    // ==========================================================================
    logic [511:0] dram [logic [33:0]];
    return_t      returns [$];
    int           round_trip         = 100;
    int           cmd_stall_percent  = 0;
    longint       cmd_hold_until     = 0;
    int           return_gap_percent = 0;
    int           return_credit      = -1;
    bit           dummy_return       = 1'b0;

    // Command counts by address, and totals
    int           reads_issued       [logic [33:0]];
    int           writes_issued      [logic [33:0]];
    int           writex_issued      [logic [33:0]];
    longint       commands_total     = 0;
    longint       data_reads         = 0;
    longint       data_returns       = 0;
    longint       reads_since_reset  = 0;
    logic [33:0]  check_writes       [$];
    logic [511:0] check_write_data   [$];
    longint       last_check_write   = 0;
    command_t     command_log        [$];
    bit           write_back_owed    [logic [33:0]];

    function automatic logic [511:0] dram_read(input logic [33:0] address);
      if (dram.exists(address)) return dram[address];
      return '0;
    endfunction

    function automatic logic [31:0] dram_field(input logic [33:0] line);
      logic [511:0] check_data;
      check_data = dram_read(check_line_of(line));
      return check_data[32*line[3:0] +: 32];
    endfunction

    function automatic void dram_set_field(input logic [33:0] line, input logic [31:0] field);
      logic [511:0] check_data;
      check_data = dram_read(check_line_of(line));
      check_data[32*line[3:0] +: 32] = field;
      dram[check_line_of(line)] = check_data;
    endfunction

    function automatic int reads_of(input logic [33:0] address);
      if (reads_issued.exists(address)) return reads_issued[address];
      return 0;
    endfunction

    function automatic int writes_of(input logic [33:0] address);
      if (writes_issued.exists(address)) return writes_issued[address];
      return 0;
    endfunction

    function automatic int writex_of(input logic [33:0] address);
      if (writex_issued.exists(address)) return writex_issued[address];
      return 0;
    endfunction


    // A field must agree with the stored line, or mark it as a zero line. A
    // poisoned field keeps the check bits of the data written with it.
    function automatic bit field_consistent(input logic [33:0] line, input logic [31:0] field);
      if (vote(field[25:23])) return !vote(field[22:20]) && field[19:0] == line_check(dram_read(line));
      if (vote(field[22:20])) return field[19:0] == 20'd0;
      if (last_data_op.exists(line)) begin
        if (last_data_op[line] == OP_WRITEX) return 1'b0;
      end
      return field[19:0] == line_check(dram_read(line));
    endfunction

    function automatic void check_line_written(input logic [33:0] address, input logic [511:0] data);
      for (int slot = 0; slot < 16; slot++) begin
        logic [33:0] line;
        logic [31:0] field;
        line  = ((address - carve_base) << 4) | 34'(slot);
        field = data[32*slot +: 32];
        if (injected.exists(line)) continue;
        if (field[31:26] != 6'd0 || (field[22:20] != 3'd0 && field[22:20] != 3'd7)
            || (field[25:23] != 3'd0 && field[25:23] != 3'd7)) begin
          fail($sformatf("check line %h slot %0d carries a malformed field %h", address, slot, field));
        end else if (field_consistent(line, field)) begin
          deferred_field.delete(line);
        end else begin
          // The data WRITE may still follow the write-back, so judge again then.
          deferred_field[line] = field;
        end
      end
    endfunction

    function automatic void data_line_written(input logic [33:0] line, input logic [511:0] data, input bit writex);
      int found;
      found = -1;
      if (!line_known(line)) begin
        fail($sformatf("%s to line %h, which no write has addressed", writex ? "WRITEX" : "WRITE", line));
      end else begin
        for (int index = dram_version[line]; index < versions[line].size(); index++) begin
          version_t state;
          state = versions[line][index];
          if (writex ? (state.data == '0 && !state.poison && !state.ue) : (state.data == data)) begin
            found = index;
            break;
          end
        end
        if (found < 0) begin
          fail($sformatf("%s to line %h carries data of no write in flight (word 0 %h, newest %h)",
                         writex ? "WRITEX" : "WRITE", line, data[31:0], newest(line).data[31:0]));
        end else begin
          dram_version[line] = found;
        end
      end
      dram[line] = writex ? '0 : data;
      last_data_op[line] = writex ? OP_WRITEX : OP_WRITE;
      injected.delete(line);
      if (deferred_field.exists(line)) begin
        if (field_consistent(line, deferred_field[line])) deferred_field.delete(line);
      end
    endfunction

    function automatic void command_accepted();
      logic [33:0] address;
      return_t     entry;
      address = sch_cmd_addr;
      commands_total++;
      command_log.push_back('{cycle: cycle, op: sch_cmd_op, addr: address});
      case (sch_cmd_op)
        OP_READ: begin
          if (!is_check_line(address) && !is_data_line(address)) begin
            fail($sformatf("READ of %h, outside the protected range and the carve-out", address));
          end
          entry.addr = address;
          entry.data = dram_read(address);
          entry.due  = cycle + round_trip;
          returns.push_back(entry);
          reads_issued[address] = reads_of(address) + 1;
          if (!is_check_line(address)) data_reads++;
          reads_since_reset++;
          // A check line that a data write has changed since its last WRITE
          // must be written back before it is read again.
          if (is_check_line(address) && write_back_owed.exists(address)) begin
            fail($sformatf("fill READ of check line %h ahead of the write-back of a field changed in it", address));
          end
        end
        OP_WRITE: begin
          writes_issued[address] = writes_of(address) + 1;
          if (is_check_line(address)) begin
            check_line_written(address, sch_cmd_data);
            dram[address] = sch_cmd_data;
            write_back_owed.delete(address);
            check_writes.push_back(address);
            check_write_data.push_back(sch_cmd_data);
            last_check_write = cycle;
          end else if (is_data_line(address)) begin
            data_line_written(address, sch_cmd_data, 1'b0);
            write_back_owed[check_line_of(address)] = 1'b1;
          end else begin
            fail($sformatf("WRITE to %h, outside the protected range and the carve-out", address));
          end
        end
        OP_WRITEX: begin
          writex_issued[address] = writex_of(address) + 1;
          if (is_data_line(address)) begin
            data_line_written(address, '0, 1'b1);
            write_back_owed[check_line_of(address)] = 1'b1;
          end else fail($sformatf("WRITEX to %h, which is not a protected data line", address));
        end
        default: fail($sformatf("scheduler command with opcode %0d", sch_cmd_op));
      endcase
    endfunction

    // ==========================================================================
    // AXI master
    // ==========================================================================
    ar_item_t ar_queue [$];
    aw_item_t aw_queue [$];
    w_item_t  w_queue  [$];
    bit       ar_shown = 1'b0;
    bit       aw_shown = 1'b0;
    bit       w_shown  = 1'b0;
    bit       ret_shown = 1'b0;
    int       ar_gap_percent  = 0;
    int       aw_gap_percent  = 0;
    int       w_gap_percent   = 0;
    int       r_stall_percent = 0;
    int       b_stall_percent = 0;
    longint   r_hold_until    = 0;
    longint   b_hold_until    = 0;
    int       next_uid        = 1;
    bit       maintenance_sent = 1'b0;
    longint   w_beats_queued  = 0;
    longint   w_beats_taken   = 0;

    function automatic int issue_read(input logic [7:0] id, input logic [39:0] addr, input logic [7:0] len,
                                      input logic [2:0] size, input bit keep);
      ar_item_t item;
      item.uid  = next_uid++;
      item.id   = id;
      item.addr = addr;
      item.len  = len;
      item.size = size;
      item.keep = keep;
      item.strict = 1'b0;
      ar_queue.push_back(item);
      return item.uid;
    endfunction

    function automatic int read_line(input logic [7:0] id, input logic [33:0] line);
      return issue_read(id, {line, 6'd0}, 8'd0, 3'd6, 1'b1);
    endfunction

    // A read that must return the newest state of its line at AR acceptance
    function automatic int read_newest(input logic [7:0] id, input logic [33:0] line);
      int uid;
      uid = issue_read(id, {line, 6'd0}, 8'd0, 3'd6, 1'b1);
      ar_queue[ar_queue.size() - 1].strict = 1'b1;
      return uid;
    endfunction

    function automatic int issue_write(input logic [7:0] id, input logic [39:0] addr, input logic [7:0] len,
                                       input logic [2:0] size, input logic [63:0] strb, input logic [511:0] data,
                                       input logic [1:0] packet_resp);
      aw_item_t item;
      w_item_t  beat;
      item.uid         = next_uid++;
      item.id          = id;
      item.addr        = addr;
      item.len         = len;
      item.size        = size;
      item.strb        = strb;
      item.data        = data;
      item.packet_resp = packet_resp;
      w_beats_queued  += longint'(len) + 1;
      item.w_end       = w_beats_queued;
      aw_queue.push_back(item);
      for (int index = 0; index <= int'(len); index++) begin
        beat.data = data;
        beat.strb = strb;
        beat.last = (index == int'(len));
        w_queue.push_back(beat);
      end
      return item.uid;
    endfunction

    function automatic int write_line(input logic [7:0] id, input logic [33:0] line, input logic [63:0] strb,
                                      input logic [511:0] data);
      return issue_write(id, {line, 6'd0}, 8'd0, 3'd6, strb, data, OKAY);
    endfunction

    function automatic int send_packet(input logic [7:0] opcode, input logic [31:0] word1, input logic [31:0] word2,
                                       input logic [31:0] word3, input logic [31:0] word4, input logic [1:0] expected);
      logic [511:0] packet;
      packet = '0;
      packet[31:0]    = {24'd0, opcode};
      packet[63:32]   = word1;
      packet[95:64]   = word2;
      packet[127:96]  = word3;
      packet[159:128] = word4;
      if (opcode == PKT_FLUSH || opcode == PKT_INIT) maintenance_sent = 1'b1;
      return issue_write(8'hC0, CONFIG_BASE, 8'd0, 3'd6, '1, packet, expected);
    endfunction

    // ==========================================================================
    // Scoreboard
    // ==========================================================================
    read_t        reads        [int];
    int           reads_by_id  [256][$];
    int           open_reads   [longint];
    longint       read_seq     = 0;
    write_t       writes       [$];
    logic [511:0] read_data    [int];
    logic [1:0]   read_resp    [int];
    longint       read_done    [int];
    logic [1:0]   write_resp   [int];
    longint       write_done   [int];
    longint       data_read_beats   = 0;
    longint       data_write_acks    = 0;
    longint       last_progress = 0;

    // Error events
    bit           errors_allowed = 1'b0;
    int           ce_seen      = 0;
    int           ue_seen      = 0;
    int           ce_expected  = 0;
    int           ue_expected  = 0;
    int           log_ce_count = 0;
    int           log_ue_count = 0;

    function automatic bit version_accepts(input version_t state, input logic [511:0] data, input logic [1:0] resp);
      return resp == ((state.poison || state.ue) ? SLVERR : OKAY) && data == state.data;
    endfunction

    function automatic void accept_read(input ar_item_t item);
      read_t record;
      record          = '0;
      record.uid      = item.uid;
      record.seq      = read_seq++;
      record.id       = item.id;
      record.line     = item.addr[39:6];
      record.kind     = classify(item.addr, item.len, item.size);
      record.len      = (record.kind == KIND_BAD) ? item.len : 8'd0;
      record.keep     = item.keep;
      if (record.kind == KIND_DATA) begin
        line_open(record.line);
        record.low = item.strict ? versions[record.line].size() - 1 : committed[record.line];
        touched[check_line_of(record.line)] = 1'b1;
        // The bounds hold for a read that meets no other request at L1.
        if (hit_bound_on && cycle > last_request + 8 && partials_pending == 0) begin
          hit_wait_t wait_entry;
          wait_entry.line  = record.line;
          wait_entry.id    = record.id;
          wait_entry.start = cycle;
          wait_entry.uid   = record.uid;
          wait_entry.busy  = reads_by_id[record.id].size() != 0;
          hit_waits.push_back(wait_entry);
        end
      end
      note_request(record.uid, 1'b0, record.line,
                   record.kind != KIND_DATA || (sure_cached.exists(check_line_of(record.line)) && surely_zero(record)));
      exact_accept(record, reads_by_id[record.id].size() != 0);
      reads[record.uid] = record;
      reads_by_id[record.id].push_back(record.uid);
      open_reads[record.seq] = record.uid;
    endfunction

    // A read of a line that cannot be a zero line must go to DRAM.
    function automatic bit surely_data(input read_t record);
      if (record.kind != KIND_DATA) return 1'b0;
      for (int index = record.low; index < versions[record.line].size(); index++) begin
        version_t state;
        state = versions[record.line][index];
        if (state.data == '0 && !state.poison && !state.ue) return 1'b0;
      end
      return 1'b1;
    endfunction

    function automatic void data_beat(input read_t record);
      logic [33:0] line;
      int          high;
      int          found;
      int          word;
      line    = record.line;
      high    = versions[line].size() - 1;
      found   = -1;
      for (int index = record.low; index <= high; index++) begin
        version_t state;
        state = versions[line][index];
        if (found < 0 && version_accepts(state, axi_rdata, axi_rresp)) found = index;
      end
      if (found < 0) begin
        version_t state;
        state = versions[line][high];
        // The events of the expected state still count, so that one wrong
        // beat does not fail every later event count as well.
        if (state.ce && !state.poison) ce_expected++;
        if (state.ue && !state.poison) ue_expected++;
        word = 0;
        while (word < 15 && axi_rdata[32*word +: 32] == state.data[32*word +: 32]) word++;
        fail($sformatf("read of line %h (ID %h) returned resp %0d, word %0d %h; expected resp %0d, word %0d %h (states %0d to %0d)",
                       line, record.id, axi_rresp, word, axi_rdata[32*word +: 32], (state.poison || state.ue) ? SLVERR : OKAY,
                       word, state.data[32*word +: 32], record.low, high));
      end else begin
        version_t state;
        state = versions[line][found];
        if (state.ce && !state.poison) begin
          ce_expected++;
          expect_that(ce_seen >= ce_expected, $sformatf("R beat of line %h came before its err_ce", line));
        end
        if (state.ue && !state.poison) begin
          ue_expected++;
          expect_that(ue_seen >= ue_expected, $sformatf("R beat of line %h came before its err_ue", line));
        end
      end
      // Data reads return in AR order, whatever their IDs.
      if (surely_data(record)) begin
        foreach (open_reads[seq]) begin
          if (seq >= record.seq) break;
          if (surely_data(reads[open_reads[seq]])) begin
            fail($sformatf("data read of line %h (ID %h) returned ahead of an older data read of line %h (ID %h)",
                           line, record.id, reads[open_reads[seq]].line, reads[open_reads[seq]].id));
            break;
          end
        end
      end
    endfunction

    function automatic void register_beat(input read_t record);
      logic [31:0] status;
      status = axi_rdata[32*REG_STATUS +: 32];
      expect_that(axi_rresp == OKAY, $sformatf("register read (ID %h) got resp %0d", record.id, axi_rresp));
      expect_that(axi_rdata[31:0] == ID_VALUE, $sformatf("register ID word is %h", axi_rdata[31:0]));
      expect_that(status[31:3] == '0, $sformatf("STATUS reserved bits set: %h", status));
      expect_that(axi_rdata[32*REG_CONTROL +: 32] == 32'd0,
                  $sformatf("CONTROL reads %h", axi_rdata[32*REG_CONTROL +: 32]));
      expect_that(axi_rdata[32*REG_CARVE_BASE +: 34] == carve_base && axi_rdata[32*REG_CARVE_BASE + 34 +: 30] == '0,
                  $sformatf("CARVE_BASE reads %h", axi_rdata[32*REG_CARVE_BASE +: 64]));
      expect_that(axi_rdata[32*REG_CARVE_LIMIT +: 34] == carve_limit && axi_rdata[32*REG_CARVE_LIMIT + 34 +: 30] == '0,
                  $sformatf("CARVE_LIMIT reads %h", axi_rdata[32*REG_CARVE_LIMIT +: 64]));
      expect_that(axi_rdata[32*REG_CE_LINE + 34 +: 30] == '0 && axi_rdata[32*REG_UE_LINE + 34 +: 30] == '0,
                  "CE_LINE or UE_LINE has bits above 33 set");
      expect_that(axi_rdata[511:416] == '0, "register words 13 to 15 are not zero");
      if (!errors_allowed) begin
        expect_that(axi_rdata[32*REG_CE_COUNT +: 32] == 32'(log_ce_count)
                    && axi_rdata[32*REG_UE_COUNT +: 32] == 32'(log_ue_count),
                    $sformatf("error counts read %0d and %0d with no error event", axi_rdata[32*REG_CE_COUNT +: 32],
                              axi_rdata[32*REG_UE_COUNT +: 32]));
      end
    endfunction

    bit         burst_open = 1'b0;
    logic [7:0] burst_id   = '0;

    function automatic void take_r_beat();
      int    uid;
      read_t record;
      if (reads_by_id[axi_rid].size() == 0) begin
        fail($sformatf("R beat for ID %h with no read outstanding", axi_rid));
        return;
      end
      uid    = reads_by_id[axi_rid][0];
      record = reads[uid];
      if (axi_rlast != (record.beats == int'(record.len))) begin
        fail($sformatf("RLAST %0d on beat %0d of %0d (ID %h)", axi_rlast, record.beats + 1, record.len + 1, axi_rid));
      end
      case (record.kind)
        KIND_DATA:   data_beat(record);
        KIND_BAD:    expect_that(axi_rresp == SLVERR && axi_rdata == '0,
                                 $sformatf("bad read (ID %h) beat %0d: resp %0d, data word 0 %h", axi_rid,
                                           record.beats, axi_rresp, axi_rdata[31:0]));
        KIND_DECERR: expect_that(axi_rresp == DECERR && axi_rdata == '0,
                                 $sformatf("read of line %h (ID %h) got resp %0d, word 0 %h; expected DECERR with zero data",
                                           record.line, axi_rid, axi_rresp, axi_rdata[31:0]));
        KIND_CONFIG: register_beat(record);
        default:     fail("read of an unknown kind");
      endcase
      record.beats++;
      burst_open = record.beats <= int'(record.len);
      burst_id   = axi_rid;
      if (record.beats > int'(record.len)) begin
        void'(reads_by_id[axi_rid].pop_front());
        open_reads.delete(record.seq);
        reads.delete(uid);
        if (record.keep) begin
          read_data[uid] = axi_rdata;
          read_resp[uid] = axi_rresp;
          read_done[uid] = cycle;
        end
        if (record.kind == KIND_DATA) data_read_beats++;
      end else begin
        reads[uid] = record;
      end
    endfunction

    function automatic void accept_write(input aw_item_t item);
      write_t record;
      record          = '0;
      record.uid      = item.uid;
      record.id       = item.id;
      record.line     = item.addr[39:6];
      record.kind     = classify(item.addr, item.len, item.size);
      record.data     = item.data;
      record.full     = item.strb == '1;
      record.zero     = item.data == '0;
      record.w_end    = item.w_end;
      case (record.kind)
        KIND_BAD:    record.resp = SLVERR;
        KIND_DECERR: record.resp = DECERR;
        KIND_CONFIG: begin
          record.resp = item.packet_resp;
          if (item.packet_resp == OKAY && item.data[7:0] == PKT_INIT) begin
            logic [33:0] first;
            first = {item.data[65:64], item.data[63:32]};
            for (int check = 0; check < int'(item.data[127:96]); check++) begin
              for (int slot = 0; slot < 16; slot++) begin
                logic [33:0] line;
                version_t    state;
                line  = ((first + 34'(check) - carve_base) << 4) | 34'(slot);
                state = '0;
                line_open(line);
                versions[line].push_back(state);
                injected.delete(line);
              end
            end
          end
        end
        default: begin
          if (item.strb == '0) begin
            record.kind = KIND_EMPTY;
            record.resp = OKAY;
          end else begin
            version_t previous;
            version_t state;
            logic [33:0] line;
            line = record.line;
            line_open(line);
            previous = newest(line);
            // A merge goes over the corrected old line, or over the line as
            // read when it is poisoned or uncorrectable, and keeps poison.
            state = '0;
            if (record.full) begin
              state.data = item.data;
            end else begin
              state.data   = merge_bytes(previous.data, item.data, item.strb);
              state.poison = previous.poison || previous.ue;
            end
            record.resp           = (!record.full && (previous.poison || previous.ue)) ? SLVERR : OKAY;
            record.ue_event       = !record.full && previous.ue;
            record.ce_event       = !record.full && previous.ce;
            record.writes_before  = writes_of(line);
            record.writex_before  = writex_of(line);
            record.older_pending  = pending_writes[line] != 0;
            versions[line].push_back(state);
            record.version = versions[line].size() - 1;
            pending_writes[line]++;
            if (!record.full) begin
              partial_writes[line]++;
              partials_pending++;
            end
            touched[check_line_of(line)] = 1'b1;
            dirty[check_line_of(line)]   = 1'b1;
          end
        end
      endcase
      note_request(record.uid, 1'b1, record.line, 1'b0);
      writes.push_back(record);
    endfunction

    function automatic void apply_packet(input write_t record);
      logic [7:0] opcode;
      opcode = record.data[7:0];
      if (axi_bresp != OKAY) return;
      case (opcode)
        PKT_SET_CARVE: set_carve({record.data[65:64], record.data[63:32]}, {record.data[129:128], record.data[127:96]});
        PKT_INIT: begin
          logic [33:0] first;
          first = {record.data[65:64], record.data[63:32]};
          for (int check = 0; check < int'(record.data[127:96]); check++) begin
            for (int slot = 0; slot < 16; slot++) begin
              logic [33:0] line;
              line = ((first + 34'(check) - carve_base) << 4) | 34'(slot);
              committed[line] = versions[line].size() - 1;
            end
          end
        end
        PKT_CLEAR_LOG: begin
          log_ce_count = 0;
          log_ue_count = 0;
        end
        default: ;
      endcase
    endfunction

    // The B of a write with a command follows the acceptance of that command.
    function automatic void b_shown();
      write_t record;
      if (writes.size() == 0) return;
      record = writes[0];
      if (w_beats_taken < record.w_end) begin
        fail($sformatf("B for ID %h shown before all W beats of its write were taken", record.id));
      end
      if (record.kind == KIND_DATA
          && writes_of(record.line) + writex_of(record.line) <= record.writes_before + record.writex_before) begin
        fail($sformatf("B of write to line %h shown before its WRITE or WRITEX was accepted", record.line));
      end
    endfunction

    function automatic void take_b();
      write_t      record;
      logic [33:0] line;
      if (writes.size() == 0) begin
        fail($sformatf("B for ID %h with no write outstanding", axi_bid));
        return;
      end
      record = writes.pop_front();
      line   = record.line;
      if (axi_bid != record.id) begin
        fail($sformatf("B for ID %h where the oldest write has ID %h (line %h)", axi_bid, record.id, line));
      end
      if (axi_bresp != record.resp) begin
        fail($sformatf("B of write to line %h (ID %h) has resp %0d, expected %0d", line, record.id, axi_bresp,
                       record.resp));
      end
      case (record.kind)
        KIND_DATA: begin
          if (committed[line] < record.version) committed[line] = record.version;
          pending_writes[line]--;
          if (!record.full) begin
            partial_writes[line]--;
            partials_pending--;
          end
          if (record.ue_event) begin
            ue_expected++;
            expect_that(ue_seen >= ue_expected, $sformatf("B of an RMW of line %h came before its err_ue", line));
          end
          if (record.ce_event) begin
            ce_expected++;
            expect_that(ce_seen >= ce_expected, $sformatf("B of an RMW of line %h came before its err_ce", line));
          end
          // A full write with no other write of the line in flight
          if (record.full && !record.older_pending && versions[line].size() - 1 == record.version) begin
            if (record.zero) begin
              expect_that(writex_of(line) == record.writex_before + 1 && writes_of(line) == record.writes_before,
                          $sformatf("full zero write to line %h did not become one WRITEX", line));
            end else begin
              expect_that(writes_of(line) == record.writes_before + 1 && writex_of(line) == record.writex_before,
                          $sformatf("full write to line %h did not become one WRITE", line));
            end
          end
          data_write_acks++;
        end
        KIND_CONFIG: apply_packet(record);
        default: ;
      endcase
      write_resp[record.uid] = axi_bresp;
      write_done[record.uid] = cycle;
    endfunction

    // ==========================================================================
    // Timing bounds
    // ==========================================================================
    // Latencies count clock edges: a register loaded at edge c + n after a
    // handshake at edge c is seen at sample c + n + 1. A wait still open at
    // sample c + n + 1 has missed a bound of n edges.
    bit           hit_bound_on    = 1'b0;
    bit           return_bound_on = 1'b0;
    hit_wait_t    hit_waits    [$];
    return_wait_t return_waits [$];
    int           hit_judged    = 0;
    int           hit_worst     = 0;
    int           return_judged = 0;
    int           return_worst  = 0;

    function automatic bit return_predictable(input logic [33:0] address);
      if (is_check_line(address) || !line_known(address)) return 1'b0;
      if (partial_writes[address] != 0 || injected.exists(address)) return 1'b0;
      for (int index = committed[address]; index < versions[address].size(); index++) begin
        version_t state;
        state = versions[address][index];
        if (state.data == '0 || state.poison || state.ue || state.ce) return 1'b0;
      end
      return 1'b1;
    endfunction

    function automatic void bounds_step(input bit command_new, input bit r_new);
      // Read hit: READ shown or R beat shown within six edges of the AR
      if (!sch_cmd_ready || !axi_rready) begin
        hit_waits.delete();
      end
      for (int index = 0; index < hit_waits.size(); index++) begin
        bit done;
        done = (command_new && sch_cmd_op == OP_READ && sch_cmd_addr == hit_waits[index].line)
               || (r_new && reads_by_id[axi_rid].size() != 0 && reads_by_id[axi_rid][0] == hit_waits[index].uid);
        if (done) begin
          int latency;
          latency = int'(cycle - hit_waits[index].start) - 1;
          if (latency > hit_worst) hit_worst = latency;
          hit_judged++;
          hit_waits.delete(index);
          if (command_new && sch_cmd_op == OP_READ) command_new = 1'b0;
          else r_new = 1'b0;
          index--;
        end else if (cycle > hit_waits[index].start + 6) begin
          if (!hit_waits[index].busy) begin
            fail($sformatf("read of line %h (ID %h) neither issued nor returned within 6 cycles of AR", hit_waits[index].line,
                           hit_waits[index].id));
          end
          hit_waits.delete(index);
          index--;
        end
      end

      // Return: scheduler data on R within five edges
      if (!axi_rready) return_waits.delete();
      for (int index = 0; index < return_waits.size(); index++) begin
        if (r_new && axi_rdata == return_waits[index].data) begin
          int latency;
          latency = int'(cycle - return_waits[index].start) - 1;
          if (latency > return_worst) return_worst = latency;
          return_judged++;
          return_waits.delete(index);
          r_new = 1'b0;
          index--;
        end else if (cycle > return_waits[index].start + 5) begin
          fail($sformatf("scheduler data accepted at cycle %0d did not reach R within 5 cycles",
                         return_waits[index].start));
          return_waits.delete(index);
          index--;
        end
      end
    endfunction

    // ==========================================================================
    // Exact read bounds
    // ==========================================================================
    // The read hit bound is judged here on every read of a check line that the
    // test has marked as cached, not only on reads that meet no other request.
    // A read is let off while the scheduler or R holds back, until the output
    // that was held has been empty once, and when it reaches L1 while a request
    // accepted up to 16 edges before it may still wait there. Every request
    // shows its first command, beat or response at the sixth edge after its L1
    // cycle at the earliest, so one that showed it no later than six edges
    // after the read reached L1 had left L1 by then. One that showed it later
    // is taken to have waited at L1 only if its output was idle meanwhile,
    // because a command held in the queue of cmd_issue is the block's own
    // delay. Zero returns are also judged under a scheduler stall where the
    // test keeps the command queue short (zero_under_stall), since they send
    // no command.
    bit             exact_on         = 1'b0;
    bit             zero_under_stall = 1'b0;
    bit             sure_cached      [logic [33:0]];
    request_note_t  request_notes    [$];
    exact_wait_t    exact_waits      [$];
    bit             cmd_backlog      = 1'b0;
    bit             r_backlog        = 1'b0;
    int             exact_judged     = 0;
    int             exact_late       = 0;
    int             exact_excused    = 0;
    int             exact_worst      = 0;

    // The read return bound is judged on data that returns for the oldest
    // outstanding read, which leaves staging empty and no older beat waiting.
    bit             return_strict_on = 1'b0;
    strict_return_t strict_returns   [$];
    int             strict_judged    = 0;
    int             strict_late      = 0;
    int             strict_worst     = 0;

    function automatic void note_request(input int uid, input bit write, input logic [33:0] line, input bit beat_first);
      request_note_t note;
      note.uid        = uid;
      note.sample     = cycle;
      note.write      = write;
      note.line       = line;
      note.check      = check_line_of(line);
      note.first_out  = -1;
      note.beat_first = beat_first;
      note.idle_seen  = 1'b0;
      request_notes.push_back(note);
      if (request_notes.size() > 64) void'(request_notes.pop_front());
    endfunction

    // A data read whose every possible state is a zero line
    function automatic bit surely_zero(input read_t record);
      if (record.kind != KIND_DATA) return 1'b0;
      for (int index = record.low; index < versions[record.line].size(); index++) begin
        version_t state;
        state = versions[record.line][index];
        if (state.data != '0 || state.poison || state.ue) return 1'b0;
      end
      return 1'b1;
    endfunction

    function automatic void exact_accept(input read_t record, input bit id_busy);
      exact_wait_t entry;
      bit          zero;
      if (!exact_on || record.kind != KIND_DATA || r_backlog || partials_pending != 0) return;
      if (!sure_cached.exists(check_line_of(record.line))) return;
      if (surely_data(record) && !cmd_backlog) zero = 1'b0;
      else if (surely_zero(record) && !id_busy && (zero_under_stall || !cmd_backlog)) zero = 1'b1;
      else return;
      entry.uid        = record.uid;
      entry.line       = record.line;
      entry.id         = record.id;
      entry.start      = cycle;
      entry.zero       = zero;
      entry.excused    = 1'b0;
      entry.before_uid = 0;
      exact_waits.push_back(entry);
    endfunction

    function automatic bit earlier_may_wait(input exact_wait_t entry);
      foreach (request_notes[index]) begin
        if (request_notes[index].uid == entry.uid) continue;
        if (request_notes[index].sample < entry.start - 16 || request_notes[index].sample > entry.start) continue;
        if (request_notes[index].sample == entry.start) return 1'b1;
        if (request_notes[index].first_out < 0) return 1'b1;
        if (request_notes[index].first_out >= entry.start + 7 && request_notes[index].idle_seen) return 1'b1;
      end
      return 1'b0;
    endfunction

    function automatic void exact_step(input bit command_new, input bit r_new, input bit b_new);
      bit cmd_free;
      bit r_free;
      bit data_matched;
      int r_uid;

      if (sch_cmd_valid && !sch_cmd_ready) cmd_backlog = 1'b1;
      else if (!sch_cmd_valid) cmd_backlog = 1'b0;
      if (axi_rvalid && !axi_rready) r_backlog = 1'b1;
      else if (!axi_rvalid) r_backlog = 1'b0;

      // First outputs of the requests
      r_uid = -1;
      if (r_new && reads_by_id[axi_rid].size() != 0) r_uid = reads_by_id[axi_rid][0];
      data_matched = 1'b0;
      foreach (request_notes[index]) begin
        if (request_notes[index].first_out >= 0 || request_notes[index].sample >= cycle) continue;
        if (cycle >= request_notes[index].sample + 7) begin
          if (request_notes[index].beat_first ? !axi_rvalid : !sch_cmd_valid) request_notes[index].idle_seen = 1'b1;
        end
        if (command_new && sch_cmd_op == OP_READ && sch_cmd_addr == request_notes[index].check) begin
          request_notes[index].first_out = cycle;
        end else if (command_new && !data_matched && sch_cmd_addr == request_notes[index].line) begin
          request_notes[index].first_out = cycle;
          data_matched = 1'b1;
        end else if (!request_notes[index].write && request_notes[index].uid == r_uid) begin
          request_notes[index].first_out = cycle;
        end else if (request_notes[index].write && b_new && writes.size() != 0) begin
          if (writes[0].uid == request_notes[index].uid) request_notes[index].first_out = cycle;
        end
      end

      // Read hits and zero returns
      cmd_free = command_new && sch_cmd_op == OP_READ;
      r_free   = r_uid >= 0;
      for (int index = 0; index < exact_waits.size(); index++) begin
        exact_wait_t entry;
        bit          done;
        entry = exact_waits[index];
        if ((cmd_backlog && !(entry.zero && zero_under_stall)) || r_backlog) entry.excused = 1'b1;
        if (entry.zero) begin
          done = r_free && r_uid == entry.uid;
          if (r_free && !done && cycle >= entry.start + 7) entry.excused = 1'b1;
        end else begin
          done = cmd_free && sch_cmd_addr == entry.line;
        end
        if (done) begin
          int latency;
          latency = int'(cycle - entry.start) - 1;
          if (entry.zero) r_free = 1'b0;
          else cmd_free = 1'b0;
          if (latency > 6 && !entry.excused) entry.excused = earlier_may_wait(entry);
          if (trace_on) $display("TRACE %0d: bound of line %h, AR at %0d, %0d cycles%s", cycle, entry.line, entry.start, latency,
                                 entry.excused ? ", let off" : "");
          if (entry.excused) begin
            exact_excused++;
          end else begin
            exact_judged++;
            if (latency > exact_worst) exact_worst = latency;
            if (latency > 6) begin
              exact_late++;
              fail($sformatf("%s of line %h (ID %h, AR at %0d) shown after %0d cycles, bound 6",
                             entry.zero ? "zero return" : "read hit READ", entry.line, entry.id, entry.start, latency));
            end
          end
          exact_waits.delete(index);
          index--;
        end else if (cycle > entry.start + 4000) begin
          fail($sformatf("read of line %h (ID %h, AR at %0d) judged for the hit bound never showed its %s",
                         entry.line, entry.id, entry.start, entry.zero ? "beat" : "READ"));
          exact_waits.delete(index);
          index--;
        end else begin
          exact_waits[index] = entry;
        end
      end

      // Read returns
      if (!axi_rready) strict_returns.delete();
      for (int index = 0; index < strict_returns.size(); index++) begin
        strict_return_t entry;
        entry = strict_returns[index];
        if (r_uid >= 0 && r_uid == entry.uid) begin
          int latency;
          latency = int'(cycle - entry.start) - 1;
          strict_judged++;
          if (latency > strict_worst) strict_worst = latency;
          strict_returns.delete(index);
          index--;
        end else begin
          if (cycle > entry.start + 5 && !entry.late) begin
            entry.late = 1'b1;
            strict_late++;
            fail($sformatf("data of line %h taken from sch_rd at %0d not shown on R within 5 cycles", entry.line,
                           entry.start));
          end
          strict_returns[index] = entry;
        end
      end
    endfunction

    // Data for the oldest outstanding read, taken at sch_rd this edge
    function automatic void strict_return_taken(input logic [33:0] address);
      strict_return_t entry;
      read_t          record;
      if (!return_strict_on || !axi_rready || is_check_line(address) || open_reads.num() == 0) return;
      foreach (open_reads[seq]) begin
        record = reads[open_reads[seq]];
        break;
      end
      if (record.kind != KIND_DATA || record.line != address || !surely_data(record)) return;
      if (partial_writes[address] != 0) return;
      entry.uid   = record.uid;
      entry.line  = address;
      entry.start = cycle;
      entry.late  = 1'b0;
      strict_returns.push_back(entry);
    endfunction

    // ==========================================================================
    // Rules on sch_rd_ready
    // ==========================================================================
    bit     ready_rule_on    = 1'b0;
    longint ready_base_data  = 0;
    longint ready_base_beats = 0;
    int     ready_low_seen   = 0;

    function automatic void ready_rule_step();
      longint held;
      if (sch_rd_ready) return;
      ready_low_seen++;
      if (rready_run > 70) fail("sch_rd_ready low although RREADY has been high for 70 cycles");

      // A fill return is never held, not even for one cycle after the line
      // ahead of it was taken.
      if (sch_rd_valid && is_check_line(sch_rd_addr)) fail("sch_rd_ready low while a fill return waits");

      if (ready_rule_on) begin
        // Staging holds 64 lines. Up to five more are on their way to R and
        // the ready register lags one cycle, so 58 held lines is the least
        // at which staging can be full.
        held = (data_returns - ready_base_data) - (data_read_beats - ready_base_beats);
        if (held < 58) fail($sformatf("sch_rd_ready low with %0d data lines held, so staging is not full", held));
      end
    endfunction

    // ==========================================================================
    // Monitor and drivers
    // ==========================================================================
    bit           rst_sampled  = 1'b1;
    longint       reset_fall   = 0;
    longint       reset_rise   = 0;
    bit           keep_reference = 1'b0;
    int           reset_samples  = 0;
    bit           live_before    = 1'b0;
    logic [3:0]   readies_seen   = '0;
    longint       last_request   = 0;
    int           rready_run     = 0;
    bit           cmd_valid_before = 1'b0;
    bit           cmd_taken_before = 1'b0;
    bit           r_valid_before   = 1'b0;
    bit           r_taken_before   = 1'b0;
    bit           b_valid_before   = 1'b0;
    bit           b_taken_before   = 1'b0;
    logic [547:0] cmd_before;
    logic [522:0] r_before;
    logic [9:0]   b_before;

    function automatic void discard_state();
      ar_queue.delete();
      aw_queue.delete();
      w_queue.delete();
      w_beats_queued = 0;
      w_beats_taken  = 0;
      ar_shown  = 1'b0;
      aw_shown  = 1'b0;
      w_shown   = 1'b0;
      ret_shown = 1'b0;
      reads.delete();
      for (int id = 0; id < 256; id++) reads_by_id[id].delete();
      open_reads.delete();
      writes.delete();
      partials_pending = 0;
      burst_open       = 1'b0;
      returns.delete();
      return_credit = -1;
      reads_since_reset = 0;
      write_back_owed.delete();
      hit_waits.delete();
      return_waits.delete();
      exact_waits.delete();
      strict_returns.delete();
      request_notes.delete();
      sure_cached.delete();
      touched.delete();
      dirty.delete();
      set_carve(CARVE_BASE_RESET, CARVE_LIMIT_RESET);
      log_ce_count = 0;
      log_ue_count = 0;
      if (keep_reference) begin
        foreach (pending_writes[line]) begin
          pending_writes[line] = 0;
          partial_writes[line] = 0;
          committed[line]      = versions[line].size() - 1;
          dram_version[line]   = versions[line].size() - 1;
        end
      end else begin
        forget_lines();
        dram.delete();
      end
    endfunction

    function automatic void reset_outputs_check();
      reset_samples++;
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid || sch_cmd_valid || sch_rd_ready) begin
        fail($sformatf("during reset: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d sch_cmd_valid %0d sch_rd_ready %0d",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, sch_cmd_valid, sch_rd_ready));
      end
    endfunction

    function automatic void stability_check();
      if (cmd_valid_before && !cmd_taken_before) begin
        expect_that(sch_cmd_valid && {sch_cmd_op, sch_cmd_addr, sch_cmd_data} == cmd_before,
                    "scheduler command changed or dropped before sch_cmd_ready");
      end
      if (r_valid_before && !r_taken_before) begin
        expect_that(axi_rvalid && {axi_rid, axi_rresp, axi_rlast, axi_rdata} == r_before, "R beat changed or dropped before RREADY");
      end
      if (b_valid_before && !b_taken_before) begin
        expect_that(axi_bvalid && {axi_bid, axi_bresp} == b_before, "B changed or dropped before BREADY");
      end
    endfunction

    // Handshakes of one cycle, printed with +trace
    function automatic void trace_step(input bit ar_taken, input bit aw_taken, input bit b_taken, input bit r_taken,
                                       input bit cmd_taken, input bit ret_taken);
      string text;
      text = "";
      if (ar_taken) text = {text, $sformatf(" AR id %h addr %h len %0d size %0d", axi_arid, axi_araddr, axi_arlen, axi_arsize)};
      if (aw_taken) text = {text, $sformatf(" AW id %h addr %h len %0d size %0d", axi_awid, axi_awaddr, axi_awlen, axi_awsize)};
      if (b_taken) text = {text, $sformatf(" B id %h resp %0d", axi_bid, axi_bresp)};
      if (r_taken) text = {text, $sformatf(" R id %h resp %0d last %0d data %h", axi_rid, axi_rresp, axi_rlast, axi_rdata[31:0])};
      if (cmd_taken) text = {text, $sformatf(" CMD op %0d addr %h data %h", sch_cmd_op, sch_cmd_addr, sch_cmd_data[31:0])};
      if (ret_taken) text = {text, $sformatf(" RET addr %h data %h", sch_rd_addr, sch_rd_data[31:0])};
      if (err_ce || err_ue) text = {text, $sformatf(" ERR ce %0d ue %0d", err_ce, err_ue)};
      if (text != "") $display("TRACE %0d:%s", cycle, text);
    endfunction

    function automatic void monitor_step();
      bit live;
      bit window;
      bit blind;
      bit command_new;
      bit r_new;
      bit b_new;
      bit ar_taken;
      bit aw_taken;
      bit w_taken;
      bit b_taken;
      bit r_taken;
      bit cmd_taken;
      bit ret_taken;

      // Reset phases, counted in edges at which rst_n was sampled
      cycle++;
      if (!rst_n && rst_sampled) begin
        reset_fall = cycle;
        discard_state();
      end
      if (rst_n && !rst_sampled) begin
        reset_rise = cycle;
        readies_seen = '0;
      end
      rst_sampled = rst_n;
      blind  = !rst_n && cycle < reset_fall + 3;
      window = (!rst_n && cycle >= reset_fall + 3) || (rst_n && cycle <= reset_rise + 2);
      live   = rst_n && cycle > reset_rise + 2;

      ar_taken  = axi_arvalid && axi_arready;
      aw_taken  = axi_awvalid && axi_awready;
      w_taken   = axi_wvalid && axi_wready;
      b_taken   = axi_bvalid && axi_bready;
      r_taken   = axi_rvalid && axi_rready;
      cmd_taken = sch_cmd_valid && sch_cmd_ready;
      ret_taken = sch_rd_valid && sch_rd_ready;

      if (window) reset_outputs_check();
      if (live && cycle <= reset_rise + 8) begin
        readies_seen |= {axi_awready, axi_wready, axi_arready, sch_rd_ready};
        if (cycle == reset_rise + 8) begin
          expect_that(readies_seen == 4'b1111,
                      $sformatf("awready, wready, arready, sch_rd_ready not all high by the eighth edge after reset (%b)",
                                readies_seen));
        end
      end

      if (live && trace_on) trace_step(ar_taken, aw_taken, b_taken, r_taken, cmd_taken, ret_taken);

      if (live) begin
        command_new = sch_cmd_valid && (!cmd_valid_before || cmd_taken_before || !live_before);
        r_new       = axi_rvalid && (!r_valid_before || r_taken_before || !live_before);
        b_new       = axi_bvalid && (!b_valid_before || b_taken_before || !live_before);
        rready_run  = axi_rready ? rready_run + 1 : 0;
        if (live_before) stability_check();

        // Error events count before the beats that they precede
        if (err_ce) begin
          ce_seen++;
          log_ce_count++;
          if (!errors_allowed) fail("err_ce pulse with no error injected");
        end
        if (err_ue) begin
          ue_seen++;
          log_ue_count++;
          if (!errors_allowed) fail("err_ue pulse with no error injected");
        end

        // A B shown now was loaded before this edge, so its W beats and its
        // command must have been taken at earlier edges.
        if (b_new) b_shown();

        if (aw_taken) begin
          accept_write(aw_queue.pop_front());
          aw_shown = 1'b0;
        end
        if (w_taken) begin
          w_beats_taken++;
          void'(w_queue.pop_front());
          w_shown = 1'b0;
        end
        if (cmd_taken) command_accepted();
        if (ret_taken && ret_shown) begin
          return_t entry;
          entry = returns.pop_front();
          ret_shown = 1'b0;
          if (!is_check_line(entry.addr)) data_returns++;
          strict_return_taken(entry.addr);
          if (return_bound_on && rready_run > 80 && return_predictable(entry.addr)) begin
            return_wait_t wait_entry;
            wait_entry.data  = entry.data;
            wait_entry.start = cycle;
            return_waits.push_back(wait_entry);
          end
        end
        bounds_step(command_new, r_new);
        exact_step(command_new, r_new, b_new);
        if (burst_open && !(axi_rvalid && axi_rid == burst_id)) begin
          fail($sformatf("beats of a read with ID %h not sent back to back", burst_id));
          burst_open = 1'b0;
        end
        if (r_taken) begin
          take_r_beat();
          last_progress = cycle;
        end
        if (ar_taken) begin
          accept_read(ar_queue.pop_front());
          ar_shown = 1'b0;
        end
        if (b_taken) begin
          take_b();
          last_progress = cycle;
        end
        if (ar_taken || aw_taken) last_request = cycle;
        ready_rule_step();
        if (reads.num() == 0 && writes.size() == 0) last_progress = cycle;
      end else if (window && (ar_taken || aw_taken || w_taken || b_taken || r_taken || cmd_taken || ret_taken)) begin
        fail("a port completed a transfer during reset");
      end

      live_before      = live;
      cmd_valid_before = sch_cmd_valid;
      cmd_taken_before = cmd_taken;
      cmd_before       = {sch_cmd_op, sch_cmd_addr, sch_cmd_data};
      r_valid_before   = axi_rvalid;
      r_taken_before   = r_taken;
      r_before         = {axi_rid, axi_rresp, axi_rlast, axi_rdata};
      b_valid_before   = axi_bvalid;
      b_taken_before   = b_taken;
      b_before         = {axi_bid, axi_bresp};

      drive(blind);
    endfunction

    // Inputs for the next cycle are chosen at the rising edge and applied at
    // the falling edge. Driving them at the rising edge would race the flops
    // behind the clock gates, which see the edge one delta cycle later.
    drive_t next_drive     = '0;
    bit     reset_asserted = 1'b1;

    function automatic void drive(input bit blind);
      // AR channel
      if (!ar_shown && ar_queue.size() != 0 && !blind && !policy_chance(ar_gap_percent)) ar_shown = 1'b1;
      next_drive.arvalid = ar_shown;
      if (ar_shown) begin
        next_drive.arid   = ar_queue[0].id;
        next_drive.araddr = ar_queue[0].addr;
        next_drive.arlen  = ar_queue[0].len;
        next_drive.arsize = ar_queue[0].size;
      end

      // AW and W channels
      if (!aw_shown && aw_queue.size() != 0 && !blind && !policy_chance(aw_gap_percent)) aw_shown = 1'b1;
      next_drive.awvalid = aw_shown;
      if (aw_shown) begin
        next_drive.awid   = aw_queue[0].id;
        next_drive.awaddr = aw_queue[0].addr;
        next_drive.awlen  = aw_queue[0].len;
        next_drive.awsize = aw_queue[0].size;
      end
      if (!w_shown && w_queue.size() != 0 && !blind && !policy_chance(w_gap_percent)) w_shown = 1'b1;
      next_drive.wvalid = w_shown;
      if (w_shown) begin
        next_drive.wdata = w_queue[0].data;
        next_drive.wstrb = w_queue[0].strb;
        next_drive.wlast = w_queue[0].last;
      end

      // R and B readiness
      next_drive.rready = cycle + 1 >= r_hold_until && !policy_chance(r_stall_percent);
      next_drive.bready = cycle + 1 >= b_hold_until && !policy_chance(b_stall_percent);

      // Scheduler command readiness and read returns
      next_drive.cmd_ready = cycle + 1 >= cmd_hold_until && !policy_chance(cmd_stall_percent);
      if (dummy_return && !rst_n && !blind) begin
        next_drive.rd_valid = 1'b1;
        next_drive.rd_data  = {16{32'hDEAD_BEEF}};
        next_drive.rd_addr  = 34'h0_0000_0040;
      end else begin
        if (!ret_shown && returns.size() != 0 && returns[0].due <= cycle + 1 && !blind && return_credit != 0
            && !policy_chance(return_gap_percent)) begin
          ret_shown = 1'b1;
          if (return_credit > 0) return_credit--;
        end
        next_drive.rd_valid = ret_shown;
        if (ret_shown) begin
          next_drive.rd_data = returns[0].data;
          next_drive.rd_addr = returns[0].addr;
        end
      end
    endfunction


    // ==========================================================================
    // Common steps
    // ==========================================================================
    task automatic tick(input int count);
      repeat (count) @(negedge clk);
    endtask

    function automatic bit idle_now();
      return ar_queue.size() == 0 && aw_queue.size() == 0 && w_queue.size() == 0 && reads.num() == 0
             && writes.size() == 0 && returns.size() == 0 && !sch_cmd_valid && !axi_rvalid && !axi_bvalid;
    endfunction

    // A flush or init runs on after its B, so idle also waits for a register
    // read, which is held until the operation is done.
    task automatic wait_idle(input string what);
      int           quiet;
      longint       start;
      logic [511:0] value;
      quiet = 0;
      start = cycle;
      while (quiet < 24) begin
        tick(1);
        quiet = idle_now() ? quiet + 1 : 0;
        if (cycle - start > 60000) begin
          fail($sformatf("%s: traffic did not drain (reads %0d, writes %0d, returns %0d)", what, reads.num(),
                         writes.size(), returns.size()));
          finish_run();
        end
      end
      if (maintenance_sent) begin
        maintenance_sent = 1'b0;
        read_registers(value);
        expect_that(value[32*REG_STATUS +: 2] == 2'b00, $sformatf("%s: STATUS busy after a held register read", what));
      end
    endtask

    task automatic wait_read(input int uid);
      longint start;
      start = cycle;
      while (!read_done.exists(uid)) begin
        tick(1);
        if (cycle - start > 60000) begin
          fail("a read did not complete");
          finish_run();
        end
      end
    endtask

    task automatic wait_write(input int uid);
      longint start;
      start = cycle;
      while (!write_done.exists(uid)) begin
        tick(1);
        if (cycle - start > 60000) begin
          fail("a write did not complete");
          finish_run();
        end
      end
    endtask

    task automatic read_registers(output logic [511:0] value);
      int uid;
      uid = issue_read(8'hC1, CONFIG_BASE, 8'd0, 3'd6, 1'b1);
      wait_read(uid);
      value = read_data[uid];
    endtask

    function automatic logic [33:0] register_line(input logic [511:0] value, input int word);
      return {value[32*(word+1) +: 2], value[32*word +: 32]};
    endfunction

    task automatic flush_cache(input string what);
      int uid;
      logic [511:0] value;
      uid = send_packet(PKT_FLUSH, 0, 0, 0, 0, OKAY);
      wait_write(uid);
      read_registers(value);
      maintenance_sent = 1'b0;
      expect_that(value[32*REG_STATUS +: 3] == 3'b100,
                  $sformatf("%s: STATUS after flush is %b, expected idle and cache empty", what, value[32*REG_STATUS +: 3]));
      touched.delete();
      dirty.delete();
      wait_idle(what);
    endtask

    function automatic void preload_line(input logic [33:0] line, input logic [511:0] data, input bit zero);
      version_t state;
      if (touched.exists(check_line_of(line))) begin
        fail($sformatf("preload of line %h under a check line that the cache may hold", line));
      end
      state = '0;
      if (zero) begin
        dram[line] = random_line();
        dram_set_field(line, ZERO_FIELD);
      end else begin
        dram[line] = data;
        dram_set_field(line, data_field(data));
        state.data = data;
      end
      versions[line].delete();
      line_open(line);
      versions[line][0] = state;
      last_data_op.delete(line);
    endfunction

    // Flip stored data bits of a quiet line: one bit is corrected, two in one
    // half are not.
    function automatic void flip_data(input logic [33:0] line, input int first, input int second);
      version_t state;
      logic [511:0] stored;
      stored = dram_read(line);
      stored[first] = ~stored[first];
      if (second >= 0) stored[second] = ~stored[second];
      dram[line] = stored;
      state = newest(line);
      if (second < 0) state.ce = 1'b1;
      else begin
        state.ue   = 1'b1;
        state.data = stored;
      end
      versions[line][versions[line].size() - 1] = state;
      injected[line] = 1'b1;
    endfunction

    // Flip bits of a stored field. The check line must not be cached.
    function automatic void flip_field(input logic [33:0] line, input int first, input int second);
      version_t state;
      logic [31:0] field;
      if (touched.exists(check_line_of(line))) fail($sformatf("field of line %h flipped while it may be cached", line));
      field = dram_field(line);
      field[first] = ~field[first];
      if (second >= 0) field[second] = ~field[second];
      dram_set_field(line, field);
      state = newest(line);
      if (first < 20 && second < 0) state.ce = 1'b1;
      if (first < 20 && second >= 0 && second < 20) begin
        state.ue   = 1'b1;
        state.data = dram_read(line);
      end
      versions[line][versions[line].size() - 1] = state;
      injected[line] = 1'b1;
    endfunction

    function automatic void expect_events(input string what);
      report($sformatf("%s: %0d CE events, %0d expected", what, ce_seen, ce_expected), ce_seen == ce_expected);
      report($sformatf("%s: %0d UE events, %0d expected", what, ue_seen, ue_expected), ue_seen == ue_expected);
    endfunction

    task automatic sweep(input string what, input int limit);
      int count;
      count = 0;
      foreach (versions[line]) begin
        if (count >= limit) break;
        if (!is_data_line(line)) continue;
        while (ar_queue.size() > 4) tick(1);
        void'(issue_read(8'(count % 8), {line, 6'd0}, 8'd0, 3'd6, 1'b0));
        count++;
      end
      wait_idle(what);
      $display("NOTE  %s: %0d lines read back", what, count);
    endtask

    function automatic void all_ready();
      cmd_stall_percent  = 0;
      return_gap_percent = 0;
      ar_gap_percent     = 0;
      aw_gap_percent     = 0;
      w_gap_percent      = 0;
      r_stall_percent    = 0;
      b_stall_percent    = 0;
      r_hold_until       = 0;
      b_hold_until       = 0;
      cmd_hold_until     = 0;
    endfunction

    // ==========================================================================
    // Reset
    // ==========================================================================
    // Requests queued by first_access are shown during reset and must only be
    // taken after it, so they are the accesses of the first cycle after reset.
    int first_read_uid;
    int first_write_uid;
    int first_register_uid;

    task automatic pulse_reset(input int low_cycles, input bit keep, input bit first_access,
                               input logic [33:0] read_target, input logic [33:0] write_target);
      keep_reference = keep;
      tick(1);
      reset_asserted = 1'b1;
      tick(5);
      if (first_access) begin
        first_read_uid     = read_line(8'h11, read_target);
        first_write_uid    = write_line(8'h12, write_target, '1, random_line());
        first_register_uid = issue_read(8'h13, CONFIG_BASE, 8'd0, 3'd6, 1'b1);
      end
      dummy_return = 1'b1;
      tick(low_cycles - 5);
      dummy_return = 1'b0;
      reset_asserted = 1'b0;
      tick(1);
    endtask

    // ==========================================================================
    // Run end
    // ==========================================================================
    function automatic void finish_run();
      int stale;
      stale = 0;
      foreach (deferred_field[line]) begin
        stale++;
        if (stale <= 8) fail($sformatf("check line written back with field %h for line %h, which disagrees with its data",
                                       deferred_field[line], line));
      end
      report("written-back fields agree with stored data", stale == 0);
      report("no request left without its response", reads.num() == 0 && writes.size() == 0);
      $display("NOTE  reset samples judged %0d, hit bounds judged %0d (worst %0d), return bounds judged %0d (worst %0d)",
               reset_samples, hit_judged, hit_worst, return_judged, return_worst);
      $display("NOTE  exact hit bound judged %0d (worst %0d, late %0d, let off %0d), exact return bound judged %0d (worst %0d, late %0d)",
               exact_judged, exact_worst, exact_late, exact_excused, strict_judged, strict_worst, strict_late);
      $display("NOTE  %0d checks, %0d errors, %0d cycles", checks, errors, cycle);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $finish;
    endfunction

    task automatic watch();
      forever begin
        tick(1);
        if (cycle > watchdog) begin
          fail($sformatf("watchdog: run passed %0d cycles", watchdog));
          finish_run();
        end
        if (cycle - last_progress > 5000) begin
          fail($sformatf("no R or B for 5000 cycles with %0d reads and %0d writes outstanding", reads.num(), writes.size()));
          finish_run();
        end
      end
    endtask

    // ==========================================================================
    // Test building blocks
    // ==========================================================================
    int          step_errors = 0;
    logic [33:0] line_list [$];

    function automatic string resp_name(input logic [1:0] resp);
      case (resp)
        OKAY:    return "OKAY";
        SLVERR:  return "SLVERR";
        DECERR:  return "DECERR";
        default: return "EXOKAY";
      endcase
    endfunction

    function automatic void step_begin();
      step_errors = errors;
    endfunction

    function automatic void step_end(input string what);
      $display("CHECK %-58s %s", what, errors == step_errors ? "ok" : "FAILED");
    endfunction

    function automatic void preload_range(input logic [33:0] first, input int count, input int zero_percent);
      for (int index = 0; index < count; index++) preload_line(first + 34'(index), random_line(), chance(zero_percent));
    endfunction

    // One read under each of count check lines from first
    task automatic warm_range(input logic [33:0] first, input int count);
      for (int check = 0; check < count; check++) begin
        while (ar_queue.size() > 4) tick(1);
        void'(issue_read(8'(check % 16), {first + 34'(16 * check) + 34'(below(16)), 6'd0}, 8'd0, 3'd6, 1'b0));
      end
      wait_idle("warm-up");
    endtask

    function automatic void shuffle_lines();
      for (int index = line_list.size() - 1; index > 0; index--) begin
        int          other;
        logic [33:0] held;
        other = below(index + 1);
        held  = line_list[index];
        line_list[index] = line_list[other];
        line_list[other] = held;
      end
    endfunction

    task automatic wait_cycle(input longint target);
      while (cycle < target) tick(1);
    endtask

    task automatic wait_command_read(input logic [33:0] address, input int count_before, output longint seen);
      longint start;
      start = cycle;
      while (reads_of(address) <= count_before) begin
        tick(1);
        if (cycle - start > 5000) begin
          fail($sformatf("no READ of %h", address));
          finish_run();
        end
      end
      seen = cycle;
    endtask

    task automatic check_log(input string what, input int ce_count, input int ue_count, input logic [33:0] ce_line,
                             input logic [33:0] ue_line);
      logic [511:0] value;
      read_registers(value);
      report($sformatf("%s: CE_COUNT %0d, UE_COUNT %0d", what, value[32*REG_CE_COUNT +: 32], value[32*REG_UE_COUNT +: 32]),
             value[32*REG_CE_COUNT +: 32] == 32'(ce_count) && value[32*REG_UE_COUNT +: 32] == 32'(ue_count));
      report($sformatf("%s: CE_LINE %h, UE_LINE %h", what, register_line(value, REG_CE_LINE),
                       register_line(value, REG_UE_LINE)),
             register_line(value, REG_CE_LINE) == ce_line && register_line(value, REG_UE_LINE) == ue_line);
    endtask

    // Updates to the four lines of one bank row at L1 distances 1 to 4, with
    // fillers in the other banks and reads of the row in between
    task automatic row_pattern(input logic [33:0] first, input int rounds, input int zero_percent);
      for (int round = 0; round < rounds; round++) begin
        for (int distance = 1; distance <= 4; distance++) begin
          logic [33:0] row_line;
          logic [63:0] strb;
          row_line = first + 34'(4 * below(4));
          strb = chance(70) ? '1 : random_partial_strobes();
          void'(write_line(8'(round % 4), row_line, strb, chance(zero_percent) ? '0 : random_line()));
          for (int filler = 1; filler < distance; filler++) begin
            void'(write_line(8'(round % 4), first + 34'(4 * below(4) + 1 + below(3)), '1,
                             chance(zero_percent) ? '0 : random_line()));
          end
          row_line = first + 34'(4 * below(4));
          strb = chance(70) ? '1 : random_partial_strobes();
          void'(write_line(8'(round % 4), row_line, strb, chance(zero_percent) ? '0 : random_line()));
          for (int count = below(4); count > 0; count--) begin
            void'(read_line(8'(4 + below(4)), first + 34'(4 * below(4))));
          end
          tick(below(4));
        end
        if (round % 4 == 3) wait_idle("row updates");
      end
      wait_idle("row updates");
    endtask

    // Partial writes to the lines of line_list for a 2,000-cycle window
    task automatic partial_rate(input string what, output real rate);
      longint window_start;
      longint window_end;
      longint acks_before;
      longint acks_after;
      int     next;
      next         = 0;
      acks_before  = 0;
      window_start = cycle + 400;
      window_end   = window_start + 2000;
      while (cycle < window_end) begin
        tick(1);
        if (cycle == window_start) acks_before = data_write_acks;
        if (aw_queue.size() < 2 && next < line_list.size()) begin
          void'(write_line(8'(below(16)), line_list[next], random_partial_strobes(), random_line()));
          next++;
        end
      end
      acks_after = data_write_acks;
      wait_idle(what);
      rate = real'(acks_after - acks_before) * 1000.0 / 2000.0;
      $display("NOTE  %s: %0d partial writes completed in a 2000-cycle window, %0d offered", what,
               acks_after - acks_before, next);
      report($sformatf("%s: writes were offered through the whole window", what), next < line_list.size());
    endtask

    // Full writes of random data to random lines under count cached check
    // lines from first, one offered a cycle. With repeat_percent, a write
    // takes the line of the write before it.
    task automatic cached_write_rate(input string what, input logic [33:0] first, input int count,
                                     input int repeat_percent, output real rate);
      logic [33:0] line;
      longint      window_start;
      longint      window_end;
      longint      acks_before;
      longint      acks_after;
      int          offered;
      int          repeated;
      offered      = 0;
      repeated     = 0;
      acks_before  = 0;
      line         = first;
      window_start = cycle + 300;
      window_end   = window_start + 3000;
      while (cycle < window_end) begin
        tick(1);
        if (cycle == window_start) acks_before = data_write_acks;
        if (aw_queue.size() < 2) begin
          if (offered > 0 && chance(repeat_percent)) begin
            repeated++;
          end else begin
            line = first + 34'(below(16 * count));
          end
          void'(write_line(8'(below(16)), line, '1, random_line()));
          offered++;
        end
      end
      acks_after = data_write_acks;
      wait_idle(what);
      rate = real'(acks_after - acks_before) * 1000.0 / 3000.0;
      $display("NOTE  %s: %0d full writes completed in a 3000-cycle window, %0d offered, %0d of them rewrites",
               what, acks_after - acks_before, offered, repeated);
    endtask

    // ==========================================================================
    // Test: workload
    // ==========================================================================
    task automatic test_workload();
      longint  window_start;
      longint  window_end;
      longint  reads_before;
      longint  acks_before;
      longint  reads_after;
      longint  acks_after;
      realtime start_ns;
      realtime end_ns;
      int      offered;
      int      held_back;
      real     rate;
      real     write_rate;
      real     rewrite_rate;

      $display("NOTE  workload: 4096 preloaded lines under a warm check cache, reads and full writes, one request a cycle");
      preload_range(34'h0, 4096, 0);
      warm_range(34'h0, 256);

      step_begin();
      hit_bound_on    = 1'b1;
      return_bound_on = 1'b1;
      offered         = 0;
      held_back       = 0;
      reads_before    = 0;
      acks_before     = 0;
      start_ns        = 0;
      window_start    = cycle + 500;
      window_end      = window_start + 2500;
      while (cycle < window_end) begin
        tick(1);
        if (cycle == window_start) begin
          reads_before = data_read_beats;
          acks_before  = data_write_acks;
          start_ns     = $realtime;
        end
        if (chance(50)) begin
          if (ar_queue.size() < 2) begin
            void'(issue_read(8'(below(16)), {34'(below(4096)), 6'd0}, 8'd0, 3'd6, 1'b0));
            offered++;
          end else begin
            held_back++;
          end
        end else begin
          if (aw_queue.size() < 2) begin
            void'(write_line(8'(below(16)), 34'(below(4096)), '1, random_line()));
            offered++;
          end else begin
            held_back++;
          end
        end
      end
      reads_after = data_read_beats;
      acks_after  = data_write_acks;
      end_ns      = $realtime;
      wait_idle("workload");
      rate = real'((reads_after - reads_before) + (acks_after - acks_before)) * 1000.0 / 2500.0;
      $display("NOTE  workload: %0d reads and %0d writes completed in 2500 cycles; %0d requests offered, %0d held back",
               reads_after - reads_before, acks_after - acks_before, offered, held_back);
      step_end("workload: every response matched the reference");
      report($sformatf("workload: return bound judged on %0d returns (worst %0d)", return_judged, return_worst),
             return_judged > 500);

      // Reads one at a time, for the hit bound
      step_begin();
      for (int index = 0; index < 150; index++) begin
        void'(issue_read(8'(below(16)), {34'(below(4096)), 6'd0}, 8'd0, 3'd6, 1'b0));
        tick(10);
      end
      wait_idle("single reads");
      hit_bound_on    = 1'b0;
      return_bound_on = 1'b0;
      report($sformatf("workload: read hit bound judged on %0d single reads (worst %0d)", hit_judged, hit_worst),
             hit_judged >= 140);
      step_end("workload: single reads");

      step_begin();
      sweep("workload read-back", 1024);
      step_end("workload: lines read back after the run");

      // Full writes on a cache that holds all 512 check lines of the range
      step_begin();
      preload_range(34'h10_0000, 8192, 0);
      warm_range(34'h10_0000, 512);
      warm_range(34'h10_0000, 512);
      cached_write_rate("cached writes", 34'h10_0000, 512, 0, write_rate);
      cached_write_rate("cached rewrites", 34'h10_0000, 512, 50, rewrite_rate);
      for (int index = 0; index < 64; index++) void'(read_newest(8'h7D, 34'h10_0000 + 34'(below(8192))));
      wait_idle("cached write read-back");
      step_end("cached writes: data and responses");
      report($sformatf("cached writes: %0.1f lines per kcycle, at least 1000", write_rate), write_rate >= 1000.0);
      report($sformatf("cached rewrites: %0.1f lines per kcycle, at least 1000", rewrite_rate), rewrite_rate >= 1000.0);

      $display("FIGURE workload_start_ns %0.1f", start_ns);
      $display("FIGURE workload_end_ns %0.1f", end_ns);
      $display("FIGURE lines_per_kcycle %0.1f", rate);
      $display("FIGURE cached_writes_per_kcycle %0.1f", write_rate);
      $display("FIGURE cached_rewrites_per_kcycle %0.1f", rewrite_rate);
    endtask

    // ==========================================================================
    // Test: partial writes
    // ==========================================================================
    // Both ways of every set hold a dirty check line, lines under first from
    // 16 apart, so that every later miss evicts a dirty victim
    task automatic dirty_cache(input logic [33:0] first);
      for (int check = 0; check < 512; check++) preload_line(first + 34'(16 * check), random_line(), 1'b0);
      for (int check = 0; check < 512; check++) begin
        while (ar_queue.size() > 4) tick(1);
        void'(read_line(8'(check % 16), first + 34'(16 * check)));
      end
      wait_idle("dirty cache warm-up");
      for (int check = 0; check < 512; check++) begin
        while (aw_queue.size() > 4) tick(1);
        void'(write_line(8'(check % 16), first + 34'(16 * check), '1, random_line()));
      end
      wait_idle("dirty cache");
    endtask

    // One partial write more than the tracker holds, to cached non-zero lines
    // from first, while every scheduler return is held. An RMW is marked done
    // only after its WRITE, which needs its old data, so exactly
    // TRACKER_ENTRIES of them pass L1 and send their READ.
    task automatic tracker_capacity(input logic [33:0] first);
      logic [33:0] beyond;
      int          from;
      int          held_reads;
      int          others;

      beyond = first + 34'(TRACKER_ENTRIES);
      for (int index = 0; index <= TRACKER_ENTRIES; index++) preload_line(first + 34'(index), random_line(), 1'b0);
      warm_range(first, TRACKER_ENTRIES / 16 + 1);
      all_ready();

      // Writes with returns held
      from          = command_log.size();
      return_credit = 0;
      for (int index = 0; index <= TRACKER_ENTRIES; index++) begin
        void'(write_line(8'(index % 8), first + 34'(index), random_partial_strobes(), random_line()));
      end
      tick(200);

      // Commands shown meanwhile
      held_reads = 0;
      others     = 0;
      for (int index = from; index < command_log.size(); index++) begin
        if (command_log[index].op == OP_READ && command_log[index].addr >= first && command_log[index].addr < beyond) begin
          held_reads++;
        end else begin
          others++;
        end
      end
      report($sformatf("tracker capacity: %0d RMW READs with old data held, %0d expected", held_reads, TRACKER_ENTRIES),
             held_reads == TRACKER_ENTRIES);
      report($sformatf("tracker capacity: no other command before the returns (%0d shown)", others), others == 0);

      // Returns released
      return_credit = -1;
      wait_idle("tracker capacity");
      for (int index = 0; index <= TRACKER_ENTRIES; index++) void'(read_newest(8'h14, first + 34'(index)));
      wait_idle("tracker capacity read-back");
    endtask

    task automatic test_partial();
      real    warm_rate;
      real    cold_rate;
      real    dirty_rate;

      // Warm check cache
      preload_range(34'h0, 4096, 0);
      warm_range(34'h0, 256);
      step_begin();
      line_list.delete();
      for (int index = 0; index < 4096; index++) line_list.push_back(34'(index));
      shuffle_lines();
      partial_rate("partial writes, warm", warm_rate);
      step_end("partial writes, warm: merged data and responses");

      // Cold check cache: every write under its own uncached check line
      step_begin();
      line_list.delete();
      for (int index = 0; index < 2600; index++) begin
        line_list.push_back(34'h1_0000 + 34'(16 * index) + 34'(below(16)));
        preload_line(line_list[index], random_line(), 1'b0);
      end
      partial_rate("partial writes, cold", cold_rate);
      step_end("partial writes, cold: merged data and responses");

      $display("FIGURE partial_writes_warm_per_kcycle %0.1f", warm_rate);
      $display("FIGURE partial_writes_cold_per_kcycle %0.1f", cold_rate);
      $display("FIGURE partial_writes_per_kcycle %0.1f", warm_rate < cold_rate ? warm_rate : cold_rate);

      // Flood: three times the largest tracker, with reads between
      step_begin();
      line_list.delete();
      for (int index = 0; index < 4096; index++) line_list.push_back(34'(index));
      shuffle_lines();
      for (int index = 0; index < 150; index++) begin
        void'(write_line(8'(index % 8), line_list[index], random_partial_strobes(), random_line()));
        if (index % 3 == 0) void'(issue_read(8'(8 + index % 8), {line_list[index + 200], 6'd0}, 8'd0, 3'd6, 1'b0));
      end
      wait_idle("partial-write flood");
      for (int index = 0; index < 150; index++) void'(read_line(8'(index % 8), line_list[index]));
      wait_idle("partial-write flood read-back");
      step_end("partial-write flood: 150 writes, every B and merged line");

      // Commands held while partial writes to one line merge and fill the
      // tracker, with a full write of the next line third in AW order
      step_begin();
      void'(read_line(8'h10, 34'h0F00));
      wait_idle("merge flood warm-up");
      cmd_hold_until = cycle + 120;
      for (int index = 0; index < TRACKER_ENTRIES + 4; index++) begin
        if (index == 2) void'(write_line(8'h11, 34'h0F01, '1, random_line()));
        else void'(write_line(8'h12, 34'h0F00, random_partial_strobes(), random_line()));
      end
      wait_idle("merge flood");
      void'(read_newest(8'h13, 34'h0F00));
      void'(read_newest(8'h13, 34'h0F01));
      wait_idle("merge flood read-back");
      step_end("merge flood under held commands: every B and the merged line");

      // Tracker capacity with old data held
      step_begin();
      tracker_capacity(34'h7_0000);
      step_end("tracker capacity: one RMW per entry while old data is held");

      // Misses on a warm cache whose every check line is dirty, so that each
      // write evicts a dirty victim
      step_begin();
      flush_cache("flush before the dirty cache");
      dirty_cache(34'h5_0000);
      line_list.delete();
      for (int index = 0; index < 1200; index++) begin
        line_list.push_back(34'h6_0000 + 34'(16 * index) + 34'(below(16)));
        preload_line(line_list[index], random_line(), 1'b0);
      end
      partial_rate("partial writes that miss, dirty cache", dirty_rate);
      flush_cache("flush after the dirty cache");
      step_end("partial writes that miss on a dirty cache: merged data and responses");
      report($sformatf("partial writes that miss on a dirty cache: %0.1f per kcycle, at least 200", dirty_rate),
             dirty_rate >= 200.0);
      $display("FIGURE partial_writes_dirty_miss_per_kcycle %0.1f", dirty_rate);
    endtask

    // ==========================================================================
    // Test: cold stream and other miss traffic
    // ==========================================================================
    // Requests to one bank every cycle while row updates drain, fills install
    // and dirty victims are written back. Tags 0 and 1 of eight sets are cached
    // and dirty. Reads go to the first read_tags of tags 0 to 3 and writes to
    // the first write_tags, none when write_tags is 0.
    task automatic bank_load(input int bank, input int read_tags, input int write_tags);
      logic [33:0] first;
      logic [33:0] line;
      first = 34'h9_C000 + 34'(bank) * 34'h4000;
      for (int tag = 0; tag < 4; tag++) begin
        for (int set = 0; set < 8; set++) begin
          for (int row = 0; row < 4; row++) begin
            preload_line(first + 34'(tag) * 34'h1000 + 34'(16 * set + 4 * row + bank), random_line(), chance(20));
          end
        end
      end
      for (int tag = 0; tag < 2; tag++) begin
        for (int set = 0; set < 8; set++) void'(read_line(8'h74, first + 34'(tag) * 34'h1000 + 34'(16 * set + bank)));
      end
      wait_idle("bank load warm-up");
      for (int tag = 0; tag < 2; tag++) begin
        for (int set = 0; set < 8; set++) void'(write_line(8'h75, first + 34'(tag) * 34'h1000 + 34'(16 * set + 4 + bank), '1,
                                                          random_line()));
      end
      wait_idle("bank load dirty lines");

      for (int index = 0; index < 200; index++) begin
        while (ar_queue.size() > 1 || aw_queue.size() > 1) tick(1);
        if (write_tags == 0 || chance(50)) begin
          line = first + 34'(below(read_tags)) * 34'h1000 + 34'(16 * below(8) + 4 * below(4) + bank);
          void'(read_line(8'(below(8)), line));
        end else begin
          line = first + 34'(below(write_tags)) * 34'h1000 + 34'(16 * below(8) + 4 * below(4) + bank);
          if (chance(80)) void'(write_line(8'(below(8)), line, '1, chance(20) ? '0 : random_line()));
          else void'(write_line(8'(below(8)), line, random_partial_strobes(), random_line()));
        end
      end
      wait_idle("bank load");

      for (int pass = 0; pass < 2; pass++) begin
        for (int tag = 0; tag < (read_tags > 2 ? read_tags : 2); tag++) begin
          for (int set = 0; set < 8; set++) begin
            for (int row = 0; row < 4; row++) begin
              while (ar_queue.size() > 4) tick(1);
              void'(read_newest(8'h76, first + 34'(tag) * 34'h1000 + 34'(16 * set + 4 * row + bank)));
            end
          end
        end
        wait_idle("bank load read-back");
        if (pass == 0) flush_cache("bank load flush");
      end
    endtask

    // A burst of row updates to one bank after an idle gap fills its write
    // buffer with more rows still on their way from L4, so the buffer must
    // drain ahead of the install of a fill. The burst starts at offsets
    // before the return of a fill READ for a line of the next bank.
    task automatic install_under_burst(input int bank);
      logic [33:0] first;
      logic [33:0] miss_line;
      longint      seen;
      int          count_before;
      first = 34'hA_C000 + 34'(bank) * 34'h4000;
      for (int tag = 0; tag < 2; tag++) begin
        for (int set = 0; set < 8; set++) begin
          for (int row = 0; row < 4; row++) begin
            preload_line(first + 34'(tag) * 34'h1000 + 34'(16 * set + 4 * row + bank), random_line(), 1'b0);
          end
          void'(read_line(8'h78, first + 34'(tag) * 34'h1000 + 34'(16 * set + bank)));
        end
      end
      wait_idle("install under burst warm-up");
      for (int offset = -16; offset <= -2; offset++) begin
        miss_line = first + 34'(16 * (32 + offset)) + 34'((bank + 1) % 4);
        preload_line(miss_line, random_line(), 1'b0);
        count_before = reads_of(check_line_of(miss_line));
        void'(read_line(8'h79, miss_line));
        wait_command_read(check_line_of(miss_line), count_before, seen);
        wait_cycle(seen + round_trip + offset);
        line_list.delete();
        for (int index = 0; index < 12; index++) begin
          line_list.push_back(first + 34'(index % 2) * 34'h1000 + 34'(16 * ((index / 2 + offset + 16) % 8) + 4 * below(4) + bank));
          void'(write_line(8'h7A, line_list[index], '1, random_line()));
        end
        wait_idle("install under burst");
        foreach (line_list[index]) void'(read_newest(8'h7B, line_list[index]));
        wait_idle("install under burst read-back");
      end
    endtask

    // Full writes to three check lines of one set, so that nearly every write
    // misses and evicts a dirty check line
    task automatic set_thrash();
      logic [33:0] lines [3];
      lines = '{34'hB_0000, 34'hB_1000, 34'hB_2000};
      foreach (lines[index]) preload_line(lines[index], random_line(), 1'b0);
      for (int index = 0; index < 160; index++) begin
        while (aw_queue.size() > 1) tick(1);
        void'(write_line(8'(below(8)), lines[below(3)], '1, chance(20) ? '0 : random_line()));
      end
      wait_idle("set thrash");
      foreach (lines[index]) void'(read_newest(8'h77, lines[index]));
      wait_idle("set thrash read-back");
    endtask

    // Check lines of sets 0 to 127 under hit_base are cached and stay so, and
    // both ways of sets 128 to 255 hold dirty check lines under miss_base
    // (tags 0 and 1, tag 0 the older).
    task automatic hit_stream_setup(input logic [33:0] hit_base, input logic [33:0] miss_base);
      for (int set = 0; set < 128; set++) begin
        for (int slot = 0; slot < 16; slot++) preload_line(hit_base + 34'(16 * set + slot), random_line(), 1'b0);
      end
      for (int tag = 0; tag < 2; tag++) begin
        for (int set = 128; set < 256; set++) preload_line(miss_base + 34'(tag) * 34'h1000 + 34'(16 * set), random_line(), 1'b0);
      end
      for (int set = 0; set < 128; set++) begin
        while (ar_queue.size() > 4) tick(1);
        void'(read_line(8'(set % 16), hit_base + 34'(16 * set + below(16))));
      end
      for (int tag = 0; tag < 2; tag++) begin
        for (int set = 128; set < 256; set++) begin
          while (ar_queue.size() > 4) tick(1);
          void'(read_line(8'(set % 16), miss_base + 34'(tag) * 34'h1000 + 34'(16 * set)));
        end
      end
      wait_idle("hit stream warm-up");
      for (int tag = 0; tag < 2; tag++) begin
        for (int set = 128; set < 256; set++) begin
          while (aw_queue.size() > 4) tick(1);
          void'(write_line(8'(set % 16), miss_base + 34'(tag) * 34'h1000 + 34'(16 * set), '1, random_line()));
        end
      end
      wait_idle("hit stream dirty ways");
      for (int set = 0; set < 128; set++) sure_cached[check_line_of(hit_base + 34'(16 * set))] = 1'b1;
      tick(20);
    endtask

    // Blocks of twelve samples: a read miss that evicts a dirty victim, a
    // read hit right behind it, then six hits and four gaps. The gaps leave
    // room at L1 and at sch_cmd for the fill READ, the write-back and the
    // install, 10 of 12 cycles in all. With mixed, the gaps are placed at
    // random and one hit in five is a full write.
    task automatic hit_stream(input logic [33:0] hit_base, input logic [33:0] miss_base, input int blocks, input bit mixed);
      bit     gap [12];
      longint start;
      int     miss;
      exact_on = 1'b1;
      miss = 0;
      for (int block = 0; block < blocks; block++) begin
        foreach (gap[index]) gap[index] = index == 4 || index == 7 || index == 9 || index == 11;
        if (mixed) begin
          foreach (gap[index]) gap[index] = 1'b0;
          for (int count = 0; count < 4; count++) begin
            int position;
            position = 2 + below(10);
            while (gap[position]) position = 2 + below(10);
            gap[position] = 1'b1;
          end
        end
        start = cycle + 2;
        for (int position = 0; position < 12; position++) begin
          logic [33:0] line;
          wait_to_send(start + position);
          if (gap[position]) continue;
          if (position == 0) begin
            line = miss_base + 34'(2 + miss / 128) * 34'h1000 + 34'(16 * (128 + miss % 128) + below(16));
            preload_line(line, random_line(), 1'b0);
            void'(read_line(8'(below(16)), line));
            miss++;
          end else begin
            line = hit_base + 34'(16 * below(128) + below(16));
            if (mixed && position > 1 && chance(20)) void'(write_line(8'(below(16)), line, '1, chance(10) ? '0 : random_line()));
            else void'(read_line(8'(below(16)), line));
          end
        end
      end
      wait_idle("hit stream");
      exact_on = 1'b0;
    endtask

    // The read hit bound among misses, victims and installs
    task automatic hit_bound_stream(input string what, input logic [33:0] hit_base, input logic [33:0] miss_base,
                                    input int blocks, input bit mixed);
      int judged_before;
      int late_before;
      int excused_before;
      judged_before  = exact_judged;
      late_before    = exact_late;
      excused_before = exact_excused;
      exact_worst    = 0;
      flush_cache($sformatf("flush before the %s", what));
      hit_stream_setup(hit_base, miss_base);
      hit_stream(hit_base, miss_base, blocks, mixed);
      report($sformatf("%s: %0d hits judged, %0d late, worst %0d, bound 6 (%0d let off)", what,
                       exact_judged - judged_before, exact_late - late_before, exact_worst,
                       exact_excused - excused_before),
             exact_late == late_before && exact_judged - judged_before >= blocks * (mixed ? 2 : 5));
      sure_cached.delete();
    endtask

    // Sequential reads from a cold cache, 12,288 lines (768 KiB) beyond the
    // 512 KiB that the cache covers. Each check line of the stream must be
    // fetched once, and the rate must reach 95% of 16/17 of a line per cycle.
    task automatic test_stream();
      logic [33:0] first;
      real         rate;
      longint      window_start;
      longint      window_end;
      longint      beats_before;
      int          next;
      int          from;
      int          fills [logic [33:0]];
      int          fill_reads;
      int          check_lines;

      // Misses on one check line while its fill is pending share that fill.
      step_begin();
      for (int spacing = 1; spacing <= 4; spacing++) begin
        logic [33:0] line;
        line = 34'h7_0000 + 34'(16 * spacing);
        for (int index = 0; index < 16; index++) begin
          void'(read_line(8'(index), line + 34'(index)));
          tick(spacing);
        end
        wait_idle("reads of one check line");
        report($sformatf("16 reads of one cold check line, one every %0d cycles: %0d fill READs", spacing,
                         reads_of(check_line_of(line))), reads_of(check_line_of(line)) == 1);
      end
      step_end("reads of one cold check line share its fill");

      step_begin();
      first        = 34'h8_0000;
      from         = command_log.size();
      next         = 0;
      beats_before = 0;
      window_start = cycle + 1000;
      window_end   = window_start + 9000;
      while (cycle < window_end) begin
        tick(1);
        if (cycle == window_start) beats_before = data_read_beats;
        if (ar_queue.size() < 2 && next < 12288) begin
          void'(issue_read(8'(next % 16), {first + 34'(next), 6'd0}, 8'd0, 3'd6, 1'b0));
          next++;
        end
      end
      rate = real'(data_read_beats - beats_before) * 1000.0 / 9000.0;
      wait_idle("cold stream");
      $display("NOTE  cold stream: %0d sequential lines (%0d KiB), rate over a 9000-cycle window", next, next / 16);
      step_end("cold stream: data of every line");

      fill_reads = 0;
      for (int index = from; index < command_log.size(); index++) begin
        if (command_log[index].op == OP_READ && is_check_line(command_log[index].addr)) begin
          fill_reads++;
          if (fills.exists(command_log[index].addr)) fills[command_log[index].addr]++;
          else fills[command_log[index].addr] = 1;
        end
      end
      check_lines = (next + 15) / 16;
      report($sformatf("cold stream: %0d fill READs for %0d check lines", fill_reads, check_lines),
             fill_reads == check_lines && fills.num() == check_lines);
      report($sformatf("cold stream: %0.1f lines per kcycle, at least %0.1f", rate, 0.95 * 16000.0 / 17.0),
             rate >= 0.95 * 16000.0 / 17.0);
      $display("FIGURE cold_stream_lines_per_kcycle %0.1f", rate);
      $display("FIGURE cold_stream_fill_reads %0d", fill_reads);

      // From check line 512 of the stream on, every fill evicts a clean
      // victim, as in a stream that has left the cache's reach for good.
      // The rate there runs from the READ of line 0 of check line 512 to
      // that of the last whole check line.
      begin
        longint first_read [logic [33:0]];
        int     last_check;
        for (int index = from; index < command_log.size(); index++) begin
          if (command_log[index].op == OP_READ && !is_check_line(command_log[index].addr)
              && !first_read.exists(command_log[index].addr)) begin
            first_read[command_log[index].addr] = command_log[index].cycle;
          end
        end
        last_check = next / 16 - 1;
        if (last_check > 512 && first_read.exists(first + 34'(16 * 512)) && first_read.exists(first + 34'(16 * last_check))) begin
          rate = real'(16 * (last_check - 512)) * 1000.0
                 / real'(first_read[first + 34'(16 * last_check)] - first_read[first + 34'(16 * 512)]);
        end else begin
          rate = 0.0;
        end
        report($sformatf("cold stream past the cache's reach (check lines 512 to %0d): %0.1f lines per kcycle, at least %0.1f",
                         last_check, rate, 0.95 * 16000.0 / 17.0), rate >= 0.95 * 16000.0 / 17.0);
        $display("FIGURE cold_stream_evicting_lines_per_kcycle %0.1f", rate);
      end

      step_begin();
      flush_cache("flush before the set thrash");
      set_thrash();
      step_end("set thrash: 160 full writes to three check lines of one set");

      for (int bank = 0; bank < 4; bank++) begin
        step_begin();
        flush_cache("flush before the bank load");
        bank_load(bank, 4, 4);
        step_end($sformatf("bank %0d under load, writes to four tags of a set", bank));
      end

      step_begin();
      hit_bound_stream("hit stream", 34'h20_0000, 34'h30_0000, 160, 1'b0);
      step_end("read hit bound among misses, dirty victims and installs");

      // Sequential full writes, one offered a cycle, to lines whose check
      // lines are not cached, on a cache full of dirty check lines as past
      // 512 KiB. Each check line costs a fill READ, 16 WRITEs and a
      // write-back, so sch_cmd limits the stream to 16/18 of a line a cycle.
      step_begin();
      flush_cache("flush before the write stream");
      dirty_cache(34'h70_0000);
      first        = 34'h80_0000;
      next         = 0;
      window_start = cycle + 1000;
      window_end   = window_start + 4000;
      beats_before = 0;
      while (cycle < window_end) begin
        tick(1);
        if (cycle == window_start) beats_before = data_write_acks;
        if (aw_queue.size() < 2) begin
          void'(write_line(8'(next % 16), first + 34'(next), '1, chance(10) ? '0 : random_line()));
          next++;
        end
      end
      rate = real'(data_write_acks - beats_before) * 1000.0 / 4000.0;
      wait_idle("write stream");
      $display("NOTE  write stream: %0d sequential full writes (%0d KiB), rate over a 4000-cycle window", next, next / 16);
      for (int index = 0; index < 64; index++) void'(read_newest(8'h7C, first + 34'(below(next))));
      wait_idle("write stream read-back");
      flush_cache("flush after the write stream");
      step_end("write stream: data, responses and write-backs");
      report($sformatf("write stream: %0.1f lines per kcycle, at least %0.1f", rate, 0.95 * 16000.0 / 18.0),
             rate >= 0.95 * 16000.0 / 18.0);
      $display("FIGURE write_stream_lines_per_kcycle %0.1f", rate);
    endtask

    // ==========================================================================
    // Test: zero lines
    // ==========================================================================
    // Data of a read hit returns at sample 0 while younger reads that need no
    // DRAM data claim the R output: zero reads of three fresh IDs, or a bad
    // read of 256 beats, taken from offset on. The return is judged against
    // the five-cycle bound.
    task automatic return_beside_immediate(input int offset, input bit burst);
      logic [33:0] data_line;
      longint      seen;
      longint      sample;
      int          count_before;
      data_line    = 34'h2400 + 34'(2 * below(8) + 1);
      count_before = reads_of(data_line);
      return_credit = 0;
      void'(read_line(8'h01, data_line));
      wait_command_read(data_line, count_before, seen);
      wait_cycle(seen + round_trip + 2);
      sample = cycle + 10;
      for (longint at = sample - 8; at <= sample + 4; at++) begin
        wait_to_send(at);
        if (at == sample) release_through(data_line);
        if (burst && at == sample + offset) void'(issue_read(8'h05, {34'h2400, 6'd0}, 8'd255, 3'd6, 1'b0));
        if (!burst && at >= sample + offset && at < sample + offset + 3) begin
          void'(read_line(8'(8'h02 + (at - sample - offset)), 34'h2400 + 34'(2 * below(8))));
        end
      end
      return_credit = -1;
      wait_idle("return beside immediate beats");
    endtask

    task automatic test_zero();
      logic [33:0] base;
      int          data_uid [8];
      int          zero_uid [8];
      int          first_uid;
      int          second_uid;
      longint      reads_before;
      longint      latest_zero;
      longint      earliest_data;
      logic [33:0] line;
      int          judged_before;
      int          stall_worst;

      // Every third line of 0x2000 to 0x20FF is a zero line whose DRAM copy holds data
      base = 34'h2000;
      for (int index = 0; index < 256; index++) preload_line(base + 34'(index), random_line(), index % 3 == 0);
      for (int index = 0; index < 16; index++) preload_line(34'h2100 + 34'(index), random_line(), index % 2 == 0);
      for (int index = 0; index < 16; index++) preload_line(34'h2200 + 34'(index), random_line(), 1'b0);
      for (int index = 0; index < 16; index++) preload_line(34'h2300 + 34'(index), random_line(), 1'b1);
      for (int check = 0; check < 16; check++) void'(read_line(8'(check), base + 34'(16 * check + 1)));
      wait_idle("zero warm-up");

      // Zero reads on a hit
      step_begin();
      reads_before = data_reads;
      judged_before = hit_judged;
      hit_bound_on = 1'b1;
      for (int index = 0; index < 256; index += 3) begin
        void'(read_line(8'h02, base + 34'(index)));
        tick(index % 2 == 0 ? 10 : 1);
      end
      wait_idle("zero reads");
      report("zero reads on a hit issue no READ", data_reads == reads_before);
      step_end("zero reads on a hit return zeros with OKAY");

      // Zero returns pass older reads of other IDs, not of their own
      step_begin();
      for (int index = 0; index < 8; index++) data_uid[index] = read_line(8'h01, base + 34'(3 * index + 1));
      for (int index = 0; index < 8; index++) begin
        tick(10);
        zero_uid[index] = read_line(8'h02, base + 34'(3 * index + 30));
      end
      wait_idle("zero returns ahead");
      latest_zero   = 0;
      earliest_data = 64'h7FFF_FFFF_FFFF_FFFF;
      for (int index = 0; index < 8; index++) begin
        if (read_done[zero_uid[index]] > latest_zero) latest_zero = read_done[zero_uid[index]];
        if (read_done[data_uid[index]] < earliest_data) earliest_data = read_done[data_uid[index]];
      end
      report("zero reads return ahead of older reads of another ID", latest_zero < earliest_data);
      first_uid  = read_line(8'h03, base + 34'd4);
      second_uid = read_line(8'h03, base + 34'd6);
      wait_idle("zero return behind its ID");
      report("zero read waits for an older read of its own ID", read_done[second_uid] > read_done[first_uid]);
      hit_bound_on = 1'b0;
      report($sformatf("zero reads: six-cycle bound judged on %0d reads", hit_judged - judged_before),
             hit_judged - judged_before >= 50);
      step_end("zero returns: order and bound");

      // Zero lines on a miss read as zeros whatever DRAM holds
      step_begin();
      for (int index = 0; index < 16; index++) void'(read_line(8'h04, 34'h2100 + 34'(index)));
      wait_idle("zero reads on a miss");
      step_end("zero lines on a miss read as zeros, with no error event");

      // Full zero writes become WRITEX
      step_begin();
      line_list.delete();
      for (int index = 1; index < 12; index += 3) begin
        line = base + 34'(index);
        line_list.push_back(line);
        void'(write_line(8'h05, line, '1, '0));
      end
      line_list.push_back(34'h2205);
      void'(write_line(8'h05, 34'h2205, '1, '0));
      wait_idle("zero writes");
      foreach (line_list[index]) begin
        report($sformatf("full zero write to line %h: one WRITEX, no WRITE", line_list[index]),
               writex_of(line_list[index]) == 1 && writes_of(line_list[index]) == 0);
      end
      reads_before = data_reads;
      for (int index = 1; index < 12; index += 3) void'(read_line(8'h06, base + 34'(index)));
      wait_idle("reads of written zero lines");
      report("reads of lines written with zeros issue no READ", data_reads == reads_before);
      step_end("full zero writes: WRITEX and zero reads");

      // Partial writes to zero lines become masked full-line writes
      step_begin();
      for (int index = 60; index < 72; index += 3) begin
        line = base + 34'(index);
        void'(write_line(8'h07, line, random_partial_strobes(), random_line()));
      end
      line = base + 34'd75;
      void'(write_line(8'h07, line, random_partial_strobes(), '0));
      wait_idle("partial writes to zero lines");
      for (int index = 60; index < 72; index += 3) begin
        line = base + 34'(index);
        report($sformatf("partial write to zero line %h: one WRITE, no READ", line),
               writes_of(line) == 1 && reads_of(line) == 0 && writex_of(line) == 0);
      end
      line = base + 34'd75;
      report($sformatf("partial write of zero bytes to zero line %h: one WRITE, no READ", line),
             writes_of(line) == 1 && writex_of(line) == 0 && reads_of(line) == 0);
      for (int index = 60; index < 78; index += 3) void'(read_line(8'h08, base + 34'(index)));
      for (int index = 0; index < 16; index += 3) void'(write_line(8'h09, 34'h2300 + 34'(index), random_partial_strobes(),
                                                                  random_line()));
      wait_idle("partial writes to zero lines on a miss");
      for (int index = 0; index < 16; index++) void'(read_line(8'h0A, 34'h2300 + 34'(index)));
      wait_idle("read-back of zero lines");
      step_end("partial writes to zero lines, hit and miss: merged with zeros");

      // Writes with no strobes retire with no command
      step_begin();
      reads_before = commands_total;
      void'(write_line(8'h0B, base + 34'd7, '0, random_line()));
      void'(write_line(8'h0B, base + 34'd9, '0, random_line()));
      void'(write_line(8'h0B, base + 34'd8, '0, '0));
      wait_idle("writes with no strobes");
      report("writes with no strobes issue no command", commands_total == reads_before);
      void'(read_line(8'h0B, base + 34'd7));
      void'(read_line(8'h0B, base + 34'd9));
      wait_idle("read-back after empty writes");
      step_end("writes with no strobes: OKAY, data unchanged");

      // Zero returns while commands are held and dirty victims wait. Unlike
      // the read-hit bound, the zero-return bound holds with sch_cmd_ready
      // low. Tags 0 and 1 of sets 0 to 2 are dirty, and misses on tag 2
      // during the stall evict three of them, so one write-back is loaded and
      // the others wait for it.
      step_begin();
      for (int set = 0; set < 3; set++) begin
        for (int tag = 0; tag < 3; tag++) preload_line(34'h3_0000 + 34'(tag) * 34'h1000 + 34'(16 * set), random_line(), 1'b0);
      end
      for (int index = 0; index < 16; index++) preload_line(34'h3_0080 + 34'(index), random_line(), 1'b1);
      for (int set = 0; set < 3; set++) begin
        for (int tag = 0; tag < 2; tag++) void'(write_line(8'h0C, 34'h3_0000 + 34'(tag) * 34'h1000 + 34'(16 * set), '1, random_line()));
      end
      void'(read_line(8'h0C, 34'h3_0081));
      wait_idle("dirty sets before the command stall");
      cmd_hold_until = cycle + 250;
      for (int set = 0; set < 3; set++) void'(read_line(8'h0D, 34'h3_2000 + 34'(16 * set)));
      tick(20);
      stall_worst = 0;
      for (int index = 0; index < 12; index++) begin
        longint accepted;
        first_uid = read_line(8'(8'h40 + index), 34'h3_0080 + 34'(index));
        while (ar_queue.size() != 0) tick(1);
        accepted = cycle;
        wait_read(first_uid);
        if (read_done[first_uid] - accepted - 1 > stall_worst) stall_worst = int'(read_done[first_uid] - accepted - 1);
        tick(4);
      end
      report($sformatf("zero reads under a command stall with victims waiting: worst %0d cycles, bound 6", stall_worst),
             stall_worst <= 6 && cycle < cmd_hold_until);
      wait_idle("zero reads under a command stall");
      for (int set = 0; set < 3; set++) begin
        for (int tag = 0; tag < 3; tag++) void'(read_newest(8'h0E, 34'h3_0000 + 34'(tag) * 34'h1000 + 34'(16 * set)));
      end
      wait_idle("read-back after the command stall");
      step_end("zero returns keep their bound while write-backs wait at sch_cmd");

      // Read return bound beside zero reads of fresh IDs and a long bad burst
      step_begin();
      for (int index = 0; index < 16; index++) preload_line(34'h2400 + 34'(index), random_line(), index % 2 == 0);
      void'(read_line(8'h01, 34'h2401));
      wait_idle("immediate beats warm-up");
      judged_before    = strict_judged;
      strict_worst     = 0;
      first_uid        = round_trip;
      round_trip       = 24;
      return_strict_on = 1'b1;
      for (int offset = -8; offset <= 1; offset++) return_beside_immediate(offset, 1'b0);
      report($sformatf("read return beside zero reads of fresh IDs: %0d of 10 judged, %0d late, worst %0d, bound 5",
                       strict_judged - judged_before, strict_late, strict_worst),
             strict_judged - judged_before == 10 && strict_late == 0);
      judged_before = strict_judged;
      stall_worst   = strict_late;
      strict_worst  = 0;
      for (int offset = -8; offset <= 1; offset++) return_beside_immediate(offset, 1'b1);
      report($sformatf("read return beside a bad read of 256 beats: %0d of 10 judged, %0d late, worst %0d, bound 5",
                       strict_judged - judged_before, strict_late - stall_worst, strict_worst),
             strict_judged - judged_before == 10 && strict_late == stall_worst);
      return_strict_on = 1'b0;
      round_trip       = first_uid;
      step_end("read return bound beside immediate beats");

      step_begin();
      flush_cache("zero flush");
      sweep("zero read-back", 512);
      step_end("zero lines: fields written back and lines read back");
    endtask

    // ==========================================================================
    // Test: hazards
    // ==========================================================================
    // Evicts the dirty check line first_check by filling two others of its set,
    // then touches it at offset cycles from the second fill's return.
    task automatic evict_and_touch(input logic [33:0] first_check, input int offset, input bit immediate);
      logic [33:0] victim_line;
      logic [33:0] other_one;
      logic [33:0] other_two;
      longint      seen;
      int          count_before;

      victim_line = (first_check - carve_base) << 4;
      other_one   = victim_line + 34'h1000;
      other_two   = victim_line + 34'h2000;
      preload_line(victim_line, random_line(), 1'b1);
      for (int index = 1; index < 16; index++) preload_line(victim_line + 34'(index), random_line(), 1'b0);
      preload_line(other_one, random_line(), 1'b0);
      preload_line(other_two, random_line(), 1'b0);
      void'(read_line(8'h20, victim_line + 34'd1));
      wait_idle("evict warm-up");
      void'(write_line(8'h21, victim_line, '1, random_line()));
      wait_idle("evict dirty write");

      count_before = reads_of(first_check + 34'h200);
      void'(read_line(8'h22, other_one));
      void'(read_line(8'h23, other_two));
      if (immediate) begin
        void'(read_line(8'h24, victim_line));
        void'(write_line(8'h25, victim_line + 34'd2, '1, random_line()));
      end else begin
        wait_command_read(first_check + 34'h200, count_before, seen);
        wait_cycle(seen + round_trip + offset - 2);
        void'(read_line(8'h24, victim_line));
        void'(write_line(8'h25, victim_line + 34'd2, '1, random_line()));
        void'(read_line(8'h26, victim_line + 34'd2));
      end
      wait_idle("evict and touch");
      void'(read_line(8'h27, victim_line));
      void'(read_line(8'h27, victim_line + 34'd2));
      wait_idle("evict read-back");
    endtask

    task automatic quarter_writes(input logic [33:0] line, input bit warm);
      int reads_before;
      int writes_before;
      string where;
      if (warm) begin
        void'(read_line(8'h30, line + 34'd1));
        wait_idle("quarter warm-up");
      end
      reads_before  = reads_of(line);
      writes_before = writes_of(line);
      for (int quarter = 0; quarter < 4; quarter++) begin
        void'(write_line(8'(8'h31 + quarter), line, 64'hFFFF << (16 * quarter), random_line()));
      end
      wait_idle("quarter writes");
      if (warm) where = "hit";
      else where = "miss";
      report($sformatf("four quarter writes to line %h (%s): one READ, one WRITE", line, where),
             reads_of(line) - reads_before == 1 && writes_of(line) - writes_before == 1);
      void'(read_line(8'h35, line));
      wait_idle("quarter read-back");
    endtask

    // Groups of three partial writes to one line from an idle tracker. Entries
    // are taken in order, so the heads sit on every third entry after the
    // lead writes and each takes two members. The third write follows a few
    // cycles behind, so the head's last member must be kept between the two
    // joins. The lead writes go to lines of their own under the same check
    // line, which is then read first so that every group finds it cached.
    task automatic joined_writes(input logic [33:0] first, input int groups, input int lead);
      int writes_before [];

      writes_before = new[groups];
      for (int group = 0; group < groups + lead; group++) preload_line(first + 34'(group), random_line(), 1'b0);
      for (int group = 0; group < groups; group++) writes_before[group] = writes_of(first + 34'(group));
      if (lead > 0) begin
        void'(read_line(8'h54, first + 34'(groups)));
        wait_idle("joined warm-up");
      end
      for (int index = 0; index < lead; index++) begin
        void'(write_line(8'h55, first + 34'(groups + index), 64'hFF00 << (8 * index), random_line()));
      end
      for (int group = 0; group < groups; group++) begin
        for (int part = 0; part < 3; part++) begin
          void'(write_line(8'(8'h50 + part), first + 34'(group), 64'hFFFF << (16 * part), random_line()));
          if (part == 1) begin
            while (aw_queue.size() != 0) tick(1);
            tick(2 + group % 3);
          end
        end
      end
      wait_idle("joined writes");
      for (int group = 0; group < groups; group++) begin
        report($sformatf("three joined writes to line %h: one WRITE", first + 34'(group)),
               writes_of(first + 34'(group)) - writes_before[group] == 1);
        void'(read_line(8'h53, first + 34'(group)));
      end
      for (int index = 0; index < lead; index++) void'(read_line(8'h53, first + 34'(groups + index)));
      wait_idle("joined read-back");
    endtask

    task automatic test_hazards();
      logic [511:0] value;
      int           flush_uid;

      // Row updates at distances 1 to 4
      step_begin();
      for (int index = 0; index < 16; index++) preload_line(34'h3000 + 34'(index), random_line(), index % 4 == 0);
      for (int index = 0; index < 16; index++) preload_line(34'h3010 + 34'(index), random_line(), 1'b0);
      void'(read_line(8'h01, 34'h3001));
      void'(read_line(8'h01, 34'h3011));
      wait_idle("row warm-up");
      row_pattern(34'h3000, 12, 25);
      row_pattern(34'h3010, 8, 0);
      flush_cache("row flush");
      sweep("row read-back", 64);
      step_end("updates to one row at distances 1 to 4");

      // Dirty victim touched at once
      step_begin();
      for (int offset = -2; offset <= 6; offset++) begin
        evict_and_touch(carve_base + 34'h410 + 34'(offset + 2), offset, 1'b0);
      end
      evict_and_touch(carve_base + 34'h420, 0, 1'b1);
      evict_and_touch(carve_base + 34'h421, 0, 1'b1);
      flush_cache("evict flush");
      step_end("dirty check line evicted and touched again at once");

      // Four quarter writes merge into one WRITE
      step_begin();
      for (int index = 0; index < 16; index++) preload_line(34'h3100 + 34'(index), random_line(), 1'b0);
      for (int index = 0; index < 16; index++) preload_line(34'h3200 + 34'(index), random_line(), 1'b0);
      for (int index = 0; index < 16; index++) preload_line(34'h3280 + 34'(index), random_line(), 1'b1);
      quarter_writes(34'h3104, 1'b1);
      quarter_writes(34'h3204, 1'b0);
      quarter_writes(34'h3288, 1'b0);
      joined_writes(34'h3180, 8, 0);
      joined_writes(34'h3190, 8, 1);
      joined_writes(34'h31A0, 8, 2);
      step_end("quarter-line writes: merged data and every B");

      // Write that misses, flush at once, reset, read back
      step_begin();
      for (int index = 0; index < 16; index++) preload_line(34'h3300 + 34'(index), random_line(), 1'b0);
      for (int index = 0; index < 16; index++) preload_line(34'h3400 + 34'(index), random_line(), 1'b0);
      void'(write_line(8'h40, 34'h3305, '1, random_line()));
      void'(write_line(8'h41, 34'h3407, random_partial_strobes(), random_line()));
      void'(write_line(8'h42, 34'h3409, '1, '0));
      flush_uid = send_packet(PKT_FLUSH, 0, 0, 0, 0, OKAY);
      wait_write(flush_uid);
      read_registers(value);
      report("flush right after writes that miss: STATUS idle and cache empty", value[32*REG_STATUS +: 3] == 3'b100);
      wait_idle("flush after misses");
      pulse_reset(16, 1'b1, 1'b0, 34'h0, 34'h0);
      tick(4);
      void'(read_line(8'h43, 34'h3305));
      void'(read_line(8'h43, 34'h3407));
      void'(read_line(8'h43, 34'h3409));
      void'(read_line(8'h43, 34'h3300));
      wait_idle("read-back after reset");
      step_end("writes that miss survive a flush and a reset");

      test_models();
    endtask

    // ==========================================================================
    // Test: counterexamples of the protocol models
    // ==========================================================================
    // Each sequence has a set of its own. Line base is line 0 of check line CA,
    // base + 0x1000 lies under CB and base + 0x2000 under CC, all in one set.
    // CC is cached alone first, so that a touch of CC after CA has installed
    // makes CA the victim of the install of CB. Line base + 0x2000 is a zero
    // line, so a read of it touches the set without a command.
    int next_set = 'h40;

    task automatic set_prepare(output logic [33:0] base);
      if (next_set > 'hFF) fail("the model sequences ran out of free sets");
      base = 34'h10_0000 + 34'(16 * next_set);
      next_set++;
      for (int index = 0; index < 16; index++) preload_line(base + 34'(index), random_line(), 1'b0);
      preload_line(base + 34'h1000, random_line(), 1'b0);
      preload_line(base + 34'h2000, random_line(), 1'b1);
      preload_line(base + 34'h2001, random_line(), 1'b0);
      void'(read_line(8'h50, base + 34'h2001));
      wait_idle("set warm-up");
    endtask

    function automatic void touch_other(input logic [33:0] base);
      void'(read_newest(8'h51, base + 34'h2000));
    endfunction

    // A request issued after this is taken at that sample if its ready is high.
    task automatic wait_to_send(input longint sample);
      wait_cycle(sample - 2);
    endtask

    // A read goes ahead of a write that reaches L1 with it, so a write that
    // must be looked up first is given time to pass L1 alone
    task automatic wait_writes_sent();
      while (aw_queue.size() != 0 || w_queue.size() != 0) tick(1);
      tick(2);
    endtask

    // Held scheduler returns up to the first one of address go on
    function automatic void release_through(input logic [33:0] address);
      int first;
      first = (ret_shown ? 1 : 0) + return_credit;
      for (int index = first; index < returns.size(); index++) begin
        if (returns[index].addr == address) begin
          return_credit = index + 1 - (ret_shown ? 1 : 0);
          return;
        end
      end
      fail($sformatf("no held return of %h to let through", address));
    endfunction

    task automatic wait_released();
      longint start;
      start = cycle;
      while (return_credit > 0 || ret_shown) begin
        tick(1);
        if (cycle - start > 2000) begin
          fail("released scheduler returns were not taken");
          finish_run();
        end
      end
    endtask

    task automatic settle();
      int quiet;
      quiet = 0;
      while (quiet < 6) begin
        tick(1);
        quiet = idle_now() ? quiet + 1 : 0;
      end
    endtask

    // A WRITE of CA in the window is its write-back, so CA was evicted dirty.
    function automatic int write_backs_of(input logic [33:0] check, input int from);
      int count;
      count = 0;
      for (int index = from; index < command_log.size(); index++) begin
        if (command_log[index].addr == check && command_log[index].op == OP_WRITE) count++;
      end
      return count;
    endfunction

    // hazard_victim_rmw. In the listed order the old data of A returns ahead of
    // the fill of CB, because its READ leaves right after the fill of CA. With
    // W(A+1) and R(B) first, the fill of CB evicts CA while the RMW of A still
    // waits, and the command channel can hold the write-back back.
    task automatic model_victim_rmw(input bit listed, input int gap, input int hold, inout int evicted);
      logic [33:0] base;
      longint      seen;
      longint      sample;
      int          from;
      set_prepare(base);
      from = command_log.size();
      return_credit = 0;
      if (listed) begin
        void'(write_line(8'h52, base, 64'h0000_0000_FFFF_FFFF, random_line()));
        void'(write_line(8'h52, base, '1, '0));
        void'(write_line(8'h52, base + 34'd1, '1, random_line()));
        wait_command_read(base, 0, seen);
        void'(read_line(8'h53, base + 34'h1000));
        wait_command_read(base + 34'h1000, 0, seen);
      end else begin
        void'(write_line(8'h52, base + 34'd1, '1, random_line()));
        wait_writes_sent();
        void'(read_line(8'h53, base + 34'h1000));
        wait_command_read(base + 34'h1000, 0, seen);
        void'(write_line(8'h52, base, 64'h0000_0000_FFFF_FFFF, random_line()));
        void'(write_line(8'h52, base, '1, '0));
        wait_command_read(base, 0, seen);
      end

      release_through(check_line_of(base));
      wait_released();
      tick(6);
      touch_other(base);
      tick(8);

      sample = cycle + 4;
      wait_to_send(sample);
      if (listed) begin
        release_through(base);
        wait_to_send(sample + gap);
        release_through(check_line_of(base + 34'h1000));
        void'(read_newest(8'h54, base + 34'd1));
      end else begin
        release_through(check_line_of(base + 34'h1000));
        if (hold > 0) cmd_hold_until = sample + 2 + hold;
        wait_to_send(sample + gap);
        release_through(base);
        wait_to_send(sample + gap + 2);
        void'(read_newest(8'h54, base + 34'd1));
      end
      return_credit = -1;
      wait_idle("victim_rmw");

      void'(read_newest(8'h55, base));
      void'(read_newest(8'h55, base + 34'd1));
      wait_idle("victim_rmw read-back");
      if (write_backs_of(check_line_of(base), from) != 0) evicted++;
    endtask

    // hazard_admission
    task automatic model_admission();
      logic [33:0] first;
      int          reads_before  [TRACKER_ENTRIES];
      int          writes_before [TRACKER_ENTRIES];
      int          single;
      int          next;
      int          to_first;
      longint      stop;

      first = 34'h12_0000;
      preload_range(first, 256, 0);
      warm_range(first, 16);

      // A full tracker, then writes to its first line back to back
      step_begin();
      for (int index = 0; index < TRACKER_ENTRIES; index++) begin
        reads_before[index]  = reads_of(first + 34'(index));
        writes_before[index] = writes_of(first + 34'(index)) + writex_of(first + 34'(index));
        void'(write_line(8'(index % 8), first + 34'(index), random_partial_strobes(), random_line()));
      end
      for (int count = 0; count < 6; count++) begin
        void'(write_line(8'h58, first, count % 3 == 1 ? '1 : random_partial_strobes(), count == 1 ? '0 : random_line()));
      end
      wait_idle("admission");
      single = 0;
      for (int index = 1; index < TRACKER_ENTRIES; index++) begin
        if (reads_of(first + 34'(index)) == reads_before[index] + 1
            && writes_of(first + 34'(index)) + writex_of(first + 34'(index)) == writes_before[index] + 1) single++;
      end
      report($sformatf("hazard_admission: %0d of %0d other lines took one READ and one WRITE", single, TRACKER_ENTRIES - 1),
             single == TRACKER_ENTRIES - 1);
      void'(read_newest(8'h59, first));
      wait_idle("admission read-back");
      step_end("hazard_admission: full tracker and six writes to its first line");

      // Writes to one line keep meeting its completions while partial writes
      // to other lines hold the tracker full
      step_begin();
      next     = TRACKER_ENTRIES;
      to_first = 0;
      stop     = cycle + 300;
      while (cycle < stop) begin
        if (aw_queue.size() < 2) begin
          if (next % 2 == 0 && next < 256) begin
            void'(write_line(8'(next % 8), first + 34'(next), random_partial_strobes(), random_line()));
            next++;
          end else begin
            void'(write_line(8'h5A, first, chance(25) ? '1 : random_partial_strobes(), chance(20) ? '0 : random_line()));
            to_first++;
            if (next < 256) next++;
          end
        end
        tick(1);
      end
      wait_idle("admission stream");
      for (int index = 0; index < 256; index++) void'(read_newest(8'h5B, first + 34'(index)));
      wait_idle("admission stream read-back");
      $display("NOTE  hazard_admission: %0d writes to line %h among partial writes to other lines", to_first, first);
      step_end("hazard_admission: completions meet writes to their line, no hang");
    endtask

    // hazard_closed_entry
    task automatic model_closed_entry(input logic [33:0] line, input int delta, input bit stall);
      longint seen;
      longint sample;
      int     count_before;
      return_credit = 0;
      count_before  = reads_of(line);
      void'(write_line(8'h5C, line, 64'h0000_0000_FFFF_FFFF, random_line()));
      wait_command_read(line, count_before, seen);
      sample = cycle + 12;
      for (longint at = sample - 8; at <= sample + 6; at++) begin
        wait_to_send(at);
        if (stall && at == sample - 3) cmd_hold_until = sample + 6;
        if (at == sample + delta) void'(write_line(8'h5D, line, '1, '0));
        if (at == sample) release_through(line);
      end
      return_credit = -1;
      settle();
      void'(read_newest(8'h5E, line));
      settle();
    endtask

    // CB misses over a clean CA and takes a write to B + 1 while its fill is
    // held. A read of D, under a fourth check line CD of the set, is sent
    // delta cycles from the release of the fill. In some variants the miss of
    // D is in LA when CB installs, so its valid bit is not yet set and its
    // slot no longer reserves the way. CD must then take the way of CC, or CB
    // is replaced without its write-back and the write to B + 1 is lost.
    task automatic install_behind_lookup(input int delta);
      logic [33:0] base;
      longint      seen;
      longint      sample;
      set_prepare(base);
      preload_line(base + 34'h3000, random_line(), 1'b0);
      void'(read_newest(8'h63, base));
      wait_idle("install warm-up");
      touch_other(base);
      wait_idle("install touch");
      return_credit = 0;
      void'(read_newest(8'h64, base + 34'h1000));
      wait_command_read(check_line_of(base + 34'h1000), 0, seen);
      void'(write_line(8'h65, base + 34'h1001, '1, random_line()));
      tick(12);
      sample = cycle + 10;
      for (longint at = sample - 6; at <= sample + 4; at++) begin
        wait_to_send(at);
        if (at == sample) release_through(check_line_of(base + 34'h1000));
        if (at == sample + delta) void'(read_newest(8'h66, base + 34'h3000));
      end
      return_credit = -1;
      wait_idle("install behind a lookup");
      void'(read_newest(8'h67, base + 34'h1001));
      void'(read_newest(8'h67, base + 34'h1000));
      void'(read_newest(8'h67, base));
      wait_idle("install behind a lookup read-back");
    endtask

    // hazard_installed_slot
    task automatic model_installed_slot(input bit completion, output bit refilled, output bit evicted);
      logic [33:0] base;
      longint      seen;
      int          from;
      set_prepare(base);
      from = command_log.size();
      return_credit = 0;
      if (completion) begin
        void'(write_line(8'h60, base + 34'd2, '1, '0));
        wait_writes_sent();
        void'(read_line(8'h61, base + 34'h1000));
        wait_command_read(base + 34'h1000, 0, seen);
        void'(write_line(8'h60, base, 64'h0000_0000_FFFF_FFFF, random_line()));
        void'(read_line(8'h62, base));
      end else begin
        void'(write_line(8'h60, base + 34'd1, '1, random_line()));
        wait_writes_sent();
        void'(read_line(8'h61, base + 34'h1000));
        void'(read_newest(8'h62, base));
      end
      wait_command_read(base, completion ? 1 : 0, seen);

      release_through(check_line_of(base));
      wait_released();
      tick(6);
      touch_other(base);
      tick(8);
      release_through(base + 34'h1000);
      wait_released();
      if (completion) begin
        release_through(base);
        wait_released();
      end

      // The data of the read of A is held while CB installs over CA.
      tick(4);
      if (!completion) void'(write_line(8'h63, base, '1, random_line()));
      tick(16);
      return_credit = -1;
      wait_idle("installed slot");
      refilled = reads_of(check_line_of(base)) >= 2;
      evicted  = write_backs_of(check_line_of(base), from) != 0;

      void'(read_newest(8'h64, base));
      void'(read_newest(8'h64, base + 34'd1));
      void'(read_newest(8'h64, base + 34'd2));
      wait_idle("installed slot read-back");
    endtask

    // A write to a line whose speculative read is outstanding. The read must
    // return the old data, and the write lands after it.
    task automatic write_behind_read(input logic [33:0] line, input int delay, input bit partial);
      preload_line(line, random_line(), 1'b0);
      return_credit = 0;
      void'(read_newest(8'h78, line));
      tick(delay);
      void'(write_line(8'h79, line, partial ? random_partial_strobes() : '1, random_line()));
      tick(20);
      return_credit = -1;
      wait_idle("write behind a read");
      void'(read_newest(8'h7A, line));
      settle();
    endtask

    // A write to a line of a check line whose fill is pending, accepted from
    // 8 cycles before to 2 cycles after the fill returns. Its field must land
    // in the installed check line.
    task automatic write_as_fill_returns(input logic [33:0] line, input int offset, input bit partial);
      longint seen;
      longint sample;
      for (int index = 0; index < 2; index++) preload_line(line + 34'(index), random_line(), index == 1 && partial);
      return_credit = 0;
      void'(read_line(8'h7B, line));
      wait_command_read(check_line_of(line), 0, seen);
      sample = cycle + 12;
      for (longint at = sample - 8; at <= sample + 2; at++) begin
        wait_to_send(at);
        if (at == sample + offset) void'(write_line(8'h7C, line + 34'd1, partial ? random_partial_strobes() : '1, random_line()));
        if (at == sample) release_through(check_line_of(line));
      end
      return_credit = -1;
      wait_idle("write as the fill returns");
      void'(read_newest(8'h7D, line + 34'd1));
      void'(read_newest(8'h7D, line));
      settle();
    endtask

    // hazard_evict_in_flight
    task automatic model_evict_in_flight(input int ahead, input bit completion, inout int evicted);
      logic [33:0] base;
      longint      seen;
      longint      sample;
      int          from;
      set_prepare(base);
      from = command_log.size();
      return_credit = 0;
      void'(write_line(8'h65, base + 34'd1, '1, random_line()));
      void'(write_line(8'h65, base + 34'd1, '1, '0));
      if (completion) begin
        void'(write_line(8'h65, base, 64'h0000_0000_FFFF_FFFF, random_line()));
        wait_command_read(base, 0, seen);
      end else begin
        void'(write_line(8'h65, base, '1, random_line()));
      end
      wait_writes_sent();
      void'(read_line(8'h66, base + 34'h1000));
      wait_command_read(base + 34'h1000, 0, seen);

      release_through(check_line_of(base));
      wait_released();
      tick(6);
      touch_other(base);
      tick(8);

      sample = cycle + 10;
      if (completion) begin
        wait_to_send(sample);
        release_through(base);
        wait_to_send(sample + ahead);
        release_through(check_line_of(base + 34'h1000));
      end else begin
        for (longint at = sample - 8; at <= sample + 8; at++) begin
          wait_to_send(at);
          if (at == sample - ahead) void'(read_newest(8'h67, base));
          if (at == sample) release_through(check_line_of(base + 34'h1000));
        end
      end
      return_credit = -1;
      wait_idle("evict in flight");

      void'(read_newest(8'h68, base));
      void'(read_newest(8'h68, base + 34'd1));
      wait_idle("evict in flight read-back");
      if (write_backs_of(check_line_of(base), from) != 0) evicted++;
    endtask

    // hazard_victim_row_read
    task automatic model_victim_row_read(input int offset, input int touch_at, inout int evicted);
      logic [33:0] base;
      longint      seen;
      longint      sample;
      int          from;
      set_prepare(base);
      void'(read_line(8'h69, base + 34'd1));
      wait_idle("victim row warm-up");
      void'(write_line(8'h69, base + 34'd8, '1, random_line()));
      wait_idle("victim row dirty");

      from = command_log.size();
      return_credit = 0;
      void'(read_line(8'h6A, base + 34'h1000));
      wait_command_read(base + 34'h1000, 0, seen);
      sample = cycle + 6;
      for (longint at = sample; at <= sample + 16; at++) begin
        wait_to_send(at);
        if (at == sample) void'(write_line(8'h6B, base + 34'd4, '1, random_line()));
        if (at == sample + 3) void'(read_newest(8'h6C, base));
        if (at == sample + touch_at) touch_other(base);
        if (at == sample + 4) void'(write_line(8'h6B, base, '1, random_line()));
        if (at == sample + 4 + offset) release_through(check_line_of(base + 34'h1000));
      end
      return_credit = -1;
      wait_idle("victim row read");

      void'(read_newest(8'h6D, base));
      void'(read_newest(8'h6D, base + 34'd4));
      void'(read_newest(8'h6D, base + 34'd8));
      wait_idle("victim row read-back");
      if (write_backs_of(check_line_of(base), from) != 0) evicted++;
    endtask

    // hazard_row_distance and hazard_drain_stall: W(A) at sample 0, a read of A
    // or of A + 4 in its row at sample distance, fillers in the other banks of
    // the check line, and the command channel or R held from sample hold_start.
    function automatic void row_write(input logic [33:0] line);
      if (newest(line).data == '0) begin
        if (chance(50)) void'(write_line(8'h6E, line, random_partial_strobes(), random_line()));
        else void'(write_line(8'h6E, line, '1, random_line()));
      end else begin
        void'(write_line(8'h6E, line, '1, chance(50) ? '0 : random_line()));
      end
    endfunction

    task automatic model_row(input logic [33:0] line, input int distance, input bit neighbour, input bit fillers,
                             input int hold_start, input int hold_cycles, input bit hold_r);
      longint sample;
      int     last;
      sample = cycle + 4;
      last   = hold_start > distance ? hold_start : distance;
      for (int at = 0; at <= last; at++) begin
        wait_to_send(sample + at);
        if (hold_cycles > 0 && at == hold_start) begin
          if (hold_r) r_hold_until = sample + at + hold_cycles;
          else cmd_hold_until = sample + at + hold_cycles;
        end
        if (at == 0) row_write(line);
        else if (at == distance) void'(read_newest(8'h6F, neighbour ? line + 34'd4 : line));
        else if (fillers && at < distance) void'(read_line(8'h70, line + 34'(at % 3 + 1)));
      end
      settle();
    endtask

    // W(A), R(A), R(A+4), R(A) on consecutive samples
    task automatic model_row_burst(input logic [33:0] line, input int hold_start, input int hold_cycles);
      longint sample;
      sample = cycle + 4;
      for (int at = 0; at <= 6; at++) begin
        wait_to_send(sample + at);
        if (hold_cycles > 0 && at == hold_start) cmd_hold_until = sample + at + hold_cycles;
        if (at == 0) row_write(line);
        if (at == 1 || at == 3) void'(read_newest(8'h71, line));
        if (at == 2) void'(read_newest(8'h71, line + 34'd4));
      end
      settle();
    endtask

    task automatic row_read_back(input logic [33:0] base, input string what);
      for (int index = 0; index < 16; index++) void'(read_newest(8'h72, base + 34'(index)));
      wait_idle(what);
    endtask

    task automatic test_models();
      logic [33:0] base;
      logic [33:0] tags [3];
      int          order [10];
      int          fills [3];
      int          write_backs [3];
      int          from;
      int          evicted;
      int          variants;
      bit          refilled;
      bit          installed_evicted;

      round_trip = 16;
      flush_cache("flush before the model sequences");

      // LRU replacement, one request at a time: reads of X Y X Z X Y, then
      // W(X), R(Z), R(Y), R(X). The last three evict Y clean, X dirty and Z
      // clean.
      step_begin();
      tags  = '{34'h14_0001, 34'h14_1001, 34'h14_2001};
      order = '{0, 1, 0, 2, 0, 1, 3, 2, 1, 0};
      foreach (tags[index]) preload_line(tags[index], random_line(), 1'b0);
      from = command_log.size();
      foreach (order[index]) begin
        if (order[index] == 3) void'(write_line(8'h4F, tags[0], '1, random_line()));
        else void'(read_newest(8'h4F, tags[order[index]]));
        wait_idle("LRU");
      end
      foreach (tags[index]) begin
        fills[index]       = reads_of(check_line_of(tags[index]));
        write_backs[index] = write_backs_of(check_line_of(tags[index]), from);
      end
      report($sformatf("LRU: fill READs of X, Y and Z %0d, %0d and %0d, expected 2, 3 and 2", fills[0], fills[1], fills[2]),
             fills[0] == 2 && fills[1] == 3 && fills[2] == 2);
      report($sformatf("LRU: write-backs of X, Y and Z %0d, %0d and %0d, expected 1, 0 and 0", write_backs[0], write_backs[1],
                       write_backs[2]), write_backs[0] == 1 && write_backs[1] == 0 && write_backs[2] == 0);
      step_end("LRU: the least recently used way is replaced");

      // hazard_victim_rmw
      step_begin();
      evicted  = 0;
      variants = 0;
      for (int gap = 1; gap <= 7; gap += 3) begin
        model_victim_rmw(1'b1, gap, 0, evicted);
        variants++;
      end
      for (int hold = 0; hold <= 12; hold += 12) begin
        for (int gap = 1; gap <= 9; gap += 2) begin
          model_victim_rmw(1'b0, gap, hold, evicted);
          variants++;
        end
      end
      report($sformatf("hazard_victim_rmw: CA written back in %0d of %0d variants", evicted, variants), evicted != 0);
      step_end("hazard_victim_rmw: A reads zeros, A+1 its data, refill after write-back");

      // hazard_closed_entry
      step_begin();
      preload_range(34'h12_1000, 32, 0);
      warm_range(34'h12_1000, 2);
      variants = 0;
      for (int stall = 0; stall < 2; stall++) begin
        for (int delta = -6; delta <= 4; delta++) begin
          model_closed_entry(34'h12_1000 + 34'(variants), delta, stall);
          variants++;
        end
      end
      step_end($sformatf("hazard_closed_entry: W(A, zero) from -6 to +4 cycles of the old data, %0d variants", variants));

      // hazard_installed_slot
      step_begin();
      model_installed_slot(1'b0, refilled, installed_evicted);
      report("hazard_installed_slot: W(A) after the eviction of CA sent a second fill READ of CA",
             refilled && installed_evicted);
      model_installed_slot(1'b1, refilled, installed_evicted);
      report("hazard_installed_slot: the completion of PW(A) after the eviction sent a second fill READ of CA",
             refilled && installed_evicted);
      step_end("hazard_installed_slot: held read of A returns the old data, A then the new");

      step_begin();
      for (int delta = -6; delta <= 4; delta++) install_behind_lookup(delta);
      step_end("install of a dirty fill while a miss of its set is one stage behind");

      step_begin();
      for (int delay = 1; delay <= 5; delay++) begin
        write_behind_read(34'h16_0005 + 34'(32 * delay), delay, 1'b0);
        write_behind_read(34'h16_0015 + 34'(32 * delay), delay, 1'b1);
      end
      step_end("write behind a speculative read: old data first, then the write");

      step_begin();
      for (int offset = -8; offset <= 2; offset++) begin
        write_as_fill_returns(34'h17_0000 + 34'(32 * (offset + 8)), offset, 1'b0);
        write_as_fill_returns(34'h17_0010 + 34'(32 * (offset + 8)), offset, 1'b1);
      end
      step_end("write into a pending check line as its fill returns: field kept");

      // hazard_evict_in_flight
      step_begin();
      evicted  = 0;
      variants = 0;
      for (int ahead = -1; ahead <= 5; ahead++) begin
        model_evict_in_flight(ahead, 1'b0, evicted);
        variants++;
      end
      for (int gap = 1; gap <= 7; gap += 2) begin
        model_evict_in_flight(gap, 1'b1, evicted);
        variants++;
      end
      report($sformatf("hazard_evict_in_flight: CA written back in %0d of %0d variants", evicted, variants), evicted != 0);
      step_end("hazard_evict_in_flight: R(A) and the completion of PW(A) see the data of A");

      // hazard_victim_row_read
      step_begin();
      evicted  = 0;
      variants = 0;
      for (int touch_at = 3; touch_at <= 5; touch_at += 2) begin
        for (int offset = -1; offset <= 5; offset++) begin
          model_victim_row_read(offset, touch_at, evicted);
          variants++;
        end
      end
      report($sformatf("hazard_victim_row_read: CA written back in %0d of %0d variants", evicted, variants), evicted != 0);
      step_end("hazard_victim_row_read: A and A+4 read back after the eviction");

      // hazard_row_distance
      step_begin();
      set_prepare(base);
      void'(read_line(8'h73, base + 34'd1));
      wait_idle("row warm-up");
      variants = 0;
      for (int distance = 1; distance <= 6; distance++) begin
        for (int kind = 0; kind < 4; kind++) begin
          model_row(base + 34'(4 * (kind % 2)), distance, kind / 2, kind % 2, 0, 0, 1'b0);
          variants++;
        end
      end
      row_read_back(base, "row distance read-back");
      step_end($sformatf("hazard_row_distance: W(A) then R(A) or R(A+4) at distances 1 to 6, %0d variants", variants));

      // hazard_drain_stall
      step_begin();
      variants = 0;
      for (int hold_r = 0; hold_r < 2; hold_r++) begin
        for (int hold_start = 4; hold_start <= 7; hold_start++) begin
          for (int hold_cycles = 1; hold_cycles <= 4; hold_cycles += 2) begin
            model_row(base + 34'(4 * (variants % 2)), 3, 1'b0, 1'b0, hold_start, hold_cycles, hold_r);
            variants++;
          end
        end
      end
      for (int hold_start = 0; hold_start <= 6; hold_start++) begin
        model_row_burst(base + 34'(8 * (hold_start % 2)), hold_start, hold_start == 0 ? 0 : 3);
        variants++;
      end
      row_read_back(base, "drain stall read-back");
      flush_cache("row flush");
      row_read_back(base, "row read-back after flush");
      step_end($sformatf("hazard_drain_stall: distance 3 with command or R held, and bursts, %0d variants", variants));

      // hazard_admission
      round_trip = 100;
      model_admission();
      flush_cache("flush after the model sequences");
    endtask

    // ==========================================================================
    // Test: ordering cases of the design
    // ==========================================================================
    // Case 1: a second partial write lands as the first one's completion starts
    task automatic case_merge_race();
      int     index;
      longint seen;
      int     count_before;
      logic [33:0] line;
      for (int line_index = 0; line_index < 32; line_index++) preload_line(34'h5000 + 34'(line_index), random_line(), 1'b0);
      void'(read_line(8'h01, 34'h5000));
      void'(read_line(8'h01, 34'h5010));
      wait_idle("merge race warm-up");
      index = 0;
      for (int overlap = 0; overlap < 2; overlap++) begin
        for (int delta = -6; delta <= 6; delta++) begin
          line = 34'h5000 + 34'(index);
          index++;
          count_before = reads_of(line);
          void'(write_line(8'h02, line, overlap ? 64'h0000_FFFF_FFFF_0000 : 64'h0000_0000_FFFF_FFFF, random_line()));
          wait_command_read(line, count_before, seen);
          wait_cycle(seen + round_trip + delta - 3);
          void'(write_line(8'h03, line, 64'hFFFF_FFFF_0000_0000, random_line()));
          wait_idle("merge race");
          void'(read_line(8'h04, line));
          wait_idle("merge race read-back");
        end
      end
    endtask

    // Case 2: a victim or a flush reads rows while updates to them are in flight
    task automatic case_victim_rows();
      longint seen;
      int     count_before;
      for (int offset = -6; offset <= 1; offset++) begin
        logic [33:0] victim_line;
        logic [33:0] other_one;
        logic [33:0] other_two;
        victim_line = 34'h6200 + 34'(16 * (offset + 6));
        other_one   = victim_line + 34'h1000;
        other_two   = victim_line + 34'h2000;
        for (int line_index = 0; line_index < 16; line_index++) preload_line(victim_line + 34'(line_index), random_line(), 1'b0);
        preload_line(other_one, random_line(), 1'b0);
        preload_line(other_two, random_line(), 1'b0);
        void'(read_line(8'h10, victim_line + 34'd1));
        wait_idle("victim warm-up");
        void'(write_line(8'h11, victim_line + 34'd3, '1, random_line()));
        void'(read_line(8'h12, other_one));
        wait_idle("victim second way");
        count_before = reads_of(check_line_of(other_two));
        void'(read_line(8'h13, other_two));
        wait_command_read(check_line_of(other_two), count_before, seen);
        wait_cycle(seen + round_trip + offset - 2);
        void'(write_line(8'h14, victim_line + 34'd4, '1, random_line()));
        void'(write_line(8'h14, victim_line + 34'd8, '1, '0));
        tick(1);
        void'(read_line(8'h15, other_one));
        wait_idle("victim with updates in flight");
        for (int line_index = 0; line_index < 16; line_index++) void'(read_line(8'h16, victim_line + 34'(line_index)));
        wait_idle("victim read-back");
      end
      for (int round = 0; round < 3; round++) begin
        int flush_uid;
        for (int line_index = 0; line_index < 8; line_index++) begin
          void'(write_line(8'h17, 34'h6200 + 34'(16 * line_index + 4 * round), chance(30) ? random_partial_strobes() : '1,
                           chance(30) ? '0 : random_line()));
        end
        flush_uid = send_packet(PKT_FLUSH, 0, 0, 0, 0, OKAY);
        wait_write(flush_uid);
        wait_idle("flush behind updates");
      end
      touched.delete();
      dirty.delete();
    endtask

    // Case 3: a field written after its fill slot was installed and evicted
    task automatic case_slot_after_install(input logic [33:0] first_check);
      logic [33:0] line;
      logic [33:0] other_one;
      logic [33:0] other_two;
      longint      start;
      int          times [7];
      int          next_write;
      int          fills_early;
      times = '{-4, 0, 3, 6, 10, 20, 40};
      line      = (first_check - carve_base) << 4;
      other_one = line + 34'h1000;
      other_two = line + 34'h2000;
      for (int index = 0; index < 16; index++) preload_line(line + 34'(index), random_line(), 1'b0);
      preload_line(other_one, random_line(), 1'b0);
      preload_line(other_two, random_line(), 1'b0);
      start = cycle;
      void'(read_line(8'h20, line));
      tick(2);
      void'(read_line(8'h21, other_one));
      tick(2);
      void'(read_line(8'h22, other_two));
      next_write  = 0;
      fills_early = -1;
      while (cycle < start + round_trip + 60) begin
        tick(1);
        if (cycle == start + round_trip - 8) fills_early = reads_of(first_check);
        if (cycle < start + round_trip - 10 && cycle % 2 == 0) void'(read_line(8'(8'h23 + cycle % 4), line + 34'(cycle % 16)));
        if (next_write < 7 && cycle >= start + round_trip + times[next_write]) begin
          void'(write_line(8'h27, line + 34'(next_write * 2 + 1), next_write % 2 ? random_partial_strobes() : '1, random_line()));
          next_write++;
        end
      end
      wait_idle("slot after install");
      report($sformatf("misses on check line %h while its fill is pending: one fill READ", first_check), fills_early == 1);
      for (int index = 0; index < 16; index++) void'(read_line(8'h28, line + 34'(index)));
      wait_idle("slot read-back");
    endtask

    // Case 4: poison survives partial writes and wins over a zero merge
    task automatic case_poison(input logic [33:0] line);
      logic [511:0] data;
      data = '0;
      data[1:0] = 2'b11;
      preload_line(line, data, 1'b0);
      void'(read_line(8'h30, line + 34'd1));
      wait_idle("poison warm-up");
      flip_data(line, 0, 1);
      void'(read_line(8'h31, line));
      wait_idle("read of an uncorrectable line");
      void'(write_line(8'h32, line, 64'hFFFF_FFFF_FFFF_FFFE, '0));
      wait_idle("zero partial write to an uncorrectable line");
      void'(read_line(8'h33, line));
      wait_idle("read of a poisoned zero merge");
      void'(write_line(8'h34, line, 64'h0000_0000_0000_0020, random_line()));
      wait_idle("partial write to a poisoned line");
      void'(read_line(8'h35, line));
      wait_idle("read after a later partial write");
      void'(write_line(8'h36, line, '1, random_line()));
      void'(read_line(8'h37, line));
      wait_idle("full write over a poisoned line");
    endtask

    function automatic logic [33:0] line_at(input int tag, input int set, input int slot, input int bank);
      return (34'(tag) << 12) | (34'(set) << 4) | (34'(slot) << 2) | 34'(bank);
    endfunction

    // Case 7: a read of a cached line is sent delta cycles after the held
    // fill of another check line is let through, so that one round meets the
    // install reservation at L1
    task automatic hit_across_install(input int delta, input bit zero);
      logic [33:0] hit;
      logic [33:0] miss;
      longint      seen;
      longint      sample;
      int          round;
      round = delta + (zero ? 16 : 0);
      hit   = line_at(16'h200 + round, 8'h20 + round, 1, 2);
      miss  = line_at(16'h300 + round, 8'h80 + round, 0, 1);
      preload_line(hit, random_line(), zero);
      preload_line(miss, random_line(), 1'b0);
      void'(read_line(8'h40, hit));
      wait_idle("install sweep warm-up");

      return_credit = 0;
      void'(read_line(8'h41, miss));
      wait_command_read(check_line_of(miss), 0, seen);
      wait_cycle(seen + 110);
      sample = cycle + 10;
      for (longint at = sample - 4; at <= sample + 14; at++) begin
        wait_to_send(at);
        if (at == sample) release_through(check_line_of(miss));
        if (at == sample + delta) begin
          hit_bound_on = 1'b1;
          void'(read_line(8'h42, hit));
        end
      end
      return_credit = -1;
      wait_idle("install sweep");
      hit_bound_on = 1'b0;
    endtask

    // Case 7, victims: three misses on sets whose ways are both dirty, and
    // a read of a cached line delta cycles after the bound may be judged
    // again, so that one round meets a victim row read at L1
    task automatic hit_across_victims(input int delta, input bit zero);
      logic [33:0] hit;
      logic [33:0] lines [3][3];
      longint      sample;
      int          round;
      round = delta + (zero ? 16 : 0);
      hit   = line_at(16'h280 + round, 8'h60 + round, 1, 2);
      flush_cache("flush before the victim sweep");
      preload_line(hit, random_line(), zero);
      for (int set = 0; set < 3; set++) begin
        for (int tag = 0; tag < 3; tag++) begin
          lines[set][tag] = line_at(16'h500 + 3 * round + tag, 8'hA0 + set, 0, 0);
          preload_line(lines[set][tag], random_line(), 1'b0);
        end
      end
      for (int set = 0; set < 3; set++) begin
        for (int tag = 0; tag < 2; tag++) void'(write_line(8'h43, lines[set][tag], '1, random_line()));
      end
      void'(read_line(8'h40, hit));
      wait_idle("victim sweep warm-up");

      sample = cycle + 10;
      for (longint at = sample; at <= sample + 2 + 9 + delta; at++) begin
        wait_to_send(at);
        if (at < sample + 3) void'(read_line(8'h44, lines[at - sample][2]));
        if (at == sample + 2 + 9 + delta) begin
          hit_bound_on = 1'b1;
          void'(read_line(8'h42, hit));
        end
      end
      wait_idle("victim sweep");
      hit_bound_on = 1'b0;
    endtask

    // Case 8: SET_CARVE with the carve-out unchanged, sent at offset cycles
    // after the fill READ of a read or write miss. The fill is let through
    // at offset 120, so the packets meet it pending, at its install and just
    // after. The check line is pending or valid throughout.
    task automatic carve_across_fill(input int offset, input bit write_miss, inout int refused);
      logic [33:0] line;
      longint      seen;
      longint      sample;
      int          round;
      int          uid;
      round = (offset % 32) + (write_miss ? 32 : 0);
      line  = line_at(16'h400 + round, 8'h10 + round, 0, 0);
      flush_cache("flush before SET_CARVE");
      preload_line(line, random_line(), 1'b0);

      return_credit = 0;
      if (write_miss) void'(write_line(8'h46, line, '1, random_line()));
      else void'(read_line(8'h45, line));
      wait_command_read(check_line_of(line), 0, seen);
      sample = seen + 120;
      uid    = -1;
      for (longint at = seen + 4; at <= sample + 14; at++) begin
        wait_to_send(at);
        if (at == sample) release_through(check_line_of(line));
        if (at == seen + offset) begin
          uid = send_packet(PKT_SET_CARVE, carve_base[31:0], {30'd0, carve_base[33:32]}, carve_limit[31:0],
                            {30'd0, carve_limit[33:32]}, SLVERR);
        end
      end
      return_credit = -1;
      wait_idle("SET_CARVE around a fill");
      if (write_resp[uid] == SLVERR) refused++;
    endtask

    // Case 9: five writes fill the write buffer of one bank while reads of
    // the buffered sets are in LA to L3 and keep its rows from draining
    task automatic bank_buffer_fill(input int bank, input int shift);
      logic [33:0] writes [5];
      logic [33:0] reads  [$];
      int          sets   [5];
      sets = '{8'h40, 8'h40, 8'h41, 8'h41, 8'h42};
      for (int index = 0; index < 5; index++) begin
        writes[index] = line_at(16'h100 + (index % 2) + 2 * shift, sets[index] + 4 * shift, 0, bank);
        preload_line(writes[index], random_line(), 1'b0);
      end
      for (int index = 0; index < 4; index++) reads.push_back(line_at(16'h100 + 2 * shift, 8'h43 + 4 * shift, index, bank));
      for (int index = 0; index < 6; index++) begin
        reads.push_back(line_at(16'h100 + 2 * shift, 8'h40 + 4 * shift + (index % 2), 1 + index / 2, bank));
      end
      foreach (reads[index]) preload_line(reads[index], random_line(), 1'b0);

      // Both ways of the first two sets hold a check line
      foreach (writes[index]) begin
        void'(read_line(8'h30, writes[index]));
        wait_idle("bank buffer warm-up");
      end
      foreach (reads[index]) begin
        void'(read_line(8'h31, reads[index]));
        wait_idle("bank buffer warm-up");
      end
      tick(20);

      // Writes and reads back to back, then every written line read back
      for (int index = 0; index < 10; index++) begin
        if (index < 5) void'(write_line(8'h32, writes[index], '1, random_line()));
        void'(read_line(8'h33, reads[index]));
      end
      wait_idle("bank buffer fill");
      foreach (writes[index]) void'(read_newest(8'h34, writes[index]));
      wait_idle("bank buffer read-back");
    endtask

    // Case 10: field updates to a bank write buffer that holds three rows
    // when L1 is reserved for a dirty victim's row read or for an install.
    // Full writes to lines of sets 10 to 14 in one bank are taken at samples
    // -6, -4, -2, 0 and 1, and reads of other sets of that bank take the
    // samples between, so that no row drains. The miss that brings the dirty
    // victim, or the return of a held fill, is placed at offset. A sample
    // after the writes may be left without a request (gap), which lets the
    // waiting op take L1 as the last write pushes into a full buffer.
    task automatic buffer_under_reservation(input int offset, input bit install, input int round, input int bank,
                                            input int gap, inout int failed);
      logic [33:0] written [5];
      logic [33:0] miss;
      longint      sample;
      longint      seen;
      int          errors_before;

      errors_before = errors;
      foreach (written[index]) written[index] = line_at(16'h600, 8'h0A + index, 0, bank);
      if (install) begin
        miss = line_at(16'h620 + 16'(bank != 1), 8'hA0 + round, 0, 2);
        preload_line(miss, random_line(), 1'b0);
        return_credit = 0;
        void'(read_line(8'h63, miss));
        wait_command_read(check_line_of(miss), 0, seen);
        wait_cycle(seen + round_trip + 4);
      end else begin
        miss = line_at(16'h612, 8'h80 + round, 0, 1);
        preload_line(miss, random_line(), 1'b0);
      end

      sample = cycle + 16;
      for (int at = -14; at <= 12; at++) begin
        wait_to_send(sample + at);
        if (at == offset && install) release_through(check_line_of(miss));
        if (at == offset && !install) begin
          void'(read_line(8'h62, miss));
          if (at != -6 && at != -4 && at != -2 && at != 0 && at != 1) continue;
        end
        if (gap > 1 && at == gap) continue;
        case (at)
          -6, -4, -2: void'(write_line(8'h60, written[(at + 6) / 2], '1, random_line()));
          0, 1:       void'(write_line(8'h60, written[3 + at], '1, random_line()));
          default:    void'(read_line(8'h61, line_at(16'h600, 8'h0F + (at + 14) % 4, (at + 14) % 4, bank)));
        endcase
      end
      return_credit = -1;
      wait_idle("writes beside a reserved L1 cycle");

      foreach (written[index]) void'(read_newest(8'h64, written[index]));
      void'(read_newest(8'h64, miss));
      wait_idle("read-back of writes beside a reserved L1 cycle");
      if (errors != errors_before) begin
        failed++;
        $display("NOTE  case 10: %s at offset %0d in bank %0d, gap %0d, lost data or responses",
                 install ? "install" : "victim", offset, bank, gap);
      end
    endtask

    task automatic case_buffer_reservation();
      int failed;
      for (int set = 8'h0A; set <= 8'h12; set++) begin
        for (int slot = 0; slot < 4; slot++) begin
          for (int bank = 0; bank < 4; bank++) preload_line(line_at(16'h600, set, slot, bank), random_line(), 1'b0);
        end
      end
      for (int set = 8'h0A; set <= 8'h12; set++) void'(read_line(8'h65, line_at(16'h600, set, 1, 1)));
      wait_idle("buffer reservation warm-up");

      // Sets 0x80 to 0x90: the older way dirty, the newer clean
      for (int round = 0; round < 17; round++) begin
        preload_line(line_at(16'h610, 8'h80 + round, 0, 0), random_line(), 1'b0);
        preload_line(line_at(16'h611, 8'h80 + round, 0, 0), random_line(), 1'b0);
        void'(read_line(8'h66, line_at(16'h610, 8'h80 + round, 0, 0)));
      end
      wait_idle("victim ways");
      for (int round = 0; round < 17; round++) void'(write_line(8'h67, line_at(16'h610, 8'h80 + round, 0, 0), '1, random_line()));
      wait_idle("victim ways dirty");
      for (int round = 0; round < 17; round++) void'(read_line(8'h66, line_at(16'h611, 8'h80 + round, 0, 0)));
      wait_idle("victim ways newer");
      tick(20);

      failed = 0;
      for (int offset = -12; offset <= 4; offset++) buffer_under_reservation(offset, 1'b0, offset + 12, 1, 0, failed);
      report($sformatf("case 10: writes beside a victim row read kept in %0d of 17 rounds", 17 - failed), failed == 0);
      failed = 0;
      for (int offset = -8; offset <= 8; offset++) buffer_under_reservation(offset, 1'b1, offset + 8, 1, 0, failed);
      report($sformatf("case 10: writes beside an install kept in %0d of 17 rounds", 17 - failed), failed == 0);

      // Bank 0, the fill let through early and one sample after the writes left free
      failed = 0;
      for (int gap = 2; gap <= 10; gap++) buffer_under_reservation(-14, 1'b1, gap, 0, gap, failed);
      report($sformatf("case 10: bank 0 writes beside an install in a free L1 cycle kept in %0d of 9 rounds", 9 - failed),
             failed == 0);
      flush_cache("flush after the buffer reservation");
    endtask

    // Case 11: reads of bank 2 just behind four writes that fill its write
    // buffer, the last read a zero read of a fresh ID. Every read hits and
    // is judged against the six-cycle bound.
    task automatic zero_read_beside_full_buffer(input int distance, inout int worst_zero);
      longint sample;
      int     uid;
      int     judged_before;
      sample = cycle + 12;
      judged_before = exact_judged;
      exact_on = 1'b1;
      uid = 0;
      for (int at = -8; at <= distance; at++) begin
        wait_to_send(sample + at);
        case (at)
          -6, -4, -2, 0: void'(write_line(8'h68, line_at(16'h640, 8'h20 + (at + 6) / 2, 0, 2), '1, random_line()));
          distance:      uid = read_line(8'h70 + 8'(distance), line_at(16'h640, 8'h28 + distance % 4, 1, 2));
          default:       void'(read_line(8'h69, line_at(16'h640, 8'h24 + (at + 8) % 4, (at + 8) % 4, 2)));
        endcase
      end
      wait_idle("zero read beside a full bank buffer");
      exact_on = 1'b0;
      if (read_done.exists(uid) && read_done[uid] - sample - distance - 1 > worst_zero) begin
        worst_zero = int'(read_done[uid] - sample - distance - 1);
      end
    endtask

    task automatic case_zero_beside_buffer();
      int judged_before;
      int late_before;
      int worst_before;
      int worst_zero;
      for (int set = 8'h20; set <= 8'h2B; set++) begin
        for (int slot = 0; slot < 4; slot++) begin
          for (int bank = 0; bank < 4; bank++) preload_line(line_at(16'h640, set, slot, bank), random_line(), set >= 8'h28);
        end
        sure_cached[check_line_of(line_at(16'h640, set, 0, 0))] = 1'b1;
      end
      for (int set = 8'h20; set <= 8'h2B; set++) void'(read_line(8'h6A, line_at(16'h640, set, 3, 3)));
      wait_idle("zero read warm-up");
      tick(20);
      judged_before = exact_judged;
      late_before   = exact_late;
      worst_before  = exact_worst;
      exact_worst   = 0;
      worst_zero    = 0;
      for (int distance = 1; distance <= 8; distance++) zero_read_beside_full_buffer(distance, worst_zero);
      report($sformatf("case 11: reads beside a full bank buffer: %0d judged, %0d late, worst %0d, zero reads worst %0d",
                       exact_judged - judged_before, exact_late - late_before, exact_worst, worst_zero),
             exact_late == late_before && exact_judged - judged_before >= 60);
      if (worst_before > exact_worst) exact_worst = worst_before;
      sure_cached.delete();
      flush_cache("flush after the zero reads");
    endtask

    // Case 12: read misses on six sets whose older way is dirty, taken back
    // to back, then 60 read hits, one a sample. The write-back buffer takes
    // one victim in five cycles, so the later victims wait for it. Each
    // victim costs one L1 cycle for its row read and each miss two more
    // commands, so the stream needs 78 command cycles, and its last READ is
    // due at the 85th edge after the first AR, with no install in between.
    task automatic victims_back_to_back(input int round, inout int worst);
      logic [33:0] line;
      longint      sample;
      longint      last_read;
      int          from;
      for (int set = 0; set < 6; set++) begin
        preload_line(line_at(16'h670, 8'hC0 + 8 * round + set, 0, 0), random_line(), 1'b0);
        preload_line(line_at(16'h671, 8'hC0 + 8 * round + set, 0, 0), random_line(), 1'b0);
        preload_line(line_at(16'h672, 8'hC0 + 8 * round + set, 0, 1), random_line(), 1'b0);
        void'(read_line(8'h71, line_at(16'h670, 8'hC0 + 8 * round + set, 0, 0)));
      end
      wait_idle("victim ways");
      for (int set = 0; set < 6; set++) void'(write_line(8'h72, line_at(16'h670, 8'hC0 + 8 * round + set, 0, 0), '1, random_line()));
      for (int set = 0; set < 6; set++) void'(read_line(8'h71, line_at(16'h671, 8'hC0 + 8 * round + set, 0, 0)));
      wait_idle("victim ways dirty");
      tick(20);

      from   = command_log.size();
      sample = cycle + 4;
      for (int at = 0; at < 66; at++) begin
        wait_to_send(sample + at);
        if (at < 6) line = line_at(16'h672, 8'hC0 + 8 * round + at, 0, 1);
        else line = line_at(16'h660, 8'h30 + below(8), below(4), below(4));
        void'(read_line(8'(below(16)), line));
      end
      wait_idle("victims back to back");
      last_read = 0;
      for (int index = from; index < command_log.size(); index++) begin
        if (command_log[index].op == OP_READ && !is_check_line(command_log[index].addr)) last_read = command_log[index].cycle;
      end
      if (last_read - sample - 1 > worst) worst = int'(last_read - sample - 1);
    endtask

    // Four read misses evict dirty victims. Once the first write-back has
    // been taken, sch_cmd_ready is held low, so the second write-back waits
    // in the output register, the third in the write-back buffer and the
    // fourth victim behind it. Zero reads then come one a sample; they send
    // no command and the queue holds at most two, so each must return
    // within six cycles.
    task automatic zero_reads_beside_victims(input int round);
      logic [33:0] zero_line;
      longint      sample;
      int          from;
      int          reads_seen;
      int          writes_seen;
      int          judged_before;
      int          late_before;
      zero_line = line_at(16'h668, 8'h3C, 0, 0);
      if (round == 0) begin
        for (int index = 0; index < 16; index++) preload_line(zero_line + 34'(index), random_line(), 1'b1);
      end
      void'(read_line(8'h74, zero_line));
      for (int set = 0; set < 4; set++) begin
        preload_line(line_at(16'h680, 8'hE0 + 4 * round + set, 0, 0), random_line(), 1'b0);
        preload_line(line_at(16'h681, 8'hE0 + 4 * round + set, 0, 0), random_line(), 1'b0);
        preload_line(line_at(16'h682, 8'hE0 + 4 * round + set, 0, 1), random_line(), 1'b0);
        void'(read_line(8'h71, line_at(16'h680, 8'hE0 + 4 * round + set, 0, 0)));
      end
      wait_idle("victim ways");
      for (int set = 0; set < 4; set++) void'(write_line(8'h72, line_at(16'h680, 8'hE0 + 4 * round + set, 0, 0), '1, random_line()));
      for (int set = 0; set < 4; set++) void'(read_line(8'h71, line_at(16'h681, 8'hE0 + 4 * round + set, 0, 0)));
      wait_idle("victim ways dirty");
      sure_cached[check_line_of(zero_line)] = 1'b1;
      tick(20);

      from = command_log.size();
      for (int set = 0; set < 4; set++) void'(read_line(8'h75, line_at(16'h682, 8'hE0 + 4 * round + set, 0, 1)));
      writes_seen = 0;
      while (writes_seen == 0) begin
        tick(1);
        for (int index = from; index < command_log.size(); index++) begin
          if (command_log[index].op == OP_WRITE) writes_seen++;
        end
        if (cycle > last_request + 200) begin
          fail("no write-back of the victims beside the zero reads");
          break;
        end
      end
      cmd_hold_until = cycle + 80;

      judged_before    = exact_judged;
      late_before      = exact_late;
      exact_on         = 1'b1;
      zero_under_stall = 1'b1;
      sample = cycle + 6;
      for (int at = 0; at < 48; at++) begin
        wait_to_send(sample + at);
        void'(read_line(8'(8'h80 + at % 16), zero_line + 34'(below(16))));
      end
      wait_idle("zero reads beside waiting victims");
      exact_on         = 1'b0;
      zero_under_stall = 1'b0;
      reads_seen = 0;
      writes_seen = 0;
      for (int index = from; index < command_log.size(); index++) begin
        if (command_log[index].op == OP_READ) reads_seen++;
        if (command_log[index].op == OP_WRITE && command_log[index].cycle < sample + 48) writes_seen++;
      end
      report($sformatf("case 12: zero reads beside waiting victims: %0d of 48 judged, %0d late", exact_judged - judged_before,
                       exact_late - late_before),
             exact_judged - judged_before >= 44 && exact_late == late_before);
      sure_cached.delete();
    endtask

    // Case 13: writes without strobes beside waiting victims. Six read
    // misses evict dirty victims and sch_cmd_ready is held low once the
    // first write-back has been taken, so both write-back buffers stay busy
    // and two more victims wait for them. A write without strobes sends no
    // command and takes no tracker entry, and the queue holds at most two
    // commands, so nothing holds it at L1: a victim row read reserves L1 only
    // with a write-back buffer free. The 32 writes come one a sample, so the
    // last AW is at edge 31 and its B follows eight edges later, through L4
    // and the registers of write_resp. The bar of edge 42 leaves three more,
    // and the stall lasts past it.
    task automatic writes_beside_victims(input int round, inout int worst);
      logic [33:0] quiet_line;
      longint      sample;
      longint      last_b;
      int          uid [32];
      int          from;
      int          writes_seen;
      quiet_line = line_at(16'h6B0, 8'h50, 0, 0);
      for (int set = 0; set < 6; set++) begin
        preload_line(line_at(16'h6A0, 8'h90 + 8 * round + set, 0, 0), random_line(), 1'b0);
        preload_line(line_at(16'h6A1, 8'h90 + 8 * round + set, 0, 0), random_line(), 1'b0);
        preload_line(line_at(16'h6A2, 8'h90 + 8 * round + set, 0, 1), random_line(), 1'b0);
        void'(read_line(8'h76, line_at(16'h6A0, 8'h90 + 8 * round + set, 0, 0)));
      end
      wait_idle("stall victim ways");
      for (int set = 0; set < 6; set++) void'(write_line(8'h77, line_at(16'h6A0, 8'h90 + 8 * round + set, 0, 0), '1, random_line()));
      for (int set = 0; set < 6; set++) void'(read_line(8'h76, line_at(16'h6A1, 8'h90 + 8 * round + set, 0, 0)));
      wait_idle("stall victim ways dirty");
      tick(20);

      from = command_log.size();
      for (int set = 0; set < 6; set++) void'(read_line(8'h78, line_at(16'h6A2, 8'h90 + 8 * round + set, 0, 1)));
      writes_seen = 0;
      while (writes_seen == 0) begin
        tick(1);
        for (int index = from; index < command_log.size(); index++) begin
          if (command_log[index].op == OP_WRITE) writes_seen++;
        end
        if (cycle > last_request + 200) begin
          fail("no write-back of the victims beside the writes without strobes");
          break;
        end
      end
      cmd_hold_until = cycle + 80;

      sample = cycle + 6;
      for (int at = 0; at < 32; at++) begin
        wait_to_send(sample + at);
        uid[at] = write_line(8'(8'h90 + at % 16), quiet_line + 34'(at % 16), '0, random_line());
      end
      wait_idle("writes without strobes beside waiting victims");
      last_b = 0;
      for (int at = 0; at < 32; at++) begin
        if (!write_done.exists(uid[at])) fail($sformatf("no B for write %0d without strobes", at));
        else if (write_done[uid[at]] > last_b) last_b = write_done[uid[at]];
      end
      if (last_b - sample - 1 > worst) worst = int'(last_b - sample - 1);
    endtask

    task automatic case_writes_beside_victims();
      int worst;
      worst = 0;
      for (int round = 0; round < 4; round++) writes_beside_victims(round, worst);
      report($sformatf("case 13: 32 writes without strobes beside waiting victims: last B at edge %0d, at most 42", worst),
             worst <= 42);
      $display("FIGURE victim_stall_last_b_edge %0d", worst);
      flush_cache("flush after the writes beside victims");
    endtask

    task automatic case_victims_back_to_back();
      int worst;
      for (int set = 8'h30; set < 8'h38; set++) begin
        for (int slot = 0; slot < 4; slot++) begin
          for (int bank = 0; bank < 4; bank++) preload_line(line_at(16'h660, set, slot, bank), random_line(), 1'b0);
        end
        void'(read_line(8'h73, line_at(16'h660, set, 0, 0)));
      end
      wait_idle("hit lines warm-up");
      worst = 0;
      for (int round = 0; round < 4; round++) victims_back_to_back(round, worst);
      report($sformatf("case 12: 60 hits behind six dirty victims: last READ at edge %0d, at most 85", worst), worst <= 85);
      $display("FIGURE victim_stream_last_read_edge %0d", worst);
      flush_cache("flush after the victims");
      for (int round = 0; round < 4; round++) zero_reads_beside_victims(round);
      flush_cache("flush after the zero reads beside victims");
    endtask

    // Case 14: 60 full writes to random lines of four check lines of one set,
    // at a 20-cycle round trip. The first two misses reserve both ways, and
    // the writes to the other two check lines replay at L1 until those fills
    // have been installed. The last B is due well within 1000 cycles.
    task automatic case_set_overload();
      int     uid [60];
      int     answered;
      longint start;
      longint last_b;
      for (int check = 0; check < 4; check++) begin
        for (int index = 0; index < 16; index++) preload_line(line_at(16'h500 + check, 8'h10, 0, 0) + 34'(index), random_line(), 1'b0);
      end
      round_trip = 20;
      start = cycle;
      for (int at = 0; at < 60; at++) begin
        uid[at] = write_line(8'(at % 8), line_at(16'h500 + below(4), 8'h10, 0, 0) + 34'(below(16)), '1, random_line());
      end
      answered = 0;
      while (answered < 60 && cycle - start < 3000) begin
        tick(1);
        answered = 0;
        foreach (uid[at]) if (write_done.exists(uid[at])) answered++;
      end
      last_b = cycle - start;
      report($sformatf("case 14: 60 full writes to four check lines of one set: %0d B, last at %0d", answered, last_b),
             answered == 60 && last_b <= 1000);
      $display("FIGURE set_overload_last_b %0d", last_b);
      wait_idle("full writes to four check lines of one set");
      round_trip = 100;
    endtask

    // Case 15: a full write misses in a set whose two ways hold dirty check
    // lines, while reads that hit in other sets arrive one a cycle. The
    // victim's write-back must be shown before its fill data returns, with
    // one fill READ, and the B within a round trip and 60 cycles of the AW.
    task automatic victim_under_reads(input int round, inout int failed, inout int worst, inout int worst_back);
      logic [33:0] line;
      logic [33:0] fill;
      longint      sample;
      longint      fill_at;
      longint      write_back_at;
      int          fills;
      int          uid;
      int          from;
      line = line_at(16'h402, 8'h0A + round, below(4), below(4));
      fill = check_line_of(line);
      from = command_log.size();
      for (int at = 0; at < 260; at++) void'(read_line(8'(below(16)), line_at(16'h400 + below(2), below(8), below(4), below(4))));
      wait_cycle(cycle + 20);
      sample = cycle;
      uid = write_line(8'hA5, line, '1, random_line());
      wait_idle("write miss under read hits");
      fills         = 0;
      fill_at       = 0;
      write_back_at = 0;
      for (int index = from; index < command_log.size(); index++) begin
        if (command_log[index].op == OP_READ && command_log[index].addr == fill) begin
          if (fills == 0) fill_at = command_log[index].cycle;
          fills++;
        end
        if (command_log[index].op == OP_WRITE && is_check_line(command_log[index].addr) && write_back_at == 0
            && (command_log[index].addr == check_line_of(line_at(16'h400, 8'h0A + round, 0, 0))
                || command_log[index].addr == check_line_of(line_at(16'h401, 8'h0A + round, 0, 0)))) begin
          write_back_at = command_log[index].cycle;
        end
      end
      if (fills != 1 || write_back_at == 0 || write_back_at >= fill_at + round_trip
          || write_done[uid] - sample > round_trip + 60) begin
        failed++;
        $display("NOTE  case 15 round %0d: %0d fill READs, first at %0d, write-back at %0d, B at %0d", round, fills,
                 fill_at - sample, write_back_at - sample, write_done[uid] - sample);
      end
      if (write_done[uid] - sample > worst) worst = int'(write_done[uid] - sample);
      if (write_back_at - fill_at > worst_back) worst_back = int'(write_back_at - fill_at);
    endtask

    task automatic case_victim_under_reads();
      int failed;
      int worst;
      int worst_back;
      for (int set = 0; set < 8; set++) begin
        for (int slot = 0; slot < 4; slot++) begin
          for (int bank = 0; bank < 4; bank++) begin
            preload_line(line_at(16'h400, set, slot, bank), random_line(), 1'b0);
            preload_line(line_at(16'h401, set, slot, bank), random_line(), 1'b0);
          end
        end
        void'(read_line(8'h60, line_at(16'h400, set, 0, 0)));
        void'(read_line(8'h60, line_at(16'h401, set, 0, 0)));
      end
      for (int round = 0; round < 4; round++) begin
        for (int tag = 0; tag < 3; tag++) begin
          for (int slot = 0; slot < 4; slot++) begin
            for (int bank = 0; bank < 4; bank++) preload_line(line_at(16'h400 + tag, 8'h0A + round, slot, bank), random_line(), 1'b0);
          end
        end
        void'(read_line(8'h61, line_at(16'h400, 8'h0A + round, 0, 0)));
        void'(read_line(8'h61, line_at(16'h401, 8'h0A + round, 0, 0)));
      end
      wait_idle("victim ways and hit lines");
      for (int round = 0; round < 4; round++) begin
        void'(write_line(8'h62, line_at(16'h400, 8'h0A + round, 0, 0), '1, random_line()));
        void'(write_line(8'h62, line_at(16'h401, 8'h0A + round, 0, 0), '1, random_line()));
      end
      wait_idle("victim ways dirty");
      failed     = 0;
      worst      = 0;
      worst_back = 0;
      for (int round = 0; round < 4; round++) victim_under_reads(round, failed, worst, worst_back);
      report($sformatf("case 15: write miss beside read hits: %0d of 4 rounds late, write-back %0d after the fill READ, B at %0d",
                       failed, worst_back, worst), failed == 0);
      $display("FIGURE victim_under_reads_worst_b %0d", worst);
    endtask

    // Case 16: reads of random lines of one uncached check line of zero lines
    // arrive one a cycle for 300 cycles. The fill returns into a slot with a
    // line buffer, and its install from that buffer must not wait for the
    // stream to end. Until the install every read sends its READ; after it
    // a read of a zero line is a hit and sends none. The last READ may come
    // 40 cycles after the fill data: 15 cycles of waiting, up to 5 for the
    // lookups of the check line in LA to L4, the reserved cycle, and the
    // six-cycle read path.
    task automatic case_install_under_reads();
      logic [33:0] base;
      logic [33:0] fill;
      longint      fill_at;
      longint      last_read;
      int          fills;
      int          from;
      base = line_at(16'h700, 8'h5C, 0, 0);
      fill = check_line_of(base);
      for (int index = 0; index < 16; index++) preload_line(base + 34'(index), random_line(), 1'b1);
      from = command_log.size();
      for (int at = 0; at < 300; at++) void'(read_line(8'(below(16)), base + 34'(below(16))));
      wait_idle("reads of one check line during its install");
      fills     = 0;
      fill_at   = 0;
      last_read = 0;
      for (int index = from; index < command_log.size(); index++) begin
        if (command_log[index].op == OP_READ && command_log[index].addr == fill) begin
          if (fills == 0) fill_at = command_log[index].cycle;
          fills++;
        end
        if (command_log[index].op == OP_READ && check_line_of(command_log[index].addr) == fill) begin
          last_read = command_log[index].cycle;
        end
      end
      report($sformatf("case 16: reads of one check line during its install: %0d fill READ, last line READ %0d after the fill data, at most 40",
                       fills, last_read - fill_at - round_trip), fills == 1 && last_read - fill_at - round_trip <= 40);
      $display("FIGURE install_under_reads_last_read %0d", last_read - fill_at - round_trip);
    endtask

    // Case 17: after a flush, one request to each of the 256 sets in turn,
    // each a miss into an invalid way of a check line that is not cached.
    // No set sees a second request and no way holds a victim, so every miss
    // sends exactly one fill READ and no check line is written back.
    function automatic logic [511:0] nonzero_bytes();
      logic [511:0] value;
      value = random_line();
      for (int index = 0; index < 64; index++) if (value[8*index +: 8] == 8'h00) value[8*index +: 8] = 8'h5A;
      return value;
    endfunction

    task automatic sweep_sets(input int trip, input int tag, inout int failed);
      logic [33:0] line;
      int          from;
      int          fill_reads;
      int          write_backs;
      int          repeats;
      int          fills [logic [33:0]];
      round_trip = trip;
      for (int set = 0; set < 256; set++) begin
        for (int index = 0; index < 16; index++) preload_line(line_at(tag, set, 0, 0) + 34'(index), random_line(), 1'b0);
      end
      from = command_log.size();
      for (int set = 0; set < 256; set++) begin
        line = line_at(tag, set, below(4), below(4));
        while (ar_queue.size() + aw_queue.size() >= 3) tick(1);
        case (below(3))
          0:       void'(write_line(8'(below(16)), line, '1, random_line()));
          1:       void'(write_line(8'(below(16)), line, random_partial_strobes(), nonzero_bytes()));
          default: void'(read_line(8'(below(16)), line));
        endcase
      end
      wait_idle("one request to each set");
      fill_reads  = 0;
      write_backs = 0;
      repeats     = 0;
      for (int index = from; index < command_log.size(); index++) begin
        if (!is_check_line(command_log[index].addr)) continue;
        if (command_log[index].op == OP_READ) begin
          fill_reads++;
          if (fills.exists(command_log[index].addr)) repeats++;
          else fills[command_log[index].addr] = 1;
        end
        else begin
          write_backs++;
        end
      end
      $display("NOTE  case 17 round trip %0d: %0d fill READs for 256 misses, %0d read again, %0d check line writes",
               trip, fill_reads, repeats, write_backs);
      if (fill_reads != 256 || repeats != 0 || write_backs != 0) failed++;
      round_trip = 100;
    endtask

    task automatic case_sweep_sets();
      int failed;
      failed = 0;
      for (int round = 0; round < 4; round++) begin
        flush_cache("flush before one request to each set");
        sweep_sets(round % 2 == 0 ? 100 : 60, 16'hB40 + round, failed);
      end
      report($sformatf("case 17: one miss to each set, %0d of 4 rounds with a fill read again or a write-back", failed),
             failed == 0);
    endtask

    // Case 18: a read that meets the returning fill of its check line. Two
    // read misses of other sets take both line buffers, so the fill of the
    // check line has none. A second read of that check line is taken from 8
    // cycles before to 6 cycles after the fill data. A full write then
    // updates the installed line, two misses of the set evict it, and a read
    // of the written line, accepted after the write's B, must return the new
    // data. The check line must be read by one fill READ up to that read.
    task automatic read_meets_fill(input int offset, inout int failed);
      logic [33:0] lines [7];
      logic [33:0] check;
      longint      seen;
      longint      ret;
      longint      last_at;
      int          count_before;
      int          fills;
      int          uid;
      lines = '{34'h38_0588, 34'h38_1ADB, 34'h37_0037, 34'h37_0038, 34'h37_0039, 34'h37_1032, 34'h37_2039};
      check = check_line_of(lines[2]);
      round_trip = 100;
      flush_cache("flush before a read meets its check line's fill");
      foreach (lines[index]) preload_line(lines[index], nonzero_bytes(), 1'b0);
      count_before = reads_of(check);
      void'(read_line(8'h90, lines[0]));
      tick(1);
      void'(read_line(8'h91, lines[1]));
      tick(1);
      void'(read_line(8'h92, lines[2]));
      wait_command_read(check, count_before, seen);
      ret = seen + round_trip;
      wait_to_send(ret + offset);
      void'(read_line(8'h93, lines[3]));
      tick(30);
      uid = write_line(8'h94, lines[4], '1, nonzero_bytes());
      void'(read_line(8'h95, lines[5]));
      tick(1);
      void'(read_line(8'h96, lines[6]));
      wait_write(uid);
      tick(20);
      last_at = cycle;
      void'(read_newest(8'h97, lines[4]));
      wait_idle("a read meets its check line's fill");
      fills = 0;
      foreach (command_log[index]) begin
        if (command_log[index].cycle > seen - 4 && command_log[index].cycle < last_at
            && command_log[index].op == OP_READ && command_log[index].addr == check) fills++;
      end
      if (fills != 1) begin
        failed++;
        $display("NOTE  case 18 offset %0d: %0d fill READs of %h before the read-back", offset, fills, check);
      end
      round_trip = 100;
    endtask

    task automatic case_read_meets_fill();
      int failed;
      int errors_before;
      int data_failed;
      failed      = 0;
      data_failed = 0;
      for (int offset = -8; offset <= 6; offset++) begin
        errors_before = errors;
        read_meets_fill(offset, failed);
        if (errors != errors_before) data_failed++;
      end
      report($sformatf("case 18: read meets its fill, 15 offsets: %0d with a second fill READ, %0d with a port error",
                       failed, data_failed), failed == 0 && data_failed == 0);
    endtask

    // Cases 19 and 20: after a flush, one request to each of the 256 sets in
    // turn, as in case 17, and to each set a read of another line of the
    // same check line, presented a round trip and 1 to 40 cycles after the
    // first request was accepted. The requests to one set are more than a
    // round trip apart, so each check line must be read by exactly one fill
    // READ. Case 19 offers a first request every gap cycles, so that the
    // command port is not saturated and each lookup follows its acceptance
    // closely. Case 20 (gap 0) offers them as fast as AXI takes them, up to
    // three waiting, so that lookups fall behind their acceptance.
    task automatic sweep_second_reads(input int trip, input int tag, input int gap, input int which, inout int failed);
      typedef struct {
        int          uid;
        bit          write;
        logic [33:0] line;
        longint      due;
      } sweep_item_t;
      sweep_item_t firsts [$];
      sweep_item_t seconds [$];
      sweep_item_t item;
      int          set;
      int          from;
      int          fill_reads;
      int          repeats;
      int          write_backs;
      int          fills [logic [33:0]];
      longint      next_at;
      round_trip = trip;
      next_at    = 0;
      for (int line_set = 0; line_set < 256; line_set++) begin
        for (int index = 0; index < 16; index++) preload_line(line_at(tag, line_set, 0, 0) + 34'(index), random_line(), 1'b0);
      end
      from = command_log.size();
      set  = 0;
      while (set < 256 || firsts.size() != 0 || seconds.size() != 0) begin
        if (set < 256 && ar_queue.size() + aw_queue.size() < 3 && (gap == 0 || cycle >= next_at)) begin
          next_at    = cycle + gap;
          item.line  = line_at(tag, set, below(4), below(4));
          item.write = 1'b1;
          case (below(3))
            0:       item.uid = write_line(8'(below(16)), item.line, '1, random_line());
            1:       item.uid = write_line(8'(below(16)), item.line, random_partial_strobes(), nonzero_bytes());
            default: begin
              item.uid   = read_line(8'(below(16)), item.line);
              item.write = 1'b0;
            end
          endcase
          firsts.push_back(item);
          set++;
        end
        tick(1);
        for (int index = firsts.size() - 1; index >= 0; index--) begin
          bit queued;
          queued = 1'b0;
          if (firsts[index].write) begin
            foreach (aw_queue[at]) if (aw_queue[at].uid == firsts[index].uid) queued = 1'b1;
          end else begin
            foreach (ar_queue[at]) if (ar_queue[at].uid == firsts[index].uid) queued = 1'b1;
          end
          if (!queued) begin
            item      = firsts[index];
            item.line = {item.line[33:4], 4'(item.line[3:0] + 4'd1 + 4'(below(15)))};
            item.due  = cycle + trip + 1 + below(40);
            seconds.push_back(item);
            firsts.delete(index);
          end
        end
        for (int index = seconds.size() - 1; index >= 0; index--) begin
          if (cycle >= seconds[index].due) begin
            void'(read_line(8'(below(16)), seconds[index].line));
            seconds.delete(index);
          end
        end
      end
      wait_idle("one request and a later read to each set");
      fill_reads  = 0;
      write_backs = 0;
      repeats     = 0;
      for (int index = from; index < command_log.size(); index++) begin
        if (!is_check_line(command_log[index].addr)) continue;
        if (command_log[index].op == OP_READ) begin
          fill_reads++;
          if (fills.exists(command_log[index].addr)) repeats++;
          else fills[command_log[index].addr] = 1;
        end
        else begin
          write_backs++;
        end
      end
      $display("NOTE  case %0d round trip %0d: %0d fill READs for 256 check lines, %0d read again, %0d check line writes",
               which, trip, fill_reads, repeats, write_backs);
      if (fill_reads != 256 || repeats != 0 || write_backs != 0) failed++;
      round_trip = 100;
    endtask

    task automatic case_sweep_second_reads(input int which);
      int failed;
      failed = 0;
      for (int round = 0; round < 2; round++) begin
        flush_cache("flush before one request and a later read to each set");
        sweep_second_reads(round == 0 ? 100 : 60, 16'hB50 + 2 * (which - 19) + round, which == 19 ? 4 : 0, which, failed);
      end
      report($sformatf("case %0d: a later read to each set, %0d of 2 rounds with a fill read again or a write-back",
                       which, failed), failed == 0);
    endtask

    task automatic test_cases();
      real    rate;
      longint start_cycle;
      longint end_cycle;
      int     first_acks;
      int     which;
      int     judged_before;
      int     refused;
      int     last_case;

      if (!$value$plusargs("case=%d", which)) which = 0;
      // +case_last=N ends a run of all cases after case N
      if (!$value$plusargs("case_last=%d", last_case)) last_case = 20;

      if (which == 0 || which == 1) begin
        step_begin();
        case_merge_race();
        step_end("case 1: write merged as the entry's completion starts");
      end

      if (which == 0 || which == 2) begin
        step_begin();
        case_victim_rows();
        step_end("case 2: victim and flush with row updates in flight");
      end

      if (which == 0 || which == 3) begin
        step_begin();
        case_slot_after_install(carve_base + 34'h740);
        case_slot_after_install(carve_base + 34'h741);
        case_slot_after_install(carve_base + 34'h742);
        flush_cache("slot flush");
        step_end("case 3: field written after its slot was installed and evicted");
      end

      if (which == 0 || which == 4) begin
        step_begin();
        errors_allowed = 1'b1;
        case_poison(34'h7800);
        expect_events("case 4 poison");
        errors_allowed = 1'b0;
        step_end("case 4: poison survives partial writes, wins over zero");
      end

      // Case 5: partial writes that miss, each under its own check line
      if (which == 0 || which == 5) begin
        step_begin();
        line_list.delete();
        for (int index = 0; index < 300; index++) begin
          line_list.push_back(34'h4_0000 + 34'(16 * index) + 34'(below(16)));
          preload_line(line_list[index], random_line(), 1'b0);
        end
        first_acks = int'(data_write_acks);
        foreach (line_list[index]) void'(write_line(8'(index % 16), line_list[index], random_partial_strobes(), random_line()));
        while (data_write_acks < longint'(first_acks) + 25) tick(1);
        start_cycle = cycle;
        while (data_write_acks < longint'(first_acks) + 275) tick(1);
        end_cycle = cycle;
        wait_idle("partial writes that miss");
        rate = 250.0 * 1000.0 / real'(end_cycle - start_cycle);
        report($sformatf("case 5: partial writes that miss run at %0.1f per kcycle (at least 200)", rate), rate >= 200.0);
        step_end("case 5: partial writes that miss, each under its own check line");
      end

      // Case 6: row updates while the pipeline stalls
      if (which == 0 || which == 6) begin
        step_begin();
        for (int index = 0; index < 16; index++) preload_line(34'h3800 + 34'(index), random_line(), index % 3 == 0);
        void'(read_line(8'h01, 34'h3801));
        wait_idle("stall warm-up");
        cmd_stall_percent  = 40;
        r_stall_percent    = 20;
        return_gap_percent = 30;
        row_pattern(34'h3800, 12, 25);
        all_ready();
        flush_cache("stall flush");
        sweep("stall read-back", 64);
        step_end("case 6: row updates with command and R stalls");
      end

      // Case 7: read hits and zero returns keep their bound when L1 meets an install
      if (which == 0 || which == 7) begin
        step_begin();
        flush_cache("flush before the install sweep");
        judged_before = hit_judged;
        for (int delta = 0; delta <= 12; delta++) hit_across_install(delta, 1'b0);
        for (int delta = 0; delta <= 12; delta++) hit_across_install(delta, 1'b1);
        for (int delta = 0; delta <= 12; delta++) hit_across_victims(delta, 1'b0);
        for (int delta = 0; delta <= 12; delta++) hit_across_victims(delta, 1'b1);
        report($sformatf("case 7: bound judged on %0d of 52 reads, worst %0d, bound 6", hit_judged - judged_before,
                         hit_worst), hit_judged - judged_before == 52 && hit_worst <= 6);
        step_end("case 7: read hit and zero return across an install or a victim");
      end

      // Case 8: SET_CARVE while a check line is pending or just installed
      if (which == 0 || which == 8) begin
        step_begin();
        refused = 0;
        for (int write_miss = 0; write_miss < 2; write_miss++) begin
          carve_across_fill(4, 1'(write_miss), refused);
          for (int offset = 116; offset <= 130; offset++) carve_across_fill(offset, 1'(write_miss), refused);
        end
        report($sformatf("case 8: SET_CARVE refused in %0d of 32 rounds", refused), refused == 32);
        flush_cache("flush after SET_CARVE");
        step_end("case 8: SET_CARVE with a fill pending or just installed: SLVERR");
      end

      // Case 9: a bank write buffer filled while reads hold its rows
      if (which == 0 || which == 9) begin
        step_begin();
        flush_cache("flush before the bank buffer fill");
        for (int shift = 0; shift < 4; shift++) bank_buffer_fill(1, shift);
        flush_cache("flush after the bank buffer fill");
        step_end("case 9: bank write buffer filled under reads of its sets");
      end

      // Case 10: a bank write buffer filling on an L1 cycle reserved by the check cache
      if (which == 0 || which == 10) begin
        step_begin();
        flush_cache("flush before the buffer reservation");
        case_buffer_reservation();
        step_end("case 10: field updates kept beside a reserved L1 cycle");
      end

      // Case 11: a zero read held by a full bank write buffer
      if (which == 0 || which == 11) begin
        step_begin();
        flush_cache("flush before the zero reads");
        case_zero_beside_buffer();
        step_end("case 11: zero read and read hits beside a full bank buffer");
      end

      // Case 12: back-to-back dirty victims under a stream of read hits
      if (which == 0 || which == 12) begin
        step_begin();
        flush_cache("flush before the victims");
        case_victims_back_to_back();
        step_end("case 12: read hits pass while dirty victims wait for the write-back buffer");
      end

      // Case 13: writes without strobes while victims wait under a command stall
      if (which == 0 || which == 13) begin
        step_begin();
        flush_cache("flush before the writes beside victims");
        case_writes_beside_victims();
        step_end("case 13: writes without strobes pass while victims wait for the write-back buffers");
      end

      // Case 14: full writes to more check lines of one set than it has ways
      if (which == 0 || which == 14) begin
        step_begin();
        flush_cache("flush before the writes to one set");
        case_set_overload();
        flush_cache("flush after the writes to one set");
        step_end("case 14: full writes to four check lines of one set all complete");
      end

      // Case 15: a victim's row read beside a stream of read hits
      if (which == 0 || which == 15) begin
        step_begin();
        case_victim_under_reads();
        flush_cache("flush after the victims beside read hits");
        step_end("case 15: victim written back before its fill returns under read hits");
      end

      // Case 16: a late install beside a stream of reads of its own check line
      if (which == 0 || which == 16) begin
        step_begin();
        case_install_under_reads();
        flush_cache("flush after the reads of one check line");
        step_end("case 16: fill installed from its line buffer under reads of its check line");
      end

      // Case 17: one miss to each set after a flush
      if (which == 0 || which == 17) begin
        step_begin();
        case_sweep_sets();
        flush_cache("flush after one request to each set");
        step_end("case 17: one fill READ for each miss into an invalid way");
      end

      // Case 18: a read that meets its check line's returning fill
      if ((which == 0 && last_case >= 18) || which == 18) begin
        step_begin();
        case_read_meets_fill();
        flush_cache("flush after the reads that meet a fill");
        step_end("case 18: a read that meets its fill takes no fill of its own");
      end

      // Case 19: a later read to each set after one request to each, paced
      if ((which == 0 && last_case >= 19) || which == 19) begin
        step_begin();
        case_sweep_second_reads(19);
        flush_cache("flush after the later reads to each set");
        step_end("case 19: one fill READ for each check line under later reads");
      end

      // Case 20: the same as fast as AXI takes the requests
      if ((which == 0 && last_case >= 20) || which == 20) begin
        step_begin();
        case_sweep_second_reads(20);
        flush_cache("flush after the later reads to each set at full rate");
        step_end("case 20: one fill READ for each check line at full rate");
      end
    endtask

    // ==========================================================================
    // Test: errors
    // ==========================================================================
    // Check-field vectors from the reference model: each line is stored with its
    // flips under its own uncached check line and read once.
    logic [1627:0] vectors [512];

    task automatic check_field_vectors();
      int count;
      int encoder_faults;
      foreach (vectors[index]) vectors[index] = '0;
      $readmemh("tests/cases/hsiao_vectors.hex", vectors);
      count          = 0;
      encoder_faults = 0;
      for (int index = 0; index < 512; index++) begin
        logic [511:0] data;
        logic [31:0]  field;
        logic [511:0] data_flip;
        logic [31:0]  field_flip;
        logic [3:0]   outcome;
        logic [511:0] rdata;
        logic [33:0]  line;
        version_t     state;
        if (vectors[index] == '0) break;
        data       = vectors[index][1627:1116];
        field      = vectors[index][1115:1084];
        data_flip  = vectors[index][1083:572];
        field_flip = vectors[index][571:540];
        outcome    = vectors[index][519:516];
        rdata      = vectors[index][511:0];
        // A full write of zeros stores a zero line.
        if (field != (data == '0 ? ZERO_FIELD : data_field(data))) begin
          encoder_faults++;
          fail($sformatf("vector %0d: field %h, the bench's encoder gives %h", index, field, data_field(data)));
        end
        line = 34'h2_0000 + 34'(16 * index) + 34'(index % 16);
        preload_line(line, data, 1'b0);
        dram[line] = data ^ data_flip;
        dram_set_field(line, field ^ field_flip);
        state        = '0;
        state.data   = rdata;
        state.ce     = outcome == 4'd1;
        state.ue     = outcome == 4'd2;
        state.poison = outcome == 4'd4;
        versions[line][0] = state;
        injected[line]    = 1'b1;
        while (ar_queue.size() > 4) tick(1);
        void'(read_line(8'(index % 8), line));
        count++;
      end
      wait_idle("check-field vectors");
      report($sformatf("check-field vectors: %0d read, encoder agrees", count), count >= 100 && encoder_faults == 0);
    endtask

    // Two writes in consecutive cycles to an uncorrectable line whose check
    // line is not cached. They merge into one RMW, and their strobes cover
    // the line, so the line is written clean (section 5 of the interface).
    // The scoreboard takes each write alone, so both records are given the
    // merged outcome once both are accepted.
    task automatic covering_merge(input logic [33:0] line, input logic [63:0] strb, input bit zero_second);
      logic [511:0] data_first;
      logic [511:0] data_second;
      logic [511:0] merged;
      logic [31:0]  field;
      int           first_uid;
      int           second_uid;
      int           read_uid;
      int           reads_before;
      int           writes_before;
      int           writex_before;
      string        what;

      what = zero_second ? "partial, then full write of zeros" : "two partial writes";
      preload_line(line, random_line(), 1'b0);
      flip_data(line, 7, 9);
      data_first  = random_line() | {64{8'h01}};
      data_second = zero_second ? '0 : random_line() | {64{8'h01}};
      merged      = merge_bytes(data_first, data_second, zero_second ? '1 : ~strb);
      reads_before  = reads_of(line);
      writes_before = writes_of(line);
      writex_before = writex_of(line);

      first_uid  = write_line(8'h0C, line, strb, data_first);
      second_uid = write_line(8'h0D, line, zero_second ? '1 : ~strb, data_second);
      while (aw_queue.size() != 0) tick(1);
      foreach (writes[index]) begin
        if (writes[index].uid == first_uid || writes[index].uid == second_uid) begin
          writes[index].resp = OKAY;
          versions[line][writes[index].version].poison = 1'b0;
        end
      end
      wait_write(second_uid);
      wait_idle(what);

      report($sformatf("covering merge, %s: B %s and %s", what, resp_name(write_resp[first_uid]),
                       resp_name(write_resp[second_uid])),
             write_resp[first_uid] == OKAY && write_resp[second_uid] == OKAY);
      report($sformatf("covering merge, %s: %0d READ, %0d WRITE, %0d WRITEX", what, reads_of(line) - reads_before,
                       writes_of(line) - writes_before, writex_of(line) - writex_before),
             reads_of(line) - reads_before == 1
             && writes_of(line) - writes_before == (zero_second ? 0 : 1)
             && writex_of(line) - writex_before == (zero_second ? 1 : 0));
      read_uid = read_line(8'h0E, line);
      wait_read(read_uid);
      report($sformatf("covering merge, %s: read from the cache %s", what, resp_name(read_resp[read_uid])),
             read_resp[read_uid] == OKAY && read_data[read_uid] == merged);

      // Field as written back
      flush_cache(what);
      field = dram_field(line);
      report($sformatf("covering merge, %s: field %h written back", what, field),
             zero_second ? field == ZERO_FIELD : field == data_field(merged));
      read_uid = read_line(8'h0E, line);
      wait_read(read_uid);
      report($sformatf("covering merge, %s: read from DRAM %s", what, resp_name(read_resp[read_uid])),
             read_resp[read_uid] == OKAY && read_data[read_uid] == merged);
      wait_idle(what);
    endtask

    task automatic test_errors();
      int           bits [6];
      logic [33:0]  line;
      logic [33:0]  last_ce;
      logic [33:0]  last_ue;
      int           packet_uid;
      longint       commands_before;
      logic [33:0]  decerr_lines [5];
      bit           untouched;

      bits = '{0, 77, 255, 256, 400, 511};
      preload_range(34'h6000, 256, 0);
      for (int index = 0; index < 16; index++) preload_line(34'h6100 + 34'(index), random_line(), 1'b1);
      warm_range(34'h6000, 8);
      errors_allowed = 1'b1;
      step_begin();
      check_field_vectors();
      expect_events("check-field vectors");
      step_end("check-field vectors: data, responses and events");

      packet_uid = send_packet(PKT_CLEAR_LOG, 0, 0, 0, 0, OKAY);
      wait_write(packet_uid);
      check_log("after CLEAR_LOG", 0, 0, 34'h0, 34'h0);

      // Corrected data bits
      step_begin();
      foreach (bits[index]) begin
        line = 34'h6000 + 34'(16 * index + 1);
        flip_data(line, bits[index], -1);
        void'(read_line(8'h01, line));
        wait_idle("corrected read");
        last_ce = line;
      end
      void'(read_line(8'h01, last_ce));
      wait_idle("second corrected read");
      expect_events("corrected data bits");
      check_log("corrected data bits", 7, 0, last_ce, 34'h0);
      step_end("single data-bit errors corrected in both halves");

      // Corrected check bits, read from DRAM after a flush
      step_begin();
      flush_cache("flush before check-bit errors");
      foreach (bits[index]) begin
        if (index >= 4) break;
        line = 34'h6080 + 34'(16 * index + 2);
        flip_field(line, index == 0 ? 0 : index == 1 ? 9 : index == 2 ? 10 : 19, -1);
        void'(read_line(8'h02, line));
        wait_idle("check-bit read");
        last_ce = line;
      end
      void'(read_line(8'h02, last_ce));
      wait_idle("check-bit read again");
      expect_events("corrected check bits");
      check_log("corrected check bits", 12, 0, last_ce, 34'h0);
      step_end("single check-bit errors corrected, also from the cache");

      // One copy of a flag
      step_begin();
      flip_field(34'h6103, 21, -1);
      flip_field(34'h60C3, 24, -1);
      void'(read_line(8'h03, 34'h6103));
      void'(read_line(8'h03, 34'h60C3));
      wait_idle("flag copies");
      expect_events("single flag copies");
      step_end("one wrong copy of the zero or poison flag is outvoted");

      // Uncorrectable data and check bits
      step_begin();
      flip_data(34'h6005, 3, 100);
      void'(read_line(8'h04, 34'h6005));
      wait_idle("uncorrectable data");
      flip_field(34'h60D4, 2, 6);
      void'(read_line(8'h04, 34'h60D4));
      wait_idle("uncorrectable check bits");
      last_ue = 34'h60D4;
      expect_events("uncorrectable errors");
      check_log("uncorrectable errors", 12, 2, last_ce, last_ue);
      step_end("uncorrectable errors: SLVERR with the raw data");

      // Poison from a partial write to an uncorrectable line
      step_begin();
      void'(write_line(8'h05, 34'h6005, 64'h0000_0000_FFFF_0000, random_line()));
      wait_idle("partial write to an uncorrectable line");
      check_log("read-modify-write of an uncorrectable line", 12, 3, last_ce, 34'h6005);
      void'(read_line(8'h05, 34'h6005));
      wait_idle("read of a poisoned line");
      void'(write_line(8'h05, 34'h6005, 64'h0000_0000_0000_00F0, random_line()));
      wait_idle("second partial write");
      void'(read_line(8'h05, 34'h6005));
      wait_idle("poison after a second partial write");
      void'(write_line(8'h05, 34'h6005, '1, random_line()));
      void'(read_line(8'h05, 34'h6005));
      wait_idle("full write over poison");
      expect_events("poison");
      step_end("poison: SLVERR on B and reads, kept until a full write");

      // Merges that cover an uncorrectable line
      step_begin();
      covering_merge(34'h3_3FDDA, 64'hF352_520A_97D8_8462, 1'b0);
      covering_merge(34'h3_3FE5B, 64'h0000_0000_FFFF_0000, 1'b1);
      expect_events("covering merges");
      check_log("covering merges", 12, 5, last_ce, 34'h3_3FE5B);
      step_end("merged writes that cover an uncorrectable line: OKAY, clean");

      // Clear the log
      step_begin();
      packet_uid = send_packet(PKT_CLEAR_LOG, 0, 0, 0, 0, OKAY);
      wait_write(packet_uid);
      check_log("CLEAR_LOG", 0, 0, 34'h0, 34'h0);
      step_end("CLEAR_LOG clears counts and lines");
      errors_allowed = 1'b0;

      // Bad requests on both channels, some behind reads of the same ID
      step_begin();
      commands_before = commands_total;
      for (int index = 0; index < 16; index++) preload_line(34'h6E00 + 34'(index), random_line(), 1'b0);
      void'(issue_read(8'h07, {34'h6E01, 6'd0}, 8'd3, 3'd6, 1'b0));
      void'(issue_read(8'h07, {34'h6E02, 6'd0}, 8'd0, 3'd5, 1'b0));
      void'(issue_read(8'h07, {34'h6E03, 6'h20}, 8'd0, 3'd6, 1'b0));
      void'(issue_read(8'h07, CONFIG_BASE, 8'd1, 3'd6, 1'b0));
      void'(issue_read(8'h07, {34'h6E04, 6'd0}, 8'd255, 3'd6, 1'b0));
      void'(issue_read(8'h08, {34'h6E05, 6'd0}, 8'd15, 3'd7, 1'b0));
      void'(issue_write(8'h07, {34'h6E06, 6'd0}, 8'd2, 3'd6, '1, random_line(), OKAY));
      void'(issue_write(8'h07, {34'h6E07, 6'd0}, 8'd0, 3'd4, '1, random_line(), OKAY));
      void'(issue_write(8'h07, {34'h6E08, 6'h08}, 8'd0, 3'd6, '1, random_line(), OKAY));
      void'(issue_write(8'h07, CONFIG_BASE, 8'd1, 3'd6, '1, {480'd0, 32'(PKT_FLUSH)}, OKAY));
      void'(issue_write(8'h08, {34'h6E09, 6'd0}, 8'd7, 3'd6, '1, random_line(), OKAY));
      wait_idle("bad requests");
      report("bad requests issue no scheduler command", commands_total == commands_before);
      void'(read_line(8'h09, 34'h6010));
      void'(issue_read(8'h09, {34'h6E0A, 6'd0}, 8'd2, 3'd6, 1'b0));
      void'(read_line(8'h09, 34'h6020));
      void'(issue_write(8'h09, {34'h6E0B, 6'd0}, 8'd1, 3'd6, '1, random_line(), OKAY));
      void'(write_line(8'h09, 34'h6030, '1, random_line()));
      wait_idle("bad requests between good ones");
      untouched = 1'b1;
      for (int index = 0; index < 16; index++) begin
        if (reads_of(34'h6E00 + 34'(index)) != 0 || writes_of(34'h6E00 + 34'(index)) != 0) untouched = 1'b0;
      end
      report("no command for the lines of bad requests", untouched);
      step_end("bad bursts: SLVERR, AxLEN + 1 read beats, one B");

      // DECERR at the carve-out and above the protected range
      step_begin();
      decerr_lines = '{34'h2_0000_0000, 34'h2_0000_0007, 34'h2_1FFF_FFFF, 34'h2_2000_0000, 34'h3_FFFF_FF00};
      commands_before = commands_total;
      foreach (decerr_lines[index]) begin
        void'(read_line(8'h0A, decerr_lines[index]));
        void'(write_line(8'h0A, decerr_lines[index], '1, random_line()));
      end
      wait_idle("DECERR");
      report("DECERR requests issue no scheduler command", commands_total == commands_before);
      void'(write_line(8'h0B, 34'h1_FFFF_FFFF, '1, random_line()));
      void'(read_line(8'h0B, 34'h1_FFFF_FFFF));
      wait_idle("last protected line");
      flush_cache("errors flush");
      report("last protected line keeps its field in the last carve-out line", reads_of(34'h2_1FFF_FFFF) + writes_of(34'h2_1FFF_FFFF) >= 1);
      void'(read_line(8'h0B, 34'h1_FFFF_FFFF));
      wait_idle("last protected line read-back");
      step_end("DECERR for the carve-out and beyond, OKAY for the last protected line");

      errors_allowed = 1'b1;
      sweep("errors read-back", 256);
      expect_events("errors read-back");
    endtask

    // ==========================================================================
    // Test: configuration
    // ==========================================================================
    task automatic expect_registers(input string what, input logic [2:0] status);
      logic [511:0] value;
      read_registers(value);
      report($sformatf("%s: STATUS %b", what, value[32*REG_STATUS +: 3]), value[32*REG_STATUS +: 3] == status);
    endtask

    task automatic packet_and_wait(input string what, input logic [7:0] opcode, input logic [31:0] word1,
                                   input logic [31:0] word2, input logic [31:0] word3, input logic [31:0] word4,
                                   input logic [1:0] expected);
      int uid;
      uid = send_packet(opcode, word1, word2, word3, word4, expected);
      wait_write(uid);
      report($sformatf("%s: %s", what, resp_name(expected)), write_resp[uid] == expected);
    endtask

    task automatic set_carve_packet(input string what, input logic [33:0] base, input logic [33:0] limit,
                                    input logic [1:0] expected);
      packet_and_wait(what, PKT_SET_CARVE, base[31:0], {30'd0, base[33:32]}, limit[31:0], {30'd0, limit[33:32]}, expected);
    endtask

    task automatic init_packet(input string what, input logic [33:0] first, input int count, input logic [1:0] expected);
      packet_and_wait(what, PKT_INIT, first[31:0], {30'd0, first[33:32]}, 32'(count), 32'd0, expected);
    endtask

    // Every set and way holds a dirty check line through an eviction and a
    // flush. Tags 0 and 1 of each set are written on a miss, a read of tag 2
    // evicts tag 0 and a read of tag 0 evicts tag 1. Writes to tags 2 and 0
    // then leave every way dirty, and the flush writes back 512 check lines.
    // Requests to one set are a round trip apart, so every fill READ and
    // write-back is predicted.
    task automatic set_sweep();
      logic [33:0] first;
      int          from;
      int          fills;
      int          write_backs;
      int          expected_fills [5];
      int          expected_write_backs [5];
      first = 34'hC_0000;
      expected_fills       = '{256, 256, 256, 256, 0};
      expected_write_backs = '{0, 0, 256, 256, 0};
      for (int tag = 0; tag < 3; tag++) begin
        for (int set = 0; set < 256; set++) preload_line(first + 34'(tag) * 34'h1000 + 34'(16 * set + set % 16), random_line(), 1'b0);
      end
      for (int phase = 0; phase < 5; phase++) begin
        from = command_log.size();
        for (int set = 0; set < 256; set++) begin
          logic [33:0] line;
          line = first + 34'(16 * set + set % 16);
          while (ar_queue.size() > 2 || aw_queue.size() > 2) tick(1);
          case (phase)
            0: void'(write_line(8'(set % 8), line, '1, chance(10) ? '0 : random_line()));
            1: void'(write_line(8'(set % 8), line + 34'h1000, set % 4 == 0 ? random_partial_strobes() : '1, random_line()));
            2: void'(read_newest(8'(set % 8), line + 34'h2000));
            3: void'(read_newest(8'(set % 8), line));
            default: begin
              void'(write_line(8'(set % 8), line + 34'h2000, '1, random_line()));
              void'(write_line(8'(set % 8), line, '1, chance(10) ? '0 : random_line()));
            end
          endcase
        end
        wait_idle("set sweep");
        fills       = 0;
        write_backs = 0;
        for (int index = from; index < command_log.size(); index++) begin
          if (!is_check_line(command_log[index].addr)) continue;
          if (command_log[index].op == OP_READ) fills++;
          else write_backs++;
        end
        report($sformatf("set sweep phase %0d: %0d fill READs and %0d write-backs, expected %0d and %0d", phase, fills,
                         write_backs, expected_fills[phase], expected_write_backs[phase]),
               fills == expected_fills[phase] && write_backs == expected_write_backs[phase]);
      end
      check_writes.delete();
      flush_cache("set sweep flush");
      report($sformatf("set sweep: flush wrote back %0d check lines, expected 512", check_writes.size()), check_writes.size() == 512);

      // The read-back installs clean check lines, which are never written back
      check_writes.delete();
      for (int tag = 0; tag < 3; tag++) begin
        for (int set = 0; set < 256; set++) begin
          while (ar_queue.size() > 4) tick(1);
          void'(read_newest(8'(set % 8), first + 34'(tag) * 34'h1000 + 34'(16 * set + set % 16)));
        end
      end
      wait_idle("set sweep read-back");
      flush_cache("set sweep flush of clean lines");
      report($sformatf("set sweep read-back and flush: %0d clean check lines written back, expected 0", check_writes.size()),
             check_writes.size() == 0);
    endtask

    task automatic test_config();
      logic [511:0] value;
      logic [33:0]  far_lines [5];
      int           uid;
      int           read_uid;
      bit           each_once;
      bit           all_zero;
      logic [33:0]  old_lines [$];

      // Register line after reset, through every alias
      step_begin();
      read_registers(value);
      report("registers after reset: ID, STATUS idle and empty", value[31:0] == ID_VALUE && value[32*REG_STATUS +: 32] == 32'd4);
      report("registers after reset: counts and lines zero", value[32*REG_CE_COUNT +: 192] == '0);
      for (int alias_line = 1; alias_line < 64; alias_line += 31) begin
        uid = issue_read(8'hC2, CONFIG_BASE + 40'(64 * alias_line), 8'd0, 3'd6, 1'b1);
        wait_read(uid);
        report($sformatf("register line alias %0d", alias_line), read_data[uid] == value);
      end
      uid = issue_read(8'hC3, CONFIG_BASE, 8'd1, 3'd6, 1'b0);
      wait_idle("bad register read");
      step_end("register line: values and aliases");

      // Simple packets
      step_begin();
      packet_and_wait("NOP", PKT_NOP, 0, 0, 0, 0, OKAY);
      packet_and_wait("opcode 0x06", 8'h06, 0, 0, 0, 0, SLVERR);
      packet_and_wait("opcode 0xFF", 8'hFF, 0, 0, 0, 0, SLVERR);
      packet_and_wait("SET_CONTROL with bit 0 set", PKT_SET_CONTROL, 32'd1, 0, 0, 0, OKAY);
      void'(issue_write(8'hC4, CONFIG_BASE + 40'h7C0, 8'd0, 3'd6, '1, {480'd0, 32'(PKT_CLEAR_LOG)}, OKAY));
      wait_idle("packet at another window line");
      read_registers(value);
      report("CONTROL reads 0 in this revision", value[32*REG_CONTROL +: 32] == 32'd0);
      step_end("NOP, unknown opcodes and SET_CONTROL");

      // Traffic fills the cache, so the carve-out cannot move
      step_begin();
      for (int index = 0; index < 96; index++) preload_line(34'h7000 + 34'(index), random_line(), index % 5 == 0);
      for (int index = 0; index < 6; index++) begin
        void'(write_line(8'h01, 34'h7000 + 34'(16 * index + 2), '1, random_line()));
        void'(write_line(8'h01, 34'h7000 + 34'(16 * index + 7), random_partial_strobes(), random_line()));
        void'(read_line(8'h02, 34'h7000 + 34'(16 * index + 9)));
        old_lines.push_back(34'h7000 + 34'(16 * index + 2));
        old_lines.push_back(34'h7000 + 34'(16 * index + 7));
        old_lines.push_back(34'h7000 + 34'(16 * index + 9));
      end
      void'(read_line(8'h02, 34'h7062));
      wait_idle("config traffic");
      expect_registers("registers with lines cached", 3'b000);
      set_carve_packet("SET_CARVE with lines cached", 34'h1000_0000, 34'h1000_0400, SLVERR);
      read_registers(value);
      report("carve-out unchanged after a refused SET_CARVE",
             register_line(value, REG_CARVE_BASE) == CARVE_BASE_RESET && register_line(value, REG_CARVE_LIMIT) == CARVE_LIMIT_RESET);
      step_end("SET_CARVE refused while the cache holds lines");

      // Flush writes back exactly the dirty check lines
      step_begin();
      check_writes.delete();
      check_write_data.delete();
      uid = send_packet(PKT_FLUSH, 0, 0, 0, 0, OKAY);
      wait_write(uid);
      read_uid = read_line(8'h03, 34'h7001);
      wait_read(read_uid);
      report("read after FLUSH returns after the last write-back", read_done[read_uid] > last_check_write);
      each_once = check_writes.size() == dirty.num();
      foreach (check_writes[index]) if (!dirty.exists(check_writes[index])) each_once = 1'b0;
      report($sformatf("flush wrote back %0d check lines, %0d dirty", check_writes.size(), dirty.num()), each_once);
      touched.delete();
      dirty.delete();
      wait_idle("after flush");
      uid      = send_packet(PKT_FLUSH, 0, 0, 0, 0, OKAY);
      read_uid = send_packet(PKT_FLUSH, 0, 0, 0, 0, OKAY);
      wait_write(read_uid);
      report("two FLUSH packets back to back: both OKAY", write_resp[uid] == OKAY && write_resp[read_uid] == OKAY);
      flush_cache("third flush");
      step_end("flush: dirty lines written back, reads held until done");

      // Carve-out moves above the protected range
      step_begin();
      set_carve_packet("SET_CARVE with base above limit", 34'h1000_0400, 34'h1000_0000, SLVERR);
      set_carve_packet("SET_CARVE with base equal to limit", 34'h1000_0000, 34'h1000_0000, SLVERR);
      set_carve_packet("SET_CARVE on an empty cache", 34'h1000_0000, 34'h1000_0400, OKAY);
      read_registers(value);
      report("CARVE registers follow SET_CARVE",
             register_line(value, REG_CARVE_BASE) == 34'h1000_0000 && register_line(value, REG_CARVE_LIMIT) == 34'h1000_0400);
      for (int index = 0; index < 16; index++) preload_line(34'h3FF0 + 34'(index), random_line(), 1'b0);
      void'(read_line(8'h04, 34'h3FFF));
      void'(write_line(8'h04, 34'h3FFE, '1, random_line()));
      void'(read_line(8'h04, 34'h3FFE));
      void'(read_line(8'h04, 34'h4000));
      void'(write_line(8'h04, 34'h4000, '1, random_line()));
      void'(read_line(8'h04, 34'h7002));
      void'(read_line(8'h04, 34'h1000_0000));
      void'(read_line(8'h04, 34'h1000_03FF));
      void'(write_line(8'h04, 34'h1000_0001, '1, random_line()));
      wait_idle("new carve-out");
      flush_cache("flush under the new carve-out");
      report("fields of the last protected line go to the last carve-out line", writes_of(34'h1000_03FF) >= 1);
      step_end("carve-out above the protected range: DECERR and OKAY boundaries");

      // 2^30 check lines protect every line outside the carve-out
      step_begin();
      set_carve_packet("SET_CARVE of 2^30 check lines", 34'h3_0000_0000, 34'h3_4000_0000, OKAY);
      far_lines = '{34'h3_8000_0000, 34'h3_FFFF_FF00, 34'h2_0000_0000, 34'h3_0000_0005, 34'h3_3FFF_FFFF};
      foreach (far_lines[index]) begin
        void'(read_line(8'h0A, far_lines[index]));
        void'(write_line(8'h0A, far_lines[index], '1, random_line()));
        void'(read_line(8'h0A, far_lines[index]));
      end
      wait_idle("carve-out of 2^30 check lines");
      flush_cache("flush under the carve-out of 2^30 check lines");
      report("fields of line 3_8000_0000 go to check line 3_3800_0000", writes_of(34'h3_3800_0000) == 1);
      set_carve_packet("SET_CARVE back to the reset values", CARVE_BASE_RESET, CARVE_LIMIT_RESET, OKAY);
      step_end("carve-out of 2^30 check lines: protected range saturates at 2^34 lines");

      // Carve-out inside the protected range, zeroed by INIT
      step_begin();
      set_carve_packet("SET_CARVE inside the protected range", 34'h100, 34'h200, OKAY);
      init_packet("INIT with count 0", 34'h100, 0, SLVERR);
      init_packet("INIT starting below the carve-out", 34'hFF, 1, SLVERR);
      init_packet("INIT past the carve-out limit", 34'h1FF, 2, SLVERR);
      check_writes.delete();
      check_write_data.delete();
      init_packet("INIT of the whole carve-out", 34'h100, 256, OKAY);
      read_uid = read_line(8'h05, 34'h0);
      wait_read(read_uid);
      each_once = check_writes.size() == 256;
      all_zero  = 1'b1;
      foreach (check_writes[index]) begin
        if (check_writes[index] != 34'h100 + 34'(index)) each_once = 1'b0;
        if (check_write_data[index] != {16{ZERO_FIELD}}) all_zero = 1'b0;
      end
      report($sformatf("INIT wrote %0d check lines, once each in increasing order", check_writes.size()), each_once);
      report("INIT wrote zero-line fields", all_zero);
      report("read after INIT returns after its last WRITE", read_done[read_uid] > last_check_write);
      for (int index = 0; index < 16; index++) void'(read_line(8'h06, 34'(index * 255)));
      void'(read_line(8'h06, 34'h100));
      void'(read_line(8'h06, 34'h1FF));
      void'(read_line(8'h06, 34'h1000));
      void'(write_line(8'h06, 34'h1FF, '1, random_line()));
      void'(write_line(8'h06, 34'hFF, '1, random_line()));
      void'(write_line(8'h06, 34'h200, random_partial_strobes(), random_line()));
      void'(write_line(8'h06, 34'hFFF, '1, random_line()));
      void'(read_line(8'h06, 34'hFF));
      void'(read_line(8'h06, 34'h200));
      void'(read_line(8'h06, 34'hFFF));
      wait_idle("inner carve-out");
      step_end("INIT: range checks, zero check lines, DECERR inside the range");

      // INIT behind dirty lines
      step_begin();
      void'(write_line(8'h07, 34'h500, '1, random_line()));
      void'(write_line(8'h07, 34'h510, '1, random_line()));
      void'(write_line(8'h07, 34'h511, random_partial_strobes(), random_line()));
      wait_idle("dirty before INIT");
      init_packet("INIT of one dirty check line", 34'h151, 1, OKAY);
      init_packet("INIT of the last check line", 34'h1FF, 1, OKAY);
      void'(read_line(8'h08, 34'h500));
      void'(read_line(8'h08, 34'h510));
      void'(read_line(8'h08, 34'h511));
      void'(read_line(8'h08, 34'hFFF));
      wait_idle("reads after INIT");
      step_end("INIT flushes first, then zeroes only its range");

      // Bad packet shape and the default carve-out again
      step_begin();
      flush_cache("flush before restoring the carve-out");
      void'(issue_write(8'hC5, CONFIG_BASE, 8'd1, 3'd6, '1, {352'd0, 32'd2, 32'h2000_0000, 32'd2, 32'd0, 32'(PKT_SET_CARVE)}, OKAY));
      wait_idle("bad packet shape");
      read_registers(value);
      report("a packet of bad shape changes nothing", register_line(value, REG_CARVE_BASE) == 34'h100);
      set_carve_packet("SET_CARVE back to the reset values", CARVE_BASE_RESET, CARVE_LIMIT_RESET, OKAY);
      foreach (old_lines[index]) void'(read_line(8'h09, old_lines[index]));
      wait_idle("lines written under the first carve-out");
      step_end("lines written before the carve-out moved read back");

      step_begin();
      flush_cache("flush before the set sweep");
      set_sweep();
      step_end("every set and way: dirty check lines through eviction and flush");
    endtask

    // ==========================================================================
    // Test: back-pressure
    // ==========================================================================
    // Random requests over lines first to first + span - 1
    task automatic random_traffic(input logic [33:0] first, input int span, input int count, input bit partials);
      for (int index = 0; index < count; index++) begin
        logic [33:0] line;
        int          pick;
        while (ar_queue.size() > 6 || aw_queue.size() > 6) tick(1);
        line = first + 34'(below(span));
        pick = below(100);
        if (pick < 45) void'(issue_read(8'(below(8)), {line, 6'd0}, 8'd0, 3'd6, 1'b0));
        else if (pick < 75 || !partials) void'(write_line(8'(below(8)), line, '1, chance(10) ? '0 : random_line()));
        else void'(write_line(8'(below(8)), line, random_partial_strobes(), chance(10) ? '0 : random_line()));
        if (chance(50)) tick(1);
      end
    endtask

    // A poisoned line reads as SLVERR with its raw data and causes no event.
    function automatic void preload_poisoned(input logic [33:0] line, input logic [511:0] data);
      version_t state;
      preload_line(line, data, 1'b0);
      dram_set_field(line, {6'd0, 3'b111, 3'b000, line_check(data)});
      state        = '0;
      state.data   = data;
      state.poison = 1'b1;
      versions[line][0] = state;
    endfunction

    function automatic logic [33:0] data_line_in(input logic [33:0] first, input int span);
      logic [33:0] line;
      line = first + 34'(below(span));
      while (newest(line).data == '0) line = first + 34'(below(span));
      return line;
    endfunction

    // Staging keeps the response of each line: batches of clean and poisoned
    // lines, apart and mixed, each held behind R until staging is full
    task automatic staged_responses();
      for (int index = 0; index < 64; index++) preload_poisoned(34'h9_4000 + 34'(index), random_line());
      warm_range(34'h9_4000, 4);
      ready_rule_on    = 1'b1;
      ready_base_data  = data_returns;
      ready_base_beats = data_read_beats;
      for (int batch = 0; batch < 8; batch++) begin
        r_hold_until = cycle + 260;
        for (int index = 0; index < 44 + 5 * batch; index++) begin
          bit poisoned;
          case (batch % 4)
            0:       poisoned = batch == 4;
            1:       poisoned = index % 2 == 1;
            2:       poisoned = (index / 16) % 2 == 1;
            default: poisoned = chance(50);
          endcase
          if (poisoned) void'(read_line(8'(below(8)), 34'h9_4000 + 34'(below(64))));
          else void'(read_line(8'(below(8)), data_line_in(34'h8000, 4096)));
        end
        wait_idle("staged responses");
      end
      ready_rule_on = 1'b0;
    endtask

    // R ready one cycle in seven, with fill returns among the data returns, so
    // that fills reach the head of the return queue while staging is full
    task automatic fills_behind_staging();
      for (int index = 0; index < 96; index++) preload_line(34'h9_8000 + 34'(16 * index + index % 16), random_line(), 1'b0);
      ready_rule_on    = 1'b1;
      ready_base_data  = data_returns;
      ready_base_beats = data_read_beats;
      ready_low_seen   = 0;
      r_stall_percent  = 86;
      for (int index = 0; index < 360; index++) begin
        while (ar_queue.size() > 2) tick(1);
        if (index % 4 == 1) void'(read_line(8'(below(8)), 34'h9_8000 + 34'(16 * (index / 4) + (index / 4) % 16)));
        else void'(read_line(8'(below(8)), data_line_in(34'h8000, 4096)));
      end
      wait_idle("fills behind staging");
      r_stall_percent = 0;
      ready_rule_on   = 1'b0;
    endtask

    // Returns of other kinds pass a full staging for a whole turn of the read
    // return queue while R is held. 65 data reads fill staging, and a read
    // miss follows with its fill in entry 118 of the 128-entry queue. Then
    // 127 partial writes send only old-data reads, and a read of a poisoned
    // line comes last, again behind an old-data read in entry 118. Staging
    // must take no line beyond its 64, and every beat keeps its own response.
    task automatic returns_around_the_queue();
      logic [33:0] first;
      logic [33:0] poisoned;
      longint      target;
      int          padding;
      first    = 34'hB_CF00;
      poisoned = first + 34'd63;
      for (int index = 0; index < 63; index++) preload_line(first + 34'(index), random_line(), 1'b0);
      preload_poisoned(poisoned, random_line());
      preload_poisoned(34'hB_E000, random_line());
      preload_range(34'hC_4000, 128, 0);
      warm_range(first, 4);
      warm_range(34'hC_4000, 8);

      padding = (118 - 65 + 128 - int'(reads_since_reset % 128)) % 128;
      for (int index = 0; index < padding; index++) void'(read_line(8'(below(8)), first + 34'(below(63))));
      wait_idle("return queue padding");

      ready_rule_on    = 1'b1;
      ready_base_data  = data_returns;
      ready_base_beats = data_read_beats;
      r_hold_until     = cycle + 1200;
      target           = reads_since_reset + 67;
      for (int index = 0; index < 65; index++) void'(read_line(8'(below(8)), first + 34'(below(63))));
      void'(read_line(8'h7E, 34'hB_E000));
      while (reads_since_reset < target) tick(1);
      target = reads_since_reset + 127;
      for (int index = 0; index < 127; index++) void'(write_line(8'h7F, 34'hC_4000 + 34'(index), random_partial_strobes(), random_line()));
      while (reads_since_reset < target) tick(1);
      void'(read_line(8'h7E, poisoned));
      while (reads_since_reset < target + 1) tick(1);

      // The last old-data return waits until the poisoned line is due, so the
      // two are offered back to back.
      return_credit = returns.size() - 2 - int'(ret_shown);
      while (returns.size() > 2 || returns[1].due > cycle + 1) tick(1);
      return_credit = -1;
      wait_idle("returns around the return queue");
      ready_rule_on = 1'b0;
    endtask

    task automatic test_backpressure();
      int     awready_low;
      longint start;

      preload_range(34'h8000, 4096, 10);
      warm_range(34'h8000, 256);

      // Random stalls everywhere
      step_begin();
      cmd_stall_percent  = 30;
      return_gap_percent = 20;
      ar_gap_percent     = 20;
      aw_gap_percent     = 20;
      w_gap_percent      = 30;
      r_stall_percent    = 30;
      b_stall_percent    = 30;
      random_traffic(34'h8000, 4096, 1500, 1'b1);
      wait_idle("random stalls");
      all_ready();
      step_end("random stalls on R, B, AR, AW, W and the scheduler");

      // R held off until staging fills
      step_begin();
      ready_rule_on    = 1'b1;
      ready_base_data  = data_returns;
      ready_base_beats = data_read_beats;
      ready_low_seen   = 0;
      r_hold_until     = cycle + 700;
      for (int index = 0; index < 240; index++) begin
        logic [33:0] line;
        line = 34'h8000 + 34'(below(4096));
        while (newest(line).data == '0) line = 34'h8000 + 34'(below(4096));
        void'(issue_read(8'(below(8)), {line, 6'd0}, 8'd0, 3'd6, 1'b0));
      end
      wait_idle("R stall");
      ready_rule_on = 1'b0;
      report($sformatf("R stall: sch_rd_ready was low %0d cycles, only with staging full", ready_low_seen), ready_low_seen > 0);
      step_end("R stall: no beat lost, returns held only when staging is full");

      // B held off until the B queue fills
      step_begin();
      b_hold_until = cycle + 700;
      awready_low  = 0;
      start        = cycle;
      for (int index = 0; index < 200; index++) begin
        void'(write_line(8'(below(8)), 34'h8000 + 34'(below(4096)), '1, random_line()));
      end
      while (cycle < start + 650) begin
        tick(1);
        if (aw_queue.size() != 0 && !axi_awready) awready_low++;
      end
      wait_idle("B stall");
      report($sformatf("B stall: AW held back for %0d cycles while B waited", awready_low), awready_low > 100);
      step_end("B stall: every B in order after release");

      // Scheduler commands held off
      step_begin();
      cmd_hold_until = cycle + 400;
      random_traffic(34'h8000, 4096, 150, 1'b1);
      wait_idle("command stall");
      step_end("scheduler stall: commands held stable, nothing lost");

      // Slow returns with stalls on R
      step_begin();
      return_gap_percent = 80;
      r_stall_percent    = 50;
      random_traffic(34'h8000, 4096, 300, 1'b1);
      wait_idle("slow returns");
      all_ready();
      step_end("slow returns with R stalls");

      step_begin();
      staged_responses();
      step_end("staging: clean and poisoned batches keep their responses");

      step_begin();
      fills_behind_staging();
      report($sformatf("fills behind staging: sch_rd_ready low %0d cycles, never on a fill", ready_low_seen), ready_low_seen > 0);
      step_end("fills behind staging: fill returns taken while staging is full");

      step_begin();
      returns_around_the_queue();
      step_end("returns around the queue: staging keeps every line and response");

      step_begin();
      flush_cache("back-pressure flush");
      sweep("back-pressure read-back", 1024);
      step_end("back-pressure: lines read back");

      for (int bank = 0; bank < 4; bank++) begin
        step_begin();
        flush_cache("flush before the bank load");
        bank_load(bank, 2, 2);
        step_end($sformatf("bank %0d under load: row updates drain between lookups", bank));
        if (bank % 2 == 1) begin
          step_begin();
          flush_cache("flush before the bank load");
          bank_load(bank, 4, 0);
          step_end($sformatf("bank %0d under read load: fills and write-backs", bank));
        end else begin
          step_begin();
          flush_cache("flush before the bank load");
          install_under_burst(bank);
          step_end($sformatf("bank %0d: fills install only after a full write buffer drains", bank));
        end
      end

    endtask

    // ==========================================================================
    // Test: reset
    // ==========================================================================
    task automatic test_reset();
      logic [511:0] value;
      int           uid;

      // Reset alone
      step_begin();
      pulse_reset(20, 1'b1, 1'b0, 34'h0, 34'h0);
      tick(4);
      read_registers(value);
      report("after a reset alone: STATUS idle and empty, reset carve-out",
             value[32*REG_STATUS +: 3] == 3'b100 && register_line(value, REG_CARVE_BASE) == CARVE_BASE_RESET);
      step_end("reset alone: every ready and valid low, registers reset");

      // Flushed lines survive a reset; requests shown during reset are taken after it
      step_begin();
      preload_range(34'h9000, 64, 20);
      for (int index = 0; index < 32; index++) void'(write_line(8'(index % 4), 34'h9000 + 34'(index),
                                                               chance(30) ? random_partial_strobes() : '1, random_line()));
      wait_idle("writes before reset");
      flush_cache("flush before reset");
      pulse_reset(12, 1'b1, 1'b1, 34'h9003, 34'h9021);
      wait_read(first_read_uid);
      wait_write(first_write_uid);
      wait_read(first_register_uid);
      report("requests shown through reset complete after it", read_resp[first_read_uid] == OKAY
             && write_resp[first_write_uid] == OKAY && read_data[first_register_uid][31:0] == ID_VALUE);
      for (int index = 0; index < 64; index++) void'(read_line(8'(index % 4), 34'h9000 + 34'(index)));
      wait_idle("read-back after reset");
      step_end("reset after a flush: data kept, first-cycle requests served");

      // Reset in mid-traffic, at several points
      line_list.delete();
      for (int round = 0; round < 4; round++) begin
        longint stop;
        step_begin();
        stop = cycle + 40 + 90 * round;
        cmd_stall_percent = round == 3 ? 50 : 0;
        r_stall_percent   = round == 3 ? 50 : 0;
        b_stall_percent   = round == 3 ? 50 : 0;
        while (cycle < stop) begin
          logic [33:0] line;
          line = 34'hA000 + 34'(below(512));
          if (ar_queue.size() < 3) void'(issue_read(8'(below(8)), {line, 6'd0}, 8'd0, 3'd6, 1'b0));
          if (aw_queue.size() < 3) void'(write_line(8'(below(8)), line + 34'h100, chance(40) ? random_partial_strobes() : '1,
                                                    random_line()));
          tick(1);
        end
        all_ready();
        pulse_reset(8 + 4 * round, 1'b0, 1'b1, 34'hA003, 34'hA004);
        wait_read(first_read_uid);
        wait_write(first_write_uid);
        wait_read(first_register_uid);
        random_traffic(34'hA000, 256, 200, 1'b1);
        wait_idle("traffic after reset");
        step_end($sformatf("reset in mid-traffic, round %0d", round));
      end

      // Reset while a flush writes back
      step_begin();
      for (int index = 0; index < 64; index++) void'(write_line(8'(index % 8), 34'hB000 + 34'(16 * index), '1, random_line()));
      wait_idle("dirty lines before flush");
      uid = send_packet(PKT_FLUSH, 0, 0, 0, 0, OKAY);
      wait_write(uid);
      tick(6);
      pulse_reset(10, 1'b0, 1'b1, 34'hB001, 34'hB002);
      wait_read(first_read_uid);
      wait_write(first_write_uid);
      random_traffic(34'hB000, 1024, 200, 1'b1);
      wait_idle("traffic after reset in flush");
      step_end("reset during a flush");

      // Reset with R and B waiting
      step_begin();
      r_hold_until = cycle + 300;
      b_hold_until = cycle + 300;
      random_traffic(34'hB000, 1024, 60, 1'b0);
      tick(150);
      pulse_reset(10, 1'b0, 1'b1, 34'hB003, 34'hB005);
      all_ready();
      wait_read(first_read_uid);
      wait_write(first_write_uid);
      random_traffic(34'hB000, 1024, 100, 1'b1);
      wait_idle("traffic after reset with R and B waiting");
      step_end("reset with R and B waiting");

      flush_cache("reset flush");
      sweep("reset read-back", 512);
    endtask

    // ==========================================================================
    // Test: random traffic
    // ==========================================================================
    task automatic test_random();
      logic [33:0] hot [$];

      // Lines of four hot check lines, six check lines of one set, and a wide range
      for (int index = 0; index < 64; index++) hot.push_back(34'hC000 + 34'(index));
      for (int index = 0; index < 6; index++) hot.push_back(34'hD050 + 34'(index * 34'h1000));
      preload_range(34'hC000, 64, 20);
      for (int index = 0; index < 6; index++) preload_line(34'hD050 + 34'(index * 34'h1000), random_line(), 1'b0);
      preload_range(34'hE000, 4096, 15);

      cmd_stall_percent  = below(40);
      return_gap_percent = below(40);
      ar_gap_percent     = below(30);
      aw_gap_percent     = below(30);
      w_gap_percent      = below(30);
      r_stall_percent    = below(40);
      b_stall_percent    = below(40);
      $display("NOTE  random: stalls cmd %0d%%, return %0d%%, R %0d%%, B %0d%%", cmd_stall_percent, return_gap_percent,
               r_stall_percent, b_stall_percent);

      step_begin();
      for (int index = 0; index < 4000; index++) begin
        logic [33:0] line;
        int          pick;
        while (ar_queue.size() > 6 || aw_queue.size() > 6) tick(1);
        pick = below(3);
        line = pick == 0 ? hot[below(hot.size())] : pick == 1 ? 34'hC000 + 34'(below(64)) : 34'hE000 + 34'(below(4096));
        pick = below(1000);
        if (pick < 350) void'(issue_read(8'(below(8)), {line, 6'd0}, 8'd0, 3'd6, 1'b0));
        else if (pick < 550) void'(write_line(8'(below(8)), line, '1, chance(15) ? '0 : random_line()));
        else if (pick < 800) void'(write_line(8'(below(8)), line, random_partial_strobes(), chance(15) ? '0 : random_line()));
        else if (pick < 830) void'(write_line(8'(below(8)), line, '0, random_line()));
        else if (pick < 860) void'(issue_read(8'(below(8)), {line, 6'd0}, 8'(below(4)), 3'(below(8)), 1'b0));
        else if (pick < 890) void'(issue_write(8'(below(8)), {line, 6'd0}, 8'(below(3)), 3'(5 + below(2)), '1, random_line(), OKAY));
        else if (pick < 910) void'(issue_read(8'(below(8)), {34'h2_0000_0000 + 34'(below(4096)), 6'd0}, 8'd0, 3'd6, 1'b0));
        else if (pick < 930) void'(write_line(8'(below(8)), 34'h3_0000_0000 + 34'(below(4096)), '1, random_line()));
        else if (pick < 960) void'(issue_read(8'(below(8)), CONFIG_BASE, 8'd0, 3'd6, 1'b0));
        else if (pick < 990) void'(send_packet(PKT_NOP, 0, 0, 0, 0, OKAY));
        else void'(send_packet(PKT_FLUSH, 0, 0, 0, 0, OKAY));
        if (chance(30)) tick(1);
      end
      wait_idle("random traffic");
      all_ready();
      step_end("random traffic");

      step_begin();
      flush_cache("random flush");
      sweep("random read-back", 4200);
      step_end("random: lines read back");

      // Read hit bound with random gaps, full writes and light stalls
      step_begin();
      cmd_stall_percent = below(4);
      r_stall_percent   = below(4);
      hit_bound_stream("random hit stream", 34'h40_0000, 34'h50_0000, 100, 1'b1);
      all_ready();
      step_end("random: read hit bound among misses, dirty victims and installs");
    endtask

    // ==========================================================================
    // Main
    // ==========================================================================
    task automatic run();
      int seed;
      hsiao_build();
      expect_that(hsiao_col[0] == 10'h007 && hsiao_col[1] == 10'h00B && hsiao_col[119] == 10'h380
                  && hsiao_col[120] == 10'h01F && hsiao_col[255] == 10'h233, "Hsiao columns differ from the specification");
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if ($value$plusargs("seed=%d", seed)) test_state ^= longint'(seed) * 64'h2545_F491_4F6C_DD1D;
      if (!$value$plusargs("rt=%d", round_trip)) round_trip = 100;
      trace_on = $test$plusargs("trace");
      policy_state ^= test_state;
      $display("NOTE  test %s, round trip %0d cycles", test_name, round_trip);

      // Power-up reset
      reset_asserted = 1'b1;
      tick(12);
      reset_asserted = 1'b0;
      tick(6);

      case (test_name)
        "workload":     test_workload();
        "partial":      test_partial();
        "stream":       test_stream();
        "zero":         test_zero();
        "hazards":      test_hazards();
        "cases":        test_cases();
        "errors":       test_errors();
        "config":       test_config();
        "backpressure": test_backpressure();
        "reset":        test_reset();
        "random":       test_random();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

  orlop_bench bench = new;

  always @(posedge clk) bench.monitor_step();

  // Inputs are written here in the module, not by a class method, because the
  // simulator does not wake the logic behind an input that a method writes.
  always @(negedge clk) begin
    rst_n         = !bench.reset_asserted;
    axi_arvalid   = bench.next_drive.arvalid;
    axi_arid      = bench.next_drive.arid;
    axi_araddr    = bench.next_drive.araddr;
    axi_arlen     = bench.next_drive.arlen;
    axi_arsize    = bench.next_drive.arsize;
    axi_awvalid   = bench.next_drive.awvalid;
    axi_awid      = bench.next_drive.awid;
    axi_awaddr    = bench.next_drive.awaddr;
    axi_awlen     = bench.next_drive.awlen;
    axi_awsize    = bench.next_drive.awsize;
    axi_wvalid    = bench.next_drive.wvalid;
    axi_wdata     = bench.next_drive.wdata;
    axi_wstrb     = bench.next_drive.wstrb;
    axi_wlast     = bench.next_drive.wlast;
    axi_rready    = bench.next_drive.rready;
    axi_bready    = bench.next_drive.bready;
    sch_cmd_ready = bench.next_drive.cmd_ready;
    sch_rd_valid  = bench.next_drive.rd_valid;
    sch_rd_data   = bench.next_drive.rd_data;
    sch_rd_addr   = bench.next_drive.rd_addr;
  end

  initial bench.watch();

  initial bench.run();

endmodule
