// Sidelink channel-quality monitor, top level.
module zamora_slm #(
  parameter int N_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_re_tdata,
  input  logic         s_re_tvalid,
  output logic         s_re_tready,
  input  logic         s_re_tlast,
  input  logic         s_re_tuser,

  input  logic [63:0]  sci_data,
  input  logic         sci_valid,
  output logic         sci_ready,

  input  logic         tmr_slot,
  input  logic [7:0]   tmr_tx_mask,

  output logic [63:0]  m_rpt_tdata,
  output logic         m_rpt_tvalid,
  input  logic         m_rpt_tready,
  output logic         m_rpt_tlast,

  output logic         axil_clk,
  input  logic         axil_rst_n,
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,      // stitched in layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // CLOCKS AND RESETS
  logic clk_div2;
  logic core_rst;
  logic regs_rst;
  logic transfer_hold;

  zslm_clocks u_clocks (
    .clk           (clk),
    .rst_n         (rst_n),
    .axil_rst_n    (axil_rst_n),
    .test_mode     (test_mode),
    .clk_div2      (clk_div2),
    .axil_clk      (axil_clk),
    .core_rst      (core_rst),
    .regs_rst      (regs_rst),
    .transfer_hold (transfer_hold)
  );

  // REGISTERS
  logic [4:0]  cfg_n_subch;
  logic [2:0]  cfg_k_cs;
  logic [2:0]  cfg_k_ps;
  logic        link_req;
  logic        link_insert;
  logic [6:0]  link_peer;
  logic [7:0]  link_src;
  logic [15:0] link_dst;
  logic        link_ack;
  logic        link_failed;
  logic [7:0]  link_place;
  logic        core_ready;
  logic        slot_busy;
  logic [3:0]  event_toggle;
  logic [15:0] slots_processed;
  logic [15:0] slots_skipped;

  zslm_regs u_regs (
    .clk_div2        (clk_div2),
    .regs_rst        (regs_rst),
    .core_rst        (core_rst),
    .transfer_hold   (transfer_hold),
    .core_ready      (core_ready),
    .slot_busy       (slot_busy),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .link_ack        (link_ack),
    .link_failed     (link_failed),
    .link_place      (link_place),
    .event_toggle    (event_toggle),
    .slots_processed (slots_processed),
    .slots_skipped   (slots_skipped),
    .cfg_n_subch     (cfg_n_subch),
    .cfg_k_cs        (cfg_k_cs),
    .cfg_k_ps        (cfg_k_ps),
    .link_req        (link_req),
    .link_insert     (link_insert),
    .link_peer       (link_peer),
    .link_src        (link_src),
    .link_dst        (link_dst)
  );

  // SCHEDULER
  logic                   accept_enable;
  logic                   re_release;
  logic                   re_slot_done;
  logic                   re_framing_err;
  logic [N_LANES-1:0]     lane_idle;
  logic [N_LANES-1:0]     job_valid;
  logic [6:0]             job_peer;
  logic [4:0]             job_subch;
  logic                   job_port;
  logic [15:0]            job_n_id;
  logic [6:0]             job_slot_num;
  logic [5:0]             job_seq;
  logic [2:0]             slot_k_cs;
  logic [2:0]             slot_k_ps;
  logic                   seq_reset;
  logic                   drop_valid;
  logic                   drop_ready;
  logic [6:0]             drop_peer;
  logic                   drop_port;
  logic                   clear_valid;
  logic [6:0]             clear_peer;
  logic                   clear_done;
  logic                   est_phase;
  logic                   sinr_phase;
  logic                   sinr_start;
  logic [4:0]             sinr_n_subch;
  logic [127:0]           sinr_active;
  logic [2:0]             sinr_slot_tag;
  logic                   sinr_done;
  logic                   summary_valid;
  logic                   summary_ready;
  logic [63:0]            summary_data;
  logic                   state_idle;
  logic                   state_sweep_done;

  zslm_scheduler #(
    .N_LANES (N_LANES)
  ) u_sched (
    .clk              (clk),
    .rst              (core_rst),
    .sci_data         (sci_data),
    .sci_valid        (sci_valid),
    .sci_ready        (sci_ready),
    .tmr_slot         (tmr_slot),
    .tmr_tx_mask      (tmr_tx_mask),
    .cfg_n_subch      (cfg_n_subch),
    .cfg_k_cs         (cfg_k_cs),
    .cfg_k_ps         (cfg_k_ps),
    .link_req         (link_req),
    .link_insert      (link_insert),
    .link_peer        (link_peer),
    .link_src         (link_src),
    .link_dst         (link_dst),
    .re_slot_done     (re_slot_done),
    .re_framing_err   (re_framing_err),
    .lane_idle        (lane_idle),
    .state_idle       (state_idle),
    .state_sweep_done (state_sweep_done),
    .clear_done       (clear_done),
    .drop_ready       (drop_ready),
    .sinr_done        (sinr_done),
    .summary_ready    (summary_ready),
    .accept_enable    (accept_enable),
    .re_release       (re_release),
    .job_valid        (job_valid),
    .job_peer         (job_peer),
    .job_subch        (job_subch),
    .job_port         (job_port),
    .job_n_id         (job_n_id),
    .job_slot_num     (job_slot_num),
    .job_seq          (job_seq),
    .slot_k_cs        (slot_k_cs),
    .slot_k_ps        (slot_k_ps),
    .seq_reset        (seq_reset),
    .drop_valid       (drop_valid),
    .drop_peer        (drop_peer),
    .drop_port        (drop_port),
    .clear_valid      (clear_valid),
    .clear_peer       (clear_peer),
    .est_phase        (est_phase),
    .sinr_phase       (sinr_phase),
    .sinr_start       (sinr_start),
    .sinr_n_subch     (sinr_n_subch),
    .sinr_active      (sinr_active),
    .sinr_slot_tag    (sinr_slot_tag),
    .summary_valid    (summary_valid),
    .summary_data     (summary_data),
    .link_ack         (link_ack),
    .link_failed      (link_failed),
    .link_place       (link_place),
    .core_ready       (core_ready),
    .slot_busy        (slot_busy),
    .event_toggle     (event_toggle),
    .slots_processed  (slots_processed),
    .slots_skipped    (slots_skipped)
  );

  // RE INGEST
  logic         wr_valid;
  logic [3:0]   wr_bank;
  logic [7:0]   wr_addr;
  logic [127:0] wr_data;

  zslm_ingest u_ingest (
    .clk            (clk),
    .rst            (core_rst),
    .s_re_tdata     (s_re_tdata),
    .s_re_tvalid    (s_re_tvalid),
    .s_re_tready    (s_re_tready),
    .s_re_tlast     (s_re_tlast),
    .s_re_tuser     (s_re_tuser),
    .accept_enable  (accept_enable),
    .re_release     (re_release),
    .cfg_n_subch    (cfg_n_subch),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .re_slot_done   (re_slot_done),
    .re_framing_err (re_framing_err)
  );

  // RE BANKS
  logic [2:0]                   rotation;
  logic [N_LANES-1:0]           rd_valid;
  logic [N_LANES-1:0][2:0]      rd_block;
  logic [N_LANES-1:0][10:0]     rd_index;
  logic [N_LANES-1:0]           re_valid;
  logic [N_LANES-1:0][31:0]     re_data;

  zslm_re_read #(
    .N_LANES (N_LANES)
  ) u_re_read (
    .clk      (clk),
    .rst      (core_rst),
    .wr_valid (wr_valid),
    .wr_bank  (wr_bank),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_valid (rd_valid),
    .rd_block (rd_block),
    .rd_index (rd_index),
    .rotation (rotation),
    .re_valid (re_valid),
    .re_data  (re_data)
  );

  // LANES
  logic [N_LANES-1:0]       res_valid;
  logic [N_LANES-1:0]       res_ready;
  logic [N_LANES-1:0][5:0]  res_seq;
  logic [N_LANES-1:0][6:0]  res_peer;
  logic [N_LANES-1:0][4:0]  res_subch;
  logic [N_LANES-1:0]       res_port;
  logic [N_LANES-1:0][39:0] res_s;
  logic [N_LANES-1:0][39:0] res_n;
  logic [N_LANES-1:0][39:0] res_tr;
  logic [N_LANES-1:0][39:0] res_ti;
  logic [N_LANES-1:0][39:0] res_fr;
  logic [N_LANES-1:0][39:0] res_fi;

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane
    zslm_lane #(
      .LANE (lane)
    ) u_lane (
      .clk          (clk),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .rotation     (rotation),
      .job_valid    (job_valid[lane]),
      .job_peer     (job_peer),
      .job_subch    (job_subch),
      .job_port     (job_port),
      .job_n_id     (job_n_id),
      .job_slot_num (job_slot_num),
      .job_seq      (job_seq),
      .re_valid     (re_valid[lane]),
      .re_data      (re_data[lane]),
      .res_ready    (res_ready[lane]),
      .lane_idle    (lane_idle[lane]),
      .rd_valid     (rd_valid[lane]),
      .rd_block     (rd_block[lane]),
      .rd_index     (rd_index[lane]),
      .res_valid    (res_valid[lane]),
      .res_seq      (res_seq[lane]),
      .res_peer     (res_peer[lane]),
      .res_subch    (res_subch[lane]),
      .res_port     (res_port[lane]),
      .res_s        (res_s[lane]),
      .res_n        (res_n[lane]),
      .res_tr       (res_tr[lane]),
      .res_ti       (res_ti[lane]),
      .res_fr       (res_fr[lane]),
      .res_fi       (res_fi[lane])
    );
  end

  // STATE UPDATE
  logic         sinr_rd_valid;
  logic [3:0]   sinr_rd_bank;
  logic [7:0]   sinr_rd_addr;
  logic [63:0]  sinr_rd_data;
  logic         sinr_ps_rd_valid;
  logic [7:0]   sinr_ps_rd_addr;
  logic [127:0] sinr_ps_rd_data;

  zslm_state_update #(
    .N_LANES (N_LANES)
  ) u_state (
    .clk              (clk),
    .rst              (core_rst),
    .est_phase        (est_phase),
    .sinr_phase       (sinr_phase),
    .res_valid        (res_valid),
    .res_seq          (res_seq),
    .res_peer         (res_peer),
    .res_subch        (res_subch),
    .res_port         (res_port),
    .res_s            (res_s),
    .res_n            (res_n),
    .res_tr           (res_tr),
    .res_ti           (res_ti),
    .res_fr           (res_fr),
    .res_fi           (res_fi),
    .seq_reset        (seq_reset),
    .drop_valid       (drop_valid),
    .drop_peer        (drop_peer),
    .drop_port        (drop_port),
    .clear_valid      (clear_valid),
    .clear_peer       (clear_peer),
    .k_cs             (slot_k_cs),
    .k_ps             (slot_k_ps),
    .sinr_rd_valid    (sinr_rd_valid),
    .sinr_rd_bank     (sinr_rd_bank),
    .sinr_rd_addr     (sinr_rd_addr),
    .sinr_ps_rd_valid (sinr_ps_rd_valid),
    .sinr_ps_rd_addr  (sinr_ps_rd_addr),
    .res_ready        (res_ready),
    .drop_ready       (drop_ready),
    .clear_done       (clear_done),
    .state_idle       (state_idle),
    .sweep_done       (state_sweep_done),
    .sinr_rd_data     (sinr_rd_data),
    .sinr_ps_rd_data  (sinr_ps_rd_data)
  );

  // SINR ENGINE
  logic         rec_valid;
  logic         rec_ready;
  logic [6:0]   rec_peer;
  logic [4:0]   rec_nvalid;
  logic [2:0]   rec_tag;
  logic [255:0] rec_bler;
  logic [63:0]  rec_corr0;
  logic [63:0]  rec_corr1;
  logic [63:0]  rec_counts;

  zslm_sinr u_sinr (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .sinr_start       (sinr_start),
    .sinr_n_subch     (sinr_n_subch),
    .sinr_active      (sinr_active),
    .sinr_slot_tag    (sinr_slot_tag),
    .sinr_rd_data     (sinr_rd_data),
    .sinr_ps_rd_data  (sinr_ps_rd_data),
    .rec_ready        (rec_ready),
    .sinr_rd_valid    (sinr_rd_valid),
    .sinr_rd_bank     (sinr_rd_bank),
    .sinr_rd_addr     (sinr_rd_addr),
    .sinr_ps_rd_valid (sinr_ps_rd_valid),
    .sinr_ps_rd_addr  (sinr_ps_rd_addr),
    .sinr_done        (sinr_done),
    .rec_valid        (rec_valid),
    .rec_peer         (rec_peer),
    .rec_nvalid       (rec_nvalid),
    .rec_tag          (rec_tag),
    .rec_bler         (rec_bler),
    .rec_corr0        (rec_corr0),
    .rec_corr1        (rec_corr1),
    .rec_counts       (rec_counts)
  );

  // REPORT
  zslm_report u_report (
    .clk           (clk),
    .rst           (core_rst),
    .rec_valid     (rec_valid),
    .rec_peer      (rec_peer),
    .rec_nvalid    (rec_nvalid),
    .rec_tag       (rec_tag),
    .rec_bler      (rec_bler),
    .rec_corr0     (rec_corr0),
    .rec_corr1     (rec_corr1),
    .rec_counts    (rec_counts),
    .summary_valid (summary_valid),
    .summary_data  (summary_data),
    .m_rpt_tready  (m_rpt_tready),
    .rec_ready     (rec_ready),
    .summary_ready (summary_ready),
    .m_rpt_tdata   (m_rpt_tdata),
    .m_rpt_tvalid  (m_rpt_tvalid),
    .m_rpt_tlast   (m_rpt_tlast)
  );

  // SCAN
  assign scan_out = 16'd0;

endmodule
