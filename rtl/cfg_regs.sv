// ----------------------------------------------------------------------------
// cfg_regs.sv : configuration packets, status registers and error log
// ----------------------------------------------------------------------------
module cfg_regs
  import orlop_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_se,

  input  logic              pkt_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DATA_W-1:0] pkt_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output resp_t             pkt_resp,

  output logic              flush_start,
  output logic              init_start,
  output logic [LINE_W-1:0] init_first,
  output logic [31:0]       init_count,

  input  logic              maint_busy,
  input  logic              flush_busy,
  input  logic              init_busy,
  input  logic              cache_empty,
  input  logic              slots_empty,

  output logic [LINE_W-1:0] carve_base,
  output logic [LINE_W-1:0] carve_limit,
  output logic [LINE_W-1:0] protected_top,
  output logic              writex_disable,

  input  logic              err_ce,
  input  logic              err_ue,
  input  logic [LINE_W-1:0] err_line,

  output logic [DATA_W-1:0] reg_line
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [7:0]        OPCODE_NOP         = 8'h00;
  localparam logic [7:0]        OPCODE_SET_CARVE   = 8'h01;
  localparam logic [7:0]        OPCODE_FLUSH       = 8'h02;
  localparam logic [7:0]        OPCODE_INIT        = 8'h03;
  localparam logic [7:0]        OPCODE_CLEAR_LOG   = 8'h04;
  localparam logic [7:0]        OPCODE_SET_CONTROL = 8'h05;

  localparam logic [31:0]       BLOCK_ID           = 32'h4F52_4C50;
  localparam logic [LINE_W-1:0] RESET_CARVE_BASE   = 34'h2_0000_0000;
  localparam logic [LINE_W-1:0] RESET_CARVE_LIMIT  = 34'h2_2000_0000;
  localparam logic [LINE_W-1:0] RESET_TOP          = 34'h2_0000_0000;

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic [LINE_W-1:0] carve_base_q;
  logic [LINE_W-1:0] carve_limit_q;
  logic [LINE_W-1:0] protected_top_q;
  logic [LINE_W-1:0] init_first_q;
  logic [31:0]       init_count_q;
  logic [31:0]       ce_count_q;
  logic [31:0]       ue_count_q;
  logic [LINE_W-1:0] ce_line_q;
  logic [LINE_W-1:0] ue_line_q;
  logic              flush_start_q;
  logic              init_start_q;
  logic              writex_disable_q;

  // ==========================================================================
  // Packet fields
  // ==========================================================================
  logic [7:0]        opcode;
  logic [LINE_W-1:0] arg_base;
  logic [LINE_W-1:0] arg_limit;
  logic [LINE_W-1:0] arg_first;
  logic [31:0]       arg_count;

  assign opcode    = pkt_data[7:0];
  assign arg_base  = {pkt_data[65:64], pkt_data[63:32]};
  assign arg_limit = {pkt_data[129:128], pkt_data[127:96]};
  assign arg_first = arg_base;
  assign arg_count = pkt_data[127:96];

  // ==========================================================================
  // Packet checks
  // ==========================================================================
  localparam int unsigned SUM_W = LINE_W + 2;

  // Carries out of every bit of a + b + carry_in, as a parallel prefix
  function automatic logic [SUM_W-1:0] prefix_carry(input logic [SUM_W-1:0] a,
                                                    input logic [SUM_W-1:0] b,
                                                    input logic             carry_in);
    logic [SUM_W-1:0] generate_bits;
    logic [SUM_W-1:0] propagate_bits;
    generate_bits     = a & b;
    propagate_bits    = a ^ b;
    generate_bits[0]  = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int unsigned span = 1; span < SUM_W; span = span * 2) begin
      for (int index = SUM_W - 1; index >= int'(span); index--) begin
        generate_bits[index]  = generate_bits[index] | (propagate_bits[index] & generate_bits[index - span]);
        propagate_bits[index] = propagate_bits[index] & propagate_bits[index - span];
      end
    end
    return generate_bits;
  endfunction

  // A start pulse counts as busy, so a packet in the next cycle is refused
  // before the maintenance unit raises its own busy flag.
  logic             busy;
  logic             base_below_limit;
  logic             first_in_carve;
  logic [SUM_W-1:0] room_limit;
  logic [SUM_W-1:0] room_first;
  logic [SUM_W-1:0] room_count;
  logic [SUM_W-1:0] room_sum;
  logic [SUM_W-1:0] room_carry;
  logic [SUM_W-1:0] room_prefix;
  logic             room_negative;
  logic             carve_ok;
  logic             init_ok;
  logic [SUM_W-1:0] base_limit_carry;
  logic [SUM_W-1:0] first_base_carry;

  assign busy             = maint_busy | flush_start_q | init_start_q;
  assign base_limit_carry = prefix_carry({2'b00, arg_base}, ~{2'b00, arg_limit}, 1'b1);
  assign first_base_carry = prefix_carry({2'b00, arg_first}, ~{2'b00, carve_base_q}, 1'b1);
  assign base_below_limit = ~base_limit_carry[SUM_W-1];
  assign first_in_carve   = first_base_carry[SUM_W-1];

  // Sign of limit - first - count, with one carry-save level ahead of the carry tree
  assign room_limit    = {2'b00, carve_limit_q};
  assign room_first    = ~{2'b00, arg_first};
  assign room_count    = ~{4'b0000, arg_count};
  assign room_sum      = room_limit ^ room_first ^ room_count;
  assign room_carry    = {(room_limit[SUM_W-2:0] & room_first[SUM_W-2:0])
                          | (room_limit[SUM_W-2:0] & room_count[SUM_W-2:0])
                          | (room_first[SUM_W-2:0] & room_count[SUM_W-2:0]), 1'b1};
  assign room_prefix   = prefix_carry(room_sum, room_carry, 1'b1);
  assign room_negative = room_sum[SUM_W-1] ^ room_carry[SUM_W-1] ^ room_prefix[SUM_W-2];

  // A pending fill would install a check line read from the old carve-out
  assign carve_ok = cache_empty & slots_empty & ~busy & base_below_limit;
  assign init_ok  = ~busy & (arg_count != '0) & first_in_carve & ~room_negative;


  logic packet_ok;

  always_comb begin
    unique case (opcode)
      OPCODE_NOP:         packet_ok = 1'b1;
      OPCODE_SET_CARVE:   packet_ok = carve_ok;
      OPCODE_FLUSH:       packet_ok = ~busy;
      OPCODE_INIT:        packet_ok = init_ok;
      OPCODE_CLEAR_LOG:   packet_ok = 1'b1;
      OPCODE_SET_CONTROL: packet_ok = 1'b1;
      default:            packet_ok = 1'b0;
    endcase
  end

  always_comb begin
    if (packet_ok) begin
      pkt_resp = RESP_OKAY;
    end
    else begin
      pkt_resp = RESP_SLVERR;
    end
  end

  logic carve_load;
  logic flush_accept;
  logic init_load;
  logic log_clear;

  assign carve_load   = pkt_valid & (opcode == OPCODE_SET_CARVE) & carve_ok;
  assign flush_accept = pkt_valid & (opcode == OPCODE_FLUSH) & ~busy;
  assign init_load    = pkt_valid & (opcode == OPCODE_INIT) & init_ok;
  assign log_clear    = pkt_valid & (opcode == OPCODE_CLEAR_LOG);

  // ==========================================================================
  // Clock gates
  // ==========================================================================
  logic carve_clk;
  logic init_clk;
  logic ce_clk;
  logic ue_clk;

  clock_gate u_carve_gate (
    .clk         (clk),
    .enable      (rst | carve_load),
    .test_enable (test_se),
    .gated_clk   (carve_clk)
  );

  clock_gate u_init_gate (
    .clk         (clk),
    .enable      (rst | init_load),
    .test_enable (test_se),
    .gated_clk   (init_clk)
  );

  clock_gate u_ce_gate (
    .clk         (clk),
    .enable      (rst | log_clear | err_ce),
    .test_enable (test_se),
    .gated_clk   (ce_clk)
  );

  clock_gate u_ue_gate (
    .clk         (clk),
    .enable      (rst | log_clear | err_ue),
    .test_enable (test_se),
    .gated_clk   (ue_clk)
  );

  // ==========================================================================
  // Carve-out
  // ==========================================================================
  always_ff @(posedge carve_clk) begin
    if (rst) begin
      carve_base_q  <= RESET_CARVE_BASE;
      carve_limit_q <= RESET_CARVE_LIMIT;
    end
    else begin
      carve_base_q  <= arg_base;
      carve_limit_q <= arg_limit;
    end
  end

  // The protected top follows the carve-out one cycle later, which no request
  // can observe because the packet's B response takes longer to leave. It
  // saturates at all ones, a value that no carve-out size can produce.
  logic [LINE_W-1:0] carve_size;
  logic [LINE_W-1:0] top_next;

  assign carve_size = carve_limit_q - carve_base_q;
  assign top_next   = (carve_size[LINE_W-1:LINE_W-4] != '0) ? '1 : {carve_size[LINE_W-5:0], 4'b0000};

  always_ff @(posedge clk) begin
    if (rst) begin
      protected_top_q <= RESET_TOP;
    end
    else begin
      protected_top_q <= top_next;
    end
  end

  // ==========================================================================
  // Maintenance starts
  // ==========================================================================
  always_ff @(posedge init_clk) begin
    if (rst) begin
      init_first_q <= '0;
      init_count_q <= '0;
    end
    else begin
      init_first_q <= arg_first;
      init_count_q <= arg_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_start_q <= 1'b0;
      init_start_q  <= 1'b0;
    end
    else begin
      flush_start_q <= flush_accept;
      init_start_q  <= init_load;
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================
  // SET_CONTROL leaves the Write-X disable at zero in this revision.
  always_ff @(posedge clk) begin
    if (rst) begin
      writex_disable_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Error log
  // ==========================================================================
  // A clear in the same cycle as an error event wins, so the event is lost.
  always_ff @(posedge ce_clk) begin
    if (rst || log_clear) begin
      ce_count_q <= '0;
      ce_line_q  <= '0;
    end
    else begin
      if (ce_count_q != '1) begin
        ce_count_q <= ce_count_q + 1'b1;
      end
      ce_line_q <= err_line;
    end
  end

  always_ff @(posedge ue_clk) begin
    if (rst || log_clear) begin
      ue_count_q <= '0;
      ue_line_q  <= '0;
    end
    else begin
      if (ue_count_q != '1) begin
        ue_count_q <= ue_count_q + 1'b1;
      end
      ue_line_q <= err_line;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  assign flush_start    = flush_start_q;
  assign init_start     = init_start_q;
  assign init_first     = init_first_q;
  assign init_count     = init_count_q;
  assign carve_base     = carve_base_q;
  assign carve_limit    = carve_limit_q;
  assign protected_top  = protected_top_q;
  assign writex_disable = writex_disable_q;

  // Register line
  always_comb begin
    reg_line          = '0;
    reg_line[31:0]    = BLOCK_ID;
    reg_line[63:32]   = {29'b0, cache_empty, init_busy, flush_busy};
    reg_line[95:64]   = {31'b0, writex_disable_q};
    reg_line[127:96]  = carve_base_q[31:0];
    reg_line[159:128] = {30'b0, carve_base_q[33:32]};
    reg_line[191:160] = carve_limit_q[31:0];
    reg_line[223:192] = {30'b0, carve_limit_q[33:32]};
    reg_line[255:224] = ce_count_q;
    reg_line[287:256] = ue_count_q;
    reg_line[319:288] = ce_line_q[31:0];
    reg_line[351:320] = {30'b0, ce_line_q[33:32]};
    reg_line[383:352] = ue_line_q[31:0];
    reg_line[415:384] = {30'b0, ue_line_q[33:32]};
  end

endmodule
