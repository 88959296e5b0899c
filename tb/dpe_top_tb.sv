`timescale 1ns / 1ps
// Top-level testbench
module dpe_top_tb;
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
  logic ingress_valid;
  logic ingress_ready;
  logic [63:0] ingress_data;
  logic ingress_start;
  logic ingress_end;
  logic [10:0] ingress_bytes;
  logic [7:0] unused_flow;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic test_mode;
  logic scan_en;
  logic [4:0] scan_in;
  logic [4:0] scan_out;
  logic [3:0] mod_valid;
  logic [63:0] mod_data[4];
  logic [3:0] mod_start;
  logic [3:0] mod_end;
  logic [2:0] mod_last_bytes[4];
  logic [5:0] mod_channel[4];
  logic [3:0] mod_credit_init;
  logic [3:0] mod_credit_valid;
  logic [5:0] mod_credit_channel[4];
  logic [7:0] mod_credit_blocks[4];
  logic source_taken;
  frame_t source_frame;
  bit stray_active;

  dpe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ingress_valid(ingress_valid | stray_active),
    .ingress_ready(ingress_ready),
    .ingress_data(ingress_data),
    .ingress_start(ingress_start & !stray_active),
    .ingress_end(ingress_end & !stray_active),
    .ingress_bytes(ingress_bytes),
    .mod0_valid(mod_valid[0]),
    .mod0_data(mod_data[0]),
    .mod0_start(mod_start[0]),
    .mod0_end(mod_end[0]),
    .mod0_last_bytes(mod_last_bytes[0]),
    .mod0_channel(mod_channel[0]),
    .mod0_credit_init(mod_credit_init[0]),
    .mod0_credit_valid(mod_credit_valid[0]),
    .mod0_credit_channel(mod_credit_channel[0]),
    .mod0_credit_blocks(mod_credit_blocks[0]),
    .mod1_valid(mod_valid[1]),
    .mod1_data(mod_data[1]),
    .mod1_start(mod_start[1]),
    .mod1_end(mod_end[1]),
    .mod1_last_bytes(mod_last_bytes[1]),
    .mod1_channel(mod_channel[1]),
    .mod1_credit_init(mod_credit_init[1]),
    .mod1_credit_valid(mod_credit_valid[1]),
    .mod1_credit_channel(mod_credit_channel[1]),
    .mod1_credit_blocks(mod_credit_blocks[1]),
    .mod2_valid(mod_valid[2]),
    .mod2_data(mod_data[2]),
    .mod2_start(mod_start[2]),
    .mod2_end(mod_end[2]),
    .mod2_last_bytes(mod_last_bytes[2]),
    .mod2_channel(mod_channel[2]),
    .mod2_credit_init(mod_credit_init[2]),
    .mod2_credit_valid(mod_credit_valid[2]),
    .mod2_credit_channel(mod_credit_channel[2]),
    .mod2_credit_blocks(mod_credit_blocks[2]),
    .mod3_valid(mod_valid[3]),
    .mod3_data(mod_data[3]),
    .mod3_start(mod_start[3]),
    .mod3_end(mod_end[3]),
    .mod3_last_bytes(mod_last_bytes[3]),
    .mod3_channel(mod_channel[3]),
    .mod3_credit_init(mod_credit_init[3]),
    .mod3_credit_valid(mod_credit_valid[3]),
    .mod3_credit_channel(mod_credit_channel[3]),
    .mod3_credit_blocks(mod_credit_blocks[3]),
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

  bench_scan u_scan (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bench_source #(.SEED(32'h1357_2468), .LATE_READY(1'b1)) u_source (
    .clk(clk),
    .valid(ingress_valid),
    .ready(ingress_ready),
    .data(ingress_data),
    .start(ingress_start),
    .frame_end(ingress_end),
    .bytes(ingress_bytes),
    .flow(unused_flow),
    .taken(source_taken),
    .current(source_frame)
  );

  for (genvar p = 0; p < 4; p++) begin : g_port
    bench_modulator #(.PORT(p)) u_modulator (
      .clk(clk),
      .mod_valid(mod_valid[p]),
      .mod_data(mod_data[p]),
      .mod_start(mod_start[p]),
      .mod_end(mod_end[p]),
      .mod_last_bytes(mod_last_bytes[p]),
      .mod_channel(mod_channel[p]),
      .mod_credit_init(mod_credit_init[p]),
      .mod_credit_valid(mod_credit_valid[p]),
      .mod_credit_channel(mod_credit_channel[p]),
      .mod_credit_blocks(mod_credit_blocks[p])
    );
  end

  bench_ring_master u_ring (
    .ring_clk(ring_clk),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // run state
  string test_name;
  int errors;
  longint cycle;
  logic [31:0] serial;
  bit ready_forbidden;
  longint ready_low_cycles;
  longint reset_release_cycle;
  bit inject_count;
  bit inject_cut;
  longint run_limit;

  // scan shift: samples of each chain, and where scan_out follows scan_in
  bit in_scan;
  int frozen_model_errors;
  longint scan_samples[5] = '{default: 0};
  logic [63:0] scan_in_window[5] = '{default: '0};
  logic [63:0] scan_out_window[5] = '{default: '0};
  longint scan_seen[5][logic [63:0]];
  longint scan_delay[5] = '{default: 0};
  bit scan_inverted[5] = '{default: 1'b0};
  bit scan_found[5] = '{default: 1'b0};

  // keys installed in the classifier and where
  logic [9:0] key_flow[logic [60:0]];
  bit key_in_overflow[logic [60:0]];
  bit way_used[4][256];
  int overflow_used;

  // flows programmed at the slices, and frames whose fault shows after they leave
  bit flow_open[4][256];
  bit late_fault[logic [31:0]];
  bit either_fault[logic [31:0]];

  // what the frames taken so far should have done
  longint expect_hits;
  longint expect_overflow_hits;
  longint expect_misses;
  longint expect_length_drops;
  longint expect_malformed;
  longint expect_frames;
  longint expect_words;
  longint expect_cut;
  longint expect_either[4];
  longint expect_dispatched[4];
  longint expect_conforming[4];
  longint expect_dropped[4];

  // longest chains the interface allows, in flops
  localparam longint SCAN_CHAIN_FLOPS = 16384;
  localparam longint SCAN_RING_FLOPS = 2048;

  // idle cycles after a frame, enough for the frame FIFO to empty
  localparam int IDLE_GAP_CYCLES = 6;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    stray_active = 1'b0;
    errors = 0;
    cycle = 0;
    serial = 0;
    ready_forbidden = 1'b1;
    ready_low_cycles = 0;
    reset_release_cycle = 0;
    overflow_used = 0;
    inject_count = $test$plusargs("inject=count");
    inject_cut = $test$plusargs("inject=ring_cut");
    run_limit = 0;
    in_scan = 1'b0;
    frozen_model_errors = 0;
    clear_expectations();
  end


  task automatic clear_expectations();
    expect_hits = 0;
    expect_overflow_hits = 0;
    expect_misses = 0;
    expect_length_drops = 0;
    expect_malformed = 0;
    expect_frames = 0;
    expect_words = 0;
    expect_cut = 0;
    for (int p = 0; p < 4; p++) begin
      expect_either[p] = 0;
      expect_dispatched[p] = 0;
      expect_conforming[p] = 0;
      expect_dropped[p] = 0;
    end
  endtask

  // per-port calls into the modulator models
  task automatic port_expect(input int port, input frame_t frame);
    case (port)
      0: g_port[0].u_modulator.expect_frame(frame);
      1: g_port[1].u_modulator.expect_frame(frame);
      2: g_port[2].u_modulator.expect_frame(frame);
      default: g_port[3].u_modulator.expect_frame(frame);
    endcase
  endtask

  task automatic port_set_flow(input int port, input int flow, input logic [19:0] dsid, input int group);
    case (port)
      0: g_port[0].u_modulator.set_flow(flow, dsid, '0, group);
      1: g_port[1].u_modulator.set_flow(flow, dsid, '0, group);
      2: g_port[2].u_modulator.set_flow(flow, dsid, '0, group);
      default: g_port[3].u_modulator.set_flow(flow, dsid, '0, group);
    endcase
  endtask

  task automatic port_set_channels(input int port, input int group, input logic [33:0] channels);
    case (port)
      0: g_port[0].u_modulator.set_group_channels(group, channels);
      1: g_port[1].u_modulator.set_group_channels(group, channels);
      2: g_port[2].u_modulator.set_group_channels(group, channels);
      default: g_port[3].u_modulator.set_group_channels(group, channels);
    endcase
  endtask

  task automatic ports_quiet();
    g_port[0].u_modulator.quiet();
    g_port[1].u_modulator.quiet();
    g_port[2].u_modulator.quiet();
    g_port[3].u_modulator.quiet();
  endtask

  function automatic int ports_outstanding();
    return g_port[0].u_modulator.outstanding() + g_port[1].u_modulator.outstanding() +
           g_port[2].u_modulator.outstanding() + g_port[3].u_modulator.outstanding();
  endfunction

  task automatic ports_check_drained();
    g_port[0].u_modulator.check_drained();
    g_port[1].u_modulator.check_drained();
    g_port[2].u_modulator.check_drained();
    g_port[3].u_modulator.check_drained();
  endtask

  function automatic int ports_errors();
    return g_port[0].u_modulator.errors + g_port[1].u_modulator.errors + g_port[2].u_modulator.errors +
           g_port[3].u_modulator.errors;
  endfunction

  // Take the models' errors as they stood when scan shift began, because
  // shifting fills the design with scan data that reaches its outputs.
  function automatic int model_errors();
    if (in_scan) begin
      return frozen_model_errors;
    end
    return ports_errors() + u_ring.errors + u_scan.errors;
  endfunction

  function automatic longint ports_frames();
    return g_port[0].u_modulator.frames_received + g_port[1].u_modulator.frames_received +
           g_port[2].u_modulator.frames_received + g_port[3].u_modulator.frames_received;
  endfunction

  // what each frame taken at ingress should do
  always @(posedge clk) begin
    cycle++;

    // outputs hold no meaning until the reset has reached every register
    if (cycle > RESET_SETTLE_CYCLES && !in_scan) begin
      if (ready_forbidden && ingress_ready) begin
        fail("ingress_ready high during reset or the initialization sweep");
      end
      if (!ready_forbidden && !ingress_ready && u_source.queued() != 0) begin
        ready_low_cycles++;
      end
      if (source_taken) begin
        expect_words++;
      end
      if (source_taken && ingress_start) begin
        frame_t frame;
        logic [60:0] key;
        frame = source_frame;
        key = frame_key(frame);
        expect_frames++;

        // A word count fault that shows on the third word or later comes after
        // the lookup, which then counts as a hit or a miss.
        if (frame.claim < 11'd32 || frame.claim > 11'd2000) begin
          expect_length_drops++;
        end else begin
          int claimed;
          int sent;
          bit malformed;
          bit cut;
          claimed = ingress_words(int'(frame.claim));
          sent = ingress_words(int'(frame.length));
          malformed = (claimed != sent);
          cut = malformed && late_fault.exists(frame.serial);
          if (malformed) begin
            expect_malformed++;
          end
          if (!malformed || (claimed < sent ? claimed : sent) >= 3) begin
            if (key_flow.exists(key)) begin
              int port;
              int flow;
              port = int'(key_flow[key][9:8]);
              flow = int'(key_flow[key][7:0]);
              expect_hits++;
              if (key_in_overflow.exists(key)) begin
                expect_overflow_hits++;
              end

              // a cut frame leaves with exactly the words its length gives
              if (malformed && either_fault.exists(frame.serial)) begin
                expect_either[port]++;
              end else if (!malformed || cut) begin
                expect_dispatched[port]++;
                if (cut) begin
                  expect_cut++;
                end
                if (flow_open[port][flow]) begin
                  expect_conforming[port]++;
                  frame.port = 2'(port);
                  frame.flow = 8'(flow);
                  frame.length = frame.claim;
                  port_expect(port, frame);
                end else begin
                  expect_dropped[port]++;
                end
              end
            end else begin
              expect_misses++;
            end
          end
        end
      end
    end
  end

  // stop a run that has gone wrong early
  initial begin
    forever begin
      @(posedge clk);
      if (errors + model_errors() > 40) begin
        $display("ERROR: too many errors, run stopped");
        finish_run();
      end
    end
  end

  // Stop a run at about one and a half times its normal length, so that a
  // design that hangs fails long before the bench watchdog.
  initial begin
    forever begin
      @(posedge clk);
      if (run_limit > 0 && cycle > run_limit) begin
        fail($sformatf("run still going after %0d cycles, its limit", run_limit));
        finish_run();
      end
    end
  end

  // wait for every slice's mod_credit_init after a clk reset
  task automatic wait_sweep();
    longint limit;
    bit [3:0] seen;
    limit = cycle + 3000;
    seen = '0;
    while (seen != 4'hF && cycle < limit) begin
      @(posedge clk);
      seen |= mod_credit_init;
    end
    if (seen != 4'hF) begin
      fail($sformatf("mod_credit_init seen only on ports %b within 3,000 cycles", seen));
    end
    $display("  sweep ended %0d cycles after the reset", cycle - reset_release_cycle);

    // ingress_ready may rise once the slices are ready
    ready_forbidden = 1'b0;
    key_flow.delete();
    key_in_overflow.delete();
    for (int w = 0; w < 4; w++) begin
      for (int i = 0; i < 256; i++) begin
        way_used[w][i] = 1'b0;
      end
    end
    overflow_used = 0;
    for (int p = 0; p < 4; p++) begin
      for (int f = 0; f < 256; f++) begin
        flow_open[p][f] = 1'b0;
      end
    end
  endtask

  task automatic power_up();
    u_resets.power_up();
    reset_release_cycle = cycle;
    wait_sweep();
  endtask

  task automatic clk_reset(input int hold_cycles);
    u_resets.clk_assert();
    // the reset reaches the registers at the third edge
    repeat (4) @(posedge clk);
    ready_forbidden = 1'b1;
    ports_quiet();
    u_ring.forget_all();
    u_source.flush();
    repeat (hold_cycles) @(posedge clk);
    u_resets.clk_release();
    reset_release_cycle = cycle;
  endtask

  // rst_n low across exactly one edge, which the synchronizer turns into a reset of one edge
  task automatic short_clk_reset();
    u_resets.clk_assert();
    @(posedge clk);
    u_resets.clk_release();
    repeat (3) @(posedge clk);
    ready_forbidden = 1'b1;
    ports_quiet();
    u_ring.forget_all();
    reset_release_cycle = cycle;
    clear_expectations();
    wait_sweep();
  endtask

  task automatic ring_reset(input int hold_cycles);
    u_resets.ring_assert();
    repeat (hold_cycles) @(posedge ring_clk);
    u_ring.clear();
    u_resets.ring_release();
  endtask

  // key of flow f of a port: MAC from both, VLAN tag on odd flows
  function automatic logic [60:0] flow_key(input int port, input int flow);
    logic [60:0] key;
    key[47:0] = {8'h02, 8'h5A, 8'(port), 8'(flow), 8'(port * 37 + flow * 11), 8'(flow * 3)};
    key[60] = flow[0];
    key[59:48] = flow[0] ? 12'd100 : 12'h000;
    return key;
  endfunction

  // install a key in the first way with a free index, else the overflow table
  task automatic install_key(input logic [60:0] key, input logic [9:0] flow);
    for (int w = 0; w < 4; w++) begin
      int index;
      index = int'(way_index(key, w));
      if (!way_used[w][index]) begin
        u_ring.set_class_entry(w, index, key, 1'b1, flow);
        way_used[w][index] = 1'b1;
        key_flow[key] = flow;
        return;
      end
    end
    u_ring.set_class_entry(4, overflow_used, key, 1'b1, flow);
    overflow_used++;
    key_flow[key] = flow;
    key_in_overflow[key] = 1'b1;
  endtask

  function automatic frame_t make_frame(input logic [60:0] key, input int length, input int claim);
    frame_t frame;
    serial++;
    frame.serial = serial;
    frame.length = 11'(length);
    frame.claim = 11'(claim);
    frame.port = 2'd0;
    frame.flow = 8'(serial);
    frame.dmac = key[47:0];
    frame.vlan_tagged = key[60];
    frame.vid = key[59:48];
    return frame;
  endfunction

  // the key of flow 0 of a port, tagged on ports 1 and 3
  function automatic logic [60:0] port_key(input int port);
    logic [60:0] key;
    key = flow_key(port, 0);
    key[60] = port[0];
    key[59:48] = port[0] ? 12'd100 : 12'h000;
    return key;
  endfunction

  // frames for random ports below the count, about the given number of words
  task automatic push_ports(input int words, input int ports, inout logic [31:0] state);
    int pushed;
    pushed = 0;
    while (pushed < words) begin
      int length;
      length = random_length(state);
      state = next_random(state);
      u_source.push(make_frame(port_key(int'(state % ports)), length, length));
      pushed += ingress_words(length);
    end
  endtask

  task automatic drain(input int limit_cycles);
    longint limit;
    limit = cycle + limit_cycles;
    u_source.wait_idle();
    while (ports_outstanding() != 0 && cycle < limit) begin
      @(posedge clk);
    end
    repeat (16) @(posedge clk);
    ports_check_drained();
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

  // Node 0's counters against the frames sent, those that faults and open
  // flows move only when asked. Two frames that miss are sent after the
  // snapshot, and every counter must still read its snapshot value.
  task automatic check_counters(input bit all_counters = 1'b1, input bit with_words = 1'b0);
    logic [31:0] value;
    longint frames;
    longint length_drops;
    longint malformed;
    longint hits;
    longint misses;
    longint overflow_hits;
    longint dispatched[4];
    longint conforming[4];
    longint dropped[4];
    longint cut;
    longint either[4];
    longint left[4];
    longint words;
    u_ring.write(0, SNAPSHOT, 32'd1);
    frames = expect_frames;
    length_drops = expect_length_drops;
    malformed = expect_malformed;
    hits = expect_hits;
    misses = expect_misses;
    overflow_hits = expect_overflow_hits;
    dispatched = expect_dispatched;
    conforming = expect_conforming;
    dropped = expect_dropped;
    cut = expect_cut;
    either = expect_either;
    words = expect_words;
    send_key(mac_key(48'h02_5A_FE_ED_00_01, 1'b0, 12'h000), 40);
    send_key(mac_key(48'h02_5A_FE_ED_00_02, 1'b1, 12'd9), 64);

    u_ring.read(0, INGRESS_FRAMES, value);
    check_value("FRAMES", value, 32'(frames));
    if (all_counters) begin
      u_ring.read(0, LENGTH_DROPS, value);
      check_value("LENGTH_DROPS", value, 32'(length_drops));
      u_ring.read(0, MALFORMED, value);
      check_value("MALFORMED", value, 32'(malformed));
    end
    check_lookups(hits, misses, overflow_hits);
    for (int p = 0; p < 4; p++) begin
      u_ring.read(0, DISPATCHED + 16'(p), value);

      // Frames whose fault may or may not find them leaving go to a flow that
      // drops, and every one of them that was dispatched must count as cut.
      left[p] = 0;
      if (longint'(value) > dispatched[p] && longint'(value) <= dispatched[p] + either[p]) begin
        left[p] = longint'(value) - dispatched[p];
        $display("  %0d of %0d frames left for port %0d after their fault", left[p], either[p], p);
        cut += left[p];
        dropped[p] += left[p];
      end
      check_value($sformatf("DISPATCHED_%0d", p), value, 32'(dispatched[p] + left[p]));
      if (all_counters) begin
        u_ring.read(0, PORT_CONFORMING + 16'(p), value);
        check_value($sformatf("CONFORMING_%0d", p), value, 32'(conforming[p]));
      end
      u_ring.read(0, PORT_DROPPED + 16'(p), value);
      check_value($sformatf("DROPPED_%0d", p), value, 32'(dropped[p]));
    end
    if (all_counters) begin
      u_ring.read(0, CUT_FRAMES, value);
      check_value("CUT_FRAMES", value, 32'(cut));
    end

    // words at the pins, in runs whose source is never cut short by a reset
    if (with_words) begin
      u_ring.read(0, INGRESS_WORDS, value);
      check_value("WORDS", value, 32'(words));
      u_ring.read(0, STRAY_WORDS, value);
      check_value("STRAY_WORDS", value, 0);
    end
  endtask

  // sustained workload over all four ports
  task automatic run_workload();
    logic [31:0] state;
    state = 32'hFACE_0001;
    $display("run: workload, four ports, lengths 32 to 2,000 bytes, tagged and untagged keys");
    power_up();
    program_one_flow_each();
    for (int p = 0; p < 4; p++) begin
      install_key(port_key(p), 10'(256 * p));
    end
    push_ports(5000, 4, state);
    install_burst_keys();
    drain(40000);
    run_counter_burst();
    check_counters(1'b1, 1'b1);

    // In normal operation ingress_ready stays high. The source holds back
    // while it is low, so the ingress figure alone would not show it.
    if (ready_low_cycles != 0) begin
      fail($sformatf("ingress_ready low in %0d cycles with frames waiting", ready_low_cycles));
    end
  endtask


  // a flow of a port in group 0 on its channel set, open bucket
  task automatic open_flow(input int port, input int flow);
    logic [19:0] dsid;
    dsid = {4'h5, 2'(port), 6'h00, 8'(flow)};
    u_ring.write(port + 1, TIME_UNIT, 32'd15);
    u_ring.write(port + 1, GROUP_CHANNELS, 32'h0000_00FF);
    port_set_channels(port, 0, 34'h0_0000_00FF);
    u_ring.set_bucket(port + 1, flow, 16'hFFFF, 8'd8);
    u_ring.set_flow_entry(port + 1, flow, dsid, 14'd2000, 1'b0, '0);
    port_set_flow(port, flow, dsid, 0);
    flow_open[port][flow] = 1'b1;
  endtask

  // flow 0 on each port
  task automatic program_one_flow_each(input logic [3:0] ports = 4'hF);
    for (int p = 0; p < 4; p++) begin
      if (ports[p]) begin
        open_flow(p, 0);
      end
    end
    repeat (64) @(posedge clk);
  endtask

  // write a key into a chosen way at its index there
  task automatic place_key(input logic [60:0] key, input int way, input logic [9:0] flow);
    int index;
    index = int'(way_index(key, way));
    if (way_used[way][index]) begin
      fail($sformatf("bench: way %0d index %0d already holds a key", way, index));
    end
    u_ring.set_class_entry(way, index, key, 1'b1, flow);
    way_used[way][index] = 1'b1;
    key_flow[key] = flow;
  endtask

  // another key that lands on the same index as key in one way
  function automatic logic [60:0] rival_key(input logic [60:0] key, input int way, input logic [52:0] upper);
    logic [60:0] rival;
    rival = {upper, 8'h00};
    rival[7:0] = way_index(key, way) ^ way_index(rival, way);
    return rival;
  endfunction

  function automatic logic [60:0] mac_key(input logic [47:0] mac, input bit vlan_tagged, input logic [11:0] vid);
    return {vlan_tagged, vlan_tagged ? vid : 12'h000, mac};
  endfunction

  task automatic send_key(input logic [60:0] key, input int length);
    u_source.push(make_frame(key, length, length));
  endtask

  // hits in every way, misses, tagged and untagged keys, a full set spilling into the overflow table
  task automatic run_classify();
    logic [60:0] crowded;
    logic [60:0] rivals[4];
    logic [60:0] untagged;
    logic [60:0] tagged_key;
    logic [60:0] other_vlan;
    logic [31:0] value;
    $display("run: classification");

    // index folds against the specification's examples
    check_value("way 0 index of the tagged example key", 32'(way_index(61'h1064_001A_2B3C_4D5E, 0)), 32'h28);
    check_value("way 1 index of the tagged example key", 32'(way_index(61'h1064_001A_2B3C_4D5E, 1)), 32'h07);
    check_value("way 2 index of the tagged example key", 32'(way_index(61'h1064_001A_2B3C_4D5E, 2)), 32'h24);
    check_value("way 3 index of the tagged example key", 32'(way_index(61'h1064_001A_2B3C_4D5E, 3)), 32'h16);
    check_value("way 3 index of the second example key", 32'(way_index(61'h1F0E_D2C3_B4A5_9687, 3)), 32'hCA);
    power_up();
    program_one_flow_each(4'b0011);

    // INDEXES for a key written to the data registers
    u_ring.write(0, KEY_LOW, 32'h2B3C_4D5E);
    u_ring.write(0, KEY_HIGH, 32'h1064_001A);
    u_ring.read(0, INDEXES, value);
    check_value("INDEXES of the example key", value, 32'h1624_0728);
    u_ring.forget(0);

    // the same MAC untagged, tagged, and with another VLAN
    untagged = mac_key(48'h02_11_22_33_44_55, 1'b0, 12'h000);
    tagged_key = mac_key(48'h02_11_22_33_44_55, 1'b1, 12'd100);
    other_vlan = mac_key(48'h02_11_22_33_44_55, 1'b1, 12'd101);
    place_key(untagged, 0, 10'h000);
    place_key(tagged_key, 1, 10'h100);

    // a key whose four places are taken by four rivals goes to the overflow table
    crowded = mac_key(48'h02_AA_BB_CC_DD_EE, 1'b1, 12'd7);
    for (int w = 0; w < 4; w++) begin
      rivals[w] = rival_key(crowded, w, 53'h0A_5A5A_0000 + 53'(w * 4099));
      place_key(rivals[w], w, 10'(256 * (w % 2)));
    end
    u_ring.set_class_entry(4, 0, crowded, 1'b1, 10'h100);
    key_flow[crowded] = 10'h100;
    key_in_overflow[crowded] = 1'b1;

    // frames for each key, one unknown key and the other VLAN
    send_key(untagged, 64);
    send_key(tagged_key, 64);
    send_key(other_vlan, 64);
    for (int w = 0; w < 4; w++) begin
      send_key(rivals[w], 100 + w);
    end
    send_key(crowded, 200);
    send_key(mac_key(48'h02_DE_AD_BE_EF_00, 1'b0, 12'h000), 80);
    drain(20000);

    // take the tagged key out of way 1 and move the untagged one from way 0 to way 2
    u_ring.set_class_entry(1, int'(way_index(tagged_key, 1)), tagged_key, 1'b0, 10'h100);
    key_flow.delete(tagged_key);
    place_key(untagged, 2, 10'h000);
    u_ring.set_class_entry(0, int'(way_index(untagged, 0)), untagged, 1'b0, 10'h000);
    send_key(tagged_key, 64);
    send_key(untagged, 72);
    drain(20000);
    run_way_readback();
    run_lengths();
    check_counters(1'b1, 1'b1);
  endtask

  // frames outside 32 to 2,000 bytes and word counts that disagree with the length
  task automatic run_lengths();
    logic [60:0] key;
    $display("  frame length drops and malformed frames");
    key = flow_key(1, 0);
    install_key(key, 10'h100);
    send_key(key, 32);
    u_source.push(make_frame(key, 31, 31));
    send_key(key, 2000);
    u_source.push(make_frame(key, 2001, 2001));
    u_source.push(make_frame(key, 24, 24));
    send_key(key, 40);
    u_source.push(make_frame(key, 24, 40));
    u_source.push(make_frame(key, 48, 32));
    send_key(key, 33);
    u_source.push(make_frame(key, 2040, 2040));
    send_key(key, 68);
    drain(20000);
    run_cut_frames();
  endtask

  // Faults that show well after the start word has left, sent into an empty
  // pipeline so that dispatch has certainly read the start word.
  task automatic run_cut_frames();
    logic [60:0] open_key;
    logic [60:0] closed_key;
    logic [60:0] unknown_key;
    frame_t frame;
    $display("  frames cut after they began to leave");
    open_key = flow_key(0, 0);
    closed_key = flow_key(0, 7);
    unknown_key = mac_key(48'h02_C0_FF_EE_00_01, 1'b0, 12'h000);
    install_key(open_key, 10'h000);
    install_key(closed_key, 10'h007);

    // words past the stated length are left off, and the frame is sent whole
    frame = make_frame(flow_key(1, 0), 320, 200);
    late_fault[frame.serial] = 1'b1;
    u_source.push(frame);
    send_then_idle(make_frame(open_key, 48, 48));

    // an early end is filled with zero words, so send it to a flow that drops it
    frame = make_frame(closed_key, 100, 400);
    late_fault[frame.serial] = 1'b1;
    u_source.push(frame);
    send_then_idle(make_frame(open_key, 56, 56));

    // a missed frame is discarded and never leaves, so it does not count as cut
    frame = make_frame(unknown_key, 320, 200);
    late_fault[frame.serial] = 1'b1;
    u_source.push(frame);
    send_then_idle(make_frame(open_key, 40, 40));
    run_leaving_faults(open_key, closed_key);
  endtask

  // Faults on the sixth word, which the interface lets drop the frame whole
  // or find it leaving. Each round writes 5, 6 and 4 words into the frame
  // FIFO, which moves the start entry by four, so the 11 rounds start the
  // faulty frames in every entry. The pins idle after the second frame until
  // the FIFO is empty with the first frame's start word at its head, and the
  // open frame that follows must not be mixed with that old entry.
  task automatic run_leaving_faults(input logic [60:0] open_key, input logic [60:0] closed_key);
    frame_t frame;
    $display("  faults on the sixth word, started in every FIFO entry");
    for (int round = 0; round < 11; round++) begin
      frame = make_frame(closed_key, 48, 40);
      either_fault[frame.serial] = 1'b1;
      u_source.push(frame);
      frame = make_frame(closed_key, 48, 56);
      either_fault[frame.serial] = 1'b1;
      send_then_idle(frame);
      u_source.push(make_frame(open_key, 32, 32));
    end
    drain(2000);
  endtask

  // send a frame behind those queued, then leave the pins idle
  task automatic send_then_idle(input frame_t frame, input int limit_cycles = 200);
    longint limit;
    limit = cycle + limit_cycles;
    u_source.push(frame);
    while (u_source.queued() != 0 && cycle < limit) begin
      @(posedge clk);
    end
    if (u_source.queued() != 0) begin
      fail($sformatf("frame %0d not taken within %0d cycles", frame.serial, limit_cycles));
      finish_run();
    end
    repeat (IDLE_GAP_CYCLES) @(posedge clk);
  endtask

  // read a classifier entry back through the data registers, the key's upper bits only when asked
  task automatic check_class_entry(input string name, input int table_number, input int index,
                                   input logic [60:0] key, input bit valid, input logic [9:0] flow,
                                   input bit with_high = 1'b1, input bit with_low = 1'b1);
    logic [31:0] value;

    // A way command ends within three cycles, long before its response is
    // back, so the data registers are read without polling the busy bit.
    u_ring.write(0, CLASS_COMMAND, (32'(table_number) << 8) | 32'(index));
    u_ring.forget(0);
    u_ring.read(0, CLASS_ENTRY, value);
    check_value({name, " entry"}, value, {valid, 21'h0, flow});
    if (with_low) begin
      u_ring.read(0, KEY_LOW, value);
      check_value({name, " key bits 31:0"}, value, key[31:0]);
    end
    if (with_high) begin
      u_ring.read(0, KEY_HIGH, value);
      check_value({name, " key bits 60:32"}, value, 32'(key[60:32]));
    end
  endtask

  // write an overflow entry, leaving out the data registers that already hold its fields
  task automatic write_overflow_entry(input int index, input logic [60:0] key, input bit valid,
                                      input logic [9:0] flow, inout logic [31:0] held_entry);
    logic [31:0] entry;
    entry = {valid, 21'h0, flow};
    u_ring.write(0, KEY_LOW, key[31:0]);
    if (u_ring.held_key_high != 32'(key[60:32])) begin
      u_ring.write(0, KEY_HIGH, 32'(key[60:32]));
      u_ring.held_key_high = 32'(key[60:32]);
    end
    if (held_entry != entry) begin
      u_ring.write(0, CLASS_ENTRY, entry);
      held_entry = entry;
    end
    u_ring.write(0, CLASS_COMMAND, 32'h0001_0400 | 32'(index));
  endtask

  // every overflow entry written, read back, looked up, then every fourth one cleared
  task automatic run_overflow_table();
    logic [60:0] keys[40];
    logic [9:0] flows[40];
    logic [28:0] high_keys[3];
    logic [7:0] group_flows[4];
    logic [31:0] held_entry;
    logic [31:0] state;

    // Send the all-zero key, which the data registers hold after reset, to
    // find a valid bit that the reset left set.
    $display("  overflow table: the all-zero key misses after the sweep");
    send_key('0, 64);

    // Key bits 60:32 are tagged keys with a VLAN ID and its complement, then
    // untagged. Entries share a flow in four groups of ten, one port each,
    // with flow numbers in complement pairs so that every flow bit reads back
    // both ways, and the entry register is written once for each group. The
    // flows of ports 0 and 1 are open, so that their frames show the flow
    // found on the modulator port.
    $display("  overflow table: every entry written, read back and looked up");
    high_keys[0] = {1'b1, 12'hA5C, 16'h3E71};
    high_keys[1] = {1'b1, 12'h5A3, 16'hC18E};
    high_keys[2] = {1'b0, 12'h000, 16'h0F0F};
    group_flows = '{8'h96, 8'h69, 8'hA5, 8'h5A};
    open_flow(0, int'(group_flows[0]));
    open_flow(1, int'(group_flows[1]));
    held_entry = 32'hFFFF_FFFF;
    state = 32'h0F10_0040;
    for (int i = 0; i < 40; i++) begin
      state = next_random(state);
      keys[i][31:0] = state;
      keys[i][60:32] = high_keys[i / 16];
      flows[i] = {2'(i / 10), group_flows[i / 10]};
      write_overflow_entry(i, keys[i], 1'b1, flows[i], held_entry);
      key_flow[keys[i]] = flows[i];
      key_in_overflow[keys[i]] = 1'b1;
    end

    // Read every entry register and every entry's low key bits, but the
    // upper key bits of entries 0, 16 and 32 only, to keep the run short.
    // Between them these hold both values of every bit.
    for (int i = 0; i < 40; i++) begin
      check_class_entry($sformatf("overflow entry %0d", i), 4, i, keys[i], 1'b1, flows[i], i % 16 == 0);
    end
    for (int i = 0; i < 40; i++) begin
      send_key(keys[i], 32 + 8 * (i % 5));
    end
    drain(20000);

    // Clear every odd entry, which then misses. Entries 1 and 39 are read
    // back, and the lookups show the others.
    $display("  overflow table: every odd entry cleared");
    u_ring.write(0, CLASS_ENTRY, 32'h0000_0000);
    for (int i = 1; i < 40; i += 2) begin
      u_ring.write(0, CLASS_COMMAND, 32'h0001_0400 | 32'(i));
      key_flow.delete(keys[i]);
      key_in_overflow.delete(keys[i]);
    end
    check_class_entry("cleared overflow entry 1", 4, 1, '0, 1'b0, '0, 1'b1);
    check_class_entry("cleared overflow entry 39", 4, 39, '0, 1'b0, '0, 1'b0);
    for (int i = 0; i < 40; i++) begin
      send_key(keys[i], 32);
    end
    drain(20000);
    check_counters(1'b0, 1'b1);

    // A reset that lasts one edge still clears every valid bit, although each
    // entry's gate then loads the key and flow that the data registers held.
    check_class_entry("overflow entry 0 before the short reset", 4, 0, keys[0], 1'b1, flows[0], 1'b0);
    short_clk_reset();
    send_key(keys[0], 32);
    drain(20000);
    check_lookup_counters();
  endtask

  // lookups since the last clk reset
  task automatic check_lookup_counters();
    u_ring.write(0, SNAPSHOT, 32'd1);
    check_lookups(expect_hits, expect_misses, expect_overflow_hits);
  endtask

  task automatic check_lookups(input longint hits, input longint misses, input longint overflow_hits);
    logic [31:0] value;
    u_ring.read(0, HITS, value);
    check_value("HITS", value, 32'(hits));
    u_ring.read(0, MISSES, value);
    check_value("MISSES", value, 32'(misses));
    u_ring.read(0, OVERFLOW_HITS, value);
    check_value("OVERFLOW_HITS", value, 32'(overflow_hits));
  endtask

  // A tagged key in ways 0 and 2, and an untagged one of the complement
  // address in ways 1 and 3, read back with the low byte rebuilt.
  task automatic run_way_readback();
    logic [60:0] keys[2];
    logic [31:0] value;
    logic [31:0] state;
    $display("  way entries read back in every way");
    state = 32'h3A7E_0011;
    for (int w = 0; w < 4; w++) begin
      int k;
      logic [9:0] flow;
      k = w % 2;
      if (k == 0) begin
        state = next_random(state);
        keys[0][31:0] = state;
        state = next_random(state);
        keys[0][60:32] = {1'b1, state[27:0]};
        keys[1] = {13'h0000, ~keys[0][47:0]};
      end
      flow = k == 0 ? {2'(w), 8'h00} : {2'(3 - w), 8'(8'hA5 ^ 8'(w))};
      place_key(keys[k], w, flow);
      u_ring.read(0, INDEXES, value);
      check_value($sformatf("INDEXES of the key for way %0d", w), value,
                  {way_index(keys[k], 3), way_index(keys[k], 2), way_index(keys[k], 1), way_index(keys[k], 0)});
      check_class_entry($sformatf("way %0d entry %02h", w, way_index(keys[k], w)), w,
                        int'(way_index(keys[k], w)), keys[k], 1'b1, flow);
      send_key(keys[k], 48 + 8 * k);
    end
    drain(20000);
  endtask

  // keys of the burst below, flow 9 of each port, which is never opened
  task automatic install_burst_keys();
    for (int p = 0; p < 4; p++) begin
      if (!key_flow.exists(port_key(p))) begin
        install_key(port_key(p), 10'(256 * p));
      end
      install_key(flow_key(p, 9), 10'(256 * p + 9));
    end
  endtask

  // short frames to every port, half to flows that drop them, past bit 6 of each port counter
  task automatic run_counter_burst();
    logic [60:0] open_keys[4];
    logic [60:0] closed_keys[4];
    $display("  burst of short frames for the counters");
    for (int p = 0; p < 4; p++) begin
      open_keys[p] = port_key(p);
      closed_keys[p] = flow_key(p, 9);
    end
    for (int n = 0; n < 70; n++) begin
      for (int p = 0; p < 4; p++) begin
        send_key(open_keys[p], 32);
        send_key(closed_keys[p], 32 + 8 * (n % 3));
      end
    end
    drain(30000);
  endtask

  // one access that must end with the given status
  task automatic expect_status(input string name, input bit write, input int node, input logic [15:0] address,
                               input logic [31:0] data, input logic [1:0] wanted);
    logic [1:0] status;
    logic [31:0] value;
    u_ring.access(write, node, address, data, status, value);
    if (status != wanted) begin
      fail($sformatf("%s at node %0d answered status %0d, expected %0d", name, node, status, wanted));
    end else begin
      $display("  %s at node %0d answered status %0d", name, node, status);
    end
  endtask

  task automatic expect_read(input string name, input int node, input logic [15:0] address,
                             input logic [31:0] expected);
    logic [31:0] value;
    u_ring.read(node, address, value);
    check_value($sformatf("%s of node %0d", name, node), value, expected);
  endtask

  function automatic int port_capacity(input int port, input int channel);
    case (port)
      0: return g_port[0].u_modulator.capacity(channel);
      1: return g_port[1].u_modulator.capacity(channel);
      2: return g_port[2].u_modulator.capacity(channel);
      default: return g_port[3].u_modulator.capacity(channel);
    endcase
  endfunction

  // the register map through the ring, nodes in ring order
  task automatic run_map();
    $display("run: register map, node 0 and then nodes 1 to 4");
    power_up();
    walk_node_zero();
    walk_slice_nodes();
    check_scan_shift();
  endtask

  // node 0's registers at their reset values, its data fields written back, and its holes
  task automatic walk_node_zero();
    logic [60:0] key;

    $display("  node 0: common registers");
    expect_read("IDENTITY", 0, IDENTITY, {16'h4450, 8'(dpe_pkg::BONDING_GROUPS), 8'h00});
    expect_read("STATUS", 0, STATUS, 1);
    expect_read("SNAPSHOT", 0, SNAPSHOT, 0);
    expect_read("SCRATCH at reset", 0, SCRATCH, 0);
    u_ring.write(0, SCRATCH, 32'hFFFF_FFFF);
    expect_read("SCRATCH", 0, SCRATCH, 32'hFFFF_FFFF);
    expect_status("write of 0 to SNAPSHOT", 1'b1, 0, SNAPSHOT, 32'h0000_0000, RING_DONE);
    expect_status("write to IDENTITY", 1'b1, 0, IDENTITY, 32'h0000_0000, RING_ERROR);
    expect_status("write to STATUS", 1'b1, 0, STATUS, 32'h0000_0000, RING_ERROR);
    expect_status("read of 0x0004", 1'b0, 0, 16'h0004, '0, RING_ERROR);
    expect_status("write to 0x00FF", 1'b1, 0, 16'h00FF, 32'h0000_0001, RING_ERROR);
    expect_status("read of 0x0400", 1'b0, 0, 16'h0400, '0, RING_ERROR);
    expect_status("read of 0xFFFF", 1'b0, 0, 16'hFFFF, '0, RING_ERROR);

    // One counter of each unit is read at reset here, and the resets run
    // reads every counter after a clk reset.
    $display("  node 0: ingress and parser");
    expect_read("WORDS", 0, INGRESS_WORDS, 0);
    expect_read("STRAY_WORDS", 0, STRAY_WORDS, 0);
    expect_status("read of 0x0105", 1'b0, 0, 16'h0105, '0, RING_ERROR);
    expect_status("write to FRAMES", 1'b1, 0, INGRESS_FRAMES, 32'h0000_0001, RING_ERROR);

    $display("  node 0: classifier");
    expect_read("KEY_LOW at reset", 0, KEY_LOW, 0);
    expect_read("KEY_HIGH at reset", 0, KEY_HIGH, 0);
    expect_read("ENTRY at reset", 0, CLASS_ENTRY, 0);
    expect_read("COMMAND at reset", 0, CLASS_COMMAND, 0);
    expect_read("INDEXES at reset", 0, INDEXES, 0);
    expect_read("MISSES", 0, MISSES, 0);

    // data registers keep only their listed bits
    u_ring.write(0, KEY_LOW, 32'hFFFF_FFFF);
    u_ring.write(0, KEY_HIGH, 32'hFFFF_FFFF);
    u_ring.write(0, CLASS_ENTRY, 32'hFFFF_FFFF);
    u_ring.forget(0);
    expect_read("KEY_LOW", 0, KEY_LOW, 32'hFFFF_FFFF);
    expect_read("KEY_HIGH", 0, KEY_HIGH, 32'h1FFF_FFFF);
    expect_read("ENTRY", 0, CLASS_ENTRY, 32'h8000_03FF);
    key = '1;
    expect_read("INDEXES of the all-ones key", 0, INDEXES,
                {way_index(key, 3), way_index(key, 2), way_index(key, 1), way_index(key, 0)});

    // refused commands leave the command and data registers as they were
    expect_status("COMMAND naming table 5", 1'b1, 0, CLASS_COMMAND, 32'h0001_0500, RING_ERROR);
    expect_status("COMMAND naming overflow entry 40", 1'b1, 0, CLASS_COMMAND, 32'h0000_0428, RING_ERROR);
    expect_read("COMMAND after the refused commands", 0, CLASS_COMMAND, 0);
    expect_read("ENTRY after the refused commands", 0, CLASS_ENTRY, 32'h8000_03FF);

    // A way read after the sweep finds an invalid entry, with the low key byte
    // rebuilt from the index.
    u_ring.write(0, CLASS_COMMAND, 32'hFFFE_F305);
    u_ring.wait_command(0, CLASS_COMMAND);
    expect_read("COMMAND after a read of way 3 entry 5", 0, CLASS_COMMAND, 32'h0000_0305);
    expect_read("KEY_LOW of way 3 entry 5", 0, KEY_LOW, 32'(way_index(61'h05, 3)));
    expect_read("KEY_HIGH of way 3 entry 5", 0, KEY_HIGH, 0);
    expect_read("ENTRY of way 3 entry 5", 0, CLASS_ENTRY, 0);

    // an overflow command is carried out at once, and an invalid entry reads 0
    u_ring.write(0, CLASS_ENTRY, 32'hFFFF_FFFF);
    u_ring.write(0, CLASS_COMMAND, 32'h0000_0427);
    expect_read("COMMAND after a read of overflow entry 39", 0, CLASS_COMMAND, 32'h0000_0427);
    expect_read("ENTRY of overflow entry 39", 0, CLASS_ENTRY, 0);
    expect_status("read of 0x0205", 1'b0, 0, 16'h0205, '0, RING_ERROR);
    expect_status("read of 0x020F", 1'b0, 0, 16'h020F, '0, RING_ERROR);
    expect_status("read of 0x0213", 1'b0, 0, 16'h0213, '0, RING_ERROR);
    expect_status("write to INDEXES", 1'b1, 0, INDEXES, 32'h0000_0001, RING_ERROR);
    expect_status("write to HITS", 1'b1, 0, HITS, 32'h0000_0001, RING_ERROR);

    $display("  node 0: dispatch");
    u_ring.write(0, SNAPSHOT, 32'h0000_0001);
    expect_read("DISPATCHED_0", 0, DISPATCHED, 0);
    expect_read("CONFORMING_3", 0, PORT_CONFORMING + 16'd3, 0);
    expect_read("CUT_FRAMES", 0, CUT_FRAMES, 0);
    expect_status("read of 0x030D", 1'b0, 0, 16'h030D, '0, RING_ERROR);
    expect_status("write to CUT_FRAMES", 1'b1, 0, CUT_FRAMES, 32'h0000_0001, RING_ERROR);
    expect_status("read at node 5, passed round unanswered", 1'b0, 5, IDENTITY, '0, RING_LOST);
  endtask

  // Each slice node's SCRATCH, with the other registers and error answers
  // spread over the four nodes, because the slices are one
  // netlist and the slice bench walks its whole map. Every slice is written
  // before any is read back, so that a value read must have come from its
  // own node.
  task automatic walk_slice_nodes();
    for (int node = 1; node < 5; node++) begin
      $display("  node %0d: identity and writes", node);
      if (node == 1) begin
        expect_read("IDENTITY", node, IDENTITY, {16'h4450, 8'(dpe_pkg::BONDING_GROUPS), 8'h01});
      end
      u_ring.write(node, SCRATCH, 32'h5CA7_C000 + 32'(node));
      case (node)
        1: begin
          expect_read("STATUS", node, STATUS, 1);
          expect_read("SNAPSHOT", node, SNAPSHOT, 0);
          expect_read("TIME_UNIT at reset", node, TIME_UNIT, 32'h07FF);
          u_ring.write(node, TIME_UNIT, 32'h0000_0101);
          expect_status("read of 0x0004", 1'b0, node, 16'h0004, '0, RING_ERROR);
        end
        2: begin
          expect_read("FREE_CELLS", node, FREE_CELLS, CELLS);
          expect_read("QUEUE_FREE", node, QUEUE_FREE, CELLS);
          expect_status("read of 0x0107", 1'b0, node, 16'h0107, '0, RING_ERROR);
          expect_status("write to QUEUE_FREE", 1'b1, node, QUEUE_FREE, 32'h0000_0001, RING_ERROR);
        end
        3: begin
          expect_read("GROUPS", node, GROUPS, dpe_pkg::BONDING_GROUPS);
          expect_read("GROUP_CHANNELS_LOW_0 at reset", node, GROUP_CHANNELS, 0);
          u_ring.write(node, GROUP_CHANNELS, 32'h8000_0004);
          expect_status("read of 0x0306", 1'b0, node, 16'h0306, '0, RING_ERROR);
        end
        default: begin
          expect_read($sformatf("CREDIT_%0d, the modulator's buffer", CHANNELS - node), node,
                      CREDIT + 16'(CHANNELS - node), 32'(port_capacity(node - 1, CHANNELS - node)));
          expect_status("read of 0x0400", 1'b0, node, 16'h0400, '0, RING_ERROR);
        end
      endcase
    end
    for (int node = 1; node < 5; node++) begin
      expect_read("SCRATCH", node, SCRATCH, 32'h5CA7_C000 + 32'(node));
    end
    expect_read("TIME_UNIT", 1, TIME_UNIT, 32'h0000_0101);
    expect_read("GROUP_CHANNELS_LOW_0", 3, GROUP_CHANNELS, 32'h8000_0004);
  endtask

  // classifier overflow table and node 0 counters, with one flow open on ports 0 and 1
  task automatic run_tables();
    $display("run: overflow table");
    power_up();
    run_overflow_table();
  endtask

  // clk reset alone in mid-traffic, then the first word and the first ring access
  task automatic run_clk_reset();
    logic [31:0] state;
    logic [31:0] value;
    logic [1:0] status;
    state = 32'hC1C1_0001;
    $display("run: clk reset alone in mid-traffic, then ring reset alone");
    power_up();
    program_one_flow_each(4'b0011);
    for (int p = 0; p < 2; p++) begin
      install_key(port_key(p), 10'(256 * p));
    end

    // a key in each of ways 1 to 3 as well, for the sweep to clear
    for (int w = 1; w < 4; w++) begin
      place_key(flow_key(2, 20 + w), w, 10'(512 + 20 + w));
    end
    for (int node = 0; node < 5; node += 4) begin
      u_ring.write(node, SCRATCH, 32'h5CA7_0000 + 32'(node));
    end
    push_ports(1200, 2, state);
    repeat (800) @(posedge clk);
    $display("  reset with %0d frames queued at the source", u_source.queued());

    // the first frame waits at the pins from the first cycle after the reset
    clk_reset(20);
    clear_expectations();
    u_source.push(make_frame(port_key(0), 64, 64));
    fork
      present_stray_words(200);
    join_none
    u_ring.access(1'b0, 2, SCRATCH, '0, status, value);
    check_value("status of a ring read during the sweep", 32'(status), 32'(RING_BUSY));
    wait_sweep();

    // the frame is taken but its key is gone, so it counts as a miss, as do
    // the keys of the other ways
    for (int w = 1; w < 4; w++) begin
      send_key(flow_key(2, 20 + w), 32);
    end
    for (int node = 0; node < 5; node += 4) begin
      u_ring.read(node, SCRATCH, value);
      check_value($sformatf("SCRATCH of node %0d after the clk reset", node), value, 0);
    end
    program_one_flow_each(4'b0001);
    install_key(port_key(0), 10'h000);
    run_ring_reset(state);
  endtask

  // ring reset alone in mid-traffic: traffic and registers go on untouched
  task automatic run_ring_reset(inout logic [31:0] state);
    logic [31:0] value;
    logic [1:0] status;
    $display("  ring reset alone in mid-traffic");
    for (int node = 0; node < 5; node++) begin
      u_ring.write(node, SCRATCH, 32'hAB00_0000 + 32'(node));
    end
    push_ports(1500, 1, state);
    repeat (600) @(posedge clk);

    // reset the ring while a write is on its way to node 3
    u_ring.post(1'b1, 3, SCRATCH, 32'hAB00_1111);
    repeat (3) @(posedge ring_clk);
    ring_reset(3);
    u_ring.access(1'b0, 3, SCRATCH, '0, status, value, 0, 60);
    if (status != RING_LOST && status != RING_DONE) begin
      fail($sformatf("first access after the ring reset answered status %0d", status));
    end
    $display("  first access after the ring reset %s", status == RING_DONE ? "served" : "not seen");
    for (int node = 0; node < 5; node++) begin
      u_ring.read(node, SCRATCH, value);
      if (node == 3 && value == 32'hAB00_1111) begin
        $display("  the write cut by the ring reset took effect");
      end else begin
        check_value($sformatf("SCRATCH of node %0d after the ring reset", node), value, 32'hAB00_0000 + 32'(node));
      end
    end
    drain(30000);
    check_counters();
    u_ring.read(0, STRAY_WORDS, value);
    check_value("STRAY_WORDS, with words presented during the sweep", value, 0);
    check_test_mode();
  endtask

  // Hold ingress_valid high on words outside a frame while ingress_ready is
  // low and was low for the two cycles before, where no word may be taken.
  // The source does not present during the sweep, so its pins are overridden.
  task automatic present_stray_words(input int cycles);
    $display("  stray words presented for %0d cycles of the sweep", cycles);
    stray_active = 1'b1;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    stray_active = 1'b0;
  endtask

  // With test_mode high, rst_n reaches the logic without the synchronizers.
  task automatic check_test_mode();
    logic [31:0] value;
    logic [31:0] answer;
    logic [1:0] status;
    @(negedge clk);
    test_mode = 1'b1;
    repeat (8) @(posedge clk);
    if (!ingress_ready) begin
      fail("ingress_ready low in test mode with rst_n high");
    end

    // ring_rst_n acts at once, and the ring ignores words while it is low, so
    // a write to node 0 then changes nothing
    u_ring.read(0, SCRATCH, value);
    u_resets.ring_assert();
    @(posedge ring_clk);
    u_ring.access(1'b1, 0, SCRATCH, ~value, status, answer, 0, 40);
    check_value("status of a ring write with ring_rst_n low in test mode", 32'(status), 32'(RING_LOST));
    u_ring.clear();
    u_resets.ring_release();
    u_ring.read(0, SCRATCH, answer);
    check_value("SCRATCH of node 0 after that write", answer, value);

    // the first edge after rst_n falls resets the registers
    u_resets.clk_assert();
    ports_quiet();
    u_ring.forget_all();
    @(posedge clk);
    @(negedge clk);
    if (ingress_ready) begin
      fail("ingress_ready still high one edge after rst_n fell in test mode");
    end
    ready_forbidden = 1'b1;
    repeat (4) @(posedge clk);
    u_resets.clk_release();
    reset_release_cycle = cycle;
    $display("  test mode: reset one edge after rst_n fell");
    wait_sweep();
    @(negedge clk);
    test_mode = 1'b0;
  endtask

  // Record one sample of a chain, and look for the input window that the
  // last 64 output bits repeat, true or inverted.
  function automatic void scan_sample(input int chain, input bit in_bit, input bit out_bit);
    longint sample;
    logic [63:0] window;
    sample = scan_samples[chain];
    scan_samples[chain]++;
    scan_in_window[chain] = {scan_in_window[chain][62:0], in_bit};
    scan_out_window[chain] = {scan_out_window[chain][62:0], out_bit};
    if (sample < 63 || scan_found[chain]) begin
      return;
    end
    scan_seen[chain][scan_in_window[chain]] = sample;
    window = scan_out_window[chain];
    if (scan_seen[chain].exists(window)) begin
      scan_found[chain] = 1'b1;
      scan_inverted[chain] = 1'b0;
      scan_delay[chain] = sample - scan_seen[chain][window];
    end else if (scan_seen[chain].exists(~window)) begin
      scan_found[chain] = 1'b1;
      scan_inverted[chain] = 1'b1;
      scan_delay[chain] = sample - scan_seen[chain][~window];
    end
  endfunction

  // chains 0 to 3 shift on clk, chain 4 on ring_clk
  always @(posedge clk) begin
    if (in_scan) begin
      for (int chain = 0; chain < 4; chain++) begin
        scan_sample(chain, scan_in[chain], scan_out[chain]);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (in_scan) begin
      scan_sample(4, scan_in[4], scan_out[4]);
    end
  end

  // Shift the scan pins' random words through every chain. Each scan_out must
  // repeat its scan_in, true or inverted, after at most the longest chain the
  // interface allows, which is no flop at all in RTL.
  task automatic check_scan_shift();
    bit waiting;
    $display("  scan shift through every chain");
    frozen_model_errors = model_errors();
    @(negedge clk);
    in_scan = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    run_limit += 20000;
    waiting = 1'b1;
    while (waiting) begin
      @(posedge clk);
      waiting = 1'b0;
      for (int chain = 0; chain < 5; chain++) begin
        if (!scan_found[chain] && scan_samples[chain] < (chain < 4 ? SCAN_CHAIN_FLOPS : SCAN_RING_FLOPS) + 64) begin
          waiting = 1'b1;
        end
      end
    end
    for (int chain = 0; chain < 5; chain++) begin
      if (!scan_found[chain]) begin
        fail($sformatf("scan chain %0d: scan_out follows no window of scan_in after %0d samples", chain,
                       scan_samples[chain]));
      end else if (scan_inverted[chain]) begin
        $display("  scan chain %0d: %0d flops, inverted", chain, scan_delay[chain]);
      end else begin
        $display("  scan chain %0d: %0d flops, true", chain, scan_delay[chain]);
      end
    end
  endtask

  // Twelve frames whose fault shows on word 9 to 30, eight of them on keys
  // that no entry holds and four on a flow of each port that drops them.
  // Each is followed by a good frame to the open flow and idle cycles, so
  // that every fault meets an empty pipeline.
  task automatic run_cut_count();
    logic [60:0] open_key;
    logic [60:0] closed_keys[4];
    int fault_words[12];
    int hits;
    $display("run: late faults of frames that hit and of frames that miss");
    power_up();
    program_one_flow_each(4'b0001);
    open_key = port_key(0);
    install_key(open_key, 10'h000);
    for (int p = 0; p < 4; p++) begin
      closed_keys[p] = flow_key(p, 7);
      install_key(closed_keys[p], 10'(256 * p + 7));
    end

    // Frames 2, 5, 8 and 11 hit, with faults from word 13 on, where the
    // frame has certainly begun to leave. Odd frames end without an end
    // flag and are cut short by the next start.
    fault_words = '{9, 10, 13, 11, 12, 17, 14, 20, 24, 26, 30, 30};
    hits = 0;
    for (int n = 0; n < 12; n++) begin
      frame_t frame;
      logic [60:0] key;
      int claim;
      int words;
      string verdict;
      claim = 400 + 145 * n;
      words = fault_words[n];
      if (n % 3 == 2) begin
        key = closed_keys[hits];
        hits++;
      end else begin
        key = mac_key(48'h02_C0_FF_EE_10_00 + 48'(n), n[0], 12'(20 + n));
      end
      verdict = key_flow.exists(key) ? "hit" : "miss";
      if (n % 2 == 0) begin
        frame = make_frame(key, 8 * words - n % 4, claim);
        u_source.push(frame);
        $display("  frame %0d: %0d bytes stated, ends on word %0d, %s", n, claim, words, verdict);
      end else begin
        frame = make_frame(key, 8 * (words - 1), claim);
        u_source.push_without_end(frame);
        $display("  frame %0d: %0d bytes stated, next start on word %0d, %s", n, claim, words, verdict);
      end
      if (words >= 13) begin
        late_fault[frame.serial] = 1'b1;
      end
      send_then_idle(make_frame(open_key, 48 + 40 * n, 48 + 40 * n), 600);
    end
    drain(20000);
    if (expect_cut != 4 || expect_misses != 8 || expect_malformed != 12) begin
      fail($sformatf("bench: %0d cut, %0d misses and %0d malformed expected, not 4, 8 and 12", expect_cut,
                     expect_misses, expect_malformed));
    end
    check_counters(1'b1, 1'b1);

    // each slice admitted only the good frames and dropped its one cut frame
    for (int p = 0; p < 4; p++) begin
      logic [31:0] value;
      u_ring.write(p + 1, SNAPSHOT, 32'd1);
      u_ring.read(p + 1, CONFORMING, value);
      check_value($sformatf("CONFORMING of node %0d", p + 1), value, p == 0 ? 32'd12 : 32'd0);
      u_ring.read(p + 1, TOKEN_DROPS, value);
      check_value($sformatf("TOKEN_DROPS of node %0d", p + 1), value, 32'd1);
    end
  endtask

  // frames that miss, back to back, while feeding is set
  bit feeding;

  task automatic feed_misses();
    int n;
    n = 0;
    while (feeding) begin
      if (u_source.queued() < 2) begin
        send_key(mac_key(48'h02_BA_D0_00_00_00 + 48'(n % 97), 1'b0, 12'h000), 400 + 16 * (n % 100));
        n++;
      end
      @(posedge clk);
    end
  endtask

  // R5 with clk slower than ring_clk, set here because the sign-off appends
  // its own period. Each ring reset cuts a request that node 0 has raised.
  task automatic run_ring_cut();
    real periods[3];
    periods = '{41.1, 35.0, 50.0};
    $display("run: ring resets that cut a request of node 0, clk slower than ring_clk");
    u_clocks.period_ns = periods[0];
    u_clocks.align(0.307);
    power_up();
    feeding = 1'b1;
    fork
      feed_misses();
    join_none
    for (int k = 0; k < 3; k++) begin
      cut_requests(k, periods[k]);
    end
    feeding = 1'b0;
    u_source.wait_idle();
    repeat (16) @(posedge clk);
    check_counters(1'b1, 1'b1);
  endtask

  // Node 0 samples the header of a write of 0xDEAD0001 to the undecoded
  // address 0x0005 at ring edge H and raises its request at H+2. ring_rst_n
  // falls 0 to 2 ring cycles after that and is held for 4 to 8 edges. The
  // next request, a write of 0 to SNAPSHOT or of new data to SCRATCH, reaches
  // node 0 at the fourth to sixth edge after the release, where it must be
  // served, and the clk phase steps through a ring cycle between trials.
  localparam int CUT_TRIALS = 180;

  task automatic cut_requests(input int block, input real period_ns);
    logic [31:0] words_copy;
    logic [31:0] value;
    int snapshot_trials;
    int scratch_trials;
    int failed_trials;
    u_clocks.period_ns = period_ns;
    u_clocks.align(0.307);
    repeat (4) @(posedge clk);
    $display("  clk period %0.1f ns, ring_clk 10 ns: %0d ring resets", u_clocks.period_ns, CUT_TRIALS);
    u_ring.write(0, SNAPSHOT, 32'd1);
    u_ring.read(0, INGRESS_WORDS, words_copy);
    u_ring.returned.delete();
    snapshot_trials = 0;
    scratch_trials = 0;
    failed_trials = 0;
    for (int trial = 0; trial < CUT_TRIALS; trial++) begin
      int timing;
      int fall;
      int hold;
      int late;
      int phase;
      bit to_scratch;
      logic [15:0] address;
      logic [31:0] data;
      logic [1:0] status;
      logic [31:0] answer;
      logic [31:0] readback;
      int errors_before;
      errors_before = errors + u_ring.errors;

      // timing of this trial
      to_scratch = trial[0];
      timing = (trial / 2) % 45;
      fall = timing % 3;
      hold = 4 + (timing / 3) % 5;
      late = timing / 15;
      phase = (5 * trial + trial / 16) % 16;
      address = to_scratch ? SCRATCH : SNAPSHOT;
      data = to_scratch ? {8'h5C, 8'(block), 16'(trial)} : 32'h0000_0000;

      // Offsets of 0.307 ns plus multiples of 0.625 ns keep every clk edge
      // off the ring edges, because every period here is a multiple of 50 ps.
      u_clocks.align(0.307 + 0.625 * phase);
      @(negedge ring_clk);
      if (u_ring.returned.size() != 0) begin
        fail($sformatf("trial %0d: %0d messages came back between trials, first %016h", trial,
                       u_ring.returned.size(), u_ring.returned[0]));
        u_ring.returned.delete();
      end

      // cut request, sent so that node 0 samples its header at the second edge
      u_ring.post(1'b1, 0, 16'h0005, 32'hDEAD_0001);
      repeat (4 + fall) @(posedge ring_clk);
      ring_reset(hold);

      // next request, its header sampled at edge 4 + late after the release
      repeat (2 + late) @(posedge ring_clk);
      @(negedge ring_clk);
      u_ring.access(1'b1, 0, address, data, status, answer);
      if (status != RING_DONE) begin
        fail($sformatf("trial %0d (fall %0d, hold %0d, edge %0d, phase %0d): write of %08h to %04h answered status %0d",
                       trial, fall, hold, 4 + late, phase, data, address, status));
      end else if (answer != data) begin
        fail($sformatf("trial %0d (fall %0d, hold %0d, edge %0d, phase %0d): write of %08h to %04h answered with data %08h",
                       trial, fall, hold, 4 + late, phase, data, address, answer));
      end

      // The cut data written to SCRATCH by a request of its own, which both
      // checks below must catch.
      if (inject_cut && to_scratch && trial == 1) begin
        u_ring.write(0, SCRATCH, 32'hDEAD_0001);
      end

      // read back what the write may have touched
      if (to_scratch) begin
        scratch_trials++;
        u_ring.read(0, SCRATCH, readback);
        if (readback != data) begin
          fail($sformatf("trial %0d (fall %0d, hold %0d, edge %0d, phase %0d): SCRATCH reads %08h after a write of %08h",
                         trial, fall, hold, 4 + late, phase, readback, data));
        end
      end else begin
        snapshot_trials++;
        u_ring.read(0, INGRESS_WORDS, readback);
        if (readback != words_copy) begin
          fail($sformatf("trial %0d (fall %0d, hold %0d, edge %0d, phase %0d): WORDS copy moved from %0d to %0d after a write of 0 to SNAPSHOT",
                         trial, fall, hold, 4 + late, phase, words_copy, readback));
          words_copy = readback;
        end
      end

      // exactly the two answers, each once
      if (u_ring.returned.size() != 2 ||
          u_ring.returned[0] != {ring_header(2'b10, 3'd0, address) | 32'h0400_0000, data} ||
          u_ring.returned[1][63:32] != (ring_header(2'b01, 3'd0, to_scratch ? SCRATCH : INGRESS_WORDS) | 32'h0400_0000)) begin
        fail($sformatf("trial %0d (fall %0d, hold %0d, edge %0d, phase %0d): %0d messages back, not the write's and the read's answers",
                       trial, fall, hold, 4 + late, phase, u_ring.returned.size()));
        foreach (u_ring.returned[m]) begin
          $display("    message %0d: header %08h data %08h", m, u_ring.returned[m][63:32], u_ring.returned[m][31:0]);
        end
      end
      u_ring.returned.delete();
      if (errors + u_ring.errors != errors_before) begin
        failed_trials++;
      end
      if (trial % 45 == 44) begin
        $display("  %0d of %0d resets done, %0d failed", trial + 1, CUT_TRIALS, failed_trials);
      end
    end

    // the counter kept moving, so a snapshot would have shown
    u_ring.write(0, SNAPSHOT, 32'd1);
    u_ring.read(0, INGRESS_WORDS, value);
    if (value == words_copy) begin
      fail($sformatf("WORDS did not move at clk period %0.1f ns", period_ns));
    end
    $display("  %0d SNAPSHOT and %0d SCRATCH trials, %0d failed; WORDS moved from %0d to %0d", snapshot_trials,
             scratch_trials, failed_trials, words_copy, value);
  endtask

  task automatic finish_run();
    real ingress_rate;
    $display("  %0d frames taken, %0d sent on the four ports", expect_frames, ports_frames());
    if (u_source.cycles_valid > 0) begin
      ingress_rate = real'(u_source.words_taken) / real'(u_source.cycles_valid);
      $display("FIGURE ingress_words_per_cycle %0.4f", ingress_rate);
    end
    $display("FIGURE cycles %0d", cycle);
    errors += model_errors();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    @(posedge clk);
    $display("dpe_top_tb: test %s, clk period %0.3f ns", test_name, u_clocks.period_ns);
    for (int p = 0; p < 4; p++) begin
      case (p)
        0: g_port[0].u_modulator.set_buffer(64);
        1: g_port[1].u_modulator.set_buffer(64);
        2: g_port[2].u_modulator.set_buffer(64);
        default: g_port[3].u_modulator.set_buffer(64);
      endcase
    end
    // limits about one and a half times each run's normal length
    case (test_name)
      "workload": run_limit = 30000;
      "classify": run_limit = 33000;
      "resets": run_limit = 25000;
      "tables": run_limit = 64000;
      "map": run_limit = 22000;
      "cut_count": run_limit = 30000;
      "ring_cut": run_limit = 60000;
      default: run_limit = 0;
    endcase
    void'($value$plusargs("run_limit=%d", run_limit));
    case (test_name)
      "workload": run_workload();
      "classify": run_classify();
      "resets": run_clk_reset();
      "tables": run_tables();
      "map": run_map();
      "cut_count": run_cut_count();
      "ring_cut": run_ring_cut();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
