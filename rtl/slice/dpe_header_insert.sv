// DOCSIS header insertion
module dpe_header_insert
  import dpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // header fields of each decided frame
  input  logic                  header_valid,
  input  logic [19:0]           header_dsid,
  input  logic [15:0]           header_sequence,
  input  logic [10:0]           header_bytes,
  input  logic [5:0]            header_channel,

  // frame words from the queue manager
  input  logic                  rd_valid,
  output logic                  rd_ready,
  input  logic [63:0]           rd_data,
  input  logic                  rd_end,

  // progress to the scheduler
  output logic                  frame_started,

  // modulator port, registered
  output logic                  mod_valid,
  output logic [63:0]           mod_data,
  output logic                  mod_start,
  output logic                  mod_end,
  output logic [2:0]            mod_last_bytes,
  output logic [5:0]            mod_channel
);

  localparam int DEPTH = 4;
  localparam logic [7:0] FRAME_CONTROL = 8'h01;
  localparam logic [7:0] EXTENDED_LENGTH = 8'h06;
  localparam logic [7:0] SERVICE_EXTENSION = 8'h95;

  localparam logic [1:0] STEP_HEADER = 2'd0;
  localparam logic [1:0] STEP_BODY = 2'd1;
  localparam logic [1:0] STEP_TAIL = 2'd2;

  typedef struct packed {
    logic [19:0] dsid;
    logic [15:0] sequence_number;
    logic [15:0] hcs;
    logic [10:0] length;
    logic tail_word;
    logic [2:0] last_bytes;
    logic [5:0] channel;
  } header_t;

  header_t queue [DEPTH];
  header_t incoming;
  header_t head;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [15:0] length_field;
  logic [79:0] covered_bytes;
  logic [15:0] hcs;
  logic pop;

  // frame on the port
  logic [1:0] step;
  logic [31:0] carry;
  logic tail_word;
  logic [2:0] last_bytes;
  logic take_word;

  // Compute the HCS over header bytes 0 to 9, and the fields that the port
  // needs, before the header is queued. LEN fits 11 bits, because a frame
  // has at most 2,000 bytes.
  assign length_field = 16'(header_bytes) + 16'd6;
  assign covered_bytes = {header_sequence[7:0], header_sequence[15:8], header_dsid[7:0], header_dsid[15:8], 4'b0000, header_dsid[19:16], SERVICE_EXTENSION, length_field[7:0], length_field[15:8], EXTENDED_LENGTH, FRAME_CONTROL};

  dpe_crc16 #(
    .BYTES(10)
  ) u_hcs (
    .data(covered_bytes),
    .crc(hcs)
  );

  always_comb begin
    incoming.dsid = header_dsid;
    incoming.sequence_number = header_sequence;
    incoming.hcs = hcs;
    incoming.length = length_field[10:0];
    incoming.tail_word = header_bytes[2:0] == 3'd0 || header_bytes[2:0] > 3'd4;
    incoming.last_bytes = header_bytes[2:0] + 3'd4;
    incoming.channel = header_channel;
  end

  // queue the headers in decision order
  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic entry_clk;

    dpe_clock_gate u_gate (
      .clk(clk),
      .enable(header_valid && write_pointer == 2'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    header_t entry;

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(header_valid);
      read_pointer <= read_pointer + 2'(pop);
      count <= count + 3'(header_valid) - 3'(pop);
    end
  end

  assign head = queue[read_pointer];

  // Start a frame only once its first word waits on rd_*, so the words
  // after the header follow in consecutive cycles.
  assign pop = step == STEP_HEADER && count != 3'd0 && rd_valid;
  assign rd_ready = step == STEP_BODY;
  assign take_word = rd_ready && rd_valid;
  assign frame_started = pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= STEP_HEADER;
    end else begin
      case (step)
        STEP_HEADER: begin
          if (pop) begin
            step <= STEP_BODY;
          end
        end
        STEP_BODY: begin
          if (take_word && rd_end) begin
            step <= tail_word ? STEP_TAIL : STEP_HEADER;
          end
        end
        default: begin
          step <= STEP_HEADER;
        end
      endcase
    end
  end

  // hold the frame's fields and the upper half of the last input word
  always_ff @(posedge clk) begin
    if (pop) begin
      carry <= {head.hcs[15:8], head.hcs[7:0], head.sequence_number[7:0], head.sequence_number[15:8]};
      tail_word <= head.tail_word;
      last_bytes <= head.last_bytes;
    end else if (take_word) begin
      carry <= rd_data[63:32];
    end
  end

  // drive the port from registers
  always_ff @(posedge clk) begin
    if (reset) begin
      mod_valid <= 1'b0;
      mod_start <= 1'b0;
      mod_end <= 1'b0;
    end else begin
      mod_valid <= pop || take_word || step == STEP_TAIL;
      mod_start <= pop;
      mod_end <= (take_word && rd_end && !tail_word) || step == STEP_TAIL;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      mod_data <= {head.dsid[7:0], head.dsid[15:8], 4'b0000, head.dsid[19:16], SERVICE_EXTENSION, head.length[7:0], 5'b00000, head.length[10:8], EXTENDED_LENGTH, FRAME_CONTROL};
      mod_channel <= head.channel;
    end else if (take_word) begin
      mod_data <= {rd_data[31:0], carry};
    end else begin
      mod_data <= {32'h0, carry};
    end
    mod_last_bytes <= last_bytes;
  end

endmodule
