module tseq_slice_back (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en_i,

  input  logic [1:0]   res_valid_i,
  input  logic [31:0]  res_word0_i,
  input  logic [31:0]  res_word1_i,
  input  logic         res_locked_i,
  input  logic         loop_locked_i,
  input  logic         slip_zero_i,
  input  logic         slip_two_i,

  input  logic [63:0]  vec_data_i,
  input  logic         vec_last_i,
  input  logic         vec_valid_i,
  output logic [1:0]   vec_credit_o,

  output logic [31:0]  pe_fail_o,
  output logic         pe_lock_o,

  output logic [1:0]   flog_valid_o,
  output logic [61:0]  flog_rec0_o,
  output logic [61:0]  flog_rec1_o,

  output logic         evt_lock_o,
  output logic         evt_busy_o,
  output logic         evt_done_o,
  output logic         evt_error_o,

  input  logic [15:0]  match_word_i,
  input  logic [15:0]  match_mask_i,
  input  logic [8:0]   start_level_i,
  input  logic         arm_i,
  input  logic         disarm_i,
  input  logic         clear_counts_i,
  input  logic         clear_underrun_i,
  input  logic         clear_lock_lost_i,

  output logic [1:0]   state_o,
  output logic         done_o,
  output logic         underrun_o,
  output logic         lock_lost_o,
  output logic [8:0]   occupancy_o,
  output logic [31:0]  compare_count_o,
  output logic [31:0]  slip_count_o,
  output logic [31:0]  record_count_o,
  output logic [28:0]  vector_index_o,
  output logic [511:0] fail_count_o,
  output logic [31:0]  lock_stats_o,

  input  logic         bist_active_i,
  input  logic         bist_wr_en_i,
  input  logic [6:0]   bist_wr_addr_i,
  input  logic         bist_wr_value_i,
  input  logic         bist_rd_en_i,
  input  logic [6:0]   bist_rd_addr_i,
  output logic [63:0]  rd_data0_o,
  output logic [63:0]  rd_data1_o
);

  // P6 match
  logic [1:0]  match_valid;
  logic [1:0]  match;
  logic        match_locked;
  logic [31:0] match_word0;
  logic [31:0] match_word1;

  tseq_match u_match (
    .clk         (clk),
    .rst_n       (rst_n),
    .res_valid_i (res_valid_i),
    .res_word0_i (res_word0_i),
    .res_word1_i (res_word1_i),
    .res_locked_i(res_locked_i),
    .match_word_i(match_word_i),
    .match_mask_i(match_mask_i),
    .valid_o     (match_valid),
    .match_o     (match),
    .locked_o    (match_locked),
    .word0_o     (match_word0),
    .word1_o     (match_word1)
  );

  // vector buffer
  logic       write;
  logic       write_last;
  logic       rd_en;
  logic [6:0] even_addr;
  logic [6:0] odd_addr;
  logic [6:0] even_ahead;
  logic [6:0] odd_ahead;
  logic       last_even_ahead;
  logic       last_odd_ahead;

  tseq_vec_buffer u_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .vec_data_i       (vec_data_i),
    .vec_last_i       (vec_last_i),
    .vec_valid_i      (vec_valid_i),
    .write_o          (write),
    .write_last_o     (write_last),
    .rd_en_i          (rd_en),
    .even_addr_i      (even_addr),
    .odd_addr_i       (odd_addr),
    .rd_data0_o       (rd_data0_o),
    .rd_data1_o       (rd_data1_o),
    .even_ahead_i     (even_ahead),
    .odd_ahead_i      (odd_ahead),
    .last_even_ahead_o(last_even_ahead),
    .last_odd_ahead_o (last_odd_ahead),
    .bist_active_i    (bist_active_i),
    .bist_wr_en_i     (bist_wr_en_i),
    .bist_wr_addr_i   (bist_wr_addr_i),
    .bist_wr_value_i  (bist_wr_value_i),
    .bist_rd_en_i     (bist_rd_en_i),
    .bist_rd_addr_i   (bist_rd_addr_i)
  );

  // P7 pointer
  logic [1:0]  compare;
  logic [7:0]  bank;
  logic [28:0] index0;
  logic [28:0] index1;
  logic        run_entry;

  tseq_vec_pointer u_pointer (
    .clk              (clk),
    .rst_n            (rst_n),
    .valid_i          (match_valid),
    .match_i          (match),
    .locked_i         (match_locked),
    .write_i          (write),
    .write_last_i     (write_last),
    .last_even_ahead_i(last_even_ahead),
    .last_odd_ahead_i (last_odd_ahead),
    .start_level_i    (start_level_i),
    .arm_i            (arm_i),
    .disarm_i         (disarm_i),
    .clear_underrun_i (clear_underrun_i),
    .clear_lock_lost_i(clear_lock_lost_i),
    .rd_en_o          (rd_en),
    .even_addr_o      (even_addr),
    .odd_addr_o       (odd_addr),
    .even_ahead_o     (even_ahead),
    .odd_ahead_o      (odd_ahead),
    .compare_o        (compare),
    .bank_o           (bank),
    .index0_o         (index0),
    .index1_o         (index1),
    .credit_o         (vec_credit_o),
    .state_o          (state_o),
    .run_entry_o      (run_entry),
    .done_o           (done_o),
    .underrun_o       (underrun_o),
    .lock_lost_o      (lock_lost_o),
    .occupancy_o      (occupancy_o),
    .vector_index_o   (vector_index_o)
  );

  // P8 compare
  logic [31:0] fail0;
  logic [31:0] fail1;
  logic [1:0]  record;

  tseq_compare u_compare (
    .clk       (clk),
    .word0_i   (match_word0),
    .word1_i   (match_word1),
    .compare_i (compare),
    .bank_i    (bank),
    .rd_data0_i(rd_data0_o),
    .rd_data1_i(rd_data1_o),
    .fail0_o   (fail0),
    .fail1_o   (fail1)
  );

  tseq_fail_counters u_fail_counters (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en_i(scan_en_i),
    .fail0_i  (fail0),
    .fail1_i  (fail1),
    .clear_i  (clear_counts_i),
    .count_o  (fail_count_o)
  );

  tseq_fail_record u_fail_record (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en_i   (scan_en_i),
    .fail0_i     (fail0),
    .fail1_i     (fail1),
    .index0_i    (index0),
    .index1_i    (index1),
    .record_o    (record),
    .flog_valid_o(flog_valid_o),
    .flog_rec0_o (flog_rec0_o),
    .flog_rec1_o (flog_rec1_o)
  );

  tseq_run_counters u_run_counters (
    .clk            (clk),
    .rst_n          (rst_n),
    .compare_i      (compare),
    .record_i       (record),
    .slip_zero_i    (slip_zero_i),
    .slip_two_i     (slip_two_i),
    .clear_i        (clear_counts_i),
    .compare_count_o(compare_count_o),
    .slip_count_o   (slip_count_o),
    .record_count_o (record_count_o)
  );

  tseq_lock_stats u_lock_stats (
    .clk        (clk),
    .rst_n      (rst_n),
    .locked_i   (match_locked),
    .state_i    (state_o),
    .run_entry_i(run_entry),
    .clear_i    (clear_counts_i),
    .stats_o    (lock_stats_o)
  );

  // south port flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pe_fail_o <= 32'h0000_0000;
      pe_lock_o <= 1'b0;
    end else begin
      pe_fail_o <= fail0 | fail1;
      pe_lock_o <= loop_locked_i;
    end
  end

  // north event flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_lock_o  <= 1'b0;
      evt_busy_o  <= 1'b0;
      evt_done_o  <= 1'b0;
      evt_error_o <= 1'b0;
    end else begin
      evt_lock_o  <= loop_locked_i;
      evt_busy_o  <= state_o != tseq_pkg::ST_IDLE;
      evt_done_o  <= done_o;
      evt_error_o <= underrun_o | lock_lost_o;
    end
  end

endmodule
