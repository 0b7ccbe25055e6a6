// ----------------------------------------------------------------------------
// check_cache.sv : check line cache, bank buffers and fill slots
// ----------------------------------------------------------------------------
module check_cache
  import orlop_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_se,

  input  logic [LINE_W-1:0]      carve_base,

  // ==========================================================================
  // L1 lookup and admission
  // ==========================================================================
  input  logic                   trk_waiting,
  input  logic                   trk_next,
  input  logic                   rreq_next,
  input  logic                   wreq_next,
  input  logic                   read_held_next,
  input  logic                   look_valid,
  input  logic [3:0]             look_block,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LINE_W-1:0]      look_line,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   l1_busy,
  output logic [3:0]             bank_full,
  output logic                   wb_hold_valid,
  output logic [CLINE_W-1:0]     wb_hold_cline,
  output logic                   stage_hold_valid,
  output logic [CLINE_W-1:0]     stage_hold_cline,
  output logic                   late_hold_valid,
  output logic [CLINE_W-1:0]     late_hold_cline,
  output logic [1:0]             hold_set_valid,
  output logic [1:0][7:0]        hold_set,
  output logic [1:0]             hold_pass_valid,
  output logic [1:0][21:0]       hold_pass_tag,
  output logic [5:0]             slot_free_count,
  output logic                   evict_backlog,

  input  logic [3:0]             stage_look,
  input  logic [3:0]             stage_write,
  input  logic [3:0][LINE_W-1:0] stage_line,

  // ==========================================================================
  // L3 results
  // ==========================================================================
  output logic                   c_hit,
  output logic [FIELD_W-1:0]     c_field,
  output logic                   c_slot_match,
  output logic [SLOT_W-1:0]      c_slot,
  output logic                   c_slot_rich,
  output logic                   c_slot_spec,
  output logic                   c_slot_latest,
  output logic                   c_slot_reserved,
  output logic                   c_staged,
  output logic [SLOT_W-1:0]      c_staged_slot,
  output logic [FIELD_W-1:0]     c_staged_field,
  output logic [SLOT_W-1:0]      c_free_slot,
  output logic                   c_buffer_free,
  output logic                   c_reserve_ok,
  output logic                   c_reserve_way,
  output logic                   c_victim_valid,
  input  logic [FIELD_W-1:0]     field_new,

  // ==========================================================================
  // L4 updates
  // ==========================================================================
  input  logic                   u_row_push,
  input  logic [3:0]             u_row_push_bank,
  input  logic                   u_alloc,
  input  logic [SLOT_W-1:0]      u_alloc_slot,
  input  logic [CLINE_W-1:0]     u_alloc_cline,
  input  logic                   u_alloc_rich,
  input  logic                   u_alloc_reserve,
  input  logic                   u_alloc_way,
  input  logic                   u_alloc_victim_valid,
  input  logic                   u_close,
  input  logic [SLOT_W-1:0]      u_close_slot,
  input  logic                   u_upgrade,
  input  logic [SLOT_W-1:0]      u_upgrade_slot,
  input  logic                   u_spec,
  input  logic [SLOT_W-1:0]      u_spec_slot,
  input  logic [3:0]             u_spec_offset,
  input  logic                   u_swrite,
  input  logic [SLOT_W-1:0]      u_swrite_slot,
  input  logic [3:0]             u_swrite_offset,
  input  logic [FIELD_W-1:0]     u_swrite_field,

  // ==========================================================================
  // Read return side
  // ==========================================================================
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   slot_query_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [FILL_SLOTS-1:0]  slot_query_slot,
  input  logic [15:0]            slot_query_offset,
  output logic [FIELD_W-1:0]     slot_query_field,
  input  logic                   slot_release,
  input  logic [SLOT_W-1:0]      slot_release_slot,
  input  logic                   fill_valid,
  input  logic [SLOT_W-1:0]      fill_slot,
  input  logic [DATA_W-1:0]      fill_data,
  input  logic                   fill_next,

  output logic [FILL_SLOTS-1:0]  slot_open,
  output logic [FILL_SLOTS-1:0]  slot_event,

  // ==========================================================================
  // Write-back and maintenance
  // ==========================================================================
  output logic                   wb_valid,
  output logic [LINE_W-1:0]      wb_addr,
  output logic [DATA_W-1:0]      wb_data,
  input  logic                   wb_taken,

  input  logic                   walk_valid,
  input  logic [3:0]             walk_group,
  output logic                   walk_found,
  input  logic                   invalidate_all,

  output logic                   cache_empty,
  output logic                   slots_empty,
  output logic                   wb_idle,
  output logic                   bank_empty
);

  localparam int unsigned SETS     = 256;
  localparam int unsigned BANKS    = 4;
  localparam int unsigned BUF_ROWS = 8;
  localparam int unsigned BUF_W    = (LINE_BUFFERS > 1) ? $clog2(LINE_BUFFERS) : 1;

  // ==========================================================================
  // State
  // ==========================================================================
  logic [1:0][SETS-1:0] valid_q;
  logic [1:0][SETS-1:0] dirty_q;
  logic [SETS-1:0]      lru_q;

  logic [BANKS-1:0][BUF_ROWS-1:0]        bb_valid;
  logic [BANKS-1:0][BUF_ROWS-1:0][7:0]   bb_set;
  logic [BANKS-1:0][BUF_ROWS-1:0]        bb_way;
  logic [BANKS-1:0][BUF_ROWS-1:0][127:0] bb_row;

  logic [FILL_SLOTS-1:0]               s_valid;
  logic [FILL_SLOTS-1:0]               s_open;
  logic [FILL_SLOTS-1:0]               s_returned;
  logic [FILL_SLOTS-1:0]               s_rich;
  logic [FILL_SLOTS-1:0][BUF_W-1:0]    s_buf;
  logic [FILL_SLOTS-1:0][CLINE_W-1:0]  s_cline;
  logic [FILL_SLOTS-1:0][7:0]          s_count;
  logic [FILL_SLOTS-1:0]               s_reserve;
  logic [FILL_SLOTS-1:0]               s_way;
  logic [FILL_SLOTS-1:0]               s_evicted;
  logic [FILL_SLOTS-1:0]               s_counted;

  logic [LINE_BUFFERS-1:0]                    b_used;
  logic [LINE_BUFFERS-1:0][SLOT_W-1:0]        b_owner;
  logic [LINE_BUFFERS-1:0][15:0]              b_written;
  logic [LINE_BUFFERS-1:0][15:0]              b_spec;
  logic [LINE_BUFFERS-1:0][15:0][FIELD_W-1:0] b_field;

  logic [BUF_W-1:0]      new_buf;
  logic                  new_buf_any;
  logic [FILL_SLOTS-1:0] rich_now;

  logic                  stage_valid;
  logic [SLOT_W-1:0]     stage_slot;
  logic                  stage_rich;

  logic [7:0]            l4_set;
  logic                  l4_way;
  logic [1:0]            l4_bank;
  logic [127:0]          l4_row;

  logic                  l1_reserve_q;
  logic                  res_stage_q;
  logic                  res_late_q;
  logic                  res_walk_q;
  logic                  res_install_q;
  logic                  upd_install;
  logic                  upd_read;
  logic [7:0]            upd_set;
  logic                  upd_way;
  logic                  upd_dirty;

  logic               wb_busy;
  logic               wb_full;
  logic               wb_walk;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic logic [BANKS-1:0][127:0] line_rows(input logic [DATA_W-1:0] line);
    for (int unsigned bank = 0; bank < BANKS; bank++) begin
      for (int unsigned slot = 0; slot < 4; slot++) begin
        line_rows[bank][32*slot +: 32] = line[32*(bank + 4*slot) +: 32];
      end
    end
  endfunction

  function automatic logic [DATA_W-1:0] rows_line(input logic [BANKS-1:0][127:0] rows);
    for (int unsigned bank = 0; bank < BANKS; bank++) begin
      for (int unsigned slot = 0; slot < 4; slot++) begin
        rows_line[32*(bank + 4*slot) +: 32] = rows[bank][32*slot +: 32];
      end
    end
  endfunction

  function automatic logic [BUF_ROWS-1:0] first_row(input logic [BUF_ROWS-1:0] same,
                                                     input logic [BUF_ROWS-1:0] open);
    first_row = '0;
    if (|same) begin
      first_row = same;
    end
    else begin
      for (int row = BUF_ROWS - 1; row >= 0; row--) begin
        if (open[row]) begin
          first_row = BUF_ROWS'(1) << row;
        end
      end
    end
  endfunction

  function automatic logic [SETS-1:0] set_decode(input logic [7:0] set);
    set_decode = '0;
    set_decode[set] = 1'b1;
  endfunction

  function automatic logic [FILL_SLOTS-1:0] first_slot(input logic [FILL_SLOTS-1:0] vector);
    first_slot = vector & (~vector + 1'b1);
  endfunction

  function automatic logic [SLOT_W-1:0] slot_index(input logic [FILL_SLOTS-1:0] onehot);
    slot_index = '0;
    for (int unsigned slot = 0; slot < FILL_SLOTS; slot++) begin
      slot_index = slot_index | ({SLOT_W{onehot[slot]}} & SLOT_W'(slot));
    end
  endfunction

  function automatic logic [FILL_SLOTS-1:0] slot_decode(input logic [SLOT_W-1:0] slot);
    slot_decode = '0;
    slot_decode[slot] = 1'b1;
  endfunction

  function automatic logic line_in_flight(input logic [3:0]             look,
                                          input logic [3:0][LINE_W-1:0] lines,
                                          input logic [CLINE_W-1:0]     cline);
    line_in_flight = 1'b0;
    for (int unsigned stage = 0; stage < 4; stage++) begin
      line_in_flight = line_in_flight | (look[stage] & (lines[stage][LINE_W-1:4] == cline));
    end
  endfunction

  function automatic logic [BANKS-1:0][BUF_ROWS-1:0] rows_of_set(input logic [BANKS-1:0][BUF_ROWS-1:0][7:0] sets,
                                                                   input logic [1:0]                        bank,
                                                                   input logic [7:0]                        set);
    for (int unsigned index = 0; index < BANKS; index++) begin
      for (int unsigned row = 0; row < BUF_ROWS; row++) begin
        rows_of_set[index][row] = (bank == 2'(index)) & (sets[index][row] == set);
      end
    end
  endfunction

  function automatic logic set_in_flight(input logic [3:0]             look,
                                         input logic [3:0][LINE_W-1:0] lines,
                                         input logic [7:0]             set);
    set_in_flight = 1'b0;
    for (int unsigned stage = 0; stage < 4; stage++) begin
      set_in_flight = set_in_flight | (look[stage] & (lines[stage][11:4] == set));
    end
  endfunction

  // ==========================================================================
  // Bank buffer occupancy
  // ==========================================================================
  logic [BANKS-1:0] banks_ok_each;
  logic             banks_ok;

  // The full flags that hold L1 are registered from the rows' next state. A
  // read or write of a full bank is held only in a cycle in which L4 pushes a
  // row of that bank, because that push needs the drain. In any other cycle
  // the request takes the bank and the rows simply wait.
  logic [BANKS-1:0][BUF_ROWS-1:0] row_valid_next;
  logic [BANKS-1:0]               bank_full_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_full_q <= '0;
    end
    else begin
      for (int unsigned bank = 0; bank < BANKS; bank++) begin
        bank_full_q[bank] <= &row_valid_next[bank] & stage_write[2] & (stage_line[2][1:0] == 2'(bank));
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_full
    assign bank_full[bank]     = bank_full_q[bank];
    assign banks_ok_each[bank] = ~&bb_valid[bank];
  end

  assign banks_ok   = &banks_ok_each;
  assign bank_empty = ~|bb_valid;

  // ==========================================================================
  // Eviction and late install candidates, chosen a cycle ahead
  // ==========================================================================
  logic [FILL_SLOTS-1:0]   evict_need;
  logic [FILL_SLOTS-1:0]   evict_need_next;
  logic [FILL_SLOTS-1:0]   late_need;
  logic [LINE_BUFFERS-1:0] b_complete;
  logic [FILL_SLOTS-1:0]   slot_complete;

  // A slot whose line buffer holds all 16 fields written and which has no
  // read outstanding needs nothing from its fill, so it is installed as soon
  // as its victim has gone. A stream of full writes then gives its buffer
  // back after about 20 cycles instead of a round trip.
  always_comb begin
    for (int unsigned index = 0; index < LINE_BUFFERS; index++) begin
      b_complete[index] = &b_written[index];
    end
    for (int unsigned slot = 0; slot < FILL_SLOTS; slot++) begin
      slot_complete[slot] = b_complete[s_buf[slot]] & (s_count[slot] == '0);
      evict_need[slot]    = s_valid[slot] & s_reserve[slot] & ~s_evicted[slot];
      late_need[slot]     = s_valid[slot] & s_open[slot] & s_rich[slot] & (s_returned[slot] | slot_complete[slot])
                          & s_reserve[slot] & s_evicted[slot];
    end
  end

  logic               evict_any_q;
  logic [SLOT_W-1:0]  evict_slot_q;
  logic [7:0]         evict_set_q;
  logic               evict_way_q;
  logic               evict_stable_q;
  logic               evict_dirty_q;
  logic [21:0]        evict_tag_q;
  logic               late_any_q;
  logic [SLOT_W-1:0]  late_slot_q;
  logic [CLINE_W-1:0] late_cline_q;
  logic               late_way_q;
  logic [BUF_W-1:0]   late_buf_q;

  logic [7:0]            evict_set_next;
  logic [21:0]           evict_tag_next;
  logic                  evict_way_next;
  logic [SLOT_W-1:0]     evict_slot_next;
  logic                  evict_any_next;
  logic                  evict_stable_next;
  logic [FILL_SLOTS-1:0] evict_onehot_q;
  logic [FILL_SLOTS-1:0] evict_onehot_next;

  // The victim of a line waiting in the stage register goes first. Otherwise
  // a candidate is kept until it is taken, and the next one is found in turn
  // from the last one taken, so that no fill outlives its victim. The slot
  // taken in this cycle is passed over at once, so that the next candidate
  // settles while the rows of this one are read.
  //
  // The take comes late, so the next candidate is found for both outcomes
  // and the take selects last. The way and check line of each kind of
  // candidate are read out before the kind is chosen, and the kept candidate
  // is also held one-hot, so that its own flags need no decode.
  logic                       op_evict;
  logic                       evict_clean;
  logic                       evict_taken;
  logic [SLOT_W-1:0]          evict_turn;
  logic [SLOT_W-1:0]          evict_turn_now;
  logic [CLINE_W:0]           victim_stage;
  logic [CLINE_W:0]           victim_kept;
  logic [1:0][CLINE_W:0]      pick_victim;
  logic [1:0][FILL_SLOTS-1:0] pick_first;
  logic [1:0][SLOT_W-1:0]     pick_slot;
  logic [1:0]                 pick_any;
  logic [1:0]                 pick_stable;

  assign evict_taken    = op_evict | evict_clean;
  assign evict_turn_now = evict_taken ? evict_slot_q + 1'b1 : evict_turn;

  always_comb begin
    victim_stage = '0;
    victim_kept  = '0;
    for (int unsigned slot = 0; slot < FILL_SLOTS; slot++) begin
      victim_stage = victim_stage | ({(CLINE_W + 1){stage_slot == SLOT_W'(slot)}} & {s_way[slot], s_cline[slot]});
      victim_kept  = victim_kept | ({(CLINE_W + 1){evict_onehot_q[slot]}} & {s_way[slot], s_cline[slot]});
    end
    for (int unsigned taken = 0; taken < 2; taken++) begin
      logic [FILL_SLOTS-1:0] rest;
      logic [SLOT_W-1:0]     turn;
      logic [FILL_SLOTS-1:0] later;
      logic [FILL_SLOTS-1:0] circle;
      logic [CLINE_W:0]      victim_circle;
      logic                  staged;
      logic                  kept;
      rest = evict_need & ~((taken == 1) ? evict_onehot_q : '0);
      turn = (taken == 1) ? evict_slot_q + 1'b1 : evict_turn;
      for (int unsigned slot = 0; slot < FILL_SLOTS; slot++) begin
        later[slot] = rest[slot] & (SLOT_W'(slot) >= turn);
      end
      circle        = (|later) ? first_slot(later) : first_slot(rest);
      victim_circle = '0;
      for (int unsigned slot = 0; slot < FILL_SLOTS; slot++) begin
        victim_circle = victim_circle | ({(CLINE_W + 1){circle[slot]}} & {s_way[slot], s_cline[slot]});
      end
      staged = stage_valid & ~stage_rich & rest[stage_slot];
      kept   = (taken == 0) & evict_any_q & (|(evict_need & evict_onehot_q));
      if (staged) begin
        pick_first[taken]  = slot_decode(stage_slot);
        pick_victim[taken] = victim_stage;
        pick_slot[taken]   = stage_slot;
      end
      else if (kept) begin
        pick_first[taken]  = slot_decode(evict_slot_q);
        pick_victim[taken] = victim_kept;
        pick_slot[taken]   = evict_slot_q;
      end
      else begin
        pick_first[taken]  = circle;
        pick_victim[taken] = victim_circle;
        pick_slot[taken]   = slot_index(circle);
      end
      pick_any[taken]    = |rest;
      pick_stable[taken] = |rest & evict_any_q & (pick_slot[taken] == evict_slot_q);
    end
  end

  assign evict_onehot_next = pick_first[evict_taken];
  assign evict_way_next    = pick_victim[evict_taken][CLINE_W];
  assign evict_tag_next    = pick_victim[evict_taken][CLINE_W-1:8];
  assign evict_set_next    = pick_victim[evict_taken][7:0];
  assign evict_slot_next   = pick_slot[evict_taken];
  assign evict_any_next    = pick_any[evict_taken];
  assign evict_stable_next = pick_stable[evict_taken];

  logic [FILL_SLOTS-1:0] late_first;
  logic [FILL_SLOTS-1:0] late_onehot_q;
  logic [CLINE_W-1:0]    late_cline_next;
  logic                  late_way_next;
  logic [BUF_W-1:0]      late_buf_next;

  always_comb begin
    late_first      = first_slot(late_need);
    late_cline_next = '0;
    late_way_next   = 1'b0;
    late_buf_next   = '0;
    for (int unsigned slot = 0; slot < FILL_SLOTS; slot++) begin
      late_cline_next = late_cline_next | ({CLINE_W{late_first[slot]}} & s_cline[slot]);
      late_way_next   = late_way_next | (late_first[slot] & s_way[slot]);
      late_buf_next   = late_buf_next | ({BUF_W{late_first[slot]}} & s_buf[slot]);
    end
  end

  // The dirty bit of a candidate is read in its first cycle, with this
  // cycle's row push applied, and used from its second cycle on, to keep the
  // 256-way select off the macro inputs.
  logic [SETS-1:0]   evict_decode;
  logic              evict_dirty_now;

  assign evict_decode    = set_decode(evict_set_q);
  assign evict_dirty_now = |(dirty_q[evict_way_q] & valid_q[evict_way_q] & evict_decode)
                         | (u_row_push & (l4_set == evict_set_q) & (l4_way == evict_way_q));

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_any_q    <= 1'b0;
      evict_stable_q <= 1'b0;
      late_any_q     <= 1'b0;
    end
    else begin
      evict_any_q    <= evict_any_next;
      evict_stable_q <= evict_stable_next;
      late_any_q     <= |late_need;
    end
    evict_slot_q   <= evict_slot_next;
    evict_onehot_q <= evict_onehot_next;
    evict_set_q    <= evict_set_next;
    evict_tag_q    <= evict_tag_next;
    evict_way_q    <= evict_way_next;
    evict_dirty_q  <= evict_dirty_now;
    late_slot_q    <= slot_index(late_first);
    late_onehot_q  <= late_first;
    late_cline_q   <= late_cline_next;
    late_way_q     <= late_way_next;
    late_buf_q     <= late_buf_next;
  end

  // A candidate is acted on only while its slot still needs it. A victim
  // candidate acts only once it is stable, so its slot is the one of the
  // cycle before, and the need of that slot is registered from the slots'
  // next state.
  logic              evict_live;
  logic              late_live;
  logic              evict_pending_row;
  logic              evict_free;
  logic              evict_ok;
  logic              evict_kept_q;

  always_ff @(posedge clk) begin
    evict_kept_q <= evict_need_next[evict_slot_q];
  end

  assign evict_live = evict_any_q & evict_stable_q & evict_kept_q;
  assign late_live  = late_any_q & (|(late_need & late_onehot_q));

  // A candidate acts only once it is stable, and its set and way are then
  // those of the cycle before. Each buffer row therefore registers its match
  // with the candidate as it loads or keeps its row, so that the row read
  // decision starts from flops and not from 32 set compares.
  logic [BANKS-1:0][BUF_ROWS-1:0] row_victim;
  logic [BANKS-1:0][BUF_ROWS-1:0] row_victim_q;
  logic                           push_victim;

  assign push_victim = (l4_set == evict_set_q) & (l4_way == evict_way_q);

  always_comb begin
    for (int unsigned bank = 0; bank < BANKS; bank++) begin
      for (int unsigned row = 0; row < BUF_ROWS; row++) begin
        row_victim[bank][row] = (bb_set[bank][row] == evict_set_q) & (bb_way[bank][row] == evict_way_q);
      end
    end
  end

  assign evict_pending_row = |(bb_valid & row_victim_q);

  // Lookups of the whole set are held from the candidate register, so the
  // victim needs no stored tag and no lookup can hit it as it goes. The hold
  // is in force from the cycle before the candidate settles. A lookup of the
  // fill's own check line that passed L1 before the hold does not delay the
  // victim: that line is not cached while its slot is open, so the lookup
  // misses into the slot and touches no row of the victim. Each stage's
  // compares with the candidate's tag and set are registered a stage earlier,
  // and they hold in the cycle of a take because the candidate has then
  // settled.
  logic [3:0] own_line_q;
  logic [3:0] own_set_q;

  always_ff @(posedge clk) begin
    own_line_q[0] <= look_line[LINE_W-1:12] == evict_tag_q;
    own_set_q[0]  <= look_line[11:4] == evict_set_q;
    for (int unsigned stage = 1; stage < 4; stage++) begin
      own_line_q[stage] <= stage_line[stage - 1][LINE_W-1:12] == evict_tag_q;
      own_set_q[stage]  <= stage_line[stage - 1][11:4] == evict_set_q;
    end
  end

  assign evict_free  = evict_live & ~|(stage_look & ~own_line_q & own_set_q);
  assign evict_clean = evict_free & ~evict_dirty_q;
  assign evict_ok    = evict_free & evict_dirty_q & banks_ok & ~evict_pending_row & ~wb_full;

  // The next victim read may follow in the cycle after a write-back buffer
  // is taken, so its L1 reservation is made in the taking cycle.
  logic evict_next;

  assign evict_next = evict_free & evict_dirty_q & banks_ok & ~evict_pending_row & (~wb_full | wb_taken);

  // AXI lookups are held while many victims wait, so that no fill returns
  // before its victim has left
  localparam int unsigned EVICT_LIMIT = 8;

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_backlog <= 1'b0;
    end
    else begin
      evict_backlog <= $countones(evict_need) >= EVICT_LIMIT;
    end
  end

  // ==========================================================================
  // Fill slot of the returning line
  // ==========================================================================
  logic [FILL_SLOTS-1:0] fill_decode;
  logic [CLINE_W-1:0]    fill_cline;
  logic                  fill_way;
  logic                  fill_open;
  logic                  fill_reserve;
  logic                  fill_rich;
  logic [BUF_W-1:0]      fill_buf;

  assign fill_decode = fill_valid ? slot_decode(fill_slot) : '0;

  always_comb begin
    fill_cline   = '0;
    fill_buf     = '0;
    for (int unsigned slot = 0; slot < FILL_SLOTS; slot++) begin
      fill_cline = fill_cline | ({CLINE_W{fill_decode[slot]}} & s_cline[slot]);
      fill_buf   = fill_buf | ({BUF_W{fill_decode[slot]}} & s_buf[slot]);
    end
    fill_way     = |(fill_decode & s_way);
    fill_open    = |(fill_decode & s_open);
    fill_reserve = |(fill_decode & s_reserve);
    fill_rich    = |(fill_decode & rich_now);
    // A slot that takes a buffer in its return cycle installs from it
    if (u_upgrade && fill_valid && u_upgrade_slot == fill_slot) begin
      fill_buf = new_buf;
    end
  end

  // Every returning line is held until the next fill returns. Reads counted on
  // a slot without a buffer are all sent while its fill is the newest, so they
  // return before the next fill and take their fields from this register. A
  // line with a reserved way is installed from it from the next cycle on, so
  // that the install decision starts from registers. One without a buffer
  // waits here for its victim while lookups of its check line are held, and
  // is dropped only when the next fill returns first.
  //
  // A lookup of that check line that passed L1 before the hold neither delays
  // nor drops such a line. It finds the line staged or just installed at L3
  // (c_staged), so it allocates no way: a write waits for the slot and is
  // replayed, and a read takes its field of the line (c_staged_field) as a
  // hit does, with no fill of its own. A line with a buffer still waits for
  // such lookups, because they join its slot.
  logic                  fill_stage;
  logic [CLINE_W-1:0]    stage_cline;
  logic                  stage_way;
  logic [BUF_W-1:0]      stage_buf;
  logic [DATA_W-1:0]     stage_data;
  logic                  stage_clk;

  assign fill_stage = fill_valid & fill_open & fill_reserve;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (test_se),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_slot  <= fill_slot;
    stage_cline <= fill_cline;
    stage_way   <= fill_way;
    stage_rich  <= fill_rich;
    stage_buf   <= fill_buf;
    stage_data  <= fill_data;
  end

  logic stage_clear;
  logic fill_install;
  logic stage_keep;
  logic stage_drop;

  assign stage_clear  = ~line_in_flight(stage_look, stage_line, stage_cline);
  assign fill_install = stage_valid & s_open[stage_slot] & s_evicted[stage_slot] & banks_ok
                      & (stage_clear | ~stage_rich) & res_stage_q;
  assign stage_keep   = stage_valid & ~stage_rich & ~fill_install & s_open[stage_slot] & ~fill_valid;
  assign stage_drop   = stage_valid & ~stage_rich & ~fill_install & ~stage_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end
    else if (fill_valid) begin
      stage_valid <= fill_stage;
    end
    else begin
      stage_valid <= stage_keep;
    end
  end

  assign stage_hold_valid = stage_valid & ~stage_rich;
  assign stage_hold_cline = stage_cline;

  logic late_ok;

  assign late_ok = late_live & banks_ok & ~line_in_flight(stage_look, stage_line, late_cline_q);

  // ==========================================================================
  // Flush walk: the first dirty way in a group of 16 sets is written back,
  // and clean lines are dropped together at the end of the walk
  // ==========================================================================
  logic [31:0] walk_dirty;
  logic [31:0] walk_first;
  logic [7:0]  walk_set;
  logic        walk_way;
  logic        walk_found_q;
  logic [3:0]  walk_group_q;
  logic [7:0]  walk_set_q;
  logic        walk_way_q;
  logic        walk_ok;

  always_comb begin
    for (int unsigned set = 0; set < 16; set++) begin
      for (int unsigned way = 0; way < 2; way++) begin
        walk_dirty[2*set + way] = dirty_q[way][{walk_group, 4'(set)}] & valid_q[way][{walk_group, 4'(set)}];
      end
    end
    walk_first = walk_dirty & (~walk_dirty + 1'b1);
    walk_set   = {walk_group, 4'd0};
    walk_way   = 1'b0;
    for (int unsigned index = 0; index < 32; index++) begin
      walk_set[3:0] = walk_set[3:0] | ({4{walk_first[index]}} & 4'(index / 2));
      walk_way      = walk_way | (walk_first[index] & 1'(index % 2));
    end
  end

  // The candidate is registered. A result for another group counts as found,
  // so the walk waits a cycle instead of passing over a group.
  always_ff @(posedge clk) begin
    walk_found_q <= |walk_dirty;
    walk_group_q <= walk_group;
    walk_set_q   <= walk_set;
    walk_way_q   <= walk_way;
  end

  assign walk_found = walk_found_q | (walk_group_q != walk_group);
  assign walk_ok    = walk_valid & walk_found_q & (walk_group_q == walk_group) & banks_ok & ~wb_busy;

  // ==========================================================================
  // L1 operation select
  // ==========================================================================
  logic               op_install;
  logic               op_read;
  logic               op_walk;
  logic [7:0]         op_set;
  logic               op_way;
  logic [CLINE_W-1:0] op_cline;
  logic               op_rich;
  logic [BUF_W-1:0]   op_buf;
  logic [SLOT_W-1:0]  op_slot;

  // L1 is reserved a cycle ahead for one kind of op, so that lookups are
  // admitted from a register and the macro address and data of the op come
  // from registers. The op is checked again in its cycle, and a reservation
  // that finds nothing to do leaves a bubble.
  assign res_install_q = res_stage_q | res_late_q;

  // Every op needs all bank buffers below full. A reservation that meets a
  // full bank leaves the banks to the drains, so that a push admitted before
  // the bank filled still finds a row.
  logic op_slot_held;

  assign op_slot_held = l1_reserve_q & banks_ok;

  always_comb begin
    op_install = 1'b0;
    op_read    = 1'b0;
    op_walk    = 1'b0;
    op_set     = evict_set_q;
    op_way     = evict_way_q;
    op_cline   = stage_cline;
    op_rich    = stage_rich;
    op_buf     = stage_buf;
    op_slot    = stage_slot;
    if (res_stage_q) begin
      op_install = fill_install;
      op_set     = stage_cline[7:0];
      op_way     = stage_way;
    end
    else if (res_late_q) begin
      op_install = late_ok;
      op_cline   = late_cline_q;
      op_rich    = 1'b1;
      op_buf     = late_buf_q;
      op_slot    = late_slot_q;
      op_set     = op_cline[7:0];
      op_way     = late_way_q;
    end
    else if (res_walk_q) begin
      op_read = walk_ok;
      op_walk = walk_ok;
      op_set  = walk_set_q;
      op_way  = walk_way_q;
    end
    else if (l1_reserve_q) begin
      op_read = evict_ok;
    end
  end

  logic op_late;
  logic walk_want;
  logic stage_evicting;

  // A returning fill leaves L1 to a tracker request that arrives there in
  // the next cycle. One with a line buffer is installed later from it, and
  // that late install leaves L1 to a tracker request waiting there. In a
  // stream of partial writes that miss, the install otherwise met most
  // requests at L1 and held the merge sequencer behind them. A fill without
  // a buffer yields only in its first cycle and only while no other fill is
  // to return, because a stream of completions would otherwise keep it
  // waiting until the next fill dropped it.
  //
  // Installs and victim row reads also leave L1 to an AXI read or write that
  // arrives there in the next cycle without having waited, so that a read
  // hit or zero return keeps its six-cycle bound and no write held by an op
  // meets a later read at L1. A fill without a buffer does not yield while
  // another fill is to return in the next cycle, because that fill would
  // drop it from the fill register, and neither does the victim row read
  // that it waits for.
  //
  // Each kind of op (install from the fill register, late install, victim
  // row read) counts the cycles in which it could have reserved L1 and did
  // not. After YIELD_LIMIT of them it gives way to no request until it is
  // done, as a write does after WAIT_LIMIT cycles at L1. Tracker replays
  // that wait for a way, or a read stream at one per cycle, would otherwise
  // hold it off without bound. An op takes its reserved cycle whatever
  // waits at L1, because L1 is held for it in that cycle anyway.
  //
  // The late install also counts the cycles in which a lookup of its own
  // check line in LA to L4 keeps it off, and at the limit lookups of that
  // check line are held at L1 until it is done. Reads of a returned fill's
  // check line pass L1 and are counted on its slot, so a stream of them
  // would otherwise keep one in flight for as long as it lasts.
  //
  // The read announcement comes late from L1, so each reservation is found
  // for both values of request_first and it selects last. The kept wires
  // hold synthesis to that order.
  logic       request_first;
  logic       stage_waits;
  logic       fill_ready;
  logic       keep_ready;
  logic       late_ready;
  logic       late_wants;
  logic       evict_ready;
  (* keep *)
  logic [1:0] reserve_next;
  (* keep *)
  logic [1:0] res_stage_next;
  (* keep *)
  logic [1:0] res_late_next;
  (* keep *)
  logic [1:0] res_walk_next;

  assign request_first  = (rreq_next & ~read_held_next) | wreq_next;
  assign stage_waits    = stage_valid & ~stage_rich;

  assign op_late        = op_install & res_late_q;
  assign op_evict       = op_read & ~op_walk;
  assign stage_evicting = (op_evict | evict_clean) & (evict_slot_q == stage_slot);
  assign fill_ready     = fill_stage & (|(fill_decode & s_evicted)) & banks_ok;
  assign keep_ready     = stage_keep & (s_evicted[stage_slot] | stage_evicting) & banks_ok;
  assign late_ready     = late_ok & ~op_late;
  assign late_wants     = late_live & banks_ok & ~op_late;
  assign walk_want      = walk_ok & ~op_walk;
  assign evict_ready    = evict_next & ~op_evict;

  // Cycles given way, saturating at the limit
  localparam int unsigned YIELD_LIMIT = 15;
  localparam int unsigned YIELD_W     = $clog2(YIELD_LIMIT + 1);

  logic [YIELD_W-1:0]      stage_wait_q;
  logic [YIELD_W-1:0]      late_wait_q;
  logic [YIELD_W-1:0]      evict_wait_q;
  logic                    stage_old;
  logic                    late_old;
  logic                    evict_old;
  logic                    op_stage;
  logic [1:0][YIELD_W-1:0] stage_wait_next;
  logic [1:0][YIELD_W-1:0] late_wait_next;
  logic [1:0][YIELD_W-1:0] evict_wait_next;

  assign stage_old = stage_wait_q == YIELD_W'(YIELD_LIMIT);
  assign late_old  = late_wait_q == YIELD_W'(YIELD_LIMIT);
  assign evict_old = evict_wait_q == YIELD_W'(YIELD_LIMIT);
  assign op_stage  = op_install & res_stage_q;

  assign late_hold_valid = late_old;
  assign late_hold_cline = late_cline_q;

  for (genvar first = 0; first < 2; first++) begin : g_request_first
    logic stage_yield;
    logic evict_yield;
    logic late_yield;
    logic fill_here;
    logic keep_here;
    logic late_here;
    logic evict_here;
    logic res_evict;

    assign stage_yield = (first == 1) & ~fill_next & ~stage_old;
    assign evict_yield = (first == 1) & ~(fill_next & stage_waits & (evict_slot_q == stage_slot)) & ~evict_old;
    assign late_yield  = (trk_waiting | (first == 1)) & ~late_old;
    assign fill_here   = fill_ready & ~((trk_next | (first == 1)) & (fill_rich | ~fill_next));
    assign keep_here   = keep_ready & ~stage_yield;
    assign late_here   = late_ready & ~late_yield;
    assign evict_here  = evict_ready & ~evict_yield;
    assign res_evict   = ~fill_here & ~keep_here & ~late_here & ~walk_want & evict_here;

    assign reserve_next[first]   = fill_here | keep_here | late_here | walk_want | evict_here;
    assign res_stage_next[first] = fill_here | keep_here;
    assign res_late_next[first]  = ~fill_here & ~keep_here & late_here;
    assign res_walk_next[first]  = ~fill_here & ~keep_here & ~late_here & walk_want;

    // A returning fill starts the count of the fill register, and each count
    // clears when its op is done
    always_comb begin
      if (fill_valid) begin
        stage_wait_next[first] = YIELD_W'(fill_ready & ~fill_here);
      end
      else if (op_stage) begin
        stage_wait_next[first] = '0;
      end
      else begin
        stage_wait_next[first] = stage_wait_q + YIELD_W'(keep_ready & ~keep_here & ~stage_old);
      end
      late_wait_next[first]  = (op_late | ~late_live) ? '0
                             : late_wait_q + YIELD_W'(late_wants & ~res_late_next[first] & ~late_old);
      evict_wait_next[first] = evict_taken ? '0 : evict_wait_q + YIELD_W'(evict_ready & ~res_evict & ~evict_old);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_wait_q <= '0;
      late_wait_q  <= '0;
      evict_wait_q <= '0;
    end
    else begin
      stage_wait_q <= stage_wait_next[request_first];
      late_wait_q  <= late_wait_next[request_first];
      evict_wait_q <= evict_wait_next[request_first];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_reserve_q <= 1'b0;
      res_stage_q  <= 1'b0;
      res_late_q   <= 1'b0;
      res_walk_q   <= 1'b0;
    end
    else begin
      l1_reserve_q <= reserve_next[request_first];
      res_stage_q  <= res_stage_next[request_first];
      res_late_q   <= res_late_next[request_first];
      res_walk_q   <= res_walk_next[request_first];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_turn <= '0;
    end
    else begin
      evict_turn <= evict_turn_now;
    end
  end


  // Line installed by the op: a slot with a buffer holds the fill merged under
  // its written fields
  logic [DATA_W-1:0] install_line;
  logic [15:0]       install_written;

  assign install_written = op_rich ? b_written[op_buf] : '0;

  always_comb begin
    for (int unsigned field = 0; field < 16; field++) begin
      install_line[32*field +: 32] = op_rich ? b_field[op_buf][field] : stage_data[32*field +: 32];
    end
  end

  logic [BANKS-1:0][127:0] install_rows;

  assign install_rows = line_rows(install_line);

  // ==========================================================================
  // Drains
  // ==========================================================================
  logic [7:0] look_set;
  logic [1:0] look_bank;

  assign look_set  = look_line[11:4];
  assign look_bank = look_line[1:0];

  // The row is picked without the L1 grant, which only decides whether it
  // drains, so that the grant stays off the macro data inputs. A row may not
  // drain while a lookup of its set is in LA. That lookup reads its bank a
  // cycle before the drained row reaches the macro, and would find the row
  // neither there nor in the buffer. A lookup in L2 or L3 has already taken
  // the row from the buffer, so it does not block, and at most the two rows
  // of one set are blocked in a cycle. The block is registered from the row
  // as it will be loaded and the lookup granted at L1. Drains keep out of the
  // banks of all L1 candidates in a cycle with a grant, so that the grant
  // itself reaches only the macro enables. The two ways of a bank are
  // separate macros, so a free bank drains a row of each way.
  logic [BANKS-1:0][1:0][BUF_ROWS-1:0] way_pick;
  logic [BANKS-1:0][BUF_ROWS-1:0]      drain_pick;
  logic [BANKS-1:0][BUF_ROWS-1:0]      drain_row;
  logic [BANKS-1:0][BUF_ROWS-1:0] drain_block;
  logic [BANKS-1:0][BUF_ROWS-1:0] row_load;

  logic [BANKS-1:0]               push_block;
  logic [BANKS-1:0][BUF_ROWS-1:0] keep_block;

  always_comb begin
    for (int unsigned bank = 0; bank < BANKS; bank++) begin
      push_block[bank] = look_block[bank] & (look_set == l4_set);
      for (int unsigned row = 0; row < BUF_ROWS; row++) begin
        keep_block[bank][row] = look_block[bank] & (look_set == bb_set[bank][row]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int unsigned bank = 0; bank < BANKS; bank++) begin
      for (int unsigned row = 0; row < BUF_ROWS; row++) begin
        drain_block[bank][row] <= row_load[bank][row] ? push_block[bank] : keep_block[bank][row];
      end
    end
  end

  always_comb begin
    for (int unsigned bank = 0; bank < BANKS; bank++) begin
      logic bank_free;
      bank_free        = ~op_slot_held & ~look_block[bank];
      for (int unsigned way = 0; way < 2; way++) begin
        way_pick[bank][way] = '0;
        for (int row = BUF_ROWS - 1; row >= 0; row--) begin
          logic eligible;
          eligible = bb_valid[bank][row] & ~drain_block[bank][row] & (bb_way[bank][row] == 1'(way));
          if (eligible) begin
            way_pick[bank][way] = BUF_ROWS'(1) << row;
          end
        end
      end
      drain_pick[bank] = way_pick[bank][0] | way_pick[bank][1];
      drain_row[bank]  = bank_free ? drain_pick[bank] : '0;
    end
  end

  logic [BANKS-1:0][1:0]          drain_any;
  logic [BANKS-1:0][1:0][7:0]     drain_set;
  logic [BANKS-1:0][1:0][127:0]   drain_data;

  always_comb begin
    for (int unsigned bank = 0; bank < BANKS; bank++) begin
      for (int unsigned way = 0; way < 2; way++) begin
        drain_any[bank][way]  = |way_pick[bank][way];
        drain_set[bank][way]  = '0;
        drain_data[bank][way] = '0;
        for (int unsigned row = 0; row < BUF_ROWS; row++) begin
          drain_set[bank][way]  = drain_set[bank][way] | ({8{way_pick[bank][way][row]}} & bb_set[bank][row]);
          drain_data[bank][way] = drain_data[bank][way] | ({128{way_pick[bank][way][row]}} & bb_row[bank][row]);
        end
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================
  logic [1:0][BANKS-1:0][127:0] data_rdata;
  logic [1:0][31:0]             tag_rdata;
  logic                         op_any;

  assign op_any = op_install | op_read;

  for (genvar way = 0; way < 2; way++) begin : g_way
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      logic         ce;
      logic         we;
      logic         load;
      logic [7:0]   addr;
      logic [127:0] wdata;

      assign wdata = (res_install_q & banks_ok) ? install_rows[bank] : drain_data[bank][way];

      // The write data register loads in every cycle that may write this
      // way: a held install reservation of the way, or else a drain of the
      // way that a lookup may still take the bank from. Both come from
      // registers, so the cycle's grant (look_block) stays off the gate.
      // Every write (ce and we high) falls under it.
      assign load = op_slot_held ? (res_install_q & (op_way == 1'(way)))
                                 : drain_any[bank][way];

      always_comb begin
        ce    = 1'b0;
        we    = 1'b0;
        addr  = look_set;
        if (op_slot_held) begin
          ce   = op_any & (op_way == 1'(way));
          we   = op_install;
          addr = op_set;
        end
        else if (look_block[bank]) begin
          ce = look_valid & (look_bank == 2'(bank));
        end
        else if (drain_any[bank][way]) begin
          ce    = 1'b1;
          we    = 1'b1;
          addr  = drain_set[bank][way];
        end
      end

      sram_check_data u_data (
        .clk     (clk),
        .rst     (rst),
        .test_se (test_se),
        .ce      (ce),
        .we      (we),
        .load    (load),
        .addr    (addr),
        .wdata   (wdata),
        .rdata   (data_rdata[way][bank])
      );
    end

    sram_check_tag u_tag (
      .clk     (clk),
      .rst     (rst),
      .test_se (test_se),
      .ce      (look_valid | (op_any & (op_way == 1'(way)))),
      .we      (op_install & (op_way == 1'(way))),
      .load    (res_install_q & (op_way == 1'(way))),
      .addr    (l1_reserve_q ? op_set : look_set),
      .wdata   ({10'b0, op_cline[CLINE_W-1:8]}),
      .rdata   (tag_rdata[way])
    );
  end

  // ==========================================================================
  // LA and L2 registers
  // ==========================================================================
  // The macros are accessed in LA from their own input flops, and their data
  // is read in L2
  logic        la_look;
  logic [7:0]  la_set;
  logic [1:0]  la_bank;
  logic [21:0] la_tag;
  logic        la_wb;
  logic        la_wb_way;
  logic [7:0]  la_wb_set;

  logic        l2_look;
  logic [7:0]  l2_set;
  logic [1:0]  l2_bank;
  logic [21:0] l2_tag;
  logic        l2_wb;
  logic        l2_wb_way;
  logic [7:0]  l2_wb_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      la_look <= 1'b0;
      la_wb   <= 1'b0;
      l2_look <= 1'b0;
      l2_wb   <= 1'b0;
    end
    else begin
      la_look <= look_valid;
      la_wb   <= op_read;
      l2_look <= la_look;
      l2_wb   <= la_wb;
    end
    la_set    <= look_set;
    la_bank   <= look_bank;
    la_tag    <= look_line[LINE_W-1:12];
    la_wb_way <= op_way;
    la_wb_set <= op_set;
    l2_set    <= la_set;
    l2_bank   <= la_bank;
    l2_tag    <= la_tag;
    l2_wb_way <= la_wb_way;
    l2_wb_set <= la_wb_set;
  end

  // ==========================================================================
  // L2: tag compare and slot CAM
  // ==========================================================================
  logic [1:0]         l2_hit;
  logic [CLINE_W-1:0] l2_cline;
  logic [3:0]         l2_offset;

  assign l2_cline  = stage_line[1][LINE_W-1:4];
  assign l2_offset = stage_line[1][3:0];

  // Valid and LRU bits are read in L2, off the L1 grant. The hit takes the
  // valid bits as they stood when LA read the tags. An op granted while the
  // lookup was in LA writes its way only after that read and sets its valid
  // bit at the end of this cycle, so the pending update would pair a new
  // valid bit with an old tag. The way choice needs that update all the
  // same, because the installing slot has already given up its reservation.
  logic [SETS-1:0] l2_decode;
  logic [1:0]      l2_vb_read;
  logic [1:0]      l2_vb;
  logic            l2_lru;
  logic            l2_upd;

  assign l2_decode  = set_decode(l2_set);
  assign l2_vb_read = {|(valid_q[1] & l2_decode), |(valid_q[0] & l2_decode)};

  always_comb begin
    l2_vb  = l2_vb_read;
    l2_lru = |(lru_q & l2_decode);
    l2_upd = (upd_install | upd_read) & (upd_set == l2_set);
    for (int unsigned way = 0; way < 2; way++) begin
      if (l2_upd && upd_way == 1'(way)) begin
        l2_vb[way] = upd_install;
      end
    end
    if (l2_upd && upd_install) begin
      l2_lru = ~upd_way;
    end
  end

  for (genvar way = 0; way < 2; way++) begin : g_hit
    assign l2_hit[way] = l2_vb_read[way] & (tag_rdata[way][21:0] == l2_tag);
  end

  logic [FILL_SLOTS-1:0] l2_match;
  logic [1:0]            l2_reserved;

  logic [FILL_SLOTS-1:0] l2_same_set;
  logic [FILL_SLOTS-1:0] l2_staged;

  always_comb begin
    for (int unsigned slot = 0; slot < FILL_SLOTS; slot++) begin
      l2_same_set[slot] = s_valid[slot] & s_reserve[slot] & (s_cline[slot][7:0] == l2_cline[7:0])
                        & ~(stage_drop & (stage_slot == SLOT_W'(slot)));
      l2_match[slot]    = s_valid[slot] & s_open[slot] & ~(s_returned[slot] & ~s_rich[slot])
                        & (s_cline[slot] == l2_cline);
      l2_staged[slot]   = s_valid[slot] & s_open[slot] & s_reserve[slot] & ~rich_now[slot]
                        & (s_returned[slot] | fill_decode[slot]) & (s_cline[slot] == l2_cline);
    end
    l2_reserved[0] = |(l2_same_set & ~s_way);
    l2_reserved[1] = |(l2_same_set & s_way);
    if (u_alloc && u_alloc_reserve && u_alloc_cline[7:0] == l2_cline[7:0]) begin
      l2_reserved[u_alloc_way] = 1'b1;
    end
  end

  // Slot view at L2, with the L4 update of this cycle applied
  logic                  l2v_match;
  logic [SLOT_W-1:0]     l2v_slot;
  logic                  l2v_rich;
  logic                  l2v_reserved;
  logic                  l2v_spec;

  always_comb begin
    logic [BUF_W-1:0] buffer;
    logic             counted;
    l2v_match    = |l2_match;
    l2v_slot     = slot_index(l2_match);
    buffer       = '0;
    for (int unsigned slot = 0; slot < FILL_SLOTS; slot++) begin
      buffer = buffer | ({BUF_W{l2_match[slot]}} & s_buf[slot]);
    end
    l2v_rich     = |(l2_match & s_rich);
    l2v_reserved = |(l2_match & s_reserve);
    counted      = |(l2_match & s_counted);
    l2v_spec     = l2v_rich ? b_spec[buffer][l2_offset] : counted;
    if (u_alloc && u_alloc_cline == l2_cline) begin
      l2v_match        = 1'b1;
      l2v_slot         = u_alloc_slot;
      l2v_rich         = u_alloc_rich;
      l2v_reserved     = u_alloc_reserve;
      l2v_spec         = 1'b0;
    end
    if (u_upgrade && u_upgrade_slot == l2v_slot) begin
      l2v_rich = 1'b1;
    end
    if (u_spec && u_spec_slot == l2v_slot && (!l2v_rich || u_spec_offset == l2_offset)) begin
      l2v_spec = 1'b1;
    end
  end

  // Bank buffer rows of both ways as L3 will find them, with the row pushed
  // from L4 in this cycle applied. A row that drains in this cycle is still
  // taken, and a push in the L3 cycle is forwarded from L4 there.
  logic [1:0]        l2_buf_valid;
  logic [1:0][127:0] l2_buf_rows;

  // Every entry is matched on its own, so the bank number selects flags and
  // not rows. The bank and set compare of each row with the lookup is
  // registered at LA, with the row that L4 loads in that cycle, so that
  // only the valid and way bits gate the row select at L2.
  logic [BANKS-1:0][BUF_ROWS-1:0] row_at_l2_q;
  logic                           push_at_l2;

  assign push_at_l2 = l4_set == la_set;

  always_comb begin
    for (int unsigned way = 0; way < 2; way++) begin
      logic [BANKS-1:0][BUF_ROWS-1:0] hit_row;
      logic                           pushed;
      l2_buf_rows[way] = '0;
      for (int unsigned bank = 0; bank < BANKS; bank++) begin
        for (int unsigned row = 0; row < BUF_ROWS; row++) begin
          hit_row[bank][row] = bb_valid[bank][row] & row_at_l2_q[bank][row] & (bb_way[bank][row] == 1'(way));
          l2_buf_rows[way]   = l2_buf_rows[way] | ({128{hit_row[bank][row]}} & bb_row[bank][row]);
        end
      end
      pushed            = u_row_push & (l4_set == l2_set) & (l4_bank == l2_bank) & (l4_way == 1'(way));
      l2_buf_valid[way] = pushed | (|hit_row);
      if (pushed) begin
        l2_buf_rows[way] = l4_row;
      end
    end
  end

  // ==========================================================================
  // L3 registers
  // ==========================================================================
  logic                l3_look;
  logic [7:0]          l3_set;
  logic [1:0]          l3_bank;
  logic [1:0]          l3_slotpos;
  logic [3:0]          l3_offset;
  logic [CLINE_W-1:0]  l3_cline;
  logic [1:0]          l3_hit;
  logic [1:0][127:0]   l3_rows;
  logic [1:0]          l3_buf_valid;
  logic [1:0][127:0]   l3_buf_rows;
  logic [1:0][31:0]    l3_row_field;
  logic [1:0][31:0]    l3_buf_field;
  logic [1:0]          l3_vb;
  logic                l3_lru;
  logic [1:0]          l3_reserved;
  logic                l3_match;
  logic [SLOT_W-1:0]   l3_slot;
  logic                l3_rich;
  logic                l3_slot_reserved;
  logic                l3_spec;
  logic                l3_staged;
  logic [SLOT_W-1:0]   l3_staged_slot;

  // A line staged without a buffer, or installed from the fill register in
  // the last cycle, so closed now. An install two cycles back met this
  // lookup in LA, after its tag read.
  logic              installed_q;
  logic [CLINE_W-1:0] installed_cline_q;
  logic [SLOT_W-1:0] installed_slot_q;
  logic              l2_installed;

  always_ff @(posedge clk) begin
    if (rst) begin
      installed_q <= 1'b0;
    end
    else begin
      installed_q <= fill_install & res_stage_q & ~stage_rich;
    end
    installed_cline_q <= stage_cline;
    installed_slot_q  <= stage_slot;
  end

  assign l2_installed = installed_q & (installed_cline_q == l2_cline);

  always_ff @(posedge clk) begin
    l3_staged      <= (|l2_staged) | l2_installed;
    l3_staged_slot <= (|l2_staged) ? slot_index(l2_staged) : installed_slot_q;
  end

  // The lookup's field of that line. A staged line is in the fill register,
  // or returns to it now. An installed line was in the fill register in its
  // install cycle, when this lookup was in LA, and a fill that returned in
  // that cycle has replaced it since.
  logic [FIELD_W-1:0] la_stage_field_q;
  logic [FIELD_W-1:0] l3_stage_field;
  logic [15:0]        l3_offset_hot;

  always_ff @(posedge clk) begin
    la_stage_field_q <= stage_data[32*stage_line[0][3:0] +: 32];
    if (|(l2_staged & fill_decode)) begin
      l3_stage_field <= fill_data[32*l2_offset +: 32];
    end
    else if (|l2_staged) begin
      l3_stage_field <= stage_data[32*l2_offset +: 32];
    end
    else begin
      l3_stage_field <= la_stage_field_q;
    end
    l3_offset_hot <= 16'(1) << l2_offset;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l3_look <= 1'b0;
    end
    else begin
      l3_look <= l2_look;
    end
    l3_set           <= l2_set;
    l3_bank          <= l2_bank;
    l3_slotpos       <= l2_offset[3:2];
    l3_offset        <= l2_offset;
    l3_cline         <= l2_cline;
    l3_hit           <= l2_hit;
    l3_rows          <= {data_rdata[1][l2_bank], data_rdata[0][l2_bank]};
    l3_buf_valid     <= l2_buf_valid;
    l3_buf_rows      <= l2_buf_rows;
    for (int unsigned way = 0; way < 2; way++) begin
      l3_row_field[way] <= data_rdata[way][l2_bank][32*l2_offset[3:2] +: 32];
      l3_buf_field[way] <= l2_buf_rows[way][32*l2_offset[3:2] +: 32];
    end
    l3_vb            <= l2_vb;
    l3_lru           <= l2_lru;
    l3_reserved      <= l2_reserved;
    l3_match         <= l2v_match;
    l3_slot          <= l2v_slot;
    l3_rich          <= l2v_rich;
    l3_slot_reserved <= l2v_reserved;
    l3_spec          <= l2v_spec;
  end

  // ==========================================================================
  // L3: row forwarding, newest first
  // ==========================================================================
  logic               l4_hit;

  // Both ways are forwarded and their fields selected before the hit way
  // picks one, so the late hit only drives the last select. The fields of
  // the read and buffered rows are also taken at L2, so only the L4 row is
  // selected by slot here.
  logic               hit_way;
  logic [1:0][127:0]  way_row;
  logic [1:0][31:0]   way_field;
  logic [127:0]       row_current;

  assign hit_way = l3_hit[1];

  // The row at L4 was at L3 in the previous cycle, so its set and bank are
  // compared with this lookup there
  logic l4_same_row;

  always_ff @(posedge clk) begin
    l4_same_row <= (l3_set == l2_set) & (l3_bank == l2_bank);
  end

  always_comb begin
    for (int unsigned way = 0; way < 2; way++) begin
      logic from_l4;
      from_l4        = u_row_push & l4_same_row & (l4_way == 1'(way));
      way_row[way]   = from_l4 ? l4_row : (l3_buf_valid[way] ? l3_buf_rows[way] : l3_rows[way]);
      way_field[way] = from_l4 ? l4_row[32*l3_slotpos +: 32] : (l3_buf_valid[way] ? l3_buf_field[way] : l3_row_field[way]);
    end
  end

  assign row_current = way_row[hit_way];

  assign c_hit   = |l3_hit;
  assign c_field = way_field[hit_way];

  logic [127:0] row_next;

  // Write the slot through constant part-selects. Yosys writes a variable
  // part-select on the left as a read with a negative base, which Verilator
  // takes as base 0, so slots 1 to 3 were cleared in the netlist simulation.
  always_comb begin
    row_next = row_current;
    for (int unsigned slot = 0; slot < 4; slot++) begin
      if (l3_slotpos == 2'(slot)) begin
        row_next[32*slot +: 32] = field_new;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l4_hit <= 1'b0;
    end
    else begin
      l4_hit <= l3_look & (|l3_hit);
    end
    l4_set  <= l3_set;
    l4_bank <= l3_bank;
    l4_way  <= hit_way;
  end

  logic l4_row_clk;

  clock_gate u_l4_row_gate (
    .clk         (clk),
    .enable      (l3_look),
    .test_enable (test_se),
    .gated_clk   (l4_row_clk)
  );

  always_ff @(posedge l4_row_clk) begin
    l4_row <= row_next;
  end

  // ==========================================================================
  // L3: slot view with the L4 update of this cycle applied
  // ==========================================================================
  logic [FILL_SLOTS-1:0]   free_now;
  logic [SLOT_W-1:0]       free_first;
  logic                    buf_take;
  logic [SLOT_W-1:0]       buf_take_slot;
  logic [LINE_BUFFERS-1:0] buf_free_after;

  assign buf_take      = (u_alloc & u_alloc_rich) | u_upgrade;
  assign buf_take_slot = u_upgrade ? u_upgrade_slot : u_alloc_slot;

  // The first two free slots are found a cycle ahead, and the one that L4
  // allocates is passed over
  logic [FILL_SLOTS-1:0] valid_next;
  logic [SLOT_W-1:0]     free_first_q;
  logic [SLOT_W-1:0]     free_second_q;

  logic [FILL_SLOTS-1:0] next_first;

  assign next_first = first_slot(~valid_next);

  always_ff @(posedge clk) begin
    free_first_q  <= slot_index(next_first);
    free_second_q <= slot_index(first_slot(~valid_next & ~next_first));
  end

  assign free_first = (u_alloc && u_alloc_slot == free_first_q) ? free_second_q : free_first_q;

  always_comb begin
    logic [LINE_BUFFERS-1:0] unused;
    logic [LINE_BUFFERS-1:0] unused_first;
    unused       = ~b_used;
    unused_first = unused & (~unused + 1'b1);
    new_buf      = '0;
    for (int unsigned index = 0; index < LINE_BUFFERS; index++) begin
      new_buf = new_buf | ({BUF_W{unused_first[index]}} & BUF_W'(index));
    end
    new_buf_any    = |unused;
    free_now       = ~s_valid & ~(u_alloc ? slot_decode(u_alloc_slot) : '0);
    buf_free_after = unused & ~(buf_take ? unused_first : '0);
  end

  // The L4 operation was at L3 in the previous cycle, so its line is compared
  // with this lookup there and the result registered
  logic l4_same_cline;
  logic l4_same_set;
  logic l4_same_offset;

  always_ff @(posedge clk) begin
    l4_same_cline  <= l3_cline == l2_cline;
    l4_same_set    <= l3_cline[7:0] == l2_cline[7:0];
    l4_same_offset <= l3_offset == l2_offset;
  end

  always_comb begin
    c_slot_match        = l3_match & s_valid[l3_slot] & s_open[l3_slot]
                        & ~(~rich_now[l3_slot] & (s_returned[l3_slot] | (fill_valid & (fill_slot == l3_slot))));
    c_slot              = l3_slot;
    c_slot_rich         = l3_rich;
    c_slot_spec         = l3_spec;
    c_slot_reserved     = l3_slot_reserved;
    if (u_alloc && l4_same_cline) begin
      c_slot_match        = 1'b1;
      c_slot              = u_alloc_slot;
      c_slot_rich         = u_alloc_rich;
      c_slot_spec         = 1'b0;
      c_slot_reserved     = u_alloc_reserve;
    end
    if (u_upgrade && u_upgrade_slot == c_slot) begin
      c_slot_rich = 1'b1;
    end
    if (u_spec && u_spec_slot == c_slot && (!c_slot_rich || l4_same_offset)) begin
      c_slot_spec = 1'b1;
    end
  end

  // The staged slot of a line that returned without a buffer before this
  // lookup reached L3, or that returns now, with the lookup's field of it.
  // A line that returns now is taken from the fill register's input.
  logic [FIELD_W-1:0] fill_field_l3;

  always_comb begin
    fill_field_l3 = '0;
    for (int unsigned field = 0; field < 16; field++) begin
      fill_field_l3 = fill_field_l3 | ({FIELD_W{l3_offset_hot[field]}} & fill_data[32*field +: 32]);
    end
  end

  always_comb begin
    c_staged       = l3_staged;
    c_staged_slot  = l3_staged_slot;
    c_staged_field = l3_stage_field;
    if (l3_match && s_valid[l3_slot] && s_open[l3_slot] && s_reserve[l3_slot] && !rich_now[l3_slot]
        && (s_returned[l3_slot] || (fill_valid && fill_slot == l3_slot))) begin
      c_staged      = 1'b1;
      c_staged_slot = l3_slot;
      if (fill_valid && fill_slot == l3_slot) begin
        c_staged_field = fill_field_l3;
      end
    end
  end

  // The newest fill: its slot is allocated in L4 now, or was the last one
  logic              latest_valid;
  logic [SLOT_W-1:0] latest_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      latest_valid <= 1'b0;
    end
    else if (u_alloc) begin
      latest_valid <= 1'b1;
    end
    if (u_alloc) begin
      latest_slot <= u_alloc_slot;
    end
  end

  assign c_slot_latest = u_alloc ? (c_slot == u_alloc_slot) : (latest_valid & (c_slot == latest_slot));
  assign c_free_slot   = free_first;
  assign c_buffer_free = |buf_free_after;

  // Way reservation for a miss
  always_comb begin
    logic [1:0] reserved;
    reserved = l3_reserved;
    if (u_alloc && u_alloc_reserve && l4_same_set) begin
      reserved[u_alloc_way] = 1'b1;
    end
    c_reserve_ok  = ~&reserved & ~c_staged;
    c_reserve_way = 1'b0;
    if (reserved[0]) begin
      c_reserve_way = 1'b1;
    end
    else if (!reserved[1]) begin
      if (!l3_vb[0]) begin
        c_reserve_way = 1'b0;
      end
      else if (!l3_vb[1]) begin
        c_reserve_way = 1'b1;
      end
      else begin
        c_reserve_way = l3_lru;
      end
    end
    c_victim_valid = l3_vb[c_reserve_way];
  end

  // ==========================================================================
  // Bank buffers
  // ==========================================================================
  // A push coalesces into a pending entry of the same row unless that entry
  // drains in this cycle, because a drained entry is no longer forwarded.
  // The row is found from registers twice, as if the bank keeps its rows and
  // as if it drains its picked row, and the L1 grant of this cycle selects
  // last. The grant comes late, so it must reach the row gate enables through
  // this select alone. The kept wires hold synthesis to that order, and the
  // select repeats the drain condition, which the assertion below compares.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_buffer
    logic                push;
    logic [BUF_ROWS-1:0] match_row;
    logic [BUF_ROWS-1:0] open_kept;
    logic [BUF_ROWS-1:0] same_drained;
    logic [BUF_ROWS-1:0] open_drained;
    logic [BUF_ROWS-1:0] target_drained;
    (* keep *)
    logic [BUF_ROWS-1:0] target_kept;
    (* keep *)
    logic [BUF_ROWS-1:0] target_free;
    logic [BUF_ROWS-1:0] target;

    assign push = u_row_push_bank[bank];

    always_comb begin
      for (int unsigned row = 0; row < BUF_ROWS; row++) begin
        match_row[row]    = bb_valid[bank][row] & (bb_set[bank][row] == l4_set) & (bb_way[bank][row] == l4_way);
        open_kept[row]    = ~bb_valid[bank][row];
        same_drained[row] = match_row[row] & ~drain_pick[bank][row];
        open_drained[row] = ~bb_valid[bank][row] | drain_pick[bank][row];
      end
      target_kept    = first_row(match_row, open_kept);
      target_drained = first_row(same_drained, open_drained);
      target_free    = op_slot_held ? target_kept : target_drained;
      target         = look_block[bank] ? target_kept : target_free;
    end

    for (genvar row = 0; row < BUF_ROWS; row++) begin : g_row
      logic         load;
      logic         gated_clk;
      logic [7:0]   set_q;
      logic         way_q;
      logic [127:0] row_q;

      assign load = push & target[row];
      assign row_load[bank][row] = load;
      assign row_valid_next[bank][row] = load | (bb_valid[bank][row] & ~drain_row[bank][row]);

      // The gate opens on every push to the bank, which comes from registers,
      // and the row choice selects at the flops. The choice takes the L1
      // grant, which comes too late for a gate enable.
      clock_gate u_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (test_se),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (target[row]) begin
          set_q <= l4_set;
          way_q <= l4_way;
          row_q <= l4_row;
        end
      end

      assign bb_set[bank][row] = set_q;
      assign bb_way[bank][row] = way_q;
      assign bb_row[bank][row] = row_q;

      // Row compares for the victim read and the L2 forward
      logic victim_q;
      logic at_l2_q;

      always_ff @(posedge clk) begin
        victim_q <= load ? push_victim : row_victim[bank][row];
        at_l2_q  <= (la_bank == 2'(bank)) & (load ? push_at_l2 : (set_q == la_set));
      end

      assign row_victim_q[bank][row] = victim_q;
      assign row_at_l2_q[bank][row]  = at_l2_q;

      always_ff @(posedge clk) begin
        if (rst) begin
          bb_valid[bank][row] <= 1'b0;
        end
        else if (load) begin
          bb_valid[bank][row] <= 1'b1;
        end
        else if (drain_row[bank][row]) begin
          bb_valid[bank][row] <= 1'b0;
        end
      end
    end

    assert property (@(posedge clk) disable iff (rst) !(push && !(|target)));
    assert property (@(posedge clk) disable iff (rst) push == (u_row_push & (l4_bank == 2'(bank))));
    assert property (@(posedge clk) disable iff (rst)
                     target == ((|drain_row[bank]) ? target_drained : target_kept));
    assert property (@(posedge clk) disable iff (rst) (match_row & (match_row - 1'b1)) == '0);
  end

  // ==========================================================================
  // Valid, dirty and LRU
  // ==========================================================================
  logic [SETS-1:0] l4_decode;
  logic [SETS-1:0] op_decode;
  logic            install_dirty;

  assign install_dirty = |install_written;

  // The state bits take an op one cycle late, so that the op select does not
  // drive their 768 enables. A lookup in that cycle sees the update through
  // the patch at L1.
  always_ff @(posedge clk) begin
    if (rst) begin
      upd_install <= 1'b0;
      upd_read    <= 1'b0;
    end
    else begin
      upd_install <= op_install;
      upd_read    <= op_read;
    end
    upd_set   <= op_set;
    upd_way   <= op_way;
    upd_dirty <= install_dirty;
  end

  assign l4_decode = set_decode(l4_set);
  assign op_decode = set_decode(upd_set);

  for (genvar set = 0; set < SETS; set++) begin : g_set
    for (genvar way = 0; way < 2; way++) begin : g_way_bit
      logic op_here;
      logic push_here;
      logic clean_here;

      assign op_here    = op_decode[set] & (upd_way == 1'(way));
      assign push_here  = u_row_push & l4_decode[set] & (l4_way == 1'(way));
      assign clean_here = evict_clean & evict_decode[set] & (evict_way_q == 1'(way));

      always_ff @(posedge clk) begin
        if (rst || invalidate_all) begin
          valid_q[way][set] <= 1'b0;
          dirty_q[way][set] <= 1'b0;
        end
        else if (op_here && upd_install) begin
          valid_q[way][set] <= 1'b1;
          dirty_q[way][set] <= upd_dirty;
        end
        else if (op_here && upd_read) begin
          valid_q[way][set] <= 1'b0;
          dirty_q[way][set] <= 1'b0;
        end
        else begin
          if (clean_here) begin
            valid_q[way][set] <= 1'b0;
          end
          if (push_here) begin
            dirty_q[way][set] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lru_q[set] <= 1'b0;
      end
      else if (l4_hit && l4_decode[set]) begin
        lru_q[set] <= ~l4_way;
      end
      else if (upd_install && op_decode[set]) begin
        lru_q[set] <= ~upd_way;
      end
    end
  end

  // The valid bits take an install a cycle after the op, and this flag a
  // cycle after them. The pending install is counted here, because its slot
  // may free before the flag falls and SET_CARVE checks both.
  logic empty_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      empty_q <= 1'b1;
    end
    else begin
      empty_q <= ~|valid_q & ~upd_install;
    end
  end

  assign cache_empty = empty_q;

  // ==========================================================================
  // Write-back buffers
  // ==========================================================================
  // Two buffers leave in the order of their row reads, so the rows of one
  // victim can be read while the write-back of the one before waits for the
  // scheduler. L1 keeps its two hold ports: the head's check line is held from
  // the cline register, and the other buffer's set from the second set hold
  // until it becomes the head.
  if (WB_BUFFERS != 2) begin : g_wb_check
    $error("check_cache holds exactly two write-back buffers");
  end

  logic [1:0]              wbb_busy;
  logic [1:0]              wbb_loaded;
  logic [1:0][7:0]         wbb_set;
  logic [1:0][CLINE_W-1:0] wbb_cline;
  logic [1:0][DATA_W-1:0]  wbb_data;
  logic [1:0]              wbb_pass;
  logic [1:0][21:0]        wbb_tag;
  logic                    wb_head;
  logic                    wb_tail;
  logic                    la_wb_buf;
  logic                    l2_wb_buf;
  logic [DATA_W-1:0]       wb_line;
  logic [CLINE_W-1:0]      wb_line_cline;

  assign wb_tail = wbb_busy[wb_head] ? ~wb_head : wb_head;
  assign wb_busy = |wbb_busy;
  assign wb_full = &wbb_busy;

  assign wb_line       = rows_line(data_rdata[l2_wb_way]);
  assign wb_line_cline = {tag_rdata[l2_wb_way][21:0], l2_wb_set};

  always_ff @(posedge clk) begin
    la_wb_buf <= wb_tail;
    l2_wb_buf <= la_wb_buf;
    if (op_read) begin
      wb_walk <= op_walk;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_wb
    logic load;
    logic gated_clk;

    assign load = l2_wb & (l2_wb_buf == 1'(index));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_se),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      wbb_data[index]  <= wb_line;
      wbb_cline[index] <= wb_line_cline;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        wbb_busy[index]   <= 1'b0;
        wbb_loaded[index] <= 1'b0;
      end
      else begin
        if (op_read && wb_tail == 1'(index)) begin
          wbb_busy[index] <= 1'b1;
        end
        else if (wb_taken && wb_head == 1'(index)) begin
          wbb_busy[index] <= 1'b0;
        end
        if (load) begin
          wbb_loaded[index] <= 1'b1;
        end
        else if (wb_taken && wb_head == 1'(index)) begin
          wbb_loaded[index] <= 1'b0;
        end
      end
      if (op_read && wb_tail == 1'(index)) begin
        wbb_set[index]  <= op_set;
        wbb_pass[index] <= ~op_walk;
        wbb_tag[index]  <= evict_tag_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_head <= 1'b0;
    end
    else if (wb_taken) begin
      wb_head <= ~wb_head;
    end
  end

  assign wb_valid = wbb_loaded[wb_head];
  assign wb_data  = wbb_data[wb_head];

  // The address is added a cycle after the head is loaded, off the tag read.
  // cmd_issue takes a write-back no earlier than the second cycle of
  // wb_valid, also after the head moves on, and the carve-out base only
  // changes while the cache is empty.
  logic wb_addr_clk;

  clock_gate u_wb_addr_gate (
    .clk         (clk),
    .enable      (wb_valid),
    .test_enable (test_se),
    .gated_clk   (wb_addr_clk)
  );

  always_ff @(posedge wb_addr_clk) begin
    wb_addr <= carve_base + {4'b0, wbb_cline[wb_head]};
  end

  // The L1 holds are registered from the buffers' next state, so that the
  // hold compares at L1 start at flops. A row read is never made in the
  // cycle after another, so both buffers are busy only while the head is
  // loaded.
  logic                    head_next;
  logic [1:0]              busy_next;
  logic [1:0]              loaded_next;
  logic [1:0][7:0]         set_next;
  logic [1:0]              pass_next;
  logic [1:0][21:0]        tag_next;
  logic [1:0][CLINE_W-1:0] cline_next;
  logic                    hold_cline_valid_q;
  logic [CLINE_W-1:0]      hold_cline_q;
  logic                    hold_rows_valid_q;
  logic [7:0]              hold_rows_set_q;
  logic                    hold_rows_pass_q;
  logic [21:0]             hold_rows_tag_q;

  assign head_next = wb_head ^ wb_taken;

  always_comb begin
    for (int unsigned index = 0; index < 2; index++) begin
      logic alloc;
      logic leave;
      logic load;
      alloc              = op_read & (wb_tail == 1'(index));
      leave              = wb_taken & (wb_head == 1'(index));
      load               = l2_wb & (l2_wb_buf == 1'(index));
      busy_next[index]   = alloc | (wbb_busy[index] & ~leave);
      loaded_next[index] = load | (wbb_loaded[index] & ~leave);
      set_next[index]    = alloc ? op_set : wbb_set[index];
      pass_next[index]   = alloc ? ~op_walk : wbb_pass[index];
      tag_next[index]    = alloc ? evict_tag_q : wbb_tag[index];
      cline_next[index]  = load ? wb_line_cline : wbb_cline[index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_cline_valid_q <= 1'b0;
      hold_rows_valid_q  <= 1'b0;
    end
    else begin
      hold_cline_valid_q <= loaded_next[head_next];
      hold_rows_valid_q  <= busy_next[~head_next] | (busy_next[head_next] & ~loaded_next[head_next]);
    end
    hold_cline_q    <= cline_next[head_next];
    hold_rows_set_q  <= busy_next[~head_next] ? set_next[~head_next] : set_next[head_next];
    hold_rows_pass_q <= busy_next[~head_next] ? pass_next[~head_next] : pass_next[head_next];
    hold_rows_tag_q  <= busy_next[~head_next] ? tag_next[~head_next] : tag_next[head_next];
  end

  // After a flush write-back read all of L1 is held until the rows are
  // loaded, because the tag of that way is known only then. A flush reads
  // only while both buffers are free, so its rows go to the head. The hold is
  // registered from the next values of the reservation and the buffer state.
  logic l1_busy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_busy_q <= 1'b0;
    end
    else begin
      l1_busy_q <= reserve_next[request_first]
                 | ((op_read | (wbb_busy[wb_head] & ~wb_taken)) & ~(l2_wb | (wbb_loaded[wb_head] & ~wb_taken))
                    & (op_read ? op_walk : wb_walk));
    end
  end

  assign l1_busy           = l1_busy_q;
  assign wb_hold_valid     = hold_cline_valid_q;
  assign wb_hold_cline     = hold_cline_q;
  assign wb_idle           = ~wb_busy;
  assign hold_set_valid[0] = evict_any_q;
  assign hold_set[0]       = evict_set_q;
  assign hold_set_valid[1] = hold_rows_valid_q;
  assign hold_set[1]       = hold_rows_set_q;

  // A set hold lets the fill's own check line pass, because that line is not
  // the victim. A flush row read lets nothing pass.
  assign hold_pass_valid   = {hold_rows_pass_q, 1'b1};
  assign hold_pass_tag     = {hold_rows_tag_q, evict_tag_q};

  // ==========================================================================
  // Fill slots
  // ==========================================================================
  logic [FILL_SLOTS-1:0] referenced;
  logic [FILL_SLOTS-1:0] slot_free;
  logic [FILL_SLOTS-1:0] slot_close;
  logic [FILL_SLOTS-1:0] install_decode;

  assign install_decode = op_install ? slot_decode(op_slot) : '0;

  always_comb begin
    for (int unsigned slot = 0; slot < FILL_SLOTS; slot++) begin
      logic [7:0] count_next;
      rich_now[slot]   = s_rich[slot] | (u_upgrade & (u_upgrade_slot == SLOT_W'(slot)) & new_buf_any);
      referenced[slot] = (l3_look & l3_match & (l3_slot == SLOT_W'(slot)))
                       | (u_spec & (u_spec_slot == SLOT_W'(slot)))
                       | (u_swrite & (u_swrite_slot == SLOT_W'(slot)))
                       | (u_alloc & (u_alloc_slot == SLOT_W'(slot)));
      count_next = s_count[slot]
                 - 8'(slot_release & (slot_release_slot == SLOT_W'(slot)));
      slot_free[slot]  = s_valid[slot] & ~s_open[slot] & s_returned[slot] & (count_next == '0)
                       & ~referenced[slot];
      slot_close[slot] = (fill_decode[slot] & s_open[slot] & ~fill_stage)
                       | (stage_drop & (stage_slot == SLOT_W'(slot)) & ~rich_now[slot])
                       | install_decode[slot]
                       | (u_close & (u_close_slot == SLOT_W'(slot)));
    end
  end

  for (genvar slot = 0; slot < FILL_SLOTS; slot++) begin : g_slot
    logic alloc_here;
    logic upgrade_here;
    logic spec_here;
    logic fill_here;
    logic release_here;

    assign alloc_here   = u_alloc & (u_alloc_slot == SLOT_W'(slot));
    assign upgrade_here = u_upgrade & (u_upgrade_slot == SLOT_W'(slot)) & new_buf_any;
    assign spec_here    = u_spec & (u_spec_slot == SLOT_W'(slot));
    assign fill_here    = fill_decode[slot];
    assign release_here = slot_release & (slot_release_slot == SLOT_W'(slot));

    logic reserve_clear;
    logic evict_mark;

    assign reserve_clear = install_decode[slot] | (u_close & (u_close_slot == SLOT_W'(slot)))
                         | (stage_drop & (stage_slot == SLOT_W'(slot)) & ~rich_now[slot]);
    assign evict_mark    = evict_taken & (evict_slot_q == SLOT_W'(slot));

    assign valid_next[slot]      = ~rst & (alloc_here | (s_valid[slot] & ~slot_free[slot]));
    assign evict_need_next[slot] = valid_next[slot]
                                 & (alloc_here ? u_alloc_reserve & u_alloc_victim_valid
                                               : s_reserve[slot] & ~reserve_clear & ~s_evicted[slot] & ~evict_mark);

    always_ff @(posedge clk) begin
      if (rst) begin
        s_valid[slot]    <= 1'b0;
        s_open[slot]     <= 1'b0;
        s_returned[slot] <= 1'b0;
        s_rich[slot]     <= 1'b0;
        s_count[slot]    <= '0;
        s_reserve[slot]  <= 1'b0;
        s_evicted[slot]  <= 1'b0;
        s_counted[slot]  <= 1'b0;
      end
      else if (alloc_here) begin
        s_valid[slot]    <= 1'b1;
        s_open[slot]     <= 1'b1;
        s_returned[slot] <= 1'b0;
        s_rich[slot]     <= u_alloc_rich & new_buf_any;
        s_count[slot]    <= 8'(spec_here);
        s_counted[slot]  <= spec_here;
        s_reserve[slot]  <= u_alloc_reserve;
        s_evicted[slot]  <= ~u_alloc_victim_valid;
      end
      else begin
        if (slot_free[slot]) begin
          s_valid[slot] <= 1'b0;
        end
        if (slot_close[slot]) begin
          s_open[slot] <= 1'b0;
        end
        if (fill_here) begin
          s_returned[slot] <= 1'b1;
        end
        s_count[slot] <= s_count[slot] + 8'(spec_here) - 8'(release_here);
        if (spec_here) begin
          s_counted[slot] <= 1'b1;
        end
        if (upgrade_here) begin
          s_rich[slot] <= 1'b1;
        end
        if (reserve_clear) begin
          s_reserve[slot] <= 1'b0;
        end
        if (evict_mark) begin
          s_evicted[slot] <= 1'b1;
        end
      end
    end

    logic               info_clk;
    logic [CLINE_W-1:0] cline_q;
    logic               way_q;
    logic [BUF_W-1:0]   buf_q;

    clock_gate u_info_gate (
      .clk         (clk),
      .enable      (alloc_here),
      .test_enable (test_se),
      .gated_clk   (info_clk)
    );

    always_ff @(posedge info_clk) begin
      cline_q <= u_alloc_cline;
      way_q   <= u_alloc_way;
    end

    always_ff @(posedge clk) begin
      if (alloc_here || upgrade_here) begin
        buf_q <= new_buf;
      end
    end

    assign s_cline[slot] = cline_q;
    assign s_way[slot]   = way_q;
    assign s_buf[slot]   = buf_q;

  end

  assign slot_open  = s_valid & s_open;
  assign slot_event = slot_close | slot_free;

  // The free count is registered from the slots' next state as four counts
  // of seven slots, so that the L1 room checks start two adders from a flop
  if (FILL_SLOTS != 28) begin : g_free_check
    $error("check_cache counts exactly 28 fill slots in four parts");
  end

  logic [3:0][2:0] free_part_q;
  logic [1:0][3:0] free_half;

  always_ff @(posedge clk) begin
    for (int unsigned part = 0; part < 4; part++) begin
      free_part_q[part] <= 3'($countones(~valid_next[7*part +: 7]));
    end
  end

  assign free_half[0]    = 4'(free_part_q[0]) + 4'(free_part_q[1]);
  assign free_half[1]    = 4'(free_part_q[2]) + 4'(free_part_q[3]);
  assign slot_free_count = 6'(free_half[0]) + 6'(free_half[1]);
  assign slots_empty     = ~|s_valid;

  // ==========================================================================
  // Line buffers
  // ==========================================================================
  for (genvar index = 0; index < LINE_BUFFERS; index++) begin : g_linebuf
    logic              take;
    logic [SLOT_W-1:0] owner;
    logic              early;

    assign take  = buf_take & new_buf_any & (new_buf == BUF_W'(index));
    assign owner = take ? buf_take_slot : b_owner[index];

    // A slot installed before its fill returns has no read left on it, so
    // its buffer is free at the install. Its fill later returns to a closed
    // slot and is not kept.
    assign early = op_install & op_rich & (op_buf == BUF_W'(index)) & ~s_returned[op_slot];

    always_ff @(posedge clk) begin
      if (rst) begin
        b_used[index] <= 1'b0;
      end
      else if (take) begin
        b_used[index] <= 1'b1;
      end
      else if (b_used[index] && (slot_free[b_owner[index]] || early)) begin
        b_used[index] <= 1'b0;
      end
      if (take) begin
        b_owner[index] <= buf_take_slot;
      end
    end

    // A slot that takes a buffer after reads were counted on it marks every
    // line as read, so no write changes a field those reads will use.
    logic first_spec;

    assign first_spec = take & u_upgrade & s_counted[u_upgrade_slot];

    for (genvar field = 0; field < 16; field++) begin : g_field
      logic               write_here;
      logic               fill_here;
      logic               spec_here;
      logic               load;
      logic               gated_clk;
      logic [FIELD_W-1:0] field_q;

      assign write_here = u_swrite & (u_swrite_offset == 4'(field)) & (u_swrite_slot == owner)
                        & (take | b_used[index]);
      assign spec_here  = u_spec & (u_spec_offset == 4'(field)) & (u_spec_slot == owner)
                        & (take | b_used[index]);
      assign fill_here  = fill_valid & (fill_slot == owner) & (take | (b_used[index] & ~b_written[index][field]));
      assign load       = write_here | fill_here;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_se),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        field_q <= write_here ? u_swrite_field : fill_data[32*field +: 32];
      end

      assign b_field[index][field] = field_q;

      always_ff @(posedge clk) begin
        if (rst) begin
          b_written[index][field] <= 1'b0;
          b_spec[index][field]    <= 1'b0;
        end
        else if (take) begin
          b_written[index][field] <= write_here;
          b_spec[index][field]    <= spec_here | first_spec;
        end
        else begin
          if (write_here) begin
            b_written[index][field] <= 1'b1;
          end
          if (spec_here) begin
            b_spec[index][field] <= 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Slot query from read_return
  // ==========================================================================
  // The slot and the offset arrive one-hot from registers, so the field is
  // an AND-OR of the three sources and a final select by the slot's buffer.
  logic                                 query_rich;
  logic [BUF_W-1:0]                     query_buf;
  logic [LINE_BUFFERS-1:0][FIELD_W-1:0] query_buffer_field;
  logic [FIELD_W-1:0]                   query_stage_field;

  always_comb begin
    query_buf = '0;
    for (int unsigned slot = 0; slot < FILL_SLOTS; slot++) begin
      query_buf = query_buf | ({BUF_W{slot_query_slot[slot]}} & s_buf[slot]);
    end
    query_rich = |(slot_query_slot & s_rich);
  end

  always_comb begin
    query_buffer_field = '0;
    query_stage_field  = '0;
    for (int unsigned field = 0; field < 16; field++) begin
      for (int unsigned index = 0; index < LINE_BUFFERS; index++) begin
        query_buffer_field[index] = query_buffer_field[index]
                                  | ({FIELD_W{slot_query_offset[field]}} & b_field[index][field]);
      end
      query_stage_field = query_stage_field
                        | ({FIELD_W{slot_query_offset[field]}} & stage_data[32*field +: 32]);
    end
  end

  assign slot_query_field = query_rich ? query_buffer_field[query_buf] : query_stage_field;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  assert property (@(posedge clk) disable iff (rst)
                   !(slot_query_valid && !($countones(slot_query_slot) == 1 && $countones(slot_query_offset) == 1)));
  assert property (@(posedge clk) disable iff (rst) !(slot_query_valid && !(|(slot_query_slot & s_valid))));
  assert property (@(posedge clk) disable iff (rst)
                   !(slot_query_valid && !(|(slot_query_slot & s_rich)) && !slot_query_slot[stage_slot]));
  assert property (@(posedge clk) disable iff (rst) !(fill_valid && !s_valid[fill_slot]));
  assert property (@(posedge clk) disable iff (rst) !(u_alloc && s_valid[u_alloc_slot]));
  assert property (@(posedge clk) disable iff (rst) slot_free_count == 6'($countones(~s_valid)));
  assert property (@(posedge clk) disable iff (rst) !(evict_stable_q && evict_kept_q != evict_need[evict_slot_q]));
  assert property (@(posedge clk) disable iff (rst) !(evict_any_q && evict_onehot_q != slot_decode(evict_slot_q)));
  assert property (@(posedge clk) disable iff (rst) !(late_any_q && late_onehot_q != slot_decode(late_slot_q)));
  assert property (@(posedge clk) disable iff (rst)
                   !(evict_live && evict_pending_row != |(bb_valid & row_victim)));
  assert property (@(posedge clk) disable iff (rst)
                   !(evict_live && evict_free != ~set_in_flight(stage_look & ~own_line_q, stage_line, evict_set_q)));
  assert property (@(posedge clk) disable iff (rst)
                   (bb_valid & row_at_l2_q) == (bb_valid & rows_of_set(bb_set, l2_bank, l2_set)));
  assert property (@(posedge clk) disable iff (rst) !(look_valid && l1_busy));
  assert property (@(posedge clk) disable iff (rst) !((op_install || op_read) && !l1_reserve_q));
  assert property (@(posedge clk) disable iff (rst) !((op_install || op_read || op_slot_held) && !banks_ok));
  assert property (@(posedge clk) disable iff (rst) !(l3_look && (&l3_hit)));
  assert property (@(posedge clk) disable iff (rst) !(op_read && wb_full));
  assert property (@(posedge clk) disable iff (rst) !(wb_full && !wbb_loaded[wb_head]));

endmodule
