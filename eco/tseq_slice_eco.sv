module tseq_slice_eco (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  state_n_i,
  input  logic        locked_n_i,
  input  logic        clear_counts_n_i,

  input  logic        request_n_i,
  input  logic        request_write_n_i,
  input  logic [5:0]  request_addr_n_i,
  input  logic [31:0] rdata_d_i,
  output logic [31:0] rdata_d_o
);

  // the 1.0 flops give only their inverted outputs
  logic [31:0] stats;

  tseq_lock_stats u_lock_stats (
    .clk     (clk),
    .rst_n   (rst_n),
    .locked_i(~locked_n_i),
    .state_i (~state_n_i),
    .clear_i (~clear_counts_n_i),
    .stats_o (stats)
  );

  // the 1.0 read multiplexer gives 0 at this offset, so the new word is ORed in ahead of each D pin
  logic select;

  assign select    = rst_n & ~request_n_i & request_write_n_i & (~request_addr_n_i == tseq_pkg::SREG_LOCK_STATS[7:2]);
  assign rdata_d_o = rdata_d_i | ({32{select}} & stats);

endmodule
