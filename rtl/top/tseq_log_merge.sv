module tseq_log_merge (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   request_i,
  input  logic [247:0] head_i,
  output logic [3:0]   grant_o,

  output logic         rec_valid_o,
  output logic [63:0]  rec_data_o
);

  logic [1:0] last_q;
  logic [1:0] winner;
  logic       any;

  // round robin, starting after the slice granted last
  always_comb begin
    winner = last_q;
    any    = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!any && request_i[2'(last_q + 2'(step))]) begin
        winner = 2'(last_q + 2'(step));
        any    = 1'b1;
      end
    end
  end

  assign grant_o = {4{any}} & (4'd1 << winner);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q      <= 2'd3;
      rec_valid_o <= 1'b0;
    end else begin
      last_q      <= winner;
      rec_valid_o <= any;
    end
  end

  // log record
  always_ff @(posedge clk) begin
    rec_data_o <= {winner, head_i[62*winner +: 62]};
  end

endmodule
