module tseq_slice_front #(
  parameter int HISTORY_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] pe_data_i,
  input  logic [7:0]   pe_dclk_i,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  loop_cfg_i,
  input  logic [31:0]  loop_rate_i,
  input  logic [31:0]  strobe_cfg_i,
  input  logic [63:0]  deskew_i,
  input  logic         scan_en_i,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [1:0]   res_valid_o,
  output logic [31:0]  res_word0_o,
  output logic [31:0]  res_word1_o,
  output logic         res_locked_o,
  output logic         loop_locked_o,
  output logic         loop_lost_o,
  output logic         slip_zero_o,
  output logic         slip_two_o,
  output logic [31:0]  loop_status_o
);

  localparam int SELECT_BITS = (HISTORY_DEPTH > 2) ? 5 : 4;

  logic [127:0]              data_q;
  logic [7:0]                dclk_q;

  logic [1:0]                edge_count;
  logic [2:0]                edge_first;
  logic [2:0]                edge_last;

  logic signed [13:0]        predict;
  logic signed [13:0]        predict_next;
  logic signed [13:0]        predict_prev;
  logic signed [13:0]        bound_late;
  logic signed [13:0]        bound_early;
  logic [12:0]               gap_limit;
  logic signed [10:0]        correction;
  logic                      edge_found;
  logic signed [12:0]        phase_error;
  logic                      edge_missing;
  logic [1:0]                beyond;

  logic [1:0]                window_count;
  logic [3:0]                position0;
  logic [3:0]                position1;
  logic                      locked;
  logic [1:0]                window_beyond;

  logic [64*SELECT_BITS-1:0] select;
  logic [1:0]                select_valid;
  logic [1:0]                select_predicted;
  logic                      select_locked;

  // p0 port flops, nothing in front of them
  always_ff @(posedge clk) begin
    data_q <= pe_data_i;
    dclk_q <= pe_dclk_i;
  end

  // p1
  tseq_edge_finder u_edge_finder (
    .clk          (clk),
    .rst_n        (rst_n),
    .dclk_i       (dclk_q),
    .edge_count_o (edge_count),
    .edge_first_o (edge_first),
    .edge_last_o  (edge_last)
  );

  // p2
  tseq_phase_detect u_phase_detect (
    .clk            (clk),
    .rst_n          (rst_n),
    .edge_count_i   (edge_count),
    .edge_first_i   (edge_first),
    .edge_last_i    (edge_last),
    .predict_i      (predict),
    .predict_next_i (predict_next),
    .predict_prev_i (predict_prev),
    .bound_late_i   (bound_late),
    .bound_early_i  (bound_early),
    .gap_limit_i    (gap_limit),
    .correction_i   (correction),
    .edge_found_o   (edge_found),
    .phase_error_o  (phase_error),
    .edge_missing_o (edge_missing),
    .beyond_o       (beyond)
  );

  // accumulator at p1, decision and lock at p3
  tseq_track_loop u_track_loop (
    .clk            (clk),
    .rst_n          (rst_n),
    .dead_band_i    (loop_cfg_i[4:0]),
    .lock_count_i   (loop_cfg_i[11:8]),
    .unlock_count_i (loop_cfg_i[15:12]),
    .phase_shift_i  (loop_cfg_i[17:16]),
    .rate_shift_i   (loop_cfg_i[23:20]),
    .rate_i         (loop_rate_i[11:0]),
    .edge_found_i   (edge_found),
    .phase_error_i  (phase_error),
    .edge_missing_i (edge_missing),
    .beyond_i       (beyond),
    .predict_o      (predict),
    .predict_next_o (predict_next),
    .predict_prev_o (predict_prev),
    .bound_late_o   (bound_late),
    .bound_early_o  (bound_early),
    .gap_limit_o    (gap_limit),
    .correction_o   (correction),
    .edge_count_o   (window_count),
    .position0_o    (position0),
    .position1_o    (position1),
    .beyond_o       (window_beyond),
    .locked_o       (locked),
    .status_o       (loop_status_o)
  );

  // p4
  tseq_strobe_select #(
    .HISTORY_DEPTH (HISTORY_DEPTH)
  ) u_strobe_select (
    .clk            (clk),
    .rst_n          (rst_n),
    .offset_a_i     (strobe_cfg_i[3:0]),
    .offset_b_i     (strobe_cfg_i[11:8]),
    .deskew_i       (deskew_i),
    .edge_count_i   (window_count),
    .position0_i    (position0),
    .position1_i    (position1),
    .locked_i       (locked),
    .beyond_i       (window_beyond),
    .edge_missing_i (edge_missing),
    .select_o       (select),
    .valid_o        (select_valid),
    .predicted_o    (select_predicted),
    .locked_o       (select_locked)
  );

  // p5
  tseq_resampler #(
    .HISTORY_DEPTH (HISTORY_DEPTH)
  ) u_resampler (
    .clk          (clk),
    .rst_n        (rst_n),
    .data_i       (data_q),
    .select_i     (select),
    .valid_i      (select_valid),
    .predicted_i  (select_predicted),
    .locked_i     (select_locked),
    .res_valid_o  (res_valid_o),
    .res_word0_o  (res_word0_o),
    .res_word1_o  (res_word1_o),
    .res_locked_o (res_locked_o),
    .loop_lost_o  (loop_lost_o),
    .slip_zero_o  (slip_zero_o),
    .slip_two_o   (slip_two_o)
  );

  assign loop_locked_o = locked;

endmodule
