// Top level wiring testbench
module tb_top_smoke;
  import dpe_pkg::*;

  int passed;
  int failed;
  logic corrupt;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;

  logic ingress_valid;
  logic ingress_ready;
  logic [63:0] ingress_data;
  logic ingress_start;
  logic ingress_end;
  logic [10:0] ingress_bytes;

  logic [3:0] mod_valid;
  logic [3:0][63:0] mod_data;
  logic [3:0] mod_start;
  logic [3:0] mod_end;
  logic [3:0][2:0] mod_last_bytes;
  logic [3:0][5:0] mod_channel;
  logic [3:0] mod_credit_init;

  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;

  logic test_mode;
  logic scan_en;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

  dpe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ingress_valid(ingress_valid),
    .ingress_ready(ingress_ready),
    .ingress_data(ingress_data),
    .ingress_start(ingress_start),
    .ingress_end(ingress_end),
    .ingress_bytes(ingress_bytes),
    .mod0_valid(mod_valid[0]),
    .mod0_data(mod_data[0]),
    .mod0_start(mod_start[0]),
    .mod0_end(mod_end[0]),
    .mod0_last_bytes(mod_last_bytes[0]),
    .mod0_channel(mod_channel[0]),
    .mod0_credit_init(mod_credit_init[0]),
    .mod0_credit_valid(1'b0),
    .mod0_credit_channel(6'd0),
    .mod0_credit_blocks(8'd0),
    .mod1_valid(mod_valid[1]),
    .mod1_data(mod_data[1]),
    .mod1_start(mod_start[1]),
    .mod1_end(mod_end[1]),
    .mod1_last_bytes(mod_last_bytes[1]),
    .mod1_channel(mod_channel[1]),
    .mod1_credit_init(mod_credit_init[1]),
    .mod1_credit_valid(1'b0),
    .mod1_credit_channel(6'd0),
    .mod1_credit_blocks(8'd0),
    .mod2_valid(mod_valid[2]),
    .mod2_data(mod_data[2]),
    .mod2_start(mod_start[2]),
    .mod2_end(mod_end[2]),
    .mod2_last_bytes(mod_last_bytes[2]),
    .mod2_channel(mod_channel[2]),
    .mod2_credit_init(mod_credit_init[2]),
    .mod2_credit_valid(1'b0),
    .mod2_credit_channel(6'd0),
    .mod2_credit_blocks(8'd0),
    .mod3_valid(mod_valid[3]),
    .mod3_data(mod_data[3]),
    .mod3_start(mod_start[3]),
    .mod3_end(mod_end[3]),
    .mod3_last_bytes(mod_last_bytes[3]),
    .mod3_channel(mod_channel[3]),
    .mod3_credit_init(mod_credit_init[3]),
    .mod3_credit_valid(1'b0),
    .mod3_credit_channel(6'd0),
    .mod3_credit_blocks(8'd0),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial clk = 1'b0;
  always #0.5 clk = !clk;
  initial ring_clk = 1'b0;
  always #5 ring_clk = !ring_clk;

  // record one check
  function automatic void check(input logic ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  // send one ring message and wait for the message that comes back
  task automatic ring_access(input logic [31:0] header, input logic [31:0] data,
                             output logic [31:0] reply_header, output logic [31:0] reply_data);
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while (!ring_out_valid && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    reply_header = ring_out_data;
    @(negedge ring_clk);
    reply_data = ring_out_data;
    check(waited < 200, "no reply on the ring");
  endtask

  initial begin
    logic [31:0] header;
    logic [31:0] data;
    int cycles;

    corrupt = $test$plusargs("corrupt");
    passed = 0;
    failed = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 5'b10110;
    ingress_valid = 1'b0;
    ingress_data = '0;
    ingress_start = 1'b0;
    ingress_end = 1'b0;
    ingress_bytes = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    // release both resets
    $display("smoke: resets");
    repeat (3) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // ready rises once the top and every slice have swept their tables
    cycles = 0;
    while (!ingress_ready && cycles < 2000) begin
      @(negedge clk);
      check(scan_out == 5'd0, "scan_out not held low outside shift");
      cycles++;
    end
    $display("smoke: ingress_ready after %0d cycles", cycles);
    check(ingress_ready, "ingress_ready never rose");
    check(cycles >= 256, "ingress_ready rose before a sweep could end");

    // a classifier register round trip through node 0 and all four slices
    $display("smoke: ring write and read of node 0");
    ring_access({RING_CMD_WRITE, 3'd0, 1'b0, 2'd0, 8'd0, 16'h0200}, 32'hCAFE_F00D, header, data);
    check(header[26] == 1'b1 && header[25:24] == RING_STATUS_OK,
          $sformatf("write reply header %08h", header));
    ring_access({RING_CMD_READ, 3'd0, 1'b0, 2'd0, 8'd0, 16'h0200}, 32'd0, header, data);
    check(header[26] == 1'b1 && header[25:24] == RING_STATUS_OK,
          $sformatf("read reply header %08h", header));
    check(data == (corrupt ? 32'hCAFE_F00E : 32'hCAFE_F00D), $sformatf("read back %08h", data));

    // scan chains pass through the empty segments
    $display("smoke: scan shift path");
    scan_en = 1'b1;
    test_mode = 1'b1;
    #1;
    check(scan_out == scan_in, $sformatf("scan_out %05b with scan_in %05b", scan_out, scan_in));
    scan_en = 1'b0;
    test_mode = 1'b0;

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "top smoke failed");
    $finish;
  end

endmodule
