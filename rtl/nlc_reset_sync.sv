// ============================================================================
// nlc_reset_sync.sv
// Reset synchronizer, active-low in, active-high out
// ============================================================================

module nlc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic sample_q;
  logic rst_q;

  always_ff @(posedge clk) begin
    sample_q <= rst_n;
    rst_q    <= ~sample_q;
  end

  assign rst = rst_q;

endmodule
