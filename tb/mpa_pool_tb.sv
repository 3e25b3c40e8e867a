// Pool top-level testbench
`timescale 1ns/1ps

`ifndef MPA_NUM_SLICES
`define MPA_NUM_SLICES 8
`endif

module mpa_pool_tb;

  localparam int NUM_SLICES = `MPA_NUM_SLICES;
  // Eight blocks a slice, so 32 blocks at four slices
  localparam int BLOCKS = 8 * NUM_SLICES;
  localparam int TABLES = 64;
  localparam int ORDINALS = 64;
  localparam int ROWS = 256;
  localparam int PORTS = 4;
  localparam int LATENCY = 12;
  localparam int HOLD_OFF = 16;
  localparam int WRITE_BUFFER = 4;
  localparam int HISTORY = 1024;

  // Reset timing, in edges of the pin's own clock
  // cfg_rst_n is mostly pulsed for 3 cycles, one below its minimum of 4, which the design clocks
  // allow, so the bench also sees the shorter reset.
  localparam int RESET_SYNC = 2;
  localparam int CORE_RESET_MIN = 4;
  localparam int CFG_RESET_MIN = 3;
  localparam int CFG_HALF_PS = 2500;

  localparam int FREE = 0;
  localparam int FILLING = 1;
  localparam int LIVE = 2;

  localparam int KIND_MISS = 0;
  localparam int KIND_READ = 1;
  localparam int KIND_COLLIDED = 2;

  localparam logic [31:0] ID_VALUE = 32'h4D50_4101;
  localparam logic [31:0] INJECT_RESET = 32'h0000_0100;
  localparam logic [31:0] INJECT_MASK = 32'h0000_7F7F;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONFIG = 16'h0001;
  localparam logic [15:0] REG_COMMAND = 16'h0002;
  localparam logic [15:0] REG_STATUS = 16'h0003;
  localparam logic [15:0] REG_FREE_COUNT = 16'h0004;
  localparam logic [15:0] REG_INJECT = 16'h0006;
  localparam logic [15:0] REG_CORRECTED = 16'h0010;
  localparam logic [15:0] REG_UNCORRECTABLE = 16'h0011;
  localparam logic [15:0] REG_LAST_ERROR = 16'h0012;
  localparam logic [15:0] REG_COLLISION = 16'h0013;
  localparam logic [15:0] REG_DROPPED = 16'h0014;
  localparam logic [15:0] REG_TABLE = 16'h0100;
  localparam logic [15:0] REG_BLOCK = 16'h0200;

  localparam int TRANSFER_TIMEOUT = 4000;
  localparam logic [31:0] COUNT_MAX = 32'hFFFF_FFFF;

  // The RTL build must carry the probes, which bind only into RTL units
`ifdef MPA_POOL_RTL
  localparam bit PROBES_REQUIRED = 1'b1;
