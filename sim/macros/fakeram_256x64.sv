// ============================================================================
// fakeram_256x64.sv: behavioural model of the 256 x 64 single-port SRAM
// ============================================================================

module fakeram_256x64 (
    output logic [63:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [63:0] mem [0:255];

    // Read data is undefined after a write and holds while the macro is idle
    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
            rd_out <= 'x;
        end else if (ce_in) begin
            rd_out <= mem[addr_in];
        end
    end

endmodule
