// Channel credits
module dpe_credit
  import dpe_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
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

  logic ready_seen;
  logic counting;
  logic counting_last;
  logic return_valid;
  logic [5:0] return_channel;
  logic [7:0] return_blocks;
  logic [CHANNELS-1:0][13:0] credit_sum;

  // pulse the credit init once ready rises
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_seen <= 1'b0;
      mod_credit_init <= 1'b0;
      counting <= 1'b0;
      counting_last <= 1'b0;
    end else begin
      ready_seen <= ready_seen | ready;
      mod_credit_init <= ready & ~ready_seen;
      counting <= counting | mod_credit_init;
      counting_last <= counting;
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

  // Count a return only if it was at the pins after the init pulse, which
  // is when counting_last was already set.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      credit_sum[c] = {2'b00, credit[c]};
      if (return_valid && counting_last && return_channel == 6'(c)) begin
        credit_sum[c] = credit_sum[c] + {6'b0, return_blocks};
      end
      if (take_valid && take_channel == 6'(c)) begin
        credit_sum[c] = credit_sum[c] - {8'b0, take_blocks};
      end
    end
  end

  // saturate at 4,095 blocks
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (reset) begin
        credit[c] <= '0;
      end else if (credit_sum[c][13:12] != 2'b00) begin
        credit[c] <= 12'hFFF;
      end else begin
        credit[c] <= credit_sum[c][11:0];
      end
    end
  end

endmodule
