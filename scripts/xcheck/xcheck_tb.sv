// Four-state check of llc_slice: no unknown control output after reset
`timescale 1ns/100fs

module xcheck_tb;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.4545 clk = ~clk;

  initial begin
    #1.3;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // Ports, every input known from time 0
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;
  logic         w_cmd_ready;
  logic         w_cmd_valid = 1'b0;
  logic [1:0]   w_cmd_op = '0;
  logic [7:0]   w_cmd_set = '0;
  logic [3:0]   w_cmd_way = '0;
  logic [7:0]   w_cmd_tag = '0;
  logic [511:0] w_wr_data = '0;
  logic [39:0]  w_train_addr = '0;
  logic [15:0]  w_train_pc = '0;
  logic         w_pf_valid;
  logic         w_pf_ready = 1'b0;
  logic [39:0]  w_pf_addr;
  logic         w_bank_req;
  logic         w_bank_borrow;
  logic [2:0]   w_bank_id;
  logic         w_bank_ack = 1'b0;
  logic         e_rd_valid;
  logic [511:0] e_rd_data;
  logic [7:0]   e_rd_tag;
  logic         e_rd_err;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  llc_slice dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .w_cmd_ready    (w_cmd_ready),
    .w_cmd_valid    (w_cmd_valid),
    .w_cmd_op       (w_cmd_op),
    .w_cmd_set      (w_cmd_set),
    .w_cmd_way      (w_cmd_way),
    .w_cmd_tag      (w_cmd_tag),
    .w_wr_data      (w_wr_data),
    .w_train_addr   (w_train_addr),
    .w_train_pc     (w_train_pc),
    .w_pf_valid     (w_pf_valid),
    .w_pf_ready     (w_pf_ready),
    .w_pf_addr      (w_pf_addr),
    .w_bank_req     (w_bank_req),
    .w_bank_borrow  (w_bank_borrow),
    .w_bank_id      (w_bank_id),
    .w_bank_ack     (w_bank_ack),
    .e_rd_valid     (e_rd_valid),
    .e_rd_data      (e_rd_data),
    .e_rd_tag       (e_rd_tag),
    .e_rd_err       (e_rd_err),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Results
  int  errors = 0;
  int  core_cycles_checked = 0;
  int  ring_cycles_checked = 0;
  bit  checking = 1'b0;

  task automatic report(input string name, input string value);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("XCHECK ERROR at %0.3f ns: %s = %s", $realtime, name, value);
    end
  endtask

  // Core-side outputs, sampled in the middle of each clk cycle
  always @(negedge clk) begin
    if (checking) begin
      core_cycles_checked = core_cycles_checked + 1;
      if ((^w_cmd_ready) === 1'bx) report("w_cmd_ready", $sformatf("%b", w_cmd_ready));
      if ((^w_pf_valid) === 1'bx) report("w_pf_valid", $sformatf("%b", w_pf_valid));
      if ((^w_bank_req) === 1'bx) report("w_bank_req", $sformatf("%b", w_bank_req));
      if ((^w_bank_borrow) === 1'bx) report("w_bank_borrow", $sformatf("%b", w_bank_borrow));
      if ((^w_bank_id) === 1'bx) report("w_bank_id", $sformatf("%b", w_bank_id));
      if ((^e_rd_valid) === 1'bx) report("e_rd_valid", $sformatf("%b", e_rd_valid));
      if ((^e_rd_err) === 1'bx) report("e_rd_err", $sformatf("%b", e_rd_err));
      if ((^scan_out) === 1'bx) report("scan_out", $sformatf("%b", scan_out));
      if (w_pf_valid === 1'b0 && w_pf_addr !== '0) report("w_pf_addr (valid low)", $sformatf("%h", w_pf_addr));
      if (e_rd_valid === 1'b0 && e_rd_data !== '0) report("e_rd_data (valid low)", $sformatf("%h", e_rd_data));
      if (e_rd_valid === 1'b0 && e_rd_tag !== '0) report("e_rd_tag (valid low)", $sformatf("%h", e_rd_tag));
    end
  end

  // Ring outputs, sampled in the middle of each ring_clk cycle
  always @(negedge ring_clk) begin
    if (checking) begin
      ring_cycles_checked = ring_cycles_checked + 1;
      if ((^ring_out_valid) === 1'bx) report("ring_out_valid", $sformatf("%b", ring_out_valid));
      if (ring_out_valid === 1'b0 && ring_out_data !== '0) report("ring_out_data (valid low)", $sformatf("%h", ring_out_data));
    end
  end

  // Bank borrow acknowledge
  // The tag pipeline answers a request once, and only after it has seen the request low.
  bit request_seen_low = 1'b1;
  int acknowledges = 0;

  always @(posedge clk) begin
    if (w_bank_req === 1'b1 && request_seen_low && !w_bank_ack) begin
      w_bank_ack <= 1'b1;
      request_seen_low <= 1'b0;
      acknowledges <= acknowledges + 1;
    end else begin
      w_bank_ack <= 1'b0;
      if (w_bank_req === 1'b0) request_seen_low <= 1'b1;
    end
  end

  // Candidate port, ready every other cycle
  int candidates = 0;

  always @(posedge clk) begin
    w_pf_ready <= ~w_pf_ready;
    if (w_pf_valid === 1'b1 && w_pf_ready) candidates <= candidates + 1;
  end

  // Read returns
  logic [511:0] written_line [0:15];
  logic [511:0] expected_data [0:255];
  bit           expected_valid [0:255];
  int           reads_returned = 0;
  int           reads_wrong = 0;

  always @(posedge clk) begin
    if (checking && e_rd_valid === 1'b1) begin
      reads_returned = reads_returned + 1;
      if (!expected_valid[e_rd_tag] || e_rd_data !== expected_data[e_rd_tag] || e_rd_err !== 1'b0) begin
        reads_wrong = reads_wrong + 1;
        $display("XCHECK note: read tag %0d returned err=%b data %h", e_rd_tag, e_rd_err, e_rd_data[63:0]);
      end
    end
  end

  // Ring responses
  int ring_bytes_out = 0;
  int ring_frames_out = 0;
  int ring_frames_done = 0;
  logic [7:0] ring_frame [0:10];

  always @(posedge ring_clk) begin
    if (checking && ring_out_valid === 1'b1) begin
      ring_frame[ring_bytes_out] = ring_out_data;
      ring_bytes_out = ring_bytes_out + 1;
      if (ring_bytes_out == 11) begin
        ring_bytes_out = 0;
        ring_frames_out = ring_frames_out + 1;
        if (ring_frame[0] == 8'h80 && ring_frame[10][0]) ring_frames_done = ring_frames_done + 1;
      end
    end else if (ring_out_valid === 1'b0) begin
      ring_bytes_out = 0;
    end
  end

  // Verdict
  // Unknown outputs fail the design. Missing traffic without them leaves the check void.
  task automatic verdict();
    $display("XCHECK summary: %0d core cycles and %0d ring cycles checked, %0d reads returned (%0d wrong), %0d ring frames out (%0d done), %0d bank acknowledges, %0d candidates",
             core_cycles_checked, ring_cycles_checked, reads_returned, reads_wrong,
             ring_frames_out, ring_frames_done, acknowledges, candidates);
    if (errors != 0) begin
      $display("XCHECK FAIL: %0d unknown or nonzero output samples", errors);
    end else if (reads_returned != 23 || ring_frames_out != 3 || ring_frames_done != 2 || acknowledges != 1
               || candidates == 0) begin
      $display("XCHECK FAIL: the traffic did not complete, so the check is void");
    end else begin
      $display("XCHECK PASS: no control output unknown after reset");
    end
  endtask

  // Stimulus
  function automatic logic [511:0] line_pattern(input int index);
    logic [511:0] line;
    for (int word = 0; word < 16; word++) begin
      line[32*word +: 32] = 32'h9e3779b9 * (index + 1) + word;
    end
    return line;
  endfunction

  task automatic command(input logic [1:0] op, input logic [7:0] set, input logic [3:0] way,
                         input logic [7:0] tag, input logic [511:0] data,
                         input logic [39:0] address, input logic [15:0] pc);
    @(negedge clk);
    while (w_cmd_ready !== 1'b1) @(negedge clk);
    w_cmd_valid = 1'b1;
    w_cmd_op = op;
    w_cmd_set = set;
    w_cmd_way = way;
    w_cmd_tag = tag;
    w_wr_data = data;
    w_train_addr = address;
    w_train_pc = pc;
    if (op == 2'd0) begin
      expected_valid[tag] = 1'b1;
      expected_data[tag] = written_line[way];
    end
    @(negedge clk);
    w_cmd_valid = 1'b0;
    w_cmd_op = '0;
    w_wr_data = '0;
  endtask

  task automatic ring_frame_send(input logic [7:0] header, input logic [7:0] address,
                                 input logic [63:0] data);
    logic [7:0] bytes [0:10];
    bytes[0] = header;
    bytes[1] = address;
    for (int i = 0; i < 8; i++) bytes[2 + i] = data[8*i +: 8];
    bytes[10] = 8'h00;
    for (int i = 0; i < 11; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (30) @(negedge ring_clk);
  endtask

  initial begin
    // Both resets held for 16 ring cycles, checked from the tenth on
    repeat (10) @(posedge ring_clk);
    checking = 1'b1;
    repeat (6) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // Line traffic: one write per way, a read in the cycle after the last write, then a read
    // of every way
    for (int way = 0; way < 16; way++) begin
      written_line[way] = line_pattern(way);
      command(2'd1, 8'h20 + 8'(way), 4'(way), 8'h00, line_pattern(way), '0, '0);
    end
    command(2'd0, 8'h2f, 4'd15, 8'd100, '0, '0, '0);
    for (int way = 0; way < 16; way++) begin
      command(2'd0, 8'h20 + 8'(way), 4'(way), 8'(way), '0, '0, '0);
    end

    // Ring traffic: borrow one bank with hints off, read STATUS, pass a frame for another slice
    ring_frame_send(8'h00, 8'h80, 64'h0000_0000_0000_0004);
    ring_frame_send(8'h40, 8'h83, 64'h0);
    ring_frame_send(8'h42, 8'h80, 64'h0);

    // Metadata traffic once the bank is borrowed: misses of one PC, then a lookup of the first
    for (int cycle = 0; cycle < 3000; cycle++) begin
      if (dut.borrowed_banks !== 3'd0 && dut.borrow_busy === 1'b0) break;
      @(negedge clk);
    end
    for (int i = 0; i < 6; i++) begin
      command(2'd3, '0, '0, '0, '0, 40'h12_3450_0000 + 40'(i * 'h2001), 16'h0042);
      command(2'd0, 8'h21, 4'd1, 8'd101, '0, '0, '0);
    end
    repeat (20) @(negedge clk);
    command(2'd2, '0, '0, '0, '0, 40'h12_3450_0000, 16'h0042);
    repeat (100) @(negedge clk);

    verdict();
    $finish;
  end

  // Watchdog
  initial begin
    #6000;
    $display("XCHECK note: watchdog expired at %0.3f ns", $realtime);
    verdict();
    $finish;
  end

endmodule
