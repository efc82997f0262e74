// Correlator lanes

module tte_corr #(
  parameter int LAGS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic [511:0] ref_table,
  input  logic         in_valid,
  input  logic [31:0]  in_data,
  output logic         done,
  input  logic [4:0]   lag_select,
  output logic [31:0]  lag_i,
  output logic [31:0]  lag_q
);

  localparam int REF_LEN = 64;
  localparam int WINDOW = REF_LEN - 1 + LAGS;

  logic [6:0] count;
  logic       take;

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic [7:0]         ref_chain [LAGS];
  logic               stage1_last;

  logic signed [20:0] product_i [LAGS];
  logic signed [20:0] product_q [LAGS];
  logic               stage2_last;
  logic               clear_delayed;

  logic signed [31:0] sum_i [LAGS];
  logic signed [31:0] sum_q [LAGS];

  assign take = in_valid && !clear && (count < 7'(WINDOW));

  // Count the samples of the window
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
      stage1_last <= 1'b0;
      stage2_last <= 1'b0;
      clear_delayed <= 1'b1;
      done <= 1'b0;
    end else begin
      if (take) begin
        count <= count + 7'd1;
      end
      clear_delayed <= 1'b0;
      stage1_last <= take && (count == 7'(WINDOW - 1));
      stage2_last <= stage1_last;
      done <= stage2_last;
    end
  end

  // Shift the reference along the lanes
  // Lane l holds ref[n - l] for the sample in stage 1, and zero outside the table.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      for (int lane = 0; lane < LAGS; lane++) begin
        ref_chain[lane] <= '0;
      end
    end else if (take) begin
      if (count < 7'(REF_LEN)) begin
        ref_chain[0] <= ref_table[8*count[5:0] +: 8];
      end else begin
        ref_chain[0] <= '0;
      end
      for (int lane = 1; lane < LAGS; lane++) begin
        ref_chain[lane] <= ref_chain[lane-1];
      end
    end
  end

  // Register the sample, or zero when none is taken
  // A zero sample makes every product zero, so the sums need no enable.
  always_ff @(posedge clk) begin
    if (take) begin
      sample_i <= in_data[31:16];
      sample_q <= in_data[15:0];
    end else begin
      sample_i <= '0;
      sample_q <= '0;
    end
  end

  // Multiply by the conjugate reference
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LAGS; lane++) begin
      product_i[lane] <= sample_i * $signed(ref_chain[lane][7:4]) + sample_q * $signed(ref_chain[lane][3:0]);
      product_q[lane] <= sample_q * $signed(ref_chain[lane][7:4]) - sample_i * $signed(ref_chain[lane][3:0]);
    end
  end

  // Accumulate
  // Clear the sums for a second cycle to drop the product already in flight.
  always_ff @(posedge clk) begin
    if (!rst_n || clear || clear_delayed) begin
      for (int lane = 0; lane < LAGS; lane++) begin
        sum_i[lane] <= '0;
        sum_q[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LAGS; lane++) begin
        sum_i[lane] <= sum_i[lane] + 32'(product_i[lane]);
        sum_q[lane] <= sum_q[lane] + 32'(product_q[lane]);
      end
    end
  end

  // Select a lag for the reader
  always_comb begin
    lag_i = '0;
    lag_q = '0;
    for (int lane = 0; lane < LAGS; lane++) begin
      lag_i = lag_i | (sum_i[lane] & {32{lag_select == 5'(lane)}});
      lag_q = lag_q | (sum_q[lane] & {32{lag_select == 5'(lane)}});
    end
  end

endmodule
