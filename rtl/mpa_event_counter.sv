// Saturating event counter

module mpa_event_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic [3:0]  event_flags,
  output logic [31:0] count
);

  logic [2:0]  increment;
  logic [31:0] base;
  logic [32:0] sum;

  // Add up to four events per cycle
  assign increment = 3'(event_flags[0]) + 3'(event_flags[1]) + 3'(event_flags[2]) + 3'(event_flags[3]);
  assign base = clear ? '0 : count;
  assign sum = {1'b0, base} + {30'd0, increment};

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (clear || increment != 3'd0) begin
      count <= sum[32] ? '1 : sum[31:0];
    end
  end

endmodule
