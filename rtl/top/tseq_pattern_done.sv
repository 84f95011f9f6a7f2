module tseq_pattern_done (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] enable_i,
  input  logic [3:0] done_i,
  input  logic       log_idle_i,
  input  logic       release_i,

  output logic       swap_o,
  output logic       pending_o,
  output logic       released_o
);

  logic finished_q;
  logic finished_prev_q;
  logic rise;

  // at least one enabled slice, so that a block with every slice disabled never reports done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished_q      <= 1'b0;
      finished_prev_q <= 1'b0;
    end else begin
      finished_q      <= (|enable_i) & (&(done_i | ~enable_i)) & log_idle_i;
      finished_prev_q <= finished_q;
    end
  end

  assign rise = finished_q & ~finished_prev_q;

  // the bank handed over is never taken back before software releases it
  assign swap_o = (rise | pending_o) & released_o;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_o  <= 1'b0;
      released_o <= 1'b1;
    end else if (swap_o) begin
      pending_o  <= 1'b0;
      released_o <= 1'b0;
    end else begin
      pending_o  <= pending_o | rise;
      released_o <= released_o | release_i;
    end
  end

endmodule
