// Training unit: pairs each miss with the previous miss of its PC
// Misses wait in an 8-entry FIFO. The unit reads the training window entry of the head's
// PC in one cycle and, in the next, writes the head back as that PC's previous miss and pops
// it, so it takes one miss every second cycle. A valid entry of the same PC whose previous
// miss differs but shares the upper 20 bits gives a pair (previous miss, this miss).
module llc_training_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        miss_valid,
  input  logic [39:0] miss_addr,
  input  logic [15:0] miss_pc,
  input  logic [1:0]  miss_prio,
  output logic        miss_refused,

  input  logic        sweep_active,
  input  logic [7:0]  sweep_index,

  output logic        pair_valid,
  output logic [38:0] pair_trigger,
  output logic [19:0] pair_successor,
  output logic [1:0]  pair_prio
);

  // Training FIFO
  logic        head_valid;
  logic [57:0] head_data;
  logic [39:0] head_addr;
  logic [15:0] head_pc;
  logic [1:0]  head_prio;
  logic        write_phase;

  llc_fifo #(
    .WIDTH      (58),
    .DEPTH      (8),
    .CLEAR_DATA (1'b0)
  ) u_miss_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .first_valid  (miss_valid),
    .first_data   ({miss_prio, miss_pc, miss_addr}),
    .second_valid (1'b0),
    .second_data  ('0),
    .refused      (miss_refused),
    .pop          (write_phase),
    .head_valid   (head_valid),
    .head_data    (head_data)
  );

  assign {head_prio, head_pc, head_addr} = head_data;

  // Read and write phases
  // The head waits while the reset sweep clears the window, so a miss right after reset
  // never pairs with a stale entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
    end else begin
      write_phase <= !write_phase && !sweep_active && head_valid;
    end
  end

  // Training window, 256x64
  // Word layout: bit 48 valid, bits 47:40 pc[15:8], bits 39:0 previous miss.
  logic        window_enable;
  logic        window_write;
  logic [7:0]  window_address;
  logic [63:0] window_wdata;
  // Bits 63:49 of the window word are spare
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] window_rdata;
  // verilator lint_on UNUSEDSIGNAL

  assign window_enable  = sweep_active || write_phase || head_valid;
  assign window_write   = sweep_active || write_phase;
  assign window_address = sweep_active ? sweep_index : head_pc[7:0];
  assign window_wdata   = sweep_active ? 64'd0 : {15'd0, 1'b1, head_pc[15:8], head_addr};

  logic window_clk;

  llc_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_enable),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  llc_sram_256x64 u_window_sram (
    .clk        (window_clk),
    .enable     (window_enable),
    .write      (window_write),
    .address    (window_address),
    .write_data (window_wdata),
    .read_data  (window_rdata)
  );

  // Pair check
  logic        entry_valid;
  logic [7:0]  entry_pc;
  logic [39:0] entry_previous;
  logic        pair_found;

  assign entry_valid    = window_rdata[48];
  assign entry_pc       = window_rdata[47:40];
  assign entry_previous = window_rdata[39:0];

  assign pair_found = entry_valid
                      && entry_pc == head_pc[15:8]
                      && entry_previous != head_addr
                      && entry_previous[39:20] == head_addr[39:20];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= write_phase && pair_found;
    end
  end

  logic pair_clk;

  llc_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (write_phase),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_trigger   <= entry_previous[38:0];
    pair_successor <= head_addr[19:0];
    pair_prio      <= head_prio;
  end

endmodule
