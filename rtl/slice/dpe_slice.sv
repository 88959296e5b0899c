// Packet engine slice

module dpe_slice
  import dpe_pkg::*;
(
  // core clock
  input  logic        clk,
  input  logic        rst_n,

  // register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,

  // dispatch from the top
  input  logic        disp_valid,
  output logic        disp_ready,
  input  logic [63:0] disp_data,
  input  logic        disp_start,
  input  logic        disp_end,
  input  logic [10:0] disp_bytes,
  input  logic [7:0]  disp_flow,
  output logic        verdict_valid,
  output logic        verdict_conform,

  // modulator port
  output logic        mod_valid,
  output logic [63:0] mod_data,
  output logic        mod_start,
  output logic        mod_end,
  output logic [2:0]  mod_last_bytes,
  output logic [5:0]  mod_channel,
  output logic        mod_credit_init,
  input  logic        mod_credit_valid,
  input  logic [5:0]  mod_credit_channel,
  input  logic [7:0]  mod_credit_blocks
);

  logic reset;
  logic ring_reset;
  logic ready;
  logic front_init_done;
  logic queue_init_done;
  logic egress_init_done;

  // front to queue manager
  logic                  enq_valid;
  logic                  enq_ready;
  logic [63:0]           enq_data;
  logic                  enq_start;
  logic                  enq_end;
  logic [10:0]           enq_bytes;
  logic [7:0]            enq_flow;
  logic [GROUP_BITS-1:0] enq_group;
  logic                  rel_valid;
  logic [GROUP_BITS-1:0] rel_group;
  logic [6:0]            rel_cells;

  // queue manager to egress
  logic                  head_valid;
  logic [7:0]            head_flow;
  logic [GROUP_BITS-1:0] head_group;
  logic [10:0]           head_bytes;
  logic                  head_more;
  logic                  more_valid;
  logic [7:0]            more_flow;
  logic                  deq_valid;
  logic                  deq_ready;
  logic [7:0]            deq_flow;
  logic                  probe_valid;
  logic [7:0]            probe_flow;
  logic                  rd_valid;
  logic                  rd_ready;
  logic [63:0]           rd_data;
  logic                  rd_start;
  logic                  rd_end;
  logic [10:0]           rd_bytes;

  // register ports
  logic        csr_write;
  logic [7:0]  csr_addr;
  logic [31:0] csr_wdata;
  logic        snapshot;
  logic        front_csr_valid;
  logic        front_csr_done;
  logic [31:0] front_csr_rdata;
  logic [1:0]  front_csr_status;
  logic        queue_csr_valid;
  logic        queue_csr_done;
  logic [31:0] queue_csr_rdata;
  logic [1:0]  queue_csr_status;
  logic        egress_csr_valid;
  logic        egress_csr_done;
  logic [31:0] egress_csr_rdata;
  logic [1:0]  egress_csr_status;

  // resets
  dpe_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reset(reset)
  );

  dpe_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .reset(ring_reset)
  );

  // every table swept
  assign ready = front_init_done && queue_init_done && egress_init_done;

  // Leave the chains empty here, because the flow stitches the scan flops in
  // ahead of this gate.
  assign scan_out = scan_in & {5{scan_en}};

  dpe_slice_regs u_regs (
    .clk(clk),
    .reset(reset),
    .ready(ready),
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .snapshot(snapshot),
    .front_csr_valid(front_csr_valid),
    .front_csr_done(front_csr_done),
    .front_csr_rdata(front_csr_rdata),
    .front_csr_status(front_csr_status),
    .queue_csr_valid(queue_csr_valid),
    .queue_csr_done(queue_csr_done),
    .queue_csr_rdata(queue_csr_rdata),
    .queue_csr_status(queue_csr_status),
    .egress_csr_valid(egress_csr_valid),
    .egress_csr_done(egress_csr_done),
    .egress_csr_rdata(egress_csr_rdata),
    .egress_csr_status(egress_csr_status)
  );

  dpe_front u_front (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .ready(ready),
    .init_done(front_init_done),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .disp_start(disp_start),
    .disp_end(disp_end),
    .disp_bytes(disp_bytes),
    .disp_flow(disp_flow),
    .verdict_valid(verdict_valid),
    .verdict_conform(verdict_conform),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_data(enq_data),
    .enq_start(enq_start),
    .enq_end(enq_end),
    .enq_bytes(enq_bytes),
    .enq_flow(enq_flow),
    .enq_group(enq_group),
    .rel_valid(rel_valid),
    .rel_group(rel_group),
    .rel_cells(rel_cells),
    .csr_valid(front_csr_valid),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_done(front_csr_done),
    .csr_rdata(front_csr_rdata),
    .csr_status(front_csr_status),
    .snapshot(snapshot)
  );

  dpe_queue u_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .ready(ready),
    .init_done(queue_init_done),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_data(enq_data),
    .enq_start(enq_start),
    .enq_end(enq_end),
    .enq_bytes(enq_bytes),
    .enq_flow(enq_flow),
    .enq_group(enq_group),
    .rel_valid(rel_valid),
    .rel_group(rel_group),
    .rel_cells(rel_cells),
    .head_valid(head_valid),
    .head_flow(head_flow),
    .head_group(head_group),
    .head_bytes(head_bytes),
    .head_more(head_more),
    .more_valid(more_valid),
    .more_flow(more_flow),
    .deq_valid(deq_valid),
    .deq_ready(deq_ready),
    .deq_flow(deq_flow),
    .probe_valid(probe_valid),
    .probe_flow(probe_flow),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_data(rd_data),
    .rd_start(rd_start),
    .rd_end(rd_end),
    .rd_bytes(rd_bytes),
    .csr_valid(queue_csr_valid),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_done(queue_csr_done),
    .csr_rdata(queue_csr_rdata),
    .csr_status(queue_csr_status),
    .snapshot(snapshot)
  );

  dpe_egress u_egress (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .ready(ready),
    .init_done(egress_init_done),
    .head_valid(head_valid),
    .head_flow(head_flow),
    .head_group(head_group),
    .head_bytes(head_bytes),
    .head_more(head_more),
    .more_valid(more_valid),
    .more_flow(more_flow),
    .deq_valid(deq_valid),
    .deq_ready(deq_ready),
    .deq_flow(deq_flow),
    .probe_valid(probe_valid),
    .probe_flow(probe_flow),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_data(rd_data),
    .rd_start(rd_start),
    .rd_end(rd_end),
    .rd_bytes(rd_bytes),
    .mod_valid(mod_valid),
    .mod_data(mod_data),
    .mod_start(mod_start),
    .mod_end(mod_end),
    .mod_last_bytes(mod_last_bytes),
    .mod_channel(mod_channel),
    .mod_credit_init(mod_credit_init),
    .mod_credit_valid(mod_credit_valid),
    .mod_credit_channel(mod_credit_channel),
    .mod_credit_blocks(mod_credit_blocks),
    .csr_valid(egress_csr_valid),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_done(egress_csr_done),
    .csr_rdata(egress_csr_rdata),
    .csr_status(egress_csr_status),
    .snapshot(snapshot)
  );

endmodule
