// East output register
// The north and south return chains meet here. At most one of them carries a line in a
// cycle and both are zero otherwise, so an OR merges them. A read of a way that does not
// exist joins with its tag, zero data and the error flag set.
module llc_east_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // North row return
  input  logic         north_valid,
  input  logic [7:0]   north_tag,
  input  logic         north_err,
  input  logic         north_fix,
  input  logic [511:0] north_data,

  // South row return
  input  logic         south_valid,
  input  logic [7:0]   south_tag,
  input  logic         south_err,
  input  logic         south_fix,
  input  logic [511:0] south_data,

  // Missing way return
  input  logic         missing_valid,
  input  logic [7:0]   missing_tag,

  // East port
  output logic         e_rd_valid,
  output logic [511:0] e_rd_data,
  output logic [7:0]   e_rd_tag,
  output logic         e_rd_err,

  // Events
  output logic         data_fix,
  output logic         data_err
);

  logic line_valid;
  logic data_enable;
  logic data_clk;

  assign line_valid = north_valid | south_valid;

  // Data register
  // The gate also opens in the cycle after a line and during reset, so that the data
  // returns to zero while e_rd_valid is low.
  assign data_enable = line_valid | e_rd_valid | ~rst_n;

  llc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      e_rd_data <= '0;
    end else begin
      e_rd_data <= north_data | south_data;
    end
  end

  // Valid, tag, error and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_rd_valid <= 1'b0;
      e_rd_tag <= '0;
      e_rd_err <= 1'b0;
      data_fix <= 1'b0;
      data_err <= 1'b0;
    end else begin
      e_rd_valid <= line_valid | missing_valid;
      e_rd_tag <= north_tag | south_tag | missing_tag;
      e_rd_err <= north_err | south_err | missing_valid;
      data_fix <= north_fix | south_fix;
      data_err <= north_err | south_err;
    end
  end

endmodule
