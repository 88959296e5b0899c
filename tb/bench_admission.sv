// Admission reference: token buckets and cell counts
module bench_admission;
  import bench_pkg::*;

  localparam int FLOWS = 256;
  localparam int GROUPS = 16;
  localparam int CANDIDATES = 64;

  // The bench cannot see where the shaper's time unit starts, nor which of two
  // cycles samples a frame's time count. Every pair of unit phase and sampling
  // cycle is kept as a candidate with a range of tokens per flow. A candidate
  // that contradicts a verdict is dropped, and a verdict is checked only when
  // every remaining candidate gives the same one.
  longint rate[FLOWS];
  longint rate_low[FLOWS];
  longint rate_high[FLOWS];
  longint change_end[FLOWS];
  longint cap[FLOWS];
  longint cap_low[FLOWS];
  longint cap_high[FLOWS];
  int group_of[FLOWS];
  longint low[CANDIDATES][FLOWS];
  longint high[CANDIDATES][FLOWS];
  longint stamp[CANDIDATES][FLOWS];
  longint stamp_cycle[FLOWS];
  bit alive[CANDIDATES];
  int phase[CANDIDATES];
  int parity[CANDIDATES];
  int candidates;
  longint group_limit[GROUPS];
  longint admitted_cells[GROUPS];
  longint origin_cycle;
  longint unit_cycles;

  // results read by the testbench
  bit cells_sure;
  longint checked;
  longint unchecked;
  int errors;

  initial begin
    errors = 0;
    checked = 0;
    unchecked = 0;
    clear(0);
  end

  // state after a clk reset ends: every bucket empty, rate zero
  task automatic clear(input longint cycle);
    for (int f = 0; f < FLOWS; f++) begin
      rate[f] = 0;
      rate_low[f] = 0;
      rate_high[f] = 0;
      change_end[f] = 0;
      cap[f] = 0;
      cap_low[f] = 0;
      cap_high[f] = 0;
      group_of[f] = 0;
      stamp_cycle[f] = cycle;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_limit[g] = CELLS;
      admitted_cells[g] = 0;
    end
    restart_time(2048, cycle);
  endtask

  // a new time unit starts at an unknown cycle near the write
  task automatic restart_time(input longint cycles, input longint cycle);
    int steps;
    unit_cycles = cycles;
    origin_cycle = cycle;
    steps = (cycles * 2 <= CANDIDATES) ? int'(cycles) : CANDIDATES / 2;
    candidates = 2 * steps;
    for (int c = 0; c < CANDIDATES; c++) begin
      alive[c] = (c < candidates);
      phase[c] = int'((c / 2) * cycles / steps);
      parity[c] = c % 2;
      for (int f = 0; f < FLOWS; f++) begin
        low[c][f] = 0;
        high[c][f] = 0;
        stamp[c][f] = time_count(c, cycle);
      end
    end
  endtask

  // Rates are zero until the flows are programmed, so resetting every bucket
  // here loses nothing.
  task automatic set_time_unit(input longint cycles, input longint done_cycle);
    restart_time(cycles, done_cycle);
  endtask

  function automatic longint time_count(input int candidate, input longint cycle);
    longint offset;
    offset = cycle - origin_cycle + unit_cycles * 1024 - phase[candidate];
    return offset / unit_cycles;
  endfunction

  // the cycle whose time count a frame's decision uses
  function automatic longint decision_cycle(input int candidate, input longint start_cycle);
    return start_cycle + 3 + ((start_cycle + parity[candidate]) % 2);
  endfunction

  function automatic longint refill(input longint tokens, input longint elapsed, input longint per_unit,
                                    input longint limit);
    longint value;
    value = tokens + per_unit * (elapsed < 0 ? 0 : elapsed);
    return (value > limit) ? limit : value;
  endfunction

  // A write of rate and depth lands at an unknown cycle between the start of
  // its ring access and the command's end, so every refill that overlaps that
  // stretch takes the lower rate and depth for the low end of the range and
  // the higher for the high end. Verdicts in the stretch are not checked.
  task automatic change_begin(input int flow, input longint new_rate, input longint depth);
    rate_low[flow] = (new_rate < rate[flow]) ? new_rate : rate[flow];
    rate_high[flow] = (new_rate > rate[flow]) ? new_rate : rate[flow];
    cap_low[flow] = (depth * 16384 < cap[flow]) ? depth * 16384 : cap[flow];
    cap_high[flow] = (depth * 16384 > cap[flow]) ? depth * 16384 : cap[flow];
    rate[flow] = new_rate;
    cap[flow] = depth * 16384;
    change_end[flow] = 64'h7FFF_FFFF_FFFF_FFFF;
  endtask

  task automatic change_done(input int flow, input longint done_cycle);
    change_end[flow] = done_cycle + 32;
  endtask

  task automatic set_group(input int flow, input int group);
    group_of[flow] = group;
  endtask

  task automatic set_limit(input int group, input longint limit);
    group_limit[group] = limit;
  endtask

  // tokens of one candidate after the refill for a decision
  function automatic void refilled(input int c, input int flow, input longint start_cycle,
                                   output longint low_value, output longint high_value, output longint now);
    longint elapsed;
    bit changing;
    now = time_count(c, decision_cycle(c, start_cycle));
    elapsed = now - stamp[c][flow];
    changing = (stamp_cycle[flow] <= change_end[flow]) || (start_cycle <= change_end[flow]);
    low_value = refill(low[c][flow], elapsed, changing ? rate_low[flow] : rate[flow],
                       changing ? cap_low[flow] : cap[flow]);
    high_value = refill(high[c][flow], elapsed, changing ? rate_high[flow] : rate[flow],
                        changing ? cap_high[flow] : cap[flow]);
  endfunction

  // 1 conform, 0 drop, 2 either; free and group bounds from the bench
  function automatic int predict(input int flow, input int length, input longint start_cycle,
                                 input longint free_low, input longint free_high,
                                 input longint group_low, input longint group_high);
    longint need;
    int cells;
    int tokens_verdict;
    int cells_verdict;
    bit any_pass;
    bit any_fail;
    need = 16 * longint'(length);
    cells = frame_cells(length);
    any_pass = 1'b0;
    any_fail = 1'b0;
    for (int c = 0; c < candidates; c++) begin
      longint low_value;
      longint high_value;
      longint now;
      if (alive[c]) begin
        refilled(c, flow, start_cycle, low_value, high_value, now);
        if (high_value >= need) begin
          any_pass = 1'b1;
        end
        if (low_value < need) begin
          any_fail = 1'b1;
        end
      end
    end
    if (start_cycle <= change_end[flow]) begin
      tokens_verdict = 2;
    end else if (!any_fail) begin
      tokens_verdict = 1;
    end else if (!any_pass) begin
      tokens_verdict = 0;
    end else begin
      tokens_verdict = 2;
    end
    if (free_low >= cells && group_high + cells <= group_limit[group_of[flow]]) begin
      cells_verdict = 1;
      cells_sure = 1'b1;
    end else if (free_high < cells || group_low + cells > group_limit[group_of[flow]]) begin
      cells_verdict = 0;
      cells_sure = 1'b0;
    end else begin
      cells_verdict = 2;
      cells_sure = 1'b0;
    end
    if (tokens_verdict == 0 || cells_verdict == 0) begin
      return 0;
    end
    if (tokens_verdict == 1 && cells_verdict == 1) begin
      return 1;
    end
    return 2;
  endfunction

  // apply the verdict the slice gave; cells_sure when the cells could not have stopped it
  task automatic commit(input int flow, input int length, input longint start_cycle, input bit conform,
                        input bit cells_sure);
    longint need;
    int survivors;
    bit loose;
    need = 16 * longint'(length);
    survivors = 0;
    loose = (start_cycle <= change_end[flow]);
    for (int c = 0; c < candidates; c++) begin
      longint low_value;
      longint high_value;
      longint now;
      if (alive[c]) begin
        refilled(c, flow, start_cycle, low_value, high_value, now);
        if (conform) begin
          if (high_value < need && !loose) begin
            alive[c] = 1'b0;
          end
          low_value = ((low_value > need) ? low_value : need) - need;
          high_value = high_value - need;
        end else if (cells_sure && !loose) begin
          if (low_value >= need) begin
            alive[c] = 1'b0;
          end
          high_value = (high_value < need - 1) ? high_value : need - 1;
        end
        low[c][flow] = low_value;
        high[c][flow] = (high_value < low_value) ? low_value : high_value;
        stamp[c][flow] = now;
        if (alive[c]) begin
          survivors++;
        end
      end
    end
    stamp_cycle[flow] = start_cycle;
    if (conform) begin
      admitted_cells[group_of[flow]] += frame_cells(length);
    end

    // no phase explains the verdicts: report once and start the flow's range over
    if (survivors == 0) begin
      errors++;
      $display("ERROR: flow %0d: no time phase of the bucket reference explains the verdict of the frame started at cycle %0d",
               flow, start_cycle);
      for (int c = 0; c < candidates; c++) begin
        alive[c] = 1'b1;
        low[c][flow] = -need;
        high[c][flow] = cap[flow];
      end
    end
  endtask

endmodule
