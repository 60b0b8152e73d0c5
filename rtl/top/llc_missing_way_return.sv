// Delay line that returns reads of missing ways at the normal read latency
module llc_missing_way_return #(
  parameter int DEPTH = 6
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       read_valid,
  input  logic [7:0] read_tag,
  output logic       return_valid,
  output logic [7:0] return_tag
);

  logic [DEPTH-1:0]      valid_stage;
  logic [DEPTH-1:0][7:0] tag_stage;

  // Tags are zero while not valid, so the east register can OR them in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
      tag_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[DEPTH-2:0], read_valid};
      tag_stage <= {tag_stage[DEPTH-2:0], read_valid ? read_tag : 8'd0};
    end
  end

  assign return_valid = valid_stage[DEPTH-1];
  assign return_tag = tag_stage[DEPTH-1];

endmodule
