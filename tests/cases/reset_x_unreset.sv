// Reset check case: frame_valid has no reset

module reset_case (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic frame_take,
  output logic frame_valid,
  output logic frame_ready,
  output logic ring_out_valid
);

  always_ff @(posedge clk) begin
    frame_ready <= rst_n;
    if (frame_take) frame_valid <= 1'b1;
  end

  always_ff @(posedge ring_clk) begin
    ring_out_valid <= 1'b0;
  end

endmodule
