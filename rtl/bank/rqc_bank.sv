// ============================================================================
// rqc_bank.sv : queue bank partition
// ============================================================================

module rqc_bank #(
    parameter int TRACKER_DEPTH = 24
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  bank_id,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        test_mode,
    input  logic        scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        scan_out,

    // operations in
    input  logic        op_valid,
    input  logic        op_load,
    input  logic [6:0]  op_queue,
    input  logic [15:0] op_tag,
    input  logic [6:0]  op_line,
    output logic        op_store_crd,
    output logic        op_load_crd,

    // register access
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [3:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    // fabric requests out
    output logic        atom_valid,
    output logic [5:0]  atom_entry,
    output logic [45:0] atom_addr,
    input  logic        atom_crd,
    output logic        rd_valid,
    output logic [5:0]  rd_entry,
    output logic [45:0] rd_addr,
    output logic        rd_slot,
    input  logic        rd_crd,
    output logic        wr_valid,
    output logic [40:0] wr_addr,
    output logic [31:0] wr_seq,
    output logic [6:0]  wr_line,
    input  logic        wr_crd,

    // fabric responses in
    input  logic        ratom_valid,
    input  logic [7:0]  ratom_tag,
    input  logic [31:0] ratom_data,
    input  logic        rrd_valid,
    input  logic [7:0]  rrd_tag,
    input  logic [31:0] rrd_word,

    // verdicts and park results
    output logic        vd_valid,
    output logic        vd_keep,
    output logic        vd_now,
    output logic [5:0]  vd_entry,
    output logic [15:0] vd_tag,
    input  logic        pk_valid,
    input  logic [5:0]  pk_entry,
    input  logic [1:0]  pk_result,
    input  logic [6:0]  pk_line,

    // answers and events
    output logic        an_valid,
    output logic [2:0]  an_kind,
    output logic [15:0] an_tag,
    output logic [6:0]  an_line,
    input  logic        an_crd,
    output logic        ev_overrun,
    output logic        ev_decode,
    output logic        st_idle
);

    localparam int DEPTH = TRACKER_DEPTH;
    localparam int IW    = $clog2(DEPTH);

    // Cycles that the lowest issue level waits before it goes first
    localparam int LOW_WAIT = 16;

    // Issue kinds
    localparam logic [3:0] K_STORE   = 4'd0;
    localparam logic [3:0] K_LOAD    = 4'd1;
    localparam logic [3:0] K_CMD     = 4'd2;
    localparam logic [3:0] K_SAVE    = 4'd3;
    localparam logic [3:0] K_BG_TAIL = 4'd4;
    localparam logic [3:0] K_BG_HEAD = 4'd5;
    localparam logic [3:0] K_WRITE   = 4'd6;
    localparam logic [3:0] K_READ    = 4'd7;
    localparam logic [3:0] K_REREAD  = 4'd8;
    localparam logic [3:0] K_ANSWER  = 4'd9;

    // Queue commands
    localparam logic [1:0] CMD_WRITE   = 2'd1;
    localparam logic [1:0] CMD_READ    = 2'd2;
    localparam logic [1:0] CMD_DISABLE = 2'd3;

    // Ticket row operations
    localparam logic [1:0] OP_KEEP = 2'd0;
    localparam logic [1:0] OP_INC  = 2'd1;
    localparam logic [1:0] OP_SET  = 2'd2;
    localparam logic [1:0] OP_MAX  = 2'd3;

    // Read response kinds
    localparam logic [2:0] VD_REREAD  = 3'd0;
    localparam logic [2:0] VD_MATCH   = 3'd1;
    localparam logic [2:0] VD_AHEAD   = 3'd2;
    localparam logic [2:0] VD_BEHIND  = 3'd3;
    localparam logic [2:0] VD_TIMEOUT = 3'd4;
    localparam logic [2:0] VD_STALE   = 3'd7;

    // Answer kinds
    localparam logic [2:0] AN_HELD  = 3'd0;
    localparam logic [2:0] AN_DROP  = 3'd1;
    localparam logic [2:0] AN_LINE  = 3'd2;
    localparam logic [2:0] AN_EMPTY = 3'd3;
    localparam logic [2:0] AN_ERROR = 3'd4;

    localparam logic [1:0] PK_SENT = 2'd0;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    function automatic logic [5:0] index_of(input logic [DEPTH-1:0] onehot);
        index_of = 6'd0;
        for (int i = 0; i < DEPTH; i++) begin
            if (onehot[i]) begin
                index_of = index_of | 6'(i);
            end
        end
    endfunction

    function automatic logic [DEPTH-1:0] first_of(input logic [DEPTH-1:0] vector);
        first_of = vector & (~vector + 1'b1);
    endfunction

    // First set bit above the last one chosen, else the first set bit
    function automatic logic [DEPTH-1:0] next_of(input logic [DEPTH-1:0] vector, input logic [DEPTH-1:0] last);
        logic [DEPTH-1:0] above;
        above   = vector & ~(last | (last - 1'b1));
        next_of = (|above) ? first_of(above) : first_of(vector);
    endfunction

    function automatic logic [5:0] count_of(input logic [DEPTH-1:0] vector);
        count_of = 6'd0;
        for (int i = 0; i < DEPTH; i++) begin
            count_of = count_of + {5'd0, vector[i]};
        end
    endfunction

    function automatic logic [DEPTH-1:0] decode(input logic [5:0] index);
        decode = '0;
        for (int i = 0; i < DEPTH; i++) begin
            if (index == 6'(i)) begin
                decode[i] = 1'b1;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    logic        reset_n;

    // port registers
    logic [1:0]  bank_q;
    logic        op_valid_q;
    logic        op_load_q;
    logic [6:0]  op_queue_q;
    logic [15:0] op_tag_q;
    logic [6:0]  op_line_q;
    logic        cfg_valid_q;
    logic        cfg_write_q;
    logic [3:0]  cfg_addr_q;
    logic [31:0] cfg_wdata_q;
    logic        atom_crd_q;
    logic        rd_crd_q;
    logic        wr_crd_q;
    logic        an_crd_q;
    logic        ratom_valid_q;
    logic [7:0]  ratom_tag_q;
    logic [31:0] ratom_data_q;
    logic        rrd_valid_q;
    logic [7:0]  rrd_tag_q;
    logic [31:0] rrd_word_q;
    logic        pk_valid_q;
    logic [5:0]  pk_entry_q;
    logic [1:0]  pk_result_q;
    logic [6:0]  pk_line_q;

    // input queues
    logic        store_head_valid;
    logic [29:0] store_head;
    logic        load_head_valid;
    logic [22:0] load_head;
    logic        store_empty;
    logic        load_empty;
    logic        store_issue;
    logic        load_issue;
    logic        store_commit;
    logic        load_commit;

    // registers
    logic        cmd_valid;
    logic [1:0]  cmd_code;
    logic [6:0]  cmd_queue;
    logic        cmd_issue;
    logic        cmd_done;
    logic [63:0] stage_desc;
    logic [31:0] stage_tail;
    logic [31:0] stage_head;
    logic        stage_load;
    logic [5:0]  kept_limit;
    logic [5:0]  store_cap;
    logic [7:0]  gap;
    logic [5:0]  used_count;
    logic [5:0]  kept_count;
    logic [5:0]  store_count;
    logic        claims_at_bound;
    logic        claims_near_bound;
    logic        claims_full;
    logic [6:0]  entries_now;

    // issue stage
    logic        s1_valid;
    logic [3:0]  s1_kind;
    logic [6:0]  s1_queue;
    logic [15:0] s1_tag;
    logic [6:0]  s1_line;
    logic [DEPTH-1:0] s1_entry;
    logic [31:0] s1_value;
    logic        s2_op;
    logic        s2_store_op;
    logic        an_room;
    logic        atom_room;
    logic        cap_room;
    logic        read_room;
    logic        write_room;
    logic        store_ready;
    logic        load_ready;
    logic        op_ready;
    logic        write_ready;
    logic        read_ready;
    logic        lane_ready;
    logic        host_read_any;
    logic        kept_read_ready;
    logic [4:0]  low_ready;
    logic [4:0]  low_allowed;
    logic [4:0]  low_above;
    logic [4:0]  low_pick;
    logic [4:0]  low_mask;
    logic        low_any;
    logic        low_pending;
    logic        low_issue;
    logic        low_first;
    logic        low_late;
    logic        low_jump;
    logic [5:0]  low_wait;
    logic [3:0]  low_kind;
    logic [DEPTH-1:0] low_entry;
    logic [31:0] low_value;
    logic        low_reread_issue;
    logic        low_ratom_issue;
    logic        prefer_load;
    logic        prefer_lane;
    logic        prefer_read;
    logic        pick_store;
    logic        pick_load;
    logic        pick_lane_write;
    logic        pick_lane_read;
    logic [DEPTH-1:0] pick_issued;
    logic        fast_write;
    logic [DEPTH-1:0] entry_busy;
    logic [DEPTH-1:0] reread_candidate;
    logic [DEPTH-1:0] reread_pick;
    logic [DEPTH-1:0] reread_last;
    logic [DEPTH-1:0] answer_last;
    logic [DEPTH-1:0] save_candidate;
    logic [DEPTH-1:0] save_pick;
    logic [DEPTH-1:0] save_last;
    logic [5:0]  cap_limit;
    logic        entries_short;
    logic        store_room;
    logic [DEPTH-1:0] queue_source;
    logic [6:0]  entry_queue;
    logic        bg_ratom_valid;
    logic        bg_ratom_head;
    logic [6:0]  bg_ratom_queue;
    logic [31:0] bg_ratom_value;
    logic        bg_reread_valid;
    logic [6:0]  bg_reread_queue;
    logic [31:0] bg_reread_value;
    logic        bg_ratom_issue;
    logic        bg_reread_issue;
    logic        desc_ce;
    logic        desc_we;
    logic [5:0]  head_claims;
    logic [5:0]  s2_claims;

    // loop stage
    logic        s2_valid;
    logic [3:0]  s2_kind;
    logic [6:0]  s2_queue;
    logic [15:0] s2_tag;
    logic [6:0]  s2_line;
    logic [1:0]  s2_code;
    logic [DEPTH-1:0] s2_entry;
    logic [5:0]  s2_index;
    logic [31:0] s2_value;
    logic        claim_alloc_q;
    logic        store_alloc_q;
    logic [6:0]  claim_queue_q;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] desc_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [35:0] desc_base;
    logic [3:0]  desc_log2;
    logic [7:0]  desc_reserve;
    logic [5:0]  desc_retry;
    logic [3:0]  desc_claim;
    logic [15:0] ring_size;
    logic [15:0] ring_mask;
    logic [15:0] ring_space;
    logic [31:0] cur_tail;
    logic [31:0] cur_head;
    logic        pred_full;
    logic [127:0] queue_enable;
    logic [127:0] queue_saved;
    logic        enabled;
    logic        saved;
    logic [5:0]  claim_count;
    logic        claim_any;
    logic        claim_full;
    logic        kept_full;
    logic        convert_hit;
    logic        kept_hit;
    logic        kept_answer_due;
    logic [DEPTH-1:0] free_pick;
    logic        free_any;
    logic        do_store;
    logic        do_load;
    logic        do_cmd;
    logic        store_decode;
    logic        store_alloc;
    logic        load_decode;
    logic        load_convert;
    logic        load_take;
    logic        load_saved;
    logic        load_empty_now;
    logic        load_fresh;
    logic        load_alloc;
    logic        reject;
    logic [DEPTH-1:0] alloc;
    logic [DEPTH-1:0] take;
    logic        cmd_write;
    logic        saved_keep;
    logic [31:0] stage_head_less;
    logic        save_ok;
    logic        loop_write;
    logic [1:0]  tail_op;
    logic [31:0] tail_value;
    logic [1:0]  head_op;
    logic [31:0] head_value;
    logic        an_push;
    logic [25:0] an_push_data;
    logic        atom_push;
    logic [51:0] atom_push_data;
    logic        local_valid;
    logic [5:0]  local_entry;
    logic [31:0] local_value;

    // lane ops in the loop stage
    logic [31:0] entry_ticket;
    logic [6:0]  entry_line;
    logic [15:0] slot_offset;
    logic [40:0] slot_addr;
    logic        full_by_row;
    logic        full_by_reread;
    logic        write_full_now;
    logic        do_write;
    logic        do_read;
    logic        do_reread;
    logic        write_go;
    logic        write_wait;
    logic        read_go;
    logic        reread_go;
    logic        reread_blocked;
    logic        early_go;
    logic        rt_busy;
    logic        rt_head_valid;
    logic [31:0] rt_head;
    logic        rt_free;
    logic        rt_released;
    logic [DEPTH-1:0] read_sent;
    logic [DEPTH-1:0] write_sent;
    logic [DEPTH-1:0] write_full;
    logic [DEPTH-1:0] reread_sent;
    logic [DEPTH-1:0] reread_drop;
    logic [DEPTH-1:0] hold_set;
    logic [DEPTH-1:0] save;
    logic [DEPTH-1:0] save_fail;

    // tracker
    logic [DEPTH-1:0] t_valid;
    logic [DEPTH-1:0] t_store;
    logic [DEPTH-1:0] t_host;
    logic [DEPTH-1:0] t_kept;
    logic [DEPTH-1:0] t_pending;
    logic [DEPTH-1:0] t_claim;
    logic [DEPTH-1:0] t_fa;
    logic [DEPTH-1:0] t_wait;
    logic [DEPTH-1:0] t_try;
    logic [DEPTH-1:0] t_rd;
    logic [DEPTH-1:0] t_rdf;
    logic [DEPTH-1:0] t_park;
    logic [DEPTH-1:0] t_ans_empty;
    logic [DEPTH-1:0] t_reread_flight;
    logic [DEPTH-1:0] t_reread_early;
    logic [DEPTH-1:0] t_reread_hold;
    logic [DEPTH-1:0] t_blocked;
    logic [DEPTH-1:0] t_at_limit;
    logic [DEPTH-1:0][6:0]  t_queue;
    logic [DEPTH-1:0][15:0] t_tag;
    logic [DEPTH-1:0][6:0]  t_line;
    logic [DEPTH-1:0][31:0] t_ticket;
    logic [DEPTH-1:0][5:0]  t_retry;
    logic [DEPTH-1:0] head_match;
    logic [DEPTH-1:0] loop_match;
    logic [DEPTH-1:0] resp_match;
    logic [DEPTH-1:0] resp_older;
    logic [DEPTH-1:0] loop_older;
    logic [DEPTH-1:0] pick_write;
    logic [DEPTH-1:0] pick_read;
    logic [DEPTH-1:0] pick_write_q;
    logic [DEPTH-1:0] pick_read_q;
    logic [DEPTH-1:0] write_choice;
    logic [DEPTH-1:0] read_choice;
    logic [DEPTH-1:0] pick_kept;

    // tickets returned
    logic        ra_own;
    logic        ra_local;
    logic [5:0]  ra_index;
    logic [IW-1:0] ra_pos;
    logic [31:0] ra_ticket;
    logic        ra_hit;
    logic [DEPTH-1:0] ticket_write;

    // read responses
    logic        v1_own;
    logic [5:0]  v1_index;
    logic [IW-1:0] v1_pos;
    logic [31:0] v1_word;
    logic [31:0] v1_diff;
    logic        v1_equal;
    logic        v1_ahead;
    logic        v1_timeout;
    logic [2:0]  v1_kind;
    logic        v2_valid;
    logic [DEPTH-1:0] v2_onehot;
    logic [5:0]  v2_index;
    logic [IW-1:0] v2_pos;
    logic [2:0]  v2_kind;
    logic [6:0]  v2_queue;
    logic [15:0] v2_tag;
    logic [31:0] v2_word;
    logic        v2_reread;
    logic [DEPTH-1:0] vd_hit;
    logic [DEPTH-1:0] convert;
    logic [DEPTH-1:0] retry_write;
    logic        vd_now_next;

    // park results
    logic [DEPTH-1:0] pk_hit;

    // lanes
    logic [2:0]  atom_credit;
    logic [2:0]  rd_credit;
    logic [2:0]  wr_credit;
    logic [2:0]  an_credit;
    logic        atom_head_valid;
    logic [51:0] atom_head;
    logic [2:0]  atom_count;
    logic        atom_send;
    logic        atom_direct;
    logic        rd_send;
    logic        wr_send;

    // answers
    logic        an_fifo_valid;
    logic [25:0] an_fifo_head;
    logic [2:0]  an_count;
    logic [DEPTH-1:0] answer_candidate;
    logic [DEPTH-1:0] answer_pick;
    logic        answer_ready;
    logic [15:0] entry_tag;
    logic        do_answer;
    logic        answer_empty_now;
    logic        answer_data_now;
    logic        answer_in_order;
    logic        answer_go;
    logic        answer_direct;
    logic        an_send;
    logic [DEPTH-1:0] answer_empty;
    logic [DEPTH-1:0] answer_data;
    logic [DEPTH-1:0] block_set;
    logic        block_clear;
    logic [2:0]  initial_credits;
    logic        held_push;
    logic        held_pop;
    logic [3:0]  held_count;
    logic [7:0]  held_data;
    logic [7:0][6:0] held_queue;
    logic [3:0]  held_count_next;
    logic [7:0]  held_data_next;
    logic [7:0][6:0] held_queue_next;
    logic        held_line_answer;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
        bank_q  <= bank_id;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            op_valid_q    <= 1'b0;
            cfg_valid_q   <= 1'b0;
            atom_crd_q    <= 1'b0;
            rd_crd_q      <= 1'b0;
            wr_crd_q      <= 1'b0;
            an_crd_q      <= 1'b0;
            ratom_valid_q <= 1'b0;
            rrd_valid_q   <= 1'b0;
            pk_valid_q    <= 1'b0;
        end else begin
            op_valid_q    <= op_valid;
            cfg_valid_q   <= cfg_valid;
            atom_crd_q    <= atom_crd;
            rd_crd_q      <= rd_crd;
            wr_crd_q      <= wr_crd;
            an_crd_q      <= an_crd;
            ratom_valid_q <= ratom_valid;
            rrd_valid_q   <= rrd_valid;
            pk_valid_q    <= pk_valid;
        end
    end

    always_ff @(posedge clk) begin
        op_load_q    <= op_load;
        op_queue_q   <= op_queue;
        op_tag_q     <= op_tag;
        op_line_q    <= op_line;
        cfg_write_q  <= cfg_write;
        cfg_addr_q   <= cfg_addr;
        cfg_wdata_q  <= cfg_wdata;
        ratom_tag_q  <= ratom_tag;
        ratom_data_q <= ratom_data;
        rrd_tag_q    <= rrd_tag;
        rrd_word_q   <= rrd_word;
        pk_entry_q   <= pk_entry;
        pk_result_q  <= pk_result;
        pk_line_q    <= pk_line;
    end

    assign scan_out = 1'b0;

    // ------------------------------------------------------------------------
    // Input queues
    // ------------------------------------------------------------------------

    rqc_bank_inq #(
        .WIDTH (30)
    ) u_store_queue (
        .clk        (clk),
        .rst_n      (reset_n),
        .push       (op_valid_q && !op_load_q),
        .push_data  ({op_queue_q, op_tag_q, op_line_q}),
        .head_valid (store_head_valid),
        .head_data  (store_head),
        .issue      (store_issue),
        .commit     (store_commit),
        .rewind     (reject),
        .empty      (store_empty),
        .crd        (op_store_crd)
    );

    rqc_bank_inq #(
        .WIDTH (23)
    ) u_load_queue (
        .clk        (clk),
        .rst_n      (reset_n),
        .push       (op_valid_q && op_load_q),
        .push_data  ({op_queue_q, op_tag_q}),
        .head_valid (load_head_valid),
        .head_data  (load_head),
        .issue      (load_issue),
        .commit     (load_commit),
        .rewind     (reject),
        .empty      (load_empty),
        .crd        (op_load_crd)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    rqc_bank_regs #(
        .DEPTH (DEPTH)
    ) u_regs (
        .clk         (clk),
        .rst_n       (reset_n),
        .scan_en     (scan_en),
        .cfg_valid   (cfg_valid_q),
        .cfg_write   (cfg_write_q),
        .cfg_addr    (cfg_addr_q),
        .cfg_wdata   (cfg_wdata_q),
        .cfg_ack     (cfg_ack),
        .cfg_rdata   (cfg_rdata),
        .cmd_valid   (cmd_valid),
        .cmd_code    (cmd_code),
        .cmd_queue   (cmd_queue),
        .cmd_issue   (cmd_issue),
        .cmd_done    (cmd_done),
        .stage_desc  (stage_desc),
        .stage_tail  (stage_tail),
        .stage_head  (stage_head),
        .stage_load  (stage_load),
        .load_desc   ({enabled, saved, desc_rdata[61:0]}),
        .load_tail   (cur_tail),
        .load_head   (cur_head),
        .kept_limit  (kept_limit),
        .store_cap   (store_cap),
        .gap         (gap),
        .used_count  (used_count),
        .kept_count  (kept_count),
        .store_count (store_count)
    );

    // Counts are a cycle old. The store cap and the kept limit allow for it.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            used_count  <= 6'd0;
            kept_count  <= 6'd0;
            store_count <= 6'd0;
        end else begin
            used_count  <= count_of(t_valid);
            kept_count  <= count_of(t_kept);
            store_count <= count_of(t_valid & t_store);
        end
    end

    // Claim bound, a cycle old like the counts. The second flag adds the
    // claim allocated in the previous cycle, so the bound is exact with no
    // adder in front of the load decisions.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            claims_at_bound   <= 1'b0;
            claims_near_bound <= 1'b0;
        end else begin
            claims_at_bound   <= count_of(t_claim) >= 6'(DEPTH - 4);
            claims_near_bound <= count_of(t_claim) >= 6'(DEPTH - 5);
        end
    end

    assign claims_full = claims_at_bound || (claim_alloc_q && claims_near_bound);

    // ------------------------------------------------------------------------
    // Issue stage: sources
    // ------------------------------------------------------------------------

    // Every op, lane request and background update takes one issue slot, and
    // the slot reads the descriptor and ticket row of its queue. Room checks
    // count the op in the loop stage as if it took an answer place, a
    // fetch-add place and, for a store, an entry.
    assign s2_op       = s2_valid && (s2_kind == K_STORE || s2_kind == K_LOAD || s2_kind == K_ANSWER);
    assign s2_store_op = s2_valid && s2_kind == K_STORE;
    assign an_room     = ({1'b0, an_count} + {3'd0, s2_op}) < 4'd4;
    assign atom_room   = ({1'b0, atom_count} + {3'd0, s2_op}) < 4'd4;
    assign cap_room    = ({1'b0, store_count} + {6'd0, store_alloc_q} + {6'd0, s2_store_op})
                       < {1'b0, cap_limit};
    // Lane credits are counted down a cycle after each send.
    assign read_room   = rd_credit > {1'b0, {1'b0, rd_valid} + {1'b0, s2_valid && (s2_kind == K_READ || s2_kind == K_REREAD || s2_kind == K_STORE)}};
    assign write_room  = wr_credit > {1'b0, {1'b0, wr_valid} + {1'b0, s2_valid && s2_kind == K_WRITE}};

    // A store leaves two entries free. Loads claim as at the kept-slot
    // limit once only two are free, or once loads and kept slots hold
    // DEPTH - 4 entries. The last entries then only pass through loads that
    // end with data or a saved ticket, so the load that frees a full ring's
    // stores always gets one, and claims waiting for a store always leave
    // that store its entry. Leaving three free cost the equal mix at 48 + 47
    // cycles of round trip 5% of its rate (51.67 against 54.39 GB/s).
    // The counts are a cycle old, so the last cycle's allocations are added.
    assign entries_now   = {1'b0, used_count} + {6'd0, store_alloc_q} + {6'd0, claim_alloc_q};
    assign entries_short = 7'(DEPTH) - entries_now <= 7'd2;
    assign store_room    = entries_now + {6'd0, s2_op} <= 7'(DEPTH - 3);
    assign store_ready   = store_head_valid && an_room && atom_room && cap_room && store_room;
    assign load_ready  = load_head_valid && an_room && atom_room;
    assign op_ready    = store_ready || load_ready;

    // Entries in the loop stage are left out of every pick.
    assign entry_busy = (s2_valid && (s2_kind >= K_WRITE || s2_kind == K_SAVE)) ? s2_entry : '0;

    // Slot reads of waiting loads are lane requests. Head re-reads,
    // background reads of kept slots, saves of at-limit claims and the
    // background row updates share the lowest level in turn.
    // The oldest slot write and slot read are picked a cycle ahead and
    // checked again here. A pick that issues is left out of the next pick,
    // so that the same entry is not chosen twice in a row.  One that did not
    // issue stays in: left out as well, a lone waiting write was offered only
    // every other cycle, which could fall in step with the turns of the
    // operations and never get the lane.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pick_write_q <= '0;
            pick_read_q  <= '0;
        end else begin
            pick_write_q <= pick_write;
            pick_read_q  <= pick_read;
        end
    end

    assign write_choice    = pick_write_q & t_valid & t_store & t_try & ~entry_busy;
    assign read_choice     = pick_read_q & t_valid & ~t_store & t_rd & ~entry_busy;
    assign host_read_any   = |(read_choice & t_host);
    assign write_ready     = |write_choice && write_room;
    assign read_ready      = host_read_any && read_room;
    assign kept_read_ready = !host_read_any && |read_choice && read_room;
    assign lane_ready      = write_ready || read_ready;

    // Answers of the tracker: empty answers and parked data of loads
    assign answer_candidate = t_valid & ~t_store & (t_ans_empty | (t_host & t_park & ~t_blocked)) & ~entry_busy;
    assign answer_pick      = next_of(answer_candidate, answer_last);
    assign answer_ready     = |answer_pick && an_room;

    assign reread_candidate = t_valid & t_store & ~t_reread_flight & ~entry_busy
                            & ((t_wait & ~t_reread_hold) | (t_fa & t_reread_early));
    assign reread_pick      = next_of(reread_candidate, reread_last);

    // Store cap in force: never above the entries that the store room
    // check below leaves anyway.
    assign cap_limit = (store_cap > 6'(DEPTH - 3)) ? 6'(DEPTH - 3) : store_cap;

    assign save_candidate = t_kept & t_at_limit & t_rd & ~t_ans_empty & ~entry_busy;
    assign save_pick      = next_of(save_candidate, save_last);

    // A store whose fetch-add returns now tries its slot write next.
    assign fast_write = ra_hit && t_store[ra_pos] && write_room;

    // Lowest level, picked in turn from the class after the last one
    assign low_ready   = {bg_ratom_valid, bg_reread_valid, |save_pick, kept_read_ready, |reread_pick && read_room};
    assign low_pending = bg_ratom_valid || bg_reread_valid || |save_pick || (!host_read_any && |read_choice)
                      || |reread_pick;

    // An op that is rejected while it waits for an entry issues again every
    // other cycle, and steady lane work can fill the slot as well. The
    // lowest level therefore goes first once work of it has waited LOW_WAIT
    // cycles, because saves and head re-reads are what free the entries.
    // The slot reads of loads, whose first read after a fetch-add has a
    // latency bound, still go first until twice that wait, and after it
    // only the level's own reads pass them.  The turn passes among the
    // classes that may go.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            low_wait <= '0;
        end else if (low_issue || !low_pending) begin
            low_wait <= '0;
        end else if (!low_late) begin
            low_wait <= low_wait + 6'd1;
        end
    end

    assign low_first   = low_wait >= 6'(LOW_WAIT);
    assign low_late    = low_wait == 6'(2 * LOW_WAIT);
    assign low_allowed = !read_ready ? low_ready : (low_late ? (low_ready & 5'b00011) : 5'b00000);
    assign low_above   = low_allowed & low_mask;
    assign low_pick    = (|low_above) ? (low_above & (~low_above + 5'd1)) : (low_allowed & (~low_allowed + 5'd1));
    assign low_any     = |low_ready;
    assign low_jump    = low_first && |low_allowed;

    // ------------------------------------------------------------------------
    // Issue stage: choice
    // ------------------------------------------------------------------------

    // Choice within the lowest level
    always_comb begin
        low_kind         = K_REREAD;
        low_entry        = reread_pick;
        low_value        = 32'd0;
        low_reread_issue = 1'b0;
        low_ratom_issue  = 1'b0;
        if (low_pick[1]) begin
            low_kind  = K_READ;
            low_entry = read_choice;
        end else if (low_pick[2]) begin
            low_kind  = K_SAVE;
            low_entry = save_pick;
        end else if (low_pick[3]) begin
            low_kind         = K_BG_HEAD;
            low_entry        = '0;
            low_value        = bg_reread_value;
            low_reread_issue = 1'b1;
        end else if (low_pick[4]) begin
            low_kind        = bg_ratom_head ? K_BG_HEAD : K_BG_TAIL;
            low_entry       = '0;
            low_value       = bg_ratom_value + 32'd1;
            low_ratom_issue = 1'b1;
        end
    end

    always_comb begin
        pick_store      = 1'b0;
        pick_load       = 1'b0;
        pick_lane_write = 1'b0;
        pick_lane_read  = 1'b0;
        cmd_issue       = 1'b0;
        bg_ratom_issue  = 1'b0;
        bg_reread_issue = 1'b0;
        low_issue       = 1'b0;
        s1_valid        = 1'b1;
        s1_kind         = K_STORE;
        s1_tag          = store_head[22:7];
        s1_line         = store_head[6:0];
        s1_entry        = '0;
        s1_value        = 32'd0;
        queue_source    = '0;
        if (fast_write) begin
            s1_kind  = K_WRITE;
            s1_entry = ticket_write;
        end else if (cmd_valid) begin
            cmd_issue = 1'b1;
            s1_kind   = K_CMD;
        end else if (low_jump) begin
            low_issue       = 1'b1;
            bg_reread_issue = low_reread_issue;
            bg_ratom_issue  = low_ratom_issue;
            s1_kind         = low_kind;
            s1_entry        = low_entry;
            s1_value        = low_value;
        end else if (op_ready && (!(lane_ready || answer_ready) || !prefer_lane)) begin
            if (store_ready && (!load_ready || !prefer_load)) begin
                pick_store = 1'b1;
            end else begin
                pick_load = 1'b1;
                s1_kind   = K_LOAD;
                s1_tag    = load_head[15:0];
            end
        end else if (answer_ready) begin
            s1_kind  = K_ANSWER;
            s1_entry = answer_pick;
        end else if (lane_ready) begin
            if (write_ready && (!read_ready || !prefer_read)) begin
                pick_lane_write = 1'b1;
                s1_kind         = K_WRITE;
                s1_entry        = write_choice;
            end else begin
                pick_lane_read = 1'b1;
                s1_kind        = K_READ;
                s1_entry       = read_choice;
            end
        end else if (low_any) begin
            low_issue       = 1'b1;
            bg_reread_issue = low_reread_issue;
            bg_ratom_issue  = low_ratom_issue;
            s1_kind         = low_kind;
            s1_entry        = low_entry;
            s1_value        = low_value;
        end else begin
            s1_valid = 1'b0;
        end
        if (s1_kind >= K_WRITE || s1_kind == K_SAVE) begin
            queue_source = s1_entry;
        end
    end

    assign pick_issued = (pick_write_q & {DEPTH{pick_lane_write}})
                       | (pick_read_q & {DEPTH{pick_lane_read || (low_issue && low_pick[1])}});

    // Queue of an entry picked for the issue slot
    always_comb begin
        entry_queue = 7'd0;
        for (int i = 0; i < DEPTH; i++) begin
            entry_queue = entry_queue | ({7{queue_source[i]}} & t_queue[i]);
        end
    end

    always_comb begin
        case (s1_kind)
            K_STORE:   s1_queue = store_head[29:23];
            K_LOAD:    s1_queue = load_head[22:16];
            K_CMD:     s1_queue = cmd_queue;
            K_BG_HEAD: s1_queue = bg_reread_issue ? bg_reread_queue : bg_ratom_queue;
            K_BG_TAIL: s1_queue = bg_ratom_queue;
            default:   s1_queue = entry_queue;
        endcase
    end

    assign store_issue = pick_store && !reject;
    assign load_issue  = pick_load && !reject;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            prefer_load <= 1'b0;
            prefer_lane <= 1'b0;
            prefer_read <= 1'b0;
            low_mask    <= '1;
            reread_last <= '0;
            answer_last <= '0;
            save_last   <= '0;
        end else begin
            if (s1_kind == K_REREAD) begin
                reread_last <= s1_entry;
            end
            if (s1_kind == K_ANSWER) begin
                answer_last <= s1_entry;
            end
            if (s1_kind == K_SAVE) begin
                save_last <= s1_entry;
            end
            if (store_issue) begin
                prefer_load <= 1'b1;
            end else if (load_issue) begin
                prefer_load <= 1'b0;
            end
            if (op_ready && (lane_ready || answer_ready) && !fast_write && !cmd_valid && !low_jump) begin
                prefer_lane <= !prefer_lane;
            end
            if (write_ready && read_ready && s1_kind >= K_WRITE && !low_issue) begin
                prefer_read <= !pick_lane_write;
            end
            if (low_issue) begin
                low_mask <= ~(low_pick | (low_pick - 5'd1));
            end
        end
    end

    // Descriptor SRAM, shared by every kind of issue
    assign desc_ce = s1_valid && !(s1_kind == K_BG_HEAD || s1_kind == K_BG_TAIL || s1_kind == K_SAVE || s1_kind == K_ANSWER);
    assign desc_we = s1_kind == K_CMD && cmd_code == CMD_WRITE;

    rqc_sram_sp128x64 u_descriptors (
        .clk   (clk),
        .ce    (desc_ce),
        .we    (desc_we),
        .addr  (s1_queue),
        .wdata (stage_desc),
        .rdata (desc_rdata)
    );

    // Tickets held by loads and kept slots of the queue at the head of the
    // load queue, counted a stage ahead of their use.
    assign head_claims = count_of(head_match & t_claim);

    // An op issued in the cycle of a reject is dropped here and issues again
    // from its queue.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid && !((pick_store || pick_load) && reject);
        end
    end

    always_ff @(posedge clk) begin
        s2_kind   <= s1_kind;
        s2_queue  <= s1_queue;
        s2_tag    <= s1_tag;
        s2_line   <= s1_line;
        s2_code   <= cmd_code;
        s2_entry  <= s1_entry;
        s2_value  <= s1_value;
        s2_claims <= head_claims;
    end

    assign s2_index = index_of(s2_entry);

    // ------------------------------------------------------------------------
    // Background ticket row updates
    // ------------------------------------------------------------------------

    // Returned tickets and re-read heads are merged into the row by a
    // read-modify-write through the loop, because the ticket SRAM writes
    // whole rows. Each register keeps the newest value and may lose an older
    // one, since the row tail is only a hint and the row head a lower bound.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            bg_ratom_valid  <= 1'b0;
            bg_reread_valid <= 1'b0;
        end else begin
            if (ra_hit) begin
                bg_ratom_valid <= 1'b1;
            end else if (bg_ratom_issue) begin
                bg_ratom_valid <= 1'b0;
            end
            if (v2_reread) begin
                bg_reread_valid <= 1'b1;
            end else if (bg_reread_issue) begin
                bg_reread_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (ra_hit) begin
            bg_ratom_head  <= !t_store[ra_pos];
            bg_ratom_queue <= t_queue[ra_pos];
            bg_ratom_value <= ra_ticket;
        end
        if (v2_reread) begin
            bg_reread_queue <= v2_queue;
            bg_reread_value <= v2_word;
        end
    end

    // ------------------------------------------------------------------------
    // Loop stage: descriptor and queue state
    // ------------------------------------------------------------------------

    assign desc_base    = desc_rdata[35:0];
    assign desc_log2    = desc_rdata[39:36];
    assign desc_reserve = desc_rdata[47:40];
    assign desc_retry   = desc_rdata[53:48];
    assign desc_claim   = desc_rdata[57:54];

    assign ring_size  = 16'd1 << desc_log2;
    assign ring_mask  = ring_size - 16'd1;
    assign ring_space = ring_size - {8'd0, desc_reserve};

    // The flags are read a stage ahead. The update that the previous op made
    // to the same queue in that cycle is passed on here.
    logic       enable_set;
    logic       enable_clear;
    logic       saved_set;
    logic       saved_clear;
    logic       enable_early;
    logic       saved_early;
    logic       flag_change;
    logic [6:0] flag_queue;
    logic       flag_enable;
    logic       flag_saved;
    logic       flag_enable_valid;
    logic       flag_saved_valid;

    assign enable_set   = cmd_write;
    assign enable_clear = do_cmd && s2_code == CMD_DISABLE;
    assign saved_set    = save_ok;
    assign saved_clear  = (cmd_write && !saved_keep) || (load_saved && load_alloc);

    always_ff @(posedge clk) begin
        enable_early      <= queue_enable[s1_queue];
        saved_early       <= queue_saved[s1_queue];
        flag_queue        <= s2_queue;
        flag_enable       <= enable_set;
        flag_saved        <= saved_set;
        flag_enable_valid <= s2_valid && (enable_set || enable_clear);
        flag_saved_valid  <= s2_valid && (saved_set || saved_clear);
    end

    assign flag_change = flag_queue == s2_queue;
    assign enabled     = (flag_change && flag_enable_valid) ? flag_enable : enable_early;
    assign saved       = (flag_change && flag_saved_valid) ? flag_saved : saved_early;

    // The previous op's new claim on the same queue is not yet in the count.
    assign claim_count = s2_claims + {5'd0, claim_alloc_q && claim_queue_q == s2_queue};
    assign claim_any   = |(loop_match & t_claim);
    assign claim_full  = {2'd0, desc_claim} <= claim_count;
    assign kept_full   = kept_limit <= kept_count || entries_short || claims_full;

    // A load that times out in this cycle turns into the oldest kept slot of
    // its queue, so a load of that queue here takes it at once.
    assign convert_hit     = v2_valid && v2_kind == VD_TIMEOUT && v2_queue == s2_queue && |(v2_onehot & t_host);
    assign kept_hit        = |(t_kept & loop_match);
    assign kept_answer_due = |(pick_kept & t_ans_empty);

    assign free_pick = first_of(~t_valid);
    assign free_any  = |(~t_valid);

    // ------------------------------------------------------------------------
    // Loop stage: op decisions
    // ------------------------------------------------------------------------

    assign do_store = s2_valid && s2_kind == K_STORE;
    assign do_load  = s2_valid && s2_kind == K_LOAD;
    assign do_cmd   = s2_valid && s2_kind == K_CMD;

    assign store_decode   = do_store && !enabled;
    assign store_alloc    = do_store && enabled && free_any;
    assign load_decode    = do_load && !enabled;
    assign load_convert   = do_load && enabled && convert_hit;
    assign load_take      = do_load && enabled && !convert_hit && kept_hit && !kept_answer_due;
    assign load_saved     = do_load && enabled && !convert_hit && !kept_hit && saved;
    assign load_empty_now = do_load && enabled && !convert_hit && !kept_hit && !saved
                         && (claim_full || (kept_full && claim_any));
    assign load_fresh     = do_load && enabled && !convert_hit && !kept_hit && !saved
                         && !claim_full && !(kept_full && claim_any);
    assign load_alloc     = (load_saved && !local_valid || load_fresh) && free_any;

    // Issue again later: an op that needs an entry while none is free, a
    // load whose oldest kept slot still owes its old tag an empty answer,
    // and a load of a saved ticket while the last one is still being posted.
    assign reject = (do_store && enabled && !free_any)
                 || ((load_saved || load_fresh) && !free_any)
                 || (load_saved && local_valid)
                 || (do_load && enabled && !convert_hit && kept_hit && kept_answer_due);

    assign alloc = (store_alloc || load_alloc) ? free_pick : '0;

    assign store_commit = do_store && !reject;
    assign load_commit  = do_load && !reject;

    always_comb begin
        take = '0;
        if (load_convert) begin
            take = v2_onehot;
        end else if (load_take) begin
            take = pick_kept;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            claim_alloc_q <= 1'b0;
            store_alloc_q <= 1'b0;
        end else begin
            claim_alloc_q <= load_alloc;
            store_alloc_q <= store_alloc;
        end
    end

    always_ff @(posedge clk) begin
        claim_queue_q <= s2_queue;
    end

    // A saved ticket reaches its new entry as if a fetch-add had returned it.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            local_valid <= 1'b0;
        end else if (load_saved && load_alloc) begin
            local_valid <= 1'b1;
        end else if (ra_local) begin
            local_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (load_saved && load_alloc) begin
            local_entry <= index_of(free_pick);
            local_value <= cur_head;
        end
    end

    // ------------------------------------------------------------------------
    // Loop stage: answers and fetch-adds
    // ------------------------------------------------------------------------

    always_comb begin
        an_push      = 1'b1;
        an_push_data = {AN_HELD, s2_tag, 7'd0};
        if (store_decode) begin
            an_push_data = {AN_DROP, s2_tag, s2_line};
        end else if (store_alloc) begin
            an_push_data = {AN_HELD, s2_tag, 7'd0};
        end else if (load_decode) begin
            an_push_data = {AN_ERROR, s2_tag, 7'd0};
        end else if (load_empty_now) begin
            an_push_data = {AN_EMPTY, s2_tag, 7'd0};
        end else if (load_convert) begin
            an_push_data = {AN_EMPTY, v2_tag, 7'd0};
        end else if (answer_empty_now) begin
            an_push_data = {AN_EMPTY, entry_tag, 7'd0};
        end else if (answer_go && !answer_direct) begin
            an_push_data = {AN_LINE, entry_tag, entry_line};
        end else begin
            an_push = 1'b0;
        end
    end

    // Fetch-adds leave in issue order, so tickets follow arrival order.
    assign atom_push      = store_alloc || (load_fresh && load_alloc);
    assign atom_push_data = {index_of(free_pick), desc_base, do_store ? 10'h000 : 10'h010};

    rqc_bank_fifo #(
        .WIDTH (26)
    ) u_answer_queue (
        .clk        (clk),
        .rst_n      (reset_n),
        .push       (an_push),
        .push_data  (an_push_data),
        .pop        (an_send),
        .head_valid (an_fifo_valid),
        .head_data  (an_fifo_head),
        .count      (an_count)
    );

    assign atom_direct = atom_push && !atom_head_valid && atom_credit != 3'd0;
    assign atom_send   = atom_direct || (atom_head_valid && atom_credit != 3'd0);

    rqc_bank_fifo #(
        .WIDTH (52)
    ) u_atom_queue (
        .clk        (clk),
        .rst_n      (reset_n),
        .push       (atom_push && !atom_direct),
        .push_data  (atom_push_data),
        .pop        (atom_send && !atom_direct),
        .head_valid (atom_head_valid),
        .head_data  (atom_head),
        .count      (atom_count)
    );

    // ------------------------------------------------------------------------
    // Loop stage: ticket row
    // ------------------------------------------------------------------------

    assign cmd_write = do_cmd && s2_code == CMD_WRITE;

    // The row head holds a saved ticket T. A queue write whose HEAD is T,
    // as a queue read returns it, or T + 1, the remote head after T's
    // fetch-add, keeps it; any other HEAD gives the queue a new ring.
    assign stage_head_less = stage_head - 32'd1;
    assign saved_keep      = saved && (stage_head == cur_head || stage_head_less == cur_head);
    assign save_ok   = s2_valid && s2_kind == K_SAVE && |(s2_entry & t_kept & t_rd & ~t_ans_empty)
                    && !(|(loop_match & t_claim & ~s2_entry)) && !saved && !convert_hit;

    assign save      = save_ok ? s2_entry : '0;
    assign save_fail = (s2_valid && s2_kind == K_SAVE && !save_ok) ? s2_entry : '0;

    always_comb begin
        loop_write = 1'b1;
        tail_op    = OP_KEEP;
        head_op    = OP_KEEP;
        tail_value = s2_value;
        head_value = s2_value;
        if (store_alloc) begin
            tail_op = OP_INC;
        end else if (load_alloc) begin
            head_op = OP_INC;
        end else if (cmd_write) begin
            tail_op    = OP_SET;
            head_op    = saved_keep ? OP_KEEP : OP_SET;
            tail_value = stage_tail;
            head_value = stage_head;
        end else if (save_ok) begin
            head_op    = OP_SET;
            head_value = entry_ticket;
        end else if (s2_valid && s2_kind == K_BG_TAIL) begin
            tail_op = OP_MAX;
        end else if (s2_valid && s2_kind == K_BG_HEAD && !saved) begin
            head_op = OP_MAX;
        end else begin
            loop_write = 1'b0;
        end
    end

    rqc_bank_loop u_loop (
        .clk        (clk),
        .rst_n      (reset_n),
        .read_en    (s1_valid),
        .read_queue (s1_queue),
        .loop_queue (s2_queue),
        .loop_space (ring_space),
        .cur_tail   (cur_tail),
        .cur_head   (cur_head),
        .pred_full  (pred_full),
        .write_en   (loop_write),
        .tail_op    (tail_op),
        .tail_value (tail_value),
        .head_op    (head_op),
        .head_value (head_value)
    );

    // Queue enables and saved-ticket flags
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            queue_enable <= '0;
            queue_saved  <= '0;
        end else begin
            if (enable_set) begin
                queue_enable[s2_queue] <= 1'b1;
            end else if (enable_clear) begin
                queue_enable[s2_queue] <= 1'b0;
            end
            if (saved_clear) begin
                queue_saved[s2_queue] <= 1'b0;
            end else if (saved_set) begin
                queue_saved[s2_queue] <= 1'b1;
            end
        end
    end

    assign cmd_done   = do_cmd;
    assign stage_load = do_cmd && s2_code == CMD_READ;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ev_decode <= 1'b0;
        end else begin
            ev_decode <= store_decode || load_decode;
        end
    end

    // ------------------------------------------------------------------------
    // Loop stage: slot writes, slot reads and head re-reads
    // ------------------------------------------------------------------------

    always_comb begin
        entry_ticket = 32'd0;
        entry_line   = 7'd0;
        entry_tag    = 16'd0;
        for (int i = 0; i < DEPTH; i++) begin
            entry_ticket = entry_ticket | ({32{s2_entry[i]}} & t_ticket[i]);
            entry_line   = entry_line | ({7{s2_entry[i]}} & t_line[i]);
            entry_tag    = entry_tag | ({16{s2_entry[i]}} & t_tag[i]);
        end
    end

    // Slot T mod size lies at base + 128 x (slot + 1).
    assign slot_offset = (entry_ticket[15:0] & ring_mask) + 16'd1;
    assign slot_addr   = {desc_base, 5'd0} + {25'd0, slot_offset};

    // The write waits while signed(T - head) >= size - reserve, by the row
    // head and by a head that a re-read of this queue has brought back.
    assign full_by_row    = $signed(entry_ticket - cur_head) >= $signed({16'd0, ring_space});
    assign full_by_reread = !rt_head_valid || $signed(entry_ticket - rt_head) >= $signed({16'd0, ring_space});
    assign write_full_now = full_by_row && full_by_reread;

    assign do_write  = s2_valid && s2_kind == K_WRITE && |(s2_entry & t_valid & t_store & t_try);
    assign do_read   = s2_valid && s2_kind == K_READ && |(s2_entry & t_valid & ~t_store & t_rd);
    assign do_reread = s2_valid && s2_kind == K_REREAD
                    && |(s2_entry & t_valid & t_store & ~t_reread_flight
                         & ((t_wait & ~t_reread_hold) | (t_fa & t_reread_early)));

    assign write_go   = do_write && !write_full_now;
    assign write_wait = do_write && write_full_now && !(v2_reread && v2_queue == s2_queue);
    assign read_go    = do_read;

    assign reread_blocked = do_reread && rt_busy;
    assign reread_go      = do_reread && !rt_busy && rt_free;
    assign early_go       = store_alloc && pred_full && !rt_busy && rt_free && rd_credit > {2'd0, rd_valid};

    assign write_sent  = write_go ? s2_entry : '0;
    assign write_full  = write_wait ? s2_entry : '0;
    assign read_sent   = read_go ? s2_entry : '0;
    assign reread_sent = reread_go ? s2_entry : (early_go ? free_pick : '0);
    assign reread_drop = (reread_blocked && |(s2_entry & t_fa)) ? s2_entry : '0;
    assign hold_set    = (reread_blocked && |(s2_entry & t_wait)) ? s2_entry : '0;

    rqc_bank_reread u_reread (
        .clk               (clk),
        .rst_n             (reset_n),
        .gap               (gap),
        .send              (reread_go || early_go),
        .send_queue        (s2_queue),
        .send_entry        (reread_go ? s2_index : index_of(free_pick)),
        .slot_free         (rt_free),
        .lookup_queue      (s2_queue),
        .lookup_busy       (rt_busy),
        .lookup_head_valid (rt_head_valid),
        .lookup_head       (rt_head),
        .resp_valid        (v2_reread),
        .resp_entry        (v2_index),
        .resp_head         (v2_word),
        .try_pending       (|(t_valid & t_store & t_try)),
        .released          (rt_released)
    );

    // ------------------------------------------------------------------------
    // Lane outputs
    // ------------------------------------------------------------------------

    assign rd_send = read_go || reread_go || early_go;
    assign wr_send = write_go;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            atom_valid <= 1'b0;
            rd_valid   <= 1'b0;
            wr_valid   <= 1'b0;
        end else begin
            atom_valid <= atom_send;
            rd_valid   <= rd_send;
            wr_valid   <= wr_send;
        end
    end

    always_ff @(posedge clk) begin
        if (atom_direct) begin
            atom_entry <= atom_push_data[51:46];
            atom_addr  <= atom_push_data[45:0];
        end else if (atom_send) begin
            atom_entry <= atom_head[51:46];
            atom_addr  <= atom_head[45:0];
        end
        if (read_go) begin
            rd_entry <= s2_index;
            rd_addr  <= {slot_addr, 5'd0};
            rd_slot  <= 1'b1;
        end else if (reread_go || early_go) begin
            rd_entry <= reread_go ? s2_index : index_of(free_pick);
            rd_addr  <= {desc_base, 10'h010};
            rd_slot  <= 1'b0;
        end
        if (write_go) begin
            wr_addr <= slot_addr;
            wr_seq  <= entry_ticket + 32'd1;
            wr_line <= entry_line;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            atom_credit <= 3'd0;
            rd_credit   <= 3'd0;
            wr_credit   <= 3'd0;
            an_credit   <= 3'd0;
        end else begin
            atom_credit <= atom_credit + {2'd0, atom_crd_q} - {2'd0, atom_send};
            rd_credit   <= rd_credit + {2'd0, rd_crd_q} - {2'd0, rd_valid};
            wr_credit   <= wr_credit + {2'd0, wr_crd_q} - {2'd0, wr_valid};
            an_credit   <= an_credit + {2'd0, an_crd_q} - {2'd0, an_send || answer_direct};
        end
    end

    // ------------------------------------------------------------------------
    // Tracker
    // ------------------------------------------------------------------------

    rqc_bank_tracker #(
        .DEPTH (DEPTH)
    ) u_tracker (
        .clk            (clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .alloc          (alloc),
        .alloc_store    (do_store),
        .alloc_at_limit ((load_fresh || load_saved) && kept_full),
        .alloc_reread   (store_alloc && pred_full),
        .alloc_queue    (s2_queue),
        .alloc_limit    (desc_retry),
        .alloc_line     (s2_line),
        .op_tag         (s2_tag),
        .take           (take),
        .ticket_write   (ticket_write),
        .ticket_value   (ra_ticket),
        .vd_hit         (vd_hit),
        .vd_kind        (v2_kind),
        .convert        (convert),
        .retry_write    (retry_write),
        .pk_hit         (pk_hit),
        .pk_result      (pk_result_q),
        .pk_line        (pk_line_q),
        .read_sent      (read_sent),
        .write_sent     (write_sent),
        .write_full     (write_full),
        .reread_sent    (reread_sent),
        .reread_drop    (reread_drop),
        .hold_set       (hold_set),
        .hold_clear     (rt_released),
        .save           (save),
        .save_fail      (save_fail),
        .answer_empty   (answer_empty),
        .answer_data    (answer_data),
        .block_set      (block_set),
        .block_clear    (block_clear),
        .head_queue     (load_head[22:16]),
        .issue_queue    (s1_queue),
        .issue_joined   ((s2_queue == s1_queue) ? alloc : '0),
        .resp_queue     (v2_queue),
        .resp_subject   (v2_valid ? v2_onehot : '0),
        .loop_subject   ((s2_valid && s2_kind == K_ANSWER) ? s2_entry : '0),
        .head_match     (head_match),
        .loop_match     (loop_match),
        .resp_match     (resp_match),
        .resp_older     (resp_older),
        .loop_older     (loop_older),
        .busy           (entry_busy | pick_issued),
        .pick_write     (pick_write),
        .pick_read      (pick_read),
        .pick_kept      (pick_kept),
        .valid          (t_valid),
        .is_store       (t_store),
        .host           (t_host),
        .kept           (t_kept),
        .pending_load   (t_pending),
        .claim          (t_claim),
        .st_fa          (t_fa),
        .st_wait        (t_wait),
        .st_try         (t_try),
        .st_rd          (t_rd),
        .st_rdf         (t_rdf),
        .st_park        (t_park),
        .ans_empty      (t_ans_empty),
        .reread_flight  (t_reread_flight),
        .reread_early   (t_reread_early),
        .reread_hold    (t_reread_hold),
        .blocked        (t_blocked),
        .at_limit       (t_at_limit),
        .queue_index    (t_queue),
        .tag            (t_tag),
        .line           (t_line),
        .ticket         (t_ticket),
        .retry          (t_retry)
    );

    // ------------------------------------------------------------------------
    // Tickets returned
    // ------------------------------------------------------------------------

    // A fetch-add response from the fabric goes first. A saved ticket taken
    // by a load waits for a cycle without one.
    assign ra_own   = ratom_valid_q && ratom_tag_q[7:6] == bank_q && ratom_tag_q[5:0] < 6'(DEPTH);
    assign ra_local = !ra_own && local_valid;
    assign ra_index = ra_own ? ratom_tag_q[5:0] : (ra_local ? local_entry : 6'd0);
    assign ra_ticket  = ra_own ? ratom_data_q : local_value;
    assign ra_pos   = ra_index[IW-1:0];
    assign ra_hit   = (ra_own || ra_local) && t_valid[ra_pos] && t_fa[ra_pos];

    assign ticket_write = ra_hit ? decode(ra_index) : '0;

    // ------------------------------------------------------------------------
    // Read responses
    // ------------------------------------------------------------------------

    assign v1_own   = rrd_valid_q && rrd_tag_q[7:6] == bank_q && rrd_tag_q[5:0] < 6'(DEPTH);
    assign v1_index = v1_own ? rrd_tag_q[5:0] : 6'd0;

    assign v1_pos = v1_index[IW-1:0];

    // A written slot carries the sequence word H + 1.
    assign v1_word    = rrd_word_q - 32'd1;
    assign v1_diff    = v1_word - t_ticket[v1_pos];
    assign v1_equal   = v1_diff == 32'd0;
    assign v1_ahead   = !v1_diff[31] && !v1_equal;
    assign v1_timeout = t_host[v1_pos] && t_retry[v1_pos] <= 6'd1;

    always_comb begin
        if (t_valid[v1_pos] && t_store[v1_pos] && t_reread_flight[v1_pos]) begin
            v1_kind = VD_REREAD;
        end else if (t_valid[v1_pos] && !t_store[v1_pos] && t_rdf[v1_pos]) begin
            if (v1_equal) begin
                v1_kind = VD_MATCH;
            end else if (v1_ahead) begin
                v1_kind = VD_AHEAD;
            end else if (v1_timeout) begin
                v1_kind = VD_TIMEOUT;
            end else begin
                v1_kind = VD_BEHIND;
            end
        end else begin
            v1_kind = VD_STALE;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            v2_valid  <= 1'b0;
            v2_onehot <= '0;
        end else begin
            v2_valid  <= v1_own;
            v2_onehot <= v1_own ? decode(v1_index) : '0;
        end
    end

    always_ff @(posedge clk) begin
        v2_index <= v1_index;
        v2_kind  <= v1_kind;
        v2_queue <= t_queue[v1_pos];
        v2_word  <= rrd_word_q;
    end

    assign v2_reread = v2_valid && v2_kind == VD_REREAD;

    // The tag is read here, after a kept slot taken in the previous cycle
    // has its new load's tag.
    assign v2_pos = v2_index[IW-1:0];
    assign v2_tag = t_tag[v2_pos];

    // A match answers now only when every older load of its queue has
    // answered. A timeout turns the load and every younger load of its queue
    // that holds a ticket into kept slots, which stay in age order.
    assign vd_now_next = v2_kind == VD_MATCH && |(v2_onehot & t_host)
                      && !(|(resp_match & resp_older & t_pending))
                      && !held_line_answer;

    assign vd_hit      = (v2_valid && v2_kind != VD_STALE) ? v2_onehot : '0;
    assign convert     = (v2_valid && v2_kind == VD_TIMEOUT && |(v2_onehot & t_host))
                       ? (resp_match & t_pending & ~resp_older) : '0;
    assign retry_write = v2_reread ? (resp_match & t_store & t_wait) : '0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            vd_valid   <= 1'b0;
            vd_keep    <= 1'b0;
            vd_now     <= 1'b0;
            ev_overrun <= 1'b0;
        end else begin
            vd_valid   <= v2_valid;
            vd_keep    <= v2_valid && v2_kind == VD_MATCH;
            vd_now     <= v2_valid && vd_now_next;
            ev_overrun <= v2_valid && v2_kind == VD_AHEAD;
        end
    end

    always_ff @(posedge clk) begin
        vd_entry <= v2_index;
        vd_tag   <= v2_tag;
    end

    // ------------------------------------------------------------------------
    // Park results
    // ------------------------------------------------------------------------

    assign pk_hit = (pk_valid_q && pk_entry_q < 6'(DEPTH)) ? decode(pk_entry_q) : '0;

    // ------------------------------------------------------------------------
    // Loop stage: answers of the tracker
    // ------------------------------------------------------------------------

    // A data answer leaves only when every older load of its queue has
    // answered, and is marked blocked until some load answers. It goes
    // straight to the lane register while the answer queue is empty and a
    // credit is free, and into the answer queue otherwise, since empty
    // answers of a busy queue can keep the answer queue from ever draining.
    assign do_answer        = s2_valid && s2_kind == K_ANSWER;
    assign answer_empty_now = do_answer && |(s2_entry & t_valid & t_ans_empty);
    assign answer_data_now  = do_answer && |(s2_entry & t_valid & ~t_store & t_host & t_park & ~t_blocked & ~t_ans_empty);
    assign answer_in_order  = !(|(loop_match & loop_older & t_pending));
    assign answer_go        = answer_data_now && answer_in_order;
    assign answer_direct    = answer_go && !an_fifo_valid && an_credit != 3'd0;

    assign answer_empty = answer_empty_now ? s2_entry : '0;
    assign answer_data  = answer_go ? s2_entry : '0;
    assign block_set    = (answer_data_now && !answer_in_order) ? s2_entry : '0;
    assign block_clear  = answer_empty_now || answer_go || (pk_valid_q && pk_result_q == PK_SENT);

    // ------------------------------------------------------------------------
    // Answer lane
    // ------------------------------------------------------------------------

    assign an_send = an_fifo_valid && an_credit != 3'd0;

    // The top sends a verdict that may answer now ahead of the answers it
    // holds, so a load may not answer now while a data answer of its queue
    // is queued here or held in the top. Every answer is tracked here until
    // its credit returns, since credits return in answer order. The first
    // four credits after reset are the initial ones and free nothing.
    assign held_push = an_push || answer_direct;
    assign held_pop  = an_crd_q && initial_credits == 3'd0 && held_count != 4'd0;

    always_comb begin
        held_count_next = held_count;
        held_data_next  = held_data;
        held_queue_next = held_queue;
        if (held_pop) begin
            held_count_next = held_count - 4'd1;
            held_data_next  = held_data >> 1;
            held_queue_next = held_queue >> 7;
        end
        if (held_push) begin
            held_data_next[held_count_next[2:0]]  = answer_go;
            held_queue_next[held_count_next[2:0]] = s2_queue;
            held_count_next                       = held_count_next + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            initial_credits <= 3'd4;
            held_count      <= 4'd0;
            held_data       <= '0;
        end else begin
            if (an_crd_q && initial_credits != 3'd0) begin
                initial_credits <= initial_credits - 3'd1;
            end
            held_count <= held_count_next;
            held_data  <= held_data_next;
        end
    end

    always_ff @(posedge clk) begin
        held_queue <= held_queue_next;
    end

    always_comb begin
        held_line_answer = 1'b0;
        for (int i = 0; i < 8; i++) begin
            if (held_data[i] && held_queue[i] == v2_queue) begin
                held_line_answer = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            an_valid <= 1'b0;
        end else begin
            an_valid <= an_send || answer_direct;
        end
    end

    always_ff @(posedge clk) begin
        if (answer_direct) begin
            an_kind <= AN_LINE;
            an_tag  <= entry_tag;
            an_line <= entry_line;
        end else if (an_send) begin
            an_kind <= an_fifo_head[25:23];
            an_tag  <= an_fifo_head[22:7];
            an_line <= an_fifo_head[6:0];
        end
    end

    // ------------------------------------------------------------------------
    // Idle
    // ------------------------------------------------------------------------

    // Kept slots hold no host operation and do not count.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            st_idle <= 1'b0;
        end else begin
            st_idle <= store_empty && load_empty && !op_valid_q && !s2_op && !cmd_valid
                    && an_count == 3'd0 && atom_count == 3'd0 && !an_valid
                    && !(|(t_valid & ~(t_kept & ~t_ans_empty)));
        end
    end

endmodule
