// Flow classifier
module dpe_classifier
  import dpe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  output logic        init_done,

  // lookup request
  input  logic        lookup_valid,
  input  logic [60:0] lookup_key,
  input  logic [3:0]  lookup_tag,

  // lookup result
  output logic        result_valid,
  output logic [3:0]  result_tag,
  output logic        result_hit,
  output logic [9:0]  result_flow,

  // registers
  input  logic        csr_valid,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_done,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_status,
  input  logic        snapshot
);

endmodule
