// ============================================================================
// scan_shift_tb.sv: shift patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS    = 8;
  localparam real HALF_NS   = 5.0;
  localparam int  SHOW_MAX  = 5;
  localparam int  PATTERNS  = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic       clk  = 1'b0;
  logic       pclk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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

  // Shift mode: scan_en high, resets inactive, functional inputs low
  cpf dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .line_valid       (1'b0),
    .line_ready       (line_ready),
    .line_data        (512'd0),
    .line_addr        (42'd0),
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
    .btb_ready        (1'b0),
    .btb_pc           (btb_pc),
    .btb_target       (btb_target),
    .btb_far          (btb_far),
    .btb_link         (btb_link),
    .btb_conf         (btb_conf),
    .btb_walk         (btb_walk),
    .btb_parity       (btb_parity),
    .ind_valid        (ind_valid),
    .ind_ready        (1'b0),
    .ind_pc           (ind_pc),
    .ind_target       (ind_target),
    .ind_call         (ind_call),
    .ind_rvc          (ind_rvc),
    .ind_conf         (ind_conf),
    .ind_slot         (ind_slot),
    .ind_parity       (ind_parity),
    .pclk             (pclk),
    .presetn          (1'b1),
    .paddr            (12'd0),
    .psel             (1'b0),
    .penable          (1'b0),
    .pwrite           (1'b0),
    .pwdata           (32'd0),
    .pstrb            (4'd0),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Chain lengths and patterns
  // ==========================================================================

  int length [CHAINS];
  int lockups[CHAINS];
  bit invert [CHAINS];
  int longest;
  int segment;
  int cycles;
  bit stream [CHAINS][$];

  // Each chain gets its own phase of the alternating segment, its own place
  // of the walking one and its own seed of the random segment, so that a
  // crossed or shorted chain shows as well as a short or long one.
  task automatic build_streams();
    bit [15:0] lfsr;
    for (int k = 0; k < CHAINS; k++) begin
      lfsr = 16'hace1 ^ 16'(k * 16'h1111);
      for (int i = 0; i < cycles; i++) begin
        int part = i / segment;
        int offset = i % segment;
        bit value;
        case (part)
          0:       value = bit'((offset + k) % 2);
          1:       value = (offset == 8 * k + 3);
          default: begin
            value = lfsr[0];
            lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
          end
        endcase
        stream[k].push_back(value);
      end
    end
  endtask

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int checked   [CHAINS];
  int mismatches[CHAINS];
  int unknown   [CHAINS];

  initial begin
    int failed;

    failed = 0;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("lockups_%0d=%%d", k), lockups[k]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", k), invert[k])) begin
        $display("SCAN FAIL: no length, lockup count or inversion given for chain %0d", k);
        $error("missing chain arguments");
        $finish;
      end
      if (length[k] < 1) begin
        $display("SCAN FAIL: chain %0d has length %0d", k, length[k]);
        $error("bad chain length");
        $finish;
      end
      longest = (length[k] + lockups[k] > longest) ? length[k] + lockups[k] : longest;
    end
    segment = longest + 64;
    cycles = PATTERNS * segment + longest;
    build_streams();

    // Clocks are low here. Before edge c + 1 the chain end holds the bit
    // that went in ahead of edge c + 1 - length.
    for (int c = 0; c < cycles; c++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (c >= length[k]) begin
          logic expected;
          expected = stream[k][c - length[k]] ^ invert[k];
          checked[k]++;
          if ($isunknown(scan_out[k])) begin
            unknown[k]++;
          end
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (mismatches[k] <= SHOW_MAX) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", k, c, scan_out[k], expected);
            end
          end
        end
        scan_in[k] = stream[k][c];
      end
      #(HALF_NS);
      clk  = 1'b1;
      pclk = 1'b1;
      #(HALF_NS);
      clk  = 1'b0;
      pclk = 1'b0;
    end

    $display("%5s %6s %7s %7s %8s %10s %7s", "chain", "length", "lockups", "inverts", "checked", "mismatches",
             "unknown");
    for (int k = 0; k < CHAINS; k++) begin
      $display("%5d %6d %7d %7s %8d %10d %7d", k, length[k], lockups[k], invert[k] ? "yes" : "no", checked[k],
               mismatches[k], unknown[k]);
      if (mismatches[k] != 0 || checked[k] < PATTERNS * segment) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS: %0d chains, %0d cycles at %0.1f ns", CHAINS, cycles, 2 * HALF_NS);
    end
    $finish;
  end

endmodule
