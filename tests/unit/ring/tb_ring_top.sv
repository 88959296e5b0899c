// Register ring testbench of the whole top

module tb_ring_top;
  import dpe_pkg::*;

  localparam int TIMEOUT_RING_CYCLES = 200;
  localparam logic [15:0] CLASSIFIER_ENTRY = 16'h0202;
  localparam logic [15:0] CLASSIFIER_COMMAND = 16'h0203;
  localparam logic [31:0] ENTRY_VALID = 32'h8000_0000;
  localparam logic [31:0] COMMAND_WRITE = 32'h0001_0000;
  localparam logic [31:0] ENTRY_INDEX = 32'h0000_0002;

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ingress_valid;
  logic        ingress_ready;
  logic [63:0] ingress_data;
  logic        ingress_start;
  logic        ingress_end;
  logic [10:0] ingress_bytes;
  logic        mod0_valid;
  logic [63:0] mod0_data;
  logic        mod0_start;
  logic        mod0_end;
  logic [2:0]  mod0_last_bytes;
  logic [5:0]  mod0_channel;
  logic        mod0_credit_init;
  logic        mod0_credit_valid;
  logic [5:0]  mod0_credit_channel;
  logic [7:0]  mod0_credit_blocks;
  logic        mod1_valid;
  logic [63:0] mod1_data;
  logic        mod1_start;
  logic        mod1_end;
  logic [2:0]  mod1_last_bytes;
  logic [5:0]  mod1_channel;
  logic        mod1_credit_init;
  logic        mod1_credit_valid;
  logic [5:0]  mod1_credit_channel;
  logic [7:0]  mod1_credit_blocks;
  logic        mod2_valid;
  logic [63:0] mod2_data;
  logic        mod2_start;
  logic        mod2_end;
  logic [2:0]  mod2_last_bytes;
  logic [5:0]  mod2_channel;
  logic        mod2_credit_init;
  logic        mod2_credit_valid;
  logic [5:0]  mod2_credit_channel;
  logic [7:0]  mod2_credit_blocks;
  logic        mod3_valid;
  logic [63:0] mod3_data;
  logic        mod3_start;
  logic        mod3_end;
  logic [2:0]  mod3_last_bytes;
  logic [5:0]  mod3_channel;
  logic        mod3_credit_init;
  logic        mod3_credit_valid;
  logic [5:0]  mod3_credit_channel;
  logic [7:0]  mod3_credit_blocks;
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        test_mode;
  logic        scan_en;
  logic [4:0]  scan_in;
  logic [4:0]  scan_out;

  int errors;
  int checks;

  dpe_top dut (.*);

  // clocks, 900 MHz and 100 MHz
  initial begin
    clk = 1'b0;
    forever #0.5555 clk = !clk;
  end

  initial begin
    ring_clk = 1'b0;
    #2.3;
    forever #5.0 ring_clk = !ring_clk;
  end

  // probe on node 0, the classifier's node
  bit watching;

  ring_reset_probe u_probe (
    .clk(clk),
    .reset(dut.reset),
    .ready(dut.init_done),
    .request(dut.u_regs.u_node.request),
    .request_sync(dut.u_regs.u_regs.request_sync),
    .state(dut.u_regs.u_node.state),
    .unit_csr_valid(dut.u_regs.u_regs.unit_csr_valid),
    .watching(watching)
  );

  // split the words at ring_out into messages
  logic out_after_header;
  logic [31:0] heard_header [$];
  logic [31:0] heard_data [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid && !out_after_header) begin
      heard_header.push_back(ring_out_data);
    end else if (ring_out_valid) begin
      heard_data.push_back(ring_out_data);
    end
    out_after_header <= ring_out_valid && !out_after_header;
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %t: %s", $realtime, what);
    end
  endtask

  // one message out, the first message back
  task automatic access(input logic [1:0] command, input int node, input logic [15:0] address,
                        input logic [31:0] wdata, output logic [31:0] back_header,
                        output logic [31:0] back_data);
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {command, 3'(node), 1'b0, 2'b00, 8'h00, address};
    @(negedge ring_clk);
    ring_in_data = wdata;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while (!ring_out_valid && waited < TIMEOUT_RING_CYCLES) begin
      @(negedge ring_clk);
      waited++;
    end
    back_header = ring_out_data;
    @(negedge ring_clk);
    back_data = ring_out_data;
    check(waited < TIMEOUT_RING_CYCLES, $sformatf("node %0d: no answer", node));
  endtask

  task automatic expect_answer(input logic [1:0] command, input int node, input logic [15:0] address,
                               input logic [31:0] wdata, input logic [1:0] status,
                               input logic [31:0] rdata);
    logic [31:0] back_header;
    logic [31:0] back_data;
    access(command, node, address, wdata, back_header, back_data);
    check(back_header == {command, 3'(node), 1'b1, status, 8'h00, address},
          $sformatf("node %0d address %h: answer header %h", node, address, back_header));
    check(back_data == rdata, $sformatf("node %0d address %h: answer data %h, expected %h", node, address,
                                        back_data, rdata));
  endtask

  // Write classifier entry 2, or read back its data register, with a 5 ns
  // clk reset at offset ns from the request header entering node 0, then
  // check the answer, the starts and the entry.
  task automatic reset_at_offset(input bit write, input real offset, output logic [1:0] status, output bit fault);
    logic [31:0] entry;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [31:0] expected_header;
    string phase;
    realtime header_time;
    int errors_before;
    int waited;
    errors_before = errors;
    entry = ENTRY_VALID | 32'(int'(offset + 100.0));
    while (!dut.init_done) begin
      @(posedge clk);
    end

    // fill the data registers, and for a read the entry as well
    expect_answer(RING_CMD_WRITE, 0, CLASSIFIER_ENTRY, entry, RING_STATUS_OK, entry);
    if (write) begin
      address = CLASSIFIER_COMMAND;
      wdata = COMMAND_WRITE | ENTRY_INDEX;
    end else begin
      expect_answer(RING_CMD_WRITE, 0, CLASSIFIER_COMMAND, COMMAND_WRITE | ENTRY_INDEX, RING_STATUS_OK,
                    COMMAND_WRITE | ENTRY_INDEX);
      address = CLASSIFIER_ENTRY;
      wdata = 32'h0;
    end
    expected_header = {write ? RING_CMD_WRITE : RING_CMD_READ, 3'd0, 1'b1, 2'b00, 8'h00, address};

    // send the request and place the pulse
    watching = 1'b1;
    @(negedge ring_clk);
    heard_header.delete();
    heard_data.delete();
    header_time = $realtime + 5.0;
    ring_in_valid = 1'b1;
    ring_in_data = {write ? RING_CMD_WRITE : RING_CMD_READ, 3'd0, 1'b0, 2'b00, 8'h00, address};
    fork
      begin
        @(negedge ring_clk);
        ring_in_data = wdata;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
      begin
        #(header_time + offset - $realtime);
        rst_n = 1'b0;
        #5.0;
        rst_n = 1'b1;
      end
    join

    // wait for the answer and the end of the sweep
    for (waited = 0; waited < TIMEOUT_RING_CYCLES && heard_data.size() == 0; waited++) begin
      @(posedge ring_clk);
    end
    while (!dut.init_done) begin
      @(posedge clk);
    end
    repeat (2) @(posedge ring_clk);
    watching = 1'b0;
    phase = $sformatf("offset %0.1f ns, reset from %s to %s", offset,
                      u_probe.state_name(u_probe.state_at_reset), u_probe.state_name(u_probe.state_at_release));

    // exactly one answer, busy or done
    status = 2'b11;
    if (heard_header.size() != 0) begin
      status = heard_header[0][25:24];
      check(heard_header[0] == (expected_header | {6'd0, status, 24'd0}),
            $sformatf("%s: answer header %h", phase, heard_header[0]));
    end
    check(heard_header.size() == 1 && heard_data.size() == 1, $sformatf("%s: %0d answers", phase, heard_header.size()));
    check(status == RING_STATUS_OK || status == RING_STATUS_BUSY, $sformatf("%s: status %b", phase, status));
    if (status == RING_STATUS_OK && heard_data.size() != 0) begin
      check(heard_data[0] == (write ? wdata : entry), $sformatf("%s: answer data %h", phase, heard_data[0]));
    end

    // no access on the clk side after the reset
    check(u_probe.starts_held == 0,
          $sformatf("%s: %0d accesses started after the reset from a request held across it", phase,
                    u_probe.starts_held));
    check(u_probe.starts_during == 0,
          $sformatf("%s: %0d accesses started after the reset from a request raised in it", phase,
                    u_probe.starts_during));
    check(u_probe.starts_fresh == 0,
          $sformatf("%s: %0d accesses started after the reset from a new request", phase, u_probe.starts_fresh));

    // entry 2 read back in its reset state
    expect_answer(RING_CMD_WRITE, 0, CLASSIFIER_COMMAND, ENTRY_INDEX, RING_STATUS_OK, ENTRY_INDEX);
    expect_answer(RING_CMD_READ, 0, CLASSIFIER_ENTRY, 32'h0, RING_STATUS_OK, 32'h0);
    fault = errors != errors_before;
  endtask

  task automatic reset_sweep(input bit write, input real first, input real last, input real step);
    int offsets;
    int faults;
    int busy;
    int done;
    int held;
    int at_reset [7];
    int at_release [7];
    string covered;
    $display("test: 5 ns clk reset during a %s of classifier entry 2, offsets %0.1f to %0.1f ns by %0.1f",
             write ? "write" : "read", first, last, step);
    offsets = 0;
    faults = 0;
    busy = 0;
    done = 0;
    held = 0;
    at_reset = '{default: 0};
    at_release = '{default: 0};
    for (real offset = first; offset <= last + step / 2.0; offset += step) begin
      logic [1:0] status;
      bit fault;
      reset_at_offset(write, offset, status, fault);
      offsets++;
      faults += fault ? 1 : 0;
      busy += status == RING_STATUS_BUSY ? 1 : 0;
      done += status == RING_STATUS_OK ? 1 : 0;
      held += u_probe.held_at_ready ? 1 : 0;
      at_reset[u_probe.state_at_reset]++;
      at_release[u_probe.state_at_release]++;
    end
    covered = "";
    for (int state = 0; state < 7; state++) begin
      covered = {covered, $sformatf(" %s %0d/%0d", u_probe.state_name(3'(state)), at_reset[state], at_release[state])};
    end
    $display("  %0d offsets, %0d busy, %0d done, %0d failed", offsets, busy, done, faults);
    $display("  reset began/ended in:%s", covered);
    check(at_reset[2] != 0 && at_reset[3] != 0 && at_release[4] != 0 && at_release[5] != 0,
          "the offsets missed a phase of the handshake");
    check(held == 0, $sformatf("the request was still held when ready returned at %0d offsets", held));
  endtask

  initial begin
    errors = 0;
    checks = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ingress_valid = 1'b0;
    ingress_data = '0;
    ingress_start = 1'b0;
    ingress_end = 1'b0;
    ingress_bytes = '0;
    mod0_credit_valid = 1'b0;
    mod0_credit_channel = '0;
    mod0_credit_blocks = '0;
    mod1_credit_valid = 1'b0;
    mod1_credit_channel = '0;
    mod1_credit_blocks = '0;
    mod2_credit_valid = 1'b0;
    mod2_credit_channel = '0;
    mod2_credit_blocks = '0;
    mod3_credit_valid = 1'b0;
    mod3_credit_channel = '0;
    mod3_credit_blocks = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    out_after_header = 1'b0;
    watching = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (4) @(posedge ring_clk);

    // busy while the clk side is in reset, from the first cycle of the ring
    $display("test: every node busy during a clk reset");
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    for (int node = 0; node < 5; node++) begin
      expect_answer(RING_CMD_READ, node, 16'h0003, 32'h0, RING_STATUS_BUSY, 32'h0);
    end

    // busy in the sweep
    $display("test: busy during the sweep");
    rst_n = 1'b1;
    expect_answer(RING_CMD_READ, 4, 16'h0003, 32'h0, RING_STATUS_BUSY, 32'h0);
    repeat (40) @(posedge ring_clk);

    // identity and scratch of every node
    $display("test: every node through the slices");
    for (int node = 0; node < 5; node++) begin
      expect_answer(RING_CMD_READ, node, 16'h0000, 32'h0, RING_STATUS_OK,
                    {16'h4450, 8'(BONDING_GROUPS), node == 0 ? 8'h00 : 8'h01});
      expect_answer(RING_CMD_WRITE, node, 16'h0003, 32'h5CA7_C400 + node, RING_STATUS_OK, 32'h5CA7_C400 + node);
    end
    for (int node = 0; node < 5; node++) begin
      expect_answer(RING_CMD_READ, node, 16'h0003, 32'h0, RING_STATUS_OK, 32'h5CA7_C400 + node);
      expect_answer(RING_CMD_READ, node, 16'h0400, 32'h0, RING_STATUS_ERROR, 32'h0);
    end

    // a node number that no node takes comes back unchanged
    $display("test: node 7 passed round");
    begin
      logic [31:0] back_header;
      logic [31:0] back_data;
      access(RING_CMD_WRITE, 7, 16'h0003, 32'h7777_0007, back_header, back_data);
      check(back_header == {RING_CMD_WRITE, 3'd7, 1'b0, 2'b00, 8'h00, 16'h0003} && back_data == 32'h7777_0007,
            $sformatf("node 7 message came back as %h %h", back_header, back_data));
    end

    // short clk resets at every phase of a classifier access
    reset_sweep(1'b1, -5.0, 85.0, 1.0);
    reset_sweep(1'b0, -5.0, 85.0, 3.0);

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
    #1ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
