// ============================================================================
// megrez_nlc.sv
// Megrez-NLC nonlinearity estimator top
// ============================================================================

`ifndef NLC_TERMS
`define NLC_TERMS 10
`endif

module megrez_nlc #(
  parameter int TERMS = `NLC_TERMS
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                s_raw_tvalid,
  input  logic [47:0]         s_raw_tdata,
  input  logic                s_cor_tvalid,
  input  logic [63:0]         s_cor_tdata,
  output logic                m_coef_tvalid,
  output logic [16*TERMS-1:0] m_coef_tdata,
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                ring_shift,
  input  logic                ring_capture,
  input  logic                ring_update,
  input  logic                ring_sdi,
  output logic                ring_sdo,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  logic                 rst;
  logic                 ring_rst;
  logic                 req;
  logic                 ack;
  logic [16*TERMS+43:0] snapshot;
  logic [36+TERMS:0]    hold;

  // ==========================================================================
  // Resets
  // ==========================================================================

  nlc_reset_sync core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  nlc_reset_sync ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // ==========================================================================
  // Core domain
  // ==========================================================================

  nlc_core #(
    .TERMS (TERMS)
  ) core (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .s_raw_tvalid  (s_raw_tvalid),
    .s_raw_tdata   (s_raw_tdata),
    .s_cor_tvalid  (s_cor_tvalid),
    .s_cor_tdata   (s_cor_tdata),
    .m_coef_tvalid (m_coef_tvalid),
    .m_coef_tdata  (m_coef_tdata),
    .req           (req),
    .ack           (ack),
    .snapshot      (snapshot),
    .hold          (hold)
  );

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  nlc_ring #(
    .TERMS (TERMS)
  ) ring (
    .ring_clk     (ring_clk),
    .ring_rst     (ring_rst),
    .scan_en      (scan_en),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_sdi     (ring_sdi),
    .ring_sdo     (ring_sdo),
    .req          (req),
    .ack          (ack),
    .snapshot     (snapshot),
    .hold         (hold)
  );

  // Scan chains are stitched by the flow after synthesis.
  assign scan_out = '0;

endmodule
