// Reset synchronizer

module dpe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic first;
  logic second;

  // Synchronize assertion as well as release, because every flop past this
  // point takes its reset synchronously.
  always_ff @(posedge clk) begin
    first <= rst_n;
    second <= first;
  end

  // Let the pin act directly in test mode
  assign reset = test_mode ? !rst_n : !second;

endmodule
