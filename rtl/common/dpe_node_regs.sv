// Register ring node, clk side

module dpe_node_regs
  import dpe_pkg::*;
#(
  parameter logic [31:0] IDENTITY = 32'h0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             ready,

  // handshake from the ring side
  input  logic             request,
  input  logic             request_write,
  input  logic [15:0]      request_address,
  input  logic [31:0]      request_data,
  output logic             ready_flag,
  output logic             active,
  output logic             acknowledge,
  output logic [31:0]      response_data,
  output logic [1:0]       response_status,

  // unit register ports, unit 0 at 0x0100
  output logic [2:0]       unit_csr_valid,
  output logic             csr_write,
  output logic [7:0]       csr_addr,
  output logic [31:0]      csr_wdata,
  input  logic [2:0]       unit_csr_done,
  input  logic [2:0][31:0] unit_csr_rdata,
  input  logic [2:0][1:0]  unit_csr_status,
  output logic             snapshot
);

  localparam logic [7:0] ADDRESS_IDENTITY = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_SNAPSHOT = 8'h02;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h03;

  logic request_sync;
  logic request_last;
  logic start;
  logic taken;
  logic confirm;
  logic commit;
  logic [7:0] page;
  logic [2:0] selected;
  logic local_access;
  logic local_done;
  logic unit_done;
  logic [31:0] local_rdata;
  logic [1:0] local_status;
  logic [31:0] unit_rdata;
  logic [1:0] unit_status;
  logic [31:0] scratch;

  // Follow the request through a clk reset as well, so that a request held
  // across the reset is never taken as new.
  dpe_sync u_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  always_ff @(posedge clk) begin
    request_last <= request_sync;
  end

  assign start = request_sync && !request_last && ready && !active;

  // copy the request
  always_ff @(posedge clk) begin
    if (start) begin
      csr_write <= request_write;
      page <= request_address[15:8];
      csr_addr <= request_address[7:0];
      csr_wdata <= request_data;
    end
  end

  // Carry out the copy only if the synchronizer shows the request still high
  // at the copy's edge, two cycles later. A ring reset can drop the request
  // before a slow clk sees it rise, and the ring side then writes the next
  // request over the one being copied.
  always_ff @(posedge clk) begin
    if (reset) begin
      taken <= 1'b0;
      confirm <= 1'b0;
    end else begin
      taken <= start;
      confirm <= taken;
    end
  end

  assign commit = confirm && request_sync;

  // one pulse to the addressed unit
  always_ff @(posedge clk) begin
    if (reset) begin
      unit_csr_valid <= '0;
    end else begin
      for (int unit = 0; unit < 3; unit++) begin
        unit_csr_valid[unit] <= commit && page == 8'(unit + 1);
      end
    end
  end

  always_comb begin
    for (int unit = 0; unit < 3; unit++) begin
      selected[unit] = page == 8'(unit + 1);
    end
  end

  // Answer everything outside the units here, the common page and pages
  // that no unit decodes.
  assign local_access = selected == '0;
  assign local_done = commit && local_access;
  assign unit_done = active && !acknowledge && (unit_csr_done & selected) != '0;

  // common registers
  always_comb begin
    local_rdata = '0;
    local_status = CSR_OK;
    if (page != 8'h00) begin
      local_status = CSR_ERROR;
    end else begin
      case (csr_addr)
        ADDRESS_IDENTITY: begin
          local_rdata = IDENTITY;
          local_status = csr_write ? CSR_ERROR : CSR_OK;
        end
        ADDRESS_STATUS: begin
          local_rdata = {31'd0, ready};
          local_status = csr_write ? CSR_ERROR : CSR_OK;
        end
        ADDRESS_SNAPSHOT: begin
          local_rdata = '0;
        end
        ADDRESS_SCRATCH: begin
          local_rdata = scratch;
        end
        default: begin
          local_status = CSR_ERROR;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scratch <= '0;
    end else if (local_done && csr_write && page == 8'h00 && csr_addr == ADDRESS_SCRATCH) begin
      scratch <= csr_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot <= 1'b0;
    end else begin
      snapshot <= local_done && csr_write && page == 8'h00 && csr_addr == ADDRESS_SNAPSHOT && csr_wdata[0];
    end
  end

  // unit answers
  always_comb begin
    unit_rdata = '0;
    unit_status = CSR_OK;
    for (int unit = 0; unit < 3; unit++) begin
      if (selected[unit]) begin
        unit_rdata = unit_csr_rdata[unit];
        unit_status = unit_csr_status[unit];
      end
    end
  end

  // Hold the answer while the acknowledge is high, because the ring side
  // copies it from another clock.
  always_ff @(posedge clk) begin
    if (local_done) begin
      response_data <= local_rdata;
      response_status <= local_status;
    end else if (unit_done) begin
      response_data <= unit_rdata;
      response_status <= unit_status;
    end
  end

  // Run the four-phase handshake. Active rises at the copy, while a request
  // that will be carried out is still high, so the ring side sees it before
  // it can take another request after a ring reset. Active falls without an
  // access when the check fails.
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      acknowledge <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (confirm && !request_sync) begin
      active <= 1'b0;
    end else if (local_done || unit_done) begin
      acknowledge <= 1'b1;
    end else if (acknowledge && !request_sync) begin
      active <= 1'b0;
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_flag <= 1'b0;
    end else begin
      ready_flag <= ready;
    end
  end

endmodule
