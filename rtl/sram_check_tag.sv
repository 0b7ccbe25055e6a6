// ----------------------------------------------------------------------------
// sram_check_tag.sv : check tag way, 256 x 32 single port
// ----------------------------------------------------------------------------
module sram_check_tag (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_se,
  input  logic        ce,
  input  logic        we,
  input  logic        load,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // ==========================================================================
  // LA access registers
  // ==========================================================================
  // Every macro input is driven straight from a flop of this instance, so that
  // the flops are placed in the macro's pocket and the long wire from the
  // lookup logic ends at a flop. The macro sees an access one cycle after
  // the cycle that decided it.
  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end
    else begin
      ce_q <= ce;
      we_q <= we;
    end
    addr_q <= addr;
  end

  // The write data register loads whenever load is high, which the caller
  // raises in every cycle that writes and in cycles that may write, from
  // registers only. The macro reads wdata_q only with we_q and ce_q high,
  // that is only after a cycle with ce and we high, and that cycle loaded
  // it, so the value taken in any other cycle is never written. The gate's
  // enable then carries no term of the cycle's lookup grant.
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_se),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wdata_q <= wdata;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================
  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rdata)
  );

  // Every write loads the write data register
  assert property (@(posedge clk) disable iff (rst) !(ce && we && !load));

endmodule
