// Modulator model and egress checker
module bench_modulator #(
  parameter int PORT = 0,
  parameter int RETURN_DELAY = 1
) (
  input logic clk,
  input logic mod_valid,
  input logic [63:0] mod_data,
  input logic mod_start,
  input logic mod_end,
  input logic [2:0] mod_last_bytes,
  input logic [5:0] mod_channel,
  input logic mod_credit_init,
  output logic mod_credit_valid,
  output logic [5:0] mod_credit_channel,
  output logic [7:0] mod_credit_blocks
);
  import bench_pkg::*;

  localparam int FLOWS = 256;
  localparam int MAX_BYTES = 2048;

  // cycles after mod_credit_init in which the slice counts no return
  localparam int QUIET_CYCLES = 16;

  // expected frames, the groups they were admitted under, and flow settings
  frame_t expected[FLOWS][$];
  int expected_group[FLOWS][$];
  logic [19:0] dsid_now[FLOWS];
  logic [19:0] dsid_old[FLOWS];
  bit dsid_changing[FLOWS];
  logic [15:0] sequence_next[FLOWS];
  bit flow_known[FLOWS];
  int flow_group[FLOWS];
  logic [CHANNELS-1:0] group_channels[16];

  // credit accounting per channel
  longint given[CHANNELS];
  longint used[CHANNELS];
  longint due[CHANNELS];
  logic [CHANNELS-1:0] held;
  int buffer_blocks;
  int buffer_step;
  int next_channel;
  bit init_seen;
  bit expect_quiet;
  bit last_init;

  // Returns leave through a pipeline of up to 16 registers, and the restart
  // acts one edge after the pulse, so returns decided before it still reach
  // the pins. Stage 1 drives the pins.
  int return_delay;
  int return_limit;

  // blocks each channel may still return, or -1 for no limit
  longint allowance[CHANNELS];
  bit pipe_valid[1:QUIET_CYCLES];
  int pipe_channel[1:QUIET_CYCLES];
  int pipe_blocks[1:QUIET_CYCLES];
  int pipe_epoch[1:QUIET_CYCLES];
  bit pin_valid;
  int pin_channel;
  int pin_blocks;
  int pin_epoch;
  int epoch;
  bit init_registered;
  bit restarted;
  longint pulse_cycle;
  longint init_cycle;

  // free space reported since the restart, for the buffer check
  longint reported[CHANNELS];

  // frame being received
  bit in_frame;
  int rx_channel;
  int rx_words;
  int rx_claim;
  int rx_flow;
  int rx_group;
  int rx_cells;
  logic [7:0] rx_bytes[MAX_BYTES];

  // cells of sent frames, for the admission bounds
  localparam int RELEASE_MARGIN = 32;
  longint cells_started[16];
  longint cells_ended[16];
  longint recent_cycle[$];
  int recent_group[$];
  int recent_cells[$];

  // results read by the testbench
  int errors;
  longint cycle;
  longint frames_received;
  longint words_received;
  longint frames_discarded;
  longint inits_seen;
  longint flow_frames[FLOWS];
  longint group_frames[FLOWS][16];
  logic [QUIET_CYCLES-1:0] quiet_returns;
  bit window_active;
  longint window_words;
  longint window_first;
  longint window_last;

  // error injection for the bench's own checks; a credit injection counts no return
  bit inject_payload;
  bit inject_hcs;
  bit inject_sequence;
  bit inject_credit;
  bit inject_order;
  bit inject_group;
  bit inject_restart;
  bit trace_idle;

  initial begin
    errors = 0;
    cycle = 0;
    frames_received = 0;
    words_received = 0;
    frames_discarded = 0;
    inits_seen = 0;
    in_frame = 1'b0;
    rx_channel = 0;
    rx_words = 0;
    rx_claim = 0;
    rx_flow = -1;
    rx_group = 0;
    rx_cells = 0;
    held = '0;
    buffer_blocks = 48;
    buffer_step = 0;
    next_channel = 0;
    init_seen = 1'b0;
    expect_quiet = 1'b0;
    last_init = 1'b0;
    window_active = 1'b0;
    window_words = 0;
    window_first = -1;
    window_last = -1;
    mod_credit_valid = 1'b0;
    mod_credit_channel = '0;
    mod_credit_blocks = '0;
    if (!$value$plusargs("return_delay=%d", return_delay)) begin
      return_delay = RETURN_DELAY;
    end
    return_limit = 255;
    for (int k = 1; k <= QUIET_CYCLES; k++) begin
      pipe_valid[k] = 1'b0;
      pipe_channel[k] = 0;
      pipe_blocks[k] = 0;
      pipe_epoch[k] = 0;
    end
    pin_valid = 1'b0;
    pin_channel = 0;
    pin_blocks = 0;
    pin_epoch = 0;
    epoch = 0;
    init_registered = 1'b0;
    restarted = 1'b0;
    pulse_cycle = 0;
    init_cycle = 0;
    quiet_returns = '0;
    for (int f = 0; f < FLOWS; f++) begin
      flow_known[f] = 1'b0;
      dsid_changing[f] = 1'b0;
      flow_group[f] = 0;
      flow_frames[f] = 0;
      for (int g = 0; g < 16; g++) begin
        group_frames[f][g] = 0;
      end
      sequence_next[f] = '0;
      dsid_now[f] = '0;
      dsid_old[f] = '0;
    end
    for (int g = 0; g < 16; g++) begin
      group_channels[g] = '0;
      cells_started[g] = 0;
      cells_ended[g] = 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      given[c] = 0;
      used[c] = 0;
      due[c] = 0;
      reported[c] = 0;
      allowance[c] = -1;
    end
    inject_payload = $test$plusargs("inject=payload");
    inject_hcs = $test$plusargs("inject=hcs");
    inject_sequence = $test$plusargs("inject=sequence");
    inject_credit = $test$plusargs("inject=credit");
    inject_order = $test$plusargs("inject=order");
    inject_group = $test$plusargs("inject=group");
    inject_restart = $test$plusargs("inject=restart");
    trace_idle = $test$plusargs("trace_idle");
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR mod%0d cycle %0d: %s", PORT, cycle, message);
  endfunction

  // settings from the testbench; a frame keeps the group of its admission
  task automatic expect_frame(input frame_t frame);
    expected[frame.flow].push_back(frame);
    expected_group[frame.flow].push_back(flow_group[frame.flow]);
  endtask

  task automatic set_flow(input int flow, input logic [19:0] dsid, input logic [15:0] sequence_number,
                          input int group);
    flow_known[flow] = 1'b1;
    dsid_now[flow] = dsid;
    dsid_old[flow] = dsid;
    dsid_changing[flow] = 1'b0;
    sequence_next[flow] = sequence_number;
    flow_group[flow] = group;
  endtask

  // accept the old or the new DSID until the new one is first seen
  task automatic change_dsid(input int flow, input logic [19:0] dsid);
    dsid_old[flow] = dsid_now[flow];
    dsid_now[flow] = dsid;
    dsid_changing[flow] = 1'b1;
  endtask

  // a group change under traffic applies to frames admitted from now on
  task automatic set_flow_group(input int flow, input int group);
    flow_group[flow] = group;
  endtask

  task automatic set_group_channels(input int group, input logic [CHANNELS-1:0] channels);
    group_channels[group] = channels;
  endtask

  // cycles from a return's decision to the pins, 1 to 16
  task automatic set_return_delay(input int cycles);
    if (cycles < 1 || cycles > QUIET_CYCLES) begin
      fail($sformatf("return delay of %0d cycles outside 1 to %0d", cycles, QUIET_CYCLES));
      return;
    end
    return_delay = cycles;
  endtask

  // most blocks in one return
  task automatic set_return_limit(input int blocks);
    return_limit = blocks;
  endtask

  // Return no more than the given blocks on a channel from now on, so that
  // the slice gets credit for chosen frames only; -1 lifts the limit.
  task automatic limit_returns(input int channel, input longint blocks);
    allowance[channel] = blocks;
  endtask

  function automatic int capacity(input int channel);
    return buffer_blocks + channel * buffer_step;
  endfunction

  // every block returned and no return on its way
  function automatic bit returns_idle();
    for (int k = 1; k <= QUIET_CYCLES; k++) begin
      if (pipe_valid[k]) begin
        return 1'b0;
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (due[c] != 0) begin
        return 1'b0;
      end
    end
    return !pin_valid;
  endfunction

  // buffer of channel c: blocks + c * step
  task automatic set_buffer(input int blocks, input int step = 0);
    buffer_blocks = blocks;
    buffer_step = step;
  endtask

  task automatic hold_channels(input logic [CHANNELS-1:0] channels);
    held = channels;
  endtask

  // no word may leave from now until the next credit_init
  task automatic quiet();
    expect_quiet = 1'b1;
  endtask

  task automatic window_open();
    window_active = 1'b1;
    window_words = 0;
    window_first = -1;
    window_last = -1;
  endtask

  task automatic window_close();
    window_active = 1'b0;
  endtask

  function automatic real window_rate();
    if (window_words == 0) begin
      return 0.0;
    end
    return real'(window_words) / real'(window_last - window_first + 1);
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int f = 0; f < FLOWS; f++) begin
      count += expected[f].size();
    end
    return count;
  endfunction

  // cells of a group's frames that ended long enough ago to be free again
  function automatic longint cells_released(input int group);
    longint count;
    count = cells_ended[group];
    for (int i = 0; i < recent_cycle.size(); i++) begin
      if (recent_group[i] == group) begin
        count -= recent_cells[i];
      end
    end
    return count;
  endfunction

  // report frames admitted and never sent
  task automatic check_drained();
    for (int f = 0; f < FLOWS; f++) begin
      if (expected[f].size() != 0) begin
        fail($sformatf("flow %0d: %0d admitted frames not sent, first serial %0d", f,
                       expected[f].size(), expected[f][0].serial));
      end
    end
  endtask

  // check a complete frame against its flow's next expected frame
  function automatic void check_frame(input int total_bytes);
    logic [19:0] dsid;
    int flow;
    int group;
    int length;
    frame_t frame;
    logic [95:0] header;
    logic [15:0] sequence_number;
    logic [15:0] wanted_sequence;
    string part;
    int mismatches;

    dsid = {rx_bytes[5][3:0], rx_bytes[6], rx_bytes[7]};
    flow = int'(dsid[7:0]);
    sequence_number = {rx_bytes[8], rx_bytes[9]};
    if (!flow_known[flow]) begin
      fail($sformatf("frame with DSID %05h names no programmed flow", dsid));
      return;
    end
    if (expected[flow].size() == 0) begin
      fail($sformatf("flow %0d: frame sent that was never admitted", flow));
      return;
    end

    // take the flow's oldest admitted frame
    if (inject_order && expected[flow].size() > 1) begin
      frame = expected[flow][1];
      group = expected_group[flow][1];
      expected[flow].delete(1);
      expected_group[flow].delete(1);
    end else begin
      frame = expected[flow].pop_front();
      group = expected_group[flow].pop_front();
    end
    if (inject_group) begin
      group = flow_group[flow];
    end
    length = int'(frame.length);
    if (total_bytes != egress_bytes(length)) begin
      fail($sformatf("flow %0d serial %0d: %0d bytes sent, %0d expected", flow, frame.serial, total_bytes,
                     egress_bytes(length)));
      return;
    end

    // check DSID, allowing the old one while a change is under way
    if (dsid_changing[flow] && dsid == dsid_now[flow]) begin
      dsid_changing[flow] = 1'b0;
    end
    if (dsid != dsid_now[flow] && !(dsid_changing[flow] && dsid == dsid_old[flow])) begin
      fail($sformatf("flow %0d: DSID %05h, expected %05h", flow, dsid, dsid_now[flow]));
    end
    wanted_sequence = inject_sequence ? sequence_next[flow] + 16'd1 : sequence_next[flow];
    if (sequence_number != wanted_sequence) begin
      fail($sformatf("flow %0d serial %0d: sequence number %0d, expected %0d", flow, frame.serial,
                     sequence_number, wanted_sequence));
    end
    sequence_next[flow] = sequence_number + 16'd1;

    // check every header and payload byte
    header = docsis_header(length, dsid, sequence_number);
    if (inject_hcs) begin
      header[0] = !header[0];
    end
    mismatches = 0;
    for (int k = 0; k < total_bytes; k++) begin
      logic [7:0] want;
      want = egress_byte(header, frame, k);
      if (inject_payload && k == total_bytes - 1) begin
        want = ~want;
      end
      if (rx_bytes[k] != want) begin
        if (mismatches == 0) begin
          part = "payload";
          if (k < HEADER_BYTES) begin
            part = (k < 10) ? "header" : "HCS";
          end
          fail($sformatf("flow %0d serial %0d length %0d: byte %0d is %02h, expected %02h (%s)", flow,
                         frame.serial, length, k, rx_bytes[k], want, part));
        end
        mismatches++;
      end
    end

    // check the channel against the set of the group that admitted the frame
    if (group_channels[group] != '0 && !group_channels[group][rx_channel]) begin
      fail($sformatf("flow %0d serial %0d sent on channel %0d outside group %0d", flow, frame.serial, rx_channel,
                     group));
    end
    flow_frames[flow]++;
    group_frames[flow][group]++;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // outputs hold no meaning until the reset has reached every register
    if (cycle > RESET_SETTLE_CYCLES) begin

      // Count a return as the slice does, from the 17th cycle after the
      // pulse, and as free space reported only if decided after the restart.
      if (mod_credit_valid) begin
        if (cycle - init_cycle > QUIET_CYCLES) begin
          given[mod_credit_channel] += inject_credit ? 0 : longint'(mod_credit_blocks);
        end else if (init_seen) begin
          quiet_returns[cycle - init_cycle - 1] = 1'b1;
        end
      end
      if (pin_valid && pin_epoch == epoch) begin
        reported[pin_channel] += pin_blocks;
      end

      // note the pulse and start the checks over
      if (mod_credit_init) begin
        if (last_init) begin
          fail("mod_credit_init high for more than one cycle");
        end
        inits_seen++;
        init_seen = 1'b1;
        init_cycle = cycle;
        quiet_returns = '0;
        expect_quiet = 1'b0;
        if (in_frame) begin
          frames_discarded++;
          in_frame = 1'b0;
        end
        for (int f = 0; f < FLOWS; f++) begin
          expected[f].delete();
          expected_group[f].delete();
          flow_known[f] = 1'b0;
        end
        for (int c = 0; c < CHANNELS; c++) begin
          given[c] = 0;
          used[c] = 0;
        end
        for (int g = 0; g < 16; g++) begin
          cells_started[g] = 0;
          cells_ended[g] = 0;
        end
        recent_cycle.delete();
        recent_group.delete();
        recent_cells.delete();
      end
      last_init = mod_credit_init;

      // The modulator acts on the registered pulse, one edge late. Blocks
      // still due and returns still in the pipeline are part of the free
      // space, which is now the whole buffer.
      if (init_registered) begin
        restarted = 1'b1;
        pulse_cycle = cycle - 1;
        epoch++;
        for (int c = 0; c < CHANNELS; c++) begin
          due[c] = capacity(c);
          reported[c] = 0;
        end
      end
      init_registered = mod_credit_init;

      // forget releases older than the margin
      while (recent_cycle.size() != 0 && recent_cycle[0] < cycle - RELEASE_MARGIN) begin
        void'(recent_cycle.pop_front());
        void'(recent_group.pop_front());
        void'(recent_cells.pop_front());
      end

      // receive words
      if (mod_valid) begin
        if (expect_quiet) begin
          fail("mod_valid during reset or the initialization sweep");
        end
        if (!init_seen) begin
          fail("mod_valid before the first mod_credit_init");
        end
        words_received++;
        if (window_active) begin
          window_words++;
          if (window_first < 0) begin
            window_first = cycle;
          end
          window_last = cycle;
        end
        if (mod_start) begin
          if (in_frame) begin
            fail("mod_start inside a frame");
          end
          in_frame = 1'b1;
          rx_words = 0;
          rx_channel = int'(mod_channel);
          if (rx_channel >= CHANNELS) begin
            fail($sformatf("channel %0d out of range", rx_channel));
            rx_channel = 0;
          end

          // note the cells of the frame that starts, under its admission group
          if (flow_known[int'(mod_data[63:56])] && expected[int'(mod_data[63:56])].size() != 0) begin
            rx_flow = int'(mod_data[63:56]);
            rx_group = expected_group[rx_flow][0];
            rx_cells = frame_cells(int'(expected[rx_flow][0].length));
            cells_started[rx_group] += rx_cells;
          end else begin
            rx_flow = -1;
            rx_group = 0;
            rx_cells = 0;
          end

          // take the frame's blocks from the credit
          rx_claim = int'({mod_data[23:16], mod_data[31:24]}) - 6;
          used[rx_channel] += frame_blocks(rx_claim);
          if (used[rx_channel] > given[rx_channel]) begin
            fail($sformatf("channel %0d over-sent: %0d blocks used, %0d returned", rx_channel,
                           used[rx_channel], given[rx_channel]));
          end
          if (used[rx_channel] > reported[rx_channel]) begin
            fail($sformatf("channel %0d buffer overrun: %0d blocks received, %0d reported free since mod_credit_init",
                           rx_channel, used[rx_channel], reported[rx_channel]));
          end
        end
        if (!in_frame) begin
          fail("mod_valid outside a frame");
        end else begin
          if (int'(mod_channel) != rx_channel) begin
            fail("mod_channel changed inside a frame");
          end
          for (int b = 0; b < 8; b++) begin
            if (rx_words * 8 + b < MAX_BYTES) begin
              rx_bytes[rx_words * 8 + b] = mod_data[8 * b +: 8];
            end
          end
          rx_words++;
          if (mod_end) begin
            int total;
            total = (rx_words - 1) * 8 + (mod_last_bytes == 3'd0 ? 8 : int'(mod_last_bytes));
            in_frame = 1'b0;
            frames_received++;
            if (total != egress_bytes(rx_claim)) begin
              fail($sformatf("LEN gives %0d bytes, %0d words with %0d in the last sent", egress_bytes(rx_claim),
                             rx_words, mod_last_bytes));
            end
            check_frame(total);
            if (rx_flow >= 0) begin
              cells_ended[rx_group] += rx_cells;
              recent_cycle.push_back(cycle);
              recent_group.push_back(rx_group);
              recent_cells.push_back(rx_cells);
            end
            due[rx_channel] += frame_blocks(rx_claim);
          end
        end
      end else if (window_active && window_first >= 0 && trace_idle) begin
        $display("mod%0d cycle %0d: idle in the window, %0d frames admitted and not sent", PORT, cycle,
                 outstanding());
      end
      if (!mod_valid && in_frame && !expect_quiet) begin
        fail("gap inside a frame on the modulator port");
      end

      // advance the return pipeline
      for (int k = 1; k < QUIET_CYCLES; k++) begin
        pipe_valid[k] = pipe_valid[k + 1];
        pipe_channel[k] = pipe_channel[k + 1];
        pipe_blocks[k] = pipe_blocks[k + 1];
        pipe_epoch[k] = pipe_epoch[k + 1];
      end
      pipe_valid[QUIET_CYCLES] = 1'b0;

      // Decide one channel's return a cycle. After a restart no return is
      // decided that would reach the pins before the 17th cycle after the pulse.
      if (!pipe_valid[return_delay] &&
          (inject_restart || !(restarted && cycle - pulse_cycle + return_delay <= QUIET_CYCLES))) begin
        for (int i = 0; i < CHANNELS; i++) begin
          int channel;
          channel = (next_channel + i) % CHANNELS;
          if (due[channel] > 0 && !held[channel] && allowance[channel] != 0) begin
            longint blocks;
            blocks = (due[channel] > return_limit) ? return_limit : due[channel];
            if (allowance[channel] > 0 && blocks > allowance[channel]) begin
              blocks = allowance[channel];
            end
            if (allowance[channel] > 0) begin
              allowance[channel] -= blocks;
            end
            due[channel] -= blocks;
            pipe_valid[return_delay] = 1'b1;
            pipe_channel[return_delay] = channel;
            pipe_blocks[return_delay] = int'(blocks);
            pipe_epoch[return_delay] = epoch;
            next_channel = (channel + 1) % CHANNELS;
            break;
          end
        end
      end

      // drive the pins from the last stage
      pin_valid = pipe_valid[1];
      pin_channel = pipe_channel[1];
      pin_blocks = pipe_blocks[1];
      pin_epoch = pipe_epoch[1];
      mod_credit_valid <= pin_valid;
      mod_credit_channel <= 6'(pin_channel);
      mod_credit_blocks <= 8'(pin_blocks);
    end
  end

endmodule
