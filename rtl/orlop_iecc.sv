// ----------------------------------------------------------------------------
// orlop_iecc.sv : inline ECC data path, top level
// ----------------------------------------------------------------------------
module orlop_iecc
  import orlop_pkg::*;
#(
  parameter logic [39:0] CONFIG_BASE     = 40'hFF_FFFF_F000,
  parameter int unsigned TRACKER_ENTRIES = 32
)
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [ID_W-1:0]     axi_awid,
  input  logic [39:0]         axi_awaddr,
  input  logic [LEN_W-1:0]    axi_awlen,
  input  logic [2:0]          axi_awsize,
  input  logic [1:0]          axi_awburst,

  input  logic                axi_wvalid,
  output logic                axi_wready,
  input  logic [DATA_W-1:0]   axi_wdata,
  input  logic [STRB_W-1:0]   axi_wstrb,
  input  logic                axi_wlast,

  output logic                axi_bvalid,
  input  logic                axi_bready,
  output logic [ID_W-1:0]     axi_bid,
  output logic [1:0]          axi_bresp,

  input  logic                axi_arvalid,
  output logic                axi_arready,
  input  logic [ID_W-1:0]     axi_arid,
  input  logic [39:0]         axi_araddr,
  input  logic [LEN_W-1:0]    axi_arlen,
  input  logic [2:0]          axi_arsize,
  input  logic [1:0]          axi_arburst,

  output logic                axi_rvalid,
  input  logic                axi_rready,
  output logic [ID_W-1:0]     axi_rid,
  output logic [DATA_W-1:0]   axi_rdata,
  output logic [1:0]          axi_rresp,
  output logic                axi_rlast,

  output logic                sch_cmd_valid,
  input  logic                sch_cmd_ready,
  output logic [1:0]          sch_cmd_op,
  output logic [LINE_W-1:0]   sch_cmd_addr,
  output logic [DATA_W-1:0]   sch_cmd_data,

  input  logic                sch_rd_valid,
  output logic                sch_rd_ready,
  input  logic [DATA_W-1:0]   sch_rd_data,
  input  logic [LINE_W-1:0]   sch_rd_addr,

  output logic                err_ce,
  output logic                err_ue,

  input  logic                test_se,
  input  logic [15:0]         test_si,
  output logic [15:0]         test_so
);

  // Scan chains are stitched in the layout flow
  assign test_so = '0;

  logic unused_test_si;

  assign unused_test_si = ^test_si;

  // ==========================================================================
  // Reset
  // ==========================================================================
  logic rst;

  reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // ==========================================================================
  // Nets
  // ==========================================================================
  logic [LINE_W-1:0]   carve_base;
  logic [LINE_W-1:0]   carve_limit;
  logic [LINE_W-1:0]   protected_top;
  logic                writex_disable;

  logic                wreq_valid;
  logic                wreq_ready;
  wreq_t               wreq;
  logic                rreq_valid;
  logic                rreq_ready;
  logic                rreq_next;
  logic                wreq_next;
  logic                read_held_next;
  logic                read_retry;
  rreq_t               rreq;

  logic                bq_push;
  logic [ID_W-1:0]     bq_push_id;
  logic [BQ_IDX_W-1:0] bq_push_idx;
  logic                bq_full;

  logic [1:0]                done_valid;
  logic [1:0][BQ_IDX_W-1:0]  done_idx;
  resp_t [1:0]               done_resp;
  logic                      pipe_done_valid;
  logic [BQ_IDX_W-1:0]       pipe_done_idx;
  resp_t                     pipe_done_resp;
  logic [1:0]                trk_done_valid;
  logic [1:0][BQ_IDX_W-1:0]  trk_done_idx;
  resp_t [1:0]               trk_done_resp;

  logic                rrq_push;
  rrq_t                rrq_push_entry;
  logic [7:0]          rrq_free;

  logic                slot_query_valid;
  logic [FILL_SLOTS-1:0] slot_query_slot;
  logic [15:0]         slot_query_offset;
  logic [FIELD_W-1:0]  slot_query_field;
  logic                slot_release;
  logic [SLOT_W-1:0]   slot_release_slot;
  logic                fill_valid;
  logic [SLOT_W-1:0]   fill_slot;
  logic [DATA_W-1:0]   fill_data;
  logic                fill_next;
  logic                old_valid;
  logic [ENTRY_W-1:0]  old_entry;
  logic [DATA_W-1:0]   old_data;
  logic                old_ue;
  logic                old_poison;

  logic                ret_valid;
  logic [DATA_W-1:0]   ret_data;
  resp_t               ret_resp;
  logic                staging_full;
  logic                err_ce_event;
  logic                err_ue_event;
  logic [LINE_W-1:0]   err_line;

  logic                rq_push;
  rq_push_t            rq_push_entry;
  logic [7:0]          rq_free;
  logic [DATA_W-1:0]   reg_line;

  logic                pkt_valid;
  logic [DATA_W-1:0]   pkt_data;
  resp_t               pkt_resp;
  logic                flush_start;
  logic                init_start;
  logic [LINE_W-1:0]   init_first;
  logic [31:0]         init_count;
  logic                maint_busy;
  logic                flush_busy;
  logic                init_busy;
  logic                cache_empty;
  logic                slots_empty;

  // ==========================================================================
  // AXI front end and configuration
  // ==========================================================================
  axi_front #(
    .CONFIG_BASE (CONFIG_BASE)
  ) u_axi_front (
    .clk           (clk),
    .rst           (rst),
    .test_se       (test_se),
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
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .carve_base    (carve_base),
    .carve_limit   (carve_limit),
    .protected_top (protected_top),
    .wreq_valid    (wreq_valid),
    .wreq_next     (wreq_next),
    .wreq_ready    (wreq_ready),
    .wreq          (wreq),
    .rreq_valid    (rreq_valid),
    .rreq_ready    (rreq_ready),
    .rreq          (rreq),
    .rreq_next     (rreq_next),
    .read_retry    (read_retry),
    .bq_push       (bq_push),
    .bq_push_id    (bq_push_id),
    .bq_push_idx   (bq_push_idx),
    .bq_full       (bq_full)
  );

  cfg_regs u_cfg_regs (
    .clk            (clk),
    .rst            (rst),
    .test_se        (test_se),
    .pkt_valid      (pkt_valid),
    .pkt_data       (pkt_data),
    .pkt_resp       (pkt_resp),
    .flush_start    (flush_start),
    .init_start     (init_start),
    .init_first     (init_first),
    .init_count     (init_count),
    .maint_busy     (maint_busy),
    .flush_busy     (flush_busy),
    .init_busy      (init_busy),
    .cache_empty    (cache_empty),
    .slots_empty    (slots_empty),
    .carve_base     (carve_base),
    .carve_limit    (carve_limit),
    .protected_top  (protected_top),
    .writex_disable (writex_disable),
    .err_ce         (err_ce_event),
    .err_ue         (err_ue_event),
    .err_line       (err_line),
    .reg_line       (reg_line)
  );

  // ==========================================================================
  // Write path
  // ==========================================================================
  logic                 wp_valid;
  logic [DATA_W-1:0]    wp_data;
  logic [STRB_W-1:0]    wp_strb;
  logic                 wp_out_valid;
  logic [STRB_W-1:0]    wp_byte_zero;
  logic                 wp_line_zero;
  logic                 wp_strb_full;
  logic                 wp_strb_none;
  logic [2*CHECK_W-1:0] wp_check;

  write_path u_write_path (
    .clk       (clk),
    .rst       (rst),
    .test_se   (test_se),
    .advance   (wp_valid),
    .in_valid  (wp_valid),
    .in_data   (wp_data),
    .in_strb   (wp_strb),
    .out_valid (wp_out_valid),
    .byte_zero (wp_byte_zero),
    .line_zero (wp_line_zero),
    .strb_full (wp_strb_full),
    .strb_none (wp_strb_none),
    .check     (wp_check)
  );

  // Byte flags are kept for the zero-line retire change
  logic unused_write_path;

  assign unused_write_path = wp_out_valid ^ (^wp_byte_zero) ^ writex_disable;

  // ==========================================================================
  // Lookup pipeline
  // ==========================================================================
  logic                  trk_valid;
  logic [ENTRY_W-1:0]    trk_entry;
  logic [LINE_W-1:0]     trk_line;
  logic                  trk_group;
  logic                  trk_old_ue;
  logic                  trk_old_poison;
  logic                  trk_taken;
  logic [DATA_W-1:0]     acc_data;
  logic [STRB_W-1:0]     acc_strb;
  logic                  acc_valid;

  logic                  cache_l1_busy;
  logic                  trk_next;
  logic [3:0]            bank_full;
  logic                  wb_hold_valid;
  logic [CLINE_W-1:0]    wb_hold_cline;
  logic                  stage_hold_valid;
  logic                  evict_backlog;
  logic [CLINE_W-1:0]    stage_hold_cline;
  logic                  late_hold_valid;
  logic [CLINE_W-1:0]    late_hold_cline;
  logic [1:0]            hold_set_valid;
  logic [1:0][7:0]       hold_set;
  logic [1:0]            hold_pass_valid;
  logic [1:0][21:0]      hold_pass_tag;
  logic [5:0]            slot_free_count;
  logic [4:0]            cmd_free;
  logic [2:0]            data_free;
  logic [7:0]            reads_held;
  logic                  entry_free_valid;
  logic [ENTRY_W-1:0]    entry_free;
  logic                  merge_port_busy;

  logic                  look_valid;
  logic [3:0]            look_block;
  logic [LINE_W-1:0]     look_line;
  logic                  alloc_valid;
  logic [LINE_W-1:0]     alloc_line;
  logic [BQ_IDX_W-1:0]   alloc_bidx;
  logic                  pre_valid;
  logic [ENTRY_W-1:0]    pre_entry;
  logic [DATA_W-1:0]     pre_data;
  logic [STRB_W-1:0]     pre_strb;

  logic [3:0]              stage_look;
  logic [3:0]              stage_write;
  logic [3:0][LINE_W-1:0]  stage_line;
  logic [LINE_W-1:0]       l2_line;

  logic                  c_hit;
  logic [FIELD_W-1:0]    c_field;
  logic                  c_slot_match;
  logic [SLOT_W-1:0]     c_slot;
  logic                  c_slot_rich;
  logic                  c_slot_spec;
  logic                  c_slot_latest;
  logic                  c_slot_reserved;
  logic [SLOT_W-1:0]     c_free_slot;
  logic                  c_buffer_free;
  logic                  c_reserve_ok;
  logic                  c_staged;
  logic [SLOT_W-1:0]     c_staged_slot;
  logic [FIELD_W-1:0]    c_staged_field;
  logic                  c_reserve_way;
  logic                  c_victim_valid;
  logic [FIELD_W-1:0]    field_new;

  logic                  t_tail_valid;
  logic [ENTRY_W-1:0]    t_tail_entry;
  logic                  t_tail_open;

  logic                  cmd_fill_valid;
  cmd_t                  cmd_fill;
  logic                  cmd_main_valid;
  cmd_t                  cmd_main;
  logic [DATA_W-1:0]     cmd_data;
  logic                  early_valid;
  logic                  early_live;
  cmd_t                  early_cmd;
  logic [DATA_W-1:0]     early_data;
  logic                  early_taken;

  logic                  u_row_push;
  logic [3:0]            u_row_push_bank;
  logic                  u_alloc;
  logic [SLOT_W-1:0]     u_alloc_slot;
  logic [CLINE_W-1:0]    u_alloc_cline;
  logic                  u_alloc_rich;
  logic                  u_alloc_reserve;
  logic                  u_alloc_way;
  logic                  u_alloc_victim_valid;
  logic                  u_close;
  logic [SLOT_W-1:0]     u_close_slot;
  logic                  u_upgrade;
  logic [SLOT_W-1:0]     u_upgrade_slot;
  logic                  u_spec;
  logic [SLOT_W-1:0]     u_spec_slot;
  logic [3:0]            u_spec_offset;
  logic                  u_swrite;
  logic [SLOT_W-1:0]     u_swrite_slot;
  logic [3:0]            u_swrite_offset;
  logic [FIELD_W-1:0]    u_swrite_field;

  logic                  t_update;
  logic [2:0]            t_action;
  logic [ENTRY_W-1:0]    t_entry;
  logic [ENTRY_W-1:0]    t_link;
  logic                  t_tail;
  logic [SLOT_W-1:0]     t_wait_slot;
  resp_t                 t_resp;

  lookup_pipe u_lookup_pipe (
    .clk                  (clk),
    .rst                  (rst),
    .test_se              (test_se),
    .wreq_valid           (wreq_valid),
    .wreq_ready           (wreq_ready),
    .wreq                 (wreq),
    .rreq_valid           (rreq_valid),
    .rreq_ready           (rreq_ready),
    .rreq                 (rreq),
    .trk_valid            (trk_valid),
    .trk_entry            (trk_entry),
    .trk_line             (trk_line),
    .trk_group            (trk_group),
    .trk_old_ue           (trk_old_ue),
    .trk_old_poison       (trk_old_poison),
    .trk_data             (acc_data),
    .trk_strb             (acc_strb),
    .trk_taken            (trk_taken),
    .maint_hold           (maint_busy),
    .cache_l1_busy        (cache_l1_busy),
    .read_held_next       (read_held_next),
    .read_retry           (read_retry),
    .bank_full            (bank_full),
    .wb_hold_valid        (wb_hold_valid),
    .wb_hold_cline        (wb_hold_cline),
    .stage_hold_valid     (stage_hold_valid),
    .evict_backlog        (evict_backlog),
    .stage_hold_cline     (stage_hold_cline),
    .late_hold_valid      (late_hold_valid),
    .late_hold_cline      (late_hold_cline),
    .hold_set_valid       (hold_set_valid),
    .hold_set             (hold_set),
    .hold_pass_valid      (hold_pass_valid),
    .hold_pass_tag        (hold_pass_tag),
    .slot_free_count      (slot_free_count),
    .cmd_free             (cmd_free),
    .data_free            (data_free),
    .reads_held           (reads_held),
    .rrq_free             (rrq_free),
    .rq_free              (rq_free),
    .entry_free_valid     (entry_free_valid),
    .entry_free           (entry_free),
    .merge_port_busy      (merge_port_busy),
    .look_valid           (look_valid),
    .look_block           (look_block),
    .look_line            (look_line),
    .alloc_valid          (alloc_valid),
    .alloc_line           (alloc_line),
    .alloc_bidx           (alloc_bidx),
    .pre_valid            (pre_valid),
    .pre_entry            (pre_entry),
    .pre_data             (pre_data),
    .pre_strb             (pre_strb),
    .stage_look           (stage_look),
    .stage_write          (stage_write),
    .stage_line           (stage_line),
    .wp_valid             (wp_valid),
    .wp_data              (wp_data),
    .wp_strb              (wp_strb),
    .wp_line_zero         (wp_line_zero),
    .wp_strb_full         (wp_strb_full),
    .wp_strb_none         (wp_strb_none),
    .wp_check             (wp_check),
    .l2_line_out          (l2_line),
    .c_hit                (c_hit),
    .c_field              (c_field),
    .c_slot_match         (c_slot_match),
    .c_slot               (c_slot),
    .c_slot_rich          (c_slot_rich),
    .c_slot_spec          (c_slot_spec),
    .c_slot_latest        (c_slot_latest),
    .c_slot_reserved      (c_slot_reserved),
    .c_staged             (c_staged),
    .c_staged_slot        (c_staged_slot),
    .c_staged_field       (c_staged_field),
    .c_free_slot          (c_free_slot),
    .c_buffer_free        (c_buffer_free),
    .c_reserve_ok         (c_reserve_ok),
    .c_reserve_way        (c_reserve_way),
    .c_victim_valid       (c_victim_valid),
    .l3_field_new         (field_new),
    .t_tail_valid         (t_tail_valid),
    .t_tail_entry         (t_tail_entry),
    .t_tail_open          (t_tail_open),
    .carve_base           (carve_base),
    .cmd_fill_valid       (cmd_fill_valid),
    .cmd_fill             (cmd_fill),
    .cmd_main_valid       (cmd_main_valid),
    .cmd_main             (cmd_main),
    .cmd_data             (cmd_data),
    .early_valid          (early_valid),
    .early_live           (early_live),
    .early_cmd            (early_cmd),
    .early_data           (early_data),
    .early_taken          (early_taken),
    .rq_push              (rq_push),
    .rq_push_entry        (rq_push_entry),
    .done_valid           (pipe_done_valid),
    .done_idx             (pipe_done_idx),
    .done_resp            (pipe_done_resp),
    .pkt_valid            (pkt_valid),
    .pkt_data             (pkt_data),
    .pkt_resp             (pkt_resp),
    .u_row_push           (u_row_push),
    .u_row_push_bank      (u_row_push_bank),
    .u_alloc              (u_alloc),
    .u_alloc_slot         (u_alloc_slot),
    .u_alloc_cline        (u_alloc_cline),
    .u_alloc_rich         (u_alloc_rich),
    .u_alloc_reserve      (u_alloc_reserve),
    .u_alloc_way          (u_alloc_way),
    .u_alloc_victim_valid (u_alloc_victim_valid),
    .u_close              (u_close),
    .u_close_slot         (u_close_slot),
    .u_upgrade            (u_upgrade),
    .u_upgrade_slot       (u_upgrade_slot),
    .u_spec               (u_spec),
    .u_spec_slot          (u_spec_slot),
    .u_spec_offset        (u_spec_offset),
    .u_swrite             (u_swrite),
    .u_swrite_slot        (u_swrite_slot),
    .u_swrite_offset      (u_swrite_offset),
    .u_swrite_field       (u_swrite_field),
    .t_update             (t_update),
    .t_action             (t_action),
    .t_entry              (t_entry),
    .t_link               (t_link),
    .t_tail               (t_tail),
    .t_wait_slot          (t_wait_slot),
    .t_resp               (t_resp)
  );

  // ==========================================================================
  // Check cache and maintenance
  // ==========================================================================
  logic [FILL_SLOTS-1:0] slot_open;
  logic [FILL_SLOTS-1:0] slot_event;
  logic                  wb_valid;
  logic [LINE_W-1:0]     wb_addr;
  logic [DATA_W-1:0]     wb_data;
  logic                  wb_taken;
  logic                  walk_valid;
  logic [3:0]            walk_group;
  logic                  walk_found;
  logic                  invalidate_all;
  logic                  wb_idle;
  logic                  bank_empty;
  logic                  tracker_empty;
  logic                  cmd_idle;
  logic                  init_valid;
  logic [LINE_W-1:0]     init_addr;
  logic                  init_taken;

  check_cache u_check_cache (
    .clk                  (clk),
    .rst                  (rst),
    .test_se              (test_se),
    .carve_base           (carve_base),
    .trk_waiting          (trk_valid),
    .trk_next             (trk_next),
    .rreq_next            (rreq_next),
    .wreq_next            (wreq_next),
    .read_held_next       (read_held_next),
    .look_valid           (look_valid),
    .look_block           (look_block),
    .look_line            (look_line),
    .l1_busy              (cache_l1_busy),
    .bank_full            (bank_full),
    .wb_hold_valid        (wb_hold_valid),
    .wb_hold_cline        (wb_hold_cline),
    .stage_hold_valid     (stage_hold_valid),
    .evict_backlog        (evict_backlog),
    .stage_hold_cline     (stage_hold_cline),
    .late_hold_valid      (late_hold_valid),
    .late_hold_cline      (late_hold_cline),
    .hold_set_valid       (hold_set_valid),
    .hold_set             (hold_set),
    .hold_pass_valid      (hold_pass_valid),
    .hold_pass_tag        (hold_pass_tag),
    .slot_free_count      (slot_free_count),
    .stage_look           (stage_look),
    .stage_write          (stage_write),
    .stage_line           (stage_line),
    .c_hit                (c_hit),
    .c_field              (c_field),
    .c_slot_match         (c_slot_match),
    .c_slot               (c_slot),
    .c_slot_rich          (c_slot_rich),
    .c_slot_spec          (c_slot_spec),
    .c_slot_latest        (c_slot_latest),
    .c_slot_reserved      (c_slot_reserved),
    .c_staged             (c_staged),
    .c_staged_slot        (c_staged_slot),
    .c_staged_field       (c_staged_field),
    .c_free_slot          (c_free_slot),
    .c_buffer_free        (c_buffer_free),
    .c_reserve_ok         (c_reserve_ok),
    .c_reserve_way        (c_reserve_way),
    .c_victim_valid       (c_victim_valid),
    .field_new            (field_new),
    .u_row_push           (u_row_push),
    .u_row_push_bank      (u_row_push_bank),
    .u_alloc              (u_alloc),
    .u_alloc_slot         (u_alloc_slot),
    .u_alloc_cline        (u_alloc_cline),
    .u_alloc_rich         (u_alloc_rich),
    .u_alloc_reserve      (u_alloc_reserve),
    .u_alloc_way          (u_alloc_way),
    .u_alloc_victim_valid (u_alloc_victim_valid),
    .u_close              (u_close),
    .u_close_slot         (u_close_slot),
    .u_upgrade            (u_upgrade),
    .u_upgrade_slot       (u_upgrade_slot),
    .u_spec               (u_spec),
    .u_spec_slot          (u_spec_slot),
    .u_spec_offset        (u_spec_offset),
    .u_swrite             (u_swrite),
    .u_swrite_slot        (u_swrite_slot),
    .u_swrite_offset      (u_swrite_offset),
    .u_swrite_field       (u_swrite_field),
    .slot_query_valid     (slot_query_valid),
    .slot_query_slot      (slot_query_slot),
    .slot_query_offset    (slot_query_offset),
    .slot_query_field     (slot_query_field),
    .slot_release         (slot_release),
    .slot_release_slot    (slot_release_slot),
    .fill_valid           (fill_valid),
    .fill_slot            (fill_slot),
    .fill_data            (fill_data),
    .fill_next            (fill_next),
    .slot_open            (slot_open),
    .slot_event           (slot_event),
    .wb_valid             (wb_valid),
    .wb_addr              (wb_addr),
    .wb_data              (wb_data),
    .wb_taken             (wb_taken),
    .walk_valid           (walk_valid),
    .walk_group           (walk_group),
    .walk_found           (walk_found),
    .invalidate_all       (invalidate_all),
    .cache_empty          (cache_empty),
    .slots_empty          (slots_empty),
    .wb_idle              (wb_idle),
    .bank_empty           (bank_empty)
  );

  logic maint_quiet;

  assign maint_quiet = tracker_empty & slots_empty & wb_idle & bank_empty & ~|stage_look;

  check_maint u_check_maint (
    .clk             (clk),
    .rst             (rst),
    .flush_start     (flush_start),
    .init_start      (init_start),
    .init_first      (init_first),
    .init_count      (init_count),
    .flush_busy      (flush_busy),
    .init_busy       (init_busy),
    .maint_busy      (maint_busy),
    .quiet           (maint_quiet),
    .write_back_idle (wb_idle),
    .cmd_idle        (cmd_idle),
    .walk_valid      (walk_valid),
    .walk_group      (walk_group),
    .walk_found      (walk_found),
    .invalidate_all  (invalidate_all),
    .init_valid      (init_valid),
    .init_addr       (init_addr),
    .init_taken      (init_taken)
  );

  // ==========================================================================
  // Tracker and merge buffer
  // ==========================================================================
  logic                old_fast;
  logic                read_valid;
  logic [5:0]          read_row;
  logic                read_first;
  logic                read_old;
  logic                read_last;
  logic                read_grant;
  logic                issued_valid;
  logic [ENTRY_W-1:0]  issued_entry;

  line_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_line_tracker (
    .clk              (clk),
    .rst              (rst),
    .test_se          (test_se),
    .entry_free_valid (entry_free_valid),
    .entry_free       (entry_free),
    .alloc_valid      (alloc_valid),
    .alloc_line       (alloc_line),
    .alloc_bidx       (alloc_bidx),
    .l2_line          (l2_line),
    .t_tail_valid     (t_tail_valid),
    .t_tail_entry     (t_tail_entry),
    .t_tail_open      (t_tail_open),
    .t_update         (t_update),
    .t_action         (t_action),
    .t_entry          (t_entry),
    .t_link           (t_link),
    .t_tail           (t_tail),
    .t_wait_slot      (t_wait_slot),
    .t_resp           (t_resp),
    .stage_write      (stage_write),
    .old_valid        (old_valid),
    .old_entry        (old_entry),
    .old_ue           (old_ue),
    .old_poison       (old_poison),
    .old_fast         (old_fast),
    .read_valid       (read_valid),
    .read_row         (read_row),
    .read_first       (read_first),
    .read_old         (read_old),
    .read_last        (read_last),
    .read_grant       (read_grant),
    .acc_valid        (acc_valid),
    .trk_valid        (trk_valid),
    .trk_next         (trk_next),
    .trk_entry        (trk_entry),
    .trk_line         (trk_line),
    .trk_group        (trk_group),
    .trk_old_ue       (trk_old_ue),
    .trk_old_poison   (trk_old_poison),
    .trk_taken        (trk_taken),
    .issued_valid     (issued_valid),
    .issued_entry     (issued_entry),
    .done0_busy       (pipe_done_valid),
    .done_valid       (trk_done_valid),
    .done_idx         (trk_done_idx),
    .done_resp        (trk_done_resp),
    .slot_open        (slot_open),
    .slot_event       (slot_event),
    .empty            (tracker_empty)
  );

  merge_buffer #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_merge_buffer (
    .clk        (clk),
    .rst        (rst),
    .test_se    (test_se),
    .pre_valid  (pre_valid),
    .pre_entry  (pre_entry),
    .pre_data   (pre_data),
    .pre_strb   (pre_strb),
    .port_busy  (merge_port_busy),
    .old_valid  (old_valid),
    .old_entry  (old_entry),
    .old_data   (old_data),
    .old_fast   (old_fast),
    .read_valid (read_valid),
    .read_row   (read_row),
    .read_first (read_first),
    .read_old   (read_old),
    .read_last  (read_last),
    .read_grant (read_grant),
    .acc_valid  (acc_valid),
    .acc_data   (acc_data),
    .acc_strb   (acc_strb),
    .acc_taken  (trk_taken)
  );

  // ==========================================================================
  // B completion ports
  // ==========================================================================
  assign done_valid   = {trk_done_valid[1], pipe_done_valid | trk_done_valid[0]};
  assign done_idx[1]  = trk_done_idx[1];
  assign done_resp[1] = trk_done_resp[1];
  assign done_idx[0]  = pipe_done_valid ? pipe_done_idx : trk_done_idx[0];
  assign done_resp[0] = pipe_done_valid ? pipe_done_resp : trk_done_resp[0];

  write_resp u_write_resp (
    .clk         (clk),
    .rst         (rst),
    .test_se     (test_se),
    .bq_push     (bq_push),
    .bq_push_id  (bq_push_id),
    .bq_push_idx (bq_push_idx),
    .bq_full     (bq_full),
    .done_valid  (done_valid),
    .done_idx    (done_idx),
    .done_resp   (done_resp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp)
  );

  // ==========================================================================
  // Command issue
  // ==========================================================================
  cmd_issue u_cmd_issue (
    .clk            (clk),
    .rst            (rst),
    .test_se        (test_se),
    .fill_valid     (cmd_fill_valid),
    .fill_cmd       (cmd_fill),
    .main_valid     (cmd_main_valid),
    .main_cmd       (cmd_main),
    .main_data      (cmd_data),
    .early_valid    (early_valid),
    .early_live     (early_live),
    .early_cmd      (early_cmd),
    .early_data     (early_data),
    .early_taken    (early_taken),
    .cmd_free       (cmd_free),
    .data_free      (data_free),
    .reads_held     (reads_held),
    .wb_valid       (wb_valid),
    .wb_addr        (wb_addr),
    .wb_cline       (wb_hold_cline),
    .wb_data        (wb_data),
    .wb_taken       (wb_taken),
    .init_valid     (init_valid),
    .init_addr      (init_addr),
    .init_taken     (init_taken),
    .idle           (cmd_idle),
    .sch_cmd_valid  (sch_cmd_valid),
    .sch_cmd_ready  (sch_cmd_ready),
    .sch_cmd_op     (sch_cmd_op),
    .sch_cmd_addr   (sch_cmd_addr),
    .sch_cmd_data   (sch_cmd_data),
    .rrq_push       (rrq_push),
    .rrq_push_entry (rrq_push_entry),
    .issued_valid   (issued_valid),
    .issued_entry   (issued_entry)
  );

  // ==========================================================================
  // Read return
  // ==========================================================================
  read_return u_read_return (
    .clk               (clk),
    .rst               (rst),
    .test_se           (test_se),
    .rrq_push          (rrq_push),
    .rrq_push_entry    (rrq_push_entry),
    .rrq_free          (rrq_free),
    .sch_rd_valid      (sch_rd_valid),
    .sch_rd_ready      (sch_rd_ready),
    .sch_rd_data       (sch_rd_data),
    .sch_rd_addr       (sch_rd_addr),
    .slot_query_valid  (slot_query_valid),
    .slot_query_slot   (slot_query_slot),
    .slot_query_offset (slot_query_offset),
    .slot_query_field  (slot_query_field),
    .slot_release      (slot_release),
    .slot_release_slot (slot_release_slot),
    .fill_valid        (fill_valid),
    .fill_slot         (fill_slot),
    .fill_data         (fill_data),
    .fill_next         (fill_next),
    .old_valid         (old_valid),
    .old_entry         (old_entry),
    .old_data          (old_data),
    .old_ue            (old_ue),
    .old_poison        (old_poison),
    .ret_valid         (ret_valid),
    .ret_data          (ret_data),
    .ret_resp          (ret_resp),
    .staging_full      (staging_full),
    .err_ce            (err_ce_event),
    .err_ue            (err_ue_event),
    .err_line          (err_line)
  );

  assign err_ce = err_ce_event;
  assign err_ue = err_ue_event;

  return_stage u_return_stage (
    .clk           (clk),
    .rst           (rst),
    .test_se       (test_se),
    .rq_push       (rq_push),
    .rq_push_entry (rq_push_entry),
    .rq_free       (rq_free),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data),
    .ret_resp      (ret_resp),
    .staging_full  (staging_full),
    .reg_line      (reg_line),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast)
  );

endmodule
