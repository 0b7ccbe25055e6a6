// ----------------------------------------------------------------------------
// check_maint.sv : check cache flush and check line init
// ----------------------------------------------------------------------------
module check_maint
  import orlop_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               flush_start,
  input  logic               init_start,
  input  logic [LINE_W-1:0]  init_first,
  input  logic [31:0]        init_count,
  output logic               flush_busy,
  output logic               init_busy,
  output logic               maint_busy,

  input  logic               quiet,
  input  logic               write_back_idle,
  input  logic               cmd_idle,

  output logic               walk_valid,
  output logic [3:0]         walk_group,
  input  logic               walk_found,
  output logic               invalidate_all,

  output logic               init_valid,
  output logic [LINE_W-1:0]  init_addr,
  input  logic               init_taken
);

  typedef enum logic [2:0] {
    MAINT_IDLE,
    MAINT_DRAIN,
    MAINT_WALK,
    MAINT_FLUSH_END,
    MAINT_INIT_WRITE,
    MAINT_INIT_END
  } maint_state_t;

  maint_state_t       state;
  logic               busy;
  logic               init_mode;
  logic [3:0]         group;
  logic [LINE_W-1:0]  write_addr;
  logic [31:0]        write_left;

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // The walk stays on a group of 16 sets until it holds no dirty line, so one
  // pass visits each set once and each dirty line takes one write-back.
  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= MAINT_IDLE;
      busy       <= 1'b0;
      init_mode  <= 1'b0;
      group      <= '0;
      write_addr <= '0;
      write_left <= '0;
    end
    else begin
      case (state)
        MAINT_IDLE: begin
          group <= '0;
          if (flush_start | init_start) begin
            state      <= MAINT_DRAIN;
            busy       <= 1'b1;
            init_mode  <= init_start;
            write_addr <= init_first;
            write_left <= init_count;
          end
        end

        MAINT_DRAIN: begin
          if (quiet) begin
            state <= MAINT_WALK;
          end
        end

        MAINT_WALK: begin
          if (!walk_found) begin
            group <= group + 1'b1;
            if (group == 4'd15) begin
              state <= MAINT_FLUSH_END;
            end
          end
        end

        MAINT_FLUSH_END: begin
          if (write_back_idle & cmd_idle) begin
            state <= init_mode ? MAINT_INIT_WRITE : MAINT_IDLE;
            busy  <= init_mode;
          end
        end

        MAINT_INIT_WRITE: begin
          if (init_taken) begin
            write_addr <= write_addr + 1'b1;
            write_left <= write_left - 1'b1;
            if (write_left == 32'd1) begin
              state <= MAINT_INIT_END;
            end
          end
        end

        MAINT_INIT_END: begin
          if (cmd_idle) begin
            state <= MAINT_IDLE;
            busy  <= 1'b0;
          end
        end

        default: begin
          state <= MAINT_IDLE;
          busy  <= 1'b0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  // A flop equal to the state not being idle, so that L1 holds from a register
  assign maint_busy     = busy;
  assign flush_busy     = maint_busy & ~init_mode;
  assign init_busy      = maint_busy & init_mode;

  assign walk_valid     = (state == MAINT_WALK);
  assign walk_group     = group;
  assign invalidate_all = (state == MAINT_WALK) & ~walk_found & (group == 4'd15);

  assign init_valid     = (state == MAINT_INIT_WRITE);
  assign init_addr      = write_addr;

endmodule
