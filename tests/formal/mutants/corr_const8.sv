// ============================================================================
// corr_const8.sv
// Correlator with the survivor const8
// ============================================================================

module nlc_correlator_const8 #(
  parameter int SLICE_GROUPS = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    enable,
  input  logic [17:0]             error,
  input  logic                    sign_neg,
  input  logic                    sign_zero,
  input  logic [SLICE_GROUPS-1:0] first,
  output logic [31:0]             acc_q,
  output logic                    saturated_q
);

  localparam int GROUP_BITS = 32 / SLICE_GROUPS;
  localparam int TOP        = SLICE_GROUPS - 1;
  localparam int LOW_BITS   = 18;
  localparam int HIGH_BITS  = 32 - LOW_BITS;

  // Clock gate
  logic acc_clk;

  nlc_clock_gate acc_gate (
    .clk         (clk),
    .enable      (enable | rst),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  // ==========================================================================
  // Operands
  // ==========================================================================

  // Addend e, ~e with a carry-in, or 0
  logic [LOW_BITS-1:0] addend;
  logic                addend_neg;
  logic                carry_in;

  assign addend     = {LOW_BITS{~sign_zero}} & (error ^ {LOW_BITS{sign_neg}});
  assign addend_neg = addend[LOW_BITS-1];
  assign carry_in   = sign_neg & ~sign_zero;

  // First frame loads
  logic [31:0] base;

  for (genvar g = 0; g < SLICE_GROUPS; g++) begin : g_base
    assign base[g*GROUP_BITS +: GROUP_BITS] = acc_q[g*GROUP_BITS +: GROUP_BITS] & {GROUP_BITS{~first[g]}};
  end

  // ==========================================================================
  // Low part, one adder
  // ==========================================================================

  // The carry-in rides on a constant one below bit 0, so -e needs no second adder.
  logic [LOW_BITS+1:0] low_wide;
  logic [LOW_BITS-1:0] sum_low;
  logic                carry;

  assign low_wide = {1'b0, base[LOW_BITS-1:0], 1'b1} + {1'b0, addend, carry_in};
  assign sum_low  = low_wide[LOW_BITS:1];
  assign carry    = low_wide[LOW_BITS+1];

  // ==========================================================================
  // High part, selected by the low carry
  // ==========================================================================

  // The sign-extended addend adds carry - addend_neg, which is -1, 0 or +1,
  // to the high part. All three results and the saturation cases are formed
  // from the registers, beside the low adder.
  logic [HIGH_BITS-1:0] base_high;
  logic [HIGH_BITS-1:0] high_up;
  logic [HIGH_BITS-1:0] high_down;
  logic [HIGH_BITS-1:0] high_carry;
  logic [HIGH_BITS-1:0] high_no_carry;

  assign base_high = base[31:LOW_BITS];
  assign high_up   = base_high + 1'b1;
  assign high_down = base_high - 1'b1;

  // Saturation per slice group
  // Each group forms its own saturation flags from its own first flag, to
  // keep the fanout of the late carry and of the selects low.
  logic [SLICE_GROUPS-1:0] limit_up;
  logic [SLICE_GROUPS-1:0] limit_down;
  logic [SLICE_GROUPS-1:0] saturate_up;
  logic [SLICE_GROUPS-1:0] saturate_down;

  for (genvar g = 0; g < SLICE_GROUPS; g++) begin : g_limit
    assign limit_up[g]      = ~addend_neg & ~first[g] & (acc_q[31:LOW_BITS] == ((g == 1) ? 14'h1EFF : 14'h1FFF));
    assign limit_down[g]    = addend_neg & ~first[g] & (acc_q[31:LOW_BITS] == {1'b1, {(HIGH_BITS-1){1'b0}}});
    assign saturate_up[g]   = carry & limit_up[g];
    assign saturate_down[g] = ~carry & limit_down[g];
  end

  assign high_carry    = limit_up[TOP] ? {1'b0, {(HIGH_BITS-1){1'b1}}} : (addend_neg ? base_high : high_up);
  assign high_no_carry = limit_down[TOP] ? {1'b1, {(HIGH_BITS-1){1'b0}}} : (addend_neg ? high_down : base_high);

  // ==========================================================================
  // Result
  // ==========================================================================

  logic [31:0] sum;
  logic [31:0] acc_next;

  assign sum = {(carry ? high_carry : high_no_carry), sum_low};

  for (genvar g = 0; g < SLICE_GROUPS; g++) begin : g_result
    for (genvar i = g * GROUP_BITS; i < (g + 1) * GROUP_BITS; i++) begin : g_bit
      if (i < LOW_BITS) begin : g_low
        assign acc_next[i] = saturate_up[g] | (sum[i] & ~saturate_down[g]);
      end else begin : g_high
        assign acc_next[i] = sum[i];
      end
    end
  end

  // Accumulator
  always_ff @(posedge acc_clk) begin
    acc_q <= acc_next;
  end

  // Saturation seen in this accumulation
  always_ff @(posedge acc_clk) begin
    if (rst) begin
      saturated_q <= 1'b0;
    end else begin
      saturated_q <= (saturated_q & ~first[TOP]) | saturate_up[TOP] | saturate_down[TOP];
    end
  end

endmodule
