module blk (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire q0;

  SDFHx1_ASAP7_75t_R r0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q0), .QN(scan_out[0]));
endmodule

module top (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [2:0] q;

  SDFHx1_ASAP7_75t_R r0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(q[0]));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q[0]), .QN(q[1]));
  SDFHx1_ASAP7_75t_R r2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q[1]), .QN(q[2]));
  SDFHx1_ASAP7_75t_R r3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q[2]), .QN(scan_out[0]));
  blk \gen_block[0].u_block (.clk(clk), .scan_en(scan_en), .scan_in(scan_in[1]), .scan_out(scan_out[1]));
endmodule
