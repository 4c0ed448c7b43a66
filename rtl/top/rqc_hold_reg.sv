// ============================================================================
// rqc_hold_reg.sv : clock-gated data register without reset
// ============================================================================

module rqc_hold_reg #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  rqc_icg u_icg (
    .clk     (clk),
    .en      (load),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
