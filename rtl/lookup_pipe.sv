// ----------------------------------------------------------------------------
// lookup_pipe.sv : request ordering, check lookup and issue decision
// ----------------------------------------------------------------------------
module lookup_pipe
  import orlop_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_se,

  // ==========================================================================
  // Request sources
  // ==========================================================================
  input  logic                 wreq_valid,
  output logic                 wreq_ready,
  input  wreq_t                wreq,
  input  logic                 rreq_valid,
  output logic                 rreq_ready,
  input  rreq_t                rreq,

  input  logic                 trk_valid,
  input  logic [ENTRY_W-1:0]   trk_entry,
  input  logic [LINE_W-1:0]    trk_line,
  input  logic                 trk_group,
  input  logic                 trk_old_ue,
  input  logic                 trk_old_poison,
  input  logic [DATA_W-1:0]    trk_data,
  input  logic [STRB_W-1:0]    trk_strb,
  output logic                 trk_taken,

  // ==========================================================================
  // Admission inputs
  // ==========================================================================
  input  logic                 maint_hold,
  input  logic                 cache_l1_busy,
  input  logic [3:0]           bank_full,
  input  logic                 wb_hold_valid,
  input  logic [CLINE_W-1:0]   wb_hold_cline,
  input  logic                 stage_hold_valid,
  input  logic                 evict_backlog,
  input  logic [CLINE_W-1:0]   stage_hold_cline,
  input  logic                 late_hold_valid,
  input  logic [CLINE_W-1:0]   late_hold_cline,
  input  logic [1:0]           hold_set_valid,
  input  logic [1:0][7:0]      hold_set,
  input  logic [1:0]           hold_pass_valid,
  input  logic [1:0][21:0]     hold_pass_tag,
  input  logic [5:0]           slot_free_count,
  input  logic [4:0]           cmd_free,
  input  logic [2:0]           data_free,
  input  logic [7:0]           reads_held,
  input  logic [7:0]           rrq_free,
  input  logic [7:0]           rq_free,
  input  logic                 entry_free_valid,
  input  logic [ENTRY_W-1:0]   entry_free,
  input  logic                 merge_port_busy,

  // ==========================================================================
  // L1 outputs
  // ==========================================================================
  output logic                 read_held_next,
  output logic                 read_retry,
  output logic                 look_valid,
  output logic [3:0]           look_block,
  output logic [LINE_W-1:0]    look_line,
  output logic                 alloc_valid,
  output logic [LINE_W-1:0]    alloc_line,
  output logic [BQ_IDX_W-1:0]  alloc_bidx,
  output logic                 pre_valid,
  output logic [ENTRY_W-1:0]   pre_entry,
  output logic [DATA_W-1:0]    pre_data,
  output logic [STRB_W-1:0]    pre_strb,

  // ==========================================================================
  // Stage lines for hazard checks
  // ==========================================================================
  output logic [3:0]           stage_look,
  output logic [3:0]           stage_write,
  output logic [3:0][LINE_W-1:0] stage_line,

  // ==========================================================================
  // Write path
  // ==========================================================================
  output logic                 wp_valid,
  output logic [DATA_W-1:0]    wp_data,
  output logic [STRB_W-1:0]    wp_strb,
  input  logic                 wp_line_zero,
  input  logic                 wp_strb_full,
  input  logic                 wp_strb_none,
  input  logic [2*CHECK_W-1:0] wp_check,

  // ==========================================================================
  // L3 view of the check cache and tracker
  // ==========================================================================
  output logic [LINE_W-1:0]    l2_line_out,
  input  logic                 c_hit,
  input  logic [FIELD_W-1:0]   c_field,
  input  logic                 c_slot_match,
  input  logic [SLOT_W-1:0]    c_slot,
  input  logic                 c_slot_rich,
  input  logic                 c_slot_spec,
  input  logic                 c_slot_latest,
  input  logic                 c_slot_reserved,
  input  logic                 c_staged,
  input  logic [SLOT_W-1:0]    c_staged_slot,
  input  logic [FIELD_W-1:0]   c_staged_field,
  input  logic [SLOT_W-1:0]    c_free_slot,
  input  logic                 c_buffer_free,
  input  logic                 c_reserve_ok,
  input  logic                 c_reserve_way,
  input  logic                 c_victim_valid,
  output logic [FIELD_W-1:0]   l3_field_new,

  input  logic                 t_tail_valid,
  input  logic [ENTRY_W-1:0]   t_tail_entry,
  input  logic                 t_tail_open,

  // ==========================================================================
  // L4 actions
  // ==========================================================================
  input  logic [LINE_W-1:0]    carve_base,
  output logic                 cmd_fill_valid,
  output cmd_t                 cmd_fill,
  output logic                 cmd_main_valid,
  output cmd_t                 cmd_main,
  output logic [DATA_W-1:0]    cmd_data,
  output logic                 early_valid,
  output logic                 early_live,
  output cmd_t                 early_cmd,
  output logic [DATA_W-1:0]    early_data,
  input  logic                 early_taken,

  output logic                 rq_push,
  output rq_push_t             rq_push_entry,

  output logic                 done_valid,
  output logic [BQ_IDX_W-1:0]  done_idx,
  output resp_t                done_resp,

  output logic                 pkt_valid,
  output logic [DATA_W-1:0]    pkt_data,
  input  resp_t                pkt_resp,

  output logic                 u_row_push,
  output logic [3:0]           u_row_push_bank,
  output logic                 u_alloc,
  output logic [SLOT_W-1:0]    u_alloc_slot,
  output logic [CLINE_W-1:0]   u_alloc_cline,
  output logic                 u_alloc_rich,
  output logic                 u_alloc_reserve,
  output logic                 u_alloc_way,
  output logic                 u_alloc_victim_valid,
  output logic                 u_close,
  output logic [SLOT_W-1:0]    u_close_slot,
  output logic                 u_upgrade,
  output logic [SLOT_W-1:0]    u_upgrade_slot,
  output logic                 u_spec,
  output logic [SLOT_W-1:0]    u_spec_slot,
  output logic [3:0]           u_spec_offset,
  output logic                 u_swrite,
  output logic [SLOT_W-1:0]    u_swrite_slot,
  output logic [3:0]           u_swrite_offset,
  output logic [FIELD_W-1:0]   u_swrite_field,

  output logic                 t_update,
  output logic [2:0]           t_action,
  output logic [ENTRY_W-1:0]   t_entry,
  output logic [ENTRY_W-1:0]   t_link,
  output logic                 t_tail,
  output logic [SLOT_W-1:0]    t_wait_slot,
  output resp_t                t_resp
);

  // Tracker actions
  localparam logic [2:0] T_ISSUE      = 3'd1;
  localparam logic [2:0] T_HEAD       = 3'd2;
  localparam logic [2:0] T_JOIN       = 3'd3;
  localparam logic [2:0] T_WAIT_CHAIN = 3'd4;
  localparam logic [2:0] T_WAIT_SLOT  = 3'd5;

  // Request sources
  localparam logic [1:0] SRC_READ  = 2'd0;
  localparam logic [1:0] SRC_WRITE = 2'd1;
  localparam logic [1:0] SRC_TRK   = 2'd2;

  typedef struct packed {
    logic                 valid;
    logic [1:0]           src;
    req_kind_t            kind;
    resp_t                resp;
    logic [ID_W-1:0]      id;
    logic [LEN_W-1:0]     len;
    logic [LINE_W-1:0]    line;
    logic [BQ_IDX_W-1:0]  bidx;
    logic [ENTRY_W-1:0]   entry;
    logic                 group;
    logic                 poison;
  } stage_t;

  typedef struct packed {
    logic                 valid;
    logic [LINE_W-1:0]    line;
    logic                 is_write;
    logic                 rq_push;
    rq_push_t             rq_entry;
    logic                 done;
    logic                 done_pkt;
    logic [BQ_IDX_W-1:0]  done_idx;
    resp_t                done_resp;
    logic                 pkt;
    logic                 fill;
    logic                 main;
    sch_op_t              main_op;
    rrq_t                 main_rrq;
    logic                 main_has_data;
    logic                 main_has_entry;
    logic                 row_push;
    logic                 alloc;
    logic [SLOT_W-1:0]    alloc_slot;
    logic                 alloc_rich;
    logic                 alloc_reserve;
    logic                 alloc_way;
    logic                 alloc_victim_valid;
    logic                 close;
    logic [SLOT_W-1:0]    close_slot;
    logic                 upgrade;
    logic                 spec;
    logic [SLOT_W-1:0]    spec_slot;
    logic                 swrite;
    logic [SLOT_W-1:0]    swrite_slot;
    logic [FIELD_W-1:0]   field_new;
    logic                 t_update;
    logic [2:0]           t_action;
    logic [ENTRY_W-1:0]   t_entry;
    logic [ENTRY_W-1:0]   t_link;
    logic [SLOT_W-1:0]    t_wait_slot;
    resp_t                t_resp;
    logic                 tail_set;
    logic [ENTRY_W-1:0]   tail_entry;
    logic                 tail_open;
    logic                 tail_clear;
  } decision_t;

  stage_t            la;
  stage_t            l2;
  stage_t            l3;
  decision_t         decision_q;
  logic [DATA_W-1:0] la_data;
  logic [DATA_W-1:0] l2_data;
  logic [DATA_W-1:0] l3_data;
  logic [DATA_W-1:0] l4_data;
  logic [STRB_W-1:0] la_strb;
  logic [STRB_W-1:0] l2_strb;

  // ==========================================================================
  // L1 admission
  // ==========================================================================
  // The stages after L1 never stall, so every resource that LA to L4 may
  // still claim is reserved here. Each operation may queue two commands.
  // The checks are registered a cycle ahead for what LA to L4 will then hold.
  // Rooms are taken after this cycle's L4 pushes and before its returns, so
  // they can see room a cycle late but never early.
  logic [1:0] busy_now;
  logic [1:0] reads_now;
  logic [1:0] writes_now;

  assign busy_now   = 2'(la.valid) + 2'(l2.valid) + 2'(l3.valid);
  assign reads_now  = 2'(la.valid & (la.src == SRC_READ)) + 2'(l2.valid & (l2.src == SRC_READ))
                    + 2'(l3.valid & (l3.src == SRC_READ));
  assign writes_now = 2'(la.valid & (la.src != SRC_READ)) + 2'(l2.valid & (l2.src != SRC_READ))
                    + 2'(l3.valid & (l3.src != SRC_READ));

  logic [1:0] cmd_push;
  logic [1:0] read_push;

  assign cmd_push  = 2'(cmd_fill_valid) + 2'(cmd_main_valid);
  assign read_push = 2'(cmd_fill_valid) + 2'(cmd_main_valid & (decision_q.main_op == OP_READ));

  // Next cycle's checks without and with a grant in this cycle
  logic [1:0] cmd_ok_next;
  logic [1:0] read_room_next;
  logic [1:0] slot_ok_next;
  logic [1:0] order_ok_next;

  always_comb begin
    for (int unsigned grant = 0; grant < 2; grant++) begin
      logic [2:0] busy_next;
      logic [2:0] reads_next;
      busy_next              = 3'(busy_now) + 3'(grant);
      reads_next             = 3'(reads_now) + 3'(grant);
      cmd_ok_next[grant]     = {2'b0, cmd_free} >= 7'(cmd_push) + 7'(2 * busy_next + 2);
      read_room_next[grant]  = {1'b0, rrq_free} >= {1'b0, reads_held} + 9'(read_push) + 9'(2 * busy_next + 4);
      slot_ok_next[grant]    = slot_free_count > 6'(busy_next) + 6'(u_alloc);
      order_ok_next[grant]   = {1'b0, rq_free} > 9'(rq_push) + 9'(reads_next + 1);
    end
  end

  logic       grant_any;
  logic       grant_trk;
  logic       grant_write;
  logic       grant_read;

  // The checks are registered for both outcomes of this cycle's grant and
  // picked next cycle by what entered LA, so the grant stays off their inputs
  logic       packet_next;
  logic [1:0] room_ok_q;
  logic [1:0] order_ok_q;
  logic [2:0] data_need_q;
  logic       la_any;
  logic       la_read;
  logic       la_write;
  logic       la_packet;
  logic       room_ok;
  logic       order_ok;
  logic       data_ok;

  assign grant_any   = grant_trk | grant_write | grant_read;
  assign packet_next = (la.valid & (la.src == SRC_WRITE) & (la.kind == REQ_CONFIG))
                     | (l2.valid & (l2.src == SRC_WRITE) & (l2.kind == REQ_CONFIG))
                     | (l3.valid & (l3.src == SRC_WRITE) & (l3.kind == REQ_CONFIG))
                     | (decision_q.valid & decision_q.pkt);

  always_ff @(posedge clk) begin
    if (rst) begin
      room_ok_q   <= 2'b11;
      order_ok_q  <= 2'b11;
      data_need_q <= 3'd1;
    end
    else begin
      room_ok_q   <= {2{~packet_next}} & cmd_ok_next & read_room_next & slot_ok_next;
      order_ok_q  <= order_ok_next;
      data_need_q <= 3'(writes_now) + 3'd1;
    end
  end

  // A read that reaches L1 in the next cycle is held there for room when the
  // check of its outcome fails. The check cache then reserves that cycle for
  // an op instead of leaving it to the read. A read in the register now is
  // taken as granted, because one that waits is not announced anyway.
  logic [1:0] room_next;

  assign room_next      = {2{~packet_next}} & cmd_ok_next & read_room_next & slot_ok_next & order_ok_next;
  assign read_held_next = ~room_next[rreq_valid];

  assign la_any    = la.valid;
  assign la_read   = la.valid & (la.src == SRC_READ);
  assign la_write  = la.valid & (la.src != SRC_READ);
  assign la_packet = la.valid & (la.src == SRC_WRITE) & (la.kind == REQ_CONFIG);
  assign room_ok   = room_ok_q[la_any] & ~la_packet;
  assign order_ok  = order_ok_q[la_read];
  assign data_ok   = la_write ? ({1'b0, data_free} >= 4'(data_need_q) + 4'd1) : (data_free >= data_need_q);

  logic common_ok;

  assign common_ok = ~cache_l1_busy & room_ok & data_ok;

  function automatic logic line_ok(input logic [CLINE_W-1:0] cline,
                                   input logic [1:0]         bank,
                                   input logic [3:0]         full,
                                   input logic               wb_valid,
                                   input logic [CLINE_W-1:0] wb_cline,
                                   input logic [1:0]         set_valid,
                                   input logic [1:0][7:0]    set);
    line_ok = ~full[bank]
            & ~(wb_valid & (cline == wb_cline))
            & ~(stage_hold_valid & (cline == stage_hold_cline))
            & ~(late_hold_valid & (cline == late_hold_cline))
            & ~(set_valid[0] & (cline[7:0] == set[0]) & ~(hold_pass_valid[0] & (cline[CLINE_W-1:8] == hold_pass_tag[0])))
            & ~(set_valid[1] & (cline[7:0] == set[1]) & ~(hold_pass_valid[1] & (cline[CLINE_W-1:8] == hold_pass_tag[1])));
  endfunction

  // Candidates are picked without the common resource checks, which gate
  // only the grants, so that the lookup line and the drain blocks stay off
  // the room compares.
  logic write_entry;
  logic entry_ok;
  logic trk_line_ok;
  logic trk_pick;
  logic write_open;
  logic read_pick;

  assign write_entry = (wreq.kind == REQ_DATA) & wreq.strobed;
  assign entry_ok    = entry_free_valid & ~merge_port_busy;

  assign trk_line_ok = line_ok(trk_line[LINE_W-1:4], trk_line[1:0], bank_full, wb_hold_valid, wb_hold_cline,
                               hold_set_valid, hold_set);
  assign trk_pick    = trk_valid & trk_line_ok;
  assign write_open  = wreq_valid & ~maint_hold & ~evict_backlog
                     & line_ok(wreq.line[LINE_W-1:4], wreq.line[1:0], bank_full, wb_hold_valid, wb_hold_cline,
                               hold_set_valid, hold_set);
  assign read_pick   = rreq_valid & ~maint_hold & ~evict_backlog
                     & line_ok(rreq.line[LINE_W-1:4], rreq.line[1:0], bank_full, wb_hold_valid, wb_hold_cline,
                               hold_set_valid, hold_set)
                     & order_ok;

  // Reads go ahead of completions, replays and writes, so that a read does
  // not wait behind a request that arrived with it, and the reads behind
  // it keep their L1 cycles. A completion or write that has waited WAIT_LIMIT
  // cycles goes ahead of reads, so that neither starves. The grant sees only
  // the age flags, which are registered.
  localparam int unsigned WAIT_LIMIT = 15;
  localparam int unsigned WAIT_W     = $clog2(WAIT_LIMIT + 1);

  logic [WAIT_W-1:0] trk_wait_q;
  logic [WAIT_W-1:0] write_wait_q;
  logic              trk_old_q;
  logic              write_old_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      trk_wait_q   <= '0;
      write_wait_q <= '0;
      trk_old_q    <= 1'b0;
      write_old_q  <= 1'b0;
    end
    else begin
      trk_wait_q   <= (trk_valid & ~grant_trk) ? trk_wait_q + WAIT_W'(trk_wait_q != WAIT_W'(WAIT_LIMIT)) : '0;
      write_wait_q <= (wreq_valid & ~grant_write) ? write_wait_q + WAIT_W'(write_wait_q != WAIT_W'(WAIT_LIMIT)) : '0;
      trk_old_q    <= trk_valid & ~grant_trk & (trk_wait_q >= WAIT_W'(WAIT_LIMIT - 1));
      write_old_q  <= wreq_valid & ~grant_write & (write_wait_q >= WAIT_W'(WAIT_LIMIT - 1));
    end
  end

  // A read that loses its L1 cycle to an op of the check cache, and is not
  // held for a flush, an init or the victim backlog, is at L1 again in the
  // next cycle
  assign read_retry = rreq_valid & cache_l1_busy & ~maint_hold & ~evict_backlog;

  // Winner, expanded on the entry need. A write never goes ahead of a
  // completion at L1, so the data select needs only trk_pick.
  logic win_trk;
  logic trk_first;
  logic write_first;
  logic win_write_full;
  logic win_write_entry;
  logic win_read_full;
  logic win_read_entry;
  logic win_write;
  logic win_read;

  assign trk_first       = trk_pick & trk_old_q;
  assign write_first     = ~trk_pick & write_open & write_old_q;
  assign win_trk         = trk_pick & (trk_old_q | ~read_pick);
  assign win_write_full  = ~trk_pick & write_open & (write_old_q | ~read_pick);
  assign win_write_entry = win_write_full & entry_ok;
  assign win_read_full   = read_pick & ~trk_first & ~write_first;
  assign win_read_entry  = read_pick & ~trk_first & ~(write_first & entry_ok);
  assign win_write       = write_entry ? win_write_entry : win_write_full;
  assign win_read        = write_entry ? win_read_entry : win_read_full;

  assign grant_trk   = common_ok & win_trk;
  assign grant_write = common_ok & win_write;
  assign grant_read  = common_ok & win_read;

  // Banks of the candidates in a cycle with a grant, for the drains. The
  // losing candidate holds its bank's drains for that cycle too, but a grant
  // is made in every cycle that holds a drain, so drains always move on.
  logic write_pick;

  assign write_pick = write_open & (~write_entry | entry_ok);

  always_comb begin
    for (int unsigned bank = 0; bank < 4; bank++) begin
      look_block[bank] = common_ok
                       & ((trk_pick & (trk_line[1:0] == 2'(bank)))
                          | (write_pick & (wreq.line[1:0] == 2'(bank)))
                          | (read_pick & (rreq.line[1:0] == 2'(bank))));
    end
  end

  assign trk_taken  = grant_trk;
  assign wreq_ready = grant_write;
  assign rreq_ready = grant_read;

  // ==========================================================================
  // L1 request select
  // ==========================================================================
  stage_t            l1;
  logic [DATA_W-1:0] l1_data;
  logic [STRB_W-1:0] l1_strb;
  logic [DATA_W-1:0] write_masked;

  always_comb begin
    for (int unsigned index = 0; index < STRB_W; index++) begin
      write_masked[8*index +: 8] = wreq.strb[index] ? wreq.data[8*index +: 8] : 8'h00;
    end
  end

  // The data select leaves out the common resource checks, which decide only
  // whether the LA data register loads at all
  always_comb begin
    l1_data = (wreq.kind == REQ_CONFIG) ? wreq.data : write_masked;
    l1_strb = wreq.strb;
    if (trk_pick) begin
      l1_data = trk_data;
      l1_strb = trk_group ? {STRB_W{1'b1}} : trk_strb;
    end
  end

  always_comb begin
    l1       = '0;
    l1.valid = grant_any;
    if (win_trk) begin
      l1.src    = SRC_TRK;
      l1.kind   = REQ_DATA;
      l1.line   = trk_line;
      l1.entry  = trk_entry;
      l1.group  = trk_group;
      l1.poison = trk_group & (trk_old_ue | trk_old_poison) & ~&trk_strb;
    end
    else if (win_write) begin
      l1.src   = SRC_WRITE;
      l1.kind  = wreq.kind;
      l1.resp  = wreq.resp;
      l1.id    = wreq.id;
      l1.line  = wreq.line;
      l1.bidx  = wreq.bidx;
      l1.entry = entry_free;
    end
    else if (win_read) begin
      l1.src   = SRC_READ;
      l1.kind  = rreq.kind;
      l1.resp  = rreq.resp;
      l1.id    = rreq.id;
      l1.len   = rreq.len;
      l1.line  = rreq.line;
    end
  end

  assign look_valid  = grant_any & (l1.kind == REQ_DATA);
  assign look_line   = l1.line;
  assign alloc_valid = grant_write & write_entry;
  assign alloc_line  = wreq.line;
  assign alloc_bidx  = wreq.bidx;
  assign pre_valid   = grant_write & write_entry;
  assign pre_entry   = entry_free;
  assign pre_data    = write_masked;
  assign pre_strb    = wreq.strb;

  // ==========================================================================
  // LA, L2 and L3 stage registers
  // ==========================================================================
  // LA carries the request while the check macros are accessed from their
  // own input flops
  logic la_data_clk;
  logic l2_data_clk;
  logic l3_data_clk;
  logic l4_data_clk;
  logic l2_load;
  logic l3_load;
  logic l4_load;

  assign l2_load = la.valid & (la.src != SRC_READ);
  assign l3_load = l2.valid & (l2.src != SRC_READ);
  assign l4_load = l3.valid & (l3.src != SRC_READ);

  clock_gate u_la_gate (
    .clk         (clk),
    .enable      (l1.valid & (l1.src != SRC_READ)),
    .test_enable (test_se),
    .gated_clk   (la_data_clk)
  );

  clock_gate u_l2_gate (
    .clk         (clk),
    .enable      (l2_load),
    .test_enable (test_se),
    .gated_clk   (l2_data_clk)
  );

  clock_gate u_l3_gate (
    .clk         (clk),
    .enable      (l3_load),
    .test_enable (test_se),
    .gated_clk   (l3_data_clk)
  );

  clock_gate u_l4_gate (
    .clk         (clk),
    .enable      (l4_load),
    .test_enable (test_se),
    .gated_clk   (l4_data_clk)
  );

  always_ff @(posedge la_data_clk) begin
    la_data <= l1_data;
    la_strb <= l1_strb;
  end

  always_ff @(posedge l2_data_clk) begin
    l2_data <= la_data;
    l2_strb <= la_strb;
  end

  always_ff @(posedge l3_data_clk) begin
    l3_data <= l2_data;
  end

  always_ff @(posedge l4_data_clk) begin
    l4_data <= l3_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      la <= '0;
      l2 <= '0;
      l3 <= '0;
    end
    else begin
      la <= l1;
      l2 <= la;
      l3 <= l2;
    end
  end

  assign wp_valid    = l2.valid & (l2.src != SRC_READ);
  assign wp_data     = l2_data;
  assign wp_strb     = l2_strb;
  assign l2_line_out = l2.line;

  assign stage_look  = {decision_q.valid,
                        l3.valid & (l3.kind == REQ_DATA),
                        l2.valid & (l2.kind == REQ_DATA),
                        la.valid & (la.kind == REQ_DATA)};
  assign stage_write = {decision_q.valid & decision_q.is_write,
                        l3.valid & (l3.src != SRC_READ),
                        l2.valid & (l2.src != SRC_READ),
                        la.valid & (la.src != SRC_READ)};
  assign stage_line  = {decision_q.line, l3.line, l2.line, la.line};

  // ==========================================================================
  // L3 view of the field
  // ==========================================================================
  // A lookup that finds its check line staged without a buffer, or just
  // installed from the fill register, allocates no slot. A write waits for
  // that slot and is replayed. A read takes its field of the line, so that
  // no fill slot is left pending beside the installed line, where a later
  // lookup would take a field read before the line's updates.
  logic staged_wait;

  assign staged_wait = c_staged & ~c_hit & ~c_slot_match;

  logic [FIELD_W-1:0] known_field;
  logic               field_known;
  logic               old_zero;
  logic               old_poison;

  assign field_known  = c_hit | staged_wait;
  assign known_field  = c_hit ? c_field : c_staged_field;
  assign old_zero     = field_zero(known_field);
  assign old_poison   = field_poison(known_field);

  // Field written by a write at L3
  logic new_poison;
  logic new_zero;

  assign new_poison   = l3.poison;
  assign new_zero     = wp_line_zero & ~new_poison;
  assign l3_field_new = new_zero ? ZERO_FIELD : make_field(wp_check, 1'b0, new_poison);

  // ==========================================================================
  // L3 tracker tail with forwarding from L4
  // ==========================================================================
  logic               tail_valid;
  logic [ENTRY_W-1:0] tail_entry;
  logic               tail_open;
  logic               same_line_l4;

  logic l4_same_line;

  always_ff @(posedge clk) begin
    l4_same_line <= l3.line == l2.line;
  end

  assign same_line_l4 = decision_q.valid & decision_q.is_write & l4_same_line;

  always_comb begin
    tail_valid = t_tail_valid;
    tail_entry = t_tail_entry;
    tail_open  = t_tail_open;
    if (same_line_l4 && decision_q.tail_set) begin
      tail_valid = 1'b1;
      tail_entry = decision_q.tail_entry;
      tail_open  = decision_q.tail_open;
    end
    else if (same_line_l4 && decision_q.tail_clear && t_tail_entry == decision_q.t_entry) begin
      tail_valid = 1'b0;
    end
  end

  // ==========================================================================
  // L3 decision
  // ==========================================================================
  decision_t decision;

  logic is_read;
  logic is_axi_write;
  logic is_trk;
  logic full_write;

  assign is_read      = l3.src == SRC_READ;
  assign is_axi_write = l3.src == SRC_WRITE;
  assign is_trk       = l3.src == SRC_TRK;
  assign full_write   = (is_trk & l3.group) | wp_strb_full;

  always_comb begin
    logic want_alloc;
    logic want_close;
    logic want_upgrade;
    logic want_spec;
    logic spec_on_new;
    logic issue_write;
    logic slot_write;
    logic [SLOT_W-1:0] target_slot;

    decision       = '0;
    decision.valid = l3.valid;
    decision.line  = l3.line;
    decision.is_write  = ~is_read;
    decision.field_new = l3_field_new;
    decision.t_entry   = l3.entry;
    decision.t_resp    = l3.poison ? RESP_SLVERR : RESP_OKAY;

    want_alloc  = 1'b0;
    want_close   = 1'b0;
    want_upgrade = 1'b0;
    want_spec    = 1'b0;
    spec_on_new = 1'b0;
    issue_write = 1'b0;
    slot_write  = 1'b0;
    target_slot = c_slot;

    decision.main_rrq.offset = l3.line[3:0];
    decision.main_rrq.entry  = l3.entry;

    if (!l3.valid) begin
      decision.valid = 1'b0;
    end

    // Reads
    else if (is_read) begin
      decision.rq_push         = 1'b1;
      decision.rq_entry.id     = l3.id;
      decision.rq_entry.len    = l3.len;
      decision.rq_entry.resp   = l3.resp;
      if (l3.kind == REQ_ERROR) begin
        decision.rq_entry.kind = RK_ERROR;
      end
      else if (l3.kind == REQ_CONFIG) begin
        decision.rq_entry.kind = RK_REG;
        decision.rq_entry.resp = RESP_OKAY;
      end
      else begin
        decision.rq_entry.resp = RESP_OKAY;
        decision.rq_entry.kind = RK_DATA;
        decision.main_op       = OP_READ;
        decision.main_rrq.kind = RET_DATA;
        if (field_known) begin
          if (old_zero && !old_poison) begin
            decision.rq_entry.kind = RK_ZERO;
          end
          else begin
            decision.main           = 1'b1;
            decision.main_rrq.field = known_field;
          end
        end
        else begin
          decision.main               = 1'b1;
          decision.main_rrq.from_slot = 1'b1;
          want_spec                   = 1'b1;
        end
      end
    end

    // Writes without a line
    else if (is_axi_write && l3.kind == REQ_ERROR) begin
      decision.done      = 1'b1;
      decision.done_idx  = l3.bidx;
      decision.done_resp = l3.resp;
    end
    else if (is_axi_write && l3.kind == REQ_CONFIG) begin
      decision.pkt      = 1'b1;
      decision.done     = 1'b1;
      decision.done_pkt = 1'b1;
      decision.done_idx = l3.bidx;
    end
    else if (is_axi_write && wp_strb_none) begin
      decision.done      = 1'b1;
      decision.done_idx  = l3.bidx;
      decision.done_resp = RESP_OKAY;
    end

    // Writes behind a tracker entry of the same line
    else if (is_axi_write && tail_valid && tail_open) begin
      decision.t_update   = 1'b1;
      decision.t_action   = T_JOIN;
      decision.t_link     = tail_entry;
      decision.tail_set   = 1'b1;
      decision.tail_entry = tail_entry;
      decision.tail_open  = 1'b1;
    end
    else if (is_axi_write && tail_valid) begin
      decision.t_update   = 1'b1;
      decision.t_action   = T_WAIT_CHAIN;
      decision.t_link     = tail_entry;
      decision.tail_set   = 1'b1;
      decision.tail_entry = l3.entry;
    end

    // Partial writes
    else if (!full_write) begin
      decision.t_update = 1'b1;
      if (c_hit && old_zero && !old_poison) begin
        issue_write       = 1'b1;
        decision.row_push = 1'b1;
      end
      else if (staged_wait) begin
        decision.t_action    = T_WAIT_SLOT;
        decision.t_wait_slot = c_staged_slot;
        decision.tail_set    = is_axi_write;
        decision.tail_entry  = l3.entry;
      end
      else begin
        decision.t_action      = T_HEAD;
        decision.tail_set      = is_axi_write;
        decision.tail_entry    = l3.entry;
        decision.tail_open     = 1'b1;
        decision.main          = 1'b1;
        decision.main_op       = OP_READ;
        decision.main_rrq.kind = RET_RMW;
        if (field_known) begin
          decision.main_rrq.field = known_field;
        end
        else begin
          decision.main_rrq.from_slot = 1'b1;
          want_spec                   = 1'b1;
        end
      end
    end

    // Full writes and RMW completions
    else begin
      decision.t_update = 1'b1;
      if (c_hit) begin
        issue_write       = 1'b1;
        decision.row_push = 1'b1;
      end
      else if (c_slot_match && c_slot_reserved && !c_slot_spec && (c_slot_rich || c_buffer_free)) begin
        issue_write  = 1'b1;
        slot_write   = 1'b1;
        want_upgrade = ~c_slot_rich;
      end
      else if (c_slot_match) begin
        decision.t_action    = T_WAIT_SLOT;
        decision.t_wait_slot = c_slot;
      end
      else if (staged_wait) begin
        decision.t_action    = T_WAIT_SLOT;
        decision.t_wait_slot = c_staged_slot;
      end
      else begin
        want_alloc = 1'b1;
        if (c_buffer_free && c_reserve_ok) begin
          issue_write = 1'b1;
          slot_write  = 1'b1;
          target_slot = c_free_slot;
        end
        else begin
          decision.t_action    = T_WAIT_SLOT;
          decision.t_wait_slot = c_free_slot;
        end
      end
      if (decision.t_action == T_WAIT_SLOT && is_axi_write) begin
        decision.tail_set   = 1'b1;
        decision.tail_entry = l3.entry;
      end
    end

    // Speculative reads pick their slot here
    if (want_spec) begin
      if (!c_slot_match) begin
        want_alloc  = 1'b1;
        spec_on_new = 1'b1;
      end
      else if (!c_slot_rich && !c_slot_latest && c_buffer_free) begin
        want_upgrade = 1'b1;
      end
      else if (!c_slot_rich && !c_slot_latest) begin
        want_alloc  = 1'b1;
        want_close  = 1'b1;
        spec_on_new = 1'b1;
      end
    end

    // Direct writes
    if (issue_write) begin
      decision.main           = 1'b1;
      decision.main_has_entry = 1'b1;
      decision.t_action       = T_ISSUE;
      decision.tail_clear     = 1'b1;
      if (new_zero && full_write) begin
        decision.main_op = OP_WRITEX;
      end
      else begin
        decision.main_op       = OP_WRITE;
        decision.main_has_data = 1'b1;
      end
    end

    // Fill slot updates
    decision.alloc              = want_alloc;
    decision.alloc_slot         = c_free_slot;
    decision.alloc_rich         = c_buffer_free;
    decision.alloc_reserve      = c_reserve_ok;
    decision.alloc_way          = c_reserve_way;
    decision.alloc_victim_valid = c_victim_valid;
    decision.fill               = want_alloc;
    decision.close              = want_close;
    decision.upgrade            = want_upgrade;
    decision.close_slot         = c_slot;
    decision.spec               = want_spec;
    decision.spec_slot          = spec_on_new ? c_free_slot : c_slot;
    decision.swrite             = slot_write;
    decision.swrite_slot        = target_slot;
    decision.main_rrq.slot      = decision.spec_slot;
  end

  // ==========================================================================
  // L3 early command
  // ==========================================================================
  // The first command of a decision is offered to cmd_issue at L3, which
  // loads it into its output register at the end of L3 when that register
  // would otherwise stay empty. An idle command cycle then gives the next
  // requests a cycle in hand, which the fill READ of a miss or a write-back
  // can take without delaying a read hit. The offer is made for every data
  // lookup at L3, and the decision only tells whether it holds a command.
  cmd_t early_fill;
  cmd_t early_main;

  always_comb begin
    early_fill           = '0;
    early_fill.op        = OP_READ;
    early_fill.addr      = carve_base + {4'b0, l3.line[LINE_W-1:4]};
    early_fill.rrq.kind  = RET_FILL;
    early_fill.rrq.slot  = decision.alloc_slot;
    early_main           = '0;
    early_main.op        = decision.main_op;
    early_main.addr      = decision.line;
    early_main.has_data  = decision.main_has_data;
    early_main.has_entry = decision.main_has_entry;
    early_main.entry     = decision.t_entry;
    early_main.rrq       = decision.main_rrq;
  end

  assign early_valid = l3.valid & (l3.kind == REQ_DATA);
  assign early_live  = decision.fill | decision.main;
  assign early_cmd   = decision.fill ? early_fill : early_main;
  assign early_data  = l3_data;

  // ==========================================================================
  // Decision register
  // ==========================================================================
  // The row push reaches every set of the check cache. Each bank's row clock
  // gates take a copy of their own, so that their enables start at a flop
  // beside the bank instead of at the end of that tree.
  (* keep *)
  logic [3:0] row_push_bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_push_bank_q <= '0;
    end
    else begin
      for (int unsigned bank = 0; bank < 4; bank++) begin
        row_push_bank_q[bank] <= decision.row_push & (l3.line[1:0] == 2'(bank));
      end
    end
  end

  // A command taken early is not pushed again at L4
  always_ff @(posedge clk) begin
    if (rst) begin
      decision_q <= '0;
    end
    else begin
      decision_q      <= decision;
      decision_q.fill <= decision.fill & ~early_taken;
      decision_q.main <= decision.main & ~(early_taken & ~decision.fill);
    end
  end

  // ==========================================================================
  // L4 actions
  // ==========================================================================
  logic [LINE_W-1:0] alloc_cline;

  assign alloc_cline = {4'b0, decision_q.line[LINE_W-1:4]};

  always_comb begin
    cmd_fill               = '0;
    cmd_fill.op            = OP_READ;
    cmd_fill.addr          = carve_base + alloc_cline;
    cmd_fill.rrq.kind      = RET_FILL;
    cmd_fill.rrq.slot      = decision_q.alloc_slot;
    cmd_main               = '0;
    cmd_main.op            = decision_q.main_op;
    cmd_main.addr          = decision_q.line;
    cmd_main.has_data      = decision_q.main_has_data;
    cmd_main.has_entry     = decision_q.main_has_entry;
    cmd_main.entry         = decision_q.t_entry;
    cmd_main.rrq           = decision_q.main_rrq;
  end

  // An invalid decision carries no action, so the valid bit is left off
  assign cmd_fill_valid = decision_q.fill;
  assign cmd_main_valid = decision_q.main;
  assign cmd_data       = l4_data;

  assign rq_push        = decision_q.rq_push;
  assign rq_push_entry  = decision_q.rq_entry;

  assign done_valid     = decision_q.done;
  assign done_idx       = decision_q.done_idx;
  assign done_resp      = decision_q.done_pkt ? pkt_resp : decision_q.done_resp;

  assign pkt_valid      = decision_q.pkt;
  assign pkt_data       = l4_data;

  assign u_row_push           = decision_q.row_push;
  assign u_row_push_bank      = row_push_bank_q;
  assign u_alloc              = decision_q.alloc;
  assign u_alloc_slot         = decision_q.alloc_slot;
  assign u_alloc_cline        = decision_q.line[LINE_W-1:4];
  assign u_alloc_rich         = decision_q.alloc_rich;
  assign u_alloc_reserve      = decision_q.alloc_reserve;
  assign u_alloc_way          = decision_q.alloc_way;
  assign u_alloc_victim_valid = decision_q.alloc_victim_valid;
  assign u_close              = decision_q.close;
  assign u_close_slot         = decision_q.close_slot;
  assign u_upgrade            = decision_q.upgrade;
  assign u_upgrade_slot       = decision_q.close_slot;
  assign u_spec               = decision_q.spec;
  assign u_spec_slot          = decision_q.spec_slot;
  assign u_spec_offset        = decision_q.line[3:0];
  assign u_swrite             = decision_q.swrite;
  assign u_swrite_slot        = decision_q.swrite_slot;
  assign u_swrite_offset      = decision_q.line[3:0];
  assign u_swrite_field       = decision_q.field_new;

  assign t_update    = decision_q.t_update;
  assign t_action    = decision_q.t_action;
  assign t_entry     = decision_q.t_entry;
  assign t_link      = decision_q.t_link;
  assign t_tail      = decision_q.tail_set & (decision_q.tail_entry == decision_q.t_entry);
  assign t_wait_slot = decision_q.t_wait_slot;
  assign t_resp      = decision_q.t_resp;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  assert property (@(posedge clk) disable iff (rst) (3'(grant_trk) + 3'(grant_write) + 3'(grant_read)) <= 3'd1);
  assert property (@(posedge clk) disable iff (rst) !early_taken || (early_valid && early_live));
  assert property (@(posedge clk) disable iff (rst) !(decision_q.valid && decision_q.spec && decision_q.swrite));
  assert property (@(posedge clk) disable iff (rst)
                   decision_q.valid || !(decision_q.fill || decision_q.main || decision_q.rq_push || decision_q.done
                                         || decision_q.pkt || decision_q.row_push || decision_q.alloc || decision_q.close
                                         || decision_q.upgrade || decision_q.spec || decision_q.swrite
                                         || decision_q.t_update));

endmodule
