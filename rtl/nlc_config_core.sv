// ============================================================================
// nlc_config_core.sv
// Pending and in-force configurations with replicated copies
// ============================================================================

module nlc_config_core #(
  parameter int TERMS = 10
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [36+TERMS:0] hold,
  input  logic              take,
  input  logic              boundary,
  output logic [4:0]        step,
  output logic [3:0]        leak,
  output logic [3:0]        frames,
  output logic [TERMS-1:0]  term_enable,
  output logic              changed,
  output logic [23:0]       raw_taps_q,
  output logic [TERMS-1:0]  raw_enable_q,
  output logic [23:0]       cor_taps_q,
  output logic [3:0]        closed_frames_q,
  output logic              closed_from_ring_q
);

  // ==========================================================================
  // Field layout, as in the ring
  // ==========================================================================

  localparam int CONFIG_WIDTH = 37 + TERMS;

  localparam logic [CONFIG_WIDTH-1:0] CONFIG_DEFAULT = {{TERMS{1'b0}}, 4'd8, 33'd0};

  logic [CONFIG_WIDTH-1:0] pending_q;
  logic [CONFIG_WIDTH-1:0] in_force_q;
  logic                    pending_from_ring_q;
  logic                    in_force_from_ring_q;
  logic [23:0]             taps;

  assign taps        = in_force_q[23:0];
  assign step        = in_force_q[28:24];
  assign leak        = in_force_q[32:29];
  assign frames      = in_force_q[36:33];
  assign term_enable = in_force_q[CONFIG_WIDTH-1:37];

  // ==========================================================================
  // Pending and in force
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q           <= CONFIG_DEFAULT;
      pending_from_ring_q <= 1'b0;
    end else if (take) begin
      pending_q           <= hold;
      pending_from_ring_q <= 1'b1;
    end
  end

  assign changed = pending_q != in_force_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_force_q           <= CONFIG_DEFAULT;
      in_force_from_ring_q <= 1'b0;
    end else if (boundary) begin
      in_force_q           <= pending_q;
      in_force_from_ring_q <= pending_from_ring_q;
    end
  end

  // Length and origin of the accumulation just closed
  always_ff @(posedge clk) begin
    if (rst) begin
      closed_frames_q    <= 4'd8;
      closed_from_ring_q <= 1'b0;
    end else if (boundary) begin
      closed_frames_q    <= frames;
      closed_from_ring_q <= in_force_from_ring_q;
    end
  end

  // ==========================================================================
  // Replicated copies, one stage from the in-force register
  // ==========================================================================

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      raw_taps_q <= '0;
    end else begin
      raw_taps_q <= taps;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      raw_enable_q <= '0;
    end else begin
      raw_enable_q <= term_enable;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      cor_taps_q <= '0;
    end else begin
      cor_taps_q <= taps;
    end
  end

endmodule
