// Netlist with one withdrawn gate
module cells_withdrawn (input a, input b, input c, input d, input clk, output q);
  wire n1;
  wire n2;
  NAND4xp25_ASAP7_75t_R u_nand (.A(a), .B(b), .C(c), .D(d), .Y(n1));
  INVx2_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(q));
endmodule
