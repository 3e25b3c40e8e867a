// Register bank and counters

module mpa_reg_bank
  import mpa_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Register access from the port, held until done
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_address,
  // Register fields leave some write data bits without a load.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] access_write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        access_done,
  output logic [31:0] access_read_data,

  // Command to the allocation engine
  output logic                  command_valid,
  output logic [TABLE_BITS-1:0] command_table,
  output logic                  command_release,
  input  logic                  command_accept,
  input  logic                  engine_busy,
  input  logic [1:0]            last_result,
  input  logic [BLOCK_BITS-1:0] last_block,
  input  logic [BLOCK_BITS:0]   free_count,

  // Descriptors
  input  logic [BLOCKS-1:0][1:0]              block_state,
  input  logic [BLOCKS-1:0][TABLE_BITS-1:0]   block_table,
  input  logic [BLOCKS-1:0][ORDINAL_BITS-1:0] block_ordinal,
  input  logic [BLOCKS-1:0][BLOCK_BITS-1:0]   block_successor,
  input  logic [TABLES-1:0][BLOCK_BITS-1:0]   table_head,
  input  logic [TABLES-1:0][BLOCK_BITS-1:0]   table_tail,
  input  logic [TABLES-1:0][ORDINAL_BITS:0]   table_length,

  // Events
  input  logic [PORTS-1:0]                     collision_event,
  input  logic [3:0]                           dropped_event,
  input  logic [PORTS-1:0]                     corrected_event,
  input  logic [PORTS-1:0]                     uncorrectable_event,
  input  logic [PORTS-1:0][BLOCK_BITS-1:0]     event_block,
  input  logic [PORTS-1:0][ROW_INDEX_BITS-1:0] event_row,

  output logic [13:0] inject_position
);

  localparam logic [15:0] ID_ADDRESS                 = 16'h0000;
  localparam logic [15:0] CONFIG_ADDRESS             = 16'h0001;
  localparam logic [15:0] COMMAND_ADDRESS            = 16'h0002;
  localparam logic [15:0] COMMAND_STATUS_ADDRESS     = 16'h0003;
  localparam logic [15:0] FREE_COUNT_ADDRESS         = 16'h0004;
  localparam logic [15:0] INJECT_POSITION_ADDRESS    = 16'h0006;
  localparam logic [15:0] CORRECTED_ADDRESS          = 16'h0010;
  localparam logic [15:0] UNCORRECTABLE_ADDRESS      = 16'h0011;
  localparam logic [15:0] LAST_UNCORRECTABLE_ADDRESS = 16'h0012;
  localparam logic [15:0] COLLISION_ADDRESS          = 16'h0013;
  localparam logic [15:0] DROPPED_ADDRESS            = 16'h0014;
  localparam logic [9:0]  TABLE_PAGE                 = 10'h004;
  localparam logic [9:0]  BLOCK_PAGE                 = 10'h008;

  localparam logic [31:0] ID_VALUE = 32'h4D50_4101;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(TABLES), 8'(BLOCKS), 8'(NUM_SLICES)};

  logic                                 settled_write;
  logic                                 inject_write;
  logic                                 corrected_write;
  logic                                 uncorrectable_write;
  logic                                 collision_write;
  logic                                 dropped_write;
  logic                                 read_settled;
  logic [31:0]                          read_value;
  logic [TABLE_BITS-1:0]                last_command_table;
  logic                                 last_command_release;
  logic [PORTS-1:0]                     collision_seen;
  logic [3:0]                           dropped_seen;
  logic [PORTS-1:0]                     corrected_seen;
  logic [PORTS-1:0]                     uncorrectable_seen;
  logic [PORTS-1:0][BLOCK_BITS-1:0]     seen_block;
  logic [PORTS-1:0][ROW_INDEX_BITS-1:0] seen_row;
  logic [31:0]                          corrected_count;
  logic [31:0]                          uncorrectable_count;
  logic [31:0]                          collision_count;
  logic [31:0]                          dropped_count;
  logic                                 last_valid;
  logic [BLOCK_BITS-1:0]                last_error_block;
  logic [ROW_INDEX_BITS-1:0]            last_error_row;
  logic [TABLE_BITS-1:0]                table_entry;
  logic [BLOCK_BITS-1:0]                block_entry;
  logic                                 block_mapped;

  // Pass commands to the engine and finish when it accepts
  assign command_valid = access_valid && access_write && access_address == COMMAND_ADDRESS;
  assign command_table = access_write_data[TABLE_BITS-1:0];
  assign command_release = access_write_data[8];

  // Clock the access registers only while an access is held
  logic access_clk;

  mpa_clock_gate u_access_clock_gate (
    .clk         (clk),
    .enable      (reset || access_valid),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  // Finish other accesses one cycle later, once the read data are registered
  always_ff @(posedge clk) begin
    if (reset) begin
      read_settled <= 1'b0;
    end else begin
      read_settled <= access_valid && !access_done;
    end
  end

  assign access_done = command_valid ? command_accept : read_settled;

  // Decode the written register while the read settles.
  // Address and write flag are held for the whole access, so the decode taken at its first cycle
  // still holds when the write is performed, and the address compares stay out of the clears.
  always_ff @(posedge access_clk) begin
    if (access_valid) begin
      inject_write <= access_write && access_address == INJECT_POSITION_ADDRESS;
      corrected_write <= access_write && access_address == CORRECTED_ADDRESS;
      uncorrectable_write <= access_write && access_address == UNCORRECTABLE_ADDRESS;
      collision_write <= access_write && access_address == COLLISION_ADDRESS;
      dropped_write <= access_write && access_address == DROPPED_ADDRESS;
    end
  end

  assign settled_write = access_valid && read_settled;

  always_ff @(posedge access_clk) begin
    if (reset) begin
      last_command_table <= '0;
      last_command_release <= 1'b0;
    end else if (command_valid && command_accept) begin
      last_command_table <= command_table;
      last_command_release <= command_release;
    end
  end

  // Write the inject position
  always_ff @(posedge access_clk) begin
    if (reset) begin
      inject_position <= 14'h0080;
    end else if (settled_write && inject_write) begin
      inject_position <= {access_write_data[14:8], access_write_data[6:0]};
    end
  end

  // Register events from across the spine
  always_ff @(posedge clk) begin
    if (reset) begin
      collision_seen <= '0;
      dropped_seen <= '0;
      corrected_seen <= '0;
      uncorrectable_seen <= '0;
    end else begin
      collision_seen <= collision_event;
      dropped_seen <= dropped_event;
      corrected_seen <= corrected_event;
      uncorrectable_seen <= uncorrectable_event;
    end
  end

  logic seen_clk;

  mpa_clock_gate u_seen_clock_gate (
    .clk         (clk),
    .enable      (|uncorrectable_event),
    .test_enable (scan_en),
    .gated_clk   (seen_clk)
  );

  always_ff @(posedge seen_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (uncorrectable_event[port]) begin
        seen_block[port] <= event_block[port];
        seen_row[port] <= event_row[port];
      end
    end
  end

  // Clock each counter only on its events and in the cycles that can clear it.
  // A clearing write needs the settled access, so the gates open on that flop rather than on the
  // address decode.
  logic corrected_clk;
  logic uncorrectable_clk;
  logic collision_clk;
  logic dropped_clk;

  mpa_clock_gate u_corrected_clock_gate (
    .clk         (clk),
    .enable      (reset || read_settled || (|corrected_seen)),
    .test_enable (scan_en),
    .gated_clk   (corrected_clk)
  );

  mpa_clock_gate u_uncorrectable_clock_gate (
    .clk         (clk),
    .enable      (reset || read_settled || (|uncorrectable_seen)),
    .test_enable (scan_en),
    .gated_clk   (uncorrectable_clk)
  );

  mpa_clock_gate u_collision_clock_gate (
    .clk         (clk),
    .enable      (reset || read_settled || (|collision_seen)),
    .test_enable (scan_en),
    .gated_clk   (collision_clk)
  );

  mpa_clock_gate u_dropped_clock_gate (
    .clk         (clk),
    .enable      (reset || read_settled || (|dropped_seen)),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  // Count events, a write clearing the count before this cycle's events
  mpa_event_counter u_corrected (
    .clk   (corrected_clk),
    .reset (reset),
    .clear (settled_write && corrected_write),
    .event_flags (corrected_seen),
    .count (corrected_count)
  );

  mpa_event_counter u_uncorrectable (
    .clk   (uncorrectable_clk),
    .reset (reset),
    .clear (settled_write && uncorrectable_write),
    .event_flags (uncorrectable_seen),
    .count (uncorrectable_count)
  );

  mpa_event_counter u_collision (
    .clk   (collision_clk),
    .reset (reset),
    .clear (settled_write && collision_write),
    .event_flags (collision_seen),
    .count (collision_count)
  );

  mpa_event_counter u_dropped (
    .clk   (dropped_clk),
    .reset (reset),
    .clear (settled_write && dropped_write),
    .event_flags (dropped_seen),
    .count (dropped_count)
  );

  // Log the last uncorrectable error, the lowest port winning in a cycle
  logic last_clk;

  mpa_clock_gate u_last_clock_gate (
    .clk         (clk),
    .enable      (reset || (|uncorrectable_seen)),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    if (reset) begin
      last_valid <= 1'b0;
      last_error_block <= '0;
      last_error_row <= '0;
    end else begin
      for (int port = PORTS - 1; port >= 0; port--) begin
        if (uncorrectable_seen[port]) begin
          last_valid <= 1'b1;
          last_error_block <= seen_block[port];
          last_error_row <= seen_row[port];
        end
      end
    end
  end

  // Read the addressed register
  assign table_entry = access_address[TABLE_BITS-1:0];
  assign block_entry = access_address[BLOCK_BITS-1:0];
  assign block_mapped = 32'(access_address[5:0]) < BLOCKS;

  always_comb begin
    read_value = '0;
    if (access_address[15:6] == TABLE_PAGE) begin
      read_value[5:0] = 6'(table_head[table_entry]);
      read_value[13:8] = 6'(table_tail[table_entry]);
      read_value[22:16] = 7'(table_length[table_entry]);
    end else if (access_address[15:6] == BLOCK_PAGE) begin
      if (block_mapped) begin
        read_value[1:0] = block_state[block_entry];
        read_value[13:8] = 6'(block_table[block_entry]);
        read_value[21:16] = 6'(block_ordinal[block_entry]);
        read_value[29:24] = 6'(block_successor[block_entry]);
      end
    end else begin
      case (access_address)
        ID_ADDRESS: begin
          read_value = ID_VALUE;
        end
        CONFIG_ADDRESS: begin
          read_value = CONFIG_VALUE;
        end
        COMMAND_ADDRESS: begin
          read_value[5:0] = last_command_table;
          read_value[8] = last_command_release;
        end
        COMMAND_STATUS_ADDRESS: begin
          read_value[0] = engine_busy;
          read_value[9:8] = last_result;
          read_value[21:16] = 6'(last_block);
        end
        FREE_COUNT_ADDRESS: begin
          read_value[6:0] = 7'(free_count);
        end
        INJECT_POSITION_ADDRESS: begin
          read_value[6:0] = inject_position[6:0];
          read_value[14:8] = inject_position[13:7];
        end
        CORRECTED_ADDRESS: begin
          read_value = corrected_count;
        end
        UNCORRECTABLE_ADDRESS: begin
          read_value = uncorrectable_count;
        end
        LAST_UNCORRECTABLE_ADDRESS: begin
          read_value[7:0] = last_error_row;
          read_value[21:16] = 6'(last_error_block);
          read_value[31] = last_valid;
        end
        COLLISION_ADDRESS: begin
          read_value = collision_count;
        end
        DROPPED_ADDRESS: begin
          read_value = dropped_count;
        end
        default: begin
          read_value = '0;
        end
      endcase
    end
  end

  always_ff @(posedge access_clk) begin
    if (access_valid) begin
      access_read_data <= read_value;
    end
  end

endmodule
