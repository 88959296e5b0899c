// Frame parser
module dpe_parser
  import dpe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // words from ingress
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_start,
  input  logic        word_end,
  input  logic [10:0] word_bytes,

  // frame FIFO writes
  input  logic [3:0]  fifo_tail,
  output logic        fifo_write,
  output logic [63:0] fifo_data,
  output logic        fifo_start,
  output logic        fifo_last,
  output logic [10:0] fifo_bytes,
  output logic        fifo_done,
  output logic        fifo_abort,

  // fault found after the start word was written
  output logic        abort_valid,
  output logic [3:0]  abort_tag,

  // lookup request
  output logic        lookup_valid,
  output logic [60:0] lookup_key,
  output logic [3:0]  lookup_tag,

  // registers
  input  logic        csr_valid,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_done,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_status,
  input  logic        snapshot
);

  typedef enum logic [1:0] {
    IDLE,
    WRITE,
    WAIT_END,
    SKIP
  } mode_t;

  mode_t mode;
  logic [7:0] count;
  logic [7:0] words;
  logic [3:0] tag;

  // word held until the next one shows whether it ends the frame
  logic        hold_valid;
  logic [63:0] hold_data;
  logic        hold_start;
  logic        hold_last;
  logic [10:0] hold_bytes;
  logic        hold_abort;

  logic in_range;
  logic [7:0] new_words;
  logic [7:0] next_count;
  logic open_write;
  logic new_frame;
  logic body_word;
  logic cut_by_start;
  logic early_end;
  logic overlong;
  logic fault_on_open;
  logic malformed;
  logic fault_on_hold;
  logic fault_on_write;
  logic length_drop;
  logic stray;
  logic vlan_tagged;

  // classify the incoming word
  assign in_range = (word_bytes >= 11'(MIN_FRAME_BYTES)) && (word_bytes <= 11'(MAX_FRAME_BYTES));
  assign new_words = word_bytes[10:3] + {7'd0, |word_bytes[2:0]};
  assign next_count = count + 8'd1;
  assign open_write = (mode == WRITE);
  assign new_frame = word_valid & word_start;
  assign body_word = word_valid & !word_start;
  assign cut_by_start = new_frame & ((mode == WRITE) | (mode == WAIT_END));
  assign early_end = body_word & open_write & word_end & (next_count != words);
  assign overlong = body_word & (mode == WAIT_END);
  assign length_drop = new_frame & !in_range;
  assign stray = body_word & (mode == IDLE);
  assign fault_on_open = cut_by_start | early_end | overlong;

  // Fold a fault into the start entry while it is held or being written,
  // because an abort by tag needs the entry to be in the FIFO already.
  assign fault_on_hold = new_frame & in_range & word_end;
  assign fault_on_write = hold_valid & hold_start & (cut_by_start | early_end);

  // write the held word
  assign fifo_write = hold_valid & (hold_last | word_valid);
  assign fifo_data = hold_data;
  assign fifo_start = hold_start;
  assign fifo_last = hold_last | new_frame;
  assign fifo_bytes = hold_bytes;
  assign fifo_abort = hold_start & (hold_abort | fault_on_write);
  assign fifo_done = fifo_abort;

  // track the open frame
  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= IDLE;
      count <= '0;
      words <= '0;
    end else if (new_frame) begin
      count <= 8'd1;
      words <= new_words;
      if (word_end) begin
        mode <= IDLE;
      end else if (!in_range) begin
        mode <= SKIP;
      end else begin
        mode <= WRITE;
      end
    end else if (body_word) begin
      case (mode)
        WRITE: begin
          count <= next_count;
          if (word_end) begin
            mode <= IDLE;
          end else if (next_count == words) begin
            mode <= WAIT_END;
          end
        end
        WAIT_END, SKIP: begin
          if (word_end) begin
            mode <= IDLE;
          end else begin
            mode <= SKIP;
          end
        end
        default: begin
          mode <= IDLE;
        end
      endcase
    end
  end

  // load the hold register
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      hold_start <= 1'b0;
      hold_last <= 1'b0;
      hold_abort <= 1'b0;
    end else if ((new_frame & in_range) | (body_word & open_write)) begin
      hold_valid <= 1'b1;
      hold_start <= word_start;
      hold_last <= word_end | (!word_start & (next_count == words));
      hold_abort <= fault_on_hold;
    end else if (fifo_write) begin
      hold_valid <= 1'b0;
      hold_start <= 1'b0;
      hold_last <= 1'b0;
      hold_abort <= 1'b0;
    end
  end

  logic hold_clk;

  dpe_clock_gate u_hold_gate (
    .clk(clk),
    .enable(word_valid),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= word_data;
    hold_bytes <= word_bytes;
  end

  // remember where the start word went
  always_ff @(posedge clk) begin
    if (reset) begin
      tag <= '0;
    end else if (fifo_write & hold_start) begin
      tag <= fifo_tail;
    end
  end

  // abort a frame whose start word is already in the FIFO
  always_ff @(posedge clk) begin
    if (reset) begin
      abort_valid <= 1'b0;
      abort_tag <= '0;
    end else begin
      abort_valid <= fault_on_open & !fault_on_write;
      abort_tag <= tag;
    end
  end

  // Build the key from the held start word and the second word, and send it
  // with the entry that the start word is written to in this cycle.
  assign vlan_tagged = (word_data[39:32] == 8'h81) && (word_data[47:40] == 8'h00);

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= body_word & open_write & (count == 8'd1) & !word_end;
    end
  end

  logic key_clk;

  dpe_clock_gate u_key_gate (
    .clk(clk),
    .enable(body_word & open_write & (count == 8'd1)),
    .scan_en(scan_en),
    .gated_clk(key_clk)
  );

  always_ff @(posedge key_clk) begin
    lookup_key[60] <= vlan_tagged;
    lookup_key[59:48] <= vlan_tagged ? {word_data[51:48], word_data[63:56]} : 12'd0;
    lookup_key[47:0] <= {hold_data[7:0], hold_data[15:8], hold_data[23:16],
                         hold_data[31:24], hold_data[39:32], hold_data[47:40]};
    lookup_tag <= fifo_tail;
  end

  // Count a one-word frame when its start entry is written, because the
  // start that follows it in the same cycle can end an older frame.
  assign malformed = fault_on_open | (fifo_write & hold_start & hold_abort);

  // count words, frames and faults
  logic [31:0] words_count;
  logic [31:0] frames_count;
  logic [31:0] length_count;
  logic [31:0] malformed_count;
  logic [31:0] stray_count;

  dpe_event_counter u_words (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .event_valid(word_valid),
    .snapshot(snapshot),
    .value(words_count)
  );

  dpe_event_counter u_frames (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .event_valid(new_frame),
    .snapshot(snapshot),
    .value(frames_count)
  );

  dpe_event_counter u_length (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .event_valid(length_drop),
    .snapshot(snapshot),
    .value(length_count)
  );

  dpe_event_counter u_malformed (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .event_valid(malformed),
    .snapshot(snapshot),
    .value(malformed_count)
  );

  dpe_event_counter u_stray (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .event_valid(stray),
    .snapshot(snapshot),
    .value(stray_count)
  );

  // answer register reads
  always_ff @(posedge clk) begin
    if (reset) begin
      csr_done <= 1'b0;
      csr_status <= CSR_OK;
      csr_rdata <= '0;
    end else begin
      csr_done <= csr_valid;
      csr_status <= CSR_OK;
      csr_rdata <= '0;
      if (csr_valid) begin
        if (csr_write) begin
          csr_status <= CSR_ERROR;
        end else begin
          case (csr_addr)
            8'h00: csr_rdata <= words_count;
            8'h01: csr_rdata <= frames_count;
            8'h02: csr_rdata <= length_count;
            8'h03: csr_rdata <= malformed_count;
            8'h04: csr_rdata <= stray_count;
            default: csr_status <= CSR_ERROR;
          endcase
        end
      end
    end
  end

endmodule
