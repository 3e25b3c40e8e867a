// Pool reset check
`timescale 1ns/1ps

module reset_check_tb;

  localparam int PORTS = 4;
  localparam int LATENCY = 12;
  localparam realtime CLK_PERIOD = 0.74ns;
  localparam realtime CFG_PERIOD = 5ns;

  // Reset lengths in periods of each pin's own clock
  // rst_n is held for its minimum and cfg_rst_n for 3 cycles, one below its minimum of 4, which the
  // design clocks allow.
  // The plusargs core_reset_cycles and cfg_reset_cycles set other lengths for trials.
  int core_reset_cycles = 4;
  int cfg_reset_cycles = 3;

  // Edges after the first low sample, after which the outputs hold their reset values
  localparam int CORE_SETTLE_EDGES = 2;
  localparam int CFG_SETTLE_EDGES = 2;

  localparam int START_CYCLES = 16;
  localparam realtime CFG_RESET_DELAY = 0.41ns;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_COMMAND = 16'h0002;
  localparam logic [15:0] REG_STATUS = 16'h0003;
  localparam logic [15:0] REG_FREE_COUNT = 16'h0004;
  localparam logic [31:0] ID_VALUE = 32'h4D50_4101;
  localparam logic [31:0] FREE_COUNT_VALUE = 32'd64;
  localparam int TRANSFER_TIMEOUT_CYCLES = 60;
  localparam int STATUS_POLLS = 20;
  localparam int REPORT_LIMIT = 20;

  // Entry written into the appended block
  localparam logic [5:0]  ENTRY_TABLE = 6'd0;
  localparam logic [13:0] ENTRY_ROW = 14'd7;
  localparam logic [87:0] ENTRY_KEY = 88'h5A_3C96_0F1E_2D4B_8778_6950;
  localparam logic [31:0] ENTRY_ACTION = 32'hA5A5_0001;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  // Inputs start unknown, and data inputs stay unknown while their valid is low
  logic [PORTS-1:0]       lookup_valid = 'x;
  logic [PORTS-1:0][5:0]  lookup_table = 'x;
  logic [PORTS-1:0][13:0] lookup_row = 'x;
  logic [PORTS-1:0][87:0] lookup_key = 'x;

  logic [PORTS-1:0]        result_valid;
  logic [PORTS-1:0]        result_hit;
  logic [PORTS-1:0][31:0]  result_action;
  logic [PORTS-1:0]        result_ecc_error;

  logic        write_valid = 1'bx;
  logic        write_ready;
  logic [5:0]  write_table = 'x;
  logic [13:0] write_row = 'x;
  logic [87:0] write_key = 'x;
  logic [31:0] write_action = 'x;
  logic [1:0]  write_inject = 'x;

  logic        reg_req = 1'bx;
  logic        reg_write = 1'bx;
  logic [15:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        scan_en = 1'b0;
  logic [23:0] scan_in = 'x;
  logic [23:0] scan_out;

  mpa_pool dut (
    .clk               (clk),
    .cfg_clk           (cfg_clk),
    .rst_n             (rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .lookup0_valid     (lookup_valid[0]),
    .lookup0_table     (lookup_table[0]),
    .lookup0_row       (lookup_row[0]),
    .lookup0_key       (lookup_key[0]),
    .lookup1_valid     (lookup_valid[1]),
    .lookup1_table     (lookup_table[1]),
    .lookup1_row       (lookup_row[1]),
    .lookup1_key       (lookup_key[1]),
    .lookup2_valid     (lookup_valid[2]),
    .lookup2_table     (lookup_table[2]),
    .lookup2_row       (lookup_row[2]),
    .lookup2_key       (lookup_key[2]),
    .lookup3_valid     (lookup_valid[3]),
    .lookup3_table     (lookup_table[3]),
    .lookup3_row       (lookup_row[3]),
    .lookup3_key       (lookup_key[3]),
    .result0_valid     (result_valid[0]),
    .result0_hit       (result_hit[0]),
    .result0_action    (result_action[0]),
    .result0_ecc_error (result_ecc_error[0]),
    .result1_valid     (result_valid[1]),
    .result1_hit       (result_hit[1]),
    .result1_action    (result_action[1]),
    .result1_ecc_error (result_ecc_error[1]),
    .result2_valid     (result_valid[2]),
    .result2_hit       (result_hit[2]),
    .result2_action    (result_action[2]),
    .result2_ecc_error (result_ecc_error[2]),
    .result3_valid     (result_valid[3]),
    .result3_hit       (result_hit[3]),
    .result3_action    (result_action[3]),
    .result3_ecc_error (result_ecc_error[3]),
    .write_valid       (write_valid),
    .write_ready       (write_ready),
    .write_table       (write_table),
    .write_row         (write_row),
    .write_key         (write_key),
    .write_action      (write_action),
    .write_inject      (write_inject),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Clocks
  // cfg_clk starts at an offset that no multiple of the clk period meets, so that the two
  // clocks' edges never coincide in the run.
  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #1.13ns;
    forever #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;
  end

  // Failures
  int failures = 0;
  int unknown_samples = 0;

  function automatic void fail(string kind, string text);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("FAIL %s: %s at %0.3f ns", kind, text, $realtime);
  endfunction

  function automatic void check_known(string name, logic value);
    if ($isunknown(value)) begin
      unknown_samples++;
      fail("unknown", $sformatf("%s is %b", name, value));
    end
  endfunction

  // Control outputs must be known once each reset has acted
  bit core_armed = 0;
  bit cfg_armed = 0;
  int core_samples = 0;
  int cfg_samples = 0;
  int action_unknown_idle = 0;
  int rdata_unknown_idle = 0;

  always @(negedge clk) begin
    if (core_armed) begin
      core_samples++;
      check_known("write_ready", write_ready);
      for (int port = 0; port < PORTS; port++) begin
        check_known($sformatf("result%0d_valid", port), result_valid[port]);
        check_known($sformatf("result%0d_hit", port), result_hit[port]);
        check_known($sformatf("result%0d_ecc_error", port), result_ecc_error[port]);
        if (result_valid[port] === 1'b1 && $isunknown(result_action[port]))
          fail("unknown", $sformatf("result%0d_action is %h with valid high", port,
                                    result_action[port]));
        if (result_valid[port] === 1'b0 && $isunknown(result_action[port]))
          action_unknown_idle++;
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_armed) begin
      cfg_samples++;
      check_known("reg_ack", reg_ack);
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail("unknown", $sformatf("reg_rdata is %h with reg_ack high", reg_rdata));
      if (reg_ack === 1'b0 && $isunknown(reg_rdata))
        rdata_unknown_idle++;
    end
  end

  // Expected results, one entry for each edge that samples lookups
  typedef struct {
    int              edge_index;
    logic [PORTS-1:0] hit;
    logic [31:0]     action [PORTS];
  } expectation_t;

  expectation_t expectations[$];
  int clk_edges = 0;
  int results_seen = 0;
  int lookups_sent = 0;

  always @(posedge clk)
    clk_edges++;

  // Compare each result with its lookup
  always @(negedge clk) begin
    if (core_armed && result_valid !== '0 && !$isunknown(result_valid)) begin
      if (expectations.size() == 0) begin
        fail("result", $sformatf("results %b without a lookup", result_valid));
      end else begin
        expectation_t expected;
        expected = expectations.pop_front();
        if (clk_edges - expected.edge_index != LATENCY - 1)
          fail("result", $sformatf("results arrive %0d edges after their lookups",
                                   clk_edges - expected.edge_index + 1));
        if (result_valid !== '1)
          fail("result", $sformatf("only results %b of four lookups are valid", result_valid));
        for (int port = 0; port < PORTS; port++) begin
          if (result_valid[port] === 1'b1)
            results_seen++;
          if (result_hit[port] !== expected.hit[port] ||
              result_action[port] !== expected.action[port] || result_ecc_error[port] !== 1'b0)
            fail("result", $sformatf("result%0d is hit %b action %h ecc_error %b, not hit %b action %h",
                                     port, result_hit[port], result_action[port],
                                     result_ecc_error[port], expected.hit[port],
                                     expected.action[port]));
        end
      end
    end
  end

  // Send one lookup on every port in one cycle
  task automatic send_lookups(logic [PORTS-1:0][5:0] tables, logic [PORTS-1:0][13:0] rows,
                              logic [PORTS-1:0] hits, logic [31:0] action);
    expectation_t expected;
    @(posedge clk);
    #(CLK_PERIOD / 4);
    lookup_valid = '1;
    lookup_table = tables;
    lookup_row = rows;
    for (int port = 0; port < PORTS; port++)
      lookup_key[port] = ENTRY_KEY;
    expected.edge_index = clk_edges + 1;
    expected.hit = hits;
    for (int port = 0; port < PORTS; port++)
      expected.action[port] = hits[port] ? action : '0;
    expectations.push_back(expected);
    lookups_sent += PORTS;
    @(posedge clk);
    #(CLK_PERIOD / 4);
    lookup_valid = '0;
    lookup_table = 'x;
    lookup_row = 'x;
    lookup_key = 'x;
  endtask

  // Register transfer through the handshake
  task automatic transfer(logic write, logic [15:0] address, logic [31:0] data, string name,
                          output logic [31:0] read_value);
    int cycles;
    @(posedge cfg_clk);
    #(CFG_PERIOD / 4);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 'x;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < TRANSFER_TIMEOUT_CYCLES);
    read_value = reg_rdata;
    if (reg_ack !== 1'b1)
      fail("handshake", $sformatf("no reg_ack for %s within %0d cycles", name, cycles));
    #(CFG_PERIOD / 4);
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  task automatic read_register(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    transfer(1'b0, address, '0, name, value);
    if (value !== expected)
      fail("handshake", $sformatf("%s reads %h, not %h", name, value, expected));
    else
      $display("Read %s = %h", name, value);
  endtask

  // Append a block and wait for its fill to end
  task automatic append_block(logic [5:0] table_index);
    logic [31:0] value;
    int polls;
    transfer(1'b1, REG_COMMAND, {23'd0, 1'b0, 2'd0, table_index}, "COMMAND", value);
    polls = 0;
    do begin
      transfer(1'b0, REG_STATUS, '0, "COMMAND_STATUS", value);
      polls++;
    end while (value[0] !== 1'b0 && polls < STATUS_POLLS);
    if (value[0] !== 1'b0 || value[9:8] !== 2'd0)
      fail("handshake", $sformatf("the append ends with COMMAND_STATUS %h", value));
    else
      $display("Appended block %0d to table %0d", value[21:16], table_index);
  endtask

  // Write one entry when the port is ready
  task automatic write_entry();
    int cycles;
    @(posedge clk);
    #(CLK_PERIOD / 4);
    write_valid = 1'b1;
    write_table = ENTRY_TABLE;
    write_row = ENTRY_ROW;
    write_key = ENTRY_KEY;
    write_action = ENTRY_ACTION;
    write_inject = 2'd0;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (write_ready !== 1'b1 && cycles < TRANSFER_TIMEOUT_CYCLES);
    if (write_ready !== 1'b1)
      fail("handshake", "write_ready stays low");
    #(CLK_PERIOD / 4);
    write_valid = 1'b0;
    write_table = 'x;
    write_row = 'x;
    write_key = 'x;
    write_action = 'x;
    write_inject = 'x;
  endtask

  // Stimulus
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles));
    $display("Running %0d clk cycles from the unknown start state", START_CYCLES);
    repeat (START_CYCLES) @(posedge clk);

    // Apply both resets for their minimum lengths, off every clock edge
    // The valids and the request stay unknown until their reset ends, since the ports must ignore
    // them while it lasts.
    #(CLK_PERIOD * 0.3);
    fork
      begin
        rst_n = 1'b0;
        $display("rst_n low at %0.3f ns for %0d clk cycles", $realtime, core_reset_cycles);
        #(CLK_PERIOD * core_reset_cycles);
        rst_n = 1'b1;
        lookup_valid = '0;
        write_valid = 1'b0;
        $display("rst_n high at %0.3f ns", $realtime);
      end
      begin
        @(posedge clk);
        repeat (CORE_SETTLE_EDGES) @(posedge clk);
        core_armed = 1;
      end
      begin
        #(CFG_RESET_DELAY);
        cfg_rst_n = 1'b0;
        $display("cfg_rst_n low at %0.3f ns for %0d cfg_clk cycles", $realtime, cfg_reset_cycles);
        #(CFG_PERIOD * cfg_reset_cycles);
        cfg_rst_n = 1'b1;
        reg_req = 1'b0;
        $display("cfg_rst_n high at %0.3f ns", $realtime);
      end
      begin
        #(CFG_RESET_DELAY);
        @(posedge cfg_clk);
        repeat (CFG_SETTLE_EDGES) @(posedge cfg_clk);
        #(CFG_PERIOD / 4);
        cfg_armed = 1;
      end
    join

    // Lookups on empty tables, which all miss
    send_lookups({6'd3, 6'd2, 6'd1, 6'd0}, {14'd3, 14'd2, 14'd1, 14'd0}, '0, '0);

    // Registers once the core is no longer blocked
    read_register(REG_ID, ID_VALUE, "ID");
    read_register(REG_FREE_COUNT, FREE_COUNT_VALUE, "FREE_COUNT");

    // One entry in a new block, read through a slice
    // Port 0 hits the entry, port 1 loses the collision on the same block and ports 2 and 3 look
    // into empty tables.
    append_block(ENTRY_TABLE);
    write_entry();
    repeat (16) @(posedge clk);
    send_lookups({6'd2, 6'd1, ENTRY_TABLE, ENTRY_TABLE}, {14'd0, 14'd0, ENTRY_ROW + 14'd1, ENTRY_ROW},
                 4'b0001, ENTRY_ACTION);
    repeat (2 * LATENCY) @(posedge clk);

    if (results_seen != lookups_sent)
      fail("result", $sformatf("%0d results for %0d lookups", results_seen, lookups_sent));
    $display("FIGURE samples %0d clk, %0d cfg_clk", core_samples, cfg_samples);
    $display("FIGURE unknown data while not valid: result action %0d samples, reg_rdata %0d samples",
             action_unknown_idle, rdata_unknown_idle);
    $display("FIGURE unknown control samples %0d", unknown_samples);
    if (failures == 0)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL: %0d failures", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #20us;
    fail("timeout", "the run did not end");
    $display("RESET CHECK FAIL: %0d failures", failures);
    $finish;
  end

endmodule
