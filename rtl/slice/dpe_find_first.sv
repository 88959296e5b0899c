// Lowest set bit
module dpe_find_first #(
  parameter int WIDTH = 8,
  parameter int INDEX_BITS = 3
) (
  input  logic [WIDTH-1:0]      requests,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  localparam int SIZE = 1 << INDEX_BITS;

  logic [INDEX_BITS:0][SIZE-1:0] valid;
  logic [INDEX_BITS:0][SIZE-1:0][INDEX_BITS-1:0] lowest;

  // pair up the requests level by level, the lower half first
  always_comb begin
    for (int node = 0; node < SIZE; node++) begin
      valid[0][node] = node < WIDTH ? requests[node % WIDTH] : 1'b0;
      lowest[0][node] = '0;
    end
    for (int level = 1; level <= INDEX_BITS; level++) begin
      for (int node = 0; node < SIZE; node++) begin
        valid[level][node] = 1'b0;
        lowest[level][node] = '0;
        if (node < (SIZE >> level)) begin
          valid[level][node] = valid[level-1][2*node] | valid[level-1][2*node+1];
          if (valid[level-1][2*node]) begin
            lowest[level][node] = lowest[level-1][2*node];
          end else begin
            lowest[level][node] = lowest[level-1][2*node+1] | INDEX_BITS'(1 << (level - 1));
          end
        end
      end
    end
  end

  assign found = valid[INDEX_BITS][0];
  assign index = lowest[INDEX_BITS][0];

endmodule
