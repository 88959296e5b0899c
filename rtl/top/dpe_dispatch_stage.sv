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

endmodule
