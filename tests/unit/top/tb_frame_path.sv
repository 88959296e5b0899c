// Frame path testbench
module tb_frame_path;
  import dpe_pkg::*;


  // fault kinds of a generated frame
  typedef enum int {
    GOOD,
    EARLY_END,
    OVERLONG,
    CUT_BY_START,
    SHORT_LENGTH,
    LONG_LENGTH
  } fault_t;

  typedef struct {
    int serial;
    int bytes;
    int words;
    int sent;
    fault_t fault;
    logic [60:0] key;
    logic installed;
    logic overflow;
    logic [9:0] flow;
    logic lookup;
    longint second_cycle;
    longint fault_cycle;
  } frame_t;

  typedef struct {
    logic [63:0] data;
    logic start;
    logic last;
    logic [10:0] bytes;
    int frame;
    int index;
    int shows_fault_of;
  } word_t;

  // run settings
  int frame_total;
  int fault_percent;
  int gap_percent;
  int stall_percent;
  int late;
  int seed;
  int reset_after;
  logic corrupt;
  logic traffic;

  // results
  int passed;
  int failed;
  longint cycle;

  frame_t frames[$];
  word_t stream[$];
  int expected[4][$];
  logic [63:0] sent_data[int][int];

  logic clk;
  logic reset;
  logic init_done;

  logic ingress_valid;
  logic ingress_ready;
  logic [63:0] ingress_data;
  logic ingress_start;
  logic ingress_end;
  logic [10:0] ingress_bytes;

  logic [3:0] disp_valid;
  logic [3:0] disp_ready;
  logic [3:0][63:0] disp_data;
  logic [3:0] disp_start;
  logic [3:0] disp_end;
  logic [3:0][10:0] disp_bytes;
  logic [3:0][7:0] disp_flow;
  logic [3:0] verdict_valid;
  logic [3:0] verdict_conform;

  logic [2:0] csr_valid;
  logic csr_write;
  logic [7:0] csr_addr;
  logic [31:0] csr_wdata;
  logic [2:0] csr_done;
  logic [2:0][31:0] csr_rdata;
  logic [2:0][1:0] csr_status;
  logic snapshot;

  dpe_frame_path dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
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

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  // record one check
  function automatic void check(input logic ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  // register access through the unit ports
  task automatic csr_access(input int unit, input logic write, input logic [7:0] addr,
                            input logic [31:0] wdata, output logic [31:0] rdata,
                            output logic [1:0] status);
    @(negedge clk);
    csr_valid = 3'(1 << unit);
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    @(negedge clk);
    csr_valid = '0;
    while (!csr_done[unit]) @(negedge clk);
    rdata = csr_rdata[unit];
    status = csr_status[unit];
  endtask

  // retry while the unit answers busy
  task automatic csr_write_ok(input int unit, input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic [1:0] status;
    csr_access(unit, 1'b1, addr, wdata, rdata, status);
    while (status == CSR_BUSY) csr_access(unit, 1'b1, addr, wdata, rdata, status);
    check(status == CSR_OK, $sformatf("write unit %0d addr %02h status %0d", unit, addr, status));
  endtask

  task automatic csr_read(input int unit, input logic [7:0] addr, output logic [31:0] rdata);
    logic [1:0] status;
    csr_access(unit, 1'b0, addr, 32'd0, rdata, status);
    check(status == CSR_OK, $sformatf("read unit %0d addr %02h status %0d", unit, addr, status));
  endtask

  // install keys: first free way, or the overflow table when asked or full
  logic way_used[4][256];
  int overflow_used;

  typedef struct {
    logic [2:0] table_number;
    logic [7:0] index;
    logic [60:0] key;
    logic [9:0] flow;
  } entry_t;

  entry_t entries[$];
  int read_backs;

  task automatic install(inout frame_t frame, input logic to_overflow);
    entry_t entry;
    logic [31:0] indexes;
    int way;
    csr_write_ok(1, 8'h00, frame.key[31:0]);
    csr_write_ok(1, 8'h01, {3'd0, frame.key[60:32]});
    csr_write_ok(1, 8'h02, {1'b1, 21'd0, frame.flow});
    csr_read(1, 8'h04, indexes);
    way = -1;
    if (!to_overflow) begin
      for (int w = 3; w >= 0; w--) begin
        if (!way_used[w][indexes[8*w +: 8]]) way = w;
      end
    end
    entry.key = frame.key;
    entry.flow = frame.flow;
    if (way >= 0) begin
      way_used[way][indexes[8*way +: 8]] = 1'b1;
      csr_write_ok(1, 8'h03, {15'd0, 1'b1, 5'd0, 3'(way), indexes[8*way +: 8]});
      entry.table_number = 3'(way);
      entry.index = indexes[8*way +: 8];
      entries.push_back(entry);
    end else if (overflow_used < 40) begin
      csr_write_ok(1, 8'h03, {15'd0, 1'b1, 5'd0, 3'd4, 8'(overflow_used)});
      entry.table_number = 3'd4;
      entry.index = 8'(overflow_used);
      entries.push_back(entry);
      overflow_used++;
      frame.overflow = 1'b1;
    end else begin
      frame.installed = 1'b0;
    end
  endtask

  // read an installed entry back while lookups take the ways
  task automatic read_back();
    entry_t entry;
    logic [31:0] value;
    logic [31:0] key_low;
    logic [31:0] key_high;
    entry = entries[$urandom_range(0, entries.size() - 1)];
    csr_write_ok(1, 8'h03, {15'd0, 1'b0, 5'd0, entry.table_number, entry.index});
    value = 32'h8000_0000;
    while (value[31]) csr_read(1, 8'h03, value);
    csr_read(1, 8'h00, key_low);
    csr_read(1, 8'h01, key_high);
    csr_read(1, 8'h02, value);
    check({key_high[28:0], key_low} == entry.key && value == {1'b1, 21'd0, entry.flow},
          $sformatf("table %0d index %0d read back key %08h%08h entry %08h", entry.table_number,
                    entry.index, key_high, key_low, value));
    read_backs++;
  endtask

  // build the frame's words and queue them
  function automatic void generate_frame(inout frame_t frame, input int fault_roll);
    int length;
    int total;
    int cut_at;
    logic [7:0] frame_bytes[];
    word_t word;
    length = frame.bytes;
    total = (length + 7) / 8;
    frame.words = total;
    frame_bytes = new[total * 8 + 16];
    foreach (frame_bytes[k]) frame_bytes[k] = 8'($urandom);
    for (int k = 0; k < 6; k++) frame_bytes[k] = frame.key[47 - 8 * k -: 8];
    frame_bytes[6] = frame.serial[15:8];
    frame_bytes[7] = frame.serial[7:0];
    if (frame.key[60]) begin
      frame_bytes[12] = 8'h81;
      frame_bytes[13] = 8'h00;
      frame_bytes[14] = {4'($urandom), frame.key[59:56]};
      frame_bytes[15] = frame.key[55:48];
    end else begin
      frame_bytes[12] = 8'h08;
      frame_bytes[13] = 8'h00;
    end
    cut_at = total;
    case (frame.fault)
      EARLY_END: cut_at = 1 + (fault_roll % (total - 1));
      OVERLONG: cut_at = total + 1 + (fault_roll % 3);
      CUT_BY_START: cut_at = 1 + (fault_roll % total);
      SHORT_LENGTH: cut_at = total;
      LONG_LENGTH: cut_at = 3;
      default: cut_at = total;
    endcase
    frame.sent = (cut_at < total) ? cut_at : total;
    frame.lookup = (frame.bytes >= 32) && (frame.bytes <= 2000) && (cut_at >= 3 || (cut_at == 2 && frame.fault == CUT_BY_START));
    for (int i = 0; i < cut_at; i++) begin
      word.data = '0;
      for (int b = 0; b < 8; b++) word.data[8*b +: 8] = frame_bytes[8 * (i % (total + 2)) + b];
      word.start = (i == 0);
      word.last = (i == cut_at - 1) && (frame.fault != CUT_BY_START);
      word.bytes = (i == 0) ? 11'(length) : 11'($urandom);
      word.frame = frames.size();
      word.index = i;
      word.shows_fault_of = -1;
      if (frame.fault == EARLY_END && i == cut_at - 1) word.shows_fault_of = frames.size();
      if (frame.fault == OVERLONG && i == total) word.shows_fault_of = frames.size();
      if (i < total) sent_data[frames.size()][i] = word.data;
      stream.push_back(word);
    end
  endfunction

  // make the run's frames
  task automatic build_run();
    frame_t frame;
    int roll;
    int cut_owner;
    int first;
    word_t stray;
    cut_owner = -1;
    for (int f = 0; f < frame_total; f++) begin
      roll = $urandom_range(0, 99);
      frame.serial = f;
      frame.second_cycle = -1;
      frame.fault_cycle = -1;
      frame.installed = 1'b1;
      frame.overflow = 1'b0;
      frame.key = {1'($urandom), 12'($urandom), 16'($urandom), 32'($urandom)};
      if (!frame.key[60]) frame.key[59:48] = '0;
      frame.flow = 10'($urandom);
      case ($urandom_range(0, 5))
        0: frame.bytes = 32;
        1: frame.bytes = 33;
        2: frame.bytes = 40;
        3: frame.bytes = 68;
        4: frame.bytes = 2000;
        default: frame.bytes = $urandom_range(32, 300);
      endcase
      frame.fault = GOOD;
      if (roll < fault_percent && f < frame_total - 1) begin
        case ($urandom_range(0, 4))
          0: frame.fault = EARLY_END;
          1: frame.fault = OVERLONG;
          2: frame.fault = CUT_BY_START;
          3: begin
            frame.fault = SHORT_LENGTH;
            frame.bytes = $urandom_range(1, 31);
          end
          default: begin
            frame.fault = LONG_LENGTH;
            frame.bytes = $urandom_range(2001, 2047);
          end
        endcase
      end
      if ($urandom_range(0, 99) < 10) frame.installed = 1'b0;
      if (frame.installed && frame.fault != SHORT_LENGTH && frame.fault != LONG_LENGTH) begin
        install(frame, $urandom_range(0, 99) < 3);
      end
      // a start after a cut frame shows that frame's fault
      first = stream.size();
      generate_frame(frame, $urandom_range(0, 1 << 20));
      if (cut_owner >= 0) stream[first].shows_fault_of = cut_owner;
      cut_owner = (frame.fault == CUT_BY_START) ? frames.size() : -1;
      frames.push_back(frame);
      if (frame.installed && frame.bytes >= 32 && frame.bytes <= 2000) begin
        expected[frame.flow[9:8]].push_back(f);
      end
      // stray words only between closed frames
      if (cut_owner < 0 && $urandom_range(0, 99) < 3) begin
        stray.data = 64'($urandom);
        stray.start = 1'b0;
        stray.last = 1'b0;
        stray.bytes = '0;
        stray.frame = -1;
        stray.index = 0;
        stray.shows_fault_of = -1;
        stream.push_back(stray);
      end
    end
  endtask

  // drive the ingress pins, acting on ready late by the run's setting
  logic [2:0] ready_history;
  int words_taken;
  int starts_taken;
  int strays_taken;
  longint busy_cycles;
  longint first_word_cycle;
  longint last_word_cycle;
  longint ready_drops;

  always @(posedge clk) begin
    if (reset) begin
      ready_history <= '0;
    end else begin
      ready_history <= {ready_history[1:0], ingress_ready};
    end
  end

  // no control output is unknown once reset has been applied
  logic reset_seen;

  always @(posedge clk) begin
    if (reset) reset_seen <= 1'b1;
    if (reset_seen && !reset) begin
      if ($isunknown({ingress_ready, disp_valid, init_done, csr_done})) begin
        check(1'b0, "unknown control output");
      end
      for (int s = 0; s < 4; s++) begin
        if (disp_valid[s] && $isunknown({disp_start[s], disp_end[s]})) begin
          check(1'b0, $sformatf("slice %0d: unknown start or end with valid", s));
        end
      end
    end
  end

  // count commands that had to wait for a lookup
  int command_waits;

  always @(posedge clk) begin
    if (dut.u_classifier.command_busy && !dut.u_classifier.read_wait && dut.u_classifier.lookup_valid) begin
      command_waits++;
    end
  end

  // take a word exactly as the acceptance window says
  always @(posedge clk) begin
    if (!reset && ingress_valid && (ingress_ready || ready_history[0] || ready_history[1])) begin
      word_t word;
      word = stream.pop_front();
      words_taken++;
      if (word.start) starts_taken++;
      if (word.frame < 0) strays_taken++;
      if (word.frame >= 0 && word.index == 1) frames[word.frame].second_cycle = cycle;
      if (word.shows_fault_of >= 0) frames[word.shows_fault_of].fault_cycle = cycle;
      if (word.frame >= 0 && word.start && word.last && frames[word.frame].fault == EARLY_END) begin
        frames[word.frame].fault_cycle = cycle;
      end
      if (first_word_cycle < 0) first_word_cycle = cycle;
      last_word_cycle = cycle;
    end
    if (!reset && ingress_valid) busy_cycles++;
    if (!reset && init_done && first_word_cycle >= 0 && ready_history[0] && !ingress_ready) ready_drops++;
  end

  always @(negedge clk) begin
    logic allowed;
    case (late)
      0: allowed = ingress_ready;
      1: allowed = ready_history[0];
      default: allowed = ready_history[1];
    endcase
    if (!reset && traffic && allowed && stream.size() > 0 && $urandom_range(0, 99) >= gap_percent) begin
      ingress_valid = 1'b1;
      ingress_data = stream[0].data;
      ingress_start = stream[0].start;
      ingress_end = stream[0].last;
      ingress_bytes = stream[0].bytes;
    end else begin
      ingress_valid = 1'b0;
      ingress_data = 64'($urandom);
      ingress_start = 1'($urandom);
      ingress_end = 1'($urandom);
      ingress_bytes = 11'($urandom);
    end
  end

  // slice models: random ready, verdicts in order, frame checks
  longint verdict_due[4][$];
  logic verdict_pass[4][$];
  int conforming[4];
  int dropped[4];
  int received[4];
  int received_cut;
  logic [63:0] frame_words[4][$];
  logic [10:0] frame_bytes_seen[4];
  logic [7:0] frame_flow_seen[4];

  always @(negedge clk) begin
    for (int s = 0; s < 4; s++) begin
      disp_ready[s] = !reset && ($urandom_range(0, 99) >= stall_percent);
    end
  end

  // compare a finished frame with the head of its slice's list
  task automatic finish_frame(input int s);
    int serial;
    int f;
    logic ok;
    logic [7:0] flow_expected;
    serial = int'({frame_words[s][0][55:48], frame_words[s][0][63:56]});
    while (expected[s].size() > 0) begin
      f = expected[s][0];
      if (frames[f].serial[15:0] == serial[15:0]) break;
      if (frames[f].fault == GOOD) begin
        check(1'b0, $sformatf("slice %0d: frame %0d missing, got serial %0d", s, f, serial));
      end
      void'(expected[s].pop_front());
    end
    if (expected[s].size() == 0) begin
      check(1'b0, $sformatf("slice %0d: unexpected frame serial %0d", s, serial));
      return;
    end
    f = expected[s].pop_front();
    check(frame_words[s].size() == frames[f].words,
          $sformatf("frame %0d: %0d words, expected %0d", f, frame_words[s].size(), frames[f].words));
    check(frame_bytes_seen[s] == 11'(frames[f].bytes), $sformatf("frame %0d: disp_bytes %0d", f, frame_bytes_seen[s]));
    flow_expected = corrupt ? ~frames[f].flow[7:0] : frames[f].flow[7:0];
    check(frame_flow_seen[s] == flow_expected,
          $sformatf("frame %0d: disp_flow %0d, expected %0d", f, frame_flow_seen[s], flow_expected));
    ok = 1'b1;
    for (int i = 0; i < frame_words[s].size(); i++) begin
      if (i < frames[f].sent && frame_words[s][i] != sent_data[f][i]) ok = 1'b0;
      if (i >= frames[f].sent && frame_words[s][i] != 64'd0) ok = 1'b0;
    end
    check(ok, $sformatf("frame %0d: data differs", f));
    if (frames[f].fault != GOOD) begin
      received_cut++;
      check(frames[f].fault_cycle - frames[f].second_cycle > 3,
            $sformatf("frame %0d: fault %0d cycles after its second word, yet sent", f,
                      frames[f].fault_cycle - frames[f].second_cycle));
    end
  endtask

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      verdict_valid[s] <= 1'b0;
      if (!reset && verdict_due[s].size() > 0 && verdict_due[s][0] <= cycle) begin
        void'(verdict_due[s].pop_front());
        verdict_valid[s] <= 1'b1;
        verdict_conform[s] <= verdict_pass[s].pop_front();
      end
      if (!reset && disp_valid[s] && disp_ready[s]) begin
        if (disp_start[s]) begin
          check(frame_words[s].size() == 0, $sformatf("slice %0d: start inside a frame", s));
          frame_words[s] = {};
          frame_bytes_seen[s] = disp_bytes[s];
          frame_flow_seen[s] = disp_flow[s];
          verdict_due[s].push_back(cycle + $urandom_range(2, 8));
          if ($urandom_range(0, 3) != 0) begin
            verdict_pass[s].push_back(1'b1);
            conforming[s]++;
          end else begin
            verdict_pass[s].push_back(1'b0);
            dropped[s]++;
          end
          received[s]++;
        end
        frame_words[s].push_back(disp_data[s]);
        if (disp_end[s]) begin
          finish_frame(s);
          frame_words[s] = {};
        end
      end
    end
  end

  // check the counters against the run
  task automatic check_counters();
    logic [31:0] value;
    int length_drops;
    int malformed;
    int lookups;
    int hits;
    int overflow_hits;
    int late_faults;
    int late_misses;
    length_drops = 0;
    malformed = 0;
    lookups = 0;
    hits = 0;
    overflow_hits = 0;
    late_faults = 0;
    late_misses = 0;
    foreach (frames[f]) begin
      if (frames[f].fault == SHORT_LENGTH || frames[f].fault == LONG_LENGTH) length_drops++;
      if (frames[f].fault == EARLY_END || frames[f].fault == OVERLONG || frames[f].fault == CUT_BY_START) begin
        malformed++;
        if (frames[f].fault_cycle - frames[f].second_cycle > 3) begin
          late_faults++;
          if (!frames[f].installed) late_misses++;
        end
      end
      if (frames[f].lookup) begin
        lookups++;
        if (frames[f].installed) hits++;
        if (frames[f].installed && frames[f].overflow) overflow_hits++;
      end
    end
    @(negedge clk);
    snapshot = 1'b1;
    @(negedge clk);
    snapshot = 1'b0;
    csr_read(0, 8'h00, value);
    check(value == 32'(words_taken), $sformatf("WORDS %0d, expected %0d", value, words_taken));
    csr_read(0, 8'h01, value);
    check(value == 32'(starts_taken), $sformatf("FRAMES %0d, expected %0d", value, starts_taken));
    csr_read(0, 8'h02, value);
    check(value == 32'(length_drops), $sformatf("LENGTH_DROPS %0d, expected %0d", value, length_drops));
    csr_read(0, 8'h03, value);
    check(value == 32'(malformed), $sformatf("MALFORMED %0d, expected %0d", value, malformed));
    csr_read(0, 8'h04, value);
    check(value == 32'(strays_taken), $sformatf("STRAY_WORDS %0d, expected %0d", value, strays_taken));
    csr_read(1, 8'h10, value);
    check(value == 32'(hits), $sformatf("HITS %0d, expected %0d", value, hits));
    csr_read(1, 8'h11, value);
    check(value == 32'(lookups - hits), $sformatf("MISSES %0d, expected %0d", value, lookups - hits));
    csr_read(1, 8'h12, value);
    check(value == 32'(overflow_hits), $sformatf("OVERFLOW_HITS %0d, expected %0d", value, overflow_hits));
    for (int s = 0; s < 4; s++) begin
      csr_read(2, 8'(s), value);
      check(value == 32'(received[s]), $sformatf("DISPATCHED_%0d %0d, expected %0d", s, value, received[s]));
      csr_read(2, 8'(4 + s), value);
      check(value == 32'(conforming[s]), $sformatf("CONFORMING_%0d %0d, expected %0d", s, value, conforming[s]));
      csr_read(2, 8'(8 + s), value);
      check(value == 32'(dropped[s]), $sformatf("DROPPED_%0d %0d, expected %0d", s, value, dropped[s]));
    end
    // Only frames that reached a slice count as cut, so a late fault of a
    // missed frame must leave CUT_FRAMES alone.
    csr_read(2, 8'h0C, value);
    check(value == 32'(received_cut),
          $sformatf("CUT_FRAMES %0d, expected %0d (late faults %0d, of missed frames %0d)", value,
                    received_cut, late_faults, late_misses));
  endtask

  // drop every record of the run, as a reset of the clk domain does
  task automatic forget_run();
    frames.delete();
    stream.delete();
    sent_data.delete();
    overflow_used = 0;
    entries.delete();
    read_backs = 0;
    for (int w = 0; w < 4; w++) begin
      for (int i = 0; i < 256; i++) way_used[w][i] = 1'b0;
    end
    words_taken = 0;
    starts_taken = 0;
    strays_taken = 0;
    busy_cycles = 0;
    first_word_cycle = -1;
    ready_drops = 0;
    received_cut = 0;
    for (int s = 0; s < 4; s++) begin
      expected[s].delete();
      verdict_due[s].delete();
      verdict_pass[s].delete();
      frame_words[s].delete();
      conforming[s] = 0;
      dropped[s] = 0;
      received[s] = 0;
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [1:0] status;
    longint start_cycle;
    longint last_activity;

    if (!$value$plusargs("frames=%d", frame_total)) frame_total = 400;
    if (!$value$plusargs("faults=%d", fault_percent)) fault_percent = 20;
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 10;
    if (!$value$plusargs("stalls=%d", stall_percent)) stall_percent = 10;
    if (!$value$plusargs("late=%d", late)) late = 1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reset_after=%d", reset_after)) reset_after = 0;
    corrupt = $test$plusargs("corrupt");
    void'($urandom(seed));
    $display("frame path: %0d frames, faults %0d%%, gaps %0d%%, stalls %0d%%, ready acted on %0d late, seed %0d",
             frame_total, fault_percent, gap_percent, stall_percent, late, seed);

    passed = 0;
    failed = 0;
    cycle = 0;
    forget_run();
    csr_valid = '0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    snapshot = 1'b0;
    traffic = 1'b0;
    reset_seen = 1'b0;
    ingress_valid = 1'b0;
    for (int s = 0; s < 4; s++) verdict_conform[s] = 1'b0;
    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // the sweep answers busy and holds ready low
    csr_access(1, 1'b0, 8'h10, 32'd0, value, status);
    check(status == CSR_BUSY, "classifier read during the sweep not busy");
    check(!ingress_ready, "ingress_ready high during the sweep");
    while (!init_done) @(negedge clk);
    start_cycle = cycle;
    $display("sweep ended at cycle %0d", start_cycle);

    // An unknown register request must show as an unknown output, which only
    // a four-state simulator can see.
    if ($test$plusargs("unknown_request")) begin
      @(negedge clk);
      csr_valid = 3'bxxx;
      @(negedge clk);
      csr_valid = '0;
      repeat (2) @(negedge clk);
    end

    // register port errors
    csr_access(0, 1'b1, 8'h00, 32'd1, value, status);
    check(status == CSR_ERROR, "write to a parser counter not an error");
    csr_access(1, 1'b1, 8'h03, 32'h0000_0500, value, status);
    check(status == CSR_ERROR, "command to table 5 not an error");
    csr_access(1, 1'b1, 8'h03, 32'h0000_0428, value, status);
    check(status == CSR_ERROR, "command to overflow entry 40 not an error");
    csr_access(2, 1'b0, 8'h0D, 32'd0, value, status);
    check(status == CSR_ERROR, "read of an unused dispatch address not an error");

    // the specification's example key and its four indexes
    csr_write_ok(1, 8'h00, 32'h2B3C_4D5E);
    csr_write_ok(1, 8'h01, 32'h1064_001A);
    csr_read(1, 8'h04, value);
    check(value == 32'h1624_0728, $sformatf("INDEXES of the example key %08h", value));

    // an entry reads back with its whole key
    csr_write_ok(1, 8'h00, 32'h1234_5678);
    csr_write_ok(1, 8'h01, 32'h1ABC_DEF0);
    csr_write_ok(1, 8'h02, 32'h8000_02A5);
    csr_read(1, 8'h04, value);
    csr_write_ok(1, 8'h03, {15'd0, 1'b1, 5'd0, 3'd2, value[23:16]});
    csr_write_ok(1, 8'h00, 32'd0);
    csr_write_ok(1, 8'h01, 32'd0);
    csr_write_ok(1, 8'h02, 32'd0);
    csr_write_ok(1, 8'h03, {15'd0, 1'b0, 5'd0, 3'd2, value[23:16]});
    repeat (4) @(negedge clk);
    csr_read(1, 8'h00, value);
    check(value == 32'h1234_5678, $sformatf("read back KEY_LOW %08h", value));
    csr_read(1, 8'h01, value);
    check(value == 32'h1ABC_DEF0, $sformatf("read back KEY_HIGH %08h", value));
    csr_read(1, 8'h02, value);
    check(value == 32'h8000_02A5, $sformatf("read back ENTRY %08h", value));
    csr_write_ok(1, 8'h02, 32'h0000_0000);
    csr_read(1, 8'h04, value);
    csr_write_ok(1, 8'h03, {15'd0, 1'b1, 5'd0, 3'd2, value[23:16]});

    // traffic
    build_run();
    traffic = 1'b1;
    $display("built %0d frames, %0d words", frames.size(), stream.size());

    // reset in mid-traffic, then start over with fresh tables
    if (reset_after > 0) begin
      while (starts_taken < reset_after) @(negedge clk);
      $display("reset at cycle %0d after %0d frames", cycle, starts_taken);
      reset = 1'b1;
      traffic = 1'b0;
      repeat (3) @(negedge clk);
      forget_run();
      reset = 1'b0;
      csr_access(0, 1'b0, 8'h00, 32'd0, value, status);
      check(status == CSR_OK && value == 32'd0, "parser counter not 0 in the first access after reset");
      csr_access(1, 1'b0, 8'h10, 32'd0, value, status);
      check(status == CSR_BUSY, "classifier not busy in the sweep after reset");
      while (!init_done) begin
        check(!ingress_ready, "ingress_ready high before the sweep ended");
        @(negedge clk);
      end
      build_run();
      traffic = 1'b1;
      $display("built %0d frames, %0d words after the reset", frames.size(), stream.size());
    end
    last_activity = cycle;
    while (stream.size() > 0 || cycle - last_activity < 400) begin
      if (stream.size() > 0 && entries.size() > 0 && $urandom_range(0, 99) < 2) begin
        read_back();
      end else begin
        @(negedge clk);
      end
      if (stream.size() > 0 || (|disp_valid)) last_activity = cycle;
      if (cycle % 20000 == 0) $display("cycle %0d: %0d words left", cycle, stream.size());
    end
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < expected[s].size(); i++) begin
        check(frames[expected[s][i]].fault != GOOD, $sformatf("slice %0d: frame %0d never arrived", s, expected[s][i]));
      end
    end
    $display("read back %0d entries during traffic, %0d command cycles lost to lookups", read_backs, command_waits);
    $display("ingress: %0d words in %0d cycles with valid high, ready fell %0d times",
             words_taken, busy_cycles, ready_drops);
    $display("ingress words per cycle from first to last word: %0.3f",
             real'(words_taken) / real'(last_word_cycle - first_word_cycle + 1));
    if (stall_percent == 0 && fault_percent == 0) begin
      check(ready_drops == 0, "ingress_ready fell without a stalled slice");
    end
    if (stall_percent == 0 && fault_percent == 0 && gap_percent == 0) begin
      check(words_taken == last_word_cycle - first_word_cycle + 1, "ingress took fewer than one word per cycle");
    end

    check_counters();
    $display("received %0d %0d %0d %0d frames, %0d cut", received[0], received[1], received[2], received[3], received_cut);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "frame path failed");
    $finish;
  end

endmodule
