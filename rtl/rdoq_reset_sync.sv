// Reset synchronizer

module rdoq_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic reset_hold_n;
  logic sync_stage1;
  logic sync_stage2;

  // Hold the reset off in test so that both flops shift
  assign reset_hold_n = test_mode ? 1'b1 : reset_in_n;

  // Assert at once, release over two edges
  always_ff @(posedge clk or negedge reset_hold_n) begin
    if (!reset_hold_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  assign reset_out_n = sync_stage2;

endmodule
