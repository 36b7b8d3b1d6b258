// ============================================================================
// nlc_basis_gen.sv
// Basis term generator with shared products
// ============================================================================

module nlc_basis_gen #(
  parameter int TERMS = 10
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [31:0]           sample,
  input  logic [TERMS-1:0]      term_enable,
  output logic [48*TERMS-1:0]   basis
);

  // Sample u of lanes 0 to 3 from R0, term k lane l word at 48k+12l from R3

  // ==========================================================================
  // Term table
  // ==========================================================================

  // Per term, from term 11 down to term 0: the shared product u0 u(j-d)
  // that the term reads, whether it is third order, and the delay d of the
  // sample that multiplies that product
  localparam logic [23:0] TERM_PRODUCT = {2'd3, 2'd2, 2'd0, 2'd3, 2'd1, 2'd0,
                                          2'd2, 2'd1, 2'd0, 2'd1, 2'd0, 2'd0};
  localparam logic [11:0] TERM_THIRD   = 12'b1110_1101_1010;
  localparam logic [23:0] TERM_DELAY   = {2'd3, 2'd2, 2'd3, 2'd0, 2'd2, 2'd2,
                                          2'd0, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};

  function automatic logic [TERMS-1:0] product_readers(input int product);
    logic [TERMS-1:0] readers;
    readers = '0;
    for (int k = 0; k < TERMS; k++) begin
      readers[k] = int'(TERM_PRODUCT[2*k +: 2]) == product;
    end
    return readers;
  endfunction

  function automatic bit product_third(input int product);
    bit third;
    third = 1'b0;
    for (int k = 0; k < TERMS; k++) begin
      third |= TERM_THIRD[k] && int'(TERM_PRODUCT[2*k +: 2]) == product;
    end
    return third;
  endfunction

  function automatic int product_count();
    int count;
    count = 0;
    for (int k = 0; k < TERMS; k++) begin
      if (int'(TERM_PRODUCT[2*k +: 2]) >= count) begin
        count = int'(TERM_PRODUCT[2*k +: 2]) + 1;
      end
    end
    return count;
  endfunction

  function automatic int third_depth();
    int depth;
    depth = 0;
    for (int k = 0; k < TERMS; k++) begin
      if (TERM_THIRD[k] && int'(TERM_DELAY[2*k +: 2]) > depth) begin
        depth = int'(TERM_DELAY[2*k +: 2]);
      end
    end
    return depth;
  endfunction

  // Products are first read in table order, so the built ones are always
  // u0^2 up to u0 u(j-PRODUCTS+1).
  localparam int PRODUCTS = product_count();
  localparam int DEPTH    = third_depth();
  localparam int HISTORY  = (DEPTH > PRODUCTS - 1) ? DEPTH : PRODUCTS - 1;

  localparam logic [TERMS-1:0] THIRD_TERMS = TERM_THIRD[TERMS-1:0];

  // ==========================================================================
  // R0 previous-frame history
  // ==========================================================================

  // Stream sample i is u of lane i-HISTORY, with lanes below zero taken from
  // the previous frame.
  logic [8*HISTORY-1:0]       history_q;
  logic [8*(4+HISTORY)-1:0]   stream;

  always_ff @(posedge clk) begin
    history_q <= sample[31 -: 8*HISTORY];
  end

  assign stream = {sample, history_q};

  // ==========================================================================
  // R1 shared second-order products
  // ==========================================================================

  for (genvar p = 0; p < PRODUCTS; p++) begin : g_product
    localparam logic [TERMS-1:0] READERS = product_readers(p);
    localparam int               LOW     = product_third(p) ? 0 : 4;

    logic                     product_clk;
    logic signed [15:LOW]     product_q [4];
    logic signed [7:0]        factor    [4];
    logic signed [7:0]        partner   [4];

    nlc_clock_gate u_gate (
      .clk         (clk),
      .enable      (|(term_enable & READERS) | rst),
      .test_enable (scan_en),
      .gclk        (product_clk)
    );

    for (genvar l = 0; l < 4; l++) begin : g_lane
      assign factor[l]  = stream[8*(HISTORY+l) +: 8];
      assign partner[l] = stream[8*(HISTORY+l-p) +: 8];
    end

    // A product that no third-order term reads keeps only bits 15:4
    always_ff @(posedge product_clk) begin
      for (int l = 0; l < 4; l++) begin
        product_q[l] <= (16-LOW)'((16'(factor[l]) * 16'(partner[l])) >>> LOW);
      end
    end
  end

  // ==========================================================================
  // R1 sample delays for third-order terms
  // ==========================================================================

  // Delayed sample i is u of lane i-DEPTH of the frame at R1
  logic                      delay_clk;
  logic [8*(4+DEPTH)-1:0]    sample_delay_q;

  nlc_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (|(term_enable & THIRD_TERMS) | rst),
    .test_enable (scan_en),
    .gclk        (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    sample_delay_q <= stream[8*(4+HISTORY)-1 -: 8*(4+DEPTH)];
  end

  // ==========================================================================
  // R2 and R3 basis words
  // ==========================================================================

  for (genvar k = 0; k < TERMS; k++) begin : g_term
    localparam int PRODUCT = int'(TERM_PRODUCT[2*k +: 2]);
    localparam int DELAY   = int'(TERM_DELAY[2*k +: 2]);

    logic        term_clk;
    logic [47:0] word_q;

    nlc_clock_gate u_gate (
      .clk         (clk),
      .enable      (term_enable[k] | rst),
      .test_enable (scan_en),
      .gclk        (term_clk)
    );

    if (TERM_THIRD[k]) begin : g_third
      logic signed [15:0] second     [4];
      logic signed [7:0]  multiplier [4];
      logic signed [15:0] low_q      [4];
      logic signed [17:0] high_q     [4];
      logic signed [17:0] total      [4];

      for (genvar l = 0; l < 4; l++) begin : g_lane
        assign second[l]     = g_product[PRODUCT].product_q[l];
        assign multiplier[l] = sample_delay_q[8*(DEPTH+l-DELAY) +: 8];
      end

      // Partial products on the two nibbles of the sample. The low nibble is
      // unsigned, and its product's bits 3:0 cannot carry, so they are dropped.
      always_ff @(posedge term_clk) begin
        for (int l = 0; l < 4; l++) begin
          low_q[l]  <= 16'((20'(second[l]) * 20'($signed({1'b0, multiplier[l][3:0]}))) >>> 4);
          high_q[l] <= 18'(second[l]) * 18'($signed(multiplier[l][7:4]));
        end
      end

      // Sum is p3 >>> 4, which fits 18 bits, so bits 17:6 are p3[21:10]
      for (genvar l = 0; l < 4; l++) begin : g_sum
        assign total[l] = high_q[l] + 18'(low_q[l]);
      end

      always_ff @(posedge term_clk) begin
        for (int l = 0; l < 4; l++) begin
          word_q[12*l +: 12] <= total[l][17:6];
        end
      end
    end else begin : g_second
      logic [47:0] product_word_q;

      always_ff @(posedge term_clk) begin
        for (int l = 0; l < 4; l++) begin
          product_word_q[12*l +: 12] <= g_product[PRODUCT].product_q[l][15:4];
        end
        word_q <= product_word_q;
      end
    end

    assign basis[48*k +: 48] = word_q;
  end

endmodule
