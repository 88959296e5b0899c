// Queue manager reader
module dpe_queue_read
  import dpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // dequeued head frames
  input  logic                  frame_valid,
  input  logic [20:0]           frame,
  output logic [2:0]            frame_count,

  // link walk
  output logic                  walk_valid,
  output logic [7:0]            walk_cell,
  input  logic                  walk_grant,
  input  logic                  walk_data_valid,
  input  logic [31:0]           walk_data,

  // bank reads
  output logic                  read_valid,
  output logic [1:0]            read_bank,
  output logic [7:0]            read_cell,
  input  logic [63:0]           read_data,

  // cells back to the free map
  output logic                  release_valid,
  output logic [7:0]            release_cell,
  output logic                  rel_valid,
  output logic [GROUP_BITS-1:0] rel_group,
  output logic [6:0]            rel_cells,

  // frame words to header insertion
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [63:0]           rd_data,
  output logic                  rd_start,
  output logic                  rd_end,
  output logic [10:0]           rd_bytes
);

  typedef struct packed {
    logic                  single;
    logic [GROUP_BITS-1:0] group;
    logic [7:0]            aux;
    logic [7:0]            first;
  } frame_t;

  typedef struct packed {
    logic [GROUP_BITS-1:0] group;
    logic [7:0]            words;
    logic [10:0]           bytes;
    logic [1:0]            bank;
    logic [7:0]            address;
  } cell_t;

  frame_t frame_head;
  logic frame_pop;

  // frame in the walk
  logic walk_active;
  logic [GROUP_BITS-1:0] walk_group;
  logic [7:0] walk_aux;
  logic walk_info;
  logic [1:0] walk_bank;
  logic [10:0] walk_bytes;
  logic [6:0] walk_cells;
  logic [7:0] walk_second;
  logic [6:0] walk_index;
  logic [7:0] walk_next;
  logic walk_known;
  logic ask_valid;
  logic ask_info;
  logic [7:0] ask_cell;
  logic load_fetch;
  logic fetch_info;
  logic fetch_next;

  logic info_now;
  logic [1:0] bank_now;
  logic [10:0] bytes_now;
  logic [6:0] cells_now;
  logic [7:0] second_now;
  logic known_now;
  logic [7:0] cell_now;
  logic cell_room;
  logic push_cell;
  logic push_last;
  logic need_fetch;
  cell_t cell_entry;
  logic [6:0] frame_cells;

  // cells waiting for the bank reads
  cell_t cell_head;
  logic [3:0] cell_count;
  logic [3:0] last_cells;

  // bank reads
  logic in_frame;
  logic [1:0] next_bank;
  logic [7:0] words_left;
  logic [1:0] word_in_cell;
  logic [GROUP_BITS-1:0] frame_group;
  logic [10:0] frame_bytes;
  logic can_start;
  logic issue;
  logic [7:0] words_now;
  logic last_word;
  logic cell_done;
  logic release_last;
  logic in_flight;
  logic flight_start;
  logic flight_end;
  logic [10:0] flight_bytes;
  logic [2:0] out_count;
  logic [76:0] out_head;

  // dequeued frames
  dpe_queue_fifo #(
    .WIDTH(21),
    .DEPTH(4),
    .POINTER_BITS(2)
  ) u_frames (
    .clk(clk),
    .reset(reset),
    .push(frame_valid),
    .push_data(frame),
    .pop(frame_pop),
    .head(frame_head),
    .count(frame_count)
  );

  // load the next frame as the last cell of the one before leaves
  assign frame_pop = (!walk_active || (push_cell && push_last)) && frame_count != 3'd0;
  assign load_fetch = frame_pop && !frame_head.single;

  // Use link data in the cycle it arrives, so a long frame's walk takes one
  // cell per two cycles when slots are free and stays ahead of the reads.
  assign info_now = walk_info || (fetch_info && walk_data_valid);
  assign bank_now = walk_info ? walk_bank : walk_data[9:8];
  assign bytes_now = walk_info ? walk_bytes : walk_data[20:10];
  assign second_now = walk_info ? walk_second : walk_data[7:0];
  assign cells_now = walk_info ? walk_cells : frame_cells;
  assign frame_cells = 7'((walk_data[20:10] + 11'd31) >> 5);
  assign known_now = walk_known || (fetch_next && walk_data_valid);
  assign cell_now = walk_known ? walk_next : walk_data[7:0];

  assign cell_room = cell_count != 4'd8;
  assign push_cell = walk_active && info_now && known_now && cell_room;
  assign push_last = walk_index == cells_now;
  assign need_fetch = push_cell && !push_last && walk_index != 7'd1 && walk_index + 7'd1 != cells_now;

  assign cell_entry = '{group: walk_group, words: 8'((bytes_now + 11'd7) >> 3), bytes: bytes_now,
                        bank: bank_now, address: cell_now};

  // ask for a link now or hold the request
  assign walk_valid = ask_valid || need_fetch || load_fetch;

  always_comb begin
    walk_cell = cell_now;
    if (ask_valid) begin
      walk_cell = ask_cell;
    end else if (load_fetch) begin
      walk_cell = frame_head.first;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ask_valid <= 1'b0;
      ask_info <= 1'b0;
      ask_cell <= '0;
      fetch_info <= 1'b0;
      fetch_next <= 1'b0;
    end else begin
      if (walk_data_valid) begin
        fetch_info <= 1'b0;
        fetch_next <= 1'b0;
      end
      if (walk_grant) begin
        ask_valid <= 1'b0;
        fetch_info <= ask_valid ? ask_info : load_fetch;
        fetch_next <= ask_valid ? !ask_info : !load_fetch;
      end else if (load_fetch || need_fetch) begin
        ask_valid <= 1'b1;
        ask_info <= load_fetch;
        ask_cell <= walk_cell;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b0;
      walk_group <= '0;
      walk_aux <= '0;
      walk_info <= 1'b0;
      walk_bank <= '0;
      walk_bytes <= '0;
      walk_cells <= '0;
      walk_second <= '0;
      walk_index <= '0;
      walk_next <= '0;
      walk_known <= 1'b0;
    end else if (frame_pop) begin
      // the last cell of the frame before is pushed in this cycle
      walk_active <= 1'b1;
      walk_group <= frame_head.group;
      walk_aux <= frame_head.aux;
      walk_info <= frame_head.single;
      walk_bank <= frame_head.aux[1:0];
      walk_bytes <= 11'd32;
      walk_cells <= 7'd1;
      walk_index <= 7'd1;
      walk_next <= frame_head.first;
      walk_known <= 1'b1;
    end else begin
      // keep the first cell's entry
      if (fetch_info && walk_data_valid) begin
        walk_info <= 1'b1;
        walk_bank <= walk_data[9:8];
        walk_bytes <= walk_data[20:10];
        walk_cells <= frame_cells;
        walk_second <= walk_data[7:0];
      end

      // step to the next cell
      if (push_cell) begin
        if (push_last) begin
          walk_active <= 1'b0;
          walk_known <= 1'b0;
        end else begin
          walk_index <= walk_index + 7'd1;
          walk_known <= !need_fetch;
          walk_next <= walk_index + 7'd1 == cells_now ? walk_aux : second_now;
        end
      end else if (fetch_next && walk_data_valid) begin
        walk_known <= 1'b1;
        walk_next <= walk_data[7:0];
      end
    end
  end

  // Queue eight cells for the bank reads, so that the walk can hold the next
  // frame's first cells while the last cells of a four-cell frame are read.
  // With four, the walk waited on a full queue and then on a link slot, and
  // the next frame's start rule left the port idle for a cycle.
  dpe_queue_fifo #(
    .WIDTH(33),
    .DEPTH(8),
    .POINTER_BITS(3)
  ) u_cells (
    .clk(clk),
    .reset(reset),
    .push(push_cell),
    .push_data(cell_entry),
    .pop(issue && cell_done),
    .head(cell_head),
    .count(cell_count)
  );

  // Start a frame only when its last cell or three of its cells are queued,
  // so that the walk stays ahead and the words leave without a gap.
  always_ff @(posedge clk) begin
    if (reset) begin
      last_cells <= '0;
    end else begin
      last_cells <= last_cells + 4'(push_cell && push_last) - 4'(issue && last_word);
    end
  end

  assign can_start = last_cells != 4'd0 || cell_count >= 4'd3;

  // read one word per cycle while the output has room
  assign words_now = in_frame ? words_left : cell_head.words;
  // A frame's first word is never its last, because frames are at least
  // four words long, so both tests use registers alone.
  assign last_word = in_frame && words_left == 8'd1;
  assign cell_done = in_frame && (words_left == 8'd1 || word_in_cell == 2'd3);
  assign issue = cell_count != 3'd0 && (in_frame || can_start)
                 && (out_count + 3'(in_flight)) < 3'd4;

  assign read_valid = issue;
  assign read_bank = in_frame ? next_bank : cell_head.bank;
  assign read_cell = cell_head.address;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b0;
      next_bank <= '0;
      words_left <= '0;
      word_in_cell <= '0;
      frame_group <= '0;
      frame_bytes <= '0;
    end else if (issue) begin
      in_frame <= !last_word;
      next_bank <= read_bank + 2'd1;
      words_left <= words_now - 8'd1;
      word_in_cell <= cell_done ? 2'd0 : (in_frame ? word_in_cell : 2'd0) + 2'd1;
      if (!in_frame) begin
        frame_group <= cell_head.group;
        frame_bytes <= cell_head.bytes;
      end
    end
  end

  // Return each cell when its last word is read, and tell the front one
  // cycle after the frame's last cell is back in the map.
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
      release_cell <= '0;
      release_last <= 1'b0;
      rel_valid <= 1'b0;
      rel_group <= '0;
      rel_cells <= '0;
    end else begin
      release_valid <= issue && cell_done;
      release_cell <= cell_head.address;
      release_last <= issue && last_word;
      rel_valid <= release_last;
      if (issue && last_word) begin
        rel_group <= in_frame ? frame_group : cell_head.group;
        rel_cells <= 7'(((in_frame ? frame_bytes : cell_head.bytes) + 11'd31) >> 5);
      end
    end
  end

  // mark each word's place in its frame
  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= 1'b0;
      flight_start <= 1'b0;
      flight_end <= 1'b0;
      flight_bytes <= '0;
    end else begin
      in_flight <= issue;
      flight_start <= !in_frame;
      flight_end <= last_word;
      flight_bytes <= cell_head.bytes;
    end
  end

  // output buffer
  dpe_queue_fifo #(
    .WIDTH(77),
    .DEPTH(4),
    .POINTER_BITS(2)
  ) u_words (
    .clk(clk),
    .reset(reset),
    .push(in_flight),
    .push_data({flight_bytes, flight_end, flight_start, read_data}),
    .pop(rd_valid && rd_ready),
    .head(out_head),
    .count(out_count)
  );

  assign rd_valid = out_count != 3'd0;
  assign rd_data = out_head[63:0];
  assign rd_start = out_head[64];
  assign rd_end = out_head[65];
  assign rd_bytes = out_head[76:66];

endmodule
