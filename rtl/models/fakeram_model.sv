// Behaviour shared by the simulation models of the kit's fakeram macros
module fakeram_model #(
  parameter int WORDS = 256,
  parameter int BITS = 64
) (
  output logic [BITS-1:0]          rd_out,
  input  logic [$clog2(WORDS)-1:0] addr_in,
  input  logic                     we_in,
  input  logic [BITS-1:0]          wd_in,
  input  logic                     clk,
  input  logic                     ce_in
);

  logic [BITS-1:0] memory [0:WORDS-1];

  // Read before write, and an undefined output after a cycle without enable, as the
  // kit's own models do.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
