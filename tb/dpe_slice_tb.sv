`timescale 1ns / 1ps
// Slice testbench
module dpe_slice_tb;
  import bench_pkg::*;

  // clocks and resets
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  bench_clocks u_clocks (
    .clk(clk),
    .ring_clk(ring_clk)
  );

  bench_resets u_resets (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n)
  );

  bench_watchdog u_watchdog (
    .clk(clk)
  );

  // pins
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic test_mode;
  logic scan_en;
  logic [4:0] scan_in;
  logic [4:0] scan_out;
  logic disp_valid;
  logic disp_ready;
  logic [63:0] disp_data;
  logic disp_start;
  logic disp_end;
  logic [10:0] disp_bytes;
  logic [7:0] disp_flow;
  logic verdict_valid;
  logic verdict_conform;
  logic mod_valid;
  logic [63:0] mod_data;
  logic mod_start;
  logic mod_end;
  logic [2:0] mod_last_bytes;
  logic [5:0] mod_channel;
  logic mod_credit_init;
  logic mod_credit_valid;
  logic [5:0] mod_credit_channel;
  logic [7:0] mod_credit_blocks;
  logic source_taken;
  frame_t source_frame;

  dpe_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .disp_start(disp_start),
    .disp_end(disp_end),
    .disp_bytes(disp_bytes),
    .disp_flow(disp_flow),
    .verdict_valid(verdict_valid),
    .verdict_conform(verdict_conform),
    .mod_valid(mod_valid),
    .mod_data(mod_data),
    .mod_start(mod_start),
    .mod_end(mod_end),
    .mod_last_bytes(mod_last_bytes),
    .mod_channel(mod_channel),
    .mod_credit_init(mod_credit_init),
    .mod_credit_valid(mod_credit_valid),
    .mod_credit_channel(mod_credit_channel),
    .mod_credit_blocks(mod_credit_blocks)
  );

  bench_scan u_scan (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bench_source #(.SEED(32'h2468_ACE1)) u_source (
    .clk(clk),
    .valid(disp_valid),
    .ready(disp_ready),
    .data(disp_data),
    .start(disp_start),
    .frame_end(disp_end),
    .bytes(disp_bytes),
    .flow(disp_flow),
    .taken(source_taken),
    .current(source_frame)
  );

  bench_modulator #(.PORT(0)) u_modulator (
    .clk(clk),
    .mod_valid(mod_valid),
    .mod_data(mod_data),
    .mod_start(mod_start),
    .mod_end(mod_end),
    .mod_last_bytes(mod_last_bytes),
    .mod_channel(mod_channel),
    .mod_credit_init(mod_credit_init),
    .mod_credit_valid(mod_credit_valid),
    .mod_credit_channel(mod_credit_channel),
    .mod_credit_blocks(mod_credit_blocks)
  );

  bench_ring_master #(.NODE_STEP(1)) u_ring (
    .ring_clk(ring_clk),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  bench_admission u_admission ();

  // run state
  string test_name;
  int errors;
  int length_steps[$] = '{34, 36, 48, 64, 65, 96, 100};
  longint cycle;
  longint ring_cycle;
  int slice_node;
  logic [31:0] serial;
  bit ready_forbidden;
  bit reset_applied;
  descriptor_t waiting[$];
  longint latency_max;
  longint verdicts;
  longint verdicts_conform;
  longint starts_taken;
  longint first_start;
  longint last_start;
  bit measure_starts;
  longint measured_starts;
  real egress_rate_min;
  real ingress_rate_min;
  bit egress_measured;
  longint sweep_cycles;
  longint reset_release_cycle;

  // bench counts at the last mod_credit_init, where the slice's counters restart
  longint base_verdicts;
  longint base_conform;
  longint base_frames;
  longint base_words;
  int flow_verdicts[256];
  int flow_conform[256];
  longint max_cells;
  bit inject_verdict;
  bit inject_latency;
  bit inject_count;
  bit inject_egress;
  bit inject_interval;
  bit inject_ready;
  bit inject_late;
  bit inject_first;
  bit inject_visits;

  // when mod_credit_init rose, and when the node sampled a marked request header
  realtime pulse_time;
  realtime header_time;
  logic [31:0] marked_header;

  // settings of the flows in use
  int flow_group[256];
  logic [19:0] flow_dsid[256];
  logic [15:0] flow_sequence[256];
  int flow_quantum[256];

  // flows of the workload, spread over the flow numbers and the rows of the group map
  int workload_flows[16] = '{0, 17, 34, 51, 68, 85, 102, 117, 136, 153, 170, 187, 212, 221, 238, 255};

  // flows in the order their frames started on the port, while recorded
  bit record_order;
  int sent_order[$];

  // current visit of each bonding group as seen on the modulator port
  int visit_flow[16];
  longint visit_bytes[16];
  longint visit_start[16];

  // length classes of the pairs run: 32 bytes, 2 to 6 cells by words in the
  // last cell, and the longest frame, which only the breaks use
  localparam int PAIR_CLASSES = 21;
  localparam int LONGEST = PAIR_CLASSES;
  localparam int PAIR_PASSES = 4;
  localparam int STOCK_HIGH = 480;
  localparam int STOCK_LOW = 160;
  bit pairs_active;
  int pair_class[$];
  int pair_tail[$];
  int pair_started;
  longint pair_stock;
  int pair_idles;
  longint pair_ingress_idle;
  bit pair_seen[PAIR_CLASSES + 1][PAIR_CLASSES + 1][4];
  bit pair_tail_seen[PAIR_CLASSES + 1][PAIR_CLASSES + 1][2];

  // flows of many_flows, 0 and 255 among them
  int many_flow_list[24] = '{0, 3, 9, 14, 26, 37, 41, 58, 63, 77, 90, 101, 115, 128, 133, 149, 160, 178, 191, 204,
                             219, 230, 247, 255};

  // idle port cycles inside a measured backlog, with the frames sent before each
  typedef struct {
    longint cycle;
    longint sent;
  } idle_t;
  bit backlog_watch;
  longint backlog_base;
  int backlog_frames;
  idle_t backlog_idle[$];

  // flows of drr_deficit, A below B
  localparam int DEFICIT_A = 10;
  localparam int DEFICIT_B = 20;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // pins at rest
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    if (!$value$plusargs("node=%d", slice_node)) begin
      slice_node = 1;
    end
    serial = 0;
    ready_forbidden = 1'b1;
    reset_applied = 1'b1;
    latency_max = 0;
    verdicts = 0;
    verdicts_conform = 0;
    starts_taken = 0;
    first_start = -1;
    last_start = -1;
    measure_starts = 1'b0;
    measured_starts = 0;
    egress_rate_min = 1.0e9;
    ingress_rate_min = 1.0e9;
    egress_measured = 1'b0;
    sweep_cycles = 0;
    reset_release_cycle = 0;
    base_verdicts = 0;
    base_conform = 0;
    base_frames = 0;
    base_words = 0;
    max_cells = 1;
    for (int f = 0; f < 256; f++) begin
      flow_group[f] = 0;
      flow_dsid[f] = '0;
      flow_sequence[f] = '0;
      flow_quantum[f] = 0;
      flow_verdicts[f] = 0;
      flow_conform[f] = 0;
    end
    inject_verdict = $test$plusargs("inject=verdict");
    inject_latency = $test$plusargs("inject=latency");
    inject_count = $test$plusargs("inject=count");
    inject_egress = $test$plusargs("inject=egress");
    inject_interval = $test$plusargs("inject=interval");
    inject_ready = $test$plusargs("inject=ready");
    inject_late = $test$plusargs("inject=late");
    inject_first = $test$plusargs("inject=first");
    inject_visits = $test$plusargs("inject=visits");
    pulse_time = 0.0;
    header_time = 0.0;
    marked_header = '1;
    forget_visits();
    record_order = 1'b0;
    pairs_active = 1'b0;
    backlog_watch = 1'b0;
  end


  always @(posedge ring_clk) begin
    ring_cycle++;
  end

  always @(posedge mod_credit_init) begin
    pulse_time = $realtime;
  end

  // The node samples a header one ring cycle after the master drives it.
  always @(ring_in_valid or ring_in_data) begin
    if (ring_in_valid && ring_in_data == marked_header) begin
      header_time = $realtime + 10.0;
    end
  end

  // verdict scoreboard
  always @(posedge clk) begin
    cycle++;

    // outputs hold no meaning until the reset has reached every register
    if (cycle > RESET_SETTLE_CYCLES) begin

      // note every start word taken
      if (source_taken && disp_start) begin
        descriptor_t item;
        item.frame = source_frame;
        item.cycle = 64'(cycle);
        waiting.push_back(item);
        starts_taken++;
        if (measure_starts && measured_starts < 200) begin
          if (first_start < 0) begin
            first_start = cycle;
          end
          last_start = cycle;
          measured_starts++;
        end
      end
      if (ready_forbidden && disp_ready) begin
        fail("disp_ready high during reset or the initialization sweep");
      end

      // check each verdict against the reference
      if (verdict_valid) begin
        if (waiting.size() == 0) begin
          fail("verdict_valid with no frame taken");
        end else begin
          descriptor_t item;
          int flow;
          int length;
          int expected;
          longint latency;
          item = waiting.pop_front();
          flow = int'(item.frame.flow);
          length = int'(item.frame.length);
          latency = cycle - longint'(item.cycle);
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (latency > (inject_latency ? 6 : 8)) begin
            fail($sformatf("flow %0d serial %0d: verdict %0d cycles after the start word", flow, item.frame.serial,
                           latency));
          end
          expected = predict_verdict(flow, length, longint'(item.cycle));
          if (inject_verdict && expected != 2) begin
            expected = 1 - expected;
          end
          if (expected != 2 && int'(verdict_conform) != expected) begin
            fail($sformatf("flow %0d serial %0d length %0d: verdict %0d, the reference gives %0d", flow,
                           item.frame.serial, length, verdict_conform, expected));
          end
          if (expected == 2) begin
            u_admission.unchecked++;
          end else begin
            u_admission.checked++;
          end
          u_admission.commit(flow, length, longint'(item.cycle), verdict_conform, u_admission.cells_sure);
          verdicts++;
          flow_verdicts[flow]++;
          if (frame_cells(length) > max_cells) begin
            max_cells = frame_cells(length);
          end
          if (verdict_conform) begin
            verdicts_conform++;
            flow_conform[flow]++;
            u_modulator.expect_frame(item.frame);
          end
        end
      end
    end
  end

  // bounds on the free and group cell counts for one frame's decision
  function automatic int predict_verdict(input int flow, input int length, input longint start_cycle);
    longint admitted;
    longint started;
    longint released;
    longint group_admitted;
    int group;
    longint slack;
    group = flow_group[flow];
    admitted = 0;
    started = 0;
    released = 0;
    for (int g = 0; g < 16; g++) begin
      admitted += u_admission.admitted_cells[g];
      started += u_modulator.cells_started[g];
      released += u_modulator.cells_released(g);
    end
    group_admitted = u_admission.admitted_cells[group];

    // frames committed or read out ahead of the port may have freed their cells
    slack = 5 * max_cells;
    return u_admission.predict(flow, length, start_cycle,
                               CELLS - (admitted - released),
                               CELLS - clamp(admitted - started - slack),
                               clamp(group_admitted - u_modulator.cells_started[group] - slack),
                               group_admitted - u_modulator.cells_released(group));
  endfunction

  function automatic longint clamp(input longint value);
    return (value < 0) ? 0 : value;
  endfunction

  // a channel of the group holds the blocks, as the modulator model counts them
  function automatic bit has_credit(input int group, input int blocks);
    for (int c = 0; c < CHANNELS; c++) begin
      if (u_modulator.group_channels[group][c] && u_modulator.given[c] - u_modulator.used[c] >= blocks) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // pairs of classes as they start on the port, with the port phase and
  // whether ingress ran without a gap over the 32 cycles before
  always @(posedge clk) begin
    if (pairs_active) begin
      if (!disp_valid) begin
        pair_ingress_idle = cycle;
      end
      if (mod_valid && mod_start) begin
        if (pair_started > 0 && pair_started < pair_class.size() && cycle - pair_ingress_idle > 32) begin
          pair_seen[pair_class[pair_started - 1]][pair_class[pair_started]][cycle % 4] = 1'b1;
          pair_tail_seen[pair_class[pair_started - 1]][pair_class[pair_started]][pair_tail[pair_started - 1]] = 1'b1;
        end
        pair_started++;
      end
      if (mod_valid) begin
        pair_stock--;
      end
      if (!mod_valid && u_modulator.window_active && u_modulator.window_first >= 0
          && pair_started > 0 && pair_started < pair_class.size() && pair_idles < 10) begin
        pair_idles++;
        $display("  idle port cycle %0d between frame %0d (%s) and frame %0d (%s)", cycle, pair_started - 1,
                 class_name(pair_class[pair_started - 1], pair_tail[pair_started - 1]), pair_started,
                 class_name(pair_class[pair_started], pair_tail[pair_started]));
      end
    end
  end

  // Note each idle port cycle after the backlog's first word and before its
  // last frame has ended. The modulator counts a frame at its end word's edge.
  always @(posedge clk) begin
    if (backlog_watch && u_modulator.window_active && u_modulator.window_first >= 0 && !mod_valid
        && u_modulator.frames_received - backlog_base < backlog_frames) begin
      idle_t item;
      item.cycle = cycle;
      item.sent = u_modulator.frames_received - backlog_base;
      backlog_idle.push_back(item);
    end
  end

  // with +trace_idle, name the complete frames waiting in each idle cycle of a window
  longint end_cycle[logic [31:0]];

  always @(posedge clk) begin
    if (source_taken && disp_end) begin
      end_cycle[source_frame.serial] = cycle;
    end
    if ($test$plusargs("trace_idle") && u_modulator.window_active && u_modulator.window_first >= 0 && !mod_valid) begin
      int complete;
      complete = 0;
      for (int f = 0; f < 256; f++) begin
        for (int i = 0; i < u_modulator.expected[f].size(); i++) begin
          if (end_cycle.exists(u_modulator.expected[f][i].serial) &&
              end_cycle[u_modulator.expected[f][i].serial] < cycle - 16 &&
              has_credit(flow_group[f], frame_blocks(int'(u_modulator.expected[f][i].length)))) begin
            complete++;
          end
        end
      end
      $display("  cycle %0d: port idle with %0d admitted frames complete for 16 cycles or more and credit on a channel of their group",
               cycle, complete);
    end
  end

  // a flow has an admitted frame whose last word was taken before the given cycle
  function automatic bit waiting_since(input int flow, input longint settled_by);
    logic [31:0] head_serial;
    if (!u_modulator.flow_known[flow] || u_modulator.expected[flow].size() == 0) begin
      return 1'b0;
    end
    head_serial = u_modulator.expected[flow][0].serial;
    return end_cycle.exists(head_serial) && end_cycle[head_serial] < settled_by;
  endfunction

  // the group of a flow's oldest frame not yet sent, which is the group that admitted it
  function automatic int head_group(input int flow);
    if (u_modulator.expected_group[flow].size() != 0) begin
      return u_modulator.expected_group[flow][0];
    end
    return flow_group[flow];
  endfunction

  function automatic void forget_visits();
    for (int g = 0; g < 16; g++) begin
      visit_flow[g] = -1;
      visit_bytes[g] = 0;
      visit_start[g] = 0;
    end
  endfunction

  // Check each group's visits on the port: a flow whose group has another
  // flow waiting sends at most its quantum and a stored deficit of 1,999
  // bytes in a row. A frame counts as waiting 200 cycles after its last word
  // was taken, which leaves time for its enqueue and its head announcement.
  always @(posedge clk) begin
    if (cycle > RESET_SETTLE_CYCLES && !reset_applied && mod_valid && mod_start) begin
      int flow;
      int group;
      int length;
      longint settled;
      flow = int'(mod_data[63:56]);
      group = head_group(flow);
      length = int'({mod_data[23:16], mod_data[31:24]}) - 6;
      settled = visit_start[group] - 200;
      if (visit_flow[group] == flow) begin
        visit_bytes[group] += length;
        if (visit_bytes[group] > flow_quantum[flow] + 1999) begin
          for (int other = 0; other < 256; other++) begin
            if (other != flow && head_group(other) == group && waiting_since(other, settled)) begin
              fail($sformatf("group %0d: flow %0d sent %0d bytes in one visit while flow %0d waited", group, flow,
                             visit_bytes[group], other));
              break;
            end
          end
        end
      end else begin
        visit_flow[group] = flow;
        visit_bytes[group] = length;
        visit_start[group] = cycle;
      end
    end
  end

  always @(posedge clk) begin
    if (record_order && mod_valid && mod_start) begin
      sent_order.push_back(int'(mod_data[63:56]));
    end
  end

  // progress lines every 2,000 cycles with +progress
  initial begin
    if ($test$plusargs("progress")) begin
      forever begin
        repeat (2000) @(posedge clk);
        $display("  cycle %0d: %0d taken, %0d verdicts (%0d conforming), %0d sent, disp_ready %b, %0d queued at the source",
                 cycle, starts_taken, verdicts, verdicts_conform, u_modulator.frames_received, disp_ready,
                 u_source.queued());
      end
    end
  end

  // stop a run that has gone wrong early, to keep the runs short
  initial begin
    forever begin
      @(posedge clk);
      if (errors + u_modulator.errors + u_ring.errors + u_admission.errors + u_scan.errors > 40) begin
        $display("ERROR: too many errors, run stopped");
        finish_run();
      end
    end
  end

  // clk reset, held for some cycles, then wait for the sweep to end
  task automatic clk_reset(input int hold_cycles);
    u_resets.clk_assert();
    reset_applied = 1'b1;
    // the reset reaches the registers at the third edge
    repeat (inject_ready ? 1 : 4) @(posedge clk);
    ready_forbidden = 1'b1;
    u_modulator.quiet();
    u_ring.forget_all();
    u_source.flush();
    waiting.delete();
    repeat (hold_cycles) @(posedge clk);
    u_resets.clk_release();
    reset_release_cycle = cycle;
  endtask

  // wait for mod_credit_init and start the reference over
  task automatic wait_sweep();
    longint limit;
    limit = cycle + 2000;
    while (!mod_credit_init && cycle < limit) begin
      @(posedge clk);
    end
    if (!mod_credit_init) begin
      fail("no mod_credit_init within 2,000 cycles of the reset's end");
      return;
    end
    sweep_cycles = cycle - reset_release_cycle;
    if (sweep_cycles < 256) begin
      fail($sformatf("mod_credit_init %0d cycles after the reset's end, before a 256-cycle sweep could end",
                     sweep_cycles));
    end
    ready_forbidden = 1'b0;
    reset_applied = 1'b0;
    base_verdicts = verdicts;
    base_conform = verdicts_conform;
    base_frames = u_modulator.frames_received;
    base_words = u_modulator.words_received;
    u_admission.clear(cycle);
    for (int f = 0; f < 256; f++) begin
      flow_group[f] = 0;
      flow_quantum[f] = 0;
    end
    forget_visits();
  endtask

  // both resets at once, as at power-up
  task automatic power_up();
    u_resets.power_up();
    u_ring.forget_all();
    reset_release_cycle = cycle;
    wait_sweep();
  endtask

  // a new time unit, with the reference's uncertainty about when it took effect
  task automatic set_time_unit(input int cycles);
    u_ring.write(slice_node, TIME_UNIT, 32'(cycles - 1));
    u_admission.set_time_unit(cycles, cycle);
  endtask

  // a flow's bucket, group, DSID, quantum and sequence number
  task automatic program_flow(input int flow, input logic [15:0] rate, input logic [7:0] depth, input int group);
    u_admission.change_begin(flow, longint'(rate), longint'(depth));
    u_ring.set_bucket(slice_node, flow, rate, depth);
    u_admission.change_done(flow, cycle + 16);
    flow_dsid[flow] = {4'h5, 8'(group), 8'(flow)};
    flow_sequence[flow] = 16'(flow * 1000 + 65000);
    u_ring.set_flow_entry(slice_node, flow, flow_dsid[flow], 14'd2000, 1'b1, flow_sequence[flow]);
    flow_quantum[flow] = 2000;
    flow_group[flow] = group;
    u_admission.set_group(flow, group);
    u_modulator.set_flow(flow, flow_dsid[flow], flow_sequence[flow], group);
  endtask

  // the group map of flows 8k to 8k+7 in one write
  task automatic write_group_map(input int k);
    logic [31:0] value;
    value = '0;
    for (int j = 0; j < 8; j++) begin
      value[4 * j +: 4] = 4'(flow_group[8 * k + j]);
    end
    u_ring.write(slice_node, FLOW_GROUPS + 16'(k), value);
  endtask

  task automatic set_group(input int group, input logic [33:0] channels, input int limit);
    u_ring.set_channels(slice_node, group, channels);
    u_ring.write(slice_node, GROUP_LIMIT + 16'(group), 32'(limit));
    u_admission.set_limit(group, limit);
    u_modulator.set_group_channels(group, channels);
  endtask

  // flows first to last, spread over the groups in turn
  task automatic program_flows(input int first, input int last, input int groups, input logic [15:0] rate,
                               input logic [7:0] depth);
    for (int f = first; f <= last; f++) begin
      flow_group[f] = (f - first) % groups;
    end
    for (int k = first / 8; k <= last / 8; k++) begin
      write_group_map(k);
    end
    for (int f = first; f <= last; f++) begin
      program_flow(f, rate, depth, (f - first) % groups);
    end
  endtask

  function automatic frame_t make_frame(input int flow, input int length);
    frame_t frame;
    serial++;
    frame.serial = serial;
    frame.length = 11'(length);
    frame.claim = 11'(length);
    frame.port = 2'd0;
    frame.flow = 8'(flow);
    frame.dmac = {16'h0200, serial};
    frame.vlan_tagged = serial[0];
    frame.vid = 12'(serial * 7);
    return frame;
  endfunction

  // wait until every admitted frame has left
  task automatic drain(input int limit_cycles);
    longint limit;
    wait_verdicts(limit_cycles);
    limit = cycle + limit_cycles;
    while ((waiting.size() != 0 || u_modulator.outstanding() != 0 || u_modulator.in_frame) && cycle < limit) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
    u_modulator.check_drained();
  endtask


  // groups 0 to count-1 on their channel sets, with the whole pool each
  task automatic set_groups(input int count);
    for (int g = 0; g < count; g++) begin
      set_group(g, group_channels(g), CELLS);
    end
  endtask

  // a flow with a full bucket whatever the traffic: 4,096 bytes every 16 cycles
  task automatic program_open_flows(input int first, input int last, input int groups);
    set_time_unit(16);
    set_groups(groups);
    program_flows(first, last, groups, 16'hFFFF, 8'd8);
    repeat (64) @(posedge clk);
  endtask

  task automatic push_frames(input int count, input int first_flow, input int flow_count, input int length);
    for (int i = 0; i < count; i++) begin
      u_source.push(make_frame(first_flow + i % flow_count, length));
    end
  endtask

  // keep the source busy for about the given number of cycles
  task automatic push_mixed(input int cycles, input int first_flow, input int flow_count,
                            inout logic [31:0] state);
    int words;
    words = 0;
    while (words < cycles) begin
      int length;
      length = random_length(state);
      state = next_random(state);
      u_source.push(make_frame(first_flow + int'(state % flow_count), length));
      words += ingress_words(length);
    end
  endtask

  // egress rate over one stretch with backlog and credit
  task automatic close_window();
    real rate;
    u_modulator.window_close();
    rate = u_modulator.window_rate();
    $display("  egress window: %0d words over cycles %0d to %0d, %0.4f words per cycle", u_modulator.window_words,
             u_modulator.window_first, u_modulator.window_last, rate);
    if (rate < egress_rate_min) begin
      egress_rate_min = rate;
    end
    egress_measured = 1'b1;
    if (rate < (inject_egress ? 1.01 : 1.0)) begin
      fail($sformatf("egress %0.4f words per cycle with a backlog and credit", rate));
    end
  endtask

  // wait until the source has no more frames and every verdict is in
  task automatic wait_verdicts(input int limit_cycles = 60000);
    longint limit;
    logic [31:0] value;
    limit = cycle + limit_cycles;
    while ((u_source.queued() != 0 || waiting.size() != 0) && cycle < limit) begin
      @(posedge clk);
    end
    if (cycle >= limit) begin
      fail($sformatf("dispatch port stalled: %0d frames still at the source, disp_ready %b", u_source.queued(),
                     disp_ready));
      u_ring.read(slice_node, FREE_CELLS, value);
      $display("  FREE_CELLS %0d", value);
      u_ring.read(slice_node, QUEUE_FREE, value);
      $display("  QUEUE_FREE %0d", value);
      snapshot();
      u_ring.read(slice_node, CELL_WAITS, value);
      $display("  CELL_WAITS %0d", value);
    end
  endtask

  // R1: one length, a backlog of one flow, then mixed flows with gaps
  task automatic run_length(input int length, input bit fresh = 1'b1);
    int backlog;
    backlog = (CELLS - 8) / frame_cells(length);
    $display("run: %0d-byte frames, backlog of %0d frames of one flow", length, backlog);
    u_modulator.hold_channels('1);

    // a later length goes on from the drained slice of the one before
    if (fresh) begin
      power_up();
      program_open_flows(0, 7, 4);
    end
    push_frames(backlog, 0, 1, length);
    wait_verdicts();
    repeat (32) @(posedge clk);

    // release the credit and keep ingress going at full rate
    $display("  credit released, one flow without gaps");
    u_modulator.window_open();
    u_modulator.hold_channels('0);
    push_frames(backlog, 0, 1, length);
    u_source.wait_idle();
    close_window();

    // mixed flows with gaps, the backlog still draining
    $display("  mixed flows with 10%% gaps");
    u_modulator.window_open();
    u_source.set_gaps(100);
    push_frames(length > 1000 ? 4 : backlog / 2, 0, 8, length);
    u_source.wait_idle();
    close_window();
    u_source.set_gaps(0);
    drain(40000);
  endtask

  function automatic string class_name(input int index, input int tail);
    if (index == 0) begin
      return "1 cell of 4 words";
    end
    if (index == LONGEST) begin
      return "63 cells";
    end
    return $sformatf("%0d cells, %0d words in the last, %s tail word", (index - 1) / 4 + 2, (index - 1) % 4 + 1,
                     tail != 0 ? "with" : "no");
  endfunction

  // Build an Eulerian circuit of the complete graph with loops over the
  // classes, so that every class follows every class once.
  function automatic void pair_circuit(output int circuit[$]);
    int stack[$];
    int next_edge[PAIR_CLASSES];
    int order[$];
    foreach (next_edge[k]) begin
      next_edge[k] = 0;
    end
    stack.push_back(0);
    while (stack.size() != 0) begin
      int node;
      node = stack[$];
      if (next_edge[node] < PAIR_CLASSES) begin
        stack.push_back(next_edge[node]);
        next_edge[node]++;
      end else begin
        order.push_front(node);
        void'(stack.pop_back());
      end
    end
    void'(order.pop_back());
    circuit = order;
  endfunction

  // a length of the class; the tail word comes with length mod 8 of 0 or 5 to 7
  function automatic int class_length(input int index, input int tail, input int visit);
    if (index == 0) begin
      return 32;
    end
    return 32 * ((index - 1) / 4 + 1) + 8 * ((index - 1) % 4) + (tail != 0 ? 5 : 1) + visit % 4;
  endfunction

  // queue one frame behind the one being sent, and count its port words as stock
  task automatic push_pair(input int index, input int length);
    while (u_source.queued() > 1) begin
      @(posedge clk);
    end
    u_source.push(make_frame(0, length));
    pair_class.push_back(index);
    pair_tail.push_back(length % 8 == 0 || length % 8 > 4);
    pair_stock += egress_words(length);
  endtask

  // Send longest frames while the stock drains, and then the frame before
  // again. Their egress words make up a multiple of four with that frame's,
  // so that every pass keeps its port phases.
  task automatic pair_break(input int last_index, input int last_length);
    int residue;
    residue = (4 - egress_words(last_length) % 4) % 4;
    push_pair(LONGEST, 2000);
    push_pair(LONGEST, residue == 1 || residue == 2 ? 1985 : 2000);
    push_pair(LONGEST, residue == 1 || residue == 3 ? 1989 : 2000);
    while (pair_stock > STOCK_LOW) begin
      @(posedge clk);
    end
    push_pair(last_index, last_length);
  endtask

  // Pairs of length classes: a backlog of one flow with ingress at full rate,
  // lengths following an Eulerian circuit of the classes four times over
  task automatic run_length_pairs();
    int circuit[$];
    int lengths[$];
    int tails[$];
    int visits[PAIR_CLASSES];
    int total;
    int index;
    int old_length;
    int seen;
    int tail_seen;
    int longest_seen;
    pair_circuit(circuit);
    $display("run: pairs of %0d length classes, %0d frames in each of %0d passes", PAIR_CLASSES, circuit.size(),
             PAIR_PASSES);

    // lengths of one pass, tail words alternating over each class's visits
    foreach (visits[k]) begin
      visits[k] = 0;
    end
    total = 0;
    foreach (circuit[i]) begin
      tails.push_back(circuit[i] == 0 ? 1 : visits[circuit[i]] % 2);
      lengths.push_back(class_length(circuit[i], tails[i], visits[circuit[i]] / 2));
      visits[circuit[i]]++;
      total += egress_words(lengths[i]);
    end

    // Make a pass an odd number of words long, so that four passes place
    // every pair at every phase of the link memory's window.
    if (total % 2 == 0) begin
      index = circuit.size() - 1;
      while (circuit[index] == 0) begin
        index--;
      end
      old_length = lengths[index];
      tails[index] = 1 - tails[index];
      lengths[index] = class_length(circuit[index], tails[index], 0);
      total += egress_words(lengths[index]) - egress_words(old_length);
    end
    $display("  %0d port words in a pass", total);

    // backlog of one longest frame
    u_modulator.hold_channels('1);
    power_up();
    program_open_flows(0, 0, 1);
    pair_class.delete();
    pair_tail.delete();
    pair_stock = 0;
    pair_started = 0;
    pair_idles = 0;
    pair_ingress_idle = cycle;
    pairs_active = 1'b1;
    push_pair(LONGEST, 2000);
    wait_verdicts();
    repeat (32) @(posedge clk);

    // every pass with credit and ingress at full rate, breaking at the high mark
    $display("  credit released");
    u_modulator.window_open();
    u_modulator.hold_channels('0);
    for (int pass = 0; pass < PAIR_PASSES; pass++) begin
      foreach (circuit[i]) begin
        push_pair(circuit[i], lengths[i]);
        if (pair_stock >= STOCK_HIGH) begin
          pair_break(circuit[i], lengths[i]);
        end
      end
      $display("  pass %0d pushed at cycle %0d", pass, cycle);
    end
    push_pair(circuit[0], lengths[0]);
    push_pair(LONGEST, 2000);
    push_pair(LONGEST, 2000);
    drain(40000);
    close_window();
    pairs_active = 1'b0;

    // every frame sent, and every pair seen at every phase
    if (pair_started != pair_class.size()) begin
      fail($sformatf("%0d of %0d frames of the pairs run sent", pair_started, pair_class.size()));
    end
    seen = 0;
    tail_seen = 0;
    for (int a = 0; a < PAIR_CLASSES; a++) begin
      for (int b = 0; b < PAIR_CLASSES; b++) begin
        for (int phase = 0; phase < 4; phase++) begin
          seen += pair_seen[a][b][phase];
        end
        tail_seen += pair_tail_seen[a][b][0] + pair_tail_seen[a][b][1];
      end
    end
    longest_seen = 0;
    for (int a = 0; a <= PAIR_CLASSES; a++) begin
      longest_seen += (pair_seen[a][LONGEST][0] | pair_seen[a][LONGEST][1] | pair_seen[a][LONGEST][2]
                       | pair_seen[a][LONGEST][3]);
      if (a != LONGEST) begin
        longest_seen += (pair_seen[LONGEST][a][0] | pair_seen[LONGEST][a][1] | pair_seen[LONGEST][a][2]
                         | pair_seen[LONGEST][a][3]);
      end
    end
    $display("  %0d of %0d pairs and phases seen with ingress at full rate, %0d of %0d pairs and tail words",
             seen, 4 * PAIR_CLASSES * PAIR_CLASSES, tail_seen, 2 * PAIR_CLASSES * PAIR_CLASSES);
    $display("  %0d of %0d pairs with the longest frame", longest_seen, 2 * PAIR_CLASSES + 1);
    if (seen != 4 * PAIR_CLASSES * PAIR_CLASSES) begin
      fail($sformatf("only %0d of %0d pairs and phases seen", seen, 4 * PAIR_CLASSES * PAIR_CLASSES));
    end
  endtask

  // sustained workload: sixteen flows in every bonding group, every length
  task automatic run_workload();
    logic [31:0] state;
    state = 32'h0BAD_5EED;
    $display("run: workload, 16 flows, %0d groups, lengths 32 to 2,000 bytes", dpe_pkg::BONDING_GROUPS);
    u_modulator.hold_channels('1);
    power_up();
    program_workload_flows(dpe_pkg::BONDING_GROUPS);
    push_workload(1200, state);
    wait_verdicts();
    repeat (32) @(posedge clk);
    $display("  credit released");
    u_modulator.window_open();
    u_modulator.hold_channels('0);
    push_workload(24000, state);
    u_source.wait_idle();
    close_window();
    drain(40000);
    check_credits();
    check_counters();
  endtask

  // the workload's flows, open buckets, spread over the groups in turn
  task automatic program_workload_flows(input int groups);
    set_time_unit(16);
    set_groups(groups);
    for (int i = 0; i < 16; i++) begin
      flow_group[workload_flows[i]] = i % groups;
    end
    for (int i = 0; i < 16; i++) begin
      write_group_map(workload_flows[i] / 8);
    end
    for (int i = 0; i < 16; i++) begin
      program_flow(workload_flows[i], 16'hFFFF, 8'd8, i % groups);
    end
    repeat (64) @(posedge clk);
  endtask

  task automatic push_workload(input int cycles, inout logic [31:0] state);
    int words;
    words = 0;
    while (words < cycles) begin
      int length;
      length = random_length(state);
      state = next_random(state);
      u_source.push(make_frame(workload_flows[state % 16], length));
      words += ingress_words(length);
    end
  endtask

  // every channel's credit against the blocks returned and taken at the pins
  task automatic check_credits(input bit idle = 1'b0);
    logic [31:0] value;
    longint limit;
    int wrong;

    // with idle set, wait until every block is back and compare with the whole buffer
    limit = cycle + 4000;
    while (idle && (!u_modulator.returns_idle() || u_modulator.in_frame || mod_valid) && cycle < limit) begin
      @(posedge clk);
    end
    repeat (2 * CHANNELS) @(posedge clk);
    wrong = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      longint expected;
      expected = idle ? u_modulator.capacity(c) : u_modulator.given[c] - u_modulator.used[c];
      if (expected > 4095) begin
        expected = 4095;
      end
      u_ring.read(slice_node, CREDIT + 16'(c), value);
      if (value != 32'(expected)) begin
        fail($sformatf("CREDIT_%0d reads %0d, the %s %0d", c, value,
                       idle ? "modulator's free space is" : "port gives", expected));
        wrong++;
      end
    end
    $display("  CREDIT of %0d channels read, %0d differ from the %s", CHANNELS, wrong,
             idle ? "modulator's free space" : "port's count");
  endtask

  // R7 and the descriptor rate: back-to-back 32-byte frames of one flow
  task automatic run_back_to_back();
    logic [31:0] value;
    real interval;
    $display("run: back-to-back 32-byte frames of flow 5, deep queue");
    u_modulator.hold_channels('1);
    power_up();
    set_time_unit(16);
    set_group(0, group_channels(0), CELLS);
    flow_group[5] = 0;
    program_flow(5, 16'hFFFF, 8'd8, 0);
    repeat (64) @(posedge clk);

    // fill the buffer without credit, then drain it with the traffic still on
    measure_starts = 1'b1;
    measured_starts = 0;
    push_frames(300, 5, 1, 32);
    wait_verdicts(4000);
    u_modulator.window_open();
    u_modulator.hold_channels('0);
    push_frames(300, 5, 1, 32);
    u_source.wait_idle();
    close_window();
    interval = real'(last_start - first_start) / real'(measured_starts - 1);
    $display("  %0d descriptors taken, mean interval %0.3f cycles", measured_starts, interval);
    $display("FIGURE descriptor_interval_cycles %0.3f", interval);
    if (interval > (inject_interval ? 3.9 : 4.0)) begin
      fail($sformatf("mean descriptor interval %0.3f cycles, above 4", interval));
    end
    drain(20000);

    // count, order and every cell back
    if (u_modulator.flow_frames[5] != flow_conform[5]) begin
      fail($sformatf("flow 5: %0d frames admitted, %0d sent", flow_conform[5], u_modulator.flow_frames[5]));
    end
    u_ring.read(slice_node, FREE_CELLS, value);
    check_value("FREE_CELLS after the drain", value, CELLS);
    u_ring.read(slice_node, QUEUE_FREE, value);
    check_value("QUEUE_FREE after the drain", value, CELLS);
    u_ring.read(slice_node, GROUP_CELLS, value);
    check_value("GROUP_CELLS_0 after the drain", value, 0);

    // Queue flows 20, 100 and 110 of group 0 with its channel set empty,
    // flows 20 and 100 with more than one visit's worth, so that the visit
    // check sees each visit end, and all three within the buffer.
    $display("  flows 20, 100 and 110 of group 0 from a held backlog");
    u_ring.set_channels(slice_node, 0, '0);
    program_flow(20, 16'hFFFF, 8'd8, 0);
    program_flow(100, 16'hFFFF, 8'd8, 0);
    program_flow(110, 16'hFFFF, 8'd8, 0);
    repeat (64) @(posedge clk);
    for (int i = 0; i < 7; i++) begin
      u_source.push(make_frame(20, 400));
      u_source.push(make_frame(100, 400));
      if (i < 4) begin
        u_source.push(make_frame(110, 400));
      end
    end
    wait_verdicts();
    repeat (300) @(posedge clk);
    fork
      check_visit_order();
    join_none
    u_ring.set_channels(slice_node, 0, group_channels(0));
    drain(20000);
    for (int flow = 20; flow <= 110; flow += 10) begin
      if (flow_conform[flow] != flow_verdicts[flow]) begin
        fail($sformatf("flow %0d: %0d of %0d frames admitted into an empty buffer", flow, flow_conform[flow],
                       flow_verdicts[flow]));
      end
    end
    check_spread_order();
    check_counters();
    sweep_second_flow(20, 100);
    sweep_second_flow(100, 20);
  endtask

  // Queue two frames of one flow of group 0, and one frame of a second flow
  // of the group at each offset from 0 to 40 cycles after the source has
  // taken the first flow's frames, so that the second flow's head comes
  // during the group's search and around the end of the first flow's visit.
  // Every trial starts drained and must send the frames in the order of
  // their flows' visits.
  task automatic sweep_second_flow(input int lone, input int second);
    int wrong;
    string expected;
    $display("  two frames of flow %0d, then one of flow %0d at offsets 0 to 40 cycles", lone, second);
    expected = $sformatf("%0d %0d %0d", lone, lone, second);
    wrong = 0;
    for (int offset = 0; offset <= 40; offset++) begin
      longint start;
      start = cycle;
      sent_order.delete();
      record_order = 1'b1;
      push_frames(2, lone, 1, 32);
      while (u_source.queued() != 0) begin
        @(posedge clk);
      end
      repeat (offset) @(posedge clk);
      u_source.push(make_frame(second, 32));
      drain(2000);
      record_order = 1'b0;
      if (flow_list(sent_order) != expected) begin
        fail($sformatf("flow %0d's frame %0d cycles after flow %0d's: sent flows %s, expected %s", second, offset,
                       lone, flow_list(sent_order), expected));
        wrong++;
      end
      if (offset == 0) begin
        $display("  first trial took %0d cycles", cycle - start);
      end
    end
    $display("  %0d of 41 trials sent the frames out of order or not at all", wrong);
  endtask

  function automatic string flow_list(input int flows[$]);
    string text;
    text = "";
    foreach (flows[i]) begin
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", flows[i])};
    end
    return text;
  endfunction

  // Hold groups 1 to 3 with empty channel sets and queue one frame on each
  // of their flows, spread over the flow numbers. After the release every
  // group must send its flows once each, in increasing flow number from the
  // flow whose head came first, wrapping at 255. A flow that the scheduler
  // takes for another group's is sent on a channel outside its own set,
  // which the modulator model fails.
  task automatic check_spread_order();
    int flows[3][$];
    int lengths[3];
    int expected[$];
    int seen[$];
    bit rows[32];
    flows[0] = {40, 35, 130, 138, 141, 150, 157, 160, 223, 226};
    flows[1] = {37, 235};
    flows[2] = {240, 222};
    lengths = '{200, 100, 300};
    $display("  one frame on each of %0d flows of groups 1 to 3, held, then released",
             flows[0].size() + flows[1].size() + flows[2].size());

    // map and program the flows
    for (int g = 0; g < 3; g++) begin
      foreach (flows[g][i]) begin
        flow_group[flows[g][i]] = g + 1;
        rows[flows[g][i] / 8] = 1'b1;
      end
    end
    foreach (rows[k]) begin
      if (rows[k]) begin
        write_group_map(k);
      end
    end
    for (int g = 0; g < 3; g++) begin
      foreach (flows[g][i]) begin
        program_flow(flows[g][i], 16'hFFFF, 8'd8, g + 1);
      end
    end
    repeat (64) @(posedge clk);

    // queue the frames in the listed order, group 1 first
    sent_order.delete();
    record_order = 1'b1;
    for (int g = 0; g < 3; g++) begin
      foreach (flows[g][i]) begin
        u_source.push(make_frame(flows[g][i], lengths[g]));
      end
    end
    wait_verdicts();
    repeat (300) @(posedge clk);

    // release the three groups and drain
    for (int g = 1; g <= 3; g++) begin
      u_modulator.set_group_channels(g, group_channels(g));
      u_ring.set_channels(slice_node, g, group_channels(g));
    end
    drain(20000);
    record_order = 1'b0;

    // compare each group's order with the sorted flows from its first head
    for (int g = 0; g < 3; g++) begin
      int first;
      first = flows[g][0];
      expected = flows[g];
      expected.sort();
      while (expected[0] != first) begin
        expected.push_back(expected.pop_front());
      end
      seen.delete();
      foreach (sent_order[i]) begin
        if (flow_group[sent_order[i]] == g + 1) begin
          seen.push_back(sent_order[i]);
        end
      end
      $display("  group %0d sent flows %s", g + 1, flow_list(seen));
      if (flow_list(seen) != flow_list(expected)) begin
        fail($sformatf("group %0d sent flows %s, expected %s", g + 1, flow_list(seen), flow_list(expected)));
      end
    end
  endtask

  // Flow 20's head comes first, so its visit starts while the channel set is
  // empty, and the visits then go 20, 100, 110. Flow 110 must start after
  // one visit of each of the others, which a quantum of 2,000 bytes gives
  // five 400-byte frames.
  task automatic check_visit_order();
    longint before_20;
    longint before_100;
    longint before_110;
    longint limit;
    before_20 = u_modulator.flow_frames[20];
    before_100 = u_modulator.flow_frames[100];
    before_110 = u_modulator.flow_frames[110];
    limit = cycle + 20000;
    while (u_modulator.flow_frames[110] == before_110 && cycle < limit) begin
      @(posedge clk);
    end
    $display("  flow 110 first sent after %0d frames of flow 20 and %0d of flow 100",
             u_modulator.flow_frames[20] - before_20, u_modulator.flow_frames[100] - before_100);
    if (u_modulator.flow_frames[20] - before_20 != 5 || u_modulator.flow_frames[100] - before_100 != 5) begin
      fail($sformatf("flow 110 first sent after %0d frames of flow 20 and %0d of flow 100, five of each expected",
                     u_modulator.flow_frames[20] - before_20, u_modulator.flow_frames[100] - before_100));
    end
  endtask


  // R2: ring writes to a busy flow at four slot phases, then both field sets read back
  task automatic run_ring_phase();
    logic [31:0] rate;
    logic [31:0] depth;
    logic [31:0] tokens;
    logic [31:0] stamp;
    logic [31:0] dsid;
    logic [31:0] quantum;
    logic [31:0] sequence_number;
    logic [15:0] new_rate;
    logic [19:0] new_dsid;
    longint sent;
    $display("run: ring writes to flow 3 under back-to-back traffic");
    power_up();
    set_time_unit(16);
    set_groups(1);
    flow_group[3] = 0;
    program_flow(3, 16'd1024, 8'd1, 0);
    repeat (2048) @(posedge clk);

    // 32-byte frames every four cycles, about half within the rate
    push_frames(2800, 3, 1, 32);
    repeat (200) @(posedge clk);
    for (int phase = 0; phase < 4; phase++) begin
      new_rate = 16'(768 + 128 * phase);
      new_dsid = 20'h9_0000 | 20'(phase << 8) | 20'd3;

      // each ring cycle of delay moves the command by one clk cycle modulo four
      repeat (phase) @(posedge ring_clk);
      u_admission.change_begin(3, longint'(new_rate), longint'(1 + phase));
      u_ring.set_bucket(slice_node, 3, new_rate, 8'(1 + phase));
      u_admission.change_done(3, cycle + 16);
      u_modulator.change_dsid(3, new_dsid);
      flow_dsid[3] = new_dsid;
      repeat (phase) @(posedge ring_clk);
      u_ring.set_flow_entry(slice_node, 3, new_dsid, 14'(2000 + phase), 1'b0, '0);
      flow_quantum[3] = 2000 + phase;

      // configuration as written, running fields within their range
      u_ring.get_bucket(slice_node, 3, rate, depth, tokens, stamp);
      check_value($sformatf("RATE after the write at phase %0d", phase), rate, 32'(new_rate));
      check_value($sformatf("DEPTH after the write at phase %0d", phase), depth, 32'(1 + phase));
      if ($signed(tokens[23:0]) > 24'sd16384 * (1 + phase) || $signed(tokens[23:0]) < -24'sd512) begin
        fail($sformatf("TOKENS %0d outside the bucket after the write at phase %0d", $signed(tokens[23:0]), phase));
      end
      u_ring.get_flow_entry(slice_node, 3, dsid, quantum, sequence_number);
      check_value($sformatf("FLOW_DSID after the write at phase %0d", phase), dsid, 32'(new_dsid));
      check_value($sformatf("FLOW_QUANTUM after the write at phase %0d", phase), quantum, 32'(2000 + phase));
      repeat (300) @(posedge clk);
    end
    drain(20000);
    if (u_modulator.dsid_changing[3]) begin
      fail("flow 3 never sent a frame with its last DSID");
    end
    check_counters();
  endtask

  // R3 and R5: clk reset alone in mid-traffic with credit outstanding
  task automatic run_clk_reset();
    logic [31:0] state;
    logic [1:0] status;
    logic [31:0] value;
    longint access_cycles;
    longint sent;
    state = 32'h1357_9BDF;
    $display("run: clk reset alone in mid-traffic, credit outstanding");
    power_up();
    program_open_flows(0, 7, 4);

    // hold group 0's returns so that its channels have credit outstanding
    u_modulator.hold_channels(group_channels(0));
    push_mixed(4000, 0, 8, state);
    repeat (3000) @(posedge clk);
    $display("  reset with %0d frames queued at the source", u_source.queued());

    // the first word waits at the pins from the first cycle after the reset
    clk_reset(20);
    push_frames(4, 0, 1, 64);
    u_modulator.hold_channels('1);

    // a ring access during the sweep answers busy
    u_ring.access(1'b0, slice_node, FREE_CELLS, '0, status, value);
    if (status != RING_BUSY) begin
      fail($sformatf("ring read during the sweep answered status %0d, busy expected", status));
    end
    wait_sweep();
    $display("  sweep ended %0d cycles after the reset", sweep_cycles);

    // the queued frames are taken now; tokens are zero, so each is dropped
    wait_verdicts();
    u_ring.read(slice_node, FREE_CELLS, value);
    check_value("FREE_CELLS after the reset", value, CELLS);

    // the sweep cleared flow 5's entries, and every credit starts at zero
    check_cleared_flow(5);
    check_credits();
    u_modulator.hold_channels('0);
    program_open_flows(0, 7, 4);
    push_mixed(4000, 0, 8, state);
    drain(40000);

    // a ring write met by a clk reset at points across its handshake
    sent = cycle;
    u_ring.write(slice_node, SHAPER_RATE, 32'h0000_1111);
    access_cycles = cycle - sent;
    $display("  one ring write takes %0d cycles", access_cycles);
    for (int step = 0; step < 6; step++) begin
      logic [31:0] rate;
      fork
        u_ring.access(1'b1, slice_node, SHAPER_RATE, 32'h0000_2220 + 32'(step), status, value);
        begin
          repeat (int'(access_cycles * step / 6)) @(posedge clk);
          clk_reset(4);
        end
      join
      if (status != RING_DONE && status != RING_BUSY) begin
        fail($sformatf("write met by a clk reset at step %0d answered status %0d", step, status));
      end
      u_ring.clear();
      wait_sweep();
      u_ring.read(slice_node, SHAPER_RATE, rate);
      check_value($sformatf("RATE after a clk reset at step %0d (answered %0d)", step, status), rate, 0);
    end
    first_access_after_sweep();
  endtask

  // A SCRATCH write whose header reaches the node at ring edges around the
  // end of the sweep: busy before mod_credit_init, served from the second ring
  // edge after it, either way at the first.
  task automatic first_access_after_sweep();
    realtime release_time;
    realtime sweep_ns;
    realtime offset;
    int first_edge_seen;
    logic [1:0] status;
    logic [31:0] value;
    logic [31:0] data;

    // time the sweep once
    clk_reset(4);
    release_time = $realtime;
    wait_sweep();
    sweep_ns = pulse_time - release_time;
    $display("  first access after the sweep: mod_credit_init %0.3f ns after the release", sweep_ns);

    first_edge_seen = 0;
    for (int step = -2; step <= 2; step++) begin
      data = 32'h00C0_0000 + 32'(step + 2);
      marked_header = ring_header(2'b10, 3'(slice_node), SCRATCH);
      header_time = 0.0;
      clk_reset(4);
      release_time = $realtime;
      fork
        wait_sweep();
        begin
          while ($realtime + 15.0 < release_time + sweep_ns + 10.0 * step + 0.5) begin
            @(negedge ring_clk);
          end
          u_ring.access(1'b1, slice_node, SCRATCH, data, status, value);
        end
      join
      marked_header = '1;
      offset = header_time - pulse_time;
      if (inject_first) begin
        offset += 20.0;
      end
      $display("  header at %0.3f ns from mod_credit_init answered status %0d", offset, status);

      // a busy answer starts nothing, and a served write is kept
      u_ring.read(slice_node, SCRATCH, value);
      if (status == RING_DONE) begin
        check_value("SCRATCH after the served first write", value, data);
      end else begin
        check_value("SCRATCH after the refused first write", value, 0);
      end
      if (header_time == 0.0) begin
        fail("the marked header never reached the node");
      end else if (offset < 0.0 && status != RING_BUSY) begin
        fail($sformatf("header %0.3f ns before mod_credit_init answered status %0d, busy expected", -offset, status));
      end else if (offset > 10.0 && status != RING_DONE) begin
        fail($sformatf("header %0.3f ns after mod_credit_init answered status %0d, done expected", offset, status));
      end else if (offset >= 0.0 && offset <= 10.0) begin
        first_edge_seen++;
        if (status != RING_DONE && status != RING_BUSY) begin
          fail($sformatf("header at the first ring edge after mod_credit_init answered status %0d", status));
        end
      end
    end
    if (first_edge_seen == 0) begin
      fail("no header reached the node at the first ring edge after mod_credit_init");
    end
  endtask


  // R3 with returns still on their way: clk resets at four return delays
  task automatic run_credit_init();
    int delays[4] = '{1, 2, 8, 16};
    logic [31:0] state;
    state = 32'h5EED_C0DE;
    $display("run: clk resets with credit returns on the pins after mod_credit_init, return delays 1, 2, 8 and 16");
    u_modulator.set_buffer(32, 1);
    power_up();
    program_open_flows(0, 3, 4);
    for (int i = 0; i < 4; i++) begin
      credit_restart(delays[i], state);
    end
    check_credits(1'b1);
    check_counters();
  endtask

  // one clk reset in mid-traffic with the modulator's returns delayed by the given cycles
  task automatic credit_restart(input int delay, inout logic [31:0] state);
    int blocks;
    logic [33:0] channels;
    longint sent;
    longint limit;
    $display("  return delay %0d cycles", delay);
    u_modulator.set_return_delay(delay);

    // only group 1's returns flow, so blocks build up on the other channels
    u_modulator.hold_channels(~group_channels(1));
    push_mixed(4000, 0, 4, state);
    repeat (2000) @(posedge clk);
    $display("  reset with %0d frames at the source", u_source.queued());
    clk_reset(20);

    // Release group 0's blocks one at a time 24 cycles before the pulse, so
    // that a return stands on the pins in every cycle up to P + 16 that the
    // delay reaches. The pulse comes as many cycles after the release as at
    // power-up.
    repeat (sweep_cycles - (inject_late ? 8 : 24)) @(posedge clk);
    u_modulator.set_return_limit(1);
    u_modulator.hold_channels(~group_channels(0));
    wait_sweep();
    @(posedge clk);
    u_modulator.set_return_limit(255);
    u_modulator.hold_channels('0);
    repeat (24) @(posedge clk);
    $display("  returns on the pins in cycles P + 16 down to P + 1: %b", u_modulator.quiet_returns);
    for (int k = 1; k <= delay; k++) begin
      if (!u_modulator.quiet_returns[k - 1]) begin
        fail($sformatf("no credit return on the pins in cycle P + %0d with a return delay of %0d", k, delay));
      end
    end

    // idle, every credit is the modulator's whole buffer
    program_open_flows(0, 3, 4);
    check_credits(1'b1);

    // use every block of group 0, so that a block counted twice is sent
    blocks = 0;
    channels = group_channels(0);
    for (int c = 0; c < CHANNELS; c++) begin
      if (channels[c]) begin
        blocks += u_modulator.capacity(c);
      end
    end
    sent = u_modulator.flow_frames[0];
    u_modulator.hold_channels(group_channels(0));
    push_frames(blocks + 8, 0, 1, 40);
    wait_verdicts();
    limit = cycle + 4000;
    while (u_modulator.outstanding() > 8 && cycle < limit) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);
    sent = u_modulator.flow_frames[0] - sent;
    $display("  group 0 sent %0d one-block frames on %0d blocks of credit", sent, blocks);
    if (sent != blocks) begin
      fail($sformatf("group 0 sent %0d one-block frames on %0d blocks of credit", sent, blocks));
    end
    u_modulator.hold_channels('0);
    drain(20000);
  endtask

  // flow 7 moved between groups 0 and 1 with its frames queued, and back
  task automatic run_group_change();
    logic [31:0] state;
    state = 32'h7B1D_0C35;
    $display("run: flow 7 moved from group 0 to group 1 with 40 cells queued, and back");
    power_up();
    set_time_unit(16);
    set_groups(4);
    for (int f = 1; f < 4; f++) begin
      flow_group[f] = f;
    end
    flow_group[7] = 0;
    write_group_map(0);
    program_flow(7, 16'hFFFF, 8'd8, 0);
    for (int f = 1; f < 4; f++) begin
      program_flow(f, 16'hFFFF, 8'd8, f);
    end
    repeat (64) @(posedge clk);
    move_flow(7, 0, 1, state);
    move_flow(7, 1, 0, state);
    check_counters();
  endtask

  // Hold the old group's frames with an empty channel set, move the flow,
  // then release and drain. Flows 2 and 3 keep the port busy throughout.
  task automatic move_flow(input int flow, input int from, input int to, inout logic [31:0] state);
    logic [31:0] value;
    longint from_before;
    longint to_before;
    int conform_before;
    int verdicts_before;
    longint limit;
    $display("  flow %0d from group %0d to group %0d", flow, from, to);
    from_before = u_modulator.group_frames[flow][from];
    to_before = u_modulator.group_frames[flow][to];
    conform_before = flow_conform[flow];
    verdicts_before = flow_verdicts[flow];
    u_ring.set_channels(slice_node, from, '0);

    // five frames of 8 cells queue on the old group
    push_frames(5, flow, 1, 250);
    push_mixed(1500, 2, 2, state);
    limit = cycle + 4000;
    while (flow_verdicts[flow] < verdicts_before + 5 && cycle < limit) begin
      @(posedge clk);
    end
    repeat (16) @(posedge clk);
    u_ring.read(slice_node, GROUP_CELLS + 16'(from), value);
    check_value($sformatf("GROUP_CELLS_%0d with flow %0d queued", from, flow), value, 40);

    // move the flow while the port sends flows 2 and 3
    $display("  move with %0d frames at the source and %0d admitted frames of flows 2 and 3 not sent",
             u_source.queued(), u_modulator.outstanding() - 5);
    flow_group[flow] = to;
    write_group_map(flow / 8);
    u_admission.set_group(flow, to);
    u_modulator.set_flow_group(flow, to);
    u_ring.read(slice_node, GROUP_CELLS + 16'(from), value);
    check_value($sformatf("GROUP_CELLS_%0d after the move", from), value, 40);
    u_ring.read(slice_node, GROUP_CELLS + 16'(to), value);
    check_value($sformatf("GROUP_CELLS_%0d after the move", to), value, 0);

    // four frames of the new group wait behind the old ones
    push_frames(4, flow, 1, 250);
    push_mixed(1000, 2, 2, state);
    wait_verdicts();
    u_ring.read(slice_node, GROUP_CELLS + 16'(to), value);
    check_value($sformatf("GROUP_CELLS_%0d with four frames of the new group", to), value, 32);
    u_ring.read(slice_node, GROUP_CELLS + 16'(from), value);
    check_value($sformatf("GROUP_CELLS_%0d with five frames of the old group", from), value, 40);

    // release the old group and drain
    u_ring.set_channels(slice_node, from, group_channels(from));
    drain(20000);
    check_value($sformatf("frames of flow %0d sent by group %0d", flow, from),
                32'(u_modulator.group_frames[flow][from] - from_before), 5);
    check_value($sformatf("frames of flow %0d sent by group %0d", flow, to),
                32'(u_modulator.group_frames[flow][to] - to_before), 4);
    check_drained_counts();

    // later frames of the flow are admitted and sent by the new group
    push_frames(6, flow, 1, 600);
    push_mixed(600, 2, 2, state);
    drain(20000);
    check_value($sformatf("frames of flow %0d taken", flow), 32'(flow_verdicts[flow] - verdicts_before), 15);
    check_value($sformatf("frames of flow %0d admitted", flow), 32'(flow_conform[flow] - conform_before), 15);
    check_value($sformatf("frames of flow %0d sent by group %0d", flow, to),
                32'(u_modulator.group_frames[flow][to] - to_before), 10);
    check_drained_counts();
  endtask

  // Short frames of many flows of one group, queued without credit and then
  // released on the group's one channel. Every word of the backlog must leave
  // in consecutive cycles, in the group's visit order.
  task automatic run_many_flows();
    int order[$];
    $display("run: short frames of many flows of group 0 on channel 0, time unit of 8 cycles");
    for (int part = 0; part < 2; part++) begin
      order.delete();
      if (part == 0) begin
        // 24 flows pushed out of flow order, from flow 128
        for (int i = 0; i < 24; i++) begin
          order.push_back(many_flow_list[(13 + 7 * i) % 24]);
        end
      end else begin
        // three flows, their frames interleaved
        order = {160, 26, 230};
      end
      many_flow_backlog(part == 0 ? "24 flows, one frame of 32 to 39 bytes on each" :
                        "3 flows, five 32-byte frames on each", order, part == 0 ? 1 : 5, part == 0);
    end
  endtask

  // Build one backlog from a power-up and measure it from its first word to
  // its last. Each visit sends all of its flow's frames, because a quantum
  // of 2,000 bytes covers them.
  task automatic many_flow_backlog(input string name, input int flows[$], input int rounds, input bit varied);
    bit rows[32];
    int sorted[$];
    int expected[$];
    int count;
    int length;
    int cells;
    int idle;
    longint conform_before;
    longint sent_before;
    longint release_cycle;
    logic [31:0] value;
    $display("  %s", name);

    // group 0 on channel 0 alone, every flow with a deep, fast bucket
    u_modulator.hold_channels('1);
    power_up();
    set_time_unit(8);
    set_group(0, 34'h1, CELLS);
    foreach (flows[i]) begin
      flow_group[flows[i]] = 0;
      rows[flows[i] / 8] = 1'b1;
    end
    foreach (rows[k]) begin
      if (rows[k]) begin
        write_group_map(k);
      end
    end
    foreach (flows[i]) begin
      program_flow(flows[i], 16'hFFFF, 8'd255, 0);
    end
    repeat (64) @(posedge clk);
    $display("  %0d flows programmed at cycle %0d", flows.size(), cycle);

    // Frames back to back with no credit on the channel, after the first
    // frame has started its flow's visit. The first frame goes alone because
    // the pins do not show when a head reaches the scheduler.
    conform_before = verdicts_conform;
    sent_before = u_modulator.frames_received;
    count = 0;
    cells = 0;
    for (int r = 0; r < rounds; r++) begin
      foreach (flows[i]) begin
        if (count == 1) begin
          wait_verdicts();
          repeat (100) @(posedge clk);
        end
        length = varied ? 32 + count % 8 : 32;
        u_source.push(make_frame(flows[i], length));
        cells += frame_cells(length);
        count++;
      end
    end
    wait_verdicts();
    repeat (300) @(posedge clk);
    check_value("frames of the backlog admitted", 32'(verdicts_conform - conform_before), 32'(count));
    check_value("frames sent before the credit", 32'(u_modulator.frames_received - sent_before), 0);
    u_ring.read(slice_node, GROUP_CELLS, value);
    check_value("GROUP_CELLS_0 with the backlog queued", value, 32'(cells));

    // The first frame's flow has its visit first, and the group then goes up
    // in flow number from it, wrapping at 255.
    sorted = flows;
    sorted.sort();
    while (sorted[0] != flows[0]) begin
      sorted.push_back(sorted.pop_front());
    end
    if (inject_visits) begin
      sorted.push_back(sorted.pop_front());
    end
    foreach (sorted[i]) begin
      for (int r = 0; r < rounds; r++) begin
        expected.push_back(sorted[i]);
      end
    end

    // credit for every frame, and the window over the whole backlog
    $display("  credit released with %0d frames queued", count);
    backlog_idle.delete();
    backlog_base = sent_before;
    backlog_frames = count;
    backlog_watch = 1'b1;
    sent_order.delete();
    record_order = 1'b1;
    release_cycle = cycle;
    u_modulator.window_open();
    u_modulator.hold_channels('0);
    drain(4000);
    record_order = 1'b0;
    backlog_watch = 1'b0;
    $display("  first word %0d cycles after the credit was released", u_modulator.window_first - release_cycle);
    close_window();

    // no idle cycle from the first word to the last
    idle = int'(u_modulator.window_last - u_modulator.window_first + 1 - u_modulator.window_words);
    foreach (backlog_idle[i]) begin
      if (i < 12) begin
        $display("  idle port cycle %0d, %0d of %0d frames sent", backlog_idle[i].cycle, backlog_idle[i].sent,
                 count);
      end
    end
    $display("  %0d frames in %0d cycles, %0d of them idle", count,
             u_modulator.window_last - u_modulator.window_first + 1, idle);
    if (idle != 0) begin
      fail($sformatf("%0d idle cycles inside a backlog of %0d frames (%s)", idle, count, name));
    end

    // visit order
    $display("  group 0 sent flows %s", flow_list(sent_order));
    if (flow_list(sent_order) != flow_list(expected)) begin
      fail($sformatf("group 0 sent flows %s, expected %s", flow_list(sent_order), flow_list(expected)));
    end
  endtask

  // a flow's FLOW_DEFICIT, read through a read command of its entry, must be 0
  task automatic check_deficit(input int flow, input string when);
    logic [31:0] dsid;
    logic [31:0] quantum;
    logic [31:0] sequence_number;
    logic [31:0] deficit;
    u_ring.get_flow_entry(slice_node, flow, dsid, quantum, sequence_number);
    u_ring.read(slice_node, FLOW_DEFICIT, deficit);
    check_value($sformatf("FLOW_DEFICIT of flow %0d %s", flow, when), deficit, 0);
  endtask

  // runs of one flow in a list of flows, "10x1 20x1 10x20"
  function automatic string flow_runs(input int flows[$]);
    string text;
    int run_length;
    text = "";
    run_length = 0;
    foreach (flows[i]) begin
      run_length++;
      if (i == flows.size() - 1 || flows[i + 1] != flows[i]) begin
        text = {text, (text == "") ? "" : " ", $sformatf("%0dx%0d", flows[i], run_length)};
        run_length = 0;
      end
    end
    return text;
  endfunction

  // DRR deficits at the pins, flows A and B of group 0 on channel 0, each
  // part from a power-up.
  //
  // Parts 0 and 1: A sends one 32-byte frame on credit for that frame alone
  // while B's 1,990-byte frame waits, so A's visit ends on an empty queue and
  // A must keep no deficit. With credit for all, B's long frame leaves B 10
  // bytes, and A's next visit holds one quantum: 20 frames of 100 bytes with
  // a quantum of 2,000, and 15 of 256 bytes with 4,000. B's next visit then
  // covers its 32-byte frames, and A sends the rest alone.
  //
  // Part 2: A alone queues six 700-byte frames and gets credit for two, so its
  // visit ends at the third frame with 600 bytes left and starts again in
  // place. B's frame comes before the rest of the credit, and the new visit
  // holds one quantum, two frames, before B.
  task automatic run_drr_deficit();
    int quantum[3] = '{2000, 4000, 2000};
    int first_frames[3] = '{1, 1, 6};
    int first_length[3] = '{32, 32, 700};
    int credit_frames[3] = '{1, 1, 2};
    int a_frames[3] = '{40, 20, 0};
    int a_length[3] = '{100, 256, 100};
    int b_frames[3] = '{10, 4, 1};
    string expected[3] = '{"10x1 20x1 10x20 20x10 10x20", "10x1 20x1 10x15 20x4 10x5", "10x4 20x1 10x2"};
    $display("run: DRR deficit of flows %0d and %0d of group 0 on channel 0", DEFICIT_A, DEFICIT_B);
    for (int part = 0; part < 3; part++) begin
      deficit_part(quantum[part], first_frames[part], first_length[part], part < 2, credit_frames[part],
                   a_frames[part], a_length[part], b_frames[part], expected[part]);
    end
  endtask

  task automatic deficit_part(input int quantum, input int first_frames, input int first_length, input bit long_b,
                              input int credit_frames, input int a_frames, input int a_length, input int b_frames,
                              input string expected);
    longint a_before;
    longint b_before;
    longint limit;
    $display("  flow %0d: quantum %0d, %0d of %0d bytes queued first; flow %0d: quantum 2000, %0d of 1,990 bytes",
             DEFICIT_A, quantum, first_frames, first_length, DEFICIT_B, long_b);

    // both flows from a power-up, A with its own quantum
    u_modulator.hold_channels('1);
    power_up();
    set_time_unit(16);
    set_group(0, 34'h1, CELLS);
    program_flow(DEFICIT_A, 16'hFFFF, 8'd8, 0);
    program_flow(DEFICIT_B, 16'hFFFF, 8'd8, 0);
    if (quantum != 2000) begin
      u_ring.set_flow_entry(slice_node, DEFICIT_A, flow_dsid[DEFICIT_A], 14'(quantum), 1'b0, '0);
      flow_quantum[DEFICIT_A] = quantum;
    end
    repeat (64) @(posedge clk);
    a_before = u_modulator.flow_frames[DEFICIT_A];
    b_before = u_modulator.flow_frames[DEFICIT_B];
    sent_order.delete();
    record_order = 1'b1;

    // A's frames first, so that its visit starts before B's frame comes
    push_frames(first_frames, DEFICIT_A, 1, first_length);
    if (long_b) begin
      wait_verdicts();
      repeat (100) @(posedge clk);
      u_source.push(make_frame(DEFICIT_B, 1990));
    end
    wait_verdicts();
    repeat (300) @(posedge clk);

    // credit for the first of A's frames alone
    $display("  credit for %0d of flow %0d's frames", credit_frames, DEFICIT_A);
    u_modulator.limit_returns(0, credit_frames * frame_blocks(first_length));
    u_modulator.hold_channels('0);
    limit = cycle + 4000;
    while (u_modulator.flow_frames[DEFICIT_A] < a_before + credit_frames && cycle < limit) begin
      @(posedge clk);
    end
    repeat (300) @(posedge clk);
    check_value($sformatf("frames of flow %0d sent", DEFICIT_A), 32'(u_modulator.flow_frames[DEFICIT_A] - a_before),
                32'(credit_frames));
    check_value($sformatf("frames of flow %0d sent", DEFICIT_B), 32'(u_modulator.flow_frames[DEFICIT_B] - b_before),
                0);

    // a visit that ended on an empty queue leaves nothing
    if (long_b) begin
      check_deficit(DEFICIT_A, $sformatf("after its queue emptied, quantum %0d", quantum));
    end

    // more frames on both, or B's alone, then credit for all
    push_frames(a_frames, DEFICIT_A, 1, a_length);
    push_frames(b_frames, DEFICIT_B, 1, 32);
    wait_verdicts();
    repeat (300) @(posedge clk);
    $display("  %0d frames of %0d bytes on flow %0d and %0d of 32 bytes on flow %0d queued, credit for all",
             a_frames, a_length, DEFICIT_A, b_frames, DEFICIT_B);
    u_modulator.limit_returns(0, -1);
    drain(20000);
    record_order = 1'b0;

    // order of the visits, and no deficit left once drained
    $display("  sent %s", flow_runs(sent_order));
    if (flow_runs(sent_order) != expected) begin
      fail($sformatf("quantum %0d: sent %s, expected %s", quantum, flow_runs(sent_order), expected));
    end
    for (int flow = DEFICIT_A; flow <= DEFICIT_B; flow += DEFICIT_B - DEFICIT_A) begin
      check_deficit(flow, "once drained");
    end
  endtask

  // every group's count zero and every cell free
  task automatic check_drained_counts();
    logic [31:0] value;
    for (int g = 0; g < dpe_pkg::BONDING_GROUPS; g++) begin
      u_ring.read(slice_node, GROUP_CELLS + 16'(g), value);
      check_value($sformatf("GROUP_CELLS_%0d drained", g), value, 0);
    end
    u_ring.read(slice_node, FREE_CELLS, value);
    check_value("FREE_CELLS drained", value, CELLS);
    u_ring.read(slice_node, QUEUE_FREE, value);
    check_value("QUEUE_FREE drained", value, CELLS);
  endtask

  // a flow's shaper and flow table entries as the sweep leaves them
  task automatic check_cleared_flow(input int flow);
    logic [31:0] rate;
    logic [31:0] depth;
    logic [31:0] tokens;
    logic [31:0] stamp;
    logic [31:0] dsid;
    logic [31:0] quantum;
    logic [31:0] sequence_number;
    logic [31:0] deficit;
    u_ring.get_bucket(slice_node, flow, rate, depth, tokens, stamp);
    check_value($sformatf("RATE of flow %0d after the sweep", flow), rate, 0);
    check_value($sformatf("DEPTH of flow %0d after the sweep", flow), depth, 0);
    check_value($sformatf("TOKENS of flow %0d after the sweep", flow), tokens, 0);
    u_ring.get_flow_entry(slice_node, flow, dsid, quantum, sequence_number);
    u_ring.read(slice_node, FLOW_DEFICIT, deficit);
    check_value($sformatf("FLOW_DSID of flow %0d after the sweep", flow), dsid, 0);
    check_value($sformatf("FLOW_QUANTUM of flow %0d after the sweep", flow), quantum, 0);
    check_value($sformatf("FLOW_SEQUENCE of flow %0d after the sweep", flow), sequence_number, 0);
    check_value($sformatf("FLOW_DEFICIT of flow %0d after the sweep", flow), deficit, 0);
  endtask

  // one access that must end with the given status
  task automatic expect_status(input string name, input bit write, input logic [15:0] address,
                               input logic [31:0] data, input logic [1:0] wanted);
    logic [1:0] status;
    logic [31:0] value;
    u_ring.access(write, slice_node, address, data, status, value);
    if (status != wanted) begin
      fail($sformatf("%s answered status %0d, expected %0d", name, status, wanted));
    end else begin
      $display("  %s answered status %0d", name, status);
    end
  endtask

  // a message that the slice must pass on with the node field one less
  task automatic expect_passed(input string name, input logic [31:0] header, input logic [31:0] data);
    bit seen;
    logic [31:0] header_back;
    logic [31:0] data_back;
    logic [31:0] wanted;
    wanted = header;
    wanted[29:27] = header[29:27] - 3'd1;
    u_ring.exchange(header, data, seen, header_back, data_back);
    if (!seen || header_back != wanted || data_back != data) begin
      fail($sformatf("%s: %08h %08h came back as %08h %08h (seen %0d), expected %08h %08h", name, header, data,
                     header_back, data_back, seen, wanted, data));
    end else begin
      $display("  %s passed on as %08h %08h", name, header_back, data_back);
    end
  endtask

  // group map row r as the bench writes it, every group below the count
  function automatic logic [31:0] map_row(input int row);
    logic [31:0] value;
    for (int j = 0; j < 8; j++) begin
      value[4 * j +: 4] = 4'((row + j) % dpe_pkg::BONDING_GROUPS);
    end
    return value;
  endfunction

  task automatic expect_read(input string name, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    u_ring.read(slice_node, address, value);
    check_value(name, value, expected);
  endtask

  // Every unit register at its reset value, every data field written and
  // read back, and the error answers of each page.
  task automatic walk_map();
    string front_counters[4] = '{"CONFORMING", "TOKEN_DROPS", "CELL_DROPS", "GROUP_DROPS"};
    int groups;
    logic [31:0] low_sets[4] = '{32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA, 32'h0000_0001};
    logic [15:0] gaps[21] = '{16'h0108, 16'h010F, GROUP_LIMIT + 16'(dpe_pkg::BONDING_GROUPS),
                               GROUP_CELLS + 16'(dpe_pkg::BONDING_GROUPS), 16'h013F, 16'h0160, 16'h017F,
                               16'h0184, 16'h01FF, 16'h0202, 16'h027F, 16'h0283, 16'h02FF, 16'h0306,
                               16'h030F, 16'h0310 + 16'(2 * dpe_pkg::BONDING_GROUPS), 16'h033F, 16'h0362,
                               16'h037F, 16'h0382, 16'h03FF};
    logic [15:0] read_only[12] = '{SHAPER_STAMP, GROUP_CELLS, TOKEN_DROPS, CELL_DROPS, GROUP_DROPS, QUEUE_LOW,
                                   DEQUEUED, CELL_WAITS, FLOW_DEFICIT, CREDIT + 16'(CHANNELS - 1), FRAMES_SENT,
                                   WORDS_SENT};
    groups = dpe_pkg::BONDING_GROUPS;

    $display("  map walk: reset values");
    expect_read("RATE at reset", SHAPER_RATE, 0);
    expect_read("DEPTH at reset", SHAPER_DEPTH, 0);
    expect_read("TOKENS at reset", SHAPER_TOKENS, 0);
    expect_read("STAMP at reset", SHAPER_STAMP, 0);
    expect_read("COMMAND at reset", SHAPER_COMMAND, 0);
    expect_read("TIME_UNIT at reset", TIME_UNIT, 32'h07FF);
    expect_read("FREE_CELLS at reset", FREE_CELLS, CELLS);
    for (int g = 0; g < groups; g++) begin
      expect_read($sformatf("GROUP_LIMIT_%0d at reset", g), GROUP_LIMIT + 16'(g), CELLS);
      expect_read($sformatf("GROUP_CELLS_%0d at reset", g), GROUP_CELLS + 16'(g), 0);
    end
    for (int k = 0; k < 32; k++) begin
      expect_read($sformatf("FLOW_GROUPS_%0d at reset", k), FLOW_GROUPS + 16'(k), 0);
    end
    for (int i = 0; i < 4; i++) begin
      expect_read({front_counters[i], " at reset"}, CONFORMING + 16'(i), 0);
    end
    expect_read("QUEUE_FREE at reset", QUEUE_FREE, CELLS);
    expect_read("QUEUE_LOW at reset", QUEUE_LOW, CELLS);
    expect_read("ENQUEUED at reset", ENQUEUED, 0);
    expect_read("DEQUEUED at reset", DEQUEUED, 0);
    expect_read("CELL_WAITS at reset", CELL_WAITS, 0);
    expect_read("FLOW_COMMAND at reset", FLOW_COMMAND, 0);
    expect_read("FLOW_DSID at reset", FLOW_DSID, 0);
    expect_read("FLOW_SEQUENCE at reset", FLOW_SEQUENCE, 0);
    expect_read("FLOW_QUANTUM at reset", FLOW_QUANTUM, 0);
    expect_read("FLOW_DEFICIT at reset", FLOW_DEFICIT, 0);
    expect_read("GROUPS at reset", GROUPS, groups);
    for (int g = 0; g < groups; g++) begin
      expect_read($sformatf("GROUP_CHANNELS_LOW_%0d at reset", g), GROUP_CHANNELS + 16'(2 * g), 0);
      expect_read($sformatf("GROUP_CHANNELS_HIGH_%0d at reset", g), GROUP_CHANNELS + 16'(2 * g + 1), 0);
    end

    // the modulator holds every return in this run
    for (int c = 0; c < CHANNELS; c++) begin
      expect_read($sformatf("CREDIT_%0d at reset", c), CREDIT + 16'(c), 0);
    end
    expect_read("FRAMES_SENT at reset", FRAMES_SENT, 0);
    expect_read("WORDS_SENT at reset", WORDS_SENT, 0);

    // shaper data registers keep their listed bits, and a read command loads them
    $display("  map walk: data fields written and read back");
    u_ring.write(slice_node, SHAPER_RATE, 32'hFFFF_FFFF);
    u_ring.write(slice_node, SHAPER_DEPTH, 32'hFFFF_FFFF);
    expect_read("RATE", SHAPER_RATE, 32'h0000_FFFF);
    expect_read("DEPTH", SHAPER_DEPTH, 32'h0000_00FF);
    u_ring.write(slice_node, SHAPER_COMMAND, 32'hFFFF_FFFF);
    expect_read("COMMAND after a write of flow 255", SHAPER_COMMAND, 32'h0001_00FF);
    u_ring.write(slice_node, SHAPER_RATE, 32'h0000_0000);
    u_ring.write(slice_node, SHAPER_DEPTH, 32'h0000_0000);
    expect_read("RATE cleared", SHAPER_RATE, 0);
    expect_read("DEPTH cleared", SHAPER_DEPTH, 0);
    u_ring.write(slice_node, SHAPER_COMMAND, 32'h0000_00FF);
    u_ring.wait_command(slice_node, SHAPER_COMMAND);
    expect_read("COMMAND after a read of flow 255", SHAPER_COMMAND, 32'h0000_00FF);
    expect_read("RATE of flow 255", SHAPER_RATE, 32'h0000_FFFF);
    expect_read("DEPTH of flow 255", SHAPER_DEPTH, 32'h0000_00FF);

    // flow table fields, written with operation 3 and read back with operation 1
    u_ring.write(slice_node, FLOW_DSID, 32'hFFFF_FFFF);
    u_ring.write(slice_node, FLOW_SEQUENCE, 32'hFFFF_FFFF);
    u_ring.write(slice_node, FLOW_QUANTUM, 32'hFFFF_FFFF);
    expect_read("FLOW_DSID", FLOW_DSID, 32'h000F_FFFF);
    expect_read("FLOW_SEQUENCE", FLOW_SEQUENCE, 32'h0000_FFFF);
    expect_read("FLOW_QUANTUM", FLOW_QUANTUM, 32'h0000_3FFF);
    u_ring.write(slice_node, FLOW_COMMAND, 32'hFFFF_FFFE);
    expect_read("FLOW_COMMAND after a write of flow 254", FLOW_COMMAND, 32'h0003_00FE);
    u_ring.write(slice_node, FLOW_DSID, 32'h0000_0000);
    u_ring.write(slice_node, FLOW_SEQUENCE, 32'h0000_0000);
    u_ring.write(slice_node, FLOW_QUANTUM, 32'h0000_0000);
    expect_read("FLOW_DSID cleared", FLOW_DSID, 0);
    expect_read("FLOW_SEQUENCE cleared", FLOW_SEQUENCE, 0);
    expect_read("FLOW_QUANTUM cleared", FLOW_QUANTUM, 0);
    u_ring.write(slice_node, FLOW_COMMAND, 32'h0001_00FE);
    u_ring.wait_command(slice_node, FLOW_COMMAND);
    expect_read("FLOW_COMMAND after a read of flow 254", FLOW_COMMAND, 32'h0001_00FE);
    expect_read("FLOW_DSID of flow 254", FLOW_DSID, 32'h000F_FFFF);
    expect_read("FLOW_SEQUENCE of flow 254", FLOW_SEQUENCE, 32'h0000_FFFF);
    expect_read("FLOW_QUANTUM of flow 254", FLOW_QUANTUM, 32'h0000_3FFF);
    expect_read("FLOW_DEFICIT of flow 254", FLOW_DEFICIT, 0);
    u_ring.forget(slice_node);

    // each group's channel set, every group written before any is read
    for (int g = 0; g < groups; g++) begin
      u_ring.write(slice_node, GROUP_CHANNELS + 16'(2 * g), low_sets[g % 4]);
      u_ring.write(slice_node, GROUP_CHANNELS + 16'(2 * g + 1), 32'hFFFF_FFFC | 32'(3 - g % 4));
    end
    for (int g = 0; g < groups; g++) begin
      expect_read($sformatf("GROUP_CHANNELS_LOW_%0d", g), GROUP_CHANNELS + 16'(2 * g), low_sets[g % 4]);
      expect_read($sformatf("GROUP_CHANNELS_HIGH_%0d", g), GROUP_CHANNELS + 16'(2 * g + 1), 32'(3 - g % 4));
    end

    // gaps of each page, writes to read-only registers and to gaps
    $display("  map walk: error answers");
    foreach (gaps[i]) begin
      expect_status($sformatf("read of 0x%04h", gaps[i]), 1'b0, gaps[i], '0, RING_ERROR);
    end
    foreach (read_only[i]) begin
      expect_status($sformatf("write to 0x%04h", read_only[i]), 1'b1, read_only[i], 32'hFFFF_FFFF, RING_ERROR);
    end
    expect_status("write to 0x0108", 1'b1, 16'h0108, 32'hFFFF_FFFF, RING_ERROR);
    expect_status("write to 0x0202", 1'b1, 16'h0202, 32'hFFFF_FFFF, RING_ERROR);
    expect_status("write to 0x0306", 1'b1, 16'h0306, 32'hFFFF_FFFF, RING_ERROR);
    expect_read("GROUP_CELLS_0 after the refused write", GROUP_CELLS, 0);
    expect_read("FLOW_DEFICIT after the refused write", FLOW_DEFICIT, 0);
  endtask

  // registers, error answers and the ring path, then the test pins
  task automatic run_registers();
    logic [31:0] value;
    longint words_before;
    $display("run: registers, error answers, messages passed on, test mode");
    u_modulator.hold_channels('1);
    power_up();

    // common registers
    u_ring.read(slice_node, IDENTITY, value);
    check_value("IDENTITY", value, {16'h4450, 8'(dpe_pkg::BONDING_GROUPS), 8'h01});
    u_ring.read(slice_node, STATUS, value);
    check_value("STATUS", value, 1);
    u_ring.read(slice_node, SCRATCH, value);
    check_value("SCRATCH at reset", value, 0);
    u_ring.write(slice_node, SCRATCH, 32'hA5C3_0F96);
    u_ring.read(slice_node, SCRATCH, value);
    check_value("SCRATCH", value, 32'hA5C3_0F96);
    u_ring.read(slice_node, SNAPSHOT, value);
    check_value("SNAPSHOT read", value, 0);
    expect_status("write of 0 to SNAPSHOT", 1'b1, SNAPSHOT, 32'd0, RING_DONE);
    expect_status("write to IDENTITY", 1'b1, IDENTITY, 32'hFFFF_FFFF, RING_ERROR);
    expect_status("write to STATUS", 1'b1, STATUS, 32'd0, RING_ERROR);
    expect_status("read of 0x0004", 1'b0, 16'h0004, '0, RING_ERROR);
    expect_status("read of 0x00FF", 1'b0, 16'h00FF, '0, RING_ERROR);
    expect_status("read of 0x0400", 1'b0, 16'h0400, '0, RING_ERROR);
    expect_status("write to 0xFF03", 1'b1, 16'hFF03, 32'd1, RING_ERROR);
    u_ring.read(slice_node, IDENTITY, value);
    check_value("IDENTITY after the refused write", value, {16'h4450, 8'(dpe_pkg::BONDING_GROUPS), 8'h01});
    u_ring.read(slice_node, SCRATCH, value);
    check_value("SCRATCH after the refused writes", value, 32'hA5C3_0F96);
    walk_map();

    // unit registers at their reset values, and refused accesses
    u_ring.read(slice_node, TIME_UNIT, value);
    check_value("TIME_UNIT at reset", value, 32'h07FF);
    u_ring.write(slice_node, TIME_UNIT, 32'd3);
    u_ring.read(slice_node, TIME_UNIT, value);
    check_value("TIME_UNIT after a write of 3", value, 7);
    u_ring.read(slice_node, FREE_CELLS, value);
    check_value("FREE_CELLS", value, CELLS);
    u_ring.read(slice_node, QUEUE_FREE, value);
    check_value("QUEUE_FREE", value, CELLS);
    snapshot();
    u_ring.read(slice_node, QUEUE_LOW, value);
    check_value("QUEUE_LOW", value, CELLS);
    u_ring.read(slice_node, CELL_WAITS, value);
    check_value("CELL_WAITS", value, 0);
    u_ring.read(slice_node, GROUPS, value);
    check_value("GROUPS", value, dpe_pkg::BONDING_GROUPS);
    expect_status("write to FREE_CELLS", 1'b1, FREE_CELLS, 32'd1, RING_ERROR);
    expect_status("write to TOKENS", 1'b1, SHAPER_TOKENS, 32'd1, RING_ERROR);
    expect_status("write to CONFORMING", 1'b1, CONFORMING, 32'd1, RING_ERROR);
    expect_status("read of 0x0107", 1'b0, 16'h0107, '0, RING_ERROR);
    expect_status("write to QUEUE_FREE", 1'b1, QUEUE_FREE, 32'd1, RING_ERROR);
    expect_status("write to ENQUEUED", 1'b1, ENQUEUED, 32'd1, RING_ERROR);
    expect_status("write to GROUPS", 1'b1, GROUPS, 32'd1, RING_ERROR);
    expect_status("write to CREDIT_0", 1'b1, CREDIT, 32'd1, RING_ERROR);
    expect_status("FLOW_COMMAND with operation 0", 1'b1, FLOW_COMMAND, 32'h0000_0007, RING_ERROR);
    u_ring.write(slice_node, FLOW_QUANTUM, 32'd1999);
    expect_status("write command with a quantum of 1,999", 1'b1, FLOW_COMMAND, 32'h0002_0007, RING_ERROR);
    u_ring.forget(slice_node);
    expect_status($sformatf("write to GROUP_LIMIT_%0d", dpe_pkg::BONDING_GROUPS), 1'b1,
                  GROUP_LIMIT + 16'(dpe_pkg::BONDING_GROUPS), 32'd10, RING_ERROR);

    // group limits and every row of the group map read back as written
    for (int g = 0; g < dpe_pkg::BONDING_GROUPS; g++) begin
      u_ring.read(slice_node, GROUP_LIMIT + 16'(g), value);
      check_value($sformatf("GROUP_LIMIT_%0d at reset", g), value, CELLS);
      u_ring.write(slice_node, GROUP_LIMIT + 16'(g), 32'(100 + g));
    end
    for (int g = 0; g < dpe_pkg::BONDING_GROUPS; g++) begin
      u_ring.read(slice_node, GROUP_LIMIT + 16'(g), value);
      check_value($sformatf("GROUP_LIMIT_%0d", g), value, 32'(100 + g));
    end

    // A read of each row follows the write of the next, so that a row that
    // takes any write data shows it.
    u_ring.read(slice_node, FLOW_GROUPS + 16'd31, value);
    check_value("FLOW_GROUPS_31 at reset", value, 0);
    for (int row = 0; row < 32; row++) begin
      u_ring.write(slice_node, FLOW_GROUPS + 16'(row), map_row(row));
      if (row > 0) begin
        u_ring.read(slice_node, FLOW_GROUPS + 16'(row - 1), value);
        check_value($sformatf("FLOW_GROUPS_%0d", row - 1), value, map_row(row - 1));
      end
    end
    expect_status("FLOW_GROUPS_31 naming a group beyond the count", 1'b1, FLOW_GROUPS + 16'd31,
                  32'h0000_0F00, RING_ERROR);
    u_ring.read(slice_node, FLOW_GROUPS + 16'd31, value);
    check_value("FLOW_GROUPS_31 after the refused write", value, map_row(31));

    // messages for other nodes, commands 00 and 11 and responses pass on
    expect_passed("read for node 2", ring_header(2'b01, 3'd2, SCRATCH), 32'h0000_0000);
    expect_passed("write for node 4", ring_header(2'b10, 3'd4, SCRATCH), 32'h1234_5678);
    expect_passed("command 00 for node 1", ring_header(2'b00, 3'd1, SCRATCH), 32'h0BAD_0001);
    expect_passed("command 11 for node 1", ring_header(2'b11, 3'd1, SCRATCH), 32'h0BAD_0002);
    expect_passed("response for node 1", ring_header(2'b01, 3'd1, SCRATCH) | 32'h0400_0000, 32'h0BAD_0003);

    // a lone request header is dropped unanswered
    words_before = u_ring.words_out;
    u_ring.send.push_back(ring_header(2'b10, 3'd1, SCRATCH));
    repeat (60) @(posedge ring_clk);
    if (u_ring.words_out != words_before) begin
      fail($sformatf("a lone request header was answered with %0d words", u_ring.words_out - words_before));
    end
    u_ring.read(slice_node, SCRATCH, value);
    check_value("SCRATCH after a lone header", value, 32'hA5C3_0F96);
    check_test_mode();
  endtask

  // With test_mode high, rst_n reaches the logic without the synchronizer.
  task automatic check_test_mode();
    logic [31:0] value;
    logic [1:0] status;
    @(negedge clk);
    test_mode = 1'b1;
    repeat (16) @(posedge clk);
    if (!disp_ready) begin
      fail("disp_ready low in test mode with rst_n high");
    end
    u_ring.read(slice_node, SCRATCH, value);
    check_value("SCRATCH in test mode", value, 32'hA5C3_0F96);

    // the first edge after rst_n falls resets the registers
    u_resets.clk_assert();
    reset_applied = 1'b1;
    u_modulator.quiet();
    u_ring.forget_all();
    @(posedge clk);
    @(negedge clk);
    if (disp_ready) begin
      fail("disp_ready still high one edge after rst_n fell in test mode");
    end
    ready_forbidden = 1'b1;
    repeat (8) @(posedge clk);
    u_resets.clk_release();
    reset_release_cycle = cycle;
    wait_sweep();
    $display("  test mode: reset one edge after rst_n fell, sweep ended %0d cycles after release", sweep_cycles);
    u_ring.read(slice_node, SCRATCH, value);
    check_value("SCRATCH after the test mode reset", value, 0);

    // the ring pin holds the ring side in reset directly as well
    u_resets.ring_assert();
    repeat (2) @(posedge ring_clk);
    u_ring.access(1'b1, slice_node, SCRATCH, 32'h5A5A_0001, status, value, 0, 40);
    if (status != 2'b11) begin
      fail($sformatf("a write was answered with status %0d while ring_rst_n was low in test mode", status));
    end
    u_resets.ring_release();
    u_ring.forget_all();
    repeat (4) @(posedge ring_clk);
    u_ring.read(slice_node, SCRATCH, value);
    check_value("SCRATCH after a write sent during a test mode ring reset", value, 0);
    $display("  test mode: a write sent while ring_rst_n was low was lost");
    @(negedge clk);
    test_mode = 1'b0;
  endtask

  // ring reset alone, held for some ring cycles
  task automatic ring_reset(input int hold_cycles);
    u_resets.ring_assert();
    repeat (hold_cycles) @(posedge ring_clk);
    u_ring.clear();
    u_resets.ring_release();
  endtask

  // R5: ring reset alone in mid-traffic, met at points across a table command
  task automatic run_ring_reset();
    logic [31:0] state;
    logic [1:0] status;
    logic [31:0] value;
    logic [31:0] rate;
    logic [31:0] depth;
    logic [31:0] tokens;
    logic [31:0] stamp;
    logic [15:0] old_rate;
    logic [7:0] old_depth;
    state = 32'h2468_1357;
    $display("run: ring reset alone in mid-traffic");
    power_up();
    program_open_flows(0, 7, 4);
    u_ring.set_bucket(slice_node, 17, 16'h0200, 8'd4);
    old_rate = 16'h0200;
    old_depth = 8'd4;
    push_mixed(16000, 0, 8, state);
    repeat (500) @(posedge clk);

    // the traffic must not notice any of this
    for (int step = 0; step < 8; step++) begin
      u_ring.write(slice_node, SHAPER_RATE, 32'h0300 + 32'(step));
      u_ring.write(slice_node, SHAPER_DEPTH, 32'd5);
      u_ring.post(1'b1, slice_node, SHAPER_COMMAND, 32'h0001_0011);
      repeat (step) @(posedge ring_clk);
      ring_reset(3);

      // an access in the first ring cycle after the reset may meet the synchronizer
      u_ring.access(1'b0, slice_node, SHAPER_RATE, '0, status, value, 0, 40);
      if (status != RING_LOST && status != RING_DONE) begin
        fail($sformatf("first access after a ring reset answered status %0d", status));
      end
      $display("  step %0d: first access after the ring reset %s", step, status == RING_DONE ? "served" : "not seen");

      // entry 17 old or new, flow 0 untouched
      u_ring.get_bucket(slice_node, 17, rate, depth, tokens, stamp);
      if (!((rate == 32'(old_rate) && depth == 32'(old_depth)) || (rate == 32'h0300 + 32'(step) && depth == 5))) begin
        fail($sformatf("flow 17 after a ring reset at step %0d: rate %04h depth %0d", step, rate, depth));
      end
      old_rate = rate[15:0];
      old_depth = depth[7:0];
      u_ring.get_bucket(slice_node, 0, rate, depth, tokens, stamp);
      check_value($sformatf("flow 0 RATE after step %0d", step), rate, 32'hFFFF);
      check_value($sformatf("flow 0 DEPTH after step %0d", step), depth, 8);
    end
    first_access_after_release();
    drain(40000);
    check_counters();
    slow_core_accesses();
  endtask

  // R5 with clk at about a quarter of ring_clk, as before the core clock is at
  // speed. A SCRATCH write is cut by a ring reset 0 to 15 ring cycles after it
  // is sent, so that the clk side is still serving it when the next request
  // comes. That request must get its own answer.
  task automatic slow_core_accesses();
    logic [1:0] status;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] data;
    logic [31:0] identity;
    int served;
    real core_period;
    identity = {16'h4450, 8'(dpe_pkg::BONDING_GROUPS), 8'h01};
    $display("  clk period 41.1 ns: SCRATCH writes cut by a ring reset");
    core_period = u_clocks.period_ns;
    u_clocks.period_ns = 41.1;
    repeat (4) @(posedge clk);
    served = 0;
    for (int step = 0; step < 16; step++) begin
      previous = 32'h5100_0000 + 32'(step);
      data = 32'h5200_0000 + 32'(step);
      u_ring.write(slice_node, SCRATCH, previous);
      u_ring.post(1'b1, slice_node, SCRATCH, data);
      repeat (step) @(posedge ring_clk);
      ring_reset(3);
      repeat (3) @(posedge ring_clk);

      // the next request reads IDENTITY, never the cut write's answer
      u_ring.access(1'b0, slice_node, IDENTITY, '0, status, value);
      if (status != RING_DONE) begin
        fail($sformatf("IDENTITY read after the ring reset at step %0d answered status %0d", step, status));
      end else if (value != identity) begin
        fail($sformatf("IDENTITY read after the ring reset at step %0d gave %08h", step, value));
      end

      // the cut write took effect whole or not at all
      u_ring.read(slice_node, SCRATCH, value);
      if (value == data) begin
        served++;
      end else if (value != previous) begin
        fail($sformatf("SCRATCH after the cut write at step %0d: %08h", step, value));
      end
    end
    $display("  %0d of 16 cut writes took effect", served);
    u_clocks.period_ns = core_period;
    repeat (4) @(posedge clk);
  endtask

  // A SCRATCH write driven 1 to 3 ring cycles after ring_rst_n rises. The
  // synchronizer holds the node in reset for two or three edges, so only the
  // header sampled at the fourth edge must be served.
  task automatic first_access_after_release();
    logic [1:0] status;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] data;
    int judged;
    for (int delay = 1; delay <= 3; delay++) begin
      u_ring.read(slice_node, SCRATCH, previous);
      data = 32'h00C0_0010 + 32'(delay);
      ring_reset(3);
      repeat (delay - 1) @(negedge ring_clk);
      u_ring.access(1'b1, slice_node, SCRATCH, data, status, value, 0, 40);
      if (status == RING_DONE) begin
        $display("  write driven %0d ring cycles after the release served", delay);
      end else begin
        $display("  write driven %0d ring cycles after the release not seen", delay);
      end
      u_ring.read(slice_node, SCRATCH, value);
      if (status == RING_DONE) begin
        check_value("SCRATCH after the served write", value, data);
      end else begin
        check_value("SCRATCH after the lost write", value, previous);
      end
      judged = inject_first ? delay + 2 : delay;
      if (status != RING_DONE && status != RING_LOST) begin
        fail($sformatf("write %0d ring cycles after the release answered status %0d", delay, status));
      end else if (judged >= 3 && status != RING_DONE) begin
        fail($sformatf("write %0d ring cycles after the release was not served", delay));
      end
    end
  endtask

  // R4: group 0's only channel gets no credit, the other groups keep sending
  task automatic run_starve();
    logic [31:0] state;
    logic [31:0] value;
    state = 32'h0F0F_1234;
    $display("run: channel 0 starved, group 0 limited to 64 cells");
    u_modulator.hold_channels(34'h1);
    power_up();
    set_time_unit(16);
    set_group(0, 34'h1, 64);
    for (int g = 1; g < 4; g++) begin
      set_group(g, group_channels(g), CELLS);
    end
    program_flows(0, 7, 4, 16'hFFFF, 8'd8);
    repeat (64) @(posedge clk);
    push_mixed(20000, 0, 8, state);
    u_source.wait_idle();
    wait_verdicts();
    repeat (2000) @(posedge clk);

    // every frame of the fed groups admitted and sent, group 0 held at its limit
    for (int f = 0; f < 8; f++) begin
      if (flow_group[f] != 0 && flow_conform[f] != flow_verdicts[f]) begin
        fail($sformatf("flow %0d of group %0d: %0d of %0d frames admitted while channel 0 starved", f,
                       flow_group[f], flow_conform[f], flow_verdicts[f]));
      end
      if (flow_group[f] != 0 && u_modulator.flow_frames[f] != flow_conform[f]) begin
        fail($sformatf("flow %0d: %0d frames sent of %0d admitted", f, u_modulator.flow_frames[f],
                       flow_conform[f]));
      end
    end
    u_ring.read(slice_node, GROUP_CELLS, value);
    $display("  group 0 holds %0d cells", value);
    if (value > 64) begin
      fail($sformatf("GROUP_CELLS_0 %0d above its limit of 64", value));
    end
    snapshot();
    u_ring.read(slice_node, GROUP_DROPS, value);
    if (value == 0) begin
      fail("no frame dropped by group 0's limit");
    end
    u_ring.read(slice_node, CELL_DROPS, value);
    check_value("CELL_DROPS", value, 0);

    // credit for channel 0 at last: group 0's frames leave intact
    u_modulator.hold_channels('0);
    drain(40000);
    check_counters();
  endtask

  // R8: a flow left idle long enough that only the refresh can fill its bucket
  task automatic run_idle_wrap();
    int burst_conform;
    int idle_cycles;
    logic [31:0] rate;
    logic [31:0] depth;
    logic [31:0] tokens;
    logic [31:0] stamp;
    if (!$value$plusargs("idle=%d", idle_cycles)) begin
      idle_cycles = 12000;
    end
    $display("run: flow 2 idle for %0d cycles at the shortest time unit", idle_cycles);
    power_up();
    set_time_unit(8);
    u_ring.read(slice_node, TIME_UNIT, rate);
    check_value("TIME_UNIT", rate, 7);
    set_groups(1);
    flow_group[2] = 0;

    // one byte a unit fills the 1,024-byte bucket in 1,024 units, four times the refill's clamp
    program_flow(2, 16'd16, 8'd1, 0);
    repeat (9000) @(posedge clk);
    u_ring.get_bucket(slice_node, 2, rate, depth, tokens, stamp);
    check_value("TOKENS of flow 2 after 1,100 units", tokens, 32'd16384);

    // empty the bucket, then leave the flow alone
    push_frames(14, 2, 1, 100);
    wait_verdicts();
    $display("  first burst: %0d of 14 frames conform", flow_conform[2]);
    repeat (idle_cycles) @(posedge clk);
    burst_conform = flow_conform[2];
    push_frames(14, 2, 1, 100);
    wait_verdicts();
    burst_conform = flow_conform[2] - burst_conform;
    $display("  burst after %0d idle cycles: %0d of 14 frames conform", idle_cycles, burst_conform);
    if (burst_conform < 10) begin
      fail($sformatf("only %0d frames of 100 bytes conform from a full 1,024-byte bucket", burst_conform));
    end
    drain(20000);
    check_counters();
  endtask

  function automatic void check_value(input string name, input logic [31:0] value, input logic [31:0] expected);
    logic [31:0] wanted;
    wanted = inject_count ? expected + 32'd1 : expected;
    if (value != wanted) begin
      fail($sformatf("%s reads %0d, expected %0d", name, value, wanted));
    end else begin
      $display("  %s = %0d", name, value);
    end
  endfunction

  // counters against the verdicts and frames seen at the pins
  task automatic check_counters();
    logic [31:0] value;
    logic [31:0] drops;
    logic [31:0] part;
    snapshot();
    u_ring.read(slice_node, CONFORMING, value);
    check_value("CONFORMING", value, 32'(verdicts_conform - base_conform));
    drops = '0;
    u_ring.read(slice_node, TOKEN_DROPS, part);
    drops += part;
    u_ring.read(slice_node, CELL_DROPS, part);
    drops += part;
    u_ring.read(slice_node, GROUP_DROPS, part);
    drops += part;
    check_value("drop counters together", drops, 32'(verdicts - base_verdicts - (verdicts_conform - base_conform)));
    u_ring.read(slice_node, FRAMES_SENT, value);
    check_value("FRAMES_SENT", value, 32'(u_modulator.frames_received - base_frames));
    u_ring.read(slice_node, WORDS_SENT, value);
    check_value("WORDS_SENT", value, 32'(u_modulator.words_received - base_words));
    u_ring.read(slice_node, ENQUEUED, value);
    check_value("ENQUEUED", value, 32'(verdicts_conform - base_conform));
  endtask

  task automatic snapshot();
    u_ring.write(slice_node, SNAPSHOT, 32'd1);
  endtask

  // end of run: figures and verdict
  task automatic finish_run();
    real ingress_rate;
    $display("  %0d verdicts, %0d conforming, %0d checked against the reference, %0d either way",
             verdicts, verdicts_conform, u_admission.checked, u_admission.unchecked);
    $display("  %0d frames sent, %0d discarded at credit_init", u_modulator.frames_received,
             u_modulator.frames_discarded);
    if (u_source.cycles_valid > 0) begin
      ingress_rate = real'(u_source.words_taken) / real'(u_source.cycles_valid);
      $display("FIGURE ingress_words_per_cycle %0.4f", ingress_rate);
    end
    if (egress_measured) begin
      $display("FIGURE egress_words_per_cycle %0.4f", egress_rate_min);
    end
    $display("FIGURE decision_latency_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", cycle);
    errors += u_modulator.errors + u_ring.errors + u_admission.errors + u_scan.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Carry out these two runs in processes of their own, and call the main
  // process's runs from one place outside any loop. The simulator builds each
  // process as one function, and the main one is already so large that the
  // bench's build took about three times as long with these runs inside it.
  bit many_flows_go = 1'b0;
  bit drr_deficit_go = 1'b0;

  initial begin
    wait (many_flows_go);
    run_many_flows();
    many_flows_go = 1'b0;
  end

  initial begin
    wait (drr_deficit_go);
    run_drr_deficit();
    drr_deficit_go = 1'b0;
  end

  // one run of the list
  task automatic run_part(input string name);
    // Give each channel a buffer of its own size, so that a credit taken from
    // the wrong counter shows when the port is quiet.
    u_modulator.set_buffer(64, 1);
    case (name)
      "workload": run_workload();
      "lengths": begin
        run_length(33);
        foreach (length_steps[i]) begin
          run_length(length_steps[i], 1'b0);
        end
        run_length(40, 1'b0);
        run_length(68, 1'b0);

        // Start the longest frames from a power-up, because from a drained
        // slice the third frame after the release can find too few cells.
        run_length(2000);
      end
      "length_pairs": run_length_pairs();
      "back_to_back": run_back_to_back();
      "ring_phase": run_ring_phase();
      "clk_reset": run_clk_reset();
      "ring_reset": run_ring_reset();
      "starve": run_starve();
      "idle_wrap": run_idle_wrap();
      "registers": run_registers();
      "credit_init": run_credit_init();
      "group_change": run_group_change();
      default: run_apart(name);
    endcase
  endtask

  // one run of its own process
  task automatic run_apart(input string name);
    u_modulator.set_buffer(64, 1);
    case (name)
      "many_flows": begin
        many_flows_go = 1'b1;
        wait (!many_flows_go);
      end
      "drr_deficit": begin
        drr_deficit_go = 1'b1;
        wait (!drr_deficit_go);
      end
      default: fail($sformatf("unknown test %s, or one that cannot follow another in a list", name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    @(posedge clk);
    $display("dpe_slice_tb: test %s, clk period %0.3f ns", test_name, u_clocks.period_ns);
    if (crc16_check_value() != 16'h906E) begin
      fail($sformatf("HCS reference gives %04h for the check string", crc16_check_value()));
    end
    // A list of runs separated by commas runs each in turn, each from its own
    // power-up. Only the runs of their own processes may follow the first.
    begin
      string names[$];
      int first;
      first = 0;
      for (int k = 0; k <= test_name.len(); k++) begin
        if (k == test_name.len() || test_name[k] == ",") begin
          names.push_back(test_name.substr(first, k - 1));
          first = k + 1;
        end
      end
      run_part(names[0]);
      for (int k = 1; k < names.size(); k++) begin
        run_apart(names[k]);
      end
    end
    finish_run();
  end

endmodule
