module tseq_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_aclk,
  input  logic         axi_aresetn,
  input  logic         tck,
  input  logic         tap_trst_n,

  input  logic [127:0] pe0_data_i,
  input  logic [7:0]   pe0_dclk_i,
  output logic [31:0]  pe0_fail_o,
  output logic         pe0_lock_o,
  input  logic [127:0] pe1_data_i,
  input  logic [7:0]   pe1_dclk_i,
  output logic [31:0]  pe1_fail_o,
  output logic         pe1_lock_o,
  input  logic [127:0] pe2_data_i,
  input  logic [7:0]   pe2_dclk_i,
  output logic [31:0]  pe2_fail_o,
  output logic         pe2_lock_o,
  input  logic [127:0] pe3_data_i,
  input  logic [7:0]   pe3_dclk_i,
  output logic [31:0]  pe3_fail_o,
  output logic         pe3_lock_o,

  input  logic [255:0] vs_data_i,
  input  logic         vs_last_i,
  input  logic         vs_valid_i,
  output logic         vs_ready_o,

  input  logic [15:0]  axi_awaddr_i,
  input  logic         axi_awvalid_i,
  output logic         axi_awready_o,
  input  logic [31:0]  axi_wdata_i,
  input  logic [3:0]   axi_wstrb_i,
  input  logic         axi_wvalid_i,
  output logic         axi_wready_o,
  output logic [1:0]   axi_bresp_o,
  output logic         axi_bvalid_o,
  input  logic         axi_bready_i,
  input  logic [15:0]  axi_araddr_i,
  input  logic         axi_arvalid_i,
  output logic         axi_arready_o,
  output logic [31:0]  axi_rdata_o,
  output logic [1:0]   axi_rresp_o,
  output logic         axi_rvalid_o,
  input  logic         axi_rready_i,
  output logic         axi_irq_o,

  input  logic         tap_tms_i,
  input  logic         tap_tdi_i,
  output logic         tap_tdo_o,
  output logic         tap_tdo_oe_o,

  input  logic         scan_en_i,
  input  logic [31:0]  scan_in_i,
  output logic [31:0]  scan_out_o
);

  // resets
  logic         core_rst_n;
  logic         axi_rst_n;

  // test
  logic         scan_mode;

  // register access
  logic         creq_valid;
  logic         creq_write;
  logic [13:0]  creq_addr;
  logic [31:0]  creq_wdata;
  logic         cresp_valid;
  logic [31:0]  cresp_rdata;
  logic         cresp_err;
  logic [4:0]   irq_status;
  logic [3:0]   enable;
  logic         log_release;

  logic [3:0]   cfg_valid;
  logic         cfg_write;
  logic [5:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_ack;
  logic [127:0] cfg_rdata;

  // vector path
  logic         hold;
  logic         word_valid;
  logic [255:0] word_data;
  logic         word_last;
  logic         write_ok;
  logic         write_ok_next;
  logic         send_ok;
  logic         send;
  logic [3:0]   send_mask;
  logic [3:0]   dist_valid;
  logic [255:0] dist_data;
  logic         dist_last;
  logic [7:0]   stage_words;
  logic         staging_idle;
  logic         staging_empty;
  logic [7:0]   credit_return;
  logic [35:0]  credit;
  logic         credits_home;

  // fail log
  logic [3:0]   queue_nonempty;
  logic [247:0] queue_head;
  logic [7:0]   queue_drop;
  logic [3:0]   grant;
  logic         rec_valid;
  logic [63:0]  rec_data;
  logic         swap;
  logic         publish;
  logic         pending;
  logic         released;
  logic [8:0]   log_count;
  logic [127:0] log_drop;
  logic         logging_empty;
  logic         drop_event;
  logic         log_read;
  logic [7:0]   log_read_addr;
  logic [63:0]  log_read_data;
  logic         log_idle;

  // slice side, after the port registers
  logic [3:0]   slice_rst_n;
  logic [3:0]   port_vec_valid;
  logic [63:0]  port_vec_data [4];
  logic [3:0]   port_vec_last;
  logic [1:0]   port_flog_valid [4];
  logic [61:0]  port_flog_rec0 [4];
  logic [61:0]  port_flog_rec1 [4];
  logic [3:0]   port_cfg_valid;
  logic         port_cfg_write [4];
  logic [5:0]   port_cfg_addr [4];
  logic [31:0]  port_cfg_wdata [4];
  logic [3:0]   port_mbist_start;
  logic [3:0]   slice_lock;
  logic [3:0]   slice_busy;
  logic [3:0]   slice_done;
  logic [3:0]   slice_error;
  logic [3:0]   mbist_done;
  logic [7:0]   mbist_fail;
  logic [3:0]   flog_busy;

  // slice outputs
  logic [1:0]   vec_credit [4];
  logic [1:0]   flog_valid [4];
  logic [61:0]  flog_rec0 [4];
  logic [61:0]  flog_rec1 [4];
  logic [3:0]   evt_lock;
  logic [3:0]   evt_busy;
  logic [3:0]   evt_done;
  logic [3:0]   evt_error;
  logic [3:0]   cfg_ack_raw;
  logic [31:0]  cfg_rdata_raw [4];
  logic [3:0]   mbist_done_raw;
  logic [1:0]   mbist_fail_raw [4];

  // memory BIST
  logic         bist_start;
  logic         bist_clear;
  logic         bist_allowed;
  logic         bist_run;
  logic         engine_start;
  logic         bist_refused;
  logic         bist_finished;
  logic [26:0]  bist_status;
  logic         stage_engine_done;
  logic [1:0]   stage_engine_fail;
  logic         stage_engine_ce;
  logic         stage_engine_we;
  logic [5:0]   stage_engine_addr;
  logic         stage_engine_data;
  logic [255:0] stage_rdata_a;
  logic [255:0] stage_rdata_b;
  logic         log_engine_done;
  logic [1:0]   log_engine_fail;
  logic         log_engine_ce;
  logic         log_engine_we;
  logic [7:0]   log_engine_addr;
  logic         log_engine_data;
  logic [63:0]  log_rdata_a;
  logic [63:0]  log_rdata_b;

  tseq_reset_sync u_core_reset (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n_o(core_rst_n)
  );

  tseq_reset_sync u_axi_reset (
    .clk    (axi_aclk),
    .arst_n (axi_aresetn),
    .rst_n_o(axi_rst_n)
  );

  tseq_tap u_tap (
    .tck          (tck),
    .tap_trst_n   (tap_trst_n),
    .tap_tms_i    (tap_tms_i),
    .tap_tdi_i    (tap_tdi_i),
    .tap_tdo_o    (tap_tdo_o),
    .tap_tdo_oe_o (tap_tdo_oe_o),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .bist_start_o (bist_start),
    .bist_clear_o (bist_clear),
    .bist_status_i(bist_status),
    .scan_mode_o  (scan_mode)
  );

  tseq_axi_slave u_axi (
    .axi_clk      (axi_aclk),
    .axi_rst_n    (axi_rst_n),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .axi_awaddr_i (axi_awaddr_i),
    .axi_awvalid_i(axi_awvalid_i),
    .axi_awready_o(axi_awready_o),
    .axi_wdata_i  (axi_wdata_i),
    .axi_wstrb_i  (axi_wstrb_i),
    .axi_wvalid_i (axi_wvalid_i),
    .axi_wready_o (axi_wready_o),
    .axi_bresp_o  (axi_bresp_o),
    .axi_bvalid_o (axi_bvalid_o),
    .axi_bready_i (axi_bready_i),
    .axi_araddr_i (axi_araddr_i),
    .axi_arvalid_i(axi_arvalid_i),
    .axi_arready_o(axi_arready_o),
    .axi_rdata_o  (axi_rdata_o),
    .axi_rresp_o  (axi_rresp_o),
    .axi_rvalid_o (axi_rvalid_o),
    .axi_rready_i (axi_rready_i),
    .axi_irq_o    (axi_irq_o),
    .irq_status_i (irq_status),
    .creq_valid_o (creq_valid),
    .creq_write_o (creq_write),
    .creq_addr_o  (creq_addr),
    .creq_wdata_o (creq_wdata),
    .cresp_valid_i(cresp_valid),
    .cresp_rdata_i(cresp_rdata),
    .cresp_err_i  (cresp_err),
    .cfg_valid_o  (cfg_valid),
    .cfg_write_o  (cfg_write),
    .cfg_addr_o   (cfg_addr),
    .cfg_wdata_o  (cfg_wdata),
    .cfg_ack_i    (cfg_ack),
    .cfg_rdata_i  (cfg_rdata)
  );

  tseq_top_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .creq_valid_i   (creq_valid),
    .creq_write_i   (creq_write),
    .creq_addr_i    (creq_addr),
    .creq_wdata_i   (creq_wdata),
    .cresp_valid_o  (cresp_valid),
    .cresp_rdata_o  (cresp_rdata),
    .cresp_err_o    (cresp_err),
    .enable_o       (enable),
    .release_o      (log_release),
    .irq_status_o   (irq_status),
    .slice_done_i   (slice_done),
    .slice_lock_i   (slice_lock),
    .slice_busy_i   (slice_busy),
    .slice_error_i  (slice_error),
    .pending_i      (pending),
    .released_i     (released),
    .staging_empty_i(staging_empty),
    .stage_words_i  (stage_words),
    .credit_i       (credit),
    .publish_i      (publish),
    .drop_event_i   (drop_event),
    .log_count_i    (log_count),
    .log_drop_i     (log_drop),
    .log_read_o     (log_read),
    .log_read_addr_o(log_read_addr),
    .log_read_data_i(log_read_data),
    .bist_refused_i (bist_refused),
    .bist_finished_i(bist_finished),
    .bist_status_i  (bist_status[25:0])
  );

  // vector stream
  tseq_stream_in u_stream (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .vs_data_i      (vs_data_i),
    .vs_last_i      (vs_last_i),
    .vs_valid_i     (vs_valid_i),
    .vs_ready_o     (vs_ready_o),
    .hold_i         (hold),
    .write_ok_i     (write_ok),
    .write_ok_next_i(write_ok_next),
    .word_valid_o   (word_valid),
    .word_data_o    (word_data),
    .word_last_o    (word_last)
  );

  tseq_staging u_staging (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .word_valid_i   (word_valid),
    .word_data_i    (word_data),
    .word_last_i    (word_last),
    .write_ok_o     (write_ok),
    .write_ok_next_o(write_ok_next),
    .send_ok_i      (send_ok),
    .send_o         (send),
    .send_mask_i    (send_mask),
    .dist_valid_o   (dist_valid),
    .dist_data_o    (dist_data),
    .dist_last_o    (dist_last),
    .words_o        (stage_words),
    .empty_o        (staging_idle),
    .bist_run_i     (bist_run),
    .bist_ce_i      (stage_engine_ce),
    .bist_we_i      (stage_engine_we),
    .bist_addr_i    (stage_engine_addr),
    .bist_data_i    (stage_engine_data),
    .bist_rdata_a_o (stage_rdata_a),
    .bist_rdata_b_o (stage_rdata_b)
  );

  tseq_distribute u_distribute (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .enable_i       (enable),
    .send_i         (send),
    .credit_return_i(credit_return),
    .send_ok_o      (send_ok),
    .send_mask_o    (send_mask),
    .credit_o       (credit),
    .credits_home_o (credits_home)
  );

  assign staging_empty = staging_idle & ~word_valid & ~(|port_vec_valid);

  // slice ports and record queues
  for (genvar k = 0; k < 4; k++) begin : g_slice
    tseq_slice_port u_port (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .slice_rst_n_o      (slice_rst_n[k]),
      .vec_valid_i        (dist_valid[k]),
      .vec_data_i         (dist_data[64*k +: 64]),
      .vec_last_i         (dist_last),
      .vec_valid_o        (port_vec_valid[k]),
      .vec_data_o         (port_vec_data[k]),
      .vec_last_o         (port_vec_last[k]),
      .slice_credit_i     (vec_credit[k]),
      .credit_o           (credit_return[2*k +: 2]),
      .slice_flog_valid_i (flog_valid[k]),
      .slice_flog_rec0_i  (flog_rec0[k]),
      .slice_flog_rec1_i  (flog_rec1[k]),
      .flog_valid_o       (port_flog_valid[k]),
      .flog_rec0_o        (port_flog_rec0[k]),
      .flog_rec1_o        (port_flog_rec1[k]),
      .slice_lock_i       (evt_lock[k]),
      .slice_busy_i       (evt_busy[k]),
      .slice_done_i       (evt_done[k]),
      .slice_error_i      (evt_error[k]),
      .lock_o             (slice_lock[k]),
      .busy_o             (slice_busy[k]),
      .done_o             (slice_done[k]),
      .error_o            (slice_error[k]),
      .cfg_valid_i        (cfg_valid[k]),
      .cfg_write_i        (cfg_write),
      .cfg_addr_i         (cfg_addr),
      .cfg_wdata_i        (cfg_wdata),
      .slice_cfg_valid_o  (port_cfg_valid[k]),
      .slice_cfg_write_o  (port_cfg_write[k]),
      .slice_cfg_addr_o   (port_cfg_addr[k]),
      .slice_cfg_wdata_o  (port_cfg_wdata[k]),
      .slice_cfg_ack_i    (cfg_ack_raw[k]),
      .slice_cfg_rdata_i  (cfg_rdata_raw[k]),
      .cfg_ack_o          (cfg_ack[k]),
      .cfg_rdata_o        (cfg_rdata[32*k +: 32]),
      .mbist_start_i      (engine_start),
      .slice_mbist_start_o(port_mbist_start[k]),
      .slice_mbist_done_i (mbist_done_raw[k]),
      .slice_mbist_fail_i (mbist_fail_raw[k]),
      .mbist_done_o       (mbist_done[k]),
      .mbist_fail_o       (mbist_fail[2*k +: 2])
    );

    tseq_record_queue u_queue (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en_i (scan_en_i),
      .valid_i   (port_flog_valid[k]),
      .rec0_i    (port_flog_rec0[k]),
      .rec1_i    (port_flog_rec1[k]),
      .drop_o    (queue_drop[2*k +: 2]),
      .pop_i     (grant[k]),
      .nonempty_o(queue_nonempty[k]),
      .head_o    (queue_head[62*k +: 62])
    );

    assign flog_busy[k] = queue_nonempty[k] | (|port_flog_valid[k]);
  end

  // fail log
  tseq_log_merge u_merge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .request_i  (queue_nonempty),
    .head_i     (queue_head),
    .grant_o    (grant),
    .rec_valid_o(rec_valid),
    .rec_data_o (rec_data)
  );

  tseq_log u_log (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en_i      (scan_en_i),
    .rec_valid_i    (rec_valid),
    .rec_data_i     (rec_data),
    .queue_drop_i   (queue_drop),
    .swap_i         (swap),
    .publish_o      (publish),
    .count_o        (log_count),
    .drop_o         (log_drop),
    .logging_empty_o(logging_empty),
    .drop_event_o   (drop_event),
    .read_i         (log_read),
    .read_addr_i    (log_read_addr),
    .read_data_o    (log_read_data),
    .bist_run_i     (bist_run),
    .bist_ce_i      (log_engine_ce),
    .bist_we_i      (log_engine_we),
    .bist_addr_i    (log_engine_addr),
    .bist_data_i    (log_engine_data),
    .bist_rdata_a_o (log_rdata_a),
    .bist_rdata_b_o (log_rdata_b)
  );

  assign log_idle = ~(|flog_busy) & ~rec_valid;

  tseq_pattern_done u_done (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .enable_i  (enable),
    .done_i    (slice_done),
    .log_idle_i(log_idle),
    .release_i (log_release),
    .swap_o    (swap),
    .pending_o (pending),
    .released_o(released)
  );

  // memory BIST
  assign bist_allowed = ~(|(slice_busy & enable)) & staging_empty & credits_home & ~pending & released
                      & logging_empty & log_idle;

  tseq_bist_ctrl u_bist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .start_i       (bist_start),
    .clear_i       (bist_clear),
    .allowed_i     (bist_allowed),
    .hold_o        (hold),
    .run_o         (bist_run),
    .engine_start_o(engine_start),
    .refused_o     (bist_refused),
    .finished_o    (bist_finished),
    .unit_done_i   ({mbist_done, log_engine_done, stage_engine_done}),
    .unit_fail_i   ({mbist_fail, log_engine_fail, stage_engine_fail}),
    .status_o      (bist_status)
  );

  tseq_bist_engine #(
    .ADDR_BITS(6),
    .DATA_BITS(256)
  ) u_stage_engine (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start_i   (engine_start),
    .done_o    (stage_engine_done),
    .fail_o    (stage_engine_fail),
    .mem_ce_o  (stage_engine_ce),
    .mem_we_o  (stage_engine_we),
    .mem_addr_o(stage_engine_addr),
    .mem_data_o(stage_engine_data),
    .rdata_a_i (stage_rdata_a),
    .rdata_b_i (stage_rdata_b)
  );

  tseq_bist_engine #(
    .ADDR_BITS(8),
    .DATA_BITS(64)
  ) u_log_engine (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start_i   (engine_start),
    .done_o    (log_engine_done),
    .fail_o    (log_engine_fail),
    .mem_ce_o  (log_engine_ce),
    .mem_we_o  (log_engine_we),
    .mem_addr_o(log_engine_addr),
    .mem_data_o(log_engine_data),
    .rdata_a_i (log_rdata_a),
    .rdata_b_i (log_rdata_b)
  );

  // slices
  tseq_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .pe_data_i    (pe0_data_i),
    .pe_dclk_i    (pe0_dclk_i),
    .pe_fail_o    (pe0_fail_o),
    .pe_lock_o    (pe0_lock_o),
    .vec_data_i   (port_vec_data[0]),
    .vec_last_i   (port_vec_last[0]),
    .vec_valid_i  (port_vec_valid[0]),
    .vec_credit_o (vec_credit[0]),
    .cfg_valid_i  (port_cfg_valid[0]),
    .cfg_write_i  (port_cfg_write[0]),
    .cfg_addr_i   (port_cfg_addr[0]),
    .cfg_wdata_i  (port_cfg_wdata[0]),
    .cfg_ack_o    (cfg_ack_raw[0]),
    .cfg_rdata_o  (cfg_rdata_raw[0]),
    .flog_valid_o (flog_valid[0]),
    .flog_rec0_o  (flog_rec0[0]),
    .flog_rec1_o  (flog_rec1[0]),
    .evt_lock_o   (evt_lock[0]),
    .evt_busy_o   (evt_busy[0]),
    .evt_done_o   (evt_done[0]),
    .evt_error_o  (evt_error[0]),
    .mbist_start_i(port_mbist_start[0]),
    .mbist_done_o (mbist_done_raw[0]),
    .mbist_fail_o (mbist_fail_raw[0]),
    .scan_mode_i  (scan_mode),
    .scan_en_i    (scan_en_i),
    .scan_in_i    (scan_in_i[7:0]),
    .scan_out_o   (scan_out_o[7:0])
  );

  tseq_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .pe_data_i    (pe1_data_i),
    .pe_dclk_i    (pe1_dclk_i),
    .pe_fail_o    (pe1_fail_o),
    .pe_lock_o    (pe1_lock_o),
    .vec_data_i   (port_vec_data[1]),
    .vec_last_i   (port_vec_last[1]),
    .vec_valid_i  (port_vec_valid[1]),
    .vec_credit_o (vec_credit[1]),
    .cfg_valid_i  (port_cfg_valid[1]),
    .cfg_write_i  (port_cfg_write[1]),
    .cfg_addr_i   (port_cfg_addr[1]),
    .cfg_wdata_i  (port_cfg_wdata[1]),
    .cfg_ack_o    (cfg_ack_raw[1]),
    .cfg_rdata_o  (cfg_rdata_raw[1]),
    .flog_valid_o (flog_valid[1]),
    .flog_rec0_o  (flog_rec0[1]),
    .flog_rec1_o  (flog_rec1[1]),
    .evt_lock_o   (evt_lock[1]),
    .evt_busy_o   (evt_busy[1]),
    .evt_done_o   (evt_done[1]),
    .evt_error_o  (evt_error[1]),
    .mbist_start_i(port_mbist_start[1]),
    .mbist_done_o (mbist_done_raw[1]),
    .mbist_fail_o (mbist_fail_raw[1]),
    .scan_mode_i  (scan_mode),
    .scan_en_i    (scan_en_i),
    .scan_in_i    (scan_in_i[15:8]),
    .scan_out_o   (scan_out_o[15:8])
  );

  tseq_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .pe_data_i    (pe2_data_i),
    .pe_dclk_i    (pe2_dclk_i),
    .pe_fail_o    (pe2_fail_o),
    .pe_lock_o    (pe2_lock_o),
    .vec_data_i   (port_vec_data[2]),
    .vec_last_i   (port_vec_last[2]),
    .vec_valid_i  (port_vec_valid[2]),
    .vec_credit_o (vec_credit[2]),
    .cfg_valid_i  (port_cfg_valid[2]),
    .cfg_write_i  (port_cfg_write[2]),
    .cfg_addr_i   (port_cfg_addr[2]),
    .cfg_wdata_i  (port_cfg_wdata[2]),
    .cfg_ack_o    (cfg_ack_raw[2]),
    .cfg_rdata_o  (cfg_rdata_raw[2]),
    .flog_valid_o (flog_valid[2]),
    .flog_rec0_o  (flog_rec0[2]),
    .flog_rec1_o  (flog_rec1[2]),
    .evt_lock_o   (evt_lock[2]),
    .evt_busy_o   (evt_busy[2]),
    .evt_done_o   (evt_done[2]),
    .evt_error_o  (evt_error[2]),
    .mbist_start_i(port_mbist_start[2]),
    .mbist_done_o (mbist_done_raw[2]),
    .mbist_fail_o (mbist_fail_raw[2]),
    .scan_mode_i  (scan_mode),
    .scan_en_i    (scan_en_i),
    .scan_in_i    (scan_in_i[23:16]),
    .scan_out_o   (scan_out_o[23:16])
  );

  tseq_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .pe_data_i    (pe3_data_i),
    .pe_dclk_i    (pe3_dclk_i),
    .pe_fail_o    (pe3_fail_o),
    .pe_lock_o    (pe3_lock_o),
    .vec_data_i   (port_vec_data[3]),
    .vec_last_i   (port_vec_last[3]),
    .vec_valid_i  (port_vec_valid[3]),
    .vec_credit_o (vec_credit[3]),
    .cfg_valid_i  (port_cfg_valid[3]),
    .cfg_write_i  (port_cfg_write[3]),
    .cfg_addr_i   (port_cfg_addr[3]),
    .cfg_wdata_i  (port_cfg_wdata[3]),
    .cfg_ack_o    (cfg_ack_raw[3]),
    .cfg_rdata_o  (cfg_rdata_raw[3]),
    .flog_valid_o (flog_valid[3]),
    .flog_rec0_o  (flog_rec0[3]),
    .flog_rec1_o  (flog_rec1[3]),
    .evt_lock_o   (evt_lock[3]),
    .evt_busy_o   (evt_busy[3]),
    .evt_done_o   (evt_done[3]),
    .evt_error_o  (evt_error[3]),
    .mbist_start_i(port_mbist_start[3]),
    .mbist_done_o (mbist_done_raw[3]),
    .mbist_fail_o (mbist_fail_raw[3]),
    .scan_mode_i  (scan_mode),
    .scan_en_i    (scan_en_i),
    .scan_in_i    (scan_in_i[31:24]),
    .scan_out_o   (scan_out_o[31:24])
  );

endmodule
