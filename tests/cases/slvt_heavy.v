// ============================================================================
// slvt_heavy.v: netlist with half of its cells SLVT
// ============================================================================

module cpf (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  NAND2x1_ASAP7_75t_SL \u_pick.lane0_sum  (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL \u_pick.lane0_inv  (.A(n1), .Y(n2));
  AND2x2_ASAP7_75t_R \u_pick.lane0_and  (.A(n2), .B(a), .Y(n3));
  DFFHQNx1_ASAP7_75t_L \u_pick.lane0_q[0]$_DFF_P_  (.CLK(clk), .D(n3), .QN(y));
endmodule
