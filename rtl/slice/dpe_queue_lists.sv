// Flow queues and cell links
module dpe_queue_lists
  import dpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  ready,
  output logic                  init_done,

  // finished frames from the writer
  input  logic                  frame_valid,
  input  logic [7:0]            frame_flow,
  input  logic [30:0]           frame_descriptor,
  input  logic [7:0]            frame_last,
  output logic                  frame_taken,

  // dequeue from the scheduler
  input  logic                  deq_valid,
  output logic                  deq_ready,
  input  logic [7:0]            deq_flow,

  // successor fetch for a flow whose visit starts
  input  logic                  probe_valid,
  input  logic [7:0]            probe_flow,

  // head events to the scheduler
  output logic                  head_valid,
  output logic [7:0]            head_flow,
  output logic [GROUP_BITS-1:0] head_group,
  output logic [10:0]           head_bytes,
  output logic                  head_more,

  // a frame queued behind a lone head
  output logic                  more_valid,
  output logic [7:0]            more_flow,

  // dequeued head frames to the reader
  output logic                  out_valid,
  output logic [20:0]           out_frame,
  input  logic [2:0]            out_count,

  // link writes of the writer
  input  logic                  write_link_valid,
  input  logic [7:0]            write_link_cell,
  input  logic [31:0]           write_link_data,
  output logic                  write_link_grant,

  // link reads of the reader's walk
  input  logic                  walk_valid,
  input  logic [7:0]            walk_cell,
  output logic                  walk_grant,
  output logic                  walk_data_valid,
  output logic [31:0]           walk_data
);

  typedef struct packed {
    logic [GROUP_BITS-1:0] group;
    logic [10:0]           bytes;
    logic [7:0]            aux;
    logic [7:0]            first;
  } descriptor_t;

  typedef struct packed {
    logic                  nonempty;
    logic [7:0]            tail;
    logic                  single;
    logic [GROUP_BITS-1:0] group;
    logic [7:0]            aux;
    logic [7:0]            first;
  } queue_t;

  typedef enum logic [2:0] {
    TAG_NONE,
    TAG_WALK,
    TAG_HIT_FETCH,
    TAG_MISS_HEAD,
    TAG_MISS_FETCH,
    TAG_PROBE_FETCH
  } tag_t;

  // last cell of a frame from its first cell and aux field
  function automatic logic [7:0] last_cell(logic single, logic [7:0] first, logic [7:0] aux);
    return single ? first : aux;
  endfunction

  function automatic queue_t with_head(queue_t queue, descriptor_t frame);
    queue_t result;
    result = queue;
    result.first = frame.first;
    result.aux = frame.aux;
    result.group = frame.group;
    result.single = frame.bytes <= 11'd32;
    return result;
  endfunction

  logic [1:0] slot;
  logic [7:0] sweep_count;
  logic enable;

  logic table_ce;
  logic table_we;
  logic [7:0] table_addr;
  logic [33:0] table_wdata;
  logic [33:0] table_rdata;
  logic table_pending;
  logic [29:0] table_saved;
  queue_t table_data;

  logic link_ce;
  logic link_we;
  logic [7:0] link_addr;
  logic [31:0] link_wdata;
  logic [31:0] link_rdata;
  tag_t link_tag;
  tag_t tag_delayed;
  tag_t tag_data;
  logic [31:0] link_data;

  // enqueue of this window
  logic enq_launch;
  logic enq_active;
  logic [7:0] enq_flow;
  descriptor_t enq_frame;
  logic [7:0] enq_last;
  queue_t enq_input;
  queue_t enq_result;
  logic enq_append;
  queue_t enq_saved;
  logic enq_takes_result;
  logic deq_takes_enq;
  logic deq_takes_result;
  logic result_takes_enq;

  // dequeue of this window
  logic deq_accept;
  logic accept_hit;
  logic deq_hold_valid;
  logic [7:0] deq_hold_flow;
  logic deq_hold_hit;
  descriptor_t deq_hold_next;
  descriptor_t launch_next;
  logic hit_pending;
  logic [7:0] hit_flow;
  logic [GROUP_BITS-1:0] hit_group;
  logic [10:0] hit_bytes;
  logic hit_more;
  logic deq_launch;
  logic [7:0] launch_flow;
  logic launch_hit;
  logic deq_active;
  logic [7:0] deq_flow_active;
  logic deq_hit;
  logic deq_probe;
  logic [7:0] fetch_tail;

  // successor fetch without a dequeue
  logic probe_pending;
  logic [7:0] probe_held;
  logic probe_launch;
  logic deq_repeat;
  descriptor_t deq_next;
  queue_t deq_input;
  queue_t deq_result;
  logic deq_more;
  logic [7:0] deq_head_last;
  logic deq_fetch;

  // dequeue of the window before, until its write
  logic result_live;
  logic [7:0] result_flow;
  queue_t result_state;
  logic result_wait;
  logic result_repeat;
  queue_t result_write;
  descriptor_t next_head;
  logic miss_fetch;

  // successor of one flow's head
  logic [7:0] last_flow;
  logic [7:0] successor_flow;
  logic successor_valid;
  descriptor_t successor;
  logic successor_more;
  logic enq_lone;
  logic successor_kept;
  logic [7:0] successor_last;

  // stream slots for the writer and the walk
  logic stream_free;

  assign enable = init_done && ready;
  assign table_data = queue_t'(table_saved);

  // count the slots and sweep after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= '0;
      sweep_count <= '0;
      init_done <= 1'b0;
    end else begin
      slot <= slot + 2'd1;
      if (!init_done) begin
        sweep_count <= sweep_count + 8'd1;
        init_done <= sweep_count == 8'd255;
      end
    end
  end

  // launch an enqueue in slot 0
  assign enq_launch = enable && slot == 2'd0 && frame_valid;
  assign frame_taken = enq_launch;

  always_ff @(posedge clk) begin
    if (reset) begin
      enq_active <= 1'b0;
      enq_flow <= '0;
      enq_frame <= '0;
      enq_last <= '0;
    end else if (slot == 2'd0) begin
      enq_active <= enq_launch;
      enq_flow <= frame_flow;
      enq_frame <= descriptor_t'(frame_descriptor);
      enq_last <= frame_last;
    end
  end

  // Compare flows one slot ahead of each merge, so that only a select
  // stands between the read data and the memories' inputs.
  always_ff @(posedge clk) begin
    if (reset) begin
      enq_takes_result <= 1'b0;
      deq_takes_enq <= 1'b0;
      deq_takes_result <= 1'b0;
      result_takes_enq <= 1'b0;
    end else begin
      if (slot == 2'd1) begin
        enq_takes_result <= result_live && result_flow == enq_flow;
      end
      if (slot == 2'd2) begin
        deq_takes_enq <= enq_active && enq_flow == deq_flow_active;
        deq_takes_result <= result_live && result_flow == deq_flow_active;
        result_takes_enq <= enq_active && enq_flow == result_flow;
      end
    end
  end

  // Take the result of the window before's dequeue when it has not yet been
  // written, because its table write comes in slot 3.
  assign enq_input = enq_takes_result ? result_state : table_data;
  assign enq_append = enq_input.nonempty;

  always_comb begin
    enq_result = enq_input;
    enq_result.tail = enq_last;
    if (!enq_append) begin
      enq_result = with_head(enq_input, enq_frame);
      enq_result.tail = enq_last;
      enq_result.nonempty = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (slot == 2'd2) begin
      enq_saved <= enq_result;
    end
  end

  // accept dequeues and launch them in slot 1
  // A dequeue waits out slot 0 while a successor is being fetched, so that
  // it finds the successor register up to date.
  assign deq_ready = enable && !deq_hold_valid && !deq_active && out_count != 3'd4
                     && !(slot == 2'd0 && (tag_delayed == TAG_HIT_FETCH || tag_delayed == TAG_PROBE_FETCH));
  assign deq_accept = deq_valid && deq_ready;
  assign accept_hit = successor_valid && successor_flow == deq_flow;
  assign deq_launch = enable && slot == 2'd1 && (deq_hold_valid || deq_accept);
  assign launch_flow = deq_launch ? (deq_hold_valid ? deq_hold_flow : deq_flow) : probe_held;
  assign launch_hit = deq_hold_valid ? deq_hold_hit : accept_hit;
  assign launch_next = deq_hold_valid ? deq_hold_next : successor;

  // A dequeue that waits for slot 1 keeps the successor it found.
  always_ff @(posedge clk) begin
    if (reset) begin
      deq_hold_valid <= 1'b0;
      deq_hold_flow <= '0;
      deq_hold_hit <= 1'b0;
      deq_hold_next <= '0;
    end else if (deq_launch) begin
      deq_hold_valid <= 1'b0;
    end else if (deq_accept) begin
      deq_hold_valid <= 1'b1;
      deq_hold_flow <= deq_flow;
      deq_hold_hit <= accept_hit;
      deq_hold_next <= successor;
    end
  end

  // Read the table for a probed flow in a slot 1 that no dequeue takes, and
  // fetch its head's successor as a hit would. The probe changes nothing else.
  assign probe_launch = enable && slot == 2'd1 && !deq_hold_valid && !deq_accept && probe_pending
                        && !(successor_valid && successor_flow == probe_held);

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_pending <= 1'b0;
      probe_held <= '0;
    end else if (probe_valid) begin
      probe_pending <= 1'b1;
      probe_held <= probe_flow;
    end else if (probe_launch || slot == 2'd1 && probe_pending && successor_valid && successor_flow == probe_held) begin
      probe_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      deq_active <= 1'b0;
      deq_flow_active <= '0;
      deq_hit <= 1'b0;
      deq_probe <= 1'b0;
      deq_repeat <= 1'b0;
      deq_next <= '0;
    end else if (deq_launch || probe_launch) begin
      deq_active <= 1'b1;
      deq_flow_active <= launch_flow;
      deq_hit <= deq_launch && launch_hit;
      deq_probe <= !deq_launch;
      deq_repeat <= last_flow == launch_flow;
      deq_next <= launch_next;
    end else if (slot == 2'd3) begin
      deq_active <= 1'b0;
    end
  end

  // Apply this window's enqueue of the same flow first, or else the window
  // before's dequeue, whose writes come after this dequeue's read.
  always_comb begin
    deq_input = table_data;
    if (deq_takes_result) begin
      deq_input = result_state;
    end
    if (deq_takes_enq) begin
      deq_input = enq_saved;
    end
  end

  assign deq_head_last = last_cell(deq_input.single, deq_input.first, deq_input.aux);
  assign deq_more = deq_input.nonempty && deq_head_last != deq_input.tail;

  always_comb begin
    deq_result = deq_input;
    deq_fetch = 1'b0;
    if (deq_hit) begin
      deq_result = with_head(deq_input, deq_next);
      deq_fetch = last_cell(deq_next.bytes <= 11'd32, deq_next.first, deq_next.aux) != deq_input.tail;
    end else if (deq_more) begin
      deq_fetch = 1'b1;
    end else begin
      deq_result.nonempty = 1'b0;
    end
  end

  // keep the tail for the successor that a hit or a probe fetches
  always_ff @(posedge clk) begin
    if (slot == 2'd3) begin
      fetch_tail <= deq_input.tail;
    end
  end

  assign out_valid = deq_active && !deq_probe && slot == 2'd3;
  assign out_frame = {deq_input.single, deq_input.group, deq_input.aux, deq_input.first};

  // keep the dequeue's result until its write
  assign next_head = descriptor_t'(link_data[30:0]);
  assign miss_fetch = result_wait && result_repeat
                      && last_cell(next_head.bytes <= 11'd32, next_head.first, next_head.aux) != result_state.tail;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_live <= 1'b0;
      result_flow <= '0;
      result_state <= '0;
      result_wait <= 1'b0;
      result_repeat <= 1'b0;
    end else if (slot == 2'd3) begin
      result_live <= deq_active && !deq_probe;
      result_flow <= deq_flow_active;
      result_state <= deq_result;
      result_wait <= deq_active && !deq_probe && !deq_hit && deq_more;
      result_repeat <= deq_repeat;
    end else if (slot == 2'd1 && result_wait) begin
      result_state <= with_head(result_state, next_head);
      result_wait <= 1'b0;
    end
  end

  // A later enqueue of the same flow has already applied this result.
  assign result_write = result_takes_enq ? enq_saved : result_state;

  // flow table port by slot
  always_comb begin
    table_ce = 1'b0;
    table_we = 1'b0;
    table_addr = '0;
    table_wdata = '0;
    if (!init_done) begin
      table_ce = 1'b1;
      table_we = 1'b1;
      table_addr = sweep_count;
    end else begin
      case (slot)
        2'd0: begin
          table_ce = enq_launch;
          table_addr = frame_flow;
        end
        2'd1: begin
          table_ce = deq_launch || probe_launch;
          table_addr = launch_flow;
        end
        2'd2: begin
          table_ce = enq_active;
          table_we = 1'b1;
          table_addr = enq_flow;
          table_wdata = {4'd0, enq_result};
        end
        default: begin
          table_ce = result_live;
          table_we = 1'b1;
          table_addr = result_flow;
          table_wdata = {4'd0, result_write};
        end
      endcase
    end
  end

  sram_256x34 u_table (
    .clk(clk),
    .ce(table_ce && !scan_en),
    .we(table_we),
    .addr(table_addr),
    .wdata(table_wdata),
    .rdata(table_rdata)
  );

  // Keep the read data only after a read, because the macro's output is
  // undefined otherwise.
  always_ff @(posedge clk) begin
    if (reset) begin
      table_pending <= 1'b0;
    end else begin
      table_pending <= table_ce && !table_we;
    end
  end

  always_ff @(posedge clk) begin
    if (table_pending) begin
      table_saved <= table_rdata[29:0];
    end
  end

  // Link memory port by slot. A reserved slot always reads or writes, and a
  // read that is not needed carries no tag, which keeps the merges out of
  // the macro's enable.
  always_comb begin
    link_ce = 1'b0;
    link_we = 1'b0;
    link_addr = '0;
    link_wdata = '0;
    link_tag = TAG_NONE;
    stream_free = 1'b0;
    if (!init_done) begin
      link_ce = 1'b1;
      link_we = 1'b1;
      link_addr = sweep_count;
    end else begin
      case (slot)
        2'd0: begin
          stream_free = 1'b1;
        end
        2'd1: begin
          if (result_wait && result_repeat) begin
            link_ce = 1'b1;
            link_addr = last_cell(next_head.bytes <= 11'd32, next_head.first, next_head.aux);
            link_tag = miss_fetch ? TAG_MISS_FETCH : TAG_NONE;
          end else begin
            stream_free = 1'b1;
          end
        end
        2'd2: begin
          if (enq_active) begin
            link_ce = 1'b1;
            link_we = enq_append;
            link_addr = enq_input.tail;
            link_wdata = {1'b0, enq_frame};
          end else begin
            stream_free = 1'b1;
          end
        end
        default: begin
          if (deq_active) begin
            link_ce = 1'b1;
            link_addr = deq_hit ? last_cell(deq_next.bytes <= 11'd32, deq_next.first, deq_next.aux) : deq_head_last;
            if (deq_fetch) begin
              link_tag = deq_probe ? TAG_PROBE_FETCH : deq_hit ? TAG_HIT_FETCH : TAG_MISS_HEAD;
            end
          end else begin
            stream_free = 1'b1;
          end
        end
      endcase
      if (stream_free && write_link_valid) begin
        link_ce = 1'b1;
        link_we = 1'b1;
        link_addr = write_link_cell;
        link_wdata = write_link_data;
      end else if (stream_free && walk_valid) begin
        link_ce = 1'b1;
        link_addr = walk_cell;
        link_tag = TAG_WALK;
      end
    end
  end

  assign write_link_grant = init_done && stream_free && write_link_valid;
  assign walk_grant = init_done && stream_free && !write_link_valid && walk_valid;

  sram_256x32 u_links (
    .clk(clk),
    .ce(link_ce && !scan_en),
    .we(link_we),
    .addr(link_addr),
    .wdata(link_wdata),
    .rdata(link_rdata)
  );

  // follow each link read to its data
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_delayed <= TAG_NONE;
      tag_data <= TAG_NONE;
    end else begin
      tag_delayed <= link_tag;
      tag_data <= tag_delayed;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_delayed != TAG_NONE) begin
      link_data <= link_rdata;
    end
  end

  assign walk_data_valid = tag_data == TAG_WALK;
  assign walk_data = link_data;

  // The successor register names one flow and the frame after its head.
  // Each write below is true when made, and the two events that change a
  // head's successor, a dequeue of the flow and an enqueue behind a lone
  // head, clear or rewrite it.
  assign enq_lone = enq_active && enq_append && last_cell(enq_input.single, enq_input.first, enq_input.aux) == enq_input.tail;
  // Keep the visited flow's successor against a lone head of another flow,
  // so that the visit's dequeues stay hits.
  assign successor_kept = successor_valid && successor_flow == probe_held && enq_flow != probe_held;
  assign successor_last = last_cell(link_rdata[26:16] <= 11'd32, link_rdata[7:0], link_rdata[15:8]);

  // The successor's more bit says that a frame lies behind the successor.
  // An enqueue of the named flow in slot 2 always appends behind it.
  always_ff @(posedge clk) begin
    if (reset) begin
      last_flow <= '0;
      successor_flow <= '0;
      successor_valid <= 1'b0;
      successor <= '0;
      successor_more <= 1'b0;
    end else begin
      if (deq_launch) begin
        last_flow <= launch_flow;
      end
      if (deq_accept && successor_flow == deq_flow) begin
        successor_valid <= 1'b0;
      end
      if (slot == 2'd1 && result_wait && successor_flow == result_flow) begin
        successor_valid <= 1'b0;
      end
      if (slot == 2'd2 && enq_active && enq_append && successor_flow == enq_flow) begin
        successor_more <= 1'b1;
      end
      if (slot == 2'd2 && enq_lone && !successor_kept) begin
        successor_flow <= enq_flow;
        successor_valid <= 1'b1;
        successor <= enq_frame;
        successor_more <= 1'b0;
      end
      if (tag_delayed == TAG_HIT_FETCH || tag_delayed == TAG_PROBE_FETCH) begin
        successor_flow <= deq_flow_active;
        successor_valid <= 1'b1;
        successor <= descriptor_t'(link_rdata[30:0]);
        successor_more <= successor_last != fetch_tail;
      end
      if (tag_delayed == TAG_MISS_FETCH) begin
        successor_flow <= result_flow;
        successor_valid <= 1'b1;
        successor <= descriptor_t'(link_rdata[30:0]);
        successor_more <= successor_last != result_state.tail || enq_active && enq_append && enq_flow == result_flow;
      end
    end
  end

  // A hit announces its new head as soon as the dequeue is taken. It waits
  // a cycle or two when a miss (slot 1) or an enqueue (slot 2) announces in
  // the same cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_flow <= '0;
      head_group <= '0;
      head_bytes <= '0;
      head_more <= 1'b0;
      hit_pending <= 1'b0;
      hit_flow <= '0;
      hit_group <= '0;
      hit_bytes <= '0;
      hit_more <= 1'b0;
    end else begin
      head_valid <= 1'b1;
      if (slot == 2'd1 && result_wait) begin
        head_flow <= result_flow;
        head_group <= next_head.group;
        head_bytes <= next_head.bytes;
        head_more <= last_cell(next_head.bytes <= 11'd32, next_head.first, next_head.aux) != result_state.tail;
      end else if (slot == 2'd2 && enq_active && !enq_append) begin
        head_flow <= enq_flow;
        head_group <= enq_frame.group;
        head_bytes <= enq_frame.bytes;
        head_more <= 1'b0;
      end else if (hit_pending) begin
        head_flow <= hit_flow;
        head_group <= hit_group;
        head_bytes <= hit_bytes;
        head_more <= hit_more;
      end else if (deq_accept && accept_hit) begin
        head_flow <= deq_flow;
        head_group <= successor.group;
        head_bytes <= successor.bytes;
        head_more <= successor_more;
      end else begin
        head_valid <= 1'b0;
      end

      // keep a hit that could not leave at once
      if (deq_accept && accept_hit && ((slot == 2'd1 && result_wait)
          || (slot == 2'd2 && enq_active && !enq_append) || hit_pending)) begin
        hit_pending <= 1'b1;
        hit_flow <= deq_flow;
        hit_group <= successor.group;
        hit_bytes <= successor.bytes;
        hit_more <= successor_more;
      end else if (!(slot == 2'd1 && result_wait) && !(slot == 2'd2 && enq_active && !enq_append)) begin
        hit_pending <= 1'b0;
      end
    end
  end

  // Tell the scheduler of a frame queued behind a lone head, which is
  // the head it was given last or the one whose dequeue is under way.
  always_ff @(posedge clk) begin
    if (reset) begin
      more_valid <= 1'b0;
      more_flow <= '0;
    end else begin
      more_valid <= slot == 2'd2 && enq_lone;
      more_flow <= enq_flow;
    end
  end

endmodule
