// Slice egress: scheduler, credits and header insertion
module dpe_egress
  import dpe_pkg::*;
#(
  parameter int GROUPS = BONDING_GROUPS
) (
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
  input  logic                  head_more,
  input  logic                  more_valid,
  input  logic [7:0]            more_flow,

  // dequeue to the queue manager
  output logic                  deq_valid,
  input  logic                  deq_ready,
  output logic [7:0]            deq_flow,
  output logic                  probe_valid,
  output logic [7:0]            probe_flow,

  // frame words from the queue manager
  input  logic                  rd_valid,
  output logic                  rd_ready,
  input  logic [63:0]           rd_data,
  input  logic                  rd_end,
  // The head event gave the frame's length already, and a frame starts with
  // the word after rd_end, so these two are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  rd_start,
  input  logic [10:0]           rd_bytes,
  /* verilator lint_on UNUSEDSIGNAL */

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

  // scheduler to credits and flow table
  logic [CHANNELS-1:0][11:0] credit;
  logic [GROUPS-1:0][CHANNELS-1:0] channel_set;
  logic take_valid;
  logic [5:0] take_channel;
  logic [5:0] take_blocks;
  logic window_free;
  logic op_valid;
  logic [7:0] op_flow;
  logic [10:0] op_bytes;
  logic op_first;
  logic op_fresh;
  logic [14:0] op_deficit;
  logic [GROUP_BITS-1:0] op_group;
  logic [5:0] op_channel;
  logic update_valid;
  logic update_first;
  logic [GROUP_BITS-1:0] update_group;
  logic [14:0] update_deficit;
  logic [7:0] update_flow;
  logic clear_valid;
  logic [7:0] clear_flow;
  logic clear_taken;

  // flow table to header insertion
  logic header_valid;
  logic [19:0] header_dsid;
  logic [15:0] header_sequence;
  logic [10:0] header_bytes;
  logic [5:0] header_channel;
  logic frame_started;

  // ring commands
  logic command_valid;
  logic [1:0] command_operation;
  logic [7:0] command_flow;
  logic [19:0] command_dsid;
  logic [15:0] command_sequence;
  logic [13:0] command_quantum;
  logic command_done;
  logic [13:0] result_quantum;
  logic [10:0] result_deficit;

  dpe_scheduler #(
    .GROUPS(GROUPS)
  ) u_scheduler (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .ready(ready),
    .head_in_valid(head_valid),
    .head_in_flow(head_flow),
    .head_in_group(head_group),
    .head_in_bytes(head_bytes),
    .head_in_more(head_more),
    .more_in_valid(more_valid),
    .more_in_flow(more_flow),
    .deq_valid(deq_valid),
    .deq_ready(deq_ready),
    .deq_flow(deq_flow),
    .probe_valid(probe_valid),
    .probe_flow(probe_flow),
    .credit(credit),
    .channel_set(channel_set),
    .take_valid(take_valid),
    .take_channel(take_channel),
    .take_blocks(take_blocks),
    .window_free(window_free),
    .op_valid(op_valid),
    .op_flow(op_flow),
    .op_bytes(op_bytes),
    .op_first(op_first),
    .op_fresh(op_fresh),
    .op_deficit(op_deficit),
    .op_group(op_group),
    .op_channel(op_channel),
    .update_valid(update_valid),
    .update_first(update_first),
    .update_group(update_group),
    .update_flow(update_flow),
    .update_deficit(update_deficit),
    .clear_valid(clear_valid),
    .clear_flow(clear_flow),
    .clear_taken(clear_taken),
    .frame_started(frame_started)
  );

  dpe_credit u_credit (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .ready(ready),
    .mod_credit_init(mod_credit_init),
    .mod_credit_valid(mod_credit_valid),
    .mod_credit_channel(mod_credit_channel),
    .mod_credit_blocks(mod_credit_blocks),
    .take_valid(take_valid),
    .take_channel(take_channel),
    .take_blocks(take_blocks),
    .credit(credit)
  );

  dpe_flow_table u_flow_table (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .init_done(init_done),
    .window_free(window_free),
    .op_valid(op_valid),
    .op_flow(op_flow),
    .op_bytes(op_bytes),
    .op_first(op_first),
    .op_fresh(op_fresh),
    .op_deficit(op_deficit),
    .op_group(op_group),
    .op_channel(op_channel),
    .update_valid(update_valid),
    .update_first(update_first),
    .update_group(update_group),
    .update_flow(update_flow),
    .update_deficit(update_deficit),
    .clear_valid(clear_valid),
    .clear_flow(clear_flow),
    .clear_taken(clear_taken),
    .header_valid(header_valid),
    .header_dsid(header_dsid),
    .header_sequence(header_sequence),
    .header_bytes(header_bytes),
    .header_channel(header_channel),
    .command_valid(command_valid),
    .command_operation(command_operation),
    .command_flow(command_flow),
    .command_dsid(command_dsid),
    .command_sequence(command_sequence),
    .command_quantum(command_quantum),
    .command_done(command_done),
    .result_quantum(result_quantum),
    .result_deficit(result_deficit)
  );

  dpe_header_insert u_header_insert (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .header_valid(header_valid),
    .header_dsid(header_dsid),
    .header_sequence(header_sequence),
    .header_bytes(header_bytes),
    .header_channel(header_channel),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_data(rd_data),
    .rd_end(rd_end),
    .frame_started(frame_started),
    .mod_valid(mod_valid),
    .mod_data(mod_data),
    .mod_start(mod_start),
    .mod_end(mod_end),
    .mod_last_bytes(mod_last_bytes),
    .mod_channel(mod_channel)
  );

  dpe_egress_regs #(
    .GROUPS(GROUPS)
  ) u_regs (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .init_done(init_done),
    .csr_valid(csr_valid),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_done(csr_done),
    .csr_rdata(csr_rdata),
    .csr_status(csr_status),
    .snapshot(snapshot),
    .command_valid(command_valid),
    .command_operation(command_operation),
    .command_flow(command_flow),
    .command_dsid(command_dsid),
    .command_sequence(command_sequence),
    .command_quantum(command_quantum),
    .command_done(command_done),
    .result_dsid(header_dsid),
    .result_sequence(header_sequence),
    .result_quantum(result_quantum),
    .result_deficit(result_deficit),
    .channel_set(channel_set),
    .credit(credit),
    .frame_sent(mod_valid && mod_end),
    .word_sent(mod_valid)
  );

endmodule
