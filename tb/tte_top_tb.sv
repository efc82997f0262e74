// Top-level testbench
`timescale 1ns/1ps

// Shared with the probes bound into the design
package tte_top_tb_probe;
  bit metastability_model = 1'b0;
  int enable_probes = 0;
  int gate_probes = 0;
  longint asynchronous_changes = 0;
  longint randomized_registers = 0;
  string enable_faults [$];
  string gate_faults [$];
  int hold_probes = 0;
  int park_probes = 0;
  int longest_message_hold = 0;
  int longest_message_park = 0;
endpackage

module tte_top_tb;

  localparam int PEERS = 8;
  localparam int LAGS = 8;
  localparam int MEASUREMENT_DELAY = 9;
  localparam int REF_LENGTH = 64;
  localparam int WINDOW_LENGTH = REF_LENGTH - 1 + LAGS;
  localparam int BUFFER_WORDS = 16;
  localparam int LOG_SIZE = 65536;
  localparam int LOG_MASK = LOG_SIZE - 1;

  // Time of day units (2^-16 ns)
  localparam longint CORE_STEP = 61680;
  localparam real SAMPLE_UNITS = 400000.0 / 3.0;
  localparam real CORE_UNITS = 61680.0 + 16.0 / 17.0;
  localparam real RX_PERIOD_PS = 2034.5;

  // First tagged read after the capture edge of the window's first sample, in core cycles
  localparam real CROSSING_MIN = 4.2;
  localparam real CROSSING_MAX = 5.2;
  localparam real CROSSING_MARGIN = 0.25;

  // Ring operations and registers
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_APPLY = 2;
  localparam int OP_NOOP = 3;
  localparam int PEER_CTRL = 8'h20;
  localparam int PEER_STATUS = 8'h21;
  localparam int TOP_SLOT_PERIOD = 8'h00;
  localparam int TOP_SLOT_OFFSET = 8'h01;
  localparam int TOP_PEER_ENABLE = 8'h09;
  localparam int TOP_CROSS_LATENCY = 8'h0A;
  localparam int TOP_KP_TIME = 8'h0B;
  localparam int TOP_KI_TIME = 8'h0C;
  localparam int TOP_KP_PHASE = 8'h0D;
  localparam int TOP_KI_PHASE = 8'h0E;
  localparam int TOP_HALF_TURN = 8'h0F;
  localparam int TOP_HALF_TURN_SET = 8'h10;
  localparam int TOP_STATUS = 8'h11;

  // Message types
  localparam logic [3:0] TYPE_HEADER = 4'd1;
  localparam logic [3:0] TYPE_READ = 4'd3;
  localparam logic [3:0] TYPE_CORR_DATA = 4'd4;
  localparam logic [3:0] TYPE_TS_DATA = 4'd5;

  // Ports of the design
  logic clk_core = 1'b0;
  logic core_rst_n = 1'b0;
  logic [PEERS-1:0] rx_clk = '0;
  logic [PEERS-1:0] rx_rst_n = '0;
  logic [PEERS-1:0] rx_valid = '0;
  logic [31:0] rx_data [PEERS];
  logic msg_in_valid = 1'b0;
  logic msg_in_ready;
  logic [127:0] msg_in_data = '0;
  logic msg_out_valid;
  logic msg_out_ready = 1'b1;
  logic [127:0] msg_out_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic [63:0] tod_in_time = '0;
  logic tod_in_strobe = 1'b0;
  logic [47:0] corr_out_word;
  logic [2:0] corr_out_peer;
  logic corr_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  tte_top dut (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .rx_clk_0       (rx_clk[0]),
    .rx_rst_n_0     (rx_rst_n[0]),
    .rx_data_0      (rx_data[0]),
    .rx_valid_0     (rx_valid[0]),
    .rx_clk_1       (rx_clk[1]),
    .rx_rst_n_1     (rx_rst_n[1]),
    .rx_data_1      (rx_data[1]),
    .rx_valid_1     (rx_valid[1]),
    .rx_clk_2       (rx_clk[2]),
    .rx_rst_n_2     (rx_rst_n[2]),
    .rx_data_2      (rx_data[2]),
    .rx_valid_2     (rx_valid[2]),
    .rx_clk_3       (rx_clk[3]),
    .rx_rst_n_3     (rx_rst_n[3]),
    .rx_data_3      (rx_data[3]),
    .rx_valid_3     (rx_valid[3]),
    .rx_clk_4       (rx_clk[4]),
    .rx_rst_n_4     (rx_rst_n[4]),
    .rx_data_4      (rx_data[4]),
    .rx_valid_4     (rx_valid[4]),
    .rx_clk_5       (rx_clk[5]),
    .rx_rst_n_5     (rx_rst_n[5]),
    .rx_data_5      (rx_data[5]),
    .rx_valid_5     (rx_valid[5]),
    .rx_clk_6       (rx_clk[6]),
    .rx_rst_n_6     (rx_rst_n[6]),
    .rx_data_6      (rx_data[6]),
    .rx_valid_6     (rx_valid[6]),
    .rx_clk_7       (rx_clk[7]),
    .rx_rst_n_7     (rx_rst_n[7]),
    .rx_data_7      (rx_data[7]),
    .rx_valid_7     (rx_valid[7]),
    .msg_in_valid   (msg_in_valid),
    .msg_in_ready   (msg_in_ready),
    .msg_in_data    (msg_in_data),
    .msg_out_valid  (msg_out_valid),
    .msg_out_ready  (msg_out_ready),
    .msg_out_data   (msg_out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .tod_in_time    (tod_in_time),
    .tod_in_strobe  (tod_in_strobe),
    .corr_out_word  (corr_out_word),
    .corr_out_peer  (corr_out_peer),
    .corr_out_valid (corr_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------------------------
  // Case bookkeeping
  // ---------------------------------------------------------------------------------------------

  string test_name = "workload";
  bit verbose = 1'b0;
  string case_name = "setup";
  int case_errors = 0;
  int total_errors = 0;
  int cases_run = 0;
  int cases_passed = 0;
  string failed_cases[$];

  task automatic fail(input string text);
    $display("CHECK FAIL [%s] at %0t ns: %s", case_name, $realtime, text);
    case_errors++;
    total_errors++;
  endtask

  task automatic begin_case(input string name);
    case_name = name;
    case_errors = 0;
    cases_run++;
    $display("CASE %s: %s", test_name, name);
  endtask

  task automatic end_case();
    if (case_errors == 0) begin
      cases_passed++;
      $display("CASE PASS %s", case_name);
    end
    else begin
      failed_cases.push_back(case_name);
      $display("CASE FAIL %s (%0d errors)", case_name, case_errors);
    end
    case_name = "between cases";
    case_errors = 0;
  endtask

  task automatic finish_bench();
    $display("SUMMARY %s: %0d of %0d cases passed", test_name, cases_passed, cases_run);
    foreach (failed_cases[i]) begin
      $display("SUMMARY failed case: %s", failed_cases[i]);
    end
    if (total_errors == 0 && cases_run > 0 && cases_passed == cases_run) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors)", total_errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------------------------

  // Every bench loop carries unroll_disable and the long tasks run in their own processes, because
  // the simulator otherwise unrolls and inlines them at each call and the bench takes half an hour to compile.

  real core_period_ns = 0.941;

  // Reduced clock, as before the PLL locks: 1.23 sample periods, so the heartbeat shows an edge at
  // least every second core cycle, and 32 core cycles (80 ns) outlast a 40 ns rx reset with the restart
  localparam real REDUCED_PERIOD_NS = 2.5;

  // Core clock of test=rx_clock_stop
  // At 941 ps the apply after a core reset (about 50 ns of ring_clk) and the 40-cycle lead put the first
  // command about 100 cycles after the release, past the 64-cycle dead-chain limit of a chain stopped from
  // the eighth cycle. At 2.0 ns the scheduler has seen no heartbeat edge for 61 cycles when the command is
  // due, and the FIFO still keeps up with the chain.
  localparam real STOP_PERIOD_NS = 2.0;

  longint core_cycle = 0;
  real core_edge_ns = 0.0;
  logic [PEERS-1:0] rx_running = '1;
  logic [PEERS-1:0] rx_quiet = '0;
  real rx_period_ps [PEERS];
  real rx_origin_ps [PEERS];
  longint rx_edge_number [PEERS];

  // Drive the core clock with whole picoseconds that average to the period
  initial begin : core_clock
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if ($test$plusargs("test=reduced_clock")) begin
      core_period_ns = REDUCED_PERIOD_NS;
    end
    if ($test$plusargs("test=rx_clock_stop")) begin
      core_period_ns = STOP_PERIOD_NS;
    end
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      clk_core = 1'b1;
      #(high_ps / 1000.0);
      clk_core = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  // Count with a nonblocking update, so every monitor at an edge reads the same cycle
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_edge_ns = $realtime;
  end

  initial begin : ring_clock
    forever begin
      #5.0 ring_clk = ~ring_clk;
    end
  end

  // Read the time in picoseconds
  // The simulator evaluates $realtime * 1000.0 on whole nanoseconds, so the time passes through a
  // variable first. An rx edge placed from the product lands up to 1 ns late.
  function automatic real now_ps();
    real now_ns;
    now_ns = $realtime;
    return now_ns * 1000.0;
  endfunction

  // Place each rx edge at origin + n x period, rounded to a picosecond, so that a chain's edge times
  // are known ahead and a period that divides a whole number of core cycles repeats exactly.
  function automatic real rx_edge_ps(int chain, longint number);
    return $floor(rx_origin_ps[chain] + number * rx_period_ps[chain] + 0.5);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Receive chains
  // ---------------------------------------------------------------------------------------------

  // Reference tables, one per peer, 8-bit entries [7:4] I and [3:0] Q
  logic [7:0] reference_table [PEERS][REF_LENGTH];

  typedef struct {
    real start_ps;
    real gain;
    real phase_turns;
  } symbol_t;

  symbol_t symbols [PEERS][$];
  logic [31:0] rx_log [PEERS][LOG_SIZE];
  real rx_capture_ps [PEERS][LOG_SIZE];
  longint rx_count [PEERS];
  int noise_amplitude = 48;
  int noise_state [PEERS];

  function automatic int signed_nibble(logic [3:0] value);
    return value[3] ? int'(value) - 16 : int'(value);
  endfunction

  function automatic int round_real(real value);
    if (value >= 0.0) begin
      return $rtoi(value + 0.5);
    end
    return -$rtoi(-value + 0.5);
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  // Shape a reference symbol through a Hann-windowed sinc, as the vector generator does
  function automatic void shaped_symbol(input int peer, input real position, output real value_i,
                                        output real value_q);
    int first;
    int last;
    real offset;
    real sinc;
    real window;
    value_i = 0.0;
    value_q = 0.0;
    first = $rtoi($floor(position)) - 7;
    last = $rtoi($floor(position)) + 8;
    if (first < 0) begin
      first = 0;
    end
    if (last > REF_LENGTH - 1) begin
      last = REF_LENGTH - 1;
    end
    /*verilator unroll_disable*/
    for (int k = first; k <= last; k++) begin
      offset = position - k;
      if (offset > -8.0 && offset < 8.0) begin
        sinc = (offset == 0.0) ? 1.0 : $sin(3.14159265358979 * offset) / (3.14159265358979 * offset);
        window = 0.5 + 0.5 * $cos(3.14159265358979 * offset / 8.0);
        value_i += signed_nibble(reference_table[peer][k][7:4]) * sinc * window;
        value_q += signed_nibble(reference_table[peer][k][3:0]) * sinc * window;
      end
    end
  endfunction

  int noise_period [PEERS];

  function automatic int next_noise(int chain);
    int value;
    if (noise_period[chain] != 0 && rx_count[chain] % noise_period[chain] == 0) begin
      noise_state[chain] = 32'h1234567 + chain * 7919;
    end
    noise_state[chain] = noise_state[chain] * 1103515245 + 12345;
    value = (noise_state[chain] >>> 8) & 32'hFFFF;
    return (value % (2 * noise_amplitude + 1)) - noise_amplitude;
  endfunction

  // Sample value captured at a given time: noise plus every symbol that covers it
  function automatic logic [31:0] sample_value(int chain, real capture_ps);
    real total_i;
    real total_q;
    real position;
    real shape_i;
    real shape_q;
    real angle;
    total_i = next_noise(chain);
    total_q = next_noise(chain);
    foreach (symbols[chain][n]) begin
      position = (capture_ps - symbols[chain][n].start_ps) / RX_PERIOD_PS;
      if (position > -8.0 && position < REF_LENGTH + 8.0) begin
        shaped_symbol(chain, position, shape_i, shape_q);
        angle = 2.0 * 3.14159265358979 * symbols[chain][n].phase_turns;
        total_i += symbols[chain][n].gain * (shape_i * $cos(angle) - shape_q * $sin(angle));
        total_q += symbols[chain][n].gain * (shape_i * $sin(angle) + shape_q * $cos(angle));
      end
    end
    return {16'(saturate16(round_real(total_i))), 16'(saturate16(round_real(total_q)))};
  endfunction

  // Retire symbols that lie wholly in the past
  function automatic void retire_symbols(int chain, real now_ps);
    while (symbols[chain].size() > 0
           && now_ps - symbols[chain][0].start_ps > (REF_LENGTH + 16) * RX_PERIOD_PS) begin
      void'(symbols[chain].pop_front());
    end
  endfunction

  // Place a symbol so that its first reference sample falls at start_ps (sorted by start)
  task automatic place_symbol(input int chain, input real start_ps, input real gain, input real phase_turns);
    symbol_t symbol;
    int position;
    symbol.start_ps = start_ps;
    symbol.gain = gain;
    symbol.phase_turns = phase_turns;
    position = symbols[chain].size();
    while (position > 0 && symbols[chain][position - 1].start_ps > start_ps) begin
      position--;
    end
    symbols[chain].insert(position, symbol);
  endtask

  // Drive each chain: data changes at the falling edge and is captured at the next rising edge
  for (genvar chain = 0; chain < PEERS; chain++) begin : rx_chain
    initial begin
      real next_ps;
      real fall_ps;
      rx_data[chain] = '0;
      rx_valid[chain] = 1'b0;
      rx_count[chain] = 0;
      rx_edge_number[chain] = 0;
      noise_state[chain] = 32'h1234567 + chain * 7919;
      if (rx_period_ps[chain] == 0.0) begin
        rx_period_ps[chain] = RX_PERIOD_PS;
      end
      rx_origin_ps[chain] = 100.0 + $urandom_range(0, 2034);

      // Run every chain on one rx clock phase in test=contention
      if ($test$plusargs("test=contention")) begin
        rx_origin_ps[chain] = 1117.0;
      end
      forever begin
        if (!rx_running[chain]) begin
          wait (rx_running[chain]);
          rx_origin_ps[chain] = now_ps() + 300.0 + $urandom_range(0, 2034);
          rx_edge_number[chain] = 0;
        end
        next_ps = rx_edge_ps(chain, rx_edge_number[chain]);
        if (next_ps > now_ps()) begin
          #((next_ps - now_ps()) / 1000.0);
        end
        rx_clk[chain] = 1'b1;
        rx_edge_number[chain]++;
        next_ps = rx_edge_ps(chain, rx_edge_number[chain]);
        fall_ps = $floor((rx_edge_ps(chain, rx_edge_number[chain] - 1) + next_ps) / 2.0);
        #((fall_ps - now_ps()) / 1000.0);
        rx_clk[chain] = 1'b0;
        if (rx_running[chain] && rx_quiet[chain]) begin
          rx_valid[chain] = 1'b0;
        end
        else if (rx_running[chain]) begin
          rx_data[chain] = sample_value(chain, next_ps);
          rx_valid[chain] = 1'b1;
          rx_log[chain][rx_count[chain] & LOG_MASK] = rx_data[chain];
          rx_capture_ps[chain][rx_count[chain] & LOG_MASK] = next_ps;
          rx_count[chain]++;
          retire_symbols(chain, next_ps);
        end
      end
    end
  end

  // Find the sample of a chain captured first at or after a time (ps); -1 if none is logged yet
  function automatic longint sample_at_or_after(int chain, real time_ps);
    longint low;
    longint high;
    longint middle;
    low = (rx_count[chain] > LOG_SIZE) ? rx_count[chain] - LOG_SIZE : 0;
    high = rx_count[chain];
    while (low < high) begin
      middle = (low + high) / 2;
      if (rx_capture_ps[chain][middle & LOG_MASK] < time_ps) begin
        low = middle + 1;
      end
      else begin
        high = middle;
      end
    end
    return (low < rx_count[chain]) ? low : -1;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Peer datapath model (interpolator, correlator, peak search) of the datapath chapter
  // ---------------------------------------------------------------------------------------------

  int cordic_angle [16];

  initial begin
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      cordic_angle[i] = $rtoi($atan(1.0 / (2.0 ** i)) / (2.0 * 3.14159265358979) * 1048576.0 + 0.5);
    end
  end

  function automatic longint interp_channel(longint a, longint b, longint c, longint d, longint mu);
    longint c3;
    longint c2;
    longint c1;
    longint c0;
    longint h2;
    longint h1;
    longint h0;
    longint wide;
    c3 = -a + 3 * b - 3 * c + d;
    c2 = 3 * a - 6 * b + 3 * c;
    c1 = -2 * a - 3 * b + 6 * c - d;
    c0 = 6 * b;
    h2 = c2 + ((c3 * mu + 32768) >>> 16);
    h1 = c1 + ((h2 * mu + 32768) >>> 16);
    h0 = c0 + ((h1 * mu + 32768) >>> 16);
    wide = (h0 * 43691 + 131072) >>> 18;
    return longint'(saturate16(wide));
  endfunction

  function automatic int sample_i(logic [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  function automatic int sample_q(logic [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  typedef struct {
    int peak_lag;
    int fraction;
    int phase;
    int magnitude;
    longint sum_i [LAGS];
    longint sum_q [LAGS];
    logic [31:0] interpolated [WINDOW_LENGTH];
  } window_result_t;

  function automatic longint reduce16(longint value);
    return longint'(saturate16(value >>> 9));
  endfunction

  function automatic int cordic_phase(longint sum_i, longint sum_q);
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
      z = 64'd1 << 19;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      shifted_x = x >>> i;
      shifted_y = y >>> i;
      if (y >= 0) begin
        x = x + shifted_y;
        y = y - shifted_x;
        z = z + cordic_angle[i];
      end
      else begin
        x = x - shifted_y;
        y = y + shifted_x;
        z = z - cordic_angle[i];
      end
      z = z & 64'hFFFFF;
    end
    return int'(((z + 8) >> 4) & 64'hFFFF);
  endfunction

  function automatic void peak_search(inout window_result_t result);
    longint magnitude [LAGS];
    longint numerator;
    longint denominator;
    longint quotient;
    /*verilator unroll_disable*/
    for (int lag = 0; lag < LAGS; lag++) begin
      magnitude[lag] = reduce16(result.sum_i[lag]) * reduce16(result.sum_i[lag])
                       + reduce16(result.sum_q[lag]) * reduce16(result.sum_q[lag]);
    end
    result.peak_lag = 0;
    /*verilator unroll_disable*/
    for (int lag = 1; lag < LAGS; lag++) begin
      if (magnitude[lag] > magnitude[result.peak_lag]) begin
        result.peak_lag = lag;
      end
    end
    result.fraction = 0;
    if (result.peak_lag > 0 && result.peak_lag < LAGS - 1) begin
      numerator = magnitude[result.peak_lag + 1] - magnitude[result.peak_lag - 1];
      denominator = 2 * magnitude[result.peak_lag] - magnitude[result.peak_lag - 1]
                    - magnitude[result.peak_lag + 1];
      if (denominator > 0) begin
        quotient = (((numerator < 0) ? -numerator : numerator) << 14) / denominator;
        result.fraction = int'((numerator < 0) ? -quotient : quotient);
      end
    end
    result.phase = cordic_phase(result.sum_i[result.peak_lag], result.sum_q[result.peak_lag]);
    result.magnitude = int'((magnitude[result.peak_lag] >> 19) & 64'h1FFF);
  endfunction

  // Run one window of 79 samples through the datapath with the history cleared
  function automatic void run_window(input logic [31:0] samples [WINDOW_LENGTH], input logic [7:0] table_entries [REF_LENGTH],
                                     input int mu, output window_result_t result);
    longint history_i [3];
    longint history_q [3];
    longint out_i;
    longint out_q;
    longint a;
    longint b;
    longint c;
    longint d;
    longint acc_i;
    longint acc_q;
    history_i = '{0, 0, 0};
    history_q = '{0, 0, 0};
    /*verilator unroll_disable*/
    for (int n = 0; n < WINDOW_LENGTH; n++) begin
      out_i = interp_channel(sample_i(samples[n]), history_i[0], history_i[1], history_i[2], mu);
      out_q = interp_channel(sample_q(samples[n]), history_q[0], history_q[1], history_q[2], mu);
      result.interpolated[n] = {out_i[15:0], out_q[15:0]};
      history_i[2] = history_i[1];
      history_i[1] = history_i[0];
      history_i[0] = sample_i(samples[n]);
      history_q[2] = history_q[1];
      history_q[1] = history_q[0];
      history_q[0] = sample_q(samples[n]);
    end
    /*verilator unroll_disable*/
    for (int lag = 0; lag < LAGS; lag++) begin
      acc_i = 0;
      acc_q = 0;
      /*verilator unroll_disable*/
      for (int k = 0; k < REF_LENGTH; k++) begin
        a = sample_i(result.interpolated[k + lag]);
        b = sample_q(result.interpolated[k + lag]);
        c = signed_nibble(table_entries[k][7:4]);
        d = signed_nibble(table_entries[k][3:0]);
        acc_i += a * c + b * d;
        acc_q += b * c - a * d;
      end
      result.sum_i[lag] = acc_i;
      result.sum_q[lag] = acc_q;
    end
    peak_search(result);
  endfunction

  function automatic logic [63:0] summary_word(window_result_t result, int event_number, int count);
    logic [63:0] word;
    word = '0;
    word[62:59] = 4'(event_number);
    word[58:54] = 5'(result.peak_lag);
    word[53:46] = 8'(count);
    word[44:32] = 13'(result.magnitude);
    word[31:16] = 16'(result.fraction);
    word[15:0] = 16'(result.phase);
    return word;
  endfunction

  function automatic logic [63:0] lag_word(window_result_t result, int lag);
    return {32'(result.sum_i[lag]), 32'(result.sum_q[lag])};
  endfunction

  // Window of a chain starting at sample index start
  function automatic void chain_window(input int chain, input longint start, output logic [31:0] samples [WINDOW_LENGTH]);
    /*verilator unroll_disable*/
      for (int n = 0; n < WINDOW_LENGTH; n++) begin
      samples[n] = rx_log[chain][(start + n) & LOG_MASK];
    end
  endfunction

  // Check the bench's own datapath model against the generated peer vectors
  logic [63:0] vector_words [0:8191];

  task automatic check_model_vectors();
    int records;
    int record_words;
    int base;
    int mismatches;
    logic [31:0] samples [WINDOW_LENGTH];
    logic [7:0] table_entries [REF_LENGTH];
    window_result_t result;
    begin_case("bench datapath model against tests/cases/peer vectors");
    /*verilator unroll_disable*/
    for (int i = 0; i < 8192; i++) begin
      vector_words[i] = 'x;
    end
    $readmemh("tests/cases/peer/windows.hex", vector_words);
    if ($isunknown(vector_words[0]) || vector_words[0][31:16] != LAGS) begin
      fail("tests/cases/peer/windows.hex missing or not for 16 lags");
    end
    else begin
      records = int'(vector_words[0][15:0]);
      record_words = int'(vector_words[0][47:32]);
      mismatches = 0;
      /*verilator unroll_disable*/
      for (int r = 0; r < records; r++) begin
        base = 1 + r * record_words;
        /*verilator unroll_disable*/
        for (int k = 0; k < 8; k++) begin
          /*verilator unroll_disable*/
          for (int j = 0; j < 8; j++) begin
            table_entries[8 * k + j] = vector_words[base + 1 + k][8 * j +: 8];
          end
        end
        /*verilator unroll_disable*/
        for (int n = 0; n < WINDOW_LENGTH; n++) begin
          samples[n] = vector_words[base + 9 + n][31:0];
        end
        run_window(samples, table_entries, int'(vector_words[base][15:0]), result);
        /*verilator unroll_disable*/
        for (int n = 0; n < WINDOW_LENGTH; n++) begin
          if (result.interpolated[n] !== vector_words[base + 9 + WINDOW_LENGTH + n][31:0]) begin
            mismatches++;
          end
        end
        if (summary_word(result, 0, 0) !== vector_words[base + 9 + 2 * WINDOW_LENGTH]) begin
          fail($sformatf("window vector %0d: model summary %h, vector %h", r, summary_word(result, 0, 0),
                         vector_words[base + 9 + 2 * WINDOW_LENGTH]));
        end
        /*verilator unroll_disable*/
        for (int lag = 0; lag < LAGS; lag++) begin
          if (lag_word(result, lag) !== vector_words[base + 10 + 2 * WINDOW_LENGTH + lag]) begin
            mismatches++;
          end
        end
      end
      if (mismatches != 0) begin
        fail($sformatf("%0d interpolated samples or lag words differ from the window vectors", mismatches));
      end
      $display("  %0d window vectors compared", records);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 8192; i++) begin
      vector_words[i] = 'x;
    end
    $readmemh("tests/cases/peer/peak.hex", vector_words);
    if ($isunknown(vector_words[0]) || vector_words[0][31:16] != LAGS) begin
      fail("tests/cases/peer/peak.hex missing or not for 16 lags");
    end
    else begin
      records = int'(vector_words[0][15:0]);
      record_words = int'(vector_words[0][47:32]);
      /*verilator unroll_disable*/
      for (int r = 0; r < records; r++) begin
        base = 1 + r * record_words;
        /*verilator unroll_disable*/
        for (int lag = 0; lag < LAGS; lag++) begin
          result.sum_i[lag] = longint'($signed(vector_words[base + lag][63:32]));
          result.sum_q[lag] = longint'($signed(vector_words[base + lag][31:0]));
        end
        peak_search(result);
        if (summary_word(result, 0, 0) !== vector_words[base + LAGS]) begin
          fail($sformatf("peak vector %0d: model summary %h, vector %h", r, summary_word(result, 0, 0),
                         vector_words[base + LAGS]));
        end
      end
      $display("  %0d peak vectors compared", records);
    end
    end_case();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Configuration ring
  // ---------------------------------------------------------------------------------------------

  logic [31:0] ring_send_queue [$];
  logic [31:0] ring_returned [$];
  int ring_sent = 0;
  int ring_received = 0;
  int ring_in_flight = 0;
  bit ring_check_framing = 1'b1;
  longint ring_cycle = 0;
  longint ring_start_cycles [$];
  longint ring_frames_timed = 0;
  longint ring_frames_dropped = 0;
  longint ring_reset_cycle = -1;

  // Send queued frames, four bytes on consecutive cycles and one idle cycle after each
  initial begin : ring_driver
    logic [31:0] frame;
    forever begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      if (ring_send_queue.size() > 0) begin
        frame = ring_send_queue.pop_front();
        if (ring_check_framing) begin
          ring_start_cycles.push_back(ring_cycle + 1);
        end
        /*verilator unroll_disable*/
        for (int b = 3; b >= 0; b--) begin
          ring_in_valid = 1'b1;
          ring_in_data = frame[8 * b +: 8];
          @(negedge ring_clk);
        end
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        ring_sent++;
      end
    end
  end

  // Collect frames leaving the ring
  initial begin : ring_monitor
    logic [31:0] frame;
    int length;
    length = 0;
    forever begin
      @(posedge ring_clk);
      ring_cycle++;
      if (!ring_check_framing) begin
        ring_start_cycles = {};
      end
      if (ring_rst_n !== 1'b1) begin
        ring_reset_cycle = ring_cycle;
      end
      if (ring_out_valid === 1'b1) begin
        frame = {frame[23:0], ring_out_data};
        length++;

        // Time each frame's first byte through the nine nodes
        // A frame that entered before the last ring reset may have been dropped by it; any other
        // frame must leave nine ring cycles after its first byte entered.
        if (length == 1 && ring_check_framing) begin
          while (ring_start_cycles.size() > 0 && ring_start_cycles[0] < ring_cycle - 9
                 && ring_start_cycles[0] <= ring_reset_cycle + 1) begin
            void'(ring_start_cycles.pop_front());
            ring_frames_dropped++;
          end
          if (ring_start_cycles.size() == 0) begin
            fail("ring frame left with no frame in flight");
          end else if (ring_cycle - ring_start_cycles[0] != 9) begin
            fail($sformatf("ring frame left %0d ring cycles after it entered, 9 expected", ring_cycle - ring_start_cycles[0]));
            void'(ring_start_cycles.pop_front());
          end else begin
            void'(ring_start_cycles.pop_front());
            ring_frames_timed++;
          end
        end
        if (length == 4) begin
          ring_returned.push_back(frame);
          ring_received++;
        end
        else if (length > 4 && ring_check_framing) begin
          fail($sformatf("ring_out frame longer than four bytes (%0d)", length));
        end
      end
      else begin
        if (length != 0 && length < 4 && ring_check_framing) begin
          fail($sformatf("ring_out frame of %0d bytes", length));
        end
        length = 0;
      end
    end
  end

  function automatic logic [31:0] ring_frame(int hop, int op, int address, int data);
    return {4'(hop), 2'(op), 2'b00, 8'(address), 16'(data)};
  endfunction

  // Queue a frame; the caller collects its return with ring_collect
  task automatic ring_post(input int hop, input int op, input int address, input int data);
    ring_send_queue.push_back(ring_frame(hop, op, address, data));
    ring_in_flight++;
  endtask

  // Wait for every posted frame and check that each came back taken, in order
  task automatic ring_collect(input logic [31:0] expected [$], output logic [31:0] returned [$]);
    int waited;
    returned = {};
    waited = 0;
    while (ring_returned.size() < expected.size() && waited < 20000) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_returned.size() < expected.size()) begin
      fail($sformatf("ring returned %0d of %0d frames", ring_returned.size(), expected.size()));
    end
    foreach (expected[i]) begin
      if (ring_returned.size() == 0) begin
        break;
      end
      returned.push_back(ring_returned.pop_front());
    end
    ring_in_flight = 0;
  endtask

  // Run a list of frames through the ring; writes and applies must come back taken and unchanged
  task automatic ring_run(input logic [31:0] frames [$], output logic [31:0] returned [$]);
    foreach (frames[i]) begin
      ring_send_queue.push_back(frames[i]);
    end
    ring_collect(frames, returned);
    foreach (returned[i]) begin
      if (returned[i][31:28] != 4'hF) begin
        fail($sformatf("ring frame %h came back as %h, not taken", frames[i], returned[i]));
      end
      else if (frames[i][27:26] != 2'(OP_READ) && returned[i][27:0] != frames[i][27:0]) begin
        fail($sformatf("ring frame %h came back changed as %h", frames[i], returned[i]));
      end
    end
  endtask

  task automatic ring_write(input int node, input int address, input int data);
    logic [31:0] frames [$];
    logic [31:0] returned [$];
    frames = '{ring_frame(node, OP_WRITE, address, data)};
    ring_run(frames, returned);
  endtask

  task automatic ring_apply(input int node);
    logic [31:0] frames [$];
    logic [31:0] returned [$];
    frames = '{ring_frame(node, OP_APPLY, 0, 0)};
    ring_run(frames, returned);
  endtask

  task automatic ring_read(input int node, input int address, output int data);
    logic [31:0] frames [$];
    logic [31:0] returned [$];
    frames = '{ring_frame(node, OP_READ, address, 0)};
    ring_run(frames, returned);
    data = (returned.size() > 0) ? int'(returned[0][15:0]) : -1;
  endtask

  // Wait until a node's apply is no longer pending (status bit 0)
  task automatic ring_wait_applied(input int node);
    int status;
    int tries;
    tries = 0;
    do begin
      ring_read(node, (node == 0) ? TOP_STATUS : PEER_STATUS, status);
      tries++;
    end while (status >= 0 && status[0] && tries < 40);
    if (status < 0 || status[0]) begin
      fail($sformatf("apply of ring node %0d still pending after %0d status reads", node, tries));
    end
    if (status >= 0 && status[1]) begin
      fail($sformatf("ring node %0d reports a write refused while pending", node));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Message port
  // ---------------------------------------------------------------------------------------------

  logic [127:0] msg_in_queue [$];
  logic [127:0] msg_first_queue [$];
  bit msg_in_fire = 1'b0;
  bit msg_in_pause = 1'b0;
  longint msg_in_taken = 0;
  longint msg_in_last_cycle = 0;
  logic [127:0] msg_in_last_beat = '0;
  longint core_resets = 0;
  int read_repeats = 0;
  int msg_out_ready_percent = 100;

  typedef struct {
    longint cycle;
    int peer;
    int exchange;
    int phase;
    int magnitude;
    bit aborted;
    logic [63:0] t4;
  } measurement_t;

  typedef struct {
    longint cycle;
    int peer;
    int address;
    logic [63:0] word;
  } corr_data_t;

  typedef struct {
    longint cycle;
    int peer;
    int address;
    logic [63:0] t1;
    logic [63:0] t2;
    logic [63:0] t3;
    logic [63:0] t4;
  } ts_data_t;

  typedef struct {
    longint cycle;
    int peer;
    logic [47:0] word;
  } correction_t;

  measurement_t measurements [$];
  corr_data_t corr_reads [$];
  ts_data_t ts_reads [$];
  correction_t corrections [$];
  correction_t correction_log [$];
  longint msg_out_beats = 0;

  always @(posedge clk_core) begin
    msg_in_fire = msg_in_valid && (msg_in_ready === 1'b1);
  end

  // Offer queued beats one after another; a beat is held until taken
  initial begin : message_driver
    forever begin
      @(negedge clk_core);
      if (msg_in_fire) begin
        msg_in_valid = 1'b0;
        msg_in_fire = 1'b0;
        msg_in_taken++;
        msg_in_last_cycle = core_cycle;
        msg_in_last_beat = msg_in_data;
      end
      if (!msg_in_valid && msg_first_queue.size() > 0 && !msg_in_pause) begin
        msg_in_data = msg_first_queue.pop_front();
        msg_in_valid = 1'b1;
      end
      else if (!msg_in_valid && msg_in_queue.size() > 0 && !msg_in_pause) begin
        msg_in_data = msg_in_queue.pop_front();
        msg_in_valid = 1'b1;
      end
    end
  end

  initial begin : message_ready
    forever begin
      @(negedge clk_core);
      msg_out_ready = ($urandom_range(1, 100) <= msg_out_ready_percent);
    end
  end

  // Collect outbound beats and check that an offered beat is held until taken
  initial begin : message_monitor
    int pending_timestamp;
    ts_data_t timestamp;
    logic [127:0] held_data;
    bit held;
    pending_timestamp = 0;
    held = 1'b0;
    forever begin
      @(posedge clk_core);
      if (held && core_rst_n && msg_out_valid !== 1'b1) begin
        fail("msg_out_valid fell before its beat was taken");
      end
      if (held && core_rst_n && msg_out_valid === 1'b1 && msg_out_data !== held_data) begin
        fail("msg_out_data changed while its beat waited for msg_out_ready");
      end
      held = 1'b0;
      if (msg_out_valid === 1'b1 && !msg_out_ready) begin
        held = 1'b1;
        held_data = msg_out_data;
      end
      if (msg_out_valid === 1'b1 && msg_out_ready) begin
        msg_out_beats++;
        if (pending_timestamp == 2) begin
          timestamp.t1 = msg_out_data[127:64];
          timestamp.t2 = msg_out_data[63:0];
          pending_timestamp = 1;
        end
        else if (pending_timestamp == 1) begin
          timestamp.t3 = msg_out_data[127:64];
          timestamp.t4 = msg_out_data[63:0];
          ts_reads.push_back(timestamp);
          pending_timestamp = 0;
        end
        else begin
          case (msg_out_data[127:124])
            TYPE_HEADER: begin
              measurement_t measurement;
              measurement.cycle = core_cycle;
              measurement.peer = int'(msg_out_data[123:121]);
              measurement.exchange = int'(msg_out_data[120:117]);
              measurement.phase = int'(msg_out_data[116:101]);
              measurement.magnitude = int'(msg_out_data[100:85]);
              measurement.aborted = msg_out_data[84];
              measurement.t4 = msg_out_data[63:0];
              measurements.push_back(measurement);
              // Specification, Message beats: reserved bits are sent as 0
              if (msg_out_data[83:64] !== '0) begin
                fail($sformatf("measurement beat for peer %0d has reserved bits [83:64] = 'h%0h",
                               measurement.peer, msg_out_data[83:64]));
              end
              if (measurement.aborted) begin
                fail($sformatf("measurement beat for peer %0d marked aborted", measurement.peer));
              end
            end
            TYPE_CORR_DATA: begin
              corr_data_t data;
              data.cycle = core_cycle;
              data.peer = int'(msg_out_data[123:121]);
              data.address = int'(msg_out_data[119:112]);
              data.word = msg_out_data[63:0];
              corr_reads.push_back(data);
              if (msg_out_data[120] !== 1'b0 || msg_out_data[111:64] !== '0) begin
                fail($sformatf("correlation data beat for peer %0d has reserved bits set: [120] = %b, [111:64] = 'h%0h",
                               data.peer, msg_out_data[120], msg_out_data[111:64]));
              end
            end
            TYPE_TS_DATA: begin
              timestamp.cycle = core_cycle;
              timestamp.peer = int'(msg_out_data[123:121]);
              timestamp.address = int'(msg_out_data[117:112]);
              pending_timestamp = 2;
              if (msg_out_data[120:118] !== '0 || msg_out_data[111:0] !== '0) begin
                fail($sformatf("timestamp data beat 0 for peer %0d has reserved bits set: [120:118] = %b, [111:0] = 'h%0h",
                               timestamp.peer, msg_out_data[120:118], msg_out_data[111:0]));
              end
            end
            default: begin
              fail($sformatf("msg_out beat of unknown type %0d", msg_out_data[127:124]));
            end
          endcase
        end
      end
      if (!core_rst_n) begin
        pending_timestamp = 0;
      end
    end
  end

  // Collect correction words
  always @(posedge clk_core) begin
    if (corr_out_valid === 1'b1) begin
      correction_t correction;
      correction.cycle = core_cycle;
      correction.peer = int'(corr_out_peer);
      correction.word = corr_out_word;
      corrections.push_back(correction);
      correction_log.push_back(correction);
    end
  end

  // Check that no port offers or takes a transfer while its domain's reset is asserted
  always @(posedge clk_core) begin
    if (!core_rst_n && msg_in_ready !== 1'b0) begin
      fail($sformatf("msg_in_ready is %b while core_rst_n is asserted", msg_in_ready));
    end
    if (!core_rst_n && msg_out_valid !== 1'b0) begin
      fail("msg_out_valid is not low while core_rst_n is asserted");
    end
    if (!core_rst_n && corr_out_valid !== 1'b0) begin
      fail("corr_out_valid is not low while core_rst_n is asserted");
    end
    if (core_rst_n && core_cycle > 200 && $isunknown({msg_in_ready, msg_out_valid, corr_out_valid})) begin
      fail("a message or correction control output is unknown");
    end
  end

  // msg_in_ready around read requests (Latten-TTE interface, Messages)
  // It must be 0 from the second cycle after a read request is taken until the last beat of the read-out is
  // in an output register. The port has a second output register behind msg_out, so that beat can be in
  // one from the cycle after the beat two places ahead of it has left, or at the latest from its first
  // cycle on msg_out. The check ends at the earlier of the two.
  typedef struct {
    longint taken;
    int buffer;
    longint last_index;
    longint visible;
    longint end_cycle;
    longint first_ready;
  } read_window_t;

  read_window_t read_windows [$];
  read_window_t read_windows_closed [$];
  longint ready_cycle = 0;
  longint out_beats_sent = 0;
  longint out_transfer_cycle [1024];
  longint read_windows_checked = 0;

  always @(posedge clk_core) begin : read_ready_monitor
    static bit previous_valid = 1'b0;
    static bit previous_transfer = 1'b0;
    static longint continuation_until = 0;
    longint index;
    ready_cycle++;
    if (!core_rst_n) begin
      read_windows = {};
      continuation_until = out_beats_sent;
      previous_valid = 1'b0;
      previous_transfer = 1'b0;
    end
    else begin
      // Note the first cycle of msg_in_ready at 1 inside each open window
      foreach (read_windows[i]) begin
        if (msg_in_ready === 1'b1 && ready_cycle >= read_windows[i].taken + 2 && read_windows[i].first_ready < 0) begin
          read_windows[i].first_ready = ready_cycle;
        end
      end

      // Follow the beat on msg_out; a new beat is one shown after a transfer or an idle cycle
      if (msg_out_valid === 1'b1 && (previous_transfer || !previous_valid)) begin
        index = out_beats_sent + 1;
        if (index > continuation_until && (msg_out_data[127:124] == TYPE_CORR_DATA || msg_out_data[127:124] == TYPE_TS_DATA)) begin
          if (msg_out_data[127:124] == TYPE_TS_DATA) begin
            continuation_until = index + 2;
          end
          foreach (read_windows[i]) begin
            if (read_windows[i].last_index < 0) begin
              read_windows[i].last_index = (msg_out_data[127:124] == TYPE_TS_DATA) ? index + 2 : index;
              break;
            end
          end
        end
        if (read_windows.size() > 0 && read_windows[0].last_index == index) begin
          read_windows[0].visible = ready_cycle;
          read_windows[0].end_cycle = ready_cycle;
          if (index > 2 && out_transfer_cycle[(index - 2) & 1023] + 1 < read_windows[0].end_cycle) begin
            read_windows[0].end_cycle = out_transfer_cycle[(index - 2) & 1023] + 1;
          end
          if (read_windows[0].end_cycle < read_windows[0].taken + 2) begin
            read_windows[0].end_cycle = read_windows[0].taken + 2;
          end
          read_windows_checked++;
          if (read_windows[0].first_ready >= 0 && read_windows[0].first_ready < read_windows[0].end_cycle) begin
            fail($sformatf("msg_in_ready is 1 %0d cycles after a read request was taken, %0d cycles before the last beat of its read-out can be in an output register",
                           read_windows[0].first_ready - read_windows[0].taken,
                           read_windows[0].end_cycle - read_windows[0].first_ready));
          end
          read_windows_closed.push_back(read_windows.pop_front());
        end
      end
      previous_valid = (msg_out_valid === 1'b1);
      previous_transfer = (msg_out_valid === 1'b1 && msg_out_ready);
      if (previous_transfer) begin
        out_beats_sent++;
        out_transfer_cycle[out_beats_sent & 1023] = ready_cycle;
      end

      // Open a window for each read request taken
      if (msg_in_valid && msg_in_ready === 1'b1 && msg_in_data[127:124] == TYPE_READ) begin
        read_window_t window;
        window.taken = ready_cycle;
        window.buffer = int'(msg_in_data[120]);
        window.last_index = -1;
        window.visible = -1;
        window.end_cycle = -1;
        window.first_ready = -1;
        read_windows.push_back(window);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid is not low while ring_rst_n is asserted");
    end
  end

  task automatic msg_send(input logic [127:0] beat);
    msg_in_queue.push_back(beat);
  endtask

  // Count core resets for the read requests that they drop
  always @(negedge core_rst_n) begin
    core_resets++;
  end

  // Follow one read request and repeat it when a core reset drops it after it was taken, as the host
  // must (Latten-TTE interface, Ports around a reset). A request still waiting in the queue is taken
  // after the reset, so it is not repeated.
  typedef struct {
    logic [127:0] beat;
    longint taken_seen;
    longint resets_seen;
    bit taken;
  } read_request_t;

  task automatic read_request_start(input logic [127:0] beat, output read_request_t request);
    request.beat = beat;
    request.taken_seen = msg_in_taken;
    request.resets_seen = core_resets;
    request.taken = 1'b0;
    msg_send(beat);
  endtask

  task automatic read_request_follow(inout read_request_t request, inout int waited);
    if (msg_in_taken != request.taken_seen) begin
      request.taken_seen = msg_in_taken;
      if (msg_in_last_beat == request.beat) begin
        request.taken = 1'b1;
      end
    end
    if (core_resets != request.resets_seen) begin
      request.resets_seen = core_resets;
      if (request.taken) begin
        wait (core_rst_n === 1'b1);
        read_repeats++;
        if (verbose) begin
          $display("  read request %h dropped by a core reset, repeated", request.beat[127:112]);
        end
        read_request_start(request.beat, request);
        waited = 0;
      end
    end
  endtask

  // Wait until every queued beat has been taken (false on time-out)
  task automatic msg_drain(input int limit, output bit done);
    int waited;
    waited = 0;
    while ((msg_in_queue.size() > 0 || msg_first_queue.size() > 0 || msg_in_valid) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    done = (msg_in_queue.size() == 0 && !msg_in_valid);
  endtask

  function automatic logic [127:0] header_beat(int peer, int exchange, int phase, int magnitude, logic [63:0] t1);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = TYPE_HEADER;
    beat[123:121] = 3'(peer);
    beat[120:117] = 4'(exchange);
    beat[116:101] = 16'(phase);
    beat[100:85] = 16'(magnitude);
    beat[63:0] = t1;
    return beat;
  endfunction

  function automatic logic [127:0] read_beat(int peer, int buffer, int address);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = TYPE_READ;
    beat[123:121] = 3'(peer);
    beat[120] = 1'(buffer);
    beat[119:112] = 8'(address);
    return beat;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Resets and small helpers
  // ---------------------------------------------------------------------------------------------

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  task automatic pulse_core_reset(input real length_ns);
    #0.2;
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input real length_ns);
    #0.2;
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_rx_reset(input int chain, input real length_ns);
    rx_rst_n[chain] = 1'b0;
    #(length_ns);
    rx_rst_n[chain] = 1'b1;
  endtask

  // Load the time of day through the port (one-cycle strobe)
  longint tod_load_cycle = -1;
  logic [63:0] tod_loaded_value = '0;

  task automatic tod_load(input logic [63:0] value);
    @(negedge clk_core);
    tod_in_time = value;
    tod_in_strobe = 1'b1;
    @(negedge clk_core);
    tod_load_cycle = core_cycle;
    tod_loaded_value = value;
    tod_in_strobe = 1'b0;
  endtask


  // ---------------------------------------------------------------------------------------------
  // Top datapath arithmetic (time of day, t4, differencing, servo)
  // ---------------------------------------------------------------------------------------------

  // Time of day history: each load or reset starts a segment at a known core cycle
  typedef struct {
    longint cycle;
    logic [63:0] value;
    int phase;
    bit valid;
    int epoch;
  } tod_segment_t;

  tod_segment_t tod_segments [$];
  int tod_load_delay = 2;

  function automatic logic [63:0] tod_advance(logic [63:0] value, int phase, longint cycles);
    longint whole;
    longint rest;
    logic [63:0] result;
    whole = cycles / 17;
    rest = cycles % 17;
    result = value + 64'(whole) * 64'd1048576;
    /*verilator unroll_disable*/
    for (longint i = 0; i < rest; i++) begin
      result += CORE_STEP + ((((phase + i) % 17) != 16) ? 1 : 0);
    end
    return result;
  endfunction

  function automatic int tod_segment_index(longint cycle);
    /*verilator unroll_disable*/
      for (int i = tod_segments.size() - 1; i >= 0; i--) begin
      if (tod_segments[i].cycle <= cycle) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic logic [63:0] tod_at(longint cycle);
    int i;
    i = tod_segment_index(cycle);
    if (i < 0) begin
      return '0;
    end
    return tod_advance(tod_segments[i].value, tod_segments[i].phase, cycle - tod_segments[i].cycle);
  endfunction

  function automatic int epoch_at(longint cycle);
    int i;
    i = tod_segment_index(cycle);
    return (i < 0) ? 0 : tod_segments[i].epoch;
  endfunction

  function automatic bit time_valid_at(longint cycle);
    int i;
    i = tod_segment_index(cycle);
    return (i < 0) ? 1'b0 : tod_segments[i].valid;
  endfunction

  // Correction added to T_cmd: (count - L) x T_core + (lag - 1 + fraction - mu) x T_sample, one rounding
  function automatic longint arrival_correction(int count, int lag, int fraction, int mu, int latency);
    longint position;
    longint scaled;
    position = (longint'(lag) - 1) * 65536 + 2 * longint'(fraction);
    scaled = longint'(count) * 64'sh0F0F0F0F0 - longint'(latency) * 64'sh0F0F0F0F0 + position * 133333
             - longint'(mu) * 133333 + 32768;
    return scaled >>> 16;
  endfunction

  function automatic longint saturate48(longint value);
    if (value > 64'sh7FFF_FFFF_FFFF) begin
      return 64'sh7FFF_FFFF_FFFF;
    end
    if (value < -64'sh8000_0000_0000) begin
      return -64'sh8000_0000_0000;
    end
    return value;
  endfunction

  // Offset ((t2 - t1) - (t4 - t3)) / 2 from a 64-bit sum, floored and saturated to 48 bits
  function automatic longint time_error(logic [63:0] t1, logic [63:0] t2, logic [63:0] t3, logic [63:0] t4);
    logic [63:0] difference;
    difference = t2 - t1 + t3 - t4;
    return saturate48(longint'($signed(difference)) >>> 1);
  endfunction

  function automatic int phase_error(int peer_phase, int own_phase, bit choice);
    logic [15:0] difference;
    logic [15:0] error;
    difference = 16'(peer_phase - own_phase);
    error = 16'(($signed(difference) >>> 1) + (choice ? 32768 : 0));
    return int'($signed(error));
  endfunction

  int kp_time = 0;
  int ki_time = 0;
  int kp_phase = 0;
  int ki_phase = 0;
  logic [7:0] half_turn = '0;
  logic [7:0] half_turn_set = '0;
  int cross_latency = 0;
  longint time_integrator [PEERS];
  longint phase_integrator [PEERS];

  // PI update of one peer with gains in unsigned Q8.8; mu is centred at half a sample
  function automatic longint saturate_wide(logic signed [95:0] value, int bits);
    logic signed [95:0] high;
    logic signed [95:0] low;
    high = (96'sd1 <<< (bits - 1)) - 1;
    low = -(96'sd1 <<< (bits - 1));
    if (value > high) begin
      return longint'(high);
    end
    if (value < low) begin
      return longint'(low);
    end
    return longint'(value);
  endfunction

  function automatic void servo_update(input int peer, input longint error, input int phase_err, input bit phase_enable,
                                       input int gain_kp_time, input int gain_ki_time, input int gain_kp_phase,
                                       input int gain_ki_phase, output longint correction, output int mu);
    logic signed [95:0] integrator;
    logic signed [95:0] product;
    logic signed [95:0] value;
    integrator = 96'(signed'(time_integrator[peer]));
    product = 96'(signed'(longint'(gain_kp_time + gain_ki_time))) * 96'(signed'(error));
    correction = saturate_wide(integrator + (product >>> 8), 48);
    product = 96'(signed'(longint'(gain_ki_time))) * 96'(signed'(error));
    time_integrator[peer] = saturate_wide(integrator + (product >>> 8), 48);
    mu = -1;
    if (phase_enable) begin
      value = 32768 + 96'(signed'(phase_integrator[peer]))
              + ((96'(signed'(longint'(gain_kp_phase + gain_ki_phase))) * 96'(signed'(longint'(phase_err)))) >>> 8);
      mu = (value < 0) ? 0 : (value > 65535) ? 65535 : int'(value);
      value = 96'(signed'(phase_integrator[peer]))
              + ((96'(signed'(longint'(gain_ki_phase))) * 96'(signed'(longint'(phase_err)))) >>> 8);
      phase_integrator[peer] = saturate_wide(value, 16);
    end
  endfunction

  // Check the bench's top arithmetic against the generated top vectors
  task automatic check_top_vectors();
    int steps;
    int base;
    logic [63:0] word [21];
    longint correction;
    int mu;
    longint error;
    int phase_err;
    int mismatches;
    logic [63:0] t4;
    begin_case("bench top datapath arithmetic against tests/cases/top vectors");
    /*verilator unroll_disable*/
    for (int i = 0; i < 8192; i++) begin
      vector_words[i] = 'x;
    end
    $readmemh("tests/cases/top/datapath_exchanges.hex", vector_words);
    if ($isunknown(vector_words[0])) begin
      fail("tests/cases/top/datapath_exchanges.hex missing");
    end
    else begin
      /*verilator unroll_disable*/
      for (int k = 0; k < PEERS; k++) begin
        time_integrator[k] = 0;
        phase_integrator[k] = 0;
      end
      steps = int'(vector_words[0]);
      mismatches = 0;
      /*verilator unroll_disable*/
      for (int s = 0; s < steps; s++) begin
        base = 1 + 21 * s;
        /*verilator unroll_disable*/
        for (int i = 0; i < 21; i++) begin
          word[i] = vector_words[base + i];
        end
        if (word[0][6]) begin
          t4 = word[8] + 64'(arrival_correction(int'(word[7][53:46]), int'(word[7][58:54]),
                                                 int'($signed(word[7][31:16])), int'(word[9]), int'(word[10])));
          if (t4 !== word[15]) begin
            mismatches++;
            $display("  step %0d: t4 %h, vector %h", s, t4, word[15]);
          end
        end
        if (word[0][2]) begin
          error = time_error(word[3], word[4], word[5], word[15]);
          phase_err = phase_error(int'(word[6]), int'(word[7][15:0]), word[0][4]);
          servo_update(int'(word[1]), error, phase_err, word[0][3], int'(word[11]), int'(word[12]), int'(word[13]),
                       int'(word[14]), correction, mu);
          if (48'(error) !== word[16][47:0] || 16'(phase_err) !== word[17][15:0]
              || 48'(correction) !== word[18][47:0] || (mu >= 0) !== word[19][0]
              || (mu >= 0 && 16'(mu) !== word[20][15:0])) begin
            mismatches++;
            $display("  step %0d: error %h phase %h correction %h mu %0d, vector %h %h %h %h", s, 48'(error),
                     16'(phase_err), 48'(correction), mu, word[16], word[17], word[18], word[20]);
          end
        end
      end
      if (mismatches != 0) begin
        fail($sformatf("%0d of %0d top vector steps differ from the bench's arithmetic", mismatches, steps));
      end
      $display("  %0d top vector steps compared", steps);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 8192; i++) begin
      vector_words[i] = 'x;
    end
    $readmemh("tests/cases/top/datapath_tod.hex", vector_words);
    if ($isunknown(vector_words[0])) begin
      fail("tests/cases/top/datapath_tod.hex missing");
    end
    else begin
      /*verilator unroll_disable*/
      for (int c = 0; c < int'(vector_words[0]); c++) begin
        if (tod_advance(vector_words[1 + 3 * c], 16, longint'(vector_words[2 + 3 * c])) !== vector_words[3 + 3 * c]) begin
          fail($sformatf("time of day case %0d: bench %h, vector %h", c,
                         tod_advance(vector_words[1 + 3 * c], 16, longint'(vector_words[2 + 3 * c])), vector_words[3 + 3 * c]));
        end
      end
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < PEERS; k++) begin
      time_integrator[k] = 0;
      phase_integrator[k] = 0;
    end
    end_case();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Exchange scoreboard
  // ---------------------------------------------------------------------------------------------

  typedef struct {
    bit valid;
    int exchange;
    int epoch;
    logic [63:0] t1;
    logic [63:0] t2;
    logic [63:0] t3;
    int phase;
    longint cycle;
  } message_hold_t;

  typedef struct {
    bit valid;
    int exchange;
    int epoch;
    logic [63:0] t4;
    int phase;
    longint cycle;
  } report_hold_t;

  typedef struct {
    logic [47:0] word;
    bit phase_enabled;
    int mu;
    int peer;
    int exchange;
    logic [63:0] t1;
    logic [63:0] t2;
    logic [63:0] t3;
    logic [63:0] t4;
    longint cycle;
  } update_t;

  typedef struct {
    longint taken_cycle;
    logic [127:0] data;
  } taken_beat_t;

  message_hold_t held_message [PEERS];
  report_hold_t held_report [PEERS];

  // Messages of each peer taken since its last report, each with the record it replaced and whether
  // it used a held report, so that a report can be placed at its summary's cycle, ahead of the
  // messages taken from that cycle on (Latten-TTE interface, Where requests meet)
  typedef struct {
    message_hold_t replaced;
    message_hold_t message;
    bit used_report;
  } message_event_t;

  message_event_t message_events [PEERS][$];
  update_t expected_updates [PEERS][$];
  update_t done_updates [PEERS][$];
  update_t completed_exchanges [$];
  taken_beat_t taken_beats [$];
  int steering [PEERS];
  int steering_before [PEERS];
  int steering_history_value [PEERS][$];
  longint steering_history_cycle [PEERS][$];
  longint steering_cycle [PEERS];
  bit engine_enabled = 1'b1;
  longint unexpected_corrections = 0;
  longint checked_corrections = 0;
  longint last_correction_cycle [PEERS];

  // Record every taken input beat for the scoreboard
  always @(posedge clk_core) begin
    if (msg_in_valid && msg_in_ready === 1'b1 && core_rst_n) begin
      taken_beat_t beat;
      beat.taken_cycle = core_cycle;
      beat.data = msg_in_data;
      taken_beats.push_back(beat);
    end
  end

  task automatic scoreboard_reset();
    /*verilator unroll_disable*/
      for (int k = 0; k < PEERS; k++) begin
      held_message[k].valid = 1'b0;
      held_report[k].valid = 1'b0;
      message_events[k] = {};
      expected_updates[k] = {};
      time_integrator[k] = 0;
      phase_integrator[k] = 0;
      steering[k] = 0;
      steering_before[k] = 0;
      steering_cycle[k] = core_cycle;
      command_candidates[k] = {};
      steering_history_value[k] = '{0};
      windows[k] = {};
      steering_history_cycle[k] = '{core_cycle};
    end
  endtask

  // Start a new time-of-day segment at a reset (epoch 0, time invalid) or a load
  task automatic tod_reset_segment(longint cycle);
    tod_segment_t segment;
    segment.cycle = cycle;
    segment.value = '0;
    segment.phase = 16;
    segment.valid = 1'b0;
    segment.epoch = 0;
    tod_segments.push_back(segment);
  endtask

  task automatic tod_load_segment(longint cycle, logic [63:0] value);
    tod_segment_t segment;
    segment.cycle = cycle;
    segment.value = value;
    segment.phase = 16;
    segment.valid = 1'b1;
    segment.epoch = (tod_segments.size() > 0) ? (tod_segments[$].epoch + 1) % 256 : 1;
    tod_segments.push_back(segment);
  endtask

  function automatic void try_match(int peer);
    update_t update;
    longint correction;
    int mu;
    if (!held_message[peer].valid || !held_report[peer].valid) begin
      return;
    end
    if (held_message[peer].exchange != held_report[peer].exchange) begin
      return;
    end
    if (held_message[peer].epoch != held_report[peer].epoch) begin
      held_message[peer].valid = 1'b0;
      held_report[peer].valid = 1'b0;
      return;
    end
    update.peer = peer;
    update.exchange = held_message[peer].exchange;
    update.t1 = held_message[peer].t1;
    update.t2 = held_message[peer].t2;
    update.t3 = held_message[peer].t3;
    update.t4 = held_report[peer].t4;
    servo_update(peer, time_error(update.t1, update.t2, update.t3, update.t4),
                 phase_error(held_message[peer].phase, held_report[peer].phase, half_turn[peer]), half_turn_set[peer],
                 kp_time, ki_time, kp_phase, ki_phase, correction, mu);
    update.word = 48'(correction);
    update.phase_enabled = half_turn_set[peer];
    update.mu = (mu >= 0) ? mu : steering[peer];
    update.cycle = core_cycle;
    if (verbose) begin
      $display("  expect peer %0d exchange %0d word %h mu %0d at cycle %0d (t4 %h)", peer, update.exchange, update.word,
               update.mu, core_cycle, update.t4);
    end
    expected_updates[peer].push_back(update);
    completed_exchanges.push_back(update);
    held_message[peer].valid = 1'b0;
    held_report[peer].valid = 1'b0;
  endfunction

  // Feed taken message beats and measurements to the held registers, and check corrections
  int header_pending = 0;
  logic [127:0] header_data;
  int measurements_seen = 0;

  initial begin : exchange_engine
    scoreboard_reset();
    forever begin
      @(negedge clk_core);
      while (taken_beats.size() > 0) begin
        taken_beat_t beat;
        beat = taken_beats.pop_front();
        if (header_pending) begin
          int peer;
          message_event_t message_event;
          header_pending = 0;
          peer = int'(header_data[123:121]);
          message_event.replaced = held_message[peer];
          held_message[peer].valid = 1'b1;
          held_message[peer].exchange = int'(header_data[120:117]);
          held_message[peer].phase = int'(header_data[116:101]);
          held_message[peer].t1 = header_data[63:0];
          held_message[peer].t2 = beat.data[127:64];
          held_message[peer].t3 = beat.data[63:0];
          // The epoch of the cycle after the t2/t3 beat is taken: new for a beat taken in the cycle after
          // the strobe, whose segment starts a cycle later (Top datapath, Records and matching)
          held_message[peer].epoch = epoch_at(beat.taken_cycle + 1);
          held_message[peer].cycle = beat.taken_cycle;
          message_event.message = held_message[peer];
          message_event.used_report = 1'b0;
          if (engine_enabled) begin
            message_event.used_report = held_report[peer].valid;
            try_match(peer);
            message_event.used_report &= !held_report[peer].valid;
          end
          message_events[peer].push_back(message_event);
          if (message_events[peer].size() > 16) begin
            void'(message_events[peer].pop_front());
          end
        end
        else if (beat.data[127:124] == TYPE_HEADER) begin
          header_pending = 1;
          header_data = beat.data;
        end
      end
      while (measurements_seen < measurements.size()) begin
        measurement_t measurement;
        int peer;
        int first;
        longint summary_cycle;
        measurement = measurements[measurements_seen];
        measurements_seen++;
        if (!time_valid_at(measurement.cycle - 12)) begin
          continue;
        end
        peer = measurement.peer;

        // The summary was taken no later than MEASUREMENT_DELAY cycles before its measurement, so a
        // message taken from that cycle on arrived after the report: undo it, pair the report with
        // the record as it was, and take those messages again in their order
        summary_cycle = measurement.cycle - MEASUREMENT_DELAY;
        first = message_events[peer].size();
        /*verilator unroll_disable*/
        for (int i = message_events[peer].size() - 1; i >= 0; i--) begin
          if (message_events[peer][i].message.cycle < summary_cycle || message_events[peer][i].used_report) begin
            break;
          end
          first = i;
        end
        if (first < message_events[peer].size()) begin
          held_message[peer] = message_events[peer][first].replaced;
        end
        held_report[peer].valid = 1'b1;
        held_report[peer].exchange = measurement.exchange;
        held_report[peer].phase = measurement.phase;
        held_report[peer].t4 = measurement.t4;
        held_report[peer].epoch = window_epoch(peer, measurement.cycle);
        held_report[peer].cycle = measurement.cycle;
        if (engine_enabled) begin
          try_match(peer);
        end
        /*verilator unroll_disable*/
        for (int i = first; i < message_events[peer].size(); i++) begin
          held_message[peer] = message_events[peer][i].message;
          if (engine_enabled) begin
            try_match(peer);
          end
        end
        message_events[peer] = {};
      end
      while (corrections.size() > 0) begin
        correction_t correction;
        correction = corrections.pop_front();
        check_correction(correction);
      end
    end
  end

  // Epoch of a window's T_cmd, estimated from the measurement cycle (tests keep loads far away)
  function automatic int window_epoch(int peer, longint measurement_cycle);
    return epoch_at(measurement_cycle - 300);
  endfunction

  function automatic void check_correction(correction_t correction);
    update_t expected;
    int peer;
    peer = correction.peer;
    last_correction_cycle[peer] = correction.cycle;
    if (expected_updates[peer].size() == 0) begin
      unexpected_corrections++;
      $display("CHECK FAIL [%s] at %0t ns: correction for peer %0d (word %h) that no exchange explains",
               case_name, $realtime, peer, correction.word);
      case_errors++;
      total_errors++;
      return;
    end
    expected = expected_updates[peer].pop_front();
    checked_corrections++;
    if (correction.word !== expected.word) begin
      $display("CHECK FAIL [%s] at %0t ns: correction for peer %0d exchange %0d is %h, scoreboard %h",
               case_name, $realtime, peer, expected.exchange, correction.word, expected.word);
      case_errors++;
      total_errors++;
    end
    expected.cycle = correction.cycle;
    done_updates[peer].push_back(expected);
    if (expected.phase_enabled) begin
      steering_before[peer] = steering[peer];
      steering[peer] = expected.mu;
      steering_cycle[peer] = correction.cycle;
      steering_history_value[peer].push_back(expected.mu);
      steering_history_cycle[peer].push_back(correction.cycle);
    end
  endfunction

  // Fail for every expected correction that did not arrive
  task automatic check_no_expected_left(input string where);
    /*verilator unroll_disable*/
      for (int k = 0; k < PEERS; k++) begin
      if (expected_updates[k].size() != 0) begin
        fail($sformatf("%s: %0d expected corrections of peer %0d did not arrive (exchange %0d first)", where,
                       expected_updates[k].size(), k, expected_updates[k][0].exchange));
        expected_updates[k] = {};
      end
    end
  endtask

  // Send a peer message of one exchange: header and t2/t3 beat back to back
  task automatic send_message(input int peer, input int exchange, input int phase, input logic [63:0] t1,
                              input logic [63:0] t2, input logic [63:0] t3);
    msg_first_queue.push_back(header_beat(peer, exchange, phase, 16'h1234, t1));
    msg_first_queue.push_back({t2, t3});
  endtask

  // ---------------------------------------------------------------------------------------------
  // Window identification
  // ---------------------------------------------------------------------------------------------

  typedef struct {
    bit found;
    int peer;
    int exchange;
    longint start;
    int mu;
    bit newest_table;
    window_result_t result;
    logic [63:0] words [BUFFER_WORDS];
    measurement_t measurement;
  } window_record_t;

  window_record_t windows [PEERS][$];
  longint dropped_windows = 0;
  longint windows_checked = 0;

  // Read one correlation word over the message port
  // Run read_corr_word in its own process so that the simulator builds its body once
  int read_corr_word_peer;
  int read_corr_word_address;
  logic [63:0] read_corr_word_word;
  bit read_corr_word_ok;
  int read_corr_word_requests = 0;
  bit read_corr_word_lock = 1'b0;
  int read_corr_word_served = 0;

  initial begin
    forever begin
      wait (read_corr_word_requests != read_corr_word_served);
      read_corr_word_job(read_corr_word_peer, read_corr_word_address, read_corr_word_word, read_corr_word_ok);
      read_corr_word_served++;
    end
  end

  task automatic read_corr_word(input int peer, input int address, output logic [63:0] word, output bit ok);
    while (read_corr_word_lock) begin
      @(posedge clk_core);
    end
    read_corr_word_lock = 1'b1;
    read_corr_word_peer = peer;
    read_corr_word_address = address;
    read_corr_word_requests++;
    wait (read_corr_word_served == read_corr_word_requests);
    word = read_corr_word_word;
    ok = read_corr_word_ok;
    read_corr_word_lock = 1'b0;
  endtask

  task automatic read_corr_word_job(input int peer, input int address, output logic [63:0] word, output bit ok);
    int waited;
    bit found;
    read_request_t request;
    read_request_start(read_beat(peer, 0, address), request);
    waited = 0;
    found = 1'b0;
    while (!found && waited < 3000) begin
      @(posedge clk_core);
      waited++;
      read_request_follow(request, waited);
      foreach (corr_reads[i]) begin
        if (corr_reads[i].peer == peer && corr_reads[i].address == address) begin
          word = corr_reads[i].word;
          corr_reads.delete(i);
          found = 1'b1;
          break;
        end
      end
    end
    ok = found;
  endtask

  // Run read_ts_word in its own process so that the simulator builds its body once
  int read_ts_word_peer;
  int read_ts_word_exchange;
  ts_data_t read_ts_word_data;
  bit read_ts_word_ok;
  int read_ts_word_requests = 0;
  bit read_ts_word_lock = 1'b0;
  int read_ts_word_served = 0;

  initial begin
    forever begin
      wait (read_ts_word_requests != read_ts_word_served);
      read_ts_word_job(read_ts_word_peer, read_ts_word_exchange, read_ts_word_data, read_ts_word_ok);
      read_ts_word_served++;
    end
  end

  task automatic read_ts_word(input int peer, input int exchange, output ts_data_t data, output bit ok);
    while (read_ts_word_lock) begin
      @(posedge clk_core);
    end
    read_ts_word_lock = 1'b1;
    read_ts_word_peer = peer;
    read_ts_word_exchange = exchange;
    read_ts_word_requests++;
    wait (read_ts_word_served == read_ts_word_requests);
    data = read_ts_word_data;
    ok = read_ts_word_ok;
    read_ts_word_lock = 1'b0;
  endtask

  task automatic read_ts_word_job(input int peer, input int exchange, output ts_data_t data, output bit ok);
    int waited;
    bit found;
    int address;
    read_request_t request;
    address = ((peer % 4) << 4) | exchange;
    read_request_start(read_beat(peer, 1, address), request);
    waited = 0;
    found = 1'b0;
    while (!found && waited < 3000) begin
      @(posedge clk_core);
      waited++;
      read_request_follow(request, waited);
      foreach (ts_reads[i]) begin
        if (ts_reads[i].peer == peer && ts_reads[i].address == address) begin
          data = ts_reads[i];
          ts_reads.delete(i);
          found = 1'b1;
          break;
        end
      end
    end
    ok = found;
  endtask

  // Lag 0 sums of a candidate window, a quick filter before the full model
  function automatic void quick_lag0(input int chain, input longint start, input int mu, input bit newest,
                                     output longint sum_i, output longint sum_q);
    longint x_i [4];
    longint x_q [4];
    longint out_i;
    longint out_q;
    longint c;
    longint d;
    sum_i = 0;
    sum_q = 0;
    x_i = '{0, 0, 0, 0};
    x_q = '{0, 0, 0, 0};
    /*verilator unroll_disable*/
    for (int n = 0; n < REF_LENGTH; n++) begin
      x_i[3] = x_i[2];
      x_i[2] = x_i[1];
      x_i[1] = x_i[0];
      x_i[0] = sample_i(rx_log[chain][(start + n) & LOG_MASK]);
      x_q[3] = x_q[2];
      x_q[2] = x_q[1];
      x_q[1] = x_q[0];
      x_q[0] = sample_q(rx_log[chain][(start + n) & LOG_MASK]);
      out_i = interp_channel(x_i[0], x_i[1], x_i[2], x_i[3], mu);
      out_q = interp_channel(x_q[0], x_q[1], x_q[2], x_q[3], mu);
      c = signed_nibble(newest ? reference_table[chain][n][7:4] : reference_previous[chain][n][7:4]);
      d = signed_nibble(newest ? reference_table[chain][n][3:0] : reference_previous[chain][n][3:0]);
      sum_i += out_i * c + out_q * d;
      sum_q += out_q * c - out_i * d;
    end
  endfunction

  // Find the window start and steering that reproduce the correlation words
  function automatic void search_window(input int chain, input logic [63:0] words [BUFFER_WORDS], input int mu_candidates [$],
                                        input longint first, input longint last, inout window_record_t record);
    search_table(chain, words, mu_candidates, first, last, 1'b1, record);
    if (!record.found) begin
      search_table(chain, words, mu_candidates, first, last, 1'b0, record);
    end
  endfunction

  function automatic void search_table(input int chain, input logic [63:0] words [BUFFER_WORDS], input int mu_candidates [$],
                                       input longint first, input longint last, input bit newest,
                                       inout window_record_t record);
    longint sum_i;
    longint sum_q;
    logic [31:0] samples [WINDOW_LENGTH];
    window_result_t result;
    bit same;
    record.found = 1'b0;
    foreach (mu_candidates[m]) begin
      /*verilator unroll_disable*/
      for (longint start = last; start >= first && !record.found; start--) begin
        quick_lag0(chain, start, mu_candidates[m], newest, sum_i, sum_q);
        if ({32'(sum_i), 32'(sum_q)} == words[0]) begin
          chain_window(chain, start, samples);
          run_window(samples, newest ? reference_table[chain] : reference_previous[chain], mu_candidates[m], result);
          same = 1'b1;
          /*verilator unroll_disable*/
          for (int lag = 0; lag < LAGS; lag++) begin
            if (lag_word(result, lag) !== words[lag]) begin
              same = 1'b0;
            end
          end
          if (same) begin
            record.found = 1'b1;
            record.start = start;
            record.mu = mu_candidates[m];
            record.result = result;
            record.newest_table = newest;
          end
        end
      end
      if (record.found) begin
        break;
      end
    end
  endfunction

  // Report the candidate window that matches the most words, under both tables and shifted by one lag
  task automatic diagnose_window(input int chain, input logic [63:0] words [BUFFER_WORDS], input longint first,
                                 input longint last);
    logic [31:0] samples [WINDOW_LENGTH];
    window_result_t result;
    int best;
    int best_shifted;
    longint best_start;
    int same;
    int shifted;
    best = -1;
    best_shifted = -1;
    best_start = -1;
    for (longint start = first; start <= last; start++) begin
      chain_window(chain, start, samples);
      run_window(samples, reference_table[chain], 0, result);
      same = 0;
      shifted = 0;
      for (int lag = 0; lag < LAGS; lag++) begin
        same += (lag_word(result, lag) === words[lag]);
        shifted += (lag > 0 && lag_word(result, lag) === words[lag - 1]);
      end
      if (same > best) begin
        best = same;
        best_start = start;
        for (int lag = 0; lag < LAGS; lag++) begin
          if (lag_word(result, lag) !== words[lag]) begin
            $display("  diagnosis: start %0d, lag %0d reads %h, model %h", start, lag, words[lag], lag_word(result, lag));
          end
        end
      end
      if (shifted > best_shifted) begin
        best_shifted = shifted;
      end
    end
    $display("  diagnosis: best window start %0d matches %0d of %0d words; shifted by one lag at most %0d", best_start,
             best, LAGS, best_shifted);
  endtask

  // Identify the window behind a measurement and check its beat against the model
  task automatic identify_window(input measurement_t measurement, output window_record_t record);
    bit ok;
    int mu_candidates [$];
    longint first;
    longint last;
    real measurement_ps;
    record.peer = measurement.peer;
    record.exchange = measurement.exchange;
    record.measurement = measurement;
    record.found = 1'b0;
    /*verilator unroll_disable*/
    for (int lag = 0; lag < BUFFER_WORDS; lag++) begin
      read_corr_word(measurement.peer, (measurement.exchange << 4) | lag, record.words[lag], ok);
      if (!ok) begin
        fail($sformatf("no read data for correlation word %0d of peer %0d event %0d", lag, measurement.peer,
                       measurement.exchange));
        return;
      end
    end
    measurement_ps = measurement_time_ps(measurement);
    first = sample_at_or_after(measurement.peer, measurement_ps - 3000.0 * core_period_ns * 1000.0);
    last = sample_at_or_after(measurement.peer, measurement_ps - 170.0 * core_period_ns * 1000.0);
    if (first < 0) begin
      first = 0;
    end
    if (last < 0) begin
      last = rx_count[measurement.peer] - WINDOW_LENGTH;
    end
    // Steering values in force while the window could have been commanded, newest first
    mu_candidates = {};
    for (int i = steering_history_value[measurement.peer].size() - 1; i >= 0; i--) begin
      mu_candidates.push_back(steering_history_value[measurement.peer][i]);
      if (steering_history_cycle[measurement.peer][i] < measurement.cycle - 700) begin
        break;
      end
    end
    if (verbose) begin
      mu_candidates.push_back(0);
      mu_candidates.push_back(32768);
    end
    search_window(measurement.peer, record.words, mu_candidates, first, last, record);
    windows_checked++;
    if (verbose) begin
      $display("  identify peer %0d event %0d at cycle %0d: found %0d start %0d mu %h lag %0d fraction %0d t4 %h", measurement.peer,
               measurement.exchange, measurement.cycle, record.found, record.start, record.mu, record.result.peak_lag,
               record.result.fraction, measurement.t4);
    end
    if (!record.found) begin
      dropped_windows++;
      $display("  correlation words read: %h %h %h %h ...", record.words[0], record.words[1], record.words[2],
               record.words[3]);
      if (verbose) begin
        diagnose_window(measurement.peer, record.words, first, last);
      end
      fail($sformatf("peer %0d event %0d: no run of consecutive samples with srv_mu %h or %h reproduces the correlation words (lost or repeated sample, wrong steering or wrong buffer word)",
                     measurement.peer, measurement.exchange, steering[measurement.peer],
                     steering_before[measurement.peer]));
      return;
    end
    // A steering value written well before the command must be the one used
    for (int i = steering_history_value[measurement.peer].size() - 1; i >= 0; i--) begin
      if (steering_history_cycle[measurement.peer][i] < measurement.cycle - 420) begin
        if (record.mu != steering_history_value[measurement.peer][i]) begin
          fail($sformatf("peer %0d event %0d ran with srv_mu %h; %h was written %0d cycles before its measurement",
                         measurement.peer, measurement.exchange, record.mu, steering_history_value[measurement.peer][i],
                         measurement.cycle - steering_history_cycle[measurement.peer][i]));
        end
        break;
      end
    end
    // Words beyond the lag count are written zero
    /*verilator unroll_disable*/
    for (int lag = LAGS; lag < BUFFER_WORDS; lag++) begin
      if (record.words[lag] !== '0) begin
        fail($sformatf("peer %0d event %0d: buffer word %0d beyond the %0d lags is %h, not zero", measurement.peer,
                       measurement.exchange, lag, LAGS, record.words[lag]));
      end
    end
    if (measurement.phase != record.result.phase) begin
      fail($sformatf("peer %0d event %0d: measurement phase %h, model %h", measurement.peer, measurement.exchange,
                     measurement.phase, record.result.phase));
    end
    if (measurement.magnitude != record.result.magnitude) begin
      fail($sformatf("peer %0d event %0d: measurement magnitude %h, model %h", measurement.peer,
                     measurement.exchange, measurement.magnitude, record.result.magnitude));
    end
    check_t4(record);
    check_crossing(record);
    windows[measurement.peer].push_back(record);
  endtask

  // Every t4 must use the cross_latency applied (Top datapath, Arrival time t4). t4 less the peak position
  // is T_cmd + (count - L) x T_core, the first tagged read less L core cycles, and that read follows the
  // first window sample's capture edge by 4.2 to 5.2 core cycles. A t4 formed with another L is off by
  // the difference in whole core cycles.
  real crossing_low = 1.0e9;
  real last_crossing = 0.0;
  real crossing_high = -1.0e9;

  function automatic void check_crossing(input window_record_t record);
    real capture_ps;
    longint capture_cycle;
    real position;
    real crossing;
    int used;
    capture_ps = rx_capture_ps[record.peer][record.start & LOG_MASK];
    capture_cycle = cycle_at_ps(capture_ps);
    if (!time_valid_at(capture_cycle - 300) || epoch_at(capture_cycle - 300) != epoch_at(capture_cycle)) begin
      return;
    end
    position = (record.result.peak_lag - 1 + record.result.fraction / 32768.0 - record.mu / 65536.0) * SAMPLE_UNITS;
    crossing = (real'(record.measurement.t4) - position - tod_real_at_ps(capture_ps)) / CORE_UNITS + cross_latency;
    last_crossing = crossing;
    if (verbose) begin
      $display("  peer %0d event %0d: first read %.3f core cycles after the capture edge with cross_latency %0d",
               record.peer, record.exchange, crossing, cross_latency);
    end
    if (crossing < CROSSING_MIN - CROSSING_MARGIN || crossing > CROSSING_MAX + CROSSING_MARGIN) begin
      used = cross_latency - $rtoi($floor(crossing - (CROSSING_MIN + CROSSING_MAX) / 2.0 + 0.5));
      $display("CHECK FAIL [%s] at %0t ns: peer %0d event %0d: t4 formed with cross_latency %0d, %0d applied (first read %.2f core cycles after the capture edge by the applied value, %.1f to %.1f expected)",
               case_name, $realtime, record.peer, record.exchange, used, cross_latency, crossing, CROSSING_MIN, CROSSING_MAX);
      case_errors++;
      total_errors++;
      return;
    end
    if (crossing < crossing_low) begin
      crossing_low = crossing;
    end
    if (crossing > crossing_high) begin
      crossing_high = crossing;
    end
  endfunction

  function automatic real measurement_time_ps(measurement_t measurement);
    return core_edge_ns * 1000.0 - (core_cycle - measurement.cycle) * core_period_ns * 1000.0;
  endfunction

  // Core cycle whose rising edge is the last at or before a time (ps)
  function automatic longint cycle_at_ps(real time_ps);
    return core_cycle - longint'($ceil((core_edge_ns * 1000.0 - time_ps) / (core_period_ns * 1000.0)));
  endfunction

  // Time of day of an instant between core edges, as a real number of units
  function automatic real tod_real_at_ps(real time_ps);
    longint cycle;
    real edge_ps;
    cycle = cycle_at_ps(time_ps);
    edge_ps = core_edge_ns * 1000.0 - (core_cycle - cycle) * core_period_ns * 1000.0;
    return real'(tod_at(cycle)) + (time_ps - edge_ps) / (core_period_ns * 1000.0) * CORE_UNITS;
  endfunction

  // t4 must be T_cmd + the model's correction for one command cycle c0 and count, with the first
  // tagged read c1 = c0 + count a few cycles after the first window sample's capture edge, and c0 on
  // the peer's slot grid (the candidates of consecutive windows must differ by whole slot periods).
  longint command_candidates [PEERS][$];
  int crossing_min = 1000;
  int crossing_max = -1000;
  bit t4_check_enabled = 1'b1;

  function automatic void forget_slot_grid();
    /*verilator unroll_disable*/
      for (int k = 0; k < PEERS; k++) begin
      command_candidates[k] = {};
    end
  endfunction

  function automatic void check_t4(input window_record_t record);
    real first_ps;
    longint capture_cycle;
    longint c0;
    longint candidates [$];
    longint kept [$];
    int delays [$];
    logic [63:0] t4;
    first_ps = rx_capture_ps[record.peer][record.start & LOG_MASK];
    capture_cycle = cycle_at_ps(first_ps);
    if (!t4_check_enabled || !time_valid_at(capture_cycle - 300) || epoch_at(capture_cycle - 300) != epoch_at(capture_cycle)) begin
      command_candidates[record.peer] = {};
      return;
    end
    /*verilator unroll_disable*/
    for (longint c1 = capture_cycle + 1; c1 <= capture_cycle + 12; c1++) begin
      /*verilator unroll_disable*/
      for (int count = 0; count < 256; count++) begin
        c0 = c1 - count;
        t4 = tod_at(c0) + 64'(arrival_correction(count, record.result.peak_lag, record.result.fraction, record.mu,
                                                  cross_latency));
        if (t4 == record.measurement.t4) begin
          if (verbose) begin
            $display("  t4 of peer %0d event %0d fits command cycle %0d, count %0d, first read %0d cycles after capture",
                     record.peer, record.exchange, c0, count, c1 - capture_cycle);
          end
          candidates.push_back(c0);
          delays.push_back(int'(c1 - capture_cycle));
        end
      end
    end
    if (candidates.size() == 0) begin
      $display("CHECK FAIL [%s] at %0t ns: peer %0d event %0d: t4 %h is not T_cmd + the correction for any command cycle and count with the first read 1 to 12 cycles after the first sample's capture",
               case_name, $realtime, record.peer, record.exchange, record.measurement.t4);
      case_errors++;
      total_errors++;
      command_candidates[record.peer] = {};
      return;
    end
    kept = {};
    foreach (candidates[i]) begin
      if (command_candidates[record.peer].size() == 0) begin
        kept.push_back(candidates[i]);
      end
      else begin
        foreach (command_candidates[record.peer][j]) begin
          if ((candidates[i] - command_candidates[record.peer][j]) % slot_period == 0) begin
            kept.push_back(candidates[i]);
            break;
          end
        end
      end
    end
    if (kept.size() == 0) begin
      $display("CHECK FAIL [%s] at %0t ns: peer %0d event %0d: no command cycle fits both t4 and the slot grid of the peer's earlier windows",
               case_name, $realtime, record.peer, record.exchange);
      case_errors++;
      total_errors++;
      kept = candidates;
    end
    command_candidates[record.peer] = kept;
    foreach (delays[i]) begin
      if (delays[i] < crossing_min) begin
        crossing_min = delays[i];
      end
      if (delays[i] > crossing_max) begin
        crossing_max = delays[i];
      end
    end
  endfunction

  // Identify every new measurement in the background
  bit identify_enabled = 1'b1;
  int identified_seen = 0;
  int identify_busy = 0;

  initial begin : identifier
    forever begin
      @(negedge clk_core);
      while (identify_enabled && identified_seen < measurements.size()) begin
        automatic measurement_t measurement = measurements[identified_seen];
        identified_seen++;
        identify_busy++;
        fork
          begin
            window_record_t record;
            identify_window(measurement, record);
            identify_busy--;
          end
        join_none
      end
    end
  end

  task automatic wait_identified(input int limit);
    int waited;
    waited = 0;
    while ((identify_busy > 0 || (identify_enabled && identified_seen < measurements.size())) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (identify_busy > 0) begin
      fail("window identification did not finish");
    end
  endtask


  // ---------------------------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------------------------

  int slot_period = 4096;
  int slot_offset [PEERS];
  logic [7:0] peer_enable = '0;
  logic [7:0] peer_ctrl = '0;
  logic [7:0] reference_previous [PEERS][REF_LENGTH];
  int reference_seed = 1;

  // Draw a new random reference table for a peer (the old one is kept for the apply checks)
  task automatic new_reference(input int peer);
    int value_i;
    int value_q;
    /*verilator unroll_disable*/
    for (int n = 0; n < REF_LENGTH; n++) begin
      reference_previous[peer][n] = reference_table[peer][n];
      value_i = $urandom_range(0, 15);
      value_q = $urandom_range(0, 15);
      reference_table[peer][n] = {4'(value_i), 4'(value_q)};
    end
  endtask

  function automatic void reference_frames(input int peer, inout logic [31:0] frames [$]);
    /*verilator unroll_disable*/
      for (int a = 0; a < REF_LENGTH / 2; a++) begin
      frames.push_back(ring_frame(peer + 1, OP_WRITE, a, {reference_table[peer][2 * a + 1], reference_table[peer][2 * a]}));
    end
  endfunction

  // Write reference tables and ctrl of the peers in a mask, then apply and confirm each apply
  // Run configure_peers in its own process so that the simulator builds its body once
  logic [7:0] configure_peers_mask;
  bit configure_peers_tables;
  int configure_peers_requests = 0;
  bit configure_peers_lock = 1'b0;
  int configure_peers_served = 0;

  initial begin
    forever begin
      wait (configure_peers_requests != configure_peers_served);
      configure_peers_job(configure_peers_mask, configure_peers_tables);
      configure_peers_served++;
    end
  end

  task automatic configure_peers(input logic [7:0] mask, input bit tables);
    while (configure_peers_lock) begin
      @(posedge clk_core);
    end
    configure_peers_lock = 1'b1;
    configure_peers_mask = mask;
    configure_peers_tables = tables;
    configure_peers_requests++;
    wait (configure_peers_served == configure_peers_requests);
    configure_peers_lock = 1'b0;
  endtask

  task automatic configure_peers_job(input logic [7:0] mask, input bit tables);
    logic [31:0] frames [$];
    logic [31:0] returned [$];
    frames = {};
    /*verilator unroll_disable*/
    for (int k = 0; k < PEERS; k++) begin
      if (mask[k]) begin
        if (tables) begin
          reference_frames(k, frames);
        end
        frames.push_back(ring_frame(k + 1, OP_WRITE, PEER_CTRL, peer_ctrl[k]));
      end
    end
    ring_run(frames, returned);
    frames = {};
    /*verilator unroll_disable*/
    for (int k = 0; k < PEERS; k++) begin
      if (mask[k]) begin
        frames.push_back(ring_frame(k + 1, OP_APPLY, 0, 0));
      end
    end
    ring_run(frames, returned);
    repeat (64) @(posedge ring_clk);
    /*verilator unroll_disable*/
    for (int k = 0; k < PEERS; k++) begin
      if (mask[k]) begin
        ring_wait_applied(k + 1);
      end
    end
  endtask

  // Write every top register from the bench's values, apply and confirm
  // Run configure_top in its own process so that the simulator builds its body once

  int configure_top_requests = 0;
  bit configure_top_lock = 1'b0;
  int configure_top_served = 0;

  initial begin
    forever begin
      wait (configure_top_requests != configure_top_served);
      configure_top_job();
      configure_top_served++;
    end
  end

  task automatic configure_top();
    while (configure_top_lock) begin
      @(posedge clk_core);
    end
    configure_top_lock = 1'b1;
    configure_top_requests++;
    wait (configure_top_served == configure_top_requests);
    configure_top_lock = 1'b0;
  endtask

  task automatic configure_top_job();
    logic [31:0] frames [$];
    logic [31:0] returned [$];
    frames = {};
    frames.push_back(ring_frame(0, OP_WRITE, TOP_SLOT_PERIOD, slot_period));
    /*verilator unroll_disable*/
    for (int k = 0; k < PEERS; k++) begin
      frames.push_back(ring_frame(0, OP_WRITE, TOP_SLOT_OFFSET + k, slot_offset[k]));
    end
    frames.push_back(ring_frame(0, OP_WRITE, TOP_PEER_ENABLE, peer_enable));
    frames.push_back(ring_frame(0, OP_WRITE, TOP_CROSS_LATENCY, cross_latency));
    frames.push_back(ring_frame(0, OP_WRITE, TOP_KP_TIME, kp_time));
    frames.push_back(ring_frame(0, OP_WRITE, TOP_KI_TIME, ki_time));
    frames.push_back(ring_frame(0, OP_WRITE, TOP_KP_PHASE, kp_phase));
    frames.push_back(ring_frame(0, OP_WRITE, TOP_KI_PHASE, ki_phase));
    frames.push_back(ring_frame(0, OP_WRITE, TOP_HALF_TURN, half_turn));
    frames.push_back(ring_frame(0, OP_WRITE, TOP_HALF_TURN_SET, half_turn_set));
    frames.push_back(ring_frame(0, OP_APPLY, 0, 0));
    ring_run(frames, returned);
    repeat (64) @(posedge ring_clk);
    ring_wait_applied(0);
    forget_slot_grid();
  endtask

  // Reset every domain together and start the scoreboard afresh
  task automatic bring_up();
    #0.2;
    core_rst_n = 1'b0;
    #0.2;
    ring_rst_n = 1'b0;
    rx_rst_n = '0;
    tod_reset_segment(core_cycle);
    #(60.0 + $urandom_range(0, 1000) / 100.0);
    rx_rst_n = '1;
    #($urandom_range(0, 300) / 100.0);
    ring_rst_n = 1'b1;
    #($urandom_range(0, 300) / 100.0);
    core_rst_n = 1'b1;
    scoreboard_reset();
    repeat (12) @(posedge ring_clk);
  endtask

  // Load the time of day and record the segment that it starts
  task automatic load_time(input logic [63:0] value);
    longint strobe_cycle;
    @(negedge clk_core);
    tod_in_time = value;
    tod_in_strobe = 1'b1;
    strobe_cycle = core_cycle + 1;
    @(negedge clk_core);
    tod_in_strobe = 1'b0;
    tod_load_segment(strobe_cycle + tod_load_delay - 1, value);
  endtask

  // Standard start: all domains reset, time loaded, the peers in a mask configured and enabled
  task automatic standard_start(input logic [7:0] mask, input int period, input int first_offset, input int offset_step);
    int rank;
    bring_up();
    rank = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < PEERS; k++) begin
      new_reference(k);
      slot_offset[k] = first_offset + rank * offset_step;
      if (mask[k]) begin
        rank++;
      end
    end
    peer_ctrl = mask;
    peer_enable = mask;
    slot_period = period;
    load_time(64'h0000_1000_0000_0000);
    configure_peers(mask, 1'b1);
    configure_top();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Exchange helpers
  // ---------------------------------------------------------------------------------------------

  int next_exchange [PEERS];
  longint peer_offset_units [PEERS];
  longint path_delay_units = 64'd100 * 65536;

  // First-sample time (ps) and exchange number of a peer's first window after a time, counted in
  // slot periods from its last identified window
  function automatic void predict_window(input int peer, input real after_ps, output real window_ps, output int exchange);
    real step_ps;
    window_ps = -1.0;
    exchange = -1;
    if (windows[peer].size() == 0) begin
      return;
    end
    window_ps = rx_capture_ps[peer][windows[peer][$].start & LOG_MASK];
    exchange = windows[peer][$].exchange;
    step_ps = slot_period * core_period_ns * 1000.0;
    while (window_ps <= after_ps) begin
      window_ps += step_ps;
      exchange = (exchange + 1) % 16;
    end
  endfunction

  function automatic real predict_window_ps(int peer, real after_ps);
    real window_ps;
    int exchange;
    predict_window(peer, after_ps, window_ps, exchange);
    return window_ps;
  endfunction

  // Place a symbol so that a window at least 350 cycles ahead sees its peak near a chosen lag
  task automatic place_in_window(input int peer, input real lag_position, input real gain, input real phase_turns,
                                 output real symbol_ps, output int exchange);
    real window_ps;
    wait_identified(4000);
    predict_window(peer, now_ps() + 350.0 * core_period_ns * 1000.0, window_ps, exchange);
    symbol_ps = -1.0;
    if (window_ps > 0.0) begin
      symbol_ps = window_ps + (lag_position * LAGS / 16.0 - 1.0) * RX_PERIOD_PS;
      place_symbol(peer, symbol_ps, gain, phase_turns);
    end
  endtask

  task automatic place_in_next_window(input int peer, input real lag_position, input real gain, input real phase_turns,
                                      output real symbol_ps);
    int exchange;
    place_in_window(peer, lag_position, gain, phase_turns, symbol_ps, exchange);
  endtask

  // Timestamps of an exchange around an expected t4, with the peer's offset and a fixed path delay
  task automatic exchange_times(input int peer, input logic [63:0] t4, output logic [63:0] t1, output logic [63:0] t2,
                                output logic [63:0] t3);
    t3 = t4 - path_delay_units + peer_offset_units[peer];
    t2 = t3 - 64'd50000 * 65536 / 1000;
    t1 = t2 - peer_offset_units[peer] - path_delay_units;
  endtask

  // Wait until a peer has produced a number of measurements in total
  task automatic wait_measurements(input int peer, input int total, input int limit, output bit ok);
    int waited;
    int count;
    waited = 0;
    ok = 1'b0;
    while (waited < limit) begin
      count = 0;
      foreach (measurements[i]) begin
        if (measurements[i].peer == peer) begin
          count++;
        end
      end
      if (count >= total) begin
        ok = 1'b1;
        break;
      end
      repeat (8) @(posedge clk_core);
      waited += 8;
    end
  endtask

  function automatic int measurement_count(int peer);
    int count;
    count = 0;
    foreach (measurements[i]) begin
      if (measurements[i].peer == peer) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int last_measurement(int peer);
    /*verilator unroll_disable*/
      for (int i = measurements.size() - 1; i >= 0; i--) begin
      if (measurements[i].peer == peer) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Wait for the scoreboard to drain: no expected correction left and no identification running
  task automatic settle(input int limit);
    int waited;
    bit pending;
    waited = 0;
    while ((msg_first_queue.size() > 0 || msg_in_valid) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (4) @(posedge clk_core);
    do begin
      @(posedge clk_core);
      waited++;
      pending = (identify_busy > 0);
      /*verilator unroll_disable*/
      for (int k = 0; k < PEERS; k++) begin
        if (expected_updates[k].size() > 0) begin
          pending = 1'b1;
        end
      end
    end while (pending && waited < limit);
    wait_identified(2000);
    check_no_expected_left("settle");
  endtask


  // ---------------------------------------------------------------------------------------------
  // Figures
  // ---------------------------------------------------------------------------------------------

  longint figure_peer_update = -1;
  longint figure_report_to_correction = -1;
  longint figure_report_to_correction_low = -1;
  longint figure_message_to_correction = -1;

  // Find the correction of a peer's exchange among the checked updates
  function automatic longint correction_cycle_of(int peer, int exchange, longint after_cycle);
    foreach (done_updates[peer][i]) begin
      if (done_updates[peer][i].exchange == exchange && done_updates[peer][i].cycle > after_cycle) begin
        return done_updates[peer][i].cycle;
      end
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // test=workload
  // ---------------------------------------------------------------------------------------------

  // Run one round: symbols in every enabled peer's next window; messages before (held) or right after
  // each measurement
  task automatic workload_round(input logic [7:0] mask, input bit message_first, input string label);
    int earlier [PEERS];
    int exchange [PEERS];
    real symbol_ps;
    logic [63:0] t1;
    logic [63:0] t2;
    logic [63:0] t3;
    logic [7:0] waiting;
    int index;
    int waited;
    wait_identified(4000);
    for (int k = 0; k < PEERS; k++) begin
      earlier[k] = measurement_count(k);
      exchange[k] = -1;
      if (mask[k]) begin
        place_in_window(k, 7.0 + $urandom_range(0, 100) / 100.0, 1500.0, $urandom_range(0, 999) / 1000.0, symbol_ps,
                        exchange[k]);
        if (message_first && exchange[k] >= 0) begin
          exchange_times(k, 64'(longint'(tod_real_at_ps(symbol_ps))), t1, t2, t3);
          send_message(k, exchange[k], $urandom_range(0, 65535), t1, t2, t3);
        end
      end
    end
    waiting = mask;
    waited = 0;
    while (waiting != 0 && waited < 4 * slot_period + 2000) begin
      @(posedge clk_core);
      waited++;
      for (int k = 0; k < PEERS; k++) begin
        if (waiting[k] && measurement_count(k) > earlier[k]) begin
          index = last_measurement(k);
          earlier[k] = measurement_count(k);
          if (exchange[k] < 0 || measurements[index].exchange == exchange[k]) begin
            waiting[k] = 1'b0;
            if (!message_first) begin
              exchange_times(k, measurements[index].t4, t1, t2, t3);
              send_message(k, measurements[index].exchange, $urandom_range(0, 65535), t1, t2, t3);
            end
          end
        end
      end
    end
    if (waiting != 0) begin
      fail($sformatf("%s: no measurement from peers %b", label, waiting));
    end
    settle(4000);
  endtask

  task automatic test_workload();
    int index;
    longint correction;
    longint burst [$];
    logic [63:0] t1;
    logic [63:0] t2;
    logic [63:0] t3;
    int rounds;
    check_model_vectors();
    check_top_vectors();

    begin_case("workload: all eight peers configured over the ring and enabled");
    kp_time = 16'h0080;
    ki_time = 16'h0010;
    kp_phase = 16'h0040;
    ki_phase = 16'h0008;
    half_turn = 8'h00;
    half_turn_set = 8'hFF;
    cross_latency = nominal_cross_latency;
    /*verilator unroll_disable*/
    for (int k = 0; k < PEERS; k++) begin
      peer_offset_units[k] = (k + 1) * 64'd3000 - 64'd12000;
    end
    standard_start(8'hFF, 1024, 300, 40);
    end_case();

    begin_case("workload: first windows of every chain, report before message");
    workload_round(8'hFF, 1'b0, "first round");
    end_case();

    // Messages held first: each report's update meets no contention
    rounds = 3;
    /*verilator unroll_disable*/
    for (int r = 0; r < rounds; r++) begin
      begin_case($sformatf("workload: round %0d, symbol in every window, message before report", r + 1));
      workload_round(8'hFF, 1'b1, "message-first round");
      /*verilator unroll_disable*/
      for (int k = 0; k < PEERS; k++) begin
        index = last_measurement(k);
        if (index >= 0) begin
          correction = correction_cycle_of(k, measurements[index].exchange, measurements[index].cycle - 100);
          if (correction < 0) begin
            fail($sformatf("no correction for peer %0d exchange %0d", k, measurements[index].exchange));
          end
          else begin
            // The measurement beat of a summary leaves exactly MEASUREMENT_DELAY cycles after the summary
            // is accepted while msg_out is idle (Latten-TTE interface, Outbound message timing)
            if (correction - measurements[index].cycle + MEASUREMENT_DELAY > figure_report_to_correction_low) begin
              figure_report_to_correction_low = correction - measurements[index].cycle + MEASUREMENT_DELAY;
            end
            report_latency_bound(k, index, correction);
          end
        end
      end
      end_case();
    end

    // Reports held first, then all eight messages back to back: eight updates wait together
    begin_case("workload: eight exchanges completed together, peer update interval");
    begin
      int earlier [PEERS];
      int exchange [PEERS];
      real symbol_ps;
      logic [7:0] waiting;
      int waited;
      longint start_cycle;
      wait_identified(4000);
      for (int k = 0; k < PEERS; k++) begin
        earlier[k] = measurement_count(k);
        place_in_window(k, 6.5, 1500.0, 0.3, symbol_ps, exchange[k]);
      end
      waiting = 8'hFF;
      waited = 0;
      while (waiting != 0 && waited < 4 * slot_period) begin
        @(posedge clk_core);
        waited++;
        for (int k = 0; k < PEERS; k++) begin
          if (measurement_count(k) > earlier[k] && measurements[last_measurement(k)].exchange == exchange[k]) begin
            waiting[k] = 1'b0;
          end
        end
      end
      if (waiting != 0) begin
        fail($sformatf("no measurement from peers %b", waiting));
      end
      repeat (20) @(posedge clk_core);
      start_cycle = core_cycle;
      for (int k = PEERS - 1; k >= 0; k--) begin
        index = last_measurement(k);
        exchange_times(k, measurements[index].t4, t1, t2, t3);
        send_message(k, measurements[index].exchange, $urandom_range(0, 65535), t1, t2, t3);
      end
      settle(3000);
      burst = {};
      for (int k = 0; k < PEERS; k++) begin
        foreach (done_updates[k][i]) begin
          if (done_updates[k][i].cycle > start_cycle) begin
            burst.push_back(done_updates[k][i].cycle);
          end
        end
      end
      burst.sort();
      if (burst.size() != PEERS) begin
        fail($sformatf("%0d corrections in the burst, expected 8", burst.size()));
      end
      figure_peer_update = 0;
      for (int i = 1; i < burst.size(); i++) begin
        if (burst[i] - burst[i - 1] > figure_peer_update) begin
          figure_peer_update = burst[i] - burst[i - 1];
        end
      end
      $display("  burst of %0d corrections over %0d cycles", burst.size(),
               (burst.size() > 0) ? burst[$] - burst[0] : 0);
      if (figure_peer_update > 8) begin
        fail($sformatf("peer updates %0d cycles apart while others waited, the specification allows 8", figure_peer_update));
      end
    end
    end_case();

    begin_case("workload: every window reproduced from consecutive samples (no sample dropped with gating active)");
    $display("  %0d windows identified, %0d without a matching run of samples", windows_checked, dropped_windows);
    $display("  first tagged read %0d to %0d core cycles after the first sample's capture edge", crossing_min, crossing_max);
    if (windows_checked < 4 * PEERS) begin
      fail($sformatf("only %0d windows were checked", windows_checked));
    end
    end_case();

    $display("FIGURE peer_update_cycles %0d", figure_peer_update);
    $display("FIGURE report_to_correction_cycles %0d", figure_report_to_correction_low);
    $display("FIGURE dropped_samples_top %0d", dropped_windows);
    $display("  report to correction: %0d cycles from the measurement beat, at most %0d from window timing",
             figure_report_to_correction_low, figure_report_to_correction);
    begin_case("workload: report to correction within 20 core cycles");
    if (figure_report_to_correction_low < 0 || figure_report_to_correction_low > 20) begin
      fail($sformatf("report to correction figure %0d, the specification allows 20", figure_report_to_correction_low));
    end
    if (figure_report_to_correction_low > figure_report_to_correction) begin
      fail($sformatf("report to correction %0d from the measurement beat exceeds the window-timing bound %0d",
                     figure_report_to_correction_low, figure_report_to_correction));
    end
    end_case();
  endtask


  // ---------------------------------------------------------------------------------------------
  // Single exchanges
  // ---------------------------------------------------------------------------------------------

  localparam int ORDER_REPORT_FIRST = 0;
  localparam int ORDER_MESSAGE_FIRST = 1;
  localparam int ORDER_NO_MESSAGE = 2;

  // One exchange on one peer: a symbol in its next window, and the peer message in the order asked
  // Run one_exchange in its own process so that the simulator builds its body once
  int one_exchange_peer;
  int one_exchange_order;
  real one_exchange_lag_position;
  real one_exchange_phase_turns;
  int one_exchange_peer_phase;
  longint one_exchange_forward_extra;
  int one_exchange_index;
  real one_exchange_symbol_ps;
  int one_exchange_requests = 0;
  bit one_exchange_lock = 1'b0;
  int one_exchange_served = 0;

  initial begin
    forever begin
      wait (one_exchange_requests != one_exchange_served);
      one_exchange_job(one_exchange_peer, one_exchange_order, one_exchange_lag_position, one_exchange_phase_turns, one_exchange_peer_phase, one_exchange_forward_extra, one_exchange_index, one_exchange_symbol_ps);
      one_exchange_served++;
    end
  end

  task automatic one_exchange(input int peer, input int order, input real lag_position, input real phase_turns, input int peer_phase, input longint forward_extra, output int index, output real symbol_ps);
    while (one_exchange_lock) begin
      @(posedge clk_core);
    end
    one_exchange_lock = 1'b1;
    one_exchange_peer = peer;
    one_exchange_order = order;
    one_exchange_lag_position = lag_position;
    one_exchange_phase_turns = phase_turns;
    one_exchange_peer_phase = peer_phase;
    one_exchange_forward_extra = forward_extra;
    one_exchange_requests++;
    wait (one_exchange_served == one_exchange_requests);
    index = one_exchange_index;
    symbol_ps = one_exchange_symbol_ps;
    one_exchange_lock = 1'b0;
  endtask

  task automatic one_exchange_job(input int peer, input int order, input real lag_position, input real phase_turns,
                                  input int peer_phase, input longint forward_extra, output int index,
                                  output real symbol_ps);
    int earlier;
    int exchange;
    logic [63:0] t1;
    logic [63:0] t2;
    logic [63:0] t3;
    bit ok;
    place_in_window(peer, lag_position, 1500.0, phase_turns, symbol_ps, exchange);
    earlier = measurement_count(peer);
    if (order == ORDER_MESSAGE_FIRST) begin
      if (exchange < 0) begin
        exchange = (earlier > 0) ? (measurements[last_measurement(peer)].exchange + 1) % 16 : 0;
      end
      exchange_times(peer, 64'(longint'(tod_real_at_ps((symbol_ps > 0.0) ? symbol_ps : now_ps()))), t1, t2, t3);
      send_message(peer, exchange, peer_phase, t1, t2 + 64'(forward_extra), t3);
    end
    index = -1;
    do begin
      wait_measurements(peer, earlier + 1, 4 * slot_period + 2000, ok);
      if (ok) begin
        index = last_measurement(peer);
        earlier++;
      end
    end while (ok && exchange >= 0 && measurements[index].exchange != exchange);
    if (!ok) begin
      fail($sformatf("no measurement from peer %0d", peer));
      return;
    end
    if (order == ORDER_REPORT_FIRST) begin
      exchange_times(peer, measurements[index].t4, t1, t2, t3);
      send_message(peer, measurements[index].exchange, (peer_phase < 0) ? measurements[index].phase : peer_phase, t1,
                   t2 + 64'(forward_extra), t3);
    end
    settle(3000);
  endtask

  function automatic int window_of(int peer, int exchange, longint after_cycle);
    /*verilator unroll_disable*/
      for (int i = windows[peer].size() - 1; i >= 0; i--) begin
      if (windows[peer][i].exchange == exchange && windows[peer][i].measurement.cycle > after_cycle) begin
        return i;
      end
    end
    return -1;
  endfunction

  // R1: t4 of a symbol placed at a known time, within one core cycle plus the fraction error
  real last_fraction_error = 0.0;

  task automatic check_symbol_time(input int peer, input int index, input real symbol_ps, output real error_cycles);
    int w;
    real estimate;
    real truth;
    real fraction_error;
    real tolerance;
    window_record_t record;
    error_cycles = 1.0e9;
    w = window_of(peer, measurements[index].exchange, measurements[index].cycle - 1);
    if (w < 0) begin
      fail($sformatf("peer %0d exchange %0d: window not identified", peer, measurements[index].exchange));
      return;
    end
    record = windows[peer][w];
    estimate = record.result.peak_lag + record.result.fraction / 32768.0 - record.mu / 65536.0 - 1.0;
    truth = (symbol_ps - rx_capture_ps[peer][record.start & LOG_MASK]) / RX_PERIOD_PS;
    fraction_error = estimate - truth;
    last_fraction_error = (fraction_error < 0.0 ? -fraction_error : fraction_error) * SAMPLE_UNITS / CORE_UNITS;
    error_cycles = (real'(measurements[index].t4) - tod_real_at_ps(symbol_ps)) / CORE_UNITS;
    tolerance = 1.0 + (fraction_error < 0.0 ? -fraction_error : fraction_error) * SAMPLE_UNITS / CORE_UNITS + 0.001;
    $display("  peer %0d exchange %0d: symbol at lag %.3f, fraction error %.3f sample, t4 error %.3f core cycles",
             peer, measurements[index].exchange, truth + 1.0, fraction_error, error_cycles);
    if (error_cycles > tolerance || error_cycles < -tolerance) begin
      fail($sformatf("peer %0d exchange %0d: t4 is %.3f core cycles from the symbol's time, allowed %.3f", peer,
                     measurements[index].exchange, error_cycles, tolerance));
    end
  endtask

  // Peer phase that makes the scoreboard's phase loop give a wanted srv_mu (closest value)
  function automatic int phase_for_mu(int peer, int own_phase, int wanted);
    longint saved_time;
    longint saved_phase;
    longint correction;
    int mu;
    int best;
    int best_distance;
    int distance;
    saved_time = time_integrator[peer];
    saved_phase = phase_integrator[peer];
    best = 0;
    best_distance = 1 << 20;
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 65536; phase++) begin
      phase_integrator[peer] = saved_phase;
      servo_update(peer, 0, phase_error(phase, own_phase, half_turn[peer]), 1'b1, 0, 0, kp_phase, ki_phase, correction, mu);
      distance = (mu > wanted) ? mu - wanted : wanted - mu;
      if (distance < best_distance) begin
        best_distance = distance;
        best = phase;
      end
    end
    time_integrator[peer] = saved_time;
    phase_integrator[peer] = saved_phase;
    return best;
  endfunction

  // While time-valid is low a summary gives no measurement and no update (Top datapath, Records and
  // matching); watch a peer for two slot periods
  task automatic expect_silence(input int peer, input string label);
    int earlier;
    int corrections_before;
    longint unexpected_before;
    unexpected_before = unexpected_corrections;
    earlier = measurement_count(peer);
    corrections_before = done_updates[peer].size();
    repeat (2 * slot_period + 400) @(posedge clk_core);
    if (measurement_count(peer) != earlier) begin
      fail($sformatf("%s: %0d measurements from peer %0d while the time was not valid", label,
                     measurement_count(peer) - earlier, peer));
    end
    if (done_updates[peer].size() != corrections_before || unexpected_corrections != unexpected_before) begin
      fail($sformatf("%s: a correction while the time was not valid", label));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // test=exchange
  // ---------------------------------------------------------------------------------------------

  task automatic test_exchange();
    int index;
    int index_a;
    int index_b;
    int held_exchange;
    real symbol_ps;
    real error_a;
    real error_b;
    real fraction_a;
    real error_cycles;
    logic [63:0] t1;
    logic [63:0] t2;
    logic [63:0] t3;
    int phase_bins [4];
    bit ok;
    ts_data_t timestamp;

    check_top_vectors();

    begin_case("exchange: peers 0 to 3 configured, time loaded");
    kp_time = 16'h0100;
    ki_time = 16'h0020;
    kp_phase = 16'h0100;
    ki_phase = 16'h0000;
    half_turn = 8'h00;
    half_turn_set = 8'h00;
    cross_latency = nominal_cross_latency;
    /*verilator unroll_disable*/
    for (int k = 0; k < PEERS; k++) begin
      peer_offset_units[k] = 64'd5000 * (k + 1);
    end
    standard_start(8'h0F, 800, 150, 90);
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      one_exchange(k, ORDER_REPORT_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
    end
    end_case();

    // R1 over several rx phases
    begin_case("exchange R1: symbol at a known time gives t4 within one core cycle plus the fraction error");
    phase_bins = '{0, 0, 0, 0};
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        one_exchange(k, ORDER_REPORT_FIRST, 5.0 + round * 1.37 + k * 0.29, 0.1 * k + 0.05 * round, 0, 0, index, symbol_ps);
        if (index >= 0 && symbol_ps > 0.0) begin
          check_symbol_time(k, index, symbol_ps, error_cycles);
          phase_bins[$rtoi(4.0 * (symbol_ps / (core_period_ns * 1000.0) - $floor(symbol_ps / (core_period_ns * 1000.0))))]++;
        end
      end
    end
    $display("  rx phase against clk_core in quarters: %0d %0d %0d %0d", phase_bins[0], phase_bins[1], phase_bins[2],
             phase_bins[3]);
    if ((phase_bins[0] > 0) + (phase_bins[1] > 0) + (phase_bins[2] > 0) + (phase_bins[3] > 0) < 3) begin
      fail("the symbols covered fewer than three quarters of the core period");
    end
    end_case();

    // S1: both orders for one exchange
    begin_case("exchange S1: report before message");
    one_exchange(1, ORDER_REPORT_FIRST, 7.3, 0.2, 0, 0, index, symbol_ps);
    if (index >= 0 && correction_cycle_of(1, measurements[index].exchange, measurements[index].cycle - 50) < 0) begin
      fail("no correction for the exchange");
    end
    end_case();

    begin_case("exchange S1: message before report");
    one_exchange(1, ORDER_MESSAGE_FIRST, 7.6, 0.4, 0, 0, index, symbol_ps);
    if (index >= 0 && correction_cycle_of(1, measurements[index].exchange, measurements[index].cycle - 50) < 0) begin
      fail("no correction for the exchange");
    end
    end_case();

    // S1: a late copy of the last message stays held; the next report must not pair with it
    begin_case("exchange S1: report of a later exchange while the message of exchange e is held");
    index = last_measurement(1);
    held_exchange = measurements[index].exchange;
    exchange_times(1, measurements[index].t4, t1, t2, t3);
    send_message(1, held_exchange, 0, t1, t2 + 64'd777777, t3);
    repeat (20) @(posedge clk_core);
    one_exchange(1, ORDER_NO_MESSAGE, 7.0, 0.1, 0, 0, index, symbol_ps);
    $display("  message of exchange %0d held, report of exchange %0d arrived", held_exchange,
             (index >= 0) ? measurements[index].exchange : -1);
    if (index >= 0) begin
      if (correction_cycle_of(1, measurements[index].exchange, measurements[index].cycle - 50) >= 0
          || correction_cycle_of(1, held_exchange, measurements[index].cycle - 50) >= 0) begin
        fail("a correction came from a report and a message of different exchanges");
      end
      exchange_times(1, measurements[index].t4, t1, t2, t3);
      send_message(1, measurements[index].exchange, 0, t1, t2, t3);
      settle(2000);
      if (correction_cycle_of(1, measurements[index].exchange, measurements[index].cycle - 50) < 0) begin
        fail("no correction once the matching message arrived");
      end
      read_ts_word(1, measurements[index].exchange, timestamp, ok);
      if (!ok) begin
        fail("no timestamp read data");
      end
      else if (timestamp.t1 !== t1 || timestamp.t2 !== t2 || timestamp.t3 !== t3 || timestamp.t4 !== measurements[index].t4) begin
        fail($sformatf("timestamp buffer holds %h %h %h %h, the exchange was %h %h %h %h", timestamp.t1, timestamp.t2,
                       timestamp.t3, timestamp.t4, t1, t2, t3, measurements[index].t4));
      end
    end
    end_case();

    // S2: srv_mu at half a sample leaves t4 in place
    begin_case("exchange S2: srv_mu of half a sample does not move t4");
    one_exchange(2, ORDER_REPORT_FIRST, 7.25, 0.3, 0, 0, index_a, symbol_ps);
    if (index_a >= 0) begin
      check_symbol_time(2, index_a, symbol_ps, error_a);
      fraction_a = last_fraction_error;
    end
    half_turn_set = 8'h04;
    configure_top();
    index = last_measurement(2);
    one_exchange(2, ORDER_REPORT_FIRST, 7.25, 0.3, -1, 0, index, symbol_ps);
    $display("  srv_mu of peer 2 after the phase update: %h", steering[2]);
    if (steering[2] != 16'h8000) begin
      fail($sformatf("the phase loop gave srv_mu %h, the case needs 8000", steering[2]));
    end
    half_turn_set = 8'h00;
    configure_top();
    one_exchange(2, ORDER_REPORT_FIRST, 7.25, 0.3, 0, 0, index_b, symbol_ps);
    if (index_b >= 0) begin
      int w;
      w = window_of(2, measurements[index_b].exchange, measurements[index_b].cycle - 1);
      if (w >= 0 && windows[2][w].mu != 16'h8000) begin
        fail($sformatf("the window ran with srv_mu %h, not 8000", windows[2][w].mu));
      end
      check_symbol_time(2, index_b, symbol_ps, error_b);
      if (error_b - error_a > 1.0 + fraction_a + last_fraction_error
          || error_a - error_b > 1.0 + fraction_a + last_fraction_error) begin
        fail($sformatf("t4 moved by %.3f core cycles with srv_mu at half a sample", error_b - error_a));
      end
    end
    end_case();

    // Offsets below zero from one unit to about 2^40 units, each correction against the model
    begin_case("exchange: negative differences of several sizes");
    /*verilator unroll_disable*/
    for (int size = 0; size < 6; size++) begin
      longint extra;
      extra = -2 * peer_offset_units[3] - ((size == 0) ? 64'sd1 : (64'sd1 <<< (8 * size)));
      one_exchange(3, ORDER_REPORT_FIRST, 7.0, 0.0, 0, extra, index, symbol_ps);
      if (index >= 0 && correction_cycle_of(3, measurements[index].exchange, measurements[index].cycle - 50) < 0) begin
        fail($sformatf("no correction for a difference of %0d units", extra + 2 * peer_offset_units[3]));
      end
    end
    end_case();

    // R10: a step of the time between t1 and t4 puts the two halves in different epochs
    begin_case("exchange R10: tod_in_strobe between message and window command skips the exchange");
    begin
      int earlier;
      int exchange;
      earlier = measurement_count(3);
      exchange = (measurements[last_measurement(3)].exchange + 1) % 16;
      place_in_next_window(3, 7.0, 1500.0, 0.0, symbol_ps);
      exchange_times(3, 64'(longint'(tod_real_at_ps(symbol_ps))), t1, t2, t3);
      send_message(3, exchange, 0, t1, t2, t3);
      repeat (40) @(posedge clk_core);
      load_time(tod_at(core_cycle) + 64'd1000000000);
      wait_measurements(3, earlier + 1, 4 * slot_period, ok);
      settle(2000);
      if (correction_cycle_of(3, exchange, core_cycle - 3 * slot_period) >= 0) begin
        fail("an exchange across a step of the time was differenced");
      end
      one_exchange(3, ORDER_MESSAGE_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
      if (index >= 0 && correction_cycle_of(3, measurements[index].exchange, measurements[index].cycle - 50) < 0) begin
        fail("no correction for the next exchange in the new epoch");
      end
    end
    end_case();

    begin_case("exchange R10: correction saturates instead of wrapping");
    one_exchange(0, ORDER_REPORT_FIRST, 7.0, 0.0, 0, 64'sh0100_0000_0000_0000, index, symbol_ps);
    one_exchange(0, ORDER_REPORT_FIRST, 7.0, 0.0, 0, 64'sh0100_0000_0000_0000, index, symbol_ps);
    if (done_updates[0].size() > 0 && done_updates[0][$].word !== 48'h7FFF_FFFF_FFFF) begin
      fail($sformatf("correction %h, expected the positive limit", done_updates[0][$].word));
    end
    kp_time = 16'h0200;
    ki_time = 16'h0000;
    configure_top();
    one_exchange(0, ORDER_REPORT_FIRST, 7.0, 0.0, 0, -64'sh0200_0000_0000_0000, index, symbol_ps);
    if (done_updates[0].size() > 0 && done_updates[0][$].word !== 48'h8000_0000_0000) begin
      fail($sformatf("correction %h, expected the negative limit", done_updates[0][$].word));
    end
    end_case();

    // R10: core reset alone in mid-traffic
    begin_case("exchange R10: core reset alone in mid-traffic, exchanges skipped until the time is loaded");
    begin
      int earlier;
      index = last_measurement(0);
      exchange_times(0, measurements[index].t4, t1, t2, t3);
      send_message(0, (measurements[index].exchange + 1) % 16, 0, t1, t2, t3);
      repeat ($urandom_range(100, 400)) @(posedge clk_core);
      core_reset_alone(45.0);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        earlier = measurement_count(k);
      end
      configure_peers(8'h0F, 1'b0);
      configure_top();
      expect_silence(0, "after the core reset");
      load_time(64'h0000_2000_0000_0000);
      one_exchange(0, ORDER_REPORT_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
      if (index >= 0 && measurements[index].exchange > 4) begin
        fail($sformatf("exchange number %0d soon after a core reset; it restarts at 0", measurements[index].exchange));
      end
      one_exchange(0, ORDER_MESSAGE_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
      if (index >= 0 && correction_cycle_of(0, measurements[index].exchange, measurements[index].cycle - 50) < 0) begin
        fail("no correction after the time was loaded again");
      end
    end
    end_case();

    // First t4 after a core reset and after a new cross_latency, judged by check_crossing
    begin_case("exchange: first measurement after a core reset and the first configuration uses the applied cross_latency");
    core_reset_alone(40.0);
    load_time(64'h0000_2800_0000_0000);
    configure_peers(8'h0F, 1'b0);
    configure_top();
    report_first_crossing(1, "after the core reset");
    end_case();

    begin_case("exchange: cross_latency 5 to 9 applied while every peer is disabled reaches the next t4");
    peer_enable = 8'h00;
    configure_top();
    repeat (1500) @(posedge clk_core);
    cross_latency = 9;
    configure_top();
    repeat (500) @(posedge clk_core);
    peer_enable = 8'h02;
    configure_top();
    report_first_crossing(1, "after cross_latency 9");

    // Restore 5 the same way, so that no window is measured while the bench and the design differ
    peer_enable = 8'h00;
    configure_top();
    repeat (1500) @(posedge clk_core);
    cross_latency = nominal_cross_latency;
    peer_enable = 8'h0F;
    configure_top();
    report_first_crossing(1, "after cross_latency 5 again");
    end_case();
  endtask

  // Wait for a peer's next measurement and show how far its t4 puts the first read after the capture edge
  task automatic report_first_crossing(input int peer, input string label);
    int earlier;
    bit ok;
    earlier = windows_checked;
    wait_measurements(peer, measurement_count(peer) + 1, 3 * slot_period, ok);
    wait_identified(4000);
    if (!ok || windows_checked == earlier) begin
      fail($sformatf("%s: no measurement of peer %0d was identified", label, peer));
    end
    else begin
      $display("  %s: first read of peer %0d %.2f core cycles after the capture edge with cross_latency %0d", label, peer,
               last_crossing, cross_latency);
    end
  endtask

  // Core reset alone: the scoreboard drops its held parts, epoch 0 and time invalid
  longint reset_end_cycle = 0;

  task automatic core_reset_alone(input real length_ns);
    wait_identified(3000);
    #0.2;
    core_rst_n = 1'b0;
    tod_reset_segment(core_cycle);
    #(length_ns);
    core_rst_n = 1'b1;
    reset_end_cycle = core_cycle;
    wait_identified(3000);
    scoreboard_reset();
    /*verilator unroll_disable*/
    for (int k = 0; k < PEERS; k++) begin
      done_updates[k] = {};
    end
    repeat (20) @(posedge clk_core);
  endtask


  // ---------------------------------------------------------------------------------------------
  // test=phase
  // ---------------------------------------------------------------------------------------------

  // Check that the window after a phase update ran with the scoreboard's srv_mu
  // Run check_next_steering in its own process so that the simulator builds its body once
  int check_next_steering_peer;
  string check_next_steering_label;
  int check_next_steering_requests = 0;
  bit check_next_steering_lock = 1'b0;
  int check_next_steering_served = 0;

  initial begin
    forever begin
      wait (check_next_steering_requests != check_next_steering_served);
      check_next_steering_job(check_next_steering_peer, check_next_steering_label);
      check_next_steering_served++;
    end
  end

  task automatic check_next_steering(input int peer, input string label);
    while (check_next_steering_lock) begin
      @(posedge clk_core);
    end
    check_next_steering_lock = 1'b1;
    check_next_steering_peer = peer;
    check_next_steering_label = label;
    check_next_steering_requests++;
    wait (check_next_steering_served == check_next_steering_requests);
    check_next_steering_lock = 1'b0;
  endtask

  task automatic check_next_steering_job(input int peer, input string label);
    int index;
    int w;
    real symbol_ps;
    one_exchange(peer, ORDER_NO_MESSAGE, 7.0, 0.0, 0, 0, index, symbol_ps);
    if (index < 0) begin
      return;
    end
    w = window_of(peer, measurements[index].exchange, measurements[index].cycle - 1);
    if (w < 0) begin
      fail($sformatf("%s: window not identified", label));
    end
    else if (windows[peer][w].mu != steering[peer]) begin
      fail($sformatf("%s: window ran with srv_mu %h, scoreboard %h", label, windows[peer][w].mu, steering[peer]));
    end
    else begin
      $display("  %s: window ran with srv_mu %h as expected", label, windows[peer][w].mu);
    end
  endtask

  task automatic test_phase();
    int index;
    real symbol_ps;
    int path_mu [$];
    int peer_phase;
    int spread;

    begin_case("phase: peers 4 and 5 configured, time loaded, no half-turn choice set");
    kp_time = 16'h0100;
    ki_time = 16'h0000;
    kp_phase = 16'h0080;
    ki_phase = 16'h0000;
    half_turn = 8'h00;
    half_turn_set = 8'h00;
    cross_latency = nominal_cross_latency;
    standard_start(8'h30, 800, 150, 300);
    one_exchange(4, ORDER_REPORT_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
    one_exchange(5, ORDER_REPORT_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
    end_case();

    // R3: the peer reports the path phase plus its own 0.25 turn; the path phase must cancel
    begin_case("phase R3: a known path phase cancels in the phase difference");
    half_turn_set = 8'h10;
    configure_top();
    path_mu = {};
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      real path;
      path = (i == 0) ? 0.10 : (i == 1) ? 0.47 : 0.85;
      peer_phase = $rtoi((path + 0.25) * 65536.0) & 16'hFFFF;
      one_exchange(4, ORDER_MESSAGE_FIRST, 8.0, path, peer_phase, 0, index, symbol_ps);
      if (index >= 0) begin
        $display("  path %.2f turn: own phase %h, peer phase %h, srv_mu %h", path, measurements[index].phase, peer_phase,
                 steering[4]);
      end
      path_mu.push_back(steering[4]);
      check_next_steering(4, $sformatf("path phase %.2f", path));
    end
    spread = 0;
    foreach (path_mu[i]) begin
      if (((path_mu[i] - path_mu[0]) & 16'hFFFF) > spread && ((path_mu[i] - path_mu[0]) & 16'hFFFF) < 32768) begin
        spread = (path_mu[i] - path_mu[0]) & 16'hFFFF;
      end
      if (((path_mu[0] - path_mu[i]) & 16'hFFFF) > spread && ((path_mu[0] - path_mu[i]) & 16'hFFFF) < 32768) begin
        spread = (path_mu[0] - path_mu[i]) & 16'hFFFF;
      end
    end
    $display("  srv_mu spread over the path phases: %0d", spread);
    if (spread > 256) begin
      fail($sformatf("the phase loop's steering moved by %0d with the path phase", spread));
    end
    end_case();

    // S6: half a turn between the carriers
    begin_case("phase S6: carriers half a turn apart, no phase correction before half_turn_set");
    half_turn_set = 8'h00;
    configure_top();
    one_exchange(5, ORDER_MESSAGE_FIRST, 7.0, 0.2, $rtoi((0.2 + 0.5) * 65536.0) & 16'hFFFF, 0, index, symbol_ps);
    if (steering[5] != 0) begin
      fail("the scoreboard moved srv_mu without half_turn_set");
    end
    check_next_steering(5, "half_turn_set 0");
    end_case();

    begin_case("phase S6: carriers half a turn apart, half_turn 0 chosen and set");
    half_turn = 8'h00;
    half_turn_set = 8'h20;
    configure_top();
    one_exchange(5, ORDER_MESSAGE_FIRST, 7.0, 0.2, $rtoi((0.2 + 0.5) * 65536.0) & 16'hFFFF, 0, index, symbol_ps);
    $display("  srv_mu after the update: %h", steering[5]);
    check_next_steering(5, "half_turn 0");
    end_case();

    begin_case("phase S6: carriers half a turn apart, half_turn 1 chosen and set");
    half_turn = 8'h20;
    configure_top();
    one_exchange(5, ORDER_MESSAGE_FIRST, 7.0, 0.2, $rtoi((0.2 + 0.5) * 65536.0) & 16'hFFFF, 0, index, symbol_ps);
    $display("  srv_mu after the update: %h", steering[5]);
    check_next_steering(5, "half_turn 1");
    end_case();
  endtask

  // ---------------------------------------------------------------------------------------------
  // test=tod
  // ---------------------------------------------------------------------------------------------

  // Strobe the time of day in the cycle after a given core cycle's rising edge
  task automatic load_time_at(input longint cycle, input logic [63:0] value);
    longint strobe_cycle;
    while (core_cycle < cycle - 1) begin
      @(negedge clk_core);
    end
    @(negedge clk_core);
    tod_in_time = value;
    tod_in_strobe = 1'b1;
    strobe_cycle = core_cycle + 1;
    @(negedge clk_core);
    tod_in_strobe = 1'b0;
    tod_load_segment(strobe_cycle + tod_load_delay - 1, value);
  endtask

  task automatic test_tod();
    int index;
    int index_a;
    int index_b;
    int w_a;
    int w_b;
    real symbol_ps;
    real window_ps;
    longint step;
    longint load_cycle;
    bit ok;
    int earlier;

    begin_case("tod: peer 3 on an rx clock of exactly 786 periods in 1,700 core cycles");
    kp_time = 16'h0100;
    ki_time = 16'h0000;
    half_turn_set = 8'h00;
    cross_latency = nominal_cross_latency;
    standard_start(8'h08, 1700, 200, 0);
    one_exchange(3, ORDER_REPORT_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
    end_case();

    // R4: two windows 1,700 cycles apart see the same samples, so t4 differs by the time of day alone
    begin_case("tod R4: 17 x 100 cycles add exactly 1,700 x 61,680 + 1,600 units");
    earlier = measurement_count(3);
    window_ps = predict_window_ps(3, now_ps() + 100.0 * core_period_ns * 1000.0);
    place_symbol(3, window_ps + (LAGS / 2.0 - 1.5) * RX_PERIOD_PS, 1500.0, 0.3);
    place_symbol(3, window_ps + (LAGS / 2.0 - 1.5) * RX_PERIOD_PS + 1700.0 * core_period_ns * 1000.0, 1500.0, 0.3);
    wait_measurements(3, earlier + 2, 3 * slot_period + 2000, ok);
    wait_identified(4000);
    if (ok) begin
      index_b = last_measurement(3);
      index_a = -1;
      /*verilator unroll_disable*/
      for (int i = index_b - 1; i >= 0; i--) begin
        if (measurements[i].peer == 3) begin
          index_a = i;
          break;
        end
      end
      step = longint'(measurements[index_b].t4 - measurements[index_a].t4);
      w_a = window_of(3, measurements[index_a].exchange, measurements[index_a].cycle - 1);
      w_b = window_of(3, measurements[index_b].exchange, measurements[index_b].cycle - 1);
      $display("  t4 step %0d units, exact value %0d", step, 64'd1700 * 61680 + 1600);
      if (w_a >= 0 && w_b >= 0) begin
        $display("  window starts %0d samples apart, lags %0d and %0d, fractions %0d and %0d",
                 windows[3][w_b].start - windows[3][w_a].start, windows[3][w_a].result.peak_lag,
                 windows[3][w_b].result.peak_lag, windows[3][w_a].result.fraction, windows[3][w_b].result.fraction);
        if (windows[3][w_b].start - windows[3][w_a].start != 786
            || windows[3][w_a].result.fraction != windows[3][w_b].result.fraction) begin
          fail("the two windows did not see the same samples, so the step cannot be judged");
        end
      end
      if (step != 64'd1700 * 61680 + 1600) begin
        fail($sformatf("t4 advanced by %0d units over 1,700 cycles, exactly %0d expected", step, 64'd1700 * 61680 + 1600));
      end
    end
    else begin
      fail("two measurements did not arrive");
    end
    end_case();

    // R4 with a load: the same time loaded 1,700 cycles after the first load repeats t4 exactly
    begin_case("tod R4: the same time loaded again 1,700 cycles later repeats t4 exactly");
    earlier = measurement_count(3);
    window_ps = predict_window_ps(3, now_ps() + 600.0 * core_period_ns * 1000.0);
    load_cycle = cycle_at_ps(window_ps) - 400;
    place_symbol(3, window_ps + (LAGS / 2.0 - 1.5) * RX_PERIOD_PS, 1500.0, 0.3);
    place_symbol(3, window_ps + (LAGS / 2.0 - 1.5) * RX_PERIOD_PS + 1700.0 * core_period_ns * 1000.0, 1500.0, 0.3);
    load_time_at(load_cycle, 64'h0000_3000_0000_0000);
    load_time_at(load_cycle + 1700, 64'h0000_3000_0000_0000);
    wait_measurements(3, earlier + 2, 3 * slot_period + 2000, ok);
    wait_identified(4000);
    if (ok) begin
      index_b = last_measurement(3);
      /*verilator unroll_disable*/
      for (int i = index_b - 1; i >= 0; i--) begin
        if (measurements[i].peer == 3) begin
          index_a = i;
          break;
        end
      end
      $display("  t4 %h and %h", measurements[index_a].t4, measurements[index_b].t4);
      w_a = window_of(3, measurements[index_a].exchange, measurements[index_a].cycle - 1);
      w_b = window_of(3, measurements[index_b].exchange, measurements[index_b].cycle - 1);
      if (w_a >= 0 && w_b >= 0) begin
        $display("  window starts %0d samples apart, lags %0d and %0d, fractions %0d and %0d",
                 windows[3][w_b].start - windows[3][w_a].start, windows[3][w_a].result.peak_lag,
                 windows[3][w_b].result.peak_lag, windows[3][w_a].result.fraction, windows[3][w_b].result.fraction);
      end
      if (measurements[index_a].t4 !== measurements[index_b].t4) begin
        fail($sformatf("t4 differs by %0d units after the same load", longint'(measurements[index_b].t4 - measurements[index_a].t4)));
      end
      if (measurements[index_a].t4 < 64'h0000_3000_0000_0000
          || measurements[index_a].t4 > 64'h0000_3000_0000_0000 + 64'd600 * 61681) begin
        fail($sformatf("t4 %h does not follow the loaded time %h", measurements[index_a].t4, 64'h0000_3000_0000_0000));
      end
    end
    else begin
      fail("two measurements did not arrive");
    end
    end_case();

    // Epoch: report held, then a load, then its message
    begin_case("tod: report before a load and its message after it are not differenced");
    one_exchange(3, ORDER_NO_MESSAGE, 7.0, 0.0, 0, 0, index, symbol_ps);
    load_time(tod_at(core_cycle) + 64'd5000000);
    begin
      logic [63:0] t1;
      logic [63:0] t2;
      logic [63:0] t3;
      exchange_times(3, measurements[index].t4, t1, t2, t3);
      send_message(3, measurements[index].exchange, 0, t1, t2, t3);
      settle(1000);
      if (correction_cycle_of(3, measurements[index].exchange, measurements[index].cycle - 10) >= 0) begin
        fail("the halves of one exchange from two epochs were differenced");
      end
    end
    one_exchange(3, ORDER_REPORT_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
    if (index >= 0 && correction_cycle_of(3, measurements[index].exchange, measurements[index].cycle - 10) < 0) begin
      fail("no correction for the next exchange");
    end
    end_case();

    // R10: a load between a window's command and its summary; the report keeps the epoch of T_cmd
    begin_case("tod R10: time loaded between a window command and its summary, the exchange is not differenced");
    begin
      int exchange;
      logic [63:0] t1;
      logic [63:0] t2;
      logic [63:0] t3;
      place_in_window(3, 8.0, 1500.0, 0.0, symbol_ps, exchange);
      earlier = measurement_count(3);
      while (now_ps() < symbol_ps + 30.0 * RX_PERIOD_PS) begin
        @(posedge clk_core);
      end
      load_time(tod_at(core_cycle) + 64'd7000000);
      wait_measurements(3, earlier + 1, 3 * slot_period, ok);
      index = last_measurement(3);
      $display("  measurement of exchange %0d (window %0d) with t4 %h", measurements[index].exchange, exchange,
               measurements[index].t4);
      exchange_times(3, measurements[index].t4, t1, t2, t3);
      send_message(3, measurements[index].exchange, 0, t1, t2, t3);
      settle(1500);
      if (unexpected_corrections != 0) begin
        fail("the exchange whose command preceded the load was differenced with a message taken after it");
      end
    end
    end_case();

    // Time-valid after a core reset
    begin_case("tod: time-valid cleared by core reset, a strobe in reset or in the first cycles after it ignored");
    #0.2;
    core_rst_n = 1'b0;
    tod_reset_segment(core_cycle);
    repeat (10) @(posedge clk_core);
    @(negedge clk_core);
    tod_in_time = 64'h0000_4000_0000_0000;
    tod_in_strobe = 1'b1;
    @(negedge clk_core);
    tod_in_strobe = 1'b0;
    repeat (40) @(posedge clk_core);
    @(negedge clk_core);
    core_rst_n = 1'b1;
    reset_end_cycle = core_cycle;
    tod_in_strobe = 1'b1;
    @(negedge clk_core);
    tod_in_strobe = 1'b0;
    scoreboard_reset();
    /*verilator unroll_disable*/
    for (int k = 0; k < PEERS; k++) begin
      done_updates[k] = {};
    end
    repeat (30) @(posedge clk_core);
    configure_peers(8'h08, 1'b0);
    configure_top();
    expect_silence(3, "strobes in reset and in the first cycle after it");
    end_case();

    begin_case("tod: a load sets time-valid and exchanges are differenced again");
    load_time(64'h0000_5000_0000_0000);
    one_exchange(3, ORDER_MESSAGE_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
    if (index >= 0 && correction_cycle_of(3, measurements[index].exchange, measurements[index].cycle - 10) < 0) begin
      fail("no correction after the load");
    end
    if (index >= 0 && (measurements[index].t4 < 64'h0000_5000_0000_0000
                       || measurements[index].t4 > 64'h0000_5000_0000_0000 + 64'd60000 * 61681)) begin
      fail($sformatf("t4 %h does not follow the loaded time", measurements[index].t4));
    end
    end_case();

    // The middle field [39:20] starts at FFDF0 and wraps after 528 x 17 cycles, and every t4 on the way
    // is checked against the counter's model
    begin_case("tod R4: the count carries from bit 39 into bit 40");
    begin
      logic [63:0] start;
      logic [63:0] wrapped;
      longint wrap_cycle;
      start = (64'h12 << 40) | (64'hFFDF0 << 20);
      wrapped = 64'h13 << 40;
      load_time(start);
      wrap_cycle = core_cycle + 17 * 528;
      while (core_cycle < wrap_cycle + 200) begin
        @(posedge clk_core);
      end
      earlier = measurement_count(3);
      wait_measurements(3, earlier + 2, 3 * slot_period + 2000, ok);
      wait_identified(4000);
      index = last_measurement(3);
      $display("  time of day %h at the load, t4 %h after the carry", start, measurements[index].t4);
      if (!ok) begin
        fail("two measurements did not arrive after the carry");
      end
      else if (measurements[index].t4 < wrapped || measurements[index].t4 > wrapped + 64'd20000 * 61681) begin
        fail($sformatf("t4 %h after the carry into bit 40, expected just above %h", measurements[index].t4, wrapped));
      end
    end
    end_case();
  endtask


  // ---------------------------------------------------------------------------------------------
  // test=gating
  // ---------------------------------------------------------------------------------------------

  // Wait until a peer is between windows: its last measurement is at least some cycles old
  task automatic wait_between_windows(input int peer, input int cycles_after);
    int index;
    bit ok;
    wait_measurements(peer, measurement_count(peer) + 1, 3 * slot_period, ok);
    wait_identified(4000);
    index = last_measurement(peer);
    while (core_cycle < measurements[index].cycle + cycles_after) begin
      @(posedge clk_core);
    end
  endtask

  // Send one beat and wait until it is taken
  task automatic send_and_wait(input logic [127:0] beat, output bit ok);
    longint earlier;
    int waited;
    earlier = msg_in_taken;
    msg_send(beat);
    waited = 0;
    while (msg_in_taken == earlier && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    @(negedge clk_core);
    ok = (msg_in_taken != earlier);
  endtask

  task automatic test_gating();
    int index;
    real symbol_ps;
    logic [63:0] word;
    logic [63:0] t1;
    logic [63:0] t2;
    logic [63:0] t3;
    bit ok;
    int data;
    int answered;
    window_record_t record;

    begin_case("gating: peers 6 and 7, gates closing between windows");
    kp_time = 16'h0100;
    ki_time = 16'h0010;
    half_turn_set = 8'h00;
    cross_latency = nominal_cross_latency;
    standard_start(8'hC0, 2000, 300, 900);
    one_exchange(6, ORDER_REPORT_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
    one_exchange(7, ORDER_REPORT_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
    end_case();

    // R6: message and correlation gates, requests after every idle gap from 0 to 40 cycles
    begin_case("gating R6: read requests after idle gaps of 0 to 40 cycles, each answered with the right word");
    record = windows[6][$];
    answered = 0;
    /*verilator unroll_disable*/
    for (int gap = 0; gap <= 40; gap++) begin
      repeat (gap) @(posedge clk_core);
      read_corr_word(6, (record.exchange << 4) | (gap % LAGS), word, ok);
      if (!ok) begin
        fail($sformatf("read request after a gap of %0d cycles not answered", gap));
      end
      else if (word !== record.words[gap % LAGS]) begin
        fail($sformatf("read after a gap of %0d cycles returned %h, buffer word %h", gap, word, record.words[gap % LAGS]));
      end
      else begin
        answered++;
      end
    end
    $display("  %0d of 41 read requests answered correctly", answered);
    end_case();

    begin_case("gating R6: header, 200 idle cycles, then the t2/t3 beat");
    one_exchange(6, ORDER_NO_MESSAGE, 7.0, 0.0, 0, 0, index, symbol_ps);
    exchange_times(6, measurements[index].t4, t1, t2, t3);
    send_and_wait(header_beat(6, measurements[index].exchange, 0, 16'h0100, t1), ok);
    repeat (200) @(posedge clk_core);
    send_and_wait({t2, t3}, ok);
    settle(1000);
    if (correction_cycle_of(6, measurements[index].exchange, measurements[index].cycle - 10) < 0) begin
      fail("no correction for the split message");
    end
    end_case();

    begin_case("gating R6: measurement held by msg_out_ready low for 400 cycles");
    msg_out_ready_percent = 0;
    identify_enabled = 1'b0;
    begin
      int earlier;
      earlier = measurement_count(7);
      place_in_next_window(7, 7.0, 1500.0, 0.0, symbol_ps);
      repeat (slot_period + 400) @(posedge clk_core);
      msg_out_ready_percent = 100;
      wait_measurements(7, earlier + 1, 2000, ok);
      if (!ok) begin
        fail("the held measurement was lost");
      end
    end
    index = last_measurement(7);
    exchange_times(7, measurements[index].t4, t1, t2, t3);
    send_message(7, measurements[index].exchange, 0, t1, t2, t3);
    identify_enabled = 1'b1;
    settle(4000);
    if (correction_cycle_of(7, measurements[index].exchange, measurements[index].cycle - 10) < 0) begin
      fail("no correction after the held measurement");
    end
    end_case();

    begin_case("gating R6: message completing an exchange after 600 idle cycles (servo gate)");
    one_exchange(7, ORDER_NO_MESSAGE, 7.0, 0.0, 0, 0, index, symbol_ps);
    while (core_cycle < measurements[index].cycle + 600) begin
      @(posedge clk_core);
    end
    $display("  message sent %0d cycles after the measurement", core_cycle - measurements[index].cycle);
    exchange_times(7, measurements[index].t4, t1, t2, t3);
    send_message(7, measurements[index].exchange, 0, t1, t2, t3);
    settle(1000);
    if (correction_cycle_of(7, measurements[index].exchange, measurements[index].cycle - 10) < 0) begin
      fail("no correction");
    end
    end_case();

    begin_case("gating R6: read-outs at every cycle offset after a measurement (corr gate closing)");
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 24; offset += 3) begin
      int earlier;
      earlier = measurement_count(6);
      identify_enabled = 1'b0;
      place_in_next_window(6, 7.0, 1500.0, 0.0, symbol_ps);
      wait_measurements(6, earlier + 1, 3 * slot_period, ok);
      index = last_measurement(6);
      while (core_cycle < measurements[index].cycle + offset) begin
        @(posedge clk_core);
      end
      identify_enabled = 1'b1;
      wait_identified(4000);
    end
    end_case();

    // R7: rx reset and ring reset, each while the affected gate is closed
    begin_case("gating R7: rx reset alone while gate peer_6 is closed, next window without stale samples");
    wait_between_windows(6, 300);
    pulse_rx_reset(6, 40.0);
    one_exchange(6, ORDER_REPORT_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
    if (index >= 0 && correction_cycle_of(6, measurements[index].exchange, measurements[index].cycle - 10) < 0) begin
      fail("no correction after the rx reset");
    end
    end_case();

    begin_case("gating R7: ring reset alone while the partition gates are closed");
    wait_between_windows(7, 300);
    ring_check_framing = 1'b0;
    pulse_ring_reset(40.0);
    ring_returned = {};
    repeat (10) @(posedge ring_clk);
    ring_check_framing = 1'b1;
    ring_read(7, 0, data);
    if (data != 0) begin
      fail($sformatf("reference register of peer 6 reads %h after ring reset, reset value 0", data));
    end
    ring_read(0, TOP_SLOT_PERIOD, data);
    if (data != 16'h1000) begin
      fail($sformatf("slot_period reads %h after ring reset, reset value 1000", data));
    end
    one_exchange(6, ORDER_REPORT_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
    one_exchange(7, ORDER_REPORT_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
    configure_peers(8'hC0, 1'b1);
    configure_top();
    one_exchange(6, ORDER_MESSAGE_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
    end_case();

    // S5: applies to a gated partition
    begin_case("gating S5: apply to a closed partition is taken, the next window uses the new table whole");
    wait_between_windows(7, 300);
    new_reference(7);
    configure_peers(8'h80, 1'b1);
    one_exchange(7, ORDER_REPORT_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
    if (windows[7].size() > 0 && !windows[7][$].newest_table) begin
      fail("the window after the apply used the old reference table");
    end
    end_case();

    begin_case("gating S5: applies at many times around windows, every window uses one table whole");
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 6; trial++) begin
      int earlier;
      earlier = measurement_count(7);
      new_reference(7);
      place_in_next_window(7, 7.0, 1500.0, 0.0, symbol_ps);
      while (now_ps() < symbol_ps - (120.0 - 60.0 * trial) * core_period_ns * 1000.0 - 2000.0) begin
        @(posedge clk_core);
      end
      configure_peers(8'h80, 1'b1);
      wait_measurements(7, earlier + 1, 3 * slot_period, ok);
      wait_identified(4000);
      if (windows[7].size() > 0) begin
        $display("  trial %0d: window used the %s table", trial, windows[7][$].newest_table ? "new" : "old");
      end
    end
    end_case();

    begin_case("gating S5: write while an apply is pending is refused and flagged until status is read");
    begin
      logic [31:0] frames [$];
      logic [31:0] returned [$];
      real symbol_ps;
      place_in_next_window(7, 7.0, 1500.0, 0.0, symbol_ps);
      while (now_ps() < symbol_ps) begin
        @(posedge clk_core);
      end
      frames = '{ring_frame(8, OP_APPLY, 0, 0), ring_frame(8, OP_WRITE, PEER_CTRL, 0)};
      ring_run(frames, returned);
      repeat (64) @(posedge ring_clk);
      ring_read(8, PEER_STATUS, data);
      if (data < 0 || !data[1]) begin
        fail($sformatf("status %h after a write during a pending apply, bit 1 expected", data));
      end
      ring_read(8, PEER_CTRL, data);
      if (data != 1) begin
        fail($sformatf("ctrl reads %h, the refused write must not change it", data));
      end
      ring_read(8, PEER_STATUS, data);
      if (data < 0 || data[1]) begin
        fail($sformatf("status %h after it was read, bit 1 must be clear", data));
      end
    end
    one_exchange(7, ORDER_REPORT_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
    end_case();

    // Steer peer 7 to values whose Booth digits use the doubled multiple (bits 100 under a digit), the
    // odd digits with 8888 and the even ones with 2222
    begin_case("gating: peer 7 steered to srv_mu 8888 and 2222, its windows against the model");
    kp_phase = 16'h0200;
    ki_phase = 16'h0000;
    half_turn = 8'h00;
    half_turn_set = 8'h80;
    configure_top();
    begin
      int wanted [2];
      int peer_phase;
      wanted = '{16'h8888, 16'h2222};
      foreach (wanted[i]) begin
        one_exchange(7, ORDER_NO_MESSAGE, 7.0, 0.0, 0, 0, index, symbol_ps);
        if (index < 0) begin
          break;
        end
        peer_phase = phase_for_mu(7, measurements[index].phase, wanted[i]);
        exchange_times(7, measurements[index].t4, t1, t2, t3);
        send_message(7, measurements[index].exchange, peer_phase, t1, t2, t3);
        settle(2000);
        if (steering[7] != wanted[i]) begin
          fail($sformatf("the phase loop gave srv_mu %h, the case needs %h", steering[7], wanted[i]));
        end
        check_next_steering(7, $sformatf("srv_mu %h", wanted[i]));
      end
    end
    half_turn_set = 8'h00;
    configure_top();
    end_case();

    // Stop rx_clk_7 from 48 cycles before a command to 4 after it, so that the command is due on a chain
    // silent for about 46 cycles: inside the 64-cycle limit the chain is alive and the slot is not skipped.
    // The command cycle c0 comes from the window's first tagged sample, captured at the second rx_clk edge
    // after the arm level rises at c0 + 1, so 2.2 to 4.3 cycles later.
    begin_case("gating: chain 7 silent for about 46 cycles when its command is due is alive, and its window runs");
    begin
      longint command;
      int earlier;
      wait_between_windows(7, 300);
      if (windows[7].size() == 0) begin
        fail("no identified window of peer 7 to place the next command");
        command = core_cycle;
      end
      else begin
        command = cycle_at_ps(rx_capture_ps[7][windows[7][$].start & LOG_MASK]) - 4;
      end
      while (command < core_cycle + 200) begin
        command += slot_period;
      end
      $display("  next command of peer 7 expected at cycle %0d", command);
      earlier = measurement_count(7);
      while (core_cycle < command - 48) begin
        @(posedge clk_core);
      end
      rx_running[7] = 1'b0;
      while (core_cycle < command + 4) begin
        @(posedge clk_core);
      end
      rx_running[7] = 1'b1;
      while (core_cycle < command + slot_period / 2) begin
        @(posedge clk_core);
      end
      if (measurement_count(7) == earlier) begin
        fail("no window in the slot whose command was due on a chain silent for about 46 cycles");
      end
      wait_identified(4000);
    end
    end_case();

    // The scheduler may take a reset level into its gate enable registers only through a clk_core
    // synchronizer. The probe on those registers gives each one that samples a change made away from a
    // core edge a random value, as a metastable flop might resolve.
    begin_case("gating: ring and rx resets of 40 ns at random points of a core cycle while every partition is idle");
    tte_top_tb_probe::enable_faults = {};
    tte_top_tb_probe::asynchronous_changes = 0;
    tte_top_tb_probe::randomized_registers = 0;
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      wait_between_windows(7, 250);
      ring_check_framing = 1'b0;
      tte_top_tb_probe::metastability_model = 1'b1;
      /*verilator unroll_disable*/
      for (int step = 0; step < 6; step++) begin
        bit ring;
        int chain;
        ring = (step == 0) || (step == 5);
        chain = (step == 0) ? -1 : 4 * round + step - 1;
        if (step == 5) begin
          chain = 6 + round;
        end

        // Assert each reset at its own point inside a core cycle
        @(posedge clk_core);
        #($urandom_range(1, int'(core_period_ns * 1000.0) - 1) / 1000.0);
        if (ring) begin
          ring_rst_n = 1'b0;
        end
        if (chain >= 0) begin
          if (ring) begin
            @(posedge clk_core);
            #($urandom_range(1, int'(core_period_ns * 1000.0) - 1) / 1000.0);
          end
          rx_rst_n[chain] = 1'b0;
        end
        #40.0;
        ring_rst_n = 1'b1;
        rx_rst_n = '1;
        if (ring && chain >= 0) begin
          $display("  ring_rst_n and rx_rst_n_%0d asserted and released at cycle %0d", chain, core_cycle);
        end
        else if (ring) begin
          $display("  ring_rst_n asserted and released at cycle %0d", core_cycle);
        end
        else begin
          $display("  rx_rst_n_%0d asserted and released at cycle %0d", chain, core_cycle);
        end
        repeat (25) @(posedge clk_core);
      end
      tte_top_tb_probe::metastability_model = 1'b0;
      repeat (20) @(posedge ring_clk);
      ring_returned = {};
      ring_check_framing = 1'b1;
    end
    $display("  %0d changes of a gate enable register's input away from a core edge, %0d registers given a random value",
             tte_top_tb_probe::asynchronous_changes, tte_top_tb_probe::randomized_registers);
    if (tte_top_tb_probe::enable_probes == 0) begin
      if (require_probes) begin
        fail("no probe on the scheduler's gate enable registers, which this run requires");
      end
      $display("  note: this build has no probe on the scheduler, so the gate enable registers are not modelled");
    end
    foreach (tte_top_tb_probe::enable_faults[i]) begin
      if (i < 8) begin
        fail($sformatf("gate enable and open flag disagree after sampling an asynchronous reset level: %s",
                       tte_top_tb_probe::enable_faults[i]));
      end
    end
    if (tte_top_tb_probe::enable_faults.size() > 8) begin
      fail($sformatf("%0d more disagreements of a gate enable and its open flag", tte_top_tb_probe::enable_faults.size() - 8));
    end
    check_gate_pulses();
    one_exchange(6, ORDER_REPORT_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
    one_exchange(7, ORDER_MESSAGE_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
    end_case();
  endtask

  // Fail for every runt pulse that a clock gate passed
  task automatic check_gate_pulses();
    foreach (tte_top_tb_probe::gate_faults[i]) begin
      if (i < 8) begin
        fail(tte_top_tb_probe::gate_faults[i]);
      end
    end
    if (tte_top_tb_probe::gate_faults.size() > 8) begin
      fail($sformatf("%0d more runt pulses at clock gates", tte_top_tb_probe::gate_faults.size() - 8));
    end
    tte_top_tb_probe::gate_faults = {};
  endtask

  // Fail when the port held a message for the differencing unit longer than the interface allows
  // The limit is 16 cycles (Latten-TTE interface, Messages).
  task automatic check_message_hold();
    $display("  longest message wait %0d cycles in the park and %0d in the port", tte_top_tb_probe::longest_message_park,
             tte_top_tb_probe::longest_message_hold);
    if (require_probes && (tte_top_tb_probe::hold_probes == 0 || tte_top_tb_probe::park_probes == 0
                           || tte_top_tb_probe::gate_probes == 0)) begin
      fail("no probe on the message port, the park or the clock gates, which this run requires");
    end
    if (tte_top_tb_probe::longest_message_park > 16 || tte_top_tb_probe::longest_message_hold > 16) begin
      fail($sformatf("a message waited %0d cycles in the park and %0d in the port, the interface allows 16",
                     tte_top_tb_probe::longest_message_park, tte_top_tb_probe::longest_message_hold));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // test=readout
  // ---------------------------------------------------------------------------------------------

  // Hold a directed beat on msg_in until it is taken, and return the cycle of the take
  task automatic offer_directed(input logic [127:0] beat, output longint taken);
    msg_in_data = beat;
    msg_in_valid = 1'b1;
    do begin
      @(posedge clk_core);
    end while (msg_in_ready !== 1'b1);
    #0.01;
    taken = ready_cycle;
  endtask

  // Offer a beat of an unknown type at an idle port, leave msg_in_valid low for a gap, offer a read request,
  // and offer a second one in the cycle after the first is taken. From the second cycle after the first is
  // taken, the second may be taken only once the first read-out's last beat can be in an output register.
  task automatic read_after_unknown_beat(input int gap, input int buffer, input int peer, input int address);
    longint unknown_taken;
    longint first_taken;
    longint second_taken;
    int waited;
    read_window_t first;

    // Wait for an idle port and a closed msg gate, and keep queued beats back meanwhile
    wait_identified(4000);
    while (msg_in_queue.size() > 0 || msg_first_queue.size() > 0 || msg_in_valid) begin
      @(posedge clk_core);
    end
    msg_in_pause = 1'b1;
    repeat (60) @(posedge clk_core);
    corr_reads = {};
    ts_reads = {};

    @(negedge clk_core);
    #0.05;
    offer_directed({4'hF, 124'h0}, unknown_taken);
    @(negedge clk_core);
    #0.05;
    if (gap > 0) begin
      msg_in_valid = 1'b0;
      repeat (gap) @(negedge clk_core);
      #0.05;
    end
    offer_directed(read_beat(peer, buffer, address), first_taken);
    @(negedge clk_core);
    #0.05;
    offer_directed(read_beat(peer, buffer, address), second_taken);
    @(negedge clk_core);
    #0.05;
    msg_in_valid = 1'b0;
    msg_in_pause = 1'b0;

    // Wait for both answers
    waited = 0;
    while (corr_reads.size() + ts_reads.size() < 2 && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    if (corr_reads.size() + ts_reads.size() != 2) begin
      fail($sformatf("%0d answers to two read requests", corr_reads.size() + ts_reads.size()));
    end
    corr_reads = {};
    ts_reads = {};
    first.end_cycle = -1;
    foreach (read_windows_closed[i]) begin
      if (read_windows_closed[i].taken == first_taken) begin
        first = read_windows_closed[i];
      end
    end
    $display("  %s read after a gap of %0d: taken %0d cycles after the unknown beat, msg_in_ready 1 again at %s, last beat in an output register from +%0d, second request taken at +%0d",
             (buffer == 1) ? "timestamp" : "correlation", gap, first_taken - unknown_taken,
             (first.first_ready < 0) ? "its end" : $sformatf("+%0d", first.first_ready - unknown_taken),
             first.end_cycle - unknown_taken, second_taken - unknown_taken);
    if (first.end_cycle < 0) begin
      fail("the first read-out was not seen on msg_out");
    end
    else if (second_taken >= first_taken + 2 && second_taken < first.end_cycle) begin
      fail($sformatf("a second read request was taken %0d cycles after the first, %0d cycles before the first read-out's last beat can be in an output register",
                     second_taken - first_taken, first.end_cycle - second_taken));
    end
  endtask

  task automatic test_readout();
    int index;
    real symbol_ps;
    logic [63:0] word;
    logic [63:0] first_word [LAGS];
    bit seen_new [LAGS];
    bit ok;
    ts_data_t timestamp;
    int reads;
    int changed;

    begin_case("readout: peers 0 and 5 configured, exchanges completed");
    kp_time = 16'h0100;
    ki_time = 16'h0010;
    half_turn_set = 8'h00;
    cross_latency = nominal_cross_latency;
    standard_start(8'h21, 900, 150, 400);
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      one_exchange(0, ORDER_REPORT_FIRST, 7.0, 0.1, 0, 0, index, symbol_ps);
      one_exchange(5, ORDER_MESSAGE_FIRST, 7.0, 0.1, 0, 0, index, symbol_ps);
    end
    end_case();

    begin_case("readout: correlation words of several events read again over the message port");
    msg_out_ready_percent = 60;
    /*verilator unroll_disable*/
    for (int k = 0; k < PEERS; k += 5) begin
      foreach (windows[k][w]) begin
        if (window_of(k, windows[k][w].exchange, windows[k][w].measurement.cycle - 1) != w) begin
          continue;
        end
        /*verilator unroll_disable*/
        for (int lag = 0; lag < LAGS; lag++) begin
          read_corr_word(k, (windows[k][w].exchange << 4) | lag, word, ok);
          if (!ok || word !== windows[k][w].words[lag]) begin
            fail($sformatf("peer %0d event %0d lag %0d reads %h, buffer word %h", k, windows[k][w].exchange, lag, word,
                           windows[k][w].words[lag]));
          end
        end
      end
    end
    end_case();

    begin_case("readout: timestamp words of completed exchanges, three consecutive beats");
    /*verilator unroll_disable*/
    for (int k = 0; k < PEERS; k += 5) begin
      foreach (done_updates[k][i]) begin
        bit newest;
        newest = 1'b1;
        /*verilator unroll_disable*/
        for (int j = i + 1; j < done_updates[k].size(); j++) begin
          if (done_updates[k][j].exchange == done_updates[k][i].exchange) begin
            newest = 1'b0;
          end
        end
        if (!newest) begin
          continue;
        end
        read_ts_word(k, done_updates[k][i].exchange, timestamp, ok);
        if (!ok) begin
          fail($sformatf("no timestamp read data for peer %0d exchange %0d", k, done_updates[k][i].exchange));
        end
        else if (timestamp.t1 !== done_updates[k][i].t1 || timestamp.t2 !== done_updates[k][i].t2
                 || timestamp.t3 !== done_updates[k][i].t3 || timestamp.t4 !== done_updates[k][i].t4) begin
          fail($sformatf("peer %0d exchange %0d: buffer holds %h %h %h %h", k, done_updates[k][i].exchange,
                         timestamp.t1, timestamp.t2, timestamp.t3, timestamp.t4));
        end
      end
    end
    msg_out_ready_percent = 100;
    end_case();

    // An unknown beat, an idle gap, a read request and a second one held behind it, at an idle port
    begin_case("readout: read requests after an unknown beat and a gap of 0 to 2 cycles, msg_in_ready until the read-out");
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 6; trial++) begin
      int buffer;
      int address;
      buffer = (trial < 3) ? 1 : 0;
      address = (buffer == 1) ? done_updates[0][$].exchange : ((windows[0][$].exchange << 4) | trial);
      read_after_unknown_beat(trial % 3, buffer, 0, address);
    end
    end_case();

    // A read-out meets the report's writes: each read returns the old word or the new one, never a
    // mixture, the change happens once, and the last reads return the written word
    begin_case("readout: read-outs of a correlation buffer while a report writes it");
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 2; trial++) begin
      int earlier;
      int event_number;
      real window_ps;
      longint stop_cycle;
      earlier = measurement_count(0);
      identify_enabled = 1'b0;
      place_in_window(0, 7.0, 1500.0, 0.0, symbol_ps, event_number);
      /*verilator unroll_disable*/
      for (int lag = 0; lag < LAGS; lag++) begin
        read_corr_word(0, (event_number << 4) | lag, first_word[lag], ok);
        seen_new[lag] = 1'b0;
      end
      window_ps = symbol_ps - (7.0 * LAGS / 16.0 - 1.0) * RX_PERIOD_PS;
      while (now_ps() < window_ps + 150.0 * core_period_ns * 1000.0) begin
        @(posedge clk_core);
      end
      reads = 0;
      changed = 0;
      stop_cycle = -1;
      while (stop_cycle < 0 || core_cycle < stop_cycle) begin
        int lag;
        lag = (reads + trial) % LAGS;
        read_corr_word(0, (event_number << 4) | lag, word, ok);
        reads++;
        if (!ok) begin
          fail("read-out not answered");
          break;
        end
        if (word !== first_word[lag]) begin
          if (seen_new[lag]) begin
            fail($sformatf("lag %0d changed a second time during the report (%h)", lag, word));
          end
          else begin
            changed++;
          end
          seen_new[lag] = 1'b1;
          first_word[lag] = word;
        end
        if (stop_cycle < 0 && measurement_count(0) > earlier
            && measurements[last_measurement(0)].exchange == event_number) begin
          stop_cycle = core_cycle + 60;
        end
        if (reads > 2000) begin
          fail("the report did not arrive during the read-outs");
          break;
        end
      end
      // Read every lag once more after the report
      /*verilator unroll_disable*/
      for (int lag = 0; lag < LAGS; lag++) begin
        read_corr_word(0, (event_number << 4) | lag, word, ok);
        if (ok && word !== first_word[lag]) begin
          if (seen_new[lag]) begin
            fail($sformatf("lag %0d changed a second time after the report (%h)", lag, word));
          end
          seen_new[lag] = 1'b1;
          first_word[lag] = word;
        end
      end
      identify_enabled = 1'b1;
      wait_identified(4000);
      $display("  trial %0d: %0d read-outs during the report, %0d words changed while it was written", trial, reads, changed);
      if (windows[0].size() > 0 && windows[0][$].exchange == event_number) begin
        /*verilator unroll_disable*/
        for (int lag = 0; lag < LAGS; lag++) begin
          if (first_word[lag] !== windows[0][$].words[lag]) begin
            fail($sformatf("lag %0d: last read-out %h, written word %h", lag, first_word[lag], windows[0][$].words[lag]));
          end
        end
      end
      else begin
        fail("the report's window was not identified");
      end
    end
    end_case();

    // Read back every top register and three missing addresses
    begin_case("readout: every top register reads back what was written, a missing address reads zero");
    begin
      logic [31:0] frames [$];
      logic [31:0] returned [$];
      int addresses [$];
      int written [$];
      int expected;
      addresses = {};
      written = {};
      frames = {};
      /*verilator unroll_disable*/
      for (int address = TOP_SLOT_PERIOD; address <= TOP_HALF_TURN_SET; address++) begin
        addresses.push_back(address);
        written.push_back((16'hA5C3 ^ (address * 16'h0B1D)) & 16'hFFFF);
        frames.push_back(ring_frame(0, OP_WRITE, address, written[$]));
      end
      ring_run(frames, returned);
      frames = {};
      foreach (addresses[i]) begin
        frames.push_back(ring_frame(0, OP_READ, addresses[i], 0));
      end
      frames.push_back(ring_frame(0, OP_READ, 8'h12, 0));
      frames.push_back(ring_frame(0, OP_READ, 8'h80, 0));
      frames.push_back(ring_frame(0, OP_READ, 8'hFF, 0));
      ring_run(frames, returned);
      foreach (returned[i]) begin
        if (i < addresses.size()) begin
          expected = written[i];
          if (addresses[i] == TOP_PEER_ENABLE || addresses[i] == TOP_HALF_TURN || addresses[i] == TOP_HALF_TURN_SET) begin
            expected = expected & 16'h00FF;
          end
        end
        else begin
          expected = 0;
        end
        if (int'(returned[i][15:0]) != expected) begin
          fail($sformatf("top register %h reads %h, expected %h", frames[i][23:16], returned[i][15:0], expected));
        end
      end
      $display("  %0d registers and 3 missing addresses read back", addresses.size());
    end
    configure_top();
    end_case();

    // A core reset keeps the shadow registers but clears the apply handshakes, so a partition opens no
    // window until the host applies again. Two rounds make the acknowledge toggle 1 at one of the resets.
    begin_case("readout: after a core reset alone, peer 5 opens no window until its apply is sent again");
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      int earlier_0;
      int earlier_5;
      core_reset_alone(40.0);
      configure_top();
      load_time(64'h0000_6000_0000_0000 + core_cycle * 64'd61681);
      configure_peers(8'h01, 1'b0);
      earlier_0 = measurement_count(0);
      earlier_5 = measurement_count(5);
      repeat (3 * slot_period) @(posedge clk_core);
      wait_identified(4000);
      $display("  round %0d: %0d measurements of peer 0 and %0d of peer 5 before its apply", round,
               measurement_count(0) - earlier_0, measurement_count(5) - earlier_5);
      if (measurement_count(0) == earlier_0) begin
        fail("peer 0 measured nothing after its apply");
      end
      if (measurement_count(5) != earlier_5) begin
        fail("peer 5 opened a window after the core reset without a new apply");
      end
      configure_peers(8'h20, 1'b0);
      one_exchange(5, ORDER_REPORT_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
    end
    end_case();

    // A ring reset clears the shadow registers and the apply handshakes, and the core copies keep the
    // set applied last. Two rounds again, so that the acknowledge toggle was 1 at one of the resets.
    begin_case("readout: after a ring reset alone, peers 0 and 5 run on with the set applied last");
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      wait_between_windows(5, 100);
      ring_check_framing = 1'b0;
      pulse_ring_reset(40.0);
      ring_returned = {};
      repeat (10) @(posedge ring_clk);
      ring_check_framing = 1'b1;
      one_exchange(0, ORDER_REPORT_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
      one_exchange(5, ORDER_REPORT_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
      configure_peers(8'h21, 1'b1);
      configure_top();
    end
    end_case();
  endtask


  // ---------------------------------------------------------------------------------------------
  // test=resets
  // ---------------------------------------------------------------------------------------------

  // After a reset of some domains: restore what the reset cleared and prove one exact exchange per peer
  // Run recover_and_check in its own process so that the simulator builds its body once
  logic [7:0] recover_and_check_mask;
  bit recover_and_check_core_was_reset;
  bit recover_and_check_ring_was_reset;
  string recover_and_check_label;
  int recover_and_check_requests = 0;
  bit recover_and_check_lock = 1'b0;
  int recover_and_check_served = 0;

  initial begin
    forever begin
      wait (recover_and_check_requests != recover_and_check_served);
      recover_and_check_job(recover_and_check_mask, recover_and_check_core_was_reset, recover_and_check_ring_was_reset, recover_and_check_label);
      recover_and_check_served++;
    end
  end

  task automatic recover_and_check(input logic [7:0] mask, input bit core_was_reset, input bit ring_was_reset, input string label);
    while (recover_and_check_lock) begin
      @(posedge clk_core);
    end
    recover_and_check_lock = 1'b1;
    recover_and_check_mask = mask;
    recover_and_check_core_was_reset = core_was_reset;
    recover_and_check_ring_was_reset = ring_was_reset;
    recover_and_check_label = label;
    recover_and_check_requests++;
    wait (recover_and_check_served == recover_and_check_requests);
    recover_and_check_lock = 1'b0;
  endtask

  task automatic recover_and_check_job(input logic [7:0] mask, input bit core_was_reset, input bit ring_was_reset,
                                   input string label);
    int index;
    real symbol_ps;
    repeat (10) @(posedge ring_clk);
    ring_returned = {};
    if (core_was_reset) begin
      load_time(64'h0000_6000_0000_0000 + core_cycle * 64'd61681);
    end
    if (ring_was_reset) begin
      configure_peers(mask, 1'b1);
      configure_top();
    end
    else if (core_was_reset) begin
      configure_peers(mask, 1'b0);
      configure_top();
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < PEERS; k++) begin
      if (mask[k]) begin
        one_exchange(k, ORDER_REPORT_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
        if (index >= 0 && correction_cycle_of(k, measurements[index].exchange, measurements[index].cycle - 10) < 0) begin
          fail($sformatf("%s: no correction for peer %0d", label, k));
        end
      end
    end
  endtask

  task automatic test_resets();
    int index;
    real symbol_ps;
    bit ok;
    int data;
    int earlier;
    logic [31:0] frames [$];
    logic [31:0] returned [$];
    int ready_cycle;

    begin_case("resets: peers 1 and 2 configured; chain 5 enabled with a clock that never runs (R8)");
    kp_time = 16'h0100;
    ki_time = 16'h0010;
    half_turn_set = 8'h00;
    cross_latency = nominal_cross_latency;
    standard_start(8'h26, 700, 120, 150);
    one_exchange(1, ORDER_REPORT_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
    one_exchange(2, ORDER_REPORT_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
    if (measurement_count(5) != 0) begin
      fail($sformatf("%0d measurements from chain 5, whose rx_clk never ran", measurement_count(5)));
    end
    end_case();

    // Each reset alone in mid-traffic
    begin_case("resets: core_rst_n alone in mid-window with a message held");
    one_exchange(1, ORDER_NO_MESSAGE, 7.0, 0.0, 0, 0, index, symbol_ps);
    place_in_next_window(1, 7.0, 1500.0, 0.0, symbol_ps);
    while (now_ps() < symbol_ps + 20.0 * RX_PERIOD_PS) begin
      @(posedge clk_core);
    end
    core_reset_alone(40.0);
    recover_and_check(8'h06, 1'b1, 1'b0, "after core reset");
    end_case();

    begin_case("resets: ring_rst_n alone with frames in flight and windows running");
    frames = {};
    /*verilator unroll_disable*/
    for (int a = 0; a < 8; a++) begin
      frames.push_back(ring_frame(2, OP_READ, a, 0));
    end
    foreach (frames[i]) begin
      ring_send_queue.push_back(frames[i]);
    end
    repeat (13) @(posedge ring_clk);
    ring_check_framing = 1'b0;
    pulse_ring_reset(40.0);
    repeat (12) @(posedge ring_clk);
    ring_send_queue = {};
    repeat (20) @(posedge ring_clk);
    ring_returned = {};
    ring_check_framing = 1'b1;
    one_exchange(2, ORDER_REPORT_FIRST, 7.0, 0.0, 0, 0, index, symbol_ps);
    recover_and_check(8'h06, 1'b0, 1'b1, "after ring reset");
    end_case();

    begin_case("resets: rx_rst_n_1 alone in mid-window, the window is abandoned and chain 2 runs on");
    earlier = measurement_count(1);
    place_in_next_window(1, 7.0, 1500.0, 0.0, symbol_ps);
    while (now_ps() < symbol_ps + 30.0 * RX_PERIOD_PS) begin
      @(posedge clk_core);
    end
    pulse_rx_reset(1, 40.0);
    repeat (500) @(posedge clk_core);
    wait_identified(4000);
    foreach (measurements[i]) begin
      if (i >= 0 && measurements[i].peer == 1 && measurements[i].cycle > core_cycle - 500) begin
        fail("a measurement came from the window cut by the rx reset");
      end
    end
    recover_and_check(8'h06, 1'b0, 1'b0, "after rx reset");
    end_case();

    // First cycle after each reset ends
    begin_case("resets: read request offered in the first cycle after core_rst_n rises");
    #0.2;
    core_rst_n = 1'b0;
    tod_reset_segment(core_cycle);
    #40.0;
    @(negedge clk_core);
    core_rst_n = 1'b1;
    msg_send(read_beat(1, 0, 0));
    ready_cycle = 0;
    /*verilator unroll_disable*/
    for (int c = 1; c <= 20; c++) begin
      @(posedge clk_core);
      if (msg_in_ready === 1'b1 && ready_cycle == 0) begin
        ready_cycle = c;
      end
    end
    $display("  msg_in_ready first high %0d cycles after core_rst_n rose", ready_cycle);
    if (ready_cycle != 0 && ready_cycle < 4) begin
      fail($sformatf("msg_in_ready rose %0d cycles after the reset, no earlier than the fourth allowed", ready_cycle));
    end
    begin
      logic [63:0] word;
      int waited;
      waited = 0;
      while (corr_reads.size() == 0 && waited < 500) begin
        @(posedge clk_core);
        waited++;
      end
      if (corr_reads.size() != 1) begin
        fail($sformatf("%0d answers to the read request offered at the end of reset", corr_reads.size()));
      end
      corr_reads = {};
    end
    scoreboard_reset();
    recover_and_check(8'h06, 1'b1, 1'b0, "after the first-cycle access");
    end_case();

    begin_case("resets: ring frame started in the first cycle after ring_rst_n rises is dropped whole");
    ring_check_framing = 1'b0;
    #0.2;
    ring_rst_n = 1'b0;
    #40.0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_returned = {};
    ring_send_queue.push_back(ring_frame(0, OP_WRITE, TOP_SLOT_OFFSET + 7, 16'h0123));
    repeat (20) @(posedge ring_clk);
    ring_check_framing = 1'b1;
    if (ring_returned.size() != 0) begin
      fail($sformatf("%0d frames left the ring from a frame cut by the end of reset", ring_returned.size()));
    end
    ring_returned = {};
    ring_read(0, TOP_SLOT_OFFSET + 7, data);
    if (data != 0) begin
      fail($sformatf("slot_offset_7 reads %h; the cut frame must write nothing", data));
    end
    recover_and_check(8'h06, 1'b0, 1'b1, "after the cut frame");
    end_case();

    begin_case("resets: tod_in_strobe in the cycle reset asserts and in the first cycle after it is ignored");
    @(negedge clk_core);
    tod_in_time = 64'h0000_7000_0000_0000;
    tod_in_strobe = 1'b1;
    #0.2;
    #0.2;
    core_rst_n = 1'b0;
    tod_reset_segment(core_cycle);
    @(negedge clk_core);
    tod_in_strobe = 1'b0;
    #40.0;
    @(negedge clk_core);
    core_rst_n = 1'b1;
    tod_in_strobe = 1'b1;
    @(negedge clk_core);
    tod_in_strobe = 1'b0;
    scoreboard_reset();
    /*verilator unroll_disable*/
    for (int k = 0; k < PEERS; k++) begin
      done_updates[k] = {};
    end
    repeat (20) @(posedge clk_core);
    configure_peers(8'h06, 1'b0);
    configure_top();
    expect_silence(1, "strobes at the edges of the reset");
    load_time(64'h0000_7000_0000_0000);
    end_case();

    // Minimum length, alone and together, from random points in the traffic
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 5; trial++) begin
      int which;
      which = (trial == 4) ? 7 : $urandom_range(1, 6);
      begin_case($sformatf("resets: 40 ns pulse of %s%s%s at a random point",
                           which[0] ? "core " : "", which[1] ? "ring " : "", which[2] ? "rx_1 " : ""));
      repeat ($urandom_range(10, slot_period)) @(posedge clk_core);
      if (which[1]) begin
        ring_check_framing = 1'b0;
      end
      if (which[0]) begin
        #0.2;
        core_rst_n = 1'b0;
        tod_reset_segment(core_cycle);
      end
      if (which[1]) begin
        #0.2;
        ring_rst_n = 1'b0;
      end
      if (which[2]) begin
        rx_rst_n[1] = 1'b0;
      end
      #40.0;
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      rx_rst_n[1] = 1'b1;
      if (which[0]) begin
        reset_end_cycle = core_cycle;
        wait_identified(3000);
        scoreboard_reset();
        /*verilator unroll_disable*/
        for (int k = 0; k < PEERS; k++) begin
          done_updates[k] = {};
        end
      end
      repeat (20) @(posedge ring_clk);
      ring_send_queue = {};
      ring_returned = {};
      ring_check_framing = 1'b1;
      recover_and_check(8'h06, which[0], which[1], "after the pulse");
      end_case();
    end

    // A reset in each ring cycle of an apply handshake
    begin_case("resets: core or ring reset in each ring cycle of an apply crossing");
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 8; offset++) begin
      ring_send_queue.push_back(ring_frame(2, OP_APPLY, 0, 0));
      repeat (5 + offset) @(posedge ring_clk);
      @(negedge ring_clk);
      if (offset % 2 == 0) begin
        #0.2;
        core_rst_n = 1'b0;
        tod_reset_segment(core_cycle);
        #40.0;
        core_rst_n = 1'b1;
      end
      else begin
        ring_check_framing = 1'b0;
        #0.2;
        ring_rst_n = 1'b0;
        #40.0;
        ring_rst_n = 1'b1;
      end
      repeat (80) @(posedge ring_clk);
      ring_returned = {};
      ring_check_framing = 1'b1;
      ring_read(2, PEER_STATUS, data);
      if (data < 0 || data[0]) begin
        fail($sformatf("peer 1 status %h after a reset in ring cycle %0d of an apply: still pending", data, offset));
      end
      ring_read(2, PEER_STATUS, data);
    end
    wait_identified(3000);
    scoreboard_reset();
    /*verilator unroll_disable*/
    for (int k = 0; k < PEERS; k++) begin
      done_updates[k] = {};
    end
    recover_and_check(8'h06, 1'b1, 1'b1, "after the apply crossing resets");
    end_case();

    // R8: a chain stopped and restarted under reset
    begin_case("resets R8: chain 2 stopped, reset, restarted, and released");
    wait_between_windows(2, 50);
    rx_running[2] = 1'b0;
    repeat (200) @(posedge clk_core);
    rx_rst_n[2] = 1'b0;
    repeat (100) @(posedge clk_core);
    rx_running[2] = 1'b1;
    #40.0;
    rx_rst_n[2] = 1'b1;
    recover_and_check(8'h04, 1'b0, 1'b0, "after the restart");
    end_case();

    begin_case("resets R8: chain 2 stopped in mid-window, the window is abandoned");
    begin
      int stopped_exchange;
      place_in_window(2, 7.0, 1500.0, 0.0, symbol_ps, stopped_exchange);
      while (now_ps() < symbol_ps + 20.0 * RX_PERIOD_PS) begin
        @(posedge clk_core);
      end
      rx_running[2] = 1'b0;
      repeat (600) @(posedge clk_core);
      foreach (measurements[i]) begin
        if (measurements[i].peer == 2 && measurements[i].exchange == stopped_exchange
            && measurements[i].cycle > core_cycle - 900) begin
          fail($sformatf("a measurement came from window %0d, whose rx_clk stopped", stopped_exchange));
        end
      end
    end
    rx_rst_n[2] = 1'b0;
    rx_running[2] = 1'b1;
    #40.0;
    rx_rst_n[2] = 1'b1;
    recover_and_check(8'h04, 1'b0, 1'b0, "after the stopped window");
    if (measurement_count(5) != 0) begin
      fail("chain 5, whose rx_clk never ran, produced a measurement");
    end
    end_case();

    // R9: reset at each phase of a transfer
    begin_case("resets R9: core reset while a read request waits on msg_in and while msg_out is held");
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 3; phase++) begin
      int answers;
      corr_reads = {};
      msg_out_ready_percent = (phase == 2) ? 0 : 100;
      msg_send(read_beat(1, 0, 0));
      repeat (phase) @(posedge clk_core);
      #0.3;
      #0.2;
      core_rst_n = 1'b0;
      tod_reset_segment(core_cycle);
      #40.0;
      core_rst_n = 1'b1;
      msg_out_ready_percent = 100;
      repeat (200) @(posedge clk_core);
      answers = corr_reads.size();
      $display("  reset %0d cycles after the request: %0d answers", phase, answers);
      if (answers > 1) begin
        fail("a read request was answered twice around a reset");
      end
      if (msg_in_queue.size() != 0 || msg_in_valid) begin
        fail("the offered beat was never taken after the reset");
      end
    end
    // Drop the answer to the last phase's request, or a later read of the same address takes it
    corr_reads = {};
    wait_identified(3000);
    scoreboard_reset();
    /*verilator unroll_disable*/
    for (int k = 0; k < PEERS; k++) begin
      done_updates[k] = {};
    end
    recover_and_check(8'h06, 1'b1, 1'b0, "after the message port resets");
    end_case();

    begin_case("resets R9: ring reset at each byte of a frame, nothing partial leaves the ring");
    /*verilator unroll_disable*/
    for (int cut = 0; cut < 5; cut++) begin
      ring_send_queue.push_back(ring_frame(0, OP_WRITE, TOP_SLOT_OFFSET + 7, 16'h0055 + cut));
      @(posedge ring_in_valid);
      repeat (cut) @(posedge ring_clk);
      #1.0;
      #0.2;
      ring_rst_n = 1'b0;
      #40.0;
      ring_rst_n = 1'b1;
      repeat (30) @(posedge ring_clk);
      if (ring_returned.size() != 0) begin
        fail($sformatf("a frame cut at byte %0d left the ring", cut));
      end
      ring_returned = {};
      ring_read(0, TOP_SLOT_OFFSET + 7, data);
      if (data != 0) begin
        fail($sformatf("a frame cut at byte %0d wrote slot_offset_7 (%h)", cut, data));
      end
    end
    recover_and_check(8'h06, 1'b0, 1'b1, "after the cut frames");
    end_case();
  endtask

  // ---------------------------------------------------------------------------------------------
  // test=reduced_clock
  // ---------------------------------------------------------------------------------------------

  // At 2.5 ns a 40 ns rx reset and the chain's restart end well inside the 32-cycle heartbeat limit,
  // so only the reset itself can abandon the window. The FIFO can't keep up at this period and the
  // time of day still counts 16/17 ns per cycle, so windows are counted here, never identified.
  task automatic test_reduced_clock();
    localparam int SLOT = 1200;
    bit ok;
    int first;
    int earlier;
    longint cut_cycle;
    longint last_allowed;

    begin_case("reduced clock: chain 6 alone with clk_core at 2.5 ns, a window without a reset gives a measurement");
    identify_enabled = 1'b0;
    cross_latency = nominal_cross_latency;
    standard_start(8'h40, SLOT, 300, 0);
    wait_measurements(6, 1, 3 * SLOT, ok);
    if (!ok) begin
      fail("no measurement from chain 6 at the reduced clock");
    end
    end_case();

    begin_case("reduced clock: rx_rst_n_6 for 40 ns (16 core cycles) while a window waits for its first sample, the window is abandoned");
    first = last_measurement(6);

    // Starve the next window: its command comes one slot after the last one, before this measurement's cycle plus a slot
    rx_quiet[6] = 1'b1;
    earlier = measurement_count(6);
    while (core_cycle < ((first < 0) ? core_cycle : measurements[first].cycle + SLOT)) begin
      @(posedge clk_core);
    end
    cut_cycle = core_cycle;
    pulse_rx_reset(6, 40.0);

    // Restart the samples; a window still open after the reset would now take them and report
    repeat (100) @(posedge clk_core);
    rx_quiet[6] = 1'b0;
    last_allowed = cut_cycle + SLOT / 2 + 300;
    while (core_cycle < last_allowed) begin
      @(posedge clk_core);
    end
    $display("  %0d measurements from chain 6 in the %0d cycles after the rx reset", measurement_count(6) - earlier,
             core_cycle - cut_cycle);
    if (measurement_count(6) != earlier) begin
      fail("a measurement came from the window cut by the rx reset");
    end
    end_case();

    begin_case("reduced clock: chain 6 runs on after the rx reset");
    wait_measurements(6, earlier + 1, 2 * SLOT, ok);
    if (!ok) begin
      fail("no measurement from chain 6 after the rx reset");
    end
    end_case();
  endtask

  // ---------------------------------------------------------------------------------------------
  // test=rx_clock_stop
  // ---------------------------------------------------------------------------------------------

  // Timing of the case in core cycles from the release
  // The slot matches in cycle 30, two cycles after the earliest copy of the applied top registers, and the
  // command follows in cycle 72, 61 cycles after the scheduler last saw a heartbeat edge. The copy cycle and
  // the slot count after a core reset are set by the design, so if either moves by more than two cycles the
  // command is skipped and the case fails for want of a measurement.
  localparam int STOP_SLOT_OFFSET = 26;
  localparam int STOP_COMMAND_CYCLES = 72;
  localparam int STOP_RESTART_CYCLES = 8;

  task automatic test_rx_clock_stop();
    bit ok;
    real release_ps;
    real seventh_edge_ps;
    real gap_ps;
    real restart_ps [3];
    real position;
    real crossing;
    real earliest_read;
    real latest_read;
    longint gap_edge;
    longint release_cycle;
    longint expected_start;
    int index;
    int earlier;
    int status;
    int mu_candidates [$];
    logic [31:0] frames [$];
    logic [31:0] returned [$];
    window_record_t record;

    begin_case("rx clock stop: rx_clk_0 stops after one edge between the FIFO clear and its write-side release, and restarts after the first command");
    identify_enabled = 1'b0;
    cross_latency = nominal_cross_latency;
    standard_start(8'h01, 4096, STOP_SLOT_OFFSET, 0);

    // Pick a release 0.3 ns before a ring edge with one rx_clk_0 edge 0.3 to 1.8 ns after the 7th core edge
    // The edge then falls after the clear release of a partition released on the first core edge and
    // before the 9th core edge, where the clear of three synchronizer stages, two rx reset flops and the
    // 4-cycle hold ends. The edge before it comes before the 7th core edge.
    release_ps = -1.0;
    seventh_edge_ps = 0.0;
    gap_ps = 0.0;
    gap_edge = 0;
    /*verilator unroll_disable*/
    for (longint ring_edge = $rtoi((now_ps() + 80000.0) / 10000.0); ring_edge < $rtoi(now_ps() / 10000.0) + 200; ring_edge++) begin
      real candidate_ps;
      real first_ps;
      longint number;
      candidate_ps = 5000.0 + 10000.0 * ring_edge - 300.0;
      first_ps = core_edge_ns * 1000.0 + $ceil((candidate_ps - core_edge_ns * 1000.0) / (STOP_PERIOD_NS * 1000.0))
                 * STOP_PERIOD_NS * 1000.0;
      seventh_edge_ps = first_ps + 6.0 * STOP_PERIOD_NS * 1000.0;
      number = rx_edge_number[0];
      while (rx_edge_ps(0, number) <= seventh_edge_ps + 300.0) begin
        number++;
      end
      if (rx_edge_ps(0, number) < seventh_edge_ps + 1800.0 && rx_edge_ps(0, number - 1) < seventh_edge_ps - 200.0) begin
        release_ps = candidate_ps;
        gap_edge = number;
        gap_ps = rx_edge_ps(0, number);
        break;
      end
    end
    if (release_ps < 0.0) begin
      fail("no ring edge found with an rx_clk_0 edge just after the 7th core edge of the release");
      end_case();
      return;
    end

    // Reset the core for 50 ns
    #((release_ps - 50000.0 - now_ps()) / 1000.0);
    core_rst_n = 1'b0;
    tod_reset_segment(core_cycle);
    #((release_ps - now_ps()) / 1000.0);
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    scoreboard_reset();
    /*verilator unroll_disable*/
    for (int k = 0; k < PEERS; k++) begin
      done_updates[k] = {};
    end
    $display("  core_rst_n released at %.1f ns, rx_clk_0 edge %.3f ns after the 7th core edge", release_ps / 1000.0,
             (gap_ps - seventh_edge_ps) / 1000.0);

    // Apply the top and partition 0 as early as the ring allows
    // The top's frame reaches its node on the 2nd ring edge after the release and is taken on the 6th,
    // one edge after the core side's out-of-reset flag has crossed.
    frames = '{ring_frame(0, OP_APPLY, 0, 0), ring_frame(1, OP_APPLY, 0, 0)};
    foreach (frames[i]) begin
      ring_send_queue.push_back(frames[i]);
    end

    // Stop rx_clk_0 after the edge between the two clear releases
    #((gap_ps + 100.0 - now_ps()) / 1000.0);
    if (rx_clk[0] !== 1'b1 || rx_edge_number[0] != gap_edge + 1) begin
      fail($sformatf("rx_clk_0 edge %0d was not at %.3f ns", gap_edge, gap_ps / 1000.0));
    end
    rx_running[0] = 1'b0;
    $display("  rx_clk_0 stopped after its edge in cycle %0d of the release", cycle_at_ps(gap_ps) - release_cycle);

    // Load the time of day
    load_time(64'h0000_2000_0000_0000);

    // Restart rx_clk_0 after the command
    earlier = measurement_count(0);
    while (core_cycle < release_cycle + STOP_COMMAND_CYCLES + STOP_RESTART_CYCLES) begin
      @(posedge clk_core);
    end
    rx_running[0] = 1'b1;
    @(posedge rx_clk[0]);
    /*verilator unroll_disable*/
    for (int number = 0; number < 3; number++) begin
      restart_ps[number] = rx_edge_ps(0, number);
    end
    $display("  rx_clk_0 restarted at %.3f ns, cycle %0d of the release, %0d cycles after its last edge",
             restart_ps[0] / 1000.0, cycle_at_ps(restart_ps[0]) - release_cycle, cycle_at_ps(restart_ps[0]) - cycle_at_ps(gap_ps));

    // Place the reference symbol four lags into the window
    place_symbol(0, restart_ps[2] + 3.0 * RX_PERIOD_PS, 1500.0, 0.2);

    // Collect the frames and the measurement
    ring_collect(frames, returned);
    wait_measurements(0, earlier + 1, 2000, ok);
    if (!ok) begin
      fail("no measurement from chain 0: the command was skipped or its window abandoned");
      end_case();
      return;
    end
    index = last_measurement(0);

    // Confirm that both applies were taken at the first attempt
    ring_read(0, TOP_STATUS, status);
    if (status != 0) begin
      fail($sformatf("top status %h after the apply, not 0", status));
    end
    ring_read(1, PEER_STATUS, status);
    if (status != 0) begin
      fail($sformatf("partition 0 status %h after the apply, not 0", status));
    end

    // Check the exchange and read the correlation words of event 0
    if (measurements[index].exchange != 0) begin
      fail($sformatf("first measurement after the core reset has exchange %0d, not 0", measurements[index].exchange));
    end
    record.peer = 0;
    record.exchange = measurements[index].exchange;
    record.measurement = measurements[index];
    /*verilator unroll_disable*/
    for (int lag = 0; lag < BUFFER_WORDS; lag++) begin
      read_corr_word(0, (record.exchange << 4) | lag, record.words[lag], ok);
      if (!ok) begin
        fail($sformatf("no read data for correlation word %0d of peer 0", lag));
        end_case();
        return;
      end
    end

    // Find the window's first sample, which must be that of the 3rd edge after the restart
    // The write side opens on that edge. The arm level reaches the rx side on the 2nd edge, so the sample
    // of the 2nd edge is tagged but offered while the write side is still held, which refuses it without a gap.
    expected_start = sample_at_or_after(0, restart_ps[2]);
    mu_candidates = '{0};
    search_window(0, record.words, mu_candidates, expected_start - 4, expected_start + 4, record);
    windows_checked++;
    if (!record.found) begin
      fail("no run of chain 0 samples near the restart reproduces the correlation words");
      end_case();
      return;
    end
    $display("  window starts at the sample of rx_clk_0 edge %0d after the restart, lag %0d, fraction %0d", record.start
             - expected_start + 3, record.result.peak_lag, record.result.fraction);
    if (record.start != expected_start) begin
      fail($sformatf("window starts at the sample of rx_clk_0 edge %0d after the restart, not at that of the 3rd, the first that the write side can take",
                     record.start - expected_start + 3));
    end

    // Check the measurement against the model of that window
    if (measurements[index].phase != record.result.phase) begin
      fail($sformatf("measurement phase %h, model %h", measurements[index].phase, record.result.phase));
    end
    if (measurements[index].magnitude != record.result.magnitude) begin
      fail($sformatf("measurement magnitude %h, model %h", measurements[index].magnitude, record.result.magnitude));
    end
    /*verilator unroll_disable*/
    for (int lag = LAGS; lag < BUFFER_WORDS; lag++) begin
      if (record.words[lag] !== '0) begin
        fail($sformatf("buffer word %0d beyond the %0d lags is %h, not zero", lag, LAGS, record.words[lag]));
      end
    end

    // Check the first tagged read against the crossing from t4
    // The read follows the capture edge by one rx period, two synchronizer edges and the read register,
    // so by T_sample / T_core + 2 to T_sample / T_core + 3 core cycles.
    position = (record.result.peak_lag - 1 + record.result.fraction / 32768.0) * SAMPLE_UNITS;
    crossing = (real'(measurements[index].t4) - position - tod_real_at_ps(restart_ps[2])) / CORE_UNITS + cross_latency;
    earliest_read = RX_PERIOD_PS / (STOP_PERIOD_NS * 1000.0) + 2.0 - CROSSING_MARGIN;
    latest_read = RX_PERIOD_PS / (STOP_PERIOD_NS * 1000.0) + 3.0 + CROSSING_MARGIN;
    $display("  first tagged read %.2f core cycles after the 3rd edge after the restart, from t4 with cross_latency %0d",
             crossing, cross_latency);
    if (crossing < earliest_read || crossing > latest_read) begin
      fail($sformatf("first tagged read %.2f core cycles after the capture of the window's first sample, %.2f to %.2f expected",
                     crossing, earliest_read, latest_read));
    end
    end_case();
  endtask

  // ---------------------------------------------------------------------------------------------
  // test=contention
  // ---------------------------------------------------------------------------------------------

  // Answer measurements with peer messages. A peer's answer follows the last measurement of its anchor
  // peer (normally itself) by a set number of cycles plus a spread, and carries the next exchange or the
  // same one. A delay of -1 sends no answer, and a delay of 0 offers the header in the cycle after the
  // measurement leaves msg_out.
  int answer_delay [PEERS];
  int answer_spread [PEERS];
  int answer_anchor [PEERS];
  bit answer_same_exchange [PEERS];
  int answer_serial = 0;
  int answers_seen = 0;
  longint anchor_cycle [PEERS];

  typedef struct {
    longint due;
    logic [127:0] header;
    logic [127:0] times;
  } answer_t;

  answer_t answers [$];

  function automatic void answers_off();
    /*verilator unroll_disable*/
    for (int k = 0; k < PEERS; k++) begin
      answer_delay[k] = -1;
      answer_spread[k] = 0;
      answer_anchor[k] = k;
      answer_same_exchange[k] = 1'b0;
    end
    answers = {};
    answers_seen = measurements.size();
  endfunction

  initial begin : answer_driver
    answers_off();
    forever begin
      @(posedge clk_core);
      #0.01;
      while (answers_seen < measurements.size()) begin
        measurement_t measurement;
        answer_t answer;
        logic [63:0] t1;
        logic [63:0] t2;
        logic [63:0] t3;
        logic [63:0] t4;
        int peer;
        int exchange;
        int position;
        measurement = measurements[answers_seen];
        answers_seen++;
        peer = measurement.peer;
        anchor_cycle[peer] = measurement.cycle;
        if (answer_delay[peer] >= 0) begin
          if (answer_same_exchange[peer]) begin
            t4 = measurement.t4;
            exchange = measurement.exchange;
          end
          else begin
            t4 = measurement.t4 + 64'(longint'(slot_period * CORE_UNITS));
            exchange = (measurement.exchange + 1) % 16;
          end
          exchange_times(peer, t4, t1, t2, t3);

          // Give every answer its own offset, so that each correction word names its exchange
          answer_serial++;
          t2 = t2 + 64'(answer_serial * 2018);
          answer.header = header_beat(peer, exchange, 0, 16'h1234, t1);
          answer.times = {t2, t3};
          answer.due = anchor_cycle[answer_anchor[peer]] + answer_delay[peer]
                       + ((answer_spread[peer] > 0) ? answer_serial % (answer_spread[peer] + 1) : 0);
          position = answers.size();
          while (position > 0 && answers[position - 1].due > answer.due) begin
            position--;
          end
          answers.insert(position, answer);
        end
      end

      // Offer each answer that is due, header and t2/t3 beat back to back
      while (answers.size() > 0 && answers[0].due <= core_cycle) begin
        msg_first_queue.push_back(answers[0].header);
        msg_first_queue.push_back(answers[0].times);
        void'(answers.pop_front());
      end
    end
  end

  // Reset every domain, load the time, and configure the peers in a mask with their own slot offsets
  task automatic contention_start(input logic [7:0] mask, input int period, input int offsets [PEERS]);
    bring_up();
    /*verilator unroll_disable*/
    for (int k = 0; k < PEERS; k++) begin
      new_reference(k);
      slot_offset[k] = mask[k] ? offsets[k] : period;
    end
    peer_ctrl = mask;
    peer_enable = mask;
    slot_period = period;
    load_time(64'h0000_1000_0000_0000);
    configure_peers(mask, 1'b1);
    configure_top();
  endtask

  // Every exchange that the scoreboard completed since an index must have its correction word and its
  // timestamp buffer word
  task automatic check_exchanges(input int first, input int log_first, input logic [7:0] mask);
    bit used [$];
    int complete [PEERS];
    int corrected [PEERS];
    int written [PEERS];
    bit found;
    bit ok;
    ts_data_t timestamp;
    update_t exchange;
    used = {};
    foreach (correction_log[j]) begin
      used.push_back(1'b0);
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < PEERS; k++) begin
      complete[k] = 0;
      corrected[k] = 0;
      written[k] = 0;
    end
    /*verilator unroll_disable*/
    for (int i = first; i < completed_exchanges.size(); i++) begin
      exchange = completed_exchanges[i];
      if (!mask[exchange.peer]) begin
        continue;
      end
      complete[exchange.peer]++;
      found = 1'b0;
      /*verilator unroll_disable*/
      for (int j = log_first; j < correction_log.size(); j++) begin
        if (!used[j] && correction_log[j].peer == exchange.peer && correction_log[j].word === exchange.word
            && correction_log[j].cycle >= exchange.cycle - 20) begin
          used[j] = 1'b1;
          found = 1'b1;
          break;
        end
      end
      read_ts_word(exchange.peer, exchange.exchange, timestamp, ok);
      ok = ok && timestamp.t1 === exchange.t1 && timestamp.t2 === exchange.t2 && timestamp.t3 === exchange.t3
           && timestamp.t4 === exchange.t4;
      corrected[exchange.peer] += found;
      written[exchange.peer] += ok;
      if (!found || !ok) begin
        fail($sformatf("peer %0d exchange %0d, complete at cycle %0d, was never differenced:%s%s", exchange.peer,
                       exchange.exchange, exchange.cycle, found ? "" : " no correction word (servo update)",
                       ok ? "" : " no timestamp buffer write"));
      end
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < PEERS; k++) begin
      if (mask[k]) begin
        $display("  peer %0d: %0d exchanges complete, %0d corrected, %0d written to the timestamp buffer", k, complete[k],
                 corrected[k], written[k]);
      end
    end
  endtask

  task automatic test_contention();
    int offsets [PEERS];
    int first;
    int log_first;
    int earlier;
    longint part_start;
    bit ok;

    identify_enabled = 1'b0;
    kp_time = 16'h0100;
    ki_time = 16'h0000;
    kp_phase = 16'h0000;
    ki_phase = 16'h0000;
    half_turn = 8'h00;
    half_turn_set = 8'h00;
    cross_latency = nominal_cross_latency;
    /*verilator unroll_disable*/
    for (int k = 0; k < PEERS; k++) begin
      peer_offset_units[k] = 64'd5000 * (k + 1);
    end

    // Message side: peer 1's summary is taken a cycle after peer 0's, and the answer to its measurement
    // brings the next exchange's message at once
    begin_case("contention: peers 0, 1 and 2 on one rx clock phase in slots 0, 3 and 9 of 1,024 cycles");
    offsets = '{0, 3, 9, 0, 0, 0, 0, 0};
    contention_start(8'h07, 1024, offsets);
    end_case();

    begin_case("contention: peer 1 answered with its next message in the cycle after its measurement leaves msg_out");
    first = completed_exchanges.size();
    log_first = correction_log.size();
    answers_off();
    answer_delay[0] = 200;
    answer_delay[1] = 0;
    answer_delay[2] = 200;
    earlier = measurement_count(1);
    wait_measurements(1, earlier + 12, 14 * slot_period, ok);
    if (!ok) begin
      fail("peer 1 gave fewer than 12 measurements");
    end
    answers_off();
    settle(3000);
    check_exchanges(first, log_first, 8'h07);
    end_case();

    // Report side: peer 7's message completes an exchange while six other summaries wait, and its next
    // summary comes 20 cycles after the others
    begin_case("contention: peers 0 to 6 in one slot and peer 7 20 cycles later, on one rx clock phase");
    offsets = '{100, 100, 100, 100, 100, 100, 100, 120};
    contention_start(8'hFF, 1024, offsets);
    end_case();

    begin_case("contention: peer 7's message taken in the cycle after seven summaries, its next summary 20 cycles later");
    part_start = core_cycle;
    first = completed_exchanges.size();
    log_first = correction_log.size();
    answers_off();
    /*verilator unroll_disable*/
    for (int k = 0; k < 7; k++) begin
      answer_delay[k] = 200;
    end

    // The header follows peer 0's measurement of the period (its summary's cycle + 9) by a slot period
    // less 10, so the t2/t3 beat is taken 1 to 4 cycles after the next summaries
    answer_delay[7] = slot_period - 10;
    answer_anchor[7] = 0;
    answer_spread[7] = 3;
    answer_same_exchange[7] = 1'b1;
    earlier = measurement_count(7);
    wait_measurements(7, earlier + 10, 12 * slot_period, ok);
    if (!ok) begin
      fail("peer 7 gave fewer than 10 measurements");
    end
    answers_off();
    settle(3000);
    check_exchanges(first, log_first, 8'hFF);
    end_case();

    begin_case("contention: updates of seven summaries taken in one cycle reach the servo lowest peer first");
    foreach (measurements[i]) begin
      string order;
      int peers [$];
      int expected;
      bit ascending;
      longint summary_cycle;
      if (measurements[i].peer != 0 || measurements[i].cycle < part_start) begin
        continue;
      end
      summary_cycle = measurements[i].cycle - MEASUREMENT_DELAY;
      peers = {};
      order = "";
      for (int j = log_first; j < correction_log.size(); j++) begin
        if (correction_log[j].cycle >= summary_cycle && correction_log[j].cycle < summary_cycle + 200) begin
          peers.push_back(correction_log[j].peer);
          order = {order, $sformatf("%0d ", correction_log[j].peer)};
        end
      end
      if (peers.size() == 0) begin
        continue;
      end
      $display("  summaries at cycle %0d: servo order %s", summary_cycle, order);
      expected = 0;
      ascending = 1'b1;
      foreach (peers[j]) begin
        if (peers[j] < 7) begin
          ascending &= (peers[j] == expected);
          expected++;
        end
      end
      if (!ascending || expected != 7) begin
        fail($sformatf("summaries of peers 0 to 6 taken in cycle %0d reached the servo in the order %s, lowest peer first expected",
                       summary_cycle, order));
      end
    end
    end_case();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Two messages of one peer around its summary
  // ---------------------------------------------------------------------------------------------

  // Taken t2/t3 beats, logged while a case asks for them
  bit taken_log_enabled = 1'b0;
  taken_beat_t taken_log [$];

  always @(posedge clk_core) begin
    if (taken_log_enabled && msg_in_valid && msg_in_ready === 1'b1 && core_rst_n) begin
      taken_beat_t beat;
      beat.taken_cycle = core_cycle;
      beat.data = msg_in_data;
      taken_log.push_back(beat);
    end
  end

  function automatic longint taken_cycle_of(logic [127:0] data);
    foreach (taken_log[i]) begin
      if (taken_log[i].data === data) begin
        return taken_log[i].taken_cycle;
      end
    end
    return -1;
  endfunction

  longint longest_message_to_correction = -1;

  typedef struct {
    longint summary;
    longint first_taken;
    longint second_taken;
    longint strobe;
    longint message_to_correction;
  } park_trial_t;

  // One trial on peer 0 alone: wait for the measurement of exchange x - 1, offer message X of exchange x so
  // that its t2/t3 beat is offered a chosen number of cycles after the predicted summary of x, with message
  // Y right behind it, of exchange x + 1 or of x again. With a load, the time is loaded a chosen number of
  // cycles after Y's t2/t3 beat is offered. The trial ends with the measurement of x, whose cycle gives the
  // summary's.
  task automatic park_trial(input int offset, input bit same_exchange, input int load_after, output park_trial_t trial);
    measurement_t measurement;
    logic [63:0] t1;
    logic [63:0] t2;
    logic [63:0] t3;
    logic [63:0] t4;
    logic [127:0] first_times;
    logic [127:0] second_times;
    longint predicted;
    int exchange;
    int count;
    bit ok;
    trial.summary = -1;
    trial.first_taken = -1;
    trial.second_taken = -1;
    trial.strobe = -1;
    trial.message_to_correction = -1;
    count = measurement_count(0);
    wait_measurements(0, count + 1, 3 * slot_period, ok);
    if (!ok) begin
      fail("peer 0 gave no measurement within three slot periods");
      return;
    end
    measurement = measurements[last_measurement(0)];
    predicted = measurement.cycle - MEASUREMENT_DELAY + slot_period;
    exchange = (measurement.exchange + 1) % 16;
    t4 = measurement.t4 + 64'(longint'(slot_period * CORE_UNITS));
    exchange_times(0, t4, t1, t2, t3);
    answer_serial++;
    first_times = {t2 + 64'(answer_serial * 2018), t3};
    answer_serial++;
    second_times = {t2 + 64'(answer_serial * 2018), t3};

    // The driver offers a queued beat at the next falling edge, and the port takes the header a cycle
    // after it is first offered, so the t2/t3 beat is offered 2 cycles after the queueing cycle
    while (core_cycle < predicted + offset - 2) begin
      @(posedge clk_core);
    end
    #0.01;
    taken_log = {};
    taken_log_enabled = 1'b1;
    msg_first_queue.push_back(header_beat(0, exchange, 0, 16'h1234, t1));
    msg_first_queue.push_back(first_times);
    msg_first_queue.push_back(header_beat(0, same_exchange ? exchange : (exchange + 1) % 16, 0, 16'h1234, t1));
    msg_first_queue.push_back(second_times);
    if (load_after >= 0) begin
      load_time_at(predicted + offset + 2 + load_after, tod_at(predicted + offset + 2 + load_after) + 64'h0000_0010_0000_0000);
      // load_time_at names the cycle after the strobe's; the time and the epoch change two cycles after it
      trial.strobe = tod_segments[$].cycle - tod_load_delay;
    end
    wait_measurements(0, count + 2, 3 * slot_period, ok);
    if (!ok) begin
      fail("peer 0 gave no measurement of the exchange under trial");
      return;
    end
    trial.summary = measurements[last_measurement(0)].cycle - MEASUREMENT_DELAY;
    trial.first_taken = taken_cycle_of(first_times);
    trial.second_taken = taken_cycle_of(second_times);
    taken_log_enabled = 1'b0;

    // Cycles from X's t2/t3 beat to the correction word of the exchange that X completed, in the cycle
    // in which corr_out_valid is high
    wait_cycles(40);
    for (int i = completed_exchanges.size() - 1; i >= 0 && trial.first_taken >= 0 && trial.message_to_correction < 0; i--) begin
      if (completed_exchanges[i].peer == 0 && completed_exchanges[i].t2 === first_times[127:64]) begin
        foreach (correction_log[j]) begin
          if (correction_log[j].peer == 0 && correction_log[j].word === completed_exchanges[i].word
              && correction_log[j].cycle >= trial.first_taken) begin
            trial.message_to_correction = correction_log[j].cycle - trial.first_taken;
            break;
          end
        end
      end
    end
    if (trial.message_to_correction > longest_message_to_correction) begin
      longest_message_to_correction = trial.message_to_correction;
    end
    if (verbose) begin
      $display("  trial: summary %0d, first t2/t3 beat taken %0d, second %0d, strobe %0d, first to correction %0d",
               trial.summary, trial.first_taken, trial.second_taken, trial.strobe, trial.message_to_correction);
    end
  endtask

  // Check the exchanges of every four trials, eight exchange numbers, before the buffer addresses repeat
  task automatic park_check(input int trial, inout int first, inout int log_first);
    if (trial % 4 == 3) begin
      settle(3000);
      check_exchanges(first, log_first, 8'h01);
      first = completed_exchanges.size();
      log_first = correction_log.size();
    end
  endtask

  task automatic test_message_park();
    int offsets [PEERS];
    int first;
    int log_first;
    int hits;
    park_trial_t trial;

    identify_enabled = 1'b0;
    kp_time = 16'h0100;
    ki_time = 16'h0000;
    kp_phase = 16'h0000;
    ki_phase = 16'h0000;
    half_turn = 8'h00;
    half_turn_set = 8'h00;
    cross_latency = nominal_cross_latency;
    /*verilator unroll_disable*/
    for (int k = 0; k < PEERS; k++) begin
      peer_offset_units[k] = 64'd5000 * (k + 1);
    end

    begin_case("message park: peer 0 alone in slots of 700 cycles");
    offsets = '{0, 0, 0, 0, 0, 0, 0, 0};
    contention_start(8'h01, 700, offsets);
    answers_off();
    end_case();

    // Exchange x completes with X while its report travels to the report record, and Y of x + 1 follows
    begin_case("message park: X of exchange x taken 0 to 9 cycles after its summary, Y of x + 1 right behind");
    first = completed_exchanges.size();
    log_first = correction_log.size();
    hits = 0;
    /*verilator unroll_disable*/
    for (int n = 0; n < 20; n++) begin
      park_trial(n % 10 - 1, 1'b0, -1, trial);
      if (trial.first_taken >= trial.summary + 2 && trial.first_taken <= trial.summary + 5
          && trial.second_taken > trial.first_taken && trial.second_taken <= trial.first_taken + 4) begin
        hits++;
      end
      park_check(n, first, log_first);
    end
    $display("  %0d trials with X's t2/t3 beat 2 to 5 cycles after the summary and Y within 4 cycles of it", hits);
    if (hits < 6) begin
      fail($sformatf("only %0d trials put X's t2/t3 beat 2 to 5 cycles after the summary, 6 needed", hits));
    end
    end_case();

    // Y is a second message of exchange x: X, the first taken after the summary, is used and Y is kept
    begin_case("message park: X and Y both of exchange x, taken after its summary");
    first = completed_exchanges.size();
    log_first = correction_log.size();
    hits = 0;
    /*verilator unroll_disable*/
    for (int n = 0; n < 20; n++) begin
      park_trial(n % 10 - 1, 1'b1, -1, trial);
      if (trial.first_taken >= trial.summary + 2 && trial.first_taken <= trial.summary + 5
          && trial.second_taken > trial.first_taken && trial.second_taken <= trial.first_taken + 4) begin
        hits++;
      end
      park_check(n, first, log_first);
    end
    $display("  %0d trials with X's t2/t3 beat 2 to 5 cycles after the summary and Y within 4 cycles of it", hits);
    if (hits < 6) begin
      fail($sformatf("only %0d trials put X's t2/t3 beat 2 to 5 cycles after the summary, 6 needed", hits));
    end
    end_case();

    // A time load in the cycle in which Y's t2/t3 beat is taken, or the cycle after: Y carries the old
    // epoch and is never differenced with the report of x + 1, whose command follows the load
    begin_case("message park: a time load in the cycle of Y's t2/t3 beat or the cycle after");
    first = completed_exchanges.size();
    log_first = correction_log.size();
    hits = 0;
    /*verilator unroll_disable*/
    for (int n = 0; n < 12; n++) begin
      park_trial(3, 1'b0, n % 4 - 1, trial);
      if (trial.second_taken >= 0 && trial.strobe >= trial.second_taken && trial.strobe <= trial.second_taken + 1
          && trial.first_taken >= trial.summary + 2 && trial.first_taken <= trial.summary + 5) begin
        hits++;
      end
      park_check(n, first, log_first);
    end
    $display("  %0d trials with the strobe in the cycle of Y's t2/t3 beat or the next", hits);
    if (hits < 4) begin
      fail($sformatf("only %0d trials put the strobe in the cycle of Y's t2/t3 beat or the next, 4 needed", hits));
    end
    end_case();

    // Every X above completed its exchange after the summary
    begin_case("message park: a message that completes an exchange to its correction word, within 20 cycles");
    $display("  longest completing message to correction: %0d cycles, corr_out_valid in cycle M + %0d with M the cycle in which its t2/t3 beat is taken",
             longest_message_to_correction, longest_message_to_correction);
    if (longest_message_to_correction < 0) begin
      fail("no completing message was timed to its correction word");
    end
    else if (longest_message_to_correction > 20) begin
      fail($sformatf("a completing message reached its correction word in %0d cycles, over 20", longest_message_to_correction));
    end
    end_case();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Test selection
  // ---------------------------------------------------------------------------------------------

  // One rx_clk cycle to the FIFO write, two synchronizer stages and the read register: 4.2 to
  // 5.2 core cycles from the capture edge, so the host sets 5
  int nominal_cross_latency = 5;

  // Upper bound of report-to-correction latency for an exchange whose message was held. The summary
  // beat cannot enter the top before: the window's last sample is captured, written into the FIFO one
  // rx_clk cycle later, seen through the two pointer synchronizer stages (read no earlier than the
  // second core edge after the write), and then 2 LAGS + 71 cycles of interpolator, correlator and peak search
  // (Peer datapath arithmetic, Timing of the estimate). Counting from that earliest edge gives a figure
  // that is never below the true latency; it exceeds it by the window control and report registers.
  task automatic report_latency_bound(input int peer, input int index, input longint correction);
    int w;
    real write_ps;
    longint earliest;
    w = window_of(peer, measurements[index].exchange, measurements[index].cycle - 1);
    if (w < 0) begin
      fail($sformatf("peer %0d exchange %0d: window not identified, latency not measured", peer,
                     measurements[index].exchange));
      return;
    end
    write_ps = rx_capture_ps[peer][(windows[peer][w].start + WINDOW_LENGTH - 1) & LOG_MASK] + rx_period_ps[peer];
    earliest = cycle_at_ps(write_ps) + 2 + 2 * LAGS + 71;
    if (correction - earliest > figure_report_to_correction) begin
      figure_report_to_correction = correction - earliest;
    end
  endtask

  bit require_probes;

  initial begin : main
    verbose = $test$plusargs("verbose");
    require_probes = $test$plusargs("probes");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (test_name == "tod") begin
      rx_period_ps[3] = 1599700.0 / 786.0;
      noise_period[3] = 786;
    end
    if (test_name == "resets") begin
      rx_running[5] = 1'b0;
    end
    if (test_name == "reduced_clock") begin
      core_period_ns = REDUCED_PERIOD_NS;
    end
    if (test_name == "rx_clock_stop") begin
      core_period_ns = STOP_PERIOD_NS;
    end
    $display("BENCH tte_top_tb test=%s period_ns=%.3f", test_name, core_period_ns);
    case (test_name)
      "workload": begin
        watchdog_ns = 200000.0;
        test_workload();
      end
      "exchange": begin
        watchdog_ns = 200000.0;
        test_exchange();
      end
      "phase": begin
        watchdog_ns = 100000.0;
        test_phase();
      end
      "tod": begin
        watchdog_ns = 100000.0;
        test_tod();
      end
      "gating": begin
        watchdog_ns = 150000.0;
        test_gating();
      end
      "resets": begin
        watchdog_ns = 200000.0;
        test_resets();
      end
      "readout": begin
        watchdog_ns = 100000.0;
        test_readout();
      end
      "reduced_clock": begin
        watchdog_ns = 60000.0;
        test_reduced_clock();
      end
      "contention": begin
        watchdog_ns = 100000.0;
        test_contention();
      end
      "rx_clock_stop": begin
        watchdog_ns = 60000.0;
        test_rx_clock_stop();
      end
      "message_park": begin
        watchdog_ns = 120000.0;
        test_message_park();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    check_no_expected_left("end of run");
    check_gate_pulses();
    $display("  %0d clock gates watched for runt pulses", tte_top_tb_probe::gate_probes);
    check_message_hold();
    if (unexpected_corrections != 0) begin
      $display("  %0d corrections that no exchange explains", unexpected_corrections);
    end
    $display("  %0d windows identified, %0d corrections checked, %0d read requests repeated after a core reset",
             windows_checked, checked_corrections, read_repeats);
    $display("  %0d ring frames timed through the ring, %0d dropped by a ring reset", ring_frames_timed,
             ring_frames_dropped);
    if (crossing_high >= crossing_low) begin
      $display("  first tagged read %.2f to %.2f core cycles after the capture edge, from t4 and the applied cross_latency",
               crossing_low, crossing_high);
    end
    $display("  %0d read-outs checked for msg_in_ready", read_windows_checked);
    finish_bench();
  end

  // Watchdog
  real watchdog_ns = 60000.0;

  initial begin : watchdog
    #1;
    while ($realtime < watchdog_ns) begin
      #1000;
    end
    $display("CHECK FAIL [%s] watchdog expired at %0t ns", case_name, $realtime);
    total_errors++;
    failed_cases.push_back({case_name, " (watchdog)"});
    finish_bench();
  end

endmodule
