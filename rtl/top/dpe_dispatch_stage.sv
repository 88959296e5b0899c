// Dispatch stage beside a slice
module dpe_dispatch_stage (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // bus from dispatch
  input  logic        bus_valid,
  input  logic [63:0] bus_data,
  input  logic        bus_start,
  input  logic        bus_end,
  input  logic [10:0] bus_bytes,
  input  logic [7:0]  bus_flow,
  output logic        bus_credit,

  // slice dispatch port
  output logic        disp_valid,
  input  logic        disp_ready,
  output logic [63:0] disp_data,
  output logic        disp_start,
  output logic        disp_end,
  output logic [10:0] disp_bytes,
  output logic [7:0]  disp_flow,

  // slice verdicts, registered back to dispatch
  input  logic        slice_verdict_valid,
  input  logic        slice_verdict_conform,
  output logic        verdict_valid,
  output logic        verdict_conform,

  // slice has left its initialization sweep
  output logic        slice_up
);

  // three words cover the credit loop to dispatch and back
  localparam int WORDS = 3;

  logic [WORDS-1:0][63:0] word_data;
  logic [WORDS-1:0]       word_start;
  logic [WORDS-1:0]       word_end;
  logic [WORDS-1:0][10:0] word_bytes;
  logic [WORDS-1:0][7:0]  word_flow;
  logic [1:0] read;
  logic [1:0] write;
  logic [1:0] count;
  logic take;

  function automatic logic [1:0] next_word(input logic [1:0] word);
    return (word == 2'(WORDS - 1)) ? 2'd0 : word + 2'd1;
  endfunction

  assign take = disp_valid & disp_ready;

  // buffer the bus
  always_ff @(posedge clk) begin
    if (reset) begin
      read <= '0;
      write <= '0;
      count <= '0;
    end else begin
      if (bus_valid) begin
        write <= next_word(write);
      end
      if (take) begin
        read <= next_word(read);
      end
      count <= count + 2'(bus_valid) - 2'(take);
    end
  end

  for (genvar i = 0; i < WORDS; i++) begin : g_word
    logic word_clk;

    dpe_clock_gate u_gate (
      .clk(clk),
      .enable(bus_valid && (write == 2'(i))),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    logic [63:0] data_q;
    logic start_q;
    logic end_q;
    logic [10:0] bytes_q;
    logic [7:0] flow_q;

    always_ff @(posedge word_clk) begin
      data_q <= bus_data;
      start_q <= bus_start;
      end_q <= bus_end;
      bytes_q <= bus_bytes;
      flow_q <= bus_flow;
    end

    assign word_data[i] = data_q;
    assign word_start[i] = start_q;
    assign word_end[i] = end_q;
    assign word_bytes[i] = bytes_q;
    assign word_flow[i] = flow_q;
  end

  // drive the slice pins
  assign disp_valid = (count != 2'd0);

  always_comb begin
    disp_data = '0;
    disp_start = 1'b0;
    disp_end = 1'b0;
    disp_bytes = '0;
    disp_flow = '0;
    for (int i = 0; i < WORDS; i++) begin
      if (read == 2'(i)) begin
        disp_data = word_data[i];
        disp_start = word_start[i];
        disp_end = word_end[i];
        disp_bytes = word_bytes[i];
        disp_flow = word_flow[i];
      end
    end
  end

  // return credits and verdicts
  always_ff @(posedge clk) begin
    if (reset) begin
      bus_credit <= 1'b0;
      verdict_valid <= 1'b0;
      verdict_conform <= 1'b0;
      slice_up <= 1'b0;
    end else begin
      bus_credit <= take;
      verdict_valid <= slice_verdict_valid;
      verdict_conform <= slice_verdict_conform;
      slice_up <= slice_up | disp_ready;
    end
  end

endmodule
