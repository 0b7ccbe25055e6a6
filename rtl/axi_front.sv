// ----------------------------------------------------------------------------
// axi_front.sv : AXI request buffers, pairing and address checks
// ----------------------------------------------------------------------------
module axi_front
  import orlop_pkg::*;
#(
  parameter logic [39:0] CONFIG_BASE = 40'hFF_FFFF_F000
)
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_se,

  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [ID_W-1:0]     axi_awid,
  input  logic [39:0]         axi_awaddr,
  input  logic [LEN_W-1:0]    axi_awlen,
  input  logic [2:0]          axi_awsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]          axi_awburst,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                axi_wvalid,
  output logic                axi_wready,
  input  logic [DATA_W-1:0]   axi_wdata,
  input  logic [STRB_W-1:0]   axi_wstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                axi_wlast,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                axi_arvalid,
  output logic                axi_arready,
  input  logic [ID_W-1:0]     axi_arid,
  input  logic [39:0]         axi_araddr,
  input  logic [LEN_W-1:0]    axi_arlen,
  input  logic [2:0]          axi_arsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]          axi_arburst,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [LINE_W-1:0]   carve_base,
  input  logic [LINE_W-1:0]   carve_limit,
  input  logic [LINE_W-1:0]   protected_top,

  output logic                wreq_valid,
  output logic                wreq_next,
  input  logic                wreq_ready,
  output wreq_t               wreq,

  output logic                rreq_valid,
  input  logic                rreq_ready,
  output rreq_t               rreq,
  output logic                rreq_next,
  input  logic                read_retry,

  output logic                bq_push,
  output logic [ID_W-1:0]     bq_push_id,
  input  logic [BQ_IDX_W-1:0] bq_push_idx,
  input  logic                bq_full
);

  // ==========================================================================
  // Types and sizes
  // ==========================================================================
  // The byte offset and size are only checked, so they are kept as one bit.
  typedef struct packed {
    logic [ID_W-1:0]   id;
    logic [LINE_W-1:0] line;
    logic [LEN_W-1:0]  len;
    logic              aligned;
  } address_beat_t;

  typedef struct packed {
    req_kind_t kind;
    resp_t     resp;
  } verdict_t;

  localparam int unsigned W_SLICES  = 8;
  localparam int unsigned W_SLICE_W = DATA_W / W_SLICES;
  localparam int unsigned S_SLICE_W = STRB_W / W_SLICES;

  // ==========================================================================
  // Request checks
  // ==========================================================================
  // Carry out of a + ~b + 1, that is a >= b, as a parallel prefix
  function automatic logic not_below(input logic [LINE_W-1:0] a, input logic [LINE_W-1:0] b);
    logic [LINE_W-1:0] generate_bits;
    logic [LINE_W-1:0] propagate_bits;
    generate_bits     = a & ~b;
    propagate_bits    = a ^ ~b;
    generate_bits[0]  = generate_bits[0] | propagate_bits[0];
    for (int unsigned span = 1; span < LINE_W; span = span * 2) begin
      for (int index = LINE_W - 1; index >= int'(span); index--) begin
        generate_bits[index]  = generate_bits[index] | (propagate_bits[index] & generate_bits[index - span]);
        propagate_bits[index] = propagate_bits[index] & propagate_bits[index - span];
      end
    end
    return generate_bits[LINE_W-1];
  endfunction

  // Window first, then shape, then the protected range. A protected top of
  // all ones stands for 2^34, so nothing lies above it.
  function automatic verdict_t check_request(input logic [LINE_W-1:0] line,
                                             input logic [LEN_W-1:0]  len,
                                             input logic              aligned,
                                             input logic [LINE_W-1:0] base,
                                             input logic [LINE_W-1:0] limit,
                                             input logic [LINE_W-1:0] top);
    logic              window;
    logic              shape_ok;
    logic              in_carve;
    logic              above_top;
    window    = (line[LINE_W-1:6] == CONFIG_BASE[39:12]);
    shape_ok  = (len == '0) && aligned;
    in_carve  = not_below(line, base) && !not_below(line, limit);
    above_top = not_below(line, top) && !(&top);
    if (window) begin
      check_request = shape_ok ? {REQ_CONFIG, RESP_OKAY} : {REQ_ERROR, RESP_SLVERR};
    end
    else if (!shape_ok) begin
      check_request = {REQ_ERROR, RESP_SLVERR};
    end
    else if (in_carve || above_top) begin
      check_request = {REQ_ERROR, RESP_DECERR};
    end
    else begin
      check_request = {REQ_DATA, RESP_OKAY};
    end
  endfunction

  // ==========================================================================
  // AW skid buffer
  // ==========================================================================
  address_beat_t aw_in;
  address_beat_t aw_skid_q;
  address_beat_t aw_main_q;
  logic          aw_ready_q;
  logic          aw_skid_valid_q;
  logic          aw_skid_valid_next;
  logic          aw_main_valid_q;
  logic          aw_accept;
  logic          aw_main_load;
  logic          aw_main_pop;
  logic          aw_skid_clk;
  logic          aw_main_clk;

  assign aw_in.id      = axi_awid;
  assign aw_in.line    = axi_awaddr[39:6];
  assign aw_in.len     = axi_awlen;
  assign aw_in.aligned = (axi_awsize == 3'd6) && (axi_awaddr[5:0] == 6'd0);
  assign aw_accept     = axi_awvalid & aw_ready_q;
  assign aw_main_load  = ~aw_main_valid_q | aw_main_pop;

  always_comb begin
    if (aw_skid_valid_q) begin
      aw_skid_valid_next = ~aw_main_load;
    end
    else begin
      aw_skid_valid_next = aw_accept & ~aw_main_load;
    end
  end

  clock_gate u_aw_skid_gate (
    .clk         (clk),
    .enable      (aw_accept),
    .test_enable (test_se),
    .gated_clk   (aw_skid_clk)
  );

  clock_gate u_aw_main_gate (
    .clk         (clk),
    .enable      (aw_main_load & (aw_skid_valid_q | aw_accept)),
    .test_enable (test_se),
    .gated_clk   (aw_main_clk)
  );

  always_ff @(posedge aw_skid_clk) begin
    aw_skid_q <= aw_in;
  end

  // Ready is the complement of the skid valid once out of reset, held in a
  // flop of its own. Selecting the input with ready and the skid register
  // with its valid maps to one AND-OR cell a bit, where a mux takes two.
  always_ff @(posedge aw_main_clk) begin
    aw_main_q <= (aw_skid_valid_q ? aw_skid_q : '0) | (aw_ready_q ? aw_in : '0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_ready_q      <= 1'b0;
      aw_skid_valid_q <= 1'b0;
      aw_main_valid_q <= 1'b0;
    end
    else begin
      aw_ready_q      <= ~aw_skid_valid_next;
      aw_skid_valid_q <= aw_skid_valid_next;
      if (aw_main_load) begin
        aw_main_valid_q <= aw_skid_valid_q | aw_accept;
      end
    end
  end

  assign axi_awready = aw_ready_q;

  // ==========================================================================
  // AW check stage and B queue push
  // ==========================================================================
  // The B queue slot is taken as the address leaves the skid buffer, which
  // keeps B responses in AW acceptance order. The stage holds a second
  // address, so that the address leaves the main register whenever that
  // spare is empty. The pop and the B queue push then never wait for the
  // late wreq_ready, at the cost of one idle cycle after a stall.
  typedef struct packed {
    req_kind_t           kind;
    resp_t               resp;
    logic [ID_W-1:0]     id;
    logic [LINE_W-1:0]   line;
    logic [BQ_IDX_W-1:0] bidx;
    logic [LEN_W-1:0]    len;
  } write_address_t;

  write_address_t aw_new;
  write_address_t aw_check_q;
  write_address_t aw_spare_q;
  verdict_t       aw_verdict;
  logic           aw_check_valid_q;
  logic           aw_spare_valid_q;
  logic           aw_check_load;
  logic           aw_check_pop;
  logic           aw_check_enable;
  logic           aw_spare_load;
  logic           aw_check_open;
  logic           aw_spare_open;
  logic           aw_check_clk;
  logic           aw_spare_clk;

  assign aw_verdict    = check_request(aw_main_q.line, aw_main_q.len, aw_main_q.aligned,
                                         carve_base, carve_limit, protected_top);
  assign aw_main_pop   = aw_main_valid_q & ~aw_spare_valid_q & ~bq_full;
  assign aw_check_load = ~aw_check_valid_q | aw_check_pop;
  assign aw_spare_load = aw_main_pop & ~aw_check_load;

  assign bq_push    = aw_main_pop;
  assign bq_push_id = aw_main_q.id;

  assign aw_new.kind = aw_verdict.kind;
  assign aw_new.resp = aw_verdict.resp;
  assign aw_new.id   = aw_main_q.id;
  assign aw_new.line = aw_main_q.line;
  assign aw_new.bidx = bq_push_idx;
  assign aw_new.len  = aw_main_q.len;

  assign aw_check_enable = aw_check_load & (aw_spare_valid_q | aw_main_pop);

  // The gates open on any address that may move, and the late wreq_ready
  // decides at the flops whether it does. A gate enable is checked about
  // 100 ps ahead of its flops, so the ready is kept off the enables.
  assign aw_check_open = aw_spare_valid_q | aw_main_pop;
  assign aw_spare_open = aw_main_pop & aw_check_valid_q;

  clock_gate u_aw_check_gate (
    .clk         (clk),
    .enable      (aw_check_open),
    .test_enable (test_se),
    .gated_clk   (aw_check_clk)
  );

  clock_gate u_aw_spare_gate (
    .clk         (clk),
    .enable      (aw_spare_open),
    .test_enable (test_se),
    .gated_clk   (aw_spare_clk)
  );

  always_ff @(posedge aw_check_clk) begin
    if (aw_check_load) begin
      aw_check_q <= aw_spare_valid_q ? aw_spare_q : aw_new;
    end
  end

  always_ff @(posedge aw_spare_clk) begin
    if (!aw_check_pop) begin
      aw_spare_q <= aw_new;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_check_valid_q <= 1'b0;
      aw_spare_valid_q <= 1'b0;
    end
    else begin
      if (aw_check_load) begin
        aw_check_valid_q <= aw_spare_valid_q | aw_main_pop;
      end
      if (aw_spare_valid_q) begin
        aw_spare_valid_q <= ~aw_check_load;
      end
      else begin
        aw_spare_valid_q <= aw_spare_load;
      end
    end
  end

  // A write address that enters the empty check register in the next cycle
  // with its data already taken is announced to the check cache, as on AR.
  // So is one that follows a write in its first L1 cycle.
  logic aw_check_fresh_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_check_fresh_q <= 1'b0;
    end
    else begin
      aw_check_fresh_q <= aw_check_load & aw_main_pop;
    end
  end

  // ==========================================================================
  // W skid buffer
  // ==========================================================================
  logic w_ready_q;
  logic w_input_select_q;
  logic w_skid_valid_q;
  logic w_skid_valid_next;
  logic w_main_valid_q;
  logic w_accept;
  logic w_main_load;
  logic w_main_pop;
  logic w_main_enable;

  logic [DATA_W-1:0] w_main_data_q;
  logic [STRB_W-1:0] w_main_strb_q;
  logic              w_skid_strobed_q;
  logic              w_main_strobed_q;

  assign w_accept      = axi_wvalid & w_ready_q;
  assign w_main_load   = ~w_main_valid_q | w_main_pop;
  assign w_main_enable = w_main_load & (w_skid_valid_q | w_accept);

  always_comb begin
    if (w_skid_valid_q) begin
      w_skid_valid_next = ~w_main_load;
    end
    else begin
      w_skid_valid_next = w_accept & ~w_main_load;
    end
  end

  // Slices of eight data bytes and their strobes, each under its own gate. The
  // input is selected as on AW, but by a flop of its own that holds the
  // complement of the skid valid, which keeps the 576 selects off the ready
  // port. The main register holds the line inverted, so the QN output of the
  // scan flops drives wreq without inverters.
  for (genvar slice = 0; slice < W_SLICES; slice++) begin : g_w_slice
    logic                 skid_clk;
    logic                 main_clk;
    logic [W_SLICE_W-1:0] skid_data_q;
    logic [S_SLICE_W-1:0] skid_strb_q;
    logic [W_SLICE_W-1:0] main_data_n_q;
    logic [S_SLICE_W-1:0] main_strb_n_q;

    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (w_accept),
      .test_enable (test_se),
      .gated_clk   (skid_clk)
    );

    clock_gate u_main_gate (
      .clk         (clk),
      .enable      (w_main_enable),
      .test_enable (test_se),
      .gated_clk   (main_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data_q <= axi_wdata[slice*W_SLICE_W +: W_SLICE_W];
      skid_strb_q <= axi_wstrb[slice*S_SLICE_W +: S_SLICE_W];
    end

    always_ff @(posedge main_clk) begin
      main_data_n_q <= ~(({W_SLICE_W{w_skid_valid_q}} & skid_data_q)
                       | ({W_SLICE_W{w_input_select_q}} & axi_wdata[slice*W_SLICE_W +: W_SLICE_W]));
      main_strb_n_q <= ~(({S_SLICE_W{w_skid_valid_q}} & skid_strb_q)
                       | ({S_SLICE_W{w_input_select_q}} & axi_wstrb[slice*S_SLICE_W +: S_SLICE_W]));
    end

    assign w_main_data_q[slice*W_SLICE_W +: W_SLICE_W] = ~main_data_n_q;
    assign w_main_strb_q[slice*S_SLICE_W +: S_SLICE_W] = ~main_strb_n_q;
  end

  // The OR of the 64 strobes is taken at the input and kept beside the
  // strobes in both registers, so that the L1 grant reads it from a flop.
  always_ff @(posedge clk) begin
    if (w_accept) begin
      w_skid_strobed_q <= |axi_wstrb;
    end
    if (w_main_enable) begin
      w_main_strobed_q <= (w_skid_valid_q & w_skid_strobed_q) | (w_input_select_q & (|axi_wstrb));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_ready_q        <= 1'b0;
      w_input_select_q <= 1'b1;
      w_skid_valid_q   <= 1'b0;
      w_main_valid_q   <= 1'b0;
    end
    else begin
      w_ready_q        <= ~w_skid_valid_next;
      w_input_select_q <= ~w_skid_valid_next;
      w_skid_valid_q   <= w_skid_valid_next;
      if (w_main_load) begin
        w_main_valid_q   <= w_skid_valid_q | w_accept;
      end
    end
  end

  assign axi_wready = w_ready_q;

  // ==========================================================================
  // AW and W pairing
  // ==========================================================================
  // Good requests have one beat. A bad burst drops its beats until the last,
  // which goes out with the error request.
  logic [LEN_W-1:0] beat_q;
  logic             last_beat_q;
  logic             beat_drop;
  logic             wreq_fire;

  assign wreq_valid   = aw_check_valid_q & w_main_valid_q & last_beat_q;
  assign wreq_next    = (aw_spare_valid_q | aw_main_pop)
                      & (aw_check_valid_q ? aw_check_fresh_q & w_skid_valid_q : w_main_valid_q | w_skid_valid_q);
  assign beat_drop    = aw_check_valid_q & w_main_valid_q & ~last_beat_q;
  assign wreq_fire    = wreq_valid & wreq_ready;
  assign w_main_pop   = beat_drop | wreq_fire;
  assign aw_check_pop = wreq_fire;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q <= '0;
    end
    else if (wreq_fire) begin
      beat_q <= '0;
    end
    else if (beat_drop) begin
      beat_q <= beat_q + 1'b1;
    end
  end

  // Last beat flag, compared a cycle ahead because wreq_valid feeds the L1
  // grant. A new address always meets beat 0, since the count clears on the
  // pop that lets it in and stays clear while the check register is empty.
  logic next_single;

  assign next_single = aw_spare_valid_q ? (aw_spare_q.len == '0) : (aw_main_q.len == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      last_beat_q <= 1'b0;
    end
    else if (aw_check_enable) begin
      last_beat_q <= next_single;
    end
    else if (beat_drop) begin
      last_beat_q <= (beat_q + 1'b1 == aw_check_q.len);
    end
  end

  assign wreq.kind    = aw_check_q.kind;
  assign wreq.resp    = aw_check_q.resp;
  assign wreq.id      = aw_check_q.id;
  assign wreq.line    = aw_check_q.line;
  assign wreq.bidx    = aw_check_q.bidx;
  assign wreq.strb    = w_main_strb_q;
  assign wreq.strobed = w_main_strobed_q;
  assign wreq.data    = w_main_data_q;

  // ==========================================================================
  // AR skid buffer
  // ==========================================================================
  address_beat_t ar_in;
  address_beat_t ar_skid_q;
  address_beat_t ar_main_q;
  logic          ar_ready_q;
  logic          ar_skid_valid_q;
  logic          ar_skid_valid_next;
  logic          ar_main_valid_q;
  logic          ar_accept;
  logic          ar_main_load;
  logic          ar_main_pop;
  logic          ar_skid_clk;
  logic          ar_main_clk;

  assign ar_in.id      = axi_arid;
  assign ar_in.line    = axi_araddr[39:6];
  assign ar_in.len     = axi_arlen;
  assign ar_in.aligned = (axi_arsize == 3'd6) && (axi_araddr[5:0] == 6'd0);
  assign ar_accept     = axi_arvalid & ar_ready_q;
  assign ar_main_load  = ~ar_main_valid_q | ar_main_pop;

  always_comb begin
    if (ar_skid_valid_q) begin
      ar_skid_valid_next = ~ar_main_load;
    end
    else begin
      ar_skid_valid_next = ar_accept & ~ar_main_load;
    end
  end

  clock_gate u_ar_skid_gate (
    .clk         (clk),
    .enable      (ar_accept),
    .test_enable (test_se),
    .gated_clk   (ar_skid_clk)
  );

  clock_gate u_ar_main_gate (
    .clk         (clk),
    .enable      (ar_main_load & (ar_skid_valid_q | ar_accept)),
    .test_enable (test_se),
    .gated_clk   (ar_main_clk)
  );

  always_ff @(posedge ar_skid_clk) begin
    ar_skid_q <= ar_in;
  end

  // Main register sources selected as on AW
  always_ff @(posedge ar_main_clk) begin
    ar_main_q <= (ar_skid_valid_q ? ar_skid_q : '0) | (ar_ready_q ? ar_in : '0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_ready_q      <= 1'b0;
      ar_skid_valid_q <= 1'b0;
      ar_main_valid_q <= 1'b0;
    end
    else begin
      ar_ready_q      <= ~ar_skid_valid_next;
      ar_skid_valid_q <= ar_skid_valid_next;
      if (ar_main_load) begin
        ar_main_valid_q <= ar_skid_valid_q | ar_accept;
      end
    end
  end

  assign axi_arready = ar_ready_q;

  // ==========================================================================
  // AR check stage
  // ==========================================================================
  // A spare address as on AW keeps the late rreq_ready off the main
  // register, the skid buffer and the AR ready.
  rreq_t    ar_new;
  rreq_t    ar_check_q;
  rreq_t    ar_spare_q;
  verdict_t ar_verdict;
  logic     ar_check_valid_q;
  logic     ar_check_fresh_q;
  logic     ar_spare_valid_q;
  logic     ar_check_load;
  logic     ar_spare_load;
  logic     ar_check_open;
  logic     ar_spare_open;
  logic     ar_check_clk;
  logic     ar_spare_clk;

  assign ar_verdict    = check_request(ar_main_q.line, ar_main_q.len, ar_main_q.aligned,
                                         carve_base, carve_limit, protected_top);
  assign ar_main_pop   = ar_main_valid_q & ~ar_spare_valid_q;
  assign ar_check_load = ~ar_check_valid_q | rreq_ready;
  assign ar_spare_load = ar_main_pop & ~ar_check_load;

  assign ar_new.kind = ar_verdict.kind;
  assign ar_new.resp = ar_verdict.resp;
  assign ar_new.id   = ar_main_q.id;
  assign ar_new.len  = ar_main_q.len;
  assign ar_new.line = ar_main_q.line;

  // Gates opened without rreq_ready, which decides at the flops as on AW
  assign ar_check_open = ar_spare_valid_q | ar_main_pop;
  assign ar_spare_open = ar_main_pop & ar_check_valid_q;

  clock_gate u_ar_check_gate (
    .clk         (clk),
    .enable      (ar_check_open),
    .test_enable (test_se),
    .gated_clk   (ar_check_clk)
  );

  clock_gate u_ar_spare_gate (
    .clk         (clk),
    .enable      (ar_spare_open),
    .test_enable (test_se),
    .gated_clk   (ar_spare_clk)
  );

  always_ff @(posedge ar_check_clk) begin
    if (ar_check_load) begin
      ar_check_q <= ar_spare_valid_q ? ar_spare_q : ar_new;
    end
  end

  always_ff @(posedge ar_spare_clk) begin
    if (!rreq_ready) begin
      ar_spare_q <= ar_new;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_check_valid_q <= 1'b0;
      ar_check_fresh_q <= 1'b0;
      ar_spare_valid_q <= 1'b0;
    end
    else begin
      ar_check_fresh_q <= (ar_check_load & (ar_spare_valid_q | ar_main_pop)) | (ar_check_valid_q & read_retry);
      if (ar_check_load) begin
        ar_check_valid_q <= ar_spare_valid_q | ar_main_pop;
      end
      if (ar_spare_valid_q) begin
        ar_spare_valid_q <= ~ar_check_load;
      end
      else begin
        ar_spare_valid_q <= ar_spare_load;
      end
    end
  end

  assign rreq_valid = ar_check_valid_q;
  assign rreq       = ar_check_q;
  // A read that enters the empty check register is announced to the check
  // cache a cycle ahead, so that its ops leave that L1 cycle to the read. So is
  // one that follows a read in its first L1 cycle, because reads go first and
  // that read is normally granted there. A read that lost its L1 cycle to an
  // op, and is not held for a flush, an init or the victim backlog, is
  // announced again (read_retry) and then counts as being in its first L1
  // cycle once more. A read that waits for any other reason is not announced,
  // so that no op keeps waiting for it.
  assign rreq_next  = ((ar_spare_valid_q | ar_main_valid_q) & (~ar_check_valid_q | ar_check_fresh_q))
                    | read_retry;

  // ==========================================================================
  // Checks
  // ==========================================================================
  assert property (@(posedge clk) rst || !(aw_accept || aw_skid_valid_q) || (aw_ready_q != aw_skid_valid_q));
  assert property (@(posedge clk) rst || w_input_select_q != w_skid_valid_q);
  assert property (@(posedge clk) rst || !aw_check_valid_q || (last_beat_q == (beat_q == aw_check_q.len)));
  assert property (@(posedge clk) rst || aw_check_valid_q || (beat_q == '0));
  assert property (@(posedge clk) rst || !(ar_accept || ar_skid_valid_q) || (ar_ready_q != ar_skid_valid_q));

endmodule
