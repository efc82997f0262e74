// Peer partition

module tte_peer #(
  parameter int LAGS = 8
) (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        rx_clk,
  // The raw rx reset also gates rx_valid
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rx_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  output logic        rpt_last,
  input  logic [15:0] srv_mu,
  input  logic        win_valid,
  input  logic [3:0]  win_event,
  output logic        win_busy,
  output logic        cfg_pending,
  output logic        rx_beat,
  output logic        rx_rst_n_east,
  // Scan ports are connected when the chains are inserted
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  logic         core_rst_n_sync;
  logic         rx_rst_n_sync;
  logic         ring_rst_n_sync;
  logic         window_command;
  logic         report_ready;
  logic         report_valid;
  logic         window_busy;
  logic         arm;
  logic         write_open;
  logic         write_full;
  logic         write_valid;
  logic [33:0]  write_data;
  logic         sample_valid;
  logic [33:0]  sample_data;
  logic         rx_reset_seen;
  logic [7:0]   reg_address;
  logic [15:0]  reg_read_data;
  logic         reg_read;
  logic         reg_write;
  logic [15:0]  reg_write_data;
  logic         reg_apply;
  logic [511:0] ref_table;
  logic         windows_enabled;
  logic         window_clear;
  logic [15:0]  window_mu;
  logic         interp_in_valid;
  logic [31:0]  interp_in_data;
  logic         interp_out_valid;
  logic [31:0]  interp_out_data;
  logic         corr_done;
  logic [4:0]   lag_select;
  logic [31:0]  lag_i;
  logic [31:0]  lag_q;
  logic         peak_start;
  logic [4:0]   peak_lag_select;
  logic         peak_busy;
  logic         peak_done;
  logic [4:0]   peak_lag;
  logic [15:0]  peak_fraction;
  logic [15:0]  peak_phase;
  logic [12:0]  peak_magnitude;
  logic [4:0]   report_lag_select;
  logic         report_start;
  logic         report_abort;
  logic         report_done;
  logic [3:0]   window_event;
  logic [7:0]   first_count;
  logic         window_gap;

  // Synchronize resets
  tte_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .rst_n_sync (core_rst_n_sync)
  );

  tte_reset_sync u_rx_reset_sync (
    .clk        (rx_clk),
    .rst_n      (rx_rst_n),
    .rst_n_sync (rx_rst_n_sync)
  );

  tte_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .rst_n_sync (ring_rst_n_sync)
  );

  // Gate core port handshakes with the raw reset
  assign window_command = win_valid & core_rst_n;
  assign report_ready = rpt_ready & core_rst_n;
  assign rpt_valid = report_valid & core_rst_n;
  assign win_busy = window_busy & core_rst_n;

  // Capture samples
  tte_rx_capture u_rx_capture (
    .clk         (rx_clk),
    .rst_n       (rx_rst_n_sync),
    .port_rst_n  (rx_rst_n),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .arm         (arm),
    .write_open  (write_open),
    .write_full  (write_full),
    .write_valid (write_valid),
    .write_data  (write_data),
    .rx_beat     (rx_beat)
  );

  // Cross samples into the core clock
  tte_sample_fifo u_sample_fifo (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_open    (write_open),
    .write_full    (write_full),
    .clk           (clk_core),
    .rst_n         (core_rst_n_sync),
    .read_valid    (sample_valid),
    .read_data     (sample_data),
    .rx_reset_seen (rx_reset_seen)
  );

  // Run the window
  tte_window_ctrl #(
    .LAGS (LAGS)
  ) u_window_ctrl (
    .clk               (clk_core),
    .rst_n             (core_rst_n_sync),
    .win_valid         (window_command),
    .win_event         (win_event),
    .srv_mu            (srv_mu),
    .windows_enabled   (windows_enabled),
    .win_busy          (window_busy),
    .arm               (arm),
    .sample_valid      (sample_valid),
    .sample_data       (sample_data),
    .rx_reset_seen     (rx_reset_seen),
    .rx_beat           (rx_beat),
    .window_clear      (window_clear),
    .window_mu         (window_mu),
    .interp_valid      (interp_in_valid),
    .interp_data       (interp_in_data),
    .corr_done         (corr_done),
    .peak_start        (peak_start),
    .peak_busy         (peak_busy),
    .peak_lag_select   (peak_lag_select),
    .peak_done         (peak_done),
    .report_lag_select (report_lag_select),
    .lag_select        (lag_select),
    .report_start      (report_start),
    .report_abort      (report_abort),
    .report_done       (report_done),
    .window_event      (window_event),
    .first_count       (first_count),
    .window_gap        (window_gap)
  );

  // Interpolate
  tte_interp u_interp (
    .clk       (clk_core),
    .rst_n     (core_rst_n_sync),
    .clear     (window_clear),
    .mu        (window_mu),
    .in_valid  (interp_in_valid),
    .in_data   (interp_in_data),
    .out_valid (interp_out_valid),
    .out_data  (interp_out_data)
  );

  // Correlate
  tte_corr #(
    .LAGS (LAGS)
  ) u_corr (
    .clk        (clk_core),
    .rst_n      (core_rst_n_sync),
    .clear      (window_clear),
    .ref_table  (ref_table),
    .in_valid   (interp_out_valid),
    .in_data    (interp_out_data),
    .done       (corr_done),
    .lag_select (lag_select),
    .lag_i      (lag_i),
    .lag_q      (lag_q)
  );

  // Search the peak
  tte_peak #(
    .LAGS (LAGS)
  ) u_peak (
    .clk        (clk_core),
    .rst_n      (core_rst_n_sync),
    .clear      (window_clear),
    .start      (peak_start),
    .lag_select (peak_lag_select),
    .lag_i      (lag_i),
    .lag_q      (lag_q),
    .busy       (peak_busy),
    .done       (peak_done),
    .peak_lag   (peak_lag),
    .fraction   (peak_fraction),
    .phase      (peak_phase),
    .magnitude  (peak_magnitude)
  );

  // Report
  tte_report #(
    .LAGS (LAGS)
  ) u_report (
    .clk           (clk_core),
    .rst_n         (core_rst_n_sync),
    .summary_start (report_start),
    .abort_start   (report_abort),
    .event_number  (window_event),
    .peak_lag      (peak_lag),
    .first_count   (first_count),
    .gap           (window_gap),
    .magnitude     (peak_magnitude),
    .fraction      (peak_fraction),
    .phase         (peak_phase),
    .lag_select    (report_lag_select),
    .lag_i         (lag_i),
    .lag_q         (lag_q),
    .rpt_valid     (report_valid),
    .rpt_ready     (report_ready),
    .rpt_data      (rpt_data),
    .rpt_last      (rpt_last),
    .done          (report_done)
  );

  // Pass the ring
  tte_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n_sync),
    .port_rst_n     (ring_rst_n),
    .in_data        (ring_in_data),
    .in_valid       (ring_in_valid),
    .out_data       (ring_out_data),
    .out_valid      (ring_out_valid),
    .reg_address    (reg_address),
    .reg_read_data  (reg_read_data),
    .reg_read       (reg_read),
    .reg_write      (reg_write),
    .reg_write_data (reg_write_data),
    .reg_apply      (reg_apply)
  );

  // Hold the registers
  tte_peer_config u_config (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n_sync),
    .ring_port_rst_n (ring_rst_n),
    .reg_address     (reg_address),
    .reg_read_data   (reg_read_data),
    .reg_read        (reg_read),
    .reg_write       (reg_write),
    .reg_write_data  (reg_write_data),
    .reg_apply       (reg_apply),
    .cfg_pending     (cfg_pending),
    .clk             (clk_core),
    .rst_n           (core_rst_n_sync),
    .core_port_rst_n (core_rst_n),
    .window_busy     (window_busy),
    .ref_table       (ref_table),
    .windows_enabled (windows_enabled)
  );

  // Pass the raw rx reset across to the east edge
  // The top's own rx reset synchronizer takes it there, so the reset needs no top wire across the strip.
  assign rx_rst_n_east = rx_rst_n;

  assign scan_out = 4'd0;

endmodule
