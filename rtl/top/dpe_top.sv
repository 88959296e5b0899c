// Packet engine top level
module dpe_top
  import dpe_pkg::*;
(
  // core clock
  input  logic        clk,
  input  logic        rst_n,

  // ingress from the MAC cluster
  input  logic        ingress_valid,
  output logic        ingress_ready,
  input  logic [63:0] ingress_data,
  input  logic        ingress_start,
  input  logic        ingress_end,
  input  logic [10:0] ingress_bytes,

  // modulator port 0
  output logic        mod0_valid,
  output logic [63:0] mod0_data,
  output logic        mod0_start,
  output logic        mod0_end,
  output logic [2:0]  mod0_last_bytes,
  output logic [5:0]  mod0_channel,
  output logic        mod0_credit_init,
  input  logic        mod0_credit_valid,
  input  logic [5:0]  mod0_credit_channel,
  input  logic [7:0]  mod0_credit_blocks,

  // modulator port 1
  output logic        mod1_valid,
  output logic [63:0] mod1_data,
  output logic        mod1_start,
  output logic        mod1_end,
  output logic [2:0]  mod1_last_bytes,
  output logic [5:0]  mod1_channel,
  output logic        mod1_credit_init,
  input  logic        mod1_credit_valid,
  input  logic [5:0]  mod1_credit_channel,
  input  logic [7:0]  mod1_credit_blocks,

  // modulator port 2
  output logic        mod2_valid,
  output logic [63:0] mod2_data,
  output logic        mod2_start,
  output logic        mod2_end,
  output logic [2:0]  mod2_last_bytes,
  output logic [5:0]  mod2_channel,
  output logic        mod2_credit_init,
  input  logic        mod2_credit_valid,
  input  logic [5:0]  mod2_credit_channel,
  input  logic [7:0]  mod2_credit_blocks,

  // modulator port 3
  output logic        mod3_valid,
  output logic [63:0] mod3_data,
  output logic        mod3_start,
  output logic        mod3_end,
  output logic [2:0]  mod3_last_bytes,
  output logic [5:0]  mod3_channel,
  output logic        mod3_credit_init,
  input  logic        mod3_credit_valid,
  input  logic [5:0]  mod3_credit_channel,
  input  logic [7:0]  mod3_credit_blocks,

  // register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

endmodule
