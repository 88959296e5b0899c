// Egress registers
module dpe_egress_regs
  import dpe_pkg::*;
#(
  parameter int GROUPS = BONDING_GROUPS
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic                            init_done,

  // register port
  input  logic                            csr_valid,
  input  logic                            csr_write,
  input  logic [7:0]                      csr_addr,
  input  logic [31:0]                     csr_wdata,
  output logic                            csr_done,
  output logic [31:0]                     csr_rdata,
  output logic [1:0]                      csr_status,
  input  logic                            snapshot,

  // flow table commands
  output logic                            command_valid,
  output logic [1:0]                      command_operation,
  output logic [7:0]                      command_flow,
  output logic [19:0]                     command_dsid,
  output logic [15:0]                     command_sequence,
  output logic [13:0]                     command_quantum,
  input  logic                            command_done,
  input  logic [19:0]                     result_dsid,
  input  logic [15:0]                     result_sequence,
  input  logic [13:0]                     result_quantum,
  input  logic [10:0]                     result_deficit,

  // scheduler settings and state
  output logic [GROUPS-1:0][CHANNELS-1:0] channel_set,
  input  logic [CHANNELS-1:0][11:0]       credit,

  // events counted
  input  logic                            frame_sent,
  input  logic                            word_sent
);

  localparam logic [7:0] ADDRESS_COMMAND = 8'h00;
  localparam logic [7:0] ADDRESS_DSID = 8'h01;
  localparam logic [7:0] ADDRESS_SEQUENCE = 8'h02;
  localparam logic [7:0] ADDRESS_QUANTUM = 8'h03;
  localparam logic [7:0] ADDRESS_DEFICIT = 8'h04;
  localparam logic [7:0] ADDRESS_GROUPS = 8'h05;
  localparam logic [7:0] ADDRESS_CHANNELS = 8'h10;
  localparam logic [7:0] ADDRESS_CREDIT = 8'h40;
  localparam logic [7:0] ADDRESS_FRAMES = 8'h80;
  localparam logic [7:0] ADDRESS_WORDS = 8'h81;
  localparam logic [13:0] QUANTUM_MINIMUM = 14'd2000;

  logic access_valid;
  logic access_write;
  logic [7:0] access_addr;
  logic [31:0] access_wdata;
  logic copy_clk;
  logic busy;
  logic [10:0] deficit;
  logic [1:0][31:0] counter;
  logic [1:0][31:0] counter_copy;
  logic [1:0] counted;

  // decoded access
  logic command_access;
  logic field_access;
  logic channel_access;
  logic credit_access;
  logic [GROUP_BITS-1:0] group_index;
  logic high_half;
  logic [5:0] credit_index;
  logic [1:0] operation;
  logic [1:0] status;
  logic [31:0] read_value;
  logic accept;

  // register the access, to keep the port's wires apart from the decoder
  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= csr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (csr_valid) begin
      access_write <= csr_write;
      access_addr <= csr_addr;
      access_wdata <= csr_wdata;
    end
  end

  assign operation = access_wdata[17:16];
  assign command_access = access_addr == ADDRESS_COMMAND;
  assign field_access = access_addr == ADDRESS_DSID || access_addr == ADDRESS_SEQUENCE || access_addr == ADDRESS_QUANTUM;
  assign channel_access = access_addr >= ADDRESS_CHANNELS && access_addr < ADDRESS_CHANNELS + 8'(2 * GROUPS);
  assign credit_access = access_addr >= ADDRESS_CREDIT && access_addr < ADDRESS_CREDIT + 8'(CHANNELS);
  assign group_index = GROUP_BITS'((access_addr - ADDRESS_CHANNELS) >> 1);
  assign high_half = access_addr[0];
  assign credit_index = 6'(access_addr - ADDRESS_CREDIT);

  // check the access
  always_comb begin
    status = CSR_OK;
    if (access_write) begin
      if (command_access) begin
        if (busy || !init_done) begin
          status = CSR_BUSY;
        end else if (operation == 2'd0 || (operation != 2'd1 && command_quantum < QUANTUM_MINIMUM)) begin
          status = CSR_ERROR;
        end
      end else if (field_access) begin
        if (busy) begin
          status = CSR_BUSY;
        end
      end else if (!channel_access) begin
        status = CSR_ERROR;
      end
    end else begin
      if (!(command_access || field_access || channel_access || credit_access || access_addr == ADDRESS_DEFICIT || access_addr == ADDRESS_GROUPS || access_addr == ADDRESS_FRAMES || access_addr == ADDRESS_WORDS)) begin
        status = CSR_ERROR;
      end
    end
  end

  assign accept = access_valid && access_write && status == CSR_OK;

  // select the read data
  always_comb begin
    read_value = '0;
    if (command_access) begin
      read_value = {busy, 13'b0, command_operation, 8'b0, command_flow};
    end else if (access_addr == ADDRESS_DSID) begin
      read_value = 32'(command_dsid);
    end else if (access_addr == ADDRESS_SEQUENCE) begin
      read_value = 32'(command_sequence);
    end else if (access_addr == ADDRESS_QUANTUM) begin
      read_value = 32'(command_quantum);
    end else if (access_addr == ADDRESS_DEFICIT) begin
      read_value = 32'(deficit);
    end else if (access_addr == ADDRESS_GROUPS) begin
      read_value = 32'(GROUPS);
    end else if (channel_access) begin
      read_value = high_half ? 32'(channel_set[group_index][CHANNELS-1:32]) : channel_set[group_index][31:0];
    end else if (credit_access) begin
      read_value = 32'(credit[credit_index]);
    end else if (access_addr == ADDRESS_FRAMES) begin
      read_value = counter_copy[0];
    end else if (access_addr == ADDRESS_WORDS) begin
      read_value = counter_copy[1];
    end
  end

  // answer two cycles after the access
  always_ff @(posedge clk) begin
    if (reset) begin
      csr_done <= 1'b0;
    end else begin
      csr_done <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      csr_status <= status;
      csr_rdata <= access_write ? access_wdata : read_value;
    end
  end

  // flow table fields and command
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      command_valid <= 1'b0;
      command_operation <= '0;
      command_flow <= '0;
      command_dsid <= '0;
      command_sequence <= '0;
      command_quantum <= '0;
      deficit <= '0;
    end else begin
      command_valid <= accept && command_access;
      if (accept && command_access) begin
        busy <= 1'b1;
        command_operation <= operation;
        command_flow <= access_wdata[7:0];
      end else if (command_done) begin
        busy <= 1'b0;
      end
      if (accept && access_addr == ADDRESS_DSID) begin
        command_dsid <= access_wdata[19:0];
      end
      if (accept && access_addr == ADDRESS_SEQUENCE) begin
        command_sequence <= access_wdata[15:0];
      end
      if (accept && access_addr == ADDRESS_QUANTUM) begin
        command_quantum <= access_wdata[13:0];
      end

      // load the entry read by the last command
      if (command_done && command_operation == 2'd1) begin
        command_dsid <= result_dsid;
        command_sequence <= result_sequence;
        command_quantum <= result_quantum;
        deficit <= result_deficit;
      end
    end
  end

  // channel sets
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (reset) begin
        channel_set[g] <= '0;
      end else if (accept && channel_access && group_index == GROUP_BITS'(g)) begin
        if (high_half) begin
          channel_set[g][CHANNELS-1:32] <= access_wdata[CHANNELS-33:0];
        end else begin
          channel_set[g][31:0] <= access_wdata;
        end
      end
    end
  end

  // count frames and words sent, and copy them on a snapshot
  assign counted = {word_sent, frame_sent};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (reset) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= counter[i] + 32'(counted[i]);
      end
    end
  end

  dpe_clock_gate u_copy_gate (
    .clk(clk),
    .enable(snapshot || reset),
    .scan_en(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (reset) begin
        counter_copy[i] <= '0;
      end else begin
        counter_copy[i] <= counter[i];
      end
    end
  end

endmodule
