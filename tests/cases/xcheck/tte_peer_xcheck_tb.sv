// Partition reset four-state bench

`timescale 1ns / 1fs

module tte_peer_xcheck_tb;

  localparam realtime CORE_PERIOD = 0.941;
  localparam realtime SAMPLE_PERIOD = 2.0345;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RESET_START = 10.0;
  localparam realtime RESET_LENGTH = 40.0;
  localparam realtime SETTLE = 100.0;
  localparam realtime CHECK_LENGTH = 2000.0;
  localparam int OUTPUTS = 6;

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
  logic        rx_rst_n_east;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  string       never_reset;
  logic        checking;
  int          cycles;
  int          unknown_cycles [OUTPUTS];
  realtime     first_unknown [OUTPUTS];
  logic [OUTPUTS-1:0] observed;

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
    .rx_rst_n_east  (rx_rst_n_east),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run the clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    rx_clk = 1'b0;
    #0.31;
    forever #(SAMPLE_PERIOD / 2) rx_clk = ~rx_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PERIOD / 4);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Feed samples on every rx edge
  initial begin
    rx_data = 32'h0100_0300;
    rx_valid = 1'b1;
    forever begin
      @(posedge rx_clk);
      rx_data <= rx_data + 32'h0007_0003;
      rx_valid <= ~rx_valid | rx_data[4];
    end
  end

  // Hold every other input quiet
  initial begin
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    rpt_ready = 1'b1;
    srv_mu = 16'h4000;
    win_valid = 1'b0;
    win_event = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // Pulse every reset once for its minimum length
  // A reset named by +never_reset stays high, so its domain never leaves X.
  initial begin
    never_reset = "";
    void'($value$plusargs("never_reset=%s", never_reset));
    if (never_reset != "" && never_reset != "core_rst_n" && never_reset != "ring_rst_n"
        && never_reset != "rx_rst_n") begin
      $display("xcheck: tte_peer has no reset %s", never_reset);
      $finish;
    end
    checking = 1'b0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rx_rst_n = 1'b1;

    #(RESET_START);
    show_outputs();
    core_rst_n = (never_reset == "core_rst_n");
    ring_rst_n = (never_reset == "ring_rst_n");
    rx_rst_n = (never_reset == "rx_rst_n");
    if (never_reset == "") begin
      $display("xcheck: tte_peer resets asserted at %0.1f ns", $realtime);
    end else begin
      $display("xcheck: tte_peer resets asserted at %0.1f ns, except %s", $realtime, never_reset);
    end

    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    $display("xcheck: tte_peer resets released at %0.1f ns", $realtime);

    #(SETTLE);
    $display("xcheck: tte_peer checking every core cycle from %0.1f ns for %0.0f ns", $realtime, CHECK_LENGTH);
    checking = 1'b1;

    #(CHECK_LENGTH);
    checking = 1'b0;
    report();
    $finish;
  end

  // Sample the control outputs in the middle of each core cycle
  assign observed = {rx_beat, ring_out_valid, cfg_pending, win_busy, rpt_last, rpt_valid};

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
            $display("xcheck: tte_peer %s is %b at %0.3f ns", name(index), observed[index], $realtime);
          end
          unknown_cycles[index] = unknown_cycles[index] + 1;
        end
      end
    end
  end

  function automatic string name(input int index);
    case (index)
      0: return "rpt_valid";
      1: return "rpt_last";
      2: return "win_busy";
      3: return "cfg_pending";
      4: return "ring_out_valid";
      default: return "rx_beat";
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
    $display("xcheck: tte_peer before reset:%s", values);
  endtask

  // Print one verdict per output
  task automatic report();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] == 0) begin
        $display("xcheck: result tte_peer %s pass, known in all %0d cycles", name(index), cycles);
      end else begin
        $display("xcheck: result tte_peer %s FAIL, X or Z in %0d of %0d cycles from %0.3f ns", name(index),
                 unknown_cycles[index], cycles, first_unknown[index]);
      end
    end
    $display("xcheck: done tte_peer %0d outputs %0d cycles", OUTPUTS, cycles);
  endtask

endmodule
