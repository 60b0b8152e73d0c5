// Epoch counter and reuse counts for automatic borrowing
// We count data and metadata reuse over each epoch. At its end the counts go to the REUSE
// status, restart, and a metadata lead of more than the margin asks for one more bank while
// a data lead of more than the margin asks to give one back.
module llc_reuse_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [23:0] epoch_length,
  input  logic [7:0]  margin,
  input  logic        data_reuse,
  input  logic        metadata_reuse,

  output logic [31:0] reuse,
  output logic        borrow_step,
  output logic        return_step
);

  logic [23:0] epoch_count;
  logic [15:0] data_count;
  logic [15:0] metadata_count;
  logic        epoch_end;

  // Epoch timer
  // We compare one cycle ahead and register the result, so the wide compare does not feed
  // the counters. A length of 0 behaves as 1.
  logic end_after_restart;
  logic end_after_count;

  assign end_after_restart = epoch_length <= 24'd1;
  assign end_after_count   = {1'b0, epoch_count} + 25'd2 >= {1'b0, epoch_length};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_count <= 24'd0;
      epoch_end   <= 1'b0;
    end else if (epoch_end) begin
      epoch_count <= 24'd0;
      epoch_end   <= end_after_restart;
    end else begin
      epoch_count <= epoch_count + 24'd1;
      epoch_end   <= end_after_count;
    end
  end

  // Reuse of the last full epoch
  logic reuse_clk;

  llc_clock_gate u_reuse_gate (
    .clk       (clk),
    .enable    (epoch_end || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (reuse_clk)
  );

  always_ff @(posedge reuse_clk) begin
    if (!rst_n) begin
      reuse <= 32'd0;
    end else begin
      reuse <= {metadata_count, data_count};
    end
  end

  // Reuse counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_count  <= 16'd0;
      metadata_count  <= 16'd0;
      borrow_step <= 1'b0;
      return_step <= 1'b0;
    end else if (epoch_end) begin
      data_count  <= {15'd0, data_reuse};
      metadata_count  <= {15'd0, metadata_reuse};
      borrow_step <= {1'b0, metadata_count} > {1'b0, data_count} + {9'd0, margin};
      return_step <= {1'b0, data_count} > {1'b0, metadata_count} + {9'd0, margin};
    end else begin
      borrow_step <= 1'b0;
      return_step <= 1'b0;
      if (data_reuse && data_count != 16'hffff) begin
        data_count <= data_count + 16'd1;
      end
      if (metadata_reuse && metadata_count != 16'hffff) begin
        metadata_count <= metadata_count + 16'd1;
      end
    end
  end

endmodule
