// ============================================================================
// nlc_ring.sv
// Register ring, configuration and ring-side handshake
// ============================================================================

module nlc_ring #(
  parameter int TERMS = 10
) (
  input  logic                 ring_clk,
  input  logic                 ring_rst,
  input  logic                 scan_en,
  input  logic                 ring_shift,
  input  logic                 ring_capture,
  input  logic                 ring_update,
  input  logic                 ring_sdi,
  output logic                 ring_sdo,
  input  logic                 req,
  output logic                 ack,
  input  logic [16*TERMS+43:0] snapshot,
  output logic [36+TERMS:0]    hold
);

  // ==========================================================================
  // Field layout
  // ==========================================================================

  localparam int CONFIG_WIDTH = 37 + TERMS;
  localparam int READ_WIDTH   = 16 * TERMS + 44;
  localparam int RING_WIDTH   = CONFIG_WIDTH + READ_WIDTH;
  localparam int FRAMES_LSB   = 33;

  localparam logic [3:0] FRAMES_MIN = 4'd8;
  localparam logic [3:0] FRAMES_MAX = 4'd14;

  localparam logic [CONFIG_WIDTH-1:0] CONFIG_DEFAULT = {{TERMS{1'b0}}, FRAMES_MIN, 33'd0};

  logic [RING_WIDTH-1:0]   ring_q;
  logic [CONFIG_WIDTH-1:0] config_q;
  logic [CONFIG_WIDTH-1:0] hold_q;
  logic [READ_WIDTH-1:0]   readback_q;
  logic                    ack_q;

  // ==========================================================================
  // Ring register
  // ==========================================================================

  logic ring_gclk;

  nlc_clock_gate ring_gate (
    .clk         (ring_clk),
    .enable      (ring_shift | ring_capture | ring_rst),
    .test_enable (scan_en),
    .gclk        (ring_gclk)
  );

  always_ff @(posedge ring_gclk) begin
    if (ring_rst) begin
      ring_q <= '0;
    end else if (ring_capture) begin
      ring_q <= {readback_q, config_q};
    end else if (ring_shift) begin
      ring_q <= {ring_sdi, ring_q[RING_WIDTH-1:1]};
    end
  end

  assign ring_sdo = ring_q[0];

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [3:0]              frames_written;
  logic [3:0]              frames_clamped;
  logic [CONFIG_WIDTH-1:0] config_written;

  assign frames_written = ring_q[FRAMES_LSB+3:FRAMES_LSB];

  assign frames_clamped = (frames_written < FRAMES_MIN) ? FRAMES_MIN :
                          (frames_written > FRAMES_MAX) ? FRAMES_MAX :
                          frames_written;

  assign config_written = {ring_q[CONFIG_WIDTH-1:FRAMES_LSB+4], frames_clamped, ring_q[FRAMES_LSB-1:0]};

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      config_q <= CONFIG_DEFAULT;
    end else if (ring_update) begin
      config_q <= config_written;
    end
  end

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic req_synced;
  logic copy;

  nlc_sync #(
    .WIDTH (1)
  ) req_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (req),
    .q   (req_synced)
  );

  assign copy = req_synced & ~ack_q & ~ring_rst;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= req_synced;
    end
  end

  assign ack = ack_q;

  // readback from the snapshot
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      readback_q <= '0;
    end else if (copy) begin
      readback_q <= snapshot;
    end
  end

  // The hold register has no reset, because the core reads it only while ack is high.
  always_ff @(posedge ring_clk) begin
    if (copy) begin
      hold_q <= config_q;
    end
  end

  assign hold = hold_q;

endmodule
