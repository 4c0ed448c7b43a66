// ============================================================================
// rqc_linedata.sv : payload lines, verdict buffer and data ports
// ============================================================================

module rqc_linedata (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [1:0]   scan_in,
    output logic [1:0]   scan_out,

    input  logic         m2s_rwd_valid,
    input  logic [511:0] m2s_rwd_data,
    output logic         wl_valid,
    output logic [6:0]   wl_line,

    input  logic         fab_rsp_rd_valid,
    input  logic [511:0] fab_rsp_rd_data,
    input  logic         vd_valid,
    input  logic [1:0]   vd_action,
    output logic         pk_valid,
    output logic         pk_ok,
    output logic [6:0]   pk_line,
    output logic         vb_free,

    input  logic         lr_valid,
    input  logic [6:0]   lr_line,
    input  logic         lr_dest,
    input  logic         dz_valid,
    input  logic         fr_valid,
    input  logic [6:0]   fr_line,
    output logic [511:0] fab_req_wr_data,
    output logic [511:0] s2m_drs_data
);

    localparam logic [1:0] ACTION_SEND = 2'd1;
    localparam logic [1:0] ACTION_PARK = 2'd2;

    // Scan chains are stitched in the layout
    logic unused_test;

    assign scan_out    = 2'b00;
    assign unused_test = ^{test_mode, scan_in};

    // =========================================================================
    // Input registers
    // =========================================================================

    logic         rwd_valid;
    logic [511:0] rwd_data;
    logic         rsp_valid;
    logic [511:0] rsp_data;
    logic         vd_stage;
    logic [1:0]   vd_stage_kind;
    logic         vd_active;
    logic [1:0]   vd_kind;
    logic         lr_active;
    logic [6:0]   lr_index;
    logic         lr_to_drs;
    logic         dz_active;
    logic         fr_active;
    logic [6:0]   fr_index;
    logic         rwd_gclk;
    logic         rsp_gclk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rwd_valid <= 1'b0;
            rsp_valid <= 1'b0;
            vd_stage  <= 1'b0;
            vd_active <= 1'b0;
            lr_active <= 1'b0;
            dz_active <= 1'b0;
            fr_active <= 1'b0;
        end else begin
            rwd_valid <= m2s_rwd_valid;
            rsp_valid <= fab_rsp_rd_valid;
            vd_stage  <= vd_valid;
            vd_active <= vd_stage;
            lr_active <= lr_valid;
            dz_active <= dz_valid;
            fr_active <= fr_valid;
        end
    end

    // Actions are taken one cycle later than line reads, so that sent data
    // reaches the output register in step with read data.
    always_ff @(posedge clk) begin
        vd_stage_kind <= vd_action;
        vd_kind       <= vd_stage_kind;
        lr_index      <= lr_line;
        lr_to_drs     <= lr_dest;
        fr_index      <= fr_line;
    end

    // Data port registers load only with a beat, gated by the valid pin
    rqc_icg u_icg_rwd (
        .clk     (clk),
        .en      (m2s_rwd_valid),
        .scan_en (scan_en),
        .gclk    (rwd_gclk)
    );

    always_ff @(posedge rwd_gclk) begin
        rwd_data <= m2s_rwd_data;
    end

    rqc_icg u_icg_rsp (
        .clk     (clk),
        .en      (fab_rsp_rd_valid),
        .scan_en (scan_en),
        .gclk    (rsp_gclk)
    );

    always_ff @(posedge rsp_gclk) begin
        rsp_data <= fab_rsp_rd_data;
    end

    // =========================================================================
    // Store data queue and verdict buffer
    // =========================================================================

    logic         dq_empty;
    logic [511:0] dq_head;
    logic         dq_push;
    logic         dq_pop;
    logic         vb_empty;
    logic [511:0] vb_head;
    logic         store_bypass;
    logic         write_store;

    // A beat that finds the queue empty and the write port free goes straight
    // from the port register into its line.
    assign store_bypass = write_store && dq_empty;
    assign dq_push      = rwd_valid && !store_bypass;
    assign dq_pop       = write_store && !dq_empty;

    rqc_linedata_fifo #(
        .DEPTH (4)
    ) u_data_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .load      (rwd_valid),
        .push      (dq_push),
        .in_data   (rwd_data),
        .pop       (dq_pop),
        .empty     (dq_empty),
        .head_data (dq_head)
    );

    rqc_linedata_fifo #(
        .DEPTH (8)
    ) u_verdict_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .load      (rsp_valid),
        .push      (rsp_valid),
        .in_data   (rsp_data),
        .pop       (vd_active),
        .empty     (vb_empty),
        .head_data (vb_head)
    );

    // Every action needs a beat in the buffer
    always_ff @(posedge clk) begin
        if (rst_n && vd_active) begin
            action_has_beat : assert (!vb_empty);
        end
    end

    // =========================================================================
    // Line allocation
    // =========================================================================

    logic       park_request;
    logic       send_request;
    logic       store_request;
    logic [1:0] way_writable;
    logic [1:0] way_any_free;
    logic [1:0] way_can_write;
    logic [5:0] way_first_free [2];
    logic [6:0] way_free_count [2];
    logic       write_way;
    logic       write_possible;
    logic       write_park;
    logic       write_enable;
    logic [5:0] write_index;

    assign park_request  = vd_active && vd_kind == ACTION_PARK;
    assign send_request  = vd_active && vd_kind == ACTION_SEND;
    assign store_request = !dq_empty || rwd_valid;

    // The way being read takes no write
    assign way_writable[0] = !(lr_active && lr_index[6] == 1'b0);
    assign way_writable[1] = !(lr_active && lr_index[6] == 1'b1);
    assign way_can_write   = way_writable & way_any_free;

    // Prefer the way with more free lines, to keep both ways writable
    always_comb begin
        if (way_can_write == 2'b11) begin
            write_way = way_free_count[1] > way_free_count[0];
        end else begin
            write_way = way_can_write[1];
        end
    end

    assign write_possible = |way_can_write;
    assign write_park     = park_request && write_possible;
    assign write_store    = !park_request && store_request && write_possible;
    assign write_enable   = write_park || write_store;
    assign write_index    = way_first_free[write_way];

    for (genvar w = 0; w < 2; w++) begin : g_way_free
        rqc_linedata_freelist u_freelist (
            .clk             (clk),
            .rst_n           (rst_n),
            .take            (write_enable && write_way == 1'(w)),
            .release_a       (lr_active && lr_index[6] == 1'(w)),
            .release_a_index (lr_index[5:0]),
            .release_b       (fr_active && fr_index[6] == 1'(w)),
            .release_b_index (fr_index[5:0]),
            .any_free        (way_any_free[w]),
            .first_free      (way_first_free[w]),
            .free_count      (way_free_count[w])
        );
    end

    // =========================================================================
    // Payload SRAMs
    // =========================================================================

    logic [1:0]   ram_ce;
    logic [1:0]   ram_we;
    logic [5:0]   ram_addr [2];
    logic [511:0] ram_wdata;
    logic [511:0] ram_rdata [2];

    // Park data goes ahead of store data
    always_comb begin
        if (park_request) begin
            ram_wdata = vb_head;
        end else if (!dq_empty) begin
            ram_wdata = dq_head;
        end else begin
            ram_wdata = rwd_data;
        end
    end

    for (genvar w = 0; w < 2; w++) begin : g_way_port
        logic read_here;
        logic write_here;

        assign read_here   = lr_active && lr_index[6] == 1'(w);
        assign write_here  = write_enable && write_way == 1'(w);
        assign ram_ce[w]   = read_here || write_here;
        assign ram_we[w]   = write_here;
        assign ram_addr[w] = read_here ? lr_index[5:0] : way_first_free[w];
    end

    rqc_sram_sp64x256 u_way0_lo (
        .clk   (clk),
        .ce    (ram_ce[0]),
        .we    (ram_we[0]),
        .addr  (ram_addr[0]),
        .wdata (ram_wdata[255:0]),
        .rdata (ram_rdata[0][255:0])
    );

    rqc_sram_sp64x256 u_way0_hi (
        .clk   (clk),
        .ce    (ram_ce[0]),
        .we    (ram_we[0]),
        .addr  (ram_addr[0]),
        .wdata (ram_wdata[511:256]),
        .rdata (ram_rdata[0][511:256])
    );

    rqc_sram_sp64x256 u_way1_lo (
        .clk   (clk),
        .ce    (ram_ce[1]),
        .we    (ram_we[1]),
        .addr  (ram_addr[1]),
        .wdata (ram_wdata[255:0]),
        .rdata (ram_rdata[1][255:0])
    );

    rqc_sram_sp64x256 u_way1_hi (
        .clk   (clk),
        .ce    (ram_ce[1]),
        .we    (ram_we[1]),
        .addr  (ram_addr[1]),
        .wdata (ram_wdata[511:256]),
        .rdata (ram_rdata[1][511:256])
    );

    // =========================================================================
    // Line and park results
    // =========================================================================

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wl_valid <= 1'b0;
            pk_valid <= 1'b0;
            pk_ok    <= 1'b0;
            vb_free  <= 1'b0;
        end else begin
            wl_valid <= write_store;
            pk_valid <= park_request;
            pk_ok    <= write_park;
            vb_free  <= vd_active;
        end
    end

    always_ff @(posedge clk) begin
        wl_line <= {write_way, write_index};
        pk_line <= {write_way, write_index};
    end

    // =========================================================================
    // Read stage
    // =========================================================================

    logic         read_valid;
    logic         read_way;
    logic         read_to_drs;
    logic         zero_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            zero_valid <= 1'b0;
        end else begin
            read_valid <= lr_active;
            zero_valid <= dz_active;
        end
    end

    always_ff @(posedge clk) begin
        read_way    <= lr_index[6];
        read_to_drs <= lr_to_drs;
    end

    // =========================================================================
    // Output registers
    // =========================================================================

    logic [511:0] read_data;
    logic         wr_out_load;
    logic         drs_out_load;
    logic         wr_out_gclk;
    logic         drs_out_gclk;

    assign read_data    = read_way ? ram_rdata[1] : ram_rdata[0];
    assign wr_out_load  = read_valid && !read_to_drs;
    assign drs_out_load = (read_valid && read_to_drs) || send_request || zero_valid;

    rqc_icg u_icg_wr_out (
        .clk     (clk),
        .en      (wr_out_load),
        .scan_en (scan_en),
        .gclk    (wr_out_gclk)
    );

    always_ff @(posedge wr_out_gclk) begin
        fab_req_wr_data <= read_data;
    end

    rqc_icg u_icg_drs_out (
        .clk     (clk),
        .en      (drs_out_load),
        .scan_en (scan_en),
        .gclk    (drs_out_gclk)
    );

    always_ff @(posedge drs_out_gclk) begin
        if (zero_valid) begin
            s2m_drs_data <= '0;
        end else if (send_request) begin
            s2m_drs_data <= vb_head;
        end else begin
            s2m_drs_data <= read_data;
        end
    end

endmodule
