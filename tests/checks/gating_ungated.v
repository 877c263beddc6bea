module gating_pair (clk, en, d, q);
  input clk;
  input en;
  input [1:0] d;
  output [1:0] q;
  wire gclk;
  wire [1:0] qn;
  ICGx1_ASAP7_75t_L u_icg (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_L \q_reg[0]  (.CLK(gclk), .D(d[0]), .QN(qn[0]));
  DFFHQNx1_ASAP7_75t_L \q_reg[1]  (.CLK(gclk), .D(d[1]), .QN(qn[1]));
  INVx1_ASAP7_75t_L u_inv0 (.A(qn[0]), .Y(q[0]));
  INVx1_ASAP7_75t_L u_inv1 (.A(qn[1]), .Y(q[1]));
endmodule

module gating_ungated (clk, ring_clk, en, d, q);
  input clk;
  input ring_clk;
  input en;
  input [7:0] d;
  output [7:0] q;
  wire clk_buffered;
  wire clk_inverted;
  wire clk_restored;
  wire gclk_on;
  wire gclk_alias;
  wire [7:0] qn;

  // gated through a pair of buffers and an inverter pair
  gating_pair u_pair (.clk(clk_restored), .en(en), .d(d[1:0]), .q(q[1:0]));
  BUFx4_ASAP7_75t_L \u_cts.buf_0  (.A(clk), .Y(clk_buffered));
  CKINVDCx5p33_ASAP7_75t_L u_cts_inv (.A(clk_buffered), .Y(clk_inverted));
  INVx2_ASAP7_75t_SL u_cts_inv2 (.A(clk_inverted), .Y(clk_restored));

  // an always-on gate counts as no gate
  ICGx1_ASAP7_75t_L u_icg_on (.CLK(clk), .ENA(1'b1), .SE(1'b0), .GCLK(gclk_on));
  assign gclk_alias = gclk_on;
  SDFHx1_ASAP7_75t_L u_flop2 (.CLK(gclk_alias), .D(d[2]), .SE(1'b0), .SI(1'b0), .QN(qn[2]));

  // straight from the ports
  DFFHQNx1_ASAP7_75t_L u_flop3 (.CLK(clk), .D(d[3]), .QN(qn[3]));
  DFFHQNx1_ASAP7_75t_L u_flop4 (.CLK(clk_buffered), .D(d[4]), .QN(qn[4]));
  DFFHQNx2_ASAP7_75t_L u_flop5 (.CLK(ring_clk), .D(d[5]), .QN(qn[5]));
  DFFHQNx1_ASAP7_75t_SL u_flop6 (.CLK(ring_clk), .D(d[6]), .QN(qn[6]));
  DHLx1_ASAP7_75t_L u_lockup (.CLK(clk), .D(qn[6]), .Q(qn[7]));
  INVx1_ASAP7_75t_L u_inv2 (.A(qn[2]), .Y(q[2]));
  INVx1_ASAP7_75t_L u_inv3 (.A(qn[3]), .Y(q[3]));
  INVx1_ASAP7_75t_L u_inv4 (.A(qn[4]), .Y(q[4]));
  INVx1_ASAP7_75t_L u_inv5 (.A(qn[5]), .Y(q[5]));
  INVx1_ASAP7_75t_L u_inv6 (.A(qn[6]), .Y(q[6]));
  assign q[7] = qn[7];
endmodule
