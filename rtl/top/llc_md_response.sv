// Metadata response stage
// Every bank answers exactly five edges after the issue register, so we carry each issued
// lookup's trigger and depth through five registers and meet the banks' ORed answer in the
// top response register. A hit gives a candidate (trigger's upper 20 bits, stored low 20
// bits) and, below depth 4, a lookup of that candidate one level deeper.
module llc_md_response #(
  parameter int NUM_BANKS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    issued_lookup,
  input  logic [39:0]             issued_addr,
  input  logic [1:0]              issued_depth,

  input  logic [NUM_BANKS-1:0]    md_rsp_valid,
  input  logic [NUM_BANKS-1:0]    md_rsp_hit,
  input  logic [NUM_BANKS*20-1:0] md_rsp_succ,
  input  logic [NUM_BANKS-1:0]    md_rsp_err,

  output logic                    lookup_hit,
  output logic                    lookup_miss,
  output logic [5:0]              miss_index,
  output logic [26:0]             miss_addr,
  output logic [39:0]             candidate_addr,
  output logic                    chain_valid,
  output logic [1:0]              chain_depth,
  output logic                    metadata_err
);

  localparam int STAGES = 5;

  // Lookups in flight
  logic [STAGES-1:0] track_valid;
  logic [STAGES-1:0][41:0] track_data;
  logic [STAGES-1:0] track_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid <= '0;
    end else begin
      track_valid <= {track_valid[STAGES-2:0], issued_lookup};
    end
  end

  for (genvar i = 0; i < STAGES; i++) begin : g_track
    logic        enable;
    logic [41:0] value;

    if (i == 0) begin : g_first
      assign enable = issued_lookup;

      always_ff @(posedge track_clk[i]) begin
        value <= {issued_depth, issued_addr};
      end
    end else begin : g_next
      assign enable = track_valid[i-1];

      always_ff @(posedge track_clk[i]) begin
        value <= track_data[i-1];
      end
    end

    llc_clock_gate u_track_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (track_clk[i])
    );

    assign track_data[i] = value;
  end

  // Top response register, after the OR of every bank's answer
  logic        response_valid;
  logic        response_hit;
  logic        response_err;
  logic [19:0] response_successor;
  logic [19:0] successor_any;

  always_comb begin
    successor_any = 20'd0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      successor_any = successor_any | md_rsp_succ[20*b +: 20];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_hit   <= 1'b0;
      response_err   <= 1'b0;
      response_successor <= 20'd0;
    end else begin
      response_valid <= |md_rsp_valid;
      response_hit   <= |md_rsp_hit;
      response_err   <= |md_rsp_err;
      response_successor <= successor_any;
    end
  end

  // Result of the lookup
  logic [1:0]  depth;
  logic [39:0] trigger_addr;

  assign {depth, trigger_addr} = track_data[STAGES-1];

  assign lookup_hit     = track_valid[STAGES-1] && response_valid && response_hit;
  assign lookup_miss    = track_valid[STAGES-1] && !(response_valid && response_hit);
  assign candidate_addr = {trigger_addr[39:20], response_successor};
  assign chain_valid    = lookup_hit && depth != 2'd3;
  assign chain_depth    = depth + 2'd1;
  assign metadata_err   = response_err;

  // Metadata sampler entry of a miss
  assign miss_index = trigger_addr[9:4] ^ trigger_addr[33:28];
  assign miss_addr  = trigger_addr[26:0];

endmodule
