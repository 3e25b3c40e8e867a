// Pool bench probes

// Station valids after reset
// The widths come from the bound unit, so that a netlist build needs no package.
module mpa_station_probe #(
  parameter int PORTS = 4
) (
  input logic             clk,
  input logic             reset,
  input logic [PORTS-1:0] west_valid,
  input logic [PORTS-1:0] east_valid,
  input logic             write_west,
  input logic             write_east,
  input logic [PORTS-1:0] merge_west,
  input logic [PORTS-1:0] merge_east
);

  bit armed;
  bit reset_seen;

  initial mpa_pool_tb.probe_stations++;

  // Check in the low phase after each edge that the reset acted on
  always @(negedge clk) begin
    if (armed && reset_seen && (west_valid !== '0 || east_valid !== '0 || write_west !== 1'b0 || write_east !== 1'b0
                                || merge_west !== '0 || merge_east !== '0))
      mpa_pool_tb.fail($sformatf("%m: west_valid %b east_valid %b write_west %b write_east %b merge_west %b merge_east %b after a reset edge",
                                 west_valid, east_valid, write_west, write_east, merge_west, merge_east));
    reset_seen = reset === 1'b1;
    armed = 1'b1;
  end

  // Check that no port takes a result from both slices of the pair
  always @(negedge clk) begin
    if (armed && (merge_west & merge_east) !== '0)
      mpa_pool_tb.fail($sformatf("%m: merge_west %b and merge_east %b select both slices", merge_west, merge_east));
  end

endmodule

// Lane valids after reset, and loads of the lane's CK register
module mpa_lane_probe #(
  parameter int PORTS = 4,
  parameter int RESULT_BITS = 35
) (
  input logic                   clk,
  input logic                   reset,
  input logic [PORTS-1:0]       port_ma,
  input logic [PORTS-1:0]       port_mr,
  input logic                   valid_ec,
  input logic [RESULT_BITS-1:0] result
);

  bit armed;
  bit reset_seen;
  bit valid_seen;
  logic [RESULT_BITS-1:0] result_seen;

  initial mpa_pool_tb.probe_lanes++;

  // Check in the low phase of the slice clock, one edge after each sample
  // The slice clock is gated, so each low phase follows exactly one edge of it.
  always @(negedge clk) begin
    if (armed && reset_seen && (port_ma !== '0 || port_mr !== '0 || valid_ec !== 1'b0))
      mpa_pool_tb.fail($sformatf("%m: port_ma %b port_mr %b valid_ec %b after a reset edge",
                                 port_ma, port_mr, valid_ec));
    if (armed && !valid_seen && result !== result_seen)
      mpa_pool_tb.fail($sformatf("%m: CK result changed from %h to %h at an edge with no lookup in EC",
                                 result_seen, result));
    reset_seen = reset === 1'b1;
    valid_seen = valid_ec === 1'b1;
    result_seen = result;
    armed = 1'b1;
  end

endmodule

// Preset of an event counter
module mpa_counter_probe;

  string path;
  string name;
  int stop;
  int start;

  // Take the name of the counter's own instance
  // A block with declarations would add a scope of its own to the path.
  initial begin
    path = $sformatf("%m");
    stop = path.len() - 1;
    while (stop > 0 && path[stop] != ".")
      stop--;
    start = stop - 1;
    while (start > 0 && path[start] != ".")
      start--;
    name = path.substr(start + 1, stop - 1);
    mpa_pool_tb.probe_counters++;
    if (name == "u_dropped")
      mpa_pool_tb.probe_dropped = 1'b1;
  end

  // Load the count between edges
  // A forced variable keeps its value after the release until the counter's next load, as a deposit.
  always @(negedge mpa_pool_tb.clk) begin
    if (mpa_pool_tb.preset_pending && mpa_pool_tb.preset_name == name) begin
      force mpa_event_counter.count = mpa_pool_tb.preset_value;
      release mpa_event_counter.count;
      $display("probes: %s preset to %h", name, mpa_pool_tb.preset_value);
      mpa_pool_tb.preset_pending = 1'b0;
    end
  end

endmodule

// Bind into the RTL units by module name
// A netlist has no unit of these names, so its build binds none of the probes.
bind mpa_spine_station mpa_station_probe #(.PORTS(PORTS)) u_station_probe (
  .clk        (clk),
  .reset      (reset),
  .west_valid (west_valid),
  .east_valid (east_valid),
  .write_west (write_west),
  .write_east (write_east),
  .merge_west (merge_west),
  .merge_east (merge_east)
);

bind mpa_block_lane mpa_lane_probe #(.PORTS(PORTS), .RESULT_BITS($bits(result))) u_lane_probe (
  .clk      (clk),
  .reset    (reset),
  .port_ma  (port_ma),
  .port_mr  (port_mr),
  .valid_ec (valid_ec),
  .result   (result)
);

bind mpa_event_counter mpa_counter_probe u_counter_probe ();
