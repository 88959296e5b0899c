// Slice front end
module dpe_front
  import dpe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        ready,
  output logic        init_done,

  // dispatch pins, registered inside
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
  output logic [GROUP_BITS-1:0] enq_group,

  // cells returned by the queue manager
  input  logic        rel_valid,
  input  logic [GROUP_BITS-1:0] rel_group,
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

  localparam int MAP_BITS = $clog2(BONDING_GROUPS);

  logic                      desc_valid;
  logic [7:0]                desc_flow;
  logic [10:0]               desc_bytes;

  logic                      command_valid;
  logic                      command_write;
  logic [7:0]                command_flow;
  logic [15:0]               command_rate;
  logic [7:0]                command_depth;
  logic                      command_taken;
  logic                      result_valid;
  logic [63:0]               result_entry;

  logic [15:0]               time_unit;
  logic                      time_restart;
  logic [256*MAP_BITS-1:0]   flow_groups;
  logic [BONDING_GROUPS*9-1:0] group_limits;
  logic [8:0]                free_cells;
  logic [BONDING_GROUPS*9-1:0] group_cells;

  logic [7:0]                check_flow;
  logic [10:0]               check_bytes;
  logic                      room_cells;
  logic                      room_group;

  logic                      token_drop;
  logic                      cell_drop;
  logic                      group_drop;
  logic [7:0]                verdict_flow;
  logic [10:0]               verdict_bytes;
  logic [GROUP_BITS-1:0]     verdict_group;

  dpe_receive u_receive (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .ready(ready),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .disp_start(disp_start),
    .disp_end(disp_end),
    .disp_bytes(disp_bytes),
    .disp_flow(disp_flow),
    .desc_valid(desc_valid),
    .desc_flow(desc_flow),
    .desc_bytes(desc_bytes),
    .verdict_valid(verdict_valid),
    .verdict_conform(verdict_conform),
    .verdict_flow(verdict_flow),
    .verdict_bytes(verdict_bytes),
    .verdict_group(verdict_group),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_data(enq_data),
    .enq_start(enq_start),
    .enq_end(enq_end),
    .enq_bytes(enq_bytes),
    .enq_flow(enq_flow),
    .enq_group(enq_group)
  );

  dpe_shaper u_shaper (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .init_done(init_done),
    .desc_valid(desc_valid),
    .desc_flow(desc_flow),
    .desc_bytes(desc_bytes),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_flow(command_flow),
    .command_rate(command_rate),
    .command_depth(command_depth),
    .command_taken(command_taken),
    .result_valid(result_valid),
    .result_entry(result_entry),
    .time_unit(time_unit),
    .time_restart(time_restart),
    .check_flow(check_flow),
    .check_bytes(check_bytes),
    .room_cells(room_cells),
    .room_group(room_group),
    .verdict_valid(verdict_valid),
    .verdict_conform(verdict_conform),
    .verdict_token_drop(token_drop),
    .verdict_cell_drop(cell_drop),
    .verdict_group_drop(group_drop),
    .verdict_flow(verdict_flow),
    .verdict_bytes(verdict_bytes)
  );

  dpe_admit u_admit (
    .clk(clk),
    .reset(reset),
    .flow_groups(flow_groups),
    .group_limits(group_limits),
    .check_flow(check_flow),
    .check_bytes(check_bytes),
    .room_cells(room_cells),
    .room_group(room_group),
    .take(verdict_conform),
    .verdict_group(verdict_group),
    .rel_valid(rel_valid),
    .rel_group(rel_group),
    .rel_cells(rel_cells),
    .free_cells(free_cells),
    .group_cells(group_cells)
  );

  dpe_front_regs u_regs (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .ready(ready),
    .csr_valid(csr_valid),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_done(csr_done),
    .csr_rdata(csr_rdata),
    .csr_status(csr_status),
    .snapshot(snapshot),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_flow(command_flow),
    .command_rate(command_rate),
    .command_depth(command_depth),
    .command_taken(command_taken),
    .result_valid(result_valid),
    .result_entry(result_entry),
    .time_unit(time_unit),
    .time_restart(time_restart),
    .flow_groups(flow_groups),
    .group_limits(group_limits),
    .free_cells(free_cells),
    .group_cells(group_cells),
    .verdict_valid(verdict_valid),
    .verdict_conform(verdict_conform),
    .verdict_token_drop(token_drop),
    .verdict_cell_drop(cell_drop),
    .verdict_group_drop(group_drop)
  );

endmodule
