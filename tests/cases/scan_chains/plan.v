module top(clk, scan_en, scan_in, scan_out);
  input clk;
  wire clk;
  input scan_en;
  wire scan_en;
  input [2:0] scan_in;
  wire [2:0] scan_in;
  output [2:0] scan_out;
  wire [2:0] scan_out;
  wire [4:0] q;
  DFFHQNx1_ASAP7_75t_R \q_reg[0]$_DFF_P_  (
    .CLK(clk),
    .D(q[4]),
    .QN(q[0])
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[1]$_DFF_P_  (
    .CLK(clk),
    .D(q[0]),
    .QN(q[1])
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[2]$_DFF_P_  (
    .CLK(clk),
    .D(q[1]),
    .QN(q[2])
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[3]$_DFF_P_  (
    .CLK(clk),
    .D(q[2]),
    .QN(q[3])
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[4]$_DFF_P_  (
    .CLK(clk),
    .D(q[3]),
    .QN(q[4])
  );
  TIELOx1_ASAP7_75t_R tie (
    .L(scan_out[0])
  );
  blk \gen_block[0].u_block  (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in[2:1]),
    .scan_out(scan_out[2:1])
  );
endmodule
