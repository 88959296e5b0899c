// Frame dispatch
module dpe_dispatch
  import dpe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // head word of the frame FIFO
  input  logic        head_valid,
  input  logic [63:0] head_data,
  input  logic        head_start,
  input  logic        head_last,
  input  logic [10:0] head_bytes,
  input  logic        head_done,
  input  logic        head_drop,
  input  logic [9:0]  head_flow,
  output logic        pop,

  // frames found faulty after they began to leave
  input  logic        cut,

  // bus to the slice stages
  output logic [3:0]  bus_valid,
  output logic [63:0] bus_data,
  output logic        bus_start,
  output logic        bus_end,
  output logic [10:0] bus_bytes,
  output logic [7:0]  bus_flow,
  input  logic [3:0]  bus_credit,

  // verdicts from the slice stages
  input  logic [3:0]  verdict_valid,
  input  logic [3:0]  verdict_conform,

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

  localparam int SLICES = 4;
  localparam logic [1:0] STAGE_WORDS = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    FILL,
    DISCARD
  } state_t;

  state_t state;
  logic [1:0] slice;
  logic [10:0] remaining;
  logic last_word;
  logic [SLICES-1:0][1:0] credit;
  logic [SLICES-1:0] can_send;
  logic [SLICES-1:0] spend;

  // A credit may be spent in the cycle it comes back, so that three words
  // in each stage keep one word per cycle.
  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    assign can_send[s] = (credit[s] != 2'd0) | bus_credit[s];

    always_ff @(posedge clk) begin
      if (reset) begin
        credit[s] <= STAGE_WORDS;
      end else begin
        credit[s] <= credit[s] + 2'(bus_credit[s]) - 2'(spend[s]);
      end
    end
  end

  // choose this cycle's word
  logic frame_ready;
  logic [1:0] head_slice;
  logic send;
  logic send_fill;
  logic send_end;

  assign frame_ready = head_valid & head_start & head_done;
  assign head_slice = head_flow[9:8];

  // Keep the bytes from the next word on, plus 8, so that the start word
  // loads the count with no adder behind the FIFO's read mux.
  assign last_word = (remaining[10:4] == 7'd0) | (remaining == 11'd16);

  always_comb begin
    pop = 1'b0;
    send = 1'b0;
    send_fill = 1'b0;
    send_end = 1'b0;
    spend = '0;
    case (state)
      IDLE: begin
        if (frame_ready & head_drop) begin
          pop = 1'b1;
        end else if (frame_ready & can_send[head_slice]) begin
          pop = 1'b1;
          send = 1'b1;
          spend[head_slice] = 1'b1;
        end
      end
      SEND: begin
        if (head_valid & can_send[slice]) begin
          pop = 1'b1;
          send = 1'b1;
          send_end = last_word;
          spend[slice] = 1'b1;
        end
      end
      FILL: begin
        if (can_send[slice]) begin
          send = 1'b1;
          send_fill = 1'b1;
          send_end = last_word;
          spend[slice] = 1'b1;
        end
      end
      DISCARD: begin
        pop = head_valid;
      end
      default: begin
      end
    endcase
  end

  // follow the frame
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      slice <= '0;
      remaining <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (frame_ready & head_drop & !head_last) begin
            state <= DISCARD;
          end else if (send) begin
            state <= SEND;
            slice <= head_slice;
            remaining <= head_bytes;
          end
        end
        SEND: begin
          if (send) begin
            remaining <= remaining - 11'd8;
            if (send_end) begin
              state <= IDLE;
            end else if (head_last) begin
              state <= FILL;
            end
          end
        end
        FILL: begin
          if (send) begin
            remaining <= remaining - 11'd8;
            if (send_end) begin
              state <= IDLE;
            end
          end
        end
        DISCARD: begin
          if (head_valid & head_last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // launch onto the bus
  always_ff @(posedge clk) begin
    if (reset) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= spend;
    end
  end

  logic bus_clk;

  dpe_clock_gate u_bus_gate (
    .clk(clk),
    .enable(send),
    .scan_en(scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_data <= send_fill ? 64'd0 : head_data;
    bus_start <= (state == IDLE);
    bus_end <= send_end;
    bus_bytes <= head_bytes;
    bus_flow <= head_flow[7:0];
  end

  // count frames and verdicts per port
  logic [SLICES-1:0][31:0] dispatched_count;
  logic [SLICES-1:0][31:0] conforming_count;
  logic [SLICES-1:0][31:0] dropped_count;
  logic [31:0] cut_count;

  for (genvar s = 0; s < SLICES; s++) begin : g_port
    dpe_event_counter u_dispatched (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .event_valid(bus_valid[s] & bus_start),
      .snapshot(snapshot),
      .value(dispatched_count[s])
    );

    dpe_event_counter u_conforming (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .event_valid(verdict_valid[s] & verdict_conform[s]),
      .snapshot(snapshot),
      .value(conforming_count[s])
    );

    dpe_event_counter u_dropped (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .event_valid(verdict_valid[s] & !verdict_conform[s]),
      .snapshot(snapshot),
      .value(dropped_count[s])
    );
  end

  dpe_event_counter u_cut (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .event_valid(cut),
    .snapshot(snapshot),
    .value(cut_count)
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
        end else if (csr_addr < 8'h04) begin
          csr_rdata <= dispatched_count[csr_addr[1:0]];
        end else if (csr_addr < 8'h08) begin
          csr_rdata <= conforming_count[csr_addr[1:0]];
        end else if (csr_addr < 8'h0C) begin
          csr_rdata <= dropped_count[csr_addr[1:0]];
        end else if (csr_addr == 8'h0C) begin
          csr_rdata <= cut_count;
        end else begin
          csr_status <= CSR_ERROR;
        end
      end
    end
  end

endmodule
