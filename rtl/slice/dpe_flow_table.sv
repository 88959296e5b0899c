// Flow table and its slot windows
module dpe_flow_table
  import dpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  output logic                  init_done,

  // dequeue operations from the scheduler
  output logic                  window_free,
  input  logic                  op_valid,
  input  logic [7:0]            op_flow,
  input  logic [10:0]           op_bytes,
  input  logic                  op_first,
  input  logic                  op_fresh,
  input  logic [14:0]           op_deficit,
  input  logic [GROUP_BITS-1:0] op_group,
  input  logic [5:0]            op_channel,

  // deficit back to the scheduler
  output logic                  update_valid,
  output logic                  update_first,
  output logic [GROUP_BITS-1:0] update_group,
  output logic [7:0]            update_flow,
  output logic [14:0]           update_deficit,

  // deficit clears of visits that end without a next head
  input  logic                  clear_valid,
  input  logic [7:0]            clear_flow,
  output logic                  clear_taken,

  // header fields to header insertion
  output logic                  header_valid,
  output logic [19:0]           header_dsid,
  output logic [15:0]           header_sequence,
  output logic [10:0]           header_bytes,
  output logic [5:0]            header_channel,

  // ring commands
  input  logic                  command_valid,
  input  logic [1:0]            command_operation,
  input  logic [7:0]            command_flow,
  input  logic [19:0]           command_dsid,
  input  logic [15:0]           command_sequence,
  input  logic [13:0]           command_quantum,
  output logic                  command_done,
  output logic [13:0]           result_quantum,
  output logic [10:0]           result_deficit
);

  localparam logic [1:0] OPERATION_READ = 2'd1;
  localparam logic [1:0] OPERATION_SEQUENCE = 2'd3;
  localparam logic [14:0] DEFICIT_LIMIT = 15'd1999;

  // sweep
  logic sweeping;
  logic [7:0] sweep_address;

  // windows
  logic [1:0] holdoff;
  logic ring_pending;
  logic ring_start;

  // pipeline, one stage per slot
  logic read_valid;
  logic [7:0] read_flow;
  logic data_valid;
  logic data_ring;
  logic [7:0] data_flow;
  logic entry_valid;
  logic entry_ring;
  logic [7:0] entry_flow;
  logic [60:0] entry;
  logic entry_clk;
  logic result_clk;
  logic write_valid;
  logic [7:0] write_flow;
  logic [63:0] write_entry;
  logic [1:0] ring_operation;
  logic [7:0] ring_flow;

  // deficit clear, read in one cycle and written in the next
  logic clear_write;
  logic [7:0] clear_write_flow;
  logic op_cleared;

  // entry fields
  logic [19:0] entry_dsid;
  logic [15:0] entry_sequence;
  logic [13:0] entry_quantum;
  logic [10:0] entry_deficit;
  logic [14:0] visit_deficit;
  logic [14:0] deficit_left;
  logic [10:0] deficit_stored;

  // memory pins
  logic memory_enable;
  logic memory_write;
  logic [7:0] memory_address;
  logic [63:0] memory_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // sweep every entry to zero after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
      init_done <= 1'b0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hFF) begin
        sweeping <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // Open one window in every four cycles at most. A decision reaches this
  // unit as op_valid in its window's read slot, so that cycle is closed too.
  // A deficit clear takes two free cycles, which slots 1 and 2 of every
  // window give it, and holds off a decision only on an idle table. A second
  // clear waits out the first one's write, whose data is the first one's read.
  assign clear_taken = clear_valid && init_done && !ring_pending && !read_valid && !op_valid && !write_valid
                       && !entry_valid && !(data_valid && data_ring) && !clear_write;
  assign window_free = init_done && holdoff == 2'd0 && !ring_pending && !op_valid && !clear_taken;
  assign ring_start = init_done && holdoff == 2'd0 && ring_pending && !op_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      holdoff <= '0;
      ring_pending <= 1'b0;
    end else begin
      if (ring_start) begin
        holdoff <= 2'd3;
      end else if (op_valid) begin
        holdoff <= 2'd2;
      end else if (holdoff != 2'd0) begin
        holdoff <= holdoff - 2'd1;
      end
      if (command_valid) begin
        ring_pending <= 1'b1;
      end else if (ring_start) begin
        ring_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      ring_operation <= command_operation;
      ring_flow <= command_flow;
    end
  end

  // slot 0: read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= ring_start;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_start) begin
      read_flow <= ring_flow;
    end
  end

  // slot 1: register the read data
  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      data_valid <= read_valid || op_valid;
      entry_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid || op_valid) begin
      data_ring <= read_valid;
      data_flow <= read_valid ? read_flow : op_flow;
    end
  end

  dpe_clock_gate u_entry_gate (
    .clk(clk),
    .enable(data_valid),
    .scan_en(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_ring <= data_ring;
    entry_flow <= data_flow;
    entry <= read_data[60:0];
  end

  assign entry_dsid = entry[19:0];
  assign entry_sequence = entry[35:20];
  assign entry_quantum = entry[49:36];
  assign entry_deficit = entry[60:50];

  // Clear a deficit in free cycles. A clear of the flow whose frame is in
  // the window ends that frame's visit, so the frame's write-back stores 0.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_write <= 1'b0;
      op_cleared <= 1'b0;
    end else begin
      clear_write <= clear_taken;
      if (clear_taken && data_valid && data_flow == clear_flow) begin
        op_cleared <= 1'b1;
      end else if (read_valid || op_valid) begin
        op_cleared <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_taken) begin
      clear_write_flow <= clear_flow;
    end
  end

  // Slot 2: new sequence number and deficit, floored at zero. The op_*
  // fields hold until the next decision, which comes after this slot. A
  // fresh visit starts from the quantum alone, because its flow's clear was
  // still waiting when the entry was read.
  assign visit_deficit = op_first ? (op_fresh ? 15'd0 : {4'b0, entry_deficit}) + {1'b0, entry_quantum} : op_deficit;
  assign deficit_left = visit_deficit > {4'b0, op_bytes} ? visit_deficit - {4'b0, op_bytes} : '0;
  assign deficit_stored = op_cleared ? 11'd0 : deficit_left > DEFICIT_LIMIT ? DEFICIT_LIMIT[10:0] : deficit_left[10:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      update_valid <= 1'b0;
      header_valid <= 1'b0;
      command_done <= 1'b0;
    end else begin
      write_valid <= entry_valid && !(entry_ring && ring_operation == OPERATION_READ);
      update_valid <= entry_valid && !entry_ring;
      header_valid <= entry_valid && !entry_ring;
      command_done <= entry_valid && entry_ring;
    end
  end

  // The header fields double as the result of a ring read, because both are
  // taken from the same read.
  dpe_clock_gate u_result_gate (
    .clk(clk),
    .enable(entry_valid),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    write_flow <= entry_flow;
    if (entry_ring) begin
      write_entry <= {3'b000, entry_deficit, command_quantum, ring_operation == OPERATION_SEQUENCE ? command_sequence : entry_sequence, command_dsid};
    end else begin
      write_entry <= {3'b000, deficit_stored, entry_quantum, entry_sequence + 16'd1, entry_dsid};
    end
    update_group <= op_group;
    update_flow <= entry_flow;
    update_first <= op_first;
    update_deficit <= deficit_left;
    header_dsid <= entry_dsid;
    header_sequence <= entry_sequence;
    header_bytes <= op_bytes;
    header_channel <= op_channel;
    result_quantum <= entry_quantum;
    result_deficit <= entry_deficit;
  end

  // slot 3 writes back; the sweep owns the memory until it ends
  always_comb begin
    memory_enable = sweeping || read_valid || op_valid || write_valid || clear_taken || clear_write;
    memory_write = sweeping || write_valid || clear_write;
    memory_address = sweeping ? sweep_address : write_valid ? write_flow : read_valid ? read_flow : op_valid ? op_flow
                     : clear_write ? clear_write_flow : clear_flow;
    memory_data = sweeping ? '0 : clear_write ? {3'b000, 11'd0, read_data[49:0]} : write_entry;
  end

  sram_256x64 u_memory (
    .clk(clk),
    .ce(memory_enable),
    .we(memory_write),
    .addr(memory_address),
    .wdata(memory_data),
    .rdata(read_data)
  );

endmodule
