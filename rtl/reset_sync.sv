// ----------------------------------------------------------------------------
// reset_sync.sv : two-stage synchronizer for the external reset
// ----------------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_n_meta;
  logic rst_n_sync;

  // The first stage feeds only the second, so the pair is a plain synchronizer
  // chain with no reset of its own.
  always_ff @(posedge clk) begin
    rst_n_meta <= rst_n;
    rst_n_sync <= rst_n_meta;
  end

  assign rst = ~rst_n_sync;

endmodule
