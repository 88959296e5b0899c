// Round-robin search after the last grant
module dpe_find_next #(
  parameter int WIDTH = 8,
  parameter int INDEX_BITS = 3
) (
  input  logic [WIDTH-1:0]      requests,
  input  logic [INDEX_BITS-1:0] last,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  logic [WIDTH-1:0] above;
  logic above_found;
  logic [INDEX_BITS-1:0] above_index;
  logic [INDEX_BITS-1:0] wrap_index;

  // keep requests above the last grant
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      above[i] = requests[i] && (i > int'(last));
    end
  end

  dpe_find_first #(
    .WIDTH(WIDTH),
    .INDEX_BITS(INDEX_BITS)
  ) u_above (
    .requests(above),
    .found(above_found),
    .index(above_index)
  );

  dpe_find_first #(
    .WIDTH(WIDTH),
    .INDEX_BITS(INDEX_BITS)
  ) u_wrap (
    .requests(requests),
    .found(found),
    .index(wrap_index)
  );

  assign index = above_found ? above_index : wrap_index;

endmodule
