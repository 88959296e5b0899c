// Front end unit testbench
`timescale 1ns / 1ps

module front_tb;
  import dpe_pkg::*;

  localparam int MAP_BITS = $clog2(BONDING_GROUPS);
  localparam int LATENCY_LIMIT = 8;

  // register offsets
  localparam logic [7:0] RATE = 8'h00;
  localparam logic [7:0] DEPTH = 8'h01;
  localparam logic [7:0] TOKENS = 8'h02;
  localparam logic [7:0] STAMP = 8'h03;
  localparam logic [7:0] COMMAND = 8'h04;
  localparam logic [7:0] TIME_UNIT = 8'h05;
  localparam logic [7:0] FREE_CELLS = 8'h06;
  localparam logic [7:0] GROUP_LIMIT = 8'h10;
  localparam logic [7:0] GROUP_CELLS = 8'h20;
  localparam logic [7:0] FLOW_GROUPS = 8'h40;
  localparam logic [7:0] CONFORMING = 8'h80;

  // A run may corrupt one expected value (+inject=NAME) to show that its
  // check fails.
  string inject;
  string test;

  logic clk;
  logic reset;
  logic init_done;
  logic disp_valid;
  logic disp_ready;
  logic [63:0] disp_data;
  logic disp_start;
  logic disp_end;
  logic [10:0] disp_bytes;
  logic [7:0] disp_flow;
  logic verdict_valid;
  logic verdict_conform;
  logic enq_valid;
  logic enq_ready;
  logic [63:0] enq_data;
  logic enq_start;
  logic enq_end;
  logic [10:0] enq_bytes;
  logic [7:0] enq_flow;
  logic [GROUP_BITS-1:0] enq_group;
  logic rel_valid;
  logic [GROUP_BITS-1:0] rel_group;
  logic [6:0] rel_cells;
  logic csr_valid;
  logic csr_write;
  logic [7:0] csr_addr;
  logic [31:0] csr_wdata;
  logic csr_done;
  logic [31:0] csr_rdata;
  logic [1:0] csr_status;
  logic snapshot;

  dpe_front dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .ready(init_done),
    .init_done(init_done),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .disp_start(disp_start),
    .disp_end(disp_end),
    .disp_bytes(disp_bytes),
    .disp_flow(disp_flow),
    .verdict_valid(verdict_valid),
    .verdict_conform(verdict_conform),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_data(enq_data),
    .enq_start(enq_start),
    .enq_end(enq_end),
    .enq_bytes(enq_bytes),
    .enq_flow(enq_flow),
    .enq_group(enq_group),
    .rel_valid(rel_valid),
    .rel_group(rel_group),
    .rel_cells(rel_cells),
    .csr_valid(csr_valid),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_done(csr_done),
    .csr_rdata(csr_rdata),
    .csr_status(csr_status),
    .snapshot(snapshot)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // cycle count and checks
  longint cycle = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // end a run that stops making progress
  localparam longint CYCLE_LIMIT = 2_000_000;

  always @(posedge clk) begin
    if (cycle == CYCLE_LIMIT) begin
      $display("front_tb: FAIL at cycle %0d: %s did not finish", cycle, test);
      $display("front_tb: %s FAIL (%0d of %0d checks, and the cycle limit)", test, errors + 1, checks + 1);
      $finish;
    end
  end

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("front_tb: FAIL at cycle %0d: %s", cycle, message);
      end
    end
  endfunction

  // time count seen by the shaper, and ticks since reset
  logic [15:0] last_now;
  longint ticks;
  longint tick_history [16];
  logic [15:0] now_history [16];

  always @(posedge clk) begin
    if (reset) begin
      last_now = '0;
      ticks = 0;
    end else begin
      ticks += longint'(16'(dut.u_shaper.now - last_now));
      last_now = dut.u_shaper.now;
    end
    tick_history[cycle % 16] = ticks;
    now_history[cycle % 16] = dut.u_shaper.now;
  end

  // bucket and cell model
  typedef struct {
    longint tokens;
    longint stamp;
    int rate;
    int depth;
  } bucket_t;

  typedef struct {
    longint when;
    int group;
    int cells;
  } release_t;

  bucket_t buckets [256];
  int flow_group [256];
  int group_limit [16];
  int group_count [16];
  int free_count;
  release_t pending_releases [$];
  int model_counts [4];

  function automatic void model_reset();
    for (int f = 0; f < 256; f++) begin
      buckets[f] = '{0, 0, 0, 0};
      flow_group[f] = 0;
    end
    for (int g = 0; g < 16; g++) begin
      group_limit[g] = 256;
      group_count[g] = 0;
    end
    free_count = 256;
    pending_releases.delete();
    model_counts = '{0, 0, 0, 0};
  endfunction

  function automatic void refill(int flow, longint now_ticks);
    longint limit;
    longint elapsed;
    limit = longint'(buckets[flow].depth) * 16384;
    elapsed = now_ticks - buckets[flow].stamp;
    check(elapsed >= 0, "time runs backwards in the model");
    buckets[flow].tokens += elapsed * buckets[flow].rate;
    if (buckets[flow].tokens > limit) begin
      buckets[flow].tokens = limit;
    end
    buckets[flow].stamp = now_ticks;
  endfunction

  // frames sent and their verdicts
  typedef struct {
    int id;
    int flow;
    int bytes;
    longint start_cycle;
  } frame_t;

  typedef struct {
    logic valid;
    logic [63:0] data;
    logic start;
    logic last;
    logic [10:0] bytes;
    logic [7:0] flow;
  } pin_word_t;

  pin_word_t stream [$];
  frame_t descriptors [$];
  frame_t admitted [$];
  int next_id = 0;
  int started = 0;
  int verdicts = 0;
  int conforming = 0;
  int worst_latency = 0;
  int ready_low = 0;
  bit watch_ready = 0;
  int deepest_fill = 0;

  function automatic logic [63:0] word_data(int id, int index);
    return {16'(id), 16'(index), 32'(id * 7919 + index * 104729)};
  endfunction

  function automatic void queue_frame(int flow, int bytes, int gap);
    int words;
    pin_word_t word;
    words = (bytes + 7) / 8;
    for (int i = 0; i < gap; i++) begin
      word = '{1'b0, '0, 1'b0, 1'b0, '0, '0};
      stream.push_back(word);
    end
    for (int i = 0; i < words; i++) begin
      word.valid = 1'b1;
      word.data = word_data(next_id, i);
      word.start = i == 0;
      word.last = i == words - 1;
      word.bytes = 11'(bytes);
      word.flow = 8'(flow);
      stream.push_back(word);
    end
    next_id++;
  endfunction

  // drive the dispatch pins
  always @(posedge clk) begin
    if (reset) begin
      disp_valid <= 1'b0;
    end else begin
      if (disp_valid && disp_ready) begin
        if (disp_start) begin
          descriptors.push_back('{int'(disp_data[63:48]), int'(disp_flow), int'(disp_bytes), cycle});
          started++;
        end
        void'(stream.pop_front());
      end else if (!disp_valid && stream.size() > 0 && !stream[0].valid) begin
        void'(stream.pop_front());
      end
      if (stream.size() > 0 && stream[0].valid) begin
        disp_valid <= 1'b1;
        disp_data <= stream[0].data;
        disp_start <= stream[0].start;
        disp_end <= stream[0].last;
        disp_bytes <= stream[0].start ? stream[0].bytes : 11'h7FF;
        disp_flow <= stream[0].start ? stream[0].flow : 8'hFF;
      end else begin
        disp_valid <= 1'b0;
      end
      if (watch_ready && !disp_ready) begin
        ready_low++;
      end
      check(dut.u_receive.count <= 5'd16, "staging FIFO overflows");
      if (int'(dut.u_receive.count) > deepest_fill) begin
        deepest_fill = int'(dut.u_receive.count);
      end
    end
  end

  // check each verdict against the model
  always @(posedge clk) begin
    frame_t frame;
    int cells;
    int group;
    longint now_ticks;
    bit tokens_ok;
    bit cells_ok;
    bit group_ok;
    bit expect_conform;
    int latency;
    if (!reset) begin
      if (dut.result_valid) begin
        apply_command(tick_history[(cycle - 4) % 16], now_history[(cycle - 4) % 16]);
      end
      if (verdict_valid) begin
        check(descriptors.size() > 0, "verdict without a frame");
        frame = descriptors.pop_front();
        latency = int'(cycle - frame.start_cycle);
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        check(latency <= (inject == "latency" ? 6 : LATENCY_LIMIT), $sformatf("frame %0d verdict after %0d cycles", frame.id, latency));

        // take the returns that the decision can see
        while (pending_releases.size() > 0 && pending_releases[0].when <= cycle - 5) begin
          free_count += pending_releases[0].cells;
          group_count[pending_releases[0].group] -= pending_releases[0].cells;
          void'(pending_releases.pop_front());
        end

        now_ticks = tick_history[(cycle - 4) % 16];
        refill(frame.flow, now_ticks);
        cells = (frame.bytes + 31) / 32;
        group = flow_group[frame.flow];
        tokens_ok = buckets[frame.flow].tokens >= 16 * frame.bytes;
        cells_ok = free_count >= cells;
        group_ok = group_count[group] + cells <= group_limit[group];
        expect_conform = tokens_ok && cells_ok && group_ok;
        if (inject == "verdict" && verdicts == 5) begin
          expect_conform = !expect_conform;
        end
        check(verdict_conform == expect_conform, $sformatf("frame %0d flow %0d verdict %0d, model %0d (tokens %0d, free %0d, group %0d)", frame.id, frame.flow, verdict_conform, expect_conform, buckets[frame.flow].tokens, free_count, group_count[group]));
        if (verdict_conform) begin
          buckets[frame.flow].tokens -= 16 * frame.bytes;
          free_count -= cells;
          group_count[group] += cells;
          admitted.push_back(frame);
          conforming++;
          model_counts[0]++;
        end else if (!tokens_ok) begin
          model_counts[1]++;
        end else if (!cells_ok) begin
          model_counts[2]++;
        end else begin
          model_counts[3]++;
        end
        verdicts++;
      end
    end
  end

  // ring commands as the pipeline applies them
  logic [15:0] written_rate;
  logic [7:0] written_depth;
  int command_flow;
  bit command_write;

  function automatic void apply_command(longint now_ticks, logic [15:0] now_stamp);
    refill(command_flow, now_ticks);
    if (command_write) begin
      buckets[command_flow].rate = int'(written_rate);
      buckets[command_flow].depth = int'(written_depth);
    end
  endfunction

  // time from a command write to its busy bit falling
  localparam int COMMAND_LIMIT = 12;
  longint command_start;
  int worst_command = 0;

  always @(posedge clk) begin
    if (csr_valid && csr_write && csr_addr == COMMAND) begin
      command_start = cycle;
    end
    if (!reset && dut.u_regs.command_busy && !dut.u_regs.command_valid && dut.result_valid) begin
      if (int'(cycle - command_start) > worst_command) begin
        worst_command = int'(cycle - command_start);
      end
      check(cycle - command_start <= (inject == "command" ? 6 : COMMAND_LIMIT), $sformatf("command took %0d cycles", cycle - command_start));
    end
  end

  // queue manager model
  int stall_one_in = 0;
  int release_delay = 8;
  bit hold_cells = 0;
  int held_words = 0;
  int frames_out = 0;
  int word_index = 0;
  release_t releases [$];
  release_t held [$];

  always @(posedge clk) begin
    frame_t frame;
    release_t entry;
    if (reset) begin
      enq_ready <= 1'b0;
      rel_valid <= 1'b0;
      word_index = 0;
      releases.delete();
    end else begin
      if (enq_valid && enq_ready) begin
        check(admitted.size() > 0, "enqueued word of no admitted frame");
        frame = admitted[0];
        check(enq_data == (inject == "data" && frames_out == 3 && word_index == 1 ? ~word_data(frame.id, word_index) : word_data(frame.id, word_index)), $sformatf("frame %0d word %0d data", frame.id, word_index));
        check(enq_start == (word_index == 0), $sformatf("frame %0d word %0d start", frame.id, word_index));
        check(enq_end == (word_index == (frame.bytes + 7) / 8 - 1), $sformatf("frame %0d word %0d end", frame.id, word_index));
        if (enq_start) begin
          check(enq_flow == 8'(frame.flow) && enq_bytes == 11'(frame.bytes), $sformatf("frame %0d descriptor on enq", frame.id));
          check(int'(enq_group) == flow_group[frame.flow], $sformatf("frame %0d group on enq", frame.id));
        end
        word_index++;
        if (enq_end) begin
          entry = '{cycle + release_delay, flow_group[frame.flow], (frame.bytes + 31) / 32};
          if (hold_cells) begin
            held.push_back(entry);
          end else begin
            releases.push_back(entry);
          end
          void'(admitted.pop_front());
          word_index = 0;
          frames_out++;
        end
      end
      enq_ready <= stall_one_in == 0 || $urandom_range(stall_one_in - 1) != 0;

      // return cells, one frame a cycle
      rel_valid <= 1'b0;
      if (releases.size() > 0 && releases[0].when <= cycle) begin
        entry = releases.pop_front();
        rel_valid <= 1'b1;
        rel_group <= GROUP_BITS'(entry.group);
        rel_cells <= 7'(entry.cells);
        entry.when = cycle + 1;
        pending_releases.push_back(entry);
      end
    end
  end

  // register access
  task automatic csr(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data, output logic [1:0] status);
    @(negedge clk);
    csr_valid = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    @(negedge clk);
    csr_valid = 1'b0;
    do begin
      @(posedge clk);
    end while (!csr_done);
    read_data = csr_rdata;
    status = csr_status;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic [1:0] status;
    csr(1'b1, address, data, unused, status);
    check(status == CSR_OK, $sformatf("write of 0x%02h answered %0d", address, status));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] status;
    csr(1'b0, address, 32'd0, data, status);
    check(status == CSR_OK, $sformatf("read of 0x%02h answered %0d", address, status));
  endtask

  task automatic wait_command();
    logic [31:0] value;
    do begin
      read_register(COMMAND, value);
    end while (value[31]);
  endtask

  task automatic set_flow(input int flow, input int rate, input int depth);
    write_register(RATE, 32'(rate));
    write_register(DEPTH, 32'(depth));
    written_rate = 16'(rate);
    written_depth = 8'(depth);
    command_flow = flow;
    command_write = 1'b1;
    write_register(COMMAND, 32'h0001_0000 | 32'(flow));
    wait_command();
  endtask

  task automatic check_flow(input int flow);
    logic [31:0] rate;
    logic [31:0] depth;
    logic [31:0] tokens;
    command_flow = flow;
    command_write = 1'b0;
    write_register(COMMAND, 32'(flow));
    wait_command();
    read_register(RATE, rate);
    read_register(DEPTH, depth);
    read_register(TOKENS, tokens);
    check(rate == 32'(buckets[flow].rate + (inject == "readback" ? 1 : 0)), $sformatf("flow %0d rate %0d, model %0d", flow, rate, buckets[flow].rate));
    check(depth == 32'(buckets[flow].depth), $sformatf("flow %0d depth %0d, model %0d", flow, depth, buckets[flow].depth));
    check(longint'(tokens) == buckets[flow].tokens, $sformatf("flow %0d tokens %0d, model %0d", flow, tokens, buckets[flow].tokens));
  endtask

  task automatic set_group(input int flow, input int group);
    logic [31:0] row;
    for (int j = 0; j < 8; j++) begin
      row[4*j +: 4] = 4'(flow_group[(flow & ~7) + j]);
    end
    row[4*(flow % 8) +: 4] = 4'(group);
    flow_group[flow] = group;
    write_register(FLOW_GROUPS + 8'(flow / 8), row);
  endtask

  task automatic set_limit(input int group, input int limit);
    group_limit[group] = limit;
    write_register(GROUP_LIMIT + 8'(group), 32'(limit));
  endtask

  task automatic set_unit(input int cycles);
    write_register(TIME_UNIT, 32'(cycles - 1));
  endtask

  task automatic drain();
    while (stream.size() > 0 || descriptors.size() > 0 || admitted.size() > 0) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // compare the counters with the model
  task automatic check_counters();
    logic [31:0] value;
    @(negedge clk);
    snapshot = 1'b1;
    @(negedge clk);
    snapshot = 1'b0;
    while (pending_releases.size() > 0) begin
      free_count += pending_releases[0].cells;
      group_count[pending_releases[0].group] -= pending_releases[0].cells;
      void'(pending_releases.pop_front());
    end
    for (int i = 0; i < 4; i++) begin
      read_register(CONFORMING + 8'(i), value);
      check(value == 32'(model_counts[i] + (inject == "counter" && i == 1 ? 1 : 0)), $sformatf("counter %0d is %0d, model %0d", i, value, model_counts[i]));
    end
    read_register(FREE_CELLS, value);
    check(value == 32'(free_count), $sformatf("free cells %0d, model %0d", value, free_count));
  endtask

  task automatic start_dut();
    reset = 1'b1;
    csr_valid = 1'b0;
    snapshot = 1'b0;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    model_reset();
    @(posedge clk);
    while (!init_done) begin
      check(!disp_ready, "disp_ready high during the sweep");
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
  endtask

  // tests
  task automatic run_back_to_back();
    set_unit(8);
    set_flow(5, 512, 4);
    idle(2000);
    watch_ready = 1;
    for (int i = 0; i < 2000; i++) begin
      queue_frame(5, 32, 0);
    end
    drain();
    watch_ready = 0;
    check(ready_low == 0, $sformatf("disp_ready low for %0d cycles", ready_low));
    check(conforming > 500 && conforming < 1500, $sformatf("%0d of 2000 frames conform, expected about half", conforming));
    check_flow(5);
  endtask

  task automatic run_lengths();
    int lengths [4] = '{33, 40, 68, 2000};
    set_unit(64);
    set_flow(1, 2000, 8);
    set_flow(2, 300, 4);
    set_flow(3, 65535, 255);
    set_flow(4, 40, 2);
    set_group(2, 1);
    set_group(3, 2);
    idle(8000);
    stall_one_in = 32;
    release_delay = 20;
    watch_ready = 1;
    for (int i = 0; i < 3000; i++) begin
      queue_frame($urandom_range(4, 1), lengths[$urandom_range(3)], $urandom_range(3) == 0 ? $urandom_range(6) : 0);
    end
    drain();
    watch_ready = 0;
    stall_one_in = 0;
    for (int f = 1; f <= 4; f++) begin
      check_flow(f);
    end
  endtask

  task automatic run_ring_phase();
    set_unit(65536);
    for (int phase = 0; phase < 4; phase++) begin
      set_flow(9, 65535, 16);
      set_unit(8);
      idle(400);
      set_unit(65536);
      for (int i = 0; i < 200; i++) begin
        queue_frame(9, 32, 0);
      end
      while (started < 200 * phase + 60) begin
        @(posedge clk);
      end

      // write in a cycle of the chosen phase
      while (dut.u_shaper.phase != 2'(phase + 3)) begin
        @(posedge clk);
      end
      write_register(RATE, 32'(100 + phase));
      write_register(DEPTH, 32'(200 + phase));
      written_rate = 16'(100 + phase);
      written_depth = 8'(200 + phase);
      command_flow = 9;
      command_write = 1'b1;
      while (dut.u_shaper.phase != 2'(phase + 3)) begin
        @(posedge clk);
      end
      write_register(COMMAND, 32'h0001_0009);
      wait_command();
      drain();
      check_flow(9);
      $display("front_tb: ring write in phase %0d, %0d frames conform so far", phase, conforming);
    end
  endtask

  task automatic run_cells();
    logic [31:0] value;
    set_unit(8);
    set_flow(20, 65535, 255);
    set_flow(21, 65535, 255);
    set_group(20, 3);
    set_group(21, 2);
    set_limit(3, 8);
    idle(600);

    // group limit of 8 cells, four 64-byte frames fit
    hold_cells = 1;
    for (int i = 0; i < 6; i++) begin
      queue_frame(20, 64, 2);
    end
    drain();
    read_register(GROUP_CELLS + 8'd3, value);
    check(value == 32'd8, $sformatf("group 3 holds %0d cells", value));
    check(model_counts[3] == 2, $sformatf("%0d group drops", model_counts[3]));

    // fill the pool through group 2, then run out
    for (int i = 0; i < 5; i++) begin
      queue_frame(21, 2000, 0);
    end
    drain();
    check(model_counts[2] == 2, $sformatf("%0d cell drops", model_counts[2]));

    // return everything and send again
    hold_cells = 0;
    releases = held;
    held.delete();
    idle(100);
    queue_frame(20, 64, 0);
    queue_frame(21, 2000, 0);
    drain();
    check(model_counts[0] == 4 + 3 + 2, $sformatf("%0d conforming", model_counts[0]));
    set_limit(3, 256);
  endtask

  task automatic run_wrap();
    set_unit(8);
    set_flow(30, 16, 2);

    // idle past one wrap of the stamp, 65,536 units of 8 cycles
    idle(65536 * 8 + 20000);
    queue_frame(30, 2000, 0);
    queue_frame(30, 2000, 4);
    drain();
    check(model_counts[0] == 1 && model_counts[1] == 1, $sformatf("after the wrap %0d conform and %0d drop", model_counts[0], model_counts[1]));
    check_flow(30);
  endtask

  task automatic run_reset();
    logic [31:0] value;
    logic [1:0] status;
    set_unit(8);
    set_flow(7, 65535, 64);
    idle(300);
    for (int i = 0; i < 100; i++) begin
      queue_frame(7, 68, 0);
    end
    while (started < 30) begin
      @(posedge clk);
    end

    // reset in mid-traffic, and forget what was in flight
    @(negedge clk);
    reset = 1'b1;
    repeat (4) begin
      @(negedge clk);
      check(!disp_ready && !verdict_valid && !enq_valid, "port active in reset");
    end
    stream.delete();
    descriptors.delete();
    admitted.delete();
    releases.delete();
    held.delete();
    model_reset();
    conforming = 0;
    verdicts = 0;

    // access in the first cycle after the reset
    reset = 1'b0;
    csr_valid = 1'b1;
    csr_write = 1'b0;
    csr_addr = RATE;
    @(negedge clk);
    csr_valid = 1'b0;
    do begin
      @(posedge clk);
    end while (!csr_done);
    check(csr_status == CSR_BUSY, $sformatf("access after reset answered %0d", csr_status));
    while (!init_done) begin
      check(!disp_ready, "disp_ready high during the sweep");
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
    csr(1'b0, RATE, 32'd0, value, status);
    check(status == CSR_OK && value == 32'd0, "rate not cleared by the reset");

    // the flow was swept, so it drops until written again
    queue_frame(7, 68, 0);
    drain();
    set_unit(8);
    set_flow(7, 65535, 64);
    idle(300);
    for (int i = 0; i < 50; i++) begin
      queue_frame(7, 68, 0);
    end
    drain();
    check(conforming == 50, $sformatf("%0d of 50 frames conform after the reset", conforming));
    check_flow(7);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "back_to_back";
    end
    if (!$value$plusargs("inject=%s", inject)) begin
      inject = "";
    end
    enq_ready = 1'b0;
    rel_valid = 1'b0;
    $display("front_tb: %s starts", test);
    start_dut();
    case (test)
      "back_to_back": run_back_to_back();
      "lengths": run_lengths();
      "ring_phase": run_ring_phase();
      "cells": run_cells();
      "wrap": run_wrap();
      "reset": run_reset();
      default: check(0, $sformatf("no test named %s", test));
    endcase
    check_counters();
    $display("front_tb: %s: %0d verdicts, %0d conform, worst latency %0d cycles, disp_ready low %0d cycles, slowest command %0d cycles, FIFO fill up to %0d words", test, verdicts, conforming, worst_latency, ready_low, worst_command, deepest_fill);
    if (errors == 0) begin
      $display("front_tb: %s PASS (%0d checks)", test, checks);
    end else begin
      $display("front_tb: %s FAIL (%0d of %0d checks)", test, errors, checks);
    end
    $finish;
  end

endmodule
