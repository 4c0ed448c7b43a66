// ============================================================================
// fakeram7_64x256.sv : 64x256 SRAM macro model, read-first
// ============================================================================

module fakeram7_64x256 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [5:0]   addr_in,
    input  logic [255:0] wd_in,
    output logic [255:0] rd_out
);

    logic [255:0] mem [0:63];

    // Every enabled cycle reads, a write cycle included, so a write loads
    // rd_out with the row's old contents.
    always_ff @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
        end
    end

endmodule
