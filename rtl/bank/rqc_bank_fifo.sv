// ============================================================================
// rqc_bank_fifo.sv : small request queue of the bank lanes
// ============================================================================

module rqc_bank_fifo #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_data,
    output logic [2:0]       count
);

    logic [3:0][WIDTH-1:0] slots;
    logic [1:0]            write_ptr;
    logic [1:0]            read_ptr;

    always_ff @(posedge clk) begin
        if (push) begin
            slots[write_ptr] <= push_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 2'd0;
            read_ptr  <= 2'd0;
            count     <= 3'd0;
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 2'd1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 2'd1;
            end
            count <= count + {2'd0, push} - {2'd0, pop};
        end
    end

    assign head_valid = count != 3'd0;
    assign head_data  = slots[read_ptr];

endmodule
