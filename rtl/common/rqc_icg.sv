// ============================================================================
// rqc_icg.sv : clock gate on the kit ICG cell
// ============================================================================

module rqc_icg (
    input  logic clk,
    input  logic en,
    input  logic scan_en,
    output logic gclk
);

    ICGx2_ASAP7_75t_R u_cell (
        .CLK  (clk),
        .ENA  (en),
        .SE   (scan_en),
        .GCLK (gclk)
    );

endmodule
