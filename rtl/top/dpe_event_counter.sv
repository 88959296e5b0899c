// Event counter with snapshot
module dpe_event_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        event_valid,
  input  logic        snapshot,
  output logic [31:0] value
);

  logic [31:0] count;
  logic counted;
  logic count_clk;
  logic value_clk;

  // Register the event beside the counter, because events arrive over long
  // wires and the carry chain needs the whole cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      counted <= 1'b0;
    end else begin
      counted <= event_valid;
    end
  end

  // count and wrap
  dpe_clock_gate u_count_gate (
    .clk(clk),
    .enable(counted | reset),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + 32'd1;
    end
  end

  // copy for the ring
  dpe_clock_gate u_value_gate (
    .clk(clk),
    .enable(snapshot | reset),
    .scan_en(scan_en),
    .gated_clk(value_clk)
  );

  always_ff @(posedge value_clk) begin
    if (reset) begin
      value <= '0;
    end else begin
      value <= count;
    end
  end

endmodule
