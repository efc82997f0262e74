// Peak search

module tte_peak #(
  parameter int LAGS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  output logic [4:0]  lag_select,
  input  logic [31:0] lag_i,
  input  logic [31:0] lag_q,
  output logic        busy,
  output logic        done,
  output logic [4:0]  peak_lag,
  output logic [15:0] fraction,
  output logic [15:0] phase,
  output logic [12:0] magnitude
);

  localparam int ELEMENTS = 2 * LAGS;
  localparam int DIVIDE_STEPS = 15;
  localparam int CORDIC_STEPS = 32;
  localparam int WIDTH = 28;

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    LOAD,
    PREPARE,
    ITERATE,
    FINISH
  } state_t;

  state_t state;

  logic [5:0]  element;
  logic        issue_valid;
  logic        issue_part;
  logic [4:0]  issue_lag;
  logic signed [22:0] operand;

  logic        reduce_valid;
  logic        reduce_part;
  logic [4:0]  reduce_lag;
  logic signed [15:0] reduced;

  logic        square_valid;
  logic        square_part;
  logic [4:0]  square_lag;
  logic [31:0] square_rows [4];

  logic        sum_valid;
  logic        sum_part;
  logic [4:0]  sum_lag;
  logic [31:0] square;

  logic [31:0] partial;
  logic        power_valid;
  logic [4:0]  power_lag;
  logic [31:0] power;

  logic [31:0] previous;
  logic [31:0] best;
  logic [4:0]  best_lag;
  logic [31:0] best_before;
  logic [31:0] best_after;
  logic        capture;

  logic [32:0] side_sum;
  logic signed [32:0] numerator;
  logic [32:0] denominator;
  logic [33:0] remainder;
  logic signed [34:0] trial;
  logic [14:0] quotient;
  logic        negative;

  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic [WIDTH-1:0] addend_x;
  logic [WIDTH-1:0] addend_y;
  logic [19:0] addend_angle;
  logic        subtract_x;
  logic        subtract_y;
  logic        subtract_angle;
  logic [WIDTH:0] next_x;
  logic [WIDTH:0] next_y;
  logic [20:0] next_angle;
  logic [19:0] angle;
  logic [19:0] step_angle;
  logic [4:0]  step;
  logic [3:0]  iteration;

  assign iteration = step[4:1];

  // Add three rows into two
  function automatic logic [1:0][31:0] compress(input logic [31:0] first, input logic [31:0] second,
                                                input logic [31:0] third);
    logic [31:0] majority;
    majority = (first & second) | (first & third) | (second & third);
    compress[0] = first ^ second ^ third;
    compress[1] = majority << 1;
  endfunction

  // Read the lag being scanned, then the peak lag
  assign lag_select = (state == SCAN) ? 5'(element[5:1]) : best_lag;

  // Sequence the search
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCAN;
            busy <= 1'b1;
          end
        end
        SCAN: begin
          if (power_valid && power_lag == 5'(LAGS - 1)) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= PREPARE;
        end
        PREPARE: begin
          state <= ITERATE;
        end
        ITERATE: begin
          if (step == 5'(CORDIC_STEPS - 1)) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
          busy <= 1'b0;
          done <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Issue I and Q of every lag in turn
  always_ff @(posedge clk) begin
    if (!rst_n || clear || state == IDLE) begin
      element <= '0;
      issue_valid <= 1'b0;
    end else if (state == SCAN && element < 6'(ELEMENTS)) begin
      element <= element + 6'd1;
      issue_valid <= 1'b1;
    end else begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    issue_part <= element[0];
    issue_lag <= element[5:1];
    if (element[0]) begin
      operand <= lag_q[31:9];
    end else begin
      operand <= lag_i[31:9];
    end
  end

  // Saturate to 16 bits
  always_ff @(posedge clk) begin
    reduce_part <= issue_part;
    reduce_lag <= issue_lag;
    if (operand[22:15] == {8{operand[15]}}) begin
      reduced <= operand[15:0];
    end else if (operand[22]) begin
      reduced <= 16'sh8000;
    end else begin
      reduced <= 16'sh7fff;
    end
  end

  // Square in two steps: Booth rows reduced to four, then added
  // Each row is inverted for a negative digit, and its +1 goes into the last row.
  always_ff @(posedge clk) begin
    logic [31:0]      extended;
    logic [16:0]      multiplier;
    logic [8:0][31:0] rows;
    logic [1:0][31:0] group0;
    logic [1:0][31:0] group1;
    logic [1:0][31:0] group2;
    logic [1:0][31:0] group3;
    logic [1:0][31:0] group4;

    square_part <= reduce_part;
    square_lag <= reduce_lag;
    extended = 32'(reduced);
    multiplier = {reduced, 1'b0};
    rows[8] = '0;
    for (int digit = 0; digit < 8; digit++) begin
      logic        once;
      logic        twice;
      logic        negate;
      logic [31:0] selected;
      once = multiplier[2*digit+1] ^ multiplier[2*digit];
      twice = (multiplier[2*digit+2] & !multiplier[2*digit+1] & !multiplier[2*digit])
            | (!multiplier[2*digit+2] & multiplier[2*digit+1] & multiplier[2*digit]);
      negate = multiplier[2*digit+2];
      selected = ({32{once}} & extended) | ({32{twice}} & (extended << 1));
      rows[digit] = (selected ^ {32{negate}}) << (2 * digit);
      rows[8][2*digit] = negate;
    end
    group0 = compress(rows[0], rows[1], rows[2]);
    group1 = compress(rows[3], rows[4], rows[5]);
    group2 = compress(rows[6], rows[7], rows[8]);
    group3 = compress(group0[0], group0[1], group1[0]);
    group4 = compress(group1[1], group2[0], group2[1]);
    square_rows[0] <= group3[0];
    square_rows[1] <= group3[1];
    square_rows[2] <= group4[0];
    square_rows[3] <= group4[1];
  end

  always_ff @(posedge clk) begin
    logic [1:0][31:0] group5;
    logic [1:0][31:0] group6;

    sum_part <= square_part;
    sum_lag <= square_lag;
    group5 = compress(square_rows[0], square_rows[1], square_rows[2]);
    group6 = compress(group5[0], group5[1], square_rows[3]);
    square <= group6[0] + group6[1];
  end

  // Add the squares of I and Q
  always_ff @(posedge clk) begin
    power_lag <= sum_lag;
    if (!sum_part) begin
      partial <= square;
    end else begin
      power <= partial + square;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      reduce_valid <= 1'b0;
      square_valid <= 1'b0;
      sum_valid <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      reduce_valid <= issue_valid;
      square_valid <= reduce_valid;
      sum_valid <= square_valid;
      power_valid <= sum_valid && sum_part;
    end
  end

  // Keep the largest power and its neighbours
  // The first lag always wins, and a later one only when strictly larger.
  always_ff @(posedge clk) begin
    if (power_valid) begin
      previous <= power;
      if (power_lag == 5'd0 || power > best) begin
        best <= power;
        best_lag <= power_lag;
        best_before <= previous;
        capture <= 1'b1;
      end else if (capture) begin
        best_after <= power;
        capture <= 1'b0;
      end
    end
  end

  // Load the peak lag and the parabola terms
  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      x <= WIDTH'(lag_i);
      y <= WIDTH'(lag_q);
      side_sum <= 33'(best_before) + 33'(best_after);
      numerator <= $signed({1'b0, best_after}) - $signed({1'b0, best_before});
    end else if (state == PREPARE) begin

      // Rotate the left half plane by half a turn
      if (x < 0) begin
        x <= -x;
        y <= -y;
      end
    end else if (state == ITERATE && step[0]) begin
      x <= next_x[WIDTH:1];
      y <= next_y[WIDTH:1];
    end
  end

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      angle <= (x < 0) ? 20'h80000 : 20'h00000;
    end else if (state == ITERATE && step[0]) begin
      angle <= next_angle[20:1];
    end
  end

  // Prepare the addends of the next step, one cycle ahead
  // x and y hold between the two cycles of a step. Each subtraction is an inverted addend
  // with a carry in, so the step itself is one plain add per register.
  always_ff @(posedge clk) begin
    logic signed [WIDTH-1:0] shifted_x;
    logic signed [WIDTH-1:0] shifted_y;
    shifted_x = x >>> iteration;
    shifted_y = y >>> iteration;
    subtract_x <= y[WIDTH-1];
    subtract_y <= !y[WIDTH-1];
    subtract_angle <= y[WIDTH-1];
    addend_x <= shifted_y ^ {WIDTH{y[WIDTH-1]}};
    addend_y <= shifted_x ^ {WIDTH{!y[WIDTH-1]}};
    addend_angle <= step_angle ^ {20{y[WIDTH-1]}};
  end

  // Rotate toward the positive x axis
  assign next_x = {x, subtract_x} + {addend_x, subtract_x};
  assign next_y = {y, subtract_y} + {addend_y, subtract_y};
  assign next_angle = {angle, subtract_angle} + {addend_angle, subtract_angle};

  // Look up the arctangent of 2^-i in 2^-20 turn
  always_comb begin
    case (iteration)
      4'd0: step_angle = 20'd131072;
      4'd1: step_angle = 20'd77376;
      4'd2: step_angle = 20'd40884;
      4'd3: step_angle = 20'd20753;
      4'd4: step_angle = 20'd10417;
      4'd5: step_angle = 20'd5213;
      4'd6: step_angle = 20'd2607;
      4'd7: step_angle = 20'd1304;
      4'd8: step_angle = 20'd652;
      4'd9: step_angle = 20'd326;
      4'd10: step_angle = 20'd163;
      4'd11: step_angle = 20'd81;
      4'd12: step_angle = 20'd41;
      4'd13: step_angle = 20'd20;
      4'd14: step_angle = 20'd10;
      default: step_angle = 20'd5;
    endcase
  end

  // Count the iterations
  always_ff @(posedge clk) begin
    if (state == ITERATE) begin
      step <= step + 5'd1;
    end else begin
      step <= '0;
    end
  end

  // Divide for the fraction, one quotient bit per cycle
  assign trial = $signed({1'b0, remainder}) - $signed({2'b0, denominator});

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      denominator <= ({best, 1'b0}) - side_sum;
      negative <= numerator < 0;
      remainder <= (numerator < 0) ? 34'(-numerator) : 34'(numerator);
      quotient <= '0;
    end else if (state == ITERATE && step < 5'(DIVIDE_STEPS)) begin
      if (trial >= 0) begin
        remainder <= 34'(trial) << 1;
        quotient <= {quotient[13:0], 1'b1};
      end else begin
        remainder <= remainder << 1;
        quotient <= {quotient[13:0], 1'b0};
      end
    end
  end

  // Round and hold the results
  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      peak_lag <= best_lag;
      magnitude <= best[31:19];
      phase <= 16'((angle + 20'd8) >> 4);
      if (best_lag == 5'd0 || best_lag == 5'(LAGS - 1)) begin
        fraction <= '0;
      end else if (negative) begin
        fraction <= -{1'b0, quotient};
      end else begin
        fraction <= {1'b0, quotient};
      end
    end
  end

endmodule
