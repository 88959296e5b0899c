// Scan pins in functional mode
module bench_scan (
  input logic clk,
  input logic scan_en,
  output logic [4:0] scan_in,
  input logic [4:0] scan_out
);
  import bench_pkg::*;

  logic [31:0] state;
  int errors;

  initial begin
    state = 32'h5CA1_1ED5;
    errors = 0;
    scan_in = '0;
  end

  // drive scan_in at random and keep scan_out low while scan_en is low
  always @(posedge clk) begin
    state = next_random(state);
    scan_in <= state[4:0];
    if (!scan_en && scan_out != '0) begin
      errors++;
      $display("ERROR scan: scan_out %b while scan_en is low", scan_out);
    end
  end

endmodule
