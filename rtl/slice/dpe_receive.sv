// Dispatch receive and staging FIFO
module dpe_receive
  import dpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  ready,

  // dispatch pins
  input  logic                  disp_valid,
  output logic                  disp_ready,
  input  logic [63:0]           disp_data,
  input  logic                  disp_start,
  input  logic                  disp_end,
  input  logic [10:0]           disp_bytes,
  input  logic [7:0]            disp_flow,

  // descriptors to the shaper
  output logic                  desc_valid,
  output logic [7:0]            desc_flow,
  output logic [10:0]           desc_bytes,

  // verdicts in frame order
  input  logic                  verdict_valid,
  input  logic                  verdict_conform,
  input  logic [7:0]            verdict_flow,
  input  logic [10:0]           verdict_bytes,
  input  logic [GROUP_BITS-1:0] verdict_group,

  // admitted frames to the queue manager
  output logic                  enq_valid,
  input  logic                  enq_ready,
  output logic [63:0]           enq_data,
  output logic                  enq_start,
  output logic                  enq_end,
  output logic [10:0]           enq_bytes,
  output logic [7:0]            enq_flow,
  output logic [GROUP_BITS-1:0] enq_group
);

  localparam int DEPTH = 16;
  localparam int READY_LIMIT = DEPTH - 2;

  typedef struct packed {
    logic        start;
    logic        last;
    logic [63:0] data;
  } word_t;

  typedef struct packed {
    logic                  conform;
    logic [7:0]            flow;
    logic [10:0]           bytes;
    logic [GROUP_BITS-1:0] group;
  } verdict_t;

  logic                  pin_valid;
  logic                  pin_ready;
  word_t                 pin_word;
  logic [10:0]           pin_bytes;
  logic [7:0]            pin_flow;
  logic                  taken;

  word_t                 words [DEPTH];
  logic [3:0]            write_pointer;
  logic [3:0]            read_pointer;
  logic [4:0]            count;
  logic [4:0]            count_written;
  word_t                 head;
  logic                  pop;

  verdict_t              verdicts [4];
  verdict_t              verdict_in;
  logic [1:0]            verdict_write;
  logic [1:0]            verdict_read;
  logic [2:0]            verdict_count;
  verdict_t              verdict_head;
  logic                  verdict_pop;

  logic                  in_frame;
  logic                  keep;
  logic                  output_free;
  logic                  emit;
  logic                  data_clk;
  logic                  header_clk;

  // register every pin
  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= disp_valid;
      pin_ready <= disp_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_word.data <= disp_data;
    pin_word.start <= disp_start;
    pin_word.last <= disp_end;
    pin_bytes <= disp_bytes;
    pin_flow <= disp_flow;
  end

  assign taken = pin_valid && pin_ready;

  assign desc_valid = taken && pin_word.start;
  assign desc_flow = pin_flow;
  assign desc_bytes = pin_bytes;

  // gate the clock of each FIFO entry
  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic  entry_clk;
    word_t entry_word;

    dpe_clock_gate u_gate (
      .clk(clk),
      .enable(taken && write_pointer == 4'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= pin_word;
    end

    assign words[i] = entry_word;
  end

  // read the staging FIFO

  assign head = words[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + {3'd0, taken};
      read_pointer <= read_pointer + {3'd0, pop};
      count <= count + {4'd0, taken} - {4'd0, pop};
    end
  end

  // Leave room for the word at the pins and the one after it, because the
  // ready seen by the top is a cycle old. Reads are left out to keep
  // enq_ready off this path.
  assign count_written = count + {4'd0, taken};

  always_ff @(posedge clk) begin
    if (reset) begin
      disp_ready <= 1'b0;
    end else begin
      disp_ready <= ready && count_written <= 5'(READY_LIMIT);
    end
  end

  // queue the verdicts
  assign verdict_in.conform = verdict_conform;
  assign verdict_in.flow = verdict_flow;
  assign verdict_in.bytes = verdict_bytes;
  assign verdict_in.group = verdict_group;

  for (genvar i = 0; i < 4; i++) begin : slot
    logic     slot_clk;
    verdict_t slot_verdict;

    dpe_clock_gate u_gate (
      .clk(clk),
      .enable(verdict_valid && verdict_write == 2'(i)),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_verdict <= verdict_in;
    end

    assign verdicts[i] = slot_verdict;
  end

  assign verdict_head = verdicts[verdict_read];

  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_write <= '0;
      verdict_read <= '0;
      verdict_count <= '0;
    end else begin
      verdict_write <= verdict_write + {1'b0, verdict_valid};
      verdict_read <= verdict_read + {1'b0, verdict_pop};
      verdict_count <= verdict_count + {2'd0, verdict_valid} - {2'd0, verdict_pop};
    end
  end

  // pass or discard the head frame
  assign output_free = !enq_valid || enq_ready;

  always_comb begin
    pop = 1'b0;
    emit = 1'b0;
    verdict_pop = 1'b0;
    if (count != '0) begin
      if (in_frame) begin
        emit = keep;
        pop = !keep || output_free;
      end else if (!head.start) begin
        pop = 1'b1;
      end else if (verdict_count != '0) begin
        emit = verdict_head.conform;
        pop = !verdict_head.conform || output_free;
        verdict_pop = pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b0;
      keep <= 1'b0;
    end else if (pop) begin
      in_frame <= (in_frame || head.start) && !head.last;
      if (!in_frame) begin
        keep <= verdict_head.conform;
      end
    end
  end

  // load the enqueue register
  always_ff @(posedge clk) begin
    if (reset) begin
      enq_valid <= 1'b0;
    end else if (output_free) begin
      enq_valid <= emit && pop;
    end
  end

  dpe_clock_gate u_data_gate (
    .clk(clk),
    .enable(emit && pop),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    enq_data <= head.data;
    enq_start <= head.start;
    enq_end <= head.last;
  end

  dpe_clock_gate u_header_gate (
    .clk(clk),
    .enable(verdict_pop && emit),
    .scan_en(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    enq_bytes <= verdict_head.bytes;
    enq_flow <= verdict_head.flow;
    enq_group <= verdict_head.group;
  end

endmodule
