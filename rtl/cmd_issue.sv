// ----------------------------------------------------------------------------
// cmd_issue.sv : scheduler command queue and output register
// ----------------------------------------------------------------------------
module cmd_issue
  import orlop_pkg::*;
#(
  parameter int unsigned CMD_DEPTH  = 12,
  parameter int unsigned DATA_DEPTH = 5
)
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_se,

  input  logic                fill_valid,
  input  cmd_t                fill_cmd,
  input  logic                main_valid,
  input  cmd_t                main_cmd,
  input  logic [DATA_W-1:0]   main_data,
  input  logic                early_valid,
  input  logic                early_live,
  input  cmd_t                early_cmd,
  input  logic [DATA_W-1:0]   early_data,
  output logic                early_taken,
  output logic [4:0]          cmd_free,
  output logic [2:0]          data_free,
  output logic [7:0]          reads_held,

  input  logic                wb_valid,
  input  logic [LINE_W-1:0]   wb_addr,
  input  logic [CLINE_W-1:0]  wb_cline,
  input  logic [DATA_W-1:0]   wb_data,
  output logic                wb_taken,
  input  logic                init_valid,
  input  logic [LINE_W-1:0]   init_addr,
  output logic                init_taken,
  output logic                idle,

  output logic                sch_cmd_valid,
  input  logic                sch_cmd_ready,
  output logic [1:0]          sch_cmd_op,
  output logic [LINE_W-1:0]   sch_cmd_addr,
  output logic [DATA_W-1:0]   sch_cmd_data,

  output logic                rrq_push,
  output rrq_t                rrq_push_entry,
  output logic                issued_valid,
  output logic [ENTRY_W-1:0]  issued_entry
);

  localparam int unsigned CMD_PTR_W  = $clog2(CMD_DEPTH);
  localparam int unsigned DATA_PTR_W = $clog2(DATA_DEPTH);
  localparam logic [DATA_W-1:0] ZERO_CHECK_LINE = {16{ZERO_FIELD}};

  // ==========================================================================
  // Output register state
  // ==========================================================================
  logic                out_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  cmd_t                out_cmd;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [DATA_W-1:0]   out_data;
  logic                out_free;

  assign out_free = ~out_valid | sch_cmd_ready;

  // ==========================================================================
  // Queue pointers
  // ==========================================================================
  cmd_t                cmd_mem  [CMD_DEPTH];
  logic [DATA_W-1:0]   data_mem [DATA_DEPTH];
  logic [CMD_PTR_W-1:0]  cmd_head;
  logic [CMD_PTR_W-1:0]  cmd_tail;
  logic [DATA_PTR_W-1:0] data_head;
  logic [DATA_PTR_W-1:0] data_tail;
  logic                  cmd_empty;

  function automatic logic [CMD_PTR_W-1:0] cmd_next(input logic [CMD_PTR_W-1:0] pointer);
    cmd_next = (pointer == CMD_PTR_W'(CMD_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [DATA_PTR_W-1:0] data_next(input logic [DATA_PTR_W-1:0] pointer);
    data_next = (pointer == DATA_PTR_W'(DATA_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // The free counts leave on 5 and 3 bits
  if (CMD_DEPTH > 31 || DATA_DEPTH > 7 || DATA_DEPTH < 2) begin : g_depth_check
    $error("cmd_issue depth outside the free count ports");
  end

  // ==========================================================================
  // Init spare register
  // ==========================================================================
  // An init WRITE is taken whenever the spare is empty and waits there when the
  // output register does not load it, so the take stays off the scheduler's
  // ready, which would otherwise reach the counters of check_maint. After a
  // stall the spare costs one idle cycle.
  logic              init_spare_valid_q;
  logic [LINE_W-1:0] init_spare_addr_q;
  logic              init_pending;
  logic [LINE_W-1:0] init_next_addr;
  logic              init_spare_clk;

  assign init_taken     = init_valid & ~init_spare_valid_q;
  assign init_pending   = init_spare_valid_q | init_valid;
  assign init_next_addr = init_spare_valid_q ? init_spare_addr_q : init_addr;

  clock_gate u_init_spare_gate (
    .clk         (clk),
    .enable      (init_taken),
    .test_enable (test_se),
    .gated_clk   (init_spare_clk)
  );

  always_ff @(posedge init_spare_clk) begin
    init_spare_addr_q <= init_addr;
  end

  // ==========================================================================
  // Output source selection
  // ==========================================================================
  logic sel_wb;
  logic sel_init;
  logic sel_queue;
  logic sel_fill;
  logic sel_main;
  logic sel_early;
  logic take_wb;
  logic take_init;
  logic take_queue;
  logic take_fill;
  logic take_main;
  logic take_early;

  // A write-back waits for the queued commands of lines in its check line,
  // which carry the data of its field changes, and then goes ahead of queued
  // writes and old-data READs. Waiting for every queued command would slow
  // evictions down so much under read load that fills return before their
  // victims leave.
  logic                 wb_seen;
  logic [CMD_DEPTH-1:0] wb_wait;
  logic [CMD_DEPTH-1:0] wb_match;
  logic [CMD_DEPTH-1:0] head_pop;
  logic                 wb_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_seen <= 1'b0;
      wb_wait <= '0;
    end
    else if (!wb_seen) begin
      wb_seen <= wb_valid;
      wb_wait <= wb_match & ~head_pop;
    end
    else begin
      if (take_wb) begin
        wb_seen <= 1'b0;
      end
      wb_wait <= wb_wait & ~head_pop;
    end
  end

  assign wb_ready = wb_valid & wb_seen & ~|wb_wait;

  // Data and fill READs and an early command from L3 go ahead of a ready
  // write-back, so that it costs no read hit its bound. After 15 cycles of
  // waiting it goes first, so that a dense read stream cannot keep its check
  // line held at L1 for long.
  function automatic logic passes_write_back(input cmd_t command);
    passes_write_back = (command.op == OP_READ) & (command.rrq.kind != RET_RMW);
  endfunction

  logic       read_next;
  logic       wb_overdue;
  logic [3:0] wb_yield_q;

  assign read_next  = cmd_empty ? (fill_valid | (main_valid & passes_write_back(main_cmd)) | early_valid)
                                : passes_write_back(cmd_mem[cmd_head]);
  assign wb_overdue = &wb_yield_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_yield_q <= '0;
    end
    else if (!wb_ready || take_wb) begin
      wb_yield_q <= '0;
    end
    else if (!wb_overdue) begin
      wb_yield_q <= wb_yield_q + 1'b1;
    end
  end

  // The source is chosen without the scheduler's ready, which only gates the
  // load, so the late ready input does not reach the data selects. The early
  // command of L3 is selected from its offer alone, and only the valid flags
  // take its decision.
  logic wb_first;

  assign wb_first = wb_ready & (~read_next | wb_overdue);

  always_comb begin
    sel_wb    = wb_first;
    sel_init  = ~wb_first & init_pending;
    sel_queue = ~wb_first & ~init_pending & ~cmd_empty;
    sel_fill  = ~wb_first & ~init_pending & cmd_empty & fill_valid;
    sel_main  = ~wb_first & ~init_pending & cmd_empty & ~fill_valid & main_valid;
    sel_early = ~wb_first & ~init_pending & cmd_empty & ~fill_valid & ~main_valid & early_valid;
  end

  assign take_wb    = out_free & sel_wb;
  assign take_init  = out_free & sel_init;
  assign take_queue = out_free & sel_queue;
  assign take_fill  = out_free & sel_fill;
  assign take_main  = out_free & sel_main;
  assign take_early = out_free & sel_early & early_live;

  assign early_taken = take_early;

  assign wb_taken   = take_wb;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_spare_valid_q <= 1'b0;
    end
    else if (init_spare_valid_q) begin
      init_spare_valid_q <= ~take_init;
    end
    else begin
      init_spare_valid_q <= init_taken & ~take_init;
    end
  end

  // ==========================================================================
  // Queue writes
  // ==========================================================================
  logic push_fill;
  logic push_main;
  logic push_data;
  logic pop_cmd;
  logic pop_data;

  assign push_fill = fill_valid & ~take_fill;
  assign push_main = main_valid & ~take_main;
  assign push_data = push_main & main_cmd.has_data;
  assign pop_cmd   = take_queue;
  assign pop_data  = take_queue & cmd_mem[cmd_head].has_data;

  // Incoming commands are written into the slots that they take when pushed,
  // before the scheduler's ready decides whether they leave at once, so the
  // ready reaches only the pointers and the used flags. A fill that leaves
  // at once while the main command is pushed leaves its slot unused, and the
  // head skips that slot.
  logic [CMD_PTR_W-1:0] main_slot;
  logic                 skip;

  assign main_slot = fill_valid ? cmd_next(cmd_tail) : cmd_tail;
  assign skip      = take_fill & push_main;

  for (genvar index = 0; index < CMD_DEPTH; index++) begin : g_cmd
    logic load_fill;
    logic load_main;
    logic gated_clk;

    assign load_fill = fill_valid & (cmd_tail == CMD_PTR_W'(index));
    assign load_main = main_valid & (main_slot == CMD_PTR_W'(index));
    assign head_pop[index] = pop_cmd & (cmd_head == CMD_PTR_W'(index));

    logic used_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        used_q <= 1'b0;
      end
      else if ((load_fill && push_fill) || (load_main && push_main)) begin
        used_q <= 1'b1;
      end
      else if (head_pop[index]) begin
        used_q <= 1'b0;
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_fill | load_main),
      .test_enable (test_se),
      .gated_clk   (gated_clk)
    );

    cmd_t stored_q;

    always_ff @(posedge gated_clk) begin
      stored_q <= load_fill ? fill_cmd : main_cmd;
    end

    assign cmd_mem[index]  = stored_q;
    assign wb_match[index] = used_q & (stored_q.addr[LINE_W-1:4] == wb_cline);
  end

  for (genvar index = 0; index < DATA_DEPTH; index++) begin : g_data
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (main_valid & main_cmd.has_data & (data_tail == DATA_PTR_W'(index))),
      .test_enable (test_se),
      .gated_clk   (gated_clk)
    );

    logic [DATA_W-1:0] stored_q;

    always_ff @(posedge gated_clk) begin
      stored_q <= main_data;
    end

    assign data_mem[index] = stored_q;
  end

  // The free counts are kept in registers rather than derived from used
  // counts, because lookup_pipe compares them in its admission path.
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_head  <= '0;
      cmd_tail  <= '0;
      cmd_free  <= 5'(CMD_DEPTH);
      data_head <= '0;
      data_tail <= '0;
      data_free <= 3'(DATA_DEPTH);
    end
    else begin
      if (pop_cmd || skip) begin
        cmd_head <= cmd_next(cmd_head);
      end
      case ({push_fill | skip, push_main})
        2'b11:   cmd_tail <= cmd_next(cmd_next(cmd_tail));
        2'b10:   cmd_tail <= cmd_next(cmd_tail);
        2'b01:   cmd_tail <= cmd_next(cmd_tail);
        default: cmd_tail <= cmd_tail;
      endcase
      cmd_free <= cmd_free - 5'(push_fill) - 5'(push_main) + 5'(pop_cmd);
      if (pop_data) begin
        data_head <= data_next(data_head);
      end
      if (push_data) begin
        data_tail <= data_next(data_tail);
      end
      data_free <= data_free - 3'(push_data) + 3'(pop_data);
    end
  end

  assign cmd_empty = (cmd_free == 5'(CMD_DEPTH));
  assign idle      = cmd_empty & ~out_valid & ~init_spare_valid_q;

  // ==========================================================================
  // Output register
  // ==========================================================================
  cmd_t              queued_cmd;
  logic [DATA_W-1:0] queued_data;
  cmd_t              next_cmd;
  logic [DATA_W-1:0] next_data;
  logic              load_out;
  logic              pick_early;

  always_comb begin
    queued_cmd  = '0;
    queued_data = main_data;
    if (sel_wb) begin
      queued_cmd.op   = OP_WRITE;
      queued_cmd.addr = wb_addr;
      queued_data     = wb_data;
    end
    else if (sel_init) begin
      queued_cmd.op   = OP_WRITE;
      queued_cmd.addr = init_next_addr;
      queued_data     = ZERO_CHECK_LINE;
    end
    else if (sel_queue) begin
      queued_cmd  = cmd_mem[cmd_head];
      queued_data = data_mem[data_head];
    end
    else if (sel_fill) begin
      queued_cmd = fill_cmd;
    end
    else if (sel_main) begin
      queued_cmd = main_cmd;
    end
  end

  // The early command of L3 meets the other sources in the last mux level,
  // because its fields depend on the L3 decision and arrive late.
  assign pick_early = ~sel_wb & ~sel_init & ~sel_queue & ~sel_fill & ~sel_main;
  assign next_cmd   = pick_early ? early_cmd : queued_cmd;
  assign next_data  = pick_early ? early_data : queued_data;

  assign load_out = take_wb | take_init | take_queue | take_fill | take_main | take_early;

  // The register clock is enabled on the early offer, without its decision
  logic load_enable;

  assign load_enable = out_free & (sel_wb | sel_init | sel_queue | sel_fill | sel_main | sel_early);

  logic out_gated_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (test_se),
    .gated_clk   (out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    out_cmd  <= next_cmd;
    out_data <= next_data;
  end

  // The read and issue reports are decoded when the output register loads,
  // so the scheduler's ready meets them in one AND gate.
  logic out_read;
  logic out_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_read  <= 1'b0;
      out_issue <= 1'b0;
    end
    else if (out_free) begin
      out_valid <= load_out;
      out_read  <= load_out & (next_cmd.op == OP_READ);
      out_issue <= load_out & next_cmd.has_entry & (next_cmd.op != OP_READ);
    end
  end

  // ==========================================================================
  // Read count held in the queue and the output register
  // ==========================================================================
  logic       read_in_fill;
  logic       read_in_main;
  logic       early_room;
  logic       early_read;
  logic       read_out;
  logic [1:0] read_arrivals;

  // The early offer leaves out the fill and main commands, which block it
  assign read_in_fill  = fill_valid & (fill_cmd.op == OP_READ);
  assign read_in_main  = main_valid & (main_cmd.op == OP_READ);
  assign early_room    = ~wb_first & ~init_pending & cmd_empty & early_valid & ~fill_valid & ~main_valid & out_free;
  assign early_read    = early_live & (early_cmd.op == OP_READ);
  assign read_out      = out_read & sch_cmd_ready;
  assign read_arrivals = 2'(read_in_fill) + 2'(read_in_main);

  // Count candidates
  // The decision of the early offer arrives late from the L3 decision of
  // lookup_pipe. Both counts are summed without it, and it only selects at
  // the register. The count is written as sums and loaded every cycle, so
  // that synthesis finds no hold term to turn into a load enable. The kept
  // wires hold synthesis to that order: without them the select was folded
  // into the carry chain of the sum, and the late decision passed six gates
  // of this unit before the count register.
  (* keep *)
  logic [7:0] reads_without_early;
  (* keep *)
  logic [7:0] reads_with_early;

  assign reads_without_early = reads_held + 8'(read_arrivals) - 8'(read_out);
  assign reads_with_early    = reads_held + 8'd1 - 8'(read_out);

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_held <= '0;
    end
    else begin
      reads_held <= (early_read & early_room) ? reads_with_early : reads_without_early;
    end
  end

  // ==========================================================================
  // Scheduler port and issue reports
  // ==========================================================================
  assign sch_cmd_valid  = out_valid;
  assign sch_cmd_op     = out_cmd.op;
  assign sch_cmd_addr   = out_cmd.addr;
  assign sch_cmd_data   = out_data;

  assign rrq_push       = read_out;
  assign rrq_push_entry = out_cmd.rrq;

  // The issue report is registered. A WRITE taken early can be accepted at
  // the edge at which the tracker takes its L4 update, and the tracker needs
  // that update first.
  logic               issued_q;
  logic [ENTRY_W-1:0] issued_entry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_q <= 1'b0;
    end
    else begin
      issued_q <= out_issue & sch_cmd_ready;
    end
    issued_entry_q <= out_cmd.entry;
  end

  assign issued_valid = issued_q;
  assign issued_entry = issued_entry_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  assert property (@(posedge clk) disable iff (rst) cmd_free <= 5'(CMD_DEPTH));
  assert property (@(posedge clk) disable iff (rst) data_free <= 3'(DATA_DEPTH));
  assert property (@(posedge clk) disable iff (rst) !(pop_cmd && cmd_empty));
  assert property (@(posedge clk) disable iff (rst) !(init_spare_valid_q && init_taken));

endmodule
