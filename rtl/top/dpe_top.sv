// Packet engine top level
module dpe_top
  import dpe_pkg::*;
(
  // core clock
  input  logic        clk,
  input  logic        rst_n,

  // ingress from the MAC cluster
  input  logic        ingress_valid,
  output logic        ingress_ready,
  input  logic [63:0] ingress_data,
  input  logic        ingress_start,
  input  logic        ingress_end,
  input  logic [10:0] ingress_bytes,

  // modulator port 0
  output logic        mod0_valid,
  output logic [63:0] mod0_data,
  output logic        mod0_start,
  output logic        mod0_end,
  output logic [2:0]  mod0_last_bytes,
  output logic [5:0]  mod0_channel,
  output logic        mod0_credit_init,
  input  logic        mod0_credit_valid,
  input  logic [5:0]  mod0_credit_channel,
  input  logic [7:0]  mod0_credit_blocks,

  // modulator port 1
  output logic        mod1_valid,
  output logic [63:0] mod1_data,
  output logic        mod1_start,
  output logic        mod1_end,
  output logic [2:0]  mod1_last_bytes,
  output logic [5:0]  mod1_channel,
  output logic        mod1_credit_init,
  input  logic        mod1_credit_valid,
  input  logic [5:0]  mod1_credit_channel,
  input  logic [7:0]  mod1_credit_blocks,

  // modulator port 2
  output logic        mod2_valid,
  output logic [63:0] mod2_data,
  output logic        mod2_start,
  output logic        mod2_end,
  output logic [2:0]  mod2_last_bytes,
  output logic [5:0]  mod2_channel,
  output logic        mod2_credit_init,
  input  logic        mod2_credit_valid,
  input  logic [5:0]  mod2_credit_channel,
  input  logic [7:0]  mod2_credit_blocks,

  // modulator port 3
  output logic        mod3_valid,
  output logic [63:0] mod3_data,
  output logic        mod3_start,
  output logic        mod3_end,
  output logic [2:0]  mod3_last_bytes,
  output logic [5:0]  mod3_channel,
  output logic        mod3_credit_init,
  input  logic        mod3_credit_valid,
  input  logic [5:0]  mod3_credit_channel,
  input  logic [7:0]  mod3_credit_blocks,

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
  output logic [4:0]  scan_out
);

  logic reset;
  logic ring_reset;
  logic init_done;

  // dispatch ports of the slices
  logic [3:0]       disp_valid;
  logic [3:0]       disp_ready;
  logic [3:0][63:0] disp_data;
  logic [3:0]       disp_start;
  logic [3:0]       disp_end;
  logic [3:0][10:0] disp_bytes;
  logic [3:0][7:0]  disp_flow;
  logic [3:0]       verdict_valid;
  logic [3:0]       verdict_conform;

  // register ports of the units
  logic             csr_write;
  logic [7:0]       csr_addr;
  logic [31:0]      csr_wdata;
  logic             snapshot;
  logic [2:0]       csr_valid;
  logic [2:0]       csr_done;
  logic [2:0][31:0] csr_rdata;
  logic [2:0][1:0]  csr_status;

  // ring and scan through the slices
  logic [4:0]       ring_valid;
  logic [4:0][31:0] ring_data;
  logic [4:0][4:0]  chain;
  logic [3:0][4:0]  slice_scan_in;

  // synchronize the resets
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

  // ring node 0 and the register block
  dpe_top_regs u_regs (
    .clk(clk),
    .reset(reset),
    .ready(init_done),
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .slices_in_valid(ring_valid[0]),
    .slices_in_data(ring_data[0]),
    .slices_out_valid(ring_valid[4]),
    .slices_out_data(ring_data[4]),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .snapshot(snapshot),
    .parser_csr_valid(csr_valid[0]),
    .parser_csr_done(csr_done[0]),
    .parser_csr_rdata(csr_rdata[0]),
    .parser_csr_status(csr_status[0]),
    .classifier_csr_valid(csr_valid[1]),
    .classifier_csr_done(csr_done[1]),
    .classifier_csr_rdata(csr_rdata[1]),
    .classifier_csr_status(csr_status[1]),
    .dispatch_csr_valid(csr_valid[2]),
    .dispatch_csr_done(csr_done[2]),
    .dispatch_csr_rdata(csr_rdata[2]),
    .dispatch_csr_status(csr_status[2])
  );

  // ingress to dispatch
  dpe_frame_path u_frame_path (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .init_done(init_done),
    .ingress_valid(ingress_valid),
    .ingress_ready(ingress_ready),
    .ingress_data(ingress_data),
    .ingress_start(ingress_start),
    .ingress_end(ingress_end),
    .ingress_bytes(ingress_bytes),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .disp_start(disp_start),
    .disp_end(disp_end),
    .disp_bytes(disp_bytes),
    .disp_flow(disp_flow),
    .verdict_valid(verdict_valid),
    .verdict_conform(verdict_conform),
    .csr_valid(csr_valid),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_done(csr_done),
    .csr_rdata(csr_rdata),
    .csr_status(csr_status),
    .snapshot(snapshot)
  );

  // The top's own scan segments are empty here, because the flow stitches
  // its flops in between scan_in and slice 0.
  assign chain[0] = scan_in;
  assign scan_out = chain[4] & {5{scan_en}};

  // Hold the slices' scan inputs low outside shift, so that the chain wires
  // between the levels stay quiet and the lockup latches that the flow adds
  // ahead of these gates never reach a slice in functional mode.
  for (genvar s = 0; s < 4; s++) begin : g_scan_gate
    assign slice_scan_in[s] = chain[s] & {5{scan_en}};
  end

  // slices west to east
  dpe_slice u_slice0 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_valid[0]),
    .ring_in_data(ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data(ring_data[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[0]),
    .scan_out(chain[1]),
    .disp_valid(disp_valid[0]),
    .disp_ready(disp_ready[0]),
    .disp_data(disp_data[0]),
    .disp_start(disp_start[0]),
    .disp_end(disp_end[0]),
    .disp_bytes(disp_bytes[0]),
    .disp_flow(disp_flow[0]),
    .verdict_valid(verdict_valid[0]),
    .verdict_conform(verdict_conform[0]),
    .mod_valid(mod0_valid),
    .mod_data(mod0_data),
    .mod_start(mod0_start),
    .mod_end(mod0_end),
    .mod_last_bytes(mod0_last_bytes),
    .mod_channel(mod0_channel),
    .mod_credit_init(mod0_credit_init),
    .mod_credit_valid(mod0_credit_valid),
    .mod_credit_channel(mod0_credit_channel),
    .mod_credit_blocks(mod0_credit_blocks)
  );

  dpe_slice u_slice1 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[1]),
    .scan_out(chain[2]),
    .disp_valid(disp_valid[1]),
    .disp_ready(disp_ready[1]),
    .disp_data(disp_data[1]),
    .disp_start(disp_start[1]),
    .disp_end(disp_end[1]),
    .disp_bytes(disp_bytes[1]),
    .disp_flow(disp_flow[1]),
    .verdict_valid(verdict_valid[1]),
    .verdict_conform(verdict_conform[1]),
    .mod_valid(mod1_valid),
    .mod_data(mod1_data),
    .mod_start(mod1_start),
    .mod_end(mod1_end),
    .mod_last_bytes(mod1_last_bytes),
    .mod_channel(mod1_channel),
    .mod_credit_init(mod1_credit_init),
    .mod_credit_valid(mod1_credit_valid),
    .mod_credit_channel(mod1_credit_channel),
    .mod_credit_blocks(mod1_credit_blocks)
  );

  dpe_slice u_slice2 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[2]),
    .scan_out(chain[3]),
    .disp_valid(disp_valid[2]),
    .disp_ready(disp_ready[2]),
    .disp_data(disp_data[2]),
    .disp_start(disp_start[2]),
    .disp_end(disp_end[2]),
    .disp_bytes(disp_bytes[2]),
    .disp_flow(disp_flow[2]),
    .verdict_valid(verdict_valid[2]),
    .verdict_conform(verdict_conform[2]),
    .mod_valid(mod2_valid),
    .mod_data(mod2_data),
    .mod_start(mod2_start),
    .mod_end(mod2_end),
    .mod_last_bytes(mod2_last_bytes),
    .mod_channel(mod2_channel),
    .mod_credit_init(mod2_credit_init),
    .mod_credit_valid(mod2_credit_valid),
    .mod_credit_channel(mod2_credit_channel),
    .mod_credit_blocks(mod2_credit_blocks)
  );

  dpe_slice u_slice3 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[3]),
    .scan_out(chain[4]),
    .disp_valid(disp_valid[3]),
    .disp_ready(disp_ready[3]),
    .disp_data(disp_data[3]),
    .disp_start(disp_start[3]),
    .disp_end(disp_end[3]),
    .disp_bytes(disp_bytes[3]),
    .disp_flow(disp_flow[3]),
    .verdict_valid(verdict_valid[3]),
    .verdict_conform(verdict_conform[3]),
    .mod_valid(mod3_valid),
    .mod_data(mod3_data),
    .mod_start(mod3_start),
    .mod_end(mod3_end),
    .mod_last_bytes(mod3_last_bytes),
    .mod_channel(mod3_channel),
    .mod_credit_init(mod3_credit_init),
    .mod_credit_valid(mod3_credit_valid),
    .mod_credit_channel(mod3_credit_channel),
    .mod_credit_blocks(mod3_credit_blocks)
  );

endmodule
