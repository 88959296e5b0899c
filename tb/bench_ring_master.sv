// Register ring master
module bench_ring_master #(
  parameter int NODE_STEP = 0
) (
  input logic ring_clk,
  output logic ring_in_valid,
  output logic [31:0] ring_in_data,
  input logic ring_out_valid,
  input logic [31:0] ring_out_data
);
  import bench_pkg::*;

  localparam int TIMEOUT_CYCLES = 400;

  logic [31:0] send[$];
  bit previous_valid;
  bit have_header;
  logic [31:0] response_header;
  logic [31:0] response_data;
  bit response_seen;
  int errors;
  bit trace;
  longint accesses;
  longint ring_cycle;
  longint words_out;

  // every message back at ring_out, header above data
  logic [63:0] returned[$];

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    previous_valid = 1'b0;
    have_header = 1'b0;
    response_header = '0;
    response_data = '0;
    response_seen = 1'b0;
    errors = 0;
    accesses = 0;
    ring_cycle = 0;
    words_out = 0;
    trace = $test$plusargs("ring_trace");
    forget_all();
  end

  // one access: status 0 to 2 as the node answers, 3 when no answer came
  task automatic access(input bit write, input int node, input logic [15:0] address,
                        input logic [31:0] write_data, output logic [1:0] status,
                        output logic [31:0] read_data, input int wait_cycles = 0,
                        input int timeout = TIMEOUT_CYCLES);
    logic [31:0] header;
    int waited;
    header = ring_header(write ? 2'b10 : 2'b01, 3'(node), address);
    response_seen = 1'b0;
    send.push_back(header);
    send.push_back(write_data);
    accesses++;

    // wait for the pair to come back with the response bit set
    waited = 0;
    status = 2'b11;
    read_data = '0;
    while (waited < timeout) begin
      @(posedge ring_clk);
      waited++;
      if (response_seen) begin
        response_seen = 1'b0;
        // a slice alone steps the node field down once on the way out
        if (response_header[26] && response_header[31:30] == header[31:30] &&
            response_header[29:27] == header[29:27] - 3'(NODE_STEP) &&
            response_header[23:0] == header[23:0]) begin
          status = response_header[25:24];
          read_data = response_data;
          break;
        end
        if (!response_header[26]) begin
          break;
        end
      end
    end
    repeat (wait_cycles) @(posedge ring_clk);
  endtask

  // send two words as they are and take the next message back, whatever it holds
  task automatic exchange(input logic [31:0] header, input logic [31:0] data, output bit seen,
                          output logic [31:0] header_back, output logic [31:0] data_back);
    response_seen = 1'b0;
    send.push_back(header);
    send.push_back(data);
    seen = 1'b0;
    header_back = '0;
    data_back = '0;
    for (int waited = 0; waited < TIMEOUT_CYCLES; waited++) begin
      @(posedge ring_clk);
      if (response_seen) begin
        response_seen = 1'b0;
        seen = 1'b1;
        header_back = response_header;
        data_back = response_data;
        break;
      end
    end
  endtask

  // send a message without waiting, to meet a reset at a chosen phase
  task automatic post(input bit write, input int node, input logic [15:0] address, input logic [31:0] write_data);
    send.push_back(ring_header(write ? 2'b10 : 2'b01, 3'(node), address));
    send.push_back(write_data);
    accesses++;
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("ERROR ring cycle %0d: %s", ring_cycle, message);
  endfunction

  // write, retrying while the node answers busy
  task automatic write(input int node, input logic [15:0] address, input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] answer;
    for (int attempt = 0; attempt < 200; attempt++) begin
      access(1'b1, node, address, data, status, answer);
      if (status != RING_BUSY) begin
        break;
      end
      repeat (4) @(posedge ring_clk);
    end
    if (status != RING_DONE) begin
      fail($sformatf("write of %08h to node %0d address %04h ended with status %0d", data, node, address,
                     status));
    end else if (answer != data) begin
      fail($sformatf("write of %08h to node %0d address %04h answered with data %08h", data, node, address,
                     answer));
    end
  endtask

  // read, retrying while the node answers busy
  task automatic read(input int node, input logic [15:0] address, output logic [31:0] data);
    logic [1:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      access(1'b0, node, address, '0, status, data);
      if (status != RING_BUSY) begin
        break;
      end
      repeat (4) @(posedge ring_clk);
    end
    if (status != RING_DONE) begin
      fail($sformatf("read of node %0d address %04h ended with status %0d", node, address, status));
    end
  endtask

  // wait for a table command's busy bit to fall
  task automatic wait_command(input int node, input logic [15:0] address);
    logic [31:0] value;
    for (int attempt = 0; attempt < 50; attempt++) begin
      read(node, address, value);
      if (!value[31]) begin
        return;
      end
    end
    fail($sformatf("command at node %0d address %04h still busy", node, address));
  endtask

  // data registers as last written, to skip repeated writes
  logic [31:0] held_rate[5];
  logic [31:0] held_depth[5];
  logic [31:0] held_quantum[5];
  logic [31:0] held_key_high;

  // a clk reset or a read command changes the data registers
  task automatic forget(input int node);
    held_rate[node] = 32'hFFFF_FFFF;
    held_depth[node] = 32'hFFFF_FFFF;
    held_quantum[node] = 32'hFFFF_FFFF;
    if (node == 0) begin
      held_key_high = 32'hFFFF_FFFF;
    end
  endtask

  task automatic forget_all();
    for (int node = 0; node < 5; node++) begin
      forget(node);
    end
  endtask

  // shaper entry of a flow
  task automatic set_bucket(input int node, input int flow, input logic [15:0] rate, input logic [7:0] depth);
    if (held_rate[node] != 32'(rate)) begin
      write(node, SHAPER_RATE, 32'(rate));
      held_rate[node] = 32'(rate);
    end
    if (held_depth[node] != 32'(depth)) begin
      write(node, SHAPER_DEPTH, 32'(depth));
      held_depth[node] = 32'(depth);
    end
    write(node, SHAPER_COMMAND, 32'h0001_0000 | 32'(flow));
  endtask

  task automatic get_bucket(input int node, input int flow, output logic [31:0] rate, output logic [31:0] depth,
                            output logic [31:0] tokens, output logic [31:0] stamp);
    forget(node);
    write(node, SHAPER_COMMAND, 32'(flow));
    wait_command(node, SHAPER_COMMAND);
    read(node, SHAPER_RATE, rate);
    read(node, SHAPER_DEPTH, depth);
    read(node, SHAPER_TOKENS, tokens);
    read(node, SHAPER_STAMP, stamp);
  endtask

  // flow table entry; operation 3 also sets the sequence number
  task automatic set_flow_entry(input int node, input int flow, input logic [19:0] dsid,
                                input logic [13:0] quantum, input bit with_sequence,
                                input logic [15:0] sequence_number);
    write(node, FLOW_DSID, 32'(dsid));
    if (held_quantum[node] != 32'(quantum)) begin
      write(node, FLOW_QUANTUM, 32'(quantum));
      held_quantum[node] = 32'(quantum);
    end
    if (with_sequence) begin
      write(node, FLOW_SEQUENCE, 32'(sequence_number));
    end
    write(node, FLOW_COMMAND, (with_sequence ? 32'h0003_0000 : 32'h0002_0000) | 32'(flow));
  endtask

  task automatic get_flow_entry(input int node, input int flow, output logic [31:0] dsid,
                                output logic [31:0] quantum, output logic [31:0] sequence_number);
    forget(node);
    write(node, FLOW_COMMAND, 32'h0001_0000 | 32'(flow));
    wait_command(node, FLOW_COMMAND);
    read(node, FLOW_DSID, dsid);
    read(node, FLOW_QUANTUM, quantum);
    read(node, FLOW_SEQUENCE, sequence_number);
  endtask

  // channel set of a bonding group
  task automatic set_channels(input int node, input int group, input logic [33:0] channels);
    write(node, GROUP_CHANNELS + 16'(2 * group), channels[31:0]);
    write(node, GROUP_CHANNELS + 16'(2 * group + 1), 32'(channels[33:32]));
  endtask

  // classifier entry in way 0 to 3 or the overflow table (4)
  task automatic set_class_entry(input int table_number, input int index, input logic [60:0] key,
                                 input bit valid, input logic [9:0] flow);
    write(0, KEY_LOW, key[31:0]);
    if (held_key_high != 32'(key[60:32])) begin
      write(0, KEY_HIGH, 32'(key[60:32]));
      held_key_high = 32'(key[60:32]);
    end
    write(0, CLASS_ENTRY, {valid, 21'h0, flow});
    write(0, CLASS_COMMAND, 32'h0001_0000 | (32'(table_number) << 8) | 32'(index));
  endtask

  // drop anything queued and any late answer
  task automatic clear();
    send.delete();
    response_seen = 1'b0;
  endtask

  always @(posedge ring_clk) begin
    ring_cycle++;

    // outputs hold no meaning until the reset has reached every register
    if (ring_cycle > RESET_SETTLE_CYCLES) begin

      if (trace && (ring_out_valid || ring_in_valid)) begin
        $display("ring %0d: in %b %08h out %b %08h", ring_cycle, ring_in_valid, ring_in_data, ring_out_valid,
                 ring_out_data);
      end

      // split the returning words into header and data
      if (ring_out_valid) begin
        words_out++;
        if (!previous_valid || !have_header) begin
          response_header = ring_out_data;
          have_header = 1'b1;
        end else begin
          response_data = ring_out_data;
          response_seen = 1'b1;
          have_header = 1'b0;
          returned.push_back({response_header, ring_out_data});
        end
      end else begin
        have_header = 1'b0;
      end
      previous_valid = ring_out_valid;

      // send the next word
      if (send.size() != 0) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= send.pop_front();
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= '0;
      end
    end
  end

endmodule
