// Peak search mutant miter

module tte_peak_miter #(
  parameter int PHASE = 1
) (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         win_valid,
  input  logic [3:0]   win_event,
  input  logic [15:0]  srv_mu,
  input  logic         windows_enabled,
  input  logic         sample_valid,
  input  logic [33:0]  sample_data,
  input  logic         rx_reset_seen,
  input  logic         rx_beat,
  input  logic         rpt_ready,
  input  logic [511:0] ref_table
);

  localparam int LAGS = 8;

  logic         rst_n;
  logic         window_busy;
  logic         arm;
  logic         window_clear;
  logic [15:0]  window_mu;
  logic         interp_in_valid;
  logic [31:0]  interp_in_data;
  logic         interp_out_valid;
  logic [31:0]  interp_out_data;
  logic         corr_done;
  logic         peak_start;
  logic [4:0]   lag_select;
  logic [31:0]  lag_i;
  logic [31:0]  lag_q;
  logic         report_start;
  logic         report_abort;
  logic         report_done;
  logic [4:0]   report_lag_select;
  logic [3:0]   window_event;
  logic [7:0]   first_count;
  logic         window_gap;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic         rpt_last;

  logic [4:0]   original_lag_select;
  logic         original_busy;
  logic         original_done;
  logic [4:0]   original_peak_lag;
  logic [15:0]  original_fraction;
  logic [15:0]  original_phase;
  logic [12:0]  original_magnitude;

  logic [4:0]   mutant_lag_select;
  logic         mutant_busy;
  logic         mutant_done;
  logic [4:0]   mutant_peak_lag;
  logic [15:0]  mutant_fraction;
  logic [15:0]  mutant_phase;
  logic [12:0]  mutant_magnitude;

  // Synchronize the core reset as the partition does
  tte_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rst_n_sync (rst_n)
  );

  // Window control, interpolator, correlator and report of the partition
  // They are driven by the original search alone. As long as both searches agree, the mutant's own
  // copies of these blocks would see the same inputs, so one copy serves both.
  tte_window_ctrl #(
    .LAGS (LAGS)
  ) u_window_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .win_valid         (win_valid),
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
    .peak_busy         (original_busy),
    .peak_lag_select   (original_lag_select),
    .peak_done         (original_done),
    .report_lag_select (report_lag_select),
    .lag_select        (lag_select),
    .report_start      (report_start),
    .report_abort      (report_abort),
    .report_done       (report_done),
    .window_event      (window_event),
    .first_count       (first_count),
    .window_gap        (window_gap)
  );

  tte_interp u_interp (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (window_clear),
    .mu        (window_mu),
    .in_valid  (interp_in_valid),
    .in_data   (interp_in_data),
    .out_valid (interp_out_valid),
    .out_data  (interp_out_data)
  );

  tte_corr #(
    .LAGS (LAGS)
  ) u_corr (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (window_clear),
    .ref_table  (ref_table),
    .in_valid   (interp_out_valid),
    .in_data    (interp_out_data),
    .done       (corr_done),
    .lag_select (lag_select),
    .lag_i      (lag_i),
    .lag_q      (lag_q)
  );

  tte_report #(
    .LAGS (LAGS)
  ) u_report (
    .clk           (clk),
    .rst_n         (rst_n),
    .summary_start (report_start),
    .abort_start   (report_abort),
    .event_number  (window_event),
    .peak_lag      (original_peak_lag),
    .first_count   (first_count),
    .gap           (window_gap),
    .magnitude     (original_magnitude),
    .fraction      (original_fraction),
    .phase         (original_phase),
    .lag_select    (report_lag_select),
    .lag_i         (lag_i),
    .lag_q         (lag_q),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .rpt_last      (rpt_last),
    .done          (report_done)
  );

  // Original and mutated search on the same inputs
  tte_peak #(
    .LAGS (LAGS)
  ) u_original (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (window_clear),
    .start      (peak_start),
    .lag_select (original_lag_select),
    .lag_i      (lag_i),
    .lag_q      (lag_q),
    .busy       (original_busy),
    .done       (original_done),
    .peak_lag   (original_peak_lag),
    .fraction   (original_fraction),
    .phase      (original_phase),
    .magnitude  (original_magnitude)
  );

  tte_peak_mutant #(
    .LAGS (LAGS)
  ) u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (window_clear),
    .start      (peak_start),
    .lag_select (mutant_lag_select),
    .lag_i      (lag_i),
    .lag_q      (lag_q),
    .busy       (mutant_busy),
    .done       (mutant_done),
    .peak_lag   (mutant_peak_lag),
    .fraction   (mutant_fraction),
    .phase      (mutant_phase),
    .magnitude  (mutant_magnitude)
  );

  // Prove the control first, then the data under it
  // The mutated register feeds the valid pipeline alone, and that pipeline reaches the rest of the
  // search only through power_valid. Phase 1 proves power_valid equal in every cycle. Phase 2 assumes
  // that result and proves by induction that every other register, and so every output, is equal.
  if (PHASE == 1) begin : g_control
    always_comb begin
      assert (u_mutant.power_valid == u_original.power_valid);
    end
  end else begin : g_data
    always_comb begin
      assume (u_mutant.power_valid == u_original.power_valid);
    end

    // Compare every register outside the valid pipeline
    always_comb begin
      assert (u_mutant.state == u_original.state);
      assert (u_mutant.element == u_original.element);
      assert (u_mutant.issue_part == u_original.issue_part);
      assert (u_mutant.issue_lag == u_original.issue_lag);
      assert (u_mutant.operand == u_original.operand);
      assert (u_mutant.reduce_part == u_original.reduce_part);
      assert (u_mutant.reduce_lag == u_original.reduce_lag);
      assert (u_mutant.reduced == u_original.reduced);
      assert (u_mutant.square_part == u_original.square_part);
      assert (u_mutant.square_lag == u_original.square_lag);
      assert (u_mutant.square_rows[0] == u_original.square_rows[0]);
      assert (u_mutant.square_rows[1] == u_original.square_rows[1]);
      assert (u_mutant.square_rows[2] == u_original.square_rows[2]);
      assert (u_mutant.square_rows[3] == u_original.square_rows[3]);
      assert (u_mutant.sum_part == u_original.sum_part);
      assert (u_mutant.sum_lag == u_original.sum_lag);
      assert (u_mutant.square == u_original.square);
      assert (u_mutant.partial == u_original.partial);
      assert (u_mutant.power_lag == u_original.power_lag);
      assert (u_mutant.power == u_original.power);
      assert (u_mutant.previous == u_original.previous);
      assert (u_mutant.best == u_original.best);
      assert (u_mutant.best_lag == u_original.best_lag);
      assert (u_mutant.best_before == u_original.best_before);
      assert (u_mutant.best_after == u_original.best_after);
      assert (u_mutant.capture == u_original.capture);
      assert (u_mutant.side_sum == u_original.side_sum);
      assert (u_mutant.numerator == u_original.numerator);
      assert (u_mutant.denominator == u_original.denominator);
      assert (u_mutant.remainder == u_original.remainder);
      assert (u_mutant.quotient == u_original.quotient);
      assert (u_mutant.negative == u_original.negative);
      assert (u_mutant.x == u_original.x);
      assert (u_mutant.y == u_original.y);
      assert (u_mutant.angle == u_original.angle);
      assert (u_mutant.addend_x == u_original.addend_x);
      assert (u_mutant.addend_y == u_original.addend_y);
      assert (u_mutant.addend_angle == u_original.addend_angle);
      assert (u_mutant.subtract_x == u_original.subtract_x);
      assert (u_mutant.subtract_y == u_original.subtract_y);
      assert (u_mutant.subtract_angle == u_original.subtract_angle);
      assert (u_mutant.step == u_original.step);
    end

    // Compare every output
    always_comb begin
      assert (mutant_lag_select == original_lag_select);
      assert (mutant_busy == original_busy);
      assert (mutant_done == original_done);
      assert (mutant_peak_lag == original_peak_lag);
      assert (mutant_fraction == original_fraction);
      assert (mutant_phase == original_phase);
      assert (mutant_magnitude == original_magnitude);
    end
  end

endmodule
