// Slice front end
module dpe_front
  import dpe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        ready,
  output logic        init_done,

  // dispatch, registered at the slice pins
  input  logic        disp_valid,
  output logic        disp_ready,
  input  logic [63:0] disp_data,
  input  logic        disp_start,
  input  logic        disp_end,
  input  logic [10:0] disp_bytes,
  input  logic [7:0]  disp_flow,
  output logic        verdict_valid,
  output logic        verdict_conform,

  // admitted frames to the queue manager
  output logic        enq_valid,
  input  logic        enq_ready,
  output logic [63:0] enq_data,
  output logic        enq_start,
  output logic        enq_end,
  output logic [10:0] enq_bytes,
  output logic [7:0]  enq_flow,
  output logic [3:0]  enq_group,

  // cells returned by the queue manager
  input  logic        rel_valid,
  input  logic [3:0]  rel_group,
  input  logic [6:0]  rel_cells,

  // register port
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
