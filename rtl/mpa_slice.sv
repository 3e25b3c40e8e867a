// Pool slice

module mpa_slice
  import mpa_pkg::*;
(
  input  logic                      clk,
  input  logic                      clock_enable,
  input  logic                      reset,

  input  logic                      lookup0_valid,
  input  logic [LOCAL_BITS-1:0]     lookup0_block,
  input  logic [ROW_INDEX_BITS-1:0] lookup0_row,
  input  logic [KEY_BITS-1:0]       lookup0_key,
  input  logic                      lookup1_valid,
  input  logic [LOCAL_BITS-1:0]     lookup1_block,
  input  logic [ROW_INDEX_BITS-1:0] lookup1_row,
  input  logic [KEY_BITS-1:0]       lookup1_key,
  input  logic                      lookup2_valid,
  input  logic [LOCAL_BITS-1:0]     lookup2_block,
  input  logic [ROW_INDEX_BITS-1:0] lookup2_row,
  input  logic [KEY_BITS-1:0]       lookup2_key,
  input  logic                      lookup3_valid,
  input  logic [LOCAL_BITS-1:0]     lookup3_block,
  input  logic [ROW_INDEX_BITS-1:0] lookup3_row,
  input  logic [KEY_BITS-1:0]       lookup3_key,

  input  logic                      write_valid,
  input  logic [LOCAL_BITS-1:0]     write_block,
  input  logic [ROW_INDEX_BITS-1:0] write_row,
  input  logic [ROW_BITS-1:0]       write_data,

  output logic                      result0_hit,
  output logic [ACTION_BITS-1:0]    result0_action,
  output logic                      result0_ecc_error,
  output logic                      result0_corrected,
  output logic                      result1_hit,
  output logic [ACTION_BITS-1:0]    result1_action,
  output logic                      result1_ecc_error,
  output logic                      result1_corrected,
  output logic                      result2_hit,
  output logic [ACTION_BITS-1:0]    result2_action,
  output logic                      result2_ecc_error,
  output logic                      result2_corrected,
  output logic                      result3_hit,
  output logic [ACTION_BITS-1:0]    result3_action,
  output logic                      result3_ecc_error,
  output logic                      result3_corrected,

  input  logic                      scan_en,
  // The scan chains are stitched in the netlist, so scan_in has no load in the RTL.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // Gate the slice clock
  logic slice_clk;

  mpa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  // Register reset
  logic reset_local;

  always_ff @(posedge slice_clk) begin
    reset_local <= reset;
  end

  // Gather the request ports
  logic [PORTS-1:0]                      lookup_valid;
  logic [PORTS-1:0][LOCAL_BITS-1:0]      lookup_block;
  logic [PORTS-1:0][ROW_INDEX_BITS-1:0]  lookup_row;
  logic [PORTS-1:0][KEY_BITS-1:0]        lookup_key;

  assign lookup_valid = {lookup3_valid, lookup2_valid, lookup1_valid, lookup0_valid};
  assign lookup_block = {lookup3_block, lookup2_block, lookup1_block, lookup0_block};
  assign lookup_row = {lookup3_row, lookup2_row, lookup1_row, lookup0_row};
  assign lookup_key = {lookup3_key, lookup2_key, lookup1_key, lookup0_key};

  // Grant each block
  // Two lookups to one block, or a lookup and the write, never arrive from the pool. Should they
  // arrive, the write is served first, then the lowest port, and every other port returns zeros.
  logic [LOCAL_BLOCKS-1:0][PORTS-1:0] lookup_request;
  logic [LOCAL_BLOCKS-1:0][PORTS-1:0] lookup_grant;
  logic [LOCAL_BLOCKS-1:0]            write_grant;
  logic [LOCAL_BLOCKS-1:0]            access;

  for (genvar block = 0; block < LOCAL_BLOCKS; block++) begin : grant
    assign write_grant[block] = write_valid && (write_block == LOCAL_BITS'(block));

    for (genvar port = 0; port < PORTS; port++) begin : port_grant
      assign lookup_request[block][port] =
        lookup_valid[port] && (lookup_block[port] == LOCAL_BITS'(block));

      if (port == 0) begin : first
        assign lookup_grant[block][port] = lookup_request[block][port] && !write_grant[block];
      end else begin : later
        assign lookup_grant[block][port] = lookup_request[block][port] && !write_grant[block] &&
                                           (lookup_request[block][port-1:0] == '0);
      end
    end

    assign access[block] = write_grant[block] || (lookup_request[block] != '0);
  end

  // Register PI
  // The block decode sits ahead of the port registers, so that the lane clock gates and the
  // macro pins see flops through at most one mux level.
  logic [LOCAL_BLOCKS-1:0][PORTS-1:0]    lookup_grant_pi;
  logic [LOCAL_BLOCKS-1:0]               write_grant_pi;
  logic [LOCAL_BLOCKS-1:0]               access_pi;
  logic [PORTS-1:0][ROW_INDEX_BITS-1:0]  lookup_row_pi;
  logic [PORTS-1:0][KEY_BITS-1:0]        lookup_key_pi;
  logic [ROW_INDEX_BITS-1:0]             write_row_pi;
  logic [ROW_BITS-1:0]                   write_data_pi;

  always_ff @(posedge slice_clk) begin
    if (reset_local) begin
      lookup_grant_pi <= '0;
      write_grant_pi <= '0;
      access_pi <= '0;
    end else begin
      lookup_grant_pi <= lookup_grant;
      write_grant_pi <= write_grant;
      access_pi <= access;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : request
    always_ff @(posedge slice_clk) begin
      if (lookup_valid[port]) begin
        lookup_row_pi[port] <= lookup_row[port];
        lookup_key_pi[port] <= lookup_key[port];
      end
    end
  end

  always_ff @(posedge slice_clk) begin
    if (write_valid) begin
      write_row_pi <= write_row;
      write_data_pi <= write_data;
    end
  end

  // Mark the served ports and their blocks
  logic [PORTS-1:0]                 served;
  logic [PORTS-1:0][LOCAL_BITS-1:0] served_block;

  always_comb begin
    served = '0;
    served_block = '0;
    for (int block = 0; block < LOCAL_BLOCKS; block++) begin
      served |= lookup_grant_pi[block];
      for (int port = 0; port < PORTS; port++) begin
        served_block[port] |= LOCAL_BITS'(block) & {LOCAL_BITS{lookup_grant_pi[block][port]}};
      end
    end
  end

  // Carry port tags from MA to CK
  logic [PORTS-1:0]                  served_ma;
  logic [PORTS-1:0]                  served_mr;
  logic [PORTS-1:0]                  served_ec;
  logic [PORTS-1:0]                  served_ck;
  logic [PORTS-1:0][LOCAL_BITS-1:0]  block_ma;
  logic [PORTS-1:0][LOCAL_BITS-1:0]  block_mr;
  logic [PORTS-1:0][LOCAL_BITS-1:0]  block_ec;
  logic [PORTS-1:0][LOCAL_BITS-1:0]  block_ck;

  always_ff @(posedge slice_clk) begin
    if (reset_local) begin
      served_ma <= '0;
      served_mr <= '0;
      served_ec <= '0;
      served_ck <= '0;
    end else begin
      served_ma <= served;
      served_mr <= served_ma;
      served_ec <= served_mr;
      served_ck <= served_ec;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : tag
    always_ff @(posedge slice_clk) begin
      if (served[port]) begin
        block_ma[port] <= served_block[port];
      end
      if (served_ma[port]) begin
        block_mr[port] <= block_ma[port];
      end
      if (served_mr[port]) begin
        block_ec[port] <= block_mr[port];
      end
      if (served_ec[port]) begin
        block_ck[port] <= block_ec[port];
      end
    end
  end

  // Delay the request keys to MR
  logic [PORTS-1:0][KEY_BITS-1:0] lookup_key_ma;
  logic [PORTS-1:0][KEY_BITS-1:0] lookup_key_mr;

  for (genvar port = 0; port < PORTS; port++) begin : key
    always_ff @(posedge slice_clk) begin
      if (served[port]) begin
        lookup_key_ma[port] <= lookup_key_pi[port];
      end
      if (served_ma[port]) begin
        lookup_key_mr[port] <= lookup_key_ma[port];
      end
    end
  end

  // Block lanes
  lookup_result_t [LOCAL_BLOCKS-1:0] lane_result;

  for (genvar block = 0; block < LOCAL_BLOCKS; block++) begin : lane
    mpa_block_lane u_lane (
      .clk          (slice_clk),
      .reset        (reset_local),
      .scan_en      (scan_en),
      .access       (access_pi[block]),
      .lookup_grant (lookup_grant_pi[block]),
      .lookup_row   (lookup_row_pi),
      .write_grant  (write_grant_pi[block]),
      .write_row    (write_row_pi),
      .write_data   (write_data_pi),
      .lookup_key   (lookup_key_mr),
      .result       (lane_result[block])
    );
  end

  // Select the port results
  // A miss clears the action here rather than in the lanes.
  lookup_result_t [PORTS-1:0] selected;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      selected[port] = '0;
      if (served_ck[port] && !reset_local) begin
        selected[port] = lane_result[block_ck[port]];
        selected[port].action &= {ACTION_BITS{selected[port].hit}};
      end
    end
  end

  // Register PS
  // A port register also loads once after each result and during reset, so that a port without
  // a lookup shows zeros and the register can still be clock gated.
  logic [PORTS-1:0]           loaded_ps;
  lookup_result_t [PORTS-1:0] result_ps;

  always_ff @(posedge slice_clk) begin
    if (reset_local) begin
      loaded_ps <= '0;
    end else begin
      loaded_ps <= served_ck;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : select
    always_ff @(posedge slice_clk) begin
      if (reset_local || served_ck[port] || loaded_ps[port]) begin
        result_ps[port] <= selected[port];
      end
    end
  end

  // Drive the result ports
  assign result0_hit = result_ps[0].hit;
  assign result0_action = result_ps[0].action;
  assign result0_ecc_error = result_ps[0].ecc_error;
  assign result0_corrected = result_ps[0].corrected;
  assign result1_hit = result_ps[1].hit;
  assign result1_action = result_ps[1].action;
  assign result1_ecc_error = result_ps[1].ecc_error;
  assign result1_corrected = result_ps[1].corrected;
  assign result2_hit = result_ps[2].hit;
  assign result2_action = result_ps[2].action;
  assign result2_ecc_error = result_ps[2].ecc_error;
  assign result2_corrected = result_ps[2].corrected;
  assign result3_hit = result_ps[3].hit;
  assign result3_action = result_ps[3].action;
  assign result3_ecc_error = result_ps[3].ecc_error;
  assign result3_corrected = result_ps[3].corrected;

endmodule
