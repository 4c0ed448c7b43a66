// ============================================================================
// rqc_bank_regs.sv : bank registers and queue commands
// ============================================================================

module rqc_bank_regs #(
    parameter int DEPTH = 40
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // access from the top, already registered
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [3:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    // queue command to the issue stage
    output logic        cmd_valid,
    output logic [1:0]  cmd_code,
    output logic [6:0]  cmd_queue,
    input  logic        cmd_issue,
    input  logic        cmd_done,

    // staging contents
    output logic [63:0] stage_desc,
    output logic [31:0] stage_tail,
    output logic [31:0] stage_head,
    input  logic        stage_load,
    input  logic [63:0] load_desc,
    input  logic [31:0] load_tail,
    input  logic [31:0] load_head,

    // limits and status
    output logic [5:0]  kept_limit,
    output logic [5:0]  store_cap,
    output logic [7:0]  gap,
    input  logic [5:0]  used_count,
    input  logic [5:0]  kept_count,
    input  logic [5:0]  store_count
);

    // Register offsets in words
    localparam logic [3:0] REG_DESC_LO = 4'd0;
    localparam logic [3:0] REG_DESC_HI = 4'd1;
    localparam logic [3:0] REG_TAIL    = 4'd2;
    localparam logic [3:0] REG_HEAD    = 4'd3;
    localparam logic [3:0] REG_QCMD    = 4'd4;
    localparam logic [3:0] REG_LIMITS  = 4'd5;
    localparam logic [3:0] REG_BSTATUS = 4'd6;

    // Reset limits keep STORE_CAP + KEPT_LIMIT <= DEPTH - 4
    localparam logic [5:0] STORE_CAP_RESET  = 6'(DEPTH / 2);
    localparam logic [5:0] KEPT_LIMIT_RESET = 6'(DEPTH / 2 - 4);

    logic       write_lo;
    logic       write_hi;
    logic       write_tail;
    logic       write_head;
    logic       command;
    logic       cmd_started;

    logic       lo_clk;
    logic       hi_clk;
    logic       tail_clk;
    logic       head_clk;

    logic [31:0] stage_lo;
    logic [31:0] stage_hi;
    logic [31:0] read_data;

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    assign write_lo   = cfg_valid && cfg_write && cfg_addr == REG_DESC_LO;
    assign write_hi   = cfg_valid && cfg_write && cfg_addr == REG_DESC_HI;
    assign write_tail = cfg_valid && cfg_write && cfg_addr == REG_TAIL;
    assign write_head = cfg_valid && cfg_write && cfg_addr == REG_HEAD;
    assign command    = cfg_valid && cfg_write && cfg_addr == REG_QCMD && cfg_wdata[9:8] != 2'd0;

    // ------------------------------------------------------------------------
    // Staging registers
    // ------------------------------------------------------------------------

    rqc_icg u_lo_gate (
        .clk     (clk),
        .en      (write_lo || stage_load),
        .scan_en (scan_en),
        .gclk    (lo_clk)
    );

    always_ff @(posedge lo_clk) begin
        stage_lo <= stage_load ? load_desc[31:0] : cfg_wdata;
    end

    rqc_icg u_hi_gate (
        .clk     (clk),
        .en      (write_hi || stage_load),
        .scan_en (scan_en),
        .gclk    (hi_clk)
    );

    always_ff @(posedge hi_clk) begin
        stage_hi <= stage_load ? load_desc[63:32] : cfg_wdata;
    end

    rqc_icg u_tail_gate (
        .clk     (clk),
        .en      (write_tail || stage_load),
        .scan_en (scan_en),
        .gclk    (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
        stage_tail <= stage_load ? load_tail : cfg_wdata;
    end

    rqc_icg u_head_gate (
        .clk     (clk),
        .en      (write_head || stage_load),
        .scan_en (scan_en),
        .gclk    (head_clk)
    );

    always_ff @(posedge head_clk) begin
        stage_head <= stage_load ? load_head : cfg_wdata;
    end

    assign stage_desc = {stage_hi, stage_lo};

    // ------------------------------------------------------------------------
    // Limits
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            kept_limit <= KEPT_LIMIT_RESET;
            store_cap  <= STORE_CAP_RESET;
            gap        <= 8'd16;
        end else if (cfg_valid && cfg_write && cfg_addr == REG_LIMITS) begin
            kept_limit <= cfg_wdata[5:0];
            store_cap  <= cfg_wdata[13:8];
            gap        <= cfg_wdata[23:16];
        end
    end

    // ------------------------------------------------------------------------
    // Queue command
    // ------------------------------------------------------------------------

    // The command waits for a free issue slot and is answered once it has
    // passed the loop stage, so a QCMD write has taken effect at its ack.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmd_valid   <= 1'b0;
            cmd_started <= 1'b0;
        end else if (command) begin
            cmd_valid   <= 1'b1;
            cmd_started <= 1'b0;
        end else if (cmd_issue) begin
            cmd_valid   <= 1'b0;
            cmd_started <= 1'b1;
        end else if (cmd_done) begin
            cmd_started <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (command) begin
            cmd_code  <= cfg_wdata[9:8];
            cmd_queue <= cfg_wdata[6:0];
        end
    end

    // ------------------------------------------------------------------------
    // Read data and answer
    // ------------------------------------------------------------------------

    always_comb begin
        case (cfg_addr)
            REG_DESC_LO: read_data = stage_lo;
            REG_DESC_HI: read_data = stage_hi;
            REG_TAIL:    read_data = stage_tail;
            REG_HEAD:    read_data = stage_head;
            REG_LIMITS:  read_data = {8'd0, gap, 2'd0, store_cap, 2'd0, kept_limit};
            REG_BSTATUS: read_data = {10'd0, store_count, 2'd0, kept_count, 2'd0, used_count};
            default:     read_data = 32'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_ack   <= 1'b0;
            cfg_rdata <= 32'd0;
        end else begin
            cfg_ack   <= (cfg_valid && !command) || (cmd_started && cmd_done);
            cfg_rdata <= (cfg_valid && !cfg_write) ? read_data : 32'd0;
        end
    end

endmodule
