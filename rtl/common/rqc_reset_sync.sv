// ============================================================================
// rqc_reset_sync.sv : core reset synchronizer with scan bypass
// ============================================================================

module rqc_reset_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic test_mode,
    output logic rst_n_sync
);

    logic meta;
    logic release_n;
    logic stage;
    logic aligned_n;

    // Asynchronous assert, synchronous release
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            meta      <= 1'b0;
            release_n <= 1'b0;
        end else begin
            meta      <= 1'b1;
            release_n <= meta;
        end
    end

    // The two plain flops make the assertion land on a clock edge as well,
    // so that no synchronously reset flop sees its reset fall mid-cycle.
    always_ff @(posedge clk) begin
        stage     <= release_n;
        aligned_n <= stage;
    end

    // Scan bypass on a kit AND-OR cell.  As plain logic, synthesis built it
    // with a consensus term that kept arst_n on the output with test_mode
    // low, so that the raw reset reached the flops behind it in functional
    // mode.
    logic functional;

    assign functional = ~test_mode;

    AO22x1_ASAP7_75t_R u_bypass (
        .A1 (test_mode),
        .A2 (arst_n),
        .B1 (functional),
        .B2 (aligned_n),
        .Y  (rst_n_sync)
    );

endmodule
