// ============================================================================
// rqc_rr_arb.sv : round-robin arbiter with one-hot grant
// ============================================================================

module rqc_rr_arb #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] mask;
  logic [N-1:0] masked;
  logic [N-1:0] masked_first;
  logic [N-1:0] plain_first;

  // ---------------------------------------------------------------------------
  // Pick
  // ---------------------------------------------------------------------------

  assign masked       = request & mask;
  assign masked_first = masked & (~masked + 1'b1);
  assign plain_first  = request & (~request + 1'b1);
  assign grant        = (masked != '0) ? masked_first : plain_first;

  // ---------------------------------------------------------------------------
  // Priority above the last grant
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '1;
    end else if (advance) begin
      mask <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
