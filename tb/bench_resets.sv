// Reset pins of both domains
module bench_resets (
  input logic clk,
  input logic ring_clk,
  output logic rst_n,
  output logic ring_rst_n
);

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // both resets, released ring first, as at power-up
  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (10) @(posedge clk);
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // change the pins away from the clock edges
  task automatic clk_assert();
    @(negedge clk);
    rst_n = 1'b0;
  endtask

  task automatic clk_release();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_assert();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
  endtask

  task automatic ring_release();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

endmodule
