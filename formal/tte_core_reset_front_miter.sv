// Core reset synchronizer miter, partition front

module tte_core_reset_front_miter #(
  parameter int PHASE = 1
) (
  input  logic         clk,
  input  logic         rx_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n,
  input  logic [31:0]  rx_data,
  input  logic         rx_valid,
  input  logic         ring_rst_n_core,
  input  logic [15:0]  slot_period,
  input  logic [127:0] slot_offset,
  input  logic [7:0]   peer_enable,
  input  logic [63:0]  tod,
  input  logic [7:0]   epoch,
  input  logic [7:1]   other_rx_rst_n_core,
  input  logic [7:1]   other_rx_beat,
  input  logic [7:0]   cfg_pending,
  input  logic [7:1]   other_win_busy,
  input  logic [7:0]   rpt_valid,
  input  logic [7:0]   collector_busy,
  input  logic         mu_valid,
  input  logic [2:0]   mu_peer,
  input  logic [15:0]  mu_value,
  input  logic         msg_in_valid,
  input  logic         top_cfg_copy,
  input  logic         corr_read_pending,
  input  logic         exchange_pending,
  input  logic         msg_busy,
  input  logic         servo_ready,
  input  logic         update_valid,
  input  logic         meas_valid,
  input  logic         ts_write_valid,
  input  logic         corr_out_valid,
  input  logic         windows_enabled,
  input  logic         corr_done,
  input  logic         peak_busy,
  input  logic [4:0]   peak_lag_select,
  input  logic         peak_done,
  input  logic [4:0]   report_lag_select,
  input  logic         report_done
);

  localparam int LAGS = 8;
  localparam int CORE_RESET_EDGES = 4;
  localparam int RX_RESET_EDGES = 42;
  localparam int SHORT_LEAD = 1;

  logic         core_rst_n_sync;
  logic [7:0]   rx_rst_n_core;
  logic [7:0]   rx_beat;
  logic [7:0]   win_busy;
  logic [7:0]   win_valid;
  logic [31:0]  win_event;
  logic [127:0] srv_mu;
  logic [511:0] cmd_time;
  logic [63:0]  cmd_epoch;
  logic [127:0] cmd_mu;
  logic [7:0]   peer_gate_enable;
  logic [7:0]   peer_gate_open;
  logic         corr_gate_enable;
  logic         corr_gate_open;
  logic         servo_gate_enable;
  logic         servo_gate_open;
  logic         msg_gate_enable;
  logic         msg_gate_open;
  logic         peer_clk;
  logic         command;
  logic         window_command;

  logic         original_rst_n;
  logic         original_rx_rst_n;
  logic         original_arm;
  logic         original_write_open;
  logic         original_write_full;
  logic         original_write_valid;
  logic [33:0]  original_write_data;
  logic         original_rx_beat;
  logic         original_sample_valid;
  logic [33:0]  original_sample_data;
  logic         original_rx_reset_seen;
  logic         original_busy;
  logic         original_clear;
  logic [15:0]  original_mu;
  logic         original_interp_valid;
  logic [31:0]  original_interp_data;
  logic         original_peak_start;
  logic [4:0]   original_lag_select;
  logic         original_report_start;
  logic         original_report_abort;
  logic [3:0]   original_event;
  logic [7:0]   original_first_count;
  logic         original_gap;

  logic         mutant_rst_n;
  logic         mutant_rx_rst_n;
  logic         mutant_arm;
  logic         mutant_write_open;
  logic         mutant_write_full;
  logic         mutant_write_valid;
  logic [33:0]  mutant_write_data;
  logic         mutant_rx_beat;
  logic         mutant_sample_valid;
  logic [33:0]  mutant_sample_data;
  logic         mutant_rx_reset_seen;
  logic         mutant_busy;
  logic         mutant_clear;
  logic [15:0]  mutant_mu;
  logic         mutant_interp_valid;
  logic [31:0]  mutant_interp_data;
  logic         mutant_peak_start;
  logic [4:0]   mutant_lag_select;
  logic         mutant_report_start;
  logic         mutant_report_abort;
  logic [3:0]   mutant_event;
  logic [7:0]   mutant_first_count;
  logic         mutant_gap;

  logic [1:0]   rx_edges;
  logic [1:0]   rx_edges_seen;
  logic [1:0]   rx_edges_before;
  logic [2:0]   core_low_edges;
  logic         core_reset_done;
  logic [5:0]   rx_low_edges;
  logic         rx_reset_pending;
  logic         early;
  logic         original_held;
  logic         mutant_held;
  logic [5:0]   lead_cycles;
  logic         short_command;

  // Clock rates
  // rx_clk is 2.0345 ns against 0.941 ns, so at least two clk_core edges fall in every rx_clk period.
  // A slower or stopped rx_clk is left free.
  always_ff @(posedge rx_clk) begin
    rx_edges <= rx_edges + 2'd1;
  end

  always_ff @(posedge clk) begin
    rx_edges_seen <= rx_edges;
    rx_edges_before <= rx_edges_seen;
  end

  always_comb begin
    assume (2'(rx_edges - rx_edges_before) <= 2'd1);
  end

  // Reset lengths
  // The core reset lasts at least four clk_core cycles, as every reset must, and is low from the start.
  // An rx reset lasts its minimum of 40 ns, which is 42 clk_core cycles, and may come at any time.
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      core_low_edges <= 3'd0;
    end else if (core_low_edges != 3'd7) begin
      core_low_edges <= core_low_edges + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_done <= 1'b0;
    end else begin
      core_reset_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_rst_n) begin
      rx_low_edges <= 6'd0;
    end else if (rx_low_edges != 6'd63) begin
      rx_low_edges <= rx_low_edges + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_reset_pending <= 1'b1;
    end else begin
      rx_reset_pending <= 1'b0;
    end
  end

  always_comb begin
    assume (!core_rst_n || core_reset_done || core_low_edges >= 3'(CORE_RESET_EDGES));
    assume (!rx_rst_n || !rx_reset_pending || rx_low_edges >= 6'(RX_RESET_EDGES));
  end

  // Top core reset, rx reset synchronizer and scheduler, which drive partition 0's gate and commands
  // Every other peer's status comes in free. Scan is held off, as at sign-off.
  tte_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rst_n_sync (core_rst_n_sync)
  );

  tte_reset_sync u_rx_reset_core_sync (
    .clk        (clk),
    .rst_n      (rx_rst_n),
    .rst_n_sync (rx_rst_n_core[0])
  );

  always_comb begin
    rx_rst_n_core[7:1] = other_rx_rst_n_core;
    rx_beat = {other_rx_beat, original_rx_beat};
    win_busy = {other_win_busy, original_busy & core_rst_n};
  end

  tte_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (core_rst_n_sync),
    .ring_rst_n        (ring_rst_n_core),
    .rx_rst_n          (rx_rst_n_core),
    .slot_period       (slot_period),
    .slot_offset       (slot_offset),
    .peer_enable       (peer_enable),
    .tod               (tod),
    .epoch             (epoch),
    .rx_beat           (rx_beat),
    .cfg_pending       (cfg_pending),
    .win_busy          (win_busy),
    .rpt_valid         (rpt_valid),
    .win_valid         (win_valid),
    .win_event         (win_event),
    .srv_mu            (srv_mu),
    .cmd_time          (cmd_time),
    .cmd_epoch         (cmd_epoch),
    .cmd_mu            (cmd_mu),
    .mu_valid          (mu_valid),
    .mu_peer           (mu_peer),
    .mu_value          (mu_value),
    .msg_in_valid      (msg_in_valid),
    .msg_in_seen       (),
    .top_cfg_copy      (top_cfg_copy),
    .collector_busy    (collector_busy),
    .corr_read_pending (corr_read_pending),
    .exchange_pending  (exchange_pending),
    .msg_busy          (msg_busy),
    .servo_ready       (servo_ready),
    .update_valid      (update_valid),
    .meas_valid        (meas_valid),
    .ts_write_valid    (ts_write_valid),
    .corr_out_valid    (corr_out_valid),
    .peer_gate_enable  (peer_gate_enable),
    .peer_gate_open    (peer_gate_open),
    .corr_gate_enable  (corr_gate_enable),
    .corr_gate_open    (corr_gate_open),
    .servo_gate_enable (servo_gate_enable),
    .servo_gate_open   (servo_gate_open),
    .msg_gate_enable   (msg_gate_enable),
    .msg_gate_open     (msg_gate_open)
  );

  tte_clock_gate u_gate_peer (
    .clk         (clk),
    .enable      (peer_gate_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (peer_clk)
  );

  // Send the command in the cycle after the lead starts, in place of 40 cycles later
  // Phase 3 is a bad environment: the FIFO cannot drain stale entries in so short a lead.
  always_ff @(posedge clk) begin
    if (!core_rst_n_sync || !u_scheduler.lead_active[0]) begin
      lead_cycles <= 6'd0;
    end else if (lead_cycles != 6'd63) begin
      lead_cycles <= lead_cycles + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n_sync) begin
      short_command <= 1'b0;
    end else begin
      short_command <= u_scheduler.lead_active[0] && lead_cycles == 6'(SHORT_LEAD - 1) && !win_busy[0];
    end
  end

  assign command = (PHASE == 3) ? short_command & peer_gate_open[0] : win_valid[0];
  assign window_command = command & core_rst_n;

  // Original front of partition 0
  tte_reset_sync u_original_core_reset_sync (
    .clk        (peer_clk),
    .rst_n      (core_rst_n),
    .rst_n_sync (original_rst_n)
  );

  tte_reset_sync u_original_rx_reset_sync (
    .clk        (rx_clk),
    .rst_n      (rx_rst_n),
    .rst_n_sync (original_rx_rst_n)
  );

  tte_rx_capture u_original_rx_capture (
    .clk         (rx_clk),
    .rst_n       (original_rx_rst_n),
    .port_rst_n  (rx_rst_n),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .arm         (original_arm),
    .write_open  (original_write_open),
    .write_full  (original_write_full),
    .write_valid (original_write_valid),
    .write_data  (original_write_data),
    .rx_beat     (original_rx_beat)
  );

  tte_sample_fifo u_original_fifo (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .write_valid   (original_write_valid),
    .write_data    (original_write_data),
    .write_open    (original_write_open),
    .write_full    (original_write_full),
    .clk           (peer_clk),
    .rst_n         (original_rst_n),
    .read_valid    (original_sample_valid),
    .read_data     (original_sample_data),
    .rx_reset_seen (original_rx_reset_seen)
  );

  tte_window_ctrl #(
    .LAGS (LAGS)
  ) u_original_window_ctrl (
    .clk               (peer_clk),
    .rst_n             (original_rst_n),
    .win_valid         (window_command),
    .win_event         (win_event[3:0]),
    .srv_mu            (srv_mu[15:0]),
    .windows_enabled   (windows_enabled),
    .win_busy          (original_busy),
    .arm               (original_arm),
    .sample_valid      (original_sample_valid),
    .sample_data       (original_sample_data),
    .rx_reset_seen     (original_rx_reset_seen),
    .rx_beat           (original_rx_beat),
    .window_clear      (original_clear),
    .window_mu         (original_mu),
    .interp_valid      (original_interp_valid),
    .interp_data       (original_interp_data),
    .corr_done         (corr_done),
    .peak_start        (original_peak_start),
    .peak_busy         (peak_busy),
    .peak_lag_select   (peak_lag_select),
    .peak_done         (peak_done),
    .report_lag_select (report_lag_select),
    .lag_select        (original_lag_select),
    .report_start      (original_report_start),
    .report_abort      (original_report_abort),
    .report_done       (report_done),
    .window_event      (original_event),
    .first_count       (original_first_count),
    .window_gap        (original_gap)
  );

  // Mutant front of partition 0, on the same clocks and inputs
  tte_reset_sync_mutant u_mutant_core_reset_sync (
    .clk        (peer_clk),
    .rst_n      (core_rst_n),
    .rst_n_sync (mutant_rst_n)
  );

  tte_reset_sync u_mutant_rx_reset_sync (
    .clk        (rx_clk),
    .rst_n      (rx_rst_n),
    .rst_n_sync (mutant_rx_rst_n)
  );

  tte_rx_capture u_mutant_rx_capture (
    .clk         (rx_clk),
    .rst_n       (mutant_rx_rst_n),
    .port_rst_n  (rx_rst_n),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .arm         (mutant_arm),
    .write_open  (mutant_write_open),
    .write_full  (mutant_write_full),
    .write_valid (mutant_write_valid),
    .write_data  (mutant_write_data),
    .rx_beat     (mutant_rx_beat)
  );

  tte_sample_fifo u_mutant_fifo (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .write_valid   (mutant_write_valid),
    .write_data    (mutant_write_data),
    .write_open    (mutant_write_open),
    .write_full    (mutant_write_full),
    .clk           (peer_clk),
    .rst_n         (mutant_rst_n),
    .read_valid    (mutant_sample_valid),
    .read_data     (mutant_sample_data),
    .rx_reset_seen (mutant_rx_reset_seen)
  );

  tte_window_ctrl #(
    .LAGS (LAGS)
  ) u_mutant_window_ctrl (
    .clk               (peer_clk),
    .rst_n             (mutant_rst_n),
    .win_valid         (window_command),
    .win_event         (win_event[3:0]),
    .srv_mu            (srv_mu[15:0]),
    .windows_enabled   (windows_enabled),
    .win_busy          (mutant_busy),
    .arm               (mutant_arm),
    .sample_valid      (mutant_sample_valid),
    .sample_data       (mutant_sample_data),
    .rx_reset_seen     (mutant_rx_reset_seen),
    .rx_beat           (mutant_rx_beat),
    .window_clear      (mutant_clear),
    .window_mu         (mutant_mu),
    .interp_valid      (mutant_interp_valid),
    .interp_data       (mutant_interp_data),
    .corr_done         (corr_done),
    .peak_start        (mutant_peak_start),
    .peak_busy         (peak_busy),
    .peak_lag_select   (peak_lag_select),
    .peak_done         (peak_done),
    .report_lag_select (report_lag_select),
    .lag_select        (mutant_lag_select),
    .report_start      (mutant_report_start),
    .report_abort      (mutant_report_abort),
    .report_done       (report_done),
    .window_event      (mutant_event),
    .first_count       (mutant_first_count),
    .window_gap        (mutant_gap)
  );

  // Check the early cycles, in which only the mutant is out of reset
  // No command arrives and both window controls hold their reset values, so the rest of the partition
  // sees idle inputs. The rest of the partition is checked on its own under that result.
  function automatic logic window_reset(input logic [2:0] state, input logic busy, input logic arm,
                                        input logic [3:0] event_number, input logic [15:0] mu,
                                        input logic [7:0] first_count, input logic [6:0] taken_count,
                                        input logic gap, input logic interp_valid, input logic clear,
                                        input logic peak_start);
    window_reset = state == 3'd0 && !busy && !arm && event_number == 4'd0 && mu == 16'd0
      && first_count == 8'd0 && taken_count == 7'd0 && !gap && !interp_valid && !clear && !peak_start;
  endfunction

  assign early = mutant_rst_n & ~original_rst_n;

  assign original_held = window_reset(u_original_window_ctrl.state, u_original_window_ctrl.win_busy,
    u_original_window_ctrl.arm, u_original_window_ctrl.window_event, u_original_window_ctrl.window_mu,
    u_original_window_ctrl.first_count, u_original_window_ctrl.taken_count, u_original_window_ctrl.window_gap,
    u_original_window_ctrl.interp_valid, u_original_window_ctrl.window_clear, u_original_window_ctrl.peak_start);
  assign mutant_held = window_reset(u_mutant_window_ctrl.state, u_mutant_window_ctrl.win_busy,
    u_mutant_window_ctrl.arm, u_mutant_window_ctrl.window_event, u_mutant_window_ctrl.window_mu,
    u_mutant_window_ctrl.first_count, u_mutant_window_ctrl.taken_count, u_mutant_window_ctrl.window_gap,
    u_mutant_window_ctrl.interp_valid, u_mutant_window_ctrl.window_clear, u_mutant_window_ctrl.peak_start);

  if (PHASE == 1) begin : g_idle
    always_comb begin
      if (early) begin
        assert (!window_command);
        assert (original_held && mutant_held);
        assert (!original_report_start && !original_report_abort && !mutant_report_start && !mutant_report_abort);
      end
    end
  end

  // Stop the rx clock across the write-side release
  // Phase 4 plays one case inside the assumptions above. The core reset lasts four cycles, and rx_clk runs
  // at two core cycles and stops high from core cycle 12 to 54. Its edge in cycle 11 falls between the two
  // copies' clear releases and is the last one before the first command.
  if (PHASE == 4) begin : g_stopped_rx_clock
    localparam int RX_STOP_CYCLE = 12;
    localparam int RX_START_CYCLE = 54;

    logic [7:0] environment_cycles;
    logic       core_reset_model;
    logic       rx_clock_model;

    // Count core cycles
    always_ff @(posedge clk) begin
      if (environment_cycles != 8'd255) begin
        environment_cycles <= environment_cycles + 8'd1;
      end
    end

    // Drive the core reset and rx_clk on falling core edges
    always_ff @(negedge clk) begin
      core_reset_model <= environment_cycles >= 8'(CORE_RESET_EDGES);
      if (environment_cycles < 8'(RX_STOP_CYCLE) || environment_cycles >= 8'(RX_START_CYCLE)) begin
        rx_clock_model <= ~rx_clock_model;
      end
    end

    // Tie the inputs to the case
    always_comb begin
      assume (core_rst_n == core_reset_model);
      assume (rx_clk == rx_clock_model);
      assume (rx_rst_n && rx_valid && rx_data == 32'd0 && ring_rst_n_core);
      assume (slot_period == 16'd1 && slot_offset[15:0] == 16'd0 && peer_enable[0]);
      assume (windows_enabled && !corr_done && !peak_busy && !peak_done && !report_done);
      assume (!mu_valid && cfg_pending == 8'd0 && rpt_valid == 8'd0 && collector_busy == 8'd0);
      assume (other_win_busy == 7'd0);
    end
  end

  // Compare what the front sends to the rest of the partition and to the ports
  // Each field is compared in the cycles in which its receiver reads it: the sample when the
  // interpolator takes it, and the summary fields when the report loads them. Every other field is read
  // in every cycle.
  if (PHASE == 2 || PHASE == 3 || PHASE == 4) begin : g_compare
    always_comb begin
      assert (mutant_busy == original_busy);
      assert (mutant_arm == original_arm);
      assert (mutant_rx_beat == original_rx_beat);
      assert (mutant_clear == original_clear);
      assert (mutant_mu == original_mu);
      assert (mutant_interp_valid == original_interp_valid);
      assert (mutant_peak_start == original_peak_start);
      assert (mutant_lag_select == original_lag_select);
      assert (mutant_report_start == original_report_start);
      assert (mutant_report_abort == original_report_abort);
      if (original_interp_valid) begin
        assert (mutant_interp_data == original_interp_data);
      end
      if (original_report_start) begin
        assert (mutant_event == original_event);
        assert (mutant_first_count == original_first_count);
        assert (mutant_gap == original_gap);
      end
    end
  end

endmodule
