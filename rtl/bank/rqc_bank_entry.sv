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
    input  logic        alloc_read,
    input  logic        alloc_at_limit,
    input  logic        alloc_reread,
    input  logic [6:0]  alloc_queue,
    input  logic [3:0]  alloc_log2,
    input  logic [24:0] alloc_aux,
    input  logic [6:0]  alloc_line,
    input  logic [31:0] alloc_ticket,
    input  logic [40:0] alloc_addr,
    input  logic [15:0] op_tag,

    // kept slot taken by a load
    input  logic        take,

    // fetch-add response
    input  logic        ratom_write,
    input  logic [1:0]  ratom_next,
    input  logic        ratom_recheck,
    input  logic [31:0] ratom_ticket,
    input  logic [40:0] ratom_addr,

    // read response
    input  logic        vd_hit,
    input  logic [2:0]  vd_kind,
    input  logic        convert,
    input  logic        recheck_set,

    // park result
    input  logic        pk_hit,
    input  logic [1:0]  pk_result,
    input  logic [6:0]  pk_line,

    // lanes and background units
    input  logic        rd_send,
    input  logic        wr_send,
    input  logic        reread_send,
    input  logic        reread_drop,
    input  logic        hold_set,
    input  logic        hold_clear,
    input  logic        recheck_clear,
    input  logic        recheck_done,
    input  logic        recheck_ready,
    input  logic        answer_empty,
    input  logic        answer_data,
    input  logic        block_set,
    input  logic        block_clear,
    input  logic        save,
    input  logic        save_fail,

    // state
    output logic        valid,
    output logic        is_store,
    output logic        host,
    output logic        st_fa,
    output logic        st_wait,
    output logic        st_ready,
    output logic        st_rd,
    output logic        st_rdf,
    output logic        st_park,
    output logic        st_done,
    output logic        ans_empty,
    output logic        reread_flight,
    output logic        reread_early,
    output logic        reread_hold,
    output logic        recheck,
    output logic        blocked,
    output logic        at_limit,

    // fields
    output logic [6:0]  queue_index,
    output logic [3:0]  log2,
    output logic [24:0] aux,
    output logic [15:0] tag,
    output logic [6:0]  line,
    output logic [31:0] ticket,
    output logic [40:0] addr,
    output logic [5:0]  retry
);

    // States
    localparam logic [2:0] FA    = 3'd0;
    localparam logic [2:0] WAIT  = 3'd1;
    localparam logic [2:0] READY = 3'd2;
    localparam logic [2:0] RD    = 3'd3;
    localparam logic [2:0] RDF   = 3'd4;
    localparam logic [2:0] PKW   = 3'd5;
    localparam logic [2:0] PARK  = 3'd6;
    localparam logic [2:0] DONE  = 3'd7;

    // Read response kinds
    localparam logic [2:0] VD_REREAD  = 3'd0;
    localparam logic [2:0] VD_MATCH   = 3'd1;
    localparam logic [2:0] VD_AHEAD   = 3'd2;
    localparam logic [2:0] VD_BEHIND  = 3'd3;
    localparam logic [2:0] VD_TIMEOUT = 3'd4;

    // Park results
    localparam logic [1:0] PK_SENT    = 2'd0;
    localparam logic [1:0] PK_PARKED  = 2'd1;

    logic [2:0] state;
    logic       st_pkw;
    logic [2:0] state_next;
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

    assign st_fa    = state == FA;
    assign st_wait  = state == WAIT;
    assign st_ready = state == READY;
    assign st_rd    = state == RD;
    assign st_rdf   = state == RDF;
    assign st_pkw   = state == PKW;
    assign st_park  = state == PARK;
    assign st_done  = state == DONE;

    assign overrun = vd_hit && vd_kind == VD_AHEAD;
    assign free    = valid && st_done && !ans_empty && !reread_flight;

    // ------------------------------------------------------------------------
    // Next state
    // ------------------------------------------------------------------------

    always_comb begin
        state_next = state;
        if (ratom_write) begin
            case (ratom_next)
                2'd0:    state_next = RD;
                2'd1:    state_next = READY;
                default: state_next = WAIT;
            endcase
        end
        if (vd_hit) begin
            case (vd_kind)
                VD_MATCH:   state_next = PKW;
                VD_AHEAD:   state_next = DONE;
                VD_BEHIND:  state_next = RD;
                VD_TIMEOUT: state_next = RD;
                default:    state_next = state;
            endcase
        end
        if (pk_hit && st_pkw) begin
            case (pk_result)
                PK_SENT:   state_next = DONE;
                PK_PARKED: state_next = PARK;
                default:   state_next = RD;
            endcase
        end
        if (rd_send) begin
            state_next = RDF;
        end
        if (wr_send || answer_data || save) begin
            state_next = DONE;
        end
        if (recheck_done && st_wait) begin
            state_next = recheck_ready ? READY : WAIT;
        end
        if (alloc) begin
            state_next = alloc_read ? RD : FA;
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

    always_comb begin
        retry_next = retry;
        if (vd_hit && vd_kind == VD_BEHIND && host) begin
            retry_next = retry + 6'd1;
        end
        if ((vd_hit && vd_kind == VD_TIMEOUT) || take || alloc) begin
            retry_next = 6'd0;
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
            recheck       <= 1'b0;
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
                reread_flight <= reread_send;
            end else if (vd_hit && vd_kind == VD_REREAD) begin
                reread_flight <= 1'b0;
            end else if (reread_send) begin
                reread_flight <= 1'b1;
            end

            if (alloc) begin
                reread_early <= alloc_reread && !reread_send;
            end else if (reread_send || reread_drop) begin
                reread_early <= 1'b0;
            end

            if (alloc || hold_clear) begin
                reread_hold <= 1'b0;
            end else if (hold_set) begin
                reread_hold <= 1'b1;
            end

            if (recheck_set || (ratom_write && ratom_recheck)) begin
                recheck <= 1'b1;
            end else if (recheck_clear || alloc) begin
                recheck <= 1'b0;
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
        is_store <= alloc_store;
        queue_index    <= alloc_queue;
        log2     <= alloc_log2;
        aux      <= alloc_aux;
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

    // Ticket and remote address, replaced by the fetch-add response
    rqc_icg u_ticket_gate (
        .clk     (clk),
        .en      (alloc || ratom_write),
        .scan_en (scan_en),
        .gclk    (ticket_clk)
    );

    always_ff @(posedge ticket_clk) begin
        if (alloc) begin
            ticket <= alloc_ticket;
            addr   <= alloc_addr;
        end else begin
            ticket <= ratom_ticket;
            addr   <= ratom_addr;
        end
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
