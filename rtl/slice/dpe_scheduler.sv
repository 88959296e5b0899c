// Egress scheduler
module dpe_scheduler
  import dpe_pkg::*;
#(
  parameter int GROUPS = BONDING_GROUPS
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic                               ready,

  // head frames from the queue manager
  input  logic                               head_in_valid,
  input  logic [7:0]                         head_in_flow,
  input  logic [GROUP_BITS-1:0]              head_in_group,
  input  logic [10:0]                        head_in_bytes,
  input  logic                               head_in_more,
  input  logic                               more_in_valid,
  input  logic [7:0]                         more_in_flow,

  // dequeue to the queue manager
  output logic                               deq_valid,
  input  logic                               deq_ready,
  output logic [7:0]                         deq_flow,
  output logic                               probe_valid,
  output logic [7:0]                         probe_flow,

  // credits and channel sets
  input  logic [CHANNELS-1:0][11:0]          credit,
  input  logic [GROUPS-1:0][CHANNELS-1:0]    channel_set,
  output logic                               take_valid,
  output logic [5:0]                         take_channel,
  output logic [5:0]                         take_blocks,

  // flow table operation of each decision
  input  logic                               window_free,
  output logic                               op_valid,
  output logic [7:0]                         op_flow,
  output logic [10:0]                        op_bytes,
  output logic                               op_first,
  output logic                               op_fresh,
  output logic [14:0]                        op_deficit,
  output logic [GROUP_BITS-1:0]              op_group,
  output logic [5:0]                         op_channel,

  // deficit after each frame
  input  logic                               update_valid,
  input  logic                               update_first,
  input  logic [GROUP_BITS-1:0]              update_group,
  input  logic [7:0]                         update_flow,
  input  logic [14:0]                        update_deficit,

  // deficit clears to the flow table
  output logic                               clear_valid,
  output logic [7:0]                         clear_flow,
  input  logic                               clear_taken,

  // header insertion progress
  input  logic                               frame_started
);

  localparam int AHEAD_LIMIT = 4;

  localparam logic [1:0] SEARCH_IDLE = 2'd0;
  localparam logic [1:0] SEARCH_FLOW = 2'd1;
  localparam logic [1:0] SEARCH_FETCH = 2'd2;
  localparam logic [1:0] SEARCH_STORE = 2'd3;

  // heads, registered at the unit's edge
  logic head_valid;
  logic [7:0] head_flow;
  logic [GROUP_BITS-1:0] head_group;
  logic [10:0] head_bytes;
  logic head_more;
  logic more_valid;
  logic [7:0] more_flow;

  // flow state: announced head, its length and group
  logic [FLOWS-1:0] waiting;
  logic [FLOWS-1:0][10:0] head_length;
  logic [FLOWS-1:0][GROUP_BITS-1:0] flow_group;
  logic [FLOWS-1:0] entry_write;
  logic [FLOWS-1:0] head_write;
  logic [FLOWS-1:0] head_clear;
  logic [FLOWS-1:0] flow_more;

  // group state
  logic [GROUPS-1:0][8:0] waiting_count;
  logic [GROUPS-1:0] waiting_any;
  logic [GROUPS-1:0] active;
  logic [GROUPS-1:0] first;
  logic [GROUPS-1:0] current_head;
  logic [GROUPS-1:0] deficit_known;
  logic [GROUPS-1:0] loaded;
  logic [GROUPS-1:0][7:0] current_flow;
  logic [GROUPS-1:0][10:0] current_bytes;
  logic [GROUPS-1:0][5:0] current_blocks;
  logic [GROUPS-1:0][14:0] deficit;
  logic [GROUPS-1:0] current_more;
  logic [GROUPS-1:0] drained;
  logic [GROUPS-1:0] more_current;
  logic [GROUPS-1:0] more_next;
  logic [GROUPS-1:0] head_foreign;
  logic [GROUPS-1:0][5:0] last_channel;
  logic [GROUPS-1:0][CHANNELS-1:0] fit;
  logic [GROUPS-1:0] fit_any;

  // next visit, searched ahead
  logic [GROUPS-1:0] next_valid;
  logic [GROUPS-1:0][7:0] next_flow;
  logic [GROUPS-1:0][10:0] next_bytes;
  logic [GROUPS-1:0][5:0] next_blocks;
  logic [GROUPS-1:0] next_more;
  logic [10:0] found_bytes;
  logic found_more;
  logic [GROUPS-1:0] own_next;
  logic [GROUPS-1:0] restart;
  logic [GROUPS-1:0] handover;
  logic [GROUPS-1:0] stale_next;
  logic [GROUPS-1:0] head_other;
  logic [GROUPS-1:0] head_earlier;

  // heads that arrive in this cycle
  logic [GROUPS-1:0] head_hit;
  logic [5:0] head_blocks;
  logic [CHANNELS-1:0] head_cover;

  // decision
  logic [GROUPS-1:0] update_hit;
  logic [GROUPS-1:0][14:0] deficit_now;
  logic [GROUPS-1:0] covered;
  logic [GROUPS-1:0] eligible;
  logic [GROUPS-1:0] visit_over;
  logic [GROUPS-1:0][10:0] arriving_bytes;
  logic [GROUPS-1:0] arriving_covered;
  logic [GROUP_BITS-1:0] last_group;
  logic [GROUP_BITS-1:0] chosen;
  logic chosen_found;
  logic decide;
  logic [GROUPS-1:0] chosen_mask;
  logic [2:0] ahead;
  logic started;
  logic decision_clk;

  // channel choice
  logic pick_valid;
  logic [GROUP_BITS-1:0] pick_group;
  logic [CHANNELS-1:0] pick_fit;
  logic [5:0] pick_last;
  logic [5:0] pick_blocks;
  logic [5:0] pick_channel;
  logic pick_found;
  logic pick_clk;

  // search
  logic [1:0] search_step;
  logic search_abort;
  logic search_joined;
  logic [GROUPS-1:0] search_requests;
  logic [GROUP_BITS-1:0] search_group;
  logic [7:0] search_base;
  logic [GROUP_BITS-1:0] search_last;
  logic [GROUP_BITS-1:0] search_next;
  logic search_any;
  logic [FLOWS-1:0] search_flows;
  logic [7:0] search_flow;
  logic [7:0] found_flow;
  logic search_found;

  // deficit clears
  logic [GROUPS-1:0] clear_pending;
  logic [GROUPS-1:0][7:0] clear_flows;
  logic [GROUPS-1:0] clear_match;
  logic [GROUPS-1:0] clear_end;
  logic [GROUP_BITS-1:0] clear_last;
  logic [GROUP_BITS-1:0] clear_group;

  // blocks of 64 bytes for a frame and its header, rounded up
  function automatic logic [5:0] blocks_of(input logic [10:0] bytes);
    return 6'(({1'b0, bytes} + 12'd75) >> 6);
  endfunction

  // register the heads, to keep the queue manager's wires off the decisions
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      more_valid <= 1'b0;
    end else begin
      head_valid <= head_in_valid;
      more_valid <= more_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    head_flow <= head_in_flow;
    head_group <= head_in_group;
    head_bytes <= head_in_bytes;
    head_more <= head_in_more;
    more_flow <= more_in_flow;
  end

  // Store each announced head in its flow's entry, straight from the inputs
  // so that the registered head drives only the group logic. The entries
  // have no reset because the waiting bit, set a cycle later, qualifies them.
  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      entry_write[f] = head_in_valid && head_in_flow == 8'(f);
      head_write[f] = head_valid && head_flow == 8'(f);
      head_clear[f] = op_valid && op_flow == 8'(f);
    end
  end

  for (genvar f = 0; f < FLOWS; f++) begin : g_flow
    logic entry_clk;
    logic [10:0] length;
    logic [GROUP_BITS-1:0] group;

    dpe_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[f]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      length <= head_in_bytes;
      group <= head_in_group;
    end

    assign head_length[f] = length;
    assign flow_group[f] = group;

    // A frame queued behind the head sets the bit, and a new head brings its
    // own, which wins because it was decided later in the queue manager.
    always_ff @(posedge clk) begin
      if (entry_write[f]) begin
        flow_more[f] <= head_in_more;
      end else if (more_in_valid && more_in_flow == 8'(f)) begin
        flow_more[f] <= 1'b1;
      end
    end
  end

  // A decided flow leaves the waiting set one cycle late, through op_flow, so
  // that one decoder serves every group.
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= '0;
    end else begin
      waiting <= (waiting & ~head_clear) | head_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (reset) begin
        waiting_count[g] <= '0;
      end else begin
        waiting_count[g] <= waiting_count[g] + 9'(head_valid && head_group == GROUP_BITS'(g)) - 9'(op_valid && op_group == GROUP_BITS'(g));
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      waiting_any[g] = waiting_count[g] != 9'd0;
    end
  end

  // List the channels whose credit covers each group's head. An arriving
  // head is compared in bytes, so that no adder lies on its path.
  assign head_blocks = blocks_of(head_bytes);

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      head_cover[c] = credit[c] != 12'd0 && {credit[c], 6'b0} - 18'd12 >= {7'b0, head_bytes};
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (reset) begin
          fit[g][c] <= 1'b0;
        end else begin
          fit[g][c] <= channel_set[g][c] && (head_hit[g] ? head_cover[c] : credit[c] >= {6'b0, current_blocks[g]});
        end
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      fit_any[g] = |fit[g];
    end
  end

  // Find the groups that can send, and the visits that end, counting a
  // head that arrives in this cycle. The deficit after a visit's first frame
  // is used in the cycle it comes from the flow table, so that the visit's
  // next frame can be decided four cycles after the first.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      head_hit[g] = head_valid && head_group == GROUP_BITS'(g) && active[g] && head_flow == current_flow[g];
      update_hit[g] = update_valid && update_first && update_group == GROUP_BITS'(g) && update_flow == current_flow[g];
      deficit_now[g] = update_hit[g] ? update_deficit : deficit[g];
      covered[g] = (deficit_known[g] || update_hit[g]) && {4'b0, current_bytes[g]} <= deficit_now[g];
      eligible[g] = active[g] && current_head[g] && (first[g] || covered[g]) && fit_any[g] && !loaded[g];
      arriving_bytes[g] = head_hit[g] ? head_bytes : current_bytes[g];
      arriving_covered[g] = {4'b0, arriving_bytes[g]} <= deficit[g];
      visit_over[g] = active[g] && !first[g] && !clear_pending[g] && (current_head[g] || head_hit[g] ? deficit_known[g] && !arriving_covered[g] : drained[g]);
    end
  end

  dpe_find_next #(
    .WIDTH(GROUPS),
    .INDEX_BITS(GROUP_BITS)
  ) u_group_choice (
    .requests(eligible),
    .last(last_group),
    .found(chosen_found),
    .index(chosen)
  );

  assign chosen_mask = GROUPS'(1) << chosen;

  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
    end else begin
      started <= started | ready;
    end
  end

  assign decide = started && chosen_found && window_free && !(deq_valid && !deq_ready) && ahead < 3'(AHEAD_LIMIT);

  // commit the decision
  always_ff @(posedge clk) begin
    if (reset) begin
      deq_valid <= 1'b0;
      op_valid <= 1'b0;
      pick_valid <= 1'b0;
      last_group <= GROUP_BITS'(GROUPS - 1);
    end else begin
      op_valid <= decide;
      pick_valid <= decide;
      if (decide) begin
        deq_valid <= 1'b1;
        last_group <= chosen;
      end else if (deq_ready) begin
        deq_valid <= 1'b0;
      end
    end
  end

  dpe_clock_gate u_decision_gate (
    .clk(clk),
    .enable(decide),
    .scan_en(scan_en),
    .gated_clk(decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    deq_flow <= current_flow[chosen];
    op_flow <= current_flow[chosen];
    op_bytes <= current_bytes[chosen];
    op_first <= |(first & chosen_mask);
    op_deficit <= deficit_now[chosen];
    op_group <= chosen;
    pick_group <= chosen;
    pick_fit <= fit[chosen];
    pick_last <= last_channel[chosen];
    pick_blocks <= current_blocks[chosen];
  end

  // count frames decided and not yet started on the port
  always_ff @(posedge clk) begin
    if (reset) begin
      ahead <= '0;
    end else begin
      ahead <= ahead + 3'(decide) - 3'(frame_started);
    end
  end

  // pick the channel after the group's last one
  dpe_find_next #(
    .WIDTH(CHANNELS),
    .INDEX_BITS(6)
  ) u_channel_choice (
    .requests(pick_fit),
    .last(pick_last),
    .found(pick_found),
    .index(pick_channel)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= pick_valid && pick_found;
    end
  end

  dpe_clock_gate u_pick_gate (
    .clk(clk),
    .enable(pick_valid),
    .scan_en(scan_en),
    .gated_clk(pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    take_channel <= pick_channel;
    take_blocks <= pick_blocks;
    op_channel <= pick_channel;
  end

  // Search each group's next flow ahead of time, so that a visit can hand
  // over to the next one in the cycle in which it ends.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      search_requests[g] = waiting_any[g] && !next_valid[g];
    end
    for (int f = 0; f < FLOWS; f++) begin
      search_flows[f] = waiting[f] && flow_group[f] == search_group;
    end
  end

  dpe_find_next #(
    .WIDTH(GROUPS),
    .INDEX_BITS(GROUP_BITS)
  ) u_search_choice (
    .requests(search_requests),
    .last(search_last),
    .found(search_any),
    .index(search_next)
  );

  dpe_find_next #(
    .WIDTH(FLOWS),
    .INDEX_BITS(8)
  ) u_flow_search (
    .requests(search_flows),
    .last(search_base),
    .found(search_found),
    .index(search_flow)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      search_step <= SEARCH_IDLE;
      search_last <= GROUP_BITS'(GROUPS - 1);
      search_abort <= 1'b0;
      search_joined <= 1'b0;
    end else begin
      case (search_step)
        SEARCH_IDLE: begin
          search_abort <= 1'b0;
          search_joined <= 1'b0;
          if (search_any) begin
            search_step <= SEARCH_FLOW;
            search_last <= search_next;
          end
        end
        SEARCH_FLOW: begin
          search_step <= search_found ? SEARCH_FETCH : SEARCH_IDLE;
        end
        SEARCH_FETCH: begin
          search_step <= SEARCH_STORE;
        end
        default: begin
          search_step <= SEARCH_IDLE;
        end
      endcase

      // note a new head of the group, which passes over a result that names
      // the visited flow itself
      if (search_step != SEARCH_IDLE && head_valid && head_group == search_group) begin
        search_abort <= 1'b1;
      end

      // note a head of another flow of the group, which the search missed
      if (search_step != SEARCH_IDLE && head_valid && head_group == search_group && head_flow != current_flow[search_group]) begin
        search_joined <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_step == SEARCH_IDLE) begin
      search_group <= search_next;
      search_base <= current_flow[search_next];
    end
    if (search_step == SEARCH_FLOW) begin
      found_flow <= search_flow;
    end
    if (search_step == SEARCH_FETCH) begin
      found_bytes <= head_length[found_flow];
      found_more <= flow_more[found_flow];
    end
  end

  // When the flow found ahead is the visited flow itself, a visit that ends
  // with its head announced starts again in place, and the search is redone
  // once another flow of the group waits, so that it is not passed over.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      own_next[g] = next_valid[g] && next_flow[g] == current_flow[g] && active[g];
      restart[g] = own_next[g] && visit_over[g] && (current_head[g] || head_hit[g]);
      handover[g] = next_valid[g] && !own_next[g] && (!active[g] || visit_over[g]);
      stale_next[g] = own_next[g] && (head_valid && head_group == GROUP_BITS'(g) && head_flow != current_flow[g] || visit_over[g] && !current_head[g] && !head_hit[g]);
    end
  end

  // A head of another flow that lies after the visited flow and before the
  // flow found ahead takes the found flow's place, because the search saw
  // the waiting flows only once, at the start of the visit.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      head_other[g] = head_valid && head_group == GROUP_BITS'(g) && head_flow != current_flow[g];
      head_earlier[g] = head_other[g] && next_valid[g] && 8'(head_flow - current_flow[g]) < 8'(next_flow[g] - current_flow[g]);
    end
  end

  // Follow the more bit of each group's current and next flow. A head of
  // the visited flow admitted under another group leaves this group without
  // a next head.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      more_current[g] = more_valid && more_flow == current_flow[g];
      more_next[g] = more_valid && more_flow == next_flow[g];
      head_foreign[g] = head_valid && head_flow == current_flow[g] && head_group != GROUP_BITS'(g) && active[g];
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (head_earlier[g]) begin
        next_more[g] <= head_more;
      end else if (search_step == SEARCH_STORE && search_group == GROUP_BITS'(g)) begin
        next_more[g] <= found_more || more_valid && more_flow == found_flow;
      end else if (more_next[g]) begin
        next_more[g] <= 1'b1;
      end
    end
  end

  // store the flow found ahead
  for (genvar g = 0; g < GROUPS; g++) begin : g_next
    logic next_clk;
    logic [7:0] flow;
    logic [10:0] bytes;
    logic [5:0] blocks;

    dpe_clock_gate u_gate (
      .clk(clk),
      .enable(search_step == SEARCH_STORE && search_group == GROUP_BITS'(g) || head_earlier[g]),
      .scan_en(scan_en),
      .gated_clk(next_clk)
    );

    always_ff @(posedge next_clk) begin
      if (head_earlier[g]) begin
        flow <= head_flow;
        bytes <= head_bytes;
        blocks <= head_blocks;
      end else begin
        flow <= found_flow;
        bytes <= found_bytes;
        blocks <= blocks_of(found_bytes);
      end
    end

    assign next_flow[g] = flow;
    assign next_bytes[g] = bytes;
    assign next_blocks[g] = blocks;
  end

  // group registers
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (reset) begin
        active[g] <= 1'b0;
        first[g] <= 1'b0;
        current_head[g] <= 1'b0;
        deficit_known[g] <= 1'b0;
        loaded[g] <= 1'b0;
        current_flow[g] <= '0;
        current_more[g] <= 1'b0;
        drained[g] <= 1'b0;
        next_valid[g] <= 1'b0;
        last_channel[g] <= 6'(CHANNELS - 1);
      end else begin
        loaded[g] <= 1'b0;

        // a frame queued behind the visited flow's head
        if (more_current[g]) begin
          current_more[g] <= 1'b1;
          drained[g] <= 1'b0;
        end

        // take the next head of the visited flow
        if (head_hit[g]) begin
          current_head[g] <= 1'b1;
          current_bytes[g] <= head_bytes;
          current_blocks[g] <= head_blocks;
          current_more[g] <= head_more;
          drained[g] <= 1'b0;
        end
        if (head_foreign[g]) begin
          drained[g] <= 1'b1;
        end

        // Commit a frame. The first frame of a visit waits for the flow
        // table's deficit, and every later one takes its length here, so that
        // the flow's next frame never waits for the table. A frame with
        // nothing behind it leaves the visit without a next head.
        if (decide && chosen == GROUP_BITS'(g)) begin
          current_head[g] <= 1'b0;
          first[g] <= 1'b0;
          drained[g] <= !current_more[g] && !more_current[g];
          if (first[g]) begin
            deficit_known[g] <= 1'b0;
          end
        end
        if (pick_valid && !op_first && pick_group == GROUP_BITS'(g)) begin
          deficit[g] <= op_deficit - {4'b0, op_bytes};
        end

        // Take the flow found ahead, unless another flow of the group
        // announced a head after the search had read the waiting flows. A
        // flow decided meanwhile is taken only as the visited flow itself,
        // which a visit that ends without a head lets go again.
        if (search_step == SEARCH_STORE && search_group == GROUP_BITS'(g) && !(search_abort && found_flow == current_flow[g]) && !search_joined && !head_other[g]
            && (waiting[found_flow] && !(op_valid && op_flow == found_flow) || found_flow == current_flow[g] && active[g] && !visit_over[g])) begin
          next_valid[g] <= 1'b1;
        end

        // end the visit, start it again, or hand over to the next flow
        if (stale_next[g]) begin
          next_valid[g] <= 1'b0;
        end
        if (restart[g]) begin
          first[g] <= 1'b1;
        end else if (handover[g]) begin
          active[g] <= 1'b1;
          first[g] <= 1'b1;
          current_head[g] <= 1'b1;
          loaded[g] <= 1'b1;
          next_valid[g] <= 1'b0;
          current_flow[g] <= next_flow[g];
          current_bytes[g] <= next_bytes[g];
          current_blocks[g] <= next_blocks[g];
          current_more[g] <= next_more[g] || more_next[g];
          drained[g] <= 1'b0;
        end else if (visit_over[g]) begin
          active[g] <= 1'b0;
        end

        // take the deficit left after a visit's first frame
        if (update_valid && update_first && update_group == GROUP_BITS'(g)) begin
          deficit_known[g] <= 1'b1;
          deficit[g] <= update_deficit;
        end

        if (take_valid && pick_group == GROUP_BITS'(g)) begin
          last_channel[g] <= take_channel;
        end
      end
    end
  end

  // Leave the flow of a visit that ends for want of a next head, or that
  // starts again in place, with no deficit. Each group holds one clear until
  // the flow table takes it, and a decision of the flow in the meantime
  // takes the clear over as a fresh start.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      clear_end[g] = restart[g] || visit_over[g] && !current_head[g] && !head_hit[g];
      clear_match[g] = clear_pending[g] && clear_flows[g] == op_flow;
    end
  end

  dpe_find_next #(
    .WIDTH(GROUPS),
    .INDEX_BITS(GROUP_BITS)
  ) u_clear_choice (
    .requests(clear_pending),
    .last(clear_last),
    .found(clear_valid),
    .index(clear_group)
  );

  assign clear_flow = clear_flows[clear_group];

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_pending <= '0;
      clear_last <= '0;
      op_fresh <= 1'b0;
    end else begin
      if (clear_taken) begin
        clear_last <= clear_group;
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (clear_taken && clear_group == GROUP_BITS'(g) || op_valid && clear_match[g]) begin
          clear_pending[g] <= 1'b0;
        end
        if (clear_end[g]) begin
          clear_pending[g] <= 1'b1;
        end
      end
      if (op_valid) begin
        op_fresh <= |clear_match;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (clear_end[g]) begin
        clear_flows[g] <= current_flow[g];
      end
    end
  end

  // ask the queue manager for the successor of each flow whose visit starts
  always_ff @(posedge clk) begin
    if (reset) begin
      probe_valid <= 1'b0;
    end else begin
      probe_valid <= |handover;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (handover[g]) begin
        probe_flow <= next_flow[g];
      end
    end
  end

endmodule
