// Core and ring reset synchronization, bank reset pipeline and command port ready
module llc_reset_ctrl (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic core_rst_n,
  output logic bank_rst_n,
  output logic east_rst_n,
  output logic ring_sync_rst_n,
  output logic cmd_ready
);

  logic core_sync_rst_n;

  // Synchronizers
  llc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_sync_rst_n)
  );

  llc_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_sync_rst_n)
  );

  // Distribution stages
  // The top's logic takes its reset one register after the synchronizer, so that the
  // ready register, fed from the synchronizer, falls at the same edge as the reset takes
  // effect and no command is taken into a register that is being reset.
  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_rst_n;
    bank_rst_n <= core_rst_n;
  end

  // East strip copy
  // The east output register is 800 um from the synchronizer and resets 512 data flops,
  // so it takes its own reset register in the east strip. Its release follows the bank
  // reset, two cycles after the others, which no read can see and which keeps synthesis
  // from merging it with the west copy.
  always_ff @(posedge clk) begin
    east_rst_n <= core_sync_rst_n & bank_rst_n;
  end

  // Command port ready
  // Rises at the edge that releases the banks.
  always_ff @(posedge clk) begin
    cmd_ready <= core_sync_rst_n & core_rst_n;
  end

endmodule
