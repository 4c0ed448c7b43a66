// ============================================================================
// rqc_fifo.sv : small flop queue with gated entries
// ============================================================================

module rqc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  localparam int PTR_WIDTH = $clog2(DEPTH);

  logic [PTR_WIDTH-1:0]        write_ptr;
  logic [PTR_WIDTH-1:0]        read_ptr;
  logic [PTR_WIDTH:0]          count;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    rqc_hold_reg #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (push && write_ptr == PTR_WIDTH'(i)),
      .d       (push_data),
      .q       (entries[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Pointers and flags
  // ---------------------------------------------------------------------------

  // pop arrives late from the arbiters, so the flags are registered and
  // their next values are chosen by it at the end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      count      <= '0;
      head_valid <= 1'b0;
      full       <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      case ({push, pop})
        2'b10: begin
          count      <= count + 1'b1;
          head_valid <= 1'b1;
          full       <= count == (PTR_WIDTH + 1)'(DEPTH - 1);
        end
        2'b01: begin
          count      <= count - 1'b1;
          head_valid <= count != (PTR_WIDTH + 1)'(1);
          full       <= 1'b0;
        end
        default: ;
      endcase
    end
  end

  assign head_data = entries[read_ptr];

endmodule
