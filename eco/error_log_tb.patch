diff -ruN a/tb/llc_slice_tb.sv b/tb/llc_slice_tb.sv
--- a/tb/llc_slice_tb.sv	2026-12-23 17:30:45.365369149 +0000
+++ b/tb/llc_slice_tb.sv	2026-12-23 17:30:45.368382732 +0000
@@ -1770,6 +1770,10 @@
     join
     check_reset_values("after a long core reset");
 
+    // error log through core resets in reads with a double error
+    error_log_core_reset(5 * 256 + 8'h6C, 1'b0);
+    error_log_core_reset(5 * 256 + 8'h6C, 1'b1);
+
     // training window cleared by the reset
     set_ctrl(1'b0, 1);
     wait_borrowed(1);
@@ -1789,11 +1793,13 @@
     bit [63:0] word6 = random64();
     bit [87:0] frame;
     bit [87:0] response;
+    bit [63:0] held;
     int first_out;
 
     junk_fields = 1'b1;
     mix_read = 55;
     mix_write = 35;
+    fill_error_log(3 * 256 + 8'h2D, held);
     background = 1'b1;
     write_hint(0, guard);
     write_hint(5, word5);
@@ -1842,6 +1848,7 @@
       reg_expect(REG_CTRL, 64'h1, "CTRL after a ring reset");
       reg_expect(REG_STATUS, STATUS_IDLE, "STATUS after a ring reset");
     end
+    error_log_ring_reset(held);
     background = 1'b0;
     drain();
   endtask
@@ -1877,6 +1884,7 @@
     reg_expect(REG_INJECT, 64'h0, "INJECT after the armed write");
     reg_expect(REG_CNT_DATA_FIX, 64'h2, "CNT_DATA_FIX after two reads of a line with a single error");
     reg_expect(REG_CNT_DATA_ERR, 64'h0, "CNT_DATA_ERR after a single error");
+    reg_expect(REG_ERR_LOG, 64'h0, "ERR_LOG after corrected errors only");
 
     // double error: e_rd_err and counted
     reg_write_expect(REG_INJECT, 64'h5, 64'h5, "INJECT");
@@ -1890,11 +1898,13 @@
     drain();
     reg_expect(REG_INJECT, 64'h4, "INJECT after the armed double error (bit 2 is not an armed bit)");
     reg_expect(REG_CNT_DATA_ERR, 64'h2, "CNT_DATA_ERR after two reads of a line with a double error");
+    reg_expect(REG_ERR_LOG, error_log_value(error_tags), "ERR_LOG after two reads of a line with a double error");
     clear_counter(REG_CNT_DATA_FIX, 64'h2, "CNT_DATA_FIX");
     write_and_read(line[3]);
     drain();
     clear_counter(REG_CNT_DATA_ERR, 64'h2, "CNT_DATA_ERR");
     reg_expect(REG_CNT_DATA_FIX, 64'h0, "CNT_DATA_FIX after a clean line");
+    error_log_checks(error_log_value(error_tags));
 
     // a write replaces the armed bits
     reg_write_expect(REG_INJECT, 64'h1, 64'h1, "INJECT");
@@ -1933,6 +1943,7 @@
     if (candidate_log.size() == 0 || candidate_log[$] != s2) fail("a line emptied after a double error takes no new pair");
     reg_expect(REG_CNT_DATA_FIX, 64'h0, "CNT_DATA_FIX after metadata errors");
     reg_expect(REG_CNT_DATA_ERR, 64'h0, "CNT_DATA_ERR after metadata errors");
+    reg_expect(REG_ERR_LOG, 64'h0, "ERR_LOG after metadata errors");
 
     // a single and a double error in every bank, so that both flags pass every return chain
     set_ctrl(1'b0, 0);
@@ -1956,6 +1967,7 @@
     end
     reg_write_expect(REG_INJECT, 64'h0, 64'h0, "INJECT");
     stored_errors();
+    reg_expect(REG_ERR_LOG, error_log_value(error_tags), "ERR_LOG after double errors in every bank");
   endtask
 
   // Arms the stored errors of one line write, flips[word] giving data bits 63:0 and check bits 71:64 of each word
@@ -2044,6 +2056,308 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Error log
+
+  // Tags of the reads that left east with e_rd_err, oldest first. With eight banks every such read is counted in
+  // CNT_DATA_ERR and logged in ERR_LOG.
+  bit [7:0] error_tags[$];
+
+  always @(negedge clk) if (core_checks && e_rd_valid && e_rd_err) error_tags.push_back(e_rd_tag);
+
+  function automatic bit [63:0] error_log_value(bit [7:0] tags[$]);
+    if (tags.size() == 0) return 64'h0;
+    return {48'd0, tags[0], 6'd0, tags.size() > 1, 1'b1};
+  endfunction
+
+  // ERR_LOG, or the count for a counter, after the reads with these tags
+  function automatic bit [63:0] value_after(bit [7:0] address, bit [7:0] tags[$]);
+    return address == REG_ERR_LOG ? error_log_value(tags) : 64'(tags.size());
+  endfunction
+
+  function automatic command_t error_read(int line);
+    command_t command = make_command(OP_READ, line);
+    command.expect_error = 1;
+    command.unchecked = 1'b1;
+    return command;
+  endfunction
+
+  // A line with a double error, dropped from the lines whose reads the bench checks
+  task automatic break_line(int line);
+    reg_write_expect(REG_INJECT, 64'h5, 64'h5, "INJECT");
+    queue_command(make_command(OP_WRITE, line, random_line()));
+    wait_sent(queued_count);
+    line_known[line] = 1'b0;
+    reg_write_expect(REG_INJECT, 64'h0, 64'h0, "INJECT");
+  endtask
+
+  // Two counted reads leave the log with the first tag and overflow, which later counted reads never change, even
+  // those of unwritten lines in a netlist run.
+  task automatic fill_error_log(int line, output bit [63:0] value);
+    break_line(line);
+    error_tags.delete();
+    queue_command(error_read(line));
+    queue_command(error_read(line));
+    drain();
+    value = error_log_value(error_tags);
+    reg_expect(REG_ERR_LOG, value, "ERR_LOG after two reads of a line with a double error");
+  endtask
+
+  // Sends a clear of the register and has reads of the line sampled from offset cycles after the frame's first byte,
+  // one a cycle. Returns the response and the value after the clear, which the next clear reads.
+  task automatic timed_clear(bit [7:0] address, int line, int offset, int reads, output bit [63:0] answered,
+                             output bit [63:0] remaining);
+    int start;
+    int number;
+    error_tags.delete();
+    ring_tx_first_cycle = -1;
+    fork
+      reg_write(address, random64(), answered);
+      begin
+        while (ring_tx_first_cycle < 0) @(cycle_done);
+        start = cycle;
+        while (cycle < start + offset - 2) @(cycle_done);
+        number = queued_count;
+        repeat (reads) queue_command(error_read(line));
+        wait_sent(number + 1);
+        if (sent_edge[number] != start + offset)
+          fail($sformatf("testbench: timed read sampled at edge %0d, %0d cycles after the frame", sent_edge[number],
+                         sent_edge[number] - start));
+      end
+    join
+    drain();
+    reg_write(address, 64'h0, remaining);
+  endtask
+
+  // Splits the tags into reads counted before and after the clear. Every read shows in exactly one of the two
+  // values; -1 when none of the splits matches.
+  function automatic int counted_before(bit [7:0] address, bit [63:0] answered, bit [63:0] remaining);
+    for (int split = 0; split <= error_tags.size(); split++) begin
+      bit [7:0] first[$];
+      bit [7:0] rest[$];
+      foreach (error_tags[i]) begin
+        if (i < split) first.push_back(error_tags[i]);
+        else rest.push_back(error_tags[i]);
+      end
+      if (answered == value_after(address, first) && remaining == value_after(address, rest)) return split;
+    end
+    return -1;
+  endfunction
+
+  // A clear that takes effect at the edge at which a counted read reaches the register. The ring crosses into the
+  // core through synchronizers, so we find that edge from the outcome. A stream of reads in consecutive cycles
+  // shows where the clear falls, then pairs of reads in consecutive cycles are moved a cycle at a time until only
+  // the first of the pair shows in the response. The second then reached the register at the edge of the clear,
+  // and must stand alone after it: valid with its tag and overflow clear, or a count of one.
+  task automatic clear_meets_read(bit [7:0] address, int line, string name, inout int offset,
+                                 output bit [7:0] first_read);
+    bit [63:0] answered;
+    bit [63:0] remaining;
+    int split = -1;
+    int hits = 0;
+    bit calibrated = offset >= 0;
+
+    if (offset < 0) begin
+      offset = 30;
+      for (int attempt = 0; attempt < 4; attempt++) begin
+        timed_clear(address, line, offset, 40, answered, remaining);
+        if (attempt == 0) first_read = error_tags[0];
+        split = counted_before(address, answered, remaining);
+        if (split < 0 || (split > 0 && split < 40)) break;
+        offset += split == 0 ? -36 : 36;
+      end
+      if (split <= 0 || split >= 40) begin
+        fail($sformatf("%s clear among 40 counted reads: response %016h, then %016h", name, answered, remaining));
+        return;
+      end
+      offset += split - 1;
+    end
+
+    for (int trial = 0; trial < 10; trial++) begin
+      timed_clear(address, line, offset, 2, answered, remaining);
+      if (trial == 0 && calibrated) first_read = error_tags[0];
+      split = counted_before(address, answered, remaining);
+      if (debug) $display("cycle %0d: %s clear, reads at offset %0d, %0d counted before", cycle, name, offset, split);
+      if (split < 0) begin
+        fail($sformatf("%s clear near reads with tags %02h and %02h one cycle apart: response %016h, then %016h", name,
+                       error_tags[0], error_tags[1], answered, remaining));
+        return;
+      end
+      if (split == 1) hits++;
+      if (split == 0) offset--;
+      if (split == 2) offset++;
+    end
+    $display("%s: the clear fell in the cycle of the second read in %0d of 10 trials", name, hits);
+    if (hits == 0) fail($sformatf("%s: no clear fell in the cycle of a counted read", name));
+  endtask
+
+  // The first tag, overflow, the clear and its response, and clears that meet counted reads
+  task automatic error_log_checks(bit [63:0] held);
+    int line = 4 * 256 + 8'h3A;
+    int offset = -1;
+    bit [63:0] value;
+    bit [7:0] first_tag;
+
+    // clear
+    reg_write_expect(REG_ERR_LOG, random64(), held, "clear of ERR_LOG");
+    reg_expect(REG_ERR_LOG, 64'h0, "ERR_LOG after its clear");
+    reg_write_expect(REG_ERR_LOG, random64(), 64'h0, "clear of an empty ERR_LOG");
+
+    // one counted read, then two more with a clean one between
+    break_line(line);
+    error_tags.delete();
+    queue_command(error_read(line));
+    drain();
+    reg_expect(REG_ERR_LOG, error_log_value(error_tags), "ERR_LOG after one read with a double error");
+    queue_command(error_read(line));
+    queue_command(make_command(OP_READ, random_known_line()));
+    queue_command(error_read(line));
+    drain();
+    reg_expect(REG_ERR_LOG, error_log_value(error_tags), "ERR_LOG after three reads with a double error");
+    reg_write_expect(REG_ERR_LOG, random64(), error_log_value(error_tags), "clear of ERR_LOG with overflow");
+    error_tags.delete();
+    queue_command(error_read(line));
+    drain();
+    reg_write_expect(REG_ERR_LOG, random64(), error_log_value(error_tags), "clear of ERR_LOG after one read");
+    clear_counter(REG_CNT_DATA_ERR, 64'h4, "CNT_DATA_ERR");
+
+    // clear-cycle rule, for the log and then for CNT_DATA_ERR
+    clear_meets_read(REG_ERR_LOG, line, "ERR_LOG", offset, first_tag);
+    take_counter(REG_CNT_DATA_ERR, value);
+    clear_meets_read(REG_CNT_DATA_ERR, line, "CNT_DATA_ERR", offset, first_tag);
+    reg_write_expect(REG_ERR_LOG, random64(), {48'd0, first_tag, 8'h03}, "clear of ERR_LOG after the clears of CNT_DATA_ERR");
+    error_tags.delete();
+  endtask
+
+  // A core reset in line traffic with reads of a line with a double error, and a read of ERR_LOG in the first frame
+  // that the core carries out after it. The reset ends, with w_cmd_ready rising, in the ring cycle before that frame's
+  // last byte. The core answers the frame after the 32 cycles that it waits, so the log then shows the reads taken
+  // after the reset and none taken before it. With errored_first the first command after the reset is a read of the
+  // broken line, logged alone.
+  task automatic error_log_core_reset(int line, bit errored_first);
+    bit [87:0] frame = make_frame(FRAME_READ, 6'd0, REG_ERR_LOG, random64());
+    bit [87:0] response;
+    bit [63:0] expected;
+    bit ready_before_last;
+    bit ready_at_last;
+    int first_out;
+    int first;
+
+    background = 1'b0;
+    drain();
+    break_line(line);
+    ring_wait_idle();
+    error_tags.delete();
+    fork
+      begin
+        for (int i = 0; rst_n; i++) begin
+          case (i % 4)
+            0, 1: queue_command(error_read(line));
+            2: queue_command(make_command(OP_READ, random_known_line(NUM_BANKS - 1)));
+            default: queue_command(make_command(OP_WRITE, random_known_line(NUM_BANKS - 1), random_line()));
+          endcase
+          @(cycle_done);
+        end
+      end
+
+      // the pin falls after the frame's first byte and rises 1.5 ns after its ninth
+      begin
+        wait_cycles(30);
+        if (error_tags.size() == 0) fail("testbench: no counted read before the core reset");
+        for (int i = 0; i < 11; i++) ring_tx.push_back({1'b1, frame[8*i +: 8]});
+        repeat (24) ring_tx.push_back(9'd0);
+        @(ring_done);
+        #0.3;
+        rst_n = 1'b0;
+        reset_fall_edge = clk_edges;
+        ready_seen_low = 1'b0;
+        core_reset_state = 1;
+        required_returns = 1'b0;
+        uncertain_writes = 1'b1;
+        foreach (expected_returns[c]) expected_returns[c].required = 1'b0;
+        unsettle_recent_writes(clk_edges - 10);
+        repeat (8) @(ring_done);
+        #1.5;
+        rst_n = 1'b1;
+        reset_rise_edge = clk_edges;
+        core_reset_state = 2;
+        @(ring_done);
+        ready_before_last = w_cmd_ready;
+        @(ring_done);
+        ready_at_last = w_cmd_ready;
+        if (ready_before_last || !ready_at_last)
+          fail("testbench: w_cmd_ready did not rise in the ring cycle before the last byte of the frame");
+        ring_wait_frame(response, first_out);
+      end
+
+      // the first commands after the reset
+      begin
+        while (core_reset_state != 1) @(cycle_done);
+        while (!ready_seen_low) @(cycle_done);
+        wait_cycles(2);
+        if (command_queue.size() != 0) fail("testbench: commands left over from before the core reset");
+        error_tags.delete();
+        uncertain_writes = 1'b0;
+        required_returns = 1'b1;
+        model.reset();
+        first = queued_count;
+        if (errored_first) queue_command(error_read(line));
+        else queue_command(make_command(OP_READ, random_known_line(NUM_BANKS - 1)));
+        queue_command(make_command(OP_READ, random_known_line(NUM_BANKS - 1)));
+        while (core_reset_state != 0) @(cycle_done);
+        wait_sent(queued_count);
+        if (sent_edge[first] != ready_rise_cycle + 1)
+          fail($sformatf("first command after the reset sampled at edge %0d, w_cmd_ready rose after edge %0d",
+                         sent_edge[first], ready_rise_cycle));
+        wait_reads_done();
+      end
+    join
+
+    expected = error_log_value(error_tags);
+    if (response != make_frame(FRAME_RESPONSE, 6'd0, REG_ERR_LOG, expected, STATUS_DONE))
+      fail($sformatf("read of ERR_LOG in the first frame after a core reset: %s, expected data %016h", frame_text(response),
+                     expected));
+    reg_expect(REG_CNT_DATA_ERR, 64'(error_tags.size()), "CNT_DATA_ERR after a core reset in reads with a double error");
+    reg_write_expect(REG_ERR_LOG, 64'h0, expected, "clear of ERR_LOG after a core reset");
+    background = 1'b1;
+  endtask
+
+  // A clear of ERR_LOG cut by a ring reset in mid-frame, in line traffic, then a read of the log in the first frame
+  // that the stop can take. The stop's first sample after the reset is the idle cycle that it needs, and the frame
+  // starts in the cycle after that.
+  task automatic error_log_ring_reset(bit [63:0] held);
+    bit [87:0] clear = make_frame(FRAME_WRITE, 6'd0, REG_ERR_LOG, random64());
+    bit [87:0] response;
+    int first_out;
+
+    ring_wait_idle();
+    for (int i = 0; i < 12; i++) begin
+      ring_tx.push_back({i < 11, i < 11 ? clear[8*i +: 8] : 8'h00});
+      @(ring_done);
+      if (i == 6) begin
+        #1.1;
+        ring_rst_n = 1'b0;
+        ring_fall_edge = ring_edges;
+        ring_in_reset = 1'b1;
+      end
+    end
+    #1.1;
+    ring_rst_n = 1'b1;
+    ring_rise_edge = ring_edges;
+    ring_in_reset = 1'b0;
+
+    // ignored in reset, then the idle cycle
+    ring_tx.push_back(9'd0);
+    ring_tx.push_back(9'd0);
+    ring_send(make_frame(FRAME_READ, 6'd0, REG_ERR_LOG, random64()));
+    ring_wait_frame(response, first_out);
+    if (response != make_frame(FRAME_RESPONSE, 6'd0, REG_ERR_LOG, held, STATUS_DONE))
+      fail($sformatf("read of ERR_LOG in the first frame after a ring reset: %s, expected data %016h", frame_text(response),
+                     held));
+    ring_expect_silence(30, "ERR_LOG read after a ring reset");
+    reg_expect(REG_ERR_LOG, held, "ERR_LOG after a ring reset that cut its clear");
+  endtask
+
+  // ------------------------------------------------------------------
   // Metadata lines seen through line reads
 
   // A line read of a borrowed bank returns the stored metadata line, so the bench can compare a whole line with the
@@ -2755,7 +3069,7 @@
     bit [63:0] value;
     bit [63:0] words [4];
     bit [7:0] word_address [4] = '{8'h00, 8'h3C, 8'h7F, 8'h41};
-    bit [7:0] bad [5] = '{8'h86, 8'h87, 8'h90, 8'hC5, 8'hFF};
+    bit [7:0] bad [5] = '{8'h87, 8'h87, 8'h90, 8'hC5, 8'hFF};
     bit [87:0] frame;
     bit [87:0] response;
     bit [7:0] run[$];
@@ -2771,6 +3085,8 @@
     reg_expect(REG_STATUS, STATUS_IDLE, "STATUS reset value");
     reg_expect(REG_SLOTS, 64'h0, "SLOTS reset value");
     reg_expect(REG_REUSE, 64'h0, "REUSE reset value");
+    reg_expect(REG_ERR_LOG, 64'h0, "ERR_LOG reset value");
+    reg_write_expect(REG_ERR_LOG, 64'hFFFF_FFFF_FFFF_FFFF, 64'h0, "clear of ERR_LOG at its reset value");
     for (int address = REG_CNT_DATA_FIX; address <= REG_CNT_META_HIT; address++)
       reg_expect(8'(address), 64'h0, "counter reset value");
     for (int i = 0; i < 256; i++) sweep_lines.push_back(random_below(LINES));
@@ -2869,11 +3185,11 @@
     foreach (line_commands_to_bank[b]) line_commands_to_bank[b] = 0;
     case (test_name)
       "random": watchdog_cycles = 20000;
-      "core_reset": watchdog_cycles = 16000;
+      "core_reset": watchdog_cycles = 20000;
       "borrow": watchdog_cycles = 24000;
       "auto": watchdog_cycles = 24000;
       "meta": watchdog_cycles = 80000;
-      "ecc": watchdog_cycles = 40000;
+      "ecc": watchdog_cycles = 60000;
       "banks": watchdog_cycles = 400000;
       default: watchdog_cycles = 12000;
     endcase
diff -ruN a/tb/llc_slice_tb_pkg.sv b/tb/llc_slice_tb_pkg.sv
--- a/tb/llc_slice_tb_pkg.sv	2026-12-23 17:30:45.365492821 +0000
+++ b/tb/llc_slice_tb_pkg.sv	2026-12-23 17:30:45.368508418 +0000
@@ -40,6 +40,7 @@
   localparam bit [7:0] REG_STATUS = 8'h83;
   localparam bit [7:0] REG_SLOTS = 8'h84;
   localparam bit [7:0] REG_REUSE = 8'h85;
+  localparam bit [7:0] REG_ERR_LOG = 8'h86;
   localparam bit [7:0] REG_CNT_DATA_FIX = 8'h88;
   localparam bit [7:0] REG_CNT_DATA_ERR = 8'h89;
   localparam bit [7:0] REG_CNT_WRITE_DROP = 8'h8A;
