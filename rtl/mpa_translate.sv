// Translation, collisions and write-lane arbitration

module mpa_translate
  import mpa_pkg::*;
#(
  parameter int PAIRS = NUM_SLICES / 2
)
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Requests from IN, with a copy of table and ordinal for each pair's block compares
  input  logic [PORTS-1:0]                              request_valid,
  input  logic [PORTS-1:0][TABLE_BITS-1:0]              request_table,
  input  logic [PORTS-1:0][13:0]                        request_row,
  input  logic [PORTS-1:0][KEY_BITS-1:0]                request_key,
  input  logic [PAIRS-1:0][PORTS-1:0][TABLE_BITS-1:0]   pair_request_table,
  input  logic [PAIRS-1:0][PORTS-1:0][ORDINAL_BITS-1:0] pair_request_ordinal,

  // Descriptors
  input  logic [BLOCKS-1:0][1:0]              block_state,
  input  logic [BLOCKS-1:0][TABLE_BITS-1:0]   block_table,
  input  logic [BLOCKS-1:0][ORDINAL_BITS-1:0] block_ordinal,

  // Write buffer slots
  input  logic [3:0]                   slot_valid,
  input  logic [3:0][TABLE_BITS-1:0]   slot_table,
  input  logic [3:0][ORDINAL_BITS-1:0] slot_ordinal,
  input  logic [3:0][3:0]              slot_older,
  input  logic [3:0][3:0]              slot_same,
  input  logic [3:0]                   slot_load,
  input  logic [TABLE_BITS-1:0]        input_table,
  input  logic [ORDINAL_BITS-1:0]      input_ordinal,

  // Copies of the slots' fields for each pair's block compares
  input  logic [PAIRS-1:0][3:0]                   pair_slot_load,
  input  logic [PAIRS-1:0][3:0][TABLE_BITS-1:0]   pair_slot_table,
  input  logic [PAIRS-1:0][3:0][ORDINAL_BITS-1:0] pair_slot_ordinal,
  input  logic [PAIRS-1:0][TABLE_BITS-1:0]        pair_input_table,
  input  logic [PAIRS-1:0][ORDINAL_BITS-1:0]      pair_input_ordinal,
  output logic [3:0]                   slot_issue,
  output logic [3:0]                   slot_drop,
  output logic [BLOCK_BITS-1:0]        issue_block,
  output logic [NUM_SLICES-1:0]        issue_slice,

  // Zero-fill from the allocation engine
  input  logic                  fill_valid,
  input  logic [BLOCK_BITS-1:0] fill_block,

  // TX registers
  output logic [PORTS-1:0]                     tx_valid,
  output logic [PORTS-1:0]                     tx_served,
  // Each port's fields load on a gated clock of their own.
  // verilator lint_off MULTIDRIVEN
  output logic [PORTS-1:0][BLOCK_BITS-1:0]     tx_block,
  output logic [PORTS-1:0][ROW_INDEX_BITS-1:0] tx_row,
  output logic [PORTS-1:0][KEY_BITS-1:0]       tx_key,
  // verilator lint_on MULTIDRIVEN
  output logic [PORTS-1:0][NUM_SLICES-1:0]     tx_slice_valid,
  output logic [NUM_SLICES-1:0]                tx_active,
  output logic [PORTS-1:0]                     collision_event
);

  localparam logic [1:0] LIVE = 2'd2;
  localparam int ENTRY_BITS = 1 + TABLE_BITS + ORDINAL_BITS;

  logic [BLOCKS-1:0][ENTRY_BITS-1:0]    descriptor_entry;
  logic [PORTS-1:0]                     lookup_valid;
  // verilator lint_off MULTIDRIVEN
  logic [PORTS-1:0][BLOCKS-1:0]         lookup_match;
  logic [PORTS-1:0][ROW_INDEX_BITS-1:0] lookup_row;
  logic [PORTS-1:0][KEY_BITS-1:0]       lookup_key;
  logic [3:0][BLOCKS-1:0]               slot_match;
  // verilator lint_on MULTIDRIVEN
  logic [BLOCKS-1:0]                    input_match;
  logic                                 input_read;
  logic [3:0]                           kept_read;
  logic [3:0]                           next_slot_read;
  logic [PORTS-1:0]                     lookup_matched;
  logic [PORTS-1:0][BLOCK_BITS-1:0]     lookup_block;
  logic [PORTS-1:0]                     served;
  logic [3:0]                           slot_matched;
  // verilator lint_off MULTIDRIVEN
  logic [3:0][PAIRS-1:0]                slot_found;
  // verilator lint_on MULTIDRIVEN
  logic [3:0][BLOCK_BITS-1:0]           slot_block;
  logic [3:0]                           slot_read;
  logic [3:0]                           slot_behind;
  logic [3:0]                           slot_eligible;
  logic [PORTS-1:0][BLOCKS-1:0]         lower_read;
  logic [BLOCKS-1:0]                    read_blocks;
  logic [PORTS-1:0][NUM_SLICES-1:0]     lookup_slice;
  logic [3:0][NUM_SLICES-1:0]           slot_slice;
  logic [NUM_SLICES-1:0]                fill_slice;
  logic [PORTS-1:0][NUM_SLICES-1:0]     slice_valid;
  logic [NUM_SLICES-1:0]                slice_active;

  // Encode a one-hot match vector
  function automatic logic [BLOCK_BITS-1:0] encode(logic [BLOCKS-1:0] match);
    logic [BLOCK_BITS-1:0] block;
    block = '0;
    for (int index = 0; index < BLOCKS; index++) begin
      if (match[index]) begin
        block = block | BLOCK_BITS'(index);
      end
    end
    return block;
  endfunction

  // Compare with every LIVE descriptor, each block with its pair's copy of table and ordinal
  function automatic logic [BLOCKS-1:0] compare(
    logic [BLOCKS-1:0][ENTRY_BITS-1:0]  entries,
    logic [PAIRS-1:0][TABLE_BITS-1:0]   table_number,
    logic [PAIRS-1:0][ORDINAL_BITS-1:0] ordinal
  );
    logic [BLOCKS-1:0] match;
    int pair;
    for (int block = 0; block < BLOCKS; block++) begin
      pair = (block % NUM_SLICES) / 2;
      match[block] = entries[block] == {1'b1, table_number[pair], ordinal[pair]};
    end
    return match;
  endfunction

  // Pack the compared descriptor fields
  always_comb begin
    for (int block = 0; block < BLOCKS; block++) begin
      descriptor_entry[block] = {block_state[block] == LIVE, block_table[block], block_ordinal[block]};
    end
  end

  // TM for lookups
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= '0;
    end else begin
      lookup_valid <= request_valid;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_tm
    logic tm_clk;

    mpa_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (request_valid[port]),
      .test_enable (scan_en),
      .gated_clk   (tm_clk)
    );

    logic [PAIRS-1:0][TABLE_BITS-1:0]   port_table;
    logic [PAIRS-1:0][ORDINAL_BITS-1:0] port_ordinal;

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      assign port_table[pair] = pair_request_table[pair][port];
      assign port_ordinal[pair] = pair_request_ordinal[pair][port];
    end

    always_ff @(posedge tm_clk) begin
      lookup_match[port] <= compare(descriptor_entry, port_table, port_ordinal);
      lookup_row[port] <= request_row[port][7:0];
      lookup_key[port] <= request_key[port];
    end
  end

  // TM for buffered writes, translated again at every edge.
  // The write entering a slot has a lane of its own, so no select sits ahead of the compares.
  assign input_match = compare(descriptor_entry, pair_input_table, pair_input_ordinal);

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic                               slot_clk;
    logic [PAIRS-1:0][TABLE_BITS-1:0]   copy_table;
    logic [PAIRS-1:0][ORDINAL_BITS-1:0] copy_ordinal;
    logic [BLOCKS-1:0]                  load_select;
    logic [BLOCKS-1:0]                  next_match;

    // Take each block's fields and load select from its pair's copies
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      assign copy_table[pair] = pair_slot_table[pair][slot];
      assign copy_ordinal[pair] = pair_slot_ordinal[pair][slot];
    end

    for (genvar block = 0; block < BLOCKS; block++) begin : g_block
      assign load_select[block] = pair_slot_load[(block % NUM_SLICES) / 2][slot];
    end

    mpa_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_load[slot] || slot_valid[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    assign next_match = (input_match & load_select) |
                        (compare(descriptor_entry, copy_table, copy_ordinal) & ~load_select);

    always_ff @(posedge slot_clk) begin
      slot_match[slot] <= next_match;
    end

    // Flag a match among each pair's blocks.
    // The drop and the lane's choice at TX then read four flags instead of the whole match vector.
    always_ff @(posedge slot_clk) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        slot_found[slot][pair] <= 1'b0;
        for (int block = 0; block < BLOCKS; block++) begin
          if ((block % NUM_SLICES) / 2 == pair && next_match[block]) begin
            slot_found[slot][pair] <= 1'b1;
          end
        end
      end
    end
  end

  // Mark at TM the slots whose block a lookup will read at TX.
  // A lookup and a slot match one block exactly when their tables and ordinals are equal and a block
  // matches, and a slot that matches none is dropped anyway. The lane therefore takes the mark from a
  // register instead of from the match vectors and the TM valids.
  always_comb begin
    input_read = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      if (request_valid[port] && request_table[port] == input_table &&
          request_row[port][13:8] == input_ordinal) begin
        input_read = 1'b1;
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      kept_read[slot] = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        if (request_valid[port] && request_table[port] == slot_table[slot] &&
            request_row[port][13:8] == slot_ordinal[slot]) begin
          kept_read[slot] = 1'b1;
        end
      end
      next_slot_read[slot] = slot_load[slot] ? input_read : kept_read[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_read <= '0;
    end else begin
      slot_read <= next_slot_read;
    end
  end

  // Encode blocks at TX
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      lookup_matched[port] = |lookup_match[port];
      lookup_block[port] = encode(lookup_match[port]);
    end
    for (int slot = 0; slot < 4; slot++) begin
      slot_matched[slot] = |slot_found[slot];
      slot_block[slot] = encode(slot_match[slot]);
    end
  end

  // Gather the blocks read by lower ports.
  // The one-hot vectors keep the block encoders out of the collision path.
  always_comb begin
    read_blocks = '0;
    for (int port = 0; port < PORTS; port++) begin
      lower_read[port] = read_blocks;
      read_blocks = read_blocks | (lookup_match[port] & {BLOCKS{lookup_valid[port]}});
    end
  end

  // Serve the lowest port on a shared block
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      served[port] = lookup_valid[port] && lookup_matched[port] && !(|(lookup_match[port] & lower_read[port]));
    end
  end

  // Drop buffered writes that match no LIVE block
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_drop[slot] = slot_valid[slot] && !slot_matched[slot];
    end
  end

  // Hold back writes to a block read at TX or behind an older write to it
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_behind[slot] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (slot_valid[other] && slot_older[other][slot] && slot_same[other][slot]) begin
          slot_behind[slot] = 1'b1;
        end
      end
      slot_eligible[slot] = slot_valid[slot] && slot_matched[slot] && !slot_read[slot] &&
                            !slot_behind[slot] && !fill_valid;
    end
  end

  // Issue the oldest eligible write
  always_comb begin
    issue_block = '0;
    for (int slot = 0; slot < 4; slot++) begin
      slot_issue[slot] = slot_eligible[slot];
      for (int other = 0; other < 4; other++) begin
        if (slot_eligible[other] && slot_older[other][slot]) begin
          slot_issue[slot] = 1'b0;
        end
      end
      issue_block = issue_block | (slot_block[slot] & {BLOCK_BITS{slot_issue[slot]}});
    end
  end

  // Decode slices from the match vectors
  always_comb begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      for (int port = 0; port < PORTS; port++) begin
        lookup_slice[port][slice] = 1'b0;
      end
      for (int slot = 0; slot < 4; slot++) begin
        slot_slice[slot][slice] = 1'b0;
      end
      for (int block = slice; block < BLOCKS; block += NUM_SLICES) begin
        for (int port = 0; port < PORTS; port++) begin
          lookup_slice[port][slice] = lookup_slice[port][slice] | lookup_match[port][block];
        end
        for (int slot = 0; slot < 4; slot++) begin
          slot_slice[slot][slice] = slot_slice[slot][slice] | slot_match[slot][block];
        end
      end
    end
  end

  // Decode slice valids and clock enables
  always_comb begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      issue_slice[slice] = 1'b0;
      for (int slot = 0; slot < 4; slot++) begin
        issue_slice[slice] = issue_slice[slice] | (slot_issue[slot] && slot_slice[slot][slice]);
      end
      fill_slice[slice] = fill_valid && 32'(fill_block) % NUM_SLICES == slice;
      slice_active[slice] = fill_valid ? fill_slice[slice] : issue_slice[slice];
      for (int port = 0; port < PORTS; port++) begin
        slice_valid[port][slice] = served[port] && lookup_slice[port][slice];
        slice_active[slice] = slice_active[slice] || slice_valid[port][slice];
      end
    end
  end

  // Register TX
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_valid <= '0;
      tx_served <= '0;
      tx_slice_valid <= '0;
      tx_active <= '0;
      collision_event <= '0;
    end else begin
      tx_valid <= lookup_valid;
      tx_served <= served;
      tx_slice_valid <= slice_valid;
      tx_active <= slice_active;
      collision_event <= lookup_valid & lookup_matched & ~served;
    end
  end

  // Load the fields of every valid lookup.
  // A lookup that is not served leaves no slice valid and no record, so its fields are never read,
  // and the served flag, which comes through the match vectors, stays out of the fields' loads.
  for (genvar port = 0; port < PORTS; port++) begin : g_tx
    logic tx_clk;

    mpa_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (lookup_valid[port]),
      .test_enable (scan_en),
      .gated_clk   (tx_clk)
    );

    always_ff @(posedge tx_clk) begin
      tx_block[port] <= lookup_block[port];
      tx_row[port] <= lookup_row[port];
      tx_key[port] <= lookup_key[port];
    end
  end

endmodule
