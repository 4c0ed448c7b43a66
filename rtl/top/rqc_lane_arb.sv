// ============================================================================
// rqc_lane_arb.sv : fabric lane arbiter between two bank pairs
// ============================================================================

module rqc_lane_arb #(
  parameter int WIDTH = 53
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            pair_valid,
  input  logic [1:0][WIDTH-1:0] pair_data,
  output logic [1:0]            pair_take,
  input  logic                  lane_crd,
  input  logic                  hold,
  output logic                  want,
  output logic                  grant,
  output logic [WIDTH:0]        grant_data
);

  logic lane_credit;
  logic prefer_upper;
  logic select;

  rqc_credit_count #(
    .WIDTH (8)
  ) u_lane_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .credit    (lane_crd),
    .take      (grant),
    .available (lane_credit)
  );

  assign select       = pair_valid[1] && (!pair_valid[0] || prefer_upper);
  assign want         = |pair_valid && lane_credit;
  assign grant        = want && !hold;
  assign grant_data   = {select, pair_data[select]};
  assign pair_take[0] = grant && !select;
  assign pair_take[1] = grant && select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_upper <= 1'b0;
    end else if (grant) begin
      prefer_upper <= !select;
    end
  end

endmodule
