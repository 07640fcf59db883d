module wateree (clk, d, q);
  input clk;
  input d;
  output q;
  wire [4:0] chain;
  lane_engine u_le0 (.clk(clk), .d(d), .q(chain[0]));
  lane_engine u_le1 (.clk(clk), .d(chain[0]), .q(chain[1]));
  lane_engine u_le2 (.clk(clk), .d(chain[1]), .q(chain[2]));
  lane_engine u_le3 (.clk(clk), .d(chain[2]), .q(chain[3]));
  vl_arbiter u_va (.clk(clk), .d(chain[3]), .q(chain[4]));
  BUFx2_ASAP7_75t_R out_buffer (.A(chain[4]), .Y(q));
endmodule
