// ============================================================================
// rqc_bank_reread.sv : head re-reads and full-ring rechecks
// ============================================================================

module rqc_bank_reread #(
    parameter int DEPTH = 40
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic [7:0]              gap,

    // tracker state
    input  logic [DEPTH-1:0]        valid,
    input  logic [DEPTH-1:0]        is_store,
    input  logic [DEPTH-1:0]        st_fa,
    input  logic [DEPTH-1:0]        st_wait,
    input  logic [DEPTH-1:0]        recheck,
    input  logic [DEPTH-1:0]        reread_hold,
    input  logic [DEPTH-1:0]        reread_flight,
    input  logic [DEPTH-1:0]        reread_early,
    input  logic [DEPTH-1:0][6:0]   queue_index,
    input  logic [DEPTH-1:0][31:0]  ticket,
    input  logic [DEPTH-1:0][40:0]  addr,
    input  logic [DEPTH-1:0][3:0]   log2,

    // re-read asked at allocation, with the fetch-add
    input  logic                    loop_request,
    input  logic [5:0]              loop_entry,
    input  logic [6:0]              loop_queue,
    input  logic [45:0]             loop_addr,
    output logic                    loop_accept,

    // request to the read lane
    output logic                    req_valid,
    output logic [5:0]              req_entry,
    output logic [45:0]             req_addr,
    input  logic                    req_sent,

    // head word returned
    input  logic                    resp_valid,
    input  logic [5:0]              resp_entry,
    input  logic [31:0]             resp_limit,

    // lookup for a fetch-add response that shows a full ring
    input  logic [6:0]              ratom_queue,
    output logic                    ratom_limit_valid,

    // tracker events
    output logic [DEPTH-1:0]        reread_send,
    output logic [DEPTH-1:0]        reread_drop,
    output logic [DEPTH-1:0]        hold_set,
    output logic                    hold_clear,
    output logic [DEPTH-1:0]        recheck_clear,
    output logic [DEPTH-1:0]        recheck_done,
    output logic                    recheck_ready
);

    localparam int SLOTS = 4;

    // Slots, one per queue with a re-read in flight or in its gap
    logic [SLOTS-1:0]        slot_busy;
    logic [SLOTS-1:0][6:0]   slot_queue;
    logic [SLOTS-1:0][5:0]   slot_entry;
    logic [SLOTS-1:0]        slot_flight;
    logic [SLOTS-1:0]        slot_sent;
    logic [SLOTS-1:0][7:0]   slot_count;
    logic [SLOTS-1:0][31:0]  slot_limit;
    logic [SLOTS-1:0]        slot_limit_valid;
    logic [SLOTS-1:0]        slot_free;
    logic [SLOTS-1:0]        slot_release;
    logic [SLOTS-1:0]        slot_new;
    logic                    slot_any_free;
    logic [1:0]              req_slot;
    logic [1:0]              req_slot_q;

    // Request forming
    logic [DEPTH-1:0]        form_candidate;
    logic [DEPTH-1:0]        form_pick;
    logic                    form_valid;
    logic [DEPTH-1:0]        form_onehot;
    logic [5:0]              form_index;
    logic                    form_live;
    logic [6:0]              form_queue;
    logic [40:0]             form_slot_addr;
    logic [15:0]             form_ticket;
    logic [3:0]              form_log2;
    logic                    form_early;
    logic [40:0]             form_base;
    logic [15:0]             form_offset;
    logic [15:0]             form_mask;
    logic                    form_busy;
    logic                    form_accept;
    logic                    loop_busy;

    // Recheck engine
    logic [DEPTH-1:0]        check_candidate;
    logic [DEPTH-1:0]        check_pick;
    logic                    check_valid;
    logic [DEPTH-1:0]        check_onehot;
    logic [5:0]              check_index;
    logic [6:0]              check_queue;
    logic [31:0]             check_ticket;
    logic                    check_found;
    logic [31:0]             check_limit;
    logic                    check_pending;

    // ------------------------------------------------------------------------
    // Slot lookups
    // ------------------------------------------------------------------------

    always_comb begin
        loop_busy         = 1'b0;
        form_busy         = 1'b0;
        ratom_limit_valid = 1'b0;
        check_found       = 1'b0;
        check_limit       = 32'd0;
        for (int s = 0; s < SLOTS; s++) begin
            if (slot_busy[s] && slot_queue[s] == loop_queue) begin
                loop_busy = 1'b1;
            end
            if (slot_busy[s] && slot_queue[s] == form_queue) begin
                form_busy = 1'b1;
            end
            if (slot_busy[s] && slot_limit_valid[s] && slot_queue[s] == ratom_queue) begin
                ratom_limit_valid = 1'b1;
            end
            if (slot_busy[s] && slot_limit_valid[s] && slot_queue[s] == check_queue) begin
                check_found = 1'b1;
                check_limit = slot_limit[s];
            end
        end
    end

    assign slot_free     = ~slot_busy;
    assign slot_any_free = |slot_free;

    always_comb begin
        slot_new = '0;
        for (int s = SLOTS - 1; s >= 0; s--) begin
            if (slot_free[s]) begin
                slot_new = '0;
                slot_new[s] = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request forming
    // ------------------------------------------------------------------------

    // Waiting stores ask once per re-read of their queue. A store whose
    // queue already has one in flight is held until a slot frees.
    assign form_candidate = valid & is_store & ~reread_flight & ~form_onehot
                          & ((st_wait & ~recheck & ~reread_hold) | (st_fa & reread_early));

    assign form_pick = form_candidate & (~form_candidate + 1'b1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            form_valid  <= 1'b0;
            form_onehot <= '0;
        end else begin
            form_valid  <= |form_pick;
            form_onehot <= form_pick;
        end
    end

    always_comb begin
        form_index = 6'd0;
        for (int i = 0; i < DEPTH; i++) begin
            if (form_onehot[i]) begin
                form_index = 6'(i);
            end
        end
    end

    assign form_live      = form_valid && valid[form_index] && is_store[form_index] && !reread_flight[form_index]
                          && ((st_wait[form_index] && !recheck[form_index] && !reread_hold[form_index])
                              || (st_fa[form_index] && reread_early[form_index]));
    assign form_queue     = queue_index[form_index];
    assign form_slot_addr = addr[form_index];
    assign form_ticket    = ticket[form_index][15:0];
    assign form_log2      = log2[form_index];
    assign form_early     = st_fa[form_index];

    // A store past its fetch-add holds its slot address, so the ring base
    // is the slot address less (T mod size) + 1, with T the ticket - 1.
    assign form_mask   = 16'((17'd1 << form_log2) - 17'd1);
    assign form_offset = ((form_ticket[15:0] - 16'd1) & form_mask) + 16'd1;
    assign form_base   = form_early ? form_slot_addr : form_slot_addr - {25'd0, form_offset};

    assign loop_accept = loop_request && !loop_busy && slot_any_free && !req_valid;
    assign form_accept = form_live && !form_busy && slot_any_free && !req_valid && !loop_accept;

    always_comb begin
        reread_send = '0;
        reread_drop = '0;
        hold_set    = '0;
        if (form_accept) begin
            reread_send[form_index] = 1'b1;
        end else if (form_live && form_busy) begin
            if (form_early) begin
                reread_drop[form_index] = 1'b1;
            end else begin
                hold_set[form_index] = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_valid <= 1'b0;
        end else if (loop_accept || form_accept) begin
            req_valid <= 1'b1;
        end else if (req_sent) begin
            req_valid <= 1'b0;
        end
    end

    always_comb begin
        req_slot = 2'd0;
        for (int s = 0; s < SLOTS; s++) begin
            if (slot_new[s]) begin
                req_slot = 2'(s);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (loop_accept) begin
            req_entry  <= loop_entry;
            req_addr   <= loop_addr;
            req_slot_q <= req_slot;
        end else if (form_accept) begin
            req_entry  <= form_index;
            req_addr   <= {form_base, 5'h10};
            req_slot_q <= req_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------------------

    assign check_pending = (|recheck) || check_valid;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        assign slot_release[s] = slot_busy[s] && !slot_flight[s] && slot_sent[s]
                              && slot_count[s] == 8'd0 && !check_pending;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                slot_busy[s]        <= 1'b0;
                slot_flight[s]      <= 1'b0;
                slot_sent[s]        <= 1'b0;
                slot_count[s]       <= 8'd0;
                slot_limit_valid[s] <= 1'b0;
            end else if ((loop_accept || form_accept) && slot_new[s]) begin
                slot_busy[s]        <= 1'b1;
                slot_flight[s]      <= 1'b1;
                slot_sent[s]        <= 1'b0;
                slot_count[s]       <= 8'd0;
                slot_limit_valid[s] <= 1'b0;
            end else if (slot_release[s]) begin
                slot_busy[s]        <= 1'b0;
                slot_limit_valid[s] <= 1'b0;
            end else begin
                if (req_valid && req_sent && req_slot_q == 2'(s)) begin
                    slot_sent[s]  <= 1'b1;
                    slot_count[s] <= gap;
                end else if (slot_sent[s] && slot_count[s] != 8'd0) begin
                    slot_count[s] <= slot_count[s] - 8'd1;
                end
                if (resp_valid && slot_flight[s] && slot_entry[s] == resp_entry) begin
                    slot_flight[s]      <= 1'b0;
                    slot_limit_valid[s] <= 1'b1;
                end
            end
        end

        always_ff @(posedge clk) begin
            if ((loop_accept || form_accept) && slot_new[s]) begin
                slot_queue[s] <= loop_accept ? loop_queue : form_queue;
                slot_entry[s] <= loop_accept ? loop_entry : form_index;
            end
            if (resp_valid && slot_flight[s] && slot_entry[s] == resp_entry) begin
                slot_limit[s] <= resp_limit;
            end
        end
    end

    assign hold_clear = |slot_release;

    // ------------------------------------------------------------------------
    // Recheck engine
    // ------------------------------------------------------------------------

    // Each waiting store of a queue whose head came back is compared, one
    // per cycle, with the limit that the new head gives.
    assign check_candidate = recheck & ~check_onehot;
    assign check_pick      = check_candidate & (~check_candidate + 1'b1);
    assign recheck_clear   = check_pick;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_valid  <= 1'b0;
            check_onehot <= '0;
        end else begin
            check_valid  <= |check_pick;
            check_onehot <= check_pick;
        end
    end

    always_comb begin
        check_index = 6'd0;
        for (int i = 0; i < DEPTH; i++) begin
            if (check_onehot[i]) begin
                check_index = 6'(i);
            end
        end
    end

    assign check_queue   = queue_index[check_index];
    assign check_ticket  = ticket[check_index];
    assign recheck_done  = check_valid ? check_onehot : '0;
    assign recheck_ready = check_found && $signed(check_ticket - check_limit) < 32'sd0;

endmodule
