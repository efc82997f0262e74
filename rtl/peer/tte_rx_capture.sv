// Receive sample capture

module tte_rx_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  input  logic        arm,
  input  logic        write_open,
  input  logic        write_full,
  output logic        write_valid,
  output logic [33:0] write_data,
  output logic        rx_beat
);

  logic [31:0] sample_data;
  logic        sample_valid;
  logic        sample_tag;
  logic        gap_pending;

  // Bring the window arm level into rx_clk
  tte_sync #(
    .WIDTH (1)
  ) u_arm_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (arm),
    .data_out (sample_tag)
  );

  // Register the inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= rx_valid & port_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= rx_data;
  end

  // Write unless the FIFO is full or held in clear
  assign write_valid = sample_valid & write_open & ~write_full;
  assign write_data = {gap_pending, sample_tag, sample_data};

  // Mark the entry after a tagged sample refused by a full FIFO
  // A sample offered while the write side is held in clear is not taken and is no gap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_pending <= 1'b0;
    end else if (write_valid) begin
      gap_pending <= 1'b0;
    end else if (sample_valid && sample_tag && write_open && write_full) begin
      gap_pending <= 1'b1;
    end
  end

  // Toggle the heartbeat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_beat <= 1'b0;
    end else begin
      rx_beat <= ~rx_beat;
    end
  end

endmodule
