// Reset synchroniser

module mpa_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic first;

  // Sample the pin like data on both edges
  // The flops have no asynchronous clear because the kit's scan flops have none.
  always_ff @(posedge clk) begin
    first <= !reset_n;
    reset <= first;
  end

endmodule
