module tseq_compare (
  input  logic        clk,

  input  logic [31:0] word0_i,
  input  logic [31:0] word1_i,
  input  logic [1:0]  compare_i,
  input  logic [7:0]  bank_i,
  input  logic [63:0] rd_data0_i,
  input  logic [63:0] rd_data1_i,

  output logic [31:0] fail0_o,
  output logic [31:0] fail1_o
);

  // strobe words wait here for the bank read
  logic [31:0] word0_q;
  logic [31:0] word1_q;

  always_ff @(posedge clk) begin
    word0_q <= word0_i;
    word1_q <= word1_i;
  end

  logic [63:0] vector0;
  logic [63:0] vector1;

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      vector0[16 * quarter +: 16] = bank_i[quarter] ? rd_data1_i[16 * quarter +: 16] : rd_data0_i[16 * quarter +: 16];
      vector1[16 * quarter +: 16] = bank_i[4 + quarter] ? rd_data1_i[16 * quarter +: 16] : rd_data0_i[16 * quarter +: 16];
    end
  end

  // expect in the low half, mask in the high half
  assign fail0_o = (word0_q ^ vector0[31:0]) & ~vector0[63:32] & {32{compare_i[0]}};
  assign fail1_o = (word1_q ^ vector1[31:0]) & ~vector1[63:32] & {32{compare_i[1]}};

endmodule
