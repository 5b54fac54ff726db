// ============================================================================
// clean_macro.v: netlist with the rebanked SRAM only
// ============================================================================

module cpf (clk, addr, rd);
  input clk;
  input [7:0] addr;
  output [255:0] rd;
  fakeram7_64x256 \u_cgt.u_bank0.u_macro  (.clk(clk), .addr_in(addr[7:2]), .rd_out(rd));
endmodule
