// Time and phase servo

module tte_servo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        update_valid,
  input  logic [2:0]  update_peer,
  input  logic [47:0] update_time_error,
  input  logic [15:0] update_phase_error,
  input  logic        update_phase_enable,
  output logic        ready,
  input  logic [15:0] kp_time,
  input  logic [15:0] ki_time,
  input  logic [15:0] kp_phase,
  input  logic [15:0] ki_phase,
  output logic [47:0] corr_out_word,
  output logic [2:0]  corr_out_peer,
  output logic        corr_out_valid,
  output logic        mu_valid,
  output logic [2:0]  mu_peer,
  output logic [15:0] mu_value
);

  localparam int PRODUCT_WIDTH = 35;
  localparam int SUM_WIDTH = 66;

  typedef logic [PRODUCT_WIDTH-1:0] row_t;

  function automatic logic [2*PRODUCT_WIDTH-1:0] compress(input row_t a, input row_t b, input row_t c);
    row_t sum;
    row_t carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [2*SUM_WIDTH-1:0] compress_wide(input logic [SUM_WIDTH-1:0] a,
                                                           input logic [SUM_WIDTH-1:0] b,
                                                           input logic [SUM_WIDTH-1:0] c);
    logic [SUM_WIDTH-1:0] sum;
    logic [SUM_WIDTH-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [16:0] gain_time;
  logic [16:0] gain_phase;
  logic [2:0]  step;
  logic        accept;
  logic [47:0] work_error;
  logic [15:0] work_phase_error;
  logic [2:0]  work_peer;
  logic        work_enable;

  logic [2:0]  issue;
  logic        issue_valid;
  logic [15:0] issue_segment;
  logic [16:0] issue_gain;

  logic        op_valid;
  logic [2:0]  op_index;
  logic [2:0]  op_peer;
  logic        op_enable;
  logic [16:0] op_gain;
  logic [15:0] op_segment;
  logic        op_signed;

  row_t        partial [17];
  row_t        level1 [12];
  row_t        level2 [8];
  row_t        level3 [6];
  row_t        level4 [4];
  row_t        level5 [3];
  row_t        level6 [2];

  logic        multiply_valid;
  logic [2:0]  multiply_index;
  logic [2:0]  multiply_peer;
  logic        multiply_enable;
  row_t        multiply_sum;
  row_t        multiply_carry;

  logic        product_valid;
  logic [2:0]  product_index;
  logic [2:0]  product_peer;
  logic        product_enable;
  logic [18:0] product_low;
  logic [16:0] product_high;
  logic [16:0] product_high_plus_one;
  logic [17:0] high_product_carry_in;
  row_t        product;

  logic [47:0] time_integrator [8];
  logic [15:0] phase_integrator [8];

  logic [47:0] time_integrator_read;
  logic [25:0] phase_addend;

  logic [SUM_WIDTH-1:0] product_wide;
  logic [SUM_WIDTH-1:0] integrator_wide;
  logic [2*SUM_WIDTH-1:0] first_merge;
  logic [2*SUM_WIDTH-1:0] second_merge;
  logic [2*SUM_WIDTH-1:0] last_merge;
  logic        accumulate_done;
  logic        accumulate_correction;
  logic [2:0]  accumulate_peer;
  logic [SUM_WIDTH-1:0] accumulate_sum;
  logic [SUM_WIDTH-1:0] accumulate_carry;

  logic        total_valid;
  logic        total_correction;
  logic [2:0]  total_peer;
  logic [22:0] total_low;
  logic [22:0] total_middle;
  logic [22:0] total_middle_plus_one;
  logic [21:0] total_high;
  logic [21:0] total_high_plus_one;
  logic [23:0] middle_carry_in;
  logic [22:0] high_carry_in;
  logic        total_carry44;
  logic [SUM_WIDTH-1:0] total;
  logic        total_fits;
  logic [47:0] total_saturated;

  logic        phase_sum_valid;
  logic        phase_sum_steer;
  logic [2:0]  phase_sum_peer;
  logic        phase_sum_enable;
  logic [25:0] phase_sum;
  logic [15:0] phase_saturated;
  logic [15:0] mu_clamped;

  // Sum the gains of the combined terms
  always_ff @(posedge clk) begin
    gain_time <= {1'b0, kp_time} + {1'b0, ki_time};
    gain_phase <= {1'b0, kp_phase} + {1'b0, ki_phase};
  end

  // Take one update every 8 cycles
  assign ready = step == 3'd0;
  assign accept = update_valid && ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 3'd0;
    end else if (accept || step != 3'd0) begin
      step <= step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      work_error <= update_time_error;
      work_phase_error <= update_phase_error;
      work_peer <= update_peer;
      work_enable <= update_phase_enable;
    end
  end

  // Issue the eight products of an update
  // Products 0 to 2 use kp + ki on the error for the correction, 3 uses kp + ki on the phase
  // error for the steering, 4 to 6 and 7 use ki alone for the two integrators.
  assign issue = accept ? 3'd0 : step;
  assign issue_valid = accept || step != 3'd0;

  always_comb begin
    case (issue)
      3'd0: issue_segment = update_time_error[15:0];
      3'd1: issue_segment = work_error[31:16];
      3'd2: issue_segment = work_error[47:32];
      3'd3: issue_segment = work_phase_error;
      3'd4: issue_segment = work_error[15:0];
      3'd5: issue_segment = work_error[31:16];
      3'd6: issue_segment = work_error[47:32];
      default: issue_segment = work_phase_error;
    endcase
  end

  always_comb begin
    case (issue)
      3'd0, 3'd1, 3'd2: issue_gain = gain_time;
      3'd3: issue_gain = gain_phase;
      3'd4, 3'd5, 3'd6: issue_gain = {1'b0, ki_time};
      default: issue_gain = {1'b0, ki_phase};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_index <= issue;
    op_peer <= accept ? update_peer : work_peer;
    op_enable <= accept ? update_phase_enable : work_enable;
    op_gain <= issue_gain;
    op_segment <= issue_segment;
    op_signed <= issue[1:0] == 2'd2 || issue[1:0] == 2'd3;
  end

  // Form partial products
  // The top segment bit weighs -2^15 for a signed segment: its row is inverted and the
  // two's complement one added as row 16.
  always_comb begin
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      partial[bit_index] = op_segment[bit_index] ? row_t'(op_gain) << bit_index : '0;
    end
    if (op_segment[15] && op_signed) begin
      partial[15] = ~(row_t'(op_gain) << 15);
      partial[16] = row_t'(1);
    end else if (op_segment[15]) begin
      partial[15] = row_t'(op_gain) << 15;
      partial[16] = '0;
    end else begin
      partial[15] = '0;
      partial[16] = '0;
    end
  end

  // Reduce 17 rows to two
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      {level1[2*i+1], level1[2*i]} = compress(partial[3*i], partial[3*i+1], partial[3*i+2]);
    end
    level1[10] = partial[15];
    level1[11] = partial[16];
    for (int i = 0; i < 4; i++) begin
      {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      {level3[2*i+1], level3[2*i]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int i = 0; i < 2; i++) begin
      {level4[2*i+1], level4[2*i]} = compress(level3[3*i], level3[3*i+1], level3[3*i+2]);
    end
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply_index <= op_index;
    multiply_peer <= op_peer;
    multiply_enable <= op_enable;
    multiply_sum <= level6[0];
    multiply_carry <= level6[1];
  end

  // Add the two rows in an 18-bit and a 17-bit segment, the upper for both carries
  assign high_product_carry_in = {multiply_sum[34:18], 1'b1} + {multiply_carry[34:18], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_index <= multiply_index;
    product_peer <= multiply_peer;
    product_enable <= multiply_enable;
    product_low <= {1'b0, multiply_sum[17:0]} + {1'b0, multiply_carry[17:0]};
    product_high <= multiply_sum[34:18] + multiply_carry[34:18];
    product_high_plus_one <= high_product_carry_in[17:1];
  end

  assign product = {product_low[18] ? product_high_plus_one : product_high, product_low[17:0]};

  // Read the integrators of the peer, with the centre added for the steering value
  // The read is one cycle ahead of its use. A second update of the same peer reads in the
  // cycle after the first one writes, so it still sees the new value.
  always_ff @(posedge clk) begin
    time_integrator_read <= time_integrator[multiply_peer];
    phase_addend <= {{10{phase_integrator[multiply_peer][15]}}, phase_integrator[multiply_peer]}
                    + (multiply_index[2] ? 26'd0 : 26'h8000);
  end

  // Accumulate the error products in carry-save form
  // The integrator joins with the top segment, so that a second update of the same peer,
  // 8 cycles later, reads the value that this update writes.
  assign product_wide = {{(SUM_WIDTH-PRODUCT_WIDTH){product[PRODUCT_WIDTH-1]}}, product};
  assign integrator_wide = {{(SUM_WIDTH-56){time_integrator_read[47]}}, time_integrator_read, 8'd0};
  assign first_merge = compress_wide(accumulate_sum, accumulate_carry, product_wide << 16);
  assign second_merge = compress_wide(accumulate_sum, accumulate_carry, product_wide << 32);
  assign last_merge = compress_wide(second_merge[SUM_WIDTH-1:0], second_merge[2*SUM_WIDTH-1:SUM_WIDTH],
                                    integrator_wide);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate_done <= 1'b0;
    end else begin
      accumulate_done <= product_valid && product_index[1:0] == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    accumulate_correction <= product_index[2] == 1'b0;
    accumulate_peer <= product_peer;
    if (product_valid) begin
      case (product_index[1:0])
        2'd0: begin
          accumulate_sum <= product_wide;
          accumulate_carry <= '0;
        end
        2'd1: begin
          accumulate_sum <= first_merge[SUM_WIDTH-1:0];
          accumulate_carry <= first_merge[2*SUM_WIDTH-1:SUM_WIDTH];
        end
        2'd2: begin
          accumulate_sum <= last_merge[SUM_WIDTH-1:0];
          accumulate_carry <= last_merge[2*SUM_WIDTH-1:SUM_WIDTH];
        end
        default: begin
        end
      endcase
    end
  end

  // Add the accumulator in three 22-bit segments, the upper two for both carries
  assign middle_carry_in = {1'b0, accumulate_sum[43:22], 1'b1} + {1'b0, accumulate_carry[43:22], 1'b1};
  assign high_carry_in = {accumulate_sum[65:44], 1'b1} + {accumulate_carry[65:44], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= accumulate_done;
    end
  end

  always_ff @(posedge clk) begin
    total_correction <= accumulate_correction;
    total_peer <= accumulate_peer;
    total_low <= {1'b0, accumulate_sum[21:0]} + {1'b0, accumulate_carry[21:0]};
    total_middle <= {1'b0, accumulate_sum[43:22]} + {1'b0, accumulate_carry[43:22]};
    total_middle_plus_one <= middle_carry_in[23:1];
    total_high <= accumulate_sum[65:44] + accumulate_carry[65:44];
    total_high_plus_one <= high_carry_in[22:1];
  end

  // Select the segments, scale by 2^-8 and saturate to 48 bits
  assign total_carry44 = total_low[22] ? total_middle_plus_one[22] : total_middle[22];
  assign total = {total_carry44 ? total_high_plus_one : total_high,
                  total_low[22] ? total_middle_plus_one[21:0] : total_middle[21:0], total_low[21:0]};
  assign total_fits = total[65:55] == '0 || total[65:55] == '1;
  assign total_saturated = total_fits ? total[55:8] : {total[65], {47{~total[65]}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_out_valid <= 1'b0;
      corr_out_word <= 48'd0;
      corr_out_peer <= 3'd0;
    end else begin
      corr_out_valid <= total_valid && total_correction;
      if (total_valid && total_correction) begin
        corr_out_word <= total_saturated;
        corr_out_peer <= total_peer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int peer = 0; peer < 8; peer++) begin
        time_integrator[peer] <= 48'd0;
      end
    end else if (total_valid && !total_correction) begin
      time_integrator[total_peer] <= total_saturated;
    end
  end

  // Add the phase integrator and centre
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_sum_valid <= 1'b0;
    end else begin
      phase_sum_valid <= product_valid && product_index[1:0] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    phase_sum_steer <= product_index[2] == 1'b0;
    phase_sum_peer <= product_peer;
    phase_sum_enable <= product_enable;
    phase_sum <= product[33:8] + phase_addend;
  end

  // Clamp the steering value and saturate the phase integrator
  assign mu_clamped = phase_sum[25] ? 16'd0 : (phase_sum[24:16] != '0 ? 16'hFFFF : phase_sum[15:0]);
  assign phase_saturated = (phase_sum[25:15] == '0 || phase_sum[25:15] == '1) ? phase_sum[15:0]
                           : {phase_sum[25], {15{~phase_sum[25]}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mu_valid <= 1'b0;
      mu_peer <= 3'd0;
      mu_value <= 16'd0;
    end else begin
      mu_valid <= phase_sum_valid && phase_sum_steer && phase_sum_enable;
      if (phase_sum_valid && phase_sum_steer && phase_sum_enable) begin
        mu_peer <= phase_sum_peer;
        mu_value <= mu_clamped;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int peer = 0; peer < 8; peer++) begin
        phase_integrator[peer] <= 16'd0;
      end
    end else if (phase_sum_valid && !phase_sum_steer && phase_sum_enable) begin
      phase_integrator[phase_sum_peer] <= phase_saturated;
    end
  end

endmodule
