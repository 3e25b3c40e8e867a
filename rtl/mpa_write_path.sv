// Entry write path and write lane

module mpa_write_path
  import mpa_pkg::*;
#(
  parameter int PAIRS = NUM_SLICES / 2
)
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Write port
  input  logic                   write_valid,
  output logic                   write_ready,
  input  logic [TABLE_BITS-1:0]  write_table,
  input  logic [13:0]            write_row,
  input  logic [KEY_BITS-1:0]    write_key,
  input  logic [ACTION_BITS-1:0] write_action,
  input  logic [1:0]             write_inject,
  input  logic [13:0]            inject_position,

  // Buffer slots seen by the translation
  output logic [3:0]                   slot_valid,
  // Each slot loads on a gated clock of its own.
  // verilator lint_off MULTIDRIVEN
  output logic [3:0][TABLE_BITS-1:0]   slot_table,
  output logic [3:0][ORDINAL_BITS-1:0] slot_ordinal,
  output logic [PAIRS-1:0][3:0][TABLE_BITS-1:0]   pair_slot_table,
  output logic [PAIRS-1:0][3:0][ORDINAL_BITS-1:0] pair_slot_ordinal,
  // verilator lint_on MULTIDRIVEN
  output logic [3:0][3:0]              slot_older,
  output logic [3:0][3:0]              slot_same,
  output logic [3:0]                   slot_load,
  output logic [TABLE_BITS-1:0]        input_table,
  output logic [ORDINAL_BITS-1:0]      input_ordinal,

  // Copies for each pair's block compares
  output logic [PAIRS-1:0][3:0]                   pair_slot_load,
  output logic [PAIRS-1:0][TABLE_BITS-1:0]        pair_input_table,
  output logic [PAIRS-1:0][ORDINAL_BITS-1:0]      pair_input_ordinal,
  input  logic [3:0]                   slot_issue,
  input  logic [3:0]                   slot_drop,
  input  logic [BLOCK_BITS-1:0]        issue_block,
  input  logic [NUM_SLICES-1:0]        issue_slice,

  // Zero-fill from the allocation engine
  input  logic                      fill_valid,
  input  logic [BLOCK_BITS-1:0]     fill_block,
  input  logic [ROW_INDEX_BITS-1:0] fill_row,

  // Write lane at TX
  output logic [NUM_SLICES-1:0]     lane_slice_valid,
  output logic [LOCAL_BITS-1:0]     lane_block,
  output logic [ROW_INDEX_BITS-1:0] lane_row,
  output logic [ROW_BITS-1:0]       lane_data
);

  logic [13:0]                    input_row;
  logic [KEY_BITS-1:0]            input_key;
  logic [ACTION_BITS-1:0]         input_action;
  logic [1:0]                     input_inject;
  logic [13:0]                    input_position;
  logic                           input_valid;
  logic [PAIRS-1:0]               pair_input_valid;
  logic [PAIRS-1:0][3:0]          pair_slot_valid;
  logic                           accept;
  logic                           buffer_ready;
  logic [2:0]                     departures;
  logic [2:0]                     remaining;
  logic [2:0]                     occupancy;
  logic [ROW_BITS-1:0]            encoded_row;
  logic [ROW_BITS-1:0]            first_flip;
  logic [ROW_BITS-1:0]            second_flip;
  logic [ROW_BITS-1:0]            flip_mask;
  // verilator lint_off MULTIDRIVEN
  logic [3:0][ROW_INDEX_BITS-1:0] slot_row;
  logic [3:0][ROW_BITS-1:0]       slot_data;
  // verilator lint_on MULTIDRIVEN
  logic                           lane_next_valid;
  logic [BLOCK_BITS-1:0]          lane_next_block;
  logic [ROW_INDEX_BITS-1:0]      issue_row;
  logic [ROW_BITS-1:0]            issue_data;

  assign accept = write_valid && write_ready;

  // Register accepted writes with the inject position of that cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // Open the input gate on write_valid alone.
  // The registers are read only at the edge after a write is accepted, so a load without
  // acceptance is harmless, and the gate's enable, due early, does not wait for ready.
  logic input_clk;

  mpa_clock_gate u_input_clock_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_table <= write_table;
    input_row <= write_row;
    input_key <= write_key;
    input_action <= write_action;
    input_inject <= write_inject;
    input_position <= inject_position;
  end

  // Copy the table and ordinal for each pair's block compares
  always_ff @(posedge input_clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_input_table[pair] <= write_table;
      pair_input_ordinal[pair] <= write_row[13:8];
    end
  end

  // Count accepted writes not yet issued or dropped
  always_comb begin
    occupancy = {2'b00, input_valid};
    for (int slot = 0; slot < 4; slot++) begin
      occupancy = occupancy + {2'b00, slot_valid[slot]};
    end
  end

  // Raise ready while fewer than four writes stay after this edge
  always_comb begin
    departures = {2'b00, |slot_issue};
    for (int slot = 0; slot < 4; slot++) begin
      departures = departures + {2'b00, slot_drop[slot]};
    end
    remaining = occupancy - departures;
  end

  always_ff @(posedge clk) begin
    buffer_ready <= reset || remaining <= 3'd2 || (remaining == 3'd3 && !accept);
  end

  // Force ready low by the synchronised reset itself.
  // Ready then falls and rises with the core's reset register, so no write is taken at an edge
  // that clears the buffer and the first write is taken at the core's first edge out of reset.
  assign write_ready = buffer_ready && !reset;

  // Encode the row and apply the injected flips
  mpa_secded_encode u_encode (
    .key    (input_key),
    .action (input_action),
    .row    (encoded_row)
  );

  always_comb begin
    first_flip = '0;
    second_flip = '0;
    first_flip[input_position[6:0]] = 1'b1;
    second_flip[input_position[13:7]] = 1'b1;
    case (input_inject)
      2'd1:    flip_mask = first_flip;
      2'd2:    flip_mask = first_flip ^ second_flip;
      default: flip_mask = '0;
    endcase
  end

  // Translate the registered write in its own lane
  assign input_ordinal = input_row[13:8];

  // Move the registered write into the lowest free slot.
  // A free slot always exists because occupancy never exceeds four.
  function automatic logic [3:0] lowest_free(logic [3:0] valid, logic load);
    logic [3:0] select;
    select = '0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (!valid[slot]) begin
        select = '0;
        select[slot] = load;
      end
    end
    return select;
  endfunction

  assign slot_load = lowest_free(slot_valid, input_valid);

  // Update slot valids
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (reset) begin
        slot_valid[slot] <= 1'b0;
      end else if (slot_load[slot]) begin
        slot_valid[slot] <= 1'b1;
      end else if (slot_issue[slot] || slot_drop[slot]) begin
        slot_valid[slot] <= 1'b0;
      end
    end
  end

  // Copy the input valid and the slot valids for each pair's load selects
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (reset) begin
        pair_input_valid[pair] <= 1'b0;
      end else begin
        pair_input_valid[pair] <= accept;
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (reset) begin
          pair_slot_valid[pair][slot] <= 1'b0;
        end else if (slot_load[slot]) begin
          pair_slot_valid[pair][slot] <= 1'b1;
        end else if (slot_issue[slot] || slot_drop[slot]) begin
          pair_slot_valid[pair][slot] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_slot_load[pair] = lowest_free(pair_slot_valid[pair], pair_input_valid[pair]);
    end
  end

  // Load slot contents
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic slot_clk;

    mpa_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_table[slot] <= input_table;
      slot_ordinal[slot] <= input_ordinal;
      slot_row[slot] <= input_row[7:0];
      slot_data[slot] <= encoded_row ^ flip_mask;
    end

    always_ff @(posedge slot_clk) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_slot_table[pair][slot] <= pair_input_table[pair];
        pair_slot_ordinal[pair][slot] <= pair_input_ordinal[pair];
      end
    end
  end

  // Track age, a new entry being younger than every other slot
  logic age_clk;

  mpa_clock_gate u_age_clock_gate (
    .clk         (clk),
    .enable      (reset || input_valid),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int other = 0; other < 4; other++) begin
        if (reset) begin
          slot_older[other][slot] <= 1'b0;
        end else if (slot_load[slot] && other != slot) begin
          slot_older[other][slot] <= 1'b1;
          slot_older[slot][other] <= 1'b0;
        end
      end
    end
  end

  // Note which slots hold the same table and ordinal, as a write enters.
  // The lane then orders writes to one block from registers, not from compares of the slots.
  always_ff @(posedge age_clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int other = 0; other < 4; other++) begin
        if (reset) begin
          slot_same[other][slot] <= 1'b0;
        end else if (slot_load[slot] && other != slot) begin
          slot_same[other][slot] <= input_table == slot_table[other] && input_ordinal == slot_ordinal[other];
          slot_same[slot][other] <= input_table == slot_table[other] && input_ordinal == slot_ordinal[other];
        end
      end
    end
  end

  // Select the issued slot
  always_comb begin
    issue_row = '0;
    issue_data = '0;
    for (int slot = 0; slot < 4; slot++) begin
      issue_row = issue_row | (slot_row[slot] & {8{slot_issue[slot]}});
      issue_data = issue_data | (slot_data[slot] & {ROW_BITS{slot_issue[slot]}});
    end
  end

  // Merge with zero-fill into the write lane
  assign lane_next_valid = fill_valid || (|slot_issue);
  assign lane_next_block = fill_valid ? fill_block : issue_block;

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if (reset) begin
        lane_slice_valid[slice] <= 1'b0;
      end else begin
        if (fill_valid) begin
          lane_slice_valid[slice] <= 32'(fill_block) % NUM_SLICES == slice;
        end else begin
          lane_slice_valid[slice] <= issue_slice[slice];
        end
      end
    end
  end

  // Open the lane's gate while any write is buffered or filling.
  // The issue decision comes through the translation's arbitration, too late for the gate's enable.
  logic lane_clk;

  mpa_clock_gate u_lane_clock_gate (
    .clk         (clk),
    .enable      (fill_valid || (|slot_valid)),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (lane_next_valid) begin
      lane_block <= LOCAL_BITS'(lane_next_block / NUM_SLICES);
      lane_row <= fill_valid ? fill_row : issue_row;
      lane_data <= fill_valid ? '0 : issue_data;
    end
  end

endmodule
