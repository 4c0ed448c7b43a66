// ============================================================================
// rqc_bank_loop.sv : ticket rows, bypass and one-cycle update
// ============================================================================

module rqc_bank_loop (
    input  logic        clk,
    input  logic        rst_n,

    // read stage
    input  logic        read_en,
    input  logic [6:0]  read_queue,

    // loop stage
    input  logic [6:0]  loop_queue,
    input  logic [15:0] loop_space,
    output logic [31:0] cur_tail,
    output logic [31:0] cur_head,
    output logic        pred_full,

    input  logic        write_en,
    input  logic [1:0]  tail_op,
    input  logic [31:0] tail_value,
    input  logic [1:0]  head_op,
    input  logic [31:0] head_value
);

    // Half operations
    localparam logic [1:0] OP_KEEP = 2'd0;
    localparam logic [1:0] OP_INC  = 2'd1;
    localparam logic [1:0] OP_SET  = 2'd2;
    localparam logic [1:0] OP_MAX  = 2'd3;

    logic [63:0] row_q;

    logic        write_valid;
    logic [6:0]  write_queue;
    logic [31:0] write_tail;
    logic [31:0] write_head;

    logic        flight_valid;
    logic [6:0]  flight_queue;
    logic [31:0] flight_tail;
    logic [31:0] flight_head;

    logic        hit_write;
    logic        hit_flight;

    logic [31:0] next_tail;
    logic [31:0] next_head;
    logic [31:0] tail_step;
    logic [31:0] head_step;
    logic [31:0] tail_gap;
    logic [31:0] head_gap;

    logic [31:0] room_full;

    // ------------------------------------------------------------------------
    // Ticket SRAM
    // ------------------------------------------------------------------------

    // The write register drives the write port one cycle after the loop, so
    // an op one stage behind reads the old row and takes the value from
    // write_* instead. The op two stages behind reads on the write edge and
    // takes it from flight_*.
    rqc_sram_1r1w128x64 u_tickets (
        .clk   (clk),
        .ren   (read_en),
        .raddr (read_queue),
        .rdata (row_q),
        .wen   (write_valid),
        .waddr (write_queue),
        .wdata ({write_head, write_tail})
    );

    // ------------------------------------------------------------------------
    // Bypass
    // ------------------------------------------------------------------------

    assign hit_write  = write_valid && write_queue == loop_queue;
    assign hit_flight = flight_valid && flight_queue == loop_queue;

    always_comb begin
        if (hit_write) begin
            cur_tail = write_tail;
            cur_head = write_head;
        end else if (hit_flight) begin
            cur_tail = flight_tail;
            cur_head = flight_head;
        end else begin
            cur_tail = row_q[31:0];
            cur_head = row_q[63:32];
        end
    end

    // ------------------------------------------------------------------------
    // Update
    // ------------------------------------------------------------------------

    assign tail_step = cur_tail + 32'd1;
    assign head_step = cur_head + 32'd1;
    assign tail_gap  = tail_value - cur_tail;
    assign head_gap  = head_value - cur_head;

    always_comb begin
        case (tail_op)
            OP_INC:  next_tail = tail_step;
            OP_SET:  next_tail = tail_value;
            OP_MAX:  next_tail = (!tail_gap[31] && tail_gap != 32'd0) ? tail_value : cur_tail;
            OP_KEEP: next_tail = cur_tail;
            default: next_tail = cur_tail;
        endcase
    end

    always_comb begin
        case (head_op)
            OP_INC:  next_head = head_step;
            OP_SET:  next_head = head_value;
            OP_MAX:  next_head = (!head_gap[31] && head_gap != 32'd0) ? head_value : cur_head;
            OP_KEEP: next_head = cur_head;
            default: next_head = cur_head;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid  <= 1'b0;
            flight_valid <= 1'b0;
        end else begin
            write_valid  <= write_en;
            flight_valid <= write_valid;
        end
    end

    always_ff @(posedge clk) begin
        write_queue  <= loop_queue;
        write_tail   <= next_tail;
        write_head   <= next_head;
        flight_queue <= write_queue;
        flight_tail  <= write_tail;
        flight_head  <= write_head;
    end

    // ------------------------------------------------------------------------
    // Predicted full check
    // ------------------------------------------------------------------------

    // The predicted ticket shows a full ring while
    // signed(tail - head) >= size - reserve.
    assign room_full = cur_head + {16'd0, loop_space} - cur_tail;
    assign pred_full = room_full[31] || room_full == 32'd0;

endmodule
