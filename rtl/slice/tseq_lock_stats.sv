module tseq_lock_stats (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        locked_i,
  input  logic [1:0]  state_i,
  input  logic        run_entry_i,
  input  logic        clear_i,

  output logic [31:0] stats_o
);

  logic        locked_before;
  logic [15:0] losses;
  logic [15:0] accepted;

  // the lock and the state of the same window, both as the pointer sees them
  logic active;
  logic lock_fall;

  assign active    = (state_i == tseq_pkg::ST_ARMED) || (state_i == tseq_pkg::ST_RUN);
  assign lock_fall = active & locked_before & ~locked_i;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked_before <= 1'b0;
    end else begin
      locked_before <= locked_i;
    end
  end

  // saturating counts, the clear wins over an event in the same window
  always_ff @(posedge clk) begin
    if (!rst_n || clear_i) begin
      losses <= 16'd0;
      accepted <= 16'd0;
    end else begin
      if (lock_fall && losses != 16'hFFFF) begin
        losses <= losses + 16'd1;
      end
      if (run_entry_i && accepted != 16'hFFFF) begin
        accepted <= accepted + 16'd1;
      end
    end
  end

  assign stats_o = {accepted, losses};

endmodule
