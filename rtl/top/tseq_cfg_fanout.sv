module tseq_cfg_fanout (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         issue_i,
  input  logic [3:0]   target_i,
  output logic [3:0]   cfg_valid_o,
  input  logic [3:0]   cfg_ack_i,
  input  logic [127:0] cfg_rdata_i,
  output logic         ack_o,
  output logic [31:0]  rdata_o
);

  logic [3:0] target;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_valid_o <= '0;
      target      <= '0;
    end else begin
      cfg_valid_o <= issue_i ? target_i : 4'b0000;
      if (issue_i) begin
        target <= target_i;
      end
    end
  end

  // only the addressed slice answers
  assign ack_o = |(cfg_ack_i & target);

  always_comb begin
    rdata_o = '0;
    for (int k = 0; k < 4; k++) begin
      rdata_o = rdata_o | (cfg_rdata_i[32*k +: 32] & {32{target[k]}});
    end
  end

endmodule
