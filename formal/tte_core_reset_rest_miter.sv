// Core reset synchronizer miter, partition datapath and configuration

module tte_core_reset_rest_miter #(
  parameter int PHASE = 1
) (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         clear,
  input  logic [15:0]  mu,
  input  logic         in_valid,
  input  logic [31:0]  in_data,
  input  logic [511:0] ref_table,
  input  logic [4:0]   lag_select,
  input  logic         start,
  input  logic [31:0]  lag_i,
  input  logic [31:0]  lag_q,
  input  logic         summary_start,
  input  logic         abort_start,
  input  logic [3:0]   event_number,
  input  logic [4:0]   peak_lag,
  input  logic [7:0]   first_count,
  input  logic         gap,
  input  logic [12:0]  magnitude,
  input  logic [15:0]  fraction,
  input  logic [15:0]  phase,
  input  logic         rpt_ready,
  input  logic [7:0]   reg_address,
  input  logic         reg_read,
  input  logic         reg_write,
  input  logic [15:0]  reg_write_data,
  input  logic         reg_apply,
  input  logic         window_busy
);

  localparam int LAGS = 8;
  localparam int RESET_EDGES = 1;

  logic       original_rst_n;
  logic       mutant_rst_n;
  logic       early;
  logic       early_last;
  logic       early_second;
  logic [2:0] core_low_edges;
  logic       core_reset_done;

  // Reset length
  // The clock here is the partition's gated clock. A core reset lasts at least four clk_core cycles and
  // opens the gate from its first edge, so it spans at least one edge of this clock. It is low from the start.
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

  always_comb begin
    assume (!core_rst_n || core_reset_done || core_low_edges >= 3'(RESET_EDGES));
  end

  // Both synchronizers on the partition clock
  // Only the mutant's output drives the block, the original's marks the early cycles.
  tte_reset_sync u_original_core_reset_sync (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rst_n_sync (original_rst_n)
  );

  tte_reset_sync_mutant u_mutant_core_reset_sync (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rst_n_sync (mutant_rst_n)
  );

  // Mark the early cycles and the two after them
  assign early = mutant_rst_n & ~original_rst_n;

  always_ff @(posedge clk) begin
    early_last <= early;
    early_second <= early_last;
  end

  // Hold the front's outputs idle in the early cycles, as the front miter proves
  // The correlator's in_valid is the interpolator's out_valid, which the interpolator step holds low.
  always_comb begin
    if (early) begin
      assume (!clear && !in_valid && !start && !summary_start && !abort_start && !window_busy);
    end
  end

  // Interpolator: the valid pipeline and the sample history read the reset
  if (PHASE == 1) begin : g_interp
    logic        out_valid;
    logic [31:0] out_data;

    tte_interp u_block (
      .clk       (clk),
      .rst_n     (mutant_rst_n),
      .clear     (clear),
      .mu        (mu),
      .in_valid  (in_valid),
      .in_data   (in_data),
      .out_valid (out_valid),
      .out_data  (out_data)
    );

    always_comb begin
      if (early || early_last) begin
        assert (u_block.valid == '0);
        for (int channel = 0; channel < 2; channel++) begin
          assert (u_block.newest[channel] == '0);
          assert (u_block.previous[channel] == '0);
          assert (u_block.older[channel] == '0);
          assert (u_block.oldest[channel] == '0);
        end
      end
    end
  end

  // Correlator: the window count, the reference lanes, the sums and the clear delay read the reset
  // The clear delay leaves reset at 1, so it differs for one cycle after the early ones, and the sums
  // must stay zero through that cycle as well.
  if (PHASE == 2) begin : g_corr
    logic        done;
    logic [31:0] lag_i_out;
    logic [31:0] lag_q_out;

    tte_corr #(
      .LAGS (LAGS)
    ) u_block (
      .clk        (clk),
      .rst_n      (mutant_rst_n),
      .clear      (clear),
      .ref_table  (ref_table),
      .in_valid   (in_valid),
      .in_data    (in_data),
      .done       (done),
      .lag_select (lag_select),
      .lag_i      (lag_i_out),
      .lag_q      (lag_q_out)
    );

    always_comb begin
      if (early || early_last) begin
        assert (u_block.count == '0);
        assert (!u_block.sample_taken && !u_block.stage1_last && !u_block.stage2_last);
        assert (u_block.settle == '0);
        assert (!u_block.done);
        for (int lane = 0; lane < LAGS; lane++) begin
          assert (u_block.reference[lane] == '0);
        end
      end
      if (early || early_last || early_second) begin
        for (int lane = 0; lane < LAGS; lane++) begin
          assert (u_block.accumulator_i[lane] == '0);
          assert (u_block.accumulator_q[lane] == '0);
        end
      end
    end
  end

  // Peak search: the sequencer, the scan and the valid pipeline read the reset
  if (PHASE == 3) begin : g_peak
    logic [4:0]  lag_select_out;
    logic        busy;
    logic        done;
    logic [4:0]  peak_lag_out;
    logic [15:0] fraction_out;
    logic [15:0] phase_out;
    logic [12:0] magnitude_out;

    tte_peak #(
      .LAGS (LAGS)
    ) u_block (
      .clk        (clk),
      .rst_n      (mutant_rst_n),
      .clear      (clear),
      .start      (start),
      .lag_select (lag_select_out),
      .lag_i      (lag_i),
      .lag_q      (lag_q),
      .busy       (busy),
      .done       (done),
      .peak_lag   (peak_lag_out),
      .fraction   (fraction_out),
      .phase      (phase_out),
      .magnitude  (magnitude_out)
    );

    always_comb begin
      if (early || early_last) begin
        assert (u_block.state == 3'd0);
        assert (!u_block.busy && !u_block.done);
        assert (u_block.element == '0 && !u_block.issue_valid);
        assert (!u_block.reduce_valid && !u_block.square_valid && !u_block.sum_valid && !u_block.power_valid);
      end
    end
  end

  // Report: every register reads the reset
  if (PHASE == 4) begin : g_report
    logic [4:0]  lag_select_out;
    logic        valid;
    logic [63:0] data;
    logic        last;
    logic        done;

    tte_report #(
      .LAGS (LAGS)
    ) u_block (
      .clk           (clk),
      .rst_n         (mutant_rst_n),
      .summary_start (summary_start),
      .abort_start   (abort_start),
      .event_number  (event_number),
      .peak_lag      (peak_lag),
      .first_count   (first_count),
      .gap           (gap),
      .magnitude     (magnitude),
      .fraction      (fraction),
      .phase         (phase),
      .lag_select    (lag_select_out),
      .lag_i         (lag_i),
      .lag_q         (lag_q),
      .rpt_valid     (valid),
      .rpt_ready     (rpt_ready & core_rst_n),
      .rpt_data      (data),
      .rpt_last      (last),
      .done          (done)
    );

    always_comb begin
      if (early || early_last) begin
        assert (!valid && !last && data == '0 && lag_select_out == '0);
      end
    end
  end

  // Configuration, with the ring side on its own clock
  // The core side copy reads the reset, and its cross-reset synchronizer holds the copy off.
  if (PHASE == 5) begin : g_config
    logic         ring_rst_n_sync;
    logic [15:0]  read_data;
    logic         pending;
    logic [511:0] table_out;
    logic         enabled;

    tte_reset_sync u_ring_reset_sync (
      .clk        (ring_clk),
      .rst_n      (ring_rst_n),
      .rst_n_sync (ring_rst_n_sync)
    );

    tte_peer_config u_block (
      .ring_clk        (ring_clk),
      .ring_rst_n      (ring_rst_n_sync),
      .ring_port_rst_n (ring_rst_n),
      .reg_address     (reg_address),
      .reg_read_data   (read_data),
      .reg_read        (reg_read),
      .reg_write       (reg_write),
      .reg_write_data  (reg_write_data),
      .reg_apply       (reg_apply),
      .cfg_pending     (pending),
      .clk             (clk),
      .rst_n           (mutant_rst_n),
      .core_port_rst_n (core_rst_n),
      .window_busy     (window_busy),
      .ref_table       (table_out),
      .windows_enabled (enabled)
    );

    always_comb begin
      if (early) begin
        assert (!u_block.copy);
      end
      if (early || early_last) begin
        assert (table_out == '0 && !enabled);
      end
    end
  end

endmodule
