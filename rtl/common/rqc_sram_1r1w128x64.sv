// ============================================================================
// rqc_sram_1r1w128x64.sv : 1R1W 128x64 ticket SRAM
// ============================================================================

module rqc_sram_1r1w128x64 (
    input  logic        clk,
    input  logic        ren,
    input  logic [6:0]  raddr,
    output logic [63:0] rdata,
    input  logic        wen,
    input  logic [6:0]  waddr,
    input  logic [63:0] wdata
);

    // Both ports on one clock: a read of the row being written returns the
    // old contents, so the caller bypasses that case itself.
    fakeregfile_128x64 u_ram (
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}})
    );

endmodule
