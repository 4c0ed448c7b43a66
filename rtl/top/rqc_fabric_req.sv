// ============================================================================
// rqc_fabric_req.sv : fabric request lanes from the bank row
// ============================================================================

module rqc_fabric_req (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       atom_valid,
  input  logic [3:0][5:0]  atom_entry,
  input  logic [3:0][45:0] atom_addr,
  output logic [3:0]       atom_crd,
  input  logic [3:0]       rd_valid,
  input  logic [3:0][5:0]  rd_entry,
  input  logic [3:0][45:0] rd_addr,
  input  logic [3:0]       rd_slot,
  output logic [3:0]       rd_crd,
  input  logic [3:0]       wr_valid,
  input  logic [3:0][40:0] wr_addr,
  input  logic [3:0][31:0] wr_seq,
  input  logic [3:0][6:0]  wr_line,
  output logic [3:0]       wr_crd,
  output logic             wr_want,
  output logic [6:0]       wr_grant_line,
  input  logic             wr_line_grant,
  output logic             fab_req_atom_valid,
  output logic [7:0]       fab_req_atom_tag,
  output logic [45:0]      fab_req_atom_addr,
  input  logic             fab_req_atom_crd,
  output logic             fab_req_rd_valid,
  output logic [7:0]       fab_req_rd_tag,
  output logic [45:0]      fab_req_rd_addr,
  output logic             fab_req_rd_slot,
  input  logic             fab_req_rd_crd,
  output logic             fab_req_wr_valid,
  output logic [40:0]      fab_req_wr_addr,
  output logic [31:0]      fab_req_wr_seq,
  input  logic             fab_req_wr_crd,
  output logic             busy
);

  localparam int ATOM_WIDTH = 52;
  localparam int RD_WIDTH   = 53;
  localparam int WR_WIDTH   = 80;

  logic [3:0][ATOM_WIDTH-1:0] atom_in;
  logic [3:0][RD_WIDTH-1:0]   rd_in;
  logic [3:0][WR_WIDTH-1:0]   wr_in;

  logic [1:0]                 atom_pair_valid;
  logic [1:0][ATOM_WIDTH:0]   atom_pair_data;
  logic [1:0]                 atom_pair_take;
  logic [1:0]                 rd_pair_valid;
  logic [1:0][RD_WIDTH:0]     rd_pair_data;
  logic [1:0]                 rd_pair_take;
  logic [1:0]                 wr_pair_valid;
  logic [1:0][WR_WIDTH:0]     wr_pair_data;
  logic [1:0]                 wr_pair_take;

  logic                       atom_crd_q;
  logic                       rd_crd_q;
  logic                       wr_crd_q;
  logic                       atom_want;
  logic                       atom_grant;
  logic [ATOM_WIDTH+1:0]      atom_grant_data;
  logic                       rd_want;
  logic                       rd_grant;
  logic [RD_WIDTH+1:0]        rd_grant_data;
  logic                       wr_grant;
  logic [WR_WIDTH+1:0]        wr_grant_data;
  logic                       wr_header_busy;

  logic                       lane_unused;

  for (genvar b = 0; b < 4; b++) begin : g_bank_in
    assign atom_in[b] = {atom_entry[b], atom_addr[b]};
    assign rd_in[b]   = {rd_entry[b], rd_addr[b], rd_slot[b]};
    assign wr_in[b]   = {wr_addr[b], wr_seq[b], wr_line[b]};
  end

  // ---------------------------------------------------------------------------
  // Spine stage, neighbouring banks merged per lane
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < 2; p++) begin : g_pair
    rqc_lane_pair #(
      .WIDTH (ATOM_WIDTH)
    ) u_atom (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (atom_valid[2*p +: 2]),
      .in_data   (atom_in[2*p +: 2]),
      .in_crd    (atom_crd[2*p +: 2]),
      .out_valid (atom_pair_valid[p]),
      .out_data  (atom_pair_data[p]),
      .out_take  (atom_pair_take[p])
    );

    rqc_lane_pair #(
      .WIDTH (RD_WIDTH)
    ) u_rd (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (rd_valid[2*p +: 2]),
      .in_data   (rd_in[2*p +: 2]),
      .in_crd    (rd_crd[2*p +: 2]),
      .out_valid (rd_pair_valid[p]),
      .out_data  (rd_pair_data[p]),
      .out_take  (rd_pair_take[p])
    );

    rqc_lane_pair #(
      .WIDTH (WR_WIDTH)
    ) u_wr (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (wr_valid[2*p +: 2]),
      .in_data   (wr_in[2*p +: 2]),
      .in_crd    (wr_crd[2*p +: 2]),
      .out_valid (wr_pair_valid[p]),
      .out_data  (wr_pair_data[p]),
      .out_take  (wr_pair_take[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Lane credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atom_crd_q <= 1'b0;
      rd_crd_q   <= 1'b0;
      wr_crd_q   <= 1'b0;
    end else begin
      atom_crd_q <= fab_req_atom_crd;
      rd_crd_q   <= fab_req_rd_crd;
      wr_crd_q   <= fab_req_wr_crd;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane arbiters
  // ---------------------------------------------------------------------------

  rqc_lane_arb #(
    .WIDTH (ATOM_WIDTH + 1)
  ) u_atom_arb (
    .clk        (clk),
    .rst_n      (rst_n),
    .pair_valid (atom_pair_valid),
    .pair_data  (atom_pair_data),
    .pair_take  (atom_pair_take),
    .lane_crd   (atom_crd_q),
    .hold       (1'b0),
    .want       (atom_want),
    .grant      (atom_grant),
    .grant_data (atom_grant_data)
  );

  rqc_lane_arb #(
    .WIDTH (RD_WIDTH + 1)
  ) u_rd_arb (
    .clk        (clk),
    .rst_n      (rst_n),
    .pair_valid (rd_pair_valid),
    .pair_data  (rd_pair_data),
    .pair_take  (rd_pair_take),
    .lane_crd   (rd_crd_q),
    .hold       (1'b0),
    .want       (rd_want),
    .grant      (rd_grant),
    .grant_data (rd_grant_data)
  );

  // A slot write needs the line read as well, which DRS line reads share.
  rqc_lane_arb #(
    .WIDTH (WR_WIDTH + 1)
  ) u_wr_arb (
    .clk        (clk),
    .rst_n      (rst_n),
    .pair_valid (wr_pair_valid),
    .pair_data  (wr_pair_data),
    .pair_take  (wr_pair_take),
    .lane_crd   (wr_crd_q),
    .hold       (!wr_line_grant),
    .want       (wr_want),
    .grant      (wr_grant),
    .grant_data (wr_grant_data)
  );

  assign wr_grant_line = wr_grant_data[6:0];

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  // The tag is the bank above the tracker entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_req_atom_valid <= 1'b0;
      fab_req_rd_valid   <= 1'b0;
    end else begin
      fab_req_atom_valid <= atom_grant;
      fab_req_rd_valid   <= rd_grant;
    end
  end

  rqc_hold_reg #(
    .WIDTH (54)
  ) u_atom_port (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (atom_grant),
    .d       (atom_grant_data),
    .q       ({fab_req_atom_tag, fab_req_atom_addr})
  );

  rqc_hold_reg #(
    .WIDTH (55)
  ) u_rd_port (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (rd_grant),
    .d       (rd_grant_data),
    .q       ({fab_req_rd_tag, fab_req_rd_addr, fab_req_rd_slot})
  );

  // The slot data stands in the line-data partition's output register 3
  // cycles after the line read, so the header passes the grant register and
  // three more stages, the last being the port register.
  rqc_delay #(
    .WIDTH  (73),
    .STAGES (4)
  ) u_wr_header (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (wr_grant),
    .in_data   (wr_grant_data[79:7]),
    .out_valid (fab_req_wr_valid),
    .out_data  ({fab_req_wr_addr, fab_req_wr_seq}),
    .busy      (wr_header_busy)
  );

  // ---------------------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------------------

  // Fetch-adds and reads are left out, because each belongs to a tracker
  // entry that the bank counts until its response is judged, or to a kept
  // slot, which does not count. A slot write leaves its entry when it is
  // sent.
  assign busy = |wr_pair_valid || wr_header_busy;

  // Slot writes carry no tag, and the arbiters' want flags of the other lanes
  // are not needed.
  assign lane_unused = ^{wr_grant_data[81:80], atom_want, rd_want};

endmodule
