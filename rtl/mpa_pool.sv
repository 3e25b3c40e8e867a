// Table-memory pool top level

module mpa_pool
  import mpa_pkg::*;
(
  input  logic clk,
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic cfg_rst_n,

  // Lookup requests
  input  logic                  lookup0_valid,
  input  logic [TABLE_BITS-1:0] lookup0_table,
  input  logic [13:0]           lookup0_row,
  input  logic [KEY_BITS-1:0]   lookup0_key,
  input  logic                  lookup1_valid,
  input  logic [TABLE_BITS-1:0] lookup1_table,
  input  logic [13:0]           lookup1_row,
  input  logic [KEY_BITS-1:0]   lookup1_key,
  input  logic                  lookup2_valid,
  input  logic [TABLE_BITS-1:0] lookup2_table,
  input  logic [13:0]           lookup2_row,
  input  logic [KEY_BITS-1:0]   lookup2_key,
  input  logic                  lookup3_valid,
  input  logic [TABLE_BITS-1:0] lookup3_table,
  input  logic [13:0]           lookup3_row,
  input  logic [KEY_BITS-1:0]   lookup3_key,

  // Lookup results
  output logic                   result0_valid,
  output logic                   result0_hit,
  output logic [ACTION_BITS-1:0] result0_action,
  output logic                   result0_ecc_error,
  output logic                   result1_valid,
  output logic                   result1_hit,
  output logic [ACTION_BITS-1:0] result1_action,
  output logic                   result1_ecc_error,
  output logic                   result2_valid,
  output logic                   result2_hit,
  output logic [ACTION_BITS-1:0] result2_action,
  output logic                   result2_ecc_error,
  output logic                   result3_valid,
  output logic                   result3_hit,
  output logic [ACTION_BITS-1:0] result3_action,
  output logic                   result3_ecc_error,

  // Entry writes
  input  logic                   write_valid,
  output logic                   write_ready,
  input  logic [TABLE_BITS-1:0]  write_table,
  input  logic [13:0]            write_row,
  input  logic [KEY_BITS-1:0]    write_key,
  input  logic [ACTION_BITS-1:0] write_action,
  input  logic [1:0]             write_inject,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Scan
  // The chains are stitched in the netlist, so scan_in has no load in the RTL.
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [POOL_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [POOL_SCAN_CHAINS-1:0] scan_out
);

  localparam int PAIRS = NUM_SLICES / 2;

  logic reset;
  logic descriptor_reset;
  logic cfg_reset;

  logic [PORTS-1:0]                 lookup_valid;
  logic [PORTS-1:0][TABLE_BITS-1:0] lookup_table;
  logic [PORTS-1:0][13:0]           lookup_row;
  logic [PORTS-1:0][KEY_BITS-1:0]   lookup_key;
  logic [PORTS-1:0]                 request_valid;
  logic [PORTS-1:0][TABLE_BITS-1:0] request_table;
  logic [PORTS-1:0][13:0]           request_row;
  logic [PORTS-1:0][KEY_BITS-1:0]   request_key;
  logic [PAIRS-1:0][PORTS-1:0][TABLE_BITS-1:0]   pair_request_table;
  logic [PAIRS-1:0][PORTS-1:0][ORDINAL_BITS-1:0] pair_request_ordinal;

  logic [BLOCKS-1:0][1:0]              block_state;
  logic [BLOCKS-1:0][TABLE_BITS-1:0]   block_table;
  logic [BLOCKS-1:0][ORDINAL_BITS-1:0] block_ordinal;
  logic [BLOCKS-1:0][BLOCK_BITS-1:0]   block_successor;
  logic [TABLES-1:0][BLOCK_BITS-1:0]   table_head;
  logic [TABLES-1:0][BLOCK_BITS-1:0]   table_tail;
  logic [TABLES-1:0][ORDINAL_BITS:0]   table_length;
  logic [BLOCKS-1:0]                   block_write;
  logic [1:0]                          block_state_value;
  logic [TABLE_BITS-1:0]               block_table_value;
  logic [ORDINAL_BITS-1:0]             block_ordinal_value;
  logic [BLOCKS-1:0]                   successor_write;
  logic [BLOCK_BITS-1:0]               successor_value;
  logic [TABLES-1:0]                   table_write;
  logic [TABLES-1:0]                   head_write;
  logic [BLOCK_BITS-1:0]               table_head_value;
  logic [BLOCK_BITS-1:0]               table_tail_value;
  logic [ORDINAL_BITS:0]               table_length_value;
  logic [BLOCKS-1:0]                   block_clock_enable;
  logic [TABLES-1:0]                   table_clock_enable;

  logic                      fill_valid;
  logic [BLOCK_BITS-1:0]     fill_block;
  logic [ROW_INDEX_BITS-1:0] fill_row;
  logic                      command_valid;
  logic [TABLE_BITS-1:0]     command_table;
  logic                      command_release;
  logic                      command_accept;
  logic                      engine_busy;
  logic [1:0]                last_result;
  logic [BLOCK_BITS-1:0]     last_block;
  logic [BLOCK_BITS:0]       free_count;

  logic [13:0]                  inject_position;
  logic [3:0]                   slot_valid;
  logic [3:0][TABLE_BITS-1:0]   slot_table;
  logic [3:0][ORDINAL_BITS-1:0] slot_ordinal;
  logic [3:0][3:0]              slot_older;
  logic [3:0][3:0]              slot_same;
  logic [3:0]                   slot_load;
  logic [TABLE_BITS-1:0]        input_table;
  logic [ORDINAL_BITS-1:0]      input_ordinal;
  logic [PAIRS-1:0][3:0]                   pair_slot_load;
  logic [PAIRS-1:0][3:0][TABLE_BITS-1:0]   pair_slot_table;
  logic [PAIRS-1:0][3:0][ORDINAL_BITS-1:0] pair_slot_ordinal;
  logic [PAIRS-1:0][TABLE_BITS-1:0]        pair_input_table;
  logic [PAIRS-1:0][ORDINAL_BITS-1:0]      pair_input_ordinal;
  logic [3:0]                   slot_issue;
  logic [3:0]                   slot_drop;
  logic [BLOCK_BITS-1:0]        issue_block;
  logic [NUM_SLICES-1:0]        issue_slice;
  logic [NUM_SLICES-1:0]        lane_slice_valid;
  logic [LOCAL_BITS-1:0]        lane_block;
  logic [ROW_INDEX_BITS-1:0]    lane_row;
  logic [ROW_BITS-1:0]          lane_data;

  logic [PORTS-1:0]                     tx_valid;
  logic [PORTS-1:0]                     tx_served;
  logic [PORTS-1:0][BLOCK_BITS-1:0]     tx_block;
  logic [PORTS-1:0][ROW_INDEX_BITS-1:0] tx_row;
  logic [PORTS-1:0][KEY_BITS-1:0]       tx_key;
  logic [PORTS-1:0][NUM_SLICES-1:0]     tx_slice_valid;
  logic [NUM_SLICES-1:0]                tx_active;
  logic [PORTS-1:0]                     collision_event;

  logic [NUM_SLICES-1:0][PORTS-1:0]                  slice_lookup_valid;
  logic [NUM_SLICES-1:0]                             slice_write_valid;
  logic [NUM_SLICES-1:0]                             slice_clock_enable;
  logic [NUM_SLICES-1:0]                             slice_reset;
  logic [NUM_SLICES-1:0][PORTS-1:0][LOCAL_BITS-1:0]  slice_lookup_block;
  logic [NUM_SLICES-1:0][PORTS-1:0][ROW_INDEX_BITS-1:0] slice_lookup_row;
  logic [NUM_SLICES-1:0][PORTS-1:0][KEY_BITS-1:0]    slice_lookup_key;
  logic [NUM_SLICES-1:0][LOCAL_BITS-1:0]             slice_write_block;
  logic [NUM_SLICES-1:0][ROW_INDEX_BITS-1:0]         slice_write_row;
  logic [NUM_SLICES-1:0][ROW_BITS-1:0]               slice_write_data;
  logic [NUM_SLICES-1:0][PORTS-1:0]                  slice_hit;
  logic [NUM_SLICES-1:0][PORTS-1:0][ACTION_BITS-1:0] slice_action;
  logic [NUM_SLICES-1:0][PORTS-1:0]                  slice_ecc_error;
  logic [NUM_SLICES-1:0][PORTS-1:0]                  slice_corrected;
  logic [PAIRS:0][PORTS-1:0]                         chain_hit;
  logic [PAIRS:0][PORTS-1:0][ACTION_BITS-1:0]        chain_action;
  logic [PAIRS:0][PORTS-1:0]                         chain_ecc_error;
  logic [PAIRS:0][PORTS-1:0]                         chain_corrected;

  logic [PORTS-1:0]                     result_valid;
  logic [PORTS-1:0]                     result_hit;
  logic [PORTS-1:0][ACTION_BITS-1:0]    result_action;
  logic [PORTS-1:0]                     result_ecc_error;
  logic [PORTS-1:0]                     corrected_event;
  logic [PORTS-1:0]                     uncorrectable_event;
  logic [PORTS-1:0][BLOCK_BITS-1:0]     event_block;
  logic [PORTS-1:0][ROW_INDEX_BITS-1:0] event_row;

  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;

  // Synchronise both resets
  mpa_reset_sync u_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (reset)
  );

  mpa_reset_sync u_cfg_reset_sync (
    .clk     (cfg_clk),
    .reset_n (cfg_rst_n),
    .reset   (cfg_reset)
  );

  // Copy the core reset for the descriptors and the register bank.
  // Their reset ends one edge after the pipeline's. No lookup reaches TM and no transfer is
  // performed before then, so the copy only splits the load of the reset net.
  always_ff @(posedge clk) begin
    descriptor_reset <= reset;
  end

  // Gather the lookup ports
  assign lookup_valid = {lookup3_valid, lookup2_valid, lookup1_valid, lookup0_valid};
  assign lookup_table = {lookup3_table, lookup2_table, lookup1_table, lookup0_table};
  assign lookup_row = {lookup3_row, lookup2_row, lookup1_row, lookup0_row};
  assign lookup_key = {lookup3_key, lookup2_key, lookup1_key, lookup0_key};

  // IN
  mpa_lookup_input u_lookup_input (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .lookup_valid         (lookup_valid),
    .lookup_table         (lookup_table),
    .lookup_row           (lookup_row),
    .lookup_key           (lookup_key),
    .request_valid        (request_valid),
    .request_table        (request_table),
    .request_row          (request_row),
    .request_key          (request_key),
    .pair_request_table   (pair_request_table),
    .pair_request_ordinal (pair_request_ordinal)
  );

  // TM and TX
  mpa_translate u_translate (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .request_valid        (request_valid),
    .request_table        (request_table),
    .request_row          (request_row),
    .request_key          (request_key),
    .pair_request_table   (pair_request_table),
    .pair_request_ordinal (pair_request_ordinal),
    .block_state          (block_state),
    .block_table          (block_table),
    .block_ordinal        (block_ordinal),
    .slot_valid           (slot_valid),
    .slot_table           (slot_table),
    .slot_ordinal         (slot_ordinal),
    .slot_older           (slot_older),
    .slot_same            (slot_same),
    .slot_load            (slot_load),
    .input_table          (input_table),
    .input_ordinal        (input_ordinal),
    .pair_slot_load       (pair_slot_load),
    .pair_slot_table      (pair_slot_table),
    .pair_slot_ordinal    (pair_slot_ordinal),
    .pair_input_table     (pair_input_table),
    .pair_input_ordinal   (pair_input_ordinal),
    .slot_issue           (slot_issue),
    .slot_drop            (slot_drop),
    .issue_block          (issue_block),
    .issue_slice          (issue_slice),
    .fill_valid           (fill_valid),
    .fill_block           (fill_block),
    .tx_valid             (tx_valid),
    .tx_served            (tx_served),
    .tx_block             (tx_block),
    .tx_row               (tx_row),
    .tx_key               (tx_key),
    .tx_slice_valid       (tx_slice_valid),
    .tx_active            (tx_active),
    .collision_event      (collision_event)
  );

  // Descriptors and allocation
  mpa_descriptors u_descriptors (
    .clk                 (clk),
    .reset               (descriptor_reset),
    .scan_en             (scan_en),
    .block_clock_enable  (block_clock_enable),
    .table_clock_enable  (table_clock_enable),
    .block_write         (block_write),
    .block_state_value   (block_state_value),
    .block_table_value   (block_table_value),
    .block_ordinal_value (block_ordinal_value),
    .successor_write     (successor_write),
    .successor_value     (successor_value),
    .table_write         (table_write),
    .head_write          (head_write),
    .table_head_value    (table_head_value),
    .table_tail_value    (table_tail_value),
    .table_length_value  (table_length_value),
    .block_state         (block_state),
    .block_table         (block_table),
    .block_ordinal       (block_ordinal),
    .block_successor     (block_successor),
    .table_head          (table_head),
    .table_tail          (table_tail),
    .table_length        (table_length)
  );

  mpa_alloc u_alloc (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .command_valid       (command_valid),
    .access_valid        (access_valid),
    .command_table       (command_table),
    .command_release     (command_release),
    .command_accept      (command_accept),
    .engine_busy         (engine_busy),
    .last_result         (last_result),
    .last_block          (last_block),
    .free_count          (free_count),
    .block_state         (block_state),
    .block_table         (block_table),
    .block_ordinal       (block_ordinal),
    .block_successor     (block_successor),
    .table_tail          (table_tail),
    .table_length        (table_length),
    .block_write         (block_write),
    .block_state_value   (block_state_value),
    .block_table_value   (block_table_value),
    .block_ordinal_value (block_ordinal_value),
    .successor_write     (successor_write),
    .successor_value     (successor_value),
    .table_write         (table_write),
    .head_write          (head_write),
    .table_head_value    (table_head_value),
    .table_tail_value    (table_tail_value),
    .table_length_value  (table_length_value),
    .block_clock_enable  (block_clock_enable),
    .table_clock_enable  (table_clock_enable),
    .fill_valid          (fill_valid),
    .fill_block          (fill_block),
    .fill_row            (fill_row)
  );

  // Write buffer and write lane
  mpa_write_path u_write_path (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .write_valid          (write_valid),
    .write_ready          (write_ready),
    .write_table          (write_table),
    .write_row            (write_row),
    .write_key            (write_key),
    .write_action         (write_action),
    .write_inject         (write_inject),
    .inject_position      (inject_position),
    .slot_valid           (slot_valid),
    .slot_table           (slot_table),
    .slot_ordinal         (slot_ordinal),
    .slot_older           (slot_older),
    .slot_same            (slot_same),
    .slot_load            (slot_load),
    .input_table          (input_table),
    .input_ordinal        (input_ordinal),
    .pair_slot_load       (pair_slot_load),
    .pair_slot_table      (pair_slot_table),
    .pair_slot_ordinal    (pair_slot_ordinal),
    .pair_input_table     (pair_input_table),
    .pair_input_ordinal   (pair_input_ordinal),
    .slot_issue           (slot_issue),
    .slot_drop            (slot_drop),
    .issue_block          (issue_block),
    .issue_slice          (issue_slice),
    .fill_valid           (fill_valid),
    .fill_block           (fill_block),
    .fill_row             (fill_row),
    .lane_slice_valid     (lane_slice_valid),
    .lane_block           (lane_block),
    .lane_row             (lane_row),
    .lane_data            (lane_data)
  );

  // SP, RM and the result chain, one station per pair
  assign chain_hit[0] = '0;
  assign chain_action[0] = '0;
  assign chain_ecc_error[0] = '0;
  assign chain_corrected[0] = '0;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_station
    logic [PORTS-1:0]                 west_valid;
    logic [PORTS-1:0]                 east_valid;
    logic [PORTS-1:0]                 bundle_west_valid;
    logic [PORTS-1:0]                 bundle_east_valid;
    logic [PORTS-1:0][LOCAL_BITS-1:0] bundle_block;

    for (genvar port = 0; port < PORTS; port++) begin : g_port
      assign bundle_west_valid[port] = tx_slice_valid[port][2*pair];
      assign bundle_east_valid[port] = tx_slice_valid[port][2*pair+1];
      assign bundle_block[port] = LOCAL_BITS'(tx_block[port] / NUM_SLICES);
    end

    mpa_spine_station u_station (
      .clk                (clk),
      .reset              (reset),
      .scan_en            (scan_en),
      .bundle_west_valid  (bundle_west_valid),
      .bundle_east_valid  (bundle_east_valid),
      .bundle_block       (bundle_block),
      .bundle_row         (tx_row),
      .bundle_key         (tx_key),
      .bundle_write_west  (lane_slice_valid[2*pair]),
      .bundle_write_east  (lane_slice_valid[2*pair+1]),
      .bundle_write_block (lane_block),
      .bundle_write_row   (lane_row),
      .bundle_write_data  (lane_data),
      .west_active        (tx_active[2*pair]),
      .east_active        (tx_active[2*pair+1]),
      .west_valid         (west_valid),
      .east_valid         (east_valid),
      .west_lookup_block  (slice_lookup_block[2*pair]),
      .west_lookup_row    (slice_lookup_row[2*pair]),
      .west_lookup_key    (slice_lookup_key[2*pair]),
      .east_lookup_block  (slice_lookup_block[2*pair+1]),
      .east_lookup_row    (slice_lookup_row[2*pair+1]),
      .east_lookup_key    (slice_lookup_key[2*pair+1]),
      .write_west         (slice_write_valid[2*pair]),
      .write_east         (slice_write_valid[2*pair+1]),
      .west_write_block   (slice_write_block[2*pair]),
      .west_write_row     (slice_write_row[2*pair]),
      .west_write_data    (slice_write_data[2*pair]),
      .east_write_block   (slice_write_block[2*pair+1]),
      .east_write_row     (slice_write_row[2*pair+1]),
      .east_write_data    (slice_write_data[2*pair+1]),
      .west_clock_enable  (slice_clock_enable[2*pair]),
      .east_clock_enable  (slice_clock_enable[2*pair+1]),
      .west_reset         (slice_reset[2*pair]),
      .east_reset         (slice_reset[2*pair+1]),
      .west_hit           (slice_hit[2*pair]),
      .west_action        (slice_action[2*pair]),
      .west_ecc_error     (slice_ecc_error[2*pair]),
      .west_corrected     (slice_corrected[2*pair]),
      .east_hit           (slice_hit[2*pair+1]),
      .east_action        (slice_action[2*pair+1]),
      .east_ecc_error     (slice_ecc_error[2*pair+1]),
      .east_corrected     (slice_corrected[2*pair+1]),
      .south_hit          (chain_hit[pair]),
      .south_action       (chain_action[pair]),
      .south_ecc_error    (chain_ecc_error[pair]),
      .south_corrected    (chain_corrected[pair]),
      .north_hit          (chain_hit[pair+1]),
      .north_action       (chain_action[pair+1]),
      .north_ecc_error    (chain_ecc_error[pair+1]),
      .north_corrected    (chain_corrected[pair+1])
    );

    assign slice_lookup_valid[2*pair] = west_valid;
    assign slice_lookup_valid[2*pair+1] = east_valid;
  end

  // Record and OUT
  mpa_result_merge u_result_merge (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .record_valid        (tx_valid),
    .record_served       (tx_served),
    .record_block        (tx_block),
    .record_row          (tx_row),
    .chain_hit           (chain_hit[PAIRS]),
    .chain_action        (chain_action[PAIRS]),
    .chain_ecc_error     (chain_ecc_error[PAIRS]),
    .chain_corrected     (chain_corrected[PAIRS]),
    .result_valid        (result_valid),
    .result_hit          (result_hit),
    .result_action       (result_action),
    .result_ecc_error    (result_ecc_error),
    .corrected_event     (corrected_event),
    .uncorrectable_event (uncorrectable_event),
    .event_block         (event_block),
    .event_row           (event_row)
  );

  assign {result3_valid, result2_valid, result1_valid, result0_valid} = result_valid;
  assign {result3_hit, result2_hit, result1_hit, result0_hit} = result_hit;
  assign {result3_action, result2_action, result1_action, result0_action} = result_action;
  assign {result3_ecc_error, result2_ecc_error, result1_ecc_error, result0_ecc_error} = result_ecc_error;

  // Register port and registers
  mpa_reg_port u_reg_port (
    .clk               (clk),
    .reset             (reset),
    .cfg_clk           (cfg_clk),
    .cfg_reset         (cfg_reset),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  mpa_reg_bank u_reg_bank (
    .clk                 (clk),
    .reset               (descriptor_reset),
    .scan_en             (scan_en),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_done         (access_done),
    .access_read_data    (access_read_data),
    .command_valid       (command_valid),
    .command_table       (command_table),
    .command_release     (command_release),
    .command_accept      (command_accept),
    .engine_busy         (engine_busy),
    .last_result         (last_result),
    .last_block          (last_block),
    .free_count          (free_count),
    .block_state         (block_state),
    .block_table         (block_table),
    .block_ordinal       (block_ordinal),
    .block_successor     (block_successor),
    .table_head          (table_head),
    .table_tail          (table_tail),
    .table_length        (table_length),
    .collision_event     (collision_event),
    .dropped_event       (slot_drop),
    .corrected_event     (corrected_event),
    .uncorrectable_event (uncorrectable_event),
    .event_block         (event_block),
    .event_row           (event_row),
    .inject_position     (inject_position)
  );

  // Slices, pair j holding slices 2j (west) and 2j+1 (east)
  // The slices' scan outputs are joined to the pool's chains in the netlist.
  assign scan_out = '0;

  // verilator lint_off PINCONNECTEMPTY

  mpa_slice u_slice0 (
    .clk                (clk),
    .clock_enable       (slice_clock_enable[0]),
    .reset              (slice_reset[0]),
    .lookup0_valid      (slice_lookup_valid[0][0]),
    .lookup0_block      (slice_lookup_block[0][0]),
    .lookup0_row        (slice_lookup_row[0][0]),
    .lookup0_key        (slice_lookup_key[0][0]),
    .lookup1_valid      (slice_lookup_valid[0][1]),
    .lookup1_block      (slice_lookup_block[0][1]),
    .lookup1_row        (slice_lookup_row[0][1]),
    .lookup1_key        (slice_lookup_key[0][1]),
    .lookup2_valid      (slice_lookup_valid[0][2]),
    .lookup2_block      (slice_lookup_block[0][2]),
    .lookup2_row        (slice_lookup_row[0][2]),
    .lookup2_key        (slice_lookup_key[0][2]),
    .lookup3_valid      (slice_lookup_valid[0][3]),
    .lookup3_block      (slice_lookup_block[0][3]),
    .lookup3_row        (slice_lookup_row[0][3]),
    .lookup3_key        (slice_lookup_key[0][3]),
    .write_valid        (slice_write_valid[0]),
    .write_block        (slice_write_block[0]),
    .write_row          (slice_write_row[0]),
    .write_data         (slice_write_data[0]),
    .result0_hit        (slice_hit[0][0]),
    .result0_action     (slice_action[0][0]),
    .result0_ecc_error  (slice_ecc_error[0][0]),
    .result0_corrected  (slice_corrected[0][0]),
    .result1_hit        (slice_hit[0][1]),
    .result1_action     (slice_action[0][1]),
    .result1_ecc_error  (slice_ecc_error[0][1]),
    .result1_corrected  (slice_corrected[0][1]),
    .result2_hit        (slice_hit[0][2]),
    .result2_action     (slice_action[0][2]),
    .result2_ecc_error  (slice_ecc_error[0][2]),
    .result2_corrected  (slice_corrected[0][2]),
    .result3_hit        (slice_hit[0][3]),
    .result3_action     (slice_action[0][3]),
    .result3_ecc_error  (slice_ecc_error[0][3]),
    .result3_corrected  (slice_corrected[0][3]),
    .scan_en            (scan_en),
    .scan_in            ('0),
    .scan_out           ()
  );

  mpa_slice u_slice1 (
    .clk                (clk),
    .clock_enable       (slice_clock_enable[1]),
    .reset              (slice_reset[1]),
    .lookup0_valid      (slice_lookup_valid[1][0]),
    .lookup0_block      (slice_lookup_block[1][0]),
    .lookup0_row        (slice_lookup_row[1][0]),
    .lookup0_key        (slice_lookup_key[1][0]),
    .lookup1_valid      (slice_lookup_valid[1][1]),
    .lookup1_block      (slice_lookup_block[1][1]),
    .lookup1_row        (slice_lookup_row[1][1]),
    .lookup1_key        (slice_lookup_key[1][1]),
    .lookup2_valid      (slice_lookup_valid[1][2]),
    .lookup2_block      (slice_lookup_block[1][2]),
    .lookup2_row        (slice_lookup_row[1][2]),
    .lookup2_key        (slice_lookup_key[1][2]),
    .lookup3_valid      (slice_lookup_valid[1][3]),
    .lookup3_block      (slice_lookup_block[1][3]),
    .lookup3_row        (slice_lookup_row[1][3]),
    .lookup3_key        (slice_lookup_key[1][3]),
    .write_valid        (slice_write_valid[1]),
    .write_block        (slice_write_block[1]),
    .write_row          (slice_write_row[1]),
    .write_data         (slice_write_data[1]),
    .result0_hit        (slice_hit[1][0]),
    .result0_action     (slice_action[1][0]),
    .result0_ecc_error  (slice_ecc_error[1][0]),
    .result0_corrected  (slice_corrected[1][0]),
    .result1_hit        (slice_hit[1][1]),
    .result1_action     (slice_action[1][1]),
    .result1_ecc_error  (slice_ecc_error[1][1]),
    .result1_corrected  (slice_corrected[1][1]),
    .result2_hit        (slice_hit[1][2]),
    .result2_action     (slice_action[1][2]),
    .result2_ecc_error  (slice_ecc_error[1][2]),
    .result2_corrected  (slice_corrected[1][2]),
    .result3_hit        (slice_hit[1][3]),
    .result3_action     (slice_action[1][3]),
    .result3_ecc_error  (slice_ecc_error[1][3]),
    .result3_corrected  (slice_corrected[1][3]),
    .scan_en            (scan_en),
    .scan_in            ('0),
    .scan_out           ()
  );

  mpa_slice u_slice2 (
    .clk                (clk),
    .clock_enable       (slice_clock_enable[2]),
    .reset              (slice_reset[2]),
    .lookup0_valid      (slice_lookup_valid[2][0]),
    .lookup0_block      (slice_lookup_block[2][0]),
    .lookup0_row        (slice_lookup_row[2][0]),
    .lookup0_key        (slice_lookup_key[2][0]),
    .lookup1_valid      (slice_lookup_valid[2][1]),
    .lookup1_block      (slice_lookup_block[2][1]),
    .lookup1_row        (slice_lookup_row[2][1]),
    .lookup1_key        (slice_lookup_key[2][1]),
    .lookup2_valid      (slice_lookup_valid[2][2]),
    .lookup2_block      (slice_lookup_block[2][2]),
    .lookup2_row        (slice_lookup_row[2][2]),
    .lookup2_key        (slice_lookup_key[2][2]),
    .lookup3_valid      (slice_lookup_valid[2][3]),
    .lookup3_block      (slice_lookup_block[2][3]),
    .lookup3_row        (slice_lookup_row[2][3]),
    .lookup3_key        (slice_lookup_key[2][3]),
    .write_valid        (slice_write_valid[2]),
    .write_block        (slice_write_block[2]),
    .write_row          (slice_write_row[2]),
    .write_data         (slice_write_data[2]),
    .result0_hit        (slice_hit[2][0]),
    .result0_action     (slice_action[2][0]),
    .result0_ecc_error  (slice_ecc_error[2][0]),
    .result0_corrected  (slice_corrected[2][0]),
    .result1_hit        (slice_hit[2][1]),
    .result1_action     (slice_action[2][1]),
    .result1_ecc_error  (slice_ecc_error[2][1]),
    .result1_corrected  (slice_corrected[2][1]),
    .result2_hit        (slice_hit[2][2]),
    .result2_action     (slice_action[2][2]),
    .result2_ecc_error  (slice_ecc_error[2][2]),
    .result2_corrected  (slice_corrected[2][2]),
    .result3_hit        (slice_hit[2][3]),
    .result3_action     (slice_action[2][3]),
    .result3_ecc_error  (slice_ecc_error[2][3]),
    .result3_corrected  (slice_corrected[2][3]),
    .scan_en            (scan_en),
    .scan_in            ('0),
    .scan_out           ()
  );

  mpa_slice u_slice3 (
    .clk                (clk),
    .clock_enable       (slice_clock_enable[3]),
    .reset              (slice_reset[3]),
    .lookup0_valid      (slice_lookup_valid[3][0]),
    .lookup0_block      (slice_lookup_block[3][0]),
    .lookup0_row        (slice_lookup_row[3][0]),
    .lookup0_key        (slice_lookup_key[3][0]),
    .lookup1_valid      (slice_lookup_valid[3][1]),
    .lookup1_block      (slice_lookup_block[3][1]),
    .lookup1_row        (slice_lookup_row[3][1]),
    .lookup1_key        (slice_lookup_key[3][1]),
    .lookup2_valid      (slice_lookup_valid[3][2]),
    .lookup2_block      (slice_lookup_block[3][2]),
    .lookup2_row        (slice_lookup_row[3][2]),
    .lookup2_key        (slice_lookup_key[3][2]),
    .lookup3_valid      (slice_lookup_valid[3][3]),
    .lookup3_block      (slice_lookup_block[3][3]),
    .lookup3_row        (slice_lookup_row[3][3]),
    .lookup3_key        (slice_lookup_key[3][3]),
    .write_valid        (slice_write_valid[3]),
    .write_block        (slice_write_block[3]),
    .write_row          (slice_write_row[3]),
    .write_data         (slice_write_data[3]),
    .result0_hit        (slice_hit[3][0]),
    .result0_action     (slice_action[3][0]),
    .result0_ecc_error  (slice_ecc_error[3][0]),
    .result0_corrected  (slice_corrected[3][0]),
    .result1_hit        (slice_hit[3][1]),
    .result1_action     (slice_action[3][1]),
    .result1_ecc_error  (slice_ecc_error[3][1]),
    .result1_corrected  (slice_corrected[3][1]),
    .result2_hit        (slice_hit[3][2]),
    .result2_action     (slice_action[3][2]),
    .result2_ecc_error  (slice_ecc_error[3][2]),
    .result2_corrected  (slice_corrected[3][2]),
    .result3_hit        (slice_hit[3][3]),
    .result3_action     (slice_action[3][3]),
    .result3_ecc_error  (slice_ecc_error[3][3]),
    .result3_corrected  (slice_corrected[3][3]),
    .scan_en            (scan_en),
    .scan_in            ('0),
    .scan_out           ()
  );

  // Upper two pairs of the eight-slice pool
  if (NUM_SLICES == 8) begin : upper_pairs
    mpa_slice u_slice4 (
      .clk                (clk),
      .clock_enable       (slice_clock_enable[4]),
      .reset              (slice_reset[4]),
      .lookup0_valid      (slice_lookup_valid[4][0]),
      .lookup0_block      (slice_lookup_block[4][0]),
      .lookup0_row        (slice_lookup_row[4][0]),
      .lookup0_key        (slice_lookup_key[4][0]),
      .lookup1_valid      (slice_lookup_valid[4][1]),
      .lookup1_block      (slice_lookup_block[4][1]),
      .lookup1_row        (slice_lookup_row[4][1]),
      .lookup1_key        (slice_lookup_key[4][1]),
      .lookup2_valid      (slice_lookup_valid[4][2]),
      .lookup2_block      (slice_lookup_block[4][2]),
      .lookup2_row        (slice_lookup_row[4][2]),
      .lookup2_key        (slice_lookup_key[4][2]),
      .lookup3_valid      (slice_lookup_valid[4][3]),
      .lookup3_block      (slice_lookup_block[4][3]),
      .lookup3_row        (slice_lookup_row[4][3]),
      .lookup3_key        (slice_lookup_key[4][3]),
      .write_valid        (slice_write_valid[4]),
      .write_block        (slice_write_block[4]),
      .write_row          (slice_write_row[4]),
      .write_data         (slice_write_data[4]),
      .result0_hit        (slice_hit[4][0]),
      .result0_action     (slice_action[4][0]),
      .result0_ecc_error  (slice_ecc_error[4][0]),
      .result0_corrected  (slice_corrected[4][0]),
      .result1_hit        (slice_hit[4][1]),
      .result1_action     (slice_action[4][1]),
      .result1_ecc_error  (slice_ecc_error[4][1]),
      .result1_corrected  (slice_corrected[4][1]),
      .result2_hit        (slice_hit[4][2]),
      .result2_action     (slice_action[4][2]),
      .result2_ecc_error  (slice_ecc_error[4][2]),
      .result2_corrected  (slice_corrected[4][2]),
      .result3_hit        (slice_hit[4][3]),
      .result3_action     (slice_action[4][3]),
      .result3_ecc_error  (slice_ecc_error[4][3]),
      .result3_corrected  (slice_corrected[4][3]),
      .scan_en            (scan_en),
      .scan_in            ('0),
      .scan_out           ()
    );

    mpa_slice u_slice5 (
      .clk                (clk),
      .clock_enable       (slice_clock_enable[5]),
      .reset              (slice_reset[5]),
      .lookup0_valid      (slice_lookup_valid[5][0]),
      .lookup0_block      (slice_lookup_block[5][0]),
      .lookup0_row        (slice_lookup_row[5][0]),
      .lookup0_key        (slice_lookup_key[5][0]),
      .lookup1_valid      (slice_lookup_valid[5][1]),
      .lookup1_block      (slice_lookup_block[5][1]),
      .lookup1_row        (slice_lookup_row[5][1]),
      .lookup1_key        (slice_lookup_key[5][1]),
      .lookup2_valid      (slice_lookup_valid[5][2]),
      .lookup2_block      (slice_lookup_block[5][2]),
      .lookup2_row        (slice_lookup_row[5][2]),
      .lookup2_key        (slice_lookup_key[5][2]),
      .lookup3_valid      (slice_lookup_valid[5][3]),
      .lookup3_block      (slice_lookup_block[5][3]),
      .lookup3_row        (slice_lookup_row[5][3]),
      .lookup3_key        (slice_lookup_key[5][3]),
      .write_valid        (slice_write_valid[5]),
      .write_block        (slice_write_block[5]),
      .write_row          (slice_write_row[5]),
      .write_data         (slice_write_data[5]),
      .result0_hit        (slice_hit[5][0]),
      .result0_action     (slice_action[5][0]),
      .result0_ecc_error  (slice_ecc_error[5][0]),
      .result0_corrected  (slice_corrected[5][0]),
      .result1_hit        (slice_hit[5][1]),
      .result1_action     (slice_action[5][1]),
      .result1_ecc_error  (slice_ecc_error[5][1]),
      .result1_corrected  (slice_corrected[5][1]),
      .result2_hit        (slice_hit[5][2]),
      .result2_action     (slice_action[5][2]),
      .result2_ecc_error  (slice_ecc_error[5][2]),
      .result2_corrected  (slice_corrected[5][2]),
      .result3_hit        (slice_hit[5][3]),
      .result3_action     (slice_action[5][3]),
      .result3_ecc_error  (slice_ecc_error[5][3]),
      .result3_corrected  (slice_corrected[5][3]),
      .scan_en            (scan_en),
      .scan_in            ('0),
      .scan_out           ()
    );

    mpa_slice u_slice6 (
      .clk                (clk),
      .clock_enable       (slice_clock_enable[6]),
      .reset              (slice_reset[6]),
      .lookup0_valid      (slice_lookup_valid[6][0]),
      .lookup0_block      (slice_lookup_block[6][0]),
      .lookup0_row        (slice_lookup_row[6][0]),
      .lookup0_key        (slice_lookup_key[6][0]),
      .lookup1_valid      (slice_lookup_valid[6][1]),
      .lookup1_block      (slice_lookup_block[6][1]),
      .lookup1_row        (slice_lookup_row[6][1]),
      .lookup1_key        (slice_lookup_key[6][1]),
      .lookup2_valid      (slice_lookup_valid[6][2]),
      .lookup2_block      (slice_lookup_block[6][2]),
      .lookup2_row        (slice_lookup_row[6][2]),
      .lookup2_key        (slice_lookup_key[6][2]),
      .lookup3_valid      (slice_lookup_valid[6][3]),
      .lookup3_block      (slice_lookup_block[6][3]),
      .lookup3_row        (slice_lookup_row[6][3]),
      .lookup3_key        (slice_lookup_key[6][3]),
      .write_valid        (slice_write_valid[6]),
      .write_block        (slice_write_block[6]),
      .write_row          (slice_write_row[6]),
      .write_data         (slice_write_data[6]),
      .result0_hit        (slice_hit[6][0]),
      .result0_action     (slice_action[6][0]),
      .result0_ecc_error  (slice_ecc_error[6][0]),
      .result0_corrected  (slice_corrected[6][0]),
      .result1_hit        (slice_hit[6][1]),
      .result1_action     (slice_action[6][1]),
      .result1_ecc_error  (slice_ecc_error[6][1]),
      .result1_corrected  (slice_corrected[6][1]),
      .result2_hit        (slice_hit[6][2]),
      .result2_action     (slice_action[6][2]),
      .result2_ecc_error  (slice_ecc_error[6][2]),
      .result2_corrected  (slice_corrected[6][2]),
      .result3_hit        (slice_hit[6][3]),
      .result3_action     (slice_action[6][3]),
      .result3_ecc_error  (slice_ecc_error[6][3]),
      .result3_corrected  (slice_corrected[6][3]),
      .scan_en            (scan_en),
      .scan_in            ('0),
      .scan_out           ()
    );

    mpa_slice u_slice7 (
      .clk                (clk),
      .clock_enable       (slice_clock_enable[7]),
      .reset              (slice_reset[7]),
      .lookup0_valid      (slice_lookup_valid[7][0]),
      .lookup0_block      (slice_lookup_block[7][0]),
      .lookup0_row        (slice_lookup_row[7][0]),
      .lookup0_key        (slice_lookup_key[7][0]),
      .lookup1_valid      (slice_lookup_valid[7][1]),
      .lookup1_block      (slice_lookup_block[7][1]),
      .lookup1_row        (slice_lookup_row[7][1]),
      .lookup1_key        (slice_lookup_key[7][1]),
      .lookup2_valid      (slice_lookup_valid[7][2]),
      .lookup2_block      (slice_lookup_block[7][2]),
      .lookup2_row        (slice_lookup_row[7][2]),
      .lookup2_key        (slice_lookup_key[7][2]),
      .lookup3_valid      (slice_lookup_valid[7][3]),
      .lookup3_block      (slice_lookup_block[7][3]),
      .lookup3_row        (slice_lookup_row[7][3]),
      .lookup3_key        (slice_lookup_key[7][3]),
      .write_valid        (slice_write_valid[7]),
      .write_block        (slice_write_block[7]),
      .write_row          (slice_write_row[7]),
      .write_data         (slice_write_data[7]),
      .result0_hit        (slice_hit[7][0]),
      .result0_action     (slice_action[7][0]),
      .result0_ecc_error  (slice_ecc_error[7][0]),
      .result0_corrected  (slice_corrected[7][0]),
      .result1_hit        (slice_hit[7][1]),
      .result1_action     (slice_action[7][1]),
      .result1_ecc_error  (slice_ecc_error[7][1]),
      .result1_corrected  (slice_corrected[7][1]),
      .result2_hit        (slice_hit[7][2]),
      .result2_action     (slice_action[7][2]),
      .result2_ecc_error  (slice_ecc_error[7][2]),
      .result2_corrected  (slice_corrected[7][2]),
      .result3_hit        (slice_hit[7][3]),
      .result3_action     (slice_action[7][3]),
      .result3_ecc_error  (slice_ecc_error[7][3]),
      .result3_corrected  (slice_corrected[7][3]),
      .scan_en            (scan_en),
      .scan_in            ('0),
      .scan_out           ()
    );
  end

  // verilator lint_on PINCONNECTEMPTY

endmodule
