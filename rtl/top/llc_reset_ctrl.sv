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
  (* keep *)
  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_rst_n;
  end

  // Bank reset by column
  // Each column takes its own two-register copy of the synchronizer's output, the first
  // register beside the synchronizer and the second beside its banks. Fed from core_rst_n,
  // the east copy sat 700 um away behind that net's fan-out tree and missed the cycle. The banks still leave reset one cycle after the top's
  // logic, and keep stops synthesis from merging the copies with each other or with
  // core_rst_n.
  logic [COLUMNS-1:0] column_copy;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    (* keep *)
    always_ff @(posedge clk) begin
      column_copy[column] <= core_sync_rst_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      bank_rst_n[column] <= column_copy[column];
    end
  end

  // East strip copy
  // The east output register is 800 um from the synchronizer and resets 512 data flops,
  // so it takes its own reset register in the east strip. It is released one cycle after
  // the banks and two after the top's logic, which no read can see and which keeps
  // synthesis from merging it with the west copy. It takes the east column's bank reset,
  // the nearest.
  always_ff @(posedge clk) begin
    east_rst_n <= core_sync_rst_n & bank_rst_n[COLUMNS-1];
  end

  // Command port ready
  // Rises at the edge that releases the banks.
  always_ff @(posedge clk) begin
    cmd_ready <= core_sync_rst_n & core_rst_n;
  end

endmodule
