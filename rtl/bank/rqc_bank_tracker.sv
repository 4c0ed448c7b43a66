// ============================================================================
// rqc_bank_tracker.sv : tracker entries, age order and picks
// ============================================================================

module rqc_bank_tracker #(
    parameter int DEPTH = 40
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    // allocation and kept slot take
    input  logic [DEPTH-1:0]        alloc,
    input  logic                    alloc_store,
    input  logic                    alloc_at_limit,
    input  logic                    alloc_reread,
    input  logic [6:0]              alloc_queue,
    input  logic [5:0]              alloc_limit,
    input  logic [6:0]              alloc_line,
    input  logic [15:0]             op_tag,
    input  logic [DEPTH-1:0]        take,

    // ticket returned
    input  logic [DEPTH-1:0]        ticket_write,
    input  logic [31:0]             ticket_value,

    // read response and park result
    input  logic [DEPTH-1:0]        vd_hit,
    input  logic [2:0]              vd_kind,
    input  logic [DEPTH-1:0]        convert,
    input  logic [DEPTH-1:0]        retry_write,
    input  logic [DEPTH-1:0]        pk_hit,
    input  logic [1:0]              pk_result,
    input  logic [6:0]              pk_line,

    // issue stage actions
    input  logic [DEPTH-1:0]        read_sent,
    input  logic [DEPTH-1:0]        write_sent,
    input  logic [DEPTH-1:0]        write_full,
    input  logic [DEPTH-1:0]        reread_sent,
    input  logic [DEPTH-1:0]        reread_drop,
    input  logic [DEPTH-1:0]        hold_set,
    input  logic                    hold_clear,
    input  logic [DEPTH-1:0]        save,
    input  logic [DEPTH-1:0]        save_fail,

    // answers
    input  logic [DEPTH-1:0]        answer_empty,
    input  logic [DEPTH-1:0]        answer_data,
    input  logic [DEPTH-1:0]        block_set,
    input  logic                    block_clear,

    // queue and age lookups
    input  logic [6:0]              head_queue,
    input  logic [6:0]              issue_queue,
    input  logic [DEPTH-1:0]        issue_joined,
    input  logic [6:0]              resp_queue,
    input  logic [DEPTH-1:0]        resp_subject,
    input  logic [DEPTH-1:0]        loop_subject,
    output logic [DEPTH-1:0]        head_match,
    output logic [DEPTH-1:0]        loop_match,
    output logic [DEPTH-1:0]        resp_match,
    output logic [DEPTH-1:0]        resp_older,
    output logic [DEPTH-1:0]        loop_older,

    // oldest of each request kind, entries in the issue pipeline left out
    input  logic [DEPTH-1:0]        busy,
    output logic [DEPTH-1:0]        pick_write,
    output logic [DEPTH-1:0]        pick_read,
    output logic [DEPTH-1:0]        pick_kept,

    // state vectors
    output logic [DEPTH-1:0]        valid,
    output logic [DEPTH-1:0]        is_store,
    output logic [DEPTH-1:0]        host,
    output logic [DEPTH-1:0]        kept,
    output logic [DEPTH-1:0]        pending_load,
    output logic [DEPTH-1:0]        claim,
    output logic [DEPTH-1:0]        st_fa,
    output logic [DEPTH-1:0]        st_wait,
    output logic [DEPTH-1:0]        st_try,
    output logic [DEPTH-1:0]        st_rd,
    output logic [DEPTH-1:0]        st_rdf,
    output logic [DEPTH-1:0]        st_park,
    output logic [DEPTH-1:0]        ans_empty,
    output logic [DEPTH-1:0]        reread_flight,
    output logic [DEPTH-1:0]        reread_early,
    output logic [DEPTH-1:0]        reread_hold,
    output logic [DEPTH-1:0]        blocked,
    output logic [DEPTH-1:0]        at_limit,

    // fields
    output logic [DEPTH-1:0][6:0]   queue_index,
    output logic [DEPTH-1:0][15:0]  tag,
    output logic [DEPTH-1:0][6:0]   line,
    output logic [DEPTH-1:0][31:0]  ticket,
    output logic [DEPTH-1:0][5:0]   retry
);

    logic [DEPTH-1:0] st_done;
    logic [DEPTH-1:0] read_host;
    logic [DEPTH-1:0] read_kept;

    logic [2:0][DEPTH-1:0] pick_request;
    logic [2:0][DEPTH-1:0] pick_oldest;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        rqc_bank_entry u_entry (
            .clk            (clk),
            .rst_n          (rst_n),
            .scan_en        (scan_en),
            .alloc          (alloc[i]),
            .alloc_store    (alloc_store),
            .alloc_at_limit (alloc_at_limit),
            .alloc_reread   (alloc_reread),
            .alloc_queue    (alloc_queue),
            .alloc_limit    (alloc_limit),
            .alloc_line     (alloc_line),
            .op_tag         (op_tag),
            .take           (take[i]),
            .ticket_write   (ticket_write[i]),
            .ticket_value   (ticket_value),
            .vd_hit         (vd_hit[i]),
            .vd_kind        (vd_kind),
            .convert        (convert[i]),
            .retry_write    (retry_write[i]),
            .pk_hit         (pk_hit[i]),
            .pk_result      (pk_result),
            .pk_line        (pk_line),
            .read_sent      (read_sent[i]),
            .write_sent     (write_sent[i]),
            .write_full     (write_full[i]),
            .reread_sent    (reread_sent[i]),
            .reread_drop    (reread_drop[i]),
            .hold_set       (hold_set[i]),
            .hold_clear     (hold_clear),
            .save           (save[i]),
            .save_fail      (save_fail[i]),
            .answer_empty   (answer_empty[i]),
            .answer_data    (answer_data[i]),
            .block_set      (block_set[i]),
            .block_clear    (block_clear),
            .valid          (valid[i]),
            .is_store       (is_store[i]),
            .host           (host[i]),
            .st_fa          (st_fa[i]),
            .st_wait        (st_wait[i]),
            .st_try         (st_try[i]),
            .st_rd          (st_rd[i]),
            .st_rdf         (st_rdf[i]),
            .st_park        (st_park[i]),
            .st_done        (st_done[i]),
            .ans_empty      (ans_empty[i]),
            .reread_flight  (reread_flight[i]),
            .reread_early   (reread_early[i]),
            .reread_hold    (reread_hold[i]),
            .blocked        (blocked[i]),
            .at_limit       (at_limit[i]),
            .queue_index    (queue_index[i]),
            .tag            (tag[i]),
            .line           (line[i]),
            .ticket         (ticket[i]),
            .retry          (retry[i])
        );
    end

    // ------------------------------------------------------------------------
    // Entry classes
    // ------------------------------------------------------------------------

    assign kept         = valid & ~is_store & ~host & ~st_done;
    assign pending_load = valid & ~is_store & host & ~st_done;
    assign claim        = kept | pending_load;

    // ------------------------------------------------------------------------
    // Queue compares
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < DEPTH; i++) begin : g_match
        assign head_match[i]   = valid[i] && queue_index[i] == head_queue;
        assign resp_match[i]   = valid[i] && queue_index[i] == resp_queue;
    end

    // The loop stage's compare is made a cycle ahead, on the queue being
    // issued. An entry allocated to that queue meanwhile joins it, and an
    // entry freed meanwhile leaves it.
    logic [DEPTH-1:0] issue_match;
    logic [DEPTH-1:0] loop_match_q;

    for (genvar i = 0; i < DEPTH; i++) begin : g_issue_match
        assign issue_match[i] = valid[i] && queue_index[i] == issue_queue;
    end

    always_ff @(posedge clk) begin
        loop_match_q <= issue_match | issue_joined;
    end

    assign loop_match = loop_match_q & valid;

    // ------------------------------------------------------------------------
    // Age order
    // ------------------------------------------------------------------------

    // Slot reads of waiting loads come first. Kept slots read in the
    // background only while no load waits, and never while marked for the
    // saved ticket.
    assign read_host = pending_load & st_rd & ~busy;
    assign read_kept = kept & st_rd & ~at_limit & ~busy;

    assign pick_request[0] = valid & is_store & st_try & ~busy;
    assign pick_request[1] = (|read_host) ? read_host : read_kept;
    assign pick_request[2] = kept & loop_match;

    rqc_bank_age #(
        .DEPTH (DEPTH),
        .PICKS (3),
        .ROWS  (2)
    ) u_age (
        .clk     (clk),
        .alloc   (alloc),
        .request (pick_request),
        .oldest  (pick_oldest),
        .subject ({loop_subject, resp_subject}),
        .older   ({loop_older, resp_older})
    );

    assign pick_write = pick_oldest[0];
    assign pick_read  = pick_oldest[1];
    assign pick_kept  = pick_oldest[2];

endmodule
