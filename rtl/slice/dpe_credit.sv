// Channel credits
module dpe_credit
  import dpe_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       ready,

  // modulator credit pins
  output logic                       mod_credit_init,
  input  logic                       mod_credit_valid,
  input  logic [5:0]                 mod_credit_channel,
  input  logic [7:0]                 mod_credit_blocks,

  // blocks taken by decisions
  input  logic                       take_valid,
  input  logic [5:0]                 take_channel,
  input  logic [5:0]                 take_blocks,

  output logic [CHANNELS-1:0][11:0]  credit
);

  localparam logic [4:0] QUIET_CYCLES = 5'd16;

  logic ready_seen;
  logic [4:0] quiet;
  logic counting;
  logic return_valid;
  logic [5:0] return_channel;
  logic [7:0] return_blocks;
  logic counted;
  logic same_channel;
  logic [13:0] return_sum;
  logic [11:0] return_value;
  logic [11:0] take_value;

  // pulse the credit init once ready rises
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_seen <= 1'b0;
      mod_credit_init <= 1'b0;
    end else begin
      ready_seen <= ready_seen | ready;
      mod_credit_init <= ready & ~ready_seen;
    end
  end

  // Ignore every return for 16 cycles after the pulse, because the
  // modulator's registers may still hold ordinary returns that its free
  // space report will include again.
  always_ff @(posedge clk) begin
    if (reset) begin
      quiet <= '0;
      counting <= 1'b0;
    end else begin
      if (mod_credit_init) begin
        quiet <= QUIET_CYCLES + 5'd1;
      end else if (quiet != 5'd0) begin
        quiet <= quiet - 5'd1;
      end
      counting <= counting | quiet == 5'd1;
    end
  end

  // register returns at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= mod_credit_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_channel <= mod_credit_channel;
    return_blocks <= mod_credit_blocks;
  end

  // count returns from the 17th cycle after the pulse
  assign counted = return_valid && counting && return_channel < 6'(CHANNELS);
  assign same_channel = counted && take_valid && return_channel == take_channel;

  // One return and one take at most in a cycle, so two adders serve every
  // channel. A take on the returned channel applies to the return's sum.
  assign return_sum = {2'b00, credit[return_channel]} + {6'b0, return_blocks} - (same_channel ? {8'b0, take_blocks} : 14'd0);

  // saturate at 4,095 blocks
  assign return_value = return_sum[13:12] != 2'b00 ? 12'hFFF : return_sum[11:0];
  assign take_value = credit[take_channel] - {6'b0, take_blocks};

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic return_hit;
    logic take_hit;
    logic channel_clk;
    logic [11:0] count;

    assign return_hit = counted && return_channel == 6'(c);
    assign take_hit = take_valid && take_channel == 6'(c);

    dpe_clock_gate u_gate (
      .clk(clk),
      .enable(return_hit || take_hit || reset),
      .scan_en(scan_en),
      .gated_clk(channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      if (reset) begin
        count <= '0;
      end else if (return_hit) begin
        count <= return_value;
      end else begin
        count <= take_value;
      end
    end

    assign credit[c] = count;
  end

endmodule
