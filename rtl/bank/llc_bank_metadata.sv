// The metadata engine runs a read-modify-write pipeline on lines of 16 miss-successor
// entries. A request taken at edge r reads its line at r + 1 and gets it back corrected
// through the bank's read path at r + 2. Tag match and victim choice feed the response
// register at r + 3, and the reordered line is written back at r + 4. The scheduler keeps
// reads and write-backs apart, and a line command in the same cycle cancels either of them.
module llc_bank_metadata (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         md_req_valid,
  input  logic [1:0]   md_req_op,
  input  logic [8:0]   md_req_index,
  input  logic [9:0]   md_req_tag,
  input  logic [19:0]  md_req_succ,
  input  logic [1:0]   md_req_prio,
  input  logic [1:0]   md_req_inject,

  output logic         md_rsp_valid,
  output logic         md_rsp_hit,
  output logic [19:0]  md_rsp_succ,
  output logic         md_rsp_err,

  input  logic         sram_grant,
  output logic         sram_request,
  output logic         sram_write,
  output logic         sram_way,
  output logic [7:0]   sram_address,
  output logic [511:0] write_line,
  output logic [63:0]  write_check,
  output logic [1:0]   write_inject,

  input  logic [511:0] read_line,
  input  logic         read_error
);

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_UPDATE = 2'd1;
  localparam logic [1:0] OP_CLEAR  = 2'd2;

  // Request register
  logic        request_valid;
  logic [1:0]  request_op;
  logic [8:0]  request_index;
  logic [9:0]  request_tag;
  logic [19:0] request_succ;
  logic [1:0]  request_prio;
  logic [1:0]  request_inject;
  logic        request_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= md_req_valid;
    end
  end

  // The request fields load every cycle, keeping the late request bus off a clock gate
  // enable. They count only with request_valid.
  always_ff @(posedge clk) begin
    request_op     <= md_req_op;
    request_index  <= md_req_index;
    request_tag    <= md_req_tag;
    request_succ   <= md_req_succ;
    request_prio   <= md_req_prio;
    request_inject <= md_req_inject;
  end

  assign request_read = request_valid && (request_op == OP_LOOKUP || request_op == OP_UPDATE);

  // SRAM read stage
  logic        read_lookup;
  logic        read_update;
  logic        read_clear;
  logic        read_done;
  logic [8:0]  read_index;
  logic [9:0]  read_tag;
  logic [19:0] read_succ;
  logic [1:0]  read_prio;
  logic [1:0]  read_inject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lookup <= 1'b0;
      read_update <= 1'b0;
      read_clear  <= 1'b0;
      read_done   <= 1'b0;
    end else begin
      read_lookup <= request_valid && request_op == OP_LOOKUP;
      read_update <= request_valid && request_op == OP_UPDATE;
      read_clear  <= request_valid && request_op == OP_CLEAR;
      read_done   <= request_read && sram_grant;
    end
  end

  always_ff @(posedge clk) begin
    read_index  <= request_index;
    read_tag    <= request_tag;
    read_succ   <= request_succ;
    read_prio   <= request_prio;
    read_inject <= request_inject;
  end

  // Line stage
  logic        line_lookup;
  logic        line_update;
  logic        line_clear;
  logic        line_valid;
  logic [8:0]  line_index;
  logic [9:0]  line_tag;
  logic [19:0] line_succ;
  logic [1:0]  line_prio;
  logic [1:0]  line_inject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_lookup <= 1'b0;
      line_update <= 1'b0;
      line_clear  <= 1'b0;
      line_valid  <= 1'b0;
    end else begin
      line_lookup <= read_lookup;
      line_update <= read_update;
      line_clear  <= read_clear;
      line_valid  <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    line_index  <= read_index;
    line_tag    <= read_tag;
    line_succ   <= read_succ;
    line_prio   <= read_prio;
    line_inject <= read_inject;
  end

  // Entry match and victim
  logic [15:0] entry_match;
  logic [15:0] entry_empty;
  logic [15:0] entry_prio_zero;
  logic [15:0] entry_prio_one;
  logic [15:0] entry_prio_two;
  logic [15:1] match_shift;
  logic [15:1] empty_shift;
  logic [15:1] prio_zero_shift;
  logic [15:1] prio_one_shift;
  logic [15:1] prio_two_shift;
  logic [15:1] victim_shift;
  logic [15:1] target_shift;
  logic [15:0] earliest_match;
  logic [31:0] matched_entry;

  for (genvar i = 0; i < 16; i++) begin : g_entry
    assign entry_match[i]     = read_line[32*i+20 +: 10] == line_tag;
    assign entry_empty[i]     = read_line[32*i+20 +: 10] == 10'd0;
    assign entry_prio_zero[i] = read_line[32*i+30 +: 2] == 2'd0;
    assign entry_prio_one[i]  = read_line[32*i+30 +: 2] == 2'd1;
    assign entry_prio_two[i]  = read_line[32*i+30 +: 2] == 2'd2;
  end

  // The write-back moves entries 1 up to the target position down by one. We build that
  // mask straight from each candidate set, which keeps the priority encoders off the
  // path: up to the earliest match, or up to the highest entry of the victim set.
  for (genvar i = 1; i < 16; i++) begin : g_shift
    localparam logic [15:0] BELOW = (16'd1 << i) - 16'd1;

    assign match_shift[i]     = !(|(entry_match & BELOW));
    assign empty_shift[i]     = |(entry_empty & ~BELOW);
    assign prio_zero_shift[i] = |(entry_prio_zero & ~BELOW);
    assign prio_one_shift[i]  = |(entry_prio_one & ~BELOW);
    assign prio_two_shift[i]  = |(entry_prio_two & ~BELOW);
  end

  always_comb begin
    if (|entry_empty) begin
      victim_shift = empty_shift;
    end else if (|entry_prio_zero) begin
      victim_shift = prio_zero_shift;
    end else if (|entry_prio_one) begin
      victim_shift = prio_one_shift;
    end else if (|entry_prio_two) begin
      victim_shift = prio_two_shift;
    end else begin
      victim_shift = 15'h7fff;
    end
  end

  assign target_shift = (line_update && !(|entry_match)) ? victim_shift : match_shift;

  assign earliest_match[0]    = entry_match[0];
  assign earliest_match[15:1] = entry_match[15:1] & match_shift;

  always_comb begin
    matched_entry = '0;
    for (int i = 0; i < 16; i++) begin
      matched_entry = matched_entry | ({32{earliest_match[i]}} & read_line[32*i +: 32]);
    end
  end

  // Outcome
  logic line_usable;
  logic line_hit;
  logic line_error;
  logic respond;
  logic writeback_next;
  logic writeback_zero;

  assign line_usable = line_valid && !read_error;
  assign line_hit    = line_usable && |entry_match;
  assign line_error  = line_valid && read_error;
  assign respond     = rst_n && (line_lookup || line_update);

  assign writeback_next = (line_lookup && line_hit && !earliest_match[0])
                       || (line_update && line_usable)
                       || line_error
                       || line_clear;

  assign writeback_zero = line_error || line_clear;

  // Response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_rsp_valid <= 1'b0;
    end else begin
      md_rsp_valid <= respond;
    end
  end

  always_ff @(posedge clk) begin
    md_rsp_hit  <= respond && line_hit;
    md_rsp_succ <= (respond && line_hit) ? matched_entry[19:0] : 20'd0;
    md_rsp_err  <= respond && line_error;
  end

  // Write-back register, all zero for a clear or an uncorrectable line
  logic         writeback_valid;
  logic [15:1]  writeback_shift;
  logic [31:0]  writeback_entry;
  logic [8:0]   writeback_index;
  logic [1:0]   writeback_inject;
  logic         writeback_clk;
  logic [511:0] writeback_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= writeback_next;
    end
  end

  always_ff @(posedge clk) begin
    writeback_shift  <= target_shift;
    writeback_index  <= line_index;
    writeback_inject <= writeback_zero ? 2'd0 : line_inject;
  end

  llc_clock_gate u_writeback_gate (
    .clk       (clk),
    .enable    (line_valid || line_clear),
    .scan_en   (scan_en),
    .gated_clk (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    if (writeback_zero) begin
      writeback_entry <= 32'd0;
      writeback_line  <= 512'd0;
    end else begin
      writeback_entry <= line_update ? {line_prio, line_tag, line_succ} : matched_entry;
      writeback_line  <= read_line;
    end
  end

  // Reordered line
  assign write_line[31:0] = writeback_entry;

  for (genvar i = 1; i < 16; i++) begin : g_reorder
    assign write_line[32*i +: 32] = writeback_shift[i] ? writeback_line[32*(i-1) +: 32]
                                                       : writeback_line[32*i +: 32];
  end

  for (genvar j = 0; j < 8; j++) begin : g_encode
    llc_ecc_encode u_encode (
      .data  (write_line[64*j +: 64]),
      .check (write_check[8*j +: 8])
    );
  end

  assign write_inject = writeback_inject;

  // SRAM access
  assign sram_request = request_read || writeback_valid;
  assign sram_write   = writeback_valid;
  assign sram_way     = writeback_valid ? writeback_index[8] : request_index[8];
  assign sram_address = writeback_valid ? writeback_index[7:0] : request_index[7:0];

endmodule
