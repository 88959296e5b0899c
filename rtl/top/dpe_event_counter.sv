// Event counter with snapshot
module dpe_event_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        event_valid,
  input  logic        snapshot,
  output logic [31:0] value
);

  logic [31:0] count;
  logic counted;

  // Register the event beside the counter, because events arrive over long
  // wires and the carry chain needs the whole cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      counted <= 1'b0;
      count <= '0;
    end else begin
      counted <= event_valid;
      if (counted) begin
        count <= count + 32'd1;
      end
    end
  end

  // copy for the ring
  always_ff @(posedge clk) begin
    if (reset) begin
      value <= '0;
    end else if (snapshot) begin
      value <= count;
    end
  end

endmodule
