// Admission reference: token buckets and cell counts
module bench_admission;
  import bench_pkg::*;

  localparam int FLOWS = 256;
  localparam int GROUPS = 16;

  // Keep an early and a late copy of every bucket. The bench cannot see the
  // cycle in which the shaper samples its time count, so a verdict is only
  // checked when both copies agree; otherwise either verdict is accepted.
  longint rate[FLOWS];
  longint cap[FLOWS];
  int group_of[FLOWS];
  longint early_tokens[FLOWS];
  longint late_tokens[FLOWS];
  longint early_stamp[FLOWS];
  longint late_stamp[FLOWS];
  longint group_limit[GROUPS];
  longint admitted_cells[GROUPS];
  longint origin_cycle;
  longint unit_cycles;
  longint slack_cycles;

  // results read by the testbench
  longint checked;
  longint unchecked;

  initial begin
    clear(0);
  end

  // state after a clk reset ends
  task automatic clear(input longint cycle);
    for (int f = 0; f < FLOWS; f++) begin
      rate[f] = 0;
      cap[f] = 0;
      group_of[f] = 0;
      early_tokens[f] = 0;
      late_tokens[f] = 0;
      early_stamp[f] = 0;
      late_stamp[f] = 0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_limit[g] = CELLS;
      admitted_cells[g] = 0;
    end
    origin_cycle = cycle;
    unit_cycles = 2048;
    slack_cycles = 6;
    checked = 0;
    unchecked = 0;
  endtask

  // a new time unit restarts the count somewhere inside the ring access
  task automatic set_time_unit(input longint cycles, input longint sent_cycle, input longint done_cycle);
    unit_cycles = cycles;
    origin_cycle = done_cycle;
    slack_cycles = 6 + done_cycle - sent_cycle;
  endtask

  function automatic longint time_count(input longint cycle);
    if (cycle < origin_cycle) begin
      return 0;
    end
    return (cycle - origin_cycle) / unit_cycles;
  endfunction

  function automatic longint refill(input longint tokens, input longint stamp, input longint now,
                                    input int flow);
    longint value;
    value = tokens + rate[flow] * (now - stamp);
    return (value > cap[flow]) ? cap[flow] : value;
  endfunction

  // a shaper write: refill at the old rate, then the new rate and depth
  task automatic set_bucket(input int flow, input longint new_rate, input longint depth,
                            input longint sent_cycle, input longint done_cycle);
    longint early_now;
    longint late_now;
    early_now = time_count(sent_cycle - slack_cycles);
    late_now = time_count(done_cycle + slack_cycles);
    early_tokens[flow] = refill(early_tokens[flow], early_stamp[flow], early_now, flow);
    late_tokens[flow] = refill(late_tokens[flow], late_stamp[flow], late_now, flow);
    early_stamp[flow] = late_now;
    late_stamp[flow] = early_now;
    rate[flow] = new_rate;
    cap[flow] = depth * 16384;
  endtask

  task automatic set_group(input int flow, input int group);
    group_of[flow] = group;
  endtask

  task automatic set_limit(input int group, input longint limit);
    group_limit[group] = limit;
  endtask

  // 1 conform, 0 drop, 2 either; used_low and used_high bound the cells held
  function automatic int predict(input int flow, input int length, input longint start_cycle,
                                 input longint free_low, input longint free_high,
                                 input longint group_low, input longint group_high);
    longint early_value;
    longint late_value;
    longint need;
    int cells;
    int tokens_verdict;
    int cells_verdict;
    need = 16 * longint'(length);
    cells = frame_cells(length);
    early_value = refill(early_tokens[flow], early_stamp[flow], time_count(start_cycle + 3 - slack_cycles), flow);
    late_value = refill(late_tokens[flow], late_stamp[flow], time_count(start_cycle + 4 + slack_cycles), flow);
    if (early_value >= need && late_value >= need) begin
      tokens_verdict = 1;
    end else if (early_value < need && late_value < need) begin
      tokens_verdict = 0;
    end else begin
      tokens_verdict = 2;
    end
    if (free_low >= cells && group_high + cells <= group_limit[group_of[flow]]) begin
      cells_verdict = 1;
    end else if (free_high < cells || group_low + cells > group_limit[group_of[flow]]) begin
      cells_verdict = 0;
    end else begin
      cells_verdict = 2;
    end
    if (tokens_verdict == 0 || cells_verdict == 0) begin
      return 0;
    end
    if (tokens_verdict == 1 && cells_verdict == 1) begin
      return 1;
    end
    return 2;
  endfunction

  // apply the verdict the slice gave
  task automatic commit(input int flow, input int length, input longint start_cycle, input bit conform);
    longint early_now;
    longint late_now;
    early_now = time_count(start_cycle + 3 - slack_cycles);
    late_now = time_count(start_cycle + 4 + slack_cycles);
    early_tokens[flow] = refill(early_tokens[flow], early_stamp[flow], early_now, flow);
    late_tokens[flow] = refill(late_tokens[flow], late_stamp[flow], late_now, flow);
    early_stamp[flow] = early_now;
    late_stamp[flow] = late_now;
    if (conform) begin
      early_tokens[flow] -= 16 * longint'(length);
      late_tokens[flow] -= 16 * longint'(length);
      admitted_cells[group_of[flow]] += frame_cells(length);
    end
  endtask

endmodule
