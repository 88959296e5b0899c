// Packet buffer banks
module dpe_queue_banks (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // reader, served first
  input  logic             read_valid,
  input  logic [1:0]       read_bank,
  input  logic [7:0]       read_cell,
  output logic [63:0]      read_data,

  // staged words of the writer
  input  logic [3:0]       stage_valid,
  input  logic [3:0][7:0]  stage_cell,
  input  logic [3:0][63:0] stage_data,
  output logic [3:0]       stage_written
);

  logic [3:0] reading;
  logic [3:0] read_select;
  logic [3:0][63:0] bank_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [7:0] address;

    assign reading[b] = read_valid && read_bank == 2'(b);
    assign stage_written[b] = stage_valid[b] && !reading[b];
    assign address = reading[b] ? read_cell : stage_cell[b];

    // Hold every macro idle in scan shift, so that shifting never writes it.
    sram_256x64 u_bank (
      .clk(clk),
      .ce((reading[b] || stage_valid[b]) && !scan_en),
      .we(!reading[b]),
      .addr(address),
      .wdata(stage_data[b]),
      .rdata(bank_data[b])
    );
  end

  // select the bank read in the cycle before
  always_ff @(posedge clk) begin
    if (reset) begin
      read_select <= '0;
    end else begin
      read_select <= reading;
    end
  end

  always_comb begin
    read_data = '0;
    for (int b = 0; b < 4; b++) begin
      if (read_select[b]) begin
        read_data = read_data | bank_data[b];
      end
    end
  end

endmodule
