// -----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift-mode testbench of the stitched netlist
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

  parameter int PERIOD_PS = 10000;

  logic              clk      = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode with both resets released
  megrez_nlc dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .s_raw_tvalid (1'b0),
    .s_raw_tdata  ('0),
    .s_cor_tvalid (1'b0),
    .s_cor_tdata  ('0),
    .m_coef_tvalid(),
    .m_coef_tdata (),
    .ring_clk     (ring_clk),
    .ring_rst_n   (1'b1),
    .ring_shift   (1'b0),
    .ring_capture (1'b0),
    .ring_update  (1'b0),
    .ring_sdi     (1'b0),
    .ring_sdo     (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(PERIOD_PS / 2 * 1ps) begin
    clk      = ~clk;
    ring_clk = ~ring_clk;
  end

  // ===========================================================================
  // Pattern
  // ===========================================================================

  // One 31-bit Fibonacci LFSR (x^31 + x^28 + 1) per chain, each from its own seed
  logic [30:0]       lfsr [CHAINS];
  logic [CHAINS-1:0] sampled;
  int                cycles;
  int                trace;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2000;
    trace = $fopen("scan_shift.trace", "w");
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 31'h1234567 * (chain + 1) + 31'h55;

    // Outputs are sampled at the falling edge, before the next input bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      sampled = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][30];
        lfsr[chain]    = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
      end
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, sampled);
    end

    $fdisplay(trace, "end");
    $fclose(trace);
    $finish;
  end

endmodule
