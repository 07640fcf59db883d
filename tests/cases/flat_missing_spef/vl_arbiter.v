module vl_arbiter (clk, d, q);
  input clk;
  input d;
  output q;
  wire q_n;
  DFFHQNx1_ASAP7_75t_R flop (.CLK(clk), .D(d), .QN(q_n));
  INVx1_ASAP7_75t_R out_inverter (.A(q_n), .Y(q));
endmodule
