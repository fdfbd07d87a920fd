module top (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [8:0] q;

  SDFHx1_ASAP7_75t_R r0 (.CLK(clk), .D(q[8]), .SE(scan_en), .QN(q[0]));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk), .D(q[0]), .SE(scan_en), .QN(q[1]));
  SDFHx1_ASAP7_75t_R r2 (.CLK(clk), .D(q[1]), .SE(scan_en), .QN(q[2]));
  SDFHx1_ASAP7_75t_R r3 (.CLK(clk), .D(q[2]), .SE(scan_en), .QN(q[3]));
  SDFHx1_ASAP7_75t_R r4 (.CLK(clk), .D(q[3]), .SE(scan_en), .QN(q[4]));
  SDFHx1_ASAP7_75t_R r5 (.CLK(clk), .D(q[4]), .SE(scan_en), .QN(q[5]));
  SDFHx1_ASAP7_75t_R r6 (.CLK(clk), .D(q[5]), .SE(scan_en), .QN(q[6]));
  SDFHx1_ASAP7_75t_R r7 (.CLK(clk), .D(q[6]), .SE(scan_en), .QN(q[7]));
  SDFHx1_ASAP7_75t_R r8 (.CLK(clk), .D(q[7]), .SE(scan_en), .QN(q[8]));
endmodule
