// ============================================================================
// megrez_nlc_tb.sv
// Self-checking testbench of the estimator
// ============================================================================

`timescale 1ns/1ps

`ifndef NLC_TERMS
`define NLC_TERMS 10
`endif

module megrez_nlc_tb;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int K          = `NLC_TERMS;
  localparam int L          = 17 * K + 81;
  localparam int WRITE_BITS = 37 + K;
  localparam int READ_BITS  = 16 * K + 44;
  localparam int COEF_BITS  = 16 * K;
  localparam int OUT_BITS   = 16 * K + 4;
  localparam int SNAP_BITS  = 16 * K + 140;
  localparam int IN_BITS    = 116;
  localparam int MAX_LINES  = 1 << 16;
  localparam int MAX_SNAPS  = 1024;
  localparam int MAX_EVENTS = 64;

  localparam logic [WRITE_BITS-1:0] CONFIG_DEFAULT = WRITE_BITS'(1) << 36;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                 clk           = 1'b0;
  logic                 rst_n         = 1'b0;
  logic                 s_raw_tvalid  = 1'b0;
  logic [47:0]          s_raw_tdata   = '0;
  logic                 s_cor_tvalid  = 1'b0;
  logic [63:0]          s_cor_tdata   = '0;
  wire                  m_coef_tvalid;
  wire  [COEF_BITS-1:0] m_coef_tdata;
  logic                 ring_clk      = 1'b0;
  logic                 ring_rst_n    = 1'b0;
  logic                 ring_shift    = 1'b0;
  logic                 ring_capture  = 1'b0;
  logic                 ring_update   = 1'b0;
  logic                 ring_sdi      = 1'b0;
  wire                  ring_sdo;
  logic                 scan_en       = 1'b0;
  logic [7:0]           scan_in       = '0;
  wire  [7:0]           scan_out;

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
  // Failure and watchdog
  // ==========================================================================

  string   test_name     = "";
  string   case_name     = "";
  string   phase         = "";
  realtime watchdog_time = 0.0;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s: %s (case %s%s, at %0t)", test_name, reason, case_name, phase, $realtime);
    $fatal(1);
  endfunction

  task automatic arm_watchdog(input real budget_ns);
    watchdog_time = $realtime + budget_ns;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real     clk_period     = 1.0;
  real     ring_nominal   = 10.0;
  real     ring_period    = 10.0;
  realtime ring_rise_time = 0.0;
  bit      clocks_running = 1'b0;

  function automatic real to_ps(input real ns);
    return $floor(ns * 1000.0 + 0.5) / 1000.0;
  endfunction

  initial begin : core_clock
    wait (clocks_running);
    forever begin
      #(to_ps(clk_period / 2.0)) clk = 1'b1;
      #(to_ps(clk_period - to_ps(clk_period / 2.0))) clk = 1'b0;
    end
  end

  // The ring clock starts off the core clock's edges and reads its period
  // every cycle, so a run can slow it down and speed it up again.
  initial begin : ring_clock
    real high;
    real low;
    wait (clocks_running);
    #(to_ps(clk_period * 0.29));
    forever begin
      high           = to_ps(ring_period / 2.0);
      low            = to_ps(ring_period - high);
      ring_clk       = 1'b1;
      ring_rise_time = $realtime;
      #(high) ring_clk = 1'b0;
      #(low);
    end
  end

  // Moves an asynchronous change of ring_rst_n away from a ring_clk rising
  // edge, where the bench and the design could sample it differently.
  task automatic ring_safe_point();
    real guard;
    guard = ring_period * 0.05;
    if ($realtime - ring_rise_time < guard || ring_rise_time + ring_period - $realtime < guard)
      #(to_ps(ring_period * 0.15));
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generators, because gate-level runs reseed $urandom.
  longint unsigned core_seed = 64'h9E37_79B9_7F4A_7C15;
  longint unsigned ring_seed = 64'hD1B5_4A32_D192_ED03;

  function automatic longint unsigned next_core_random();
    core_seed ^= core_seed << 13;
    core_seed ^= core_seed >> 7;
    core_seed ^= core_seed << 17;
    return core_seed;
  endfunction

  function automatic longint unsigned next_ring_random();
    ring_seed ^= ring_seed << 13;
    ring_seed ^= ring_seed >> 7;
    ring_seed ^= ring_seed << 17;
    return ring_seed;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [IN_BITS-1:0]   in_mem   [MAX_LINES];
  logic [OUT_BITS-1:0]  out_mem  [MAX_LINES];
  logic [SNAP_BITS-1:0] snap_mem [MAX_SNAPS];
  logic [IN_BITS-1:0]   ring_mem [MAX_EVENTS];

  string case_folder  = "";
  int    case_cycles  = 0;
  int    case_updates = 0;
  int    case_events  = 0;
  bit    case_closed  = 1'b0;
  int    case_ratio   = 0;
  int    case_rise    = 0;

  function automatic int snap_strobe(input int index);
    return int'(snap_mem[index][16*K+75:16*K+44]);
  endfunction

  function automatic int snap_last(input int index);
    return int'(snap_mem[index][16*K+107:16*K+76]);
  endfunction

  function automatic int snap_first(input int index);
    return int'(snap_mem[index][16*K+139:16*K+108]);
  endfunction

  function automatic logic [WRITE_BITS-1:0] event_fields(input int index);
    return ring_mem[index][WRITE_BITS-1:0];
  endfunction

  function automatic int event_strobe(input int index);
    return int'(ring_mem[index][79:64]);
  endfunction

  function automatic int event_window(input int index);
    return int'(ring_mem[index][111:80]);
  endfunction

  function automatic bit event_is_reset(input int index);
    return ring_mem[index][112];
  endfunction

  task automatic load_case(input string name);
    int    index_file;
    string line;
    string found;
    int    cycles;
    int    updates;
    int    events;
    int    closed;
    int    ratio;
    bit    listed;

    case_name  = name;
    listed     = 1'b0;
    index_file = $fopen({case_folder, "/index.txt"}, "r");
    if (index_file == 0)
      fail($sformatf("cannot open %s/index.txt", case_folder));
    while (!$feof(index_file) && !listed) begin
      line = "";
      void'($fgets(line, index_file));
      if (line.len() > 2 && line.substr(0, 1) != "//")
        if ($sscanf(line, "%s %d %d %d %d %d", found, cycles, updates, events, closed, ratio) == 6 && found == name)
          listed = 1'b1;
    end
    $fclose(index_file);
    if (!listed)
      fail($sformatf("case %s is not in %s/index.txt", name, case_folder));
    if (cycles > MAX_LINES || updates > MAX_SNAPS || events > MAX_EVENTS)
      fail($sformatf("case %s is larger than the bench's memories", name));

    case_cycles  = cycles;
    case_updates = updates;
    case_events  = events;
    case_closed  = closed != 0;
    case_ratio   = ratio;
    $readmemh({case_folder, "/", name, ".in.hex"}, in_mem);
    $readmemh({case_folder, "/", name, ".out.hex"}, out_mem);
    if (updates > 0)
      $readmemh({case_folder, "/", name, ".snap.hex"}, snap_mem);
    if (events > 0)
      $readmemh({case_folder, "/", name, ".ring.hex"}, ring_mem);

    // first line with rst_n high
    case_rise = 0;
    while (case_rise < case_cycles && !in_mem[case_rise][114])
      case_rise++;
    if (case_rise < 2 || case_rise >= case_cycles)
      fail($sformatf("case %s has no initial core reset", name));
  endtask

  // ==========================================================================
  // Reset views
  // ==========================================================================

  // A domain is in reset from the third rising edge at which its reset
  // input is sampled low up to the second at which it is sampled high.
  longint clk_edges      = 0;
  int     core_lows      = 0;
  int     core_highs     = 0;
  bit     core_resetting = 1'b0;

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    if (!rst_n || core_resetting)
      reset_seen_time = $realtime;
    if (!rst_n) begin
      core_lows  = core_lows + 1;
      core_highs = 0;
      if (core_lows >= 3)
        core_resetting = 1'b1;
    end else begin
      core_lows  = 0;
      core_highs = core_highs < 1000 ? core_highs + 1 : core_highs;
      if (core_highs > 2)
        core_resetting = 1'b0;
    end
  end

  always @(posedge clk)
    if (clocks_running && $realtime > watchdog_time)
      fail("watchdog: the run did not finish in its time budget");

  // ==========================================================================
  // Reference corrector
  // ==========================================================================

  function automatic int basis_word(input int term, input int u0, input int u1, input int u2, input int u3);
    case (term)
      0:       return (u0 * u0) >>> 4;
      1:       return (u0 * u0 * u0) >>> 10;
      2:       return (u0 * u1) >>> 4;
      3:       return (u0 * u0 * u1) >>> 10;
      4:       return (u0 * u1 * u1) >>> 10;
      5:       return (u0 * u2) >>> 4;
      6:       return (u0 * u0 * u2) >>> 10;
      7:       return (u0 * u1 * u2) >>> 10;
      8:       return (u0 * u3) >>> 4;
      9:       return (u0 * u0 * u3) >>> 10;
      10:      return (u0 * u2 * u2) >>> 10;
      default: return (u0 * u3 * u3) >>> 10;
    endcase
  endfunction

  function automatic logic [63:0] correct(input logic [47:0] raw_now, input logic [47:0] raw_before,
                                          input logic [COEF_BITS-1:0] coef);
    int          sample [7];
    logic [63:0] result;
    longint      sum;
    longint      value;
    int          u [4];

    for (int i = 0; i < 3; i++)
      sample[i] = int'($signed(raw_before[12*(i+1) +: 12]));
    for (int lane = 0; lane < 4; lane++)
      sample[3+lane] = int'($signed(raw_now[12*lane +: 12]));

    for (int lane = 0; lane < 4; lane++) begin
      for (int delay = 0; delay < 4; delay++)
        u[delay] = sample[3+lane-delay] >>> 4;
      sum = 0;
      for (int k = 0; k < K; k++)
        sum += longint'($signed(coef[16*k +: 16])) * longint'(basis_word(k, u[0], u[1], u[2], u[3]));
      value = 16 * longint'(sample[3+lane]) - (sum >>> 10);
      if (value > 32767)
        value = 32767;
      if (value < -32768)
        value = -32768;
      result[16*lane +: 16] = value[15:0];
    end
    return result;
  endfunction

  // ==========================================================================
  // Snapshots seen by the core side
  // ==========================================================================

  bit      snap_seen      [MAX_SNAPS];
  realtime snap_seen_time [MAX_SNAPS];
  int      snap_next      = 0;
  int      snaps_noted    = 0;

  // readback policy
  bit      readback_checking = 1'b0;
  bit      readback_arm      = 1'b0;
  realtime readback_from     = 0.0;
  realtime zero_until        = 0.0;
  int      zero_strobes      = 0;
  int      readbacks_checked = 0;
  int      readbacks_exact   = 0;
  int      total_readbacks   = 0;
  int      total_exact       = 0;
  int      total_updates     = 0;
  bit      exact_readbacks   = 1'b1;

  // last snapshot on the pins, and when either reset was last active
  int      noted_index       = -1;
  realtime noted_time        = 0.0;
  realtime noted_before      = -1.0;
  realtime reset_seen_time   = 0.0;

  task automatic forget_snapshots();
    for (int j = 0; j < MAX_SNAPS; j++) begin
      snap_seen[j]      = 1'b0;
      snap_seen_time[j] = 0.0;
    end
    snap_next   = 0;
    snaps_noted = 0;
    noted_index = -1;
  endtask

  function automatic real handshake_guard();
    return real'(handshake_limit() + 4) * clk_period;
  endfunction

  // Called in the cycle in which case line `line` is on the pins.
  task automatic note_snapshot(input int line);
    if (snap_next > 0 && snap_strobe(snap_next - 1) >= line)
      snap_next = 0;
    while (snap_next < case_updates && snap_strobe(snap_next) < line)
      snap_next++;
    if (snap_next < case_updates && snap_strobe(snap_next) == line) begin
      noted_before = noted_index == snap_next - 1 ? noted_time : -1.0;
      noted_index  = snap_next;
      noted_time   = $realtime;
      if (!snap_seen[snap_next]) begin
        snap_seen[snap_next]      = 1'b1;
        snap_seen_time[snap_next] = $realtime;
      end
      snap_next++;
      snaps_noted++;
      if (readback_arm) begin
        readback_arm      = 1'b0;
        readback_checking = 1'b1;
        readback_from     = $realtime + handshake_guard();
      end
      if (zero_strobes < 2) begin
        zero_strobes++;
        if (zero_strobes == 2)
          zero_until = $realtime + handshake_guard();
      end
    end
  endtask

  // ==========================================================================
  // Core side driver
  // ==========================================================================

  logic [47:0] raw_history [8];
  int          last_line     = -2;
  int          contiguous    = 0;
  longint      case_base     = 0;
  int          line_now      = -1;
  bit          line_valid    = 1'b0;

  // strobes seen at the pins, for the figures
  longint      strobe_cycle [MAX_SNAPS];
  int          strobe_line  [MAX_SNAPS];
  int          strobe_count = 0;
  int          strobes_seen = 0;

  initial
    for (int i = 0; i < 8; i++)
      raw_history[i] = '0;

  function automatic string hex_coefficients(input logic [COEF_BITS-1:0] coef);
    string text;
    text = "";
    for (int k = K - 1; k >= 0; k--)
      text = {text, $sformatf("%04h", coef[16*k +: 16]), k > 0 ? " " : ""};
    return text;
  endfunction

  // Pins in the middle of cycle n were set up by rising edge n-1.
  task automatic check_pins(input int line, input bit against_file);
    logic [COEF_BITS:0] got;
    logic [COEF_BITS:0] expected;
    got = {m_coef_tvalid, m_coef_tdata};
    strobes_seen += m_coef_tvalid ? 1 : 0;
    if (core_resetting && got != '0)
      fail($sformatf("%s: coefficient port not zero in core reset: strobe %b coef %s",
                     line >= 0 ? $sformatf("line %0d", line) : $sformatf("cycle %0d", clk_edges),
                     m_coef_tvalid, hex_coefficients(m_coef_tdata)));
    if (against_file) begin
      expected = out_mem[line][COEF_BITS:0];
      if (got !== expected)
        fail($sformatf("line %0d: expected strobe %b coef %s, got strobe %b coef %s", line,
                       expected[COEF_BITS], hex_coefficients(expected[COEF_BITS-1:0]),
                       got[COEF_BITS], hex_coefficients(got[COEF_BITS-1:0])));
      if (m_coef_tvalid && strobe_count < MAX_SNAPS) begin
        strobe_cycle[strobe_count] = clk_edges;
        strobe_line[strobe_count]  = line;
        strobe_count++;
      end
      note_snapshot(line);
    end
  endtask

  task automatic push_raw(input logic [47:0] raw);
    for (int i = 7; i > 0; i--)
      raw_history[i] = raw_history[i-1];
    raw_history[0] = raw;
  endtask

  // Drives case line `line` in the middle of its cycle and checks the pins
  // against the same line. hold_reset drives rst_n low whatever the case says.
  task automatic drive_line(input int line, input bit hold_reset);
    logic [IN_BITS-1:0] word;
    logic [63:0]        cor;

    @(negedge clk);
    case_base  = clk_edges - line;
    line_now   = line;
    line_valid = 1'b1;
    check_pins(line, line >= 3);

    word       = in_mem[line];
    contiguous = line == last_line + 1 ? contiguous + 1 : 1;
    last_line  = line;
    push_raw(word[111:64]);
    if (case_closed) begin
      cor = correct(raw_history[6], raw_history[7], m_coef_tdata);
      if (word[112] && contiguous >= 8 && cor !== word[63:0])
        fail($sformatf("line %0d: the bench's corrector gives %h, the case %h", line, cor, word[63:0]));
    end else begin
      cor = word[63:0];
    end

    rst_n        = word[114] && !hold_reset;
    s_raw_tvalid = word[113];
    s_raw_tdata  = word[111:64];
    s_cor_tvalid = word[112];
    s_cor_tdata  = cor;
  endtask

  task automatic play_lines(input int from, input int to);
    for (int line = from; line < to; line++)
      drive_line(line, 1'b0);
  endtask

  // Random frames, closed through the corrector. Their valid bits are random
  // outside a core reset and set inside it, where the frames must be ignored.
  // Idle frames are all invalid.
  task automatic random_cycle(input bit reset_low, input bit idle = 1'b0);
    longint unsigned draw;
    logic [47:0]     raw;

    @(negedge clk);
    line_valid = 1'b0;
    check_pins(-1, 1'b0);
    draw = next_core_random();
    for (int lane = 0; lane < 4; lane++)
      raw[12*lane +: 12] = draw[12*lane +: 12];
    last_line = -2;
    push_raw(raw);
    rst_n        = !reset_low;
    s_raw_tvalid = !idle && (reset_low || draw[50:48] != 3'd0);
    s_raw_tdata  = raw;
    s_cor_tvalid = !idle && (reset_low || draw[53:51] != 3'd0);
    s_cor_tdata  = correct(raw_history[6], raw_history[7], m_coef_tdata);
  endtask

  task automatic random_traffic(input int cycles);
    repeat (cycles)
      random_cycle(1'b0);
  endtask

  function automatic int core_reset_cycles();
    return int'($ceil((8.0 * clk_period + 4.0 * ring_period) / clk_period));
  endfunction

  task automatic core_reset_pulse(input int cycles);
    repeat (cycles)
      random_cycle(1'b1);
  endtask

  // ==========================================================================
  // Ring side model
  // ==========================================================================

  logic [L-1:0]          ring_model     = '0;
  int                    ring_origin    [L];
  logic [WRITE_BITS-1:0] config_model   = CONFIG_DEFAULT;
  int                    ring_lows      = 0;
  int                    ring_highs     = 0;
  bit                    ring_resetting = 1'b0;
  bit                    ring_known     = 1'b0;
  longint                update_line    = 0;

  logic [READ_BITS-1:0]  readback          = '0;
  bit                    readback_have     [READ_BITS];
  int                    readback_count    = 0;
  bit                    readback_open     = 1'b0;
  realtime               readback_time     = 0.0;
  bit                    readback_zero_ok  = 1'b0;
  bit                    readback_judged   = 1'b0;
  bit                    readback_cleared  = 1'b0;
  int                    readback_exact    = -1;

  initial
    for (int i = 0; i < L; i++)
      ring_origin[i] = -1;

  function automatic logic [WRITE_BITS-1:0] stored(input logic [WRITE_BITS-1:0] fields);
    logic [WRITE_BITS-1:0] result;
    result = fields;
    if (fields[36:33] < 4'd8)
      result[36:33] = 4'd8;
    if (fields[36:33] > 4'd14)
      result[36:33] = 4'd14;
    return result;
  endfunction

  always @(posedge ring_clk) begin
    logic [L-1:0]          previous;
    logic [WRITE_BITS-1:0] config_before;

    if (!ring_rst_n || ring_resetting)
      reset_seen_time = $realtime;
    if (!ring_rst_n) begin
      ring_lows  = ring_lows + 1;
      ring_highs = 0;
      if (ring_lows >= 3)
        ring_resetting = 1'b1;
    end else begin
      ring_lows  = 0;
      ring_highs = ring_highs < 1000 ? ring_highs + 1 : ring_highs;
      if (ring_highs > 2)
        ring_resetting = 1'b0;
    end

    if (ring_resetting) begin
      ring_model   = '0;
      config_model = CONFIG_DEFAULT;
      for (int i = 0; i < L; i++)
        ring_origin[i] = -1;
      readback_open = 1'b0;
      ring_known    = 1'b1;
      zero_strobes  = 0;
      zero_until    = 1.0e30;
    end else if (ring_known) begin
      previous        = ring_model;
      config_before = config_model;
      if (ring_update) begin
        update_line = clk_edges - case_base;
        for (int i = 0; i < WRITE_BITS; i++)
          if (ring_origin[i] >= 0)
            fail("bench: ring update of bits that the bench does not know");
        config_model = stored(previous[WRITE_BITS-1:0]);
      end
      if (ring_capture) begin
        ring_model = {{READ_BITS{1'b0}}, config_before};
        for (int i = 0; i < L; i++)
          ring_origin[i] = i < WRITE_BITS ? -1 : i - WRITE_BITS;
        for (int i = 0; i < READ_BITS; i++)
          readback_have[i] = 1'b0;
        readback_count   = 0;
        readback_open    = 1'b1;
        readback_time    = $realtime;
        readback_zero_ok = $realtime < zero_until;
        readback_judged  = readback_checking && $realtime >= readback_from;
        readback_cleared = ring_highs == 3;
        readback_exact   = -1;
        if (exact_readbacks && noted_index >= 1 && noted_before > reset_seen_time &&
            $realtime >= noted_time + real'(handshake_limit()) * clk_period)
          readback_exact = noted_index;
      end else if (ring_shift) begin
        ring_model = {ring_sdi, previous[L-1:1]};
        for (int i = 0; i < L - 1; i++)
          ring_origin[i] = ring_origin[i+1];
        ring_origin[L-1] = -1;
      end
    end
  end

  function automatic string readback_text(input logic [READ_BITS-1:0] value);
    return $sformatf("seq %0d status %h power %h coef %s", value[16*K+39:16*K+32], value[16*K+43:16*K+40],
                     value[16*K+31:16*K], hex_coefficients(value[COEF_BITS-1:0]));
  endfunction

  // A handshake ends within 10 + 6R cycles of its strobe, R the ring period
  // in core periods rounded up.
  function automatic int handshake_limit();
    return 10 + 6 * int'($ceil(ring_period / clk_period));
  endfunction

  task automatic judge_readback();
    int latest;
    if (readback_cleared && readback != '0)
      fail($sformatf("readback captured at %0t, the first edge after a ring reset, is not zero: %s",
                     readback_time, readback_text(readback)));
    if (!readback_judged)
      return;
    readbacks_checked++;
    total_readbacks++;
    if (readback_exact >= 0) begin
      readbacks_exact++;
      total_exact++;
      if (readback != snap_mem[readback_exact][READ_BITS-1:0])
        fail($sformatf("readback captured at %0t: expected update %0d, %s; got %s", readback_time,
                       readback_exact + 1, readback_text(snap_mem[readback_exact][READ_BITS-1:0]),
                       readback_text(readback)));
      return;
    end
    if (readback == '0 && readback_zero_ok)
      return;
    latest = -1;
    for (int j = 0; j < case_updates; j++)
      if (snap_seen[j] && snap_seen_time[j] < readback_time) begin
        if (snap_mem[j][READ_BITS-1:0] == readback)
          return;
        latest = j;
      end
    fail($sformatf("readback captured at %0t is no whole snapshot: got %s; latest snapshot %s",
                   readback_time, readback_text(readback),
                   latest >= 0 ? readback_text(snap_mem[latest][READ_BITS-1:0]) : "none"));
  endtask

  // ring_sdo comes from a register, so it is read in the middle of the cycle.
  always @(negedge ring_clk) begin
    int position;
    if (ring_known) begin
      if (ring_origin[0] < 0) begin
        if (ring_sdo !== ring_model[0])
          fail($sformatf("ring_sdo is %b, expected %b", ring_sdo, ring_model[0]));
      end else if (readback_open) begin
        position = ring_origin[0];
        if (!readback_have[position]) begin
          readback_have[position] = 1'b1;
          readback[position]      = ring_sdo;
          readback_count++;
          if (readback_count == READ_BITS) begin
            readback_open = 1'b0;
            judge_readback();
          end
        end else if (readback[position] !== ring_sdo) begin
          fail("ring_sdo changed without a shift");
        end
      end
    end
  end

  // ==========================================================================
  // Ring side driver
  // ==========================================================================

  typedef enum int {AGENT_IDLE, AGENT_CASE, AGENT_PASSES, AGENT_RANDOM} agent_mode_t;

  agent_mode_t agent_mode    = AGENT_IDLE;
  bit          agent_stop    = 1'b0;
  bit          agent_busy    = 1'b0;
  bit          agent_aborted = 1'b0;
  bit          agent_capture = 1'b0;
  int          agent_combo   = 0;
  int          updates_made  = 0;
  bit          write_request = 1'b0;
  bit          write_update  = 1'b0;
  bit          write_capture = 1'b0;
  bit          ring_prepared = 1'b0;
  logic [WRITE_BITS-1:0] write_fields = '0;

  task automatic ring_drive(input bit shift, input bit capture, input bit update, input bit sdi);
    ring_shift   = shift;
    ring_capture = capture;
    ring_update  = update;
    ring_sdi     = sdi;
  endtask

  // One command for the next rising edge; returns at the falling edge after it.
  task automatic ring_cycle(input bit shift, input bit capture, input bit update, input bit sdi);
    if (agent_aborted || agent_stop || !ring_rst_n) begin
      agent_aborted = 1'b1;
      ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
      return;
    end
    ring_drive(shift, capture, update, sdi);
    @(negedge ring_clk);
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
    if (!ring_rst_n || agent_stop)
      agent_aborted = 1'b1;
  endtask

  // Commands at the two edges that are still in reset must be ignored, and
  // the command at the third must be taken: in turn a shift of a one, or a
  // capture, which must find the readback cleared.
  int probes_made = 0;

  task automatic ring_probe();
    while (!ring_rst_n || ring_highs < 3) begin
      if (!ring_rst_n)
        ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
      else if (ring_highs < 2)
        ring_drive(1'b1, 1'b1, 1'b1, 1'b1);
      else if (probes_made % 2 == 0)
        ring_drive(1'b1, 1'b0, 1'b0, 1'b1);
      else
        ring_drive(1'b0, 1'b1, 1'b0, 1'b0);
      @(negedge ring_clk);
    end
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
    probes_made++;
    agent_capture = 1'b0;
  endtask

  // Shifts the whole register out and `fields` in. The first edge captures
  // unless the register already holds a capture that is still unread.
  task automatic ring_pass(input logic [WRITE_BITS-1:0] fields, input bit capture_with_shift);
    logic [L-1:0] image;
    image = '0;
    for (int i = WRITE_BITS; i < L; i++)
      image[i] = next_ring_random() & 1;
    image[WRITE_BITS-1:0] = fields;
    if (agent_capture)
      ring_cycle(capture_with_shift, 1'b1, 1'b0, 1'b1);
    for (int i = 0; i < L; i++)
      ring_cycle(1'b1, 1'b0, 1'b0, image[i]);
    agent_capture = 1'b1;
  endtask

  // An update in one of four forms: alone, with shift, with capture, with both.
  task automatic ring_update_edge(input int form);
    bit shift;
    bit capture;
    shift   = form == 1 || form == 3;
    capture = form >= 2;
    ring_cycle(shift, capture, 1'b1, 1'b0);
    if (!agent_aborted) begin
      updates_made++;
      total_updates++;
    end
    agent_capture = !capture;
  endtask

  function automatic real pass_time();
    return real'(L + 4) * ring_period;
  endfunction

  // Rewrite of the configuration in force, which may come at any time.
  task automatic ring_same_write();
    int form;
    form = agent_combo % 4;
    agent_combo++;
    ring_pass(config_model, form == 1);
    ring_update_edge(form);
  endtask

  function automatic int window_length();
    return 3 * case_ratio > 32 ? 3 * case_ratio : 32;
  endfunction

  function automatic real time_to_line(input int line);
    return real'(line - (clk_edges - case_base)) * clk_period;
  endfunction

  task automatic wait_line(input int line);
    while (!(line_valid && clk_edges - case_base >= line) && !agent_aborted && !agent_stop)
      @(negedge ring_clk);
  endtask

  task automatic agent_case();
    int                    next;
    int                    window;
    int                    form;
    logic [WRITE_BITS-1:0] fields;

    next = 0;
    while (next < case_events && event_strobe(next) == 0 && !event_is_reset(next))
      next++;

    while (next < case_events && !agent_aborted) begin
      window = event_window(next);
      fields = event_is_reset(next) ? config_model : event_fields(next);

      // extra rewrites while two passes still fit before the window
      if (!ring_prepared) begin
        while (!agent_aborted && line_valid && time_to_line(window) > 2.0 * pass_time() + 8.0 * ring_period)
          ring_same_write();
        if (!event_is_reset(next)) begin
          if (time_to_line(window) < pass_time() + 2.0 * ring_period)
            fail($sformatf("ring event %0d comes too soon for a ring period of %0.3f ns", next, ring_period));
          ring_pass(fields, agent_combo % 2 == 1);
        end
      end
      ring_prepared = 1'b0;
      wait_line(window);
      if (agent_aborted)
        return;

      if (event_is_reset(next)) begin
        ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
        ring_rst_n = 1'b0;
        #(to_ps(4.0 * ring_period + 4.0 * clk_period + 0.01));
        ring_safe_point();
        ring_rst_n = 1'b1;
        @(negedge ring_clk);
        ring_probe();
      end else begin
        form = (next + agent_combo) % 4;
        ring_update_edge(form);
        if (update_line < window || update_line > window + window_length() - 1)
          fail($sformatf("ring update of event %0d fell outside its window at line %0d", next, update_line));
        if (config_model != stored(fields))
          fail($sformatf("bench: event %0d left the configuration at %h", next, config_model));
      end
      next++;
    end

    while (!agent_aborted)
      ring_same_write();
  endtask

  task automatic agent_random();
    longint unsigned       draw;
    logic [WRITE_BITS-1:0] fields;
    while (!agent_aborted) begin
      draw = next_ring_random();
      fields = WRITE_BITS'(next_ring_random());
      fields[36:33] = draw[0] ? 4'd8 : 4'd9;
      case (draw[3:1])
        0, 1, 2: begin
          ring_pass(fields, draw[4]);
          ring_update_edge(int'(draw[6:5]));
        end
        3, 4:    ring_pass(config_model, draw[4]);
        default: repeat (int'(draw[12:8]) + 1) ring_cycle(1'b0, 1'b0, 1'b0, 1'b0);
      endcase
    end
  endtask

  function automatic int ring_reset_periods();
    return int'($ceil((4.0 * ring_period + 4.0 * clk_period) / ring_period));
  endfunction

  initial begin : ring_agent
    wait (clocks_running);
    @(negedge ring_clk);
    forever begin
      agent_aborted = 1'b0;
      agent_busy    = 1'b0;
      ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
      if (!ring_rst_n || ring_highs < 3) begin
        if (ring_known)
          ring_probe();
        else
          @(negedge ring_clk);
      end else if (agent_stop || (agent_mode == AGENT_IDLE && !write_request)) begin
        @(negedge ring_clk);
      end else begin
        agent_busy = 1'b1;
        if (write_request) begin
          agent_capture = agent_capture || write_capture;
          ring_pass(write_fields, 1'b0);
          if (write_update)
            ring_update_edge(0);
          if (!agent_aborted)
            write_request = 1'b0;
        end else begin
          case (agent_mode)
            AGENT_CASE:   agent_case();
            AGENT_PASSES: ring_same_write();
            AGENT_RANDOM: agent_random();
            default:      ;
          endcase
          if (agent_mode == AGENT_CASE && !agent_aborted)
            agent_mode = AGENT_IDLE;
        end
        if (agent_aborted || agent_mode == AGENT_IDLE)
          @(negedge ring_clk);
      end
    end
  end

  task automatic stop_agent();
    agent_stop = 1'b1;
    while (agent_busy)
      @(negedge ring_clk);
    agent_mode = AGENT_IDLE;
    @(negedge ring_clk);
    agent_stop = 1'b0;
  endtask

  task automatic start_agent(input agent_mode_t mode);
    agent_mode = mode;
  endtask

  // Pass through the ring, served by the agent whatever its mode. Without
  // update the fields are only shifted in, ready for a later update.
  task automatic ring_request(input logic [WRITE_BITS-1:0] fields, input bit update, input bit capture);
    write_fields  = fields;
    write_update  = update;
    write_capture = capture;
    write_request = 1'b1;
  endtask

  task automatic ring_write(input logic [WRITE_BITS-1:0] fields, input bit update);
    ring_request(fields, update, 1'b0);
    while (write_request)
      @(negedge clk);
  endtask

  // ==========================================================================
  // Case runs
  // ==========================================================================

  task automatic both_resets_low();
    @(negedge clk);
    line_valid = 1'b0;
    rst_n      = 1'b0;
    ring_safe_point();
    ring_rst_n = 1'b0;
  endtask

  // Ring reset, event 0 and the core reset before cycle 0 of a case.
  task automatic start_case(input string name);
    logic [WRITE_BITS-1:0] fields;
    int                    next;
    stop_agent();
    load_case(name);
    forget_snapshots();
    strobe_count      = 0;
    updates_made      = 0;
    readbacks_checked = 0;
    readbacks_exact   = 0;
    readback_checking = 1'b1;
    readback_arm      = 1'b0;
    readback_from     = 0.0;
    arm_watchdog(real'(case_cycles + 8 * L) * clk_period * 2.0 + 8.0 * real'(L) * ring_period + 20000.0);

    both_resets_low();
    repeat (ring_reset_periods() + 1)
      @(negedge ring_clk);
    ring_safe_point();
    ring_rst_n = 1'b1;

    fields = CONFIG_DEFAULT;
    if (case_events > 0 && event_strobe(0) == 0 && !event_is_reset(0))
      fields = event_fields(0);
    start_agent(AGENT_IDLE);
    ring_write(fields, 1'b1);
    if (config_model != stored(fields))
      fail("bench: event 0 was not written");

    // the next write is shifted in ahead, since its window may come early
    next = 0;
    while (next < case_events && event_strobe(next) == 0 && !event_is_reset(next))
      next++;
    ring_prepared = next < case_events && !event_is_reset(next);
    if (ring_prepared)
      ring_write(event_fields(next), 1'b0);
    case_base = clk_edges;
  endtask

  task automatic idle_cycle();
    random_cycle(1'b0, 1'b1);
    if (m_coef_tvalid)
      readback_checking = 1'b0;
  endtask

  // The core is kept idle after the case, so that its last snapshot can be
  // read back. A frame still in the pipeline may close one more
  // accumulation, whose snapshot no case gives, so the readback is then
  // left unjudged.
  task automatic final_readback();
    int last;
    if (case_updates == 0)
      return;
    last = snap_strobe(case_updates - 1) + handshake_limit() + 2;
    while (clk_edges - case_base < last)
      idle_cycle();
    ring_request(config_model, 1'b0, 1'b1);
    while (write_request)
      idle_cycle();
  endtask

  task automatic run_case(input string name);
    start_case(name);
    if (ring_period > real'(case_ratio) * clk_period + 0.001)
      fail($sformatf("ring period %0.3f ns is above the %0d core periods that the case allows", ring_period, case_ratio));
    start_agent(AGENT_CASE);
    play_lines(0, case_cycles);
    stop_agent();
    final_readback();
    $display("case %s: %0d lines, %0d updates, %0d ring updates, %0d readbacks checked (%0d exact)", name,
             case_cycles, snaps_noted, updates_made, readbacks_checked, readbacks_exact);
  endtask

  // A readback takes L ring cycles, so the cases are played a second time
  // with a ring clock near the core clock, where nearly every snapshot is
  // read back.
  task automatic run_cases(input string names[$], input real fast);
    ring_period = ring_nominal;
    foreach (names[i])
      run_case(names[i]);
    ring_period = to_ps(fast * clk_period);
    foreach (names[i])
      run_case(names[i]);
    ring_period = ring_nominal;
  endtask

  // ==========================================================================
  // Workload figures
  // ==========================================================================

  task automatic workload_figures();
    int     frames;
    int     settled;
    longint cycles;
    int     latency;
    int     worst;

    if (strobe_count != case_updates || strobe_count < 8)
      fail($sformatf("workload saw %0d strobes, expected %0d", strobe_count, case_updates));
    worst = 0;
    for (int j = 0; j < strobe_count; j++) begin
      latency = strobe_line[j] - snap_last(j);
      if (strobe_line[j] != snap_strobe(j) || latency != 8)
        fail($sformatf("update %0d: strobe at line %0d, last frame at line %0d, latency %0d", j + 1,
                       strobe_line[j], snap_last(j), latency));
      worst = latency > worst ? latency : worst;
    end

    // steady state: the last configuration change is four updates back
    settled = 4;
    frames  = 0;
    for (int j = settled + 1; j < strobe_count; j++) begin
      if (snap_first(j) != snap_last(j - 1) + 1)
        fail($sformatf("update %0d does not follow update %0d without a gap", j + 1, j));
      frames += snap_last(j) - snap_first(j) + 1;
    end
    cycles = strobe_cycle[strobe_count-1] - strobe_cycle[settled];
    $display("FIGURE frames_per_cycle %0.4f", real'(frames) / real'(cycles));
    $display("FIGURE loop_latency_cycles %0d", worst);
    if (frames != cycles)
      fail($sformatf("%0d frames accumulated in %0d cycles", frames, cycles));
  endtask

  // ==========================================================================
  // Reset sweeps
  // ==========================================================================

  int replay_position = 0;

  // Plays the case on from where it stands up to line `stop`.
  task automatic play_to(input int stop);
    play_lines(replay_position, stop);
    replay_position = stop > replay_position ? stop : replay_position;
  endtask

  // The reset acts at the third edge that samples rst_n low, so until then
  // the case goes on and the pins still follow it.
  task automatic core_reset_entry(input bit with_ring);
    for (int cycle = 0; cycle < 3; cycle++) begin
      drive_line(replay_position, 1'b1);
      if (cycle == 0 && with_ring)
        ring_reset_pulse();
      replay_position++;
    end
  endtask

  // Minimum core reset in the middle of the case, after which the case is
  // replayed from its own reset rise, because nothing from before the reset
  // may show afterwards.
  task automatic core_reset_and_rewind(input bit with_ring);
    core_reset_entry(with_ring);
    core_reset_pulse(core_reset_cycles() - 3);
    replay_position = case_rise;
  endtask

  function automatic int cycles_of(input real ns);
    return int'($ceil(ns / clk_period));
  endfunction

  function automatic int handshake_cycles(input real period);
    return cycles_of(16.0 * period) + 8;
  endfunction

  // Ring reset of the minimum length, asserted and released in the
  // background so that the core side keeps its cycles.
  task automatic ring_reset_pulse();
    fork
      begin
        ring_safe_point();
        ring_rst_n = 1'b0;
        #(to_ps(4.0 * ring_period + 4.0 * clk_period + 0.01));
        ring_safe_point();
        ring_rst_n = 1'b1;
      end
    join_none
  endtask

  // Rewrites the case's configuration through the ring during a long core
  // reset, after a ring reset left the defaults.
  task automatic rewrite_in_core_reset(input logic [WRITE_BITS-1:0] fields);
    core_reset_entry(1'b0);
    ring_request(fields, 1'b1, 1'b0);
    while (write_request || !ring_rst_n)
      random_cycle(1'b1);
    core_reset_pulse(core_reset_cycles());
    replay_position = case_rise;
  endtask

  // Core reset alone in each cycle of the handshake that follows update
  // `update`. With a slow period the ring clock is slowed down for that
  // handshake and the reset, and back to nominal before the next update.
  task automatic core_reset_sweep(input int update, input int step, input real slow);
    int strobe;
    int before_strobe;
    int settled;
    int last;
    real period;

    period        = slow > 0.0 ? slow : ring_nominal;
    strobe        = snap_strobe(update - 1);
    settled       = snap_strobe(update - 2) + handshake_cycles(ring_nominal);
    before_strobe = snap_strobe(0) - cycles_of(2.0 * period) - 8;
    last          = handshake_cycles(period);
    for (int offset = -2; offset <= last; offset += step) begin
      phase = $sformatf(", core reset %0d cycles after update %0d", offset, update);
      arm_watchdog(real'(strobe + last + core_reset_cycles() + 2000) * clk_period * 2.0 + 8.0 * period);
      if (slow > 0.0 && replay_position < before_strobe) begin
        play_to(before_strobe);
        ring_period = ring_nominal;
      end
      play_to(settled);
      ring_period = period;
      play_to(strobe + offset);
      core_reset_and_rewind(1'b0);
    end
    ring_period = ring_nominal;
    phase       = ", after the sweep";
    play_to(strobe + 8);
  endtask

  // Ring reset alone, or both resets together, in each ring cycle of the
  // handshake that follows update `update`, with the ring clock slowed
  // down as in the core reset sweep. The configuration is rewritten at the
  // nominal period.
  task automatic ring_reset_sweep(input int update, input bit with_core, input real slow);
    int                    strobe;
    int                    offset;
    int                    settled;
    real                   period;
    string                 which;
    logic [WRITE_BITS-1:0] fields;

    which   = with_core ? "both resets" : "ring reset";
    fields  = config_model;
    period  = slow > 0.0 ? slow : ring_nominal;
    strobe  = snap_strobe(update - 1);
    settled = snap_strobe(update - 2) + handshake_cycles(ring_nominal);
    for (int cycle = 0; cycle <= 16; cycle++) begin
      offset = cycles_of(real'(cycle) * period) - 1;
      phase  = $sformatf(", %s %0d cycles after update %0d", which, offset, update);
      arm_watchdog(real'(strobe + offset + 600) * clk_period * 2.0 + 4.0 * pass_time() + 40.0 * period);
      play_to(settled);
      ring_period = period;
      play_to(strobe + offset);
      if (with_core) begin
        core_reset_and_rewind(1'b1);

        // the ring holds the defaults, which leave the first two updates as they are
        play_to(snap_strobe(1) + 1);
      end else begin
        ring_reset_pulse();

        // the defaults reach the core at the next handshake at the earliest
        play_to(snap_strobe(update) + 1);
      end
      ring_period = ring_nominal;
      rewrite_in_core_reset(fields);
    end
  endtask

  // ==========================================================================
  // Resets from a random state
  // ==========================================================================

  task automatic random_state(input int cycles);
    readback_checking = 1'b0;
    readback_arm      = 1'b0;
    start_agent(AGENT_RANDOM);
    random_traffic(cycles);
    stop_agent();
  endtask

  task automatic reset_from_random_state();
    logic [WRITE_BITS-1:0] fields;
    int                    zero_after;
    int                    checked;

    fields = config_model;
    arm_watchdog(40000.0 * clk_period + 20.0 * pass_time());

    // core reset alone, read back after the second update
    phase = ", core reset alone from a random state";
    random_state(3000);
    ring_write(fields, 1'b1);
    random_traffic(int'(next_core_random() % 300));
    readback_arm = 1'b1;
    core_reset_pulse(core_reset_cycles());
    replay_position = case_rise;
    play_to(snap_strobe(1) + handshake_limit());
    checked = readbacks_exact;
    ring_request(config_model, 1'b0, 1'b1);
    while (write_request)
      play_to(replay_position + 1);
    if (readbacks_exact == checked)
      fail("no readback was checked after the core reset");

    // ring reset alone: every term is disabled from the third update after it
    phase = ", ring reset alone from a random state";
    random_state(3000);
    ring_reset_pulse();
    zero_after = strobes_seen + 3;
    while (strobes_seen < zero_after + 3) begin
      random_cycle(1'b0);
      if (m_coef_tvalid && strobes_seen > zero_after && m_coef_tdata != '0)
        fail($sformatf("coefficients %s after the ring reset left every term disabled",
                       hex_coefficients(m_coef_tdata)));
    end

    // both resets together, read back between the first two updates
    phase = ", both resets from a random state";
    random_state(3000);
    random_cycle(1'b1);
    ring_reset_pulse();
    core_reset_pulse(core_reset_cycles() - 1);
    replay_position = case_rise;
    forget_snapshots();
    readback_checking = 1'b1;
    readback_from     = 0.0;
    checked           = readbacks_checked;
    play_to(snap_strobe(0) + cycles_of(handshake_guard()));
    zero_until = $realtime;
    ring_request(config_model, 1'b0, 1'b1);
    play_to(snap_strobe(1) + 1);
    while (write_request)
      random_cycle(1'b0);
    if (readbacks_checked == checked)
      fail("no readback was checked after both resets");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic read_settings();
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test= given");
    if (!$value$plusargs("period_ns=%f", clk_period))
      fail("no +period_ns= given");
`ifdef NLC_RING_PERIOD_NS
    ring_nominal = `NLC_RING_PERIOD_NS;
`else
    ring_nominal = 0.0;
