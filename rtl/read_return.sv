// ----------------------------------------------------------------------------
// read_return.sv : read return queue, decode, correction and steering
// ----------------------------------------------------------------------------
module read_return
  import orlop_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_se,

  input  logic                rrq_push,
  input  rrq_t                rrq_push_entry,
  output logic [7:0]          rrq_free,

  input  logic                sch_rd_valid,
  output logic                sch_rd_ready,
  input  logic [DATA_W-1:0]   sch_rd_data,
  input  logic [LINE_W-1:0]   sch_rd_addr,

  output logic                slot_query_valid,
  output logic [FILL_SLOTS-1:0] slot_query_slot,
  output logic [15:0]         slot_query_offset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FIELD_W-1:0]  slot_query_field,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                slot_release,
  output logic [SLOT_W-1:0]   slot_release_slot,

  output logic                fill_valid,
  output logic [SLOT_W-1:0]   fill_slot,
  output logic [DATA_W-1:0]   fill_data,
  output logic                fill_next,

  output logic                old_valid,
  output logic [ENTRY_W-1:0]  old_entry,
  output logic [DATA_W-1:0]   old_data,
  output logic                old_ue,
  output logic                old_poison,

  output logic                ret_valid,
  output logic [DATA_W-1:0]   ret_data,
  output resp_t               ret_resp,
  input  logic                staging_full,

  output logic                err_ce,
  output logic                err_ue,
  output logic [LINE_W-1:0]   err_line
);

  localparam int unsigned PTR_W   = 7;
  localparam int unsigned SLICES  = 8;
  localparam int unsigned SLICE_W = DATA_W / SLICES;

  // ==========================================================================
  // Stored entry
  // ==========================================================================
  // A return needs the check bits of its field, or the fill slot and offset,
  // or only the vote of a zero or poisoned field, whose check bits are never
  // used. The three share one payload, told apart by its two top bits.
  //
  //   special  slot   contents
  //   0        -      check bits
  //   1        0      low check bits, poison bit above them (zero field if clear)
  //   1        1      fill slot and offset in the low bits
  //
  // The zero form keeps the low check bits, which the slot outputs show while
  // they are not valid.
  localparam int unsigned LOCATION_W = SLOT_W + 4;
  localparam int unsigned PAYLOAD_W  = 2*CHECK_W + 1;
  localparam int unsigned SPECIAL    = PAYLOAD_W - 1;
  localparam int unsigned SLOT_FLAG  = PAYLOAD_W - 2;
  localparam int unsigned POISON_BIT = LOCATION_W;

  typedef struct packed {
    logic                 is_data;
    logic                 is_fill;
    logic [ENTRY_W-1:0]   entry;
    logic [PAYLOAD_W-1:0] payload;
  } stored_t;

  function automatic stored_t pack_entry(input rrq_t entry);
    logic zero;
    logic poison;
    zero               = field_zero(entry.field);
    poison             = field_poison(entry.field);
    pack_entry.is_data = (entry.kind == RET_DATA);
    pack_entry.is_fill = (entry.kind == RET_FILL);
    pack_entry.entry   = entry.entry;
    pack_entry.payload = {1'b0, entry.field[2*CHECK_W-1:0]};
    if (entry.from_slot || entry.kind == RET_FILL) begin
      pack_entry.payload                 = '0;
      pack_entry.payload[SPECIAL]        = 1'b1;
      pack_entry.payload[SLOT_FLAG]      = 1'b1;
      pack_entry.payload[LOCATION_W-1:0] = {entry.slot, entry.offset};
    end
    else if (zero || poison) begin
      pack_entry.payload                 = '0;
      pack_entry.payload[SPECIAL]        = 1'b1;
      pack_entry.payload[POISON_BIT]     = poison;
      pack_entry.payload[LOCATION_W-1:0] = entry.field[LOCATION_W-1:0];
    end
  endfunction

  // ==========================================================================
  // Read return queue
  // ==========================================================================
  // Entries are flops. The head pointer is one-hot so that the head entry and
  // the entry behind it are flat AND-OR selects.
  stored_t [RRQ_DEPTH-1:0] entry_q;
  stored_t                 push_packed;
  logic [RRQ_DEPTH-1:0]    head_q;
  logic [PTR_W-1:0]        tail_q;
  logic [7:0]              free_q;

  logic                    ready_q;
  logic                    accept;

  stored_t                 head_entry;
  logic                    head_is_data;
  logic                    second_is_data;
  logic                    next_is_data;
  logic                    queue_left;

  logic [RRQ_DEPTH-1:0]    push_select;
  logic [7:0]              tail_low;
  logic [15:0]             tail_high;

  assign accept      = sch_rd_valid & ready_q;
  assign push_packed = pack_entry(rrq_push_entry);

  // A push is written into its entry one cycle late, so the scheduler's
  // ready reaches only the pointers and the count. Meanwhile the pending push
  // is the newest entry, so it is the head or the entry behind it exactly
  // when the queue holds one or two entries.
  logic             pending_q;
  logic [PTR_W-1:0] pending_index_q;
  stored_t          pending_entry_q;
  logic             pending_head;
  logic             pending_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
    end
    else begin
      pending_q <= rrq_push;
    end
  end

  always_ff @(posedge clk) begin
    pending_index_q <= tail_q;
    pending_entry_q <= push_packed;
  end

  assign pending_head   = pending_q & (free_q == 8'(RRQ_DEPTH - 1));
  assign pending_second = pending_q & (free_q == 8'(RRQ_DEPTH - 2));
  assign tail_low       = 8'(1) << pending_index_q[2:0];
  assign tail_high      = {15'b0, pending_q} << pending_index_q[PTR_W-1:3];

  always_comb begin
    for (int unsigned index = 0; index < RRQ_DEPTH; index++) begin
      push_select[index] = tail_low[index % 8] & tail_high[index / 8];
    end
  end

  for (genvar index = 0; index < RRQ_DEPTH; index++) begin : g_entry
    logic    entry_clk;
    stored_t stored_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push_select[index]),
      .test_enable (test_se),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_q <= pending_entry_q;
    end

    assign entry_q[index] = stored_q;
  end

  always_comb begin
    head_entry     = '0;
    second_is_data = 1'b0;
    for (int unsigned index = 0; index < RRQ_DEPTH; index++) begin
      if (head_q[index]) begin
        head_entry = head_entry | entry_q[index];
      end
      second_is_data = second_is_data | (head_q[(index + RRQ_DEPTH - 1) % RRQ_DEPTH] & entry_q[index].is_data);
    end
    if (pending_head) begin
      head_entry = pending_entry_q;
    end
    if (pending_second) begin
      second_is_data = pending_entry_q.is_data;
    end
  end

  assign head_is_data = head_entry.is_data;

  // The push and the accept both arrive late from ports. They enable the
  // gates of the tail and the free count, whose next values come from the
  // registers alone, because synthesis folds a plain enable into the adder.
  logic [7:0]       free_up;
  logic [7:0]       free_down;
  logic [PTR_W-1:0] tail_up;
  logic             tail_clk;
  logic             free_clk;

  assign free_up   = free_q + 1'b1;
  assign free_down = free_q - 1'b1;
  assign tail_up   = tail_q + 1'b1;

  // Kind of the return after this edge. When the queue drains to the entry
  // pushed on this edge, its kind comes from the push itself.
  assign queue_left = accept ? (free_q < 8'(RRQ_DEPTH - 1)) : (free_q != 8'(RRQ_DEPTH));

  always_comb begin
    if (queue_left) begin
      next_is_data = accept ? second_is_data : head_is_data;
    end
    else begin
      next_is_data = rrq_push & (rrq_push_entry.kind == RET_DATA);
    end
  end

  logic head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (rst | accept),
    .test_enable (test_se),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      head_q <= RRQ_DEPTH'(1);
    end
    else begin
      head_q <= {head_q[RRQ_DEPTH-2:0], head_q[RRQ_DEPTH-1]};
    end
  end

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (rst | rrq_push),
    .test_enable (test_se),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (rst) begin
      tail_q <= '0;
    end
    else begin
      tail_q <= tail_up;
    end
  end

  // The count moves only when exactly one of push and accept is seen. The
  // direction is then selected by the accept, which arrives well ahead of
  // the push from the command port.
  clock_gate u_free_gate (
    .clk         (clk),
    .enable      (rst | (rrq_push ^ accept)),
    .test_enable (test_se),
    .gated_clk   (free_clk)
  );

  always_ff @(posedge free_clk) begin
    if (rst) begin
      free_q <= 8'(RRQ_DEPTH);
    end
    else if (accept) begin
      free_q <= free_up;
    end
    else begin
      free_q <= free_down;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end
    else begin
      ready_q <= ~(next_is_data & staging_full);
    end
  end

  assign rrq_free     = free_q;
  assign sch_rd_ready = ready_q;

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic              in_valid_q;
  stored_t           in_entry_q;
  logic [LINE_W-1:0] in_addr_q;
  logic [DATA_W-1:0] in_data_q;
  logic              in_clk;

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_se),
    .gated_clk   (in_clk)
  );

  // The slot and offset of the query are also held one-hot, because the
  // field select in check_cache is on the path back to the check stage.
  logic [FILL_SLOTS-1:0] query_slot_q;
  logic [15:0]           query_offset_q;

  always_ff @(posedge in_clk) begin
    in_entry_q     <= head_entry;
    in_addr_q      <= sch_rd_addr;
    query_slot_q   <= FILL_SLOTS'(1) << head_entry.payload[LOCATION_W-1:4];
    query_offset_q <= 16'(1) << head_entry.payload[3:0];
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_in_slice
    logic               slice_clk;
    logic [SLICE_W-1:0] data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (test_se),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      data_q <= sch_rd_data[slice*SLICE_W +: SLICE_W];
    end

    assign in_data_q[slice*SLICE_W +: SLICE_W] = data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end
    else begin
      in_valid_q <= accept;
    end
  end

  // ==========================================================================
  // Fill and slot ports
  // ==========================================================================
  logic in_fill;
  logic in_checked;

  logic              in_special;
  logic              in_from_slot;
  logic [SLOT_W-1:0] in_slot;

  assign in_fill      = in_valid_q & in_entry_q.is_fill;
  assign in_checked   = in_valid_q & ~in_entry_q.is_fill;
  assign in_special   = in_entry_q.payload[SPECIAL];
  assign in_from_slot = in_special & in_entry_q.payload[SLOT_FLAG];
  assign in_slot      = in_entry_q.payload[LOCATION_W-1:4];

  assign fill_valid = in_fill;
  assign fill_next  = accept & head_entry.is_fill;
  assign fill_slot  = in_slot;
  assign fill_data  = in_data_q;

  assign slot_query_valid  = in_checked & in_from_slot;
  assign slot_query_slot   = query_slot_q;
  assign slot_query_offset = query_offset_q;
  assign slot_release      = slot_query_valid;
  assign slot_release_slot = in_slot;

  // ==========================================================================
  // Check stage
  // ==========================================================================
  // The stored check bits and those of the data are registered apart and
  // joined in the decode stage, because the slot query reaches across the
  // core to the check cache and back. The zero and poison copies are voted
  // there too.
  logic [2*CHECK_W-1:0] stored_check;
  logic [5:0]           stored_flags;

  always_comb begin
    if (in_from_slot) begin
      stored_check = slot_query_field[2*CHECK_W-1:0];
      stored_flags = slot_query_field[2*CHECK_W +: 6];
    end
    else begin
      stored_check = in_entry_q.payload[2*CHECK_W-1:0];
      stored_flags = {{3{in_special & in_entry_q.payload[POISON_BIT]}},
                      {3{in_special & ~in_entry_q.payload[POISON_BIT]}}};
    end
  end

  logic                 check_valid_q;
  logic                 check_data_kind_q;
  logic [ENTRY_W-1:0]   check_entry_q;
  logic [2*CHECK_W-1:0] stored_check_q;
  logic [2*CHECK_W-1:0] data_check_q;
  logic [5:0]           flags_q;
  logic [LINE_W-1:0]    check_addr_q;
  logic [DATA_W-1:0]    check_data_q;
  logic                 check_clk;

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (in_checked),
    .test_enable (test_se),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_data_kind_q <= in_entry_q.is_data;
    check_entry_q     <= in_entry_q.entry;
    stored_check_q    <= stored_check;
    data_check_q      <= {hsiao_check(in_data_q[DATA_W-1:HALF_W]), hsiao_check(in_data_q[HALF_W-1:0])};
    flags_q           <= stored_flags;
    check_addr_q      <= in_addr_q;
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_check_slice
    logic               slice_clk;
    logic [SLICE_W-1:0] data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_checked),
      .test_enable (test_se),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      data_q <= in_data_q[slice*SLICE_W +: SLICE_W];
    end

    assign check_data_q[slice*SLICE_W +: SLICE_W] = data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid_q <= 1'b0;
    end
    else begin
      check_valid_q <= in_checked;
    end
  end

  // ==========================================================================
  // Decode and correction
  // ==========================================================================
  // A syndrome equal to a column flips that data bit, one of weight one marks
  // a check bit error, and any other non-zero syndrome is uncorrectable. A
  // line with an uncorrectable half is returned as read in both halves.
  logic [2*CHECK_W-1:0] syndrome;
  logic [1:0]           half_clean;
  logic [1:0]           half_check_bit;
  logic [1:0]           half_matched;
  logic [1:0]           half_ue;
  logic                 line_ue;
  logic                 line_ce;
  logic [DATA_W-1:0]    flip;
  logic                 correct;
  logic                 zero_fill;
  logic                 report;
  logic                 line_zero;
  logic                 line_poison;

  assign syndrome    = stored_check_q ^ data_check_q;
  assign line_zero   = field_zero({6'b0, flags_q, 20'b0});
  assign line_poison = field_poison({6'b0, flags_q, 20'b0});

  // A column is found from its weight. The weight-5 columns are the smallest
  // such patterns, so they end at the last column.
  always_comb begin
    for (int unsigned half = 0; half < 2; half++) begin
      logic [CHECK_W-1:0] half_syndrome;
      logic [3:0]         weight;
      half_syndrome = syndrome[half*CHECK_W +: CHECK_W];
      weight        = '0;
      for (int unsigned bit_index = 0; bit_index < CHECK_W; bit_index++) begin
        weight = weight + 4'(half_syndrome[bit_index]);
      end
      half_clean[half]     = (half_syndrome == '0);
      half_check_bit[half] = (weight == 4'd1);
      half_matched[half]   = (weight == 4'd3) | ((weight == 4'd5) & (half_syndrome <= HSIAO_COLUMNS[HALF_W-1]));
    end
  end

  assign half_ue = ~half_clean & ~half_check_bit & ~half_matched;
  assign line_ue = |half_ue;
  assign line_ce = ~line_ue & ~&half_clean;
  assign correct = ~line_zero & ~line_poison & ~line_ue;

  // Flip decode from two five-bit halves of the syndrome
  always_comb begin
    for (int unsigned half = 0; half < 2; half++) begin
      logic [CHECK_W-1:0] half_syndrome;
      logic [31:0]        low;
      logic [31:0]        high;
      half_syndrome = syndrome[half*CHECK_W +: CHECK_W];
      low           = {31'b0, correct} << half_syndrome[4:0];
      high          = 32'(1) << half_syndrome[9:5];
      for (int unsigned column = 0; column < HALF_W; column++) begin
        flip[half*HALF_W + column] = low[HSIAO_COLUMNS[column][4:0]] & high[HSIAO_COLUMNS[column][9:5]];
      end
    end
  end

  assign zero_fill = line_zero & ~line_poison;
  assign report    = check_valid_q & ~line_zero & ~line_poison;

  // ==========================================================================
  // Output register
  // ==========================================================================
  logic               ret_valid_q;
  logic               old_valid_q;
  resp_t              resp_q;
  logic [ENTRY_W-1:0] old_entry_q;
  logic               old_ue_q;
  logic               old_poison_q;
  logic               err_ce_q;
  logic               err_ue_q;
  logic [LINE_W-1:0]  err_line_q;
  logic [DATA_W-1:0]  out_data_q;
  logic               out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (check_valid_q),
    .test_enable (test_se),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (line_poison || (line_ue && !line_zero)) begin
      resp_q <= RESP_SLVERR;
    end
    else begin
      resp_q <= RESP_OKAY;
    end
    old_entry_q  <= check_entry_q;
    old_ue_q     <= line_ue & ~line_zero & ~line_poison;
    old_poison_q <= line_poison;
    err_line_q   <= check_addr_q;
  end

  // The output data is held inverted. The scan flops have only a QN output,
  // so the ports are then driven without an inverter on each bit.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_out_slice
    logic               slice_clk;
    logic [SLICE_W-1:0] data_n_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (check_valid_q),
      .test_enable (test_se),
      .gated_clk   (slice_clk)
    );

    // Poisoned and zero fields flip nothing
    always_ff @(posedge slice_clk) begin
      data_n_q <= ~(({SLICE_W{~zero_fill}} & check_data_q[slice*SLICE_W +: SLICE_W]) ^ flip[slice*SLICE_W +: SLICE_W]);
    end

    assign out_data_q[slice*SLICE_W +: SLICE_W] = ~data_n_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid_q <= 1'b0;
      old_valid_q <= 1'b0;
      err_ce_q    <= 1'b0;
      err_ue_q    <= 1'b0;
    end
    else begin
      ret_valid_q <= check_valid_q & check_data_kind_q;
      old_valid_q <= check_valid_q & ~check_data_kind_q;
      err_ce_q    <= report & line_ce;
      err_ue_q    <= report & line_ue;
    end
  end

  assign ret_valid  = ret_valid_q;
  assign ret_data   = out_data_q;
  assign ret_resp   = resp_q;
  assign old_valid  = old_valid_q;
  assign old_entry  = old_entry_q;
  assign old_data   = out_data_q;
  assign old_ue     = old_ue_q;
  assign old_poison = old_poison_q;
  assign err_ce     = err_ce_q;
  assign err_ue     = err_ue_q;
  assign err_line   = err_line_q;

  // ==========================================================================
  // Checks
  // ==========================================================================
  assert property (@(posedge clk) rst || !rrq_push || free_q != '0 || accept);
  assert property (@(posedge clk) rst || !accept || free_q != 8'(RRQ_DEPTH));
  assert property (@(posedge clk) rst || !rrq_push || rrq_push_entry.kind inside {RET_DATA, RET_RMW, RET_FILL});

endmodule
