// Token bucket shaper
module dpe_shaper (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  output logic        init_done,

  // descriptors from the pin registers
  input  logic        desc_valid,
  input  logic [7:0]  desc_flow,
  input  logic [10:0] desc_bytes,

  // ring command, held until taken
  input  logic        command_valid,
  input  logic        command_write,
  input  logic [7:0]  command_flow,
  input  logic [15:0] command_rate,
  input  logic [7:0]  command_depth,
  output logic        command_taken,
  output logic        result_valid,
  output logic [63:0] result_entry,

  // time base
  input  logic [15:0] time_unit,
  input  logic        time_restart,

  // admission, one cycle after the read and back for the last stage
  output logic [7:0]  check_flow,
  output logic [10:0] check_bytes,
  input  logic        room_cells,
  input  logic        room_group,

  // verdicts
  output logic        verdict_valid,
  output logic        verdict_conform,
  output logic        verdict_token_drop,
  output logic        verdict_cell_drop,
  output logic        verdict_group_drop,
  output logic [7:0]  verdict_flow,
  output logic [10:0] verdict_bytes
);

  // operation kinds
  localparam logic [1:0] OP_REFRESH = 2'd0;
  localparam logic [1:0] OP_FRAME = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_WRITE = 2'd3;

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [7:0]  flow;
    logic [10:0] bytes;
  } operation_t;

  typedef struct packed {
    logic [23:0] tokens;
    logic [15:0] stamp;
    logic [15:0] rate;
    logic [7:0]  depth;
  } entry_t;

  logic [1:0]  phase;
  logic        read_slot;
  logic        sweeping;
  logic [7:0]  sweep_flow;
  logic [7:0]  refresh_flow;
  logic [15:0] unit_count;
  logic [15:0] now;

  logic        held_valid;
  logic [7:0]  held_flow;
  logic [10:0] held_bytes;

  operation_t  issue;
  operation_t  read_op;
  operation_t  select_op;
  operation_t  multiply_op;
  operation_t  cap_op;
  operation_t  update_op;
  logic        write_valid;
  logic [7:0]  write_flow;
  logic        store_valid;
  logic [7:0]  store_flow;

  logic        memory_ce;
  logic        memory_we;
  logic [7:0]  memory_addr;
  logic [63:0] memory_wdata;
  logic [63:0] memory_rdata;

  entry_t      read_entry;
  logic        ahead_two;
  logic        ahead_four;

  entry_t      source;
  logic [15:0] select_elapsed;
  logic [7:0]  select_steps;
  logic [15:0] select_rate_out;
  logic [7:0]  select_depth_out;

  logic [7:0]  multiply_steps;
  logic [15:0] multiply_rate;
  logic [7:0]  multiply_depth;
  logic [21:0] multiply_tokens;
  logic        multiply_late;
  logic [15:0] multiply_stamp;
  logic [15:0] multiply_rate_out;
  logic [7:0]  multiply_depth_out;
  logic [23:0] product;
  logic [21:0] multiply_source_tokens;

  logic [24:0] cap_sum;
  logic [24:0] cap_sum_taken;
  logic        cap_after_frame;
  logic [24:0] cap_total;
  logic [7:0]  cap_depth;
  logic [15:0] cap_stamp;
  logic [15:0] cap_rate_out;
  logic [7:0]  cap_depth_out;
  logic [21:0] cap_limit;
  logic [21:0] refilled;

  logic [21:0] update_refilled;
  logic [15:0] update_stamp;
  logic [15:0] update_rate_out;
  logic [7:0]  update_depth_out;
  logic [23:0] update_remainder;
  logic        update_tokens_ok;
  logic        update_conform;
  logic [23:0] update_tokens;

  entry_t      write_entry;
  entry_t      store_entry;

  // count the slot phase, even cycles read and odd cycles write back
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign read_slot = !phase[0];

  // sweep the memory after reset, one entry per cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b1;
      sweep_flow <= '0;
    end else if (sweeping) begin
      sweep_flow <= sweep_flow + 8'd1;
      if (sweep_flow == 8'hFF) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign init_done = !sweeping;

  // step the time count at the end of each unit
  always_ff @(posedge clk) begin
    if (reset || time_restart) begin
      unit_count <= '0;
    end else if (unit_count >= time_unit) begin
      unit_count <= '0;
    end else begin
      unit_count <= unit_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      now <= '0;
    end else if (!time_restart && unit_count >= time_unit) begin
      now <= now + 16'd1;
    end
  end

  // hold a descriptor that arrives in a write slot
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= desc_valid && !read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid) begin
      held_flow <= desc_flow;
      held_bytes <= desc_bytes;
    end
  end

  // choose the operation for a read slot
  always_comb begin
    issue = '0;
    command_taken = 1'b0;
    if (read_slot && !sweeping) begin
      if (held_valid) begin
        issue.valid = 1'b1;
        issue.kind = OP_FRAME;
        issue.flow = held_flow;
        issue.bytes = held_bytes;
      end else if (desc_valid) begin
        issue.valid = 1'b1;
        issue.kind = OP_FRAME;
        issue.flow = desc_flow;
        issue.bytes = desc_bytes;
      end else if (command_valid) begin
        issue.valid = 1'b1;
        issue.kind = command_write ? OP_WRITE : OP_READ;
        issue.flow = command_flow;
        command_taken = 1'b1;
      end else begin
        issue.valid = 1'b1;
        issue.kind = OP_REFRESH;
        issue.flow = refresh_flow;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      refresh_flow <= '0;
    end else if (issue.valid && issue.kind == OP_REFRESH) begin
      refresh_flow <= refresh_flow + 8'd1;
    end
  end

  // drive the token memory
  always_comb begin
    memory_ce = 1'b0;
    memory_we = 1'b0;
    memory_addr = issue.flow;
    memory_wdata = store_entry;
    if (sweeping) begin
      memory_ce = 1'b1;
      memory_we = 1'b1;
      memory_addr = sweep_flow;
      memory_wdata = '0;
    end else if (read_slot) begin
      memory_ce = issue.valid;
    end else begin
      memory_ce = store_valid;
      memory_we = 1'b1;
      memory_addr = store_flow;
    end
  end

  // Hold the macro idle during scan shift, because random flop states would
  // otherwise make it read and write at the shift clock.
  sram_256x64 u_tokens (
    .clk(clk),
    .ce(memory_ce && !scan_en),
    .we(memory_we),
    .addr(memory_addr),
    .wdata(memory_wdata),
    .rdata(memory_rdata)
  );

  // advance the operations one stage a cycle, resetting only valid and kind
  always_ff @(posedge clk) begin
    if (reset) begin
      read_op.valid <= 1'b0;
      read_op.kind <= OP_REFRESH;
      select_op.valid <= 1'b0;
      select_op.kind <= OP_REFRESH;
      multiply_op.valid <= 1'b0;
      multiply_op.kind <= OP_REFRESH;
      cap_op.valid <= 1'b0;
      cap_op.kind <= OP_REFRESH;
      update_op.valid <= 1'b0;
      update_op.kind <= OP_REFRESH;
      write_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      read_op.valid <= issue.valid;
      read_op.kind <= issue.kind;
      select_op.valid <= read_op.valid;
      select_op.kind <= read_op.kind;
      multiply_op.valid <= select_op.valid;
      multiply_op.kind <= select_op.kind;
      cap_op.valid <= multiply_op.valid;
      cap_op.kind <= multiply_op.kind;
      update_op.valid <= cap_op.valid;
      update_op.kind <= cap_op.kind;
      write_valid <= update_op.valid;
      store_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_op.flow <= issue.flow;
    read_op.bytes <= issue.bytes;
    select_op.flow <= read_op.flow;
    select_op.bytes <= read_op.bytes;
    multiply_op.flow <= select_op.flow;
    multiply_op.bytes <= select_op.bytes;
    cap_op.flow <= multiply_op.flow;
    cap_op.bytes <= multiply_op.bytes;
    update_op.flow <= cap_op.flow;
    update_op.bytes <= cap_op.bytes;
  end

  // Register the read data, or the entry being written back in this cycle
  // when it is the same flow, because the read came one slot too early to
  // see that write.
  always_ff @(posedge clk) begin
    if (store_valid && store_flow == read_op.flow) begin
      read_entry <= store_entry;
    end else begin
      read_entry <= memory_rdata;
    end
  end

  // compare with the operations two and four cycles ahead
  always_ff @(posedge clk) begin
    ahead_two <= multiply_op.valid && multiply_op.flow == read_op.flow;
    ahead_four <= update_op.valid && update_op.flow == read_op.flow;
  end

  // select the entry source and the elapsed time
  always_comb begin
    source = read_entry;
    if (ahead_four) begin
      source = write_entry;
    end
    if (ahead_two) begin
      source.stamp = cap_stamp;
      source.rate = cap_rate_out;
      source.depth = cap_depth_out;
    end
  end

  // The refresh visits every flow within 1,400 cycles and a time unit is at
  // least 8 cycles, so fewer than 256 units ever pass between updates. Clamp
  // the elapsed time to 8 bits to keep the multiplier small.
  assign select_elapsed = now - source.stamp;
  assign select_steps = select_elapsed[15:8] != '0 ? 8'hFF : select_elapsed[7:0];

  always_comb begin
    select_rate_out = source.rate;
    select_depth_out = source.depth;
    if (select_op.kind == OP_WRITE) begin
      select_rate_out = command_rate;
      select_depth_out = command_depth;
    end
  end

  always_ff @(posedge clk) begin
    multiply_steps <= select_steps;
    multiply_rate <= source.rate;
    multiply_depth <= source.depth;
    multiply_tokens <= source.tokens[21:0];
    multiply_late <= ahead_two;
    multiply_stamp <= now;
    multiply_rate_out <= select_rate_out;
    multiply_depth_out <= select_depth_out;
  end

  // Refill. Tokens from the operation two cycles ahead arrive as its refilled
  // value, before its own test, so when that operation is a frame, add the
  // product to both outcomes and let the frame's verdict choose at the cap.
  assign product = multiply_rate * multiply_steps;
  assign multiply_source_tokens = multiply_late ? update_refilled : multiply_tokens;

  always_ff @(posedge clk) begin
    cap_sum <= {3'd0, multiply_source_tokens} + {1'b0, product};
    cap_sum_taken <= {3'd0, update_remainder[21:0]} + {1'b0, product};
    cap_after_frame <= multiply_late && update_op.kind == OP_FRAME;
    cap_depth <= multiply_depth;
    cap_stamp <= multiply_stamp;
    cap_rate_out <= multiply_rate_out;
    cap_depth_out <= multiply_depth_out;
  end

  // cap at the depth
  assign cap_limit = {cap_depth, 14'd0};

  assign cap_total = cap_after_frame && verdict_conform ? cap_sum_taken : cap_sum;

  always_comb begin
    refilled = cap_total[21:0];
    if (cap_total > {3'd0, cap_limit}) begin
      refilled = cap_limit;
    end
  end

  always_ff @(posedge clk) begin
    update_refilled <= refilled;
    update_stamp <= cap_stamp;
    update_rate_out <= cap_rate_out;
    update_depth_out <= cap_depth_out;
  end

  // take the frame's length when everything allows it
  assign update_remainder = {2'd0, update_refilled} - {9'd0, update_op.bytes, 4'd0};
  assign update_tokens_ok = !update_remainder[23];
  assign update_conform = update_op.kind == OP_FRAME && update_tokens_ok && room_cells && room_group;
  assign update_tokens = update_conform ? update_remainder : {2'd0, update_refilled};

  always_ff @(posedge clk) begin
    write_entry.tokens <= update_tokens;
    write_entry.stamp <= update_stamp;
    write_entry.rate <= update_rate_out;
    write_entry.depth <= update_depth_out;
  end

  always_ff @(posedge clk) begin
    write_flow <= update_op.flow;
    store_flow <= write_flow;
    store_entry <= write_entry;
  end

  // register the verdict for the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_valid <= 1'b0;
      verdict_conform <= 1'b0;
      verdict_token_drop <= 1'b0;
      verdict_cell_drop <= 1'b0;
      verdict_group_drop <= 1'b0;
    end else begin
      verdict_valid <= update_op.valid && update_op.kind == OP_FRAME;
      verdict_conform <= update_conform;
      verdict_token_drop <= update_op.kind == OP_FRAME && !update_tokens_ok;
      verdict_cell_drop <= update_op.kind == OP_FRAME && update_tokens_ok && !room_cells;
      verdict_group_drop <= update_op.kind == OP_FRAME && update_tokens_ok && room_cells && !room_group;
    end
  end

  always_ff @(posedge clk) begin
    verdict_flow <= update_op.flow;
    verdict_bytes <= update_op.bytes;
  end

  // report command results
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= update_op.valid && update_op.kind[1];
    end
  end

  assign result_entry = write_entry;

  // pass frames just read to admission
  assign check_flow = read_op.flow;
  assign check_bytes = read_op.bytes;

endmodule
