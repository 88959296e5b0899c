// Queue manager writer
module dpe_queue_write
  import dpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  enable,

  // frames from the front
  input  logic                  enq_valid,
  output logic                  enq_ready,
  input  logic [63:0]           enq_data,
  input  logic                  enq_start,
  input  logic                  enq_end,
  input  logic [10:0]           enq_bytes,
  input  logic [7:0]            enq_flow,
  input  logic [GROUP_BITS-1:0] enq_group,

  // free cells
  input  logic [7:0]            free_cell,
  input  logic                  cell_next_ready,
  output logic                  take,

  // staged words, one register per bank
  output logic [3:0]            stage_valid,
  output logic [3:0][7:0]       stage_cell,
  output logic [3:0][63:0]      stage_data,
  input  logic [3:0]            stage_written,

  // link writes inside a frame
  output logic                  link_valid,
  output logic [7:0]            link_cell,
  output logic [31:0]           link_data,
  input  logic                  link_grant,

  // finished frames
  output logic                  frame_valid,
  output logic [7:0]            frame_flow,
  output logic [30:0]           frame_descriptor,
  output logic [7:0]            frame_last,
  input  logic                  frame_taken,

  output logic                  word_wait
);

  logic accept;
  logic new_cell;
  logic [7:0] word_cell;
  logic [1:0] bank;
  logic [1:0] word_in_cell;
  logic [7:0] current_cell;
  logic [7:0] first_cell;
  logic [1:0] start_bank;
  logic [1:0] frame_bank;
  logic [10:0] frame_bytes;
  logic [10:0] bytes;
  logic [7:0] flow;
  logic [GROUP_BITS-1:0] group;
  logic [GROUP_BITS-1:0] frame_group;
  logic [7:0] frame_first;
  logic second_taken;
  logic frame_open;
  logic open_next;
  logic [1:0] cell_position_next;
  logic needs_cell_next;
  logic single;

  assign accept = enq_valid && enq_ready;
  assign new_cell = accept && (enq_start || word_in_cell == 2'd0);
  assign take = new_cell;
  assign word_cell = new_cell ? free_cell : current_cell;
  assign word_wait = enable && enq_valid && !enq_ready;

  // frame fields, taken from the start word
  assign frame_first = enq_start ? free_cell : first_cell;
  assign frame_bank = enq_start ? bank : start_bank;
  assign frame_bytes = enq_start ? enq_bytes : bytes;
  assign frame_group = enq_start ? enq_group : group;
  assign single = frame_bytes <= 11'd32;

  // Be ready when a free cell will be waiting or the next word fits in the
  // current cell. Waiting for a cell there would hold the last admitted
  // frame of a full buffer for ever.
  assign open_next = accept ? !enq_end : frame_open;
  assign cell_position_next = accept ? (enq_start ? 2'd1 : word_in_cell + 2'd1) : word_in_cell;
  assign needs_cell_next = !open_next || cell_position_next == 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      enq_ready <= 1'b0;
      frame_open <= 1'b0;
    end else begin
      enq_ready <= enable && (cell_next_ready || !needs_cell_next);
      frame_open <= open_next;
    end
  end

  // track the frame
  always_ff @(posedge clk) begin
    if (reset) begin
      bank <= '0;
      word_in_cell <= '0;
      current_cell <= '0;
      first_cell <= '0;
      start_bank <= '0;
      bytes <= '0;
      flow <= '0;
      group <= '0;
      second_taken <= 1'b0;
    end else if (accept) begin
      bank <= bank + 2'd1;
      word_in_cell <= enq_start ? 2'd1 : word_in_cell + 2'd1;
      current_cell <= word_cell;
      if (enq_start) begin
        first_cell <= free_cell;
        start_bank <= bank;
        bytes <= enq_bytes;
        flow <= enq_flow;
        group <= enq_group;
        second_taken <= 1'b0;
      end else if (new_cell) begin
        second_taken <= 1'b1;
      end
    end
  end

  // stage each word in its bank's register
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        stage_valid[b] <= (accept && bank == 2'(b)) || (stage_valid[b] && !stage_written[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (accept && bank == 2'(b)) begin
        stage_cell[b] <= word_cell;
        stage_data[b] <= enq_data;
      end
    end
  end

  // Link the cell just filled to the next one. The first cell of a frame
  // also carries the start bank and length, because its descriptor has no
  // room for them.
  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 1'b0;
      link_cell <= '0;
      link_data <= '0;
    end else if (new_cell && !enq_start) begin
      link_valid <= 1'b1;
      link_cell <= current_cell;
      link_data <= second_taken ? {24'd0, free_cell} : {11'd0, bytes, start_bank, free_cell};
    end else if (link_grant) begin
      link_valid <= 1'b0;
    end
  end

  // hand the finished frame to the lists
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_valid <= 1'b0;
      frame_flow <= '0;
      frame_descriptor <= '0;
      frame_last <= '0;
    end else if (accept && enq_end) begin
      frame_valid <= 1'b1;
      frame_flow <= enq_start ? enq_flow : flow;
      frame_descriptor <= {frame_group, frame_bytes, single ? {6'd0, frame_bank} : word_cell, frame_first};
      frame_last <= word_cell;
    end else if (frame_taken) begin
      frame_valid <= 1'b0;
    end
  end

endmodule
