// Spine station beside a pair of slices

module mpa_spine_station
  import mpa_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Request bundle from TX
  input  logic [PORTS-1:0]                     bundle_west_valid,
  input  logic [PORTS-1:0]                     bundle_east_valid,
  input  logic [PORTS-1:0][LOCAL_BITS-1:0]     bundle_block,
  input  logic [PORTS-1:0][ROW_INDEX_BITS-1:0] bundle_row,
  input  logic [PORTS-1:0][KEY_BITS-1:0]       bundle_key,
  input  logic                                 bundle_write_west,
  input  logic                                 bundle_write_east,
  input  logic [LOCAL_BITS-1:0]                bundle_write_block,
  input  logic [ROW_INDEX_BITS-1:0]            bundle_write_row,
  input  logic [ROW_BITS-1:0]                  bundle_write_data,
  input  logic                                 west_active,
  input  logic                                 east_active,

  // SP registers, one copy for each slice of the pair
  output logic [PORTS-1:0]                     west_valid,
  output logic [PORTS-1:0]                     east_valid,
  // Each port's fields load on a gated clock of their own for each side.
  // verilator lint_off MULTIDRIVEN
  output logic [PORTS-1:0][LOCAL_BITS-1:0]     west_lookup_block,
  output logic [PORTS-1:0][ROW_INDEX_BITS-1:0] west_lookup_row,
  output logic [PORTS-1:0][KEY_BITS-1:0]       west_lookup_key,
  output logic [PORTS-1:0][LOCAL_BITS-1:0]     east_lookup_block,
  output logic [PORTS-1:0][ROW_INDEX_BITS-1:0] east_lookup_row,
  output logic [PORTS-1:0][KEY_BITS-1:0]       east_lookup_key,
  // verilator lint_on MULTIDRIVEN
  output logic                                 write_west,
  output logic                                 write_east,
  output logic [LOCAL_BITS-1:0]                west_write_block,
  output logic [ROW_INDEX_BITS-1:0]            west_write_row,
  output logic [ROW_BITS-1:0]                  west_write_data,
  output logic [LOCAL_BITS-1:0]                east_write_block,
  output logic [ROW_INDEX_BITS-1:0]            east_write_row,
  output logic [ROW_BITS-1:0]                  east_write_data,
  output logic                                 west_clock_enable,
  output logic                                 east_clock_enable,
  output logic                                 west_reset,
  output logic                                 east_reset,

  // Slice results at PS
  input  logic [PORTS-1:0]                  west_hit,
  input  logic [PORTS-1:0][ACTION_BITS-1:0] west_action,
  input  logic [PORTS-1:0]                  west_ecc_error,
  input  logic [PORTS-1:0]                  west_corrected,
  input  logic [PORTS-1:0]                  east_hit,
  input  logic [PORTS-1:0][ACTION_BITS-1:0] east_action,
  input  logic [PORTS-1:0]                  east_ecc_error,
  input  logic [PORTS-1:0]                  east_corrected,

  // Result chain
  input  logic [PORTS-1:0]                  south_hit,
  input  logic [PORTS-1:0][ACTION_BITS-1:0] south_action,
  input  logic [PORTS-1:0]                  south_ecc_error,
  input  logic [PORTS-1:0]                  south_corrected,
  output logic [PORTS-1:0]                  north_hit,
  output logic [PORTS-1:0][ACTION_BITS-1:0] north_action,
  output logic [PORTS-1:0]                  north_ecc_error,
  output logic [PORTS-1:0]                  north_corrected
);

  // A slice stays clocked until its lookup has left PS, that is for the
  // edges PI to PS plus one. The count runs one ahead of the enable flop.
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;
  localparam logic [2:0] RESET_HOLD_CYCLES = 3'd3;

  // PI to PS stages of the slices
  localparam int SELECT_STAGES = 6;

  logic [1:0]                          side_active;
  logic [1:0][2:0]                     drain_count;
  logic [1:0]                          clock_enable;
  logic [PORTS-1:0]                    west_select_sp;
  logic [PORTS-1:0]                    east_select_sp;
  logic [SELECT_STAGES-1:0][PORTS-1:0] west_select;
  logic [SELECT_STAGES-1:0][PORTS-1:0] east_select;
  logic [PORTS-1:0]                    merge_west;
  logic [PORTS-1:0]                    merge_east;
  // Each side's RM registers load on a gated clock of their own for each port.
  // verilator lint_off MULTIDRIVEN
  logic [PORTS-1:0]                    west_merge_hit;
  logic [PORTS-1:0][ACTION_BITS-1:0]   west_merge_action;
  logic [PORTS-1:0]                    west_merge_ecc_error;
  logic [PORTS-1:0]                    west_merge_corrected;
  logic [PORTS-1:0]                    east_merge_hit;
  logic [PORTS-1:0][ACTION_BITS-1:0]   east_merge_action;
  logic [PORTS-1:0]                    east_merge_ecc_error;
  logic [PORTS-1:0]                    east_merge_corrected;
  // verilator lint_on MULTIDRIVEN

  // Register valids for the pair
  always_ff @(posedge clk) begin
    if (reset) begin
      west_valid <= '0;
      east_valid <= '0;
      write_west <= 1'b0;
      write_east <= 1'b0;
    end else begin
      west_valid <= bundle_west_valid;
      east_valid <= bundle_east_valid;
      write_west <= bundle_write_west;
      write_east <= bundle_write_east;
    end
  end

  // Load lookup fields into the copy of the slice that they are addressed to
  // A copy stands beside its own slice's pins, and a slice reads its fields only with its valid.
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic west_clk;
    logic east_clk;

    mpa_clock_gate u_west_clock_gate (
      .clk         (clk),
      .enable      (bundle_west_valid[port]),
      .test_enable (scan_en),
      .gated_clk   (west_clk)
    );

    mpa_clock_gate u_east_clock_gate (
      .clk         (clk),
      .enable      (bundle_east_valid[port]),
      .test_enable (scan_en),
      .gated_clk   (east_clk)
    );

    always_ff @(posedge west_clk) begin
      west_lookup_block[port] <= bundle_block[port];
      west_lookup_row[port] <= bundle_row[port];
      west_lookup_key[port] <= bundle_key[port];
    end

    always_ff @(posedge east_clk) begin
      east_lookup_block[port] <= bundle_block[port];
      east_lookup_row[port] <= bundle_row[port];
      east_lookup_key[port] <= bundle_key[port];
    end
  end

  // Load write fields into the copy of the slice that they are addressed to
  logic west_write_clk;
  logic east_write_clk;

  mpa_clock_gate u_west_write_clock_gate (
    .clk         (clk),
    .enable      (bundle_write_west),
    .test_enable (scan_en),
    .gated_clk   (west_write_clk)
  );

  mpa_clock_gate u_east_write_clock_gate (
    .clk         (clk),
    .enable      (bundle_write_east),
    .test_enable (scan_en),
    .gated_clk   (east_write_clk)
  );

  always_ff @(posedge west_write_clk) begin
    west_write_block <= bundle_write_block;
    west_write_row <= bundle_write_row;
    west_write_data <= bundle_write_data;
  end

  always_ff @(posedge east_write_clk) begin
    east_write_block <= bundle_write_block;
    east_write_row <= bundle_write_row;
    east_write_data <= bundle_write_data;
  end

  // Hold each clock enable through reset and until the slice drains
  assign side_active = {east_active, west_active};

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (reset) begin
        drain_count[side] <= RESET_HOLD_CYCLES;
      end else if (side_active[side]) begin
        drain_count[side] <= DRAIN_CYCLES;
      end else if (drain_count[side] != 3'd0) begin
        drain_count[side] <= drain_count[side] - 3'd1;
      end
      clock_enable[side] <= reset || side_active[side] || drain_count[side] > 3'd1;
    end
  end

  assign west_clock_enable = clock_enable[0];
  assign east_clock_enable = clock_enable[1];

  // Pass the reset to each slice through a flop of its own
  always_ff @(posedge clk) begin
    west_reset <= reset;
    east_reset <= reset;
  end

  // Delay the pair's valids to select the slices' PS outputs
  // The delay starts from twins of the SP valids, so that the valid flops drive only the slice pins.
  always_ff @(posedge clk) begin
    if (reset) begin
      west_select_sp <= '0;
      east_select_sp <= '0;
      west_select <= '0;
      east_select <= '0;
    end else begin
      west_select_sp <= bundle_west_valid;
      east_select_sp <= bundle_east_valid;
      west_select <= {west_select[SELECT_STAGES-2:0], west_select_sp};
      east_select <= {east_select[SELECT_STAGES-2:0], east_select_sp};
    end
  end

  // Register each slice's results at RM, beside that slice's pins
  always_ff @(posedge clk) begin
    if (reset) begin
      merge_west <= '0;
      merge_east <= '0;
    end else begin
      merge_west <= west_select[SELECT_STAGES-1];
      merge_east <= east_select[SELECT_STAGES-1];
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_merge
    logic west_merge_clk;
    logic east_merge_clk;

    mpa_clock_gate u_west_merge_clock_gate (
      .clk         (clk),
      .enable      (west_select[SELECT_STAGES-1][port]),
      .test_enable (scan_en),
      .gated_clk   (west_merge_clk)
    );

    mpa_clock_gate u_east_merge_clock_gate (
      .clk         (clk),
      .enable      (east_select[SELECT_STAGES-1][port]),
      .test_enable (scan_en),
      .gated_clk   (east_merge_clk)
    );

    always_ff @(posedge west_merge_clk) begin
      west_merge_hit[port] <= west_hit[port];
      west_merge_action[port] <= west_action[port];
      west_merge_ecc_error[port] <= west_ecc_error[port];
      west_merge_corrected[port] <= west_corrected[port];
    end

    always_ff @(posedge east_merge_clk) begin
      east_merge_hit[port] <= east_hit[port];
      east_merge_action[port] <= east_action[port];
      east_merge_ecc_error[port] <= east_ecc_error[port];
      east_merge_corrected[port] <= east_corrected[port];
    end
  end

  // Pass the west or the east RM registers, or the chain from the south
  // A port's lookup is served by one slice at most, so the two selects never rise together.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      if (merge_west[port]) begin
        north_hit[port] = west_merge_hit[port];
        north_action[port] = west_merge_action[port];
        north_ecc_error[port] = west_merge_ecc_error[port];
        north_corrected[port] = west_merge_corrected[port];
      end else if (merge_east[port]) begin
        north_hit[port] = east_merge_hit[port];
        north_action[port] = east_merge_action[port];
        north_ecc_error[port] = east_merge_ecc_error[port];
        north_corrected[port] = east_merge_corrected[port];
      end else begin
        north_hit[port] = south_hit[port];
        north_action[port] = south_action[port];
        north_ecc_error[port] = south_ecc_error[port];
        north_corrected[port] = south_corrected[port];
      end
    end
  end

endmodule
