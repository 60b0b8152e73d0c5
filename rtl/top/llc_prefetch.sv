// Temporal correlation prefetcher
// Metadata lookups and training misses read their PC's hint at edge 1. Lookups then wait in
// the lookahead queue and pairs from the training unit in the update queue, and the
// scheduler sends both to the borrowed banks. Hits come back as candidates on w_pf_* and as
// deeper lookups, while two samplers decide how many banks to borrow.
module llc_prefetch #(
  parameter int NUM_BANKS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Registered west command
  input  logic                    cmd_valid,
  input  logic [1:0]              cmd_op,
  input  logic [39:0]             train_addr,
  input  logic [15:0]             train_pc,

  // Candidates and borrowing
  output logic                    w_pf_valid,
  output logic [39:0]             w_pf_addr,
  input  logic                    w_pf_ready,
  output logic                    w_bank_req,
  output logic                    w_bank_borrow,
  output logic [2:0]              w_bank_id,
  input  logic                    w_bank_ack,

  // Metadata buses
  output logic [NUM_BANKS-1:0]    md_req_valid,
  output logic [1:0]              md_req_op,
  output logic [8:0]              md_req_index,
  output logic [9:0]              md_req_tag,
  output logic [19:0]             md_req_succ,
  output logic [1:0]              md_req_prio,
  output logic [1:0]              md_req_inject,
  input  logic [NUM_BANKS-1:0]    md_rsp_valid,
  input  logic [NUM_BANKS-1:0]    md_rsp_hit,
  input  logic [NUM_BANKS*20-1:0] md_rsp_succ,
  input  logic [NUM_BANKS-1:0]    md_rsp_err,

  // Control
  input  logic                    hint_enable,
  input  logic                    auto_borrow,
  input  logic [2:0]              target_banks,
  input  logic [23:0]             epoch_length,
  input  logic [7:0]              margin,
  input  logic                    inject_meta_arm,
  input  logic                    inject_double,
  output logic                    inject_meta_used,

  // Hint table ring access
  input  logic                    hint_ring_valid,
  input  logic                    hint_ring_write,
  input  logic [6:0]              hint_ring_index,
  input  logic [63:0]             hint_ring_wdata,
  output logic [63:0]             hint_ring_rdata,

  // Status and events
  output logic [2:0]              borrowed_banks,
  output logic                    borrow_busy,
  output logic [63:0]             slot_map,
  output logic [31:0]             reuse,
  output logic                    ev_hint_conflict,
  output logic                    ev_queue_drop,
  output logic                    ev_meta_err,
  output logic                    ev_pf_drop,
  output logic                    ev_meta_hit
);

  // Hint read, edge 1
  logic        op_pending;
  logic        op_lookup;
  logic        op_train;
  logic [39:0] op_addr;
  logic [15:0] op_pc;
  logic [1:0]  op_prio;

  llc_hint_table u_hint_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .train_addr      (train_addr),
    .train_pc        (train_pc),
    .hint_enable     (hint_enable),
    .hint_ring_valid (hint_ring_valid),
    .hint_ring_write (hint_ring_write),
    .hint_ring_index (hint_ring_index),
    .hint_ring_wdata (hint_ring_wdata),
    .hint_ring_rdata (hint_ring_rdata),
    .conflict        (ev_hint_conflict),
    .op_pending      (op_pending),
    .lookup_valid    (op_lookup),
    .train_valid     (op_train),
    .op_addr         (op_addr),
    .op_pc           (op_pc),
    .op_prio         (op_prio)
  );

  // Reset sweep
  // The training window and the samplers are SRAMs without reset. After a core reset we
  // write every window entry and every sampler entry empty, one a cycle for 256 cycles.
  logic       sweep_active;
  logic [7:0] sweep_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_index  <= 8'd0;
    end else if (sweep_active) begin
      sweep_active <= sweep_index != 8'd255;
      sweep_index  <= sweep_index + 8'd1;
    end
  end

  // Training
  logic        train_refused;
  logic        pair_valid;
  logic [38:0] pair_trigger;
  logic [19:0] pair_successor;
  logic [1:0]  pair_prio;

  llc_training_unit u_training (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .miss_valid     (op_train),
    .miss_addr      (op_addr),
    .miss_pc        (op_pc),
    .miss_prio      (op_prio),
    .miss_refused   (train_refused),
    .sweep_active   (sweep_active),
    .sweep_index    (sweep_index),
    .pair_valid     (pair_valid),
    .pair_trigger   (pair_trigger),
    .pair_successor (pair_successor),
    .pair_prio      (pair_prio)
  );

  // Slot table and borrowing
  logic       table_mapped;
  logic       borrow_start;
  logic       return_start;
  logic [2:0] move_bank;
  logic       move_done;
  logic       borrow_step;
  logic       return_step;
  logic       clear_valid;
  logic [2:0] clear_bank;
  logic [8:0] clear_index;
  logic       clear_taken;

  llc_slot_table #(
    .NUM_BANKS (NUM_BANKS)
  ) u_slot_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .borrow_start   (borrow_start),
    .return_start   (return_start),
    .move_bank      (move_bank),
    .borrowed_banks (borrowed_banks),
    .move_done      (move_done),
    .table_mapped   (table_mapped),
    .slot_map       (slot_map)
  );

  llc_borrow_ctrl #(
    .NUM_BANKS (NUM_BANKS)
  ) u_borrow_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .auto_borrow    (auto_borrow),
    .target_banks   (target_banks),
    .borrow_step    (borrow_step),
    .return_step    (return_step),
    .w_bank_req     (w_bank_req),
    .w_bank_borrow  (w_bank_borrow),
    .w_bank_id      (w_bank_id),
    .w_bank_ack     (w_bank_ack),
    .clear_valid    (clear_valid),
    .clear_bank     (clear_bank),
    .clear_index    (clear_index),
    .clear_taken    (clear_taken),
    .borrow_start   (borrow_start),
    .return_start   (return_start),
    .move_bank      (move_bank),
    .move_done      (move_done),
    .borrowed_banks (borrowed_banks),
    .borrow_busy    (borrow_busy)
  );

  // Response stage, edge 8
  logic        issued_lookup;
  logic [39:0] issued_addr;
  logic [1:0]  issued_depth;
  logic        lookup_hit;
  logic        lookup_miss;
  logic [5:0]  miss_index;
  logic [26:0] miss_addr;
  logic [39:0] candidate_addr;
  logic        chain_valid;
  logic [1:0]  chain_depth;
  logic        metadata_err;

  llc_md_response #(
    .NUM_BANKS (NUM_BANKS)
  ) u_response (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .issued_lookup  (issued_lookup),
    .issued_addr    (issued_addr),
    .issued_depth   (issued_depth),
    .md_rsp_valid   (md_rsp_valid),
    .md_rsp_hit     (md_rsp_hit),
    .md_rsp_succ    (md_rsp_succ),
    .md_rsp_err     (md_rsp_err),
    .lookup_hit     (lookup_hit),
    .lookup_miss    (lookup_miss),
    .miss_index     (miss_index),
    .miss_addr      (miss_addr),
    .candidate_addr (candidate_addr),
    .chain_valid    (chain_valid),
    .chain_depth    (chain_depth),
    .metadata_err   (metadata_err)
  );

  // Lookahead queue, edge 2
  // A deeper lookup from a hit is older work than a new lookup in the same cycle, so it goes
  // in first and takes the last free entry. Without a borrowed bank new lookups are not
  // queued.
  logic        lookahead_refused;
  logic        lookahead_valid;
  logic [41:0] lookahead_head;
  logic        lookahead_pop;

  llc_fifo #(
    .WIDTH      (42),
    .DEPTH      (8),
    .CLEAR_DATA (1'b0)
  ) u_lookahead_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .first_valid  (chain_valid),
    .first_data   ({chain_depth, candidate_addr}),
    .second_valid (op_lookup && table_mapped),
    .second_data  ({2'd0, op_addr}),
    .refused      (lookahead_refused),
    .pop          (lookahead_pop),
    .head_valid   (lookahead_valid),
    .head_data    (lookahead_head)
  );

  // Update queue
  // Pairs are hashed before they queue. Pairs formed while no bank is borrowed are dropped
  // without a count.
  logic [22:0] pair_hash;
  logic        update_refused;
  logic        update_valid;
  logic [44:0] update_head;
  logic        update_pop;

  assign pair_hash = pair_trigger[22:0] ^ {8'h00, pair_trigger[38:24]};

  llc_fifo #(
    .WIDTH      (45),
    .DEPTH      (8),
    .CLEAR_DATA (1'b0)
  ) u_update_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .first_valid  (pair_valid && table_mapped),
    .first_data   ({pair_prio, pair_successor, pair_hash}),
    .second_valid (1'b0),
    .second_data  ('0),
    .refused      (update_refused),
    .pop          (update_pop),
    .head_valid   (update_valid),
    .head_data    (update_head)
  );

  // Scheduler and issue register, edge 3
  llc_md_scheduler #(
    .NUM_BANKS (NUM_BANKS)
  ) u_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lookup_valid     (lookahead_valid),
    .lookup_addr      (lookahead_head[39:0]),
    .lookup_depth     (lookahead_head[41:40]),
    .lookup_pop       (lookahead_pop),
    .update_valid     (update_valid),
    .update_hash      (update_head[22:0]),
    .update_successor (update_head[42:23]),
    .update_prio      (update_head[44:43]),
    .update_pop       (update_pop),
    .clear_valid      (clear_valid),
    .clear_bank       (clear_bank),
    .clear_index      (clear_index),
    .clear_taken      (clear_taken),
    .slot_map         (slot_map),
    .inject_meta_arm  (inject_meta_arm),
    .inject_double    (inject_double),
    .inject_meta_used (inject_meta_used),
    .md_req_valid     (md_req_valid),
    .md_req_op        (md_req_op),
    .md_req_index     (md_req_index),
    .md_req_tag       (md_req_tag),
    .md_req_succ      (md_req_succ),
    .md_req_prio      (md_req_prio),
    .md_req_inject    (md_req_inject),
    .issued_lookup    (issued_lookup),
    .issued_addr      (issued_addr),
    .issued_depth     (issued_depth)
  );

  // Candidate FIFO, edge 9
  // Its head register drives w_pf_addr, and empty entries are kept at zero.
  logic candidate_refused;

  llc_fifo #(
    .WIDTH      (40),
    .DEPTH      (8),
    .CLEAR_DATA (1'b1)
  ) u_candidate_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .first_valid  (lookup_hit),
    .first_data   (candidate_addr),
    .second_valid (1'b0),
    .second_data  ('0),
    .refused      (candidate_refused),
    .pop          (w_pf_valid && w_pf_ready),
    .head_valid   (w_pf_valid),
    .head_data    (w_pf_addr)
  );

  // Samplers
  // The data sampler sees every op 3 of a sampled set, whatever its hint. The metadata
  // sampler takes, in this order, a training pair, a lookup that missed, or a lookup that
  // found no borrowed bank, which counts as a miss.
  logic        data_sample;
  logic        data_reuse;
  logic        metadata_sample;
  logic        metadata_sample_possible;
  logic [5:0]  metadata_index;
  logic [26:0] metadata_addr;
  logic        metadata_is_pair;
  logic        metadata_reuse;

  assign data_sample = cmd_valid && cmd_op == 2'd3 && train_addr[1:0] == 2'd0;

  llc_sampler u_data_sampler (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sweep_active   (sweep_active),
    .sweep_index    (sweep_index[5:0]),
    .access_valid   (data_sample),
    .access_possible (data_sample),
    .access_index   (train_addr[7:2]),
    .access_addr    (train_addr[34:8]),
    .access_compare (1'b1),
    .access_store   (1'b1),
    .access_clear   (1'b0),
    .reuse          (data_reuse)
  );

  always_comb begin
    metadata_is_pair = pair_valid;
    metadata_sample  = 1'b1;
    if (pair_valid) begin
      metadata_index = pair_trigger[9:4] ^ pair_trigger[33:28];
      metadata_addr  = pair_trigger[26:0];
    end else if (lookup_miss) begin
      metadata_index = miss_index;
      metadata_addr  = miss_addr;
    end else begin
      metadata_index  = op_addr[9:4] ^ op_addr[33:28];
      metadata_addr   = op_addr[26:0];
      metadata_sample = op_lookup && !table_mapped;
    end
  end

  // The hint that qualifies op_lookup is SRAM read data, so the sampler's clock gate
  // takes the op register alone.
  assign metadata_sample_possible = pair_valid || lookup_miss || (op_pending && !table_mapped);

  llc_sampler u_metadata_sampler (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sweep_active   (sweep_active),
    .sweep_index    (sweep_index[5:0]),
    .access_valid   (metadata_sample),
    .access_possible (metadata_sample_possible),
    .access_index   (metadata_index),
    .access_addr    (metadata_addr),
    .access_compare (metadata_is_pair),
    .access_store   (!metadata_is_pair),
    .access_clear   (metadata_is_pair),
    .reuse          (metadata_reuse)
  );

  llc_reuse_monitor u_reuse_monitor (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .epoch_length   (epoch_length),
    .margin         (margin),
    .data_reuse     (data_reuse),
    .metadata_reuse (metadata_reuse),
    .reuse          (reuse),
    .borrow_step    (borrow_step),
    .return_step    (return_step)
  );

  // Event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_queue_drop <= 1'b0;
      ev_meta_err   <= 1'b0;
      ev_pf_drop    <= 1'b0;
      ev_meta_hit   <= 1'b0;
    end else begin
      ev_queue_drop <= train_refused || lookahead_refused || update_refused;
      ev_meta_err   <= metadata_err;
      ev_pf_drop    <= candidate_refused;
      ev_meta_hit   <= lookup_hit;
    end
  end

endmodule
