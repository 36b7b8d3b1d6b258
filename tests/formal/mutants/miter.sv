// ============================================================================
// miter.sv
// Correlator against one mutant under legal operands
// ============================================================================

module miter (
  input logic        rst_in,
  input logic        enable_in,
  input logic [17:0] error_in,
  input logic        sign_neg_in,
  input logic        sign_zero_in,
  input logic [3:0]  first_in
);

  (* gclk *) logic formal_clock;

  logic clk = 1'b0;

  always_ff @(posedge formal_clock) begin
    clk <= ~clk;
  end

  // Operands change with the rising clk edge, as from the core's registers
  logic        rst;
  logic        enable;
  logic [17:0] error;
  logic        sign_neg;
  logic        sign_zero;
  logic [3:0]  first;

  always_ff @(posedge formal_clock) begin
    if (!clk) begin
      rst       <= rst_in;
      enable    <= enable_in;
      error     <= error_in;
      sign_neg  <= sign_neg_in;
      sign_zero <= sign_zero_in;
      first     <= first_in;
    end
  end

  // Frames since the last load
`ifdef CONTROL
  logic        started;
  logic        loaded;
  logic [14:0] frames;
`else
  logic        started = 1'b0;
  logic        loaded  = 1'b0;
  logic [14:0] frames  = '0;
`endif

  // The block is reset before use, as after power-up
  always_ff @(posedge formal_clock) begin
    if (!clk) begin
      if (rst) begin
        started <= 1'b1;
        loaded  <= 1'b0;
      end else if (enable && first[0]) begin
        loaded <= 1'b1;
        frames <= 15'd1;
      end else if (enable) begin
        frames <= frames + 1'b1;
      end
    end
  end

  // Legal operands
  always_comb begin
    assume (first == {4{first[0]}});
    assume ($signed(error) >= -18'sd65536 && $signed(error) <= 18'sd65536);
    if (!started)
      assume (rst);
    if (enable && !rst && !first[0])
      assume (loaded && frames <= 15'd16383);
  end

  logic [31:0] acc_q;
  logic        saturated_q;
  logic [31:0] mutant_acc_q;
  logic        mutant_saturated_q;

  nlc_correlator #(.SLICE_GROUPS (4)) u_good (
    .clk (clk), .rst (rst), .scan_en (1'b0), .enable (enable), .error (error),
    .sign_neg (sign_neg), .sign_zero (sign_zero), .first (first),
    .acc_q (acc_q), .saturated_q (saturated_q)
  );

  `MUTANT #(.SLICE_GROUPS (4)) u_mutant (
    .clk (clk), .rst (rst), .scan_en (1'b0), .enable (enable), .error (error),
    .sign_neg (sign_neg), .sign_zero (sign_zero), .first (first),
    .acc_q (mutant_acc_q), .saturated_q (mutant_saturated_q)
  );

  // A control run starts from any state that the invariants allow
  logic initial_step = 1'b1;

  always_ff @(posedge formal_clock) begin
    initial_step <= 1'b0;
  end

  // Bound of a legal sum
  logic signed [33:0] limit;

  assign limit = $signed({19'd0, frames}) * 34'sd65536;

  always_comb begin
`ifdef CONTROL
    if (initial_step) begin
    assume (!loaded || ($signed(acc_q) <= limit && $signed(acc_q) >= -limit && frames <= 15'd16384));
    assume (!loaded || mutant_acc_q == acc_q);
    assume (started && !saturated_q && mutant_saturated_q == saturated_q);
    end
`endif
    if (loaded) begin
      assert (frames <= 15'd16384);
      assert ($signed(acc_q) <= limit && $signed(acc_q) >= -limit);
      assert (mutant_acc_q == acc_q);
    end
    if (started) begin
      assert (!saturated_q);
      assert (mutant_saturated_q == saturated_q);
    end
  end

  // Reachability of the states that the proof covers
  always_comb begin
    cover (loaded && frames == 15'd3 && $signed(acc_q) == 32'sd196608);
    cover (loaded && frames == 15'd3 && $signed(acc_q) == -32'sd196608);
    cover (started && !rst && enable && first[0] && acc_q[31:18] == 14'h1FFF);
`ifdef CONTROL
    cover (loaded && acc_q[31:18] == 14'h0FFF && mutant_acc_q != acc_q);
`endif
  end

endmodule
