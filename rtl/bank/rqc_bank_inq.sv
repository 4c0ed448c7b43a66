// ============================================================================
// rqc_bank_inq.sv : input queue of four with replay
// ============================================================================

module rqc_bank_inq #(
    parameter int WIDTH = 23
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             push,
    input  logic [WIDTH-1:0] push_data,

    output logic             head_valid,
    output logic [WIDTH-1:0] head_data,
    input  logic             issue,
    input  logic             commit,
    input  logic             rewind,

    output logic             empty,
    output logic             crd
);

    logic [3:0][WIDTH-1:0] slots;
    logic [2:0]            write_ptr;
    logic [2:0]            issue_ptr;
    logic [2:0]            commit_ptr;
    logic [2:0]            owed;
    logic [3:0]            owed_sum;

    // ------------------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (push) begin
            slots[write_ptr[1:0]] <= push_data;
        end
    end

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    // An op is issued ahead of its commit. A rejected op rewinds the issue
    // pointer so that it and every later op of this queue issue again. The
    // op arriving this cycle is issued straight from the port register.
    assign head_valid = issue_ptr != write_ptr || push;
    assign head_data  = (issue_ptr == write_ptr) ? push_data : slots[issue_ptr[1:0]];
    assign empty      = commit_ptr == write_ptr && !push;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ptr  <= 3'd0;
            issue_ptr  <= 3'd0;
            commit_ptr <= 3'd0;
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 3'd1;
            end
            if (rewind) begin
                issue_ptr <= commit_ptr;
            end else if (issue) begin
                issue_ptr <= issue_ptr + 3'd1;
            end
            if (commit) begin
                commit_ptr <= commit_ptr + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    // Four initial credits after reset, then one per committed op
    assign owed_sum = {1'b0, owed} + {3'd0, commit};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            owed <= 3'd4;
            crd  <= 1'b0;
        end else if (owed_sum != 4'd0) begin
            owed <= 3'(owed_sum - 4'd1);
            crd  <= 1'b1;
        end else begin
            crd  <= 1'b0;
        end
    end

endmodule
