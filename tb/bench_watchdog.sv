// Run time limit
module bench_watchdog #(
  parameter longint LIMIT = 400000
) (
  input logic clk
);

  longint limit;
  longint cycles;

  initial begin
    if (!$value$plusargs("watchdog=%d", limit)) begin
      limit = LIMIT;
    end
    cycles = 0;
    while (cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    $display("ERROR watchdog: run still going after %0d cycles", limit);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
