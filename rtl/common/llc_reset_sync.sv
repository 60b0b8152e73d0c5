// Reset synchronizer, two stages, no asynchronous reset
module llc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // The scan flops of the kit have no asynchronous reset, so assertion also waits
  // two edges. Both resets are held for at least four cycles of their clock.
  logic reset_stage1;
  logic reset_stage2;

  always_ff @(posedge clk) begin
    reset_stage1 <= async_rst_n;
    reset_stage2 <= reset_stage1;
  end

  assign sync_rst_n = reset_stage2;

endmodule
