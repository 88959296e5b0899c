// Event counter with snapshot
module dpe_event_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        event_valid,
  input  logic        snapshot,
  output logic [31:0] value
);

  logic [31:0] count;

  // count and wrap
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (event_valid) begin
      count <= count + 32'd1;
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
