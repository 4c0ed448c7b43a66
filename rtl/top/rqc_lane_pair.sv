// ============================================================================
// rqc_lane_pair.sv : spine places of two banks for one lane
// ============================================================================

module rqc_lane_pair #(
  parameter int WIDTH = 52
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            in_valid,
  input  logic [1:0][WIDTH-1:0] in_data,
  output logic [1:0]            in_crd,
  output logic                  out_valid,
  output logic [WIDTH:0]        out_data,
  input  logic                  out_take
);

  logic [1:0]            head_valid;
  logic [1:0][WIDTH-1:0] head_data;
  logic [1:0]            head_full;
  logic [1:0]            pop;
  logic                  prefer_upper;
  logic                  select;

  logic                  full_unused;

  // ---------------------------------------------------------------------------
  // Places, four per bank
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : g_bank
    rqc_fifo #(
      .WIDTH (WIDTH),
      .DEPTH (4)
    ) u_places (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (in_valid[b]),
      .push_data  (in_data[b]),
      .pop        (pop[b]),
      .head_valid (head_valid[b]),
      .head_data  (head_data[b]),
      .full       (head_full[b])
    );

    rqc_credit_return #(
      .INITIAL (4)
    ) u_credit (
      .clk    (clk),
      .rst_n  (rst_n),
      .free   (pop[b]),
      .credit (in_crd[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------

  assign select    = head_valid[1] && (!head_valid[0] || prefer_upper);
  assign out_valid = |head_valid;
  assign out_data  = {select, head_data[select]};
  assign pop[0]    = out_take && !select;
  assign pop[1]    = out_take && select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_upper <= 1'b0;
    end else if (out_take) begin
      prefer_upper <= !select;
    end
  end

  assign full_unused = ^head_full;

endmodule
