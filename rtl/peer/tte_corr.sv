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
  localparam int LANES_PER_BANK = 4;
  localparam int BANKS = (LAGS + LANES_PER_BANK - 1) / LANES_PER_BANK;

  // Hold the sums in 27 bits, which carry -2^25 .. 2^25, and sign-extend them at the output
  localparam int SUM_BITS = 27;

  // A reference value in the lanes: one select per magnitude 1 to 8, and the sign
  typedef struct packed {
    logic [8:1] magnitude;
    logic       negative;
    logic       positive;
  } weight_t;

  typedef struct packed {
    weight_t real_part;
    weight_t imag_part;
  } reference_t;

  // Multiples of one sample component; the even ones are shifts of these
  typedef struct packed {
    logic signed [15:0] times1;
    logic signed [17:0] times3;
    logic signed [18:0] times5;
    logic signed [18:0] times7;
  } multiples_t;

  // A sum in carry-save form
  typedef struct packed {
    logic [SUM_BITS-1:0] sum;
    logic [SUM_BITS-1:0] carry;
  } redundant_t;

  logic [6:0] count;
  logic       take;

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  reference_t         reference_next;
  logic               sample_taken;
  logic               stage1_last;

  logic signed [17:0] times3_i;
  logic signed [18:0] times5_i;
  logic signed [18:0] times7_i;
  logic signed [17:0] times3_q;
  logic signed [18:0] times5_q;
  logic signed [18:0] times7_q;
  multiples_t         bank_i [BANKS];
  multiples_t         bank_q [BANKS];
  logic               bank_present [BANKS];
  reference_t         reference [LAGS];
  logic               stage2_last;

  logic               clear_delayed;
  logic [4:0]         settle;
  redundant_t         accumulator_i [LAGS];
  redundant_t         accumulator_q [LAGS];

  // Split a 4-bit reference value into magnitude selects and signs
  function automatic weight_t decode(input logic [3:0] value);
    logic [3:0] size;
    size = value[3] ? 4'(-value) : value;
    decode.negative = value[3];
    decode.positive = !value[3] && (value != 4'd0);
    for (int magnitude = 1; magnitude <= 8; magnitude++) begin
      decode.magnitude[magnitude] = (size == 4'(magnitude));
    end
  endfunction

  // Select the magnitude times a sample component, inverted when negate is set
  function automatic logic [SUM_BITS-1:0] pick(input logic [8:1] magnitude, input multiples_t multiples,
                                       input logic negate);
    logic [19:0] times1;
    logic [19:0] times3;
    logic [19:0] times5;
    logic [19:0] times7;
    logic [19:0] selected;
    times1 = 20'(multiples.times1);
    times3 = 20'(multiples.times3);
    times5 = 20'(multiples.times5);
    times7 = 20'(multiples.times7);
    selected = ({20{magnitude[1]}} & times1)
             | ({20{magnitude[2]}} & (times1 << 1))
             | ({20{magnitude[3]}} & times3)
             | ({20{magnitude[4]}} & (times1 << 2))
             | ({20{magnitude[5]}} & times5)
             | ({20{magnitude[6]}} & (times3 << 1))
             | ({20{magnitude[7]}} & times7)
             | ({20{magnitude[8]}} & (times1 << 3));
    pick = SUM_BITS'(signed'(selected ^ {20{negate}}));
  endfunction

  // Add two terms and two carries into a carry-save sum
  // The carries enter at bit 0 of each carry vector, which the shift leaves free.
  function automatic redundant_t accumulate(input redundant_t previous, input logic [SUM_BITS-1:0] first,
                                            input logic first_carry, input logic [SUM_BITS-1:0] second,
                                            input logic second_carry);
    logic [SUM_BITS-1:0] partial_sum;
    logic [SUM_BITS-1:0] partial_majority;
    logic [SUM_BITS-1:0] partial_carry;
    logic [SUM_BITS-1:0] majority;
    partial_sum = previous.sum ^ previous.carry ^ first;
    partial_majority = (previous.sum & previous.carry) | (previous.sum & first) | (previous.carry & first);
    partial_carry = {partial_majority[SUM_BITS-2:0], first_carry};
    majority = (partial_sum & partial_carry) | (partial_sum & second) | (partial_carry & second);
    accumulate.sum = partial_sum ^ partial_carry ^ second;
    accumulate.carry = {majority[SUM_BITS-2:0], second_carry};
  endfunction

  assign take = in_valid && !clear && (count < 7'(WINDOW));

  // Count the samples of the window
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
      sample_taken <= 1'b0;
      stage1_last <= 1'b0;
      stage2_last <= 1'b0;
    end else begin
      if (take) begin
        count <= count + 7'd1;
      end
      sample_taken <= take;
      stage1_last <= take && (count == 7'(WINDOW - 1));
      stage2_last <= stage1_last;
    end
  end

  // Wait for the carries to settle after the last sum
  // With zero terms, each cycle moves the lowest carry up by at least two bits, so 14 cycles
  // leave every carry vector zero and every sum vector exact.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      settle <= '0;
      done <= 1'b0;
    end else begin
      if (stage2_last) begin
        settle <= 5'd14;
      end else if (settle != 5'd0) begin
        settle <= settle - 5'd1;
      end
      done <= (settle == 5'd1);
    end
  end

  // Register the sample, or zero when none is taken
  // A zero sample makes every term zero, so the sums need no enable.
  always_ff @(posedge clk) begin
    if (take) begin
      sample_i <= in_data[31:16];
      sample_q <= in_data[15:0];
    end else begin
      sample_i <= '0;
      sample_q <= '0;
    end
  end

  // Decode the reference entry of this sample, zero past the table
  always_ff @(posedge clk) begin
    if (count < 7'(REF_LEN)) begin
      reference_next.real_part <= decode(ref_table[8*count[5:0]+4 +: 4]);
      reference_next.imag_part <= decode(ref_table[8*count[5:0] +: 4]);
    end else begin
      reference_next <= '0;
    end
  end

  // Form the odd multiples of the sample
  assign times3_i = (18'(sample_i) <<< 1) + 18'(sample_i);
  assign times5_i = (19'(sample_i) <<< 2) + 19'(sample_i);
  assign times7_i = (19'(sample_i) <<< 3) - 19'(sample_i);
  assign times3_q = (18'(sample_q) <<< 1) + 18'(sample_q);
  assign times5_q = (19'(sample_q) <<< 2) + 19'(sample_q);
  assign times7_q = (19'(sample_q) <<< 3) - 19'(sample_q);

  // Copy the multiples into one bank per group of lanes
  // Keep every copy: synthesis would merge the identical registers and undo the fan-out split.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    (* keep *)
    always_ff @(posedge clk) begin
      bank_i[bank].times1 <= sample_i;
      bank_i[bank].times3 <= times3_i;
      bank_i[bank].times5 <= times5_i;
      bank_i[bank].times7 <= times7_i;
      bank_q[bank].times1 <= sample_q;
      bank_q[bank].times3 <= times3_q;
      bank_q[bank].times5 <= times5_q;
      bank_q[bank].times7 <= times7_q;
      bank_present[bank] <= sample_taken;
    end
  end

  // Shift the reference along the lanes
  // Lane l holds ref[n - l] for the sample in the banks, and zero outside the table.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      for (int lane = 0; lane < LAGS; lane++) begin
        reference[lane] <= '0;
      end
    end else if (sample_taken) begin
      reference[0] <= reference_next;
      for (int lane = 1; lane < LAGS; lane++) begin
        reference[lane] <= reference[lane-1];
      end
    end
  end

  // Multiply by the conjugate reference and accumulate
  // A negative term is inverted and its +1 enters as a carry. Without a sample no term is
  // inverted, so the sums settle after the window.
  // Clear the sums for a second cycle to drop the sample already in the banks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_delayed <= 1'b1;
    end else begin
      clear_delayed <= clear;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LAGS; lane++) begin
      logic [SUM_BITS-1:0] real_times_i;
      logic [SUM_BITS-1:0] imag_times_q;
      logic [SUM_BITS-1:0] real_times_q;
      logic [SUM_BITS-1:0] imag_times_i;
      logic        real_negate;
      logic        imag_negate;
      logic        imag_subtract;
      weight_t     real_part;
      weight_t     imag_part;
      logic        present;

      real_part = reference[lane].real_part;
      imag_part = reference[lane].imag_part;
      present = bank_present[lane / LANES_PER_BANK];
      real_negate = present && real_part.negative;
      imag_negate = present && imag_part.negative;
      imag_subtract = present && imag_part.positive;

      // Select a c, b d, b c and a d
      real_times_i = pick(real_part.magnitude, bank_i[lane / LANES_PER_BANK], real_negate);
      imag_times_q = pick(imag_part.magnitude, bank_q[lane / LANES_PER_BANK], imag_negate);
      real_times_q = pick(real_part.magnitude, bank_q[lane / LANES_PER_BANK], real_negate);
      imag_times_i = pick(imag_part.magnitude, bank_i[lane / LANES_PER_BANK], imag_subtract);

      // Add a c + b d to I and b c - a d to Q
      if (!rst_n || clear || clear_delayed) begin
        accumulator_i[lane] <= '0;
        accumulator_q[lane] <= '0;
      end else begin
        accumulator_i[lane] <= accumulate(accumulator_i[lane], real_times_i, real_negate, imag_times_q, imag_negate);
        accumulator_q[lane] <= accumulate(accumulator_q[lane], real_times_q, real_negate, imag_times_i, imag_subtract);
      end
    end
  end

  // Select a lag for the reader
  always_comb begin
    lag_i = '0;
    lag_q = '0;
    for (int lane = 0; lane < LAGS; lane++) begin
      lag_i = lag_i | (32'(signed'(accumulator_i[lane].sum)) & {32{lag_select == 5'(lane)}});
      lag_q = lag_q | (32'(signed'(accumulator_q[lane].sum)) & {32{lag_select == 5'(lane)}});
    end
  end

endmodule
