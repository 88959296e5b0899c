// Netlist with a hold buffer whose output reaches no pin
module hold_unread(clk, a, scan, y);
  input clk;
  input a;
  input scan;
  output y;
  wire _01_;
  wire _02_;
  wire net1;
  wire net2;
  HB1xp67_ASAP7_75t_R hold1 (.A(scan), .Y(net1));
  SDFHx1_ASAP7_75t_R \u_front.data_q$_DFF_P_  (.CLK(clk), .D(a), .SE(scan), .SI(net1), .QN(_01_));
  INVx1_ASAP7_75t_R _10_ (.A(_01_), .Y(y));
  HB1xp67_ASAP7_75t_R hold2 (.A(_01_), .Y(net2));
endmodule
