// Timestamp buffer

module tte_ts_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_open,
  input  logic         write_valid,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_request,
  input  logic [5:0]   read_address,
  output logic         read_valid,
  output logic [255:0] read_data
);

  logic       read_issue;
  logic       read_done;
  logic [5:0] address;

  // Give a write the port, a read waits
  // A read is not issued again while its data is out, because the requester drops its request only then.
  assign read_issue = read_request & ~write_valid & ~read_done;
  assign address = write_valid ? write_address : read_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_issue;
    end
  end

  // Hide the data valid while the region is gated
  assign read_valid = read_done & gate_open;

  fakeram7_64x256 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_valid),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (write_valid | read_issue)
  );

endmodule
