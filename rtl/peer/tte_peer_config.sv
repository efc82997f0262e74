// Partition configuration registers

module tte_peer_config (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_port_rst_n,
  input  logic [7:0]   reg_address,
  output logic [15:0]  reg_read_data,
  input  logic         reg_read,
  input  logic         reg_write,
  input  logic [15:0]  reg_write_data,
  input  logic         reg_apply,
  output logic         cfg_pending,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_port_rst_n,
  input  logic         window_busy,
  output logic [511:0] ref_table,
  output logic         windows_enabled
);

  localparam logic [7:0] ADDRESS_CTRL = 8'h20;
  localparam logic [7:0] ADDRESS_STATUS = 8'h21;

  logic [15:0] ref_shadow [32];
  logic        enable_shadow;
  logic        refused;
  logic        ref_address;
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
  logic        copy;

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
  assign ref_address = (reg_address[7:5] == 3'd0);

  // Read a register
  always_comb begin
    reg_read_data = 16'd0;
    if (ref_address) begin
      reg_read_data = ref_shadow[reg_address[4:0]];
    end else if (reg_address == ADDRESS_CTRL) begin
      reg_read_data = {15'd0, enable_shadow};
    end else if (reg_address == ADDRESS_STATUS) begin
      reg_read_data = {14'd0, refused, cfg_pending};
    end
  end

  // Write the shadow registers unless an apply is pending
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      for (int entry = 0; entry < 32; entry++) begin
        ref_shadow[entry] <= 16'd0;
      end
    end else if (reg_write && !cfg_pending && ref_address) begin
      ref_shadow[reg_address[4:0]] <= reg_write_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      enable_shadow <= 1'b0;
    end else if (reg_write && !cfg_pending && reg_address == ADDRESS_CTRL) begin
      enable_shadow <= reg_write_data[0];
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

  // Copy the shadow registers between windows and acknowledge
  // The shadow registers are stable here because ring writes are refused while pending.
  tte_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (core_cross_rst_n),
    .data_in  (request),
    .data_out (request_core)
  );

  assign copy = (request_core != acknowledge) & ~window_busy;

  always_ff @(posedge clk or negedge core_cross_rst_n) begin
    if (!core_cross_rst_n) begin
      acknowledge <= 1'b0;
    end else if (copy) begin
      acknowledge <= ~acknowledge;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_table <= 512'd0;
      windows_enabled <= 1'b0;
    end else if (copy) begin
      for (int entry = 0; entry < 32; entry++) begin
        ref_table[16*entry +: 16] <= ref_shadow[entry];
      end
      windows_enabled <= enable_shadow;
    end
  end

endmodule
