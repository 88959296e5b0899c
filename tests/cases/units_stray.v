// Netlist with one register outside any unit
module units_stray(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  NAND2xp5_ASAP7_75t_R _10_ (.A(a), .B(b), .Y(_01_));
  DFFHQNx1_ASAP7_75t_R \u_front.data_q$_DFF_P_  (.CLK(clk), .D(_01_), .QN(_02_));
  INVx1_ASAP7_75t_R _11_ (.A(_02_), .Y(_03_));
  DFFHQNx1_ASAP7_75t_R \u_queue.data_q$_DFF_P_  (.CLK(clk), .D(_03_), .QN(_04_));
  DFFHQNx1_ASAP7_75t_R \stray_q$_DFF_P_  (.CLK(clk), .D(_04_), .QN(y));
endmodule
