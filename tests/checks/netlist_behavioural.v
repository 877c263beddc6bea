module netlist_behavioural (clk, d, q);
  input clk;
  input d;
  output q;
  wire qn;
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(d), .QN(qn));
  always @(posedge clk) q <= ~qn;
endmodule
