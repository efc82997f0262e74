// Fractional-delay interpolator

module tte_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [15:0] mu,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data
);

  localparam int INTERP_LATENCY = 12;
  localparam logic signed [8:0] SIXTH_HIGH = 9'sd170;
  localparam logic signed [8:0] SIXTH_LOW = 9'sd171;

  logic [INTERP_LATENCY:1] valid;

  logic signed [15:0] newest [2];
  logic signed [15:0] previous [2];
  logic signed [15:0] older [2];
  logic signed [15:0] oldest [2];

  logic signed [16:0] span_outer [2];
  logic signed [16:0] span_inner [2];
  logic signed [17:0] curvature [2];
  logic signed [17:0] slope_positive [2];
  logic signed [17:0] slope_negative [2];
  logic signed [15:0] center [2];

  logic signed [18:0] coef3 [2];
  logic signed [19:0] coef2_s3 [2];
  logic signed [19:0] coef1_s3 [2];
  logic signed [18:0] coef0_s3 [2];

  logic signed [27:0] product3_high [2];
  logic signed [27:0] product3_low [2];
  logic signed [19:0] coef2_s4 [2];
  logic signed [19:0] coef1_s4 [2];
  logic signed [18:0] coef0_s4 [2];

  logic signed [20:0] horner2 [2];
  logic signed [19:0] coef1_s5 [2];
  logic signed [18:0] coef0_s5 [2];

  logic signed [29:0] product2_high [2];
  logic signed [29:0] product2_low [2];
  logic signed [19:0] coef1_s6 [2];
  logic signed [18:0] coef0_s6 [2];

  logic signed [21:0] horner1 [2];
  logic signed [18:0] coef0_s7 [2];

  logic signed [30:0] product1_high [2];
  logic signed [30:0] product1_low [2];
  logic signed [18:0] coef0_s8 [2];

  logic signed [21:0] horner0 [2];

  logic signed [30:0] scaled_high [2];
  logic signed [30:0] scaled_low [2];

  logic signed [19:0] wide [2];

  logic signed [15:0] result [2];

  logic signed [8:0] mu_high;
  logic signed [8:0] mu_low;

  assign mu_high = {1'b0, mu[15:8]};
  assign mu_low = {1'b0, mu[7:0]};

  // Track valid samples through the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
    end else begin
      valid <= {valid[INTERP_LATENCY-1:1], in_valid};
    end
  end

  // Shift the sample history
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      for (int channel = 0; channel < 2; channel++) begin
        newest[channel] <= '0;
        previous[channel] <= '0;
        older[channel] <= '0;
        oldest[channel] <= '0;
      end
    end else if (in_valid) begin
      newest[0] <= in_data[31:16];
      newest[1] <= in_data[15:0];
      for (int channel = 0; channel < 2; channel++) begin
        previous[channel] <= newest[channel];
        older[channel] <= previous[channel];
        oldest[channel] <= older[channel];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 2; channel++) begin

      // Form partial sums of the Farrow coefficients
      span_outer[channel] <= 17'(oldest[channel]) - 17'(newest[channel]);
      span_inner[channel] <= 17'(previous[channel]) - 17'(older[channel]);
      curvature[channel] <= 18'(newest[channel]) + 18'(older[channel]) - (18'(previous[channel]) <<< 1);
      slope_positive[channel] <= (18'(older[channel]) <<< 1) - 18'(previous[channel]);
      slope_negative[channel] <= (18'(newest[channel]) <<< 1) + 18'(oldest[channel]);
      center[channel] <= previous[channel];

      // Finish the coefficients, each six times its true value
      coef3[channel] <= 19'(span_outer[channel]) + (19'(span_inner[channel]) <<< 1) + 19'(span_inner[channel]);
      coef2_s3[channel] <= (20'(curvature[channel]) <<< 1) + 20'(curvature[channel]);
      coef1_s3[channel] <= (20'(slope_positive[channel]) <<< 1) + 20'(slope_positive[channel]) - 20'(slope_negative[channel]);
      coef0_s3[channel] <= (19'(center[channel]) <<< 2) + (19'(center[channel]) <<< 1);

      // Multiply the cubic coefficient by both bytes of mu
      product3_high[channel] <= coef3[channel] * mu_high;
      product3_low[channel] <= coef3[channel] * mu_low;
      coef2_s4[channel] <= coef2_s3[channel];
      coef1_s4[channel] <= coef1_s3[channel];
      coef0_s4[channel] <= coef0_s3[channel];

      // Add the quadratic coefficient and round
      horner2[channel] <= 21'(((37'(product3_high[channel]) <<< 8) + 37'(product3_low[channel]) + (37'(coef2_s4[channel]) <<< 16) + 37'sd32768) >>> 16);
      coef1_s5[channel] <= coef1_s4[channel];
      coef0_s5[channel] <= coef0_s4[channel];

      // Multiply by mu again
      product2_high[channel] <= horner2[channel] * mu_high;
      product2_low[channel] <= horner2[channel] * mu_low;
      coef1_s6[channel] <= coef1_s5[channel];
      coef0_s6[channel] <= coef0_s5[channel];

      // Add the linear coefficient and round
      horner1[channel] <= 22'(((38'(product2_high[channel]) <<< 8) + 38'(product2_low[channel]) + (38'(coef1_s6[channel]) <<< 16) + 38'sd32768) >>> 16);
      coef0_s7[channel] <= coef0_s6[channel];

      // Multiply by mu a third time
      product1_high[channel] <= horner1[channel] * mu_high;
      product1_low[channel] <= horner1[channel] * mu_low;
      coef0_s8[channel] <= coef0_s7[channel];

      // Add the constant coefficient and round
      horner0[channel] <= 22'(((38'(product1_high[channel]) <<< 8) + 38'(product1_low[channel]) + (38'(coef0_s8[channel]) <<< 16) + 38'sd32768) >>> 16);

      // Multiply by 43691 / 2^18, close to one sixth
      scaled_high[channel] <= horner0[channel] * SIXTH_HIGH;
      scaled_low[channel] <= horner0[channel] * SIXTH_LOW;

      // Add the halves and round
      wide[channel] <= 20'(((38'(scaled_high[channel]) <<< 8) + 38'(scaled_low[channel]) + 38'sd131072) >>> 18);

      // Saturate to 16 bits
      if (wide[channel] > 20'sd32767) begin
        result[channel] <= 16'sh7fff;
      end else if (wide[channel] < -20'sd32768) begin
        result[channel] <= 16'sh8000;
      end else begin
        result[channel] <= 16'(wide[channel]);
      end
    end
  end

  assign out_valid = valid[INTERP_LATENCY];
  assign out_data = {result[0], result[1]};

endmodule
