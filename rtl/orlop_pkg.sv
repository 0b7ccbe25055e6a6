// ----------------------------------------------------------------------------
// orlop_pkg.sv : shared widths, types and the Hsiao code
// ----------------------------------------------------------------------------
package orlop_pkg;

  // ==========================================================================
  // Widths and depths
  // ==========================================================================
  localparam int unsigned LINE_W       = 34;
  localparam int unsigned DATA_W       = 512;
  localparam int unsigned STRB_W       = 64;
  localparam int unsigned ID_W         = 8;
  localparam int unsigned LEN_W        = 8;
  localparam int unsigned FIELD_W      = 32;
  localparam int unsigned HALF_W       = 256;
  localparam int unsigned CHECK_W      = 10;
  localparam int unsigned BQ_DEPTH     = 128;
  localparam int unsigned BQ_IDX_W     = 7;
  localparam int unsigned RQ_DEPTH     = 128;
  localparam int unsigned RRQ_DEPTH    = 128;
  localparam int unsigned FILL_SLOTS   = 28;
  localparam int unsigned SLOT_W       = 5;
  localparam int unsigned LINE_BUFFERS = 2;
  localparam int unsigned WB_BUFFERS   = 2;
  localparam int unsigned CLINE_W      = 30;
  localparam int unsigned ENTRY_W      = 6;

  // ==========================================================================
  // AXI responses and scheduler opcodes
  // ==========================================================================
  typedef enum logic [1:0] {
    RESP_OKAY   = 2'd0,
    RESP_EXOKAY = 2'd1,
    RESP_SLVERR = 2'd2,
    RESP_DECERR = 2'd3
  } resp_t;

  typedef enum logic [1:0] {
    OP_READ   = 2'd0,
    OP_WRITE  = 2'd1,
    OP_WRITEX = 2'd2
  } sch_op_t;

  // ==========================================================================
  // Requests from the AXI front end
  // ==========================================================================
  // REQ_CONFIG is a packet write or a register read of the window.
  typedef enum logic [1:0] {
    REQ_DATA   = 2'd0,
    REQ_ERROR  = 2'd1,
    REQ_CONFIG = 2'd2
  } req_kind_t;

  typedef struct packed {
    req_kind_t                kind;
    resp_t                    resp;
    logic [ID_W-1:0]          id;
    logic [LINE_W-1:0]        line;
    logic [BQ_IDX_W-1:0]      bidx;
    logic [STRB_W-1:0]        strb;
    logic                     strobed;
    logic [DATA_W-1:0]        data;
  } wreq_t;

  typedef struct packed {
    req_kind_t                kind;
    resp_t                    resp;
    logic [ID_W-1:0]          id;
    logic [LEN_W-1:0]         len;
    logic [LINE_W-1:0]        line;
  } rreq_t;

  // ==========================================================================
  // R order queue push
  // ==========================================================================
  typedef enum logic [1:0] {
    RK_DATA  = 2'd0,
    RK_ZERO  = 2'd1,
    RK_ERROR = 2'd2,
    RK_REG   = 2'd3
  } rkind_t;

  typedef struct packed {
    rkind_t                   kind;
    resp_t                    resp;
    logic [ID_W-1:0]          id;
    logic [LEN_W-1:0]         len;
  } rq_push_t;

  // ==========================================================================
  // Read return queue entry
  // ==========================================================================
  typedef enum logic [1:0] {
    RET_DATA = 2'd0,
    RET_RMW  = 2'd1,
    RET_FILL = 2'd2
  } ret_kind_t;

  typedef struct packed {
    ret_kind_t                kind;
    logic                     from_slot;
    logic [SLOT_W-1:0]        slot;
    logic [3:0]               offset;
    logic [FIELD_W-1:0]       field;
    logic [ENTRY_W-1:0]       entry;
  } rrq_t;

  // ==========================================================================
  // Check field
  // ==========================================================================
  localparam logic [FIELD_W-1:0] ZERO_FIELD = 32'h0070_0000;

  function automatic logic field_zero(input logic [FIELD_W-1:0] field);
    field_zero = (field[20] & field[21]) | (field[20] & field[22]) | (field[21] & field[22]);
  endfunction

  function automatic logic field_poison(input logic [FIELD_W-1:0] field);
    field_poison = (field[23] & field[24]) | (field[23] & field[25]) | (field[24] & field[25]);
  endfunction

  function automatic logic [FIELD_W-1:0] make_field(input logic [2*CHECK_W-1:0] check,
                                                    input logic                 zero,
                                                    input logic                 poison);
    make_field = {6'b0, {3{poison}}, {3{zero}}, check};
  endfunction

  // ==========================================================================
  // Hsiao (266,256) code
  // ==========================================================================
  // Columns of H: the 120 weight-3 patterns of 10 bits in increasing value,
  // then the first 136 weight-5 patterns in increasing value.
  function automatic logic [HALF_W-1:0][CHECK_W-1:0] hsiao_columns();
    logic [HALF_W-1:0][CHECK_W-1:0] columns;
    int unsigned count;
    columns = '0;
    count   = 0;
    for (int unsigned weight = 3; weight <= 5; weight += 2) begin
      for (int unsigned value = 0; value < 1024; value++) begin
        if ($countones(value[CHECK_W-1:0]) == weight && count < HALF_W) begin
          columns[count] = value[CHECK_W-1:0];
          count++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [HALF_W-1:0][CHECK_W-1:0] HSIAO_COLUMNS = hsiao_columns();

  // Row i selects the data bits that check bit i covers.
  function automatic logic [CHECK_W-1:0][HALF_W-1:0] hsiao_rows();
    logic [CHECK_W-1:0][HALF_W-1:0] rows;
    for (int unsigned row = 0; row < CHECK_W; row++) begin
      for (int unsigned column = 0; column < HALF_W; column++) begin
        rows[row][column] = HSIAO_COLUMNS[column][row];
      end
    end
    return rows;
  endfunction

  localparam logic [CHECK_W-1:0][HALF_W-1:0] HSIAO_ROWS = hsiao_rows();

  function automatic logic [CHECK_W-1:0] hsiao_check(input logic [HALF_W-1:0] data);
    logic [CHECK_W-1:0] check;
    for (int unsigned row = 0; row < CHECK_W; row++) begin
      check[row] = ^(data & HSIAO_ROWS[row]);
    end
    return check;
  endfunction

  // ==========================================================================
  // Core command descriptor
  // ==========================================================================
  typedef struct packed {
    sch_op_t                  op;
    logic [LINE_W-1:0]        addr;
    logic                     has_data;
    logic                     has_entry;
    logic [ENTRY_W-1:0]       entry;
    rrq_t                     rrq;
  } cmd_t;

endpackage
