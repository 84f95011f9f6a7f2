module tseq_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_i,
  input  logic        clear_i,
  input  logic        allowed_i,

  output logic        hold_o,
  output logic        run_o,
  output logic        engine_start_o,
  output logic        refused_o,
  output logic        finished_o,

  input  logic [5:0]  unit_done_i,
  input  logic [11:0] unit_fail_i,

  output logic [26:0] status_o
);

  logic        request_q;
  logic        accept;
  logic        refuse;
  logic [5:0]  restarted;
  logic [11:0] done_q;
  logic [11:0] fail_q;
  logic        refused_q;
  logic        passed_q;

  // the request is judged one cycle after it arrives, when the stream has stopped for it
  assign accept = request_q & allowed_i & ~run_o;
  assign refuse = request_q & ~accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q      <= 1'b0;
      run_o          <= 1'b0;
      engine_start_o <= 1'b0;
      refused_o      <= 1'b0;
      refused_q      <= 1'b0;
    end else begin
      request_q      <= start_i;
      engine_start_o <= accept;
      refused_o      <= refuse;
      if (accept) begin
        run_o <= 1'b1;
      end else if (&done_q) begin
        run_o <= 1'b0;
      end
      if (refuse) begin
        refused_q <= 1'b1;
      end else if (accept | clear_i) begin
        refused_q <= 1'b0;
      end
    end
  end

  assign hold_o = start_i | request_q | run_o;
  assign finished_o = run_o & (&done_q);

  // a unit's done counts only after it has been seen low, since each holds done from its last run
  for (genvar unit = 0; unit < 6; unit++) begin : g_unit
    always_ff @(posedge clk) begin
      if (!rst_n || accept) begin
        restarted[unit]          <= 1'b0;
        done_q[2*unit +: 2]      <= 2'b00;
        fail_q[2*unit +: 2]      <= 2'b00;
      end else if (run_o) begin
        if (!unit_done_i[unit]) begin
          restarted[unit] <= 1'b1;
        end
        if (restarted[unit] && unit_done_i[unit] && !done_q[2*unit]) begin
          done_q[2*unit +: 2] <= 2'b11;
          fail_q[2*unit +: 2] <= unit_fail_i[2*unit +: 2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed_q <= 1'b0;
    end else begin
      passed_q <= (&done_q) & ~(|fail_q);
    end
  end

  assign status_o = {passed_q, refused_q, run_o, done_q, fail_q};

endmodule
