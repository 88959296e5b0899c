// Slice egress: scheduler, credits and header insertion
module dpe_egress
  import dpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  ready,
  output logic                  init_done,

  // head frames from the queue manager
  input  logic                  head_valid,
  input  logic [7:0]            head_flow,
  input  logic [GROUP_BITS-1:0] head_group,
  input  logic [10:0]           head_bytes,

  // dequeue to the queue manager
  output logic                  deq_valid,
  input  logic                  deq_ready,
  output logic [7:0]            deq_flow,

  // frame words from the queue manager
  input  logic                  rd_valid,
  output logic                  rd_ready,
  input  logic [63:0]           rd_data,
  input  logic                  rd_start,
  input  logic                  rd_end,
  input  logic [10:0]           rd_bytes,

  // modulator port, registered
  output logic                  mod_valid,
  output logic [63:0]           mod_data,
  output logic                  mod_start,
  output logic                  mod_end,
  output logic [2:0]            mod_last_bytes,
  output logic [5:0]            mod_channel,
  output logic                  mod_credit_init,
  input  logic                  mod_credit_valid,
  input  logic [5:0]            mod_credit_channel,
  input  logic [7:0]            mod_credit_blocks,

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
  assign deq_valid = 1'b0;
  assign deq_flow = '0;
  assign rd_ready = 1'b0;
  assign mod_valid = 1'b0;
  assign mod_data = '0;
  assign mod_start = 1'b0;
  assign mod_end = 1'b0;
  assign mod_last_bytes = '0;
  assign mod_channel = '0;
  assign mod_credit_init = 1'b0;
  assign csr_done = 1'b0;
  assign csr_rdata = '0;
  assign csr_status = CSR_OK;

endmodule
