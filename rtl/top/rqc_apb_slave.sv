// ============================================================================
// rqc_apb_slave.sv : APB3 slave and request side of handshake
// ============================================================================

module rqc_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_rst_n,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_error,
  output logic        request,
  output logic [9:0]  request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata
);

  logic ack_sync;
  logic core_running;
  logic access;
  logic start;
  logic finish;
  logic reject;
  logic addr_unused;

  // ---------------------------------------------------------------------------
  // Synchronizers from clk
  // ---------------------------------------------------------------------------

  rqc_sync2 u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  // This synchronizer keeps running through presetn, so that the first
  // access after an APB reset alone sees the core as it is.
  rqc_sync2 u_core_reset_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------

  // A new request waits until the acknowledge of the previous one has fallen.
  // An access that finds the core in reset, or sees it enter reset while the
  // request is up, ends at once with PSLVERR.
  assign access = apb_psel && apb_penable && !apb_pready;
  assign start  = access && core_running && !request && !ack_sync;
  assign finish = request && ack_sync;
  assign reject = access && !core_running;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= finish || reject;
      apb_pslverr <= reject || (finish && core_error);
      if (start) begin
        request <= 1'b1;
      end else if (finish || reject) begin
        request <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Held address, data and read data
  // ---------------------------------------------------------------------------

  rqc_hold_reg #(
    .WIDTH (43)
  ) u_request_hold (
    .clk     (pclk),
    .scan_en (scan_en),
    .load    (start),
    .d       ({apb_paddr[11:2], apb_pwrite, apb_pwdata}),
    .q       ({request_addr, request_write, request_wdata})
  );

  rqc_hold_reg #(
    .WIDTH (32)
  ) u_read_hold (
    .clk     (pclk),
    .scan_en (scan_en),
    .load    (finish || reject),
    .d       (reject ? 32'd0 : core_rdata),
    .q       (apb_prdata)
  );

  // byte lanes are not selectable
  assign addr_unused = ^apb_paddr[1:0];

endmodule
