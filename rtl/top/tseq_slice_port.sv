module tseq_slice_port (
  input  logic         clk,
  input  logic         rst_n,

  output logic         slice_rst_n_o,

  input  logic         vec_valid_i,
  input  logic [63:0]  vec_data_i,
  input  logic         vec_last_i,
  output logic         vec_valid_o,
  output logic [63:0]  vec_data_o,
  output logic         vec_last_o,

  input  logic [1:0]   slice_credit_i,
  output logic [1:0]   credit_o,

  input  logic [1:0]   slice_flog_valid_i,
  input  logic [61:0]  slice_flog_rec0_i,
  input  logic [61:0]  slice_flog_rec1_i,
  output logic [1:0]   flog_valid_o,
  output logic [61:0]  flog_rec0_o,
  output logic [61:0]  flog_rec1_o,

  input  logic         slice_lock_i,
  input  logic         slice_busy_i,
  input  logic         slice_done_i,
  input  logic         slice_error_i,
  output logic         lock_o,
  output logic         busy_o,
  output logic         done_o,
  output logic         error_o,

  input  logic         cfg_valid_i,
  input  logic         cfg_write_i,
  input  logic [5:0]   cfg_addr_i,
  input  logic [31:0]  cfg_wdata_i,
  output logic         slice_cfg_valid_o,
  output logic         slice_cfg_write_o,
  output logic [5:0]   slice_cfg_addr_o,
  output logic [31:0]  slice_cfg_wdata_o,
  input  logic         slice_cfg_ack_i,
  input  logic [31:0]  slice_cfg_rdata_i,
  output logic         cfg_ack_o,
  output logic [31:0]  cfg_rdata_o,

  input  logic         mbist_start_i,
  output logic         slice_mbist_start_o,
  input  logic         slice_mbist_done_i,
  input  logic [1:0]   slice_mbist_fail_i,
  output logic         mbist_done_o,
  output logic [1:0]   mbist_fail_o
);

  // the slice leaves reset one cycle after the top
  always_ff @(posedge clk) begin
    slice_rst_n_o <= rst_n;
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_valid_o         <= 1'b0;
      credit_o            <= 2'b00;
      flog_valid_o        <= 2'b00;
      lock_o              <= 1'b0;
      busy_o              <= 1'b0;
      done_o              <= 1'b0;
      error_o             <= 1'b0;
      slice_cfg_valid_o   <= 1'b0;
      cfg_ack_o           <= 1'b0;
      slice_mbist_start_o <= 1'b0;
      mbist_done_o        <= 1'b0;
      mbist_fail_o        <= 2'b00;
    end else begin
      vec_valid_o         <= vec_valid_i;
      credit_o            <= slice_credit_i;
      flog_valid_o        <= slice_flog_valid_i;
      lock_o              <= slice_lock_i;
      busy_o              <= slice_busy_i;
      done_o              <= slice_done_i;
      error_o             <= slice_error_i;
      slice_cfg_valid_o   <= cfg_valid_i;
      cfg_ack_o           <= slice_cfg_ack_i;
      slice_mbist_start_o <= mbist_start_i;
      mbist_done_o        <= slice_mbist_done_i;
      mbist_fail_o        <= slice_mbist_fail_i;
    end
  end

  // data, qualified by the valids above
  always_ff @(posedge clk) begin
    vec_data_o        <= vec_data_i;
    vec_last_o        <= vec_last_i;
    flog_rec0_o       <= slice_flog_rec0_i;
    flog_rec1_o       <= slice_flog_rec1_i;
    slice_cfg_write_o <= cfg_write_i;
    slice_cfg_addr_o  <= cfg_addr_i;
    slice_cfg_wdata_o <= cfg_wdata_i;
    cfg_rdata_o       <= slice_cfg_rdata_i;
  end

endmodule
