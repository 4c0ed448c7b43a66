// ============================================================================
// rqc_top_reset.sv : reset synchronizers and core reset fan-out
// ============================================================================

module rqc_top_reset (
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       test_mode,
  output logic [3:0] bank_rst_n,
  output logic       linedata_rst_n,
  output logic       ingress_rst_n,
  output logic       answer_rst_n,
  output logic       fabric_req_rst_n,
  output logic       fabric_rsp_rst_n,
  output logic       register_rst_n,
  output logic       apb_rst_n
);

  logic core_rst_n;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  rqc_reset_sync u_core_sync (
    .clk        (clk),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  rqc_reset_sync u_apb_sync (
    .clk        (pclk),
    .arst_n     (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Core reset fan-out
  // ---------------------------------------------------------------------------

  // Every destination gets exactly one flop stage, so all of them leave reset
  // in the same cycle and the first credits meet counters that are running.
  always_ff @(posedge clk) begin
    bank_rst_n       <= {4{core_rst_n}};
    linedata_rst_n   <= core_rst_n;
    ingress_rst_n    <= core_rst_n;
    answer_rst_n     <= core_rst_n;
    fabric_req_rst_n <= core_rst_n;
    fabric_rsp_rst_n <= core_rst_n;
    register_rst_n   <= core_rst_n;
  end

endmodule
