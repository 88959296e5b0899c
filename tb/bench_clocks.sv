// Core and ring clocks
module bench_clocks (
  output logic clk,
  output logic ring_clk
);

  real period_ns;
  real hold_ns;

  initial begin
    clk = 1'b0;
    hold_ns = 0.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      if (hold_ns > 0.0) begin
        #(hold_ns);
        hold_ns = 0.0;
      end
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever #5.0 ring_clk = !ring_clk;
  end

  // Stretch one low phase of clk so that its next rising edge falls offset_ns
  // after a rising edge of ring_clk, which is at 5 ns plus a multiple of 10 ns.
  task automatic align(input real offset_ns);
    real next_rise;
    real target;
    @(posedge clk);
    next_rise = $realtime + period_ns;
    target = 5.0 + offset_ns + 10.0 * $ceil((next_rise - 5.0 - offset_ns) / 10.0);
    hold_ns = target - next_rise;
    @(posedge clk);
  endtask

endmodule
