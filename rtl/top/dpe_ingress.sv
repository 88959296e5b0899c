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

endmodule
