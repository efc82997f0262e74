// Aborted report mutant miter

module tte_report_abort_miter (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n_core,
  input  logic [7:0]   rx_rst_n_core,
  input  logic [15:0]  slot_period,
  input  logic [127:0] slot_offset,
  input  logic [7:0]   peer_enable,
  input  logic [63:0]  tod,
  input  logic [7:0]   epoch,
  input  logic [7:0]   rx_beat,
  input  logic [7:0]   cfg_pending,
  input  logic [7:0]   other_win_busy,
  input  logic [7:0]   other_rpt_valid,
  input  logic [7:0]   other_collector_busy,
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
  input  logic         sample_valid,
  input  logic [33:0]  sample_data,
  input  logic         rx_reset_seen,
  input  logic         partition_rx_beat,
  input  logic         corr_done,
  input  logic         peak_busy,
  input  logic [4:0]   peak_lag_select,
  input  logic         peak_done,
  input  logic [4:0]   peak_lag,
  input  logic [12:0]  peak_magnitude,
  input  logic [15:0]  peak_fraction,
  input  logic [15:0]  peak_phase,
  input  logic [31:0]  lag_i,
  input  logic [31:0]  lag_q
);

  localparam int PEER = 5;
  localparam int LAGS = 8;

  logic         core_rst_n_sync;
  logic         peer_rst_n_sync;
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
  logic         corr_clk;
  logic [7:0]   win_busy;
  logic [7:0]   rpt_valid;
  logic [7:0]   collector_busy;

  logic         window_command;
  logic         window_busy;
  logic         arm;
  logic         window_clear;
  logic [15:0]  window_mu;
  logic         interp_valid;
  logic [31:0]  interp_data;
  logic         peak_start;
  logic [4:0]   lag_select;
  logic         report_start;
  logic         report_abort;
  logic [3:0]   window_event;
  logic [7:0]   first_count;
  logic         window_gap;

  logic         original_valid;
  logic         original_ready;
  logic [63:0]  original_data;
  logic         original_last;
  logic         original_done;
  logic [4:0]   original_lag_select;
  logic         original_write_valid;
  logic [7:0]   original_write_address;
  logic [63:0]  original_write_data;
  logic         original_summary_valid;
  logic [63:0]  original_summary_data;
  logic         original_collector_busy;

  logic         mutant_valid;
  logic         mutant_ready;
  logic [63:0]  mutant_data;
  logic         mutant_last;
  logic         mutant_done;
  logic [4:0]   mutant_lag_select;
  logic         mutant_write_valid;
  logic [7:0]   mutant_write_address;
  logic [63:0]  mutant_write_data;
  logic         mutant_summary_valid;
  logic [63:0]  mutant_summary_data;
  logic         mutant_collector_busy;

  // Top reset and scheduler, which open partition 5's gate and the corr gate
  // Every other peer's status comes in free. Scan is held off, as at sign-off.
  tte_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rst_n_sync (core_rst_n_sync)
  );

  always_comb begin
    win_busy = other_win_busy;
    rpt_valid = other_rpt_valid;
    collector_busy = other_collector_busy;
    win_busy[PEER] = window_busy & core_rst_n;
    rpt_valid[PEER] = original_valid & core_rst_n;
    collector_busy[PEER] = original_collector_busy;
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
    .enable      (peer_gate_enable[PEER]),
    .test_enable (1'b0),
    .gated_clk   (peer_clk)
  );

  tte_clock_gate u_gate_corr (
    .clk         (clk),
    .enable      (corr_gate_enable),
    .test_enable (1'b0),
    .gated_clk   (corr_clk)
  );

  // Partition 5 on its gated clock: window control and both reports
  // The window control follows the original report. As long as both reports agree, the mutant's
  // copy would see the same inputs, so one copy serves both. The peak search and the datapath come in free.
  tte_reset_sync u_peer_reset_sync (
    .clk        (peer_clk),
    .rst_n      (core_rst_n),
    .rst_n_sync (peer_rst_n_sync)
  );

  assign window_command = win_valid[PEER] & core_rst_n;

  tte_window_ctrl #(
    .LAGS (LAGS)
  ) u_window_ctrl (
    .clk               (peer_clk),
    .rst_n             (peer_rst_n_sync),
    .win_valid         (window_command),
    .win_event         (win_event[4*PEER +: 4]),
    .srv_mu            (srv_mu[16*PEER +: 16]),
    .windows_enabled   (windows_enabled),
    .win_busy          (window_busy),
    .arm               (arm),
    .sample_valid      (sample_valid),
    .sample_data       (sample_data),
    .rx_reset_seen     (rx_reset_seen),
    .rx_beat           (partition_rx_beat),
    .window_clear      (window_clear),
    .window_mu         (window_mu),
    .interp_valid      (interp_valid),
    .interp_data       (interp_data),
    .corr_done         (corr_done),
    .peak_start        (peak_start),
    .peak_busy         (peak_busy),
    .peak_lag_select   (peak_lag_select),
    .peak_done         (peak_done),
    .report_lag_select (original_lag_select),
    .lag_select        (lag_select),
    .report_start      (report_start),
    .report_abort      (report_abort),
    .report_done       (original_done),
    .window_event      (window_event),
    .first_count       (first_count),
    .window_gap        (window_gap)
  );

  tte_report #(
    .LAGS (LAGS)
  ) u_original_report (
    .clk           (peer_clk),
    .rst_n         (peer_rst_n_sync),
    .summary_start (report_start),
    .abort_start   (report_abort),
    .event_number  (window_event),
    .peak_lag      (peak_lag),
    .first_count   (first_count),
    .gap           (window_gap),
    .magnitude     (peak_magnitude),
    .fraction      (peak_fraction),
    .phase         (peak_phase),
    .lag_select    (original_lag_select),
    .lag_i         (lag_i),
    .lag_q         (lag_q),
    .rpt_valid     (original_valid),
    .rpt_ready     (original_ready & core_rst_n),
    .rpt_data      (original_data),
    .rpt_last      (original_last),
    .done          (original_done)
  );

  tte_report_mutant #(
    .LAGS (LAGS)
  ) u_mutant_report (
    .clk           (peer_clk),
    .rst_n         (peer_rst_n_sync),
    .summary_start (report_start),
    .abort_start   (report_abort),
    .event_number  (window_event),
    .peak_lag      (peak_lag),
    .first_count   (first_count),
    .gap           (window_gap),
    .magnitude     (peak_magnitude),
    .fraction      (peak_fraction),
    .phase         (peak_phase),
    .lag_select    (mutant_lag_select),
    .lag_i         (lag_i),
    .lag_q         (lag_q),
    .rpt_valid     (mutant_valid),
    .rpt_ready     (mutant_ready & core_rst_n),
    .rpt_data      (mutant_data),
    .rpt_last      (mutant_last),
    .done          (mutant_done)
  );

  // Collector 5 on the corr clock, one behind each report
  tte_collector #(
    .LAGS (LAGS)
  ) u_original_collector (
    .clk           (corr_clk),
    .rst_n         (core_rst_n_sync),
    .gate_open     (corr_gate_open),
    .peer_open     (peer_gate_open[PEER]),
    .rpt_valid     (original_valid & core_rst_n),
    .rpt_ready     (original_ready),
    .rpt_data      (original_data),
    .rpt_last      (original_last),
    .write_valid   (original_write_valid),
    .write_address (original_write_address),
    .write_data    (original_write_data),
    .summary_valid (original_summary_valid),
    .summary_data  (original_summary_data),
    .busy          (original_collector_busy)
  );

  tte_collector #(
    .LAGS (LAGS)
  ) u_mutant_collector (
    .clk           (corr_clk),
    .rst_n         (core_rst_n_sync),
    .gate_open     (corr_gate_open),
    .peer_open     (peer_gate_open[PEER]),
    .rpt_valid     (mutant_valid & core_rst_n),
    .rpt_ready     (mutant_ready),
    .rpt_data      (mutant_data),
    .rpt_last      (mutant_last),
    .write_valid   (mutant_write_valid),
    .write_address (mutant_write_address),
    .write_data    (mutant_write_data),
    .summary_valid (mutant_summary_valid),
    .summary_data  (mutant_summary_data),
    .busy          (mutant_collector_busy)
  );

  // Compare what leaves the partition and the collector
  // The report data may differ, and so may the collector's data while its write or summary valid is
  // low: the correlation buffer writes only with write_valid, and the differencing unit takes a
  // summary only with summary_valid.
  always_comb begin
    assert (mutant_valid == original_valid);
    assert (mutant_last == original_last);
    assert (mutant_done == original_done);
    assert (mutant_lag_select == original_lag_select);
    assert (mutant_ready == original_ready);
    assert (mutant_write_valid == original_write_valid);
    assert (mutant_write_address == original_write_address);
    assert (!original_write_valid || mutant_write_data == original_write_data);
    assert (mutant_summary_valid == original_summary_valid);
    assert (!original_summary_valid || mutant_summary_data == original_summary_data);
    assert (mutant_collector_busy == original_collector_busy);
  end

endmodule
