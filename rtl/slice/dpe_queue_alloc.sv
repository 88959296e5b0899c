// Free cell map and allocator
module dpe_queue_alloc (
  input  logic       clk,
  input  logic       reset,

  // cells taken by the writer
  input  logic       take,
  output logic [7:0] free_cell,
  output logic       cell_next_ready,

  // cells released by the reader
  input  logic       release_valid,
  input  logic [7:0] release_cell,

  output logic [8:0] free_count
);

  logic [255:0] free_map;
  logic [15:0] group_free;
  logic [15:0][3:0] group_lowest;
  logic [15:0] group_found;
  logic [15:0][3:0] group_index;
  logic [15:0] candidates;
  logic [3:0] quad_any;
  logic found;
  logic [15:0] chosen_onehot;
  logic [15:0][15:0] lowest_onehot;
  logic [255:0] taken;
  logic [3:0] chosen_group;
  logic [3:0] chosen_index;
  logic [7:0] chosen_cell;
  logic allocate;
  logic pushing;
  logic take_seen;
  logic release_seen;
  logic [7:0] pushed_cell;
  logic [2:0] prefetch_count;
  logic [2:0] prefetch_next;

  // stage 1: lowest free cell of each group of 16
  for (genvar g = 0; g < 16; g++) begin : g_group
    dpe_find_first #(
      .WIDTH(16),
      .INDEX_BITS(4)
    ) u_group_first (
      .requests(free_map[16*g +: 16]),
      .found(group_found[g]),
      .index(group_index[g])
    );
  end

  // A group just taken from is marked empty for one cycle, because its
  // registered index still names the cell taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      group_free <= '0;
      group_lowest <= '0;
    end else begin
      group_free <= group_found & ~(allocate ? chosen_onehot : 16'd0);
      group_lowest <= group_index;
    end
  end

  assign candidates = group_free;

  // Choose the group and clear its cell through one-hot vectors, so that no
  // encode and decode lie between the registered indexes and the map.
  always_comb begin
    quad_any = '0;
    for (int q = 0; q < 4; q++) begin
      quad_any[q] = candidates[4*q +: 4] != 4'd0;
    end
    chosen_onehot = '0;
    for (int q = 0; q < 4; q++) begin
      for (int g = 0; g < 4; g++) begin
        if (candidates[4*q + g] && (candidates[4*q +: 4] & 4'((4'd1 << g) - 4'd1)) == 4'd0
            && (quad_any & 4'((4'd1 << q) - 4'd1)) == 4'd0) begin
          chosen_onehot[4*q + g] = 1'b1;
        end
      end
    end
  end

  for (genvar g = 0; g < 16; g++) begin : g_lowest
    assign lowest_onehot[g] = 16'd1 << group_lowest[g];
    assign taken[16*g +: 16] = (allocate && chosen_onehot[g]) ? lowest_onehot[g] : 16'd0;
  end

  always_comb begin
    chosen_group = '0;
    chosen_index = '0;
    for (int g = 0; g < 16; g++) begin
      if (chosen_onehot[g]) begin
        chosen_group = chosen_group | 4'(g);
        chosen_index = chosen_index | group_lowest[g];
      end
    end
  end

  assign found = candidates != 16'd0;
  assign chosen_cell = {chosen_group, chosen_index};
  assign allocate = found && prefetch_count + 3'(pushing) < 3'd4;

  // Push the chosen cell one cycle later, because the search leaves too
  // little of the cycle for the buffer's write.
  always_ff @(posedge clk) begin
    if (reset) begin
      pushing <= 1'b0;
      pushed_cell <= '0;
    end else begin
      pushing <= allocate;
      pushed_cell <= chosen_cell;
    end
  end

  // update the map
  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
    end else begin
      free_map <= free_map & ~taken;
      if (release_valid) begin
        free_map[release_cell] <= 1'b1;
      end
    end
  end

  // prefetched cells for the writer
  dpe_queue_fifo #(
    .WIDTH(8),
    .DEPTH(4),
    .POINTER_BITS(2)
  ) u_prefetch (
    .clk(clk),
    .reset(reset),
    .push(pushing),
    .push_data(pushed_cell),
    .pop(take),
    .head(free_cell),
    .count(prefetch_count)
  );

  assign prefetch_next = prefetch_count + 3'(pushing) - 3'(take);
  assign cell_next_ready = prefetch_next != 3'd0;

  // Count cells that hold no words, a cycle after each change, which keeps
  // the enqueue port off the adder.
  always_ff @(posedge clk) begin
    if (reset) begin
      take_seen <= 1'b0;
      release_seen <= 1'b0;
      free_count <= 9'd256;
    end else begin
      take_seen <= take;
      release_seen <= release_valid;
      free_count <= free_count + 9'(release_seen) - 9'(take_seen);
    end
  end

endmodule
