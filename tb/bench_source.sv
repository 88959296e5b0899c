// Frame source for a valid/ready port
module bench_source #(
  parameter logic [31:0] SEED = 32'h1234_5678,
  parameter bit LATE_READY = 1'b0
) (
  input logic clk,
  output logic valid,
  input logic ready,
  output logic [63:0] data,
  output logic start,
  output logic frame_end,
  output logic [10:0] bytes,
  output logic [7:0] flow,
  output logic taken,
  output bench_pkg::frame_t current
);
  import bench_pkg::*;

  frame_t pending[$];
  bit without_end[logic [31:0]];
  frame_t frame;
  bit active;
  int word_index;
  int word_count;
  int gap_permille;
  bit flush_request;
  logic [31:0] random_state;

  // counters read by the testbench
  longint words_taken;
  longint cycles_valid;
  longint frames_taken;

  // A port with a late ready still takes a word up to two cycles after ready
  // falls, so the source stops presenting when it sees ready low.
  logic ready_q1;
  logic ready_q2;

  assign taken = valid && (ready || (LATE_READY && (ready_q1 || ready_q2)));

  initial begin
    valid = 1'b0;
    data = '0;
    start = 1'b0;
    frame_end = 1'b0;
    bytes = '0;
    flow = '0;
    current = '0;
    frame = '0;
    active = 1'b0;
    word_index = 0;
    word_count = 0;
    gap_permille = 0;
    flush_request = 1'b0;
    random_state = SEED;
    ready_q1 = 1'b0;
    ready_q2 = 1'b0;
    words_taken = 0;
    cycles_valid = 0;
    frames_taken = 0;
  end

  task automatic push(input frame_t item);
    pending.push_back(item);
  endtask

  // a frame whose last word carries no end flag, so that the next start cuts it short
  task automatic push_without_end(input frame_t item);
    without_end[item.serial] = 1'b1;
    pending.push_back(item);
  endtask

  task automatic set_gaps(input int permille);
    gap_permille = permille;
  endtask

  // drop the frame in progress and all queued ones
  task automatic flush();
    flush_request = 1'b1;
    @(posedge clk);
    @(posedge clk);
  endtask

  task automatic wait_idle();
    while (active || valid || pending.size() != 0) begin
      @(posedge clk);
    end
  endtask

  function automatic int queued();
    return pending.size() + ((active || valid) ? 1 : 0);
  endfunction

  always @(posedge clk) begin
    bit hold;
    bit gap;

    // count what the cycle that ends carried
    hold = valid && !taken;
    if (valid) begin
      cycles_valid++;
    end
    if (taken) begin
      words_taken++;
      if (start) begin
        frames_taken++;
      end
    end

    // drop everything on request
    if (flush_request) begin
      pending.delete();
      active = 1'b0;
      hold = 1'b0;
      flush_request = 1'b0;
    end

    // present the next word unless one waits
    if (!hold) begin
      if (!active && pending.size() != 0) begin
        frame = pending.pop_front();
        active = 1'b1;
        word_index = 0;
        word_count = ingress_words(int'(frame.length));
      end
      random_state = next_random(random_state);
      gap = (int'(random_state % 1000) < gap_permille) || (LATE_READY && !ready);
      if (active && !gap) begin
        valid <= 1'b1;
        data <= frame_word(frame, word_index);
        start <= (word_index == 0);
        frame_end <= (word_index == word_count - 1) && !without_end.exists(frame.serial);
        bytes <= frame.claim;
        flow <= frame.flow;
        current <= frame;
        word_index++;
        if (word_index == word_count) begin
          active = 1'b0;
        end
      end else begin
        valid <= 1'b0;
        start <= 1'b0;
        frame_end <= 1'b0;
      end
    end
    ready_q2 <= ready_q1;
    ready_q1 <= ready;
  end

endmodule
