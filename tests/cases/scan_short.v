// Scan check case: chain 2 skips its second flop

module scan_case (clk, ring_clk, rst_n, ring_rst_n, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input ring_clk;
  input rst_n;
  input ring_rst_n;
  input test_mode;
  input scan_en;
  input [4:0] scan_in;
  output [4:0] scan_out;
  wire [4:0] first_q;
  wire [4:0] second_q;
  wire [4:0] third_q;

  SDFHx1_ASAP7_75t_R first_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first_q[0]));
  SDFHx1_ASAP7_75t_R second_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first_q[0]), .QN(second_q[0]));
  SDFHx1_ASAP7_75t_R third_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(second_q[0]), .QN(third_q[0]));
  SDFHx1_ASAP7_75t_R first_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(first_q[1]));
  SDFHx1_ASAP7_75t_L second_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first_q[1]), .QN(second_q[1]));
  SDFHx1_ASAP7_75t_R third_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(second_q[1]), .QN(third_q[1]));
  SDFHx1_ASAP7_75t_R first_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(first_q[2]));
  SDFHx1_ASAP7_75t_R second_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(second_q[2]));
  SDFHx1_ASAP7_75t_R third_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(second_q[2]), .QN(third_q[2]));
  SDFHx1_ASAP7_75t_R first_3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(first_q[3]));
  SDFHx1_ASAP7_75t_R second_3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first_q[3]), .QN(second_q[3]));
  SDFHx1_ASAP7_75t_R third_3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(second_q[3]), .QN(third_q[3]));
  SDFHx1_ASAP7_75t_R first_4 (.CLK(ring_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(first_q[4]));
  SDFHx1_ASAP7_75t_R second_4 (.CLK(ring_clk), .D(1'b0), .SE(scan_en), .SI(first_q[4]), .QN(second_q[4]));
  SDFHx1_ASAP7_75t_R third_4 (.CLK(ring_clk), .D(1'b0), .SE(scan_en), .SI(second_q[4]), .QN(third_q[4]));
  AND2x2_ASAP7_75t_R gate_0 (.A(third_q[0]), .B(scan_en), .Y(scan_out[0]));
  AND2x2_ASAP7_75t_R gate_1 (.A(third_q[1]), .B(scan_en), .Y(scan_out[1]));
  AND2x2_ASAP7_75t_R gate_2 (.A(third_q[2]), .B(scan_en), .Y(scan_out[2]));
  AND2x2_ASAP7_75t_R gate_3 (.A(third_q[3]), .B(scan_en), .Y(scan_out[3]));
  AND2x2_ASAP7_75t_R gate_4 (.A(third_q[4]), .B(scan_en), .Y(scan_out[4]));
endmodule
