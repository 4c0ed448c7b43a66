// ============================================================================
// rqc_bank.sv : queue bank partition
// ============================================================================

module rqc_bank #(
    parameter int TRACKER_DEPTH = 40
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

    // Issue kinds
    localparam logic [2:0] K_STORE   = 3'd0;
    localparam logic [2:0] K_LOAD    = 3'd1;
    localparam logic [2:0] K_CMD     = 3'd2;
    localparam logic [2:0] K_SAVE    = 3'd3;
    localparam logic [2:0] K_BG_TAIL = 3'd4;
    localparam logic [2:0] K_BG_HEAD = 3'd5;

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

    // issue stage
    logic        s1_valid;
    logic [2:0]  s1_kind;
    logic [6:0]  s1_queue;
    logic [15:0] s1_tag;
    logic [6:0]  s1_line;
    logic [DEPTH-1:0] s1_save;
    logic [31:0] s1_value;
    logic        s2_busy;
    logic        an_room;
    logic        atom_room;
    logic        free_room;
    logic        cap_room;
    logic        store_ready;
    logic        load_ready;
    logic        prefer_load;
    logic        pick_store;
    logic        pick_load;
    logic [DEPTH-1:0] save_candidate;
    logic [DEPTH-1:0] save_pick;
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
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] desc_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    // loop stage
    logic        s2_valid;
    logic [2:0]  s2_kind;
    logic [6:0]  s2_queue;
    logic [15:0] s2_tag;
    logic [6:0]  s2_line;
    logic [1:0]  s2_code;
    logic [DEPTH-1:0] s2_save;
    logic [31:0] s2_value;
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
    logic [16:0] room;
    logic        pred_full;
    logic [127:0] queue_enable;
    logic [127:0] queue_saved;
    logic        enabled;
    logic        saved;
    logic [5:0]  claim_count;
    logic        claim_full;
    logic        kept_full;
    logic        convert_hit;
    logic        kept_hit;
    logic [DEPTH-1:0] free_pick;
    logic        free_any;
    logic        do_store;
    logic        do_load;
    logic        store_decode;
    logic        store_alloc;
    logic        load_decode;
    logic        load_convert;
    logic        load_take;
    logic        load_saved;
    logic        load_empty_now;
    logic        load_fresh;
    logic        reject;
    logic        alloc_go;
    logic [DEPTH-1:0] alloc;
    logic [DEPTH-1:0] take;
    logic [40:0] saved_slot;
    logic [40:0] alloc_addr;
    logic [24:0] alloc_aux;
    logic        do_cmd;
    logic        cmd_write;
    logic        save_ok;
    logic        loop_write;
    logic [1:0]  tail_op;
    logic [31:0] tail_value;
    logic [1:0]  head_op;
    logic [31:0] head_value;
    logic [31:0] save_ticket;
    logic        an_push;
    logic [25:0] an_push_data;
    logic        atom_push;
    logic [51:0] atom_push_data;
    logic        displaced;
    logic [15:0] kept_tag;
    logic        loop_reread;
    logic        loop_reread_accept;

    // tracker
    logic [DEPTH-1:0] t_valid;
    logic [DEPTH-1:0] t_store;
    logic [DEPTH-1:0] t_host;
    logic [DEPTH-1:0] t_kept;
    logic [DEPTH-1:0] t_pending;
    logic [DEPTH-1:0] t_claim;
    logic [DEPTH-1:0] t_fa;
    logic [DEPTH-1:0] t_wait;
    logic [DEPTH-1:0] t_rd;
    logic [DEPTH-1:0] t_rdf;
    logic [DEPTH-1:0] t_park;
    logic [DEPTH-1:0] t_ans_empty;
    logic [DEPTH-1:0] t_reread_flight;
    logic [DEPTH-1:0] t_reread_early;
    logic [DEPTH-1:0] t_reread_hold;
    logic [DEPTH-1:0] t_recheck;
    logic [DEPTH-1:0] t_blocked;
    logic [DEPTH-1:0] t_at_limit;
    logic [DEPTH-1:0][6:0]  t_queue;
    logic [DEPTH-1:0][3:0]  t_log2;
    logic [DEPTH-1:0][24:0] t_aux;
    logic [DEPTH-1:0][15:0] t_tag;
    logic [DEPTH-1:0][6:0]  t_line;
    logic [DEPTH-1:0][31:0] t_ticket;
    logic [DEPTH-1:0][40:0] t_addr;
    logic [DEPTH-1:0][5:0]  t_retry;
    logic [DEPTH-1:0] loop_match;
    logic [DEPTH-1:0] resp_match;
    logic [DEPTH-1:0] answer_match;
    logic [DEPTH-1:0] resp_older;
    logic [DEPTH-1:0] answer_older;
    logic [DEPTH-1:0] pick_write;
    logic [DEPTH-1:0] pick_read;
    logic [DEPTH-1:0] pick_answer;
    logic [DEPTH-1:0] pick_kept;

    // fetch-add responses
    logic        ra_own;
    logic [5:0]  ra_index;
    logic        ra_hit;
    logic [31:0] ra_next_ticket;
    logic [31:0] ra_diff;
    logic        ra_full;
    logic        ra_ahead;
    logic [15:0] ra_mask;
    logic [15:0] ra_offset;
    logic [40:0] ra_slot;
    logic [DEPTH-1:0] ratom_write;
    logic [1:0]  ratom_next;
    logic        ratom_recheck;
    logic        ratom_limit_valid;

    // read responses
    logic        v1_own;
    logic [5:0]  v1_index;
    logic [31:0] v1_diff;
    logic        v1_equal;
    logic        v1_ahead;
    logic [5:0]  v1_limit;
    logic        v1_timeout;
    logic [2:0]  v1_kind;
    logic [15:0] v1_space;
    logic        v2_valid;
    logic [DEPTH-1:0] v2_onehot;
    logic [5:0]  v2_index;
    logic [2:0]  v2_kind;
    logic [6:0]  v2_queue;
    logic [15:0] v2_tag;
    logic [31:0] v2_word;
    logic [31:0] v2_limit;
    logic [DEPTH-1:0] vd_hit;
    logic [DEPTH-1:0] convert;
    logic [DEPTH-1:0] recheck_set;
    logic        vd_now_next;

    // park results
    logic [DEPTH-1:0] pk_hit;

    // background units
    logic [DEPTH-1:0] reread_send_unit;
    logic [DEPTH-1:0] reread_send;
    logic [DEPTH-1:0] reread_drop;
    logic [DEPTH-1:0] hold_set;
    logic        hold_clear;
    logic [DEPTH-1:0] recheck_clear;
    logic [DEPTH-1:0] recheck_done;
    logic        recheck_ready;
    logic        rr_req_valid;
    logic [5:0]  rr_req_entry;
    logic [45:0] rr_req_addr;
    logic        rr_req_sent;
    logic [DEPTH-1:0] save;
    logic [DEPTH-1:0] save_fail;

    // lanes
    logic [2:0]  atom_credit;
    logic [2:0]  rd_credit;
    logic [2:0]  wr_credit;
    logic [2:0]  an_credit;
    logic        atom_head_valid;
    logic [51:0] atom_head;
    logic [2:0]  atom_count;
    logic        atom_send;
    logic        host_read_any;
    logic        slot_read_any;
    logic        low_turn;
    logic        read_slot;
    logic        read_reread;
    logic [DEPTH-1:0] rd_send;
    logic [40:0] read_addr;
    logic        write_send;
    logic [DEPTH-1:0] wr_send;

    // answers
    logic        an_fifo_valid;
    logic [25:0] an_fifo_head;
    logic [2:0]  an_count;
    logic        ans_valid;
    logic [DEPTH-1:0] ans_onehot;
    logic [5:0]  ans_index;
    logic        ans_empty_ready;
    logic        ans_data_ready;
    logic        ans_in_order;
    logic        ans_want;
    logic        an_turn;
    logic        grant_tracker;
    logic        grant_fifo;
    logic [DEPTH-1:0] answer_empty;
    logic [DEPTH-1:0] answer_data;
    logic [DEPTH-1:0] block_set;
    logic        block_clear;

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

    assign used_count  = count_of(t_valid);
    assign kept_count  = count_of(t_kept);
    assign store_count = count_of(t_valid & t_store);

    // ------------------------------------------------------------------------
    // Issue stage
    // ------------------------------------------------------------------------

    // Room checks count the op in the loop stage as if it took an answer
    // place, a fetch-add place and an entry.
    assign s2_busy   = s2_valid && (s2_kind == K_STORE || s2_kind == K_LOAD);
    assign an_room   = ({1'b0, an_count} + {3'd0, s2_busy}) < 4'd4;
    assign atom_room = ({1'b0, atom_count} + {3'd0, s2_busy}) < 4'd4;
    assign free_room = ({1'b0, used_count} + {6'd0, s2_busy}) < 7'(DEPTH);
    assign cap_room  = ({1'b0, store_count} + {6'd0, s2_valid && s2_kind == K_STORE}) < {1'b0, store_cap};

    assign store_ready = store_head_valid && an_room && atom_room && free_room && cap_room;
    assign load_ready  = load_head_valid && an_room && atom_room;

    assign save_candidate = t_kept & t_at_limit & t_rd & ~t_ans_empty & ~(s2_valid && s2_kind == K_SAVE ? s2_save : '0);
    assign save_pick      = first_of(save_candidate);

    always_comb begin
        pick_store      = 1'b0;
        pick_load       = 1'b0;
        cmd_issue       = 1'b0;
        bg_ratom_issue  = 1'b0;
        bg_reread_issue = 1'b0;
        s1_valid        = 1'b1;
        s1_kind         = K_STORE;
        s1_queue        = store_head[29:23];
        s1_tag          = store_head[22:7];
        s1_line         = store_head[6:0];
        s1_save         = '0;
        s1_value        = 32'd0;
        if (cmd_valid) begin
            cmd_issue = 1'b1;
            s1_kind   = K_CMD;
            s1_queue  = cmd_queue;
        end else if (store_ready && (!load_ready || !prefer_load)) begin
            pick_store = 1'b1;
        end else if (load_ready) begin
            pick_load = 1'b1;
            s1_kind   = K_LOAD;
            s1_queue  = load_head[22:16];
            s1_tag    = load_head[15:0];
        end else if (|save_pick) begin
            s1_kind  = K_SAVE;
            s1_queue = t_queue[index_of(save_pick)];
            s1_save  = save_pick;
        end else if (bg_reread_valid) begin
            bg_reread_issue = 1'b1;
            s1_kind         = K_BG_HEAD;
            s1_queue        = bg_reread_queue;
            s1_value        = bg_reread_value;
        end else if (bg_ratom_valid) begin
            bg_ratom_issue = 1'b1;
            s1_kind        = bg_ratom_head ? K_BG_HEAD : K_BG_TAIL;
            s1_queue       = bg_ratom_queue;
            s1_value       = bg_ratom_value;
        end else begin
            s1_valid = 1'b0;
        end
    end

    assign store_issue = pick_store && !reject;
    assign load_issue  = pick_load && !reject;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            prefer_load <= 1'b0;
        end else if (store_issue) begin
            prefer_load <= 1'b1;
        end else if (load_issue || reject) begin
            prefer_load <= !s2_valid || s2_kind != K_STORE;
        end
    end

    // Descriptor SRAM, shared by ops and queue commands
    assign desc_ce = s1_valid && (s1_kind == K_STORE || s1_kind == K_LOAD || s1_kind == K_CMD);
    assign desc_we = s1_kind == K_CMD && cmd_code == CMD_WRITE;

    rqc_sram_sp128x64 u_descriptors (
        .clk   (clk),
        .ce    (desc_ce),
        .we    (desc_we),
        .addr  (s1_queue),
        .wdata (stage_desc),
        .rdata (desc_rdata)
    );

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
        s2_kind  <= s1_kind;
        s2_queue <= s1_queue;
        s2_tag   <= s1_tag;
        s2_line  <= s1_line;
        s2_code  <= cmd_code;
        s2_save  <= s1_save;
        s2_value <= s1_value;
    end

    // ------------------------------------------------------------------------
    // Background ticket row updates
    // ------------------------------------------------------------------------

    // A fetch-add that returns ahead of its prediction, and a re-read head,
    // are merged into the row by a read-modify-write through the loop,
    // because the ticket SRAM writes whole rows. Each holds the newest value
    // and may be overwritten before it issues, since the row is only a hint
    // for the tail and a lower bound for the head.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            bg_ratom_valid  <= 1'b0;
            bg_reread_valid <= 1'b0;
        end else begin
            if (ra_hit && ra_ahead) begin
                bg_ratom_valid <= 1'b1;
            end else if (bg_ratom_issue) begin
                bg_ratom_valid <= 1'b0;
            end
            if (v2_valid && v2_kind == VD_REREAD) begin
                bg_reread_valid <= 1'b1;
            end else if (bg_reread_issue) begin
                bg_reread_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (ra_hit && ra_ahead) begin
            bg_ratom_head  <= !t_store[ra_index];
            bg_ratom_queue <= t_queue[ra_index];
            bg_ratom_value <= ra_next_ticket;
        end
        if (v2_valid && v2_kind == VD_REREAD) begin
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

    assign enabled = queue_enable[s2_queue];
    assign saved   = queue_saved[s2_queue];

    assign claim_count = count_of(loop_match & t_claim);
    assign claim_full  = {2'd0, desc_claim} <= claim_count;
    assign kept_full   = kept_limit <= kept_count;

    // A load that times out in this cycle turns into the oldest kept slot of
    // its queue, so a load of that queue here takes it at once.
    assign convert_hit = v2_valid && v2_kind == VD_TIMEOUT && v2_queue == s2_queue && |(v2_onehot & t_host);
    assign kept_hit    = |pick_kept;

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
    assign load_take      = do_load && enabled && !convert_hit && kept_hit;
    assign load_saved     = do_load && enabled && !convert_hit && !kept_hit && saved;
    assign load_empty_now = do_load && enabled && !convert_hit && !kept_hit && !saved
                         && (claim_full || (kept_full && claim_count != 6'd0));
    assign load_fresh     = do_load && enabled && !convert_hit && !kept_hit && !saved
                         && !claim_full && !(kept_full && claim_count != 6'd0);

    // A load that needs an entry while none is free issues again later.
    assign reject   = ((do_store && enabled) || load_saved || load_fresh) && !free_any;
    assign alloc_go = store_alloc || ((load_saved || load_fresh) && free_any);
    assign alloc    = alloc_go ? free_pick : '0;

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

    assign saved_slot = {desc_base, 5'd0} + {25'd0, (cur_head[15:0] & ring_mask) + 16'd1};
    assign alloc_addr = load_saved ? saved_slot : {desc_base, 5'd0};
    assign alloc_aux  = do_store ? {desc_reserve, room} : {19'd0, desc_retry};

    // ------------------------------------------------------------------------
    // Loop stage: answers and fetch-adds
    // ------------------------------------------------------------------------

    // A kept slot whose empty answer is still waiting gives its old tag to
    // the answer queue when a load takes it, unless the answer leaves now.
    assign kept_tag  = t_tag[index_of(pick_kept)];
    assign displaced = load_take && |(pick_kept & t_ans_empty)
                    && !(grant_tracker && ans_empty_ready && ans_onehot == pick_kept);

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
        end else if (displaced) begin
            an_push_data = {AN_EMPTY, kept_tag, 7'd0};
        end else begin
            an_push = 1'b0;
        end
    end

    assign atom_push      = store_alloc || (load_fresh && free_any);
    assign atom_push_data = {index_of(free_pick), desc_base, do_store ? 10'h000 : 10'h010};

    rqc_bank_fifo #(
        .WIDTH (26)
    ) u_answer_queue (
        .clk        (clk),
        .rst_n      (reset_n),
        .push       (an_push),
        .push_data  (an_push_data),
        .pop        (grant_fifo),
        .head_valid (an_fifo_valid),
        .head_data  (an_fifo_head),
        .count      (an_count)
    );

    rqc_bank_fifo #(
        .WIDTH (52)
    ) u_atom_queue (
        .clk        (clk),
        .rst_n      (reset_n),
        .push       (atom_push),
        .push_data  (atom_push_data),
        .pop        (atom_send),
        .head_valid (atom_head_valid),
        .head_data  (atom_head),
        .count      (atom_count)
    );

    // A store whose predicted ticket shows a full ring asks for the head
    // together with its fetch-add.
    assign loop_reread = store_alloc && pred_full;

    // ------------------------------------------------------------------------
    // Loop stage: ticket row
    // ------------------------------------------------------------------------

    assign cmd_write   = do_cmd && s2_code == CMD_WRITE;
    assign save_ticket = t_ticket[index_of(s2_save)] - 32'd1;
    assign save_ok     = s2_valid && s2_kind == K_SAVE && |(s2_save & t_kept & t_at_limit & t_rd & ~t_ans_empty)
                      && claim_count == 6'd1 && !saved && !convert_hit;

    assign save      = save_ok ? s2_save : '0;
    assign save_fail = (s2_valid && s2_kind == K_SAVE && !save_ok) ? s2_save : '0;

    always_comb begin
        loop_write = 1'b1;
        tail_op    = OP_KEEP;
        head_op    = OP_KEEP;
        tail_value = s2_value;
        head_value = s2_value;
        if (store_alloc) begin
            tail_op = OP_INC;
        end else if ((load_saved || load_fresh) && free_any) begin
            head_op = OP_INC;
        end else if (cmd_write) begin
            tail_op    = OP_SET;
            head_op    = OP_SET;
            tail_value = stage_tail;
            head_value = stage_head;
        end else if (save_ok) begin
            head_op    = OP_SET;
            head_value = save_ticket;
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
        .room       (room),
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
            if (cmd_write) begin
                queue_enable[s2_queue] <= 1'b1;
            end else if (do_cmd && s2_code == CMD_DISABLE) begin
                queue_enable[s2_queue] <= 1'b0;
            end
            if (cmd_write || (load_saved && free_any)) begin
                queue_saved[s2_queue] <= 1'b0;
            end else if (save_ok) begin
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
    // Tracker
    // ------------------------------------------------------------------------

    assign reread_send = reread_send_unit | (loop_reread_accept ? alloc : '0);

    rqc_bank_tracker #(
        .DEPTH (DEPTH)
    ) u_tracker (
        .clk            (clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .alloc          (alloc),
        .alloc_store    (do_store),
        .alloc_read     (load_saved),
        .alloc_at_limit (load_fresh && kept_full),
        .alloc_reread   (loop_reread),
        .alloc_queue    (s2_queue),
        .alloc_log2     (desc_log2),
        .alloc_aux      (alloc_aux),
        .alloc_line     (s2_line),
        .alloc_ticket   (do_store ? cur_tail + 32'd1 : cur_head + 32'd1),
        .alloc_addr     (alloc_addr),
        .op_tag         (s2_tag),
        .take           (take),
        .ratom_write    (ratom_write),
        .ratom_next     (ratom_next),
        .ratom_recheck  (ratom_recheck),
        .ratom_ticket   (ra_next_ticket),
        .ratom_addr     (ra_slot),
        .vd_hit         (vd_hit),
        .vd_kind        (v2_kind),
        .convert        (convert),
        .recheck_set    (recheck_set),
        .pk_hit         (pk_hit),
        .pk_result      (pk_result_q),
        .pk_line        (pk_line_q),
        .rd_send        (rd_send),
        .wr_send        (wr_send),
        .reread_send    (reread_send),
        .reread_drop    (reread_drop),
        .hold_set       (hold_set),
        .hold_clear     (hold_clear),
        .recheck_clear  (recheck_clear),
        .recheck_done   (recheck_done),
        .recheck_ready  (recheck_ready),
        .answer_empty   (answer_empty),
        .answer_data    (answer_data),
        .block_set      (block_set),
        .block_clear    (block_clear),
        .save           (save),
        .save_fail      (save_fail),
        .loop_queue     (s2_queue),
        .resp_queue     (v2_queue),
        .answer_queue   (t_queue[ans_index]),
        .resp_subject   (v2_valid ? v2_onehot : '0),
        .answer_subject (ans_valid ? ans_onehot : '0),
        .answer_busy    (ans_valid ? ans_onehot : '0),
        .loop_match     (loop_match),
        .resp_match     (resp_match),
        .answer_match   (answer_match),
        .resp_older     (resp_older),
        .answer_older   (answer_older),
        .pick_write     (pick_write),
        .pick_read      (pick_read),
        .pick_answer    (pick_answer),
        .pick_kept      (pick_kept),
        .valid          (t_valid),
        .is_store       (t_store),
        .host           (t_host),
        .kept           (t_kept),
        .pending_load   (t_pending),
        .claim          (t_claim),
        .st_fa          (t_fa),
        .st_wait        (t_wait),
        .st_rd          (t_rd),
        .st_rdf         (t_rdf),
        .st_park        (t_park),
        .ans_empty      (t_ans_empty),
        .reread_flight  (t_reread_flight),
        .reread_early   (t_reread_early),
        .reread_hold    (t_reread_hold),
        .recheck        (t_recheck),
        .blocked        (t_blocked),
        .at_limit       (t_at_limit),
        .queue_index    (t_queue),
        .log2           (t_log2),
        .aux            (t_aux),
        .tag            (t_tag),
        .line           (t_line),
        .ticket         (t_ticket),
        .addr           (t_addr),
        .retry          (t_retry)
    );

    // ------------------------------------------------------------------------
    // Fetch-add responses
    // ------------------------------------------------------------------------

    // T is the returned ticket and the entry holds its prediction + 1. For a
    // store the ring is full while T - P >= room, and a ticket more than
    // 65536 behind its prediction is taken as full as well.
    assign ra_own   = ratom_valid_q && ratom_tag_q[7:6] == bank_q && ratom_tag_q[5:0] < 6'(DEPTH);
    assign ra_index = ra_own ? ratom_tag_q[5:0] : 6'd0;
    assign ra_hit   = ra_own && t_valid[ra_index] && t_fa[ra_index];

    assign ra_next_ticket = ratom_data_q + 32'd1;
    assign ra_diff        = ra_next_ticket - t_ticket[ra_index];
    assign ra_full        = $signed(ra_diff) >= $signed({{15{t_aux[ra_index][16]}}, t_aux[ra_index][16:0]})
                         || (ra_diff[31] && ra_diff[30:16] != 15'h7fff);
    assign ra_ahead       = !ra_diff[31] && ra_diff != 32'd0;

    assign ra_mask   = 16'((17'd1 << t_log2[ra_index]) - 17'd1);
    assign ra_offset = (ratom_data_q[15:0] & ra_mask) + 16'd1;
    assign ra_slot   = t_addr[ra_index] + {25'd0, ra_offset};

    assign ratom_write   = ra_hit ? decode(ra_index) : '0;
    assign ratom_next    = !t_store[ra_index] ? 2'd0 : (ra_full ? 2'd2 : 2'd1);
    assign ratom_recheck = t_store[ra_index] && ra_full && ratom_limit_valid;

    // ------------------------------------------------------------------------
    // Read responses
    // ------------------------------------------------------------------------

    assign v1_own   = rrd_valid_q && rrd_tag_q[7:6] == bank_q && rrd_tag_q[5:0] < 6'(DEPTH);
    assign v1_index = v1_own ? rrd_tag_q[5:0] : 6'd0;

    assign v1_diff    = rrd_word_q - t_ticket[v1_index];
    assign v1_equal   = v1_diff == 32'd0;
    assign v1_ahead   = !v1_diff[31] && !v1_equal;
    assign v1_limit   = (t_aux[v1_index][5:0] == 6'd0) ? 6'd1 : t_aux[v1_index][5:0];
    assign v1_timeout = t_host[v1_index] && t_retry[v1_index] + 6'd1 >= v1_limit;

    always_comb begin
        if (t_valid[v1_index] && t_store[v1_index] && t_reread_flight[v1_index]) begin
            v1_kind = VD_REREAD;
        end else if (t_valid[v1_index] && !t_store[v1_index] && t_rdf[v1_index]) begin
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

    // New limit of a waiting store: head + (size - reserve) + 1, compared
    // with the ticket + 1 that the entry holds.
    assign v1_space = 16'((17'd1 << t_log2[v1_index]) - {9'd0, t_aux[v1_index][24:17]});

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
        v2_queue <= t_queue[v1_index];
        v2_tag   <= t_tag[v1_index];
        v2_word  <= rrd_word_q;
        v2_limit <= rrd_word_q + {16'd0, v1_space} + 32'd1;
    end

    // Verdict: a match answers now only when every older load of its queue
    // has answered. A timeout turns the load and every younger load of its
    // queue that holds a ticket into kept slots, in their age order.
    assign vd_now_next = v2_kind == VD_MATCH && |(v2_onehot & t_host)
                      && !(|(resp_match & resp_older & t_pending));

    assign vd_hit      = (v2_valid && v2_kind != VD_STALE) ? v2_onehot : '0;
    assign convert     = (v2_valid && v2_kind == VD_TIMEOUT && |(v2_onehot & t_host))
                       ? (resp_match & t_pending & ~resp_older) : '0;
    assign recheck_set = (v2_valid && v2_kind == VD_REREAD) ? (resp_match & t_store & t_wait) : '0;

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
        vd_tag   <= t_tag[v2_index];
    end

    // ------------------------------------------------------------------------
    // Park results
    // ------------------------------------------------------------------------

    assign pk_hit = (pk_valid_q && pk_entry_q < 6'(DEPTH)) ? decode(pk_entry_q) : '0;

    // ------------------------------------------------------------------------
    // Head re-reads and rechecks
    // ------------------------------------------------------------------------

    rqc_bank_reread #(
        .DEPTH (DEPTH)
    ) u_reread (
        .clk               (clk),
        .rst_n             (reset_n),
        .gap               (gap),
        .valid             (t_valid),
        .is_store          (t_store),
        .st_fa             (t_fa),
        .st_wait           (t_wait),
        .recheck           (t_recheck),
        .reread_hold       (t_reread_hold),
        .reread_flight     (t_reread_flight),
        .reread_early      (t_reread_early),
        .queue_index       (t_queue),
        .ticket            (t_ticket),
        .addr              (t_addr),
        .log2              (t_log2),
        .loop_request      (loop_reread),
        .loop_entry        (index_of(free_pick)),
        .loop_queue        (s2_queue),
        .loop_addr         ({desc_base, 10'h010}),
        .loop_accept       (loop_reread_accept),
        .req_valid         (rr_req_valid),
        .req_entry         (rr_req_entry),
        .req_addr          (rr_req_addr),
        .req_sent          (rr_req_sent),
        .resp_valid        (v2_valid && v2_kind == VD_REREAD),
        .resp_entry        (v2_index),
        .resp_limit        (v2_limit),
        .ratom_queue       (t_queue[ra_index]),
        .ratom_limit_valid (ratom_limit_valid),
        .reread_send       (reread_send_unit),
        .reread_drop       (reread_drop),
        .hold_set          (hold_set),
        .hold_clear        (hold_clear),
        .recheck_clear     (recheck_clear),
        .recheck_done      (recheck_done),
        .recheck_ready     (recheck_ready)
    );

    // ------------------------------------------------------------------------
    // Lane credits
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            atom_credit <= 3'd0;
            rd_credit   <= 3'd0;
            wr_credit   <= 3'd0;
            an_credit   <= 3'd0;
        end else begin
            atom_credit <= atom_credit + {2'd0, atom_crd_q} - {2'd0, atom_send};
            rd_credit   <= rd_credit + {2'd0, rd_crd_q} - {2'd0, read_slot || read_reread};
            wr_credit   <= wr_credit + {2'd0, wr_crd_q} - {2'd0, write_send};
            an_credit   <= an_credit + {2'd0, an_crd_q} - {2'd0, grant_tracker || grant_fifo};
        end
    end

    // ------------------------------------------------------------------------
    // Atomic lane
    // ------------------------------------------------------------------------

    // Fetch-adds leave in issue order, so tickets follow arrival order.
    assign atom_send = atom_head_valid && atom_credit != 3'd0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            atom_valid <= 1'b0;
        end else begin
            atom_valid <= atom_send;
        end
    end

    always_ff @(posedge clk) begin
        if (atom_send) begin
            atom_entry <= atom_head[51:46];
            atom_addr  <= atom_head[45:0];
        end
    end

    // ------------------------------------------------------------------------
    // Read lane
    // ------------------------------------------------------------------------

    // Slot reads of waiting loads first. Kept-slot reads and head re-reads
    // share what is left, in turn.
    assign host_read_any = |(t_pending & t_rd);
    assign slot_read_any = |pick_read;

    always_comb begin
        read_slot   = 1'b0;
        read_reread = 1'b0;
        if (rd_credit != 3'd0) begin
            if (host_read_any) begin
                read_slot = 1'b1;
            end else if (slot_read_any && rr_req_valid) begin
                read_slot   = !low_turn;
                read_reread = low_turn;
            end else if (rr_req_valid) begin
                read_reread = 1'b1;
            end else if (slot_read_any) begin
                read_slot = 1'b1;
            end
        end
    end

    assign rd_send     = read_slot ? pick_read : '0;
    assign rr_req_sent = read_reread;

    always_comb begin
        read_addr = 41'd0;
        for (int i = 0; i < DEPTH; i++) begin
            read_addr = read_addr | ({41{pick_read[i]}} & t_addr[i]);
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            rd_valid <= 1'b0;
            low_turn <= 1'b0;
        end else begin
            rd_valid <= read_slot || read_reread;
            if (slot_read_any && rr_req_valid && !host_read_any && rd_credit != 3'd0) begin
                low_turn <= !low_turn;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_slot) begin
            rd_entry <= index_of(pick_read);
            rd_addr  <= {read_addr, 5'd0};
            rd_slot  <= 1'b1;
        end else if (read_reread) begin
            rd_entry <= rr_req_entry;
            rd_addr  <= rr_req_addr;
            rd_slot  <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Write lane
    // ------------------------------------------------------------------------

    assign write_send = |pick_write && wr_credit != 3'd0;
    assign wr_send    = write_send ? pick_write : '0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            wr_valid <= 1'b0;
        end else begin
            wr_valid <= write_send;
        end
    end

    always_ff @(posedge clk) begin
        if (write_send) begin
            for (int i = 0; i < DEPTH; i++) begin
                if (pick_write[i]) begin
                    wr_addr <= t_addr[i];
                    wr_seq  <= t_ticket[i];
                    wr_line <= t_line[i];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Tracker answers
    // ------------------------------------------------------------------------

    // The oldest entry with an answer is picked, and checked in the next
    // cycle. A data answer waits until every older load of its queue has
    // answered, and is marked blocked until some load answers.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ans_valid  <= 1'b0;
            ans_onehot <= '0;
        end else begin
            ans_valid  <= |pick_answer;
            ans_onehot <= pick_answer;
        end
    end

    assign ans_index       = index_of(ans_onehot);
    assign ans_empty_ready = ans_valid && t_valid[ans_index] && t_ans_empty[ans_index];
    assign ans_data_ready  = ans_valid && t_valid[ans_index] && !t_store[ans_index] && t_host[ans_index]
                          && t_park[ans_index] && !t_blocked[ans_index] && !t_ans_empty[ans_index];
    assign ans_in_order    = !(|(answer_match & answer_older & t_pending));
    assign ans_want        = ans_empty_ready || (ans_data_ready && ans_in_order);

    assign block_set   = (ans_data_ready && !ans_in_order) ? ans_onehot : '0;
    assign block_clear = grant_tracker || (pk_valid_q && pk_result_q == PK_SENT);

    // ------------------------------------------------------------------------
    // Answer lane
    // ------------------------------------------------------------------------

    always_comb begin
        grant_tracker = 1'b0;
        grant_fifo    = 1'b0;
        if (an_credit != 3'd0) begin
            if (ans_want && an_fifo_valid) begin
                grant_tracker = an_turn;
                grant_fifo    = !an_turn;
            end else begin
                grant_tracker = ans_want;
                grant_fifo    = an_fifo_valid;
            end
        end
    end

    assign answer_empty = (grant_tracker && ans_empty_ready) ? ans_onehot : '0;
    assign answer_data  = (grant_tracker && !ans_empty_ready) ? ans_onehot : '0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            an_valid <= 1'b0;
            an_turn  <= 1'b0;
        end else begin
            an_valid <= grant_tracker || grant_fifo;
            if (ans_want && an_fifo_valid && an_credit != 3'd0) begin
                an_turn <= !an_turn;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (grant_tracker) begin
            an_kind <= ans_empty_ready ? AN_EMPTY : AN_LINE;
            an_tag  <= t_tag[ans_index];
            an_line <= t_line[ans_index];
        end else if (grant_fifo) begin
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
            st_idle <= store_empty && load_empty && !op_valid_q && !s2_busy
                    && an_count == 3'd0 && atom_count == 3'd0 && !an_valid
                    && !(|(t_valid & ~(t_kept & ~t_ans_empty)));
        end
    end

endmodule
