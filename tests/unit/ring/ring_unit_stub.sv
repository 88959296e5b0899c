// Unit register port stand-in

module ring_unit_stub #(
  parameter logic [7:0] UNIT = 8'h00,
  parameter int LATENCY = 1
) (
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
  output int          accesses,
  output int          snapshots
);

  logic [31:0] value;
  int countdown;
  logic pending_write;
  logic [7:0] pending_addr;
  logic [31:0] pending_wdata;

  // answer after LATENCY cycles: 0xFE busy, 0xFF error, else one register
  always_ff @(posedge clk) begin
    if (reset) begin
      value <= '0;
      countdown <= 0;
      csr_done <= 1'b0;
      csr_rdata <= '0;
      csr_status <= 2'b00;
      accesses <= 0;
      snapshots <= 0;
    end else begin
      csr_done <= 1'b0;
      if (snapshot) begin
        snapshots <= snapshots + 1;
      end
      if (csr_valid) begin
        if (countdown != 0) begin
          $error("unit %0h: access while one is outstanding", UNIT);
        end
        accesses <= accesses + 1;
        countdown <= LATENCY;
        pending_write <= csr_write;
        pending_addr <= csr_addr;
        pending_wdata <= csr_wdata;
      end else if (countdown == 1) begin
        countdown <= 0;
        csr_done <= 1'b1;
        csr_rdata <= value ^ {UNIT, 16'h0000, pending_addr};
        if (pending_addr == 8'hFE) begin
          csr_status <= 2'b01;
        end else if (pending_addr == 8'hFF) begin
          csr_status <= 2'b10;
        end else begin
          csr_status <= 2'b00;
          if (pending_write) begin
            value <= pending_wdata;
          end
        end
      end else if (countdown > 1) begin
        countdown <= countdown - 1;
      end
    end
  end

endmodule
