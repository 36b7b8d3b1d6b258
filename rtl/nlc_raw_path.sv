// ============================================================================
// nlc_raw_path.sv
// Raw input, basis terms, basis filters and signs
// ============================================================================

module nlc_raw_path #(
  parameter int TERMS = 10
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [47:0]      raw_data,
  input  logic [23:0]      taps,
  input  logic [TERMS-1:0] term_enable,
  output logic [TERMS-1:0] sign_neg,
  output logic [TERMS-1:0] sign_zero
);

  // Raw frame sampled at edge t-6, signs registered at edge t+4

  localparam int SIGN_DELAY = 4;

  // ==========================================================================
  // R0 raw input
  // ==========================================================================

  // Only u = raw >>> 4 is used, so the low four bits of each lane are not
  // registered.
  logic [31:0] sample_q;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      sample_q[8*l +: 8] <= raw_data[12*l+4 +: 8];
    end
  end

  // ==========================================================================
  // R1 to R3 basis words
  // ==========================================================================

  logic [48*TERMS-1:0] basis;

  nlc_basis_gen #(
    .TERMS (TERMS)
  ) u_basis_gen (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .sample      (sample_q),
    .term_enable (term_enable),
    .basis       (basis)
  );

  // ==========================================================================
  // R4 to R6 basis filters and sign delays
  // ==========================================================================

  // Each filter has its own gate rather than sharing the generator's, so the
  // gated clock trees stay within their bands.
  for (genvar k = 0; k < TERMS; k++) begin : g_term
    logic        filter_clk;
    logic [47:0] previous_q;
    logic        neg_q;
    logic        zero_q;
    logic [1:0]  sign_delay_q [SIGN_DELAY];

    nlc_clock_gate u_gate (
      .clk         (clk),
      .enable      (term_enable[k] | rst),
      .test_enable (scan_en),
      .gclk        (filter_clk)
    );

    // Previous-frame half of the window
    always_ff @(posedge filter_clk) begin
      previous_q <= basis[48*k +: 48];
    end

    nlc_sym_fir #(
      .IN_WIDTH  (12),
      .SIGN_ONLY (1'b1)
    ) u_filter (
      .clk         (filter_clk),
      .current     (basis[48*k +: 48]),
      .previous    (previous_q),
      .taps        (taps),
      .sum_q       (),
      .sign_neg_q  (neg_q),
      .sign_zero_q (zero_q)
    );

    // Sign delays to the correlators
    always_ff @(posedge filter_clk) begin
      sign_delay_q[0] <= {neg_q, zero_q};
      for (int i = 1; i < SIGN_DELAY; i++) begin
        sign_delay_q[i] <= sign_delay_q[i-1];
      end
    end

    assign sign_neg[k]  = sign_delay_q[SIGN_DELAY-1][1];
    assign sign_zero[k] = sign_delay_q[SIGN_DELAY-1][0];
  end

endmodule
