// Top configuration registers

module tte_top_config (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_port_rst_n,
  input  logic [7:0]   reg_address,
  output logic [15:0]  reg_read_data,
  input  logic         reg_read,
  input  logic         reg_write,
  input  logic [15:0]  reg_write_data,
  input  logic         reg_apply,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_port_rst_n,
  output logic [15:0]  slot_period,
  output logic [127:0] slot_offset,
  output logic [7:0]   peer_enable,
  output logic [15:0]  cross_latency,
  output logic [15:0]  kp_time,
  output logic [15:0]  ki_time,
  output logic [15:0]  kp_phase,
  output logic [15:0]  ki_phase,
  output logic [7:0]   half_turn,
  output logic [7:0]   half_turn_set,
  output logic         copy
);

  localparam logic [7:0] ADDRESS_SLOT_PERIOD = 8'h00;
  localparam logic [7:0] ADDRESS_PEER_ENABLE = 8'h09;
  localparam logic [7:0] ADDRESS_CROSS_LATENCY = 8'h0A;
  localparam logic [7:0] ADDRESS_KP_TIME = 8'h0B;
  localparam logic [7:0] ADDRESS_KI_TIME = 8'h0C;
  localparam logic [7:0] ADDRESS_KP_PHASE = 8'h0D;
  localparam logic [7:0] ADDRESS_KI_PHASE = 8'h0E;
  localparam logic [7:0] ADDRESS_HALF_TURN = 8'h0F;
  localparam logic [7:0] ADDRESS_HALF_TURN_SET = 8'h10;
  localparam logic [7:0] ADDRESS_STATUS = 8'h11;
  localparam logic [15:0] SLOT_PERIOD_RESET = 16'h1000;

  logic [15:0] slot_period_shadow;
  logic [15:0] slot_offset_shadow [8];
  logic [7:0]  peer_enable_shadow;
  logic [15:0] cross_latency_shadow;
  logic [15:0] kp_time_shadow;
  logic [15:0] ki_time_shadow;
  logic [15:0] kp_phase_shadow;
  logic [15:0] ki_phase_shadow;
  logic [7:0]  half_turn_shadow;
  logic [7:0]  half_turn_set_shadow;
  logic        offset_address;
  logic [2:0]  offset_index;
  logic        write_taken;
  logic        cfg_pending;
  logic        refused;
  logic        cross_rst_n;
  logic        ring_cross_rst_n;
  logic        core_cross_rst_n;
  logic        core_open;
  logic        core_open_ring;
  logic        request;
  logic        request_next;
  logic        request_core;
  logic        acknowledge;
  logic        acknowledge_ring;
  logic        apply_taken;

  // Clear the handshake when either domain resets
  assign cross_rst_n = ring_port_rst_n & core_port_rst_n;

  tte_reset_sync u_ring_cross_reset (
    .clk        (ring_clk),
    .rst_n      (cross_rst_n),
    .rst_n_sync (ring_cross_rst_n)
  );

  tte_reset_sync u_core_cross_reset (
    .clk        (clk),
    .rst_n      (cross_rst_n),
    .rst_n_sync (core_cross_rst_n)
  );

  // Decode the register address
  assign offset_address = (reg_address >= 8'h01) & (reg_address <= 8'h08);
  assign offset_index = 3'(reg_address - 8'h01);

  // Read a register
  always_comb begin
    reg_read_data = 16'd0;
    if (offset_address) begin
      reg_read_data = slot_offset_shadow[offset_index];
    end else begin
      case (reg_address)
        ADDRESS_SLOT_PERIOD: reg_read_data = slot_period_shadow;
        ADDRESS_PEER_ENABLE: reg_read_data = {8'd0, peer_enable_shadow};
        ADDRESS_CROSS_LATENCY: reg_read_data = cross_latency_shadow;
        ADDRESS_KP_TIME: reg_read_data = kp_time_shadow;
        ADDRESS_KI_TIME: reg_read_data = ki_time_shadow;
        ADDRESS_KP_PHASE: reg_read_data = kp_phase_shadow;
        ADDRESS_KI_PHASE: reg_read_data = ki_phase_shadow;
        ADDRESS_HALF_TURN: reg_read_data = {8'd0, half_turn_shadow};
        ADDRESS_HALF_TURN_SET: reg_read_data = {8'd0, half_turn_set_shadow};
        ADDRESS_STATUS: reg_read_data = {14'd0, refused, cfg_pending};
        default: reg_read_data = 16'd0;
      endcase
    end
  end

  // Write the shadow registers unless an apply is pending
  assign write_taken = reg_write & ~cfg_pending;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      slot_period_shadow <= SLOT_PERIOD_RESET;
      peer_enable_shadow <= 8'd0;
      cross_latency_shadow <= 16'd0;
      kp_time_shadow <= 16'd0;
      ki_time_shadow <= 16'd0;
      kp_phase_shadow <= 16'd0;
      ki_phase_shadow <= 16'd0;
      half_turn_shadow <= 8'd0;
      half_turn_set_shadow <= 8'd0;
      for (int peer = 0; peer < 8; peer++) begin
        slot_offset_shadow[peer] <= 16'd0;
      end
    end else if (write_taken) begin
      if (offset_address) begin
        slot_offset_shadow[offset_index] <= reg_write_data;
      end
      case (reg_address)
        ADDRESS_SLOT_PERIOD: slot_period_shadow <= reg_write_data;
        ADDRESS_PEER_ENABLE: peer_enable_shadow <= reg_write_data[7:0];
        ADDRESS_CROSS_LATENCY: cross_latency_shadow <= reg_write_data;
        ADDRESS_KP_TIME: kp_time_shadow <= reg_write_data;
        ADDRESS_KI_TIME: ki_time_shadow <= reg_write_data;
        ADDRESS_KP_PHASE: kp_phase_shadow <= reg_write_data;
        ADDRESS_KI_PHASE: ki_phase_shadow <= reg_write_data;
        ADDRESS_HALF_TURN: half_turn_shadow <= reg_write_data[7:0];
        ADDRESS_HALF_TURN_SET: half_turn_set_shadow <= reg_write_data[7:0];
        default: ;
      endcase
    end
  end

  // Flag a write or apply refused while pending
  // An apply is also refused until the core side's out-of-reset flag has crossed.
  assign apply_taken = reg_apply & ~cfg_pending & core_open_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      refused <= 1'b0;
    end else if (reg_write && cfg_pending) begin
      refused <= 1'b1;
    end else if (reg_apply && !apply_taken) begin
      refused <= 1'b1;
    end else if (reg_read && reg_address == ADDRESS_STATUS) begin
      refused <= 1'b0;
    end
  end

  // Toggle the request on apply
  assign request_next = request ^ apply_taken;

  always_ff @(posedge ring_clk or negedge ring_cross_rst_n) begin
    if (!ring_cross_rst_n) begin
      request <= 1'b0;
      cfg_pending <= 1'b0;
    end else begin
      request <= request_next;
      cfg_pending <= request_next ^ acknowledge_ring;
    end
  end

  tte_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_cross_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_ring)
  );

  // Send the core side's out-of-reset flag
  always_ff @(posedge clk or negedge core_cross_rst_n) begin
    if (!core_cross_rst_n) begin
      core_open <= 1'b0;
    end else begin
      core_open <= 1'b1;
    end
  end

  tte_sync #(
    .WIDTH (1)
  ) u_core_open_sync (
    .clk      (ring_clk),
    .rst_n    (ring_cross_rst_n),
    .data_in  (core_open),
    .data_out (core_open_ring)
  );

  // Copy the shadow registers and acknowledge
  // The shadow registers are stable here because ring writes are refused while pending.
  tte_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (core_cross_rst_n),
    .data_in  (request),
    .data_out (request_core)
  );

  assign copy = (request_core != acknowledge);

  always_ff @(posedge clk or negedge core_cross_rst_n) begin
    if (!core_cross_rst_n) begin
      acknowledge <= 1'b0;
    end else if (copy) begin
      acknowledge <= ~acknowledge;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_period <= SLOT_PERIOD_RESET;
      slot_offset <= 128'd0;
      peer_enable <= 8'd0;
      cross_latency <= 16'd0;
      kp_time <= 16'd0;
      ki_time <= 16'd0;
      kp_phase <= 16'd0;
      ki_phase <= 16'd0;
      half_turn <= 8'd0;
      half_turn_set <= 8'd0;
    end else if (copy) begin
      slot_period <= slot_period_shadow;
      for (int peer = 0; peer < 8; peer++) begin
        slot_offset[16*peer +: 16] <= slot_offset_shadow[peer];
      end
      peer_enable <= peer_enable_shadow;
      cross_latency <= cross_latency_shadow;
      kp_time <= kp_time_shadow;
      ki_time <= ki_time_shadow;
      kp_phase <= kp_phase_shadow;
      ki_phase <= ki_phase_shadow;
      half_turn <= half_turn_shadow;
      half_turn_set <= half_turn_set_shadow;
    end
  end

endmodule
