// Dispatch stage beside a slice
module dpe_dispatch_stage (
  input  logic        clk,
  input  logic        reset,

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

  always_ff @(posedge clk) begin
    for (int i = 0; i < WORDS; i++) begin
      if (bus_valid && (write == 2'(i))) begin
        word_data[i] <= bus_data;
        word_start[i] <= bus_start;
        word_end[i] <= bus_end;
        word_bytes[i] <= bus_bytes;
        word_flow[i] <= bus_flow;
      end
    end
  end

  // drive the slice pins
  assign disp_valid = (count != 2'd0);
  assign disp_data = word_data[read];
  assign disp_start = word_start[read];
  assign disp_end = word_end[read];
  assign disp_bytes = word_bytes[read];
  assign disp_flow = word_flow[read];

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
