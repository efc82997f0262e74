// Report collector

module tte_collector #(
  parameter int LAGS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_open,
  input  logic        peer_open,
  input  logic        rpt_valid,
  output logic        rpt_ready,
  input  logic [63:0] rpt_data,
  input  logic        rpt_last,
  output logic        write_valid,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  output logic        summary_valid,
  output logic [63:0] summary_data,
  output logic        busy
);

  localparam int LAG_BITS = (LAGS > 16) ? 5 : 4;

  logic                take;
  logic                in_lags;
  logic [3:0]          event_number;
  logic [LAG_BITS-1:0] lag;
  logic [63:0]         beat;
  logic                summary_pending;
  logic                write_pending;
  logic                ready;
  logic                keep_lag;
  logic [3:0]          word;
  logic                filling;
  logic                filling_next;
  logic                lag_write;

  // Take a beat only while both regions are clocked
  assign rpt_ready = ready & gate_open;
  assign take = rpt_valid & peer_open & rpt_ready;
  assign lag_write = take & in_lags & keep_lag;

  // Follow the report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_lags <= 1'b0;
      event_number <= 4'd0;
      lag <= '0;
    end else if (take && !in_lags) begin
      in_lags <= ~rpt_data[63] & ~rpt_last;
      event_number <= rpt_data[62:59];
      lag <= '0;
    end else if (take) begin
      in_lags <= ~rpt_last;
      lag <= lag + 1'b1;
    end else if (filling) begin
      lag <= lag + 1'b1;
    end
  end

  // Hold the beat, zero for a filled word
  always_ff @(posedge clk) begin
    if (take) begin
      beat <= rpt_data;
    end else if (filling) begin
      beat <= 64'd0;
    end
  end

  // Raise the summary and buffer writes
  // An aborted summary is dropped here, so it reaches neither the buffer nor the differencing unit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_pending <= 1'b0;
      write_pending <= 1'b0;
      write_address <= 8'd0;
      ready <= 1'b0;
    end else begin
      summary_pending <= take & ~in_lags & ~rpt_data[63];
      write_pending <= lag_write | filling;
      if (lag_write || filling) begin
        write_address <= {event_number, word};
      end
      ready <= ~filling_next;
    end
  end

  // Place the kept lags
  if (LAGS > 16) begin : g_clamp
    logic [4:0] first_kept;
    logic [4:0] peak;

    // Centre sixteen words on the peak, clamped inside the lag range
    assign peak = rpt_data[58:54];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_kept <= 5'd0;
      end else if (take && !in_lags) begin
        if (peak < 5'd8) begin
          first_kept <= 5'd0;
        end else if (peak - 5'd8 > 5'(LAGS - 16)) begin
          first_kept <= 5'(LAGS - 16);
        end else begin
          first_kept <= peak - 5'd8;
        end
      end
    end

    assign keep_lag = (lag >= first_kept) & (lag < first_kept + 5'd16);
    assign word = lag[3:0] - first_kept[3:0];
  end else begin : g_direct
    assign keep_lag = 1'b1;
    assign word = lag;
  end

  // Zero the words past the last lag
  if (LAGS < 16) begin : g_fill
    always_comb begin
      filling_next = filling;
      if (take && in_lags && rpt_last) begin
        filling_next = 1'b1;
      end else if (filling && lag == 4'd15) begin
        filling_next = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filling <= 1'b0;
      end else begin
        filling <= filling_next;
      end
    end
  end else begin : g_no_fill
    assign filling_next = 1'b0;
    assign filling = 1'b0;
  end

  assign write_valid = write_pending;
  assign write_data = beat;
  assign summary_valid = summary_pending & gate_open;
  assign summary_data = beat;
  assign busy = summary_pending | write_pending | filling;

endmodule
