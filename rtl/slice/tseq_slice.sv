module tseq_slice #(
  parameter int HISTORY_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] pe_data_i,
  input  logic [7:0]   pe_dclk_i,
  output logic [31:0]  pe_fail_o,
  output logic         pe_lock_o,

  input  logic [63:0]  vec_data_i,
  input  logic         vec_last_i,
  input  logic         vec_valid_i,
  output logic [1:0]   vec_credit_o,

  input  logic         cfg_valid_i,
  input  logic         cfg_write_i,
  input  logic [5:0]   cfg_addr_i,
  input  logic [31:0]  cfg_wdata_i,
  output logic         cfg_ack_o,
  output logic [31:0]  cfg_rdata_o,

  output logic [1:0]   flog_valid_o,
  output logic [61:0]  flog_rec0_o,
  output logic [61:0]  flog_rec1_o,

  output logic         evt_lock_o,
  output logic         evt_busy_o,
  output logic         evt_done_o,
  output logic         evt_error_o,

  input  logic         mbist_start_i,
  output logic         mbist_done_o,
  output logic [1:0]   mbist_fail_o,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode_i,
  input  logic         scan_en_i,
  input  logic [7:0]   scan_in_i,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out_o
);

  // chains are stitched after synthesis
  assign scan_out_o = 8'h00;

  // the reset port arrives late in the cycle, so it is registered once more
  // before it fans out. The slice leaves reset one cycle after its port
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // configuration and status
  logic         arm;
  logic         disarm;
  logic         clear_counts;
  logic         clear_underrun;
  logic         clear_lock_lost;
  logic [15:0]  match_word;
  logic [15:0]  match_mask;
  logic [8:0]   start_level;
  logic [31:0]  loop_cfg;
  logic [31:0]  loop_rate;
  logic [31:0]  strobe_cfg;
  logic [63:0]  deskew;

  logic [1:0]   state;
  logic         done;
  logic         underrun;
  logic         lock_lost;
  logic [8:0]   occupancy;
  logic [31:0]  compare_count;
  logic [31:0]  slip_count;
  logic [31:0]  record_count;
  logic [28:0]  vector_index;
  logic [511:0] fail_count;
  logic [31:0]  lock_stats;

  // front to back
  logic [1:0]   res_valid;
  logic [31:0]  res_word0;
  logic [31:0]  res_word1;
  logic         res_locked;
  logic         loop_locked;
  logic         slip_zero;
  logic         slip_two;
  logic [31:0]  loop_status;

  // memory test
  logic         bist_active;
  logic         bist_wr_en;
  logic [6:0]   bist_wr_addr;
  logic         bist_wr_value;
  logic         bist_rd_en;
  logic [6:0]   bist_rd_addr;
  logic [63:0]  rd_data0;
  logic [63:0]  rd_data1;

  tseq_slice_front #(
    .HISTORY_DEPTH(HISTORY_DEPTH)
  ) u_front (
    .clk          (clk),
    .rst_n        (reset_n),
    .pe_data_i    (pe_data_i),
    .pe_dclk_i    (pe_dclk_i),
    .loop_cfg_i   (loop_cfg),
    .loop_rate_i  (loop_rate),
    .strobe_cfg_i (strobe_cfg),
    .deskew_i     (deskew),
    .scan_en_i    (scan_en_i),
    .res_valid_o  (res_valid),
    .res_word0_o  (res_word0),
    .res_word1_o  (res_word1),
    .res_locked_o (res_locked),
    .loop_locked_o(loop_locked),
    /* verilator lint_off PINCONNECTEMPTY */
    .loop_lost_o(),
    /* verilator lint_on PINCONNECTEMPTY */
    .slip_zero_o  (slip_zero),
    .slip_two_o   (slip_two),
    .loop_status_o(loop_status)
  );

  tseq_slice_back u_back (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en_i        (scan_en_i),
    .res_valid_i      (res_valid),
    .res_word0_i      (res_word0),
    .res_word1_i      (res_word1),
    .res_locked_i     (res_locked),
    .loop_locked_i    (loop_locked),
    .slip_zero_i      (slip_zero),
    .slip_two_i       (slip_two),
    .vec_data_i       (vec_data_i),
    .vec_last_i       (vec_last_i),
    .vec_valid_i      (vec_valid_i),
    .vec_credit_o     (vec_credit_o),
    .pe_fail_o        (pe_fail_o),
    .pe_lock_o        (pe_lock_o),
    .flog_valid_o     (flog_valid_o),
    .flog_rec0_o      (flog_rec0_o),
    .flog_rec1_o      (flog_rec1_o),
    .evt_lock_o       (evt_lock_o),
    .evt_busy_o       (evt_busy_o),
    .evt_done_o       (evt_done_o),
    .evt_error_o      (evt_error_o),
    .match_word_i     (match_word),
    .match_mask_i     (match_mask),
    .start_level_i    (start_level),
    .arm_i            (arm),
    .disarm_i         (disarm),
    .clear_counts_i   (clear_counts),
    .clear_underrun_i (clear_underrun),
    .clear_lock_lost_i(clear_lock_lost),
    .state_o          (state),
    .done_o           (done),
    .underrun_o       (underrun),
    .lock_lost_o      (lock_lost),
    .occupancy_o      (occupancy),
    .compare_count_o  (compare_count),
    .slip_count_o     (slip_count),
    .record_count_o   (record_count),
    .vector_index_o   (vector_index),
    .fail_count_o     (fail_count),
    .lock_stats_o     (lock_stats),
    .bist_active_i    (bist_active),
    .bist_wr_en_i     (bist_wr_en),
    .bist_wr_addr_i   (bist_wr_addr),
    .bist_wr_value_i  (bist_wr_value),
    .bist_rd_en_i     (bist_rd_en),
    .bist_rd_addr_i   (bist_rd_addr),
    .rd_data0_o       (rd_data0),
    .rd_data1_o       (rd_data1)
  );

  tseq_slice_regs u_regs (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en_i        (scan_en_i),
    .cfg_valid_i      (cfg_valid_i),
    .cfg_write_i      (cfg_write_i),
    .cfg_addr_i       (cfg_addr_i),
    .cfg_wdata_i      (cfg_wdata_i),
    .cfg_ack_o        (cfg_ack_o),
    .cfg_rdata_o      (cfg_rdata_o),
    .arm_o            (arm),
    .disarm_o         (disarm),
    .clear_counts_o   (clear_counts),
    .clear_underrun_o (clear_underrun),
    .clear_lock_lost_o(clear_lock_lost),
    .match_word_o     (match_word),
    .match_mask_o     (match_mask),
    .start_level_o    (start_level),
    .loop_cfg_o       (loop_cfg),
    .loop_rate_o      (loop_rate),
    .strobe_cfg_o     (strobe_cfg),
    .deskew_o         (deskew),
    .state_i          (state),
    .locked_i         (loop_locked),
    .done_i           (done),
    .underrun_i       (underrun),
    .lock_lost_i      (lock_lost),
    .occupancy_i      (occupancy),
    .loop_status_i    (loop_status),
    .compare_count_i  (compare_count),
    .slip_count_i     (slip_count),
    .record_count_i   (record_count),
    .vector_index_i   (vector_index),
    .fail_count_i     (fail_count),
    .lock_stats_i     (lock_stats)
  );

  tseq_slice_bist u_bist (
    .clk          (clk),
    .rst_n        (reset_n),
    .mbist_start_i(mbist_start_i),
    .mbist_done_o (mbist_done_o),
    .mbist_fail_o (mbist_fail_o),
    .active_o     (bist_active),
    .wr_en_o      (bist_wr_en),
    .wr_addr_o    (bist_wr_addr),
    .wr_value_o   (bist_wr_value),
    .rd_en_o      (bist_rd_en),
    .rd_addr_o    (bist_rd_addr),
    .rd_data0_i   (rd_data0),
    .rd_data1_i   (rd_data1)
  );

endmodule
