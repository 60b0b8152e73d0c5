// SEC-DED (72,64) correction of one 64-bit word from its syndrome
module llc_ecc_decode
  import llc_ecc_code_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] data_corrected,
  output logic        error_corrected,
  output logic        error_uncorrectable
);

  logic [63:0] data_flip;
  logic [7:0]  check_flip;

  // Data and check bit columns
  for (genvar i = 0; i < 64; i++) begin : g_data
    localparam logic [7:0] COLUMN = ecc_column(i);

    assign data_flip[i] = syndrome == COLUMN;
  end

  for (genvar r = 0; r < 8; r++) begin : g_check
    assign check_flip[r] = syndrome == 8'(1 << r);
  end

  // A nonzero syndrome that matches no column is a double error, or a wider one that we
  // must not miscorrect.
  assign data_corrected      = data ^ data_flip;
  assign error_corrected     = |data_flip || |check_flip;
  assign error_uncorrectable = |syndrome && !error_corrected;

endmodule
