// ============================================================================
// rqc_credit_return.sv : receiver credit pulses for one channel
// ============================================================================

module rqc_credit_return #(
  parameter int INITIAL = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic free,
  output logic credit
);

  localparam int COUNT_WIDTH = $clog2(INITIAL + 1);

  logic [COUNT_WIDTH-1:0] pending;

  // Initial credits go out one per cycle after reset, and a place freed
  // meanwhile waits behind them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= COUNT_WIDTH'(INITIAL);
      credit  <= 1'b0;
    end else if (pending != '0) begin
      pending <= pending - 1'b1 + COUNT_WIDTH'(free);
      credit  <= 1'b1;
    end else begin
      credit <= free;
    end
  end

endmodule
