// Frame dispatch
module dpe_dispatch
  import dpe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // head word of the frame FIFO
  input  logic        head_valid,
  input  logic [63:0] head_data,
  input  logic        head_start,
  input  logic        head_last,
  input  logic [10:0] head_bytes,
  input  logic        head_done,
  input  logic        head_drop,
  input  logic [9:0]  head_flow,
  output logic        pop,

  // bus to the slice stages
  output logic [3:0]  bus_valid,
  output logic [63:0] bus_data,
  output logic        bus_start,
  output logic        bus_end,
  output logic [10:0] bus_bytes,
  output logic [7:0]  bus_flow,
  input  logic [3:0]  bus_credit,

  // verdicts from the slice stages
  input  logic [3:0]  verdict_valid,
  input  logic [3:0]  verdict_conform,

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
