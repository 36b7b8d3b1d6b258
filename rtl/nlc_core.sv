// ============================================================================
// nlc_core.sv
// Core clock domain of the estimator
// ============================================================================

module nlc_core #(
  parameter int TERMS = 10
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 s_raw_tvalid,
  input  logic [47:0]          s_raw_tdata,
  input  logic                 s_cor_tvalid,
  input  logic [63:0]          s_cor_tdata,
  output logic                 m_coef_tvalid,
  output logic [16*TERMS-1:0]  m_coef_tdata,
  output logic                 req,
  input  logic                 ack,
  output logic [16*TERMS+43:0] snapshot,
  input  logic [36+TERMS:0]    hold
);

  localparam int SLICE_GROUPS    = 4;
  localparam int TERMS_PER_ERROR = 2;
  localparam int ERROR_COPIES    = (TERMS + TERMS_PER_ERROR - 1) / TERMS_PER_ERROR;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [4:0]       step;
  logic [3:0]       leak;
  logic [3:0]       frames;
  logic [TERMS-1:0] term_enable;
  logic             config_changed;
  logic [23:0]      raw_taps_q;
  logic [TERMS-1:0] raw_enable_q;
  logic [23:0]      cor_taps_q;
  logic [3:0]       closed_frames_q;
  logic             closed_from_ring_q;
  logic             boundary;
  logic             take;

  nlc_config_core #(
    .TERMS (TERMS)
  ) u_config_core (
    .clk                (clk),
    .rst                (rst),
    .hold               (hold),
    .take               (take),
    .boundary           (boundary),
    .step               (step),
    .leak               (leak),
    .frames             (frames),
    .term_enable        (term_enable),
    .changed            (config_changed),
    .raw_taps_q         (raw_taps_q),
    .raw_enable_q       (raw_enable_q),
    .cor_taps_q         (cor_taps_q),
    .closed_frames_q    (closed_frames_q),
    .closed_from_ring_q (closed_from_ring_q)
  );

  // ==========================================================================
  // Raw path, R0 to the signs at C4
  // ==========================================================================

  logic [TERMS-1:0] sign_neg;
  logic [TERMS-1:0] sign_zero;

  nlc_raw_path #(
    .TERMS (TERMS)
  ) u_raw_path (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .raw_data    (s_raw_tdata),
    .taps        (raw_taps_q),
    .term_enable (raw_enable_q),
    .sign_neg    (sign_neg),
    .sign_zero   (sign_zero)
  );

  // ==========================================================================
  // Corrected filter, C0 to C3
  // ==========================================================================

  logic [63:0] cor_input_q;
  logic [63:0] cor_delay_q;
  logic [17:0] cor_error;
  logic [6:0]  cor_fraction_unused;
  logic        cor_sign_neg_unused;
  logic        cor_sign_zero_unused;

  always_ff @(posedge clk) begin
    cor_input_q <= s_cor_tdata;
    cor_delay_q <= cor_input_q;
  end

  nlc_sym_fir #(
    .IN_WIDTH  (16),
    .SIGN_ONLY (1'b0)
  ) u_cor_filter (
    .clk         (clk),
    .current     (cor_input_q),
    .previous    (cor_delay_q),
    .taps        (cor_taps_q),
    .sum_q       ({cor_error, cor_fraction_unused}),
    .sign_neg_q  (cor_sign_neg_unused),
    .sign_zero_q (cor_sign_zero_unused)
  );

  // ==========================================================================
  // Error broadcast, C4
  // ==========================================================================

  // One copy of e per pair of correlators
  logic [ERROR_COPIES-1:0][17:0] error_q;

  for (genvar c = 0; c < ERROR_COPIES; c++) begin : g_error
    (* keep *)
    always_ff @(posedge clk) begin
      error_q[c] <= cor_error;
    end
  end

  // ==========================================================================
  // Frame control
  // ==========================================================================

  logic                          accumulate_q;
  logic                          first_q;
  logic                          last_q;
  logic [TERMS-1:0]              correlator_enable_q;
  logic [TERMS*SLICE_GROUPS-1:0] correlator_first_q;
  logic                          dump_load_q;
  logic                          update_q;
  logic                          strobe_q;

  nlc_frame_ctrl #(
    .TERMS        (TERMS),
    .SLICE_GROUPS (SLICE_GROUPS)
  ) u_frame_ctrl (
    .clk                 (clk),
    .rst                 (rst),
    .raw_valid           (s_raw_tvalid),
    .cor_valid           (s_cor_tvalid),
    .frames              (frames),
    .term_enable         (term_enable),
    .config_changed      (config_changed),
    .boundary            (boundary),
    .accumulate_q        (accumulate_q),
    .first_q             (first_q),
    .last_q              (last_q),
    .correlator_enable_q (correlator_enable_q),
    .correlator_first_q  (correlator_first_q),
    .dump_load_q         (dump_load_q),
    .update_q            (update_q),
    .strobe_q            (strobe_q)
  );

  // ==========================================================================
  // Correlators, C5
  // ==========================================================================

  logic [32*TERMS-1:0] acc;
  logic [TERMS-1:0]    acc_saturated;

  for (genvar k = 0; k < TERMS; k++) begin : g_corr
    nlc_correlator #(
      .SLICE_GROUPS (SLICE_GROUPS)
    ) u_correlator (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .enable      (correlator_enable_q[k]),
      .error       (error_q[k / TERMS_PER_ERROR]),
      .sign_neg    (sign_neg[k]),
      .sign_zero   (sign_zero[k]),
      .first       (correlator_first_q[k*SLICE_GROUPS +: SLICE_GROUPS]),
      .acc_q       (acc[32*k +: 32]),
      .saturated_q (acc_saturated[k])
    );
  end

  // ==========================================================================
  // Band power, P1 to P5
  // ==========================================================================

  logic [31:0] power;
  logic        power_limit;
  logic        power_ready_q;

  nlc_band_power u_band_power (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .error      (cor_error),
    .accumulate (accumulate_q),
    .first      (first_q),
    .last       (last_q),
    .frames     (closed_frames_q),
    .power      (power),
    .limit      (power_limit),
    .ready_q    (power_ready_q)
  );

  // ==========================================================================
  // Dump and coefficients, C6 and C7
  // ==========================================================================

  logic [16*TERMS-1:0] coef_q;
  logic                acc_saturated_q;
  logic                coef_saturated_q;

  nlc_coef_update #(
    .TERMS (TERMS)
  ) u_coef_update (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .dump_load        (dump_load_q),
    .update           (update_q),
    .strobe           (strobe_q),
    .acc              (acc),
    .acc_saturated    (acc_saturated),
    .step             (step),
    .leak             (leak),
    .term_enable      (term_enable),
    .coef_q           (coef_q),
    .acc_saturated_q  (acc_saturated_q),
    .coef_saturated_q (coef_saturated_q)
  );

  assign m_coef_tvalid = strobe_q;
  assign m_coef_tdata  = coef_q;

  // ==========================================================================
  // Snapshot and handshake
  // ==========================================================================

  logic ack_synced;

  nlc_sync #(
    .WIDTH (1)
  ) ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (ack),
    .q   (ack_synced)
  );

  // The power sum closes one edge after the coefficients, so its ready flag
  // starts the handshake.
  logic req_q;
  logic start;

  assign start = power_ready_q & ~req_q & ~ack_synced & ~rst;
  assign take  = req_q & ack_synced;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_q <= 1'b0;
    end else if (take) begin
      req_q <= 1'b0;
    end else if (start) begin
      req_q <= 1'b1;
    end
  end

  assign req = req_q;

  // Update count
  logic [7:0] sequence_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_q <= '0;
    end else if (update_q) begin
      sequence_q <= sequence_q + 1'b1;
    end
  end

  // The snapshot has no reset and holds through a core reset, because the
  // ring side may still be copying it on a request from before the reset.
  logic [16*TERMS+43:0] snapshot_q;
  logic [3:0]           status;

  assign status = {closed_from_ring_q, power_limit, coef_saturated_q, acc_saturated_q};

  always_ff @(posedge clk) begin
    if (start) begin
      snapshot_q <= {status, sequence_q, power, coef_q};
    end
  end

  assign snapshot = snapshot_q;

endmodule
