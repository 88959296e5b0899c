// Testbench reference functions
package bench_pkg;

  // frame as the source sends it
  typedef struct packed {
    logic [31:0] serial;
    logic [10:0] length;
    logic [10:0] claim;
    logic [1:0] port;
    logic [7:0] flow;
    logic [47:0] dmac;
    logic vlan_tagged;
    logic [11:0] vid;
  } frame_t;

  // frame whose start word was taken, waiting for its verdict
  typedef struct packed {
    frame_t frame;
    logic [63:0] cycle;
  } descriptor_t;

  localparam int HEADER_BYTES = 12;
  localparam int CELL_BYTES = 32;
  localparam int BLOCK_BYTES = 64;
  localparam int CHANNELS = 34;
  localparam int CELLS = 256;

  // clk or ring_clk edges from power-up until the reset holds every register
  localparam int RESET_SETTLE_CYCLES = 5;

  // ring status, with 3 for no answer
  localparam logic [1:0] RING_DONE = 2'b00;
  localparam logic [1:0] RING_BUSY = 2'b01;
  localparam logic [1:0] RING_ERROR = 2'b10;
  localparam logic [1:0] RING_LOST = 2'b11;

  // common registers, every node
  localparam logic [15:0] IDENTITY = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] SNAPSHOT = 16'h0002;
  localparam logic [15:0] SCRATCH = 16'h0003;

  // shaper and admission registers, nodes 1 to 4
  localparam logic [15:0] SHAPER_RATE = 16'h0100;
  localparam logic [15:0] SHAPER_DEPTH = 16'h0101;
  localparam logic [15:0] SHAPER_TOKENS = 16'h0102;
  localparam logic [15:0] SHAPER_STAMP = 16'h0103;
  localparam logic [15:0] SHAPER_COMMAND = 16'h0104;
  localparam logic [15:0] TIME_UNIT = 16'h0105;
  localparam logic [15:0] FREE_CELLS = 16'h0106;
  localparam logic [15:0] GROUP_LIMIT = 16'h0110;
  localparam logic [15:0] GROUP_CELLS = 16'h0120;
  localparam logic [15:0] FLOW_GROUPS = 16'h0140;
  localparam logic [15:0] CONFORMING = 16'h0180;
  localparam logic [15:0] TOKEN_DROPS = 16'h0181;
  localparam logic [15:0] CELL_DROPS = 16'h0182;
  localparam logic [15:0] GROUP_DROPS = 16'h0183;

  // queue manager registers, nodes 1 to 4
  localparam logic [15:0] QUEUE_FREE = 16'h0200;
  localparam logic [15:0] QUEUE_LOW = 16'h0201;
  localparam logic [15:0] ENQUEUED = 16'h0280;
  localparam logic [15:0] DEQUEUED = 16'h0281;
  localparam logic [15:0] CELL_WAITS = 16'h0282;

  // scheduler and header registers, nodes 1 to 4
  localparam logic [15:0] FLOW_COMMAND = 16'h0300;
  localparam logic [15:0] FLOW_DSID = 16'h0301;
  localparam logic [15:0] FLOW_SEQUENCE = 16'h0302;
  localparam logic [15:0] FLOW_QUANTUM = 16'h0303;
  localparam logic [15:0] FLOW_DEFICIT = 16'h0304;
  localparam logic [15:0] GROUPS = 16'h0305;
  localparam logic [15:0] GROUP_CHANNELS = 16'h0310;
  localparam logic [15:0] CREDIT = 16'h0340;
  localparam logic [15:0] FRAMES_SENT = 16'h0380;
  localparam logic [15:0] WORDS_SENT = 16'h0381;

  // node 0 registers
  localparam logic [15:0] INGRESS_WORDS = 16'h0100;
  localparam logic [15:0] INGRESS_FRAMES = 16'h0101;
  localparam logic [15:0] LENGTH_DROPS = 16'h0102;
  localparam logic [15:0] MALFORMED = 16'h0103;
  localparam logic [15:0] STRAY_WORDS = 16'h0104;
  localparam logic [15:0] KEY_LOW = 16'h0200;
  localparam logic [15:0] KEY_HIGH = 16'h0201;
  localparam logic [15:0] CLASS_ENTRY = 16'h0202;
  localparam logic [15:0] CLASS_COMMAND = 16'h0203;
  localparam logic [15:0] INDEXES = 16'h0204;
  localparam logic [15:0] HITS = 16'h0210;
  localparam logic [15:0] MISSES = 16'h0211;
  localparam logic [15:0] OVERFLOW_HITS = 16'h0212;
  localparam logic [15:0] DISPATCHED = 16'h0300;
  localparam logic [15:0] PORT_CONFORMING = 16'h0304;
  localparam logic [15:0] PORT_DROPPED = 16'h0308;
  localparam logic [15:0] CUT_FRAMES = 16'h030C;

  // pseudo-random step (xorshift32)
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // byte mix for the payload
  function automatic logic [7:0] mix_byte(input logic [31:0] serial, input int index);
    logic [31:0] value;
    value = serial * 32'h9E3779B1 + index * 32'h85EBCA77;
    value = next_random(value ^ 32'h5BD1E995);
    return value[15:8] ^ value[31:24];
  endfunction

  // frame sizes in words, cells and blocks
  function automatic int ingress_words(input int length);
    return (length + 7) / 8;
  endfunction

  function automatic int egress_bytes(input int length);
    return length + HEADER_BYTES;
  endfunction

  function automatic int egress_words(input int length);
    return (egress_bytes(length) + 7) / 8;
  endfunction

  function automatic int frame_cells(input int length);
    return (length + CELL_BYTES - 1) / CELL_BYTES;
  endfunction

  function automatic int frame_blocks(input int length);
    return (egress_bytes(length) + BLOCK_BYTES - 1) / BLOCK_BYTES;
  endfunction

  // byte k of a frame: key fields, a source address that names the frame, then mixed bytes
  function automatic logic [7:0] frame_byte(input frame_t frame, input int k);
    logic [7:0] value;
    if (k < 6) begin
      value = frame.dmac[47 - 8 * k -: 8];
    end else if (k == 6) begin
      value = 8'h02;
    end else if (k < 8) begin
      value = 8'h5A;
    end else if (k < 12) begin
      value = frame.serial[31 - 8 * (k - 8) -: 8];
    end else if (k == 12) begin
      value = frame.vlan_tagged ? 8'h81 : 8'h08;
    end else if (k == 13) begin
      value = 8'h00;
    end else if (k == 14 && frame.vlan_tagged) begin
      value = {4'h0, frame.vid[11:8]};
    end else if (k == 15 && frame.vlan_tagged) begin
      value = frame.vid[7:0];
    end else begin
      value = mix_byte(frame.serial, k);
    end
    return value;
  endfunction

  // ingress word w, unused bytes of the last word zero
  function automatic logic [63:0] frame_word(input frame_t frame, input int w);
    logic [63:0] word;
    word = '0;
    for (int b = 0; b < 8; b++) begin
      if (8 * w + b < int'(frame.length)) begin
        word[8 * b +: 8] = frame_byte(frame, 8 * w + b);
      end
    end
    return word;
  endfunction

  // X.25 CRC-16, reflected, one byte
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {8'h00, data};
    for (int i = 0; i < 8; i++) begin
      value = value[0] ? ((value >> 1) ^ 16'h8408) : (value >> 1);
    end
    return value;
  endfunction

  // HCS over header bytes 0 to 9
  function automatic logic [15:0] header_hcs(input logic [79:0] header);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int k = 0; k < 10; k++) begin
      crc = crc16_byte(crc, header[79 - 8 * k -: 8]);
    end
    return crc ^ 16'hFFFF;
  endfunction

  // CRC of the ASCII string 123456789, 0x906E for the X.25 CRC
  function automatic logic [15:0] crc16_check_value();
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int k = 0; k < 9; k++) begin
      crc = crc16_byte(crc, 8'h31 + 8'(k));
    end
    return crc ^ 16'hFFFF;
  endfunction

  // DOCSIS header, byte 0 in the top bits
  function automatic logic [95:0] docsis_header(input int length, input logic [19:0] dsid,
                                                 input logic [15:0] sequence_number);
    logic [79:0] head;
    logic [15:0] hcs;
    logic [15:0] mac_length;
    mac_length = 16'(length + 6);
    head = {8'h01, 8'h06, mac_length, 8'h95, 4'h0, dsid, sequence_number};
    hcs = header_hcs(head);
    return {head, hcs[7:0], hcs[15:8]};
  endfunction

  // byte k of the frame on the modulator port
  function automatic logic [7:0] egress_byte(input logic [95:0] header, input frame_t frame, input int k);
    if (k < HEADER_BYTES) begin
      return header[95 - 8 * k -: 8];
    end
    return frame_byte(frame, k - HEADER_BYTES);
  endfunction

  // 8-bit left rotation and bit reversal for the index folds
  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    return 8'((value << amount) | (value >> ((8 - amount) % 8)));
  endfunction

  function automatic logic [7:0] reverse_bits(input logic [7:0] value);
    logic [7:0] result;
    for (int b = 0; b < 8; b++) begin
      result[b] = value[7 - b];
    end
    return result;
  endfunction

  // classifier index of a key in way w
  function automatic logic [7:0] way_index(input logic [60:0] key, input int way);
    int rotation[4][5] = '{'{0, 0, 0, 0, 0}, '{0, 1, 2, 3, 5}, '{0, 3, 6, 1, 2}, '{0, 5, 2, 7, 7}};
    logic [7:0] chunk[5];
    logic [7:0] index;
    for (int j = 0; j < 5; j++) begin
      chunk[j] = key[8 * j + 8 +: 8];
    end
    index = key[7:0] ^ reverse_bits(key[55:48]) ^ {3'b000, key[60:56]};
    for (int j = 0; j < 5; j++) begin
      index = index ^ rotate_left(chunk[j], rotation[way][j]);
    end
    if (way > 0) begin
      index = index ^ (chunk[way - 1] >> 1);
    end
    return index;
  endfunction

  // classification key of a frame
  function automatic logic [60:0] frame_key(input frame_t frame);
    return {frame.vlan_tagged, frame.vlan_tagged ? frame.vid : 12'h000, frame.dmac};
  endfunction

  // lengths from 32 to 2,000 bytes, short ones most often
  function automatic int random_length(inout logic [31:0] state);
    state = next_random(state);
    case (state % 8)
      0, 1, 2: return 32 + int'((state >> 8) % 40);
      3, 4: return 64 + int'((state >> 8) % 200);
      5, 6: return 264 + int'((state >> 8) % 1000);
      default: return 1264 + int'((state >> 8) % 737);
    endcase
  endfunction

  // channel set of a group in the runs: eight SC-QAM channels and one OFDM channel
  function automatic logic [33:0] group_channels(input int group);
    logic [33:0] channels;
    channels = '0;
    for (int c = 0; c < 8; c++) begin
      channels[8 * (group % 4) + c] = 1'b1;
    end
    channels[32 + group % 2] = 1'b1;
    return channels;
  endfunction

  // ring message header
  function automatic logic [31:0] ring_header(input logic [1:0] command, input logic [2:0] node,
                                              input logic [15:0] address);
    return {command, node, 1'b0, 2'b00, 8'h00, address};
  endfunction

endpackage
