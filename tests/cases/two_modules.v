// ============================================================================
// two_modules.v: hierarchical netlist that the counts refuse
// ============================================================================

module cpf_lane (a, y);
  input a;
  output y;
  INVx2_ASAP7_75t_L u_inv (.A(a), .Y(y));
endmodule
module cpf (a, y);
  input a;
  output y;
  cpf_lane u_pick (.a(a), .y(y));
endmodule
