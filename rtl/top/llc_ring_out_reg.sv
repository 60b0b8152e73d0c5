// Ring output register, placed at the east edge
module llc_ring_out_reg (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       byte_valid,
  input  logic [7:0] byte_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data
);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'h00;
    end else begin
      ring_out_valid <= byte_valid;
      ring_out_data  <= byte_valid ? byte_data : 8'h00;
    end
  end

endmodule
