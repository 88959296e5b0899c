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
  output logic                  head_more,
  output logic                  more_valid,
  output logic [7:0]            more_flow,

  // dequeue from the scheduler
  input  logic                  deq_valid,
  output logic                  deq_ready,
  input  logic [7:0]            deq_flow,
  input  logic                  probe_valid,
  input  logic [7:0]            probe_flow,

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

  logic enable;
  logic lists_init_done;

  logic [7:0] free_cell;
  logic cell_next_ready;
  logic take;
  logic release_valid;
  logic [7:0] release_cell;
  logic [8:0] free_count;

  logic [3:0] stage_valid;
  logic [3:0][7:0] stage_cell;
  logic [3:0][63:0] stage_data;
  logic [3:0] stage_written;

  logic write_link_valid;
  logic [7:0] write_link_cell;
  logic [31:0] write_link_data;
  logic write_link_grant;

  logic frame_valid;
  logic [7:0] frame_flow;
  logic [30:0] frame_descriptor;
  logic [7:0] frame_last;
  logic frame_taken;
  logic word_wait;

  logic out_valid;
  logic [20:0] out_frame;
  logic [2:0] out_count;

  logic walk_valid;
  logic [7:0] walk_cell;
  logic walk_grant;
  logic walk_data_valid;
  logic [31:0] walk_data;

  logic read_valid;
  logic [1:0] read_bank;
  logic [7:0] read_cell;
  logic [63:0] read_data;

  assign init_done = lists_init_done;
  assign enable = lists_init_done && ready;

  // writer and free cells
  dpe_queue_write u_write (
    .clk(clk),
    .reset(reset),
    .enable(enable),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_data(enq_data),
    .enq_start(enq_start),
    .enq_end(enq_end),
    .enq_bytes(enq_bytes),
    .enq_flow(enq_flow),
    .enq_group(enq_group),
    .free_cell(free_cell),
    .cell_next_ready(cell_next_ready),
    .take(take),
    .stage_valid(stage_valid),
    .stage_cell(stage_cell),
    .stage_data(stage_data),
    .stage_written(stage_written),
    .link_valid(write_link_valid),
    .link_cell(write_link_cell),
    .link_data(write_link_data),
    .link_grant(write_link_grant),
    .frame_valid(frame_valid),
    .frame_flow(frame_flow),
    .frame_descriptor(frame_descriptor),
    .frame_last(frame_last),
    .frame_taken(frame_taken),
    .word_wait(word_wait)
  );

  dpe_queue_alloc u_alloc (
    .clk(clk),
    .reset(reset),
    .take(take),
    .free_cell(free_cell),
    .cell_next_ready(cell_next_ready),
    .release_valid(release_valid),
    .release_cell(release_cell),
    .free_count(free_count)
  );

  // packet buffer
  dpe_queue_banks u_banks (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_cell(read_cell),
    .read_data(read_data),
    .stage_valid(stage_valid),
    .stage_cell(stage_cell),
    .stage_data(stage_data),
    .stage_written(stage_written)
  );

  // flow queues and links
  dpe_queue_lists u_lists (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .ready(ready),
    .init_done(lists_init_done),
    .frame_valid(frame_valid),
    .frame_flow(frame_flow),
    .frame_descriptor(frame_descriptor),
    .frame_last(frame_last),
    .frame_taken(frame_taken),
    .deq_valid(deq_valid),
    .deq_ready(deq_ready),
    .deq_flow(deq_flow),
    .probe_valid(probe_valid),
    .probe_flow(probe_flow),
    .head_valid(head_valid),
    .head_flow(head_flow),
    .head_group(head_group),
    .head_bytes(head_bytes),
    .head_more(head_more),
    .more_valid(more_valid),
    .more_flow(more_flow),
    .out_valid(out_valid),
    .out_frame(out_frame),
    .out_count(out_count),
    .write_link_valid(write_link_valid),
    .write_link_cell(write_link_cell),
    .write_link_data(write_link_data),
    .write_link_grant(write_link_grant),
    .walk_valid(walk_valid),
    .walk_cell(walk_cell),
    .walk_grant(walk_grant),
    .walk_data_valid(walk_data_valid),
    .walk_data(walk_data)
  );

  // reader
  dpe_queue_read u_read (
    .clk(clk),
    .reset(reset),
    .frame_valid(out_valid),
    .frame(out_frame),
    .frame_count(out_count),
    .walk_valid(walk_valid),
    .walk_cell(walk_cell),
    .walk_grant(walk_grant),
    .walk_data_valid(walk_data_valid),
    .walk_data(walk_data),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_cell(read_cell),
    .read_data(read_data),
    .release_valid(release_valid),
    .release_cell(release_cell),
    .rel_valid(rel_valid),
    .rel_group(rel_group),
    .rel_cells(rel_cells),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_data(rd_data),
    .rd_start(rd_start),
    .rd_end(rd_end),
    .rd_bytes(rd_bytes)
  );

  // registers
  dpe_queue_regs u_regs (
    .clk(clk),
    .reset(reset),
    .csr_valid(csr_valid),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_done(csr_done),
    .csr_rdata(csr_rdata),
    .csr_status(csr_status),
    .snapshot(snapshot),
    .free_count(free_count),
    .enqueued(frame_taken),
    .dequeued(out_valid),
    .cell_wait(word_wait)
  );

endmodule
