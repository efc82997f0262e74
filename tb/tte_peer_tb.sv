// Peer partition testbench

module tte_peer_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Sizes; the lag count comes from the vectors, since the bench sees no parameter of the design
  localparam int MAX_LAGS = 24;
  localparam int REF_LENGTH = 64;
  localparam int MAX_WINDOW = REF_LENGTH - 1 + MAX_LAGS;
  localparam int REF_REGISTERS = REF_LENGTH / 2;
  localparam int MAX_VECTORS = 64;
  localparam int MAX_PEAK_CASES = 64;
  localparam int WINDOW_FILE_WORDS = 1 + MAX_VECTORS * (1 + 8 + 2 * MAX_WINDOW + 1 + MAX_LAGS);
  localparam int PEAK_FILE_WORDS = 1 + MAX_PEAK_CASES * (MAX_LAGS + 1);

  // Register map
  localparam logic [7:0] CTRL_ADDRESS = 8'h20;
  localparam logic [7:0] STATUS_ADDRESS = 8'h21;
  localparam int REGISTER_COUNT = 34;

  // Ring operations
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_APPLY = 2'd2;
  localparam logic [1:0] OP_NOP = 2'd3;

  // Reset selection
  localparam int RESET_CORE = 1;
  localparam int RESET_RX = 2;
  localparam int RESET_RING = 4;
  localparam int RESET_ALL = 7;

  // Reset lengths and first usable cycles
  localparam realtime RESET_MIN_NS = 40.0;
  localparam int CORE_RECOVERY_CYCLES = 16;
  localparam int RING_RECOVERY_CYCLES = 8;
  localparam int APPLY_AFTER_CORE_RESET_RING_CYCLES = 8;
  localparam int RX_RECOVERY_RX_CYCLES = 3;
  localparam int RX_RECOVERY_CORE_CYCLES = 20;

  // Abort timing: the heartbeat passes two synchronizer flops before the 32-cycle count
  localparam int HEARTBEAT_TIMEOUT = 32;
  localparam int HEARTBEAT_SYNC_CYCLES = 3;
  localparam int ABORT_LATENCY_MAX = 8;

  // Sample FIFO: write one rx cycle, two synchronizer cycles, one read cycle, counted
  // from the core edge after the sample's rx edge, with one cycle of tolerance
  localparam int FIFO_LATENCY_MIN = 3;
  localparam int FIFO_LATENCY_MAX = 6;

  // First-sample count on a running stream: arm at c0 or c0 + 1, two rx flops, the
  // capture edge, then the FIFO
  localparam int FIRST_COUNT_MIN = 6;
  localparam int FIRST_COUNT_MAX = 14;

  // Host rules and bench patience
  localparam int ARM_SETTLE_RX_CYCLES = 12;
  localparam int APPLY_SPACING_RING_CYCLES = 64;
  localparam int PENDING_RISE_RING_CYCLES = 2;
  localparam int PENDING_FALL_RING_CYCLES = 16;
  localparam int REPORT_TIMEOUT_CYCLES = 2000;
  localparam int WORKLOAD_MIN_SAMPLES = 4096;

  // Partition ports
  logic        clk_core;
  logic        core_rst_n;
  logic        rx_clk;
  logic        rx_rst_n;
  logic [31:0] rx_data;
  logic        rx_valid;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        rpt_valid;
  logic        rpt_ready;
  logic [63:0] rpt_data;
  logic        rpt_last;
  logic [15:0] srv_mu;
  logic        win_valid;
  logic [3:0]  win_event;
  logic        win_busy;
  logic        cfg_pending;
  logic        rx_beat;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  tte_peer dut (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (rpt_ready),
    .rpt_data       (rpt_data),
    .rpt_last       (rpt_last),
    .srv_mu         (srv_mu),
    .win_valid      (win_valid),
    .win_event      (win_event),
    .win_busy       (win_busy),
    .cfg_pending    (cfg_pending),
    .rx_beat        (rx_beat),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Bench state
  int lags = 0;
  int window_samples = 0;
  int record_words = 0;
  string test_name;
  string case_name = "setup";
  int errors = 0;
  int case_errors_at_start = 0;
  int cases_run = 0;
  int cases_passed = 0;
  int unsigned seed = 1;
  int unsigned random_state = 32'h2545_f491;

  // Pseudo-random numbers
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // Failure reporting
  function automatic void fail(input string message);
    errors = errors + 1;
    $display("ERROR [%s] at %0t ns: %s", case_name, $realtime, message);
  endfunction

  task automatic case_begin(input string name);
    case_name = name;
    case_errors_at_start = errors;
    cases_run = cases_run + 1;
    $display("CASE %s: start at %0t ns", name, $realtime);
  endtask

  task automatic case_end();
    if (errors == case_errors_at_start) begin
      cases_passed = cases_passed + 1;
      $display("CASE %s: pass", case_name);
    end else begin
      $display("CASE %s: FAIL (%0d errors)", case_name, errors - case_errors_at_start);
    end
  endtask

  // Clock control
  bit core_running = 1'b1;
  bit rx_running = 1'b1;
  real core_period_ns = 0.941;
  realtime core_high;
  realtime core_low;
  bit rx_phase_toggle = 1'b0;

  // Run clk_core from the period plusarg and stop it low
  task automatic core_clock_generator();
    clk_core = 1'b0;
    #(core_low);
    forever begin
      if (!core_running) begin
        wait (core_running);
      end
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
      #(core_low);
    end
  endtask

  // Run rx_clk at 2.0345 ns by alternating 2.034 and 2.035 ns periods
  task automatic rx_clock_generator(input realtime offset);
    rx_clk = 1'b0;
    #(offset);
    forever begin
      if (!rx_running) begin
        wait (rx_running);
      end
      rx_clk = 1'b1;
      #(1.017);
      rx_clk = 1'b0;
      #(rx_phase_toggle ? 1.018 : 1.017);
      rx_phase_toggle = !rx_phase_toggle;
    end
  endtask

  // Run ring_clk at 10 ns
  task automatic ring_clock_generator(input realtime offset);
    ring_clk = 1'b0;
    #(offset);
    forever begin
      ring_clk = 1'b1;
      #(5.0);
      ring_clk = 1'b0;
      #(5.0);
    end
  endtask

  // Cycle counters
  longint core_cycle = 0;
  longint rx_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge rx_clk) begin
    rx_cycle <= rx_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Vectors from the datapath model
  logic [63:0] window_file [WINDOW_FILE_WORDS];
  logic [63:0] peak_file [PEAK_FILE_WORDS];
  int vector_count = 0;
  int peak_count = 0;
  logic [15:0] vector_mu [MAX_VECTORS];
  logic [7:0]  vector_ref [MAX_VECTORS * REF_LENGTH];
  logic [31:0] vector_samples [MAX_VECTORS * MAX_WINDOW];
  logic [31:0] vector_interp [MAX_VECTORS * MAX_WINDOW];
  logic [63:0] vector_summary [MAX_VECTORS];
  logic [63:0] vector_lags [MAX_VECTORS * MAX_LAGS];

  // Datapath model working storage
  logic [7:0]  model_ref [REF_LENGTH];
  logic [31:0] model_input [MAX_WINDOW];
  logic [31:0] model_interp [MAX_WINDOW];
  longint      model_sum_i [MAX_LAGS];
  longint      model_sum_q [MAX_LAGS];
  logic [63:0] model_lags [MAX_LAGS];
  logic [63:0] model_summary;

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic longint sample_i(input logic [31:0] word);
    return longint'($signed(word[31:16]));
  endfunction

  function automatic longint sample_q(input logic [31:0] word);
    return longint'($signed(word[15:0]));
  endfunction

  function automatic longint horner_step(input longint coefficient, input longint term, input longint mu);
    return coefficient + ((term * mu + 32768) >>> 16);
  endfunction

  // Cubic Farrow output, a newest and d oldest
  function automatic longint interp_channel(input longint a, input longint b, input longint c, input longint d, input longint mu);
    longint c3;
    longint c2;
    longint c1;
    longint c0;
    longint h2;
    longint h1;
    longint h0;
    c3 = -a + 3 * b - 3 * c + d;
    c2 = 3 * a - 6 * b + 3 * c;
    c1 = -2 * a - 3 * b + 6 * c - d;
    c0 = 6 * b;
    h2 = horner_step(c2, c3, mu);
    h1 = horner_step(c1, h2, mu);
    h0 = horner_step(c0, h1, mu);
    return saturate((h0 * 43691 + 131072) >>> 18, 16);
  endfunction

  function automatic void model_interpolate(input logic [15:0] mu);
    logic [31:0] history [3];
    longint value_i;
    longint value_q;
    history[0] = 32'd0;
    history[1] = 32'd0;
    history[2] = 32'd0;
    for (int n = 0; n < window_samples; n++) begin
      value_i = interp_channel(sample_i(model_input[n]), sample_i(history[0]), sample_i(history[1]), sample_i(history[2]), longint'(mu));
      value_q = interp_channel(sample_q(model_input[n]), sample_q(history[0]), sample_q(history[1]), sample_q(history[2]), longint'(mu));
      model_interp[n] = {value_i[15:0], value_q[15:0]};
      history[2] = history[1];
      history[1] = history[0];
      history[0] = model_input[n];
    end
  endfunction

  // Sums against the conjugate reference
  function automatic void model_correlate();
    longint sum_i;
    longint sum_q;
    longint ref_i;
    longint ref_q;
    longint a;
    longint b;
    int k;
    for (int lag = 0; lag < lags; lag++) begin
      sum_i = 0;
      sum_q = 0;
      for (int n = 0; n < window_samples; n++) begin
        k = n - lag;
        if (k >= 0 && k < REF_LENGTH) begin
          ref_i = longint'($signed(model_ref[k][7:4]));
          ref_q = longint'($signed(model_ref[k][3:0]));
          a = sample_i(model_interp[n]);
          b = sample_q(model_interp[n]);
          sum_i = sum_i + a * ref_i + b * ref_q;
          sum_q = sum_q + b * ref_i - a * ref_q;
        end
      end
      model_sum_i[lag] = sum_i;
      model_sum_q[lag] = sum_q;
      model_lags[lag] = {sum_i[31:0], sum_q[31:0]};
    end
  endfunction

  function automatic longint model_magnitude(input longint sum_i, input longint sum_q);
    longint reduced_i;
    longint reduced_q;
    reduced_i = saturate(sum_i >>> 9, 16);
    reduced_q = saturate(sum_q >>> 9, 16);
    return reduced_i * reduced_i + reduced_q * reduced_q;
  endfunction

  function automatic longint model_fraction(input longint previous, input longint peak, input longint following);
    longint numerator;
    longint denominator;
    longint quotient;
    numerator = following - previous;
    denominator = 2 * peak - previous - following;
    if (denominator <= 0) begin
      return 0;
    end
    quotient = ((numerator < 0 ? -numerator : numerator) <<< 14) / denominator;
    return numerator < 0 ? -quotient : quotient;
  endfunction

  function automatic longint cordic_angle(input int i);
    case (i)
      0: return 131072;
      1: return 77376;
      2: return 40884;
      3: return 20753;
      4: return 10417;
      5: return 5213;
      6: return 2607;
      7: return 1304;
      8: return 652;
      9: return 326;
      10: return 163;
      11: return 81;
      12: return 41;
      13: return 20;
      14: return 10;
      default: return 5;
    endcase
  endfunction

  // Vectoring CORDIC in units of 2^-20 turn, rounded to 2^-16
  function automatic longint model_phase(input longint sum_i, input longint sum_q);
    longint x;
    longint y;
    longint z;
    longint shifted_x;
    longint shifted_y;
    x = sum_i;
    y = sum_q;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 524288;
    end
    for (int i = 0; i < 16; i++) begin
      shifted_x = x >>> i;
      shifted_y = y >>> i;
      if (y >= 0) begin
        x = x + shifted_y;
        y = y - shifted_x;
        z = z + cordic_angle(i);
      end else begin
        x = x - shifted_y;
        y = y + shifted_x;
        z = z - cordic_angle(i);
      end
      z = z & 64'hF_FFFF;
    end
    return ((z + 8) >>> 4) & 64'hFFFF;
  endfunction

  // Peak search over model_sum_i and model_sum_q into a summary with zero event and count
  function automatic void model_peak();
    longint magnitudes [MAX_LAGS];
    int peak_lag;
    longint fraction;
    longint phase;
    longint magnitude_field;
    for (int lag = 0; lag < lags; lag++) begin
      magnitudes[lag] = model_magnitude(model_sum_i[lag], model_sum_q[lag]);
    end
    peak_lag = 0;
    for (int lag = 1; lag < lags; lag++) begin
      if (magnitudes[lag] > magnitudes[peak_lag]) begin
        peak_lag = lag;
      end
    end
    fraction = 0;
    if (peak_lag > 0 && peak_lag < lags - 1) begin
      fraction = model_fraction(magnitudes[peak_lag - 1], magnitudes[peak_lag], magnitudes[peak_lag + 1]);
    end
    phase = model_phase(model_sum_i[peak_lag], model_sum_q[peak_lag]);
    magnitude_field = (magnitudes[peak_lag] >>> 19) & 64'h1FFF;
    model_summary = {1'b0, 4'd0, 5'(peak_lag), 8'd0, 1'b0, magnitude_field[12:0], fraction[15:0], phase[15:0]};
  endfunction

  // Whole datapath for model_input and model_ref
  function automatic void model_run(input logic [15:0] mu);
    model_interpolate(mu);
    model_correlate();
    model_peak();
  endfunction

  // Read both vector files
  task automatic load_vectors();
    logic [63:0] word;
    int base;
    $readmemh("tests/cases/peer/windows.hex", window_file);
    $readmemh("tests/cases/peer/peak.hex", peak_file);
    word = window_file[0];
    lags = int'(word[31:16]);
    window_samples = REF_LENGTH - 1 + lags;
    record_words = 1 + 8 + 2 * window_samples + 1 + lags;
    if ($isunknown(word) || lags < 8 || lags > MAX_LAGS || word[47:32] != 16'(record_words) || word[15:0] == 16'd0 || word[15:0] > 16'(MAX_VECTORS)) begin
      fail($sformatf("windows.hex header %h does not describe windows of 8 to %0d lags", word, MAX_LAGS));
      lags = 0;
      return;
    end
    vector_count = int'(word[15:0]);
    for (int v = 0; v < vector_count; v++) begin
      base = 1 + v * record_words;
      vector_mu[v] = window_file[base][15:0];
      for (int n = 0; n < REF_LENGTH; n++) begin
        vector_ref[v * REF_LENGTH + n] = window_file[base + 1 + n / 8][8 * (n % 8) +: 8];
      end
      for (int n = 0; n < window_samples; n++) begin
        vector_samples[v * MAX_WINDOW + n] = window_file[base + 9 + n][31:0];
        vector_interp[v * MAX_WINDOW + n] = window_file[base + 9 + window_samples + n][31:0];
      end
      vector_summary[v] = window_file[base + 9 + 2 * window_samples];
      for (int l = 0; l < lags; l++) begin
        vector_lags[v * MAX_LAGS + l] = window_file[base + 10 + 2 * window_samples + l];
      end
      if ($isunknown(vector_lags[v * MAX_LAGS + lags - 1])) begin
        fail($sformatf("windows.hex ends inside window %0d", v));
      end
    end
    word = peak_file[0];
    if ($isunknown(word) || word[31:16] != 16'(lags) || word[47:32] != 16'(lags + 1) || word[15:0] > 16'(MAX_PEAK_CASES)) begin
      fail($sformatf("peak.hex header %h does not describe %0d-lag cases", word, lags));
      return;
    end
    peak_count = int'(word[15:0]);
    $display("LOAD %0d windows of %0d lags and %0d peak cases from tests/cases/peer", vector_count, lags, peak_count);
  endtask

  // Check the bench model against every vector
  task automatic check_model_against_vectors();
    int base;
    int differences;
    differences = 0;
    for (int v = 0; v < vector_count; v++) begin
      for (int n = 0; n < REF_LENGTH; n++) begin
        model_ref[n] = vector_ref[v * REF_LENGTH + n];
      end
      for (int n = 0; n < window_samples; n++) begin
        model_input[n] = vector_samples[v * MAX_WINDOW + n];
      end
      model_run(vector_mu[v]);
      for (int n = 0; n < window_samples; n++) begin
        if (model_interp[n] !== vector_interp[v * MAX_WINDOW + n]) begin
          differences = differences + 1;
        end
      end
      for (int l = 0; l < lags; l++) begin
        if (model_lags[l] !== vector_lags[v * MAX_LAGS + l]) begin
          differences = differences + 1;
        end
      end
      if (model_summary !== vector_summary[v]) begin
        fail($sformatf("bench model summary %h differs from window %0d of the vectors %h", model_summary, v, vector_summary[v]));
      end
    end
    for (int p = 0; p < peak_count; p++) begin
      base = 1 + p * (lags + 1);
      for (int l = 0; l < lags; l++) begin
        model_sum_i[l] = longint'($signed(peak_file[base + l][63:32]));
        model_sum_q[l] = longint'($signed(peak_file[base + l][31:0]));
      end
      model_peak();
      if (model_summary !== peak_file[base + lags]) begin
        fail($sformatf("bench model summary %h differs from peak case %0d %h", model_summary, p, peak_file[base + lags]));
      end
    end
    if (differences != 0) begin
      fail($sformatf("bench model differs from the vectors in %0d interpolated samples or lag beats", differences));
    end
    if (vector_count == 0 || peak_count == 0) begin
      fail("no vectors to check the bench model against");
    end
  endtask

  // Register model of the ring side and the table the core holds
  logic [15:0] shadow_model [REGISTER_COUNT];
  logic [7:0]  core_table [REF_LENGTH];

  // Report records
  class report_record;
    logic [63:0] beats[$];
    longint first_cycle;
    longint last_cycle;
  endclass

  report_record report_queue[$];
  report_record report_building;
  longint last_beat_cycle = -1;

  // Ready pattern: 0 always ready, 1 random, 2 never, 3 driven by a case
  int ready_mode = 0;
  int ready_percent = 60;

  // Drive every input on the falling edge, away from the edge that samples it
  always @(negedge clk_core) begin
    if (ready_mode == 0) begin
      rpt_ready = 1'b1;
    end else if (ready_mode == 1) begin
      rpt_ready = (random_range(0, 99) < ready_percent);
    end else if (ready_mode == 2) begin
      rpt_ready = 1'b0;
    end
  end

  // Monitor the report port and win_busy
  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  logic        held_last;
  bit          report_checks_enabled = 1'b0;
  bit          busy_tracking = 1'b0;
  longint      busy_start_cycle = 0;

  // Count core cycles since core_rst_n was last seen low
  int unsigned cycles_since_reset = 0;
  always @(posedge clk_core) begin
    if (core_rst_n !== 1'b1) begin
      cycles_since_reset <= 0;
    end else if (cycles_since_reset < 1000) begin
      cycles_since_reset <= cycles_since_reset + 1;
    end
  end

  always @(posedge clk_core) begin
    if (report_checks_enabled) begin
      if (core_rst_n !== 1'b1 && rpt_valid !== 1'b0) begin
        fail("rpt_valid high while core_rst_n is low");
      end
      if (core_rst_n !== 1'b1 && win_busy !== 1'b0) begin
        fail("win_busy high while core_rst_n is low");
      end
      // The top leaves the raw reset through this gating untimed, so no edge may follow its release
      if (core_rst_n === 1'b1 && cycles_since_reset < 2 && (rpt_valid !== 1'b0 || win_busy !== 1'b0)) begin
        fail("rpt_valid or win_busy high within two cycles after core_rst_n rose");
      end
      if (held_valid && core_rst_n) begin
        if (rpt_valid !== 1'b1) begin
          fail("rpt_valid fell before the beat was accepted");
        end else if (rpt_data !== held_data || rpt_last !== held_last) begin
          fail($sformatf("report beat changed while held: %h to %h", held_data, rpt_data));
        end
      end
      if (rpt_valid === 1'b1 && core_rst_n && $isunknown({rpt_data, rpt_last})) begin
        fail("report beat holds unknown bits");
      end
      if (rpt_valid === 1'b1 && rpt_ready && core_rst_n) begin
        if (report_building == null) begin
          report_building = new();
          report_building.first_cycle = core_cycle;
        end
        report_building.beats.push_back(rpt_data);
        if (rpt_last) begin
          report_building.last_cycle = core_cycle;
          last_beat_cycle = core_cycle;
          report_queue.push_back(report_building);
          report_building = null;
        end else if (report_building.beats.size() > lags) begin
          fail("report runs past the summary and every lag beat without rpt_last");
          report_building = null;
        end
      end

      // Expect win_busy from the command to the cycle after the last beat
      if (busy_tracking && core_rst_n) begin
        if (core_cycle > busy_start_cycle && (last_beat_cycle < busy_start_cycle || core_cycle <= last_beat_cycle)) begin
          if (win_busy !== 1'b1) begin
            fail($sformatf("win_busy low %0d cycles after an accepted win_valid, before the last beat", core_cycle - busy_start_cycle));
            busy_tracking = 1'b0;
          end
        end else if (last_beat_cycle > busy_start_cycle && core_cycle == last_beat_cycle + 1) begin
          if (win_busy !== 1'b0) begin
            fail("win_busy still high in the cycle after the last beat was accepted");
          end
          busy_tracking = 1'b0;
        end
      end
    end
    held_valid <= rpt_valid === 1'b1 && rpt_ready !== 1'b1 && core_rst_n === 1'b1;
    held_data <= rpt_data;
    held_last <= rpt_last;
  end

  // Monitor the ring output
  logic [7:0]  ring_out_bytes[$];
  longint      ring_out_first_cycle;
  logic [31:0] ring_frames[$];
  longint      ring_frame_cycles[$];
  bit          ring_checks_enabled = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_checks_enabled) begin
      if (ring_rst_n !== 1'b1 && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high while ring_rst_n is low");
      end
      if (ring_out_valid === 1'b1) begin
        if (ring_out_bytes.size() == 0) begin
          ring_out_first_cycle = ring_cycle;
        end
        ring_out_bytes.push_back(ring_out_data);
      end else if (ring_out_bytes.size() != 0) begin
        if (ring_out_bytes.size() != 4) begin
          fail($sformatf("ring output frame of %0d bytes", ring_out_bytes.size()));
        end else begin
          ring_frames.push_back({ring_out_bytes[0], ring_out_bytes[1], ring_out_bytes[2], ring_out_bytes[3]});
          ring_frame_cycles.push_back(ring_out_first_cycle);
        end
        ring_out_bytes.delete();
      end
    end else begin
      ring_out_bytes.delete();
    end
  end

  // Monitor the heartbeat
  logic    rx_beat_previous = 1'b0;
  int      rx_run_edges = 0;
  int      rx_reset_edges = 0;
  int      rx_release_reset_edges = 0;
  bit      heartbeat_checks_enabled = 1'b0;
  bit      rx_release_timed = 1'b0;
  realtime rx_release_time = 0.0;
  realtime rx_edge_time = 0.0;
  longint  heartbeat_toggles = 0;

  // Restart the edge counts at every rx reset, also with rx_clk stopped
  always @(negedge rx_rst_n) begin
    rx_reset_edges = 0;
    rx_run_edges = 0;
    rx_beat_previous = rx_beat;
  end

  always @(posedge rx_rst_n) begin
    rx_release_time = $realtime;
  end

  // Count edges in and out of reset and check the heartbeat on each
  // After a release, rx_beat holds through the three edges of the reset synchronizer and toggles
  // from the fourth. With rx_clk stopped through the whole reset, the first edge may still clear it.
  always @(posedge rx_clk) begin
    bit changed;
    changed = rx_beat !== rx_beat_previous;
    if (rx_rst_n !== 1'b1) begin
      if (heartbeat_checks_enabled && rx_reset_edges >= 3 && changed) begin
        fail("rx_beat toggled while rx_rst_n is low");
      end
      rx_reset_edges = rx_reset_edges + 1;
      rx_run_edges = 0;
    end else begin

      // Time the release only when it lies clear of an edge
      if (rx_run_edges == 0) begin
        rx_release_reset_edges = rx_reset_edges;
        rx_release_timed = $realtime - rx_release_time > 0.01 && rx_release_time - rx_edge_time > 0.01;
      end
      if (heartbeat_checks_enabled && rx_release_timed && changed && rx_run_edges >= 1 && rx_run_edges <= RX_RECOVERY_RX_CYCLES
          && !(rx_run_edges == 1 && rx_release_reset_edges == 0)) begin
        fail($sformatf("rx_beat changed at rx_clk edge %0d after rx_rst_n rose, before the reset synchronizer released", rx_run_edges));
      end
      if (heartbeat_checks_enabled && rx_release_timed && !changed && rx_run_edges == RX_RECOVERY_RX_CYCLES + 1) begin
        fail($sformatf("rx_beat did not toggle at rx_clk edge %0d after rx_rst_n rose", rx_run_edges));
      end
      if (heartbeat_checks_enabled && rx_run_edges > RX_RECOVERY_RX_CYCLES + 4 && !changed) begin
        fail("rx_beat did not toggle in an rx_clk cycle out of reset");
      end
      rx_reset_edges = 0;
      rx_run_edges = rx_run_edges + 1;
    end
    if (changed) begin
      heartbeat_toggles <= heartbeat_toggles + 1;
    end
    rx_beat_previous = rx_beat;
    rx_edge_time = $realtime;
  end

  // Sample stream: queued entries {mark, valid, data}, else the fill mode
  localparam int FILL_IDLE = 0;
  localparam int FILL_RANDOM = 1;
  localparam int FILL_SIGNAL = 2;

  logic [33:0] rx_queue[$];
  int          rx_fill_mode = FILL_IDLE;
  logic        rx_mark = 1'b0;
  bit          rx_random_inputs = 1'b0;
  longint      signal_index = 0;
  int          signal_gain = 1500;
  int          signal_noise = 400;

  // Synthesize the reference symbol every 89 samples with noise
  function automatic logic [31:0] signal_sample(input longint index);
    int position;
    int value_i;
    int value_q;
    position = int'(index % 89);
    value_i = random_range(-signal_noise, signal_noise);
    value_q = random_range(-signal_noise, signal_noise);
    if (position < REF_LENGTH) begin
      value_i = value_i + signal_gain * int'($signed(core_table[position][7:4]));
      value_q = value_q + signal_gain * int'($signed(core_table[position][3:0]));
    end
    return {value_i[15:0], value_q[15:0]};
  endfunction

  always @(negedge rx_clk) begin
    logic [33:0] entry;
    if (rx_random_inputs) begin
      rx_valid = random_word() % 2 == 0;
      rx_data = random_word();
      rx_mark = 1'b0;
    end else if (rx_queue.size() != 0) begin
      entry = rx_queue.pop_front();
      rx_mark = entry[33];
      rx_valid = entry[32];
      rx_data = entry[31:0];
    end else if (rx_fill_mode == FILL_SIGNAL) begin
      rx_mark = 1'b0;
      rx_valid = 1'b1;
      rx_data = signal_sample(signal_index);
      signal_index = signal_index + 1;
    end else begin
      rx_mark = 1'b0;
      rx_valid = rx_fill_mode == FILL_RANDOM;
      rx_data = random_word();
    end
  end

  // Log every sample presented out of reset, with the core cycle count at its edge
  logic [31:0] sample_log_data[$];
  longint      sample_log_cycle[$];
  longint      sample_log_rx_cycle[$];
  bit          sample_log_enabled = 1'b0;
  longint      mark_cycles[$];

  always @(posedge rx_clk) begin
    if (sample_log_enabled && rx_valid === 1'b1 && rx_rst_n === 1'b1) begin
      sample_log_data.push_back(rx_data);
      sample_log_cycle.push_back(core_cycle);
      sample_log_rx_cycle.push_back(rx_cycle);
    end
    if (rx_mark === 1'b1 && rx_valid === 1'b1) begin
      mark_cycles.push_back(core_cycle);
    end
  end

  task automatic clear_sample_log();
    sample_log_data.delete();
    sample_log_cycle.delete();
    sample_log_rx_cycle.delete();
  endtask

  // Drive idle inputs
  task automatic drive_idle_inputs();
    win_valid = 1'b0;
    win_event = 4'd0;
    srv_mu = 16'd0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    rx_valid = 1'b0;
    rx_data = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 4'd0;
  endtask

  // Wait for clock edges
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic rx_cycles(input int count);
    repeat (count) @(posedge rx_clk);
  endtask

  longint core_release_ring_cycle = 0;
  longint rx_release_rx_cycle = 0;

  // Assert resets together and release them after a length
  task automatic reset_pulse(input int which, input realtime length);
    if ((which & RESET_CORE) != 0) begin
      core_rst_n = 1'b0;
      busy_tracking = 1'b0;
      report_building = null;
    end
    if ((which & RESET_RX) != 0) begin
      rx_rst_n = 1'b0;
    end
    if ((which & RESET_RING) != 0) begin
      ring_rst_n = 1'b0;
      ring_out_bytes.delete();
    end

    // Check outputs gated in the cycle reset asserts
    #(0.001);
    if ((which & RESET_CORE) != 0 && (rpt_valid !== 1'b0 || win_busy !== 1'b0)) begin
      fail("rpt_valid or win_busy not low at once when core_rst_n asserts");
    end
    if ((which & RESET_RING) != 0 && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid not low at once when ring_rst_n asserts");
    end

    #(length - 0.001);
    if ((which & RESET_CORE) != 0) begin
      core_rst_n = 1'b1;
      core_release_ring_cycle = ring_cycle;
    end
    if ((which & RESET_RX) != 0) begin
      rx_rst_n = 1'b1;
      rx_release_rx_cycle = rx_cycle;
    end
    if ((which & RESET_RING) != 0) begin
      ring_rst_n = 1'b1;
      for (int a = 0; a < REGISTER_COUNT; a++) begin
        shadow_model[a] = 16'd0;
      end
    end
  endtask

  // Wait for every port to recover after a reset
  task automatic reset_recovery();
    core_cycles(CORE_RECOVERY_CYCLES + RX_RECOVERY_CORE_CYCLES);
    ring_cycles(RING_RECOVERY_CYCLES);
  endtask

  // Ring frames
  function automatic logic [31:0] ring_frame(input logic [3:0] hop, input logic [1:0] op, input logic [7:0] address, input logic [15:0] data);
    return {hop, op, 2'b00, address, data};
  endfunction

  task automatic ring_flush();
    ring_frames.delete();
    ring_frame_cycles.delete();
  endtask

  // Send one frame and one idle cycle
  task automatic ring_send(input logic [31:0] frame, output longint sent_cycle);
    for (int k = 0; k < 4; k++) begin
      @(negedge ring_clk);
      if (k == 0) begin
        sent_cycle = ring_cycle;
      end
      ring_in_valid = 1'b1;
      ring_in_data = frame[31 - 8 * k -: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'(random_word());
  endtask

  // Take the next output frame and check its delay
  task automatic ring_receive(input longint sent_cycle, output logic [31:0] frame, output bit received);
    int waited;
    waited = 0;
    received = 1'b0;
    frame = 32'd0;
    while (ring_frames.size() == 0 && waited < 16) begin
      @(posedge ring_clk);
      waited = waited + 1;
    end
    if (ring_frames.size() == 0) begin
      fail($sformatf("no ring output frame for the frame sent at ring cycle %0d", sent_cycle));
      return;
    end
    frame = ring_frames.pop_front();
    received = 1'b1;
    if (ring_frame_cycles.pop_front() != sent_cycle + 1) begin
      fail("ring output frame not exactly one ring cycle behind its input");
    end
  endtask

  // Exchange frames in one serving process
  // A task is inlined at every call when the bench is built, which made the build take many
  // minutes. The frame exchange, the gated window and the window search are therefore each
  // run by one process, and their callers hand over the arguments and wait.
  logic [31:0] ring_request_frame;
  logic [31:0] ring_request_reply;
  bit          ring_request_received;
  int          ring_requests = 0;
  int          ring_requests_served = 0;

  always begin : ring_service
    longint sent_cycle;
    wait (ring_requests != ring_requests_served);
    ring_send(ring_request_frame, sent_cycle);
    ring_receive(sent_cycle, ring_request_reply, ring_request_received);
    ring_requests_served = ring_requests_served + 1;
  end

  task automatic ring_access(input logic [31:0] frame, output logic [31:0] reply, output bit received);
    if (ring_requests != ring_requests_served) begin
      fail("two ring accesses at once");
    end
    ring_request_frame = frame;
    ring_requests = ring_requests + 1;
    wait (ring_requests_served == ring_requests);
    reply = ring_request_reply;
    received = ring_request_received;
  endtask

  function automatic bit register_writable(input int address);
    return address < REGISTER_COUNT && address != int'(STATUS_ADDRESS);
  endfunction

  // Write a register and check that the frame returns taken
  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [31:0] reply;
    bit received;
    ring_access(ring_frame(4'd0, OP_WRITE, address, data), reply, received);
    if (received && reply !== ring_frame(4'd15, OP_WRITE, address, data)) begin
      fail($sformatf("write frame to %h returned %h", address, reply));
    end
    if (address == CTRL_ADDRESS) begin
      shadow_model[address] = {15'd0, data[0]};
    end else if (register_writable(int'(address))) begin
      shadow_model[address] = data;
    end
  endtask

  // Read a register
  task automatic ring_read(input logic [7:0] address, output logic [15:0] data);
    logic [31:0] reply;
    logic [15:0] junk;
    bit received;
    junk = 16'(random_word());
    ring_access(ring_frame(4'd0, OP_READ, address, junk), reply, received);
    data = reply[15:0];
    if (received && reply[31:16] !== {4'd15, OP_READ, 2'b00, address}) begin
      fail($sformatf("read frame of %h returned header %h", address, reply[31:16]));
    end
  endtask

  task automatic ring_read_check(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] data;
    ring_read(address, data);
    if (data !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
    end
  endtask

  // Read every register against the model
  task automatic check_all_registers();
    for (int a = 0; a < REGISTER_COUNT; a++) begin
      if (a != int'(STATUS_ADDRESS)) begin
        ring_read_check(8'(a), shadow_model[a]);
      end
    end
  endtask

  // Send an apply, then wait for the acknowledge and the host spacing
  task automatic ring_apply(input bit wait_done);
    logic [31:0] reply;
    bit received;
    int waited;
    ring_access(ring_frame(4'd0, OP_APPLY, 8'h00, 16'h0000), reply, received);
    if (received && reply !== ring_frame(4'd15, OP_APPLY, 8'h00, 16'h0000)) begin
      fail($sformatf("apply frame returned %h", reply));
    end
    if (!wait_done) begin
      return;
    end
    waited = 0;
    @(negedge ring_clk);
    while (cfg_pending !== 1'b0 && waited < PENDING_FALL_RING_CYCLES) begin
      @(negedge ring_clk);
      waited = waited + 1;
    end
    if (cfg_pending !== 1'b0) begin
      fail("cfg_pending still high long after an apply with clk_core running");
    end
    ring_cycles(APPLY_SPACING_RING_CYCLES);
    ring_read_check(STATUS_ADDRESS, 16'h0000);
    for (int n = 0; n < REF_LENGTH; n++) begin
      core_table[n] = n % 2 == 0 ? shadow_model[n / 2][7:0] : shadow_model[n / 2][15:8];
    end
  endtask

  // Load the reference table of a vector and the enable, then apply
  task automatic configure(input int vector_index, input bit enable);
    for (int a = 0; a < REF_REGISTERS; a++) begin
      ring_write(8'(a), {vector_ref[vector_index * REF_LENGTH + 2 * a + 1], vector_ref[vector_index * REF_LENGTH + 2 * a]});
    end
    ring_write(CTRL_ADDRESS, {15'd0, enable});
    ring_apply(1'b1);
  endtask

  // Command a window at the next falling edge, so that it is taken at the rising edge after
  task automatic command_window(input logic [3:0] event_number, input logic [15:0] mu, input bit expect_accept, output longint command_cycle);
    @(negedge clk_core);
    win_valid = 1'b1;
    win_event = event_number;
    srv_mu = mu;
    @(posedge clk_core);
    command_cycle = core_cycle;
    if (expect_accept) begin
      busy_start_cycle = command_cycle;
      busy_tracking = 1'b1;
    end
    @(negedge clk_core);
    win_valid = 1'b0;
    win_event = 4'(random_word());
    if (!expect_accept && win_busy !== 1'b0) begin
      fail("win_busy rose for a win_valid that must be ignored");
    end
  endtask

  // Wait until the partition is idle
  task automatic wait_not_busy(input int limit);
    int waited;
    waited = 0;
    @(negedge clk_core);
    while (win_busy !== 1'b0 && waited < limit) begin
      @(negedge clk_core);
      waited = waited + 1;
    end
    if (win_busy !== 1'b0) begin
      fail("win_busy did not fall");
    end
  endtask

  // Take the next report, or null after the limit
  task automatic wait_report(input int limit, output report_record report);
    int waited;
    waited = 0;
    while (report_queue.size() == 0 && waited < limit) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    if (report_queue.size() == 0) begin
      report = null;
    end else begin
      report = report_queue.pop_front();
    end
  endtask

  // Check that no report or partial report is waiting
  task automatic expect_no_report(input string where);
    if (report_queue.size() != 0) begin
      fail($sformatf("unexpected report of %0d beats %s, summary %h", report_queue[0].beats.size(), where, report_queue[0].beats[0]));
      report_queue.delete();
    end
    if (report_building != null) begin
      fail($sformatf("unexpected partial report %s", where));
      report_building = null;
    end
  endtask

  // Compare a report with model_summary and model_lags
  function automatic int compare_report(input report_record report, input logic [3:0] event_number, input bit verbose, input string label);
    logic [63:0] summary;
    int mismatches;
    mismatches = 0;
    if (report.beats.size() != lags + 1) begin
      if (verbose) begin
        fail($sformatf("%s: report has %0d beats, expected %0d (summary %h)", label, report.beats.size(), lags + 1, report.beats[0]));
      end
      return lags + 1;
    end
    summary = report.beats[0];
    if (summary[63] !== 1'b0) begin
      if (verbose) fail($sformatf("%s: report marked aborted", label));
      mismatches = mismatches + 1;
    end
    if (summary[62:59] !== event_number) begin
      if (verbose) fail($sformatf("%s: event %0d, expected %0d", label, summary[62:59], event_number));
      mismatches = mismatches + 1;
    end
    if (summary[45] !== 1'b0) begin
      if (verbose) fail($sformatf("%s: gap bit set", label));
      mismatches = mismatches + 1;
    end
    if (summary[58:54] !== model_summary[58:54]) begin
      if (verbose) fail($sformatf("%s: peak lag %0d, expected %0d", label, summary[58:54], model_summary[58:54]));
      mismatches = mismatches + 1;
    end
    if (summary[44:32] !== model_summary[44:32]) begin
      if (verbose) fail($sformatf("%s: magnitude %h, expected %h", label, summary[44:32], model_summary[44:32]));
      mismatches = mismatches + 1;
    end
    if (summary[31:16] !== model_summary[31:16]) begin
      if (verbose) fail($sformatf("%s: fraction %h, expected %h", label, summary[31:16], model_summary[31:16]));
      mismatches = mismatches + 1;
    end
    if (summary[15:0] !== model_summary[15:0]) begin
      if (verbose) fail($sformatf("%s: phase %h, expected %h", label, summary[15:0], model_summary[15:0]));
      mismatches = mismatches + 1;
    end
    for (int l = 0; l < lags; l++) begin
      if (report.beats[1 + l] !== model_lags[l]) begin
        if (verbose) fail($sformatf("%s: lag %0d is %h, expected %h", label, l, report.beats[1 + l], model_lags[l]));
        mismatches = mismatches + 1;
      end
    end
    return mismatches;
  endfunction

  // Check a one-beat aborted report
  task automatic check_aborted(input report_record report);
    if (report.beats.size() != 1) begin
      fail($sformatf("aborted report has %0d beats, expected 1", report.beats.size()));
    end
    if (report.beats[0] !== {1'b1, 63'd0}) begin
      fail($sformatf("aborted summary %h, expected the aborted bit alone", report.beats[0]));
    end
  endtask

  // Set the model up for a vector's samples against the table the core holds
  task automatic model_for_vector(input int vector_index);
    for (int n = 0; n < REF_LENGTH; n++) begin
      model_ref[n] = core_table[n];
    end
    for (int n = 0; n < window_samples; n++) begin
      model_input[n] = vector_samples[vector_index * MAX_WINDOW + n];
    end
    model_run(vector_mu[vector_index]);
  endtask

  // Queue a vector's samples, optionally with idle cycles between them, then a tail
  task automatic queue_window_samples(input int vector_index, input int gap_percent, input int tail);
    for (int n = 0; n < window_samples; n++) begin
      while (gap_percent > 0 && n > 0 && random_range(0, 99) < gap_percent) begin
        rx_queue.push_back({1'b0, 1'b0, random_word()});
      end
      rx_queue.push_back({(n == 0), 1'b1, vector_samples[vector_index * MAX_WINDOW + n]});
    end
    for (int n = 0; n < tail; n++) begin
      rx_queue.push_back({1'b0, 1'b1, random_word()});
    end
  endtask

  task automatic wait_rx_queue_empty();
    while (rx_queue.size() != 0) begin
      @(posedge rx_clk);
    end
    rx_cycles(2);
  endtask

  // Run a window whose samples start once the arm level has crossed, and check it exactly
  task automatic gated_window_run(input int vector_index, input logic [3:0] event_number, input int gap_percent, input bit use_file, output int mismatches);
    longint command_cycle;
    report_record report;
    int count;
    int latency;
    string label;

    label = $sformatf("window of vector %0d", vector_index);
    if (use_file) begin
      model_summary = vector_summary[vector_index];
      for (int l = 0; l < lags; l++) begin
        model_lags[l] = vector_lags[vector_index * MAX_LAGS + l];
      end
    end else begin
      model_for_vector(vector_index);
    end
    mark_cycles.delete();
    command_window(event_number, vector_mu[vector_index], 1'b1, command_cycle);
    rx_cycles(ARM_SETTLE_RX_CYCLES);
    queue_window_samples(vector_index, gap_percent, 8);
    wait_report(REPORT_TIMEOUT_CYCLES, report);
    if (report == null) begin
      fail($sformatf("%s: no report", label));
      mismatches = 1;
      busy_tracking = 1'b0;
      return;
    end
    mismatches = compare_report(report, event_number, 1'b1, label);

    // Check the first-sample count against the first sample's edge
    count = int'(report.beats[0][53:46]);
    if (mark_cycles.size() == 0) begin
      fail("first sample of the window not seen on the port");
    end else begin
      latency = int'(command_cycle + longint'(count) - mark_cycles[0]);
      if (latency < FIFO_LATENCY_MIN || latency > FIFO_LATENCY_MAX) begin
        fail($sformatf("%s: first-sample count %0d puts the read %0d core cycles after the sample's edge, outside %0d..%0d", label, count, latency, FIFO_LATENCY_MIN, FIFO_LATENCY_MAX));
        mismatches = mismatches + 1;
      end
    end
    wait_rx_queue_empty();
    core_cycles(2);
  endtask

  // Serve gated windows from one process
  int         gated_vector;
  logic [3:0] gated_event;
  int         gated_gap_percent;
  bit         gated_use_file;
  int         gated_mismatches;
  int         gated_requests = 0;
  int         gated_requests_served = 0;

  always begin : gated_window_service
    wait (gated_requests != gated_requests_served);
    gated_window_run(gated_vector, gated_event, gated_gap_percent, gated_use_file, gated_mismatches);
    gated_requests_served = gated_requests_served + 1;
  end

  task automatic gated_window(input int vector_index, input logic [3:0] event_number, input int gap_percent, input bit use_file, output int mismatches);
    if (gated_requests != gated_requests_served) begin
      fail("two gated windows at once");
    end
    gated_vector = vector_index;
    gated_event = event_number;
    gated_gap_percent = gap_percent;
    gated_use_file = use_file;
    gated_requests = gated_requests + 1;
    wait (gated_requests_served == gated_requests);
    mismatches = gated_mismatches;
  endtask

  // Find the logged sample that opened a window in a continuous stream
  int found_start;
  int found_latency;

  task automatic continuous_check(input report_record report, input logic [3:0] event_number, input logic [15:0] mu, input longint command_cycle, input bit verbose, output int mismatches);
    continuous_check_bounded(report, event_number, mu, command_cycle, verbose, 1'b1, mismatches);
  endtask

  task automatic continuous_search(input report_record report, input logic [3:0] event_number, input logic [15:0] mu, input longint command_cycle, input bit verbose, input bit running, output int mismatches);
    longint read_cycle;
    int count;
    int best;
    int best_start;
    int score;
    count = int'(report.beats[0][53:46]);
    read_cycle = command_cycle + longint'(count);
    for (int n = 0; n < REF_LENGTH; n++) begin
      model_ref[n] = core_table[n];
    end
    best = 1 << 30;
    best_start = -1;
    found_start = -1;
    for (int s = 0; s + window_samples <= sample_log_data.size(); s++) begin
      if (sample_log_cycle[s] > command_cycle && sample_log_cycle[s] <= read_cycle) begin
        for (int n = 0; n < window_samples; n++) begin
          model_input[n] = sample_log_data[s + n];
        end
        model_run(mu);
        score = compare_report(report, event_number, 1'b0, "");
        if (score < best) begin
          best = score;
          best_start = s;
        end
      end
    end
    mismatches = best;
    if (best == 0) begin
      found_start = best_start;
      found_latency = int'(read_cycle - sample_log_cycle[best_start]);
      if (found_latency < FIFO_LATENCY_MIN || found_latency > FIFO_LATENCY_MAX) begin
        fail($sformatf("first-sample count %0d puts the read %0d core cycles after the first sample's edge, outside %0d..%0d", count, found_latency, FIFO_LATENCY_MIN, FIFO_LATENCY_MAX));
      end
      if (running && (count < FIRST_COUNT_MIN || count > FIRST_COUNT_MAX)) begin
        fail($sformatf("first-sample count %0d outside the specification's %0d..%0d", count, FIRST_COUNT_MIN, FIRST_COUNT_MAX));
      end
    end else if (verbose) begin
      fail($sformatf("report (summary %h, count %0d) matches no window of samples presented between the command and the read; closest start %0d differs in %0d fields",
                     report.beats[0], count, best_start, best));
      if (best_start >= 0) begin
        for (int n = 0; n < window_samples; n++) begin
          model_input[n] = sample_log_data[best_start + n];
        end
        model_run(mu);
        void'(compare_report(report, event_number, 1'b1, "closest start"));
      end

      // Name any logged start that would match, to tell where the window really began
      for (int s = 0; s + window_samples <= sample_log_data.size(); s++) begin
        for (int n = 0; n < window_samples; n++) begin
          model_input[n] = sample_log_data[s + n];
        end
        model_run(mu);
        if (compare_report(report, event_number, 1'b0, "") <= 1) begin
          $display("NOTE the report matches the samples from the one offered %0d core cycles after the command, %0d before the read",
                   sample_log_cycle[s] - command_cycle, read_cycle - sample_log_cycle[s]);
        end
      end
    end
  endtask

  // Serve window searches from one process
  report_record search_report;
  logic [3:0]   search_event;
  logic [15:0]  search_mu;
  longint       search_command_cycle;
  bit           search_verbose;
  bit           search_running;
  int           search_mismatches;
  int           search_requests = 0;
  int           search_requests_served = 0;

  always begin : search_service
    wait (search_requests != search_requests_served);
    continuous_search(search_report, search_event, search_mu, search_command_cycle, search_verbose, search_running, search_mismatches);
    search_requests_served = search_requests_served + 1;
  end

  task automatic continuous_check_bounded(input report_record report, input logic [3:0] event_number, input logic [15:0] mu, input longint command_cycle, input bit verbose, input bit running, output int mismatches);
    if (search_requests != search_requests_served) begin
      fail("two window searches at once");
    end
    search_report = report;
    search_event = event_number;
    search_mu = mu;
    search_command_cycle = command_cycle;
    search_verbose = verbose;
    search_running = running;
    search_requests = search_requests + 1;
    wait (search_requests_served == search_requests);
    mismatches = search_mismatches;
  endtask

  // Run a window on the continuous signal stream and check it
  task automatic continuous_window(input logic [3:0] event_number, input logic [15:0] mu, output int mismatches);
    longint command_cycle;
    report_record report;
    clear_sample_log();
    sample_log_enabled = 1'b1;
    command_window(event_number, mu, 1'b1, command_cycle);
    wait_report(REPORT_TIMEOUT_CYCLES, report);
    if (report == null) begin
      fail("no report for a window on the continuous stream");
      mismatches = lags + 1;
      busy_tracking = 1'b0;
      return;
    end
    continuous_check(report, event_number, mu, command_cycle, 1'b1, mismatches);
    core_cycles(2);
  endtask

  // Power up with every reset asserted
  task automatic power_up();
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(100.0);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_release_ring_cycle = ring_cycle;
    report_checks_enabled = 1'b1;
    ring_checks_enabled = 1'b1;
    heartbeat_checks_enabled = 1'b1;
    for (int a = 0; a < REGISTER_COUNT; a++) begin
      shadow_model[a] = 16'd0;
    end
    reset_recovery();
  endtask

  // Common setup case of every run
  task automatic setup_case();
    case_begin("setup/bench_model_matches_vectors");
    load_vectors();
    check_model_against_vectors();
    case_end();
  endtask

  // Ring write that must be refused while an apply is pending
  task automatic ring_write_refused(input logic [7:0] address, input logic [15:0] data);
    logic [31:0] reply;
    bit received;
    ring_access(ring_frame(4'd0, OP_WRITE, address, data), reply, received);
    if (received && reply !== ring_frame(4'd15, OP_WRITE, address, data)) begin
      fail($sformatf("refused write frame to %h returned %h, expected it marked taken", address, reply));
    end
  endtask

  // Wait for a one-beat aborted report
  task automatic expect_abort_report(input longint from_cycle, input int limit, output longint report_cycle);
    report_record report;
    wait_report(limit, report);
    report_cycle = -1;
    if (report == null) begin
      fail($sformatf("no aborted report within %0d core cycles", limit));
      busy_tracking = 1'b0;
      return;
    end
    check_aborted(report);
    report_cycle = report.first_cycle;
    $display("NOTE aborted report taken %0d core cycles after its cause", report.first_cycle - from_cycle);
  endtask

  // Wait for cfg_pending to fall, reading it between edges
  task automatic wait_pending_low(input int limit, input string label);
    int waited;
    waited = 0;
    @(negedge ring_clk);
    while (cfg_pending !== 1'b0 && waited < limit) begin
      @(negedge ring_clk);
      waited = waited + 1;
    end
    if (cfg_pending !== 1'b0) begin
      fail($sformatf("cfg_pending still high %0d ring cycles %s", limit, label));
    end
  endtask

  // Apply again after a core reset, once the core side's flag may have crossed
  task automatic restore_core();
    while (ring_cycle < core_release_ring_cycle + APPLY_AFTER_CORE_RESET_RING_CYCLES) begin
      @(posedge ring_clk);
    end
    ring_apply(1'b1);
  endtask

  // Drive random inputs on every port with the resets released
  bit random_core_inputs = 1'b0;
  bit random_ring_inputs = 1'b0;

  always @(negedge clk_core) begin
    if (random_core_inputs) begin
      win_valid = random_range(0, 9) == 0;
      win_event = 4'(random_word());
      srv_mu = 16'(random_word());
      rpt_ready = random_word() % 2 == 0;
    end
  end

  always @(negedge ring_clk) begin
    if (random_ring_inputs) begin
      ring_in_valid = random_word() % 2 == 0;
      ring_in_data = 8'(random_word());
    end
  end

  // Load a vector's table into the shadow registers without an apply
  task automatic write_table(input int vector_index);
    for (int a = 0; a < REF_REGISTERS; a++) begin
      ring_write(8'(a), {vector_ref[vector_index * REF_LENGTH + 2 * a + 1], vector_ref[vector_index * REF_LENGTH + 2 * a]});
    end
  endtask

  // Vectors run
  task automatic run_vectors();
    int mismatches;
    longint command_cycle;
    int last;

    power_up();
    for (int v = 0; v < vector_count; v++) begin
      case_begin($sformatf("vectors/window_%0d_mu_%h", v, vector_mu[v]));
      configure(v, 1'b1);
      ready_mode = v % 3 == 2 ? 1 : 0;
      gated_window(v, 4'(v + 3), 0, 1'b1, mismatches);
      case_end();
    end
    ready_mode = 0;
    last = vector_count - 1;

    case_begin("vectors/valid_gaps_inside_window");
    gated_window(last, 4'd9, 35, 1'b1, mismatches);
    case_end();

    case_begin("vectors/beats_held_under_backpressure");
    ready_mode = 2;
    fork
      gated_window(last, 4'd11, 0, 1'b1, mismatches);
      begin
        @(negedge clk_core);
        while (rpt_valid !== 1'b1) begin
          @(negedge clk_core);
        end
        core_cycles(60);
        ready_percent = 20;
        ready_mode = 1;
      end
    join
    ready_mode = 0;
    ready_percent = 60;
    case_end();

    case_begin("vectors/win_valid_while_busy_ignored");
    fork
      gated_window(last, 4'd5, 0, 1'b1, mismatches);
      begin
        core_cycles(40);
        @(negedge clk_core);
        win_valid = 1'b1;
        win_event = 4'd12;
        @(negedge clk_core);
        win_valid = 1'b0;
      end
    join
    core_cycles(300);
    expect_no_report("after a win_valid sent while busy");
    @(negedge clk_core);
    if (win_busy !== 1'b0) begin
      fail("win_busy high after the window ended, so the second win_valid was taken");
    end
    case_end();

    case_begin("vectors/windows_disabled_ignore_win_valid");
    ring_write(CTRL_ADDRESS, 16'd0);
    ring_apply(1'b1);
    command_window(4'd2, vector_mu[last], 1'b0, command_cycle);
    rx_cycles(ARM_SETTLE_RX_CYCLES);
    queue_window_samples(last, 0, 8);
    for (int c = 0; c < 400; c++) begin
      @(negedge clk_core);
      if (win_busy !== 1'b0) begin
        fail("win_busy high for a window commanded while windows are disabled");
        break;
      end
    end
    wait_rx_queue_empty();
    expect_no_report("for a window commanded while windows are disabled");
    ring_write(CTRL_ADDRESS, 16'd1);
    ring_apply(1'b1);
    gated_window(last, 4'd6, 0, 1'b1, mismatches);
    case_end();
  endtask

  // Workload run
  task automatic run_workload();
    int windows;
    int sustained;
    int dropped;
    int mismatches;
    longint command_cycle;
    longint start_cycle;
    longint presented_start;
    realtime start_time;
    logic [15:0] mu;
    report_record report;

    rx_fill_mode = FILL_SIGNAL;
    power_up();
    case_begin("workload/configure");
    configure(1, 1'b1);
    case_end();

    case_begin("workload/back_to_back_windows");
    ready_mode = 1;
    windows = 0;
    sustained = 0;
    dropped = 0;
    start_cycle = core_cycle;
    start_time = $realtime;
    presented_start = rx_cycle;
    while (sustained < WORKLOAD_MIN_SAMPLES + window_samples && windows < 80) begin
      mu = 16'(random_word());
      clear_sample_log();
      sample_log_enabled = 1'b1;
      command_window(4'(windows), mu, 1'b1, command_cycle);
      windows = windows + 1;
      report = null;
      for (int c = 0; c < REPORT_TIMEOUT_CYCLES && report == null; c++) begin
        if (report_queue.size() != 0) begin
          report = report_queue.pop_front();
        end else begin
          @(negedge clk_core);
        end
      end
      if (report == null) begin
        fail($sformatf("no report for workload window %0d", windows));
        dropped = dropped + window_samples;
        busy_tracking = 1'b0;
        break;
      end

      // Count a window whose report differs from the model, or has its gap bit set, as lost whole
      continuous_check(report, 4'(windows - 1), mu, command_cycle, 1'b1, mismatches);
      if (mismatches == 0) begin
        sustained = sustained + window_samples;
      end else begin
        dropped = dropped + window_samples;
      end
    end
    ready_mode = 0;
    wait_not_busy(100);
    $display("NOTE %0d windows in %0d core cycles (%0.1f ns) with %0d rx cycles of samples, one per rx_clk cycle",
             windows, core_cycle - start_cycle, $realtime - start_time, rx_cycle - presented_start);
    $display("FIGURE dropped_samples %0d", dropped);
    $display("FIGURE sustained_samples %0d", sustained);
    if (sustained < WORKLOAD_MIN_SAMPLES) begin
      fail($sformatf("only %0d samples taken inside windows", sustained));
    end
    if (dropped != 0) begin
      fail($sformatf("%0d samples inside windows were not taken", dropped));
    end
    case_end();
  endtask

  // Ring run
  task automatic run_ring();
    logic [15:0] value;
    logic [31:0] frame;
    logic [31:0] reply;
    logic [31:0] sent_frames[$];
    longint sent_cycles[$];
    longint sent_cycle;
    bit received;
    int mismatches;
    int rise_cycle;
    int fall_cycle;
    int rises;
    logic [7:0] missing [4];

    missing[0] = 8'h22;
    missing[1] = 8'h40;
    missing[2] = 8'h7f;
    missing[3] = 8'hff;
    power_up();

    case_begin("ring/reset_values");
    for (int a = 0; a < REGISTER_COUNT; a++) begin
      ring_read_check(8'(a), 16'd0);
    end
    if (cfg_pending !== 1'b0) begin
      fail("cfg_pending high after reset");
    end
    case_end();

    case_begin("ring/write_and_read_every_register");
    for (int a = 0; a <= int'(CTRL_ADDRESS); a++) begin
      ring_write(8'(a), 16'(random_word()));
    end
    check_all_registers();
    ring_write(CTRL_ADDRESS, 16'hfffe);
    ring_read_check(CTRL_ADDRESS, 16'h0000);
    ring_write(CTRL_ADDRESS, 16'hffff);
    ring_read_check(CTRL_ADDRESS, 16'h0001);
    case_end();

    case_begin("ring/status_is_read_only");
    ring_write(STATUS_ADDRESS, 16'hffff);
    ring_read_check(STATUS_ADDRESS, 16'h0000);
    check_all_registers();
    case_end();

    case_begin("ring/missing_address_taken_and_reads_zero");
    for (int m = 0; m < 4; m++) begin
      ring_write(missing[m], 16'(random_word()));
      ring_read_check(missing[m], 16'h0000);
    end
    check_all_registers();
    case_end();

    case_begin("ring/other_hops_pass_decremented");
    for (int hop = 1; hop <= 15; hop++) begin
      frame = ring_frame(4'(hop), 2'(random_word()), 8'(random_range(0, 40)), 16'(random_word()));
      ring_access(frame, reply, received);
      if (received && reply !== {hop == 15 ? 4'd15 : 4'(hop - 1), frame[27:0]}) begin
        fail($sformatf("frame %h for another node came out as %h", frame, reply));
      end
      if (cfg_pending !== 1'b0) begin
        fail("cfg_pending rose for a frame addressed to another node");
      end
    end
    check_all_registers();
    case_end();

    case_begin("ring/no_op_frame");
    ring_access(ring_frame(4'd0, OP_NOP, 8'h03, 16'h1234), reply, received);
    if (received && reply !== ring_frame(4'd15, OP_NOP, 8'h03, 16'h1234)) begin
      fail($sformatf("no-op frame returned %h", reply));
    end
    check_all_registers();
    case_end();

    // Frames one idle cycle apart, received after all are sent
    case_begin("ring/frames_one_idle_cycle_apart");
    value = 16'(random_word());
    sent_frames.push_back(ring_frame(4'd0, OP_WRITE, 8'h07, value));
    sent_frames.push_back(ring_frame(4'd0, OP_READ, 8'h07, 16'h0000));
    sent_frames.push_back(ring_frame(4'd3, OP_WRITE, 8'h08, 16'hdead));
    sent_frames.push_back(ring_frame(4'd0, OP_WRITE, 8'h08, ~value));
    sent_frames.push_back(ring_frame(4'd0, OP_READ, 8'h08, 16'hffff));
    sent_frames.push_back(ring_frame(4'd15, OP_READ, 8'h08, 16'h5555));
    foreach (sent_frames[f]) begin
      ring_send(sent_frames[f], sent_cycle);
      sent_cycles.push_back(sent_cycle);
    end
    foreach (sent_frames[f]) begin
      ring_receive(sent_cycles[f], reply, received);
      case (f)
        0: frame = ring_frame(4'd15, OP_WRITE, 8'h07, value);
        1: frame = ring_frame(4'd15, OP_READ, 8'h07, value);
        2: frame = ring_frame(4'd2, OP_WRITE, 8'h08, 16'hdead);
        3: frame = ring_frame(4'd15, OP_WRITE, 8'h08, ~value);
        4: frame = ring_frame(4'd15, OP_READ, 8'h08, ~value);
        default: frame = ring_frame(4'd15, OP_READ, 8'h08, 16'h5555);
      endcase
      if (received && reply !== frame) begin
        fail($sformatf("frame %0d came out as %h, expected %h", f, reply, frame));
      end
    end
    shadow_model[7] = value;
    shadow_model[8] = ~value;
    check_all_registers();
    case_end();

    // Pending rises after the apply and falls once acknowledged
    case_begin("ring/apply_handshake");
    write_table(0);
    ring_write(CTRL_ADDRESS, 16'd1);
    rise_cycle = -1;
    fall_cycle = -1;
    rises = 0;
    fork
      ring_apply(1'b0);
      begin
        for (int c = 0; c < 60; c++) begin
          @(negedge ring_clk);
          if (cfg_pending === 1'b1 && rise_cycle < 0) begin
            rise_cycle = c;
            rises = rises + 1;
          end else if (cfg_pending === 1'b1 && fall_cycle >= 0) begin
            rises = rises + 1;
          end else if (cfg_pending !== 1'b1 && rise_cycle >= 0 && fall_cycle < 0) begin
            fall_cycle = c;
          end
        end
      end
    join
    $display("NOTE cfg_pending high from ring cycle %0d to %0d after the apply frame's first byte", rise_cycle, fall_cycle);
    if (rise_cycle < 0) begin
      fail("cfg_pending never rose after an apply");
    end else if (rise_cycle > 4 + PENDING_RISE_RING_CYCLES) begin
      fail($sformatf("cfg_pending rose %0d ring cycles after the apply frame began", rise_cycle));
    end
    if (fall_cycle < 0) begin
      fail("cfg_pending did not fall after the apply with clk_core running");
    end
    if (rises > 1) begin
      fail("cfg_pending rose again after it fell");
    end
    ring_cycles(APPLY_SPACING_RING_CYCLES);
    ring_read_check(STATUS_ADDRESS, 16'h0000);
    for (int n = 0; n < REF_LENGTH; n++) begin
      core_table[n] = vector_ref[n];
    end
    case_end();

    // Hold clk_core stopped so the apply stays pending
    case_begin("ring/pending_held_and_writes_refused");
    ring_write(8'h05, 16'h1111);
    @(negedge clk_core);
    core_running = 1'b0;
    #(5.0);
    ring_apply(1'b0);
    for (int c = 0; c < 200; c++) begin
      @(negedge ring_clk);
      if (c > PENDING_RISE_RING_CYCLES && cfg_pending !== 1'b1) begin
        fail("cfg_pending fell while clk_core is stopped");
        break;
      end
    end
    ring_read_check(STATUS_ADDRESS, 16'h0001);
    ring_write_refused(8'h05, 16'h2222);
    ring_read_check(8'h05, 16'h1111);
    ring_read_check(STATUS_ADDRESS, 16'h0003);
    ring_read_check(STATUS_ADDRESS, 16'h0001);
    ring_apply(1'b0);
    ring_read_check(STATUS_ADDRESS, 16'h0003);
    ring_read_check(STATUS_ADDRESS, 16'h0001);
    core_running = 1'b1;
    wait_pending_low(PENDING_FALL_RING_CYCLES, "after clk_core restarted");
    for (int c = 0; c < APPLY_SPACING_RING_CYCLES; c++) begin
      @(negedge ring_clk);
      if (cfg_pending !== 1'b0) begin
        fail("cfg_pending rose again without an apply");
        break;
      end
    end
    ring_read_check(STATUS_ADDRESS, 16'h0000);
    ring_write(8'h05, 16'h2222);
    ring_read_check(8'h05, 16'h2222);
    ring_write(8'h05, {vector_ref[11], vector_ref[10]});
    ring_apply(1'b1);
    case_end();

    // The table in use changes only at an apply
    case_begin("ring/table_takes_effect_after_apply");
    configure(0, 1'b1);
    gated_window(0, 4'd1, 0, 1'b1, mismatches);
    write_table(1);
    gated_window(0, 4'd2, 0, 1'b1, mismatches);
    ring_apply(1'b1);
    gated_window(1, 4'd3, 0, 1'b1, mismatches);
    case_end();

    case_begin("ring/enable_takes_effect_after_apply");
    ring_write(CTRL_ADDRESS, 16'd0);
    gated_window(1, 4'd4, 0, 1'b1, mismatches);
    ring_apply(1'b1);
    command_window(4'd5, 16'h0, 1'b0, sent_cycle);
    core_cycles(200);
    expect_no_report("for a window commanded after windows were disabled");
    ring_write(CTRL_ADDRESS, 16'd1);
    ring_apply(1'b1);
    gated_window(1, 4'd6, 0, 1'b1, mismatches);
    case_end();

    // An apply sent during a window is copied only after it
    case_begin("ring/apply_during_window_waits_for_its_end");
    write_table(2);
    fork
      gated_window(1, 4'd7, 0, 1'b1, mismatches);
      begin
        core_cycles(60);
        ring_apply(1'b0);
        @(negedge ring_clk);
        if (win_busy === 1'b1 && cfg_pending !== 1'b1) begin
          fail("apply acknowledged while a window runs");
        end
      end
    join
    wait_pending_low(PENDING_FALL_RING_CYCLES, "after the window ended");
    ring_cycles(APPLY_SPACING_RING_CYCLES);
    ring_read_check(STATUS_ADDRESS, 16'h0000);
    for (int n = 0; n < REF_LENGTH; n++) begin
      core_table[n] = vector_ref[2 * REF_LENGTH + n];
    end
    gated_window(2, 4'd8, 0, 1'b1, mismatches);
    case_end();
  endtask

  // Check that a fresh window gives the exact report
  task automatic fresh_window(input string label);
    int mismatches;
    int old_mode;
    old_mode = rx_fill_mode;
    rx_fill_mode = FILL_SIGNAL;
    continuous_window(4'(random_word()), 16'(random_word()), mismatches);
    rx_fill_mode = old_mode;
    if (mismatches != 0) begin
      fail($sformatf("fresh window after %s differs from the model", label));
    end
  endtask

  // Tell which of two vectors' tables the core holds, by a window
  task automatic check_table_is_one_of(input int first, input int second, input string label);
    report_record report;
    longint command_cycle;
    int mismatches;
    rx_fill_mode = FILL_SIGNAL;
    clear_sample_log();
    sample_log_enabled = 1'b1;
    @(negedge clk_core);
    win_valid = 1'b1;
    win_event = 4'd4;
    srv_mu = 16'h4000;
    @(posedge clk_core);
    command_cycle = core_cycle;
    @(negedge clk_core);
    win_valid = 1'b0;
    if (win_busy !== 1'b1) begin
      fail($sformatf("windows disabled after %s, so the core took a cleared register set", label));
      return;
    end
    busy_start_cycle = command_cycle;
    busy_tracking = 1'b1;
    wait_report(REPORT_TIMEOUT_CYCLES, report);
    if (report == null) begin
      fail($sformatf("no report after %s", label));
      busy_tracking = 1'b0;
      return;
    end
    for (int n = 0; n < REF_LENGTH; n++) begin
      core_table[n] = vector_ref[first * REF_LENGTH + n];
    end
    continuous_check(report, 4'd4, 16'h4000, command_cycle, 1'b0, mismatches);
    if (mismatches != 0) begin
      for (int n = 0; n < REF_LENGTH; n++) begin
        core_table[n] = vector_ref[second * REF_LENGTH + n];
      end
      continuous_check(report, 4'd4, 16'h4000, command_cycle, 1'b0, mismatches);
    end
    if (mismatches != 0) begin
      fail($sformatf("report after %s matches neither the old nor the new table", label));
    end
    core_cycles(2);
  endtask

  // Resets run
  task automatic run_resets();
    longint command_cycle;
    longint sent_cycle;
    longint reset_cycle;
    longint release_rx;
    longint restart_cycle;
    report_record report;
    logic [15:0] status;
    int mismatches;
    int found;
    realtime phase;

    // Random start: resets released, every input toggling
    case_begin("resets/random_start_then_all_at_minimum_length");
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ready_mode = 3;
    rx_random_inputs = 1'b1;
    random_core_inputs = 1'b1;
    random_ring_inputs = 1'b1;
    #(400.0);
    reset_pulse(RESET_ALL, RESET_MIN_NS);
    rx_random_inputs = 1'b0;
    random_core_inputs = 1'b0;
    random_ring_inputs = 1'b0;
    drive_idle_inputs();
    ready_mode = 0;
    report_checks_enabled = 1'b1;
    ring_checks_enabled = 1'b1;
    ring_cycles(RING_RECOVERY_CYCLES);
    core_cycles(RX_RECOVERY_CORE_CYCLES);
    heartbeat_checks_enabled = 1'b1;
    report_queue.delete();
    ring_flush();
    @(negedge clk_core);
    if (win_busy !== 1'b0 || rpt_valid !== 1'b0 || cfg_pending !== 1'b0) begin
      fail($sformatf("after the resets win_busy %b rpt_valid %b cfg_pending %b", win_busy, rpt_valid, cfg_pending));
    end
    check_all_registers();
    ring_read_check(STATUS_ADDRESS, 16'h0000);
    configure(1, 1'b1);
    fresh_window("all resets at minimum length from a random start");
    case_end();

    // Core reset alone in the middle of a window, with ring traffic
    case_begin("resets/core_alone_mid_window");
    rx_fill_mode = FILL_SIGNAL;
    fork
      begin
        command_window(4'd7, 16'h3000, 1'b1, command_cycle);
        core_cycles(60);
        #(0.3);
        reset_pulse(RESET_CORE, RESET_MIN_NS);
      end
      begin
        for (int r = 0; r < 4; r++) begin
          ring_read_check(8'(r), shadow_model[r]);
        end
      end
    join

    // Command in the first cycle after the reset ends, then at the first usable cycle
    command_window(4'd8, 16'h1000, 1'b0, command_cycle);
    core_cycles(CORE_RECOVERY_CYCLES);
    command_window(4'd8, 16'h1000, 1'b0, command_cycle);
    restore_core();
    expect_no_report("after a core reset in the middle of a window");
    fresh_window("a core reset alone");
    case_end();

    // rx reset alone in the middle of a window
    case_begin("resets/rx_alone_mid_window");
    command_window(4'd9, 16'h5000, 1'b1, command_cycle);
    core_cycles(60);
    #(0.3);
    reset_cycle = core_cycle;
    fork
      reset_pulse(RESET_RX, RESET_MIN_NS);
      expect_abort_report(reset_cycle, 40, command_cycle);
    join
    core_cycles(RX_RECOVERY_CORE_CYCLES);
    fresh_window("an rx reset alone");
    case_end();

    // Samples offered from the first rx cycle after the reset, with the arm already raised
    case_begin("resets/rx_first_cycles_after_reset_not_taken");
    for (int delay = 1; delay <= 13; delay = delay + 6) begin
      clear_sample_log();
      sample_log_enabled = 1'b1;
      #(0.3);
      reset_pulse(RESET_RX, RESET_MIN_NS);
      release_rx = rx_release_rx_cycle;
      core_cycles(delay - 1);
      command_window(4'(delay), 16'h2000, 1'b1, command_cycle);
      wait_report(REPORT_TIMEOUT_CYCLES, report);
      if (report == null) begin
        fail($sformatf("no report for a window commanded %0d cycles after an rx reset", delay));
        busy_tracking = 1'b0;
      end else if (report.beats.size() == 1) begin
        check_aborted(report);
        $display("NOTE window commanded %0d cycles after the rx reset rose was aborted", delay);
      end else begin
        continuous_check_bounded(report, 4'(delay), 16'h2000, command_cycle, 1'b1, 1'b0, mismatches);
        if (mismatches == 0 && sample_log_rx_cycle[found_start] <= release_rx + RX_RECOVERY_RX_CYCLES) begin
          fail($sformatf("window opened on a sample offered %0d rx cycles after the rx reset rose", sample_log_rx_cycle[found_start] - release_rx));
        end
        $display("NOTE window commanded %0d cycles after the rx reset rose opened on the sample of rx cycle %0d after it",
                 delay, found_start >= 0 ? sample_log_rx_cycle[found_start] - release_rx : -1);
      end
      core_cycles(RX_RECOVERY_CORE_CYCLES);
    end
    fresh_window("rx resets with a window commanded in recovery");
    case_end();

    // rx reset asserted and released with rx_clk stopped, then the clock restarts
    case_begin("resets/rx_alone_with_rx_clock_stopped");
    @(negedge rx_clk);
    rx_running = 1'b0;
    #(5.0);
    reset_pulse(RESET_RX, RESET_MIN_NS);
    #(20.0);
    rx_running = 1'b1;
    rx_cycles(RX_RECOVERY_RX_CYCLES + 4);
    core_cycles(RX_RECOVERY_CORE_CYCLES);
    fresh_window("an rx reset with rx_clk stopped");
    case_end();

    // Ring reset alone in the middle of a frame, with a window running
    case_begin("resets/ring_alone_mid_frame_and_window");
    clear_sample_log();
    sample_log_enabled = 1'b1;
    fork
      begin
        command_window(4'd10, 16'h7000, 1'b1, command_cycle);
        wait_report(REPORT_TIMEOUT_CYCLES, report);
        if (report == null) begin
          fail("no report for the window running across the ring reset");
          busy_tracking = 1'b0;
        end else begin
          continuous_check(report, 4'd10, 16'h7000, command_cycle, 1'b1, mismatches);
        end
      end
      begin
        fork
          ring_send(ring_frame(4'd0, OP_WRITE, 8'h04, 16'hbeef), sent_cycle);
          begin
            ring_cycles(2);
            #(3.0);
            reset_pulse(RESET_RING, RESET_MIN_NS);
          end
        join

        // Frame in the first ring cycle after the reset ends is dropped whole
        ring_flush();
        ring_send(ring_frame(4'd0, OP_WRITE, 8'h06, 16'ha5a5), sent_cycle);
        ring_cycles(RING_RECOVERY_CYCLES);
        if (ring_frames.size() != 0) begin
          fail($sformatf("a frame sent in the first ring cycle after the reset came out as %h", ring_frames[0]));
        end
        ring_flush();
        ring_cycles(1);
        check_all_registers();
      end
    join
    ring_flush();
    check_all_registers();
    ring_read_check(STATUS_ADDRESS, 16'h0000);
    if (cfg_pending !== 1'b0) begin
      fail("cfg_pending high after a ring reset");
    end
    fresh_window("a ring reset alone, with the applied set kept on the core side");
    configure(1, 1'b1);
    fresh_window("a ring reset and a new configuration");
    case_end();

    // Report beat offered at the edge at which core reset asserts
    case_begin("resets/r9_no_report_beat_at_core_reset");
    ready_mode = 3;
    rpt_ready = 1'b0;
    command_window(4'd11, 16'h0100, 1'b1, command_cycle);
    @(negedge clk_core);
    while (rpt_valid !== 1'b1) begin
      @(negedge clk_core);
    end
    core_cycles(3);
    @(negedge clk_core);
    rpt_ready = 1'b1;
    #(core_low - 0.1);
    reset_pulse(RESET_CORE, RESET_MIN_NS);
    ready_mode = 0;
    core_cycles(CORE_RECOVERY_CYCLES);
    restore_core();
    expect_no_report("after a core reset with a beat offered");
    fresh_window("a core reset with a report beat offered");
    case_end();

    // Window command at the edge at which core reset asserts
    case_begin("resets/r9_no_window_taken_at_core_reset");
    @(negedge clk_core);
    win_valid = 1'b1;
    win_event = 4'd3;
    #(core_low - 0.1);
    reset_pulse(RESET_CORE, RESET_MIN_NS);
    @(negedge clk_core);
    win_valid = 1'b0;
    core_cycles(CORE_RECOVERY_CYCLES);
    @(negedge clk_core);
    if (win_busy !== 1'b0) begin
      fail("win_busy high after a win_valid at the edge of core reset");
    end
    restore_core();
    core_cycles(300);
    expect_no_report("for a win_valid at the edge of core reset");
    fresh_window("a win_valid at the edge of core reset");
    case_end();

    // Ring byte offered at the edge at which ring reset asserts
    case_begin("resets/r9_no_ring_byte_at_ring_reset");
    fork
      ring_send(ring_frame(4'd2, OP_READ, 8'h01, 16'h0f0f), sent_cycle);
      begin
        @(negedge ring_clk);
        @(negedge ring_clk);
        #(4.9);
        reset_pulse(RESET_RING, RESET_MIN_NS);
      end
    join
    ring_cycles(RING_RECOVERY_CYCLES);
    ring_flush();
    check_all_registers();
    configure(1, 1'b1);
    case_end();

    // Apply in the first ring cycle after a core reset: refused or taken, as status says
    case_begin("resets/apply_in_first_ring_cycle_after_core_reset");
    #(0.3);
    reset_pulse(RESET_CORE, RESET_MIN_NS);
    ring_apply(1'b0);
    wait_pending_low(PENDING_FALL_RING_CYCLES, "after an apply sent just after a core reset");
    ring_read(STATUS_ADDRESS, status);
    command_window(4'd2, 16'h0000, status == 16'h0000, command_cycle);
    if (status == 16'h0002) begin
      $display("NOTE the apply sent in the first ring cycle after the core reset was refused");
      core_cycles(50);
      expect_no_report("for a window after a refused apply");
      restore_core();
    end else if (status == 16'h0000) begin
      $display("NOTE the apply sent in the first ring cycle after the core reset was taken");
      wait_report(REPORT_TIMEOUT_CYCLES, report);
      if (report == null) begin
        fail("no report for a window after the apply was taken");
        busy_tracking = 1'b0;
      end
    end else begin
      fail($sformatf("status %h after an apply sent just after a core reset", status));
    end
    fresh_window("an apply sent just after a core reset");
    case_end();

    // Core reset swept across a window's start
    case_begin("resets/core_reset_swept_across_window_start");
    for (int k = 0; k < 24; k++) begin
      phase = real'(random_range(10, 930)) / 1000.0;
      found = errors;
      command_window(4'(k), 16'(random_word()), 1'b1, command_cycle);
      while (core_cycle < command_cycle + k) begin
        @(posedge clk_core);
      end
      #(phase);
      reset_pulse(RESET_CORE, RESET_MIN_NS);
      core_cycles(CORE_RECOVERY_CYCLES);
      @(negedge clk_core);
      if (win_busy !== 1'b0) begin
        fail($sformatf("win_busy high after a core reset %0d cycles after win_valid", k));
      end
      restore_core();
      expect_no_report($sformatf("after a core reset %0d cycles after win_valid", k));
      fresh_window($sformatf("a core reset %0d cycles after win_valid", k));
      $display("SWEEP core reset %0d cycles and %0.3f ns after win_valid: %s", k, phase, errors == found ? "ok" : "FAIL");
    end
    case_end();

    // rx reset swept across a window's start
    case_begin("resets/rx_reset_swept_across_window_start");
    for (int k = 0; k < 14; k++) begin
      phase = real'(random_range(10, 2020)) / 1000.0;
      found = errors;
      command_window(4'(k), 16'(random_word()), 1'b1, command_cycle);
      rx_cycles(k);
      #(phase);
      reset_cycle = core_cycle;
      fork
        reset_pulse(RESET_RX, RESET_MIN_NS);
        expect_abort_report(reset_cycle, 40, command_cycle);
      join
      core_cycles(RX_RECOVERY_CORE_CYCLES);
      fresh_window($sformatf("an rx reset %0d rx cycles after win_valid", k));
      $display("SWEEP rx reset %0d rx cycles and %0.3f ns after win_valid: %s", k, phase, errors == found ? "ok" : "FAIL");
    end
    case_end();

    // Ring reset swept across an apply handshake
    case_begin("resets/ring_reset_swept_across_apply");
    for (int k = 0; k < 12; k++) begin
      configure(1, 1'b1);
      write_table(2);
      phase = real'(random_range(10, 9990)) / 1000.0;
      found = errors;
      fork
        ring_send(ring_frame(4'd0, OP_APPLY, 8'h00, 16'h0000), sent_cycle);
        begin
          ring_cycles(3 + k);
          #(phase);
          reset_pulse(RESET_RING, RESET_MIN_NS);
        end
      join
      ring_cycles(RING_RECOVERY_CYCLES + PENDING_FALL_RING_CYCLES);
      ring_flush();
      @(negedge ring_clk);
      if (cfg_pending !== 1'b0) begin
        fail($sformatf("cfg_pending high after a ring reset %0d ring cycles into an apply", k));
      end
      ring_read_check(STATUS_ADDRESS, 16'h0000);
      check_table_is_one_of(1, 2, $sformatf("a ring reset %0d ring cycles into an apply", k));
      $display("SWEEP ring reset %0d ring cycles and %0.3f ns after the apply frame: %s", k, phase, errors == found ? "ok" : "FAIL");
    end
    configure(1, 1'b1);
    case_end();

    // Ring reset with clk_core stopped while an apply crosses, after 0 to 4 core edges of it
    // The core side must keep a table it holds, never take the cleared shadow registers.
    case_begin("resets/ring_alone_with_core_clock_stopped_mid_apply");
    for (int k = 0; k < 5; k++) begin
      configure(1, 1'b1);
      write_table(2);
      found = errors;
      @(negedge clk_core);
      core_running = 1'b0;
      ring_apply(1'b0);
      if (cfg_pending !== 1'b1) begin
        fail("cfg_pending low after an apply with clk_core stopped");
      end
      if (k > 0) begin
        restart_cycle = core_cycle;
        core_running = 1'b1;
        wait (core_cycle == restart_cycle + longint'(k));
        @(negedge clk_core);
        core_running = 1'b0;
      end
      #(2.0);
      reset_pulse(RESET_RING, RESET_MIN_NS);
      ring_cycles(RING_RECOVERY_CYCLES);
      ring_flush();
      @(negedge ring_clk);
      if (cfg_pending !== 1'b0) begin
        fail($sformatf("cfg_pending high after a ring reset with clk_core stopped %0d edges into an apply", k));
      end
      ring_read_check(STATUS_ADDRESS, 16'h0000);
      core_running = 1'b1;
      core_cycles(CORE_RECOVERY_CYCLES);
      if (k == 0) begin
        check_table_is_one_of(1, 1, "a ring reset with clk_core stopped before the apply crossed");
      end else begin
        check_table_is_one_of(1, 2, $sformatf("a ring reset with clk_core stopped %0d edges into an apply", k));
      end
      $display("SWEEP ring reset with clk_core stopped %0d core edges into an apply: %s", k, errors == found ? "ok" : "FAIL");
    end
    configure(1, 1'b1);
    case_end();

    // Core reset swept across an apply handshake
    case_begin("resets/core_reset_swept_across_apply");
    for (int k = 0; k < 30; k++) begin
      write_table(k % 2 + 1);
      phase = real'(random_range(10, 930)) / 1000.0;
      found = errors;
      fork
        ring_send(ring_frame(4'd0, OP_APPLY, 8'h00, 16'h0000), sent_cycle);
        begin
          ring_cycles(3);
          core_cycles(k);
          #(phase);
          reset_pulse(RESET_CORE, RESET_MIN_NS);
        end
      join
      ring_cycles(PENDING_FALL_RING_CYCLES);
      ring_flush();
      @(negedge ring_clk);
      if (cfg_pending !== 1'b0) begin
        fail($sformatf("cfg_pending high after a core reset %0d core cycles into an apply", k));
      end
      ring_read(STATUS_ADDRESS, status);
      if (status[0] !== 1'b0) begin
        fail($sformatf("status %h after a core reset %0d core cycles into an apply", status, k));
      end
      restore_core();
      expect_no_report($sformatf("after a core reset %0d cycles into an apply", k));
      fresh_window($sformatf("a core reset %0d core cycles into an apply", k));
      $display("SWEEP core reset %0d core cycles and %0.3f ns after the apply frame: %s", k, phase, errors == found ? "ok" : "FAIL");
    end
    case_end();

    // All three resets at minimum length together in mid-traffic
    case_begin("resets/all_together_mid_traffic");
    command_window(4'd1, 16'h2000, 1'b1, command_cycle);
    core_cycles(50);
    #(0.3);
    fork
      reset_pulse(RESET_ALL, RESET_MIN_NS);
      ring_send(ring_frame(4'd0, OP_WRITE, 8'h02, 16'h1234), sent_cycle);
    join
    ring_cycles(RING_RECOVERY_CYCLES);
    core_cycles(RX_RECOVERY_CORE_CYCLES);
    ring_flush();
    expect_no_report("after all resets in the middle of a window");
    check_all_registers();
    configure(2, 1'b1);
    fresh_window("all resets together in mid-traffic");
    case_end();
  endtask

  // Abort run; rx_clk has been held stopped since power-up
  task automatic run_abort();
    longint command_cycle;
    longint stop_cycle;
    longint report_cycle;
    report_record report;
    int mismatches;

    case_begin("abort/r8_rx_clock_never_running");
    power_up();
    configure(0, 1'b1);
    #(0.3);
    reset_pulse(RESET_RX, RESET_MIN_NS);
    core_cycles(2000);
    expect_no_report("with rx_clk never running");
    if (heartbeat_toggles != 0) begin
      fail("rx_beat toggled with rx_clk never running");
    end
    @(negedge clk_core);
    if (win_busy !== 1'b0 || rpt_valid !== 1'b0) begin
      fail("win_busy or rpt_valid high with no window commanded");
    end
    case_end();

    // A window on the dead chain may wait or abort, but must take no phantom sample
    case_begin("abort/r8_window_on_a_dead_chain_takes_no_phantom_sample");
    clear_sample_log();
    sample_log_enabled = 1'b1;
    rx_fill_mode = FILL_SIGNAL;
    command_window(4'd2, 16'h0000, 1'b1, command_cycle);
    wait_report(HEARTBEAT_TIMEOUT + HEARTBEAT_SYNC_CYCLES + ABORT_LATENCY_MAX + 200, report);
    if (report != null) begin
      check_aborted(report);
      $display("NOTE a window commanded on the dead chain was aborted %0d cycles after the command", report.first_cycle - command_cycle);
    end else begin
      $display("NOTE a window commanded on the dead chain waits; rx_clk starts now");
      rx_running = 1'b1;
      wait_report(REPORT_TIMEOUT_CYCLES, report);
      if (report == null) begin
        fail("no report after rx_clk started under a waiting window");
        busy_tracking = 1'b0;
      end else begin
        continuous_check(report, 4'd2, 16'h0000, command_cycle, 1'b1, mismatches);
      end
    end
    wait_not_busy(10);
    case_end();

    case_begin("abort/r8_rx_clock_started_under_reset");
    rx_fill_mode = FILL_IDLE;
    rx_running = 1'b0;
    rx_rst_n = 1'b0;
    #(20.0);
    rx_running = 1'b1;
    #(RESET_MIN_NS);
    rx_rst_n = 1'b1;
    core_cycles(RX_RECOVERY_CORE_CYCLES);
    gated_window(0, 4'd3, 0, 1'b1, mismatches);
    case_end();

    case_begin("abort/rx_reset_mid_window");
    command_window(4'd4, vector_mu[0], 1'b1, command_cycle);
    rx_cycles(ARM_SETTLE_RX_CYCLES);
    queue_window_samples(0, 0, 8);
    rx_cycles(30);
    #(0.5);
    stop_cycle = core_cycle;
    fork
      reset_pulse(RESET_RX, RESET_MIN_NS);
      expect_abort_report(stop_cycle, 40, report_cycle);
    join
    wait_not_busy(10);
    rx_queue.delete();
    case_end();

    case_begin("abort/window_after_rx_reset");
    core_cycles(RX_RECOVERY_CORE_CYCLES);
    gated_window(0, 4'd5, 0, 1'b1, mismatches);
    case_end();

    case_begin("abort/rx_clock_stopped_mid_window");
    command_window(4'd6, vector_mu[0], 1'b1, command_cycle);
    rx_cycles(ARM_SETTLE_RX_CYCLES);
    queue_window_samples(0, 0, 8);
    rx_cycles(30);
    rx_running = 1'b0;
    heartbeat_checks_enabled = 1'b0;
    @(negedge rx_clk);
    stop_cycle = core_cycle;
    expect_abort_report(stop_cycle, HEARTBEAT_TIMEOUT + HEARTBEAT_SYNC_CYCLES + ABORT_LATENCY_MAX, report_cycle);
    if (report_cycle >= 0 && report_cycle - stop_cycle < longint'(HEARTBEAT_TIMEOUT)) begin
      fail($sformatf("window aborted %0d core cycles after rx_clk stopped, before the heartbeat timeout", report_cycle - stop_cycle));
    end
    wait_not_busy(10);
    case_end();

    case_begin("abort/window_after_rx_clock_restart");
    rx_queue.delete();
    rx_running = 1'b1;
    rx_cycles(4);
    heartbeat_checks_enabled = 1'b1;
    core_cycles(RX_RECOVERY_CORE_CYCLES);
    gated_window(0, 4'd7, 0, 1'b1, mismatches);
    case_end();

    case_begin("abort/aborted_beat_held_under_backpressure");
    ready_mode = 2;
    command_window(4'd8, vector_mu[0], 1'b1, command_cycle);
    rx_cycles(ARM_SETTLE_RX_CYCLES);
    queue_window_samples(0, 0, 8);
    rx_cycles(30);
    #(0.5);
    reset_pulse(RESET_RX, RESET_MIN_NS);
    core_cycles(200);
    @(negedge clk_core);
    if (win_busy !== 1'b1 || rpt_valid !== 1'b1) begin
      fail("aborted beat not held, or win_busy fell, before the beat was taken");
    end
    ready_mode = 0;
    expect_abort_report(core_cycle, 10, report_cycle);
    wait_not_busy(10);
    rx_queue.delete();
    core_cycles(RX_RECOVERY_CORE_CYCLES);
    gated_window(0, 4'd9, 0, 1'b1, mismatches);
    case_end();
  endtask

  // Stale run
  task automatic run_stale();
    int mismatches;
    longint command_cycle;
    report_record report;
    logic [63:0] summary;

    power_up();
    configure(0, 1'b1);

    case_begin("stale/first_window");
    gated_window(0, 4'd1, 0, 1'b1, mismatches);
    case_end();

    case_begin("stale/core_stopped_with_fifo_full");
    wait_not_busy(10);
    rx_fill_mode = FILL_RANDOM;
    @(negedge clk_core);
    core_running = 1'b0;
    rx_cycles(1 << 17);
    if (rpt_valid !== 1'b0 || win_busy !== 1'b0) begin
      fail("report or busy raised while clk_core was stopped");
    end
    core_running = 1'b1;
    core_cycles(32);
    case_end();

    case_begin("stale/window_after_restart_matches_model");
    fresh_window("clk_core stopped with the FIFO full");
    case_end();

    // Stop clk_core inside a window, so that the FIFO fills and tagged samples are refused
    case_begin("stale/core_stopped_inside_window_sets_gap");
    rx_fill_mode = FILL_SIGNAL;
    command_window(4'd3, 16'h0000, 1'b1, command_cycle);
    core_cycles(40);
    @(negedge clk_core);
    if (win_busy !== 1'b1) begin
      fail("window not running when clk_core stops");
    end
    core_running = 1'b0;
    rx_cycles(40);
    core_running = 1'b1;
    wait_report(REPORT_TIMEOUT_CYCLES, report);
    if (report == null) begin
      fail("no report for a window with refused samples");
      busy_tracking = 1'b0;
    end else begin
      summary = report.beats[0];
      if (report.beats.size() != lags + 1) begin
        fail($sformatf("report of a window with refused samples has %0d beats", report.beats.size()));
      end
      if (summary[63] !== 1'b0 || summary[62:59] !== 4'd3) begin
        fail($sformatf("summary %h of a window with refused samples, expected event 3 and not aborted", summary));
      end
      if (summary[45] !== 1'b1) begin
        fail("gap bit clear although tagged samples were refused by a full FIFO");
      end
    end
    core_cycles(2);
    case_end();

    case_begin("stale/window_after_gap_is_clean");
    fresh_window("a window with refused samples");
    case_end();

    case_begin("stale/second_stop_then_gated_window");
    wait_not_busy(10);
    rx_fill_mode = FILL_RANDOM;
    @(negedge clk_core);
    core_running = 1'b0;
    rx_cycles(1 << 15);
    rx_fill_mode = FILL_IDLE;
    core_running = 1'b1;
    core_cycles(32);
    gated_window(0, 4'd2, 0, 1'b1, mismatches);
    case_end();
  endtask

  // Watchdog on simulated time, about four times each run's length
  realtime watchdog_limit = 1_500_000.0;

  initial begin : watchdog
    #(1.0);
    case (test_name)
      "workload": watchdog_limit = 100_000.0;
      "vectors": watchdog_limit = 250_000.0;
      "ring": watchdog_limit = 200_000.0;
      "abort": watchdog_limit = 50_000.0;
      default: watchdog_limit = 1_500_000.0;
    endcase
    #(watchdog_limit);
    $display("ERROR [%s] watchdog expired at %0t ns", case_name, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // Finish with a summary
  task automatic finish_bench();
    expect_no_report("at the end of the run");
    $display("SUMMARY test=%s: %0d of %0d cases passed, %0d errors", test_name, cases_passed, cases_run, errors);
    if (errors == 0 && cases_run > 0 && cases_passed == cases_run) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.941;
    end
    core_high = $floor(core_period_ns * 500.0) / 1000.0;
    core_low = core_period_ns - core_high;
    $display("BENCH start test=%s seed=%0d clk_core period %0.4f ns", test_name, seed, core_period_ns);
    drive_idle_inputs();
    rpt_ready = 1'b1;
    if (test_name == "abort") begin
      rx_running = 1'b0;
    end
    fork
      core_clock_generator();
      rx_clock_generator(real'(random_range(1, 2034)) / 1000.0);
      ring_clock_generator(real'(random_range(1, 9999)) / 1000.0);
    join_none
    setup_case();
    case (test_name)
      "workload": run_workload();
      "vectors": run_vectors();
      "ring": run_ring();
      "resets": run_resets();
      "abort": run_abort();
      "stale": run_stale();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
