// ============================================================================
// nlc_clock_gate.sv
// Latch-based clock gate model
// ============================================================================

module nlc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic enable_latched;

  // The flow swaps this module for the kit's gate cell.
  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gclk = clk & enable_latched;

endmodule
