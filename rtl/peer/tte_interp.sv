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
  localparam int WIDTH = 38;
  localparam int DIGITS = 9;
  localparam int STEPS = 3;

  // A product in carry-save form, three rows after the first compression
  typedef logic [WIDTH-1:0] row_t;

  typedef struct packed {
    row_t first;
    row_t second;
    row_t third;
  } rows_t;

  // Radix-4 Booth digits of mu: select the term, twice the term, and invert
  typedef struct packed {
    logic [DIGITS-1:0] once;
    logic [DIGITS-1:0] twice;
    logic [DIGITS-1:0] negate;
  } booth_t;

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

  rows_t              rows3 [2];
  logic signed [19:0] coef1_s4 [2];
  logic signed [18:0] coef0_s4 [2];

  logic signed [20:0] horner2 [2];
  logic signed [19:0] coef1_s5 [2];
  logic signed [18:0] coef0_s5 [2];

  rows_t              rows2 [2];
  logic signed [18:0] coef0_s6 [2];

  logic signed [21:0] horner1 [2];
  logic signed [18:0] coef0_s7 [2];

  rows_t              rows1 [2];

  logic signed [21:0] horner0 [2];

  rows_t              rows_scaled [2];

  logic signed [19:0] wide [2];

  logic signed [15:0] result [2];

  booth_t             digits [STEPS];

  // Recode mu into Booth digits
  function automatic booth_t recode(input logic [15:0] value);
    logic [18:0] extended;
    extended = {2'b00, value, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic high;
      logic middle;
      logic low;
      low = extended[2*digit];
      middle = extended[2*digit+1];
      high = extended[2*digit+2];
      recode.once[digit] = middle ^ low;
      recode.twice[digit] = (high & !middle & !low) | (!high & middle & low);
      recode.negate[digit] = high;
    end
  endfunction

  // Add three rows into two
  function automatic row_t [1:0] compress(input row_t first, input row_t second, input row_t third);
    row_t majority;
    majority = (first & second) | (first & third) | (second & third);
    compress[0] = first ^ second ^ third;
    compress[1] = majority << 1;
  endfunction

  // Reduce ten rows to three in four levels of full adders
  function automatic rows_t reduce(input row_t [9:0] rows);
    row_t [1:0] group0;
    row_t [1:0] group1;
    row_t [1:0] group2;
    row_t [1:0] group3;
    row_t [1:0] group4;
    row_t [1:0] group5;
    row_t [1:0] group6;
    group0 = compress(rows[0], rows[1], rows[2]);
    group1 = compress(rows[3], rows[4], rows[5]);
    group2 = compress(rows[6], rows[7], rows[8]);
    group3 = compress(group0[0], group0[1], group1[0]);
    group4 = compress(group1[1], group2[0], group2[1]);
    group5 = compress(group3[0], group3[1], group4[0]);
    group6 = compress(group5[0], group5[1], group4[1]);
    reduce.first = group6[0];
    reduce.second = group6[1];
    reduce.third = rows[9];
  endfunction

  // Form term x mu + addend x 2^16 + 2^15 as ten rows and reduce them to three
  // Each Booth row is inverted for a negative digit, and its +1 goes into the free low bits
  // of the addend row, below the rounding bit.
  function automatic rows_t multiply_add(input logic signed [21:0] term, input booth_t booth,
                                         input logic signed [19:0] addend);
    row_t [9:0] rows;
    row_t       extended;
    extended = WIDTH'(term);
    rows[9] = (WIDTH'(addend) << 16) | (row_t'(1) << 15);
    for (int digit = 0; digit < DIGITS; digit++) begin
      row_t selected;
      selected = ({WIDTH{booth.once[digit]}} & extended) | ({WIDTH{booth.twice[digit]}} & (extended << 1));
      rows[digit] = (selected ^ {WIDTH{booth.negate[digit]}}) << (2 * digit);
      rows[9][2*digit] = rows[9][2*digit] | booth.negate[digit];
    end
    multiply_add = reduce(rows);
  endfunction

  // Form value x 43691 + 2^17 as ten rows and reduce them to three
  function automatic rows_t scale(input logic signed [21:0] value);
    row_t [9:0] rows;
    row_t       extended;
    extended = WIDTH'(value);
    rows[0] = extended;
    for (int bit_index = 1; bit_index < 9; bit_index++) begin
      rows[bit_index] = extended << (2 * bit_index - 1);
    end
    rows[9] = row_t'(1) << 17;
    scale = reduce(rows);
  endfunction

  // Add the three rows
  function automatic row_t resolve(input rows_t rows);
    row_t [1:0] final_rows;
    final_rows = compress(rows.first, rows.second, rows.third);
    resolve = final_rows[0] + final_rows[1];
  endfunction

  // Track valid samples through the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
    end else begin
      valid <= {valid[INTERP_LATENCY-1:1], in_valid};
    end
  end

  // Recode mu once for each multiplying stage
  // Keep every copy: synthesis would merge the identical registers and undo the fan-out split.
  for (genvar step = 0; step < STEPS; step++) begin : g_digits
    (* keep *)
    always_ff @(posedge clk) begin
      digits[step] <= recode(mu);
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
      row_t total;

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

      // Multiply the cubic coefficient by mu and add the quadratic one
      rows3[channel] <= multiply_add(22'(coef3[channel]), digits[0], coef2_s3[channel]);
      coef1_s4[channel] <= coef1_s3[channel];
      coef0_s4[channel] <= coef0_s3[channel];

      // Round to H2
      total = resolve(rows3[channel]);
      horner2[channel] <= total[36:16];
      coef1_s5[channel] <= coef1_s4[channel];
      coef0_s5[channel] <= coef0_s4[channel];

      // Multiply by mu again and add the linear coefficient
      rows2[channel] <= multiply_add(22'(horner2[channel]), digits[1], coef1_s5[channel]);
      coef0_s6[channel] <= coef0_s5[channel];

      // Round to H1
      total = resolve(rows2[channel]);
      horner1[channel] <= total[37:16];
      coef0_s7[channel] <= coef0_s6[channel];

      // Multiply by mu a third time and add the constant coefficient
      rows1[channel] <= multiply_add(horner1[channel], digits[2], 20'(coef0_s7[channel]));

      // Round to H0
      total = resolve(rows1[channel]);
      horner0[channel] <= total[37:16];

      // Multiply by 43691 / 2^18, close to one sixth
      rows_scaled[channel] <= scale(horner0[channel]);

      // Round to Y
      total = resolve(rows_scaled[channel]);
      wide[channel] <= total[37:18];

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
