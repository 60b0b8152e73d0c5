// Per-PC insertion hints, read at edge 1 of every metadata lookup and training miss
// The 128x64 SRAM holds 16 four-bit hints a word. A ring access takes the SRAM whenever it
// comes, and an op 2 or 3 in the same cycle loses its metadata work. After the read edge we
// pick the PC's hint and decide whether the op looks up, trains, or does nothing.
module llc_hint_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [39:0] train_addr,
  input  logic [15:0] train_pc,

  input  logic        hint_enable,
  input  logic        hint_ring_valid,
  input  logic        hint_ring_write,
  input  logic [6:0]  hint_ring_index,
  input  logic [63:0] hint_ring_wdata,
  output logic [63:0] hint_ring_rdata,
  output logic        conflict,

  output logic        op_pending,
  output logic        lookup_valid,
  output logic        train_valid,
  output logic [39:0] op_addr,
  output logic [15:0] op_pc,
  output logic [1:0]  op_prio
);

  logic        metadata_op;
  logic        sram_enable;
  logic [6:0]  sram_address;
  logic [63:0] hint_word;

  assign metadata_op  = cmd_valid && cmd_op[1];
  assign sram_enable  = hint_ring_valid || metadata_op;
  assign sram_address = hint_ring_valid ? hint_ring_index : train_pc[10:4];

  // SRAM clock gate, with the chip enable's own terms, which are all registers
  logic sram_clk;

  llc_clock_gate u_sram_gate (
    .clk       (clk),
    .enable    (sram_enable),
    .scan_en   (scan_en),
    .gated_clk (sram_clk)
  );

  llc_sram_128x64 u_hint_sram (
    .clk        (sram_clk),
    .enable     (sram_enable),
    .write      (hint_ring_valid && hint_ring_write),
    .address    (sram_address),
    .write_data (hint_ring_wdata),
    .read_data  (hint_word)
  );

  assign hint_ring_rdata = hint_word;

  // Op register beside the read
  logic op_valid;
  logic op_train;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      conflict <= 1'b0;
    end else begin
      op_valid <= metadata_op && !hint_ring_valid;
      conflict <= metadata_op && hint_ring_valid;
    end
  end

  logic op_clk;

  llc_clock_gate u_op_gate (
    .clk       (clk),
    .enable    (metadata_op),
    .scan_en   (scan_en),
    .gated_clk (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_train <= cmd_op[0];
    op_addr  <= train_addr;
    op_pc    <= train_pc;
  end

  // Hint of this PC
  // Until the ring has loaded the table and set hint_enable, every PC inserts with priority 1.
  logic insert;

  assign insert  = hint_enable ? hint_word[{op_pc[3:0], 2'd3}] : 1'b1;
  assign op_prio = hint_enable ? hint_word[{op_pc[3:0], 2'd0} +: 2] : 2'd1;

  assign op_pending   = op_valid;
  assign lookup_valid = op_valid && insert;
  assign train_valid  = op_valid && op_train && insert;

endmodule
