// Lowest set bit
module dpe_find_first #(
  parameter int WIDTH = 8,
  parameter int INDEX_BITS = 3
) (
  input  logic [WIDTH-1:0]      requests,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  logic [WIDTH-1:0] lowest;

  assign found = |requests;

  // isolate the lowest request, so the encoder is a plain OR per index bit
  assign lowest = requests & (~requests + WIDTH'(1));

  // encode the one-hot vector
  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (lowest[i]) begin
        index = index | INDEX_BITS'(i);
      end
    end
  end

endmodule
