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
  logic [3:0] last_group;
  logic last_taken;
  logic found;
  logic [3:0] chosen_group;
  logic [7:0] chosen_cell;
  logic allocate;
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

  always_ff @(posedge clk) begin
    if (reset) begin
      group_free <= '0;
      group_lowest <= '0;
    end else begin
      group_free <= group_found;
      group_lowest <= group_index;
    end
  end

  // Stage 2 skips the group it took from in the cycle before, because that
  // group's registered index still names the cell just taken.
  always_comb begin
    candidates = group_free;
    if (last_taken) begin
      candidates[last_group] = 1'b0;
    end
  end

  dpe_find_first #(
    .WIDTH(16),
    .INDEX_BITS(4)
  ) u_choose_group (
    .requests(candidates),
    .found(found),
    .index(chosen_group)
  );

  assign chosen_cell = {chosen_group, group_lowest[chosen_group]};
  assign allocate = found && (prefetch_count != 3'd4 || take);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_group <= '0;
      last_taken <= 1'b0;
    end else begin
      last_group <= chosen_group;
      last_taken <= allocate;
    end
  end

  // update the map
  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
    end else begin
      if (allocate) begin
        free_map[chosen_cell] <= 1'b0;
      end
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
    .push(allocate),
    .push_data(chosen_cell),
    .pop(take),
    .head(free_cell),
    .count(prefetch_count)
  );

  assign prefetch_next = prefetch_count + 3'(allocate) - 3'(take);
  assign cell_next_ready = prefetch_next != 3'd0;

  // count cells that hold no words
  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= 9'd256;
    end else begin
      free_count <= free_count + 9'(release_valid) - 9'(take);
    end
  end

endmodule
