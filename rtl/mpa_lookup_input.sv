// Lookup input registers

module mpa_lookup_input
  import mpa_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [PORTS-1:0]                 lookup_valid,
  input  logic [PORTS-1:0][TABLE_BITS-1:0] lookup_table,
  input  logic [PORTS-1:0][13:0]           lookup_row,
  input  logic [PORTS-1:0][KEY_BITS-1:0]   lookup_key,

  output logic [PORTS-1:0]                 request_valid,
  output logic [PORTS-1:0][TABLE_BITS-1:0] request_table,
  output logic [PORTS-1:0][13:0]           request_row,
  output logic [PORTS-1:0][KEY_BITS-1:0]   request_key
);

  // Sample request valids
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= '0;
    end else begin
      request_valid <= lookup_valid;
    end
  end

  // Load fields with their valid only
  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (lookup_valid[port]) begin
        request_table[port] <= lookup_table[port];
        request_row[port] <= lookup_row[port];
        request_key[port] <= lookup_key[port];
      end
    end
  end

endmodule
