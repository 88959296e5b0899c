// Front end registers
module dpe_front_regs
  import dpe_pkg::*;
#(
  parameter int GROUPS = BONDING_GROUPS,
  parameter int MAP_BITS = $clog2(BONDING_GROUPS)
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    ready,

  // register port
  input  logic                    csr_valid,
  input  logic                    csr_write,
  input  logic [7:0]              csr_addr,
  input  logic [31:0]             csr_wdata,
  output logic                    csr_done,
  output logic [31:0]             csr_rdata,
  output logic [1:0]              csr_status,
  input  logic                    snapshot,

  // shaper commands
  output logic                    command_valid,
  output logic                    command_write,
  output logic [7:0]              command_flow,
  output logic [15:0]             command_rate,
  output logic [7:0]              command_depth,
  input  logic                    command_taken,
  input  logic                    result_valid,
  input  logic [63:0]             result_entry,

  // configuration
  output logic [15:0]             time_unit,
  output logic                    time_restart,
  output logic [256*MAP_BITS-1:0] flow_groups,
  output logic [GROUPS*9-1:0]     group_limits,

  // state and events
  input  logic [8:0]              free_cells,
  input  logic [GROUPS*9-1:0]     group_cells,
  input  logic                    verdict_valid,
  input  logic                    verdict_conform,
  input  logic                    verdict_token_drop,
  input  logic                    verdict_cell_drop,
  input  logic                    verdict_group_drop
);

  // register offsets
  localparam logic [7:0] RATE = 8'h00;
  localparam logic [7:0] DEPTH = 8'h01;
  localparam logic [7:0] TOKENS = 8'h02;
  localparam logic [7:0] STAMP = 8'h03;
  localparam logic [7:0] COMMAND = 8'h04;
  localparam logic [7:0] TIME_UNIT = 8'h05;
  localparam logic [7:0] FREE_CELLS = 8'h06;
  localparam logic [3:0] GROUP_LIMIT = 4'h1;
  localparam logic [3:0] GROUP_CELLS = 4'h2;
  localparam logic [2:0] FLOW_GROUPS = 3'b010;
  localparam logic [5:0] COUNTERS = 6'b100000;

  // The shaper's multiplier takes 8 bits of elapsed time, which holds only
  // for time units of 8 cycles or more.
  localparam logic [15:0] SHORTEST_UNIT = 16'd7;

  logic              request;
  logic              request_write;
  logic [7:0]        request_address;
  logic [31:0]       request_data;
  logic              command_busy;
  logic [23:0]       tokens;
  logic [15:0]       stamp;
  logic [31:0]       counts [4];
  logic [31:0]       copies [4];
  logic              copy_clk;
  logic [3:0]        events;

  logic              access_write;
  logic              access_read;
  logic [1:0]        status;
  logic [31:0]       read_data;
  logic              command_locked;
  logic              groups_allowed;
  logic [4:0]        row;
  logic [3:0]        group_index;
  logic              group_exists;

  // register the request, which comes from the level's register block
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= csr_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= csr_write;
    request_address <= csr_addr;
    request_data <= csr_wdata;
  end

  assign row = request_address[4:0];
  assign group_index = request_address[3:0];
  assign group_exists = {28'd0, group_index} < GROUPS;
  assign command_locked = command_busy && (request_address == RATE || request_address == DEPTH || request_address == COMMAND);

  // check every nibble of a group map write
  always_comb begin
    groups_allowed = 1'b1;
    for (int j = 0; j < 8; j++) begin
      if ({28'd0, request_data[4*j +: 4]} >= GROUPS) begin
        groups_allowed = 1'b0;
      end
    end
  end

  // decode the access
  always_comb begin
    status = CSR_ERROR;
    read_data = '0;
    if (!ready) begin
      status = CSR_BUSY;
    end else if (request_write) begin
      if (command_locked) begin
        status = CSR_BUSY;
      end else if (request_address == RATE || request_address == DEPTH || request_address == COMMAND || request_address == TIME_UNIT) begin
        status = CSR_OK;
      end else if (request_address[7:4] == GROUP_LIMIT && group_exists) begin
        status = CSR_OK;
      end else if (request_address[7:5] == FLOW_GROUPS && groups_allowed) begin
        status = CSR_OK;
      end
    end else begin
      status = CSR_OK;
      case (request_address)
        RATE: read_data = {16'd0, command_rate};
        DEPTH: read_data = {24'd0, command_depth};
        TOKENS: read_data = {8'd0, tokens};
        STAMP: read_data = {16'd0, stamp};
        COMMAND: read_data = {command_busy, 14'd0, command_write, 8'd0, command_flow};
        TIME_UNIT: read_data = {16'd0, time_unit};
        FREE_CELLS: read_data = {23'd0, free_cells};
        default: status = CSR_ERROR;
      endcase
      for (int g = 0; g < GROUPS; g++) begin
        if (request_address == {GROUP_LIMIT, 4'(g)}) begin
          status = CSR_OK;
          read_data = {23'd0, group_limits[g*9 +: 9]};
        end
        if (request_address == {GROUP_CELLS, 4'(g)}) begin
          status = CSR_OK;
          read_data = {23'd0, group_cells[g*9 +: 9]};
        end
      end
      if (request_address[7:5] == FLOW_GROUPS) begin
        status = CSR_OK;
        for (int j = 0; j < 8; j++) begin
          read_data[4*j +: 4] = 4'(flow_groups[(8*row+j)*MAP_BITS +: MAP_BITS]);
        end
      end
      if (request_address[7:2] == COUNTERS) begin
        status = CSR_OK;
        read_data = copies[request_address[1:0]];
      end
    end
  end

  assign access_write = request && request_write && status == CSR_OK;
  assign access_read = request && !request_write;

  // answer in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      csr_done <= 1'b0;
    end else begin
      csr_done <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      csr_status <= status;
      csr_rdata <= access_read ? read_data : request_data;
    end
  end

  // hold command data and load read results
  always_ff @(posedge clk) begin
    if (reset) begin
      command_rate <= '0;
      command_depth <= '0;
      tokens <= '0;
      stamp <= '0;
    end else if (access_write && request_address == RATE) begin
      command_rate <= request_data[15:0];
    end else if (access_write && request_address == DEPTH) begin
      command_depth <= request_data[7:0];
    end else if (result_valid && !command_write) begin
      command_rate <= result_entry[23:8];
      command_depth <= result_entry[7:0];
      tokens <= result_entry[63:40];
      stamp <= result_entry[39:24];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_busy <= 1'b0;
      command_valid <= 1'b0;
      command_write <= 1'b0;
      command_flow <= '0;
    end else if (access_write && request_address == COMMAND) begin
      command_busy <= 1'b1;
      command_valid <= 1'b1;
      command_write <= request_data[16];
      command_flow <= request_data[7:0];
    end else begin
      if (command_taken) begin
        command_valid <= 1'b0;
      end
      if (result_valid) begin
        command_busy <= 1'b0;
      end
    end
  end

  // set the time unit
  always_ff @(posedge clk) begin
    if (reset) begin
      time_unit <= 16'h07FF;
      time_restart <= 1'b0;
    end else begin
      time_restart <= access_write && request_address == TIME_UNIT;
      if (access_write && request_address == TIME_UNIT) begin
        time_unit <= request_data[15:0] < SHORTEST_UNIT ? SHORTEST_UNIT : request_data[15:0];
      end
    end
  end

  // write group limits and the flow map
  for (genvar g = 0; g < GROUPS; g++) begin : limit
    logic [8:0] value;

    always_ff @(posedge clk) begin
      if (reset) begin
        value <= 9'd256;
      end else if (access_write && request_address == {GROUP_LIMIT, 4'(g)}) begin
        value <= request_data[8:0];
      end
    end

    assign group_limits[g*9 +: 9] = value;
  end

  for (genvar r = 0; r < 32; r++) begin : map
    logic                      row_clk;
    logic [8*MAP_BITS-1:0]     row_groups;

    dpe_clock_gate u_gate (
      .clk(clk),
      .enable(reset || (access_write && request_address == {FLOW_GROUPS, 5'(r)})),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int j = 0; j < 8; j++) begin
        if (reset) begin
          row_groups[j*MAP_BITS +: MAP_BITS] <= '0;
        end else begin
          row_groups[j*MAP_BITS +: MAP_BITS] <= request_data[4*j +: MAP_BITS];
        end
      end
    end

    assign flow_groups[r*8*MAP_BITS +: 8*MAP_BITS] = row_groups;
  end

  // count verdicts and copy the counts on a snapshot
  assign events = {verdict_group_drop, verdict_cell_drop, verdict_token_drop, verdict_valid && verdict_conform};

  for (genvar i = 0; i < 4; i++) begin : counter
    logic        count_clk;
    logic [31:0] value;

    dpe_clock_gate u_gate (
      .clk(clk),
      .enable(reset || events[i]),
      .scan_en(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign counts[i] = value;
  end

  dpe_clock_gate u_copy_gate (
    .clk(clk),
    .enable(reset || snapshot),
    .scan_en(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (reset) begin
        copies[i] <= '0;
      end else begin
        copies[i] <= counts[i];
      end
    end
  end

endmodule
