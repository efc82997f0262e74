// Configuration ring node

module tte_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic [7:0]  reg_address,
  input  logic [15:0] reg_read_data,
  output logic        reg_read,
  output logic        reg_write,
  output logic [15:0] reg_write_data,
  output logic        reg_apply
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_APPLY = 2'd2;

  logic       in_taken;
  logic [1:0] position;
  logic       own_frame;
  logic [1:0] frame_op;
  logic [3:0] hop;
  logic [3:0] hop_next;
  logic [7:0] held_byte;
  logic [7:0] byte_next;
  logic [7:0] out_data_q;
  logic       out_valid_q;
  logic       own_read;
  logic       own_write;
  logic       own_apply;
  logic       stream_synced;

  // Wait for an idle cycle after reset
  // The tail of a frame cut by the end of reset must not be taken as a new header.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_synced <= 1'b0;
    end else if (!in_valid) begin
      stream_synced <= 1'b1;
    end
  end

  // Refuse input in the cycle reset asserts
  assign in_taken = in_valid & port_rst_n & stream_synced;

  // Decode header
  assign hop = in_data[7:4];
  assign own_read = own_frame & (frame_op == OP_READ);
  assign own_write = own_frame & (frame_op == OP_WRITE);
  assign own_apply = own_frame & (frame_op == OP_APPLY);

  // Count down the hop field
  always_comb begin
    if (hop == 4'd0) begin
      hop_next = 4'd15;
    end else if (hop == 4'd15) begin
      hop_next = 4'd15;
    end else begin
      hop_next = hop - 4'd1;
    end
  end

  // Select the outgoing byte
  always_comb begin
    byte_next = in_data;
    if (position == 2'd0) begin
      byte_next = {hop_next, in_data[3:0]};
    end else if (position == 2'd2 && own_read) begin
      byte_next = reg_read_data[15:8];
    end else if (position == 2'd3 && own_read) begin
      byte_next = held_byte;
    end
  end

  // Track the byte position in a frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 2'd0;
    end else if (!in_taken) begin
      position <= 2'd0;
    end else begin
      position <= position + 2'd1;
    end
  end

  // Keep the header of a frame addressed here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_frame <= 1'b0;
      frame_op <= 2'd0;
    end else if (in_taken && position == 2'd0) begin
      own_frame <= (hop == 4'd0);
      frame_op <= in_data[3:2];
    end
  end

  // Latch the address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_address <= 8'd0;
    end else if (in_taken && position == 2'd1 && own_frame) begin
      reg_address <= in_data;
    end
  end

  // Hold the read low byte or the write high byte
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_byte <= 8'd0;
    end else if (in_taken && position == 2'd2 && own_read) begin
      held_byte <= reg_read_data[7:0];
    end else if (in_taken && position == 2'd2) begin
      held_byte <= in_data;
    end
  end

  // Issue register strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_read <= 1'b0;
      reg_write <= 1'b0;
      reg_apply <= 1'b0;
      reg_write_data <= 16'd0;
    end else begin
      reg_read <= in_taken & (position == 2'd2) & own_read;
      reg_write <= in_taken & (position == 2'd3) & own_write;
      reg_apply <= in_taken & (position == 2'd3) & own_apply;
      if (in_taken && position == 2'd3 && own_write) begin
        reg_write_data <= {held_byte, in_data};
      end
    end
  end

  // Pass the stream on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= 8'd0;
    end else begin
      out_valid_q <= in_taken;
      out_data_q <= in_taken ? byte_next : 8'd0;
    end
  end

  assign out_valid = out_valid_q & port_rst_n;
  assign out_data = out_data_q;

endmodule
