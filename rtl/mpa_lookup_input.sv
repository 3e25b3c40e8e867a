// Lookup input registers

module mpa_lookup_input
  import mpa_pkg::*;
#(
  parameter int PAIRS = NUM_SLICES / 2
)
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic [PORTS-1:0]                 lookup_valid,
  input  logic [PORTS-1:0][TABLE_BITS-1:0] lookup_table,
  input  logic [PORTS-1:0][13:0]           lookup_row,
  input  logic [PORTS-1:0][KEY_BITS-1:0]   lookup_key,

  output logic [PORTS-1:0]                 request_valid,
  // Each port's fields load on a gated clock of their own.
  // verilator lint_off MULTIDRIVEN
  output logic [PORTS-1:0][TABLE_BITS-1:0] request_table,
  output logic [PORTS-1:0][13:0]           request_row,
  output logic [PORTS-1:0][KEY_BITS-1:0]   request_key,
  output logic [PAIRS-1:0][PORTS-1:0][TABLE_BITS-1:0]   pair_request_table,
  output logic [PAIRS-1:0][PORTS-1:0][ORDINAL_BITS-1:0] pair_request_ordinal
  // verilator lint_on MULTIDRIVEN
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
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic port_clk;

    mpa_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (lookup_valid[port]),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      request_table[port] <= lookup_table[port];
      request_row[port] <= lookup_row[port];
      request_key[port] <= lookup_key[port];
    end

    // Copy table and ordinal for each pair's 16 block compares.
    // One register drove all 64 compares through 300 to 480 ps of buffers, so each pair's
    // compares have their own copy, which synthesis keeps as a register of its own.
    always_ff @(posedge port_clk) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_request_table[pair][port] <= lookup_table[port];
        pair_request_ordinal[pair][port] <= lookup_row[port][13:8];
      end
    end
  end

endmodule
