// ============================================================================
// nlc_band_power.sv
// Residual band power sum and mean
// ============================================================================

module nlc_band_power (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [17:0] error,
  input  logic        accumulate,
  input  logic        first,
  input  logic        last,
  input  logic [3:0]  frames,
  output logic [31:0] power,
  output logic        limit,
  output logic        ready_q
);

  // ==========================================================================
  // Frame flags
  // ==========================================================================

  // The flags are registered at C4 together with the digit products of
  // their frame, and bit i of each pipe goes with the data i edges later.
  logic [3:1] accumulate_q;
  logic [3:1] first_q;
  logic [3:1] last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate_q <= '0;
      first_q      <= '0;
      last_q       <= '0;
      ready_q      <= 1'b0;
    end else begin
      accumulate_q <= {accumulate_q[2:1], accumulate};
      first_q      <= {first_q[2:1], first};
      last_q       <= {last_q[2:1], last};
      ready_q      <= last_q[3];
    end
  end

  // ==========================================================================
  // Square, P1 to P3
  // ==========================================================================

  // P1 takes the error word of C3 at the C4 edge.
  // e = high * 2^12 + middle * 2^6 + low, high signed, the others unsigned
  logic signed [6:0] high;
  logic signed [6:0] middle;
  logic signed [6:0] low;

  assign high   = 7'($signed(error[17:12]));
  assign middle = {1'b0, error[11:6]};
  assign low    = {1'b0, error[5:0]};

  // Digit products
  logic signed [12:0] high_high_q;
  logic signed [12:0] high_middle_q;
  logic signed [12:0] high_low_q;
  logic signed [12:0] middle_middle_q;
  logic signed [12:0] middle_low_q;
  logic signed [12:0] low_low_q;

  always_ff @(posedge clk) begin
    high_high_q     <= 13'(high * high);
    high_middle_q   <= 13'(high * middle);
    high_low_q      <= 13'(high * low);
    middle_middle_q <= 13'(middle * middle);
    middle_low_q    <= 13'(middle * low);
    low_low_q       <= 13'(low * low);
  end

  // e^2 = (high^2 2^24 + high middle 2^19 + high low 2^13)
  //     + (middle^2 2^12 + middle low 2^7 + low^2)
  logic [34:0] upper_q;
  logic [24:0] lower_q;
  logic [34:0] square_q;

  always_ff @(posedge clk) begin
    upper_q <= (35'(high_high_q) << 24) + (35'(high_middle_q) << 19) + (35'(high_low_q) << 13);
    lower_q <= (25'(middle_middle_q) << 12) + (25'(middle_low_q) << 7) + 25'(low_low_q);
  end

  always_ff @(posedge clk) begin
    square_q <= upper_q + 35'(lower_q);
  end

  // ==========================================================================
  // Sum, P4 and P5
  // ==========================================================================

  // The 50-bit sum is split in two halves a stage apart, with the carry of
  // the low half registered between them.
  logic        low_clk;
  logic        high_clk;
  logic [24:0] sum_low_q;
  logic        sum_carry_q;
  logic [9:0]  square_high_q;
  logic [24:0] sum_high_q;
  logic [24:0] low_base;
  logic [24:0] high_base;

  nlc_clock_gate low_gate (
    .clk         (clk),
    .enable      (accumulate_q[2] | rst),
    .test_enable (scan_en),
    .gclk        (low_clk)
  );

  nlc_clock_gate high_gate (
    .clk         (clk),
    .enable      (accumulate_q[3] | rst),
    .test_enable (scan_en),
    .gclk        (high_clk)
  );

  assign low_base  = first_q[2] ? '0 : sum_low_q;
  assign high_base = first_q[3] ? '0 : sum_high_q;

  always_ff @(posedge low_clk) begin
    {sum_carry_q, sum_low_q} <= 26'(low_base) + 26'(square_q[24:0]);
    square_high_q            <= square_q[34:25];
  end

  always_ff @(posedge high_clk) begin
    sum_high_q <= high_base + 25'(square_high_q) + 25'(sum_carry_q);
  end

  // ==========================================================================
  // Mean
  // ==========================================================================

  // The low half of the closing sum is held, because the first frame of the
  // next accumulation may overwrite it while the high half completes.
  logic        hold_clk;
  logic [24:8] closing_low_q;

  nlc_clock_gate hold_gate (
    .clk         (clk),
    .enable      (last_q[3] | rst),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    closing_low_q <= sum_low_q[24:8];
  end

  // Shift beyond the fixed 8, m limited to 8..14
  logic [2:0]  shift;
  logic [41:0] mean_wide;

  always_comb begin
    if (frames < 4'd8) begin
      shift = 3'd0;
    end else if (frames > 4'd14) begin
      shift = 3'd6;
    end else begin
      shift = 3'(frames - 4'd8);
    end
  end

  // The mean is read by the snapshot register in the edge after ready_q.
  assign mean_wide = {sum_high_q, closing_low_q} >> shift;
  assign limit     = mean_wide[41:32] != '0;
  assign power     = limit ? '1 : mean_wide[31:0];

endmodule
