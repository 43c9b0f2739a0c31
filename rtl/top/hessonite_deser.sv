// hessonite-deser top level

module hessonite_deser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         tck,
  input  logic         trst_n,

  // ingress AXI4-Stream
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [7:0]   s_axis_tid,
  output logic [3:0]   s_axis_engine_ready,

  // AXI4 write master
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [1:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [511:0] m_axi_wdata,
  output logic [63:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [12:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,
  output logic         reg_irq,

  // test
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [91:0]  scan_in,
  output logic [91:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic port_rst_n;
  logic handshake_rst_n;
  logic access_rst_n;
  logic port_access_rst_n;
  logic tap_rst_n;
  logic test_handshake_rst_n;

  // engine connections
  logic [3:0]   cfg_enable;
  logic         cfg_cache_clear;
  logic [3:0]   stat_idle;
  logic [3:0]   stat_job_done;
  logic [3:0]   stat_job_error;
  logic [3:0]   in_valid;
  logic [5:0]   in_ctx [4];
  logic [127:0] in_data [4];
  logic [4:0]   in_bytes [4];
  logic [3:0]   in_first;
  logic [3:0]   in_last;
  logic [3:0]   in_ready;
  logic [63:0]  in_ctx_full [4];
  logic [3:0]   quarter_sent;
  logic [3:0]   quarter_offer;
  logic [3:0]   desc_req_valid;
  logic [8:0]   desc_req_row [4];
  logic [3:0]   desc_req_ack;
  logic [3:0]   desc_resp_valid;
  logic         desc_resp_half [4];
  logic [63:0]  desc_resp_data [4];
  logic [1:0]   wc_pair [4];
  logic [3:0]   wc_wr_valid;
  logic [3:0]   wc_wr_line [4];
  logic [1:0]   wc_wr_slot [4];
  logic [127:0] wc_wr_data [4];
  logic [15:0]  wc_wr_mask [4];
  logic [3:0]   wc_evict_valid;
  logic [3:0]   wc_evict_line [4];
  logic [19:0]  wc_evict_tag [4];
  logic [63:0]  wc_evict_mask [4];
  logic [3:0]   wc_evict_ready;
  logic [3:0]   wc_evict_done;
  logic [3:0]   wc_evict_done_line;
  logic [3:0]   wc_bresp_valid;
  logic [3:0]   wc_bresp_err;
  logic         bist_start;
  logic [3:0]   engine_bist_done;
  logic [7:0]   engine_bist_fail [4];

  // internal ready and valid before the reset gating
  logic         tready;
  logic [3:0]   engine_ready;
  logic         awvalid;
  logic         wvalid;
  logic         bready;
  logic         ack;

  // write path
  logic         line_space;
  logic         line_issue;
  logic         line_valid;
  logic [1:0]   line_engine;
  logic [19:0]  line_tag;
  logic [63:0]  line_mask;
  logic [511:0] line_data;
  logic [11:0]  out_base;

  // register access
  logic         access_start;
  logic         access_write;
  logic [12:0]  access_addr;
  logic [31:0]  access_wdata;
  logic         access_pending;
  logic         access_done;
  logic [31:0]  access_rdata;
  logic         access_err;
  logic         irq;
  logic         store_request;
  logic         store_write;
  logic [10:0]  store_index;
  logic [31:0]  store_wdata;
  logic         store_done;
  logic [31:0]  store_rdata;
  logic         store_busy;

  // memory BIST of the top's macros
  logic         bist_en;
  logic         bist_we;
  logic         bist_re;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_expect;
  logic [9:0]   bist_mismatch;
  logic         top_bist_done;
  logic [9:0]   top_bist_fail;
  logic         bist_request;
  logic         bist_request_tck;
  logic [44:0]  bist_status;
  logic [44:0]  bist_status_tck;

  // synchronize each reset in its own domain
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  reset_sync u_handshake_reset (
    .clk       (clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (handshake_rst_n)
  );

  // Clear the register handshake only while rst_n and reg_rst_n are both
  // asserted, as at power-on, so that an access taken survives either reset
  // alone.
  reset_sync u_access_reset (
    .clk       (clk),
    .rst_n_in  (rst_n | reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (access_rst_n)
  );

  reset_sync u_port_access_reset (
    .clk       (reg_clk),
    .rst_n_in  (rst_n | reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_access_rst_n)
  );

  reset_sync u_tap_reset (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n)
  );

  reset_sync u_test_handshake_reset (
    .clk       (clk),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (test_handshake_rst_n)
  );

  // force ready and valid outputs low with the asserted reset itself
  assign s_axis_tready       = tready & rst_n;
  assign s_axis_engine_ready = engine_ready & {4{rst_n}};
  assign m_axi_awvalid       = awvalid & rst_n;
  assign m_axi_wvalid        = wvalid & rst_n;
  assign m_axi_bready        = bready & rst_n;
  assign reg_ack             = ack & reg_rst_n;

  // fixed write attributes
  assign m_axi_awlen   = 8'd0;
  assign m_axi_awsize  = 3'd6;
  assign m_axi_awburst = 2'd1;
  assign m_axi_wlast   = 1'b1;

  // the top's own chains are stitched by the flow
  assign scan_out[91:80] = 12'd0;

  ingress_distributor u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .s_axis_tvalid   (s_axis_tvalid),
    .tready          (tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tid      (s_axis_tid),
    .engine_ready    (engine_ready),
    .engine_in_ready (in_ready),
    .engine_ctx_full (in_ctx_full),
    .in_valid        (in_valid),
    .in_ctx          (in_ctx),
    .in_data         (in_data),
    .in_bytes        (in_bytes),
    .in_first        (in_first),
    .in_last         (in_last),
    .quarter_sent    (quarter_sent),
    .quarter_offer   (quarter_offer)
  );

  descriptor_store u_store (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .access_request  (store_request),
    .access_write    (store_write),
    .access_index    (store_index),
    .access_wdata    (store_wdata),
    .access_done     (store_done),
    .access_rdata    (store_rdata),
    .busy            (store_busy),
    .desc_req_valid  (desc_req_valid),
    .desc_req_row    (desc_req_row),
    .desc_req_ack    (desc_req_ack),
    .desc_resp_valid (desc_resp_valid),
    .desc_resp_half  (desc_resp_half),
    .desc_resp_data  (desc_resp_data),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_re         (bist_re),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_mismatch   (bist_mismatch[1:0])
  );

  write_combiner u_combiner (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .wr_valid        (wc_wr_valid),
    .wr_line         (wc_wr_line),
    .wr_slot         (wc_wr_slot),
    .wr_data         (wc_wr_data),
    .wr_mask         (wc_wr_mask),
    .wc_pair         (wc_pair),
    .evict_valid     (wc_evict_valid),
    .evict_line      (wc_evict_line),
    .evict_tag       (wc_evict_tag),
    .evict_mask      (wc_evict_mask),
    .evict_ready     (wc_evict_ready),
    .evict_done      (wc_evict_done),
    .evict_done_line (wc_evict_done_line),
    .line_space      (line_space),
    .line_issue      (line_issue),
    .line_valid      (line_valid),
    .line_engine     (line_engine),
    .line_tag        (line_tag),
    .line_mask       (line_mask),
    .line_data       (line_data),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_re         (bist_re),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_mismatch   (bist_mismatch[9:2])
  );

  axi_write_master u_master (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .out_base    (out_base),
    .line_issue  (line_issue),
    .line_space  (line_space),
    .line_valid  (line_valid),
    .line_engine (line_engine),
    .line_tag    (line_tag),
    .line_mask   (line_mask),
    .line_data   (line_data),
    .awvalid     (awvalid),
    .awready     (m_axi_awready),
    .awid        (m_axi_awid),
    .awaddr      (m_axi_awaddr),
    .wvalid      (wvalid),
    .wready      (m_axi_wready),
    .wdata       (m_axi_wdata),
    .wstrb       (m_axi_wstrb),
    .bvalid      (m_axi_bvalid),
    .bready      (bready),
    .bid         (m_axi_bid),
    .bresp       (m_axi_bresp),
    .bresp_valid (wc_bresp_valid),
    .bresp_err   (wc_bresp_err)
  );

  register_port u_register_port (
    .reg_clk          (reg_clk),
    .reg_rst_n        (port_rst_n),
    .reg_access_rst_n (port_access_rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (ack),
    .reg_rdata        (reg_rdata),
    .reg_err          (reg_err),
    .reg_irq          (reg_irq),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .access_rst_n     (access_rst_n),
    .handshake_rst_n  (handshake_rst_n),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .access_err       (access_err),
    .access_pending   (access_pending),
    .irq              (irq)
  );

  control_registers u_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_pending   (access_pending),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .access_err       (access_err),
    .irq              (irq),
    .store_request    (store_request),
    .store_write      (store_write),
    .store_index      (store_index),
    .store_wdata      (store_wdata),
    .store_done       (store_done),
    .store_rdata      (store_rdata),
    .store_busy       (store_busy),
    .cfg_enable       (cfg_enable),
    .cfg_cache_clear  (cfg_cache_clear),
    .out_base         (out_base),
    .stat_idle        (stat_idle),
    .stat_job_done    (stat_job_done),
    .stat_job_error   (stat_job_error),
    .quarter_sent     (quarter_sent),
    .quarter_offer    (quarter_offer),
    .bist_request     (bist_request),
    .bist_start       (bist_start),
    .engine_bist_done (engine_bist_done),
    .engine_bist_fail (engine_bist_fail),
    .top_bist_en      (bist_en),
    .top_bist_done    (top_bist_done),
    .top_bist_fail    (top_bist_fail),
    .bist_status      (bist_status)
  );

  // Reset the top's BIST controller from a copy of the core reset, an edge
  // later, as every unit of the top and the engines are.
  logic bist_rst_n;

  always_ff @(posedge clk) begin
    bist_rst_n <= core_rst_n;
  end

  mbist_controller #(
    .MACROS (10)
  ) u_mbist (
    .clk         (clk),
    .rst_n       (bist_rst_n),
    .start       (bist_start),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .mismatch    (bist_mismatch),
    .done        (top_bist_done),
    .fail        (top_bist_fail)
  );

  test_bridge u_test_bridge (
    .tck             (tck),
    .tap_rst_n       (tap_rst_n),
    .request_tck     (bist_request_tck),
    .status_tck      (bist_status_tck),
    .clk             (clk),
    .handshake_rst_n (test_handshake_rst_n),
    .rst_n           (core_rst_n),
    .request         (bist_request),
    .status          (bist_status)
  );

  jtag_tap u_tap (
    .tck          (tck),
    .tap_rst_n    (tap_rst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_request (bist_request_tck),
    .bist_status  (bist_status_tck)
  );

  // four engines
  deser_engine u_engine0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[19:0]),
    .scan_out           (scan_out[19:0]),
    .cfg_enable         (cfg_enable[0]),
    .cfg_cache_clear    (cfg_cache_clear),
    .stat_idle          (stat_idle[0]),
    .stat_job_done      (stat_job_done[0]),
    .stat_job_error     (stat_job_error[0]),
    .in_valid           (in_valid[0]),
    .in_ctx             (in_ctx[0]),
    .in_data            (in_data[0]),
    .in_bytes           (in_bytes[0]),
    .in_first           (in_first[0]),
    .in_last            (in_last[0]),
    .in_ready           (in_ready[0]),
    .in_ctx_full        (in_ctx_full[0]),
    .desc_req_valid     (desc_req_valid[0]),
    .desc_req_row       (desc_req_row[0]),
    .desc_req_ack       (desc_req_ack[0]),
    .desc_resp_valid    (desc_resp_valid[0]),
    .desc_resp_half     (desc_resp_half[0]),
    .desc_resp_data     (desc_resp_data[0]),
    .wc_pair            (wc_pair[0]),
    .wc_wr_valid        (wc_wr_valid[0]),
    .wc_wr_line         (wc_wr_line[0]),
    .wc_wr_slot         (wc_wr_slot[0]),
    .wc_wr_data         (wc_wr_data[0]),
    .wc_wr_mask         (wc_wr_mask[0]),
    .wc_evict_valid     (wc_evict_valid[0]),
    .wc_evict_line      (wc_evict_line[0]),
    .wc_evict_tag       (wc_evict_tag[0]),
    .wc_evict_mask      (wc_evict_mask[0]),
    .wc_evict_ready     (wc_evict_ready[0]),
    .wc_evict_done      (wc_evict_done[0]),
    .wc_evict_done_line (wc_evict_done_line),
    .wc_bresp_valid     (wc_bresp_valid[0]),
    .wc_bresp_err       (wc_bresp_err[0]),
    .bist_start         (bist_start),
    .bist_done          (engine_bist_done[0]),
    .bist_fail          (engine_bist_fail[0])
  );

  deser_engine u_engine1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[39:20]),
    .scan_out           (scan_out[39:20]),
    .cfg_enable         (cfg_enable[1]),
    .cfg_cache_clear    (cfg_cache_clear),
    .stat_idle          (stat_idle[1]),
    .stat_job_done      (stat_job_done[1]),
    .stat_job_error     (stat_job_error[1]),
    .in_valid           (in_valid[1]),
    .in_ctx             (in_ctx[1]),
    .in_data            (in_data[1]),
    .in_bytes           (in_bytes[1]),
    .in_first           (in_first[1]),
    .in_last            (in_last[1]),
    .in_ready           (in_ready[1]),
    .in_ctx_full        (in_ctx_full[1]),
    .desc_req_valid     (desc_req_valid[1]),
    .desc_req_row       (desc_req_row[1]),
    .desc_req_ack       (desc_req_ack[1]),
    .desc_resp_valid    (desc_resp_valid[1]),
    .desc_resp_half     (desc_resp_half[1]),
    .desc_resp_data     (desc_resp_data[1]),
    .wc_pair            (wc_pair[1]),
    .wc_wr_valid        (wc_wr_valid[1]),
    .wc_wr_line         (wc_wr_line[1]),
    .wc_wr_slot         (wc_wr_slot[1]),
    .wc_wr_data         (wc_wr_data[1]),
    .wc_wr_mask         (wc_wr_mask[1]),
    .wc_evict_valid     (wc_evict_valid[1]),
    .wc_evict_line      (wc_evict_line[1]),
    .wc_evict_tag       (wc_evict_tag[1]),
    .wc_evict_mask      (wc_evict_mask[1]),
    .wc_evict_ready     (wc_evict_ready[1]),
    .wc_evict_done      (wc_evict_done[1]),
    .wc_evict_done_line (wc_evict_done_line),
    .wc_bresp_valid     (wc_bresp_valid[1]),
    .wc_bresp_err       (wc_bresp_err[1]),
    .bist_start         (bist_start),
    .bist_done          (engine_bist_done[1]),
    .bist_fail          (engine_bist_fail[1])
  );

  deser_engine u_engine2 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[59:40]),
    .scan_out           (scan_out[59:40]),
    .cfg_enable         (cfg_enable[2]),
    .cfg_cache_clear    (cfg_cache_clear),
    .stat_idle          (stat_idle[2]),
    .stat_job_done      (stat_job_done[2]),
    .stat_job_error     (stat_job_error[2]),
    .in_valid           (in_valid[2]),
    .in_ctx             (in_ctx[2]),
    .in_data            (in_data[2]),
    .in_bytes           (in_bytes[2]),
    .in_first           (in_first[2]),
    .in_last            (in_last[2]),
    .in_ready           (in_ready[2]),
    .in_ctx_full        (in_ctx_full[2]),
    .desc_req_valid     (desc_req_valid[2]),
    .desc_req_row       (desc_req_row[2]),
    .desc_req_ack       (desc_req_ack[2]),
    .desc_resp_valid    (desc_resp_valid[2]),
    .desc_resp_half     (desc_resp_half[2]),
    .desc_resp_data     (desc_resp_data[2]),
    .wc_pair            (wc_pair[2]),
    .wc_wr_valid        (wc_wr_valid[2]),
    .wc_wr_line         (wc_wr_line[2]),
    .wc_wr_slot         (wc_wr_slot[2]),
    .wc_wr_data         (wc_wr_data[2]),
    .wc_wr_mask         (wc_wr_mask[2]),
    .wc_evict_valid     (wc_evict_valid[2]),
    .wc_evict_line      (wc_evict_line[2]),
    .wc_evict_tag       (wc_evict_tag[2]),
    .wc_evict_mask      (wc_evict_mask[2]),
    .wc_evict_ready     (wc_evict_ready[2]),
    .wc_evict_done      (wc_evict_done[2]),
    .wc_evict_done_line (wc_evict_done_line),
    .wc_bresp_valid     (wc_bresp_valid[2]),
    .wc_bresp_err       (wc_bresp_err[2]),
    .bist_start         (bist_start),
    .bist_done          (engine_bist_done[2]),
    .bist_fail          (engine_bist_fail[2])
  );

  deser_engine u_engine3 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[79:60]),
    .scan_out           (scan_out[79:60]),
    .cfg_enable         (cfg_enable[3]),
    .cfg_cache_clear    (cfg_cache_clear),
    .stat_idle          (stat_idle[3]),
    .stat_job_done      (stat_job_done[3]),
    .stat_job_error     (stat_job_error[3]),
    .in_valid           (in_valid[3]),
    .in_ctx             (in_ctx[3]),
    .in_data            (in_data[3]),
    .in_bytes           (in_bytes[3]),
    .in_first           (in_first[3]),
    .in_last            (in_last[3]),
    .in_ready           (in_ready[3]),
    .in_ctx_full        (in_ctx_full[3]),
    .desc_req_valid     (desc_req_valid[3]),
    .desc_req_row       (desc_req_row[3]),
    .desc_req_ack       (desc_req_ack[3]),
    .desc_resp_valid    (desc_resp_valid[3]),
    .desc_resp_half     (desc_resp_half[3]),
    .desc_resp_data     (desc_resp_data[3]),
    .wc_pair            (wc_pair[3]),
    .wc_wr_valid        (wc_wr_valid[3]),
    .wc_wr_line         (wc_wr_line[3]),
    .wc_wr_slot         (wc_wr_slot[3]),
    .wc_wr_data         (wc_wr_data[3]),
    .wc_wr_mask         (wc_wr_mask[3]),
    .wc_evict_valid     (wc_evict_valid[3]),
    .wc_evict_line      (wc_evict_line[3]),
    .wc_evict_tag       (wc_evict_tag[3]),
    .wc_evict_mask      (wc_evict_mask[3]),
    .wc_evict_ready     (wc_evict_ready[3]),
    .wc_evict_done      (wc_evict_done[3]),
    .wc_evict_done_line (wc_evict_done_line),
    .wc_bresp_valid     (wc_bresp_valid[3]),
    .wc_bresp_err       (wc_bresp_err[3]),
    .bist_start         (bist_start),
    .bist_done          (engine_bist_done[3]),
    .bist_fail          (engine_bist_fail[3])
  );

endmodule
