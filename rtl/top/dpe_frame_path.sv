// Frame path from ingress to the slices
module dpe_frame_path (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  output logic             init_done,

  // MAC cluster pins
  input  logic             ingress_valid,
  output logic             ingress_ready,
  input  logic [63:0]      ingress_data,
  input  logic             ingress_start,
  input  logic             ingress_end,
  input  logic [10:0]      ingress_bytes,

  // slice dispatch ports
  output logic [3:0]       disp_valid,
  input  logic [3:0]       disp_ready,
  output logic [3:0][63:0] disp_data,
  output logic [3:0]       disp_start,
  output logic [3:0]       disp_end,
  output logic [3:0][10:0] disp_bytes,
  output logic [3:0][7:0]  disp_flow,
  input  logic [3:0]       verdict_valid,
  input  logic [3:0]       verdict_conform,

  // registers of parser, classifier and dispatch
  input  logic [2:0]       csr_valid,
  input  logic             csr_write,
  input  logic [7:0]       csr_addr,
  input  logic [31:0]      csr_wdata,
  output logic [2:0]       csr_done,
  output logic [2:0][31:0] csr_rdata,
  output logic [2:0][1:0]  csr_status,
  input  logic             snapshot
);

  // ingress to parser
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_start;
  logic        word_end;
  logic [10:0] word_bytes;
  logic        room;
  logic [3:0]  slice_up;
  logic        level_ready;

  // parser to FIFO and classifier
  logic [3:0]  fifo_tail;
  logic        fifo_write;
  logic [63:0] fifo_data;
  logic        fifo_start;
  logic        fifo_last;
  logic [10:0] fifo_bytes;
  logic        fifo_done;
  logic        fifo_abort;
  logic        abort_valid;
  logic [3:0]  abort_tag;
  logic        lookup_valid;
  logic [60:0] lookup_key;
  logic [3:0]  lookup_tag;

  // classifier to FIFO
  logic        result_valid;
  logic [3:0]  result_tag;
  logic        result_hit;
  logic [9:0]  result_flow;

  // FIFO to dispatch
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_start;
  logic        head_last;
  logic [10:0] head_bytes;
  logic        head_done;
  logic        head_drop;
  logic [9:0]  head_flow;
  logic        pop;
  logic        cut;

  // dispatch bus
  logic [3:0]  bus_valid;
  logic [63:0] bus_data;
  logic        bus_start;
  logic        bus_end;
  logic [10:0] bus_bytes;
  logic [7:0]  bus_flow;
  logic [3:0]  bus_credit;
  logic [3:0]  stage_verdict_valid;
  logic [3:0]  stage_verdict_conform;

  // Take words only when the classifier has swept its ways and every slice
  // has raised disp_ready once, so that no frame meets a sweep.
  assign level_ready = init_done & (&slice_up);

  dpe_ingress u_ingress (
    .clk(clk),
    .reset(reset),
    .ready(level_ready),
    .ingress_valid(ingress_valid),
    .ingress_ready(ingress_ready),
    .ingress_data(ingress_data),
    .ingress_start(ingress_start),
    .ingress_end(ingress_end),
    .ingress_bytes(ingress_bytes),
    .room(room),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_start(word_start),
    .word_end(word_end),
    .word_bytes(word_bytes)
  );

  dpe_parser u_parser (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_start(word_start),
    .word_end(word_end),
    .word_bytes(word_bytes),
    .fifo_tail(fifo_tail),
    .fifo_write(fifo_write),
    .fifo_data(fifo_data),
    .fifo_start(fifo_start),
    .fifo_last(fifo_last),
    .fifo_bytes(fifo_bytes),
    .fifo_done(fifo_done),
    .fifo_abort(fifo_abort),
    .abort_valid(abort_valid),
    .abort_tag(abort_tag),
    .lookup_valid(lookup_valid),
    .lookup_key(lookup_key),
    .lookup_tag(lookup_tag),
    .csr_valid(csr_valid[0]),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_done(csr_done[0]),
    .csr_rdata(csr_rdata[0]),
    .csr_status(csr_status[0]),
    .snapshot(snapshot)
  );

  dpe_classifier u_classifier (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .init_done(init_done),
    .lookup_valid(lookup_valid),
    .lookup_key(lookup_key),
    .lookup_tag(lookup_tag),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_hit(result_hit),
    .result_flow(result_flow),
    .csr_valid(csr_valid[1]),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_done(csr_done[1]),
    .csr_rdata(csr_rdata[1]),
    .csr_status(csr_status[1]),
    .snapshot(snapshot)
  );

  dpe_frame_fifo u_frame_fifo (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .tail(fifo_tail),
    .write(fifo_write),
    .write_data(fifo_data),
    .write_start(fifo_start),
    .write_last(fifo_last),
    .write_bytes(fifo_bytes),
    .write_done(fifo_done),
    .write_abort(fifo_abort),
    .abort_valid(abort_valid),
    .abort_tag(abort_tag),
    .cut(cut),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_hit(result_hit),
    .result_flow(result_flow),
    .room(room),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_start(head_start),
    .head_last(head_last),
    .head_bytes(head_bytes),
    .head_done(head_done),
    .head_drop(head_drop),
    .head_flow(head_flow),
    .pop(pop)
  );

  dpe_dispatch u_dispatch (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_start(head_start),
    .head_last(head_last),
    .head_bytes(head_bytes),
    .head_done(head_done),
    .head_drop(head_drop),
    .head_flow(head_flow),
    .pop(pop),
    .cut(cut),
    .bus_valid(bus_valid),
    .bus_data(bus_data),
    .bus_start(bus_start),
    .bus_end(bus_end),
    .bus_bytes(bus_bytes),
    .bus_flow(bus_flow),
    .bus_credit(bus_credit),
    .verdict_valid(stage_verdict_valid),
    .verdict_conform(stage_verdict_conform),
    .csr_valid(csr_valid[2]),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_done(csr_done[2]),
    .csr_rdata(csr_rdata[2]),
    .csr_status(csr_status[2]),
    .snapshot(snapshot)
  );

  // place one stage beside each slice
  for (genvar s = 0; s < 4; s++) begin : g_stage
    dpe_dispatch_stage u_stage (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .bus_valid(bus_valid[s]),
      .bus_data(bus_data),
      .bus_start(bus_start),
      .bus_end(bus_end),
      .bus_bytes(bus_bytes),
      .bus_flow(bus_flow),
      .bus_credit(bus_credit[s]),
      .disp_valid(disp_valid[s]),
      .disp_ready(disp_ready[s]),
      .disp_data(disp_data[s]),
      .disp_start(disp_start[s]),
      .disp_end(disp_end[s]),
      .disp_bytes(disp_bytes[s]),
      .disp_flow(disp_flow[s]),
      .slice_verdict_valid(verdict_valid[s]),
      .slice_verdict_conform(verdict_conform[s]),
      .verdict_valid(stage_verdict_valid[s]),
      .verdict_conform(stage_verdict_conform[s]),
      .slice_up(slice_up[s])
    );
  end

endmodule
