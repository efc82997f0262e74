// Slot scheduler and gate enables

module tte_scheduler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic [7:0]   rx_rst_n,
  input  logic [15:0]  slot_period,
  input  logic [127:0] slot_offset,
  input  logic [7:0]   peer_enable,
  input  logic [63:0]  tod,
  input  logic [7:0]   epoch,
  input  logic [7:0]   rx_beat,
  input  logic [7:0]   cfg_pending,
  input  logic [7:0]   win_busy,
  input  logic [7:0]   rpt_valid,
  output logic [7:0]   win_valid,
  output logic [31:0]  win_event,
  output logic [127:0] srv_mu,
  output logic [511:0] cmd_time,
  output logic [63:0]  cmd_epoch,
  output logic [127:0] cmd_mu,
  input  logic         mu_valid,
  input  logic [2:0]   mu_peer,
  input  logic [15:0]  mu_value,
  input  logic         msg_in_valid,
  output logic         msg_in_seen,
  input  logic         top_cfg_copy,
  input  logic [7:0]   collector_busy,
  input  logic         corr_read_pending,
  input  logic         exchange_pending,
  input  logic         msg_busy,
  input  logic         servo_ready,
  input  logic         update_valid,
  input  logic         meas_valid,
  input  logic         ts_write_valid,
  input  logic         corr_out_valid,
  output logic [7:0]   peer_gate_enable,
  output logic [7:0]   peer_gate_open,
  output logic         corr_gate_enable,
  output logic         corr_gate_open,
  output logic         servo_gate_enable,
  output logic         servo_gate_open,
  output logic         msg_gate_enable,
  output logic         msg_gate_open
);

  localparam logic [5:0] LEAD_CYCLES = 6'd40;
  localparam logic [2:0] COMMAND_HOLD = 3'd4;
  localparam logic [4:0] RESET_HOLD = 5'd16;
  localparam logic [6:0] SILENT_LIMIT = 7'd64;
  localparam logic [3:0] SERVO_HOLD = 4'd15;

  logic [15:0] slot_count;
  logic [15:0] slot_last;
  logic [7:0]  slot_match;
  logic [7:0]  peer_ready;
  logic [7:0]  lead_start;
  logic [7:0]  lead_end;
  logic [7:0]  lead_active;
  logic [5:0]  lead_count [8];
  logic [7:0]  issue;
  logic [7:0]  command_valid;
  logic [2:0]  command_hold [8];
  logic [7:0]  peer_busy;
  logic [3:0]  event_number [8];
  logic [63:0] command_time [8];
  logic [7:0]  command_epoch [8];
  logic [15:0] mu_current [8];
  logic [15:0] mu_next [8];
  logic [7:0]  mu_pending;
  logic        mu_taken;
  logic        ring_level;
  logic [7:0]  rx_level;
  logic [7:0]  beat_core;
  logic [7:0]  beat_last;
  logic [6:0]  silent_count [8];
  logic [7:0]  alive;
  logic [7:0]  pending_core;
  logic [4:0]  core_hold_count;
  logic [4:0]  ring_hold_count;
  logic [4:0]  rx_hold_count [8];
  logic        core_hold;
  logic        ring_hold;
  logic [7:0]  rx_hold;
  logic [3:0]  servo_hold_count;
  logic        corr_activity;
  logic        servo_activity;
  logic        report_any;
  (* keep *) logic corr_enable_early;
  (* keep *) logic servo_enable_early;
  (* keep *) logic msg_enable_early;
  logic [7:0]  peer_enable_next;
  logic        corr_enable_next;
  logic        servo_enable_next;
  logic        msg_enable_next;
  logic [7:0]  peer_disable_register;
  logic        corr_disable_register;
  logic        servo_disable_register;
  logic        msg_disable_register;

  // Synchronize the reset levels
  // The reset synchronizers assert at once with their reset, so their outputs are asynchronous
  // here and must pass two flops before any register takes them as data.
  tte_sync #(
    .WIDTH (9)
  ) u_reset_level_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({ring_rst_n, rx_rst_n}),
    .data_out ({ring_level, rx_level})
  );

  // Synchronize heartbeats and apply flags
  tte_sync #(
    .WIDTH (8)
  ) u_beat_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (rx_beat),
    .data_out (beat_core)
  );

  tte_sync #(
    .WIDTH (8)
  ) u_pending_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (cfg_pending),
    .data_out (pending_core)
  );

  // Mark a chain dead after 64 core cycles without a heartbeat edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_last <= 8'd0;
      for (int peer = 0; peer < 8; peer++) begin
        silent_count[peer] <= SILENT_LIMIT;
      end
    end else begin
      beat_last <= beat_core;
      for (int peer = 0; peer < 8; peer++) begin
        if (beat_core[peer] != beat_last[peer]) begin
          silent_count[peer] <= 7'd0;
        end else if (!silent_count[peer][6]) begin
          silent_count[peer] <= silent_count[peer] + 7'd1;
        end
      end
    end
  end

  always_comb begin
    for (int peer = 0; peer < 8; peer++) begin
      alive[peer] = ~silent_count[peer][6];
    end
  end

  // Count the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_last <= 16'd0;
      slot_count <= 16'd0;
    end else begin
      slot_last <= slot_period - 16'd1;
      if (slot_count >= slot_last) begin
        slot_count <= 16'd0;
      end else begin
        slot_count <= slot_count + 16'd1;
      end
    end
  end

  // Decide each peer's window
  // The gate opens at the slot offset and the command follows 40 cycles later, so the FIFO drains and the interpolator history fills first.
  always_comb begin
    for (int peer = 0; peer < 8; peer++) begin
      slot_match[peer] = (slot_count == slot_offset[16*peer +: 16]);
      peer_busy[peer] = command_valid[peer] | (command_hold[peer] != 3'd0) | win_busy[peer];
      peer_ready[peer] = peer_enable[peer] & alive[peer] & rx_level[peer] & ~peer_busy[peer];
      lead_start[peer] = slot_match[peer] & peer_ready[peer] & ~lead_active[peer];
      lead_end[peer] = lead_active[peer] & (lead_count[peer] == 6'd0);
      issue[peer] = lead_end[peer] & peer_ready[peer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_active <= 8'd0;
      command_valid <= 8'd0;
      for (int peer = 0; peer < 8; peer++) begin
        lead_count[peer] <= 6'd0;
        command_hold[peer] <= 3'd0;
        event_number[peer] <= 4'd0;
      end
    end else begin
      command_valid <= issue;
      for (int peer = 0; peer < 8; peer++) begin
        if (lead_start[peer]) begin
          lead_active[peer] <= 1'b1;
          lead_count[peer] <= LEAD_CYCLES;
        end else if (lead_end[peer]) begin
          lead_active[peer] <= 1'b0;
        end else if (lead_active[peer]) begin
          lead_count[peer] <= lead_count[peer] - 6'd1;
        end
        if (issue[peer]) begin
          command_hold[peer] <= COMMAND_HOLD;
        end else if (command_hold[peer] != 3'd0) begin
          command_hold[peer] <= command_hold[peer] - 3'd1;
        end
        if (command_valid[peer]) begin
          event_number[peer] <= event_number[peer] + 4'd1;
        end
      end
    end
  end

  // Record the command time and its epoch
  always_ff @(posedge clk) begin
    for (int peer = 0; peer < 8; peer++) begin
      if (command_valid[peer]) begin
        command_time[peer] <= tod;
        command_epoch[peer] <= epoch;
      end
    end
  end

  // Apply steering only between windows
  // A value that arrives while the peer is busy waits in mu_next, so srv_mu stays fixed from win_valid until win_busy falls.
  assign mu_taken = mu_valid & servo_gate_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mu_pending <= 8'd0;
      for (int peer = 0; peer < 8; peer++) begin
        mu_current[peer] <= 16'd0;
        mu_next[peer] <= 16'd0;
      end
    end else begin
      for (int peer = 0; peer < 8; peer++) begin
        if (mu_taken && mu_peer == 3'(peer)) begin
          mu_next[peer] <= mu_value;
          mu_pending[peer] <= 1'b1;
        end else if (mu_pending[peer] && !peer_busy[peer]) begin
          mu_current[peer] <= mu_next[peer];
          mu_pending[peer] <= 1'b0;
        end
      end
    end
  end

  // Hold gates open through resets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_hold_count <= RESET_HOLD;
      ring_hold_count <= RESET_HOLD;
      for (int peer = 0; peer < 8; peer++) begin
        rx_hold_count[peer] <= RESET_HOLD;
      end
    end else begin
      if (core_hold_count != 5'd0) begin
        core_hold_count <= core_hold_count - 5'd1;
      end
      if (!ring_level) begin
        ring_hold_count <= RESET_HOLD;
      end else if (ring_hold_count != 5'd0) begin
        ring_hold_count <= ring_hold_count - 5'd1;
      end
      for (int peer = 0; peer < 8; peer++) begin
        if (!rx_level[peer]) begin
          rx_hold_count[peer] <= RESET_HOLD;
        end else if (rx_hold_count[peer] != 5'd0) begin
          rx_hold_count[peer] <= rx_hold_count[peer] - 5'd1;
        end
      end
    end
  end

  assign core_hold = (core_hold_count != 5'd0);
  assign ring_hold = ~ring_level | (ring_hold_count != 5'd0);

  always_comb begin
    for (int peer = 0; peer < 8; peer++) begin
      rx_hold[peer] = ~rx_level[peer] | (rx_hold_count[peer] != 5'd0);
    end
  end

  // Register the message valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_in_seen <= 1'b0;
    end else begin
      msg_in_seen <= msg_in_valid;
    end
  end

  // Keep the servo region clocked after its last activity
  // The differencing unit has no idle output, so its pipeline is covered by this hold.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      servo_hold_count <= 4'd0;
    end else if (servo_activity) begin
      servo_hold_count <= SERVO_HOLD;
    end else if (servo_hold_count != 4'd0) begin
      servo_hold_count <= servo_hold_count - 4'd1;
    end
  end

  // Form the enables
  // A region that sends a one-cycle valid into another region keeps that region clocked with its own enable.
  // A copy of the top configuration clocks the servo region for the hold, so the registers that it
  // derives from the configuration follow the copy while no exchange is under way.
  assign report_any = |rpt_valid;
  assign corr_activity = report_any | (|collector_busy) | corr_read_pending;
  assign servo_activity = corr_activity | exchange_pending | update_valid | ~servo_ready
                        | meas_valid | ts_write_valid | corr_out_valid | mu_valid | top_cfg_copy;

  always_comb begin
    for (int peer = 0; peer < 8; peer++) begin
      peer_enable_next[peer] = core_hold | ring_hold | rx_hold[peer] | pending_core[peer]
                             | lead_active[peer] | peer_busy[peer] | rpt_valid[peer];
    end
  end

  // The partitions' rpt_valid come late in the cycle, so each shared enable is split into them and
  // the rest, which the kept nets hold apart: the late inputs pass one short OR into each register.
  // Each early term is formed from the sources, not from another kept term, so that no kept term
  // waits on another.
  assign corr_enable_early = core_hold | (|collector_busy) | corr_read_pending;
  assign servo_enable_early = core_hold | (|collector_busy) | corr_read_pending | exchange_pending | update_valid
                            | ~servo_ready | meas_valid | ts_write_valid | corr_out_valid | mu_valid | top_cfg_copy
                            | (servo_hold_count != 4'd0);
  assign msg_enable_early = core_hold | (|collector_busy) | corr_read_pending | exchange_pending | update_valid
                          | ~servo_ready | meas_valid | ts_write_valid | corr_out_valid | mu_valid | top_cfg_copy
                          | (servo_hold_count != 4'd0) | msg_in_seen | msg_busy;
  assign corr_enable_next = report_any | corr_enable_early;
  assign servo_enable_next = report_any | servo_enable_early;
  assign msg_enable_next = report_any | msg_enable_early;

  // Drive one enable register per gate
  // Each register holds the inverted enable, so the kit's QN-only flop drives the gate's enable pin with no
  // inverter between. Each open flag repeats its enable in a separate register, so the enable register
  // drives its gate alone.
  // The open flags are low during reset, which keeps every boundary handshake idle then and keeps synthesis
  // from merging them with the enable registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_disable_register <= 8'h00;
      corr_disable_register <= 1'b0;
      servo_disable_register <= 1'b0;
      msg_disable_register <= 1'b0;
      peer_gate_open <= 8'h00;
      corr_gate_open <= 1'b0;
      servo_gate_open <= 1'b0;
      msg_gate_open <= 1'b0;
    end else begin
      peer_disable_register <= ~peer_enable_next;
      corr_disable_register <= ~corr_enable_next;
      servo_disable_register <= ~servo_enable_next;
      msg_disable_register <= ~msg_enable_next;
      peer_gate_open <= peer_enable_next;
      corr_gate_open <= corr_enable_next;
      servo_gate_open <= servo_enable_next;
      msg_gate_open <= msg_enable_next;
    end
  end

  assign peer_gate_enable = ~peer_disable_register;
  assign corr_gate_enable = ~corr_disable_register;
  assign servo_gate_enable = ~servo_disable_register;
  assign msg_gate_enable = ~msg_disable_register;

  // Drive the partitions and the differencing unit
  assign win_valid = command_valid & peer_gate_open;

  always_comb begin
    for (int peer = 0; peer < 8; peer++) begin
      win_event[4*peer +: 4] = event_number[peer];
      srv_mu[16*peer +: 16] = mu_current[peer];
      cmd_mu[16*peer +: 16] = mu_current[peer];
      cmd_time[64*peer +: 64] = command_time[peer];
      cmd_epoch[8*peer +: 8] = command_epoch[peer];
    end
  end

endmodule
