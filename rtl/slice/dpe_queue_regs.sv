// Queue manager registers
module dpe_queue_regs
  import dpe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        csr_valid,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_done,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_status,
  input  logic        snapshot,

  input  logic [8:0]  free_count,
  input  logic        enqueued,
  input  logic        dequeued,
  input  logic        cell_wait
);

  localparam logic [7:0] ADDRESS_FREE = 8'h00;
  localparam logic [7:0] ADDRESS_LOW = 8'h01;
  localparam logic [7:0] ADDRESS_ENQUEUED = 8'h80;
  localparam logic [7:0] ADDRESS_DEQUEUED = 8'h81;
  localparam logic [7:0] ADDRESS_CELL_WAITS = 8'h82;

  logic [8:0] low;
  logic [8:0] low_copy;
  logic [2:0] counted;
  logic [2:0][31:0] counter;
  logic [2:0][31:0] counter_copy;
  logic [31:0] read_value;
  logic known;

  // decode the address
  always_comb begin
    known = 1'b1;
    read_value = '0;
    case (csr_addr)
      ADDRESS_FREE: read_value = 32'(free_count);
      ADDRESS_LOW: read_value = 32'(low_copy);
      ADDRESS_ENQUEUED: read_value = counter_copy[0];
      ADDRESS_DEQUEUED: read_value = counter_copy[1];
      ADDRESS_CELL_WAITS: read_value = counter_copy[2];
      default: known = 1'b0;
    endcase
  end

  // answer one cycle after the access
  always_ff @(posedge clk) begin
    if (reset) begin
      csr_done <= 1'b0;
    end else begin
      csr_done <= csr_valid;
    end
  end

  // Every register is read-only, so every write answers error.
  always_ff @(posedge clk) begin
    if (csr_valid) begin
      csr_status <= (known && !csr_write) ? CSR_OK : CSR_ERROR;
      csr_rdata <= csr_write ? csr_wdata : read_value;
    end
  end

  // track the fewest free cells between snapshots
  always_ff @(posedge clk) begin
    if (reset) begin
      low <= 9'd256;
      low_copy <= 9'd256;
    end else if (snapshot) begin
      low <= free_count;
      low_copy <= low;
    end else if (free_count < low) begin
      low <= free_count;
    end
  end

  // Register the events first, so each counter's carry chain starts at a
  // flop.
  always_ff @(posedge clk) begin
    if (reset) begin
      counted <= '0;
    end else begin
      counted <= {cell_wait, dequeued, enqueued};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      counter <= '0;
      counter_copy <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (counted[i]) begin
          counter[i] <= counter[i] + 32'd1;
        end
        if (snapshot) begin
          counter_copy[i] <= counter[i];
        end
      end
    end
  end

endmodule
