// Window report

module tte_report #(
  parameter int LAGS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        summary_start,
  input  logic        abort_start,
  input  logic [3:0]  event_number,
  input  logic [4:0]  peak_lag,
  input  logic [7:0]  first_count,
  input  logic        gap,
  input  logic [12:0] magnitude,
  input  logic [15:0] fraction,
  input  logic [15:0] phase,
  output logic [4:0]  lag_select,
  input  logic [31:0] lag_i,
  input  logic [31:0] lag_q,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  output logic        rpt_last,
  output logic        done
);

  localparam logic [4:0] LAST_LAG = 5'(LAGS - 1);

  logic beat_taken;

  assign beat_taken = rpt_valid & rpt_ready;
  assign done = beat_taken & rpt_last;

  // Load the summary, then each lag beat as the previous one is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_last <= 1'b0;
      rpt_data <= 64'd0;
      lag_select <= 5'd0;
    end else if (abort_start) begin
      rpt_valid <= 1'b1;
      rpt_last <= 1'b1;
      rpt_data <= {1'b1, 63'd0};
      lag_select <= 5'd0;
    end else if (summary_start) begin
      rpt_valid <= 1'b1;
      rpt_last <= 1'b0;
      rpt_data <= {1'b0, event_number, peak_lag, first_count, gap, magnitude, fraction, phase};
      lag_select <= 5'd0;
    end else if (beat_taken && rpt_last) begin
      rpt_valid <= 1'b0;
      rpt_last <= 1'b0;
    end else if (beat_taken) begin
      rpt_last <= (lag_select == LAST_LAG);
      rpt_data <= {lag_i, lag_q};
      lag_select <= lag_select + 5'd1;
    end
  end

endmodule
