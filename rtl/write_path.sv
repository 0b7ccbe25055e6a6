// ----------------------------------------------------------------------------
// write_path.sv : zero detect and Hsiao encoder of written lines
// ----------------------------------------------------------------------------
module write_path
  import orlop_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_se,

  input  logic                 advance,
  input  logic                 in_valid,
  input  logic [DATA_W-1:0]    in_data,
  input  logic [STRB_W-1:0]    in_strb,

  output logic                 out_valid,
  output logic [STRB_W-1:0]    byte_zero,
  output logic                 line_zero,
  output logic                 strb_full,
  output logic                 strb_none,
  output logic [2*CHECK_W-1:0] check
);

  // ==========================================================================
  // Zero flags and check bits
  // ==========================================================================
  logic [STRB_W-1:0]    byte_zero_next;
  logic [2*CHECK_W-1:0] check_next;

  always_comb begin
    for (int unsigned index = 0; index < STRB_W; index++) begin
      byte_zero_next[index] = ~|in_data[8*index +: 8];
    end
  end

  assign check_next = {hsiao_check(in_data[DATA_W-1:HALF_W]), hsiao_check(in_data[HALF_W-1:0])};

  // ==========================================================================
  // Output register
  // ==========================================================================
  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_se),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    byte_zero <= byte_zero_next;
    line_zero <= &byte_zero_next;
    strb_full <= &in_strb;
    strb_none <= ~|in_strb;
    check     <= check_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end
    else if (advance) begin
      out_valid <= in_valid;
    end
  end

endmodule
