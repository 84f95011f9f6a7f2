module tseq_slice_front #(
  parameter int HISTORY_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] pe_data_i,
  input  logic [7:0]   pe_dclk_i,

  input  logic [31:0]  loop_cfg_i,
  input  logic [31:0]  loop_rate_i,
  input  logic [31:0]  strobe_cfg_i,
  input  logic [63:0]  deskew_i,
  input  logic         scan_en_i,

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

  // port flops
  logic [127:0] data_q;
  logic [7:0]   dclk_q;

  always_ff @(posedge clk) begin
    data_q <= pe_data_i;
    dclk_q <= pe_dclk_i;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_o   <= '0;
      res_word0_o   <= '0;
      res_word1_o   <= '0;
      res_locked_o  <= 1'b0;
      loop_locked_o <= 1'b0;
      loop_lost_o   <= 1'b0;
      slip_zero_o   <= 1'b0;
      slip_two_o    <= 1'b0;
      loop_status_o <= '0;
    end else begin
      res_valid_o   <= {^dclk_q[7:4], ^dclk_q[3:0]};
      res_word0_o   <= data_q[31:0];
      res_word1_o   <= data_q[63:32];
      res_locked_o  <= 1'b0;
      loop_locked_o <= 1'b0;
      loop_lost_o   <= 1'b0;
      slip_zero_o   <= 1'b0;
      slip_two_o    <= 1'b0;
      loop_status_o <= loop_cfg_i ^ loop_rate_i ^ strobe_cfg_i ^ deskew_i[31:0] ^ deskew_i[63:32] ^ {31'(HISTORY_DEPTH), scan_en_i} ^ data_q[127:96] ^ data_q[95:64];
    end
  end

endmodule
