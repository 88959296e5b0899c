// Register ring testbench

module tb_ring;
  import dpe_pkg::*;

  localparam int NODES = 5;
  localparam int TIMEOUT_RING_CYCLES = 200;
  localparam logic [1:0] NO_ANSWER = 2'b11;
  localparam logic [31:0] NO_DATA = 32'hDEAD_0000;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic reset;
  logic ring_reset;
  logic ready;
  int sweep;
  int sweep_cycles;
  int early_sweep;
  real clk_half;
  realtime ring_edge_time;
  int shared_edges;

  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic slices_in_valid;
  logic [31:0] slices_in_data;
  logic [NODES-1:0] hop_valid;
  logic [NODES-1:0][31:0] hop_data;

  // unit ports of every node, unit u at page u + 1
  logic [NODES-1:0] csr_write;
  logic [NODES-1:0][7:0] csr_addr;
  logic [NODES-1:0][31:0] csr_wdata;
  logic [NODES-1:0] snapshot;
  logic [NODES-1:0][2:0] csr_valid;
  logic [NODES-1:0][2:0] csr_done;
  logic [NODES-1:0][2:0][31:0] csr_rdata;
  logic [NODES-1:0][2:0][1:0] csr_status;
  int accesses [NODES][3];
  int snapshots [NODES][3];

  int errors;
  int checks;
  logic [31:0] sent_queue [$];
  logic [31:0] heard_header [$];
  logic [31:0] heard_data [$];
  logic last_out_header;

  // clocks, 900 MHz and 100 MHz, clk slower for one test
  initial begin
    clk = 1'b0;
    clk_half = 0.5555;
    forever #(clk_half) clk = !clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever #5.0 ring_clk = !ring_clk;
  end

  // count clk edges that meet a ring_clk edge
  always @(posedge ring_clk) begin
    ring_edge_time = $realtime;
  end

  always @(posedge clk) begin
    if ($realtime == ring_edge_time) begin
      shared_edges++;
    end
  end

  dpe_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .reset(reset)
  );

  dpe_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(1'b0),
    .reset(ring_reset)
  );

  // Stand in for the initialization sweep. With sweep_cycles at 0, ready is
  // high in the first cycle after the reset, as in a level without tables.
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep <= 0;
    end else if (sweep < sweep_cycles) begin
      sweep <= sweep + 1;
    end
  end

  assign ready = !reset && sweep >= sweep_cycles;

  dpe_top_regs u_top (
    .clk(clk),
    .reset(reset),
    .ready(ready),
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .slices_in_valid(slices_in_valid),
    .slices_in_data(slices_in_data),
    .slices_out_valid(hop_valid[NODES-1]),
    .slices_out_data(hop_data[NODES-1]),
    .csr_write(csr_write[0]),
    .csr_addr(csr_addr[0]),
    .csr_wdata(csr_wdata[0]),
    .snapshot(snapshot[0]),
    .parser_csr_valid(csr_valid[0][0]),
    .parser_csr_done(csr_done[0][0]),
    .parser_csr_rdata(csr_rdata[0][0]),
    .parser_csr_status(csr_status[0][0]),
    .classifier_csr_valid(csr_valid[0][1]),
    .classifier_csr_done(csr_done[0][1]),
    .classifier_csr_rdata(csr_rdata[0][1]),
    .classifier_csr_status(csr_status[0][1]),
    .dispatch_csr_valid(csr_valid[0][2]),
    .dispatch_csr_done(csr_done[0][2]),
    .dispatch_csr_rdata(csr_rdata[0][2]),
    .dispatch_csr_status(csr_status[0][2])
  );

  assign hop_valid[0] = slices_in_valid;
  assign hop_data[0] = slices_in_data;

  // four slice nodes in a chain
  for (genvar slice = 1; slice < NODES; slice++) begin : g_slice
    dpe_slice_regs u_regs (
      .clk(clk),
      .reset(reset),
      .ready(ready),
      .ring_clk(ring_clk),
      .ring_reset(ring_reset),
      .ring_in_valid(hop_valid[slice-1]),
      .ring_in_data(hop_data[slice-1]),
      .ring_out_valid(hop_valid[slice]),
      .ring_out_data(hop_data[slice]),
      .csr_write(csr_write[slice]),
      .csr_addr(csr_addr[slice]),
      .csr_wdata(csr_wdata[slice]),
      .snapshot(snapshot[slice]),
      .front_csr_valid(csr_valid[slice][0]),
      .front_csr_done(csr_done[slice][0]),
      .front_csr_rdata(csr_rdata[slice][0]),
      .front_csr_status(csr_status[slice][0]),
      .queue_csr_valid(csr_valid[slice][1]),
      .queue_csr_done(csr_done[slice][1]),
      .queue_csr_rdata(csr_rdata[slice][1]),
      .queue_csr_status(csr_status[slice][1]),
      .egress_csr_valid(csr_valid[slice][2]),
      .egress_csr_done(csr_done[slice][2]),
      .egress_csr_rdata(csr_rdata[slice][2]),
      .egress_csr_status(csr_status[slice][2])
    );
  end

  // three units on every node, the last one slow
  for (genvar node = 0; node < NODES; node++) begin : g_node
    for (genvar unit = 0; unit < 3; unit++) begin : g_unit
      ring_unit_stub #(
        .UNIT(8'(unit + 1)),
        .LATENCY(unit == 2 ? 200 : 1 + 4 * unit)
      ) u_stub (
        .clk(clk),
        .reset(reset),
        .csr_valid(csr_valid[node][unit]),
        .csr_write(csr_write[node]),
        .csr_addr(csr_addr[node]),
        .csr_wdata(csr_wdata[node]),
        .csr_done(csr_done[node][unit]),
        .csr_rdata(csr_rdata[node][unit]),
        .csr_status(csr_status[node][unit]),
        .snapshot(snapshot[node]),
        .accesses(accesses[node][unit]),
        .snapshots(snapshots[node][unit])
      );
    end
  end

  // probe on the node that the reset sweep uses
  localparam int PROBE_NODE = 4;

  bit watching;

  ring_reset_probe u_probe (
    .clk(clk),
    .reset(reset),
    .ready(ready),
    .request(g_slice[PROBE_NODE].u_regs.u_node.request),
    .request_sync(g_slice[PROBE_NODE].u_regs.u_regs.request_sync),
    .state(g_slice[PROBE_NODE].u_regs.u_node.state),
    .unit_csr_valid(csr_valid[PROBE_NODE]),
    .watching(watching)
  );

  // send queued words, one a cycle
  always @(posedge ring_clk) begin
    if (sent_queue.size() != 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= sent_queue.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
  end

  // split returning words into messages
  always @(posedge ring_clk) begin
    if (ring_out_valid && !last_out_header) begin
      heard_header.push_back(ring_out_data);
      last_out_header <= 1'b1;
    end else if (ring_out_valid) begin
      heard_data.push_back(ring_out_data);
      last_out_header <= 1'b0;
    end else begin
      if (last_out_header) begin
        heard_data.push_back(NO_DATA);
      end
      last_out_header <= 1'b0;
    end
  end

  function automatic logic [31:0] header(input logic [1:0] command, input int node, input logic [15:0] address);
    return {command, 3'(node), 1'b0, 2'b00, 8'h5A, address};
  endfunction

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %t: %s", $realtime, what);
    end
  endtask

  // one message out, and the next message back
  task automatic exchange(input logic [31:0] first, input logic [31:0] second,
                          output logic [31:0] back_header, output logic [31:0] back_data);
    int waited;
    heard_header.delete();
    heard_data.delete();
    sent_queue.push_back(first);
    sent_queue.push_back(second);
    back_header = '0;
    back_data = '0;
    for (waited = 0; waited < TIMEOUT_RING_CYCLES; waited++) begin
      @(posedge ring_clk);
      if (heard_data.size() != 0) begin
        break;
      end
    end
    if (heard_data.size() != 0) begin
      back_header = heard_header.pop_front();
      back_data = heard_data.pop_front();
    end else begin
      back_header[26] = 1'b0;
      back_header[25:24] = NO_ANSWER;
    end
  endtask

  task automatic access(input bit write, input int node, input logic [15:0] address,
                        input logic [31:0] wdata, output logic [1:0] status, output logic [31:0] rdata);
    logic [31:0] request;
    logic [31:0] back_header;
    logic [31:0] back_data;
    request = header(write ? RING_CMD_WRITE : RING_CMD_READ, node, address);
    exchange(request, wdata, back_header, back_data);
    status = back_header[25:24];
    rdata = back_data;
    if (back_header[26]) begin
      check({back_header[31:27], back_header[23:0]} == {request[31:27], request[23:0]},
            $sformatf("node %0d: response header %h to request %h", node, back_header, request));
      if (write) begin
        check(back_data == wdata, $sformatf("node %0d: write answered with %h", node, back_data));
      end
    end else begin
      status = NO_ANSWER;
    end
  endtask

  task automatic expect_access(input bit write, input int node, input logic [15:0] address,
                               input logic [31:0] wdata, input logic [1:0] status_expected,
                               input logic [31:0] rdata_expected, input bit check_rdata);
    logic [1:0] status;
    logic [31:0] rdata;
    access(write, node, address, wdata, status, rdata);
    check(status == status_expected,
          $sformatf("node %0d %s %h: status %b, expected %b", node, write ? "write" : "read", address,
                    status, status_expected));
    if (check_rdata && status == status_expected) begin
      check(rdata == rdata_expected,
            $sformatf("node %0d read %h: %h, expected %h", node, address, rdata, rdata_expected));
    end
  endtask

  function automatic int total_accesses();
    int total = 0;
    for (int node = 0; node < NODES; node++) begin
      for (int unit = 0; unit < 3; unit++) begin
        total += accesses[node][unit];
      end
    end
    return total;
  endfunction

  task automatic wait_ready();
    while (!ready) begin
      @(posedge clk);
    end
  endtask

  task automatic clk_reset();
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
  endtask

  // identity, scratch and errors of every node
  task automatic test_common();
    $display("test: common registers of every node");
    for (int node = 0; node < NODES; node++) begin
      logic [31:0] identity;
      identity = {16'h4450, 8'(BONDING_GROUPS), node == 0 ? 8'h00 : 8'h01};
      expect_access(1'b0, node, 16'h0000, 32'h0, RING_STATUS_OK, identity, 1'b1);
      expect_access(1'b0, node, 16'h0001, 32'h0, RING_STATUS_OK, 32'h1, 1'b1);
      expect_access(1'b1, node, 16'h0003, 32'hC0DE_0000 + node, RING_STATUS_OK, 32'h0, 1'b0);
    end
    for (int node = 0; node < NODES; node++) begin
      expect_access(1'b0, node, 16'h0003, 32'h0, RING_STATUS_OK, 32'hC0DE_0000 + node, 1'b1);
      expect_access(1'b1, node, 16'h0000, 32'hFFFF_FFFF, RING_STATUS_ERROR, 32'h0, 1'b0);
      expect_access(1'b0, node, 16'h0000, 32'h0, RING_STATUS_OK, {16'h4450, 8'(BONDING_GROUPS), node == 0 ? 8'h00 : 8'h01}, 1'b1);
      expect_access(1'b1, node, 16'h0001, 32'h0, RING_STATUS_ERROR, 32'h0, 1'b0);
      expect_access(1'b0, node, 16'h0004, 32'h0, RING_STATUS_ERROR, 32'h0, 1'b0);
      expect_access(1'b0, node, 16'h00FF, 32'h0, RING_STATUS_ERROR, 32'h0, 1'b0);
      expect_access(1'b0, node, 16'h0400, 32'h0, RING_STATUS_ERROR, 32'h0, 1'b0);
      expect_access(1'b1, node, 16'hFF03, 32'h0, RING_STATUS_ERROR, 32'h0, 1'b0);
      expect_access(1'b0, node, 16'h0002, 32'h0, RING_STATUS_OK, 32'h0, 1'b1);
    end
  endtask

  // every unit of every node, once each
  task automatic test_units();
    $display("test: unit register ports");
    for (int node = 0; node < NODES; node++) begin
      for (int unit = 0; unit < 3; unit++) begin
        int previous;
        int total;
        logic [15:0] page;
        page = 16'((unit + 1) << 8);
        previous = accesses[node][unit];
        total = total_accesses();
        expect_access(1'b1, node, page | 16'h0011, 32'h1000_0000 * node + unit, RING_STATUS_OK, 32'h0, 1'b0);
        expect_access(1'b0, node, page | 16'h0022, 32'h0, RING_STATUS_OK,
                      (32'h1000_0000 * node + unit) ^ {8'(unit + 1), 16'h0000, 8'h22}, 1'b1);
        expect_access(1'b1, node, page | 16'h00FE, 32'h0, RING_STATUS_BUSY, 32'h0, 1'b0);
        expect_access(1'b0, node, page | 16'h00FF, 32'h0, RING_STATUS_ERROR, 32'h0, 1'b0);
        check(accesses[node][unit] == previous + 4,
              $sformatf("node %0d unit %0d: %0d accesses, expected 4", node, unit, accesses[node][unit] - previous));
        check(total_accesses() == total + 4, $sformatf("node %0d unit %0d: accesses reached other units", node, unit));
      end
    end
  endtask

  // a write of 1 to SNAPSHOT pulses that node's units once
  task automatic test_snapshot();
    $display("test: snapshot");
    for (int node = 0; node < NODES; node++) begin
      int previous [NODES][3];
      previous = snapshots;
      expect_access(1'b1, node, 16'h0002, 32'h0000_0001, RING_STATUS_OK, 32'h0, 1'b0);
      expect_access(1'b1, node, 16'h0002, 32'h0000_0002, RING_STATUS_OK, 32'h0, 1'b0);
      for (int other = 0; other < NODES; other++) begin
        for (int unit = 0; unit < 3; unit++) begin
          check(snapshots[other][unit] == previous[other][unit] + (other == node ? 1 : 0),
                $sformatf("snapshot of node %0d: node %0d unit %0d counted %0d", node, other, unit,
                          snapshots[other][unit] - previous[other][unit]));
        end
      end
    end
  endtask

  // messages that no node takes come back unchanged
  task automatic test_pass();
    logic [31:0] back_header;
    logic [31:0] back_data;
    logic [31:0] message [4];
    $display("test: messages passed on");
    message[0] = header(RING_CMD_NONE, 2, 16'h0003);
    message[1] = header(2'b11, 1, 16'h0003);
    message[2] = header(RING_CMD_READ, 6, 16'h0000);
    message[3] = header(RING_CMD_WRITE, 3, 16'h0003) | 32'h0500_0000;
    for (int index = 0; index < 4; index++) begin
      exchange(message[index], 32'hDA7A_0000 + index, back_header, back_data);
      check(back_header == message[index] && back_data == 32'hDA7A_0000 + index,
            $sformatf("message %h %h came back as %h %h", message[index], 32'hDA7A_0000 + index,
                      back_header, back_data));
    end
    expect_access(1'b0, 3, 16'h0003, 32'h0, RING_STATUS_OK, 32'hC0DE_0003, 1'b1);
  endtask

  // a lone request header is dropped, and words met while answering are
  // dropped whole or passed whole
  task automatic test_framing();
    int total;
    $display("test: lone header");
    total = total_accesses();
    sent_queue.push_back(header(RING_CMD_WRITE, 2, 16'h0003));
    repeat (30) @(posedge ring_clk);
    check(total_accesses() == total, "a lone header started an access");
    expect_access(1'b0, 2, 16'h0003, 32'h0, RING_STATUS_OK, 32'hC0DE_0002, 1'b1);

    $display("test: messages met while a node answers");
    for (int delay = 16; delay < 40; delay++) begin
      bit answered;
      heard_header.delete();
      heard_data.delete();
      sent_queue.push_back(header(RING_CMD_READ, 2, 16'h0300));
      sent_queue.push_back(32'h0);
      repeat (delay) @(posedge ring_clk);
      sent_queue.push_back(header(RING_CMD_NONE, 1, 16'h0123));
      sent_queue.push_back(32'h0BAD_F00D);
      repeat (60) @(posedge ring_clk);
      answered = 1'b0;
      while (heard_header.size() != 0) begin
        logic [31:0] back_header;
        logic [31:0] back_data;
        back_header = heard_header.pop_front();
        back_data = heard_data.pop_front();
        if (back_header == (header(RING_CMD_READ, 2, 16'h0300) | 32'h0400_0000)) begin
          answered = 1'b1;
          check(back_data == (32'h2000_0002 ^ {8'h03, 24'h000000}), $sformatf("delay %0d: answer data %h", delay, back_data));
        end else begin
          check(back_header == header(RING_CMD_NONE, 1, 16'h0123) && back_data == 32'h0BAD_F00D,
                $sformatf("delay %0d: message %h %h", delay, back_header, back_data));
        end
      end
      check(answered, $sformatf("delay %0d: no answer", delay));
    end
  endtask

  // clk reset alone: busy until the sweep ends, scratch cleared
  task automatic test_clk_reset();
    int total;
    $display("test: clk reset alone");
    clk_reset();
    total = total_accesses();
    expect_access(1'b0, 2, 16'h0003, 32'h0, RING_STATUS_BUSY, 32'h0, 1'b0);
    expect_access(1'b1, 0, 16'h0111, 32'h1234_5678, RING_STATUS_BUSY, 32'h0, 1'b0);
    check(total_accesses() == 0, "units accessed while the clk side was not ready");
    wait_ready();
    expect_access(1'b0, 2, 16'h0003, 32'h0, RING_STATUS_OK, 32'h0, 1'b1);

    // a clk reset during a slow access answers busy
    $display("test: clk reset during an access");
    sent_queue.push_back(header(RING_CMD_WRITE, 4, 16'h0311));
    sent_queue.push_back(32'h5555_AAAA);
    repeat (12) @(posedge ring_clk);
    check(accesses[4][2] == 1, "slow access not started");
    heard_data.delete();
    heard_header.delete();
    clk_reset();
    repeat (20) @(posedge ring_clk);
    check(heard_data.size() == 1 && heard_header.size() == 1 && heard_header[0][26] &&
          heard_header[0][25:24] == RING_STATUS_BUSY, "a reset during an access did not answer busy");
    wait_ready();
    repeat (30) @(posedge ring_clk);
    check(total_accesses() == 0, "an access started again after the clk reset");
    expect_access(1'b0, 4, 16'h0311, 32'h0, RING_STATUS_OK, 32'h0 ^ {8'h03, 16'h0000, 8'h11}, 1'b1);

    // Shorten the sweep so that ready rises again before the ring side has
    // dropped its request, which must not start a second access.
    $display("test: clk reset during an access, short sweep");
    sweep_cycles = 8;
    total = accesses[4][2];
    sent_queue.push_back(header(RING_CMD_WRITE, 4, 16'h0311));
    sent_queue.push_back(32'h5555_AAAA);
    repeat (12) @(posedge ring_clk);
    check(accesses[4][2] == total + 1, "slow access not started");
    heard_data.delete();
    heard_header.delete();
    clk_reset();
    repeat (40) @(posedge ring_clk);
    check(heard_header.size() == 1 && heard_header[0][25:24] == RING_STATUS_BUSY,
          "a reset during an access did not answer busy");
    check(total_accesses() == 0, "a request held across the clk reset started an access");
    sweep_cycles = 256;
    clk_reset();
    wait_ready();
  endtask

  // read the slow unit of node 3 and count the writes that reached it
  task automatic read_slow(input int previous, output int started, output logic [31:0] read_value);
    logic [1:0] status;
    access(1'b0, 3, 16'h0300, 32'h0, status, read_value);
    check(status == RING_STATUS_OK, $sformatf("read after a ring reset: status %b", status));
    started = accesses[3][2] - previous - 1;
  endtask

  // ring reset alone at every phase of a slow write
  task automatic test_ring_reset();
    logic [31:0] value;
    $display("test: ring reset alone at each phase of an access");
    expect_access(1'b1, 1, 16'h0003, 32'h5C5C_0001, RING_STATUS_OK, 32'h0, 1'b0);
    expect_access(1'b1, 3, 16'h0300, 32'h0, RING_STATUS_OK, 32'h0, 1'b0);
    value = 32'h0;
    for (int delay = 0; delay < 48; delay++) begin
      int previous;
      int started;
      logic [31:0] read_value;
      previous = accesses[3][2];
      sent_queue.push_back(header(RING_CMD_WRITE, 3, 16'h0300));
      sent_queue.push_back(32'hAB00_0000 + delay);
      repeat (delay) @(posedge ring_clk);
      ring_reset_pulse();
      sent_queue.delete();

      // access in the first ring cycle after the reset ends, to the same unit
      while (ring_reset) begin
        @(posedge ring_clk);
      end
      read_slow(previous, started, read_value);
      check(started == 0 || started == 1, $sformatf("ring reset after %0d cycles: %0d accesses", delay, started));
      if (started == 1) begin
        value = 32'hAB00_0000 + delay;
      end
      check(read_value == (value ^ {8'h03, 16'h0000, 8'h00}),
            $sformatf("ring reset after %0d cycles: read %h, expected %h", delay, read_value,
                      value ^ {8'h03, 16'h0000, 8'h00}));
      expect_access(1'b0, 1, 16'h0003, 32'h0, RING_STATUS_OK, 32'h5C5C_0001, 1'b1);
    end
  endtask

  // Pulse rst_n low at offset ns from the request header entering the
  // probed node, and check the answer, the starts and the unit after.
  task automatic reset_at_offset(input bit write, input int unit, input real pulse, input real offset,
                                 output logic [1:0] status, output bit fault);
    logic [15:0] address;
    logic [31:0] wdata;
    logic [31:0] earlier;
    logic [31:0] expected;
    logic [31:0] back_header;
    logic [31:0] read_value;
    logic [1:0] read_status;
    realtime header_time;
    string phase;
    int errors_before;
    int waited;
    errors_before = errors;
    address = 16'((unit + 1) << 8);
    wdata = 32'hC1A0_0000 + 32'(int'(offset * 4.0));
    earlier = 32'h0;
    wait_ready();
    if (!write) begin
      earlier = 32'h0BEF_0000 + 32'(int'(offset * 4.0));
      expect_access(1'b1, PROBE_NODE, address, earlier, RING_STATUS_OK, 32'h0, 1'b0);
    end

    // send the request and place the pulse
    watching = 1'b1;
    @(negedge ring_clk);
    heard_header.delete();
    heard_data.delete();
    sent_queue.push_back(header(write ? RING_CMD_WRITE : RING_CMD_READ, PROBE_NODE, address));
    sent_queue.push_back(wdata);

    // The header reaches node 0 at the second rising edge, and every node
    // passes it on a cycle later.
    header_time = $realtime + 15.0 + 10.0 * PROBE_NODE;
    #(header_time + offset - $realtime);
    rst_n = 1'b0;
    #(pulse);
    rst_n = 1'b1;

    // wait for the answer, the sweep and a little more
    for (waited = 0; waited < TIMEOUT_RING_CYCLES && heard_data.size() == 0; waited++) begin
      @(posedge ring_clk);
    end
    wait_ready();
    repeat (8) @(posedge ring_clk);
    watching = 1'b0;
    phase = $sformatf("offset %0.2f ns, reset from %s to %s", offset,
                      u_probe.state_name(u_probe.state_at_reset), u_probe.state_name(u_probe.state_at_release));

    // exactly one answer, busy or done
    status = NO_ANSWER;
    if (heard_header.size() != 0) begin
      back_header = heard_header[0];
      status = back_header[25:24];
      check(back_header == (header(write ? RING_CMD_WRITE : RING_CMD_READ, PROBE_NODE, address) | 32'h0400_0000 |
                            {6'd0, status, 24'd0}),
            $sformatf("%s: answer header %h", phase, back_header));
    end
    check(heard_header.size() == 1 && heard_data.size() == 1,
          $sformatf("%s: %0d answers", phase, heard_header.size()));
    check(status == RING_STATUS_OK || status == RING_STATUS_BUSY, $sformatf("%s: status %b", phase, status));

    // no access from a request that was raised before the reset ended
    check(u_probe.starts_held == 0,
          $sformatf("%s: %0d accesses started after the reset from a request held across it", phase,
                    u_probe.starts_held));
    check(u_probe.starts_during == 0,
          $sformatf("%s: %0d accesses started after the reset from a request raised in it", phase,
                    u_probe.starts_during));
    check(u_probe.starts_fresh == 0 || status == RING_STATUS_OK,
          $sformatf("%s: access started after the reset answered %b", phase, status));

    // A read answered done returns the value from before the reset, or the
    // reset value when the whole access came after it.
    expected = u_probe.starts_fresh != 0 ? 32'h0 : earlier;
    if (!write && status == RING_STATUS_OK && heard_data.size() != 0) begin
      check(heard_data[0] == (expected ^ {8'(unit + 1), 24'h000000}),
            $sformatf("%s: read answered %h", phase, heard_data[0]));
    end

    // the unit holds its reset value unless the write came after the reset
    expected = (write && u_probe.starts_fresh != 0) ? wdata : 32'h0;
    access(1'b0, PROBE_NODE, address, 32'h0, read_status, read_value);
    check(read_status == RING_STATUS_OK && read_value == (expected ^ {8'(unit + 1), 24'h000000}),
          $sformatf("%s: unit reads %h with status %b afterwards, expected %h", phase, read_value, read_status,
                    expected ^ {8'(unit + 1), 24'h000000}));
    fault = errors != errors_before;
  endtask

  // every offset at one sweep length and pulse width
  task automatic reset_sweep(input bit write, input int unit, input int sweep_length, input real pulse,
                             input real first, input real last, input real step, output int held);
    int offsets;
    int faults;
    int busy;
    int done;
    int at_release [7];
    real first_fault;
    real last_fault;
    string covered;
    $display("test: %0.0f ns clk reset during a %s of unit %0d, sweep %0d cycles, offsets %0.2f to %0.2f ns by %0.2f",
             pulse, write ? "write" : "read", unit, sweep_length, first, last, step);
    sweep_cycles = sweep_length;
    offsets = 0;
    faults = 0;
    busy = 0;
    done = 0;
    held = 0;
    at_release = '{default: 0};
    first_fault = 0.0;
    last_fault = 0.0;
    for (real offset = first; offset <= last + step / 2.0; offset += step) begin
      logic [1:0] status;
      bit fault;
      reset_at_offset(write, unit, pulse, offset, status, fault);
      offsets++;
      busy += status == RING_STATUS_BUSY ? 1 : 0;
      done += status == RING_STATUS_OK ? 1 : 0;
      held += u_probe.held_at_ready ? 1 : 0;
      at_release[u_probe.state_at_release]++;
      if (fault) begin
        if (faults == 0) begin
          first_fault = offset;
        end
        last_fault = offset;
        faults++;
      end
    end
    covered = "";
    for (int state = 0; state < 7; state++) begin
      covered = {covered, $sformatf(" %s %0d", u_probe.state_name(3'(state)), at_release[state])};
    end
    $display("  %0d offsets, %0d busy, %0d done, %0d with the request held when ready returned", offsets, busy, done,
             held);
    $display("  reset ended in:%s", covered);
    if (faults != 0) begin
      $display("  %0d offsets failed, from %0.2f to %0.2f ns", faults, first_fault, last_fault);
    end
    check(at_release[4] != 0, "no reset ended while the node was in RELEASE");
    sweep_cycles = 256;
  endtask

  // short clk resets at every phase of an access
  task automatic test_reset_sweep();
    int held;
    reset_sweep(1'b1, 2, 256, 5.0, -20.0, 320.0, 0.25, held);
    reset_sweep(1'b0, 2, 256, 5.0, -20.0, 320.0, 0.5, held);
    reset_sweep(1'b1, 0, 256, 5.0, -20.0, 100.0, 0.25, held);

    // Shorten the sweep until ready returns while the ring side still holds
    // its request, but no further, because the ring side can raise a request
    // up to two ring cycles after the ready flag falls.
    reset_sweep(1'b1, 2, early_sweep, 5.0, -20.0, 320.0, 0.25, held);
    check(held != 0, "ready never returned under a held request");
    reset_sweep(1'b1, 0, early_sweep, 5.0, -20.0, 100.0, 0.25, held);
    check(held != 0, "ready never returned under a held request");

    // Without a sweep, ready is back in the first cycle after the reset, so
    // the reset itself must outlast the ring side's two-cycle reaction.
    reset_sweep(1'b1, 0, 0, 30.0, -40.0, 100.0, 0.25, held);
    check(held != 0, "ready never returned under a held request");

    // Shorten the pulse so that the request is still high when the clk side
    // checks a copy made in the first cycle after the reset.
    reset_sweep(1'b1, 0, 0, 26.0, -40.0, 100.0, 0.25, held);
    check(held != 0, "ready never returned under a held request");
  endtask

  // Cut a write to node 0's fast unit with a ring reset while clk runs below
  // ring_clk, then send one request of the given kind at the given edge after
  // ring_rst_n rises. Kind 0 writes SCRATCH, 1 writes 0 to SNAPSHOT and 2
  // writes the fast unit. A cut request that was high for less than two clk
  // cycles is never carried out, and a longer one at most once, before the
  // next request.
  task automatic cut_at_slow_clk(input int kind, input int lag, input int held, input int arrival,
                                 input logic [31:0] tag, output bit fault, output bit carried);
    logic [15:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic [1:0] status;
    int unit_before;
    int cut_accesses;
    int snapshots_before;
    int errors_before;
    int waited;
    string trial;
    errors_before = errors;
    address = kind == 0 ? 16'h0003 : kind == 1 ? 16'h0002 : 16'h0111;
    wdata = kind == 1 ? 32'h0 : 32'h5C00_0000 | tag;
    trial = $sformatf("clk %0.1f ns, %s, reset %0d cycles after the request for %0d edges, next header at edge %0d",
                      2.0 * clk_half, kind == 0 ? "SCRATCH" : kind == 1 ? "SNAPSHOT" : "unit write", lag, held,
                      arrival);
    unit_before = accesses[0][0];
    snapshots_before = snapshots[0][0];

    // send the request that the reset cuts
    heard_header.delete();
    heard_data.delete();
    sent_queue.push_back(header(RING_CMD_WRITE, 0, 16'h0111));
    sent_queue.push_back(32'hDEAD_0001 | tag);
    for (waited = 0; waited < TIMEOUT_RING_CYCLES && !u_top.u_node.request; waited++) begin
      @(posedge ring_clk);
    end
    check(u_top.u_node.request, $sformatf("%s: the first request was never raised", trial));

    // cut it
    repeat (lag) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    repeat (held) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;

    // send the next request so that node 0 samples its header at the edge
    repeat (arrival - 2) @(posedge ring_clk);
    #1;
    sent_queue.push_back(header(RING_CMD_WRITE, 0, address));
    sent_queue.push_back(wdata);
    for (waited = 0; waited < TIMEOUT_RING_CYCLES && heard_data.size() == 0; waited++) begin
      @(posedge ring_clk);
    end
    repeat (20) @(posedge ring_clk);

    // exactly one answer, done, with its own header and data
    check(heard_header.size() == 1 && heard_data.size() == 1,
          $sformatf("%s: %0d answers", trial, heard_header.size()));
    if (heard_header.size() != 0) begin
      check(heard_header[0] == (header(RING_CMD_WRITE, 0, address) | 32'h0400_0000),
            $sformatf("%s: answer header %h", trial, heard_header[0]));
      check(heard_data[0] == wdata, $sformatf("%s: answer data %h", trial, heard_data[0]));
    end

    // only the next request reached the node's registers and units, with
    // the cut one before it at most
    cut_accesses = accesses[0][0] - unit_before - (kind == 2 ? 1 : 0);
    check(cut_accesses == 0 || (cut_accesses == 1 && 10.0 * (lag + 3) > 4.0 * clk_half),
          $sformatf("%s: %0d accesses of the fast unit", trial, accesses[0][0] - unit_before));
    check(snapshots[0][0] == snapshots_before,
          $sformatf("%s: %0d snapshots", trial, snapshots[0][0] - snapshots_before));
    if (kind == 0) begin
      access(1'b0, 0, 16'h0003, 32'h0, status, rdata);
      check(status == RING_STATUS_OK && rdata == wdata,
            $sformatf("%s: SCRATCH reads %h with status %b, expected %h", trial, rdata, status, wdata));
    end
    if (kind == 2) begin
      access(1'b0, 0, 16'h0122, 32'h0, status, rdata);
      check(status == RING_STATUS_OK && rdata == (wdata ^ 32'h0100_0022),
            $sformatf("%s: unit reads %h with status %b, expected %h", trial, rdata, status,
                      wdata ^ 32'h0100_0022));
    end
    fault = errors != errors_before;
    carried = cut_accesses == 1;
  endtask

  // every cut timing at three slow clk periods
  task automatic test_slow_clk_ring_reset();
    real periods [3] = '{35.0, 41.1, 50.0};
    int lags [6] = '{0, 1, 2, 5, 8, 11};
    foreach (periods[index]) begin
      int trials;
      int faults;
      int carried_total;
      $display("test: ring resets that cut a request with clk at %0.1f ns", periods[index]);
      @(negedge clk);
      clk_half = periods[index] / 2.0;
      wait_ready();
      repeat (4) @(posedge clk);
      shared_edges = 0;
      trials = 0;
      faults = 0;
      carried_total = 0;
      for (int kind = 0; kind < 3; kind++) begin
        foreach (lags[lag_index]) begin
          int lag = lags[lag_index];
          for (int held = 4; held <= 8; held++) begin
            for (int arrival = 4; arrival <= 6; arrival++) begin
              bit fault;
              bit carried;
              cut_at_slow_clk(kind, lag, held, arrival, 32'(trials), fault, carried);
              trials++;
              faults += fault ? 1 : 0;
              carried_total += carried ? 1 : 0;
            end
          end
        end
      end
      $display("  %0d trials, %0d failed, %0d cut requests carried out, %0d clk edges met a ring_clk edge", trials,
               faults, carried_total, shared_edges);
      check(carried_total != 0, $sformatf("clk at %0.1f ns: no cut request was carried out", periods[index]));
      check(shared_edges == 0, $sformatf("clk at %0.1f ns: %0d edges shared with ring_clk", periods[index],
                                         shared_edges));
    end
    @(negedge clk);
    clk_half = 0.5555;
    repeat (4) @(posedge clk);
  endtask

  initial begin
    errors = 0;
    checks = 0;
    shared_edges = 0;
    sweep_cycles = 256;
    early_sweep = 20;
    if ($value$plusargs("early_sweep=%d", early_sweep)) begin
      $display("sweep of %0d cycles where ready returns early", early_sweep);
    end
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    last_out_header = 1'b0;
    watching = 1'b0;
    repeat (5) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ready();

    test_common();
    test_units();
    test_snapshot();
    test_pass();
    test_framing();
    test_clk_reset();
    test_ring_reset();
    test_reset_sweep();
    test_slow_clk_ring_reset();

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #10ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
