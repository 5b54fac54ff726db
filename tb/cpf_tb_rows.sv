// ============================================================================
// cpf_tb_rows.sv: region buffer rows checked against the model
// ============================================================================

`timescale 1ns/1ps

module cpf_tb_rows (
  input logic            clk,
  input logic [1:0]      row_valid,
  input logic [1:0]      row_dirty,
  input logic [1:0][7:0] row_set,
  input logic            row_lru,
  input logic            head_full,
  input logic [7:0]      head_set,
  input logic [1:0]      row_idle_valid,
  input logic [1:0]      head_in_row,
  input logic            source_row
);

  logic [1:0]      model_valid;
  logic [1:0]      model_dirty;
  logic [1:0][7:0] model_set;
  logic            model_lru;
  logic            same;

  // Both sides are read at the falling edge, after the recorder's registers
  // and the model's blocking updates of the rising edge have settled. The
  // comparison starts with the port comparison, after the first core reset.
  always @(negedge clk) begin
    for (int r = 0; r < 2; r++) begin
      model_valid[r] = cpf_tb.model.row_valid[r];
      model_dirty[r] = cpf_tb.model.row_dirty[r];
      model_set[r]   = cpf_tb.model.row_set[r];
    end
    model_lru = cpf_tb.model.row_lru;

    // set of a valid row only, since a core reset leaves the set as it was
    same = row_valid === model_valid && row_dirty === model_dirty && row_lru === model_lru;
    for (int r = 0; r < 2; r++)
      if (row_valid[r] && row_set[r] !== model_set[r])
        same = 1'b0;

    if (cpf_tb.core_compare_on && !same) begin
      $display("ROWS MISMATCH at %0.2f ns: valid %b dirty %b set %h %h lru %b, model valid %b dirty %b set %h %h lru %b",
               $realtime, row_valid, row_dirty, row_set[1], row_set[0], row_lru, model_valid, model_dirty,
               model_set[1], model_set[0], model_lru);
      $display("BENCH FAIL: region buffer rows differ from the model");
      $finish;
    end
  end

  // The registered set match and row select must equal the comparison that
  // they replace wherever a merge can use them
  logic [1:0] match_now;
  logic       select_now;

  always @(negedge clk) begin
    for (int r = 0; r < 2; r++)
      match_now[r] = row_set[r] == head_set;
    select_now = match_now[1] & row_idle_valid[1];
    if (cpf_tb.core_compare_on && head_full) begin
      for (int r = 0; r < 2; r++)
        if (row_idle_valid[r] && head_in_row[r] !== match_now[r]) begin
          $display("ROWS MISMATCH at %0.2f ns: head set %h, row %0d set %h, registered match %b",
                   $realtime, head_set, r, row_set[r], head_in_row[r]);
          $display("BENCH FAIL: registered set match differs from the row set");
          $finish;
        end
      if (source_row !== select_now) begin
        $display("ROWS MISMATCH at %0.2f ns: merge source row %b, head set %h in row 1 idle %b",
                 $realtime, source_row, head_set, select_now);
        $display("BENCH FAIL: merge source row differs from the row that holds the head set");
        $finish;
      end
    end
  end

endmodule

bind cpf_record cpf_tb_rows u_rows (
  .clk            (clk),
  .row_valid      (row_valid),
  .row_dirty      (row_dirty),
  .row_set        (row_set),
  .row_lru        (row_lru),
  .head_full      (full[0]),
  .head_set       (head_set),
  .row_idle_valid (row_idle_valid),
  .head_in_row    (head_in_row),
  .source_row     (source_row)
);
