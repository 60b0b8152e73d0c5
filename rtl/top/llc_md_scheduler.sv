// Metadata scheduler: issues at most one bank operation a cycle
// Candidates are a line clear of a bank being borrowed, the head of the lookahead queue and
// the head of the update queue, taken in that order. We hash a lookup's trigger (an update
// arrives hashed), find its slot's bank and hold the operation back when that bank took one
// one or three cycles ago, or took one on the same line two cycles ago. The issue register
// drives the request bus.
module llc_md_scheduler #(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Queue heads and the clear sweep
  input  logic                 lookup_valid,
  input  logic [39:0]          lookup_addr,
  input  logic [1:0]           lookup_depth,
  output logic                 lookup_pop,

  input  logic                 update_valid,
  input  logic [22:0]          update_hash,
  input  logic [19:0]          update_successor,
  input  logic [1:0]           update_prio,
  output logic                 update_pop,

  input  logic                 clear_valid,
  input  logic [2:0]           clear_bank,
  input  logic [8:0]           clear_index,
  output logic                 clear_taken,

  input  logic [63:0]          slot_map,

  // Metadata error injection
  input  logic                 inject_meta_arm,
  input  logic                 inject_double,
  output logic                 inject_meta_used,

  // Request bus
  output logic [NUM_BANKS-1:0] md_req_valid,
  output logic [1:0]           md_req_op,
  output logic [8:0]           md_req_index,
  output logic [9:0]           md_req_tag,
  output logic [19:0]          md_req_succ,
  output logic [1:0]           md_req_prio,
  output logic [1:0]           md_req_inject,

  // Issued lookup, for the response stage
  output logic                 issued_lookup,
  output logic [39:0]          issued_addr,
  output logic [1:0]           issued_depth
);

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_UPDATE = 2'd1;
  localparam logic [1:0] OP_CLEAR  = 2'd2;

  // A hashed tag of 0 is stored as 1, since tag 0 marks an empty entry.
  function automatic logic [9:0] stored_tag(input logic [9:0] hash_tag);
    return (hash_tag == 10'd0) ? 10'd1 : hash_tag;
  endfunction

  function automatic logic [NUM_BANKS-1:0] bank_select(input logic [3:0] slot_entry);
    logic [NUM_BANKS-1:0] select;
    for (int b = 0; b < NUM_BANKS; b++) begin
      select[b] = slot_entry[3] && slot_entry[2:0] == 3'(b);
    end
    return select;
  endfunction

  // Bank of each candidate
  logic [22:0]          lookup_hash;
  logic [3:0]           lookup_slot_entry;
  logic [3:0]           update_slot_entry;
  logic [NUM_BANKS-1:0] lookup_banks;
  logic [NUM_BANKS-1:0] update_banks;
  logic [NUM_BANKS-1:0] clear_banks;

  assign lookup_hash       = lookup_addr[22:0] ^ {8'h00, lookup_addr[38:24]};
  assign lookup_slot_entry = slot_map[{lookup_hash[3:0], 2'd0} +: 4];
  assign update_slot_entry = slot_map[{update_hash[3:0], 2'd0} +: 4];
  assign lookup_banks      = bank_select(lookup_slot_entry);
  assign update_banks      = bank_select(update_slot_entry);
  assign clear_banks       = bank_select({1'b1, clear_bank});

  // Issue history
  // md_req_valid is the operation issued one cycle ago.
  logic [NUM_BANKS-1:0] issued_two_ago;
  logic [8:0]           index_two_ago;
  logic [NUM_BANKS-1:0] issued_three_ago;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_two_ago   <= '0;
      index_two_ago    <= 9'd0;
      issued_three_ago <= '0;
    end else begin
      issued_two_ago   <= md_req_valid;
      index_two_ago    <= md_req_index;
      issued_three_ago <= issued_two_ago;
    end
  end

  // Slot status
  // We find for every slot whether its bank is busy before the queue heads are hashed, so
  // the head's slot only selects one bit of each vector.
  logic [NUM_BANKS-1:0] banks_busy;
  logic [15:0]          slot_mapped;
  logic [15:0]          slot_busy;
  logic [15:0]          slot_pending;

  assign banks_busy = md_req_valid | issued_three_ago;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      slot_mapped[s]  = slot_map[4*s+3];
      slot_busy[s]    = |(bank_select(slot_map[4*s +: 4]) & banks_busy);
      slot_pending[s] = |(bank_select(slot_map[4*s +: 4]) & issued_two_ago);
    end
  end

  logic clear_held;
  logic lookup_held;
  logic update_held;

  assign clear_held  = |(clear_banks & banks_busy)
                       || (|(clear_banks & issued_two_ago) && clear_index == index_two_ago);
  assign lookup_held = slot_busy[lookup_hash[3:0]]
                       || (slot_pending[lookup_hash[3:0]] && lookup_hash[12:4] == index_two_ago);
  assign update_held = slot_busy[update_hash[3:0]]
                       || (slot_pending[update_hash[3:0]] && update_hash[12:4] == index_two_ago);

  // Selection
  // A queue head whose slot has no bank (during the last return) is dropped without issue.
  logic lookup_mapped;
  logic update_mapped;
  logic clear_ready;
  logic lookup_ready;
  logic update_ready;
  logic issue_clear;
  logic issue_lookup;
  logic issue_update;

  assign lookup_mapped = slot_mapped[lookup_hash[3:0]];
  assign update_mapped = slot_mapped[update_hash[3:0]];

  assign clear_ready  = clear_valid && !clear_held;
  assign lookup_ready = lookup_valid && lookup_mapped && !lookup_held;
  assign update_ready = update_valid && update_mapped && !update_held;

  assign issue_clear  = clear_ready;
  assign issue_lookup = !clear_ready && lookup_ready;
  assign issue_update = !clear_ready && !lookup_ready && update_ready;

  assign clear_taken = issue_clear;
  assign lookup_pop  = issue_lookup || (lookup_valid && !lookup_mapped);
  assign update_pop  = issue_update || (update_valid && !update_mapped);

  // Injection goes to the next update, the only operation sure to write back. It is taken
  // once per arming, as the armed bit clears only after inject_meta_used has been seen.
  logic inject_taken;
  logic inject_now;

  assign inject_now = issue_update && inject_meta_arm && !inject_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_taken     <= 1'b0;
      inject_meta_used <= 1'b0;
    end else begin
      inject_taken     <= inject_now || (inject_taken && inject_meta_arm);
      inject_meta_used <= inject_now;
    end
  end

  // Issue register
  // The fields load only with an operation, and the banks sample them only with a valid.
  logic issue_any;
  logic fields_clk;

  assign issue_any = issue_clear || issue_lookup || issue_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_req_valid  <= '0;
      md_req_inject <= 2'd0;
      issued_lookup <= 1'b0;
    end else begin
      issued_lookup <= issue_lookup;
      md_req_inject <= inject_now ? (inject_double ? 2'd2 : 2'd1) : 2'd0;
      if (issue_clear) begin
        md_req_valid <= clear_banks;
      end else if (issue_lookup) begin
        md_req_valid <= lookup_banks;
      end else if (issue_update) begin
        md_req_valid <= update_banks;
      end else begin
        md_req_valid <= '0;
      end
    end
  end

  llc_clock_gate u_fields_gate (
    .clk       (clk),
    .enable    (issue_any || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    if (!rst_n) begin
      md_req_op    <= OP_LOOKUP;
      md_req_index <= 9'd0;
      md_req_tag   <= 10'd0;
      md_req_succ  <= 20'd0;
      md_req_prio  <= 2'd0;
    end else if (issue_clear) begin
      md_req_op    <= OP_CLEAR;
      md_req_index <= clear_index;
      md_req_tag   <= 10'd0;
      md_req_succ  <= 20'd0;
      md_req_prio  <= 2'd0;
    end else if (issue_lookup) begin
      md_req_op    <= OP_LOOKUP;
      md_req_index <= lookup_hash[12:4];
      md_req_tag   <= stored_tag(lookup_hash[22:13]);
      md_req_succ  <= 20'd0;
      md_req_prio  <= 2'd0;
    end else begin
      md_req_op    <= OP_UPDATE;
      md_req_index <= update_hash[12:4];
      md_req_tag   <= stored_tag(update_hash[22:13]);
      md_req_succ  <= update_successor;
      md_req_prio  <= update_prio;
    end
  end

  // Issued lookup
  logic lookup_clk;

  llc_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (issue_lookup),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    issued_addr  <= lookup_addr;
    issued_depth <= lookup_depth;
  end

endmodule
