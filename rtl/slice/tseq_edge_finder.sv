module tseq_edge_finder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] dclk_i,
  output logic [1:0] edge_count_o,
  output logic [2:0] edge_first_o,
  output logic [2:0] edge_last_o
);

  logic       dclk_last;
  logic [7:0] rising;
  logic [7:0] rising_rest;
  logic [2:0] first;
  logic [2:0] second;

  // rising edges
  assign rising = dclk_i & ~{dclk_i[6:0], dclk_last};
  assign rising_rest = rising & (rising - 8'd1);

  always_comb begin
    first = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (rising[s]) begin
        first = 3'(s);
      end
    end
  end

  always_comb begin
    second = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (rising_rest[s]) begin
        second = 3'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dclk_last    <= 1'b0;
      edge_count_o <= 2'd0;
      edge_first_o <= 3'd0;
      edge_last_o  <= 3'd0;
    end else begin
      dclk_last <= dclk_i[7];
      if (rising_rest != 8'd0) begin
        edge_count_o <= 2'd2;
        edge_last_o  <= second;
      end else if (rising != 8'd0) begin
        edge_count_o <= 2'd1;
        edge_last_o  <= first;
      end else begin
        edge_count_o <= 2'd0;
        edge_last_o  <= first;
      end
      edge_first_o <= first;
    end
  end

endmodule
