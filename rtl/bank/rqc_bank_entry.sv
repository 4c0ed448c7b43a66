// ============================================================================
// rqc_bank_entry.sv : one tracker entry and its state
// ============================================================================

module rqc_bank_entry (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // allocation at the loop stage
    input  logic        alloc,
    input  logic        alloc_store,
    input  logic        alloc_at_limit,
    input  logic        alloc_reread,
    input  logic [6:0]  alloc_queue,
    input  logic [5:0]  alloc_limit,
    input  logic [6:0]  alloc_line,
    input  logic [15:0] op_tag,

    // kept slot taken by a load
    input  logic        take,

    // ticket returned
    input  logic        ticket_write,
    input  logic [31:0] ticket_value,

    // read response
    input  logic        vd_hit,
    input  logic [2:0]  vd_kind,
    input  logic        convert,
    input  logic        retry_write,

    // park result
    input  logic        pk_hit,
    input  logic [1:0]  pk_result,
    input  logic [6:0]  pk_line,

    // issue stage actions
    input  logic        read_sent,
    input  logic        write_sent,
    input  logic        write_full,
    input  logic        reread_sent,
    input  logic        reread_drop,
    input  logic        hold_set,
    input  logic        hold_clear,
    input  logic        save,
    input  logic        save_fail,

    // answers
    input  logic        answer_empty,
    input  logic        answer_data,
    input  logic        block_set,
    input  logic        block_clear,

    // state
    output logic        valid,
    output logic        is_store,
    output logic        host,
    output logic        st_fa,
    output logic        st_wait,
    output logic        st_try,
    output logic        st_rd,
    output logic        st_rdf,
    output logic        st_park,
    output logic        st_done,
    output logic        ans_empty,
    output logic        reread_flight,
    output logic        reread_early,
    output logic        reread_hold,
    output logic        blocked,
    output logic        at_limit,

    // fields
    output logic [6:0]  queue_index,
    output logic [15:0] tag,
    output logic [6:0]  line,
    output logic [31:0] ticket,
    output logic [5:0]  retry
);

    // States
    localparam logic [2:0] FA   = 3'd0;
    localparam logic [2:0] WAIT = 3'd1;
    localparam logic [2:0] TRY  = 3'd2;
    localparam logic [2:0] RD   = 3'd3;
    localparam logic [2:0] RDF  = 3'd4;
    localparam logic [2:0] PKW  = 3'd5;
    localparam logic [2:0] PARK = 3'd6;
    localparam logic [2:0] DONE = 3'd7;

    // Read response kinds
    localparam logic [2:0] VD_REREAD  = 3'd0;
    localparam logic [2:0] VD_MATCH   = 3'd1;
    localparam logic [2:0] VD_AHEAD   = 3'd2;
    localparam logic [2:0] VD_BEHIND  = 3'd3;
    localparam logic [2:0] VD_TIMEOUT = 3'd4;

    // Park results
    localparam logic [1:0] PK_SENT   = 2'd0;
    localparam logic [1:0] PK_PARKED = 2'd1;

    logic [2:0] state;
    logic [2:0] state_next;
    logic       st_pkw;
    logic       host_next;
    logic       ans_empty_next;
    logic [5:0] retry_next;
    logic       overrun;
    logic       free;

    logic       fixed_clk;
    logic       tag_clk;
    logic       ticket_clk;
    logic       line_clk;
    logic       line_load;

    // ------------------------------------------------------------------------
    // Decoded state
    // ------------------------------------------------------------------------

    assign st_fa   = state == FA;
    assign st_wait = state == WAIT;
    assign st_try  = state == TRY;
    assign st_rd   = state == RD;
    assign st_rdf  = state == RDF;
    assign st_pkw  = state == PKW;
    assign st_park = state == PARK;
    assign st_done = state == DONE;

    assign overrun = vd_hit && vd_kind == VD_AHEAD;
    assign free    = valid && st_done && !ans_empty && !reread_flight;

    // ------------------------------------------------------------------------
    // Next state
    // ------------------------------------------------------------------------

    always_comb begin
        state_next = state;
        if (ticket_write) begin
            state_next = is_store ? TRY : RD;
        end
        if (vd_hit) begin
            case (vd_kind)
                VD_MATCH:   state_next = PKW;
                VD_AHEAD:   state_next = DONE;
                VD_BEHIND:  state_next = RD;
                VD_TIMEOUT: state_next = RD;
                default:    ;
            endcase
        end
        if (retry_write && st_wait) begin
            state_next = TRY;
        end
        if (pk_hit && st_pkw) begin
            case (pk_result)
                PK_SENT:   state_next = DONE;
                PK_PARKED: state_next = PARK;
                default:   state_next = RD;
            endcase
        end
        if (read_sent) begin
            state_next = RDF;
        end
        if (write_full) begin
            state_next = WAIT;
        end
        if (write_sent || answer_data || save) begin
            state_next = DONE;
        end
        if (alloc) begin
            state_next = FA;
        end
    end

    always_comb begin
        host_next = host;
        if (convert) begin
            host_next = 1'b0;
        end
        if (take) begin
            host_next = 1'b1;
        end
        if (alloc) begin
            host_next = !alloc_store;
        end
    end

    // A load that takes a kept slot in the cycle in which its read shows an
    // overrun must answer empty itself.
    always_comb begin
        ans_empty_next = ans_empty;
        if (convert || (overrun && host)) begin
            ans_empty_next = 1'b1;
        end
        if (answer_empty) begin
            ans_empty_next = 1'b0;
        end
        if (take) begin
            ans_empty_next = overrun;
        end
        if (alloc) begin
            ans_empty_next = 1'b0;
        end
    end

    // Slot reads left to a load, counted down from the retry limit
    always_comb begin
        retry_next = retry;
        if (vd_hit && vd_kind == VD_BEHIND && host) begin
            retry_next = retry - 6'd1;
        end
        if (take || alloc) begin
            retry_next = alloc_limit;
        end
    end

    // ------------------------------------------------------------------------
    // Control flops
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid         <= 1'b0;
            state         <= DONE;
            host          <= 1'b0;
            ans_empty     <= 1'b0;
            retry         <= 6'd0;
            reread_flight <= 1'b0;
            reread_early  <= 1'b0;
            reread_hold   <= 1'b0;
            blocked       <= 1'b0;
            at_limit      <= 1'b0;
        end else begin
            valid     <= alloc || (valid && !free);
            state     <= state_next;
            host      <= host_next;
            ans_empty <= ans_empty_next;
            retry     <= retry_next;

            // A re-read sent with the fetch-add starts in flight
            if (alloc) begin
                reread_flight <= reread_sent;
            end else if (vd_hit && vd_kind == VD_REREAD) begin
                reread_flight <= 1'b0;
            end else if (reread_sent) begin
                reread_flight <= 1'b1;
            end

            if (alloc) begin
                reread_early <= alloc_reread && !reread_sent;
            end else if (reread_sent || reread_drop) begin
                reread_early <= 1'b0;
            end

            if (alloc || hold_clear) begin
                reread_hold <= 1'b0;
            end else if (hold_set) begin
                reread_hold <= 1'b1;
            end

            if (alloc || take || block_clear) begin
                blocked <= 1'b0;
            end else if (block_set) begin
                blocked <= 1'b1;
            end

            if (alloc) begin
                at_limit <= alloc_at_limit;
            end else if (take || save_fail) begin
                at_limit <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Payload fields
    // ------------------------------------------------------------------------

    // Fields written at allocation
    rqc_icg u_fixed_gate (
        .clk     (clk),
        .en      (alloc),
        .scan_en (scan_en),
        .gclk    (fixed_clk)
    );

    always_ff @(posedge fixed_clk) begin
        is_store    <= alloc_store;
        queue_index <= alloc_queue;
    end

    // CXL tag, also replaced when a load takes a kept slot
    rqc_icg u_tag_gate (
        .clk     (clk),
        .en      (alloc || take),
        .scan_en (scan_en),
        .gclk    (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
        tag <= op_tag;
    end

    // Ticket returned by the fetch-add, or saved
    rqc_icg u_ticket_gate (
        .clk     (clk),
        .en      (ticket_write),
        .scan_en (scan_en),
        .gclk    (ticket_clk)
    );

    always_ff @(posedge ticket_clk) begin
        ticket <= ticket_value;
    end

    // Payload line of a store, or of parked read data
    assign line_load = alloc || (pk_hit && st_pkw && pk_result == PK_PARKED);

    rqc_icg u_line_gate (
        .clk     (clk),
        .en      (line_load),
        .scan_en (scan_en),
        .gclk    (line_clk)
    );

    always_ff @(posedge line_clk) begin
        line <= alloc ? alloc_line : pk_line;
    end

endmodule
