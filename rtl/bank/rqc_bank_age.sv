// ============================================================================
// rqc_bank_age.sv : age matrix of the tracker entries
// ============================================================================

module rqc_bank_age #(
    parameter int DEPTH = 40,
    parameter int PICKS = 1,
    parameter int ROWS  = 1
) (
    input  logic                        clk,

    input  logic [DEPTH-1:0]            alloc,

    input  logic [PICKS-1:0][DEPTH-1:0] request,
    output logic [PICKS-1:0][DEPTH-1:0] oldest,

    input  logic [ROWS-1:0][DEPTH-1:0]  subject,
    output logic [ROWS-1:0][DEPTH-1:0]  older
);

    // older_than[i][j] is set when entry j is older than entry i. Only the
    // pairs i < j are stored, and the mirror is their complement.
    logic [DEPTH-1:0][DEPTH-1:0] older_than;

    // ------------------------------------------------------------------------
    // Pair bits
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < DEPTH; i++) begin : g_row
        for (genvar j = 0; j < DEPTH; j++) begin : g_col
            if (i < j) begin : g_pair
                logic j_first;

                // A new entry is younger than every other entry.
                always_ff @(posedge clk) begin
                    if (alloc[i]) begin
                        j_first <= 1'b1;
                    end else if (alloc[j]) begin
                        j_first <= 1'b0;
                    end
                end

                assign older_than[i][j] = j_first;
                assign older_than[j][i] = !j_first;
            end else if (i == j) begin : g_self
                assign older_than[i][j] = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Oldest of a request vector
    // ------------------------------------------------------------------------

    for (genvar p = 0; p < PICKS; p++) begin : g_pick
        for (genvar i = 0; i < DEPTH; i++) begin : g_entry
            assign oldest[p][i] = request[p][i] && !(|(request[p] & older_than[i]));
        end
    end

    // ------------------------------------------------------------------------
    // Entries older than a one-hot subject
    // ------------------------------------------------------------------------

    for (genvar r = 0; r < ROWS; r++) begin : g_subject
        for (genvar j = 0; j < DEPTH; j++) begin : g_entry
            logic [DEPTH-1:0] column;

            for (genvar i = 0; i < DEPTH; i++) begin : g_bit
                assign column[i] = older_than[i][j];
            end

            assign older[r][j] = |(subject[r] & column);
        end
    end

endmodule
