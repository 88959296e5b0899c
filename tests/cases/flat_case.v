// Flat timing and clock case: a slow path into u_block0, a late clock into u_block1

module case_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire captured;

  DFFHQNx1_ASAP7_75t_R take (.CLK(clk), .D(d), .QN(captured));
  DFFHQNx1_ASAP7_75t_R give (.CLK(clk), .D(captured), .QN(q));
endmodule

module case_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire taken;
  wire [1:0] block_q;
  wire [24:0] slow;
  wire [8:0] late_clk;

  DFFHQNx1_ASAP7_75t_R take (.CLK(clk), .D(d), .QN(taken));
  DFFHQNx1_ASAP7_75t_R give (.CLK(clk), .D(block_q[1]), .QN(q));
  INVx1_ASAP7_75t_R slow_0 (.A(taken), .Y(slow[0]));
  INVx1_ASAP7_75t_R slow_1 (.A(slow[0]), .Y(slow[1]));
  INVx1_ASAP7_75t_R slow_2 (.A(slow[1]), .Y(slow[2]));
  INVx1_ASAP7_75t_R slow_3 (.A(slow[2]), .Y(slow[3]));
  INVx1_ASAP7_75t_R slow_4 (.A(slow[3]), .Y(slow[4]));
  INVx1_ASAP7_75t_R slow_5 (.A(slow[4]), .Y(slow[5]));
  INVx1_ASAP7_75t_R slow_6 (.A(slow[5]), .Y(slow[6]));
  INVx1_ASAP7_75t_R slow_7 (.A(slow[6]), .Y(slow[7]));
  INVx1_ASAP7_75t_R slow_8 (.A(slow[7]), .Y(slow[8]));
  INVx1_ASAP7_75t_R slow_9 (.A(slow[8]), .Y(slow[9]));
  INVx1_ASAP7_75t_R slow_10 (.A(slow[9]), .Y(slow[10]));
  INVx1_ASAP7_75t_R slow_11 (.A(slow[10]), .Y(slow[11]));
  INVx1_ASAP7_75t_R slow_12 (.A(slow[11]), .Y(slow[12]));
  INVx1_ASAP7_75t_R slow_13 (.A(slow[12]), .Y(slow[13]));
  INVx1_ASAP7_75t_R slow_14 (.A(slow[13]), .Y(slow[14]));
  INVx1_ASAP7_75t_R slow_15 (.A(slow[14]), .Y(slow[15]));
  INVx1_ASAP7_75t_R slow_16 (.A(slow[15]), .Y(slow[16]));
  INVx1_ASAP7_75t_R slow_17 (.A(slow[16]), .Y(slow[17]));
  INVx1_ASAP7_75t_R slow_18 (.A(slow[17]), .Y(slow[18]));
  INVx1_ASAP7_75t_R slow_19 (.A(slow[18]), .Y(slow[19]));
  INVx1_ASAP7_75t_R slow_20 (.A(slow[19]), .Y(slow[20]));
  INVx1_ASAP7_75t_R slow_21 (.A(slow[20]), .Y(slow[21]));
  INVx1_ASAP7_75t_R slow_22 (.A(slow[21]), .Y(slow[22]));
  INVx1_ASAP7_75t_R slow_23 (.A(slow[22]), .Y(slow[23]));
  INVx1_ASAP7_75t_R slow_24 (.A(slow[23]), .Y(slow[24]));
  BUFx2_ASAP7_75t_R late_0 (.A(clk), .Y(late_clk[0]));
  BUFx2_ASAP7_75t_R late_1 (.A(late_clk[0]), .Y(late_clk[1]));
  BUFx2_ASAP7_75t_R late_2 (.A(late_clk[1]), .Y(late_clk[2]));
  BUFx2_ASAP7_75t_R late_3 (.A(late_clk[2]), .Y(late_clk[3]));
  BUFx2_ASAP7_75t_R late_4 (.A(late_clk[3]), .Y(late_clk[4]));
  BUFx2_ASAP7_75t_R late_5 (.A(late_clk[4]), .Y(late_clk[5]));
  BUFx2_ASAP7_75t_R late_6 (.A(late_clk[5]), .Y(late_clk[6]));
  BUFx2_ASAP7_75t_R late_7 (.A(late_clk[6]), .Y(late_clk[7]));
  BUFx2_ASAP7_75t_R late_8 (.A(late_clk[7]), .Y(late_clk[8]));
  case_block u_block0 (.clk(clk), .d(slow[24]), .q(block_q[0]));
  case_block u_block1 (.clk(late_clk[8]), .d(block_q[0]), .q(block_q[1]));
endmodule
