// Gate lead checker on short leads
`timescale 1ns/1ps

module gate_lead_short_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic gated_clock;
  logic command = 1'b0;
  int commands;
  int least_lead;
  int last_lead;
  int violations;
  int errors = 0;

  always #0.5 clk = ~clk;

  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gated_clock)
  );

  tte_gate_lead_check u_check (
    .core_clock  (clk),
    .gated_clock (gated_clock),
    .command     (command),
    .required    (32),
    .commands    (commands),
    .least_lead  (least_lead),
    .last_lead   (last_lead),
    .violations  (violations)
  );

  // Open the gate, send one command after the given number of pulses, then close it
  // The command changes just after an edge, as the scheduler's register does.
  task automatic window(input int lead, input bit open);
    @(negedge clk);
    enable = open;
    repeat (lead) @(posedge clk);
    #0.1;
    command = 1'b1;
    @(posedge clk);
    #0.1;
    command = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    enable = 1'b0;
    repeat (20) @(posedge clk);
  endtask

  task automatic expect_violations(input string name, input int wanted);
    repeat (2) @(posedge clk);
    $display("CASE %s: %0d violations, last lead %0d", name, violations, last_lead);
    if (violations != wanted) begin
      $display("CHECK FAIL [%s] the checker counted %0d violations, %0d expected", name, violations, wanted);
      errors++;
    end
  endtask

  initial begin
    repeat (5) @(posedge clk);
    window(40, 1'b1);
    expect_violations("lead of 40 cycles passes", 0);
    window(32, 1'b1);
    expect_violations("lead of 32 cycles passes", 0);
    window(31, 1'b1);
    expect_violations("lead of 31 cycles fails", 1);
    window(5, 1'b1);
    expect_violations("lead of 5 cycles fails", 2);
    window(40, 1'b0);
    expect_violations("command while the gate is closed fails", 3);
    if (commands != 4 || least_lead != 5) begin
      $display("CHECK FAIL [summary] %0d commands taken, least lead %0d, expected 4 and 5", commands, least_lead);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
