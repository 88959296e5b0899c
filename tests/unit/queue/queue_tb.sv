// Queue manager unit testbench
module queue_tb;
  import dpe_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic ready = 1'b0;
  logic init_done;

  logic enq_valid = 1'b0;
  logic enq_ready;
  logic [63:0] enq_data = '0;
  logic enq_start = 1'b0;
  logic enq_end = 1'b0;
  logic [10:0] enq_bytes = '0;
  logic [7:0] enq_flow = '0;
  logic [GROUP_BITS-1:0] enq_group = '0;

  logic rel_valid;
  logic [GROUP_BITS-1:0] rel_group;
  logic [6:0] rel_cells;

  logic head_valid;
  logic [7:0] head_flow;
  logic [GROUP_BITS-1:0] head_group;
  logic [10:0] head_bytes;
  logic head_more;
  longint heads_with_more;

  logic deq_valid = 1'b0;
  logic deq_ready;
  logic [7:0] deq_flow = '0;

  logic rd_valid;
  logic rd_ready = 1'b1;
  logic [63:0] rd_data;
  logic rd_start;
  logic rd_end;
  logic [10:0] rd_bytes;

  logic csr_valid = 1'b0;
  logic csr_write = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_done;
  logic [31:0] csr_rdata;
  logic [1:0] csr_status;
  logic snapshot = 1'b0;

  always #1 clk = ~clk;

  dpe_queue dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .ready(ready),
    .init_done(init_done),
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
    .head_valid(head_valid),
    .head_flow(head_flow),
    .head_group(head_group),
    .head_bytes(head_bytes),
    .deq_valid(deq_valid),
    .deq_ready(deq_ready),
    .deq_flow(deq_flow),
    .probe_valid(1'b0),
    .probe_flow(8'd0),
    .head_more(head_more),
    .more_valid(),
    .more_flow(),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_data(rd_data),
    .rd_start(rd_start),
    .rd_end(rd_end),
    .rd_bytes(rd_bytes),
    .csr_valid(csr_valid),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_done(csr_done),
    .csr_rdata(csr_rdata),
    .csr_status(csr_status),
    .snapshot(snapshot)
  );

  // frames by number
  int frame_flow [int];
  int frame_bytes [int];
  int frame_group [int];
  int next_id;

  // reference model
  int queued [256][$];
  bit announced [256];
  int to_send [$];
  int expect_out [$];
  int expect_release [$];
  int reserved;
  int complete_waiting;
  int backlog_words;
  int done_cycle [int];
  int words_out [int];
  bit matured [int];
  int maturing [$];
  int errors;
  int cycle;

  // run settings
  int gap_percent;
  int ready_percent;
  bit scheduler_on;
  bit scheduler_random;
  bit measuring;
  bit header_model;

  // measured figures
  int in_cycles;
  int in_words;
  int out_cycles;
  int out_words;
  int frames_out;
  int rd_gaps;
  int dequeued_cycle [int];
  localparam int STEP_HEADER = 0;
  localparam int STEP_BODY = 1;
  localparam int STEP_TAIL = 2;
  int header_step;

  function automatic int cells_of(int bytes);
    return (bytes + 31) / 32;
  endfunction

  function automatic int words_of(int bytes);
    return (bytes + 7) / 8;
  endfunction

  function automatic logic [63:0] word_value(int id, int index);
    return {8'(frame_flow[id]), 24'(id), 16'(index), 16'(id * 7 + index * 13)};
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int add_frame(int flow, int bytes, int group);
    int id;
    id = next_id;
    next_id++;
    frame_flow[id] = flow;
    frame_bytes[id] = bytes;
    frame_group[id] = group;
    to_send.push_back(id);
    return id;
  endfunction

  // front: send the frames in order, starting one only when its cells are
  // free, as admission does
  int sending = -1;
  int send_index;
  bit send_gap;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset) begin
      enq_valid <= 1'b0;
      sending = -1;
    end else begin
      if (enq_valid) begin
        in_cycles += measuring ? 1 : 0;
      end
      if (enq_valid && enq_ready) begin
        in_words += measuring ? 1 : 0;
        if (enq_end) begin
          queued[frame_flow[sending]].push_back(sending);
          complete_waiting++;
          done_cycle[sending] = cycle;
          words_out[sending] = 0;
          matured[sending] = 1'b0;
          maturing.push_back(sending);
          sending = -1;
        end else begin
          send_index++;
        end
      end
      if (sending < 0 && to_send.size() != 0) begin
        if (256 - reserved >= cells_of(frame_bytes[to_send[0]])) begin
          sending = to_send.pop_front();
          send_index = 0;
          reserved += cells_of(frame_bytes[sending]);
        end
      end
      send_gap = $urandom_range(99) < gap_percent;
      if (sending >= 0 && !send_gap) begin
        enq_valid <= 1'b1;
        enq_data <= word_value(sending, send_index);
        enq_start <= send_index == 0;
        enq_end <= send_index == words_of(frame_bytes[sending]) - 1;
        enq_bytes <= 11'(frame_bytes[sending]);
        enq_flow <= 8'(frame_flow[sending]);
        enq_group <= GROUP_BITS'(frame_group[sending]);
      end else begin
        enq_valid <= 1'b0;
      end
    end
  end

  // Catch a word staged over one not yet written. The proof in the
  // specification says this never happens.
  always @(posedge clk) begin
    if (!reset && enq_valid && enq_ready) begin
      if (dut.u_write.stage_valid[dut.u_write.bank] && !dut.u_write.stage_written[dut.u_write.bank]) begin
        fail("staging register overwritten");
      end
    end
  end

  // scheduler: one decision per four cycles, from heads seen two cycles
  // after their events
  int last_flow;
  int last_decision;
  int head_pending = -1;
  int pick;
  int manual_flow = -1;

  // Dequeue a set number of cycles after the reader takes a frame from its
  // buffer, as the slice's scheduler does with one backlogged flow.
  int pop_delay = -1;
  int pop_due [$];

  always @(posedge clk) begin
    if (!reset && pop_delay >= 0 && dut.u_read.frame_pop) begin
      pop_due.push_back(cycle + pop_delay);
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      deq_valid <= 1'b0;
      head_pending = -1;
      for (int f = 0; f < 256; f++) begin
        announced[f] = 1'b0;
      end
    end else begin
      if (deq_valid && deq_ready) begin
        int id;
        if (!announced[deq_flow] || queued[deq_flow].size() == 0) begin
          fail($sformatf("dequeue of flow %0d without a head", deq_flow));
        end else begin
          id = queued[deq_flow].pop_front();
          dequeued_cycle[id] = cycle;
          expect_out.push_back(id);
          expect_release.push_back(id);
        end
        announced[deq_flow] = 1'b0;
        deq_valid <= 1'b0;
      end

      // decide from the heads known before this edge
      pick = -1;
      if (pop_delay >= 0) begin
        if (scheduler_on && !(deq_valid && !deq_ready) && cycle - last_decision >= 4 && announced[5]
            && !(deq_valid && deq_flow == 8'd5) && pop_due.size() != 0 && pop_due[0] <= cycle) begin
          pick = 5;
          void'(pop_due.pop_front());
        end
      end else if (scheduler_on && !(deq_valid && !deq_ready) && cycle - last_decision >= 4) begin
        if (!scheduler_random && announced[last_flow] && !(deq_valid && deq_flow == 8'(last_flow))) begin
          pick = last_flow;
        end else if (!scheduler_random || $urandom_range(3) == 0) begin
          for (int k = 1; k <= 256; k++) begin
            int f;
            f = (last_flow + k) % 256;
            if (pick < 0 && announced[f] && !(deq_valid && deq_flow == 8'(f))) begin
              pick = f;
            end
          end
        end
      end
      // the slice's scheduler sees a head two cycles after its event
      if (head_pending >= 0) begin
        announced[head_pending] = 1'b1;
        head_pending = -1;
      end

      if (pick >= 0) begin
        deq_valid <= 1'b1;
        deq_flow <= 8'(pick);
        last_flow = pick;
        last_decision = cycle;
      end

      // dequeue asked for by a directed test
      if (manual_flow >= 0) begin
        deq_valid <= 1'b1;
        deq_flow <= 8'(manual_flow);
        last_flow = manual_flow;
        last_decision = cycle;
        manual_flow = -1;
      end

      if (head_valid) begin
        if (announced[head_flow] || head_pending == int'(head_flow)) begin
          fail($sformatf("second head for flow %0d", head_flow));
        end else if (queued[head_flow].size() == 0) begin
          fail($sformatf("head for flow %0d with no complete frame", head_flow));
        end else if (int'(head_bytes) != frame_bytes[queued[head_flow][0]]
                     || int'(head_group) != frame_group[queued[head_flow][0]]) begin
          fail($sformatf("head of flow %0d has %0d bytes, group %0d; expected %0d, %0d", head_flow,
                         head_bytes, head_group, frame_bytes[queued[head_flow][0]],
                         frame_group[queued[head_flow][0]]));
        end else if (head_more && queued[head_flow].size() < 2) begin
          fail($sformatf("head of flow %0d says a frame lies behind it, and none does", head_flow));
        end
        heads_with_more += longint'(head_more);
        head_pending = int'(head_flow);
      end
    end
  end

  // header insertion: check every word and the releases
  int out_id = -1;
  bit out_started;
  int out_index;
  bit gap_pending;

  always @(posedge clk) begin
    if (reset) begin
      out_id = -1;
      gap_pending = 1'b0;
      rd_ready <= 1'b1;
    end else begin
      // Count only frames complete for 40 cycles or more, so that the time
      // a frame needs from its last word in to its first word out is not
      // taken for a loss.
      while (maturing.size() != 0 && done_cycle[maturing[0]] + 40 <= cycle) begin
        int id;
        id = maturing.pop_front();
        matured[id] = 1'b1;
        backlog_words += words_of(frame_bytes[id]) - words_out[id];
      end
      if (measuring && rd_valid) begin
        out_started = 1'b1;
      end
      if (measuring && out_started && backlog_words >= 32) begin
        out_cycles++;
        if (rd_valid && rd_ready) begin
          out_words++;
        end
      end
      if (gap_pending && !rd_valid) begin
        fail("gap inside a frame on rd");
      end
      gap_pending = 1'b0;
      if (rd_valid && rd_ready) begin
        if (out_id < 0) begin
          if (expect_out.size() == 0) begin
            fail("word with no frame dequeued");
          end else begin
            out_id = expect_out.pop_front();
            out_index = 0;
            if (!rd_start || int'(rd_bytes) != frame_bytes[out_id]) begin
              fail($sformatf("frame %0d starts without rd_start or with %0d bytes", out_id, rd_bytes));
            end
          end
        end else if (rd_start) begin
          fail("rd_start inside a frame");
        end
        if (out_id >= 0) begin
          words_out[out_id]++;
          if (matured[out_id]) begin
            backlog_words--;
          end
          if (rd_data != word_value(out_id, out_index)) begin
            fail($sformatf("frame %0d word %0d is %h, expected %h", out_id, out_index, rd_data,
                           word_value(out_id, out_index)));
          end
          if (rd_end != (out_index == words_of(frame_bytes[out_id]) - 1)) begin
            fail($sformatf("frame %0d word %0d rd_end %0d", out_id, out_index, rd_end));
          end
          if (rd_end) begin
            out_id = -1;
            complete_waiting--;
            frames_out++;
          end else begin
            out_index++;
            gap_pending = rd_ready;
          end
        end
      end

      // Step as header insertion does: a header cycle that starts a frame
      // only with its first word waiting, the body, and a tail cycle after a
      // length of 0 or 5 to 7 mod 8. A complete frame dequeued 24 cycles ago
      // must not keep the header waiting.
      if (header_model) begin
        case (header_step)
          STEP_HEADER: begin
            if (rd_valid) begin
              header_step = STEP_BODY;
            end else if (out_started && expect_out.size() != 0 && matured[expect_out[0]]
                         && dequeued_cycle[expect_out[0]] + 24 <= cycle) begin
              rd_gaps++;
              fail($sformatf("rd idle before frame %0d of %0d bytes, after a frame of %0d bytes", expect_out[0],
                             frame_bytes[expect_out[0]],
                             expect_out[0] > base_id ? frame_bytes[expect_out[0] - 1] : 0));
            end
          end
          STEP_BODY: begin
            if (rd_valid && rd_ready && rd_end) begin
              header_step = rd_bytes % 8 == 0 || rd_bytes % 8 > 4 ? STEP_TAIL : STEP_HEADER;
            end
          end
          default: header_step = STEP_HEADER;
        endcase
        rd_ready <= header_step == STEP_BODY;
      end else begin
        header_step = STEP_HEADER;
        rd_ready <= $urandom_range(99) < ready_percent;
      end

      if (rel_valid) begin
        if (expect_release.size() == 0) begin
          fail("release with no frame dequeued");
        end else begin
          int id;
          id = expect_release.pop_front();
          if (int'(rel_group) != frame_group[id] || int'(rel_cells) != cells_of(frame_bytes[id])) begin
            fail($sformatf("release of frame %0d: group %0d cells %0d", id, rel_group, rel_cells));
          end
          reserved -= cells_of(frame_bytes[id]);
        end
      end
    end
  end

  // nothing leaves the unit in reset
  logic reset_seen = 1'b1;

  always @(posedge clk) begin
    reset_seen <= reset;
    if (reset_seen && (reset || !ready)) begin
      if (enq_ready || deq_ready || head_valid || rd_valid || rel_valid) begin
        fail("port active in reset or before ready");
      end
    end
  end

  // Follow each cell from the free pool and back, so that a cell freed twice
  // or handed out while in use shows at once.
  bit cell_used [256];

  always @(posedge clk) begin
    if (reset) begin
      for (int c = 0; c < 256; c++) begin
        cell_used[c] = 1'b0;
      end
    end else begin
      if (dut.take) begin
        if (cell_used[dut.free_cell]) begin
          fail($sformatf("cell %0d taken while in use", dut.free_cell));
        end
        cell_used[dut.free_cell] = 1'b1;
      end
      if (dut.release_valid) begin
        if (!cell_used[dut.release_cell]) begin
          fail($sformatf("cell %0d released while free", dut.release_cell));
        end
        cell_used[dut.release_cell] = 1'b0;
      end
    end
  end

  // stop a run that makes no progress
  int idle_cycles;
  int frames_seen;

  always @(posedge clk) begin
    if (frames_out != frames_seen || (enq_valid && enq_ready) || reset) begin
      idle_cycles <= 0;
      frames_seen <= frames_out;
    end else begin
      idle_cycles <= idle_cycles + 1;
    end
    if (idle_cycles == 20000) begin
      $display("ERROR cycle %0d: no progress for 20000 cycles, %0d to send, %0d dequeued not out, enq_ready %0d",
               cycle, to_send.size(), expect_out.size(), enq_ready);
      for (int f = 0; f < 256; f++) begin
        if (queued[f].size() != 0) begin
          $display("  flow %0d: %0d frames queued, announced %0d, first %0d (%0d bytes), entry %h", f,
                   queued[f].size(), announced[f], queued[f][0], frame_bytes[queued[f][0]],
                   dut.u_lists.u_table.u_macro.u_model.memory[f]);
        end
      end
      $display("%0d passed, %0d failed", passed_runs, failed_runs + 1);
      $fflush();
      $fatal(1, "queue unit test stalled");
    end
  end

  task automatic clear_model();
    for (int f = 0; f < 256; f++) begin
      queued[f].delete();
    end
    to_send.delete();
    expect_out.delete();
    expect_release.delete();
    reserved = 0;
    complete_waiting = 0;
    backlog_words = 0;
    maturing.delete();
    frames_out = 0;
  endtask

  task automatic start_up();
    reset <= 1'b1;
    ready <= 1'b0;
    @(posedge clk);
    clear_model();
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    wait (init_done);
    @(posedge clk);
    ready <= 1'b1;
    @(posedge clk);
  endtask

  task automatic csr_access(bit write, logic [7:0] address, logic [31:0] data,
                            output logic [31:0] value, output logic [1:0] status);
    csr_valid <= 1'b1;
    csr_write <= write;
    csr_addr <= address;
    csr_wdata <= data;
    @(posedge clk);
    csr_valid <= 1'b0;
    while (!csr_done) @(posedge clk);
    value = csr_rdata;
    status = csr_status;
  endtask

  // drain the queues and check that every cell came back
  task automatic finish(string name, int limit = 400000);
    logic [31:0] value;
    logic [1:0] status;
    int waited;
    int in_use;
    waited = 0;
    scheduler_on = 1'b1;
    while ((to_send.size() != 0 || sending >= 0 || frames_out < next_id_base_count()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    if (frames_out != next_id_base_count()) begin
      fail($sformatf("%s: %0d frames out of %0d", name, frames_out, next_id_base_count()));
    end
    csr_access(1'b0, 8'h00, 32'd0, value, status);
    if (value != 32'd256 || status != CSR_OK) begin
      fail($sformatf("%s: QUEUE_FREE reads %0d, status %0d", name, value, status));
    end
    if ($countones(dut.u_alloc.free_map) + int'(dut.u_alloc.u_prefetch.count) != 256) begin
      fail($sformatf("%s: %0d cells in the map and prefetch", name,
                     $countones(dut.u_alloc.free_map) + int'(dut.u_alloc.u_prefetch.count)));
    end
    in_use = 0;
    for (int c = 0; c < 256; c++) begin
      in_use += int'(cell_used[c]);
    end
    if (in_use != 0) begin
      fail($sformatf("%s: %0d cells never released", name, in_use));
    end
  endtask

  int base_id;

  function automatic int next_id_base_count();
    return next_id - base_id;
  endfunction

  int errors_before;
  int failed_runs;
  int passed_runs;

  task automatic tally(string name);
    if (errors == errors_before) begin
      passed_runs++;
      $display("PASS %s", name);
      $fflush();
    end else begin
      failed_runs++;
      $display("FAIL %s", name);
      $fflush();
    end
    errors_before = errors;
  endtask

  // reset and settle for a run that fills the queues first
  task automatic open_run(string name, bit random_scheduler);
    $display("running %s", name);
    $fflush();
    start_up();
    base_id = next_id;
    gap_percent = 0;
    ready_percent = 100;
    scheduler_random = random_scheduler;
    scheduler_on = 1'b0;
    measuring = 1'b0;
  endtask

  // one measured run
  task automatic run(string name, int lengths [$], int flows, int prefill, int frames,
                     int gaps, int ready_share, bit random_scheduler);
    int flow;
    int length;
    int id;
    open_run(name, random_scheduler);
    for (int i = 0; i < prefill + frames; i++) begin
      flow = flows == 1 ? 5 : 3 + 17 * $urandom_range(flows - 1);
      length = lengths[$urandom_range(lengths.size() - 1)];
      id = add_frame(flow % 256, length, flow % BONDING_GROUPS);
      if (i == prefill - 1) begin
        while ((to_send.size() != 0 || sending >= 0) && 256 - reserved >= 64) @(posedge clk);
        repeat (8) @(posedge clk);
      end
    end
    if (prefill == 0) begin
      @(posedge clk);
    end
    in_cycles = 0;
    in_words = 0;
    out_started = 1'b0;
    out_cycles = 0;
    out_words = 0;
    gap_percent = gaps;
    ready_percent = ready_share;
    scheduler_on = 1'b1;
    measuring = 1'b1;
    while (to_send.size() != 0 || sending >= 0) @(posedge clk);
    measuring = 1'b0;
    gap_percent = 0;
    ready_percent = 100;
    finish(name);
    $display("RUN %-28s in %0d/%0d = %.3f words per cycle, out %0d/%0d = %.3f words per cycle, %0d frames",
             name, in_words, in_cycles, real'(in_words) / real'(in_cycles > 0 ? in_cycles : 1),
             out_words, out_cycles, real'(out_words) / real'(out_cycles > 0 ? out_cycles : 1),
             frames_out);
    $fflush();
    tally(name);
  endtask

  // Reader across frames: one flow's backlog with ingress at full rate, so
  // that the writer's link writes take their slots, and rd stepped as header
  // insertion steps it. With a delay, each dequeue follows the reader's
  // frame pop by that many cycles.
  task automatic gapless(string name, int lengths [$], int prefill, int frames, int delay = -1);
    open_run(name, 1'b0);
    for (int i = 0; i < prefill + frames; i++) begin
      void'(add_frame(5, lengths[i % lengths.size()], 1));
      if (i == prefill - 1) begin
        while ((to_send.size() != 0 || sending >= 0) && 256 - reserved >= 64) @(posedge clk);
        repeat (8) @(posedge clk);
      end
    end

    // dequeue from the backlog while the rest arrives
    rd_gaps = 0;
    out_started = 1'b0;
    header_model = 1'b1;
    pop_due = '{0, 0, 0, 0};
    pop_delay = delay;
    scheduler_on = 1'b1;
    measuring = 1'b1;
    while (to_send.size() != 0 || sending >= 0) @(posedge clk);
    measuring = 1'b0;
    pop_delay = -1;
    finish(name);
    header_model = 1'b0;
    $display("RUN %-28s %0d frames, %0d idle rd cycles between frames", name, frames_out, rd_gaps);
    $fflush();
    tally(name);
  endtask

  // Enqueue against dequeue sweep. The flow holds one frame (or two), and
  // its head is dequeued in a given slot while the flow's next frame ends on
  // enq_* a given number of cycles before or after.
  localparam int SWEEP_SPAN = 16;
  localparam int SWEEP_LEAD = 30;
  localparam int SWEEP_FLOW = 40;
  localparam int OTHER_FLOW = 41;
  localparam int RELATIONS = 8;
  int sweep_lengths [2] = '{32, 68};

  // the dequeue before the swept one
  localparam int PATH_OTHER = 0;
  localparam int PATH_SAME_MISS = 1;
  localparam int PATH_SAME_HIT = 2;

  // swept pair, as the lists see it
  bit watching;
  bit deq_armed;
  bit launch_wait;
  bit enq_armed;
  bit taken_wait;
  int deq_cycle;
  int deq_slot;
  int deq_launch_cycle;
  bit deq_was_hit;
  int enq_cycle;
  int enq_launch_cycle;

  // merges and link reads seen on the swept flow
  int hits;
  int misses;
  int uses_deq_takes_enq;
  int uses_deq_takes_result;
  int uses_enq_takes_result;
  int uses_result_takes_enq;
  int uses_head_read;
  int uses_hit_fetch;
  int uses_miss_fetch;
  int relation_steps [2*RELATIONS+1];
  bit covered [4][2*SWEEP_SPAN+1];

  always @(posedge clk) begin
    if (!reset && watching) begin
      if (deq_armed && deq_valid && deq_ready && int'(deq_flow) == SWEEP_FLOW) begin
        deq_cycle = cycle;
        deq_slot = int'(dut.u_lists.slot);
        deq_armed = 1'b0;
        launch_wait = 1'b1;
      end
      if (launch_wait && dut.u_lists.deq_launch && int'(dut.u_lists.launch_flow) == SWEEP_FLOW) begin
        deq_launch_cycle = cycle;
        deq_was_hit = dut.u_lists.launch_hit;
        launch_wait = 1'b0;
      end
      if (enq_armed && enq_valid && enq_ready && enq_end && int'(enq_flow) == SWEEP_FLOW) begin
        enq_cycle = cycle;
        enq_armed = 1'b0;
        taken_wait = 1'b1;
      end
      if (taken_wait && dut.u_lists.frame_taken && int'(dut.u_lists.frame_flow) == SWEEP_FLOW) begin
        enq_launch_cycle = cycle;
        taken_wait = 1'b0;
      end

      // count the merges that the flow's operations took
      if (dut.u_lists.slot == 2'd2 && dut.u_lists.enq_active && int'(dut.u_lists.enq_flow) == SWEEP_FLOW) begin
        uses_enq_takes_result += int'(dut.u_lists.enq_takes_result);
      end
      if (dut.u_lists.slot == 2'd3 && dut.u_lists.deq_active && int'(dut.u_lists.deq_flow_active) == SWEEP_FLOW) begin
        uses_deq_takes_enq += int'(dut.u_lists.deq_takes_enq);
        uses_deq_takes_result += int'(dut.u_lists.deq_takes_result);
        uses_head_read += int'(!dut.u_lists.deq_hit && dut.u_lists.deq_more);
        uses_hit_fetch += int'(dut.u_lists.deq_hit && dut.u_lists.deq_fetch);
      end
      if (dut.u_lists.slot == 2'd3 && dut.u_lists.result_live && int'(dut.u_lists.result_flow) == SWEEP_FLOW) begin
        uses_result_takes_enq += int'(dut.u_lists.result_takes_enq);
      end
      if (dut.u_lists.slot == 2'd1 && dut.u_lists.miss_fetch && int'(dut.u_lists.result_flow) == SWEEP_FLOW) begin
        uses_miss_fetch++;
      end
    end
  end

  function automatic string path_name(int path);
    case (path)
      PATH_OTHER: return "after another flow";
      PATH_SAME_MISS: return "after a miss of the flow";
      default: return "after a hit of the flow";
    endcase
  endfunction

  // Queue the frames that a step starts from. The order sets the successor
  // register: the other flow's second frame, enqueued behind its lone head,
  // takes the register from the swept flow.
  task automatic sweep_prepare(int held, int head_bytes, int path);
    int middle_bytes;
    middle_bytes = head_bytes <= 32 ? 68 : 32;
    if (path == PATH_SAME_HIT) begin
      void'(add_frame(OTHER_FLOW, 40, 1));
      void'(add_frame(OTHER_FLOW, 40, 1));
      void'(add_frame(SWEEP_FLOW, 40, 3));
    end else if (path == PATH_SAME_MISS) begin
      void'(add_frame(SWEEP_FLOW, 40, 3));
    end else begin
      void'(add_frame(OTHER_FLOW, 40, 1));
    end
    void'(add_frame(SWEEP_FLOW, head_bytes, 2));
    if (held == 2) begin
      void'(add_frame(SWEEP_FLOW, middle_bytes, 3));
    end
    if (path == PATH_SAME_MISS) begin
      void'(add_frame(OTHER_FLOW, 40, 1));
      void'(add_frame(OTHER_FLOW, 40, 1));
    end else if (path == PATH_OTHER) begin
      void'(add_frame(OTHER_FLOW, 40, 1));
    end
  endtask

  // One step: the dequeue of the flow's head is taken in slot phase, and the
  // new frame's last word is taken offset cycles after it.
  task automatic sweep_step(string name, int phase, int offset, int held, int head_bytes,
                            int new_bytes, int path);
    string step;
    int waited;
    int target;
    int push_at;
    int relation;
    int errors_at_start;
    errors_at_start = errors;
    step = $sformatf("%s, slot %0d, offset %0d", name, phase, offset);
    scheduler_on = 1'b0;
    sweep_prepare(held, head_bytes, path);

    // wait for both heads
    waited = 0;
    while ((to_send.size() != 0 || sending >= 0 || !announced[SWEEP_FLOW] || !announced[OTHER_FLOW])
           && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 1000) begin
      fail($sformatf("%s: heads not announced", step));
    end
    repeat (4) @(posedge clk);

    // place the swept dequeue in its slot, far enough ahead for every offset
    @(negedge clk);
    target = SWEEP_LEAD;
    while ((int'(dut.u_lists.slot) + target) % 4 != phase) begin
      target++;
    end
    push_at = target + offset - words_of(new_bytes);
    watching = 1'b1;
    deq_armed = 1'b0;
    enq_armed = 1'b0;
    launch_wait = 1'b0;
    taken_wait = 1'b0;
    deq_cycle = -1000;
    enq_cycle = -1000;
    deq_launch_cycle = -1000;
    enq_launch_cycle = -1000;

    // A dequeue asked for at negedge k is taken at the following edge but
    // one, and a frame queued at negedge k ends words_of() edges later.
    for (int k = 0; k <= target + SWEEP_SPAN + 8; k++) begin
      if (path == PATH_SAME_MISS && k == target - 21) begin
        manual_flow = OTHER_FLOW;
      end
      if (path == PATH_SAME_MISS && k == target - 15) begin
        manual_flow = SWEEP_FLOW;
      end
      if (path == PATH_SAME_HIT && k == target - 9) begin
        manual_flow = SWEEP_FLOW;
      end
      if (path == PATH_OTHER && k == target - 9) begin
        manual_flow = OTHER_FLOW;
      end
      if (k == push_at) begin
        void'(add_frame(SWEEP_FLOW, new_bytes, 0));
        enq_armed = 1'b1;
      end
      if (k == target - 1) begin
        manual_flow = SWEEP_FLOW;
        deq_armed = 1'b1;
      end
      @(negedge clk);
    end
    watching = 1'b0;

    // check that the step met its own timing
    if (deq_slot != phase || enq_cycle - deq_cycle != offset || deq_launch_cycle < 0
        || enq_launch_cycle < 0) begin
      fail($sformatf("%s: dequeue taken in slot %0d, frame ended %0d cycles after it", step,
                     deq_slot, enq_cycle - deq_cycle));
    end else begin
      covered[phase][offset + SWEEP_SPAN] = 1'b1;
    end

    // The enqueue starts in slot 0 and the dequeue in slot 1, so this counts
    // whole windows from the dequeue's to the enqueue's.
    relation = (enq_launch_cycle - deq_launch_cycle + 1) / 4;
    if (relation < -RELATIONS) begin
      relation = -RELATIONS;
    end
    if (relation > RELATIONS) begin
      relation = RELATIONS;
    end
    relation_steps[relation + RELATIONS]++;
    hits += int'(deq_was_hit);
    misses += int'(!deq_was_hit);

    // drain and count the cells
    finish(step, 2000);
    if (errors != errors_at_start) begin
      $display("FAIL step %s: dequeue %s in window k, enqueue in window k%s%0d", step,
               deq_was_hit ? "hit" : "miss", relation < 0 ? "" : "+", relation);
      $fflush();
      start_up();
      base_id = next_id;
    end
  endtask

  // one case of the sweep, every slot against every offset
  task automatic sweep_case(int held, int head_bytes, int new_bytes, int path);
    string name;
    string relations;
    int errors_before_case;
    int failed_steps;
    int missing;
    name = $sformatf("sweep %0d held, %0d-byte head, %0d-byte frame, %s", held, head_bytes, new_bytes,
                     path_name(path));
    $display("running %s", name);
    $fflush();
    start_up();
    base_id = next_id;
    gap_percent = 0;
    ready_percent = 100;
    scheduler_random = 1'b0;
    measuring = 1'b0;
    hits = 0;
    misses = 0;
    uses_deq_takes_enq = 0;
    uses_deq_takes_result = 0;
    uses_enq_takes_result = 0;
    uses_result_takes_enq = 0;
    uses_head_read = 0;
    uses_hit_fetch = 0;
    uses_miss_fetch = 0;
    for (int r = 0; r <= 2 * RELATIONS; r++) begin
      relation_steps[r] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      for (int d = 0; d <= 2 * SWEEP_SPAN; d++) begin
        covered[p][d] = 1'b0;
      end
    end
    errors_before_case = errors;
    failed_steps = 0;
    for (int phase = 0; phase < 4; phase++) begin
      for (int offset = -SWEEP_SPAN; offset <= SWEEP_SPAN; offset++) begin
        int errors_at_step;
        errors_at_step = errors;
        sweep_step(name, phase, offset, held, head_bytes, new_bytes, path);
        failed_steps += int'(errors != errors_at_step);
      end
    end

    // every slot and offset must have been reached
    missing = 0;
    for (int p = 0; p < 4; p++) begin
      for (int d = 0; d <= 2 * SWEEP_SPAN; d++) begin
        missing += int'(!covered[p][d]);
      end
    end
    if (missing != 0) begin
      fail($sformatf("%s: %0d slot and offset pairs not reached", name, missing));
    end
    relations = "";
    for (int r = 0; r <= 2 * RELATIONS; r++) begin
      if (relation_steps[r] != 0) begin
        relations = {relations, $sformatf(" %0d:%0d", r - RELATIONS, relation_steps[r])};
      end
    end
    $display("SWEEP %0d steps, %0d failed, dequeue %0d hit %0d miss; windows enqueue minus dequeue%s",
             4 * (2 * SWEEP_SPAN + 1), failed_steps, hits, misses, relations);
    $display("SWEEP merges on the flow: enqueue into dequeue %0d, dequeue result into enqueue %0d, into the dequeue's write %0d, into the next dequeue %0d; link reads: head %0d, hit successor %0d, miss successor %0d",
             uses_deq_takes_enq, uses_enq_takes_result, uses_result_takes_enq, uses_deq_takes_result,
             uses_head_read, uses_hit_fetch, uses_miss_fetch);
    $fflush();
    tally(name);
  endtask

  // every case of the sweep
  task automatic sweep_all();
    for (int held = 1; held <= 2; held++) begin
      for (int path = PATH_OTHER; path <= PATH_SAME_HIT; path++) begin
        foreach (sweep_lengths[h]) begin
          foreach (sweep_lengths[n]) begin
            sweep_case(held, sweep_lengths[h], sweep_lengths[n], path);
          end
        end
      end
    end
  endtask

  // print the score and stop
  task automatic end_run();
    $display("%0d heads announced with a frame behind them", heads_with_more);
    $display("%0d passed, %0d failed", passed_runs, failed_runs);
    $fflush();
    if (failed_runs != 0) begin
      $fatal(1, "queue unit test failed");
    end
    $finish;
  endtask

  initial begin
    int mixed [$];
    int steady [$];
    logic [31:0] value;
    logic [1:0] status;
    string test_name;
    mixed = '{32, 33, 40, 64, 68, 100, 255, 511, 1000, 1518, 2000};
    if ($test$plusargs("mixed")) begin
      run("mixed lengths and flows", mixed, 16, 20, 300, 0, 100, 1'b0);
      $finish;
    end
    if ($value$plusargs("test=%s", test_name) && test_name == "enq_deq_sweep") begin
      sweep_all();
      end_run();
    end

    run("33 bytes, one flow", '{33}, 1, 40, 400, 0, 100, 1'b0);
    run("33 bytes, mixed flows", '{33}, 16, 40, 400, 0, 100, 1'b0);
    run("33 bytes, one flow, gaps", '{33}, 1, 40, 400, 25, 100, 1'b0);
    run("40 bytes, one flow", '{40}, 1, 40, 400, 0, 100, 1'b0);
    run("40 bytes, mixed flows, gaps", '{40}, 16, 40, 400, 25, 100, 1'b0);
    run("68 bytes, one flow", '{68}, 1, 30, 300, 0, 100, 1'b0);
    run("68 bytes, mixed flows", '{68}, 16, 30, 300, 0, 100, 1'b0);
    run("68 bytes, mixed flows, gaps", '{68}, 16, 30, 300, 25, 100, 1'b0);
    run("2000 bytes, one flow", '{2000}, 1, 2, 12, 0, 100, 1'b0);
    run("2000 bytes, mixed flows, gaps", '{2000}, 4, 2, 12, 25, 100, 1'b0);
    run("32 bytes, one flow", '{32}, 1, 40, 400, 0, 100, 1'b0);
    run("mixed lengths and flows", mixed, 16, 20, 300, 0, 100, 1'b0);
    run("mixed, gaps", mixed, 16, 20, 300, 25, 100, 1'b0);

    // one flow at full rate over a deep queue
    run("one flow, deep queue", '{33, 40, 68}, 1, 100, 1000, 0, 100, 1'b0);

    // random back-pressure and decisions over three flows
    run("random, three flows", mixed, 3, 10, 400, 30, 70, 1'b1);

    // no gap after a four-cell frame with one word in its last cell
    steady = {};
    for (int i = 0; i < 48; i++) begin
      steady.push_back(i == 24 || i == 47 ? 101 : 100);
    end
    gapless("100 bytes, steady", steady, 40, 480);
    for (int delay = 0; delay < 8; delay++) begin
      gapless($sformatf("100 bytes, dequeue %0d after a pop", delay), steady, 40, 96, delay);
    end
    gapless("100 bytes before each length", '{100, 96, 100, 68, 100, 33, 100, 128, 100, 65, 100, 40}, 40, 480);

    // a full buffer, filled with no dequeue, then drained
    start_up();
    base_id = next_id;
    scheduler_on = 1'b0;
    $display("running full buffer");
    for (int i = 0; i < 128; i++) begin
      void'(add_frame(20 + i % 3, 64, 1));
    end
    while ((to_send.size() != 0 || sending >= 0) && idle_cycles < 2000) @(posedge clk);
    if (sending >= 0) begin
      fail("full buffer: the last frame could not finish");
    end
    finish("full buffer");
    tally("full buffer");

    // registers
    start_up();
    csr_access(1'b1, 8'h00, 32'd5, value, status);
    if (status != CSR_ERROR) fail("write to QUEUE_FREE not refused");
    csr_access(1'b0, 8'h55, 32'd0, value, status);
    if (status != CSR_ERROR) fail("unknown address not refused");
    base_id = next_id;
    scheduler_on = 1'b0;
    for (int i = 0; i < 10; i++) begin
      void'(add_frame(9, 100, 2));
    end
    while (to_send.size() != 0 || sending >= 0) @(posedge clk);
    repeat (10) @(posedge clk);
    snapshot <= 1'b1;
    @(posedge clk);
    snapshot <= 1'b0;
    csr_access(1'b0, 8'h80, 32'd0, value, status);
    if (value != 32'd10) fail($sformatf("ENQUEUED reads %0d", value));
    csr_access(1'b0, 8'h01, 32'd0, value, status);
    if (value != 32'(256 - 40)) fail($sformatf("QUEUE_LOW reads %0d", value));
    csr_access(1'b0, 8'h00, 32'd0, value, status);
    if (value != 32'(256 - 40)) fail($sformatf("QUEUE_FREE reads %0d", value));
    finish("registers");
    tally("registers");

    // reset in mid-traffic, then a frame in the first cycle after it
    start_up();
    base_id = next_id;
    gap_percent = 0;
    scheduler_on = 1'b1;
    for (int i = 0; i < 200; i++) begin
      void'(add_frame(3 + i % 5, 33 + (i % 7) * 40, i % 4));
    end
    repeat (300) @(posedge clk);
    start_up();
    base_id = next_id;
    void'(add_frame(11, 64, 1));
    finish("reset in traffic");
    tally("reset in traffic");

    // enqueue against dequeue of one flow, slot by slot
    sweep_all();
    end_run();
  end

endmodule
