// Slice register node

module dpe_slice_regs
  import dpe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        ready,
  input  logic        ring_clk,
  input  logic        ring_reset,

  // ring
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // register ports of the units
  output logic        csr_write,
  output logic [7:0]  csr_addr,
  output logic [31:0] csr_wdata,
  output logic        snapshot,

  output logic        front_csr_valid,
  input  logic        front_csr_done,
  input  logic [31:0] front_csr_rdata,
  input  logic [1:0]  front_csr_status,

  output logic        queue_csr_valid,
  input  logic        queue_csr_done,
  input  logic [31:0] queue_csr_rdata,
  input  logic [1:0]  queue_csr_status,

  output logic        egress_csr_valid,
  input  logic        egress_csr_done,
  input  logic [31:0] egress_csr_rdata,
  input  logic [1:0]  egress_csr_status
);

  localparam logic [31:0] IDENTITY = {16'h4450, 8'(BONDING_GROUPS), 8'h01};

  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        ready_flag;
  logic        active;
  logic        acknowledge;
  logic [31:0] response_data;
  logic [1:0]  response_status;

  // Take requests for node 1 and pass every header on with its node field one
  // less, because the four slices are identical.
  dpe_ring_node #(
    .NODE(3'd1),
    .NODE_STEP(3'd7)
  ) u_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .ready_flag(ready_flag),
    .active(active),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_status(response_status)
  );

  dpe_node_regs #(
    .IDENTITY(IDENTITY)
  ) u_regs (
    .clk(clk),
    .reset(reset),
    .ready(ready),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .ready_flag(ready_flag),
    .active(active),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_status(response_status),
    .unit_csr_valid({egress_csr_valid, queue_csr_valid, front_csr_valid}),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .unit_csr_done({egress_csr_done, queue_csr_done, front_csr_done}),
    .unit_csr_rdata({egress_csr_rdata, queue_csr_rdata, front_csr_rdata}),
    .unit_csr_status({egress_csr_status, queue_csr_status, front_csr_status}),
    .snapshot(snapshot)
  );

endmodule
