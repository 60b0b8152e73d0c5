// Shifting FIFO with its head in entry 0
// The head comes straight from a register, and a push into an empty FIFO shows there after
// one edge. Up to two pushes a cycle are taken, the first one ahead of the second. A push that
// finds no free entry at the start of the cycle is refused and reported, even when an entry
// leaves in the same cycle.
module llc_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH      = 8,
  parameter bit CLEAR_DATA = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             first_valid,
  input  logic [WIDTH-1:0] first_data,
  input  logic             second_valid,
  input  logic [WIDTH-1:0] second_data,
  output logic             refused,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // Occupancy, a thermometer code
  logic [DEPTH-1:0] occupied;
  logic             accept_first;
  logic             accept_second;

  assign accept_first  = first_valid && !occupied[DEPTH-1];
  assign accept_second = second_valid && !occupied[DEPTH-1] && !(first_valid && occupied[DEPTH-2]);
  assign refused       = (first_valid && !accept_first) || (second_valid && !accept_second);

  // Write positions
  // We work out where the pushes land both with and without a pop, so that the pop, which
  // the scheduler decides late in the cycle, only picks between two ready results. With a
  // pop every push lands one entry lower.
  logic [DEPTH-1:0] below_taken;
  logic [DEPTH-1:0] two_below_taken;
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] second_free;
  logic [DEPTH-1:0] load_first;
  logic [DEPTH-1:0] load_second;
  logic [DEPTH-1:0] load_first_popped;
  logic [DEPTH-1:0] load_second_popped;

  assign below_taken     = {occupied[DEPTH-2:0], 1'b1};
  assign two_below_taken = {occupied[DEPTH-3:0], 2'b10};
  assign first_free      = ~occupied & below_taken;
  assign second_free     = ~occupied & ~below_taken & two_below_taken;
  assign load_first      = accept_first ? first_free : '0;

  always_comb begin
    if (!accept_second) begin
      load_second = '0;
    end else if (accept_first) begin
      load_second = second_free;
    end else begin
      load_second = first_free;
    end
  end

  assign load_first_popped  = {1'b0, load_first[DEPTH-1:1]};
  assign load_second_popped = {1'b0, load_second[DEPTH-1:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else if (pop) begin
      occupied <= {1'b0, occupied[DEPTH-1:1]} | load_first_popped | load_second_popped;
    end else begin
      occupied <= occupied | load_first | load_second;
    end
  end

  // Data targets
  // Without CLEAR_DATA a free entry may take data that is not pushed, because it stays
  // free. We then steer the data by position alone and leave the push valids, which can
  // arrive late, to the occupancy and the clock gates.
  logic [DEPTH-1:0] second_target;
  logic [DEPTH-1:0] first_target_popped;
  logic [DEPTH-1:0] second_target_popped;

  if (CLEAR_DATA) begin : g_exact_targets
    assign first_target_popped = load_first_popped;
    assign second_target       = load_second;
  end else begin : g_free_targets
    assign first_target_popped = {1'b0, first_free[DEPTH-1:1]};
    assign second_target       = first_valid ? second_free : first_free;
  end

  assign second_target_popped = {1'b0, second_target[DEPTH-1:1]};

  // Entries, each behind its own clock gate
  // With CLEAR_DATA the entries that hold nothing are kept at zero.
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            entry_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] value;
    logic [WIDTH-1:0] shifted;
    logic             take_shifted;
    logic             take_second;
    logic             enable;

    if (i == DEPTH - 1) begin : g_last
      assign shifted = '0;
    end else begin : g_inner
      assign shifted = entry[i+1];
    end

    // The gate opens only to load or to shift, so an entry that takes no push shifts.
    assign take_shifted = pop && !first_target_popped[i] && !second_target_popped[i];
    assign take_second  = pop ? second_target_popped[i] : second_target[i];
    assign enable       = pop || load_first[i] || load_second[i] || (CLEAR_DATA && !rst_n);

    llc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      if (CLEAR_DATA && !rst_n) begin
        value <= '0;
      end else if (take_shifted) begin
        value <= shifted;
      end else if (take_second) begin
        value <= second_data;
      end else begin
        value <= first_data;
      end
    end

    assign entry[i] = value;
  end

  assign head_valid = occupied[0];
  assign head_data  = entry[0];

endmodule
