// ----------------------------------------------------------------------------
// merge_buffer.sv : partial-write rows, old data and byte merge
// ----------------------------------------------------------------------------
module merge_buffer
  import orlop_pkg::*;
#(
  parameter int unsigned TRACKER_ENTRIES = 32
)
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_se,

  input  logic                pre_valid,
  input  logic [ENTRY_W-1:0]  pre_entry,
  input  logic [DATA_W-1:0]   pre_data,
  input  logic [STRB_W-1:0]   pre_strb,
  output logic                port_busy,

  input  logic                old_valid,
  input  logic [ENTRY_W-1:0]  old_entry,
  input  logic [DATA_W-1:0]   old_data,

  input  logic                old_fast,
  input  logic                read_valid,
  input  logic [5:0]          read_row,
  input  logic                read_first,
  input  logic                read_old,
  input  logic                read_last,
  output logic                read_grant,

  output logic                acc_valid,
  output logic [DATA_W-1:0]   acc_data,
  output logic [STRB_W-1:0]   acc_strb,
  input  logic                acc_taken
);

  // Up to 32 entries the rows above the entries hold old data. A larger
  // tracker has no room there, and its old data goes to a second pair of
  // macros, with one row for each entry.
  localparam bit          OLD_MACROS = TRACKER_ENTRIES > 32;
  localparam int unsigned IDX_W      = $clog2(TRACKER_ENTRIES);

  // ==========================================================================
  // Port arbitration
  // ==========================================================================
  // Old data cannot be held back, so its row write always wins. When the
  // accumulator is free (old_fast) the old data is also loaded into it, and the
  // merge starts at the head row. The row copy is kept for a merge that has to
  // be repeated. The L1 pre-write and the accumulator reads take turns when
  // both want the port. A read that lost its turn is retried in the next cycle,
  // so the turn flop alone tells L1 that the port is taken. With old-data
  // macros of its own, old data holds back only a read of an old row.
  logic [5:0] old_row;
  logic       old_store;

  assign old_row    = 6'(TRACKER_ENTRIES) + 6'(old_entry[IDX_W-1:0]);
  logic read_turn;

  assign old_store  = old_valid;
  assign read_grant = read_valid & ~(old_store & (read_old | ~OLD_MACROS)) & ~pre_valid;
  assign port_busy  = (old_valid & ~OLD_MACROS) | read_turn;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_turn <= 1'b0;
    end
    else if (read_grant) begin
      read_turn <= 1'b0;
    end
    else if (read_valid && pre_valid) begin
      read_turn <= 1'b1;
    end
  end

  logic               ram_ce;
  logic               ram_we;
  logic [5:0]         ram_addr;
  logic [DATA_W-1:0]  ram_wdata;

  always_comb begin
    ram_ce    = (old_valid & ~OLD_MACROS) | read_valid | pre_valid;
    ram_we    = (old_store & ~OLD_MACROS) | pre_valid;
    ram_addr  = read_row;
    ram_wdata = pre_data;
    if (old_store && !OLD_MACROS) begin
      ram_addr  = old_row;
      ram_wdata = old_data;
    end
    else if (pre_valid) begin
      ram_addr  = pre_entry;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================
  logic [DATA_W-1:0] ram_rdata;
  logic [STRB_W-1:0] strb_rdata;

  sram_merge_data u_data_low (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[HALF_W-1:0]),
    .rdata (ram_rdata[HALF_W-1:0])
  );

  sram_merge_data u_data_high (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[DATA_W-1:HALF_W]),
    .rdata (ram_rdata[DATA_W-1:HALF_W])
  );

  regfile_64x64 u_strobes (
    .clk   (clk),
    .ren   (read_grant),
    .raddr (read_row),
    .rdata (strb_rdata),
    .wen   (pre_valid),
    .waddr (pre_entry),
    .wdata (pre_strb),
    .wmask ({STRB_W{1'b1}})
  );

  // ==========================================================================
  // Accumulator
  // ==========================================================================
  logic merge_valid;
  logic merge_first;
  logic merge_old;
  logic merge_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
      merge_first <= 1'b0;
      merge_old   <= 1'b0;
      merge_last  <= 1'b0;
    end
    else begin
      merge_valid <= read_grant;
      merge_first <= read_first;
      merge_old   <= read_old;
      merge_last  <= read_last;
    end
  end

  // Old data of a tracker above 32 entries, written only by old_store and
  // read only by the first step of a merge (read_old)
  logic [DATA_W-1:0] old_rdata;

  if (OLD_MACROS) begin : g_old_macros
    logic       old_ce;
    logic [5:0] old_addr;

    assign old_ce   = old_valid | (read_valid & read_old);
    assign old_addr = old_store ? old_entry : read_row;

    sram_merge_data u_old_low (
      .clk   (clk),
      .ce    (old_ce),
      .we    (old_store),
      .addr  (old_addr),
      .wdata (old_data[HALF_W-1:0]),
      .rdata (old_rdata[HALF_W-1:0])
    );

    sram_merge_data u_old_high (
      .clk   (clk),
      .ce    (old_ce),
      .we    (old_store),
      .addr  (old_addr),
      .wdata (old_data[DATA_W-1:HALF_W]),
      .rdata (old_rdata[DATA_W-1:HALF_W])
    );
  end
  else begin : g_shared_rows
    assign old_rdata = '0;
  end

  logic [DATA_W-1:0] merged_data;
  logic [STRB_W-1:0] merged_strb;
  logic [STRB_W-1:0] row_strb;

  assign row_strb = merge_old ? '0 : strb_rdata;

  // The data select takes old data whenever no merge step loads, so the late
  // old_fast decision only reaches the clock gate enable.
  logic take_old;

  assign take_old = old_valid & ~merge_valid;

  always_comb begin
    for (int unsigned index = 0; index < STRB_W; index++) begin
      if (take_old) begin
        merged_data[8*index +: 8] = old_data[8*index +: 8];
      end
      else if (OLD_MACROS && merge_old) begin
        merged_data[8*index +: 8] = old_rdata[8*index +: 8];
      end
      else if (merge_first) begin
        merged_data[8*index +: 8] = ram_rdata[8*index +: 8];
      end
      else if (row_strb[index]) begin
        merged_data[8*index +: 8] = ram_rdata[8*index +: 8];
      end
      else begin
        merged_data[8*index +: 8] = acc_data[8*index +: 8];
      end
    end
    if (take_old) begin
      merged_strb = '0;
    end
    else if (merge_first) begin
      merged_strb = row_strb;
    end
    else begin
      merged_strb = acc_strb | row_strb;
    end
  end

  logic acc_gated_clk;

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (merge_valid | old_fast),
    .test_enable (test_se),
    .gated_clk   (acc_gated_clk)
  );

  always_ff @(posedge acc_gated_clk) begin
    acc_data <= merged_data;
    acc_strb <= merged_strb;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_valid <= 1'b0;
    end
    else if (merge_valid & merge_last) begin
      acc_valid <= 1'b1;
    end
    else if (acc_taken) begin
      acc_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  assert property (@(posedge clk) disable iff (rst) !(pre_valid && port_busy));
  assert property (@(posedge clk) disable iff (rst) !(read_turn && !read_valid));
  assert property (@(posedge clk) disable iff (rst) !(merge_valid && acc_valid && !acc_taken));
  assert property (@(posedge clk) disable iff (rst) !(old_fast && (merge_valid || (acc_valid && !acc_taken))));

endmodule
