// Frame parser
module dpe_parser
  import dpe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // words from ingress
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_start,
  input  logic        word_end,
  input  logic [10:0] word_bytes,

  // frame FIFO writes
  input  logic [3:0]  fifo_tail,
  output logic        fifo_write,
  output logic [63:0] fifo_data,
  output logic        fifo_start,
  output logic        fifo_last,
  output logic [10:0] fifo_bytes,
  output logic        fifo_done,
  output logic        fifo_abort,

  // fault found after the start word was written
  output logic        abort_valid,
  output logic [3:0]  abort_tag,

  // lookup request
  output logic        lookup_valid,
  output logic [60:0] lookup_key,
  output logic [3:0]  lookup_tag,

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
