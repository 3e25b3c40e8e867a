// Block lane

module mpa_block_lane
  import mpa_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // Access in PI
  input  logic                                  access,
  input  logic [PORTS-1:0]                      lookup_grant,
  input  logic [PORTS-1:0][ROW_INDEX_BITS-1:0]  lookup_row,
  input  logic                                  write_grant,
  input  logic [ROW_INDEX_BITS-1:0]             write_row,
  input  logic [ROW_BITS-1:0]                   write_data,

  // Request keys in MR
  input  logic [PORTS-1:0][KEY_BITS-1:0]        lookup_key,

  // Block result in CK
  output lookup_result_t                        result
);

  // Steer the granted row
  logic [ROW_INDEX_BITS-1:0] address;

  always_comb begin
    address = write_row & {ROW_INDEX_BITS{write_grant}};
    for (int port = 0; port < PORTS; port++) begin
      address |= lookup_row[port] & {ROW_INDEX_BITS{lookup_grant[port]}};
    end
  end

  // Clock the macros only on an access
  logic macro_clk;

  mpa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // Macros
  logic [ROW_BITS-1:0] read_data;

  mpa_sram_256x64 u_low (
    .clk        (macro_clk),
    .enable     (access),
    .write      (write_grant),
    .address    (address),
    .write_data (write_data[63:0]),
    .read_data  (read_data[63:0])
  );

  mpa_sram_256x64 u_high (
    .clk        (macro_clk),
    .enable     (access),
    .write      (write_grant),
    .address    (address),
    .write_data (write_data[127:64]),
    .read_data  (read_data[127:64])
  );

  // Track the reading port through MA and MR
  logic [PORTS-1:0] port_ma;
  logic [PORTS-1:0] port_mr;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_ma <= '0;
      port_mr <= '0;
    end else begin
      port_ma <= lookup_grant;
      port_mr <= port_ma;
    end
  end

  // Capture read data in MR
  logic [ROW_BITS-1:0] row_mr;

  always_ff @(posedge clk) begin
    if (port_ma != '0) begin
      row_mr <= read_data;
    end
  end

  // Select the request key of the reading port
  logic [KEY_BITS-1:0] key_mr;

  always_comb begin
    key_mr = '0;
    for (int port = 0; port < PORTS; port++) begin
      key_mr |= lookup_key[port] & {KEY_BITS{port_mr[port]}};
    end
  end

  // Compute the syndrome
  logic [HAMMING_BITS-1:0] syndrome;
  logic                    parity_error;

  mpa_secded_check u_check (
    .row          (row_mr),
    .syndrome     (syndrome),
    .parity_error (parity_error)
  );

  // Register EC
  // The key leaves MR as its difference from the stored key, so the request key needs no EC copy.
  logic                    valid_ec;
  logic [KEY_BITS-1:0]     key_difference_ec;
  logic [ACTION_BITS-1:0]  action_ec;
  logic [HAMMING_BITS-1:0] syndrome_ec;
  logic                    parity_error_ec;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_ec <= 1'b0;
    end else begin
      valid_ec <= port_mr != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (port_mr != '0) begin
      key_difference_ec <= row_mr[KEY_BITS-1:0] ^ key_mr;
      action_ec <= row_mr[DATA_BITS-1:KEY_BITS];
      syndrome_ec <= syndrome;
      parity_error_ec <= parity_error;
    end
  end

  // Decode the error
  logic [DATA_BITS-1:0] error_mask;
  logic                 corrected;
  logic                 uncorrectable;

  mpa_secded_correct u_correct (
    .syndrome      (syndrome_ec),
    .parity_error  (parity_error_ec),
    .error_mask    (error_mask),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  // Compare the corrected key and action
  // The corrected key equals the request key when the difference equals the correction mask.
  logic                   key_match;
  logic [ACTION_BITS-1:0] action;
  logic                   hit;

  assign key_match = key_difference_ec == error_mask[KEY_BITS-1:0];
  assign action = action_ec ^ error_mask[DATA_BITS-1:KEY_BITS];
  assign hit = !uncorrectable && key_match && (action != '0);

  // Register CK
  // The action leaves unmasked to keep the fan-out of hit off this path.
  always_ff @(posedge clk) begin
    if (valid_ec) begin
      result.hit <= hit;
      result.action <= action;
      result.ecc_error <= uncorrectable;
      result.corrected <= corrected;
    end
  end

endmodule
