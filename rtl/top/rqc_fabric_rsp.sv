// ============================================================================
// rqc_fabric_rsp.sv : fabric response port registers and credits
// ============================================================================

module rqc_fabric_rsp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fab_rsp_atom_valid,
  input  logic [7:0]  fab_rsp_atom_tag,
  input  logic [31:0] fab_rsp_atom_data,
  output logic        fab_rsp_atom_crd,
  input  logic        fab_rsp_rd_valid,
  input  logic [7:0]  fab_rsp_rd_tag,
  input  logic [31:0] fab_rsp_rd_word,
  output logic        fab_rsp_rd_crd,
  input  logic        vb_free,
  output logic        ratom_valid,
  output logic [7:0]  ratom_tag,
  output logic [31:0] ratom_data,
  output logic        rrd_valid,
  output logic [7:0]  rrd_tag,
  output logic [31:0] rrd_word
);

  // ---------------------------------------------------------------------------
  // Port registers, broadcast to every bank
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ratom_valid <= 1'b0;
      rrd_valid   <= 1'b0;
    end else begin
      ratom_valid <= fab_rsp_atom_valid;
      rrd_valid   <= fab_rsp_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    ratom_tag  <= fab_rsp_atom_tag;
    ratom_data <= fab_rsp_atom_data;
    rrd_tag    <= fab_rsp_rd_tag;
    rrd_word   <= fab_rsp_rd_word;
  end

  // ---------------------------------------------------------------------------
  // Atomic response credits
  // ---------------------------------------------------------------------------

  // The banks take a broadcast beat in every cycle, so an entry of the
  // 8-credit atomic queue is free as soon as its beat leaves the port
  // register, and no storage beyond that register is needed.
  rqc_credit_return #(
    .INITIAL (8)
  ) u_atom_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .free   (ratom_valid),
    .credit (fab_rsp_atom_crd)
  );

  // ---------------------------------------------------------------------------
  // Read response credits
  // ---------------------------------------------------------------------------

  // vb_free marks only places freed by an action, so the 8 initial credits
  // of the verdict buffer are sent from here.
  rqc_credit_return #(
    .INITIAL (8)
  ) u_rd_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .free   (vb_free),
    .credit (fab_rsp_rd_crd)
  );

endmodule
