// Free list and allocation engine

module mpa_alloc
  import mpa_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Command from the register bank
  input  logic                  command_valid,
  input  logic                  access_valid,
  input  logic [TABLE_BITS-1:0] command_table,
  input  logic                  command_release,
  output logic                  command_accept,
  output logic                  engine_busy,
  output logic [1:0]            last_result,
  output logic [BLOCK_BITS-1:0] last_block,
  output logic [BLOCK_BITS:0]   free_count,

  // Descriptors
  input  logic [BLOCKS-1:0][1:0]              block_state,
  input  logic [BLOCKS-1:0][TABLE_BITS-1:0]   block_table,
  input  logic [BLOCKS-1:0][ORDINAL_BITS-1:0] block_ordinal,
  input  logic [BLOCKS-1:0][BLOCK_BITS-1:0]   block_successor,
  input  logic [TABLES-1:0][BLOCK_BITS-1:0]   table_tail,
  input  logic [TABLES-1:0][ORDINAL_BITS:0]   table_length,

  // Descriptor updates
  output logic [BLOCKS-1:0]       block_write,
  output logic [1:0]              block_state_value,
  output logic [TABLE_BITS-1:0]   block_table_value,
  output logic [ORDINAL_BITS-1:0] block_ordinal_value,
  output logic [BLOCKS-1:0]       successor_write,
  output logic [BLOCK_BITS-1:0]   successor_value,
  output logic [TABLES-1:0]       table_write,
  output logic [TABLES-1:0]       head_write,
  output logic [BLOCK_BITS-1:0]   table_head_value,
  output logic [BLOCK_BITS-1:0]   table_tail_value,
  output logic [ORDINAL_BITS:0]   table_length_value,
  output logic [BLOCKS-1:0]       block_clock_enable,
  output logic [TABLES-1:0]       table_clock_enable,

  // Zero-fill on the write lane
  output logic                      fill_valid,
  output logic [BLOCK_BITS-1:0]     fill_block,
  output logic [ROW_INDEX_BITS-1:0] fill_row
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] LIVE = 2'd2;

  localparam logic [1:0] RESULT_DONE = 2'd0;
  localparam logic [1:0] RESULT_NO_FREE_BLOCK = 2'd1;
  localparam logic [1:0] RESULT_TABLE_EMPTY = 2'd2;

  localparam logic [4:0] HOLD_OFF_CYCLES = 5'd16;

  typedef enum logic [2:0] {
    IDLE,
    FILL,
    COMMIT,
    SEARCH,
    RETAIL,
    HOLD
  } engine_state_t;

  engine_state_t         state;
  logic [BLOCK_BITS-1:0] engine_block;
  logic [TABLE_BITS-1:0] engine_table;
  logic [4:0]            hold_count;
  logic [BLOCK_BITS-1:0] predecessor;
  logic                  predecessor_found;
  logic [BLOCK_BITS:0]   fresh_next;
  logic [BLOCK_BITS-1:0] recycled_head;
  logic [BLOCK_BITS-1:0] recycled_tail;
  logic                  recycled_empty;
  logic                  prepared;
  logic [TABLE_BITS-1:0] table_number;
  logic                  release_command;
  logic [ORDINAL_BITS:0] length;
  logic [BLOCK_BITS-1:0] tail;
  logic                  append;
  logic                  release_tail;
  logic                  no_free_block;
  logic                  table_empty;
  logic [ORDINAL_BITS:0] predecessor_ordinal;
  logic [BLOCK_BITS-1:0] popped;
  logic [ORDINAL_BITS:0] engine_length;
  logic [BLOCK_BITS-1:0] engine_tail;
  logic [BLOCKS-1:0]     predecessor_match;

  // Read the commanded table one cycle ahead of acceptance.
  // The descriptors change only through the engine, so the copy holds while it is idle.
  always_ff @(posedge clk) begin
    if (reset) begin
      prepared <= 1'b0;
    end else begin
      prepared <= command_valid && state == IDLE && !command_accept;
    end
  end

  logic command_clk;

  mpa_clock_gate u_command_clock_gate (
    .clk         (clk),
    .enable      (command_valid && state == IDLE),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    table_number <= command_table;
    release_command <= command_release;
    length <= table_length[command_table];
    tail <= table_tail[command_table];
    table_empty <= table_length[command_table] == '0;
  end

  // Accept a prepared command.
  // A prepared command is still held by the register port with the same address and write flag,
  // so only the port's valid, which falls when the request is withdrawn, is read again. This keeps
  // the address decode out of the descriptor writes.
  assign command_accept = access_valid && prepared;
  assign engine_busy = state != IDLE;
  assign no_free_block = free_count == '0;
  assign append = command_accept && !release_command && !no_free_block;
  assign release_tail = command_accept && release_command && !table_empty;

  // Pop fresh blocks in order, then recycled ones
  assign popped = fresh_next < (BLOCK_BITS + 1)'(BLOCKS) ? BLOCK_BITS'(fresh_next) : recycled_head;

  // Find the block before the released tail
  always_comb begin
    for (int block = 0; block < BLOCKS; block++) begin
      predecessor_match[block] = block_state[block] == LIVE && block_table[block] == engine_table &&
                                 {1'b0, block_ordinal[block]} == predecessor_ordinal;
    end
  end

  // Step the engine
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      hold_count <= '0;
      fill_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (append) begin
            state <= FILL;
            fill_valid <= 1'b1;
          end else if (release_tail) begin
            state <= SEARCH;
            hold_count <= HOLD_OFF_CYCLES;
          end
        end
        FILL: begin
          if (fill_row == '1) begin
            state <= COMMIT;
            fill_valid <= 1'b0;
          end
        end
        COMMIT: begin
          state <= IDLE;
        end
        SEARCH: begin
          state <= RETAIL;
          hold_count <= hold_count - 5'd1;
        end
        RETAIL: begin
          state <= HOLD;
          hold_count <= hold_count - 5'd1;
        end
        HOLD: begin
          if (hold_count == 5'd1) begin
            state <= IDLE;
          end
          hold_count <= hold_count - 5'd1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Clock the engine's registers only around a command.
  // Every load below happens in reset, in the cycle that accepts a command or while the engine is
  // busy.
  logic engine_clk;

  mpa_clock_gate u_engine_clock_gate (
    .clk         (clk),
    .enable      (reset || prepared || state != IDLE),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // Register the command's block and table
  always_ff @(posedge engine_clk) begin
    if (append) begin
      engine_block <= popped;
      engine_table <= table_number;
      engine_length <= length;
      engine_tail <= tail;
    end else if (release_tail) begin
      engine_block <= tail;
      engine_table <= table_number;
      engine_length <= length - 1'b1;
      predecessor_ordinal <= length - (ORDINAL_BITS + 1)'(2);
    end
  end

  // Count zero-fill rows
  always_ff @(posedge engine_clk) begin
    if (append) begin
      fill_row <= '0;
    end else if (state == FILL) begin
      fill_row <= fill_row + 1'b1;
    end
  end

  assign fill_block = engine_block;

  // Search for the new tail during the hold-off
  always_ff @(posedge engine_clk) begin
    if (state == SEARCH) begin
      predecessor_found <= |predecessor_match;
      predecessor <= '0;
      for (int block = 0; block < BLOCKS; block++) begin
        if (predecessor_match[block]) begin
          predecessor <= BLOCK_BITS'(block);
        end
      end
    end
  end

  // Keep the free list
  always_ff @(posedge engine_clk) begin
    if (reset) begin
      fresh_next <= '0;
      recycled_empty <= 1'b1;
      recycled_head <= '0;
      recycled_tail <= '0;
      free_count <= (BLOCK_BITS + 1)'(BLOCKS);
    end else if (append) begin
      if (fresh_next < (BLOCK_BITS + 1)'(BLOCKS)) begin
        fresh_next <= fresh_next + 1'b1;
      end else begin
        recycled_head <= block_successor[recycled_head];
        recycled_empty <= free_count == (BLOCK_BITS + 1)'(1);
      end
      free_count <= free_count - 1'b1;
    end else if (state == HOLD && hold_count == 5'd1) begin
      if (recycled_empty) begin
        recycled_head <= engine_block;
      end
      recycled_tail <= engine_block;
      recycled_empty <= 1'b0;
      free_count <= free_count + 1'b1;
    end
  end

  // Report the last command
  always_ff @(posedge engine_clk) begin
    if (reset) begin
      last_result <= RESULT_DONE;
      last_block <= '0;
    end else if (command_accept) begin
      if (release_command) begin
        last_result <= table_empty ? RESULT_TABLE_EMPTY : RESULT_DONE;
        last_block <= table_empty ? '0 : tail;
      end else begin
        last_result <= no_free_block ? RESULT_NO_FREE_BLOCK : RESULT_DONE;
        last_block <= no_free_block ? '0 : popped;
      end
    end
  end

  // Update block descriptors.
  // Each entry's write is decoded from registers and qualified by the acceptance last, so the
  // acceptance meets no index multiplexer or decoder on its way to the 64 entries. The values are
  // chosen by registers alone, because a command is accepted only while the engine is idle and so
  // never in a commit.
  always_comb begin
    for (int block = 0; block < BLOCKS; block++) begin
      block_write[block] =
        (append && (fresh_next < (BLOCK_BITS + 1)'(BLOCKS) ? fresh_next == (BLOCK_BITS + 1)'(block) :
                    recycled_head == BLOCK_BITS'(block))) ||
        (release_tail && tail == BLOCK_BITS'(block)) ||
        (state == COMMIT && engine_block == BLOCK_BITS'(block));
    end
    if (state == COMMIT) begin
      block_state_value = LIVE;
      block_table_value = engine_table;
      block_ordinal_value = ORDINAL_BITS'(engine_length);
    end else if (release_command) begin
      block_state_value = FREE;
      block_table_value = table_number;
      block_ordinal_value = ORDINAL_BITS'(length - 1'b1);
    end else begin
      block_state_value = FILLING;
      block_table_value = table_number;
      block_ordinal_value = ORDINAL_BITS'(length);
    end
  end

  // Link a committed block after the tail, or a held block after the free list's tail
  always_comb begin
    for (int block = 0; block < BLOCKS; block++) begin
      successor_write[block] =
        (state == COMMIT && engine_length != '0 && engine_tail == BLOCK_BITS'(block)) ||
        (state == HOLD && hold_count == 5'd1 && !recycled_empty && recycled_tail == BLOCK_BITS'(block));
    end
    successor_value = engine_block;
  end

  // Mark the descriptor entries that the next edge can write.
  // The marks cover every write below but are decoded from registers alone, so they reach the
  // descriptors' clock gates early in the cycle.
  always_comb begin
    for (int block = 0; block < BLOCKS; block++) begin
      block_clock_enable[block] =
        (prepared && (popped == BLOCK_BITS'(block) || tail == BLOCK_BITS'(block))) ||
        (state == COMMIT && (engine_block == BLOCK_BITS'(block) || engine_tail == BLOCK_BITS'(block))) ||
        (state == HOLD && recycled_tail == BLOCK_BITS'(block));
    end
    for (int entry = 0; entry < TABLES; entry++) begin
      table_clock_enable[entry] =
        (prepared && table_number == TABLE_BITS'(entry)) ||
        ((state == COMMIT || state == RETAIL) && engine_table == TABLE_BITS'(entry));
    end
  end

  // Update table descriptors in the same way.
  // Only a commit to an empty table moves the head, so the head has a write of its own.
  always_comb begin
    for (int entry = 0; entry < TABLES; entry++) begin
      table_write[entry] =
        (release_tail && table_number == TABLE_BITS'(entry)) ||
        ((state == COMMIT || (state == RETAIL && predecessor_found)) &&
         engine_table == TABLE_BITS'(entry));
      head_write[entry] = state == COMMIT && engine_length == '0 && engine_table == TABLE_BITS'(entry);
    end
    table_head_value = engine_block;
    if (state == COMMIT) begin
      table_tail_value = engine_block;
      table_length_value = engine_length + 1'b1;
    end else if (state == RETAIL) begin
      table_tail_value = predecessor;
      table_length_value = engine_length;
    end else begin
      table_tail_value = tail;
      table_length_value = length - 1'b1;
    end
  end

endmodule
