// Frame FIFO
module dpe_frame_fifo (
  input  logic        clk,
  input  logic        reset,

  // writes from the parser
  output logic [3:0]  tail,
  input  logic        write,
  input  logic [63:0] write_data,
  input  logic        write_start,
  input  logic        write_last,
  input  logic [10:0] write_bytes,
  input  logic        write_done,
  input  logic        write_abort,

  // late faults from the parser
  input  logic        abort_valid,
  input  logic [3:0]  abort_tag,

  // lookup results
  input  logic        result_valid,
  input  logic [3:0]  result_tag,
  input  logic        result_hit,
  input  logic [9:0]  result_flow,

  // space for the words in flight
  output logic        room,

  // head word to dispatch
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_start,
  output logic        head_last,
  output logic [10:0] head_bytes,
  output logic        head_done,
  output logic        head_drop,
  output logic [9:0]  head_flow,
  input  logic        pop
);

endmodule
