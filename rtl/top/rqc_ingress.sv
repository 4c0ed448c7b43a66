// ============================================================================
// rqc_ingress.sv : M2S port registers, decode and steering
// ============================================================================

module rqc_ingress (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            m2s_req_valid,
  input  logic [3:0]      m2s_req_opcode,
  input  logic [45:0]     m2s_req_addr,
  input  logic [15:0]     m2s_req_tag,
  output logic            m2s_req_crd,
  input  logic            m2s_rwd_valid,
  input  logic [3:0]      m2s_rwd_opcode,
  input  logic [45:0]     m2s_rwd_addr,
  input  logic [15:0]     m2s_rwd_tag,
  output logic            m2s_rwd_crd,
  input  logic            window_en,
  input  logic [36:0]     window_base,
  input  logic            wl_valid,
  input  logic [6:0]      wl_line,
  output logic [3:0]      op_valid,
  output logic [3:0]      op_load,
  output logic [3:0][6:0] op_queue,
  output logic [3:0][15:0] op_tag,
  output logic [3:0][6:0] op_line,
  input  logic [3:0]      op_store_crd,
  input  logic [3:0]      op_load_crd,
  output logic            local_req_push,
  output logic            local_req_error,
  output logic [15:0]     local_req_tag,
  input  logic            local_req_ready,
  output logic            local_rwd_push,
  output logic [15:0]     local_rwd_tag,
  output logic [6:0]      local_rwd_line,
  input  logic            local_rwd_ready,
  output logic [1:0]      decode_error,
  output logic            busy
);

  localparam logic [3:0] OPCODE_MEM_RD      = 4'b0001;
  localparam logic [3:0] OPCODE_MEM_RD_DATA = 4'b0010;
  localparam logic [3:0] OPCODE_MEM_WR      = 4'b0001;

  localparam logic [1:0] REQ_LOAD  = 2'd0;
  localparam logic [1:0] REQ_CMP   = 2'd1;
  localparam logic [1:0] REQ_ERROR = 2'd2;

  // request port register
  logic        req_port_valid;
  logic [3:0]  req_port_opcode;
  logic [45:0] req_port_addr;
  logic [15:0] req_port_tag;

  // request-with-data port register
  logic        rwd_port_valid;
  logic [3:0]  rwd_port_opcode;
  logic [45:0] rwd_port_addr;
  logic [15:0] rwd_port_tag;

  // decoded queues
  logic        req_in_window;
  logic        req_is_read;
  logic [1:0]  req_kind;
  logic        req_head_valid;
  logic [1:0]  req_head_kind;
  logic [1:0]  req_head_bank;
  logic [6:0]  req_head_queue;
  logic [15:0] req_head_tag;
  logic        req_pop;
  logic        req_queue_full;

  logic        rwd_in_window;
  logic        rwd_drop;
  logic        rwd_head_valid;
  logic        rwd_head_drop;
  logic [1:0]  rwd_head_bank;
  logic [6:0]  rwd_head_queue;
  logic [15:0] rwd_head_tag;
  logic        rwd_pop;
  logic        rwd_queue_full;

  logic        line_queue_valid;
  logic [6:0]  line_queue_line;
  logic        line_queue_full;
  logic        line_ready;
  logic [6:0]  head_line;

  // steering
  logic [3:0]  store_credit;
  logic [3:0]  load_credit;
  logic        req_wants_bank;
  logic        rwd_wants_bank;
  logic        conflict;
  logic        prefer_rwd;
  logic        req_grant;
  logic        rwd_grant;
  logic        req_local;
  logic        rwd_local;
  logic [3:0]  op_load_next;
  logic [3:0]  op_store_next;

  logic        queue_unused;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_port_valid <= 1'b0;
      rwd_port_valid <= 1'b0;
    end else begin
      req_port_valid <= m2s_req_valid;
      rwd_port_valid <= m2s_rwd_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_port_opcode <= m2s_req_opcode;
    req_port_addr   <= m2s_req_addr;
    req_port_tag    <= m2s_req_tag;
    rwd_port_opcode <= m2s_rwd_opcode;
    rwd_port_addr   <= m2s_rwd_addr;
    rwd_port_tag    <= m2s_rwd_tag;
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  // Address bits [45:9] of the port are host bits [51:15], and bits [8:0] are
  // the queue number.
  assign req_in_window = window_en && req_port_addr[45:9] == window_base;
  assign req_is_read   = req_port_opcode == OPCODE_MEM_RD || req_port_opcode == OPCODE_MEM_RD_DATA;

  always_comb begin
    if (!req_is_read) begin
      req_kind = REQ_CMP;
    end else if (req_in_window) begin
      req_kind = REQ_LOAD;
    end else begin
      req_kind = REQ_ERROR;
    end
  end

  assign rwd_in_window = window_en && rwd_port_addr[45:9] == window_base;
  assign rwd_drop      = !(rwd_port_opcode == OPCODE_MEM_WR && rwd_in_window);

  // ---------------------------------------------------------------------------
  // Request queue (8 credits)
  // ---------------------------------------------------------------------------

  rqc_fifo #(
    .WIDTH (27),
    .DEPTH (8)
  ) u_req_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (req_port_valid),
    .push_data  ({req_kind, req_port_addr[1:0], req_port_addr[8:2], req_port_tag}),
    .pop        (req_pop),
    .head_valid (req_head_valid),
    .head_data  ({req_head_kind, req_head_bank, req_head_queue, req_head_tag}),
    .full       (req_queue_full)
  );

  rqc_credit_return #(
    .INITIAL (8)
  ) u_req_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .free   (req_pop),
    .credit (m2s_req_crd)
  );

  // ---------------------------------------------------------------------------
  // Header queue and line queue (4 credits)
  // ---------------------------------------------------------------------------

  rqc_fifo #(
    .WIDTH (26),
    .DEPTH (4)
  ) u_rwd_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (rwd_port_valid),
    .push_data  ({rwd_drop, rwd_port_addr[1:0], rwd_port_addr[8:2], rwd_port_tag}),
    .pop        (rwd_pop),
    .head_valid (rwd_head_valid),
    .head_data  ({rwd_head_drop, rwd_head_bank, rwd_head_queue, rwd_head_tag}),
    .full       (rwd_queue_full)
  );

  // Lines are reported in beat order, so each one belongs to the oldest
  // header without a line. A line that arrives while its header waits at the
  // head is used straight from the partition's output.
  assign line_ready = line_queue_valid || wl_valid;
  assign head_line  = line_queue_valid ? line_queue_line : wl_line;

  rqc_fifo #(
    .WIDTH (7),
    .DEPTH (4)
  ) u_line_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (wl_valid && !(rwd_pop && !line_queue_valid)),
    .push_data  (wl_line),
    .pop        (rwd_pop && line_queue_valid),
    .head_valid (line_queue_valid),
    .head_data  (line_queue_line),
    .full       (line_queue_full)
  );

  // The header leaves only after its data sits in a line, so the data queue
  // of the line-data partition has room for every credit returned here.
  rqc_credit_return #(
    .INITIAL (4)
  ) u_rwd_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .free   (rwd_pop),
    .credit (m2s_rwd_crd)
  );

  // ---------------------------------------------------------------------------
  // Bank credits
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < 4; b++) begin : g_bank_credit
    rqc_credit_count #(
      .WIDTH (3)
    ) u_store (
      .clk       (clk),
      .rst_n     (rst_n),
      .credit    (op_store_crd[b]),
      .take      (op_store_next[b]),
      .available (store_credit[b])
    );

    rqc_credit_count #(
      .WIDTH (3)
    ) u_load (
      .clk       (clk),
      .rst_n     (rst_n),
      .credit    (op_load_crd[b]),
      .take      (op_load_next[b]),
      .available (load_credit[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Steering
  // ---------------------------------------------------------------------------

  assign req_wants_bank = req_head_valid && req_head_kind == REQ_LOAD && load_credit[req_head_bank];
  assign rwd_wants_bank = rwd_head_valid && line_ready && !rwd_head_drop && store_credit[rwd_head_bank];
  assign conflict       = req_wants_bank && rwd_wants_bank && req_head_bank == rwd_head_bank;
  assign req_grant      = req_wants_bank && !(conflict && prefer_rwd);
  assign rwd_grant      = rwd_wants_bank && !(conflict && !prefer_rwd);

  assign req_local = req_head_valid && req_head_kind != REQ_LOAD && local_req_ready;
  assign rwd_local = rwd_head_valid && line_ready && rwd_head_drop && local_rwd_ready;
  assign req_pop   = req_grant || req_local;
  assign rwd_pop   = rwd_grant || rwd_local;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_rwd <= 1'b0;
    end else if (conflict) begin
      prefer_rwd <= !prefer_rwd;
    end
  end

  // ---------------------------------------------------------------------------
  // Operation registers, one per bank
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < 4; b++) begin : g_op
    assign op_load_next[b]  = req_grant && req_head_bank == 2'(b);
    assign op_store_next[b] = rwd_grant && rwd_head_bank == 2'(b);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        op_valid[b] <= 1'b0;
      end else begin
        op_valid[b] <= op_load_next[b] || op_store_next[b];
      end
    end

    rqc_hold_reg #(
      .WIDTH (31)
    ) u_op_hold (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (op_load_next[b] || op_store_next[b]),
      .d       (op_load_next[b] ? {1'b1, req_head_queue, req_head_tag, head_line}
                                : {1'b0, rwd_head_queue, rwd_head_tag, head_line}),
      .q       ({op_load[b], op_queue[b], op_tag[b], op_line[b]})
    );
  end

  // ---------------------------------------------------------------------------
  // Answers kept in the top
  // ---------------------------------------------------------------------------

  assign local_req_push  = req_local;
  assign local_req_error = req_head_kind == REQ_ERROR;
  assign local_req_tag   = req_head_tag;
  assign local_rwd_push  = rwd_local;
  assign local_rwd_tag   = rwd_head_tag;
  assign local_rwd_line  = head_line;
  assign decode_error    = {rwd_local, req_local && req_head_kind == REQ_ERROR};

  assign busy = req_port_valid || rwd_port_valid || req_head_valid || rwd_head_valid
             || line_queue_valid || |op_valid;

  // Queue fill is bounded by the credits, so the full flags are not used.
  assign queue_unused = req_queue_full ^ rwd_queue_full ^ line_queue_full;

endmodule
