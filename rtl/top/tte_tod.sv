// Time of day

module tte_tod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] tod_in_time,
  input  logic        tod_in_strobe,
  output logic [63:0] tod,
  output logic        time_valid,
  output logic [7:0]  epoch
);

  localparam logic [19:0] STEP = 20'd61680;
  localparam logic [4:0] LAST_PHASE = 5'd16;

  logic [63:0] load_time;
  logic        load_strobe;
  logic [4:0]  phase;
  logic        carry;
  logic [20:0] low_sum;
  logic [19:0] middle_next;
  logic        middle_wraps;
  logic [23:0] top_next;

  // Register the timing interface inputs
  always_ff @(posedge clk) begin
    load_time <= tod_in_time;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_strobe <= 1'b0;
    end else begin
      load_strobe <= tod_in_strobe;
    end
  end

  // Skip the extra unit on one cycle in 17
  assign carry = phase != LAST_PHASE;

  // Add the step to the low 20 bits and carry into the middle 20 and top 24 bits
  // Each field is incremented beside the low adder and selected by its carry, so no carry
  // runs through more than 24 bits.
  assign low_sum = {1'b0, tod[19:0]} + {1'b0, STEP} + {20'd0, carry};
  assign middle_wraps = tod[39:20] == '1;
  assign middle_next = low_sum[20] ? tod[39:20] + 20'd1 : tod[39:20];
  assign top_next = (low_sum[20] && middle_wraps) ? tod[63:40] + 24'd1 : tod[63:40];

  // Count, or load on a strobe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tod <= 64'd0;
      phase <= LAST_PHASE;
      time_valid <= 1'b0;
      epoch <= 8'd0;
    end else if (load_strobe) begin
      tod <= load_time;
      phase <= LAST_PHASE;
      time_valid <= 1'b1;
      epoch <= epoch + 8'd1;
    end else begin
      tod <= {top_next, middle_next, low_sum[19:0]};
      phase <= (phase == LAST_PHASE) ? 5'd0 : phase + 5'd1;
    end
  end

endmodule
