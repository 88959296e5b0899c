// Lockup latch case: a latch that drives a register's data input

module lockup_case (clk, d, q);
  input clk;
  input d;
  output q;
  wire launched;
  wire held;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(launched));
  DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(clk), .D(launched), .Q(held));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(held), .QN(q));
endmodule
