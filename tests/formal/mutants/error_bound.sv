// ============================================================================
// error_bound.sv
// Error word of the corrected filter within 2^16
// ============================================================================

module error_bound (
  input logic        clk,
  input logic [63:0] current,
  input logic [63:0] previous,
  input logic [23:0] taps
);

  logic [24:0] sum_q;

  nlc_sym_fir #(.IN_WIDTH (16), .SIGN_ONLY (1'b0)) u_filter (
    .clk (clk), .current (current), .previous (previous), .taps (taps),
    .sum_q (sum_q), .sign_neg_q (), .sign_zero_q ()
  );

  // Edges since power-up, saturating at 3
  logic [1:0] edges = '0;

  always_ff @(posedge clk) begin
    if (edges != 2'd3)
      edges <= edges + 1'b1;
  end

  // The pipeline holds legal values once each stage has been clocked
  always_comb begin
    if (edges == 2'd3) begin
      assert ($signed(sum_q) >= -32'sd8388352 && $signed(sum_q) <= 32'sd8388608);
      assert ($signed(sum_q[24:7]) >= -32'sd65534 && $signed(sum_q[24:7]) <= 32'sd65536);
    end
  end

  // Both limits are met
  always_comb begin
    cover (edges == 2'd3 && $signed(sum_q[24:7]) == 32'sd65536);
    cover (edges == 2'd3 && $signed(sum_q[24:7]) == -32'sd65534);
  end

endmodule
