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
  logic [WIDTH-1:0] count_up;
  logic [WIDTH-1:0] count_down;

  // take arrives late from the arbiters, so both next values are formed
  // ahead of it and available is kept as a flag of its own.
  assign count_up   = count + 1'b1;
  assign count_down = count - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= '0;
      available <= 1'b0;
    end else begin
      case ({credit, take})
        2'b10: begin
          count     <= count_up;
          available <= 1'b1;
        end
        2'b01: begin
          count     <= count_down;
          available <= count != WIDTH'(1);
        end
        default: ;
      endcase
    end
  end

endmodule
