// ============================================================================
// rqc_delay.sv : valid and data delay line
// ============================================================================

module rqc_delay #(
  parameter int WIDTH  = 8,
  parameter int STAGES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             busy
);

  logic [STAGES-1:0]            stage_valid;
  logic [STAGES-1:0][WIDTH-1:0] stage_data;

  // ---------------------------------------------------------------------------
  // Stages
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic             prior_valid;
    logic [WIDTH-1:0] prior_data;

    if (s == 0) begin : g_first
      assign prior_valid = in_valid;
      assign prior_data  = in_data;
    end else begin : g_next
      assign prior_valid = stage_valid[s-1];
      assign prior_data  = stage_data[s-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[s] <= 1'b0;
      end else begin
        stage_valid[s] <= prior_valid;
      end
    end

    rqc_hold_reg #(
      .WIDTH (WIDTH)
    ) u_data (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (prior_valid),
      .d       (prior_data),
      .q       (stage_data[s])
    );
  end

  assign out_valid = stage_valid[STAGES-1];
  assign out_data  = stage_data[STAGES-1];
  assign busy      = |stage_valid;

endmodule
