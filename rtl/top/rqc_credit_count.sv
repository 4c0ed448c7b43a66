// ============================================================================
// rqc_credit_count.sv : sender credit counter for one channel
// ============================================================================

module rqc_credit_count #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic credit,
  input  logic take,
  output logic available
);

  logic [WIDTH-1:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + WIDTH'(credit) - WIDTH'(take);
    end
  end

  assign available = count != '0;

endmodule
