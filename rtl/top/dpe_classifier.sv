// Flow classifier
module dpe_classifier
  import dpe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  output logic        init_done,

  // lookup request
  input  logic        lookup_valid,
  input  logic [60:0] lookup_key,
  input  logic [3:0]  lookup_tag,

  // lookup result
  output logic        result_valid,
  output logic [3:0]  result_tag,
  output logic        result_hit,
  output logic [9:0]  result_flow,

  // registers
  input  logic        csr_valid,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_done,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_status,
  input  logic        snapshot
);

  localparam int WAYS = 4;
  localparam int OVERFLOW_ENTRIES = 40;
  localparam logic [2:0] OVERFLOW_TABLE = 3'd4;

  // Left rotation of chunks c0 to c4 in each way, {c4, c3, c2, c1, c0}
  localparam logic [3:0][14:0] ROTATION = {
    {3'd7, 3'd7, 3'd2, 3'd5, 3'd0},
    {3'd2, 3'd1, 3'd6, 3'd3, 3'd0},
    {3'd5, 3'd3, 3'd2, 3'd1, 3'd0},
    15'd0
  };

  // Index of a key in one way: key[7:0] XOR the chunks of key[60:8], rotated
  // per way, XOR one chunk shifted right in ways 1 to 3 to break the chunks'
  // parity, which rotations alone keep equal in every way.
  function automatic logic [7:0] way_index(input int way, input logic [60:0] key);
    logic [6:0][7:0] chunk;
    logic [7:0] index;
    int amount;
    for (int j = 0; j < 6; j++) begin
      chunk[j] = key[8*j+8 +: 8];
    end
    chunk[6] = {3'd0, key[60:56]};
    index = key[7:0] ^ chunk[6];
    for (int j = 0; j < 5; j++) begin
      amount = int'(ROTATION[way][3*j +: 3]);
      index = index ^ 8'(chunk[j] << amount) ^ 8'(chunk[j] >> (8 - amount));
    end
    for (int b = 0; b < 8; b++) begin
      index[b] = index[b] ^ chunk[5][7 - b];
    end
    if (way > 0) begin
      index = index ^ (chunk[way - 1] >> 1);
    end
    return index;
  endfunction

  // sweep every entry after reset
  logic [8:0] sweep;
  logic sweeping;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep <= '0;
    end else if (!sweep[8]) begin
      sweep <= sweep + 9'd1;
    end
  end

  assign sweeping = !sweep[8];
  assign init_done = sweep[8];

  // ring data and command registers
  logic [60:0] key_data;
  logic        entry_valid;
  logic [9:0]  entry_flow;
  logic        command_busy;
  logic        command_write;
  logic [2:0]  command_table;
  logic [7:0]  command_index;
  logic        read_wait;
  logic        ring_go;

  // a way command takes a cycle that no lookup uses
  assign ring_go = command_busy & !read_wait & !lookup_valid;

  // ways
  logic [WAYS-1:0][63:0] way_rdata;
  logic [WAYS-1:0][7:0] lookup_index;
  logic [WAYS-1:0][7:0] data_index;
  logic [WAYS-1:0][60:0] read_key;
  logic [63:0] way_wdata;

  // The data registers stay 0 until the sweep ends, because the register
  // port answers busy until then, so the sweep writes them as its zeros.
  assign way_wdata = {entry_valid, key_data[60:8], entry_flow};

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic way_ce;
    logic way_we;
    logic way_command;
    logic [7:0] way_addr;

    assign lookup_index[w] = way_index(w, lookup_key);
    assign data_index[w] = way_index(w, key_data);
    assign read_key[w] = {way_rdata[w][62:10], way_index(w, {way_rdata[w][62:10], command_index})};

    assign way_command = ring_go & (command_table == 3'(w));
    assign way_ce = sweeping | lookup_valid | way_command;
    assign way_we = sweeping | (way_command & command_write);
    assign way_addr = sweeping ? sweep[7:0] : (lookup_valid ? lookup_index[w] : command_index);

    sram_256x64 u_way (
      .clk(clk),
      .ce(way_ce),
      .we(way_we),
      .addr(way_addr),
      .wdata(way_wdata),
      .rdata(way_rdata[w])
    );
  end

  // overflow table
  logic [OVERFLOW_ENTRIES-1:0] overflow_valid;
  logic [OVERFLOW_ENTRIES-1:0][60:0] overflow_key;
  logic [OVERFLOW_ENTRIES-1:0][9:0] overflow_flow;
  logic        overflow_read_valid;
  logic [60:0] overflow_read_key;
  logic [9:0]  overflow_read_flow;

  // compare the overflow table
  logic        first_valid;
  logic [60:0] first_key;
  logic [3:0]  first_tag;
  logic        overflow_hit;
  logic [9:0]  overflow_match_flow;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= lookup_valid;
    end
  end

  logic first_clk;

  dpe_clock_gate u_first_gate (
    .clk(clk),
    .enable(lookup_valid),
    .scan_en(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_key <= lookup_key;
    first_tag <= lookup_tag;
  end

  always_comb begin
    overflow_hit = 1'b0;
    overflow_match_flow = '0;
    for (int i = OVERFLOW_ENTRIES - 1; i >= 0; i--) begin
      if (overflow_valid[i] && (overflow_key[i] == first_key)) begin
        overflow_hit = 1'b1;
        overflow_match_flow = overflow_flow[i];
      end
    end
  end

  // register the read data
  logic        second_valid;
  logic [52:0] second_rest;
  logic [3:0]  second_tag;
  logic        second_overflow_hit;
  logic [9:0]  second_overflow_flow;
  logic [WAYS-1:0][63:0] second_rdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  logic second_clk;

  dpe_clock_gate u_second_gate (
    .clk(clk),
    .enable(first_valid),
    .scan_en(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_rest <= first_key[60:8];
    second_tag <= first_tag;
    second_overflow_hit <= overflow_hit;
    second_overflow_flow <= overflow_match_flow;
    second_rdata <= way_rdata;
  end

  // compare the ways, first hit wins
  logic       way_hit;
  logic [9:0] way_flow;

  always_comb begin
    way_hit = 1'b0;
    way_flow = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (second_rdata[w][63] && (second_rdata[w][62:10] == second_rest)) begin
        way_hit = 1'b1;
        way_flow = second_rdata[w][9:0];
      end
    end
  end

  logic result_overflow;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_hit <= 1'b0;
      result_overflow <= 1'b0;
    end else begin
      result_valid <= second_valid;
      result_hit <= second_valid & (way_hit | second_overflow_hit);
      result_overflow <= second_valid & !way_hit & second_overflow_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (second_valid) begin
      result_tag <= second_tag;
      result_flow <= way_hit ? way_flow : second_overflow_flow;
    end
  end

  // count hits and misses
  logic [31:0] hits_count;
  logic [31:0] misses_count;
  logic [31:0] overflow_count;

  dpe_event_counter u_hits (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .event_valid(result_valid & result_hit),
    .snapshot(snapshot),
    .value(hits_count)
  );

  dpe_event_counter u_misses (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .event_valid(result_valid & !result_hit),
    .snapshot(snapshot),
    .value(misses_count)
  );

  dpe_event_counter u_overflow (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .event_valid(result_overflow),
    .snapshot(snapshot),
    .value(overflow_count)
  );

  // decode register accesses
  logic csr_busy;
  logic command_bad;
  logic [2:0] new_table;
  logic [7:0] new_index;
  logic [5:0] overflow_index;

  assign csr_busy = sweeping | command_busy;
  assign new_table = csr_wdata[10:8];
  assign new_index = csr_wdata[7:0];
  assign command_bad = (new_table > OVERFLOW_TABLE) | ((new_table == OVERFLOW_TABLE) & (new_index >= 8'(OVERFLOW_ENTRIES)));
  assign overflow_index = new_index[5:0];

  logic take_write;
  assign take_write = csr_valid & csr_write & !csr_busy;

  // load the data registers from the ring or from a read
  always_ff @(posedge clk) begin
    if (reset) begin
      key_data <= '0;
      entry_valid <= 1'b0;
      entry_flow <= '0;
    end else if (read_wait) begin
      key_data <= read_key[command_table[1:0]];
      entry_valid <= way_rdata[command_table[1:0]][63];
      entry_flow <= way_rdata[command_table[1:0]][9:0];
    end else if (take_write) begin
      case (csr_addr)
        8'h00: key_data[31:0] <= csr_wdata;
        8'h01: key_data[60:32] <= csr_wdata[28:0];
        8'h02: begin
          entry_valid <= csr_wdata[31];
          entry_flow <= csr_wdata[9:0];
        end
        8'h03: begin
          if (!command_bad && (new_table == OVERFLOW_TABLE) && !csr_wdata[16]) begin
            key_data <= overflow_read_key;
            entry_valid <= overflow_read_valid;
            entry_flow <= overflow_read_flow;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // take and finish commands
  always_ff @(posedge clk) begin
    if (reset) begin
      command_busy <= 1'b0;
      command_write <= 1'b0;
      command_table <= '0;
      command_index <= '0;
      read_wait <= 1'b0;
    end else if (take_write && (csr_addr == 8'h03) && !command_bad) begin
      command_busy <= (new_table != OVERFLOW_TABLE);
      command_write <= csr_wdata[16];
      command_table <= new_table;
      command_index <= new_index;
    end else if (ring_go) begin
      command_busy <= !command_write;
      read_wait <= !command_write;
    end else if (read_wait) begin
      command_busy <= 1'b0;
      read_wait <= 1'b0;
    end
  end

  // write overflow entries from the register port
  logic overflow_write;

  assign overflow_write = take_write && (csr_addr == 8'h03) && !command_bad && (new_table == OVERFLOW_TABLE) && csr_wdata[16];

  for (genvar i = 0; i < OVERFLOW_ENTRIES; i++) begin : g_overflow
    logic entry_clk;

    dpe_clock_gate u_gate (
      .clk(clk),
      .enable(reset | (overflow_write && (overflow_index == 6'(i)))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic valid_q;
    logic [60:0] key_q;
    logic [9:0] flow_q;

    // Only the valid bit is reset, and reads mask the rest with it, which
    // spares a reset gate on each of the entry's 71 other bits.
    always_ff @(posedge entry_clk) begin
      valid_q <= !reset & entry_valid;
      key_q <= key_data;
      flow_q <= entry_flow;
    end

    assign overflow_valid[i] = valid_q;
    assign overflow_key[i] = key_q;
    assign overflow_flow[i] = flow_q;
  end

  // read an overflow entry, 0 when invalid
  always_comb begin
    overflow_read_valid = 1'b0;
    overflow_read_key = '0;
    overflow_read_flow = '0;
    for (int i = 0; i < OVERFLOW_ENTRIES; i++) begin
      if ((overflow_index == 6'(i)) && overflow_valid[i]) begin
        overflow_read_valid = 1'b1;
        overflow_read_key = overflow_key[i];
        overflow_read_flow = overflow_flow[i];
      end
    end
  end

  // answer the register port
  always_ff @(posedge clk) begin
    if (reset) begin
      csr_done <= 1'b0;
      csr_status <= CSR_OK;
      csr_rdata <= '0;
    end else begin
      csr_done <= csr_valid;
      csr_status <= CSR_OK;
      csr_rdata <= '0;
      if (csr_valid) begin
        if (csr_write) begin
          case (csr_addr)
            8'h00, 8'h01, 8'h02: begin
              if (csr_busy) begin
                csr_status <= CSR_BUSY;
              end
            end
            8'h03: begin
              if (csr_busy) begin
                csr_status <= CSR_BUSY;
              end else if (command_bad) begin
                csr_status <= CSR_ERROR;
              end
            end
            default: csr_status <= CSR_ERROR;
          endcase
        end else if (sweeping) begin
          csr_status <= CSR_BUSY;
        end else begin
          case (csr_addr)
            8'h00: csr_rdata <= key_data[31:0];
            8'h01: csr_rdata <= {3'd0, key_data[60:32]};
            8'h02: csr_rdata <= {entry_valid, 21'd0, entry_flow};
            8'h03: csr_rdata <= {command_busy, 14'd0, command_write, 5'd0, command_table, command_index};
            8'h04: csr_rdata <= data_index;
            8'h10: csr_rdata <= hits_count;
            8'h11: csr_rdata <= misses_count;
            8'h12: csr_rdata <= overflow_count;
            default: csr_status <= CSR_ERROR;
          endcase
        end
      end
    end
  end

endmodule
