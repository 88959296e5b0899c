// Register ring node, ring side

module dpe_ring_node
  import dpe_pkg::*;
#(
  parameter logic [2:0] NODE = 3'd0,
  parameter logic [2:0] NODE_STEP = 3'd0
) (
  input  logic        ring_clk,
  input  logic        ring_reset,

  // ring words
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,

  // handshake to the clk side
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        ready_flag,
  input  logic        active,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic [1:0]  response_status
);

  typedef enum logic [2:0] {
    IDLE,
    TAKE,
    START,
    WAIT,
    RELEASE,
    SEND_HEADER,
    SEND_DATA
  } state_t;

  state_t state;
  logic after_header;
  logic in_header;
  logic for_node;
  logic take;
  logic write;
  logic [23:0] header_tail;
  logic [31:0] data;
  logic [1:0] status;
  logic ready_sync;
  logic active_sync;
  logic acknowledge_sync;
  logic [31:0] passed;
  logic out_after_header;
  logic drop_data;
  logic sending;
  logic pass;

  // Synchronize the clk side's flags, which are then correct in the first
  // cycle after a ring reset ends.
  dpe_sync #(.WIDTH(3)) u_sync (
    .clk(ring_clk),
    .d({ready_flag, active, acknowledge}),
    .q({ready_sync, active_sync, acknowledge_sync})
  );

  // find message headers
  assign in_header = in_valid && !after_header;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      after_header <= 1'b0;
    end else begin
      after_header <= in_header;
    end
  end

  // requests for this node
  assign for_node = in_header
                    && (in_data[31:30] == RING_CMD_READ || in_data[31:30] == RING_CMD_WRITE)
                    && !in_data[26]
                    && in_data[29:27] == NODE;

  // Take a request only when idle, and pass it on otherwise.
  assign take = for_node && state == IDLE;

  // access sequence
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= TAKE;
          end
        end
        TAKE: begin
          if (in_valid) begin
            state <= START;
          end else begin
            state <= IDLE;
          end
        end
        START: begin
          if (!ready_sync) begin
            state <= SEND_HEADER;
          end else if (!active_sync && !acknowledge_sync) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (!ready_sync) begin
            state <= SEND_HEADER;
            request <= 1'b0;
          end else if (acknowledge_sync) begin
            state <= RELEASE;
            request <= 1'b0;
          end
        end
        RELEASE: begin
          if (!acknowledge_sync) begin
            state <= SEND_HEADER;
          end
        end
        SEND_HEADER: begin
          if (!out_after_header) begin
            state <= SEND_DATA;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Keep the held request out of reset, so that the clk side can still copy
  // it when a ring reset meets a rising request.
  always_ff @(posedge ring_clk) begin
    if (take) begin
      write <= in_data[31:30] == RING_CMD_WRITE;
      header_tail <= in_data[23:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == TAKE) begin
      data <= in_data;
    end else if (state == WAIT && ready_sync && acknowledge_sync && !write) begin
      data <= response_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if ((state == START || state == WAIT) && !ready_sync) begin
      status <= RING_STATUS_BUSY;
    end else if (state == WAIT && acknowledge_sync) begin
      status <= response_status;
    end
  end

  assign request_write = write;
  assign request_address = header_tail[15:0];
  assign request_data = data;

  // Step the node field of every header passed on, because the slices are
  // identical and know their place only from it.
  always_comb begin
    passed = in_data;
    if (in_header) begin
      passed[29:27] = in_data[29:27] + NODE_STEP;
    end
  end

  // Send the answer between messages, and drop whole any message that
  // meets it.
  assign sending = (state == SEND_HEADER && !out_after_header) || state == SEND_DATA;
  assign pass = in_valid && !take && state != TAKE && !sending && !drop_data;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      drop_data <= 1'b0;
      out_after_header <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      drop_data <= in_header && !pass;
      out_after_header <= sending ? state == SEND_HEADER : pass && in_header;
      out_valid <= sending || pass;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == SEND_HEADER && !out_after_header) begin
      out_data <= {write ? RING_CMD_WRITE : RING_CMD_READ, NODE + NODE_STEP, 1'b1, status, header_tail};
    end else if (state == SEND_DATA) begin
      out_data <= data;
    end else begin
      out_data <= passed;
    end
  end

endmodule
