// ============================================================================
// rqc_linedata_fifo.sv : clock-gated 512-bit beat buffer
// ============================================================================

module rqc_linedata_fifo #(
    parameter int DEPTH = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         load,
    input  logic         push,
    input  logic [511:0] in_data,
    input  logic         pop,
    output logic         empty,
    output logic [511:0] head_data
);

    localparam int PTR_BITS = $clog2(DEPTH);

    logic [PTR_BITS-1:0] head;
    logic [PTR_BITS-1:0] tail;
    logic [PTR_BITS:0]   count;
    logic [511:0]        place_data [DEPTH];

    // Places
    // A load always writes the tail place, which is free whenever a beat
    // can arrive, and push alone decides whether the beat is kept. This keeps
    // the clock-gate enables two gates deep.
    for (genvar p = 0; p < DEPTH; p++) begin : g_place
        logic         gclk;
        logic [511:0] data;

        rqc_icg u_icg (
            .clk     (clk),
            .en      (load && tail == PTR_BITS'(p)),
            .scan_en (scan_en),
            .gclk    (gclk)
        );

        always_ff @(posedge gclk) begin
            data <= in_data;
        end

        assign place_data[p] = data;
    end

    // Pointers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head  <= '0;
            tail  <= '0;
            count <= '0;
        end else begin
            if (push) begin
                tail <= tail + 1'b1;
            end
            if (pop) begin
                head <= head + 1'b1;
            end
            count <= count + (PTR_BITS+1)'(push) - (PTR_BITS+1)'(pop);
        end
    end

    assign empty     = count == '0;
    assign head_data = place_data[head];

endmodule
