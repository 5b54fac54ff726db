// ============================================================================
// reset_x_tb.sv: no unknown output after the minimum resets
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_HALF_NS   = 0.625;
  localparam real PCLK_HALF_NS  = 5.0;
  localparam real PCLK_PHASE_NS = 0.52;
  localparam real RESET_NS      = 45.0;
  localparam real DRIVE_NS      = 0.1;
  localparam int  RUN_CYCLES    = 600;
  localparam int  LINES         = 8;
  localparam int  APB_WAIT_MAX  = 64;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk  = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic         line_valid;
  logic [511:0] line_data;
  logic [41:0]  line_addr;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [3:0]   pstrb;

  logic         line_ready;
  logic         btb_valid;
  logic [46:0]  btb_pc;
  logic [46:0]  btb_target;
  logic         btb_far;
  logic         btb_link;
  logic [1:0]   btb_conf;
  logic         btb_walk;
  logic         btb_parity;
  logic         ind_valid;
  logic [46:0]  ind_pc;
  logic [46:0]  ind_target;
  logic         ind_call;
  logic         ind_rvc;
  logic [1:0]   ind_conf;
  logic         ind_slot;
  logic         ind_parity;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [7:0]   scan_out;

  // Inserts are always taken, and the lookahead and redirect ports stay idle
  cpf dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .line_valid       (line_valid),
    .line_ready       (line_ready),
    .line_data        (line_data),
    .line_addr        (line_addr),
    .line_offset      (5'd0),
    .line_carry       (1'b0),
    .look_valid       (1'b0),
    .look_target      (48'd0),
    .redir_valid      (1'b0),
    .redir_pc         (47'd0),
    .redir_target     (47'd0),
    .redir_kind       (3'd0),
    .redir_rvc        (1'b0),
    .redir_mispredict (1'b0),
    .redir_parity     (1'b0),
    .btb_valid        (btb_valid),
    .btb_ready        (1'b1),
    .btb_pc           (btb_pc),
    .btb_target       (btb_target),
    .btb_far          (btb_far),
    .btb_link         (btb_link),
    .btb_conf         (btb_conf),
    .btb_walk         (btb_walk),
    .btb_parity       (btb_parity),
    .ind_valid        (ind_valid),
    .ind_ready        (1'b1),
    .ind_pc           (ind_pc),
    .ind_target       (ind_target),
    .ind_call         (ind_call),
    .ind_rvc          (ind_rvc),
    .ind_conf         (ind_conf),
    .ind_slot         (ind_slot),
    .ind_parity       (ind_parity),
    .pclk             (pclk),
    .presetn          (presetn),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .pstrb            (pstrb),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // ==========================================================================
  // Unknown outputs at every edge after the reset
  // ==========================================================================

  localparam int OUTPUTS = 21;

  string names [OUTPUTS] = '{"line_ready", "btb_valid", "ind_valid", "pready", "pslverr",
                             "btb_pc", "btb_target", "btb_far", "btb_link", "btb_conf", "btb_walk",
                             "btb_parity", "ind_pc", "ind_target", "ind_call", "ind_rvc", "ind_conf",
                             "ind_slot", "ind_parity", "prdata", "scan_out"};
  localparam int CONTROLS = 5;
  localparam int JUDGED   = 20;

  bit checking = 1'b0;
  int in_reset[OUTPUTS];
  int edges   [OUTPUTS];
  int unknown [OUTPUTS];
  int first   [OUTPUTS];
  int clk_edges;
  int btb_inserts;
  int line_ready_edge = -1;

  // Outputs in the order of names; pready, pslverr and prdata are on pclk
  function automatic bit is_unknown(int index);
    case (index)
      0:  return $isunknown(line_ready);
      1:  return $isunknown(btb_valid);
      2:  return $isunknown(ind_valid);
      3:  return $isunknown(pready);
      4:  return $isunknown(pslverr);
      5:  return $isunknown(btb_pc);
      6:  return $isunknown(btb_target);
      7:  return $isunknown(btb_far);
      8:  return $isunknown(btb_link);
      9:  return $isunknown(btb_conf);
      10: return $isunknown(btb_walk);
      11: return $isunknown(btb_parity);
      12: return $isunknown(ind_pc);
      13: return $isunknown(ind_target);
      14: return $isunknown(ind_call);
      15: return $isunknown(ind_rvc);
      16: return $isunknown(ind_conf);
      17: return $isunknown(ind_slot);
      18: return $isunknown(ind_parity);
      19: return $isunknown(prdata);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  function automatic bit on_pclk(int index);
    return index inside {3, 4, 19};
  endfunction

  task automatic count(int index, bit is_unknown, int edge_number);
    if (!checking) begin
      in_reset[index] += is_unknown;
      return;
    end
    edges[index]++;
    if (is_unknown) begin
      unknown[index]++;
      if (first[index] < 0) begin
        first[index] = edge_number;
      end
    end
  endtask

  // Edges in the reset are counted apart, to show the unknown start
  always @(posedge clk) begin
    clk_edges += checking;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (!on_pclk(index)) begin
        count(index, is_unknown(index), clk_edges);
      end
    end
    if (checking) begin
      if (line_ready === 1'b1 && line_ready_edge < 0) begin
        line_ready_edge = clk_edges;
      end
      if (btb_valid === 1'b1) begin
        btb_inserts++;
      end
    end
  end

  int pclk_edges;
  always @(posedge pclk) begin
    pclk_edges += checking;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (on_pclk(index)) begin
        count(index, is_unknown(index), pclk_edges);
      end
    end
  end

  // ==========================================================================
  // APB transfers and lines
  // ==========================================================================

  localparam int APB_TRANSFERS = 5;

  int apb_done = 0;

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge pclk);
    #(DRIVE_NS);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    pstrb   = write ? 4'b0011 : 4'b0000;
    @(posedge pclk);
    #(DRIVE_NS);
    penable = 1'b1;
    waited = 0;
    while (pready !== 1'b1 && waited < APB_WAIT_MAX) begin
      @(posedge pclk);
      #(DRIVE_NS);
      waited++;
    end
    if (pready === 1'b1) begin
      apb_done++;
    end
    $display("apb %s 0x%03h: prdata 0x%08h pslverr %b after %0d waits", write ? "write" : "read ",
             address, prdata, pslverr, waited);
    @(posedge pclk);
    #(DRIVE_NS);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // A call (jal ra) in parcel 0 of each line, so that the BTB port is offered inserts
  task automatic offer_lines();
    for (int i = 0; i < LINES; i++) begin
      @(posedge clk);
      #(DRIVE_NS);
      line_valid = 1'b1;
      line_addr  = 42'h1000 + 42'(4 * i);
      line_data  = '0;
      line_data[31:0] = 32'h0000_00ef;
      do begin
        @(posedge clk);
      end while (line_ready !== 1'b1);
      #(DRIVE_NS);
      line_valid = 1'b0;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int failed;

    foreach (first[index]) begin
      first[index] = -1;
    end
    rst_n      = 1'b0;
    presetn    = 1'b0;
    line_valid = 1'b0;
    line_data  = '0;
    line_addr  = '0;
    psel       = 1'b0;
    penable    = 1'b0;
    pwrite     = 1'b0;
    paddr      = '0;
    pwdata     = '0;
    pstrb      = '0;

    // Both resets for their minimum length, with both clocks running
    #(RESET_NS);
    rst_n    = 1'b1;
    presetn  = 1'b1;
    checking = 1'b1;

    fork
      begin
        repeat (4) @(posedge pclk);
        apb(1'b0, 12'h000, 32'h0);
        apb(1'b1, 12'h004, 32'h0000_011f);
        apb(1'b0, 12'h008, 32'h0);
        apb(1'b0, 12'h100, 32'h0);
        apb(1'b0, 12'h00c, 32'h0);
      end
      begin
        wait (line_ready === 1'b1);
        offer_lines();
      end
      begin
        repeat (RUN_CYCLES) @(posedge clk);
      end
    join_any
    wait (clk_edges >= RUN_CYCLES);
    checking = 1'b0;

    // ========================================================================
    // Report
    // ========================================================================

    failed = 0;
    $display("%10s %7s %8s %6s %8s %10s", "output", "kind", "in reset", "edges", "unknown", "first edge");
    foreach (names[index]) begin
      string kind;
      kind = index < CONTROLS ? "control" : index < JUDGED ? "payload" : "report";
      $display("%10s %7s %8d %6d %8d %10s", names[index], kind, in_reset[index], edges[index], unknown[index],
               first[index] < 0 ? "none" : $sformatf("%0d", first[index]));
      if (index < JUDGED && (unknown[index] != 0 || edges[index] == 0)) begin
        failed++;
      end
    end
    if (line_ready_edge < 0) begin
      $display("line_ready never rose, %0d BTB inserts offered", btb_inserts);
    end else begin
      $display("line_ready rose at edge %0d, %0d BTB inserts offered", line_ready_edge, btb_inserts);
    end
    $display("%0d of %0d APB transfers ended", apb_done, APB_TRANSFERS);
    if (failed != 0 || apb_done != APB_TRANSFERS) begin
      $display("XCHECK FAIL: %0d outputs unknown or unchecked after the reset, %0d of %0d APB transfers ended",
               failed, apb_done, APB_TRANSFERS);
      $error("unknown outputs or unfinished transfers");
    end else begin
      $display("XCHECK PASS: %0d clk and %0d pclk edges after the reset, no output unknown", clk_edges, pclk_edges);
    end
    $finish;
  end

endmodule
