// ============================================================================
// rqc_linedata_freelist.sv : free map of one way's 64 lines
// ============================================================================

module rqc_linedata_freelist (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       take,
    input  logic       release_a,
    input  logic [5:0] release_a_index,
    input  logic       release_b,
    input  logic [5:0] release_b_index,
    output logic       any_free,
    output logic [5:0] first_free,
    output logic [6:0] free_count
);

    logic [63:0] free_map;
    logic [63:0] take_mask;
    logic [63:0] release_mask;
    logic [6:0]  count_up;

    // Lowest free line
    always_comb begin
        first_free = 6'd0;
        for (int i = 63; i >= 0; i--) begin
            if (free_map[i]) begin
                first_free = 6'(i);
            end
        end
    end

    assign any_free = |free_map;

    // Map update
    always_comb begin
        take_mask    = '0;
        release_mask = '0;
        if (take) begin
            take_mask[first_free] = 1'b1;
        end
        if (release_a) begin
            release_mask[release_a_index] = 1'b1;
        end
        if (release_b) begin
            release_mask[release_b_index] = 1'b1;
        end
    end

    assign count_up = 7'(release_a) + 7'(release_b);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_map   <= '1;
            free_count <= 7'd64;
        end else begin
            free_map   <= (free_map & ~take_mask) | release_mask;
            free_count <= free_count + count_up - 7'(take);
        end
    end

endmodule
