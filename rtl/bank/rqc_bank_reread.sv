// ============================================================================
// rqc_bank_reread.sv : head re-read slots, one per queue
// ============================================================================

module rqc_bank_reread (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [7:0]  gap,

    // re-read leaving on the read lane
    input  logic        send,
    input  logic [6:0]  send_queue,
    input  logic [5:0]  send_entry,
    output logic        slot_free,

    // lookup by the loop stage
    input  logic [6:0]  lookup_queue,
    output logic        lookup_busy,
    output logic        lookup_head_valid,
    output logic [31:0] lookup_head,

    // head word returned
    input  logic        resp_valid,
    input  logic [5:0]  resp_entry,
    input  logic [31:0] resp_head,

    // stores still to try against a returned head
    input  logic        try_pending,
    output logic        released
);

    localparam int SLOTS = 4;

    logic [SLOTS-1:0]       busy;
    logic [SLOTS-1:0][6:0]  queue_index;
    logic [SLOTS-1:0][5:0]  entry;
    logic [SLOTS-1:0]       flight;
    logic [SLOTS-1:0][7:0]  count;
    logic [SLOTS-1:0][31:0] head;
    logic [SLOTS-1:0]       head_valid;
    logic [SLOTS-1:0]       release_now;
    logic [SLOTS-1:0]       claim_now;

    // ------------------------------------------------------------------------
    // Lookup
    // ------------------------------------------------------------------------

    always_comb begin
        lookup_busy       = 1'b0;
        lookup_head_valid = 1'b0;
        lookup_head       = 32'd0;
        for (int s = 0; s < SLOTS; s++) begin
            if (busy[s] && queue_index[s] == lookup_queue) begin
                lookup_busy = 1'b1;
                if (head_valid[s]) begin
                    lookup_head_valid = 1'b1;
                    lookup_head       = head[s];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot choice
    // ------------------------------------------------------------------------

    assign slot_free = !(&busy);

    always_comb begin
        claim_now = '0;
        for (int s = SLOTS - 1; s >= 0; s--) begin
            if (!busy[s]) begin
                claim_now    = '0;
                claim_now[s] = send;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------------------

    // A slot holds its queue from the send until the gap has passed, the
    // head has come back and no store waits to try against it.
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        assign release_now[s] = busy[s] && !flight[s] && count[s] == 8'd0 && !try_pending;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                busy[s]       <= 1'b0;
                flight[s]     <= 1'b0;
                count[s]      <= 8'd0;
                head_valid[s] <= 1'b0;
            end else if (claim_now[s]) begin
                busy[s]       <= 1'b1;
                flight[s]     <= 1'b1;
                count[s]      <= gap;
                head_valid[s] <= 1'b0;
            end else if (release_now[s]) begin
                busy[s]       <= 1'b0;
                head_valid[s] <= 1'b0;
            end else begin
                if (count[s] != 8'd0) begin
                    count[s] <= count[s] - 8'd1;
                end
                if (resp_valid && busy[s] && flight[s] && entry[s] == resp_entry) begin
                    flight[s]     <= 1'b0;
                    head_valid[s] <= 1'b1;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (claim_now[s]) begin
                queue_index[s] <= send_queue;
                entry[s]       <= send_entry;
            end
            if (resp_valid && flight[s] && entry[s] == resp_entry) begin
                head[s] <= resp_head;
            end
        end
    end

    assign released = |release_now;

endmodule
