// ----------------------------------------------------------------------------
// scan_shift_tb.sv : random pattern through every scan chain
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module scan_shift_tb;

  logic          clk;
  logic          rst_n;
  logic          test_se;
  logic [15:0]   test_si;
  logic [15:0]   test_so;

  logic          axi_awvalid;
  logic          axi_awready;
  logic [7:0]    axi_awid;
  logic [39:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic [2:0]    axi_awsize;
  logic [1:0]    axi_awburst;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [511:0]  axi_wdata;
  logic [63:0]   axi_wstrb;
  logic          axi_wlast;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [7:0]    axi_bid;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [7:0]    axi_arid;
  logic [39:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic [2:0]    axi_arsize;
  logic [1:0]    axi_arburst;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [7:0]    axi_rid;
  logic [511:0]  axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rlast;

  logic          sch_cmd_valid;
  logic          sch_cmd_ready;
  logic [1:0]    sch_cmd_op;
  logic [33:0]   sch_cmd_addr;
  logic [511:0]  sch_cmd_data;
  logic          sch_rd_valid;
  logic          sch_rd_ready;
  logic [511:0]  sch_rd_data;
  logic [33:0]   sch_rd_addr;

  logic          err_ce;
  logic          err_ue;

  orlop_iecc dut (.*);

  // ==========================================================================
  // Shift clock
  // ==========================================================================
  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  int unsigned shift_cycles;
  logic [15:0] sampled;

  initial begin
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) begin
      $display("SHIFT FAIL no +shift_cycles");
      $finish;
    end

    axi_awvalid   = 1'b0;
    axi_awid      = '0;
    axi_awaddr    = '0;
    axi_awlen     = '0;
    axi_awsize    = '0;
    axi_awburst   = '0;
    axi_wvalid    = 1'b0;
    axi_wdata     = '0;
    axi_wstrb     = '0;
    axi_wlast     = 1'b0;
    axi_bready    = 1'b0;
    axi_arvalid   = 1'b0;
    axi_arid      = '0;
    axi_araddr    = '0;
    axi_arlen     = '0;
    axi_arsize    = '0;
    axi_arburst   = '0;
    axi_rready    = 1'b0;
    sch_cmd_ready = 1'b0;
    sch_rd_valid  = 1'b0;
    sch_rd_data   = '0;
    sch_rd_addr   = '0;
    test_se       = 1'b0;
    test_si       = '0;
    rst_n         = 1'b0;

    // Functional reset
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Shift, sampling test_so before each new scan input
    test_se = 1'b1;
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge clk);
      sampled = test_so;
      test_si = 16'($urandom);
      $display("SHIFT %0d %04h %04h", cycle, test_si, sampled);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
