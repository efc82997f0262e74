// Reset synchronizer

module tte_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic sync_stage1;
  logic sync_stage2;

  // The output resets functional registers synchronously and crossing state asynchronously
  /* verilator lint_off SYNCASYNCNET */
  logic sync_stage3;
  /* verilator lint_on SYNCASYNCNET */

  // Assert at once, release after three edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
      sync_stage3 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
      sync_stage3 <= sync_stage2;
    end
  end

  assign rst_n_sync = sync_stage3;

endmodule
