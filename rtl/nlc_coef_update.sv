// ============================================================================
// nlc_coef_update.sv
// Dump, leak term and coefficient registers
// ============================================================================

module nlc_coef_update #(
  parameter int TERMS = 10
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  dump_load,
  input  logic                  update,
  input  logic                  strobe,
  input  logic [32*TERMS-1:0]   acc,
  input  logic [TERMS-1:0]      acc_saturated,
  input  logic [4:0]            step,
  input  logic [3:0]            leak,
  input  logic [TERMS-1:0]      term_enable,
  output logic [16*TERMS-1:0]   coef_q,
  output logic                  acc_saturated_q,
  output logic                  coef_saturated_q
);

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic dump_clk;
  logic coef_clk;
  logic leak_clk;
  logic leak_second_q;

  nlc_clock_gate dump_gate (
    .clk         (clk),
    .enable      (dump_load | rst),
    .test_enable (scan_en),
    .gclk        (dump_clk)
  );

  nlc_clock_gate coef_gate (
    .clk         (clk),
    .enable      (update | rst),
    .test_enable (scan_en),
    .gclk        (coef_clk)
  );

  nlc_clock_gate leak_gate (
    .clk         (clk),
    .enable      (strobe | leak_second_q | rst),
    .test_enable (scan_en),
    .gclk        (leak_clk)
  );

  // ==========================================================================
  // Closing configuration, one copy per term
  // ==========================================================================

  logic [TERMS-1:0][4:0] closing_step_q;
  logic [TERMS-1:0]      closing_enable_q;

  for (genvar k = 0; k < TERMS; k++) begin : g_closing
    (* keep *)
    always_ff @(posedge coef_clk) begin
      if (rst) begin
        closing_step_q[k]   <= '0;
        closing_enable_q[k] <= 1'b0;
      end else begin
        closing_step_q[k]   <= step;
        closing_enable_q[k] <= term_enable[k];
      end
    end
  end

  // ==========================================================================
  // Dump, C6
  // ==========================================================================

  logic signed [15:0] dump_q           [TERMS];
  logic [TERMS-1:0]   dump_saturated_q;

  for (genvar k = 0; k < TERMS; k++) begin : g_dump
    logic signed [31:0] shifted;
    logic               fits;

    assign shifted = $signed(acc[32*k +: 32]) >>> closing_step_q[k];
    assign fits    = (shifted[31:15] == '0) || (shifted[31:15] == '1);

    always_ff @(posedge dump_clk) begin
      dump_q[k] <= fits ? shifted[15:0] : {shifted[31], {15{~shifted[31]}}};
    end
  end

  always_ff @(posedge dump_clk) begin
    dump_saturated_q <= acc_saturated;
  end

  // ==========================================================================
  // Leak term, between updates
  // ==========================================================================

  // The term is formed in the two edges after an update, shift first and
  // subtraction second. The leak in force is then already the one that will
  // close the next accumulation, so no closing copy of the leak is kept.
  logic signed [15:0] leak_shift_q [TERMS];
  logic signed [15:0] leak_term_q  [TERMS];

  always_ff @(posedge clk) begin
    if (rst) begin
      leak_second_q <= 1'b0;
    end else begin
      leak_second_q <= strobe;
    end
  end

  for (genvar k = 0; k < TERMS; k++) begin : g_leak
    always_ff @(posedge leak_clk) begin
      if (leak == '0) begin
        leak_shift_q[k] <= '0;
      end else begin
        leak_shift_q[k] <= $signed(coef_q[16*k +: 16]) >>> leak;
      end
      leak_term_q[k] <= $signed(coef_q[16*k +: 16]) - leak_shift_q[k];
    end
  end

  // ==========================================================================
  // Coefficients, C7
  // ==========================================================================

  logic [TERMS-1:0] coef_overflow;

  for (genvar k = 0; k < TERMS; k++) begin : g_coef
    logic signed [16:0] total;
    logic signed [15:0] limited;

    assign total            = 17'(leak_term_q[k]) + 17'(dump_q[k]);
    assign coef_overflow[k] = total[16] ^ total[15];
    assign limited          = coef_overflow[k] ? {total[16], {15{~total[16]}}} : total[15:0];

    always_ff @(posedge coef_clk) begin
      if (rst) begin
        coef_q[16*k +: 16] <= '0;
      end else begin
        coef_q[16*k +: 16] <= closing_enable_q[k] ? limited : '0;
      end
    end
  end

  // Status of the closed accumulation
  always_ff @(posedge coef_clk) begin
    if (rst) begin
      acc_saturated_q  <= 1'b0;
      coef_saturated_q <= 1'b0;
    end else begin
      acc_saturated_q  <= |(dump_saturated_q & closing_enable_q);
      coef_saturated_q <= |(coef_overflow & closing_enable_q);
    end
  end

endmodule
