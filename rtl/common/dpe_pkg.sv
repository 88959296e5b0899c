// Shared sizes and codes
package dpe_pkg;

  // sizing
  parameter int BONDING_GROUPS = 4;
  localparam int GROUP_BITS = 4;
  localparam int FLOWS = 256;
  localparam int CELLS = 256;
  localparam int CHANNELS = 34;
  localparam int SCQAM_CHANNELS = 32;

  // frame limits in bytes
  localparam int MIN_FRAME_BYTES = 32;
  localparam int MAX_FRAME_BYTES = 2000;
  localparam int HEADER_BYTES = 12;

  // ring message header fields
  localparam logic [1:0] RING_CMD_NONE = 2'b00;
  localparam logic [1:0] RING_CMD_READ = 2'b01;
  localparam logic [1:0] RING_CMD_WRITE = 2'b10;

  localparam logic [1:0] RING_STATUS_OK = 2'b00;
  localparam logic [1:0] RING_STATUS_BUSY = 2'b01;
  localparam logic [1:0] RING_STATUS_ERROR = 2'b10;

  // register access status on the clk side
  localparam logic [1:0] CSR_OK = 2'b00;
  localparam logic [1:0] CSR_BUSY = 2'b01;
  localparam logic [1:0] CSR_ERROR = 2'b10;

endpackage