`else
  localparam bit PROBES_REQUIRED = 1'b0;
`endif

  // Pseudo-random source, independent of the simulator's own
  class Random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 64'd0)
        state = 64'd1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      value = next();
      return int'(value % 64'(limit));
    endfunction

    function logic [87:0] key();
      logic [63:0] low;
      logic [63:0] high;
      low = next();
      high = next();
      return {high[23:0], low};
    endfunction

    function logic [31:0] action();
      logic [63:0] value;
      value = next();
      if (value[31:0] == 32'd0)
        return 32'd1;
      return value[31:0];
    endfunction
  endclass

  class LookupRequest;
    int table_id;
    int row;
    logic [87:0] key;
    bit has_expect;
    bit expect_hit;
    logic [31:0] expect_action;
    bit expect_ecc;
  endclass

  class LookupRecord;
    longint edge_index;
    int port;
    int table_id;
    int row;
    logic [87:0] key;
    int kind;
    int block;
    bit loose;
    bit has_expect;
    bit expect_hit;
    logic [31:0] expect_action;
    bit expect_ecc;
  endclass

  class WriteRequest;
    int table_id;
    int row;
    logic [87:0] key;
    logic [31:0] action;
    logic [1:0] inject;
    longint not_before;
  endclass

  class WriteRecord;
    int block;
    int row;
    logic [127:0] data;
    longint accepted;
  endclass

  // Ports
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic lookup_valid [PORTS];
  logic [5:0] lookup_table [PORTS];
  logic [13:0] lookup_row [PORTS];
  logic [87:0] lookup_key [PORTS];
  logic result_valid [PORTS];
  logic result_hit [PORTS];
  logic [31:0] result_action [PORTS];
  logic result_ecc_error [PORTS];
  logic write_valid;
  logic write_ready;
  logic [5:0] write_table;
  logic [13:0] write_row;
  logic [87:0] write_key;
  logic [31:0] write_action;
  logic [1:0] write_inject;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  mpa_pool dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .lookup0_valid(lookup_valid[0]),
    .lookup0_table(lookup_table[0]),
    .lookup0_row(lookup_row[0]),
    .lookup0_key(lookup_key[0]),
    .lookup1_valid(lookup_valid[1]),
    .lookup1_table(lookup_table[1]),
    .lookup1_row(lookup_row[1]),
    .lookup1_key(lookup_key[1]),
    .lookup2_valid(lookup_valid[2]),
    .lookup2_table(lookup_table[2]),
    .lookup2_row(lookup_row[2]),
    .lookup2_key(lookup_key[2]),
    .lookup3_valid(lookup_valid[3]),
    .lookup3_table(lookup_table[3]),
    .lookup3_row(lookup_row[3]),
    .lookup3_key(lookup_key[3]),
    .result0_valid(result_valid[0]),
    .result0_hit(result_hit[0]),
    .result0_action(result_action[0]),
    .result0_ecc_error(result_ecc_error[0]),
    .result1_valid(result_valid[1]),
    .result1_hit(result_hit[1]),
    .result1_action(result_action[1]),
    .result1_ecc_error(result_ecc_error[1]),
    .result2_valid(result_valid[2]),
    .result2_hit(result_hit[2]),
    .result2_action(result_action[2]),
    .result2_ecc_error(result_ecc_error[2]),
    .result3_valid(result_valid[3]),
    .result3_hit(result_hit[3]),
    .result3_action(result_action[3]),
    .result3_ecc_error(result_ecc_error[3]),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_table(write_table),
    .write_row(write_row),
    .write_key(write_key),
    .write_action(write_action),
    .write_inject(write_inject),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  Random random;
  real clk_period_ns;
  int clk_half_ps;
  real cfg_phase_ns;
  longint clk_edge;
  longint cfg_edge;
  event clock_step;
  event cfg_step;
  bit rst_n_sampled [64];
  bit cfg_rst_n_sampled [64];
  bit monitor_active;
  bit cfg_monitor_active;
  bit previous_ack;
  int core_resets_seen;

  // Model of the pool
  int block_state [BLOCKS];
  int block_table [BLOCKS];
  int block_ordinal [BLOCKS];
  int block_successor [BLOCKS];
  int table_head [TABLES];
  int table_tail [TABLES];
  int table_length [TABLES];
  int free_list [$];
  int fill_block;
  logic [127:0] memory [BLOCKS][ROWS];
  WriteRecord pending_writes [$];
  longint corrected_count;
  longint uncorrectable_count;
  longint collision_count;
  longint dropped_count;
  bit counts_exact;
  bit last_error_valid;
  int last_error_block;
  int last_error_row;
  longint last_error_edge;
  logic [31:0] inject_position;
  logic [31:0] last_command;
  bit read_history [BLOCKS][HISTORY];
  bit releasing [TABLES];
  bit release_missed [TABLES];

  // Entries written by the running test, for building lookups
  logic [87:0] entry_key [int];
  logic [31:0] entry_action [int];
  int entry_rows [TABLES * ORDINALS][$];

  // SEC-DED code positions
  int data_position [120];
  int position_data [128];

  // Traffic plans and bookkeeping
  LookupRequest lookup_schedule [longint];
  LookupRecord expected [longint];
  WriteRequest write_plan [$];
  WriteRequest write_current;
  bit write_ready_at [HISTORY];
  longint writes_accepted;
  longint results_seen;
  longint window_first;
  longint window_last;
  longint window_results;
  longint hit_count;
  int latency_max;
  bit write_ready_rise_check;

  // White-box probes, counted as they bind, and the counter preset that they serve
  int probe_lanes;
  int probe_stations;
  int probe_counters;
  bit probe_dropped;
  bit preset_pending;
  string preset_name;
  logic [31:0] preset_value;

  // Host state
  bit host_abort;
  realtime host_request_time;
  realtime host_ack_time;
  int host_wait_cycles;

  // Traffic generator controls
  bit traffic_on;
  bit hammer_on;
  int traffic_tables [$];
  int traffic_write_percent;

  // Failure and completion

  function automatic void fail(string message);
    $display("[%0t] edge %0d: %s", $realtime, clk_edge, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  // SEC-DED reference

  function automatic void build_positions();
    int index;
    index = 0;
    position_data[0] = -1;
    for (int position = 1; position < 128; position++) begin
      if ((position & (position - 1)) == 0) begin
        position_data[position] = -1;
      end else begin
        position_data[position] = index;
        data_position[index] = position;
        index++;
      end
    end
  endfunction

  function automatic logic [7:0] check_byte(logic [119:0] data);
    logic [6:0] check;
    check = 7'd0;
    for (int index = 0; index < 120; index++)
      if (data[index])
        check = check ^ data_position[index][6:0];
    return {(^data) ^ (^check), check};
  endfunction

  function automatic logic [127:0] encode(logic [87:0] key, logic [31:0] action);
    logic [119:0] data;
    data = {action, key};
    return {check_byte(data), data};
  endfunction

  function automatic logic [127:0] inject_mask(logic [1:0] inject, logic [31:0] position);
    logic [127:0] mask;
    mask = 128'd0;
    if (inject == 2'd1 || inject == 2'd2)
      mask[position[6:0]] = 1'b1;
    if (inject == 2'd2)
      mask[position[14:8]] = ~mask[position[14:8]];
    return mask;
  endfunction

  function automatic void row_outcome(input logic [127:0] row, input logic [87:0] request_key,
                                      output bit hit, output logic [31:0] action,
                                      output bit ecc_error, output bit corrected);
    logic [119:0] data;
    logic [7:0] check;
    logic [6:0] syndrome;
    data = row[119:0];
    check = check_byte(data);
    syndrome = check[6:0] ^ row[126:120];
    corrected = 1'b0;
    ecc_error = 1'b0;
    if (^row) begin
      corrected = 1'b1;
      if (position_data[syndrome] >= 0)
        data[position_data[syndrome]] = ~data[position_data[syndrome]];
    end else if (syndrome != 7'd0) begin
      ecc_error = 1'b1;
    end
    hit = !ecc_error && data[87:0] == request_key && data[119:88] != 32'd0;
    action = hit ? data[119:88] : 32'd0;
  endfunction

  // Reset timing seen from the pins

  function automatic bit core_in_reset(longint edge_index);
    if (edge_index <= RESET_SYNC)
      return 1'b1;
    return !rst_n_sampled[(edge_index - RESET_SYNC) % 64];
  endfunction

  function automatic bit cfg_in_reset(longint edge_index);
    if (edge_index <= RESET_SYNC)
      return 1'b1;
    return !cfg_rst_n_sampled[(edge_index - RESET_SYNC) % 64];
  endfunction

  // Model: descriptors, free list, commands

  function automatic void clear_entries();
    entry_key.delete();
    entry_action.delete();
    for (int index = 0; index < TABLES * ORDINALS; index++)
      entry_rows[index].delete();
  endfunction

  function automatic void model_reset();
    for (int block = 0; block < BLOCKS; block++) begin
      block_state[block] = FREE;
      block_table[block] = 0;
      block_ordinal[block] = 0;
      block_successor[block] = 0;
    end
    for (int table_id = 0; table_id < TABLES; table_id++) begin
      table_head[table_id] = 0;
      table_tail[table_id] = 0;
      table_length[table_id] = 0;
      releasing[table_id] = 1'b0;
      release_missed[table_id] = 1'b0;
    end
    free_list.delete();
    for (int block = 0; block < BLOCKS; block++)
      free_list.push_back(block);
    fill_block = -1;
    pending_writes.delete();
    corrected_count = 0;
    uncorrectable_count = 0;
    collision_count = 0;
    dropped_count = 0;
    counts_exact = 1'b1;
    last_error_valid = 1'b0;
    last_error_block = 0;
    last_error_row = 0;
    last_error_edge = -1;
    inject_position = INJECT_RESET;
    last_command = 32'd0;
    clear_entries();
  endfunction

  function automatic int translate(int table_id, int ordinal);
    for (int block = 0; block < BLOCKS; block++)
      if (block_state[block] == LIVE && block_table[block] == table_id && block_ordinal[block] == ordinal)
        return block;
    return -1;
  endfunction

  function automatic void commit_fill();
    int block;
    int table_id;
    if (fill_block < 0)
      return;
    block = fill_block;
    table_id = block_table[block];
    if (table_length[table_id] == 0)
      table_head[table_id] = block;
    else
      block_successor[table_tail[table_id]] = block;
    table_tail[table_id] = block;
    table_length[table_id]++;
    block_state[block] = LIVE;
    fill_block = -1;
  endfunction

  function automatic void drop_pending_for(int block);
    WriteRecord kept [$];
    foreach (pending_writes[index]) begin
      if (pending_writes[index].block == block)
        dropped_count++;
      else
        kept.push_back(pending_writes[index]);
    end
    pending_writes = kept;
  endfunction

  function automatic void model_command(input bit release_op, input int table_id,
                                        output int result, output int block);
    commit_fill();
    block = -1;
    last_command = {23'd0, release_op, 2'd0, 6'(table_id)};
    if (!release_op) begin
      if (free_list.size() == 0) begin
        result = 1;
        return;
      end
      block = free_list.pop_front();
      block_state[block] = FILLING;
      block_table[block] = table_id;
      block_ordinal[block] = table_length[table_id];
      for (int row = 0; row < ROWS; row++)
        memory[block][row] = 128'd0;
      fill_block = block;
      result = 0;
    end else begin
      if (table_length[table_id] == 0) begin
        result = 2;
        return;
      end
      block = table_tail[table_id];
      block_state[block] = FREE;
      table_length[table_id]--;
      if (table_length[table_id] > 0)
        table_tail[table_id] = translate(table_id, table_length[table_id] - 1);
      drop_pending_for(block);
      free_list.push_back(block);
      for (int row = 0; row < ROWS; row++) begin
        int key;
        key = table_id * 16384 + block_ordinal[block] * 256 + row;
        if (entry_key.exists(key)) begin
          entry_key.delete(key);
          entry_action.delete(key);
        end
      end
      entry_rows[table_id * ORDINALS + block_ordinal[block]].delete();
      result = 0;
    end
  endfunction

  // Model: writes

  function automatic void accept_write(longint edge_index, WriteRequest request);
    WriteRecord record;
    int block;
    block = translate(request.table_id, request.row >> 8);
    if (block < 0) begin
      dropped_count++;
      return;
    end
    record = new;
    record.block = block;
    record.row = request.row & 255;
    record.data = encode(request.key, request.action) ^ inject_mask(request.inject, inject_position);
    record.accepted = edge_index;
    pending_writes.push_back(record);
  endfunction

  // A write accepted at edge k issues at TX at edge k+2 at the earliest, and
  // only in a cycle in which no lookup at TX reads its block. A lookup sampled
  // at edge n is at TX at edge n+2 and sees the writes that issued before.
  function automatic bit write_could_land(WriteRecord record, longint request_edge);
    if (record.accepted >= request_edge)
      return 1'b0;
    for (longint tx = record.accepted + 2; tx <= request_edge + 1; tx++) begin
      if (tx < 2 || clk_edge - (tx - 2) >= HISTORY - 8)
        return 1'b1;
      if (!read_history[record.block][(tx - 2) % HISTORY])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void land_write(int position);
    WriteRecord kept [$];
    int block;
    block = pending_writes[position].block;
    foreach (pending_writes[index]) begin
      if (index <= position && pending_writes[index].block == block)
        memory[block][pending_writes[index].row] = pending_writes[index].data;
      else
        kept.push_back(pending_writes[index]);
    end
    pending_writes = kept;
  endfunction

  function automatic void land_all_writes();
    foreach (pending_writes[index])
      memory[pending_writes[index].block][pending_writes[index].row] = pending_writes[index].data;
    pending_writes.delete();
  endfunction

  // Model: core reset

  function automatic void core_reset_edge(longint edge_index);
    longint doomed [$];
    foreach (expected[slot])
      if (expected[slot].edge_index >= edge_index - (LATENCY - 1))
        doomed.push_back(slot);
    foreach (doomed[index])
      expected.delete(doomed[index]);
    model_reset();
  endfunction

  // Lookup driver and result monitor

  function automatic void schedule_lookup(longint edge_index, int port, int table_id, int row, logic [87:0] key);
    LookupRequest request;
    request = new;
    request.table_id = table_id;
    request.row = row;
    request.key = key;
    request.has_expect = 1'b0;
    lookup_schedule[edge_index * PORTS + port] = request;
  endfunction

  function automatic void schedule_lookup_expect(longint edge_index, int port, int table_id, int row,
                                                 logic [87:0] key, bit hit, logic [31:0] action, bit ecc_error);
    LookupRequest request;
    request = new;
    request.table_id = table_id;
    request.row = row;
    request.key = key;
    request.has_expect = 1'b1;
    request.expect_hit = hit;
    request.expect_action = action;
    request.expect_ecc = ecc_error;
    lookup_schedule[edge_index * PORTS + port] = request;
  endfunction

  function automatic void drive_lookups(longint edge_index);
    LookupRequest request [PORTS];
    int block_of [PORTS];
    bit accepted;
    logic [63:0] noise;

    // Drive the ports, with noise on idle ones
    for (int port = 0; port < PORTS; port++) begin
      longint slot;
      slot = edge_index * PORTS + port;
      request[port] = null;
      if (lookup_schedule.exists(slot)) begin
        request[port] = lookup_schedule[slot];
        lookup_schedule.delete(slot);
      end
      if (request[port] != null) begin
        lookup_valid[port] = 1'b1;
        lookup_table[port] = request[port].table_id[5:0];
        lookup_row[port] = request[port].row[13:0];
        lookup_key[port] = request[port].key;
      end else begin
        noise = random.next();
        lookup_valid[port] = 1'b0;
        lookup_table[port] = noise[5:0];
        lookup_row[port] = noise[19:6];
        lookup_key[port] = random.key();
      end
    end

    // Record which blocks are read at TX
    for (int block = 0; block < BLOCKS; block++)
      read_history[block][edge_index % HISTORY] = 1'b0;
    accepted = !core_in_reset(edge_index);
    if (!accepted)
      return;

    // Translate and resolve collisions
    for (int port = 0; port < PORTS; port++) begin
      block_of[port] = -1;
      if (request[port] != null)
        block_of[port] = translate(request[port].table_id, request[port].row >> 8);
    end
    for (int port = 0; port < PORTS; port++) begin
      LookupRecord record;
      if (request[port] == null)
        continue;
      record = new;
      record.edge_index = edge_index;
      record.port = port;
      record.table_id = request[port].table_id;
      record.row = request[port].row;
      record.key = request[port].key;
      record.block = block_of[port];
      record.loose = releasing[request[port].table_id];
      record.has_expect = request[port].has_expect;
      record.expect_hit = request[port].expect_hit;
      record.expect_action = request[port].expect_action;
      record.expect_ecc = request[port].expect_ecc;
      record.kind = block_of[port] < 0 ? KIND_MISS : KIND_READ;
      for (int lower = 0; lower < port; lower++)
        if (block_of[port] >= 0 && block_of[lower] == block_of[port])
          record.kind = KIND_COLLIDED;
      if (record.kind == KIND_COLLIDED)
        collision_count++;
      if (record.kind == KIND_READ)
        read_history[record.block][edge_index % HISTORY] = 1'b1;
      expected[edge_index * PORTS + port] = record;
    end
  endfunction

  function automatic string describe(LookupRecord record);
    return $sformatf("lookup port %0d sampled at edge %0d (table %0d, row %0d, block %0d, key %h)",
                     record.port, record.edge_index, record.table_id, record.row, record.block, record.key);
  endfunction

  function automatic void judge(LookupRecord record, bit hit, logic [31:0] action, bit ecc_error);
    bit expect_hit;
    logic [31:0] expect_action;
    bit expect_ecc;
    bit corrected;
    bit matched;
    int landed;
    logic [127:0] row;

    // Check the test's own expectation first
    if (record.has_expect && (hit != record.expect_hit || action != record.expect_action || ecc_error != record.expect_ecc))
      fail($sformatf("%s: expected hit %0d action %h ecc %0d, got hit %0d action %h ecc %0d",
                     describe(record), record.expect_hit, record.expect_action, record.expect_ecc,
                     hit, action, ecc_error));

    if (record.kind == KIND_MISS || record.kind == KIND_COLLIDED) begin
      if (hit || action != 32'd0 || ecc_error)
        fail($sformatf("%s: expected %s (hit 0, action 0, ecc 0), got hit %0d action %h ecc %0d",
                       describe(record), record.kind == KIND_MISS ? "a miss" : "a collision",
                       hit, action, ecc_error));
      return;
    end

    // A lookup during a release may miss, but never hits after a miss
    row = memory[record.block][record.row & 255];
    if (record.loose) begin
      row_outcome(row, record.key, expect_hit, expect_action, expect_ecc, corrected);
      if (!hit && action == 32'd0 && !ecc_error) begin
        if (expect_hit)
          release_missed[record.table_id] = 1'b1;
        return;
      end
      if (release_missed[record.table_id])
        fail($sformatf("%s: hit after a miss while its block was released", describe(record)));
    end

    // Compare with the stored row, then with each write that may have landed
    row_outcome(row, record.key, expect_hit, expect_action, expect_ecc, corrected);
    matched = hit == expect_hit && action == expect_action && ecc_error == expect_ecc;
    landed = -1;
    if (matched) begin
      foreach (pending_writes[index]) begin
        bit other_hit;
        logic [31:0] other_action;
        bit other_ecc;
        bit other_corrected;
        if (pending_writes[index].block != record.block || pending_writes[index].row != (record.row & 255))
          continue;
        if (!write_could_land(pending_writes[index], record.edge_index))
          continue;
        row_outcome(pending_writes[index].data, record.key, other_hit, other_action, other_ecc, other_corrected);
        if (other_hit == hit && other_action == action && other_ecc == ecc_error && other_corrected != corrected)
          counts_exact = 1'b0;
      end
    end else begin
      foreach (pending_writes[index]) begin
        if (landed >= 0)
          break;
        if (pending_writes[index].block != record.block || pending_writes[index].row != (record.row & 255))
          continue;
        if (!write_could_land(pending_writes[index], record.edge_index))
          continue;
        row_outcome(pending_writes[index].data, record.key, expect_hit, expect_action, expect_ecc, corrected);
        if (hit == expect_hit && action == expect_action && ecc_error == expect_ecc)
          landed = index;
      end
      if (landed < 0) begin
        row_outcome(row, record.key, expect_hit, expect_action, expect_ecc, corrected);
        fail($sformatf("%s: expected hit %0d action %h ecc %0d%s, got hit %0d action %h ecc %0d",
                       describe(record), expect_hit, expect_action, expect_ecc,
                       pending_writes.size() > 0 ? " or a value still being written" : "",
                       hit, action, ecc_error));
      end
      land_write(landed);
    end

    // Count as the error counters do
    if (corrected)
      corrected_count++;
    // Log the lowest port when several errors fall in one cycle
    if (ecc_error) begin
      uncorrectable_count++;
      if (!last_error_valid || last_error_edge != record.edge_index) begin
        last_error_valid = 1'b1;
        last_error_block = record.block;
        last_error_row = record.row & 255;
        last_error_edge = record.edge_index;
      end
    end
  endfunction

  function automatic void check_results(longint sample_edge);
    for (int port = 0; port < PORTS; port++) begin
      longint slot;
      slot = (sample_edge - LATENCY) * PORTS + port;
      if (!monitor_active) begin
        if (expected.exists(slot))
          expected.delete(slot);
        continue;
      end
      if (expected.exists(slot)) begin
        LookupRecord record;
        record = expected[slot];
        expected.delete(slot);
        if (result_valid[port] !== 1'b1)
          fail($sformatf("%s: no result valid at edge %0d", describe(record), sample_edge));
        judge(record, result_hit[port], result_action[port], result_ecc_error[port]);
        results_seen++;
        if (result_hit[port])
          hit_count++;
        if (LATENCY > latency_max)
          latency_max = LATENCY;
        if (record.edge_index >= window_first && record.edge_index <= window_last)
          window_results++;
      end else if (result_valid[port] !== 1'b0) begin
        fail($sformatf("result %0d valid at edge %0d without a lookup sampled at edge %0d",
                       port, sample_edge, sample_edge - LATENCY));
      end
    end
  endfunction

  // Write driver

  function automatic void queue_write(int table_id, int row, logic [87:0] key, logic [31:0] action,
                                      logic [1:0] inject = 2'd0, longint not_before = 0);
    WriteRequest request;
    int slot;
    request = new;
    request.table_id = table_id;
    request.row = row;
    request.key = key;
    request.action = action;
    request.inject = inject;
    request.not_before = not_before;
    write_plan.push_back(request);
    slot = table_id * 16384 + row;
    if (!entry_key.exists(slot))
      entry_rows[table_id * ORDINALS + (row >> 8)].push_back(row);
    entry_key[slot] = key;
    entry_action[slot] = action;
  endfunction

  function automatic void drive_write(longint edge_index);
    logic [63:0] noise;
    bit ready;
    ready = write_ready;
    write_ready_at[edge_index % HISTORY] = ready;

    // Ready is sampled low exactly at the edges that the core reset clears
    if (monitor_active && core_in_reset(edge_index) && ready !== 1'b0)
      fail($sformatf("write_ready high at edge %0d while the core is in reset", edge_index));
    if (monitor_active && write_ready_rise_check && core_in_reset(edge_index - 1) && !core_in_reset(edge_index)
        && ready !== 1'b1)
      fail($sformatf("write_ready low at edge %0d, the first edge out of reset", edge_index));

    if (write_current == null && write_plan.size() > 0 && write_plan[0].not_before <= edge_index)
      write_current = write_plan.pop_front();
    if (write_current == null) begin
      noise = random.next();
      write_valid = 1'b0;
      write_table = noise[5:0];
      write_row = noise[19:6];
      write_key = random.key();
      write_action = noise[63:32];
      write_inject = noise[21:20];
      return;
    end
    write_valid = 1'b1;
    write_table = write_current.table_id[5:0];
    write_row = write_current.row[13:0];
    write_key = write_current.key;
    write_action = write_current.action;
    write_inject = write_current.inject;
    if (ready === 1'b1) begin
      writes_accepted++;
      if (!core_in_reset(edge_index))
        accept_write(edge_index, write_current);
      write_current = null;
    end
  endfunction

  // Clocks and per-edge processes

  task automatic run_clk();
    clk = 1'b0;
    forever begin
      #(clk_half_ps * 1ps);
      clk = 1'b1;
      #(clk_half_ps * 1ps);
      clk = 1'b0;
    end
  endtask

  task automatic run_cfg_clk();
    cfg_clk = 1'b0;
    #(cfg_phase_ns * 1ns);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_HALF_PS * 1ps);
      cfg_clk = 1'b0;
      #(CFG_HALF_PS * 1ps);
    end
  endtask

  function automatic void set_clk_period(real period_ns);
    clk_period_ns = period_ns;
    clk_half_ps = int'(period_ns * 500.0);
    // Keep edges on a 10 ps grid, away from the other clock and the resets
    clk_half_ps = clk_half_ps - (clk_half_ps % 5);
  endfunction

  always @(posedge clk) begin
    clk_edge = clk_edge + 1;
    rst_n_sampled[clk_edge % 64] = rst_n;
    if (core_in_reset(clk_edge)) begin
      if (!core_in_reset(clk_edge - 1) || clk_edge == RESET_SYNC + 1)
        core_resets_seen++;
      core_reset_edge(clk_edge);
      if (clk_edge > RESET_SYNC)
        monitor_active = 1'b1;
    end
    -> clock_step;
  end

  always @(negedge clk) begin
    check_results(clk_edge + 1);
    drive_lookups(clk_edge + 1);
    drive_write(clk_edge + 1);
  end

  always @(posedge cfg_clk) begin
    cfg_edge = cfg_edge + 1;
    cfg_rst_n_sampled[cfg_edge % 64] = cfg_rst_n;
    if (cfg_monitor_active) begin
      if (reg_ack === 1'b1 && cfg_in_reset(cfg_edge - 1))
        fail("reg_ack high while the register side is in reset");
      if (reg_ack === 1'b1 && reg_req !== 1'b1 && cfg_rst_n && !cfg_in_reset(cfg_edge) && !cfg_in_reset(cfg_edge - 1))
        fail("reg_ack high without a request");
      if (reg_ack === 1'b1 && previous_ack)
        fail("reg_ack high in two consecutive cycles");
    end
    previous_ack = reg_ack === 1'b1;
    if (cfg_edge > RESET_SYNC && cfg_in_reset(cfg_edge))
      cfg_monitor_active = 1'b1;
    -> cfg_step;
  end

  task automatic cycles(int count);
    repeat (count) @(clock_step);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(cfg_step);
  endtask

  // Delay into a clock's low phase that never lands on an edge
  function automatic int phase_offset_ps(int half_ps);
    int offset;
    offset = 25 + 10 * random.below((half_ps - 60) / 10);
    return offset + 5 - (offset % 10);
  endfunction

  // Register port host

  task automatic register_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data, output bit completed,
                                   input bit keep = 1'b0, input bit start_now = 1'b0);
    completed = 1'b0;
    read_data = 32'd0;
    if (!start_now)
      @(negedge cfg_clk);
    if (host_abort)
      return;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    host_request_time = $realtime;
    host_wait_cycles = 0;

    // Acknowledge is read in the low phase before the edge that samples it
    if (start_now)
      @(negedge cfg_clk);
    while (reg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      if (host_abort) begin
        reg_req = 1'b0;
        return;
      end
      host_wait_cycles++;
      if (host_wait_cycles > TRANSFER_TIMEOUT)
        fail($sformatf("register transfer at address %h not acknowledged in %0d cfg_clk cycles",
                       address, TRANSFER_TIMEOUT));
    end
    read_data = reg_rdata;
    host_ack_time = $realtime;
    completed = 1'b1;
    if (!keep) begin
      @(negedge cfg_clk);
      if (!host_abort)
        reg_req = 1'b0;
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    bit completed;
    register_transfer(1'b0, address, 32'd0, value, completed);
    if (!completed)
      fail($sformatf("read of register %h abandoned", address));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit completed;
    register_transfer(1'b1, address, value, unused, completed);
    if (!completed)
      fail($sformatf("write of register %h abandoned", address));
    if (address == REG_INJECT)
      inject_position = value & INJECT_MASK;
    if (address == REG_CORRECTED)
      corrected_count = 0;
    if (address == REG_UNCORRECTABLE)
      uncorrectable_count = 0;
    if (address == REG_COLLISION)
      collision_count = 0;
    if (address == REG_DROPPED)
      dropped_count = 0;
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string name);
    logic [31:0] observed;
    read_register(address, observed);
    if ((observed & mask) !== (value & mask))
      fail($sformatf("register %s (%h): expected %h under mask %h, read %h", name, address, value, mask, observed));
  endtask

  task automatic command(input bit release_op, input int table_id, output int result, output int block,
                         input bit check_status = 1'b1);
    logic [31:0] status;
    write_register(REG_COMMAND, {23'd0, release_op, 2'd0, table_id[5:0]});
    model_command(release_op, table_id, result, block);
    if (!check_status)
      return;
    read_register(REG_STATUS, status);
    if (status[9:8] != result[1:0])
      fail($sformatf("%s of table %0d: status result %0d, expected %0d", release_op ? "release" : "append",
                     table_id, status[9:8], result));
    if (status[21:16] != (result == 0 ? block[5:0] : 6'd0))
      fail($sformatf("%s of table %0d: status block %0d, expected %0d", release_op ? "release" : "append",
                     table_id, status[21:16], result == 0 ? block : 0));
    if (result == 0 && !release_op && clk_period_ns < 1.0 && status[0] !== 1'b1)
      fail($sformatf("append of table %0d: status not busy during the zero-fill", table_id));
  endtask

  task automatic append(input int table_id, output int block);
    int result;
    command(1'b0, table_id, result, block);
    if (result != 0)
      fail($sformatf("append of table %0d failed in the model", table_id));
  endtask

  task automatic release_table(input int table_id, output int block);
    int result;
    command(1'b1, table_id, result, block);
    if (result != 0)
      fail($sformatf("release of table %0d failed in the model", table_id));
  endtask

  task automatic wait_engine_idle();
    logic [31:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_register(REG_STATUS, status);
      if (status[0] === 1'b0) begin
        commit_fill();
        return;
      end
    end
    fail("allocation engine still busy after 200 status reads");
  endtask

  task automatic check_table_register(input int table_id);
    logic [31:0] value;
    read_register(REG_TABLE + 16'(table_id), value);
    if (value[22:16] != table_length[table_id][6:0])
      fail($sformatf("TABLE %0d: length %0d, expected %0d", table_id, value[22:16], table_length[table_id]));
    // An empty table keeps the head and tail that it had before the release that emptied it
    if (value[5:0] != table_head[table_id][5:0] || value[13:8] != table_tail[table_id][5:0])
      fail($sformatf("TABLE %0d: head %0d tail %0d, expected head %0d tail %0d", table_id, value[5:0], value[13:8],
                     table_head[table_id], table_tail[table_id]));
  endtask

  task automatic check_block_register(input int block);
    logic [31:0] value;
    int table_id;
    read_register(REG_BLOCK + 16'(block), value);
    if (value[1:0] != block_state[block][1:0])
      fail($sformatf("BLOCK %0d: state %0d, expected %0d", block, value[1:0], block_state[block]));
    // A free block keeps the table and ordinal that it had when it was released
    if (value[13:8] != block_table[block][5:0] || value[21:16] != block_ordinal[block][5:0])
      fail($sformatf("BLOCK %0d: table %0d ordinal %0d, expected table %0d ordinal %0d", block,
                     value[13:8], value[21:16], block_table[block], block_ordinal[block]));
    table_id = block_table[block];
    if (block_state[block] == LIVE && table_tail[table_id] != block && value[29:24] != block_successor[block][5:0])
      fail($sformatf("BLOCK %0d: successor %0d, expected %0d", block, value[29:24], block_successor[block]));
  endtask

  // Clamp a model count as the counters do
  function automatic logic [31:0] saturated(longint count);
    return count > longint'(COUNT_MAX) ? COUNT_MAX : 32'(count);
  endfunction

  task automatic check_counters();
    expect_register(REG_COLLISION, 32'hFFFF_FFFF, saturated(collision_count), "COLLISION_COUNT");
    expect_register(REG_DROPPED, 32'hFFFF_FFFF, saturated(dropped_count), "DROPPED_WRITE_COUNT");
    if (!counts_exact)
      return;
    expect_register(REG_CORRECTED, 32'hFFFF_FFFF, saturated(corrected_count), "CORRECTED_COUNT");
    expect_register(REG_UNCORRECTABLE, 32'hFFFF_FFFF, saturated(uncorrectable_count), "UNCORRECTABLE_COUNT");
    if (last_error_valid)
      expect_register(REG_LAST_ERROR, 32'h803F_00FF,
                      {1'b1, 9'd0, 6'(last_error_block), 8'd0, 8'(last_error_row)}, "LAST_UNCORRECTABLE");
  endtask

  // White-box probes

  // Report a kind of probe: all bound, or none outside the RTL runs
  function automatic void report_probes(string unit, int found, int expected);
    if (found == expected)
      $display("probes: %0d %s probes bound", found, unit);
    else if (found == 0 && !PROBES_REQUIRED)
      $display("probes: %s checks did not run, this build binds no %s probe", unit, unit);
    else
      fail($sformatf("probes: %0d of %0d %s probes bound", found, expected, unit));
  endfunction

  // Load an event counter through its probe
  task automatic preset_counter(input string name, input logic [31:0] value);
    preset_name = name;
    preset_value = value;
    preset_pending = 1'b1;
    cycles(2);
  endtask

  // Resets

  task automatic initial_reset();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (6) @(negedge cfg_clk);
    #(phase_offset_ps(CFG_HALF_PS) * 1ps);
    cfg_rst_n = 1'b1;
    #(random.below(3000) * 1ps + 5ps);
    rst_n = 1'b1;
    cycles(8);
    cfg_cycles(4);
    report_probes("block lane", probe_lanes, BLOCKS);
    report_probes("spine station", probe_stations, NUM_SLICES / 2);
    report_probes("event counter", probe_counters, 4);
    report_probes("dropped-write counter", int'(probe_dropped), 1);
  endtask

  // Hold the pin low for a whole number of its own clock periods
  task automatic pulse_core_reset(input int periods);
    int period_ps;
    period_ps = 2 * clk_half_ps;
    @(negedge clk);
    #(phase_offset_ps(clk_half_ps) * 1ps);
    rst_n = 1'b0;
    #(periods * period_ps * 1ps);
    rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input int periods);
    @(negedge cfg_clk);
    #(phase_offset_ps(CFG_HALF_PS) * 1ps);
    host_abort = 1'b1;
    reg_req = 1'b0;
    cfg_rst_n = 1'b0;
    #(periods * 2 * CFG_HALF_PS * 1ps);
    cfg_rst_n = 1'b1;
    host_abort = 1'b0;
  endtask

  task automatic pulse_both_resets(input int core_periods, input int cfg_periods);
    int core_ps;
    int cfg_ps;
    core_ps = core_periods * 2 * clk_half_ps;
    cfg_ps = cfg_periods * 2 * CFG_HALF_PS;
    host_abort = 1'b1;
    reg_req = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    if (core_ps <= cfg_ps) begin
      #(core_ps * 1ps);
      rst_n = 1'b1;
      #((cfg_ps - core_ps) * 1ps);
      cfg_rst_n = 1'b1;
    end else begin
      #(cfg_ps * 1ps);
      cfg_rst_n = 1'b1;
      #((core_ps - cfg_ps) * 1ps);
      rst_n = 1'b1;
    end
    host_abort = 1'b0;
  endtask

  task automatic wait_core_ready();
    while (core_in_reset(clk_edge + 1) || rst_n !== 1'b1)
      cycles(1);
    cycles(2);
  endtask

  // Traffic helpers

  task automatic drain_writes();
    int waited;
    waited = 0;
    while (write_plan.size() > 0 || write_current != null) begin
      cycles(1);
      waited++;
      if (waited > 20000)
        fail("write plan not drained in 20000 cycles");
    end
  endtask

  // Let every buffered write land: no lookups and no zero-fill for a while
  task automatic settle();
    drain_writes();
    while (lookup_schedule.size() > 0)
      cycles(1);
    cycles(LATENCY + 16);
    land_all_writes();
  endtask

  function automatic int pick_new_row(int table_id, int ordinal);
    int row;
    do
      row = ordinal * 256 + random.below(ROWS);
    while (entry_key.exists(table_id * 16384 + row));
    return row;
  endfunction

  task automatic write_entries(input int table_id, input int ordinal, input int count);
    for (int index = 0; index < count; index++)
      queue_write(table_id, pick_new_row(table_id, ordinal), random.key(), random.action());
  endtask

  function automatic bit has_entries(int table_id);
    for (int ordinal = 0; ordinal < ORDINALS; ordinal++)
      if (entry_rows[table_id * ORDINALS + ordinal].size() > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Row of a lookup: usually a written entry, sometimes anything
  function automatic void pick_lookup(input int table_id, input int hit_percent,
                                      output int row, output logic [87:0] key);
    int ordinal;
    int slot;
    int length;
    length = table_length[table_id];
    if (length > 0 && random.below(100) < hit_percent) begin
      ordinal = random.below(length);
      slot = table_id * ORDINALS + ordinal;
      if (entry_rows[slot].size() > 0) begin
        row = entry_rows[slot][random.below(entry_rows[slot].size())];
        key = entry_key[table_id * 16384 + row];
        return;
      end
    end
    row = random.below(length + 2) * 256 + random.below(ROWS);
    if (entry_key.exists(table_id * 16384 + row) && random.below(2) == 0)
      key = entry_key[table_id * 16384 + row];
    else
      key = random.key();
  endfunction

  // Lookups on distinct tables every cycle, and some entry writes
  task automatic traffic();
    while (traffic_on) begin
      int chosen [$];
      int table_id;
      int row;
      logic [87:0] key;
      @(clock_step);
      if (traffic_tables.size() == 0)
        continue;
      chosen.delete();
      for (int port = 0; port < PORTS; port++) begin
        do
          table_id = random.below(4) == 0 ? random.below(TABLES) : traffic_tables[random.below(traffic_tables.size())];
        while (table_id inside {chosen});
        chosen.push_back(table_id);
        pick_lookup(table_id, 90, row, key);
        schedule_lookup(clk_edge + 1, port, table_id, row, key);
      end
      if (write_plan.size() < 2 && random.below(100) < traffic_write_percent) begin
        table_id = traffic_tables[random.below(traffic_tables.size())];
        if (table_length[table_id] > 0 && fill_block < 0) begin
          pick_lookup(table_id, 80, row, key);
          if ((row >> 8) < table_length[table_id])
            queue_write(table_id, row, random.below(4) == 0 ? random.key() : key,
                        random.below(10) == 0 ? 32'd0 : random.action());
        end
      end
    end
  endtask

  task automatic start_traffic(input int write_percent);
    traffic_write_percent = write_percent;
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    cycles(2);
  endtask

  // Look up every written entry once, four per cycle on distinct tables
  task automatic sweep_entries(input int tables [$]);
    int slots [$];
    int table_id;
    int row;
    foreach (tables[index]) begin
      table_id = tables[index];
      for (int ordinal = 0; ordinal < table_length[table_id]; ordinal++)
        for (int position = 0; position < entry_rows[table_id * ORDINALS + ordinal].size(); position++)
          slots.push_back(table_id * 16384 + entry_rows[table_id * ORDINALS + ordinal][position]);
    end
    while (slots.size() > 0) begin
      int used [$];
      int port;
      @(clock_step);
      port = 0;
      used.delete();
      for (int index = 0; index < slots.size() && port < PORTS; index++) begin
        table_id = slots[index] / 16384;
        if (table_id inside {used})
          continue;
        row = slots[index] % 16384;
        used.push_back(table_id);
        schedule_lookup(clk_edge + 1, port, table_id, row, entry_key[slots[index]]);
        slots.delete(index);
        index--;
        port++;
      end
    end
    cycles(LATENCY + 2);
  endtask

  task automatic append_all(input int tables [$]);
    int block;
    foreach (tables[index])
      append(tables[index], block);
    wait_engine_idle();
  endtask

  function automatic void shuffle(ref int values [$]);
    for (int index = values.size() - 1; index > 0; index--) begin
      int other;
      int value;
      other = random.below(index + 1);
      value = values[index];
      values[index] = values[other];
      values[other] = value;
    end
  endfunction

  function automatic void distinct_tables(input int count, output int tables [$]);
    int all [$];
    for (int table_id = 0; table_id < TABLES; table_id++)
      all.push_back(table_id);
    shuffle(all);
    tables.delete();
    for (int index = 0; index < count; index++)
      tables.push_back(all[index]);
  endfunction

  task automatic check_identity();
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(REG_CONFIG, 32'hFFFF_FFFF, {8'd0, 8'(TABLES), 8'(BLOCKS), 8'(NUM_SLICES)}, "CONFIG");
  endtask

  // Runs

  task automatic test_idle();
    logic [15:0] unmapped [$];
    initial_reset();
    write_ready_rise_check = 1'b1;
    check_identity();
    expect_register(REG_FREE_COUNT, 32'hFFFF_FFFF, 32'(BLOCKS), "FREE_COUNT");
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'd0, "COMMAND_STATUS");
    expect_register(REG_COMMAND, 32'hFFFF_FFFF, 32'd0, "COMMAND");
    expect_register(REG_INJECT, 32'hFFFF_FFFF, INJECT_RESET, "INJECT_POSITION");
    expect_register(REG_LAST_ERROR, 32'hFFFF_FFFF, 32'd0, "LAST_UNCORRECTABLE");
    expect_register(REG_CORRECTED, 32'hFFFF_FFFF, 32'd0, "CORRECTED_COUNT");
    expect_register(REG_UNCORRECTABLE, 32'hFFFF_FFFF, 32'd0, "UNCORRECTABLE_COUNT");
    expect_register(REG_TABLE + 16'd17, 32'hFFFF_FFFF, 32'd0, "TABLE 17");
    expect_register(REG_BLOCK + 16'd42, 32'hFFFF_FFFF, 32'd0, "BLOCK 42");

    // Read-only registers ignore writes
    write_register(REG_ID, 32'h0);
    write_register(REG_FREE_COUNT, 32'h0);
    write_register(REG_TABLE + 16'd3, 32'hFFFF_FFFF);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    expect_register(REG_FREE_COUNT, 32'hFFFF_FFFF, 32'(BLOCKS), "FREE_COUNT after a write");
    expect_register(REG_TABLE + 16'd3, 32'hFFFF_FFFF, 32'd0, "TABLE 3 after a write");
    unmapped = '{16'h0005, 16'h0007, 16'h0015, 16'h00FF, 16'h0140, 16'h0240, 16'h1000, 16'hFFFF};
    foreach (unmapped[index])
      expect_register(unmapped[index], 32'hFFFF_FFFF, 32'd0, $sformatf("unmapped %h", unmapped[index]));

    // Stay quiet with clocks running
    for (int cycle = 0; cycle < 3000; cycle++) begin
      cycles(1);
      if (write_ready !== 1'b1)
        fail("write_ready low while idle");
    end
    check_counters();
  endtask

  task automatic test_workload();
    int tables [$];
    int extra [$];
    int window;
    real rate;
    initial_reset();
    check_identity();

    // Eight tables over all slices, four of them with a second block
    distinct_tables(8, tables);
    foreach (tables[index])
      extra.push_back(tables[index]);
    for (int index = 0; index < 4; index++)
      extra.push_back(tables[index]);
    append_all(extra);
    foreach (tables[index])
      check_table_register(tables[index]);
    expect_register(REG_FREE_COUNT, 32'hFFFF_FFFF, 32'(free_list.size()), "FREE_COUNT");

    // Fill entries
    foreach (tables[index])
      for (int ordinal = 0; ordinal < table_length[tables[index]]; ordinal++)
        write_entries(tables[index], ordinal, 24);
    settle();

    // Four lookups per cycle with entry writes going on
    window = 1200;
    window_first = clk_edge + 2;
    window_last = window_first + window - 1;
    window_results = 0;
    hit_count = 0;
    $display("workload: window of %0d cycles from edge %0d", window, window_first);
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    for (int cycle = 0; cycle < window; cycle++) begin
      int order [$];
      int row;
      logic [87:0] key;
      @(clock_step);
      order = tables;
      shuffle(order);
      for (int port = 0; port < PORTS; port++) begin
        pick_lookup(order[port], 95, row, key);
        schedule_lookup(window_first + cycle, port, order[port], row, key);
      end
      if (write_plan.size() < 3 && random.below(2) == 0) begin
        int table_id;
        table_id = tables[random.below(tables.size())];
        pick_lookup(table_id, 100, row, key);
        queue_write(table_id, row, random.below(8) == 0 ? random.key() : key,
                    random.below(16) == 0 ? 32'd0 : random.action());
      end
    end
    cycles(LATENCY + 2);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    rate = real'(window_results) / real'(window);
    $display("workload: %0d results, %0d hits", window_results, hit_count);
    $display("FIGURE lookups_per_cycle %0.4f", rate);
    if (rate < 4.0)
      fail($sformatf("sustained rate %0.4f lookups per cycle, below 4", rate));

    // Every entry holds its last value
    settle();
    sweep_entries(tables);
    check_counters();
  endtask

  task automatic test_churn();
    int tables [$];
    int order [$];
    int block;
    int result;
    int first;
    int second;
    int old_row [BLOCKS];
    logic [87:0] old_key [BLOCKS];
    logic [31:0] value;
    realtime release_request;
    realtime release_ack;
    initial_reset();

    // Append to every table until the pool is full
    distinct_tables(TABLES, tables);
    begin
      int early [$];
      int late [$];
      int released;

      // Release a table when the next block to issue is the second-to-last fresh one, and check
      // that the release left that block as reset put it
      early = tables[0:BLOCKS-3];
      late = tables[BLOCKS-2:$];
      append_all(early);
      released = early[0] != 0 ? early[0] : early[1];
      release_table(released, block);
      wait_engine_idle();
      check_block_register(BLOCKS - 2);
      check_block_register(block);
      append(released, block);
      append_all(late);
    end
    expect_register(REG_FREE_COUNT, 32'hFFFF_FFFF, 32'd0, "FREE_COUNT");
    command(1'b0, tables[0], result, block);
    if (result != 1)
      fail("append to a full pool did not report an error");
    expect_register(REG_COMMAND, 32'hFFFF_FFFF, last_command, "COMMAND");
    for (int index = 0; index < TABLES; index++)
      check_table_register(index);
    for (int index = 0; index < BLOCKS; index++)
      check_block_register(index);

    // Two clean entries in every block, then one with a flipped bit and one with two
    foreach (tables[index])
      write_entries(tables[index], 0, 2);
    for (int group = 0; group < 4; group++) begin
      int first_bit;
      int second_bit;
      case (group)
        0: first_bit = random.below(88);
        1: first_bit = 88 + random.below(32);
        2: first_bit = 120 + random.below(8);
        default: first_bit = random.below(128);
      endcase
      do
        second_bit = random.below(128);
      while (second_bit == first_bit);
      write_register(REG_INJECT, {17'd0, 7'(second_bit), 1'b0, 7'(first_bit)});
      for (int index = group; index < TABLES; index += 4) begin
        queue_write(tables[index], pick_new_row(tables[index], 0), random.key(), random.action(), 2'd1);
        queue_write(tables[index], pick_new_row(tables[index], 0), random.key(), random.action(), 2'd2);
      end
      drain_writes();
    end

    // Look up every block, and past each table's length
    settle();
    sweep_entries(tables);
    for (int index = 0; index < 4; index++) begin
      int block_id;
      int table_id;
      int row;
      block_id = (index == 0 ? 21 : index == 1 ? 42 : index == 2 ? 63 : 12) % BLOCKS;
      table_id = block_table[block_id];
      row = entry_rows[table_id * ORDINALS][3];
      @(clock_step);
      schedule_lookup(clk_edge + 1, index, table_id, row, entry_key[table_id * 16384 + row]);
      cycles(LATENCY + 2);
      expect_register(REG_LAST_ERROR, 32'h803F_00FF, {1'b1, 9'd0, 6'(block_id), 8'd0, 8'(row)},
                      "LAST_UNCORRECTABLE");
    end
    foreach (tables[index]) begin
      old_row[table_head[tables[index]]] = entry_rows[tables[index] * ORDINALS][0];
      old_key[table_head[tables[index]]] = entry_key[tables[index] * 16384 + entry_rows[tables[index] * ORDINALS][0]];
    end
    for (int index = 0; index < TABLES; index += PORTS) begin
      @(clock_step);
      for (int port = 0; port < PORTS; port++)
        schedule_lookup_expect(clk_edge + 1, port, tables[index + port], 256 + random.below(ROWS), random.key(),
                               1'b0, 32'd0, 1'b0);
    end
    cycles(LATENCY + 2);

    // Slow clk to 40 ns for the hold-off check. At 740 ps a register transfer takes far longer than
    // the 16 cycles of the hold-off, so nothing read back could fall inside it.
    set_clk_period(40.0);
    cycles(2);
    first = tables[5];
    begin
      logic [31:0] unused;
      bit completed;
      realtime busy_ack;
      realtime free_ack;
      logic [31:0] busy_status;
      logic [31:0] free_value;
      register_transfer(1'b1, REG_COMMAND, {23'd0, 1'b1, 2'd0, first[5:0]}, unused, completed, 1'b1);
      release_request = host_request_time;
      release_ack = host_ack_time;
      register_transfer(1'b0, REG_FREE_COUNT, 32'd0, free_value, completed, 1'b1);
      free_ack = host_ack_time;
      register_transfer(1'b0, REG_STATUS, 32'd0, busy_status, completed);
      busy_ack = host_ack_time;
      model_command(1'b1, first, result, block);
      $display("churn: release at %0.1f ns, free count read by %0.1f ns, status read by %0.1f ns",
               release_request, free_ack, busy_ack);
      if (free_ack - release_request >= HOLD_OFF * clk_period_ns)
        fail("hold-off check could not run: the free count was read after the hold-off");
      if (free_value[6:0] !== 7'd0)
        fail($sformatf("free count %0d during the hold-off, expected 0", free_value[6:0]));
      if (busy_ack - release_request < HOLD_OFF * clk_period_ns && busy_status[0] !== 1'b1)
        fail($sformatf("status %h during the hold-off, expected busy", busy_status));
      for (int attempt = 0; attempt < 40; attempt++) begin
        realtime read_request;
        register_transfer(1'b0, REG_STATUS, 32'd0, busy_status, completed);
        read_request = host_request_time;
        if (busy_status[0] === 1'b0) begin
          if (host_ack_time - release_request < HOLD_OFF * clk_period_ns)
            fail("engine idle before the hold-off ended");
          break;
        end
        if (read_request - release_ack > (HOLD_OFF + 3) * clk_period_ns)
          fail("engine still busy well after the hold-off");
      end
      expect_register(REG_FREE_COUNT, 32'hFFFF_FFFF, 32'd1, "FREE_COUNT after the hold-off");
      check_block_register(block);
    end
    set_clk_period(0.7407);
    cycles(4);

    // Lookups in flight across a release
    second = tables[9];
    begin
      int row;
      logic [87:0] key;
      row = entry_rows[second * ORDINALS][0];
      key = entry_key[second * 16384 + row];
      releasing[second] = 1'b1;
      release_missed[second] = 1'b0;
      hammer_on = 1'b1;
      fork
        while (hammer_on) begin
          @(clock_step);
          schedule_lookup(clk_edge + 1, 0, second, row, key);
        end
      join_none
      cycles(20);
      release_table(second, block);
      releasing[second] = 1'b0;
      cycles(LATENCY + 20);
      hammer_on = 1'b0;
      cycles(LATENCY + 2);
    end

    // Release the rest in random order, then an empty table
    order = tables;
    shuffle(order);
    foreach (order[index])
      if (table_length[order[index]] > 0)
        release_table(order[index], block);
    command(1'b1, order[0], result, block);
    if (result != 2)
      fail("release of an empty table did not report an error");
    expect_register(REG_COMMAND, 32'hFFFF_FFFF, last_command, "COMMAND");
    expect_register(REG_FREE_COUNT, 32'hFFFF_FFFF, 32'(BLOCKS), "FREE_COUNT");
    for (int index = 0; index < 8; index++)
      check_block_register(random.below(BLOCKS));

    // Blocks come back in release order, into four tables of sixteen
    begin
      int long_tables [$];
      int multi [$];
      int shrunk;
      long_tables = '{tables[3], tables[40], tables[17], tables[58]};
      for (int index = 0; index < BLOCKS; index++)
        multi.push_back(long_tables[index % 4]);
      append_all(multi);
      expect_register(REG_FREE_COUNT, 32'hFFFF_FFFF, 32'd0, "FREE_COUNT");
      foreach (long_tables[index])
        check_table_register(long_tables[index]);
      for (int index = 0; index < BLOCKS; index++)
        check_block_register(index);

      // Reissued blocks hold none of their old entries
      for (int index = 0; index < BLOCKS; index += PORTS) begin
        @(clock_step);
        for (int port = 0; port < PORTS; port++) begin
          int block_id;
          block_id = index + port;
          schedule_lookup_expect(clk_edge + 1, port, block_table[block_id],
                                 block_ordinal[block_id] * 256 + old_row[block_id] % 256, old_key[block_id],
                                 1'b0, 32'd0, 1'b0);
        end
      end
      cycles(LATENCY + 2);
      foreach (long_tables[index])
        for (int ordinal = 0; ordinal < table_length[long_tables[index]]; ordinal++)
          write_entries(long_tables[index], ordinal, 1);
      settle();
      sweep_entries(long_tables);

      // Shrink one table and write past its end
      shrunk = long_tables[0];
      release_table(shrunk, block);
      release_table(shrunk, block);
      check_table_register(shrunk);
      queue_write(shrunk, 15 * 256 + 7, random.key(), random.action());
      queue_write(shrunk, 14 * 256 + 9, random.key(), random.action());
      entry_rows[shrunk * ORDINALS + 14].delete();
      entry_rows[shrunk * ORDINALS + 15].delete();
      settle();
      sweep_entries(long_tables);
      for (int ordinal = 11; ordinal < 18; ordinal++) begin
        @(clock_step);
        schedule_lookup(clk_edge + 1, 0, shrunk, ordinal * 256 + 7, random.key());
      end
      cycles(LATENCY + 2);
    end
    check_counters();
  endtask

  task automatic test_collisions();
    int tables [$];
    int pair;
    int single;
    int patterns [7][PORTS];
    initial_reset();
    distinct_tables(2, tables);
    pair = tables[0];
    single = tables[1];
    append_all('{pair, single, pair});
    write_entries(pair, 0, 8);
    write_entries(pair, 1, 8);
    write_entries(single, 0, 8);
    settle();

    // Fixed patterns: 0 first block of the pair, 1 its second, 2 the single table, -1 idle
    patterns = '{'{0, 0, -1, -1}, '{0, 0, 0, 0}, '{0, 1, -1, -1}, '{2, 1, 0, 0},
                 '{0, 2, 1, 2}, '{-1, -1, 0, 0}, '{-1, 1, 1, 2}};
    foreach (patterns[pattern]) begin
      int used [$];
      @(clock_step);
      used.delete();
      for (int port = 0; port < PORTS; port++) begin
        int choice;
        int table_id;
        int ordinal;
        int row;
        int slot;
        choice = patterns[pattern][port];
        if (choice < 0)
          continue;
        table_id = choice == 2 ? single : pair;
        ordinal = choice == 1 ? 1 : 0;
        slot = table_id * ORDINALS + ordinal;
        row = entry_rows[slot][port];
        if (choice inside {used})
          schedule_lookup_expect(clk_edge + 1, port, table_id, row, entry_key[table_id * 16384 + row],
                                 1'b0, 32'd0, 1'b0);
        else
          schedule_lookup_expect(clk_edge + 1, port, table_id, row, entry_key[table_id * 16384 + row],
                                 1'b1, entry_action[table_id * 16384 + row], 1'b0);
        used.push_back(choice);
      end
      cycles(random.below(3));
    end
    cycles(LATENCY + 2);
    check_counters();

    // Random overlaps, then clear the counter
    for (int cycle = 0; cycle < 300; cycle++) begin
      @(clock_step);
      for (int port = 0; port < PORTS; port++) begin
        int table_id;
        int row;
        logic [87:0] key;
        if (random.below(5) == 0)
          continue;
        table_id = random.below(3) == 0 ? single : pair;
        pick_lookup(table_id, 90, row, key);
        schedule_lookup(clk_edge + 1, port, table_id, row, key);
      end
    end
    cycles(LATENCY + 2);
    $display("collisions: %0d counted", collision_count);
    check_counters();
    write_register(REG_COLLISION, 32'h1234_5678);
    expect_register(REG_COLLISION, 32'hFFFF_FFFF, 32'd0, "COLLISION_COUNT after clear");
  endtask

  task automatic test_ecc();
    int tables [$];
    int table_id;
    int inject [$];
    int first_bit [$];
    int second_bit [$];
    int deleted [$];
    int rows [$];
    initial_reset();
    distinct_tables(2, tables);
    table_id = tables[0];
    append_all('{table_id, tables[1]});
    expect_register(REG_INJECT, 32'hFFFF_FFFF, INJECT_RESET, "INJECT_POSITION");

    // Flips in the key, action and check byte, deleted entries, and values that flip nothing
    inject = '{1, 1, 1, 1, 1, 2, 2, 2, 2, 2, 2, 2, 2, 1, 2, 3, 0, 2};
    first_bit = '{3, 100, 122, 127, 0, 5, 90, 121, 10, 63, 87, 119, 95, 95, 1, 7, 7, 44};
    second_bit = '{0, 0, 0, 0, 0, 60, 110, 126, 124, 64, 88, 120, 96, 0, 127, 9, 9, 44};
    deleted = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 0, 0, 0};
    for (int index = 0; index < 16; index++) begin
      int first;
      int second;
      first = random.below(128);
      do
        second = random.below(128);
      while (second == first);
      inject.push_back(1 + index % 2);
      first_bit.push_back(first);
      second_bit.push_back(second);
      deleted.push_back(random.below(4) == 0);
    end

    foreach (inject[index]) begin
      int row;
      logic [87:0] key;
      logic [31:0] action;
      logic [31:0] position;
      position = {17'd0, 7'(second_bit[index]), 1'b0, 7'(first_bit[index])};
      if (position != inject_position) begin
        write_register(REG_INJECT, position | 32'hFFFF_8080);
        expect_register(REG_INJECT, 32'hFFFF_FFFF, position, "INJECT_POSITION");
      end
      row = pick_new_row(table_id, 0);
      rows.push_back(row);
      key = random.key();
      action = deleted[index] ? 32'd0 : random.action();
      queue_write(table_id, row, key, action, 2'(inject[index]));
      drain_writes();
    end
    settle();

    // Single errors are corrected, double errors flagged, for both keys
    foreach (inject[index]) begin
      int row;
      logic [87:0] key;
      bit hit;
      bit flagged;
      row = rows[index];
      key = entry_key[table_id * 16384 + row];
      flagged = inject[index] == 2 && first_bit[index] != second_bit[index];
      hit = !flagged && entry_action[table_id * 16384 + row] != 32'd0;
      @(clock_step);
      schedule_lookup_expect(clk_edge + 1, 0, table_id, row, key, hit,
                             hit ? entry_action[table_id * 16384 + row] : 32'd0, flagged);
      schedule_lookup_expect(clk_edge + 1, 1, tables[1], row, key, 1'b0, 32'd0, 1'b0);
      @(clock_step);
      schedule_lookup_expect(clk_edge + 1, 2, table_id, row, ~key, 1'b0, 32'd0, flagged);
      cycles(random.below(2));
    end
    cycles(LATENCY + 2);
    $display("ecc: %0d corrected, %0d uncorrectable", corrected_count, uncorrectable_count);
    if (corrected_count == 0 || uncorrectable_count == 0)
      fail("ecc run produced no corrected or no uncorrectable lookups");
    check_counters();

    // Log the row of an uncorrectable read from each port
    write_register(REG_INJECT, {17'd0, 7'd70, 1'b0, 7'd5});
    queue_write(tables[1], 8'h5A, random.key(), random.action(), 2'd2);
    queue_write(tables[1], 8'hA5, random.key(), random.action(), 2'd2);
    settle();
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 2; index++) begin
        int row;
        row = index == 0 ? 8'h5A : 8'hA5;
        @(clock_step);
        schedule_lookup_expect(clk_edge + 1, port, tables[1], row, entry_key[tables[1] * 16384 + row],
                               1'b0, 32'd0, 1'b1);
        cycles(LATENCY + 2);
        expect_register(REG_LAST_ERROR, 32'h803F_00FF, {1'b1, 9'd0, 6'(translate(tables[1], 0)), 8'd0, 8'(row)},
                        $sformatf("LAST_UNCORRECTABLE after port %0d", port));
      end
    end

    // Rewriting a row clears its error
    queue_write(table_id, rows[5], entry_key[table_id * 16384 + rows[5]], 32'hCAFE_0001);
    settle();
    @(clock_step);
    schedule_lookup_expect(clk_edge + 1, 3, table_id, rows[5], entry_key[table_id * 16384 + rows[5]],
                           1'b1, 32'hCAFE_0001, 1'b0);
    cycles(LATENCY + 2);

    // Any write clears a counter
    write_register(REG_CORRECTED, 32'd0);
    write_register(REG_UNCORRECTABLE, 32'hFFFF_FFFF);
    check_counters();

    // Drop writes across the top of DROPPED_WRITE_COUNT
    // No run can drop 2**32 writes, so the count is preset two short of the top through its probe
    // and read back after each drop.
    if (!probe_dropped) begin
      $display("ecc: DROPPED_WRITE_COUNT saturation not checked, no probe can preset the counter in this build");
    end else begin
      int empty_table;
      empty_table = 0;
      while (table_length[empty_table] != 0)
        empty_table++;
      preset_counter("u_dropped", COUNT_MAX - 32'd2);
      dropped_count = longint'(COUNT_MAX) - 2;
      expect_register(REG_DROPPED, 32'hFFFF_FFFF, saturated(dropped_count), "DROPPED_WRITE_COUNT after the preset");
      for (int drop = 1; drop <= 4; drop++) begin
        queue_write(empty_table, random.below(ROWS), random.key(), random.action());
        settle();
        expect_register(REG_DROPPED, 32'hFFFF_FFFF, saturated(dropped_count),
                        $sformatf("DROPPED_WRITE_COUNT after %0d drops from the preset", drop));
      end
      $display("ecc: DROPPED_WRITE_COUNT held at %h after 4 drops from %h", COUNT_MAX, COUNT_MAX - 32'd2);
      write_register(REG_DROPPED, 32'd0);
      check_counters();
    end
  endtask

  task automatic test_hot_table();
    int tables [$];
    int hot;
    int other;
    int hot_rows [$];
    int other_rows [$];
    logic [31:0] old_action [4];
    logic [31:0] new_action [4];
    logic [87:0] hot_key [4];
    longint gaps [4];
    longint start;
    longint full_edge;
    logic [31:0] other_new;
    logic [31:0] late_action;
    initial_reset();
    distinct_tables(2, tables);
    hot = tables[0];
    other = tables[1];
    append_all('{hot, other});
    write_entries(hot, 0, 4);
    write_entries(other, 0, 4);
    settle();
    for (int index = 0; index < 4; index++) begin
      hot_rows.push_back(entry_rows[hot * ORDINALS][index]);
      other_rows.push_back(entry_rows[other * ORDINALS][index]);
      hot_key[index] = entry_key[hot * 16384 + hot_rows[index]];
      old_action[index] = entry_action[hot * 16384 + hot_rows[index]];
      new_action[index] = random.action();
    end

    // Port 0 reads the hot block in every cycle but four single gaps
    @(clock_step);
    start = clk_edge + 2;
    gaps = '{start + 90, start + 100, start + 110, start + 120};
    for (longint edge_index = start; edge_index < start + 140; edge_index++) begin
      int index;
      int landed;
      index = int'(edge_index % 4);
      landed = 0;
      foreach (gaps[gap])
        if (gaps[gap] <= edge_index - 1)
          landed = gap + 1;
      if (edge_index inside {gaps}) begin
        schedule_lookup(edge_index, 0, other, other_rows[3], entry_key[other * 16384 + other_rows[3]]);
        continue;
      end
      schedule_lookup_expect(edge_index, 0, hot, hot_rows[index], hot_key[index], 1'b1,
                             index < landed ? new_action[index] : old_action[index], 1'b0);
    end

    // One write waits while a write to another table passes it
    other_new = random.action();
    late_action = random.action();
    queue_write(hot, hot_rows[0], hot_key[0], new_action[0], 2'd0, start + 10);
    queue_write(other, other_rows[0], entry_key[other * 16384 + other_rows[0]], other_new, 2'd0, start + 11);
    for (longint edge_index = start + 24; edge_index < start + 88; edge_index += 4)
      schedule_lookup(edge_index, 1, other, other_rows[0], entry_key[other * 16384 + other_rows[0]]);
    for (longint edge_index = start + 28; edge_index < start + 88; edge_index += 4)
      schedule_lookup_expect(edge_index + 2, 2, other, other_rows[0], entry_key[other * 16384 + other_rows[0]],
                             1'b1, other_new, 1'b0);

    // Three more fill the buffer and hold write_ready low
    for (int index = 1; index < WRITE_BUFFER; index++)
      queue_write(hot, hot_rows[index], hot_key[index], new_action[index], 2'd0, start + 40);
    queue_write(other, other_rows[1], entry_key[other * 16384 + other_rows[1]], late_action, 2'd0, start + 40);
    while (clk_edge < start + 80)
      cycles(1);
    full_edge = 0;
    for (longint edge_index = start + 40; edge_index <= start + 80; edge_index++)
      if (full_edge == 0 && write_ready_at[edge_index % HISTORY] === 1'b0)
        full_edge = edge_index;
    if (full_edge == 0 || full_edge > start + 50)
      fail("write_ready did not fall with four writes waiting for one block");
    for (longint edge_index = full_edge; edge_index <= start + 80; edge_index++)
      if (write_ready_at[edge_index % HISTORY] !== 1'b0)
        fail($sformatf("write_ready high at edge %0d with four writes waiting for one block", edge_index));
    if (write_plan.size() != 0 || write_current == null || write_current.table_id != other)
      fail("the write after the four waiting ones was accepted or lost");

    // The fifth write goes once the first gap frees a slot
    while (clk_edge < start + 150)
      cycles(1);
    if (write_current != null)
      fail("write not accepted after the buffer drained");
    @(clock_step);
    schedule_lookup_expect(clk_edge + 1, 3, other, other_rows[1], entry_key[other * 16384 + other_rows[1]],
                           1'b1, late_action, 1'b0);
    settle();
    sweep_entries('{hot, other});
    check_counters();
  endtask

  // Checks common to the reset runs: an acknowledged command took effect
  task automatic check_after_append(input int table_id, input int block);
    logic [31:0] status;
    read_register(REG_STATUS, status);
    if (status[9:8] != 2'd0 || status[21:16] != block[5:0])
      fail($sformatf("status %h after the append of table %0d, expected block %0d", status, table_id, block));
    wait_engine_idle();
    expect_register(REG_FREE_COUNT, 32'hFFFF_FFFF, 32'(free_list.size()), "FREE_COUNT");
    check_table_register(table_id);
  endtask

  task automatic test_core_reset();
    int tables [$];
    int waiting_table;
    int block;
    int result;
    logic [31:0] value;
    bit completed;
    initial_reset();
    write_ready_rise_check = 1'b1;
    distinct_tables(6, tables);
    append_all('{tables[0], tables[1], tables[2]});
    foreach (tables[index])
      if (index < 3)
        write_entries(tables[index], 0, 12);
    settle();
    traffic_tables = '{tables[0], tables[1], tables[2]};
    start_traffic(40);
    cycles(50);

    // Reset during a zero-fill, with an append waiting for the engine
    append(tables[3], block);
    waiting_table = tables[4];
    fork
      begin
        register_transfer(1'b1, REG_COMMAND, {23'd0, 1'b0, 2'd0, 6'(waiting_table)}, value, completed);
        if (!completed)
          fail("waiting append abandoned by the host");
      end
      begin
        cycles(60);
        pulse_core_reset(10);
      end
    join
    model_command(1'b0, waiting_table, result, block);
    if (block != 0)
      fail("model did not start from an empty pool after the reset");
    check_after_append(waiting_table, block);

    // The core works again
    traffic_tables = '{waiting_table};
    write_entries(waiting_table, 0, 8);
    cycles(200);
    stop_traffic();
    settle();
    sweep_entries('{waiting_table});

    // Reset during reads, at several points of the transfer
    start_traffic(30);
    for (int delay = 0; delay < 8; delay++) begin
      fork
        begin
          register_transfer(1'b0, REG_ID, 32'd0, value, completed);
          if (!completed || value !== ID_VALUE)
            fail($sformatf("ID read across a core reset returned %h", value));
        end
        begin
          cfg_cycles(delay);
          pulse_core_reset(CORE_RESET_MIN + random.below(3));
        end
      join
      cycles(20 + random.below(20));
    end

    // A short reset just after a request is raised
    fork
      begin
        register_transfer(1'b0, REG_ID, 32'd0, value, completed);
        if (!completed || value !== ID_VALUE)
          fail($sformatf("ID read across a short core reset returned %h", value));
      end
      begin
        @(negedge cfg_clk);
        #300ps;
        rst_n = 1'b0;
        #5700ps;
        rst_n = 1'b1;
      end
    join
    wait_core_ready();
    expect_register(REG_FREE_COUNT, 32'hFFFF_FFFF, 32'(BLOCKS), "FREE_COUNT");
    stop_traffic();
    append_all('{tables[5]});
    write_entries(tables[5], 0, 4);
    settle();
    sweep_entries('{tables[5]});
    check_counters();
  endtask

  task automatic test_cfg_reset();
    int tables [$];
    int block;
    logic [31:0] value;
    bit completed;
    bit cancelled;
    initial_reset();
    distinct_tables(4, tables);
    append_all('{tables[0], tables[1]});
    write_entries(tables[0], 0, 12);
    write_entries(tables[1], 0, 12);
    settle();
    traffic_tables = '{tables[0], tables[1]};
    start_traffic(40);

    // Register reset while an append waits for a zero-fill
    append(tables[2], block);
    cancelled = 1'b0;
    fork
      begin
        register_transfer(1'b1, REG_COMMAND, {23'd0, 1'b0, 2'd0, 6'(tables[3])}, value, completed);
        if (completed)
          fail("append acknowledged although the register side was reset while it waited");
      end
      begin
        cfg_cycles(12);
        pulse_cfg_reset(CFG_RESET_MIN + 1);
        register_transfer(1'b0, REG_ID, 32'd0, value, completed, 1'b0, 1'b1);
        if (!completed || value !== ID_VALUE)
          fail($sformatf("first transfer after the register reset returned %h", value));
      end
    join

    // The waiting command was cancelled, the running one completed
    wait_engine_idle();
    expect_register(REG_FREE_COUNT, 32'hFFFF_FFFF, 32'(free_list.size()), "FREE_COUNT");
    check_table_register(tables[2]);
    check_table_register(tables[3]);
    expect_register(REG_STATUS, 32'h003F_0301, {10'd0, 6'(block), 6'd0, 2'd0, 7'd0, 1'b0}, "COMMAND_STATUS");

    // Register resets at idle and during reads
    for (int delay = 0; delay < 6; delay++) begin
      fork
        begin
          register_transfer(1'b0, REG_FREE_COUNT, 32'd0, value, completed);
          if (completed && value !== 32'(free_list.size()))
            fail($sformatf("FREE_COUNT read %h", value));
        end
        begin
          cfg_cycles(delay);
          pulse_cfg_reset(CFG_RESET_MIN);
        end
      join
      register_transfer(1'b0, REG_ID, 32'd0, value, completed, 1'b0, 1'b1);
      if (!completed || value !== ID_VALUE)
        fail($sformatf("first transfer after the register reset returned %h", value));
    end
    stop_traffic();
    settle();
    sweep_entries('{tables[0], tables[1]});
    check_counters();
  endtask

  task automatic test_both_resets();
    int tables [$];
    int block;
    logic [31:0] value;
    bit completed;
    initial_reset();
    write_ready_rise_check = 1'b1;
    distinct_tables(4, tables);
    append_all('{tables[0], tables[1]});
    write_entries(tables[0], 0, 12);
    write_entries(tables[1], 0, 12);
    settle();
    traffic_tables = '{tables[0], tables[1]};
    start_traffic(40);

    // Both resets during a zero-fill with a command waiting
    append(tables[2], block);
    fork
      begin
        register_transfer(1'b1, REG_COMMAND, {23'd0, 1'b0, 2'd0, 6'(tables[3])}, value, completed);
        if (completed)
          fail("append acknowledged although both resets came while it waited");
      end
      begin
        cfg_cycles(10);
        @(negedge cfg_clk);
        #(phase_offset_ps(CFG_HALF_PS) * 1ps);
        pulse_both_resets(20, 4);
        register_transfer(1'b0, REG_FREE_COUNT, 32'd0, value, completed, 1'b0, 1'b1);
        if (!completed || value !== 32'(BLOCKS))
          fail($sformatf("first transfer after both resets: FREE_COUNT %h, expected %0d", value, BLOCKS));
      end
    join
    expect_register(REG_STATUS, 32'h0000_0001, 32'd0, "COMMAND_STATUS");
    check_table_register(tables[3]);
    stop_traffic();

    // Work again from an empty pool
    traffic_tables = '{tables[1]};
    append_all('{tables[1]});
    write_entries(tables[1], 0, 12);
    start_traffic(30);
    cycles(300);
    stop_traffic();
    settle();
    sweep_entries('{tables[1]});
    check_counters();
  endtask

  task automatic append_across_reset(input int kept_table, input int transfer_cycles);
    real run_period_ns;
    real periods_ns [2];
    int steps;
    int starts;
    int performed;
    int lost;
    run_period_ns = clk_period_ns;
    periods_ns = '{run_period_ns, 1.2};
    starts = 0;
    foreach (periods_ns[period_index]) begin

      // Change the clk period between transfers
      // At 1.2 ns (4.2 clk cycles per cfg_clk cycle) the core can accept a command just after the
      // cfg_clk edge that withdraws it, and the acknowledge is then missed. The design clocks never
      // give that order, so a short blocked hold is caught only at this period.
      cycles(4);
      set_clk_period(periods_ns[period_index]);
      cycles(4);
      steps = CFG_HALF_PS / clk_half_ps + 1;
      for (int delay = 0; delay <= transfer_cycles + 3; delay++) begin
        performed = 0;
        lost = 0;
        for (int step = 0; step < steps; step++) begin
          int table_id;
          int length;
          int result;
          int block;
          logic [31:0] value;
          logic [31:0] free_count;
          bit completed;
          realtime reset_end;
          realtime ack_time;
          table_id = (kept_table + 1 + starts % (TABLES - 1)) % TABLES;
          starts++;

          // Raise the append three cfg_clk cycles after the reset's count starts
          @(negedge cfg_clk);
          fork
            begin
              repeat (2) @(negedge cfg_clk);
              register_transfer(1'b1, REG_COMMAND, {23'd0, 1'b0, 2'd0, 6'(table_id)}, value, completed);
            end
            begin
              cfg_cycles(delay);
              cycles(step);
              pulse_core_reset(CORE_RESET_MIN);
              reset_end = $realtime;
            end
          join
          if (!completed)
            fail($sformatf("append of table %0d abandoned across a core reset", table_id));
          ack_time = host_ack_time;

          // Count the append once the engine is idle
          wait_core_ready();
          wait_engine_idle();
          read_register(REG_TABLE + 16'(table_id), value);
          length = value[22:16];
          read_register(REG_FREE_COUNT, free_count);
          if (length > 1)
            fail($sformatf("append of table %0d performed %0d times, clk %0.2f ns, core reset from cfg_clk cycle %0d of the request plus %0d clk cycles",
                           table_id, length, periods_ns[period_index], delay - 3, step));
          if (free_count !== 32'(BLOCKS - length))
            fail($sformatf("FREE_COUNT %0d with table %0d at length %0d after an append across a core reset",
                           free_count, table_id, length));

          // Demand the append only when its acknowledge was seen 4 cfg_clk cycles after the reset.
          // The acknowledge takes up to 3.5 cycles to cross, and an earlier one may belong to a command
          // that the reset cleared.
          if (length == 0 && ack_time - reset_end > 4 * 2 * CFG_HALF_PS * 1ps)
            fail($sformatf("append of table %0d acknowledged %0.1f ns after the core reset but not performed, clk %0.2f ns, reset from cfg_clk cycle %0d of the request plus %0d clk cycles",
                           table_id, ack_time - reset_end, periods_ns[period_index], delay - 3, step));

          // Bring the model up to the pool
          if (length == 1) begin
            model_command(1'b0, table_id, result, block);
            commit_fill();
            check_table_register(table_id);
            performed++;
          end else begin
            lost++;
          end
        end
        $display("reset_min: clk %0.2f ns, append with a core reset from cfg_clk cycle %0d of the request, %0d performed once, %0d cleared",
                 periods_ns[period_index], delay - 3, performed, lost);
      end
    end
    cycles(4);
    set_clk_period(run_period_ns);
    cycles(4);
  endtask

  task automatic test_reset_min();
    int tables [$];
    int transfer_cycles;
    logic [31:0] value;
    bit completed;
    initial_reset();
    write_ready_rise_check = 1'b1;

    // Random start state
    distinct_tables(3, tables);
    append_all('{tables[0], tables[1]});
    write_entries(tables[0], 0, 10);
    write_entries(tables[1], 0, 10);
    traffic_tables = '{tables[0], tables[1], tables[2]};
    start_traffic(40);
    cycles(100 + random.below(400));

    // Length of one transfer
    register_transfer(1'b0, REG_ID, 32'd0, value, completed);
    transfer_cycles = host_wait_cycles + 2;
    $display("reset_min: a transfer takes %0d cfg_clk cycles", transfer_cycles);

    // Start each reset in every cycle of a transfer: cfg alone, core alone, both
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay <= transfer_cycles; delay++) begin
        bit write;
        bit write_completed;
        logic [31:0] position;
        write = delay % 2;
        position = {17'd0, 7'(random.below(128)), 1'b0, 7'(random.below(128))};
        fork
          begin
            register_transfer(write, write ? REG_INJECT : REG_ID, position, value, write_completed);
            if (kind == 1 && !write_completed)
              fail("transfer abandoned across a core reset");
            if (write_completed && !write && value !== ID_VALUE)
              fail($sformatf("ID read returned %h across a reset", value));
          end
          begin
            cfg_cycles(delay);
            if (kind == 0) begin
              pulse_cfg_reset(CFG_RESET_MIN);
            end else if (kind == 1) begin
              pulse_core_reset(CORE_RESET_MIN);
            end else begin
              @(negedge cfg_clk);
              #(phase_offset_ps(CFG_HALF_PS) * 1ps);
              pulse_both_resets(CORE_RESET_MIN, CFG_RESET_MIN);
            end
          end
        join

        // The register side serves the next transfer at once
        if (kind != 1) begin
          register_transfer(1'b0, REG_ID, 32'd0, value, completed, 1'b0, 1'b1);
          if (!completed || value !== ID_VALUE)
            fail($sformatf("first transfer after a minimum register reset returned %h", value));
        end
        if (write && write_completed) begin
          logic [31:0] readback;
          read_register(REG_INJECT, readback);
          if (readback !== position && !(kind != 0 && readback === INJECT_RESET))
            fail($sformatf("INJECT_POSITION reads %h after an acknowledged write of %h (reset kind %0d, delay %0d)",
                           readback, position, kind, delay));
          inject_position = readback;
        end
        cycles(10 + random.below(60));
      end
    end

    // Append across a minimum core reset
    stop_traffic();
    wait_core_ready();
    append_across_reset(tables[2], transfer_cycles);

    // Tables again after the core resets
    append_all('{tables[2]});
    write_entries(tables[2], 0, 6);
    settle();
    sweep_entries('{tables[2]});
  endtask

  task automatic test_first_access();
    int tables [$];
    logic [31:0] value;
    bit completed;
    initial_reset();
    write_ready_rise_check = 1'b1;
    distinct_tables(2, tables);
    append_all('{tables[0]});
    write_entries(tables[0], 0, 6);
    settle();

    for (int kind = 0; kind < 3; kind++) begin

      // Offer lookups in every cycle and writes across the reset
      traffic_tables = '{tables[0]};
      start_traffic(100);
      cycles(20);
      fork
        begin
          wait (rst_n === 1'b0 || cfg_rst_n === 1'b0);
          for (int index = 0; index < 3; index++)
            queue_write(tables[0], random.below(ROWS), random.key(), random.action());
        end
      join_none
      if (kind == 0) begin
        pulse_core_reset(CORE_RESET_MIN);
      end else if (kind == 1) begin
        pulse_cfg_reset(CFG_RESET_MIN);
      end else begin
        @(negedge cfg_clk);
        #(phase_offset_ps(CFG_HALF_PS) * 1ps);
        pulse_both_resets(CORE_RESET_MIN, CFG_RESET_MIN);
      end
      register_transfer(1'b0, REG_ID, 32'd0, value, completed, 1'b0, 1'b1);
      if (!completed || value !== ID_VALUE)
        fail($sformatf("first transfer after reset %0d returned %h", kind, value));
      cycles(40);
      stop_traffic();
      settle();
      if (kind != 1) begin
        append_all('{tables[0]});
        write_entries(tables[0], 0, 6);
        settle();
      end
      sweep_entries('{tables[0]});
    end
    check_counters();
  endtask

  // Check the ports that have a defined value while nothing is requested
  // Sample in the low phase, as the neighbouring units see them at the next edge
  task automatic watch_quiet_ports(input int count);
    for (int cycle = 0; cycle < count; cycle++) begin
      @(negedge clk);
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack %b before edge %0d with no transfer", reg_ack, clk_edge + 1));
      if (write_ready !== !core_in_reset(clk_edge + 1))
        fail($sformatf("write_ready %b before edge %0d with the buffer empty, core %s", write_ready, clk_edge + 1,
                       core_in_reset(clk_edge + 1) ? "in reset" : "out of reset"));
    end
  endtask

  task automatic test_ecc_sweep();
    int tables [$];
    int table_of [BLOCKS];
    logic [87:0] released_key [BLOCKS];
    int rows [$];
    longint corrected_expected;
    longint uncorrectable_expected;
    initial_reset();
    write_ready_rise_check = 1'b1;
    watch_quiet_ports(40);

    // Release a table before any block is used, which must leave the free list as it was
    distinct_tables(BLOCKS, tables);
    begin
      int result;
      int block;
      command(1'b1, tables[0], result, block);
      if (result != 2)
        fail("release of an empty table did not report an error");
    end

    // Give every block of every slice a table, and read each block back during its fill
    foreach (tables[index]) begin
      int block;
      append(tables[index], block);
      check_block_register(block);
    end
    wait_engine_idle();
    for (int block = 0; block < BLOCKS; block++)
      table_of[block] = block_table[block];
    expect_register(REG_FREE_COUNT, 32'hFFFF_FFFF, 32'd0, "FREE_COUNT");

    // Write the sweep into every block
    // Row r holds a single error at row bit r. Rows 128 to 134 pair check bit c0 to c6 with c7,
    // so each double error leaves a syndrome of one bit. Row 255 holds a clean deleted entry.
    for (int position = 0; position < 128; position++) begin
      write_register(REG_INJECT, {17'd0, 7'd127, 1'b0, 7'(position)});
      for (int block = 0; block < BLOCKS; block++) begin
        queue_write(table_of[block], position, random.key(), random.action(), 2'd1);
        if (position >= 120 && position < 127)
          queue_write(table_of[block], position + 8, random.key(), random.action(), 2'd2);
        if (position == 127)
          queue_write(table_of[block], 255, random.key(), 32'd0, 2'd0);
      end
      drain_writes();
      if (position % 32 == 31)
        $display("ecc_sweep: rows written for bits 0 to %0d in %0d blocks", position, BLOCKS);
    end
    settle();

    // Look up every written row of every block with its own key, rotating the ports
    for (int row = 0; row < 135; row++)
      rows.push_back(row);
    rows.push_back(255);
    foreach (rows[index]) begin
      for (int group = 0; group < BLOCKS; group += PORTS) begin
        @(clock_step);
        for (int offset = 0; offset < PORTS; offset++) begin
          int block;
          block = group + offset;
          schedule_lookup(clk_edge + 1, (offset + index) % PORTS, table_of[block], rows[index],
                          entry_key[table_of[block] * 16384 + rows[index]]);
        end
      end
    end
    cycles(LATENCY + 2);

    // Count every single error corrected and every double error flagged
    corrected_expected = 128 * BLOCKS;
    uncorrectable_expected = 7 * BLOCKS;
    $display("ecc_sweep: %0d lookups, %0d corrected, %0d uncorrectable", results_seen, corrected_count,
             uncorrectable_count);
    if (corrected_count != corrected_expected || uncorrectable_count != uncorrectable_expected)
      fail($sformatf("model counted %0d corrected and %0d uncorrectable, expected %0d and %0d",
                     corrected_count, uncorrectable_count, corrected_expected, uncorrectable_expected));
    check_counters();

    // Release every table in order of its block, then read back every descriptor
    for (int block = 0; block < BLOCKS; block++)
      released_key[block] = entry_key[table_of[block] * 16384];
    foreach (tables[index]) begin
      int block;
      release_table(tables[index], block);
    end
    for (int block = 0; block < BLOCKS; block += PORTS) begin
      @(clock_step);
      for (int port = 0; port < PORTS; port++)
        schedule_lookup_expect(clk_edge + 1, port, table_of[block + port], 0, released_key[block + port],
                               1'b0, 32'd0, 1'b0);
    end
    cycles(LATENCY + 2);
    $display("ecc_sweep: every table released, reading back %0d tables and %0d blocks", BLOCKS, BLOCKS);
    for (int block = 0; block < BLOCKS; block++) begin
      check_table_register(table_of[block]);
      check_block_register(block);
    end

    // Give block 0 to the second table, then append to the first, which still names block 0 as its tail
    begin
      int block_id;
      append(table_of[1], block_id);
      append(table_of[0], block_id);
      wait_engine_idle();
      for (int block = 0; block < 2; block++) begin
        check_table_register(table_of[block]);
        check_block_register(block);
        write_entries(table_of[block], 0, 4);
      end
      settle();
      sweep_entries('{table_of[0], table_of[1]});
    end

    // Reset with lookups in flight, then watch the ports every cycle
    for (int cycle = 0; cycle < 24; cycle++) begin
      @(clock_step);
      for (int port = 0; port < PORTS; port++) begin
        int block;
        block = (PORTS * cycle + port) % BLOCKS;
        schedule_lookup(clk_edge + 1, port, table_of[block], 255, random.key());
      end
    end
    cycles(6);
    pulse_core_reset(CORE_RESET_MIN);
    watch_quiet_ports(60);
    expect_register(REG_FREE_COUNT, 32'hFFFF_FFFF, 32'(BLOCKS), "FREE_COUNT after the reset");
    check_counters();

    // Reset while blocks 16 to 19 are read in every cycle
    // At eight slices these are lane 2 of slices 0 to 3. The slices' reset clears the EC valids at the
    // edge at which EC takes the rows of the lookups in MR, so no CK register may take those rows.
    // Each port reads a new row of its block in every cycle, so the rows differ from those in CK.
    begin
      int strike_tables [$];
      longint first_edge;
      longint strike_edge;
      distinct_tables(20, strike_tables);
      append_all(strike_tables);
      for (int block = 16; block < 20; block++)
        for (int row = 0; row < 16; row++)
          queue_write(block_table[block], row, random.key(), random.action());
      settle();
      first_edge = clk_edge + 2;
      strike_edge = first_edge + 24;
      for (longint edge_index = first_edge; edge_index <= strike_edge + 1; edge_index++) begin
        for (int port = 0; port < PORTS; port++) begin
          int table_id;
          int row;
          table_id = block_table[16 + port];
          row = int'(edge_index % 16);
          schedule_lookup(edge_index, port, table_id, row, entry_key[table_id * 16384 + row]);
        end
      end
      while (clk_edge < strike_edge - 1)
        cycles(1);
      pulse_core_reset(CORE_RESET_MIN);
      $display("ecc_sweep: core reset sampled at edge %0d with blocks 16 to 19 read in every cycle", strike_edge);
      wait_core_ready();
      cycles(LATENCY + 2);
      expect_register(REG_FREE_COUNT, 32'hFFFF_FFFF, 32'(BLOCKS), "FREE_COUNT after the reset at MR");
      check_counters();
    end
  endtask

  task automatic test_slices4();
    int tables [$];
    int order [$];
    int block;
    int result;
    initial_reset();
    check_identity();
    expect_register(REG_FREE_COUNT, 32'hFFFF_FFFF, 32'(BLOCKS), "FREE_COUNT");

    // Two blocks on each of sixteen tables fill the pool at four slices
    distinct_tables(16, tables);
    order = tables;
    foreach (tables[index])
      order.push_back(tables[index]);
    append_all(order);
    expect_register(REG_FREE_COUNT, 32'hFFFF_FFFF, 32'(BLOCKS - 32), "FREE_COUNT");
    if (BLOCKS == 32) begin
      command(1'b0, tables[0], result, block);
      if (result != 1)
        fail("append to a full pool did not report an error");
    end
    for (int index = 0; index < 4; index++)
      check_table_register(tables[index]);

    // Every block holds its own entries
    foreach (tables[index]) begin
      write_entries(tables[index], 0, 2);
      write_entries(tables[index], 1, 2);
    end
    settle();
    sweep_entries(tables);
    for (int index = 0; index < 16; index += PORTS) begin
      @(clock_step);
      for (int port = 0; port < PORTS; port++)
        schedule_lookup_expect(clk_edge + 1, port, tables[index + port], 512 + random.below(ROWS), random.key(),
                               1'b0, 32'd0, 1'b0);
    end
    cycles(LATENCY + 2);
    check_counters();
  endtask

  // Start

  initial begin
    longint seed;
    logic [63:0] name_hash;
    real period_ns;
    real watchdog_us;

    // Plusargs and initial state
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    name_hash = 64'(seed);
    for (int index = 0; index < test_name.len(); index++)
      name_hash = name_hash * 64'd31 + 64'(test_name[index]);
    random = new(name_hash);
    set_clk_period(period_ns);
    cfg_phase_ns = real'(10 * random.below(500) + 3 + 4 * random.below(2)) / 1000.0;
    build_positions();
    model_reset();
    clk_edge = 0;
    cfg_edge = 0;
    monitor_active = 1'b0;
    cfg_monitor_active = 1'b0;
    previous_ack = 1'b0;
    core_resets_seen = 0;
    write_current = null;
    writes_accepted = 0;
    results_seen = 0;
    window_first = -1;
    window_last = -2;
    window_results = 0;
    hit_count = 0;
    latency_max = 0;
    write_ready_rise_check = 1'b0;
    host_abort = 1'b0;
    preset_pending = 1'b0;
    preset_name = "";
    preset_value = 32'd0;
    traffic_on = 1'b0;
    hammer_on = 1'b0;
    traffic_write_percent = 0;
    for (int index = 0; index < 64; index++) begin
      rst_n_sampled[index] = 1'b0;
      cfg_rst_n_sampled[index] = 1'b0;
    end
    for (int index = 0; index < HISTORY; index++)
      write_ready_at[index] = 1'b0;
    for (int block = 0; block < BLOCKS; block++)
      for (int index = 0; index < HISTORY; index++)
        read_history[block][index] = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'd0;
    reg_wdata = 32'd0;
    write_valid = 1'b0;
    write_table = 6'd0;
    write_row = 14'd0;
    write_key = 88'd0;
    write_action = 32'd0;
    write_inject = 2'd0;
    scan_en = 1'b0;
    scan_in = 24'd0;
    for (int port = 0; port < PORTS; port++) begin
      lookup_valid[port] = 1'b0;
      lookup_table[port] = 6'd0;
      lookup_row[port] = 14'd0;
      lookup_key[port] = 88'd0;
    end
    $display("test %s, seed %0d, clk period %0.4f ns, cfg_clk phase %0.3f ns", test_name, seed,
             2.0 * clk_half_ps / 1000.0, cfg_phase_ns);

    fork
      run_clk();
      run_cfg_clk();
    join_none

    // Watchdog
    watchdog_us = test_name inside {"churn", "ecc_sweep"} ? 200.0 : 100.0;
    fork
      begin
        #(watchdog_us * 1us);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
      end
    join_none

    case (test_name)
      "idle": test_idle();
      "workload": test_workload();
      "churn": test_churn();
      "collisions": test_collisions();
      "ecc": test_ecc();
      "hot_table": test_hot_table();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "both_resets": test_both_resets();
      "reset_min": test_reset_min();
      "first_access": test_first_access();
      "ecc_sweep": test_ecc_sweep();
      "slices4": test_slices4();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Drain and report
    traffic_on = 1'b0;
    cycles(LATENCY + 4);
    if (expected.size() != 0)
      fail($sformatf("%0d lookups still without a result", expected.size()));
    if (results_seen > 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    $display("%s: %0d results checked, %0d writes accepted, %0d core resets seen", test_name, results_seen,
             writes_accepted, core_resets_seen);
    $display("BENCH PASS");
    $finish;
  end

endmodule
