// SEC-DED syndrome

module mpa_secded_check
  import mpa_pkg::*;
(
  input  logic [ROW_BITS-1:0]     row,
  output logic [HAMMING_BITS-1:0] syndrome,
  output logic                    parity_error
);

  assign syndrome = hamming_bits(row[DATA_BITS-1:0]) ^ row[ROW_BITS-2:DATA_BITS];

  // Check even parity over the whole stored row
  assign parity_error = ^row;

endmodule
