// Egress unit testbench
module egress_tb;
  import dpe_pkg::*;

  localparam int HIT_LATENCY = 1;
  localparam int MISS_LATENCY = 5;
  localparam int READ_LATENCY = 2;
  localparam int RETURN_DELAY = 24;
  localparam int INITIAL_BLOCKS = 255;

  // A run may corrupt one expected value (+inject=NAME) to show that its
  // check fails.
  string inject;
  bit show_gaps;

  logic clk;
  logic reset;
  logic ready;
  logic init_done;
  logic head_valid;
  logic [7:0] head_flow;
  logic [GROUP_BITS-1:0] head_group;
  logic [10:0] head_bytes;
  logic head_more;
  logic more_valid;
  logic [7:0] more_flow;
  logic deq_valid;
  logic deq_ready;
  logic [7:0] deq_flow;
  logic probe_valid;
  logic [7:0] probe_flow;
  logic rd_valid;
  logic rd_ready;
  logic [63:0] rd_data;
  logic rd_start;
  logic rd_end;
  logic [10:0] rd_bytes;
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
  logic csr_valid;
  logic csr_write;
  logic [7:0] csr_addr;
  logic [31:0] csr_wdata;
  logic csr_done;
  logic [31:0] csr_rdata;
  logic [1:0] csr_status;
  logic snapshot;

  dpe_egress u_dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .ready(ready),
    .init_done(init_done),
    .head_valid(head_valid),
    .head_flow(head_flow),
    .head_group(head_group),
    .head_bytes(head_bytes),
    .head_more(head_more),
    .more_valid(more_valid),
    .more_flow(more_flow),
    .deq_valid(deq_valid),
    .deq_ready(deq_ready),
    .deq_flow(deq_flow),
    .probe_valid(probe_valid),
    .probe_flow(probe_flow),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_data(rd_data),
    .rd_start(rd_start),
    .rd_end(rd_end),
    .rd_bytes(rd_bytes),
    .mod_valid(mod_valid),
    .mod_data(mod_data),
    .mod_start(mod_start),
    .mod_end(mod_end),
    .mod_last_bytes(mod_last_bytes),
    .mod_channel(mod_channel),
    .mod_credit_init(mod_credit_init),
    .mod_credit_valid(mod_credit_valid),
    .mod_credit_channel(mod_credit_channel),
    .mod_credit_blocks(mod_credit_blocks),
    .csr_valid(csr_valid),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_done(csr_done),
    .csr_rdata(csr_rdata),
    .csr_status(csr_status),
    .snapshot(snapshot)
  );

  // HCS check value over the ASCII string 123456789
  logic [71:0] check_string;
  logic [15:0] check_crc;

  assign check_string = {8'h39, 8'h38, 8'h37, 8'h36, 8'h35, 8'h34, 8'h33, 8'h32, 8'h31};

  dpe_crc16 #(
    .BYTES(9)
  ) u_check (
    .data(check_string),
    .crc(check_crc)
  );

  int errors;
  longint cycle;

  task automatic fail(input string message);
    errors++;
    if (errors <= 50) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // flow settings
  int flow_group [FLOWS];
  logic [19:0] flow_dsid [FLOWS];
  logic [19:0] flow_dsid_old [FLOWS];
  logic [15:0] expected_sequence [FLOWS];
  logic [CHANNELS-1:0] group_channels [16];

  // queue manager model
  int queued_length [FLOWS][$];
  int checked_length [FLOWS][$];
  int queued_count [FLOWS];
  int dequeued_count [FLOWS];
  int sent_count [FLOWS];
  longint sent_bytes [FLOWS];
  int sent_order [$];
  bit announced [FLOWS];
  bit more_told [FLOWS];
  longint announce_at [FLOWS];
  int announce_pointer;
  int last_dequeued;
  longint dequeue_start;
  int frames_waiting;

  typedef struct {
    int flow;
    int number;
    int length;
    longint ready_at;
  } read_frame_t;

  read_frame_t read_queue [$];
  int read_word;

  // visit order: pins cycle of each flow's announced and undecided head
  longint head_at [FLOWS];
  int head_group_of [FLOWS];
  int last_visited [16];
  int expected_visit [16];
  longint visit_at [16];
  longint visits_checked;
  longint visits_restarted;

  // first two decisions of a visit, and the head of the second frame
  int spacing_flow;
  longint spacing_first;
  longint spacing_head;
  longint spacing_second;

  function automatic logic [7:0] payload(input int flow, input int number, input int index);
    return 8'((flow * 29 + number * 7 + index * 3) & 255);
  endfunction

  function automatic logic [15:0] reference_crc(input logic [7:0] bytes [12], input int count);
    logic [15:0] state;
    state = 16'hFFFF;
    for (int i = 0; i < count; i++) begin
      state = state ^ 16'(bytes[i]);
      for (int b = 0; b < 8; b++) begin
        if (state[0]) begin
          state = (state >> 1) ^ 16'h8408;
        end else begin
          state = state >> 1;
        end
      end
    end
    return ~state;
  endfunction

  function automatic int announced_count();
    int count;
    count = 0;
    for (int f = 0; f < FLOWS; f++) begin
      count += int'(announced[f]);
    end
    return count;
  endfunction

  task automatic queue_frames(input int flow, input int count, input int length);
    for (int i = 0; i < count; i++) begin
      queued_length[flow].push_back(length);
      checked_length[flow].push_back(length);
      queued_count[flow]++;
      frames_waiting++;
    end
  endtask

  // Drive every input at the falling edge, away from the rising edge at
  // which the unit's gated registers sample, and sample the unit's outputs
  // there too.
  bit throttle;

  // hold deq_ready low now and then when asked, take dequeues, announce heads
  always @(negedge clk) begin
    deq_ready = !throttle || (cycle % 7) < 4;
    head_valid = 1'b0;
    more_valid = 1'b0;
    if (!reset && deq_valid && deq_ready) begin
      int flow;
      read_frame_t frame;
      flow = int'(deq_flow);
      if (!announced[flow] || queued_length[flow].size() == 0) begin
        fail($sformatf("dequeue of flow %0d without an announced head", flow));
      end else begin
        frame.flow = flow;
        frame.number = dequeued_count[flow];
        frame.length = queued_length[flow].pop_front();
        frame.ready_at = cycle + READ_LATENCY;
        read_queue.push_back(frame);
        dequeued_count[flow]++;
        frames_dequeued++;
        frames_waiting--;
        announced[flow] = 1'b0;
        // The queue manager starts a dequeue in its window's slot 1 and
        // announces the next head one cycle later when the flow was also the
        // last one dequeued, or five cycles later when it must read a link.
        dequeue_start = cycle + longint'((5 - int'(cycle % 4)) % 4);
        announce_at[flow] = dequeue_start + (flow == last_dequeued ? HIT_LATENCY : MISS_LATENCY);
        last_dequeued = flow;
      end
    end
    if (!reset) begin
      for (int i = 0; i < FLOWS; i++) begin
        int flow;
        flow = (announce_pointer + i) % FLOWS;
        if (!announced[flow] && queued_length[flow].size() != 0 && announce_at[flow] <= cycle) begin
          head_valid = 1'b1;
          head_flow = 8'(flow);
          head_group = GROUP_BITS'(flow_group[flow]);
          head_bytes = 11'(queued_length[flow][0]);
          head_more = queued_length[flow].size() > 1;
          more_told[flow] = head_more;
          announced[flow] = 1'b1;
          head_at[flow] = cycle;
          head_group_of[flow] = flow_group[flow];
          if (flow == spacing_flow && spacing_first >= 0 && spacing_head < 0) begin
            spacing_head = cycle;
          end
          announce_pointer = (flow + 1) % FLOWS;
          break;
        end
      end

      // tell of a frame queued behind a lone announced head
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (announced[flow] && !more_told[flow] && queued_length[flow].size() > 1 && !(head_valid && int'(head_flow) == flow)) begin
          more_valid = 1'b1;
          more_flow = 8'(flow);
          more_told[flow] = 1'b1;
          break;
        end
      end
    end
  end

  // deliver frame words in dequeue order
  bit read_taken;

  always @(negedge clk) begin
    if (reset) begin
      rd_valid = 1'b0;
      read_word = 0;
      read_taken = 1'b0;
    end else begin
      if (read_taken) begin
        if (rd_end) begin
          void'(read_queue.pop_front());
          read_word = 0;
        end else begin
          read_word++;
        end
      end
      rd_valid = 1'b0;
      rd_start = 1'b0;
      rd_end = 1'b0;
      if (read_queue.size() != 0 && read_queue[0].ready_at <= cycle) begin
        rd_data = '0;
        for (int b = 0; b < 8; b++) begin
          if (read_word * 8 + b < read_queue[0].length) begin
            rd_data[8*b +: 8] = payload(read_queue[0].flow, read_queue[0].number, read_word * 8 + b);
          end
        end
        rd_valid = 1'b1;
        rd_start = read_word == 0;
        rd_end = (read_word + 1) * 8 >= read_queue[0].length;
        rd_bytes = 11'(read_queue[0].length);
      end
      read_taken = rd_valid && rd_ready;
    end
  end

  // modulator model: credit accounting
  typedef struct {
    int channel;
    int blocks;
    longint due;
  } credit_return_t;

  credit_return_t return_queue [$];
  longint given [CHANNELS];
  longint used [CHANNELS];
  bit init_seen;
  bit returns_on;
  longint pulse_cycle;
  longint first_return;

  // A pulse in cycle P makes the unit ignore returns up to P + 16 and count
  // them from P + 17 (+inject=early and +inject=stale move the model's edge
  // by one cycle either way).
  localparam int QUIET_CYCLES = 16;
  int quiet_end;

  function automatic bit in_quiet_period();
    return !init_seen || cycle - pulse_cycle <= longint'(quiet_end);
  endfunction

  // Offer a stale return of 200 blocks in every cycle that the unit must
  // ignore, and free space returns only after that. The stale return in
  // cycle P + 16 lands on channel 0, whose free space comes in P + 17.
  always @(negedge clk) begin
    mod_credit_valid = 1'b0;
    if (reset) begin
      init_seen = 1'b0;
      first_return = -1;
    end else if (in_quiet_period()) begin
      mod_credit_valid = 1'b1;
      mod_credit_channel = init_seen ? 6'((cycle - pulse_cycle + 18) % CHANNELS) : 6'(cycle % CHANNELS);
      mod_credit_blocks = 8'd200;
      if (!init_seen && mod_credit_init) begin
        init_seen = 1'b1;
        pulse_cycle = cycle;
      end
    end else if (returns_on && return_queue.size() != 0 && return_queue[0].due <= cycle) begin
      credit_return_t item;
      item = return_queue.pop_front();
      mod_credit_valid = 1'b1;
      mod_credit_channel = 6'(item.channel);
      mod_credit_blocks = 8'(item.blocks);
      given[item.channel] += item.blocks;
      if (first_return < 0) begin
        first_return = cycle - pulse_cycle;
      end
    end
  end

  // modulator model: frame checks
  bit in_frame;
  int frame_channel;
  int frame_words;
  logic [7:0] frame_bytes [2100];
  longint window_first;
  longint window_last;
  longint window_words;
  longint frames_dequeued;
  longint frames_sent;
  bit window_open;
  bit run_open;
  longint run_first;

  task automatic check_frame(input int total);
    int length;
    int flow;
    int blocks;
    int expected_length;
    int number;
    logic [19:0] dsid;
    logic [15:0] hcs;
    logic [7:0] header [12];
    for (int i = 0; i < 12; i++) begin
      header[i] = frame_bytes[i];
    end
    length = total - 12;
    blocks = (total + 63) / 64;
    dsid = {frame_bytes[5][3:0], frame_bytes[6], frame_bytes[7]};
    flow = -1;
    for (int f = 0; f < FLOWS; f++) begin
      if (queued_count[f] != 0 && (flow_dsid[f] == dsid || flow_dsid_old[f] == dsid)) begin
        flow = f;
      end
    end
    hcs = reference_crc(header, 10);
    if (inject == "hcs") begin
      hcs = hcs ^ 16'h0001;
    end
    if (frame_bytes[0] != 8'h01 || frame_bytes[1] != 8'h06 || frame_bytes[4] != 8'h95 || frame_bytes[5][7:4] != 4'h0) begin
      fail("fixed header bytes");
    end
    if ({frame_bytes[2], frame_bytes[3]} != 16'(length + 6)) begin
      fail($sformatf("LEN %0d for %0d bytes", {frame_bytes[2], frame_bytes[3]}, length));
    end
    if ({frame_bytes[11], frame_bytes[10]} != hcs) begin
      fail($sformatf("HCS %04x, expected %04x", {frame_bytes[11], frame_bytes[10]}, hcs));
    end
    if (flow < 0) begin
      fail($sformatf("unknown DSID %05x", dsid));
      return;
    end
    if (dsid == flow_dsid[flow]) begin
      flow_dsid_old[flow] = flow_dsid[flow];
    end
    if (inject == "sequence") begin
      expected_sequence[flow] = expected_sequence[flow] + 16'd1;
      inject = "";
    end
    if ({frame_bytes[8], frame_bytes[9]} != expected_sequence[flow]) begin
      fail($sformatf("flow %0d sequence %04x, expected %04x", flow, {frame_bytes[8], frame_bytes[9]}, expected_sequence[flow]));
    end
    expected_sequence[flow] = expected_sequence[flow] + 16'd1;
    expected_length = checked_length[flow].pop_front();
    number = sent_count[flow];
    if (length != expected_length) begin
      fail($sformatf("flow %0d frame %0d has %0d bytes, expected %0d", flow, number, length, expected_length));
    end else begin
      for (int i = 0; i < length; i++) begin
        if (frame_bytes[12 + i] != (payload(flow, number, i) ^ 8'(inject == "payload"))) begin
          fail($sformatf("flow %0d frame %0d byte %0d", flow, number, i));
          break;
        end
      end
    end
    if (!group_channels[flow_group[flow]][frame_channel] || inject == "channel") begin
      fail($sformatf("flow %0d sent on channel %0d outside its group", flow, frame_channel));
    end
    if (used[frame_channel] + blocks > given[frame_channel] - (inject == "overcredit" ? INITIAL_BLOCKS : 0)) begin
      fail($sformatf("channel %0d over its credit", frame_channel));
    end
    used[frame_channel] += blocks;
    return_queue.push_back('{frame_channel, blocks, cycle + RETURN_DELAY});
    sent_count[flow]++;
    sent_order.push_back(flow);
    frames_sent++;
    sent_bytes[flow] += length;
  endtask

  bit expect_quiet;

  always @(negedge clk) begin
    if (expect_quiet && (mod_valid || deq_valid)) begin
      fail("port or dequeue active before the credit init");
    end
    if (reset) begin
      in_frame = 1'b0;
    end else if (mod_valid) begin
      if (mod_start) begin
        if (in_frame) begin
          fail("start inside a frame");
        end
        in_frame = 1'b1;
        frame_channel = int'(mod_channel);
        frame_words = 0;
      end else if (!in_frame) begin
        fail("word outside a frame");
      end
      if (int'(mod_channel) != frame_channel) begin
        fail("channel changed inside a frame");
      end
      for (int b = 0; b < 8; b++) begin
        frame_bytes[frame_words * 8 + b] = mod_data[8*b +: 8];
      end
      frame_words++;

      // Open the window at the second frame of a run and keep it open to the
      // end. The head of a flow's second frame comes late from the queue
      // manager, which reads a link for it, so the first gap is not the
      // unit's.
      if (!run_open && mod_start) begin
        run_open = 1'b1;
        run_first = cycle;
      end else if (!window_open && mod_start) begin
        window_open = 1'b1;
        window_first = cycle;
        window_words = 0;
      end
      if (window_open) begin
        window_words++;
        window_last = cycle;
      end
      if (mod_end) begin
        in_frame = 1'b0;
        check_frame((frame_words - 1) * 8 + (mod_last_bytes == 3'd0 ? 8 : int'(mod_last_bytes)));
      end
    end else if (in_frame) begin
      fail("gap inside a frame");
    end else if (window_open) begin
      if (show_gaps) begin
        $display("idle port at cycle %0d: %0d heads announced, %0d frames dequeued and not sent", cycle, announced_count(), frames_dequeued - frames_sent);
      end
    end
  end

  // A visit that starts in cycle X, by a handover or a restart, must take the
  // group's first flow after its last visited one, with wrap, among those
  // whose head was at the pins in cycle X - 2 or earlier and is not yet
  // decided. The visited flow itself counts last, with a head from X - 1.
  function automatic int first_waiting(input int group, input int base);
    for (int i = 1; i < FLOWS; i++) begin
      int flow;
      flow = (base + i) % FLOWS;
      if (head_at[flow] >= 0 && head_at[flow] <= cycle - 2 && head_group_of[flow] == group) begin
        return flow;
      end
    end
    if (head_at[base] >= 0 && head_at[base] <= cycle - 1 && head_group_of[base] == group) begin
      return base;
    end
    return -1;
  endfunction

  // follow decisions and visit starts inside the unit
  always @(negedge clk) begin
    if (reset) begin
      for (int g = 0; g < 16; g++) begin
        last_visited[g] = 0;
        expected_visit[g] = -1;
      end
      for (int f = 0; f < FLOWS; f++) begin
        head_at[f] = -1;
      end
    end else begin
      if (u_dut.op_valid) begin
        int flow;
        int group;
        flow = int'(u_dut.op_flow);
        group = int'(u_dut.op_group);
        if (expected_visit[group] >= 0) begin
          if (!u_dut.op_first) begin
            fail($sformatf("group %0d: first frame of the visit of flow %0d not marked first", group, flow));
          end
          if (flow != expected_visit[group] || inject == "visit") begin
            fail($sformatf("group %0d: visit started in cycle %0d after flow %0d took flow %0d (head at %0d), expected flow %0d (head at %0d)",
                           group, visit_at[group], last_visited[group], flow, head_at[flow], expected_visit[group],
                           head_at[expected_visit[group]]));
          end
          last_visited[group] = flow;
          expected_visit[group] = -1;
        end else if (u_dut.op_first) begin
          fail($sformatf("group %0d: flow %0d starts a visit that the scheduler did not hand over", group, flow));
        end else if (flow != last_visited[group]) begin
          fail($sformatf("group %0d: flow %0d sent inside the visit of flow %0d", group, flow, last_visited[group]));
        end
        head_at[flow] = -1;
        if (flow == spacing_flow) begin
          if (spacing_first < 0) begin
            spacing_first = cycle - 1;
          end else if (spacing_second < 0) begin
            spacing_second = cycle - 1;
          end
        end
      end
      for (int g = 0; g < BONDING_GROUPS; g++) begin
        if (u_dut.u_scheduler.handover[g] || u_dut.u_scheduler.restart[g]) begin
          expected_visit[g] = first_waiting(g, last_visited[g]);
          visit_at[g] = cycle;
          visits_checked++;
          if (expected_visit[g] == last_visited[g]) begin
            visits_restarted++;
          end
          if (expected_visit[g] < 0) begin
            fail($sformatf("group %0d: visit started in cycle %0d with no flow waiting", g, cycle));
          end
        end
      end
    end
  end

  // register access
  task automatic csr(input logic write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] value, output logic [1:0] status);
    @(negedge clk);
    csr_valid = 1'b1;
    csr_write = write;
    csr_addr = address[7:0];
    csr_wdata = data;
    @(negedge clk);
    csr_valid = 1'b0;
    while (!csr_done) begin
      @(negedge clk);
    end
    value = csr_rdata;
    status = csr_status;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic [1:0] status;
    csr(1'b1, address, data, value, status);
    if (status != CSR_OK) begin
      fail($sformatf("write of %04x answered %0d", address, status));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [1:0] status;
    csr(1'b0, address, 32'h0, value, status);
    if (status != CSR_OK) begin
      fail($sformatf("read of %04x answered %0d", address, status));
    end
  endtask

  task automatic flow_command(input int flow, input int operation);
    logic [31:0] value;
    write_register(16'h0300, (32'(operation) << 16) | 32'(flow));
    do begin
      read_register(16'h0300, value);
    end while (value[31]);
  endtask

  task automatic program_flow(input int flow, input int group, input logic [19:0] dsid, input int quantum, input logic [15:0] sequence_number);
    flow_group[flow] = group;
    flow_dsid[flow] = dsid;
    flow_dsid_old[flow] = dsid;
    expected_sequence[flow] = sequence_number;
    write_register(16'h0301, 32'(dsid));
    write_register(16'h0302, 32'(sequence_number));
    write_register(16'h0303, 32'(quantum));
    flow_command(flow, 3);
  endtask

  task automatic program_group(input int group, input logic [CHANNELS-1:0] channels);
    group_channels[group] = channels;
    write_register(16'h0310 + 16'(2 * group), channels[31:0]);
    write_register(16'h0311 + 16'(2 * group), 32'(channels[CHANNELS-1:32]));
  endtask

  // Queue every channel's free space at the pulse and read channel 0 inside
  // the quiet period, then read every channel once the returns are in, which
  // shows the stale return of cycle P + 16 ignored and the free space of
  // cycle P + 17 counted.
  task automatic restart_credit(input string name);
    logic [31:0] value;
    for (int c = 0; c < CHANNELS; c++) begin
      return_queue.push_back('{c, INITIAL_BLOCKS, cycle});
    end
    returns_on = 1'b1;
    read_register(16'h0340, value);
    if (value != (inject == "credit" ? 32'd1 : 32'd0)) begin
      fail($sformatf("%s: credit of channel 0 is %0d in cycle P + %0d", name, value, cycle - pulse_cycle));
    end
    while (return_queue.size() != 0) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    if (first_return != longint'(quiet_end + 1)) begin
      fail($sformatf("%s: the model's first free space return came in cycle P + %0d", name, first_return));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      read_register(16'h0340 + 16'(c), value);
      if (value != 32'(INITIAL_BLOCKS)) begin
        fail($sformatf("%s: credit of channel %0d is %0d, expected %0d", name, c, value, INITIAL_BLOCKS));
      end
    end
    $display("%s: returns up to P + 16 ignored, free space from P + 17 counted on every channel", name);
  endtask

  // run the queued frames out and report the port's words per cycle
  task automatic run_out(input string name, input bit measure_from_now = 1'b1);
    real rate;
    if (measure_from_now) begin
      window_open = 1'b0;
      run_open = 1'b0;
    end
    while (frames_waiting != 0 || read_queue.size() != 0 || in_frame) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
    rate = real'(window_words) / real'(window_last - window_first + 1);
    $display("%s: %0d words in %0d cycles, egress words per cycle %0.4f (%0d cycles from the first word)", name, window_words, window_last - window_first + 1, rate, window_last - run_first + 1);
    if (inject == "rate") begin
      rate = rate - 0.001;
    end
    if (rate != 1.0) begin
      fail($sformatf("%s: egress words per cycle %0.4f, expected 1.0", name, rate));
    end
  endtask

  // xorshift, seeded from +seed
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Spread 48 flows over the flow numbers and the four groups, queue three
  // frames on each, then add bursts of one to four frames to random flows at
  // about 105% of the port's rate. The backlog lasts, while single flows run
  // empty and announce new heads in the middle of other flows' visits.
  task automatic run_workload(input int cycles);
    int flows [48];
    program_group(0, 34'h0_0000_00FF);
    program_group(1, 34'h0_0000_FF00);
    program_group(2, 34'h0_FFFF_0000);
    program_group(3, 34'h3_0000_0000);
    for (int i = 0; i < 48; i++) begin
      flows[i] = (i * 53 + 11) % FLOWS;
      program_flow(flows[i], i % 4, 20'h40000 | 20'(flows[i]), 2000 + int'(next_random() % 6000), 16'(next_random()));
    end
    window_open = 1'b0;
    run_open = 1'b0;
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 48; i++) begin
        queue_frames(flows[i], 1, 32 + int'(next_random() % 1969));
      end
    end
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      if (next_random() % 330 == 0) begin
        int flow;
        flow = flows[next_random() % 48];
        for (int k = 0; k <= int'(next_random() % 4); k++) begin
          queue_frames(flow, 1, 32 + int'(next_random() % 1969));
        end
      end
    end
    run_out("workload", 1'b0);
    $display("visit order: %0d visits checked, %0d of them restarts in place", visits_checked, visits_restarted);
  endtask

  task automatic wait_drained();
    while (frames_waiting != 0 || read_queue.size() != 0 || in_frame) begin
      @(negedge clk);
    end
    repeat (16) @(negedge clk);
  endtask

  // Queue three frames of flow 100 and one of flow 140 in group 0, and a
  // frame of flow 120 in the cycle offset after the visit of flow 100 starts
  // (with the others when offset is negative). Flow 140 is found ahead
  // during the visit, and flow 120 must take its place from the cycle that
  // the visit check gives. A frame of flow 210 first makes it the group's
  // last visited flow, so that flow 100 comes next.
  task automatic visit_scenario(input int offset);
    longint start;
    longint announced_at;
    wait_drained();
    queue_frames(210, 1, 100);
    wait_drained();
    while (cycle % 4 != 0) begin
      @(negedge clk);
    end
    start = cycle;
    queue_frames(100, 3, 500);
    queue_frames(140, 1, 500);
    if (offset < 0) begin
      queue_frames(120, 1, 500);
    end
    while (!(visit_at[0] > start && expected_visit[0] == 100)) begin
      @(negedge clk);
    end
    start = visit_at[0];
    if (offset >= 0) begin
      while (cycle < start + longint'(offset)) begin
        @(negedge clk);
      end
      queue_frames(120, 1, 500);
    end
    while (head_at[120] < 0) begin
      @(negedge clk);
    end
    announced_at = head_at[120];
    while (visit_at[0] == start || expected_visit[0] >= 0) begin
      @(negedge clk);
    end
    $display("visit sweep: head of flow 120 at %0d cycles before the next visit, which takes flow %0d",
             visit_at[0] - announced_at, last_visited[0]);
  endtask

  // Queue two frames of 1,000 bytes of flow 7 on an idle unit, at each
  // phase of the queue manager model's window. With a quantum of 2,000 bytes
  // each pair is a visit of its own, and from the second pair on the first
  // dequeue is a hit, so the second head comes early. The visit's second
  // frame must be decided four cycles after its first, or two cycles after
  // its head is announced, whichever is later.
  task automatic decision_spacing();
    longint wanted;
    program_flow(7, 0, 20'h50007, 2000, 16'h0000);
    for (int phase = 0; phase < 5; phase++) begin
      wait_drained();
      while (cycle % 4 != phase % 4) begin
        @(negedge clk);
      end
      spacing_flow = 7;
      spacing_first = -1;
      spacing_head = -1;
      spacing_second = -1;
      queue_frames(7, 2, 1000);
      while (spacing_second < 0) begin
        @(negedge clk);
      end
      spacing_flow = -1;
      wanted = spacing_first + 4;
      if (spacing_head + 2 > wanted) begin
        wanted = spacing_head + 2;
      end
      $display("decision spacing: head of the second frame at E + %0d, its decision at E + %0d",
               spacing_head - spacing_first, spacing_second - spacing_first);
      if (spacing_second != wanted || inject == "spacing") begin
        fail($sformatf("second frame of a visit decided in cycle E + %0d, expected E + %0d", spacing_second - spacing_first,
                       wanted - spacing_first));
      end
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [1:0] status;
    longint init_cycle;
    longint bytes_small;
    int short_flows [24];
    int leading;
    longint bytes_large;
    int sent_before;

    if (!$value$plusargs("inject=%s", inject)) begin
      inject = "";
    end
    show_gaps = $test$plusargs("gaps");
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 1;
    end
    visits_checked = 0;
    visits_restarted = 0;
    spacing_flow = -1;
    quiet_end = QUIET_CYCLES;
    if (inject == "early") begin
      quiet_end = QUIET_CYCLES - 1;
    end
    if (inject == "stale") begin
      quiet_end = QUIET_CYCLES + 1;
    end
    errors = 0;
    frames_dequeued = 0;
    frames_sent = 0;
    cycle = 0;
    reset = 1'b1;
    ready = 1'b0;
    throttle = 1'b0;
    csr_valid = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    snapshot = 1'b0;
    returns_on = 1'b0;
    head_valid = 1'b0;
    more_valid = 1'b0;
    for (int f = 0; f < FLOWS; f++) begin
      announce_at[f] = 0;
      flow_group[f] = 0;
      flow_dsid[f] = 20'hFFFFF;
      flow_dsid_old[f] = 20'hFFFFF;
    end
    for (int g = 0; g < 16; g++) begin
      group_channels[g] = '0;
    end

    // check the HCS polynomial
    #1;
    $display("HCS check value %04x", check_crc);
    if (check_crc != (inject == "check" ? 16'h906F : 16'h906E)) begin
      fail($sformatf("CRC of 123456789 is %04x, expected 906e", check_crc));
    end

    // reset and sweep
    repeat (4) @(negedge clk);
    reset = 1'b0;
    init_cycle = cycle;
    while (!init_done) begin
      @(negedge clk);
    end
    $display("sweep took %0d cycles", cycle - init_cycle);
    if (cycle - init_cycle < 256 || cycle - init_cycle > 260) begin
      fail("sweep length");
    end
    @(negedge clk);
    ready = 1'b1;
    while (!init_seen) begin
      @(negedge clk);
    end
    $display("credit init seen at cycle %0d", pulse_cycle);

    // credits start at zero, whatever was offered before P + 17
    restart_credit("credit init");

    // registers refuse bad commands
    write_register(16'h0303, 32'd1999);
    csr(1'b1, 16'h0300, 32'h0002_0007, value, status);
    if (status != CSR_ERROR) begin
      fail("quantum below 2,000 was taken");
    end
    csr(1'b0, 16'h03F0, 32'h0, value, status);
    if (status != CSR_ERROR) begin
      fail("read of an unused address was taken");
    end
    read_register(16'h0305, value);
    $display("bonding groups %0d", value);

    // groups and flows
    program_group(0, 34'h0_0000_000F);
    program_group(1, 34'h1_0000_0030);
    program_group(2, 34'h2_0000_0000);
    program_flow(5, 0, 20'h10005, 2000, 16'hFFF0);
    program_flow(9, 0, 20'h10009, 3000, 16'h0100);
    program_flow(17, 1, 20'h10011, 2500, 16'h0000);
    program_flow(30, 1, 20'h1001E, 4000, 16'h7FFF);
    program_flow(200, 2, 20'h100C8, 2000, 16'h0042);
    program_flow(40, 0, 20'h10028, 3000, 16'h0000);
    program_flow(41, 0, 20'h10029, 3000, 16'h0000);
    program_flow(60, 1, 20'h1003C, 2000, 16'h1234);

    // one flow, shortest frames
    queue_frames(5, 300, 33);
    run_out("one flow, 33 bytes");
    queue_frames(5, 200, 32);
    run_out("one flow, 32 bytes");
    queue_frames(5, 200, 40);
    run_out("one flow, 40 bytes");
    queue_frames(9, 150, 68);
    run_out("one flow, 68 bytes");
    queue_frames(17, 20, 2000);
    run_out("one flow, 2000 bytes");

    // mixed flows and groups, with dequeues held off now and then
    throttle = 1'b1;
    for (int i = 0; i < 30; i++) begin
      queue_frames(5, 1, 33 + i);
      queue_frames(9, 1, 68);
      queue_frames(17, 1, i % 3 == 0 ? 2000 : 60 + i);
      queue_frames(30, 1, 33);
      queue_frames(200, 1, 40 + 17 * i);
    end
    run_out("mixed flows");
    throttle = 1'b0;

    // deficit round robin shares bytes in one group
    queue_frames(40, 400, 64);
    queue_frames(41, 20, 1500);
    window_open = 1'b0;
    while (queued_length[40].size() != 0 && queued_length[41].size() != 0) begin
      @(negedge clk);
    end
    bytes_small = sent_bytes[40];
    bytes_large = sent_bytes[41];
    $display("round robin: flow 40 sent %0d bytes, flow 41 sent %0d bytes", bytes_small, bytes_large);
    if (inject == "fair") begin
      bytes_small = bytes_small + 10000;
    end
    if (bytes_small - bytes_large > 5000 || bytes_large - bytes_small > 5000) begin
      fail("deficit round robin shares differ by more than a quantum and a frame");
    end
    run_out("two flows in one group");

    // Minimum-size frames spread one per flow over 24 flows of a group on
    // one channel, then three flows of five frames, with no idle port cycle.
    program_group(3, 34'h0_0010_0000);
    short_flows[0] = 0;
    short_flows[1] = 255;
    for (int i = 2; i < 24; i++) begin
      short_flows[i] = 101 + 6 * i;
    end
    foreach (short_flows[i]) begin
      program_flow(short_flows[i], 3, 20'h30000 | 20'(short_flows[i]), 2000, 16'(i * 100));
    end
    foreach (short_flows[i]) begin
      queue_frames(short_flows[i], 1, 32 + i % 8);
    end
    run_out("24 flows, one frame each");
    for (int i = 0; i < 5; i++) begin
      for (int k = 0; k < 3; k++) begin
        queue_frames(short_flows[k + 5], 1, 32);
      end
    end
    run_out("3 flows, five 32-byte frames each");

    // A flow whose queue empties keeps no deficit: flow 113 sends 32 bytes
    // of its quantum and leaves while flow 119 waits, so its next visit
    // sends 20 frames of 100 bytes and not 39.
    queue_frames(113, 1, 32);
    queue_frames(119, 1, 1990);
    run_out("deficit left by an emptied queue");
    flow_command(113, 1);
    read_register(16'h0304, value);
    $display("deficit of flow 113 after its queue emptied: %0d", value);
    if (inject == "deficit") begin
      value = value + 1;
    end
    if (value != 0) begin
      fail($sformatf("flow 113 kept a deficit of %0d bytes after its queue emptied", value));
    end
    sent_order.delete();
    queue_frames(113, 40, 100);
    queue_frames(119, 10, 32);
    run_out("next visit of the emptied flow");
    leading = 0;
    while (leading < sent_order.size() && sent_order[leading] == 113) begin
      leading++;
    end
    $display("flow 113 sent %0d frames before flow 119", leading);
    if (leading != 20) begin
      fail($sformatf("flow 113 sent %0d frames in its visit, expected 20", leading));
    end

    // drain flow 113 while no other flow of its group waits
    queue_frames(113, 3, 100);
    run_out("emptied queue with no other flow waiting");
    flow_command(113, 1);
    read_register(16'h0304, value);
    $display("deficit of flow 113 after it drained alone: %0d", value);
    if (value != 0) begin
      fail($sformatf("flow 113 kept a deficit of %0d bytes after it drained alone", value));
    end

    // ring write of the DSID under back-to-back traffic
    queue_frames(60, 200, 100);
    while (sent_count[60] < 40) begin
      @(negedge clk);
    end
    flow_dsid[60] = 20'h2003C;
    write_register(16'h0301, 32'h2003C);
    write_register(16'h0303, 32'd2600);
    flow_command(60, 2);
    run_out("ring write under traffic");
    flow_command(60, 1);
    read_register(16'h0301, value);
    if (value != 32'h2003C) begin
      fail($sformatf("flow 60 DSID %05x after the ring write", value));
    end
    read_register(16'h0302, value);
    if (value != 32'(expected_sequence[60])) begin
      fail($sformatf("flow 60 sequence %04x, expected %04x", value, expected_sequence[60]));
    end
    read_register(16'h0303, value);
    if (value != 32'd2600) begin
      fail($sformatf("flow 60 quantum %0d after the ring write", value));
    end
    if (flow_dsid_old[60] != 20'h2003C) begin
      fail("no frame of flow 60 carried the new DSID");
    end

    // a head that comes while its group's next flow is already found
    program_flow(100, 0, 20'h50064, 2000, 16'h0000);
    program_flow(120, 0, 20'h50078, 2000, 16'h0000);
    program_flow(140, 0, 20'h5008C, 2000, 16'h0000);
    program_flow(210, 0, 20'h500D2, 2000, 16'h0000);
    for (int offset = -1; offset <= 24; offset++) begin
      visit_scenario(offset);
    end

    // a visit's first two frames from an idle unit
    decision_spacing();

    // many flows in every group, with flows that run empty and come back
    run_workload(40000);

    // reset in mid-traffic, with an access in the first cycle after it
    queue_frames(9, 100, 68);
    sent_before = sent_count[9];
    while (sent_count[9] < sent_before + 20) begin
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
    $display("reset with %0d frames of flow 9 still queued", frames_waiting);
    reset = 1'b1;
    ready = 1'b0;

    // the outputs fall at the first edge that sees the synchronous reset
    @(negedge clk);
    expect_quiet = 1'b1;
    @(negedge clk);
    for (int f = 0; f < FLOWS; f++) begin
      queued_length[f].delete();
      checked_length[f].delete();
      announced[f] = 1'b0;
      dequeued_count[f] = 0;
      sent_count[f] = 0;
    end
    read_queue.delete();
    return_queue.delete();
    frames_waiting = 0;
    frames_dequeued = 0;
    frames_sent = 0;
    returns_on = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      given[c] = 0;
      used[c] = 0;
    end
    reset = 1'b0;
    csr_valid = 1'b1;
    csr_write = 1'b1;
    csr_addr = 8'h00;
    csr_wdata = 32'h0001_0009;
    @(negedge clk);
    csr_valid = 1'b0;
    while (!csr_done) begin
      @(negedge clk);
    end
    if (csr_status != CSR_BUSY) begin
      fail($sformatf("flow command in the first cycle after reset answered %0d", csr_status));
    end
    while (!init_done) begin
      @(negedge clk);
    end
    @(negedge clk);
    ready = 1'b1;
    while (!init_seen) begin
      @(negedge clk);
    end
    expect_quiet = 1'b0;
    $display("credit init after the reset at cycle %0d", pulse_cycle);
    restart_credit("after the reset");
    read_register(16'h0310, value);
    if (value != 32'd0) begin
      fail("channel set survived the reset");
    end
    program_group(0, 34'h0_0000_000F);
    program_flow(9, 0, 20'h30009, 2000, 16'h0000);
    queue_frames(9, 100, 68);
    run_out("after a reset in mid-traffic");

    // counters through a snapshot
    @(negedge clk);
    snapshot = 1'b1;
    @(negedge clk);
    snapshot = 1'b0;
    read_register(16'h0380, value);
    $display("frames sent %0d", value);

    $display("%s: %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

  // stop a run that hangs
  initial begin
    #400000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
