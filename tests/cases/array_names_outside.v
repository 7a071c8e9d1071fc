module \leaf$top.u_a (clk);
  input clk;
  DFFHQNx1_ASAP7_75t_L \arr[0][0]_reg  (
    .CLK(clk)
  );
  DFFHQNx1_ASAP7_75t_L \arr[0][4]_reg  (
    .CLK(clk)
  );
  DFFHQNx1_ASAP7_75t_L \arr[1][6]_reg  (
    .CLK(clk)
  );
  DFFHQNx1_ASAP7_75t_L \plain[1][2]_reg  (
    .CLK(clk)
  );
endmodule
module top(clk);
  input clk;
  DFFHQNx1_ASAP7_75t_L \top_arr[0][3]_reg  (
    .CLK(clk)
  );
  \leaf$top.u_a  u_a (
    .clk(clk)
  );
endmodule
