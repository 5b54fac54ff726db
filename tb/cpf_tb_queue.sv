// ============================================================================
// cpf_tb_queue.sv: queue head pointers against the oldest entries
// ============================================================================

`timescale 1ns/1ps

module cpf_tb_queue (
  input logic                 clk,
  input logic [15:0]          btb_eligible,
  input logic [15:0]          ind_eligible,
  input logic [15:0][15:0]    older,
  input logic [15:0]          btb_select_q,
  input logic [15:0]          ind_select_q
);

  logic [15:0] btb_oldest;
  logic [15:0] ind_oldest;

  // Each registered head must equal the oldest entry of its kind, as the age
  // compare over every entry gives it, in every cycle
  always @(negedge clk) begin
    for (int e = 0; e < 16; e++) begin
      btb_oldest[e] = btb_eligible[e];
      ind_oldest[e] = ind_eligible[e];
      for (int j = 0; j < 16; j++) begin
        if (btb_eligible[j] && older[j][e])
          btb_oldest[e] = 1'b0;
        if (ind_eligible[j] && older[j][e])
          ind_oldest[e] = 1'b0;
      end
    end

    if (cpf_tb.core_compare_on && (btb_select_q !== btb_oldest || ind_select_q !== ind_oldest)) begin
      $display("QUEUE MISMATCH at %0.2f ns: btb head %h oldest %h, ind head %h oldest %h",
               $realtime, btb_select_q, btb_oldest, ind_select_q, ind_oldest);
      $display("BENCH FAIL: queue head pointer differs from the oldest entry");
      $finish;
    end
  end

endmodule

bind cpf_queue cpf_tb_queue u_heads (
  .clk          (clk),
  .btb_eligible (btb_eligible),
  .ind_eligible (ind_eligible),
  .older        (older),
  .btb_select_q (btb_select_q),
  .ind_select_q (ind_select_q)
);
