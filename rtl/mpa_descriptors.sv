// Block and table descriptors

module mpa_descriptors
  import mpa_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Entries that the allocation engine can write at the next edge
  input  logic [BLOCKS-1:0] block_clock_enable,
  input  logic [TABLES-1:0] table_clock_enable,

  // Block state, table and ordinal
  input  logic [BLOCKS-1:0]       block_write,
  input  logic [1:0]              block_state_value,
  input  logic [TABLE_BITS-1:0]   block_table_value,
  input  logic [ORDINAL_BITS-1:0] block_ordinal_value,

  // Block successor
  input  logic [BLOCKS-1:0]     successor_write,
  input  logic [BLOCK_BITS-1:0] successor_value,

  // Table head, tail and length
  input  logic [TABLES-1:0]     table_write,
  input  logic [TABLES-1:0]     head_write,
  input  logic [BLOCK_BITS-1:0] table_head_value,
  input  logic [BLOCK_BITS-1:0] table_tail_value,
  input  logic [ORDINAL_BITS:0] table_length_value,

  // Each entry loads on a gated clock of its own.
  // verilator lint_off MULTIDRIVEN
  output logic [BLOCKS-1:0][1:0]              block_state,
  output logic [BLOCKS-1:0][TABLE_BITS-1:0]   block_table,
  output logic [BLOCKS-1:0][ORDINAL_BITS-1:0] block_ordinal,
  output logic [BLOCKS-1:0][BLOCK_BITS-1:0]   block_successor,
  output logic [TABLES-1:0][BLOCK_BITS-1:0]   table_head,
  output logic [TABLES-1:0][BLOCK_BITS-1:0]   table_tail,
  output logic [TABLES-1:0][ORDINAL_BITS:0]   table_length
  // verilator lint_on MULTIDRIVEN
);

  localparam logic [1:0] FREE = 2'd0;

  // Update block descriptors and successors
  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    logic block_clk;

    mpa_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (reset || block_clock_enable[block]),
      .test_enable (scan_en),
      .gated_clk   (block_clk)
    );

    always_ff @(posedge block_clk) begin
      if (reset) begin
        block_state[block] <= FREE;
        block_table[block] <= '0;
        block_ordinal[block] <= '0;
      end else if (block_write[block]) begin
        block_state[block] <= block_state_value;
        block_table[block] <= block_table_value;
        block_ordinal[block] <= block_ordinal_value;
      end
    end

    always_ff @(posedge block_clk) begin
      if (reset) begin
        block_successor[block] <= '0;
      end else if (successor_write[block]) begin
        block_successor[block] <= successor_value;
      end
    end
  end

  // Update table descriptors
  for (genvar table_number = 0; table_number < TABLES; table_number++) begin : g_table
    logic table_clk;

    mpa_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (reset || table_clock_enable[table_number]),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
      if (reset) begin
        table_head[table_number] <= '0;
        table_tail[table_number] <= '0;
        table_length[table_number] <= '0;
      end else begin
        if (head_write[table_number]) begin
          table_head[table_number] <= table_head_value;
        end
        if (table_write[table_number]) begin
          table_tail[table_number] <= table_tail_value;
          table_length[table_number] <= table_length_value;
        end
      end
    end
  end

endmodule
