// ----------------------------------------------------------------------------
// return_stage.sv : R order queue, return staging and AXI read data
// ----------------------------------------------------------------------------
module return_stage
  import orlop_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_se,

  input  logic              rq_push,
  input  rq_push_t          rq_push_entry,
  output logic [7:0]        rq_free,

  input  logic              ret_valid,
  input  logic [DATA_W-1:0] ret_data,
  input  resp_t             ret_resp,
  output logic              staging_full,

  input  logic [DATA_W-1:0] reg_line,

  output logic              axi_rvalid,
  input  logic              axi_rready,
  output logic [ID_W-1:0]   axi_rid,
  output logic [DATA_W-1:0] axi_rdata,
  output logic [1:0]        axi_rresp,
  output logic              axi_rlast
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int unsigned OQ_PTR_W        = 7;
  localparam int unsigned IMM_DEPTH       = 16;
  localparam int unsigned IMM_PTR_W       = 4;
  localparam int unsigned STAGE_DEPTH     = 64;
  localparam int unsigned STAGE_PTR_W     = 6;
  localparam int unsigned SLICES          = 8;
  localparam int unsigned SLICE_W         = DATA_W / SLICES;

  // Lines that the read return pipeline can still deliver after it sees
  // staging_full, so that staging never overflows.
  localparam int unsigned STAGING_RESERVE = 6;

  // ==========================================================================
  // Index decode
  // ==========================================================================
  // The low three bits and the rest are decoded apart and joined with one AND
  // per entry.
  function automatic logic [RQ_DEPTH-1:0] decode(input logic [OQ_PTR_W-1:0] index,
                                                 input logic                enable);
    logic [7:0]  low;
    logic [15:0] high;
    low  = 8'(1) << index[2:0];
    high = {15'b0, enable} << index[OQ_PTR_W-1:3];
    for (int unsigned entry = 0; entry < RQ_DEPTH; entry++) begin
      decode[entry] = low[entry % 8] & high[entry / 8];
    end
  endfunction

  // ==========================================================================
  // Shared state
  // ==========================================================================
  rq_push_t [RQ_DEPTH-1:0]  oq_entry_q;
  logic [RQ_DEPTH-1:0]      oq_valid_q;
  logic [RQ_DEPTH-1:0]      oq_ptr_q;
  logic [OQ_PTR_W-1:0]      oq_tail_q;
  logic [OQ_PTR_W:0]        oq_count_q;
  rq_push_t                 oq_head_q;
  logic                     oq_empty;
  logic                     oq_pop;
  logic                     oq_pop_q;
  logic [RQ_DEPTH-1:0]      oq_live;

  rq_push_t [IMM_DEPTH-1:0] imm_entry_q;
  logic [IMM_DEPTH-1:0]     imm_ptr_q;
  logic [IMM_DEPTH-1:0]     imm_valid_q;
  logic [IMM_PTR_W-1:0]     imm_tail_q;
  logic [IMM_PTR_W:0]       imm_count_q;
  rq_push_t                 imm_head_q;
  logic                     imm_empty;
  logic                     imm_pop;

  logic                     pend_valid_q;
  logic                     pend_to_oq_q;
  rq_push_t                 pend_entry_q;
  logic                     commit_oq;
  logic                     commit_imm;

  logic                     oq_held_q;
  logic                     oq_first;
  logic [LEN_W-1:0]         beat_q;
  logic                     skid_valid_q;
  logic                     out_free;

  // ==========================================================================
  // Push stage
  // ==========================================================================
  // A zero, error or register read may leave early only when no read of its
  // ID waits in the order queue, found by comparing every entry and the push
  // still held in the pending register. In the push cycle the result only
  // decides whether the read goes straight to the R output. The push joins a
  // queue from the pending register on the next edge.
  //
  // A bad burst always joins the order queue. Its beats go back to back, so
  // an early burst would hold R for up to 256 cycles ahead of older data.
  logic id_match;
  logic push_data;
  logic push_other;
  logic push_single;
  logic pend_imm;
  logic sel_direct;
  logic direct_load;

  always_comb begin
    id_match = pend_valid_q & pend_to_oq_q & (pend_entry_q.id == rq_push_entry.id);
    for (int unsigned index = 0; index < RQ_DEPTH; index++) begin
      id_match = id_match | (oq_live[index] & (oq_entry_q[index].id == rq_push_entry.id));
    end
  end

  assign push_data   = rq_push & (rq_push_entry.kind == RK_DATA);
  assign push_other  = rq_push & (rq_push_entry.kind != RK_DATA);
  assign push_single = (rq_push_entry.kind != RK_ERROR) | (rq_push_entry.len == '0);
  assign pend_imm    = pend_valid_q & ~pend_to_oq_q;
  assign sel_direct  = ~oq_first & imm_empty & ~pend_imm & push_other & push_single;
  assign direct_load = out_free & sel_direct & ~id_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid_q <= 1'b0;
      pend_to_oq_q <= 1'b0;
    end
    else begin
      pend_valid_q <= rq_push & ~direct_load;
      pend_to_oq_q <= push_data | id_match | ~push_single;
    end
  end

  always_ff @(posedge clk) begin
    if (rq_push) begin
      pend_entry_q <= rq_push_entry;
    end
  end

  assign commit_oq  = pend_valid_q & pend_to_oq_q;
  assign commit_imm = pend_valid_q & ~pend_to_oq_q;

  // ==========================================================================
  // Order queue
  // ==========================================================================
  // The head entry is also held in oq_head_q, so the beat logic starts from
  // a register. On a pop it takes the entry behind the head, or the commit
  // when the queue runs empty.
  rq_push_t oq_second;
  logic     oq_ptr_clk;

  logic [RQ_DEPTH-1:0] oq_write;

  assign oq_write = decode(oq_tail_q, commit_oq);

  for (genvar index = 0; index < RQ_DEPTH; index++) begin : g_oq_entry
    logic     entry_clk;
    rq_push_t stored_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (oq_write[index]),
      .test_enable (test_se),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_q <= pend_entry_q;
    end

    assign oq_entry_q[index] = stored_q;
  end

  // The valid bit of a popped entry is cleared one edge late, and the compare
  // masks that entry meanwhile. This keeps the pop, which depends on the R
  // beat logic, off the 128 valid bits.
  always_comb begin
    for (int unsigned index = 0; index < RQ_DEPTH; index++) begin
      oq_live[index] = oq_valid_q[index] & ~(oq_pop_q & oq_ptr_q[(index + 1) % RQ_DEPTH]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      oq_valid_q <= '0;
      oq_pop_q   <= 1'b0;
    end
    else begin
      oq_pop_q   <= oq_pop;
      oq_valid_q <= oq_live | oq_write;
    end
  end

  always_comb begin
    oq_second = '0;
    for (int unsigned index = 0; index < RQ_DEPTH; index++) begin
      if (oq_ptr_q[(index + RQ_DEPTH - 1) % RQ_DEPTH]) begin
        oq_second = oq_second | oq_entry_q[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (oq_pop && oq_count_q > (OQ_PTR_W+1)'(1)) begin
      oq_head_q <= oq_second;
    end
    else if (oq_pop || oq_empty) begin
      oq_head_q <= pend_entry_q;
    end
  end

  assign oq_empty = (oq_count_q == '0);

  // The gate opens while the queue holds an entry, and the pop, which comes
  // from the R beat logic, rotates the pointer at the flops
  clock_gate u_oq_ptr_gate (
    .clk         (clk),
    .enable      (rst | ~oq_empty),
    .test_enable (test_se),
    .gated_clk   (oq_ptr_clk)
  );

  always_ff @(posedge oq_ptr_clk) begin
    if (rst) begin
      oq_ptr_q <= RQ_DEPTH'(1);
    end
    else if (oq_pop) begin
      oq_ptr_q <= {oq_ptr_q[RQ_DEPTH-2:0], oq_ptr_q[RQ_DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      oq_tail_q  <= '0;
      oq_count_q <= '0;
    end
    else begin
      if (commit_oq) begin
        oq_tail_q <= oq_tail_q + 1'b1;
      end
      if (commit_oq && !oq_pop) begin
        oq_count_q <= oq_count_q + 1'b1;
      end
      else if (oq_pop && !commit_oq) begin
        oq_count_q <= oq_count_q - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Immediate FIFO
  // ==========================================================================
  rq_push_t             imm_second;
  logic [IMM_DEPTH-1:0] imm_write;

  assign imm_write = {{(IMM_DEPTH-1){1'b0}}, commit_imm} << imm_tail_q;

  for (genvar index = 0; index < IMM_DEPTH; index++) begin : g_imm_entry
    logic     entry_clk;
    rq_push_t stored_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (imm_write[index]),
      .test_enable (test_se),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_q <= pend_entry_q;
    end

    assign imm_entry_q[index] = stored_q;
  end

  always_comb begin
    imm_second = '0;
    for (int unsigned index = 0; index < IMM_DEPTH; index++) begin
      if (imm_ptr_q[(index + IMM_DEPTH - 1) % IMM_DEPTH]) begin
        imm_second = imm_second | imm_entry_q[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (imm_pop && imm_count_q > (IMM_PTR_W+1)'(1)) begin
      imm_head_q <= imm_second;
    end
    else if (imm_pop || imm_empty) begin
      imm_head_q <= pend_entry_q;
    end
  end

  // The empty flag is kept in its own register because the beat selection
  // starts from it.
  logic imm_empty_q;

  assign imm_empty = imm_empty_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      imm_ptr_q   <= IMM_DEPTH'(1);
      imm_tail_q  <= '0;
      imm_count_q <= '0;
      imm_empty_q <= 1'b1;
      imm_valid_q <= '0;
    end
    else begin
      imm_valid_q <= (imm_valid_q & ~({IMM_DEPTH{imm_pop}} & imm_ptr_q)) | imm_write;
      if (imm_pop) begin
        imm_ptr_q <= {imm_ptr_q[IMM_DEPTH-2:0], imm_ptr_q[IMM_DEPTH-1]};
      end
      if (commit_imm) begin
        imm_tail_q <= imm_tail_q + 1'b1;
      end
      if (commit_imm && !imm_pop) begin
        imm_count_q <= imm_count_q + 1'b1;
        imm_empty_q <= 1'b0;
      end
      else if (imm_pop && !commit_imm) begin
        imm_count_q <= imm_count_q - 1'b1;
        imm_empty_q <= (imm_count_q == (IMM_PTR_W+1)'(1));
      end
    end
  end

  // ==========================================================================
  // Order across the queues
  // ==========================================================================
  // An immediate beat is always older than an order queue entry of its ID,
  // because a later read of that ID finds the entry and joins the order
  // queue. The head therefore waits while the immediate FIFO holds its ID.
  // The flag is registered for the head after each edge and compared against
  // the FIFO before that edge's pop, so it may clear one cycle late.
  logic held_head;
  logic held_second;
  logic held_pend;

  always_comb begin
    held_head   = 1'b0;
    held_second = 1'b0;
    held_pend   = 1'b0;
    for (int unsigned index = 0; index < IMM_DEPTH; index++) begin
      held_head   = held_head   | (imm_valid_q[index] & (imm_entry_q[index].id == oq_head_q.id));
      held_second = held_second | (imm_valid_q[index] & (imm_entry_q[index].id == oq_second.id));
      held_pend   = held_pend   | (imm_valid_q[index] & (imm_entry_q[index].id == pend_entry_q.id));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      oq_held_q <= 1'b0;
    end
    else if (oq_pop) begin
      oq_held_q <= (oq_count_q > (OQ_PTR_W+1)'(1)) ? held_second : held_pend;
    end
    else if (oq_empty) begin
      oq_held_q <= held_pend;
    end
    else begin
      oq_held_q <= held_head;
    end
  end

  // ==========================================================================
  // Staging FIFO
  // ==========================================================================
  // Every returned line is written at the write pointer. A line that leaves
  // at once by the bypass advances both pointers. The register file output
  // holds the line at the read pointer while st_loaded_q is set.
  logic [STAGE_PTR_W:0]    st_wr_q;
  logic [STAGE_PTR_W:0]    st_rd_q;
  logic [STAGE_PTR_W:0]    st_count_q;
  logic [STAGE_PTR_W:0]    st_count_next;
  logic                    st_loaded_q;
  logic                    st_full_q;
  logic [STAGE_DEPTH-1:0]  st_resp_q;
  resp_t                   st_head_resp;
  logic                    st_ren;
  logic [STAGE_PTR_W-1:0]  st_raddr;
  logic [DATA_W-1:0]       st_rdata;
  logic                    st_consume;
  logic                    st_read_head;
  logic                    st_read_next;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_staging
    regfile_64x64 u_regfile (
      .clk   (clk),
      .ren   (st_ren),
      .raddr (st_raddr),
      .rdata (st_rdata[slice*SLICE_W +: SLICE_W]),
      .wen   (ret_valid),
      .waddr (st_wr_q[STAGE_PTR_W-1:0]),
      .wdata (ret_data[slice*SLICE_W +: SLICE_W]),
      .wmask ({SLICE_W{1'b1}})
    );
  end

  // Lines from the read return path are OKAY or SLVERR, so one bit of the
  // response is kept for each staged line.
  always_ff @(posedge clk) begin
    for (int unsigned index = 0; index < STAGE_DEPTH; index++) begin
      if (ret_valid && st_wr_q[STAGE_PTR_W-1:0] == STAGE_PTR_W'(index)) begin
        st_resp_q[index] <= ret_resp[1];
      end
    end
  end

  assign st_head_resp = resp_t'({st_resp_q[st_rd_q[STAGE_PTR_W-1:0]], 1'b0});

  // ==========================================================================
  // Beat selection
  // ==========================================================================
  // The order queue head comes first when it is ready and is not a data line
  // that could still bypass staging. A line that gives up its bypass cycle
  // is read from staging and still reaches R by the fifth edge, so only a
  // staged line is due. Then the immediate FIFO, a single-beat push that may
  // go straight out, and the order queue follow. A cycle with such a push is
  // given to the push even when the compare sends it to the order queue,
  // which keeps the compare out of the data select. A burst keeps the head
  // until its last beat, because the head is never a data line then.
  logic     oq_ok;
  logic     sel_imm;
  logic     sel_oq;
  rq_push_t source;
  logic     source_ready;
  logic     source_last;
  logic     line_ready;
  logic     use_stage;
  logic     use_bypass;
  logic     queue_load;
  logic     beat_offer;
  logic     beat_send;
  resp_t    beat_resp;

  assign out_free = ~skid_valid_q;
  assign oq_ok    = ~oq_empty & ~oq_held_q;
  assign oq_first = oq_ok & ((oq_head_q.kind != RK_DATA) | st_loaded_q);
  assign sel_imm  = ~oq_first & ~imm_empty;
  assign sel_oq   = oq_first | (imm_empty & ~(push_other & push_single & ~pend_imm));

  always_comb begin
    if (sel_imm) begin
      source = imm_head_q;
    end
    else if (sel_direct) begin
      source = rq_push_entry;
    end
    else begin
      source = oq_head_q;
    end
  end

  assign line_ready  = st_loaded_q | ((st_count_q == '0) & ret_valid);
  assign use_stage   = sel_oq & oq_ok & (oq_head_q.kind == RK_DATA) & st_loaded_q;
  assign use_bypass  = sel_oq & oq_ok & (oq_head_q.kind == RK_DATA) & ~st_loaded_q & (st_count_q == '0) & ret_valid;
  assign source_last = (source.kind != RK_ERROR) | (beat_q == source.len);

  always_comb begin
    source_ready = 1'b0;
    if (sel_imm) begin
      source_ready = 1'b1;
    end
    else if (sel_oq) begin
      source_ready = oq_ok & ((oq_head_q.kind != RK_DATA) | line_ready);
    end
  end

  // The data registers load on any offered beat, whether or not the compare
  // lets a direct push through, to keep the compare off the clock gates.
  assign queue_load = out_free & source_ready;
  assign beat_offer = queue_load | (out_free & sel_direct);
  assign beat_send  = queue_load | direct_load;

  // Any beat that may be offered, from registers. The R output gates open on
  // it, since a gate enable is checked about 100 ps ahead of the flops, and
  // the offer and the late axi_rready select at the flops.
  logic offer_open;

  assign offer_open = out_free & (~oq_empty | ~imm_empty_q | rq_push);

  always_comb begin
    if (!sel_oq || oq_head_q.kind != RK_DATA) begin
      beat_resp = source.resp;
    end
    else if (st_loaded_q) begin
      beat_resp = st_head_resp;
    end
    else begin
      beat_resp = ret_resp;
    end
  end

  assign imm_pop = queue_load & sel_imm & source_last;
  assign oq_pop  = queue_load & sel_oq & source_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q <= '0;
    end
    else if (queue_load) begin
      if (source_last) begin
        beat_q <= '0;
      end
      else begin
        beat_q <= beat_q + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Staging pointers and reads
  // ==========================================================================
  // The head line is read as soon as the output is empty, and the line behind
  // it on the edge where the head leaves.
  assign st_consume   = out_free & (use_stage | use_bypass);
  assign st_read_head = ~st_loaded_q & (st_count_q != '0);
  assign st_read_next = out_free & use_stage & (st_count_q > (STAGE_PTR_W+1)'(1));
  assign st_ren       = st_read_head | st_read_next;
  assign st_raddr     = st_loaded_q ? st_rd_q[STAGE_PTR_W-1:0] + 1'b1 : st_rd_q[STAGE_PTR_W-1:0];

  always_comb begin
    st_count_next = st_count_q;
    if (ret_valid && !st_consume) begin
      st_count_next = st_count_q + 1'b1;
    end
    else if (st_consume && !ret_valid) begin
      st_count_next = st_count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st_wr_q     <= '0;
      st_rd_q     <= '0;
      st_count_q  <= '0;
      st_loaded_q <= 1'b0;
      st_full_q   <= 1'b0;
    end
    else begin
      if (ret_valid) begin
        st_wr_q <= st_wr_q + 1'b1;
      end
      if (st_consume) begin
        st_rd_q <= st_rd_q + 1'b1;
      end
      st_count_q <= st_count_next;
      if (st_ren) begin
        st_loaded_q <= 1'b1;
      end
      else if (out_free && use_stage) begin
        st_loaded_q <= 1'b0;
      end
      st_full_q <= (st_count_next > (STAGE_PTR_W+1)'(STAGE_DEPTH - STAGING_RESERVE));
    end
  end

  assign staging_full = st_full_q;

  // ==========================================================================
  // R output register and skid
  // ==========================================================================
  // A beat that meets a stalled R channel waits in the skid register, so the
  // beat logic above sees a registered ready and never the R handshake.
  logic              r_valid_q;
  logic [ID_W-1:0]   r_id_q;
  resp_t             r_resp_q;
  logic              r_last_q;
  logic [ID_W-1:0]   skid_id_q;
  resp_t             skid_resp_q;
  logic              skid_last_q;
  logic              r_take;
  logic [DATA_W-1:0] beat_data;

  assign r_take = ~r_valid_q | axi_rready;

  // Register file data passes one AND-OR level here and one more below. A
  // beat is only offered while the skid register is empty, so the beat data
  // is cleared while it is full and the output select needs no mux. The
  // queue sources are selected as if no push went straight out, and the late
  // push from the lookup selects between them and its own data last.
  logic     queue_oq;
  rq_push_t queue_source;
  logic     beat_stage;
  logic     beat_bypass;
  logic     beat_reg;
  logic     direct_reg;

  logic [DATA_W-1:0] queue_data;

  assign queue_oq     = oq_first | imm_empty;
  assign queue_source = sel_imm ? imm_head_q : oq_head_q;
  assign beat_stage   = out_free & queue_oq & oq_ok & (oq_head_q.kind == RK_DATA) & st_loaded_q;
  assign beat_bypass  = out_free & queue_oq & oq_ok & (oq_head_q.kind == RK_DATA) & ~st_loaded_q
                      & (st_count_q == '0) & ret_valid;
  assign beat_reg     = out_free & (queue_source.kind == RK_REG);
  assign direct_reg   = out_free & (rq_push_entry.kind == RK_REG);
  assign queue_data   = ({DATA_W{beat_stage}}  & st_rdata)
                      | ({DATA_W{beat_bypass}} & ret_data)
                      | ({DATA_W{beat_reg}}    & reg_line);
  assign beat_data    = sel_direct ? ({DATA_W{direct_reg}} & reg_line) : queue_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid_q    <= 1'b0;
      r_id_q       <= '0;
      r_resp_q     <= RESP_OKAY;
      r_last_q     <= 1'b0;
      skid_valid_q <= 1'b0;
    end
    else begin
      if (r_take) begin
        r_valid_q <= skid_valid_q | beat_send;
        if (skid_valid_q) begin
          r_id_q   <= skid_id_q;
          r_resp_q <= skid_resp_q;
          r_last_q <= skid_last_q;
        end
        else if (beat_offer) begin
          r_id_q   <= source.id;
          r_resp_q <= beat_resp;
          r_last_q <= source_last;
        end
      end
      if (skid_valid_q) begin
        skid_valid_q <= ~r_take;
      end
      else begin
        skid_valid_q <= beat_send & ~r_take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_offer) begin
      skid_id_q   <= source.id;
      skid_resp_q <= beat_resp;
      skid_last_q <= source_last;
    end
  end

  // The output data is held inverted. The scan flops have only a QN output,
  // so the port is then driven without an inverter on each bit.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_r_slice
    logic               skid_clk;
    logic               out_clk;
    logic [SLICE_W-1:0] skid_data_q;
    logic [SLICE_W-1:0] out_data_n_q;

    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (beat_offer),
      .test_enable (test_se),
      .gated_clk   (skid_clk)
    );

    clock_gate u_out_gate (
      .clk         (clk),
      .enable      (skid_valid_q | offer_open),
      .test_enable (test_se),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data_q <= beat_data[slice*SLICE_W +: SLICE_W];
    end

    always_ff @(posedge out_clk) begin
      if (r_take & (skid_valid_q | beat_offer)) begin
        out_data_n_q <= ~(({SLICE_W{skid_valid_q}} & skid_data_q) | beat_data[slice*SLICE_W +: SLICE_W]);
      end
    end

    assign axi_rdata[slice*SLICE_W +: SLICE_W] = ~out_data_n_q;
  end

  assign axi_rvalid = r_valid_q;
  assign axi_rid    = r_id_q;
  assign axi_rresp  = r_resp_q;
  assign axi_rlast  = r_last_q;

  // ==========================================================================
  // Free entries
  // ==========================================================================
  // A push of a zero, error or register read holds a slot in both queues
  // until the next edge, when the queue that it did not join gets its slot
  // back. Pops are credited one cycle late. Both keep the compare and the
  // handshakes off this path, and the count is never too high.
  logic [1:0] oq_back_q;
  logic [1:0] imm_back_q;
  logic [7:0] oq_free_q;
  logic [7:0] imm_free_q;
  logic [7:0] oq_free_next;
  logic [7:0] imm_free_next;
  logic [7:0] free_q;

  assign oq_free_next  = oq_free_q - {7'b0, rq_push} + {6'b0, oq_back_q};
  assign imm_free_next = imm_free_q - {7'b0, push_other} + {6'b0, imm_back_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      oq_back_q  <= '0;
      imm_back_q <= '0;
      oq_free_q  <= 8'(RQ_DEPTH);
      imm_free_q <= 8'(IMM_DEPTH);
      free_q     <= 8'(IMM_DEPTH);
    end
    else begin
      oq_back_q  <= {1'b0, oq_pop} + {1'b0, push_other & push_single & ~id_match};
      imm_back_q <= {1'b0, imm_pop} + {1'b0, push_other & (id_match | ~push_single | direct_load)};
      oq_free_q  <= oq_free_next;
      imm_free_q <= imm_free_next;
      free_q     <= (oq_free_next < imm_free_next) ? oq_free_next : imm_free_next;
    end
  end

  assign rq_free = free_q;

  // ==========================================================================
  // Checks
  // ==========================================================================
  logic [RQ_DEPTH-1:0] oq_same_id;

  always_comb begin
    for (int unsigned index = 0; index < RQ_DEPTH; index++) begin
      oq_same_id[index] = oq_live[index] & (oq_entry_q[index].id == pend_entry_q.id);
    end
  end

  assert property (@(posedge clk) rst || !commit_oq || oq_count_q != (OQ_PTR_W+1)'(RQ_DEPTH) || oq_pop);
  assert property (@(posedge clk) rst || !commit_imm || imm_count_q != (IMM_PTR_W+1)'(IMM_DEPTH) || imm_pop);
  assert property (@(posedge clk) rst || !ret_valid || st_count_q != (STAGE_PTR_W+1)'(STAGE_DEPTH) || st_consume);
  assert property (@(posedge clk) rst || !ret_valid || ret_resp == RESP_OKAY || ret_resp == RESP_SLVERR);
  assert property (@(posedge clk) rst || !commit_imm || pend_entry_q.kind != RK_ERROR || pend_entry_q.len == '0);
  assert property (@(posedge clk) rst || !commit_imm || oq_same_id == '0);

endmodule
