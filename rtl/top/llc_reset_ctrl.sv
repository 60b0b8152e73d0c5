// Core and ring reset synchronization, bank reset pipeline and command port ready
module llc_reset_ctrl #(
  parameter int COLUMNS = 4
) (
  input  logic               clk,
  input  logic               ring_clk,
  input  logic               rst_n,
  input  logic               ring_rst_n,
  output logic               core_rst_n,
  output logic [COLUMNS-1:0] bank_rst_n,
  output logic               east_rst_n,
  output logic               ring_sync_rst_n,
  output logic               cmd_ready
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
  end

  // Bank reset by column
  // One register cannot reach the banks of all columns within a cycle, so each column of
  // banks takes its own copy, placed beside its two banks. The copies are identical, and
  // keep stops synthesis from merging them into one register.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    (* keep *)
    always_ff @(posedge clk) begin
      bank_rst_n[column] <= core_rst_n;
    end
  end

  // East strip copy
  // The east output register is 800 um from the synchronizer and resets 512 data flops,
  // so it takes its own reset register in the east strip. Its release follows the bank
  // reset, two cycles after the others, which no read can see and which keeps synthesis
  // from merging it with the west copy. It takes the east column's bank reset, the nearest.
  always_ff @(posedge clk) begin
    east_rst_n <= core_sync_rst_n & bank_rst_n[COLUMNS-1];
  end

  // Command port ready
  // Rises at the edge that releases the banks.
  always_ff @(posedge clk) begin
    cmd_ready <= core_sync_rst_n & core_rst_n;
  end

endmodule
