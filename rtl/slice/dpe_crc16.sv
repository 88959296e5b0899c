// X.25 CRC-16 over a fixed byte count
module dpe_crc16 #(
  parameter int BYTES = 10
) (
  input  logic [8*BYTES-1:0] data,
  output logic [15:0]        crc
);

  logic [15:0] state;
  logic feedback;

  // shift the reflected polynomial 0x1021, byte 0 first and bit 0 first
  always_comb begin
    state = 16'hFFFF;
    feedback = 1'b0;
    for (int i = 0; i < 8 * BYTES; i++) begin
      feedback = state[0] ^ data[i];
      state = state >> 1;
      if (feedback) begin
        state = state ^ 16'h8408;
      end
    end
    crc = ~state;
  end

endmodule
