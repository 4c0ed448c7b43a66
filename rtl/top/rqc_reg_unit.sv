// ============================================================================
// rqc_reg_unit.sv : core registers, bank access and event counters
// ============================================================================

module rqc_reg_unit (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            request,
  input  logic [9:0]      request_addr,
  input  logic            request_write,
  input  logic [31:0]     request_wdata,
  output logic            ack,
  output logic [31:0]     response_rdata,
  output logic            response_error,
  output logic [3:0]      cfg_valid,
  output logic            cfg_write,
  output logic [3:0]      cfg_addr,
  output logic [31:0]     cfg_wdata,
  input  logic [3:0]      cfg_ack,
  input  logic [3:0][31:0] cfg_rdata,
  input  logic [3:0]      ev_overrun,
  input  logic [3:0]      ev_decode,
  input  logic [1:0]      top_decode_error,
  input  logic [3:0]      st_idle,
  input  logic            top_busy,
  output logic            window_en,
  output logic [36:0]     window_base,
  output logic            sb_irq,
  output logic            sb_idle
);

  localparam logic [31:0] ID_VALUE = 32'h5251_4301;

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_EXEC,
    ST_BANK,
    ST_DONE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        wait_low;
  logic        abandoned;
  logic        start;
  logic [9:0]  access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        is_global;
  logic        is_bank;
  logic [1:0]  access_bank;
  logic [1:0]  pending_bank;
  logic        bank_answer;
  logic        global_done;
  logic        respond;
  logic        complete;
  logic [31:0] global_rdata;
  logic [31:0] next_rdata;
  logic        next_error;
  logic        write_global;

  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [15:0] overrun_count;
  logic [15:0] decode_count;
  logic [3:0]  overrun_event;
  logic [5:0]  decode_event;
  logic [3:0]  bank_idle;
  logic        top_busy_q;
  logic [2:0]  overrun_sum;
  logic [2:0]  decode_sum;
  logic [16:0] overrun_next;
  logic [16:0] decode_next;
  logic        clear_overrun;
  logic        clear_decode;

  // ---------------------------------------------------------------------------
  // Handshake from the APB clock
  // ---------------------------------------------------------------------------

  rqc_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // wait_low comes out of reset set, so a request that was already up when
  // the core left reset is never answered.
  assign start = state == ST_IDLE && request_sync && !wait_low;

  // The request fields are stable while the request is up, and it has been up
  // for two clk edges before request_sync rises.
  rqc_hold_reg #(
    .WIDTH (43)
  ) u_access_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (start),
    .d       ({request_addr, request_write, request_wdata}),
    .q       ({access_addr, access_write, access_wdata})
  );

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  assign is_global    = access_addr[9:4] == 6'h00 && access_addr[3:0] <= 4'h8;
  assign is_bank      = access_addr[9:6] == 4'h1 && access_addr[3:0] <= 4'h6;
  assign access_bank  = access_addr[5:4];
  assign write_global = state == ST_EXEC && is_global && access_write;

  always_comb begin
    case (access_addr[3:0])
      4'h0:    global_rdata = ID_VALUE;
      4'h1:    global_rdata = {31'd0, window_en};
      4'h2:    global_rdata = {window_base[16:0], 15'd0};
      4'h3:    global_rdata = {12'd0, window_base[36:17]};
      4'h4:    global_rdata = {30'd0, irq_status};
      4'h5:    global_rdata = {30'd0, irq_enable};
      4'h6:    global_rdata = {16'd0, overrun_count};
      4'h7:    global_rdata = {16'd0, decode_count};
      4'h8:    global_rdata = {31'd0, sb_idle};
      default: global_rdata = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  assign bank_answer = state == ST_BANK && cfg_ack[pending_bank];
  assign global_done = state == ST_EXEC && !is_bank;
  assign complete    = bank_answer || global_done;
  assign respond     = complete && request_sync && !abandoned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= ST_IDLE;
      wait_low  <= 1'b1;
      abandoned <= 1'b0;
      ack       <= 1'b0;
      cfg_valid <= '0;
    end else begin
      cfg_valid <= '0;
      if (!request_sync) begin
        wait_low <= 1'b0;
      end
      case (state)
        ST_IDLE: begin
          abandoned <= 1'b0;
          if (start) begin
            state <= ST_EXEC;
          end
        end
        ST_EXEC: begin
          if (!request_sync) begin
            abandoned <= 1'b1;
          end
          if (is_bank) begin
            cfg_valid[access_bank] <= 1'b1;
            state                  <= ST_BANK;
          end else if (respond) begin
            ack   <= 1'b1;
            state <= ST_DONE;
          end else begin
            state <= ST_IDLE;
          end
        end
        ST_BANK: begin
          if (!request_sync) begin
            abandoned <= 1'b1;
          end
          if (respond) begin
            ack   <= 1'b1;
            state <= ST_DONE;
          end else if (complete) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          if (!request_sync) begin
            ack   <= 1'b0;
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Bank access fields and response
  // ---------------------------------------------------------------------------

  rqc_hold_reg #(
    .WIDTH (39)
  ) u_cfg_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (state == ST_EXEC && is_bank),
    .d       ({access_bank, access_write, access_addr[3:0], access_wdata}),
    .q       ({pending_bank, cfg_write, cfg_addr, cfg_wdata})
  );

  always_comb begin
    if (bank_answer) begin
      next_rdata = cfg_rdata[pending_bank];
      next_error = 1'b0;
    end else if (is_global && !access_write) begin
      next_rdata = global_rdata;
      next_error = 1'b0;
    end else begin
      next_rdata = 32'd0;
      next_error = !is_global;
    end
  end

  rqc_hold_reg #(
    .WIDTH (33)
  ) u_response_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (respond),
    .d       ({next_error, next_rdata}),
    .q       ({response_error, response_rdata})
  );

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_en   <= 1'b0;
      window_base <= '0;
      irq_enable  <= '0;
    end else if (write_global) begin
      case (access_addr[3:0])
        4'h1:    window_en          <= access_wdata[0];
        4'h2:    window_base[16:0]  <= access_wdata[31:15];
        4'h3:    window_base[36:17] <= access_wdata[19:0];
        4'h5:    irq_enable         <= access_wdata[1:0];
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters and interrupt
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_event <= '0;
      decode_event  <= '0;
      bank_idle     <= '0;
      top_busy_q    <= 1'b1;
    end else begin
      overrun_event <= ev_overrun;
      decode_event  <= {top_decode_error, ev_decode};
      bank_idle     <= st_idle;
      top_busy_q    <= top_busy;
    end
  end

  // The event counts of a cycle are summed into a register of their own, so
  // the saturating counters start from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_sum <= '0;
      decode_sum  <= '0;
    end else begin
      overrun_sum <= 3'(overrun_event[0]) + 3'(overrun_event[1]) + 3'(overrun_event[2])
                   + 3'(overrun_event[3]);
      decode_sum  <= 3'(decode_event[0]) + 3'(decode_event[1]) + 3'(decode_event[2])
                   + 3'(decode_event[3]) + 3'(decode_event[4]) + 3'(decode_event[5]);
    end
  end

  assign clear_overrun = write_global && access_addr[3:0] == 4'h6;
  assign clear_decode  = write_global && access_addr[3:0] == 4'h7;
  assign overrun_next  = {1'b0, overrun_count} + 17'(overrun_sum);
  assign decode_next   = {1'b0, decode_count} + 17'(decode_sum);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_count <= '0;
      decode_count  <= '0;
      irq_status    <= '0;
      sb_irq        <= 1'b0;
      sb_idle       <= 1'b0;
    end else begin
      if (clear_overrun) begin
        overrun_count <= 16'(overrun_sum);
      end else begin
        overrun_count <= overrun_next[16] ? 16'hFFFF : overrun_next[15:0];
      end
      if (clear_decode) begin
        decode_count <= 16'(decode_sum);
      end else begin
        decode_count <= decode_next[16] ? 16'hFFFF : decode_next[15:0];
      end
      if (write_global && access_addr[3:0] == 4'h4) begin
        irq_status <= (irq_status & ~access_wdata[1:0]) | {decode_sum != '0, overrun_sum != '0};
      end else begin
        irq_status <= irq_status | {decode_sum != '0, overrun_sum != '0};
      end
      sb_irq  <= |(irq_status & irq_enable);
      sb_idle <= &bank_idle && !top_busy_q;
    end
  end

endmodule
