// ----------------------------------------------------------------------------
// fourstate_tb.v : no unknown control output after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module fourstate_tb;

  reg          clk;
  reg          rst_n;
  reg          test_se;
  reg  [15:0]  test_si;
  wire [15:0]  test_so;

  reg          axi_awvalid;
  wire         axi_awready;
  reg  [7:0]   axi_awid;
  reg  [39:0]  axi_awaddr;
  reg  [7:0]   axi_awlen;
  reg  [2:0]   axi_awsize;
  reg  [1:0]   axi_awburst;
  reg          axi_wvalid;
  wire         axi_wready;
  reg  [511:0] axi_wdata;
  reg  [63:0]  axi_wstrb;
  reg          axi_wlast;
  wire         axi_bvalid;
  reg          axi_bready;
  wire [7:0]   axi_bid;
  wire [1:0]   axi_bresp;
  reg          axi_arvalid;
  wire         axi_arready;
  reg  [7:0]   axi_arid;
  reg  [39:0]  axi_araddr;
  reg  [7:0]   axi_arlen;
  reg  [2:0]   axi_arsize;
  reg  [1:0]   axi_arburst;
  wire         axi_rvalid;
  reg          axi_rready;
  wire [7:0]   axi_rid;
  wire [511:0] axi_rdata;
  wire [1:0]   axi_rresp;
  wire         axi_rlast;

  wire         sch_cmd_valid;
  reg          sch_cmd_ready;
  wire [1:0]   sch_cmd_op;
  wire [33:0]  sch_cmd_addr;
  wire [511:0] sch_cmd_data;
  reg          sch_rd_valid;
  wire         sch_rd_ready;
  reg  [511:0] sch_rd_data;
  reg  [33:0]  sch_rd_addr;
  wire         err_ce;
  wire         err_ue;

  orlop_iecc dut (.*);

  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  integer cycle;
  integer failures;
  integer reads_back;
  reg     checking;

  // ==========================================================================
  // Scheduler: every READ returns zeros 12 cycles later, in order
  // ==========================================================================
  reg [33:0] read_addr  [0:255];
  integer    read_due   [0:255];
  integer    read_head;
  integer    read_tail;

  always @(posedge clk) begin
    if (sch_cmd_valid && sch_cmd_ready && sch_cmd_op == 2'd0) begin
      read_addr[read_tail % 256] <= sch_cmd_addr;
      read_due[read_tail % 256]  <= cycle + 12;
      read_tail                  <= read_tail + 1;
    end
    if (sch_rd_valid && sch_rd_ready) begin
      read_head <= read_head + 1;
    end
  end

  always @(negedge clk) begin
    sch_rd_valid = 1'b0;
    if (read_head != read_tail && read_due[read_head % 256] <= cycle) begin
      sch_rd_valid = 1'b1;
      sch_rd_addr  = read_addr[read_head % 256];
    end
  end

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      if (^{axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
            sch_cmd_valid, sch_rd_ready, err_ce, err_ue, test_so} === 1'bx) begin
        failures = failures + 1;
        $display("ERROR cycle %0d: unknown control output aw %b w %b b %b ar %b r %b cmd %b rd %b ce %b ue %b",
                 cycle, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
                 sch_cmd_valid, sch_rd_ready, err_ce, err_ue);
      end
      if (axi_bvalid === 1'b1 && ^{axi_bid, axi_bresp} === 1'bx) begin
        failures = failures + 1;
        $display("ERROR cycle %0d: unknown B id or response", cycle);
      end
      if (axi_rvalid === 1'b1 && ^{axi_rid, axi_rresp, axi_rlast} === 1'bx) begin
        failures = failures + 1;
        $display("ERROR cycle %0d: unknown R id, response or last", cycle);
      end
      if (sch_cmd_valid === 1'b1 && ^{sch_cmd_op, sch_cmd_addr} === 1'bx) begin
        failures = failures + 1;
        $display("ERROR cycle %0d: unknown command opcode or address", cycle);
      end
      if (axi_rvalid === 1'b1 && axi_rready) begin
        reads_back = reads_back + 1;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task wait_cycles(input integer count);
    integer index;
    begin
      for (index = 0; index < count; index = index + 1) begin
        @(negedge clk);
      end
    end
  endtask

  initial begin
    cycle       = 0;
    failures    = 0;
    reads_back  = 0;
    checking    = 1'b0;
    read_head   = 0;
    read_tail   = 0;
    rst_n       = 1'b0;
    test_se     = 1'b0;
    test_si     = 16'h0;
    axi_awvalid = 1'b0;
    axi_awid    = 8'h0;
    axi_awaddr  = 40'h0;
    axi_awlen   = 8'h0;
    axi_awsize  = 3'd6;
    axi_awburst = 2'd1;
    axi_wvalid  = 1'b0;
    axi_wdata   = 512'h0;
    axi_wstrb   = {64{1'b1}};
    axi_wlast   = 1'b1;
    axi_bready  = 1'b1;
    axi_arvalid = 1'b0;
    axi_arid    = 8'h0;
    axi_araddr  = 40'h0;
    axi_arlen   = 8'h0;
    axi_arsize  = 3'd6;
    axi_arburst = 2'd1;
    axi_rready  = 1'b1;
    sch_cmd_ready = 1'b1;
    sch_rd_valid  = 1'b0;
    sch_rd_data   = 512'h0;
    sch_rd_addr   = 34'h0;

    // Reset, then every control output must be known
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(1);
    checking = 1'b1;
    wait_cycles(20);

    // One read that misses, one full write and one read of it
    axi_arvalid = 1'b1;
    axi_araddr  = 40'h40;
    axi_arid    = 8'h3;
    wait_cycles(1);
    while (!axi_arready) wait_cycles(1);
    axi_arvalid = 1'b0;

    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_awaddr  = 40'h80;
    axi_awid    = 8'h5;
    axi_wdata   = {16{32'h0123_4567}};
    wait_cycles(1);
    while (!(axi_awready && axi_wready)) wait_cycles(1);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;

    wait_cycles(40);
    axi_arvalid = 1'b1;
    axi_araddr  = 40'h80;
    axi_arid    = 8'h6;
    wait_cycles(1);
    while (!axi_arready) wait_cycles(1);
    axi_arvalid = 1'b0;

    wait_cycles(80);
    if (reads_back != 2) begin
      failures = failures + 1;
      $display("ERROR: %0d of 2 reads returned", reads_back);
    end
    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL %0d errors", failures);
    end
    $finish;
  end

endmodule
