// ----------------------------------------------------------------------------
// line_tracker.sv : write ordering, RMW groups and B completion
// ----------------------------------------------------------------------------
module line_tracker
  import orlop_pkg::*;
#(
  parameter int unsigned TRACKER_ENTRIES = 32
)
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_se,

  output logic                     entry_free_valid,
  output logic [ENTRY_W-1:0]       entry_free,
  input  logic                     alloc_valid,
  input  logic [LINE_W-1:0]        alloc_line,
  input  logic [BQ_IDX_W-1:0]      alloc_bidx,

  input  logic [LINE_W-1:0]        l2_line,
  output logic                     t_tail_valid,
  output logic [ENTRY_W-1:0]       t_tail_entry,
  output logic                     t_tail_open,

  input  logic                     t_update,
  input  logic [2:0]               t_action,
  input  logic [ENTRY_W-1:0]       t_entry,
  input  logic [ENTRY_W-1:0]       t_link,
  input  logic                     t_tail,
  input  logic [SLOT_W-1:0]        t_wait_slot,
  input  resp_t                    t_resp,

  input  logic [3:0]               stage_write,

  input  logic                     old_valid,
  input  logic [ENTRY_W-1:0]       old_entry,
  input  logic                     old_ue,
  input  logic                     old_poison,

  output logic                     old_fast,
  output logic                     read_valid,
  output logic [5:0]               read_row,
  output logic                     read_first,
  output logic                     read_old,
  output logic                     read_last,
  input  logic                     read_grant,
  input  logic                     acc_valid,

  output logic                     trk_valid,
  output logic                     trk_next,
  output logic [ENTRY_W-1:0]       trk_entry,
  output logic [LINE_W-1:0]        trk_line,
  output logic                     trk_group,
  output logic                     trk_old_ue,
  output logic                     trk_old_poison,
  input  logic                     trk_taken,

  input  logic                     issued_valid,
  input  logic [ENTRY_W-1:0]       issued_entry,

  input  logic                     done0_busy,
  output logic [1:0]               done_valid,
  output logic [1:0][BQ_IDX_W-1:0] done_idx,
  output resp_t [1:0]              done_resp,

  input  logic [FILL_SLOTS-1:0]    slot_open,
  input  logic [FILL_SLOTS-1:0]    slot_event,

  output logic                     empty
);

  localparam int unsigned E     = TRACKER_ENTRIES;
  localparam int unsigned IDX_W = $clog2(TRACKER_ENTRIES);

  // Actions from the decision stage
  localparam logic [2:0] T_FREE       = 3'd0;
  localparam logic [2:0] T_ISSUE      = 3'd1;
  localparam logic [2:0] T_HEAD       = 3'd2;
  localparam logic [2:0] T_JOIN       = 3'd3;
  localparam logic [2:0] T_WAIT_CHAIN = 3'd4;
  localparam logic [2:0] T_WAIT_SLOT  = 3'd5;

  typedef enum logic [3:0] {
    S_FREE,
    S_PIPE,
    S_ISSUED,
    S_RMW,
    S_READY,
    S_MERGE,
    S_MEMBER,
    S_WAIT,
    S_MARK
  } entry_state_t;

  typedef enum logic {
    W_CHAIN,
    W_SLOT
  } wait_kind_t;

  entry_state_t [E-1:0]              state;
  logic [E-1:0][LINE_W-1:0]          line;
  logic [E-1:0][BQ_IDX_W-1:0]        bidx;
  logic [E-1:0]                      tail;
  logic [E-1:0]                      group;
  logic [E-1:0][ENTRY_W-1:0]         next;
  logic [E-1:0]                      has_next;
  logic [E-1:0][ENTRY_W-1:0]         last;
  // Head of a member, entry ahead of a chained entry, or slot of a waiting one
  logic [E-1:0][ENTRY_W-1:0]         link;
  wait_kind_t [E-1:0]                wait_kind;
  logic [E-1:0]                      ready;
  logic [E-1:0]                      ue;
  logic [E-1:0]                      poison;
  resp_t [E-1:0]                     resp;

  function automatic logic [E-1:0] first_entry(input logic [E-1:0] vector);
    first_entry = vector & (~vector + 1'b1);
  endfunction

  function automatic logic [ENTRY_W-1:0] entry_index(input logic [E-1:0] onehot);
    entry_index = '0;
    for (int unsigned index = 0; index < E; index++) begin
      entry_index = entry_index | ({ENTRY_W{onehot[index]}} & ENTRY_W'(index));
    end
  endfunction

  function automatic logic [E-1:0] reverse(input logic [E-1:0] vector);
    for (int unsigned index = 0; index < E; index++) begin
      reverse[index] = vector[E - 1 - index];
    end
  endfunction

  // Up to 32 entries the old data of entry n is in row E + n of the merge
  // macros, and above that in row n of the old-data macros
  function automatic logic [5:0] old_row(input logic [ENTRY_W-1:0] entry);
    if (E > 32) begin
      old_row = 6'(entry);
    end
    else begin
      old_row = 6'(E) + 6'(entry[IDX_W-1:0]);
    end
  endfunction

  // ==========================================================================
  // Free entry
  // ==========================================================================
  logic [E-1:0] free_vector;

  always_comb begin
    for (int unsigned index = 0; index < E; index++) begin
      free_vector[index] = (state[index] == S_FREE);
    end
  end

  // Whether an entry is free comes from a register: the entries left after
  // this cycle's allocation and the ones freed in this cycle
  logic free_any_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_any_q <= 1'b1;
    end
    else begin
      free_any_q <= |(free_vector & ~({E{alloc_valid}} & first_entry(free_vector)))
                  | (t_update & (t_action == T_FREE)) | (|done_valid);
    end
  end

  assign entry_free_valid = free_any_q;
  assign entry_free       = entry_index(first_entry(free_vector));

  always_comb begin
    empty = 1'b1;
    for (int unsigned index = 0; index < E; index++) begin
      empty = empty & (state[index] == S_FREE);
    end
  end

  // ==========================================================================
  // Line CAM: compare at L2, qualify with live state at L3
  // ==========================================================================
  logic [E-1:0] equal_now;
  logic [E-1:0] equal_q;
  logic [E-1:0] equal_l4_q;
  logic [E-1:0] in_flight;

  always_comb begin
    for (int unsigned index = 0; index < E; index++) begin
      equal_now[index] = (line[index] == l2_line);
    end
  end

  always_ff @(posedge clk) begin
    equal_q    <= equal_now;
    equal_l4_q <= equal_q;
  end

  // Entries whose line has a write in L3 or L4. A write still in L2 decides
  // at L3 from the state after this cycle, so it already sees a closed head.
  assign in_flight = ({E{stage_write[2]}} & equal_q)
                   | ({E{stage_write[3]}} & equal_l4_q);

  function automatic logic live(input entry_state_t value);
    live = (value == S_RMW) | (value == S_READY) | (value == S_MERGE) | (value == S_WAIT);
  endfunction

  // The tail flags of live and of open entries are registers (tail_live,
  // tail_open), so that the tail outputs to the decision stage take only
  // the line match and the index encode after their flops.
  logic [E-1:0] tail_live;
  logic [E-1:0] tail_open;
  logic [E-1:0] tail_match;

  assign tail_match   = equal_q & tail_live;
  assign t_tail_valid = |tail_match;
  assign t_tail_entry = entry_index(tail_match);
  assign t_tail_open  = |(equal_q & tail_open);

  // ==========================================================================
  // Merge sequencer
  // ==========================================================================
  logic [E-1:0] complete_need;
  logic [E-1:0] replay_need;

  always_comb begin
    for (int unsigned index = 0; index < E; index++) begin
      complete_need[index] = (state[index] == S_READY);
      replay_need[index]   = (state[index] == S_WAIT) & ready[index];
    end
  end

  logic               seq_busy;
  logic               seq_old;
  logic [ENTRY_W-1:0] seq_entry;
  logic [ENTRY_W-1:0] seq_current;
  logic               request_pending;
  logic               seq_start;
  logic               start_complete;
  logic [ENTRY_W-1:0] start_entry;

  // Candidates are picked a cycle ahead, round-robin from the entry after the
  // last one started, so that no head waits behind a stream of newer ones.
  // A pick is used only while its entry still needs it. A head whose line
  // will have a write in L3 or L4 is not picked.
  logic [ENTRY_W-1:0] complete_from;
  logic [ENTRY_W-1:0] replay_from;
  logic [E-1:0]       complete_mask;
  logic [E-1:0]       replay_mask;
  logic               complete_pick_valid;
  logic [ENTRY_W-1:0] complete_pick;
  logic               replay_pick_valid;
  logic [ENTRY_W-1:0] replay_pick;

  always_comb begin
    for (int unsigned index = 0; index < E; index++) begin
      complete_mask[index] = ENTRY_W'(index) >= complete_from;
      replay_mask[index]   = ENTRY_W'(index) >= replay_from;
    end
  end

  logic [E-1:0] in_flight_next;
  logic [E-1:0] complete_free;

  assign in_flight_next = ({E{stage_write[1]}} & equal_now)
                        | ({E{stage_write[2]}} & equal_q);
  assign complete_free  = complete_need & ~in_flight_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      complete_pick_valid <= 1'b0;
      replay_pick_valid   <= 1'b0;
    end
    else begin
      complete_pick_valid <= |complete_free;
      replay_pick_valid   <= |replay_need;
    end
    complete_pick <= |(complete_free & complete_mask) ? entry_index(first_entry(complete_free & complete_mask))
                                                      : entry_index(first_entry(complete_free));
    replay_pick   <= |(replay_need & replay_mask) ? entry_index(first_entry(replay_need & replay_mask))
                                                  : entry_index(first_entry(replay_need));
  end

  // A head is closed to new members when its merge starts. No write of the
  // line may then be between L2 and L4, or it could still join after the
  // rows have been read.
  logic complete_live;
  logic replay_live;

  assign complete_live = complete_pick_valid & complete_need[complete_pick[IDX_W-1:0]];
  assign replay_live   = replay_pick_valid & replay_need[replay_pick[IDX_W-1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      complete_from <= '0;
      replay_from   <= '0;
    end
    else if (seq_start) begin
      if (start_complete) begin
        complete_from <= complete_pick + 1'b1;
      end
      else begin
        replay_from <= replay_pick + 1'b1;
      end
    end
  end

  // Old data also goes straight into a free accumulator, and the merge then
  // starts at the head row
  logic [E-1:0] old_select;
  logic [E-1:0] rmw_vector;
  logic         old_rmw;
  logic         fast_guard;

  // The old entry is decoded once and selects one-hot, which keeps the
  // fanout of its register bits to the decoder.
  always_comb begin
    for (int unsigned index = 0; index < E; index++) begin
      old_select[index] = old_entry[IDX_W-1:0] == IDX_W'(index);
      rmw_vector[index] = state[index] == S_RMW;
    end
  end

  assign old_rmw    = |(old_select & rmw_vector);
  assign fast_guard = ~|(old_select & in_flight);

  assign old_fast = old_valid & old_rmw
                  & ~seq_busy & (~request_pending | trk_taken) & fast_guard;

  assign seq_start      = ~seq_busy & (~request_pending | trk_taken) & ~old_fast
                        & (complete_live | replay_live);
  assign start_complete = complete_live;
  assign start_entry    = start_complete ? complete_pick : replay_pick;

  // A sequence issues its first read in the cycle it starts. The read is
  // selected by seq_busy rather than seq_start, which follows the L1 grant,
  // so that the grant reaches only the read enable.
  logic               cur_busy;
  logic               cur_old;
  logic [ENTRY_W-1:0] cur_entry;
  logic [ENTRY_W-1:0] cur_current;

  assign cur_busy    = seq_busy | seq_start;
  assign cur_old     = seq_busy ? seq_old : group[start_entry[IDX_W-1:0]];
  assign cur_entry   = seq_busy ? seq_entry : start_entry;
  assign cur_current = seq_busy ? seq_current : start_entry;

  assign read_valid = cur_busy;
  assign read_row   = cur_old ? old_row(cur_entry) : 6'(cur_current);
  assign read_first = cur_old | (~group[cur_entry[IDX_W-1:0]] & (cur_current == cur_entry));
  assign read_old   = cur_old;
  assign read_last  = ~cur_old & (~group[cur_entry[IDX_W-1:0]] | ~has_next[cur_current[IDX_W-1:0]]);

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_busy        <= 1'b0;
      seq_old         <= 1'b0;
      seq_entry       <= '0;
      seq_current     <= '0;
      request_pending <= 1'b0;
    end
    else begin
      if (old_fast) begin
        seq_busy    <= 1'b1;
        seq_old     <= 1'b0;
        seq_entry   <= old_entry;
        seq_current <= old_entry;
      end
      else if (cur_busy) begin
        seq_entry   <= cur_entry;
        seq_busy    <= 1'b1;
        seq_old     <= cur_old;
        seq_current <= cur_current;
        if (read_grant) begin
          if (cur_old) begin
            seq_old <= 1'b0;
          end
          else if (read_last) begin
            seq_busy <= 1'b0;
          end
          else begin
            seq_current <= next[cur_current[IDX_W-1:0]];
          end
        end
      end

      if (read_valid && read_grant && read_last) begin
        request_pending <= 1'b1;
      end
      else if (trk_taken) begin
        request_pending <= 1'b0;
      end
    end
  end

  assign trk_valid      = request_pending & acc_valid;

  // The last row read of a sequence shows a cycle ahead that the request
  // will be at L1 in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      trk_next <= 1'b0;
    end
    else begin
      trk_next <= read_valid & read_grant & read_last;
    end
  end

  assign trk_entry      = seq_entry;
  logic [LINE_W-1:0] request_line;
  logic              request_clk;
  logic              request_open;

  // The gate opens on a start or fast load that the L1 grant may allow, and
  // the grant (trk_taken) decides at the flops, because a gate enable is
  // checked about 100 ps ahead of its flops
  assign request_open = ~seq_busy & ((old_valid & old_rmw & fast_guard)
                                     | complete_live | replay_live);

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_open),
    .test_enable (test_se),
    .gated_clk   (request_clk)
  );

  // Line of each candidate
  // The three lines are selected from registers in parallel, and the late
  // starts only choose among them.
  logic [LINE_W-1:0] old_line;
  logic [LINE_W-1:0] complete_line;
  logic [LINE_W-1:0] replay_line;

  always_comb begin
    old_line = '0;
    for (int unsigned index = 0; index < E; index++) begin
      old_line = old_line | ({LINE_W{old_select[index]}} & line[index]);
    end
  end

  assign complete_line = line[complete_pick[IDX_W-1:0]];
  assign replay_line   = line[replay_pick[IDX_W-1:0]];

  always_ff @(posedge request_clk) begin
    if (~request_pending | trk_taken) begin
      request_line <= old_fast ? old_line : (complete_live ? complete_line : replay_line);
    end
  end

  assign trk_line       = request_line;
  assign trk_group      = group[seq_entry[IDX_W-1:0]];
  assign trk_old_ue     = ue[seq_entry[IDX_W-1:0]];
  assign trk_old_poison = poison[seq_entry[IDX_W-1:0]];

  // ==========================================================================
  // B completion: two marks per cycle, port 0 only when the pipe leaves it
  // ==========================================================================
  logic [E-1:0]       mark;
  logic               mark_low_any;
  logic               mark_high_any;
  logic [ENTRY_W-1:0] mark_low;
  logic [ENTRY_W-1:0] mark_high;

  always_comb begin
    for (int unsigned index = 0; index < E; index++) begin
      mark[index] = (state[index] == S_MARK);
    end
    mark_low_any  = |mark;
    mark_low      = entry_index(first_entry(mark));
    mark_high     = entry_index(reverse(first_entry(reverse(mark))));
    mark_high_any = mark_low_any & (mark_high != mark_low) & ~done0_busy;
  end

  // The B index and response are selected with the one-hot marks, which
  // keeps the index encode and decode off the path to write_resp.
  logic [E-1:0] mark_low_select;
  logic [E-1:0] mark_high_select;

  assign mark_low_select  = first_entry(mark);
  assign mark_high_select = reverse(first_entry(reverse(mark)));

  always_comb begin
    done_idx  = '0;
    done_resp = '{RESP_OKAY, RESP_OKAY};
    for (int unsigned index = 0; index < E; index++) begin
      done_idx[1]  = done_idx[1] | ({BQ_IDX_W{mark_low_select[index]}} & bidx[index]);
      done_resp[1] = resp_t'(done_resp[1] | ({2{mark_low_select[index]}} & resp[index]));
      done_idx[0]  = done_idx[0] | ({BQ_IDX_W{mark_high_select[index]}} & bidx[index]);
      done_resp[0] = resp_t'(done_resp[0] | ({2{mark_high_select[index]}} & resp[index]));
    end
  end

  assign done_valid = {mark_low_any, mark_high_any};

  // ==========================================================================
  // Entry updates
  // ==========================================================================
  // Slot events are taken a cycle late, which only delays a wake-up, because
  // the closed slot then reads as not open.
  logic [FILL_SLOTS-1:0] slot_event_q;
  logic [FILL_SLOTS-1:0] slot_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_event_q <= '0;
    end
    else begin
      slot_event_q <= slot_event;
    end
  end

  assign slot_done = slot_event_q | ~slot_open;

  // The allocating grant comes late from L1, so it meets the decode of the
  // free entry in the last gate alone, which the kept wire holds in place
  for (genvar index = 0; index < E; index++) begin : g_entry
    logic update_here;
    logic join_target;
    logic chain_wake;
    logic slot_wake;
    logic alloc_here;
    (* keep *)
    logic free_here;

    assign free_here   = entry_free == ENTRY_W'(index);
    assign alloc_here  = alloc_valid & free_here;
    assign update_here = t_update & (t_entry == ENTRY_W'(index));
    assign join_target = t_update & (t_action == T_JOIN) & (last[t_link[IDX_W-1:0]] == ENTRY_W'(index))
                       & (state[t_link[IDX_W-1:0]] != S_FREE);
    assign chain_wake  = t_update & (t_action == T_ISSUE) & (link[index] == t_entry);
    assign slot_wake   = slot_done[link[index][SLOT_W-1:0]];

    // Late state changes
    logic old_here;
    logic start_here;
    logic close_here;

    assign old_here   = old_valid & (old_entry == ENTRY_W'(index)) & (state[index] == S_RMW);
    assign start_here = seq_start & (start_entry == ENTRY_W'(index));
    assign close_here = (issued_valid & (state[index] == S_ISSUED) & (issued_entry == ENTRY_W'(index)))
                      | (issued_valid & (state[index] == S_MEMBER) & (link[index] == issued_entry))
                      | (done_valid[1] & (mark_low == ENTRY_W'(index)))
                      | (done_valid[0] & (mark_high == ENTRY_W'(index)));

    // Tail after this edge
    logic tail_next;

    always_comb begin
      tail_next = tail[index];
      if (alloc_here) begin
        tail_next = 1'b0;
      end
      if (update_here) begin
        case (t_action)
          T_FREE, T_ISSUE: tail_next = 1'b0;
          T_JOIN:          ;
          T_WAIT_CHAIN:    tail_next = 1'b1;
          default:         if (t_tail) tail_next = 1'b1;
        endcase
      end
      if (t_update && t_action == T_WAIT_CHAIN && t_link == ENTRY_W'(index)) begin
        tail_next = 1'b0;
      end
    end

    // Live and open after this edge
    // These repeat the state updates below in their order: the allocation,
    // the decision, old data and a start, then the closing handshakes.
    logic live_early;
    logic open_early;
    logic live_next;
    logic open_next;

    assign live_early = update_here ? ~((t_action == T_FREE) | (t_action == T_ISSUE) | (t_action == T_JOIN))
                                    : ~alloc_here & live(state[index]);
    assign open_early = update_here ? (t_action == T_HEAD)
                                    : ~alloc_here & ((state[index] == S_RMW) | (state[index] == S_READY));
    assign live_next  = ~close_here & (start_here | old_here | live_early);
    assign open_next  = ~close_here & ~start_here & (old_here ? ~old_fast : open_early);

    always_ff @(posedge clk) begin
      if (rst) begin
        tail[index]      <= 1'b0;
        tail_live[index] <= 1'b0;
        tail_open[index] <= 1'b0;
      end
      else begin
        tail[index]      <= tail_next;
        tail_live[index] <= tail_next & live_next;
        tail_open[index] <= tail_next & open_next;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        state[index]    <= S_FREE;
        group[index]    <= 1'b0;
        has_next[index] <= 1'b0;
        ready[index]    <= 1'b0;
        ue[index]       <= 1'b0;
        poison[index]   <= 1'b0;
        resp[index]     <= RESP_OKAY;
      end
      else begin
        // Allocation at L1
        if (alloc_here) begin
          state[index]    <= S_PIPE;
          group[index]    <= 1'b0;
          has_next[index] <= 1'b0;
          ready[index]    <= 1'b0;
          ue[index]       <= 1'b0;
          poison[index]   <= 1'b0;
          resp[index]     <= RESP_OKAY;
        end

        // Decision at L4
        if (update_here) begin
          ready[index] <= 1'b0;
          case (t_action)
            T_FREE: begin
              state[index] <= S_FREE;
            end
            T_ISSUE: begin
              state[index] <= S_ISSUED;
              resp[index]  <= t_resp;
            end
            T_HEAD: begin
              state[index]    <= S_RMW;
              group[index]    <= 1'b1;
              has_next[index] <= 1'b0;
            end
            T_JOIN: begin
              state[index]    <= S_MEMBER;
              has_next[index] <= 1'b0;
            end
            T_WAIT_CHAIN: begin
              state[index] <= S_WAIT;
              ready[index] <= ~live(state[t_link[IDX_W-1:0]]);
            end
            T_WAIT_SLOT: begin
              state[index] <= S_WAIT;
              ready[index] <= slot_done[t_wait_slot];
            end
            default: ;
          endcase
        end

        // Member list append
        if (join_target) begin
          has_next[index] <= 1'b1;
        end

        // Old data written into the old row, or merged at once
        if (old_here) begin
          state[index]  <= old_fast ? S_MERGE : S_READY;
          ue[index]     <= old_ue;
          poison[index] <= old_poison;
        end

        // Merge or replay started
        if (start_here) begin
          state[index] <= S_MERGE;
        end

        // Wake-up of waiting entries
        if (state[index] == S_WAIT && !update_here) begin
          case (wait_kind[index])
            W_CHAIN: if (chain_wake) ready[index] <= 1'b1;
            W_SLOT:  if (slot_wake) ready[index] <= 1'b1;
          endcase
        end

        // Command handshake: the entry and its members are completed
        if (issued_valid && state[index] == S_ISSUED && issued_entry == ENTRY_W'(index)) begin
          state[index] <= S_MARK;
        end
        if (issued_valid && state[index] == S_MEMBER && link[index] == issued_entry) begin
          state[index] <= S_MARK;
          resp[index]  <= resp[issued_entry[IDX_W-1:0]];
        end

        // Response marked done
        if ((done_valid[1] && mark_low == ENTRY_W'(index)) || (done_valid[0] && mark_high == ENTRY_W'(index))) begin
          state[index] <= S_FREE;
        end
      end
    end

    logic                alloc_clk;
    logic [LINE_W-1:0]   line_q;
    logic [BQ_IDX_W-1:0] bidx_q;

    clock_gate u_alloc_gate (
      .clk         (clk),
      .enable      (alloc_here),
      .test_enable (test_se),
      .gated_clk   (alloc_clk)
    );

    always_ff @(posedge alloc_clk) begin
      line_q <= alloc_line;
      bidx_q <= alloc_bidx;
    end

    assign line[index] = line_q;
    assign bidx[index] = bidx_q;

    always_ff @(posedge clk) begin
      if (alloc_here) begin
        last[index] <= ENTRY_W'(index);
      end
      if (update_here) begin
        case (t_action)
          T_HEAD:       last[index] <= ENTRY_W'(index);
          T_JOIN:       link[index] <= t_link;
          T_WAIT_CHAIN: begin
            link[index]      <= t_link;
            wait_kind[index] <= W_CHAIN;
          end
          T_WAIT_SLOT: begin
            link[index]      <= ENTRY_W'(t_wait_slot);
            wait_kind[index] <= W_SLOT;
          end
          default: ;
        endcase
      end
      if (join_target) begin
        next[index] <= t_entry;
      end
      if (t_update && t_action == T_JOIN && t_link == ENTRY_W'(index)) begin
        last[index] <= t_entry;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  assert property (@(posedge clk) disable iff (rst) !(alloc_valid && !entry_free_valid));
  assert property (@(posedge clk) disable iff (rst) entry_free_valid == (|free_vector));
  assert property (@(posedge clk) disable iff (rst)
                   !(old_valid && state[old_entry[IDX_W-1:0]] != S_RMW));
  assert property (@(posedge clk) disable iff (rst)
                   !(issued_valid && state[issued_entry[IDX_W-1:0]] != S_ISSUED));
  assert property (@(posedge clk) disable iff (rst)
                   !(t_update && t_action == T_JOIN && !(state[t_link[IDX_W-1:0]] == S_RMW || state[t_link[IDX_W-1:0]] == S_READY)));

endmodule
