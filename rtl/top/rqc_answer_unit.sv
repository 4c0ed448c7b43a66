// ============================================================================
// rqc_answer_unit.sv : host answers, DRS arbiter and verdict actions
// ============================================================================

module rqc_answer_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       an_valid,
  input  logic [3:0][2:0]  an_kind,
  input  logic [3:0][15:0] an_tag,
  input  logic [3:0][6:0]  an_line,
  output logic [3:0]       an_crd,
  input  logic             local_req_push,
  input  logic             local_req_error,
  input  logic [15:0]      local_req_tag,
  output logic             local_req_ready,
  input  logic             local_rwd_push,
  input  logic [15:0]      local_rwd_tag,
  input  logic [6:0]       local_rwd_line,
  output logic             local_rwd_ready,
  input  logic [3:0]       vd_valid,
  input  logic [3:0]       vd_keep,
  input  logic [3:0]       vd_now,
  input  logic [3:0][5:0]  vd_entry,
  input  logic [3:0][15:0] vd_tag,
  output logic [3:0]       pk_valid,
  output logic [5:0]       pk_entry,
  output logic [1:0]       pk_result,
  output logic [6:0]       pk_line,
  output logic             action_valid,
  output logic [1:0]       action,
  input  logic             park_valid,
  input  logic             park_ok,
  input  logic [6:0]       park_line,
  output logic             lr_valid,
  output logic [6:0]       lr_line,
  output logic             lr_dest,
  output logic             dz_valid,
  output logic             fr_valid,
  output logic [6:0]       fr_line,
  input  logic             wr_want,
  input  logic [6:0]       wr_line,
  output logic             wr_line_grant,
  output logic             s2m_ndr_valid,
  output logic [2:0]       s2m_ndr_opcode,
  output logic [15:0]      s2m_ndr_tag,
  input  logic             s2m_ndr_crd,
  output logic             s2m_drs_valid,
  output logic [2:0]       s2m_drs_opcode,
  output logic [15:0]      s2m_drs_tag,
  output logic [1:0]       s2m_drs_meta,
  input  logic             s2m_drs_crd,
  output logic             busy
);

  localparam int SOURCES = 6;

  localparam logic [2:0] KIND_CMP       = 3'd0;
  localparam logic [2:0] KIND_CMP_FREE  = 3'd1;
  localparam logic [2:0] KIND_DRS_LINE  = 3'd2;
  localparam logic [2:0] KIND_DRS_EMPTY = 3'd3;
  localparam logic [2:0] KIND_DRS_ERROR = 3'd4;

  localparam logic [1:0] ACTION_DROP = 2'd0;
  localparam logic [1:0] ACTION_SEND = 2'd1;
  localparam logic [1:0] ACTION_PARK = 2'd2;

  localparam logic [1:0] RESULT_SENT    = 2'd0;
  localparam logic [1:0] RESULT_PARKED  = 2'd1;
  localparam logic [1:0] RESULT_DROPPED = 2'd2;

  // answer sources: banks 0 to 3, local request answers, local store drops
  logic [SOURCES-1:0]       source_valid;
  logic [SOURCES-1:0][2:0]  source_kind;
  logic [SOURCES-1:0][15:0] source_tag;
  logic [SOURCES-1:0][6:0]  source_line;
  logic [SOURCES-1:0]       source_pop;
  logic [SOURCES-1:0]       source_full;

  logic        local_req_error_head;
  logic        local_rwd_full;
  logic        local_req_full;

  // verdict stage
  logic        verdict_valid;
  logic        verdict_keep;
  logic        verdict_now;
  logic [1:0]  verdict_bank;
  logic [5:0]  verdict_entry;
  logic [15:0] verdict_tag;
  logic        merged_keep;
  logic        merged_now;
  logic [1:0]  merged_bank;
  logic [5:0]  merged_entry;
  logic [15:0] merged_tag;

  // arbitration
  logic        ndr_credit;
  logic        drs_credit;
  logic        ndr_crd_q;
  logic        drs_crd_q;
  logic [SOURCES-1:0] ndr_request;
  logic [SOURCES-1:0] ndr_grant;
  logic        ndr_fire;
  logic [2:0]  ndr_kind;
  logic [15:0] ndr_tag;
  logic [6:0]  ndr_line;
  logic        send;
  logic        line_candidate;
  logic        line_to_drs;
  logic        line_prefer_drs;
  logic [SOURCES-2:0] drs_request;
  logic [SOURCES-2:0] drs_grant;
  logic        drs_fire;
  logic [2:0]  drs_kind;
  logic [15:0] drs_tag;
  logic [6:0]  drs_line;
  logic        drs_line_read;
  logic        header_valid;
  logic [17:0] header_data;
  logic [1:0]  answer_meta;
  logic        header_busy;

  // park results
  logic        result_valid;
  logic [1:0]  result_bank;
  logic [5:0]  result_entry;
  logic        result_is_park;
  logic        result_pop;
  logic        result_full;
  logic        parked_valid;
  logic        parked_ok;
  logic [6:0]  parked_line;
  logic        parked_full;

  logic        full_unused;

  // ---------------------------------------------------------------------------
  // Answer places, four per bank
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < 4; b++) begin : g_bank_answer
    rqc_fifo #(
      .WIDTH (26),
      .DEPTH (4)
    ) u_places (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (an_valid[b]),
      .push_data  ({an_kind[b], an_tag[b], an_line[b]}),
      .pop        (source_pop[b]),
      .head_valid (source_valid[b]),
      .head_data  ({source_kind[b], source_tag[b], source_line[b]}),
      .full       (source_full[b])
    );

    rqc_credit_return #(
      .INITIAL (4)
    ) u_credit (
      .clk    (clk),
      .rst_n  (rst_n),
      .free   (source_pop[b]),
      .credit (an_crd[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Answers made in the top
  // ---------------------------------------------------------------------------

  rqc_fifo #(
    .WIDTH (17),
    .DEPTH (2)
  ) u_local_req (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (local_req_push),
    .push_data  ({local_req_error, local_req_tag}),
    .pop        (source_pop[4]),
    .head_valid (source_valid[4]),
    .head_data  ({local_req_error_head, source_tag[4]}),
    .full       (local_req_full)
  );

  assign source_kind[4] = local_req_error_head ? KIND_DRS_ERROR : KIND_CMP;
  assign source_line[4] = '0;
  assign source_full[4] = local_req_full;

  rqc_fifo #(
    .WIDTH (23),
    .DEPTH (2)
  ) u_local_rwd (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (local_rwd_push),
    .push_data  ({local_rwd_tag, local_rwd_line}),
    .pop        (source_pop[5]),
    .head_valid (source_valid[5]),
    .head_data  ({source_tag[5], source_line[5]}),
    .full       (local_rwd_full)
  );

  assign source_kind[5] = KIND_CMP_FREE;
  assign source_full[5] = local_rwd_full;

  assign local_req_ready = !local_req_full;
  assign local_rwd_ready = !local_rwd_full;

  // ---------------------------------------------------------------------------
  // Verdict stage
  // ---------------------------------------------------------------------------

  // Each read response beat gets a verdict from exactly one bank, and all
  // banks answer at the same distance from the broadcast, so at most one
  // verdict is valid in a cycle and the merge is a plain OR.
  always_comb begin
    merged_keep  = 1'b0;
    merged_now   = 1'b0;
    merged_bank  = '0;
    merged_entry = '0;
    merged_tag   = '0;
    for (int b = 0; b < 4; b++) begin
      merged_keep  = merged_keep | (vd_valid[b] & vd_keep[b]);
      merged_now   = merged_now | (vd_valid[b] & vd_now[b]);
      merged_bank  = merged_bank | ({2{vd_valid[b]}} & 2'(b));
      merged_entry = merged_entry | ({6{vd_valid[b]}} & vd_entry[b]);
      merged_tag   = merged_tag | ({16{vd_valid[b]}} & vd_tag[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= |vd_valid;
    end
  end

  always_ff @(posedge clk) begin
    verdict_keep  <= merged_keep;
    verdict_now   <= merged_now;
    verdict_bank  <= merged_bank;
    verdict_entry <= merged_entry;
    verdict_tag   <= merged_tag;
  end

  // ---------------------------------------------------------------------------
  // Host credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ndr_crd_q <= 1'b0;
      drs_crd_q <= 1'b0;
    end else begin
      ndr_crd_q <= s2m_ndr_crd;
      drs_crd_q <= s2m_drs_crd;
    end
  end

  rqc_credit_count #(
    .WIDTH (8)
  ) u_ndr_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .credit    (ndr_crd_q),
    .take      (ndr_fire),
    .available (ndr_credit)
  );

  rqc_credit_count #(
    .WIDTH (8)
  ) u_drs_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .credit    (drs_crd_q),
    .take      (send || drs_fire),
    .available (drs_credit)
  );

  // ---------------------------------------------------------------------------
  // NDR arbiter
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < SOURCES; s++) begin : g_ndr_request
    assign ndr_request[s] = source_valid[s]
                         && (source_kind[s] == KIND_CMP || source_kind[s] == KIND_CMP_FREE);
  end

  rqc_rr_arb #(
    .N (SOURCES)
  ) u_ndr_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (ndr_request),
    .advance (ndr_fire),
    .grant   (ndr_grant)
  );

  assign ndr_fire = ndr_request != '0 && ndr_credit;

  always_comb begin
    ndr_kind = '0;
    ndr_tag  = '0;
    ndr_line = '0;
    for (int s = 0; s < SOURCES; s++) begin
      ndr_kind = ndr_kind | ({3{ndr_grant[s]}} & source_kind[s]);
      ndr_tag  = ndr_tag | ({16{ndr_grant[s]}} & source_tag[s]);
      ndr_line = ndr_line | ({7{ndr_grant[s]}} & source_line[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2m_ndr_valid <= 1'b0;
      fr_valid      <= 1'b0;
    end else begin
      s2m_ndr_valid <= ndr_fire;
      fr_valid      <= ndr_fire && ndr_kind == KIND_CMP_FREE;
    end
  end

  rqc_hold_reg #(
    .WIDTH (23)
  ) u_ndr_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ndr_fire),
    .d       ({ndr_tag, ndr_line}),
    .q       ({s2m_ndr_tag, fr_line})
  );

  assign s2m_ndr_opcode = 3'b000;

  // ---------------------------------------------------------------------------
  // DRS arbiter
  // ---------------------------------------------------------------------------

  // A matched verdict that may answer now goes first, because the only other
  // place for its data is a line. Without a credit it is parked.
  assign send = verdict_valid && verdict_keep && verdict_now && drs_credit;

  // Slot writes and DRS line reads share the one line read per cycle, and
  // take turns when both wait.
  always_comb begin
    line_candidate = 1'b0;
    for (int s = 0; s < 4; s++) begin
      line_candidate = line_candidate | (source_valid[s] & (source_kind[s] == KIND_DRS_LINE));
    end
  end

  assign line_to_drs = line_candidate && drs_credit && !send && (!wr_want || line_prefer_drs);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_prefer_drs <= 1'b0;
    end else if (wr_want && line_candidate && drs_credit && !send) begin
      line_prefer_drs <= !line_prefer_drs;
    end
  end

  for (genvar s = 0; s < SOURCES - 1; s++) begin : g_drs_request
    assign drs_request[s] = source_valid[s]
                         && ((source_kind[s] == KIND_DRS_LINE && line_to_drs)
                          || source_kind[s] == KIND_DRS_EMPTY
                          || source_kind[s] == KIND_DRS_ERROR);
  end

  rqc_rr_arb #(
    .N (SOURCES - 1)
  ) u_drs_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (drs_request),
    .advance (drs_fire),
    .grant   (drs_grant)
  );

  assign drs_fire = drs_request != '0 && drs_credit && !send;

  always_comb begin
    drs_kind = '0;
    drs_tag  = '0;
    drs_line = '0;
    for (int s = 0; s < SOURCES - 1; s++) begin
      drs_kind = drs_kind | ({3{drs_grant[s]}} & source_kind[s]);
      drs_tag  = drs_tag | ({16{drs_grant[s]}} & source_tag[s]);
      drs_line = drs_line | ({7{drs_grant[s]}} & source_line[s]);
    end
  end

  // The slot write learns whether it has the line read before the DRS pick
  // is known, to keep the pick off its path. A DRS grant of a zero answer in
  // a cycle that was given to DRS leaves the line read unused.
  assign drs_line_read = drs_fire && drs_kind == KIND_DRS_LINE;
  assign wr_line_grant = !line_to_drs;

  for (genvar s = 0; s < SOURCES; s++) begin : g_pop
    if (s < SOURCES - 1) begin : g_both
      assign source_pop[s] = (ndr_fire && ndr_grant[s]) || (drs_fire && drs_grant[s]);
    end else begin : g_ndr_only
      assign source_pop[s] = ndr_fire && ndr_grant[s];
    end
  end

  // ---------------------------------------------------------------------------
  // Line-data commands
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      action_valid <= 1'b0;
      lr_valid     <= 1'b0;
      dz_valid     <= 1'b0;
    end else begin
      action_valid <= verdict_valid;
      lr_valid     <= drs_line_read || (wr_want && wr_line_grant);
      dz_valid     <= drs_fire && drs_kind != KIND_DRS_LINE;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      action <= ACTION_SEND;
    end else if (verdict_keep) begin
      action <= ACTION_PARK;
    end else begin
      action <= ACTION_DROP;
    end
  end

  rqc_hold_reg #(
    .WIDTH (8)
  ) u_line_read_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (drs_line_read || (wr_want && wr_line_grant)),
    .d       (drs_line_read ? {1'b1, drs_line} : {1'b0, wr_line}),
    .q       ({lr_dest, lr_line})
  );

  // ---------------------------------------------------------------------------
  // DRS header, delayed to meet its data
  // ---------------------------------------------------------------------------

  // The line-data partition puts the data in its output register 3 cycles
  // after the command, so the header passes the same number of stages after
  // the grant register.
  always_comb begin
    case (drs_kind)
      KIND_DRS_EMPTY: answer_meta = 2'b01;
      KIND_DRS_ERROR: answer_meta = 2'b10;
      default:        answer_meta = 2'b00;
    endcase
  end

  assign header_valid = send || drs_fire;
  assign header_data  = send ? {verdict_tag, 2'b00} : {drs_tag, answer_meta};

  rqc_delay #(
    .WIDTH  (18),
    .STAGES (4)
  ) u_drs_header (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (header_valid),
    .in_data   (header_data),
    .out_valid (s2m_drs_valid),
    .out_data  ({s2m_drs_tag, s2m_drs_meta}),
    .busy      (header_busy)
  );

  assign s2m_drs_opcode = 3'b000;

  // ---------------------------------------------------------------------------
  // Park results, in verdict order
  // ---------------------------------------------------------------------------

  // Every kept verdict gets one result. A send is known at the grant, and a
  // park waits for the partition's report, which comes in action order.
  rqc_fifo #(
    .WIDTH (9),
    .DEPTH (16)
  ) u_result_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (verdict_valid && verdict_keep),
    .push_data  ({verdict_bank, verdict_entry, !send}),
    .pop        (result_pop),
    .head_valid (result_valid),
    .head_data  ({result_bank, result_entry, result_is_park}),
    .full       (result_full)
  );

  rqc_fifo #(
    .WIDTH (8),
    .DEPTH (16)
  ) u_parked_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (park_valid),
    .push_data  ({park_ok, park_line}),
    .pop        (result_pop && result_is_park),
    .head_valid (parked_valid),
    .head_data  ({parked_ok, parked_line}),
    .full       (parked_full)
  );

  assign result_pop = result_valid && (!result_is_park || parked_valid);

  for (genvar b = 0; b < 4; b++) begin : g_park_result
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pk_valid[b] <= 1'b0;
      end else begin
        pk_valid[b] <= result_pop && result_bank == 2'(b);
      end
    end
  end

  rqc_hold_reg #(
    .WIDTH (15)
  ) u_result_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (result_pop),
    .d       ({result_entry,
               !result_is_park ? RESULT_SENT : (parked_ok ? RESULT_PARKED : RESULT_DROPPED),
               parked_line}),
    .q       ({pk_entry, pk_result, pk_line})
  );

  // ---------------------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------------------

  // Verdicts, line actions and results are left out, because each belongs to
  // a tracker entry that the bank counts until its result returns, or to a
  // kept slot, which does not count. A sent answer is held by the header.
  assign busy = source_valid != '0 || header_busy || lr_valid || dz_valid || s2m_ndr_valid;

  // Places are bounded by credits and by the verdict buffer, so the full
  // flags are not used.
  assign full_unused = ^{source_full, result_full, parked_full};

endmodule
