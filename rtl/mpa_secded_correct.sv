// SEC-DED error decode

module mpa_secded_correct
  import mpa_pkg::*;
(
  input  logic [HAMMING_BITS-1:0] syndrome,
  input  logic                    parity_error,
  output logic [DATA_BITS-1:0]    error_mask,
  output logic                    corrected,
  output logic                    uncorrectable
);

  // Flag single and double errors
  assign corrected = parity_error;
  assign uncorrectable = !parity_error && (syndrome != '0);

  // Point at the failing data bit
  // A syndrome that names a Hamming position, or zero with a parity error, leaves the data as it is.
  for (genvar index = 0; index < DATA_BITS; index++) begin : mask
    localparam logic [HAMMING_BITS-1:0] POSITION = data_position(index);
    assign error_mask[index] = parity_error && (syndrome == POSITION);
  end

endmodule
