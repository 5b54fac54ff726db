// ============================================================================
// unreset_ready.v: line_ready from a flop that no reset reaches
// ============================================================================

module cpf (clk,
    rst_n,
    line_valid,
    line_data,
    line_addr,
    line_offset,
    line_carry,
    look_valid,
    look_target,
    redir_valid,
    redir_pc,
    redir_target,
    redir_kind,
    redir_rvc,
    redir_mispredict,
    redir_parity,
    btb_ready,
    ind_ready,
    pclk,
    presetn,
    paddr,
    psel,
    penable,
    pwrite,
    pwdata,
    pstrb,
    scan_en,
    scan_in,
    line_ready,
    btb_valid,
    btb_pc,
    btb_target,
    btb_far,
    btb_link,
    btb_conf,
    btb_walk,
    btb_parity,
    ind_valid,
    ind_pc,
    ind_target,
    ind_call,
    ind_rvc,
    ind_conf,
    ind_slot,
    ind_parity,
    prdata,
    pready,
    pslverr,
    scan_out);
  input clk;
  input rst_n;
  input line_valid;
  input [511:0] line_data;
  input [41:0] line_addr;
  input [4:0] line_offset;
  input line_carry;
  input look_valid;
  input [47:0] look_target;
  input redir_valid;
  input [46:0] redir_pc;
  input [46:0] redir_target;
  input [2:0] redir_kind;
  input redir_rvc;
  input redir_mispredict;
  input redir_parity;
  input btb_ready;
  input ind_ready;
  input pclk;
  input presetn;
  input [11:0] paddr;
  input psel;
  input penable;
  input pwrite;
  input [31:0] pwdata;
  input [3:0] pstrb;
  input scan_en;
  input [7:0] scan_in;
  output line_ready;
  output btb_valid;
  output [46:0] btb_pc;
  output [46:0] btb_target;
  output btb_far;
  output btb_link;
  output [1:0] btb_conf;
  output btb_walk;
  output btb_parity;
  output ind_valid;
  output [46:0] ind_pc;
  output [46:0] ind_target;
  output ind_call;
  output ind_rvc;
  output [1:0] ind_conf;
  output ind_slot;
  output ind_parity;
  output [31:0] prdata;
  output pready;
  output pslverr;
  output [7:0] scan_out;

  wire ready_q;

  // Outputs held low but for line_ready and the chains
  assign btb_valid  = 1'b0;
  assign btb_pc     = 47'b0;
  assign btb_target = 47'b0;
  assign btb_far    = 1'b0;
  assign btb_link   = 1'b0;
  assign btb_conf   = 2'b0;
  assign btb_walk   = 1'b0;
  assign btb_parity = 1'b0;
  assign ind_valid  = 1'b0;
  assign ind_pc     = 47'b0;
  assign ind_target = 47'b0;
  assign ind_call   = 1'b0;
  assign ind_rvc    = 1'b0;
  assign ind_conf   = 2'b0;
  assign ind_slot   = 1'b0;
  assign ind_parity = 1'b0;
  assign prdata     = 32'b0;
  assign pready     = 1'b0;
  assign pslverr    = 1'b0;
  assign scan_out   = 8'b0;

  // The flop toggles from its start value, which stays unknown
  DFFHQNx1_ASAP7_75t_L ready_flop (.CLK(clk), .D(ready_q), .QN(ready_q));
  BUFx2_ASAP7_75t_L ready_buffer (.A(ready_q), .Y(line_ready));
endmodule
