// SEC-DED (72,64) check bits of one 64-bit word
module llc_ecc_encode
  import llc_ecc_code_pkg::*;
(
  input  logic [63:0] data,
  output logic [7:0]  check
);

  for (genvar r = 0; r < 8; r++) begin : g_row
    logic [63:0] row_mask;

    for (genvar i = 0; i < 64; i++) begin : g_bit
      localparam logic [7:0] COLUMN = ecc_column(i);

      assign row_mask[i] = COLUMN[r];
    end

    assign check[r] = ^(data & row_mask);
  end

endmodule
