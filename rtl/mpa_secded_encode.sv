// SEC-DED encoder

module mpa_secded_encode
  import mpa_pkg::*;
(
  input  logic [KEY_BITS-1:0]    key,
  input  logic [ACTION_BITS-1:0] action,
  output logic [ROW_BITS-1:0]    row
);

  assign row = {check_byte({action, key}), action, key};

endmodule
