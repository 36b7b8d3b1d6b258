// ============================================================================
// four_state_tb.sv
// Four-state reset check of the Megrez-NLC top
// ============================================================================

`timescale 1ns/1ps

`ifndef NLC_TERMS
`define NLC_TERMS 10
`endif

module four_state_tb;

  localparam int  TERMS        = `NLC_TERMS;
  localparam int  CONFIG_WIDTH = 37 + TERMS;
  localparam int  RING_WIDTH   = 17 * TERMS + 81;
  localparam int  PROBE_TERM   = 3;
  localparam real CLK_HALF     = 2.0;
  localparam real RING_HALF    = 5.3;

  // minimum reset low times
  localparam real CORE_RESET_NS = 8 * 2 * CLK_HALF + 4 * 2 * RING_HALF;
  localparam real RING_RESET_NS = 4 * 2 * RING_HALF + 4 * 2 * CLK_HALF;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  logic                rst_n;
  logic                ring_rst_n;
  logic                s_raw_tvalid;
  logic [47:0]         s_raw_tdata;
  logic                s_cor_tvalid;
  logic [63:0]         s_cor_tdata;
  logic                m_coef_tvalid;
  logic [16*TERMS-1:0] m_coef_tdata;
  logic                ring_shift;
  logic                ring_capture;
  logic                ring_update;
  logic                ring_sdi;
  logic                ring_sdo;
  logic                scan_en;
  logic [7:0]          scan_in;
  logic [7:0]          scan_out;

  megrez_nlc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_raw_tvalid  (s_raw_tvalid),
    .s_raw_tdata   (s_raw_tdata),
    .s_cor_tvalid  (s_cor_tvalid),
    .s_cor_tdata   (s_cor_tdata),
    .m_coef_tvalid (m_coef_tvalid),
    .m_coef_tdata  (m_coef_tdata),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_shift    (ring_shift),
    .ring_capture  (ring_capture),
    .ring_update   (ring_update),
    .ring_sdi      (ring_sdi),
    .ring_sdo      (ring_sdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic core_checked = 1'b0;
  logic ring_checked = 1'b0;
  int   faults = 0;
  int   strobes = 0;
  logic probe_known_nonzero = 1'b0;

  task automatic report_fault(input string message);
    faults++;
    if (faults <= 10) begin
      $display("%s at %0.1f ns", message, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown(m_coef_tvalid)) begin
        report_fault("unknown m_coef_tvalid");
      end
      if ($isunknown(m_coef_tdata)) begin
        report_fault($sformatf("unknown m_coef_tdata %h", m_coef_tdata));
      end
      if ($isunknown(scan_out)) begin
        report_fault("unknown scan_out");
      end
      if ($isunknown(dut.req)) begin
        report_fault("unknown req");
      end
      if (m_coef_tvalid === 1'b1) begin
        strobes++;
      end
      if (m_coef_tvalid === 1'b1 && !$isunknown(m_coef_tdata[16*PROBE_TERM +: 16]) && m_coef_tdata[16*PROBE_TERM +: 16] != 16'd0) begin
        probe_known_nonzero = 1'b1;
      end
    end
  end

  // reset outcomes, checked in the first cycle after each reset
  logic core_in_reset = 1'b0;
  logic ring_in_reset = 1'b0;
  int   core_reset_ends = 0;
  int   ring_reset_ends = 0;

  always @(negedge clk) begin
    if (core_in_reset && dut.rst === 1'b0) begin
      core_reset_ends++;
      if (m_coef_tvalid !== 1'b0 || m_coef_tdata !== '0) begin
        report_fault($sformatf("core reset left strobe %b coefficients %h", m_coef_tvalid, m_coef_tdata));
      end
    end
    core_in_reset = (dut.rst === 1'b1);
  end

  always @(negedge ring_clk) begin
    if (ring_in_reset && dut.ring_rst === 1'b0) begin
      ring_reset_ends++;
      if (ring_sdo !== 1'b0 || dut.ack !== 1'b0) begin
        report_fault($sformatf("ring reset left ring_sdo %b ack %b", ring_sdo, dut.ack));
      end
    end
    ring_in_reset = (dut.ring_rst === 1'b1);
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      if ($isunknown(ring_sdo)) begin
        report_fault("unknown ring_sdo");
      end
      if ($isunknown(dut.ack)) begin
        report_fault("unknown ack");
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic drive_frames(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      s_raw_tvalid = ($urandom_range(15) != 0);
      s_cor_tvalid = s_raw_tvalid;
      s_raw_tdata  = {$urandom, $urandom};
      s_cor_tdata  = {$urandom, $urandom};
    end
  endtask

  task automatic ring_cycle(input logic capture, input logic shift, input logic update, input logic data);
    @(negedge ring_clk);
    ring_capture = capture;
    ring_shift   = shift;
    ring_update  = update;
    ring_sdi     = data;
  endtask

  // Shift in L bits so that bit 0 of the word lands at bit 0 of the ring register.
  task automatic ring_write(input logic [CONFIG_WIDTH-1:0] config_word);
    for (int i = 0; i < RING_WIDTH; i++) begin
      ring_cycle(1'b0, 1'b1, 1'b0, (i < CONFIG_WIDTH) ? config_word[i] : 1'b0);
    end
    ring_cycle(1'b0, 1'b0, 1'b1, 1'b0);
    ring_cycle(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic ring_read();
    ring_cycle(1'b1, 1'b0, 1'b0, 1'b0);
    for (int i = 0; i < RING_WIDTH; i++) begin
      ring_cycle(1'b0, 1'b1, 1'b0, 1'b0);
    end
    ring_cycle(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  logic [CONFIG_WIDTH-1:0] probe_config;

  initial begin
    // every input except the clocks, resets and scan_en starts unknown
    rst_n        = 1'b0;
    ring_rst_n   = 1'b0;
    scan_en      = 1'b0;
    scan_in      = 'x;
    s_raw_tvalid = 1'bx;
    s_raw_tdata  = 'x;
    s_cor_tvalid = 1'bx;
    s_cor_tdata  = 'x;
    ring_shift   = 1'bx;
    ring_capture = 1'bx;
    ring_update  = 1'bx;
    ring_sdi     = 1'bx;

    // both resets together at their minimum length
    #(CLK_HALF * 6);
    s_raw_tvalid = 1'b0;
    s_cor_tvalid = 1'b0;
    ring_shift   = 1'b0;
    ring_capture = 1'b0;
    ring_update  = 1'b0;
    ring_sdi     = 1'b0;
    fork
      begin
        #(CORE_RESET_NS - CLK_HALF * 6);
        rst_n = 1'b1;
        core_checked = 1'b1;
      end
      begin
        #(RING_RESET_NS - CLK_HALF * 6);
        ring_rst_n = 1'b1;
        ring_checked = 1'b1;
      end
    join

    // traffic under the default configuration
    drive_frames(700);

    // one term enabled after reset
    probe_config             = '0;
    probe_config[23:0]       = {6'sd3, -6'sd9, 6'sd14, -6'sd5};
    probe_config[28:24]      = 5'd6;
    probe_config[36:33]      = 4'd8;
    probe_config[37+PROBE_TERM] = 1'b1;
    fork
      ring_write(probe_config);
      drive_frames(1400);
    join
    fork
      ring_read();
      drive_frames(1500);
    join

    // core reset alone in mid-traffic
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        #(CORE_RESET_NS);
        rst_n = 1'b1;
      end
      drive_frames(1200);
    join

    // ring reset alone in mid-traffic, once with the ring gate closed and once during a shift
    fork
      begin
        ring_cycle(1'b1, 1'b0, 1'b0, 1'b0);
        ring_cycle(1'b0, 1'b0, 1'b0, 1'b0);
        if (ring_sdo !== 1'b1) begin
          report_fault("ring_sdo low after the capture before the ring reset");
        end
        ring_rst_n = 1'b0;
        #(RING_RESET_NS);
        ring_rst_n = 1'b1;
        #(RING_HALF * 8);
        fork
          begin
            #(RING_HALF * 40);
            ring_rst_n = 1'b0;
            #(RING_RESET_NS);
            ring_rst_n = 1'b1;
          end
          ring_read();
        join
      end
      drive_frames(1600);
    join

    // verdict
    if (strobes < 6) begin
      $display("only %0d strobes seen, so the traffic did not run", strobes);
    end
    if (!probe_known_nonzero) begin
      $display("coefficient %0d never became known and nonzero after it was enabled", PROBE_TERM);
    end
    if (core_reset_ends != 2 || ring_reset_ends != 3) begin
      $display("saw %0d core and %0d ring reset ends, expected 2 and 3", core_reset_ends, ring_reset_ends);
    end
    if (faults == 0 && strobes >= 6 && probe_known_nonzero && core_reset_ends == 2 && ring_reset_ends == 3) begin
      $display("FOUR-STATE PASS TERMS=%0d strobes=%0d", TERMS, strobes);
      $finish;
    end
    $display("FOUR-STATE FAIL TERMS=%0d faults=%0d strobes=%0d", TERMS, faults, strobes);
    $fatal(1);
  end

endmodule
