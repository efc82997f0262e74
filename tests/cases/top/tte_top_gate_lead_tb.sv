// Gate lead check around the top bench
`timescale 1ns/1ps

module tte_top_gate_lead_tb;

  localparam int PEERS = 8;

  // Run the top bench unchanged
  // The sign-off bench may not look inside the design, so this wrapper reads each partition's pins
  // from outside it. A partition's clk_core pin carries its regional gate's output and its win_valid
  // pin the scheduler's command, and every netlist keeps both.
  tte_top_tb bench ();

  logic [PEERS-1:0] peer_clock;
  logic [PEERS-1:0] peer_command;
  int required = 32;
  int commands [PEERS];
  int least_lead [PEERS];
  int last_lead [PEERS];
  int violations [PEERS];

  assign peer_clock[0] = bench.dut.u_peer_0.clk_core;
  assign peer_clock[1] = bench.dut.u_peer_1.clk_core;
  assign peer_clock[2] = bench.dut.u_peer_2.clk_core;
  assign peer_clock[3] = bench.dut.u_peer_3.clk_core;
  assign peer_clock[4] = bench.dut.u_peer_4.clk_core;
  assign peer_clock[5] = bench.dut.u_peer_5.clk_core;
  assign peer_clock[6] = bench.dut.u_peer_6.clk_core;
  assign peer_clock[7] = bench.dut.u_peer_7.clk_core;
  assign peer_command[0] = bench.dut.u_peer_0.win_valid;
  assign peer_command[1] = bench.dut.u_peer_1.win_valid;
  assign peer_command[2] = bench.dut.u_peer_2.win_valid;
  assign peer_command[3] = bench.dut.u_peer_3.win_valid;
  assign peer_command[4] = bench.dut.u_peer_4.win_valid;
  assign peer_command[5] = bench.dut.u_peer_5.win_valid;
  assign peer_command[6] = bench.dut.u_peer_6.win_valid;
  assign peer_command[7] = bench.dut.u_peer_7.win_valid;

  // Take another required lead, for the failing case
  initial begin
    void'($value$plusargs("gate_lead_cycles=%d", required));
    $display("GATE LEAD required %0d cycles before each window command", required);
  end

  // Watch every partition
  for (genvar peer = 0; peer < PEERS; peer++) begin : gate
    int reported = 0;

    tte_gate_lead_check u_check (
      .core_clock  (bench.clk_core),
      .gated_clock (peer_clock[peer]),
      .command     (peer_command[peer]),
      .required    (required),
      .commands    (commands[peer]),
      .least_lead  (least_lead[peer]),
      .last_lead   (last_lead[peer]),
      .violations  (violations[peer])
    );

    always @(negedge bench.clk_core) begin
      if (violations[peer] != reported) begin
        if (last_lead[peer] < 0) begin
          $display("GATE LEAD FAIL at %0t ns: peer_%0d window command offered while its gate is closed", $realtime, peer);
        end
        else begin
          $display("GATE LEAD FAIL at %0t ns: peer_%0d window command %0d cycles after its gate opened, %0d required",
                   $realtime, peer, last_lead[peer], required);
        end
        reported = violations[peer];
      end
    end
  end

  // Give the verdict when the bench finishes
  final begin
    int total_commands;
    int total_violations;
    total_commands = 0;
    total_violations = 0;
    for (int k = 0; k < PEERS; k++) begin
      total_commands += commands[k];
      total_violations += violations[k];
      if (commands[k] > 0) begin
        $display("GATE LEAD peer_%0d: %0d window commands, least lead %0d cycles", k, commands[k], least_lead[k]);
      end
    end
    if (total_commands == 0) begin
      $display("GATE LEAD FAIL: no window command was seen at a partition pin");
    end
    else if (total_violations != 0) begin
      $display("GATE LEAD FAIL: %0d of %0d window commands", total_violations, total_commands);
    end
    else begin
      $display("GATE LEAD PASS: %0d window commands, each at least %0d cycles after its gate opened", total_commands,
               required);
    end
  end

endmodule

// Gate lead checker

module tte_gate_lead_check (
  input  logic core_clock,
  input  logic gated_clock,
  input  logic command,
  input  int   required,
  output int   commands,
  output int   least_lead,
  output int   last_lead,
  output int   violations
);

  bit pulsed = 1'b0;
  bit command_presented = 1'b0;
  int open_run = 0;

  initial begin
    commands = 0;
    least_lead = -1;
    last_lead = 0;
    violations = 0;
  end

  // Note each pulse of the gated clock
  always @(posedge gated_clock) begin
    pulsed = 1'b1;
  end

  // Judge at mid-cycle, when the pulse and the command of the last edge are settled
  // The command seen at one falling edge is the one that the partition takes at the next rising edge,
  // and its lead is the run of pulses before that edge.
  always @(negedge core_clock) begin
    if (command_presented) begin
      if (!pulsed) begin
        last_lead = -1;
        violations++;
      end
      else begin
        last_lead = open_run;
        commands++;
        if (least_lead < 0 || open_run < least_lead) begin
          least_lead = open_run;
        end
        if (open_run < required) begin
          violations++;
        end
      end
    end
    open_run = pulsed ? open_run + 1 : 0;
    pulsed = 1'b0;
    command_presented = (command === 1'b1);
  end

endmodule
