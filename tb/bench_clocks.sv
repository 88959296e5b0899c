// Core and ring clocks
module bench_clocks (
  output logic clk,
  output logic ring_clk
);

  real period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #5.0 ring_clk = !ring_clk;
  end

endmodule
