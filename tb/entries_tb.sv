// ----------------------------------------------------------------------------
// entries_tb.sv : partial-write rate of a 48-entry tracker
// ----------------------------------------------------------------------------
module entries_tb;
  import orlop_tb_pkg::*;

  parameter int unsigned ENTRIES = 48;

  localparam int     CHECK_LINES = 128;
  localparam int     WRITES      = 1000;
  localparam int     ROUND_TRIP  = 100;
  localparam longint SETTLE      = 300;
  localparam longint WINDOW      = 2000;
  localparam real    LIMIT       = 200.0;
  localparam logic [33:0] FIRST_LINE = 34'h1_2340_0000;

  // ==========================================================================
  // Clock, reset and the design
  // ==========================================================================
  logic         clk            = 1'b0;
  logic         rst_n          = 1'b0;

  logic         axi_awvalid    = 1'b0;
  logic         axi_awready;
  logic [39:0]  axi_awaddr     = '0;
  logic         axi_wvalid     = 1'b0;
  logic         axi_wready;
  logic [511:0] axi_wdata      = '0;
  logic [63:0]  axi_wstrb      = '0;
  logic         axi_bvalid;
  logic [7:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid    = 1'b0;
  logic         axi_arready;
  logic [39:0]  axi_araddr     = '0;
  logic         axi_rvalid;
  logic [7:0]   axi_rid;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         sch_cmd_valid;
  logic [1:0]   sch_cmd_op;
  logic [33:0]  sch_cmd_addr;
  logic [511:0] sch_cmd_data;
  logic         sch_rd_valid   = 1'b0;
  logic         sch_rd_ready;
  logic [511:0] sch_rd_data    = '0;
  logic [33:0]  sch_rd_addr    = '0;

  logic         err_ce;
  logic         err_ue;
  logic [15:0]  test_so;

  orlop_iecc #(
    .TRACKER_ENTRIES (ENTRIES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (8'h01),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (8'd0),
    .axi_awsize    (3'd6),
    .axi_awburst   (2'd1),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (1'b1),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b1),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (8'h02),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (8'd0),
    .axi_arsize    (3'd6),
    .axi_arburst   (2'd1),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b1),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .sch_cmd_valid (sch_cmd_valid),
    .sch_cmd_ready (1'b1),
    .sch_cmd_op    (sch_cmd_op),
    .sch_cmd_addr  (sch_cmd_addr),
    .sch_cmd_data  (sch_cmd_data),
    .sch_rd_valid  (sch_rd_valid),
    .sch_rd_ready  (sch_rd_ready),
    .sch_rd_data   (sch_rd_data),
    .sch_rd_addr   (sch_rd_addr),
    .err_ce        (err_ce),
    .err_ue        (err_ue),
    .test_se       (1'b0),
    .test_si       (16'h0000),
    .test_so       (test_so)
  );

  initial forever #0.4445 clk = ~clk;

  // ==========================================================================
  // Checks
  // ==========================================================================
  longint cycle  = 0;
  int     errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ==========================================================================
  // Scheduler and DRAM
  // ==========================================================================
  logic [511:0] dram      [logic [33:0]];
  logic [33:0]  rd_addr   [$];
  logic [511:0] rd_data   [$];
  longint       rd_due    [$];
  int           fill_reads  = 0;
  int           data_writes = 0;

  function automatic logic [511:0] dram_read(input logic [33:0] address);
    if (dram.exists(address)) return dram[address];
    return '0;
  endfunction

  function automatic logic [33:0] check_line_of(input logic [33:0] line);
    return CARVE_BASE_RESET + {4'd0, line[33:4]};
  endfunction

  // ==========================================================================
  // Lines and writes
  // ==========================================================================
  logic [33:0]  write_line   [WRITES];
  logic [63:0]  write_strb   [WRITES];
  logic [511:0] write_data   [WRITES];
  logic [511:0] expected     [logic [33:0]];
  int           aw_next      = 0;
  int           w_next       = 0;
  int           b_count      = 0;
  int           r_count      = 0;
  int           reads_sent   = 0;
  bit           offering     = 1'b0;

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int word = 0; word < 16; word++) value[32*word +: 32] = $urandom();
    return value;
  endfunction

  function automatic logic [511:0] nonzero_bytes();
    logic [511:0] value;
    value = random_line();
    for (int index = 0; index < 64; index++) begin
      if (value[8*index +: 8] == 8'h00) value[8*index +: 8] = 8'h5A;
    end
    return value;
  endfunction

  function automatic logic [63:0] partial_strobes();
    logic [63:0] strb;
    strb = {$urandom(), $urandom()};
    if (strb == '0 || strb == '1) strb = 64'h00FF_00FF_00FF_00FF;
    return strb;
  endfunction

  // Every line of the check lines is stored with its field, and each
  // write goes to a line of its own, in a shuffled order
  task automatic preload();
    logic [33:0] order [$];
    hsiao_build();
    for (int index = 0; index < 16 * CHECK_LINES; index++) begin
      logic [33:0]  line;
      logic [511:0] data;
      logic [511:0] check;
      line  = FIRST_LINE + 34'(index);
      data  = nonzero_bytes();
      dram[line] = data;
      check = dram_read(check_line_of(line));
      check[32*line[3:0] +: 32] = data_field(data);
      dram[check_line_of(line)] = check;
      order.push_back(line);
    end
    order.shuffle();
    for (int index = 0; index < WRITES; index++) begin
      write_line[index] = order[index];
      write_strb[index] = partial_strobes();
      write_data[index] = nonzero_bytes();
      expected[order[index]] = merge_bytes(dram[order[index]], write_data[index], write_strb[index]);
    end
  endtask

  // ==========================================================================
  // Port monitor
  // ==========================================================================
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (sch_cmd_valid) begin
        case (sch_cmd_op)
          2'd0: begin
            rd_addr.push_back(sch_cmd_addr);
            rd_data.push_back(dram_read(sch_cmd_addr));
            rd_due.push_back(cycle + ROUND_TRIP);
            if (sch_cmd_addr >= CARVE_BASE_RESET) fill_reads++;
          end
          2'd1: begin
            if (sch_cmd_addr < CARVE_BASE_RESET) begin
              data_writes++;
              if (!expected.exists(sch_cmd_addr)) fail($sformatf("WRITE to line %h, which no write addressed", sch_cmd_addr));
              else if (sch_cmd_data != expected[sch_cmd_addr]) fail($sformatf("WRITE to line %h with a wrong merge", sch_cmd_addr));
            end
            dram[sch_cmd_addr] = sch_cmd_data;
          end
          default: fail($sformatf("command %0d to line %h", sch_cmd_op, sch_cmd_addr));
        endcase
      end
      if (sch_rd_valid && sch_rd_ready) begin
        void'(rd_addr.pop_front());
        void'(rd_data.pop_front());
        void'(rd_due.pop_front());
      end
      if (axi_awvalid && axi_awready) aw_next++;
      if (axi_wvalid && axi_wready) w_next++;
      if (axi_arvalid && axi_arready) reads_sent++;
      if (axi_bvalid) begin
        b_count++;
        if (axi_bresp != OKAY) fail($sformatf("B with resp %0d", axi_bresp));
      end
      if (axi_rvalid) begin
        r_count++;
        if (axi_rresp != OKAY) fail($sformatf("R with resp %0d", axi_rresp));
      end
      if (err_ce || err_ue) fail("ECC event on clean data");
    end
  end

  // Inputs change at the falling edge
  always @(negedge clk) begin
    sch_rd_valid = rd_due.size() != 0 && rd_due[0] <= cycle;
    if (sch_rd_valid) begin
      sch_rd_addr = rd_addr[0];
      sch_rd_data = rd_data[0];
    end
    axi_arvalid = reads_sent < CHECK_LINES;
    axi_araddr  = {FIRST_LINE + 34'(16 * reads_sent) + 34'(reads_sent % 16), 6'd0};
    axi_awvalid = offering && aw_next < WRITES;
    axi_wvalid  = offering && w_next < WRITES;
    if (aw_next < WRITES) axi_awaddr = {write_line[aw_next], 6'd0};
    if (w_next < WRITES) begin
      axi_wdata = write_data[w_next];
      axi_wstrb = write_strb[w_next];
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    longint start;
    longint window_start;
    int     b_before;
    int     b_after;
    int     fills_before;
    real    rate;

    preload();
    repeat (12) @(negedge clk);
    rst_n = 1'b1;

    // Cache one line of each check line
    start = cycle;
    while (r_count < CHECK_LINES && cycle - start < 20000) @(negedge clk);
    repeat (50) @(negedge clk);
    if (r_count != CHECK_LINES) fail($sformatf("%0d of %0d warm-up reads returned", r_count, CHECK_LINES));

    // Writes offered in every cycle
    fills_before = fill_reads;
    offering     = 1'b1;
    window_start = cycle + SETTLE;
    while (cycle < window_start) @(negedge clk);
    b_before = b_count;
    while (cycle < window_start + WINDOW) @(negedge clk);
    b_after = b_count;
    if (aw_next >= WRITES) fail("writes ran out before the window ended");

    start = cycle;
    while ((b_count < WRITES || rd_due.size() != 0) && cycle - start < 40000) @(negedge clk);
    repeat (50) @(negedge clk);
    if (b_count != WRITES) fail($sformatf("%0d of %0d writes answered", b_count, WRITES));
    if (data_writes != WRITES) fail($sformatf("%0d data WRITEs for %0d writes", data_writes, WRITES));
    if (fill_reads != fills_before) fail($sformatf("%0d fill READs while the check lines were cached", fill_reads - fills_before));

    rate = real'(b_after - b_before) * 1000.0 / real'(WINDOW);
    $display("NOTE  TRACKER_ENTRIES %0d, round trip %0d: %0d partial writes in %0d cycles, %0.1f per 1000 cycles (at least %0.0f)",
             ENTRIES, ROUND_TRIP, b_after - b_before, WINDOW, rate, LIMIT);
    if (rate < LIMIT) fail("partial-write rate below the limit");
    if (errors == 0) $display("ENTRIES PASS");
    else $display("ENTRIES FAIL %0d errors", errors);
    $finish;
  end

endmodule
