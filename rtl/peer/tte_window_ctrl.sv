// Window control

module tte_window_ctrl #(
  parameter int LAGS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        win_valid,
  input  logic [3:0]  win_event,
  input  logic [15:0] srv_mu,
  input  logic        windows_enabled,
  output logic        win_busy,
  output logic        arm,
  input  logic        sample_valid,
  input  logic [33:0] sample_data,
  input  logic        rx_reset_seen,
  input  logic        rx_beat,
  output logic        window_clear,
  output logic [15:0] window_mu,
  output logic        interp_valid,
  output logic [31:0] interp_data,
  input  logic        corr_done,
  output logic        peak_start,
  input  logic        peak_busy,
  input  logic [4:0]  peak_lag_select,
  input  logic        peak_done,
  input  logic [4:0]  report_lag_select,
  output logic [4:0]  lag_select,
  output logic        report_start,
  output logic        report_abort,
  input  logic        report_done,
  output logic [3:0]  window_event,
  output logic [7:0]  first_count,
  output logic        window_gap
);

  localparam int WINDOW = 63 + LAGS;
  localparam logic [6:0] LAST_SAMPLE = 7'(WINDOW - 1);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_FIRST,
    COLLECT,
    COMPUTE,
    REPORT
  } window_state_t;

  window_state_t state;
  logic          accept;
  logic          window_open;
  logic          sample_tagged;
  logic          take_sample;
  logic [6:0]    taken_count;
  logic          beat_core;
  logic          beat_last;
  logic          beat_edge;
  logic [5:0]    silence;
  logic          abort;

  // Accept a command only when idle and enabled
  assign accept = win_valid & windows_enabled & (state == IDLE);

  // Find the window's samples
  assign window_open = (state == WAIT_FIRST) | (state == COLLECT);
  assign sample_tagged = sample_valid & sample_data[32];
  assign take_sample = window_open & sample_tagged & ~abort;

  // Bring the heartbeat into the core clock
  tte_sync #(
    .WIDTH (1)
  ) u_beat_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (rx_beat),
    .data_out (beat_core)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_last <= 1'b0;
    end else begin
      beat_last <= beat_core;
    end
  end

  assign beat_edge = beat_core ^ beat_last;

  // Count cycles without a heartbeat edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      silence <= 6'd0;
    end else if (accept || beat_edge) begin
      silence <= 6'd0;
    end else if (!silence[5]) begin
      silence <= silence + 6'd1;
    end
  end

  // Abandon an open window on rx reset or a stopped rx clock
  assign abort = window_open & (rx_reset_seen | silence[5]);

  // Step the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= WAIT_FIRST;
          end
        end
        WAIT_FIRST: begin
          if (abort) begin
            state <= REPORT;
          end else if (sample_tagged) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if (abort) begin
            state <= REPORT;
          end else if (sample_tagged && taken_count == LAST_SAMPLE) begin
            state <= COMPUTE;
          end
        end
        COMPUTE: begin
          if (peak_done) begin
            state <= REPORT;
          end
        end
        REPORT: begin
          if (report_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Raise busy after the command until the report is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_busy <= 1'b0;
    end else if (accept) begin
      win_busy <= 1'b1;
    end else if (report_done) begin
      win_busy <= 1'b0;
    end
  end

  // Hold the arm level from the command to the last sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm <= 1'b0;
    end else if (accept) begin
      arm <= 1'b1;
    end else if (abort) begin
      arm <= 1'b0;
    end else if (take_sample && taken_count == LAST_SAMPLE) begin
      arm <= 1'b0;
    end
  end

  // Latch the command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_event <= 4'd0;
      window_mu <= 16'd0;
    end else if (accept) begin
      window_event <= win_event;
      window_mu <= srv_mu;
    end
  end

  // Count core cycles from the command to the first tagged sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_count <= 8'd0;
    end else if (accept) begin
      first_count <= 8'd1;
    end else if (state == WAIT_FIRST && !sample_tagged && first_count != 8'd255) begin
      first_count <= first_count + 8'd1;
    end
  end

  // Count samples taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_count <= 7'd0;
    end else if (accept) begin
      taken_count <= 7'd0;
    end else if (take_sample) begin
      taken_count <= taken_count + 7'd1;
    end
  end

  // Note a refused sample inside the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_gap <= 1'b0;
    end else if (accept) begin
      window_gap <= 1'b0;
    end else if (take_sample && sample_data[33]) begin
      window_gap <= 1'b1;
    end
  end

  // Feed the interpolator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interp_valid <= 1'b0;
    end else begin
      interp_valid <= take_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (take_sample) begin
      interp_data <= sample_data[31:0];
    end
  end

  // Clear the datapath at the start of a window and on abort
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_clear <= 1'b0;
    end else begin
      window_clear <= accept | abort;
    end
  end

  // Start the peak search after the last sum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_start <= 1'b0;
    end else begin
      peak_start <= (state == COMPUTE) & corr_done;
    end
  end

  // Start the report with the peak search result
  assign report_start = (state == COMPUTE) & peak_done;
  assign report_abort = abort;

  // Give the lag select to the peak search while it runs
  assign lag_select = peak_busy ? peak_lag_select : report_lag_select;

endmodule
