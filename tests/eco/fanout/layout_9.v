// start layout: c loads nine registers
module fanout_top (clk, rst_n, a, b, c, q);
  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  output [8:0] q;
  sg13g2_dfrbpq_1 \r_reg[0] (.D(c), .CLK(clk), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_dfrbpq_1 \r_reg[1] (.D(c), .CLK(clk), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_dfrbpq_1 \r_reg[2] (.D(c), .CLK(clk), .RESET_B(rst_n), .Q(q[2]));
  sg13g2_dfrbpq_1 \r_reg[3] (.D(c), .CLK(clk), .RESET_B(rst_n), .Q(q[3]));
  sg13g2_dfrbpq_1 \r_reg[4] (.D(c), .CLK(clk), .RESET_B(rst_n), .Q(q[4]));
  sg13g2_dfrbpq_1 \r_reg[5] (.D(c), .CLK(clk), .RESET_B(rst_n), .Q(q[5]));
  sg13g2_dfrbpq_1 \r_reg[6] (.D(c), .CLK(clk), .RESET_B(rst_n), .Q(q[6]));
  sg13g2_dfrbpq_1 \r_reg[7] (.D(c), .CLK(clk), .RESET_B(rst_n), .Q(q[7]));
  sg13g2_dfrbpq_1 \r_reg[8] (.D(c), .CLK(clk), .RESET_B(rst_n), .Q(q[8]));
endmodule