`endif
    void'($value$plusargs("ring_period_ns=%f", ring_nominal));
    if (ring_nominal < clk_period)
      fail("the ring period (NLC_RING_PERIOD_NS or +ring_period_ns=) is missing or shorter than the core period");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    core_seed = core_seed ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    ring_seed = ring_seed ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
    case_folder = $sformatf("tests/cases/k%0d", K);
  endtask

  initial begin : main
    read_settings();
    ring_period = ring_nominal;
    arm_watchdog(100000.0 * clk_period);
    clocks_running = 1'b1;

    case (test_name)
      "workload": begin
        run_case("workload");
        workload_figures();
      end
      "ring":   run_cases('{"cfg_mid", "cfg_same"}, 1.37);
      "stream": run_cases('{"gaps", "valids"}, 1.13);
      "config": run_cases('{"cfg_boundary", "cfg_twice"}, 1.29);
      "limits": run_cases('{"saturation", "saturation_off", "m8_m14", "full_scale"}, 1.53);
      "terms":  run_cases('{"terms_alone", "enable_late", "quiet"}, 1.71);
      "reset_mid": begin
        run_case("reset_mid");
      end
      "reset_slow": begin
        ring_period = 3.0 * ring_nominal;
        run_case("reset_slow");
      end
      "reset_min": begin
        start_case("workload");
        reset_from_random_state();
      end
      "handshake", "handshake_slow": begin
        ring_period = ring_nominal;
        start_case("workload");
        start_agent(AGENT_PASSES);
        replay_position = 0;
        if (test_name == "handshake") begin
          core_reset_sweep(3, 1, 0.0);
        end else begin
          exact_readbacks = 1'b0;
          core_reset_sweep(3, cycles_of(ring_nominal * 8.0) / 4 + 1, ring_nominal * 8.0);
          ring_reset_sweep(3, 1'b0, ring_nominal * 8.0);
          ring_reset_sweep(3, 1'b1, ring_nominal * 8.0);
          play_to(snap_strobe(4) + 1);
        end
        stop_agent();
      end
      "handshake_ring": begin
        ring_period = ring_nominal;
        start_case("workload");
        start_agent(AGENT_PASSES);
        replay_position = 0;
        ring_reset_sweep(3, 1'b0, 0.0);
        ring_reset_sweep(3, 1'b1, 0.0);
        play_to(snap_strobe(4) + 1);
        stop_agent();
      end
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s: %0d cycles, %0d ring updates, %0d readbacks checked (%0d exact)", test_name, clk_edges,
             total_updates, total_readbacks, total_exact);
    $display("BENCH PASS");
    $finish;
  end

endmodule
