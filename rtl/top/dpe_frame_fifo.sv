// Frame FIFO
module dpe_frame_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // writes from the parser
  output logic [3:0]  tail,
  input  logic        write,
  input  logic [63:0] write_data,
  input  logic        write_start,
  input  logic        write_last,
  input  logic [10:0] write_bytes,
  input  logic        write_done,
  input  logic        write_abort,

  // late faults from the parser
  input  logic        abort_valid,
  input  logic [3:0]  abort_tag,
  output logic        cut,

  // lookup results
  input  logic        result_valid,
  input  logic [3:0]  result_tag,
  input  logic        result_hit,
  input  logic [9:0]  result_flow,

  // space for the words in flight
  output logic        room,

  // head word to dispatch
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_start,
  output logic        head_last,
  output logic [10:0] head_bytes,
  output logic        head_done,
  output logic        head_drop,
  output logic [9:0]  head_flow,
  input  logic        pop
);

  // Five words wait for the lookup at one word per cycle, and ready needs
  // six free entries for the words still in flight when it falls.
  localparam int DEPTH = 11;
  localparam int RESERVE = 6;

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0][63:0] entry_data;
  logic [DEPTH-1:0]       entry_start;
  logic [DEPTH-1:0]       entry_last;
  logic [DEPTH-1:0][10:0] entry_bytes;
  logic [DEPTH-1:0]       entry_done;
  logic [DEPTH-1:0]       entry_miss;
  logic [DEPTH-1:0]       entry_abort;
  logic [DEPTH-1:0][9:0]  entry_flow;

  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] abort_entry;
  logic [3:0] count;
  logic abort_taken;
  logic abort_missed;

  // step the pointers
  function automatic logic [3:0] next_entry(input logic [3:0] entry);
    return (entry == 4'(DEPTH - 1)) ? 4'd0 : entry + 4'd1;
  endfunction

  // Keep the head one-hot, because it selects the read mux of every field
  // and dispatch decides on the result within the same cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= DEPTH'(1);
      tail <= '0;
      count <= '0;
    end else begin
      if (write) begin
        tail <= next_entry(tail);
      end
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      count <= count + 4'(write) - 4'(pop);
    end
  end

  assign room = (count <= 4'(DEPTH - RESERVE));

  // An abort is applied while its start word is still unread. Once dispatch
  // has read it, the frame is cut only if it hit, because a missed frame is
  // discarded. The miss bit stays in the entry after the read, and no other
  // start word can reach that entry before the frame's last word is written.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      abort_entry[i] = (abort_tag == 4'(i));
    end
  end

  assign abort_taken = abort_valid & (|(abort_entry & entry_valid & entry_start & ~(head & {DEPTH{pop}})));
  assign abort_missed = |(abort_entry & entry_miss);
  assign cut = abort_valid & !abort_taken & !abort_missed;

  // update the entries
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write && (tail == 4'(i))) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && head[i]) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // gate the clock of each entry's word
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    dpe_clock_gate u_gate (
      .clk(clk),
      .enable(write && (tail == 4'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [63:0] data_q;
    logic start_q;
    logic last_q;
    logic [10:0] bytes_q;

    always_ff @(posedge entry_clk) begin
      data_q <= write_data;
      start_q <= write_start;
      last_q <= write_last;
      bytes_q <= write_bytes;
    end

    assign entry_data[i] = data_q;
    assign entry_start[i] = start_q;
    assign entry_last[i] = last_q;
    assign entry_bytes[i] = bytes_q;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && (tail == 4'(i))) begin
        entry_done[i] <= write_done;
        entry_abort[i] <= write_abort;
      end else begin
        if (result_valid && (result_tag == 4'(i))) begin
          entry_done[i] <= 1'b1;
        end
        if (abort_taken && abort_entry[i]) begin
          entry_abort[i] <= 1'b1;
        end
      end
      if (result_valid && (result_tag == 4'(i))) begin
        entry_miss[i] <= !result_hit;
        entry_flow[i] <= result_flow;
      end
    end
  end

  // show the head
  always_comb begin
    head_valid = 1'b0;
    head_data = '0;
    head_start = 1'b0;
    head_last = 1'b0;
    head_bytes = '0;
    head_done = 1'b0;
    head_drop = 1'b0;
    head_flow = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head[i]) begin
        head_valid = head_valid | entry_valid[i];
        head_data = head_data | entry_data[i];
        head_start = head_start | entry_start[i];
        head_last = head_last | entry_last[i];
        head_bytes = head_bytes | entry_bytes[i];
        head_done = head_done | entry_done[i];
        head_drop = head_drop | entry_miss[i] | entry_abort[i];
        head_flow = head_flow | entry_flow[i];
      end
    end
  end

endmodule
