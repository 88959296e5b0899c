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
  // Keep the pin's term apart from the synchronizer's, so that case analysis on test_mode blocks rst_n in functional
  // mode. A merged gate can carry a consensus term in which rst_n still reaches every reset flop in timing.
  logic pin_reset;
  logic synchronized_reset;

  assign pin_reset = test_mode && !rst_n;
  assign synchronized_reset = !test_mode && !second;
  assign reset = pin_reset || synchronized_reset;

endmodule
