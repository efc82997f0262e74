// Sample FIFO

module tte_sample_fifo (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        write_valid,
  input  logic [33:0] write_data,
  output logic        write_open,
  output logic        write_full,
  input  logic        clk,
  input  logic        rst_n,
  output logic        read_valid,
  output logic [33:0] read_data,
  output logic        rx_reset_seen
);

  logic [33:0] entries [8];
  logic        rx_running;
  logic        fifo_clear;
  logic [1:0]  release_count;
  logic        write_rst_n;
  logic [3:0]  write_binary;
  logic [3:0]  write_binary_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_rx;
  logic        write_open_core;
  logic [3:0]  write_gray_core;
  logic [3:0]  read_binary;
  logic [3:0]  read_binary_next;
  logic [3:0]  read_gray;
  logic        read_open;
  logic        read_enable;

  // Watch the rx reset from the core side
  tte_sync #(
    .WIDTH (1)
  ) u_rx_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (rx_rst_n),
    .data_out (rx_running)
  );

  assign rx_reset_seen = ~rx_running;

  // Hold the clear until 4 cycles after the rx reset is seen released
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_clear <= 1'b1;
      release_count <= 2'd0;
    end else if (rx_reset_seen) begin
      fifo_clear <= 1'b1;
      release_count <= 2'd0;
    end else if (fifo_clear) begin
      fifo_clear <= (release_count != 2'd3);
      release_count <= release_count + 2'd1;
    end
  end

  // Reset the write side from the clear
  // Its release is also the core side's out-of-reset flag on the rx side.
  tte_reset_sync u_write_reset_sync (
    .clk        (rx_clk),
    .rst_n      (~fifo_clear),
    .rst_n_sync (write_rst_n)
  );

  assign write_open = write_rst_n;

  // Advance the write pointer
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge rx_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_valid) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Store the entry
  always_ff @(posedge rx_clk) begin
    if (write_valid) begin
      entries[write_binary[2:0]] <= write_data;
    end
  end

  // Compare against the read pointer in rx_clk
  tte_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk      (rx_clk),
    .rst_n    (write_rst_n),
    .data_in  (read_gray),
    .data_out (read_gray_rx)
  );

  assign write_full = (write_gray == {~read_gray_rx[3:2], read_gray_rx[1:0]});

  // Bring the write side state into the core clock
  tte_sync #(
    .WIDTH (1)
  ) u_write_open_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (write_rst_n),
    .data_out (write_open_core)
  );

  tte_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  // Read whenever not empty and both sides are out of reset
  assign read_open = write_open_core & ~fifo_clear & rx_running;
  assign read_enable = read_open & (read_gray != write_gray_core);
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else if (fifo_clear) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Register the entry read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_data <= entries[read_binary[2:0]];
    end
  end

endmodule
