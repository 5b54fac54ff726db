// ============================================================================
// withdrawn_macro.v: netlist with a withdrawn SRAM instance
// ============================================================================

module cpf (clk, addr, rd);
  input clk;
  input [7:0] addr;
  output [255:0] rd;
  wire [255:0] bank;
  fakeram7_64x256 \u_cgt.u_bank0.u_macro  (.clk(clk), .addr_in(addr[7:2]), .rd_out(bank));
  fakeram7_256x256 \u_cgt.u_table.u_macro  (.clk(clk), .addr_in(addr), .rd_out(rd));
endmodule
