// Modulator model and egress checker
module bench_modulator #(
  parameter int PORT = 0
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

  // expected frames and flow settings
  frame_t expected[FLOWS][$];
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

  // frame being received
  bit in_frame;
  int rx_channel;
  int rx_words;
  int rx_claim;
  int rx_flow;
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
    for (int f = 0; f < FLOWS; f++) begin
      flow_known[f] = 1'b0;
      dsid_changing[f] = 1'b0;
      flow_group[f] = 0;
      flow_frames[f] = 0;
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
    end
    inject_payload = $test$plusargs("inject=payload");
    inject_hcs = $test$plusargs("inject=hcs");
    inject_sequence = $test$plusargs("inject=sequence");
    inject_credit = $test$plusargs("inject=credit");
    inject_order = $test$plusargs("inject=order");
    trace_idle = $test$plusargs("trace_idle");
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR mod%0d cycle %0d: %s", PORT, cycle, message);
  endfunction

  // settings from the testbench
  task automatic expect_frame(input frame_t frame);
    expected[frame.flow].push_back(frame);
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

  task automatic set_group_channels(input int group, input logic [CHANNELS-1:0] channels);
    group_channels[group] = channels;
  endtask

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
      expected[flow].delete(1);
    end else begin
      frame = expected[flow].pop_front();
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

    // check the channel against the group's set
    if (group_channels[flow_group[flow]] != '0 && !group_channels[flow_group[flow]][rx_channel]) begin
      fail($sformatf("flow %0d sent on channel %0d outside group %0d", flow, rx_channel, flow_group[flow]));
    end
    flow_frames[flow]++;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // outputs hold no meaning until the reset has reached every register
    if (cycle > RESET_SETTLE_CYCLES) begin

      // count the return the slice samples at this edge
      if (mod_credit_valid) begin
        given[mod_credit_channel] += inject_credit ? 0 : longint'(mod_credit_blocks);
      end

      // restart credit after the slice's sweep
      if (mod_credit_init) begin
        if (last_init) begin
          fail("mod_credit_init high for more than one cycle");
        end
        inits_seen++;
        init_seen = 1'b1;
        expect_quiet = 1'b0;
        if (in_frame) begin
          frames_discarded++;
          in_frame = 1'b0;
        end
        for (int f = 0; f < FLOWS; f++) begin
          expected[f].delete();
          flow_known[f] = 1'b0;
        end
        for (int c = 0; c < CHANNELS; c++) begin
          given[c] = 0;
          used[c] = 0;
          due[c] = buffer_blocks + c * buffer_step;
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

          // note the cells of the frame that starts
          if (flow_known[int'(mod_data[63:56])] && expected[int'(mod_data[63:56])].size() != 0) begin
            rx_flow = int'(mod_data[63:56]);
            rx_cells = frame_cells(int'(expected[rx_flow][0].length));
            cells_started[flow_group[rx_flow]] += rx_cells;
          end else begin
            rx_flow = -1;
            rx_cells = 0;
          end

          // take the frame's blocks from the credit
          rx_claim = int'({mod_data[23:16], mod_data[31:24]}) - 6;
          used[rx_channel] += frame_blocks(rx_claim);
          if (used[rx_channel] > given[rx_channel]) begin
            fail($sformatf("channel %0d over-sent: %0d blocks used, %0d returned", rx_channel,
                           used[rx_channel], given[rx_channel]));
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
              cells_ended[flow_group[rx_flow]] += rx_cells;
              recent_cycle.push_back(cycle);
              recent_group.push_back(flow_group[rx_flow]);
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

      // return one channel's due blocks a cycle
      mod_credit_valid <= 1'b0;
      for (int i = 0; i < CHANNELS; i++) begin
        int channel;
        channel = (next_channel + i) % CHANNELS;
        if (due[channel] > 0 && !held[channel]) begin
          longint blocks;
          blocks = (due[channel] > 255) ? 255 : due[channel];
          due[channel] -= blocks;
          mod_credit_valid <= 1'b1;
          mod_credit_channel <= 6'(channel);
          mod_credit_blocks <= 8'(blocks);
          next_channel = (channel + 1) % CHANNELS;
          break;
        end
      end
    end
  end

endmodule
