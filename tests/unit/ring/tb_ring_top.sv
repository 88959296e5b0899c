// Register ring testbench of the whole top

module tb_ring_top;
  import dpe_pkg::*;

  localparam int TIMEOUT_RING_CYCLES = 200;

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
    #200us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
