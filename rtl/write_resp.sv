// ----------------------------------------------------------------------------
// write_resp.sv : B order queue and AXI write response
// ----------------------------------------------------------------------------
module write_resp
  import orlop_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_se,

  input  logic                      bq_push,
  input  logic [ID_W-1:0]           bq_push_id,
  output logic [BQ_IDX_W-1:0]       bq_push_idx,
  output logic                      bq_full,

  input  logic [1:0]                done_valid,
  input  logic [1:0][BQ_IDX_W-1:0]  done_idx,
  input  resp_t [1:0]               done_resp,

  output logic                      axi_bvalid,
  input  logic                      axi_bready,
  output logic [ID_W-1:0]           axi_bid,
  output logic [1:0]                axi_bresp
);

  // ==========================================================================
  // Index decode
  // ==========================================================================
  // Three low bits and four high bits are decoded apart and joined with one
  // AND per entry. The enable is applied after the shift, so an index that is
  // not reset selects nothing while its valid is low.
  function automatic logic [BQ_DEPTH-1:0] decode(input logic [BQ_IDX_W-1:0] index,
                                                 input logic                enable);
    logic [7:0]  low;
    logic [15:0] high;
    low  = 8'(1) << index[2:0];
    high = (16'(1) << index[6:3]) & {16{enable}};
    for (int unsigned entry = 0; entry < BQ_DEPTH; entry++) begin
      decode[entry] = low[entry % 8] & high[entry / 8];
    end
  endfunction

  // ==========================================================================
  // Queue state
  // ==========================================================================
  logic [BQ_DEPTH-1:0][ID_W-1:0] id_q;
  resp_t [BQ_DEPTH-1:0]          resp_q;
  logic [BQ_DEPTH-1:0]           done_q;

  logic [BQ_DEPTH-1:0]           head_q;
  logic [BQ_IDX_W-1:0]           tail_q;
  logic [BQ_IDX_W:0]             count_q;
  logic [BQ_IDX_W:0]             count_next;
  logic                          full_q;

  logic                          bvalid_q;
  logic [ID_W-1:0]               bid_q;
  resp_t                         bresp_q;

  logic [BQ_DEPTH-1:0]           push_select;
  logic [1:0][BQ_DEPTH-1:0]      done_select;
  logic                          head_done;
  logic [ID_W-1:0]               head_id;
  resp_t                         head_resp;
  logic                          pop;

  // A push is written into its entry one cycle late, so the late push from
  // the AW path reaches only the pointers and the count.
  logic                pending_q;
  logic [BQ_IDX_W-1:0] pending_idx_q;
  logic [ID_W-1:0]     pending_id_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
    end
    else begin
      pending_q <= bq_push;
    end
  end

  always_ff @(posedge clk) begin
    pending_idx_q <= tail_q;
    pending_id_q  <= bq_push_id;
  end

  // Done marks are registered before the decode, because they come from the
  // tracker's entry scan. The B of a write leaves one cycle later.
  logic [1:0]               mark_valid_q;
  logic [1:0][BQ_IDX_W-1:0] mark_idx_q;
  resp_t [1:0]              mark_resp_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid_q <= '0;
    end
    else begin
      mark_valid_q <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    mark_idx_q  <= done_idx;
    mark_resp_q <= done_resp;
  end

  // A later port wins when both ports mark the same entry. Port 0 is dropped
  // then, so the two selects never overlap.
  logic port_overlap;

  assign port_overlap   = mark_valid_q[1] & (mark_idx_q[0] == mark_idx_q[1]);
  assign push_select    = decode(pending_idx_q, pending_q);
  assign done_select[0] = decode(mark_idx_q[0], mark_valid_q[0] & ~port_overlap);
  assign done_select[1] = decode(mark_idx_q[1], mark_valid_q[1]);

  // ==========================================================================
  // Head and pop
  // ==========================================================================
  // The head pointer is one-hot so that the entry select is a flat AND-OR.
  always_comb begin
    head_done = 1'b0;
    head_id   = '0;
    head_resp = RESP_OKAY;
    for (int unsigned index = 0; index < BQ_DEPTH; index++) begin
      head_done = head_done | (head_q[index] & done_q[index]);
      head_id   = head_id | ({ID_W{head_q[index]}} & id_q[index]);
      head_resp = resp_t'(head_resp | ({2{head_q[index]}} & resp_q[index]));
    end
  end

  // An entry pushed into an empty queue still shows the done flag of its
  // previous write until it is written, so it is not popped in that cycle.
  logic head_pending;

  assign head_pending = pending_q & (count_q == (BQ_IDX_W+1)'(1));
  assign pop          = head_done & (count_q != '0) & ~head_pending & (~bvalid_q | axi_bready);

  // ==========================================================================
  // Entries
  // ==========================================================================
  for (genvar index = 0; index < BQ_DEPTH; index++) begin : g_id
    logic            id_clk;
    logic [ID_W-1:0] stored_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push_select[index]),
      .test_enable (test_se),
      .gated_clk   (id_clk)
    );

    always_ff @(posedge id_clk) begin
      stored_q <= pending_id_q;
    end

    assign id_q[index] = stored_q;
  end

  // A push clears the done flag and the response, which is not read until the
  // entry is marked.
  for (genvar index = 0; index < BQ_DEPTH; index++) begin : g_done
    logic  done_clk;
    logic  stored_done_q;
    resp_t stored_resp_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push_select[index] | done_select[0][index] | done_select[1][index]),
      .test_enable (test_se),
      .gated_clk   (done_clk)
    );

    always_ff @(posedge done_clk) begin
      stored_done_q <= done_select[0][index] | done_select[1][index];
      stored_resp_q <= resp_t'(({2{done_select[0][index]}} & mark_resp_q[0])
                             | ({2{done_select[1][index]}} & mark_resp_q[1]));
    end

    assign done_q[index] = stored_done_q;
    assign resp_q[index] = stored_resp_q;
  end

  // ==========================================================================
  // Pointers and count
  // ==========================================================================
  always_comb begin
    count_next = count_q;
    if (bq_push && !pop) begin
      count_next = count_q + 1'b1;
    end
    else if (pop && !bq_push) begin
      count_next = count_q - 1'b1;
    end
  end

  logic head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (rst | pop),
    .test_enable (test_se),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      head_q <= BQ_DEPTH'(1);
    end
    else begin
      head_q <= {head_q[BQ_DEPTH-2:0], head_q[BQ_DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_q  <= '0;
      count_q <= '0;
      full_q  <= 1'b0;
    end
    else begin
      if (bq_push) begin
        tail_q <= tail_q + 1'b1;
      end
      count_q <= count_next;
      if (bq_push && !pop) begin
        full_q <= (count_q == (BQ_IDX_W+1)'(BQ_DEPTH - 1));
      end
      else if (pop && !bq_push) begin
        full_q <= 1'b0;
      end
    end
  end

  assign bq_push_idx = tail_q;
  assign bq_full     = full_q;

  // ==========================================================================
  // B output register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      bvalid_q <= 1'b0;
      bid_q    <= '0;
      bresp_q  <= RESP_OKAY;
    end
    else if (pop) begin
      bvalid_q <= 1'b1;
      bid_q    <= head_id;
      bresp_q  <= head_resp;
    end
    else if (axi_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  assign axi_bvalid = bvalid_q;
  assign axi_bid    = bid_q;
  assign axi_bresp  = bresp_q;

  // ==========================================================================
  // Checks
  // ==========================================================================
  assert property (@(posedge clk) rst || !bq_push || !full_q);

endmodule
