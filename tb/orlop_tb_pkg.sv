// ----------------------------------------------------------------------------
// orlop_tb_pkg.sv : testbench constants, records and check-field code
// ----------------------------------------------------------------------------
package orlop_tb_pkg;

  // ==========================================================================
  // Address map and fixed values
  // ==========================================================================
  localparam logic [39:0] CONFIG_BASE       = 40'hFF_FFFF_F000;
  localparam logic [33:0] CARVE_BASE_RESET  = 34'h2_0000_0000;
  localparam logic [33:0] CARVE_LIMIT_RESET = 34'h2_2000_0000;
  localparam logic [31:0] ID_VALUE          = 32'h4F52_4C50;
  localparam logic [31:0] ZERO_FIELD        = 32'h0070_0000;
  localparam int          TRACKER_ENTRIES   = 32;

  // AXI responses
  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // Scheduler opcodes
  localparam logic [1:0] OP_READ   = 2'd0;
  localparam logic [1:0] OP_WRITE  = 2'd1;
  localparam logic [1:0] OP_WRITEX = 2'd2;

  // Packet opcodes
  localparam logic [7:0] PKT_NOP         = 8'h00;
  localparam logic [7:0] PKT_SET_CARVE   = 8'h01;
  localparam logic [7:0] PKT_FLUSH       = 8'h02;
  localparam logic [7:0] PKT_INIT        = 8'h03;
  localparam logic [7:0] PKT_CLEAR_LOG   = 8'h04;
  localparam logic [7:0] PKT_SET_CONTROL = 8'h05;

  // Register line words
  localparam int REG_STATUS      = 1;
  localparam int REG_CONTROL     = 2;
  localparam int REG_CARVE_BASE  = 3;
  localparam int REG_CARVE_LIMIT = 5;
  localparam int REG_CE_COUNT    = 7;
  localparam int REG_UE_COUNT    = 8;
  localparam int REG_CE_LINE     = 9;
  localparam int REG_UE_LINE     = 11;

  // ==========================================================================
  // Records
  // ==========================================================================
  typedef enum logic [2:0] {
    KIND_DATA,
    KIND_BAD,
    KIND_DECERR,
    KIND_CONFIG,
    KIND_EMPTY
  } kind_t;

  // One state of a data line as the ports must show it. A ue state holds the
  // raw stored line in data.
  typedef struct packed {
    logic [511:0] data;
    logic         poison;
    logic         ue;
    logic         ce;
  } version_t;

  typedef struct packed {
    int           uid;
    logic [7:0]   id;
    logic [39:0]  addr;
    logic [7:0]   len;
    logic [2:0]   size;
    logic         keep;
    logic         strict;
  } ar_item_t;

  typedef struct packed {
    int           uid;
    logic [7:0]   id;
    logic [39:0]  addr;
    logic [7:0]   len;
    logic [2:0]   size;
    logic [63:0]  strb;
    logic [511:0] data;
    logic [1:0]   packet_resp;
    longint       w_end;
  } aw_item_t;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  strb;
    logic         last;
  } w_item_t;

  typedef struct packed {
    int           uid;
    longint       seq;
    logic [7:0]   id;
    logic [33:0]  line;
    kind_t        kind;
    logic [7:0]   len;
    int           low;
    int           beats;
    logic         keep;
  } read_t;

  typedef struct packed {
    int           uid;
    logic [7:0]   id;
    logic [33:0]  line;
    kind_t        kind;
    logic [1:0]   resp;
    logic         ue_event;
    logic         ce_event;
    int           version;
    logic         full;
    logic         zero;
    logic [511:0] data;
    int           writes_before;
    int           writex_before;
    logic         older_pending;
    longint       w_end;
  } write_t;

  typedef struct packed {
    logic [33:0]  addr;
    logic [511:0] data;
    longint       due;
  } return_t;

  typedef struct packed {
    longint       cycle;
    logic [1:0]   op;
    logic [33:0]  addr;
  } command_t;

  // Every input of the design that the bench drives
  typedef struct packed {
    logic         arvalid;
    logic [7:0]   arid;
    logic [39:0]  araddr;
    logic [7:0]   arlen;
    logic [2:0]   arsize;
    logic         awvalid;
    logic [7:0]   awid;
    logic [39:0]  awaddr;
    logic [7:0]   awlen;
    logic [2:0]   awsize;
    logic         wvalid;
    logic [511:0] wdata;
    logic [63:0]  wstrb;
    logic         wlast;
    logic         rready;
    logic         bready;
    logic         cmd_ready;
    logic         rd_valid;
    logic [511:0] rd_data;
    logic [33:0]  rd_addr;
  } drive_t;

  typedef struct packed {
    logic [33:0]  line;
    logic [7:0]   id;
    longint       start;
    int           uid;
    logic         busy;
  } hit_wait_t;

  typedef struct packed {
    logic [511:0] data;
    longint       start;
  } return_wait_t;

  // An AXI request as the bound checks see it: first_out is the first sample
  // at which a command, beat or response of the request was shown, and
  // idle_seen marks an idle output while that was overdue.
  typedef struct packed {
    int           uid;
    longint       sample;
    logic         write;
    logic [33:0]  line;
    logic [33:0]  check;
    longint       first_out;
    logic         beat_first;
    logic         idle_seen;
  } request_note_t;

  typedef struct packed {
    int           uid;
    logic [33:0]  line;
    logic [7:0]   id;
    longint       start;
    logic         zero;
    logic         excused;
    int           before_uid;
  } exact_wait_t;

  typedef struct packed {
    int           uid;
    logic [33:0]  line;
    longint       start;
    logic         late;
  } strict_return_t;

  // ==========================================================================
  // Hsiao (266,256) code
  // ==========================================================================
  // Columns are the 120 weight-3 patterns of 10 bits in increasing value,
  // then the first 136 weight-5 patterns. Row r holds bit r of every column.
  logic [255:0] hsiao_row [10];
  logic [9:0]   hsiao_col [256];

  function automatic void hsiao_build();
    int count;
    count = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 1024; value++) begin
        logic [9:0] pattern;
        pattern = value[9:0];
        if ($countones(pattern) == weight && count < 256) begin
          hsiao_col[count] = pattern;
          for (int row = 0; row < 10; row++) begin
            hsiao_row[row][count] = pattern[row];
          end
          count++;
        end
      end
    end
  endfunction

  function automatic logic [9:0] hsiao_check(input logic [255:0] data);
    logic [9:0] check;
    for (int row = 0; row < 10; row++) begin
      check[row] = ^(data & hsiao_row[row]);
    end
    return check;
  endfunction

  function automatic logic [19:0] line_check(input logic [511:0] data);
    return {hsiao_check(data[511:256]), hsiao_check(data[255:0])};
  endfunction

  function automatic logic [31:0] data_field(input logic [511:0] data);
    return {12'd0, line_check(data)};
  endfunction

  // ==========================================================================
  // Field votes and byte merge
  // ==========================================================================
  function automatic logic vote(input logic [2:0] copies);
    return (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
  endfunction

  function automatic logic [511:0] merge_bytes(input logic [511:0] old_data,
                                               input logic [511:0] new_data,
                                               input logic [63:0]  strb);
    logic [511:0] merged;
    for (int index = 0; index < 64; index++) begin
      merged[8*index +: 8] = strb[index] ? new_data[8*index +: 8] : old_data[8*index +: 8];
    end
    return merged;
  endfunction

endpackage
