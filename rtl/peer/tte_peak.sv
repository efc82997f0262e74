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
  logic signed [23:0] square_high;
  logic signed [24:0] square_low;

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
  logic signed [WIDTH-1:0] shifted_x;
  logic signed [WIDTH-1:0] shifted_y;
  logic [19:0] angle;
  logic [19:0] step_angle;
  logic [4:0]  step;
  logic [3:0]  iteration;

  assign iteration = step[4:1];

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

  // Square in two steps
  always_ff @(posedge clk) begin
    square_part <= reduce_part;
    square_lag <= reduce_lag;
    square_high <= reduced * $signed(reduced[15:8]);
    square_low <= reduced * $signed({1'b0, reduced[7:0]});
  end

  always_ff @(posedge clk) begin
    sum_part <= square_part;
    sum_lag <= square_lag;
    square <= 32'((32'(square_high) <<< 8) + 32'(square_low));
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

      // Rotate toward the positive x axis
      if (y >= 0) begin
        x <= x + shifted_y;
        y <= y - shifted_x;
      end else begin
        x <= x - shifted_y;
        y <= y + shifted_x;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      angle <= (x < 0) ? 20'h80000 : 20'h00000;
    end else if (state == ITERATE && step[0]) begin
      if (y >= 0) begin
        angle <= angle + step_angle;
      end else begin
        angle <= angle - step_angle;
      end
    end
  end

  // Shift by the iteration number
  always_ff @(posedge clk) begin
    shifted_x <= x >>> iteration;
    shifted_y <= y >>> iteration;
  end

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
