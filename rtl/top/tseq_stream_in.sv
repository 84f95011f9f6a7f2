module tseq_stream_in (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] vs_data_i,
  input  logic         vs_last_i,
  input  logic         vs_valid_i,
  output logic         vs_ready_o,

  input  logic         hold_i,
  input  logic         write_ok_i,
  input  logic         write_ok_next_i,

  output logic         word_valid_o,
  output logic [255:0] word_data_o,
  output logic         word_last_o
);

  logic ready_q;
  logic accept;
  logic pending_next;

  assign accept = vs_valid_i & ready_q;

  // a held word stays until the fill bank takes it
  assign pending_next = accept | (word_valid_o & ~write_ok_i);

  // ready promises that the word held next cycle, if any, is written next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      word_valid_o <= 1'b0;
    end else begin
      ready_q      <= ~hold_i & (~pending_next | write_ok_next_i);
      word_valid_o <= pending_next;
    end
  end

  // port flops load whenever ready is high, since the word they held leaves in that cycle
  always_ff @(posedge clk) begin
    if (ready_q) begin
      word_data_o <= vs_data_i;
      word_last_o <= vs_last_i;
    end
  end

  assign vs_ready_o = ready_q;

  assert property (@(posedge clk) disable iff (!rst_n) !(ready_q && word_valid_o && !write_ok_i));

endmodule
