// One bank partition: two ways of 256 lines, each in four 256x128 data SRAMs and one
// 256x64 SRAM of SEC-DED check bits. A line command loaded at edge q executes here when
// its hop count is 0 (write at q + 1, read at q + 1 with the corrected line in the return
// register at q + 3) and otherwise goes on east with the hop count less one. The return
// register takes either our own line or the west neighbour's, and fixed latency keeps the
// two apart. When the bank is borrowed the metadata engine shares the SRAMs and the read
// path, and a line command always wins them.
module llc_bank (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_in_valid,
  input  logic         cmd_in_write,
  input  logic [1:0]   cmd_in_hop,
  input  logic [7:0]   cmd_in_set,
  input  logic         cmd_in_way,
  input  logic [7:0]   cmd_in_tag,
  input  logic [1:0]   cmd_in_inject,
  input  logic [511:0] cmd_in_data,

  output logic         cmd_out_valid,
  output logic         cmd_out_write,
  output logic [1:0]   cmd_out_hop,
  output logic [7:0]   cmd_out_set,
  output logic         cmd_out_way,
  output logic [7:0]   cmd_out_tag,
  output logic [1:0]   cmd_out_inject,
  output logic [511:0] cmd_out_data,

  input  logic         ret_in_valid,
  input  logic [7:0]   ret_in_tag,
  input  logic         ret_in_err,
  input  logic         ret_in_fix,
  input  logic [511:0] ret_in_data,

  output logic         ret_out_valid,
  output logic [7:0]   ret_out_tag,
  output logic         ret_out_err,
  output logic         ret_out_fix,
  output logic [511:0] ret_out_data,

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

  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out
);

  // Command register
  logic         command_valid;
  logic         command_write;
  logic [1:0]   command_hop;
  logic [7:0]   command_set;
  logic         command_way;
  logic [7:0]   command_tag;
  logic [1:0]   command_inject;
  logic [511:0] command_data;
  logic         command_clk;
  logic         command_data_clk;
  logic         command_execute;

  // The execute decision selects about 600 SRAM inputs, so it is decoded ahead of the
  // register rather than after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid   <= 1'b0;
      command_execute <= 1'b0;
    end else begin
      command_valid   <= cmd_in_valid;
      command_execute <= cmd_in_valid && cmd_in_hop == 2'd0;
    end
  end

  // The command fields are cleared in reset so that the east outputs are defined before
  // the first command passes.
  llc_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (cmd_in_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!rst_n) begin
      command_write  <= 1'b0;
      command_hop    <= 2'd0;
      command_set    <= 8'd0;
      command_way    <= 1'b0;
      command_tag    <= 8'd0;
      command_inject <= 2'd0;
    end else begin
      command_write  <= cmd_in_write;
      command_hop    <= cmd_in_hop;
      command_set    <= cmd_in_set;
      command_way    <= cmd_in_way;
      command_tag    <= cmd_in_tag;
      command_inject <= cmd_in_inject;
    end
  end

  llc_clock_gate u_command_data_gate (
    .clk       (clk),
    .enable    (cmd_in_valid && cmd_in_write),
    .scan_en   (scan_en),
    .gated_clk (command_data_clk)
  );

  always_ff @(posedge command_data_clk) begin
    command_data <= cmd_in_data;
  end

  // Command to the next column
  assign cmd_out_valid  = command_valid && command_hop != 2'd0;
  assign cmd_out_hop    = command_hop - 2'd1;
  assign cmd_out_write  = command_write;
  assign cmd_out_set    = command_set;
  assign cmd_out_way    = command_way;
  assign cmd_out_tag    = command_tag;
  assign cmd_out_inject = command_inject;
  assign cmd_out_data   = command_data;

  // SRAM access, a line command first
  logic         line_access;
  logic         metadata_grant;
  logic         metadata_request;
  logic         metadata_write;
  logic         metadata_way;
  logic [7:0]   metadata_address;
  logic [511:0] metadata_line;
  logic [63:0]  metadata_check;
  logic [1:0]   metadata_inject;
  logic         metadata_access;
  logic [1:0]   sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic         sram_read;

  // No SRAM is enabled in reset, so a command caught in flight by a reset is lost
  // rather than half done.
  assign line_access     = rst_n && command_execute;
  assign metadata_grant  = rst_n && !command_execute;
  assign metadata_access = metadata_grant && metadata_request;

  assign sram_enable[0] = (line_access && !command_way) || (metadata_access && !metadata_way);
  assign sram_enable[1] = (line_access && command_way) || (metadata_access && metadata_way);
  assign sram_write     = command_execute ? command_write : metadata_write;
  assign sram_address   = command_execute ? command_set : metadata_address;
  assign sram_read      = |sram_enable && !sram_write;

  // Way clock gates
  // Each way's five SRAMs take their clock through one gate. Its enable comes from
  // registers alone and leaves out the reset, since the path from rst_n has no room for
  // the gate's setup against its earlier clock. The chip enables still decide, so an edge
  // that the reset or a line command takes from the metadata engine does nothing.
  logic [1:0] way_clock_enable;
  logic [1:0] way_clk;

  assign way_clock_enable[0] = (command_execute && !command_way) || (metadata_request && !metadata_way);
  assign way_clock_enable[1] = (command_execute && command_way) || (metadata_request && metadata_way);

  for (genvar w = 0; w < 2; w++) begin : g_way_gate
    llc_clock_gate u_way_gate (
      .clk       (clk),
      .enable    (way_clock_enable[w]),
      .scan_en   (scan_en),
      .gated_clk (way_clk[w])
    );
  end

  // Encode, with the line and the metadata sources selected after their own encoders to
  // keep the wide select tree off the path to the check SRAMs.
  logic [63:0]  command_check;
  logic [511:0] store_line;
  logic [63:0]  store_check;
  logic [1:0]   store_inject;
  logic [511:0] store_data;

  for (genvar j = 0; j < 8; j++) begin : g_encode
    llc_ecc_encode u_encode (
      .data  (command_data[64*j +: 64]),
      .check (command_check[8*j +: 8])
    );
  end

  assign store_line   = command_execute ? command_data : metadata_line;
  assign store_check  = command_execute ? command_check : metadata_check;
  assign store_inject = command_execute ? command_inject : metadata_inject;

  // Injected errors flip stored data bits after encoding, bit 0 for a single error and
  // bits 0 and 1 for a double.
  assign store_data[511:2] = store_line[511:2];
  assign store_data[1]     = store_line[1] ^ store_inject[1];
  assign store_data[0]     = store_line[0] ^ (|store_inject);

  // Way 0 SRAMs
  logic [511:0] way0_data;
  logic [63:0]  way0_check;

  llc_sram_256x128 u_way0_data0 (
    .clk        (way_clk[0]),
    .enable     (sram_enable[0]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (store_data[127:0]),
    .read_data  (way0_data[127:0])
  );

  llc_sram_256x128 u_way0_data1 (
    .clk        (way_clk[0]),
    .enable     (sram_enable[0]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (store_data[255:128]),
    .read_data  (way0_data[255:128])
  );

  llc_sram_256x128 u_way0_data2 (
    .clk        (way_clk[0]),
    .enable     (sram_enable[0]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (store_data[383:256]),
    .read_data  (way0_data[383:256])
  );

  llc_sram_256x128 u_way0_data3 (
    .clk        (way_clk[0]),
    .enable     (sram_enable[0]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (store_data[511:384]),
    .read_data  (way0_data[511:384])
  );

  llc_sram_256x64 u_way0_check (
    .clk        (way_clk[0]),
    .enable     (sram_enable[0]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (store_check),
    .read_data  (way0_check)
  );

  // Way 1 SRAMs
  logic [511:0] way1_data;
  logic [63:0]  way1_check;

  llc_sram_256x128 u_way1_data0 (
    .clk        (way_clk[1]),
    .enable     (sram_enable[1]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (store_data[127:0]),
    .read_data  (way1_data[127:0])
  );

  llc_sram_256x128 u_way1_data1 (
    .clk        (way_clk[1]),
    .enable     (sram_enable[1]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (store_data[255:128]),
    .read_data  (way1_data[255:128])
  );

  llc_sram_256x128 u_way1_data2 (
    .clk        (way_clk[1]),
    .enable     (sram_enable[1]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (store_data[383:256]),
    .read_data  (way1_data[383:256])
  );

  llc_sram_256x128 u_way1_data3 (
    .clk        (way_clk[1]),
    .enable     (sram_enable[1]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (store_data[511:384]),
    .read_data  (way1_data[511:384])
  );

  llc_sram_256x64 u_way1_check (
    .clk        (way_clk[1]),
    .enable     (sram_enable[1]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (store_check),
    .read_data  (way1_check)
  );

  // Read tracking
  logic       sram_read_done;
  logic       sram_read_way;
  logic       line_read_done;
  logic [7:0] line_read_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_read_done <= 1'b0;
      line_read_done <= 1'b0;
    end else begin
      sram_read_done <= sram_read;
      line_read_done <= sram_read && command_execute;
    end
  end

  always_ff @(posedge clk) begin
    sram_read_way <= sram_enable[1];
    line_read_tag <= command_tag;
  end

  // Way select and syndromes
  logic [511:0] selected_data;
  logic [63:0]  selected_check;
  logic [63:0]  selected_syndrome;

  assign selected_data  = sram_read_way ? way1_data : way0_data;
  assign selected_check = sram_read_way ? way1_check : way0_check;

  for (genvar j = 0; j < 8; j++) begin : g_syndrome
    logic [7:0] recomputed_check;

    llc_ecc_encode u_encode (
      .data  (selected_data[64*j +: 64]),
      .check (recomputed_check)
    );

    assign selected_syndrome[8*j +: 8] = recomputed_check ^ selected_check[8*j +: 8];
  end

  // Raw line register
  logic         raw_clk;
  logic [511:0] raw_data;
  logic [63:0]  raw_syndrome;
  logic         raw_line_read;
  logic [7:0]   raw_tag;

  llc_clock_gate u_raw_gate (
    .clk       (clk),
    .enable    (sram_read_done),
    .scan_en   (scan_en),
    .gated_clk (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_data     <= selected_data;
    raw_syndrome <= selected_syndrome;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_line_read <= 1'b0;
    end else begin
      raw_line_read <= line_read_done;
    end
  end

  always_ff @(posedge clk) begin
    raw_tag <= line_read_tag;
  end

  // Correction
  logic [511:0] corrected_line;
  logic [7:0]   word_corrected;
  logic [7:0]   word_uncorrectable;
  logic         line_fixed;
  logic         line_error;

  for (genvar j = 0; j < 8; j++) begin : g_correct
    llc_ecc_decode u_decode (
      .data                (raw_data[64*j +: 64]),
      .syndrome            (raw_syndrome[8*j +: 8]),
      .data_corrected      (corrected_line[64*j +: 64]),
      .error_corrected     (word_corrected[j]),
      .error_uncorrectable (word_uncorrectable[j])
    );
  end

  assign line_fixed = |word_corrected;
  assign line_error = |word_uncorrectable;

  // Return register, zero while not valid so that the top can OR the two rows
  logic return_own;
  logic return_west;
  logic return_clk;

  // The west neighbour holds its return outputs at zero while they are not valid, so we
  // take them without ret_in_valid, which arrives too late for the wide select.
  assign return_own  = rst_n && raw_line_read;
  assign return_west = rst_n && !raw_line_read;

  llc_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (raw_line_read || ret_in_valid || ret_out_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_out_valid <= 1'b0;
    end else begin
      ret_out_valid <= raw_line_read || ret_in_valid;
    end
  end

  always_ff @(posedge return_clk) begin
    if (return_own) begin
      ret_out_tag  <= raw_tag;
      ret_out_err  <= line_error;
      ret_out_fix  <= line_fixed;
      ret_out_data <= corrected_line;
    end else if (return_west) begin
      ret_out_tag  <= ret_in_tag;
      ret_out_err  <= ret_in_err;
      ret_out_fix  <= ret_in_fix;
      ret_out_data <= ret_in_data;
    end else begin
      ret_out_tag  <= 8'd0;
      ret_out_err  <= 1'b0;
      ret_out_fix  <= 1'b0;
      ret_out_data <= 512'd0;
    end
  end

  // Metadata engine
  llc_bank_metadata u_metadata (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .md_req_valid  (md_req_valid),
    .md_req_op     (md_req_op),
    .md_req_index  (md_req_index),
    .md_req_tag    (md_req_tag),
    .md_req_succ   (md_req_succ),
    .md_req_prio   (md_req_prio),
    .md_req_inject (md_req_inject),
    .md_rsp_valid  (md_rsp_valid),
    .md_rsp_hit    (md_rsp_hit),
    .md_rsp_succ   (md_rsp_succ),
    .md_rsp_err    (md_rsp_err),
    .sram_grant    (metadata_grant),
    .sram_request  (metadata_request),
    .sram_write    (metadata_write),
    .sram_way      (metadata_way),
    .sram_address  (metadata_address),
    .write_line    (metadata_line),
    .write_check   (metadata_check),
    .write_inject  (metadata_inject),
    .read_line     (corrected_line),
    .read_error    (line_error)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 1'b0;

endmodule
