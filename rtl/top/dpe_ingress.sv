// Ingress pin stage
module dpe_ingress (
  input  logic        clk,
  input  logic        reset,
  input  logic        ready,

  // MAC cluster pins
  input  logic        ingress_valid,
  output logic        ingress_ready,
  input  logic [63:0] ingress_data,
  input  logic        ingress_start,
  input  logic        ingress_end,
  input  logic [10:0] ingress_bytes,

  // frame FIFO can take every word in flight
  input  logic        room,

  // words taken, to the parser
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_start,
  output logic        word_end,
  output logic [10:0] word_bytes
);

  logic ready_q;
  logic ready_last;
  logic ready_before;
  logic window;
  logic valid_q;

  // Register the pins with no reset and no enable, because the port leaves
  // no time for a gate in front of the flops.
  always_ff @(posedge clk) begin
    valid_q <= ingress_valid;
    word_data <= ingress_data;
    word_start <= ingress_start;
    word_end <= ingress_end;
    word_bytes <= ingress_bytes;
  end

  // drive ready from a flop
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready & room;
    end
  end

  assign ingress_ready = ready_q;

  // keep the acceptance window beside the pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_last <= 1'b0;
      ready_before <= 1'b0;
      window <= 1'b0;
    end else begin
      ready_last <= ready_q;
      ready_before <= ready_last;
      window <= ready_q | ready_last | ready_before;
    end
  end

  assign word_valid = valid_q & window;

endmodule
