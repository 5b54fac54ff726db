// ============================================================================
// scan_se_low.v: eight short chains, one flop never shifting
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

  wire tie_low;
  wire chain0_in;
  wire chain0_a;
  wire chain0_b;
  wire chain1_in;
  wire chain1_a;
  wire chain1_b;
  wire chain2_in;
  wire chain2_a;
  wire chain2_b;
  wire chain2_inverted;
  wire chain3_in;
  wire chain3_a;
  wire chain3_b;
  wire chain4_in;
  wire chain4_a;
  wire chain4_b;
  wire chain5_in;
  wire chain5_a;
  wire chain5_b;
  wire chain6_in;
  wire chain6_a;
  wire chain6_b;
  wire chain7_in;
  wire chain7_a;
  wire chain7_b;
  wire chain7_lockup;

  // Functional outputs held low
  assign line_ready = 1'b0;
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

  // Chain 5 ends on a flop whose scan enable is tied low, so it takes D in shift
  TIELOx1_ASAP7_75t_L tie (.L(tie_low));

  BUFx2_ASAP7_75t_L scan_in_buffer_0 (.A(scan_in[0]), .Y(chain0_in));
  SDFHx1_ASAP7_75t_L flop0a (.CLK(clk), .D(line_valid), .SE(scan_en), .SI(chain0_in), .QN(chain0_a));
  SDFHx1_ASAP7_75t_L flop0b (.CLK(clk), .D(line_valid), .SE(scan_en), .SI(chain0_a), .QN(chain0_b));
  BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(chain0_b), .Y(scan_out[0]));

  BUFx2_ASAP7_75t_L scan_in_buffer_1 (.A(scan_in[1]), .Y(chain1_in));
  SDFHx1_ASAP7_75t_L flop1a (.CLK(clk), .D(line_valid), .SE(scan_en), .SI(chain1_in), .QN(chain1_a));
  SDFHx1_ASAP7_75t_L flop1b (.CLK(clk), .D(line_valid), .SE(scan_en), .SI(chain1_a), .QN(chain1_b));
  BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(chain1_b), .Y(scan_out[1]));

  BUFx2_ASAP7_75t_L scan_in_buffer_2 (.A(scan_in[2]), .Y(chain2_in));
  SDFHx1_ASAP7_75t_L flop2a (.CLK(clk), .D(line_valid), .SE(scan_en), .SI(chain2_in), .QN(chain2_a));
  INVx1_ASAP7_75t_L chain2_inverter (.A(chain2_a), .Y(chain2_inverted));
  SDFHx1_ASAP7_75t_L flop2b (.CLK(clk), .D(line_valid), .SE(scan_en), .SI(chain2_inverted), .QN(chain2_b));
  BUFx2_ASAP7_75t_L scan_out_buffer_2 (.A(chain2_b), .Y(scan_out[2]));

  BUFx2_ASAP7_75t_L scan_in_buffer_3 (.A(scan_in[3]), .Y(chain3_in));
  SDFHx1_ASAP7_75t_L flop3a (.CLK(clk), .D(line_valid), .SE(scan_en), .SI(chain3_in), .QN(chain3_a));
  SDFHx1_ASAP7_75t_L flop3b (.CLK(clk), .D(line_valid), .SE(scan_en), .SI(chain3_a), .QN(chain3_b));
  BUFx2_ASAP7_75t_L scan_out_buffer_3 (.A(chain3_b), .Y(scan_out[3]));

  BUFx2_ASAP7_75t_L scan_in_buffer_4 (.A(scan_in[4]), .Y(chain4_in));
  SDFHx1_ASAP7_75t_L flop4a (.CLK(clk), .D(line_valid), .SE(scan_en), .SI(chain4_in), .QN(chain4_a));
  SDFHx1_ASAP7_75t_L flop4b (.CLK(clk), .D(line_valid), .SE(scan_en), .SI(chain4_a), .QN(chain4_b));
  BUFx2_ASAP7_75t_L scan_out_buffer_4 (.A(chain4_b), .Y(scan_out[4]));

  BUFx2_ASAP7_75t_L scan_in_buffer_5 (.A(scan_in[5]), .Y(chain5_in));
  SDFHx1_ASAP7_75t_L flop5a (.CLK(clk), .D(line_valid), .SE(scan_en), .SI(chain5_in), .QN(chain5_a));
  SDFHx1_ASAP7_75t_L flop5b (.CLK(clk), .D(line_valid), .SE(tie_low), .SI(chain5_a), .QN(chain5_b));
  BUFx2_ASAP7_75t_L scan_out_buffer_5 (.A(chain5_b), .Y(scan_out[5]));

  BUFx2_ASAP7_75t_L scan_in_buffer_6 (.A(scan_in[6]), .Y(chain6_in));
  SDFHx1_ASAP7_75t_L flop6a (.CLK(clk), .D(line_valid), .SE(scan_en), .SI(chain6_in), .QN(chain6_a));
  SDFHx1_ASAP7_75t_L flop6b (.CLK(clk), .D(line_valid), .SE(scan_en), .SI(chain6_a), .QN(chain6_b));
  BUFx2_ASAP7_75t_L scan_out_buffer_6 (.A(chain6_b), .Y(scan_out[6]));

  BUFx2_ASAP7_75t_L scan_in_buffer_7 (.A(scan_in[7]), .Y(chain7_in));
  SDFHx1_ASAP7_75t_L flop7a (.CLK(clk), .D(line_valid), .SE(scan_en), .SI(chain7_in), .QN(chain7_a));
  DLLx1_ASAP7_75t_L scan_lockup_7_1 (.CLK(clk), .D(chain7_a), .Q(chain7_lockup));
  SDFHx1_ASAP7_75t_L flop7b (.CLK(pclk), .D(line_valid), .SE(scan_en), .SI(chain7_lockup), .QN(chain7_b));
  BUFx2_ASAP7_75t_L scan_out_buffer_7 (.A(chain7_b), .Y(scan_out[7]));
endmodule
