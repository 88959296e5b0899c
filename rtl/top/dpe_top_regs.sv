// Top register node

module dpe_top_regs
  import dpe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        ready,
  input  logic        ring_clk,
  input  logic        ring_reset,

  // ring pins
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // ring through the slices, out to slice 0 and back from slice 3
  output logic        slices_in_valid,
  output logic [31:0] slices_in_data,
  input  logic        slices_out_valid,
  input  logic [31:0] slices_out_data,

  // register ports of the units
  output logic        csr_write,
  output logic [7:0]  csr_addr,
  output logic [31:0] csr_wdata,
  output logic        snapshot,

  output logic        parser_csr_valid,
  input  logic        parser_csr_done,
  input  logic [31:0] parser_csr_rdata,
  input  logic [1:0]  parser_csr_status,

  output logic        classifier_csr_valid,
  input  logic        classifier_csr_done,
  input  logic [31:0] classifier_csr_rdata,
  input  logic [1:0]  classifier_csr_status,

  output logic        dispatch_csr_valid,
  input  logic        dispatch_csr_done,
  input  logic [31:0] dispatch_csr_rdata,
  input  logic [1:0]  dispatch_csr_status
);

  localparam logic [31:0] IDENTITY = {16'h4450, 8'(BONDING_GROUPS), 8'h00};
  localparam logic [2:0] SLICES = 3'd4;

  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        ready_flag;
  logic        active;
  logic        acknowledge;
  logic [31:0] response_data;
  logic [1:0]  response_status;
  logic        return_after_header;
  logic        return_header;

  dpe_ring_node #(
    .NODE(3'd0),
    .NODE_STEP(3'd0)
  ) u_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(slices_in_valid),
    .out_data(slices_in_data),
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
    .unit_csr_valid({dispatch_csr_valid, classifier_csr_valid, parser_csr_valid}),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .unit_csr_done({dispatch_csr_done, classifier_csr_done, parser_csr_done}),
    .unit_csr_rdata({dispatch_csr_rdata, classifier_csr_rdata, parser_csr_rdata}),
    .unit_csr_status({dispatch_csr_status, classifier_csr_status, parser_csr_status}),
    .snapshot(snapshot)
  );

  // Register the words back from slice 3 and add the four steps the slices
  // took off each header's node field.
  assign return_header = slices_out_valid && !return_after_header;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      return_after_header <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      return_after_header <= return_header;
      ring_out_valid <= slices_out_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= slices_out_data;
    if (return_header) begin
      ring_out_data[29:27] <= slices_out_data[29:27] + SLICES;
    end
  end

endmodule
