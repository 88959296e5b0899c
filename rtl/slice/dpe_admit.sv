// Cell admission
module dpe_admit
  import dpe_pkg::*;
#(
  parameter int GROUPS = BONDING_GROUPS,
  parameter int MAP_BITS = $clog2(BONDING_GROUPS)
) (
  input  logic                      clk,
  input  logic                      reset,

  // configuration
  input  logic [256*MAP_BITS-1:0]   flow_groups,
  input  logic [GROUPS*9-1:0]       group_limits,

  // frame just read by the shaper
  input  logic [7:0]                check_flow,
  input  logic [10:0]               check_bytes,

  // room for the frame, in the shaper's last stage
  output logic                      room_cells,
  output logic                      room_group,

  // verdict of the same frame one cycle later
  input  logic                      take,
  output logic [GROUP_BITS-1:0]     verdict_group,

  // cells returned by the queue manager
  input  logic                      rel_valid,
  input  logic [GROUP_BITS-1:0]     rel_group,
  input  logic [6:0]                rel_cells,

  // counts for the registers
  output logic [8:0]                free_cells,
  output logic [GROUPS*9-1:0]       group_cells
);

  logic [MAP_BITS-1:0] group_look;
  logic [MAP_BITS-1:0] group_wait;
  logic [MAP_BITS-1:0] group_check;
  logic [MAP_BITS-1:0] group_room;
  logic [MAP_BITS-1:0] group_take;
  logic [6:0]          cells_look;
  logic [6:0]          cells_wait;
  logic [6:0]          cells_check;
  logic [6:0]          cells_room;
  logic [6:0]          cells_take;
  logic [8:0]          held_check;
  logic [8:0]          free_check;
  logic [8:0]          limit_check;
  logic [8:0]          held_select;
  logic [8:0]          limit_select;
  logic                returned;
  logic [GROUP_BITS-1:0] returned_group;
  logic [6:0]          returned_cells;

  // look up the group and count the cells

  always_ff @(posedge clk) begin
    group_look <= flow_groups[check_flow*MAP_BITS +: MAP_BITS];
    cells_look <= {1'b0, check_bytes[10:5]} + {6'd0, |check_bytes[4:0]};
  end

  // Wait one cycle before reading the counts, so that they include the cells
  // taken by the frame four cycles ahead.
  always_ff @(posedge clk) begin
    group_wait <= group_look;
    cells_wait <= cells_look;
  end

  always_comb begin
    held_select = '0;
    limit_select = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_wait == MAP_BITS'(g)) begin
        held_select = group_cells[g*9 +: 9];
        limit_select = group_limits[g*9 +: 9];
      end
    end
  end

  always_ff @(posedge clk) begin
    group_check <= group_wait;
    cells_check <= cells_wait;
    held_check <= held_select;
    free_check <= free_cells;
    limit_check <= limit_select;
  end

  // compare against the free pool and the group's limit
  always_ff @(posedge clk) begin
    room_cells <= free_check >= {2'd0, cells_check};
    room_group <= {1'b0, held_check} + {3'd0, cells_check} <= {1'b0, limit_check};
    group_room <= group_check;
    cells_room <= cells_check;
  end

  always_ff @(posedge clk) begin
    group_take <= group_room;
    cells_take <= cells_room;
  end

  assign verdict_group = GROUP_BITS'(group_take);

  // register the returns, which come from another unit
  always_ff @(posedge clk) begin
    if (reset) begin
      returned <= 1'b0;
    end else begin
      returned <= rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    returned_group <= rel_group;
    returned_cells <= rel_cells;
  end

  // take at the verdict, return on release
  always_ff @(posedge clk) begin
    if (reset) begin
      free_cells <= 9'd256;
    end else begin
      free_cells <= free_cells - (take ? {2'd0, cells_take} : 9'd0) + (returned ? {2'd0, returned_cells} : 9'd0);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : group_count
    logic [8:0] added;
    logic [8:0] removed;

    assign added = take && group_take == MAP_BITS'(g) ? {2'd0, cells_take} : 9'd0;
    assign removed = returned && returned_group == GROUP_BITS'(g) ? {2'd0, returned_cells} : 9'd0;

    always_ff @(posedge clk) begin
      if (reset) begin
        group_cells[g*9 +: 9] <= '0;
      end else begin
        group_cells[g*9 +: 9] <= group_cells[g*9 +: 9] + added - removed;
      end
    end
  end

endmodule
