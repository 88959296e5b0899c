// Slice queue manager
module dpe_queue
  import dpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  ready,
  output logic                  init_done,

  // frames from the front
  input  logic                  enq_valid,
  output logic                  enq_ready,
  input  logic [63:0]           enq_data,
  input  logic                  enq_start,
  input  logic                  enq_end,
  input  logic [10:0]           enq_bytes,
  input  logic [7:0]            enq_flow,
  input  logic [GROUP_BITS-1:0] enq_group,

  // cells released to the front
  output logic                  rel_valid,
  output logic [GROUP_BITS-1:0] rel_group,
  output logic [6:0]            rel_cells,

  // head frames to the scheduler
  output logic                  head_valid,
  output logic [7:0]            head_flow,
  output logic [GROUP_BITS-1:0] head_group,
  output logic [10:0]           head_bytes,

  // dequeue from the scheduler
  input  logic                  deq_valid,
  output logic                  deq_ready,
  input  logic [7:0]            deq_flow,

  // frame words to header insertion
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [63:0]           rd_data,
  output logic                  rd_start,
  output logic                  rd_end,
  output logic [10:0]           rd_bytes,

  // registers
  input  logic                  csr_valid,
  input  logic                  csr_write,
  input  logic [7:0]            csr_addr,
  input  logic [31:0]           csr_wdata,
  output logic                  csr_done,
  output logic [31:0]           csr_rdata,
  output logic [1:0]            csr_status,
  input  logic                  snapshot
);

  // outputs held idle until the body lands
  assign init_done = 1'b0;
  assign enq_ready = 1'b0;
  assign rel_valid = 1'b0;
  assign rel_group = '0;
  assign rel_cells = '0;
  assign head_valid = 1'b0;
  assign head_flow = '0;
  assign head_group = '0;
  assign head_bytes = '0;
  assign deq_ready = 1'b0;
  assign rd_valid = 1'b0;
  assign rd_data = '0;
  assign rd_start = 1'b0;
  assign rd_end = 1'b0;
  assign rd_bytes = '0;
  assign csr_done = 1'b0;
  assign csr_rdata = '0;
  assign csr_status = CSR_OK;

endmodule
