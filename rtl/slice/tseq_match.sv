module tseq_match (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  res_valid_i,
  input  logic [31:0] res_word0_i,
  input  logic [31:0] res_word1_i,
  input  logic        res_locked_i,
  input  logic [15:0] match_word_i,
  input  logic [15:0] match_mask_i,

  output logic [1:0]  valid_o,
  output logic [1:0]  match_o,
  output logic        locked_o,
  output logic [31:0] word0_o,
  output logic [31:0] word1_o
);

  logic [15:0] strobe_a0;
  logic [15:0] strobe_a1;
  logic [15:0] differ0;
  logic [15:0] differ1;

  // strobe-A bits of each lane
  always_comb begin
    for (int pin = 0; pin < 16; pin++) begin
      strobe_a0[pin] = res_word0_i[2 * pin];
      strobe_a1[pin] = res_word1_i[2 * pin];
    end
  end

  assign differ0 = (strobe_a0 ^ match_word_i) & ~match_mask_i;
  assign differ1 = (strobe_a1 ^ match_word_i) & ~match_mask_i;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_o  <= 2'b00;
      match_o  <= 2'b00;
      locked_o <= 1'b0;
    end else begin
      valid_o  <= res_valid_i;
      match_o  <= {differ1 == 16'h0, differ0 == 16'h0};
      locked_o <= res_locked_i;
    end
  end

  // strobe words ride beside the match
  always_ff @(posedge clk) begin
    word0_o <= res_word0_i;
    word1_o <= res_word1_i;
  end

endmodule
