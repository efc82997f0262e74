// Top reset four-state bench

`timescale 1ns / 1fs

module tte_top_xcheck_tb;

  localparam realtime CORE_PERIOD = 0.941;
  localparam realtime SAMPLE_PERIOD = 2.0345;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RESET_START = 10.0;
  localparam realtime RESET_LENGTH = 40.0;
  localparam realtime SETTLE = 100.0;
  localparam realtime CHECK_LENGTH = 2000.0;
  localparam int OUTPUTS = 4;

  logic         clk_core;
  logic         core_rst_n;
  logic [7:0]   rx_clk;
  logic [7:0]   rx_rst_n;
  logic [31:0]  rx_data [8];
  logic [7:0]   rx_valid;
  logic         msg_in_valid;
  logic         msg_in_ready;
  logic [127:0] msg_in_data;
  logic         msg_out_valid;
  logic         msg_out_ready;
  logic [127:0] msg_out_data;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [63:0]  tod_in_time;
  logic         tod_in_strobe;
  logic [47:0]  corr_out_word;
  logic [2:0]   corr_out_peer;
  logic         corr_out_valid;
  logic         scan_en;
  logic         test_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  string        never_reset;
  logic         checking;
  int           cycles;
  int           unknown_cycles [OUTPUTS];
  realtime      first_unknown [OUTPUTS];
  logic [OUTPUTS-1:0] observed;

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

  // Run the core and ring clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PERIOD / 4);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Run each rx clock at its own phase and feed it samples
  for (genvar chain = 0; chain < 8; chain++) begin : g_chain
    initial begin
      rx_clk[chain] = 1'b0;
      #(0.19 * chain + 0.07);
      forever #(SAMPLE_PERIOD / 2) rx_clk[chain] = ~rx_clk[chain];
    end

    initial begin
      rx_data[chain] = 32'h0100_0300 * (chain + 1);
      rx_valid[chain] = 1'b1;
      forever begin
        @(posedge rx_clk[chain]);
        rx_data[chain] <= rx_data[chain] + 32'h0007_0003;
        rx_valid[chain] <= ~rx_valid[chain] | rx_data[chain][4];
      end
    end
  end

  // Hold every other input quiet
  initial begin
    msg_in_valid = 1'b0;
    msg_in_data = '0;
    msg_out_ready = 1'b1;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    tod_in_time = 64'h0000_1234_5678_0000;
    tod_in_strobe = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // Pulse every reset once for its minimum length
  // A reset named by +never_reset stays high, so its domain never leaves X.
  initial begin
    never_reset = "";
    void'($value$plusargs("never_reset=%s", never_reset));
    if (never_reset != "" && !known_reset(never_reset)) begin
      $display("xcheck: tte_top has no reset %s", never_reset);
      $finish;
    end
    checking = 1'b0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rx_rst_n = '1;

    #(RESET_START);
    show_outputs();
    core_rst_n = (never_reset == "core_rst_n");
    ring_rst_n = (never_reset == "ring_rst_n");
    for (int chain = 0; chain < 8; chain++) begin
      rx_rst_n[chain] = (never_reset == $sformatf("rx_rst_n_%0d", chain));
    end
    if (never_reset == "") begin
      $display("xcheck: tte_top resets asserted at %0.1f ns", $realtime);
    end else begin
      $display("xcheck: tte_top resets asserted at %0.1f ns, except %s", $realtime, never_reset);
    end

    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rx_rst_n = '1;
    $display("xcheck: tte_top resets released at %0.1f ns", $realtime);

    #(SETTLE);
    $display("xcheck: tte_top checking every core cycle from %0.1f ns for %0.0f ns", $realtime, CHECK_LENGTH);
    checking = 1'b1;

    #(CHECK_LENGTH);
    checking = 1'b0;
    report();
    $finish;
  end

  // Sample the control outputs in the middle of each core cycle
  assign observed = {ring_out_valid, corr_out_valid, msg_out_valid, msg_in_ready};

  initial begin
    cycles = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = 0.0;
    end
  end

  always @(negedge clk_core) begin
    if (checking) begin
      cycles = cycles + 1;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (observed[index] !== 1'b0 && observed[index] !== 1'b1) begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = $realtime;
            $display("xcheck: tte_top %s is %b at %0.3f ns", name(index), observed[index], $realtime);
          end
          unknown_cycles[index] = unknown_cycles[index] + 1;
        end
      end
    end
  end

  function automatic bit known_reset(input string reset_name);
    if (reset_name == "core_rst_n" || reset_name == "ring_rst_n") begin
      return 1'b1;
    end
    for (int chain = 0; chain < 8; chain++) begin
      if (reset_name == $sformatf("rx_rst_n_%0d", chain)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string name(input int index);
    case (index)
      0: return "msg_in_ready";
      1: return "msg_out_valid";
      2: return "corr_out_valid";
      default: return "ring_out_valid";
    endcase
  endfunction

  // Show that the outputs start unknown
  task automatic show_outputs();
    string values;
    values = "";
    for (int index = 0; index < OUTPUTS; index++) begin
      values = {values, " ", name(index), "=", (observed[index] === 1'bx) ? "x" : (observed[index] === 1'bz) ? "z"
                : observed[index] ? "1" : "0"};
    end
    $display("xcheck: tte_top before reset:%s", values);
  endtask

  // Print one verdict per output
  task automatic report();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] == 0) begin
        $display("xcheck: result tte_top %s pass, known in all %0d cycles", name(index), cycles);
      end else begin
        $display("xcheck: result tte_top %s FAIL, X or Z in %0d of %0d cycles from %0.3f ns", name(index),
                 unknown_cycles[index], cycles, first_unknown[index]);
      end
    end
    $display("xcheck: done tte_top %0d outputs %0d cycles", OUTPUTS, cycles);
  endtask

endmodule
