// Top testbench probes
`timescale 1ns/1ps

// Gate enable registers of the scheduler under the metastability model
// A register whose next-state input moves between clk_core edges samples an asynchronous edge, which
// simulation resolves cleanly. While the model is on, each such register takes an independent random
// value just after the edge that samples the change, and keeps it until the next edge.
module tte_top_tb_enable_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] enable_next,
  input logic [7:0] disable_register,
  input logic [7:0] gate_open
);
  import tte_top_tb_probe::*;

  realtime edge_time = -1.0;
  logic [7:0] previous_next = '0;
  logic [7:0] unsettled = '0;
  bit previous_rst_n = 1'b0;

  initial begin
    enable_probes++;
  end

  // Note each clk_core edge before the registers behind it change
  always @(posedge clk) begin
    edge_time = $realtime;
  end

  // Mark the inputs that change away from an edge
  always @(enable_next) begin
    if (metastability_model && $realtime != edge_time) begin
      unsettled |= enable_next ^ previous_next;
      asynchronous_changes++;
    end
    previous_next = enable_next;
  end

  // Give both registers of each marked input a random value after the edge that samples it
  always @(posedge clk) begin
    logic [7:0] which;
    logic [7:0] disable_value;
    logic [7:0] open_value;
    which = unsettled;
    unsettled = '0;
    if (metastability_model && which != '0 && rst_n === 1'b1) begin
      #0.001;
      disable_value = disable_register;
      open_value = gate_open;
      for (int k = 0; k < 8; k++) begin
        if (which[k]) begin
          disable_value[k] = 1'($urandom_range(0, 1));
          open_value[k] = 1'($urandom_range(0, 1));
          randomized_registers += 2;
        end
      end
      force tte_scheduler.peer_disable_register = disable_value;
      force tte_scheduler.peer_gate_open = open_value;
      #0.001;
      release tte_scheduler.peer_disable_register;
      release tte_scheduler.peer_gate_open;
    end
  end

  // Check that each partition's gate enable and open flag agree out of reset
  always @(posedge clk) begin
    if (metastability_model && rst_n === 1'b1 && previous_rst_n) begin
      for (int k = 0; k < 8; k++) begin
        if (!disable_register[k] !== gate_open[k]) begin
          enable_faults.push_back($sformatf("at %0t ns partition %0d has gate enable %b and open flag %b", $realtime, k,
                                            !disable_register[k], gate_open[k]));
        end
      end
    end
    previous_rst_n = (rst_n === 1'b1);
  end
endmodule

// Pulses at a clock gate output
// Each half period of the clock is judged once it has ended: the gated clock may rise only with the
// clock and fall only with it.
module tte_top_tb_gate_probe (
  input logic CLK,
  input logic GCLK
);
  import tte_top_tb_probe::*;

  realtime clock_rise = 0.0;
  realtime clock_fall = 0.0;
  realtime gated_rise = -1.0;
  realtime gated_fall = -1.0;

  initial begin
    gate_probes++;
  end

  always @(posedge GCLK) begin
    gated_rise = $realtime;
  end

  always @(negedge GCLK) begin
    gated_fall = $realtime;
  end

  always @(negedge CLK) begin
    if (gated_rise > clock_rise || (gated_fall > clock_rise && gated_fall < $realtime)) begin
      gate_faults.push_back($sformatf("%m: runt pulse in the clock high phase from %0t ns (gated rise %0t, fall %0t)",
                                      clock_rise, gated_rise, gated_fall));
    end
    clock_fall = $realtime;
  end

  always @(posedge CLK) begin
    if ((gated_rise > clock_fall && gated_rise < $realtime) || (gated_fall > clock_fall && gated_fall < $realtime)) begin
      gate_faults.push_back($sformatf("%m: pulse edge in the clock low phase from %0t ns (gated rise %0t, fall %0t)",
                                      clock_fall, gated_rise, gated_fall));
    end
    clock_rise = $realtime;
  end
endmodule

// Runs of cycles in which a message waits for the differencing unit, in its park or in the port
module tte_top_tb_hold_probe #(
  parameter bit PARK = 1'b0
) (
  input logic clk,
  input logic held
);
  import tte_top_tb_probe::*;

  int run = 0;

  initial begin
    if (PARK) begin
      park_probes++;
    end else begin
      hold_probes++;
    end
  end

  // Count each run of held cycles and keep the longest
  always @(posedge clk) begin
    if (held === 1'b1) begin
      run = run + 1;
      if (PARK && run > longest_message_park) begin
        longest_message_park = run;
      end
      if (!PARK && run > longest_message_hold) begin
        longest_message_hold = run;
      end
    end else begin
      run = 0;
    end
  end
endmodule

// Bind the probes where the design has them; a netlist without the scheduler module keeps the gate probes
bind tte_scheduler tte_top_tb_enable_probe u_enable_probe (
  .clk              (clk),
  .rst_n            (rst_n),
  .enable_next      (peer_enable_next),
  .disable_register (peer_disable_register),
  .gate_open        (peer_gate_open)
);

bind ICGx1_ASAP7_75t_R tte_top_tb_gate_probe u_gate_probe (
  .CLK  (CLK),
  .GCLK (GCLK)
);

bind ICGx5_ASAP7_75t_R tte_top_tb_gate_probe u_gate_probe (
  .CLK  (CLK),
  .GCLK (GCLK)
);

bind tte_msg_port tte_top_tb_hold_probe u_hold_probe (
  .clk  (clk),
  .held (in_valid & header_held & msg_hold & gate_open)
);

bind tte_diff tte_top_tb_hold_probe #(.PARK (1'b1)) u_park_probe (
  .clk  (clk),
  .held (park_valid)
);
