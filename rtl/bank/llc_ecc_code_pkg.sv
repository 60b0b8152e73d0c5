// Hsiao SEC-DED (72,64) parity-check matrix
package llc_ecc_code_pkg;

  // Column of a data bit in the parity-check matrix. Bits 0 to 55 take the 56 columns of
  // weight three in lexicographic order and bits 56 to 63 the columns of five cyclically
  // adjacent rows, so every check bit covers 26 data bits. Check bit r has the column 1 << r.
  function automatic logic [7:0] ecc_column(input int index);
    logic [7:0] column;
    int         count;

    column = 8'd0;
    count  = 0;
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        for (int c = b + 1; c < 8; c++) begin
          if (count == index) begin
            column = 8'((1 << a) | (1 << b) | (1 << c));
          end
          count++;
        end
      end
    end

    if (index >= 56) begin
      column = 8'((16'h1f1f << (index - 56)) >> 8);
    end

    return column;
  endfunction

endpackage
