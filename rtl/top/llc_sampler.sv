// Reuse sampler, 64 entries of a valid bit and 27 address bits
// An access reads its entry in one cycle and writes it in the next, so the sampler takes
// one access every second cycle and skips the ones in between. A compare access reports a
// match with the stored address, a store writes the address, and a clear access empties a
// matching entry. The sweep writes every entry empty after reset.
module llc_sampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sweep_active,
  input  logic [5:0]  sweep_index,

  input  logic        access_valid,
  input  logic        access_possible,
  input  logic [5:0]  access_index,
  input  logic [26:0] access_addr,
  input  logic        access_compare,
  input  logic        access_store,
  input  logic        access_clear,

  output logic        reuse
);

  // Access register
  logic        busy;
  logic        take;
  logic [5:0]  held_index;
  logic [26:0] held_addr;
  logic        held_compare;
  logic        held_store;
  logic        held_clear;

  assign take = access_valid && !busy && !sweep_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= take;
    end
  end

  logic held_clk;

  llc_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_index   <= access_index;
    held_addr    <= access_addr;
    held_compare <= access_compare;
    held_store   <= access_store;
    held_clear   <= access_clear;
  end

  // Sampler SRAM
  logic        match;
  logic        write_back;
  logic        sram_enable;
  logic        sram_write;
  logic [5:0]  sram_address;
  logic [27:0] sram_wdata;
  logic [27:0] sram_rdata;

  assign match      = sram_rdata[27] && sram_rdata[26:0] == held_addr;
  assign write_back = busy && (held_store || (held_clear && match));

  assign sram_enable  = sweep_active || take || write_back;
  assign sram_write   = sweep_active || write_back;
  assign sram_address = sweep_active ? sweep_index : (busy ? held_index : access_index);
  assign sram_wdata   = (sweep_active || !held_store) ? 28'd0 : {1'b1, held_addr};

  // SRAM clock gate
  // The enable may open the gate on cycles that the chip enable then refuses. Its access
  // term is a superset of access_valid that the caller decodes from registers, and a
  // clear opens it whether or not the entry matched, because the match comes from the
  // SRAM's own read data.
  logic sram_clock_enable;
  logic sram_clk;

  assign sram_clock_enable = sweep_active || (access_possible && !busy) || (busy && (held_store || held_clear));

  llc_clock_gate u_sram_gate (
    .clk       (clk),
    .enable    (sram_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (sram_clk)
  );

  llc_sram_64x28 u_sampler_sram (
    .clk        (sram_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_wdata),
    .read_data  (sram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reuse <= 1'b0;
    end else begin
      reuse <= busy && held_compare && match;
    end
  end

endmodule
