// Last-level cache data slice with temporal correlation prefetcher
// The banks sit in two rows of NUM_BANKS / 2 columns. A line command enters at the west
// input register and runs east through the command chain of its row until its hop count
// reaches zero, and the read data runs east through the return chain of the same row to the
// east output register, so every read takes 4 + NUM_BANKS / 2 cycles. Metadata work goes from
// the prefetcher to the borrowed banks over a separate bus, and the register ring reaches the
// control registers through a clock domain crossing.
module llc_slice #(
  parameter int NUM_BANKS = 8
) (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Chains 8 and 9, and with six banks chains 6 and 7, have no flops before scan insertion.
  input  logic [9:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [9:0]   scan_out,

  // West commands
  output logic         w_cmd_ready,
  input  logic         w_cmd_valid,
  input  logic [1:0]   w_cmd_op,
  input  logic [7:0]   w_cmd_set,
  input  logic [3:0]   w_cmd_way,
  input  logic [7:0]   w_cmd_tag,
  input  logic [511:0] w_wr_data,
  input  logic [39:0]  w_train_addr,
  input  logic [15:0]  w_train_pc,

  // West prefetch candidates and borrowing
  output logic         w_pf_valid,
  input  logic         w_pf_ready,
  output logic [39:0]  w_pf_addr,
  output logic         w_bank_req,
  output logic         w_bank_borrow,
  output logic [2:0]   w_bank_id,
  input  logic         w_bank_ack,

  // East read return
  output logic         e_rd_valid,
  output logic [511:0] e_rd_data,
  output logic [7:0]   e_rd_tag,
  output logic         e_rd_err,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  localparam int COLUMNS = NUM_BANKS / 2;

  // Bank count check
  // Only 6 or 8 banks give two rows of equal length and so one read latency. Any other count
  // instantiates a module that does not exist, which stops elaboration.
  if (NUM_BANKS != 6 && NUM_BANKS != 8) begin : g_num_banks_check
    llc_num_banks_must_be_6_or_8 u_num_banks_check ();
  end

  // Resets
  logic                 core_rst_n;
  logic [COLUMNS-1:0]   column_rst_n;
  logic [NUM_BANKS-1:0] bank_rst_n;
  logic                 east_rst_n;
  logic                 ring_sync_rst_n;

  llc_reset_ctrl #(
    .COLUMNS (COLUMNS)
  ) u_reset_ctrl (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .core_rst_n      (core_rst_n),
    .bank_rst_n      (column_rst_n),
    .east_rst_n      (east_rst_n),
    .ring_sync_rst_n (ring_sync_rst_n),
    .cmd_ready       (w_cmd_ready)
  );

  // West input register
  logic         north_cmd_valid;
  logic         south_cmd_valid;
  logic         cmd_write;
  logic [1:0]   cmd_hop;
  logic [7:0]   cmd_set;
  logic         cmd_way;
  logic [7:0]   cmd_tag;
  logic [1:0]   cmd_inject;
  logic [511:0] cmd_data;
  logic         train_valid;
  logic [1:0]   train_op;
  logic [39:0]  train_addr;
  logic [15:0]  train_pc;
  logic         missing_read;
  logic         write_drop;
  logic         inject_data_arm;
  logic         inject_double;
  logic         inject_data_used;

  llc_west_regs #(
    .COLUMNS (COLUMNS)
  ) u_west_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cmd_ready        (w_cmd_ready),
    .w_cmd_valid      (w_cmd_valid),
    .w_cmd_op         (w_cmd_op),
    .w_cmd_set        (w_cmd_set),
    .w_cmd_way        (w_cmd_way),
    .w_cmd_tag        (w_cmd_tag),
    .w_wr_data        (w_wr_data),
    .w_train_addr     (w_train_addr),
    .w_train_pc       (w_train_pc),
    .inject_data_arm  (inject_data_arm),
    .inject_double    (inject_double),
    .inject_data_used (inject_data_used),
    .north_cmd_valid  (north_cmd_valid),
    .south_cmd_valid  (south_cmd_valid),
    .cmd_write        (cmd_write),
    .cmd_hop          (cmd_hop),
    .cmd_set          (cmd_set),
    .cmd_way          (cmd_way),
    .cmd_tag          (cmd_tag),
    .cmd_inject       (cmd_inject),
    .cmd_data         (cmd_data),
    .train_valid      (train_valid),
    .train_op         (train_op),
    .train_addr       (train_addr),
    .train_pc         (train_pc),
    .missing_read     (missing_read),
    .write_drop       (write_drop)
  );

  // Bank chains
  // Element k + 2 of a chain feeds bank k and element k is driven by it, so bank b + 2 is
  // the west neighbour of bank b in the same row. Elements NUM_BANKS and NUM_BANKS + 1 are
  // the west inputs of the north and south rows, and elements 0 and 1 leave east.
  // The command chain ends in the east column, whose command outputs stay open.
  // verilator lint_off UNUSEDSIGNAL
  logic [NUM_BANKS+1:0]        chain_cmd_valid;
  logic [NUM_BANKS+1:0]        chain_cmd_write;
  logic [NUM_BANKS+1:0][1:0]   chain_cmd_hop;
  logic [NUM_BANKS+1:0][7:0]   chain_cmd_set;
  logic [NUM_BANKS+1:0]        chain_cmd_way;
  logic [NUM_BANKS+1:0][7:0]   chain_cmd_tag;
  logic [NUM_BANKS+1:0][1:0]   chain_cmd_inject;
  logic [NUM_BANKS+1:0][511:0] chain_cmd_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [NUM_BANKS+1:0]        chain_ret_valid;
  logic [NUM_BANKS+1:0][7:0]   chain_ret_tag;
  logic [NUM_BANKS+1:0]        chain_ret_err;
  logic [NUM_BANKS+1:0]        chain_ret_fix;
  logic [NUM_BANKS+1:0][511:0] chain_ret_data;

  // Command into column 0
  assign chain_cmd_valid[NUM_BANKS+1:NUM_BANKS] = {south_cmd_valid, north_cmd_valid};
  assign chain_cmd_write[NUM_BANKS+1:NUM_BANKS] = {2{cmd_write}};
  assign chain_cmd_hop[NUM_BANKS+1:NUM_BANKS] = {2{cmd_hop}};
  assign chain_cmd_set[NUM_BANKS+1:NUM_BANKS] = {2{cmd_set}};
  assign chain_cmd_way[NUM_BANKS+1:NUM_BANKS] = {2{cmd_way}};
  assign chain_cmd_tag[NUM_BANKS+1:NUM_BANKS] = {2{cmd_tag}};
  assign chain_cmd_inject[NUM_BANKS+1:NUM_BANKS] = {2{cmd_inject}};
  assign chain_cmd_data[NUM_BANKS+1:NUM_BANKS] = {2{cmd_data}};

  // Column 0 starts the return chains empty
  assign chain_ret_valid[NUM_BANKS+1:NUM_BANKS] = '0;
  assign chain_ret_tag[NUM_BANKS+1:NUM_BANKS] = '0;
  assign chain_ret_err[NUM_BANKS+1:NUM_BANKS] = '0;
  assign chain_ret_fix[NUM_BANKS+1:NUM_BANKS] = '0;
  assign chain_ret_data[NUM_BANKS+1:NUM_BANKS] = '0;

  // Metadata buses
  // verilator lint_off UNUSEDSIGNAL
  logic [NUM_BANKS-1:0]    md_req_valid;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]              md_req_op;
  logic [8:0]              md_req_index;
  logic [9:0]              md_req_tag;
  logic [19:0]             md_req_succ;
  logic [1:0]              md_req_prio;
  logic [1:0]              md_req_inject;
  logic [NUM_BANKS-1:0]    md_rsp_valid;
  logic [NUM_BANKS-1:0]    md_rsp_hit;
  logic [NUM_BANKS*20-1:0] md_rsp_succ;
  logic [NUM_BANKS-1:0]    md_rsp_err;

  logic [NUM_BANKS-1:0]    bank_scan_out;

  // Only the upper half of the banks can be borrowed, so the metadata buses reach only
  // those, and the others see an idle request bus and have their responses left open.
  logic [NUM_BANKS-1:0]       bank_md_req_valid;
  logic [NUM_BANKS-1:0][1:0]  bank_md_req_op;
  logic [NUM_BANKS-1:0][8:0]  bank_md_req_index;
  logic [NUM_BANKS-1:0][9:0]  bank_md_req_tag;
  logic [NUM_BANKS-1:0][19:0] bank_md_req_succ;
  logic [NUM_BANKS-1:0][1:0]  bank_md_req_prio;
  logic [NUM_BANKS-1:0][1:0]  bank_md_req_inject;
  // verilator lint_off UNUSEDSIGNAL
  logic [NUM_BANKS-1:0]       bank_md_rsp_valid;
  logic [NUM_BANKS-1:0]       bank_md_rsp_hit;
  logic [NUM_BANKS*20-1:0]    bank_md_rsp_succ;
  logic [NUM_BANKS-1:0]       bank_md_rsp_err;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_md_bus
    if (b >= NUM_BANKS / 2) begin : g_borrowable
      assign bank_md_req_valid[b]  = md_req_valid[b];
      assign bank_md_req_op[b]     = md_req_op;
      assign bank_md_req_index[b]  = md_req_index;
      assign bank_md_req_tag[b]    = md_req_tag;
      assign bank_md_req_succ[b]   = md_req_succ;
      assign bank_md_req_prio[b]   = md_req_prio;
      assign bank_md_req_inject[b] = md_req_inject;
      assign md_rsp_valid[b]       = bank_md_rsp_valid[b];
      assign md_rsp_hit[b]         = bank_md_rsp_hit[b];
      assign md_rsp_succ[20*b +: 20] = bank_md_rsp_succ[20*b +: 20];
      assign md_rsp_err[b]         = bank_md_rsp_err[b];
    end else begin : g_data_only
      assign bank_md_req_valid[b]  = 1'b0;
      assign bank_md_req_op[b]     = '0;
      assign bank_md_req_index[b]  = '0;
      assign bank_md_req_tag[b]    = '0;
      assign bank_md_req_succ[b]   = '0;
      assign bank_md_req_prio[b]   = '0;
      assign bank_md_req_inject[b] = '0;
      assign md_rsp_valid[b]       = 1'b0;
      assign md_rsp_hit[b]         = 1'b0;
      assign md_rsp_succ[20*b +: 20] = '0;
      assign md_rsp_err[b]         = 1'b0;
    end
  end

  // Banks
  // Instance u_bank[b] is bank b, in column COLUMNS - 1 - (b >> 1) of the north row for
  // even b and of the south row for odd b.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_reset
    assign bank_rst_n[b] = column_rst_n[COLUMNS-1-(b>>1)];
  end

  llc_bank u_bank [NUM_BANKS-1:0] (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .cmd_in_valid   (chain_cmd_valid[NUM_BANKS+1:2]),
    .cmd_in_write   (chain_cmd_write[NUM_BANKS+1:2]),
    .cmd_in_hop     (chain_cmd_hop[NUM_BANKS+1:2]),
    .cmd_in_set     (chain_cmd_set[NUM_BANKS+1:2]),
    .cmd_in_way     (chain_cmd_way[NUM_BANKS+1:2]),
    .cmd_in_tag     (chain_cmd_tag[NUM_BANKS+1:2]),
    .cmd_in_inject  (chain_cmd_inject[NUM_BANKS+1:2]),
    .cmd_in_data    (chain_cmd_data[NUM_BANKS+1:2]),
    .cmd_out_valid  (chain_cmd_valid[NUM_BANKS-1:0]),
    .cmd_out_write  (chain_cmd_write[NUM_BANKS-1:0]),
    .cmd_out_hop    (chain_cmd_hop[NUM_BANKS-1:0]),
    .cmd_out_set    (chain_cmd_set[NUM_BANKS-1:0]),
    .cmd_out_way    (chain_cmd_way[NUM_BANKS-1:0]),
    .cmd_out_tag    (chain_cmd_tag[NUM_BANKS-1:0]),
    .cmd_out_inject (chain_cmd_inject[NUM_BANKS-1:0]),
    .cmd_out_data   (chain_cmd_data[NUM_BANKS-1:0]),
    .ret_in_valid   (chain_ret_valid[NUM_BANKS+1:2]),
    .ret_in_tag     (chain_ret_tag[NUM_BANKS+1:2]),
    .ret_in_err     (chain_ret_err[NUM_BANKS+1:2]),
    .ret_in_fix     (chain_ret_fix[NUM_BANKS+1:2]),
    .ret_in_data    (chain_ret_data[NUM_BANKS+1:2]),
    .ret_out_valid  (chain_ret_valid[NUM_BANKS-1:0]),
    .ret_out_tag    (chain_ret_tag[NUM_BANKS-1:0]),
    .ret_out_err    (chain_ret_err[NUM_BANKS-1:0]),
    .ret_out_fix    (chain_ret_fix[NUM_BANKS-1:0]),
    .ret_out_data   (chain_ret_data[NUM_BANKS-1:0]),
    .md_req_valid   (bank_md_req_valid),
    .md_req_op      (bank_md_req_op),
    .md_req_index   (bank_md_req_index),
    .md_req_tag     (bank_md_req_tag),
    .md_req_succ    (bank_md_req_succ),
    .md_req_prio    (bank_md_req_prio),
    .md_req_inject  (bank_md_req_inject),
    .md_rsp_valid   (bank_md_rsp_valid),
    .md_rsp_hit     (bank_md_rsp_hit),
    .md_rsp_succ    (bank_md_rsp_succ),
    .md_rsp_err     (bank_md_rsp_err),
    .scan_en        (scan_en),
    .scan_in        (scan_in[NUM_BANKS-1:0]),
    .scan_out       (bank_scan_out)
  );

  assign scan_out = {{(10 - NUM_BANKS){1'b0}}, bank_scan_out};

  // Missing way return
  logic       missing_valid;
  logic [7:0] missing_tag;

  llc_missing_way_return #(
    .DEPTH (COLUMNS + 3)
  ) u_missing_way_return (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .read_valid   (missing_read),
    .read_tag     (cmd_tag),
    .return_valid (missing_valid),
    .return_tag   (missing_tag)
  );

  // East output register
  logic ev_data_fix;
  logic ev_data_err;

  llc_east_merge u_east_merge (
    .clk           (clk),
    .rst_n         (east_rst_n),
    .scan_en       (scan_en),
    .north_valid   (chain_ret_valid[0]),
    .north_tag     (chain_ret_tag[0]),
    .north_err     (chain_ret_err[0]),
    .north_fix     (chain_ret_fix[0]),
    .north_data    (chain_ret_data[0]),
    .south_valid   (chain_ret_valid[1]),
    .south_tag     (chain_ret_tag[1]),
    .south_err     (chain_ret_err[1]),
    .south_fix     (chain_ret_fix[1]),
    .south_data    (chain_ret_data[1]),
    .missing_valid (missing_valid),
    .missing_tag   (missing_tag),
    .e_rd_valid    (e_rd_valid),
    .e_rd_data     (e_rd_data),
    .e_rd_tag      (e_rd_tag),
    .e_rd_err      (e_rd_err),
    .data_fix      (ev_data_fix),
    .data_err      (ev_data_err)
  );

  // Prefetcher
  logic        hint_enable;
  logic        auto_borrow;
  logic [2:0]  target_banks;
  logic [23:0] epoch_length;
  logic [7:0]  margin;
  logic        inject_meta_arm;
  logic        inject_meta_used;
  logic        hint_ring_valid;
  logic        hint_ring_write;
  logic [6:0]  hint_ring_index;
  logic [63:0] hint_ring_wdata;
  logic [63:0] hint_ring_rdata;
  logic [2:0]  borrowed_banks;
  logic        borrow_busy;
  logic [63:0] slot_map;
  logic [31:0] reuse;
  logic        ev_hint_conflict;
  logic        ev_queue_drop;
  logic        ev_meta_err;
  logic        ev_pf_drop;
  logic        ev_meta_hit;

  llc_prefetch #(
    .NUM_BANKS (NUM_BANKS)
  ) u_prefetch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cmd_valid        (train_valid),
    .cmd_op           (train_op),
    .train_addr       (train_addr),
    .train_pc         (train_pc),
    .w_pf_valid       (w_pf_valid),
    .w_pf_addr        (w_pf_addr),
    .w_pf_ready       (w_pf_ready),
    .w_bank_req       (w_bank_req),
    .w_bank_borrow    (w_bank_borrow),
    .w_bank_id        (w_bank_id),
    .w_bank_ack       (w_bank_ack),
    .md_req_valid     (md_req_valid),
    .md_req_op        (md_req_op),
    .md_req_index     (md_req_index),
    .md_req_tag       (md_req_tag),
    .md_req_succ      (md_req_succ),
    .md_req_prio      (md_req_prio),
    .md_req_inject    (md_req_inject),
    .md_rsp_valid     (md_rsp_valid),
    .md_rsp_hit       (md_rsp_hit),
    .md_rsp_succ      (md_rsp_succ),
    .md_rsp_err       (md_rsp_err),
    .hint_enable      (hint_enable),
    .auto_borrow      (auto_borrow),
    .target_banks     (target_banks),
    .epoch_length     (epoch_length),
    .margin           (margin),
    .inject_meta_arm  (inject_meta_arm),
    .inject_double    (inject_double),
    .inject_meta_used (inject_meta_used),
    .hint_ring_valid  (hint_ring_valid),
    .hint_ring_write  (hint_ring_write),
    .hint_ring_index  (hint_ring_index),
    .hint_ring_wdata  (hint_ring_wdata),
    .hint_ring_rdata  (hint_ring_rdata),
    .borrowed_banks   (borrowed_banks),
    .borrow_busy      (borrow_busy),
    .slot_map         (slot_map),
    .reuse            (reuse),
    .ev_hint_conflict (ev_hint_conflict),
    .ev_queue_drop    (ev_queue_drop),
    .ev_meta_err      (ev_meta_err),
    .ev_pf_drop       (ev_pf_drop),
    .ev_meta_hit      (ev_meta_hit)
  );

  // Register ring stop
  logic        ring_req;
  logic        ring_req_write;
  logic [7:0]  ring_req_address;
  logic [63:0] ring_req_wdata;
  logic        ring_ack;
  logic        ring_rsp_done;
  logic        ring_rsp_bad_address;
  logic [63:0] ring_rsp_rdata;

  llc_ring_stop u_ring_stop (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_sync_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .core_rst_n_async (core_rst_n),
    .req              (ring_req),
    .req_write        (ring_req_write),
    .req_address      (ring_req_address),
    .req_wdata        (ring_req_wdata),
    .ack              (ring_ack),
    .rsp_done         (ring_rsp_done),
    .rsp_bad_address  (ring_rsp_bad_address),
    .rsp_rdata        (ring_rsp_rdata)
  );

  // Control and status registers
  llc_csr u_csr (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .req              (ring_req),
    .req_write        (ring_req_write),
    .req_address      (ring_req_address),
    .req_wdata        (ring_req_wdata),
    .ack              (ring_ack),
    .rsp_done         (ring_rsp_done),
    .rsp_bad_address  (ring_rsp_bad_address),
    .rsp_rdata        (ring_rsp_rdata),
    .hint_enable      (hint_enable),
    .auto_borrow      (auto_borrow),
    .target_banks     (target_banks),
    .epoch_length     (epoch_length),
    .margin           (margin),
    .inject_data_arm  (inject_data_arm),
    .inject_meta_arm  (inject_meta_arm),
    .inject_double    (inject_double),
    .hint_ring_valid  (hint_ring_valid),
    .hint_ring_write  (hint_ring_write),
    .hint_ring_index  (hint_ring_index),
    .hint_ring_wdata  (hint_ring_wdata),
    .hint_ring_rdata  (hint_ring_rdata),
    .borrowed_banks   (borrowed_banks),
    .borrow_busy      (borrow_busy),
    .slot_map         (slot_map),
    .reuse            (reuse),
    .cmd_ready        (w_cmd_ready),
    .ev_data_fix      (ev_data_fix),
    .ev_data_err      (ev_data_err),
    .ev_write_drop    (write_drop),
    .ev_hint_conflict (ev_hint_conflict),
    .ev_queue_drop    (ev_queue_drop),
    .ev_meta_err      (ev_meta_err),
    .ev_pf_drop       (ev_pf_drop),
    .ev_meta_hit      (ev_meta_hit),
    .inject_data_used (inject_data_used),
    .inject_meta_used (inject_meta_used)
  );

endmodule
