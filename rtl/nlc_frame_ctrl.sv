// ============================================================================
// nlc_frame_ctrl.sv
// Frame qualification, accumulation count and update sequence
// ============================================================================

module nlc_frame_ctrl #(
  parameter int TERMS        = 10,
  parameter int SLICE_GROUPS = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          raw_valid,
  input  logic                          cor_valid,
  input  logic [3:0]                    frames,
  input  logic [TERMS-1:0]              term_enable,
  input  logic                          config_changed,
  output logic                          boundary,
  output logic                          accumulate_q,
  output logic                          first_q,
  output logic                          last_q,
  output logic [TERMS-1:0]              correlator_enable_q,
  output logic [TERMS*SLICE_GROUPS-1:0] correlator_first_q,
  output logic                          dump_load_q,
  output logic                          update_q,
  output logic                          strobe_q
);

  localparam int COUNT_WIDTH   = 14;
  localparam int SETTLE_CYCLES = 11;

  // ==========================================================================
  // Qualification, C0 to C3
  // ==========================================================================

  // Bit i of raw_valid_q holds the raw frame taken i + 1 edges ago, so at
  // the C0 edge t bits 5 to 7 hold the raw frames of t-6 to t-8.
  logic [7:0] raw_valid_q;
  logic       cor_valid_q;
  logic [3:0] qualified_q;
  logic       qualified;

  assign qualified = cor_valid & cor_valid_q & raw_valid_q[5] & raw_valid_q[6] & raw_valid_q[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      raw_valid_q <= '0;
      cor_valid_q <= 1'b0;
      qualified_q <= '0;
    end else begin
      raw_valid_q <= {raw_valid_q[6:0], raw_valid};
      cor_valid_q <= cor_valid;
      qualified_q <= {qualified_q[2:0], qualified};
    end
  end

  // ==========================================================================
  // Count and settle, C4
  // ==========================================================================

  logic [COUNT_WIDTH-1:0] count_q;
  logic [COUNT_WIDTH-1:0] count_mask;
  logic                   opening_q;
  logic [3:0]             settle_q;
  logic                   accumulate;
  logic                   terminal;

  // Terminal count 2^m - 1, with m below 8 taken as 8 and above 14 as 14
  always_comb begin
    for (int i = 0; i < COUNT_WIDTH; i++) begin
      count_mask[i] = (i < 8) || (4'(i) < frames);
    end
  end

  assign accumulate = qualified_q[3] & (settle_q == '0);
  assign terminal   = &(count_q | ~count_mask);
  assign boundary   = accumulate & terminal;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q   <= '0;
      opening_q <= 1'b1;
    end else if (accumulate) begin
      count_q   <= terminal ? '0 : count_q + 1'b1;
      opening_q <= terminal;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_q <= '0;
    end else if (boundary & config_changed) begin
      settle_q <= 4'(SETTLE_CYCLES);
    end else if (settle_q != '0) begin
      settle_q <= settle_q - 1'b1;
    end
  end

  // Frame flags
  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate_q        <= 1'b0;
      first_q             <= 1'b0;
      last_q              <= 1'b0;
      correlator_enable_q <= '0;
    end else begin
      accumulate_q        <= accumulate;
      first_q             <= opening_q;
      last_q              <= boundary;
      correlator_enable_q <= {TERMS{accumulate}} & term_enable;
    end
  end

  // First flag, one copy per correlator slice group
  for (genvar g = 0; g < TERMS * SLICE_GROUPS; g++) begin : g_first
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        correlator_first_q[g] <= 1'b0;
      end else begin
        correlator_first_q[g] <= opening_q;
      end
    end
  end

  // ==========================================================================
  // Update sequence, C5 to C7
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      dump_load_q <= 1'b0;
      update_q    <= 1'b0;
      strobe_q    <= 1'b0;
    end else begin
      dump_load_q <= last_q;
      update_q    <= dump_load_q;
      strobe_q    <= update_q;
    end
  end

endmodule
