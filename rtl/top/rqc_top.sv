// ============================================================================
// rqc_top.sv : Sodalite-RQC remote queue converter
// ============================================================================

module rqc_top (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         m2s_req_valid,
  input  logic [3:0]   m2s_req_opcode,
  input  logic [45:0]  m2s_req_addr,
  input  logic [15:0]  m2s_req_tag,
  output logic         m2s_req_crd,
  input  logic         m2s_rwd_valid,
  input  logic [3:0]   m2s_rwd_opcode,
  input  logic [45:0]  m2s_rwd_addr,
  input  logic [15:0]  m2s_rwd_tag,
  input  logic [511:0] m2s_rwd_data,
  output logic         m2s_rwd_crd,
  output logic         s2m_ndr_valid,
  output logic [2:0]   s2m_ndr_opcode,
  output logic [15:0]  s2m_ndr_tag,
  input  logic         s2m_ndr_crd,
  output logic         s2m_drs_valid,
  output logic [2:0]   s2m_drs_opcode,
  output logic [15:0]  s2m_drs_tag,
  output logic [1:0]   s2m_drs_meta,
  output logic [511:0] s2m_drs_data,
  input  logic         s2m_drs_crd,

  output logic         fab_req_atom_valid,
  output logic [7:0]   fab_req_atom_tag,
  output logic [45:0]  fab_req_atom_addr,
  input  logic         fab_req_atom_crd,
  output logic         fab_req_rd_valid,
  output logic [7:0]   fab_req_rd_tag,
  output logic [45:0]  fab_req_rd_addr,
  output logic         fab_req_rd_slot,
  input  logic         fab_req_rd_crd,
  output logic         fab_req_wr_valid,
  output logic [40:0]  fab_req_wr_addr,
  output logic [31:0]  fab_req_wr_seq,
  output logic [511:0] fab_req_wr_data,
  input  logic         fab_req_wr_crd,
  input  logic         fab_rsp_atom_valid,
  input  logic [7:0]   fab_rsp_atom_tag,
  input  logic [31:0]  fab_rsp_atom_data,
  output logic         fab_rsp_atom_crd,
  input  logic         fab_rsp_rd_valid,
  input  logic [7:0]   fab_rsp_rd_tag,
  input  logic [31:0]  fab_rsp_rd_word,
  input  logic [511:0] fab_rsp_rd_data,
  output logic         fab_rsp_rd_crd,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         sb_irq,
  output logic         sb_idle
);

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  // resets
  logic [3:0]        bank_rst_n;
  logic              linedata_rst_n;
  logic              ingress_rst_n;
  logic              answer_rst_n;
  logic              fabric_req_rst_n;
  logic              fabric_rsp_rst_n;
  logic              register_rst_n;
  logic              apb_rst_n;

  // register access
  logic              request;
  logic [9:0]        request_addr;
  logic              request_write;
  logic [31:0]       request_wdata;
  logic              core_ack;
  logic [31:0]       core_rdata;
  logic              core_error;
  logic              window_en;
  logic [36:0]       window_base;

  // bank row
  logic [3:0]        op_valid;
  logic [3:0]        op_load;
  logic [3:0][6:0]   op_queue;
  logic [3:0][15:0]  op_tag;
  logic [3:0][6:0]   op_line;
  logic [3:0]        op_store_crd;
  logic [3:0]        op_load_crd;
  logic [3:0]        cfg_valid;
  logic              cfg_write;
  logic [3:0]        cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [3:0]        cfg_ack;
  logic [3:0][31:0]  cfg_rdata;
  logic [3:0]        atom_valid;
  logic [3:0][5:0]   atom_entry;
  logic [3:0][45:0]  atom_addr;
  logic [3:0]        atom_crd;
  logic [3:0]        rd_valid;
  logic [3:0][5:0]   rd_entry;
  logic [3:0][45:0]  rd_addr;
  logic [3:0]        rd_slot;
  logic [3:0]        rd_crd;
  logic [3:0]        wr_valid;
  logic [3:0][40:0]  wr_addr;
  logic [3:0][31:0]  wr_seq;
  logic [3:0][6:0]   wr_line;
  logic [3:0]        wr_crd;
  logic              ratom_valid;
  logic [7:0]        ratom_tag;
  logic [31:0]       ratom_data;
  logic              rrd_valid;
  logic [7:0]        rrd_tag;
  logic [31:0]       rrd_word;
  logic [3:0]        vd_valid;
  logic [3:0]        vd_keep;
  logic [3:0]        vd_now;
  logic [3:0][5:0]   vd_entry;
  logic [3:0][15:0]  vd_tag;
  logic [3:0]        pk_valid;
  logic [5:0]        pk_entry;
  logic [1:0]        pk_result;
  logic [6:0]        pk_line;
  logic [3:0]        an_valid;
  logic [3:0][2:0]   an_kind;
  logic [3:0][15:0]  an_tag;
  logic [3:0][6:0]   an_line;
  logic [3:0]        an_crd;
  logic [3:0]        ev_overrun;
  logic [3:0]        ev_decode;
  logic [3:0]        st_idle;

  // line-data partition
  logic              wl_valid;
  logic [6:0]        wl_line;
  logic              action_valid;
  logic [1:0]        action;
  logic              park_valid;
  logic              park_ok;
  logic [6:0]        park_line;
  logic              vb_free;
  logic              lr_valid;
  logic [6:0]        lr_line;
  logic              lr_dest;
  logic              dz_valid;
  logic              fr_valid;
  logic [6:0]        fr_line;

  // between the top's own units
  logic              local_req_push;
  logic              local_req_error;
  logic [15:0]       local_req_tag;
  logic              local_req_ready;
  logic              local_rwd_push;
  logic [15:0]       local_rwd_tag;
  logic [6:0]        local_rwd_line;
  logic              local_rwd_ready;
  logic [1:0]        top_decode_error;
  logic              wr_want;
  logic [6:0]        wr_grant_line;
  logic              wr_line_grant;
  logic              ingress_busy;
  logic              answer_busy;
  logic              fabric_req_busy;

  logic              scan_unused;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  rqc_top_reset u_reset (
    .clk              (clk),
    .pclk             (pclk),
    .rst_n            (rst_n),
    .presetn          (presetn),
    .test_mode        (test_mode),
    .bank_rst_n       (bank_rst_n),
    .linedata_rst_n   (linedata_rst_n),
    .ingress_rst_n    (ingress_rst_n),
    .answer_rst_n     (answer_rst_n),
    .fabric_req_rst_n (fabric_req_rst_n),
    .fabric_rsp_rst_n (fabric_rsp_rst_n),
    .register_rst_n   (register_rst_n),
    .apb_rst_n        (apb_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  rqc_apb_slave u_apb (
    .pclk          (pclk),
    .rst_n         (apb_rst_n),
    .scan_en       (scan_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .core_rst_n    (register_rst_n),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .core_error    (core_error),
    .request       (request),
    .request_addr  (request_addr),
    .request_write (request_write),
    .request_wdata (request_wdata)
  );

  rqc_reg_unit u_registers (
    .clk              (clk),
    .rst_n            (register_rst_n),
    .scan_en          (scan_en),
    .request          (request),
    .request_addr     (request_addr),
    .request_write    (request_write),
    .request_wdata    (request_wdata),
    .ack              (core_ack),
    .response_rdata   (core_rdata),
    .response_error   (core_error),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .ev_overrun       (ev_overrun),
    .ev_decode        (ev_decode),
    .top_decode_error (top_decode_error),
    .st_idle          (st_idle),
    .top_busy         (ingress_busy || answer_busy || fabric_req_busy),
    .window_en        (window_en),
    .window_base      (window_base),
    .sb_irq           (sb_irq),
    .sb_idle          (sb_idle)
  );

  // ---------------------------------------------------------------------------
  // Host requests
  // ---------------------------------------------------------------------------

  rqc_ingress u_ingress (
    .clk             (clk),
    .rst_n           (ingress_rst_n),
    .scan_en         (scan_en),
    .m2s_req_valid   (m2s_req_valid),
    .m2s_req_opcode  (m2s_req_opcode),
    .m2s_req_addr    (m2s_req_addr),
    .m2s_req_tag     (m2s_req_tag),
    .m2s_req_crd     (m2s_req_crd),
    .m2s_rwd_valid   (m2s_rwd_valid),
    .m2s_rwd_opcode  (m2s_rwd_opcode),
    .m2s_rwd_addr    (m2s_rwd_addr),
    .m2s_rwd_tag     (m2s_rwd_tag),
    .m2s_rwd_crd     (m2s_rwd_crd),
    .window_en       (window_en),
    .window_base     (window_base),
    .wl_valid        (wl_valid),
    .wl_line         (wl_line),
    .op_valid        (op_valid),
    .op_load         (op_load),
    .op_queue        (op_queue),
    .op_tag          (op_tag),
    .op_line         (op_line),
    .op_store_crd    (op_store_crd),
    .op_load_crd     (op_load_crd),
    .local_req_push  (local_req_push),
    .local_req_error (local_req_error),
    .local_req_tag   (local_req_tag),
    .local_req_ready (local_req_ready),
    .local_rwd_push  (local_rwd_push),
    .local_rwd_tag   (local_rwd_tag),
    .local_rwd_line  (local_rwd_line),
    .local_rwd_ready (local_rwd_ready),
    .decode_error    (top_decode_error),
    .busy            (ingress_busy)
  );

  // ---------------------------------------------------------------------------
  // Host answers
  // ---------------------------------------------------------------------------

  rqc_answer_unit u_answers (
    .clk             (clk),
    .rst_n           (answer_rst_n),
    .scan_en         (scan_en),
    .an_valid        (an_valid),
    .an_kind         (an_kind),
    .an_tag          (an_tag),
    .an_line         (an_line),
    .an_crd          (an_crd),
    .local_req_push  (local_req_push),
    .local_req_error (local_req_error),
    .local_req_tag   (local_req_tag),
    .local_req_ready (local_req_ready),
    .local_rwd_push  (local_rwd_push),
    .local_rwd_tag   (local_rwd_tag),
    .local_rwd_line  (local_rwd_line),
    .local_rwd_ready (local_rwd_ready),
    .vd_valid        (vd_valid),
    .vd_keep         (vd_keep),
    .vd_now          (vd_now),
    .vd_entry        (vd_entry),
    .vd_tag          (vd_tag),
    .pk_valid        (pk_valid),
    .pk_entry        (pk_entry),
    .pk_result       (pk_result),
    .pk_line         (pk_line),
    .action_valid    (action_valid),
    .action          (action),
    .park_valid      (park_valid),
    .park_ok         (park_ok),
    .park_line       (park_line),
    .lr_valid        (lr_valid),
    .lr_line         (lr_line),
    .lr_dest         (lr_dest),
    .dz_valid        (dz_valid),
    .fr_valid        (fr_valid),
    .fr_line         (fr_line),
    .wr_want         (wr_want),
    .wr_line         (wr_grant_line),
    .wr_line_grant   (wr_line_grant),
    .s2m_ndr_valid   (s2m_ndr_valid),
    .s2m_ndr_opcode  (s2m_ndr_opcode),
    .s2m_ndr_tag     (s2m_ndr_tag),
    .s2m_ndr_crd     (s2m_ndr_crd),
    .s2m_drs_valid   (s2m_drs_valid),
    .s2m_drs_opcode  (s2m_drs_opcode),
    .s2m_drs_tag     (s2m_drs_tag),
    .s2m_drs_meta    (s2m_drs_meta),
    .s2m_drs_crd     (s2m_drs_crd),
    .busy            (answer_busy)
  );

  // ---------------------------------------------------------------------------
  // Fabric requests and responses
  // ---------------------------------------------------------------------------

  rqc_fabric_req u_fabric_req (
    .clk                (clk),
    .rst_n              (fabric_req_rst_n),
    .scan_en            (scan_en),
    .atom_valid         (atom_valid),
    .atom_entry         (atom_entry),
    .atom_addr          (atom_addr),
    .atom_crd           (atom_crd),
    .rd_valid           (rd_valid),
    .rd_entry           (rd_entry),
    .rd_addr            (rd_addr),
    .rd_slot            (rd_slot),
    .rd_crd             (rd_crd),
    .wr_valid           (wr_valid),
    .wr_addr            (wr_addr),
    .wr_seq             (wr_seq),
    .wr_line            (wr_line),
    .wr_crd             (wr_crd),
    .wr_want            (wr_want),
    .wr_grant_line      (wr_grant_line),
    .wr_line_grant      (wr_line_grant),
    .fab_req_atom_valid (fab_req_atom_valid),
    .fab_req_atom_tag   (fab_req_atom_tag),
    .fab_req_atom_addr  (fab_req_atom_addr),
    .fab_req_atom_crd   (fab_req_atom_crd),
    .fab_req_rd_valid   (fab_req_rd_valid),
    .fab_req_rd_tag     (fab_req_rd_tag),
    .fab_req_rd_addr    (fab_req_rd_addr),
    .fab_req_rd_slot    (fab_req_rd_slot),
    .fab_req_rd_crd     (fab_req_rd_crd),
    .fab_req_wr_valid   (fab_req_wr_valid),
    .fab_req_wr_addr    (fab_req_wr_addr),
    .fab_req_wr_seq     (fab_req_wr_seq),
    .fab_req_wr_crd     (fab_req_wr_crd),
    .busy               (fabric_req_busy)
  );

  rqc_fabric_rsp u_fabric_rsp (
    .clk                (clk),
    .rst_n              (fabric_rsp_rst_n),
    .fab_rsp_atom_valid (fab_rsp_atom_valid),
    .fab_rsp_atom_tag   (fab_rsp_atom_tag),
    .fab_rsp_atom_data  (fab_rsp_atom_data),
    .fab_rsp_atom_crd   (fab_rsp_atom_crd),
    .fab_rsp_rd_valid   (fab_rsp_rd_valid),
    .fab_rsp_rd_tag     (fab_rsp_rd_tag),
    .fab_rsp_rd_word    (fab_rsp_rd_word),
    .fab_rsp_rd_crd     (fab_rsp_rd_crd),
    .vb_free            (vb_free),
    .ratom_valid        (ratom_valid),
    .ratom_tag          (ratom_tag),
    .ratom_data         (ratom_data),
    .rrd_valid          (rrd_valid),
    .rrd_tag            (rrd_tag),
    .rrd_word           (rrd_word)
  );

  // ---------------------------------------------------------------------------
  // Bank row
  // ---------------------------------------------------------------------------

  rqc_bank u_bank0 (
    .clk          (clk),
    .rst_n        (bank_rst_n[0]),
    .bank_id      (2'd0),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[0]),
    .scan_out     (scan_out[0]),
    .op_valid     (op_valid[0]),
    .op_load      (op_load[0]),
    .op_queue     (op_queue[0]),
    .op_tag       (op_tag[0]),
    .op_line      (op_line[0]),
    .op_store_crd (op_store_crd[0]),
    .op_load_crd  (op_load_crd[0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[0]),
    .cfg_rdata    (cfg_rdata[0]),
    .atom_valid   (atom_valid[0]),
    .atom_entry   (atom_entry[0]),
    .atom_addr    (atom_addr[0]),
    .atom_crd     (atom_crd[0]),
    .rd_valid     (rd_valid[0]),
    .rd_entry     (rd_entry[0]),
    .rd_addr      (rd_addr[0]),
    .rd_slot      (rd_slot[0]),
    .rd_crd       (rd_crd[0]),
    .wr_valid     (wr_valid[0]),
    .wr_addr      (wr_addr[0]),
    .wr_seq       (wr_seq[0]),
    .wr_line      (wr_line[0]),
    .wr_crd       (wr_crd[0]),
    .ratom_valid  (ratom_valid),
    .ratom_tag    (ratom_tag),
    .ratom_data   (ratom_data),
    .rrd_valid    (rrd_valid),
    .rrd_tag      (rrd_tag),
    .rrd_word     (rrd_word),
    .vd_valid     (vd_valid[0]),
    .vd_keep      (vd_keep[0]),
    .vd_now       (vd_now[0]),
    .vd_entry     (vd_entry[0]),
    .vd_tag       (vd_tag[0]),
    .pk_valid     (pk_valid[0]),
    .pk_entry     (pk_entry),
    .pk_result    (pk_result),
    .pk_line      (pk_line),
    .an_valid     (an_valid[0]),
    .an_kind      (an_kind[0]),
    .an_tag       (an_tag[0]),
    .an_line      (an_line[0]),
    .an_crd       (an_crd[0]),
    .ev_overrun   (ev_overrun[0]),
    .ev_decode    (ev_decode[0]),
    .st_idle      (st_idle[0])
  );

  rqc_bank u_bank1 (
    .clk          (clk),
    .rst_n        (bank_rst_n[1]),
    .bank_id      (2'd1),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[1]),
    .scan_out     (scan_out[1]),
    .op_valid     (op_valid[1]),
    .op_load      (op_load[1]),
    .op_queue     (op_queue[1]),
    .op_tag       (op_tag[1]),
    .op_line      (op_line[1]),
    .op_store_crd (op_store_crd[1]),
    .op_load_crd  (op_load_crd[1]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[1]),
    .cfg_rdata    (cfg_rdata[1]),
    .atom_valid   (atom_valid[1]),
    .atom_entry   (atom_entry[1]),
    .atom_addr    (atom_addr[1]),
    .atom_crd     (atom_crd[1]),
    .rd_valid     (rd_valid[1]),
    .rd_entry     (rd_entry[1]),
    .rd_addr      (rd_addr[1]),
    .rd_slot      (rd_slot[1]),
    .rd_crd       (rd_crd[1]),
    .wr_valid     (wr_valid[1]),
    .wr_addr      (wr_addr[1]),
    .wr_seq       (wr_seq[1]),
    .wr_line      (wr_line[1]),
    .wr_crd       (wr_crd[1]),
    .ratom_valid  (ratom_valid),
    .ratom_tag    (ratom_tag),
    .ratom_data   (ratom_data),
    .rrd_valid    (rrd_valid),
    .rrd_tag      (rrd_tag),
    .rrd_word     (rrd_word),
    .vd_valid     (vd_valid[1]),
    .vd_keep      (vd_keep[1]),
    .vd_now       (vd_now[1]),
    .vd_entry     (vd_entry[1]),
    .vd_tag       (vd_tag[1]),
    .pk_valid     (pk_valid[1]),
    .pk_entry     (pk_entry),
    .pk_result    (pk_result),
    .pk_line      (pk_line),
    .an_valid     (an_valid[1]),
    .an_kind      (an_kind[1]),
    .an_tag       (an_tag[1]),
    .an_line      (an_line[1]),
    .an_crd       (an_crd[1]),
    .ev_overrun   (ev_overrun[1]),
    .ev_decode    (ev_decode[1]),
    .st_idle      (st_idle[1])
  );

  rqc_bank u_bank2 (
    .clk          (clk),
    .rst_n        (bank_rst_n[2]),
    .bank_id      (2'd2),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[2]),
    .scan_out     (scan_out[2]),
    .op_valid     (op_valid[2]),
    .op_load      (op_load[2]),
    .op_queue     (op_queue[2]),
    .op_tag       (op_tag[2]),
    .op_line      (op_line[2]),
    .op_store_crd (op_store_crd[2]),
    .op_load_crd  (op_load_crd[2]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[2]),
    .cfg_rdata    (cfg_rdata[2]),
    .atom_valid   (atom_valid[2]),
    .atom_entry   (atom_entry[2]),
    .atom_addr    (atom_addr[2]),
    .atom_crd     (atom_crd[2]),
    .rd_valid     (rd_valid[2]),
    .rd_entry     (rd_entry[2]),
    .rd_addr      (rd_addr[2]),
    .rd_slot      (rd_slot[2]),
    .rd_crd       (rd_crd[2]),
    .wr_valid     (wr_valid[2]),
    .wr_addr      (wr_addr[2]),
    .wr_seq       (wr_seq[2]),
    .wr_line      (wr_line[2]),
    .wr_crd       (wr_crd[2]),
    .ratom_valid  (ratom_valid),
    .ratom_tag    (ratom_tag),
    .ratom_data   (ratom_data),
    .rrd_valid    (rrd_valid),
    .rrd_tag      (rrd_tag),
    .rrd_word     (rrd_word),
    .vd_valid     (vd_valid[2]),
    .vd_keep      (vd_keep[2]),
    .vd_now       (vd_now[2]),
    .vd_entry     (vd_entry[2]),
    .vd_tag       (vd_tag[2]),
    .pk_valid     (pk_valid[2]),
    .pk_entry     (pk_entry),
    .pk_result    (pk_result),
    .pk_line      (pk_line),
    .an_valid     (an_valid[2]),
    .an_kind      (an_kind[2]),
    .an_tag       (an_tag[2]),
    .an_line      (an_line[2]),
    .an_crd       (an_crd[2]),
    .ev_overrun   (ev_overrun[2]),
    .ev_decode    (ev_decode[2]),
    .st_idle      (st_idle[2])
  );

  rqc_bank u_bank3 (
    .clk          (clk),
    .rst_n        (bank_rst_n[3]),
    .bank_id      (2'd3),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3]),
    .scan_out     (scan_out[3]),
    .op_valid     (op_valid[3]),
    .op_load      (op_load[3]),
    .op_queue     (op_queue[3]),
    .op_tag       (op_tag[3]),
    .op_line      (op_line[3]),
    .op_store_crd (op_store_crd[3]),
    .op_load_crd  (op_load_crd[3]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[3]),
    .cfg_rdata    (cfg_rdata[3]),
    .atom_valid   (atom_valid[3]),
    .atom_entry   (atom_entry[3]),
    .atom_addr    (atom_addr[3]),
    .atom_crd     (atom_crd[3]),
    .rd_valid     (rd_valid[3]),
    .rd_entry     (rd_entry[3]),
    .rd_addr      (rd_addr[3]),
    .rd_slot      (rd_slot[3]),
    .rd_crd       (rd_crd[3]),
    .wr_valid     (wr_valid[3]),
    .wr_addr      (wr_addr[3]),
    .wr_seq       (wr_seq[3]),
    .wr_line      (wr_line[3]),
    .wr_crd       (wr_crd[3]),
    .ratom_valid  (ratom_valid),
    .ratom_tag    (ratom_tag),
    .ratom_data   (ratom_data),
    .rrd_valid    (rrd_valid),
    .rrd_tag      (rrd_tag),
    .rrd_word     (rrd_word),
    .vd_valid     (vd_valid[3]),
    .vd_keep      (vd_keep[3]),
    .vd_now       (vd_now[3]),
    .vd_entry     (vd_entry[3]),
    .vd_tag       (vd_tag[3]),
    .pk_valid     (pk_valid[3]),
    .pk_entry     (pk_entry),
    .pk_result    (pk_result),
    .pk_line      (pk_line),
    .an_valid     (an_valid[3]),
    .an_kind      (an_kind[3]),
    .an_tag       (an_tag[3]),
    .an_line      (an_line[3]),
    .an_crd       (an_crd[3]),
    .ev_overrun   (ev_overrun[3]),
    .ev_decode    (ev_decode[3]),
    .st_idle      (st_idle[3])
  );

  // ---------------------------------------------------------------------------
  // Line-data partition
  // ---------------------------------------------------------------------------

  rqc_linedata u_linedata (
    .clk              (clk),
    .rst_n            (linedata_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .m2s_rwd_valid    (m2s_rwd_valid),
    .m2s_rwd_data     (m2s_rwd_data),
    .wl_valid         (wl_valid),
    .wl_line          (wl_line),
    .fab_rsp_rd_valid (fab_rsp_rd_valid),
    .fab_rsp_rd_data  (fab_rsp_rd_data),
    .vd_valid         (action_valid),
    .vd_action        (action),
    .pk_valid         (park_valid),
    .pk_ok            (park_ok),
    .pk_line          (park_line),
    .vb_free          (vb_free),
    .lr_valid         (lr_valid),
    .lr_line          (lr_line),
    .lr_dest          (lr_dest),
    .dz_valid         (dz_valid),
    .fr_valid         (fr_valid),
    .fr_line          (fr_line),
    .fab_req_wr_data  (fab_req_wr_data),
    .s2m_drs_data     (s2m_drs_data)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The top's own chains are stitched by the flow, which drives these two
  // outputs then.
  assign scan_out[7:6] = 2'b00;
  assign scan_unused   = ^scan_in[7:6];

endmodule
