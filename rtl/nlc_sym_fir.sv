// ============================================================================
// nlc_sym_fir.sv
// Symmetric eight-tap filter with pre-add
// ============================================================================

module nlc_sym_fir #(
  parameter int IN_WIDTH  = 16,
  parameter bit SIGN_ONLY = 1'b0
) (
  input  logic                  clk,
  input  logic [4*IN_WIDTH-1:0] current,
  input  logic [4*IN_WIDTH-1:0] previous,
  input  logic [23:0]           taps,
  output logic [IN_WIDTH+8:0]   sum_q,
  output logic                  sign_neg_q,
  output logic                  sign_zero_q
);

  // Window registered outside at edge x, taps read for edge x+2, results
  // registered at edge x+3

  localparam int PAIR_WIDTH    = IN_WIDTH + 1;
  localparam int PRODUCT_WIDTH = IN_WIDTH + 7;
  localparam int SUM_WIDTH     = IN_WIDTH + 9;

  logic signed [IN_WIDTH-1:0]      window_high [4];
  logic signed [IN_WIDTH-1:0]      window_low  [4];
  logic signed [5:0]               tap         [4];
  logic signed [PAIR_WIDTH-1:0]    pair_q      [4];
  logic signed [PRODUCT_WIDTH-1:0] product_q   [4];
  logic signed [SUM_WIDTH-1:0]     sum;

  // Pair i holds w(7-i) and w(i)
  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign window_high[i] = current[(3-i)*IN_WIDTH +: IN_WIDTH];
    assign window_low[i]  = previous[i*IN_WIDTH +: IN_WIDTH];
    assign tap[i]         = taps[6*i +: 6];
  end

  // Pre-add
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      pair_q[i] <= PAIR_WIDTH'(window_high[i]) + PAIR_WIDTH'(window_low[i]);
    end
  end

  // Tap products
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      product_q[i] <= PRODUCT_WIDTH'(pair_q[i]) * PRODUCT_WIDTH'(tap[i]);
    end
  end

  // Filter sum
  assign sum = SUM_WIDTH'(product_q[0])
             + SUM_WIDTH'(product_q[1])
             + SUM_WIDTH'(product_q[2])
             + SUM_WIDTH'(product_q[3]);

  if (SIGN_ONLY) begin : g_sign
    always_ff @(posedge clk) begin
      sign_neg_q  <= sum[SUM_WIDTH-1];
      sign_zero_q <= sum == '0;
    end

    assign sum_q = '0;
  end else begin : g_sum
    always_ff @(posedge clk) begin
      sum_q <= sum;
    end

    assign sign_neg_q  = 1'b0;
    assign sign_zero_q = 1'b0;
  end

endmodule
